// Triplicated 3-bit Gray pointer with increment, load and registered repair
module lfb_gray_pointer
  import lfb_eth_pkg::*;
#(
  parameter bit WATCH = 1'b0
) (
  input  logic            clk,
  input  logic            reset,
  input  logic [2:0]      increment_copies,
  input  logic [2:0]      load_copies,
  input  logic [2:0][2:0] load_value_copies,
  output logic [2:0][2:0] pointer_copies,
  output logic            repair
);

  lfb_gray_pointer_copy #(.WATCH(WATCH)) copy_a (
    .clk, .reset, .increment(increment_copies[0]), .load(load_copies[0]),
    .load_value(load_value_copies[0]), .pointer_copies, .pointer(pointer_copies[0]), .repair
  );
  lfb_gray_pointer_copy copy_b (
    .clk, .reset, .increment(increment_copies[1]), .load(load_copies[1]),
    .load_value(load_value_copies[1]), .pointer_copies, .pointer(pointer_copies[1]),
    .repair()
  );
  lfb_gray_pointer_copy copy_c (
    .clk, .reset, .increment(increment_copies[2]), .load(load_copies[2]),
    .load_value(load_value_copies[2]), .pointer_copies, .pointer(pointer_copies[2]),
    .repair()
  );

endmodule

(* keep_hierarchy *)
module lfb_gray_pointer_copy
  import lfb_eth_pkg::*;
#(
  parameter bit WATCH = 1'b0
) (
  input  logic            clk,
  input  logic            reset,
  input  logic            increment,
  input  logic            load,
  input  logic [2:0]      load_value,
  input  logic [2:0][2:0] pointer_copies,
  output logic [2:0]      pointer,
  output logic            repair
);

  function automatic logic [2:0] step(input logic [2:0] value, input logic up,
                                      input logic set, input logic [2:0] set_value);
    if (set)     return set_value;
    else if (up) return gray_next(value);
    else         return value;
  endfunction

  logic [2:0][2:0] seen;
  logic            increment_seen, load_seen;
  logic [2:0]      value_seen;
  logic [2:0]      voted;

  vote3 #(.WIDTH(3)) vote (.a(seen[0]), .b(seen[1]), .c(seen[2]), .y(voted));

  if (WATCH) begin : watched
    tmr_disagree #(.WIDTH(3)) watch (.copies(seen), .differ(repair));
  end else begin : unwatched
    assign repair = 1'b0;
  end

  // advance the registered vote by the two steps since it was taken
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      seen           <= '0;
      increment_seen <= 1'b0;
      load_seen      <= 1'b0;
      value_seen     <= '0;
      pointer        <= '0;
    end else begin
      seen           <= pointer_copies;
      increment_seen <= increment;
      load_seen      <= load;
      value_seen     <= load_value;
      pointer        <= step(step(voted, increment_seen, load_seen, value_seen),
                             increment, load, load_value);
    end
  end

endmodule
