// Error counters per RAM and per unit in clk_control. The 25 counters live in
// one SECDED block RAM as three 12-bit words each, and a round robin visits
// one word per cycle: the word read two cycles earlier is corrected, advanced
// by the counter's pending flag (lowest word) or by the carry of the word
// below, encoded again and written straight back, so the pass is also the
// RAM's scrub. Events reach the pending flags as toggles from their own
// clocks or as flags of clk_control, each counted at its rise, and the visit
// of a counter's lowest word clears its flag. The round
// robin and the flags are a voted loop whose next state is formed once from
// the vote and loaded into all three copies.
module lfb_error_counters
  import lfb_pkg::*;
  import lfb_regs_pkg::*;
(
  input  logic                           clk_control,
  input  logic [2:0]                     power_on_reset_copies,

  // toggles of the other clocks' events and events of clk_control, by counter
  input  logic [2:0][ERROR_COUNTERS-1:0] toggle_copies,
  input  logic [2:0][ERROR_COUNTERS-1:0] event_copies,

  // word written in this cycle, for the register bank
  output counter_visit_t                 visit,

  // errors in the counters' own RAM
  output logic                           corrected,
  output logic [2:0]                     ded_copies
);

  localparam int CODE_BITS    = COUNTER_WORD_BITS + secded_check_bits(COUNTER_WORD_BITS);
  localparam int ADDRESS_BITS = COUNTER_BITS + 2;
  localparam int LAST_COUNTER = ERROR_COUNTERS - 1;

  // counters fed by the engine's buffer ports in clk_control
  localparam int LOCAL_EVENTS = 4;
  localparam int LOCAL_COUNTERS [LOCAL_EVENTS] = '{COUNTER_RX_CORRECTED, COUNTER_TX_CORRECTED,
                                                   COUNTER_RX_DOUBLE, COUNTER_TX_DOUBLE};

  typedef struct packed {
    logic [COUNTER_BITS-1:0]   counter;
    logic [1:0]                word;
    logic [2:0]                fill;
    logic                      carry;
    logic [ERROR_COUNTERS-1:0] pending;
    logic [ERROR_COUNTERS-1:0] toggle_seen;
    logic [LOCAL_EVENTS-1:0]   event_seen;
  } round_state_t;

  round_state_t [2:0]             state_copies;
  round_state_t                   state;
  round_state_t                   next;
  logic [2:0][ERROR_COUNTERS-1:0] synced_copies;
  logic [ERROR_COUNTERS-1:0]      synced;
  logic [ERROR_COUNTERS-1:0]      local_events;
  logic [CODE_BITS-1:0]           code;
  logic                           write_enable;

  // copies
  lfb_error_counters_copy #(.STATE_BITS($bits(round_state_t)), .CODE_BITS(CODE_BITS)) copy_a (
    .clk(clk_control), .reset(power_on_reset_copies[0]), .toggles(toggle_copies[0]),
    .next, .code, .check(write_enable), .synced(synced_copies[0]), .state(state_copies[0]),
    .ded(ded_copies[0])
  );
  lfb_error_counters_copy #(.STATE_BITS($bits(round_state_t)), .CODE_BITS(CODE_BITS)) copy_b (
    .clk(clk_control), .reset(power_on_reset_copies[1]), .toggles(toggle_copies[1]),
    .next, .code, .check(write_enable), .synced(synced_copies[1]), .state(state_copies[1]),
    .ded(ded_copies[1])
  );
  lfb_error_counters_copy #(.STATE_BITS($bits(round_state_t)), .CODE_BITS(CODE_BITS)) copy_c (
    .clk(clk_control), .reset(power_on_reset_copies[2]), .toggles(toggle_copies[2]),
    .next, .code, .check(write_enable), .synced(synced_copies[2]), .state(state_copies[2]),
    .ded(ded_copies[2])
  );

  vote3 #(.WIDTH($bits(round_state_t))) vote_state (
    .a(state_copies[0]), .b(state_copies[1]), .c(state_copies[2]), .y(state)
  );
  vote3 #(.WIDTH(ERROR_COUNTERS)) vote_synced (
    .a(synced_copies[0]), .b(synced_copies[1]), .c(synced_copies[2]), .y(synced)
  );

  vote3 #(.WIDTH(ERROR_COUNTERS)) vote_events (
    .a(event_copies[0]), .b(event_copies[1]), .c(event_copies[2]), .y(local_events)
  );

  // events of this cycle, by counter
  // A buffer port holds its double-error flag for three cycles so that the
  // synchronizers into the bunch domain see it. A local flag therefore counts
  // only at its rise, or a visit inside the hold would count the read twice.
  logic [ERROR_COUNTERS-1:0] edges;
  logic [ERROR_COUNTERS-1:0] events_before;
  logic [ERROR_COUNTERS-1:0] raised;

  assign edges = synced ^ state.toggle_seen;

  always_comb begin
    events_before = '0;
    for (int k = 0; k < LOCAL_EVENTS; k++) events_before[LOCAL_COUNTERS[k]] = state.event_seen[k];
  end

  assign raised = edges | (local_events & ~events_before);

  // RAM, read two positions ahead of the word being written
  logic [COUNTER_BITS-1:0] following;
  logic [ADDRESS_BITS-1:0] read_address;
  logic [ADDRESS_BITS-1:0] write_address;
  logic [CODE_BITS-1:0]    write_code;
  logic                    read_enable;

  assign following     = state.counter == COUNTER_BITS'(LAST_COUNTER) ? '0 : state.counter + 1'b1;
  assign read_address  = state.word == 2'd0 ? {state.counter, 2'd2}
                       : state.word == 2'd1 ? {following, 2'd0} : {following, 2'd1};
  assign write_address = {state.counter, state.word};
  assign read_enable   = state.fill[0];
  assign write_enable  = state.fill[2];

`ifdef VERILATOR
  // verilator lint_off PROCASSINIT
  (* no_rw_check, ram_style = "block" *)
  logic [CODE_BITS-1:0] memory [2 ** ADDRESS_BITS] = '{default: '0};
  // verilator lint_on PROCASSINIT
`else
  (* no_rw_check, ram_style = "block" *)
  logic [CODE_BITS-1:0] memory [2 ** ADDRESS_BITS];

  initial for (int i = 0; i < 2 ** ADDRESS_BITS; i++) memory[i] = '0;
`endif

  logic [CODE_BITS-1:0] read_word;

  always_ff @(posedge clk_control) begin
    if (read_enable) read_word <= memory[read_address];
    code <= read_word;
  end

  always_ff @(posedge clk_control) begin
    if (write_enable) memory[write_address] <= write_code;
  end

  // correct, advance and encode the word in hand
  logic [COUNTER_WORD_BITS-1:0] data;
  logic [COUNTER_WORD_BITS:0]   sum;
  logic [COUNTER_WORD_BITS-1:0] advanced;
  logic                         single;
  logic                         double;
  logic                         increment;
  logic                         carry;

  secded_decode #(.DATA_BITS(COUNTER_WORD_BITS)) decoder (
    .code, .data, .single, .double
  );

  assign increment = state.word == 2'd0 ? state.pending[state.counter] : state.carry;
  assign sum       = {1'b0, data} + (COUNTER_WORD_BITS + 1)'(increment);
  assign carry     = state.word != 2'd2 && sum[COUNTER_WORD_BITS];
  assign advanced  = state.word == 2'd2 ? COUNTER_WORD_BITS'(sum[7:0]) : sum[COUNTER_WORD_BITS-1:0];

  secded_encode #(.DATA_BITS(COUNTER_WORD_BITS)) encoder (.data(advanced), .code(write_code));

  // next state
  logic [ERROR_COUNTERS-1:0] cleared;

  always_comb begin
    cleared = '0;
    if (write_enable && state.word == 2'd0) cleared[state.counter] = 1'b1;

    next.word        = state.word == 2'd2 ? 2'd0 : state.word + 2'd1;
    next.counter     = state.word == 2'd2 ? following : state.counter;
    next.fill        = {state.fill[1:0], 1'b1};
    next.carry       = write_enable && carry;
    next.pending     = raised | (state.pending & ~cleared);
    next.toggle_seen = synced;
    for (int k = 0; k < LOCAL_EVENTS; k++) next.event_seen[k] = local_events[LOCAL_COUNTERS[k]];
  end

  // outputs
  assign visit = '{valid: write_enable, counter: state.counter, word: state.word,
                   data: advanced, double_error: double};

  logic power_on_reset;

  vote3 #(.WIDTH(1)) vote_reset (
    .a(power_on_reset_copies[0]), .b(power_on_reset_copies[1]), .c(power_on_reset_copies[2]),
    .y(power_on_reset)
  );

  always_ff @(posedge clk_control) begin
    if (power_on_reset) corrected <= 1'b0;
    else                corrected <= write_enable && single;
  end

endmodule

// One copy: the toggle synchronizers, the round-robin state and a double-error
// check of the word in hand. Its flops take the power-on reset synchronously,
// because the state drives the RAM's addresses, enables and write data.
(* keep_hierarchy *)
module lfb_error_counters_copy
  import lfb_pkg::*;
  import lfb_regs_pkg::*;
#(
  parameter int STATE_BITS = 1,
  parameter int CODE_BITS  = 18
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic [ERROR_COUNTERS-1:0] toggles,
  input  logic [STATE_BITS-1:0]    next,
  input  logic [CODE_BITS-1:0]     code,
  input  logic                     check,
  output logic [ERROR_COUNTERS-1:0] synced,
  output logic [STATE_BITS-1:0]    state,
  output logic                     ded
);

  logic [1:0][ERROR_COUNTERS-1:0] chain;
  logic                          double;

  secded_decode #(.DATA_BITS(COUNTER_WORD_BITS)) decoder (
    .code, .data(), .single(), .double
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      chain <= '0;
      state <= '0;
      ded   <= 1'b0;
    end else begin
      chain <= {chain[0], toggles};
      state <= next;
      ded   <= check && double;
    end
  end

  assign synced = chain[1];

endmodule
