// DAC end: fine trim, mute, the fifteen output gearboxes and the interlocks.
// The trimmed samples are registered once and then pass only the mute vote
// on their way into the ODDRX2F data inputs, so a single upset register can
// never put a sample on the pins while the three mute copies say mute. The
// gearbox resynchronization runs on request, which the timing unit makes after
// every bunch reset: it stops the gearbox edge clock, resets the ODDRX2F and
// a replica divider, restarts the edge clock, and checks the replica against
// the bunch clock. A replica that restarted on the wrong edge sends the
// sequence round again with the release moved by half a bunch cycle. The
// bunch clock divider is never reset because it is the RF PLL's feedback.
module lfb_dac
    import lfb_pkg::*;
(
    input  logic                             clk_bunch,
    input  logic                             bunch_reset,
    input  logic                             clk_edge_gearbox,
    input  logic                             clk_replica,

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
        .clk(clk_bunch), .clk_replica, .reset(bunch_reset), .step_copies,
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
    input  logic            reset,
    input  logic [2:0][4:0] step_copies,
    output logic [2:0]      running_copies,
    output logic [2:0]      stop_copies,
    output logic [2:0]      reset_copies,
    output logic [2:0]      retry_copies
);

    logic [2:0] late_copies;

    lfb_gearbox_step_copy copy_a (
        .clk, .clk_replica, .reset, .step(step_copies[0]), .late_copies,
        .running(running_copies[0]), .stop(stop_copies[0]), .gearbox_reset(reset_copies[0]),
        .late(late_copies[0]), .retry(retry_copies[0])
    );
    lfb_gearbox_step_copy copy_b (
        .clk, .clk_replica, .reset, .step(step_copies[1]), .late_copies,
        .running(running_copies[1]), .stop(stop_copies[1]), .gearbox_reset(reset_copies[1]),
        .late(late_copies[1]), .retry(retry_copies[1])
    );
    lfb_gearbox_step_copy copy_c (
        .clk, .clk_replica, .reset, .step(step_copies[2]), .late_copies,
        .running(running_copies[2]), .stop(stop_copies[2]), .gearbox_reset(reset_copies[2]),
        .late(late_copies[2]), .retry(retry_copies[2])
    );

endmodule

// One copy of the step decode, the release edge and the replica check. The
// stop is released on the bunch-clock edge that ends step 20, or half a cycle
// later when late is set. The replica check compares a toggle of the bunch
// clock, sampled by the replica and brought back, with the toggle itself: they
// agree when the replica's rising edges fall on the bunch clock's.
(* keep_hierarchy *)
module lfb_gearbox_step_copy (
    input  logic       clk,
    input  logic       clk_replica,
    input  logic       reset,
    input  logic [4:0] step,
    input  logic [2:0] late_copies,
    output logic       running,
    output logic       stop,
    output logic       gearbox_reset,
    output logic       late,
    output logic       retry
);

    // Step decode
    logic stop_early;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            running       <= 1'b0;
            stop_early    <= 1'b0;
            gearbox_reset <= 1'b0;
        end else begin
            running       <= step != '0;
            stop_early    <= step >= 5'd1 && step <= 5'd19;
            gearbox_reset <= step >= 5'd4 && step <= 5'd11;
        end
    end

    // Late release, half a cycle after the early one
    logic stop_late;

    always_ff @(negedge clk or posedge reset) begin
        if (reset) stop_late <= 1'b0;
        else       stop_late <= stop_early & late;
    end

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

    // Release edge, scrubbed from the vote and flipped on every retry
    always_ff @(posedge clk or posedge reset) begin
        if (reset) late <= 1'b0;
        else       late <= ((late_copies[0] & late_copies[1]) | (late_copies[0] & late_copies[2]) |
                            (late_copies[1] & late_copies[2])) ^ retry;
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
