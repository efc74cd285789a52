// One synchronizer per copy for triplicated signals entering a clock domain
module tmr_sync #(
    parameter int              WIDTH       = 1,
    parameter int              STAGES      = 2,
    parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
    input  logic                  clk,
    input  logic                  reset,
    input  logic [2:0][WIDTH-1:0] d_copies,
    output logic [2:0][WIDTH-1:0] q_copies
);

    tmr_sync_copy #(.WIDTH(WIDTH), .STAGES(STAGES), .RESET_VALUE(RESET_VALUE)) copy_a (
        .clk, .reset, .d(d_copies[0]), .q(q_copies[0])
    );
    tmr_sync_copy #(.WIDTH(WIDTH), .STAGES(STAGES), .RESET_VALUE(RESET_VALUE)) copy_b (
        .clk, .reset, .d(d_copies[1]), .q(q_copies[1])
    );
    tmr_sync_copy #(.WIDTH(WIDTH), .STAGES(STAGES), .RESET_VALUE(RESET_VALUE)) copy_c (
        .clk, .reset, .d(d_copies[2]), .q(q_copies[2])
    );

endmodule

(* keep_hierarchy *)
module tmr_sync_copy #(
    parameter int              WIDTH       = 1,
    parameter int              STAGES      = 2,
    parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
    input  logic             clk,
    input  logic             reset,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    logic [STAGES-1:0][WIDTH-1:0] chain;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            chain <= {STAGES{RESET_VALUE}};
        end else begin
            chain[0] <= d;
            for (int i = 1; i < STAGES; i++) chain[i] <= chain[i - 1];
        end
    end

    assign q = chain[STAGES-1];

endmodule
