`timescale 1ns / 1ps
// SECDED RAM: latency, correction, double errors and the port B vote
module tb_secded_ram;
    import lfb_pkg::*;
    `include "check.svh"

    localparam int DATA_BITS = 16;
    localparam int DEPTH     = 1024;

    logic clk = 1'b0;
    logic reset = 1'b1;
    always #5 clk = ~clk;

    logic                  read_enable = 1'b0;
    logic [9:0]            read_address = '0;
    logic [DATA_BITS-1:0]  read_data;
    logic                  read_valid;
    logic                  read_sec;
    logic [2:0]            read_ded_copies;
    logic [2:0]            access_enable_copies = '0;
    logic [2:0]            access_write_copies = '0;
    logic [2:0][9:0]       access_address_copies = '0;
    logic [2:0][15:0]      access_data_copies = '0;
    logic [DATA_BITS-1:0]  access_read_data;
    logic                  access_read_valid;
    logic                  access_sec;
    logic [2:0]            access_ded_copies;

    secded_ram #(.DATA_BITS(DATA_BITS), .DEPTH(DEPTH)) dut (.*);

    function automatic logic [15:0] pattern(input int address);
        return 16'(address * 40503 + 12345);
    endfunction

    task automatic write_word(input int address, input logic [15:0] data, input int bad_copy);
        @(negedge clk);
        access_enable_copies  = '1;
        access_write_copies   = '1;
        access_address_copies = {3{10'(address)}};
        access_data_copies    = {3{data}};
        if (bad_copy >= 0) begin
            access_address_copies[bad_copy] = ~10'(address);
            access_data_copies[bad_copy]    = ~data;
        end
        @(negedge clk);
        access_enable_copies = '0;
        access_write_copies  = '0;
    endtask

    // Read one word on port A and return data and flags three cycles later
    task automatic read_a(input int address, output logic [15:0] data, output logic sec,
                          output logic [2:0] ded, output int latency);
        @(negedge clk);
        read_enable  = 1'b1;
        read_address = 10'(address);
        @(negedge clk);
        read_enable = 1'b0;
        latency = 1;
        while (!read_valid && latency < 10) begin
            @(negedge clk);
            latency++;
        end
        data = read_data;
        sec  = read_sec;
        ded  = read_ded_copies;
    endtask

    logic [15:0] data;
    logic        sec;
    logic [2:0]  ded;
    int          latency;
    int          sec_pulses;

    always @(posedge clk) if (read_sec) sec_pulses++;

    initial begin
        sec_pulses = 0;
        repeat (3) @(posedge clk);
        @(negedge clk) reset = 1'b0;

        for (int a = 0; a < 64; a++) write_word(a, pattern(a), a % 4 - 1);

        // clean reads, latency three
        for (int a = 0; a < 64; a++) begin
            read_a(a, data, sec, ded, latency);
            `CHECK(latency == SECDED_READ_LATENCY, $sformatf("latency %0d", latency))
            `CHECK(data == pattern(a) && !sec && ded == 3'b000, $sformatf("clean read %0d", a))
        end

        // single error in every bit of one word
        for (int bit_index = 0; bit_index < 22; bit_index++) begin
            dut.memory[5] ^= 22'(1) << bit_index;
            read_a(5, data, sec, ded, latency);
            `CHECK(data == pattern(5) && sec && ded == 3'b000, $sformatf("single at bit %0d", bit_index))
            dut.memory[5] ^= 22'(1) << bit_index;
        end
        @(negedge clk);
        `CHECK(sec_pulses == 22, $sformatf("one sec pulse per read, saw %0d", sec_pulses))

        // double error raises all three copies
        dut.memory[9] ^= 22'b11 << 4;
        read_a(9, data, sec, ded, latency);
        `CHECK(ded == 3'b111 && !sec, "double error flags")
        @(negedge clk);
        `CHECK(read_ded_copies == 3'b000, "double error flag is one cycle")

        // port B read of a corrupted word
        dut.memory[12] ^= 22'(1) << 17;
        @(negedge clk);
        access_enable_copies  = '1;
        access_address_copies = {3{10'd12}};
        @(negedge clk);
        access_enable_copies = '0;
        repeat (2) @(negedge clk);
        `CHECK(access_read_valid && access_read_data == pattern(12) && access_sec, "port B correction")
        dut.memory[13] ^= 22'b101;
        @(negedge clk);
        access_enable_copies  = '1;
        access_address_copies = {3{10'd13}};
        @(negedge clk);
        access_enable_copies = '0;
        repeat (2) @(negedge clk);
        `CHECK(access_read_valid && access_ded_copies == 3'b111, "port B double error")

        // a write enable upset in one copy is outvoted
        @(negedge clk);
        access_enable_copies  = 3'b010;
        access_write_copies   = 3'b010;
        access_address_copies = {3{10'd20}};
        access_data_copies    = {3{16'hdead}};
        @(negedge clk);
        access_enable_copies = '0;
        access_write_copies  = '0;
        read_a(20, data, sec, ded, latency);
        `CHECK(data == pattern(20), "single write enable copy ignored")

        report("secded_ram");
    end
endmodule
