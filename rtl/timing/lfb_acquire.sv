// ADC-side label counter, fiducial acquisition and ADC FIFO alignment.
// Each copy advances the registered vote of all three states by the two
// cycles that it lags. The state carries its own compare flags and one-hot
// counters, so the second step needs no wide compare or carry chain.
module lfb_acquire (
    input  logic                                 clk_bunch,
    input  logic [2:0]                           bunch_reset_copies,
    input  logic                                 fiducial,
    input  logic [2:0]                           marker_copies,
    input  logic [2:0]                           fifo_flow_copies,
    input  logic [2:0]                           fifo_step_copies,
    input  logic [2:0]                           off_rf_copies,
    input  logic [2:0]                           bank_select_copies,
    input  logic [2:0][lfb_pkg::BUCKET_BITS-1:0] fiducial_bucket_copies,
    input  logic                                 dac_bank,
    output lfb_timing_pkg::acquire_state_t [2:0] state_copies,
    output logic                                 repair
);

    import lfb_timing_pkg::*;

    // capture flop and a settling flop per copy
    logic [2:0] fiducial_synced_copies;

    lfb_timing_sync #(.WIDTH(1)) capture (
        .clk(clk_bunch), .reset_copies(bunch_reset_copies), .d_copies({3{fiducial}}),
        .q_copies(fiducial_synced_copies)
    );

    lfb_acquire_copy #(.WATCH(1'b1)) copy_a (
        .clk_bunch, .bunch_reset(bunch_reset_copies[0]),
        .fiducial_copies(fiducial_synced_copies), .marker_copies,
        .fifo_flow_copies, .fifo_step_copies, .off_rf_copies, .bank_select_copies,
        .fiducial_bucket_copies, .dac_bank,
        .state_copies, .state(state_copies[0]), .repair
    );
    lfb_acquire_copy copy_b (
        .clk_bunch, .bunch_reset(bunch_reset_copies[1]),
        .fiducial_copies(fiducial_synced_copies), .marker_copies,
        .fifo_flow_copies, .fifo_step_copies, .off_rf_copies, .bank_select_copies,
        .fiducial_bucket_copies, .dac_bank,
        .state_copies, .state(state_copies[1]), .repair()
    );
    lfb_acquire_copy copy_c (
        .clk_bunch, .bunch_reset(bunch_reset_copies[2]),
        .fiducial_copies(fiducial_synced_copies), .marker_copies,
        .fifo_flow_copies, .fifo_step_copies, .off_rf_copies, .bank_select_copies,
        .fiducial_bucket_copies, .dac_bank,
        .state_copies, .state(state_copies[2]), .repair()
    );

endmodule

