// Pipelined adder tree, one register per level
module lfb_adder_tree #(
  parameter int TERMS       = 16,
  parameter int INPUT_BITS  = 34,
  parameter int OUTPUT_BITS = 38
) (
  input  logic                                  clk,
  input  logic signed [TERMS-1:0][INPUT_BITS-1:0] terms,
  output logic signed [OUTPUT_BITS-1:0]         sum
);
  localparam int LEVELS = $clog2(TERMS);

  function automatic int count(input int level);
    return (TERMS + (1 << level) - 1) >> level;
  endfunction

  for (genvar level = 0; level <= LEVELS; level++) begin : stage
    logic signed [OUTPUT_BITS-1:0] partial [count(level)];

    if (level == 0) begin : inputs
      for (genvar i = 0; i < TERMS; i++) begin : extend
        assign partial[i] = OUTPUT_BITS'(signed'(terms[i]));
      end
    end else begin : adders
      for (genvar i = 0; i < count(level); i++) begin : pair
        if (2 * i + 1 < count(level - 1)) begin : add
          always_ff @(posedge clk)
            partial[i] <= stage[level-1].partial[2*i] + stage[level-1].partial[2*i+1];
        end else begin : pass
          always_ff @(posedge clk) partial[i] <= stage[level-1].partial[2*i];
        end
      end
    end
  end

  assign sum = stage[LEVELS].partial[0];
endmodule
