// Register map and the bank's interface types
package lfb_regs_pkg;
  import lfb_pkg::*;
  import lfb_eth_pkg::*;
  import lfb_timing_pkg::timing_status_t;

  localparam logic [31:0] ID_VALUE = 32'h4c464231;

  // control and status registers
  localparam logic [23:0] REG_ID                 = 24'h000000;
  localparam logic [23:0] REG_STATUS             = 24'h000001;
  localparam logic [23:0] REG_MUTE_CAUSE         = 24'h000002;
  localparam logic [23:0] REG_MUTE_COUNT         = 24'h000003;
  localparam logic [23:0] REG_ARM                = 24'h000004;
  localparam logic [23:0] REG_MUTE               = 24'h000005;
  localparam logic [23:0] REG_SWAP               = 24'h000006;
  localparam logic [23:0] REG_COARSE_TRIM        = 24'h000007;
  localparam logic [23:0] REG_FINE_TRIM          = 24'h000008;
  localparam logic [23:0] REG_FIDUCIAL_BUCKET    = 24'h000009;
  localparam logic [23:0] REG_CORRECTED_COUNT    = 24'h00000a;
  localparam logic [23:0] REG_DOUBLE_ERROR_COUNT = 24'h00000b;
  localparam logic [23:0] REG_REFUSED_COUNT      = 24'h00000c;
  localparam logic [23:0] REG_SESSION            = 24'h00000d;
  localparam logic [23:0] REG_RF_LOSS_COUNT      = 24'h00000e;
  localparam logic [23:0] REG_SCRATCH            = 24'h00000f;

  // last indices of a coefficient bank
  localparam logic [7:0] COEFF_GATE_FIRST = 8'h39;
  localparam logic [7:0] COEFF_GATE_LAST  = 8'h3a;
  localparam logic [7:0] COEFF_FE_GAIN    = 8'h38;
  localparam int         COEFF_WORDS      = 59;

  // coefficient words of both banks in one copy, by bank and index
  typedef logic [1:0][COEFF_WORDS-1:0][COEFF_BITS-1:0] coeff_words_t;

  // stored bits of the word at an index
  function automatic int coeff_word_bits(input int index);
    if (index == int'(COEFF_FE_GAIN))  return 16;
    else if (index > int'(COEFF_FE_GAIN)) return BUCKET_BITS;
    else                               return COEFF_BITS;
  endfunction

  function automatic coeff_set_t coeff_from_words(input logic [COEFF_WORDS-1:0][COEFF_BITS-1:0] w);
    coeff_set_t c;
    for (int i = 0; i < LANES; i++)       c.filter_tap[i] = w[i];
    for (int i = 0; i < EQ_TAPS; i++)     c.eq_real[i]    = w[16 + i];
    for (int i = 0; i < EQ_TAPS; i++)     c.eq_imag[i]    = w[24 + i];
    for (int i = 0; i < INTERP_TAPS; i++) c.interp[i]     = w[32 + i];
    c.fe_gain    = w[56][15:0];
    c.gate_first = w[57][BUCKET_BITS-1:0];
    c.gate_last  = w[58][BUCKET_BITS-1:0];
    return c;
  endfunction

  // state of one bank copy: configuration (power-on reset) and the operation in hand
  typedef struct packed {
    logic [31:0]      scratch;
    timing_config_t   timing;
    logic [31:0]      session;
    logic [31:0]      session_counter;
    logic [31:0]      refused_count;
  } bank_config_t;

  typedef enum logic [1:0] {
    WAIT_NONE   = 2'd0,
    WAIT_TABLE  = 2'd1,
    WAIT_WRITE  = 2'd2,
    WAIT_READ   = 2'd3
  } bank_wait_t;

  // coefficient word by bank and index
  typedef struct packed {
    logic       bank;
    logic [5:0] index;
  } coeff_address_t;

  // Coefficient write in hand and the repair sweep, cleared only by the power-on
  // reset. The sweep selects one word per cycle, and every copy rewrites that word
  // with the vote of the three copies' words.
  typedef struct packed {
    logic                  pending;
    logic                  armed;
    coeff_address_t        target;
    logic [COEFF_BITS-1:0] data;
    coeff_address_t        pointer;
    coeff_address_t        select;
  } coeff_write_t;

  typedef struct packed {
    bank_wait_t       waiting;
    logic             respond;
    logic             issue_table;
    logic             swap_request;
    logic             arm_request;
    logic             mute_request;
    logic [3:0]       swap_hold;
    logic [15:0]      arm_count;
    access_response_t response;
    table_request_t   table_request;
  } bank_op_t;

  typedef struct packed {
    logic            access_strobe;
    access_request_t access_request;
    logic            eth_tx_reset;
    timing_status_t  timing;
    logic            lo_pll_locked;
    logic [31:0]     corrected_count;
    logic [31:0]     double_count;
    logic [31:0]     rf_loss_count;
    logic            table_ready;
    logic            table_strobe;
    table_response_t table_response;
  } bank_inputs_t;

endpackage
