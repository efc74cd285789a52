// Transient recorder with its SDRAM, driven as the front end and the register bank drive it
`timescale 1ns/1ps

module tb_recorder;

  import lfb_pkg::*;
  import lfb_eth_pkg::*;
  import lfb_recorder_pkg::*;

  localparam int SDRAM_POWER_UP = 20_000;
  localparam int RESPONSE_BOUND = 4_000;
  localparam int FIRST_BAD_WORD = 8_388_000;

  // Clocks. The sdram and control clocks share the LO, the bunch clock runs
  // from the RF, so the two sides drift slowly against each other.
  logic clk_bunch = 0, clk_sdram = 0, clk_control = 0;

  always #5 clk_bunch = ~clk_bunch;

  initial begin
    #3.3;
    forever begin
      clk_sdram = 1;
      clk_control = ~clk_control;
      #5.001 clk_sdram = 0;
      #5.001;
    end
  end

  // domain resets
  logic bunch_reset_in = 1, sdram_reset_in = 1, control_reset_in = 1, power_on_in = 1;
  logic bunch_reset, sdram_reset, control_reset, sdram_power_on_reset;
  logic [2:0] bunch_reset_copies, sdram_reset_copies, control_reset_copies;
  logic [2:0] control_power_on_reset_copies;

  reset_sync bunch_sync (.clk(clk_bunch), .reset_in(bunch_reset_in), .reset(bunch_reset),
                         .reset_copies(bunch_reset_copies));
  reset_sync sdram_sync (.clk(clk_sdram), .reset_in(sdram_reset_in), .reset(sdram_reset),
                         .reset_copies(sdram_reset_copies));
  reset_sync control_sync (.clk(clk_control), .reset_in(control_reset_in), .reset(control_reset),
                           .reset_copies(control_reset_copies));
  reset_sync power_on_sync (.clk(clk_control), .reset_in(power_on_in), .reset(),
                            .reset_copies(control_power_on_reset_copies));
  reset_sync sdram_power_on_sync (.clk(clk_sdram), .reset_in(power_on_in), .reset(sdram_power_on_reset),
                                  .reset_copies());

  // records of the front end
  label_t      record_label = '0;
  logic        record_valid = 0;
  logic [15:0] record_value = '0;
  logic [2:0]  mute_copies = '0;

  // host port
  logic [2:0]              request_copies = '0;
  recorder_request_t       request = '0;
  logic                    request_busy;
  logic                    response_done;
  recorder_response_t      response;
  logic                    sec;
  logic [2:0]              ded_copies;
  logic                    sdram_repair;

  // stream of long block reads, driven as the register engine drives it
  logic [2:0]                          stream_chunk_request_copies = '0;
  stream_chunk_t [2:0]                 stream_chunk_copies = '0;
  logic                                stream_chunk_busy;
  logic                                stream_ready;
  logic [2:0][STREAM_POINTER_BITS-1:0] stream_read_copies = '0;
  logic [2:0][STREAM_POINTER_BITS-1:0] stream_filled_copies;
  stream_word_t                        stream_head;
  logic [2:0]                          stream_corrected_copies;
  logic [2:0]                          stream_ded_copies;

  // SDRAM
  logic        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_addr;
  logic [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;

  lfb_recorder dut (.*);

  // The controller takes read data half a cycle after the SDRAM edge that
  // ends the CAS latency, which the board's delays cover. This model has no
  // delays, so its output hold is set past that point instead.
  sdram_model #(.OUTPUT_HOLD(6.0)) sdram (
    .clk(sdram_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n),
    .cas_n(sdram_cas_n), .we_n(sdram_we_n), .ba(sdram_ba), .addr(sdram_addr), .dqm(sdram_dqm),
    .dq(sdram_dq)
  );

  // Internal paths, kept together so that an RTL rename is followed here alone
  `define FIFO_MEMORY      dut.fifo.memory
  `define FIFO_WRITE_GRAY  dut.fifo.write_gray_copies[0]
  `define FIFO_READ_GRAY   dut.fifo.read_gray_copies[0]

  // Record value of a bucket. Bucket 0 carries the turn number itself, so the
  // turn held by any slot can be read back from its first word.
  function automatic logic [15:0] value_of(input int turn, input int bucket);
    return 16'(turn + bucket * 40_503);
  endfunction

  function automatic logic [31:0] word_of(input int turn, input int position);
    return {value_of(turn, 2 * position + 1), value_of(turn, 2 * position)};
  endfunction

  // Front end, one bucket per cycle. The turn number counts every bucket 0
  // since time zero.
  int  turn_number = 0;
  int  bucket = BUCKETS - 1;

  always @(negedge clk_bunch) begin
    if (bunch_reset) begin
      bucket <= BUCKETS - 1;
      record_valid <= 0;
    end else begin
      automatic int next = (bucket + 1) % BUCKETS;
      if (next == 0) turn_number <= turn_number + 1;
      bucket <= next;
      record_label.bucket <= BUCKET_BITS'(next);
      record_label.turn <= TURN_BITS'(next == 0 ? turn_number + 1 : turn_number);
      record_valid <= 1;
      record_value <= value_of(next == 0 ? turn_number + 1 : turn_number, next);
    end
  end

  task automatic wait_bucket(input int wanted);
    do @(negedge clk_bunch); while (bucket != wanted || !record_valid);
  endtask

  // result counting
  int passed = 0, failed = 0;
  int case_errors = 0;
  int model_errors_at_start = 0;

  function automatic void mismatch(input string message);
    case_errors++;
    if (case_errors <= 8) $display("  %0d ns: %s", $time, message);
  endfunction

  function automatic void start_case();
    case_errors = 0;
    model_errors_at_start = sdram.error_count;
  endfunction

  function automatic void finish_case(input string name);
    if (sdram.error_count != model_errors_at_start)
      mismatch($sformatf("%0d SDRAM model errors", sdram.error_count - model_errors_at_start));
    if (case_errors == 0) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", name, case_errors);
    end
  endfunction

  // host access over the port, one request at a time
  int                 responses = 0;
  recorder_response_t last_response;

  always @(posedge clk_control)
    if (response_done) begin
      responses++;
      last_response = response;
    end

  task automatic access(input recorder_register_t index, input bit write, input logic [31:0] data,
                        input int word, output recorder_status_t status,
                        output logic [31:0] read_data, input logic [2:0] copies = 3'b111);
    int seen;
    int waited = 0;
    @(negedge clk_control);
    while (request_busy && waited < RESPONSE_BOUND) begin
      @(negedge clk_control);
      waited++;
    end
    seen = responses;
    request = '{write: write, register_index: index, word: WINDOW_BITS'(word), data: data};
    request_copies = copies;
    @(negedge clk_control);
    request_copies = '0;
    waited = 0;
    while (responses == seen && waited < RESPONSE_BOUND) begin
      @(negedge clk_control);
      waited++;
    end
    if (responses == seen) begin
      mismatch($sformatf("no answer to %s", index.name()));
      status = RECORDER_NOT_READY;
      read_data = 'x;
    end else begin
      status = last_response.status;
      read_data = last_response.data;
    end
  endtask

  function automatic string status_name(input recorder_status_t status);
    return status.name();
  endfunction

  task automatic expect_access(input recorder_register_t index, input bit write,
                               input logic [31:0] data, input recorder_status_t wanted,
                               input int word = 0);
    recorder_status_t status;
    logic [31:0]      read_data;
    access(index, write, data, word, status, read_data);
    if (status !== wanted)
      mismatch($sformatf("%s %s answered %s, expected %s", write ? "write" : "read", index.name(),
                         status_name(status), status_name(wanted)));
  endtask

  task automatic read_register(input recorder_register_t index, output logic [31:0] value);
    recorder_status_t status;
    access(index, 0, 0, 0, status, value);
    if (status !== RECORDER_OK)
      mismatch($sformatf("read %s answered %s", index.name(), status_name(status)));
  endtask

  task automatic block_read(input int word, output recorder_status_t status,
                            output logic [31:0] value);
    access(RECORDER_BLOCK, 0, 0, word, status, value);
  endtask

  task automatic wait_ready();
    logic [31:0] status;
    repeat (400) begin
      read_register(RECORDER_STATUS, status);
      if (status[STATUS_READY]) return;
      repeat (50) @(negedge clk_control);
    end
    mismatch("SDRAM never reported ready");
  endtask

  task automatic wait_stopped(input int turns);
    logic [31:0] status;
    repeat (turns * 10) begin
      read_register(RECORDER_STATUS, status);
      if (status[STATUS_STOPPED] && !status[STATUS_RUNNING]) return;
      repeat (50) @(negedge clk_control);
    end
    mismatch($sformatf("recorder did not stop within %0d turns", turns));
  endtask

  // Recording: the turn at the start, and the first turn found in slot 0
  int start_turn;

  task automatic start_recording(input int post_turns);
    expect_access(RECORDER_POST_TURNS, 1, post_turns, RECORDER_OK);
    start_turn = turn_number;
    expect_access(RECORDER_START, 1, 0, RECORDER_OK);
  endtask

  // Every word of the turns kept must hold its records. The first turn is
  // read from slot 0, which must be one of the first turns after the start.
  task automatic check_recording(input int newest_turn, input bit incomplete = 0,
                                 input bit wrapped = 0, input int oldest_checked = 0,
                                 input bit incomplete_allowed = 0);
    logic [31:0] status, newest, data;
    int          first_turn, slots, bad_words;
    read_register(RECORDER_STATUS, status);
    read_register(RECORDER_NEWEST, newest);
    if (status[STATUS_RUNNING] || !status[STATUS_STOPPED])
      mismatch($sformatf("recorder_status 0x%08h, expected stopped", status));
    if (status[STATUS_WRAPPED] != wrapped)
      mismatch($sformatf("recorder_status 0x%08h, wrapped should be %0d", status, wrapped));
    if (incomplete_allowed) incomplete = status[STATUS_INCOMPLETE];
    if (status[STATUS_INCOMPLETE] != incomplete)
      mismatch($sformatf("recorder_status 0x%08h, incomplete should be %0d", status, incomplete));
    if (!sdram.peek(0, data)) begin
      mismatch("slot 0 never written");
      return;
    end
    first_turn = int'(data[15:0]) | (start_turn & ~32'hffff);
    if (first_turn < start_turn) first_turn += 65_536;
    if (wrapped) while (first_turn >= start_turn + RECORDER_TURNS) first_turn -= RECORDER_TURNS;
    if (first_turn > start_turn + 2)
      mismatch($sformatf("slot 0 holds turn %0d, recording started in turn %0d", first_turn,
                         start_turn));
    if (newest != (newest_turn - first_turn) % RECORDER_TURNS)
      mismatch($sformatf("recorder_newest %0d, expected %0d (turn %0d)", newest,
                         (newest_turn - first_turn) % RECORDER_TURNS, newest_turn));
    slots = newest_turn - first_turn + 1;
    if (slots > RECORDER_TURNS) slots = RECORDER_TURNS;
    bad_words = 0;
    // An incomplete newest turn is named by recorder_newest but not whole.
    for (int age = incomplete ? 1 : 0; age < slots; age++) begin
      automatic int turn = newest_turn - age;
      automatic int slot = (turn - first_turn) % RECORDER_TURNS;
      if (turn < oldest_checked) break;
      for (int position = 0; position < TURN_WORDS; position++) begin
        logic [31:0] word;
        if (!sdram.peek(TURN_WORDS * slot + position, word) || word !== word_of(turn, position)) begin
          bad_words++;
          if (bad_words <= 4)
            mismatch($sformatf("slot %0d word %0d is 0x%08h, expected 0x%08h (turn %0d)", slot,
                               position, word, word_of(turn, position), turn));
        end
      end
    end
    if (bad_words > 4) mismatch($sformatf("%0d words wrong in all", bad_words));
  endtask

  // refresh intervals seen at the pins while the recorder runs
  bit     refresh_watch = 0;
  longint last_refresh = -1, shortest_refresh, longest_refresh, refresh_sum, refresh_count;

  always @(posedge sdram_clk)
    if (!sdram_cs_n && {sdram_ras_n, sdram_cas_n, sdram_we_n} == 3'b001) begin
      if (refresh_watch && last_refresh >= 0) begin
        automatic longint interval = sdram.cycle - last_refresh;
        if (interval < shortest_refresh) shortest_refresh = interval;
        if (interval > longest_refresh) longest_refresh = interval;
        refresh_sum += interval;
        refresh_count++;
      end
      last_refresh = sdram.cycle;
    end

  function automatic void watch_refresh();
    refresh_watch = 1;
    last_refresh = -1;
    shortest_refresh = 1 << 30;
    longest_refresh = 0;
    refresh_sum = 0;
    refresh_count = 0;
  endfunction

  // single and double errors seen at the FIFO's check
  int sec_count = 0, ded_count = 0;

  always @(posedge clk_sdram) begin
    if (sec) sec_count++;
    if (ded_copies == 3'b111) ded_count++;
  end

  // overflow seen by any copy of the FIFO's write side
  int overflow_count = 0;

  always @(posedge clk_bunch)
    if (|dut.fifo.overflow_copies) overflow_count++;

  // Gray code to binary
  function automatic int binary_of(input logic [FIFO_POINTER_BITS-1:0] gray);
    logic [FIFO_POINTER_BITS-1:0] value = gray;
    for (int shift = 1; shift < FIFO_POINTER_BITS; shift <<= 1) value ^= value >> shift;
    return int'(value);
  endfunction

  // Flips bits of an occupied FIFO word that the reader has not reached yet.
  task automatic plant_fifo_error(input int bits, output bit planted);
    planted = 0;
    repeat (20_000) begin
      @(negedge clk_sdram);
      begin
        automatic int written = binary_of(`FIFO_WRITE_GRAY);
        automatic int read = binary_of(`FIFO_READ_GRAY);
        automatic int occupied = (written - read) & (2 * FIFO_DEPTH - 1);
        if (occupied >= 16) begin
          automatic int address = (read + 12) % FIFO_DEPTH;
          for (int k = 0; k < bits; k++) `FIFO_MEMORY[address][3 + 7 * k] ^= 1'b1;
          planted = 1;
          return;
        end
      end
    end
  endtask

  // Stream reads as the register engine makes them: chunks that never cross a
  // multiple of 16 words, at most 32 words asked for and not yet taken, one
  // word taken per control cycle. The read stops asking at the first word
  // that is not done and takes the words still owed. A lost stream, or no word
  // for 4,000 cycles, ends the read early.
  int                    stream_pointer = 0;
  logic [31:0]           streamed_data[$];
  table_status_t         streamed_status[$];
  int                    stream_sdram_reads = 0;
  realtime               stream_started, stream_ended;
  int                    stream_corrected_seen = 0, stream_ded_seen = 0;

  always @(negedge clk_control) begin
    if (stream_corrected_copies == 3'b111) stream_corrected_seen++;
    if (stream_ded_copies == 3'b111) stream_ded_seen++;
  end

  always @(posedge sdram_clk)
    if (!sdram_cs_n && {sdram_ras_n, sdram_cas_n, sdram_we_n} == 3'b101) stream_sdram_reads++;

  function automatic int stream_filled();
    logic [STREAM_POINTER_BITS-1:0] value = stream_filled_copies[0];
    for (int shift = 1; shift < STREAM_POINTER_BITS; shift <<= 1) value ^= value >> shift;
    return int'(value);
  endfunction

  bit stream_lost;

  task automatic stream_read(input int first, input int count, input bit loss_expected = 0);
    int next = first, left = count, owed = 0, idle = 0;
    bit asking = 1, sent = 0;
    stream_lost = 0;
    streamed_data = {};
    streamed_status = {};
    @(negedge clk_control);
    stream_pointer = stream_filled();
    stream_read_copies = {3{STREAM_POINTER_BITS'(stream_pointer)}};
    @(negedge clk_control);
    stream_started = $realtime;
    while ((asking && left > 0) || owed > 0) begin
      stream_chunk_request_copies = '0;
      if (!stream_ready) begin
        if (!loss_expected) mismatch("stream lost");
        stream_lost = 1;
        break;
      end
      if (stream_filled() != stream_pointer) begin
        streamed_status.push_back(table_status_t'(stream_head.status));
        streamed_data.push_back(stream_head.data);
        if (stream_head.status != TABLE_OK) asking = 0;
        stream_pointer = (stream_pointer + 1) % (2 * STREAM_DEPTH);
        owed--;
        idle = 0;
      end else if (++idle > RESPONSE_BOUND) begin
        mismatch($sformatf("no stream word for %0d cycles, %0d owed", RESPONSE_BOUND, owed));
        break;
      end
      if (asking && left > 0 && !sent && !stream_chunk_busy) begin
        automatic int size = STREAM_CHUNK - next % STREAM_CHUNK;
        if (size > left) size = left;
        if (owed + size <= STREAM_DEPTH) begin
          stream_chunk_copies = {3{stream_chunk_t'{streaming: 1'b1, recorder: 1'b1, word: STREAM_WORD_BITS'(next),
                                                   count: 5'(size)}}};
          stream_chunk_request_copies = 3'b111;
          next += size;
          left -= size;
          owed += size;
          sent = 1;
        end
      end else begin
        sent = 0;
      end
      stream_read_copies = {3{STREAM_POINTER_BITS'(stream_pointer)}};
      @(negedge clk_control);
    end
    stream_chunk_request_copies = '0;
    stream_ended = $realtime;
    stream_chunk_copies[0].recorder = 1'b0;
    stream_chunk_copies[1].recorder = 1'b0;
    stream_chunk_copies[2].recorder = 1'b0;
  endtask

  // streamed words against the SDRAM, for a recording that has not wrapped
  function automatic void check_streamed(input int window, input int first, input int count,
                                         input bit prefix = 0);
    int bad = 0;
    if (prefix ? streamed_data.size() > count : streamed_data.size() != count)
      mismatch($sformatf("%0d words streamed of %0d", streamed_data.size(), count));
    foreach (streamed_data[i]) begin
      logic [31:0] stored;
      void'(sdram.peek(TURN_WORDS * window + first + i, stored));
      if (streamed_status[i] != TABLE_OK || streamed_data[i] !== stored) begin
        bad++;
        if (bad <= 4) mismatch($sformatf("stream word %0d is %s 0x%08h, stored 0x%08h", first + i,
                                         streamed_status[i].name(), streamed_data[i], stored));
      end
    end
    if (bad > 4) mismatch($sformatf("%0d stream words wrong in all", bad));
  endfunction

  // streamed words against the SDRAM, for a whole recording that has wrapped
  task automatic check_streamed_wrapped(input int window, input int first, input int count);
    logic [31:0] newest;
    int          bad = 0;
    read_register(RECORDER_NEWEST, newest);
    if (streamed_data.size() != count)
      mismatch($sformatf("%0d words streamed of %0d", streamed_data.size(), count));
    foreach (streamed_data[i]) begin
      automatic int  word = first + i;
      automatic int  slot = (int'(newest) + 1 + window + word / TURN_WORDS) % RECORDER_TURNS;
      logic [31:0]   stored;
      void'(sdram.peek(TURN_WORDS * slot + word % TURN_WORDS, stored));
      if (streamed_status[i] != TABLE_OK || streamed_data[i] !== stored) begin
        bad++;
        if (bad <= 4) mismatch($sformatf("stream word %0d is %s 0x%08h, stored 0x%08h", word,
                                         streamed_status[i].name(), streamed_data[i], stored));
      end
    end
  endtask

  // Protected registers, one copy each. The copy named rotates so that every
  // copy of a group is hit somewhere in the list.
  localparam int UPSET_TARGETS = 53;
  int unsigned upset_bit;
  bit          upset_taken;

  `define FLIP(path) \
    begin \
      automatic logic [$bits(path)-1:0] held = path; \
      path = path ^ (($bits(path))'(1) << (upset_bit % $bits(path))); \
      upset_taken = path !== held; \
    end

  task automatic upset(input int target, output string name);
    case (target)
      0:  begin `FLIP(dut.writer.copy_a.state);                      name = "writer.copy_a.state"; end
      1:  begin `FLIP(dut.writer.copy_b.state_seen);                 name = "writer.copy_b.state_seen"; end
      2:  begin `FLIP(dut.writer.copy_c.inputs_seen);                name = "writer.copy_c.inputs_seen"; end
      3:  begin `FLIP(dut.writer.copy_a.mute_seen);                  name = "writer.copy_a.mute_seen"; end
      4:  begin `FLIP(dut.fifo.write_side.copy_a.far_chain);         name = "fifo.write_side.copy_a.far_chain"; end
      5:  begin `FLIP(dut.fifo.write_side.copy_b.pointer);           name = "fifo.write_side.copy_b.pointer"; end
      6:  begin `FLIP(dut.fifo.write_side.copy_c.gray);              name = "fifo.write_side.copy_c.gray"; end
      7:  begin `FLIP(dut.fifo.write_side.copy_a.sweep);             name = "fifo.write_side.copy_a.sweep"; end
      8:  begin `FLIP(dut.fifo.write_side.copy_b.pointer_seen);      name = "fifo.write_side.copy_b.pointer_seen"; end
      9:  begin `FLIP(dut.fifo.write_side.copy_c.sweep_seen);        name = "fifo.write_side.copy_c.sweep_seen"; end
      10: begin `FLIP(dut.fifo.write_side.copy_a.advance_seen);      name = "fifo.write_side.copy_a.advance_seen"; end
      11: begin `FLIP(dut.fifo.write_side.copy_b.scrub_seen);        name = "fifo.write_side.copy_b.scrub_seen"; end
      12: begin `FLIP(dut.fifo.write_side.copy_c.reload_seen);       name = "fifo.write_side.copy_c.reload_seen"; end
      13: begin `FLIP(dut.fifo.write_side.copy_a.reload_value_seen); name = "fifo.write_side.copy_a.reload_value_seen"; end
      14: begin `FLIP(dut.fifo.write_side.copy_b.overflow);          name = "fifo.write_side.copy_b.overflow"; end
      15: begin `FLIP(dut.fifo.write_side.copy_c.port_enable);       name = "fifo.write_side.copy_c.port_enable"; end
      16: begin `FLIP(dut.fifo.write_side.copy_a.port_address);      name = "fifo.write_side.copy_a.port_address"; end
      17: begin `FLIP(dut.fifo.write_side.copy_b.port_data);         name = "fifo.write_side.copy_b.port_data"; end
      18: begin `FLIP(dut.fifo.read_side.copy_a.far_chain);          name = "fifo.read_side.copy_a.far_chain"; end
      19: begin `FLIP(dut.fifo.read_side.copy_b.pointer);            name = "fifo.read_side.copy_b.pointer"; end
      20: begin `FLIP(dut.fifo.read_side.copy_c.gray);               name = "fifo.read_side.copy_c.gray"; end
      21: begin `FLIP(dut.fifo.read_side.copy_a.sweep);              name = "fifo.read_side.copy_a.sweep"; end
      22: begin `FLIP(dut.fifo.read_side.copy_b.pointer_seen);       name = "fifo.read_side.copy_b.pointer_seen"; end
      23: begin `FLIP(dut.fifo.read_side.copy_c.sweep_seen);         name = "fifo.read_side.copy_c.sweep_seen"; end
      24: begin `FLIP(dut.fifo.read_side.copy_a.advance_seen);       name = "fifo.read_side.copy_a.advance_seen"; end
      25: begin `FLIP(dut.fifo.read_side.copy_b.step_seen);          name = "fifo.read_side.copy_b.step_seen"; end
      26: begin `FLIP(dut.fifo.read_side.copy_c.reload_seen);        name = "fifo.read_side.copy_c.reload_seen"; end
      27: begin `FLIP(dut.fifo.read_side.copy_a.reload_value_seen);  name = "fifo.read_side.copy_a.reload_value_seen"; end
      28: begin `FLIP(dut.fifo.read_side.copy_b.flight_valid);       name = "fifo.read_side.copy_b.flight_valid"; end
      29: begin `FLIP(dut.fifo.read_side.copy_c.flight_address);     name = "fifo.read_side.copy_c.flight_address"; end
      30: begin `FLIP(dut.fifo.read_side.copy_a.slot_valid);         name = "fifo.read_side.copy_a.slot_valid"; end
      31: begin `FLIP(dut.fifo.read_side.copy_b.slot_address);       name = "fifo.read_side.copy_b.slot_address"; end
      32: begin `FLIP(dut.fifo.read_side.copy_c.slot_data);          name = "fifo.read_side.copy_c.slot_data"; end
      33: begin `FLIP(dut.fifo.read_side.copy_a.port_enable);        name = "fifo.read_side.copy_a.port_enable"; end
      34: begin `FLIP(dut.fifo.read_side.copy_b.port_write);         name = "fifo.read_side.copy_b.port_write"; end
      35: begin `FLIP(dut.fifo.read_side.copy_c.port_address);       name = "fifo.read_side.copy_c.port_address"; end
      36: begin `FLIP(dut.fifo.read_side.copy_a.port_data);          name = "fifo.read_side.copy_a.port_data"; end
      37: begin `FLIP(dut.controller.copy_a.state);                  name = "controller.copy_a.state"; end
      38: begin `FLIP(dut.controller.copy_b.state_seen);             name = "controller.copy_b.state_seen"; end
      39: begin `FLIP(dut.controller.copy_c.inputs_seen);            name = "controller.copy_c.inputs_seen"; end
      40: begin `FLIP(dut.controller.copy_a.delay);                  name = "controller.copy_a.delay"; end
      41: begin `FLIP(dut.controller.copy_b.answer);                 name = "controller.copy_b.answer"; end
      42: begin `FLIP(dut.controller.copy_c.power_counter.count);    name = "controller.copy_c.power_counter"; end
      43: begin `FLIP(dut.controller.copy_a.refresh_counter.count);  name = "controller.copy_a.refresh_counter"; end
      44: begin `FLIP(dut.controller.copy_b.address_counter.count);  name = "controller.copy_b.address_counter"; end
      45: begin `FLIP(dut.controller.copy_c.position_counter.count); name = "controller.copy_c.position_counter"; end
      46: begin `FLIP(dut.controller.copy_a.slot_counter.count);     name = "controller.copy_a.slot_counter"; end
      47: begin `FLIP(dut.controller.copy_b.post_turns_register.count); name = "controller.copy_b.post_turns_register"; end
      48: begin `FLIP(dut.control.copy_a.post_turns);                name = "control.copy_a.post_turns"; end
      49: begin `FLIP(dut.control.copy_b.window);                    name = "control.copy_b.window"; end
      50: begin `FLIP(dut.control.copy_c.waiting);                   name = "control.copy_c.waiting"; end
      51: begin `FLIP(dut.control.copy_a.answered);                  name = "control.copy_a.answered"; end
      52: begin `FLIP(dut.control.copy_b.answer);                    name = "control.copy_b.answer"; end
      default: name = "none";
    endcase
  endtask

  // Stream state of one copy
  localparam int STREAM_UPSET_TARGETS = 9;

  task automatic stream_upset(input int target, output string name);
    case (target)
      0: begin `FLIP(dut.controller.copy_a.state.stream_pending);  name = "controller.copy_a.stream_pending"; end
      1: begin `FLIP(dut.controller.copy_b.issued_counter.count);  name = "controller.copy_b.issued_counter"; end
      2: begin `FLIP(dut.controller.copy_c.count_register.count);  name = "controller.copy_c.count_register"; end
      3: begin `FLIP(dut.controller.copy_a.stream_words);          name = "controller.copy_a.stream_words"; end
      4: begin `FLIP(dut.controller.copy_b.address_counter.count); name = "controller.copy_b.address_counter"; end
      5: begin `FLIP(dut.controller.copy_c.state.stream_hold);     name = "controller.copy_c.stream_hold"; end
      6: begin `FLIP(dut.stream.write_counter.copy_a.count);       name = "stream.write_counter.copy_a"; end
      7: begin `FLIP(dut.stream.filled_sync.copy_b.chain);         name = "stream.filled_sync.copy_b"; end
      8: begin `FLIP(dut.stream.chunk_crossing.copy_c.request_held); name = "stream.chunk_crossing.copy_c.request_held"; end
      default: name = "none";
    endcase
  endtask

  // Address pipelines of each controller copy, one for the host's word and
  // one for the stream's chunk. The paths are macros so that the same cases
  // can be pointed at another layout of the pipelines.
  `ifndef HOST_ADDRESS_A
    `define HOST_ADDRESS_A  dut.controller.copy_a.host_address
    `define HOST_ADDRESS_B  dut.controller.copy_b.host_address
    `define HOST_ADDRESS_C  dut.controller.copy_c.host_address
    `define CHUNK_ADDRESS_A dut.controller.copy_a.chunk_address
    `define CHUNK_ADDRESS_B dut.controller.copy_b.chunk_address
    `define CHUNK_ADDRESS_C dut.controller.copy_c.chunk_address
  `endif

  // Registers of one pipeline, the stage that each feeds, and a bit that
  // moves the address by at least one row
  localparam int ADDRESS_REGISTERS = 12;
  localparam string ADDRESS_REGISTER_NAMES[ADDRESS_REGISTERS] = '{
    "held_wrapped", "held_partial", "held_slot", "held_window", "held_word", "oldest",
    "window_turn", "oldest_word", "read_turn", "turn_word", "read_base", "address"
  };
  localparam int ADDRESS_STAGES[ADDRESS_REGISTERS] = '{1, 1, 1, 1, 1, 2, 2, 2, 3, 3, 4, 5};
  localparam int ADDRESS_BITS[ADDRESS_REGISTERS]   = '{0, 0, 4, 4, 12, 4, 4, 12, 4, 12, 12, 12};

  `define FLIP_ADDRESS(pipeline) \
    case (flop) \
      0:       `FLIP(pipeline.held_wrapped) \
      1:       `FLIP(pipeline.held_partial) \
      2:       `FLIP(pipeline.held_slot) \
      3:       `FLIP(pipeline.held_window) \
      4:       `FLIP(pipeline.held_word) \
      5:       `FLIP(pipeline.oldest) \
      6:       `FLIP(pipeline.window_turn) \
      7:       `FLIP(pipeline.oldest_word) \
      8:       `FLIP(pipeline.read_turn) \
      9:       `FLIP(pipeline.turn_word) \
      10:      `FLIP(pipeline.read_base) \
      default: `FLIP(pipeline.address) \
    endcase

  function automatic int copy_hold(input int copy, input bit chunk);
    case (copy)
      0:       return chunk ? dut.controller.copy_a.state.stream_hold : dut.controller.copy_a.state.read_hold;
      1:       return chunk ? dut.controller.copy_b.state.stream_hold : dut.controller.copy_b.state.read_hold;
      default: return chunk ? dut.controller.copy_c.state.stream_hold : dut.controller.copy_c.state.read_hold;
    endcase
  endfunction

  // One upset in a register of one copy's pipeline, in the cycle that brings
  // it to the address register just as the copies take the address. A chunk
  // is loaded when its hold count is 1, and a host read opens its row in the
  // first cycle in which the count is 0, so the count at the upset follows
  // from the register's stage.
  task automatic upset_address(input int copy, input bit chunk, input int flop);
    int target = (chunk ? 6 : 5) - ADDRESS_STAGES[flop];
    upset_bit = ADDRESS_BITS[flop];
    upset_taken = 0;
    do @(negedge clk_sdram); while (copy_hold(copy, chunk) != (target == 0 ? 1 : target));
    if (target == 0) @(negedge clk_sdram);
    case ({chunk, 2'(copy)})
      3'b000:  `FLIP_ADDRESS(`HOST_ADDRESS_A)
      3'b001:  `FLIP_ADDRESS(`HOST_ADDRESS_B)
      3'b010:  `FLIP_ADDRESS(`HOST_ADDRESS_C)
      3'b100:  `FLIP_ADDRESS(`CHUNK_ADDRESS_A)
      3'b101:  `FLIP_ADDRESS(`CHUNK_ADDRESS_B)
      default: `FLIP_ADDRESS(`CHUNK_ADDRESS_C)
    endcase
  endtask

  // Per-copy inputs of the writer, the controller and the control part
  `define ENABLE_BUNCH     dut.record_enable_bunch_copies
  `define POST_TURNS_BUNCH dut.post_turns_bunch_copies
  `define WRITE_READY      dut.write_ready_copies
  `define OVERFLOW         dut.overflow_copies
  `define ACTIVE_SDRAM     dut.writer_active_sdram_copies
  `define BUSY_SDRAM       dut.writer_busy_sdram_copies
  `define FIFO_READY       dut.fifo_ready_copies
  `define RUNNING_CONTROL  dut.running_control_copies

  `define HOLD_COPY(path, copy, value) \
    case (copy) \
      0:       force path[0] = value; \
      1:       force path[1] = value; \
      default: force path[2] = value; \
    endcase

  `define LET_GO(path) \
    begin \
      release path[0]; \
      release path[1]; \
      release path[2]; \
    end

  function automatic string copy_name(input int copy);
    return copy == 0 ? "a" : copy == 1 ? "b" : "c";
  endfunction

  // busy cycles and WRITE commands, for the checks that expect none
  int busy_cycles = 0;
  int write_commands = 0;

  always @(posedge clk_control)
    if (request_busy) busy_cycles++;

  always @(posedge sdram_clk)
    if (!sdram_cs_n && {sdram_ras_n, sdram_cas_n, sdram_we_n} == 3'b100) write_commands++;

  // A strobe on some copies only. It gets 100 control cycles to act, well
  // past the answer time of a forwarded request.
  task automatic strobe_copies(input logic [2:0] copies, input recorder_register_t index,
                               input bit write, input logic [31:0] data);
    int waited = 0;
    @(negedge clk_control);
    while (request_busy && waited < RESPONSE_BOUND) begin
      @(negedge clk_control);
      waited++;
    end
    request = '{write: write, register_index: index, word: '0, data: data};
    request_copies = copies;
    @(negedge clk_control);
    request_copies = '0;
    repeat (100) @(negedge clk_control);
  endtask

  // One-cycle upsets on one copy's trigger path, in the controller copy's
  // trigger level and in the last stage of its synchronizer to the writer
  task automatic upset_trigger_level(input int copy);
    @(negedge clk_sdram);
    case (copy)
      0:       dut.controller.copy_a.state.host_trigger = ~dut.controller.copy_a.state.host_trigger;
      1:       dut.controller.copy_b.state.host_trigger = ~dut.controller.copy_b.state.host_trigger;
      default: dut.controller.copy_c.state.host_trigger = ~dut.controller.copy_c.state.host_trigger;
    endcase
  endtask

  task automatic upset_trigger_synchronizer(input int copy);
    @(negedge clk_bunch);
    case (copy)
      0:       dut.sdram_to_bunch.copy_a.chain[1][SLOT_BITS] = ~dut.sdram_to_bunch.copy_a.chain[1][SLOT_BITS];
      1:       dut.sdram_to_bunch.copy_b.chain[1][SLOT_BITS] = ~dut.sdram_to_bunch.copy_b.chain[1][SLOT_BITS];
      default: dut.sdram_to_bunch.copy_c.chain[1][SLOT_BITS] = ~dut.sdram_to_bunch.copy_c.chain[1][SLOT_BITS];
    endcase
  endtask

  // Phase upsets of the controller. The phase of each copy is one-hot, and
  // a value that is not, written into every copy in one cycle, must send
  // each copy into a recovery: tRAS waited out, PRECHARGE ALL, AUTO REFRESH,
  // then idle. Each copy's own pin word is watched, ahead of the vote.
  localparam int PHASE_DETECT_CYCLES = 16;
  localparam int PHASE_PRECHARGE_BOUND = PHASE_DETECT_CYCLES + T_RAS + FIFO_READ_LATENCY + 1;
  localparam int PHASE_REFRESH_BOUND = 16;
  localparam int PHASE_IDLE_BOUND = 32;
  localparam int PHASE_WATCH_US = 100;
  localparam string PHASE_UPSET_NAMES[3] = '{"zero", "idle_and_write", "skewed"};

  typedef logic [CONTROLLER_PHASES-1:0] phase_t;

  localparam phase_t PHASE_IDLE = phase_t'(1) << CONTROLLER_IDLE;
  localparam phase_t PHASE_IDLE_AND_WRITE = PHASE_IDLE | (phase_t'(1) << CONTROLLER_WRITE_BURST);

  longint sdram_cycles = 0;
  always @(posedge clk_sdram) sdram_cycles++;

  function automatic phase_t copy_phase(input int copy);
    case (copy)
      0: return dut.controller.copy_a.state.at;
      1: return dut.controller.copy_b.state.at;
      default: return dut.controller.copy_c.state.at;
    endcase
  endfunction

  // A copy's phase is held in its own state register and, a cycle behind, in
  // the register of it that every copy keeps for the vote. Each state comes
  // from the vote of the one two cycles before, so the cycles form two
  // interleaved chains. The own register alone spoils one chain, and with
  // both_stages the phase is also written where the copies keep it for the
  // vote, which spoils both, as a phase that has stood for two cycles does.
  task automatic set_copy_phase(input int copy, input phase_t value, input bit both_stages);
    case (copy)
      0: dut.controller.copy_a.state.at = value;
      1: dut.controller.copy_b.state.at = value;
      default: dut.controller.copy_c.state.at = value;
    endcase
    if (!both_stages) return;
    dut.controller.copy_a.state_seen[copy].at = value;
    dut.controller.copy_b.state_seen[copy].at = value;
    dut.controller.copy_c.state_seen[copy].at = value;
  endtask

  // From the upset on, the first PRECHARGE ALL of each copy's pin word, the
  // first command after it, and the first cycle after that in which every
  // copy is idle. Cycles are counted from the upset, -1 until seen.
  bit          phase_watch = 0;
  longint      phase_upset_at;
  longint      copy_precharge[3], copy_next[3], copies_idle;
  sdram_command_t copy_next_command[3];

  always @(negedge clk_sdram) if (phase_watch) begin
    automatic longint now = sdram_cycles - phase_upset_at;
    for (int copy = 0; copy < 3; copy++) begin
      automatic sdram_pins_t word = dut.controller.pins_copies[copy];
      if (!word.cke || word.command == SDRAM_NOP) continue;
      if (copy_precharge[copy] < 0) begin
        if (word.command == SDRAM_PRECHARGE && word.address[10]) copy_precharge[copy] = now;
      end else if (copy_next[copy] < 0) begin
        copy_next[copy] = now;
        copy_next_command[copy] = word.command;
      end
    end
    if (copies_idle < 0 && copy_precharge[0] >= 0 && copy_precharge[1] >= 0 && copy_precharge[2] >= 0
        && copy_phase(0) == PHASE_IDLE && copy_phase(1) == PHASE_IDLE && copy_phase(2) == PHASE_IDLE)
      copies_idle = now;
  end

  // kind 0: every phase cleared, kind 1: idle and write burst both set,
  // kind 2: copy B a cycle ahead of copy A at a phase change, copy C cleared
  task automatic phase_upset(input int kind, input bit both_stages);
    int      upset_turn, trigger_turn;
    phase_t  earlier, later;
    logic [31:0] status;

    wait_ready();
    start_recording(2);
    repeat (3) wait_bucket(0);
    wait_bucket(200);

    // clear of the refreshes, so that none is due in the recovery
    do @(posedge sdram_clk); while (sdram_cs_n || {sdram_ras_n, sdram_cas_n, sdram_we_n} != 3'b001);
    repeat (100) @(negedge clk_sdram);
    if (kind == 2) begin
      earlier = copy_phase(0);
      repeat (400) begin
        @(negedge clk_sdram);
        later = copy_phase(0);
        if (later != earlier) break;
        earlier = later;
      end
      if (later == earlier) mismatch("copy A's phase did not change in 400 cycles");
    end

    watch_refresh();
    phase_upset_at = sdram_cycles;
    upset_turn = turn_number;
    case (kind)
      0: for (int copy = 0; copy < 3; copy++) set_copy_phase(copy, '0, both_stages);
      1: for (int copy = 0; copy < 3; copy++) set_copy_phase(copy, PHASE_IDLE_AND_WRITE, both_stages);
      default: begin
        set_copy_phase(0, earlier, both_stages);
        set_copy_phase(1, later, both_stages);
        set_copy_phase(2, '0, both_stages);
      end
    endcase
    $display("  phases after the upset: A %b, B %b, C %b", copy_phase(0), copy_phase(1), copy_phase(2));
    foreach (copy_precharge[copy]) begin
      copy_precharge[copy] = -1;
      copy_next[copy] = -1;
      copy_next_command[copy] = SDRAM_NOP;
    end
    copies_idle = -1;
    phase_watch = 1;

    // the recovery of each copy
    repeat (PHASE_PRECHARGE_BOUND + PHASE_REFRESH_BOUND + PHASE_IDLE_BOUND) @(negedge clk_sdram);
    for (int copy = 0; copy < 3; copy++) begin
      if (copy_precharge[copy] < 0 || copy_precharge[copy] > PHASE_PRECHARGE_BOUND)
        mismatch($sformatf("copy %s issued no PRECHARGE ALL within %0d cycles of the phase upset%s",
                           copy_name(copy), PHASE_PRECHARGE_BOUND, copy_precharge[copy] < 0 ? ""
                           : $sformatf(" (after %0d)", copy_precharge[copy])));
      else if (copy_next_command[copy] != SDRAM_REFRESH || copy_next[copy] - copy_precharge[copy] > PHASE_REFRESH_BOUND)
        mismatch($sformatf("copy %s followed its PRECHARGE ALL with %s %0d cycles later, expected AUTO REFRESH within %0d",
                           copy_name(copy), copy_next[copy] < 0 ? "nothing"
                           : copy_next_command[copy].name(),
                           copy_next[copy] - copy_precharge[copy], PHASE_REFRESH_BOUND));
    end
    if (copies_idle < 0)
      mismatch($sformatf("the copies were not all idle after their PRECHARGE ALL within %0d cycles of the upset (phases %b, %b, %b)",
                         PHASE_PRECHARGE_BOUND + PHASE_REFRESH_BOUND + PHASE_IDLE_BOUND, copy_phase(0),
                         copy_phase(1), copy_phase(2)));
    for (int copy = 0; copy < 3; copy++)
      if (copy_precharge[copy] < 0) $display("  copy %s: no PRECHARGE ALL", copy_name(copy));
      else if (copy_next[copy] < 0)
        $display("  copy %s: PRECHARGE ALL %0d cycles after the upset, then no command", copy_name(copy),
                 copy_precharge[copy]);
      else
        $display("  copy %s: PRECHARGE ALL %0d cycles after the upset, then %s %0d cycles later", copy_name(copy),
                 copy_precharge[copy], copy_next_command[copy].name(), copy_next[copy] - copy_precharge[copy]);
    if (copies_idle >= 0) $display("  every copy idle %0d cycles after the upset", copies_idle);
    phase_watch = 0;

    // refresh and recording go on
    repeat (PHASE_WATCH_US) #1us;
    refresh_watch = 0;
    if (refresh_count < PHASE_WATCH_US * 100 / 780 - 1)
      mismatch($sformatf("%0d refresh intervals in the %0d us after the recovery", refresh_count, PHASE_WATCH_US));
    else if (longest_refresh > 780)
      mismatch($sformatf("refresh intervals %0d to %0d cycles after the recovery", shortest_refresh,
                         longest_refresh));
    $display("  %0d refresh intervals after the recovery, %0d to %0d cycles", refresh_count,
             refresh_count > 0 ? shortest_refresh : 0, longest_refresh);
    read_register(RECORDER_STATUS, status);
    if (!status[STATUS_RUNNING] || status[STATUS_STOPPED]) begin
      mismatch($sformatf("recorder_status 0x%08h %0d us after the phase upset, expected running", status,
                         PHASE_WATCH_US));
      return;
    end
    wait_bucket(300);
    trigger_turn = turn_number;
    expect_access(RECORDER_TRIGGER, 1, 0, RECORDER_OK);
    wait_stopped(6);
    check_recording(trigger_turn + 2, 0, 0, upset_turn + 1, 1);
  endtask

  // A controller that did not recover is powered up again for the next case
  task automatic restart_sdram();
    @(negedge clk_sdram);
    sdram_reset_in = 1;
    sdram.power_on();
    repeat (20) @(negedge clk_sdram);
    sdram_reset_in = 0;
    @(negedge sdram_reset);
    repeat (100) @(negedge clk_control);
    wait_ready();
  endtask

  initial begin
    logic [31:0]      value;
    recorder_status_t status;
    int               trigger_turn;
    bit               planted;

    // power-up
    start_case();
    #200;
    power_on_in = 0;
    control_reset_in = 0;
    bunch_reset_in = 0;
    sdram_reset_in = 0;
    repeat (200) @(negedge clk_sdram);
    read_register(RECORDER_STATUS, value);
    if (value[STATUS_READY]) mismatch("SDRAM ready before its power-up wait");
    expect_access(RECORDER_START, 1, 0, RECORDER_REFUSED);
    wait_ready();
    if (sdram.cycle < SDRAM_POWER_UP) mismatch($sformatf("ready after %0d cycles", sdram.cycle));
    if (!sdram.initialized) mismatch("SDRAM mode register not loaded when ready");
    finish_case("power_up_sequence_then_ready");

    // A host trigger with three turns after it. The FIFO must keep up through
    // every refresh, so each of the turns is found whole.
    start_case();
    watch_refresh();
    overflow_count = 0;
    start_recording(3);
    repeat (16) wait_bucket(0);
    wait_bucket(300);
    trigger_turn = turn_number;
    expect_access(RECORDER_TRIGGER, 1, 0, RECORDER_OK);
    wait_stopped(8);
    refresh_watch = 0;
    check_recording(trigger_turn + 3);
    if (overflow_count != 0) mismatch($sformatf("FIFO overflow in %0d cycles", overflow_count));
    finish_case("host_trigger_three_turns_after_sustained_rate");

    start_case();
    if (refresh_count < 20) mismatch($sformatf("only %0d refresh intervals seen", refresh_count));
    if (longest_refresh > 780 || shortest_refresh < 740)
      mismatch($sformatf("refresh intervals %0d to %0d cycles", shortest_refresh, longest_refresh));
    $display("  %0d refresh intervals while recording, %0d to %0d cycles, mean %0.1f",
             refresh_count, shortest_refresh, longest_refresh, real'(refresh_sum) / refresh_count);
    finish_case("refresh_every_760_through_bursts");

    // block reads of the stopped recording
    start_case();
    begin
      logic [31:0] newest;
      read_register(RECORDER_NEWEST, newest);
      expect_access(RECORDER_WINDOW, 1, 0, RECORDER_OK);
      for (int turn = 0; turn <= newest; turn += newest) begin
        for (int position = 0; position < TURN_WORDS; position += 37) begin
          logic [31:0] stored;
          block_read(TURN_WORDS * turn + position, status, value);
          void'(sdram.peek(TURN_WORDS * turn + position, stored));
          if (status !== RECORDER_OK || value !== stored)
            mismatch($sformatf("block read of turn %0d word %0d gave %s 0x%08h, stored 0x%08h",
                               turn, position, status_name(status), value, stored));
        end
        if (newest == 0) break;
      end
      expect_access(RECORDER_WINDOW, 1, newest, RECORDER_OK);
      block_read(5, status, value);
      begin
        logic [31:0] stored;
        void'(sdram.peek(TURN_WORDS * newest + 5, stored));
        if (status !== RECORDER_OK || value !== stored)
          mismatch($sformatf("block read through the window gave %s 0x%08h, stored 0x%08h",
                             status_name(status), value, stored));
      end
      expect_access(RECORDER_BLOCK, 0, 0, RECORDER_REFUSED, FIRST_BAD_WORD);
      expect_access(RECORDER_WINDOW, 1, RECORDER_TURNS, RECORDER_REFUSED);
    end
    finish_case("block_reads_after_stop");

    // Long block reads: the whole recording streamed in read bursts, with the
    // refreshes kept, then through the window from an unaligned word
    start_case();
    begin
      logic [31:0] newest;
      int          words, reads_before;
      real         rate;
      read_register(RECORDER_NEWEST, newest);
      expect_access(RECORDER_WINDOW, 1, 0, RECORDER_OK);
      words = TURN_WORDS * (int'(newest) + 1);
      reads_before = stream_sdram_reads;
      watch_refresh();
      stream_read(0, words);
      refresh_watch = 0;
      check_streamed(0, 0, words);
      rate = 4.0 * words / ((stream_ended - stream_started) / 1us);
      $display("  %0d words streamed in %0.1f us, %0.1f MB/s, %0d READ commands, refresh %0d to %0d cycles",
               words, (stream_ended - stream_started) / 1us, rate, stream_sdram_reads - reads_before,
               shortest_refresh, longest_refresh);
      if (stream_sdram_reads - reads_before > words / 8)
        mismatch($sformatf("%0d READ commands for %0d words", stream_sdram_reads - reads_before, words));
      if (refresh_count < 2 || longest_refresh > 780)
        mismatch($sformatf("%0d refresh intervals while streaming, longest %0d cycles", refresh_count,
                           longest_refresh));
    end
    finish_case("stream_whole_recording_in_bursts");

    start_case();
    begin
      logic [31:0] newest;
      read_register(RECORDER_NEWEST, newest);
      expect_access(RECORDER_WINDOW, 1, newest, RECORDER_OK);
      stream_read(7, TURN_WORDS - 7);
      check_streamed(newest, 7, TURN_WORDS - 7);
      expect_access(RECORDER_WINDOW, 1, 0, RECORDER_OK);
    end
    finish_case("stream_through_window_unaligned");

    // Words at and past the window's end are refused without an SDRAM access.
    start_case();
    begin
      int reads_before = stream_sdram_reads;
      stream_read(FIRST_BAD_WORD, 40);
      if (streamed_status.size() == 0 || streamed_status[0] != TABLE_REFUSED)
        mismatch("first word past the window not refused");
      if (stream_sdram_reads != reads_before)
        mismatch($sformatf("%0d READ commands for refused words", stream_sdram_reads - reads_before));
    end
    finish_case("stream_refused_past_window");

    // A single error in a FIFO word is corrected when the word is taken, and
    // a double error is answered as a RAM error and flagged by all three
    // copies. The words wait in the FIFO while the bits are flipped.
    start_case();
    begin
      int corrected_before = stream_corrected_seen;
      int ded_before = stream_ded_seen;
      int base;
      @(negedge clk_control);
      stream_pointer = stream_filled();
      base = stream_pointer;
      stream_read_copies = {3{STREAM_POINTER_BITS'(stream_pointer)}};
      @(negedge clk_control);
      stream_chunk_copies = {3{stream_chunk_t'{streaming: 1'b1, recorder: 1'b1, word: STREAM_WORD_BITS'(96), count: 5'd4}}};
      stream_chunk_request_copies = 3'b111;
      @(negedge clk_control);
      stream_chunk_request_copies = '0;
      repeat (200) @(negedge clk_control);
      if (stream_filled() != (base + 4) % (2 * STREAM_DEPTH)) mismatch("chunk of four words not delivered");
      // The pointer steps off the word and back while no copy streams, so
      // the flipped words are read again without being taken.
      stream_chunk_copies[0].recorder = 1'b0;
      stream_chunk_copies[1].recorder = 1'b0;
      stream_chunk_copies[2].recorder = 1'b0;
      @(negedge clk_control);
      dut.stream.storage[base % STREAM_DEPTH][9] ^= 1'b1;
      dut.stream.storage[(base + 1) % STREAM_DEPTH][4] ^= 1'b1;
      dut.stream.storage[(base + 1) % STREAM_DEPTH][20] ^= 1'b1;
      stream_read_copies = {3{STREAM_POINTER_BITS'(base + 2)}};
      @(negedge clk_control);
      stream_read_copies = {3{STREAM_POINTER_BITS'(base)}};
      @(negedge clk_control);
      stream_chunk_copies[0].recorder = 1'b1;
      stream_chunk_copies[1].recorder = 1'b1;
      stream_chunk_copies[2].recorder = 1'b1;
      @(negedge clk_control);
      for (int w = 0; w < 4; w++) begin
        logic [31:0]   stored;
        table_status_t taken_status;
        void'(sdram.peek(96 + w, stored));
        taken_status = table_status_t'(stream_head.status);
        if (w == 1 ? taken_status != TABLE_RAM_ERROR
                   : taken_status != TABLE_OK || stream_head.data !== stored)
          mismatch($sformatf("word %0d taken as %s 0x%08h, stored 0x%08h", w, taken_status.name(),
                             stream_head.data, stored));
        stream_pointer = (stream_pointer + 1) % (2 * STREAM_DEPTH);
        stream_read_copies = {3{STREAM_POINTER_BITS'(stream_pointer)}};
        @(negedge clk_control);
      end
      repeat (4) @(negedge clk_control);
      stream_chunk_copies[0].recorder = 1'b0;
      stream_chunk_copies[1].recorder = 1'b0;
      stream_chunk_copies[2].recorder = 1'b0;
      if (stream_corrected_seen - corrected_before != 1)
        mismatch($sformatf("%0d corrected words flagged", stream_corrected_seen - corrected_before));
      if (stream_ded_seen - ded_before != 1)
        mismatch($sformatf("%0d double errors flagged by all copies", stream_ded_seen - ded_before));
    end
    finish_case("stream_fifo_single_corrected_double_flagged");

    // One upset in one copy of the stream's state during a read of 1,500
    // words. Every word must still arrive, in order and right.
    for (int target = 0; target < STREAM_UPSET_TARGETS; target++) begin
      string name;
      start_case();
      upset_bit = $urandom;
      fork
        stream_read(200, 1500);
        begin
          #(5us + ($urandom % 10000) * 1ns);
          @(negedge clk_sdram);
          stream_upset(target, name);
        end
      join
      check_streamed(0, 200, 1500);
      finish_case($sformatf("stream_upset_%s", name));
    end

    // mute as the trigger
    start_case();
    expect_access(RECORDER_WINDOW, 1, 0, RECORDER_OK);
    start_recording(5);
    expect_access(RECORDER_BLOCK, 0, 0, RECORDER_REFUSED, 0);
    expect_access(RECORDER_POST_TURNS, 1, 1, RECORDER_REFUSED);
    expect_access(RECORDER_START, 1, 0, RECORDER_REFUSED);
    repeat (4) wait_bucket(0);
    wait_bucket(300);
    trigger_turn = turn_number;
    mute_copies = 3'b111;
    wait_stopped(12);
    mute_copies = 3'b000;
    check_recording(trigger_turn + 5);
    finish_case("mute_trigger_five_turns_after");

    start_case();
    start_recording(0);
    repeat (3) wait_bucket(0);
    wait_bucket(700);
    trigger_turn = turn_number;
    expect_access(RECORDER_TRIGGER, 1, 0, RECORDER_OK);
    wait_stopped(4);
    check_recording(trigger_turn);
    expect_access(RECORDER_TRIGGER, 1, 0, RECORDER_OK);
    finish_case("host_trigger_no_turns_after");

    // A bunch reset ends the writer at once. The turn in progress is the
    // newest, marked incomplete, and the turns before it are whole.
    start_case();
    start_recording(100);
    repeat (4) wait_bucket(0);
    wait_bucket(400);
    trigger_turn = turn_number;
    bunch_reset_in = 1;
    repeat (20) @(negedge clk_bunch);
    bunch_reset_in = 0;
    wait_stopped(4);
    check_recording(trigger_turn, 1);
    finish_case("bunch_reset_stops_and_marks_incomplete");

    // An sdram reset in the middle of a long read stops the stream. The words
    // taken before it are right, and the write pointer never moves back under
    // the reader. After the reset the recording is given up, so a stream is
    // refused.
    start_case();
    begin
      int          filled_before, filled_landed;
      logic [31:0] stored[3000];
      for (int i = 0; i < 3000; i++) void'(sdram.peek(i, stored[i]));
      fork
        stream_read(0, 3000, 1);
        begin
          #15us;
          @(negedge clk_sdram);
          filled_before = stream_filled();
          sdram_reset_in = 1;
          sdram.power_on();
          repeat (20) @(negedge clk_control);
          filled_landed = stream_filled();
          if ((filled_landed - filled_before) % (2 * STREAM_DEPTH) > STREAM_CHUNK)
            mismatch($sformatf("write pointer moved from %0d to %0d in the sdram reset", filled_before,
                               filled_landed));
          repeat (200) @(negedge clk_control);
          if (stream_filled() != filled_landed)
            mismatch($sformatf("write pointer moved from %0d to %0d late in the sdram reset",
                               filled_landed, stream_filled()));
          sdram_reset_in = 0;
        end
      join
      if (!stream_lost) mismatch("stream went on through the sdram reset");
      if (streamed_data.size() > 3000) mismatch($sformatf("%0d words streamed", streamed_data.size()));
      foreach (streamed_data[i])
        if (i < 3000 && (streamed_status[i] != TABLE_OK || streamed_data[i] !== stored[i])) begin
          mismatch($sformatf("stream word %0d is 0x%08h, stored 0x%08h", i, streamed_data[i], stored[i]));
          break;
        end
      if (streamed_data.size() < 100) mismatch($sformatf("only %0d words before the reset", streamed_data.size()));
      @(negedge sdram_reset);
      repeat (70) @(negedge clk_control);
      stream_read(0, 40);
      if (streamed_status.size() == 0 || streamed_status[0] != TABLE_REFUSED)
        mismatch("stream after the sdram reset not refused");
      wait_ready();
    end
    finish_case("stream_sdram_reset_stops_and_refuses");

    // A reset of the sdram domain stops the recorder. Requests are refused as
    // not ready during the reset and in the cycle after it.
    start_case();
    start_recording(100);
    repeat (3) wait_bucket(0);
    wait_bucket(500);
    // The recorded data are given up at an sdram reset, and the controller
    // powers the SDRAM up again, so the model starts a new power-up as well.
    @(negedge clk_sdram);
    sdram_reset_in = 1;
    sdram.power_on();
    expect_access(RECORDER_STATUS, 0, 0, RECORDER_NOT_READY);
    @(negedge clk_control);
    sdram_reset_in = 0;
    @(negedge sdram_reset);
    begin
      recorder_status_t first_status;
      logic [31:0]      first_data;
      access(RECORDER_STATUS, 0, 0, 0, first_status, first_data);
      if (first_status !== RECORDER_NOT_READY)
        mismatch($sformatf("request right after the sdram reset answered %s",
                           status_name(first_status)));
    end
    repeat (100) @(negedge clk_control);
    read_register(RECORDER_STATUS, value);
    if (value[STATUS_RUNNING]) mismatch($sformatf("recorder_status 0x%08h after the sdram reset", value));
    repeat (3) wait_bucket(0);
    read_register(RECORDER_STATUS, value);
    if (value[STATUS_RUNNING]) mismatch($sformatf("recorder_status 0x%08h three turns later", value));
    finish_case("sdram_reset_stops_recorder");

    start_case();
    wait_ready();
    start_recording(2);
    repeat (3) wait_bucket(0);
    wait_bucket(300);
    trigger_turn = turn_number;
    expect_access(RECORDER_TRIGGER, 1, 0, RECORDER_OK);
    wait_stopped(6);
    check_recording(trigger_turn + 2);
    finish_case("records_again_after_sdram_reset");

    // A control reset in the middle of a long read stops the stream, and the
    // next read, which starts from the write pointer, gets every word.
    start_case();
    fork
      stream_read(0, 1500, 1);
      begin
        #10us;
        @(negedge clk_control);
        control_reset_in = 1;
        repeat (5) @(negedge clk_control);
        control_reset_in = 0;
      end
    join
    if (!stream_lost) mismatch("stream went on through the control reset");
    check_streamed(0, 0, 1500, 1);
    @(negedge control_reset);
    repeat (70) @(negedge clk_control);
    stream_read(0, 1500);
    check_streamed(0, 0, 1500);
    finish_case("stream_control_reset_then_whole");

    // A control reset in mid-recording leaves the recording and the two
    // configuration registers alone. A request in the first cycle after it
    // still meets the held crossing.
    start_case();
    expect_access(RECORDER_WINDOW, 1, 9, RECORDER_OK);
    start_recording(2);
    repeat (2) wait_bucket(0);
    wait_bucket(600);
    @(negedge clk_control);
    control_reset_in = 1;
    repeat (5) @(negedge clk_control);
    control_reset_in = 0;
    @(negedge control_reset);
    begin
      recorder_status_t first_status;
      logic [31:0]      first_data;
      access(RECORDER_STATUS, 0, 0, 0, first_status, first_data);
      if (first_status !== RECORDER_NOT_READY)
        mismatch($sformatf("request right after the control reset answered %s",
                           status_name(first_status)));
    end
    read_register(RECORDER_POST_TURNS, value);
    if (value !== 2) mismatch($sformatf("recorder_post_turns reads %0d after a control reset", value));
    read_register(RECORDER_WINDOW, value);
    if (value !== 9) mismatch($sformatf("recorder_window reads %0d after a control reset", value));
    read_register(RECORDER_STATUS, value);
    if (!value[STATUS_RUNNING]) mismatch($sformatf("recorder_status 0x%08h after a control reset", value));
    wait_bucket(300);
    trigger_turn = turn_number;
    expect_access(RECORDER_TRIGGER, 1, 0, RECORDER_OK);
    wait_stopped(6);
    check_recording(trigger_turn + 2);
    expect_access(RECORDER_WINDOW, 1, 0, RECORDER_OK);
    finish_case("control_reset_keeps_recording_and_configuration");

    // planted errors in the FIFO
    start_case();
    start_recording(2);
    repeat (2) wait_bucket(0);
    sec_count = 0;
    ded_count = 0;
    plant_fifo_error(1, planted);
    if (!planted) mismatch("no occupied FIFO word to plant in");
    wait_bucket(300);
    trigger_turn = turn_number;
    expect_access(RECORDER_TRIGGER, 1, 0, RECORDER_OK);
    wait_stopped(6);
    check_recording(trigger_turn + 2);
    if (sec_count == 0) mismatch("single error not reported");
    if (ded_count != 0) mismatch("single error reported as double");
    finish_case("fifo_single_error_corrected");

    start_case();
    start_recording(2);
    repeat (2) wait_bucket(0);
    sec_count = 0;
    ded_count = 0;
    plant_fifo_error(2, planted);
    if (!planted) mismatch("no occupied FIFO word to plant in");
    repeat (200) @(negedge clk_sdram);
    if (ded_count == 0) mismatch("double error not flagged by all three copies");
    expect_access(RECORDER_TRIGGER, 1, 0, RECORDER_OK);
    wait_stopped(6);
    finish_case("fifo_double_error_flagged");

    // One upset per recording, at a random cycle of its second turn. The
    // recording must still hold every word and stop where the trigger says.
    for (int target = 0; target < UPSET_TARGETS; target++) begin
      string name;
      start_case();
      start_recording(2);
      repeat (2) wait_bucket(0);
      repeat ($urandom_range(BUCKETS - 1)) @(negedge clk_bunch);
      upset_bit = $urandom;
      upset_taken = 0;
      upset(target, name);
      if (!upset_taken) mismatch("upset did not change the register");
      wait_bucket(0);
      wait_bucket(300);
      trigger_turn = turn_number;
      expect_access(RECORDER_TRIGGER, 1, 0, RECORDER_OK);
      wait_stopped(6);
      check_recording(trigger_turn + 2);
      expect_access(RECORDER_WINDOW, 1, 0, RECORDER_OK);
      read_register(RECORDER_POST_TURNS, value);
      if (value !== 2) mismatch($sformatf("recorder_post_turns reads %0d", value));
      finish_case($sformatf("upset_%s", name));
    end

    // Single-copy faults on the copies' own inputs. A strobe or level that
    // one copy sees alone must be outvoted, and one that a single copy misses
    // must still act.
    for (int copy = 2; copy >= 0; copy--) begin
      logic [2:0]  lone;
      logic [31:0] post_turns_before, window_before;
      int          answers, busy, writes;
      lone = 3'b001 << copy;
      start_case();
      read_register(RECORDER_POST_TURNS, post_turns_before);
      read_register(RECORDER_WINDOW, window_before);
      answers = responses;
      busy = busy_cycles;
      writes = write_commands;
      strobe_copies(lone, RECORDER_POST_TURNS, 1, post_turns_before + 5);
      strobe_copies(lone, RECORDER_WINDOW, 1, window_before + 3);
      strobe_copies(lone, RECORDER_START, 1, 0);
      strobe_copies(lone, RECORDER_STATUS, 0, 0);
      strobe_copies(lone, RECORDER_BLOCK, 0, 0);
      if (responses != answers) mismatch($sformatf("%0d answers to strobes on one copy", responses - answers));
      if (busy_cycles != busy) mismatch($sformatf("request_busy high for %0d cycles", busy_cycles - busy));
      wait_bucket(0);
      wait_bucket(BUCKETS - 1);
      if (write_commands != writes) mismatch($sformatf("%0d WRITE commands after a lone start", write_commands - writes));
      read_register(RECORDER_POST_TURNS, value);
      if (value !== post_turns_before) mismatch($sformatf("recorder_post_turns reads %0d", value));
      read_register(RECORDER_WINDOW, value);
      if (value !== window_before) mismatch($sformatf("recorder_window reads %0d", value));
      read_register(RECORDER_STATUS, value);
      if (value[STATUS_RUNNING] || !value[STATUS_STOPPED]) mismatch($sformatf("recorder_status 0x%08h", value));
      finish_case($sformatf("request_on_copy_%s_alone_outvoted", copy_name(copy)));
    end

    for (int copy = 2; copy >= 0; copy--) begin
      logic [2:0] pair;
      int         answers;
      pair = ~(3'b001 << copy);
      start_case();
      answers = responses;
      access(RECORDER_POST_TURNS, 1, 10 + copy, 0, status, value, pair);
      if (status !== RECORDER_OK) mismatch($sformatf("post-turn write answered %s", status_name(status)));
      access(RECORDER_POST_TURNS, 0, 0, 0, status, value, pair);
      if (status !== RECORDER_OK || value !== 10 + copy)
        mismatch($sformatf("post-turn read answered %s %0d", status_name(status), value));
      start_turn = turn_number;
      access(RECORDER_START, 1, 0, 0, status, value, pair);
      if (status !== RECORDER_OK) mismatch($sformatf("start answered %s", status_name(status)));
      repeat (2) wait_bucket(0);
      wait_bucket(300);
      trigger_turn = turn_number;
      access(RECORDER_TRIGGER, 1, 0, 0, status, value, pair);
      if (status !== RECORDER_OK) mismatch($sformatf("trigger answered %s", status_name(status)));
      repeat (100) @(negedge clk_control);
      if (responses != answers + 4) mismatch($sformatf("%0d answers to 4 requests", responses - answers));
      wait_stopped(10 + copy + 4);
      check_recording(trigger_turn + 10 + copy);
      finish_case($sformatf("request_missing_copy_%s_still_acts", copy_name(copy)));
    end

    // A trigger on one copy's path, first as a lone strobe into the control
    // part, then as upsets on the way to the writer, and a mute on one copy
    for (int copy = 2; copy >= 0; copy--) begin
      int answers;
      start_case();
      start_recording(2);
      repeat (2) wait_bucket(0);
      wait_bucket(300);
      answers = responses;
      strobe_copies(3'b001 << copy, RECORDER_TRIGGER, 1, 0);
      if (responses != answers) mismatch("lone trigger strobe answered");
      wait_bucket(0);
      wait_bucket(300);
      upset_trigger_level(copy);
      wait_bucket(0);
      wait_bucket(300);
      upset_trigger_synchronizer(copy);
      wait_bucket(0);
      wait_bucket(300);
      mute_copies = 3'b001 << copy;
      repeat (100) @(negedge clk_bunch);
      mute_copies = '0;
      repeat (4) wait_bucket(0);
      read_register(RECORDER_STATUS, value);
      if (!value[STATUS_RUNNING] || value[STATUS_STOPPED])
        mismatch($sformatf("recorder_status 0x%08h after triggers seen by one copy", value));
      wait_bucket(300);
      trigger_turn = turn_number;
      expect_access(RECORDER_TRIGGER, 1, 0, RECORDER_OK);
      wait_stopped(6);
      check_recording(trigger_turn + 2);
      finish_case($sformatf("trigger_on_copy_%s_alone_outvoted", copy_name(copy)));
    end

    // one copy of the post-turn count wrong from the start to the stop
    for (int copy = 2; copy >= 0; copy--) begin
      start_case();
      start_recording(3);
      `HOLD_COPY(`POST_TURNS_BUNCH, copy, '0)
      repeat (2) wait_bucket(0);
      wait_bucket(300);
      trigger_turn = turn_number;
      expect_access(RECORDER_TRIGGER, 1, 0, RECORDER_OK);
      wait_stopped(8);
      `LET_GO(`POST_TURNS_BUNCH)
      check_recording(trigger_turn + 3);
      finish_case($sformatf("post_turns_wrong_on_copy_%s_outvoted", copy_name(copy)));
    end

    // The running flag of one copy, at the writer and at the control part
    for (int copy = 2; copy >= 0; copy--) begin
      int writes;
      start_case();
      writes = write_commands;
      `HOLD_COPY(`ENABLE_BUNCH, copy, 1'b1)
      repeat (2) wait_bucket(0);
      `LET_GO(`ENABLE_BUNCH)
      wait_bucket(0);
      if (write_commands != writes)
        mismatch($sformatf("%0d WRITE commands from a record enable on one copy", write_commands - writes));
      read_register(RECORDER_STATUS, value);
      if (value[STATUS_RUNNING] || !value[STATUS_STOPPED]) mismatch($sformatf("recorder_status 0x%08h", value));

      `HOLD_COPY(`RUNNING_CONTROL, copy, 1'b1)
      expect_access(RECORDER_POST_TURNS, 1, 2, RECORDER_OK);
      `LET_GO(`RUNNING_CONTROL)
      start_recording(2);
      `HOLD_COPY(`RUNNING_CONTROL, copy, 1'b0)
      expect_access(RECORDER_POST_TURNS, 1, 4, RECORDER_REFUSED);
      `LET_GO(`RUNNING_CONTROL)

      repeat (2) wait_bucket(0);
      wait_bucket(300);
      `HOLD_COPY(`ENABLE_BUNCH, copy, 1'b0)
      repeat (100) @(negedge clk_bunch);
      `LET_GO(`ENABLE_BUNCH)
      wait_bucket(0);
      wait_bucket(300);
      trigger_turn = turn_number;
      expect_access(RECORDER_TRIGGER, 1, 0, RECORDER_OK);
      wait_stopped(6);
      check_recording(trigger_turn + 2);
      finish_case($sformatf("running_on_copy_%s_alone_outvoted", copy_name(copy)));
    end

    // The writer's levels and the FIFO's levels as one copy sees them. The
    // held active level spans several bursts and refreshes.
    for (int copy = 2; copy >= 0; copy--) begin
      start_case();
      `HOLD_COPY(`BUSY_SDRAM, copy, 1'b1)
      start_recording(2);
      `LET_GO(`BUSY_SDRAM)
      repeat (2) wait_bucket(0);
      wait_bucket(300);
      `HOLD_COPY(`ACTIVE_SDRAM, copy, 1'b0)
      repeat (3000) @(negedge clk_sdram);
      `LET_GO(`ACTIVE_SDRAM)
      wait_bucket(300);
      `HOLD_COPY(`WRITE_READY, copy, 1'b0)
      repeat (100) @(negedge clk_bunch);
      `LET_GO(`WRITE_READY)
      wait_bucket(600);
      `HOLD_COPY(`OVERFLOW, copy, 1'b1)
      @(negedge clk_bunch);
      `LET_GO(`OVERFLOW)
      wait_bucket(900);
      `HOLD_COPY(`FIFO_READY, copy, 1'b0)
      repeat (100) @(negedge clk_sdram);
      `LET_GO(`FIFO_READY)
      wait_bucket(0);
      wait_bucket(300);
      trigger_turn = turn_number;
      expect_access(RECORDER_TRIGGER, 1, 0, RECORDER_OK);
      wait_stopped(6);
      check_recording(trigger_turn + 2);
      finish_case($sformatf("writer_and_fifo_levels_on_copy_%s_outvoted", copy_name(copy)));
    end

    // Full-length wrap, since the turn count is fixed in the package. The
    // oldest turn kept is then the one after the newest slot.
    start_case();
    expect_access(RECORDER_WINDOW, 1, 0, RECORDER_OK);
    start_recording(3);
    repeat (RECORDER_TURNS + 10) wait_bucket(0);
    wait_bucket(300);
    trigger_turn = turn_number;
    expect_access(RECORDER_TRIGGER, 1, 0, RECORDER_OK);
    wait_stopped(8);
    check_recording(trigger_turn + 3, 0, 1);
    block_read(7, status, value);
    if (status !== RECORDER_OK || value !== word_of(trigger_turn + 3 - (RECORDER_TURNS - 1), 7))
      mismatch($sformatf("oldest turn word 7 read %s 0x%08h, expected 0x%08h", status_name(status),
                         value, word_of(trigger_turn + 3 - (RECORDER_TURNS - 1), 7)));
    expect_access(RECORDER_WINDOW, 1, RECORDER_TURNS - 1, RECORDER_OK);
    block_read(TURN_WORDS - 1, status, value);
    if (status !== RECORDER_OK || value !== word_of(trigger_turn + 3, TURN_WORDS - 1))
      mismatch($sformatf("newest turn word 499 read %s 0x%08h, expected 0x%08h", status_name(status),
                         value, word_of(trigger_turn + 3, TURN_WORDS - 1)));
    finish_case("wrap_after_33554_turns");

    // Upsets in the address pipelines of each copy, after the wrap so that
    // every stage bears on the address. Each read must return the words of
    // an upset-free read of the same place.
    begin
      localparam int FIRST = 4_096;
      logic [31:0]      chunk_words[$];
      logic [31:0]      host_word;
      recorder_status_t host_status;
      start_case();
      expect_access(RECORDER_WINDOW, 1, 17, RECORDER_OK);
      stream_read(FIRST, STREAM_CHUNK);
      chunk_words = streamed_data;
      check_streamed_wrapped(17, FIRST, STREAM_CHUNK);
      block_read(FIRST + 5, host_status, host_word);
      if (host_status !== RECORDER_OK || chunk_words.size() != STREAM_CHUNK
          || host_word !== chunk_words[5])
        mismatch($sformatf("block read %s 0x%08h", status_name(host_status), host_word));
      finish_case("address_reference_reads_wrapped");
      for (int copy = 0; copy < 3; copy++)
        for (int flop = 0; flop < ADDRESS_REGISTERS; flop++) begin
          start_case();
          fork
            stream_read(FIRST, STREAM_CHUNK);
            upset_address(copy, 1, flop);
          join
          if (!upset_taken) mismatch("upset did not change the register");
          foreach (streamed_status[k])
            if (streamed_status[k] != TABLE_OK) mismatch($sformatf("chunk word %0d %s", k, streamed_status[k].name()));
          if (streamed_data != chunk_words)
            mismatch($sformatf("chunk read 0x%08h first, 0x%08h without the upset",
                               streamed_data.size() ? streamed_data[0] : 'x, chunk_words[0]));
          finish_case($sformatf("address_upset_chunk_copy_%s_%s", copy_name(copy),
                                ADDRESS_REGISTER_NAMES[flop]));

          start_case();
          fork
            block_read(FIRST + 5, status, value);
            upset_address(copy, 0, flop);
          join
          if (!upset_taken) mismatch("upset did not change the register");
          if (status !== host_status || value !== host_word)
            mismatch($sformatf("block read %s 0x%08h, %s 0x%08h without the upset", status_name(status),
                               value, status_name(host_status), host_word));
          finish_case($sformatf("address_upset_host_copy_%s_%s", copy_name(copy),
                                ADDRESS_REGISTER_NAMES[flop]));
        end
    end

    // phase upsets while recording
    for (int both_stages = 0; both_stages < 2; both_stages++)
      foreach (PHASE_UPSET_NAMES[kind]) begin
        bit    recovered;
        string suffix;
        suffix = both_stages ? "_both_stages" : "";
        start_case();
        phase_upset(kind, both_stages);
        recovered = case_errors == 0 && sdram.error_count == model_errors_at_start;
        finish_case($sformatf("sdram_phase_recovery_%s%s", PHASE_UPSET_NAMES[kind], suffix));
        if (!recovered) restart_sdram();
      end

    $display("%0d passed, %0d failed", passed, failed);
    void'(sdram.summary());
    $finish;
  end

  initial begin
    #500ms;
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
