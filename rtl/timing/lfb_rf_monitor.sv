// RF presence from edges of rf_ref, three copies
module lfb_rf_monitor (
    input  logic       rf_ref,
    input  logic       clk_control,
    input  logic       control_reset,
    output logic [2:0] rf_lost_copies
);

    import lfb_timing_pkg::*;

    logic [2:0][3:0] silence_copies;

    lfb_rf_monitor_copy copy_a (
        .rf_ref, .clk_control, .control_reset, .silence_copies,
        .silence(silence_copies[0]), .rf_lost(rf_lost_copies[0])
    );
    lfb_rf_monitor_copy copy_b (
        .rf_ref, .clk_control, .control_reset, .silence_copies,
        .silence(silence_copies[1]), .rf_lost(rf_lost_copies[1])
    );
    lfb_rf_monitor_copy copy_c (
        .rf_ref, .clk_control, .control_reset, .silence_copies,
        .silence(silence_copies[2]), .rf_lost(rf_lost_copies[2])
    );

endmodule

(* keep_hierarchy *)
module lfb_rf_monitor_copy (
    input  logic            rf_ref,
    input  logic            clk_control,
    input  logic            control_reset,
    input  logic [2:0][3:0] silence_copies,
    output logic [3:0]      silence,
    output logic            rf_lost
);

    import lfb_timing_pkg::*;

    // A plain toggle flop at 50 MHz would beat against the 50 MHz control
    // clock and can look frozen for long stretches, so the toggle is taken
    // from the top of a divide-by-8 (12.5 MHz, two control cycles per half).
    // The rf_ref domain has no reset, so the divider starts from its init value.
    logic [RF_DIVIDER_BITS-1:0] divider;

    initial divider = '0;

    always_ff @(posedge rf_ref) divider <= divider + 1'b1;

    // sampling and edge detect
    logic [2:0] taps;

    always_ff @(posedge clk_control or posedge control_reset) begin
        if (control_reset) taps <= '0;
        else               taps <= {taps[1:0], divider[RF_DIVIDER_BITS-1]};
    end

    // silence counter, voted loop
    logic [3:0] silence_voted;

    vote3 #(.WIDTH(4)) vote (
        .a(silence_copies[0]), .b(silence_copies[1]), .c(silence_copies[2]), .y(silence_voted)
    );

    always_ff @(posedge clk_control or posedge control_reset) begin
        if (control_reset)
            silence <= '0;
        else if (taps[2] != taps[1])
            silence <= '0;
        else if (silence_voted >= 4'(RF_SILENCE_LIMIT))
            silence <= 4'(RF_SILENCE_LIMIT);
        else
            silence <= silence_voted + 1'b1;
    end

    assign rf_lost = (silence >= 4'(RF_SILENCE_LIMIT));

endmodule
