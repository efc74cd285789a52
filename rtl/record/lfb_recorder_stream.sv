// Stream of recorder words for long block reads. The engine asks for chunks of
// consecutive window words through a request crossing, the SDRAM controller
// reads each chunk in a burst from its row, and the words come back through a
// small SECDED FIFO in LUT RAM whose read pointer the engine keeps in its own
// state, as for the frozen reader. Every word is decoded when the engine takes
// it, and a double error in a taken word is flagged in every copy.
module lfb_recorder_stream
  import lfb_pkg::*;
  import lfb_eth_pkg::*;
  import lfb_recorder_pkg::*;
(
  input  logic                                clk_control,
  input  logic                                control_reset,
  input  logic [2:0]                          chunk_request_copies,
  input  stream_chunk_t [2:0]                 chunk_copies,
  input  logic [SLOT_BITS-1:0]                window,
  output logic                                chunk_busy,
  output logic                                stream_ready,
  input  logic [2:0][STREAM_POINTER_BITS-1:0] read_pointer_copies,
  output logic [2:0][STREAM_POINTER_BITS-1:0] filled_copies,
  output stream_word_t                        head,
  output logic [2:0]                          corrected_copies,
  output logic [2:0]                          ded_copies,

  input  logic                                clk_sdram,
  input  logic                                sdram_reset,
  input  logic                                sdram_power_on_reset,

  // chunks for the controller, and its words
  output logic                                chunk_strobe,
  output stream_request_t                     chunk,
  output logic                                chunk_ready,
  input  logic [2:0]                          chunk_done_copies,
  input  logic [2:0]                          write_copies,
  input  logic [2:0]                          refused_copies,
  input  logic [31:0]                         read_word
);

  localparam int ADDRESS_BITS = $clog2(STREAM_DEPTH);
  localparam int PAYLOAD_BITS = 2 + 32;
  localparam int CODE_BITS    = PAYLOAD_BITS + secded_check_bits(PAYLOAD_BITS);

  function automatic logic majority(input logic [2:0] copies);
    return (copies[0] & copies[1]) | (copies[0] & copies[2]) | (copies[1] & copies[2]);
  endfunction

  // chunk requests, only those of engine copies that stream from the recorder
  localparam int CHUNK_BITS = STREAM_WORD_BITS + STREAM_COUNT_BITS;

  logic [2:0][CHUNK_BITS-1:0] chunk_fields;
  logic [CHUNK_BITS-1:0]      chunk_voted;
  stream_request_t            chunk_payload;
  logic [2:0]                 requests;

  for (genvar x = 0; x < 3; x++) begin : request_select
    assign chunk_fields[x] = {chunk_copies[x].word, chunk_copies[x].count};
    assign requests[x]     = chunk_request_copies[x] & chunk_copies[x].recorder;
  end

  vote3 #(.WIDTH(CHUNK_BITS)) vote_chunk (
    .a(chunk_fields[0]), .b(chunk_fields[1]), .c(chunk_fields[2]), .y(chunk_voted)
  );

  assign chunk_payload = '{word: chunk_voted[CHUNK_BITS-1:STREAM_COUNT_BITS],
                           count: chunk_voted[STREAM_COUNT_BITS-1:0], window: window};

  tmr_request_crossing #(.REQUEST_BITS($bits(stream_request_t)), .RESPONSE_BITS(1)) chunk_crossing (
    .source_clk(clk_control), .source_reset(control_reset),
    .request_copies(requests), .request_payload(chunk_payload),
    .source_ready(stream_ready), .source_busy(chunk_busy), .response_strobe(), .response_payload(),
    .destination_clk(clk_sdram), .destination_reset(sdram_reset), .destination_ready(chunk_ready),
    .request_strobe(chunk_strobe), .request_payload_out(chunk),
    .response_copies(chunk_done_copies), .response_payload_in(1'b0)
  );

  // FIFO write side
  // The controller's word flags take the asynchronous domain reset, so they
  // pass a register with a synchronous reset before they reach the LUT RAM's
  // write enable. The write pointer takes only the power-on reset, so it
  // never moves back under a pointer that the engine holds.
  logic [2:0]                          write_stage, refused_stage;
  logic [31:0]                         data_stage;
  logic                                write;
  logic                                refused;
  logic [2:0][STREAM_POINTER_BITS-1:0] write_pointer, write_gray;
  logic [ADDRESS_BITS-1:0]             write_voted;
  logic [CODE_BITS-1:0]                write_code;

  always_ff @(posedge clk_sdram) begin
    if (sdram_reset) begin
      write_stage   <= '0;
      refused_stage <= '0;
    end else begin
      write_stage   <= write_copies;
      refused_stage <= refused_copies;
    end
    data_stage <= read_word;
  end

  assign write   = majority(write_stage);
  assign refused = majority(refused_stage);

  tmr_counter #(.WIDTH(STREAM_POINTER_BITS)) write_counter (
    .clk(clk_sdram), .reset(sdram_power_on_reset),
    .enable_copies(write_stage), .load_copies('0), .load_value_copies('0),
    .count_copies(write_pointer), .last_copies(), .repair()
  );

  vote3 #(.WIDTH(ADDRESS_BITS)) vote_write (
    .a(write_pointer[0][ADDRESS_BITS-1:0]), .b(write_pointer[1][ADDRESS_BITS-1:0]),
    .c(write_pointer[2][ADDRESS_BITS-1:0]), .y(write_voted)
  );

  // Gray copies registered for the synchronizers
  always_ff @(posedge clk_sdram or posedge sdram_power_on_reset) begin
    if (sdram_power_on_reset) write_gray <= '0;
    else
      for (int x = 0; x < 3; x++) write_gray[x] <= write_pointer[x] ^ (write_pointer[x] >> 1);
  end

  tmr_sync #(.WIDTH(STREAM_POINTER_BITS)) filled_sync (
    .clk(clk_control), .reset(control_reset), .d_copies(write_gray), .q_copies(filled_copies)
  );

  secded_encode #(.DATA_BITS(PAYLOAD_BITS)) encoder (
    .data(refused ? {TABLE_REFUSED, 32'd0} : {TABLE_OK, data_stage}), .code(write_code)
  );

  // Storage in LUT RAM, written at the voted write pointer and read at the vote
  // of the engine's read pointers. The engine reads a word only after its
  // pointer has passed the synchronizers, two control cycles after the write.
  logic [CODE_BITS-1:0]    storage [STREAM_DEPTH];
  logic [ADDRESS_BITS-1:0] read_address;

  always_ff @(posedge clk_sdram) begin
    if (write) storage[write_voted] <= write_code;
  end

  vote3 #(.WIDTH(ADDRESS_BITS)) vote_read (
    .a(read_pointer_copies[0][ADDRESS_BITS-1:0]), .b(read_pointer_copies[1][ADDRESS_BITS-1:0]),
    .c(read_pointer_copies[2][ADDRESS_BITS-1:0]), .y(read_address)
  );

  logic [PAYLOAD_BITS-1:0] head_payload;
  logic                    head_single, head_double;

  secded_decode #(.DATA_BITS(PAYLOAD_BITS)) decoder (
    .code(storage[read_address]), .data(head_payload), .single(head_single), .double(head_double)
  );

  // A word with a double error is answered as a RAM error, so the long read
  // stops there with the status of every RAM double error.
  assign head = '{status: head_double ? TABLE_RAM_ERROR : table_status_t'(head_payload[33:32]),
                  data: head_payload[31:0]};

  // Words taken, one check per copy
  // A copy has taken the head word when its read pointer moved on by one in a
  // cycle in which it streamed from the recorder. Each copy registers its own
  // view of the decoder's flags, so a single upset raises one copy's flag only.
  logic [2:0][STREAM_POINTER_BITS-1:0] pointer_seen;
  logic [2:0]                          streaming_seen, single_seen, double_seen, taken;

  for (genvar x = 0; x < 3; x++) begin : checks
    assign taken[x] = streaming_seen[x] && read_pointer_copies[x] == pointer_seen[x] + 1'b1;

    always_ff @(posedge clk_control or posedge control_reset) begin
      if (control_reset) begin
        pointer_seen[x]     <= '0;
        streaming_seen[x]   <= 1'b0;
        single_seen[x]      <= 1'b0;
        double_seen[x]      <= 1'b0;
        corrected_copies[x] <= 1'b0;
        ded_copies[x]       <= 1'b0;
      end else begin
        pointer_seen[x]     <= read_pointer_copies[x];
        streaming_seen[x]   <= chunk_copies[x].recorder;
        single_seen[x]      <= head_single;
        double_seen[x]      <= head_double;
        corrected_copies[x] <= taken[x] && single_seen[x];
        ded_copies[x]       <= taken[x] && double_seen[x];
      end
    end
  end

endmodule
