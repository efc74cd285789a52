// Reference switch between the RF and the LO PLL's 100 MHz
module lfb_reference_switch (
    input  logic       clk_control,
    input  logic       control_reset,
    input  logic       control_power_on_reset,
    input  logic [2:0] rf_lost_copies,
    input  logic       rf_pll_lock,
    output logic [2:0] on_lo_copies,
    output logic [2:0] rf_fault_copies,
    output logic [2:0] off_rf_copies,
    output logic [2:0] pll_fault_copies,
    output logic [2:0] pll_locked_copies,
    output logic [2:0] settled_copies,
    output logic       reference_on_lo,
    output logic       bunch_hold,
    output logic [2:0] coefficient_stop_copies,
    output logic [2:0] coefficient_hold_copies
);

    import lfb_timing_pkg::*;

    switch_state_t [2:0] state_copies;
    logic          [2:0] hold_bunch_copies;

    lfb_reference_switch_copy copy_a (
        .clk_control, .control_reset, .control_power_on_reset, .rf_lost(rf_lost_copies[0]),
        .rf_pll_lock, .state_copies, .state(state_copies[0]), .rf_fault(rf_fault_copies[0]),
        .off_rf(off_rf_copies[0]), .pll_fault(pll_fault_copies[0]),
        .pll_locked(pll_locked_copies[0]), .settled(settled_copies[0]),
        .coefficient_hold(coefficient_hold_copies[0])
    );
    lfb_reference_switch_copy copy_b (
        .clk_control, .control_reset, .control_power_on_reset, .rf_lost(rf_lost_copies[1]),
        .rf_pll_lock, .state_copies, .state(state_copies[1]), .rf_fault(rf_fault_copies[1]),
        .off_rf(off_rf_copies[1]), .pll_fault(pll_fault_copies[1]),
        .pll_locked(pll_locked_copies[1]), .settled(settled_copies[1]),
        .coefficient_hold(coefficient_hold_copies[1])
    );
    lfb_reference_switch_copy copy_c (
        .clk_control, .control_reset, .control_power_on_reset, .rf_lost(rf_lost_copies[2]),
        .rf_pll_lock, .state_copies, .state(state_copies[2]), .rf_fault(rf_fault_copies[2]),
        .off_rf(off_rf_copies[2]), .pll_fault(pll_fault_copies[2]),
        .pll_locked(pll_locked_copies[2]), .settled(settled_copies[2]),
        .coefficient_hold(coefficient_hold_copies[2])
    );

    for (genvar i = 0; i < 3; i++) begin : copy_outputs
        assign on_lo_copies[i]      = state_copies[i].on_lo;
        assign hold_bunch_copies[i] = state_copies[i].hold_bunch;

        // The register bank stops issuing coefficient requests from the mute
        // phase on, four control cycles before the units' hold rises, so a
        // write already on its way is taken by every copy before any of them
        // sees the hold.
        assign coefficient_stop_copies[i] = rf_fault_copies[i];
    end

    // voted in the LUT in front of the DCSC and the reset synchronizer
    vote3 #(.WIDTH(1)) vote_select (
        .a(on_lo_copies[0]), .b(on_lo_copies[1]), .c(on_lo_copies[2]), .y(reference_on_lo)
    );
    vote3 #(.WIDTH(1)) vote_hold (
        .a(hold_bunch_copies[0]), .b(hold_bunch_copies[1]), .c(hold_bunch_copies[2]), .y(bunch_hold)
    );

endmodule

