// ECP5 input DDR register, simulation model
`timescale 1ns / 1ps
// verilator lint_off PROCASSINIT
// verilator lint_off UNUSEDPARAM

module IDDRX1F (D, SCLK, RST, Q0, Q1);
    parameter GSR = "ENABLED";
    input D;
    input SCLK;
    input RST;
    output Q0;
    output Q1;

    // The bit taken on rising edge n and the bit taken on the falling edge
    // after it leave together on rising edge n+1, the earlier bit on Q0.
    reg rise_bit = 1'b0;
    reg fall_bit = 1'b0;
    reg q0 = 1'b0;
    reg q1 = 1'b0;

    always @(posedge SCLK or posedge RST)
        if (RST) begin
            rise_bit <= 1'b0;
            q0 <= 1'b0;
            q1 <= 1'b0;
        end else begin
            rise_bit <= D;
            q0 <= rise_bit;
            q1 <= fall_bit;
        end

    always @(negedge SCLK or posedge RST)
        if (RST)
            fall_bit <= 1'b0;
        else
            fall_bit <= D;

    assign Q0 = q0;
    assign Q1 = q1;
endmodule
// verilator lint_on PROCASSINIT
// verilator lint_on UNUSEDPARAM
