// Receive MAC in the rgmii_rxc domain. Every frame is written into the next free
// slot of the receive buffer from one byte register, and one checker computes its
// FCS, addresses, IPv4 header checksum and UDP checksum from that same register.
// The framing, slot and commit are held in three copies. A frame that passes is
// committed by each copy (descriptor written, slot pointer advanced), and the
// writes and pointers are voted. An upset in the single byte path can let a bad
// frame through, and the engine checks the checksums again after it has read the
// frame back, so that frame is dropped there. The
// slot pointer and the resynchronization count take only the power-on reset, so
// a reset of this domain loses the frame being written and keeps the committed
// ones. When the reader asks for it after its own reset, the writer
// resynchronizes its pointer to the reader's and drops the waiting frames, all
// of them or all but the one in the reader's hand.
module lfb_mac_rx
  import lfb_eth_pkg::*;
#(
  parameter logic [47:0] MAC_ADDRESS = 48'h02_4c_46_42_00_01,
  parameter logic [31:0] IP_ADDRESS  = 32'h0a_00_00_32
) (
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           pointer_reset,
  input  logic [2:0]                     resync_request_copies,
  input  logic [2:0]                     resync_keep_copies,

  input  logic [7:0]                     rx_data,
  input  logic                           rx_valid,
  input  logic                           rx_error,

  input  logic [2:0][RX_POINTER_BITS-1:0] released_copies,
  output logic [2:0][RX_POINTER_BITS-1:0] filled_copies,
  output logic [2:0]                     writer_ready_copies,

  output logic [2:0]                     write_copies,
  output logic [2:0][RX_ADDRESS_BITS-1:0] address_copies,
  output logic [2:0][7:0]                data_copies,
  output logic [2:0][RX_SLOTS-1:0]       owned_copies,

  // a copy of the slot pointer or the resynchronization count is being repaired
  output logic                           repair
);

  // reader state seen here
  logic [2:0][RX_POINTER_BITS-1:0] released_seen;
  logic [2:0]                      peer_reset_seen, peer_keep_seen;

  tmr_sync #(.WIDTH(RX_POINTER_BITS)) released_sync (
    .clk, .reset(pointer_reset), .d_copies(released_copies), .q_copies(released_seen)
  );

  tmr_sync #(.WIDTH(1)) resync_request_sync (
    .clk, .reset(pointer_reset), .d_copies(resync_request_copies), .q_copies(peer_reset_seen)
  );

  tmr_sync #(.WIDTH(1)) resync_keep_sync (
    .clk, .reset(pointer_reset), .d_copies(resync_keep_copies), .q_copies(peer_keep_seen)
  );

  // resynchronization sequence, counted so that it is repaired like any counter
  logic [2:0]      resync_enable, resync_load;
  logic [2:0][3:0] resync_count;

  logic resync_repair, pointer_repair;

  tmr_counter #(.WIDTH(4), .WATCH(1'b1)) resync (
    .clk, .reset(pointer_reset),
    .enable_copies(resync_enable), .load_copies(resync_load),
    .load_value_copies('0), .count_copies(resync_count), .last_copies(), .repair(resync_repair)
  );

  logic [2:0]                      pointer_increment, pointer_load;
  logic [2:0][RX_POINTER_BITS-1:0] pointer_value;

  lfb_gray_pointer #(.WATCH(1'b1)) filled (
    .clk, .reset(pointer_reset),
    .increment_copies(pointer_increment), .load_copies(pointer_load),
    .load_value_copies(pointer_value), .pointer_copies(filled_copies), .repair(pointer_repair)
  );

  always_ff @(posedge clk or posedge pointer_reset) begin
    if (pointer_reset) repair <= 1'b0;
    else               repair <= resync_repair | pointer_repair;
  end

  // One byte register feeds the buffer and the checker. The framing flags are
  // registered once more for each copy, so each can be placed near its own band.
  // They must not be merged.
  logic [7:0] rx_byte;
  logic       check_valid;
  (* keep *) logic [2:0] valid_staged, error_staged;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      rx_byte      <= '0;
      check_valid  <= 1'b0;
      valid_staged <= '0;
      error_staged <= '0;
    end else begin
      rx_byte      <= rx_data;
      check_valid  <= rx_valid;
      valid_staged <= {3{rx_valid}};
      error_staged <= {3{rx_error}};
    end
  end

  logic        data_good;
  logic [7:0]  data_kind;
  logic [15:0] data_length;

  lfb_mac_rx_check #(.MAC_ADDRESS(MAC_ADDRESS), .IP_ADDRESS(IP_ADDRESS)) check (
    .clk, .reset, .rx_data(rx_byte), .rx_valid(check_valid),
    .good(data_good), .kind(data_kind), .length(data_length)
  );

  lfb_mac_rx_copy copy_a (
    .clk, .reset, .pointer_reset, .rx_data(rx_byte), .rx_valid(valid_staged[0]), .rx_error(error_staged[0]),
    .data_good, .data_kind, .data_length,
    .released(released_seen[0]), .peer_reset(peer_reset_seen[0]), .peer_keep(peer_keep_seen[0]),
    .filled(filled_copies[0]),
    .resync_count(resync_count[0]), .resync_enable(resync_enable[0]), .resync_load(resync_load[0]),
    .pointer_increment(pointer_increment[0]), .pointer_load(pointer_load[0]),
    .pointer_value(pointer_value[0]), .writer_ready(writer_ready_copies[0]),
    .write(write_copies[0]), .address(address_copies[0]), .data(data_copies[0]),
    .owned(owned_copies[0])
  );

  lfb_mac_rx_copy copy_b (
    .clk, .reset, .pointer_reset, .rx_data(rx_byte), .rx_valid(valid_staged[1]), .rx_error(error_staged[1]),
    .data_good, .data_kind, .data_length,
    .released(released_seen[1]), .peer_reset(peer_reset_seen[1]), .peer_keep(peer_keep_seen[1]),
    .filled(filled_copies[1]),
    .resync_count(resync_count[1]), .resync_enable(resync_enable[1]), .resync_load(resync_load[1]),
    .pointer_increment(pointer_increment[1]), .pointer_load(pointer_load[1]),
    .pointer_value(pointer_value[1]), .writer_ready(writer_ready_copies[1]),
    .write(write_copies[1]), .address(address_copies[1]), .data(data_copies[1]),
    .owned(owned_copies[1])
  );

  lfb_mac_rx_copy copy_c (
    .clk, .reset, .pointer_reset, .rx_data(rx_byte), .rx_valid(valid_staged[2]), .rx_error(error_staged[2]),
    .data_good, .data_kind, .data_length,
    .released(released_seen[2]), .peer_reset(peer_reset_seen[2]), .peer_keep(peer_keep_seen[2]),
    .filled(filled_copies[2]),
    .resync_count(resync_count[2]), .resync_enable(resync_enable[2]), .resync_load(resync_load[2]),
    .pointer_increment(pointer_increment[2]), .pointer_load(pointer_load[2]),
    .pointer_value(pointer_value[2]), .writer_ready(writer_ready_copies[2]),
    .write(write_copies[2]), .address(address_copies[2]), .data(data_copies[2]),
    .owned(owned_copies[2])
  );

