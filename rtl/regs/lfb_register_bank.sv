// Triplicated register bank in clk_control. It executes one register operation at a
// time from the register path: control registers, both coefficient banks and the
// session counter are held here, arm, mute and swap go to the timing unit as
// strobes, and the per-bunch tables are reached over a request crossing into the
// bunch domain. Each copy computes its next state from the vote of all three.
//
// Ports toward the other units (all _copies ports carry copies A, B, C at 0, 1, 2):
//   coeff                       both coefficient banks, voted, to the datapath
//   timing_config_copies        coarse trim, fine trim, fiducial bucket, to the timing unit
//   swap/arm/host_mute_request  one-cycle strobes in clk_control, arm with arm_count_copies
//   timing_status_copies        timing_status_t from the timing unit, in clk_control
//   table_request_*             clk_bunch: one voted strobe and table_request_t for all
//                               lfb_table instances, answered by their done copies and
//                               table_response_t (index = table_id)
//   *_count_copies              event counts already in clk_control (tmr_gray_count outputs)
module lfb_register_bank
  import lfb_pkg::*;
  import lfb_eth_pkg::*;
  import lfb_regs_pkg::*;
  import lfb_timing_pkg::timing_status_t;
(
  input  logic                        clk_control,
  input  logic                        control_reset,
  input  logic                        power_on_reset,
  input  logic                        clk_bunch,
  input  logic                        bunch_reset,
  input  logic                        eth_tx_reset,

  // operations from the register path
  input  logic                        access_strobe,
  input  access_request_t             access_request,
  output logic [2:0]                  access_done_copies,
  output access_response_t            access_response,
  output logic [2:0][31:0]            session_copies,

  // configuration
  output coeff_set_t [1:0]            coeff,
  output timing_config_t [2:0]        timing_config_copies,

  // timing unit, clk_control
  output logic [2:0]                  swap_request_copies,
  output logic [2:0]                  arm_request_copies,
  output logic [2:0][15:0]            arm_count_copies,
  output logic [2:0]                  host_mute_request_copies,
  input  timing_status_t [2:0]        timing_status_copies,

  // per-bunch tables, clk_bunch
  output logic                        table_request_strobe,
  output table_request_t              table_request,
  input  logic [2:0][2:0]             table_done_copies,
  input  table_response_t [2:0]       table_responses,

  // other status, clk_control
  input  logic [2:0]                  lo_pll_locked_copies,
  input  logic [2:0][31:0]            corrected_count_copies,
  input  logic [2:0][31:0]            double_error_count_copies,
  input  logic [2:0][31:0]            rf_loss_count_copies
);

  // The eth_tx reset is seen through one synchronizer per copy. The chain resets
  // to 0, so a control reset alone does not end the session.
  logic [2:0] eth_tx_reset_seen;

  tmr_sync #(.WIDTH(1)) eth_tx_reset_sync (
    .clk(clk_control), .reset(control_reset), .d_copies({3{eth_tx_reset}}), .q_copies(eth_tx_reset_seen)
  );

  // crossing into the bunch domain for the tables
  logic [2:0]            table_issue;
  table_request_t [2:0]  table_request_copies;
  table_request_t        table_request_voted;
  logic                  table_ready, table_response_strobe;
  table_response_t       table_response;

  vote3 #(.WIDTH($bits(table_request_t))) vote_table (
    .a(table_request_copies[0]), .b(table_request_copies[1]), .c(table_request_copies[2]),
    .y(table_request_voted)
  );

  // the tables answer one at a time, so their done copies are merged per copy
  logic [2:0]      table_done_merged;
  table_response_t table_response_selected;

  for (genvar x = 0; x < 3; x++) begin : merge
    assign table_done_merged[x] = table_done_copies[0][x] | table_done_copies[1][x]
                                  | table_done_copies[2][x];
  end
  assign table_response_selected = table_responses[table_request.table_id];

  tmr_request_crossing #(
    .REQUEST_BITS($bits(table_request_t)), .RESPONSE_BITS($bits(table_response_t))
  ) table_crossing (
    .source_clk(clk_control), .source_reset(control_reset),
    .request_copies(table_issue), .request_payload(table_request_voted),
    .source_ready(table_ready), .source_busy(), .response_strobe(table_response_strobe),
    .response_payload(table_response),
    .destination_clk(clk_bunch), .destination_reset(bunch_reset), .destination_ready(),
    .request_strobe(table_request_strobe), .request_payload_out(table_request),
    .response_copies(table_done_merged), .response_payload_in(table_response_selected)
  );

  // inputs seen alike by the three copies
  function automatic logic majority(input logic [2:0] copies);
    return (copies[0] & copies[1]) | (copies[0] & copies[2]) | (copies[1] & copies[2]);
  endfunction

  function automatic logic [31:0] vote_word(input logic [2:0][31:0] copies);
    return (copies[0] & copies[1]) | (copies[0] & copies[2]) | (copies[1] & copies[2]);
  endfunction

  coeff_words_t [2:0]                  coeff_copies;
  coeff_words_t                        coeff_voted;
  logic         [COEFF_BITS-1:0]       swept;

  bank_inputs_t inputs;

  always_comb begin
    inputs.access_strobe   = access_strobe;
    inputs.access_request  = access_request;
    inputs.eth_tx_reset    = majority(eth_tx_reset_seen);
    inputs.timing          = (timing_status_copies[0] & timing_status_copies[1])
                             | (timing_status_copies[0] & timing_status_copies[2])
                             | (timing_status_copies[1] & timing_status_copies[2]);
    inputs.lo_pll_locked   = majority(lo_pll_locked_copies);
    inputs.corrected_count = vote_word(corrected_count_copies);
    inputs.double_count    = vote_word(double_error_count_copies);
    inputs.rf_loss_count   = vote_word(rf_loss_count_copies);
    inputs.table_ready     = table_ready;
    inputs.table_strobe    = table_response_strobe;
    inputs.table_response  = table_response;
  end

  bank_config_t [2:0] config_copies;
  bank_op_t [2:0]     op_copies;
  coeff_write_t [2:0] write_copies;

  lfb_register_bank_copy copy_a (
    .clk(clk_control), .control_reset, .power_on_reset, .inputs,
    .config_copies, .op_copies, .write_copies, .swept,
    .config_state(config_copies[0]), .op_state(op_copies[0]),
    .write_state(write_copies[0]), .coeff_state(coeff_copies[0])
  );
  lfb_register_bank_copy copy_b (
    .clk(clk_control), .control_reset, .power_on_reset, .inputs,
    .config_copies, .op_copies, .write_copies, .swept,
    .config_state(config_copies[1]), .op_state(op_copies[1]),
    .write_state(write_copies[1]), .coeff_state(coeff_copies[1])
  );
  lfb_register_bank_copy copy_c (
    .clk(clk_control), .control_reset, .power_on_reset, .inputs,
    .config_copies, .op_copies, .write_copies, .swept,
    .config_state(config_copies[2]), .op_state(op_copies[2]),
    .write_state(write_copies[2]), .coeff_state(coeff_copies[2])
  );

  // The coefficient words are voted once, here. The datapath reads the voted
  // words, and the sweep reads one voted word per cycle for all copies, because
  // a read multiplexer in every copy and a voter in every unit left the wires
  // around the bank overused (run record Full image, third routed run).
  assign coeff_voted = (coeff_copies[0] & coeff_copies[1]) | (coeff_copies[0] & coeff_copies[2])
                       | (coeff_copies[1] & coeff_copies[2]);

  coeff_address_t select_voted;

  assign select_voted = (write_copies[0].select & write_copies[1].select)
                        | (write_copies[0].select & write_copies[2].select)
                        | (write_copies[1].select & write_copies[2].select);

  always_comb begin
    swept = '0;
    for (int b = 0; b < 2; b++)
      for (int i = 0; i < COEFF_WORDS; i++)
        if (select_voted == coeff_address_t'({1'(b), 6'(i)})) swept = coeff_voted[b][i];
  end

  // outputs
  access_response_t [2:0] response_copies;

  for (genvar x = 0; x < 3; x++) begin : outputs
    assign access_done_copies[x]       = op_copies[x].respond;
    assign response_copies[x]          = op_copies[x].response;
    assign session_copies[x]           = config_copies[x].session;
    assign swap_request_copies[x]      = op_copies[x].swap_request;
    assign arm_request_copies[x]       = op_copies[x].arm_request;
    assign arm_count_copies[x]         = op_copies[x].arm_count;
    assign host_mute_request_copies[x] = op_copies[x].mute_request;
    assign table_issue[x]              = op_copies[x].issue_table;
    assign table_request_copies[x]     = op_copies[x].table_request;
    assign timing_config_copies[x]     = config_copies[x].timing;
  end

  vote3 #(.WIDTH($bits(access_response_t))) vote_response (
    .a(response_copies[0]), .b(response_copies[1]), .c(response_copies[2]), .y(access_response)
  );

  for (genvar b = 0; b < 2; b++) begin : banks
    assign coeff[b] = coeff_from_words(coeff_voted[b]);
  end

