// DAC end with the clocks, so that edge_stop reaches the gearbox ECLKSYNCB and gearbox_reset the replica
module gearbox_dac_end
    import lfb_pkg::*;
(
    input  logic                             lo_clk,
    input  logic                             rf_ref,
    input  logic                             reference_on_lo,
    input  logic                             bunch_hold,
    input  logic [PHASES-1:0][DAC_BITS-1:0]  samples,
    input  logic [2:0][1:0]                  fine_trim_copies,
    input  logic [2:0]                       mute_copies,
    input  logic [2:0]                       resync_copies,
    input  logic [1:0]                       interlock_n,
    output logic [2:0]                       interlock_copies,
    output logic [2:0]                       gearbox_ready_copies,
    output logic                             dac_clk,
    output logic [DAC_BITS-1:0]              dac_data,
    output logic                             amp_enable
);

    logic clk_edge_gearbox, clk_replica, clk_release, clk_bunch, bunch_reset, edge_stop, gearbox_reset;

    lfb_clocks clocks (
        .lo_clk, .rf_ref, .adc_clk(1'b0), .rgmii_rxc(1'b0), .reference_on_lo, .bunch_hold, .edge_stop,
        .gearbox_reset, .clk_sdram(), .clk_control(), .clk_eth_tx(), .clk_edge_gearbox, .clk_bunch, .clk_replica,
        .clk_release, .lo_pll_lock(), .rf_pll_lock(), .control_power_on_reset(), .control_power_on_reset_copies(),
        .bunch_power_on_reset(), .sdram_power_on_reset(), .eth_tx_power_on_reset(),
        .eth_rx_power_on_reset(), .adc_power_on_reset(), .control_reset(), .control_reset_copies(),
        .sdram_reset(), .sdram_reset_copies(), .eth_tx_reset(), .bunch_reset, .bunch_reset_copies(),
        .bunch_power_on_reset_copies(), .adc_reset(), .eth_rx_reset()
    );

    lfb_dac dac (
        .clk_bunch, .bunch_reset, .clk_edge_gearbox, .clk_replica, .clk_release, .samples, .samples_bank(1'b0),
        .fine_trim_copies, .mute_copies, .resync_copies, .interlock_n, .interlock_copies,
        .output_bank(), .edge_stop, .gearbox_reset, .gearbox_ready_copies, .dac_clk, .dac_data, .amp_enable
    );

endmodule
