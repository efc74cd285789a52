// Bunch timing with the real ADC capture and FIFO, one case per run (+test=<name>)

module tb_timing_rules;

    import lfb_pkg::*;
    import lfb_timing_pkg::*;

    localparam int MUTE_LIMIT      = BUCKETS;
    localparam int DAC_PIPELINE    = 40;
    localparam int PLL_LOCK_CYCLES = 1000;
    localparam int PLL_HOLDOVER    = 100;

    // clocks
    logic clk_bunch   = 1'b0;
    logic clk_control = 1'b0;
    logic adc_clk     = 1'b0;
    logic rf_ref      = 1'b0;
    bit   rf_running  = 1'b1;

    always #5 clk_bunch = ~clk_bunch;
    initial begin #2.3; forever #10 clk_control = ~clk_control; end
    initial begin #1.7; forever begin #5; if (rf_running) rf_ref = ~rf_ref; end end

    // ADC clock: a skipped edge drops one sample and an extra edge adds one,
    // both without moving the phase, and the phase can wander by 2 ps a cycle.
    // shift_ps is how far the edges have moved since the start, and near
    // RISE_PS an edge meets the bunch clock's rising edge. The first edge is
    // placed 1 ps off the grid so that no edge lands exactly on a bunch edge.
    // A slip armed at a shift is taken at the edge with that shift, and the
    // drift stops there.
    localparam int RISE_PS = 1101;

    bit      skip_adc_edge  = 1'b0;
    bit      extra_adc_edge = 1'b0;
    bit      skip_at_shift  = 1'b0;
    bit      extra_at_shift = 1'b0;
    int      slip_shift_ps  = 0;
    int      adc_wander     = 0;
    int      shift_ps       = 0;
    realtime slip_time      = -1.0;

    initial begin
        #3.899;
        forever begin
            if (skip_adc_edge || (skip_at_shift && shift_ps == slip_shift_ps)) begin
                if (skip_at_shift) adc_wander = 0;
                skip_adc_edge = 1'b0;
                skip_at_shift = 1'b0;
                slip_time     = $realtime;
                #10;
            end
            adc_clk = 1'b1;
            #5 adc_clk = 1'b0;
            if (extra_adc_edge || (extra_at_shift && shift_ps == slip_shift_ps)) begin
                #1.5 adc_clk = 1'b1;
                slip_time = $realtime;
                #2 adc_clk = 1'b0;
                if (adc_wander > 0)      #1.502;
                else if (adc_wander < 0) #1.498;
                else                     #1.5;
                shift_ps += 2 * adc_wander;
                if (extra_at_shift) adc_wander = 0;
                extra_adc_edge = 1'b0;
                extra_at_shift = 1'b0;
            end else begin
                if (adc_wander > 0)      #5.002;
                else if (adc_wander < 0) #4.998;
                else                     #5;
                shift_ps += 2 * adc_wander;
            end
        end
    end

    // resets as the top composes them
    logic power_on            = 1'b1;
    logic force_bunch_reset   = 1'b0;
    logic force_control_reset = 1'b0;
    logic rf_pll_lock         = 1'b0;
    logic reference_on_lo;
    logic bunch_hold;
    logic bunch_reset;
    logic bunch_power_on_reset;
    logic control_reset;
    logic control_power_on_reset;
    logic adc_reset;
    logic [2:0] bunch_reset_copies;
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
    reset_sync sync_adc (
        .clk(adc_clk), .reset_in(power_on), .reset(adc_reset),
        .reset_copies(unused_reset_copies[1])
    );

    // RF PLL lock model, as in the timing unit testbench
    bit last_select   = 1'b0;
    int lock_timer    = 0;
    int missing_timer = 0;

    always @(posedge clk_control) begin
        automatic bit reference_good = reference_on_lo || rf_running;
        if (!reference_good) missing_timer++;
        else                 missing_timer = 0;
        if (power_on || reference_on_lo != last_select || missing_timer > PLL_HOLDOVER) begin
            rf_pll_lock <= 1'b0;
            lock_timer  = 0;
        end else if (reference_good && !rf_pll_lock) begin
            lock_timer++;
            if (lock_timer == PLL_LOCK_CYCLES) rf_pll_lock <= 1'b1;
        end
        last_select = reference_on_lo;
    end

    // beam fiducial, a two-cycle pulse once per turn
    int   beam_cycle        = 0;
    int   fiducial_position = 100;
    logic fiducial_early    = 1'b0;
    logic fiducial;

    always @(posedge clk_bunch) begin
        beam_cycle = (beam_cycle == BUCKETS - 1) ? 0 : beam_cycle + 1;
        fiducial_early <= beam_cycle == fiducial_position || beam_cycle == fiducial_position + 1;
    end

    assign #3 fiducial = fiducial_early;

    // ADC capture and FIFO; a stall holds the read side for one cycle
    logic [2:0]          fifo_read_enable_copies;
    logic [2:0]          fifo_clear_copies;
    logic [2:0]          capture_read_enable_copies;
    logic [2:0]          marker_copies;
    logic [2:0]          fifo_flow_copies;
    logic [2:0]          fifo_step_copies;
    logic [ADC_BITS-1:0] adc_sample;
    bit                  stall_read = 1'b0;

    assign capture_read_enable_copies = fifo_read_enable_copies & ~{3{stall_read}};

    lfb_adc_capture capture (
        .adc_clk, .adc_reset, .adc_data(6'b0), .fiducial, .clk_bunch, .bunch_reset,
        .fifo_clear_copies, .fifo_read_enable_copies(capture_read_enable_copies),
        .adc_sample, .marker_copies, .fifo_flow_copies, .fifo_step_copies
    );

    // DAC end: label bank after the datapath pipeline
    label_t fe_label_a, fe_label_b, fe_label_c;
    label_t write_label_a, write_label_b, write_label_c;
    label_t read_label_a, read_label_b, read_label_c;
    logic [DAC_PIPELINE-1:0] dac_bank_pipe = '0;
    logic dac_bank;

    always @(posedge clk_bunch) dac_bank_pipe <= {dac_bank_pipe[DAC_PIPELINE-2:0], read_label_a.bank};
    assign dac_bank = dac_bank_pipe[DAC_PIPELINE-1];

    // other inputs
    logic [2:0] gearbox_resync_copies;
    logic       mute_a, mute_b, mute_c;

    timing_config_t [2:0] config_copies;
    timing_config_t       config_value = '{coarse_trim: 10'd850, fine_trim: 2'd0,
                                           fiducial_bucket: 10'd37};
    logic [2:0]           arm_request_copies = '0;
    logic [2:0][MUTE_COUNT_BITS-1:0] arm_count_copies = '0;
    timing_status_t [2:0] status_copies;
    logic [2:0][31:0]     rf_loss_count_copies;

    assign config_copies = {3{config_value}};

    lfb_timing dut (
        .clk_bunch, .bunch_reset_copies, .bunch_power_on_reset, .clk_control, .control_reset,
        .control_power_on_reset, .rf_ref, .rf_pll_lock, .reference_on_lo, .bunch_hold, .fiducial,
        .marker_copies, .fifo_flow_copies, .fifo_step_copies, .fifo_read_enable_copies,
        .fifo_clear_copies,
        .fe_label_a, .fe_label_b, .fe_label_c, .write_label_a, .write_label_b, .write_label_c,
        .read_label_a, .read_label_b, .read_label_c, .dac_bank, .interlock_copies('0),
        .gearbox_busy_copies('0), .gearbox_resync_copies, .mute_a, .mute_b, .mute_c,
        .ram_double_error_copies('0), .foreign_double_error_copies('0), .config_copies,
        .swap_request_copies('0), .arm_request_copies, .arm_count_copies,
        .host_mute_request_copies('0), .status_copies, .rf_loss_count_copies
    );

    // checking
    int checks = 0;
    int errors = 0;

    task automatic check(input bit condition, input string message);
        checks++;
        if (!condition) begin
            errors++;
            if (errors <= 20) $display("error at %0t: %s", $time, message);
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

    function automatic logic [31:0] rf_loss_count();
        return (rf_loss_count_copies[0] & rf_loss_count_copies[1])
             | (rf_loss_count_copies[0] & rf_loss_count_copies[2])
             | (rf_loss_count_copies[1] & rf_loss_count_copies[2]);
    endfunction

    longint bunch_cycle = 0;
    longint marker_cycle = -1;

    always @(posedge clk_bunch) begin
        bunch_cycle++;
        if ((marker_copies[0] & marker_copies[1]) | (marker_copies[0] & marker_copies[2])
            | (marker_copies[1] & marker_copies[2]))
            marker_cycle = bunch_cycle;
    end

    // host
    task automatic host_arm(input logic [MUTE_COUNT_BITS-1:0] count);
        @(posedge clk_control);
        #1 arm_request_copies = '1;
        arm_count_copies = {3{count}};
        @(posedge clk_control);
        #1 arm_request_copies = '0;
    endtask

    task automatic bunch_cycles(input int count);
        repeat (count) @(posedge clk_bunch);
    endtask

    task automatic control_cycles(input int count);
        repeat (count) @(posedge clk_control);
    endtask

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

    task automatic arm_and_check(input string where);
        logic [MUTE_COUNT_BITS-1:0] count;
        control_cycles(4);
        count = status().mute_count;
        host_arm(count);
        bunch_cycles(50);
        check(!mute_a && !mute_b && !mute_c, {where, ": mute did not clear after arm"});
    endtask

    task automatic bring_up();
        bit ok;
        #1000;
        power_on = 1'b0;
        wait_ready(40, ok);
        check(ok, "ready not reached after power-up");
        control_cycles(2 * PLL_FAULT_CYCLES);
        arm_and_check("bring-up");
    endtask

    task automatic recover(input string where);
        bit ok;
        wait_ready(40, ok);
        check(ok, {where, ": not ready again"});
        control_cycles(2 * PLL_FAULT_CYCLES);
        arm_and_check(where);
    endtask

    // First bunch cycle at or after a time
    function automatic longint cycle_at(input realtime when);
        return longint'($ceil((when + 5.0) / 10.0));
    endfunction

    // Mute with the latency cause within a limit of the change, then realign
    task automatic expect_latency_mute(input string what, input longint change, input int limit,
                                       input string bound);
        int cycles = -1;
        while (bunch_cycle <= change + 2 * BUCKETS) begin
            if (muted_voted()) begin
                cycles = int'(bunch_cycle - change);
                break;
            end
            @(posedge clk_bunch);
        end
        $display("%s: muted %0d cycles after the change", what, cycles);
        check(cycles >= 0 && cycles <= limit, {what, ": no mute ", bound});
        control_cycles(8);
        check(status().mute_cause[CAUSE_FIFO_LATENCY], {what, ": latency cause not latched"});
        recover(what);
    endtask

    // ADC FIFO latency changed without a pointer reset, at a point of the turn
    // counted from the marker's cycle at the FIFO output
    typedef enum {LOST_EDGE, EXTRA_EDGE, READ_STALL} slip_t;

    task automatic slip(input slip_t kind, input int after_marker);
        longint seen;
        string  what;
        case (kind)
            LOST_EDGE:  what = "ADC edge lost";
            EXTRA_EDGE: what = "extra ADC edge";
            default:    what = "read stalled";
        endcase
        what = $sformatf("%s %0d cycles after the marker", what, after_marker);

        seen = marker_cycle;
        while (marker_cycle == seen) @(posedge clk_bunch);
        seen = marker_cycle;
        while (bunch_cycle < seen + after_marker) @(posedge clk_bunch);
        slip_time = -1.0;
        case (kind)
            LOST_EDGE:  skip_adc_edge = 1'b1;
            EXTRA_EDGE: extra_adc_edge = 1'b1;
            READ_STALL: begin
                #1 stall_read = 1'b1;
                slip_time = $realtime;
                @(posedge clk_bunch);
                #1 stall_read = 1'b0;
            end
        endcase
        while (slip_time < 0.0) @(posedge clk_bunch);
        expect_latency_mute(what, cycle_at(slip_time), MUTE_LIMIT, "within one turn");
    endtask

    int slip_points [] = '{1, 2, 3, 5, 12, 100, 500, 990, 998};

    task automatic case_latency_slip();
        bit muted_once;
        bring_up();

        // no mute while the ADC phase wanders by 3 ns and back
        muted_once = 1'b0;
        for (int cycle = 0; cycle < 6 * BUCKETS; cycle++) begin
            @(posedge clk_bunch);
            adc_wander = cycle < 1500 ? 1 : cycle >= 2500 && cycle < 4000 ? -1 : 0;
            if (muted_voted()) muted_once = 1'b1;
        end
        adc_wander = 0;
        check(!muted_once, "muted over six turns without a latency change");

        foreach (slip_points[i]) slip(LOST_EDGE, slip_points[i]);
        foreach (slip_points[i]) slip(EXTRA_EDGE, slip_points[i]);
    endtask

    // Drift the ADC edge to a shift at 2 ps a cycle, with no mute on the way
    task automatic drift_to(input int target_ps, input string where);
        bit muted_once = 1'b0;
        adc_wander = target_ps > shift_ps ? 1 : -1;
        while (shift_ps != target_ps) begin
            @(posedge adc_clk);
            if (muted_voted()) muted_once = 1'b1;
        end
        adc_wander = 0;
        check(!muted_once, {where, ": muted while the ADC phase drifted"});
    endtask

    // A lost edge while drifting earlier or an extra edge while drifting
    // later, at the edge with the given shift. It comes two cycles after the
    // given delay from the fiducial pin. Delays from 1 to 6 put it after this
    // turn's marker has entered the FIFO, so the marker check would see it
    // only a turn later. The drift then stops.
    task automatic slip_at(input slip_t kind, input int target_ps, input int after_fiducial,
                           input int limit, input string bound);
        string what;
        what = $sformatf("%s at a shift of %0d ps",
                         kind == LOST_EDGE ? "ADC edge lost" : "extra ADC edge", target_ps);
        drift_to(kind == LOST_EDGE ? target_ps + 4 : target_ps - 4, {what, ", approach"});

        @(posedge fiducial);
        bunch_cycles(after_fiducial);
        slip_time     = -1.0;
        slip_shift_ps = target_ps;
        if (kind == LOST_EDGE) begin
            skip_at_shift = 1'b1;
            adc_wander    = -1;
        end else begin
            extra_at_shift = 1'b1;
            adc_wander     = 1;
        end
        while (slip_time < 0.0) @(posedge clk_bunch);
        expect_latency_mute(what, cycle_at(slip_time), limit, bound);
    endtask

    // Points around the bunch clock's rising edge. Edges sit at even shifts,
    // so an extra edge is taken at the edge 1 ps above each point and a lost
    // edge at the edge 1 ps below it.
    int crossing_points [] = '{1091, 1093, 1095, 1097, 1099, 1101, 1103, 1105, 1107, 1109, 1111};

    // The ADC edge has passed the rising edge both ways since the read
    // started, then a slip comes as it passes once more.
    task automatic case_latency_slip_crossing();
        bring_up();
        foreach (crossing_points[i]) begin
            drift_to(RISE_PS + 201, "drift past the rising edge");
            drift_to(RISE_PS - 201, "drift back");
            slip_at(EXTRA_EDGE, crossing_points[i] + 1, 6, MUTE_LIMIT, "within one turn");
        end
        foreach (crossing_points[i]) begin
            drift_to(RISE_PS - 201, "drift before the rising edge");
            drift_to(RISE_PS + 201, "drift back");
            slip_at(LOST_EDGE, crossing_points[i] - 1, 6, MUTE_LIMIT, "within one turn");
        end
    endtask

    // The slip meets the edge's first passage since the read started, which
    // only the marker check can see. Each point starts from a realignment
    // with the edge well before the bunch clock's rising edge, and the limit
    // is the next marker.
    task automatic case_latency_slip_first_crossing();
        bring_up();
        foreach (crossing_points[i]) begin
            drift_to(RISE_PS - 201, "move away");
            slip(EXTRA_EDGE, 500);
            slip_at(EXTRA_EDGE, crossing_points[i] + 1, 1, MUTE_LIMIT + 2 * MARKER_DELAY,
                    "by the next marker");
        end
    endtask

    // Drift may take the edge through one sampling point and back, but past
    // the other one as well it reads as a slip.
    task automatic case_latency_drift_limit();
        longint passed = -1;
        int     cycles = -1;
        bit     early  = 1'b0;
        bring_up();
        drift_to(RISE_PS + 201, "drift past the rising edge");
        drift_to(RISE_PS - 4799, "drift to 0.2 ns before the falling edge");

        adc_wander = -1;
        while (passed < 0 || (cycles < 0 && bunch_cycle <= passed + BUCKETS)) begin
            @(posedge clk_bunch);
            if (passed < 0 && shift_ps < RISE_PS - 5000) passed = bunch_cycle;
            if (muted_voted() && passed < 0) early = 1'b1;
            if (muted_voted() && passed >= 0 && cycles < 0) cycles = int'(bunch_cycle - passed);
        end
        adc_wander = 0;
        $display("drift past the falling edge: muted %0d cycles after the edge passed it", cycles);
        check(!early, "drift towards the falling edge: muted before the edge passed it");
        check(cycles >= 0 && cycles <= 40, "drift past both sampling points: no mute within 40 cycles");
        control_cycles(8);
        check(status().mute_cause[CAUSE_FIFO_LATENCY],
              "drift past both sampling points: latency cause not latched");
        recover("drift past both sampling points");
    endtask

    // An upset in one copy's band or in its register of the other copies'
    // bands is outvoted and repaired, and it neither mutes nor blinds the check.
    task automatic case_band_upset();
        bit muted_once = 1'b0;
        bring_up();
        drift_to(RISE_PS + 201, "drift past the rising edge");
        drift_to(RISE_PS - 201, "drift back");

        for (int bit_index = 0; bit_index < 7; bit_index++) begin
            bunch_cycles(97);
            case (bit_index % 3)
                0: capture.fifo.read_side.copy_a.band[bit_index] ^= 1'b1;
                1: capture.fifo.read_side.copy_b.step_check.band_seen[2][bit_index] ^= 1'b1;
                2: capture.fifo.read_side.copy_c.band[bit_index] ^= 1'b1;
            endcase
            for (int cycle = 0; cycle < 50; cycle++) begin
                @(posedge clk_bunch);
                if (muted_voted()) muted_once = 1'b1;
            end
            check(capture.fifo.read_side.copy_a.band == capture.fifo.read_side.copy_b.band
                  && capture.fifo.read_side.copy_b.band == capture.fifo.read_side.copy_c.band,
                  $sformatf("band copies differ 50 cycles after an upset in bit %0d", bit_index));
        end
        check(!muted_once, "muted after an upset in one band copy");

        slip_at(EXTRA_EDGE, RISE_PS - 1, 6, MUTE_LIMIT, "within one turn after the upsets");
    endtask

    task automatic case_latency_stall();
        bring_up();
        foreach (slip_points[i]) slip(READ_STALL, slip_points[i]);
    endtask

    // Every change of the reference select: the mute is asserted and the
    // bunch domain has been held for the quiet cycles before it
    bit     watch_select = 1'b0;
    logic   select_seen;
    int     hold_run = 0;
    int     select_changes = 0;

    always @(posedge clk_control) begin
        if (watch_select && reference_on_lo !== select_seen) begin
            select_changes++;
            check(muted_voted(), $sformatf("reference select changed to %0d while not muted",
                                           reference_on_lo));
            check(hold_run >= QUIET_CYCLES,
                  $sformatf("reference select changed to %0d after %0d quiet cycles",
                            reference_on_lo, hold_run));
        end
        select_seen = reference_on_lo;
        hold_run    = bunch_hold ? hold_run + 1 : 0;
    end

    task automatic control_reset_pulse();
        #1 force_control_reset = 1'b1;
        control_cycles(20);
        #1 force_control_reset = 1'b0;
    endtask

    task automatic wait_select(input bit value, input int limit, output bit ok);
        ok = 1'b0;
        for (int cycle = 0; cycle < limit; cycle++) begin
            @(posedge clk_control);
            if (reference_on_lo == value) begin
                ok = 1'b1;
                break;
            end
        end
    endtask

    // the RF-loss count must have risen by exactly `rise` since the last look
    logic [31:0] losses_seen;

    task automatic expect_losses(input int rise, input string where);
        check(rf_loss_count() == losses_seen + 32'(rise),
              $sformatf("%s: RF-loss count rose by %0d, expected %0d", where,
                        rf_loss_count() - losses_seen, rise));
        losses_seen = rf_loss_count();
    endtask

    task automatic case_control_reset_switch();
        bit ok;
        bring_up();
        watch_select = 1'b1;
        losses_seen  = rf_loss_count();

        // RF present
        control_reset_pulse();
        control_cycles(4 * PLL_FAULT_CYCLES);
        check(!reference_on_lo, "reference left the RF after a control reset with the RF present");
        expect_losses(0, "control reset with the RF present");
        recover("after a control reset with the RF present");

        // a real loss, then a control reset while on the LO
        #1 rf_running = 1'b0;
        wait_select(1'b1, 1000, ok);
        check(ok, "no switch to the LO after RF loss");
        control_cycles(200);
        expect_losses(1, "first RF loss");
        control_reset_pulse();
        control_cycles(4 * PLL_FAULT_CYCLES);
        check(reference_on_lo, "reference not on the LO after a control reset with the RF absent");
        expect_losses(0, "control reset with the RF absent");

        // the RF returns, then a second real loss
        #1 rf_running = 1'b1;
        wait_select(1'b0, 2 * RF_STEADY_CYCLES, ok);
        check(ok, "no switch back after the RF returned");
        recover("after the RF returned");
        expect_losses(0, "RF return");
        #1 rf_running = 1'b0;
        wait_select(1'b1, 1000, ok);
        check(ok, "no switch to the LO after the second RF loss");
        control_cycles(200);
        expect_losses(1, "second RF loss");

        // a third loss with a control reset during the reference switch's mute phase
        #1 rf_running = 1'b1;
        wait_select(1'b0, 2 * RF_STEADY_CYCLES, ok);
        check(ok, "no switch back after the second RF return");
        recover("after the second RF return");
        expect_losses(0, "second RF return");
        #1 rf_running = 1'b0;
        for (int cycle = 0; cycle < 100 && rf_loss_count() == losses_seen; cycle++)
            @(posedge clk_control);
        check(!reference_on_lo, "switched to the LO before the mute phase was over");
        control_reset_pulse();
        control_cycles(4 * PLL_FAULT_CYCLES);
        check(reference_on_lo, "reference not on the LO after a control reset in the mute phase");
        expect_losses(1, "third RF loss with a control reset in its mute phase");

        // a fourth loss with a control reset before the monitor has seen it
        #1 rf_running = 1'b1;
        wait_select(1'b0, 2 * RF_STEADY_CYCLES, ok);
        check(ok, "no switch back after the third RF return");
        recover("after the third RF return");
        expect_losses(0, "third RF return");
        #1 rf_running = 1'b0;
        control_cycles(2);
        control_reset_pulse();
        control_cycles(4 * PLL_FAULT_CYCLES);
        check(reference_on_lo, "reference not on the LO after a control reset at the start of a loss");
        expect_losses(1, "fourth RF loss with a control reset before its detection");
        $display("reference select changed %0d times", select_changes);
        watch_select = 1'b0;
    endtask

    // run one case
    string test_name;

    initial begin
        if (!$value$plusargs("test=%s", test_name)) test_name = "latency_slip";
        case (test_name)
            "latency_slip":                  case_latency_slip();
            "latency_slip_crossing":         case_latency_slip_crossing();
            "latency_slip_first_crossing":   case_latency_slip_first_crossing();
            "latency_drift_limit":           case_latency_drift_limit();
            "band_upset":                    case_band_upset();
            "latency_stall":                 case_latency_stall();
            "control_reset_switch":          case_control_reset_switch();
            default:                         check(1'b0, {"unknown case ", test_name});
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
