// Behavioural 512 Mbit x32 SDR SDRAM, timing as assumed in Post-mortem buffer and
// transient recorder, section SDRAM controller
`timescale 1ns/1ps

module sdram_model #(
  parameter int  POWER_UP_CYCLES  = 20_000,
  parameter int  T_RP             = 2,
  parameter int  T_RCD            = 2,
  parameter int  T_RAS_MIN        = 5,
  parameter int  T_RAS_MAX        = 10_000,
  parameter int  T_RC             = 7,
  parameter int  T_RFC            = 7,
  parameter int  T_WR             = 2,
  parameter int  T_MRD            = 2,
  parameter int  REFRESH_INTERVAL = 780,
  parameter int  POWER_UP_REFRESHES = 8,
  parameter real OUTPUT_HOLD      = 2.5,
  parameter int  PRINT_LIMIT      = 20
) (
  input  logic        clk,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] addr,
  input  logic [3:0]  dqm,
  inout  wire  [31:0] dq
);

  localparam int CAS_LATENCY = 3;
  localparam int COLUMNS     = 512;

  // full page, sequential, CAS latency 3, burst writes
  localparam logic [12:0] MODE_EXPECTED = 13'b000_0_00_011_0_111;

  // At most this many refreshes may be banked ahead of the average. With 12,
  // any 8,192 refreshes in a row fall within (8,191 + 13) x 780 cycles, which
  // is 63.99 ms, so the 64 ms row limit follows from the running check.
  localparam int REFRESH_BANK_LIMIT = 12;

  typedef enum logic [3:0] {
    COMMAND_NOP, COMMAND_ACTIVE, COMMAND_READ, COMMAND_WRITE, COMMAND_TERMINATE,
    COMMAND_PRECHARGE, COMMAND_REFRESH, COMMAND_MODE
  } command_t;

  typedef enum logic [1:0] {BURST_IDLE, BURST_READ, BURST_WRITE} burst_t;

  // Storage is kept by row, so a full array costs 128 MB rather than a map
  // entry per word. Bits 35:32 of a word mark its written byte lanes.
  typedef logic [35:0] page_t [COLUMNS];
  page_t pages [bit [14:0]];
  longint words_written;

  function automatic logic [35:0] fetch(input logic [23:0] address);
    return pages.exists(address[23:9]) ? pages[address[23:9]][address[8:0]] : '0;
  endfunction

  // error bookkeeping
  int error_count;
  int check_errors [string];

  function automatic void report_error(input string check, input string message);
    error_count++;
    if (check_errors.exists(check)) check_errors[check]++;
    else check_errors[check] = 1;
    if (check_errors[check] <= PRINT_LIMIT)
      $display("sdram_model: ERROR %s at %0d ns, cycle %0d: %s", check, $time, cycle, message);
    else if (check_errors[check] == PRINT_LIMIT + 1)
      $display("sdram_model: ERROR %s repeats, further ones counted only", check);
  endfunction

  function automatic int errors_of(input string check);
    return check_errors.exists(check) ? check_errors[check] : 0;
  endfunction

  // bank and command state
  longint      cycle;
  int          nop_cycles;
  bit          precharged_all;
  int          power_up_refreshes;
  bit          initialized;

  bit          open [4];
  logic [12:0] open_row [4];
  longint      last_active [4];
  longint      last_precharge [4];
  longint      last_write_data [4];
  bit          ras_max_reported [4];
  longint      last_refresh;
  longint      last_mode;

  longint      refresh_deadline;
  bit          refresh_started;
  bit          refresh_overdue;

  burst_t      burst;
  logic [1:0]  burst_bank;
  logic [8:0]  burst_column;

  // read pipeline, indexed by the cycle of the read modulo 8
  bit          pipe_valid [8];
  logic [31:0] pipe_data [8];
  logic [3:0]  pipe_written [8];
  logic [23:0] pipe_address [8];
  logic [3:0]  dqm_history [8];

  logic [31:0] dq_out;
  logic [3:0]  dq_drive;

  for (genvar lane = 0; lane < 4; lane++) begin : lanes
    assign dq[8*lane +: 8] = dq_drive[lane] ? dq_out[8*lane +: 8] : 8'hzz;
  end

  // Applying power clears the array and every timer. The testbench calls this
  // to start a new power-up sequence on the same instance.
  function automatic void power_on();
    pages.delete();
    words_written = 0;
    nop_cycles = 0;
    precharged_all = 0;
    power_up_refreshes = 0;
    initialized = 0;
    for (int bank = 0; bank < 4; bank++) begin
      open[bank] = 0;
      last_active[bank] = -1_000_000;
      last_precharge[bank] = -1_000_000;
      last_write_data[bank] = -1_000_000;
      ras_max_reported[bank] = 0;
    end
    last_refresh = -1_000_000;
    last_mode = -1_000_000;
    refresh_started = 0;
    refresh_overdue = 0;
    burst = BURST_IDLE;
    for (int slot = 0; slot < 8; slot++) pipe_valid[slot] = 0;
  endfunction

  initial begin
    cycle = 0;
    error_count = 0;
    dq_drive = 0;
    dq_out = '0;
    power_on();
  end

  function automatic command_t decode();
    if (cs_n) return COMMAND_NOP;
    case ({ras_n, cas_n, we_n})
      3'b111:  return COMMAND_NOP;
      3'b011:  return COMMAND_ACTIVE;
      3'b101:  return COMMAND_READ;
      3'b100:  return COMMAND_WRITE;
      3'b110:  return COMMAND_TERMINATE;
      3'b010:  return COMMAND_PRECHARGE;
      3'b001:  return COMMAND_REFRESH;
      default: return COMMAND_MODE;
    endcase
  endfunction

  function automatic string command_name(input command_t command);
    string name = command.name();
    return name.substr(8, name.len() - 1);
  endfunction

  function automatic logic [23:0] word_address(input logic [1:0] bank, input logic [12:0] row,
                                               input logic [8:0] column);
    return {bank, row, column};
  endfunction

  function automatic logic [3:0] lane_mask(input logic [3:0] mask);
    return ~mask;
  endfunction

  // checks shared by several commands
  function automatic void check_refresh_recovery(input string name);
    if (cycle - last_refresh < T_RFC)
      report_error("tRFC", $sformatf("%s %0d cycles after AUTO REFRESH", name, cycle - last_refresh));
    if (cycle - last_mode < T_MRD)
      report_error("tMRD", $sformatf("%s %0d cycles after LOAD MODE REGISTER", name, cycle - last_mode));
  endfunction

  function automatic bit any_open();
    return open[0] | open[1] | open[2] | open[3];
  endfunction

  function automatic void close_bank(input int bank);
    if (cycle - last_active[bank] < T_RAS_MIN)
      report_error("tRAS_min", $sformatf("bank %0d precharged %0d cycles after ACTIVE", bank,
                                  cycle - last_active[bank]));
    if (cycle - last_write_data[bank] < T_WR)
      report_error("tWR", $sformatf("bank %0d precharged %0d cycles after the last write data", bank,
                             cycle - last_write_data[bank]));
    open[bank] = 0;
    last_precharge[bank] = cycle;
    if (burst != BURST_IDLE && burst_bank == bank) burst = BURST_IDLE;
  endfunction

  // power-up rules, true when the command may go on
  function automatic bit power_up_allows(input command_t command);
    if (initialized) return 1;
    if (!precharged_all && nop_cycles < POWER_UP_CYCLES) begin
      report_error("power_up_wait", $sformatf("command %s after %0d of %0d NOP cycles", command_name(command),
                                       nop_cycles, POWER_UP_CYCLES));
      return 0;
    end
    case (command)
      COMMAND_PRECHARGE:
        if (addr[10]) return 1;
      COMMAND_REFRESH:
        if (precharged_all) return 1;
      COMMAND_MODE:
        if (precharged_all && power_up_refreshes >= POWER_UP_REFRESHES) return 1;
      default: ;
    endcase
    if (precharged_all)
      report_error("power_up_order", $sformatf("%s after PRECHARGE ALL and %0d AUTO REFRESH",
                                               command_name(command), power_up_refreshes));
    else
      report_error("power_up_order", $sformatf("%s before PRECHARGE ALL", command_name(command)));
    return 0;
  endfunction

  // refresh bookkeeping
  function automatic void count_refresh();
    if (!refresh_started) begin
      refresh_started = 1;
      refresh_deadline = cycle + REFRESH_INTERVAL;
    end else begin
      if (refresh_deadline > cycle + REFRESH_BANK_LIMIT * REFRESH_INTERVAL)
        refresh_deadline = cycle + REFRESH_BANK_LIMIT * REFRESH_INTERVAL;
      refresh_deadline += REFRESH_INTERVAL;
    end
    if (refresh_overdue) refresh_deadline = cycle + REFRESH_INTERVAL;
    refresh_overdue = 0;
  endfunction

  // read data for the next edge
  function automatic void schedule_output(output logic [3:0] drive, output logic [31:0] data);
    int          slot;
    logic [3:0]  lanes;
    slot = int'((cycle - CAS_LATENCY + 1) & 7);
    drive = 0;
    data = '0;
    if (cycle - CAS_LATENCY + 1 < 0 || !pipe_valid[slot]) return;
    pipe_valid[slot] = 0;
    lanes = lane_mask(dqm_history[(cycle - 1) & 7]);
    if (lanes == 4'b0000) return;
    if ((lanes & ~pipe_written[slot]) != 0)
      report_error("unwritten_read", $sformatf("word 0x%07h lanes %b never written", pipe_address[slot],
                                        lanes & ~pipe_written[slot]));
    drive = lanes;
    data = pipe_data[slot];
  endfunction

  always @(posedge clk) begin
    command_t    command;
    logic [23:0] address;
    logic [3:0]  next_drive;
    logic [31:0] next_data;
    bit          taken;

    cycle++;
    command = decode();
    dqm_history[cycle & 7] = dqm;
    pipe_valid[cycle & 7] = 0;

    // Power-down while CKE is low. No command is taken and a running burst is
    // dropped, because clock suspend is not modelled.
    if (!cke) begin
      if (burst != BURST_IDLE)
        report_error("cke_low", "CKE low during a burst");
      burst = BURST_IDLE;
      command = COMMAND_NOP;
    end

    // power-up wait
    if (!initialized && !precharged_all) begin
      if (command == COMMAND_NOP && cke) nop_cycles++;
    end

    taken = command == COMMAND_NOP || power_up_allows(command);

    if (command != COMMAND_NOP && taken)
      check_refresh_recovery(command_name(command));

    // write data of a running burst, taken unless a command ends it here
    if (burst == BURST_WRITE && !(taken && command inside {COMMAND_TERMINATE, COMMAND_PRECHARGE,
                                                          COMMAND_READ, COMMAND_WRITE})) begin
      address = word_address(burst_bank, open_row[burst_bank], burst_column);
      store(address);
      burst_column++;
    end

    if (taken) case (command)
      COMMAND_ACTIVE: begin
        if (open[ba])
          report_error("bank_open", $sformatf("ACTIVE to bank %0d, row %0d already open", ba, open_row[ba]));
        else begin
          if (cycle - last_precharge[ba] < T_RP)
            report_error("tRP", $sformatf("ACTIVE to bank %0d %0d cycles after PRECHARGE", ba,
                                   cycle - last_precharge[ba]));
          if (cycle - last_active[ba] < T_RC)
            report_error("tRC", $sformatf("ACTIVE to bank %0d %0d cycles after the previous ACTIVE", ba,
                                   cycle - last_active[ba]));
          open[ba] = 1;
          open_row[ba] = addr;
          last_active[ba] = cycle;
          ras_max_reported[ba] = 0;
        end
      end

      COMMAND_READ, COMMAND_WRITE: begin
        if (!open[ba]) begin
          report_error("bank_not_open", $sformatf("%s to bank %0d, which is idle", command_name(command), ba));
          burst = BURST_IDLE;
        end else begin
          if (cycle - last_active[ba] < T_RCD)
            report_error("tRCD", $sformatf("%s to bank %0d %0d cycles after ACTIVE", command_name(command), ba,
                                    cycle - last_active[ba]));
          if (addr[10])
            report_error("auto_precharge", $sformatf("%s with auto precharge in full-page mode",
                                              command_name(command)));
          burst = command == COMMAND_READ ? BURST_READ : BURST_WRITE;
          burst_bank = ba;
          burst_column = addr[8:0];
          if (burst == BURST_WRITE) begin
            store(word_address(ba, open_row[ba], burst_column));
            burst_column++;
          end
        end
      end

      COMMAND_TERMINATE:
        burst = BURST_IDLE;

      COMMAND_PRECHARGE: begin
        if (addr[10]) begin
          for (int bank = 0; bank < 4; bank++)
            if (open[bank]) close_bank(bank);
            else last_precharge[bank] = cycle;
          if (!initialized) precharged_all = 1;
        end else if (open[ba])
          close_bank(ba);
      end

      COMMAND_REFRESH: begin
        if (any_open())
          report_error("bank_open", $sformatf("AUTO REFRESH with banks %b open",
                                       {open[3], open[2], open[1], open[0]}));
        for (int bank = 0; bank < 4; bank++)
          if (cycle - last_precharge[bank] < T_RP)
            report_error("tRP", $sformatf("AUTO REFRESH %0d cycles after PRECHARGE of bank %0d",
                                   cycle - last_precharge[bank], bank));
        last_refresh = cycle;
        if (!initialized) power_up_refreshes++;
        count_refresh();
      end

      COMMAND_MODE: begin
        if (any_open())
          report_error("bank_open", "LOAD MODE REGISTER with a bank open");
        if (ba != 2'b00 || addr != MODE_EXPECTED)
          report_error("mode_register", $sformatf("mode 0x%04h in bank %0d, expected 0x%04h", addr, ba,
                                           MODE_EXPECTED));
        last_mode = cycle;
        initialized = 1;
      end

      default: ;
    endcase

    // data of a running read burst, the command cycle included
    if (burst == BURST_READ) begin
      address = word_address(burst_bank, open_row[burst_bank], burst_column);
      pipe_valid[cycle & 7] = 1;
      {pipe_written[cycle & 7], pipe_data[cycle & 7]} = fetch(address);
      pipe_address[cycle & 7] = address;
      burst_column++;
    end

    // row held open too long
    for (int bank = 0; bank < 4; bank++)
      if (open[bank] && !ras_max_reported[bank] && cycle - last_active[bank] > T_RAS_MAX) begin
        report_error("tRAS_max", $sformatf("bank %0d open for more than %0d cycles", bank, T_RAS_MAX));
        ras_max_reported[bank] = 1;
      end

    // running refresh interval
    if (refresh_started && !refresh_overdue && cycle > refresh_deadline) begin
      report_error("refresh_interval", $sformatf("refreshes fell behind one per %0d cycles",
                                          REFRESH_INTERVAL));
      refresh_overdue = 1;
    end

    // The data for the next edge replaces the current data after the output
    // hold time, so a controller that samples late still sees this edge's word.
    schedule_output(next_drive, next_data);
    dq_out <= #(OUTPUT_HOLD) next_data;
    dq_drive <= #(OUTPUT_HOLD) next_drive;
  end

  // Masked lanes keep their old contents.
  function automatic void store(input logic [23:0] address);
    logic [35:0] word;
    logic [3:0]  lanes;
    lanes = lane_mask(dqm);
    if (lanes == 4'b0000) return;
    if ((dq_drive & lanes) != 0)
      report_error("bus_contention", "write data taken while the model drives read data");
    word = fetch(address);
    if (word[35:32] == 4'b0000) words_written++;
    for (int lane = 0; lane < 4; lane++)
      if (lanes[lane]) word[8*lane +: 8] = dq[8*lane +: 8];
    word[35:32] |= lanes;
    if (!pages.exists(address[23:9])) pages[address[23:9]] = '{default: '0};
    pages[address[23:9]][address[8:0]] = word;
    last_write_data[address[23:22]] = cycle;
  endfunction

  // stored word for a testbench, and whether all four lanes were written
  function automatic bit peek(input logic [23:0] address, output logic [31:0] data);
    logic [35:0] word = fetch(address);
    data = word[31:0];
    return word[35:32] == 4'b1111;
  endfunction

  // A word that an earlier run left in the part, set by a testbench. It is
  // not counted in words_written.
  function automatic void load(input logic [23:0] address, input logic [31:0] data);
    if (!pages.exists(address[23:9])) pages[address[23:9]] = '{default: '0};
    pages[address[23:9]][address[8:0]] = {4'b1111, data};
  endfunction

  // count of errors, printed by check
  function automatic int summary();
    string names = "";
    foreach (check_errors[name]) names = {names, $sformatf(" %s %0d", name, check_errors[name])};
    if (error_count == 0)
      $display("sdram_model: no errors in %0d cycles, %0d words written", cycle, words_written);
    else
      $display("sdram_model: %0d errors in %0d cycles:%s", error_count, cycle, names);
    return error_count;
  endfunction

endmodule
