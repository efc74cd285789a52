// Label that trails another triplicated label by a fixed or trimmed lag
module lfb_label_follower (
    input  logic                                  clk_bunch,
    input  logic [2:0]                            bunch_reset_copies,
    input  lfb_pkg::label_t [2:0]                 upstream_copies,
    input  logic [2:0][lfb_pkg::BUCKET_BITS-1:0]  lag_copies,
    output lfb_pkg::label_t [2:0]                 label_copies,
    output logic                                  repair
);

    import lfb_timing_pkg::*;

    follower_state_t [2:0] state_copies;

    lfb_label_follower_copy #(.WATCH(1'b1)) copy_a (
        .clk_bunch, .bunch_reset(bunch_reset_copies[0]), .upstream_copies, .lag_copies,
        .state_copies, .state(state_copies[0]), .repair
    );
    lfb_label_follower_copy copy_b (
        .clk_bunch, .bunch_reset(bunch_reset_copies[1]), .upstream_copies, .lag_copies,
        .state_copies, .state(state_copies[1]), .repair()
    );
    lfb_label_follower_copy copy_c (
        .clk_bunch, .bunch_reset(bunch_reset_copies[2]), .upstream_copies, .lag_copies,
        .state_copies, .state(state_copies[2]), .repair()
    );

    for (genvar i = 0; i < 3; i++) begin : outputs
        assign label_copies[i] = state_copies[i].label;
    end

endmodule

(* keep_hierarchy *)
module lfb_label_follower_copy #(
    parameter bit WATCH = 1'b0
) (
    input  logic                                  clk_bunch,
    input  logic                                  bunch_reset,
    input  lfb_pkg::label_t [2:0]                 upstream_copies,
    input  logic [2:0][lfb_pkg::BUCKET_BITS-1:0]  lag_copies,
    input  lfb_timing_pkg::follower_state_t [2:0] state_copies,
    output lfb_timing_pkg::follower_state_t       state,
    output logic                                  repair
);

    import lfb_pkg::*;
    import lfb_timing_pkg::*;

    // Bank is loaded from upstream for this many cycles after a reset, until
    // the first turn boundary can carry it.
    localparam logic [3:0] FOLLOWER_STARTUP = 4'd12;

    // everything registered per copy
    label_t          [2:0]                  upstream_seen;
    logic            [2:0][BUCKET_BITS-1:0] lag_seen;
    follower_state_t [2:0]                  state_seen;

    always_ff @(posedge clk_bunch or posedge bunch_reset) begin
        if (bunch_reset) begin
            upstream_seen <= '0;
            lag_seen      <= {3{BUCKET_BITS'(COARSE_TRIM_MIN)}};
            state_seen    <= '0;
        end else begin
            upstream_seen <= upstream_copies;
            lag_seen      <= lag_copies;
            state_seen    <= state_copies;
        end
    end

    label_t                 upstream;
    logic [BUCKET_BITS-1:0] lag_voted;
    follower_state_t        state_voted;

    vote3 #(.WIDTH($bits(label_t))) vote_upstream (
        .a(upstream_seen[0]), .b(upstream_seen[1]), .c(upstream_seen[2]), .y(upstream)
    );
    vote3 #(.WIDTH(BUCKET_BITS)) vote_lag (
        .a(lag_seen[0]), .b(lag_seen[1]), .c(lag_seen[2]), .y(lag_voted)
    );
    vote3 #(.WIDTH($bits(follower_state_t))) vote_state (
        .a(state_seen[0]), .b(state_seen[1]), .c(state_seen[2]), .y(state_voted)
    );

    // Bucket and turn are rebuilt from upstream every cycle, so only the bank
    // and the startup count are reloaded from the vote.
    if (WATCH) begin : watched
        logic [2:0][4:0] reloaded_seen;

        for (genvar i = 0; i < 3; i++) begin : reloaded
            assign reloaded_seen[i] = {state_seen[i].label.bank, state_seen[i].startup};
        end

        tmr_disagree #(.WIDTH(5)) watch (.copies(reloaded_seen), .differ(repair));
    end else begin : unwatched
        assign repair = 1'b0;
    end

    // Bucket and turn in three registered steps. The label is the upstream label of
    // FOLLOWER_STAGES cycles ago moved back by (lag - FOLLOWER_STAGES), which is
    // static while the lag is, so one subtraction and one wrap per cycle remain.
    localparam int FOLLOWER_STAGES = 4;

    logic [BUCKET_BITS-1:0]         upstream_bucket;
    logic [TURN_BITS-1:0]           upstream_turn;
    logic signed [BUCKET_BITS+1:0]  offset;
    logic signed [BUCKET_BITS+1:0]  difference;
    logic [TURN_BITS-1:0]           difference_turn;

    always_ff @(posedge clk_bunch) begin
        if (bunch_reset) begin
            upstream_bucket <= '0;
            upstream_turn   <= '0;
            offset          <= '0;
            difference      <= '0;
            difference_turn <= '0;
        end else begin
            upstream_bucket <= upstream.bucket;
            upstream_turn   <= upstream.turn;
            if (lag_voted < BUCKET_BITS'(COARSE_TRIM_MIN))
                offset <= (BUCKET_BITS + 2)'(COARSE_TRIM_MIN - FOLLOWER_STAGES);
            else if (lag_voted > BUCKET_BITS'(COARSE_TRIM_MAX))
                offset <= (BUCKET_BITS + 2)'(COARSE_TRIM_MAX - FOLLOWER_STAGES);
            else
                offset <= signed'({2'b00, lag_voted}) - (BUCKET_BITS + 2)'(FOLLOWER_STAGES);
            difference      <= signed'({2'b00, upstream_bucket}) - offset;
            difference_turn <= upstream_turn;
        end
    end

    label_t next_label;
    logic   near_wrap;

    always_comb begin
        next_label.bank = state_voted.label.bank;
        if (difference < 0) begin
            next_label.bucket = BUCKET_BITS'(difference + (BUCKET_BITS + 2)'(BUCKETS));
            next_label.turn   = difference_turn - 1'b1;
        end else if (difference >= (BUCKET_BITS + 2)'(BUCKETS)) begin
            next_label.bucket = BUCKET_BITS'(difference - (BUCKET_BITS + 2)'(BUCKETS));
            next_label.turn   = difference_turn + 1'b1;
        end else begin
            next_label.bucket = BUCKET_BITS'(difference);
            next_label.turn   = difference_turn;
        end

        // The bank is taken from the upstream label when the new label or the one
        // before it starts a turn (the own vote trails by two cycles). The voted
        // upstream label is then in the same turn as the new label for any lag from 2 to 999.
        near_wrap = difference == 0 || difference == 1
                    || difference == (BUCKET_BITS + 2)'(BUCKETS)
                    || difference == (BUCKET_BITS + 2)'(BUCKETS + 1);
        if (near_wrap || state_voted.startup != FOLLOWER_STARTUP)
            next_label.bank = upstream.bank;
    end

    // The label drives block RAM addresses and write enables, so its reset is
    // synchronous.
    always_ff @(posedge clk_bunch) begin
        if (bunch_reset) begin
            state <= '0;
        end else begin
            state.label   <= next_label;
            state.startup <= state_voted.startup >= FOLLOWER_STARTUP - 4'd2
                             ? FOLLOWER_STARTUP : state_voted.startup + 4'd2;
        end
    end

endmodule
