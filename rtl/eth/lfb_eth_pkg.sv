// Sizes and codes of the register path
package lfb_eth_pkg;

  // frame buffers, one byte per word
  localparam int BYTE_CODE_BITS   = 13;
  localparam int BUFFER_READ_LATENCY = 4;
  localparam int RX_SLOTS         = 4;
  localparam int RX_SLOT_BYTES    = 1024;
  localparam int RX_ADDRESS_BITS  = 12;
  localparam int RX_POINTER_BITS  = 3;
  localparam int TX_SLOT_BYTES    = 2048;
  localparam int TX_ADDRESS_BITS  = 13;
  localparam int TX_DEPTH         = 3 * TX_SLOT_BYTES;
  localparam int TX_LANES         = 4;
  localparam int TX_SLOT_MISC     = 2;

  // receive slot layout: descriptor, then the frame from its destination address
  localparam int RX_FRAME_OFFSET  = 4;
  localparam int RX_FRAME_LIMIT   = RX_SLOT_BYTES - RX_FRAME_OFFSET;

  // frame kinds in the descriptor
  localparam logic [7:0] KIND_NONE = 8'd0;
  localparam logic [7:0] KIND_ARP  = 8'd1;
  localparam logic [7:0] KIND_ICMP = 8'd2;
  localparam logic [7:0] KIND_UDP  = 8'd3;

  localparam logic [15:0] REGISTER_PORT = 16'h4c46;

  // datagram header fields
  localparam int HEADER_BYTES      = 20;
  localparam int REQUEST_OP_BYTES  = 12;
  localparam int REPLY_OP_BYTES    = 8;
  localparam int MAX_OPERATIONS    = 64;
  localparam int MAX_READ_WORDS    = 224;
  localparam int PAYLOAD_OFFSET    = 42;

  localparam logic [7:0] RESULT_OK         = 8'd0;
  localparam logic [7:0] RESULT_STALE      = 8'd1;
  localparam logic [7:0] RESULT_NO_SESSION = 8'd2;
  localparam logic [7:0] RESULT_MALFORMED  = 8'd3;

  localparam logic [7:0] OPCODE_WRITE      = 8'd1;
  localparam logic [7:0] OPCODE_READ       = 8'd2;
  localparam logic [7:0] OPCODE_BLOCK_READ = 8'd3;

  localparam logic [2:0] STATUS_DONE        = 3'd0;
  localparam logic [2:0] STATUS_REFUSED     = 3'd1;
  localparam logic [2:0] STATUS_BAD_ADDRESS = 3'd2;
  localparam logic [2:0] STATUS_RAM_ERROR   = 3'd3;
  localparam logic [2:0] STATUS_NOT_READY   = 3'd4;

  // one operation crossing from eth_tx to the control domain
  typedef enum logic [2:0] {
    ACCESS_WRITE = 3'd1,
    ACCESS_READ  = 3'd2,
    ACCESS_OPEN  = 3'd4,
    ACCESS_CLOSE = 3'd5
  } access_kind_t;

  typedef struct packed {
    access_kind_t kind;
    logic [23:0]  address;
    logic [31:0]  data;
  } access_request_t;

  typedef struct packed {
    logic [2:0]  status;
    logic [31:0] data;
  } access_response_t;

  // Frozen words streamed to the engine, asked for in chunks that never cross
  // a multiple of STREAM_CHUNK. The word counts from the start of its window.
  // streaming is set through a whole long read, and recorder marks the
  // recorder's stream rather than the post-mortem one.
  localparam int STREAM_DEPTH        = 32;
  localparam int STREAM_POINTER_BITS = 6;
  localparam int STREAM_CHUNK        = 16;
  localparam int STREAM_WORD_BITS    = 23;

  typedef struct packed {
    logic                        streaming;
    logic                        recorder;
    logic [STREAM_WORD_BITS-1:0] word;
    logic [4:0]                  count;
  } stream_chunk_t;

  typedef struct packed {
    logic [1:0]  status;
    logic [31:0] data;
  } stream_word_t;

  localparam int ACCESS_REQUEST_BITS  = $bits(access_request_t);
  localparam int ACCESS_RESPONSE_BITS = $bits(access_response_t);

  // reflected CRC-32 (Ethernet FCS), one byte per step
  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value;
    value = crc ^ {24'd0, data};
    for (int i = 0; i < 8; i++)
      value = value[0] ? ((value >> 1) ^ 32'hedb88320) : (value >> 1);
    return value;
  endfunction

  // register value left by a frame whose FCS is right
  localparam logic [31:0] CRC_RESIDUE = 32'hdebb20e3;

  function automatic logic [2:0] gray_next(input logic [2:0] gray);
    logic [2:0] binary;
    binary[2] = gray[2];
    binary[1] = gray[2] ^ gray[1];
    binary[0] = gray[2] ^ gray[1] ^ gray[0];
    binary    = binary + 3'd1;
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [2:0] gray_to_binary(input logic [2:0] gray);
    return {gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]};
  endfunction

  function automatic logic [2:0] binary_to_gray(input logic [2:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  // ones' complement fold of a wide sum
  function automatic logic [15:0] fold16(input logic [31:0] sum);
    logic [31:0] value;
    value = {16'd0, sum[15:0]} + {16'd0, sum[31:16]};
    value = {16'd0, value[15:0]} + {16'd0, value[31:16]};
    return value[15:0];
  endfunction

endpackage
