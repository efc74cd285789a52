// Bunch timing with one registered bunch reset per copy, each set alone for one cycle

module tb_timing_copy_reset;

    import lfb_pkg::*;
    import lfb_timing_pkg::*;

    localparam int DAC_PIPELINE    = 40;
    localparam int PLL_LOCK_CYCLES = 1000;

    // clocks
    logic clk_bunch   = 1'b0;
    logic clk_control = 1'b0;
    logic adc_clk     = 1'b0;
    logic rf_ref      = 1'b0;

    always #5 clk_bunch = ~clk_bunch;
    initial begin #2.3; forever #10 clk_control = ~clk_control; end
    initial begin #3.9; forever #5 adc_clk = ~adc_clk; end
    initial begin #1.7; forever #5 rf_ref = ~rf_ref; end

    // resets: the bunch domain's three synchronizer copies go to the unit
    // apart, and upset_copies sets one of them on top
    logic power_on            = 1'b1;
    logic rf_pll_lock         = 1'b0;
    logic reference_on_lo;
    logic bunch_hold;
    logic bunch_reset;
    logic bunch_power_on_reset;
    logic control_reset;
    logic control_power_on_reset;
    logic [2:0] synchronizer_copies;
    logic [2:0] upset_copies = '0;
    logic [2:0] bunch_reset_copies;
    logic [2:0] unused_reset_copies [3];

    reset_sync sync_bunch_power_on (
        .clk(clk_bunch), .reset_in(power_on), .reset(bunch_power_on_reset),
        .reset_copies(unused_reset_copies[0])
    );
    reset_sync sync_bunch (
        .clk(clk_bunch), .reset_in(power_on | ~rf_pll_lock | bunch_hold), .reset(bunch_reset),
        .reset_copies(synchronizer_copies)
    );
    reset_sync sync_control_power_on (
        .clk(clk_control), .reset_in(power_on), .reset(control_power_on_reset),
        .reset_copies(unused_reset_copies[1])
    );
    reset_sync sync_control (
        .clk(clk_control), .reset_in(power_on), .reset(control_reset),
        .reset_copies(unused_reset_copies[2])
    );

    assign bunch_reset_copies = synchronizer_copies | upset_copies;

    // RF PLL locks once after power-on
    int lock_timer = 0;

    always @(posedge clk_control) begin
        if (power_on) begin
            rf_pll_lock <= 1'b0;
            lock_timer  = 0;
        end else if (!rf_pll_lock) begin
            lock_timer++;
            if (lock_timer == PLL_LOCK_CYCLES) rf_pll_lock <= 1'b1;
        end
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

    // ADC FIFO queue model, popped once two entries are waiting
    logic [2:0] fifo_read_enable_copies;
    logic [2:0] fifo_clear_copies;
    logic       fifo_read_enable;
    logic       fifo_clear;
    logic       fiducial_adc_last = 1'b0;
    bit         fifo_queue [$];
    logic       marker_out = 1'b0;

    assign fifo_read_enable = (fifo_read_enable_copies[0] & fifo_read_enable_copies[1])
                            | (fifo_read_enable_copies[0] & fifo_read_enable_copies[2])
                            | (fifo_read_enable_copies[1] & fifo_read_enable_copies[2]);
    assign fifo_clear       = (fifo_clear_copies[0] & fifo_clear_copies[1])
                            | (fifo_clear_copies[0] & fifo_clear_copies[2])
                            | (fifo_clear_copies[1] & fifo_clear_copies[2]);

    always @(posedge adc_clk) begin
        fifo_queue.push_back(fiducial & ~fiducial_adc_last);
        fiducial_adc_last <= fiducial;
    end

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

    // DAC end
    label_t fe_label_a, fe_label_b, fe_label_c;
    label_t write_label_a, write_label_b, write_label_c;
    label_t read_label_a, read_label_b, read_label_c;
    logic [DAC_PIPELINE-1:0] dac_bank_pipe = '0;
    logic dac_bank;

    always @(posedge clk_bunch) dac_bank_pipe <= {dac_bank_pipe[DAC_PIPELINE-2:0], read_label_a.bank};
    assign dac_bank = dac_bank_pipe[DAC_PIPELINE-1];

    logic [2:0] gearbox_resync_copies;
    logic       mute_a, mute_b, mute_c;

    timing_config_t       config_value = '{coarse_trim: 10'd850, fine_trim: 2'd0,
                                           fiducial_bucket: 10'd37};
    logic [2:0]           arm_request_copies = '0;
    logic [2:0][MUTE_COUNT_BITS-1:0] arm_count_copies = '0;
    timing_status_t [2:0] status_copies;
    logic [2:0][31:0]     rf_loss_count_copies;

    lfb_timing dut (
        .clk_bunch, .bunch_reset_copies, .bunch_power_on_reset, .clk_control, .control_reset,
        .control_power_on_reset, .rf_ref, .rf_pll_lock, .reference_on_lo, .bunch_hold, .fiducial,
        .marker_copies({3{marker_out}}), .fifo_flow_copies('0), .fifo_read_enable_copies,
        .fifo_clear_copies,
        .fe_label_a, .fe_label_b, .fe_label_c, .write_label_a, .write_label_b, .write_label_c,
        .read_label_a, .read_label_b, .read_label_c, .dac_bank, .interlock_copies('0),
        .gearbox_busy_copies('0), .gearbox_resync_copies, .mute_a, .mute_b, .mute_c,
        .ram_double_error_copies('0), .foreign_double_error_copies('0),
        .config_copies({3{config_value}}), .swap_request_copies('0), .arm_request_copies,
        .arm_count_copies, .host_mute_request_copies('0), .status_copies, .rf_loss_count_copies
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

    task automatic control_cycles(input int count);
        repeat (count) @(posedge clk_control);
    endtask

    task automatic bring_up();
        bit ok;
        logic [MUTE_COUNT_BITS-1:0] count;
        #1000;
        power_on = 1'b0;
        ok = 1'b0;
        for (int cycle = 0; cycle < 40 * BUCKETS && !ok; cycle++) begin
            @(posedge clk_bunch);
            ok = status().ready;
        end
        check(ok, "ready not reached after power-up");
        control_cycles(2 * PLL_FAULT_CYCLES);
        count = status().mute_count;
        @(posedge clk_control);
        #1 arm_request_copies = '1;
        arm_count_copies = {3{count}};
        @(posedge clk_control);
        #1 arm_request_copies = '0;
        repeat (50) @(posedge clk_bunch);
        check(!muted_voted(), "mute did not clear after arm");
    endtask

    // one copy's registered reset high for one cycle, then two turns of
    // voted labels, FIFO control and mute compared with their own run
    task automatic copy_reset(input int copy, input int bucket);
        label_t fe_last, write_last, read_last;
        logic [MUTE_COUNT_BITS-1:0] count;
        string  what;
        bit     label_jump, muted, fifo_disturbed;
        what  = $sformatf("copy %0d reset at bucket %0d", copy, bucket);
        count = status().mute_count;

        while (vote_label(fe_label_a, fe_label_b, fe_label_c).bucket != BUCKET_BITS'(bucket))
            @(posedge clk_bunch);
        #1 upset_copies[copy] = 1'b1;
        @(posedge clk_bunch);
        #1 upset_copies[copy] = 1'b0;

        label_jump     = 1'b0;
        muted          = 1'b0;
        fifo_disturbed = 1'b0;
        fe_last    = vote_label(fe_label_a, fe_label_b, fe_label_c);
        write_last = vote_label(write_label_a, write_label_b, write_label_c);
        read_last  = vote_label(read_label_a, read_label_b, read_label_c);
        for (int cycle = 0; cycle < 2 * BUCKETS; cycle++) begin
            @(posedge clk_bunch);
            #1;
            if (vote_label(fe_label_a, fe_label_b, fe_label_c) != label_step(fe_last, fe_last.bank)
                || vote_label(write_label_a, write_label_b, write_label_c)
                   != label_step(write_last, write_last.bank)
                || vote_label(read_label_a, read_label_b, read_label_c)
                   != label_step(read_last, read_last.bank))
                label_jump = 1'b1;
            if (muted_voted()) muted = 1'b1;
            if (fifo_clear || !fifo_read_enable) fifo_disturbed = 1'b1;
            fe_last    = vote_label(fe_label_a, fe_label_b, fe_label_c);
            write_last = vote_label(write_label_a, write_label_b, write_label_c);
            read_last  = vote_label(read_label_a, read_label_b, read_label_c);
        end
        check(!label_jump, {what, ": voted labels changed"});
        check(!muted, {what, ": muted"});
        check(!fifo_disturbed, {what, ": ADC FIFO cleared or held"});
        control_cycles(8);
        check(status().mute_count == count, {what, ": mute count changed"});
        check(!status().mute_cause[CAUSE_BUNCH_RESET], {what, ": bunch reset latched as a cause"});
    endtask

    initial begin
        bring_up();
        for (int copy = 0; copy < 3; copy++) begin
            copy_reset(copy, 500);
            copy_reset(copy, 999);
            copy_reset(copy, int'(config_value.fiducial_bucket));
        end

        // all three copies together do reset the unit
        #1 upset_copies = '1;
        @(posedge clk_bunch);
        #1 upset_copies = '0;
        repeat (20) @(posedge clk_bunch);
        check(muted_voted(), "a reset of all three copies did not mute");

        if (errors == 0 && checks > 0) $display("PASS copy_reset (%0d checks)", checks);
        else $display("FAIL copy_reset (%0d of %0d checks failed)", errors, checks);
        $finish;
    end

endmodule
