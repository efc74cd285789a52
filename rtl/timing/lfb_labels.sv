// Label that trails another triplicated label by a fixed or trimmed lag
module lfb_label_follower (
    input  logic                                  clk_bunch,
    input  logic                                  bunch_reset,
    input  lfb_pkg::label_t [2:0]                 upstream_copies,
    input  logic [2:0][lfb_pkg::BUCKET_BITS-1:0]  lag_copies,
    output lfb_pkg::label_t [2:0]                 label_copies
);

    import lfb_timing_pkg::*;

    follower_state_t [2:0] state_copies;

    lfb_label_follower_copy copy_a (
        .clk_bunch, .bunch_reset, .upstream_copies, .lag_copies, .state_copies,
        .state(state_copies[0])
    );
    lfb_label_follower_copy copy_b (
        .clk_bunch, .bunch_reset, .upstream_copies, .lag_copies, .state_copies,
        .state(state_copies[1])
    );
    lfb_label_follower_copy copy_c (
        .clk_bunch, .bunch_reset, .upstream_copies, .lag_copies, .state_copies,
        .state(state_copies[2])
    );

    for (genvar i = 0; i < 3; i++) begin : outputs
        assign label_copies[i] = state_copies[i].label;
    end

endmodule

(* keep_hierarchy *)
module lfb_label_follower_copy (
    input  logic                                  clk_bunch,
    input  logic                                  bunch_reset,
    input  lfb_pkg::label_t [2:0]                 upstream_copies,
    input  logic [2:0][lfb_pkg::BUCKET_BITS-1:0]  lag_copies,
    input  lfb_timing_pkg::follower_state_t [2:0] state_copies,
    output lfb_timing_pkg::follower_state_t       state
);

    import lfb_pkg::*;
    import lfb_timing_pkg::*;

    // Bank is loaded from upstream for this many cycles after a reset, until
    // the first turn boundary can carry it.
    localparam logic [3:0] FOLLOWER_STARTUP = 4'd12;

    function automatic follower_state_t advance(follower_state_t s, logic upstream_bank);
        follower_state_t n = s;
        n.label = label_step(s.label, upstream_bank);
        if (s.startup != FOLLOWER_STARTUP) begin
            n.label.bank = upstream_bank;
            n.startup    = s.startup + 1'b1;
        end
        return n;
    endfunction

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

    label_t               upstream;
    logic [BUCKET_BITS-1:0] lag_voted;
    logic [BUCKET_BITS-1:0] lag;
    follower_state_t      state_voted;
    follower_state_t      base;

    vote3 #(.WIDTH($bits(label_t))) vote_upstream (
        .a(upstream_seen[0]), .b(upstream_seen[1]), .c(upstream_seen[2]), .y(upstream)
    );
    vote3 #(.WIDTH(BUCKET_BITS)) vote_lag (
        .a(lag_seen[0]), .b(lag_seen[1]), .c(lag_seen[2]), .y(lag_voted)
    );
    vote3 #(.WIDTH($bits(follower_state_t))) vote_state (
        .a(state_seen[0]), .b(state_seen[1]), .c(state_seen[2]), .y(state_voted)
    );

    // The bank taken at a turn boundary is that of the upstream label two
    // cycles earlier, which is already in the new turn for any lag of two or more.
    always_comb begin
        if (lag_voted < BUCKET_BITS'(COARSE_TRIM_MIN))
            lag = BUCKET_BITS'(COARSE_TRIM_MIN);
        else if (lag_voted > BUCKET_BITS'(COARSE_TRIM_MAX))
            lag = BUCKET_BITS'(COARSE_TRIM_MAX);
        else
            lag = lag_voted;

        base            = state_voted;
        base.label      = label_back(upstream, lag);
        base.label.bank = state_voted.label.bank;
    end

    // The label drives block RAM addresses and write enables, so its reset is
    // synchronous.
    always_ff @(posedge clk_bunch) begin
        if (bunch_reset) state <= '0;
        else             state <= advance(advance(base, upstream.bank), upstream.bank);
    end

endmodule
