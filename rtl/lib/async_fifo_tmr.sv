// Clock-crossing FIFO with triplicated Gray pointers.
// Each side keeps its pointer in three copies, and each copy watches its own
// synchronized copy of the far pointer, so a copy decides full or empty
// alone and is repaired from the registered vote like a counter. The data
// sits in LUT RAM addressed by the voted pointers. A reset of either side
// resets both sides, and neither side moves while it is held.
module async_fifo_tmr #(
    parameter  int WIDTH        = 12,
    parameter  int DEPTH        = 16,
    localparam int ADDRESS_BITS = $clog2(DEPTH)
) (
    input  logic                    write_clk,
    input  logic                    write_reset,
    input  logic [2:0]              write_enable_copies,
    input  logic [WIDTH-1:0]        write_data,
    output logic [2:0]              overflow_copies,
    output logic                    write_ready,

    input  logic                    read_clk,
    input  logic                    read_reset,
    input  logic [2:0]              read_enable_copies,
    output logic [WIDTH-1:0]        read_data,
    output logic [2:0]              underflow_copies,
    output logic                    read_ready,
    output logic [2:0]              read_step_copies,

    // a copy of the write pointer is being repaired, in write_clk
    output logic                    write_repair
);

    localparam int POINTER_BITS = ADDRESS_BITS + 1;

    // Side resets, either reset holds both
    logic write_side_reset;
    logic read_side_reset;
    logic either_reset;

    assign either_reset = write_reset | read_reset;

    reset_sync write_reset_sync (
        .clk(write_clk), .reset_in(either_reset), .reset(write_side_reset), .reset_copies()
    );
    reset_sync read_reset_sync (
        .clk(read_clk), .reset_in(either_reset), .reset(read_side_reset), .reset_copies()
    );

    assign write_ready = ~write_side_reset;
    assign read_ready  = ~read_side_reset;

    // Pointers
    logic [2:0][POINTER_BITS-1:0] write_pointer_copies;
    logic [2:0][POINTER_BITS-1:0] write_gray_copies;
    logic [2:0]                   write_advance_copies;
    logic [2:0][POINTER_BITS-1:0] read_pointer_copies;
    logic [2:0][POINTER_BITS-1:0] read_gray_copies;
    logic [2:0]                   read_advance_copies;

    async_fifo_pointer #(.POINTER_BITS(POINTER_BITS), .WRITE_SIDE(1'b1), .WATCH(1'b1)) write_side (
        .clk(write_clk), .reset(write_side_reset), .enable_copies(write_enable_copies),
        .far_gray_copies(read_gray_copies), .pointer_copies(write_pointer_copies),
        .gray_copies(write_gray_copies), .advance_copies(write_advance_copies),
        .refused_copies(overflow_copies), .step_copies(), .repair(write_repair)
    );

    logic [2:0] read_refused_copies;

    async_fifo_pointer #(.POINTER_BITS(POINTER_BITS), .WRITE_SIDE(1'b0)) read_side (
        .clk(read_clk), .reset(read_side_reset), .enable_copies(read_enable_copies),
        .far_gray_copies(write_gray_copies), .pointer_copies(read_pointer_copies),
        .gray_copies(read_gray_copies), .advance_copies(read_advance_copies),
        .refused_copies(read_refused_copies), .step_copies(read_step_copies), .repair()
    );

    // A read asked for while the read side is held counts as an underflow, so
    // a reader that keeps reading through a reset of the write side sees it.
    assign underflow_copies = read_refused_copies | (read_enable_copies & {3{read_side_reset}});

    // Storage at the voted pointers
    logic [ADDRESS_BITS-1:0] write_address;
    logic                    write_advance;
    logic [ADDRESS_BITS-1:0] read_address;
    logic                    read_advance;

    vote3 #(.WIDTH(ADDRESS_BITS)) vote_write_address (
        .a(write_pointer_copies[0][ADDRESS_BITS-1:0]), .b(write_pointer_copies[1][ADDRESS_BITS-1:0]),
        .c(write_pointer_copies[2][ADDRESS_BITS-1:0]), .y(write_address)
    );
    vote3 #(.WIDTH(1)) vote_write_advance (
        .a(write_advance_copies[0]), .b(write_advance_copies[1]), .c(write_advance_copies[2]),
        .y(write_advance)
    );
    vote3 #(.WIDTH(ADDRESS_BITS)) vote_read_address (
        .a(read_pointer_copies[0][ADDRESS_BITS-1:0]), .b(read_pointer_copies[1][ADDRESS_BITS-1:0]),
        .c(read_pointer_copies[2][ADDRESS_BITS-1:0]), .y(read_address)
    );
    vote3 #(.WIDTH(1)) vote_read_advance (
        .a(read_advance_copies[0]), .b(read_advance_copies[1]), .c(read_advance_copies[2]),
        .y(read_advance)
    );

    logic [WIDTH-1:0] storage [DEPTH];

    always_ff @(posedge write_clk) begin
        if (write_advance) storage[write_address] <= write_data;
    end

    always_ff @(posedge read_clk) begin
        if (read_advance) read_data <= storage[read_address];
    end

