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
