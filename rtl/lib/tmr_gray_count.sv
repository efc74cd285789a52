// Event counter whose three copies cross into another domain in Gray code
module tmr_gray_count #(
    parameter int WIDTH = 32
) (
    input  logic                  source_clk,
    input  logic                  source_reset,
    input  logic [2:0]            event_copies,

    input  logic                  destination_clk,
    input  logic                  destination_reset,
    output logic [2:0][WIDTH-1:0] count_copies,
    output logic [WIDTH-1:0]      count
);

    // Binary count in the source domain
    logic [2:0][WIDTH-1:0] binary_copies;
    logic [2:0][WIDTH-1:0] gray_next_copies;
    logic [2:0][WIDTH-1:0] gray_copies;

    tmr_counter #(.WIDTH(WIDTH)) counter (
        .clk(source_clk), .reset(source_reset),
        .enable_copies(event_copies), .load_copies('0), .load_value_copies('0),
        .count_copies(binary_copies), .last_copies(), .repair()
    );

    for (genvar copy = 0; copy < 3; copy++) begin : encode
        assign gray_next_copies[copy] = binary_copies[copy] ^ (binary_copies[copy] >> 1);
    end

    // Gray register, one per copy, then one synchronizer per copy
    tmr_sync #(.WIDTH(WIDTH), .STAGES(1)) gray_register (
        .clk(source_clk), .reset(source_reset), .d_copies(gray_next_copies),
        .q_copies(gray_copies)
    );

    logic [2:0][WIDTH-1:0] gray_far_copies;

    tmr_sync #(.WIDTH(WIDTH), .STAGES(2)) gray_sync (
        .clk(destination_clk), .reset(destination_reset), .d_copies(gray_copies),
        .q_copies(gray_far_copies)
    );

    for (genvar copy = 0; copy < 3; copy++) begin : decode
        for (genvar i = 0; i < WIDTH; i++) begin : binary_bit
            assign count_copies[copy][i] = ^gray_far_copies[copy][WIDTH-1:i];
        end
    end

    vote3 #(.WIDTH(WIDTH)) vote_count (
        .a(count_copies[0]), .b(count_copies[1]), .c(count_copies[2]), .y(count)
    );

endmodule

// Exact wide total of narrow event counts that cross from other domains.
// Every control cycle the total moves by the number of events that the
// sources' counts have moved on since the last voted count. The step of each
// source is the median of its three copies' steps, because two sound copies can
// be a count apart while the third is upset, and a bitwise vote of three
// different counts need not be any of them.
module tmr_gray_total #(
    parameter int SOURCES    = 1,
    parameter int COUNT_BITS = 5,
    parameter int TOTAL_BITS = 32
) (
    input  logic                                    clk,
    input  logic                                    reset,
    input  logic [SOURCES-1:0][2:0][COUNT_BITS-1:0] count_copies,
    input  logic [2:0]                              event_copies,
    output logic [2:0][TOTAL_BITS-1:0]              total_copies
);

    // The three compares run side by side. Ties need no care, because equal
    // steps give the same value whichever of them is picked.
    function automatic logic signed [COUNT_BITS-1:0] median(
        input logic signed [COUNT_BITS-1:0] a,
        input logic signed [COUNT_BITS-1:0] b,
        input logic signed [COUNT_BITS-1:0] c
    );
        logic a_below_b;
        logic b_below_c;
        logic a_below_c;
        a_below_b = a < b;
        b_below_c = b < c;
        a_below_c = a < c;
        if (a_below_b == b_below_c)
            return b;
        else if (a_below_b != a_below_c)
            return a;
        else
            return c;
    endfunction

    // Next state, formed once from the votes. A step is signed, because a
    // copy-and-repair counter whose copies see an event a cycle apart runs one
    // count ahead in one copy for a cycle, and a median that took that count
    // must be able to step back. The steps are summed narrow in a tree before
    // the one wide add.
    localparam int SUM_BITS = COUNT_BITS + $clog2(SOURCES + 1);
    localparam int LEAVES   = 1 << $clog2(SOURCES);

    logic [2:0][SOURCES-1:0][COUNT_BITS-1:0] last_copies;
    logic [SOURCES-1:0][COUNT_BITS-1:0]      last_next;
    logic [2*LEAVES-2:0][SUM_BITS-1:0]       step_tree;
    logic                                    event_voted;
    logic [TOTAL_BITS-1:0]                   total_voted;
    logic [TOTAL_BITS-1:0]                   total_next;

    for (genvar source = 0; source < LEAVES; source++) begin : steps
        if (source < SOURCES) begin : counted
            logic        [COUNT_BITS-1:0] last_voted;
            logic signed [COUNT_BITS-1:0] step;

            assign last_voted = (last_copies[0][source] & last_copies[1][source])
                                | (last_copies[0][source] & last_copies[2][source])
                                | (last_copies[1][source] & last_copies[2][source]);
            assign step = median(count_copies[source][0] - last_voted, count_copies[source][1] - last_voted,
                                 count_copies[source][2] - last_voted);

            assign last_next[source]             = last_voted + step;
            assign step_tree[LEAVES - 1 + source] = {{(SUM_BITS - COUNT_BITS){step[COUNT_BITS-1]}}, step};
        end else begin : padding
            assign step_tree[LEAVES - 1 + source] = '0;
        end
    end

    for (genvar node = 0; node < LEAVES - 1; node++) begin : sums
        assign step_tree[node] = step_tree[2 * node + 1] + step_tree[2 * node + 2];
    end

    assign event_voted = (event_copies[0] & event_copies[1]) | (event_copies[0] & event_copies[2])
                         | (event_copies[1] & event_copies[2]);
    assign total_voted = (total_copies[0] & total_copies[1]) | (total_copies[0] & total_copies[2])
                         | (total_copies[1] & total_copies[2]);
    assign total_next  = total_voted + {{(TOTAL_BITS - SUM_BITS){step_tree[0][SUM_BITS-1]}}, step_tree[0]}
                         + {{(TOTAL_BITS - 1){1'b0}}, event_voted};

    tmr_gray_total_copy #(.SOURCES(SOURCES), .COUNT_BITS(COUNT_BITS), .TOTAL_BITS(TOTAL_BITS)) copy_a (
        .clk, .reset, .last_next, .total_next, .last_count(last_copies[0]), .total(total_copies[0])
    );
    tmr_gray_total_copy #(.SOURCES(SOURCES), .COUNT_BITS(COUNT_BITS), .TOTAL_BITS(TOTAL_BITS)) copy_b (
        .clk, .reset, .last_next, .total_next, .last_count(last_copies[1]), .total(total_copies[1])
    );
    tmr_gray_total_copy #(.SOURCES(SOURCES), .COUNT_BITS(COUNT_BITS), .TOTAL_BITS(TOTAL_BITS)) copy_c (
        .clk, .reset, .last_next, .total_next, .last_count(last_copies[2]), .total(total_copies[2])
    );

endmodule

(* keep_hierarchy *)
module tmr_gray_total_copy #(
    parameter int SOURCES    = 1,
    parameter int COUNT_BITS = 5,
    parameter int TOTAL_BITS = 32
) (
    input  logic                               clk,
    input  logic                               reset,
    input  logic [SOURCES-1:0][COUNT_BITS-1:0] last_next,
    input  logic [TOTAL_BITS-1:0]              total_next,
    output logic [SOURCES-1:0][COUNT_BITS-1:0] last_count,
    output logic [TOTAL_BITS-1:0]              total
);

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            last_count <= '0;
            total      <= '0;
        end else begin
            last_count <= last_next;
            total      <= total_next;
        end
    end

endmodule
