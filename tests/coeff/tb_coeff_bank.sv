// Coefficient bank of one datapath unit, driven copy by copy as the register bank drives it
`timescale 1ns/1ps

module tb_coeff_bank #(
  parameter int UNIT = 1
);

  // words of each unit's bank
  localparam int WORDS  = UNIT == 0 ? 1 : UNIT == 1 ? 18 : UNIT == 2 ? 16 : 24;
  localparam int PLACES = 2 * WORDS;

  // bounds in bunch cycles
  localparam int SYNC_CYCLES    = 2;
  localparam int REFUSE_BOUND   = SYNC_CYCLES + 1;
  localparam int WRITE_BOUND    = SYNC_CYCLES + 1 + 3 * PLACES;
  localparam int READ_BOUND     = SYNC_CYCLES + 1 + PLACES + 2;
  localparam int RING_BOUND     = PLACES + 3;
  localparam int CACHE_BOUND    = PLACES;
  localparam int PHASE_BOUND    = 2;
  localparam int QUIET_CYCLES   = PLACES + 16;
  localparam int RELEASE_CYCLES = SYNC_CYCLES + 1;
  localparam int RESET_CYCLES   = 3;

  // A copy that slipped a place is healed by the sweep, but the reads in the
  // few cycles in which its phase or its shift history still differ are not
  // written back, so those places wait for the second pass.
  localparam int SLIP_BOUND = 2 * PLACES + 3;

  localparam int RING  = 0;
  localparam int CACHE = 1;

  function automatic string unit_name();
    case (UNIT)
      0:       return "front_end";
      1:       return "filter";
      2:       return "equalizer";
      default: return "synthesizer";
    endcase
  endfunction

  function automatic string view_name(input int view);
    return view == RING ? "ring" : "cache";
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
    .words,
    .repair()
  );

  `define RING_PLACES(copy)       dut.copy.ring
  `define CACHE_WORD(copy, place) dut.copy.cache[place].word
  `define PHASE_COUNT(copy)       dut.phase.copy.count
  `define PHASES                  dut.phase_copies
  `define SWEEP_READ(copy)        dut.copy.read
  `define SWEEP_VOTE(copy)        dut.copy.reads_seen
  `define STOPPED(copy)           dut.copy.stopped
  `define SHIFTS                  dut.shift_copies
  `define WRITE_BACKS             dut.rewrite_copies
  `define SELECTED                dut.selected_copies
  `define REQUEST_SEEN(copy)      dut.copy.request_chain[1]

  // cache words, one generate block per place
  logic [2:0][PLACES-1:0][17:0] cache_view;
  event                         cache_flip;
  int                           cache_flip_copy, cache_flip_place;
  logic [17:0]                  cache_flip_mask;

  for (genvar place = 0; place < PLACES; place++) begin : cache_access
    assign cache_view[0][place] = 18'(`CACHE_WORD(copy_a, place));
    assign cache_view[1][place] = 18'(`CACHE_WORD(copy_b, place));
    assign cache_view[2][place] = 18'(`CACHE_WORD(copy_c, place));

    always @(cache_flip)
      if (cache_flip_place == place)
        case (cache_flip_copy)
          0:       `CACHE_WORD(copy_a, place) = `CACHE_WORD(copy_a, place) ^ cache_flip_mask;
          1:       `CACHE_WORD(copy_b, place) = `CACHE_WORD(copy_b, place) ^ cache_flip_mask;
          default: `CACHE_WORD(copy_c, place) = `CACHE_WORD(copy_c, place) ^ cache_flip_mask;
        endcase
  end

  function automatic int phase_of(input int copy);
    return int'(`PHASES[copy]);
  endfunction

  // a copy's request toggle as it leaves that copy's synchronizer
  function automatic logic request_seen(input int copy);
    case (copy)
      0:       return `REQUEST_SEEN(copy_a);
      1:       return `REQUEST_SEEN(copy_b);
      default: return `REQUEST_SEEN(copy_c);
    endcase
  endfunction

  function automatic int voted_phase();
    int a = phase_of(0), b = phase_of(1), c = phase_of(2);
    return (a & b) | (a & c) | (b & c);
  endfunction

  // Word w of bank b is ring word 2w + b, held in place (2w + b - phase) mod PLACES.
  function automatic int ring_index(input int word_bank, input int word);
    return 2 * word + word_bank;
  endfunction

  function automatic int place_of(input int word_bank, input int word);
    return (ring_index(word_bank, word) - voted_phase() + PLACES) % PLACES;
  endfunction

  function automatic logic [17:0] ring_place(input int copy, input int place);
    case (copy)
      0:       return 18'(`RING_PLACES(copy_a)[place]);
      1:       return 18'(`RING_PLACES(copy_b)[place]);
      default: return 18'(`RING_PLACES(copy_c)[place]);
    endcase
  endfunction

  // A copy's stored word is named by its view: the ring word at the voted
  // phase, or the cache word that the bank select reads.
  function automatic logic [17:0] stored_word(input int copy, input int view, input int word_bank, input int word);
    if (view == RING) return ring_place(copy, place_of(word_bank, word));
    return cache_view[copy][ring_index(word_bank, word)];
  endfunction

  function automatic logic [17:0] vote(input logic [17:0] a, input logic [17:0] b, input logic [17:0] c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  function automatic logic [17:0] voted_word(input int view, input int word_bank, input int word);
    return vote(stored_word(0, view, word_bank, word), stored_word(1, view, word_bank, word),
                stored_word(2, view, word_bank, word));
  endfunction

  // results
  int passed = 0, failed = 0;
  int case_errors = 0, output_compares = 0;
  int edge_count = 0;

  function automatic void error(input string message);
    case_errors++;
    if (case_errors <= 8) $display("  at %0t: %s", $time, message);
  endfunction

  // A copy must change no ring word in a cycle that it starts with its
  // registered reset or its synchronized hold high, and its cache may then
  // only load the ring. This rule is counted apart, so that the cases that
  // assert a reset or a hold give it a line of its own.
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
  // separately in each copy's ring and cache, in the two votes (6 and 7) and
  // in the voted words (8), but never the old one again once the new one has
  // been seen.
  logic [17:0] model [2][WORDS];
  int          flight_bank = -1, flight_word = -1;
  logic [17:0] flight_old, flight_new;
  bit          flight_new_seen [9];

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
    for (int who = 0; who < 9; who++) flight_new_seen[who] = 0;
  endtask

  task automatic end_flight(input bit taken);
    if (taken) model[flight_bank][flight_word] = flight_new;
    flight_bank = -1;
    flight_word = -1;
  endtask

  // Excuses. An excused word of one copy may differ from the model up to its
  // deadline edge. A clearing excuse ends at the first edge that shows the
  // word right, and that edge gives the repair time.
  int excuse_until [3][2][2][WORDS];
  bit excuse_clears [3][2][2][WORDS];
  int excused_from [3][2][2][WORDS];
  int last_repair = 0, slowest_repair = 0;

  function automatic void excuse(input int copy, input int view, input int word_bank, input int word,
                                 input int edges, input bit clears);
    excuse_until[copy][view][word_bank][word]  = edge_count + edges;
    excuse_clears[copy][view][word_bank][word] = clears;
    excused_from[copy][view][word_bank][word]  = edge_count;
  endfunction

  function automatic void excuse_copy(input int copy, input int ring_edges, input int cache_edges);
    for (int word_bank = 0; word_bank < 2; word_bank++)
      for (int word = 0; word < WORDS; word++) begin
        excuse(copy, RING, word_bank, word, ring_edges, 0);
        excuse(copy, CACHE, word_bank, word, cache_edges, 0);
      end
  endfunction

  function automatic bit excused(input int copy, input int view, input int word_bank, input int word);
    return excuse_until[copy][view][word_bank][word] >= edge_count;
  endfunction

  function automatic bit any_excuse();
    for (int copy = 0; copy < 3; copy++)
      for (int view = 0; view < 2; view++)
        for (int word_bank = 0; word_bank < 2; word_bank++)
          for (int word = 0; word < WORDS; word++)
            if (excused(copy, view, word_bank, word)) return 1;
    return 0;
  endfunction

  function automatic void clear_excuses();
    for (int copy = 0; copy < 3; copy++)
      for (int view = 0; view < 2; view++)
        for (int word_bank = 0; word_bank < 2; word_bank++)
          for (int word = 0; word < WORDS; word++) excuse_until[copy][view][word_bank][word] = -1;
  endfunction

  // Lock-step watch, on in the hold cases: equal shift enables and phases in
  // every cycle, no write-back, and a count of the cycles the rings stood.
  bit lockstep_on = 0;
  int stood_cycles = 0;

  // Model watch on the voted words, on in the stop register cases. The words
  // after an edge come from the bank sampled at the edge before.
  bit words_watch = 0;
  int watched_bank = -1;

  // Monitor, 0.5 ns after every edge. The snapshot of the stored words is
  // refreshed after each deposit, so it always holds the words that the edge
  // itself saw.
  logic [17:0] previous [3][2][2][WORDS];
  logic [WORDS-1:0][17:0] vote_stage, output_stage;
  int          output_valid = 0;
  int          acknowledges [3] = '{0, 0, 0};
  logic [2:0]  last_acknowledge = '0;
  bit          monitor_on = 0;

  function automatic void snapshot();
    for (int copy = 0; copy < 3; copy++)
      for (int view = 0; view < 2; view++)
        for (int word_bank = 0; word_bank < 2; word_bank++)
          for (int word = 0; word < WORDS; word++)
            previous[copy][view][word_bank][word] = stored_word(copy, view, word_bank, word);
  endfunction

  function automatic void check_lockstep();
    if (`SHIFTS != 3'b000 && `SHIFTS != 3'b111) error($sformatf("shift enables %03b differ", `SHIFTS));
    if (phase_of(0) != phase_of(1) || phase_of(0) != phase_of(2))
      error($sformatf("phases %0d, %0d, %0d differ", phase_of(0), phase_of(1), phase_of(2)));
    if (`WRITE_BACKS != 3'b000) error($sformatf("write-back in copies %03b", `WRITE_BACKS));
    if (`SHIFTS == 3'b000) stood_cycles++;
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

    if (lockstep_on) check_lockstep();

    // voted words, two cycles after the bank
    output_stage = vote_stage;
    for (int word = 0; word < WORDS; word++)
      vote_stage[word] = vote(previous[0][CACHE][bank_at_edge][word], previous[1][CACHE][bank_at_edge][word],
                              previous[2][CACHE][bank_at_edge][word]);
    if (reset_at_edge != '0) output_valid = 0;
    else if (output_valid < 2) output_valid++;
    else begin
      output_compares++;
      for (int word = 0; word < WORDS; word++)
        if ((words[word] & mask(word)) != (output_stage[word] & mask(word)))
          error($sformatf("voted word %0d is 0x%05h, expected 0x%05h", word, words[word] & mask(word),
                          output_stage[word] & mask(word)));
    end

    if (words_watch && watched_bank >= 0)
      for (int word = 0; word < WORDS; word++)
        if (!acceptable(8, watched_bank, word, words[word] & mask(word)))
          error($sformatf("voted word %0d is 0x%05h, model of bank %0d 0x%05h", word, words[word] & mask(word),
                          watched_bank, model[watched_bank][word]));
    watched_bank = words_watch ? int'(bank_at_edge) : -1;

    for (int word_bank = 0; word_bank < 2; word_bank++)
      for (int word = 0; word < WORDS; word++)
        for (int view = 0; view < 2; view++) begin
          if (!acceptable(6 + view, word_bank, word, voted_word(view, word_bank, word)))
            error($sformatf("%s vote of bank %0d word %0d is 0x%05h, model 0x%05h", view_name(view), word_bank,
                            word, voted_word(view, word_bank, word), model[word_bank][word]));

          for (int copy = 0; copy < 3; copy++) begin
            automatic logic [17:0] value = stored_word(copy, view, word_bank, word);
            automatic bit frozen = reset_edges[copy] >= 2 || hold_edges[copy] >= 3;
            automatic bit loaded = view == CACHE && value == previous[copy][RING][word_bank][word];

            if (frozen && !excused(copy, view, word_bank, word) && value != previous[copy][view][word_bank][word]
                && !loaded) begin
              edge_rule_errors++;
              if (edge_rule_errors <= 4)
                $display("  at %0t: copy %0d %s bank %0d word %0d changed to 0x%05h at an edge with its %s high",
                         $time, copy, view_name(view), word_bank, word, value,
                         reset_edges[copy] >= 2 ? "reset" : "hold");
            end

            if (excused(copy, view, word_bank, word)) begin
              if (excuse_clears[copy][view][word_bank][word] && acceptable(2 * copy + view, word_bank, word, value))
              begin
                last_repair = edge_count - excused_from[copy][view][word_bank][word];
                if (last_repair > slowest_repair) slowest_repair = last_repair;
                excuse_until[copy][view][word_bank][word] = -1;
              end
            end else if (!acceptable(2 * copy + view, word_bank, word, value)) begin
              error($sformatf("copy %0d %s bank %0d word %0d is 0x%05h, model 0x%05h", copy, view_name(view),
                              word_bank, word, value, model[word_bank][word]));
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

  // The bank of the sample in hand changes at random in every cycle, unless
  // a case holds it for a swap.
  bit bank_held = 0;

  always @(posedge clk_bunch) begin
    #1;
    if (!bank_held) bank = 1'($urandom_range(1));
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

  int slowest_answer = 0;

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
    if (waited > slowest_answer) slowest_answer = waited;
  endtask

  // Random data keeps bits above the stored width, so the mask is seen to act.
  function automatic logic [17:0] random_data();
    return 18'($urandom);
  endfunction

  function automatic logic [17:0] fresh_data(input int word_bank, input int word);
    logic [17:0] data = random_data();
    if ((data & mask(word)) == model[word_bank][word]) data ^= 18'd1;
    return data;
  endfunction

  task automatic write_word(input int word_bank, input int word, input logic [17:0] data,
                            input bit refusal = 0);
    logic [2:0] answered;
    start_flight(word_bank, word, data);
    #($urandom_range(0, 8000) * 1ps);
    drive_all(1, word_bank, word, data);
    await(3'b111, refusal ? REFUSE_BOUND : WRITE_BOUND, answered);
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
    #($urandom_range(0, 8000) * 1ps);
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

  // A copy whose stop register was upset is watched from the upset on. The
  // other copies never write back, and the copy's ring and then its cache
  // must equal the model within the given number of edges. A word in flight
  // counts as healed only with its new value, because a copy that refused the
  // write still holds the old one until the sweep brings it the new.
  int slip_copy = -1, slip_start = 0, ring_healed = -1, cache_healed = -1;
  int slowest_ring_heal = 0, slowest_cache_heal = 0, slips_shown = 0;

  function automatic bit copy_matches(input int copy, input int view);
    for (int word_bank = 0; word_bank < 2; word_bank++)
      for (int word = 0; word < WORDS; word++) begin
        automatic logic [17:0] value = stored_word(copy, view, word_bank, word);
        if (word_bank == flight_bank && word == flight_word) begin
          if (value != flight_new) return 0;
        end else if (value != model[word_bank][word]) return 0;
      end
    return 1;
  endfunction

  function automatic void start_slip(input int copy);
    slip_copy    = copy;
    slip_start   = edge_count;
    ring_healed  = -1;
    cache_healed = -1;
  endfunction

  function automatic void watch_slip();
    if (edge_count <= slip_start) return;
    if ((`WRITE_BACKS & ~(3'b001 << slip_copy)) != 3'b000)
      error($sformatf("write-back in copies %03b, but only copy %0d slipped", `WRITE_BACKS, slip_copy));
    if (ring_healed < 0 && copy_matches(slip_copy, RING)) ring_healed = edge_count - slip_start;
    if (ring_healed >= 0 && cache_healed < 0 && copy_matches(slip_copy, RING) && copy_matches(slip_copy, CACHE))
      cache_healed = edge_count - slip_start;
  endfunction

  task automatic follow_slip(input int ring_bound, input int cache_bound);
    if (ring_healed < 0 && !copy_matches(slip_copy, RING)) slips_shown++;
    while (cache_healed < 0 && edge_count - slip_start <= cache_bound) begin
      watch_slip();
      if (cache_healed < 0) tick();
    end

    if (ring_healed < 0)
      error($sformatf("copy %0d ring not healed %0d cycles after the slip", slip_copy, edge_count - slip_start));
    else if (ring_healed > ring_bound)
      error($sformatf("copy %0d ring healed %0d cycles after the slip, bound %0d", slip_copy, ring_healed,
                      ring_bound));
    if (ring_healed > slowest_ring_heal) slowest_ring_heal = ring_healed;
    if (cache_healed < 0)
      error($sformatf("copy %0d cache not healed %0d cycles after the slip, bound %0d", slip_copy,
                      edge_count - slip_start, cache_bound));
    if (cache_healed > slowest_cache_heal) slowest_cache_heal = cache_healed;
    slip_copy = -1;
    clear_excuses();
  endtask

  // upsets, deposited into one copy
  task automatic flip_ring(input int copy, input int place, input int position);
    case (copy)
      0:       `RING_PLACES(copy_a)[place][position] = ~`RING_PLACES(copy_a)[place][position];
      1:       `RING_PLACES(copy_b)[place][position] = ~`RING_PLACES(copy_b)[place][position];
      default: `RING_PLACES(copy_c)[place][position] = ~`RING_PLACES(copy_c)[place][position];
    endcase
    snapshot();
  endtask

  task automatic flip_ring_word(input int copy, input int word_bank, input int word, input int position);
    flip_ring(copy, place_of(word_bank, word), position);
  endtask

  task automatic flip_cache(input int copy, input int word_bank, input int word, input int position);
    cache_flip_copy  = copy;
    cache_flip_place = ring_index(word_bank, word);
    cache_flip_mask  = 18'(1) << position;
    -> cache_flip;
    #0.001;
    snapshot();
  endtask

  task automatic flip_phase(input int copy);
    case (copy)
      0:       `PHASE_COUNT(copy_a) ^= 1 << $urandom_range($bits(`PHASE_COUNT(copy_a)) - 1);
      1:       `PHASE_COUNT(copy_b) ^= 1 << $urandom_range($bits(`PHASE_COUNT(copy_b)) - 1);
      default: `PHASE_COUNT(copy_c) ^= 1 << $urandom_range($bits(`PHASE_COUNT(copy_c)) - 1);
    endcase
  endtask

  task automatic flip_read(input int copy);
    case (copy)
      0:       `SWEEP_READ(copy_a) ^= 1 << $urandom_range($bits(`SWEEP_READ(copy_a)) - 1);
      1:       `SWEEP_READ(copy_b) ^= 1 << $urandom_range($bits(`SWEEP_READ(copy_b)) - 1);
      default: `SWEEP_READ(copy_c) ^= 1 << $urandom_range($bits(`SWEEP_READ(copy_c)) - 1);
    endcase
  endtask

  task automatic flip_vote(input int copy);
    case (copy)
      0:       `SWEEP_VOTE(copy_a) ^= 1 << $urandom_range($bits(`SWEEP_VOTE(copy_a)) - 1);
      1:       `SWEEP_VOTE(copy_b) ^= 1 << $urandom_range($bits(`SWEEP_VOTE(copy_b)) - 1);
      default: `SWEEP_VOTE(copy_c) ^= 1 << $urandom_range($bits(`SWEEP_VOTE(copy_c)) - 1);
    endcase
  endtask

  task automatic flip_stopped(input int copy);
    case (copy)
      0:       `STOPPED(copy_a) = ~`STOPPED(copy_a);
      1:       `STOPPED(copy_b) = ~`STOPPED(copy_b);
      default: `STOPPED(copy_c) = ~`STOPPED(copy_c);
    endcase
  endtask

  // Flip one ring bit, measure the repair and hold it to the ring bound. The
  // same copy's cache may load the wrong word before the repair, and then has
  // until the next load after it.
  task automatic ring_upset(input int copy, input int word_bank, input int word);
    excuse(copy, RING, word_bank, word, RING_BOUND, 1);
    excuse(copy, CACHE, word_bank, word, RING_BOUND + CACHE_BOUND, 0);
    flip_ring_word(copy, word_bank, word, $urandom_range(word_bits(word) - 1));
  endtask

  task automatic upset_and_repair(input int copy, input int word_bank, input int word);
    inside_cycle();
    ring_upset(copy, word_bank, word);
    settle(RING_BOUND + CACHE_BOUND + 2);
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

  function automatic bit all_clear();
    for (int copy = 0; copy < 3; copy++)
      for (int view = 0; view < 2; view++)
        for (int word_bank = 0; word_bank < 2; word_bank++)
          for (int word = 0; word < WORDS; word++)
            if (stored_word(copy, view, word_bank, word) != '0) return 0;
    return 1;
  endfunction

  // Wait until the phase names the ring word just before the one given, so
  // that copies latching a request in the next cycle find it at the head
  // three edges on.
  task automatic align_to(input int word_bank, input int word);
    while (voted_phase() != (ring_index(word_bank, word) + 3 * PLACES - 3) % PLACES) tick();
  endtask

  // One write with copy `late` driven a cycle after the other two, so its
  // synchronizer resolves a cycle later. The voted done is the second answer,
  // and at that edge every cache must already hold the word. With `swap` the
  // bank changes to the written one in the next cycle, and every copy's
  // selection and then the voted words must give the new word.
  int late_misses = 0;

  task automatic late_write(input int late, input int word_bank, input int word, input logic [17:0] data,
                            input bit aligned, input bit swap, input bit stop_at_done,
                            output logic [2:0] answered_at_done);
    automatic logic [17:0] value = data & mask(word);
    automatic logic [2:0] answered = '0;
    automatic int waited = 0;
    automatic bit voted = 0;

    start_flight(word_bank, word, data);
    if (aligned) align_to(word_bank, word);
    else inside_cycle();
    for (int copy = 0; copy < 3; copy++)
      if (copy != late) drive(copy, 1, word_bank, word, data);
    tick();
    drive(late, 1, word_bank, word, data);

    forever begin
      for (int copy = 0; copy < 3; copy++)
        if (acknowledge_toggle[copy] == request_toggle[copy]) answered[copy] = 1;

      if (!voted && $countones(answered) >= 2) begin
        voted = 1;
        answered_at_done = answered;
        if (aligned && answered[late]) late_misses++;
        for (int copy = 0; copy < 3; copy++) begin
          if (stored_word(copy, CACHE, word_bank, word) != value)
            error($sformatf("copy %0d cache holds 0x%05h at the voted done, written 0x%05h", copy,
                            stored_word(copy, CACHE, word_bank, word), value));
          if (stored_word(copy, RING, word_bank, word) != value)
            error($sformatf("copy %0d ring holds 0x%05h at the voted done, written 0x%05h", copy,
                            stored_word(copy, RING, word_bank, word), value));
        end

        if (swap) begin
          bank_held = 1;
          bank = 1'(word_bank);
          #0.1;
          for (int copy = 0; copy < 3; copy++)
            if ((`SELECTED[copy][word] & mask(word)) != value)
              error($sformatf("copy %0d selects 0x%05h in the cycle after the voted done, written 0x%05h", copy,
                              `SELECTED[copy][word] & mask(word), value));
          tick();
          tick();
          waited += 2;
          if ((words[word] & mask(word)) != value)
            error($sformatf("voted word %0d is 0x%05h two cycles after the swap, written 0x%05h", word,
                            words[word] & mask(word), value));
          bank_held = 0;
          continue;
        end

        if (stop_at_done) begin
          end_flight(1);
          return;
        end
      end

      if (answered == 3'b111 || waited > WRITE_BOUND + 1) break;
      tick();
      waited++;
    end

    if (!voted) answered_at_done = answered;
    for (int copy = 0; copy < 3; copy++)
      if (!answered[copy]) error($sformatf("copy %0d gave no answer to a late write", copy));
      else if (refused[copy]) error($sformatf("copy %0d refused a late write", copy));
    tick();
    end_flight(1);
  endtask

  // write stream, run beside the main sequence
  bit stream_on = 0, stream_busy = 0;
  int stream_bank, stream_word, stream_writes;

  initial forever begin
    wait (stream_on);
    stream_busy = 1;
    write_word(stream_bank, stream_word, random_data());
    stream_writes++;
    stream_busy = 0;
  end

  int seed = 1;

  initial begin
    bit random_start = 0;
    logic [2:0] answered;

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("unit %s, %0d words, %0d places, seed %0d", unit_name(), WORDS, PLACES, seed);
    clear_excuses();

    // power-on reset from random flip-flops
    #1;
    if (!all_clear()) random_start = 1;
    if (!random_start) error("ring and cache start at zero, so the power-on clear is not shown");
    power_on();
    snapshot();
    monitor_on = 1;
    if (!all_clear()) error("power-on reset left a ring or cache word set");
    read_all();
    repeat (4) tick();
    finish_case("power_on_clears_every_word");

    // every word of both banks, random order
    begin
      int order[$];
      for (int index = 0; index < 2 * WORDS; index++) order.push_back(index);
      slowest_answer = 0;
      order.shuffle();
      foreach (order[k]) write_word(order[k] / WORDS, order[k] % WORDS, random_data());
      $display("  slowest write %0d cycles after the toggle, bound %0d", slowest_answer, WRITE_BOUND);
      slowest_answer = 0;
      order.shuffle();
      foreach (order[k]) read_word(order[k] / WORDS, order[k] % WORDS);
      $display("  slowest read %0d cycles after the toggle, bound %0d", slowest_answer, READ_BOUND);
      foreach (order[k]) begin
        write_word(order[k] / WORDS, order[k] % WORDS, random_data());
        read_word(order[k] / WORDS, order[k] % WORDS);
      end
      finish_case("write_read_every_word_both_banks");
    end

    // idle, with the bank select changing every cycle
    repeat (400) tick();
    finish_case("voted_words_follow_bank_two_cycles_later");

    // one ring bit of every word of every copy, at a random moment
    slowest_repair = 0;
    for (int copy = 0; copy < 3; copy++)
      for (int word_bank = 0; word_bank < 2; word_bank++)
        for (int word = 0; word < WORDS; word++) upset_and_repair(copy, word_bank, word);
    $display("  slowest ring repair %0d cycles, bound %0d", slowest_repair, RING_BOUND);
    finish_case("ring_word_upset_repaired_by_sweep");

    // The flip lands just after the word has left the head, which is the
    // slowest phase, so the repair takes the whole bound.
    slowest_repair = 0;
    for (int k = 0; k < 24; k++) begin
      automatic int copy = $urandom_range(2), word_bank = $urandom_range(1), word = $urandom_range(WORDS - 1);
      while (place_of(word_bank, word) != PLACES - 1) tick();
      inside_cycle();
      ring_upset(copy, word_bank, word);
      settle(RING_BOUND + CACHE_BOUND + 2);
    end
    $display("  slowest ring repair after the head %0d cycles, bound %0d", slowest_repair, RING_BOUND);
    finish_case("ring_word_upset_slowest_phase");

    // one bit of every cache word of every copy, reloaded from the ring
    slowest_repair = 0;
    for (int copy = 0; copy < 3; copy++)
      for (int word_bank = 0; word_bank < 2; word_bank++)
        for (int word = 0; word < WORDS; word++) begin
          inside_cycle();
          excuse(copy, CACHE, word_bank, word, CACHE_BOUND, 1);
          flip_cache(copy, word_bank, word, $urandom_range(word_bits(word) - 1));
          settle(CACHE_BOUND + 2);
        end
    $display("  slowest cache reload %0d cycles, bound %0d", slowest_repair, CACHE_BOUND);
    finish_case("cache_word_upset_reloaded");

    // an upset copy answers a read with the vote
    for (int k = 0; k < 24; k++) begin
      automatic int copy = $urandom_range(2), word_bank = $urandom_range(1), word = $urandom_range(WORDS - 1);
      inside_cycle();
      ring_upset(copy, word_bank, word);
      tick();
      read_word(word_bank, word);
      settle(RING_BOUND + CACHE_BOUND + 2);
    end
    finish_case("read_of_upset_word_returns_vote");

    // One phase copy is flipped. The counter repairs it from the registered
    // vote, no ring word may change, and a cache that loaded at the wrong
    // phase is right again at the next load.
    for (int k = 0; k < 40; k++) begin
      automatic int copy = $urandom_range(2);
      inside_cycle();
      for (int word_bank = 0; word_bank < 2; word_bank++)
        for (int word = 0; word < WORDS; word++) excuse(copy, CACHE, word_bank, word, PHASE_BOUND + CACHE_BOUND, 0);
      flip_phase(copy);
      repeat (PHASE_BOUND) tick();
      if (phase_of(0) != phase_of(1) || phase_of(0) != phase_of(2))
        error($sformatf("phases %0d, %0d, %0d still differ", phase_of(0), phase_of(1), phase_of(2)));
      settle(PHASE_BOUND + CACHE_BOUND + 2);
      if (k % 4 == 0) upset_and_repair($urandom_range(2), $urandom_range(1), $urandom_range(WORDS - 1));
    end
    finish_case("phase_copy_upset_repaired");

    // The read or vote register of one copy is flipped. That copy may rewrite
    // its own word with a wrong vote, which the next pass repairs, but the
    // other copies and the voted words never change.
    for (int kind = 0; kind < 2; kind++) begin
      for (int k = 0; k < 40; k++) begin
        automatic int copy = $urandom_range(2);
        inside_cycle();
        excuse_copy(copy, 2 * RING_BOUND, 2 * RING_BOUND + CACHE_BOUND);
        if (kind == 0) flip_read(copy);
        else           flip_vote(copy);
        repeat ($urandom_range(1, 4)) tick();
        settle(2 * RING_BOUND + CACHE_BOUND + 2);
      end
      finish_case(kind == 0 ? "sweep_read_register_upset" : "sweep_vote_register_upset");
    end

    // A write that reaches one copy while the others take it up to 12 cycles
    // later must not be undone by the sweep in the meantime.
    for (int k = 0; k < 60; k++) begin
      automatic int word_bank = $urandom_range(1), word = $urandom_range(WORDS - 1);
      automatic int first = $urandom_range(2);
      automatic int late = 1 + k % 12;
      automatic logic [17:0] data = fresh_data(word_bank, word);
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
      repeat (QUIET_CYCLES + RING_BOUND) tick();
    end
    finish_case("write_in_one_copy_not_undone_by_sweep");

    // One copy's toggle resolves a cycle after the others. Aligned to the
    // phase, that copy misses the head and takes the write a ring turn
    // later, and still every cache holds the word at the voted done.
    late_misses = 0;
    for (int k = 0; k < 36; k++) begin
      automatic int word_bank = $urandom_range(1), word = $urandom_range(WORDS - 1);
      late_write(k % 3, word_bank, word, fresh_data(word_bank, word), k % 4 != 3, 0, 0, answered);
      read_word(word_bank, word);
    end
    if (late_misses != 0) error($sformatf("late copy answered by the voted done in %0d aligned writes", late_misses));
    finish_case("late_copy_write_done_after_every_cache_holds_it");

    // swap in the first cycle after the voted done
    for (int k = 0; k < 36; k++) begin
      automatic int word_bank = $urandom_range(1), word = $urandom_range(WORDS - 1);
      late_write($urandom_range(2), word_bank, word, fresh_data(word_bank, word), k % 3 != 2, 1, 0, answered);
    end
    finish_case("swap_after_voted_done_selects_new_word");

    // The next request is driven right after the voted done, while the late
    // copy's answer is still owed. What that copy does is decided by its own
    // state in the cycle in which the new toggle leaves its synchronizer. Still
    // busy then, it drops the write and answers it refused with the old
    // toggle, then executes the new request. Already answered, it answered
    // done at its second cache load after the take, a ring turn after the
    // voted done, with the written word in its ring and cache, and then it
    // executes the new request. Both paths are checked to the cycle.
    begin
      automatic int busy_trials = 0, answered_trials = 0;
      for (int k = 0; k < 24; k++) begin
        automatic int late = k % 3, word_bank = $urandom_range(1), word = $urandom_range(WORDS - 1);
        automatic logic [17:0] value;
        automatic int next_bank = $urandom_range(1), next_word = $urandom_range(WORDS - 1);
        automatic bit next_write = k % 2;
        automatic logic [17:0] next_data;
        automatic logic old_toggle, last;
        automatic int changes = 0, waited = 0, reached = -1;
        automatic bit busy_then = 0;

        value = fresh_data(word_bank, word) & mask(word);
        late_write(late, word_bank, word, value, 1, 0, 1, answered);
        if (answered[late]) begin
          error($sformatf("copy %0d was not busy at the voted done", late));
          await(3'b111, WRITE_BOUND, answered);
        end
        old_toggle = request_toggle[late];
        last       = acknowledge_toggle[late];

        if (next_write) begin
          if (next_bank == word_bank && next_word == word) next_word = (word + 1) % WORDS;
          if (next_bank == word_bank && next_word == word) next_bank ^= 1;
          next_data = fresh_data(next_bank, next_word);
          start_flight(next_bank, next_word, next_data);
          drive_all(1, next_bank, next_word, next_data);
        end else begin
          next_bank = word_bank;
          next_word = word;
          drive_all(0, next_bank, next_word, random_data());
        end

        while (changes < 2 && waited <= WRITE_BOUND + REFUSE_BOUND) begin
          tick();
          waited++;

          // the cycle in which the new toggle reaches the copy
          if (reached < 0 && request_seen(late) == request_toggle[late]) begin
            reached   = waited;
            busy_then = acknowledge_toggle[late] != old_toggle;
            if (busy_then) busy_trials++;
            else answered_trials++;
            if (reached != SYNC_CYCLES)
              error($sformatf("copy %0d saw the next toggle %0d cycles after it changed, synchronizer %0d", late,
                              reached, SYNC_CYCLES));
          end

          if (acknowledge_toggle[late] != last) begin
            last = acknowledge_toggle[late];
            changes++;
            if (changes == 1) begin
              if (last != old_toggle)
                error($sformatf("copy %0d answered the old write %s with toggle %0b, old toggle %0b", late,
                                refused[late] ? "refused" : "done", last, old_toggle));
              if (refused[late]) begin
                // busy path: the drop comes in the cycle after the toggle reached the copy
                if (reached < 0 || !busy_then)
                  error($sformatf("copy %0d refused the old write %0d cycles after the next toggle, before it saw that toggle busy",
                                  late, waited));
                else if (waited != reached + 1 || waited > REFUSE_BOUND)
                  error($sformatf("copy %0d dropped the old write %0d cycles after the next toggle, expected %0d, bound %0d",
                                  late, waited, reached + 1, REFUSE_BOUND));
              end else begin
                // answered path: done at its own second load, no later than the toggle reached it
                if (reached >= 0 && busy_then)
                  error($sformatf("copy %0d answered the old write done %0d cycles after the next toggle, although it was busy when the toggle reached it %0d cycles after",
                                  late, waited, reached));
                if (waited != PLACES)
                  error($sformatf("copy %0d answered the old write done %0d cycles after the voted done, expected at its second load %0d cycles after",
                                  late, waited, PLACES));
                for (int view = 0; view < 2; view++)
                  if (stored_word(late, view, word_bank, word) != value)
                    error($sformatf("copy %0d answered the old write done with 0x%05h in its %s, written 0x%05h", late,
                                    stored_word(late, view, word_bank, word), view_name(view), value));
              end
            end else begin
              if (last != request_toggle[late] || refused[late])
                error($sformatf("copy %0d answered the new request %s with toggle %0b", late,
                                refused[late] ? "refused" : "done", last));
              if (!next_write && (read_data[late] & mask(word)) != value)
                error($sformatf("copy %0d read 0x%05h after the old write, written 0x%05h", late,
                                read_data[late] & mask(word), value));
            end
          end
        end
        if (reached < 0) error($sformatf("copy %0d never saw the next toggle", late));
        if (changes < 2) error($sformatf("copy %0d gave %0d answers after the next toggle, expected 2", late, changes));

        await(3'b111, WRITE_BOUND, answered);
        for (int copy = 0; copy < 3; copy++)
          if (!answered[copy] || refused[copy])
            error($sformatf("copy %0d %s the request after the old write", copy,
                            answered[copy] ? "refused" : "did not answer"));
          else if (!next_write && (read_data[copy] & mask(word)) != value)
            error($sformatf("copy %0d read 0x%05h, written 0x%05h", copy, read_data[copy] & mask(word), value));
        if (stored_word(late, RING, word_bank, word) != value)
          error($sformatf("copy %0d lost the write it dropped the answer to", late));
        tick();
        if (next_write) end_flight(1);
        read_word(word_bank, word);
      end
      $display("  late copy busy when the next toggle reached it in %0d of 24 trials (refused, then the new request), already answered in %0d (done, then the new request)",
               busy_trials, answered_trials);
      if (PLACES > SYNC_CYCLES) begin
        if (busy_trials != 24)
          error($sformatf("the late copy was busy in %0d of 24 trials, its second load comes %0d cycles after the voted done and the next toggle %0d",
                          busy_trials, PLACES, SYNC_CYCLES));
      end else begin
        if (answered_trials != 24)
          error($sformatf("the late copy had answered in %0d of 24 trials, its second load comes %0d cycles after the voted done and the next toggle %0d",
                          answered_trials, PLACES, SYNC_CYCLES));
        $display("SKIP %s_next_toggle_while_copy_busy_refused (%0d places: the late copy answers done at its second cache load %0d cycles after the voted done, by the edge at which the next toggle leaves its %0d-flop synchronizer, so it is never busy then)",
                 unit_name(), PLACES, PLACES, SYNC_CYCLES);
      end
    end
    finish_case("next_toggle_while_copy_busy");

    // Word indices of WORDS and above are refused at once and change nothing.
    for (int k = 0; k < 24; k++) begin
      automatic int word = k == 0 ? WORDS : k == 1 ? 31 : $urandom_range(WORDS, 31);
      inside_cycle();
      drive_all(k % 2, $urandom_range(1), word, random_data());
      await(3'b111, REFUSE_BOUND, answered);
      if (answered != 3'b111 || refused != 3'b111)
        error($sformatf("word %0d answered by %03b, refused by %03b within %0d cycles", word, answered, refused,
                        REFUSE_BOUND));
      if (answered != 3'b111) balance("after an out-of-range word");
      tick();
    end
    begin
      automatic int word_bank = $urandom_range(1), word = $urandom_range(WORDS - 1);
      write_word(word_bank, word, random_data());
      read_word(word_bank, word);
    end
    finish_case("word_index_out_of_range_refused");

    // Back-to-back writes to one word keep that word's quiet window running,
    // and upsets in other words must still be repaired within the ring bound.
    begin
      stream_bank    = $urandom_range(1);
      stream_word    = $urandom_range(WORDS - 1);
      stream_writes  = 0;
      slowest_repair = 0;
      stream_on      = 1;
      for (int k = 0; k < 24; k++) begin
        automatic int copy = $urandom_range(2), word_bank, word;
        do begin
          word_bank = $urandom_range(1);
          word      = $urandom_range(WORDS - 1);
        end while (WORDS > 1 && word == stream_word);
        if (WORDS == 1) word_bank = 1 - stream_bank;
        repeat ($urandom_range(0, PLACES)) tick();
        inside_cycle();
        ring_upset(copy, word_bank, word);
        repeat (RING_BOUND + CACHE_BOUND + 2) tick();
      end
      stream_on = 0;
      wait (!stream_busy);
      $display("  %0d writes to one word, slowest repair elsewhere %0d cycles, bound %0d", stream_writes,
               slowest_repair, RING_BOUND);
      if (stream_writes < 4) error($sformatf("only %0d writes in the stream", stream_writes));
      clear_excuses();
      read_all();
      finish_case("write_stream_does_not_stop_repair");
    end

    // One copy's hold synchronizer resolves a cycle late at the rise and at
    // the fall. The rings and phases stop and start together, they stand for
    // as many cycles as two holds are high, and nothing is written back.
    for (int k = 0; k < 24; k++) begin
      automatic int late_rise = $urandom_range(2), late_fall = $urandom_range(2);
      automatic int length = 4 + $urandom_range(PLACES + 8);
      automatic int stood_phase;
      inside_cycle();
      stood_cycles = 0;
      lockstep_on  = 1;
      hold_copies  = 3'b111 & ~(3'b001 << late_rise);
      tick();
      hold_copies = 3'b111;
      repeat (length - 1) tick();
      repeat (RELEASE_CYCLES) tick();
      stood_phase = voted_phase();
      hold_copies = 3'b001 << late_fall;
      tick();
      if (voted_phase() != stood_phase) error("phase moved while the hold was high");
      hold_copies = '0;
      repeat (RELEASE_CYCLES + PLACES) tick();
      lockstep_on = 0;
      if (stood_cycles != length + RELEASE_CYCLES)
        error($sformatf("rings stood %0d cycles for a hold voted high for %0d", stood_cycles,
                        length + RELEASE_CYCLES));
    end
    read_all();
    finish_case("hold_synchronizer_late_rings_stop_together");

    // An upset in one copy's stop register, in the cycle in which only two of
    // the synchronized holds are high, makes that copy shift once more or
    // once less than the others. Its phase is repaired, its ring is healed by
    // the sweep within two passes after the rings run again, its cache at the
    // next load, and the voted words never change.
    begin
      automatic int slowest_heal = 0;
      words_watch = 1;
      for (int k = 0; k < 16; k++) begin
        automatic int copy = $urandom_range(2), late = $urandom_range(2);
        automatic bit at_rise = k % 2 == 0;
        automatic int healed = -1;
        tick();
        if (at_rise) begin
          hold_copies = 3'b111 & ~(3'b001 << late);
          tick();
          hold_copies = 3'b111;
          tick();
          tick();
          excuse_copy(copy, 1000, 1000);
          flip_stopped(copy);
          #0.1;
          if (`SHIFTS[copy] == `SHIFTS[(copy + 1) % 3]) error("stop register upset did not slip the copy");
          repeat (4 + $urandom_range(PLACES)) tick();
          hold_copies = '0;
          repeat (RELEASE_CYCLES) tick();
        end else begin
          hold_copies = 3'b111;
          repeat (RELEASE_CYCLES + 4) tick();
          hold_copies = 3'b001 << late;
          tick();
          hold_copies = '0;
          tick();
          tick();
          excuse_copy(copy, 1000, 1000);
          flip_stopped(copy);
          #0.1;
          if (`SHIFTS[copy] == `SHIFTS[(copy + 1) % 3]) error("stop register upset did not slip the copy");
        end

        excuse_copy(copy, SLIP_BOUND, SLIP_BOUND + CACHE_BOUND);
        for (int waited = 1; waited <= SLIP_BOUND + CACHE_BOUND + 2 && healed < 0; waited++) begin
          automatic bit right = 1;
          tick();
          if (waited == PHASE_BOUND + 1 && (phase_of(0) != phase_of(1) || phase_of(0) != phase_of(2)))
            error($sformatf("phases %0d, %0d, %0d differ after the slip", phase_of(0), phase_of(1), phase_of(2)));
          for (int view = 0; view < 2; view++)
            for (int word_bank = 0; word_bank < 2; word_bank++)
              for (int word = 0; word < WORDS; word++)
                if (stored_word(copy, view, word_bank, word) != model[word_bank][word]) right = 0;
          if (right) healed = waited;
        end
        if (healed < 0) error($sformatf("copy %0d not healed %0d cycles after the slip", copy,
                                        SLIP_BOUND + CACHE_BOUND + 2));
        else if (healed > slowest_heal) slowest_heal = healed;
        settle(SLIP_BOUND + CACHE_BOUND + 2);
      end
      $display("  slowest heal of a slipped copy %0d cycles after the rings ran again, ring and cache bound %0d",
               slowest_heal, SLIP_BOUND + CACHE_BOUND);
      read_all();
      words_watch = 0;
      finish_case("registered_hold_upset_slip_healed");
    end

    // The stop register of one copy is set at a random moment while the rings
    // run. That copy's ring and phase stand for one cycle while the others
    // shift, its phase is back in step two cycles later, the sweep heals its
    // ring within the slip bound and the next load its cache, and the voted
    // words never change.
    begin
      automatic logic [17:0] kept_ring [PLACES];
      words_watch        = 1;
      slowest_ring_heal  = 0;
      slowest_cache_heal = 0;
      slips_shown        = 0;
      for (int k = 0; k < 48; k++) begin
        automatic int copy = $urandom_range(2), stood_phase, next_phase;
        repeat ($urandom_range(2 * PLACES)) tick();
        inside_cycle();
        for (int place = 0; place < PLACES; place++) kept_ring[place] = ring_place(copy, place);
        stood_phase = phase_of(copy);
        next_phase  = (phase_of((copy + 1) % 3) + 1) % PLACES;
        excuse_copy(copy, 4000, 4000);
        flip_stopped(copy);
        start_slip(copy);
        #0.1;
        if (`SHIFTS != (3'b111 & ~(3'b001 << copy)))
          error($sformatf("shift enables %03b after the stop register of copy %0d was set", `SHIFTS, copy));

        tick();
        if (`SHIFTS != 3'b111) error($sformatf("shift enables %03b a cycle after the upset", `SHIFTS));
        if (phase_of(copy) != stood_phase)
          error($sformatf("copy %0d phase went from %0d to %0d in the cycle it stood", copy, stood_phase,
                          phase_of(copy)));
        if (phase_of((copy + 1) % 3) != next_phase || phase_of((copy + 2) % 3) != next_phase)
          error($sformatf("phases %0d, %0d, %0d, the copies that did not slip should be at %0d", phase_of(0),
                          phase_of(1), phase_of(2), next_phase));
        for (int place = 0; place < PLACES; place++)
          if (ring_place(copy, place) != kept_ring[place])
            error($sformatf("copy %0d ring place %0d changed in the cycle it stood", copy, place));

        repeat (PHASE_BOUND) tick();
        if (phase_of(0) != phase_of(1) || phase_of(0) != phase_of(2))
          error($sformatf("phases %0d, %0d, %0d differ %0d cycles after the upset", phase_of(0), phase_of(1),
                          phase_of(2), PHASE_BOUND + 1));
        follow_slip(SLIP_BOUND + 1, SLIP_BOUND + CACHE_BOUND + 2);
        if (k % 8 == 7) read_word($urandom_range(1), $urandom_range(WORDS - 1));
      end
      $display("  slip shown in %0d of 48 rings, slowest heal %0d cycles (ring, bound %0d) and %0d (cache, bound %0d)",
               slips_shown, slowest_ring_heal, SLIP_BOUND + 1, slowest_cache_heal, SLIP_BOUND + CACHE_BOUND + 2);
      if (slips_shown == 0) error("no slip ever showed in a ring, so the heal was not seen");
      read_all();
      words_watch = 0;
      finish_case("stop_register_upset_while_running_slip_healed");
    end

    // The stop register of one copy is cleared while the hold stands, so that
    // copy alone shifts once, and its phase is repaired while the rings still
    // stand. The hold rises and falls with a random copy a cycle late. Once
    // the rings run again the sweep heals the copy as after any slip.
    begin
      automatic logic [17:0] kept_ring [PLACES];
      words_watch        = 1;
      slowest_ring_heal  = 0;
      slowest_cache_heal = 0;
      slips_shown        = 0;
      for (int k = 0; k < 24; k++) begin
        automatic int copy = $urandom_range(2), late_rise = $urandom_range(2), late_fall = $urandom_range(2);
        automatic int stood_phase;
        inside_cycle();
        hold_copies = 3'b111 & ~(3'b001 << late_rise);
        tick();
        hold_copies = 3'b111;
        repeat (RELEASE_CYCLES + $urandom_range(PLACES)) tick();
        if (`SHIFTS != 3'b000) error($sformatf("shift enables %03b with the hold high", `SHIFTS));

        inside_cycle();
        for (int place = 0; place < PLACES; place++) kept_ring[place] = ring_place(copy, place);
        stood_phase = voted_phase();
        excuse_copy(copy, 4000, 4000);
        flip_stopped(copy);
        #0.1;
        if (`SHIFTS != 3'b001 << copy)
          error($sformatf("shift enables %03b after the stop register of copy %0d was cleared", `SHIFTS, copy));

        tick();
        if (`SHIFTS != 3'b000) error($sformatf("shift enables %03b a cycle after the upset", `SHIFTS));
        if (phase_of(copy) != (stood_phase + 1) % PLACES)
          error($sformatf("copy %0d phase %0d after it shifted alone from %0d", copy, phase_of(copy), stood_phase));
        for (int place = 0; place < PLACES; place++)
          if (ring_place(copy, place) != kept_ring[(place + 1) % PLACES])
            error($sformatf("copy %0d ring place %0d did not take the word of the place above", copy, place));

        repeat (PHASE_BOUND) tick();
        if (phase_of(0) != stood_phase || phase_of(1) != stood_phase || phase_of(2) != stood_phase)
          error($sformatf("phases %0d, %0d, %0d under the hold, stood at %0d", phase_of(0), phase_of(1),
                          phase_of(2), stood_phase));

        repeat ($urandom_range(4)) tick();
        hold_copies = 3'b001 << late_fall;
        tick();
        hold_copies = '0;
        repeat (RELEASE_CYCLES - 1) tick();
        start_slip(copy);
        follow_slip(SLIP_BOUND + 1, SLIP_BOUND + CACHE_BOUND + 2);
      end
      $display("  slip shown in %0d of 24 rings, slowest heal after the release %0d cycles (ring, bound %0d) and %0d (cache, bound %0d)",
               slips_shown, slowest_ring_heal, SLIP_BOUND + 1, slowest_cache_heal, SLIP_BOUND + CACHE_BOUND + 2);
      if (slips_shown == 0) error("no slip ever showed in a ring, so the heal was not seen");
      read_all();
      words_watch = 0;
      finish_case("stop_register_upset_while_held_slip_healed");
    end

    // The stop register of one copy is flipped at a moment spread over a host
    // write. The other two copies answer done within the write bound. The
    // upset copy answers refused if the request was pending or busy there,
    // otherwise done, up to a ring turn late because its phase can skip the
    // head once. Every copy then holds the written word within the slip
    // bound plus the quiet window of a word that the copy took itself.
    begin
      automatic int landed = 0, refusals = 0, late_dones = 0;
      automatic int window = SYNC_CYCLES + 1 + 2 * PLACES;
      words_watch        = 1;
      slowest_ring_heal  = 0;
      slowest_cache_heal = 0;
      for (int k = 0; k < 48; k++) begin
        automatic int copy = k % 3, word_bank = $urandom_range(1), word = $urandom_range(WORDS - 1);
        automatic logic [17:0] data = fresh_data(word_bank, word);
        automatic int upset_cycle = k * window / 48, start = -1, waited = 0;
        automatic int answer_wait [3] = '{-1, -1, -1};
        automatic logic [2:0] done_copies;

        start_flight(word_bank, word, data);
        excuse_copy(copy, 8000, 8000);
        drive_all(1, word_bank, word, data);
        forever begin
          if (waited == upset_cycle) begin
            inside_cycle();
            flip_stopped(copy);
            start_slip(copy);
            start = edge_count;
          end
          if (start >= 0) watch_slip();
          for (int other = 0; other < 3; other++)
            if (answer_wait[other] < 0 && acknowledge_toggle[other] == request_toggle[other])
              answer_wait[other] = waited;
          if ((answer_wait[0] >= 0 && answer_wait[1] >= 0 && answer_wait[2] >= 0 && start >= 0)
              || waited > WRITE_BOUND + PLACES) break;
          tick();
          waited++;
        end

        done_copies = '0;
        for (int other = 0; other < 3; other++)
          if (answer_wait[other] >= 0 && !refused[other]) done_copies[other] = 1;
        for (int other = 0; other < 3; other++)
          if (other != copy && (answer_wait[other] < 0 || answer_wait[other] > WRITE_BOUND || refused[other]))
            error($sformatf("copy %0d answered the write %s after %0d cycles, bound %0d, copy %0d upset", other,
                            answer_wait[other] < 0 ? "never" : refused[other] ? "refused" : "done",
                            answer_wait[other], WRITE_BOUND, copy));
        if (answer_wait[copy] < 0)
          error($sformatf("upset copy %0d gave no answer within %0d cycles", copy, WRITE_BOUND + PLACES));
        if (answer_wait[copy] < 0 || answer_wait[copy] > upset_cycle) begin
          landed++;
          if (refused[copy]) refusals++;
          else if (answer_wait[copy] > WRITE_BOUND) late_dones++;
        end
        tick();

        if ($countones(done_copies) >= 2) begin
          end_flight(1);
        end else begin
          automatic logic [17:0] settled;
          repeat (QUIET_CYCLES + 2 * RING_BOUND + CACHE_BOUND) tick();
          settled = stored_word(0, RING, word_bank, word);
          for (int other = 0; other < 3; other++)
            for (int view = 0; view < 2; view++)
              if (stored_word(other, view, word_bank, word) != settled)
                error($sformatf("write refused, copy %0d %s holds 0x%05h, copy 0 ring 0x%05h", other,
                                view_name(view), stored_word(other, view, word_bank, word), settled));
          if (settled != flight_old && settled != flight_new)
            error($sformatf("write refused, copies settled on 0x%05h", settled));
          end_flight(settled == flight_new);
        end

        follow_slip(QUIET_CYCLES + SLIP_BOUND + 1, QUIET_CYCLES + SLIP_BOUND + CACHE_BOUND + 2);
        read_word(word_bank, word);
      end
      $display("  upset before the answer of its copy in %0d of 48 writes: refused %0d, done after the write bound %0d; slowest heal %0d cycles (ring, bound %0d) and %0d (cache, bound %0d)",
               landed, refusals, late_dones, slowest_ring_heal, QUIET_CYCLES + SLIP_BOUND + 1, slowest_cache_heal,
               QUIET_CYCLES + SLIP_BOUND + CACHE_BOUND + 2);
      if (landed < 16) error($sformatf("only %0d of 48 upsets landed before their copy answered", landed));
      words_watch = 0;
      finish_case("stop_register_upset_in_write_healed");
    end

    // One copy's reset is high while the write reaches it. That copy takes
    // nothing and answers refused, the others take it, and once the reset ends
    // the sweep brings the copy up to the vote.
    for (int k = 0; k < 12; k++) begin
      automatic int copy = k % 3, word_bank = $urandom_range(1), word = $urandom_range(WORDS - 1);
      automatic logic [17:0] data = fresh_data(word_bank, word);
      inside_cycle();
      reset_copies[copy] = 1'b1;
      excuse(copy, RING, word_bank, word, 2000, 0);
      excuse(copy, CACHE, word_bank, word, 2000, 0);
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
      if (stored_word(copy, RING, word_bank, word) != flight_old)
        error($sformatf("copy %0d took a write while its reset was high", copy));
      end_flight(1);
      reset_copies[copy] = 1'b0;
      excuse(copy, RING, word_bank, word, 2 + RING_BOUND, 1);
      excuse(copy, CACHE, word_bank, word, 2 + RING_BOUND + CACHE_BOUND, 0);
      settle(2 + RING_BOUND + CACHE_BOUND + 2);
    end
    finish_case("write_with_copy_reset_high_not_taken");
    finish_edge_rule("copy_reset_no_change_at_reset_edge");

    // One copy's hold is high while the write reaches it. The vote of the
    // holds stays low, so the rings run, but that copy answers refused.
    for (int k = 0; k < 12; k++) begin
      automatic int copy = k % 3, word_bank = $urandom_range(1), word = $urandom_range(WORDS - 1);
      automatic logic [17:0] data = fresh_data(word_bank, word);
      inside_cycle();
      hold_copies[copy] = 1'b1;
      excuse(copy, RING, word_bank, word, 2000, 0);
      excuse(copy, CACHE, word_bank, word, 2000, 0);
      repeat (RELEASE_CYCLES) tick();
      start_flight(word_bank, word, data);
      drive_all(1, word_bank, word, data);
      await(3'b111, WRITE_BOUND, answered);
      for (int other = 0; other < 3; other++)
        if (!answered[other]) error($sformatf("copy %0d gave no answer", other));
        else if (refused[other] != (other == copy))
          error($sformatf("copy %0d answered %s with the hold of copy %0d high", other,
                          refused[other] ? "refused" : "done", copy));
      tick();
      end_flight(1);
      hold_copies[copy] = 1'b0;
      excuse(copy, RING, word_bank, word, RELEASE_CYCLES + RING_BOUND, 0);
      excuse(copy, CACHE, word_bank, word, RELEASE_CYCLES + RING_BOUND + CACHE_BOUND, 0);
      settle(RELEASE_CYCLES + RING_BOUND + CACHE_BOUND + 2);
    end
    finish_case("write_with_copy_hold_high_refused");

    // The copy that took a write first has its phase flipped in the cycle
    // before its head reads the word again, while the other two take it at
    // that very read. The registered phases disagree, so that read starts
    // no write-back and the new word is never replaced by the old vote.
    if (PLACES < 8) begin
      $display("SKIP %s_phase_upset_at_fresh_read (needs at least 8 places)", unit_name());
    end else begin
      for (int k = 0; k < 12; k++) begin
        automatic int first = k % 3, word_bank = $urandom_range(1), word = $urandom_range(WORDS - 1);
        automatic logic [17:0] data = fresh_data(word_bank, word);
        start_flight(word_bank, word, data);
        align_to(word_bank, word);
        drive(first, 1, word_bank, word, data);
        repeat (SYNC_CYCLES + 2) tick();
        if (stored_word(first, RING, word_bank, word) != flight_new)
          error($sformatf("copy %0d did not take the write at the head", first));
        repeat (PLACES - 4) tick();
        for (int copy = 0; copy < 3; copy++)
          if (copy != first) drive(copy, 1, word_bank, word, data);
        repeat (SYNC_CYCLES + 1) tick();
        inside_cycle();
        for (int other_bank = 0; other_bank < 2; other_bank++)
          for (int other = 0; other < WORDS; other++)
            excuse(first, CACHE, other_bank, other, PHASE_BOUND + CACHE_BOUND, 0);
        flip_phase(first);
        await(3'b111, WRITE_BOUND, answered);
        if (answered != 3'b111) error($sformatf("write answered by copies %03b only", answered));
        tick();
        end_flight(1);
        settle(PHASE_BOUND + CACHE_BOUND + 2);
      end
      finish_case("phase_upset_at_fresh_read");
    end

    // A bunch reset asserted 1 ns after the request toggles change, before any
    // synchronizer edge. Every copy answers refused, and the request never
    // executes after the reset.
    for (int k = 0; k < 12; k++) begin
      automatic int word_bank = $urandom_range(1), word = $urandom_range(WORDS - 1);
      automatic int answers_after[3];
      automatic logic [17:0] data = fresh_data(word_bank, word);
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
      repeat (WRITE_BOUND) tick();
      if (acknowledges != answers_after) error("second answer to a request dropped by the reset");
      read_word(word_bank, word);
    end
    finish_case("pending_request_dropped_by_bunch_reset");
    finish_edge_rule("pending_request_no_change_at_reset_edge");

    // Reset asserted at every moment of a write, the three copies a few
    // nanoseconds apart. A copy takes nothing at an edge with its reset high,
    // and after the sweep the copies hold one value, old or new. A copy may
    // answer refused for a word that it took, but a voted done must keep it.
    for (int k = 0; k < 48; k++) begin
      automatic int word_bank = $urandom_range(1), word = $urandom_range(WORDS - 1);
      automatic logic [17:0] data = fresh_data(word_bank, word);
      automatic logic [17:0] settled;
      automatic logic [2:0] done_copies;
      automatic int offset = k * (WRITE_BOUND * 10000 / 48) + $urandom_range(0, 999);
      start_flight(word_bank, word, data);
      for (int copy = 0; copy < 3; copy++) begin
        excuse(copy, RING, word_bank, word, 4000, 0);
        excuse(copy, CACHE, word_bank, word, 4000, 0);
      end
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
      repeat (QUIET_CYCLES + 2 * RING_BOUND + CACHE_BOUND) tick();
      settled = stored_word(0, RING, word_bank, word);
      for (int copy = 0; copy < 3; copy++)
        for (int view = 0; view < 2; view++)
          if (stored_word(copy, view, word_bank, word) != settled)
            error($sformatf("copy %0d %s holds 0x%05h after the reset, copy 0 ring 0x%05h", copy,
                            view_name(view), stored_word(copy, view, word_bank, word), settled));
      if (settled != flight_old && settled != flight_new)
        error($sformatf("copies settled on 0x%05h, neither old 0x%05h nor new 0x%05h", settled, flight_old,
                        flight_new));
      if ($countones(done_copies) >= 2 && settled != flight_new)
        error($sformatf("write done in copies %03b but not kept", done_copies));
      end_flight(settled == flight_new);
      clear_excuses();
      read_word(word_bank, word);
    end
    finish_case("reset_near_write_copies_agree");
    finish_edge_rule("reset_near_write_no_change_at_reset_edge");

    // coefficient_hold set: operations refused by every copy, nothing written
    // and no sweep write-back until the hold ends. The upset word sits at or
    // next to the head while the ring stands, so its repair is due in the
    // first cycles after the release.
    for (int round = 0; round < 6; round++) begin
      automatic int copy = $urandom_range(2), place = round % 3, word_bank, word;
      inside_cycle();
      hold_copies = 3'b111;
      tick();
      for (int k = 0; k < 4; k++) write_word($urandom_range(1), $urandom_range(WORDS - 1), random_data(), 1);
      for (int k = 0; k < 2; k++) begin
        drive_all(0, $urandom_range(1), $urandom_range(WORDS - 1), random_data());
        await(3'b111, REFUSE_BOUND, answered);
        if (answered != 3'b111 || refused != 3'b111)
          error($sformatf("read during the hold answered by %03b, refused by %03b", answered, refused));
        tick();
      end
      inside_cycle();
      word_bank = (voted_phase() + place) % PLACES % 2;
      word      = (voted_phase() + place) % PLACES / 2;
      excuse(copy, RING, word_bank, word, 2000, 0);
      excuse(copy, CACHE, word_bank, word, 2000, 0);
      flip_ring_word(copy, word_bank, word, $urandom_range(word_bits(word) - 1));
      repeat (2 * RING_BOUND) tick();
      if (stored_word(copy, RING, word_bank, word) == model[word_bank][word])
        error("sweep repaired a word while the hold was set");
      hold_copies = '0;
      excuse(copy, RING, word_bank, word, RELEASE_CYCLES + 1 + RING_BOUND, 1);
      excuse(copy, CACHE, word_bank, word, RELEASE_CYCLES + 1 + RING_BOUND + CACHE_BOUND, 0);
      settle(RELEASE_CYCLES + 1 + RING_BOUND + CACHE_BOUND + 2);
      write_word(word_bank, word, random_data());
      read_word(word_bank, word);
    end
    finish_case("hold_refuses_writes_and_sweep");
    finish_edge_rule("hold_no_change_at_hold_edge");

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

    // A bunch reset while the phase is not 0 keeps every ring and cache word,
    // and the ring keeps turning through it.
    for (int k = 0; k < 12; k++) begin
      automatic int start = PLACES == 2 ? 1 : 1 + $urandom_range(PLACES - 2);
      automatic int cycles = RESET_CYCLES + $urandom_range(PLACES);
      automatic int start_phase, start_edge;
      automatic logic [17:0] kept [3][2][2][WORDS];
      while (voted_phase() != start) tick();
      for (int copy = 0; copy < 3; copy++)
        for (int view = 0; view < 2; view++)
          for (int word_bank = 0; word_bank < 2; word_bank++)
            for (int word = 0; word < WORDS; word++)
              kept[copy][view][word_bank][word] = stored_word(copy, view, word_bank, word);
      inside_cycle();
      start_phase  = voted_phase();
      start_edge   = edge_count;
      reset_copies = 3'b111;
      repeat (cycles) tick();
      if (voted_phase() != (start_phase + edge_count - start_edge) % PLACES)
        error($sformatf("phase %0d after %0d cycles of reset from %0d, so the ring stood", voted_phase(),
                        edge_count - start_edge, start_phase));
      reset_copies = '0;
      balance("after a bunch reset");
      for (int copy = 0; copy < 3; copy++)
        for (int view = 0; view < 2; view++)
          for (int word_bank = 0; word_bank < 2; word_bank++)
            for (int word = 0; word < WORDS; word++)
              if (stored_word(copy, view, word_bank, word) != kept[copy][view][word_bank][word])
                error($sformatf("copy %0d %s bank %0d word %0d changed from 0x%05h to 0x%05h across the reset", copy,
                                view_name(view), word_bank, word, kept[copy][view][word_bank][word],
                                stored_word(copy, view, word_bank, word)));
      repeat (PLACES) tick();
    end
    finish_case("bunch_reset_at_nonzero_phase_keeps_ring_and_cache");
    finish_edge_rule("bunch_reset_at_nonzero_phase_no_change_at_reset_edge");

    // power-on reset in the middle of a write clears every word
    begin
      automatic int word_bank = $urandom_range(1), word = $urandom_range(WORDS - 1);
      drive_all(1, word_bank, word, random_data());
      repeat (2) tick();
      power_on();
      snapshot();
      if (!all_clear()) error("power-on reset in a write left a ring or cache word set");
      read_all();
      finish_case("power_on_reset_mid_write_clears_every_word");
    end

    $display("%0d passed, %0d failed", passed, failed);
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
