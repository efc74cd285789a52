`timescale 1ns / 1ps
// Triplicated counter and flag: counting, load, repair after upsets and its repair flag
module tb_tmr_counter;
    `include "check.svh"

    localparam int WIDTH  = 10;
    localparam int MODULO = 1000;

    logic clk = 1'b0;
    logic reset = 1'b1;
    always #5 clk = ~clk;

    logic                  enable;
    logic                  load;
    logic [WIDTH-1:0]      value;
    logic [2:0][WIDTH-1:0] registered_count;
    logic [2:0][WIDTH-1:0] voted_count;
    logic [2:0]            registered_last;
    logic                  set;
    logic                  clear;
    logic [2:0]            registered_flag;
    logic [2:0]            voted_flag;
    logic                  counter_repair;
    logic                  flag_repair;

    tmr_counter #(.WIDTH(WIDTH), .MODULO(MODULO), .VOTED_LOOP(1'b0), .WATCH(1'b1)) registered (
        .clk, .reset, .enable_copies({3{enable}}), .load_copies({3{load}}),
        .load_value_copies({3{value}}), .count_copies(registered_count),
        .last_copies(registered_last), .repair(counter_repair)
    );
    tmr_counter #(.WIDTH(WIDTH), .MODULO(MODULO), .VOTED_LOOP(1'b1)) voted (
        .clk, .reset, .enable_copies({3{enable}}), .load_copies({3{load}}),
        .load_value_copies({3{value}}), .count_copies(voted_count), .last_copies()
    );
    tmr_flag #(.VOTED_LOOP(1'b0), .WATCH(1'b1)) registered_sticky (
        .clk, .reset, .set_copies({3{set}}), .clear_copies({3{clear}}), .flag_copies(registered_flag),
        .repair(flag_repair)
    );
    tmr_flag #(.VOTED_LOOP(1'b1)) voted_sticky (
        .clk, .reset, .set_copies({3{set}}), .clear_copies({3{clear}}), .flag_copies(voted_flag)
    );

    function automatic logic [WIDTH-1:0] majority(input logic [2:0][WIDTH-1:0] copies);
        return (copies[0] & copies[1]) | (copies[0] & copies[2]) | (copies[1] & copies[2]);
    endfunction

    // Reference
    int unsigned expected;
    bit          expected_flag;
    int          upset_copy;
    int          settle;

    // The repair flag must follow every upset of a copy's state (or of copy
    // A's own seen registers) within three cycles, and stay low once three
    // cycles have passed without an upset.
    int          since_upset = 100;
    bit          repair_due;
    bit          repair_seen;
    int          last_kind, last_copy;

    // taken at the edge, as the units register it
    always @(posedge clk) if (counter_repair || flag_repair) repair_seen = 1'b1;

    always_ff @(posedge clk) begin
        if (reset) begin
            expected      <= 0;
            expected_flag <= 1'b0;
        end else begin
            if (load)        expected <= value;
            else if (enable) expected <= (expected + 1) % MODULO;
            if (set)         expected_flag <= 1'b1;
            else if (clear)  expected_flag <= 1'b0;
        end
    end

    // Flip one flop of one copy between clock edges
    task automatic upset(input int kind, input int copy);
        logic [WIDTH-1:0] flip;
        flip = WIDTH'(1) << $urandom_range(0, WIDTH - 1);
        case ({kind[2:0], copy[1:0]})
            {3'd0, 2'd0}: registered.copy_a.count ^= flip;
            {3'd0, 2'd1}: registered.copy_b.count ^= flip;
            {3'd0, 2'd2}: registered.copy_c.count ^= flip;
            {3'd1, 2'd0}: registered.copy_a.registered_repair.seen[1] ^= flip;
            {3'd1, 2'd1}: registered.copy_b.registered_repair.seen[2] ^= flip;
            {3'd1, 2'd2}: registered.copy_c.registered_repair.seen[0] ^= flip;
            {3'd2, 2'd0}: registered.copy_a.registered_repair.enable_seen ^= 1'b1;
            {3'd2, 2'd1}: registered.copy_b.registered_repair.load_seen ^= 1'b1;
            {3'd2, 2'd2}: registered.copy_c.registered_repair.enable_seen ^= 1'b1;
            {3'd3, 2'd0}: voted.copy_a.count ^= flip;
            {3'd3, 2'd1}: voted.copy_b.count ^= flip;
            {3'd3, 2'd2}: voted.copy_c.count ^= flip;
            {3'd4, 2'd0}: registered_sticky.copy_a.flag ^= 1'b1;
            {3'd4, 2'd1}: registered_sticky.copy_b.registered_repair.set_seen ^= 1'b1;
            {3'd4, 2'd2}: registered_sticky.copy_c.registered_repair.seen[1] ^= 1'b1;
            {3'd5, 2'd0}: voted_sticky.copy_a.flag ^= 1'b1;
            {3'd5, 2'd1}: voted_sticky.copy_b.flag ^= 1'b1;
            {3'd5, 2'd2}: voted_sticky.copy_c.flag ^= 1'b1;
            default: ;
        endcase
    endtask

    initial begin
        enable = 1'b0;
        load   = 1'b0;
        value  = '0;
        set    = 1'b0;
        clear  = 1'b0;
        settle = 0;
        repeat (3) @(posedge clk);
        #1 reset = 1'b0;

        for (int cycle = 0; cycle < 40000; cycle++) begin
            @(negedge clk);
            enable = ($urandom_range(0, 9) != 0);
            load   = ($urandom_range(0, 499) == 0);
            value  = WIDTH'($urandom_range(0, MODULO - 1));
            set    = ($urandom_range(0, 199) == 0);
            clear  = !set && ($urandom_range(0, 199) == 0);

            // outputs of the previous edge
            `CHECK(majority(registered_count) == WIDTH'(expected), $sformatf("registered vote %0d", cycle))
            `CHECK(majority(voted_count) == WIDTH'(expected), $sformatf("voted vote %0d", cycle))
            `CHECK((registered_flag[0] & registered_flag[1] | registered_flag[0] & registered_flag[2] |
                    registered_flag[1] & registered_flag[2]) == expected_flag, "registered flag vote")
            `CHECK((voted_flag[0] & voted_flag[1] | voted_flag[0] & voted_flag[2] |
                    voted_flag[1] & voted_flag[2]) == expected_flag, "voted flag vote")
            // Copy A's own last can be one step off while it is repaired
            if (settle == 0) `CHECK(registered_last[0] == (expected == MODULO - 1), "last")

            // repair flags
            if (since_upset > 3)
                `CHECK(!counter_repair && !flag_repair, $sformatf("repair flag without an upset %0d", cycle))
            if (since_upset == 3) begin
                `CHECK(!repair_due || repair_seen, $sformatf("no repair flag after an upset %0d kind %0d copy %0d", cycle, last_kind, last_copy))
            end
            since_upset++;

            // every copy back in step within two cycles of an upset
            if (settle == 0) begin
                for (int copy = 0; copy < 3; copy++) begin
                    `CHECK(registered_count[copy] == WIDTH'(expected), $sformatf("registered copy %0d", copy))
                    `CHECK(voted_count[copy] == WIDTH'(expected), $sformatf("voted copy %0d", copy))
                    `CHECK(registered_flag[copy] == expected_flag, $sformatf("registered flag copy %0d", copy))
                    `CHECK(voted_flag[copy] == expected_flag, $sformatf("voted flag copy %0d", copy))
                end
            end else begin
                settle--;
            end

            if (cycle % 7 == 3 && settle == 0) begin
                last_kind = $urandom_range(0, 5);
                last_copy = $urandom_range(0, 2);
                upset(last_kind, last_copy);
                settle      = 2;
                since_upset = 0;
                repair_seen = 1'b0;
                repair_due  = last_kind == 0 || (last_kind == 1 && last_copy == 0)
                              || (last_kind == 4 && last_copy == 0);
            end
        end

        report("tmr_counter");
    end
endmodule
