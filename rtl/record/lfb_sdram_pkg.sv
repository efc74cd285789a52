// Next-state function of the SDRAM controller, shared by its copies and by
// the SAT harness in formal/
package lfb_sdram_pkg;
  import lfb_recorder_pkg::*;

  // Cycles from the READ command's decision to the word in the input
  // registers: the pin delay line, the output register and CAS latency 3
  // counted on the inverted SDRAM clock, which lands one edge later.
  localparam int READ_RETURN = FIFO_READ_LATENCY + 1 + CAS_LATENCY + 1;
  localparam int READ_TAIL   = 3;

  // Cycles that a host read waits for the read address, which is five
  // registers behind a request that settles two cycles before its strobe
  localparam int READ_HOLD   = 6;

  // Wait of the recovery before its PRECHARGE ALL. A copy may have issued
  // ACTIVE or AUTO REFRESH in the cycle of the illegal vote, so the wait
  // covers tRFC (7), which is longer than tRAS (5).
  localparam int RECOVERY_WAIT = T_RFC;

  typedef struct packed {
      logic               power_done;
      logic               refresh_due;
      logic               available;
      logic               write_start;
      logic               fifo_ready;
      logic               page_end;
      logic               wraps;
      logic               writer_active;
      logic               writer_busy;
      logic               start_request;
      logic               trigger_request;
      logic               block_request;
      logic               stream_strobe;
      logic               stream_in_range;
      logic               stream_ready;
      logic               stream_last;
      logic               turn_end;
  } controller_inputs_t;

  localparam controller_state_t RESET_STATE = '{
      at: CONTROLLER_PHASES'(1) << CONTROLLER_POWER_WAIT, free: 1'b1, count_done: 1'b1, default: '0
  };

  function automatic logic writes_word(controller_state_t s, controller_inputs_t i);
      return s.at[CONTROLLER_WRITE_BURST] && s.free && i.available && !s.page_done
             && !i.refresh_due;
  endfunction

  // A stream word is read from the open row, or refused without an access
  // when the chunk was refused. Both stop at once when the crossing resets.
  function automatic logic stream_reads(controller_state_t s, controller_inputs_t i);
      return s.at[CONTROLLER_STREAM_READ] && s.free && s.chunk_read
             && !s.page_done && !i.refresh_due && i.stream_ready;
  endfunction

  function automatic logic stream_refuses(controller_state_t s, controller_inputs_t i);
      return s.chunk_refuse && i.stream_ready;
  endfunction

  function automatic logic stream_starts(controller_state_t s, controller_inputs_t i);
      return s.chunk_read && i.stream_ready;
  endfunction

  function automatic logic starts(controller_state_t s, controller_inputs_t i);
      return i.start_request && !s.running && s.ready && i.fifo_ready && !i.writer_busy
             && !s.read_pending && !s.stream_pending;
  endfunction

  function automatic logic [2:0] when(logic condition, logic [2:0] value);
      return condition ? value : 3'd0;
  endfunction

  // Next state, written as a sum of exclusive terms per field rather than
  // as a chain of ifs, because the repair applies it twice in one cycle
  // and synthesis keeps the depth of a priority chain. Every flag of the
  // result comes from the decisions of this cycle, not from the new
  // counters.
  function automatic controller_state_t advance(controller_state_t s, controller_inputs_t i);
      controller_state_t n;
      logic idle;
      logic refresh_go;
      logic write_open;
      logic read_open;
      logic stream_open;
      logic opens;
      logic word;
      logic burst_end;
      logic stream_word;
      logic stream_end;
      logic stream_taken;
      logic block_taken;
      logic start;
      logic stop;
      logic rests;
      logic init_start;

      // Decisions
      idle        = s.at[CONTROLLER_IDLE] && s.free;
      refresh_go  = idle && i.refresh_due;
      write_open  = idle && !i.refresh_due && i.write_start;
      read_open   = idle && !i.refresh_due && !i.write_start && s.read_go;
      stream_open = idle && !i.refresh_due && !i.write_start && !s.read_go && stream_starts(s, i);
      opens       = write_open || read_open || stream_open;
      word        = writes_word(s, i);
      burst_end   = s.at[CONTROLLER_WRITE_BURST] && s.free && !word;
      stream_word = stream_reads(s, i);
      stream_end  = s.at[CONTROLLER_STREAM_READ] && s.free && !stream_word;
      start       = starts(s, i);
      stop        = s.running && (!i.fifo_ready || (s.writer_seen && !i.writer_active
                                                    && !i.available && s.at[CONTROLLER_IDLE]));
      block_taken = i.block_request && s.stopped && !s.running && s.ready && !s.read_pending;
      stream_taken = (stream_word || stream_refuses(s, i)) && i.stream_last;
      init_start  = s.at[CONTROLLER_INIT_PRECHARGE] || (s.at[CONTROLLER_RECOVER] && s.free && !s.ready);

      // Phase
      n.at = '0;
      n.at[CONTROLLER_POWER_WAIT]     = s.at[CONTROLLER_POWER_WAIT] && !i.power_done;
      n.at[CONTROLLER_INIT_PRECHARGE] = s.at[CONTROLLER_POWER_WAIT] && i.power_done;
      n.at[CONTROLLER_INIT_REFRESH]   = init_start
                                        || (s.at[CONTROLLER_INIT_REFRESH] && !(s.free && s.count_done));
      n.at[CONTROLLER_INIT_MODE]      = (s.at[CONTROLLER_INIT_REFRESH] && s.free && s.count_done)
                                        || (s.at[CONTROLLER_INIT_MODE] && !s.free);
      n.at[CONTROLLER_IDLE]           = (s.at[CONTROLLER_IDLE] && !opens)
                                        || (s.free && (s.at[CONTROLLER_INIT_MODE] || s.at[CONTROLLER_WRITE_END]
                                                       || s.at[CONTROLLER_READ_DATA]
                                                       || s.at[CONTROLLER_STREAM_END]
                                                       || s.at[CONTROLLER_RECOVER_REFRESH]));
      n.at[CONTROLLER_WRITE_BURST]    = write_open || (s.at[CONTROLLER_WRITE_BURST] && !burst_end);
      n.at[CONTROLLER_WRITE_END]      = burst_end || (s.at[CONTROLLER_WRITE_END] && !s.free);
      n.at[CONTROLLER_READ_COMMAND]   = read_open || (s.at[CONTROLLER_READ_COMMAND] && !s.free);
      n.at[CONTROLLER_READ_END]       = (s.at[CONTROLLER_READ_COMMAND] && s.free)
                                        || (s.at[CONTROLLER_READ_END] && !s.free);
      n.at[CONTROLLER_READ_DATA]      = (s.at[CONTROLLER_READ_END] && s.free)
                                        || (s.at[CONTROLLER_READ_DATA] && !s.free);
      n.at[CONTROLLER_STREAM_READ]    = stream_open || (s.at[CONTROLLER_STREAM_READ] && !stream_end);
      n.at[CONTROLLER_STREAM_END]     = stream_end || (s.at[CONTROLLER_STREAM_END] && !s.free);
      n.at[CONTROLLER_RECOVER]        = s.at[CONTROLLER_RECOVER] && !s.free;
      n.at[CONTROLLER_RECOVER_REFRESH] = (s.at[CONTROLLER_RECOVER] && s.free && s.ready)
                                         || (s.at[CONTROLLER_RECOVER_REFRESH] && !s.free);

      // Waits. Every wait loaded is at least one cycle, so a free cycle
      // follows only a wait of one or a cycle that loads none.
      n.wait_cycles = when(!s.free && !s.at[CONTROLLER_INIT_PRECHARGE], s.wait_cycles - 1'b1)
                    | when(s.at[CONTROLLER_INIT_PRECHARGE] || (s.free && s.at[CONTROLLER_RECOVER]), 3'(T_RP - 1))
                    | when(s.free && s.at[CONTROLLER_INIT_REFRESH], 3'(T_RFC - 1))
                    | when(s.free && s.at[CONTROLLER_INIT_MODE], 3'(T_MRD - 1))
                    | when(refresh_go || (s.free && s.at[CONTROLLER_RECOVER_REFRESH]), 3'(T_RFC - 1))
                    | when(opens, 3'(T_RCD - 1))
                    | when(burst_end, 3'(T_WR))
                    | when(s.free && (s.at[CONTROLLER_WRITE_END] || s.at[CONTROLLER_STREAM_END]), 3'(T_RP - 1))
                    | when((s.free && s.at[CONTROLLER_READ_COMMAND]) || stream_end, 3'(READ_TAIL - 1))
                    | when(s.free && s.at[CONTROLLER_READ_END], 3'(READ_RETURN - READ_TAIL - 1));

      rests  = s.at[CONTROLLER_POWER_WAIT] || s.at[CONTROLLER_READ_DATA] || (idle && !refresh_go && !opens)
               || (s.at[CONTROLLER_WRITE_BURST] && word) || (s.at[CONTROLLER_STREAM_READ] && stream_word);
      n.free = !s.at[CONTROLLER_INIT_PRECHARGE]
               && ((s.free && rests) || (!s.free && s.wait_cycles == 3'd1));

      // Initial refreshes
      n.count      = when(init_start, 3'(INIT_REFRESHES - 1))
                   | when(s.at[CONTROLLER_INIT_REFRESH] && s.free && !s.count_done, s.count - 1'b1)
                   | when(!init_start && !(s.at[CONTROLLER_INIT_REFRESH] && s.free && !s.count_done), s.count);
      n.count_done = (init_start && INIT_REFRESHES == 1)
                   || (s.at[CONTROLLER_INIT_REFRESH] && s.free && !s.count_done && s.count == 3'd1)
                   || (!init_start && s.count_done);

      // Bursts
      n.powered   = s.powered || (s.at[CONTROLLER_POWER_WAIT] && i.power_done);
      n.ready     = s.ready || (s.at[CONTROLLER_INIT_MODE] && s.free);
      n.first     = write_open || stream_open || (s.first && !word && !stream_word);
      n.page_done = ((word || stream_word) && i.page_end)
                    || (s.page_done && !write_open && !stream_open && !word && !stream_word);

      // Recorder bookkeeping
      n.running      = (s.running && !stop) || start;
      n.stopped      = (s.stopped && !start) || stop;
      n.wrapped      = (s.wrapped || i.wraps) && !start;
      n.host_trigger = (i.trigger_request && s.running) || (s.host_trigger && !stop && !start);
      n.writer_seen  = (s.writer_seen || (s.running && i.writer_active)) && !start;
      n.lost         = s.lost && !start && !i.turn_end;

      // Host reads. A read is taken only when none is pending, so the end
      // of one and the start of the next never meet in a cycle.
      n.read_pending = block_taken || (s.read_pending && !(s.at[CONTROLLER_READ_DATA] && s.free));
      n.read_hold    = when(block_taken, 3'(READ_HOLD))
                     | when(!block_taken && s.read_hold != '0, s.read_hold - 1'b1);
      n.read_go      = s.read_pending && !(s.at[CONTROLLER_READ_DATA] && s.free) && s.read_hold[2:1] == '0;

      // Stream chunks. A chunk ends with its last word, and it is given up
      // when the crossing resets, because the engine then stops waiting.
      n.stream_pending = i.stream_strobe || (s.stream_pending && !stream_taken && i.stream_ready);
      n.stream_hold    = when(i.stream_strobe, 3'(READ_HOLD))
                       | when(!i.stream_strobe && s.stream_hold != '0, s.stream_hold - 1'b1);
      n.stream_refused = i.stream_strobe ? !(s.stopped && !s.running && s.ready && i.stream_in_range)
                                         : s.stream_refused;
      n.chunk_read     = s.stream_pending && !s.stream_refused && !stream_taken && i.stream_ready
                         && !i.stream_strobe && s.stream_hold[2:1] == '0;
      n.chunk_refuse   = s.stream_pending && s.stream_refused && !stream_taken && i.stream_ready
                         && !i.stream_strobe && s.stream_hold[2:1] == '0;
      return n;
  endfunction

  // Entry into the recovery from a voted phase that is not one-hot, taken in
  // place of the first step. The cycle of the vote is advanced as if no
  // phase were active, so its requests, chunks and turn wrap are kept, and
  // then the phase is replaced. Before the power-up wait has ended nothing
  // has been issued, so the copies go back to that wait. Otherwise they wait,
  // then precharge all banks and refresh, or repeat the initial refreshes and
  // the mode register if the SDRAM was not ready yet. A running recorder
  // goes on and marks the turn in progress incomplete.
  function automatic controller_state_t recovered(controller_state_t s, controller_inputs_t i);
      controller_state_t phaseless;
      controller_state_t n;

      phaseless    = s;
      phaseless.at = '0;
      n = advance(phaseless, i);
      n.at          = '0;
      n.at[CONTROLLER_POWER_WAIT] = !s.powered;
      n.at[CONTROLLER_RECOVER]    = s.powered;
      n.wait_cycles = s.powered ? 3'(RECOVERY_WAIT) : 3'd0;
      n.free        = !s.powered;
      n.lost        = n.lost || s.running;
      return n;
  endfunction

  // State held for the next vote. After an illegal vote the entry replaces
  // every copy's state of that cycle, because those states lead the other
  // of the two interleaved chains, which would otherwise carry on beside the
  // recovery or enter it again a cycle later.
  function automatic controller_state_t held(controller_state_t voted, controller_inputs_t seen,
                                             controller_state_t copy);
      return phase_legal(voted) ? copy : recovered(voted, seen);
  endfunction

  // One-hot test in groups of three phases, so that it is two LUT levels
  // behind the vote rather than a chain
  function automatic logic phase_legal(controller_state_t s);
      logic [CONTROLLER_PHASES+1:0] phases;
      logic [4:0]                   any;
      logic [4:0]                   several;
      logic                         groups_several;

      phases = {2'b00, s.at};
      for (int g = 0; g < 5; g++) begin
          any[g]     = phases[3*g] | phases[3*g+1] | phases[3*g+2];
          several[g] = (phases[3*g] & phases[3*g+1]) | (phases[3*g] & phases[3*g+2])
                     | (phases[3*g+1] & phases[3*g+2]);
      end
      groups_several = (any[0] & any[1]) | (any[0] & any[2]) | (any[0] & any[3]) | (any[0] & any[4])
                     | (any[1] & any[2]) | (any[1] & any[3]) | (any[1] & any[4])
                     | (any[2] & any[3]) | (any[2] & any[4]) | (any[3] & any[4]);
      return (|any) && !(|several) && !groups_several;
  endfunction

  // Both steps of a copy, from the registered vote to the next cycle. The
  // test selects between the two results rather than feeding the second
  // step, which keeps it to one LUT level more than the steps alone.
  function automatic controller_state_t step(controller_state_t voted, controller_inputs_t seen,
                                             controller_inputs_t now);
      return phase_legal(voted) ? advance(advance(voted, seen), now) : advance(recovered(voted, seen), now);
  endfunction

endpackage
