// ECP5 edge clock synchronizer, simulation model
`timescale 1ns / 1ps
// verilator lint_off PROCASSINIT

module ECLKSYNCB (ECLKI, STOP, ECLKO);
    input ECLKI;
    input STOP;
    output ECLKO;

    // STOP is sampled while the clock is low, so the gate only ever changes
    // in a low phase and no shortened pulse can leave the buffer.
    reg enable = 1'b1;
    always @(negedge ECLKI)
        enable <= (STOP !== 1'b1);

    assign ECLKO = ECLKI & enable;
endmodule
// verilator lint_on PROCASSINIT
