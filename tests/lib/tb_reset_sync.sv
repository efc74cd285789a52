`timescale 1ns / 1ps
// Domain reset: asynchronous assertion, release after the chain, upsets outvoted
module tb_reset_sync;
    `include "check.svh"

    logic       clk = 1'b0;
    logic       reset_in = 1'b1;
    logic       reset;
    logic [2:0] reset_copies;

    always #5 clk = ~clk;

    reset_sync #(.STAGES(3)) dut (.clk, .reset_in, .reset, .reset_copies);

    initial begin
        repeat (2) @(posedge clk);
        `CHECK(reset, "held while reset_in is high")

        // release takes three rising edges
        @(negedge clk) reset_in = 1'b0;
        @(posedge clk) #1 `CHECK(reset, "still held after one edge")
        @(posedge clk) #1 `CHECK(reset, "still held after two edges")
        @(posedge clk) #1 `CHECK(!reset, "released after three edges")

        // assertion between edges is immediate
        #2 reset_in = 1'b1;
        #1 `CHECK(reset, "asserted without a clock edge")
        #1 reset_in = 1'b0;
        repeat (4) @(posedge clk);
        #1 `CHECK(!reset, "released again")

        // one upset copy does not assert the reset
        @(negedge clk) dut.copy_b.chain = '1;
        #1 `CHECK(!reset, "one copy asserted is outvoted")
        repeat (4) @(posedge clk);
        #1 `CHECK(reset_copies == 3'b000, "upset copy drains")

        report("reset_sync");
    end
endmodule
