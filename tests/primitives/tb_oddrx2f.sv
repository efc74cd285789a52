// ODDRX2F model test: 4:1 bit order and latency, gearbox phase after a restart
`timescale 1ns / 1ps

module tb_oddrx2f;
    `include "check.svh"

    // The edge clock is gated low like an ECLKSYNCB output. SCLK is the free
    // running clock divided by two and rises at 2.5 ns + k * 10 ns.
    reg clock = 1'b0;
    reg run = 1'b1;
    reg reset = 1'b1;
    always #2.5 clock = ~clock;

    // Two gearboxes see the same clock edges in opposite event order within
    // the time step. A nonblocking assignment delays SCLK for the first and
    // ECLK for the second.
    wire edge_gated = clock & run;
    reg edge_registered = 1'b0;
    always @(clock or run) edge_registered <= clock & run;

    reg slow_registered = 1'b0;
    reg slow_blocking = 1'b0;
    always @(posedge clock) slow_registered <= ~slow_registered;
    always @(posedge clock) slow_blocking = ~slow_blocking;

    reg [3:0] word_eclk_first = 4'd0;
    reg [3:0] word_sclk_first = 4'd0;
    integer seed_eclk_first = 3;
    integer seed_sclk_first = 9;
    always @(posedge slow_registered) word_eclk_first <= $random(seed_eclk_first);
    always @(posedge slow_blocking) word_sclk_first <= $random(seed_sclk_first);

    wire q_eclk_first, q_sclk_first;
    ODDRX2F gearbox_eclk_first (.SCLK(slow_registered), .ECLK(edge_gated), .RST(reset),
        .D3(word_eclk_first[3]), .D2(word_eclk_first[2]), .D1(word_eclk_first[1]), .D0(word_eclk_first[0]), .Q(q_eclk_first));
    ODDRX2F gearbox_sclk_first (.SCLK(slow_blocking), .ECLK(edge_registered), .RST(reset),
        .D3(word_sclk_first[3]), .D2(word_sclk_first[2]), .D1(word_sclk_first[1]), .D0(word_sclk_first[0]), .Q(q_sclk_first));

    // Words taken at the last two SCLK rising edges, with their times
    reg [3:0] taken_eclk_first [0:1];
    reg [3:0] taken_sclk_first [0:1];
    realtime taken_time [0:1];
    always @(posedge slow_registered) begin
        taken_eclk_first[1] <= taken_eclk_first[0];
        taken_eclk_first[0] <= word_eclk_first;
    end
    always @(posedge slow_blocking) begin
        taken_sclk_first[1] <= taken_sclk_first[0];
        taken_sclk_first[0] <= word_sclk_first;
        taken_time[1] <= taken_time[0];
        taken_time[0] <= $realtime;
    end

    // Never reset, so the first ECLK edge after time zero is phase 0. SCLK
    // of the second gearbox rises first on the second edge, which puts its
    // phase 0 on SCLK falling edges.
    reg slow_second = 1'b0;
    always @(posedge clock) if ($realtime > 5.0) slow_second <= ~slow_second;

    reg [3:0] word_free_first = 4'd0;
    reg [3:0] word_free_second = 4'd0;
    integer seed_free = 17;
    always @(posedge slow_blocking) word_free_first <= $random(seed_free);
    always @(posedge slow_second) word_free_second <= $random(seed_free);

    wire q_free_first, q_free_second;
    ODDRX2F free_first (.SCLK(slow_blocking), .ECLK(clock), .RST(1'b0),
        .D3(word_free_first[3]), .D2(word_free_first[2]), .D1(word_free_first[1]), .D0(word_free_first[0]), .Q(q_free_first));
    ODDRX2F free_second (.SCLK(slow_second), .ECLK(clock), .RST(1'b0),
        .D3(word_free_second[3]), .D2(word_free_second[2]), .D1(word_free_second[1]), .D0(word_free_second[0]), .Q(q_free_second));

    reg [3:0] taken_free_first [0:1];
    reg [3:0] taken_free_second;
    always @(posedge slow_blocking) begin
        taken_free_first[1] <= taken_free_first[0];
        taken_free_first[0] <= word_free_first;
    end
    always @(posedge slow_second) taken_free_second <= word_free_second;

    // In each SCLK period of the first gearbox, both send the word that their
    // own SCLK took last before the period began, 10 ns (in phase) or 5 ns
    // (two slots early) after it was taken
    integer free_errors_first = 0;
    integer free_errors_second = 0;
    initial begin : never_reset
        integer period, slot;
        reg [3:0] expected_first, expected_second;
        for (period = 0; period < 100; period = period + 1) begin
            @(posedge slow_blocking);
            #1.25;
            expected_first = taken_free_first[1];
            expected_second = taken_free_second;
            for (slot = 0; slot < 4; slot = slot + 1) begin
                if (period >= 2 && q_free_first !== expected_first[slot])
                    free_errors_first = free_errors_first + 1;
                if (period >= 2 && q_free_second !== expected_second[slot])
                    free_errors_second = free_errors_second + 1;
                if (slot < 3)
                    #2.5;
            end
        end
    end

    // Output low in reset
    integer high_in_reset = 0;
    always @(q_eclk_first or q_sclk_first)
        if (reset === 1'b1 && (q_eclk_first !== 1'b0 || q_sclk_first !== 1'b0))
            high_in_reset = high_in_reset + 1;
    always @(posedge reset) begin
        #0.01;
        if (q_eclk_first !== 1'b0 || q_sclk_first !== 1'b0)
            high_in_reset = high_in_reset + 1;
    end

    realtime released;
    realtime first_edge;

    // Every slot is sampled in its middle. In phase, the SCLK period from
    // rising edge m carries the word taken at edge m-1. Two slots early, it
    // carries D2 and D3 of that word and then D0 and D1 of the word taken at
    // edge m. Slots before the restart and words taken before the reset
    // release are skipped.
    task automatic compare(input integer periods, input bit early, input string what, output bit good);
        integer period, slot, index, compared, errors;
        realtime slot_time, word_time;
        reg expected_eclk_first, expected_sclk_first;
        compared = 0;
        errors = 0;
        for (period = 0; period < periods; period = period + 1) begin
            @(posedge slow_blocking);
            #1.25;
            for (slot = 0; slot < 4; slot = slot + 1) begin
                slot_time = $realtime - 1.25;
                index = slot + (early ? 2 : 0);
                if (index < 4) begin
                    expected_eclk_first = taken_eclk_first[1][index];
                    expected_sclk_first = taken_sclk_first[1][index];
                    word_time = taken_time[1];
                end else begin
                    expected_eclk_first = taken_eclk_first[0][index - 4];
                    expected_sclk_first = taken_sclk_first[0][index - 4];
                    word_time = taken_time[0];
                end
                if (slot_time >= first_edge && word_time > released) begin
                    compared = compared + 1;
                    if (q_eclk_first !== expected_eclk_first || q_sclk_first !== expected_sclk_first) begin
                        errors = errors + 1;
                        if (errors <= 4)
                            $display("%s: slot at %0.2f ns, Q %b %b, expected %b %b", what, slot_time,
                                     q_eclk_first, q_sclk_first, expected_eclk_first, expected_sclk_first);
                    end
                end
                if (slot < 3)
                    #2.5;
            end
        end
        good = errors == 0 && compared >= 4 * periods - 8;
        if (!good)
            $display("%s: %0d slots compared, %0d wrong", what, compared, errors);
    endtask

    // First ECLK rising edge after a given time
    function automatic real rise_after(input real moment);
        rise_after = $floor((moment - 2.5) / 5.0 + 1.0) * 5.0 + 2.5;
    endfunction

    // Release RST with the edge clock running, the first ECLK edge after it
    // on an SCLK rising edge (aligned) or falling edge
    task automatic release_running(input bit aligned, input string what, output bit good);
        if (aligned)
            @(negedge slow_blocking);
        else
            @(posedge slow_blocking);
        #1.0 reset = 1'b1;
        #12.0;
        #(($random(seed_eclk_first) & 3) * 0.5) reset = 1'b0;
        released = $realtime;
        first_edge = rise_after(released);
        compare(100, !aligned, what, good);
    endtask

    // Stop the edge clock low, reset, release and restart with the first ECLK
    // edge on an SCLK rising edge (aligned) or falling edge
    task automatic restart_stopped(input bit aligned, input integer gap, input string what, output bit good);
        @(negedge clock) run = 1'b0;
        repeat (1 + gap % 3) @(negedge clock);
        #1.0 reset = 1'b1;
        repeat (2 + gap % 5) @(negedge clock);
        #1.5 reset = 1'b0;
        released = $realtime;
        repeat (3 + gap) @(negedge clock);
        while (slow_blocking !== 1'b0)
            @(negedge clock);
        if (aligned) begin
            run = 1'b1;
            first_edge = $realtime + 2.5;
        end else begin
            // Restart one edge later while the comparison starts
            fork
                #5.0 run = 1'b1;
            join_none
            first_edge = $realtime + 7.5;
        end
        compare(20, !aligned, what, good);
    endtask

    integer round;
    integer aligned_rounds, early_rounds, bad_rounds;
    bit good;
    string what;

    initial begin
        #21 reset = 1'b0;
        fork
            begin
                #1100;
                check(free_errors_first == 0, $sformatf("never reset, first ECLK edge on an SCLK rising edge: in phase (%0d slots wrong)",
                                                        free_errors_first));
                check(free_errors_second == 0, $sformatf("never reset, first ECLK edge on an SCLK falling edge: two slots early (%0d slots wrong)",
                                                         free_errors_second));
            end
        join_none
        released = $realtime;
        first_edge = rise_after(released);
        what = "RST released before an SCLK rising edge: D0 to D3 in order, D0 from the SCLK edge after capture";
        compare(100, 1'b0, what, good);
        check(good, what);
        what = "RST released before an SCLK falling edge: every word two slots (5 ns) earlier";
        release_running(1'b0, what, good);
        check(good, what);
        what = "RST released before an SCLK rising edge again: back to the SCLK edge after capture";
        release_running(1'b1, what, good);
        check(good, what);

        what = "stopped restart, first ECLK edge on an SCLK rising edge: slot order and timing as before";
        restart_stopped(1'b1, 0, what, good);
        check(good, what);
        what = "stopped restart, first ECLK edge on an SCLK falling edge: every word two slots (5 ns) earlier";
        restart_stopped(1'b0, 1, what, good);
        check(good, what);
        what = "stopped restart aligned again: back to the SCLK edge after capture";
        restart_stopped(1'b1, 2, what, good);
        check(good, what);

        aligned_rounds = 0;
        early_rounds = 0;
        bad_rounds = 0;
        for (round = 0; round < 30; round = round + 1) begin
            if ($random(seed_sclk_first) & 1) begin
                early_rounds = early_rounds + 1;
                restart_stopped(1'b0, round, $sformatf("round %0d, SCLK falling edge", round), good);
            end else begin
                aligned_rounds = aligned_rounds + 1;
                restart_stopped(1'b1, round, $sformatf("round %0d, SCLK rising edge", round), good);
            end
            if (!good)
                bad_rounds = bad_rounds + 1;
        end
        check(bad_rounds == 0 && aligned_rounds > 0 && early_rounds > 0,
              $sformatf("30 stopped restarts with random gaps, %0d on an SCLK rising and %0d on a falling edge (%0d wrong)",
                        aligned_rounds, early_rounds, bad_rounds));

        // Reset with the clocks and data running
        reset = 1'b1;
        #0.1;
        check(q_eclk_first === 1'b0 && q_sclk_first === 1'b0, "RST drives Q low at once");
        #100;
        check(high_in_reset == 0, $sformatf("Q low throughout every RST pulse (%0d violations)", high_in_reset));
        finish;
    end
endmodule
