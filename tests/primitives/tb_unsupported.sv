// Unsupported primitive settings must stop the simulation
`timescale 1ns / 1ps

module tb_unsupported;
    reg clock = 1'b0;
    reg high = 1'b0;
    always #5 clock = ~clock;

`ifdef CASE_DCSC_GLITCHLESS
    wire out;
    DCSC #(.DCSMODE("POS")) dut (.CLK0(clock), .CLK1(1'b0), .SEL1(1'b0), .SEL0(1'b0),
        .MODESEL(1'b0), .DCSOUT(out));
`elsif CASE_DCSC_SEL1
    wire out;
    DCSC #(.DCSMODE("POS")) dut (.CLK0(clock), .CLK1(1'b0), .SEL1(high), .SEL0(1'b0),
        .MODESEL(1'b1), .DCSOUT(out));
`elsif CASE_CLKDIVF_DIV
    wire out;
    CLKDIVF #(.DIV("3.5")) dut (.CLKI(clock), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(out));
`elsif CASE_MULT_INPUT_C
    MULT18X18D #(.REG_INPUTC_CLK("CLK0")) dut (.CLK0(clock), .SOURCEA(1'b0), .SOURCEB(1'b0));
`elsif CASE_DP16KD_MIXED
    DP16KD #(.DATA_WIDTH_A(18), .DATA_WIDTH_B(4)) dut (.CLKA(clock), .CLKB(clock));
`elsif CASE_EHXPLLL_RST
    EHXPLLL dut (.CLKI(clock), .CLKFB(1'b0), .RST(high));
`endif

    initial begin
        #1 high = 1'b1;
        #100;
        $display("RESULT: FAIL (no fatal error)");
        $finish;
    end
endmodule
