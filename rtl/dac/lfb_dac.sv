// DAC end: fine trim, mute, the fifteen output gearboxes and the interlocks.
// The trimmed samples are registered once and then pass only the mute vote
// on their way into the ODDRX2F data inputs, so a single upset register can
// never put a sample on the pins while the three mute copies say mute. The
// gearbox resynchronization runs on request, which the timing unit makes after
// every bunch reset: it stops the gearbox edge clock, resets the ODDRX2F and
// a replica divider, restarts the edge clock, and checks the replica against
// the bunch clock. A replica that restarted on the wrong edge sends the
// sequence round again with the next of four releases. The bunch clock
// divider is never reset because it is the RF PLL's feedback.
module lfb_dac
    import lfb_pkg::*;
(
    input  logic                             clk_bunch,
    input  logic                             bunch_reset,
    input  logic                             clk_edge_gearbox,
    input  logic                             clk_replica,
    input  logic                             clk_release,

    input  logic [PHASES-1:0][DAC_BITS-1:0]  samples,
    input  logic                             samples_bank,
    input  logic [2:0][1:0]                  fine_trim_copies,
    input  logic [2:0]                       mute_copies,
    input  logic [2:0]                       resync_copies,

    input  logic [1:0]                       interlock_n,
    output logic [2:0]                       interlock_copies,
    output logic                             output_bank,
    output logic                             edge_stop,
    output logic                             gearbox_reset,
    output logic [2:0]                       gearbox_ready_copies,

    output logic                             dac_clk,
    output logic [DAC_BITS-1:0]              dac_data,
    output logic                             amp_enable
);

    // Fine trim, out[n] = s[n - d]
    // The trim comes from the control domain. Its two bits may resolve a
    // cycle apart, which only happens while the unit is muted, because a trim
    // write is refused while it is armed.
    logic [2:0][1:0]                  fine_trim_seen;
    logic [1:0]                       fine_trim;
    logic [PHASES-1:0][DAC_BITS-1:0]  previous;
    logic [PHASES-1:0][DAC_BITS-1:0]  trimmed;
    logic [2*PHASES-1:0][DAC_BITS-1:0] window;

    tmr_sync #(.WIDTH(2), .STAGES(2)) fine_trim_sync (
        .clk(clk_bunch), .reset(bunch_reset), .d_copies(fine_trim_copies), .q_copies(fine_trim_seen)
    );

    vote3 #(.WIDTH(2)) vote_trim (
        .a(fine_trim_seen[0]), .b(fine_trim_seen[1]), .c(fine_trim_seen[2]), .y(fine_trim)
    );

    assign window = {samples, previous};

    always_ff @(posedge clk_bunch) begin
        previous <= samples;
        for (int k = 0; k < PHASES; k++) trimmed[k] <= window[PHASES + k - int'(fine_trim)];
        output_bank <= samples_bank;
    end

    // Gearbox sequence, counted in three copies
    logic [2:0][4:0] step_copies;
    logic [2:0]      counting_copies;
    logic [2:0]      start_copies;
    logic [2:0]      running_copies;
    logic [2:0]      stop_copies;
    logic [2:0]      reset_copies;
    logic [2:0]      retry_copies;
    logic [2:0]      load_copies;

    for (genvar copy = 0; copy < 3; copy++) begin : sequence_decode
        assign counting_copies[copy]      = step_copies[copy] != '0;
        assign start_copies[copy]         = resync_copies[copy] & ~counting_copies[copy];
        assign load_copies[copy]          = start_copies[copy] | retry_copies[copy];
        assign gearbox_ready_copies[copy] = ~running_copies[copy];
    end

    // Idle after a reset until the first request, back to step 1 on a retry
    tmr_counter #(.WIDTH(5), .MODULO(GEARBOX_SEQUENCE)) gearbox_sequence (
        .clk(clk_bunch), .reset(bunch_reset),
        .enable_copies(counting_copies), .load_copies,
        .load_value_copies({3{5'd1}}), .count_copies(step_copies), .last_copies(), .repair()
    );

    // Each copy's decode is registered before the vote. The edge-clock stop and
    // the gearbox reset are a clock enable and an asynchronous reset, and a
    // decode of a counting register can pass through a wrong value when several
    // bits change. A majority of flip-flops that change together cannot.
    lfb_gearbox_steps steps (
        .clk(clk_bunch), .clk_replica, .clk_release, .reset(bunch_reset), .step_copies,
        .running_copies, .stop_copies, .reset_copies, .retry_copies
    );

    vote3 #(.WIDTH(1)) vote_stop (
        .a(stop_copies[0]), .b(stop_copies[1]), .c(stop_copies[2]), .y(edge_stop)
    );
    vote3 #(.WIDTH(1)) vote_reset (
        .a(reset_copies[0]), .b(reset_copies[1]), .c(reset_copies[2]), .y(gearbox_reset)
    );

    // Mute vote straight in front of the pins
    logic [2:0] silent_copies;
    logic       silent;

    assign silent_copies = mute_copies | running_copies;
    assign silent        = (silent_copies[0] & silent_copies[1]) |
                           (silent_copies[0] & silent_copies[2]) |
                           (silent_copies[1] & silent_copies[2]);
    assign amp_enable    = ~silent;

    logic [PHASES-1:0][DAC_BITS-1:0] pin_samples;

    always_comb begin
        for (int k = 0; k < PHASES; k++) pin_samples[k] = silent ? '0 : trimmed[k];
    end

    // Output gearboxes, bits 10:0 and the clock in bank 3, bits 13:11 in bank 2
    ODDRX2F clock_gearbox (
        .SCLK(clk_bunch), .ECLK(clk_edge_gearbox), .RST(gearbox_reset),
        .D0(1'b1), .D1(1'b0), .D2(1'b1), .D3(1'b0), .Q(dac_clk)
    );

    for (genvar i = 0; i < DAC_BITS; i++) begin : data_gearbox
        ODDRX2F gearbox (
            .SCLK(clk_bunch), .ECLK(clk_edge_gearbox), .RST(gearbox_reset),
            .D0(pin_samples[0][i]), .D1(pin_samples[1][i]), .D2(pin_samples[2][i]),
            .D3(pin_samples[3][i]), .Q(dac_data[i])
        );
    end

    // Interlocks, one synchronizer per copy
    logic [2:0][1:0] interlock_seen;

    // The synchronizer resets to the inactive level, so a bunch reset does not
    // latch a false interlock cause.
    tmr_sync #(.WIDTH(2), .STAGES(2), .RESET_VALUE(2'b11)) interlock_sync (
        .clk(clk_bunch), .reset(bunch_reset), .d_copies({3{interlock_n}}),
        .q_copies(interlock_seen)
    );

    for (genvar copy = 0; copy < 3; copy++) begin : interlock_decode
        assign interlock_copies[copy] = ~&interlock_seen[copy];
    end

