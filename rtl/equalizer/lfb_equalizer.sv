// Kick phasor, pre-rotation and the causal 8-tap complex kicker equalizer.
// The phasor table is read at the label that arrives with u, so u waits for the
// table word. The product is rotated by -90 degrees per bucket and enters a delay
// line of the last 8 labels, which runs on across the turn boundary. The taps
// are those of the bank of the newest label in the window.
module lfb_equalizer
  import lfb_pkg::*;
(
  input  logic                          clk_bunch,
  input  logic                          bunch_reset,

  input  label_t                        filter_label,
  input  logic signed [SAMPLE_BITS-1:0] filter_output,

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

  output label_t                        equalizer_label,
  output logic                          equalizer_next_bank,
  output logic signed [SAMPLE_BITS-1:0] equalizer_real,
  output logic signed [SAMPLE_BITS-1:0] equalizer_imag,
  output logic                          coefficient_repair
);
  localparam int READ       = SECDED_READ_LATENCY;
  localparam int ROTATED    = READ + 5;          // stage at which r is in the multiplier input registers
  localparam int TREE       = $clog2(EQ_TAPS);
  localparam int LAST_STAGE = EQUALIZER_LATENCY;
  localparam int PRODUCT_BITS = SAMPLE_BITS + COEFF_BITS;

  // label pipeline
  label_t label_delay [1:LAST_STAGE];

  always_ff @(posedge clk_bunch) begin
    label_delay[1] <= filter_label;
    for (int i = 2; i <= LAST_STAGE; i++) label_delay[i] <= label_delay[i-1];
    if (bunch_reset) label_delay <= '{default: '0};
  end

  // phasor table, cosine 15:0 and sine 31:16
  logic [31:0] phasor_word;

  lfb_table #(.DATA_BITS(32), .TABLE_ID(TABLE_PHASOR)) phasor_table (
    .clk            (clk_bunch),
    .reset          (bunch_reset),
    .read_bank      (filter_label.bank),
    .read_bucket    (filter_label.bucket),
    .read_data      (phasor_word),
    .request        (table_request),
    .request_strobe (table_request_strobe),
    .response       (table_response),
    .response_done  (table_response_done),
    .sec            (table_sec),
    .ded_a          (table_ded_a),
    .ded_b          (table_ded_b),
    .ded_c          (table_ded_c)
  );

  // u waits for the phasor
  logic signed [SAMPLE_BITS-1:0] u_delay [1:READ];

  always_ff @(posedge clk_bunch) begin
    u_delay[1] <= filter_output;
    for (int i = 2; i <= READ; i++) u_delay[i] <= u_delay[i-1];
  end

  // kick phasor product, registered at the multiplier output only
  logic signed [31:0] phasor_real, phasor_imag;

  lfb_multiply #(.A_BITS(SAMPLE_BITS), .B_BITS(16), .PRODUCT_BITS(32), .INPUT_REGISTERS(1'b0)) cosine_product (
    .clk(clk_bunch), .a(u_delay[READ]), .b(phasor_word[15:0]), .product(phasor_real)
  );
  lfb_multiply #(.A_BITS(SAMPLE_BITS), .B_BITS(16), .PRODUCT_BITS(32), .INPUT_REGISTERS(1'b0)) sine_product (
    .clk(clk_bunch), .a(u_delay[READ]), .b(phasor_word[31:16]), .product(phasor_imag)
  );

  // The products are registered again in the fabric before the rounding,
  // because the placer can put the two blocks far from the logic of z, and that
  // route and the rounding's carry chains did not fit one cycle together.
  logic signed [31:0] product_real, product_imag;

  always_ff @(posedge clk_bunch) begin
    product_real <= phasor_real;
    product_imag <= phasor_imag;
  end

  logic signed [SAMPLE_BITS-1:0] z_real_next, z_imag_next, z_real, z_imag;

  lfb_round_saturate #(.INPUT_BITS(32), .SHIFT(15), .OUTPUT_BITS(SAMPLE_BITS))
    real_saturate (.value(product_real), .result(z_real_next));
  lfb_round_saturate #(.INPUT_BITS(32), .SHIFT(15), .OUTPUT_BITS(SAMPLE_BITS))
    imag_saturate (.value(product_imag), .result(z_imag_next));

  always_ff @(posedge clk_bunch) begin
    z_real <= z_real_next;
    z_imag <= z_imag_next;
  end

  // pre-rotation by (-j)**(b mod 4), negation saturated
  function automatic logic signed [SAMPLE_BITS-1:0] negate(input logic signed [SAMPLE_BITS-1:0] x);
    return (x == {1'b1, {(SAMPLE_BITS-1){1'b0}}}) ? {1'b0, {(SAMPLE_BITS-1){1'b1}}} : -x;
  endfunction

  // r_real[k] is r of the label k cycles back at the multiplier inputs, so
  // r_real[0] is the registered rotation and the delay line is one shorter.
  // The rotation is registered in the fabric because tap 0's multipliers can
  // sit far from it, and the negation's carry chain and that route did not
  // fit one cycle together.
  logic signed [SAMPLE_BITS-1:0] r_real [EQ_TAPS];
  logic signed [SAMPLE_BITS-1:0] r_imag [EQ_TAPS];

  always_ff @(posedge clk_bunch)
    case (label_delay[ROTATED-2].bucket[1:0])
      2'd0: begin r_real[0] <= z_real;         r_imag[0] <= z_imag;         end
      2'd1: begin r_real[0] <= z_imag;         r_imag[0] <= negate(z_real); end
      2'd2: begin r_real[0] <= negate(z_real); r_imag[0] <= negate(z_imag); end
      default: begin r_real[0] <= negate(z_imag); r_imag[0] <= z_real;     end
    endcase

  for (genvar k = 1; k < EQ_TAPS; k++) begin : delay
    always_ff @(posedge clk_bunch) begin
      r_real[k] <= r_real[k-1];
      r_imag[k] <= r_imag[k-1];
    end
  end

  // taps of the newest label's bank, qr in words 0 to 7 and qi in 8 to 15
  //
  // The bank keeps qr and qi of one tap in neighbouring slots (slot 2k and
  // 2k + 1), so that neighbouring words of a copy feed neighbouring
  // multipliers. Words past the last are passed on unmapped,
  // and the bank refuses them.
  function automatic logic [COEFF_WORD_BITS-1:0] slot_of(input logic [COEFF_WORD_BITS-1:0] word);
    if (word < COEFF_WORD_BITS'(EQ_TAPS))
      return COEFF_WORD_BITS'(2 * int'(word));
    else if (word < COEFF_WORD_BITS'(EQ_COEFF_WORDS))
      return COEFF_WORD_BITS'(2 * (int'(word) - EQ_TAPS) + 1);
    else
      return word;
  endfunction

  coeff_request_t [2:0] slot_request_copies;

  always_comb
    for (int copy = 0; copy < 3; copy++) begin
      slot_request_copies[copy]      = coeff_request_copies[copy];
      slot_request_copies[copy].word = slot_of(coeff_request_copies[copy].word);
    end

  logic [EQ_COEFF_WORDS-1:0][COEFF_BITS-1:0] slots;
  logic signed [EQ_TAPS-1:0][COEFF_BITS-1:0] tap_real, tap_imag;

  lfb_coeff_bank #(.WORDS(EQ_COEFF_WORDS)) coefficients (
    .clk_bunch,
    .power_on_reset_copies (bunch_power_on_reset_copies),
    .reset_copies          (bunch_reset_copies),
    .hold_copies           (coefficient_hold_copies),
    .request_copies        (slot_request_copies),
    .response_copies       (coeff_response_copies),
    .bank                  (label_delay[ROTATED-COEFF_LATENCY-1].bank),
    .words                 (slots),
    .repair                (coefficient_repair)
  );

  for (genvar k = 0; k < EQ_TAPS; k++) begin : tap_slot
    assign tap_real[k] = slots[2 * k];
    assign tap_imag[k] = slots[2 * k + 1];
  end

  // 32 products, taps and r registered inside the multipliers
  logic signed [PRODUCT_BITS-1:0] real_by_real [EQ_TAPS];
  logic signed [PRODUCT_BITS-1:0] imag_by_imag [EQ_TAPS];
  logic signed [PRODUCT_BITS-1:0] real_by_imag [EQ_TAPS];
  logic signed [PRODUCT_BITS-1:0] imag_by_real [EQ_TAPS];

  for (genvar k = 0; k < EQ_TAPS; k++) begin : tap
    lfb_multiply #(.A_BITS(COEFF_BITS), .B_BITS(SAMPLE_BITS), .PRODUCT_BITS(PRODUCT_BITS)) real_real (
      .clk(clk_bunch), .a(tap_real[k]), .b(r_real[k]), .product(real_by_real[k])
    );
    lfb_multiply #(.A_BITS(COEFF_BITS), .B_BITS(SAMPLE_BITS), .PRODUCT_BITS(PRODUCT_BITS)) imag_imag (
      .clk(clk_bunch), .a(tap_imag[k]), .b(r_imag[k]), .product(imag_by_imag[k])
    );
    lfb_multiply #(.A_BITS(COEFF_BITS), .B_BITS(SAMPLE_BITS), .PRODUCT_BITS(PRODUCT_BITS)) real_imag (
      .clk(clk_bunch), .a(tap_real[k]), .b(r_imag[k]), .product(real_by_imag[k])
    );
    lfb_multiply #(.A_BITS(COEFF_BITS), .B_BITS(SAMPLE_BITS), .PRODUCT_BITS(PRODUCT_BITS)) imag_real (
      .clk(clk_bunch), .a(tap_imag[k]), .b(r_real[k]), .product(imag_by_real[k])
    );
  end

  // complex terms, then the two trees
  logic signed [EQ_TAPS-1:0][PRODUCT_BITS:0] term_real, term_imag;

  always_ff @(posedge clk_bunch)
    for (int k = 0; k < EQ_TAPS; k++) begin
      term_real[k] <= (PRODUCT_BITS+1)'(real_by_real[k]) - (PRODUCT_BITS+1)'(imag_by_imag[k]);
      term_imag[k] <= (PRODUCT_BITS+1)'(real_by_imag[k]) + (PRODUCT_BITS+1)'(imag_by_real[k]);
    end

  logic signed [PRODUCT_BITS+TREE:0] sum_real, sum_imag;

  lfb_adder_tree #(.TERMS(EQ_TAPS), .INPUT_BITS(PRODUCT_BITS + 1), .OUTPUT_BITS(PRODUCT_BITS + TREE + 1))
    real_tree (.clk(clk_bunch), .terms(term_real), .sum(sum_real));
  lfb_adder_tree #(.TERMS(EQ_TAPS), .INPUT_BITS(PRODUCT_BITS + 1), .OUTPUT_BITS(PRODUCT_BITS + TREE + 1))
    imag_tree (.clk(clk_bunch), .terms(term_imag), .sum(sum_imag));

  // w = sat(round_shift(acc, 16), 16)
  logic signed [SAMPLE_BITS-1:0] w_real_next, w_imag_next;

  lfb_round_saturate #(.INPUT_BITS(PRODUCT_BITS + TREE + 1), .SHIFT(16), .OUTPUT_BITS(SAMPLE_BITS))
    w_real_saturate (.value(sum_real), .result(w_real_next));
  lfb_round_saturate #(.INPUT_BITS(PRODUCT_BITS + TREE + 1), .SHIFT(16), .OUTPUT_BITS(SAMPLE_BITS))
    w_imag_saturate (.value(sum_imag), .result(w_imag_next));

  always_ff @(posedge clk_bunch) begin
    equalizer_real <= w_real_next;
    equalizer_imag <= w_imag_next;
  end

  assign equalizer_label = label_delay[LAST_STAGE];

  // The synthesizer selects its prototype two cycles before the label arrives,
  // for its coefficient latency and its multiplier input registers.
  assign equalizer_next_bank = label_delay[LAST_STAGE-2].bank;
endmodule
