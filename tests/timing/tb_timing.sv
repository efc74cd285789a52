// Unit testbench of the bunch timing, one case per run (+test=<name>)

module tb_timing;

    import lfb_pkg::*;
    import lfb_timing_pkg::*;

    // limits checked by the cases
    localparam realtime TURN_NS            = 10_000.0;
    localparam realtime DETECTION_LIMIT_NS = 9_900.0;
    localparam int      DAC_PIPELINE       = 40;
    localparam int      PLL_LOCK_CYCLES    = 1000;
    localparam int      PLL_HOLDOVER       = 100;

    // clocks
    logic clk_bunch   = 1'b0;
    logic clk_control = 1'b0;
    logic adc_clk     = 1'b0;
    logic rf_ref      = 1'b0;
    bit   rf_running  = 1'b1;

    always #5 clk_bunch = ~clk_bunch;
    initial begin #2.3; forever #10 clk_control = ~clk_control; end
    initial begin #3.9; forever #5 adc_clk = ~adc_clk; end
    initial begin #1.7; forever begin #5; if (rf_running) rf_ref = ~rf_ref; end end

    // resets as the top composes them
    logic power_on            = 1'b1;
    logic force_bunch_reset   = 1'b0;
    logic force_control_reset = 1'b0;
    logic rf_pll_lock         = 1'b0;
    logic reference_on_lo;
    logic bunch_hold;
    logic bunch_reset;
    logic [2:0] bunch_reset_copies;
    logic bunch_power_on_reset;
    logic control_reset;
    logic control_power_on_reset;
    logic [2:0] unused_reset_copies [4];

    reset_sync sync_bunch_power_on (
        .clk(clk_bunch), .reset_in(power_on), .reset(bunch_power_on_reset),
        .reset_copies(unused_reset_copies[0])
    );
    reset_sync sync_bunch (
        .clk(clk_bunch), .reset_in(power_on | ~rf_pll_lock | bunch_hold | force_bunch_reset),
        .reset(bunch_reset), .reset_copies(bunch_reset_copies)
    );
    reset_sync sync_control_power_on (
        .clk(clk_control), .reset_in(power_on), .reset(control_power_on_reset),
        .reset_copies(unused_reset_copies[2])
    );
    reset_sync sync_control (
        .clk(clk_control), .reset_in(power_on | force_control_reset), .reset(control_reset),
        .reset_copies(unused_reset_copies[3])
    );

    // RF PLL: lock is lost a little after its reference stops or is switched,
    // and comes back PLL_LOCK_CYCLES control cycles after the reference is good
    bit last_select   = 1'b0;
    bit force_unlock  = 1'b0;
    int lock_timer    = 0;
    int missing_timer = 0;

    always @(posedge clk_control) begin
        automatic bit reference_good = reference_on_lo || rf_running;
        if (!reference_good) missing_timer++;
        else                 missing_timer = 0;
        if (power_on || force_unlock || reference_on_lo != last_select
            || missing_timer > PLL_HOLDOVER) begin
            rf_pll_lock <= 1'b0;
            lock_timer  = 0;
        end else if (reference_good && !rf_pll_lock) begin
            lock_timer++;
            if (lock_timer == PLL_LOCK_CYCLES) rf_pll_lock <= 1'b1;
        end
        last_select = reference_on_lo;
    end

    // beam fiducial, a two-cycle pulse once per turn
    int   beam_cycle         = 0;
    int   fiducial_position  = 100;
    bit   fiducial_enable    = 1'b1;
    bit   skip_one_fiducial  = 1'b0;
    logic fiducial_early     = 1'b0;
    logic fiducial;

    always @(posedge clk_bunch) begin
        beam_cycle = (beam_cycle == BUCKETS - 1) ? 0 : beam_cycle + 1;
        if (beam_cycle == fiducial_position + 2 && skip_one_fiducial) skip_one_fiducial = 1'b0;
        fiducial_early <= fiducial_enable && !skip_one_fiducial
                          && (beam_cycle == fiducial_position || beam_cycle == fiducial_position + 1);
    end

    assign #3 fiducial = fiducial_early;

    // ADC FIFO: marker written on adc_clk, read in clk_bunch
    logic [2:0] fifo_read_enable_copies;
    logic [2:0] fifo_clear_copies;
    logic       fifo_read_enable;
    logic       fifo_clear;
    logic       fiducial_adc_last = 1'b0;
    bit         fifo_queue [$];
    bit         duplicate_entry = 1'b0;
    logic       marker_out = 1'b0;
    logic [2:0] marker_upset = '0;
    logic [2:0] marker_copies;
    logic [2:0] fifo_flow_copies = '0;

    assign fifo_read_enable = (fifo_read_enable_copies[0] & fifo_read_enable_copies[1])
                            | (fifo_read_enable_copies[0] & fifo_read_enable_copies[2])
                            | (fifo_read_enable_copies[1] & fifo_read_enable_copies[2]);
    assign fifo_clear       = (fifo_clear_copies[0] & fifo_clear_copies[1])
                            | (fifo_clear_copies[0] & fifo_clear_copies[2])
                            | (fifo_clear_copies[1] & fifo_clear_copies[2]);

    always @(posedge adc_clk) begin
        fifo_queue.push_back(fiducial & ~fiducial_adc_last);
        if (duplicate_entry) begin
            fifo_queue.push_back(1'b0);
            duplicate_entry = 1'b0;
        end
        fiducial_adc_last <= fiducial;
    end

    // the read side pops only once two entries are waiting, like a pointer synchronizer
    always @(posedge clk_bunch) begin
        if (fifo_clear) begin
            fifo_queue.delete();
            marker_out <= 1'b0;
        end else if (fifo_read_enable && fifo_queue.size() > 2) begin
            marker_out <= fifo_queue.pop_front();
        end else begin
            marker_out <= 1'b0;
        end
    end

    assign marker_copies = {3{marker_out}} ^ marker_upset;

    // DAC end: label bank after the datapath pipeline
    lfb_pkg::label_t fe_label_a, fe_label_b, fe_label_c;
    lfb_pkg::label_t write_label_a, write_label_b, write_label_c;
    lfb_pkg::label_t read_label_a, read_label_b, read_label_c;
    logic [DAC_PIPELINE-1:0] dac_bank_pipe = '0;
    logic dac_bank;

    always @(posedge clk_bunch) dac_bank_pipe <= {dac_bank_pipe[DAC_PIPELINE-2:0], read_label_a.bank};
    assign dac_bank = dac_bank_pipe[DAC_PIPELINE-1];

    // other inputs
    logic [2:0] interlock_copies            = '0;
    logic [2:0] ram_double_error_copies     = '0;
    logic [2:0] foreign_double_error_copies = '0;
    logic [2:0] gearbox_resync_copies;
    logic       mute_a, mute_b, mute_c;

    timing_config_t [2:0] config_copies;
    timing_config_t       config_value = '{coarse_trim: 10'd850, fine_trim: 2'd0,
                                           fiducial_bucket: 10'd37};
    logic [2:0]           swap_request_copies      = '0;
    logic [2:0]           arm_request_copies       = '0;
    logic [2:0][MUTE_COUNT_BITS-1:0] arm_count_copies = '0;
    logic [2:0]           host_mute_request_copies = '0;
    timing_status_t [2:0] status_copies;

    assign config_copies = {3{config_value}};

    lfb_timing dut (
        .clk_bunch, .bunch_reset_copies, .bunch_power_on_reset, .clk_control, .control_reset,
        .control_power_on_reset, .rf_ref, .rf_pll_lock, .reference_on_lo, .bunch_hold, .fiducial,
        .marker_copies, .fifo_flow_copies, .fifo_read_enable_copies, .fifo_clear_copies,
        .fe_label_a, .fe_label_b, .fe_label_c, .write_label_a, .write_label_b, .write_label_c,
        .read_label_a, .read_label_b, .read_label_c, .dac_bank, .interlock_copies,
        .gearbox_resync_copies, .mute_a, .mute_b, .mute_c, .ram_double_error_copies,
        .foreign_double_error_copies, .config_copies, .swap_request_copies, .arm_request_copies,
        .arm_count_copies, .host_mute_request_copies, .status_copies
    );

    // checking
    int checks = 0;
    int errors = 0;

    task automatic check(input bit condition, input string message);
        checks++;
        if (!condition) begin
            errors++;
            if (errors <= 20) $display("error at %0t ns: %s", $time, message);
        end
    endtask

    function automatic label_t vote_label(label_t a, label_t b, label_t c);
        return (a & b) | (a & c) | (b & c);
    endfunction

    function automatic timing_status_t status();
        return (status_copies[0] & status_copies[1]) | (status_copies[0] & status_copies[2])
             | (status_copies[1] & status_copies[2]);
    endfunction

    function automatic bit muted_voted();
        return (mute_a & mute_b) | (mute_a & mute_c) | (mute_b & mute_c);
    endfunction

    // voted labels and their history, one entry per bunch cycle
    localparam int HISTORY = 4096;
    label_t fe_history    [HISTORY];
    label_t write_history [HISTORY];
    label_t read_history  [HISTORY];
    longint bunch_cycle = 0;

    always @(posedge clk_bunch) bunch_cycle++;

    always @(negedge clk_bunch) begin
        fe_history[bunch_cycle % HISTORY]    = vote_label(fe_label_a, fe_label_b, fe_label_c);
        write_history[bunch_cycle % HISTORY] = vote_label(write_label_a, write_label_b, write_label_c);
        read_history[bunch_cycle % HISTORY]  = vote_label(read_label_a, read_label_b, read_label_c);
    end

    // host requests, three copies on clk_control
    task automatic host_swap();
        @(posedge clk_control);
        #1 swap_request_copies = '1;
        @(posedge clk_control);
        #1 swap_request_copies = '0;
    endtask

    task automatic host_arm(input logic [MUTE_COUNT_BITS-1:0] count);
        @(posedge clk_control);
        #1 arm_request_copies = '1;
        arm_count_copies = {3{count}};
        @(posedge clk_control);
        #1 arm_request_copies = '0;
    endtask

    task automatic host_mute();
        @(posedge clk_control);
        #1 host_mute_request_copies = '1;
        @(posedge clk_control);
        #1 host_mute_request_copies = '0;
    endtask

    task automatic bunch_cycles(input int count);
        repeat (count) @(posedge clk_bunch);
    endtask

    task automatic control_cycles(input int count);
        repeat (count) @(posedge clk_control);
    endtask

    // wait for the voted status to be ready, in turns
    task automatic wait_ready(input int turns, output bit ok);
        ok = 1'b0;
        for (int cycle = 0; cycle < turns * BUCKETS; cycle++) begin
            @(posedge clk_bunch);
            if (status().ready) begin
                ok = 1'b1;
                break;
            end
        end
    endtask

    // arm with the count the host reads, and see the mute clear
    task automatic arm_and_check(input string where);
        logic [MUTE_COUNT_BITS-1:0] count;
        control_cycles(4);
        count = status().mute_count;
        host_arm(count);
        bunch_cycles(50);
        check(!mute_a && !mute_b && !mute_c, {where, ": mute did not clear after arm"});
        control_cycles(4);
        check(status().armed && !status().muted, {where, ": status not armed"});
        check(status().mute_cause == '0, {where, ": causes not cleared by arm"});
    endtask

    task automatic bring_up();
        bit ok;
        #1000;
        power_on = 1'b0;
        wait_ready(40, ok);
        check(ok, "ready not reached after power-up");
        check(status().mute_cause[CAUSE_BUNCH_RESET], "bunch reset not latched as a cause");
        check(status().mute_count != '0, "mute count did not count the power-on");
        arm_and_check("bring-up");
    endtask

    // measure cycles until the voted mute rises, up to one turn
    task automatic cycles_to_mute(output int cycles);
        cycles = -1;
        for (int cycle = 0; cycle <= BUCKETS; cycle++) begin
            if (muted_voted()) begin
                cycles = cycle;
                break;
            end
            @(posedge clk_bunch);
        end
    endtask

    task automatic expect_mute(input int cause, input string what);
        int cycles;
        cycles_to_mute(cycles);
        check(cycles >= 0, {what, ": no mute within one turn"});
        control_cycles(6);
        check(status().muted, {what, ": status not muted"});
        check(status().mute_cause[cause], {what, ": cause bit not latched"});
        if (cycles >= 0) $display("%s: muted after %0d bunch cycles", what, cycles);
    endtask

    // cases
    task automatic case_acquire();
        longint capture_cycle;
        longint marker_cycle;
        label_t marker_label;
        bring_up();
        check(status().acquired, "not acquired");

        // marker position and label over three turns
        for (int turn = 0; turn < 3; turn++) begin
            capture_cycle = -1;
            marker_cycle  = -1;
            for (int cycle = 0; cycle < BUCKETS && marker_cycle < 0; cycle++) begin
                @(negedge clk_bunch);
                if (dut.acquire.capture.copy_a.chain[0] && capture_cycle < 0
                    && !dut.acquire.capture.copy_a.chain[1])
                    capture_cycle = bunch_cycle;
                if (marker_out && capture_cycle >= 0) begin
                    marker_cycle = bunch_cycle;
                    marker_label = vote_label(fe_label_a, fe_label_b, fe_label_c);
                end
            end
            check(marker_cycle - capture_cycle == MARKER_DELAY,
                  $sformatf("marker %0d cycles after capture, expected %0d",
                            marker_cycle - capture_cycle, MARKER_DELAY));
            check(marker_label.bucket == config_value.fiducial_bucket,
                  $sformatf("fe label at the marker is %0d", marker_label.bucket));
        end

        // label relations
        for (int cycle = 0; cycle < 3 * BUCKETS; cycle++) begin
            @(posedge clk_bunch);
            check(fe_label_a == fe_label_b && fe_label_b == fe_label_c, "fe label copies differ");
            check(write_history[bunch_cycle % HISTORY]
                  == fe_history[(bunch_cycle - FE_LATENCY) % HISTORY],
                  "write label is not FE_LATENCY behind the fe label");
            check(read_history[bunch_cycle % HISTORY]
                  == write_history[(bunch_cycle - config_value.coarse_trim) % HISTORY],
                  "read label is not coarse_trim behind the write label");
        end
    endtask

    task automatic case_missing_fiducial();
        bring_up();
        @(posedge clk_bunch);
        while (beam_cycle != fiducial_position - 20) @(posedge clk_bunch);
        #1 skip_one_fiducial = 1'b1;
        expect_mute(CAUSE_FIDUCIAL, "missing fiducial");
        check(!status().mute_cause[CAUSE_FIFO_LATENCY], "missing fiducial taken as latency change");
    endtask

    task automatic case_moved_fiducial();
        bit ok;
        bring_up();
        while (beam_cycle != fiducial_position + 500) @(posedge clk_bunch);
        fiducial_position = fiducial_position + 1;
        expect_mute(CAUSE_FIDUCIAL, "fiducial moved by one bucket");
        check(!status().mute_cause[CAUSE_FIFO_LATENCY], "moved fiducial taken as latency change");

        // reacquired at the new position, fe label at the marker still fiducial_bucket
        wait_ready(30, ok);
        check(ok, "not ready again after the fiducial moved");
        arm_and_check("after move");
    endtask

    task automatic case_latency_change();
        bring_up();
        while (beam_cycle != fiducial_position + 500) @(posedge clk_bunch);
        @(posedge adc_clk);
        #1 duplicate_entry = 1'b1;
        expect_mute(CAUSE_FIFO_LATENCY, "FIFO latency change");
        check(!status().mute_cause[CAUSE_FIDUCIAL], "latency change taken as fiducial fault");
    endtask

    task automatic case_mute_causes();
        bit ok;
        int cycles;
        bring_up();

        #1 ram_double_error_copies = '1;
        @(posedge clk_bunch);
        #1 ram_double_error_copies = '0;
        expect_mute(CAUSE_RAM_DOUBLE, "double error");
        arm_and_check("after double error");

        #1 foreign_double_error_copies = '1;
        bunch_cycles(4);
        #1 foreign_double_error_copies = '0;
        expect_mute(CAUSE_RAM_DOUBLE, "double error from another domain");
        arm_and_check("after foreign double error");

        #1 interlock_copies = '1;
        expect_mute(CAUSE_INTERLOCK, "interlock");
        #1 interlock_copies = '0;
        arm_and_check("after interlock");

        host_mute();
        expect_mute(CAUSE_HOST, "host request");
        arm_and_check("after host mute");

        #1 fifo_flow_copies = '1;
        expect_mute(CAUSE_FIFO_FLOW, "FIFO overflow");
        #1 fifo_flow_copies = '0;
        wait_ready(30, ok);
        check(ok, "not ready again after FIFO overflow");
        arm_and_check("after FIFO overflow");

        #1 force_bunch_reset = 1'b1;
        bunch_cycles(2);
        check(muted_voted(), "bunch reset: mute not asserted at once");
        bunch_cycles(10);
        #1 force_bunch_reset = 1'b0;
        expect_mute(CAUSE_BUNCH_RESET, "bunch reset");
        check(status().mute_cause == CAUSES'(1 << CAUSE_BUNCH_RESET),
              $sformatf("bunch reset latched causes %b", status().mute_cause));
        wait_ready(30, ok);
        check(ok, "not ready again after bunch reset");
        arm_and_check("after bunch reset");

        // the unlock holds the bunch domain in reset, so its cause is latched
        // only after the release
        #1 force_unlock = 1'b1;
        cycles_to_mute(cycles);
        check(cycles >= 0, "RF PLL unlock: no mute within one turn");
        control_cycles(10);
        #1 force_unlock = 1'b0;
        wait_ready(40, ok);
        check(ok, "not ready again after PLL unlock");
        control_cycles(2 * PLL_FAULT_CYCLES);
        check(status().mute_cause[CAUSE_PLL_UNLOCK], "PLL unlock not latched after the bunch reset");
        arm_and_check("after PLL unlock");
    endtask

    task automatic case_upset();
        label_t expected;
        bit     mismatch;
        int     settle;
        bring_up();

        // one mute copy raised while armed
        @(posedge clk_bunch);
        #1 dut.mute.copy_b.mute = 1'b1;
        mismatch = 1'b0;
        for (int cycle = 0; cycle < 10; cycle++) begin
            @(posedge clk_bunch);
            #1 if (muted_voted()) mismatch = 1'b1;
        end
        check(!mismatch, "one raised mute copy muted the vote");
        check(!mute_b, "raised mute copy was not repaired");
        control_cycles(6);
        check(!status().muted, "status muted after one raised copy");

        // one mute copy cleared while muted
        host_mute();
        bunch_cycles(20);
        check(muted_voted(), "host mute did not mute");
        @(posedge clk_bunch);
        #1 dut.mute.copy_c.mute = 1'b0;
        mismatch = 1'b0;
        for (int cycle = 0; cycle < 10; cycle++) begin
            @(posedge clk_bunch);
            #1 if (!muted_voted()) mismatch = 1'b1;
        end
        check(!mismatch, "one cleared mute copy unmuted the vote");
        check(mute_c, "cleared mute copy was not repaired");

        // one copy of the mute count changed
        @(posedge clk_bunch);
        #1 dut.mute.copy_a.count = dut.mute.copy_a.count + 16'd7;
        bunch_cycles(5);
        check(dut.mute.copy_a.count == dut.mute.copy_b.count, "mute count copy not repaired");
        arm_and_check("after count upset");

        // one copy of the fe label counter
        @(posedge clk_bunch);
        #1 dut.acquire.copy_b.state.label.bucket = dut.acquire.copy_b.state.label.bucket ^ 10'h155;
        mismatch = 1'b0;
        settle   = -1;
        for (int cycle = 0; cycle < 10; cycle++) begin
            @(posedge clk_bunch);
            #1;
            expected = label_step(fe_history[(bunch_cycle - 1) % HISTORY], fe_label_a.bank);
            if (vote_label(fe_label_a, fe_label_b, fe_label_c) != expected) mismatch = 1'b1;
            if (settle < 0 && fe_label_b == fe_label_a) settle = cycle;
        end
        check(!mismatch, "voted fe label changed by one upset copy");
        check(settle >= 0 && settle <= 2, $sformatf("fe label copy repaired after %0d cycles", settle));

        // one copy of the read label counter
        @(posedge clk_bunch);
        #1 dut.read_labels.copy_a.state.label.turn = dut.read_labels.copy_a.state.label.turn + 4'd3;
        mismatch = 1'b0;
        for (int cycle = 0; cycle < 10; cycle++) begin
            @(posedge clk_bunch);
            #1;
            expected = label_step(read_history[(bunch_cycle - 1) % HISTORY], read_label_b.bank);
            if (vote_label(read_label_a, read_label_b, read_label_c) != expected) mismatch = 1'b1;
        end
        check(!mismatch, "voted read label changed by one upset copy");
        check(read_label_a == read_label_b, "read label copy not repaired");
        check(!muted_voted(), "label upsets muted the unit");

        // one marker copy wrong for a whole turn
        #1 marker_upset = 3'b010;
        bunch_cycles(BUCKETS + 100);
        #1 marker_upset = '0;
        check(!muted_voted(), "one marker copy muted the unit");
    endtask

    task automatic case_stale_arm();
        logic [MUTE_COUNT_BITS-1:0] count;
        bring_up();
        host_mute();
        bunch_cycles(20);
        control_cycles(6);
        count = status().mute_count;
        host_arm(count - 1'b1);
        bunch_cycles(50);
        check(muted_voted(), "arm with a stale count was accepted");
        host_arm(count + 1'b1);
        bunch_cycles(50);
        check(muted_voted(), "arm with a future count was accepted");

        // a cause between reading the count and arming
        #1 ram_double_error_copies = '1;
        @(posedge clk_bunch);
        #1 ram_double_error_copies = '0;
        bunch_cycles(10);
        host_arm(count);
        bunch_cycles(50);
        check(muted_voted(), "arm after an unseen mute event was accepted");
        arm_and_check("fresh count");
    endtask

    task automatic case_swap();
        longint flip_cycle;
        bit     old_bank;
        bring_up();
        old_bank = fe_label_a.bank;
        while (fe_label_a.bucket != 10'd300) @(posedge clk_bunch);
        host_swap();
        control_cycles(2);
        check(status_copies[0].swap_pending && status_copies[1].swap_pending
              && status_copies[2].swap_pending, "swap not pending right after the request");

        // a second swap while pending is refused
        host_swap();
        control_cycles(2);
        check(status().active_bank == !old_bank, "second swap while pending was not refused");

        // the fe bank flips at bucket 0 and the other labels at their own bucket 0
        flip_cycle = -1;
        for (int cycle = 0; cycle < 2 * BUCKETS && flip_cycle < 0; cycle++) begin
            @(posedge clk_bunch);
            if (fe_history[bunch_cycle % HISTORY].bank != old_bank) flip_cycle = bunch_cycle;
        end
        check(flip_cycle >= 0, "fe bank did not flip");
        check(fe_history[flip_cycle % HISTORY].bucket == 0, "fe bank flipped away from bucket 0");
        check(fe_history[(flip_cycle - 1) % HISTORY].bucket == BUCKETS - 1,
              "fe bank flip not at a turn boundary");
        bunch_cycles(2 * BUCKETS);
        for (longint cycle = flip_cycle - 5; cycle < flip_cycle + BUCKETS + 5; cycle++) begin
            label_t write_now = write_history[(cycle + FE_LATENCY) % HISTORY];
            label_t read_now  = read_history[(cycle + FE_LATENCY + config_value.coarse_trim) % HISTORY];
            check(write_now == fe_history[cycle % HISTORY],
                  $sformatf("write label %p at fe label %p", write_now, fe_history[cycle % HISTORY]));
            check(read_now == fe_history[cycle % HISTORY],
                  $sformatf("read label %p at fe label %p", read_now, fe_history[cycle % HISTORY]));
        end

        control_cycles(100);
        check(!status().swap_pending, "swap still pending after the DAC end switched");
        check(status().active_bank == !old_bank, "active bank status wrong");
        check(!muted_voted(), "swap muted the unit");
    endtask

    task automatic case_rf_loss();
        realtime stop_time;
        realtime lost_time;
        realtime mute_time;
        realtime switch_time;
        realtime return_time;
        realtime back_time;
        bit      resync_seen;
        bit      ok;
        bring_up();

        stop_time = $realtime;
        #1 rf_running = 1'b0;
        lost_time = -1.0;
        mute_time = -1.0;
        switch_time = -1.0;
        while ($realtime - stop_time < 2.0 * TURN_NS) begin
            @(posedge clk_bunch);
            if (lost_time < 0 && !dut.status_copies[0].rf_present) lost_time = $realtime - stop_time;
            if (mute_time < 0 && mute_a && mute_b && mute_c) mute_time = $realtime - stop_time;
            if (switch_time < 0 && reference_on_lo) switch_time = $realtime - stop_time;
        end
        $display("RF loss: detected after %0.1f ns, muted after %0.1f ns, switched after %0.1f ns",
                 lost_time, mute_time, switch_time);
        check(lost_time >= 0 && lost_time <= DETECTION_LIMIT_NS, "RF loss detection too slow");
        check(mute_time >= 0 && mute_time <= TURN_NS, "no mute within one turn of RF loss");
        check(switch_time > mute_time, "reference switched before the mute");
        check(status().mute_cause[CAUSE_RF_LOSS], "RF loss cause not latched");

        // a short return does not switch back
        #1 rf_running = 1'b1;
        #20_000;
        #1 rf_running = 1'b0;
        #5_000;
        check(reference_on_lo, "switched back before RF was steady");

        // RF returns for good
        return_time = $realtime;
        #1 rf_running = 1'b1;
        back_time = -1.0;
        while ($realtime - return_time < 2_000_000.0) begin
            @(posedge clk_control);
            if (!reference_on_lo) begin
                back_time = $realtime - return_time;
                break;
            end
        end
        $display("RF return: switched back after %0.1f us", back_time / 1000.0);
        check(back_time >= RF_STEADY_CYCLES * 20.0, "switched back before the steady time");
        check(bunch_hold, "bunch domain not held in reset at the switch back");
        check(!rf_pll_lock || bunch_reset, "bunch domain released before the PLL locked");

        // released after lock, gearbox resynchronized, fiducial reacquired
        resync_seen = 1'b0;
        while (bunch_hold || bunch_reset) @(posedge clk_bunch);
        check(rf_pll_lock, "bunch reset released without lock");
        for (int cycle = 0; cycle < 200; cycle++) begin
            @(posedge clk_bunch);
            if (gearbox_resync_copies == 3'b111) resync_seen = 1'b1;
        end
        check(resync_seen, "no gearbox resynchronization after the bunch reset");
        check(muted_voted(), "unmuted without an arm");
        wait_ready(40, ok);
        check(ok, "not ready again after RF return");
        control_cycles(2 * PLL_FAULT_CYCLES);
        arm_and_check("after RF return");
    endtask

    task automatic case_trim(input int trim);
        bit ok;
        longint start;
        bring_up();
        host_mute();
        bunch_cycles(20);
        config_value.coarse_trim = 10'(trim);
        bunch_cycles(20);
        start = bunch_cycle;
        for (int cycle = 0; cycle < 2 * BUCKETS + 100; cycle++) begin
            @(posedge clk_bunch);
            if (bunch_cycle - start > trim) begin
                check(read_history[bunch_cycle % HISTORY]
                      == write_history[(bunch_cycle - trim) % HISTORY],
                      $sformatf("read label not %0d cycles behind write label", trim));
            end
            check(read_label_a == read_label_b && read_label_b == read_label_c,
                  "read label copies differ");
            check(write_history[bunch_cycle % HISTORY]
                  == fe_history[(bunch_cycle - FE_LATENCY) % HISTORY],
                  "write label not FE_LATENCY behind the fe label");
            check(read_history[bunch_cycle % HISTORY]
                  == label_step(read_history[(bunch_cycle - 1) % HISTORY],
                                read_history[bunch_cycle % HISTORY].bank),
                  "read label does not count by one");
        end
    endtask

    task automatic case_control_reset();
        int cycles;
        bring_up();
        #1 force_control_reset = 1'b1;
        cycles_to_mute(cycles);
        check(cycles >= 0, "control reset: no mute within one turn");
        control_cycles(20);
        #1 force_control_reset = 1'b0;
        control_cycles(100);
        check(status().mute_cause[CAUSE_RF_LOSS], "control reset: RF cause not latched");
        check(!reference_on_lo, "control reset moved the reference");
        check(status().acquired && status().ready, "control reset disturbed the bunch domain");
        control_cycles(2 * PLL_FAULT_CYCLES);
        arm_and_check("after control reset");
    endtask

    task automatic case_adc_restart();
        bit ok;
        bring_up();
        while (beam_cycle != fiducial_position + 300) @(posedge clk_bunch);
        fifo_queue.delete();
        expect_mute(CAUSE_FIFO_LATENCY, "ADC side restart");
        wait_ready(30, ok);
        check(ok, "not ready again after the ADC side restart");
        arm_and_check("after ADC restart");
    endtask

    // run one case
    string test_name;

    initial begin
        if (!$value$plusargs("test=%s", test_name)) test_name = "acquire";
        case (test_name)
            "acquire":          case_acquire();
            "missing_fiducial": case_missing_fiducial();
            "moved_fiducial":   case_moved_fiducial();
            "latency_change":   case_latency_change();
            "mute_causes":      case_mute_causes();
            "upset":            case_upset();
            "stale_arm":        case_stale_arm();
            "swap":             case_swap();
            "rf_loss":          case_rf_loss();
            "trim_2":           case_trim(2);
            "trim_999":         case_trim(999);
            "control_reset":    case_control_reset();
            "adc_restart":      case_adc_restart();
            default:            check(1'b0, {"unknown case ", test_name});
        endcase
        if (errors == 0 && checks > 0) begin
            $display("PASS %s (%0d checks)", test_name, checks);
            $finish;
        end else begin
            $display("FAIL %s (%0d of %0d checks failed)", test_name, errors, checks);
            $fatal(1, "case failed");
        end
    end

endmodule
