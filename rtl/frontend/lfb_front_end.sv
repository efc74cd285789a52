// Front end: pedestal, gain and setpoint of each bunch's ADC sample.
// The front-end table is read at the voted ADC-side label in the cycle the sample
// leaves the ADC FIFO, and the sample waits beside it for the table word. The
// result e reaches the history write port FE_LATENCY cycles after the table read.
module lfb_front_end
  import lfb_pkg::*;
(
  input  logic                          clk_bunch,
  input  logic                          bunch_reset,

  input  label_t                        fe_label_a,
  input  label_t                        fe_label_b,
  input  label_t                        fe_label_c,
  input  logic [ADC_BITS-1:0]           adc_sample,

  input  logic [2:0]                    bunch_reset_copies,
  input  logic [2:0]                    bunch_power_on_reset_copies,
  input  logic [2:0]                    coefficient_hold_copies,
  input  coeff_request_t [2:0]          coeff_request_copies,
  output coeff_response_t [2:0]         coeff_response_copies,

  input  table_request_t                table_request,
  input  logic                          table_request_strobe,
  output table_response_t               table_response,
  output logic                          table_response_done,
  output logic                          table_sec,
  output logic                          table_ded_a,
  output logic                          table_ded_b,
  output logic                          table_ded_c,

  output logic signed [SAMPLE_BITS-1:0] history_data,
  output logic                          coefficient_repair
);
  localparam int READ      = SECDED_READ_LATENCY;
  localparam int GAIN_BANK = READ - COEFF_LATENCY;   // stage whose bank selects the gain at the multiplier input

  // label vote
  label_t label;
  vote3 #(.WIDTH($bits(label_t))) label_vote (
    .a(fe_label_a), .b(fe_label_b), .c(fe_label_c), .y(label)
  );

  // pedestal and setpoint table
  logic [31:0] table_word;
  lfb_table #(.DATA_BITS(32), .TABLE_ID(TABLE_FRONT_END)) front_end_table (
    .clk            (clk_bunch),
    .reset          (bunch_reset),
    .read_bank      (label.bank),
    .read_bucket    (label.bucket),
    .read_data      (table_word),
    .request        (table_request),
    .request_strobe (table_request_strobe),
    .response       (table_response),
    .response_done  (table_response_done),
    .sec            (table_sec),
    .ded_a          (table_ded_a),
    .ded_b          (table_ded_b),
    .ded_c          (table_ded_c)
  );

  // sample and bank wait for the table
  logic signed [ADC_BITS-1:0] sample_delay [1:READ];
  logic                       bank_delay   [1:GAIN_BANK];

  always_ff @(posedge clk_bunch) begin
    sample_delay[1] <= {~adc_sample[ADC_BITS-1], adc_sample[ADC_BITS-2:0]};
    bank_delay[1]   <= label.bank;
    for (int i = 2; i <= READ; i++) sample_delay[i] <= sample_delay[i-1];
    for (int i = 2; i <= GAIN_BANK; i++) bank_delay[i] <= bank_delay[i-1];
    if (bunch_reset) bank_delay <= '{default: 1'b0};
  end

  // front-end gain of the sample's bank
  logic [0:0][COEFF_BITS-1:0] gain_word;
  logic signed [15:0]         gain;

  lfb_coeff_bank #(.WORDS(FE_COEFF_WORDS), .WORD_BITS(8'd16)) coefficients (
    .clk_bunch,
    .power_on_reset_copies (bunch_power_on_reset_copies),
    .reset_copies          (bunch_reset_copies),
    .hold_copies           (coefficient_hold_copies),
    .request_copies        (coeff_request_copies),
    .response_copies       (coeff_response_copies),
    .bank                  (bank_delay[GAIN_BANK]),
    .words                 (gain_word),
    .repair                (coefficient_repair)
  );

  assign gain = signed'(gain_word[0][15:0]);

  // d = x - P goes straight into the multiplier input register
  logic signed [16:0] difference;
  logic signed [15:0] setpoint [0:3];

  assign difference = 17'(sample_delay[READ]) - 17'(signed'(table_word[15:0]));

  always_ff @(posedge clk_bunch) begin
    setpoint[0] <= signed'(table_word[31:16]);
    for (int i = 1; i <= 3; i++) setpoint[i] <= setpoint[i-1];
  end

  // g = sat(round_shift(d * G, 10), 16), rounding added a cycle ahead
  logic signed [32:0] product;
  logic signed [33:0] product_rounded;
  logic signed [15:0] scaled, scaled_next;

  lfb_multiply #(.A_BITS(17), .B_BITS(16), .PRODUCT_BITS(33)) gain_product (
    .clk(clk_bunch), .a(difference), .b(gain), .product(product)
  );

  always_ff @(posedge clk_bunch) product_rounded <= 34'(product) + 34'sd512;

  lfb_round_saturate #(.INPUT_BITS(34), .SHIFT(10), .OUTPUT_BITS(16), .ROUND(1'b0)) gain_saturate (
    .value(product_rounded), .result(scaled_next)
  );

  always_ff @(posedge clk_bunch) scaled <= scaled_next;

  // e = sat(g - S, 16)
  logic signed [15:0] error_next;
  lfb_round_saturate #(.INPUT_BITS(17), .SHIFT(0), .OUTPUT_BITS(16)) setpoint_saturate (
    .value(17'(scaled) - 17'(setpoint[3])), .result(error_next)
  );

  always_ff @(posedge clk_bunch) history_data <= error_next;
endmodule
