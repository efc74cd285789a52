// Per-bunch filter bank over the last 16 turns, followed by the per-bunch gain and the gate.
// Lane j holds the turns congruent to j modulo 16; all lanes are written at the voted
// ADC-side write label and read together at the voted output-side label. The taps are
// rotated by the read turn so that h[0] always meets the newest sample, and the gain
// table is read so that its word arrives together with the filter sum.
module lfb_filter_bank
  import lfb_pkg::*;
(
  input  logic                          clk_bunch,
  input  logic                          bunch_reset,

  input  label_t                        write_label_a,
  input  label_t                        write_label_b,
  input  label_t                        write_label_c,
  input  logic signed [SAMPLE_BITS-1:0] history_data,

  input  label_t                        read_label_a,
  input  label_t                        read_label_b,
  input  label_t                        read_label_c,

  input  logic [2:0]                    bunch_reset_copies,
  input  logic [2:0]                    bunch_power_on_reset_copies,
  input  logic [2:0]                    coefficient_hold_copies,
  input  coeff_request_t [2:0]          coeff_request_copies,
  output coeff_response_t [2:0]         coeff_response_copies,

  output logic                          history_sec,
  output logic                          history_ded_a,
  output logic                          history_ded_b,
  output logic                          history_ded_c,

  input  table_request_t                table_request,
  input  logic                          table_request_strobe,
  output table_response_t               table_response,
  output logic                          table_response_done,
  output logic                          table_sec,
  output logic                          table_ded_a,
  output logic                          table_ded_b,
  output logic                          table_ded_c,

  output label_t                        filter_label,
  output logic signed [SAMPLE_BITS-1:0] filter_output,
  output logic                          coefficient_repair
);
  localparam int READ       = SECDED_READ_LATENCY;
  localparam int TREE       = $clog2(LANES);
  localparam int SUM_STAGE  = READ + 1 + TREE + 1;
  localparam int GAIN_READ  = SUM_STAGE - READ - 1;   // the gain word meets f at the multiplier input
  localparam int LAST_STAGE = FILTER_LATENCY;

  // label votes
  label_t read_label;
  vote3 #(.WIDTH($bits(label_t))) read_vote (
    .a(read_label_a), .b(read_label_b), .c(read_label_c), .y(read_label)
  );

  // label pipeline, one entry per stage after the read address
  label_t label_delay [1:LAST_STAGE];

  always_ff @(posedge clk_bunch) begin
    label_delay[1] <= read_label;
    for (int i = 2; i <= LAST_STAGE; i++) label_delay[i] <= label_delay[i-1];
    if (bunch_reset) label_delay <= '{default: '0};
  end

  // history lanes
  logic signed [SAMPLE_BITS-1:0] lane_data [LANES];
  logic [LANES-1:0] lane_sec, lane_ded_a, lane_ded_b, lane_ded_c;

  for (genvar lane = 0; lane < LANES; lane++) begin : history
    logic [2:0] ded_copies;

    secded_ram #(.DATA_BITS(SAMPLE_BITS), .DEPTH(BUCKETS)) ram (
      .clk                   (clk_bunch),
      .reset                 (bunch_reset),
      .read_enable           (1'b1),
      .read_address          (read_label.bucket),
      .read_data             (lane_data[lane]),
      .read_valid            (),
      .read_sec              (lane_sec[lane]),
      .read_ded_copies       (ded_copies),
      .access_enable_copies  ({write_label_c.turn == TURN_BITS'(lane),
                               write_label_b.turn == TURN_BITS'(lane),
                               write_label_a.turn == TURN_BITS'(lane)}),
      .access_write_copies   (3'b111),
      .access_address_copies ({write_label_c.bucket, write_label_b.bucket, write_label_a.bucket}),
      .access_data_copies    ({3{history_data}}),
      .access_read_data      (),
      .access_read_valid     (),
      .access_sec            (),
      .access_ded_copies     ()
    );

    assign {lane_ded_c[lane], lane_ded_b[lane], lane_ded_a[lane]} = ded_copies;
  end

  assign history_sec   = |lane_sec;
  assign history_ded_a = |lane_ded_a;
  assign history_ded_b = |lane_ded_b;
  assign history_ded_c = |lane_ded_c;

  // taps and gate of the label's bank, voted and registered twice from the read address
  localparam int GATE_FIRST_WORD = LANES;
  localparam int GATE_LAST_WORD  = LANES + 1;
  localparam logic [FILTER_COEFF_WORDS-1:0][7:0] WORD_BITS = {{2{8'(BUCKET_BITS)}}, {LANES{8'(COEFF_BITS)}}};

  logic [FILTER_COEFF_WORDS-1:0][COEFF_BITS-1:0] words;
  logic signed [LANES-1:0][COEFF_BITS-1:0]       taps;
  logic [2*BUCKET_BITS-1:0]                      gate_bounds;

  lfb_coeff_bank #(.WORDS(FILTER_COEFF_WORDS), .WORD_BITS(WORD_BITS)) coefficients (
    .clk_bunch,
    .power_on_reset_copies (bunch_power_on_reset_copies),
    .reset_copies          (bunch_reset_copies),
    .hold_copies           (coefficient_hold_copies),
    .request_copies        (coeff_request_copies),
    .response_copies       (coeff_response_copies),
    .bank                  (read_label.bank),
    .words                 (words),
    .repair                (coefficient_repair)
  );

  assign taps        = words[LANES-1:0];
  assign gate_bounds = {words[GATE_FIRST_WORD][BUCKET_BITS-1:0], words[GATE_LAST_WORD][BUCKET_BITS-1:0]};

  // tap rotation, h[(t - j) mod 16] on lane j
  logic signed [COEFF_BITS-1:0] lane_tap [LANES];

  always_ff @(posedge clk_bunch)
    for (int lane = 0; lane < LANES; lane++)
      lane_tap[lane] <= taps[TURN_BITS'(label_delay[2].turn - TURN_BITS'(lane))];

  // gate, wrapping past 999 when first > last
  logic [BUCKET_BITS-1:0] gate_first, gate_last, gate_bucket;
  logic                   gate_delay [READ:LAST_STAGE-1];

  assign {gate_first, gate_last} = gate_bounds;
  assign gate_bucket = label_delay[2].bucket;

  always_ff @(posedge clk_bunch) begin
    if (gate_first <= gate_last)
      gate_delay[READ] <= gate_bucket >= gate_first && gate_bucket <= gate_last;
    else
      gate_delay[READ] <= gate_bucket >= gate_first || gate_bucket <= gate_last;
    for (int i = READ + 1; i < LAST_STAGE; i++) gate_delay[i] <= gate_delay[i-1];
  end

  // lane products, registered at the multiplier output only because the lane
  // word is already the corrected-read register of its RAM
  logic signed [LANES-1:0][SAMPLE_BITS+COEFF_BITS-1:0] lane_product;

  for (genvar lane = 0; lane < LANES; lane++) begin : product
    lfb_multiply #(
      .A_BITS(COEFF_BITS), .B_BITS(SAMPLE_BITS), .PRODUCT_BITS(SAMPLE_BITS + COEFF_BITS), .INPUT_REGISTERS(1'b0)
    ) multiplier (
      .clk(clk_bunch), .a(lane_tap[lane]), .b(lane_data[lane]), .product(lane_product[lane])
    );
  end

  // acc, 38 bits
  logic signed [SAMPLE_BITS+COEFF_BITS+TREE-1:0] sum;

  lfb_adder_tree #(
    .TERMS(LANES), .INPUT_BITS(SAMPLE_BITS + COEFF_BITS), .OUTPUT_BITS(SAMPLE_BITS + COEFF_BITS + TREE)
  ) tree (
    .clk(clk_bunch), .terms(lane_product), .sum(sum)
  );

  // f = sat(round_shift(acc, 16), 16)
  logic signed [SAMPLE_BITS-1:0] filtered;

  lfb_round_saturate #(.INPUT_BITS(SAMPLE_BITS + COEFF_BITS + TREE), .SHIFT(16), .OUTPUT_BITS(SAMPLE_BITS))
    filter_saturate (.value(sum), .result(filtered));

  // gain table, read so that K[b] arrives with f at the multiplier input
  logic [15:0] gain_word;

  lfb_table #(.DATA_BITS(16), .TABLE_ID(TABLE_GAIN)) gain_table (
    .clk            (clk_bunch),
    .reset          (bunch_reset),
    .read_bank      (label_delay[GAIN_READ].bank),
    .read_bucket    (label_delay[GAIN_READ].bucket),
    .read_data      (gain_word),
    .request        (table_request),
    .request_strobe (table_request_strobe),
    .response       (table_response),
    .response_done  (table_response_done),
    .sec            (table_sec),
    .ded_a          (table_ded_a),
    .ded_b          (table_ded_b),
    .ded_c          (table_ded_c)
  );

  // u = sat(round_shift(f * K, 12), 16) inside the gate
  logic signed [31:0]            gain_product;
  logic signed [SAMPLE_BITS-1:0] gained;

  lfb_multiply #(.A_BITS(SAMPLE_BITS), .B_BITS(16), .PRODUCT_BITS(32)) gain_multiplier (
    .clk(clk_bunch), .a(filtered), .b(gain_word), .product(gain_product)
  );

  lfb_round_saturate #(.INPUT_BITS(32), .SHIFT(12), .OUTPUT_BITS(SAMPLE_BITS))
    gain_saturate (.value(gain_product), .result(gained));

  always_ff @(posedge clk_bunch) filter_output <= gate_delay[LAST_STAGE-1] ? gained : '0;

  assign filter_label = label_delay[LAST_STAGE];
endmodule
