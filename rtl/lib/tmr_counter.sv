// Triplicated modulo counter with enable and synchronous load.
// Each copy counts from its own inputs. With VOTED_LOOP = 0 (100 and 125 MHz)
// a copy also registers all three counts and its own inputs, and computes its
// next count by advancing the registered vote two steps in one add, so a copy that was
// upset is back in step two cycles later and no path runs from another band
// through a voter into this copy in one cycle. With VOTED_LOOP = 1 (50 MHz)
// the next count is advanced from the live vote of all three. With WATCH set,
// copy A raises repair in every cycle in which the three registered counts
// differ, which is the cycle in which a copy reloads from the vote.
module tmr_counter #(
    parameter int               WIDTH       = 10,
    parameter int               MODULO      = 2 ** WIDTH,
    parameter bit               VOTED_LOOP  = 1'b0,
    parameter logic [WIDTH-1:0] RESET_VALUE = '0,
    parameter bit               WATCH       = 1'b0
) (
    input  logic                  clk,
    input  logic                  reset,
    input  logic [2:0]            enable_copies,
    input  logic [2:0]            load_copies,
    input  logic [2:0][WIDTH-1:0] load_value_copies,
    output logic [2:0][WIDTH-1:0] count_copies,
    output logic [2:0]            last_copies,
    output logic                  repair
);

    tmr_counter_copy #(
        .WIDTH(WIDTH), .MODULO(MODULO), .VOTED_LOOP(VOTED_LOOP), .RESET_VALUE(RESET_VALUE),
        .WATCH(WATCH)
    ) copy_a (
        .clk, .reset, .enable(enable_copies[0]), .load(load_copies[0]),
        .load_value(load_value_copies[0]), .count_copies, .count(count_copies[0]),
        .last(last_copies[0]), .repair
    );

    tmr_counter_copy #(
        .WIDTH(WIDTH), .MODULO(MODULO), .VOTED_LOOP(VOTED_LOOP), .RESET_VALUE(RESET_VALUE)
    ) copy_b (
        .clk, .reset, .enable(enable_copies[1]), .load(load_copies[1]),
        .load_value(load_value_copies[1]), .count_copies, .count(count_copies[1]),
        .last(last_copies[1]), .repair()
    );

    tmr_counter_copy #(
        .WIDTH(WIDTH), .MODULO(MODULO), .VOTED_LOOP(VOTED_LOOP), .RESET_VALUE(RESET_VALUE)
    ) copy_c (
        .clk, .reset, .enable(enable_copies[2]), .load(load_copies[2]),
        .load_value(load_value_copies[2]), .count_copies, .count(count_copies[2]),
        .last(last_copies[2]), .repair()
    );

endmodule

(* keep_hierarchy *)
module tmr_counter_copy #(
    parameter int               WIDTH       = 10,
    parameter int               MODULO      = 2 ** WIDTH,
    parameter bit               VOTED_LOOP  = 1'b0,
    parameter logic [WIDTH-1:0] RESET_VALUE = '0,
    parameter bit               WATCH       = 1'b0
) (
    input  logic                  clk,
    input  logic                  reset,
    input  logic                  enable,
    input  logic                  load,
    input  logic [WIDTH-1:0]      load_value,
    input  logic [2:0][WIDTH-1:0] count_copies,
    output logic [WIDTH-1:0]      count,
    output logic                  last,
    output logic                  repair
);

    function automatic logic [WIDTH-1:0] step(
        input logic [WIDTH-1:0] value,
        input logic             step_enable,
        input logic             step_load,
        input logic [WIDTH-1:0] step_value
    );
        if (step_load)
            return step_value;
        else if (!step_enable)
            return value;
        else if (value == WIDTH'(MODULO - 1))
            return '0;
        else
            return value + 1'b1;
    endfunction

    function automatic logic [WIDTH-1:0] majority(input logic [2:0][WIDTH-1:0] copies);
        return (copies[0] & copies[1]) | (copies[0] & copies[2]) | (copies[1] & copies[2]);
    endfunction

    assign last = (count == WIDTH'(MODULO - 1));

    if (VOTED_LOOP) begin : voted_loop
        always_ff @(posedge clk or posedge reset) begin
            if (reset) count <= RESET_VALUE;
            else       count <= step(majority(count_copies), enable, load, load_value);
        end

        assign repair = 1'b0;
    end else begin : registered_repair
        logic [2:0][WIDTH-1:0] seen;
        logic                  enable_seen;
        logic                  load_seen;
        logic [WIDTH-1:0]      value_seen;

        // Both steps since the registered vote are taken in one add of 0, 1 or 2,
        // and the wrapped sum is formed beside it, so one carry chain and a mux
        // remain between the vote and the register.
        logic [WIDTH-1:0] base;
        logic [1:0]       increment;
        logic [WIDTH-1:0] sum;
        logic [WIDTH+1:0] wrapped;
        logic [WIDTH-1:0] advanced;

        always_comb begin
            base      = load_seen ? value_seen : majority(seen);
            increment = 2'(enable_seen && !load_seen) + 2'(enable);
            sum       = base + WIDTH'(increment);
            wrapped   = {2'b00, base} + (WIDTH + 2)'(increment) - (WIDTH + 2)'(MODULO);
            if (MODULO == 2 ** WIDTH || wrapped[WIDTH+1])
                advanced = sum;
            else
                advanced = wrapped[WIDTH-1:0];
        end

        always_ff @(posedge clk or posedge reset) begin
            if (reset) begin
                seen        <= {3{RESET_VALUE}};
                enable_seen <= 1'b0;
                load_seen   <= 1'b0;
                value_seen  <= RESET_VALUE;
                count       <= RESET_VALUE;
            end else begin
                seen        <= count_copies;
                enable_seen <= enable;
                load_seen   <= load;
                value_seen  <= load_value;
                count       <= load ? load_value : advanced;
            end
        end

        if (WATCH) begin : watched
            tmr_disagree #(.WIDTH(WIDTH)) watch (.copies(seen), .differ(repair));
        end else begin : unwatched
            assign repair = 1'b0;
        end
    end

endmodule
