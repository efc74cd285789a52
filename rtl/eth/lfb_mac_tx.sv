// Transmit MAC in clk_eth_tx. A posted slot is sent with preamble, padding to the
// minimum frame and FCS. The frame position, slot and length are triplicated
// counters with registered repair, and the buffer is read BUFFER_READ_LATENCY
// cycles ahead of the output byte.
module lfb_mac_tx
  import lfb_eth_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset,

  input  logic [2:0]                      post_copies,
  input  logic [2:0][1:0]                 post_slot_copies,
  input  logic [2:0][10:0]                post_length_copies,
  output logic [2:0]                      busy_copies,
  output logic [2:0][1:0]                 busy_slot_copies,

  output logic [2:0]                      read_copies,
  output logic [2:0][TX_ADDRESS_BITS-1:0] address_copies,
  input  logic [2:0][7:0]                 read_data_copies,

  output logic [7:0]                      tx_data,
  output logic                            tx_valid
);

  localparam int POSITION_BITS = 12;
  localparam int READ_AHEAD    = BUFFER_READ_LATENCY;
  localparam int FIRST_DATA    = 9;
  localparam int MIN_PAYLOAD   = 60;
  localparam int GAP           = 12;

  logic [2:0][POSITION_BITS-1:0] position;
  logic [2:0][1:0]               slot;
  logic [2:0][10:0]              length;
  logic [2:0]                    position_enable, position_load, start;
  logic [2:0][POSITION_BITS-1:0] position_value;
  logic [2:0][POSITION_BITS-1:0] frame_end;

  for (genvar x = 0; x < 3; x++) begin : lane
    logic [10:0] padded;
    assign padded     = length[x] < 11'(MIN_PAYLOAD) ? 11'(MIN_PAYLOAD) : length[x];
    assign frame_end[x] = POSITION_BITS'(FIRST_DATA + 4 + GAP - 1) + POSITION_BITS'(padded);
    assign start[x]   = position[x] == '0 && post_copies[x];
    assign position_enable[x] = position[x] != '0;
    assign position_load[x]   = start[x] || position[x] == frame_end[x];
    assign position_value[x]  = start[x] ? POSITION_BITS'(1) : '0;

    assign busy_copies[x]      = position[x] != '0;
    assign busy_slot_copies[x] = slot[x];
    assign read_copies[x]      = position[x] >= POSITION_BITS'(FIRST_DATA - READ_AHEAD)
                                 && position[x] < POSITION_BITS'(FIRST_DATA - READ_AHEAD) + POSITION_BITS'(length[x]);
    assign address_copies[x]   = (TX_ADDRESS_BITS'(slot[x]) << 11)
                                 + TX_ADDRESS_BITS'(position[x] - POSITION_BITS'(FIRST_DATA - READ_AHEAD));
  end

  tmr_counter #(.WIDTH(POSITION_BITS)) position_counter (
    .clk, .reset, .enable_copies(position_enable), .load_copies(position_load),
    .load_value_copies(position_value), .count_copies(position), .last_copies()
  );

  tmr_counter #(.WIDTH(2)) slot_register (
    .clk, .reset, .enable_copies('0), .load_copies(start),
    .load_value_copies(post_slot_copies), .count_copies(slot), .last_copies()
  );

  tmr_counter #(.WIDTH(11)) length_register (
    .clk, .reset, .enable_copies('0), .load_copies(start),
    .load_value_copies(post_length_copies), .count_copies(length), .last_copies()
  );

  // output byte from the voted position
  logic [POSITION_BITS-1:0] now;
  logic [10:0]              now_length;
  logic [7:0]               fetched;

  vote3 #(.WIDTH(POSITION_BITS + 11)) vote_position (
    .a({position[0], length[0]}), .b({position[1], length[1]}), .c({position[2], length[2]}),
    .y({now, now_length})
  );

  vote3 #(.WIDTH(8)) vote_data (
    .a(read_data_copies[0]), .b(read_data_copies[1]), .c(read_data_copies[2]), .y(fetched)
  );

  logic [31:0] crc;
  logic [10:0] padded_now;
  logic [POSITION_BITS-1:0] fcs_start;
  logic [7:0]  next_byte;
  logic        next_valid, in_data;

  assign padded_now = now_length < 11'(MIN_PAYLOAD) ? 11'(MIN_PAYLOAD) : now_length;
  assign fcs_start  = POSITION_BITS'(FIRST_DATA) + POSITION_BITS'(padded_now);
  assign in_data    = now >= POSITION_BITS'(FIRST_DATA) && now < fcs_start;

  always_comb begin
    next_valid = 1'b0;
    next_byte  = 8'h00;
    if (now >= 1 && now < POSITION_BITS'(FIRST_DATA - 1)) begin
      next_valid = 1'b1;
      next_byte  = 8'h55;
    end else if (now == POSITION_BITS'(FIRST_DATA - 1)) begin
      next_valid = 1'b1;
      next_byte  = 8'hd5;
    end else if (in_data) begin
      next_valid = 1'b1;
      next_byte  = (now - POSITION_BITS'(FIRST_DATA)) < POSITION_BITS'(now_length) ? fetched : 8'h00;
    end else if (now >= fcs_start && now < fcs_start + 4) begin
      next_valid = 1'b1;
      next_byte  = ~crc[8*(now - fcs_start) +: 8];
    end
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      crc      <= '1;
      tx_data  <= '0;
      tx_valid <= 1'b0;
    end else begin
      tx_data  <= next_byte;
      tx_valid <= next_valid;
      if (now < POSITION_BITS'(FIRST_DATA)) crc <= '1;
      else if (in_data)                     crc <= crc32_byte(crc, next_byte);
    end
  end

endmodule
