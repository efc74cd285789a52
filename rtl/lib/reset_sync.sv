// Domain reset, asserted asynchronously and released on the domain clock.
// The release chain is held in three copies and voted, so one upset in a
// chain flop neither releases nor asserts the domain reset.
module reset_sync #(
    parameter int STAGES = 3
) (
    input  logic       clk,
    input  logic       reset_in,
    output logic       reset,
    output logic [2:0] reset_copies
);

    reset_sync_copy #(.STAGES(STAGES)) copy_a (.clk, .reset_in, .reset(reset_copies[0]));
    reset_sync_copy #(.STAGES(STAGES)) copy_b (.clk, .reset_in, .reset(reset_copies[1]));
    reset_sync_copy #(.STAGES(STAGES)) copy_c (.clk, .reset_in, .reset(reset_copies[2]));

    vote3 #(.WIDTH(1)) vote (
        .a(reset_copies[0]), .b(reset_copies[1]), .c(reset_copies[2]), .y(reset)
    );

endmodule

(* keep_hierarchy *)
module reset_sync_copy #(
    parameter int STAGES = 3
) (
    input  logic clk,
    input  logic reset_in,
    output logic reset
);

    logic [STAGES-1:0] chain;

    always_ff @(posedge clk or posedge reset_in) begin
        if (reset_in) chain <= '1;
        else          chain <= {chain[STAGES-2:0], 1'b0};
    end

    assign reset = chain[STAGES-1];

endmodule
