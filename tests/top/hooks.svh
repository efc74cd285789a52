  // Hierarchical hooks into lfb_top. Every name used by a case is here.

  // ADC-side (front-end) label, copy A
  function automatic bit hook_adc_side_label(output int bucket, output int bank);
    bucket = int'(dut.fe_label_a.bucket);
    bank   = int'(dut.fe_label_a.bank);
    return 1;
  endfunction

  // reset request of one domain, released through the domain's own synchronizer
  task automatic hook_force_reset(input string domain, input bit level, output bit known);
    known = 1;
    case (domain)
      "control": if (level) force dut.clocks.control_reset_sync.reset_in = 1'b1;
                 else release dut.clocks.control_reset_sync.reset_in;
      "eth_tx":  if (level) force dut.clocks.eth_tx_reset_sync.reset_in = 1'b1;
                 else release dut.clocks.eth_tx_reset_sync.reset_in;
      "bunch":   if (level) force dut.clocks.bunch_reset_sync.reset_in = 1'b1;
                 else release dut.clocks.bunch_reset_sync.reset_in;
      "sdram":   if (level) force dut.clocks.sdram_reset_sync.reset_in = 1'b1;
                 else release dut.clocks.sdram_reset_sync.reset_in;
      "adc":     beam.adc_running = !level;
      "eth_rx":  phy.clock_running = !level;
      default:   known = 0;
    endcase
  endtask

  function automatic bit hook_domain_reset(input string domain);
    case (domain)
      "control": return dut.control_reset;
      "eth_tx":  return dut.eth_tx_reset;
      "bunch":   return dut.bunch_reset;
      "sdram":   return dut.sdram_reset;
      "adc":     return dut.adc_reset;
      "eth_rx":  return dut.eth_rx_reset;
      default:   return 0;
    endcase
  endfunction

  // register operation strobe of the engine, voted over its copies
  function automatic logic access_strobe_voted();
    return ((dut.access_strobe_copies[0] & dut.access_strobe_copies[1]) | (dut.access_strobe_copies[0] & dut.access_strobe_copies[2]) | (dut.access_strobe_copies[1] & dut.access_strobe_copies[2]));
  endfunction

  // a register operation arriving at the port of the domain
  function automatic bit hook_port_strobe(input string domain);
    if (domain == "bunch") return dut.table_request_strobe;
    if (domain == "sdram") return hook_recorder_request();
    return access_strobe_voted();
  endfunction

  // carrier index of sample 0 beside its label
  function automatic bit hook_synth_label(output int bucket, output int carrier);
    bucket  = int'(dut.synth_label.bucket);
    carrier = int'(dut.carrier_index);
    return !dut.bunch_reset;
  endfunction

  // byte a of the transmit buffer sits in lane a mod 4 at word a / 4
  task automatic flip_tx_buffer_byte(input int address, input logic [1:0] bits);
    case (address % 4)
      0: dut.register_path.tx_buffer.lanes[0].memory[address / 4] ^= bits;
      1: dut.register_path.tx_buffer.lanes[1].memory[address / 4] ^= bits;
      2: dut.register_path.tx_buffer.lanes[2].memory[address / 4] ^= bits;
      default: dut.register_path.tx_buffer.lanes[3].memory[address / 4] ^= bits;
    endcase
  endtask

  // Flips data bits of one stored codeword ({p, c, d}, address {bank, bucket}):
  // bits 1:0 for a double error, bit 0 alone for a single one.
  task automatic hook_flip_word(input string table_name, input int bank, input int bucket,
                                input logic [1:0] bits, output bit known);
    int address = 1024 * bank + bucket;
    known = 1;
    case (table_name)
      "front_end": dut.front_end.front_end_table.ram.memory[address] ^= bits;
      "gain":      dut.filter_bank.gain_table.ram.memory[address] ^= bits;
      "phasor":    dut.equalizer.phasor_table.ram.memory[address] ^= bits;
      "history":   flip_history_word(bank, bucket, bits, known);
      "rx_buffer": dut.register_path.rx_buffer.memory[1024 * bank + bucket] ^= bits;
      "tx_buffer": flip_tx_buffer_byte(2048 * bank + bucket, bits);
      "post_mortem", "recorder_fifo": flip_record_word(table_name, bank, bucket, bits, known);
      default:     known = 0;
    endcase
  endtask

  // A read of one stored codeword on either port at the coming bunch-clock
  // edge. Sampled between edges, when the port inputs are settled.
  function automatic bit hook_table_read(input string table_name, input int bank, input int bucket);
    int address = 1024 * bank + bucket;
    case (table_name)
      "front_end":
        return (dut.front_end.front_end_table.ram.read_enable
                && int'(dut.front_end.front_end_table.ram.read_address) == address)
            || (dut.front_end.front_end_table.ram.access_port_enable
                && !dut.front_end.front_end_table.ram.access_write
                && int'(dut.front_end.front_end_table.ram.access_address) == address);
      "gain":
        return (dut.filter_bank.gain_table.ram.read_enable
                && int'(dut.filter_bank.gain_table.ram.read_address) == address)
            || (dut.filter_bank.gain_table.ram.access_port_enable
                && !dut.filter_bank.gain_table.ram.access_write
                && int'(dut.filter_bank.gain_table.ram.access_address) == address);
      "phasor":
        return (dut.equalizer.phasor_table.ram.read_enable
                && int'(dut.equalizer.phasor_table.ram.read_address) == address)
            || (dut.equalizer.phasor_table.ram.access_port_enable
                && !dut.equalizer.phasor_table.ram.access_write
                && int'(dut.equalizer.phasor_table.ram.access_address) == address);
      "history":
        return bank >= 0 && bank < 16 && history_reading[bank]
            && int'(history_read_address[bank]) == bucket;
      default: return 0;
    endcase
  endfunction

  // one marker copy at the timing unit's input held to a level
  task automatic hook_marker_copy(input int copy, input int level);
    case (copy)
      0: if (level < 0) release dut.marker_copies[0]; else force dut.marker_copies[0] = level[0];
      1: if (level < 0) release dut.marker_copies[1]; else force dut.marker_copies[1] = level[0];
      default: if (level < 0) release dut.marker_copies[2]; else force dut.marker_copies[2] = level[0];
    endcase
  endtask

  task automatic hook_bunch_edge();
    @(posedge dut.clk_bunch);
  endtask

  task automatic hook_bunch_falling_edge();
    @(negedge dut.clk_bunch);
  endtask

  task automatic hook_wait_port_strobe(input string domain);
    if (domain == "bunch") wait (dut.table_request_strobe === 1'b1);
    else if (domain == "sdram") do @(negedge dut.clk_control); while (!hook_recorder_request());
    else wait ((dut.access_strobe_copies[0] & dut.access_strobe_copies[1])
              | (dut.access_strobe_copies[0] & dut.access_strobe_copies[2])
              | (dut.access_strobe_copies[1] & dut.access_strobe_copies[2]));
  endtask

  task automatic hook_wait_reset(input string domain, input bit level);
    case (domain)
      "control": wait (dut.control_reset === level);
      "eth_tx":  wait (dut.eth_tx_reset === level);
      "bunch":   wait (dut.bunch_reset === level);
      "sdram":   wait (dut.sdram_reset === level);
      "adc":     wait (dut.adc_reset === level);
      default:   wait (dut.eth_rx_reset === level);
    endcase
  endtask

  task automatic hook_control_edge();
    @(posedge dut.clk_control);
  endtask

  task automatic hook_control_falling_edge();
    @(negedge dut.clk_control);
  endtask

  // LO PLL lock as the domain resets see it
  task automatic hook_force_lo_unlock(input bit level);
    if (level) force dut.clocks.lo_pll_lock = 1'b0;
    else release dut.clocks.lo_pll_lock;
  endtask

  // One copy's registered reset of a domain, forced without touching the
  // other two copies or the reset request.
  task automatic hook_force_reset_copy(input string domain, input int copy, input bit level,
                                       output bit known);
    known = domain == "bunch";
    if (!known) return;
    case (copy)
      0: if (level) force dut.clocks.bunch_reset_sync.copy_a.reset = 1'b1;
         else release dut.clocks.bunch_reset_sync.copy_a.reset;
      1: if (level) force dut.clocks.bunch_reset_sync.copy_b.reset = 1'b1;
         else release dut.clocks.bunch_reset_sync.copy_b.reset;
      default: if (level) force dut.clocks.bunch_reset_sync.copy_c.reset = 1'b1;
               else release dut.clocks.bunch_reset_sync.copy_c.reset;
    endcase
  endtask

  // A coefficient write reaching the storage of its word at the coming
  // control edge. Sampled between edges.
  function automatic bit hook_coefficient_write_arrival();
    return access_strobe_voted() && dut.access_request_copies[0].kind == lfb_eth_pkg::ACCESS_WRITE
        && dut.access_request_copies[0].address >= 24'h100
        && dut.access_request_copies[0].address < 24'h300;
  endfunction

  // Stored coefficient word of one copy, in the unit that reads it. Slot s of
  // bank b is word 2 * s + b.
`define COEFFICIENT_WORD(unit, words, local_word) \
    case (copy) \
      0: return 18'(dut.unit.coefficients.copy_a.stored[2 * (local_word) + bank]); \
      1: return 18'(dut.unit.coefficients.copy_b.stored[2 * (local_word) + bank]); \
      default: return 18'(dut.unit.coefficients.copy_c.stored[2 * (local_word) + bank]); \
    endcase

  // The equalizer keeps qr and qi of a tap in neighbouring slots, and the
  // synthesizer the taps of one phase.
  function automatic int equalizer_slot(input int word);
    return word < 8 ? 2 * word : 2 * (word - 8) + 1;
  endfunction

  function automatic int synthesizer_slot(input int word);
    return 6 * (word % 4) + word / 4;
  endfunction

  function automatic logic [17:0] coefficient_copy(input int copy, input int bank, input int index);
    if (index < 8'h10) begin `COEFFICIENT_WORD(filter_bank, 18, index) end
    else if (index < 8'h20) begin `COEFFICIENT_WORD(equalizer, 16, equalizer_slot(index - 8'h10)) end
    else if (index < 8'h38) begin `COEFFICIENT_WORD(synthesizer, 24, synthesizer_slot(index - 8'h20)) end
    else if (index == 8'h38) begin `COEFFICIENT_WORD(front_end, 1, 0) end
    else begin `COEFFICIENT_WORD(filter_bank, 18, index - 8'h39 + 16) end
  endfunction

`undef COEFFICIENT_WORD

  // The three copies of a configuration register, formatted as a register
  // read returns them. Table words are single and have no copies.
  function automatic bit hook_config_copies(input logic [31:0] address, output logic [31:0] values[3]);
    for (int copy = 0; copy < 3; copy++) begin
      case (address)
        32'h7: values[copy] = 32'(dut.register_bank.config_copies[copy].timing.coarse_trim);
        32'h8: values[copy] = 32'(dut.register_bank.config_copies[copy].timing.fine_trim);
        32'h9: values[copy] = 32'(dut.register_bank.config_copies[copy].timing.fiducial_bucket);
        32'hf: values[copy] = dut.register_bank.config_copies[copy].scratch;
        default: begin
          logic [17:0] word;
          int bank = address[9] ? 1 : 0;
          int index = int'(address[7:0]);
          if (address < 32'h100 || address >= 32'h300 || index > 8'h3a) return 0;
          word = coefficient_copy(copy, bank, index);
          if (index < 8'h38) values[copy] = 32'(signed'(word));
          else if (index == 8'h38) values[copy] = 32'(signed'(word[15:0]));
          else values[copy] = 32'(word[9:0]);
        end
      endcase
    end
    return 1;
  endfunction

  task automatic hook_wait_rf_pll_lock(input bit level);
    wait (dut.rf_pll_lock === level);
  endtask

  function automatic bit hook_reset_copy(input string domain, input int copy);
    if (domain != "bunch") return 0;
    return dut.clocks.bunch_reset_sync.reset_copies[copy];
  endfunction

  // ------------------------------------------------------------------
  // double errors in the history lanes and the Ethernet buffers

  // History ports by lane. A generate scope takes only a constant index, so
  // the ports are copied into arrays that a hook can index.
  logic       history_reading [16];
  logic [9:0] history_read_address [16];
  logic       history_writing [16];
  logic [9:0] history_write_address [16];

  for (genvar lane = 0; lane < 16; lane++) begin : history_ports
    assign history_reading[lane]       = dut.filter_bank.history[lane].ram.read_port_enable;
    assign history_read_address[lane]  = dut.filter_bank.history[lane].ram.read_address;
    assign history_writing[lane]       = dut.filter_bank.history[lane].ram.access_port_enable
                                         && dut.filter_bank.history[lane].ram.access_write;
    assign history_write_address[lane] = dut.filter_bank.history[lane].ram.access_address;
  end

`define FLIP_HISTORY(lane) lane: dut.filter_bank.history[lane].ram.memory[bucket] ^= bits;

  task automatic flip_history_word(input int lane, input int bucket, input logic [1:0] bits, output bit known);
    known = 1;
    case (lane)
      `FLIP_HISTORY(0)  `FLIP_HISTORY(1)  `FLIP_HISTORY(2)  `FLIP_HISTORY(3)
      `FLIP_HISTORY(4)  `FLIP_HISTORY(5)  `FLIP_HISTORY(6)  `FLIP_HISTORY(7)
      `FLIP_HISTORY(8)  `FLIP_HISTORY(9)  `FLIP_HISTORY(10) `FLIP_HISTORY(11)
      `FLIP_HISTORY(12) `FLIP_HISTORY(13) `FLIP_HISTORY(14) `FLIP_HISTORY(15)
      default: known = 0;
    endcase
  endtask

`undef FLIP_HISTORY

  // A history word is rewritten by the front end once every 16 turns, which
  // would wipe a double error planted at any other time. We plant it just
  // after that write, so the word then stays bad through 15 reads.
  task automatic hook_wait_word_written(input string table_name, input int bank, input int bucket,
                                        output bit seen);
    real limit = $realtime + 170_000.0;
    seen = 1;
    if (table_name != "history" || bank < 0 || bank > 15) return;
    seen = history_writing[bank] && int'(history_write_address[bank]) == bucket;
    while (!seen && $realtime < limit) begin
      hook_bunch_falling_edge();
      seen = history_writing[bank] && int'(history_write_address[bank]) == bucket;
    end
    if (seen) hook_bunch_falling_edge();
  endtask

  // Longest wait for the first read of a spoiled word. The idle sweeps of
  // the Ethernet buffers take 33 us (receive) and 123 us (transmit).
  function automatic real hook_first_read_limit_us(input string table_name);
    case (table_name)
      "rx_buffer": return 50.0;
      "tx_buffer": return 150.0;
      "post_mortem": return 200.0;
      default:     return 20.0;
    endcase
  endfunction

  // buffer port reading one word at its coming clock edge
  function automatic bit rx_buffer_read(input bit port_b, input int address);
    if (port_b) return dut.register_path.rx_buffer.enable_b && !dut.register_path.rx_buffer.write_b
                       && int'(dut.register_path.rx_buffer.address_b) == address;
    return dut.register_path.rx_buffer.enable_a && !dut.register_path.rx_buffer.write_a
           && int'(dut.register_path.rx_buffer.address_a) == address;
  endfunction

  function automatic bit tx_buffer_read(input bit port_b, input int address);
    if (port_b) return dut.register_path.tx_buffer.enable_b && !dut.register_path.tx_buffer.write_b
                       && int'(dut.register_path.tx_buffer.address_b) == address;
    return dut.register_path.tx_buffer.enable_a && !dut.register_path.tx_buffer.write_a
           && int'(dut.register_path.tx_buffer.address_a) == address;
  endfunction

  // A write of one buffer word by the side that fills the slot (the receive
  // MAC or the engine), found on port A. A bank of -1 takes the next write
  // at that offset in any slot and returns the slot. We flip the word half a
  // cycle after the write edge, once the write has landed.
  task automatic hook_wait_buffer_write(input string table_name, inout int bank, input int bucket,
                                        input real limit_us, output bit seen);
    real limit = $realtime + limit_us * 1000.0;
    int  slot_words = table_name == "rx_buffer" ? 1024 : 2048;
    int  address;
    seen = 0;
    if (table_name != "rx_buffer" && table_name != "tx_buffer") return;
    while (!seen && $realtime < limit) begin
      bit writing;
      if (table_name == "rx_buffer") begin
        @(negedge dut.register_path.rx_buffer.clk_a);
        writing = dut.register_path.rx_buffer.enable_a && dut.register_path.rx_buffer.write_a;
        address = int'(dut.register_path.rx_buffer.address_a);
      end else begin
        @(negedge dut.register_path.tx_buffer.clk_a);
        writing = dut.register_path.tx_buffer.enable_a && dut.register_path.tx_buffer.write_a;
        address = int'(dut.register_path.tx_buffer.address_a);
      end
      seen = writing && address % slot_words == bucket && (bank < 0 || address / slot_words == bank);
    end
    if (!seen) return;
    bank = address / slot_words;
    if (table_name == "rx_buffer") @(negedge dut.register_path.rx_buffer.clk_a);
    else @(negedge dut.register_path.tx_buffer.clk_a);
  endtask

  // Waits for the next read of one stored word on either port and returns
  // after the edge that reads it. A port is sampled only while its clock is
  // low, when its inputs are settled for the coming edge, and the first
  // sample is taken at once, because the read may follow the flip in the
  // very next cycle.
  task automatic hook_wait_word_read(input string table_name, input int bank, input int bucket);
    case (table_name)
      "rx_buffer": begin
        int address = 1024 * bank + bucket;
        forever begin
          if (!dut.register_path.rx_buffer.clk_a && rx_buffer_read(0, address)) begin
            @(posedge dut.register_path.rx_buffer.clk_a);
            note($sformatf("rx_buffer word %0d read on port A", address));
            return;
          end
          if (!dut.register_path.rx_buffer.clk_b && rx_buffer_read(1, address)) begin
            @(posedge dut.register_path.rx_buffer.clk_b);
            note($sformatf("rx_buffer word %0d read on port B", address));
            return;
          end
          @(negedge dut.register_path.rx_buffer.clk_a or negedge dut.register_path.rx_buffer.clk_b);
        end
      end
      "tx_buffer": begin
        int address = 2048 * bank + bucket;
        forever begin
          if (!dut.register_path.tx_buffer.clk_a && tx_buffer_read(0, address)) begin
            @(posedge dut.register_path.tx_buffer.clk_a);
            note($sformatf("tx_buffer word %0d read on port A", address));
            return;
          end
          if (!dut.register_path.tx_buffer.clk_b && tx_buffer_read(1, address)) begin
            @(posedge dut.register_path.tx_buffer.clk_b);
            note($sformatf("tx_buffer word %0d read on port B", address));
            return;
          end
          @(negedge dut.register_path.tx_buffer.clk_a or negedge dut.register_path.tx_buffer.clk_b);
        end
      end
      "post_mortem": begin
        int address = post_mortem_address(bank, bucket);
        while (dut.clk_bunch || !post_mortem_read(address)) hook_bunch_falling_edge();
        hook_bunch_edge();
      end
      "recorder_fifo": wait_recorder_bad_read(spoil_bits != 2'b11);
      default: begin
        while (dut.clk_bunch || !hook_table_read(table_name, bank, bucket)) hook_bunch_falling_edge();
        hook_bunch_edge();
      end
    endcase
  endtask

  // ------------------------------------------------------------------
  // post-mortem buffer and recorder

  // Instance names of lfb_top: post_mortem (lfb_post_mortem) and recorder
  // (lfb_recorder). Inside them the names follow the recorder page and the
  // recorder's unit test. Without the units in the image every hook below
  // reports them missing.
`ifdef LFB_RECORD_HOOKS

  function automatic bit hook_record_units();
    return 1;
  endfunction

  function automatic int hook_post_mortem_newest_slot();
    return int'(dut.post_mortem.newest_slot);
  endfunction

  // RAM address of word p of window turn t while frozen
  function automatic int post_mortem_address(input int turn, input int position);
    return 512 * ((hook_post_mortem_newest_slot() + 1 + turn) % 32) + position;
  endfunction

  // every access of the buffer goes through port B of its secded_ram
  function automatic bit post_mortem_read(input int address);
    return dut.post_mortem.ram.access_port_enable && !dut.post_mortem.ram.access_write
        && int'(dut.post_mortem.ram.access_address) == address;
  endfunction

  function automatic bit hook_recorder_request();
    return (dut.recorder.request_copies[0] & dut.recorder.request_copies[1])
         | (dut.recorder.request_copies[0] & dut.recorder.request_copies[2])
         | (dut.recorder.request_copies[1] & dut.recorder.request_copies[2]);
  endfunction

  task automatic flip_record_word(input string table_name, input int bank, input int bucket,
                                  input logic [1:0] bits, output bit known);
    known = 1;
    if (table_name == "post_mortem") dut.post_mortem.ram.memory[post_mortem_address(bank, bucket)] ^= bits;
    else dut.recorder.fifo.memory[bucket % 1024] ^= bits;
  endtask

  // FIFO word address behind the writer's Gray pointer, copy A
  function automatic int recorder_fifo_write_pointer();
    logic [31:0] gray = 32'(dut.recorder.fifo.write_gray_copies[0]);
    logic [31:0] binary = gray;
    for (int shift = 1; shift < 32; shift++) binary ^= gray >> shift;
    return int'(binary % 1024);
  endfunction

  // The FIFO's read port is internal to the unit, so a read of the spoiled
  // word is taken from the rise of the check's double-error flags, or of its
  // corrected flag for a single error, a few sdram cycles after the read.
  function automatic bit recorder_double_error();
    return (dut.recorder.ded_copies[0] & dut.recorder.ded_copies[1])
         | (dut.recorder.ded_copies[0] & dut.recorder.ded_copies[2])
         | (dut.recorder.ded_copies[1] & dut.recorder.ded_copies[2]);
  endfunction

  task automatic wait_recorder_bad_read(input bit single);
    if (single) begin
      while (dut.recorder.sec) @(posedge dut.clk_sdram);
      while (!dut.recorder.sec) @(posedge dut.clk_sdram);
      note("recorder FIFO single error corrected");
      return;
    end
    while (recorder_double_error()) @(posedge dut.clk_sdram);
    while (!recorder_double_error()) @(posedge dut.clk_sdram);
    note("recorder FIFO double error flagged");
  endtask

  // A record word just touched by the unit, so that a flip is neither
  // overwritten nor found by an earlier read. For the post-mortem buffer
  // this is a read of the frozen word by the sweep, for the FIFO the write
  // that the writer's pointer has just passed.
  task automatic hook_wait_record_word(input string table_name, input int bank, input int bucket,
                                       input real limit_us, output bit seen);
    real limit = $realtime + limit_us * 1000.0;
    seen = 0;
    if (table_name == "post_mortem") begin
      int address = post_mortem_address(bank, bucket);
      while (!seen && $realtime < limit) begin
        hook_bunch_falling_edge();
        seen = post_mortem_read(address);
      end
      if (seen) begin
        hook_bunch_edge();
        hook_bunch_falling_edge();
      end
    end else if (table_name == "recorder_fifo") begin
      int previous = recorder_fifo_write_pointer();
      while (!seen && $realtime < limit) begin
        int pointer;
        hook_bunch_falling_edge();
        pointer = recorder_fifo_write_pointer();
        seen = previous == bucket % 1024 && pointer != previous;
        previous = pointer;
      end
      if (seen) hook_bunch_falling_edge();
    end
  endtask

  // Frozen reader (frozen_reader of lfb_top). Its tagged reads of the buffer
  // are answered in order, so the answer of one window word is the one that
  // matches it in a queue of the words issued. The FIFO word is found at its
  // write and spoiled half a cycle after it, a bunch cycle and two control
  // cycles before the engine can see it.
  task automatic hook_wait_frozen_fifo_write(input int word, input real limit_us, output int address,
                                             output bit frozen, output bit seen);
    real limit = $realtime + limit_us * 1000.0;
    int  issued[$];
    seen = 0;
    frozen = 0;
    address = -1;
    while (!seen && $realtime < limit) begin
      hook_bunch_falling_edge();
      if (dut.frozen_reader.read_tag) begin
        issued.push_back(int'(dut.frozen_reader.read_word));
        if (int'(dut.frozen_reader.read_word) == word) frozen = post_mortem_frozen() != 0;
      end
      if (dut.frozen_reader.write && issued.size() > 0 && issued.pop_front() == word) begin
        address = int'(dut.frozen_reader.write_voted);
        seen = 1;
      end
    end
    if (seen) begin
      hook_bunch_edge();
      hook_bunch_falling_edge();
    end
  endtask

  task automatic hook_flip_frozen_fifo(input int address, input logic [1:0] bits);
    dut.frozen_reader.storage[address] ^= bits;
  endtask

  // The engine takes the word at its voted read pointer once the filled
  // pointer has passed it.
  function automatic int gray_to_binary(input logic [31:0] gray);
    logic [31:0] binary = gray;
    for (int shift = 1; shift < 32; shift++) binary ^= gray >> shift;
    return int'(binary);
  endfunction

  task automatic hook_wait_frozen_fifo_take(input int address);
    forever begin
      hook_control_falling_edge();
      if (int'(dut.frozen_reader.read_address) == address
          && gray_to_binary(32'(dut.frozen_reader.filled_copies[0])) != int'(dut.frozen_reader.read_pointer_copies[0]))
        return;
    end
  endtask

`else

  function automatic bit hook_record_units();
    return 0;
  endfunction

  task automatic hook_wait_frozen_fifo_write(input int word, input real limit_us, output int address,
                                             output bit frozen, output bit seen);
    address = -1;
    frozen = 0;
    seen = 0;
  endtask

  task automatic hook_flip_frozen_fifo(input int address, input logic [1:0] bits);
  endtask

  task automatic hook_wait_frozen_fifo_take(input int address);
    wait (0);
  endtask

  function automatic int hook_post_mortem_newest_slot();
    return -1;
  endfunction

  function automatic int post_mortem_address(input int turn, input int position);
    return -1;
  endfunction

  function automatic bit post_mortem_read(input int address);
    return 0;
  endfunction

  function automatic bit hook_recorder_request();
    return 0;
  endfunction

  task automatic flip_record_word(input string table_name, input int bank, input int bucket,
                                  input logic [1:0] bits, output bit known);
    known = 0;
  endtask

  task automatic wait_recorder_bad_read(input bit single);
    wait (0);
  endtask

  task automatic hook_wait_record_word(input string table_name, input int bank, input int bucket,
                                       input real limit_us, output bit seen);
    seen = 0;
  endtask

`endif

  // ------------------------------------------------------------------
  // scrub watch: every port of every RAM, sampled between clock edges

  // Mode of a RAM at the start of the watch, which is the bank that the
  // datapath reads for a table and 1 for a frozen post-mortem buffer
  function automatic int hook_scrub_mode(input int ram);
    case (ram)
      SCRUB_FRONT_END: return int'(dut.front_end.front_end_table.read_bank);
      SCRUB_GAIN:      return int'(dut.filter_bank.gain_table.read_bank);
      SCRUB_PHASOR:    return int'(dut.equalizer.phasor_table.read_bank);
      SCRUB_POST_MORTEM: return post_mortem_frozen();
      default:         return 0;
    endcase
  endfunction

  // table address {bank, bucket}, buckets 1000 to 1023 never used
  function automatic void scrub_table_touch(input int ram, input int address);
    if (address % 1024 < 1000) scrub_touch(ram, 1000 * (address / 1024) + address % 1024);
  endfunction

`define SCRUB_TABLE(index, path) \
    scrub_set_mode(index, int'(path.read_bank), $realtime); \
    if (path.ram.read_port_enable) scrub_table_touch(index, int'(path.ram.read_address)); \
    if (path.ram.access_port_enable) scrub_table_touch(index, int'(path.ram.access_address)); \
    if (path.sec) scrub_count_extra(index);

  always @(negedge dut.clk_bunch) if (scrub_watching) begin
    `SCRUB_TABLE(SCRUB_FRONT_END, dut.front_end.front_end_table)
    `SCRUB_TABLE(SCRUB_GAIN, dut.filter_bank.gain_table)
    `SCRUB_TABLE(SCRUB_PHASOR, dut.equalizer.phasor_table)
    for (int lane = 0; lane < 16; lane++)
      if (history_writing[lane]) scrub_touch(SCRUB_HISTORY + lane, int'(history_write_address[lane]));
    scrub_record_bunch();
  end

`undef SCRUB_TABLE

  // A buffer counts as idle once its rest ownership has held for 32 cycles
  // with no user access, and the idle segment is dated from the first of
  // those cycles. Without the wait every short pause inside a frame would
  // start a segment and cost a pass over all words.
  localparam int SCRUB_QUIET_CYCLES = 32;

  int  quiet_cycles[SCRUB_RAMS];
  real quiet_from[SCRUB_RAMS];

  function automatic void scrub_quiet(input int ram, input bit quiet);
    if (!quiet) begin
      quiet_cycles[ram] = 0;
      scrub_set_mode(ram, 0, $realtime);
      return;
    end
    if (quiet_cycles[ram] == 0) quiet_from[ram] = $realtime;
    quiet_cycles[ram]++;
    if (quiet_cycles[ram] == SCRUB_QUIET_CYCLES) scrub_set_mode(ram, 1, quiet_from[ram]);
  endfunction

  // Receive buffer. The MAC on port A only writes frames and sweeps, and
  // it rests owning all four slots.
  always @(negedge dut.rgmii_rxc) if (scrub_watching) begin
    scrub_quiet(SCRUB_RX_BUFFER, dut.register_path.rx_write_owned[0] == 4'hf);
    if (dut.register_path.rx_buffer.enable_a)
      scrub_touch(SCRUB_RX_BUFFER, int'(dut.register_path.rx_buffer.address_a));
  end

  // Transmit buffer. The engine on port A only writes and sweeps, and it
  // rests owning all three slots.
  always @(negedge dut.clk_control) if (scrub_watching) begin
    scrub_quiet(SCRUB_TX_BUFFER, dut.register_path.tx_owned[0][2:0] == 3'b111 && !dut.register_path.tx_stream[0]
                && !dut.register_path.tx_request[0]);
    if (dut.register_path.tx_buffer.enable_a)
      scrub_touch(SCRUB_TX_BUFFER, int'(dut.register_path.tx_buffer.address_a));
    if (dut.register_path.rx_buffer.enable_b
        && (dut.register_path.rx_buffer.write_b || dut.register_path.rx_reader_port.copy_a.flight[1].kind != 0))
      scrub_touch(SCRUB_RX_BUFFER, int'(dut.register_path.rx_buffer.address_b));
  end

  // The error counters' round robin writes one word of three per counter in
  // every control cycle. Word 3 of each counter and counters 25 to 31 hold nothing.
  always @(negedge dut.clk_control) if (scrub_watching) begin
    if (dut.error_counters.write_enable && dut.error_counters.write_address[1:0] != 2'd3)
      scrub_touch(SCRUB_COUNTERS, 3 * int'(dut.error_counters.write_address[6:2])
                                  + int'(dut.error_counters.write_address[1:0]));
  end

  // Stream reads of the transmitter are kind 0 and are not written back
  always @(negedge dut.clk_eth_tx) if (scrub_watching) begin
    if (dut.register_path.tx_buffer.enable_b
        && (dut.register_path.tx_buffer.write_b || dut.register_path.tx_reader_port.copy_a.flight[1].kind != 0))
      scrub_touch(SCRUB_TX_BUFFER, int'(dut.register_path.tx_buffer.address_b));
  end

`ifdef LFB_RECORD_HOOKS

  function automatic int post_mortem_frozen();
    return int'((dut.post_mortem.frozen_copies[0] & dut.post_mortem.frozen_copies[1])
              | (dut.post_mortem.frozen_copies[0] & dut.post_mortem.frozen_copies[2])
              | (dut.post_mortem.frozen_copies[1] & dut.post_mortem.frozen_copies[2]));
  endfunction

  // Post-mortem words 500 to 511 of each slot hold no record and are left
  // out. A frozen access that is not a sweep read (a host read or a
  // write-back) lengthens the pass by a cycle. The recorder FIFO's writer
  // pushes and rewrites free words on the bunch clock.
  function automatic void scrub_record_bunch();
    int address = int'(dut.post_mortem.ram.access_address);
    scrub_set_mode(SCRUB_POST_MORTEM, post_mortem_frozen(), $realtime);
    if (dut.post_mortem.ram.access_port_enable) begin
      if (address % 512 < 500) scrub_touch(SCRUB_POST_MORTEM, 500 * (address / 512) + address % 512);
      if (post_mortem_frozen() && !(dut.post_mortem.copy_a.tags[0].read && dut.post_mortem.copy_a.tags[0].refused))
        scrub_count_extra(SCRUB_POST_MORTEM);
    end
    if (dut.recorder.fifo.write_port_enable) scrub_touch(SCRUB_FIFO, int'(dut.recorder.fifo.write_port_address));
  endfunction

  // The reader's pops are corrected on their way out but not written back
  always @(negedge dut.clk_sdram) if (scrub_watching) begin
    if (dut.recorder.fifo.read_port_enable
        && (dut.recorder.fifo.read_port_write || !dut.recorder.fifo.read_side.copy_a.advance_seen))
      scrub_touch(SCRUB_FIFO, int'(dut.recorder.fifo.read_port_address));
  end

`else

  function automatic int post_mortem_frozen();
    return 0;
  endfunction

  function automatic void scrub_record_bunch();
  endfunction

`endif

  // ------------------------------------------------------------------
  // upsets in one copy of a protected register

  // One bit of one copy per unit, flipped half a cycle before the edge that
  // registers it. The unit names are those of the repaired counters. The
  // coefficient words are bank 1 words, which the cases make active.
`define FLIP_WORD(prefix, index) \
    case (copy) \
      0: prefix.copy_a.stored[index][0] ^= 1'b1; \
      1: prefix.copy_b.stored[index][0] ^= 1'b1; \
      default: prefix.copy_c.stored[index][0] ^= 1'b1; \
    endcase
`define FLIP_COPY(prefix, suffix) \
    case (copy) \
      0: prefix.copy_a.suffix = ~prefix.copy_a.suffix; \
      1: prefix.copy_b.suffix = ~prefix.copy_b.suffix; \
      default: prefix.copy_c.suffix = ~prefix.copy_c.suffix; \
    endcase

  task automatic hook_upset_copy(input string unit, input int copy, output string what, output bit known);
    known = copy >= 0 && copy < 3;
    what = $sformatf("%s copy %s", unit, copy == 0 ? "A" : copy == 1 ? "B" : "C");
    if (!known) return;
    case (unit)
      "bunch_timing": begin
        @(negedge dut.clk_bunch);
        `FLIP_COPY(dut.timing.mute, count[0])
        what = {what, ", mute event count bit 0"};
      end
      "front_end_coefficients": begin
        @(negedge dut.clk_bunch);
        `FLIP_WORD(dut.front_end.coefficients, 1)
        what = {what, ", word 0x238 bit 0"};
      end
      "filter_coefficients": begin
        @(negedge dut.clk_bunch);
        `FLIP_WORD(dut.filter_bank.coefficients, 2 * 3 + 1)
        what = {what, ", word 0x203 bit 0"};
      end
      "equalizer_coefficients": begin
        @(negedge dut.clk_bunch);
        `FLIP_WORD(dut.equalizer.coefficients, 2 * equalizer_slot(2) + 1)
        what = {what, ", word 0x212 bit 0"};
      end
      "synthesizer_coefficients": begin
        @(negedge dut.clk_bunch);
        `FLIP_WORD(dut.synthesizer.coefficients, 2 * synthesizer_slot(5) + 1)
        what = {what, ", word 0x225 bit 0"};
      end
      "adc_capture": begin
        @(negedge dut.adc_clk);
        `FLIP_COPY(dut.adc_capture.fifo.write_side, pointer[0])
        what = {what, ", ADC FIFO write pointer bit 0"};
      end
      "sdram": begin
        @(negedge dut.clk_sdram);
        `FLIP_COPY(dut.recorder.controller, refresh_counter.count[0])
        what = {what, ", refresh counter bit 0"};
      end
      "mac_rx": begin
        @(negedge dut.rgmii_rxc);
        `FLIP_COPY(dut.register_path.mac_rx.resync, count[0])
        what = {what, ", resynchronization count bit 0"};
      end
      "mac_tx": begin
        @(negedge dut.clk_eth_tx);
        `FLIP_COPY(dut.register_path.mac_tx, length[0])
        what = {what, ", frame length bit 0"};
      end
      "control": begin
        @(negedge dut.clk_control);
        `FLIP_COPY(dut.register_bank, config_state.scratch[0])
        what = {what, ", scratch bit 0"};
      end
      default: known = 0;
    endcase
  endtask

`undef FLIP_COPY
`undef FLIP_WORD

  // ------------------------------------------------------------------
  // the error counters' own RAM, three 12-bit words per counter at
  // 4 * counter + word

`ifdef LFB_COUNTER_HOOKS

  task automatic hook_flip_counter_word(input int counter, input int word, input logic [1:0] bits,
                                        output bit known);
    known = counter >= 0 && counter < 25 && word >= 0 && word < 3;
    if (known) dut.error_counters.memory[4 * counter + word] ^= 18'(bits);
  endtask

  // counter and word that the round robin writes in the coming control cycle
  function automatic void hook_counter_position(output int counter, output int word);
    counter = int'(dut.error_counters.state.counter);
    word    = int'(dut.error_counters.state.word);
  endfunction

`else

  task automatic hook_flip_counter_word(input int counter, input int word, input logic [1:0] bits,
                                        output bit known);
    known = 0;
  endtask

  function automatic void hook_counter_position(output int counter, output int word);
    counter = -1;
    word    = -1;
  endfunction

`endif

  // a register read of one address reaching the register bank at the coming control edge
  function automatic bit hook_read_arrival(input logic [31:0] address);
    return access_strobe_voted() && dut.access_request_copies[0].kind == lfb_eth_pkg::ACCESS_READ
        && 32'(dut.access_request_copies[0].address) == address;
  endfunction

  function automatic bit hook_write_arrival(input logic [31:0] address);
    return access_strobe_voted() && dut.access_request_copies[0].kind == lfb_eth_pkg::ACCESS_WRITE
        && 32'(dut.access_request_copies[0].address) == address;
  endfunction
