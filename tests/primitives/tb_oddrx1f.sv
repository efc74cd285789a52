// ODDRX1F model test: bit order and latency
`timescale 1ns / 1ps

module tb_oddrx1f;
    `include "check.svh"

    reg clock = 1'b0;
    reg reset = 1'b1;
    always #5 clock = ~clock;

    reg [1:0] word = 2'b00;
    wire q;
    ODDRX1F dut (.SCLK(clock), .RST(reset), .D0(word[0]), .D1(word[1]), .Q(q));

    // A new word every cycle from an ordinary register
    integer cycle = 0;
    reg [1:0] sent [0:1023];
    integer seed = 5;
    always @(posedge clock) if (!reset) begin
        word <= $random(seed);
        cycle <= cycle + 1;
    end
    always @(posedge clock) sent[cycle] <= word;

    integer errors = 0;
    integer n;
    initial begin
        #32 reset = 1'b0;
        repeat (3) @(posedge clock);
        for (n = 0; n < 200; n = n + 1) begin
            // word taken at rising edge number c is sent from edge c + 1
            @(posedge clock);
            #2.5;
            if (q !== sent[cycle - 2][0]) errors = errors + 1;
            #5;
            if (q !== sent[cycle - 2][1]) errors = errors + 1;
        end
        check(errors == 0, "D0 is sent in the high phase and D1 in the low phase, one SCLK cycle after capture");
        reset = 1'b1;
        #0.1;
        check(q === 1'b0, "RST drives Q low");
        finish;
    end
endmodule
