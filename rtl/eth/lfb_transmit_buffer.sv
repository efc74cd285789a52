// Transmit frame buffer: four byte lanes of SECDED bytes, one port per clock.
// Byte address A sits in lane A mod 4 at word A / 4. An access on port A names
// its first byte and up to four consecutive bytes, so an unaligned 32-bit write
// takes one cycle, and the lanes below the first byte's lane take the next
// word. Port B writes single bytes.
module lfb_transmit_buffer
  import lfb_eth_pkg::*;
#(
  parameter int ADDRESS_BITS = TX_ADDRESS_BITS,
  parameter int DEPTH        = TX_DEPTH,
  parameter int LANES        = TX_LANES
) (
  input  logic                                       clk_a,
  input  logic [2:0]                                 enable_a_copies,
  input  logic [2:0][LANES-1:0]                      write_a_copies,
  input  logic [2:0][ADDRESS_BITS-1:0]               address_a_copies,
  input  logic [2:0][LANES-1:0][BYTE_CODE_BITS-1:0]  code_a_copies,
  output logic [LANES-1:0][BYTE_CODE_BITS-1:0]       read_a,

  input  logic                                       clk_b,
  input  logic [2:0]                                 enable_b_copies,
  input  logic [2:0]                                 write_b_copies,
  input  logic [2:0][ADDRESS_BITS-1:0]               address_b_copies,
  input  logic [2:0][BYTE_CODE_BITS-1:0]             code_b_copies,
  output logic [LANES-1:0][BYTE_CODE_BITS-1:0]       read_b
);

  localparam int LANE_BITS  = $clog2(LANES);
  localparam int WORD_BITS  = ADDRESS_BITS - LANE_BITS;
  localparam int LANE_DEPTH = DEPTH / LANES;
  localparam int PORT_BITS  = 1 + LANES + ADDRESS_BITS + LANES * BYTE_CODE_BITS;

  logic                                 enable_a, enable_b, write_b;
  logic [LANES-1:0]                     write_a;
  logic [ADDRESS_BITS-1:0]              address_a, address_b;
  logic [LANES-1:0][BYTE_CODE_BITS-1:0] code_a;
  logic [BYTE_CODE_BITS-1:0]            code_b;

  vote3 #(.WIDTH(PORT_BITS)) vote_a (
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

  // byte i of an access lands in lane (A + i) mod 4
  function automatic logic [LANE_BITS-1:0] byte_of(input logic [LANE_BITS-1:0] lane,
                                                   input logic [LANE_BITS-1:0] first);
    return lane - first;
  endfunction

  function automatic logic [WORD_BITS-1:0] word_of(input logic [LANE_BITS-1:0] lane,
                                                   input logic [ADDRESS_BITS-1:0] address);
    return address[ADDRESS_BITS-1:LANE_BITS] + WORD_BITS'(lane < address[LANE_BITS-1:0]);
  endfunction

  // The storage of lane L is lanes[L].memory, reachable for fault injection.
  // Configuration clears the EBRs and the all-zero word is a valid codeword.
  // The two sides never own a slot at the same time, so the ports never meet
  // on one address.
  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    (* no_rw_check *)
    logic [BYTE_CODE_BITS-1:0] memory [LANE_DEPTH];
    logic [BYTE_CODE_BITS-1:0] raw_a, raw_b;
    logic [WORD_BITS-1:0]      word_a;
    logic [LANE_BITS-1:0]      index_a;

`ifndef SYNTHESIS
    initial begin
      for (int i = 0; i < LANE_DEPTH; i++) memory[i] = '0;
    end
`endif

    assign word_a  = word_of(LANE_BITS'(lane), address_a);
    assign index_a = byte_of(LANE_BITS'(lane), address_a[LANE_BITS-1:0]);

    always_ff @(posedge clk_a) begin
      if (enable_a) begin
        if (write_a[index_a]) memory[word_a] <= code_a[index_a];
        raw_a <= memory[word_a];
      end
      read_a[lane] <= raw_a;
    end

    always_ff @(posedge clk_b) begin
      if (enable_b) begin
        if (write_b && address_b[LANE_BITS-1:0] == LANE_BITS'(lane))
          memory[address_b[ADDRESS_BITS-1:LANE_BITS]] <= code_b;
        raw_b <= memory[address_b[ADDRESS_BITS-1:LANE_BITS]];
      end
      read_b[lane] <= raw_b;
    end
  end

endmodule
