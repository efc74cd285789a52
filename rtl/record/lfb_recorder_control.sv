// Control-domain part of the recorder: the two configuration registers, and
// every other request forwarded to the sdram side and answered from there.
module lfb_recorder_control
    import lfb_recorder_pkg::*;
(
    input  logic                      clk,
    input  logic [2:0]                reset_copies,
    input  logic [2:0]                power_on_reset_copies,

    input  logic [2:0]                request_copies,
    input  recorder_request_t         request,
    output logic                      request_busy,
    output logic                      response_done,
    output recorder_response_t        response,
    input  logic [2:0]                running_copies,

    output logic [2:0]                forward_copies,
    output sdram_request_t            forward,
    input  logic                      forward_ready,
    input  logic                      forward_done,
    input  recorder_response_t        forward_response
);

    control_config_t [2:0] config_copies;
    control_state_t  [2:0] state_copies;
    control_config_t       config_voted;
    control_state_t        state_voted;
    logic                  running;

    vote3 #(.WIDTH($bits(control_config_t))) vote_config (
        .a(config_copies[0]), .b(config_copies[1]), .c(config_copies[2]), .y(config_voted)
    );
    vote3 #(.WIDTH($bits(control_state_t))) vote_state (
        .a(state_copies[0]), .b(state_copies[1]), .c(state_copies[2]), .y(state_voted)
    );
    vote3 #(.WIDTH(1)) vote_running (
        .a(running_copies[0]), .b(running_copies[1]), .c(running_copies[2]), .y(running)
    );

    lfb_recorder_control_copy copy_a (
        .clk, .reset(reset_copies[0]), .power_on_reset(power_on_reset_copies[0]),
        .request_strobe(request_copies[0]), .request, .running, .forward_ready, .forward_done,
        .forward_response, .config_voted, .state_voted, .config_copy(config_copies[0]),
        .state(state_copies[0]), .forward_strobe(forward_copies[0])
    );
    lfb_recorder_control_copy copy_b (
        .clk, .reset(reset_copies[1]), .power_on_reset(power_on_reset_copies[1]),
        .request_strobe(request_copies[1]), .request, .running, .forward_ready, .forward_done,
        .forward_response, .config_voted, .state_voted, .config_copy(config_copies[1]),
        .state(state_copies[1]), .forward_strobe(forward_copies[1])
    );
    lfb_recorder_control_copy copy_c (
        .clk, .reset(reset_copies[2]), .power_on_reset(power_on_reset_copies[2]),
        .request_strobe(request_copies[2]), .request, .running, .forward_ready, .forward_done,
        .forward_response, .config_voted, .state_voted, .config_copy(config_copies[2]),
        .state(state_copies[2]), .forward_strobe(forward_copies[2])
    );

    assign request_busy  = state_voted.waiting;
    assign response_done = state_voted.answered;
    assign response      = state_voted.answer;

    assign forward = '{register_index: request.register_index, word: request.word,
                       post_turns: config_voted.post_turns, window: config_voted.window};

endmodule

(* keep_hierarchy *)
module lfb_recorder_control_copy
    import lfb_recorder_pkg::*;
(
    input  logic                      clk,
    input  logic                      reset,
    input  logic                      power_on_reset,
    input  logic                      request_strobe,
    input  recorder_request_t         request,
    input  logic                      running,
    input  logic                      forward_ready,
    input  logic                      forward_done,
    input  recorder_response_t        forward_response,
    input  control_config_t           config_voted,
    input  control_state_t            state_voted,
    output control_config_t           config_copy,
    output control_state_t            state,
    output logic                      forward_strobe
);

    localparam logic [31:0] LAST_TURN = 32'(RECORDER_TURNS - 1);

    logic [SLOT_BITS-1:0] post_turns;
    logic [SLOT_BITS-1:0] window;
    logic                 waiting;
    logic                 answered;
    recorder_response_t   answer;

    assign config_copy = '{post_turns: post_turns, window: window};
    assign state       = '{waiting: waiting, answered: answered, answer: answer};

    // Decode
    logic local_register;
    logic forwarded;
    logic write_refused;
    logic take;

    assign take           = request_strobe && !state_voted.waiting;
    assign local_register = request.register_index == RECORDER_POST_TURNS
                            || request.register_index == RECORDER_WINDOW;
    assign forwarded      = (request.register_index == RECORDER_STATUS && !request.write)
                            || (request.register_index == RECORDER_NEWEST && !request.write)
                            || (request.register_index == RECORDER_START && request.write)
                            || (request.register_index == RECORDER_TRIGGER && request.write)
                            || (request.register_index == RECORDER_BLOCK && !request.write);
    assign write_refused  = request.data > LAST_TURN
                            || (request.register_index == RECORDER_POST_TURNS && running);

    assign forward_strobe = take && forwarded && forward_ready;

    // Configuration, cleared only at power-on and written only while this
    // copy's own reset is low
    always_ff @(posedge clk or posedge power_on_reset) begin
        if (power_on_reset) begin
            post_turns <= '0;
            window     <= '0;
        end else begin
            post_turns <= config_voted.post_turns;
            window     <= config_voted.window;
            if (!reset && take && local_register && request.write && !write_refused) begin
                if (request.register_index == RECORDER_POST_TURNS) post_turns <= SLOT_BITS'(request.data);
                else                                               window     <= SLOT_BITS'(request.data);
            end
        end
    end

    // Answers
    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            waiting  <= 1'b0;
            answered <= 1'b0;
            answer   <= '{status: RECORDER_NOT_READY, data: '0};
        end else begin
            waiting  <= state_voted.waiting;
            answered <= 1'b0;
            answer   <= state_voted.answer;
            if (state_voted.waiting) begin
                if (forward_done) begin
                    waiting  <= 1'b0;
                    answered <= 1'b1;
                    answer   <= forward_response;
                end else if (!forward_ready) begin
                    waiting  <= 1'b0;
                    answered <= 1'b1;
                    answer   <= '{status: RECORDER_NOT_READY, data: '0};
                end
            end else if (take) begin
                answered <= !forwarded || !forward_ready;
                waiting  <= forwarded && forward_ready;
                if (forwarded) begin
                    answer <= '{status: RECORDER_NOT_READY, data: '0};
                end else if (!local_register) begin
                    answer <= '{status: RECORDER_REFUSED, data: '0};
                end else if (request.write) begin
                    answer <= '{status: write_refused ? RECORDER_REFUSED : RECORDER_OK, data: '0};
                end else begin
                    answer <= '{status: RECORDER_OK,
                                data: 32'(request.register_index == RECORDER_POST_TURNS
                                          ? config_voted.post_turns : config_voted.window)};
                end
            end
        end
    end

endmodule
