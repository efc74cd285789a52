// ECP5 dynamic clock select, simulation model
`timescale 1ns / 1ps
// verilator lint_off WIDTHEXPAND

module DCSC (CLK1, CLK0, SEL1, SEL0, MODESEL, DCSOUT);
    parameter DCSMODE = "POS";
    input CLK1;
    input CLK0;
    input SEL1;
    input SEL0;
    input MODESEL;
    output DCSOUT;

    // Pin checks run once after time zero as well, because a pin tied to a
    // constant never produces a change event.
    reg settled = 1'b0;
    initial #0.001 settled = 1'b1;

    // SEL0 picks the clock and SEL1 must stay low. We found no clear
    // statement of what SEL1 does, so driving it high stops the run instead
    // of guessing.
    always @(SEL1 or settled)
        if (SEL1 === 1'b1)
            $fatal(1, "DCSC %m: SEL1 high is not modelled, select with SEL0");

    // Mode names
    initial
        if (DCSMODE != "POS" && DCSMODE != "NEG" && DCSMODE != "CLK0" && DCSMODE != "CLK1"
            && DCSMODE != "CLK0_LOW" && DCSMODE != "CLK0_HIGH" && DCSMODE != "CLK1_LOW"
            && DCSMODE != "CLK1_HIGH" && DCSMODE != "LOW" && DCSMODE != "HIGH")
            $fatal(1, "DCSC %m: unknown DCSMODE %s", DCSMODE);

    // Glitchless switching (MODESEL low in any mode that changes source) is
    // not modelled, so it stops the run rather than acting as a plain mux.
    always @(MODESEL or settled)
        if (MODESEL === 1'b0 && DCSMODE != "CLK0" && DCSMODE != "CLK1"
            && DCSMODE != "LOW" && DCSMODE != "HIGH")
            $fatal(1, "DCSC %m: glitchless DCSMODE %s is not modelled, use MODESEL=1", DCSMODE);

    reg out;
    always @* begin
        if (MODESEL === 1'b1)
            out = SEL0 ? CLK1 : CLK0;
        else if (DCSMODE == "CLK0")
            out = CLK0;
        else if (DCSMODE == "CLK1")
            out = CLK1;
        else if (DCSMODE == "LOW")
            out = 1'b0;
        else if (DCSMODE == "HIGH")
            out = 1'b1;
        else
            out = 1'b0;
    end

    assign DCSOUT = out;
endmodule
// verilator lint_on WIDTHEXPAND
