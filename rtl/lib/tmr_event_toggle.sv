// Event toggles in the source clock, one copy per band, for a crossing into clk_control
module tmr_event_toggle #(
    parameter int EVENTS = 1
) (
    input  logic                   clk,
    input  logic                   reset,
    input  logic [EVENTS-1:0]      events,
    output logic [2:0][EVENTS-1:0] toggle_copies
);

    // An event flips the toggles only after two quiet cycles, so two flips are
    // at least three source cycles apart (24 ns at 125 MHz) and a 50 MHz
    // synchronizer sees every one of them. Events closer than that merge.
    logic [EVENTS-1:0] last;
    logic [EVENTS-1:0] earlier;
    logic [EVENTS-1:0] flip;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            last   <= '0;
            earlier <= '0;
        end else begin
            last   <= events;
            earlier <= last;
        end
    end

    assign flip = events & ~last & ~earlier;

    tmr_event_toggle_copy #(.EVENTS(EVENTS)) copy_a (
        .clk, .reset, .flip, .toggle(toggle_copies[0])
    );
    tmr_event_toggle_copy #(.EVENTS(EVENTS)) copy_b (
        .clk, .reset, .flip, .toggle(toggle_copies[1])
    );
    tmr_event_toggle_copy #(.EVENTS(EVENTS)) copy_c (
        .clk, .reset, .flip, .toggle(toggle_copies[2])
    );

endmodule

(* keep_hierarchy *)
module tmr_event_toggle_copy #(
    parameter int EVENTS = 1
) (
    input  logic              clk,
    input  logic              reset,
    input  logic [EVENTS-1:0] flip,
    output logic [EVENTS-1:0] toggle
);

    always_ff @(posedge clk or posedge reset) begin
        if (reset) toggle <= '0;
        else       toggle <= toggle ^ flip;
    end

endmodule
