// Bunch-side writer of the transient recorder. It waits for a rise of the
// sdram side's record enable, starts at the next bucket 0 and pushes the
// records of buckets 2p and 2p+1 as one word at every odd bucket. After a
// trigger it finishes the turn and records post_turns more whole turns, and a
// lost FIFO, an overflow or a gap in the records ends it at once.
module lfb_recorder_writer
    import lfb_pkg::*;
    import lfb_recorder_pkg::*;
(
    input  logic                         clk_bunch,
    input  logic [2:0]                   reset_copies,

    input  label_t                       record_label,
    input  logic                         record_valid,
    input  logic [15:0]                  record_value,
    input  logic [2:0]                   mute_copies,

    input  logic [2:0]                   record_enable_copies,
    input  logic [2:0]                   host_trigger_copies,
    input  logic [2:0][SLOT_BITS-1:0]    post_turns_copies,
    input  logic [2:0]                   write_ready_copies,
    input  logic [2:0]                   overflow_copies,

    output logic [2:0]                   push_copies,
    output logic [2:0]                   quiet_copies,
    output logic [2:0][31:0]             push_data_copies,
    output logic [2:0]                   active_copies,
    output logic [2:0]                   busy_copies
);

    // Record registers, one copy, rewritten every cycle
    logic        even;
    logic        first;
    logic        last;
    logic        valid;
    logic [15:0] value;

    always_ff @(posedge clk_bunch) begin
        even  <= ~record_label.bucket[0];
        first <= record_label.bucket == '0;
        last  <= record_label.bucket == BUCKET_BITS'(BUCKETS - 1);
        valid <= record_valid;
        value <= record_value;
    end

    writer_state_t [2:0]       state_copies;
    logic [2:0][SLOT_BITS-1:0] remaining_copies;

    lfb_recorder_writer_copy copy_a (
        .clk(clk_bunch), .reset(reset_copies[0]), .even, .first, .last, .valid, .value,
        .mute_copies, .record_enable(record_enable_copies[0]),
        .host_trigger(host_trigger_copies[0]), .post_turns(post_turns_copies[0]),
        .write_ready(write_ready_copies[0]), .overflow(overflow_copies[0]), .state_copies,
        .remaining_copies, .remaining(remaining_copies[0]), .state(state_copies[0]),
        .push(push_copies[0]), .quiet(quiet_copies[0]), .push_data(push_data_copies[0]),
        .active(active_copies[0]), .busy(busy_copies[0])
    );
    lfb_recorder_writer_copy copy_b (
        .clk(clk_bunch), .reset(reset_copies[1]), .even, .first, .last, .valid, .value,
        .mute_copies, .record_enable(record_enable_copies[1]),
        .host_trigger(host_trigger_copies[1]), .post_turns(post_turns_copies[1]),
        .write_ready(write_ready_copies[1]), .overflow(overflow_copies[1]), .state_copies,
        .remaining_copies, .remaining(remaining_copies[1]), .state(state_copies[1]),
        .push(push_copies[1]), .quiet(quiet_copies[1]), .push_data(push_data_copies[1]),
        .active(active_copies[1]), .busy(busy_copies[1])
    );
    lfb_recorder_writer_copy copy_c (
        .clk(clk_bunch), .reset(reset_copies[2]), .even, .first, .last, .valid, .value,
        .mute_copies, .record_enable(record_enable_copies[2]),
        .host_trigger(host_trigger_copies[2]), .post_turns(post_turns_copies[2]),
        .write_ready(write_ready_copies[2]), .overflow(overflow_copies[2]), .state_copies,
        .remaining_copies, .remaining(remaining_copies[2]), .state(state_copies[2]),
        .push(push_copies[2]), .quiet(quiet_copies[2]), .push_data(push_data_copies[2]),
        .active(active_copies[2]), .busy(busy_copies[2])
    );

endmodule

(* keep_hierarchy *)
module lfb_recorder_writer_copy
    import lfb_recorder_pkg::*;
