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

    // Inside the sampling window every round is a fair draw, so about one
    // sequence in 4,096 needs more than 12 rounds. The case runs 18 at a
    // fixed seed.
    localparam int WINDOW_ROUNDS = 12;

    // Each round leaves its release at the vote output, whether that came on
    // a falling bunch edge, the first gearbox edge-clock edge after it, and
    // whether that edge fell on a rising bunch edge.
    realtime release_time  [$];
    bit      release_late  [$];
    realtime restart_time  [$];
    bit      restart_right [$];
    bit      restart_due = 1'b0;
    int      stop_rises  = 0;
    int      reset_rises = 0;
    int      reset_edges = 0;

    always @(posedge edge_stop) stop_rises++;
    always @(posedge gearbox_reset) reset_rises++;

    always @(negedge edge_stop) begin
        release_time.push_back($realtime);
        restart_due = 1'b1;
        #1;
        release_late.push_back(!clk_bunch);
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

    // Flags of one step copy that an upset may flip: 0 late, 1 wrong_edge, 2 stop_late
    string flag_names [3] = '{"late", "wrong_edge", "stop_late"};

    function automatic logic read_flag(input int flag, input int copy);
        case (3 * flag + copy)
            0:       return dac.steps.attempt_copies[0][0];
            1:       return dac.steps.attempt_copies[1][0];
            2:       return dac.steps.attempt_copies[2][0];
            3:       return dac.steps.copy_a.wrong_edge;
            4:       return dac.steps.copy_b.wrong_edge;
            5:       return dac.steps.copy_c.wrong_edge;
            6:       return dac.steps.copy_a.stop_late;
            7:       return dac.steps.copy_b.stop_late;
            default: return dac.steps.copy_c.stop_late;
        endcase
    endfunction

    // The flip holds until the flag's own next clock edge rewrites it
    task automatic flip_flag(input int flag, input int copy, input string what);
        logic value = ~read_flag(flag, copy);
        case (3 * flag + copy)
            0:       dac.steps.copy_a.attempt[0] = value;
            1:       dac.steps.copy_b.attempt[0] = value;
            2:       dac.steps.copy_c.attempt[0] = value;
            3:       dac.steps.copy_a.wrong_edge = value;
            4:       dac.steps.copy_b.wrong_edge = value;
            5:       dac.steps.copy_c.wrong_edge = value;
            6:       dac.steps.copy_a.stop_late = value;
            7:       dac.steps.copy_b.stop_late = value;
            default: dac.steps.copy_c.stop_late = value;
        endcase
        #0.1;
        check(read_flag(flag, copy) == value, $sformatf("%s: flip of %s in copy %0d did not take", what,
                                                       flag_names[flag], copy));
    endtask

    // One bunch reset and the resynchronization after it, with the stop
    // reaching the gearbox buffer delay ns after the vote. An upset of one
    // flag can be placed at a step of one round, offset ns after the edge.
    int taken_at_edge   = 0;
    int taken_next_edge = 0;

    task automatic restart(input realtime delay, input realtime window, input int round_limit,
                           input string what, output int taken, output bit first_right,
                           input int upset_flag = -1, input int upset_copy = 0,
                           input int upset_round = 0, input int upset_step = 0,
                           input int upset_offset = 3);
        int     first  = release_time.size();
        int     rises  = stop_rises;
        int     resets = reset_rises;
        int     cycles = 0;
        int     loud   = 0;
        longint start_cycle = -1;
        longint ready_cycle = -1;
        bit     flipped = 1'b0;

        clocks.edge_sync_gearbox.stop_delay  = delay;
        clocks.edge_sync_gearbox.stop_window = window;
        reset_edges = 0;
        captured.delete();
        capturing = 1'b1;
        bunch_reset_pulse();

        // sequence, looked at 3 ns after every bunch edge
        while (ready_cycle < 0 && cycles < 100 + round_limit * GEARBOX_SEQUENCE) begin
            @(posedge clk_bunch);
            #3;
            cycles++;
            if (start_cycle < 0) begin
                if (majority(~gearbox_ready_copies)) start_cycle = bunch_cycle;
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

        check(start_cycle >= 0, $sformatf("%s: no sequence after the bunch reset", what));
        check(ready_cycle >= 0, $sformatf("%s: sequence did not end within %0d cycles", what, cycles));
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
        taken = release_time.size() - first;
        first_right = 1'b0;
        check(taken >= 1 && taken <= round_limit, $sformatf("%s: %0d rounds, at most %0d allowed", what, taken,
                                                            round_limit));
        check(stop_rises - rises == taken, $sformatf("%s: %0d stops and %0d releases", what, stop_rises - rises,
                                                     taken));
        check(reset_rises - resets == taken, $sformatf("%s: %0d gearbox resets in %0d rounds", what,
                                                       reset_rises - resets, taken));
        check(restart_right.size() == release_time.size() && release_late.size() == release_time.size(),
              $sformatf("%s: a release without a restart of the gearbox edge clock", what));
        // a retry at step 28 and the last round through step 31
        if (ready_cycle >= 0 && taken >= 1)
            check(ready_cycle - start_cycle == longint'(28 * (taken - 1) + 31),
                  $sformatf("%s: %0d rounds took %0d cycles", what, taken, ready_cycle - start_cycle));
        if (taken >= 1 && restart_right.size() == release_time.size() &&
            release_late.size() == release_time.size()) begin
            first_right = restart_right[first];
            for (int k = 0; k < taken; k++) begin
                int      round   = first + k;
                realtime gap     = restart_time[round] - release_time[round] - delay;
                bit      at_edge = gap < 5.0;
                check(release_late[round] == (k % 2 == 1),
                      $sformatf("%s: round %0d released on a %s bunch edge", what, k + 1,
                                release_late[round] ? string'("falling") : string'("rising")));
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
        $display("%s: %0d rounds, first restart on a %s bunch edge, ready after %0d cycles", what, taken,
                 first_right ? string'("rising") : string'("falling"), ready_cycle - start_cycle);

        record(300);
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
    // bunch period, inside a sampling window of 0.5 ns
    task automatic case_restart_window();
        realtime delays [6] = '{2.3, 2.5, 2.7, 7.3, 7.5, 7.7};
        int      taken;
        bit      right;
        int      longest = 0;
        int      total   = 0;
        bring_up();
        unmute();
        watch_lock = 1'b1;
        for (int pass = 0; pass < 3; pass++)
            foreach (delays[i]) begin
                restart(delays[i], 0.5, WINDOW_ROUNDS,
                        $sformatf("stop_delay %0.2f ns in a 0.5 ns window, pass %0d", delays[i], pass), taken, right);
                total += taken;
                if (taken > longest) longest = taken;
            end
        $display("%0d sequences: %0d rounds, at most %0d in one, stop taken at the edge it met %0d times, at the next %0d times",
                 3 * $size(delays), total, longest, taken_at_edge, taken_next_edge);
        check(taken_at_edge > 0 && taken_next_edge > 0, "the window draw never gave one of its two outcomes");
        check(lock_drops == 0, $sformatf("RF PLL lost lock %0d times", lock_drops));
    endtask

    // One flag of one step copy flipped for a cycle, at steps around both
    // releases and the replica check, and while the stream runs afterwards
    task automatic case_restart_upset();
        realtime delays [2] = '{1.0, 5.0};   // two rounds, one round
        int      steps  [4] = '{19, 20, 21, 28};
        int      taken;
        bit      right;
        int      sequences = 0;
        bring_up();
        unmute();
        watch_lock = 1'b1;
        for (int flag = 0; flag < 3; flag++)
            for (int copy = 0; copy < 3; copy++) begin
                for (int d = 0; d < 2; d++)
                    for (int round = 1; round <= 2 - d; round++)
                        foreach (steps[s])
                            for (int offset = 3; offset <= 8; offset += 5) begin
                                string what = $sformatf("%s of copy %0d flipped at step %0d of round %0d, %0d ns in, stop_delay %0.1f ns",
                                                        flag_names[flag], copy, steps[s], round, offset, delays[d]);
                                restart(delays[d], 0.0, 2 - d, what, taken, right, flag, copy, round, steps[s],
                                        offset);
                                check(taken == 2 - d, $sformatf("%s: %0d rounds instead of %0d", what, taken, 2 - d));
                                sequences++;
                            end

                // in the running stream
                captured.delete();
                capturing = 1'b1;
                for (int k = 0; k < 4; k++) begin
                    repeat (60) @(posedge clk_bunch);
                    #3;
                    if (k % 2 == 1) #5;
                    flip_flag(flag, copy, "stream");
                end
                repeat (60) @(posedge clk_bunch);
                capturing = 1'b0;
                #3;
                check_stream(0, $sformatf("%s of copy %0d flipped four times in the stream", flag_names[flag],
                                          copy));
                check(majority(gearbox_ready_copies), $sformatf("%s of copy %0d flipped in the stream: not ready",
                                                                 flag_names[flag], copy));
            end
        $display("%0d sequences with one upset each", sequences);
        check(lock_drops == 0, $sformatf("RF PLL lost lock %0d times", lock_drops));
    endtask

    // Run one case

    initial begin
        string name;
        if (!$value$plusargs("test=%s", name)) name = "fine_trim";
        fork
            begin
                case (name)
                    "fine_trim": case_fine_trim();
                    "trim_crossing": case_trim_crossing();
                    "mute":      case_mute();
                    "mute_copy": case_mute_copy();
                    "gearbox":   case_gearbox();
                    "phase":     case_phase();
                    "rf_loss":   case_rf_loss();
                    "interlock": case_interlock();
                    "restart_sweep":  case_restart_sweep();
                    "restart_window": case_restart_window();
                    "restart_upset":  case_restart_upset();
                    default:     check(1'b0, {"unknown case ", name});
                endcase
            end
            begin
                #5_000_000;
                check(1'b0, "case did not finish within 5 ms");
            end
        join_any
        if (errors == 0 && checks > 0) $display("PASS %s %0d checks", name, checks);
        else                           $display("FAIL %s %0d of %0d checks failed", name, errors, checks);
        $finish;
    end

endmodule
