// Byte-wide SECDED frame buffer with one port per clock, inputs voted at the ports
module lfb_frame_buffer
  import lfb_eth_pkg::*;
#(
  parameter int ADDRESS_BITS = 12,
  parameter int DEPTH        = 2 ** ADDRESS_BITS
) (
  input  logic                        clk_a,
  input  logic [2:0]                  enable_a_copies,
  input  logic [2:0]                  write_a_copies,
  input  logic [2:0][ADDRESS_BITS-1:0] address_a_copies,
  input  logic [2:0][BYTE_CODE_BITS-1:0] code_a_copies,
  output logic [BYTE_CODE_BITS-1:0]   read_a,

  input  logic                        clk_b,
  input  logic [2:0]                  enable_b_copies,
  input  logic [2:0]                  write_b_copies,
  input  logic [2:0][ADDRESS_BITS-1:0] address_b_copies,
  input  logic [2:0][BYTE_CODE_BITS-1:0] code_b_copies,
  output logic [BYTE_CODE_BITS-1:0]   read_b
);

  logic                      enable_a, write_a, enable_b, write_b;
  logic [ADDRESS_BITS-1:0]   address_a, address_b;
  logic [BYTE_CODE_BITS-1:0] code_a, code_b;
  logic [BYTE_CODE_BITS-1:0] raw_a, raw_b;

  vote3 #(.WIDTH(2 + ADDRESS_BITS + BYTE_CODE_BITS)) vote_a (
    .a({enable_a_copies[0], write_a_copies[0], address_a_copies[0], code_a_copies[0]}),
    .b({enable_a_copies[1], write_a_copies[1], address_a_copies[1], code_a_copies[1]}),
    .c({enable_a_copies[2], write_a_copies[2], address_a_copies[2], code_a_copies[2]}),
    .y({enable_a, write_a, address_a, code_a})
  );

  vote3 #(.WIDTH(2 + ADDRESS_BITS + BYTE_CODE_BITS)) vote_b (
    .a({enable_b_copies[0], write_b_copies[0], address_b_copies[0], code_b_copies[0]}),
    .b({enable_b_copies[1], write_b_copies[1], address_b_copies[1], code_b_copies[1]}),
    .c({enable_b_copies[2], write_b_copies[2], address_b_copies[2], code_b_copies[2]}),
    .y({enable_b, write_b, address_b, code_b})
  );

  // Storage is reachable as <instance>.memory for fault injection in simulation.
  // Configuration clears the EBRs, and the all-zero word is a valid codeword, so
  // the sweep finds clean words at power-up. Simulation starts from the same state.
  // The two sides never own a slot at the same time, and each port reads and
  // writes only the slots that its side owns, so the ports never meet on one
  // address and collision behaviour is left open for the EBR mapping.
  (* no_rw_check *)
  logic [BYTE_CODE_BITS-1:0] memory [DEPTH];

`ifndef SYNTHESIS
  initial begin
    for (int i = 0; i < DEPTH; i++) memory[i] = '0;
  end
`endif

  always_ff @(posedge clk_a) begin
    if (enable_a) begin
      if (write_a) memory[address_a] <= code_a;
      raw_a <= memory[address_a];
    end
    read_a <= raw_a;
  end

  always_ff @(posedge clk_b) begin
    if (enable_b) begin
      if (write_b) memory[address_b] <= code_b;
      raw_b <= memory[address_b];
    end
    read_b <= raw_b;
  end

endmodule