(
    input  logic                          clk,
    input  logic                          reset,
    input  logic                          even,
    input  logic                          first,
    input  logic                          last,
    input  logic                          valid,
    input  logic [15:0]                   value,
    input  logic [2:0]                    mute_copies,
    input  logic                          record_enable,
    input  logic                          host_trigger,
    input  logic [SLOT_BITS-1:0]          post_turns,
    input  logic                          write_ready,
    input  logic                          overflow,
    input  writer_state_t [2:0]           state_copies,
    input  logic [2:0][SLOT_BITS-1:0]     remaining_copies,
    output writer_state_t                 state,
    output logic [SLOT_BITS-1:0]          remaining,
    output logic                          push,
    output logic                          quiet,
    output logic [31:0]                   push_data,
    output logic                          active,
    output logic                          busy
);

    typedef struct packed {
        logic first;
        logic last;
        logic valid;
        logic mute;
        logic record_enable;
        logic host_trigger;
        logic post_zero;
        logic write_ready;
        logic overflow;
    } writer_inputs_t;

    typedef struct packed {
        writer_state_t state;
        logic          load;
        logic          count;
    } writer_step_t;

    // enable_last starts high, so a writer leaving reset waits for the
    // enable to fall and rise again instead of joining an old run
    localparam writer_state_t  RESET_STATE  = '{phase: WRITER_IDLE, enable_last: 1'b1,
                                                default: '0};
    localparam writer_inputs_t RESET_INPUTS = '{record_enable: 1'b1, default: '0};

    // One step of the phase. The post-turn count is kept beside the state and
    // advanced in one subtraction, so a step sees it only through last_turn
    // and the hint that one turn is left.
    function automatic writer_step_t advance(writer_state_t s, writer_inputs_t i, logic one_left);
        writer_step_t n;
        logic         recording;
        logic         lost;

        n.state = s;
        n.load  = 1'b0;
        n.count = 1'b0;

        recording = s.phase == WRITER_RECORD || s.phase == WRITER_POST;
        lost      = !i.write_ready || i.overflow || !i.record_enable || (recording && !i.valid);

        n.state.enable_last = i.record_enable;
        n.state.mute_last   = i.mute;

        case (s.phase)
            WRITER_IDLE:
                if (i.record_enable && !s.enable_last && i.write_ready) n.state.phase = WRITER_WAIT;
            WRITER_WAIT:
                if (lost)                    n.state.phase = WRITER_DONE;
                else if (i.valid && i.first) n.state.phase = WRITER_RECORD;
            WRITER_RECORD:
                if (lost) begin
                    n.state.phase = WRITER_DONE;
                end else if ((i.mute && !s.mute_last) || i.host_trigger) begin
                    n.state.phase     = WRITER_POST;
                    n.state.last_turn = i.post_zero;
                    n.load            = 1'b1;
                end
            WRITER_POST:
                if (lost) begin
                    n.state.phase = WRITER_DONE;
                end else if (i.last) begin
                    if (s.last_turn) begin
                        n.state.phase = WRITER_DONE;
                    end else begin
                        n.state.last_turn = one_left;
                        n.count           = 1'b1;
                    end
                end
            default:
                if (!i.record_enable) n.state.phase = WRITER_IDLE;
        endcase
        return n;
    endfunction

    // Inputs, and every copy's state, registered here
    logic [2:0]                mute_seen;
    writer_inputs_t            inputs;
    writer_inputs_t            inputs_seen;
    logic [SLOT_BITS-1:0]      post_turns_seen;
    writer_state_t [2:0]       state_seen;
    logic [SLOT_BITS-1:0]      post_turns_less_one_seen;
    logic [2:0][SLOT_BITS-1:0] remaining_seen;
    logic [2:0][SLOT_BITS-1:0] remaining_less_one_seen;
    logic [2:0][SLOT_BITS-1:0] remaining_less_two_seen;
    writer_state_t             state_voted;
    logic [SLOT_BITS-1:0]      remaining_voted;
    logic [SLOT_BITS-1:0]      remaining_less_one_voted;
    logic [SLOT_BITS-1:0]      remaining_less_two_voted;
    writer_step_t              predicted;
    writer_step_t              next;
    logic                      one_left_predicted;
    logic [SLOT_BITS-1:0]      remaining_next;

    always_comb begin
        inputs.first         = first;
        inputs.last          = last;
        inputs.valid         = valid;
        inputs.mute          = (mute_seen[0] & mute_seen[1]) | (mute_seen[0] & mute_seen[2])
                             | (mute_seen[1] & mute_seen[2]);
        inputs.record_enable = record_enable;
        inputs.host_trigger  = host_trigger;
        inputs.post_zero     = post_turns == '0;
        inputs.write_ready   = write_ready;
        inputs.overflow      = overflow;
    end

    assign state_voted     = (state_seen[0] & state_seen[1]) | (state_seen[0] & state_seen[2])
                           | (state_seen[1] & state_seen[2]);
    assign remaining_voted = (remaining_seen[0] & remaining_seen[1]) | (remaining_seen[0] & remaining_seen[2])
                           | (remaining_seen[1] & remaining_seen[2]);

    // The decremented counts are formed before the registers and voted like
    // the count, which gives the same word whenever two copies agree, so no
    // carry chain follows the vote.
    assign remaining_less_one_voted = (remaining_less_one_seen[0] & remaining_less_one_seen[1])
                                    | (remaining_less_one_seen[0] & remaining_less_one_seen[2])
                                    | (remaining_less_one_seen[1] & remaining_less_one_seen[2]);
    assign remaining_less_two_voted = (remaining_less_two_seen[0] & remaining_less_two_seen[1])
                                    | (remaining_less_two_seen[0] & remaining_less_two_seen[2])
                                    | (remaining_less_two_seen[1] & remaining_less_two_seen[2]);
    assign predicted       = advance(state_voted, inputs_seen, remaining_voted == SLOT_BITS'(1));

    // The count as the predicted state holds it, compared without waiting
    // for the first step's subtraction
    always_comb begin
        if (predicted.load)       one_left_predicted = post_turns_seen == SLOT_BITS'(1);
        else if (predicted.count) one_left_predicted = remaining_voted == SLOT_BITS'(2);
        else                      one_left_predicted = remaining_voted == SLOT_BITS'(1);
    end

    assign next = advance(predicted.state, inputs, one_left_predicted);

    // Every result of the two steps' counts is formed from registers, so the
    // late decisions only select one.
    always_comb begin
        if (next.load)
            remaining_next = post_turns;
        else if (predicted.load)
            remaining_next = next.count ? post_turns_less_one_seen : post_turns_seen;
        else if (predicted.count && next.count)
            remaining_next = remaining_less_two_voted;
        else if (predicted.count || next.count)
            remaining_next = remaining_less_one_voted;
        else
            remaining_next = remaining_voted;
    end

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            mute_seen       <= '0;
            inputs_seen     <= RESET_INPUTS;
            post_turns_seen <= '0;
            post_turns_less_one_seen <= '0;
            state_seen      <= {3{RESET_STATE}};
            remaining_seen  <= '0;
            remaining_less_one_seen <= '0;
            remaining_less_two_seen <= '0;
            state           <= RESET_STATE;
            remaining       <= '0;
        end else begin
            mute_seen       <= mute_copies;
            inputs_seen     <= inputs;
            post_turns_seen <= post_turns;
            post_turns_less_one_seen <= post_turns - 1'b1;
            state_seen      <= state_copies;
            remaining_seen  <= remaining_copies;
            for (int k = 0; k < 3; k++) begin
                remaining_less_one_seen[k] <= remaining_copies[k] - 1'b1;
                remaining_less_two_seen[k] <= remaining_copies[k] - SLOT_BITS'(2);
            end
            state           <= next.state;
            remaining       <= remaining_next;
        end
    end

    // Pair of records
    logic [15:0] held;

    always_ff @(posedge clk) begin
        if (even) held <= value;
    end

    // A push can come only at an odd bucket while recording, so the FIFO may
    // sweep in every other cycle, whatever the inputs of the step.
    assign quiet     = !(state.phase == WRITER_RECORD || state.phase == WRITER_POST) || even;
    assign push      = !quiet && valid && write_ready;
    assign push_data = {value, held};
    assign active    = state.phase == WRITER_WAIT || state.phase == WRITER_RECORD
                       || state.phase == WRITER_POST;
    assign busy      = state.phase != WRITER_IDLE;

endmodule
