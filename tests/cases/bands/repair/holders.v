// Three copies of an enabled register and their voter
(* keep_hierarchy *)
module holder (
  input      clk,
  input      d,
  input      enable,
  output reg q
);
  always @(posedge clk) if (enable) q <= d;
endmodule

module holders (
  input  clk,
  input  d,
  input  enable,
  output y
);
  wire a, b, c;

  holder copy_a (.clk(clk), .d(d), .enable(enable), .q(a));
  holder copy_b (.clk(clk), .d(d), .enable(enable), .q(b));
  holder copy_c (.clk(clk), .d(d), .enable(enable), .q(c));

  assign y = (a & b) | (a & c) | (b & c);
endmodule
