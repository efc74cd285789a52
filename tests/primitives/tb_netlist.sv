// Yosys netlist of a small RAM and multiplier design against its RTL
`timescale 1ns / 1ps

module tb_netlist;
    `include "check.svh"

    reg clock = 1'b0;
    always #5 clock = ~clock;

    reg write_a = 1'b0;
    reg write_b = 1'b0;
    reg [10:0] address_a = 11'd0;
    reg [10:0] address_b = 11'd0;
    reg [21:0] data_a = 22'd0;
    reg [21:0] data_b = 22'd0;
    reg signed [17:0] factor_a = 18'sd0;
    reg signed [17:0] factor_b = 18'sd0;

    wire [21:0] rtl_short_a, rtl_short_b, rtl_long_a, rtl_long_b;
    wire [21:0] gate_short_a, gate_short_b, gate_long_a, gate_long_b;
    wire [35:0] rtl_product, gate_product;

    prim_netlist_top rtl (
        .clock_a(clock), .clock_b(clock), .write_a(write_a), .write_b(write_b),
        .address_a(address_a), .address_b(address_b), .data_a(data_a), .data_b(data_b),
        .factor_a(factor_a), .factor_b(factor_b), .short_a(rtl_short_a), .short_b(rtl_short_b),
        .long_a(rtl_long_a), .long_b(rtl_long_b), .product(rtl_product));

    prim_netlist_top_synth gate (
        .clock_a(clock), .clock_b(clock), .write_a(write_a), .write_b(write_b),
        .address_a(address_a), .address_b(address_b), .data_a(data_a), .data_b(data_b),
        .factor_a(factor_a), .factor_b(factor_b), .short_a(gate_short_a), .short_b(gate_short_b),
        .long_a(gate_long_a), .long_b(gate_long_b), .product(gate_product));

    integer n;
    integer seed = 17;
    integer ram_errors = 0;
    integer product_errors = 0;

    initial begin
        @(negedge clock);
        for (n = 0; n < 20000; n = n + 1) begin
            // Small address range so that reads meet writes often. A write on
            // both ports to one address is avoided, because its result is
            // undefined in the block RAM.
            address_a = $random(seed) & 11'h03F;
            address_b = $random(seed) & 11'h03F;
            write_a = ($random(seed) & 3) == 0;
            write_b = ($random(seed) & 3) == 0 && address_b[9:0] != address_a[9:0];
            data_a = $random(seed);
            data_b = $random(seed);
            factor_a = (n % 7 == 0) ? -18'sd131072 : $random(seed);
            factor_b = (n % 5 == 0) ? -18'sd131072 : $random(seed);
            @(negedge clock);
            if (n >= 3) begin
                if (rtl_short_a !== gate_short_a || rtl_short_b !== gate_short_b
                    || rtl_long_a !== gate_long_a || rtl_long_b !== gate_long_b) begin
                    if (ram_errors < 5)
                        $display("  cycle %0d: RTL %h %h %h %h, netlist %h %h %h %h", n,
                                 rtl_short_a, rtl_short_b, rtl_long_a, rtl_long_b,
                                 gate_short_a, gate_short_b, gate_long_a, gate_long_b);
                    ram_errors = ram_errors + 1;
                end
                if (rtl_product !== gate_product)
                    product_errors = product_errors + 1;
            end
        end
        check(ram_errors == 0, "netlist RAM outputs match the RTL over 20000 cycles, initial contents included");
        check(product_errors == 0, "netlist product matches the RTL over 20000 cycles");
        finish;
    end
endmodule
