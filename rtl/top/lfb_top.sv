// Feedback processor image.
// The clocks and resets, the bunch timing, the datapath from the front end to
// the DAC end, the post-mortem buffer, the transient recorder with its SDRAM
// pins, and the register path are connected here.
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
    logic clk_edge_gearbox;
    logic clk_bunch;
    logic clk_replica;
    logic clk_release;
    logic lo_pll_lock;
    logic rf_pll_lock;
    logic control_power_on_reset;
    logic [2:0] control_power_on_reset_copies;
    logic bunch_power_on_reset;
    logic sdram_power_on_reset;
    logic eth_tx_power_on_reset;
    logic eth_rx_power_on_reset;
    logic adc_power_on_reset;
    logic control_reset;
    logic [2:0] control_reset_copies;
    logic sdram_reset;
    logic [2:0] sdram_reset_copies;
    logic eth_tx_reset;
    logic bunch_reset;
    logic [2:0] bunch_reset_copies;
    logic [2:0] bunch_power_on_reset_copies;
    logic adc_reset;
    logic eth_rx_reset;
    logic reference_on_lo;
    logic bunch_hold;
    logic edge_stop;
    logic gearbox_reset;

    lfb_clocks clocks (
        .lo_clk, .rf_ref, .adc_clk, .rgmii_rxc,
        .reference_on_lo, .bunch_hold, .edge_stop, .gearbox_reset,
        .clk_sdram, .clk_control, .clk_eth_tx, .clk_edge_gearbox, .clk_bunch, .clk_replica,
        .clk_release, .lo_pll_lock, .rf_pll_lock,
        .control_power_on_reset, .control_power_on_reset_copies, .bunch_power_on_reset,
        .sdram_power_on_reset, .eth_tx_power_on_reset, .eth_rx_power_on_reset,
        .adc_power_on_reset, .control_reset, .control_reset_copies, .sdram_reset, .sdram_reset_copies, .eth_tx_reset,
        .bunch_reset,
        .bunch_reset_copies, .bunch_power_on_reset_copies, .adc_reset, .eth_rx_reset
    );

    // Register path and register bank
    lfb_eth_pkg::access_request_t [2:0]  access_request_copies;
    lfb_eth_pkg::access_response_t [2:0] access_response_copies;
    logic [2:0]                          access_strobe_copies;
    logic [2:0]                          access_done_copies;
    logic [2:0]                          engine_refusal_copies;
    logic [2:0]                          rx_ded_copies;
    logic [2:0]                          control_ded_copies;
    logic [2:0]                          tx_ded_copies;
    logic                                rx_corrected;
    logic                                control_corrected;
    logic                                tx_corrected;
    logic [2:0]                          engine_rx_corrected_copies;
    logic [2:0]                          engine_rx_ded_copies;
    logic [2:0]                          engine_tx_corrected_copies;
    logic [2:0]                          engine_tx_ded_copies;
    logic                                rx_repair;
    logic                                tx_repair;

    logic [2:0]                          chunk_request_copies;
    lfb_eth_pkg::stream_chunk_t [2:0]    chunk_copies;
    logic                                chunk_busy;
    logic                                stream_ready;
    logic [2:0][lfb_eth_pkg::STREAM_POINTER_BITS-1:0] stream_read_copies;
    logic [2:0][lfb_eth_pkg::STREAM_POINTER_BITS-1:0] stream_filled_copies;
    lfb_eth_pkg::stream_word_t           stream_head;
    logic                                recorder_chunk_busy;
    logic                                recorder_stream_ready;
    logic [2:0][lfb_eth_pkg::STREAM_POINTER_BITS-1:0] recorder_stream_filled_copies;
    lfb_eth_pkg::stream_word_t           recorder_stream_head;

    lfb_register_path #(.MAC_ADDRESS(MAC_ADDRESS), .IP_ADDRESS(IP_ADDRESS)) register_path (
        .clk_eth_tx, .eth_tx_reset, .eth_tx_power_on_reset, .rgmii_rxc, .eth_rx_reset,
        .eth_rx_power_on_reset, .clk_control, .control_reset, .control_power_on_reset,
        .rgmii_rxd, .rgmii_rx_ctl, .rgmii_txc, .rgmii_txd, .rgmii_tx_ctl, .mdc, .mdio,
        .access_strobe_copies, .access_request_copies, .access_done_copies, .access_response_copies,
        .engine_refusal_copies,
        .chunk_request_copies, .chunk_copies, .chunk_busy, .stream_ready, .stream_read_copies,
        .stream_filled_copies, .stream_head, .recorder_chunk_busy, .recorder_stream_ready,
        .recorder_stream_filled_copies, .recorder_stream_head,
        .rx_ded_copies, .rx_corrected, .control_ded_copies, .control_corrected,
        .tx_ded_copies, .tx_corrected, .engine_rx_corrected_copies, .engine_rx_ded_copies,
        .engine_tx_corrected_copies, .engine_tx_ded_copies, .rx_repair, .tx_repair
    );

    timing_config_t [2:0]                 timing_config_copies;
    localparam int MUTE_COUNT_BITS = lfb_timing_pkg::MUTE_COUNT_BITS;

    logic [2:0]                           swap_request_copies;
    logic [2:0]                           arm_request_copies;
    logic [2:0][MUTE_COUNT_BITS-1:0]      arm_count_copies;
    logic [2:0]                           host_mute_request_copies;
    lfb_timing_pkg::timing_status_t [2:0] timing_status_copies;
    logic [2:0]                           coefficient_stop_copies;
    logic [2:0]                           coefficient_hold_copies;
    coeff_request_t [COEFF_UNITS-1:0][2:0] coeff_request_copies;
    coeff_response_t [COEFF_UNITS-1:0][2:0] coeff_response_copies;
    logic                                 table_request_strobe;
    table_request_t                       table_request;
    logic [TABLES-1:0][2:0]               table_done_copies;
    table_response_t [TABLES-1:0]         table_responses;
    logic [2:0]                           recorder_request_copies;
    lfb_recorder_pkg::recorder_request_t  recorder_request;
    logic                                 recorder_busy;
    logic                                 recorder_done;
    lfb_recorder_pkg::recorder_response_t recorder_response;
    lfb_regs_pkg::post_mortem_status_t [2:0] post_mortem_status_copies;
    logic [2:0]                           lo_pll_locked_copies;
    logic [2:0][31:0]                     corrected_count_copies;
    logic [2:0][31:0]                     double_error_count_copies;
    logic [2:0][31:0]                     rf_loss_count_copies;
    lfb_regs_pkg::counter_visit_t         counter_visit;

    lfb_register_bank register_bank (
        .clk_control, .control_reset_copies, .power_on_reset(control_power_on_reset),
        .clk_bunch, .bunch_reset, .eth_tx_reset,
        .access_strobe_copies, .engine_refusal_copies, .access_request_copies,
        .access_done_copies, .access_response_copies, .session_copies(),
        .timing_config_copies,
        .swap_request_copies, .arm_request_copies, .arm_count_copies, .host_mute_request_copies,
        .timing_status_copies, .coefficient_stop_copies,
        .coeff_request_copies, .coeff_response_copies,
        .table_request_strobe, .table_request, .table_done_copies, .table_responses,
        .recorder_request_copies, .recorder_request, .recorder_busy, .recorder_done,
        .recorder_response, .post_mortem_status_copies,
        .lo_pll_locked_copies, .corrected_count_copies, .double_error_count_copies,
        .rf_loss_count_copies, .counter_visit
    );

    // The LO PLL lock is asynchronous to every domain
    tmr_sync #(.WIDTH(1)) lo_lock_sync (
        .clk(clk_control), .reset(control_reset), .d_copies({3{lo_pll_lock}}),
        .q_copies(lo_pll_locked_copies)
    );

    // Double errors of the Ethernet buffers and the recorder FIFO. Each flag is
    // held for three cycles in its own domain, at least 24 ns, so one
    // synchronizer per copy and per domain always sees it at 100 MHz. The
    // flags of the two stream FIFOs and the counters' RAM last one control
    // cycle, 20 ns, which is also longer than a bunch period. The domains are
    // merged only after their synchronizers.
    logic [2:0] rx_ded_synced;
    logic [2:0] control_ded_synced;
    logic [2:0] tx_ded_synced;
    logic [2:0] recorder_ded_copies;
    logic [2:0] recorder_ded_synced;
    logic [2:0] foreign_double_error_copies;
    logic [2:0] counter_ded_copies;
    logic [2:0] stream_ded_copies;
    logic [2:0] frozen_ded_copies;

    tmr_sync #(.WIDTH(1)) rx_ded_sync (
        .clk(clk_bunch), .reset(bunch_reset), .d_copies(rx_ded_copies), .q_copies(rx_ded_synced)
    );
    tmr_sync #(.WIDTH(1)) tx_ded_sync (
        .clk(clk_bunch), .reset(bunch_reset), .d_copies(tx_ded_copies), .q_copies(tx_ded_synced)
    );

    tmr_sync #(.WIDTH(1)) control_ded_sync (
        .clk(clk_bunch), .reset(bunch_reset),
        .d_copies(control_ded_copies | counter_ded_copies | stream_ded_copies | frozen_ded_copies),
        .q_copies(control_ded_synced)
    );

    tmr_sync #(.WIDTH(1)) recorder_ded_sync (
        .clk(clk_bunch), .reset(bunch_reset), .d_copies(recorder_ded_copies),
        .q_copies(recorder_ded_synced)
    );

    assign foreign_double_error_copies = rx_ded_synced | control_ded_synced | tx_ded_synced
                                         | recorder_ded_synced;

    // Bunch timing
    logic       timing_repair;
    label_t     fe_label_a, fe_label_b, fe_label_c;
    label_t     write_label_a, write_label_b, write_label_c;
    label_t     read_label_a, read_label_b, read_label_c;
    logic       mute_a, mute_b, mute_c;
    logic [2:0] gearbox_resync_copies;
    logic [2:0] gearbox_ready_copies;
    logic [2:0] interlock_copies;
    logic       dac_bank;
    logic [2:0] ram_double_error_copies;
    logic [2:0] marker_copies;
    logic [2:0] fifo_flow_copies;
    logic [2:0] fifo_step_copies;
    logic [2:0] fifo_read_enable_copies;
    logic [2:0] fifo_clear_copies;

    lfb_timing timing (
        .clk_bunch, .bunch_reset_copies, .bunch_power_on_reset,
        .clk_control, .control_reset, .control_power_on_reset,
        .rf_ref, .rf_pll_lock, .reference_on_lo, .bunch_hold, .coefficient_stop_copies,
        .coefficient_hold_copies,
        .repair(timing_repair),
        .fiducial, .marker_copies, .fifo_flow_copies, .fifo_step_copies,
        .fifo_read_enable_copies, .fifo_clear_copies,
        .fe_label_a, .fe_label_b, .fe_label_c,
        .write_label_a, .write_label_b, .write_label_c,
        .read_label_a, .read_label_b, .read_label_c,
        .dac_bank, .interlock_copies, .gearbox_busy_copies(~gearbox_ready_copies),
        .gearbox_resync_copies, .mute_a, .mute_b, .mute_c,
        .ram_double_error_copies, .foreign_double_error_copies,
        .config_copies(timing_config_copies),
        .swap_request_copies, .arm_request_copies, .arm_count_copies,
        .host_mute_request_copies, .status_copies(timing_status_copies), .rf_loss_count_copies
    );

    // ADC capture and the crossing into the bunch domain
    logic [ADC_BITS-1:0] adc_sample;

    logic adc_repair;

    lfb_adc_capture adc_capture (
        .adc_clk, .adc_reset, .adc_data, .fiducial,
        .clk_bunch, .bunch_reset, .fifo_clear_copies, .fifo_read_enable_copies,
        .adc_sample, .marker_copies, .fifo_flow_copies, .fifo_step_copies,
        .adc_repair
    );

    // Datapath
    logic signed [SAMPLE_BITS-1:0]   history_data;
    label_t                          filter_label;
    logic signed [SAMPLE_BITS-1:0]   filter_output;
    label_t                          equalizer_label;
    logic                            equalizer_next_bank;
    logic signed [SAMPLE_BITS-1:0]   equalizer_real;
    logic signed [SAMPLE_BITS-1:0]   equalizer_imag;
    label_t                          synth_label;
    logic [PHASES-1:0][DAC_BITS-1:0] samples;
    logic [3:0]                      carrier_index;
    logic [2:0]                      table_sec;
    logic                            history_sec;
    logic [2:0][2:0]                 table_ded_copies;
    logic [2:0]                      history_ded_copies;
    logic [TABLES-1:0]               table_done;
    logic                            post_mortem_sec;
    logic [2:0]                      post_mortem_ded_copies;
    logic [3:0]                      coefficient_repairs;

    lfb_front_end front_end (
        .clk_bunch, .bunch_reset,
        .fe_label_a, .fe_label_b, .fe_label_c, .adc_sample,
        .bunch_reset_copies, .bunch_power_on_reset_copies, .coefficient_hold_copies,
        .coeff_request_copies(coeff_request_copies[COEFF_FRONT_END]),
        .coeff_response_copies(coeff_response_copies[COEFF_FRONT_END]),
        .table_request, .table_request_strobe,
        .table_response(table_responses[TABLE_FRONT_END]), .table_response_done(table_done[0]),
        .table_sec(table_sec[0]), .table_ded_a(table_ded_copies[0][0]),
        .table_ded_b(table_ded_copies[0][1]), .table_ded_c(table_ded_copies[0][2]),
        .history_data, .coefficient_repair(coefficient_repairs[0])
    );

    lfb_filter_bank filter_bank (
        .clk_bunch, .bunch_reset,
        .write_label_a, .write_label_b, .write_label_c, .history_data,
        .read_label_a, .read_label_b, .read_label_c,
        .bunch_reset_copies, .bunch_power_on_reset_copies, .coefficient_hold_copies,
        .coeff_request_copies(coeff_request_copies[COEFF_FILTER]),
        .coeff_response_copies(coeff_response_copies[COEFF_FILTER]),
        .history_sec, .history_ded_a(history_ded_copies[0]), .history_ded_b(history_ded_copies[1]),
        .history_ded_c(history_ded_copies[2]),
        .table_request, .table_request_strobe,
        .table_response(table_responses[TABLE_GAIN]), .table_response_done(table_done[1]),
        .table_sec(table_sec[1]), .table_ded_a(table_ded_copies[1][0]),
        .table_ded_b(table_ded_copies[1][1]), .table_ded_c(table_ded_copies[1][2]),
        .filter_label, .filter_output, .coefficient_repair(coefficient_repairs[1])
    );

    lfb_equalizer equalizer (
        .clk_bunch, .bunch_reset,
        .filter_label, .filter_output,
        .bunch_reset_copies, .bunch_power_on_reset_copies, .coefficient_hold_copies,
        .coeff_request_copies(coeff_request_copies[COEFF_EQUALIZER]),
        .coeff_response_copies(coeff_response_copies[COEFF_EQUALIZER]),
        .table_request, .table_request_strobe,
        .table_response(table_responses[TABLE_PHASOR]), .table_response_done(table_done[2]),
        .table_sec(table_sec[2]), .table_ded_a(table_ded_copies[2][0]),
        .table_ded_b(table_ded_copies[2][1]), .table_ded_c(table_ded_copies[2][2]),
        .equalizer_label, .equalizer_next_bank, .equalizer_real, .equalizer_imag,
        .coefficient_repair(coefficient_repairs[2])
    );

    lfb_synthesizer synthesizer (
        .clk_bunch, .bunch_reset,
        .equalizer_label, .equalizer_real, .equalizer_imag, .equalizer_next_bank,
        .bunch_reset_copies, .bunch_power_on_reset_copies, .coefficient_hold_copies,
        .coeff_request_copies(coeff_request_copies[COEFF_SYNTHESIZER]),
        .coeff_response_copies(coeff_response_copies[COEFF_SYNTHESIZER]),
        .synth_label, .samples, .carrier_index, .coefficient_repair(coefficient_repairs[3])
    );

    // Each table votes its three done copies into one strobe, and the same
    // strobe flips all three response toggles of the table crossing. An upset
    // in any register behind the strobe is outvoted in the table, and one in a
    // toggle is outvoted on the control side, so the repeated strobe is enough.
    for (genvar unit = 0; unit < TABLES; unit++) begin : table_done_map
        assign table_done_copies[unit] = {3{table_done[unit]}};
    end

    assign ram_double_error_copies = history_ded_copies | table_ded_copies[0] |
                                     table_ded_copies[1] | table_ded_copies[2] |
                                     post_mortem_ded_copies;

    // DAC end
    lfb_dac dac (
        .clk_bunch, .bunch_reset, .clk_edge_gearbox, .clk_replica, .clk_release,
        .samples, .samples_bank(synth_label.bank),
        .fine_trim_copies({timing_config_copies[2].fine_trim, timing_config_copies[1].fine_trim,
                           timing_config_copies[0].fine_trim}),
        .mute_copies({mute_c, mute_b, mute_a}), .resync_copies(gearbox_resync_copies),
        .interlock_n, .interlock_copies, .output_bank(dac_bank), .edge_stop,
        .gearbox_reset, .gearbox_ready_copies, .dac_clk, .dac_data, .amp_enable
    );

    // Records for the post-mortem buffer and the recorder: the front end's
    // result at its history write, with the voted ADC-side label
    label_t record_label;
    logic   record_valid;

    vote3 #(.WIDTH($bits(label_t))) vote_record_label (
        .a(write_label_a), .b(write_label_b), .c(write_label_c), .y(record_label)
    );

    assign record_valid = ~bunch_reset;

    // Post-mortem buffer
    logic [2:0] post_mortem_frozen_copies;
    logic [4:0] post_mortem_newest_slot;
    logic       post_mortem_incomplete;

    logic        post_mortem_read_strobe, post_mortem_read_tag;
    logic [13:0] post_mortem_read_word;
    logic        post_mortem_read_done, post_mortem_read_done_tag;
    logic [2:0]  frozen_corrected_copies;

    lfb_frozen_reader frozen_reader (
        .clk_control, .control_reset, .chunk_request_copies, .chunk_copies, .chunk_busy,
        .stream_ready, .read_pointer_copies(stream_read_copies), .filled_copies(stream_filled_copies),
        .head(stream_head), .corrected_copies(frozen_corrected_copies), .ded_copies(frozen_ded_copies),
        .clk_bunch, .bunch_reset, .bunch_power_on_reset,
        .bank_strobe(table_request_strobe && table_request.table_id == TABLE_POST_MORTEM),
        .bank_word(table_request.address), .bank_done(table_done[TABLE_POST_MORTEM]),
        .read_strobe(post_mortem_read_strobe), .read_word(post_mortem_read_word),
        .read_tag(post_mortem_read_tag), .read_done(post_mortem_read_done),
        .read_done_tag(post_mortem_read_done_tag),
        .read_status(table_responses[TABLE_POST_MORTEM].status),
        .read_data(table_responses[TABLE_POST_MORTEM].data)
    );

    lfb_post_mortem post_mortem (
        .clk_bunch, .bunch_reset, .bunch_reset_copies, .bunch_power_on_reset_copies,
        .record_label, .record_valid, .record_value(history_data),
        .mute_copies({mute_c, mute_b, mute_a}),
        .read_strobe(post_mortem_read_strobe), .read_word(post_mortem_read_word),
        .read_tag(post_mortem_read_tag), .read_done(post_mortem_read_done),
        .read_done_tag(post_mortem_read_done_tag),
        .read_status(table_responses[TABLE_POST_MORTEM].status),
        .read_data(table_responses[TABLE_POST_MORTEM].data),
        .frozen_copies(post_mortem_frozen_copies), .newest_slot(post_mortem_newest_slot),
        .incomplete(post_mortem_incomplete), .sec(post_mortem_sec),
        .ded_a(post_mortem_ded_copies[0]), .ded_b(post_mortem_ded_copies[1]),
        .ded_c(post_mortem_ded_copies[2])
    );

    // The slot is registered in Gray code before it crosses, so a read while
    // recording returns the old or the new slot and never a mix of the two.
    // The register is rewritten every cycle, so an upset in it lasts one cycle.
    logic [4:0]      post_mortem_slot_gray;
    logic [2:0][6:0] post_mortem_status_synced;

    always_ff @(posedge clk_bunch)
        post_mortem_slot_gray <= post_mortem_newest_slot ^ (post_mortem_newest_slot >> 1);

    tmr_sync #(.WIDTH(7)) post_mortem_status_sync (
        .clk(clk_control), .reset(control_reset),
        .d_copies({{post_mortem_frozen_copies[2], post_mortem_incomplete, post_mortem_slot_gray},
                   {post_mortem_frozen_copies[1], post_mortem_incomplete, post_mortem_slot_gray},
                   {post_mortem_frozen_copies[0], post_mortem_incomplete, post_mortem_slot_gray}}),
        .q_copies(post_mortem_status_synced)
    );

    for (genvar copy = 0; copy < 3; copy++) begin : post_mortem_status_map
        assign post_mortem_status_copies[copy].frozen     = post_mortem_status_synced[copy][6];
        assign post_mortem_status_copies[copy].incomplete = post_mortem_status_synced[copy][5];

        for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : slot_bits
            assign post_mortem_status_copies[copy].newest_slot[bit_index] =
                ^post_mortem_status_synced[copy][4:bit_index];
        end
    end

    // Transient recorder, which drives the SDRAM pins and streams its window
    // to the register engine
    logic       recorder_sec;
    logic       sdram_repair;
    logic [2:0] stream_corrected_copies;

    lfb_recorder recorder (
        .clk_bunch, .bunch_reset, .bunch_reset_copies,
        .record_label, .record_valid, .record_value(history_data),
        .mute_copies({mute_c, mute_b, mute_a}),
        .clk_sdram, .sdram_reset, .sdram_reset_copies, .sdram_power_on_reset,
        .clk_control, .control_reset, .control_reset_copies, .control_power_on_reset_copies,
        .request_copies(recorder_request_copies), .request(recorder_request),
        .request_busy(recorder_busy), .response_done(recorder_done), .response(recorder_response),
        .stream_chunk_request_copies(chunk_request_copies), .stream_chunk_copies(chunk_copies),
        .stream_chunk_busy(recorder_chunk_busy), .stream_ready(recorder_stream_ready),
        .stream_read_copies, .stream_filled_copies(recorder_stream_filled_copies),
        .stream_head(recorder_stream_head), .stream_corrected_copies, .stream_ded_copies,
        .sec(recorder_sec), .ded_copies(recorder_ded_copies), .sdram_repair,
        .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
        .sdram_ba, .sdram_addr, .sdram_dqm, .sdram_dq
    );

    // Error totals. Each domain counts its own events in a narrow counter per
    // copy that crosses in Gray code, and the control domain adds the steps of
    // the counts to one 32-bit total per copy.
    logic [2:0]                            bunch_corrected_events;
    logic [3:0][2:0][EVENT_COUNT_BITS-1:0] corrected_counts;
    logic [0:0][2:0][EVENT_COUNT_BITS-1:0] double_counts;

    assign bunch_corrected_events = {3{history_sec | (|table_sec) | post_mortem_sec}};

    tmr_gray_count #(.WIDTH(EVENT_COUNT_BITS)) bunch_corrected_count (
        .source_clk(clk_bunch), .source_reset(bunch_power_on_reset),
        .event_copies(bunch_corrected_events),
        .destination_clk(clk_control), .destination_reset(control_power_on_reset),
        .count_copies(corrected_counts[0]), .count()
    );
    tmr_gray_count #(.WIDTH(EVENT_COUNT_BITS)) rx_corrected_count (
        .source_clk(rgmii_rxc), .source_reset(eth_rx_power_on_reset),
        .event_copies({3{rx_corrected}}),
        .destination_clk(clk_control), .destination_reset(control_power_on_reset),
        .count_copies(corrected_counts[1]), .count()
    );
    tmr_gray_count #(.WIDTH(EVENT_COUNT_BITS)) tx_corrected_count (
        .source_clk(clk_eth_tx), .source_reset(eth_tx_power_on_reset),
        .event_copies({3{tx_corrected}}),
        .destination_clk(clk_control), .destination_reset(control_power_on_reset),
        .count_copies(corrected_counts[2]), .count()
    );
    tmr_gray_count #(.WIDTH(EVENT_COUNT_BITS)) sdram_corrected_count (
        .source_clk(clk_sdram), .source_reset(sdram_power_on_reset),
        .event_copies({3{recorder_sec}}),
        .destination_clk(clk_control), .destination_reset(control_power_on_reset),
        .count_copies(corrected_counts[3]), .count()
    );

    // A corrected counter word in the same control cycle as a corrected
    // buffer read counts once, as the two buffer ports of this clock already do.
    logic counters_corrected;

    tmr_gray_total #(.SOURCES(4), .COUNT_BITS(EVENT_COUNT_BITS)) corrected_total (
        .clk(clk_control), .reset(control_power_on_reset), .count_copies(corrected_counts),
        .event_copies({3{control_corrected | counters_corrected}} | stream_corrected_copies
                      | frozen_corrected_copies),
        .total_copies(corrected_count_copies)
    );

    // A double error from another domain counts once, at the rising edge of
    // its synchronized flag.
    logic [2:0] foreign_double_last;
    logic [2:0] double_events;

    tmr_sync #(.WIDTH(1), .STAGES(1)) foreign_double_delay (
        .clk(clk_bunch), .reset(bunch_reset), .d_copies(foreign_double_error_copies),
        .q_copies(foreign_double_last)
    );

    assign double_events = ram_double_error_copies
                           | (foreign_double_error_copies & ~foreign_double_last);

    tmr_gray_count #(.WIDTH(EVENT_COUNT_BITS)) double_error_count (
        .source_clk(clk_bunch), .source_reset(bunch_power_on_reset), .event_copies(double_events),
        .destination_clk(clk_control), .destination_reset(control_power_on_reset),
        .count_copies(double_counts[0]), .count()
    );

    tmr_gray_total #(.SOURCES(1), .COUNT_BITS(EVENT_COUNT_BITS)) double_error_total (
        .clk(clk_control), .reset(control_power_on_reset), .count_copies(double_counts),
        .event_copies('0), .total_copies(double_error_count_copies)
    );

    // Error counters per RAM and per unit. Every other clock sends its events
    // as toggles, and the counters run in clk_control beside the register bank.
    function automatic logic majority(input logic [2:0] copies);
        return (copies[0] & copies[1]) | (copies[0] & copies[2]) | (copies[1] & copies[2]);
    endfunction

    logic [2:0][14:0] bunch_toggles;
    logic [2:0][0:0]  adc_toggles;
    logic [2:0][2:0]  sdram_toggles;
    logic [2:0][2:0]  rx_toggles;
    logic [2:0][2:0]  tx_toggles;

    tmr_event_toggle #(.EVENTS(15)) bunch_error_events (
        .clk(clk_bunch), .reset(bunch_power_on_reset),
        .events({coefficient_repairs, timing_repair,
                 majority(post_mortem_ded_copies), majority(history_ded_copies),
                 majority(table_ded_copies[2]), majority(table_ded_copies[1]),
                 majority(table_ded_copies[0]),
                 post_mortem_sec, history_sec, table_sec}),
        .toggle_copies(bunch_toggles)
    );
    tmr_event_toggle #(.EVENTS(1)) adc_error_events (
        .clk(adc_clk), .reset(adc_power_on_reset), .events(adc_repair),
        .toggle_copies(adc_toggles)
    );
    tmr_event_toggle #(.EVENTS(3)) sdram_error_events (
        .clk(clk_sdram), .reset(sdram_power_on_reset),
        .events({sdram_repair, majority(recorder_ded_copies), recorder_sec}),
        .toggle_copies(sdram_toggles)
    );
    tmr_event_toggle #(.EVENTS(3)) rx_error_events (
        .clk(rgmii_rxc), .reset(eth_rx_power_on_reset),
        .events({rx_repair, majority(rx_ded_copies), rx_corrected}),
        .toggle_copies(rx_toggles)
    );
    tmr_event_toggle #(.EVENTS(3)) tx_error_events (
        .clk(clk_eth_tx), .reset(eth_tx_power_on_reset),
        .events({tx_repair, majority(tx_ded_copies), tx_corrected}),
        .toggle_copies(tx_toggles)
    );

    // toggles and engine-side events in the order of the counters
    logic [2:0][lfb_regs_pkg::ERROR_COUNTERS-1:0] counter_toggles;
    logic [2:0][lfb_regs_pkg::ERROR_COUNTERS-1:0] counter_events;

    for (genvar copy = 0; copy < 3; copy++) begin : counter_inputs
        assign counter_toggles[copy] = {
            tx_toggles[copy][2], rx_toggles[copy][2], sdram_toggles[copy][2], adc_toggles[copy][0],
            bunch_toggles[copy][14:10],
            tx_toggles[copy][1], rx_toggles[copy][1], sdram_toggles[copy][1], bunch_toggles[copy][9:5],
            tx_toggles[copy][0], rx_toggles[copy][0], sdram_toggles[copy][0], bunch_toggles[copy][4:0]
        };

        for (genvar counter = 0; counter < lfb_regs_pkg::ERROR_COUNTERS; counter++) begin : events
            if (counter == lfb_regs_pkg::COUNTER_RX_CORRECTED) begin : rx_corrected_event
                assign counter_events[copy][counter] = engine_rx_corrected_copies[copy];
            end else if (counter == lfb_regs_pkg::COUNTER_TX_CORRECTED) begin : tx_corrected_event
                assign counter_events[copy][counter] = engine_tx_corrected_copies[copy];
            end else if (counter == lfb_regs_pkg::COUNTER_RX_DOUBLE) begin : rx_double_event
                assign counter_events[copy][counter] = engine_rx_ded_copies[copy];
            end else if (counter == lfb_regs_pkg::COUNTER_TX_DOUBLE) begin : tx_double_event
                assign counter_events[copy][counter] = engine_tx_ded_copies[copy];
            end else if (counter == lfb_regs_pkg::COUNTER_POST_MORTEM_CORRECTED) begin : frozen_corrected_event
                assign counter_events[copy][counter] = frozen_corrected_copies[copy];
            end else if (counter == lfb_regs_pkg::COUNTER_POST_MORTEM_DOUBLE) begin : frozen_double_event
                assign counter_events[copy][counter] = frozen_ded_copies[copy];
            end else if (counter == lfb_regs_pkg::COUNTER_RECORDER_CORRECTED) begin : stream_corrected_event
                assign counter_events[copy][counter] = stream_corrected_copies[copy];
            end else if (counter == lfb_regs_pkg::COUNTER_RECORDER_DOUBLE) begin : stream_double_event
                assign counter_events[copy][counter] = stream_ded_copies[copy];
            end else begin : no_event
                assign counter_events[copy][counter] = 1'b0;
            end
        end
    end

    lfb_error_counters error_counters (
        .clk_control, .power_on_reset_copies(control_power_on_reset_copies),
        .toggle_copies(counter_toggles), .event_copies(counter_events), .visit(counter_visit),
        .corrected(counters_corrected), .ded_copies(counter_ded_copies)
    );

endmodule