endmodule

// The frame state of a copy is restarted by every start of frame, so an upset in
// it spoils at most one frame in one copy.
(* keep_hierarchy *)
module lfb_mac_rx_copy
  import lfb_eth_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       pointer_reset,
  input  logic [7:0]                 rx_data,
  input  logic                       rx_valid,
  input  logic                       rx_error,
  input  logic                       data_good,
  input  logic [7:0]                 data_kind,
  input  logic [15:0]                data_length,

  input  logic [RX_POINTER_BITS-1:0] released,
  input  logic                       peer_reset,
  input  logic                       peer_keep,
  input  logic [RX_POINTER_BITS-1:0] filled,

  input  logic [3:0]                 resync_count,
  output logic                       resync_enable,
  output logic                       resync_load,
  output logic                       pointer_increment,
  output logic                       pointer_load,
  output logic [RX_POINTER_BITS-1:0] pointer_value,
  output logic                       writer_ready,

  output logic                       write,
  output logic [RX_ADDRESS_BITS-1:0] address,
  output logic [7:0]                 data,
  output logic [RX_SLOTS-1:0]        owned
);

  // The empty descriptor and the new pointer are taken from the same reader
  // pointer, which holds while the reader waits for the resync. The descriptor
  // is written in two cycles, so a reset that drops one of them at the port
  // still leaves it written before the pointer is published. When the reader
  // keeps the frame in its hand, that slot is left alone and only the frames
  // behind it are dropped. The keep flag is steady from before the request.
  // The pointer is loaded one cycle after the descriptor write, because the
  // buffer port registers that write and it reaches the EBR a cycle late. The
  // same holds for the last descriptor byte of a frame and its commit.
  localparam logic [3:0] RESYNC_WRITE   = 4'd8;
  localparam logic [3:0] RESYNC_PUBLISH = 4'd9;
  localparam logic [3:0] RESYNC_DONE    = 4'd15;

  typedef enum logic [3:0] {
    IDLE, PREAMBLE, FRAME, DISCARD, CHECK, COMMIT_KIND, COMMIT_HIGH, COMMIT_LOW, COMMIT_PUBLISH
  } state_t;

  state_t      state;
  logic [10:0] index;
  logic [1:0]  slot;
  logic        broken;
  logic [7:0]  kind;
  logic [15:0] length;

  logic [2:0] released_binary, filled_binary, occupied;
  assign released_binary = gray_to_binary(released);
  assign filled_binary   = gray_to_binary(filled);
  assign occupied        = filled_binary - released_binary;

  // resync sequence at power-on and on the reader's request
  // The sequence holds while this domain is in reset, so the empty descriptor,
  // which the reset would drop at the port, is written before the pointer moves.
  // The hold uses the reset as registered at the last edge, because the domain
  // reset is asserted asynchronously and the count keeps its value through it.
  logic reset_registered;

  always_ff @(posedge clk) reset_registered <= reset;

  assign writer_ready  = resync_count == RESYNC_DONE;
  assign resync_load   = peer_reset;
  assign resync_enable = !peer_reset && !writer_ready && !reset_registered;
  assign pointer_load  = resync_count == RESYNC_PUBLISH && !peer_reset && !reset_registered;

  always_ff @(posedge clk or posedge pointer_reset) begin
    if (pointer_reset)                     pointer_value <= '0;
    else if (resync_count == RESYNC_WRITE) pointer_value <= binary_to_gray(released_binary + 3'd1);
  end

  logic frame_good;
  assign frame_good = data_good && !broken && writer_ready;

  // framing and commit
  logic [7:0] b;
  assign b = rx_data;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      state  <= IDLE;
      index  <= '0;
      slot   <= '0;
      broken <= 1'b0;
      kind   <= KIND_NONE;
      length <= '0;
    end else begin
      case (state)
        IDLE, DISCARD: if (!rx_valid) state <= IDLE;
                       else if (state == IDLE) state <= PREAMBLE;

        PREAMBLE: begin
          if (!rx_valid) state <= IDLE;
          else if (b == 8'hd5) begin
            state <= (writer_ready && occupied < 3'(RX_SLOTS)) ? FRAME : DISCARD;
            slot   <= filled_binary[1:0];
            index  <= '0;
            broken <= 1'b0;
          end else if (b != 8'h55) state <= DISCARD;
        end

        FRAME: begin
          if (!rx_valid) begin
            state <= CHECK;
          end else begin
            index <= index + 11'd1;
            if (rx_error || !writer_ready || index == 11'(RX_FRAME_LIMIT)) broken <= 1'b1;
            if (index == 11'(RX_FRAME_LIMIT)) state <= DISCARD;
          end
        end

        CHECK: begin
          if (frame_good) begin
            state  <= COMMIT_KIND;
            kind   <= data_kind;
            length <= data_length;
          end else begin
            state <= IDLE;
          end
        end

        COMMIT_KIND: state <= COMMIT_HIGH;
        COMMIT_HIGH: state <= COMMIT_LOW;
        COMMIT_LOW:  state <= COMMIT_PUBLISH;
        default:     state <= IDLE;
      endcase

      if (peer_reset) state <= IDLE;
    end
  end

  assign pointer_increment = state == COMMIT_PUBLISH && !peer_reset;

  // buffer writes
  logic [RX_ADDRESS_BITS-1:0] slot_base, resync_base;
  assign slot_base   = RX_ADDRESS_BITS'(slot) << 10;
  assign resync_base = RX_ADDRESS_BITS'(released_binary[1:0]) << 10;

  always_comb begin
    write   = 1'b0;
    address = slot_base + RX_ADDRESS_BITS'(RX_FRAME_OFFSET) + RX_ADDRESS_BITS'(index);
    data    = b;
    case (state)
      FRAME:       write = rx_valid && index < 11'(RX_FRAME_LIMIT);
      COMMIT_KIND: begin write = 1'b1; address = slot_base;        data = kind; end
      COMMIT_HIGH: begin write = 1'b1; address = slot_base + 12'd1; data = length[15:8]; end
      COMMIT_LOW:  begin write = 1'b1; address = slot_base + 12'd2; data = length[7:0]; end
      default: ;
    endcase
    if ((resync_count == RESYNC_WRITE - 4'd1 || resync_count == RESYNC_WRITE)
        && !peer_reset && !peer_keep && !reset_registered) begin
      write   = 1'b1;
      address = resync_base;
      data    = KIND_NONE;
    end
  end

  // the writer sweeps free slots that it is not filling
  always_comb begin
    for (int s = 0; s < RX_SLOTS; s++) begin
      owned[s] = ((3'(s) - released_binary) & 3'(RX_SLOTS - 1)) >= occupied && occupied < 3'(RX_SLOTS);
      if (state inside {FRAME, CHECK, COMMIT_KIND, COMMIT_HIGH, COMMIT_LOW, COMMIT_PUBLISH} && slot == 2'(s))
        owned[s] = 1'b0;
      if (!writer_ready) owned[s] = 1'b0;
    end
  end

endmodule

// Frame checks on the single byte register, with framing of their own that
// follows the same rules as the copies. Every stage is registered and runs every
// cycle. The frame ends with the first cycle without rx_valid, and the copies
// read the verdict one cycle later, when every stage holds the final state. The
// sums stop at least four bytes (the FCS) before the end of any frame that can
// pass, so their three-stage folds are settled by then as well. A UDP checksum
// of 0 fails.
module lfb_mac_rx_check
  import lfb_eth_pkg::*;
#(
  parameter logic [47:0] MAC_ADDRESS = 48'h02_4c_46_42_00_01,
  parameter logic [31:0] IP_ADDRESS  = 32'h0a_00_00_32
) (
  input  logic        clk,
  input  logic        reset,
  input  logic [7:0]  rx_data,
  input  logic        rx_valid,
  output logic        good,
  output logic [7:0]  kind,
  output logic [15:0] length
);

  typedef enum logic [1:0] {IDLE, PREAMBLE, FRAME, DISCARD} phase_t;

  phase_t      phase;
  logic [10:0] index;
  logic [31:0] crc;
  logic [19:0] ip_sum;
  logic [25:0] udp_sum;
  logic [15:0] total_length, udp_length;
  logic [7:0]  held;
  logic        unicast, broadcast, is_arp, is_ip, is_icmp, is_udp;
  logic        arp_ok, ip_ok, icmp_ok, port_ok, udp_checked;

  // verdict stages
  logic [16:0] ip_needed, udp_end;
  logic        ip_length_good, arp_length_good, crc_good;
  logic [16:0] ip_fold;
  logic        ip_sum_good;
  logic [31:0] udp_total;
  logic [16:0] udp_fold;
  logic        udp_sum_good, udp_length_good;
  logic [15:0] payload_length;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      ip_needed       <= '0;
      udp_end         <= '0;
      ip_length_good  <= 1'b0;
      arp_length_good <= 1'b0;
      crc_good        <= 1'b0;
      ip_fold         <= '0;
      ip_sum_good     <= 1'b0;
      udp_total       <= '0;
      udp_fold        <= '0;
      udp_sum_good    <= 1'b0;
      udp_length_good <= 1'b0;
      payload_length  <= '0;
    end else begin
      // lengths, without wrap for a total length near 65,535
      ip_needed       <= {1'b0, total_length} + 17'd18;
      udp_end         <= {1'b0, total_length} + 17'd14;
      ip_length_good  <= {6'd0, index} >= ip_needed && total_length >= 16'd28;
      arp_length_good <= index >= 11'd46;
      udp_length_good <= udp_length == total_length - 16'd20 && udp_length >= 16'd8;
      payload_length  <= udp_length - 16'd8;

      crc_good <= crc == CRC_RESIDUE;

      // ones' complement folds
      ip_fold     <= {1'b0, ip_sum[15:0]} + {13'd0, ip_sum[19:16]};
      ip_sum_good <= ip_fold[15:0] + {15'd0, ip_fold[16]} == 16'hffff;

      udp_total    <= {6'd0, udp_sum} + 32'd17 + {16'd0, udp_length};
      udp_fold     <= {1'b0, udp_total[15:0]} + {1'b0, udp_total[31:16]};
      udp_sum_good <= udp_fold[15:0] + {15'd0, udp_fold[16]} == 16'hffff;
    end
  end

  logic take_ip, take_arp, take_icmp, take_udp;

  assign take_arp   = is_arp && arp_ok && (unicast || broadcast) && arp_length_good;
  assign take_ip    = is_ip && ip_ok && unicast && ip_length_good && ip_sum_good;
  assign take_icmp  = take_ip && is_icmp && icmp_ok;
  assign take_udp   = take_ip && is_udp && port_ok && udp_length_good && udp_checked && udp_sum_good;
  assign good   = crc_good && (take_arp || take_icmp || take_udp);
  assign kind   = take_arp ? KIND_ARP : (take_icmp ? KIND_ICMP : KIND_UDP);
  assign length = take_udp ? payload_length : total_length;

  function automatic logic [7:0] byte_of(input logic [47:0] value, input int from_top);
    return value[47 - 8*from_top -: 8];
  endfunction

  logic [7:0] b;
  assign b = rx_data;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      phase        <= IDLE;
      index        <= '0;
      crc          <= '1;
      ip_sum       <= '0;
      udp_sum      <= '0;
      total_length <= '0;
      udp_length   <= '0;
      held         <= '0;
      {unicast, broadcast, is_arp, is_ip, is_icmp, is_udp} <= '0;
      {arp_ok, ip_ok, icmp_ok, port_ok, udp_checked} <= '0;
    end else begin
      case (phase)
        IDLE, DISCARD: if (!rx_valid) phase <= IDLE;
                       else if (phase == IDLE) phase <= PREAMBLE;

        PREAMBLE: begin
          if (!rx_valid) phase <= IDLE;
          else if (b == 8'hd5) begin
            phase   <= FRAME;
            index   <= '0;
            crc     <= '1;
            ip_sum  <= '0;
            udp_sum <= '0;
            {unicast, broadcast, arp_ok, ip_ok, icmp_ok, port_ok} <= '1;
            {is_arp, is_ip, udp_checked} <= '0;
          end else if (b != 8'h55) phase <= DISCARD;
        end

        default: begin
          if (!rx_valid) begin
            phase <= IDLE;
          end else if (index == 11'(RX_FRAME_LIMIT)) begin
            phase <= DISCARD;
          end else begin
            index <= index + 11'd1;
            crc   <= crc32_byte(crc, b);
            held  <= b;

            // Ethernet header
            if (index < 11'd6) begin
              if (b != byte_of(MAC_ADDRESS, int'(index))) unicast <= 1'b0;
              if (b != 8'hff) broadcast <= 1'b0;
            end
            if (index == 11'd13) begin
              is_arp <= {held, b} == 16'h0806;
              is_ip  <= {held, b} == 16'h0800;
            end

            // ARP request for our address
            case (index)
              11'd14, 11'd20:         if (b != 8'h00) arp_ok <= 1'b0;
              11'd15, 11'd21:         if (b != 8'h01) arp_ok <= 1'b0;
              11'd17:                 if (b != 8'h00) arp_ok <= 1'b0;
              11'd18:                 if (b != 8'h06) arp_ok <= 1'b0;
              11'd19:                 if (b != 8'h04) arp_ok <= 1'b0;
              default: ;
            endcase
            if (index == 11'd16 && b != 8'h08) arp_ok <= 1'b0;
            if (index >= 11'd38 && index < 11'd42
                && b != IP_ADDRESS[31 - 8*(int'(index) - 38) -: 8]) arp_ok <= 1'b0;

            // IPv4 header without options or fragments
            if (index == 11'd14 && b != 8'h45) ip_ok <= 1'b0;
            if (index == 11'd17) total_length <= {held, b};
            if (index == 11'd20 && (b & 8'h3f) != 8'h00) ip_ok <= 1'b0;
            if (index == 11'd21 && b != 8'h00) ip_ok <= 1'b0;
            if (index == 11'd23) begin
              is_icmp <= b == 8'd1;
              is_udp  <= b == 8'd17;
            end
            if (index >= 11'd30 && index < 11'd34
                && b != IP_ADDRESS[31 - 8*(int'(index) - 30) -: 8]) ip_ok <= 1'b0;
            if (index >= 11'd14 && index < 11'd34)
              ip_sum <= ip_sum + (index[0] ? {12'd0, b} : {4'd0, b, 8'd0});

            // ICMP echo request, UDP to the register port
            if (index == 11'd34 && b != 8'h08) icmp_ok <= 1'b0;
            if (index == 11'd35 && b != 8'h00) icmp_ok <= 1'b0;
            if (index == 11'd36 && b != REGISTER_PORT[15:8]) port_ok <= 1'b0;
            if (index == 11'd37 && b != REGISTER_PORT[7:0]) port_ok <= 1'b0;
            if (index == 11'd39) udp_length <= {held, b};
            if (index == 11'd41) udp_checked <= {held, b} != 16'h0000;
            if (index >= 11'd26 && {6'd0, index} < udp_end)
              udp_sum <= udp_sum + (index[0] ? {18'd0, b} : {10'd0, b, 8'd0});
          end
        end
      endcase
    end
  end

endmodule