endmodule

(* keep_hierarchy *)
module lfb_register_bank_copy
  import lfb_pkg::*;
  import lfb_eth_pkg::*;
  import lfb_regs_pkg::*;
  import lfb_timing_pkg::timing_status_t;
(
  input  logic               clk,
  input  logic               control_reset,
  input  logic               power_on_reset,
  input  bank_inputs_t       inputs,
  input  bank_config_t [2:0] config_copies,
  input  bank_op_t [2:0]     op_copies,
  input  coeff_write_t [2:0] write_copies,
  input  logic [COEFF_BITS-1:0] swept,
  output bank_config_t       config_state,
  output bank_op_t           op_state,
  output coeff_write_t       write_state,
  output coeff_words_t       coeff_state
);

  bank_config_t config_voted, config_next;
  bank_op_t     op_voted, op_next;
  coeff_write_t write_voted, write_next;

  assign config_voted = (config_copies[0] & config_copies[1]) | (config_copies[0] & config_copies[2])
                        | (config_copies[1] & config_copies[2]);
  assign op_voted     = (op_copies[0] & op_copies[1]) | (op_copies[0] & op_copies[2])
                        | (op_copies[1] & op_copies[2]);
  assign write_voted  = (write_copies[0] & write_copies[1]) | (write_copies[0] & write_copies[2])
                        | (write_copies[1] & write_copies[2]);

  always_ff @(posedge clk or posedge power_on_reset) begin
    if (power_on_reset) begin
      config_state                  <= '0;
      config_state.timing.coarse_trim <= BUCKET_BITS'(COARSE_TRIM_MIN);
    end else begin
      config_state <= config_next;
    end
  end

  always_ff @(posedge clk or posedge control_reset) begin
    if (control_reset) op_state <= '0;
    else               op_state <= op_next;
  end

  // The control reset is asserted asynchronously, so it must not reach the
  // enables and data of the coefficient words, which hold the active bank too.
  // A write in hand therefore finishes through a control reset.
  always_ff @(posedge clk or posedge power_on_reset) begin
    if (power_on_reset) write_state <= '0;
    else                write_state <= write_next;
  end

  // A reset asserted a few nanoseconds before the edge that takes a write can
  // leave the copies with a mix of the old and the new write in hand. The write
  // is therefore armed one cycle after it is taken and committed one cycle
  // later, each step only if the registered reset was low, and the reset is held
  // for at least two cycles.
  logic reset_seen;

  always_ff @(posedge clk) reset_seen <= control_reset;

  // Coefficient words. A word takes new data only when it is written or swept, so
  // a bit costs no LUT.
  logic [COEFF_BITS-1:0] word_data;
  logic committing;

  assign committing = write_voted.armed && !reset_seen;
  assign word_data  = committing ? write_voted.data : swept;

  for (genvar b = 0; b < 2; b++) begin : coeff_bank_words
    for (genvar i = 0; i < COEFF_WORDS; i++) begin : word
      localparam int BITS = coeff_word_bits(i);
      localparam coeff_address_t ADDRESS = coeff_address_t'({1'(b), 6'(i)});

      logic enable;

      assign enable = committing ? write_voted.target == ADDRESS
                    : !write_voted.armed && write_voted.select == ADDRESS;

      always_ff @(posedge clk or posedge power_on_reset) begin
        if (power_on_reset) coeff_state[b][i][BITS-1:0] <= '0;
        else if (enable)    coeff_state[b][i][BITS-1:0] <= word_data[BITS-1:0];
      end

      if (BITS < COEFF_BITS) begin : unused
        assign coeff_state[b][i][COEFF_BITS-1:BITS] = '0;
      end
    end
  end

  function automatic coeff_address_t sweep_step(input coeff_address_t address);
    if (address.index == 6'(COEFF_WORDS - 1)) return coeff_address_t'({~address.bank, 6'd0});
    else                                      return coeff_address_t'({address.bank, address.index + 6'd1});
  endfunction

  logic [31:0] coeff_read_data;

  always_comb begin
    if (write_voted.select.index == 6'(COEFF_FE_GAIN))
      coeff_read_data = 32'(signed'(swept[15:0]));
    else if (write_voted.select.index > 6'(COEFF_FE_GAIN))
      coeff_read_data = 32'(swept[BUCKET_BITS-1:0]);
    else
      coeff_read_data = 32'(signed'(swept));
  end

  logic [31:0] status_word;
  logic        swap_pending;
  assign swap_pending = inputs.timing.swap_pending || op_voted.swap_hold != '0;
  assign status_word  = {21'd0, inputs.timing.bunch_in_reset, inputs.timing.reference_on_lo,
                         inputs.timing.active_bank, swap_pending, inputs.timing.acquired,
                         inputs.lo_pll_locked, inputs.timing.rf_pll_locked,
                         inputs.timing.rf_present, inputs.timing.muted, inputs.timing.armed,
                         inputs.timing.ready};

  // next state
  access_request_t request;
  logic            is_write, coeff_space, table_space;
  logic            coeff_bank, table_bank;
  logic [7:0]      coeff_index;
  logic [1:0]      table_number;
  logic [11:0]     bucket;

  always_comb begin
    config_next = config_voted;
    op_next     = op_voted;
    write_next  = write_voted;

    // The sweep moves on in every cycle that no read takes the select. A commit
    // cycle leaves its selected word unswept, so that word is selected again.
    write_next.pending = 1'b0;
    write_next.armed   = write_voted.pending && !reset_seen;
    if (!write_voted.armed) begin
      write_next.select  = write_voted.pointer;
      write_next.pointer = sweep_step(write_voted.pointer);
    end
    request     = inputs.access_request;
    is_write    = request.kind == ACCESS_WRITE;

    coeff_space  = request.address[23:10] == '0 && (request.address[9:8] == 2'd1
                                                    || request.address[9:8] == 2'd2);
    coeff_bank   = request.address[9];
    coeff_index  = request.address[7:0];
    table_space  = request.address[23:18] == '0 && request.address[17:16] != 2'd0
                   && request.address[15:13] == '0;
    table_number = request.address[17:16] - 2'd1;
    table_bank   = request.address[12];
    bucket       = request.address[11:0];

    op_next.respond      = 1'b0;
    op_next.issue_table  = 1'b0;
    op_next.swap_request = 1'b0;
    op_next.arm_request  = 1'b0;
    op_next.mute_request = 1'b0;

    // a swap counts as pending from its strobe until the timing status shows it
    if (op_voted.swap_hold != '0) op_next.swap_hold = op_voted.swap_hold - 4'd1;

    // the session ends with the eth_tx domain
    if (inputs.eth_tx_reset) config_next.session = '0;

    // nothing is taken while the operation state is held in reset
    if (inputs.access_strobe && op_voted.waiting == WAIT_NONE && !control_reset) begin
      op_next.respond         = 1'b1;
      op_next.response.status = STATUS_DONE;
      op_next.response.data   = '0;

      case (request.kind)
        ACCESS_OPEN: begin
          config_next.session_counter = config_voted.session_counter + 32'd1;
          config_next.session         = config_voted.session_counter + 32'd1;
          op_next.response.data       = config_voted.session_counter + 32'd1;
        end

        ACCESS_CLOSE: config_next.session = '0;

        ACCESS_WRITE, ACCESS_READ: begin
          if (request.address < 24'h000010) begin
            case (request.address)
              REG_ID:                 op_next.response.data = ID_VALUE;
              REG_STATUS:             op_next.response.data = status_word;
              REG_MUTE_CAUSE:         op_next.response.data = 32'(inputs.timing.mute_cause);
              REG_MUTE_COUNT:         op_next.response.data = 32'(inputs.timing.mute_count);
              REG_CORRECTED_COUNT:    op_next.response.data = inputs.corrected_count;
              REG_DOUBLE_ERROR_COUNT: op_next.response.data = inputs.double_count;
              REG_REFUSED_COUNT:      op_next.response.data = config_voted.refused_count;
              REG_SESSION:            op_next.response.data = config_voted.session;
              REG_RF_LOSS_COUNT:      op_next.response.data = inputs.rf_loss_count;
              REG_COARSE_TRIM:        op_next.response.data = 32'(config_voted.timing.coarse_trim);
              REG_FINE_TRIM:          op_next.response.data = 32'(config_voted.timing.fine_trim);
              REG_FIDUCIAL_BUCKET:    op_next.response.data = 32'(config_voted.timing.fiducial_bucket);
              REG_SCRATCH:            op_next.response.data = config_voted.scratch;
              default:                op_next.response.data = '0;
            endcase

            // The timing unit compares the arm count again in the bunch domain,
            // so an arm that meets a new mute there is dropped even after DONE.
            if (request.address inside {REG_ARM, REG_MUTE, REG_SWAP}) begin
              if (!is_write) begin
                op_next.response.status = STATUS_REFUSED;
              end else if (inputs.timing.bunch_in_reset) begin
                op_next.response.status = STATUS_NOT_READY;
              end else if (request.address == REG_ARM) begin
                if (!inputs.timing.ready || request.data != 32'(inputs.timing.mute_count)) begin
                  op_next.response.status = STATUS_REFUSED;
                end else begin
                  op_next.arm_request = 1'b1;
                  op_next.arm_count   = request.data[15:0];
                end
              end else if (request.address == REG_SWAP) begin
                if (swap_pending) begin
                  op_next.response.status = STATUS_REFUSED;
                end else begin
                  op_next.swap_request = 1'b1;
                  op_next.swap_hold    = '1;
                end
              end else begin
                op_next.mute_request = 1'b1;
              end
              op_next.response.data = '0;
            end else if (is_write) begin
              case (request.address)
                REG_COARSE_TRIM:
                  if (inputs.timing.armed || request.data < 32'(COARSE_TRIM_MIN)
                      || request.data > 32'(COARSE_TRIM_MAX))
                    op_next.response.status = STATUS_REFUSED;
                  else config_next.timing.coarse_trim = request.data[BUCKET_BITS-1:0];
                REG_FINE_TRIM:
                  if (inputs.timing.armed || request.data > 32'd3)
                    op_next.response.status = STATUS_REFUSED;
                  else config_next.timing.fine_trim = request.data[1:0];
                REG_FIDUCIAL_BUCKET:
                  if (inputs.timing.armed || request.data > 32'(BUCKETS - 1))
                    op_next.response.status = STATUS_REFUSED;
                  else config_next.timing.fiducial_bucket = request.data[BUCKET_BITS-1:0];
                REG_SCRATCH: config_next.scratch = request.data;
                default: op_next.response.status = STATUS_REFUSED;
              endcase
              op_next.response.data = '0;
            end
          end else if (coeff_space) begin
            if (coeff_index > COEFF_GATE_LAST) begin
              op_next.response.status = STATUS_BAD_ADDRESS;
            end else if (!is_write) begin
              op_next.respond       = 1'b0;
              op_next.waiting       = WAIT_READ;
              write_next.select     = coeff_address_t'({coeff_bank, coeff_index[5:0]});
              write_next.pointer    = write_voted.pointer;
            end else if (coeff_bank == inputs.timing.active_bank || swap_pending
                         || (coeff_index >= COEFF_GATE_FIRST && request.data > 32'(BUCKETS - 1))) begin
              op_next.response.status = STATUS_REFUSED;
            end else begin
              op_next.respond    = 1'b0;
              op_next.waiting    = WAIT_WRITE;
              write_next.pending = 1'b1;
              write_next.target  = coeff_address_t'({coeff_bank, coeff_index[5:0]});
              write_next.data    = request.data[COEFF_BITS-1:0];
            end
          end else if (table_space && table_number != 2'd3 && bucket < 12'(BUCKETS)) begin
            if (!inputs.table_ready) begin
              op_next.response.status = STATUS_NOT_READY;
            end else if (is_write && (table_bank == inputs.timing.active_bank || swap_pending)) begin
              op_next.response.status = STATUS_REFUSED;
            end else begin
              op_next.respond                = 1'b0;
              op_next.issue_table            = 1'b1;
              op_next.waiting                = WAIT_TABLE;
              op_next.table_request.write    = is_write;
              op_next.table_request.table_id = table_id_t'(table_number);
              op_next.table_request.bank     = table_bank;
              op_next.table_request.address  = bucket[BUCKET_BITS-1:0];
              op_next.table_request.data     = request.data;
            end
          end else begin
            op_next.response.status = STATUS_BAD_ADDRESS;
          end
        end

        default: op_next.response.status = STATUS_BAD_ADDRESS;
      endcase
    end

    // coefficient write and read, answered in the cycle after they are taken
    if (op_voted.waiting == WAIT_WRITE && write_voted.armed) begin
      op_next.waiting         = WAIT_NONE;
      op_next.respond         = 1'b1;
      op_next.response.status = STATUS_DONE;
      op_next.response.data   = '0;
    end
    if (op_voted.waiting == WAIT_READ) begin
      op_next.waiting         = WAIT_NONE;
      op_next.respond         = 1'b1;
      op_next.response.status = STATUS_DONE;
      op_next.response.data   = coeff_read_data;
    end

    // answer of a table
    if (op_voted.waiting == WAIT_TABLE) begin
      if (inputs.table_strobe) begin
        op_next.respond = 1'b1;
        op_next.waiting = WAIT_NONE;
        case (inputs.table_response.status)
          TABLE_OK:        op_next.response.status = STATUS_DONE;
          TABLE_REFUSED:   op_next.response.status = STATUS_REFUSED;
          default:         op_next.response.status = STATUS_RAM_ERROR;
        endcase
        op_next.response.data = op_voted.table_request.write ? 32'd0
                              : op_voted.table_request.table_id == TABLE_GAIN
                                ? 32'(signed'(inputs.table_response.data[15:0]))
                                : inputs.table_response.data;
      end else if (!inputs.table_ready) begin
        op_next.respond         = 1'b1;
        op_next.waiting         = WAIT_NONE;
        op_next.response.status = STATUS_NOT_READY;
      end
    end

    if (op_next.respond && op_next.response.status == STATUS_REFUSED)
      config_next.refused_count = config_voted.refused_count + 32'd1;
  end

endmodule
