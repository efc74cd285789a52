// DAC end and clock tree testbench, one case per run (+test=<name>)

module tb_dac;

    import lfb_pkg::*;

    localparam int      PIPELINE      = 12;   // slots from the sample edge to the pins at trim 0
    localparam int      MUTE_CYCLES   = 2;    // mute register edge to code 0 on the pins
    localparam realtime SLOT_NS       = 2.5;
    localparam realtime EDGE_TOLERANCE = 0.05;

    // pins and board clocks
    logic lo_clk     = 1'b0;
    logic rf_ref     = 1'b0;
    logic adc_clk    = 1'b0;
    logic rgmii_rxc  = 1'b0;
    bit   rf_running = 1'b1;

    always #20 lo_clk = ~lo_clk;
    initial begin #3.3; forever begin #5; if (rf_running) rf_ref = ~rf_ref; end end
    initial begin #1.1; forever #5 adc_clk = ~adc_clk; end
    initial begin #0.7; forever #4 rgmii_rxc = ~rgmii_rxc; end

    // clock tree
    logic clk_sdram, clk_control, clk_eth_tx, clk_edge_gearbox, clk_bunch, clk_replica, clk_release;
    logic lo_pll_lock, rf_pll_lock;
    logic control_power_on_reset, bunch_power_on_reset, eth_tx_power_on_reset, eth_rx_power_on_reset;
    logic control_reset, sdram_reset, eth_tx_reset, bunch_reset, adc_reset, eth_rx_reset;
    logic reference_on_lo, bunch_hold, edge_stop, gearbox_reset;

    lfb_clocks clocks (
        .lo_clk, .rf_ref, .adc_clk, .rgmii_rxc, .reference_on_lo, .bunch_hold, .edge_stop,
        .gearbox_reset, .clk_sdram, .clk_control, .clk_eth_tx, .clk_edge_gearbox, .clk_bunch,
        .clk_replica, .clk_release,
        .lo_pll_lock, .rf_pll_lock, .control_power_on_reset, .bunch_power_on_reset,
        .eth_tx_power_on_reset, .eth_rx_power_on_reset, .control_reset, .sdram_reset,
        .eth_tx_reset, .bunch_reset, .adc_reset, .eth_rx_reset
    );

    // reference switching as the timing unit does it
    logic [2:0] rf_lost_copies;

    lfb_rf_monitor rf_monitor (.rf_ref, .clk_control, .control_reset, .rf_lost_copies);

    logic [2:0] settled_copies;

    lfb_reference_switch reference_switch (
        .clk_control, .control_reset, .control_power_on_reset, .rf_lost_copies, .rf_pll_lock,
        .on_lo_copies(), .rf_fault_copies(), .off_rf_copies(), .pll_fault_copies(),
        .pll_locked_copies(), .settled_copies, .reference_on_lo, .bunch_hold,
        .coefficient_hold_copies()
    );

    // RF loss count, from the host side of the timing unit
    logic [2:0][31:0] rf_loss_count_copies;

    lfb_timing_control timing_control (
        .clk_control, .control_reset, .control_power_on_reset, .swap_request_copies('0),
        .arm_request_copies('0), .arm_count_copies('0), .host_mute_request_copies('0),
        .bank_select_copies(), .arm_toggle_copies(), .arm_value_copies(), .host_toggle_copies(),
        .bunch_reset_copies({3{bunch_reset}}), .ready_copies('0), .acquired_copies('0), .confirmed_bank_copies('0),
        .mute_copies('1), .cause_copies('0), .count_gray_copies('0), .rf_lost_copies,
        .pll_locked_copies('1), .on_lo_copies('0), .settled_copies, .status_copies(),
        .rf_loss_count_copies
    );

    // DAC end
    logic [PHASES-1:0][DAC_BITS-1:0] samples = '0;
    logic [2:0][1:0]                 fine_trim_copies = '0;
    logic [2:0]                      mute_copies = 3'b111;
    logic [2:0]                      resync_copies;
    logic [2:0]                      resync_after_reset;
    logic [2:0]                      resync_extra = '0;
    logic [1:0]                      interlock_n = 2'b11;
    logic [2:0]                      interlock_copies;
    logic                            output_bank;
    logic [2:0]                      gearbox_ready_copies;
    logic                            dac_clk;
    logic [DAC_BITS-1:0]             dac_data;
    logic                            amp_enable;

    lfb_dac dac (
        .clk_bunch, .bunch_reset, .clk_edge_gearbox, .clk_replica, .clk_release, .samples,
        .samples_bank(1'b0), .fine_trim_copies, .mute_copies, .resync_copies, .interlock_n,
        .interlock_copies, .output_bank, .edge_stop, .gearbox_reset, .gearbox_ready_copies,
        .dac_clk, .dac_data, .amp_enable
    );

    // checking
    int checks = 0;
    int errors = 0;

    task automatic check(input bit condition, input string message);
        checks++;
        if (!condition) begin
            errors++;
            if (errors <= 20) $display("error at %0.1f ns: %s", $realtime, message);
        end
    endtask

    // Sample source. Sample n = 4c + k (sample k of bunch cycle c) carries
    // n * 10,923 modulo 2^14, so every slot at the pins names the sample it
    // holds, and samples two slots apart differ in bits 13:11.
    function automatic logic [DAC_BITS-1:0] sample_value(input longint index);
        return DAC_BITS'(index * 10923);
    endfunction

    longint  bunch_cycle     = 0;
    realtime bunch_edge_time = 0.0;
    bit      counting        = 1'b1;

    always @(posedge clk_bunch) begin
        bunch_cycle++;
        bunch_edge_time = $realtime;
        if (counting)
            for (int k = 0; k < PHASES; k++) samples[k] <= sample_value(4 * bunch_cycle + k);
    end

    // Gearbox request in the 32nd cycle after every bunch reset
    int since_reset = 0;

    always @(posedge clk_bunch or posedge bunch_reset) begin
        if (bunch_reset) begin
            since_reset        <= 0;
            resync_after_reset <= '0;
        end else begin
            if (since_reset < 1000) since_reset <= since_reset + 1;
            resync_after_reset <= {3{since_reset == 31}};
        end
    end

    assign resync_copies = resync_after_reset | resync_extra;

    // Test inputs change 1 ns after a bunch edge, as if from a register
    task automatic after_edge();
        @(posedge clk_bunch);
        #1;
    endtask

    // Pins captured in the middle of every 2.5 ns slot
    typedef struct {
        longint              slot;
        logic [DAC_BITS-1:0] data;
        logic                amp;
        logic                clock;
    } capture_t;

    capture_t captured [$];
    bit       capturing = 1'b0;

    always @(dac_clk) begin
        capture_t entry;
        #1.25;
        if (capturing) begin
            entry.slot  = 4 * bunch_cycle + longint'($floor(($realtime - bunch_edge_time) / SLOT_NS));
            entry.data  = dac_data;
            entry.amp   = amp_enable;
            entry.clock = dac_clk;
            captured.push_back(entry);
        end
    end

    // Every slot in the window carries the sample PIPELINE + trim slots
    // earlier, with nothing missing, and dac_clk is high in the even slots.
    task automatic check_stream(input int trim, input string what);
        longint previous = -1;
        int     wrong    = 0;
        foreach (captured[i]) begin
            logic [DAC_BITS-1:0] expected = sample_value(captured[i].slot - PIPELINE - trim);
            if (captured[i].data != expected || !captured[i].amp) wrong++;
            if (captured[i].clock != (captured[i].slot % 2 == 0)) wrong++;
            if (wrong == 1 && captured[i].data != expected)
                $display("  %s: slot %0d carries 0x%h, expected 0x%h", what, captured[i].slot,
                         captured[i].data, expected);
            if (previous >= 0 && captured[i].slot != previous + 1) wrong++;
            previous = captured[i].slot;
        end
        check(captured.size() > 100, $sformatf("%s: only %0d slots captured", what, captured.size()));
        check(wrong == 0, $sformatf("%s: %0d wrong slots", what, wrong));
    endtask

    task automatic record(input int cycles);
        captured.delete();
        capturing = 1'b1;
        repeat (cycles) @(posedge clk_bunch);
        capturing = 1'b0;
        #3;
    endtask

    // Lock watch
    bit   watch_lock = 1'b0;
    int   lock_drops = 0;

    always @(negedge rf_pll_lock) if (watch_lock) lock_drops++;

    task automatic bring_up();
        #1;
        wait (control_power_on_reset);
        wait (!control_power_on_reset && !control_reset && !bunch_reset);
        repeat (100) @(posedge clk_bunch);
        check(gearbox_ready_copies == 3'b111, "gearbox not ready after the start");
        check(rf_pll_lock, "RF PLL not locked");
    endtask

    task automatic unmute();
        after_edge();
        mute_copies = '0;
        repeat (10) @(posedge clk_bunch);
    endtask

    // Rising edges of clk_bunch must sit on rising edges of rf_ref
    task automatic check_phase(input string what);
        realtime offset;
        realtime worst = 0.0;
        for (int i = 0; i < 200; i++) begin
            @(posedge rf_ref);
            offset = $realtime;
            @(posedge clk_bunch);
            offset = $realtime - offset;
            if (offset > 5.0) offset = offset - 10.0;
            if (offset < 0.0 ? -offset > worst : offset > worst) worst = offset < 0.0 ? -offset : offset;
        end
        $display("%s: bunch clock within %0.3f ns of the RF reference", what, worst);
        check(worst <= EDGE_TOLERANCE, $sformatf("%s: bunch clock %0.3f ns off the RF reference", what, worst));
    endtask

    // Cases

    task automatic case_fine_trim();
        bring_up();
        unmute();
        for (int trim = 0; trim < 4; trim++) begin
            after_edge();
            fine_trim_copies = {3{2'(trim)}};
            repeat (10) @(posedge clk_bunch);
            record(300);
            check_stream(trim, $sformatf("fine trim %0d", trim));
        end
        // one trim copy out of step changes nothing
        after_edge();
        fine_trim_copies = {2'd1, 2'd2, 2'd2};
        repeat (10) @(posedge clk_bunch);
        record(300);
        check_stream(2, "fine trim with one copy at 1");
    endtask

    // The trim copies come from the control domain, so they change here at
    // times spread over the bunch period. The trim register is loaded at the
    // third bunch edge after the change at the earliest (two synchronizer
    // stages, then the register) and at the fourth at the latest. The group
    // of four slots from 4 M + 8 on was loaded at edge M, whatever the trim.
    task automatic case_trim_crossing();
        int      trim = 0;
        int      offset;
        longint  change_cycle;
        bring_up();
        unmute();
        for (int step = 0; step < 8; step++) begin
            int     next_trim = (trim + 1 + step % 3) % 4;
            longint first_new = -1;
            longint load_edge;
            int     wrong = 0;
            offset = 4 + 12 * step;
            @(posedge clk_bunch);
            captured.delete();
            capturing = 1'b1;
            repeat (6) @(posedge clk_bunch);
            // steps of 0.1 ns, because Verilator refuses a computed delay without --sched-zero-delay
            repeat (offset) #0.1;
            change_cycle = bunch_cycle;
            fine_trim_copies = {3{2'(next_trim)}};
            repeat (12) @(posedge clk_bunch);
            capturing = 1'b0;
            #3;

            foreach (captured[i]) begin
                logic [DAC_BITS-1:0] old_sample = sample_value(captured[i].slot - PIPELINE - trim);
                logic [DAC_BITS-1:0] new_sample = sample_value(captured[i].slot - PIPELINE - next_trim);
                if (first_new < 0 && captured[i].data == new_sample) first_new = captured[i].slot;
                if (!captured[i].amp) wrong++;
                else if (first_new < 0 ? captured[i].data != old_sample : captured[i].data != new_sample) wrong++;
                if (i > 0 && captured[i].slot != captured[i - 1].slot + 1) wrong++;
            end
            load_edge = (first_new - 8) / 4;
            $display("trim %0d to %0d at %0.1f ns after bunch edge %0d: first slot at the new trim %0d, loaded at edge %0d",
                     trim, next_trim, 0.1 * offset, change_cycle, first_new, load_edge);
            check(first_new >= 0 && (first_new - 8) % 4 == 0,
                  $sformatf("trim %0d to %0d: slot %0d starts no group", trim, next_trim, first_new));
            check(wrong == 0, $sformatf("trim %0d to %0d: %0d slots missing, muted or at neither trim in order",
                                        trim, next_trim, wrong));
            check(first_new < 0 || load_edge >= change_cycle + 3,
                  $sformatf("trim %0d to %0d taken at bunch edge %0d after the change, before its synchronizer",
                            trim, next_trim, load_edge - change_cycle));
            check(first_new < 0 || load_edge <= change_cycle + 4,
                  $sformatf("trim %0d to %0d taken only at bunch edge %0d after the change",
                            trim, next_trim, load_edge - change_cycle));
            trim = next_trim;
        end

        // one copy changed alone, at the same spread of times
        for (int copy = 0; copy < 3; copy++) begin
            @(posedge clk_bunch);
            captured.delete();
            capturing = 1'b1;
            repeat (4) @(posedge clk_bunch);
            repeat (17 + 31 * copy) #0.1;
            fine_trim_copies[copy] = 2'(trim + 2);
            repeat (100) @(posedge clk_bunch);
            repeat (89 - 31 * copy) #0.1;
            fine_trim_copies[copy] = 2'(trim);
            repeat (20) @(posedge clk_bunch);
            capturing = 1'b0;
            #3;
            check_stream(trim, $sformatf("fine trim %0d with copy %0d changed to %0d alone", trim, copy,
                                         (trim + 2) % 4));
        end
    endtask

    task automatic case_mute();
        longint  mute_cycle;
        longint  first_zero;
        longint  last_data;
        bit      amp_low;
        logic [DAC_BITS-1:0] ones;
        bring_up();
        unmute();
        record(200);
        check_stream(0, "before the mute");

        // The mute copies change after edge mute_cycle, as the mute latch does
        captured.delete();
        capturing = 1'b1;
        repeat (50) @(posedge clk_bunch);
        after_edge();
        mute_copies = 3'b111;
        mute_cycle = bunch_cycle;
        #0.5;
        amp_low = !amp_enable;
        repeat (5000) @(posedge clk_bunch);
        capturing = 1'b0;
        #3;
        check(amp_low, "amp_enable not low in the cycle of the mute");

        first_zero = -1;
        last_data  = -1;
        ones       = '0;
        foreach (captured[i]) begin
            logic [DAC_BITS-1:0] expected = sample_value(captured[i].slot - PIPELINE);
            if (captured[i].slot < 4 * (mute_cycle + MUTE_CYCLES)) begin
                if (captured[i].data == expected) last_data = captured[i].slot;
            end else begin
                if (first_zero < 0) first_zero = captured[i].slot;
                ones |= expected;
                check(captured[i].data == '0, $sformatf("slot %0d muted but carries %0d",
                                                        captured[i].slot, captured[i].data));
                check(!captured[i].amp, "amp_enable high while muted");
            end
        end
        $display("mute at cycle %0d: last sample in slot %0d, code 0 from slot %0d",
                 mute_cycle, last_data, first_zero);
        check(last_data == 4 * (mute_cycle + MUTE_CYCLES) - 1,
              "samples stopped before the documented mute latency");
        check(first_zero == 4 * (mute_cycle + MUTE_CYCLES), "code 0 not in the documented cycle");
        check(ones == '1, "the muted window would not have driven every bit");

        // and back
        unmute();
        record(200);
        check_stream(0, "after the mute");
    endtask

    task automatic case_mute_copy();
        bring_up();
        unmute();
        for (int copy = 0; copy < 3; copy++) begin
            after_edge();
            mute_copies = 3'(1 << copy);
            repeat (5) @(posedge clk_bunch);
            record(200);
            check_stream(0, $sformatf("unmuted with copy %0d raised", copy));
        end
        after_edge();
        mute_copies = 3'b111;
        repeat (5) @(posedge clk_bunch);
        for (int copy = 0; copy < 3; copy++) begin
            after_edge();
            mute_copies = ~3'(1 << copy);
            repeat (5) @(posedge clk_bunch);
            record(200);
            foreach (captured[i]) begin
                check(captured[i].data == '0, $sformatf("muted with copy %0d cleared: slot %0d carries %0d",
                                                        copy, captured[i].slot, captured[i].data));
                check(!captured[i].amp, $sformatf("amp_enable high with copy %0d cleared", copy));
            end
            check(captured.size() > 100, "nothing captured while muted");
        end
    endtask

    task automatic case_gearbox();
        longint  start_cycle;
        realtime start_time;
        bit      stopped;
        bit      reset_seen;
        bring_up();
        unmute();
        record(200);
        check_stream(0, "before the resynchronization");

        watch_lock = 1'b1;
        for (int run = 0; run < 3; run++) begin
            after_edge();
            resync_extra = '1;
            after_edge();
            resync_extra = '0;
            start_cycle = bunch_cycle;
            start_time  = $realtime;
            stopped     = 1'b0;
            reset_seen  = 1'b0;
            for (int cycle = 0; cycle < 2 * GEARBOX_SEQUENCE; cycle++) begin
                @(negedge clk_bunch);
                if (edge_stop) stopped = 1'b1;
                if (gearbox_reset) reset_seen = 1'b1;
                if (gearbox_reset) check(edge_stop, "gearbox reset while the edge clocks run");
                if (gearbox_ready_copies != 3'b111) check(!amp_enable, "amp enabled during the sequence");
            end
            check(stopped, "edge clocks never stopped");
            check(reset_seen, "gearboxes never reset");
            check(gearbox_ready_copies == 3'b111, "sequence did not end");
            check(bunch_cycle - start_cycle >= longint'($floor(($realtime - start_time) / 10.0)),
                  $sformatf("bunch clock missed edges during the sequence (%0d in %0.1f ns)",
                            bunch_cycle - start_cycle, $realtime - start_time));
            record(200);
            check_stream(0, $sformatf("after resynchronization %0d", run));
        end
        check(lock_drops == 0, $sformatf("RF PLL lost lock %0d times", lock_drops));
        check(rf_pll_lock, "RF PLL unlocked after the sequences");
        check_phase("after the resynchronizations");
    endtask

    task automatic case_phase();
        int phase;
        if (!$value$plusargs("clkdivf_phase=%d", phase)) phase = 0;
        bring_up();
        check_phase($sformatf("divider phase %0d", phase));
        unmute();
        record(300);
        check_stream(0, $sformatf("divider phase %0d", phase));
    endtask

    // Bunch reset must be asserted for a while at every reference switch
    realtime hold_rise = -1.0;
    realtime reset_rise = -1.0;
    int      switches = 0;

    always @(posedge bunch_hold) hold_rise = $realtime;
    always @(negedge bunch_hold) hold_rise = -1.0;
    always @(posedge bunch_reset) reset_rise = $realtime;
    always @(negedge bunch_reset) reset_rise = -1.0;

    always @(reference_on_lo) if ($realtime > 0) begin
        switches++;
        $display("reference switch %0d to %s: bunch hold for %0.1f ns, bunch reset for %0.1f ns",
                 switches, reference_on_lo ? "LO" : "RF",
                 hold_rise < 0 ? -1.0 : $realtime - hold_rise,
                 reset_rise < 0 ? -1.0 : $realtime - reset_rise);
        check(hold_rise >= 0 && $realtime - hold_rise >= 60.0,
              "reference switched without the bunch domain held for three control cycles");
        check(reset_rise >= 0 && $realtime - reset_rise >= 20.0,
              "reference switched less than two bunch cycles into the bunch reset");
    end

    // The PLL reference must follow the selected source
    task automatic check_reference(input bit on_lo, input string what);
        int matched = 0;
        for (int i = 0; i < 50; i++) begin
            @(posedge clocks.clk_reference);
            #0.001;
            if (on_lo ? clk_sdram : rf_ref) matched++;
        end
        check(matched == 50, $sformatf("%s: reference follows the wrong clock (%0d of 50)", what, matched));
    endtask

    task automatic case_rf_loss();
        realtime stop_time;
        realtime switch_time;
        realtime relock_time;
        bring_up();
        check_reference(1'b0, "start");
        check(rf_loss_count_copies == '0, "RF loss counted before any loss");

        stop_time = $realtime;
        rf_running = 1'b0;
        wait (reference_on_lo);
        switch_time = $realtime - stop_time;
        $display("RF stopped: switched to the LO after %0.1f ns", switch_time);
        check(switch_time < 1000.0, "switch to the LO took longer than 1 us");
        check_reference(1'b1, "on the LO");
        fork
            wait (rf_pll_lock && !bunch_reset);
            #200_000;
        join_any
        disable fork;
        check(rf_pll_lock, "RF PLL did not lock on the LO");
        check(!bunch_reset, "bunch domain not running on the LO");
        repeat (100) @(posedge clk_bunch);
        check(gearbox_ready_copies == 3'b111, "gearbox not ready on the LO");

        // RF back for good
        stop_time = $realtime;
        rf_running = 1'b1;
        fork
            wait (!reference_on_lo);
            #2_000_000;
        join_any
        disable fork;
        switch_time = $realtime - stop_time;
        $display("RF back: switched to the RF after %0.1f us", switch_time / 1000.0);
        check(!reference_on_lo, "never switched back to the RF");
        check(bunch_hold && bunch_reset, "bunch domain not held at the switch back");
        check_reference(1'b0, "back on the RF");
        relock_time = $realtime;
        fork
            wait (rf_pll_lock && !bunch_hold && !bunch_reset);
            #200_000;
        join_any
        disable fork;
        $display("bunch domain released %0.1f us after the switch back", ($realtime - relock_time) / 1000.0);
        check(!bunch_reset, "bunch domain not released after the switch back");
        repeat (100) @(posedge clk_bunch);
        check_phase("after the RF returned");
        unmute();
        record(300);
        check_stream(0, "after the RF returned");
        check(switches == 2, $sformatf("%0d reference switches instead of 2", switches));
        for (int copy = 0; copy < 3; copy++)
            check(rf_loss_count_copies[copy] == 1,
                  $sformatf("RF loss count copy %0d is %0d after one loss", copy,
                            rf_loss_count_copies[copy]));
    endtask

    task automatic case_interlock();
        bring_up();
        unmute();
        for (int pin = 0; pin < 2; pin++) begin
            interlock_n[pin] = 1'b0;
            repeat (3) @(posedge clk_bunch);
            #1;
            check(interlock_copies == 3'b111, $sformatf("interlock %0d not seen within 3 cycles", pin));
            interlock_n[pin] = 1'b1;
            repeat (3) @(posedge clk_bunch);
            #1;
            check(interlock_copies == 3'b000, $sformatf("interlock %0d not released", pin));
        end
    endtask

    // Gearbox restart

    localparam realtime TIME_TOLERANCE = 0.001;

    // With a 0.5 ns sampling window and less than 2 ns between the two
    // release paths, one of the two release kinds arrives clear of the window.
    localparam int WINDOW_ROUNDS = 4;

    function automatic bit majority(input logic [2:0] copies);
        return (copies[0] & copies[1]) | (copies[0] & copies[2]) | (copies[1] & copies[2]);
    endfunction

    function automatic int step_voted();
        return int'((dac.step_copies[0] & dac.step_copies[1]) | (dac.step_copies[0] & dac.step_copies[2]) |
                    (dac.step_copies[1] & dac.step_copies[2]));
    endfunction

    // Bunch reset requested at the input of the domain's reset synchronizer
    task automatic bunch_reset_pulse();
        after_edge();
        force clocks.bunch_reset_sync.reset_in = 1'b1;
        repeat (3) @(posedge clk_bunch);
        #1;
        release clocks.bunch_reset_sync.reset_in;
        wait (!bunch_reset);
    endtask

    // Unequal release paths
    // Each copy's stop can be forced to the OR of one release flip-flop and a
    // delayed copy of the other. A forked process applies every change of the
    // flip-flop skew ns later, because Verilator drops intra-assignment delays.
    realtime    early_skew    = 0.0;
    realtime    late_skew     = 0.0;
    logic [2:0] early_delayed = '0;
    logic [2:0] late_delayed  = '0;

`define DELAY_RELEASE(copy, index) \
    always @(dac.steps.copy.stop_early) begin \
        automatic logic value = dac.steps.copy.stop_early; \
        if (early_skew > 0.0) fork #(early_skew) early_delayed[index] = value; join_none \
        else early_delayed[index] = value; \
    end \
    always @(dac.steps.copy.stop_late) begin \
        automatic logic value = dac.steps.copy.stop_late; \
        if (late_skew > 0.0) fork #(late_skew) late_delayed[index] = value; join_none \
        else late_delayed[index] = value; \
    end

    // verilator lint_off ZERODLY
    `DELAY_RELEASE(copy_a, 0)
    `DELAY_RELEASE(copy_b, 1)
    `DELAY_RELEASE(copy_c, 2)
    // verilator lint_on ZERODLY

    // Called between sequences, while every stop is low
    task automatic plant_skew(input realtime early, input realtime late);
        check(early == 0.0 || late == 0.0, "a path difference planted on both release paths");
        early_skew = early;
        late_skew  = late;
        if (early > 0.0) begin
            force dac.steps.copy_a.stop = early_delayed[0] | dac.steps.copy_a.stop_late;
            force dac.steps.copy_b.stop = early_delayed[1] | dac.steps.copy_b.stop_late;
            force dac.steps.copy_c.stop = early_delayed[2] | dac.steps.copy_c.stop_late;
        end else if (late > 0.0) begin
            force dac.steps.copy_a.stop = dac.steps.copy_a.stop_early | late_delayed[0];
            force dac.steps.copy_b.stop = dac.steps.copy_b.stop_early | late_delayed[1];
            force dac.steps.copy_c.stop = dac.steps.copy_c.stop_early | late_delayed[2];
        end else begin
            release dac.steps.copy_a.stop;
            release dac.steps.copy_b.stop;
            release dac.steps.copy_c.stop;
        end
    endtask

    // Releases
    // Each round leaves its release at the vote output, the release-clock
    // edge it came from, the first gearbox edge-clock edge after it, and
    // whether that edge fell on a rising bunch edge. A planted delay is taken
    // off before the edge is looked up.
    realtime release_clock_rise = -1.0;
    realtime release_clock_fall = -1.0;

    always @(posedge clk_release) release_clock_rise = $realtime;
    always @(negedge clk_release) release_clock_fall = $realtime;

    function automatic bit same_time(input realtime a, input realtime b);
        return a - b <= TIME_TOLERANCE && b - a <= TIME_TOLERANCE;
    endfunction

    realtime release_time    [$];
    bit      release_falling [$];
    bit      release_on_edge [$];
    realtime restart_time    [$];
    bit      restart_right   [$];
    bit      restart_due = 1'b0;
    int      stop_rises  = 0;
    int      reset_rises = 0;
    int      reset_edges = 0;

    always @(posedge edge_stop) stop_rises++;
    always @(posedge gearbox_reset) reset_rises++;

    always @(negedge edge_stop) begin
        automatic bit from_rise = same_time($realtime - early_skew, release_clock_rise);
        automatic bit from_fall = same_time($realtime - late_skew, release_clock_fall);
        release_time.push_back($realtime);
        release_falling.push_back(from_fall);
        release_on_edge.push_back(from_rise != from_fall);
        restart_due = 1'b1;
    end

    always @(posedge clk_edge_gearbox) begin
        if (gearbox_reset) reset_edges++;
        if (restart_due) begin
            restart_due = 1'b0;
            restart_time.push_back($realtime);
            #1;
            restart_right.push_back(clk_bunch);
        end
    end

    // Upsets
    // Flags of one step copy that an upset may flip. The flip holds until the
    // flag's own next clock edge rewrites it.
    localparam int FLAGS = 7;
    string flag_names [FLAGS] = '{"attempt[0]", "attempt[1]", "wrong_edge", "stop_early", "stop_late",
                                  "phase_state", "release_chain[1][0]"};

`define STEP_COPY(copy, path) \
    (copy == 0 ? dac.steps.copy_a.path : copy == 1 ? dac.steps.copy_b.path : dac.steps.copy_c.path)
`define SET_STEP_COPY(copy, path, value) \
    case (copy) \
        0:       dac.steps.copy_a.path = value; \
        1:       dac.steps.copy_b.path = value; \
        default: dac.steps.copy_c.path = value; \
    endcase

    function automatic logic read_flag(input int flag, input int copy);
        case (flag)
            0:       return `STEP_COPY(copy, attempt[0]);
            1:       return `STEP_COPY(copy, attempt[1]);
            2:       return `STEP_COPY(copy, wrong_edge);
            3:       return `STEP_COPY(copy, stop_early);
            4:       return `STEP_COPY(copy, stop_late);
            5:       return `STEP_COPY(copy, phase_state);
            default: return `STEP_COPY(copy, release_chain[1][0]);
        endcase
    endfunction

    task automatic flip_flag(input int flag, input int copy, input string what);
        logic value = ~read_flag(flag, copy);
        case (flag)
            0:       `SET_STEP_COPY(copy, attempt[0], value)
            1:       `SET_STEP_COPY(copy, attempt[1], value)
            2:       `SET_STEP_COPY(copy, wrong_edge, value)
            3:       `SET_STEP_COPY(copy, stop_early, value)
            4:       `SET_STEP_COPY(copy, stop_late, value)
            5:       `SET_STEP_COPY(copy, phase_state, value)
            default: `SET_STEP_COPY(copy, release_chain[1][0], value)
        endcase
        #0.1;
        check(read_flag(flag, copy) == value, $sformatf("%s: flip of %s in copy %0d did not take", what,
                                                       flag_names[flag], copy));
    endtask

    // One bunch reset and the resynchronization after it, with the stop
    // reaching the gearbox buffer delay ns after the vote. An upset of one
    // flag can be placed at a step of one round, offset ns after the edge.
    // The releases of the sequence are left in sequence_releases, in ns
    // from the bunch edge that started it.
    int      taken_at_edge   = 0;
    int      taken_next_edge = 0;
    int      unended         = 0;
    realtime sequence_releases [$];

    task automatic restart(input realtime delay, input realtime window, input int round_limit,
                           input string what, output int taken, output bit first_right,
                           input int upset_flag = -1, input int upset_copy = 0,
                           input int upset_round = 0, input int upset_step = 0,
                           input int upset_offset = 3, input int draw_seed = -1,
                           input int stream_cycles = 300);
        int      first  = 0;
        int      rises  = 0;
        int      resets = 0;
        int      cycles = 0;
        int      loud   = 0;
        longint  start_cycle = -1;
        longint  ready_cycle = -1;
        realtime start_time  = 0.0;
        bit      flipped = 1'b0;

        clocks.edge_sync_gearbox.stop_delay  = delay;
        clocks.edge_sync_gearbox.stop_window = window;
        if (draw_seed >= 0) clocks.edge_sync_gearbox.seed = draw_seed;
        reset_edges = 0;
        captured.delete();
        capturing = 1'b1;
        bunch_reset_pulse();

        // Counted from the end of the reset, because a bunch reset that cuts
        // a sequence short releases its stop
        first  = release_time.size();
        rises  = stop_rises;
        resets = reset_rises;

        // sequence, looked at 3 ns after every bunch edge
        while (ready_cycle < 0 && cycles < 100 + round_limit * GEARBOX_SEQUENCE) begin
            @(posedge clk_bunch);
            #3;
            cycles++;
            if (start_cycle < 0) begin
                if (majority(~gearbox_ready_copies)) begin
                    start_cycle = bunch_cycle;
                    start_time  = bunch_edge_time;
                end
            end else if (!majority(~gearbox_ready_copies)) begin
                ready_cycle = bunch_cycle;
            end else begin
                check(!amp_enable, $sformatf("%s: amp_enable high during the sequence", what));
            end
            if (upset_flag >= 0 && !flipped && start_cycle >= 0 && ready_cycle < 0 &&
                stop_rises - rises == upset_round && step_voted() == upset_step) begin
                repeat (upset_offset - 3) #1;
                flip_flag(upset_flag, upset_copy, what);
                flipped = 1'b1;
            end
        end
        repeat (4) @(posedge clk_bunch);
        capturing = 1'b0;
        #3;

        taken = release_time.size() - first;
        check(start_cycle >= 0, $sformatf("%s: no sequence after the bunch reset", what));
        if (ready_cycle < 0) unended++;
        check(ready_cycle >= 0, $sformatf("%s: sequence did not end within %0d cycles (%0d rounds)", what,
                                          cycles, taken));
        check(upset_flag < 0 || flipped, $sformatf("%s: the upset found no step %0d in round %0d", what,
                                                   upset_step, upset_round));
        check(reset_edges == 0, $sformatf("%s: %0d gearbox edge clock edges during the gearbox reset", what,
                                          reset_edges));

        // Code 0 from the mute latency after the start to the same after
        // ready, amp_enable low from the start to ready
        foreach (captured[i]) begin
            longint slot = captured[i].slot;
            if (slot >= 4 * (start_cycle + MUTE_CYCLES) && slot < 4 * (ready_cycle + MUTE_CYCLES) &&
                captured[i].data != '0) loud++;
            if (slot >= 4 * start_cycle && slot < 4 * ready_cycle && captured[i].amp) loud++;
        end
        check(loud == 0, $sformatf("%s: %0d slots not silent during the sequence", what, loud));

        // rounds
        first_right = 1'b0;
        sequence_releases.delete();
        check(taken >= 1 && taken <= round_limit, $sformatf("%s: %0d rounds, at most %0d allowed", what, taken,
                                                            round_limit));
        check(stop_rises - rises == taken, $sformatf("%s: %0d stops and %0d releases", what, stop_rises - rises,
                                                     taken));
        check(reset_rises - resets == taken, $sformatf("%s: %0d gearbox resets in %0d rounds", what,
                                                       reset_rises - resets, taken));
        check(restart_right.size() == release_time.size(),
              $sformatf("%s: a release without a restart of the gearbox edge clock", what));
        // a retry at step 28 and the last round through step 31
        if (ready_cycle >= 0 && taken >= 1)
            check(ready_cycle - start_cycle == longint'(28 * (taken - 1) + 31),
                  $sformatf("%s: %0d rounds took %0d cycles", what, taken, ready_cycle - start_cycle));
        if (taken >= 1 && restart_right.size() == release_time.size()) begin
            first_right = restart_right[first];
            for (int k = 0; k < taken; k++) begin
                int      round   = first + k;
                realtime gap     = restart_time[round] - release_time[round] - delay;
                bit      at_edge = gap < 5.0;
                bit      falling = (k / 2) % 2 == 1;
                sequence_releases.push_back(release_time[round] - start_time);

                // rounds 1 and 2 from a rising release-clock edge, 3 and 4
                // from a falling one, then again
                check(release_on_edge[round],
                      $sformatf("%s: round %0d released off every release-clock edge", what, k + 1));
                check(!release_on_edge[round] || release_falling[round] == falling,
                      $sformatf("%s: round %0d released on a %s release-clock edge", what, k + 1,
                                release_falling[round] ? string'("falling") : string'("rising")));

                // the second release of a kind an odd number of edge-clock periods after the first
                if (k % 2 == 1) begin
                    realtime apart = release_time[round] - release_time[round - 1];
                    realtime phase = apart - 10.0 * $floor(apart / 10.0);
                    check(same_time(phase, 5.0),
                          $sformatf("%s: rounds %0d and %0d released %0.3f ns apart, %0.3f ns modulo 10", what,
                                    k, k + 1, apart, phase));
                end

                check(gap >= 2.5 - window / 2.0 - TIME_TOLERANCE && gap <= 7.5 + window / 2.0 + TIME_TOLERANCE,
                      $sformatf("%s: round %0d restarted %0.3f ns after the stop arrived", what, k + 1, gap));
                if (window > 0.0) begin
                    if (at_edge) taken_at_edge++;
                    else         taken_next_edge++;
                end
                if (k < taken - 1)
                    check(!restart_right[round],
                          $sformatf("%s: round %0d restarted on a rising bunch edge and was retried", what, k + 1));
                else
                    check(restart_right[round],
                          $sformatf("%s: last round %0d restarted on a falling bunch edge", what, k + 1));
            end
        end
        if (ready_cycle >= 0)
            $display("%s: %0d rounds, first restart on a %s bunch edge, ready after %0d cycles", what, taken,
                     first_right ? string'("rising") : string'("falling"), ready_cycle - start_cycle);
        else
            $display("%s: %0d rounds, no end after %0d cycles", what, taken, cycles);

        record(stream_cycles);
        check_stream(0, what);
    endtask

    task automatic case_restart_sweep();
        int phase;
        int taken;
        bit right;
        int first_right = 0;
        int first_wrong = 0;
        if (!$value$plusargs("clkdivf_phase=%d", phase)) phase = 0;
        bring_up();
        unmute();
        record(200);
        check_stream(0, $sformatf("divider phase %0d before the sweep", phase));
        watch_lock = 1'b1;
        for (int step = 0; step < 40; step++) begin
            realtime delay = 0.25 * step;
            restart(delay, 0.0, 2, $sformatf("stop_delay %0.2f ns", delay), taken, right);
            if (right) first_right++;
            else       first_wrong++;
        end
        $display("divider phase %0d: first round right in %0d and wrong in %0d of 40 sequences", phase,
                 first_right, first_wrong);
        check(first_right > 0 && first_wrong > 0, "the sweep never gave one of the two first-round outcomes");
        check(lock_drops == 0, $sformatf("RF PLL lost lock %0d times", lock_drops));
        check_phase($sformatf("divider phase %0d after the sweep", phase));
    endtask

    // Stop arrivals on and 0.2 ns either side of both sampling edges of a
    // bunch period, inside a sampling window of 0.5 ns, for the rising-edge
    // release. The draws come from the seed given with the case.
    realtime window_delays [6] = '{2.3, 2.5, 2.7, 7.3, 7.5, 7.7};

    task automatic window_sequences(input string what);
        int taken;
        bit right;
        int longest = 0;
        int total   = 0;
        int falling = 0;
        for (int pass = 0; pass < 3; pass++)
            foreach (window_delays[i]) begin
                restart(window_delays[i], 0.5, WINDOW_ROUNDS,
                        $sformatf("%sstop_delay %0.2f ns in a 0.5 ns window, pass %0d", what, window_delays[i],
                                  pass), taken, right);
                total += taken;
                if (taken > longest) longest = taken;
                if (taken > 2) falling++;
            end
        $display("%s%0d sequences: %0d rounds, at most %0d in one, %0d needed the falling-edge release",
                 what, 3 * $size(window_delays), total, longest, falling);
        check(falling > 0, $sformatf("%sno sequence needed the falling-edge release", what));
    endtask

    task automatic case_restart_window();
        bring_up();
        unmute();
        watch_lock = 1'b1;
        window_sequences("");
        $display("stop taken at the edge it met %0d times, at the next %0d times", taken_at_edge, taken_next_edge);
        check(taken_at_edge > 0 && taken_next_edge > 0, "the window draw never gave one of its two outcomes");
        check(lock_drops == 0, $sformatf("RF PLL lost lock %0d times", lock_drops));
    endtask

    // A path difference on the falling-edge or the rising-edge release in
    // every copy, over a full bunch period of stop arrivals
    task automatic case_restart_skew();
        realtime early [3] = '{0.0, 0.0, 0.3};
        realtime late  [3] = '{0.05, 0.3, 0.0};
        int      taken;
        bit      right;
        bring_up();
        unmute();
        watch_lock = 1'b1;
        foreach (early[p]) begin
            string path       = $sformatf("%0.2f ns on the %s path", early[p] + late[p],
                                          early[p] > 0.0 ? string'("early") : string'("late"));
            int    longest    = 0;
            int    unfinished = unended;
            plant_skew(early[p], late[p]);
            for (int step = 0; step < 200; step++) begin
                realtime delay = 0.05 * step;
                restart(delay, 0.0, 2, $sformatf("%s, stop_delay %0.2f ns", path, delay), taken, right,
                        .stream_cycles(100));
                if (taken > longest) longest = taken;
            end
            $display("%s: 200 sequences, at most %0d rounds in one, %0d did not end", path, longest,
                     unended - unfinished);
        end
        plant_skew(0.0, 1.0);
        window_sequences("1.00 ns on the late path, ");
        plant_skew(0.0, 0.0);
        check(lock_drops == 0, $sformatf("RF PLL lost lock %0d times", lock_drops));
    endtask

    // One flag of one step copy flipped at steps around the release and at
    // the replica check, in every round of a one-round and a four-round
    // sequence, and in the running stream. The releases at the vote output
    // must come at the same times as in the sequence without the upset.
    function automatic bit same_releases(input realtime reference [$]);
        if (reference.size() != sequence_releases.size()) return 1'b0;
        foreach (reference[i])
            if (!same_time(reference[i], sequence_releases[i])) return 1'b0;
        return 1'b1;
    endfunction

    task automatic case_restart_upset();
        int      steps [7] = '{17, 18, 19, 20, 21, 22, 28};
        realtime delays [2] = '{5.0, 2.5};
        realtime windows [2] = '{0.0, 0.5};
        int      seeds [2] = '{-1, -1};
        int      rounds [2] = '{0, 0};
        realtime reference_one [$];
        realtime reference_four [$];
        int      taken;
        bit      right;
        int      sequences = 0;
        bring_up();
        unmute();
        watch_lock = 1'b1;

        // references without an upset, the four-round one from the first
        // seed of the window draw that gives one
        restart(delays[0], windows[0], WINDOW_ROUNDS, "one-round reference", taken, right, .stream_cycles(100));
        rounds[0] = taken;
        reference_one = sequence_releases;
        check(taken == 1, $sformatf("one-round reference took %0d rounds", taken));
        for (int seed = 1; seed <= 32 && rounds[1] != 4; seed++)
            for (int d = 0; d < 2 && rounds[1] != 4; d++) begin
                realtime delay = 2.5 + 5.0 * d;
                restart(delay, windows[1], WINDOW_ROUNDS,
                        $sformatf("four-round search, stop_delay %0.2f ns, seed %0d", delay, seed), taken, right,
                        .draw_seed(seed), .stream_cycles(100));
                if (taken == 4) begin
                    delays[1] = delay;
                    seeds[1]  = seed;
                    rounds[1] = taken;
                    reference_four = sequence_releases;
                end
            end
        check(rounds[1] == 4, "no seed of the window draw gave a four-round sequence");

        for (int flag = 0; flag < FLAGS; flag++)
            for (int copy = 0; copy < 3; copy++) begin
                for (int s = 0; s < 2; s++)
                    for (int round = 1; round <= rounds[s]; round++)
                        foreach (steps[i])
                            for (int offset = 3; offset <= 8; offset += 5) begin
                                string what = $sformatf("%s of copy %0d flipped at step %0d of round %0d of %0d, %0d ns in",
                                                        flag_names[flag], copy, steps[i], round, rounds[s], offset);
                                restart(delays[s], windows[s], WINDOW_ROUNDS, what, taken, right, flag, copy, round,
                                        steps[i], offset, seeds[s], 100);
                                check(same_releases(s == 0 ? reference_one : reference_four),
                                      $sformatf("%s: releases moved (%0d rounds instead of %0d)", what, taken,
                                                rounds[s]));
                                sequences++;
                            end

                // In the running stream, three flips in this copy and then
                // one in the next, which a copy left unrepaired would turn
                // into a wrong majority
                captured.delete();
                capturing = 1'b1;
                for (int k = 0; k < 4; k++) begin
                    repeat (60) @(posedge clk_bunch);
                    #3;
                    if (k % 2 == 1) #5;
                    flip_flag(flag, k < 3 ? copy : (copy + 1) % 3, "stream");
                end
                repeat (60) @(posedge clk_bunch);
                capturing = 1'b0;
                #3;
                check_stream(0, $sformatf("%s of copy %0d flipped three times and of copy %0d once in the stream",
                                          flag_names[flag], copy, (copy + 1) % 3));
                check(majority(gearbox_ready_copies), $sformatf("%s of copy %0d flipped in the stream: not ready",
                                                                 flag_names[flag], copy));
                restart(delays[0], windows[0], WINDOW_ROUNDS,
                        $sformatf("after flips of %s in the stream, copies %0d and %0d", flag_names[flag], copy,
                                  (copy + 1) % 3), taken, right, .stream_cycles(100));
                check(same_releases(reference_one),
                      $sformatf("after flips of %s in the stream: releases moved (%0d rounds instead of 1)",
                                flag_names[flag], taken));
            end
        $display("%0d sequences with one upset each, four-round sequences at stop_delay %0.2f ns and seed %0d",
                 sequences, delays[1], seeds[1]);
        check(lock_drops == 0, $sformatf("RF PLL lost lock %0d times", lock_drops));
    endtask

    // Run one case

    string case_name;

    task automatic finish();
        if (errors == 0 && checks > 0) $display("PASS %s %0d checks", case_name, checks);
        else                           $display("FAIL %s %0d of %0d checks failed", case_name, errors, checks);
        $finish;
    endtask

    initial begin
        #10_000_000;
        check(1'b0, "case did not finish within 10 ms");
        finish();
    end

    initial begin
        if (!$value$plusargs("test=%s", case_name)) case_name = "fine_trim";
        case (case_name)
            "fine_trim":      case_fine_trim();
            "trim_crossing":  case_trim_crossing();
            "mute":           case_mute();
            "mute_copy":      case_mute_copy();
            "gearbox":        case_gearbox();
            "phase":          case_phase();
            "rf_loss":        case_rf_loss();
            "interlock":      case_interlock();
            "restart_sweep":  case_restart_sweep();
            "restart_window": case_restart_window();
            "restart_skew":   case_restart_skew();
            "restart_upset":  case_restart_upset();
            default:          check(1'b0, {"unknown case ", case_name});
        endcase
        finish();
    end

endmodule
