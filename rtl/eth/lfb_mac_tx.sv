// Transmit MAC in clk_eth_tx. A posted slot is sent with preamble, padding to the
// minimum frame and FCS. The frame position, slot and length are triplicated
// counters with registered repair. The output byte is chosen by flags decoded a
// cycle early from the voted position, and the buffer is read READ_AHEAD cycles
// ahead of the byte. A post is pending while the post toggle differs from the
// done toggle, which flips at the end of the gap and takes only the power-on
// reset, so a frame cut short by an eth_tx reset is sent again whole.
module lfb_mac_tx
  import lfb_eth_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            power_on_reset,

  input  logic [2:0]                      post_copies,
  input  logic [2:0][1:0]                 post_slot_copies,
  input  logic [2:0][10:0]                post_length_copies,
  output logic [2:0]                      done_copies,
  output logic [2:0]                      busy_copies,
  output logic [2:0][1:0]                 busy_slot_copies,

  output logic [2:0]                      read_copies,
  output logic [2:0][TX_ADDRESS_BITS-1:0] address_copies,
  input  logic [2:0][7:0]                 read_data_copies,

  output logic [7:0]                      tx_data,
  output logic                            tx_valid,

  // a copy of the done toggle or the frame state is being repaired
  output logic                            repair
);

  localparam int POSITION_BITS = 12;
  localparam int FIRST_DATA    = 9;
  localparam int MIN_PAYLOAD   = 60;
  localparam int GAP           = 12;

  // The read is registered in each copy and the voted byte once more here, so
  // the buffer is read two cycles earlier than its own latency.
  localparam int READ_AHEAD    = BUFFER_READ_LATENCY + 2;
  localparam int FIRST_READ    = FIRST_DATA - READ_AHEAD;

  function automatic logic [10:0] padded(input logic [10:0] value);
    return value < 11'(MIN_PAYLOAD) ? 11'(MIN_PAYLOAD) : value;
  endfunction

  logic [2:0][POSITION_BITS-1:0] position;
  logic [2:0][1:0]               slot;
  logic [2:0][10:0]              length;
  logic [2:0]                    pending, finish;

  // A copy flips its done toggle only at the end of a frame's gap, which its
  // position cannot reach while its eth_tx reset is asserted.
  logic [2:0][0:0] done;

  logic done_repair, frame_repair;

  tmr_counter #(.WIDTH(1), .WATCH(1'b1)) done_toggle (
    .clk, .reset(power_on_reset), .enable_copies(finish), .load_copies('0),
    .load_value_copies('0), .count_copies(done), .last_copies(), .repair(done_repair)
  );

  assign done_copies = done;
  assign pending     = post_copies ^ done;

  lfb_mac_tx_copy #(
    .POSITION_BITS(POSITION_BITS), .FRAME_TAIL(FIRST_DATA + 4 + GAP - 1),
    .MIN_PAYLOAD(MIN_PAYLOAD), .FIRST_READ(FIRST_READ), .WATCH(1'b1)
  ) copy_a (
    .clk, .reset,
    .post(pending[0]), .post_slot(post_slot_copies[0]), .post_length(post_length_copies[0]),
    .position_copies(position), .slot_copies(slot), .length_copies(length),
    .position(position[0]), .slot(slot[0]), .length(length[0]), .finish(finish[0]),
    .read(read_copies[0]), .address(address_copies[0]), .repair(frame_repair)
  );

  lfb_mac_tx_copy #(
    .POSITION_BITS(POSITION_BITS), .FRAME_TAIL(FIRST_DATA + 4 + GAP - 1),
    .MIN_PAYLOAD(MIN_PAYLOAD), .FIRST_READ(FIRST_READ)
  ) copy_b (
    .clk, .reset,
    .post(pending[1]), .post_slot(post_slot_copies[1]), .post_length(post_length_copies[1]),
    .position_copies(position), .slot_copies(slot), .length_copies(length),
    .position(position[1]), .slot(slot[1]), .length(length[1]), .finish(finish[1]),
    .read(read_copies[1]), .address(address_copies[1]), .repair()
  );

  lfb_mac_tx_copy #(
    .POSITION_BITS(POSITION_BITS), .FRAME_TAIL(FIRST_DATA + 4 + GAP - 1),
    .MIN_PAYLOAD(MIN_PAYLOAD), .FIRST_READ(FIRST_READ)
  ) copy_c (
    .clk, .reset,
    .post(pending[2]), .post_slot(post_slot_copies[2]), .post_length(post_length_copies[2]),
    .position_copies(position), .slot_copies(slot), .length_copies(length),
    .position(position[2]), .slot(slot[2]), .length(length[2]), .finish(finish[2]),
    .read(read_copies[2]), .address(address_copies[2]), .repair()
  );

  always_ff @(posedge clk or posedge power_on_reset) begin
    if (power_on_reset) repair <= 1'b0;
    else                repair <= done_repair | frame_repair;
  end

  for (genvar x = 0; x < 3; x++) begin : status
    assign busy_copies[x]      = position[x] != '0;
    assign busy_slot_copies[x] = slot[x];
  end

  // voted position, length and read byte
  logic [POSITION_BITS-1:0] now;
  logic [10:0]              now_length;
  logic                     now_post;
  logic [7:0]               fetched_vote, fetched;

  vote3 #(.WIDTH(POSITION_BITS + 11 + 1)) vote_position (
    .a({position[0], length[0], pending[0]}), .b({position[1], length[1], pending[1]}),
    .c({position[2], length[2], pending[2]}), .y({now, now_length, now_post})
  );

  vote3 #(.WIDTH(8)) vote_data (
    .a(read_data_copies[0]), .b(read_data_copies[1]), .c(read_data_copies[2]), .y(fetched_vote)
  );

  // Output stage. The phase of the next byte is decoded from the voted position
  // a cycle early (the position steps by one inside a frame) against bounds
  // registered from the voted length. The bounds lag the length by two cycles,
  // which is safe because the length is loaded at position 1 and first compared
  // at position 8. These registers are single and rewritten every cycle, so an
  // upset spoils at most one frame, which the host rejects by its FCS.
  logic [10:0]              payload_length, data_length;
  logic [POSITION_BITS-1:0] data_end, payload_end, fcs_end;
  logic        preamble, delimiter, in_data, in_payload, in_fcs, crc_clear;
  logic [1:0]  fcs_byte;
  logic [31:0] crc, crc_now;
  logic        crc_take;
  logic [7:0]  next_byte;
  logic        next_valid;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      payload_length <= '0;
      data_length    <= '0;
      data_end       <= '0;
      payload_end    <= '0;
      fcs_end        <= '0;
      preamble       <= 1'b0;
      delimiter      <= 1'b0;
      in_data        <= 1'b0;
      in_payload     <= 1'b0;
      in_fcs         <= 1'b0;
      fcs_byte       <= '0;
      crc_clear      <= 1'b1;
      fetched        <= '0;
    end else begin
      payload_length <= now_length;
      data_length    <= padded(now_length);
      data_end       <= POSITION_BITS'(FIRST_DATA - 1) + POSITION_BITS'(data_length);
      payload_end    <= POSITION_BITS'(FIRST_DATA - 1) + POSITION_BITS'(payload_length);
      fcs_end        <= POSITION_BITS'(FIRST_DATA - 1 + 4) + POSITION_BITS'(data_length);

      preamble       <= (now == '0 && now_post) || (now >= 1 && now < POSITION_BITS'(FIRST_DATA - 2));
      delimiter      <= now == POSITION_BITS'(FIRST_DATA - 2);
      in_data        <= now >= POSITION_BITS'(FIRST_DATA - 1) && now < data_end;
      in_payload     <= now >= POSITION_BITS'(FIRST_DATA - 1) && now < payload_end;
      in_fcs         <= now >= data_end && now < fcs_end;
      fcs_byte       <= now[1:0] - data_end[1:0];
      crc_clear      <= now < POSITION_BITS'(FIRST_DATA - 1);
      fetched        <= fetched_vote;
    end
  end

  // The FCS is computed from tx_data, the register that drives the pins, so an
  // upset anywhere before it spoils the FCS of that frame as well. The first
  // FCS byte is formed while the last data byte is still in tx_data.
  assign crc_now = crc_take ? crc32_byte(crc, tx_data) : crc;

  always_comb begin
    next_valid = preamble || delimiter || in_data || in_fcs;
    next_byte  = 8'h00;
    if (preamble)        next_byte = 8'h55;
    else if (delimiter)  next_byte = 8'hd5;
    else if (in_payload) next_byte = fetched;
    else if (in_fcs)     next_byte = ~crc_now[8*fcs_byte +: 8];
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      crc      <= '1;
      crc_take <= 1'b0;
      tx_data  <= '0;
      tx_valid <= 1'b0;
    end else begin
      tx_data  <= next_byte;
      tx_valid <= next_valid;
      crc_take <= in_data;
      if (crc_clear) crc <= '1;
      else           crc <= crc_now;
    end
  end

