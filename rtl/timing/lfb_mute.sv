// Mute latch, latched causes and the mute-event count, three copies.
// Each copy registers all three states and the three copies of its inputs,
// and rebuilds its next state from the registered vote in two steps, as the
// library counter does. The first step replays the previous cycle's second
// step from registered results (cause, count rise, arm accept), so only the
// newest step is computed from the vote of the live inputs.
module lfb_mute (
    input  logic                                            clk_bunch,
    input  logic [2:0]                                      bunch_reset_copies,
    input  logic                                            bunch_power_on_reset,
    input  logic [2:0][lfb_pkg::CAUSES-1:0]                 cause_copies,
    input  logic [2:0]                                      host_toggle_copies,
    input  logic [2:0]                                      arm_toggle_copies,
    input  logic [2:0][lfb_timing_pkg::MUTE_COUNT_BITS-1:0] arm_value_copies,
    input  logic [2:0]                                      ready_copies,
    output lfb_timing_pkg::mute_state_t [2:0]               state_copies,
    output logic [2:0][lfb_timing_pkg::MUTE_COUNT_BITS-1:0] count_gray_copies,
    output logic                                            repair
);

    import lfb_timing_pkg::*;

    mute_inputs_t [2:0] input_copies;

    for (genvar i = 0; i < 3; i++) begin : gather
        assign input_copies[i] = {cause_copies[i], host_toggle_copies[i], arm_toggle_copies[i],
                                  arm_value_copies[i], ready_copies[i]};
    end

    lfb_mute_copy #(.WATCH(1'b1)) copy_a (
        .clk_bunch, .bunch_reset(bunch_reset_copies[0]), .bunch_power_on_reset,
        .input_copies, .state_copies, .state(state_copies[0]), .count_gray(count_gray_copies[0]),
        .repair
    );
    lfb_mute_copy copy_b (
        .clk_bunch, .bunch_reset(bunch_reset_copies[1]), .bunch_power_on_reset,
        .input_copies, .state_copies, .state(state_copies[1]), .count_gray(count_gray_copies[1]),
        .repair()
    );
    lfb_mute_copy copy_c (
        .clk_bunch, .bunch_reset(bunch_reset_copies[2]), .bunch_power_on_reset,
        .input_copies, .state_copies, .state(state_copies[2]), .count_gray(count_gray_copies[2]),
        .repair()
    );

endmodule

