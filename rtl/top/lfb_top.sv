// Feedback processor image.
// The clocks and resets, the bunch timing, the datapath from the front end to
// the DAC end, and the register path are connected here. The SDRAM pins are
// held at a safe idle level until the transient recorder exists.
module lfb_top
    import lfb_pkg::*;
#(
    parameter logic [47:0] MAC_ADDRESS = 48'h02_4c_46_42_00_01,
    parameter logic [31:0] IP_ADDRESS  = 32'h0a_00_00_32
) (
    input  logic                  lo_clk,

    input  logic                  adc_clk,
    input  logic [5:0]            adc_data,
    input  logic                  rf_ref,
    input  logic                  fiducial,

    output logic                  dac_clk,
    output logic [DAC_BITS-1:0]   dac_data,
    input  logic [1:0]            interlock_n,
    output logic                  amp_enable,

    output logic                  sdram_clk,
    output logic                  sdram_cke,
    output logic                  sdram_cs_n,
    output logic                  sdram_ras_n,
    output logic                  sdram_cas_n,
    output logic                  sdram_we_n,
    output logic [1:0]            sdram_ba,
    output logic [12:0]           sdram_addr,
    output logic [3:0]            sdram_dqm,
    inout  wire  [31:0]           sdram_dq,

    output logic                  rgmii_txc,
    output logic                  rgmii_tx_ctl,
    output logic [3:0]            rgmii_txd,
    input  logic                  rgmii_rxc,
    input  logic                  rgmii_rx_ctl,
    input  logic [3:0]            rgmii_rxd,
    output logic                  mdc,
    inout  wire                   mdio
);

    // Clocks and resets
    logic clk_sdram;
    logic clk_control;
    logic clk_eth_tx;
    logic clk_edge_bank3;
    logic clk_edge_bank2;
    logic clk_bunch;
    logic lo_pll_lock;
    logic rf_pll_lock;
    logic reference_present;
    logic adc_clock_present;
    logic rx_clock_present;
    logic control_power_on_reset;
    logic bunch_power_on_reset;
    logic control_reset;
    logic sdram_reset;
    logic eth_tx_reset;
    logic bunch_reset;
    logic adc_reset;
    logic eth_rx_reset;
    logic reference_on_lo;
    logic bunch_hold;
    logic edge_stop;

    lfb_clocks clocks (
        .lo_clk, .rf_ref, .adc_clk, .rgmii_rxc,
        .reference_on_lo, .bunch_hold, .edge_stop,
        .clk_sdram, .clk_control, .clk_eth_tx, .clk_edge_bank3, .clk_edge_bank2, .clk_bunch,
        .lo_pll_lock, .rf_pll_lock, .reference_present, .adc_clock_present, .rx_clock_present,
        .control_power_on_reset, .bunch_power_on_reset,
        .control_reset, .sdram_reset, .eth_tx_reset, .bunch_reset, .adc_reset, .eth_rx_reset
    );

    // Register path and register bank
    lfb_eth_pkg::access_request_t  access_request;
    lfb_eth_pkg::access_response_t access_response;
    logic                          access_strobe;
    logic                          access_ready;
    logic [2:0]                    access_done_copies;
    logic [2:0][31:0]              session_copies;
    logic [2:0]                    rx_ded_copies;
    logic [2:0]                    tx_ded_copies;
    logic                          rx_corrected;
    logic                          tx_corrected;

    lfb_register_path #(.MAC_ADDRESS(MAC_ADDRESS), .IP_ADDRESS(IP_ADDRESS)) register_path (
        .clk_eth_tx, .eth_tx_reset, .rgmii_rxc, .eth_rx_reset, .clk_control, .control_reset,
        .rgmii_rxd, .rgmii_rx_ctl, .rgmii_txc, .rgmii_txd, .rgmii_tx_ctl, .mdc, .mdio,
        .access_strobe, .access_request, .access_ready, .access_done_copies, .access_response,
        .session_copies, .rx_ded_copies, .rx_corrected, .tx_ded_copies, .tx_corrected
    );

    coeff_set_t [1:0]                      coeff_a;
    coeff_set_t [1:0]                      coeff_b;
    coeff_set_t [1:0]                      coeff_c;
    timing_config_t                        timing_config_a;
    timing_config_t                        timing_config_b;
    timing_config_t                        timing_config_c;
    logic                                  timing_command_strobe;
    lfb_regs_pkg::timing_command_t         timing_command;
    logic [2:0]                            timing_done_copies;
    logic                                  table_request_strobe;
    table_request_t                        table_request;
    logic [2:0][2:0]                       table_done_copies;
    table_response_t [2:0]                 table_responses;
    lfb_regs_pkg::bunch_status_t [2:0]     bunch_status_copies;
    lfb_regs_pkg::control_status_t [2:0]   control_status_copies;
    logic [2:0][31:0]                      mute_count_copies;
    logic [2:0][31:0]                      corrected_count_copies;
    logic [2:0][31:0]                      double_error_count_copies;

    lfb_register_bank register_bank (
        .clk_control, .control_reset, .power_on_reset(control_power_on_reset),
        .clk_bunch, .bunch_reset, .eth_tx_reset,
        .access_strobe, .access_request, .access_done_copies, .access_response, .session_copies,
        .coeff_a, .coeff_b, .coeff_c, .timing_config_a, .timing_config_b, .timing_config_c,
        .timing_command_strobe, .timing_command, .timing_done_copies, .timing_refused(1'b0),
        .table_request_strobe, .table_request, .table_done_copies, .table_responses,
        .bunch_status_copies, .control_status_copies, .mute_count_copies,
        .corrected_count_copies, .double_error_count_copies,
        .rf_loss_count_copies('0)
    );

    // Commands to the timing unit, each taken in the cycle it is issued
    logic [2:0] arm_request_copies;
    logic [2:0] swap_request_copies;
    logic [2:0] host_mute_request_copies;

    assign arm_request_copies       = {3{timing_command_strobe && timing_command.kind == lfb_regs_pkg::COMMAND_ARM}};
    assign swap_request_copies      = {3{timing_command_strobe && timing_command.kind == lfb_regs_pkg::COMMAND_SWAP}};
    assign host_mute_request_copies = {3{timing_command_strobe && timing_command.kind == lfb_regs_pkg::COMMAND_MUTE}};

    always_ff @(posedge clk_control or posedge control_reset) begin
        if (control_reset) timing_done_copies <= '0;
        else               timing_done_copies <= {3{timing_command_strobe}};
    end

    // Bunch timing
    label_t     fe_label_a, fe_label_b, fe_label_c;
    label_t     write_label_a, write_label_b, write_label_c;
    label_t     read_label_a, read_label_b, read_label_c;
    logic       mute_a, mute_b, mute_c;
    logic [2:0] gearbox_resync_copies;
    logic [2:0] interlock_copies;
    logic       dac_bank;
    logic [2:0] ram_double_error_copies;
    logic [2:0] marker_copies;
    logic [2:0] fifo_flow_copies;
    logic [2:0] fifo_read_enable_copies;
    logic [2:0] fifo_clear_copies;
    lfb_timing_pkg::timing_status_t [2:0] timing_status_copies;

    lfb_timing timing (
        .clk_bunch, .bunch_reset, .bunch_power_on_reset,
        .clk_control, .control_reset, .control_power_on_reset,
        .rf_ref, .rf_pll_lock, .reference_on_lo, .bunch_hold,
        .fiducial, .marker_copies, .fifo_flow_copies, .fifo_read_enable_copies, .fifo_clear_copies,
        .fe_label_a, .fe_label_b, .fe_label_c,
        .write_label_a, .write_label_b, .write_label_c,
        .read_label_a, .read_label_b, .read_label_c,
        .dac_bank, .interlock_copies, .gearbox_resync_copies, .mute_a, .mute_b, .mute_c,
        .ram_double_error_copies, .foreign_double_error_copies(rx_ded_copies | tx_ded_copies),
        .config_copies({timing_config_c, timing_config_b, timing_config_a}),
        .swap_request_copies, .arm_request_copies,
        .arm_count_copies({3{timing_command.count[lfb_timing_pkg::MUTE_COUNT_BITS-1:0]}}),
        .host_mute_request_copies, .status_copies(timing_status_copies)
    );

    for (genvar copy = 0; copy < 3; copy++) begin : status_map
        assign bunch_status_copies[copy] = '{
            ready:        timing_status_copies[copy].ready,
            armed:        timing_status_copies[copy].armed,
            muted:        timing_status_copies[copy].muted,
            acquired:     timing_status_copies[copy].acquired,
            swap_pending: timing_status_copies[copy].swap_pending,
            active_bank:  timing_status_copies[copy].active_bank,
            mute_cause:   timing_status_copies[copy].mute_cause
        };
        assign control_status_copies[copy] = '{
            rf_present:      timing_status_copies[copy].rf_present,
            rf_pll_locked:   timing_status_copies[copy].rf_pll_locked,
            lo_pll_locked:   lo_pll_lock,
            reference_on_lo: timing_status_copies[copy].reference_on_lo
        };
        assign mute_count_copies[copy] = 32'(timing_status_copies[copy].mute_count);
    end

    // ADC capture and the crossing into the bunch domain
    logic [ADC_BITS-1:0] adc_sample;

    lfb_adc_capture adc_capture (
        .adc_clk, .adc_reset, .adc_data, .fiducial,
        .clk_bunch, .bunch_reset, .fifo_clear_copies, .fifo_read_enable_copies,
        .adc_sample, .marker_copies, .fifo_flow_copies
    );

    // Datapath
    logic signed [SAMPLE_BITS-1:0]   history_data;
    label_t                          filter_label;
    logic signed [SAMPLE_BITS-1:0]   filter_output;
    label_t                          equalizer_label;
    logic signed [SAMPLE_BITS-1:0]   equalizer_real;
    logic signed [SAMPLE_BITS-1:0]   equalizer_imag;
    label_t                          synth_label;
    logic [PHASES-1:0][DAC_BITS-1:0] samples;
    logic [3:0]                      carrier_index;
    logic [2:0]                      table_sec;
    logic                            history_sec;
    logic [2:0][2:0]                 table_ded_copies;
    logic [2:0]                      history_ded_copies;
    logic [2:0]                      table_done;

    lfb_front_end front_end (
        .clk_bunch, .bunch_reset,
        .fe_label_a, .fe_label_b, .fe_label_c, .adc_sample,
        .coeff_a, .coeff_b, .coeff_c,
        .table_request, .table_request_strobe,
        .table_response(table_responses[TABLE_FRONT_END]), .table_response_done(table_done[0]),
        .table_sec(table_sec[0]), .table_ded_a(table_ded_copies[0][0]),
        .table_ded_b(table_ded_copies[0][1]), .table_ded_c(table_ded_copies[0][2]),
        .history_data
    );

    lfb_filter_bank filter_bank (
        .clk_bunch, .bunch_reset,
        .write_label_a, .write_label_b, .write_label_c, .history_data,
        .read_label_a, .read_label_b, .read_label_c,
        .coeff_a, .coeff_b, .coeff_c,
        .history_sec, .history_ded_a(history_ded_copies[0]), .history_ded_b(history_ded_copies[1]),
        .history_ded_c(history_ded_copies[2]),
        .table_request, .table_request_strobe,
        .table_response(table_responses[TABLE_GAIN]), .table_response_done(table_done[1]),
        .table_sec(table_sec[1]), .table_ded_a(table_ded_copies[1][0]),
        .table_ded_b(table_ded_copies[1][1]), .table_ded_c(table_ded_copies[1][2]),
        .filter_label, .filter_output
    );

    lfb_equalizer equalizer (
        .clk_bunch, .bunch_reset,
        .filter_label, .filter_output,
        .coeff_a, .coeff_b, .coeff_c,
        .table_request, .table_request_strobe,
        .table_response(table_responses[TABLE_PHASOR]), .table_response_done(table_done[2]),
        .table_sec(table_sec[2]), .table_ded_a(table_ded_copies[2][0]),
        .table_ded_b(table_ded_copies[2][1]), .table_ded_c(table_ded_copies[2][2]),
        .equalizer_label, .equalizer_real, .equalizer_imag
    );

    lfb_synthesizer synthesizer (
        .clk_bunch, .bunch_reset,
        .equalizer_label, .equalizer_real, .equalizer_imag,
        .coeff_a, .coeff_b, .coeff_c,
        .synth_label, .samples, .carrier_index
    );

    for (genvar unit = 0; unit < 3; unit++) begin : table_done_map
        assign table_done_copies[unit] = {3{table_done[unit]}};
    end

    assign ram_double_error_copies = history_ded_copies | table_ded_copies[0] |
                                     table_ded_copies[1] | table_ded_copies[2];

    // DAC end
    logic [2:0] gearbox_ready_copies;

    lfb_dac dac (
        .clk_bunch, .bunch_reset, .clk_edge_bank3, .clk_edge_bank2,
        .samples, .samples_bank(synth_label.bank),
        .fine_trim_copies({timing_config_c.fine_trim, timing_config_b.fine_trim,
                           timing_config_a.fine_trim}),
        .mute_copies({mute_c, mute_b, mute_a}), .resync_copies(gearbox_resync_copies),
        .interlock_n, .interlock_copies, .output_bank(dac_bank), .edge_stop,
        .gearbox_ready_copies, .dac_clk, .dac_data, .amp_enable
    );

    // Error counts into the control domain
    logic [2:0] corrected_events;
    logic [2:0] double_events;

    assign corrected_events = {3{history_sec | (|table_sec)}};
    assign double_events    = ram_double_error_copies;

    tmr_gray_count #(.WIDTH(32)) corrected_count (
        .source_clk(clk_bunch), .source_reset(bunch_power_on_reset), .event_copies(corrected_events),
        .destination_clk(clk_control), .destination_reset(control_power_on_reset),
        .count_copies(corrected_count_copies), .count()
    );
    tmr_gray_count #(.WIDTH(32)) double_error_count (
        .source_clk(clk_bunch), .source_reset(bunch_power_on_reset), .event_copies(double_events),
        .destination_clk(clk_control), .destination_reset(control_power_on_reset),
        .count_copies(double_error_count_copies), .count()
    );

    // SDRAM held idle: clock running, CKE low, deselected, bus released
    ODDRX1F sdram_clock_out (.SCLK(clk_sdram), .RST(sdram_reset), .D0(1'b1), .D1(1'b0), .Q(sdram_clk));

    assign sdram_cke   = 1'b0;
    assign sdram_cs_n  = 1'b1;
    assign sdram_ras_n = 1'b1;
    assign sdram_cas_n = 1'b1;
    assign sdram_we_n  = 1'b1;
    assign sdram_ba    = '0;
    assign sdram_addr  = '0;
    assign sdram_dqm   = '1;
    assign sdram_dq    = 'z;

endmodule
