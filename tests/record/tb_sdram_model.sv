// SDRAM model: legal sequences stay quiet, each broken rule raises its own check
`timescale 1ns/1ps

module tb_sdram_model;

  localparam logic [2:0] NOP = 3'b111, ACTIVE = 3'b011, READ = 3'b101, WRITE = 3'b100,
                         TERMINATE = 3'b110, PRECHARGE = 3'b010, REFRESH = 3'b001, MODE = 3'b000;
  localparam logic [12:0] MODE_FULL_PAGE = 13'h037;
  localparam int POWER_UP_CYCLES = 20_000;

  localparam string CHECKS [18] = '{
    "power_up_wait", "power_up_order", "mode_register", "cke_low", "tRP", "tRCD", "tRAS_min",
    "tRAS_max", "tRC", "tRFC", "tWR", "tMRD", "bank_not_open", "bank_open", "auto_precharge",
    "refresh_interval", "unwritten_read", "bus_contention"
  };

  logic clk = 0;
  always #5 clk = ~clk;

  logic        cke = 1, cs_n = 1, ras_n = 1, cas_n = 1, we_n = 1;
  logic [1:0]  ba = '0;
  logic [12:0] addr = '0;
  logic [3:0]  dqm = '0;
  logic [31:0] write_data = '0;
  logic        write_drive = 0;
  wire  [31:0] dq;

  assign dq = write_drive ? write_data : 'z;

  sdram_model #(.POWER_UP_CYCLES(POWER_UP_CYCLES)) model (
    .clk(clk), .cke(cke), .cs_n(cs_n), .ras_n(ras_n), .cas_n(cas_n), .we_n(we_n),
    .ba(ba), .addr(addr), .dqm(dqm), .dq(dq)
  );

  // bus as seen at each rising edge
  longint      edge_count = 0;
  logic [31:0] bus_value [1024];
  logic [3:0]  bus_lanes [1024];

  always @(posedge clk) begin
    edge_count++;
    bus_value[edge_count % 1024] = dq;
    bus_lanes[edge_count % 1024] = model.dq_drive;
  end

  // result counting
  int passed = 0, failed = 0;
  int case_errors = 0;
  int count_at_start [string];

  function automatic void mismatch(input string message);
    case_errors++;
    if (case_errors <= 5) $display("  %s", message);
  endfunction

  function automatic void start_case();
    case_errors = 0;
    foreach (CHECKS[index]) count_at_start[CHECKS[index]] = model.errors_of(CHECKS[index]);
  endfunction

  // Every check in the expected list must have fired exactly once and no other.
  function automatic void finish_case(input string name, input string expected [$] = {});
    foreach (CHECKS[index]) begin
      automatic int fired = model.errors_of(CHECKS[index]) - count_at_start[CHECKS[index]];
      automatic int wanted = 0;
      foreach (expected[k]) if (expected[k] == CHECKS[index]) wanted = 1;
      if (fired != wanted)
        mismatch($sformatf("%s fired %0d times, expected %0d", CHECKS[index], fired, wanted));
    end
    if (case_errors == 0) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d mismatches)", name, case_errors);
    end
  endfunction

  // one command cycle, driven between the model's sampling edges
  task automatic step(input logic [2:0] command = NOP, input logic [1:0] bank = 0,
                      input logic [12:0] address = 0, input bit drive = 0,
                      input logic [31:0] data = 0, input logic [3:0] mask = 0);
    cs_n = command == NOP;
    {ras_n, cas_n, we_n} = command;
    ba = bank;
    addr = address;
    write_drive = drive;
    write_data = data;
    dqm = mask;
    @(negedge clk);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) step();
  endtask

  function automatic longint next_cycle();
    return edge_count + 1;
  endfunction

  task automatic refresh();
    step(PRECHARGE, 0, 13'h400);
    idle(1);
    step(REFRESH);
    idle(6);
  endtask

  task automatic power_up(input int refreshes = 8, input bit with_mode = 1);
    model.power_on();
    idle(POWER_UP_CYCLES);
    step(PRECHARGE, 0, 13'h400);
    idle(1);
    repeat (refreshes) begin
      step(REFRESH);
      idle(6);
    end
    if (with_mode) begin
      step(MODE, 0, MODE_FULL_PAGE);
      idle(1);
    end
  endtask

  function automatic logic [31:0] pattern(input int bank, input int row, input int column);
    return {bank[1:0], row[12:0], column[8:0], 8'h5a};
  endfunction

  // Words from the 513th on are inverted, so a wrap within the page shows.
  task automatic write_burst(input int bank, input int row, input int column, input int count);
    for (int k = 0; k < count; k++)
      step(k == 0 ? WRITE : NOP, bank, 13'(column), 1,
           pattern(bank, row, (column + k) % 512) ^ (k >= 512 ? '1 : '0));
    step(TERMINATE);
  endtask

  task automatic read_burst(input int bank, input int column, input int count,
                            ref logic [31:0] words [$]);
    longint first = next_cycle();
    step(READ, bank, 13'(column));
    idle(count - 1);
    step(TERMINATE);
    idle(3);
    words.delete();
    for (int k = 0; k < count; k++) words.push_back(bus_value[(first + k + 3) % 1024]);
  endtask

  task automatic check_burst(input int bank, input int row, input int column, input int count,
                             input int inverted_columns = 0);
    logic [31:0] words [$];
    read_burst(bank, column, count, words);
    foreach (words[k])
      if (words[k] !== (pattern(bank, row, (column + k) % 512)
                        ^ ((column + k) % 512 < inverted_columns ? '1 : '0)))
        mismatch($sformatf("bank %0d row %0d column %0d read 0x%08h", bank, row, (column + k) % 512,
                           words[k]));
  endtask

  initial begin
    @(negedge clk);

    // legal sequences
    start_case();
    power_up();
    finish_case("power_up_legal");

    start_case();
    step(ACTIVE, 1, 100);
    idle(1);
    write_burst(1, 100, 0, 520);
    idle(1);
    step(PRECHARGE, 1, 0);
    idle(1);
    refresh();
    step(ACTIVE, 1, 100);
    idle(1);
    check_burst(1, 100, 8, 512, 8);
    step(PRECHARGE, 1, 0);
    idle(1);
    finish_case("full_page_wraps_and_reads_back");

    // Lanes masked on the write keep their old bytes, and lanes masked on the
    // read are released two cycles after DQM.
    start_case();
    refresh();
    step(ACTIVE, 2, 7);
    idle(1);
    step(WRITE, 2, 0, 1, 32'h1111_1111);
    step(NOP, 2, 0, 1, 32'h2222_2222, 4'b0011);
    step(TERMINATE);
    idle(1);
    step(WRITE, 2, 0, 1, 32'h3333_3333, 4'b1110);
    step(TERMINATE);
    idle(1);
    begin
      automatic longint first = next_cycle();
      step(READ, 2, 0);
      step(NOP, 2, 0);
      step(TERMINATE, 2, 0, 0, 0, 4'b0011);
      idle(3);
      if (bus_value[(first + 3) % 1024] !== 32'h1111_1133)
        mismatch($sformatf("masked write gave 0x%08h", bus_value[(first + 3) % 1024]));
      if (bus_lanes[(first + 4) % 1024] !== 4'b1100)
        mismatch($sformatf("read mask drove lanes %b", bus_lanes[(first + 4) % 1024]));
      if (bus_value[(first + 4) % 1024][31:16] !== 16'h2222)
        mismatch($sformatf("partial word read 0x%08h", bus_value[(first + 4) % 1024]));
    end
    step(PRECHARGE, 2, 0);
    idle(1);
    finish_case("byte_masks_on_write_and_read");

    // four banks open at once, bursts interleaved
    start_case();
    refresh();
    for (int bank = 0; bank < 4; bank++) step(ACTIVE, bank, 13'(200 + bank));
    for (int bank = 0; bank < 4; bank++) write_burst(bank, 200 + bank, 64 * bank, 16);
    idle(1);
    for (int bank = 0; bank < 4; bank++) check_burst(bank, 200 + bank, 64 * bank, 16);
    step(PRECHARGE, 0, 13'h400);
    idle(1);
    finish_case("four_banks_interleaved");

    // The controller's pattern: a refresh every 760 cycles with a page burst
    // between, then every 780 cycles, the longest legal average.
    start_case();
    for (int interval = 0; interval < 40; interval++) begin
      automatic longint start = next_cycle();
      automatic int period = interval < 20 ? 760 : 780;
      refresh();
      step(ACTIVE, interval % 4, 13'(300 + interval));
      idle(1);
      write_burst(interval % 4, 300 + interval, 0, 512);
      idle(1);
      step(PRECHARGE, interval % 4, 0);
      idle(period - int'(next_cycle() - start));
    end
    refresh();
    finish_case("refresh_every_760_then_780");

    // power-up rules
    start_case();
    model.power_on();
    idle(100);
    step(PRECHARGE, 0, 13'h400);
    idle(1);
    finish_case("bad_precharge_before_wait", '{"power_up_wait"});

    start_case();
    power_up(8, 0);
    step(ACTIVE, 0, 1);
    idle(1);
    finish_case("bad_active_before_mode", '{"power_up_order"});

    start_case();
    power_up(7, 0);
    step(MODE, 0, MODE_FULL_PAGE);
    idle(1);
    finish_case("bad_mode_after_seven_refreshes", '{"power_up_order"});

    start_case();
    power_up(8, 0);
    step(MODE, 0, 13'h033);
    idle(1);
    finish_case("bad_mode_burst_of_eight", '{"mode_register"});

    start_case();
    power_up(8, 0);
    step(MODE, 0, MODE_FULL_PAGE);
    step(ACTIVE, 0, 1);
    idle(10);
    finish_case("bad_active_one_cycle_after_mode", '{"tMRD"});

    start_case();
    power_up();
    step(ACTIVE, 0, 1);
    idle(1);
    write_burst(0, 1, 0, 4);
    idle(1);
    step(PRECHARGE, 0, 0);
    idle(1);
    cke = 0;
    idle(20);
    cke = 1;
    idle(1);
    step(ACTIVE, 0, 1);
    idle(1);
    check_burst(0, 1, 0, 4);
    step(PRECHARGE, 0, 0);
    idle(1);
    finish_case("power_down_with_banks_idle");

    start_case();
    step(ACTIVE, 0, 1);
    idle(1);
    step(WRITE, 0, 0, 1, 32'h1);
    cke = 0;
    idle(1);
    cke = 1;
    step(TERMINATE);
    idle(10);
    finish_case("bad_cke_low_during_burst", '{"cke_low"});

    // bank timing
    start_case();
    power_up();
    step(PRECHARGE, 0, 13'h400);
    step(ACTIVE, 0, 1);
    idle(10);
    finish_case("bad_active_one_cycle_after_precharge", '{"tRP"});

    start_case();
    power_up();
    step(ACTIVE, 0, 1);
    idle(4);
    step(PRECHARGE, 0, 0);
    step(ACTIVE, 0, 2);
    idle(10);
    finish_case("bad_active_six_cycles_after_active", '{"tRC", "tRP"});

    start_case();
    power_up();
    step(REFRESH);
    idle(2);
    step(ACTIVE, 0, 1);
    idle(10);
    finish_case("bad_active_three_cycles_after_refresh", '{"tRFC"});

    start_case();
    power_up();
    step(ACTIVE, 3, 1);
    step(WRITE, 3, 0, 1, 32'h1);
    step(TERMINATE);
    idle(10);
    finish_case("bad_write_one_cycle_after_active", '{"tRCD"});

    start_case();
    power_up();
    step(ACTIVE, 3, 1);
    idle(2);
    step(PRECHARGE, 3, 0);
    idle(10);
    finish_case("bad_precharge_three_cycles_after_active", '{"tRAS_min"});

    // Twelve refreshes are banked first, so the row stays open past tRAS max
    // before the refresh check comes due.
    start_case();
    power_up();
    repeat (12) begin
      step(REFRESH);
      idle(6);
    end
    step(ACTIVE, 1, 1);
    idle(10_005);
    step(PRECHARGE, 1, 0);
    idle(1);
    refresh();
    finish_case("bad_row_open_10005_cycles", '{"tRAS_max"});

    start_case();
    power_up();
    step(ACTIVE, 2, 1);
    idle(1);
    for (int k = 0; k < 4; k++) step(k == 0 ? WRITE : NOP, 2, 0, 1, 32'(k));
    step(PRECHARGE, 2, 0);
    idle(10);
    finish_case("bad_precharge_right_after_write_data", '{"tWR"});

    // bank state
    start_case();
    power_up();
    step(READ, 2, 0);
    step(TERMINATE);
    idle(10);
    finish_case("bad_read_of_idle_bank", '{"bank_not_open"});

    start_case();
    power_up();
    step(ACTIVE, 1, 1);
    idle(7);
    step(ACTIVE, 1, 2);
    idle(10);
    finish_case("bad_active_to_open_bank", '{"bank_open"});

    start_case();
    power_up();
    step(ACTIVE, 3, 1);
    idle(7);
    step(REFRESH);
    idle(10);
    finish_case("bad_refresh_with_open_bank", '{"bank_open"});

    start_case();
    power_up();
    step(ACTIVE, 0, 1);
    idle(1);
    step(WRITE, 0, 13'h400, 1, 32'h1);
    step(TERMINATE);
    idle(10);
    finish_case("bad_write_with_auto_precharge", '{"auto_precharge"});

    // refresh interval
    start_case();
    power_up();
    idle(12_000);
    refresh();
    idle(100);
    finish_case("bad_no_refresh_for_12000_cycles", '{"refresh_interval"});

    // At 790 cycles the debt grows by 10 cycles per refresh and the banked
    // credit of the power-up refreshes runs out after several hundred.
    start_case();
    power_up();
    for (int interval = 0; interval < 2_000; interval++) begin
      refresh();
      idle(790 - 9);
      if (model.errors_of("refresh_interval") != count_at_start["refresh_interval"]) break;
    end
    if (model.cycle < 200_000) mismatch("refresh check fired too early");
    finish_case("bad_refresh_every_790_cycles", '{"refresh_interval"});

    // data
    start_case();
    power_up();
    step(ACTIVE, 0, 9);
    idle(1);
    step(READ, 0, 5);
    step(TERMINATE);
    idle(10);
    finish_case("bad_read_of_unwritten_word", '{"unwritten_read"});

    start_case();
    power_up();
    step(ACTIVE, 0, 9);
    idle(1);
    write_burst(0, 9, 0, 4);
    idle(1);
    step(READ, 0, 0);
    step(WRITE, 0, 0, 1, 32'h1);
    step(NOP, 0, 0, 1, 32'h2);
    step(NOP, 0, 0, 1, 32'h3);
    step(TERMINATE);
    idle(10);
    finish_case("bad_write_into_pending_read_data", '{"bus_contention"});

    void'(model.summary());
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #100ms;
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