(* keep_hierarchy *)
module lfb_acquire_copy #(
    parameter bit WATCH = 1'b0
) (
    input  logic                                 clk_bunch,
    input  logic                                 bunch_reset,
    input  logic [2:0]                           fiducial_copies,
    input  logic [2:0]                           marker_copies,
    input  logic [2:0]                           fifo_flow_copies,
    input  logic [2:0]                           fifo_step_copies,
    input  logic [2:0]                           off_rf_copies,
    input  logic [2:0]                           bank_select_copies,
    input  logic [2:0][lfb_pkg::BUCKET_BITS-1:0] fiducial_bucket_copies,
    input  logic                                 dac_bank,
    input  lfb_timing_pkg::acquire_state_t [2:0] state_copies,
    output lfb_timing_pkg::acquire_state_t       state,
    output logic                                 repair
);

    import lfb_pkg::*;
    import lfb_timing_pkg::*;

    // The bunch fiducial passes capture, settle and this input register, and
    // the marker passes this input register, so the marker delay counted from
    // the capture edge is two more than since_fiducial at the marker.
    localparam logic [9:0] DELTA = 10'(MARKER_DELAY - 2);

    localparam logic [BUCKET_BITS-1:0] LAST_BUCKET = BUCKET_BITS'(BUCKETS - 1);

    // count and turns are one-hot
    localparam logic [COUNT_SPAN-1:0] COUNT_ZERO = COUNT_SPAN'(1);
    localparam logic [TURN_SPAN-1:0]  TURNS_ZERO = TURN_SPAN'(1);

    localparam logic [ACQUIRE_PHASES-1:0] IN_CLEAR   = ACQUIRE_PHASES'(1) << ACQUIRE_CLEAR;
    localparam logic [ACQUIRE_PHASES-1:0] IN_SEARCH  = ACQUIRE_PHASES'(1) << ACQUIRE_SEARCH;
    localparam logic [ACQUIRE_PHASES-1:0] IN_HOLD    = ACQUIRE_PHASES'(1) << ACQUIRE_HOLD;
    localparam logic [ACQUIRE_PHASES-1:0] IN_CONFIRM = ACQUIRE_PHASES'(1) << ACQUIRE_CONFIRM;
    localparam logic [ACQUIRE_PHASES-1:0] IN_TRACK   = ACQUIRE_PHASES'(1) << ACQUIRE_TRACK;

    localparam acquire_state_t RESET_STATE = '{phase: IN_CLEAR, count: COUNT_ZERO,
                                               turns: TURNS_ZERO, since_early: 1'b1,
                                               since_early_next: 1'b1, default: '0};

    function automatic logic [COUNT_SPAN-1:0] count_up(input logic [COUNT_SPAN-1:0] value);
        return {value[COUNT_SPAN-2:0], value[COUNT_SPAN-1]};
    endfunction

    function automatic logic [COUNT_SPAN-1:0] count_down(input logic [COUNT_SPAN-1:0] value);
        return {value[0], value[COUNT_SPAN-1:1]};
    endfunction

    function automatic logic [TURN_SPAN-1:0] turns_up(input logic [TURN_SPAN-1:0] value);
        return {value[TURN_SPAN-2:0], value[TURN_SPAN-1]};
    endfunction

    // Hold cycles, one-hot, for a marker seen shift cycles after the state
    // with this since_fiducial. Only an early marker uses them, so the low
    // four bits suffice.
    function automatic logic [COUNT_SPAN-1:0] hold_count(input logic [3:0] since, input int shift);
        logic [COUNT_SPAN-1:0] hold;
        for (int k = 0; k < COUNT_SPAN; k++)
            hold[k] = (since == 4'(int'(DELTA) - 1 - shift - k));
        return hold;
    endfunction

    // compares on the state that a step starts from
    typedef struct packed {
        logic                  at_fiducial;
        logic                  grace_over;
        logic                  since_early;
        logic                  since_late;
        logic                  startup_done;
        logic [COUNT_SPAN-1:0] hold_cycles;
    } step_hints_t;

    // One step of everything but the label, since_fiducial, startup and the
    // compare flags, which are advanced over both steps at once below.
    function automatic acquire_state_t advance(acquire_state_t s, acquire_inputs_t i,
                                               step_hints_t h);
        acquire_state_t n = s;
        logic at_fiducial;

        at_fiducial = h.at_fiducial;

        if (s.startup != 6'(STARTUP_CYCLES)) n.startup = s.startup + 1'b1;
        n.fiducial_last = i.fiducial;

        // bank of the DAC end, accepted after four equal cycles
        n.dac_bank_last = i.dac_bank;
        if (i.dac_bank != s.dac_bank_last)
            n.dac_bank_age = '0;
        else if (s.dac_bank_age != '1)
            n.dac_bank_age = s.dac_bank_age + 1'b1;
        if (s.dac_bank_age == '1) n.confirmed_bank = s.dac_bank_last;

        n.fiducial_fault = 1'b0;
        n.latency_fault  = 1'b0;
        n.marker_due     = 1'b0;

        // The count is used only in CLEAR and HOLD and the turns only in
        // CONFIRM and TRACK, and both are set on the way in. Elsewhere the
        // count rests at zero and the turns keep their value, which keeps
        // the second step short.
        n.count = COUNT_ZERO;

        // An empty phase resets the state. The vote of valid copies is
        // always one-hot, and every branch writes a one-hot phase, so a
        // vote spoilt by two upsets cannot leave two phases set.
        if (s.phase[ACQUIRE_CLEAR]) begin
            n.phase = IN_CLEAR;
            n.ready = 1'b0;
            n.count = s.count;
            if (h.startup_done) begin
                n.count = count_up(s.count);
                if (s.count[FIFO_CLEAR_CYCLES-1]) begin
                    n.phase = IN_SEARCH;
                    n.count = COUNT_ZERO;
                end
            end
        end else if (s.phase[ACQUIRE_SEARCH]) begin
            n.phase = IN_SEARCH;
            if (i.marker) begin
                if (h.since_early) begin
                    n.phase = IN_HOLD;
                    n.count = h.hold_cycles;
                end else if (h.since_late) begin
                    n.phase = IN_CLEAR;
                end else begin
                    n.phase = IN_CONFIRM;
                    n.turns = TURNS_ZERO;
                end
            end
        end else if (s.phase[ACQUIRE_HOLD]) begin
            n.phase = IN_HOLD;
            if (s.count[0]) n.phase = IN_SEARCH;
            else            n.count = count_down(s.count);
        end else if (s.phase[ACQUIRE_CONFIRM] || s.phase[ACQUIRE_TRACK]) begin
            n.phase = s.phase[ACQUIRE_CONFIRM] ? IN_CONFIRM : IN_TRACK;
            // A marker one cycle off with a changed delay is a FIFO latency
            // change, and so is a step in the FIFO level. A missing marker is
            // declared only after a grace period in which a late one could
            // still arrive.
            if ((i.marker && (h.since_early || h.since_late)) || i.fifo_step) begin
                n.phase         = IN_CLEAR;
                n.ready         = 1'b0;
                n.latency_fault = s.phase[ACQUIRE_TRACK];
            end else if (i.marker && !at_fiducial) begin
                n.phase          = IN_SEARCH;
                n.ready          = 1'b0;
                n.fiducial_fault = s.phase[ACQUIRE_TRACK];
            end else if (i.marker && s.phase[ACQUIRE_CONFIRM]) begin
                n.turns = turns_up(s.turns);
                if (s.turns[ACQUIRE_TURNS-1]) begin
                    n.phase = IN_TRACK;
                    n.turns = TURNS_ZERO;
                end
            end else if (i.marker) begin
                if (!s.ready) n.turns = turns_up(s.turns);
                if (s.turns[READY_TURNS-1]) n.ready = 1'b1;
            end else if (at_fiducial) begin
                n.marker_due = 1'b1;
            end else if (s.marker_due) begin
                n.marker_due = 1'b1;
                if (h.grace_over) begin
                    n.phase          = IN_SEARCH;
                    n.marker_due     = 1'b0;
                    n.ready          = 1'b0;
                    n.fiducial_fault = s.phase[ACQUIRE_TRACK];
                end
            end
            if (s.phase[ACQUIRE_TRACK] && i.fifo_flow) begin
                n.phase = IN_CLEAR;
                n.ready = 1'b0;
            end
        end else begin
            n = RESET_STATE;
        end

        // no acquisition while the reference is off the RF
        if (i.off_rf) begin
            n.phase      = IN_CLEAR;
            n.marker_due = 1'b0;
            n.count      = COUNT_ZERO;
            n.ready      = 1'b0;
        end

        return n;
    endfunction

    // inputs registered per copy and voted
    logic [2:0]            fiducial_seen;
    logic [2:0]            marker_seen;
    logic [2:0]            flow_seen;
    logic [2:0]            step_seen;
    logic [2:0]            off_rf_seen;
    logic [2:0]            bank_seen;
    logic [2:0][BUCKET_BITS-1:0] bucket_seen;
    logic                  dac_bank_seen;
    acquire_state_t [2:0]  state_seen;

    always_ff @(posedge clk_bunch or posedge bunch_reset) begin
        if (bunch_reset) begin
            fiducial_seen <= '0;
            marker_seen   <= '0;
            flow_seen     <= '0;
            step_seen     <= '0;
            off_rf_seen <= '1;
            bank_seen     <= '0;
            bucket_seen   <= '0;
            dac_bank_seen <= 1'b0;
            state_seen    <= {3{RESET_STATE}};
        end else begin
            fiducial_seen <= fiducial_copies;
            marker_seen   <= marker_copies;
            flow_seen     <= fifo_flow_copies;
            step_seen     <= fifo_step_copies;
            off_rf_seen <= off_rf_copies;
            bank_seen     <= bank_select_copies;
            bucket_seen   <= fiducial_bucket_copies;
            dac_bank_seen <= dac_bank;
            state_seen    <= state_copies;
        end
    end

    logic [5:0]             flags;
    logic [BUCKET_BITS-1:0] fiducial_bucket;
    acquire_inputs_t inputs;
    acquire_inputs_t inputs_last;
    acquire_state_t  state_voted;

    vote3 #(.WIDTH(6)) vote_flags (
        .a({step_seen[0], fiducial_seen[0], marker_seen[0], flow_seen[0], off_rf_seen[0], bank_seen[0]}),
        .b({step_seen[1], fiducial_seen[1], marker_seen[1], flow_seen[1], off_rf_seen[1], bank_seen[1]}),
        .c({step_seen[2], fiducial_seen[2], marker_seen[2], flow_seen[2], off_rf_seen[2], bank_seen[2]}),
        .y(flags)
    );
    vote3 #(.WIDTH(BUCKET_BITS)) vote_config (
        .a(bucket_seen[0]), .b(bucket_seen[1]),
        .c(bucket_seen[2]), .y(fiducial_bucket)
    );
    vote3 #(.WIDTH($bits(acquire_state_t))) vote_state (
        .a(state_seen[0]), .b(state_seen[1]), .c(state_seen[2]), .y(state_voted)
    );

    if (WATCH) begin : watched
        tmr_disagree #(.WIDTH($bits(state_seen[0]))) watch (.copies(state_seen), .differ(repair));
    end else begin : unwatched
        assign repair = 1'b0;
    end

    always_comb begin
        inputs.fifo_step   = flags[5];
        inputs.fiducial    = flags[4];
        inputs.marker      = flags[3];
        inputs.fifo_flow   = flags[2];
        inputs.off_rf      = flags[1];
        inputs.dac_bank    = dac_bank_seen;
    end

    logic bank_target;
    logic bank_target_last;

    assign bank_target = flags[0];

    // The fiducial bucket changes only while muted, so it is registered after
    // its vote and its offsets and flags once more, to keep adders and wide
    // compares out of the step. The marker grace ends at the bucket
    // fiducial_bucket + 1 + MARKER_GRACE, and grace_minus2 and grace_minus3 lie
    // two and three buckets before it.
    logic [BUCKET_BITS-1:0] fiducial_held;
    logic [BUCKET_BITS-1:0] fiducial_plus2;
    logic [BUCKET_BITS-1:0] fiducial_plus3;
    logic [BUCKET_BITS-1:0] fiducial_minus1;
    logic [BUCKET_BITS-1:0] fiducial_minus2;
    logic                   fiducial_first;
    logic                   fiducial_second;
    logic                   fiducial_last_bucket;
    logic                   plus2_end;
    logic                   plus2_last;
    logic                   plus3_end;
    logic                   plus3_last;
    logic [BUCKET_BITS-1:0] grace_minus2;
    logic [BUCKET_BITS-1:0] grace_minus3;
    logic                   grace_end_zero;
    logic                   grace_end_one;
    logic                   grace_next_one;

    always_ff @(posedge clk_bunch or posedge bunch_reset) begin
        if (bunch_reset) begin
            fiducial_held        <= '0;
            fiducial_plus2       <= BUCKET_BITS'(2);
            fiducial_plus3       <= BUCKET_BITS'(3);
            fiducial_minus1      <= LAST_BUCKET;
            fiducial_minus2      <= LAST_BUCKET - 1'b1;
            fiducial_first       <= 1'b1;
            fiducial_second      <= 1'b0;
            fiducial_last_bucket <= 1'b0;
            plus2_end            <= 1'b0;
            plus2_last           <= 1'b0;
            plus3_end            <= 1'b0;
            plus3_last           <= 1'b0;
            grace_minus2         <= BUCKET_BITS'(MARKER_GRACE - 1);
            grace_minus3         <= BUCKET_BITS'(MARKER_GRACE - 2);
            grace_end_zero       <= 1'b0;
            grace_end_one        <= 1'b0;
            grace_next_one       <= 1'b0;
        end else begin
            fiducial_held        <= fiducial_bucket;
            fiducial_plus2       <= bucket_add(fiducial_held, 2'd2);
            fiducial_plus3       <= bucket_add(fiducial_held, 2'd3);
            fiducial_minus1      <= (fiducial_held == '0) ? LAST_BUCKET : fiducial_held - 1'b1;
            fiducial_minus2      <= (fiducial_held < BUCKET_BITS'(2))
                                    ? fiducial_held + BUCKET_BITS'(BUCKETS - 2)
                                    : fiducial_held - BUCKET_BITS'(2);
            fiducial_first       <= (fiducial_held == '0);
            fiducial_second      <= (fiducial_held == BUCKET_BITS'(1));
            fiducial_last_bucket <= (fiducial_held == LAST_BUCKET);
            plus2_end            <= (fiducial_held == LAST_BUCKET - BUCKET_BITS'(3));
            plus2_last           <= (fiducial_held == LAST_BUCKET - BUCKET_BITS'(2));
            plus3_end            <= (fiducial_held == LAST_BUCKET - BUCKET_BITS'(4));
            plus3_last           <= (fiducial_held == LAST_BUCKET - BUCKET_BITS'(3));
            grace_minus2         <= bucket_add(fiducial_held, 2'(MARKER_GRACE - 1));
            grace_minus3         <= bucket_add(fiducial_held, 2'(MARKER_GRACE - 2));
            grace_end_zero       <= (fiducial_held == BUCKET_BITS'(BUCKETS - 1 - MARKER_GRACE));
            grace_end_one        <= (fiducial_held == BUCKET_BITS'(BUCKETS - MARKER_GRACE));
            grace_next_one       <= (fiducial_held == BUCKET_BITS'(BUCKETS + 1 - MARKER_GRACE));
        end
    end

    // advance the registered vote by the two cycles it lags
    always_ff @(posedge clk_bunch or posedge bunch_reset) begin
        if (bunch_reset) begin
            inputs_last      <= '0;
            bank_target_last <= 1'b0;
        end else begin
            inputs_last      <= inputs;
            bank_target_last <= bank_target;
        end
    end

    // The second step starts from the first step's label and since_fiducial,
    // so its compares are taken on the vote with the constants moved by one.
    // The flags for the next state are found the same way, two ahead.
    acquire_state_t voted;
    acquire_state_t first;
    acquire_state_t second;
    acquire_state_t [ACQUIRE_PHASES-1:0] entered;
    acquire_state_t [ACQUIRE_PHASES-1:0] from_phase;
    logic           marker_pending;
    acquire_inputs_t inputs_second;
    logic           step_fault;
    step_hints_t    first_hints;
    step_hints_t    second_hints;
    logic           first_reset;
    logic           first_load;
    logic           first_restart;
    logic           first_searches;
    logic           second_load;
    logic           second_restart;
    logic           first_wraps;
    logic           second_wraps;
    logic           first_bank;
    logic           second_bank_load;
    logic           bucket_end;
    logic           bucket_last;
    acquire_state_t next;

    always_comb begin
        voted = state_voted;

        // an empty phase resets the state in the first step
        first_reset   = voted.phase == '0;
        first_load    = voted.phase[ACQUIRE_SEARCH] && !voted.phase[ACQUIRE_CLEAR]
                        && inputs_last.marker;
        first_restart = first_reset || (inputs_last.fiducial && !voted.fiducial_last);

        first_hints.at_fiducial  = voted.at_fiducial_plus1 && !voted.label_loaded;
        first_hints.grace_over   = voted.at_grace_end && !voted.label_loaded;
        first_hints.since_early  = voted.since_early;
        first_hints.since_late   = voted.since_late;
        first_hints.startup_done = voted.startup_done;
        first_hints.hold_cycles  = hold_count(voted.since_fiducial[3:0], 0);

        second_hints.at_fiducial  = first_reset ? fiducial_last_bucket
                                                : !first_load && !voted.label_loaded
                                                  && voted.at_fiducial_bucket;
        second_hints.grace_over   = first_reset ? grace_end_zero
                                                : !first_load && !voted.label_loaded
                                                  && voted.at_grace_end_next;
        second_hints.since_early  = first_restart || voted.since_early_next;
        second_hints.since_late   = !first_restart && voted.since_late_next;
        second_hints.startup_done = !first_reset && voted.startup_done_next;
        second_hints.hold_cycles  = first_restart ? COUNT_SPAN'(1) << (COUNT_SPAN - 1)
                                                  : hold_count(voted.since_fiducial[3:0], 1);

        // The second step leaves out the FIFO level step. The first step of
        // the next cycle redoes the same step with it, so a step reaches the
        // state one cycle later and keeps the second step short.
        inputs_second           = inputs;
        inputs_second.fifo_step = 1'b0;

        first = advance(voted, inputs_last, first_hints);

        // The second step is worked out once for each phase that the first
        // step can end in, from copies of the first step's counters that are
        // valid only in that phase and come straight from the vote. The
        // first step's phase then only selects, which keeps it off the long
        // path through both steps.
        for (int phase = 0; phase < ACQUIRE_PHASES; phase++) begin
            entered[phase]       = first;
            entered[phase].phase = ACQUIRE_PHASES'(1) << phase;
        end

        entered[ACQUIRE_CLEAR].count = (voted.phase[ACQUIRE_CLEAR] && !inputs_last.off_rf)
                                       ? (first_hints.startup_done ? count_up(voted.count)
                                                                   : voted.count)
                                       : COUNT_ZERO;
        entered[ACQUIRE_CLEAR].turns = first_reset ? TURNS_ZERO : voted.turns;

        entered[ACQUIRE_SEARCH].count = COUNT_ZERO;
        entered[ACQUIRE_SEARCH].turns = voted.turns;
        entered[ACQUIRE_SEARCH].ready = !voted.phase[ACQUIRE_CLEAR] && voted.ready
                                        && (voted.phase[ACQUIRE_SEARCH] || voted.phase[ACQUIRE_HOLD]);
        entered[ACQUIRE_SEARCH].marker_due = 1'b0;

        entered[ACQUIRE_HOLD].count = voted.phase[ACQUIRE_SEARCH] ? first_hints.hold_cycles
                                                                  : count_down(voted.count);
        entered[ACQUIRE_HOLD].turns = voted.turns;
        entered[ACQUIRE_HOLD].ready = voted.ready;
        entered[ACQUIRE_HOLD].marker_due = 1'b0;

        marker_pending = !inputs_last.marker
                         && (first_hints.at_fiducial || voted.marker_due);

        entered[ACQUIRE_CONFIRM].count = COUNT_ZERO;
        entered[ACQUIRE_CONFIRM].turns = voted.phase[ACQUIRE_SEARCH] ? TURNS_ZERO
                                         : inputs_last.marker ? turns_up(voted.turns)
                                                              : voted.turns;
        entered[ACQUIRE_CONFIRM].ready = voted.ready;
        entered[ACQUIRE_CONFIRM].marker_due = marker_pending;

        entered[ACQUIRE_TRACK].count = COUNT_ZERO;
        entered[ACQUIRE_TRACK].turns = voted.phase[ACQUIRE_CONFIRM] ? TURNS_ZERO
                                       : (inputs_last.marker && !voted.ready) ? turns_up(voted.turns)
                                                                              : voted.turns;
        entered[ACQUIRE_TRACK].ready = voted.ready
                                       || (!voted.phase[ACQUIRE_CONFIRM] && inputs_last.marker
                                           && voted.turns[READY_TURNS-1]);
        entered[ACQUIRE_TRACK].marker_due = marker_pending;

        second = '0;
        for (int phase = 0; phase < ACQUIRE_PHASES; phase++) begin
            from_phase[phase] = advance(entered[phase], inputs_second, second_hints);
            if (first.phase[phase]) second = second | from_phase[phase];
        end

        // latency fault of a level step, not yet reported by the cycle before
        step_fault = first.latency_fault
                     && !(inputs_last.marker && (first_hints.since_early || first_hints.since_late));

        // The first step's move to SEARCH, written out flat because the label
        // load waits for it (same order of phases as in advance)
        first_searches = !inputs_last.off_rf && (
            voted.phase[ACQUIRE_CLEAR]
                ? first_hints.startup_done && voted.count[FIFO_CLEAR_CYCLES-1]
            : voted.phase[ACQUIRE_SEARCH]
                ? !inputs_last.marker
            : voted.phase[ACQUIRE_HOLD]
                ? voted.count[0]
            : (voted.phase[ACQUIRE_CONFIRM] || voted.phase[ACQUIRE_TRACK])
                && !(voted.phase[ACQUIRE_TRACK] && inputs_last.fifo_flow)
                && !inputs_last.fifo_step
                && !first_hints.at_fiducial
                && (inputs_last.marker ? !(first_hints.since_early || first_hints.since_late)
                                       : voted.marker_due && first_hints.grace_over));
        second_load = first_searches && inputs.marker;

        // label over both steps, the bank taken at a turn boundary or early after reset
        bucket_end   = voted.label_loaded ? plus2_end : voted.at_turn_end;
        bucket_last  = voted.label_loaded ? plus2_last : voted.at_last_bucket;
        first_wraps  = !first_reset && bucket_last;
        second_wraps = first_reset ? 1'b0 : first_load ? plus2_last : bucket_end;
        first_bank   = first_reset ? 1'b0
                     : (first_wraps || voted.startup < 6'(BANK_LOAD_CYCLES)) ? bank_target_last
                                                                             : voted.label.bank;
        second_bank_load = first_reset || second_wraps
                           || voted.startup < 6'(BANK_LOAD_CYCLES - 1);

        next = second;
        next.label_loaded  = second_load;
        next.latency_fault = second.latency_fault || step_fault;

        if (first_reset)
            next.startup = 6'd1;
        else if (voted.startup >= 6'(STARTUP_CYCLES - 2))
            next.startup = 6'(STARTUP_CYCLES);
        else
            next.startup = voted.startup + 6'd2;
        next.startup_done      = !first_reset && voted.startup >= 6'(STARTUP_CYCLES - 2);
        next.startup_done_next = !first_reset && voted.startup >= 6'(STARTUP_CYCLES - 3);

        next.label.bank = second_bank_load ? bank_target : first_bank;
        next.label.turn = (first_reset ? '0 : voted.label.turn)
                          + TURN_BITS'({first_wraps && second_wraps, first_wraps != second_wraps});
        if (second_load)
            next.label.bucket = fiducial_plus2;
        else if (first_reset)
            next.label.bucket = BUCKET_BITS'(1);
        else if (first_load)
            next.label.bucket = fiducial_plus3;
        else if (bucket_end)
            next.label.bucket = '0;
        else if (bucket_last)
            next.label.bucket = BUCKET_BITS'(1);
        else
            next.label.bucket = voted.label.bucket + BUCKET_BITS'(2);

        // The new label against the fiducial bucket, the bucket after it and
        // the end of the turn. A label loaded in the second step is left to
        // label_loaded, which keeps the marker decision out of these compares.
        if (first_load) begin
            next.at_fiducial_plus1  = 1'b0;
            next.at_fiducial_bucket = 1'b0;
            next.at_turn_end        = plus3_end;
            next.at_last_bucket     = plus3_last;
            next.at_grace_end       = 1'b0;
            next.at_grace_end_next  = 1'b0;
        end else if (first_reset) begin
            next.at_fiducial_plus1  = fiducial_first;
            next.at_fiducial_bucket = fiducial_second;
            next.at_turn_end        = 1'b0;
            next.at_last_bucket     = 1'b0;
            next.at_grace_end       = grace_end_one;
            next.at_grace_end_next  = grace_next_one;
        end else begin
            next.at_fiducial_plus1  = voted.label.bucket == fiducial_minus1;
            next.at_fiducial_bucket = voted.label.bucket == fiducial_minus2;
            next.at_turn_end        = voted.label.bucket == LAST_BUCKET - BUCKET_BITS'(3);
            next.at_last_bucket     = voted.label.bucket == LAST_BUCKET - BUCKET_BITS'(2);
            next.at_grace_end       = voted.label.bucket == grace_minus2;
            next.at_grace_end_next  = voted.label.bucket == grace_minus3;
        end

        // cycles since the bunch-domain fiducial, and its compares
        second_restart = inputs.fiducial && !(first_reset ? 1'b0 : inputs_last.fiducial);
        if (second_restart)
            next.since_fiducial = '0;
        else if (first_restart)
            next.since_fiducial = 10'd1;
        else if (voted.since_fiducial >= 10'(1021))
            next.since_fiducial = '1;
        else
            next.since_fiducial = voted.since_fiducial + 10'd2;

        if (second_restart || first_restart) begin
            next.since_early      = 1'b1;
            next.since_late       = 1'b0;
            next.since_early_next = 1'b1;
            next.since_late_next  = 1'b0;
        end else begin
            next.since_early      = voted.since_fiducial < DELTA - 10'd2;
            next.since_late       = voted.since_fiducial > DELTA - 10'd2;
            next.since_early_next = voted.since_fiducial < DELTA - 10'd3;
            next.since_late_next  = voted.since_fiducial > DELTA - 10'd3;
        end
    end

    // The label drives the front-end table address, so the state has a
    // synchronous reset.
    always_ff @(posedge clk_bunch) begin
        if (bunch_reset) state <= RESET_STATE;
        else             state <= next;
    end

endmodule
