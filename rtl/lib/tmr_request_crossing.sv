// Request and response between two clock domains, in three copies.
// A request flips a toggle in each source copy and holds its payload there.
// Every destination copy synchronizes its own toggle, and the vote of the
// three change events gives exactly one strobe even when the copies resolve
// a cycle apart. The response returns the same way. A reset of either side
// holds both sides, drops a pending request and shows as not ready.
module tmr_request_crossing #(
    parameter int REQUEST_BITS  = 32,
    parameter int RESPONSE_BITS = 32
) (
    input  logic                     source_clk,
    input  logic                     source_reset,
    input  logic [2:0]               request_copies,
    input  logic [REQUEST_BITS-1:0]  request_payload,
    output logic                     source_ready,
    output logic                     source_busy,
    output logic                     response_strobe,
    output logic [RESPONSE_BITS-1:0] response_payload,

    input  logic                     destination_clk,
    input  logic                     destination_reset,
    output logic                     destination_ready,
    output logic                     request_strobe,
    output logic [REQUEST_BITS-1:0]  request_payload_out,
    input  logic [2:0]               response_copies,
    input  logic [RESPONSE_BITS-1:0] response_payload_in
);

    // Side resets
    logic either_reset;
    logic source_side_reset;
    logic destination_side_reset;

    assign either_reset = source_reset | destination_reset;

    reset_sync source_reset_sync (
        .clk(source_clk), .reset_in(either_reset), .reset(source_side_reset), .reset_copies()
    );
    reset_sync destination_reset_sync (
        .clk(destination_clk), .reset_in(either_reset), .reset(destination_side_reset),
        .reset_copies()
    );

    assign source_ready      = ~source_side_reset;
    assign destination_ready = ~destination_side_reset;

    // Copies
    logic [2:0]                    request_toggle_copies;
    logic [2:0]                    response_toggle_copies;
    logic [2:0][REQUEST_BITS-1:0]  request_held_copies;
    logic [2:0][RESPONSE_BITS-1:0] response_held_copies;
    logic [2:0]                    busy_copies;
    logic [2:0]                    request_event_copies;
    logic [2:0]                    response_event_copies;

    tmr_request_crossing_copy #(.REQUEST_BITS(REQUEST_BITS), .RESPONSE_BITS(RESPONSE_BITS)) copy_a (
        .source_clk, .source_reset(source_side_reset), .request(request_copies[0]),
        .request_payload, .request_toggle(request_toggle_copies[0]),
        .request_held(request_held_copies[0]), .busy(busy_copies[0]),
        .response_event(response_event_copies[0]),
        .destination_clk, .destination_reset(destination_side_reset),
        .request_toggle_far(request_toggle_copies[0]), .request_event(request_event_copies[0]),
        .response(response_copies[0]), .response_payload(response_payload_in),
        .response_toggle(response_toggle_copies[0]), .response_held(response_held_copies[0]),
        .response_toggle_far(response_toggle_copies[0])
    );
    tmr_request_crossing_copy #(.REQUEST_BITS(REQUEST_BITS), .RESPONSE_BITS(RESPONSE_BITS)) copy_b (
        .source_clk, .source_reset(source_side_reset), .request(request_copies[1]),
        .request_payload, .request_toggle(request_toggle_copies[1]),
        .request_held(request_held_copies[1]), .busy(busy_copies[1]),
        .response_event(response_event_copies[1]),
        .destination_clk, .destination_reset(destination_side_reset),
        .request_toggle_far(request_toggle_copies[1]), .request_event(request_event_copies[1]),
        .response(response_copies[1]), .response_payload(response_payload_in),
        .response_toggle(response_toggle_copies[1]), .response_held(response_held_copies[1]),
        .response_toggle_far(response_toggle_copies[1])
    );
    tmr_request_crossing_copy #(.REQUEST_BITS(REQUEST_BITS), .RESPONSE_BITS(RESPONSE_BITS)) copy_c (
        .source_clk, .source_reset(source_side_reset), .request(request_copies[2]),
        .request_payload, .request_toggle(request_toggle_copies[2]),
        .request_held(request_held_copies[2]), .busy(busy_copies[2]),
        .response_event(response_event_copies[2]),
        .destination_clk, .destination_reset(destination_side_reset),
        .request_toggle_far(request_toggle_copies[2]), .request_event(request_event_copies[2]),
        .response(response_copies[2]), .response_payload(response_payload_in),
        .response_toggle(response_toggle_copies[2]), .response_held(response_held_copies[2]),
        .response_toggle_far(response_toggle_copies[2])
    );

    // Votes on each side
    vote3 #(.WIDTH(1)) vote_busy (
        .a(busy_copies[0]), .b(busy_copies[1]), .c(busy_copies[2]), .y(source_busy)
    );
    vote3 #(.WIDTH(1)) vote_response (
        .a(response_event_copies[0]), .b(response_event_copies[1]), .c(response_event_copies[2]),
        .y(response_strobe)
    );
    vote3 #(.WIDTH(RESPONSE_BITS)) vote_response_payload (
        .a(response_held_copies[0]), .b(response_held_copies[1]), .c(response_held_copies[2]),
        .y(response_payload)
    );
    vote3 #(.WIDTH(1)) vote_request (
        .a(request_event_copies[0]), .b(request_event_copies[1]), .c(request_event_copies[2]),
        .y(request_strobe)
    );
    vote3 #(.WIDTH(REQUEST_BITS)) vote_request_payload (
        .a(request_held_copies[0]), .b(request_held_copies[1]), .c(request_held_copies[2]),
        .y(request_payload_out)
    );

endmodule

// One copy, with its registers in both domains
(* keep_hierarchy *)
module tmr_request_crossing_copy #(
    parameter int REQUEST_BITS  = 32,
    parameter int RESPONSE_BITS = 32
) (
    input  logic                     source_clk,
    input  logic                     source_reset,
    input  logic                     request,
    input  logic [REQUEST_BITS-1:0]  request_payload,
    output logic                     request_toggle,
    output logic [REQUEST_BITS-1:0]  request_held,
    output logic                     busy,
    output logic                     response_event,
    input  logic                     response_toggle_far,

    input  logic                     destination_clk,
    input  logic                     destination_reset,
    input  logic                     request_toggle_far,
    output logic                     request_event,
    input  logic                     response,
    input  logic [RESPONSE_BITS-1:0] response_payload,
    output logic                     response_toggle,
    output logic [RESPONSE_BITS-1:0] response_held
);

    // Source side
    logic [2:0] response_chain;

    assign response_event = response_chain[2] ^ response_chain[1];

    always_ff @(posedge source_clk or posedge source_reset) begin
        if (source_reset) begin
            request_toggle <= 1'b0;
            request_held   <= '0;
            busy           <= 1'b0;
            response_chain <= '0;
        end else begin
            response_chain <= {response_chain[1:0], response_toggle_far};
            if (request && !busy) begin
                request_toggle <= ~request_toggle;
                request_held   <= request_payload;
                busy           <= 1'b1;
            end else if (response_event) begin
                busy <= 1'b0;
            end
        end
    end

    // Destination side
    logic [2:0] request_chain;

    assign request_event = request_chain[2] ^ request_chain[1];

    always_ff @(posedge destination_clk or posedge destination_reset) begin
        if (destination_reset) begin
            request_chain   <= '0;
            response_toggle <= 1'b0;
            response_held   <= '0;
        end else begin
            request_chain <= {request_chain[1:0], request_toggle_far};
            if (response) begin
                response_toggle <= ~response_toggle;
                response_held   <= response_payload;
            end
        end
    end

endmodule
