// MULT18X18D model test: signed corners and every register option
`timescale 1ns / 1ps

module tb_mult18x18d;
    `include "check.svh"

    reg clock = 1'b0;
    always #5 clock = ~clock;

    reg signed [17:0] a = 18'sd0;
    reg signed [17:0] b = 18'sd0;
    reg sign = 1'b1;
    reg enable = 1'b1;
    reg reset = 1'b0;

    // Variants: combinational, each register alone, all three
    wire [35:0] p [0:4];
    `define MULT(name, index, input_clock, pipeline_clock, output_clock) \
        MULT18X18D #(.REG_INPUTA_CLK(input_clock), .REG_INPUTB_CLK(input_clock), \
            .REG_PIPELINE_CLK(pipeline_clock), .REG_OUTPUT_CLK(output_clock), .RESETMODE("SYNC")) name ( \
            .A17(a[17]), .A16(a[16]), .A15(a[15]), .A14(a[14]), .A13(a[13]), .A12(a[12]), .A11(a[11]), .A10(a[10]), .A9(a[9]), \
            .A8(a[8]), .A7(a[7]), .A6(a[6]), .A5(a[5]), .A4(a[4]), .A3(a[3]), .A2(a[2]), .A1(a[1]), .A0(a[0]), \
            .B17(b[17]), .B16(b[16]), .B15(b[15]), .B14(b[14]), .B13(b[13]), .B12(b[12]), .B11(b[11]), .B10(b[10]), .B9(b[9]), \
            .B8(b[8]), .B7(b[7]), .B6(b[6]), .B5(b[5]), .B4(b[4]), .B3(b[3]), .B2(b[2]), .B1(b[1]), .B0(b[0]), \
            .SIGNEDA(sign), .SIGNEDB(sign), .SOURCEA(1'b0), .SOURCEB(1'b0), \
            .CLK0(clock), .CE0(enable), .RST0(reset), \
            .P35(p[index][35]), .P34(p[index][34]), .P33(p[index][33]), .P32(p[index][32]), .P31(p[index][31]), \
            .P30(p[index][30]), .P29(p[index][29]), .P28(p[index][28]), .P27(p[index][27]), .P26(p[index][26]), \
            .P25(p[index][25]), .P24(p[index][24]), .P23(p[index][23]), .P22(p[index][22]), .P21(p[index][21]), \
            .P20(p[index][20]), .P19(p[index][19]), .P18(p[index][18]), .P17(p[index][17]), .P16(p[index][16]), \
            .P15(p[index][15]), .P14(p[index][14]), .P13(p[index][13]), .P12(p[index][12]), .P11(p[index][11]), \
            .P10(p[index][10]), .P9(p[index][9]), .P8(p[index][8]), .P7(p[index][7]), .P6(p[index][6]), \
            .P5(p[index][5]), .P4(p[index][4]), .P3(p[index][3]), .P2(p[index][2]), .P1(p[index][1]), .P0(p[index][0]));

    `MULT(combinational, 0, "NONE", "NONE", "NONE")
    `MULT(input_only, 1, "CLK0", "NONE", "NONE")
    `MULT(pipeline_only, 2, "NONE", "CLK0", "NONE")
    `MULT(output_only, 3, "NONE", "NONE", "CLK0")
    `MULT(all_registers, 4, "CLK0", "CLK0", "CLK0")

    // Expected products by cycle
    reg [35:0] expected [0:3];
    function [35:0] product(input [17:0] x, input [17:0] y, input signed_mode);
        reg signed [35:0] sx, sy;
        begin
            sx = signed_mode ? {{18{x[17]}}, x} : {18'd0, x};
            sy = signed_mode ? {{18{y[17]}}, y} : {18'd0, y};
            product = sx * sy;
        end
    endfunction

    localparam integer CORNERS = 8;
    reg signed [17:0] corner_a [0:CORNERS-1];
    reg signed [17:0] corner_b [0:CORNERS-1];
    integer n, errors;
    integer seed = 21;
    integer latency_errors [1:4];
    reg [35:0] want;

    initial begin
        corner_a[0] = -18'sd131072; corner_b[0] = -18'sd131072;
        corner_a[1] = -18'sd131072; corner_b[1] = 18'sd131071;
        corner_a[2] = 18'sd131071;  corner_b[2] = 18'sd131071;
        corner_a[3] = -18'sd1;      corner_b[3] = -18'sd1;
        corner_a[4] = -18'sd1;      corner_b[4] = 18'sd1;
        corner_a[5] = 18'sd0;       corner_b[5] = -18'sd131072;
        corner_a[6] = -18'sd131072; corner_b[6] = 18'sd1;
        corner_a[7] = 18'sd12345;   corner_b[7] = -18'sd6789;

        // Combinational corners
        errors = 0;
        for (n = 0; n < CORNERS; n = n + 1) begin
            a = corner_a[n];
            b = corner_b[n];
            #1;
            if (p[0] !== product(a, b, 1'b1)) begin
                errors = errors + 1;
                $display("  %0d * %0d gave %0d", a, b, $signed(p[0]));
            end
        end
        check(errors == 0, "signed corners, -131072 * -131072 = 17179869184 included");
        a = -18'sd131072;
        b = -18'sd131072;
        #1 check($signed(p[0]) == 36'sd17179869184, "P of -131072 * -131072 is 2**34");

        sign = 1'b0;
        a = 18'h3FFFF;
        b = 18'h3FFFF;
        #1 check(p[0] == 36'hFFFF80001, "unsigned 262143 * 262143");
        a = 18'h20000;
        b = 18'h00002;
        #1 check(p[0] == 36'h000040000, "unsigned 131072 * 2");
        sign = 1'b1;

        // Latency of each register option
        for (n = 1; n <= 4; n = n + 1)
            latency_errors[n] = 0;
        @(negedge clock);
        for (n = 0; n < 200; n = n + 1) begin
            a = (n < CORNERS) ? corner_a[n] : $random(seed);
            b = (n < CORNERS) ? corner_b[n] : $random(seed);
            @(posedge clock);
            expected[3] <= expected[2];
            expected[2] <= expected[1];
            expected[1] <= expected[0];
            expected[0] <= product(a, b, 1'b1);
            @(negedge clock);
            if (n >= 4) begin
                if (p[1] !== expected[0]) latency_errors[1] = latency_errors[1] + 1;
                if (p[2] !== expected[0]) latency_errors[2] = latency_errors[2] + 1;
                if (p[3] !== expected[0]) latency_errors[3] = latency_errors[3] + 1;
                if (p[4] !== expected[2]) latency_errors[4] = latency_errors[4] + 1;
            end
        end
        check(latency_errors[1] == 0, "input registers: one cycle");
        check(latency_errors[2] == 0, "pipeline register: one cycle");
        check(latency_errors[3] == 0, "output register: one cycle");
        check(latency_errors[4] == 0, "all three registers: three cycles");

        // Clock enable holds every register
        want = p[4];
        enable = 1'b0;
        a = 18'sd77;
        b = 18'sd3;
        repeat (4) @(posedge clock);
        @(negedge clock);
        check(p[4] === want && p[1] === expected[0], "CE0 low holds every register");
        enable = 1'b1;
        repeat (3) @(posedge clock);
        @(negedge clock);
        check(p[4] === product(18'sd77, 18'sd3, 1'b1), "CE0 high resumes");

        // Synchronous reset
        reset = 1'b1;
        #1;
        check(p[4] !== 36'd0, "RST0 waits for the clock edge in SYNC mode");
        @(posedge clock);
        @(negedge clock);
        check(p[1] === 36'd0 && p[2] === 36'd0 && p[3] === 36'd0 && p[4] === 36'd0, "RST0 clears every register");
        reset = 1'b0;
        finish;
    end
endmodule