endmodule

// Three copies of one side's pointer
module async_fifo_pointer #(
    parameter int POINTER_BITS = 5,
    parameter bit WRITE_SIDE   = 1'b1,
    parameter bit WATCH        = 1'b0
) (
    input  logic                          clk,
    input  logic                          reset,
    input  logic [2:0]                    enable_copies,
    input  logic [2:0][POINTER_BITS-1:0]  far_gray_copies,
    output logic [2:0][POINTER_BITS-1:0]  pointer_copies,
    output logic [2:0][POINTER_BITS-1:0]  gray_copies,
    output logic [2:0]                    advance_copies,
    output logic [2:0]                    refused_copies,
    output logic [2:0]                    step_copies,
    output logic                          repair
);

    logic [2:0][POINTER_BITS+1:0] band_copies;

    async_fifo_pointer_copy #(
        .POINTER_BITS(POINTER_BITS), .WRITE_SIDE(WRITE_SIDE), .WATCH(WATCH)
    ) copy_a (
        .clk, .reset, .enable(enable_copies[0]), .far_gray(far_gray_copies[0]), .pointer_copies,
        .pointer(pointer_copies[0]), .gray(gray_copies[0]), .advance(advance_copies[0]),
        .refused(refused_copies[0]), .step(step_copies[0]), .band_copies,
        .band(band_copies[0]), .repair
    );
    async_fifo_pointer_copy #(.POINTER_BITS(POINTER_BITS), .WRITE_SIDE(WRITE_SIDE)) copy_b (
        .clk, .reset, .enable(enable_copies[1]), .far_gray(far_gray_copies[1]), .pointer_copies,
        .pointer(pointer_copies[1]), .gray(gray_copies[1]), .advance(advance_copies[1]),
        .refused(refused_copies[1]), .step(step_copies[1]), .band_copies,
        .band(band_copies[1]), .repair()
    );
    async_fifo_pointer_copy #(.POINTER_BITS(POINTER_BITS), .WRITE_SIDE(WRITE_SIDE)) copy_c (
        .clk, .reset, .enable(enable_copies[2]), .far_gray(far_gray_copies[2]), .pointer_copies,
        .pointer(pointer_copies[2]), .gray(gray_copies[2]), .advance(advance_copies[2]),
        .refused(refused_copies[2]), .step(step_copies[2]), .band_copies,
        .band(band_copies[2]), .repair()
    );

endmodule

