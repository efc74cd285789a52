// ODDRX2F model test: 4:1 bit order and latency with SCLK from CLKDIVF
`timescale 1ns / 1ps

module tb_oddrx2f;
    `include "check.svh"

    reg edge_clock = 1'b0;
    reg reset = 1'b1;
    always #2.5 edge_clock = ~edge_clock;

    wire slow0, slow1;
    CLKDIVF #(.DIV("2.0"), .SIM_START_PHASE(0)) divider0 (.CLKI(edge_clock), .RST(reset), .ALIGNWD(1'b0), .CDIVX(slow0));
    CLKDIVF #(.DIV("2.0"), .SIM_START_PHASE(1)) divider1 (.CLKI(edge_clock), .RST(reset), .ALIGNWD(1'b0), .CDIVX(slow1));

    // One gearbox per divider phase, each fed from its own SCLK register
    reg [3:0] word0 = 4'd0;
    reg [3:0] word1 = 4'd0;
    integer seed0 = 3;
    integer seed1 = 9;
    always @(posedge slow0) word0 <= $random(seed0);
    always @(posedge slow1) word1 <= $random(seed1);

    wire q0, q1;
    ODDRX2F gearbox0 (.SCLK(slow0), .ECLK(edge_clock), .RST(reset),
        .D3(word0[3]), .D2(word0[2]), .D1(word0[1]), .D0(word0[0]), .Q(q0));
    ODDRX2F gearbox1 (.SCLK(slow1), .ECLK(edge_clock), .RST(reset),
        .D3(word1[3]), .D2(word1[2]), .D1(word1[1]), .D0(word1[0]), .Q(q1));

    // Words present at each SCLK rising edge
    reg [3:0] history0 [0:3];
    reg [3:0] history1 [0:3];
    always @(posedge slow0) begin
        history0[1] <= history0[0];
        history0[0] <= word0;
    end
    always @(posedge slow1) begin
        history1[1] <= history1[0];
        history1[0] <= word1;
    end

    integer errors0 = 0;
    integer errors1 = 0;
    integer n, slot;

    initial begin
        #21 reset = 1'b0;
        repeat (4) @(posedge slow0);
        // Slot i of the word taken on the previous SCLK rising edge is on Q
        // in the i-th ECLK half period, sampled in its middle
        for (n = 0; n < 100; n = n + 1) begin
            @(posedge slow0);
            for (slot = 0; slot < 4; slot = slot + 1) begin
                #1.25;
                if (q0 !== history0[1][slot]) errors0 = errors0 + 1;
                #1.25;
            end
        end
        check(errors0 == 0, "divider phase 0: D0, D1, D2, D3 in order, D0 from the SCLK edge after capture");
        for (n = 0; n < 100; n = n + 1) begin
            @(posedge slow1);
            for (slot = 0; slot < 4; slot = slot + 1) begin
                #1.25;
                if (q1 !== history1[1][slot]) errors1 = errors1 + 1;
                #1.25;
            end
        end
        check(errors1 == 0, "divider phase 1: D0, D1, D2, D3 in order, D0 from the SCLK edge after capture");
        reset = 1'b1;
        #0.1;
        check(q0 === 1'b0 && q1 === 1'b0, "RST drives Q low");
        finish;
    end
endmodule
