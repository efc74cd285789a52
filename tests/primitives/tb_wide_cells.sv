// LUT4, PFUMX and L6MUX21 model test: every input combination
`timescale 1ns / 1ps

module tb_wide_cells;
    `include "check.svh"

    reg [3:0] lut_in = 4'd0;
    wire and_z, xor_z, mux_z;
    LUT4 #(.INIT(16'h8000)) and4 (.A(lut_in[0]), .B(lut_in[1]), .C(lut_in[2]), .D(lut_in[3]), .Z(and_z));
    LUT4 #(.INIT(16'h6996)) xor4 (.A(lut_in[0]), .B(lut_in[1]), .C(lut_in[2]), .D(lut_in[3]), .Z(xor_z));
    LUT4 #(.INIT(16'hE4E4)) mux2 (.A(lut_in[0]), .B(lut_in[1]), .C(lut_in[2]), .D(lut_in[3]), .Z(mux_z));

    reg [2:0] mux_in = 3'd0;
    wire pfumx_z, l6mux_z;
    PFUMX pfumx (.ALUT(mux_in[0]), .BLUT(mux_in[1]), .C0(mux_in[2]), .Z(pfumx_z));
    L6MUX21 l6mux (.D0(mux_in[0]), .D1(mux_in[1]), .SD(mux_in[2]), .Z(l6mux_z));

    integer errors_lut = 0;
    integer errors_mux = 0;
    integer n;
    initial begin
        // INIT is indexed by {D, C, B, A}
        for (n = 0; n < 16; n = n + 1) begin
            lut_in = n[3:0];
            #1;
            if (and_z !== (n == 15)) errors_lut = errors_lut + 1;
            if (xor_z !== ^lut_in) errors_lut = errors_lut + 1;
            if (mux_z !== (lut_in[0] ? lut_in[2] : lut_in[1])) errors_lut = errors_lut + 1;
        end
        check(errors_lut == 0, "LUT4 output is INIT[{D, C, B, A}]");

        // PFUMX takes ALUT with C0 high, L6MUX21 takes D1 with SD high
        for (n = 0; n < 8; n = n + 1) begin
            mux_in = n[2:0];
            #1;
            if (pfumx_z !== (mux_in[2] ? mux_in[0] : mux_in[1])) errors_mux = errors_mux + 1;
            if (l6mux_z !== (mux_in[2] ? mux_in[1] : mux_in[0])) errors_mux = errors_mux + 1;
        end
        check(errors_mux == 0, "PFUMX selects ALUT and L6MUX21 selects D1 when the select is high");
        finish;
    end
endmodule
