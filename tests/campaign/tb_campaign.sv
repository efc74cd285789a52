// Upset campaign around the top-level testbench: one upset per forked child
`timescale 1ns / 1ps
module tb_campaign;
  import "DPI-C" function int campaign_open(input string directory, input int jobs, input int seconds,
                                            input longint slots);
  import "DPI-C" function void campaign_sample(input longint slot, input int value);
  import "DPI-C" function int campaign_fork(input int index, input longint first_slot, input longint end_slot,
                                            input longint reached);
  import "DPI-C" function void campaign_child_done(input int code);
  import "DPI-C" function void campaign_child_shift(input longint shift_ps);
  import "DPI-C" function void campaign_collect(input longint reached);
  import "DPI-C" function int campaign_close();
  import "DPI-C" function longint campaign_compared();

  tb_top tb ();

  `include "upset_hooks.svh"

  localparam real START_NS = 100.0;
  localparam real SLOT_NS = 2.5;
  localparam real TURN_NS = 10_000.0;
  localparam int  SLOTS_PER_TURN = 4000;

  string  directory = "";
  string  list_name = "";
  int     jobs = 2;
  int     child_seconds = 120;
  int     window_turns = 0;
  int     run_turns = 3;
  int     settle_us = 20;

  longint window_first_slot = 0;
  longint reached = -1;
  bit     recording = 0;

  // drawn upsets, sorted by time
  int     upset_index[$];
  longint upset_time_ps[$];
  int     upset_kind[$];
  int     upset_target[$];
  int     upset_word[$];
  int     upset_bit[$];
  int     upset_clocks[$];

  function automatic longint slot_now();
    return longint'($floor(($realtime - START_NS) / SLOT_NS + 0.5)) - window_first_slot;
  endfunction

  // DAC pins by 2.5 ns slot, amp_enable in bit 14
  always @(tb.dac_clk) begin
    if (recording && (tb.dac_clk === 1'b1 || tb.dac_clk === 1'b0)) begin
      longint slot;
      slot = slot_now();
      #(SLOT_NS / 2.0);
      campaign_sample(slot, int'({tb.amp_enable === 1'b1, tb.dac_data}));
      if (slot > reached) reached = slot;
    end
  end

  function automatic bit flip(input int k);
    if (upset_kind[k] == 0) return flip_flop(upset_target[k], upset_bit[k]);
    return flip_ram(upset_target[k], upset_word[k], upset_bit[k]);
  endfunction

  function automatic int read_back(input int k);
    if (upset_kind[k] == 0) return read_flop(upset_target[k], upset_bit[k]);
    return read_ram(upset_target[k], upset_word[k], upset_bit[k]);
  endfunction

  // A flip must not share a time step with an edge of a clock that can
  // overwrite the bit, because the order of the two is then up to the
  // scheduler. The flip is kept GUARD_NS clear of the next predicted edge, and
  // the bit is read back just before that edge.
  localparam real GUARD_NS = 0.05;
  localparam real STEP_NS = 0.02;
  localparam real PLACE_LIMIT_NS = 1.0;
  localparam real NO_EDGE_NS = 1.0e9;

  function automatic bit clock_running(input int c);
    return clock_edges[c] > 1 && $realtime - clock_last[c] < 1.5 * clock_period[c];
  endfunction

  // Time to the next predicted edge of the clocks in mask. It is negative
  // while an edge is late, and zero in the time step of an edge, whose
  // registers may not have been updated yet.
  function automatic real next_edge_ns(input int mask);
    real soonest = NO_EDGE_NS;
    for (int c = 0; c < CLOCKS; c++) begin
      real due;
      if (!mask[c] || !clock_running(c)) continue;
      due = clock_last[c] == $realtime ? 0.0 : clock_last[c] + clock_period[c] - $realtime;
      if (due < soonest) soonest = due;
    end
    return soonest;
  endfunction

  // Child: the flip must take and hold up to the next edge of its own clock,
  // then the DAC runs for run_turns.
  task automatic child_run(input int k, input longint end_slot);
    int     original, flipped;
    int     mask = upset_clocks[k];
    real    drawn = $realtime;
    real    due;
    longint edges[CLOCKS];

    // clear of the clock edges
    due = next_edge_ns(mask);
    while (due < GUARD_NS) begin
      if ($realtime - drawn > PLACE_LIMIT_NS) campaign_child_done(6);
      #(STEP_NS);
      due = next_edge_ns(mask);
    end
    campaign_child_shift(longint'(($realtime - drawn) * 1000.0));

    // flip and hold
    foreach (edges[c]) edges[c] = clock_edges[c];
    original = read_back(k);
    if (original < 0 || !flip(k)) campaign_child_done(3);
    flipped = read_back(k);
    if (flipped < 0 || flipped == original) campaign_child_done(3);
    if (due < NO_EDGE_NS) #(due - GUARD_NS / 2.0);
    else #0.001;
    foreach (edges[c]) if (mask[c] && clock_edges[c] != edges[c]) campaign_child_done(4);
    if (read_back(k) != flipped) campaign_child_done(4);
    #(real'(run_turns) * TURN_NS);

    // A stopped DAC clock leaves slots empty, and they count as changed.
    for (int wait_slots = 0; reached < end_slot - 1 && wait_slots < SLOTS_PER_TURN; wait_slots++) #(SLOT_NS);
    campaign_child_done(0);
  endtask

  function automatic bit read_list(input string name);
    int file = $fopen(name, "r");
    if (file == 0) return 0;
    forever begin
      int index, kind, target, word, position, clocks;
      longint time_ps;
      if ($fscanf(file, "%d %d %d %d %d %d %d\n", index, time_ps, kind, target, word, position, clocks) != 7) break;
      upset_index.push_back(index);
      upset_time_ps.push_back(time_ps);
      upset_kind.push_back(kind);
      upset_target.push_back(target);
      upset_word.push_back(word);
      upset_bit.push_back(position);
      upset_clocks.push_back(clocks);
    end
    $fclose(file);
    return upset_index.size() > 0;
  endfunction

  initial begin
    real    window_start;
    longint window_slots;
    int     problems;
    void'($value$plusargs("campaign_dir=%s", directory));
    void'($value$plusargs("campaign_list=%s", list_name));
    void'($value$plusargs("campaign_jobs=%d", jobs));
    void'($value$plusargs("campaign_child_seconds=%d", child_seconds));
    void'($value$plusargs("campaign_window_turns=%d", window_turns));
    void'($value$plusargs("campaign_run_turns=%d", run_turns));
    void'($value$plusargs("campaign_settle_us=%d", settle_us));
    if (directory == "" || window_turns <= 0 || !read_list(list_name)) begin
      $display("CAMPAIGN FAIL no directory, window or upset list");
      $finish;
    end
    if (upset_time_ps[upset_time_ps.size() - 1] >= longint'(window_turns) * 10_000_000) begin
      $display("CAMPAIGN FAIL the last upset lies outside the window");
      $finish;
    end

    // The window starts on a bunch-clock edge some time after the first live
    // sample. amp_enable alone is no sign of an armed unit, because in
    // simulation it is high for the first 80 us, before the bunch reset.
    do @(posedge tb.dac_clk); while (!(tb.amp_enable === 1'b1 && tb.dac_data != 0));
    #(real'(settle_us) * 1000.0);
    @(posedge tb.dut.clk_bunch);
    window_start = $realtime;
    window_first_slot = 0;
    window_first_slot = slot_now();
    window_slots = longint'(window_turns + run_turns + 1) * SLOTS_PER_TURN;
    if (!campaign_open(directory, jobs, child_seconds, window_slots)) begin
      $display("CAMPAIGN FAIL cannot write to %s", directory);
      $finish;
    end
    recording = 1;
    $display("CAMPAIGN window opens at %0.3f us, %0d upsets over %0d turns, %0d turns after each",
             window_start / 1000.0, upset_index.size(), window_turns, run_turns);

    foreach (upset_index[k]) begin
      real    target;
      longint first_slot, end_slot;
      int     forked;
      target = window_start + real'(upset_time_ps[k]) / 1000.0;
      if (target > $realtime) #(target - $realtime);
      first_slot = longint'($floor(($realtime - START_NS) / SLOT_NS)) - window_first_slot;
      end_slot = first_slot + longint'(run_turns) * SLOTS_PER_TURN;
      forked = campaign_fork(upset_index[k], first_slot, end_slot, reached);
      if (forked == 1) child_run(k, end_slot);
      if (forked < 0) $display("CAMPAIGN FAIL fork failed at upset %0d", upset_index[k]);
    end

    // The upset-free trace must cover the last child. Gaps in it give no verdict.
    while (reached < window_slots - SLOTS_PER_TURN
           && $realtime < window_start + real'(window_turns + run_turns + 2) * TURN_NS) begin
      #(TURN_NS / 10.0);
      campaign_collect(reached);
    end
    problems = campaign_close();
    recording = 0;
    $display("CAMPAIGN done at %0.3f us, %0d compared, %0d without a verdict", $realtime / 1000.0,
             campaign_compared(), problems);
  end
endmodule