(* keep_hierarchy *)
module lfb_reference_switch_copy (
    input  logic                                 clk_control,
    input  logic                                 control_reset,
    input  logic                                 control_power_on_reset,
    input  logic                                 rf_lost,
    input  logic                                 rf_pll_lock,
    input  lfb_timing_pkg::switch_state_t [2:0]  state_copies,
    output lfb_timing_pkg::switch_state_t        state,
    output logic                                 rf_fault,
    output logic                                 off_rf,
    output logic                                 pll_fault,
    output logic                                 pll_locked,
    output logic                                 settled,
    output logic                                 coefficient_hold
);

    import lfb_timing_pkg::*;

    localparam switch_state_t RESET_STATE = '0;

    function automatic switch_state_t advance(switch_state_t s, logic lost, logic locked);
        switch_state_t n = s;

        if (!locked)
            n.lock_age = '0;
        else if (s.lock_age != '1)
            n.lock_age = s.lock_age + 1'b1;

        case (s.phase)
            // The select and the hold survive a control reset, so the
            // sequence resumes from them once the monitor has settled.
            SWITCH_START: begin
                n.timer = s.timer + 1'b1;
                if (s.timer == 16'(START_CYCLES - 1)) begin
                    n.timer = '0;
                    if (s.on_lo)
                        n.phase = SWITCH_ON_LO;
                    else if (lost)
                        n.phase = SWITCH_MUTE;
                    else if (s.hold_bunch)
                        n.phase = SWITCH_RELOCK;
                    else
                        n.phase = SWITCH_RUN;
                end
            end
            SWITCH_RUN: begin
                if (lost) begin
                    n.phase = SWITCH_MUTE;
                    n.timer = '0;
                end
            end
            SWITCH_MUTE: begin
                n.timer = s.timer + 1'b1;
                if (s.timer == 16'(MUTE_SETTLE_CYCLES - QUIET_CYCLES - 1))
                    n.hold_bunch = 1'b1;
                if (s.timer == 16'(MUTE_SETTLE_CYCLES - 1)) begin
                    n.phase = SWITCH_ON_LO;
                    n.timer = '0;
                    n.on_lo = 1'b1;
                    n.quiet = 3'(QUIET_CYCLES);
                end
            end
            SWITCH_ON_LO: begin
                if (s.quiet != '0) n.quiet = s.quiet - 1'b1;
                if (lost) begin
                    n.timer = '0;
                end else if (s.timer == 16'(RF_STEADY_CYCLES - 1)) begin
                    n.phase      = SWITCH_RELOCK;
                    n.timer      = '0;
                    n.on_lo      = 1'b0;
                    n.hold_bunch = 1'b1;
                end else begin
                    n.timer = s.timer + 1'b1;
                end
                // The bunch domain is held around both switches of the
                // reference, so the block RAM ports are shut before the clock
                // can glitch. The new quiet count and timer are judged from
                // the current ones, which keeps the increment out of the compare.
                if (n.phase == SWITCH_ON_LO)
                    n.hold_bunch = (s.quiet > 3'd1)
                                   || (!lost && s.timer >= 16'(RF_STEADY_CYCLES - QUIET_CYCLES - 1));
            end
            SWITCH_RELOCK: begin
                if (s.timer != '1) n.timer = s.timer + 1'b1;
                if (lost) begin
                    n.phase = SWITCH_MUTE;
                    n.timer = '0;
                end else if (s.timer >= 16'(RELOCK_MIN_CYCLES - 1)
                             && s.lock_age >= 11'(LOCK_STEADY_CYCLES)) begin
                    n.phase      = SWITCH_RUN;
                    n.timer      = '0;
                    n.hold_bunch = 1'b0;
                end
            end
            default: n = RESET_STATE;
        endcase

        return n;
    endfunction

    // lock synchronizer
    logic [1:0] lock_taps;

    always_ff @(posedge clk_control or posedge control_reset) begin
        if (control_reset) lock_taps <= '0;
        else               lock_taps <= {lock_taps[0], rf_pll_lock};
    end

    assign pll_locked = lock_taps[1];

    // voted loop
    switch_state_t voted;
    switch_state_t next;
    switch_state_t progress;
    logic          on_lo;
    logic          hold_bunch;

    vote3 #(.WIDTH($bits(switch_state_t))) vote (
        .a(state_copies[0]), .b(state_copies[1]), .c(state_copies[2]), .y(voted)
    );

    assign next = advance(voted, rf_lost, pll_locked);

    always_ff @(posedge clk_control or posedge control_reset) begin
        if (control_reset) progress <= RESET_STATE;
        else               progress <= next;
    end

    // select and hold, cleared by the power-on reset only
    always_ff @(posedge clk_control or posedge control_power_on_reset) begin
        if (control_power_on_reset) begin
            on_lo      <= 1'b0;
            hold_bunch <= 1'b0;
        end else if (!control_reset) begin
            on_lo      <= next.on_lo;
            hold_bunch <= next.hold_bunch;
        end
    end

    // Coefficient hold, around each switch of the reference until the RF PLL
    // has locked again, and in reset, whose state is START. On the LO it falls
    // once the PLL has locked, so the sweeps repair during a long outage. It
    // is registered because it enters the bunch domain through synchronizers.
    always_ff @(posedge clk_control or posedge control_reset) begin
        if (control_reset) coefficient_hold <= 1'b1;
        else               coefficient_hold <= next.hold_bunch
                                               || next.phase == SWITCH_START || next.phase == SWITCH_RELOCK
                                               || (next.phase == SWITCH_ON_LO
                                                   && next.lock_age < 11'(LOCK_STEADY_CYCLES));
    end

    always_comb begin
        state            = progress;
        state.on_lo      = on_lo;
        state.hold_bunch = hold_bunch;
    end

    // The unlock cause is stretched past the end of the bunch reset, because
    // the top holds the bunch domain in reset while the PLL is unlocked and
    // the cause would otherwise never be latched there.
    assign rf_fault  = (state.phase != SWITCH_RUN);
    assign off_rf    = (state.phase != SWITCH_RUN) && !(state.phase == SWITCH_START && !state.on_lo);
    assign settled   = (state.phase != SWITCH_START);
    assign pll_fault = (state.lock_age < 11'(PLL_FAULT_CYCLES));

endmodule
