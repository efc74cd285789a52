// CLKDIVF model test: reset, both start phases, plusarg phase
`timescale 1ns / 1ps

module tb_clkdivf;
    `include "check.svh"

    reg clock = 1'b0;
    reg reset = 1'b1;
    always #2.5 clock = ~clock;

    wire divided0, divided1, divided_plusarg;
    CLKDIVF #(.DIV("2.0"), .SIM_START_PHASE(0)) phase0 (.CLKI(clock), .RST(reset), .ALIGNWD(1'b0), .CDIVX(divided0));
    CLKDIVF #(.DIV("2.0"), .SIM_START_PHASE(1)) phase1 (.CLKI(clock), .RST(reset), .ALIGNWD(1'b0), .CDIVX(divided1));
    CLKDIVF #(.DIV("2.0")) from_plusarg (.CLKI(clock), .RST(reset), .ALIGNWD(1'b0), .CDIVX(divided_plusarg));

    realtime clock_rises [0:3];
    realtime first0, first1, first_plusarg;
    integer index;
    integer expected_plusarg;

    // Check one restart: the first divided edge comes on the first (phase 0)
    // or the second (phase 1) input rising edge after release
    task restart(input integer round);
        integer low_while_reset;
        begin
            @(negedge clock);
            reset = 1'b1;
            low_while_reset = 0;
            repeat (4) begin
                @(posedge clock);
                #0.1;
                if (divided0 === 1'b0 && divided1 === 1'b0 && divided_plusarg === 1'b0)
                    low_while_reset = low_while_reset + 1;
            end
            check(low_while_reset == 4, $sformatf("round %0d: outputs low in reset", round));
            @(negedge clock);
            reset = 1'b0;
            first0 = 0;
            first1 = 0;
            first_plusarg = 0;
            for (index = 0; index < 4; index = index + 1) begin
                @(posedge clock);
                clock_rises[index] = $realtime;
                #0.1;
                if (divided0 && first0 == 0) first0 = clock_rises[index];
                if (divided1 && first1 == 0) first1 = clock_rises[index];
                if (divided_plusarg && first_plusarg == 0) first_plusarg = clock_rises[index];
            end
            check(first0 == clock_rises[0], $sformatf("round %0d: phase 0 starts on the first rising edge", round));
            check(first1 == clock_rises[1], $sformatf("round %0d: phase 1 starts on the second rising edge", round));
            check(first_plusarg == clock_rises[expected_plusarg],
                  $sformatf("round %0d: +clkdivf_phase=%0d is followed", round, expected_plusarg));
        end
    endtask

    realtime rise_time, fall_time, last_rise;
    real high_time, period;
    integer bad_duty;

    initial begin
        if (!$value$plusargs("clkdivf_phase=%d", expected_plusarg))
            expected_plusarg = 0;
        #20;
        restart(1);
        restart(2);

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
