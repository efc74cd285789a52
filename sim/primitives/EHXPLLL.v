// ECP5 PLL, behavioural simulation model
//
// The model measures the CLKI period, runs a VCO at the frequency the dividers
// ask for, and steers the VCO phase so that the divided feedback edge meets
// the divided reference edge. Outputs toggle on common VCO half-period ticks,
// so they start together and stay coherent. LOCK rises after a set number of
// phase-detector cycles with a small phase error and a steady reference.
`timescale 1ns / 1ps
// verilator lint_off BLKSEQ
// verilator lint_off PROCASSINIT
// verilator lint_off UNUSEDPARAM
// verilator lint_off UNUSEDSIGNAL
// verilator lint_off WIDTHEXPAND
// verilator lint_off ZERODLY

module EHXPLLL (CLKI, CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG, STDBY,
    PLLWAKESYNC, RST, ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3, CLKOP, CLKOS, CLKOS2, CLKOS3, LOCK,
    INTLOCK, REFCLK, CLKINTFB);
    parameter CLKI_DIV = 1;
    parameter CLKFB_DIV = 1;
    parameter CLKOP_DIV = 8;
    parameter CLKOS_DIV = 8;
    parameter CLKOS2_DIV = 8;
    parameter CLKOS3_DIV = 8;
    parameter CLKOP_ENABLE = "ENABLED";
    parameter CLKOS_ENABLE = "DISABLED";
    parameter CLKOS2_ENABLE = "DISABLED";
    parameter CLKOS3_ENABLE = "DISABLED";
    parameter CLKOP_CPHASE = 0;
    parameter CLKOS_CPHASE = 0;
    parameter CLKOS2_CPHASE = 0;
    parameter CLKOS3_CPHASE = 0;
    parameter CLKOP_FPHASE = 0;
    parameter CLKOS_FPHASE = 0;
    parameter CLKOS2_FPHASE = 0;
    parameter CLKOS3_FPHASE = 0;
    parameter FEEDBK_PATH = "CLKOP";
    parameter CLKOP_TRIM_POL = "RISING";
    parameter CLKOP_TRIM_DELAY = 0;
    parameter CLKOS_TRIM_POL = "RISING";
    parameter CLKOS_TRIM_DELAY = 0;
    parameter OUTDIVIDER_MUXA = "DIVA";
    parameter OUTDIVIDER_MUXB = "DIVB";
    parameter OUTDIVIDER_MUXC = "DIVC";
    parameter OUTDIVIDER_MUXD = "DIVD";
    parameter PLL_LOCK_MODE = 0;
    parameter PLL_LOCK_DELAY = 200;
    parameter STDBY_ENABLE = "DISABLED";
    parameter REFIN_RESET = "DISABLED";
    parameter SYNC_ENABLE = "DISABLED";
    parameter INT_LOCK_STICKY = "ENABLED";
    parameter DPHASE_SOURCE = "DISABLED";
    parameter PLLRST_ENA = "DISABLED";
    parameter INTFB_WAKE = "DISABLED";

    // Model settings (a plusarg of the same meaning overrides each)
    parameter SIM_LOCK_CYCLES = 64;       // +pll_lock_cycles
    parameter SIM_DRIFT_PPM = 0;          // +pll_drift_ppm, open-loop offset
    parameter SIM_DRIFT_RATE = 0;         // +pll_drift_rate, open-loop ppm per us
    parameter SIM_RUNAWAY_PERCENT = 20;   // +pll_runaway_percent, no feedback

    input CLKI;
    input CLKFB;
    input PHASESEL1;
    input PHASESEL0;
    input PHASEDIR;
    input PHASESTEP;
    input PHASELOADREG;
    input STDBY;
    input PLLWAKESYNC;
    input RST;
    input ENCLKOP;
    input ENCLKOS;
    input ENCLKOS2;
    input ENCLKOS3;
    output CLKOP;
    output CLKOS;
    output CLKOS2;
    output CLKOS3;
    output LOCK;
    output INTLOCK;
    output REFCLK;
    output CLKINTFB;

    // Loop constants
    // The phase step removes half the error per phase-detector cycle and is
    // capped at 2% of the period, so a half-cycle slip takes about 25 cycles.
    localparam real LOOP_GAIN = 0.5;
    localparam real MAX_SLEW = 0.02;
    localparam real LOCK_WINDOW = 0.005;
    localparam real UNLOCK_WINDOW = 0.02;
    localparam real REF_TOLERANCE = 0.01;

    localparam USER_FEEDBACK = (FEEDBK_PATH == "USERCLOCK");
    localparam FEEDBACK_OUTPUT =
        (FEEDBK_PATH == "CLKOS" || FEEDBK_PATH == "INT_OS") ? 1 :
        (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? 2 :
        (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? 3 : 0;
    localparam FEEDBACK_DIV =
        (FEEDBACK_OUTPUT == 1) ? CLKOS_DIV :
        (FEEDBACK_OUTPUT == 2) ? CLKOS2_DIV :
        (FEEDBACK_OUTPUT == 3) ? CLKOS3_DIV : CLKOP_DIV;

    integer lock_cycles;
    integer drift_ppm;
    integer drift_rate;
    integer runaway_percent;

    // Parameter checks
    initial begin
        lock_cycles = SIM_LOCK_CYCLES;
        drift_ppm = SIM_DRIFT_PPM;
        drift_rate = SIM_DRIFT_RATE;
        runaway_percent = SIM_RUNAWAY_PERCENT;
        if ($value$plusargs("pll_lock_cycles=%d", lock_cycles)) ;
        if ($value$plusargs("pll_drift_ppm=%d", drift_ppm)) ;
        if ($value$plusargs("pll_drift_rate=%d", drift_rate)) ;
        if ($value$plusargs("pll_runaway_percent=%d", runaway_percent)) ;

        if (FEEDBK_PATH != "CLKOP" && FEEDBK_PATH != "CLKOS" && FEEDBK_PATH != "CLKOS2"
            && FEEDBK_PATH != "CLKOS3" && FEEDBK_PATH != "INT_OP" && FEEDBK_PATH != "INT_OS"
            && FEEDBK_PATH != "INT_OS2" && FEEDBK_PATH != "INT_OS3" && FEEDBK_PATH != "USERCLOCK")
            $fatal(1, "EHXPLLL %m: FEEDBK_PATH %s is not modelled", FEEDBK_PATH);
        if (CLKI_DIV < 1 || CLKI_DIV > 128 || CLKFB_DIV < 1 || CLKFB_DIV > 128
            || CLKOP_DIV < 1 || CLKOP_DIV > 128 || CLKOS_DIV < 1 || CLKOS_DIV > 128
            || CLKOS2_DIV < 1 || CLKOS2_DIV > 128 || CLKOS3_DIV < 1 || CLKOS3_DIV > 128)
            $fatal(1, "EHXPLLL %m: a divider is outside 1 to 128");
        if (OUTDIVIDER_MUXA != "DIVA" || OUTDIVIDER_MUXB != "DIVB"
            || OUTDIVIDER_MUXC != "DIVC" || OUTDIVIDER_MUXD != "DIVD")
            $fatal(1, "EHXPLLL %m: output divider bypass is not modelled");
        if (lock_cycles < 1)
            $fatal(1, "EHXPLLL %m: lock cycle count %0d is below 1", lock_cycles);
    end

    // Pin checks run once after time zero as well, because a pin tied to a
    // constant never produces a change event.
    reg settled = 1'b0;
    initial #0.001 settled = 1'b1;

    always @(RST or settled)
        if (RST === 1'b1 && PLLRST_ENA != "ENABLED")
            $fatal(1, "EHXPLLL %m: RST is asserted but PLLRST_ENA is not ENABLED");

    always @(STDBY or settled)
        if (STDBY === 1'b1 && STDBY_ENABLE == "ENABLED")
            $fatal(1, "EHXPLLL %m: standby is not modelled");

    wire in_reset = (PLLRST_ENA == "ENABLED") && (RST === 1'b1);

    // Loop state
    reg running = 1'b0;
    integer generation = 0;
    reg locked = 1'b0;
    integer lock_count = 0;

    reg ref_seen = 1'b0;
    reg ref_valid = 1'b0;
    reg ref_lost = 1'b0;
    real ref_last = 0.0;
    real ref_period = 0.0;
    integer ref_div_count = 0;
    reg pfd_ref_valid = 1'b0;
    real pfd_ref_time = 0.0;

    reg fb_seen = 1'b0;
    reg fb_lost = 1'b0;
    real fb_last = 0.0;
    real fb_period = 0.0;
    integer fb_div_count = 0;
    integer external_ratio = 0;
    integer ratio_candidate = 0;

    real nominal = 0.0;
    real correction = 0.0;
    real hold_period = 0.0;
    real start_time = 0.0;
    real loss_time = 0.0;

    // VCO period in force
    // With user-clock feedback the model cannot know the external divider,
    // so it runs at a held period until it has measured how many CLKOP
    // periods fit in one CLKFB period. We assume the feedback is CLKOP
    // divided by an integer (as CLKDIVF gives) and that the phase detector
    // compares CLKI / CLKI_DIV with CLKFB / CLKFB_DIV.
    function real vco_period;
        input dummy;
        begin
            if (fb_lost || (USER_FEEDBACK && external_ratio == 0))
                vco_period = hold_period;
            else if (ref_lost)
                vco_period = nominal / (1.0 + (drift_ppm + drift_rate * ($realtime - loss_time) / 1000.0) * 1.0e-6);
            else
                vco_period = nominal * (1.0 - correction);
        end
    endfunction

    task update_nominal;
        integer ratio;
        begin
            ratio = USER_FEEDBACK ? ((external_ratio > 0) ? external_ratio : 1) : 1;
            nominal = ref_period * CLKI_DIV / (CLKFB_DIV * FEEDBACK_DIV * ratio);
        end
    endtask

    task drop_lock;
        begin
            locked = 1'b0;
            lock_count = 0;
        end
    endtask

    // Reset
    always @(posedge in_reset) begin
        running = 1'b0;
        generation = generation + 1;
        drop_lock;
        ref_seen = 1'b0;
        ref_valid = 1'b0;
        ref_lost = 1'b0;
        ref_period = 0.0;
        ref_div_count = 0;
        pfd_ref_valid = 1'b0;
        fb_seen = 1'b0;
        fb_lost = 1'b0;
        fb_div_count = 0;
        external_ratio = 0;
        ratio_candidate = 0;
        correction = 0.0;
    end

    // Reference edges
    real ref_now;
    real measured;
    always @(posedge CLKI) if (!in_reset) begin
        ref_now = $realtime;
        if (ref_seen) begin
            measured = ref_now - ref_last;
            if (ref_period > 0.0 && measured <= ref_period * (1.0 + REF_TOLERANCE)
                && measured >= ref_period * (1.0 - REF_TOLERANCE)) begin
                ref_period = measured;
                if (!ref_valid || ref_lost) begin
                    ref_valid = 1'b1;
                    ref_lost = 1'b0;
                    correction = 0.0;
                end
                update_nominal;
            end else begin
                ref_period = measured;
                drop_lock;
            end
        end
        ref_seen = 1'b1;
        ref_last = ref_now;

        ref_div_count = ref_div_count + 1;
        if (ref_div_count >= CLKI_DIV) begin
            ref_div_count = 0;
            pfd_ref_time = ref_now;
            pfd_ref_valid = ref_valid;
        end

        if (!running && ref_valid) begin
            hold_period = nominal;
            start_time = ref_now;
            fb_last = ref_now;
            running = 1'b1;
        end
    end

    // Feedback edges
    wire feedback_clock;
    real fb_now;
    real phase_error;
    real pfd_period;
    integer ratio_now;
    always @(posedge feedback_clock) if (!in_reset && running) begin
        fb_now = $realtime;
        if (fb_seen)
            fb_period = fb_now - fb_last;
        if (fb_lost) begin
            fb_lost = 1'b0;
            fb_seen = 1'b0;
            ratio_candidate = 0;
        end
        if (USER_FEEDBACK && external_ratio == 0 && fb_seen) begin
            ratio_now = $rtoi(fb_period / (hold_period * CLKOP_DIV) + 0.5);
            if (ratio_now >= 1 && ratio_now == ratio_candidate) begin
                external_ratio = ratio_now;
                correction = 0.0;
                update_nominal;
            end
            ratio_candidate = ratio_now;
        end
        fb_seen = 1'b1;
        fb_last = fb_now;

        // Phase detector
        fb_div_count = fb_div_count + 1;
        if (fb_div_count >= CLKFB_DIV) begin
            fb_div_count = 0;
            pfd_period = ref_period * CLKI_DIV;
            if (ref_valid && !ref_lost && pfd_ref_valid && (!USER_FEEDBACK || external_ratio > 0)
                && fb_now - pfd_ref_time < 1.5 * pfd_period) begin
                phase_error = fb_now - pfd_ref_time;
                if (phase_error > 0.5 * pfd_period)
                    phase_error = phase_error - pfd_period;
                correction = LOOP_GAIN * phase_error / pfd_period;
                if (correction > MAX_SLEW)
                    correction = MAX_SLEW;
                if (correction < -MAX_SLEW)
                    correction = -MAX_SLEW;
                if (phase_error < 0.0)
                    phase_error = -phase_error;
                if (phase_error <= LOCK_WINDOW * pfd_period) begin
                    if (lock_count < lock_cycles)
                        lock_count = lock_count + 1;
                    if (lock_count >= lock_cycles && !locked) begin
                        locked = 1'b1;
                        if (nominal < 1.25 || nominal > 2.5)
                            $display("EHXPLLL %m: warning, VCO at %f MHz is outside 400 to 800 MHz",
                                     1000.0 / nominal);
                    end
                end else if (phase_error > UNLOCK_WINDOW * pfd_period) begin
                    drop_lock;
                end
            end else begin
                correction = 0.0;
            end
        end
    end

    // VCO and output dividers
    reg op = 1'b0;
    reg os = 1'b0;
    reg os2 = 1'b0;
    reg os3 = 1'b0;
    integer op_count, os_count, os2_count, os3_count;
    integer step;
    integer loop_generation;
    real tick_time;
    real now;

    always begin : vco
        wait (running);
        loop_generation = generation;
        tick_time = $realtime;
        op = 1'b1;
        os = 1'b1;
        os2 = 1'b1;
        os3 = 1'b1;
        op_count = 0;
        os_count = 0;
        os2_count = 0;
        os3_count = 0;
        while (running && loop_generation == generation) begin
            step = CLKOP_DIV - op_count;
            if (CLKOS_DIV - os_count < step)
                step = CLKOS_DIV - os_count;
            if (CLKOS2_DIV - os2_count < step)
                step = CLKOS2_DIV - os2_count;
            if (CLKOS3_DIV - os3_count < step)
                step = CLKOS3_DIV - os3_count;
            tick_time = tick_time + step * vco_period(1'b0) / 2.0;
            #(tick_time - $realtime);

            if (running && loop_generation == generation) begin
                op_count = op_count + step;
                os_count = os_count + step;
                os2_count = os2_count + step;
                os3_count = os3_count + step;
                if (op_count >= CLKOP_DIV) begin
                    op_count = 0;
                    op = ~op;
                end
                if (os_count >= CLKOS_DIV) begin
                    os_count = 0;
                    os = ~os;
                end
                if (os2_count >= CLKOS2_DIV) begin
                    os2_count = 0;
                    os2 = ~os2;
                end
                if (os3_count >= CLKOS3_DIV) begin
                    os3_count = 0;
                    os3 = ~os3;
                end

                // Loss of reference
                // The loop opens and the VCO keeps its last frequency,
                // offset by the drift settings from this moment on.
                now = $realtime;
                if (!ref_lost && ref_valid && now - ref_last > 2.5 * ref_period) begin
                    ref_lost = 1'b1;
                    loss_time = now;
                    ref_seen = 1'b0;
                    pfd_ref_valid = 1'b0;
                    correction = 0.0;
                    drop_lock;
                end

                // Loss of feedback
                // Without feedback edges the phase detector keeps pushing the
                // VCO up, so the model raises its frequency by a fixed step.
                if (USER_FEEDBACK && !fb_lost
                    && now - fb_last > 4.0 * ref_period * CLKI_DIV) begin
                    hold_period = vco_period(1'b0) * 100.0 / (100.0 + runaway_percent);
                    fb_lost = 1'b1;
                    external_ratio = 0;
                    ratio_candidate = 0;
                    fb_div_count = 0;
                    correction = 0.0;
                    drop_lock;
                end
            end
        end
        op = 1'b0;
        os = 1'b0;
        os2 = 1'b0;
        os3 = 1'b0;
    end

    // Outputs
    wire op_out = op & running & !in_reset;
    wire os_out = os & running & !in_reset;
    wire os2_out = os2 & running & !in_reset;
    wire os3_out = os3 & running & !in_reset;

    assign feedback_clock = USER_FEEDBACK ? CLKFB :
                            (FEEDBACK_OUTPUT == 1) ? os_out :
                            (FEEDBACK_OUTPUT == 2) ? os2_out :
                            (FEEDBACK_OUTPUT == 3) ? os3_out : op_out;

    assign CLKOP = (CLKOP_ENABLE == "ENABLED") ? op_out : 1'b0;
    assign CLKOS = (CLKOS_ENABLE == "ENABLED") ? os_out : 1'b0;
    assign CLKOS2 = (CLKOS2_ENABLE == "ENABLED") ? os2_out : 1'b0;
    assign CLKOS3 = (CLKOS3_ENABLE == "ENABLED") ? os3_out : 1'b0;
    assign LOCK = locked & !in_reset;
    assign INTLOCK = LOCK;
    assign REFCLK = CLKI;
    assign CLKINTFB = feedback_clock;
endmodule
// verilator lint_on BLKSEQ
// verilator lint_on PROCASSINIT
// verilator lint_on UNUSEDPARAM
// verilator lint_on UNUSEDSIGNAL
// verilator lint_on WIDTHEXPAND
// verilator lint_on ZERODLY