endmodule

// Registered decode of the gearbox sequence, one copy per band
module lfb_gearbox_steps (
    input  logic            clk,
    input  logic            clk_replica,
    input  logic            clk_release,
    input  logic            reset,
    input  logic [2:0][4:0] step_copies,
    output logic [2:0]      running_copies,
    output logic [2:0]      stop_copies,
    output logic [2:0]      reset_copies,
    output logic [2:0]      retry_copies
);

    logic [2:0][1:0] attempt_copies;
    logic [2:0]      phase_copies;

    lfb_gearbox_step_copy copy_a (
        .clk, .clk_replica, .clk_release, .reset, .step(step_copies[0]), .attempt_copies,
        .phase_copies, .running(running_copies[0]), .stop(stop_copies[0]),
        .gearbox_reset(reset_copies[0]), .attempt(attempt_copies[0]), .phase(phase_copies[0]),
        .retry(retry_copies[0])
    );
    lfb_gearbox_step_copy copy_b (
        .clk, .clk_replica, .clk_release, .reset, .step(step_copies[1]), .attempt_copies,
        .phase_copies, .running(running_copies[1]), .stop(stop_copies[1]),
        .gearbox_reset(reset_copies[1]), .attempt(attempt_copies[1]), .phase(phase_copies[1]),
        .retry(retry_copies[1])
    );
    lfb_gearbox_step_copy copy_c (
        .clk, .clk_replica, .clk_release, .reset, .step(step_copies[2]), .attempt_copies,
        .phase_copies, .running(running_copies[2]), .stop(stop_copies[2]),
        .gearbox_reset(reset_copies[2]), .attempt(attempt_copies[2]), .phase(phase_copies[2]),
        .retry(retry_copies[2])
    );

endmodule

