// ADC-side label counter, fiducial acquisition and ADC FIFO alignment
module lfb_acquire (
    input  logic                                 clk_bunch,
    input  logic                                 bunch_reset,
    input  logic                                 fiducial,
    input  logic [2:0]                           marker_copies,
    input  logic [2:0]                           fifo_flow_copies,
    input  logic [2:0]                           off_rf_copies,
    input  logic [2:0]                           bank_select_copies,
    input  logic [2:0][lfb_pkg::BUCKET_BITS-1:0] fiducial_bucket_copies,
    input  logic                                 dac_bank,
    output lfb_timing_pkg::acquire_state_t [2:0] state_copies
);

    import lfb_timing_pkg::*;

    // capture flop and a settling flop per copy
    logic [2:0] fiducial_synced_copies;

    tmr_sync #(.WIDTH(1)) capture (
        .clk(clk_bunch), .reset(bunch_reset), .d_copies({3{fiducial}}),
        .q_copies(fiducial_synced_copies)
    );

    lfb_acquire_copy copy_a (
        .clk_bunch, .bunch_reset, .fiducial_copies(fiducial_synced_copies), .marker_copies,
        .fifo_flow_copies, .off_rf_copies, .bank_select_copies, .fiducial_bucket_copies, .dac_bank,
        .state_copies, .state(state_copies[0])
    );
    lfb_acquire_copy copy_b (
        .clk_bunch, .bunch_reset, .fiducial_copies(fiducial_synced_copies), .marker_copies,
        .fifo_flow_copies, .off_rf_copies, .bank_select_copies, .fiducial_bucket_copies, .dac_bank,
        .state_copies, .state(state_copies[1])
    );
    lfb_acquire_copy copy_c (
        .clk_bunch, .bunch_reset, .fiducial_copies(fiducial_synced_copies), .marker_copies,
        .fifo_flow_copies, .off_rf_copies, .bank_select_copies, .fiducial_bucket_copies, .dac_bank,
        .state_copies, .state(state_copies[2])
    );

endmodule

