// ECP5 four-input look-up table, simulation model
`timescale 1ns / 1ps

module LUT4 (A, B, C, D, Z);
    parameter [15:0] INIT = 16'h0000;
    input A;
    input B;
    input C;
    input D;
    output Z;

    // INIT bit {D, C, B, A}
    assign Z = INIT[{D, C, B, A}];
endmodule
