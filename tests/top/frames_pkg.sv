// Ethernet, ARP, IPv4 and UDP frames of the register protocol, built and parsed byte by byte
package frames_pkg;

  typedef byte unsigned bytes_t[$];

  localparam logic [47:0] UNIT_MAC  = 48'h02_4c_46_42_00_01;
  localparam logic [31:0] UNIT_IP   = 32'h0a_00_00_32;
  localparam logic [47:0] HOST_MAC  = 48'h02_00_00_00_00_02;
  localparam logic [31:0] HOST_IP   = 32'h0a_00_00_01;
  localparam logic [15:0] UNIT_PORT = 16'h4c46;
  localparam logic [15:0] HOST_PORT = 16'h9c40;

  localparam int OPCODE_WRITE      = 1;
  localparam int OPCODE_READ       = 2;
  localparam int OPCODE_BLOCK_READ = 3;

  // one register operation of a request and its part of the reply
  typedef struct {
    int          opcode;
    int          count;
    logic [31:0] address;
    logic [31:0] data;
  } operation_t;

  typedef struct {
    int          status;
    int          opcode;
    int          count;
    logic [31:0] address;
    logic [31:0] data[$];
  } operation_reply_t;

  typedef struct {
    int               version;
    int               flags;
    logic [31:0]      session;
    logic [31:0]      sequence_number;
    logic [31:0]      nonce;
    int               operation_count;
    int               result;
    operation_reply_t operations[$];
    bit               checksum_failed;
  } reply_t;

  // appending fields
  function automatic void put16(ref bytes_t data, input logic [15:0] value);
    data.push_back(value[15:8]);
    data.push_back(value[7:0]);
  endfunction

  function automatic void put32(ref bytes_t data, input logic [31:0] value);
    put16(data, value[31:16]);
    put16(data, value[15:0]);
  endfunction

  function automatic void put48(ref bytes_t data, input logic [47:0] value);
    put16(data, value[47:32]);
    put32(data, value[31:0]);
  endfunction

  function automatic logic [15:0] get16(const ref bytes_t data, input int offset);
    return {data[offset], data[offset+1]};
  endfunction

  function automatic logic [31:0] get32(const ref bytes_t data, input int offset);
    return {get16(data, offset), get16(data, offset + 2)};
  endfunction

  function automatic logic [47:0] get48(const ref bytes_t data, input int offset);
    return {get16(data, offset), get32(data, offset + 2)};
  endfunction

  // reflected CRC-32 of the Ethernet FCS
  function automatic logic [31:0] crc32(const ref bytes_t data, input int first, input int last);
    logic [31:0] crc = 32'hffff_ffff;
    for (int i = first; i < last; i++) begin
      crc ^= {24'd0, data[i]};
      for (int bit_index = 0; bit_index < 8; bit_index++)
        crc = crc[0] ? ((crc >> 1) ^ 32'hedb8_8320) : (crc >> 1);
    end
    return ~crc;
  endfunction

  // ones' complement sum of 16-bit words, odd byte padded with zero
  function automatic logic [31:0] ones_sum(const ref bytes_t data, input int first, input int last,
                                           input logic [31:0] start);
    logic [31:0] sum = start;
    for (int i = first; i < last; i += 2)
      sum += {data[i], (i + 1 < last) ? data[i+1] : 8'd0};
    while (sum[31:16] != 0) sum = sum[15:0] + sum[31:16];
    return sum;
  endfunction

  // Checksum field that a reply of udp_length bytes must carry, from its own
  // addresses, UDP header and payload. A sum whose complement is 0 goes out as
  // 0xffff, so the field is never 0.
  function automatic logic [15:0] reply_checksum(const ref bytes_t frame, input int udp_length);
    logic [31:0] sum;
    sum = 32'(get16(frame, 26)) + 32'(get16(frame, 28)) + 32'(get16(frame, 30)) + 32'(get16(frame, 32))
        + 32'd17 + 32'(udp_length);
    sum = ones_sum(frame, 34, 40, sum);
    sum = ones_sum(frame, 42, 34 + udp_length, sum);
    return sum[15:0] == 16'hffff ? 16'hffff : ~sum[15:0];
  endfunction

  function automatic void append_fcs(ref bytes_t frame);
    logic [31:0] fcs;
    while (frame.size() < 60) frame.push_back(8'd0);
    fcs = crc32(frame, 0, frame.size());
    for (int i = 0; i < 4; i++) frame.push_back(fcs[8*i +: 8]);
  endfunction

  function automatic bit fcs_good(const ref bytes_t frame);
    logic [31:0] fcs;
    if (frame.size() < 64) return 0;
    fcs = crc32(frame, 0, frame.size() - 4);
    for (int i = 0; i < 4; i++)
      if (frame[frame.size() - 4 + i] != fcs[8*i +: 8]) return 0;
    return 1;
  endfunction

  // ARP request for the unit's address
  function automatic bytes_t arp_request();
    bytes_t frame;
    put48(frame, 48'hffff_ffff_ffff);
    put48(frame, HOST_MAC);
    put16(frame, 16'h0806);
    put16(frame, 16'd1);
    put16(frame, 16'h0800);
    frame.push_back(8'd6);
    frame.push_back(8'd4);
    put16(frame, 16'd1);
    put48(frame, HOST_MAC);
    put32(frame, HOST_IP);
    put48(frame, 48'd0);
    put32(frame, UNIT_IP);
    append_fcs(frame);
    return frame;
  endfunction

  // UDP datagram to the unit, FCS appended
  function automatic bytes_t udp_frame(const ref bytes_t payload, input logic [15:0] identification,
                                       input bit udp_checksum);
    bytes_t frame;
    logic [31:0] sum;
    logic [15:0] udp_length = 16'(8 + payload.size());
    put48(frame, UNIT_MAC);
    put48(frame, HOST_MAC);
    put16(frame, 16'h0800);

    // IPv4 header, 20 bytes
    frame.push_back(8'h45);
    frame.push_back(8'h00);
    put16(frame, 16'(20) + udp_length);
    put16(frame, identification);
    put16(frame, 16'h0000);
    frame.push_back(8'd64);
    frame.push_back(8'd17);
    put16(frame, 16'h0000);
    put32(frame, HOST_IP);
    put32(frame, UNIT_IP);
    sum = ones_sum(frame, 14, 34, 0);
    frame[24] = ~sum[15:8];
    frame[25] = ~sum[7:0];

    // UDP header and payload
    put16(frame, HOST_PORT);
    put16(frame, UNIT_PORT);
    put16(frame, udp_length);
    put16(frame, 16'h0000);
    foreach (payload[i]) frame.push_back(payload[i]);
    if (udp_checksum) begin
      sum = 32'(HOST_IP[31:16]) + 32'(HOST_IP[15:0]) + 32'(UNIT_IP[31:16]) + 32'(UNIT_IP[15:0])
          + 32'd17 + 32'(udp_length);
      sum = ones_sum(frame, 34, 34 + udp_length, sum);
      sum[15:0] = ~sum[15:0];
      if (sum[15:0] == 16'h0000) sum[15:0] = 16'hffff;
      frame[40] = sum[15:8];
      frame[41] = sum[7:0];
    end
    append_fcs(frame);
    return frame;
  endfunction

  // request datagram payload
  function automatic bytes_t request_payload(input int flags, input logic [31:0] session,
                                             input logic [31:0] sequence_number,
                                             input logic [31:0] nonce,
                                             const ref operation_t operations[$]);
    bytes_t payload;
    put16(payload, 16'd1);
    put16(payload, 16'(flags));
    put32(payload, session);
    put32(payload, sequence_number);
    put32(payload, nonce);
    put16(payload, 16'(operations.size()));
    put16(payload, 16'd0);
    foreach (operations[i]) begin
      payload.push_back(8'(operations[i].opcode));
      payload.push_back(8'd0);
      put16(payload, 16'(operations[i].count));
      put32(payload, operations[i].address);
      put32(payload, operations[i].data);
    end
    return payload;
  endfunction

  // Checks a frame from the unit as a reply datagram to the host and decodes it.
  // Returns an empty string when it is one, else the reason. checksum_failed
  // marks a frame that passed every check before its UDP checksum.
  function automatic string parse_reply(const ref bytes_t frame, output reply_t reply);
    int offset;
    int ip_length, udp_length;
    logic [31:0] sum;
    reply.version = 0;
    reply.flags = 0;
    reply.session = 0;
    reply.sequence_number = 0;
    reply.nonce = 0;
    reply.operation_count = 0;
    reply.result = 0;
    reply.operations.delete();
    reply.checksum_failed = 0;
    if (!fcs_good(frame)) return "bad FCS or runt frame";
    if (get48(frame, 0) != HOST_MAC) return $sformatf("destination MAC %h", get48(frame, 0));
    if (get48(frame, 6) != UNIT_MAC) return $sformatf("source MAC %h", get48(frame, 6));
    if (get16(frame, 12) != 16'h0800) return $sformatf("ethertype %h", get16(frame, 12));
    if (frame[14] != 8'h45) return "IPv4 version or header length";
    sum = ones_sum(frame, 14, 34, 0);
    if (sum[15:0] != 16'hffff) return "IPv4 header checksum";
    if (frame[23] != 8'd17) return "IPv4 protocol is not UDP";
    if (get32(frame, 26) != UNIT_IP || get32(frame, 30) != HOST_IP) return "IPv4 addresses";
    ip_length = get16(frame, 16);
    if (get16(frame, 34) != UNIT_PORT || get16(frame, 36) != HOST_PORT) return "UDP ports";
    udp_length = get16(frame, 38);
    if (ip_length != udp_length + 20 || 14 + ip_length > frame.size() - 4) return "IPv4 or UDP length";
    if (get16(frame, 40) != reply_checksum(frame, udp_length)) begin
      reply.checksum_failed = 1;
      return $sformatf("reply UDP checksum %h, expected %h", get16(frame, 40), reply_checksum(frame, udp_length));
    end
    offset = 42;
    if (udp_length < 28) return "datagram shorter than its header";
    reply.version         = get16(frame, offset);
    reply.flags           = get16(frame, offset + 2);
    reply.session         = get32(frame, offset + 4);
    reply.sequence_number = get32(frame, offset + 8);
    reply.nonce           = get32(frame, offset + 12);
    reply.operation_count = get16(frame, offset + 16);
    reply.result          = get16(frame, offset + 18);
    offset += 20;
    if (reply.result != 0) return "";
    for (int i = 0; i < reply.operation_count; i++) begin
      operation_reply_t operation;
      if (offset + 8 > 34 + udp_length) return $sformatf("reply ends inside operation %0d", i);
      operation.status  = frame[offset];
      operation.opcode  = frame[offset + 1];
      operation.count   = get16(frame, offset + 2);
      operation.address = get32(frame, offset + 4);
      operation.data    = {};
      offset += 8;
      if (operation.status == 0 && operation.opcode inside {OPCODE_READ, OPCODE_BLOCK_READ}) begin
        for (int word = 0; word < operation.count; word++) begin
          if (offset + 4 > 34 + udp_length) return $sformatf("reply ends inside data of operation %0d", i);
          operation.data.push_back(get32(frame, offset));
          offset += 4;
        end
      end
      reply.operations.push_back(operation);
    end
    if (offset != 34 + udp_length) return "reply length does not match its operations";
    return "";
  endfunction

  // ICMP echo request to the unit, FCS appended
  function automatic bytes_t icmp_echo_frame(input logic [15:0] identifier, input logic [15:0] sequence_number,
                                             input int length);
    bytes_t frame;
    logic [31:0] sum;
    put48(frame, UNIT_MAC);
    put48(frame, HOST_MAC);
    put16(frame, 16'h0800);
    frame.push_back(8'h45);
    frame.push_back(8'h00);
    put16(frame, 16'(28 + length));
    put16(frame, sequence_number);
    put16(frame, 16'h4000);
    frame.push_back(8'd64);
    frame.push_back(8'd1);
    put16(frame, 16'h0000);
    put32(frame, HOST_IP);
    put32(frame, UNIT_IP);
    sum = ones_sum(frame, 14, 34, 0);
    frame[24] = ~sum[15:8];
    frame[25] = ~sum[7:0];
    frame.push_back(8'd8);
    frame.push_back(8'd0);
    put16(frame, 16'h0000);
    put16(frame, identifier);
    put16(frame, sequence_number);
    for (int i = 0; i < length; i++) frame.push_back(8'(i * 7 + 3));
    sum = ones_sum(frame, 34, frame.size(), 0);
    frame[36] = ~sum[15:8];
    frame[37] = ~sum[7:0];
    append_fcs(frame);
    return frame;
  endfunction

  // Checks an echo reply to the request given, empty string when good
  function automatic string check_icmp_reply(const ref bytes_t frame, const ref bytes_t request);
    int ip_length;
    logic [31:0] sum;
    if (!fcs_good(frame)) return "bad FCS or runt frame";
    if (get48(frame, 0) != HOST_MAC || get48(frame, 6) != UNIT_MAC) return "MAC addresses";
    if (get16(frame, 12) != 16'h0800) return $sformatf("ethertype %h", get16(frame, 12));
    if (frame[14] != 8'h45) return "IPv4 version or header length";
    sum = ones_sum(frame, 14, 34, 0);
    if (sum[15:0] != 16'hffff) return "IPv4 header checksum";
    if (frame[23] != 8'd1) return $sformatf("IPv4 protocol %0d, not ICMP", frame[23]);
    if (get32(frame, 26) != UNIT_IP || get32(frame, 30) != HOST_IP) return "IPv4 addresses";
    ip_length = get16(frame, 16);
    if (ip_length != get16(request, 16) || 14 + ip_length > frame.size() - 4) return "IPv4 length";
    if (frame[34] != 8'd0 || frame[35] != 8'd0) return $sformatf("ICMP type %0d code %0d", frame[34], frame[35]);
    sum = ones_sum(frame, 34, 14 + ip_length, 0);
    if (sum[15:0] != 16'hffff) return "ICMP checksum";
    for (int i = 38; i < 14 + ip_length; i++)
      if (frame[i] != request[i]) return $sformatf("echo data differs at byte %0d", i - 34);
    return "";
  endfunction

  // Checks an ARP reply from the unit, empty string when good
  function automatic string check_arp_reply(const ref bytes_t frame);
    if (!fcs_good(frame)) return "bad FCS";
    if (get48(frame, 0) != HOST_MAC) return "destination MAC";
    if (get16(frame, 12) != 16'h0806) return "not ARP";
    if (get16(frame, 20) != 16'd2) return "ARP opcode is not reply";
    if (get48(frame, 22) != UNIT_MAC) return $sformatf("sender MAC %h", get48(frame, 22));
    if (get32(frame, 28) != UNIT_IP) return "sender IPv4 address";
    if (get48(frame, 32) != HOST_MAC || get32(frame, 38) != HOST_IP) return "target fields";
    return "";
  endfunction

endpackage
