// Triplicated sticky flag. Set wins over clear. The repair follows the same
// two schemes as the triplicated counter (VOTED_LOOP selects), and so does
// the repair output of WATCH.
module tmr_flag #(
    parameter bit VOTED_LOOP  = 1'b0,
    parameter bit RESET_VALUE = 1'b0,
    parameter bit WATCH       = 1'b0
) (
    input  logic       clk,
    input  logic       reset,
    input  logic [2:0] set_copies,
    input  logic [2:0] clear_copies,
    output logic [2:0] flag_copies,
    output logic       repair
);

    tmr_flag_copy #(.VOTED_LOOP(VOTED_LOOP), .RESET_VALUE(RESET_VALUE), .WATCH(WATCH)) copy_a (
        .clk, .reset, .set(set_copies[0]), .clear(clear_copies[0]),
        .flag_copies, .flag(flag_copies[0]), .repair
    );
    tmr_flag_copy #(.VOTED_LOOP(VOTED_LOOP), .RESET_VALUE(RESET_VALUE)) copy_b (
        .clk, .reset, .set(set_copies[1]), .clear(clear_copies[1]),
        .flag_copies, .flag(flag_copies[1]), .repair()
    );
    tmr_flag_copy #(.VOTED_LOOP(VOTED_LOOP), .RESET_VALUE(RESET_VALUE)) copy_c (
        .clk, .reset, .set(set_copies[2]), .clear(clear_copies[2]),
        .flag_copies, .flag(flag_copies[2]), .repair()
    );

endmodule

(* keep_hierarchy *)
module tmr_flag_copy #(
    parameter bit VOTED_LOOP  = 1'b0,
    parameter bit RESET_VALUE = 1'b0,
    parameter bit WATCH       = 1'b0
) (
    input  logic       clk,
    input  logic       reset,
    input  logic       set,
    input  logic       clear,
    input  logic [2:0] flag_copies,
    output logic       flag,
    output logic       repair
);

    function automatic logic majority(input logic [2:0] copies);
        return (copies[0] & copies[1]) | (copies[0] & copies[2]) | (copies[1] & copies[2]);
    endfunction

    if (VOTED_LOOP) begin : voted_loop
        always_ff @(posedge clk or posedge reset) begin
            if (reset) flag <= RESET_VALUE;
            else       flag <= set | (majority(flag_copies) & ~clear);
        end

        assign repair = 1'b0;
    end else begin : registered_repair
        logic [2:0] seen;
        logic       set_seen;
        logic       clear_seen;

        always_ff @(posedge clk or posedge reset) begin
            if (reset) begin
                seen       <= {3{RESET_VALUE}};
                set_seen   <= 1'b0;
                clear_seen <= 1'b0;
                flag       <= RESET_VALUE;
            end else begin
                seen       <= flag_copies;
                set_seen   <= set;
                clear_seen <= clear;
                flag       <= set | ((set_seen | (majority(seen) & ~clear_seen)) & ~clear);
            end
        end

        if (WATCH) begin : watched
            tmr_disagree #(.WIDTH(1)) watch (.copies(seen), .differ(repair));
        end else begin : unwatched
            assign repair = 1'b0;
        end
    end

endmodule
