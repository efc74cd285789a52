// SDRAM controller of the transient recorder on clk_sdram. After the power-up
// sequence it refreshes every 760 cycles, writes the FIFO's words into the
// circular buffer in full-page bursts and, once the recorder has stopped,
// reads single words for the host and streams chunks of the window for long
// block reads in read bursts. Its state, counters and read addresses are in
// three copies, the state and counters repaired from the registered vote, and
// each copy delays its own pin word by the FIFO's read latency, so the vote
// meets the data at the pins.
module lfb_sdram
    import lfb_recorder_pkg::*;
(
    input  logic                          clk_sdram,
    input  logic                          reset,
    input  logic [2:0]                    reset_copies,

    input  logic [2:0]                    available_copies,
    input  logic [2:0]                    burst_ready_copies,
    input  logic [2:0]                    fifo_ready_copies,
    output logic [2:0]                    pop_copies,
    output logic [2:0]                    quiet_copies,

    input  logic [2:0]                    writer_active_copies,
    input  logic [2:0]                    writer_busy_copies,
    output logic [2:0]                    record_enable_copies,
    output logic [2:0]                    host_trigger_copies,
    output logic [2:0][SLOT_BITS-1:0]     post_turns_copies,

    input  logic                          request_strobe,
    input  sdram_request_t                request,
    output logic [2:0]                    response_copies,
    output recorder_response_t            response,
    output logic [2:0]                    running_copies,

    input  logic                          stream_strobe,
    input  stream_request_t               stream_request,
    input  logic                          stream_ready,
    output logic [2:0]                    stream_done_copies,
    output logic [2:0]                    stream_write_copies,
    output logic [2:0]                    stream_refused_copies,

    output sdram_pins_t                   pins,
    input  logic [31:0]                   read_word,

    // a copy of the controller state is being repaired
    output logic                          repair
);

    localparam int N = RECORDER_TURNS;

    // Voted state for the answers
    controller_state_t [2:0]                   state_copies;
    logic [2:0][WORD_ADDRESS_BITS-1:0]         address_copies;
    logic [2:0][POSITION_BITS-1:0]             position_copies;
    logic [2:0][SLOT_BITS-1:0]                 slot_copies;
    logic [2:0][POWER_BITS-1:0]                power_copies;
    logic [2:0][REFRESH_BITS-1:0]              refresh_copies;
    logic [2:0][STREAM_COUNT_BITS-1:0]         issued_copies;
    logic [2:0][STREAM_COUNT_BITS-1:0]         count_copies;
    controller_state_t                         state;
    logic [POSITION_BITS-1:0]                  position;
    logic [SLOT_BITS-1:0]                      slot;

    vote3 #(.WIDTH($bits(controller_state_t))) vote_state (
        .a(state_copies[0]), .b(state_copies[1]), .c(state_copies[2]), .y(state)
    );
    vote3 #(.WIDTH(POSITION_BITS + SLOT_BITS)) vote_place (
        .a({position_copies[0], slot_copies[0]}), .b({position_copies[1], slot_copies[1]}),
        .c({position_copies[2], slot_copies[2]}), .y({position, slot})
    );

    // Copies
    logic [2:0]   answer_copies;
    logic [2:0]   capture_copies;
    sdram_pins_t  [2:0] pins_copies;
    logic         block_in_range;
    logic         stream_in_range;

    assign block_in_range  = request.word < WINDOW_BITS'(WINDOW_WORDS);
    assign stream_in_range = stream_request.word < WINDOW_BITS'(WINDOW_WORDS);

    logic state_repair;

    lfb_sdram_copy #(.WATCH(1'b1)) copy_a (
        .clk(clk_sdram), .reset(reset_copies[0]), .available(available_copies[0]),
        .burst_ready(burst_ready_copies[0]), .fifo_ready(fifo_ready_copies[0]),
        .writer_active(writer_active_copies[0]), .writer_busy(writer_busy_copies[0]),
        .request_strobe, .register_index(request.register_index), .block_in_range,
        .post_turns_value(request.post_turns), .read_window(request.window), .read_word(request.word),
        .state_copies, .address_copies,
        .position_copies, .slot_copies, .post_turns_copies, .power_copies, .refresh_copies,
        .power(power_copies[0]), .refresh(refresh_copies[0]), .state(state_copies[0]), .address(address_copies[0]), .position(position_copies[0]),
        .slot(slot_copies[0]), .post_turns(post_turns_copies[0]), .pop(pop_copies[0]),
        .answer(answer_copies[0]), .capture(capture_copies[0]), .pins(pins_copies[0]),
        .stream_strobe, .stream_count(stream_request.count), .stream_in_range, .stream_ready,
        .chunk_window(stream_request.window), .chunk_word(stream_request.word), .issued_copies,
        .count_copies, .issued(issued_copies[0]),
        .count(count_copies[0]), .stream_done(stream_done_copies[0]),
        .stream_write(stream_write_copies[0]), .stream_refused(stream_refused_copies[0]),
        .repair(state_repair)
    );
    lfb_sdram_copy copy_b (
        .clk(clk_sdram), .reset(reset_copies[1]), .available(available_copies[1]),
        .burst_ready(burst_ready_copies[1]), .fifo_ready(fifo_ready_copies[1]),
        .writer_active(writer_active_copies[1]), .writer_busy(writer_busy_copies[1]),
        .request_strobe, .register_index(request.register_index), .block_in_range,
        .post_turns_value(request.post_turns), .read_window(request.window), .read_word(request.word),
        .state_copies, .address_copies,
        .position_copies, .slot_copies, .post_turns_copies, .power_copies, .refresh_copies,
        .power(power_copies[1]), .refresh(refresh_copies[1]), .state(state_copies[1]), .address(address_copies[1]), .position(position_copies[1]),
        .slot(slot_copies[1]), .post_turns(post_turns_copies[1]), .pop(pop_copies[1]),
        .answer(answer_copies[1]), .capture(capture_copies[1]), .pins(pins_copies[1]),
        .stream_strobe, .stream_count(stream_request.count), .stream_in_range, .stream_ready,
        .chunk_window(stream_request.window), .chunk_word(stream_request.word), .issued_copies,
        .count_copies, .issued(issued_copies[1]),
        .count(count_copies[1]), .stream_done(stream_done_copies[1]),
        .stream_write(stream_write_copies[1]), .stream_refused(stream_refused_copies[1]),
        .repair()
    );
    lfb_sdram_copy copy_c (
        .clk(clk_sdram), .reset(reset_copies[2]), .available(available_copies[2]),
        .burst_ready(burst_ready_copies[2]), .fifo_ready(fifo_ready_copies[2]),
        .writer_active(writer_active_copies[2]), .writer_busy(writer_busy_copies[2]),
        .request_strobe, .register_index(request.register_index), .block_in_range,
        .post_turns_value(request.post_turns), .read_window(request.window), .read_word(request.word),
        .state_copies, .address_copies,
        .position_copies, .slot_copies, .post_turns_copies, .power_copies, .refresh_copies,
        .power(power_copies[2]), .refresh(refresh_copies[2]), .state(state_copies[2]), .address(address_copies[2]), .position(position_copies[2]),
        .slot(slot_copies[2]), .post_turns(post_turns_copies[2]), .pop(pop_copies[2]),
        .answer(answer_copies[2]), .capture(capture_copies[2]), .pins(pins_copies[2]),
        .stream_strobe, .stream_count(stream_request.count), .stream_in_range, .stream_ready,
        .chunk_window(stream_request.window), .chunk_word(stream_request.word), .issued_copies,
        .count_copies, .issued(issued_copies[2]),
        .count(count_copies[2]), .stream_done(stream_done_copies[2]),
        .stream_write(stream_write_copies[2]), .stream_refused(stream_refused_copies[2]),
        .repair()
    );

    always_ff @(posedge clk_sdram or posedge reset) begin
        if (reset) repair <= 1'b0;
        else       repair <= state_repair;
    end

    for (genvar copy = 0; copy < 3; copy++) begin : copy_outputs
        assign record_enable_copies[copy] = state_copies[copy].running;
        assign host_trigger_copies[copy]  = state_copies[copy].host_trigger;
        assign running_copies[copy]       = state_copies[copy].running;
        assign quiet_copies[copy]         = !(state_copies[copy].at[CONTROLLER_WRITE_BURST]
                                              && state_copies[copy].free);
    end

    assign response_copies = answer_copies;

    vote3 #(.WIDTH($bits(sdram_pins_t))) vote_pins (
        .a(pins_copies[0]), .b(pins_copies[1]), .c(pins_copies[2]), .y(pins)
    );

    // Answer, one copy, loaded in the cycle that the copies set their answer
    logic                 capture;
    logic                 incomplete;
    logic [SLOT_BITS-1:0] newest;
    logic                 start_accepted;
    logic                 block_accepted;

    vote3 #(.WIDTH(1)) vote_capture (
        .a(capture_copies[0]), .b(capture_copies[1]), .c(capture_copies[2]), .y(capture)
    );

    assign incomplete     = state.lost || position != '0 || (!state.wrapped && slot == '0);
    logic fifo_ready;
    logic writer_busy;

    vote3 #(.WIDTH(2)) vote_sides (
        .a({fifo_ready_copies[0], writer_busy_copies[0]}), .b({fifo_ready_copies[1], writer_busy_copies[1]}),
        .c({fifo_ready_copies[2], writer_busy_copies[2]}), .y({fifo_ready, writer_busy})
    );

    assign start_accepted = !state.running && state.ready && fifo_ready && !writer_busy
                            && !state.read_pending && !state.stream_pending;
    assign block_accepted = state.stopped && !state.running && state.ready && block_in_range
                            && !state.read_pending;

    logic [31:0] status_word;

    always_comb begin
        status_word                    = '0;
        status_word[STATUS_RUNNING]    = state.running;
        status_word[STATUS_STOPPED]    = state.stopped;
        status_word[STATUS_WRAPPED]    = state.wrapped;
        status_word[STATUS_INCOMPLETE] = incomplete;
        status_word[STATUS_READY]      = state.ready;
    end

    always_comb begin
        if (position != '0)    newest = slot;
        else if (slot != '0)   newest = slot - 1'b1;
        else if (state.wrapped) newest = SLOT_BITS'(N - 1);
        else                   newest = '0;
    end

    always_ff @(posedge clk_sdram) begin
        if (reset) begin
            response <= '{status: RECORDER_REFUSED, data: '0};
        end else if (capture) begin
            response <= '{status: RECORDER_OK, data: read_word};
        end else if (request_strobe) begin
            case (request.register_index)
                RECORDER_STATUS:
                    response <= '{status: RECORDER_OK, data: status_word};
                RECORDER_NEWEST:
                    response <= '{status: RECORDER_OK, data: 32'(newest)};
                RECORDER_START:
                    response <= '{status: start_accepted ? RECORDER_OK : RECORDER_REFUSED,
                                  data: '0};
                RECORDER_TRIGGER:
                    response <= '{status: RECORDER_OK, data: '0};
                RECORDER_BLOCK:
                    if (!block_accepted) response <= '{status: RECORDER_REFUSED, data: '0};
                default:
                    response <= '{status: RECORDER_REFUSED, data: '0};
            endcase
        end
    end

