// ECLKSYNCB model test: stop and restart, STOP delay and sampling window
`timescale 1ns / 1ps

module tb_eclksyncb;
    `include "check.svh"

    localparam integer BUFFERS = 5;
    localparam real PERIOD = 5.0;

    reg clock = 1'b0;
    always #2.5 clock = ~clock;

    reg [BUFFERS-1:0] stop = '0;
    wire [BUFFERS-1:0] out;
    ECLKSYNCB plain (.ECLKI(clock), .STOP(stop[0]), .ECLKO(out[0]));
    ECLKSYNCB delayed_short (.ECLKI(clock), .STOP(stop[1]), .ECLKO(out[1]));
    ECLKSYNCB delayed_long (.ECLKI(clock), .STOP(stop[2]), .ECLKO(out[2]));
    ECLKSYNCB windowed (.ECLKI(clock), .STOP(stop[3]), .ECLKO(out[3]));
    ECLKSYNCB windowed_direct (.ECLKI(clock), .STOP(stop[4]), .ECLKO(out[4]));

    // Pulse widths and edge times of every output
    realtime rise_time [0:BUFFERS-1];
    realtime fall_time [0:BUFFERS-1];
    realtime first_rise [0:BUFFERS-1];
    integer edges [0:BUFFERS-1];
    integer short_high [0:BUFFERS-1];
    integer short_low [0:BUFFERS-1];

    genvar buffer_index;
    generate
        for (buffer_index = 0; buffer_index < BUFFERS; buffer_index = buffer_index + 1) begin : monitor
            initial begin
                rise_time[buffer_index] = 0;
                fall_time[buffer_index] = 0;
                first_rise[buffer_index] = -1;
                edges[buffer_index] = 0;
                short_high[buffer_index] = 0;
                short_low[buffer_index] = 0;
            end
            always @(posedge out[buffer_index]) begin
                if (fall_time[buffer_index] > 0 && $realtime - fall_time[buffer_index] < 2.5 - 0.001)
                    short_low[buffer_index] = short_low[buffer_index] + 1;
                rise_time[buffer_index] = $realtime;
                if (first_rise[buffer_index] < 0)
                    first_rise[buffer_index] = $realtime;
                edges[buffer_index] = edges[buffer_index] + 1;
            end
            always @(negedge out[buffer_index]) begin
                if ($realtime - rise_time[buffer_index] != 2.5)
                    short_high[buffer_index] = short_high[buffer_index] + 1;
                fall_time[buffer_index] = $realtime;
            end
        end
    endgenerate

    integer seed = 7;

    function automatic real fraction;
        fraction = ($random(seed) & 1023) / 1024.0;
    endfunction

    // First falling edge of the clock at or after a time
    function automatic real fall_from(input real moment);
        fall_from = $ceil(moment / PERIOD) * PERIOD;
    endfunction

    // Move STOP so that its delayed copy changes at the given time
    task automatic move_stop(input integer buffer, input bit level, input real delay, input real landing);
        #(landing - delay - $realtime);
        first_rise[buffer] = -1;
        stop[buffer] = level;
    endtask

    // Sampling edge at which the model took the change, read from the output:
    // a stop shows as the last rise 2.5 ns before that edge, a restart as the
    // first rise 2.5 ns after it
    task automatic taken_edge(input integer buffer, input bit level, input real landing, output real edge_time);
        #(landing + 20.0 - $realtime);
        if (level)
            edge_time = (out[buffer] === 1'b0) ? rise_time[buffer] + 2.5 : -1.0;
        else
            edge_time = (first_rise[buffer] >= 0) ? first_rise[buffer] - 2.5 : -1.0;
    endtask

    function automatic bit same_time(input real a, input real b);
        same_time = (a - b < 0.001) && (b - a < 0.001);
    endfunction

    // Undelayed stop and restart at random times
    task plain_rounds;
        integer round;
        real jitter;
        integer errors;
        errors = 0;
        for (round = 0; round < 200; round = round + 1) begin
            jitter = fraction() * 5.0;
            #(jitter) stop[0] = 1'b1;
            #0.001;
            repeat (2) @(posedge clock);
            #0.1 edges[0] = 0;
            #30;
            if (edges[0] != 0 || out[0] !== 1'b0)
                errors = errors + 1;
            jitter = fraction() * 5.0;
            #(jitter) stop[0] = 1'b0;
            repeat (2) @(posedge clock);
            #0.1 edges[0] = 0;
            #30;
            if (edges[0] != 6)
                errors = errors + 1;
        end
        check(errors == 0, "200 stop and start cycles at random times, each taking effect within two cycles");
    endtask

    // Delayed STOP landing clear of the sampling edges
    task automatic delay_rounds(input integer buffer, input real delay);
        integer round;
        integer errors;
        real edge_time, landing, expected;
        bit level;
        errors = 0;
        for (round = 0; round < 100; round = round + 1) begin
            for (int step = 0; step < 2; step = step + 1) begin
                level = (step == 0);
                landing = fall_from($realtime + delay + PERIOD) + 0.2 + 4.6 * fraction();
                expected = fall_from(landing);
                move_stop(buffer, level, delay, landing);
                taken_edge(buffer, level, landing, edge_time);
                if (!same_time(edge_time, expected)) begin
                    errors = errors + 1;
                    if (errors <= 5)
                        $display("stop_delay %0.2f: STOP=%0d landing at %0.3f taken at %0.3f, expected %0.3f",
                                 delay, level, landing, edge_time, expected);
                end
            end
        end
        check(errors == 0, $sformatf("stop_delay %0.2f ns: 100 stops and 100 restarts at the first sampling edge after STOP + delay",
                                     delay));
    endtask

    // A STOP pulse shorter than the delay must still reach the sampling
    // register (transport delay), and must stop exactly one pulse when its
    // delayed copy spans one sampling edge
    task automatic pulse_rounds(input integer buffer, input real delay);
        integer round;
        integer errors;
        real landing, edge_time;
        bit spans;
        errors = 0;
        for (round = 0; round < 50; round = round + 1) begin
            spans = (round % 2 == 0);
            edge_time = fall_from($realtime + delay + PERIOD);
            landing = spans ? edge_time - 1.8 + 1.6 * fraction() : edge_time + 0.2 + 0.6 * fraction();
            #(landing - delay - $realtime) stop[buffer] = 1'b1;
            #2.0 stop[buffer] = 1'b0;
            #((spans ? edge_time - 1.25 : edge_time + 3.75) - $realtime);
            if (out[buffer] !== 1'b1) errors = errors + 1;
            #5.0;
            if (out[buffer] !== (spans ? 1'b0 : 1'b1)) errors = errors + 1;
            #5.0;
            if (out[buffer] !== 1'b1) errors = errors + 1;
            #10.0;
        end
        check(errors == 0, $sformatf("stop_delay %0.2f ns: 2 ns STOP pulses remove exactly the pulse after a spanned sampling edge",
                                     delay));
    endtask

    // Delayed STOP landing inside and outside the sampling window
    task automatic window_rounds(input integer buffer, input real delay, input real window);
        integer round;
        integer wrong;
        integer before_same, before_next, after_same, after_next, coincident;
        real edge_time, landing, offset, taken;
        bit level;
        wrong = 0;
        before_same = 0;
        before_next = 0;
        after_same = 0;
        after_next = 0;
        coincident = 0;
        for (round = 0; round < 200; round = round + 1) begin
            for (int step = 0; step < 2; step = step + 1) begin
                level = (step == 0);
                edge_time = fall_from($realtime + delay + PERIOD);
                offset = (round % 8 == 7) ? 0.0 : (2.0 * fraction() - 1.0) * (window / 2.0 - 0.05);
                landing = edge_time + offset;
                move_stop(buffer, level, delay, landing);
                taken_edge(buffer, level, landing, taken);
                if (same_time(taken, edge_time)) begin
                    if (offset < 0) before_same = before_same + 1;
                    else if (offset > 0) after_same = after_same + 1;
                    else coincident = coincident + 1;
                end else if (same_time(taken, edge_time + PERIOD)) begin
                    if (offset < 0) before_next = before_next + 1;
                    else if (offset > 0) after_next = after_next + 1;
                    else coincident = coincident + 1;
                end else begin
                    wrong = wrong + 1;
                    if (wrong <= 5)
                        $display("stop_window %0.2f: STOP=%0d landing %0.3f from the edge at %0.3f taken at %0.3f",
                                 window, level, offset, edge_time, taken);
                end
            end
        end
        check(wrong == 0, $sformatf("stop_window %0.2f ns, stop_delay %0.2f ns: 400 changes inside the window (%0d in the edge's own time step) taken at that edge or the next",
                                    window, delay, coincident));
        check(before_same > 0 && before_next > 0,
              $sformatf("stop_window %0.2f ns: changes before the edge taken at it (%0d) and at the next (%0d)",
                        window, before_same, before_next));
        check(after_same > 0 && after_next > 0,
              $sformatf("stop_window %0.2f ns: changes after the edge taken at it (%0d) and at the next (%0d)",
                        window, after_same, after_next));

        wrong = 0;
        for (round = 0; round < 200; round = round + 1) begin
            for (int step = 0; step < 2; step = step + 1) begin
                level = (step == 0);
                edge_time = fall_from($realtime + delay + PERIOD);
                landing = edge_time + window / 2.0 + 0.1 + (PERIOD - window - 0.2) * fraction();
                move_stop(buffer, level, delay, landing);
                taken_edge(buffer, level, landing, taken);
                if (!same_time(taken, edge_time + PERIOD))
                    wrong = wrong + 1;
            end
        end
        check(wrong == 0, $sformatf("stop_window %0.2f ns: 400 changes outside the window always taken at the next sampling edge",
                                    window));
    endtask

    integer buffer;
    bit runts;

    initial begin
        check(plain.stop_delay == 0 && plain.stop_window == 0, "stop_delay and stop_window default to 0");
        #1;
        delayed_short.stop_delay = 3.25;
        delayed_long.stop_delay = 7.6;
        windowed.stop_delay = 3.25;
        windowed.stop_window = 1.0;
        windowed_direct.stop_window = 2.0;
        #19;

        plain_rounds;
        delay_rounds(1, 3.25);
        delay_rounds(2, 7.6);
        pulse_rounds(1, 3.25);
        pulse_rounds(2, 7.6);
        window_rounds(3, 3.25, 1.0);
        window_rounds(4, 0.0, 2.0);

        runts = 0;
        for (buffer = 0; buffer < BUFFERS; buffer = buffer + 1)
            if (short_high[buffer] != 0 || short_low[buffer] != 0) begin
                runts = 1;
                $display("buffer %0d: %0d short high and %0d short low pulses", buffer, short_high[buffer], short_low[buffer]);
            end
        check(!runts, "no shortened high or low pulse on any output");
        finish;
    end
endmodule
