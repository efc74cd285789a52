// Sizes, SDRAM timing and host request types of the transient recorder
package lfb_recorder_pkg;

  // circular buffer in SDRAM words
  localparam int RECORDER_TURNS     = 33554;
  localparam int TURN_WORDS         = 500;
  localparam int RECORDER_WORDS     = RECORDER_TURNS * TURN_WORDS;   // 16,777,000
  localparam int WINDOW_WORDS       = 8388000;                       // block-read window
  localparam int SLOT_BITS          = 16;
  localparam int POSITION_BITS      = 9;
  localparam int WORD_ADDRESS_BITS  = 24;
  localparam int WINDOW_BITS        = 23;

  // recorder FIFO
  localparam int FIFO_DEPTH         = 1024;
  localparam int FIFO_ADDRESS_BITS  = 10;
  localparam int FIFO_POINTER_BITS  = 11;
  localparam int FIFO_READ_LATENCY  = 4;     // pop to corrected word, port register included
  localparam int WRITE_THRESHOLD    = 64;    // words in the FIFO that open a write burst

  // writer in the bunch domain
  typedef enum logic [2:0] {
    WRITER_IDLE   = 3'd0,
    WRITER_WAIT   = 3'd1,
    WRITER_RECORD = 3'd2,
    WRITER_POST   = 3'd3,
    WRITER_DONE   = 3'd4
  } writer_phase_t;

  typedef struct packed {
    writer_phase_t        phase;
    logic                 enable_last;
    logic                 mute_last;
    logic                 last_turn;   // no post turn left
  } writer_state_t;

  // SDRAM timing in clk_sdram cycles, assumed figures of the recorder page
  localparam int POWER_UP_CYCLES    = 20000;
  localparam int T_RP               = 2;
  localparam int T_RCD              = 2;
  localparam int T_RAS              = 5;
  localparam int T_RFC              = 7;
  localparam int T_WR               = 2;
  localparam int T_MRD              = 2;
  localparam int CAS_LATENCY        = 3;
  localparam int INIT_REFRESHES     = 8;
  localparam int REFRESH_INTERVAL   = 760;
  localparam int POWER_BITS         = 15;
  localparam int REFRESH_BITS       = 10;

  // full page, sequential, CAS latency 3, burst writes
  localparam logic [12:0] MODE_REGISTER = 13'h0037;

  // command pins {cs_n, ras_n, cas_n, we_n}
  typedef enum logic [3:0] {
    SDRAM_NOP       = 4'b0111,
    SDRAM_ACTIVE    = 4'b0011,
    SDRAM_READ      = 4'b0101,
    SDRAM_WRITE     = 4'b0100,
    SDRAM_TERMINATE = 4'b0110,
    SDRAM_PRECHARGE = 4'b0010,
    SDRAM_REFRESH   = 4'b0001,
    SDRAM_MODE      = 4'b0000
  } sdram_command_t;

  // one cycle at the pins, before the output registers
  typedef struct packed {
    logic           cke;
    sdram_command_t command;
    logic [1:0]     bank;
    logic [12:0]    address;
    logic           mask;      // all four DQM pins
    logic           drive;     // DQ carries write data
  } sdram_pins_t;

  localparam sdram_pins_t PINS_IDLE = '{cke: 1'b0, command: SDRAM_NOP, bank: 2'd0,
                                        address: 13'd0, mask: 1'b1, drive: 1'b0};

  // controller in the sdram domain
  typedef enum logic [3:0] {
    CONTROLLER_POWER_WAIT     = 4'd0,
    CONTROLLER_INIT_PRECHARGE = 4'd1,
    CONTROLLER_INIT_REFRESH   = 4'd2,
    CONTROLLER_INIT_MODE      = 4'd3,
    CONTROLLER_IDLE           = 4'd4,
    CONTROLLER_WRITE_BURST    = 4'd5,
    CONTROLLER_WRITE_END      = 4'd6,
    CONTROLLER_READ_COMMAND   = 4'd7,
    CONTROLLER_READ_END       = 4'd8,
    CONTROLLER_READ_DATA      = 4'd9,
    CONTROLLER_STREAM_READ    = 4'd10,
    CONTROLLER_STREAM_END     = 4'd11,
    CONTROLLER_RECOVER        = 4'd12,
    CONTROLLER_RECOVER_REFRESH = 4'd13
  } controller_phase_t;

  localparam int CONTROLLER_PHASES = 14;

  // The phase is one-hot, indexed by controller_phase_t. The flags beside
  // the counters repeat their zero tests, so that neither step of a copy's
  // repair has to decode a voted field.
  typedef struct packed {
    logic [CONTROLLER_PHASES-1:0] at;
    logic [2:0]        wait_cycles;
    logic              free;            // wait_cycles == 0
    logic [2:0]        count;
    logic              count_done;      // count == 0
    logic              first;
    logic              page_done;
    logic              powered;         // power-up wait over
    logic              ready;
    logic              running;
    logic              stopped;
    logic              wrapped;
    logic              host_trigger;
    logic              writer_seen;
    logic              lost;            // turn cut by a recovery
    logic              read_pending;
    logic [2:0]        read_hold;
    logic              read_go;         // read_pending && read_hold == 0
    logic              stream_pending;
    logic              stream_refused;
    logic [2:0]        stream_hold;
    logic              chunk_read;      // stream_pending && stream_hold == 0 && !stream_refused
    logic              chunk_refuse;    // stream_pending && stream_hold == 0 && stream_refused
  } controller_state_t;

  // host registers, numbered from post_mortem_status
  typedef enum logic [2:0] {
    RECORDER_STATUS     = 3'd1,
    RECORDER_NEWEST     = 3'd2,
    RECORDER_POST_TURNS = 3'd3,
    RECORDER_START      = 3'd4,
    RECORDER_TRIGGER    = 3'd5,
    RECORDER_WINDOW     = 3'd6,
    RECORDER_BLOCK      = 3'd7
  } recorder_register_t;

  typedef struct packed {
    logic                   write;
    recorder_register_t     register_index;
    logic [WINDOW_BITS-1:0] word;
    logic [31:0]            data;
  } recorder_request_t;

  typedef enum logic [1:0] {
    RECORDER_OK        = 2'd0,
    RECORDER_REFUSED   = 2'd1,
    RECORDER_NOT_READY = 2'd3
  } recorder_status_t;

  typedef struct packed {
    recorder_status_t status;
    logic [31:0]      data;
  } recorder_response_t;

  // what crosses from the control side to the sdram side
  typedef struct packed {
    recorder_register_t     register_index;
    logic [WINDOW_BITS-1:0] word;
    logic [SLOT_BITS-1:0]   post_turns;
    logic [SLOT_BITS-1:0]   window;
  } sdram_request_t;

  // a chunk of the streamed window for a long block read
  localparam int STREAM_COUNT_BITS = 5;

  typedef struct packed {
    logic [WINDOW_BITS-1:0]       word;
    logic [STREAM_COUNT_BITS-1:0] count;
    logic [SLOT_BITS-1:0]         window;
  } stream_request_t;

  // one copy of the control-domain part
  typedef struct packed {
    logic [SLOT_BITS-1:0] post_turns;
    logic [SLOT_BITS-1:0] window;
  } control_config_t;

  typedef struct packed {
    logic               waiting;
    logic               answered;
    recorder_response_t answer;
  } control_state_t;

  // recorder_status bits
  localparam int STATUS_RUNNING    = 0;
  localparam int STATUS_STOPPED    = 1;
  localparam int STATUS_WRAPPED    = 2;
  localparam int STATUS_INCOMPLETE = 3;
  localparam int STATUS_READY      = 4;

endpackage
