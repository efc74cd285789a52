`timescale 1ns / 1ps
// Request crossing and Gray event counter between a 50 MHz and a 100 MHz
// domain, with upsets, and a reset of each side in mid-traffic
module tb_crossings;
    `include "check.svh"

    logic source_clk = 1'b0;
    logic destination_clk = 1'b0;
    logic source_reset = 1'b1;
    logic destination_reset = 1'b1;

    always #10   source_clk = ~source_clk;
    always #4.97 destination_clk = ~destination_clk;

    logic [2:0]  request_copies = '0;
    logic [31:0] request_payload = '0;
    logic        source_ready, source_busy, response_strobe;
    logic [15:0] response_payload;
    logic        destination_ready, request_strobe;
    logic [31:0] request_payload_out;
    logic [2:0]  response_copies = '0;
    logic [15:0] response_payload_in = '0;

    tmr_request_crossing #(.REQUEST_BITS(32), .RESPONSE_BITS(16)) crossing (.*);

    // Destination answers each request a few cycles later
    int requests_seen = 0;
    always @(posedge destination_clk) begin
        if (request_strobe) begin
            requests_seen++;
            fork
                begin
                    logic [31:0] payload;
                    payload = request_payload_out;
                    repeat ($urandom_range(1, 6)) @(negedge destination_clk);
                    response_payload_in = payload[15:0] ^ 16'ha5a5;
                    response_copies     = 3'b111;
                    @(negedge destination_clk);
                    response_copies = 3'b000;
                end
            join_none
        end
    end

    // Event counter from the fast to the slow domain
    logic [2:0]       event_copies = '0;
    logic [2:0][23:0] count_copies;
    logic [23:0]      count;
    int               events_sent = 0;

    tmr_gray_count #(.WIDTH(24)) counter (
        .source_clk(destination_clk), .source_reset(destination_reset), .event_copies,
        .destination_clk(source_clk), .destination_reset(source_reset), .count_copies, .count
    );

    logic [23:0] last_count = '0;
    bit          count_check = 1'b1;
    always @(posedge source_clk) begin
        if (!source_reset && count_check) begin
            `CHECK(count >= last_count && count <= 24'(events_sent), "count monotonic and bounded")
            last_count <= count;
        end
    end

    bit counting = 1'b0;
    always @(negedge destination_clk) begin
        event_copies = {3{counting && $urandom_range(0, 2) == 0}};
        if (event_copies[0]) events_sent++;
    end

    task automatic send(input logic [31:0] payload, output bit answered);
        int waited;
        @(negedge source_clk);
        request_copies  = 3'b111;
        request_payload = payload;
        @(negedge source_clk);
        request_copies = 3'b000;
        waited   = 0;
        answered = 1'b0;
        while (waited < 40 && source_ready) begin
            @(posedge source_clk);
            #1;
            if (response_strobe) begin
                answered = 1'b1;
                `CHECK(response_payload == (payload[15:0] ^ 16'ha5a5), "response payload")
                @(posedge source_clk);
                #1;
                break;
            end
            waited++;
        end
    endtask

    bit answered;

    initial begin
        #50 source_reset = 1'b0;
        destination_reset = 1'b0;
        wait (source_ready && destination_ready);
        counting = 1'b1;

        for (int n = 0; n < 200; n++) begin
            if (n % 10 == 5) crossing.copy_b.request_toggle = ~crossing.copy_b.request_toggle;
            if (n % 10 == 7) crossing.copy_c.busy = 1'b1;
            if (n % 10 == 8) counter.counter.copy_a.count ^= 24'h000100;
            send(32'(n * 7919), answered);
            `CHECK(answered, $sformatf("request %0d answered", n))
            `CHECK(!source_busy, "not busy after the response")
        end
        `CHECK(requests_seen == 200, $sformatf("one strobe per request, saw %0d", requests_seen))

        counting = 1'b0;
        #200;
        `CHECK(count == 24'(events_sent), $sformatf("count %0d of %0d events", count, events_sent))
        for (int copy = 0; copy < 3; copy++)
            `CHECK(count_copies[copy] == 24'(events_sent), "every count copy settles")

        // destination reset with a request in flight, which also clears the counter
        count_check = 1'b0;
        fork
            send(32'h1234, answered);
            begin
                #45 destination_reset = 1'b1;
                #1 `CHECK(!source_ready && !destination_ready, "both sides not ready")
            end
        join
        `CHECK(!answered, "no answer while the far side is in reset")
        #200 destination_reset = 1'b0;
        wait (source_ready && destination_ready);
        `CHECK(!source_busy, "busy cleared by the reset")
        send(32'h4321, answered);
        `CHECK(answered, "first request after the far reset")

        // source reset alone
        source_reset = 1'b1;
        #1 `CHECK(!source_ready && !destination_ready, "source reset holds both sides")
        #100 source_reset = 1'b0;
        wait (source_ready && destination_ready);
        send(32'h5678, answered);
        `CHECK(answered, "first request after the near reset")

        report("crossings");
    end
endmodule
