// Datapath chain testbench: front end, filter bank, equalizer and synthesizer against golden arithmetic
`define FE_TABLE    dut_front_end.front_end_table.ram.memory
`define GAIN_TABLE  dut_filter.gain_table.ram.memory
`define PHASOR_TABLE dut_equalizer.phasor_table.ram.memory

module tb_datapath;
  import lfb_pkg::*;

  localparam int TURN = BUCKETS;

  // clock and reset
  logic clk = 1'b0;
  logic reset = 1'b1;
  always #5 clk = ~clk;

  // case settings
  string case_name;
  int    trim;
  int    turns;
  int    seed;
  int    failures;
  int    checks_fe, checks_u, checks_w, checks_s, checks_extra;
  longint cycle;

  // bank schedule, absolute turn of each swap
  int swap_turns[$];

  function automatic bit bank_of(longint n);
    bit bank = 1'b0;
    if (n < 0) return 1'b0;
    foreach (swap_turns[i]) if (n / TURN >= swap_turns[i]) bank = ~bank;
    return bank;
  endfunction

  function automatic label_t label_of(longint n);
    longint m = n + 64'd1600000;
    label_t label;
    label.bucket = BUCKET_BITS'(m % TURN);
    label.turn   = TURN_BITS'((m / TURN) % 16);
    label.bank   = bank_of(n);
    return label;
  endfunction

  // coefficient banks
  longint h [2][LANES];
  longint qr [2][EQ_TAPS];
  longint qi [2][EQ_TAPS];
  longint proto [2][INTERP_TAPS];
  longint fe_gain [2];
  int     gate_first [2];
  int     gate_last [2];

  // per-bunch tables
  longint pedestal [2][TURN];
  longint setpoint [2][TURN];
  longint gain [2][TURN];
  longint cosine [2][TURN];
  longint sine [2][TURN];

  // ADC stream
  logic [ADC_BITS-1:0] adc_raw [$];

  // golden results, filled on first use
  longint e_value [longint];
  longint u_value [longint];
  longint r_real_value [longint];
  longint r_imag_value [longint];
  longint w_real_value [longint];
  longint w_imag_value [longint];
  bit     poisoned [longint];
  bit     z_full_scale [longint];

  // arithmetic of the specification
  function automatic longint round_shift(longint x, int s);
    if (s == 0) return x;
    return (x + (64'sd1 <<< (s - 1))) >>> s;
  endfunction

  function automatic longint sat(longint x, int w);
    longint high = (64'sd1 <<< (w - 1)) - 1;
    longint low  = -(64'sd1 <<< (w - 1));
    if (x > high) return high;
    if (x < low) return low;
    return x;
  endfunction

  function automatic longint bucket_of(longint n);
    return (n + 64'd1600000) % TURN;
  endfunction

  function automatic bit e_known(longint n);
    return n >= 0 && e_value.exists(n);
  endfunction

  function automatic longint golden_e(longint n);
    bit     bank = bank_of(n);
    longint b = bucket_of(n);
    longint x = longint'(adc_raw[n]) - 2048;
    longint d = x - pedestal[bank][b];
    longint g = sat(round_shift(d * fe_gain[bank], 10), 16);
    return sat(g - setpoint[bank][b], 16);
  endfunction

  function automatic bit u_known(longint n);
    if (poisoned.exists(n)) return 1'b0;
    for (int i = 0; i < LANES; i++) if (!e_known(n - TURN * i)) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit in_gate(bit bank, longint b);
    if (gate_first[bank] <= gate_last[bank]) return b >= gate_first[bank] && b <= gate_last[bank];
    return b >= gate_first[bank] || b <= gate_last[bank];
  endfunction

  // golden stages, each called from one place so that Verilator's inlining stays small
  function automatic void golden_u(longint n);
    bit     bank = bank_of(n);
    longint b = bucket_of(n);
    longint acc = 0;
    longint f, u, zr, zi;
    for (int i = 0; i < LANES; i++) acc += h[bank][i] * e_value[n - TURN * i];
    f = sat(round_shift(acc, 16), 16);
    u = in_gate(bank, b) ? sat(round_shift(f * gain[bank][b], 12), 16) : 0;
    u_value[n] = u;
    zr = sat(round_shift(u * cosine[bank][b], 15), 16);
    zi = sat(round_shift(u * sine[bank][b], 15), 16);
    if (z_full_scale.exists(n)) begin
      zr = -32768;
      zi = -32768;
    end
    case (b % 4)
      0: begin r_real_value[n] = zr;           r_imag_value[n] = zi;           end
      1: begin r_real_value[n] = zi;           r_imag_value[n] = sat(-zr, 16); end
      2: begin r_real_value[n] = sat(-zr, 16); r_imag_value[n] = sat(-zi, 16); end
      default: begin r_real_value[n] = sat(-zi, 16); r_imag_value[n] = zr;     end
    endcase
  endfunction

  function automatic bit w_known(longint n);
    for (int k = 0; k < EQ_TAPS; k++) if (!r_real_value.exists(n - k)) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void golden_w(longint n);
    bit     bank = bank_of(n);
    longint acc_real = 0, acc_imag = 0;
    for (int k = 0; k < EQ_TAPS; k++) begin
      acc_real += qr[bank][k] * r_real_value[n-k] - qi[bank][k] * r_imag_value[n-k];
      acc_imag += qr[bank][k] * r_imag_value[n-k] + qi[bank][k] * r_real_value[n-k];
    end
    w_real_value[n] = sat(round_shift(acc_real, 16), 16);
    w_imag_value[n] = sat(round_shift(acc_imag, 16), 16);
  endfunction

  function automatic bit s_known(longint n);
    for (int m = 0; m < INTERP_TAPS_PER_PHASE; m++) if (!w_real_value.exists(n - m)) return 1'b0;
    return 1'b1;
  endfunction

  real carrier_cos [16];
  real carrier_sin [16];
  initial
    for (int i = 0; i < 16; i++) begin
      carrier_cos[i] = $floor(131071.0 * $cos(2.0 * 3.14159265358979323846 * i / 16.0) + 0.5);
      carrier_sin[i] = $floor(131071.0 * $sin(2.0 * 3.14159265358979323846 * i / 16.0) + 0.5);
    end

  longint s_value [longint];

  function automatic void golden_s(longint n);
    bit     bank = bank_of(n);
    longint b = bucket_of(n);
    for (int k = 0; k < PHASES; k++) begin
      longint acc_real = 0, acc_imag = 0, v_real, v_imag;
      int     index = int'((5 * (4 * b + k)) % 16);
      for (int m = 0; m < INTERP_TAPS_PER_PHASE; m++) begin
        acc_real += proto[bank][4*m + k] * w_real_value[n-m];
        acc_imag += proto[bank][4*m + k] * w_imag_value[n-m];
      end
      v_real = sat(round_shift(acc_real, 16), 16);
      v_imag = sat(round_shift(acc_imag, 16), 16);
      s_value[4 * n + k] = sat(round_shift(v_real * longint'(carrier_cos[index])
                                           - v_imag * longint'(carrier_sin[index]), 19), 14);
    end
  endfunction

  // SECDED code of the interface specification, for table loads and fault injection
  function automatic logic [38:0] secded(logic [31:0] data, int data_bits);
    int          check_bits = 1;
    logic [63:0] position = '0;
    logic [38:0] code = '0;
    int          next = 3;
    while ((1 << check_bits) < data_bits + check_bits + 1) check_bits++;
    for (int i = 0; i < data_bits; i++) begin
      while ((next & (next - 1)) == 0) next++;
      position[next] = data[i];
      code[i] = data[i];
      next++;
    end
    for (int c = 0; c < check_bits; c++)
      for (int p = 1; p < 64; p++) if (((p >> c) & 1) != 0) code[data_bits + c] ^= position[p];
    code[data_bits + check_bits] = ^code;
    return code;
  endfunction

  // DUT signals
  label_t fe_label_a, fe_label_b, fe_label_c;
  label_t write_label_a, write_label_b, write_label_c;
  label_t read_label_a, read_label_b, read_label_c;
  logic [ADC_BITS-1:0] adc_sample;
  logic power_on = 1'b1;
  logic equalizer_next_bank;
  coeff_response_t [2:0] fe_coeff_response, filter_coeff_response, eq_coeff_response, synth_coeff_response;

  table_request_t  table_request;
  logic            table_request_strobe;
  table_response_t fe_response, gain_response, phasor_response;
  logic            fe_done, gain_done, phasor_done;
  logic            fe_sec, gain_sec, phasor_sec, history_sec;
  logic [2:0]      fe_ded, gain_ded, phasor_ded, history_ded;

  logic signed [SAMPLE_BITS-1:0] history_data, filter_output, equalizer_real, equalizer_imag;
  label_t filter_label, equalizer_label, synth_label;
  logic [PHASES-1:0][DAC_BITS-1:0] samples;
  logic [3:0] carrier_index;

  lfb_front_end dut_front_end (
    .clk_bunch(clk), .bunch_reset(reset),
    .fe_label_a, .fe_label_b, .fe_label_c, .adc_sample,
    .bunch_reset_copies({3{reset}}), .bunch_power_on_reset_copies({3{power_on}}),
    .coefficient_hold_copies(3'b000), .coeff_request_copies('0),
    .coeff_response_copies(fe_coeff_response),
    .table_request, .table_request_strobe,
    .table_response(fe_response), .table_response_done(fe_done), .table_sec(fe_sec),
    .table_ded_a(fe_ded[0]), .table_ded_b(fe_ded[1]), .table_ded_c(fe_ded[2]),
    .history_data
  );

  lfb_filter_bank dut_filter (
    .clk_bunch(clk), .bunch_reset(reset),
    .write_label_a, .write_label_b, .write_label_c, .history_data,
    .read_label_a, .read_label_b, .read_label_c,
    .bunch_reset_copies({3{reset}}), .bunch_power_on_reset_copies({3{power_on}}),
    .coefficient_hold_copies(3'b000), .coeff_request_copies('0),
    .coeff_response_copies(filter_coeff_response),
    .history_sec, .history_ded_a(history_ded[0]), .history_ded_b(history_ded[1]),
    .history_ded_c(history_ded[2]),
    .table_request, .table_request_strobe,
    .table_response(gain_response), .table_response_done(gain_done), .table_sec(gain_sec),
    .table_ded_a(gain_ded[0]), .table_ded_b(gain_ded[1]), .table_ded_c(gain_ded[2]),
    .filter_label, .filter_output
  );

  lfb_equalizer dut_equalizer (
    .clk_bunch(clk), .bunch_reset(reset),
    .filter_label, .filter_output,
    .bunch_reset_copies({3{reset}}), .bunch_power_on_reset_copies({3{power_on}}),
    .coefficient_hold_copies(3'b000), .coeff_request_copies('0),
    .coeff_response_copies(eq_coeff_response),
    .table_request, .table_request_strobe,
    .table_response(phasor_response), .table_response_done(phasor_done), .table_sec(phasor_sec),
    .table_ded_a(phasor_ded[0]), .table_ded_b(phasor_ded[1]), .table_ded_c(phasor_ded[2]),
    .equalizer_label, .equalizer_next_bank, .equalizer_real, .equalizer_imag
  );

  lfb_synthesizer dut_synth (
    .clk_bunch(clk), .bunch_reset(reset),
    .equalizer_label, .equalizer_real, .equalizer_imag, .equalizer_next_bank,
    .bunch_reset_copies({3{reset}}), .bunch_power_on_reset_copies({3{power_on}}),
    .coefficient_hold_copies(3'b000), .coeff_request_copies('0),
    .coeff_response_copies(synth_coeff_response),
    .synth_label, .samples, .carrier_index
  );

  // result lines
  task automatic result(string name, bit pass, string detail = "");
    $display("%s %s/%s %s", pass ? "PASS" : "FAIL", case_name, name, detail);
    if (!pass) failures++;
  endtask

  int mismatches;
  int stage_mismatches [4];
  task automatic mismatch(int stage, string what);
    mismatches++;
    stage_mismatches[stage]++;
    if (mismatches <= 10) $display("  mismatch at cycle %0d: %s", cycle, what);
  endtask

  // coefficient and table setup
  function automatic longint random_signed(int bits);
    longint value = longint'($urandom()) & ((64'd1 << bits) - 1);
    if (value >= (64'd1 << (bits - 1))) value -= (64'd1 << bits);
    return value;
  endfunction

  // Coefficient words are placed in all three copies of each unit's bank.
  // Slot s of bank b is word 2 * s + b (the equalizer keeps qr and qi of a tap
  // in slots 2k and 2k + 1, the synthesizer the taps of one phase side by side).
  `define LOAD_COPY(copy, unit, places, word, bank, value) \
    unit.coefficients.copy.stored[2 * (word) + (bank)] = value;
  `define LOAD_WORD(unit, places, word, bank, value) begin \
    `LOAD_COPY(copy_a, unit, places, word, bank, value) \
    `LOAD_COPY(copy_b, unit, places, word, bank, value) \
    `LOAD_COPY(copy_c, unit, places, word, bank, value) \
  end

  task automatic apply_coefficients();
    for (int bank = 0; bank < 2; bank++) begin
      `LOAD_WORD(dut_front_end, 2, 0, bank, COEFF_BITS'(16'(fe_gain[bank])))
      for (int i = 0; i < LANES; i++)
        `LOAD_WORD(dut_filter, 2 * FILTER_COEFF_WORDS, i, bank, COEFF_BITS'(h[bank][i]))
      `LOAD_WORD(dut_filter, 2 * FILTER_COEFF_WORDS, LANES, bank, COEFF_BITS'(gate_first[bank]))
      `LOAD_WORD(dut_filter, 2 * FILTER_COEFF_WORDS, LANES + 1, bank, COEFF_BITS'(gate_last[bank]))
      for (int k = 0; k < EQ_TAPS; k++) begin
        `LOAD_WORD(dut_equalizer, 2 * EQ_COEFF_WORDS, 2 * k, bank, COEFF_BITS'(qr[bank][k]))
        `LOAD_WORD(dut_equalizer, 2 * EQ_COEFF_WORDS, 2 * k + 1, bank, COEFF_BITS'(qi[bank][k]))
      end
      for (int m = 0; m < INTERP_TAPS; m++)
        `LOAD_WORD(dut_synth, 2 * SYNTH_COEFF_WORDS, INTERP_TAPS_PER_PHASE * (m % PHASES) + m / PHASES, bank,
                   COEFF_BITS'(proto[bank][m]))
    end
  endtask

  task automatic load_tables();
    for (int bank = 0; bank < 2; bank++)
      for (int b = 0; b < TURN; b++) begin
        `FE_TABLE[bank * 1024 + b]     = secded({16'(setpoint[bank][b]), 16'(pedestal[bank][b])}, 32);
        `GAIN_TABLE[bank * 1024 + b]   = 22'(secded(32'(16'(gain[bank][b])), 16));
        `PHASOR_TABLE[bank * 1024 + b] = secded({16'(sine[bank][b]), 16'(cosine[bank][b])}, 32);
      end
  endtask

  task automatic default_setup();
    for (int bank = 0; bank < 2; bank++) begin
      for (int i = 0; i < LANES; i++) h[bank][i] = random_signed(15);
      for (int k = 0; k < EQ_TAPS; k++) begin
        qr[bank][k] = random_signed(15);
        qi[bank][k] = random_signed(15);
      end
      qr[bank][EQ_MAIN_TAP] = 65536;
      for (int m = 0; m < INTERP_TAPS; m++) proto[bank][m] = random_signed(17);
      fe_gain[bank]    = 1024 + random_signed(10);
      gate_first[bank] = 0;
      gate_last[bank]  = 999;
      for (int b = 0; b < TURN; b++) begin
        pedestal[bank][b] = random_signed(10);
        setpoint[bank][b] = random_signed(12);
        gain[bank][b]     = 4096 + random_signed(12);
        cosine[bank][b]   = random_signed(16);
        sine[bank][b]     = random_signed(16);
      end
    end
  endtask

  // cycle loop: drive labels and sample, then check every stage
  bit    skip_bucket_active;
  longint skip_bucket;
  bit    corrupt_copies;

  task automatic drive(longint c);
    label_t fe = label_of(c), wr = label_of(c - FE_LATENCY), rd = label_of(c - FE_LATENCY - trim);
    fe_label_a = fe; fe_label_b = fe; fe_label_c = fe;
    write_label_a = wr; write_label_b = wr; write_label_c = wr;
    read_label_a = rd; read_label_b = rd; read_label_c = rd;
    if (corrupt_copies) begin
      fe_label_b    = label_t'($urandom());
      write_label_c = label_t'($urandom());
      read_label_a  = label_t'($urandom());
    end
    adc_sample = c >= 0 && c < adc_raw.size() ? adc_raw[c] : ADC_BITS'(12'h800);
  endtask

  task automatic check(longint c);
    longint n;

    // front end
    n = c - FE_LATENCY;
    if (n >= 0 && n < adc_raw.size()) begin
      e_value[n] = golden_e(n);
      checks_fe++;
      if (history_data != e_value[n]) mismatch(0, $sformatf("e(%0d) = %0d, expected %0d", n, history_data, e_value[n]));
    end

    // filter bank
    n = c - FE_LATENCY - trim - FILTER_LATENCY;
    if (u_known(n)) begin
      golden_u(n);
      checks_u++;
      if (filter_label != label_of(n)) mismatch(1, $sformatf("u label of %0d", n));
      if (filter_output != u_value[n]) mismatch(1, $sformatf("u(%0d) = %0d, expected %0d", n, filter_output, u_value[n]));
    end

    // equalizer
    n -= EQUALIZER_LATENCY;
    if (w_known(n)) begin
      golden_w(n);
      checks_w++;
      if (equalizer_label != label_of(n)) mismatch(2, $sformatf("w label of %0d", n));
      if (equalizer_real != w_real_value[n] || equalizer_imag != w_imag_value[n])
        mismatch(2, $sformatf("w(%0d) = (%0d, %0d), expected (%0d, %0d)", n, equalizer_real, equalizer_imag,
                           w_real_value[n], w_imag_value[n]));
    end

    // synthesizer
    n -= SYNTH_LATENCY;
    if (s_known(n)) begin
      golden_s(n);
      checks_s++;
      if (synth_label != label_of(n)) mismatch(3, $sformatf("s label of %0d", n));
      if (carrier_index != 4'((5 * 4 * bucket_of(n)) % 16)) mismatch(3, $sformatf("carrier index of %0d", n));
      for (int k = 0; k < PHASES; k++)
        if (longint'(signed'(samples[k])) != s_value[4 * n + k])
          mismatch(3, $sformatf("s(%0d, %0d) = %0d, expected %0d", n, k, signed'(samples[k]), s_value[4 * n + k]));
    end
  endtask

  // host table access, one request at a time
  task automatic table_access(table_id_t id, bit write, bit bank, int address, logic [31:0] data,
                              output table_response_t response);
    table_request.write    = write;
    table_request.table_id = id;
    table_request.bank     = bank;
    table_request.address  = BUCKET_BITS'(address);
    table_request.data     = data;
    table_request_strobe   = 1'b1;
    @(negedge clk);
    table_request_strobe   = 1'b0;
    for (int wait_cycles = 0; wait_cycles < 64; wait_cycles++) begin
      if (id == TABLE_FRONT_END && fe_done) begin response = fe_response; return; end
      if (id == TABLE_GAIN && gain_done) begin response = gain_response; return; end
      if (id == TABLE_PHASOR && phasor_done) begin response = phasor_response; return; end
      @(negedge clk);
    end
    response.status = TABLE_REFUSED;
    response.data   = '0;
    $display("  no response from table %0d", id);
  endtask

  // ded and sec monitors
  int history_ded_cycles [$];
  int history_ded_split;
  int sec_seen [4];
  always @(negedge clk) if (!reset) begin
    if (|history_ded) history_ded_cycles.push_back(int'(cycle));
    if (|history_ded && !(&history_ded)) history_ded_split++;
    if (fe_sec) sec_seen[0]++;
    if (gain_sec) sec_seen[1]++;
    if (phasor_sec) sec_seen[2]++;
    if (history_sec) sec_seen[3]++;
  end

  // single events scheduled by the case, run from the cycle loop
  typedef struct {
    longint at;
    int     kind;
    longint argument;
  } event_t;
  event_t events [$];

  localparam int FLIP_FE = 0, FLIP_GAIN = 1, FLIP_PHASOR = 2, FLIP_HISTORY = 3, DOUBLE_HISTORY = 4,
                 CHECK_FE_WORD = 5, CHECK_GAIN_WORD = 6, CHECK_PHASOR_WORD = 7, DEPOSIT_Z = 8;

  bit word_checks_ok = 1'b1;
  int word_checks;

  // history lanes are generate blocks, so the lane index must be a constant
  task automatic flip_history(int lane, int address, int position);
    case (lane)
      0: dut_filter.history[0].ram.memory[address][position] = ~dut_filter.history[0].ram.memory[address][position];
      1: dut_filter.history[1].ram.memory[address][position] = ~dut_filter.history[1].ram.memory[address][position];
      2: dut_filter.history[2].ram.memory[address][position] = ~dut_filter.history[2].ram.memory[address][position];
      3: dut_filter.history[3].ram.memory[address][position] = ~dut_filter.history[3].ram.memory[address][position];
      4: dut_filter.history[4].ram.memory[address][position] = ~dut_filter.history[4].ram.memory[address][position];
      5: dut_filter.history[5].ram.memory[address][position] = ~dut_filter.history[5].ram.memory[address][position];
      6: dut_filter.history[6].ram.memory[address][position] = ~dut_filter.history[6].ram.memory[address][position];
      7: dut_filter.history[7].ram.memory[address][position] = ~dut_filter.history[7].ram.memory[address][position];
      8: dut_filter.history[8].ram.memory[address][position] = ~dut_filter.history[8].ram.memory[address][position];
      9: dut_filter.history[9].ram.memory[address][position] = ~dut_filter.history[9].ram.memory[address][position];
      10: dut_filter.history[10].ram.memory[address][position] = ~dut_filter.history[10].ram.memory[address][position];
      11: dut_filter.history[11].ram.memory[address][position] = ~dut_filter.history[11].ram.memory[address][position];
      12: dut_filter.history[12].ram.memory[address][position] = ~dut_filter.history[12].ram.memory[address][position];
      13: dut_filter.history[13].ram.memory[address][position] = ~dut_filter.history[13].ram.memory[address][position];
      14: dut_filter.history[14].ram.memory[address][position] = ~dut_filter.history[14].ram.memory[address][position];
      15: dut_filter.history[15].ram.memory[address][position] = ~dut_filter.history[15].ram.memory[address][position];
      default: ;
    endcase
  endtask

  task automatic run_event(event_t ev);
    longint n = ev.argument;
    bit     bank = bank_of(n);
    int     b = int'(bucket_of(n));
    int     address = bank * 1024 + b;
    logic [38:0] clean;
    case (ev.kind)
      FLIP_FE:      `FE_TABLE[address][7] = ~`FE_TABLE[address][7];
      FLIP_GAIN:    `GAIN_TABLE[address][3] = ~`GAIN_TABLE[address][3];
      FLIP_PHASOR:  `PHASOR_TABLE[address][20] = ~`PHASOR_TABLE[address][20];
      FLIP_HISTORY: flip_history(int'((n / TURN) % 16), b, 9);
      DOUBLE_HISTORY: begin
        flip_history(int'((n / TURN) % 16), b, 2);
        flip_history(int'((n / TURN) % 16), b, 11);
      end
      CHECK_FE_WORD: begin
        clean = secded({16'(setpoint[bank][b]), 16'(pedestal[bank][b])}, 32);
        word_checks++;
        if (`FE_TABLE[address] != clean) begin
          word_checks_ok = 1'b0;
          $display("  front-end word %0d not repaired", address);
        end
      end
      CHECK_GAIN_WORD: begin
        clean = secded(32'(16'(gain[bank][b])), 16);
        word_checks++;
        if (`GAIN_TABLE[address] != 22'(clean)) begin
          word_checks_ok = 1'b0;
          $display("  gain word %0d not repaired", address);
        end
      end
      CHECK_PHASOR_WORD: begin
        clean = secded({16'(sine[bank][b]), 16'(cosine[bank][b])}, 32);
        word_checks++;
        if (`PHASOR_TABLE[address] != clean) begin
          word_checks_ok = 1'b0;
          $display("  phasor word %0d not repaired", address);
        end
      end
      // z = -32768 cannot come out of the phasor product, so it is deposited in the z register
      DEPOSIT_Z: begin
        dut_equalizer.z_real = -16'sd32768;
        dut_equalizer.z_imag = -16'sd32768;
      end
      default: ;
    endcase
  endtask

  // host traffic of the scrub case, started from the cycle loop
  bit host_traffic;
  bit host_ok = 1'b1;
  int host_operations;

  task automatic host_writes();
    table_response_t response;
    // wait for the chain to fill, then write bank 1 while bank 0 is active
    repeat (3 * TURN) @(negedge clk);
    for (int i = 0; i < 40; i++) begin
      int b = (i * 97 + 13) % TURN;
      logic [31:0] word;
      pedestal[1][b] = random_signed(10);
      setpoint[1][b] = random_signed(12);
      word = {16'(setpoint[1][b]), 16'(pedestal[1][b])};
      table_access(TABLE_FRONT_END, 1'b1, 1'b1, b, word, response);
      host_operations++;
      if (response.status != TABLE_OK) begin host_ok = 1'b0; $display("  front-end write refused"); end
      gain[1][b] = 4096 + random_signed(12);
      table_access(TABLE_GAIN, 1'b1, 1'b1, b, 32'(16'(gain[1][b])), response);
      host_operations++;
      if (response.status != TABLE_OK) begin host_ok = 1'b0; $display("  gain write refused"); end
      cosine[1][b] = random_signed(16);
      sine[1][b]   = random_signed(16);
      table_access(TABLE_PHASOR, 1'b1, 1'b1, b, {16'(sine[1][b]), 16'(cosine[1][b])}, response);
      host_operations++;
      if (response.status != TABLE_OK) begin host_ok = 1'b0; $display("  phasor write refused"); end
      table_access(TABLE_FRONT_END, 1'b0, 1'b1, b, '0, response);
      host_operations++;
      if (response.status != TABLE_OK || response.data != word) begin
        host_ok = 1'b0;
        $display("  front-end read back %h, expected %h", response.data, word);
      end
      repeat (11) @(negedge clk);
    end
  endtask

  // cases
  task automatic setup_case();
    default_setup();
    for (int i = 0; i < turns * TURN; i++) adc_raw.push_back(ADC_BITS'($urandom()));

    case (case_name)
      "fe_corners": begin
        // every combination of extreme sample, pedestal, gain and setpoint
        longint extremes16 [4] = '{-32768, 32767, 0, -1};
        longint raw_values [4] = '{0, 4095, 2048, 2047};
        longint gains [4] = '{-32768, 32767, 1024, -1024};
        for (int bank = 0; bank < 2; bank++) begin
          fe_gain[bank] = gains[bank * 2];
          for (int b = 0; b < TURN; b++) begin
            pedestal[bank][b] = extremes16[b % 4];
            setpoint[bank][b] = extremes16[(b / 4) % 4];
          end
        end
        for (int n = 0; n < adc_raw.size(); n++)
          if ((n / TURN) % 4 != 3) adc_raw[n] = ADC_BITS'(raw_values[(n / 16) % 4]);
        swap_turns = '{2, 5, 9};
        fe_gain[1] = gains[(seed % 2) * 2 + 1];
      end

      "filter_impulse": begin
        for (int n = 0; n < adc_raw.size(); n++) adc_raw[n] = 12'h800;
        adc_raw[17 * TURN + 17] = 12'h800 + 12'd1000;
        for (int bank = 0; bank < 2; bank++) begin
          fe_gain[bank] = 1024;
          for (int i = 0; i < LANES; i++) h[bank][i] = (i % 2 ? -1 : 1) * (4096 * (i + 1) + 7);
          for (int b = 0; b < TURN; b++) begin
            pedestal[bank][b] = 0;
            setpoint[bank][b] = 0;
            gain[bank][b] = 4096;
          end
        end
      end

      "gain_corners": begin
        longint gains [6] = '{-32768, 32767, 0, 4096, -1, 1};
        for (int bank = 0; bank < 2; bank++) begin
          fe_gain[bank] = 32767;
          for (int i = 0; i < LANES; i++) h[bank][i] = 0;
          h[bank][0] = 65536;
          for (int b = 0; b < TURN; b++) begin
            pedestal[bank][b] = 0;
            setpoint[bank][b] = 0;
            gain[bank][b] = gains[b % 6];
          end
          gate_first[bank] = 900;
          gate_last[bank]  = 100;
        end
        for (int n = 0; n < adc_raw.size(); n++) adc_raw[n] = (n / 6) % 2 ? 12'hfff : 12'h000;
      end

      "prerotation": begin
        longint phasors [4][2] = '{'{32767, 0}, '{0, 32767}, '{-32768, 0}, '{-32768, -32768}};
        for (int bank = 0; bank < 2; bank++) begin
          fe_gain[bank] = 32767;
          for (int i = 0; i < LANES; i++) h[bank][i] = 0;
          h[bank][0] = 65536;
          for (int k = 0; k < EQ_TAPS; k++) begin qr[bank][k] = 0; qi[bank][k] = 0; end
          qr[bank][EQ_MAIN_TAP] = 65536;
          for (int b = 0; b < TURN; b++) begin
            pedestal[bank][b] = 0;
            setpoint[bank][b] = 0;
            gain[bank][b] = 4096;
            cosine[bank][b] = phasors[(b / 4) % 4][0];
            sine[bank][b]   = phasors[(b / 4) % 4][1];
          end
        end
        for (int n = 0; n < adc_raw.size(); n++) adc_raw[n] = (n / 16) % 2 ? 12'hfff : 12'h000;
        for (int i = 0; i < 8; i++) begin
          longint n = 20 * TURN + 100 + i * 9;
          z_full_scale[n] = 1'b1;
          events.push_back('{n + FE_LATENCY + trim + FILTER_LATENCY + 6, DEPOSIT_Z, n});
        end
      end

      "eq_full": begin
        for (int bank = 0; bank < 2; bank++)
          for (int k = 0; k < EQ_TAPS; k++) begin
            qr[bank][k] = random_signed(18);
            qi[bank][k] = random_signed(18);
          end
      end

      "synth_impulse": begin
        for (int n = 0; n < adc_raw.size(); n++) adc_raw[n] = 12'h800;
        adc_raw[17 * TURN + 500] = 12'h800 + 12'd1500;
        adc_raw[17 * TURN + 998] = 12'h800 - 12'd700;
        for (int bank = 0; bank < 2; bank++) begin
          fe_gain[bank] = 1024;
          for (int i = 0; i < LANES; i++) h[bank][i] = 0;
          h[bank][0] = 65536;
          for (int k = 0; k < EQ_TAPS; k++) begin qr[bank][k] = 0; qi[bank][k] = 0; end
          qr[bank][EQ_MAIN_TAP] = 65536;
          for (int m = 0; m < 12; m++) begin
            proto[bank][m] = random_signed(17);
            proto[bank][22 - m] = proto[bank][m];
          end
          proto[bank][11] = 131071;
          proto[bank][23] = 0;
          for (int b = 0; b < TURN; b++) begin
            pedestal[bank][b] = 0;
            setpoint[bank][b] = 0;
            gain[bank][b] = 32767;
            cosine[bank][b] = 32767;
            sine[bank][b] = 0;
          end
        end
      end

      "bank_swap": swap_turns = '{18, 20, 21, 25};

      "host_scrub": begin
        // one faulty word per turn, because a write-back to the active bank waits for the next
        // datapath read of that word, which comes a turn later
        swap_turns = '{30};
        host_traffic = 1'b1;
        for (int i = 0; i < 6; i++) begin
          longint n = (21 + i) * TURN + 123 + i * 151;
          longint output_side = n + FE_LATENCY + trim;
          events.push_back('{n - 4, FLIP_FE, n});
          events.push_back('{n + TURN + 20, CHECK_FE_WORD, n});
          events.push_back('{output_side + 2, FLIP_GAIN, n});
          events.push_back('{output_side + TURN + 40, CHECK_GAIN_WORD, n});
          events.push_back('{output_side + 8, FLIP_PHASOR, n});
          events.push_back('{output_side + TURN + 60, CHECK_PHASOR_WORD, n});
          events.push_back('{output_side - 3, FLIP_HISTORY, n});
        end
      end

      "history_double": begin
        longint n = 21 * TURN + 333;
        // lane FAULT_LANE holds turn 21 at bucket 333; it is read by the next 16 turns
        skip_bucket_active = 1'b1;
        skip_bucket = 333;
        events.push_back('{n + FE_LATENCY + 1, DOUBLE_HISTORY, n});
        for (int i = 0; i < 16; i++) poisoned[n + i * TURN] = 1'b1;
      end

      "copy_upset": corrupt_copies = 1'b1;

      default: begin
        $display("FAIL %s unknown case", case_name);
        $finish;
      end
    endcase
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_name)) case_name = "bank_swap";
    if (!$value$plusargs("trim=%d", trim)) trim = COARSE_TRIM_MIN;
    if (!$value$plusargs("turns=%d", turns)) turns = 36;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    failures = 0;
    table_request = '0;
    table_request_strobe = 1'b0;

    setup_case();
    #1 power_on = 1'b0;
    apply_coefficients();
    load_tables();

    cycle = -4;
    drive(cycle);
    repeat (4) @(negedge clk);
    reset = 1'b0;
    cycle = 0;
    events.sort() with (item.at);

    if (host_traffic) fork
      host_writes();
    join_none

    while (cycle < longint'(turns) * TURN + FE_LATENCY + trim + 40) begin
      drive(cycle);
      @(negedge clk);
      cycle++;
      while (events.size() > 0 && events[0].at == cycle) run_event(events.pop_front());
      check(cycle);
    end

    report();
    $display("DONE %s %0d failures", case_name, failures);
    $finish;
  end

  task automatic report();
    result("front_end", checks_fe > 0 && stage_mismatches[0] == 0,
           $sformatf("%0d samples, %0d mismatches", checks_fe, stage_mismatches[0]));
    result("filter_bank", checks_u > 0 && stage_mismatches[1] == 0,
           $sformatf("%0d labels, %0d mismatches", checks_u, stage_mismatches[1]));
    result("equalizer", checks_w > 0 && stage_mismatches[2] == 0,
           $sformatf("%0d labels, %0d mismatches", checks_w, stage_mismatches[2]));
    result("synthesizer", checks_s > 0 && stage_mismatches[3] == 0,
           $sformatf("%0d labels, %0d mismatches", checks_s, stage_mismatches[3]));

    case (case_name)
      "filter_impulse": begin
        // u at bunch 17 for the 16 turns after the impulse gives the taps back
        bit ok = 1'b1;
        for (int i = 0; i < 18; i++) begin
          longint n = (17 + i) * TURN + 17;
          longint expected = i < LANES ? sat(round_shift(h[0][i] * 1000, 16), 16) : 0;
          if (!u_value.exists(n) || u_value[n] != expected) ok = 1'b0;
        end
        result("tap_rotation", ok, "u at bunch 17 over 18 turns equals h[i] * 1000");
      end
      "prerotation": begin
        // z = (-32768, -32768) rotated in each quarter, negations saturate to 32767
        bit ok = 1'b1;
        int quarters = 0;
        foreach (z_full_scale[n]) begin
          longint expected_real [4] = '{-32768, -32768, 32767, 32767};
          longint expected_imag [4] = '{-32768, 32767, 32767, -32768};
          longint b = bucket_of(n);
          if (r_real_value[n] != expected_real[b % 4] || r_imag_value[n] != expected_imag[b % 4]) ok = 1'b0;
          quarters |= 1 << (b % 4);
        end
        result("negate_full_scale", ok && quarters == 15 && stage_mismatches[2] == 0,
               "z = -32768 - 32768j at b mod 4 = 0 to 3");
      end
      "eq_full": result("turn_boundary", checks_w > 2 * TURN, "buckets 0 to 7 use buckets 992 to 999 of the previous turn");
      "synth_impulse": begin
        // the impulse gives the prototype back, phase k of label b + m is p[4m + k] times the carrier
        bit ok = 1'b1;
        longint n = 17 * TURN + 500 + EQ_MAIN_TAP;
        longint w = w_real_value[n];
        for (int m = 0; m < INTERP_TAPS_PER_PHASE; m++)
          for (int k = 0; k < PHASES; k++) begin
            int     index = int'((5 * (4 * bucket_of(n + m) + k)) % 16);
            longint v = sat(round_shift(proto[0][4*m + k] * w, 16), 16);
            longint expected = sat(round_shift(v * longint'(carrier_cos[index]), 19), 14);
            if (!s_value.exists(4 * (n + m) + k) || s_value[4 * (n + m) + k] != expected) ok = 1'b0;
          end
        result("prototype", ok && w != 0, $sformatf("w = %0d", w));
      end
      "host_scrub": begin
        result("host_access", host_ok && host_operations == 160, $sformatf("%0d operations", host_operations));
        result("write_back", word_checks_ok && word_checks == 18, $sformatf("%0d words repaired", word_checks));
        result("sec_pulses", sec_seen[0] >= 6 && sec_seen[1] >= 6 && sec_seen[2] >= 6 && sec_seen[3] >= 6,
               $sformatf("front end %0d, gain %0d, phasor %0d, history %0d",
                         sec_seen[0], sec_seen[1], sec_seen[2], sec_seen[3]));
      end
      "history_double": begin
        int first = 21 * TURN + 333 + FE_LATENCY + trim + SECDED_READ_LATENCY;
        bit seen_first = 1'b0;
        foreach (history_ded_cycles[i]) if (history_ded_cycles[i] == first) seen_first = 1'b1;
        result("ded_all_copies", seen_first && history_ded_split == 0 && history_ded_cycles.size() == 16,
               $sformatf("%0d flagged reads, first expected at %0d", history_ded_cycles.size(), first));
      end
      default: ;
    endcase
  endtask
endmodule
