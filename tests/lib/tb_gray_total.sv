`timescale 1ns / 1ps
// Error totals from four source clocks into a 50 MHz control domain
module tb_gray_total;
    `include "check.svh"

    localparam int BITS = lfb_pkg::EVENT_COUNT_BITS;

    // Clocks. The bunch clock drifts against the LO, the PHY clock runs a
    // little fast, and eth_tx and sdram are locked to the control clock.
    logic       control_clk = 1'b0;
    logic [3:0] source_clk  = '0;

    always #10 control_clk = ~control_clk;
    always #5.003 source_clk[0] = ~source_clk[0];
    always #3.996 source_clk[1] = ~source_clk[1];
    initial begin
        #1.3;
        forever #4 source_clk[2] = ~source_clk[2];
    end
    initial begin
        #2.7;
        forever #5 source_clk[3] = ~source_clk[3];
    end

    // Power-on resets from one request, each released on its own clock
    logic       power_on = 1'b1;
    logic       control_reset;
    logic [3:0] source_reset;

    reset_sync control_reset_sync (
        .clk(control_clk), .reset_in(power_on), .reset(control_reset), .reset_copies()
    );

    for (genvar source = 0; source < 4; source++) begin : source_resets
        reset_sync source_reset_sync (
            .clk(source_clk[source]), .reset_in(power_on), .reset(source_reset[source]),
            .reset_copies()
        );
    end

    // Events: mode 0 none, 1 random, 2 every source cycle
    int          mode = 0;
    logic [3:0]  source_event = '0;
    int unsigned events_taken [4];
    logic [2:0]  local_copies = '0;
    int unsigned local_taken = 0;

    for (genvar source = 0; source < 4; source++) begin : events
        always @(negedge source_clk[source])
            source_event[source] = (mode == 2) || (mode == 1 && $urandom_range(0, 2) == 0);

        always @(posedge source_clk[source]) begin
            if (source_reset[source])      events_taken[source] = 0;
            else if (source_event[source]) events_taken[source]++;
        end
    end

    function automatic logic majority(input logic [2:0] copies);
        return (copies[0] & copies[1]) | (copies[0] & copies[2]) | (copies[1] & copies[2]);
    endfunction

    // A local event seen by one copy alone is outvoted, as in the image.
    always @(negedge control_clk) begin
        int odd_copy;
        odd_copy     = $urandom_range(0, 2);
        local_copies = {3{(mode == 2) || (mode == 1 && $urandom_range(0, 3) == 0)}};
        if ($urandom_range(0, 15) == 0) local_copies[odd_copy] = !local_copies[odd_copy];
    end

    always @(posedge control_clk) begin
        if (control_reset)              local_taken = 0;
        else if (majority(local_copies)) local_taken++;
    end

    // The double-error source counts the eth_rx events, and one copy can see
    // each of them a cycle late, as the per-copy synchronized flags do.
    int   lag_copy = -1;
    logic rx_event_late = 1'b0;
    logic [2:0] double_copies;

    always @(posedge source_clk[1]) rx_event_late <= source_event[1];

    always_comb begin
        double_copies = {3{source_event[1]}};
        if (lag_copy >= 0) double_copies[lag_copy] = rx_event_late;
    end

    // Two chains on the same events. The reference is never upset.
    logic [2:0][31:0] corrected_copies, reference_corrected_copies;
    logic [2:0][31:0] double_total_copies, reference_double_copies;

    tb_gray_total_chain #(.BITS(BITS)) dut (
        .source_clk, .source_reset, .source_event, .double_copies, .control_clk, .control_reset,
        .local_copies, .corrected_copies, .double_total_copies
    );
    tb_gray_total_chain #(.BITS(BITS)) reference (
        .source_clk, .source_reset, .source_event, .double_copies, .control_clk, .control_reset,
        .local_copies, .corrected_copies(reference_corrected_copies),
        .double_total_copies(reference_double_copies)
    );

    function automatic logic [31:0] vote(input logic [2:0][31:0] copies);
        return (copies[0] & copies[1]) | (copies[0] & copies[2]) | (copies[1] & copies[2]);
    endfunction

    // Gray values before the last source edge, for late synchronizers
    logic [BITS-1:0] dut_older       [5][3];
    logic [BITS-1:0] reference_older [5][3];

    `define KEEP_OLDER(INDEX, INSTANCE) \
        for (int copy = 0; copy < 3; copy++) begin \
            dut_older[INDEX][copy]       = dut.INSTANCE.gray_copies[copy]; \
            reference_older[INDEX][copy] = reference.INSTANCE.gray_copies[copy]; \
        end

    always @(posedge source_clk[0]) `KEEP_OLDER(0, bunch_count)
    always @(posedge source_clk[1]) begin
        `KEEP_OLDER(1, rx_count)
        `KEEP_OLDER(4, double_count)
    end
    always @(posedge source_clk[2]) `KEEP_OLDER(2, tx_count)
    always @(posedge source_clk[3]) `KEEP_OLDER(3, sdram_count)

    // A first synchronizer stage that resolves to the value before the last
    // source edge, in both chains
    `define LATE_STAGE(INSTANCE) \
        case (copy) \
            0:       begin dut.INSTANCE.gray_sync.copy_a.chain[0] = dut_value; \
                           reference.INSTANCE.gray_sync.copy_a.chain[0] = reference_value; end \
            1:       begin dut.INSTANCE.gray_sync.copy_b.chain[0] = dut_value; \
                           reference.INSTANCE.gray_sync.copy_b.chain[0] = reference_value; end \
            default: begin dut.INSTANCE.gray_sync.copy_c.chain[0] = dut_value; \
                           reference.INSTANCE.gray_sync.copy_c.chain[0] = reference_value; end \
        endcase

    task automatic resolve_late(input int source, input int copy, input logic [BITS-1:0] dut_value,
                                input logic [BITS-1:0] reference_value);
        case (source)
            0:       `LATE_STAGE(bunch_count)
            1:       `LATE_STAGE(rx_count)
            2:       `LATE_STAGE(tx_count)
            3:       `LATE_STAGE(sdram_count)
            default: `LATE_STAGE(double_count)
        endcase
    endtask

    bit late_background = 1'b0;
    int late_count = 0;

    always @(posedge control_clk) begin
        if (late_background && $urandom_range(0, 3) == 0) begin : late
            int               source;
            int               copy;
            logic [BITS-1:0]  dut_value;
            logic [BITS-1:0]  reference_value;
            source          = $urandom_range(0, 4);
            copy            = $urandom_range(0, 2);
            dut_value       = dut_older[source][copy];
            reference_value = reference_older[source][copy];
            #0.001;
            resolve_late(source, copy, dut_value, reference_value);
            late_count++;
        end
    end

    // Upsets of the chain under test
    `define UPSET_COUNT(INSTANCE, COPY) \
        case (kind) \
            0: dut.INSTANCE.counter.COPY.count ^= mask; \
            1: dut.INSTANCE.counter.COPY.registered_repair.seen[0] ^= mask; \
            2: dut.INSTANCE.counter.COPY.registered_repair.seen[1] ^= mask; \
            3: dut.INSTANCE.counter.COPY.registered_repair.seen[2] ^= mask; \
            4: dut.INSTANCE.counter.COPY.registered_repair.enable_seen ^= 1'b1; \
            5: dut.INSTANCE.counter.COPY.registered_repair.load_seen ^= 1'b1; \
            6: dut.INSTANCE.counter.COPY.registered_repair.value_seen ^= mask; \
            7: dut.INSTANCE.gray_register.COPY.chain[0] ^= mask; \
            8: dut.INSTANCE.gray_sync.COPY.chain[0] ^= mask; \
            default: dut.INSTANCE.gray_sync.COPY.chain[1] ^= mask; \
        endcase

    localparam int SOURCE_KINDS = 10;

    real double_upset_time = -1000.0;

    task automatic upset_source(input int source, input int copy, input int kind,
                                input logic [BITS-1:0] mask);
        if (source == 4) double_upset_time = $realtime;
        case (source * 3 + copy)
            0:       `UPSET_COUNT(bunch_count, copy_a)
            1:       `UPSET_COUNT(bunch_count, copy_b)
            2:       `UPSET_COUNT(bunch_count, copy_c)
            3:       `UPSET_COUNT(rx_count, copy_a)
            4:       `UPSET_COUNT(rx_count, copy_b)
            5:       `UPSET_COUNT(rx_count, copy_c)
            6:       `UPSET_COUNT(tx_count, copy_a)
            7:       `UPSET_COUNT(tx_count, copy_b)
            8:       `UPSET_COUNT(tx_count, copy_c)
            9:       `UPSET_COUNT(sdram_count, copy_a)
            10:      `UPSET_COUNT(sdram_count, copy_b)
            11:      `UPSET_COUNT(sdram_count, copy_c)
            12:      `UPSET_COUNT(double_count, copy_a)
            13:      `UPSET_COUNT(double_count, copy_b)
            default: `UPSET_COUNT(double_count, copy_c)
        endcase
    endtask

    // A total copy that was upset differs from the vote until the next edge
    real total_upset_time = -1000.0;
    int  total_upset_copy = -1;
    int  total_upset_which = -1;

    task automatic upset_total(input int which, input int copy, input bit last, input int bit_index);
        logic [31:0]       total_mask;
        logic [4*BITS-1:0] last_mask;
        total_mask = 32'(1) << (bit_index % 32);
        last_mask  = (4 * BITS)'(1) << (bit_index % (4 * BITS));
        if (!last) begin
            total_upset_time  = $realtime;
            total_upset_copy  = copy;
            total_upset_which = which;
        end
        case ({which[0], last, copy[1:0]})
            4'b0000: dut.corrected_total.copy_a.total ^= total_mask;
            4'b0001: dut.corrected_total.copy_b.total ^= total_mask;
            4'b0010: dut.corrected_total.copy_c.total ^= total_mask;
            4'b0100: dut.corrected_total.copy_a.last_count ^= last_mask;
            4'b0101: dut.corrected_total.copy_b.last_count ^= last_mask;
            4'b0110: dut.corrected_total.copy_c.last_count ^= last_mask;
            4'b1000: dut.double_error_total.copy_a.total ^= total_mask;
            4'b1001: dut.double_error_total.copy_b.total ^= total_mask;
            4'b1010: dut.double_error_total.copy_c.total ^= total_mask;
            4'b1100: dut.double_error_total.copy_a.last_count ^= last_mask[BITS-1:0];
            4'b1101: dut.double_error_total.copy_b.last_count ^= last_mask[BITS-1:0];
            default: dut.double_error_total.copy_c.last_count ^= last_mask[BITS-1:0];
        endcase
    endtask

    // Any one flop of any copy, at a random time within the control cycle
    task automatic upset_any();
        int target;
        int copy;
        target = $urandom_range(0, 6);
        copy   = $urandom_range(0, 2);
        #($urandom_range(1, 19999) * 0.001);
        if (target < 5)
            upset_source(target, copy, $urandom_range(0, SOURCE_KINDS - 1),
                         BITS'(1) << $urandom_range(0, BITS - 1));
        else
            upset_total(target - 5, copy, $urandom_range(0, 1) == 1, $urandom_range(0, 127));
    endtask

    // Expected totals at the last control edges. A source event reaches the
    // vote three or four control edges later, and a late first stage adds one
    // source cycle.
    int unsigned corrected_expected [8];
    int unsigned double_expected    [8];
    int unsigned edge_index = 0;

    always @(posedge control_clk) begin
        corrected_expected[edge_index % 8] = events_taken[0] + events_taken[1] + events_taken[2]
                                             + events_taken[3];
        double_expected[edge_index % 8]    = events_taken[1];
        edge_index++;
    end

    bit          checking = 1'b0;
    bit          strict   = 1'b0;
    int          settle   = 0;
    logic [31:0] corrected_last_vote;
    logic [31:0] double_last_vote;

    always @(negedge control_clk) begin
        logic [31:0] corrected_vote;
        logic [31:0] double_vote;
        int unsigned newest;
        int unsigned ahead;
        corrected_vote = vote(corrected_copies);
        double_vote    = vote(double_total_copies);
        newest         = edge_index - 1;

        if (control_reset) begin
            `CHECK(corrected_copies == '0 && double_total_copies == '0, "totals clear in reset")
            settle = 5;
        end else if (settle > 0) begin
            settle--;
        end else if (checking) begin
            `CHECK(corrected_vote >= corrected_last_vote, $sformatf("corrected total fell at %0d", newest))
            // The copy that sees double errors a cycle late runs a count ahead
            // for a cycle after each one, and with another copy upset the
            // median can take that count for one control cycle.
            ahead = (lag_copy >= 0 && $realtime - double_upset_time < 100.0) ? 1 : 0;
            `CHECK(double_vote + ahead >= double_last_vote, $sformatf("double total fell at %0d", newest))
            `CHECK(corrected_vote >= corrected_expected[(newest - 4) % 8] + local_taken
                   && corrected_vote <= corrected_expected[(newest - 2) % 8] + local_taken,
                   $sformatf("corrected total %0d outside %0d to %0d", corrected_vote,
                             corrected_expected[(newest - 4) % 8] + local_taken,
                             corrected_expected[(newest - 2) % 8] + local_taken))
            `CHECK(double_vote >= double_expected[(newest - 4) % 8]
                   && double_vote <= double_expected[(newest - 2) % 8] + ahead,
                   $sformatf("double total %0d outside %0d to %0d", double_vote,
                             double_expected[(newest - 4) % 8], double_expected[(newest - 2) % 8]))

            if (strict) begin
                `CHECK(corrected_vote == vote(reference_corrected_copies), "corrected vote as without upsets")
                `CHECK(double_vote == vote(reference_double_copies), "double vote as without upsets")
            end

            // every copy on the vote, but for a total copy upset in this cycle
            for (int copy = 0; copy < 3; copy++) begin
                bit recent;
                recent = copy == total_upset_copy && $realtime - total_upset_time < 20.0;
                if (!(recent && total_upset_which == 0))
                    `CHECK(corrected_copies[copy] == corrected_vote, $sformatf("corrected copy %0d", copy))
                if (!(recent && total_upset_which == 1))
                    `CHECK(double_total_copies[copy] == double_vote, $sformatf("double copy %0d", copy))
            end
        end
        corrected_last_vote = corrected_vote;
        double_last_vote    = double_vote;
    end

    // With no events for a while, every copy holds the exact count again.
    `define SAME_COPIES(SIGNAL) (SIGNAL[0] == SIGNAL[1] && SIGNAL[1] == SIGNAL[2])

    task automatic check_rest(input string where);
        mode = 0;
        repeat (10) @(negedge control_clk);
        `CHECK(`SAME_COPIES(corrected_copies) && corrected_copies[0] == events_taken[0] + events_taken[1]
               + events_taken[2] + events_taken[3] + local_taken,
               $sformatf("%s: corrected %0d %0d %0d of %0d", where, corrected_copies[0], corrected_copies[1],
                         corrected_copies[2], events_taken[0] + events_taken[1] + events_taken[2]
                         + events_taken[3] + local_taken))
        `CHECK(`SAME_COPIES(double_total_copies) && double_total_copies[0] == events_taken[1],
               $sformatf("%s: double %0d %0d %0d of %0d", where, double_total_copies[0],
                         double_total_copies[1], double_total_copies[2], events_taken[1]))
        `CHECK(`SAME_COPIES(dut.bunch_count.binary_copies) && `SAME_COPIES(dut.rx_count.binary_copies)
               && `SAME_COPIES(dut.tx_count.binary_copies) && `SAME_COPIES(dut.sdram_count.binary_copies)
               && `SAME_COPIES(dut.double_count.binary_copies), $sformatf("%s: source counts in step", where))
        `CHECK(dut.corrected_total.last_copies[0] == dut.corrected_total.last_copies[1]
               && dut.corrected_total.last_copies[1] == dut.corrected_total.last_copies[2]
               && `SAME_COPIES(dut.double_error_total.last_copies), $sformatf("%s: last counts in step", where))
    endtask

    int upsets = 0;
    int coincidences = 0;

    initial begin
        for (int index = 0; index < 8; index++) begin
            corrected_expected[index] = 0;
            double_expected[index]    = 0;
        end
        for (int source = 0; source < 4; source++) events_taken[source] = 0;

        // Power-on in a burst, every source busy from its first cycle
        mode     = 2;
        lag_copy = 1;
        #97.3 power_on = 1'b0;
        checking = 1'b1;
        strict   = 1'b1;
        #20000;
        check_rest("burst from power-on");

        // One upset at a time in random traffic
        lag_copy = -1;
        for (int n = 0; n < 700; n++) begin
            mode = ($urandom_range(0, 4) < 2) ? 2 : $urandom_range(0, 1);
            repeat ($urandom_range(4, 10)) @(posedge control_clk);
            upset_any();
            upsets++;
            if (n % 50 == 49) check_rest($sformatf("upsets to %0d", n));
        end

        // Late first stages in bursts, and an upset of another copy of the
        // same count right after a late edge
        strict          = 1'b0;
        late_background = 1'b1;
        lag_copy        = 2;
        for (int n = 0; n < 400; n++) begin : coincide
            int              source;
            int              late;
            int              other;
            logic [BITS-1:0] dut_value;
            logic [BITS-1:0] reference_value;
            mode = ($urandom_range(0, 4) == 0) ? 1 : 2;
            repeat ($urandom_range(4, 10)) @(posedge control_clk);
            source          = $urandom_range(0, 4);
            late            = $urandom_range(0, 2);
            other           = (late + $urandom_range(1, 2)) % 3;
            dut_value       = dut_older[source][late];
            reference_value = reference_older[source][late];
            #0.002;
            resolve_late(source, late, dut_value, reference_value);

            // The late value leaves the second stage two edges on, so the
            // other copy is upset in its first stage before the next edge or
            // in its second stage in the cycle after.
            if ($urandom_range(0, 1) == 0) begin
                #($urandom_range(1, 18000) * 0.001);
                upset_source(source, other, 8, BITS'(1) << $urandom_range(0, BITS - 1));
            end else begin
                #($urandom_range(20500, 38000) * 0.001);
                upset_source(source, other, 9, BITS'(1) << $urandom_range(0, BITS - 1));
            end
            coincidences++;
            if (n % 50 == 49) check_rest($sformatf("late stages to %0d", n));
        end
        late_background = 1'b0;

        // A second power-on in mid-burst clears every copy, and counting
        // starts again with the first source cycle
        mode = 2;
        repeat (20) @(posedge control_clk);
        #3.1 power_on = 1'b1;
        #1 `CHECK(corrected_copies == '0 && double_total_copies == '0, "cleared by the power-on reset")
        #150 power_on = 1'b0;
        @(negedge control_clk);
        while (control_reset) @(negedge control_clk);
        `CHECK(vote(corrected_copies) == local_taken && vote(double_total_copies) == 0,
               "first cycle after the reset")
        #10000;
        check_rest("power-on in a burst");

        $display("%0d upsets, %0d late stages with an upset, %0d late stages in the background",
                 upsets, coincidences, late_count);
        report("gray_total");
    end
endmodule

// The four corrected-count sources and the double-error source of the image,
// and their totals
module tb_gray_total_chain #(
    parameter int BITS = 4
) (
    input  logic [3:0]       source_clk,
    input  logic [3:0]       source_reset,
    input  logic [3:0]       source_event,
    input  logic [2:0]       double_copies,
    input  logic             control_clk,
    input  logic             control_reset,
    input  logic [2:0]       local_copies,
    output logic [2:0][31:0] corrected_copies,
    output logic [2:0][31:0] double_total_copies
);

    logic [3:0][2:0][BITS-1:0] counts;
    logic [0:0][2:0][BITS-1:0] double_counts;

    tmr_gray_count #(.WIDTH(BITS)) bunch_count (
        .source_clk(source_clk[0]), .source_reset(source_reset[0]), .event_copies({3{source_event[0]}}),
        .destination_clk(control_clk), .destination_reset(control_reset), .count_copies(counts[0]),
        .count()
    );
    tmr_gray_count #(.WIDTH(BITS)) rx_count (
        .source_clk(source_clk[1]), .source_reset(source_reset[1]), .event_copies({3{source_event[1]}}),
        .destination_clk(control_clk), .destination_reset(control_reset), .count_copies(counts[1]),
        .count()
    );
    tmr_gray_count #(.WIDTH(BITS)) tx_count (
        .source_clk(source_clk[2]), .source_reset(source_reset[2]), .event_copies({3{source_event[2]}}),
        .destination_clk(control_clk), .destination_reset(control_reset), .count_copies(counts[2]),
        .count()
    );
    tmr_gray_count #(.WIDTH(BITS)) sdram_count (
        .source_clk(source_clk[3]), .source_reset(source_reset[3]), .event_copies({3{source_event[3]}}),
        .destination_clk(control_clk), .destination_reset(control_reset), .count_copies(counts[3]),
        .count()
    );
    tmr_gray_count #(.WIDTH(BITS)) double_count (
        .source_clk(source_clk[1]), .source_reset(source_reset[1]), .event_copies(double_copies),
        .destination_clk(control_clk), .destination_reset(control_reset),
        .count_copies(double_counts[0]), .count()
    );

    tmr_gray_total #(.SOURCES(4), .COUNT_BITS(BITS)) corrected_total (
        .clk(control_clk), .reset(control_reset), .count_copies(counts), .event_copies(local_copies),
        .total_copies(corrected_copies)
    );
    tmr_gray_total #(.SOURCES(1), .COUNT_BITS(BITS)) double_error_total (
        .clk(control_clk), .reset(control_reset), .count_copies(double_counts), .event_copies('0),
        .total_copies(double_total_copies)
    );

endmodule
