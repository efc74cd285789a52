// Clocks and DAC end alone, with registers in place of the datapath and the
// timing unit, so the crossing check can be run on a routed replica clock
module replica_top
    import lfb_pkg::*;
(
    input  logic                lo_clk,
    input  logic                rf_ref,
    input  logic                adc_clk,
    input  logic                rgmii_rxc,
    input  logic [1:0]          interlock_n,
    output logic                dac_clk,
    output logic [DAC_BITS-1:0] dac_data,
    output logic                amp_enable
);
    logic clk_sdram, clk_control, clk_eth_tx, clk_edge_gearbox, clk_bunch, clk_replica, clk_release;
    logic edge_stop, gearbox_reset, bunch_reset, control_reset;
    logic [2:0] bunch_reset_copies, control_reset_copies;

    lfb_clocks clocks (
        .lo_clk, .rf_ref, .adc_clk, .rgmii_rxc,
        .reference_on_lo(1'b0), .bunch_hold(1'b0), .edge_stop, .gearbox_reset,
        .clk_sdram, .clk_control, .clk_eth_tx, .clk_edge_gearbox, .clk_bunch, .clk_replica, .clk_release,
        .lo_pll_lock(), .rf_pll_lock(),
        .control_power_on_reset(), .control_power_on_reset_copies(), .bunch_power_on_reset(),
        .sdram_power_on_reset(), .eth_tx_power_on_reset(), .eth_rx_power_on_reset(), .adc_power_on_reset(),
        .control_reset, .control_reset_copies, .sdram_reset(), .sdram_reset_copies(), .eth_tx_reset(),
        .bunch_reset, .bunch_reset_copies, .bunch_power_on_reset_copies(), .adc_reset(), .eth_rx_reset()
    );

    // Stand-ins for the datapath and the timing unit
    logic [2:0][1:0] fine_trim_copies;
    logic [PHASES-1:0][DAC_BITS-1:0] samples;
    logic [9:0] bucket;
    logic [2:0] resync_copies;

    always_ff @(posedge clk_control) fine_trim_copies <= {3{fine_trim_copies[0] + 2'd1}};

    always_ff @(posedge clk_bunch) begin
        bucket        <= bucket + 10'd1;
        samples       <= {PHASES{bucket, 4'd0}};
        resync_copies <= {3{bucket == 10'd32}};
    end

    lfb_dac dac (
        .clk_bunch, .bunch_reset, .clk_edge_gearbox, .clk_replica, .clk_release,
        .samples, .samples_bank(bucket[9]), .fine_trim_copies, .mute_copies(3'b000),
        .resync_copies, .interlock_n, .interlock_copies(), .output_bank(), .edge_stop,
        .gearbox_reset, .gearbox_ready_copies(), .dac_clk, .dac_data, .amp_enable
    );
endmodule
