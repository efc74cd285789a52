// Coefficient bank of one datapath unit: both banks of its words in three
// copies on clk_bunch, each word behind its own clock enable. The words of the
// bank in hand are voted next to the multipliers and reach the datapath two
// registers later. A sweep pointer reads one word per cycle in every copy, and
// a copy whose word differs from the vote of the three rewrites it through its
// own write path. Each copy answers the register bank on its own request port.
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

  // a copy's word or sweep pointer is being repaired
  output logic                             repair
);
  localparam int SLOTS        = 2 * WORDS;
  localparam int POINTER_BITS = $clog2(SLOTS);

  function automatic int widest();
    int bits = 1;
    for (int w = 0; w < WORDS; w++)
      if (int'(WORD_BITS[w]) > bits) bits = int'(WORD_BITS[w]);
    return bits;
  endfunction

  localparam int READ_BITS = widest();

  // sweep pointer
  logic power_on_reset;

  vote3 #(.WIDTH(1)) power_on_vote (
    .a(power_on_reset_copies[0]), .b(power_on_reset_copies[1]), .c(power_on_reset_copies[2]),
    .y(power_on_reset)
  );

  logic [2:0][POINTER_BITS-1:0] pointer_copies;
  logic                         pointer_repair;

  tmr_counter #(.WIDTH(POINTER_BITS), .MODULO(SLOTS), .VOTED_LOOP(1'b0), .WATCH(1'b1)) sweep (
    .clk(clk_bunch), .reset(power_on_reset), .enable_copies(3'b111), .load_copies(3'b000),
    .load_value_copies('0), .count_copies(pointer_copies), .last_copies(),
    .repair(pointer_repair)
  );

  // copies
  logic [2:0][WORDS-1:0][COEFF_BITS-1:0] selected_copies;
  logic [2:0][READ_BITS-1:0]             read_copies;
  logic [2:0]                            rewrite_copies;

  lfb_coeff_bank_copy #(.WORDS(WORDS), .WORD_BITS(WORD_BITS), .READ_BITS(READ_BITS),
                        .POINTER_BITS(POINTER_BITS), .COPY(0)) copy_a (
    .clk(clk_bunch), .power_on_reset(power_on_reset_copies[0]), .reset(reset_copies[0]),
    .hold_in(hold_copies[0]), .request(request_copies[0]), .response(response_copies[0]), .bank,
    .selected(selected_copies[0]), .pointer(pointer_copies[0]), .pointer_copies, .read_copies,
    .read(read_copies[0]), .rewrite(rewrite_copies[0])
  );
  lfb_coeff_bank_copy #(.WORDS(WORDS), .WORD_BITS(WORD_BITS), .READ_BITS(READ_BITS),
                        .POINTER_BITS(POINTER_BITS), .COPY(1)) copy_b (
    .clk(clk_bunch), .power_on_reset(power_on_reset_copies[1]), .reset(reset_copies[1]),
    .hold_in(hold_copies[1]), .request(request_copies[1]), .response(response_copies[1]), .bank,
    .selected(selected_copies[1]), .pointer(pointer_copies[1]), .pointer_copies, .read_copies,
    .read(read_copies[1]), .rewrite(rewrite_copies[1])
  );
  lfb_coeff_bank_copy #(.WORDS(WORDS), .WORD_BITS(WORD_BITS), .READ_BITS(READ_BITS),
                        .POINTER_BITS(POINTER_BITS), .COPY(2)) copy_c (
    .clk(clk_bunch), .power_on_reset(power_on_reset_copies[2]), .reset(reset_copies[2]),
    .hold_in(hold_copies[2]), .request(request_copies[2]), .response(response_copies[2]), .bank,
    .selected(selected_copies[2]), .pointer(pointer_copies[2]), .pointer_copies, .read_copies,
    .read(read_copies[2]), .rewrite(rewrite_copies[2])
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
  parameter int                    READ_BITS    = COEFF_BITS,
  parameter int                    POINTER_BITS = 1,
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

  input  logic [POINTER_BITS-1:0]          pointer,
  input  logic [2:0][POINTER_BITS-1:0]     pointer_copies,
  input  logic [2:0][READ_BITS-1:0]        read_copies,
  output logic [READ_BITS-1:0]             read,
  output logic                             rewrite
);
  localparam int SLOTS        = 2 * WORDS;
  localparam int QUIET_CYCLES = 16;
  localparam int QUIET_BITS   = $clog2(QUIET_CYCLES + 1);

  function automatic logic [READ_BITS-1:0] mask_of(input logic [POINTER_BITS-1:0] slot);
    logic [READ_BITS-1:0] mask = '0;
    for (int w = 0; w < WORDS; w++)
      if (32'(slot) >> 1 == w) mask = READ_BITS'((1 << int'(WORD_BITS[w])) - 1);
    return mask;
  endfunction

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

  // words, slot 2 * s + b holding slot s of bank b
  logic [SLOTS-1:0][READ_BITS-1:0] stored;
  logic                            host_write, repair;
  logic [POINTER_BITS-1:0]         served_target, repair_target;
  logic [READ_BITS-1:0]            served_data, repair_word;
  logic [READ_BITS-1:0]            write_word;
  logic [POINTER_BITS-1:0]         write_target;

  assign write_word   = host_write ? served_data : repair_word;
  assign write_target = host_write ? served_target : repair_target;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : word
    localparam int BITS = int'(WORD_BITS[slot / 2]);

    logic enable;

    assign enable = (host_write || repair) && write_target == POINTER_BITS'(slot);

    always_ff @(posedge clk or posedge power_on_reset) begin
      if (power_on_reset) stored[slot][BITS-1:0] <= '0;
      else if (enable)    stored[slot][BITS-1:0] <= write_word[BITS-1:0];
    end

    if (BITS < READ_BITS) begin : narrow
      assign stored[slot][READ_BITS-1:BITS] = '0;
    end
  end

  for (genvar w = 0; w < WORDS; w++) begin : select
    localparam int BITS = int'(WORD_BITS[w]);

    logic [BITS-1:0] chosen;

    assign chosen      = bank ? stored[2 * w + 1][BITS-1:0] : stored[2 * w][BITS-1:0];
    assign selected[w] = COEFF_BITS'(chosen);
  end

  // request port
  logic [1:0]              request_chain;
  logic                    reading, writing, busy;
  logic                    serving;
  logic [POINTER_BITS-1:0] target;
  logic                    in_range, pending, withdrawn;

  assign in_range   = 32'(request.word) < WORDS;
  assign target     = POINTER_BITS'({request.word, request.bank});
  assign busy       = reading || writing;
  assign pending    = request_chain[1] != response.toggle && !busy;
  assign withdrawn  = busy && request_chain[1] != serving;
  assign host_write = writing && !blocked && !withdrawn;

  // sweep: own read, the three reads registered here, vote and write-back
  logic [READ_BITS-1:0]         pointed;
  logic [2:0][POINTER_BITS-1:0] pointers_seen;
  logic [POINTER_BITS-1:0]      read_pointer, vote_pointer;
  logic [2:0][READ_BITS-1:0]    reads_seen;
  logic                         agree;
  logic                         read_match, capture;
  logic [QUIET_BITS-1:0]        quiet_count;
  logic [POINTER_BITS-1:0]      taken_slot;
  logic [READ_BITS-1:0]         vote;
  logic                         fresh, repair_due;

  // The sweep read is most of a copy's logic, so it is built from the slices'
  // own multiplexers, which keeps its inner nets off general routing.
  lfb_wide_mux #(.INPUTS(SLOTS), .WIDTH(READ_BITS), .SELECT_BITS(POINTER_BITS)) sweep_read (
    .data(stored), .select(pointer), .result(pointed)
  );

  always_ff @(posedge clk) begin
    read          <= pointed;
    read_pointer  <= pointer;
    pointers_seen <= pointer_copies;
    read_match    <= reading && pointer == served_target;

    reads_seen    <= read_copies;
    vote_pointer  <= read_pointer;
    agree         <= pointers_seen[0] == pointers_seen[1] && pointers_seen[1] == pointers_seen[2];
    capture       <= read_match;

    repair_due    <= agree && vote != reads_seen[COPY];
    repair_word   <= vote;
    repair_target <= vote_pointer;
  end

  assign vote  = (reads_seen[0] & reads_seen[1]) | (reads_seen[0] & reads_seen[2])
               | (reads_seen[1] & reads_seen[2]);
  assign fresh = quiet_count != '0 && repair_target == taken_slot;

  // The host write has the write path to itself in its cycle, and its word
  // was read before the write, so that write-back is dropped too.
  assign repair  = repair_due && !fresh && !blocked && !host_write;
  assign rewrite = repair;

  // The other copies can take a write a few cycles later, and until they
  // have the vote is still the old word, so the word that this copy took last
  // is not written back for 16 cycles.
  always_ff @(posedge clk or posedge power_on_reset) begin
    if (power_on_reset) begin
      quiet_count <= '0;
      taken_slot  <= '0;
    end else if (host_write) begin
      quiet_count <= QUIET_BITS'(QUIET_CYCLES);
      taken_slot  <= served_target;
    end else if (quiet_count != '0) begin
      quiet_count <= quiet_count - 1'b1;
    end
  end

  // answers
  always_ff @(posedge clk or posedge power_on_reset) begin
    if (power_on_reset) begin
      request_chain <= '0;
      response      <= '0;
      reading       <= 1'b0;
      writing       <= 1'b0;
      serving       <= 1'b0;
      served_target <= '0;
      served_data   <= '0;
    end else begin
      request_chain <= {request_chain[0], request.toggle};

      if (pending && (blocked || !in_range)) begin
        response.toggle  <= request_chain[1];
        response.refused <= 1'b1;
      end else if (pending) begin
        writing       <= request.write;
        reading       <= !request.write;
        serving       <= request_chain[1];
        served_target <= target;
        served_data   <= request.data[READ_BITS-1:0] & mask_of(target);
      end

      // A copy that is still busy when the next request arrives drops its
      // operation, because two copies have already answered it. It answers
      // with the old toggle so that the new request is seen as pending.
      if (withdrawn || (busy && blocked)) begin
        reading          <= 1'b0;
        writing          <= 1'b0;
        response.toggle  <= serving;
        response.refused <= 1'b1;
      end else begin
        if (host_write) begin
          writing          <= 1'b0;
          response.toggle  <= serving;
          response.refused <= 1'b0;
        end

        // A read slot past the last, reached only by an upset, never meets
        // the pointer, so it is refused at once.
        if (reading && 32'(served_target) >= SLOTS) begin
          reading          <= 1'b0;
          response.toggle  <= serving;
          response.refused <= 1'b1;
        end

        if (reading && capture) begin
          reading          <= 1'b0;
          response.toggle  <= serving;
          response.refused <= 1'b0;
          response.data    <= COEFF_BITS'(vote);
        end
      end
    end
  end
endmodule
