// Types and constants of the bunch timing unit
package lfb_timing_pkg;

  import lfb_pkg::*;

  localparam int MUTE_COUNT_BITS = 16;

  // RF monitor, control cycles of 20 ns
  localparam int RF_DIVIDER_BITS    = 3;
  localparam int RF_SILENCE_LIMIT   = 8;
  localparam int START_CYCLES       = 16;
  localparam int MUTE_SETTLE_CYCLES = 8;
  localparam int QUIET_CYCLES       = 4;
  localparam int RF_STEADY_CYCLES   = 50_000;
  localparam int RELOCK_MIN_CYCLES  = 500;
  localparam int LOCK_STEADY_CYCLES = 256;
  localparam int PLL_FAULT_CYCLES   = 1024;
  localparam int ARM_BUSY_CYCLES    = 4;

  // fiducial and labels, bunch cycles
  localparam int MARKER_DELAY       = 12;
  localparam int FIFO_CLEAR_CYCLES  = 8;
  localparam int MARKER_GRACE       = 4;
  localparam int ACQUIRE_TURNS      = 4;
  localparam int READY_TURNS        = 17;
  localparam int BANK_LOAD_CYCLES   = 8;
  localparam int GEARBOX_CYCLE      = 32;
  localparam int STARTUP_CYCLES     = 63;

  typedef enum logic [2:0] {
    SWITCH_START  = 3'd0,
    SWITCH_RUN    = 3'd1,
    SWITCH_MUTE   = 3'd2,
    SWITCH_ON_LO  = 3'd3,
    SWITCH_RELOCK = 3'd4
  } switch_phase_t;

  typedef enum logic [2:0] {
    ACQUIRE_CLEAR   = 3'd0,
    ACQUIRE_SEARCH  = 3'd1,
    ACQUIRE_HOLD    = 3'd2,
    ACQUIRE_CONFIRM = 3'd3,
    ACQUIRE_TRACK   = 3'd4
  } acquire_phase_t;

  // reference switch, one copy
  typedef struct packed {
    switch_phase_t phase;
    logic [15:0]   timer;
    logic [10:0]   lock_age;
    logic [2:0]    quiet;
    logic          on_lo;
    logic          hold_bunch;
  } switch_state_t;

  // host side of the crossings into clk_bunch, one copy
  typedef struct packed {
    logic                       bank_select;
    logic                       arm_toggle;
    logic [MUTE_COUNT_BITS-1:0] arm_value;
    logic                       host_toggle;
    logic [2:0]                 arm_busy;
    logic                       rf_lost_last;
    logic [31:0]                rf_loss_count;
  } port_state_t;

  // one-hot spans of the acquisition counters: the longer of the FIFO clear
  // and the hold (at most MARKER_DELAY - 3), and the turns up to one past
  // READY_TURNS - 1
  localparam int COUNT_SPAN = MARKER_DELAY - 2;
  localparam int TURN_SPAN  = READY_TURNS + 1;

  // the acquisition phase is held one-hot, indexed by acquire_phase_t
  localparam int ACQUIRE_PHASES = int'(ACQUIRE_TRACK) + 1;

  // fe label, acquisition and swap acknowledge, one copy. The compare flags
  // describe since_fiducial, startup and the label of the same state, the
  // label flags only when the label was not loaded at a marker in the last
  // step.
  typedef struct packed {
    label_t                label;
    logic                  label_loaded;
    logic [ACQUIRE_PHASES-1:0] phase;
    logic [TURN_SPAN-1:0]      turns;
    logic                  ready;
    logic [COUNT_SPAN-1:0] count;
    logic [9:0]            since_fiducial;
    logic                  since_early;
    logic                  since_late;
    logic                  since_early_next;
    logic                  since_late_next;
    logic                  at_fiducial_plus1;
    logic                  at_fiducial_bucket;
    logic                  at_turn_end;
    logic                  at_last_bucket;
    logic                  at_grace_end;
    logic                  at_grace_end_next;
    logic                  fiducial_last;
    logic                  marker_due;
    logic [5:0]     startup;
    logic                  startup_done;
    logic                  startup_done_next;
    logic                  dac_bank_last;
    logic [1:0]            dac_bank_age;
    logic                  confirmed_bank;
    logic                  fiducial_fault;
    logic                  latency_fault;
  } acquire_state_t;

  // voted inputs of the acquisition logic
  typedef struct packed {
    logic             marker;
    logic             fiducial;
    logic             off_rf;
    logic             fifo_flow;
    logic             fifo_step;
    logic             dac_bank;
  } acquire_inputs_t;

  // write or read label, one copy
  typedef struct packed {
    label_t     label;
    logic [3:0] startup;
  } follower_state_t;

  // mute latch, causes and event count, one copy
  typedef struct packed {
    logic [CAUSES-1:0]          latched;
    logic [MUTE_COUNT_BITS-1:0] count;
    logic                       mute;
    logic [3:0]                 startup;
  } mute_state_t;

  typedef struct packed {
    logic [CAUSES-1:0]          cause;
    logic                       host_toggle;
    logic                       arm_toggle;
    logic [MUTE_COUNT_BITS-1:0] arm_value;
    logic                       ready;
  } mute_inputs_t;

  // status towards the register bank, one copy in clk_control
  typedef struct packed {
    logic                       ready;
    logic                       armed;
    logic                       muted;
    logic                       rf_present;
    logic                       rf_pll_locked;
    logic                       acquired;
    logic                       swap_pending;
    logic                       active_bank;
    logic                       reference_on_lo;
    logic                       bunch_in_reset;
    logic [CAUSES-1:0]          mute_cause;
    logic [MUTE_COUNT_BITS-1:0] mute_count;
  } timing_status_t;

  // label arithmetic
  function automatic label_t label_step(input label_t value, input logic bank_at_wrap);
    label_t next = value;
    if (value.bucket == BUCKET_BITS'(BUCKETS - 1)) begin
      next.bucket = '0;
      next.turn   = value.turn + 1'b1;
      next.bank   = bank_at_wrap;
    end else begin
      next.bucket = value.bucket + 1'b1;
    end
    return next;
  endfunction

  function automatic logic [BUCKET_BITS-1:0] bucket_add(input logic [BUCKET_BITS-1:0] bucket,
                                                        input logic [1:0] offset);
    logic [BUCKET_BITS:0] sum = {1'b0, bucket} + (BUCKET_BITS + 1)'(offset);
    return (sum >= (BUCKET_BITS + 1)'(BUCKETS)) ? BUCKET_BITS'(sum - BUCKETS) : sum[BUCKET_BITS-1:0];
  endfunction

endpackage
