// Coefficient bank of one datapath unit: both banks of its words in three
// copies on clk_bunch, each word behind its own clock enable. The words of the
// bank given each cycle are voted and reach the datapath two registers later.
// A sweep pointer reads one word per cycle in every copy, and a copy whose word
// differs from the vote of the three rewrites it through its own path. Each copy
// answers the register bank on its own request port.
module lfb_coeff_bank
  import lfb_pkg::*;
#(
  parameter int                   WORDS     = 1,
  parameter logic [WORDS-1:0][7:0] WORD_BITS = {WORDS{8'(COEFF_BITS)}}
) (
  input  logic                             clk_bunch,
  input  logic [2:0]                       power_on_reset_copies,
  input  logic [2:0]                       reset_copies,
  input  logic [2:0]                       hold_copies,

  input  coeff_request_t [2:0]             request_copies,
  output coeff_response_t [2:0]            response_copies,

  input  logic                             bank,
  output logic [WORDS-1:0][COEFF_BITS-1:0] words,

  // a copy's word or pointer is being repaired
  output logic                             repair
);
  localparam int ADDRESSES    = 2 * WORDS;
  localparam int ADDRESS_BITS = $clog2(ADDRESSES);

  // sweep pointer
  logic power_on_reset;

  vote3 #(.WIDTH(1)) power_on_vote (
    .a(power_on_reset_copies[0]), .b(power_on_reset_copies[1]), .c(power_on_reset_copies[2]),
    .y(power_on_reset)
  );

  logic [2:0][ADDRESS_BITS-1:0] pointer_copies;

  logic pointer_repair;

  tmr_counter #(.WIDTH(ADDRESS_BITS), .MODULO(ADDRESSES), .VOTED_LOOP(1'b0), .WATCH(1'b1)) sweep (
    .clk(clk_bunch), .reset(power_on_reset), .enable_copies(3'b111), .load_copies(3'b000),
    .load_value_copies('0), .count_copies(pointer_copies), .last_copies(),
    .repair(pointer_repair)
  );

  // copies
  logic [2:0][WORDS-1:0][COEFF_BITS-1:0] selected_copies;
  logic [2:0][COEFF_BITS-1:0]            read_copies;
  logic [2:0]                            taken_copies;
  logic [2:0]                            rewrite_copies;

  lfb_coeff_bank_copy #(.WORDS(WORDS), .WORD_BITS(WORD_BITS), .ADDRESS_BITS(ADDRESS_BITS), .COPY(0)) copy_a (
    .clk(clk_bunch), .power_on_reset(power_on_reset_copies[0]), .reset(reset_copies[0]),
    .hold_in(hold_copies[0]), .request(request_copies[0]), .response(response_copies[0]), .bank,
    .selected(selected_copies[0]), .pointer(pointer_copies[0]), .pointer_copies, .read_copies,
    .taken_copies, .read(read_copies[0]), .taken(taken_copies[0]), .rewrite(rewrite_copies[0])
  );
  lfb_coeff_bank_copy #(.WORDS(WORDS), .WORD_BITS(WORD_BITS), .ADDRESS_BITS(ADDRESS_BITS), .COPY(1)) copy_b (
    .clk(clk_bunch), .power_on_reset(power_on_reset_copies[1]), .reset(reset_copies[1]),
    .hold_in(hold_copies[1]), .request(request_copies[1]), .response(response_copies[1]), .bank,
    .selected(selected_copies[1]), .pointer(pointer_copies[1]), .pointer_copies, .read_copies,
    .taken_copies, .read(read_copies[1]), .taken(taken_copies[1]), .rewrite(rewrite_copies[1])
  );
  lfb_coeff_bank_copy #(.WORDS(WORDS), .WORD_BITS(WORD_BITS), .ADDRESS_BITS(ADDRESS_BITS), .COPY(2)) copy_c (
    .clk(clk_bunch), .power_on_reset(power_on_reset_copies[2]), .reset(reset_copies[2]),
    .hold_in(hold_copies[2]), .request(request_copies[2]), .response(response_copies[2]), .bank,
    .selected(selected_copies[2]), .pointer(pointer_copies[2]), .pointer_copies, .read_copies,
    .taken_copies, .read(read_copies[2]), .taken(taken_copies[2]), .rewrite(rewrite_copies[2])
  );

  // vote next to the multipliers, then two datapath registers
  logic [WORDS-1:0][COEFF_BITS-1:0] voted, staged;

  vote3 #(.WIDTH(WORDS * COEFF_BITS)) word_vote (
    .a(selected_copies[0]), .b(selected_copies[1]), .c(selected_copies[2]), .y(voted)
  );

  always_ff @(posedge clk_bunch) begin
    staged <= voted;
    words  <= staged;
  end

  always_ff @(posedge clk_bunch or posedge power_on_reset) begin
    if (power_on_reset) repair <= 1'b0;
    else                repair <= (|rewrite_copies) | pointer_repair;
  end
