// Round half up by SHIFT bits, then saturate to OUTPUT_BITS
module lfb_round_saturate #(
  parameter int INPUT_BITS  = 34,
  parameter int SHIFT       = 16,
  parameter int OUTPUT_BITS = 16,
  parameter bit ROUND       = 1'b1
) (
  input  logic signed [INPUT_BITS-1:0]  value,
  output logic signed [OUTPUT_BITS-1:0] result
);
  localparam int SUM_BITS     = INPUT_BITS + 1;
  localparam int SHIFTED_BITS = SUM_BITS - SHIFT;

  localparam logic signed [SHIFTED_BITS-1:0] HIGHEST = SHIFTED_BITS'((64'sd1 <<< (OUTPUT_BITS - 1)) - 1);
  localparam logic signed [SHIFTED_BITS-1:0] LOWEST  = SHIFTED_BITS'(-(64'sd1 <<< (OUTPUT_BITS - 1)));

  logic signed [SUM_BITS-1:0]     rounded;
  logic signed [SHIFTED_BITS-1:0] shifted;

  if (SHIFT == 0 || !ROUND) begin : truncate
    assign rounded = SUM_BITS'(value);
  end else begin : half_up
    assign rounded = SUM_BITS'(value) + (SUM_BITS'(1) <<< (SHIFT - 1));
  end

  assign shifted = SHIFTED_BITS'(rounded >>> SHIFT);

  always_comb begin
    if (shifted > HIGHEST)     result = HIGHEST[OUTPUT_BITS-1:0];
    else if (shifted < LOWEST) result = LOWEST[OUTPUT_BITS-1:0];
    else                       result = shifted[OUTPUT_BITS-1:0];
  end
endmodule