(* keep_hierarchy *)
module lfb_mute_copy #(
    parameter bit WATCH = 1'b0
) (
    input  logic                                       clk_bunch,
    input  logic                                       bunch_reset,
    input  logic                                       bunch_power_on_reset,
    input  lfb_timing_pkg::mute_inputs_t [2:0]         input_copies,
    input  lfb_timing_pkg::mute_state_t [2:0]          state_copies,
    output lfb_timing_pkg::mute_state_t                state,
    output logic [lfb_timing_pkg::MUTE_COUNT_BITS-1:0] count_gray,
    output logic                                       repair
);

    import lfb_pkg::*;
    import lfb_timing_pkg::*;

    localparam logic [3:0] MUTE_STARTUP = 4'd15;

    // inputs and peer states registered per copy
    mute_inputs_t [2:0] inputs_seen;
    mute_state_t  [2:0] state_seen;

    always_ff @(posedge clk_bunch or posedge bunch_power_on_reset) begin
        if (bunch_power_on_reset) begin
            inputs_seen <= '0;
            state_seen  <= '0;
        end else begin
            inputs_seen <= input_copies;
            state_seen  <= state_copies;
        end
    end

    mute_inputs_t inputs;
    mute_state_t  state_voted;

    // own state
    logic [CAUSES-1:0]          latched;
    logic [MUTE_COUNT_BITS-1:0] count;
    logic                       mute;
    logic [3:0]                 startup;

    vote3 #(.WIDTH($bits(mute_inputs_t))) vote_inputs (
        .a(inputs_seen[0]), .b(inputs_seen[1]), .c(inputs_seen[2]), .y(inputs)
    );
    vote3 #(.WIDTH($bits(mute_state_t))) vote_state (
        .a(state_seen[0]), .b(state_seen[1]), .c(state_seen[2]), .y(state_voted)
    );

    if (WATCH) begin : watched
        tmr_disagree #(.WIDTH($bits(state_seen[0]))) watch (.copies(state_seen), .differ(repair));
    end else begin : unwatched
        assign repair = 1'b0;
    end

    // The vote is two steps behind the next state. Step one replays the last
    // cycle's second step from the registered results below, and step two
    // takes the newest inputs.
    logic                       host_toggle_last;
    logic                       arm_toggle_last;
    logic                       arm_toggle_before;
    logic [CAUSES-1:0]          step_cause;
    logic                       step_rise;
    logic                       step_rise_before;
    logic                       step_accept;
    logic                       started;
    logic                       arm_distance_small;
    logic [1:0]                 arm_distance_low;

    // step one
    logic [CAUSES-1:0] latched_replayed;
    logic              mute_replayed;

    assign latched_replayed = step_accept ? '0 : (state_voted.latched | step_cause);
    assign mute_replayed    = step_accept ? 1'b0 : (state_voted.mute | (|step_cause));

    // step two
    logic [CAUSES-1:0] cause;
    logic              rise;
    logic              arm_edge;
    logic              count_match;
    logic              accept;

    always_comb begin
        cause             = inputs.cause;
        cause[CAUSE_HOST] = started & (inputs.host_toggle != host_toggle_last);
    end

    assign rise = |(cause & ~step_cause);

    // The arm is taken one cycle after its toggle is seen. Its value has then
    // settled for a cycle, so its distance to the count of two cycles ago is
    // registered, and only the rises since are compared here.
    assign arm_edge    = started & (arm_toggle_last != arm_toggle_before);
    assign count_match = arm_distance_small
                         && arm_distance_low == {step_rise_before & step_rise,
                                                 step_rise_before ^ step_rise};
    assign accept      = arm_edge && count_match && inputs.ready && cause == '0;

    mute_state_t next;

    always_comb begin
        next.startup = (state_voted.startup >= MUTE_STARTUP - 4'd2)
                       ? MUTE_STARTUP : state_voted.startup + 4'd2;
        next.count   = state_voted.count + MUTE_COUNT_BITS'(step_rise) + MUTE_COUNT_BITS'(rise);
        next.latched = accept ? '0 : (latched_replayed | cause);
        next.mute    = accept ? 1'b0 : (mute_replayed | (|cause));
    end

    logic [MUTE_COUNT_BITS-1:0] arm_difference;

    assign arm_difference = inputs.arm_value - state_voted.count;

    always_ff @(posedge clk_bunch or posedge bunch_power_on_reset) begin
        if (bunch_power_on_reset) begin
            host_toggle_last   <= 1'b0;
            arm_toggle_last    <= 1'b0;
            arm_toggle_before  <= 1'b0;
            step_cause         <= '0;
            step_rise          <= 1'b0;
            step_rise_before   <= 1'b0;
            step_accept        <= 1'b0;
            started            <= 1'b0;
            arm_distance_small <= 1'b0;
            arm_distance_low   <= '0;
        end else begin
            host_toggle_last   <= inputs.host_toggle;
            arm_toggle_last    <= inputs.arm_toggle;
            arm_toggle_before  <= arm_toggle_last;
            step_cause         <= cause;
            step_rise          <= rise;
            step_rise_before   <= step_rise;
            step_accept        <= accept;
            // toggles that changed during a reset are absorbed, not replayed
            started            <= (startup >= MUTE_STARTUP - 4'd1);
            arm_distance_small <= (arm_difference[MUTE_COUNT_BITS-1:2] == '0);
            arm_distance_low   <= arm_difference[1:0];
        end
    end

    // count and causes survive a bunch reset
    always_ff @(posedge clk_bunch or posedge bunch_power_on_reset) begin
        if (bunch_power_on_reset) begin
            latched    <= '0;
            count      <= '0;
            count_gray <= '0;
        end else begin
            latched    <= next.latched;
            count      <= next.count;
            count_gray <= next.count ^ (next.count >> 1);
        end
    end

    // a bunch reset sets the mute at once
    always_ff @(posedge clk_bunch or posedge bunch_reset) begin
        if (bunch_reset) begin
            mute    <= 1'b1;
            startup <= '0;
        end else begin
            mute    <= next.mute;
            startup <= next.startup;
        end
    end

    assign state = {latched, count, mute, startup};

endmodule
