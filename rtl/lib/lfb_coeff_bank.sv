// Coefficient bank of one datapath unit, both banks in three copies. Each copy
// keeps its words in a ring rather than a block with word enables, because the
// block's sweep multiplexer and write-data fan-out were the densest wiring of
// the image.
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

  // a copy's word, phase or shift is being repaired
  output logic                             repair
);
  localparam int PLACES     = 2 * WORDS;
  localparam int PHASE_BITS = $clog2(PLACES);

  function automatic int widest();
    int bits = 1;
    for (int w = 0; w < WORDS; w++)
      if (int'(WORD_BITS[w]) > bits) bits = int'(WORD_BITS[w]);
    return bits;
  endfunction

  localparam int RING_BITS = widest();

  // ring phase
  logic power_on_reset;

  vote3 #(.WIDTH(1)) power_on_vote (
    .a(power_on_reset_copies[0]), .b(power_on_reset_copies[1]), .c(power_on_reset_copies[2]),
    .y(power_on_reset)
  );

  logic [2:0][PHASE_BITS-1:0] phase_copies;
  logic [2:0]                 shift_copies;
  logic                       phase_repair;

  tmr_counter #(.WIDTH(PHASE_BITS), .MODULO(PLACES), .VOTED_LOOP(1'b0), .WATCH(1'b1)) phase (
    .clk(clk_bunch), .reset(power_on_reset), .enable_copies(shift_copies), .load_copies(3'b000),
    .load_value_copies('0), .count_copies(phase_copies), .last_copies(),
    .repair(phase_repair)
  );

  // copies
  logic [2:0][WORDS-1:0][COEFF_BITS-1:0] selected_copies;
  logic [2:0][RING_BITS-1:0]             read_copies;
  logic [2:0]                            held_copies;
  logic [2:0]                            rewrite_copies;

  lfb_coeff_bank_copy #(.WORDS(WORDS), .WORD_BITS(WORD_BITS), .RING_BITS(RING_BITS), .PHASE_BITS(PHASE_BITS),
                        .COPY(0)) copy_a (
    .clk(clk_bunch), .power_on_reset(power_on_reset_copies[0]), .reset(reset_copies[0]),
    .hold_in(hold_copies[0]), .request(request_copies[0]), .response(response_copies[0]), .bank,
    .selected(selected_copies[0]), .phase(phase_copies[0]), .phase_copies, .read_copies,
    .held_copies, .read(read_copies[0]),
    .held(held_copies[0]), .shift(shift_copies[0]), .rewrite(rewrite_copies[0])
  );
  lfb_coeff_bank_copy #(.WORDS(WORDS), .WORD_BITS(WORD_BITS), .RING_BITS(RING_BITS), .PHASE_BITS(PHASE_BITS),
                        .COPY(1)) copy_b (
    .clk(clk_bunch), .power_on_reset(power_on_reset_copies[1]), .reset(reset_copies[1]),
    .hold_in(hold_copies[1]), .request(request_copies[1]), .response(response_copies[1]), .bank,
    .selected(selected_copies[1]), .phase(phase_copies[1]), .phase_copies, .read_copies,
    .held_copies, .read(read_copies[1]),
    .held(held_copies[1]), .shift(shift_copies[1]), .rewrite(rewrite_copies[1])
  );
  lfb_coeff_bank_copy #(.WORDS(WORDS), .WORD_BITS(WORD_BITS), .RING_BITS(RING_BITS), .PHASE_BITS(PHASE_BITS),
                        .COPY(2)) copy_c (
    .clk(clk_bunch), .power_on_reset(power_on_reset_copies[2]), .reset(reset_copies[2]),
    .hold_in(hold_copies[2]), .request(request_copies[2]), .response(response_copies[2]), .bank,
    .selected(selected_copies[2]), .phase(phase_copies[2]), .phase_copies, .read_copies,
    .held_copies, .read(read_copies[2]),
    .held(held_copies[2]), .shift(shift_copies[2]), .rewrite(rewrite_copies[2])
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

  logic shift_differ;

  assign shift_differ = shift_copies != 3'b000 && shift_copies != 3'b111;

  always_ff @(posedge clk_bunch or posedge power_on_reset) begin
    if (power_on_reset) repair <= 1'b0;
    else                repair <= (|rewrite_copies) | phase_repair | shift_differ;
  end
endmodule

(* keep_hierarchy *)
module lfb_coeff_bank_copy
  import lfb_pkg::*;
#(
  parameter int                    WORDS      = 1,
  parameter logic [WORDS-1:0][7:0] WORD_BITS  = {WORDS{8'(COEFF_BITS)}},
  parameter int                    RING_BITS  = COEFF_BITS,
  parameter int                    PHASE_BITS = 1,
  parameter int                    COPY       = 0
) (
  input  logic                             clk,
  input  logic                             power_on_reset,
  input  logic                             reset,
  input  logic                             hold_in,

  input  coeff_request_t                   request,
  output coeff_response_t                  response,

  input  logic                             bank,
  output logic [WORDS-1:0][COEFF_BITS-1:0] selected,

  input  logic [PHASE_BITS-1:0]            phase,
  input  logic [2:0][PHASE_BITS-1:0]       phase_copies,
  input  logic [2:0][RING_BITS-1:0]        read_copies,
  input  logic [2:0]                       held_copies,
  output logic [RING_BITS-1:0]             read,
  output logic                             held,
  output logic                             shift,
  output logic                             rewrite
);
  localparam int PLACES       = 2 * WORDS;
  localparam int QUIET_CYCLES = PLACES + 16;
  localparam int QUIET_BITS   = $clog2(QUIET_CYCLES + 1);

  // A word read at the head is three shifts on when its write-back is decided
  localparam int REPAIR_FROM = (PLACES - (3 % PLACES)) % PLACES;
  localparam int REPAIR_INTO = (REPAIR_FROM + PLACES - 1) % PLACES;

  function automatic logic [RING_BITS-1:0] mask_of(input logic [PHASE_BITS-1:0] place);
    logic [RING_BITS-1:0] mask = '0;
    for (int w = 0; w < WORDS; w++)
      if (32'(place) >> 1 == w) mask = RING_BITS'((1 << int'(WORD_BITS[w])) - 1);
    return mask;
  endfunction

  // registered reset and hold
  logic       reset_seen;
  logic [1:0] hold_chain;
  logic       stopped;
  logic       blocked;

  // Every copy votes the same three synchronized holds into its own stop
  // register, so the rings stop and start in one cycle even when the hold
  // synchronizers resolve apart. The vote sits before the register, so the
  // stop drives the ring and phase enables straight from a flip-flop.
  always_ff @(posedge clk or posedge power_on_reset) begin
    if (power_on_reset) begin
      reset_seen <= 1'b1;
      hold_chain <= '1;
      stopped    <= 1'b1;
    end else begin
      reset_seen <= reset;
      hold_chain <= {hold_chain[0], hold_in};
      stopped    <= (held_copies[0] & held_copies[1]) | (held_copies[0] & held_copies[2])
                  | (held_copies[1] & held_copies[2]);
    end
  end

  assign held    = hold_chain[1];
  assign shift   = !stopped;
  assign blocked = reset_seen | hold_chain[1] | stopped;

  // ring and cache
  logic [PLACES-1:0][RING_BITS-1:0] ring;
  logic                             host_write, repair, load;
  logic [RING_BITS-1:0]             write_word, repair_word;

  assign load = shift && phase == '0;

  always_ff @(posedge clk or posedge power_on_reset) begin
    if (power_on_reset) begin
      ring <= '0;
    end else if (shift) begin
      for (int place = 0; place < PLACES - 1; place++)
        ring[place] <= ring[place + 1];
      ring[PLACES - 1] <= ring[0];

      if (repair)     ring[REPAIR_INTO] <= repair_word;
      if (host_write) ring[PLACES - 1]  <= write_word;
    end
  end

  // the cache words side by side, for the bank select and the testbenches
  logic [PLACES-1:0][RING_BITS-1:0] cached;

  for (genvar place = 0; place < PLACES; place++) begin : cache
    localparam int BITS = int'(WORD_BITS[place / 2]);

    logic [BITS-1:0] word;

    always_ff @(posedge clk or posedge power_on_reset) begin
      if (power_on_reset) word <= '0;
      else if (load)      word <= ring[place][BITS-1:0];
    end

    assign cached[place] = RING_BITS'(word);
  end

  for (genvar w = 0; w < WORDS; w++) begin : select
    localparam int BITS = int'(WORD_BITS[w]);

    logic [BITS-1:0] chosen;

    assign chosen      = bank ? cached[2 * w + 1][BITS-1:0] : cached[2 * w][BITS-1:0];
    assign selected[w] = COEFF_BITS'(chosen);
  end

  // request port
  logic [1:0]            request_chain;
  logic                  reading, writing, loading, busy;
  logic                  serving;
  logic [PHASE_BITS-1:0] target, served_target;
  logic [RING_BITS-1:0]  served_data;
  logic                  second_load;
  logic                  in_range, pending, withdrawn;

  assign in_range   = 32'(request.word) < WORDS;
  assign target     = PHASE_BITS'({request.word, request.bank});
  assign busy       = reading || writing || loading;
  assign pending    = request_chain[1] != response.toggle && !busy;
  assign withdrawn  = busy && request_chain[1] != serving;
  assign host_write = writing && !blocked && !withdrawn && phase == served_target;
  assign write_word = served_data;

  // sweep: own head, the three heads registered here, vote and write-back
  logic [2:0][PHASE_BITS-1:0] phases_seen;
  logic [PHASE_BITS-1:0]      read_phase, vote_phase, repair_phase;
  logic [2:0][RING_BITS-1:0]  reads_seen;
  logic [2:0]                 shifted;
  logic                       agree;
  logic                       read_match, capture;
  logic [QUIET_BITS-1:0]      quiet_count;
  logic [PHASE_BITS-1:0]      taken_place;
  logic [RING_BITS-1:0]       vote;
  logic                       fresh, repair_due;

  always_ff @(posedge clk) begin
    read        <= ring[0];
    read_phase  <= phase;
    phases_seen <= phase_copies;
    read_match  <= reading && phase == served_target;

    reads_seen  <= read_copies;
    vote_phase  <= read_phase;
    agree       <= phases_seen[0] == phases_seen[1] && phases_seen[1] == phases_seen[2];
    capture     <= read_match;
    shifted     <= {shifted[1:0], shift};

    repair_due   <= agree && vote != reads_seen[COPY];
    repair_word  <= vote;
    repair_phase <= vote_phase;
  end

  assign vote  = (reads_seen[0] & reads_seen[1]) | (reads_seen[0] & reads_seen[2])
               | (reads_seen[1] & reads_seen[2]);
  assign fresh = quiet_count != '0 && repair_phase == taken_place;

  // The write-back lands where the word read three cycles ago now is, which
  // holds only if the ring moved in each of those cycles.
  assign repair  = repair_due && !fresh && !blocked && shift && shifted == 3'b111;
  assign rewrite = repair;

  // The other copies can take a write up to a ring turn later, and until they
  // have the vote is still the old word, so the word that this copy took last
  // is not written back for a ring turn and 16 cycles.
  always_ff @(posedge clk or posedge power_on_reset) begin
    if (power_on_reset) begin
      quiet_count <= '0;
      taken_place <= '0;
    end else if (host_write) begin
      quiet_count <= QUIET_BITS'(QUIET_CYCLES);
      taken_place <= served_target;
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
      loading       <= 1'b0;
      serving       <= 1'b0;
      served_target <= '0;
      served_data   <= '0;
      second_load   <= 1'b0;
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
        served_data   <= request.data[RING_BITS-1:0] & mask_of(target);
      end

      // A copy that is still busy when the next request arrives drops its
      // operation, because two copies have already answered it. It answers
      // with the old toggle so that the new request is seen as pending.
      if (withdrawn || (busy && blocked)) begin
        reading          <= 1'b0;
        writing          <= 1'b0;
        loading          <= 1'b0;
        response.toggle  <= serving;
        response.refused <= 1'b1;
      end else begin
        // A copy that resolved the request a cycle later takes the write a
        // ring turn later, and its first load after that is the second one
        // here, so the done waits for the second load.
        if (host_write) begin
          writing     <= 1'b0;
          loading     <= 1'b1;
          second_load <= 1'b0;
        end

        if (loading && load) begin
          second_load <= 1'b1;
          if (second_load) begin
            loading          <= 1'b0;
            response.toggle  <= serving;
            response.refused <= 1'b0;
          end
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
