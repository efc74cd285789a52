// ECP5 4:1 output DDR gearbox, simulation model
`timescale 1ns / 1ps
// verilator lint_off BLKSEQ
// verilator lint_off PROCASSINIT
// verilator lint_off SYNCASYNCNET
// verilator lint_off UNUSEDPARAM

module ODDRX2F (SCLK, ECLK, RST, D3, D2, D1, D0, Q);
    parameter GSR = "ENABLED";
    input SCLK;
    input ECLK;
    input RST;
    input D3;
    input D2;
    input D1;
    input D0;
    output Q;

    // The word taken on SCLK rising edge n is sent from rising edge n+1 in
    // the order D0, D1, D2, D3, one bit per ECLK half period. SCLK must be
    // ECLK divided by two with its rising edge on an ECLK rising edge (as
    // CLKDIVF gives), because the slots are timed from SCLK edges and the
    // ECLK falling edges between them. ECLK rising edges are never used, to
    // avoid a race with the SCLK edge of the same time step.
    reg [3:0] held = 4'b0000;
    reg [3:0] sending = 4'b0000;
    reg out = 1'b0;

    always @(posedge SCLK or posedge RST)
        if (RST) begin
            held = 4'b0000;
            sending = 4'b0000;
            out = 1'b0;
        end else begin
            sending = held;
            held = {D3, D2, D1, D0};
            out = sending[0];
        end

    always @(negedge SCLK)
        if (!RST)
            out = sending[2];

    always @(negedge ECLK)
        if (!RST)
            out = SCLK ? sending[1] : sending[3];

    assign Q = out;
endmodule
// verilator lint_on BLKSEQ
// verilator lint_on PROCASSINIT
// verilator lint_on SYNCASYNCNET
// verilator lint_on UNUSEDPARAM