// One copy of the step decode, the release and the replica check.
//
// The release is made in the release clock domain, 200 MHz from the RF PLL
// like the edge clock. A free-running divide-by-two of that clock, phase,
// marks every other release-clock edge. The stop falls on the first rising
// release-clock edge, after the request has ended, on which phase equals
// the attempt's target bit, or half a release-clock cycle later through the
// falling-edge flip-flop when the attempt's second bit is set. So the two
// releases of one kind come from one flip-flop, one edge-clock period apart
// by construction, and reach the buffer at the same phase of its sampling
// edge whatever their path delay; the two kinds are half a period apart, so
// an arrival inside the sampling window for one kind is clear of it for the
// other. A retry steps the attempt through all four. The replica check
// compares a toggle of the bunch clock, sampled by the replica and brought
// back, with the toggle itself: they agree when the replica's rising edges
// fall on the bunch clock's.
(* keep_hierarchy *)
module lfb_gearbox_step_copy (
    input  logic            clk,
    input  logic            clk_replica,
    input  logic            clk_release,
    input  logic            reset,
    input  logic [4:0]      step,
    input  logic [2:0][1:0] attempt_copies,
    input  logic [2:0]      phase_copies,
    output logic            running,
    output logic            stop,
    output logic            gearbox_reset,
    output logic [1:0]      attempt,
    output logic            phase,
    output logic            retry
);

    // Step decode. The stop is requested over steps 2 to 18 and reaches the
    // buffer within three release-clock cycles, before the gearbox reset of
    // steps 7 to 14.
    logic stop_request;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            running       <= 1'b0;
            stop_request  <= 1'b0;
            gearbox_reset <= 1'b0;
        end else begin
            running       <= step != '0;
            stop_request  <= step >= 5'd1 && step <= 5'd17;
            gearbox_reset <= step >= 5'd6 && step <= 5'd13;
        end
    end

    // The release domain has no reset: its flip-flops start from their
    // configuration values and follow the bunch domain within three cycles.
    //
    // Request and attempt into the release domain. Which release-clock edge
    // first sees the end of the request does not matter, because the release
    // waits for the target phase. The attempt changes only at step 28, while
    // no request is pending.
    logic [1:0][2:0] release_chain = '0;
    logic            request_seen;
    logic            target;
    logic            falling;

    always_ff @(posedge clk_release) release_chain <= {release_chain[0], attempt, stop_request};

    assign {falling, target, request_seen} = release_chain[1];

    // Divide-by-two of the release clock, rebuilt from the vote of the three
    // copies on every edge so that they run in step and an upset lasts one
    // cycle
    logic phase_state = 1'b0;

    always_ff @(posedge clk_release)
        phase_state <= ~((phase_copies[0] & phase_copies[1]) | (phase_copies[0] & phase_copies[2]) |
                         (phase_copies[1] & phase_copies[2]));

    assign phase = phase_state;

    // Release
    logic stop_early = 1'b0;
    logic stop_late  = 1'b0;

    always_ff @(posedge clk_release) stop_early <= request_seen | (stop_early & (phase != target));

    always_ff @(negedge clk_release) stop_late <= stop_early & falling;

    // Both inputs are flip-flops and only one changes at a time, so the OR
    // holds high across the early fall and falls once.
    assign stop = stop_early | stop_late;

    // Replica check
    logic toggle;
    logic toggle_replica;
    logic toggle_back;
    logic wrong_edge;

    logic toggle_delayed;
    logic toggle_replica_delayed;

    // When the replica is in phase, both paths launch and capture on edges
    // that nominally coincide, so their shortest delay must exceed the skew
    // between the two clocks. Three kept LUTs on each path give that margin,
    // and half a bunch period still bounds the longest (specification, Clock
    // crossings).
    lfb_delay_line toggle_line (.in(toggle), .out(toggle_delayed));
    lfb_delay_line replica_line (.in(toggle_replica), .out(toggle_replica_delayed));

    always_ff @(posedge clk_replica) toggle_replica <= toggle_delayed;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            toggle      <= 1'b0;
            toggle_back <= 1'b0;
            wrong_edge  <= 1'b0;
        end else begin
            toggle      <= ~toggle;
            toggle_back <= toggle_replica_delayed;
            wrong_edge  <= toggle_back ^ toggle;
        end
    end

    assign retry = step == 5'd28 && wrong_edge;

    // Attempt: bit 0 the target phase, bit 1 the falling-edge release.
    // Scrubbed from the vote and stepped on every retry.
    logic [1:0] attempt_voted;

    assign attempt_voted = (attempt_copies[0] & attempt_copies[1]) | (attempt_copies[0] & attempt_copies[2]) |
                           (attempt_copies[1] & attempt_copies[2]);

    always_ff @(posedge clk or posedge reset) begin
        if (reset) attempt <= '0;
        else       attempt <= attempt_voted + {1'b0, retry};
    end

endmodule

// Buffer chain of kept LUT4s
module lfb_delay_line #(
    parameter int STAGES = 3
) (
    input  logic in,
    output logic out
);

    logic [STAGES:0] stage;

    assign stage[0] = in;
    assign out      = stage[STAGES];

    for (genvar i = 0; i < STAGES; i++) begin : buffer
        (* keep *)
        LUT4 #(.INIT(16'hAAAA)) lut (.A(stage[i]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(stage[i + 1]));
    end

endmodule
