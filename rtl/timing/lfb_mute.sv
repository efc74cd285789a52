// Mute latch, latched causes and the mute-event count
module lfb_mute (
    input  logic                                            clk_bunch,
    input  logic                                            bunch_reset,
    input  logic                                            bunch_power_on_reset,
    input  logic [2:0][lfb_pkg::CAUSES-1:0]                 cause_copies,
    input  logic [2:0]                                      host_toggle_copies,
    input  logic [2:0]                                      arm_toggle_copies,
    input  logic [2:0][lfb_timing_pkg::MUTE_COUNT_BITS-1:0] arm_value_copies,
    input  logic [2:0]                                      ready_copies,
    output lfb_timing_pkg::mute_state_t [2:0]               state_copies,
    output logic [2:0][lfb_timing_pkg::MUTE_COUNT_BITS-1:0] count_gray_copies
);

    import lfb_timing_pkg::*;

    mute_inputs_t [2:0] input_copies;

    for (genvar i = 0; i < 3; i++) begin : gather
        assign input_copies[i] = {cause_copies[i], host_toggle_copies[i], arm_toggle_copies[i],
                                  arm_value_copies[i], ready_copies[i]};
    end

    lfb_mute_copy copy_a (
        .clk_bunch, .bunch_reset, .bunch_power_on_reset, .input_copies, .state_copies,
        .state(state_copies[0]), .count_gray(count_gray_copies[0])
    );
    lfb_mute_copy copy_b (
        .clk_bunch, .bunch_reset, .bunch_power_on_reset, .input_copies, .state_copies,
        .state(state_copies[1]), .count_gray(count_gray_copies[1])
    );
    lfb_mute_copy copy_c (
        .clk_bunch, .bunch_reset, .bunch_power_on_reset, .input_copies, .state_copies,
        .state(state_copies[2]), .count_gray(count_gray_copies[2])
    );

endmodule

(* keep_hierarchy *)
module lfb_mute_copy (
    input  logic                                       clk_bunch,
    input  logic                                       bunch_reset,
    input  logic                                       bunch_power_on_reset,
    input  lfb_timing_pkg::mute_inputs_t [2:0]         input_copies,
    input  lfb_timing_pkg::mute_state_t [2:0]          state_copies,
    output lfb_timing_pkg::mute_state_t                state,
    output logic [lfb_timing_pkg::MUTE_COUNT_BITS-1:0] count_gray
);

    import lfb_pkg::*;
    import lfb_timing_pkg::*;

    localparam logic [3:0] MUTE_STARTUP = 4'd15;

    function automatic mute_state_t advance(mute_state_t s, mute_inputs_t i);
        mute_state_t       n = s;
        logic [CAUSES-1:0] cause;
        logic              started;
        logic              accept;

        // toggles that changed during reset are absorbed, not replayed
        started = (s.startup == MUTE_STARTUP);
        if (!started) n.startup = s.startup + 1'b1;
        n.host_seen = i.host_toggle;
        n.arm_seen  = i.arm_toggle;

        cause             = i.cause;
        cause[CAUSE_HOST] = started & (i.host_toggle != s.host_seen);

        accept = started && (i.arm_toggle != s.arm_seen) && i.arm_value == s.count
                 && i.ready && cause == '0;

        n.cause_last = cause;
        n.count      = s.count + MUTE_COUNT_BITS'(|(cause & ~s.cause_last));
        n.latched    = accept ? '0 : (s.latched | cause);
        n.mute       = accept ? 1'b0 : (s.mute | (|cause));
        return n;
    endfunction

    // inputs and peer states registered per copy
    mute_inputs_t [2:0] inputs_seen;
    mute_state_t  [2:0] state_seen;
    mute_inputs_t       inputs;
    mute_inputs_t       inputs_last;
    mute_state_t        state_voted;
    mute_state_t        next;

    always_ff @(posedge clk_bunch or posedge bunch_power_on_reset) begin
        if (bunch_power_on_reset) begin
            inputs_seen <= '0;
            state_seen  <= '0;
            inputs_last <= '0;
        end else begin
            inputs_seen <= input_copies;
            state_seen  <= state_copies;
            inputs_last <= inputs;
        end
    end

    vote3 #(.WIDTH($bits(mute_inputs_t))) vote_inputs (
        .a(inputs_seen[0]), .b(inputs_seen[1]), .c(inputs_seen[2]), .y(inputs)
    );
    vote3 #(.WIDTH($bits(mute_state_t))) vote_state (
        .a(state_seen[0]), .b(state_seen[1]), .c(state_seen[2]), .y(state_voted)
    );

    assign next = advance(advance(state_voted, inputs_last), inputs);

    // count and causes survive a bunch reset
    logic [CAUSES-1:0]          latched;
    logic [CAUSES-1:0]          cause_last;
    logic [MUTE_COUNT_BITS-1:0] count;

    always_ff @(posedge clk_bunch or posedge bunch_power_on_reset) begin
        if (bunch_power_on_reset) begin
            latched    <= '0;
            cause_last <= '0;
            count      <= '0;
            count_gray <= '0;
        end else begin
            latched    <= next.latched;
            cause_last <= next.cause_last;
            count      <= next.count;
            count_gray <= next.count ^ (next.count >> 1);
        end
    end

    // a bunch reset sets the mute at once
    logic       mute;
    logic       arm_seen;
    logic       host_seen;
    logic [3:0] startup;

    always_ff @(posedge clk_bunch or posedge bunch_reset) begin
        if (bunch_reset) begin
            mute      <= 1'b1;
            arm_seen  <= 1'b0;
            host_seen <= 1'b0;
            startup   <= '0;
        end else begin
            mute      <= next.mute;
            arm_seen  <= next.arm_seen;
            host_seen <= next.host_seen;
            startup   <= next.startup;
        end
    end

    assign state = {latched, cause_last, count, mute, arm_seen, host_seen, startup};

endmodule
