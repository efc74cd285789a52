// Shared sizes, formats and bus types of the feedback processor
package lfb_pkg;

  // ring and datapath sizes
  localparam int BUCKETS          = 1000;
  localparam int BUCKET_BITS      = 10;
  localparam int LANES            = 16;
  localparam int TURN_BITS        = 4;
  localparam int EQ_TAPS          = 8;
  localparam int EQ_MAIN_TAP      = 2;
  localparam int PHASES           = 4;
  localparam int INTERP_TAPS_PER_PHASE = 6;
  localparam int INTERP_TAPS      = PHASES * INTERP_TAPS_PER_PHASE;
  localparam int CARRIER_PHASES   = 16;

  // sample and coefficient widths
  localparam int ADC_BITS         = 12;
  localparam int SAMPLE_BITS      = 16;
  localparam int COEFF_BITS       = 18;
  localparam int DAC_BITS         = 14;

  // trim limits
  localparam int COARSE_TRIM_MIN  = 2;
  localparam int COARSE_TRIM_MAX  = 999;

  // fixed pipeline latencies in bunch cycles
  localparam int SECDED_READ_LATENCY = 3;   // read address to corrected data
  localparam int FE_LATENCY          = 8;   // front-end table address to history write

  // datapath latencies in bunch cycles
  localparam int ADC_CAPTURE_LATENCY = 3;   // adc_clk edges, pins to ADC FIFO write
  localparam int FILTER_LATENCY      = 11;  // history read address to u
  localparam int EQUALIZER_LATENCY   = 14;  // u to w
  localparam int SYNTH_LATENCY       = 10;  // w to DAC samples
  // end of datapath latencies

  // DAC end latency in bunch cycles
  localparam int DAC_LATENCY         = 1;   // DAC samples to ODDRX2F data inputs
  localparam int GEARBOX_SEQUENCE    = 32;  // cycles of one gearbox resynchronization

  // label of one bunch cycle, carried beside the data
  typedef struct packed {
    logic [BUCKET_BITS-1:0] bucket;
    logic [TURN_BITS-1:0]   turn;
    logic                   bank;
  } label_t;

  // coefficient banks in the datapath units
  localparam int COEFF_LATENCY      = 2;    // bank to voted words
  localparam int COEFF_UNITS        = 4;
  localparam int COEFF_WORD_BITS    = 5;    // local word of a unit
  localparam int FE_COEFF_WORDS     = 1;
  localparam int FILTER_COEFF_WORDS = LANES + 2;
  localparam int EQ_COEFF_WORDS     = 2 * EQ_TAPS;
  localparam int SYNTH_COEFF_WORDS  = INTERP_TAPS;

  typedef enum logic [1:0] {
    COEFF_FRONT_END   = 2'd0,
    COEFF_FILTER      = 2'd1,
    COEFF_EQUALIZER   = 2'd2,
    COEFF_SYNTHESIZER = 2'd3
  } coeff_unit_t;

  // one copy of a coefficient request port, held until the next toggle
  typedef struct packed {
    logic                       toggle;
    logic                       write;
    logic                       bank;
    logic [COEFF_WORD_BITS-1:0] word;
    logic [COEFF_BITS-1:0]      data;
  } coeff_request_t;

  typedef struct packed {
    logic                  toggle;
    logic                  refused;
    logic [COEFF_BITS-1:0] data;
  } coeff_response_t;

  // static timing settings, written only while muted
  typedef struct packed {
    logic [BUCKET_BITS-1:0] coarse_trim;
    logic [1:0]             fine_trim;
    logic [BUCKET_BITS-1:0] fiducial_bucket;
  } timing_config_t;

  // per-bunch table access from the register bank. The post-mortem buffer
  // answers on the same crossing, with a word of its frozen window as address.
  localparam int TABLES             = 4;
  localparam int TABLE_ADDRESS_BITS = 14;

  typedef enum logic [1:0] {
    TABLE_FRONT_END   = 2'd0,
    TABLE_GAIN        = 2'd1,
    TABLE_PHASOR      = 2'd2,
    TABLE_POST_MORTEM = 2'd3
  } table_id_t;

  typedef struct packed {
    logic                          write;
    table_id_t                     table_id;
    logic                          bank;
    logic [TABLE_ADDRESS_BITS-1:0] address;
    logic [31:0]                   data;
  } table_request_t;

  typedef enum logic [1:0] {
    TABLE_OK        = 2'd0,
    TABLE_REFUSED   = 2'd1,
    TABLE_RAM_ERROR = 2'd2
  } table_status_t;

  typedef struct packed {
    table_status_t status;
    logic [31:0]   data;
  } table_response_t;

  // mute causes, bit positions of the mute_cause register
  localparam int CAUSE_RF_LOSS      = 0;
  localparam int CAUSE_PLL_UNLOCK   = 1;
  localparam int CAUSE_FIDUCIAL     = 2;
  localparam int CAUSE_FIFO_LATENCY = 3;
  localparam int CAUSE_FIFO_FLOW    = 4;
  localparam int CAUSE_RAM_DOUBLE   = 5;
  localparam int CAUSE_INTERLOCK    = 6;
  localparam int CAUSE_HOST         = 7;
  localparam int CAUSE_BUNCH_RESET  = 8;
  localparam int CAUSES             = 9;

  // narrow per-copy event counts behind corrected_count and double_error_count
  localparam int EVENT_COUNT_BITS   = 5;

  // SECDED check width for a data width
  function automatic int secded_check_bits(input int data_bits);
    int r;
    r = 1;
    while ((1 << r) < data_bits + r + 1) r++;
    return r + 1;
  endfunction

endpackage
