// DCCA model test: clock enable
`timescale 1ns / 1ps

module tb_dcca;
    `include "check.svh"

    reg clock = 1'b0;
    reg enable = 1'b1;
    always #4.55 clock = ~clock;

    wire out, out_tied_high, out_tied_low;
    DCCA dut (.CLKI(clock), .CE(enable), .CLKO(out));
    DCCA tied_high (.CLKI(clock), .CE(1'b1), .CLKO(out_tied_high));
    DCCA tied_low (.CLKI(clock), .CE(1'b0), .CLKO(out_tied_low));

    integer edges = 0;
    integer clock_edges = 0;
    integer edges_tied_high = 0;
    integer edges_tied_low = 0;
    always @(posedge out) edges = edges + 1;
    always @(posedge clock) clock_edges = clock_edges + 1;
    always @(posedge out_tied_high) edges_tied_high = edges_tied_high + 1;
    always @(posedge out_tied_low) edges_tied_low = edges_tied_low + 1;

    integer seed = 5;
    integer samples;
    integer wrong;

    // Sample the output at random times clear of the clock edges
    task automatic compare_window(input integer count);
        real phase;
        repeat (count) begin
            #(0.3 + ($random(seed) & 255) / 256.0 * 1.5);
            phase = $realtime - $floor($realtime / 4.55) * 4.55;
            if (phase > 0.05 && phase < 4.5) begin
                samples = samples + 1;
                if (out !== (enable ? clock : 1'b0))
                    wrong = wrong + 1;
            end
        end
    endtask

    integer round;
    integer enabled_rounds, disabled_rounds;
    integer low_errors;

    initial begin
        samples = 0;
        wrong = 0;
        #5.0;
        check(clock === 1'b1 && out_tied_high === 1'b1 && out_tied_low === 1'b0,
              "from time zero, CE tied high passes the first clock pulse and CE tied low holds CLKO low");

        // Random CE changes in either clock phase
        enabled_rounds = 0;
        disabled_rounds = 0;
        for (round = 0; round < 200; round = round + 1) begin
            #(($random(seed) & 1023) / 1024.0 * 9.1);
            enable = $random(seed);
            if (enable) enabled_rounds = enabled_rounds + 1;
            else disabled_rounds = disabled_rounds + 1;
            compare_window(8);
        end
        check(wrong == 0 && enabled_rounds > 0 && disabled_rounds > 0,
              $sformatf("CLKO is CLKI while CE is high and low otherwise (%0d samples in %0d enabled and %0d disabled windows, %0d wrong)",
                        samples, enabled_rounds, disabled_rounds, wrong));

        // Edge counts over long windows
        enable = 1'b1;
        #0.1 edges = 0;
        clock_edges = 0;
        #910;
        check(clock_edges == 100 && edges == clock_edges,
              $sformatf("CE high: %0d rising edges out for %0d in", edges, clock_edges));
        enable = 1'b0;
        #0.1 edges = 0;
        low_errors = 0;
        repeat (400) begin
            #2.3;
            if (out !== 1'b0)
                low_errors = low_errors + 1;
        end
        check(edges == 0 && low_errors == 0, $sformatf("CE low: CLKO held low (%0d rising edges, %0d high samples)", edges, low_errors));
        check(edges_tied_low == 0 && out_tied_low === 1'b0, "CE tied low: no rising edge over the whole run");
        check(edges_tied_high > 0 && out_tied_high === clock, "CE tied high: CLKO follows CLKI over the whole run");
        finish;
    end
endmodule
