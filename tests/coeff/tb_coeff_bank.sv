// Coefficient bank of one datapath unit, driven copy by copy as the register bank drives it
`timescale 1ns/1ps

module tb_coeff_bank #(
  parameter int UNIT = 1
);

  // words of each unit's bank
  localparam int WORDS = UNIT == 0 ? 1 : UNIT == 1 ? 18 : UNIT == 2 ? 16 : 24;
  localparam int SWEEP_BOUND = 2 * WORDS + 4;
  localparam int QUIET_CYCLES = 16;
  localparam int RESET_CYCLES = 3;
  localparam int WRITE_BOUND = 12;
  localparam int READ_BOUND = 2 * SWEEP_BOUND + 12;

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

  // Ports and internal paths of lfb_coeff_bank are kept together here, so a
  // rename in the RTL is followed in this block alone.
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
    .words
  );

  `define STORED_WORD(copy, word_bank, word) dut.copy.stored[(word_bank) * WORDS + (word)]
  `define SWEEP_POINTER(copy)                dut.sweep.copy.count
  `define SWEEP_READ(copy)                   dut.copy.read
  `define SWEEP_VOTE(copy)                   dut.copy.reads_seen

  function automatic logic [17:0] copy_word(input int copy, input int word_bank, input int word);
    case (copy)
      0:       return `STORED_WORD(copy_a, word_bank, word);
      1:       return `STORED_WORD(copy_b, word_bank, word);
      default: return `STORED_WORD(copy_c, word_bank, word);
    endcase
  endfunction

  function automatic logic [17:0] vote(input logic [17:0] a, input logic [17:0] b, input logic [17:0] c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  function automatic logic [17:0] voted_word(input int word_bank, input int word);
    return vote(copy_word(0, word_bank, word), copy_word(1, word_bank, word), copy_word(2, word_bank, word));
  endfunction

  // results
  int passed = 0, failed = 0;
  int case_errors = 0, output_compares = 0;
  int edge_count = 0;

  function automatic void error(input string message);
    case_errors++;
    if (case_errors <= 8) $display("  at %0t: %s", $time, message);
  endfunction

  // A copy must change no word in a cycle that it starts with its registered
  // reset high, so the reset must have been high at this edge and the one
  // before. The hold passes a two-flop synchronizer in the copy first. This
  // rule is counted apart, so that the cases that assert a reset or a hold give
  // it a line of its own.
  int edge_rule_errors = 0;
  int reset_edges [3] = '{0, 0, 0};
  int hold_edges [3] = '{0, 0, 0};

  task automatic finish_edge_rule(input string name);
    if (edge_rule_errors == 0) begin
      passed++;
      $display("PASS %s_%s", unit_name(), name);
    end else begin
      failed++;
      $display("FAIL %s_%s (%0d words changed)", unit_name(), name, edge_rule_errors);
    end
    edge_rule_errors = 0;
  endtask

  task automatic finish_case(input string name);
    if (output_compares == 0) error("voted output never compared");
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

  // Expected contents. A write in flight may show its old or its new value,
  // separately in each copy and in the vote (index 3), but never the old one
  // again once the new one has been seen.
  logic [17:0] model [2][WORDS];
  int          flight_bank = -1, flight_word = -1;
  logic [17:0] flight_old, flight_new;
  bit          flight_new_seen [4];

  function automatic bit acceptable(input int who, input int word_bank, input int word, input logic [17:0] value);
    if (word_bank == flight_bank && word == flight_word) begin
      if (value == flight_new) begin
        flight_new_seen[who] = 1;
        return 1;
      end
      return value == flight_old && !flight_new_seen[who];
    end
    return value == model[word_bank][word];
  endfunction

  task automatic start_flight(input int word_bank, input int word, input logic [17:0] data);
    flight_bank = word_bank;
    flight_word = word;
    flight_old  = model[word_bank][word];
    flight_new  = data & mask(word);
    for (int who = 0; who < 4; who++) flight_new_seen[who] = 0;
  endtask

  task automatic end_flight(input bit taken);
    if (taken) model[flight_bank][flight_word] = flight_new;
    flight_bank = -1;
    flight_word = -1;
  endtask

  // Excuses. An excused word of one copy may differ from the model up to its
  // deadline edge. A word excused for a stored-word upset loses its excuse at
  // the first edge that shows it right, and that edge gives the repair time.
  int excuse_until [3][2][WORDS];
  bit excuse_clears [3][2][WORDS];
  int excused_from [3][2][WORDS];
  int last_repair = 0, slowest_repair = 0;

  function automatic void excuse(input int copy, input int word_bank, input int word, input int edges,
                                 input bit clears);
    excuse_until[copy][word_bank][word]  = edge_count + edges;
    excuse_clears[copy][word_bank][word] = clears;
    excused_from[copy][word_bank][word]  = edge_count;
  endfunction

  function automatic void excuse_copy(input int copy, input int edges);
    for (int word_bank = 0; word_bank < 2; word_bank++)
      for (int word = 0; word < WORDS; word++) excuse(copy, word_bank, word, edges, 0);
  endfunction

  function automatic bit any_excuse();
    for (int copy = 0; copy < 3; copy++)
      for (int word_bank = 0; word_bank < 2; word_bank++)
        for (int word = 0; word < WORDS; word++)
          if (excuse_until[copy][word_bank][word] >= edge_count) return 1;
    return 0;
  endfunction

  function automatic void clear_excuses();
    for (int copy = 0; copy < 3; copy++)
      for (int word_bank = 0; word_bank < 2; word_bank++)
        for (int word = 0; word < WORDS; word++) excuse_until[copy][word_bank][word] = -1;
  endfunction

  // Monitor, 0.5 ns after every edge. The snapshot of the stored words is
  // refreshed after each deposit, so it always holds the words that the edge
  // itself saw.
  logic [17:0] previous [3][2][WORDS];
  logic [WORDS-1:0][17:0] vote_stage, output_stage;
  int          output_valid = 0;
  int          acknowledges [3] = '{0, 0, 0};
  logic [2:0]  last_acknowledge = '0;
  bit          monitor_on = 0;

  function automatic void snapshot();
    for (int copy = 0; copy < 3; copy++)
      for (int word_bank = 0; word_bank < 2; word_bank++)
        for (int word = 0; word < WORDS; word++) previous[copy][word_bank][word] = copy_word(copy, word_bank, word);
  endfunction

  function automatic void check_edge(input logic [2:0] reset_at_edge, input logic [2:0] hold_at_edge,
                                     input bit bank_at_edge, input bit power_at_edge);
    for (int copy = 0; copy < 3; copy++) begin
      reset_edges[copy] = reset_at_edge[copy] ? reset_edges[copy] + 1 : 0;
      hold_edges[copy]  = hold_at_edge[copy] ? hold_edges[copy] + 1 : 0;
      if (acknowledge_toggle[copy] != last_acknowledge[copy]) acknowledges[copy]++;
      last_acknowledge[copy] = acknowledge_toggle[copy];
    end

    if (power_at_edge || power_on_reset) begin
      output_valid = 0;
      snapshot();
      return;
    end

    // voted words, two cycles after the bank
    output_stage = vote_stage;
    for (int word = 0; word < WORDS; word++)
      vote_stage[word] = vote(previous[0][bank_at_edge][word], previous[1][bank_at_edge][word],
                              previous[2][bank_at_edge][word]);
    if (reset_at_edge != '0) output_valid = 0;
    else if (output_valid < 2) output_valid++;
    else begin
      output_compares++;
      for (int word = 0; word < WORDS; word++)
        if ((words[word] & mask(word)) != (output_stage[word] & mask(word)))
          error($sformatf("voted word %0d is 0x%05h, expected 0x%05h", word, words[word] & mask(word),
                          output_stage[word] & mask(word)));
    end

    for (int word_bank = 0; word_bank < 2; word_bank++)
      for (int word = 0; word < WORDS; word++) begin
        if (!acceptable(3, word_bank, word, voted_word(word_bank, word)))
          error($sformatf("vote of bank %0d word %0d is 0x%05h, model 0x%05h", word_bank, word,
                          voted_word(word_bank, word), model[word_bank][word]));

        for (int copy = 0; copy < 3; copy++) begin
          automatic logic [17:0] value = copy_word(copy, word_bank, word);

          if ((reset_edges[copy] >= 2 || hold_edges[copy] >= 3) && value != previous[copy][word_bank][word]) begin
            edge_rule_errors++;
            if (edge_rule_errors <= 4)
              $display("  at %0t: copy %0d bank %0d word %0d changed to 0x%05h at an edge with its %s high", $time,
                       copy, word_bank, word, value, reset_edges[copy] >= 2 ? "reset" : "hold");
          end

          if (excuse_until[copy][word_bank][word] >= edge_count) begin
            if (excuse_clears[copy][word_bank][word] && acceptable(copy, word_bank, word, value)) begin
              last_repair = edge_count - excused_from[copy][word_bank][word];
              if (last_repair > slowest_repair) slowest_repair = last_repair;
              excuse_until[copy][word_bank][word] = -1;
            end
          end else if (!acceptable(copy, word_bank, word, value)) begin
            error($sformatf("copy %0d bank %0d word %0d is 0x%05h, model 0x%05h", copy, word_bank, word, value,
                            model[word_bank][word]));
          end
        end
      end

    snapshot();
  endfunction

  always @(posedge clk_bunch) begin
    automatic logic [2:0] reset_at_edge = reset_copies, hold_at_edge = hold_copies;
    automatic bit bank_at_edge = bank, power_at_edge = power_on_reset;
    #0.5;
    edge_count++;
    if (monitor_on) check_edge(reset_at_edge, hold_at_edge, bank_at_edge, power_at_edge);
  end

  // The bank of the sample in hand changes at random in every cycle.
  always @(posedge clk_bunch) begin
    #1;
    bank = 1'($urandom_range(1));
  end

  task automatic tick();
    @(posedge clk_bunch);
    #1;
  endtask

  // A random moment well inside the cycle, called 1 ns after an edge.
  task automatic inside_cycle();
    #($urandom_range(1500, 8500) * 1ps);
  endtask

  // register bank side of the request ports
  task automatic drive(input int copy, input bit write, input int word_bank, input int word,
                       input logic [17:0] data);
    request_write[copy]  = write;
    request_bank[copy]   = 1'(word_bank);
    request_word[copy]   = 5'(word);
    request_data[copy]   = data;
    request_toggle[copy] = ~request_toggle[copy];
  endtask

  task automatic drive_all(input bit write, input int word_bank, input int word, input logic [17:0] data);
    for (int copy = 0; copy < 3; copy++) drive(copy, write, word_bank, word, data);
  endtask

  task automatic await(input logic [2:0] copies, input int bound, output logic [2:0] answered);
    int waited = 0;
    answered = '0;
    forever begin
      for (int copy = 0; copy < 3; copy++)
        if (copies[copy] && acknowledge_toggle[copy] == request_toggle[copy]) answered[copy] = 1;
      if ((answered & copies) == copies || waited >= bound) break;
      tick();
      waited++;
    end
  endtask

  // Random data keeps bits above the stored width, so the mask is seen to act.
  function automatic logic [17:0] random_data();
    return 18'($urandom);
  endfunction

  task automatic write_word(input int word_bank, input int word, input logic [17:0] data,
                            input bit refusal = 0);
    logic [2:0] answered;
    start_flight(word_bank, word, data);
    #($urandom_range(0, 9000) * 1ps);
    drive_all(1, word_bank, word, data);
    await(3'b111, WRITE_BOUND, answered);
    for (int copy = 0; copy < 3; copy++)
      if (!answered[copy])
        error($sformatf("copy %0d gave no answer to a write of bank %0d word %0d", copy, word_bank, word));
      else if (refused[copy] != refusal)
        error($sformatf("copy %0d answered a write %s", copy, refused[copy] ? "refused" : "done"));
    tick();
    end_flight(!refusal);
  endtask

  task automatic read_word(input int word_bank, input int word);
    logic [2:0] answered;
    #($urandom_range(0, 9000) * 1ps);
    drive_all(0, word_bank, word, random_data());
    await(3'b111, READ_BOUND, answered);
    for (int copy = 0; copy < 3; copy++)
      if (!answered[copy])
        error($sformatf("copy %0d gave no answer to a read of bank %0d word %0d", copy, word_bank, word));
      else if (refused[copy] || (read_data[copy] & mask(word)) != model[word_bank][word])
        error($sformatf("copy %0d read bank %0d word %0d as %s 0x%05h, model 0x%05h", copy, word_bank, word,
                        refused[copy] ? "refused" : "done", read_data[copy] & mask(word),
                        model[word_bank][word]));
    tick();
  endtask

  task automatic read_all();
    for (int word_bank = 0; word_bank < 2; word_bank++)
      for (int word = 0; word < WORDS; word++) read_word(word_bank, word);
  endtask

  task automatic fill_both();
    for (int word_bank = 0; word_bank < 2; word_bank++)
      for (int word = 0; word < WORDS; word++) write_word(word_bank, word, random_data());
  endtask

  // wait for every excuse to run out or clear
  task automatic settle(input int bound);
    int waited = 0;
    while (any_excuse() && waited < bound) begin
      tick();
      waited++;
    end
    tick();
    clear_excuses();
  endtask

  // upsets, deposited into one copy
  task automatic flip_stored(input int copy, input int word_bank, input int word, input int position);
    case (copy)
      0: `STORED_WORD(copy_a, word_bank, word)[position] = ~`STORED_WORD(copy_a, word_bank, word)[position];
      1: `STORED_WORD(copy_b, word_bank, word)[position] = ~`STORED_WORD(copy_b, word_bank, word)[position];
      2: `STORED_WORD(copy_c, word_bank, word)[position] = ~`STORED_WORD(copy_c, word_bank, word)[position];
    endcase
    snapshot();
  endtask

  task automatic flip_pointer(input int copy);
    case (copy)
      0: `SWEEP_POINTER(copy_a) ^= 1 << $urandom_range($bits(`SWEEP_POINTER(copy_a)) - 1);
      1: `SWEEP_POINTER(copy_b) ^= 1 << $urandom_range($bits(`SWEEP_POINTER(copy_b)) - 1);
      2: `SWEEP_POINTER(copy_c) ^= 1 << $urandom_range($bits(`SWEEP_POINTER(copy_c)) - 1);
    endcase
  endtask

  task automatic flip_read(input int copy);
    case (copy)
      0: `SWEEP_READ(copy_a) ^= 1 << $urandom_range($bits(`SWEEP_READ(copy_a)) - 1);
      1: `SWEEP_READ(copy_b) ^= 1 << $urandom_range($bits(`SWEEP_READ(copy_b)) - 1);
      2: `SWEEP_READ(copy_c) ^= 1 << $urandom_range($bits(`SWEEP_READ(copy_c)) - 1);
    endcase
  endtask

  task automatic flip_vote(input int copy);
    case (copy)
      0: `SWEEP_VOTE(copy_a) ^= 1 << $urandom_range($bits(`SWEEP_VOTE(copy_a)) - 1);
      1: `SWEEP_VOTE(copy_b) ^= 1 << $urandom_range($bits(`SWEEP_VOTE(copy_b)) - 1);
      2: `SWEEP_VOTE(copy_c) ^= 1 << $urandom_range($bits(`SWEEP_VOTE(copy_c)) - 1);
    endcase
  endtask

  function automatic logic [17:0] pointer_of(input int copy);
    case (copy)
      0:       return 18'(`SWEEP_POINTER(copy_a));
      1:       return 18'(`SWEEP_POINTER(copy_b));
      default: return 18'(`SWEEP_POINTER(copy_c));
    endcase
  endfunction

  // Flip one stored bit, measure the repair and hold it to the sweep bound.
  task automatic upset_and_repair(input int copy, input int word_bank, input int word);
    inside_cycle();
    excuse(copy, word_bank, word, SWEEP_BOUND, 1);
    flip_stored(copy, word_bank, word, $urandom_range(word_bits(word) - 1));
    settle(SWEEP_BOUND + 2);
  endtask

  // After a reset every copy must have answered what was pending, so that the
  // register bank side can issue again.
  task automatic balance(input string where);
    logic [2:0] answered;
    await(3'b111, WRITE_BOUND, answered);
    if (answered != 3'b111) error($sformatf("copies %03b still owe an answer %s", ~answered, where));
  endtask

  // Bunch domain reset of every copy. A registered reset comes from a
  // three-stage synchronizer, so it is held for at least three edges, and the
  // copies may leave it a cycle apart.
  task automatic bunch_reset(input int cycles, input bit staggered);
    inside_cycle();
    reset_copies = 3'b111;
    repeat (cycles) tick();
    if (staggered) begin
      reset_copies[$urandom_range(2)] = 1'b0;
      tick();
    end
    reset_copies = '0;
    balance("after a bunch reset");
  endtask

  task automatic power_on();
    power_on_reset = 1;
    reset_copies   = 3'b111;
    request_toggle = '0;
    for (int word_bank = 0; word_bank < 2; word_bank++)
      for (int word = 0; word < WORDS; word++) model[word_bank][word] = '0;
    repeat (4) tick();
    power_on_reset = 0;
    tick();
    reset_copies = '0;
    tick();
  endtask

  int seed = 1;

  initial begin
    bit random_start = 0;
    logic [2:0] answered;

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("unit %s, %0d words, seed %0d", unit_name(), WORDS, seed);
    clear_excuses();

    // power-on reset from random flip-flops
    #1;
    for (int copy = 0; copy < 3; copy++)
      for (int word_bank = 0; word_bank < 2; word_bank++)
        for (int word = 0; word < WORDS; word++)
          if (copy_word(copy, word_bank, word) != '0) random_start = 1;
    if (!random_start) error("stored words start at zero, so the power-on clear is not shown");
    power_on();
    snapshot();
    monitor_on = 1;
    read_all();
    repeat (4) tick();
    finish_case("power_on_clears_every_word");

    // every word of both banks, random order
    begin
      int order[$];
      for (int index = 0; index < 2 * WORDS; index++) order.push_back(index);
      order.shuffle();
      foreach (order[k]) write_word(order[k] / WORDS, order[k] % WORDS, random_data());
      order.shuffle();
      foreach (order[k]) read_word(order[k] / WORDS, order[k] % WORDS);
      foreach (order[k]) begin
        write_word(order[k] / WORDS, order[k] % WORDS, random_data());
        read_word(order[k] / WORDS, order[k] % WORDS);
      end
      finish_case("write_read_every_word_both_banks");
    end

    // idle, with the bank select changing every cycle
    repeat (400) tick();
    finish_case("voted_words_follow_bank_two_cycles_later");

    // one stored bit of every word of every copy, at a random moment
    slowest_repair = 0;
    for (int copy = 0; copy < 3; copy++)
      for (int word_bank = 0; word_bank < 2; word_bank++)
        for (int word = 0; word < WORDS; word++) upset_and_repair(copy, word_bank, word);
    $display("  slowest repair %0d cycles, bound %0d", slowest_repair, SWEEP_BOUND);
    finish_case("stored_word_upset_repaired_by_sweep");

    // The second flip lands just after the edge that repaired the first, when
    // the sweep has just passed the word, which is the slowest phase.
    slowest_repair = 0;
    for (int k = 0; k < 24; k++) begin
      automatic int copy = $urandom_range(2), word_bank = $urandom_range(1), word = $urandom_range(WORDS - 1);
      upset_and_repair(copy, word_bank, word);
      excuse(copy, word_bank, word, SWEEP_BOUND, 1);
      flip_stored(copy, word_bank, word, $urandom_range(word_bits(word) - 1));
      settle(SWEEP_BOUND + 2);
    end
    $display("  slowest repair after a fresh pass %0d cycles, bound %0d", slowest_repair, SWEEP_BOUND);
    finish_case("stored_word_upset_slowest_phase");

    // an upset copy answers a read with the vote
    for (int k = 0; k < 24; k++) begin
      automatic int copy = $urandom_range(2), word_bank = $urandom_range(1), word = $urandom_range(WORDS - 1);
      inside_cycle();
      excuse(copy, word_bank, word, SWEEP_BOUND, 1);
      flip_stored(copy, word_bank, word, $urandom_range(word_bits(word) - 1));
      tick();
      read_word(word_bank, word);
      settle(SWEEP_BOUND + 2);
    end
    finish_case("read_of_upset_word_returns_vote");

    // The sweep pointer of one copy is flipped. No copy may rewrite a word
    // until the three pointers agree again, so nothing is excused.
    for (int k = 0; k < 40; k++) begin
      automatic int copy = $urandom_range(2);
      inside_cycle();
      flip_pointer(copy);
      repeat ($urandom_range(3, 2 * WORDS)) tick();
      if (pointer_of(0) != pointer_of(1) || pointer_of(0) != pointer_of(2))
        error($sformatf("sweep pointers %0d, %0d, %0d still differ", pointer_of(0), pointer_of(1), pointer_of(2)));
      if (k % 4 == 0) upset_and_repair($urandom_range(2), $urandom_range(1), $urandom_range(WORDS - 1));
    end
    finish_case("sweep_pointer_upset_writes_nothing");

    // The read or vote register of one copy is flipped. That copy may rewrite
    // its own word with a wrong vote, which the next pass repairs, but the
    // other copies and the voted words never change.
    for (int kind = 0; kind < 2; kind++) begin
      for (int k = 0; k < 40; k++) begin
        automatic int copy = $urandom_range(2);
        inside_cycle();
        excuse_copy(copy, 2 * SWEEP_BOUND);
        if (kind == 0) flip_read(copy);
        else           flip_vote(copy);
        repeat ($urandom_range(1, 4)) tick();
        settle(2 * SWEEP_BOUND + 2);
      end
      finish_case(kind == 0 ? "sweep_read_register_upset" : "sweep_vote_register_upset");
    end

    // A write that reaches one copy while the others take it up to 12 cycles
    // later must not be undone by the sweep in the meantime.
    for (int k = 0; k < 60; k++) begin
      automatic int word_bank = $urandom_range(1), word = $urandom_range(WORDS - 1);
      automatic int first = $urandom_range(2);
      automatic int late = 1 + k % 12;
      automatic logic [17:0] data = random_data();
      if ((data & mask(word)) == model[word_bank][word]) data ^= 18'd1;
      start_flight(word_bank, word, data);
      inside_cycle();
      drive(first, 1, word_bank, word, data);
      repeat (late) tick();
      for (int copy = 0; copy < 3; copy++)
        if (copy != first) begin
          drive(copy, 1, word_bank, word, data);
          if (k % 3 == 0) tick();
        end
      await(3'b111, WRITE_BOUND, answered);
      if (answered != 3'b111) error($sformatf("late write answered by copies %03b only", answered));
      tick();
      end_flight(1);
      repeat (QUIET_CYCLES + SWEEP_BOUND) tick();
    end
    finish_case("write_in_one_copy_not_undone_by_sweep");

    // One copy's reset is high while the write reaches it. That copy takes
    // nothing and answers refused, the others take it, and once the reset ends
    // the sweep brings the copy up to the vote.
    for (int k = 0; k < 12; k++) begin
      automatic int copy = k % 3, word_bank = $urandom_range(1), word = $urandom_range(WORDS - 1);
      automatic logic [17:0] data = random_data();
      if ((data & mask(word)) == model[word_bank][word]) data ^= 18'd1;
      inside_cycle();
      reset_copies[copy] = 1'b1;
      excuse(copy, word_bank, word, 1000, 0);
      tick();
      start_flight(word_bank, word, data);
      drive_all(1, word_bank, word, data);
      await(3'b111, WRITE_BOUND, answered);
      for (int other = 0; other < 3; other++)
        if (!answered[other]) error($sformatf("copy %0d gave no answer", other));
        else if (refused[other] != (other == copy))
          error($sformatf("copy %0d answered %s with copy %0d in reset", other,
                          refused[other] ? "refused" : "done", copy));
      repeat (4) tick();
      if (copy_word(copy, word_bank, word) != flight_old)
        error($sformatf("copy %0d took a write while its reset was high", copy));
      end_flight(1);
      reset_copies[copy] = 1'b0;
      excuse(copy, word_bank, word, 4 + QUIET_CYCLES + SWEEP_BOUND, 1);
      settle(4 + QUIET_CYCLES + SWEEP_BOUND + 2);
    end
    finish_case("write_with_copy_reset_high_not_taken");
    finish_edge_rule("copy_reset_no_change_at_reset_edge");

    // A bunch reset asserted 1 ns after the request toggles change, before any
    // synchronizer edge. Every copy answers refused, and the request never
    // executes after the reset.
    for (int k = 0; k < 12; k++) begin
      automatic int word_bank = $urandom_range(1), word = $urandom_range(WORDS - 1);
      automatic int answers_after[3];
      automatic logic [17:0] data = random_data();
      if ((data & mask(word)) == model[word_bank][word]) data ^= 18'd1;
      drive_all(1, word_bank, word, data);
      #1;
      reset_copies = 3'b111;
      repeat (RESET_CYCLES + k % 4) tick();
      reset_copies = '0;
      await(3'b111, WRITE_BOUND, answered);
      for (int copy = 0; copy < 3; copy++)
        if (!answered[copy]) error($sformatf("copy %0d gave no answer to the dropped request", copy));
        else if (!refused[copy]) error($sformatf("copy %0d answered done to a request dropped by the reset", copy));
      answers_after = acknowledges;
      repeat (40) tick();
      if (acknowledges != answers_after) error("second answer to a request dropped by the reset");
      read_word(word_bank, word);
    end
    finish_case("pending_request_dropped_by_bunch_reset");
    finish_edge_rule("pending_request_no_change_at_reset_edge");

    // Reset asserted at every moment of a write, the three copies a few
    // nanoseconds apart. A copy takes nothing at an edge with its reset high,
    // and after the sweep the copies hold one value, old or new.
    for (int k = 0; k < 48; k++) begin
      automatic int word_bank = $urandom_range(1), word = $urandom_range(WORDS - 1);
      automatic logic [17:0] data = random_data();
      automatic logic [17:0] settled;
      automatic logic [2:0] done_copies;
      automatic int offset = k * 1000 + $urandom_range(0, 999);
      if ((data & mask(word)) == model[word_bank][word]) data ^= 18'd1;
      start_flight(word_bank, word, data);
      for (int copy = 0; copy < 3; copy++) excuse(copy, word_bank, word, 1000, 0);
      drive_all(1, word_bank, word, data);
      #(offset * 1ps);
      for (int copy = 0; copy < 3; copy++) begin
        reset_copies[copy] = 1'b1;
        #($urandom_range(0, 3000) * 1ps);
      end
      repeat (RESET_CYCLES) tick();
      reset_copies = '0;
      await(3'b111, WRITE_BOUND, answered);
      done_copies = answered & ~refused;
      if (answered != 3'b111) error($sformatf("copies %03b gave no answer", ~answered));
      repeat (QUIET_CYCLES + 2 * SWEEP_BOUND) tick();
      settled = copy_word(0, word_bank, word);
      if (copy_word(1, word_bank, word) != settled || copy_word(2, word_bank, word) != settled)
        error($sformatf("copies hold 0x%05h, 0x%05h, 0x%05h after the reset", copy_word(0, word_bank, word),
                        copy_word(1, word_bank, word), copy_word(2, word_bank, word)));
      if (settled != flight_old && settled != flight_new)
        error($sformatf("copies settled on 0x%05h, neither old 0x%05h nor new 0x%05h", settled, flight_old,
                        flight_new));
      if (done_copies == 3'b111 && settled != flight_new) error("write done in every copy but not kept");
      if (done_copies == 3'b000 && settled != flight_old) error("write refused by every copy but executed");
      end_flight(settled == flight_new);
      clear_excuses();
      read_word(word_bank, word);
    end
    finish_case("reset_near_write_copies_agree");
    finish_edge_rule("reset_near_write_no_change_at_reset_edge");

    // coefficient_hold set: operations refused by every copy, nothing written
    // and no sweep write-back until the hold ends
    begin
      automatic int copy = $urandom_range(2), word_bank = $urandom_range(1), word = $urandom_range(WORDS - 1);
      inside_cycle();
      hold_copies = 3'b111;
      tick();
      for (int k = 0; k < 8; k++) write_word($urandom_range(1), $urandom_range(WORDS - 1), random_data(), 1);
      for (int k = 0; k < 4; k++) begin
        drive_all(0, $urandom_range(1), $urandom_range(WORDS - 1), random_data());
        await(3'b111, WRITE_BOUND, answered);
        if (answered != 3'b111 || refused != 3'b111)
          error($sformatf("read during the hold answered by %03b, refused by %03b", answered, refused));
        tick();
      end
      inside_cycle();
      excuse(copy, word_bank, word, 1000, 0);
      flip_stored(copy, word_bank, word, $urandom_range(word_bits(word) - 1));
      repeat (2 * SWEEP_BOUND) tick();
      if (copy_word(copy, word_bank, word) == model[word_bank][word])
        error("sweep repaired a word while the hold was set");
      hold_copies = '0;
      excuse(copy, word_bank, word, SWEEP_BOUND + 2, 1);
      settle(SWEEP_BOUND + 4);
      write_word(word_bank, word, random_data());
      read_word(word_bank, word);
      finish_case("hold_refuses_writes_and_sweep");
      finish_edge_rule("hold_no_change_at_hold_edge");
    end

    // Bunch resets alone keep every word, and a write in the first cycle after
    // the release is taken.
    for (int k = 0; k < 12; k++) begin
      automatic int word_bank = $urandom_range(1), word = $urandom_range(WORDS - 1);
      bunch_reset(RESET_CYCLES + k % 3, k % 2);
      write_word(word_bank, word, random_data());
      read_word(word_bank, word);
    end
    read_all();
    finish_case("bunch_reset_keeps_words_first_write_taken");
    finish_edge_rule("bunch_reset_no_change_at_reset_edge");

    // power-on reset in the middle of a write clears every word
    begin
      automatic int word_bank = $urandom_range(1), word = $urandom_range(WORDS - 1);
      drive_all(1, word_bank, word, random_data());
      repeat (2) tick();
      power_on();
      snapshot();
      read_all();
      for (int copy = 0; copy < 3; copy++)
        for (int check_bank = 0; check_bank < 2; check_bank++)
          for (int check_word = 0; check_word < WORDS; check_word++)
            if (copy_word(copy, check_bank, check_word) != '0)
              error($sformatf("copy %0d bank %0d word %0d not cleared", copy, check_bank, check_word));
      finish_case("power_on_reset_mid_write_clears_every_word");
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "coefficient bank tests failed");
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL %s_timeout", unit_name());
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "coefficient bank testbench timed out");
  end

endmodule
