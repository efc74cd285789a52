// Testbench of the coefficient storage in the register bank
`timescale 1ns/1ps

module tb_coefficient_storage;
  import lfb_pkg::*;
  import lfb_eth_pkg::*;
  import lfb_regs_pkg::*;
  import lfb_timing_pkg::timing_status_t;

  localparam int WORDS = 59;
  localparam int SWEEP_CYCLES = 2 * WORDS;
  localparam int GAIN_INDEX = 'h38;
  localparam logic [23:0] SWAP_ADDRESS = 24'h000006;
  localparam logic [23:0] REFUSED_COUNT_ADDRESS = 24'h00000c;
  localparam logic [2:0] NO_ANSWER = 3'd7;

  logic clk_control = 0, clk_bunch = 0;
  always #10.0 clk_control = ~clk_control;
  always #5.0  clk_bunch   = ~clk_bunch;

  logic power_on_reset = 1, control_reset = 1, bunch_reset = 1, eth_tx_reset = 1;

  // unit under test
  logic                  access_strobe = 0;
  access_request_t       access_request = '0;
  logic [2:0]            access_done_copies;
  access_response_t      access_response;
  logic [2:0][31:0]      session_copies;
  coeff_set_t [1:0]      coeff;
  timing_config_t [2:0]  timing_config_copies;
  logic [2:0]            swap_request_copies, arm_request_copies, host_mute_request_copies;
  logic [2:0][15:0]      arm_count_copies;
  timing_status_t [2:0]  timing_status_copies;
  logic                  table_request_strobe;
  table_request_t        table_request;

  lfb_register_bank dut (
    .clk_control, .control_reset, .power_on_reset, .clk_bunch, .bunch_reset, .eth_tx_reset,
    .access_strobe, .access_request, .access_done_copies, .access_response, .session_copies,
    .coeff, .timing_config_copies,
    .swap_request_copies, .arm_request_copies, .arm_count_copies, .host_mute_request_copies,
    .timing_status_copies,
    .table_request_strobe, .table_request, .table_done_copies('0), .table_responses('0),
    .lo_pll_locked_copies(3'b111), .corrected_count_copies('0),
    .double_error_count_copies('0), .rf_loss_count_copies('0)
  );

  // timing status, with a per-copy flip mask to put one copy out of step
  timing_status_t       status = '0;
  timing_status_t [2:0] status_flip = '0;

  always_comb
    for (int c = 0; c < 3; c++) timing_status_copies[c] = status ^ status_flip[c];

  // Stand-in for the timing unit's swap. Pending shows from the cycle after the
  // strobe, as with bank_select in the control domain.
  int swap_timer = 0;

  always @(posedge clk_control) begin
    if ((swap_request_copies[0] & swap_request_copies[1]) | (swap_request_copies[0] & swap_request_copies[2])
        | (swap_request_copies[1] & swap_request_copies[2])) begin
      status.swap_pending <= 1'b1;
      swap_timer          <= 40;
    end else if (swap_timer > 0) begin
      swap_timer <= swap_timer - 1;
      if (swap_timer == 1) begin
        status.swap_pending <= 1'b0;
        status.active_bank  <= ~status.active_bank;
      end
    end
  end

  // results
  int passed = 0, failed = 0;
  int case_errors = 0;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  function automatic void error(input string message);
    case_errors++;
    if (case_errors <= 8) $display("  at %0d ns: %s", $time, message);
  endfunction

  // The voted port is counted apart from the copies, so that each case has a
  // check of its own for what the datapath sees.
  int port_errors = 0, port_compares = 0;

  function automatic void port_error(input string message);
    port_errors++;
    if (port_errors <= 8) $display("  at %0d ns: %s", $time, message);
  endfunction

  // word formats
  function automatic int word_bits(input int index);
    if (index < GAIN_INDEX)       return 18;
    else if (index == GAIN_INDEX) return 16;
    else                          return 10;
  endfunction

  function automatic logic [17:0] stored(input int index, input logic [31:0] data);
    return 18'(data & ((32'd1 << word_bits(index)) - 32'd1));
  endfunction

  function automatic logic [31:0] extended(input int index, input logic [17:0] bits);
    case (word_bits(index))
      18:      return {{14{bits[17]}}, bits};
      16:      return {{16{bits[15]}}, bits[15:0]};
      default: return {22'd0, bits[9:0]};
    endcase
  endfunction

  function automatic logic [23:0] coefficient_address(input int bank, input int index);
    return 24'h000100 + 24'(bank) * 24'h000100 + 24'(index);
  endfunction

  function automatic bit is_coefficient(input access_kind_t kind, input logic [23:0] address);
    return (kind == ACCESS_READ || kind == ACCESS_WRITE) && address[23:10] == '0
           && (address[9:8] == 2'd1 || address[9:8] == 2'd2) && address[7:0] < 8'(WORDS);
  endfunction

  function automatic logic [31:0] random_data(input int index);
    if (word_bits(index) == 10) return $urandom_range(999);
    return $urandom;
  endfunction

  // the three copies and the voted port as words, by the register map
  localparam int PORT = 3;

  coeff_set_t [1:0] copy_sets [4];
  logic [17:0]      copy_words [4][2][WORDS];

  assign copy_sets[0] = {coeff_from_words(dut.copy_a.coeff_state[1]), coeff_from_words(dut.copy_a.coeff_state[0])};
  assign copy_sets[1] = {coeff_from_words(dut.copy_b.coeff_state[1]), coeff_from_words(dut.copy_b.coeff_state[0])};
  assign copy_sets[2] = {coeff_from_words(dut.copy_c.coeff_state[1]), coeff_from_words(dut.copy_c.coeff_state[0])};
  assign copy_sets[PORT] = coeff;

  for (genvar c = 0; c < 4; c++) begin : copy_outputs
    for (genvar b = 0; b < 2; b++) begin : bank_outputs
      for (genvar i = 0; i < WORDS; i++) begin : word_outputs
        if (i < 16)              assign copy_words[c][b][i] = copy_sets[c][b].filter_tap[i];
        else if (i < 24)         assign copy_words[c][b][i] = copy_sets[c][b].eq_real[i - 16];
        else if (i < 32)         assign copy_words[c][b][i] = copy_sets[c][b].eq_imag[i - 24];
        else if (i < GAIN_INDEX) assign copy_words[c][b][i] = copy_sets[c][b].interp[i - 32];
        else if (i == GAIN_INDEX) assign copy_words[c][b][i] = {2'b00, copy_sets[c][b].fe_gain};
        else if (i == 'h39)      assign copy_words[c][b][i] = {8'd0, copy_sets[c][b].gate_first};
        else                     assign copy_words[c][b][i] = {8'd0, copy_sets[c][b].gate_last};
      end
    end
  end

  function automatic logic [17:0] copy_word(input int copy, input int bank, input int index);
    return copy_words[copy][bank][index];
  endfunction

  function automatic logic [17:0] voted_word(input int bank, input int index);
    logic [17:0] a = copy_word(0, bank, index), b = copy_word(1, bank, index), c = copy_word(2, bank, index);
    return (a & b) | (a & c) | (b & c);
  endfunction

  // Expected contents. The word of a write in flight keeps its old value through
  // the arm and write cycles and shows the new one from the edge that ends the
  // write cycle.
  logic [17:0] model [2][WORDS];
  int          inflight_bank = -1, inflight_index = -1, inflight_step = 0;
  logic [17:0] inflight_old, inflight_new;

  function automatic bit is_inflight(input int bank, input int index);
    return bank == inflight_bank && index == inflight_index;
  endfunction

  function automatic bit word_allowed(input int bank, input int index, input logic [17:0] value);
    if (!is_inflight(bank, index)) return value == model[bank][index];
    if (inflight_step <= 2) return value == inflight_old;
    return value == inflight_new;
  endfunction

  function automatic logic [17:0] expected_word(input int bank, input int index);
    if (!is_inflight(bank, index)) return model[bank][index];
    return inflight_step <= 2 ? inflight_old : inflight_new;
  endfunction

  // Repair bookkeeping. An upset excuses words of one copy, and each excused word
  // that goes wrong must be right again within the sweep bound, counted in edges
  // from the upset and loosened by one for every coefficient access taken since.
  bit monitor_on = 0;
  bit excused        [3][2][WORDS];
  bit wrong          [3][2][WORDS];
  int wrong_edges    [3][2][WORDS];
  int wrong_accesses [3][2][WORDS];
  int wrong_count = 0;
  int repair_edges = 0, repair_accesses = 0, unrepaired = 0;
  int write_timing_errors = 0;

  // coefficient strobe seen at the last edge
  bit coefficient_strobe = 0;
  bit strobe_at_edge = 0;

  // The loop bound is a variable so that Verilator does not unroll the checks.
  int word_count = WORDS;

  function automatic void check_words(input string where, input bit at_edge);
    for (int bank = 0; bank < 2; bank++)
      for (int index = 0; index < word_count; index++) begin
        logic [17:0] expected = expected_word(bank, index);

        port_compares++;
        if (!word_allowed(bank, index, copy_word(PORT, bank, index)))
          port_error($sformatf("%s: coeff of bank %0d index 0x%02h is 0x%05h, expected 0x%05h", where,
                               bank, index, copy_word(PORT, bank, index), expected));

        if (!word_allowed(bank, index, voted_word(bank, index))) begin
          if (is_inflight(bank, index)) write_timing_errors++;
          error($sformatf("%s: vote of bank %0d index 0x%02h is 0x%05h, expected 0x%05h", where,
                          bank, index, voted_word(bank, index), expected));
        end

        for (int copy = 0; copy < 3; copy++) begin
          if (at_edge && wrong[copy][bank][index]) begin
            wrong_edges[copy][bank][index]++;
            if (strobe_at_edge) wrong_accesses[copy][bank][index]++;
          end

          if (word_allowed(bank, index, copy_word(copy, bank, index))) begin
            if (wrong[copy][bank][index]) begin
              wrong[copy][bank][index] = 0;
              wrong_count--;
              repair_edges    = wrong_edges[copy][bank][index];
              repair_accesses = wrong_accesses[copy][bank][index];
            end
          end else if (!excused[copy][bank][index]) begin
            if (is_inflight(bank, index)) write_timing_errors++;
            error($sformatf("%s: copy %0d of bank %0d index 0x%02h is 0x%05h, expected 0x%05h", where,
                            copy, bank, index, copy_word(copy, bank, index), expected));
          end else if (!wrong[copy][bank][index]) begin
            wrong[copy][bank][index]          = 1;
            wrong_edges[copy][bank][index]    = 0;
            wrong_accesses[copy][bank][index] = 0;
            wrong_count++;
          end else if (wrong_edges[copy][bank][index] >= SWEEP_CYCLES + wrong_accesses[copy][bank][index]) begin
            error($sformatf("%s: copy %0d of bank %0d index 0x%02h still 0x%05h after %0d edges and %0d accesses",
                            where, copy, bank, index, copy_word(copy, bank, index),
                            wrong_edges[copy][bank][index], wrong_accesses[copy][bank][index]));
            excused[copy][bank][index] = 0;
            wrong[copy][bank][index]   = 0;
            wrong_count--;
            unrepaired++;
          end
        end
      end
  endfunction

  function automatic void clear_excuses();
    for (int copy = 0; copy < 3; copy++)
      for (int bank = 0; bank < 2; bank++)
        for (int index = 0; index < word_count; index++) begin
          excused[copy][bank][index] = 0;
          wrong[copy][bank][index]   = 0;
        end
    wrong_count = 0;
  endfunction

  function automatic void excuse_copy(input int copy);
    for (int bank = 0; bank < 2; bank++)
      for (int index = 0; index < word_count; index++) excused[copy][bank][index] = 1;
  endfunction

  // Every edge is checked 0.5 ns after it. The testbench acts at 1 ns, and the
  // bank samples that at the next edge.
  always @(posedge clk_control) begin
    #0.5;
    strobe_at_edge = access_strobe && coefficient_strobe;
    if (inflight_bank >= 0) inflight_step++;
    if (monitor_on) check_words("monitor", 1);
  end

  // Checks between edges go through this event, because Verilator inlines a
  // function at every call and the checks are large.
  event check_request;
  string check_place;

  always @(check_request) check_words(check_place, 0);

  task automatic check_now(input string place);
    check_place = place;
    -> check_request;
    #0;
  endtask

  // After a failed case the model takes the voted words, so later cases start clean.
  task automatic finish_case(input string name);
    check(case_errors == 0, name);
    if (port_compares == 0) $display("  no edge of %s was checked at coeff", name);
    check(port_errors == 0 && port_compares > 0, {name, "_voted_port"});
    if (case_errors != 0)
      for (int bank = 0; bank < 2; bank++)
        for (int index = 0; index < WORDS; index++) model[bank][index] = voted_word(bank, index);
    clear_excuses();
    case_errors   = 0;
    port_errors   = 0;
    port_compares = 0;
  endtask

  task automatic tick();
    @(posedge clk_control);
    #1;
  endtask

  // wait for every excused word to come right, then drop the excuses
  task automatic settle();
    int waited = 0;
    while (wrong_count > 0 && waited < 2 * SWEEP_CYCLES) begin
      tick();
      waited++;
    end
    if (wrong_count > 0) error($sformatf("%0d words still wrong after %0d edges", wrong_count, waited));
    clear_excuses();
  endtask

  function automatic bit done_voted();
    return (access_done_copies[0] & access_done_copies[1]) | (access_done_copies[0] & access_done_copies[2])
           | (access_done_copies[1] & access_done_copies[2]);
  endfunction

  // port drive
  task automatic present(input access_kind_t kind, input logic [23:0] address, input logic [31:0] data);
    access_request     = '{kind: kind, address: address, data: data};
    access_strobe      = 1'b1;
    coefficient_strobe = is_coefficient(kind, address);
  endtask

  task automatic withdraw();
    access_strobe      = 1'b0;
    coefficient_strobe = 1'b0;
    access_request     = '{kind: access_kind_t'($urandom_range(1, 5)), address: 24'($urandom), data: $urandom};
  endtask

  // One operation from the cycle of its strobe to its answer. The next one can
  // start at once, which is the fastest pace the port accepts.
  int answer_cycles;

  task automatic operate(input access_kind_t kind, input logic [23:0] address, input logic [31:0] data,
                         output logic [2:0] status_out, output logic [31:0] data_out);
    present(kind, address, data);
    tick();
    withdraw();
    answer_cycles = 1;
    while (!done_voted() && answer_cycles < 8) begin
      tick();
      answer_cycles++;
    end
    status_out = done_voted() ? access_response.status : NO_ANSWER;
    data_out   = access_response.data;
    if (done_voted() && access_done_copies != 3'b111)
      error($sformatf("answer from copies %03b only", access_done_copies));
  endtask

  function automatic string status_name(input logic [2:0] value);
    case (value)
      STATUS_DONE:        return "DONE";
      STATUS_REFUSED:     return "REFUSED";
      STATUS_BAD_ADDRESS: return "BAD_ADDRESS";
      STATUS_RAM_ERROR:   return "RAM_ERROR";
      STATUS_NOT_READY:   return "NOT_READY";
      NO_ANSWER:          return "no answer";
      default:            return $sformatf("status %0d", value);
    endcase
  endfunction

  // coefficient operations
  int write_latency_errors = 0;
  int read_latency_errors = 0;

  task automatic start_inflight(input int bank, input int index, input logic [31:0] data);
    inflight_bank  = bank;
    inflight_index = index;
    inflight_step  = 0;
    inflight_old   = model[bank][index];
    inflight_new   = stored(index, data);
  endtask

  task automatic end_inflight();
    model[inflight_bank][inflight_index] = inflight_new;
    inflight_bank  = -1;
    inflight_index = -1;
  endtask

  task automatic write_word(input int bank, input int index, input logic [31:0] data,
                            input logic [2:0] wanted = STATUS_DONE);
    logic [2:0]  status_out;
    logic [31:0] data_out;
    if (wanted == STATUS_DONE) start_inflight(bank, index, data);
    operate(ACCESS_WRITE, coefficient_address(bank, index), data, status_out, data_out);
    if (status_out != wanted)
      error($sformatf("write 0x%08h to bank %0d index 0x%02h: %s, expected %s", data, bank, index,
                      status_name(status_out), status_name(wanted)));
    if (wanted == STATUS_DONE) begin
      if (answer_cycles != 3) begin
        write_latency_errors++;
        error($sformatf("write answered after %0d cycles", answer_cycles));
      end
      end_inflight();
    end
  endtask

  task automatic read_word(input int bank, input int index);
    logic [2:0]  status_out;
    logic [31:0] data_out;
    operate(ACCESS_READ, coefficient_address(bank, index), 0, status_out, data_out);
    if (status_out != STATUS_DONE || data_out != extended(index, model[bank][index]))
      error($sformatf("read of bank %0d index 0x%02h: %s 0x%08h, expected DONE 0x%08h", bank, index,
                      status_name(status_out), data_out, extended(index, model[bank][index])));
    if (answer_cycles != 2) begin
      read_latency_errors++;
      error($sformatf("read answered after %0d cycles", answer_cycles));
    end
  endtask

  task automatic read_all();
    for (int bank = 0; bank < 2; bank++)
      for (int index = 0; index < WORDS; index++) read_word(bank, index);
  endtask

  task automatic expect_answer(input access_kind_t kind, input logic [23:0] address, input logic [31:0] data,
                               input logic [2:0] wanted);
    logic [2:0]  status_out;
    logic [31:0] data_out;
    operate(kind, address, data, status_out, data_out);
    if (status_out != wanted)
      error($sformatf("%s of 0x%06h: %s, expected %s", kind.name(), address, status_name(status_out),
                      status_name(wanted)));
  endtask

  task automatic read_refused_count(output logic [31:0] count);
    logic [2:0] status_out;
    operate(ACCESS_READ, REFUSED_COUNT_ADDRESS, 0, status_out, count);
  endtask

  task automatic select_active(input bit bank);
    status.active_bank = bank;
    tick();
  endtask

  task automatic fill_inactive(input bit bank);
    select_active(~bank);
    for (int index = 0; index < WORDS; index++) write_word(bank, index, random_data(index));
  endtask

  task automatic fill_both();
    fill_inactive(1);
    fill_inactive(0);
  endtask

  // upsets
  task automatic flip_coefficient(input int copy, input int bank, input int index, input int position);
    case (copy)
      0: dut.copy_a.coeff_state[bank][index][position] = ~dut.copy_a.coeff_state[bank][index][position];
      1: dut.copy_b.coeff_state[bank][index][position] = ~dut.copy_b.coeff_state[bank][index][position];
      2: dut.copy_c.coeff_state[bank][index][position] = ~dut.copy_c.coeff_state[bank][index][position];
    endcase
  endtask

  function automatic bank_op_t op_of(input int copy);
    case (copy)
      0:       return dut.copy_a.op_state;
      1:       return dut.copy_b.op_state;
      default: return dut.copy_c.op_state;
    endcase
  endfunction

  task automatic set_op(input int copy, input bank_op_t value);
    case (copy)
      0: dut.copy_a.op_state = value;
      1: dut.copy_b.op_state = value;
      2: dut.copy_c.op_state = value;
    endcase
  endtask

  function automatic coeff_write_t write_of(input int copy);
    case (copy)
      0:       return dut.copy_a.write_state;
      1:       return dut.copy_b.write_state;
      default: return dut.copy_c.write_state;
    endcase
  endfunction

  task automatic set_write(input int copy, input coeff_write_t value);
    case (copy)
      0: dut.copy_a.write_state = value;
      1: dut.copy_b.write_state = value;
      2: dut.copy_c.write_state = value;
    endcase
  endtask

  task automatic set_reset_seen(input int copy, input bit value);
    case (copy)
      0: dut.copy_a.reset_seen = value;
      1: dut.copy_b.reset_seen = value;
      2: dut.copy_c.reset_seen = value;
    endcase
  endtask

  // A random moment inside the current control cycle, clear of both edges.
  task automatic wait_inside_cycle();
    #($urandom_range(500, 17500) * 1ps);
  endtask

  // Flip one stored bit now and check that the flip took. Only that word of that
  // copy is excused, and the vote is checked at once.
  task automatic coefficient_upset(input int copy, input int bank, input int index, input int position);
    logic [17:0] original = copy_word(copy, bank, index);
    excused[copy][bank][index] = 1;
    flip_coefficient(copy, bank, index, position);
    #0.1;
    if (copy_word(copy, bank, index) == original)
      error($sformatf("flip of copy %0d bank %0d index 0x%02h bit %0d did not reach its output",
                      copy, bank, index, position));
    check_now("after upset");
  endtask

  task automatic wait_repair(input int copy, input int bank, input int index);
    int waited = 0;
    while (wrong[copy][bank][index] && waited < 2 * SWEEP_CYCLES) begin
      tick();
      waited++;
    end
  endtask

  // One bit of a field of the write in hand, the sweep or the operation state,
  // flipped in one copy. All words of that copy are excused until they settle.
  typedef enum int { UPSET_WORD, UPSET_PENDING, UPSET_ARMED, UPSET_TARGET, UPSET_DATA, UPSET_POINTER,
                     UPSET_SELECT, UPSET_WAITING, UPSET_RESPOND } upset_t;

  task automatic state_upset(input int copy, input upset_t target);
    bank_op_t     operation = op_of(copy);
    coeff_write_t write     = write_of(copy);
    case (target)
      UPSET_PENDING: write.pending     = ~write.pending;
      UPSET_ARMED:   write.armed       = ~write.armed;
      UPSET_TARGET:  write.target      = write.target ^ (7'd1 << $urandom_range(6));
      UPSET_DATA:    write.data        = write.data ^ (18'd1 << $urandom_range(17));
      UPSET_POINTER: write.pointer     = write.pointer ^ (7'd1 << $urandom_range(6));
      UPSET_SELECT:  write.select      = write.select ^ (7'd1 << $urandom_range(6));
      UPSET_WAITING: operation.waiting = bank_wait_t'(operation.waiting ^ (2'd1 << $urandom_range(1)));
      default:       operation.respond = ~operation.respond;
    endcase
    excuse_copy(copy);
    set_op(copy, operation);
    set_write(copy, write);
    #0.1;
    if (op_of(copy) != operation || write_of(copy) != write)
      error($sformatf("upset of copy %0d did not take", copy));
    check_now("after upset");
  endtask

  // A write with one upset at a random moment of a chosen cycle: 0 strobe,
  // 1 arm, 2 write, 3 answer. The write must be answered once, in the answer cycle.
  task automatic write_with_upset(input int bank, input int index, input logic [31:0] data,
                                  input int upset_cycle, input upset_t target, input int copy,
                                  input int upset_bank, input int upset_index);
    int answers = 0, answer_cycle = 0;

    start_inflight(bank, index, data);
    present(ACCESS_WRITE, coefficient_address(bank, index), data);
    for (int cycle = 0; cycle < 8; cycle++) begin
      if (cycle == upset_cycle) begin
        wait_inside_cycle();
        if (target == UPSET_WORD)
          coefficient_upset(copy, upset_bank, upset_index, $urandom_range(word_bits(upset_index) - 1));
        else
          state_upset(copy, target);
      end
      tick();
      if (cycle == 0) withdraw();
      if (done_voted()) begin
        answers++;
        answer_cycle = cycle;
        if (access_response.status != STATUS_DONE)
          error($sformatf("upset write answered %s", status_name(access_response.status)));
      end
      if (inflight_bank >= 0 && inflight_step >= 3) end_inflight();
    end

    if (answers != 1 || answer_cycle != 2)
      error($sformatf("upset write answered %0d times, last %0d cycles after the strobe", answers,
                      answer_cycle + 1));
    if (op_of(0) != op_of(1) || op_of(0) != op_of(2)) error("operation state copies differ after the repair");
    if (write_of(0) != write_of(1) || write_of(0) != write_of(2)) error("write copies differ after the repair");
  endtask

  // resets
  task automatic power_on();
    power_on_reset = 1'b1;
    control_reset  = 1'b1;
    bunch_reset    = 1'b1;
    eth_tx_reset   = 1'b1;
    for (int bank = 0; bank < 2; bank++)
      for (int index = 0; index < WORDS; index++) model[bank][index] = '0;
    repeat (10) @(posedge clk_control);
    #1;
    power_on_reset = 1'b0;
    control_reset  = 1'b0;
    bunch_reset    = 1'b0;
    eth_tx_reset   = 1'b0;
  endtask

  // Control reset asserted inside a cycle and released 1 ns after an edge, as a
  // synchronized release would be. No answer may come while it is held.
  task automatic control_reset_pulse(input int cycles);
    wait_inside_cycle();
    control_reset = 1'b1;
    repeat (cycles) begin
      tick();
      if (done_voted()) error("answer during the control reset");
    end
    control_reset = 1'b0;
  endtask

  // seed
  int seed = 1;

  initial begin
    automatic bit random_start = 0;
    logic [31:0] count_before, count_after;

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("seed %0d", seed);

    // The flip-flops start from random values (+verilator+rand+reset+2), so the
    // power-on clear is seen to act.
    #1;
    for (int copy = 0; copy < 3; copy++)
      for (int bank = 0; bank < 2; bank++)
        for (int index = 0; index < WORDS; index++)
          if (copy_word(copy, bank, index) != '0) random_start = 1;
    if (!random_start) error("coefficient flip-flops start at zero, so the power-on clear is not shown");
    power_on();
    monitor_on = 1;
    tick();
    read_all();
    finish_case("power_on_clears_every_word");

    // every word of the inactive bank, both banks
    for (int bank = 1; bank >= 0; bank--) begin
      int order[$];
      select_active(~bank);
      for (int index = 0; index < WORDS; index++) order.push_back(index);
      order.shuffle();
      foreach (order[k]) begin
        write_word(bank, order[k], random_data(order[k]));
        read_word(bank, order[k]);
      end
      read_all();
      finish_case($sformatf("write_read_every_word_bank%0d", bank));
    end

    // stored width and extension at the edges of each format
    begin
      automatic logic [31:0] wide[$]   = '{32'h0001_ffff, 32'h0002_0000, 32'h0003_ffff, 32'hfffc_0000,
                                           32'h5555_aaaa, 32'h0000_0000};
      automatic logic [31:0] gain[$]   = '{32'h0000_7fff, 32'h0000_8000, 32'h1234_f678, 32'hffff_0001,
                                           32'h0001_0000};
      automatic logic [31:0] gate[$]   = '{32'd999, 32'd512, 32'd511, 32'd0, 32'd1};
      select_active(0);
      foreach (wide[k]) begin
        automatic int index = $urandom_range(GAIN_INDEX - 1);
        write_word(1, index, wide[k]);
        read_word(1, index);
      end
      foreach (gain[k]) begin
        write_word(1, GAIN_INDEX, gain[k]);
        read_word(1, GAIN_INDEX);
      end
      foreach (gate[k]) begin
        write_word(1, 'h39, gate[k]);
        read_word(1, 'h39);
        write_word(1, 'h3a, gate[k]);
        read_word(1, 'h3a);
      end
      finish_case("stored_width_and_extension");
    end

    // every other word of both banks read back after each write
    for (int pass = 0; pass < 2; pass++) begin
      select_active(pass);
      for (int k = 0; k < 40; k++) begin
        automatic int index = $urandom_range(WORDS - 1);
        write_word(1 - pass, index, random_data(index));
        read_all();
      end
    end
    check(write_latency_errors == 0, "write_answer_in_third_cycle");
    check(read_latency_errors == 0, "read_answer_in_second_cycle");
    check(write_timing_errors == 0, "written_word_changes_at_write_edge");
    finish_case("write_leaves_other_words");

    // refusals
    begin
      automatic int refused = 0;
      read_refused_count(count_before);
      select_active(0);
      for (int k = 0; k < 20; k++) begin
        automatic int index = $urandom_range(WORDS - 1);
        write_word(0, index, random_data(index), STATUS_REFUSED);
        read_word(0, index);
        refused++;
      end
      select_active(1);
      for (int k = 0; k < 20; k++) begin
        automatic int index = $urandom_range(WORDS - 1);
        write_word(1, index, random_data(index), STATUS_REFUSED);
        refused++;
      end
      read_all();
      read_refused_count(count_after);
      if (count_after - count_before != refused)
        error($sformatf("refused_count rose by %0d for %0d refusals", count_after - count_before, refused));
      finish_case("write_to_active_bank_refused");
    end

    begin
      automatic int refused = 0;
      read_refused_count(count_before);
      select_active(1);
      status.swap_pending = 1'b1;
      for (int k = 0; k < 20; k++) begin
        automatic int index = $urandom_range(WORDS - 1);
        write_word(k % 2, index, random_data(index), STATUS_REFUSED);
        read_word(k % 2, index);
        refused++;
      end
      status.swap_pending = 1'b0;
      tick();
      write_word(0, 5, $urandom);
      read_refused_count(count_after);
      if (count_after - count_before != refused)
        error($sformatf("refused_count rose by %0d for %0d refusals", count_after - count_before, refused));
      finish_case("write_while_swap_pending_refused");
    end

    // From the swap request to its completion every write is refused, and
    // afterwards the other bank takes writes.
    begin
      automatic int waited = 0;
      select_active(1);
      expect_answer(ACCESS_WRITE, SWAP_ADDRESS, 0, STATUS_DONE);
      while (status.swap_pending || waited == 0) begin
        automatic int index = $urandom_range(WORDS - 1);
        write_word(0, index, random_data(index), STATUS_REFUSED);
        waited++;
        if (waited > 200) break;
      end
      if (status.active_bank != 0) error("stand-in swap did not complete");
      write_word(1, 7, $urandom);
      read_word(1, 7);
      write_word(0, 7, $urandom, STATUS_REFUSED);
      finish_case("write_from_swap_request_to_completion_refused");
    end

    begin
      automatic logic [31:0] values[$] = '{32'd1000, 32'd1023, 32'd1024, 32'h0001_0005, 32'h8000_0000,
                                           32'hffff_ffff};
      select_active(0);
      write_word(1, 'h39, 32'd999);
      write_word(1, 'h3a, 32'd123);
      foreach (values[k]) begin
        write_word(1, 'h39, values[k], STATUS_REFUSED);
        write_word(1, 'h3a, values[k], STATUS_REFUSED);
        read_word(1, 'h39);
        read_word(1, 'h3a);
      end
      write_word(1, 'h3a, 32'd999);
      read_word(1, 'h3a);
      finish_case("gate_above_999_refused");
    end

    begin
      automatic logic [23:0] addresses[$] = '{24'h00013b, 24'h00013c, 24'h00017f, 24'h0001ff,
                                              24'h00023b, 24'h0002ff};
      read_refused_count(count_before);
      select_active(0);
      foreach (addresses[k]) begin
        expect_answer(ACCESS_WRITE, addresses[k], $urandom, STATUS_BAD_ADDRESS);
        expect_answer(ACCESS_READ, addresses[k], 0, STATUS_BAD_ADDRESS);
      end
      read_all();
      read_refused_count(count_after);
      if (count_after != count_before) error("BAD_ADDRESS counted as refused");
      finish_case("index_above_3a_bad_address");
    end

    // one status copy out of step is outvoted
    begin
      select_active(0);
      status_flip[1].active_bank  = 1'b1;
      status_flip[2].swap_pending = 1'b1;
      write_word(1, 3, $urandom);
      write_word(0, 3, $urandom, STATUS_REFUSED);
      status_flip = '0;
      status_flip[0].active_bank = 1'b1;
      write_word(1, 4, $urandom);
      read_word(1, 4);
      status_flip = '0;
      finish_case("status_copy_out_of_step_outvoted");
    end

    // back-to-back operations, each strobe in the answer cycle of the one before
    begin
      select_active(0);
      for (int k = 0; k < 100; k++) begin
        automatic int first = $urandom_range(WORDS - 1), second = $urandom_range(WORDS - 1);
        write_word(1, first, random_data(first));
        read_word(1, first);
        write_word(1, first, random_data(first));
        write_word(1, second, random_data(second));
        read_word(1, first);
        read_word(1, second);
        read_word(0, first);
        write_word(1, second, random_data(second));
        read_word(1, second);
      end
      finish_case("read_right_after_write");
    end

    // Sweep bound, idle. The second flip of each word lands just after the edge
    // that repaired the first, so the sweep has just passed it, which is the
    // slowest phase.
    begin
      automatic int worst = 0;
      unrepaired = 0;
      fill_both();
      select_active(0);
      for (int bank = 0; bank < 2; bank++)
        for (int index = 0; index < WORDS; index++) begin
          automatic int copy = $urandom_range(2);
          wait_inside_cycle();
          coefficient_upset(copy, bank, index, $urandom_range(word_bits(index) - 1));
          wait_repair(copy, bank, index);
          coefficient_upset(copy, bank, index, $urandom_range(word_bits(index) - 1));
          wait_repair(copy, bank, index);
          if (repair_edges > worst) worst = repair_edges;
          settle();
        end
      $display("  slowest repair with no access: %0d cycles, bound %0d, %0d flips not repaired", worst,
               SWEEP_CYCLES, unrepaired);
      if (worst > SWEEP_CYCLES) error($sformatf("repair took %0d cycles", worst));
      finish_case("sweep_repair_within_118_cycles");
    end

    // Sweep bound under traffic, one cycle more allowed for each read or write
    begin
      automatic int worst_excess = -SWEEP_CYCLES, most_accesses = 0;
      unrepaired = 0;
      select_active(0);
      for (int k = 0; k < 40; k++) begin
        automatic int copy = $urandom_range(2), bank = $urandom_range(1), index = $urandom_range(WORDS - 1);
        wait_inside_cycle();
        coefficient_upset(copy, bank, index, $urandom_range(word_bits(index) - 1));
        wait_repair(copy, bank, index);
        coefficient_upset(copy, bank, index, $urandom_range(word_bits(index) - 1));
        while (wrong[copy][bank][index]) begin
          automatic int other = $urandom_range(WORDS - 1);
          case ($urandom_range(3))
            0:       write_word(1, other, random_data(other));
            1:       read_word($urandom_range(1), other);
            2:       tick();
            default: expect_answer(ACCESS_READ, REFUSED_COUNT_ADDRESS, 0, STATUS_DONE);
          endcase
        end
        if (repair_edges - repair_accesses > worst_excess) worst_excess = repair_edges - repair_accesses;
        if (repair_accesses > most_accesses) most_accesses = repair_accesses;
        settle();
      end
      $display("  slowest repair under traffic: %0d cycles beyond one per access, up to %0d accesses, %0d %s",
               worst_excess, most_accesses, unrepaired, "flips not repaired");
      finish_case("sweep_repair_during_traffic");
    end

    // Coefficient upsets at random idle moments, each word read at once, with
    // the flip in the read's strobe cycle or in the cycle its vote is taken.
    fill_both();
    select_active(0);
    for (int k = 0; k < 200; k++) begin
      automatic int copy = $urandom_range(2), bank = $urandom_range(1), index = $urandom_range(WORDS - 1);
      present(ACCESS_READ, coefficient_address(bank, index), 0);
      if (k % 2 == 0) begin
        wait_inside_cycle();
        coefficient_upset(copy, bank, index, $urandom_range(word_bits(index) - 1));
        tick();
        withdraw();
      end else begin
        tick();
        withdraw();
        wait_inside_cycle();
        coefficient_upset(copy, bank, index, $urandom_range(word_bits(index) - 1));
      end
      tick();
      if (!done_voted() || access_response.data != extended(index, model[bank][index]))
        error($sformatf("read during an upset of bank %0d index 0x%02h gave %s 0x%08h", bank, index,
                        done_voted() ? status_name(access_response.status) : "no answer",
                        access_response.data));
      repeat ($urandom_range(2)) tick();
      settle();
    end
    finish_case("coefficient_upset_idle");

    // coefficient upsets in each cycle of a write, to another word and to the written one
    begin
      automatic string cycle_names[4] = '{"strobe", "arm", "write", "answer"};
      automatic string word_names[2] = '{"other", "written"};
      for (int cycle = 0; cycle < 4; cycle++) begin
        for (int same = 0; same < 2; same++) begin
          for (int k = 0; k < 40; k++) begin
            automatic int index = $urandom_range(WORDS - 1);
            automatic int upset_bank = same ? 1 : $urandom_range(1);
            automatic int upset_index = same ? index : $urandom_range(WORDS - 1);
            if (!same && upset_bank == 1 && upset_index == index) upset_bank = 0;
            write_with_upset(1, index, random_data(index), cycle, UPSET_WORD, $urandom_range(2),
                             upset_bank, upset_index);
            read_word(1, index);
            read_word(upset_bank, upset_index);
            settle();
          end
          finish_case($sformatf("coefficient_upset_%s_cycle_%s_word", cycle_names[cycle],
                                word_names[same]));
        end
      end
    end

    // write and operation state upsets during a write
    begin
      automatic string target_names[9] = '{"word", "pending", "armed", "target", "data", "pointer", "select",
                                           "waiting", "respond"};
      for (int target = UPSET_PENDING; target <= UPSET_RESPOND; target++) begin
        for (int k = 0; k < 40; k++) begin
          automatic int index = $urandom_range(WORDS - 1);
          write_with_upset(1, index, random_data(index), k % 4, upset_t'(target), $urandom_range(2), 0, 0);
          read_word(1, index);
          settle();
        end
        read_all();
        finish_case($sformatf("operation_upset_%s", target_names[target]));
      end
    end

    // control reset alone while idle keeps every word
    begin
      fill_both();
      select_active(0);
      control_reset_pulse(4);
      read_word(1, 9);
      read_all();
      finish_case("control_reset_idle_keeps_words");
    end

    // Strobes while the control domain is held in reset are not taken: no
    // answer, no word written and no refusal counted.
    begin
      logic [2:0]  status_out;
      logic [31:0] data_out;
      read_refused_count(count_before);
      select_active(0);
      wait_inside_cycle();
      control_reset = 1'b1;
      tick();
      for (int k = 0; k < 12; k++) begin
        automatic int index = $urandom_range(WORDS - 1);
        case (k % 3)
          0: operate(ACCESS_WRITE, coefficient_address(1, index), random_data(index) ^ 32'h1, status_out, data_out);
          1: operate(ACCESS_READ, coefficient_address(1, index), 0, status_out, data_out);
          default: operate(ACCESS_WRITE, coefficient_address(0, index), random_data(index), status_out, data_out);
        endcase
        if (status_out != NO_ANSWER) error($sformatf("answer %s during the control reset", status_name(status_out)));
      end
      control_reset = 1'b0;
      repeat (4) tick();
      read_all();
      read_refused_count(count_after);
      if (count_after != count_before)
        error($sformatf("refused_count rose by %0d during the control reset", count_after - count_before));
      finish_case("write_during_control_reset_not_taken");
    end

    // A control reset in each cycle of a write. Asserted in the strobe cycle it
    // keeps the write from being taken, and in the arm cycle it is registered at
    // the edge before the commit, so the write is dropped. Asserted in the write
    // cycle or later it is registered only at the commit edge or after, so the
    // write finishes and only its answer is lost. The first access after the
    // release is taken at once.
    begin
      automatic string cycle_names[4] = '{"strobe", "arm", "write", "answer"};
      for (int cycle = 0; cycle < 4; cycle++) begin
        for (int k = 0; k < 12; k++) begin
          automatic int index = $urandom_range(WORDS - 1);
          automatic int other = (index + $urandom_range(1, WORDS - 1)) % WORDS;
          automatic int held = 1 + k % 3;
          automatic logic [31:0] data = random_data(index);
          select_active(0);

          if (cycle == 0) begin
            present(ACCESS_WRITE, coefficient_address(1, index), data);
            wait_inside_cycle();
            control_reset = 1'b1;
            tick();
            withdraw();
            repeat (held - 1) tick();
            if (done_voted()) error("answer to a write strobed into the control reset");
            control_reset = 1'b0;
          end else if (cycle == 1) begin
            present(ACCESS_WRITE, coefficient_address(1, index), data);
            tick();
            withdraw();
            control_reset_pulse(held);
          end else begin
            start_inflight(1, index, data);
            present(ACCESS_WRITE, coefficient_address(1, index), data);
            tick();
            withdraw();
            repeat (cycle - 1) tick();
            control_reset_pulse(held);
            end_inflight();
          end

          // first cycle after the release
          if (k % 2 == 0) write_word(1, other, random_data(other));
          read_word(1, index);
          read_word(1, other);
          repeat (4) begin
            tick();
            if (done_voted()) error("late answer after the control reset");
          end
        end
        read_all();
        finish_case($sformatf("control_reset_in_%s_cycle", cycle_names[cycle]));
      end
    end

    // A control reset asserted 0.5 to 5 ns before the edge that would take a
    // write. The simulation takes nothing then, but in hardware each copy can
    // capture its own part of the take, so one, two or three copies are given a
    // write in hand just after that edge, some aimed at a word of the active
    // bank. In every second pass some copies also miss the reset at that edge,
    // as a late sample that resolves low would, which leaves the drop to the
    // commit step, so the reset is held there for the specified two edges or
    // more. Otherwise it may be released after the taking edge. No word may
    // change in any copy.
    begin
      for (int k = 0; k < 24; k++) begin
        automatic int index = $urandom_range(WORDS - 1);
        automatic int other = (index + $urandom_range(1, WORDS - 1)) % WORDS;
        automatic int held = (k % 2) + 1 + (k / 2) % 3;
        automatic logic [2:0] captured = 3'($urandom_range(1, 7));
        automatic logic [2:0] missed = k % 2 ? 3'($urandom_range(1, 7)) : 3'd0;
        automatic logic [31:0] data = random_data(index);
        select_active(0);

        present(ACCESS_WRITE, coefficient_address(1, index), data);
        #($urandom_range(14000, 18500) * 1ps);
        control_reset = 1'b1;
        @(posedge clk_control);

        // partial take
        #0.2;
        for (int copy = 0; copy < 3; copy++) begin
          automatic coeff_write_t write = write_of(copy);
          if (captured[copy]) begin
            write.pending = 1'b1;
            write.target  = $urandom_range(1) ? coeff_address_t'({1'b1, 6'(index)})
                                              : coeff_address_t'({1'b0, 6'($urandom_range(WORDS - 1))});
            write.data    = $urandom_range(1) ? 18'(data) : 18'($urandom);
            set_write(copy, write);
          end
          if (missed[copy]) set_reset_seen(copy, 1'b0);
        end
        #0.8;
        withdraw();

        repeat (held - 1) begin
          tick();
          if (done_voted()) error("answer to a write taken into the control reset");
        end
        control_reset = 1'b0;

        // first cycle after the release
        if (k % 2 == 0) write_word(1, other, random_data(other));
        read_word(1, index);
        read_word(1, other);
        repeat (4) begin
          tick();
          if (done_voted()) error("late answer after the control reset");
        end
        if (write_of(0) != write_of(1) || write_of(0) != write_of(2)) error("write copies differ after the drop");
      end
      read_all();
      finish_case("control_reset_before_taking_edge_never_commits");
    end

    // a control reset over a read strobe, then the read again in the first cycle after it
    begin
      for (int k = 0; k < 20; k++) begin
        automatic int index = $urandom_range(WORDS - 1);
        present(ACCESS_READ, coefficient_address(k % 2, index), 0);
        control_reset_pulse($urandom_range(1, 4));
        withdraw();
        read_word(k % 2, index);
      end
      read_all();
      finish_case("control_reset_first_cycle_read");
    end

    // the bunch domain in reset: reads answered, writes refused while the swap shows pending
    begin
      select_active(0);
      bunch_reset = 1'b1;
      status.bunch_in_reset = 1'b1;
      status.swap_pending   = 1'b1;
      for (int k = 0; k < 10; k++) begin
        automatic int index = $urandom_range(WORDS - 1);
        write_word(1, index, random_data(index), STATUS_REFUSED);
        read_word(1, index);
        read_word(0, index);
      end
      bunch_reset = 1'b0;
      status.bunch_in_reset = 1'b0;
      status.swap_pending   = 1'b0;
      write_word(1, 11, $urandom);
      read_word(1, 11);
      read_all();
      finish_case("bunch_reset_keeps_coefficients");
    end

    // the eth_tx reset alone in mid-traffic
    begin
      select_active(0);
      fork
        begin
          repeat (7) @(posedge clk_control);
          #3;
          eth_tx_reset = 1'b1;
          repeat (5) @(posedge clk_control);
          #1;
          eth_tx_reset = 1'b0;
        end
        for (int k = 0; k < 8; k++) begin
          automatic int index = $urandom_range(WORDS - 1);
          write_word(1, index, random_data(index));
          read_word(1, index);
        end
      join
      read_all();
      finish_case("eth_tx_reset_keeps_coefficients");
    end

    // Power-on reset in the write cycle. The word has kept its old value so far,
    // and every word is cleared.
    begin
      automatic int index = 17;
      select_active(0);
      fill_inactive(1);
      select_active(0);
      present(ACCESS_WRITE, coefficient_address(1, index), 32'h0002_5a5a);
      tick();
      withdraw();
      tick();
      wait_inside_cycle();
      power_on();
      tick();
      check_now("after power-on");
      read_all();
      write_word(1, index, 32'h0002_5a5a);
      read_word(1, index);
      finish_case("power_on_reset_mid_write_clears_every_word");
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "coefficient storage tests failed");
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "coefficient storage testbench timed out");
  end

endmodule