(* keep_hierarchy *)
module async_fifo_pointer_copy #(
    parameter int POINTER_BITS = 5,
    parameter bit WRITE_SIDE   = 1'b1,
    parameter bit WATCH        = 1'b0
) (
    input  logic                          clk,
    input  logic                          reset,
    input  logic                          enable,
    input  logic [POINTER_BITS-1:0]       far_gray,
    input  logic [2:0][POINTER_BITS-1:0]  pointer_copies,
    output logic [POINTER_BITS-1:0]       pointer,
    output logic [POINTER_BITS-1:0]       gray,
    output logic                          advance,
    output logic                          refused,
    output logic                          step,
    // the write side has no band
    // verilator lint_off UNUSEDSIGNAL
    input  logic [2:0][POINTER_BITS+1:0]  band_copies,
    // verilator lint_on UNUSEDSIGNAL
    output logic [POINTER_BITS+1:0]       band,
    output logic                          repair
);

    // Far pointer, two-flop synchronizer
    logic [1:0][POINTER_BITS-1:0] far_chain;
    logic [POINTER_BITS-1:0]      far_pointer;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) far_chain <= '0;
        else       far_chain <= {far_chain[0], far_gray};
    end

    function automatic logic [POINTER_BITS-1:0] gray_to_binary(input logic [POINTER_BITS-1:0] code);
        logic [POINTER_BITS-1:0] binary;
        binary[POINTER_BITS-1] = code[POINTER_BITS-1];
        for (int i = POINTER_BITS - 2; i >= 0; i--)
            binary[i] = binary[i + 1] ^ code[i];
        return binary;
    endfunction

    assign far_pointer = gray_to_binary(far_chain[1]);

    // Latency step on the read side. The far pointer is sampled on the falling
    // edge as well, and the two levels are added. While the read is enabled in
    // every cycle the sum holds still. A clock phase drifting across one of
    // the two sampling points moves it by one, while a lost or extra write
    // moves both levels, so the sum changes by two within two cycles. A write
    // clock that stops keeps the sum falling by two per cycle, and that is
    // left to the underflow, so a step counts only once the sum has settled.
    if (WRITE_SIDE) begin : no_step
        assign step = 1'b0;
        assign band = '0;
    end else begin : step_check
        logic [1:0][POINTER_BITS-1:0] fall_chain;
        logic [POINTER_BITS-1:0]      fall_sample;
        logic [POINTER_BITS-1:0]      sum;
        logic [POINTER_BITS-1:0]      sum_last;
        logic [POINTER_BITS-1:0]      sum_before;
        logic [POINTER_BITS-1:0]      sum_earlier;
        logic [POINTER_BITS-1:0]      change;
        logic [POINTER_BITS-1:0]      settle;
        logic [POINTER_BITS-1:0]      prior;
        logic [POINTER_BITS-1:0]      spread;
        logic                         moved;
        logic                         settled;
        logic                         steady;
        logic [3:0]                   enable_seen;

        always_ff @(negedge clk or posedge reset) begin
            if (reset) fall_chain <= '0;
            else       fall_chain <= {fall_chain[0], far_gray};
        end

        function automatic logic within_one(input logic [POINTER_BITS-1:0] difference);
            return difference == '0 || difference == POINTER_BITS'(1) || difference == '1;
        endfunction

        assign sum     = (far_pointer - pointer) + (gray_to_binary(fall_sample) - pointer);
        assign change  = sum_last - sum_earlier;
        assign settle  = sum - sum_last;
        assign prior   = sum_last - sum_before;
        assign spread  = sum - sum_before;
        assign moved   = !within_one(change);
        assign settled = within_one(settle);
        assign steady  = settled && within_one(prior) && within_one(spread);

        // Band of sums since the read started
        //
        // Drift alone keeps the sum on two neighbouring values, because the
        // ADC edge may pass only one of the two sampling points. Until the
        // edge has passed one, the band is the first sum plus or minus one,
        // and the first neighbour seen closes it to that pair. A slip moves
        // the pair by two, so it leaves a closed band at any phase. The band
        // follows the registered vote of the three copies, so an upset in
        // one copy lasts a cycle, and a copy without a band tracks its own sum
        // so that the vote of the low values stays one of the copies' values.
        logic [2:0][POINTER_BITS+1:0] band_seen;
        logic [POINTER_BITS+1:0]      band_vote;
        logic                         band_valid;
        logic                         band_closed;
        logic [POINTER_BITS-1:0]      band_low;
        logic [POINTER_BITS-1:0]      offset;
        logic                         below;
        logic                         above;
        logic                         in_band;
        logic [POINTER_BITS+1:0]      band_next;

        assign band_vote = (band_seen[0] & band_seen[1]) | (band_seen[0] & band_seen[2])
                         | (band_seen[1] & band_seen[2]);
        assign {band_valid, band_closed, band_low} = band_vote;

        assign offset = sum_last - band_low;
        assign below  = offset == '1;
        assign above  = offset == POINTER_BITS'(1);
        assign in_band = offset == '0 || above || (below && !band_closed);

        always_comb begin
            if (enable_seen != '1)
                band_next = {1'b0, 1'b0, sum_last};
            else if (!band_valid)
                band_next = {steady, 1'b0, sum_last};
            else if (!band_closed && below)
                band_next = {1'b1, 1'b1, sum_last};
            else if (!band_closed && above)
                band_next = {1'b1, 1'b1, band_low};
            else
                band_next = band_vote;
        end

        always_ff @(posedge clk or posedge reset) begin
            if (reset) begin
                fall_sample <= '0;
                sum_last    <= '0;
                sum_before  <= '0;
                sum_earlier <= '0;
                enable_seen <= '0;
                band_seen   <= '0;
                band        <= '0;
                step        <= 1'b0;
            end else begin
                fall_sample <= fall_chain[1];
                sum_last    <= sum;
                sum_before  <= sum_last;
                sum_earlier <= sum_before;
                enable_seen <= {enable_seen[2:0], enable};
                band_seen   <= band_copies;
                band        <= band_next;
                step        <= (enable_seen == '1)
                               && ((moved && settled) || (band_valid && !in_band && steady));
            end
        end
    end

    // Full or empty as this copy sees it
    logic limit;

    if (WRITE_SIDE) begin : full_check
        assign limit = (pointer[POINTER_BITS-1] != far_pointer[POINTER_BITS-1]) &&
                       (pointer[POINTER_BITS-2:0] == far_pointer[POINTER_BITS-2:0]);
    end else begin : empty_check
        assign limit = (pointer == far_pointer);
    end

    assign advance = enable & ~limit;

    // Repair from the registered vote, two steps ahead
    logic [2:0][POINTER_BITS-1:0] seen;
    logic                         advance_seen;
    logic [POINTER_BITS-1:0]      vote;
    logic [POINTER_BITS-1:0]      next_pointer;

    assign vote         = (seen[0] & seen[1]) | (seen[0] & seen[2]) | (seen[1] & seen[2]);
    assign next_pointer = vote + POINTER_BITS'(advance_seen) + POINTER_BITS'(advance);

    if (WATCH) begin : watched
        tmr_disagree #(.WIDTH(POINTER_BITS)) watch (.copies(seen), .differ(repair));
    end else begin : unwatched
        assign repair = 1'b0;
    end

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            seen         <= '0;
            advance_seen <= 1'b0;
            pointer      <= '0;
            gray         <= '0;
            refused      <= 1'b0;
        end else begin
            seen         <= pointer_copies;
            advance_seen <= advance;
            pointer      <= next_pointer;
            gray         <= next_pointer ^ (next_pointer >> 1);
            refused      <= enable & limit;
        end
    end

endmodule
