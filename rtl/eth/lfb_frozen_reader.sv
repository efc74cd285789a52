// Stream of frozen post-mortem words for long block reads. The engine asks for
// chunks of consecutive words through a request crossing, the bunch side reads
// them from the buffer one per cycle, and the answers come back through a small
// FIFO whose read pointer the engine keeps in its own state. The engine never
// has more words asked for than the FIFO holds, so the write side needs no
// full check. Every word is decoded when the engine takes it, as in the
// recorder's stream, and a double error in a taken word is flagged in every copy.
module lfb_frozen_reader
  import lfb_pkg::*;
  import lfb_eth_pkg::*;
(
  input  logic                                clk_control,
  input  logic                                control_reset,
  input  logic [2:0]                          chunk_request_copies,
  input  stream_chunk_t [2:0]                 chunk_copies,
  output logic                                chunk_busy,
  output logic                                stream_ready,
  input  logic [2:0][STREAM_POINTER_BITS-1:0] read_pointer_copies,
  output logic [2:0][STREAM_POINTER_BITS-1:0] filled_copies,
  output stream_word_t                        head,
  output logic [2:0]                          corrected_copies,
  output logic [2:0]                          ded_copies,

  input  logic                                clk_bunch,
  input  logic                                bunch_reset,
  input  logic                                bunch_power_on_reset,

  // the bank's reads of the buffer, which go first
  input  logic                                bank_strobe,
  input  logic [13:0]                         bank_word,
  output logic                                bank_done,

  // the buffer's read port, the tag marking a streamed read
  output logic                                read_strobe,
  output logic [13:0]                         read_word,
  output logic                                read_tag,
  input  logic                                read_done,
  input  logic                                read_done_tag,
  input  table_status_t                       read_status,
  input  logic [31:0]                         read_data
);

  localparam int ADDRESS_BITS = $clog2(STREAM_DEPTH);
  localparam int PAYLOAD_BITS = 2 + 32;
  localparam int CODE_BITS    = PAYLOAD_BITS + secded_check_bits(PAYLOAD_BITS);

  function automatic logic majority(input logic [2:0] copies);
    return (copies[0] & copies[1]) | (copies[0] & copies[2]) | (copies[1] & copies[2]);
  endfunction

  // chunk requests, only those of engine copies that stream from this buffer
  typedef struct packed {
    logic [13:0] word;
    logic [4:0]  count;
  } chunk_t;

  chunk_t [2:0] chunk_fields;
  chunk_t       chunk_voted, chunk_taken;
  logic         chunk_strobe, issuer_ready;
  logic [2:0]   chunk_issued, requests;

  for (genvar x = 0; x < 3; x++) begin : request_select
    assign chunk_fields[x] = '{word: chunk_copies[x].word[13:0], count: chunk_copies[x].count};
    assign requests[x]     = chunk_request_copies[x] & ~chunk_copies[x].recorder;
  end

  vote3 #(.WIDTH($bits(chunk_t))) vote_chunk (
    .a(chunk_fields[0]), .b(chunk_fields[1]), .c(chunk_fields[2]), .y(chunk_voted)
  );

  tmr_request_crossing #(.REQUEST_BITS($bits(chunk_t)), .RESPONSE_BITS(1)) chunk_crossing (
    .source_clk(clk_control), .source_reset(control_reset),
    .request_copies(requests), .request_payload(chunk_voted),
    .source_ready(stream_ready), .source_busy(chunk_busy), .response_strobe(), .response_payload(),
    .destination_clk(clk_bunch), .destination_reset(bunch_reset), .destination_ready(issuer_ready),
    .request_strobe(chunk_strobe), .request_payload_out(chunk_taken),
    .response_copies(chunk_issued), .response_payload_in(1'b0)
  );

  // issuer, the next word, the words issued and the chunk's count in three copies
  localparam int COUNT_BITS = $bits(chunk_taken.count);

  logic [2:0][13:0]           next_word;
  logic [2:0][COUNT_BITS-1:0] issued, count;
  logic [2:0]                 issue;

  tmr_counter #(.WIDTH(14)) word_counter (
    .clk(clk_bunch), .reset(!issuer_ready),
    .enable_copies(issue), .load_copies({3{chunk_strobe}}),
    .load_value_copies({3{chunk_taken.word}}), .count_copies(next_word), .last_copies(), .repair()
  );

  tmr_counter #(.WIDTH(COUNT_BITS)) issued_counter (
    .clk(clk_bunch), .reset(!issuer_ready),
    .enable_copies(issue), .load_copies({3{chunk_strobe}}),
    .load_value_copies('0), .count_copies(issued), .last_copies(), .repair()
  );

  tmr_counter #(.WIDTH(COUNT_BITS)) count_register (
    .clk(clk_bunch), .reset(!issuer_ready),
    .enable_copies('0), .load_copies({3{chunk_strobe}}),
    .load_value_copies({3{chunk_taken.count}}), .count_copies(count), .last_copies(), .repair()
  );

  for (genvar x = 0; x < 3; x++) begin : issuers
    assign issue[x]        = issued[x] != count[x] && !bank_strobe;
    assign chunk_issued[x] = issue[x] && issued[x] + COUNT_BITS'(1) == count[x];
  end

  logic [13:0] word_voted;

  vote3 #(.WIDTH(14)) vote_word (
    .a(next_word[0]), .b(next_word[1]), .c(next_word[2]), .y(word_voted)
  );

  assign read_tag    = majority(issue);
  assign read_strobe = bank_strobe | read_tag;
  assign read_word   = bank_strobe ? bank_word : word_voted;
  assign bank_done   = read_done & ~read_done_tag;

  // FIFO write side
  // The write pointer takes only the power-on reset, like the buffer's answer
  // pipeline, so every tagged answer is stored. The engine takes its read
  // pointer from the write pointer at the start of each long read.
  logic                                write;
  logic [2:0][STREAM_POINTER_BITS-1:0] write_pointer, write_gray;
  logic [ADDRESS_BITS-1:0]             write_voted;
  logic [CODE_BITS-1:0]                write_code;

  assign write = read_done & read_done_tag;

  tmr_counter #(.WIDTH(STREAM_POINTER_BITS)) write_counter (
    .clk(clk_bunch), .reset(bunch_power_on_reset),
    .enable_copies({3{write}}), .load_copies('0), .load_value_copies('0),
    .count_copies(write_pointer), .last_copies(), .repair()
  );

  vote3 #(.WIDTH(ADDRESS_BITS)) vote_write (
    .a(write_pointer[0][ADDRESS_BITS-1:0]), .b(write_pointer[1][ADDRESS_BITS-1:0]),
    .c(write_pointer[2][ADDRESS_BITS-1:0]), .y(write_voted)
  );

  // Gray copies registered for the synchronizers
  always_ff @(posedge clk_bunch or posedge bunch_power_on_reset) begin
    if (bunch_power_on_reset) write_gray <= '0;
    else
      for (int x = 0; x < 3; x++) write_gray[x] <= write_pointer[x] ^ (write_pointer[x] >> 1);
  end

  tmr_sync #(.WIDTH(STREAM_POINTER_BITS)) filled_sync (
    .clk(clk_control), .reset(control_reset), .d_copies(write_gray), .q_copies(filled_copies)
  );

  secded_encode #(.DATA_BITS(PAYLOAD_BITS)) encoder (.data({read_status, read_data}), .code(write_code));

  // Storage in LUT RAM, written at the voted write pointer and read at the vote
  // of the engine's read pointers. The engine reads a word only after its
  // pointer has passed the synchronizers, two control cycles after the write.
  logic [CODE_BITS-1:0]    storage [STREAM_DEPTH];
  logic [ADDRESS_BITS-1:0] read_address;

  always_ff @(posedge clk_bunch) begin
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
  // cycle in which it streamed from this buffer. Each copy registers its own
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
        streaming_seen[x]   <= chunk_copies[x].streaming && !chunk_copies[x].recorder;
        single_seen[x]      <= head_single;
        double_seen[x]      <= head_double;
        corrected_copies[x] <= taken[x] && single_seen[x];
        ded_copies[x]       <= taken[x] && double_seen[x];
      end
    end
  end

endmodule
