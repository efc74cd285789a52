// EHXPLLL model test: lock, loss of reference, loss of feedback, realignment
`timescale 1ns / 1ps

module tb_ehxplll;
    `include "check.svh"

    // Reference sources
    reg oscillator = 1'b0;
    reg rf = 1'b0;
    reg rf_running = 1'b1;
    always #20 oscillator = ~oscillator;
    always #5 if (rf_running) rf = ~rf; else rf = 1'b0;

    // LO PLL (internal CLKOP feedback)
    wire lo_100, lo_50, lo_125, lo_lock;
    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(4), .CLKOP_DIV(5), .CLKOS_DIV(10), .CLKOS2_DIV(4),
        .CLKOS_ENABLE("ENABLED"), .CLKOS2_ENABLE("ENABLED"), .FEEDBK_PATH("CLKOP")
    ) lo_pll (
        .CLKI(oscillator), .CLKFB(lo_100), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
        .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(lo_100), .CLKOS(lo_50), .CLKOS2(lo_125), .CLKOS3(), .LOCK(lo_lock),
        .INTLOCK(), .REFCLK(), .CLKINTFB());

    // RF PLL (user-clock feedback through the bunch clock divider)
    reg use_lo = 1'b0;
    wire reference;
    DCSC #(.DCSMODE("POS")) switch (.CLK0(rf), .CLK1(lo_100), .SEL1(1'b0), .SEL0(use_lo),
        .MODESEL(1'b1), .DCSOUT(reference));

    wire edge_clock, rf_lock;
    reg divider_reset = 1'b0;
    reg pll_reset = 1'b0;
    wire bunch_clock;
    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(1), .CLKOP_DIV(3), .FEEDBK_PATH("USERCLOCK"),
        .PLLRST_ENA("ENABLED")
    ) rf_pll (
        .CLKI(reference), .CLKFB(bunch_clock), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
        .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(pll_reset),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(edge_clock), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(rf_lock),
        .INTLOCK(), .REFCLK(), .CLKINTFB());
    CLKDIVF #(.DIV("2.0"), .SIM_START_PHASE(0)) divider (.CLKI(edge_clock), .RST(divider_reset),
        .ALIGNWD(1'b0), .CDIVX(bunch_clock));

    // Second RF PLL, divider starting on the other phase, open-loop drift set
    wire edge_clock_b, rf_lock_b, bunch_clock_b;
    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(1), .CLKOP_DIV(3), .FEEDBK_PATH("USERCLOCK"), .SIM_DRIFT_PPM(1000)
    ) rf_pll_b (
        .CLKI(reference), .CLKFB(bunch_clock_b), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
        .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(edge_clock_b), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(rf_lock_b),
        .INTLOCK(), .REFCLK(), .CLKINTFB());
    CLKDIVF #(.DIV("2.0"), .SIM_START_PHASE(1)) divider_b (.CLKI(edge_clock_b), .RST(divider_reset),
        .ALIGNWD(1'b0), .CDIVX(bunch_clock_b));

    // Third RF PLL with an open-loop drift rate of 500 ppm per microsecond
    wire edge_clock_c, bunch_clock_c;
    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(1), .CLKOP_DIV(3), .FEEDBK_PATH("USERCLOCK"), .SIM_DRIFT_RATE(500)
    ) rf_pll_c (
        .CLKI(reference), .CLKFB(bunch_clock_c), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
        .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(edge_clock_c), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(),
        .INTLOCK(), .REFCLK(), .CLKINTFB());
    CLKDIVF #(.DIV("2.0"), .SIM_START_PHASE(0)) divider_c (.CLKI(edge_clock_c), .RST(divider_reset),
        .ALIGNWD(1'b0), .CDIVX(bunch_clock_c));

    // Measurement tasks
    realtime t0, t1;
    real period, period_late, rate;

    localparam LO_100 = 0, LO_50 = 1, LO_125 = 2, EDGE = 3, EDGE_B = 4, EDGE_C = 5;

    task measure_period(input integer clock, output real result);
        realtime first;
        begin
            case (clock)
                LO_100: begin @(posedge lo_100); first = $realtime; repeat (100) @(posedge lo_100); end
                LO_50: begin @(posedge lo_50); first = $realtime; repeat (100) @(posedge lo_50); end
                LO_125: begin @(posedge lo_125); first = $realtime; repeat (100) @(posedge lo_125); end
                EDGE: begin @(posedge edge_clock); first = $realtime; repeat (100) @(posedge edge_clock); end
                EDGE_B: begin @(posedge edge_clock_b); first = $realtime; repeat (100) @(posedge edge_clock_b); end
                default: begin @(posedge edge_clock_c); first = $realtime; repeat (100) @(posedge edge_clock_c); end
            endcase
            result = ($realtime - first) / 100.0;
        end
    endtask

    // Edge time stamps
    realtime oscillator_time, lo_time, reference_time, bunch_time, edge_time;
    always @(posedge oscillator) oscillator_time = $realtime;
    always @(posedge lo_100) lo_time = $realtime;
    always @(posedge reference) reference_time = $realtime;
    always @(posedge bunch_clock) bunch_time = $realtime;
    realtime bunch_time_b;
    always @(posedge bunch_clock_b) bunch_time_b = $realtime;

    // Lock drop flags
    reg dropped = 1'b0;
    reg dropped_b = 1'b0;
    realtime drop_time, drop_time_b;
    always @(negedge rf_lock) begin dropped = 1'b1; drop_time = $realtime; end
    always @(negedge rf_lock_b) begin dropped_b = 1'b1; drop_time_b = $realtime; end
    realtime rf_time;
    always @(posedge rf) rf_time = $realtime;

    // Phase of a against b, folded into -period/2 to +period/2
    function real fold(input real a, input real b, input real period);
        real difference;
        begin
            difference = a - b;
            while (difference >= period / 2.0)
                difference = difference - period;
            while (difference < -period / 2.0)
                difference = difference + period;
            fold = difference;
        end
    endfunction

    task wait_both_locked(input string what);
        integer cycles;
        begin
            repeat (8) @(posedge reference);
            cycles = 0;
            while (!(rf_lock && rf_lock_b) && cycles < 2000) begin
                @(posedge reference);
                cycles = cycles + 1;
            end
            check(rf_lock && rf_lock_b, $sformatf("both RF PLLs lock %s", what));
        end
    endtask

    task check_alignment(input string what);
        real offset_a, offset_b;
        begin
            repeat (3) @(posedge reference);
            #1;
            offset_a = fold(bunch_time, reference_time, 10.0);
            offset_b = fold(bunch_time_b, reference_time, 10.0);
            check(offset_a > -0.02 && offset_a < 0.02 && offset_b > -0.02 && offset_b < 0.02,
                  $sformatf("bunch clocks aligned to the reference %s, offsets %f and %f ns", what, offset_a, offset_b));
        end
    endtask

    // Divider restart released so that the next edge-clock rising edge comes
    // 'delay' after a reference rising edge
    task restart_dividers(input real delay);
        begin
            @(posedge reference);
            #1 divider_reset = 1'b1;
            @(posedge reference);
            dropped = 1'b0;
            dropped_b = 1'b0;
            #(delay) divider_reset = 1'b0;
        end
    endtask

    task bunch_offset(output real offset);
        begin
            repeat (3) @(posedge reference);
            #1;
            offset = fold(bunch_time, reference_time, 10.0);
        end
    endtask

    realtime lock_time;
    real offset;
    integer count;

    initial begin
        // LO PLL lock
        wait (lo_lock);
        lock_time = $realtime;
        $display("LO PLL locked at %0t ns", lock_time);
        check(lock_time > 64 * 40.0 && lock_time < 100 * 40.0, "LO PLL locks after about 64 reference cycles");
        measure_period(LO_100, period);
        check(period > 9.999 && period < 10.001, $sformatf("LO CLKOP period %f ns", period));
        measure_period(LO_50, period);
        check(period > 19.998 && period < 20.002, $sformatf("LO CLKOS period %f ns", period));
        measure_period(LO_125, period);
        check(period > 7.999 && period < 8.001, $sformatf("LO CLKOS2 period %f ns", period));
        repeat (2) @(posedge oscillator);
        #1;
        offset = fold(lo_time, oscillator_time, 10.0);
        check(offset > -0.005 && offset < 0.005, $sformatf("LO CLKOP rising edge meets the reference edge, offset %f ns", offset));

        // RF PLL lock with user-clock feedback
        wait (rf_lock);
        $display("RF PLL locked at %0t ns", $realtime);
        measure_period(EDGE, period);
        check(period > 4.999 && period < 5.001, $sformatf("RF CLKOP period %f ns", period));
        bunch_offset(offset);
        check(offset > -0.02 && offset < 0.02, $sformatf("bunch clock aligned to RF, offset %f ns", offset));

        // Divider restarts on each phase
        wait_both_locked("at start");
        check_alignment("at start");
        restart_dividers(1.0);
        wait_both_locked("after a restart on the late edge");
        check(dropped && !dropped_b, "the divider that started half a period late made its PLL slew");
        check_alignment("after a restart on the late edge");
        restart_dividers(6.0);
        wait_both_locked("after a restart on the early edge");
        check(!dropped && dropped_b, "the other divider phase made the other PLL slew");
        check_alignment("after a restart on the early edge");

        // Loss of feedback
        @(posedge reference);
        #1 divider_reset = 1'b1;
        dropped = 1'b0;
        repeat (10) @(posedge reference);
        check(dropped && !rf_lock, "LOCK drops without feedback");
        measure_period(EDGE, period);
        check(period > 4.16 && period < 4.175, $sformatf("VCO runs fast without feedback, CLKOP period %f ns", period));
        divider_reset = 1'b0;
        wait_both_locked("after feedback returns");
        measure_period(EDGE, period);
        check(period > 4.999 && period < 5.001, $sformatf("CLKOP period %f ns after feedback returns", period));
        check_alignment("after feedback returns");

        // Loss of reference
        dropped = 1'b0;
        dropped_b = 1'b0;
        rf_running = 1'b0;
        repeat (4) #10;
        check(dropped && dropped_b && drop_time - rf_time < 30.0 && drop_time_b - rf_time < 30.0,
              $sformatf("LOCK drops %f ns after the last reference edge", drop_time - rf_time));
        measure_period(EDGE, period);
        check(period > 4.999 && period < 5.001, $sformatf("open-loop CLKOP period %f ns without drift", period));
        measure_period(EDGE_B, period);
        check(period > 4.9945 && period < 4.9955, $sformatf("open-loop CLKOP period %f ns with 1000 ppm drift", period));
        t0 = $realtime;
        measure_period(EDGE_C, period);
        t0 = (t0 + $realtime) / 2.0;
        #1000;
        t1 = $realtime;
        measure_period(EDGE_C, period_late);
        t1 = (t1 + $realtime) / 2.0;
        rate = (period / period_late - 1.0) * 1.0e6 / ((t1 - t0) / 1000.0);
        check(rate > 450.0 && rate < 550.0, $sformatf("open-loop drift rate %f ppm/us, set to 500", rate));

        // Reference switched to the LO, then back to the RF
        use_lo = 1'b1;
        wait_both_locked("on the LO reference");
        check_alignment("on the LO reference");
        rf_running = 1'b1;
        repeat (20) @(posedge rf);
        use_lo = 1'b0;
        wait_both_locked("back on the RF reference");
        check_alignment("back on the RF reference");

        // PLL reset
        @(posedge reference);
        #2 pll_reset = 1'b1;
        #50;
        check(!rf_lock && edge_clock == 1'b0, "RST holds LOCK and CLKOP low");
        count = 0;
        repeat (20) begin
            #1.3;
            if (edge_clock) count = count + 1;
        end
        check(count == 0, "CLKOP stays low in reset");
        pll_reset = 1'b0;
        wait_both_locked("after RST");
        check_alignment("after RST");

        finish;
    end

    initial begin
        #2000000;
        $display("FAIL: time-out");
        $display("RESULT: FAIL");
        $finish;
    end
endmodule