endmodule

// One copy of the frame state (position, slot and length). It repairs like
// tmr_counter, from the registered vote advanced by the two steps since it was
// taken, but adds both steps in one adder, because two 12-bit incrementers in
// series do not close at 167 MHz. The frame end and the buffer read are
// registered from this copy's own state one cycle ahead of their use.
(* keep_hierarchy *)
module lfb_mac_tx_copy
  import lfb_eth_pkg::*;
#(
  parameter int POSITION_BITS = 12,
  parameter int FRAME_TAIL    = 24,
  parameter int MIN_PAYLOAD   = 60,
  parameter int FIRST_READ    = 3,
  parameter bit WATCH         = 1'b0
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          post,
  input  logic [1:0]                    post_slot,
  input  logic [10:0]                   post_length,
  input  logic [2:0][POSITION_BITS-1:0] position_copies,
  input  logic [2:0][1:0]               slot_copies,
  input  logic [2:0][10:0]              length_copies,
  output logic [POSITION_BITS-1:0]      position,
  output logic [1:0]                    slot,
  output logic [10:0]                   length,
  output logic                          finish,
  output logic                          read,
  output logic [TX_ADDRESS_BITS-1:0]    address,
  output logic                          repair
);

  logic [POSITION_BITS-1:0] frame_end, offset;
  logic                     start, advance, restart;

  assign start   = position == '0 && post;
  assign advance = position != '0;
  assign restart = start || position == frame_end;
  assign finish  = advance && position == frame_end;
  assign offset  = position - POSITION_BITS'(FIRST_READ);

  // registered repair
  logic [2:0][POSITION_BITS-1:0] position_seen;
  logic [2:0][1:0]               slot_seen;
  logic [2:0][10:0]              length_seen;
  logic                          advance_seen, restart_seen, start_seen;
  logic [1:0]                    post_slot_seen;
  logic [10:0]                   post_length_seen;
  logic [POSITION_BITS-1:0]      position_vote;
  logic [1:0]                    slot_vote;
  logic [10:0]                   length_vote;
  logic [1:0]                    steps;

  assign steps  = 2'(advance_seen) + 2'(advance);

  if (WATCH) begin : watched
    logic [2:0][POSITION_BITS+12:0] frame_seen;

    for (genvar i = 0; i < 3; i++) begin : frame
      assign frame_seen[i] = {position_seen[i], slot_seen[i], length_seen[i]};
    end

    tmr_disagree #(.WIDTH(POSITION_BITS + 13)) watch (.copies(frame_seen), .differ(repair));
  end else begin : unwatched
    assign repair = 1'b0;
  end

  vote3 #(.WIDTH(POSITION_BITS + 2 + 11)) vote (
    .a({position_seen[0], slot_seen[0], length_seen[0]}),
    .b({position_seen[1], slot_seen[1], length_seen[1]}),
    .c({position_seen[2], slot_seen[2], length_seen[2]}),
    .y({position_vote, slot_vote, length_vote})
  );

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      position_seen    <= '0;
      slot_seen        <= '0;
      length_seen      <= '0;
      advance_seen     <= 1'b0;
      restart_seen     <= 1'b0;
      start_seen       <= 1'b0;
      post_slot_seen   <= '0;
      post_length_seen <= '0;
      position         <= '0;
      slot             <= '0;
      length           <= '0;
    end else begin
      position_seen    <= position_copies;
      slot_seen        <= slot_copies;
      length_seen      <= length_copies;
      advance_seen     <= advance;
      restart_seen     <= restart;
      start_seen       <= start;
      post_slot_seen   <= post_slot;
      post_length_seen <= post_length;

      if (restart)           position <= POSITION_BITS'(start);
      else if (restart_seen) position <= POSITION_BITS'(start_seen) + POSITION_BITS'(advance);
      else                   position <= position_vote + POSITION_BITS'(steps);

      if (start) begin
        slot   <= post_slot;
        length <= post_length;
      end else if (start_seen) begin
        slot   <= post_slot_seen;
        length <= post_length_seen;
      end else begin
        slot   <= slot_vote;
        length <= length_vote;
      end
    end
  end

  // frame end and buffer read
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      frame_end <= '0;
      read      <= 1'b0;
      address   <= '0;
    end else begin
      frame_end <= POSITION_BITS'(FRAME_TAIL)
                   + POSITION_BITS'(length < 11'(MIN_PAYLOAD) ? 11'(MIN_PAYLOAD) : length);
      read      <= position >= POSITION_BITS'(FIRST_READ) && offset < POSITION_BITS'(length);
      address   <= {slot, offset[10:0]};
    end
  end

endmodule