endmodule

(* keep_hierarchy *)
module lfb_coeff_bank_copy
  import lfb_pkg::*;
#(
  parameter int                    WORDS        = 1,
  parameter logic [WORDS-1:0][7:0] WORD_BITS    = {WORDS{8'(COEFF_BITS)}},
  parameter int                    ADDRESS_BITS = 1,
  parameter int                    COPY         = 0
) (
  input  logic                             clk,
  input  logic                             power_on_reset,
  input  logic                             reset,
  input  logic                             hold_in,

  input  coeff_request_t                   request,
  output coeff_response_t                  response,

  input  logic                             bank,
  output logic [WORDS-1:0][COEFF_BITS-1:0] selected,

  input  logic [ADDRESS_BITS-1:0]          pointer,
  input  logic [2:0][ADDRESS_BITS-1:0]     pointer_copies,
  input  logic [2:0][COEFF_BITS-1:0]       read_copies,
  input  logic [2:0]                       taken_copies,
  output logic [COEFF_BITS-1:0]            read,
  output logic                             taken,
  output logic                             rewrite
);
  localparam int ADDRESSES    = 2 * WORDS;
  localparam int QUIET_CYCLES = 16;

  logic [ADDRESSES-1:0][COEFF_BITS-1:0] stored;

  // registered reset and hold
  logic       reset_seen;
  logic [1:0] hold_chain;
  logic       blocked;

  always_ff @(posedge clk or posedge power_on_reset) begin
    if (power_on_reset) begin
      reset_seen <= 1'b1;
      hold_chain <= '1;
    end else begin
      reset_seen <= reset;
      hold_chain <= {hold_chain[0], hold_in};
    end
  end

  assign blocked = reset_seen | hold_chain[1];

  // request port
  logic [1:0]              request_chain;
  logic                    reading;
  logic [ADDRESS_BITS-1:0] target;
  logic [ADDRESS_BITS-1:0] read_target;
  logic                    in_range;
  logic                    pending;
  logic                    host_write;

  assign in_range = 32'(request.word) < WORDS;
  assign target   = request.bank ? ADDRESS_BITS'(32'(WORDS) + 32'(request.word))
                                 : ADDRESS_BITS'(request.word);
  assign pending    = request_chain[1] != response.toggle && !reading;
  assign host_write = pending && !blocked && in_range && request.write;

  // sweep: own read, the three reads registered here, vote and rewrite
  logic [ADDRESS_BITS-1:0]        read_address, repair_address;
  logic [2:0][ADDRESS_BITS-1:0]   pointers_seen;
  logic [2:0][COEFF_BITS-1:0]     reads_seen;
  logic [2:0]                     taken_seen;
  logic                           agree;
  logic                           read_match, capture;
  logic [$clog2(QUIET_CYCLES)-1:0] quiet_count;
  logic [COEFF_BITS-1:0]          vote;
  logic                           quiet, repair;

  // The sweep read is most of a copy's logic, so it is built from the slices'
  // own multiplexers, which keeps its inner nets off general routing.
  logic [COEFF_BITS-1:0] pointed;

  lfb_wide_mux #(.INPUTS(ADDRESSES), .WIDTH(COEFF_BITS), .SELECT_BITS(ADDRESS_BITS)) sweep_read (
    .data(stored), .select(pointer), .result(pointed)
  );

  always_ff @(posedge clk) begin
    read           <= pointed;
    read_address   <= pointer;
    pointers_seen  <= pointer_copies;
    read_match     <= reading && pointer == read_target;

    reads_seen     <= read_copies;
    taken_seen     <= taken_copies;
    repair_address <= read_address;
    agree          <= pointers_seen[0] == pointers_seen[1] && pointers_seen[1] == pointers_seen[2];
    capture        <= read_match;
  end

  assign vote   = (reads_seen[0] & reads_seen[1]) | (reads_seen[0] & reads_seen[2])
                | (reads_seen[1] & reads_seen[2]);
  assign quiet  = quiet_count == '0 && taken_seen == '0;

  // The rewrite is decided one cycle before it is made, because the vote,
  // the compare and the word decode in one cycle held the filter bank to
  // 129 MHz alone.
  logic                    repair_due;
  logic [ADDRESS_BITS-1:0] repair_target;
  // the upper bits are unused in a bank of narrower words
  // verilator lint_off UNUSEDSIGNAL
  logic [COEFF_BITS-1:0]   repair_word;
  // verilator lint_on UNUSEDSIGNAL

  always_ff @(posedge clk) begin
    repair_due    <= agree && vote != reads_seen[COPY];
    repair_target <= repair_address;
    repair_word   <= vote;
  end

  assign repair  = repair_due && quiet && !blocked && !host_write;
  assign rewrite = repair;

  // Copies take a host write up to a few cycles apart, and until all have
  // taken it the vote of the older reads can still be the old word. The
  // rewrite therefore waits until no copy has taken a write for 16 cycles.
  always_ff @(posedge clk or posedge power_on_reset) begin
    if (power_on_reset)  quiet_count <= '1;
    else if (|taken_seen) quiet_count <= '1;
    else if (quiet_count != '0) quiet_count <= quiet_count - 1'b1;
  end

  // words, cleared by the power-on reset alone
  for (genvar a = 0; a < ADDRESSES; a++) begin : word
    localparam int BITS = int'(WORD_BITS[a % WORDS]);

    logic            enable;
    logic [BITS-1:0] data;

    assign enable = (host_write && target == ADDRESS_BITS'(a))
                  || (repair && repair_target == ADDRESS_BITS'(a));
    assign data   = host_write ? request.data[BITS-1:0] : repair_word[BITS-1:0];

    always_ff @(posedge clk or posedge power_on_reset) begin
      if (power_on_reset) stored[a][BITS-1:0] <= '0;
      else if (enable)    stored[a][BITS-1:0] <= data;
    end

    if (BITS < COEFF_BITS) begin : unused
      assign stored[a][COEFF_BITS-1:BITS] = '0;
    end
  end

  for (genvar i = 0; i < WORDS; i++) begin : select
    assign selected[i] = bank ? stored[WORDS + i] : stored[i];
  end

  // answers
  always_ff @(posedge clk or posedge power_on_reset) begin
    if (power_on_reset) begin
      request_chain <= '0;
      response      <= '0;
      reading       <= 1'b0;
      read_target   <= '0;
      taken         <= 1'b0;
    end else begin
      request_chain <= {request_chain[0], request.toggle};
      taken         <= host_write;

      if (pending && (blocked || !in_range)) begin
        response.toggle  <= request_chain[1];
        response.refused <= 1'b1;
      end else if (host_write) begin
        response.toggle  <= request_chain[1];
        response.refused <= 1'b0;
      end else if (pending) begin
        reading     <= 1'b1;
        read_target <= target;
      end

      if (reading && blocked) begin
        reading          <= 1'b0;
        response.toggle  <= request_chain[1];
        response.refused <= 1'b1;
      end else if (reading && capture) begin
        reading          <= 1'b0;
        response.toggle  <= request_chain[1];
        response.refused <= 1'b0;
        response.data    <= vote;
      end
    end
  end
endmodule
