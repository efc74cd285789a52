// Coefficient bank of one datapath unit, driven copy by copy as the register bank drives it
`timescale 1ns/1ps

module tb_coeff_bank #(
  parameter int UNIT = 1
);

  // words of each unit's bank
  localparam int WORDS        = UNIT == 0 ? 1 : UNIT == 1 ? 18 : UNIT == 2 ? 16 : 24;
  localparam int SLOTS        = 2 * WORDS;
  localparam int READ_BITS    = UNIT == 0 ? 16 : 18;
  localparam int POINTER_BITS = $clog2(SLOTS);

  // Bounds in bunch cycles, counted from the edge before the request toggle
  // changes (or before the upset). The toggle passes two flops, is latched at
  // the third edge and a write is taken at the fourth. A sweep read is written
  // back three edges after the read, and the read of a slot comes round once
  // every SLOTS edges.
  localparam int SYNC_CYCLES   = 2;
  localparam int REFUSE_CYCLES = SYNC_CYCLES + 1;
  localparam int WRITE_CYCLES  = SYNC_CYCLES + 2;
  localparam int READ_BOUND    = SYNC_CYCLES + SLOTS + 3;
  localparam int BACK_CYCLES   = 3;
  localparam int SWEEP_BOUND   = SLOTS + BACK_CYCLES;
  localparam int QUIET_CYCLES  = 16;
  localparam int POINTER_BOUND = 2;
  localparam int HOLD_SYNC     = 2;
  localparam int RESET_CYCLES  = 3;

  // A write that lands in one copy alone is held off from that copy's sweep
  // for QUIET_CYCLES, so a wrong word taken by one copy is repaired at most
  // QUIET_CYCLES + SLOTS after its take, and the take comes at most
  // WRITE_CYCLES after an upset in the request port.
  localparam int PORT_BOUND    = WRITE_CYCLES + QUIET_CYCLES + SLOTS;

  // An upset registered reset or hold blocks its copy at one edge at most
  // HOLD_SYNC edges later. A write refused there is taken by the others at
  // most one edge after that, and the sweep then repairs the copy.
  localparam int BLOCK_BOUND   = HOLD_SYNC + 1 + SWEEP_BOUND;

  // The other copies take a write at most EARLY_LIMIT cycles after the first,
  // so that the first copy's own sweep, which still sees the old vote, is
  // inside the quiet window when it would write back.
  localparam int EARLY_LIMIT   = QUIET_CYCLES - BACK_CYCLES;

  function automatic string unit_name();
    case (UNIT)
      0:       return "front_end";
      1:       return "filter";
      2:       return "equalizer";
      default: return "synthesizer";
    endcase
  endfunction

  function automatic int word_bits(input int word);
    if (UNIT == 0) return 16;
    if (UNIT == 1 && word >= 16) return 10;
    return 18;
  endfunction

  function automatic logic [WORDS-1:0][7:0] bits_table();
    for (int word = 0; word < WORDS; word++) bits_table[word] = 8'(word_bits(word));
  endfunction

  localparam logic [WORDS-1:0][7:0] WORD_BITS = bits_table();

  function automatic logic [17:0] mask(input int word);
    return 18'((32'd1 << word_bits(word)) - 1);
  endfunction

  function automatic int slot_of(input int word_bank, input int word);
    return 2 * word + word_bank;
  endfunction

  function automatic logic [17:0] vote(input logic [17:0] a, input logic [17:0] b, input logic [17:0] c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  logic clk_bunch = 0;
  always #5 clk_bunch = ~clk_bunch;

  logic                   power_on_reset = 0;
  logic [2:0]             reset_copies = '1;
  logic [2:0]             hold_copies = '0;
  logic [2:0]             request_toggle = '0, request_write = '0, request_bank = '0;
  logic [2:0][4:0]        request_word = '0;
  logic [2:0][17:0]       request_data = '0;
  logic [2:0]             acknowledge_toggle, refused;
  logic [2:0][17:0]       read_data;
  logic                   bank = 0;
  logic [WORDS-1:0][17:0] words;
  logic                   repair;

  lfb_pkg::coeff_request_t [2:0]  request_copies;
  lfb_pkg::coeff_response_t [2:0] response_copies;

  for (genvar copy = 0; copy < 3; copy++) begin : port
    assign request_copies[copy] = '{toggle: request_toggle[copy], write: request_write[copy],
                                    bank: request_bank[copy], word: request_word[copy],
                                    data: request_data[copy]};
    assign acknowledge_toggle[copy] = response_copies[copy].toggle;
    assign refused[copy]            = response_copies[copy].refused;
    assign read_data[copy]          = response_copies[copy].data;
  end

  lfb_coeff_bank #(.WORDS(WORDS), .WORD_BITS(WORD_BITS)) dut (
    .clk_bunch,
    .power_on_reset_copies({3{power_on_reset}}),
    .reset_copies,
    .hold_copies,
    .request_copies,
    .response_copies,
    .bank,
    .words,
    .repair
  );

  // backdoor names inside lfb_coeff_bank
  `define STORED(copy)       dut.copy.stored
  `define POINTERS           dut.pointer_copies
  `define POINTER(copy)      dut.sweep.copy.count
  `define POINTERS_HELD(copy) dut.sweep.copy.registered_repair.seen
  `define SELECTED           dut.selected_copies

  logic [2:0][SLOTS-1:0][17:0] stored_now;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : backdoor
    assign stored_now[0][slot] = 18'(`STORED(copy_a)[slot]);
    assign stored_now[1][slot] = 18'(`STORED(copy_b)[slot]);
    assign stored_now[2][slot] = 18'(`STORED(copy_c)[slot]);
  end

  function automatic int pointer_of(input int copy);
    return int'(`POINTERS[copy]);
  endfunction

  // results
  int passed = 0, failed = 0, skipped = 0;
  int case_errors = 0, output_compares = 0;
  int edge_count = 0;

  function automatic void error(input string message);
    case_errors++;
    if (case_errors <= 8) $display("  at %0t (edge %0d): %s", $time, edge_count, message);
  endfunction

  task automatic finish_case(input string name);
    if (output_compares == 0) error("voted words never compared");
    if (case_errors == 0) begin
      passed++;
      $display("PASS %s_%s", unit_name(), name);
    end else begin
      failed++;
      $display("FAIL %s_%s (%0d errors)", unit_name(), name, case_errors);
    end
    case_errors     = 0;
    output_compares = 0;
  endtask

  task automatic skip_case(input string name, input string reason);
    skipped++;
    $display("SKIP %s_%s (%s)", unit_name(), name, reason);
  endtask

  // requests as the register bank drove them, current and previous per copy
  typedef struct {
    bit          write;
    int          word_bank;
    int          word;
    logic [17:0] data;
  } request_t;

  request_t current_request [3], previous_request [3];
  int       drive_edge [3] = '{0, 0, 0};
  int       answer_edge [3] = '{-1, -1, -1};
  int       old_answer_edge [3] = '{-1, -1, -1};
  int       answer_count [3] = '{0, 0, 0};

  // Expected contents of every copy. A copy's word changes only when that
  // copy answers a write done (the take) or when its sweep writes back the
  // vote, and the monitor holds every change to those rules.
  localparam int HISTORY = 8;

  logic [17:0] expected [3][SLOTS];
  int          last_taken_slot [3];
  int          last_take [3];
  int          loose_until [3] = '{-1, -1, -1};
  logic [17:0] seen_words [HISTORY][3][SLOTS];
  int          seen_pointer [HISTORY][3];
  bit          seen_reset [HISTORY][3];
  bit          seen_hold [HISTORY][3];
  int          took_slot [HISTORY][3];
  int          valid_edges = 0;
  logic [2:0]  last_acknowledge = '0;
  logic [WORDS-1:0][17:0] datapath_expected;
  int          write_backs [3] = '{0, 0, 0};

  function automatic logic [17:0] voted_expected(input int slot);
    return vote(expected[0][slot], expected[1][slot], expected[2][slot]);
  endfunction

  function automatic int at(input int edges_back);
    return (edge_count - edges_back + 8 * HISTORY) % HISTORY;
  endfunction

  // A copy is blocked at this edge if its registered reset or its registered
  // hold was set in the cycle before. The hold passes a two-flop synchronizer,
  // so it counts only when it was seen high at the two edges before.
  function automatic bit blocked(input int copy);
    return seen_reset[at(1)][copy] || (seen_hold[at(1)][copy] && seen_hold[at(2)][copy]);
  endfunction

  // refresh this cycle's snapshot after a deposit
  function automatic void refresh();
    for (int copy = 0; copy < 3; copy++) begin
      for (int slot = 0; slot < SLOTS; slot++) seen_words[at(0)][copy][slot] = stored_now[copy][slot];
      seen_pointer[at(0)][copy] = pointer_of(copy);
    end
  endfunction

  function automatic void power_on_clear();
    for (int copy = 0; copy < 3; copy++) begin
      last_taken_slot[copy] = 0;
      last_take[copy]       = -1000;
      for (int slot = 0; slot < SLOTS; slot++) expected[copy][slot] = '0;
    end
  endfunction

  // The quiet window covers only the last word that the copy took, so a take
  // of another word ends the window of the word before.
  function automatic bit quiet(input int copy, input int slot);
    return slot == last_taken_slot[copy] && edge_count - last_take[copy] <= QUIET_CYCLES;
  endfunction

  function automatic void check_answers();
    for (int copy = 0; copy < 3; copy++) begin
      took_slot[at(0)][copy] = -1;
      if (acknowledge_toggle[copy] != last_acknowledge[copy]) begin
        automatic bit current = acknowledge_toggle[copy] == request_toggle[copy];
        automatic request_t request = current ? current_request[copy] : previous_request[copy];
        answer_count[copy]++;
        if (current) answer_edge[copy] = edge_count;
        else old_answer_edge[copy] = edge_count;
        if (edge_count > loose_until[copy] && !refused[copy]) begin
          if (blocked(copy))
            error($sformatf("copy %0d answered done with its registered reset or hold set", copy));
          if (request.write && request.word >= WORDS)
            error($sformatf("copy %0d answered a write of word %0d done", copy, request.word));
          else if (request.write) begin
            automatic int slot = slot_of(request.word_bank, request.word);
            automatic logic [17:0] value = request.data & mask(request.word);
            if (seen_words[at(0)][copy][slot] != value)
              error($sformatf("copy %0d answered a write of bank %0d word %0d done but holds 0x%05h, written 0x%05h",
                              copy, request.word_bank, request.word, seen_words[at(0)][copy][slot], value));
            expected[copy][slot]   = seen_words[at(0)][copy][slot];
            last_taken_slot[copy]  = slot;
            last_take[copy]        = edge_count;
            took_slot[at(0)][copy] = slot;
          end
        end
      end
    end
    last_acknowledge = acknowledge_toggle;
  endfunction

  // Every other change must be a sweep write-back: the vote of the reads of
  // that slot three edges before, with the three pointers naming it, the copy
  // not blocked, no host take in that copy at this edge, and not the last
  // word that the copy took if that take was in the last QUIET_CYCLES.
  function automatic void check_changes();
    for (int copy = 0; copy < 3; copy++)
      for (int slot = 0; slot < SLOTS; slot++) begin
        automatic logic [17:0] now = seen_words[at(0)][copy][slot];
        automatic logic [17:0] prior = seen_words[at(1)][copy][slot];
        if (now == prior || slot == took_slot[at(0)][copy]) continue;
        if (edge_count <= loose_until[copy]) begin
          expected[copy][slot] = now;
          continue;
        end
        write_backs[copy]++;
        if (blocked(copy))
          error($sformatf("copy %0d slot %0d changed 0x%05h to 0x%05h with its registered reset or hold set", copy,
                          slot, prior, now));
        if (took_slot[at(0)][copy] >= 0)
          error($sformatf("copy %0d slot %0d written back in the cycle of a host write to slot %0d", copy, slot,
                          took_slot[at(0)][copy]));
        if (quiet(copy, slot))
          error($sformatf("copy %0d slot %0d written back %0d cycles after the copy took it, its last take", copy,
                          slot, edge_count - last_take[copy]));
        if (valid_edges > BACK_CYCLES + 1) begin
          automatic int read_at = at(BACK_CYCLES + 1);
          if (seen_pointer[read_at][0] != slot || seen_pointer[read_at][1] != slot || seen_pointer[read_at][2] != slot)
            error($sformatf("copy %0d slot %0d changed to 0x%05h, but the pointers three cycles before were %0d, %0d, %0d",
                            copy, slot, now, seen_pointer[read_at][0], seen_pointer[read_at][1],
                            seen_pointer[read_at][2]));
          else if (now != vote(seen_words[read_at][0][slot], seen_words[read_at][1][slot], seen_words[read_at][2][slot]))
            error($sformatf("copy %0d slot %0d written back as 0x%05h, the vote of its read was 0x%05h", copy, slot, now,
                            vote(seen_words[read_at][0][slot], seen_words[read_at][1][slot],
                                 seen_words[read_at][2][slot])));
        end
        expected[copy][slot] = now;
      end
  endfunction

  function automatic void check_edge(input logic [2:0] reset_at_edge, input logic [2:0] hold_at_edge,
                                     input bit bank_at_edge, input bit power_at_edge);
    for (int copy = 0; copy < 3; copy++) begin
      seen_reset[at(0)][copy] = reset_at_edge[copy];
      seen_hold[at(0)][copy]  = hold_at_edge[copy];
    end
    refresh();

    if (power_at_edge || power_on_reset) begin
      valid_edges      = 0;
      last_acknowledge = acknowledge_toggle;
      power_on_clear();
      return;
    end
    valid_edges++;

    check_answers();
    if (valid_edges >= 2) check_changes();

    // two copies wrong in one slot
    for (int slot = 0; slot < SLOTS; slot++) begin
      automatic logic [17:0] held = vote(seen_words[at(0)][0][slot], seen_words[at(0)][1][slot],
                                         seen_words[at(0)][2][slot]);
      if (held != voted_expected(slot))
        error($sformatf("vote of slot %0d is 0x%05h, expected 0x%05h (copies 0x%05h 0x%05h 0x%05h)", slot, held,
                        voted_expected(slot), seen_words[at(0)][0][slot], seen_words[at(0)][1][slot],
                        seen_words[at(0)][2][slot]));
    end

    // voted words, two cycles after the bank
    if (valid_edges >= 3) begin
      output_compares++;
      for (int word = 0; word < WORDS; word++)
        if (words[word] != datapath_expected[word])
          error($sformatf("voted word %0d is 0x%05h, expected 0x%05h", word, words[word], datapath_expected[word]));
    end
    if (valid_edges >= 2)
      for (int word = 0; word < WORDS; word++) begin
        automatic int slot = slot_of(int'(bank_at_edge), word);
        datapath_expected[word] = vote(seen_words[at(1)][0][slot], seen_words[at(1)][1][slot],
                                       seen_words[at(1)][2][slot]);
      end
  endfunction

  always @(posedge clk_bunch) begin
    automatic logic [2:0] reset_at_edge = reset_copies, hold_at_edge = hold_copies;
    automatic bit bank_at_edge = bank, power_at_edge = power_on_reset;
    #0.5;
    edge_count++;
    check_edge(reset_at_edge, hold_at_edge, bank_at_edge, power_at_edge);
  end

  // bank of the sample in hand, random every cycle unless held for a swap
  bit bank_held = 0;

  always @(posedge clk_bunch) begin
    #1;
    if (!bank_held) bank = 1'($urandom_range(1));
  end

  task automatic tick();
    @(posedge clk_bunch);
    #1;
  endtask

  task automatic ticks(input int count);
    repeat (count) tick();
  endtask

  // a random moment well inside the cycle, called 1 ns after an edge
  task automatic inside_cycle();
    #($urandom_range(1000, 8000) * 1ps);
  endtask

  // wait until the voted pointer (after the last edge) names the slot
  task automatic wait_pointer(input int slot);
    int waited = 0;
    while (pointer_of(0) != slot % SLOTS && waited < 4 * SLOTS) begin
      tick();
      waited++;
    end
    if (waited >= 4 * SLOTS) error($sformatf("pointer never reached %0d", slot));
  endtask

  // register bank side of the request ports
  task automatic drive(input int copy, input bit write, input int word_bank, input int word, input logic [17:0] data);
    previous_request[copy] = current_request[copy];
    current_request[copy]  = '{write: write, word_bank: word_bank, word: word, data: data};
    drive_edge[copy]       = edge_count;
    answer_edge[copy]      = -1;
    request_write[copy]    = write;
    request_bank[copy]     = 1'(word_bank);
    request_word[copy]     = 5'(word);
    request_data[copy]     = data;
    request_toggle[copy]   = ~request_toggle[copy];
  endtask

  task automatic drive_all(input bit write, input int word_bank, input int word, input logic [17:0] data);
    for (int copy = 0; copy < 3; copy++) drive(copy, write, word_bank, word, data);
  endtask

  function automatic bit answered(input int copy);
    return answer_edge[copy] >= 0;
  endfunction

  function automatic int answer_delay(input int copy);
    return answer_edge[copy] - drive_edge[copy];
  endfunction

  task automatic await_copies(input logic [2:0] copies, input int bound);
    int waited = 0;
    forever begin
      automatic bit all = 1;
      for (int copy = 0; copy < 3; copy++)
        if (copies[copy] && !answered(copy)) all = 0;
      if (all || waited > bound) break;
      tick();
      waited++;
    end
  endtask

  // The register bank completes an operation when two acknowledges equal its
  // toggle, and its status and data are the vote of the three.
  task automatic complete(input int bound, output bit voted_refused, output logic [17:0] voted_data);
    int waited = 0;
    forever begin
      automatic int arrived = 0;
      for (int copy = 0; copy < 3; copy++)
        if (acknowledge_toggle[copy] == request_toggle[copy]) arrived++;
      if (arrived >= 2) break;
      if (waited > bound) begin
        error($sformatf("no voted answer within %0d cycles (acknowledges %03b, toggles %03b)", bound,
                        acknowledge_toggle, request_toggle));
        break;
      end
      tick();
      waited++;
    end
    voted_refused = (refused[0] & refused[1]) | (refused[0] & refused[2]) | (refused[1] & refused[2]);
    voted_data    = vote(read_data[0], read_data[1], read_data[2]);
  endtask

  // Random data keeps bits above the stored width, so the mask is seen to act.
  function automatic logic [17:0] random_data();
    return 18'($urandom);
  endfunction

  function automatic logic [17:0] fresh_data(input int word_bank, input int word);
    logic [17:0] data = random_data();
    if ((data & mask(word)) == voted_expected(slot_of(word_bank, word))) data ^= 18'd1;
    return data;
  endfunction

  // single write or read, every copy's answer checked
  task automatic write_word(input int word_bank, input int word, input logic [17:0] data,
                            input logic [2:0] refusing = 3'b000);
    inside_cycle();
    drive_all(1, word_bank, word, data);
    await_copies(3'b111, WRITE_CYCLES);
    for (int copy = 0; copy < 3; copy++) begin
      automatic int due = refusing[copy] ? REFUSE_CYCLES : WRITE_CYCLES;
      if (!answered(copy))
        error($sformatf("copy %0d gave no answer to a write of bank %0d word %0d", copy, word_bank, word));
      else if (refused[copy] != refusing[copy] || answer_delay(copy) != due)
        error($sformatf("copy %0d answered a write of bank %0d word %0d %s after %0d cycles, expected %s after %0d",
                        copy, word_bank, word, refused[copy] ? "refused" : "done", answer_delay(copy),
                        refusing[copy] ? "refused" : "done", due));
    end
    tick();
  endtask

  int slowest_read = 0;

  task automatic read_word(input int word_bank, input int word, input logic [2:0] refusing = 3'b000);
    automatic int slot = slot_of(word_bank, word);
    inside_cycle();
    drive_all(0, word_bank, word, random_data());
    await_copies(3'b111, READ_BOUND);
    for (int copy = 0; copy < 3; copy++) begin
      if (!answered(copy)) begin
        error($sformatf("copy %0d gave no answer to a read of bank %0d word %0d within %0d cycles", copy, word_bank,
                        word, READ_BOUND));
        continue;
      end
      if (answer_delay(copy) > slowest_read && !refusing[copy]) slowest_read = answer_delay(copy);
      if (refusing[copy]) begin
        if (!refused[copy] || answer_delay(copy) != REFUSE_CYCLES)
          error($sformatf("copy %0d answered a read %s after %0d cycles, expected refused after %0d", copy,
                          refused[copy] ? "refused" : "done", answer_delay(copy), REFUSE_CYCLES));
      end else if (refused[copy] || read_data[copy] != voted_expected(slot) || answer_delay(copy) <= SYNC_CYCLES)
        error($sformatf("copy %0d read bank %0d word %0d as %s 0x%05h after %0d cycles, vote 0x%05h", copy, word_bank,
                        word, refused[copy] ? "refused" : "done", read_data[copy], answer_delay(copy),
                        voted_expected(slot)));
    end
    tick();
  endtask

  // The first request after an upset in one copy's port. That copy may
  // still be busy with the old read, which it then drops with the old toggle
  // and a refusal before it executes the new request a cycle late.
  int owing = 0;

  task automatic next_after_upset(input int upset, input bit write, input int slot);
    automatic logic [17:0] value = fresh_data(slot % 2, slot / 2);
    automatic bit busy = acknowledge_toggle[upset] != request_toggle[upset];
    inside_cycle();
    drive_all(write, slot % 2, slot / 2, value);
    await_copies(3'b111, READ_BOUND + 1);
    for (int copy = 0; copy < 3; copy++) begin
      automatic int bound = (write ? WRITE_CYCLES : READ_BOUND) + (copy == upset && busy);
      if (!answered(copy) || refused[copy] || answer_delay(copy) > bound || (write && copy != upset &&
          answer_delay(copy) != WRITE_CYCLES))
        error($sformatf("copy %0d answered the %s after an upset in copy %0d %s after %0d cycles, bound %0d", copy,
                        write ? "write" : "read", upset, refused[copy] ? "refused" : "done", answer_delay(copy),
                        bound));
      else if (!write && read_data[copy] != voted_expected(slot))
        error($sformatf("copy %0d read 0x%05h after an upset in copy %0d, vote 0x%05h", copy, read_data[copy], upset,
                        voted_expected(slot)));
    end
    if (busy && old_answer_edge[upset] - drive_edge[upset] != REFUSE_CYCLES)
      error($sformatf("copy %0d dropped its old read %0d cycles after the next toggle, expected %0d", upset,
                      old_answer_edge[upset] - drive_edge[upset], REFUSE_CYCLES));
    tick();
  endtask

  task automatic read_all();
    for (int word_bank = 0; word_bank < 2; word_bank++)
      for (int word = 0; word < WORDS; word++) read_word(word_bank, word);
  endtask

  function automatic bit copy_right(input int copy);
    for (int slot = 0; slot < SLOTS; slot++)
      if (stored_now[copy][slot] != voted_expected(slot)) return 0;
    return 1;
  endfunction

  function automatic bit copies_right();
    return copy_right(0) && copy_right(1) && copy_right(2);
  endfunction

  // wait for every copy to hold the vote
  task automatic converge(input int bound, input string cause, output int waited);
    waited = 0;
    while (!copies_right() && waited <= bound) begin
      tick();
      waited++;
    end
    if (!copies_right())
      for (int copy = 0; copy < 3; copy++)
        for (int slot = 0; slot < SLOTS; slot++)
          if (stored_now[copy][slot] != voted_expected(slot))
            error($sformatf("copy %0d slot %0d holds 0x%05h, vote 0x%05h, %0d cycles after %s, bound %0d", copy, slot,
                            stored_now[copy][slot], voted_expected(slot), waited, cause, bound));
  endtask

  // upsets, deposited into one copy
  task automatic flip_word(input int copy, input int slot, input int position);
    case (copy)
      0:       `STORED(copy_a)[slot][position] = ~`STORED(copy_a)[slot][position];
      1:       `STORED(copy_b)[slot][position] = ~`STORED(copy_b)[slot][position];
      default: `STORED(copy_c)[slot][position] = ~`STORED(copy_c)[slot][position];
    endcase
    #0.001;
    refresh();
  endtask

  task automatic flip_random_bit(input int copy, input int slot);
    flip_word(copy, slot, $urandom_range(word_bits(slot / 2) - 1));
  endtask

  `define FLIP(target, width) \
    begin \
      automatic int position = chosen_bit >= 0 ? chosen_bit : $urandom_range((width) - 1); \
      target = target ^ ((width)'(1) << position); \
    end

  // registers of one copy by group; the names are the RTL's
  `define COPY_FLIPS(task_name, copy) \
    task automatic task_name(input string register_name, input int chosen_bit); \
      case (register_name) \
        "pointer":       `FLIP(`POINTER(copy), POINTER_BITS) \
        "pointers_held": `FLIP(`POINTERS_HELD(copy), 3 * POINTER_BITS) \
        "read":          `FLIP(dut.copy.read, READ_BITS) \
        "reads_seen":    `FLIP(dut.copy.reads_seen, 3 * READ_BITS) \
        "pointers_seen": `FLIP(dut.copy.pointers_seen, 3 * POINTER_BITS) \
        "read_pointer":  `FLIP(dut.copy.read_pointer, POINTER_BITS) \
        "vote_pointer":  `FLIP(dut.copy.vote_pointer, POINTER_BITS) \
        "agree":         `FLIP(dut.copy.agree, 1) \
        "repair_due":    `FLIP(dut.copy.repair_due, 1) \
        "repair_word":   `FLIP(dut.copy.repair_word, READ_BITS) \
        "repair_target": `FLIP(dut.copy.repair_target, POINTER_BITS) \
        "quiet_count":   `FLIP(dut.copy.quiet_count, 5) \
        "taken_slot":    `FLIP(dut.copy.taken_slot, POINTER_BITS) \
        "reset_seen":    `FLIP(dut.copy.reset_seen, 1) \
        "hold_chain":    `FLIP(dut.copy.hold_chain, 2) \
        "request_chain": `FLIP(dut.copy.request_chain, 2) \
        "reading":       `FLIP(dut.copy.reading, 1) \
        "writing":       `FLIP(dut.copy.writing, 1) \
        "serving":       `FLIP(dut.copy.serving, 1) \
        "served_target": `FLIP(dut.copy.served_target, POINTER_BITS) \
        "served_data":   `FLIP(dut.copy.served_data, READ_BITS) \
        "read_match":    `FLIP(dut.copy.read_match, 1) \
        "capture":       `FLIP(dut.copy.capture, 1) \
        "toggle":        `FLIP(dut.copy.response.toggle, 1) \
        "refused":       `FLIP(dut.copy.response.refused, 1) \
        "data":          `FLIP(dut.copy.response.data, 18) \
        default:         $fatal(1, "no register %s", register_name); \
      endcase \
    endtask

  `COPY_FLIPS(flip_in_a, copy_a)
  `COPY_FLIPS(flip_in_b, copy_b)
  `COPY_FLIPS(flip_in_c, copy_c)

  task automatic flip_register(input int copy, input string register_name, input int chosen_bit = -1);
    case (copy)
      0:       flip_in_a(register_name, chosen_bit);
      1:       flip_in_b(register_name, chosen_bit);
      default: flip_in_c(register_name, chosen_bit);
    endcase
    #0.001;
    refresh();
  endtask

  // edge of the next sweep read of a slot
  function automatic int next_read(input int slot);
    return edge_count + 1 + (slot - pointer_of(0) + SLOTS) % SLOTS;
  endfunction

  // Stored word upset, repaired exactly BACK_CYCLES after the sweep read.
  // A write-back due at or before held_until is held off, and the repair
  // then comes from the first sweep read after it.
  int slowest_repair = 0;

  task automatic upset_word_exact(input int copy, input int slot, input int held_until = -1);
    automatic int start = edge_count, repaired_at = next_read(slot) + BACK_CYCLES;
    automatic bit flagged = 0;
    automatic logic [17:0] right = voted_expected(slot);
    while (repaired_at <= held_until) repaired_at += SLOTS;
    flip_random_bit(copy, slot);
    while (edge_count < repaired_at + 2) begin
      tick();
      if (repair) flagged = 1;
      if (edge_count < repaired_at && stored_now[copy][slot] == right)
        error($sformatf("copy %0d slot %0d repaired at edge %0d, before the write-back due at %0d", copy, slot,
                        edge_count, repaired_at));
      if (edge_count == repaired_at && stored_now[copy][slot] != right)
        error($sformatf("copy %0d slot %0d holds 0x%05h at edge %0d, %0d cycles after the upset, vote 0x%05h", copy,
                        slot, stored_now[copy][slot], edge_count, edge_count - start, right));
    end
    if (held_until < 0 && repaired_at - start > SWEEP_BOUND)
      error($sformatf("repair due %0d cycles after the upset, bound %0d", repaired_at - start, SWEEP_BOUND));
    if (held_until < 0 && repaired_at - start > slowest_repair) slowest_repair = repaired_at - start;
    if (!flagged) error($sformatf("repair flag not raised for copy %0d slot %0d", copy, slot));
  endtask

  // bunch reset of every copy, one copy optionally released a cycle late
  task automatic bunch_reset(input int cycles, input int late);
    inside_cycle();
    reset_copies = 3'b111;
    ticks(cycles);
    if (late >= 0) begin
      reset_copies = 3'b001 << late;
      tick();
    end
    reset_copies = '0;
  endtask

  task automatic power_on();
    power_on_reset = 1;
    reset_copies   = 3'b111;
    hold_copies    = '0;
    request_toggle = '0;
    repeat (4) tick();
    power_on_reset = 0;
    tick();
    reset_copies = '0;
    tick();
  endtask

  function automatic bit all_clear();
    for (int copy = 0; copy < 3; copy++)
      for (int slot = 0; slot < SLOTS; slot++)
        if (stored_now[copy][slot] != '0) return 0;
    return 1;
  endfunction

  function automatic int other_slot(input int slot);
    automatic int other;
    do other = $urandom_range(SLOTS - 1); while (other == slot);
    return other;
  endfunction

  // write stream, run beside the main sequence
  bit stream_on = 0, stream_busy = 0;
  int stream_slot, stream_writes = 0;

  initial forever begin
    automatic bit status;
    automatic logic [17:0] data;
    wait (stream_on);
    stream_busy = 1;
    ticks($urandom_range(0, 3));
    inside_cycle();
    drive_all(1, stream_slot % 2, stream_slot / 2, random_data());
    complete(WRITE_CYCLES, status, data);
    if (status) error("stream write refused");
    await_copies(3'b111, WRITE_CYCLES);
    tick();
    stream_writes++;
    stream_busy = 0;
  end

  int seed = 1;

  initial begin
    bit status;
    logic [17:0] data;
    int waited;

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("unit %s, %0d words, %0d stored words, seed %0d", unit_name(), WORDS, SLOTS, seed);
    for (int copy = 0; copy < 3; copy++) begin
      current_request[copy]  = '{write: 0, word_bank: 0, word: 0, data: '0};
      previous_request[copy] = current_request[copy];
    end

    // power-on reset from random flip-flops
    #1;
    if (all_clear()) error("stored words start at zero, so the power-on clear is not shown");
    power_on();
    if (!all_clear()) error("power-on reset left a stored word set");
    read_all();
    ticks(4);
    finish_case("power_on_clears_every_word");

    // every word of both banks, random order, written and read back
    begin
      int order[$];
      for (int slot = 0; slot < SLOTS; slot++) order.push_back(slot);
      order.shuffle();
      foreach (order[k]) write_word(order[k] % 2, order[k] / 2, random_data());
      slowest_read = 0;
      order.shuffle();
      foreach (order[k]) read_word(order[k] % 2, order[k] / 2);
      foreach (order[k]) begin
        write_word(order[k] % 2, order[k] / 2, random_data());
        read_word(order[k] % 2, order[k] / 2);
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        write_word(slot % 2, slot / 2, 18'h3ffff);
        read_word(slot % 2, slot / 2);
      end
      order.shuffle();
      foreach (order[k]) write_word(order[k] % 2, order[k] / 2, random_data());
      $display("  slowest read %0d cycles after the toggle, bound %0d", slowest_read, READ_BOUND);
      finish_case("write_read_every_word_both_banks");
    end

    // idle, the bank select changing every cycle
    ticks(20 * SLOTS);
    finish_case("voted_words_two_cycles_after_bank");

    // late synchronizer in one copy
    for (int k = 0; k < 36; k++) begin
      automatic int late = k % 3, slot = $urandom_range(SLOTS - 1);
      automatic logic [17:0] value = fresh_data(slot % 2, slot / 2);
      inside_cycle();
      for (int copy = 0; copy < 3; copy++)
        if (copy != late) drive(copy, 1, slot % 2, slot / 2, value);
      tick();
      drive(late, 1, slot % 2, slot / 2, value);
      complete(WRITE_CYCLES, status, data);
      if (status) error("late write voted refused");
      await_copies(3'b111, WRITE_CYCLES);
      for (int copy = 0; copy < 3; copy++)
        if (!answered(copy) || refused[copy] || answer_delay(copy) != WRITE_CYCLES)
          error($sformatf("copy %0d answered the write %0d cycles after its toggle (%s), expected done after %0d",
                          copy, answer_delay(copy), refused[copy] ? "refused" : "done", WRITE_CYCLES));
      if (answer_edge[late] != answer_edge[(late + 1) % 3] + 1)
        error($sformatf("late copy %0d answered at edge %0d, the others at %0d", late, answer_edge[late],
                        answer_edge[(late + 1) % 3]));
      tick();
      if (k % 4 == 0) read_word(slot % 2, slot / 2);
    end
    finish_case("late_copy_takes_write_a_cycle_later");

    // swap in the cycle after the voted done
    for (int k = 0; k < 36; k++) begin
      automatic int late = k % 4 == 3 ? -1 : k % 3, slot = $urandom_range(SLOTS - 1);
      automatic int word = slot / 2, word_bank = slot % 2;
      automatic logic [17:0] value = fresh_data(word_bank, word) & mask(word);
      automatic int done_edge;
      inside_cycle();
      for (int copy = 0; copy < 3; copy++)
        if (copy != late) drive(copy, 1, word_bank, word, value);
      if (late >= 0) begin
        tick();
        drive(late, 1, word_bank, word, value);
      end
      complete(WRITE_CYCLES, status, data);
      done_edge = edge_count;
      bank_held = 1;
      #0.1;
      bank = 1'(word_bank);
      #0.1;
      if (vote(`SELECTED[0][word], `SELECTED[1][word], `SELECTED[2][word]) != 18'(value))
        error($sformatf("selected words vote 0x%05h at the voted done, written 0x%05h",
                        vote(`SELECTED[0][word], `SELECTED[1][word], `SELECTED[2][word]), value));
      for (int wait_edge = 1; wait_edge <= 4; wait_edge++) begin
        tick();
        for (int copy = 0; copy < 3; copy++)
          if (`SELECTED[copy][word] != 18'(value))
            error($sformatf("copy %0d selects 0x%05h %0d cycles after the voted done, written 0x%05h", copy,
                            `SELECTED[copy][word], wait_edge, value));
        if (wait_edge >= 2 && words[word] != 18'(value))
          error($sformatf("voted word %0d is 0x%05h %0d cycles after the swap, written 0x%05h", word, words[word],
                          wait_edge, value));
      end
      bank_held = 0;
      tick();
    end
    finish_case("swap_after_voted_done_selects_new_word");

    // one copy takes a write up to EARLY_LIMIT cycles before the others
    ticks(QUIET_CYCLES + SWEEP_BOUND);
    for (int k = 0; k < 3 * EARLY_LIMIT; k++) begin
      automatic int first = k % 3, early = 1 + k % EARLY_LIMIT, slot = $urandom_range(SLOTS - 1);
      automatic int word = slot / 2, word_bank = slot % 2;
      automatic logic [17:0] value = fresh_data(word_bank, word) & mask(word);
      automatic int taken_at = -1;
      inside_cycle();
      drive(first, 1, word_bank, word, value);
      fork
        begin
          ticks(early);
          for (int copy = 0; copy < 3; copy++)
            if (copy != first) drive(copy, 1, word_bank, word, value);
        end
        for (int waited_edges = 0; waited_edges < early + WRITE_CYCLES + QUIET_CYCLES + SWEEP_BOUND; waited_edges++)
        begin
          tick();
          if (answered(first) && stored_now[first][slot] != value)
            error($sformatf("early copy %0d holds 0x%05h in slot %0d, written 0x%05h %0d cycles before the others",
                            first, stored_now[first][slot], slot, value, early));
        end
      join
      for (int copy = 0; copy < 3; copy++)
        if (!answered(copy) || refused[copy] || answer_delay(copy) != WRITE_CYCLES)
          error($sformatf("copy %0d answered the early write %s after %0d cycles", copy,
                          refused[copy] ? "refused" : "done", answer_delay(copy)));
    end
    finish_case("early_copy_write_not_undone_by_sweep");

    // A write lands in every copy one, two or three cycles after the sweep
    // read of an upset word, so the write-back due then carries the old vote.
    for (int k = 0; k < 36; k++) begin
      automatic int copy = k % 3, gap = 1 + (k / 3) % 3, slot = $urandom_range(SLOTS - 1);
      automatic int word = slot / 2, word_bank = slot % 2;
      automatic logic [17:0] value = fresh_data(word_bank, word) & mask(word);
      ticks(QUIET_CYCLES);
      wait_pointer(slot - (BACK_CYCLES - gap) + SLOTS);
      inside_cycle();
      drive_all(1, word_bank, word, value);
      flip_random_bit(copy, slot);
      await_copies(3'b111, WRITE_CYCLES);
      for (int other = 0; other < 3; other++)
        if (!answered(other) || refused[other] || answer_delay(other) != WRITE_CYCLES)
          error($sformatf("copy %0d answered the write after %0d cycles, expected done after %0d", other,
                          answer_delay(other), WRITE_CYCLES));
      for (int waited_edges = 0; waited_edges < QUIET_CYCLES + SWEEP_BOUND; waited_edges++) begin
        for (int other = 0; other < 3; other++)
          if (stored_now[other][slot] != value)
            error($sformatf("copy %0d holds 0x%05h in slot %0d after the write of 0x%05h, write-back %0d cycles after its read",
                            other, stored_now[other][slot], slot, value, gap));
        tick();
      end
    end
    finish_case("write_between_sweep_read_and_write_back_survives");

    // host write to another slot in the cycle of a due write-back
    for (int k = 0; k < 24; k++) begin
      automatic int copy = k % 3, slot = $urandom_range(SLOTS - 1), other = other_slot(slot);
      automatic logic [17:0] value = fresh_data(other % 2, other / 2) & mask(other / 2);
      automatic int write_edge, repaired_at;
      ticks(QUIET_CYCLES);
      wait_pointer(slot);
      inside_cycle();
      drive_all(1, other % 2, other / 2, value);
      flip_random_bit(copy, slot);
      write_edge  = edge_count + WRITE_CYCLES;
      repaired_at = write_edge + SLOTS;
      while (edge_count < repaired_at) begin
        tick();
        if (stored_now[copy][slot] == voted_expected(slot))
          error($sformatf("copy %0d slot %0d repaired at edge %0d, the write-back was due with the host write at %0d and the next at %0d",
                          copy, slot, edge_count, write_edge, repaired_at));
        for (int other_copy = 0; other_copy < 3; other_copy++)
          if (edge_count >= write_edge && stored_now[other_copy][other] != value)
            error($sformatf("copy %0d slot %0d holds 0x%05h after the host write of 0x%05h", other_copy, other,
                            stored_now[other_copy][other], value));
        if (edge_count == repaired_at - 1) break;
      end
      tick();
      if (stored_now[copy][slot] != voted_expected(slot))
        error($sformatf("copy %0d slot %0d not repaired at edge %0d, one pass after the dropped write-back", copy,
                        slot, edge_count));
    end
    finish_case("host_write_over_write_back");

    // next request while the late copy still waits for its pointer
    if (SLOTS <= SYNC_CYCLES) begin
      skip_case("next_request_while_copy_busy_withdrawn",
                $sformatf("%0d stored words: the late copy reads the word again %0d cycles later and answers by the edge at which the next toggle leaves its synchronizer, so it is never busy then",
                          SLOTS, SLOTS));
    end else begin
      for (int k = 0; k < 24; k++) begin
        automatic int late = k % 3, slot = $urandom_range(SLOTS - 1);
        automatic int next_slot = $urandom_range(SLOTS - 1);
        automatic bit next_write = k % 2;
        automatic logic [17:0] next_value = fresh_data(next_slot % 2, next_slot / 2);
        automatic int next_edge;
        wait_pointer(slot - SYNC_CYCLES - 1 + SLOTS);
        inside_cycle();
        for (int copy = 0; copy < 3; copy++)
          if (copy != late) drive(copy, 0, slot % 2, slot / 2, random_data());
        tick();
        drive(late, 0, slot % 2, slot / 2, random_data());
        complete(READ_BOUND, status, data);
        if (status || data != voted_expected(slot))
          error($sformatf("read voted %s 0x%05h, vote 0x%05h", status ? "refused" : "done", data,
                          voted_expected(slot)));
        if (answered(late)) error($sformatf("late copy %0d answered with the others", late));

        inside_cycle();
        drive_all(next_write, next_slot % 2, next_slot / 2, next_value);
        next_edge = edge_count;
        await_copies(3'b111, READ_BOUND + 1);
        if (old_answer_edge[late] - next_edge != REFUSE_CYCLES)
          error($sformatf("late copy %0d answered the old read %0d cycles after the next toggle, expected %0d",
                          late, old_answer_edge[late] - next_edge, REFUSE_CYCLES));
        for (int copy = 0; copy < 3; copy++) begin
          automatic int bound = next_write ? WRITE_CYCLES + (copy == late) : READ_BOUND + (copy == late);
          if (!answered(copy) || refused[copy] || answer_delay(copy) > bound)
            error($sformatf("copy %0d answered the next %s %s after %0d cycles, bound %0d", copy,
                            next_write ? "write" : "read", refused[copy] ? "refused" : "done", answer_delay(copy),
                            bound));
          else if (!next_write && read_data[copy] != voted_expected(next_slot))
            error($sformatf("copy %0d read 0x%05h, vote 0x%05h", copy, read_data[copy], voted_expected(next_slot)));
        end
        if (next_write && answer_edge[late] != answer_edge[(late + 1) % 3] + 1)
          error($sformatf("late copy %0d took the next write at edge %0d, the others at %0d", late, answer_edge[late],
                          answer_edge[(late + 1) % 3]));
        tick();
      end
      finish_case("next_request_while_copy_busy_withdrawn");
    end

    // words past the last
    for (int k = 0; k < 24; k++) begin
      automatic int word = k < 2 ? WORDS + k : k == 2 ? 31 : $urandom_range(WORDS, 31);
      inside_cycle();
      drive_all(k % 2, $urandom_range(1), word, random_data());
      await_copies(3'b111, REFUSE_CYCLES);
      for (int copy = 0; copy < 3; copy++)
        if (!answered(copy) || !refused[copy] || answer_delay(copy) != REFUSE_CYCLES)
          error($sformatf("copy %0d answered word %0d %s after %0d cycles, expected refused after %0d", copy, word,
                          refused[copy] ? "refused" : "done", answer_delay(copy), REFUSE_CYCLES));
      tick();
    end
    begin
      automatic int slot = $urandom_range(SLOTS - 1);
      write_word(slot % 2, slot / 2, random_data());
      read_word(slot % 2, slot / 2);
    end
    finish_case("out_of_range_word_refused_at_once");

    // reset of one copy, then a write in the first cycle after it
    for (int k = 0; k < 12; k++) begin
      automatic int copy = k % 3, slot = $urandom_range(SLOTS - 1), other = (copy + 1 + k % 2) % 3;
      automatic int upset_slot = other_slot(slot);
      automatic logic [17:0] prior = stored_now[copy][slot];
      inside_cycle();
      reset_copies[copy] = 1'b1;
      tick();
      write_word(slot % 2, slot / 2, fresh_data(slot % 2, slot / 2), 3'b001 << copy);
      read_word(slot % 2, slot / 2, 3'b001 << copy);
      inside_cycle();
      flip_random_bit(other, upset_slot);
      ticks(SWEEP_BOUND + 1);
      if (stored_now[other][upset_slot] != voted_expected(upset_slot))
        error($sformatf("copy %0d slot %0d not repaired while copy %0d was in reset", other, upset_slot, copy));
      ticks(SLOTS);
      if (stored_now[copy][slot] != prior)
        error($sformatf("copy %0d slot %0d changed to 0x%05h in reset", copy, slot, stored_now[copy][slot]));
      reset_copies[copy] = 1'b0;
      converge(1 + SWEEP_BOUND, "the reset", waited);
      reset_copies[copy] = 1'b1;
      ticks(RESET_CYCLES);
      reset_copies[copy] = 1'b0;
      slot = $urandom_range(SLOTS - 1);
      drive_all(1, slot % 2, slot / 2, fresh_data(slot % 2, slot / 2));
      await_copies(3'b111, WRITE_CYCLES);
      for (int other_copy = 0; other_copy < 3; other_copy++)
        if (!answered(other_copy) || refused[other_copy] || answer_delay(other_copy) != WRITE_CYCLES)
          error($sformatf("copy %0d answered the first write after the reset of copy %0d %s after %0d cycles",
                          other_copy, copy, refused[other_copy] ? "refused" : "done", answer_delay(other_copy)));
      tick();
    end
    finish_case("copy_reset_refuses_and_writes_nothing");

    // hold in every copy, one copy a cycle late at the rise and the fall
    for (int k = 0; k < 12; k++) begin
      automatic int copy = $urandom_range(2), late = $urandom_range(2), slot = $urandom_range(SLOTS - 1);
      automatic int target = $urandom_range(SLOTS - 1);
      automatic logic [17:0] upset;
      inside_cycle();
      hold_copies = 3'b111 & ~(3'b001 << late);
      tick();
      hold_copies = 3'b111;
      ticks(HOLD_SYNC);
      for (int trial = 0; trial < 3; trial++) write_word(target % 2, target / 2, random_data(), 3'b111);
      read_word(target % 2, target / 2, 3'b111);
      inside_cycle();
      flip_random_bit(copy, slot);
      upset = stored_now[copy][slot];
      ticks(2 * SWEEP_BOUND);
      if (stored_now[copy][slot] != upset) error($sformatf("copy %0d slot %0d written back under the hold", copy, slot));
      inside_cycle();
      hold_copies = 3'b001 << late;
      tick();
      hold_copies = '0;
      converge(HOLD_SYNC + SWEEP_BOUND, "the hold", waited);
      hold_copies = 3'b001 << late;
      ticks(HOLD_SYNC + 1);
      hold_copies = '0;
      write_word(target % 2, target / 2, fresh_data(target % 2, target / 2));
      read_word(target % 2, target / 2);
    end

    // the hold of one copy alone
    for (int k = 0; k < 6; k++) begin
      automatic int copy = k % 3, slot = $urandom_range(SLOTS - 1);
      inside_cycle();
      hold_copies[copy] = 1'b1;
      ticks(HOLD_SYNC + 1);
      write_word(slot % 2, slot / 2, fresh_data(slot % 2, slot / 2), 3'b001 << copy);
      read_word(slot % 2, slot / 2, 3'b001 << copy);
      ticks(SWEEP_BOUND);
      if (stored_now[copy][slot] == voted_expected(slot))
        error($sformatf("copy %0d slot %0d brought up to the vote under its hold", copy, slot));
      hold_copies[copy] = 1'b0;
      converge(HOLD_SYNC + SWEEP_BOUND, "the hold", waited);
    end
    finish_case("hold_refuses_and_writes_nothing");

    // request pending when the bunch reset rises
    for (int k = 0; k < 12; k++) begin
      automatic int slot = $urandom_range(SLOTS - 1);
      automatic int counts [3];
      inside_cycle();
      drive_all(k % 2, slot % 2, slot / 2, fresh_data(slot % 2, slot / 2));
      #1;
      reset_copies = 3'b111;
      ticks(RESET_CYCLES + k % 4);
      reset_copies = '0;
      await_copies(3'b111, REFUSE_CYCLES);
      for (int copy = 0; copy < 3; copy++)
        if (!answered(copy) || !refused[copy] || answer_delay(copy) != REFUSE_CYCLES)
          error($sformatf("copy %0d answered the request pending at the reset %s after %0d cycles", copy,
                          refused[copy] ? "refused" : "done", answer_delay(copy)));
      counts = answer_count;
      ticks(READ_BOUND + WRITE_CYCLES);
      if (counts != answer_count) error("a second answer to a request pending at the reset");
      write_word(slot % 2, slot / 2, fresh_data(slot % 2, slot / 2));
      read_word(slot % 2, slot / 2);
    end
    finish_case("pending_request_refused_at_bunch_reset");

    // Reset at every moment of a write or a read, the copies a few
    // nanoseconds apart. A copy may answer either way, but exactly once.
    for (int k = 0; k < 48; k++) begin
      automatic bit write = k % 2;
      automatic int slot = $urandom_range(SLOTS - 1);
      automatic int span = write ? WRITE_CYCLES + 1 : READ_BOUND + 1;
      automatic int offset = (k / 2) * span * 10000 / 24 + $urandom_range(0, 999);
      automatic logic [17:0] old_value = voted_expected(slot), value = fresh_data(slot % 2, slot / 2) & mask(slot / 2);
      automatic int counts [3];
      automatic logic [2:0] done_copies;
      inside_cycle();
      counts = answer_count;
      drive_all(write, slot % 2, slot / 2, value);
      #(offset * 1ps);
      for (int copy = 0; copy < 3; copy++) begin
        reset_copies[copy] = 1'b1;
        #($urandom_range(0, 3000) * 1ps);
      end
      ticks(RESET_CYCLES);
      reset_copies = '0;
      await_copies(3'b111, READ_BOUND);
      done_copies = ~refused;
      for (int copy = 0; copy < 3; copy++)
        if (!answered(copy)) error($sformatf("copy %0d gave no answer to a request cut by the reset", copy));
        else if (!write && !refused[copy] && read_data[copy] != old_value)
          error($sformatf("copy %0d read 0x%05h through the reset, vote 0x%05h", copy, read_data[copy], old_value));
      ticks(READ_BOUND);
      for (int copy = 0; copy < 3; copy++)
        if (answer_count[copy] != counts[copy] + 1)
          error($sformatf("copy %0d answered %0d times", copy, answer_count[copy] - counts[copy]));
      converge(1 + QUIET_CYCLES + SLOTS, "a reset in a write", waited);
      if (write && voted_expected(slot) != old_value && voted_expected(slot) != value)
        error($sformatf("slot %0d settled on 0x%05h, neither old 0x%05h nor new 0x%05h", slot, voted_expected(slot),
                        old_value, value));
      if (write && $countones(done_copies) >= 2 && voted_expected(slot) != value)
        error($sformatf("write done in copies %03b but not kept", done_copies));
      read_word(slot % 2, slot / 2);
    end
    finish_case("reset_at_every_moment_of_a_request");

    // bunch reset at every pointer value
    for (int start = 0; start < SLOTS; start++) begin
      automatic logic [17:0] kept [3][SLOTS];
      automatic int late = start % 2 ? $urandom_range(2) : -1, counted, slot;
      wait_pointer(start);
      counted = pointer_of(0);
      for (int copy = 0; copy < 3; copy++)
        for (int stored_slot = 0; stored_slot < SLOTS; stored_slot++)
          kept[copy][stored_slot] = stored_now[copy][stored_slot];
      fork
        bunch_reset(RESET_CYCLES + $urandom_range(SLOTS), late);
        begin
          while (reset_copies == '0) #1;
          while (reset_copies != '0) begin
            tick();
            counted = (counted + 1) % SLOTS;
            for (int copy = 0; copy < 3; copy++)
              if (pointer_of(copy) != counted)
                error($sformatf("pointer copy %0d at %0d in the reset, expected %0d", copy, pointer_of(copy), counted));
          end
        end
      join
      for (int copy = 0; copy < 3; copy++)
        for (int stored_slot = 0; stored_slot < SLOTS; stored_slot++)
          if (stored_now[copy][stored_slot] != kept[copy][stored_slot])
            error($sformatf("copy %0d slot %0d changed from 0x%05h to 0x%05h across a reset at pointer %0d", copy,
                            stored_slot, kept[copy][stored_slot], stored_now[copy][stored_slot], start));
      slot = $urandom_range(SLOTS - 1);
      drive_all(1, slot % 2, slot / 2, fresh_data(slot % 2, slot / 2));
      await_copies(3'b111, WRITE_CYCLES);
      for (int copy = 0; copy < 3; copy++)
        if (!answered(copy) || refused[copy] || answer_delay(copy) != WRITE_CYCLES)
          error($sformatf("copy %0d answered the first write after the reset %s after %0d cycles", copy,
                          refused[copy] ? "refused" : "done", answer_delay(copy)));
      tick();
    end
    read_all();
    finish_case("bunch_reset_at_every_pointer_keeps_words");

    // one bit of every stored word of every copy
    ticks(QUIET_CYCLES + SWEEP_BOUND);
    slowest_repair = 0;
    for (int copy = 0; copy < 3; copy++)
      for (int slot = 0; slot < SLOTS; slot++) begin
        inside_cycle();
        upset_word_exact(copy, slot);
      end
    // slowest moment, just after the sweep read
    for (int k = 0; k < 12; k++) begin
      automatic int copy = $urandom_range(2), slot = $urandom_range(SLOTS - 1);
      wait_pointer(slot + 1);
      inside_cycle();
      upset_word_exact(copy, slot);
    end
    $display("  slowest repair %0d cycles, bound %0d", slowest_repair, SWEEP_BOUND);
    if (slowest_repair != SWEEP_BOUND) error($sformatf("slowest repair %0d cycles, the slowest moment gives %0d",
                                                       slowest_repair, SWEEP_BOUND));
    finish_case("stored_word_upset_repaired_by_sweep");

    // Two words written back to back, then an upset in one copy. The word
    // taken first is repaired at its next sweep visit, even inside 16 cycles
    // of its take, and the word taken last waits for the end of its window.
    begin
      automatic int inside_first = 0;
      ticks(QUIET_CYCLES + SWEEP_BOUND);
      for (int k = 0; k < 36; k++) begin
        automatic int copy = k % 3, first = $urandom_range(SLOTS - 1), last = other_slot(first);
        automatic int lead = 12, first_take, last_take_edge, due;
        wait_pointer(((first - lead) % SLOTS + SLOTS) % SLOTS);
        write_word(first % 2, first / 2, fresh_data(first % 2, first / 2));
        first_take = answer_edge[copy];
        write_word(last % 2, last / 2, fresh_data(last % 2, last / 2));
        last_take_edge = answer_edge[copy];
        inside_cycle();
        if (k % 2 == 0) begin
          due = next_read(first) + BACK_CYCLES;
          if (due - first_take <= QUIET_CYCLES) inside_first++;
          upset_word_exact(copy, first);
        end else begin
          upset_word_exact(copy, last, last_take_edge + QUIET_CYCLES);
        end
        converge(0, "an upset after two writes", waited);
      end
      $display("  %0d of 18 repairs of the word taken first were due inside 16 cycles of its take", inside_first);
      if (inside_first == 0) error("no repair of the word taken first fell inside 16 cycles of its take");
      finish_case("write_back_held_for_last_take_only");
    end

    // a host read of an upset word returns the vote
    for (int k = 0; k < 24; k++) begin
      automatic int copy = k % 3, slot = $urandom_range(SLOTS - 1);
      inside_cycle();
      flip_random_bit(copy, slot);
      tick();
      read_word(slot % 2, slot / 2);
      converge(SWEEP_BOUND, "an upset", waited);
    end
    finish_case("read_of_upset_word_returns_vote");

    // one copy's pointer, or its registered pointers inside the counter
    for (int k = 0; k < 48; k++) begin
      automatic int copy = k % 3;
      automatic bit counter = k % 4 != 3;
      automatic int prior = pointer_of((copy + 1) % 3), expected_pointer;
      automatic int backs [3] = write_backs;
      inside_cycle();
      flip_register(copy, counter ? "pointer" : "pointers_held");
      ticks(POINTER_BOUND);
      expected_pointer = (prior + POINTER_BOUND) % SLOTS;
      for (int other = 0; other < 3; other++)
        if (pointer_of(other) != expected_pointer)
          error($sformatf("pointer copy %0d at %0d, %0d cycles after the upset of copy %0d, expected %0d", other,
                          pointer_of(other), POINTER_BOUND, copy, expected_pointer));
      ticks(SWEEP_BOUND);
      if (write_backs != backs) error("a stored word changed after a pointer upset");
      converge(0, "a pointer upset", waited);
      if (k % 8 == 7) read_word($urandom_range(1), $urandom_range(WORDS - 1));
    end
    finish_case("pointer_upset_repaired_words_kept");

    // Upsets in the registers of one copy's sweep path, among writes and
    // reads that every copy takes together. Each register is rewritten in the
    // next cycle, and a write-back from it writes the vote, so no stored word
    // may change other than by the host.
    begin
      string groups [4][$];
      string names [4];
      groups[0] = '{"read"};
      groups[1] = '{"reads_seen"};
      groups[2] = '{"pointers_seen", "read_pointer", "vote_pointer", "agree"};
      groups[3] = '{"repair_due", "repair_word", "repair_target", "quiet_count", "taken_slot"};
      names = '{"sweep_read_upset", "reads_seen_upset", "registered_pointers_upset", "repair_registers_upset"};
      for (int group = 0; group < 4; group++) begin
        for (int k = 0; k < 60; k++) begin
          automatic int copy = k % 3, slot = $urandom_range(SLOTS - 1);
          automatic string register_name = groups[group][$urandom_range(groups[group].size() - 1)];
          automatic int backs [3] = write_backs;
          if (k % 3 == 0) begin
            ticks($urandom_range(SLOTS));
            inside_cycle();
            flip_register(copy, register_name);
            ticks(SWEEP_BOUND);
            if (write_backs != backs)
              error($sformatf("a stored word was written back after an upset of %s in copy %0d", register_name, copy));
          end else begin
            fork
              begin
                if (k % 3 == 1) write_word(slot % 2, slot / 2, fresh_data(slot % 2, slot / 2));
                else read_word(slot % 2, slot / 2);
              end
              begin
                ticks($urandom_range(0, k % 3 == 1 ? WRITE_CYCLES : SYNC_CYCLES + SLOTS + 2));
                inside_cycle();
                flip_register(copy, register_name);
              end
            join
            ticks(SWEEP_BOUND);
            if (write_backs != backs)
              error($sformatf("a stored word was written back after an upset of %s in copy %0d", register_name, copy));
          end
          converge(0, $sformatf("an upset of %s", register_name), waited);
        end
        finish_case(names[group]);
      end
    end

    // registered reset and hold of one copy, among writes and reads
    begin
      automatic int slowest = 0;
      for (int k = 0; k < 60; k++) begin
        automatic int copy = k % 3, slot = $urandom_range(SLOTS - 1);
        automatic string register_name = k % 2 ? "hold_chain" : "reset_seen";
        automatic bit write = (k / 2) % 2;
        automatic logic [17:0] value = fresh_data(slot % 2, slot / 2);
        automatic int upset_edge;
        ticks(QUIET_CYCLES);
        inside_cycle();
        drive_all(write, slot % 2, slot / 2, value);
        fork
          begin
            ticks($urandom_range(0, write ? WRITE_CYCLES : SYNC_CYCLES + SLOTS + 2));
            inside_cycle();
            upset_edge = edge_count;
            flip_register(copy, register_name);
          end
          complete(READ_BOUND, status, data);
        join
        await_copies(3'b111, READ_BOUND + HOLD_SYNC);
        if (status) error($sformatf("%s voted refused after an upset of %s in copy %0d", write ? "write" : "read",
                                    register_name, copy));
        if (!write && data != voted_expected(slot))
          error($sformatf("read voted 0x%05h, vote 0x%05h", data, voted_expected(slot)));
        for (int other = 0; other < 3; other++)
          if (!answered(other)) error($sformatf("copy %0d gave no answer", other));
          else if (other != copy && refused[other]) error($sformatf("copy %0d refused, copy %0d was upset", other, copy));
        converge(upset_edge + BLOCK_BOUND - edge_count, $sformatf("an upset of %s", register_name), waited);
        if (edge_count - upset_edge > slowest) slowest = edge_count - upset_edge;
        tick();
      end
      $display("  copies equal again at most %0d cycles after the upset, bound %0d", slowest, BLOCK_BOUND);
      finish_case("registered_reset_and_hold_upset");
    end

    // An upset in one copy's request port can make that copy execute a
    // request again, answer twice or take a wrong word, so its answers and
    // words are held only to the vote until PORT_BOUND.
    begin
      automatic string port_registers [$] = '{"request_chain", "reading", "writing", "serving", "served_target",
                                              "served_data", "read_match", "capture", "toggle", "refused", "data"};
      automatic int slowest = 0;
      for (int k = 0; k < 3 * 4 * port_registers.size(); k++) begin
        automatic int copy = k % 3, slot = $urandom_range(SLOTS - 1);
        automatic string register_name = port_registers[(k / 3) % port_registers.size()];
        automatic bit write = (k / 3 / port_registers.size()) % 2;
        automatic bit idle = (k / 3 / port_registers.size()) >= 2;
        automatic logic [17:0] value = fresh_data(slot % 2, slot / 2);
        automatic int upset_edge;
        ticks(QUIET_CYCLES);
        if (idle) begin
          inside_cycle();
          loose_until[copy] = edge_count + PORT_BOUND;
          upset_edge = edge_count;
          flip_register(copy, register_name);
        end else begin
          inside_cycle();
          drive_all(write, slot % 2, slot / 2, value);
          fork
            begin
              ticks($urandom_range(0, write ? WRITE_CYCLES : SYNC_CYCLES + SLOTS + 2));
              inside_cycle();
              loose_until[copy] = edge_count + PORT_BOUND;
              upset_edge = edge_count;
              flip_register(copy, register_name);
            end
            complete(READ_BOUND, status, data);
          join
          if (status) error($sformatf("%s voted refused after an upset of %s in copy %0d", write ? "write" : "read",
                                      register_name, copy));
          if (!write && data != voted_expected(slot))
            error($sformatf("read voted 0x%05h, vote 0x%05h after an upset of %s in copy %0d", data,
                            voted_expected(slot), register_name, copy));
        end
        while (edge_count < loose_until[copy]) tick();
        if (acknowledge_toggle[copy] != request_toggle[copy]) owing++;
        for (int slot_seen = 0; slot_seen < SLOTS; slot_seen++)
          if (stored_now[copy][slot_seen] != voted_expected(slot_seen))
            error($sformatf("copy %0d slot %0d holds 0x%05h, vote 0x%05h, %0d cycles after an upset of %s", copy,
                            slot_seen, stored_now[copy][slot_seen], voted_expected(slot_seen), PORT_BOUND,
                            register_name));
        tick();
        next_after_upset(copy, k % 2, slot);
        if (k % 2) write_word(slot % 2, slot / 2, fresh_data(slot % 2, slot / 2));
        else read_word(slot % 2, slot / 2);
      end
      $display("  upset copy still busy with an old read %0d cycles after the upset in %0d of %0d trials",
               PORT_BOUND, owing, 3 * 4 * port_registers.size());
      finish_case("request_port_upset");
    end

    // The slot of one copy's read is upset past the last slot, which its
    // pointer never names, at a random edge of the wait for the pointer. The
    // copy checks its slot at every edge, so it answers refused at the first
    // edge after the upset, writes nothing, and the others answer as usual.
    if (SLOTS == 2 ** POINTER_BITS) begin
      skip_case("read_target_upset_past_last_slot",
                $sformatf("%0d stored words fill the %0d-bit slot register, so no upset leaves it past the last slot",
                          SLOTS, POINTER_BITS));
    end else begin
      for (int k = 0; k < 24; k++) begin
        automatic int copy = k % 3, top = 2 ** (POINTER_BITS - 1);
        automatic int slot = $urandom_range(SLOTS - top, top - 1);
        automatic int waiting, upset_edge, answer_due;
        ticks(QUIET_CYCLES);
        inside_cycle();
        drive_all(0, slot % 2, slot / 2, random_data());
        ticks(SYNC_CYCLES + 1);
        waiting = (slot - pointer_of(0) + SLOTS) % SLOTS;
        answer_due = edge_count + waiting + 3;
        ticks($urandom_range(0, waiting));
        inside_cycle();
        upset_edge = edge_count;
        flip_register(copy, "served_target", POINTER_BITS - 1);
        complete(READ_BOUND, status, data);
        if (status || data != voted_expected(slot))
          error($sformatf("read voted %s 0x%05h, vote 0x%05h", status ? "refused" : "done", data,
                          voted_expected(slot)));
        await_copies(3'b111, READ_BOUND);
        for (int other = 0; other < 3; other++)
          if (!answered(other))
            error($sformatf("copy %0d gave no answer to a read of slot %0d within %0d cycles, copy %0d upset to slot %0d",
                            other, slot, READ_BOUND, copy, slot + top));
          else if (other == copy && (!refused[other] || answer_edge[other] != upset_edge + 1))
            error($sformatf("copy %0d answered its read of slot %0d %s %0d cycles after its slot was upset to %0d, expected refused after 1",
                            other, slot, refused[other] ? "refused" : "done", answer_edge[other] - upset_edge,
                            slot + top));
          else if (other != copy && (refused[other] || read_data[other] != voted_expected(slot) ||
                                     answer_edge[other] != answer_due))
            error($sformatf("copy %0d read slot %0d as %s 0x%05h after %0d cycles beside the upset of copy %0d, expected done 0x%05h after %0d",
                            other, slot, refused[other] ? "refused" : "done", read_data[other], answer_delay(other),
                            copy, voted_expected(slot), answer_due - drive_edge[other]));
        ticks(READ_BOUND);
        next_after_upset(copy, k % 2, slot);
      end
      finish_case("read_target_upset_past_last_slot");
    end

    // A host write takes the write path from a write-back due in the same
    // cycle, so each repair beside the stream is due at the first sweep visit
    // whose write-back neither meets a take in that copy nor falls in the
    // window of the last word that the copy took.
    begin
      automatic int deferred = 0, held = 0, repairs = 0;
      stream_slot   = $urandom_range(SLOTS - 1);
      stream_writes = 0;
      stream_on     = 1;
      for (int k = 0; k < 36; k++) begin
        automatic int copy = k % 3, slot = other_slot(stream_slot);
        automatic int start;
        automatic bit done = 0;
        ticks($urandom_range(SLOTS));
        inside_cycle();
        flip_random_bit(copy, slot);
        start = edge_count;
        while (!done && edge_count < start + 8 * SWEEP_BOUND) begin
          tick();
          if (edge_count >= start + BACK_CYCLES + 1 && seen_pointer[at(BACK_CYCLES + 1)][0] == slot) begin
            if (took_slot[at(0)][copy] >= 0) begin
              deferred++;
              if (stored_now[copy][slot] == voted_expected(slot))
                error($sformatf("copy %0d slot %0d written back in the cycle of a host write", copy, slot));
            end else if (quiet(copy, slot)) begin
              held++;
              if (stored_now[copy][slot] == voted_expected(slot))
                error($sformatf("copy %0d slot %0d written back %0d cycles after its last take", copy, slot,
                                edge_count - last_take[copy]));
            end else begin
              if (stored_now[copy][slot] != voted_expected(slot))
                error($sformatf("copy %0d slot %0d not repaired at edge %0d, %0d cycles after the upset", copy, slot,
                                edge_count, edge_count - start));
              done = 1;
            end
          end
        end
        if (!done) error($sformatf("copy %0d slot %0d never repaired beside the write stream", copy, slot));
        repairs++;
      end
      stream_on = 0;
      wait (!stream_busy);
      tick();
      $display("  %0d writes to stored word %0d, %0d repairs elsewhere, %0d write-backs met a host write and %0d the window of an earlier take, each waited a pass",
               stream_writes, stream_slot, repairs, deferred, held);
      if (stream_writes < 12) error($sformatf("only %0d writes in the stream", stream_writes));
      read_all();
      finish_case("write_stream_does_not_stop_repair");
    end

    // power-on reset in a write
    begin
      automatic int slot = $urandom_range(SLOTS - 1);
      inside_cycle();
      drive_all(1, slot % 2, slot / 2, random_data());
      ticks(2);
      power_on();
      if (!all_clear()) error("power-on reset in a write left a stored word set");
      read_all();
      finish_case("power_on_reset_mid_write_clears_every_word");
    end

    $display("%0d passed, %0d failed, %0d skipped", passed, failed, skipped);
    if (failed != 0) $fatal(1, "coefficient bank tests failed");
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL %s_timeout", unit_name());
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "coefficient bank testbench timed out");
  end

endmodule
