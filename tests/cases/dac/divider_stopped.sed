# file rtl/top/lfb_clocks.sv
# divider buffer stopped with the gearbox buffers
s/ECLKSYNCB edge_sync_divider (.ECLKI(clk_edge), .STOP(1.b0)/ECLKSYNCB edge_sync_divider (.ECLKI(clk_edge), .STOP(edge_stop)/
