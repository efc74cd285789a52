// IDDRX1F model test: bit order and latency
`timescale 1ns / 1ps

module tb_iddrx1f;
    `include "check.svh"

    reg clock = 1'b0;
    reg reset = 1'b1;
    reg data = 1'b0;
    always #5 clock = ~clock;

    wire q0, q1;
    IDDRX1F dut (.D(data), .SCLK(clock), .RST(reset), .Q0(q0), .Q1(q1));

    // Bit k is centred on the k-th clock edge after the start (even k rising)
    reg [255:0] pattern;
    integer k, n;
    integer errors = 0;
    integer seed = 11;

    initial begin
        for (k = 0; k < 256; k = k + 8)
            pattern[k +: 8] = $random(seed);
        #22 reset = 1'b0;
        @(negedge clock);
        // data changes 2.5 ns after each clock edge, so bit k is sampled on
        // the k-th edge from the next rising edge on (even k rising)
        fork
            begin
                #2.5;
                for (k = 0; k < 256; k = k + 1) begin
                    data = pattern[k];
                    #5;
                end
            end
            begin
                @(posedge clock);
                for (n = 0; n < 250; n = n + 2) begin
                    @(posedge clock);
                    #0.1;
                    if (q0 !== pattern[n] || q1 !== pattern[n + 1])
                        errors = errors + 1;
                end
            end
        join
        check(errors == 0, "Q0 holds the rising-edge bit and Q1 the next falling-edge bit, one cycle after the rising edge");

        reset = 1'b1;
        #0.1;
        check(q0 === 1'b0 && q1 === 1'b0, "RST clears both outputs at once");
        finish;
    end
endmodule
