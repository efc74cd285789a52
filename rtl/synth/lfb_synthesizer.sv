// Polyphase burst synthesizer: four samples per bunch cycle on a 125 MHz carrier.
// A six-label delay line of w feeds four interpolation phases (p[4m+k] for sample k),
// and each interpolated complex sample is mixed with the carrier phase
// c = (4 (b mod 4) + 5k) mod 16 from constant tables. The interpolation taps are
// those of the bank of the newest label in the window.
module lfb_synthesizer
  import lfb_pkg::*;
(
  input  logic                                   clk_bunch,
  input  logic                                   bunch_reset,

  input  label_t                                 equalizer_label,
  input  logic signed [SAMPLE_BITS-1:0]          equalizer_real,
  input  logic signed [SAMPLE_BITS-1:0]          equalizer_imag,
  input  logic                                   equalizer_next_bank,

  input  logic [2:0]                             bunch_reset_copies,
  input  logic [2:0]                             bunch_power_on_reset_copies,
  input  logic [2:0]                             coefficient_hold_copies,
  input  coeff_request_t [2:0]                   coeff_request_copies,
  output coeff_response_t [2:0]                  coeff_response_copies,

  output label_t                                 synth_label,
  output logic [PHASES-1:0][DAC_BITS-1:0]        samples,
  output logic [3:0]                             carrier_index,
  output logic                                   coefficient_repair
);
  localparam int TAPS         = INTERP_TAPS_PER_PHASE;
  localparam int TREE         = $clog2(TAPS);
  localparam int PRODUCT_BITS = SAMPLE_BITS + COEFF_BITS;
  localparam int SUM_BITS     = PRODUCT_BITS + TREE;
  localparam int CARRIER      = 2 + TREE + 2;                 // stage at which v is in the multiplier input registers
  localparam int LAST_STAGE   = SYNTH_LATENCY;

  // carrier tables, round(131071 * cos(2 pi i / 16)) and the sine
  localparam logic signed [COEFF_BITS-1:0] CARRIER_COS [CARRIER_PHASES] = '{
     131071,  121094,   92681,   50159,       0,  -50159,  -92681, -121094,
    -131071, -121094,  -92681,  -50159,       0,   50159,   92681,  121094
  };
  localparam logic signed [COEFF_BITS-1:0] CARRIER_SIN [CARRIER_PHASES] = '{
          0,   50159,   92681,  121094,  131071,  121094,   92681,   50159,
          0,  -50159,  -92681, -121094, -131071, -121094,  -92681,  -50159
  };

  // label pipeline
  label_t label_delay [1:LAST_STAGE];

  always_ff @(posedge clk_bunch) begin
    label_delay[1] <= equalizer_label;
    for (int i = 2; i <= LAST_STAGE; i++) label_delay[i] <= label_delay[i-1];
    if (bunch_reset) label_delay <= '{default: '0};
  end

  // w of the last six labels at the multiplier inputs, w_real[0] straight from the equalizer
  logic signed [SAMPLE_BITS-1:0] w_real [TAPS];
  logic signed [SAMPLE_BITS-1:0] w_imag [TAPS];

  assign w_real[0] = equalizer_real;
  assign w_imag[0] = equalizer_imag;

  for (genvar m = 1; m < TAPS; m++) begin : delay
    always_ff @(posedge clk_bunch) begin
      w_real[m] <= w_real[m-1];
      w_imag[m] <= w_imag[m-1];
    end
  end

  // prototype of the newest label's bank, selected by the bank that arrives two
  // cycles ahead of the label so that it meets w at the multiplier inputs
  //
  // Tap PHASES * m + k feeds phase k, and the bank keeps the taps of one
  // phase in neighbouring slots (slot TAPS * k + m), so that neighbouring
  // words of a copy feed one phase's multipliers. Words past the last are
  // passed on unmapped, and the bank refuses them.
  function automatic logic [INTERP_TAPS-1:0][COEFF_WORD_BITS-1:0] slot_table();
    for (int word = 0; word < INTERP_TAPS; word++)
      slot_table[word] = COEFF_WORD_BITS'(TAPS * (word % PHASES) + word / PHASES);
  endfunction

  // a table, because the arithmetic form took three multipliers
  localparam logic [INTERP_TAPS-1:0][COEFF_WORD_BITS-1:0] SLOT = slot_table();

  function automatic logic [COEFF_WORD_BITS-1:0] slot_of(input logic [COEFF_WORD_BITS-1:0] word);
    return word < COEFF_WORD_BITS'(INTERP_TAPS) ? SLOT[word] : word;
  endfunction

  coeff_request_t [2:0] slot_request_copies;

  always_comb
    for (int copy = 0; copy < 3; copy++) begin
      slot_request_copies[copy]      = coeff_request_copies[copy];
      slot_request_copies[copy].word = slot_of(coeff_request_copies[copy].word);
    end

  logic signed [INTERP_TAPS-1:0][COEFF_BITS-1:0] slots;

  lfb_coeff_bank #(.WORDS(SYNTH_COEFF_WORDS)) coefficients (
    .clk_bunch,
    .power_on_reset_copies (bunch_power_on_reset_copies),
    .reset_copies          (bunch_reset_copies),
    .hold_copies           (coefficient_hold_copies),
    .request_copies        (slot_request_copies),
    .response_copies       (coeff_response_copies),
    .bank                  (equalizer_next_bank),
    .words                 (slots),
    .repair                (coefficient_repair)
  );

  // interpolation, 48 products and eight trees
  for (genvar k = 0; k < PHASES; k++) begin : phase
    logic signed [TAPS-1:0][PRODUCT_BITS-1:0] product_real, product_imag;
    logic signed [SUM_BITS-1:0]               sum_real, sum_imag;
    logic signed [SAMPLE_BITS-1:0]            v_real_next, v_imag_next;
    logic signed [SAMPLE_BITS-1:0]            v_real, v_imag;

    for (genvar m = 0; m < TAPS; m++) begin : tap
      lfb_multiply #(.A_BITS(COEFF_BITS), .B_BITS(SAMPLE_BITS), .PRODUCT_BITS(PRODUCT_BITS)) real_product (
        .clk(clk_bunch), .a(slots[TAPS*k + m]), .b(w_real[m]), .product(product_real[m])
      );
      lfb_multiply #(.A_BITS(COEFF_BITS), .B_BITS(SAMPLE_BITS), .PRODUCT_BITS(PRODUCT_BITS)) imag_product (
        .clk(clk_bunch), .a(slots[TAPS*k + m]), .b(w_imag[m]), .product(product_imag[m])
      );
    end

    lfb_adder_tree #(.TERMS(TAPS), .INPUT_BITS(PRODUCT_BITS), .OUTPUT_BITS(SUM_BITS))
      real_tree (.clk(clk_bunch), .terms(product_real), .sum(sum_real));
    lfb_adder_tree #(.TERMS(TAPS), .INPUT_BITS(PRODUCT_BITS), .OUTPUT_BITS(SUM_BITS))
      imag_tree (.clk(clk_bunch), .terms(product_imag), .sum(sum_imag));

    lfb_round_saturate #(.INPUT_BITS(SUM_BITS), .SHIFT(16), .OUTPUT_BITS(SAMPLE_BITS))
      real_saturate (.value(sum_real), .result(v_real_next));
    lfb_round_saturate #(.INPUT_BITS(SUM_BITS), .SHIFT(16), .OUTPUT_BITS(SAMPLE_BITS))
      imag_saturate (.value(sum_imag), .result(v_imag_next));

    // The mixing multipliers can sit far from the trees, so v is registered in
    // the fabric before the long route into their input registers.
    always_ff @(posedge clk_bunch) begin
      v_real <= v_real_next;
      v_imag <= v_imag_next;
    end

    // carrier phase of sample k, v and the carrier constants registered inside the multipliers
    logic [3:0]                     index;
    logic signed [PRODUCT_BITS+1:0] mixed_real, mixed_imag;
    logic signed [PRODUCT_BITS+3:0] mixed;
    logic signed [DAC_BITS-1:0]     sample_next;

    assign index = 4'({label_delay[CARRIER-1].bucket[1:0], 2'b00} + 4'(5 * k));

    lfb_multiply #(.A_BITS(SAMPLE_BITS), .B_BITS(COEFF_BITS), .PRODUCT_BITS(PRODUCT_BITS + 2)) cosine_product (
      .clk(clk_bunch), .a(v_real), .b(CARRIER_COS[index]), .product(mixed_real)
    );
    lfb_multiply #(.A_BITS(SAMPLE_BITS), .B_BITS(COEFF_BITS), .PRODUCT_BITS(PRODUCT_BITS + 2)) sine_product (
      .clk(clk_bunch), .a(v_imag), .b(CARRIER_SIN[index]), .product(mixed_imag)
    );

    // s = sat(round_shift(v_re * CC - v_im * SC, 19), 14)
    always_ff @(posedge clk_bunch)
      mixed <= (PRODUCT_BITS+4)'(mixed_real) - (PRODUCT_BITS+4)'(mixed_imag) + (PRODUCT_BITS+4)'(1 <<< 18);

    lfb_round_saturate #(.INPUT_BITS(PRODUCT_BITS + 4), .SHIFT(19), .OUTPUT_BITS(DAC_BITS), .ROUND(1'b0))
      sample_saturate (.value(mixed), .result(sample_next));

    always_ff @(posedge clk_bunch) samples[k] <= sample_next;
  end

  assign synth_label   = label_delay[LAST_STAGE];
  assign carrier_index = {synth_label.bucket[1:0], 2'b00};
endmodule
