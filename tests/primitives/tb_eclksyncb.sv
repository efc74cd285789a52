// ECLKSYNCB model test: stop and restart without runt pulses
`timescale 1ns / 1ps

module tb_eclksyncb;
    `include "check.svh"

    reg clock = 1'b0;
    reg stop = 1'b0;
    always #2.5 clock = ~clock;

    wire out;
    ECLKSYNCB dut (.ECLKI(clock), .STOP(stop), .ECLKO(out));

    // Pulse widths
    realtime rise_time = 0;
    realtime fall_time = 0;
    integer short_high = 0;
    integer short_low = 0;
    always @(posedge out) begin
        if (fall_time > 0 && $realtime - fall_time < 2.5 - 0.001)
            short_low = short_low + 1;
        rise_time = $realtime;
    end
    always @(negedge out) begin
        if ($realtime - rise_time != 2.5)
            short_high = short_high + 1;
        fall_time = $realtime;
    end

    integer edges;
    always @(posedge out) edges = edges + 1;

    integer round;
    integer seed = 7;
    real jitter;

    initial begin
        #20;
        for (round = 0; round < 200; round = round + 1) begin
            jitter = ($random(seed) & 1023) / 1024.0 * 5.0;
            #(jitter) stop = 1'b1;
            #0.001;
            repeat (2) @(posedge clock);
            #0.1 edges = 0;
            #30;
            if (edges != 0) begin
                check(0, $sformatf("round %0d: output stopped within two cycles", round));
            end
            if (out !== 1'b0)
                check(0, $sformatf("round %0d: stopped output is low", round));
            jitter = ($random(seed) & 1023) / 1024.0 * 5.0;
            #(jitter) stop = 1'b0;
            repeat (2) @(posedge clock);
            #0.1 edges = 0;
            #30;
            if (edges != 6)
                check(0, $sformatf("round %0d: output restarted within two cycles (%0d edges)", round, edges));
        end
        check(failures == 0, "200 stop and start cycles at random times, each taking effect within two cycles");
        check(short_high == 0, "no shortened high pulse");
        check(short_low == 0, "no shortened low pulse");
        finish;
    end
endmodule
