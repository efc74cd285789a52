// ECP5 output DDR register, simulation model
`timescale 1ns / 1ps
// verilator lint_off BLKSEQ
// verilator lint_off PROCASSINIT
// verilator lint_off SYNCASYNCNET
// verilator lint_off UNUSEDPARAM

module ODDRX1F (SCLK, RST, D0, D1, Q);
    parameter GSR = "ENABLED";
    input SCLK;
    input RST;
    input D0;
    input D1;
    output Q;

    // D0 and D1 taken on rising edge n are sent from rising edge n+1, D0 in
    // the high phase and D1 in the low phase.
    reg [1:0] held = 2'b00;
    reg [1:0] sending = 2'b00;
    reg out = 1'b0;

    always @(posedge SCLK or posedge RST)
        if (RST) begin
            held = 2'b00;
            sending = 2'b00;
            out = 1'b0;
        end else begin
            sending = held;
            held = {D1, D0};
            out = sending[0];
        end

    always @(negedge SCLK)
        if (!RST)
            out = sending[1];

    assign Q = out;
endmodule
// verilator lint_on BLKSEQ
// verilator lint_on PROCASSINIT
// verilator lint_on SYNCASYNCNET
// verilator lint_on UNUSEDPARAM