(* keep_hierarchy *)
module lfb_acquire_copy (
    input  logic                                 clk_bunch,
    input  logic                                 bunch_reset,
    input  logic [2:0]                           fiducial_copies,
    input  logic [2:0]                           marker_copies,
    input  logic [2:0]                           fifo_flow_copies,
    input  logic [2:0]                           off_rf_copies,
    input  logic [2:0]                           bank_select_copies,
    input  logic [2:0][lfb_pkg::BUCKET_BITS-1:0] fiducial_bucket_copies,
    input  logic                                 dac_bank,
    input  lfb_timing_pkg::acquire_state_t [2:0] state_copies,
    output lfb_timing_pkg::acquire_state_t       state
);

    import lfb_pkg::*;
    import lfb_timing_pkg::*;

    // The bunch fiducial passes capture, settle and this input register, and
    // the marker passes this input register, so the marker delay counted from
    // the capture edge is two more than since_fiducial at the marker.
    localparam logic [9:0] DELTA = 10'(MARKER_DELAY - 2);

    localparam acquire_state_t RESET_STATE = '0;

    function automatic acquire_state_t advance(acquire_state_t s, acquire_inputs_t i);
        acquire_state_t n = s;
        logic at_fiducial;
        logic fiducial_edge;

        at_fiducial   = (s.label.bucket == i.fiducial_plus1);
        fiducial_edge = i.fiducial & ~s.fiducial_last;

        // free-running label, bank taken at the turn boundary
        n.label = label_step(s.label, i.bank_target);
        if (s.startup < 6'(BANK_LOAD_CYCLES)) n.label.bank = i.bank_target;
        if (s.startup != 6'(STARTUP_CYCLES)) n.startup = s.startup + 1'b1;

        // cycles since the bunch-domain fiducial
        n.fiducial_last = i.fiducial;
        if (fiducial_edge)
            n.since_fiducial = '0;
        else if (s.since_fiducial != '1)
            n.since_fiducial = s.since_fiducial + 1'b1;

        // bank of the DAC end, accepted after four equal cycles
        n.dac_bank_last = i.dac_bank;
        if (i.dac_bank != s.dac_bank_last)
            n.dac_bank_age = '0;
        else if (s.dac_bank_age != '1)
            n.dac_bank_age = s.dac_bank_age + 1'b1;
        if (s.dac_bank_age == '1) n.confirmed_bank = s.dac_bank_last;

        n.fiducial_fault = 1'b0;
        n.latency_fault  = 1'b0;
        n.marker_due     = 1'b0;

        case (s.phase)
            ACQUIRE_CLEAR: begin
                n.ready = 1'b0;
                n.turns = '0;
                if (s.startup == 6'(STARTUP_CYCLES)) begin
                    n.count = s.count + 1'b1;
                    if (s.count == 6'(FIFO_CLEAR_CYCLES - 1)) begin
                        n.phase = ACQUIRE_SEARCH;
                        n.count = '0;
                    end
                end
            end
            ACQUIRE_SEARCH: begin
                if (i.marker) begin
                    n.label.bucket = i.fiducial_plus2;
                    n.count        = '0;
                    if (s.since_fiducial < DELTA) begin
                        n.phase = ACQUIRE_HOLD;
                        n.count = 6'(DELTA - s.since_fiducial - 1'b1);
                    end else if (s.since_fiducial > DELTA) begin
                        n.phase = ACQUIRE_CLEAR;
                    end else begin
                        n.phase = ACQUIRE_CONFIRM;
                        n.turns = '0;
                    end
                end
            end
            ACQUIRE_HOLD: begin
                if (s.count == '0) n.phase = ACQUIRE_SEARCH;
                else               n.count = s.count - 1'b1;
            end
            ACQUIRE_CONFIRM, ACQUIRE_TRACK: begin
                // A marker one cycle off with a changed delay is a FIFO latency
                // change, so a missing marker is declared only after a grace
                // period in which a late one could still arrive.
                n.marker_due = 1'b0;
                if (i.marker && s.since_fiducial != DELTA) begin
                    n.phase         = ACQUIRE_CLEAR;
                    n.count         = '0;
                    n.ready         = 1'b0;
                    n.turns         = '0;
                    n.latency_fault = (s.phase == ACQUIRE_TRACK);
                end else if (i.marker && !at_fiducial) begin
                    n.phase          = ACQUIRE_SEARCH;
                    n.ready          = 1'b0;
                    n.turns          = '0;
                    n.fiducial_fault = (s.phase == ACQUIRE_TRACK);
                end else if (i.marker && s.phase == ACQUIRE_CONFIRM) begin
                    n.turns = s.turns + 1'b1;
                    if (s.turns == 5'(ACQUIRE_TURNS - 1)) begin
                        n.phase = ACQUIRE_TRACK;
                        n.turns = '0;
                    end
                end else if (i.marker) begin
                    if (!s.ready) n.turns = s.turns + 1'b1;
                    if (s.turns == 5'(READY_TURNS - 1)) n.ready = 1'b1;
                end else if (at_fiducial) begin
                    n.marker_due = 1'b1;
                    n.count      = '0;
                end else if (s.marker_due) begin
                    n.marker_due = 1'b1;
                    n.count      = s.count + 1'b1;
                    if (s.count == 6'(MARKER_GRACE - 1)) begin
                        n.phase          = ACQUIRE_SEARCH;
                        n.marker_due     = 1'b0;
                        n.ready          = 1'b0;
                        n.turns          = '0;
                        n.fiducial_fault = (s.phase == ACQUIRE_TRACK);
                    end
                end
                if (s.phase == ACQUIRE_TRACK && i.fifo_flow) begin
                    n.phase = ACQUIRE_CLEAR;
                    n.count = '0;
                    n.ready = 1'b0;
                    n.turns = '0;
                end
            end
            default: n = RESET_STATE;
        endcase

        // no acquisition while the reference is off the RF
        if (i.off_rf) begin
            n.phase      = ACQUIRE_CLEAR;
            n.marker_due = 1'b0;
            n.count = '0;
            n.ready = 1'b0;
            n.turns = '0;
        end

        return n;
    endfunction

    // inputs registered per copy and voted
    logic [2:0]            fiducial_seen;
    logic [2:0]            marker_seen;
    logic [2:0]            flow_seen;
    logic [2:0]            off_rf_seen;
    logic [2:0]            bank_seen;
    logic [2:0][BUCKET_BITS-1:0] bucket_seen;
    logic                  dac_bank_seen;
    acquire_state_t [2:0]  state_seen;

    always_ff @(posedge clk_bunch or posedge bunch_reset) begin
        if (bunch_reset) begin
            fiducial_seen <= '0;
            marker_seen   <= '0;
            flow_seen     <= '0;
            off_rf_seen <= '1;
            bank_seen     <= '0;
            bucket_seen   <= '0;
            dac_bank_seen <= 1'b0;
            state_seen    <= {3{RESET_STATE}};
        end else begin
            fiducial_seen <= fiducial_copies;
            marker_seen   <= marker_copies;
            flow_seen     <= fifo_flow_copies;
            off_rf_seen <= off_rf_copies;
            bank_seen     <= bank_select_copies;
            bucket_seen   <= fiducial_bucket_copies;
            dac_bank_seen <= dac_bank;
            state_seen    <= state_copies;
        end
    end

    logic [4:0]             flags;
    logic [BUCKET_BITS-1:0] fiducial_bucket;
    acquire_inputs_t inputs;
    acquire_inputs_t inputs_last;
    acquire_state_t  state_voted;

    vote3 #(.WIDTH(5)) vote_flags (
        .a({fiducial_seen[0], marker_seen[0], flow_seen[0], off_rf_seen[0], bank_seen[0]}),
        .b({fiducial_seen[1], marker_seen[1], flow_seen[1], off_rf_seen[1], bank_seen[1]}),
        .c({fiducial_seen[2], marker_seen[2], flow_seen[2], off_rf_seen[2], bank_seen[2]}),
        .y(flags)
    );
    vote3 #(.WIDTH(BUCKET_BITS)) vote_config (
        .a(bucket_seen[0]), .b(bucket_seen[1]),
        .c(bucket_seen[2]), .y(fiducial_bucket)
    );
    vote3 #(.WIDTH($bits(acquire_state_t))) vote_state (
        .a(state_seen[0]), .b(state_seen[1]), .c(state_seen[2]), .y(state_voted)
    );

    always_comb begin
        inputs.fiducial       = flags[4];
        inputs.marker         = flags[3];
        inputs.fifo_flow      = flags[2];
        inputs.off_rf         = flags[1];
        inputs.bank_target    = flags[0];
        inputs.dac_bank       = dac_bank_seen;
        inputs.fiducial_plus1 = bucket_add(fiducial_bucket, 2'd1);
        inputs.fiducial_plus2 = bucket_add(fiducial_bucket, 2'd2);
    end

    // advance the registered vote by the two cycles it lags
    always_ff @(posedge clk_bunch or posedge bunch_reset) begin
        if (bunch_reset) inputs_last <= '0;
        else             inputs_last <= inputs;
    end

    // The label drives the front-end table address, so the state has a
    // synchronous reset.
    always_ff @(posedge clk_bunch) begin
        if (bunch_reset) state <= RESET_STATE;
        else             state <= advance(advance(state_voted, inputs_last), inputs);
    end

endmodule
