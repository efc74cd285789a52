// DCSC model test: multiplexer mode between a running and a stopped clock
`timescale 1ns / 1ps

module tb_dcsc;
    `include "check.svh"

    reg clock0 = 1'b0;
    reg clock1 = 1'b0;
    reg run0 = 1'b1;
    reg run1 = 1'b1;
    reg select = 1'b0;
    always #5 if (run0) clock0 = ~clock0;
    always #3.5 if (run1) clock1 = ~clock1;

    wire out;
    DCSC #(.DCSMODE("POS")) dut (.CLK0(clock0), .CLK1(clock1), .SEL1(1'b0), .SEL0(select),
        .MODESEL(1'b1), .DCSOUT(out));

    wire out_static;
    DCSC #(.DCSMODE("CLK1")) static_select (.CLK0(clock0), .CLK1(clock1), .SEL1(1'b0), .SEL0(1'b0),
        .MODESEL(1'b0), .DCSOUT(out_static));

    integer edges;
    always @(posedge out) edges = edges + 1;

    // Count output edges over a window and compare with the source
    task count_window(input integer expected_low, input integer expected_high, input string what);
        begin
            #0.1 edges = 0;
            #100;
            check(edges >= expected_low && edges <= expected_high, $sformatf("%s (%0d rising edges in 100 ns)", what, edges));
        end
    endtask

    integer mismatches;
    initial begin
        #20;
        count_window(10, 10, "SEL=0 passes CLK0");
        mismatches = 0;
        repeat (200) begin
            #0.25;
            if (out !== clock0) mismatches = mismatches + 1;
        end
        check(mismatches == 0, "output equals CLK0 at every sample");

        select = 1'b1;
        count_window(14, 15, "SEL=1 passes CLK1");

        // Running clock to a stopped one and back
        run0 = 1'b0;
        #1 select = 1'b0;
        count_window(0, 0, "switching to a stopped CLK0 gives no edges");
        select = 1'b1;
        count_window(14, 15, "switching away from the stopped CLK0 gives CLK1 at once");
        run0 = 1'b1;
        select = 1'b0;
        count_window(10, 10, "CLK0 passes again when it restarts");

        // Stopped CLK1 in the design's direction (RF lost, switch to LO)
        run1 = 1'b0;
        select = 1'b1;
        count_window(0, 0, "a stopped CLK1 gives no edges");
        run1 = 1'b1;
        count_window(14, 15, "CLK1 passes once it runs");

        mismatches = 0;
        repeat (200) begin
            #0.25;
            if (out_static !== clock1) mismatches = mismatches + 1;
        end
        check(mismatches == 0, "static DCSMODE CLK1 passes CLK1");
        finish;
    end
endmodule