endmodule

(* keep_hierarchy *)
module lfb_sdram_copy
    import lfb_recorder_pkg::*;
    import lfb_sdram_pkg::*;
#(
    parameter bit WATCH = 1'b0
) (
    input  logic                                clk,
    input  logic                                reset,
    input  logic                                available,
    input  logic                                burst_ready,
    input  logic                                fifo_ready,
    input  logic                                writer_active,
    input  logic                                writer_busy,
    input  logic                                request_strobe,
    input  recorder_register_t                  register_index,
    input  logic                                block_in_range,
    input  logic [SLOT_BITS-1:0]                post_turns_value,
    input  logic [SLOT_BITS-1:0]                read_window,
    input  logic [WINDOW_BITS-1:0]              read_word,
    input  controller_state_t [2:0]             state_copies,
    input  logic [2:0][WORD_ADDRESS_BITS-1:0]   address_copies,
    input  logic [2:0][POSITION_BITS-1:0]       position_copies,
    input  logic [2:0][SLOT_BITS-1:0]           slot_copies,
    input  logic [2:0][SLOT_BITS-1:0]           post_turns_copies,
    input  logic [2:0][POWER_BITS-1:0]          power_copies,
    input  logic [2:0][REFRESH_BITS-1:0]        refresh_copies,
    output controller_state_t                   state,
    output logic [WORD_ADDRESS_BITS-1:0]        address,
    output logic [POSITION_BITS-1:0]            position,
    output logic [SLOT_BITS-1:0]                slot,
    output logic [SLOT_BITS-1:0]                post_turns,
    output logic [POWER_BITS-1:0]               power,
    output logic [REFRESH_BITS-1:0]             refresh,
    output logic                                pop,
    output logic                                answer,
    output logic                                capture,
    output sdram_pins_t                         pins,
    input  logic                                stream_strobe,
    input  logic [STREAM_COUNT_BITS-1:0]        stream_count,
    input  logic                                stream_in_range,
    input  logic                                stream_ready,
    input  logic [SLOT_BITS-1:0]                chunk_window,
    input  logic [WINDOW_BITS-1:0]              chunk_word,
    input  logic [2:0][STREAM_COUNT_BITS-1:0]   issued_copies,
    input  logic [2:0][STREAM_COUNT_BITS-1:0]   count_copies,
    output logic [STREAM_COUNT_BITS-1:0]        issued,
    output logic [STREAM_COUNT_BITS-1:0]        count,
    output logic                                stream_done,
    output logic                                stream_write,
    output logic                                stream_refused,
    output logic                                repair
);

    // Read addresses of the host's word and of the stream's chunk. Each copy
    // forms its own from its own recorder state, because a wrong address
    // taken into all three copies would read the wrong words with status OK.
    // The request and the counters are stable while the recorder is stopped,
    // so the five stages have settled when the hold count runs out.
    logic [WORD_ADDRESS_BITS-1:0] read_address;
    logic [WORD_ADDRESS_BITS-1:0] stream_address;

    lfb_sdram_address host_address (
        .clk, .wrapped(state.wrapped), .partial(position != '0), .slot, .window(read_window),
        .word(read_word), .address(read_address)
    );

    lfb_sdram_address chunk_address (
        .clk, .wrapped(state.wrapped), .partial(position != '0), .slot, .window(chunk_window),
        .word(chunk_word), .address(stream_address)
    );

    // Counters. The word counters step in the cycle after each pop, and the
    // slot one cycle later still, so no decision reaches their carry chains.
    // While a pop is still to be counted, a word's column is read one ahead.
    // The word address is idle while the recorder is stopped, so it also
    // counts the words that the stream reads, and it is loaded with each
    // chunk's first word once the chunk's address has settled.
    logic popped;
    logic streamed;
    logic stepped;
    logic stream_load;
    logic stream_issue;
    logic stream_read;
    logic turn_done;
    logic power_done;
    logic refresh_last;
    logic refresh_due;
    logic position_last;
    logic slot_last;
    logic address_last;
    logic refresh_issued;
    logic start;

    controller_inputs_t inputs;
    logic power_repair, refresh_repair, address_repair, position_repair, slot_repair;
    logic post_turns_repair;
    logic issued_repair, count_repair;

    tmr_counter_copy #(.WIDTH(POWER_BITS), .MODULO(POWER_UP_CYCLES), .WATCH(WATCH)) power_counter (
        .clk, .reset, .enable(state.at[CONTROLLER_POWER_WAIT]), .load(1'b0), .load_value('0),
        .count_copies(power_copies), .count(power), .last(power_done), .repair(power_repair)
    );

    tmr_counter_copy #(.WIDTH(REFRESH_BITS), .MODULO(REFRESH_INTERVAL), .WATCH(WATCH)) refresh_counter (
        .clk, .reset, .enable(!refresh_last), .load(refresh_issued), .load_value('0),
        .count_copies(refresh_copies), .count(refresh), .last(refresh_last), .repair(refresh_repair)
    );

    tmr_counter_copy #(.WIDTH(WORD_ADDRESS_BITS), .MODULO(RECORDER_WORDS), .WATCH(WATCH)) address_counter (
        .clk, .reset, .enable(stepped), .load(start || stream_load),
        .load_value(start ? '0 : stream_address),
        .count_copies(address_copies), .count(address), .last(address_last), .repair(address_repair)
    );

    tmr_counter_copy #(.WIDTH(POSITION_BITS), .MODULO(TURN_WORDS), .WATCH(WATCH)) position_counter (
        .clk, .reset, .enable(popped), .load(start), .load_value('0),
        .count_copies(position_copies), .count(position), .last(position_last), .repair(position_repair)
    );

    tmr_counter_copy #(.WIDTH(SLOT_BITS), .MODULO(RECORDER_TURNS), .WATCH(WATCH)) slot_counter (
        .clk, .reset, .enable(turn_done), .load(start), .load_value('0),
        .count_copies(slot_copies), .count(slot), .last(slot_last), .repair(slot_repair)
    );

    tmr_counter_copy #(.WIDTH(SLOT_BITS), .WATCH(WATCH)) post_turns_register (
        .clk, .reset, .enable(1'b0), .load(start), .load_value(post_turns_value),
        .count_copies(post_turns_copies), .count(post_turns), .last(), .repair(post_turns_repair)
    );

    tmr_counter_copy #(.WIDTH(STREAM_COUNT_BITS), .WATCH(WATCH)) issued_counter (
        .clk, .reset, .enable(stream_issue), .load(stream_strobe), .load_value('0),
        .count_copies(issued_copies), .count(issued), .last(), .repair(issued_repair)
    );

    tmr_counter_copy #(.WIDTH(STREAM_COUNT_BITS), .WATCH(WATCH)) count_register (
        .clk, .reset, .enable(1'b0), .load(stream_strobe), .load_value(stream_count),
        .count_copies(count_copies), .count(count), .last(), .repair(count_repair)
    );

    always_comb begin
        inputs.power_done     = power_done;
        inputs.refresh_due    = refresh_due;
        inputs.available      = available;
        inputs.write_start    = burst_ready || (available && !writer_active);
        inputs.fifo_ready     = fifo_ready;
        inputs.page_end       = stepped ? address[8:0] == 9'd510 || address == WORD_ADDRESS_BITS'(RECORDER_WORDS - 2)
                                        : address[8:0] == 9'd511 || address_last;
        inputs.wraps          = popped && position_last && slot_last;
        inputs.writer_active  = writer_active;
        inputs.writer_busy    = writer_busy;
        inputs.start_request   = request_strobe && register_index == RECORDER_START;
        inputs.trigger_request = request_strobe && register_index == RECORDER_TRIGGER;
        inputs.block_request   = request_strobe && register_index == RECORDER_BLOCK && block_in_range;
        inputs.stream_strobe   = stream_strobe;
        inputs.stream_in_range = stream_in_range;
        inputs.stream_ready    = stream_ready;
        inputs.stream_last     = issued + 1'b1 == count;
        inputs.turn_end        = popped && position_last;
    end

    assign pop          = writes_word(state, inputs);
    assign start        = starts(state, inputs);
    assign stream_read  = stream_reads(state, inputs);
    assign stream_issue = stream_read || stream_refuses(state, inputs);
    assign stream_load  = state.stream_pending && !state.stream_refused && state.stream_hold == 3'd1;
    assign stepped      = popped || streamed;
    assign stream_done  = stream_issue && inputs.stream_last;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            popped      <= 1'b0;
            streamed    <= 1'b0;
            turn_done   <= 1'b0;
            refresh_due <= 1'b0;
        end else begin
            popped      <= pop;
            streamed    <= stream_read;
            turn_done   <= popped && position_last;
            refresh_due <= refresh_last;
        end
    end

    // State, repaired from the registered vote
    controller_inputs_t        inputs_seen;
    controller_state_t [2:0]   state_seen;
    controller_state_t         state_voted;
    logic                      recovering;

    // A voted phase that is not one-hot, which copies a cycle apart and an
    // upset in a third can give, would stop every phase term or run two
    // phases side by side. It is replaced by the recovery instead, here and
    // in the states held for the next vote.
    assign state_voted = (state_seen[0] & state_seen[1]) | (state_seen[0] & state_seen[2])
                       | (state_seen[1] & state_seen[2]);
    assign recovering  = !phase_legal(state_voted);

    logic state_repair;

    if (WATCH) begin : watched
        tmr_disagree #(.WIDTH($bits(controller_state_t))) watch (
            .copies(state_seen), .differ(state_repair)
        );
    end else begin : unwatched
        assign state_repair = 1'b0;
    end

    // The flags are registered before they are combined, because the
    // disagreement trees of the state and the address are as deep as the
    // state logic.
    logic [8:0] repairs;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) repairs <= '0;
        else       repairs <= {state_repair, power_repair, refresh_repair, address_repair,
                               position_repair, slot_repair, post_turns_repair, issued_repair,
                               count_repair};
    end

    assign repair = |repairs;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            inputs_seen <= '0;
            state_seen  <= {3{RESET_STATE}};
            state       <= RESET_STATE;
        end else begin
            inputs_seen <= inputs;
            for (int copy = 0; copy < 3; copy++)
                state_seen[copy] <= held(state_voted, inputs_seen, state_copies[copy]);
            state       <= step(state_voted, inputs_seen, inputs);
        end
    end

    // Pin word of this cycle
    sdram_pins_t command;

    always_comb begin
        command = '{cke: 1'b1, command: SDRAM_NOP, bank: 2'd0, address: 13'd0, mask: 1'b1,
                    drive: 1'b0};
        refresh_issued = 1'b0;
        if (state.at[CONTROLLER_INIT_PRECHARGE]) begin
            command.command     = SDRAM_PRECHARGE;
            command.address[10] = 1'b1;
        end

        if (state.at[CONTROLLER_INIT_REFRESH] && state.free) begin
            command.command = SDRAM_REFRESH;
            refresh_issued  = 1'b1;
        end

        if (state.at[CONTROLLER_INIT_MODE] && state.free) begin
            command.command = SDRAM_MODE;
            command.address = MODE_REGISTER;
        end

        if (state.at[CONTROLLER_IDLE] && state.free) begin
            if (inputs.refresh_due) begin
                command.command = SDRAM_REFRESH;
                refresh_issued  = 1'b1;
            end else if (inputs.write_start) begin
                command.command = SDRAM_ACTIVE;
                command.bank    = address[23:22];
                command.address = address[21:9];
            end else if (state.read_go) begin
                command.command = SDRAM_ACTIVE;
                command.bank    = read_address[23:22];
                command.address = read_address[21:9];
            end else if (stream_starts(state, inputs)) begin
                command.command = SDRAM_ACTIVE;
                command.bank    = address[23:22];
                command.address = address[21:9];
            end
        end

        if (state.at[CONTROLLER_WRITE_BURST] && state.free) begin
            if (pop) begin
                command.command = state.first ? SDRAM_WRITE : SDRAM_NOP;
                command.bank    = address[23:22];
                command.address = {4'b0000, address[8:0]};
                command.mask    = 1'b0;
                command.drive   = 1'b1;
            end else begin
                command.command = SDRAM_TERMINATE;
            end
        end

        if ((state.at[CONTROLLER_WRITE_END] || state.at[CONTROLLER_STREAM_END]
             || state.at[CONTROLLER_RECOVER]) && state.free) begin
            command.command     = SDRAM_PRECHARGE;
            command.address[10] = 1'b1;
        end

        if (state.at[CONTROLLER_RECOVER_REFRESH] && state.free) begin
            command.command = SDRAM_REFRESH;
            refresh_issued  = 1'b1;
        end

        // DQM stays low from a READ to the end of its data
        if (state.at[CONTROLLER_READ_COMMAND] || state.at[CONTROLLER_READ_END]
            || state.at[CONTROLLER_STREAM_READ] || state.at[CONTROLLER_STREAM_END])
            command.mask = 1'b0;

        if (state.at[CONTROLLER_READ_COMMAND] && state.free) begin
            command.command = SDRAM_READ;
            command.bank    = read_address[23:22];
            command.address = {4'b0000, read_address[8:0]};
        end

        if (state.at[CONTROLLER_READ_END]) begin
            if (state.wait_cycles == 3'(READ_TAIL - 1)) begin
                command.command = SDRAM_TERMINATE;
            end else if (state.free) begin
                command.command     = SDRAM_PRECHARGE;
                command.address[10] = 1'b1;
            end
        end

        if (state.at[CONTROLLER_STREAM_READ] && state.free) begin
            if (stream_read) begin
                command.command = state.first ? SDRAM_READ : SDRAM_NOP;
                command.bank    = address[23:22];
                command.address = {4'b0000, address[8:0]};
            end else begin
                command.command = SDRAM_TERMINATE;
            end
        end
    end

    // Pin word delayed to meet the FIFO's data, the stream words on their
    // way to the input registers, and the answer. The recovery masks the
    // reads still in flight, so their words are marked refused.
    sdram_pins_t [FIFO_READ_LATENCY-1:0] delay;
    logic [READ_RETURN-1:0]              stream_words;
    logic [READ_RETURN-1:0]              stream_refusals;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            delay           <= {FIFO_READ_LATENCY{PINS_IDLE}};
            stream_words    <= '0;
            stream_refusals <= '0;
            answer          <= 1'b0;
        end else begin
            delay           <= {delay[FIFO_READ_LATENCY-2:0], command};
            stream_words    <= {stream_words[READ_RETURN-2:0], stream_issue};
            stream_refusals <= {stream_refusals[READ_RETURN-2:0], stream_issue && !stream_read}
                             | (recovering ? {stream_words[READ_RETURN-2:0], stream_issue} : '0);
            answer  <= capture || (request_strobe && !(register_index == RECORDER_BLOCK
                       && state.stopped && !state.running && state.ready && block_in_range
                       && !state.read_pending));
        end
    end

    assign pins           = delay[FIFO_READ_LATENCY-1];
    assign capture        = state.at[CONTROLLER_READ_DATA] && state.free;
    assign stream_write   = stream_words[READ_RETURN-1];
    assign stream_refused = stream_refusals[READ_RETURN-1];

endmodule

// SDRAM word address of a window word: the oldest turn kept, plus the window's
// first turn and the word's turn, modulo the buffer, times 500, plus the word
// within its turn. Five registers, rewritten every cycle.
module lfb_sdram_address
    import lfb_recorder_pkg::*;
(
    input  logic                          clk,
    input  logic                          wrapped,
    input  logic                          partial,
    input  logic [SLOT_BITS-1:0]          slot,
    input  logic [SLOT_BITS-1:0]          window,
    input  logic [WINDOW_BITS-1:0]        word,
    output logic [WORD_ADDRESS_BITS-1:0]  address
);

    localparam int N = RECORDER_TURNS;

    logic                         held_wrapped;
    logic                         held_partial;
    logic [SLOT_BITS-1:0]         held_slot;
    logic [SLOT_BITS-1:0]         held_window;
    logic [WINDOW_BITS-1:0]       held_word;
    logic [SLOT_BITS-1:0]         oldest;
    logic [SLOT_BITS:0]           window_turn;
    logic [SLOT_BITS-1:0]         read_turn;
    logic [WINDOW_BITS-1:0]       oldest_word;
    logic [WINDOW_BITS-1:0]       turn_word;
    logic [WORD_ADDRESS_BITS:0]   read_base;

    always_ff @(posedge clk) begin
        held_wrapped <= wrapped;
        held_partial <= partial;
        held_slot    <= slot;
        held_window  <= window;
        held_word    <= word;

        if (!held_wrapped)                       oldest <= '0;
        else if (!held_partial)                  oldest <= held_slot;
        else if (held_slot == SLOT_BITS'(N - 1)) oldest <= '0;
        else                                     oldest <= held_slot + 1'b1;
        window_turn <= {1'b0, held_window};
        oldest_word <= held_word;

        read_turn <= ({1'b0, oldest} + window_turn) >= (SLOT_BITS + 1)'(N)
                   ? SLOT_BITS'({1'b0, oldest} + window_turn - (SLOT_BITS + 1)'(N))
                   : SLOT_BITS'({1'b0, oldest} + window_turn);
        turn_word <= oldest_word;

        read_base <= ((WORD_ADDRESS_BITS + 1)'(read_turn) << 9) - ((WORD_ADDRESS_BITS + 1)'(read_turn) << 3)
                   - ((WORD_ADDRESS_BITS + 1)'(read_turn) << 2) + (WORD_ADDRESS_BITS + 1)'(turn_word);

        address <= read_base >= (WORD_ADDRESS_BITS + 1)'(RECORDER_WORDS)
                 ? WORD_ADDRESS_BITS'(read_base - (WORD_ADDRESS_BITS + 1)'(RECORDER_WORDS))
                 : read_base[WORD_ADDRESS_BITS-1:0];
    end

endmodule
