// ECP5 slice multiplexer of two LUT4 outputs, simulation model
`timescale 1ns / 1ps

module PFUMX (ALUT, BLUT, C0, Z);
    input ALUT;
    input BLUT;
    input C0;
    output Z;

    assign Z = C0 ? ALUT : BLUT;
endmodule
