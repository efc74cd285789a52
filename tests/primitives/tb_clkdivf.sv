// CLKDIVF model test: reset, both start phases, plusarg phase, stopped-clock reset
`timescale 1ns / 1ps

module tb_clkdivf;
    `include "check.svh"

    // The divider clock is gated low like an ECLKSYNCB output
    reg clock = 1'b0;
    reg run = 1'b1;
    reg reset = 1'b1;
    always #2.5 clock = ~clock;
    wire divider_clock = clock & run;

    wire divided0, divided1, divided_plusarg, divided_drawn;
    CLKDIVF #(.DIV("2.0"), .SIM_START_PHASE(0)) phase0 (.CLKI(divider_clock), .RST(reset), .ALIGNWD(1'b0), .CDIVX(divided0));
    CLKDIVF #(.DIV("2.0"), .SIM_START_PHASE(1)) phase1 (.CLKI(divider_clock), .RST(reset), .ALIGNWD(1'b0), .CDIVX(divided1));
    CLKDIVF #(.DIV("2.0")) from_plusarg (.CLKI(divider_clock), .RST(reset), .ALIGNWD(1'b0), .CDIVX(divided_plusarg));
    CLKDIVF #(.DIV("2.0"), .SIM_START_PHASE(2)) drawn (.CLKI(divider_clock), .RST(reset), .ALIGNWD(1'b0), .CDIVX(divided_drawn));

    // Never reset, so the start phase applies from time zero
    wire free0, free1;
    CLKDIVF #(.DIV("2.0"), .SIM_START_PHASE(0)) free_phase0 (.CLKI(clock), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(free0));
    CLKDIVF #(.DIV("2.0"), .SIM_START_PHASE(1)) free_phase1 (.CLKI(clock), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(free1));
    realtime free_first0 = 0;
    realtime free_first1 = 0;
    always @(posedge free0) if (free_first0 == 0) free_first0 = $realtime;
    always @(posedge free1) if (free_first1 == 0) free_first1 = $realtime;

    integer expected_plusarg;
    integer drawn_first_edge = 0;
    integer drawn_second_edge = 0;

    // Input rising edge (0 to 3 after release) on which each output first rose,
    // 4 if none. Each output must then toggle on every following edge.
    integer start0, start1, start_plusarg, start_drawn;
    integer bad_toggle;

    task automatic watch_start;
        integer index;
        reg [3:0] level0, level1, level_plusarg, level_drawn;
        start0 = 4;
        start1 = 4;
        start_plusarg = 4;
        start_drawn = 4;
        for (index = 0; index < 4; index = index + 1) begin
            @(posedge divider_clock);
            #0.1;
            level0[index] = divided0;
            level1[index] = divided1;
            level_plusarg[index] = divided_plusarg;
            level_drawn[index] = divided_drawn;
            if (divided0 === 1'b1 && start0 == 4) start0 = index;
            if (divided1 === 1'b1 && start1 == 4) start1 = index;
            if (divided_plusarg === 1'b1 && start_plusarg == 4) start_plusarg = index;
            if (divided_drawn === 1'b1 && start_drawn == 4) start_drawn = index;
        end
        bad_toggle = 0;
        for (index = 1; index < 4; index = index + 1) begin
            if (index > start0 && level0[index] === level0[index - 1]) bad_toggle = bad_toggle + 1;
            if (index > start1 && level1[index] === level1[index - 1]) bad_toggle = bad_toggle + 1;
            if (index > start_plusarg && level_plusarg[index] === level_plusarg[index - 1]) bad_toggle = bad_toggle + 1;
            if (index > start_drawn && level_drawn[index] === level_drawn[index - 1]) bad_toggle = bad_toggle + 1;
        end
    endtask

    // Checks inside the long loop are counted and only reported when wrong
    bit quiet = 1'b0;
    integer quiet_failures = 0;

    task automatic tally(input bit condition, input string what);
        if (!quiet)
            check(condition, what);
        else if (!condition) begin
            $display("wrong: %s", what);
            quiet_failures = quiet_failures + 1;
        end
    endtask

    task automatic check_low_in_reset(input integer round, input integer samples);
        integer low;
        low = 0;
        repeat (samples) begin
            #4.9;
            if (divided0 === 1'b0 && divided1 === 1'b0 && divided_plusarg === 1'b0 && divided_drawn === 1'b0)
                low = low + 1;
        end
        tally(low == samples, $sformatf("round %0d: outputs low in reset", round));
    endtask

    // Reset released with the clock running: the first divided edge comes on
    // the first (phase 0) or the second (phase 1) input rising edge
    task automatic restart_running(input integer round);
        @(negedge clock);
        reset = 1'b1;
        check_low_in_reset(round, 4);
        @(negedge clock);
        reset = 1'b0;
        watch_start;
        tally(start0 == 0, $sformatf("round %0d: phase 0 starts on the first rising edge", round));
        tally(start1 == 1, $sformatf("round %0d: phase 1 starts on the second rising edge", round));
        tally(start_plusarg == expected_plusarg,
              $sformatf("round %0d: +clkdivf_phase=%0d is followed", round, expected_plusarg));
        tally(start_drawn == 0 || start_drawn == 1, $sformatf("round %0d: drawn phase starts on the first or second edge", round));
        tally(bad_toggle == 0, $sformatf("round %0d: outputs toggle on every edge after the start", round));
        if (start_drawn == 0) drawn_first_edge = drawn_first_edge + 1;
        if (start_drawn == 1) drawn_second_edge = drawn_second_edge + 1;
    endtask

    // Clock stopped low before the reset and restarted after its release, so
    // no input rising edge comes while RST is high: every divider starts on
    // the first edge, whatever its start phase setting
    task automatic restart_stopped(input integer round);
        @(negedge clock) run = 1'b0;
        #(3.0 + round % 4);
        reset = 1'b1;
        check_low_in_reset(round, 3);
        reset = 1'b0;
        #(2.0 + 5.0 * (round % 3));
        @(negedge clock) run = 1'b1;
        watch_start;
        tally(start0 == 0 && start1 == 0 && start_plusarg == 0 && start_drawn == 0,
              $sformatf("round %0d: reset with the clock stopped, every setting starts on the first rising edge (%0d %0d %0d %0d)",
                        round, start0, start1, start_plusarg, start_drawn));
        tally(bad_toggle == 0, $sformatf("round %0d: outputs toggle on every edge after the start", round));
    endtask

    // Clock stopped before the reset but running again before its release:
    // rising edges came while RST was high, so the start phase applies
    task automatic restart_resumed(input integer round);
        @(negedge clock) run = 1'b0;
        #3.0 reset = 1'b1;
        #7.0;
        @(negedge clock) run = 1'b1;
        repeat (2) @(posedge clock);
        @(negedge clock);
        reset = 1'b0;
        watch_start;
        tally(start0 == 0 && start1 == 1 && start_plusarg == expected_plusarg && (start_drawn == 0 || start_drawn == 1),
              $sformatf("round %0d: clock back before the release, start phases as set (%0d %0d %0d %0d)",
                        round, start0, start1, start_plusarg, start_drawn));
        if (start_drawn == 0) drawn_first_edge = drawn_first_edge + 1;
        if (start_drawn == 1) drawn_second_edge = drawn_second_edge + 1;
    endtask

    realtime rise_time, fall_time, last_rise;
    real high_time, period;
    integer bad_duty;
    integer round;

    initial begin
        if (!$value$plusargs("clkdivf_phase=%d", expected_plusarg))
            expected_plusarg = 0;
        #20;
        check(free_first0 == 2.5 && free_first1 == 7.5,
              $sformatf("never reset: phase 0 rises on the first and phase 1 on the second input edge (%0.1f, %0.1f ns)",
                        free_first0, free_first1));

        restart_running(1);
        restart_running(2);
        restart_stopped(3);
        restart_stopped(4);
        restart_running(5);
        restart_resumed(6);
        quiet = 1'b1;
        for (round = 7; round < 47; round = round + 1)
            if (round % 2 == 0)
                restart_running(round);
            else
                restart_stopped(round);
        quiet = 1'b0;
        check(quiet_failures == 0,
              $sformatf("rounds 7 to 46, running and stopped restarts in turn: %0d checks wrong", quiet_failures));
        check(drawn_first_edge > 0 && drawn_second_edge > 0,
              $sformatf("drawn phase with the clock running: %0d starts on the first edge, %0d on the second",
                        drawn_first_edge, drawn_second_edge));

        // Steady division
        bad_duty = 0;
        @(posedge divided0);
        last_rise = $realtime;
        repeat (50) begin
            @(negedge divided0);
            fall_time = $realtime;
            @(posedge divided0);
            rise_time = $realtime;
            high_time = fall_time - last_rise;
            period = rise_time - last_rise;
            if (high_time != 5.0 || period != 10.0)
                bad_duty = bad_duty + 1;
            last_rise = rise_time;
        end
        check(bad_duty == 0, "output is the input divided by two with 50% duty");
        finish;
    end
endmodule
