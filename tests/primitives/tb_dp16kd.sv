// DP16KD model test: widths, read-during-write modes, output register, reset
`timescale 1ns / 1ps

module tb_dp16kd;
    `include "check.svh"

    reg clock = 1'b0;
    always #5 clock = ~clock;

    // Port controls common to every block, driven after the falling edge
    reg [1:0] enable = 2'b11;
    reg [1:0] output_enable = 2'b11;
    reg [1:0] write = 2'b00;
    reg [1:0] reset = 2'b00;
    reg [9:0] word_a = 10'd0;
    reg [9:0] word_b = 10'd0;
    reg [1:0] bytes_a = 2'b11;
    reg [17:0] data_a = 18'd0;
    reg [17:0] data_b = 18'd0;
    reg [2:0] select_a = 3'b000;

    // x18 address: word on bits 13:4, byte enables on bits 1:0
    wire [13:0] address18_a = {word_a, 2'b00, bytes_a};
    wire [13:0] address18_b = {word_b, 2'b00, 2'b11};
    // x9 address: byte on bits 13:3
    reg [10:0] byte_a = 11'd0;
    reg [10:0] byte_b = 11'd0;
    wire [13:0] address9_a = {byte_a, 3'b000};
    wire [13:0] address9_b = {byte_b, 3'b000};

    wire [17:0] normal_a, normal_b, through_a, through_b, before_a, before_b, outreg_a, outreg_b;
    wire [17:0] narrow_a, narrow_b, selected_a, selected_b;

    dp16kd_vector #(.WRITEMODE("NORMAL")) normal_ram (clock, enable, output_enable, write, reset,
        address18_a, address18_b, data_a, data_b, 3'b000, 3'b000, normal_a, normal_b);
    dp16kd_vector #(.WRITEMODE("WRITETHROUGH")) through_ram (clock, enable, output_enable, write, reset,
        address18_a, address18_b, data_a, data_b, 3'b000, 3'b000, through_a, through_b);
    dp16kd_vector #(.WRITEMODE("READBEFOREWRITE")) before_ram (clock, enable, output_enable, write, reset,
        address18_a, address18_b, data_a, data_b, 3'b000, 3'b000, before_a, before_b);
    dp16kd_vector #(.WRITEMODE("READBEFOREWRITE"), .REGMODE("OUTREG")) outreg_ram (clock, enable, output_enable,
        write, reset, address18_a, address18_b, data_a, data_b, 3'b000, 3'b000, outreg_a, outreg_b);
    dp16kd_vector #(.WIDTH(9), .WRITEMODE("READBEFOREWRITE")) narrow_ram (clock, enable, output_enable, write,
        reset, address9_a, address9_b, data_a, data_b, 3'b000, 3'b000, narrow_a, narrow_b);
    dp16kd_vector #(.CSDECODE("0b101")) chip_select (clock, enable, output_enable, write, reset,
        address18_a, address18_b, data_a, data_b, select_a, 3'b000, selected_a, selected_b);

    task cycle;
        begin
            @(posedge clock);
            @(negedge clock);
        end
    endtask

    // Port A write of one x18 word in every block
    task write_a(input [9:0] word, input [17:0] data);
        begin
            word_a = word;
            data_a = data;
            byte_a = {word, 1'b0};
            write = 2'b01;
            cycle;
            write = 2'b00;
        end
    endtask

    integer n, errors;

    function [17:0] pattern(input integer word);
        pattern = 18'h15555 ^ (word * 1025);
    endfunction

    initial begin
        @(negedge clock);

        // Fill and read back through both ports
        select_a = 3'b101;
        for (n = 0; n < 1024; n = n + 1)
            write_a(n, pattern(n));
        errors = 0;
        for (n = 0; n < 1024; n = n + 1) begin
            word_a = n;
            word_b = 1023 - n;
            cycle;
            if (normal_a !== pattern(n) || normal_b !== pattern(1023 - n))
                errors = errors + 1;
            if (selected_a !== normal_a)
                errors = errors + 1;
        end
        check(errors == 0, "x18: 1024 words written on port A read back on both ports after one cycle");

        // Read during write on the same port
        word_a = 10'd100;
        cycle;
        check(normal_a === pattern(100), "read of word 100 before the write");
        data_a = 18'h2AAAA;
        write = 2'b01;
        cycle;
        write = 2'b00;
        check(normal_a === pattern(100), "NORMAL: output keeps its previous value during a write");
        check(through_a === 18'h2AAAA, "WRITETHROUGH: output shows the new data during a write");
        check(before_a === pattern(100), "READBEFOREWRITE: output shows the old data during a write");
        cycle;
        check(normal_a === 18'h2AAAA && before_a === 18'h2AAAA, "the new word reads back on the next cycle");

        // Read on port B while port A writes the same word
        word_a = 10'd200;
        word_b = 10'd200;
        data_a = 18'h0F0F0;
        write = 2'b01;
        cycle;
        write = 2'b00;
        check(before_b === pattern(200), "port B read during a port A write of that word returns the old data");
        cycle;
        check(before_b === 18'h0F0F0, "port B sees the new word on the next cycle");

        // Byte enables
        word_a = 10'd300;
        bytes_a = 2'b01;
        data_a = 18'h3FFFF;
        write = 2'b01;
        cycle;
        bytes_a = 2'b10;
        data_a = 18'h00000;
        cycle;
        write = 2'b00;
        bytes_a = 2'b11;
        cycle;
        check(normal_a === {9'h000, 9'h1FF}, "x18 byte enables on address bits 1 and 0 write one byte each");

        // Output register
        word_a = 10'd400;
        cycle;
        word_a = 10'd401;
        check(outreg_a !== before_a, "OUTREG lags NOREG");
        cycle;
        check(outreg_a === pattern(400), "OUTREG gives the word two cycles after the address");
        output_enable = 2'b00;
        cycle;
        cycle;
        check(outreg_a === pattern(400), "OCE low holds the output register");
        output_enable = 2'b11;

        // Clock enable
        enable = 2'b00;
        word_a = 10'd500;
        cycle;
        check(normal_a === pattern(401), "CE low holds the output latch");
        enable = 2'b11;

        // Synchronous reset of the output
        reset = 2'b01;
        #1 check(normal_a !== 18'd0, "RST waits for the clock edge in SYNC mode");
        cycle;
        check(normal_a === 18'd0 && outreg_a === 18'd0, "RST clears the output latch and register");
        reset = 2'b00;
        cycle;
        check(normal_a === pattern(500), "reads resume after RST");

        // Chip select
        select_a = 3'b000;
        word_a = 10'd600;
        cycle;
        check(selected_a === pattern(500), "a port whose CS pins differ from CSDECODE is idle");
        select_a = 3'b101;

        // x9 mode: 2048 bytes, read during write
        errors = 0;
        for (n = 0; n < 2048; n = n + 1) begin
            byte_a = n;
            data_a = {9'd0, n[8:0] ^ 9'h0A5};
            write = 2'b01;
            cycle;
        end
        write = 2'b00;
        for (n = 0; n < 2048; n = n + 1) begin
            byte_b = n;
            cycle;
            if (narrow_b[8:0] !== (n[8:0] ^ 9'h0A5))
                errors = errors + 1;
        end
        check(errors == 0, "x9: 2048 bytes written on port A read back on port B");
        byte_a = 11'd1500;
        data_a = 18'h00123;
        write = 2'b01;
        cycle;
        write = 2'b00;
        check(narrow_a[8:0] === (11'd1500 & 9'h1FF) ^ 9'h0A5, "x9 READBEFOREWRITE returns the old byte");
        cycle;
        check(narrow_a[8:0] === 9'h123, "x9 new byte reads back");
        finish;
    end
endmodule

// Vector view of one DP16KD
module dp16kd_vector #(
    parameter WIDTH = 18,
    parameter WRITEMODE = "NORMAL",
    parameter REGMODE = "NOREG",
    parameter CSDECODE = "0b000"
) (
    input clock,
    input [1:0] enable, output_enable, write, reset,
    input [13:0] address_a, address_b,
    input [17:0] data_a, data_b,
    input [2:0] select_a, select_b,
    output [17:0] out_a, out_b
);
    DP16KD #(
        .DATA_WIDTH_A(WIDTH), .DATA_WIDTH_B(WIDTH), .REGMODE_A(REGMODE), .REGMODE_B(REGMODE),
        .WRITEMODE_A(WRITEMODE), .WRITEMODE_B(WRITEMODE), .CSDECODE_A(CSDECODE),
        .CSDECODE_B("0b000"),
        .RESETMODE("SYNC"), .GSR("DISABLED")
    ) ram (
        .DIA17(data_a[17]), .DIA16(data_a[16]), .DIA15(data_a[15]), .DIA14(data_a[14]),
        .DIA13(data_a[13]), .DIA12(data_a[12]), .DIA11(data_a[11]), .DIA10(data_a[10]),
        .DIA9(data_a[9]), .DIA8(data_a[8]), .DIA7(data_a[7]), .DIA6(data_a[6]), .DIA5(data_a[5]),
        .DIA4(data_a[4]), .DIA3(data_a[3]), .DIA2(data_a[2]), .DIA1(data_a[1]), .DIA0(data_a[0]),
        .ADA13(address_a[13]), .ADA12(address_a[12]), .ADA11(address_a[11]), .ADA10(address_a[10]),
        .ADA9(address_a[9]), .ADA8(address_a[8]), .ADA7(address_a[7]), .ADA6(address_a[6]),
        .ADA5(address_a[5]), .ADA4(address_a[4]), .ADA3(address_a[3]), .ADA2(address_a[2]),
        .ADA1(address_a[1]), .ADA0(address_a[0]),
        .CEA(enable[0]), .OCEA(output_enable[0]), .CLKA(clock), .WEA(write[0]), .RSTA(reset[0]),
        .CSA2(select_a[2]), .CSA1(select_a[1]), .CSA0(select_a[0]),
        .DOA17(out_a[17]), .DOA16(out_a[16]), .DOA15(out_a[15]), .DOA14(out_a[14]),
        .DOA13(out_a[13]), .DOA12(out_a[12]), .DOA11(out_a[11]), .DOA10(out_a[10]), .DOA9(out_a[9]),
        .DOA8(out_a[8]), .DOA7(out_a[7]), .DOA6(out_a[6]), .DOA5(out_a[5]), .DOA4(out_a[4]),
        .DOA3(out_a[3]), .DOA2(out_a[2]), .DOA1(out_a[1]), .DOA0(out_a[0]),
        .DIB17(data_b[17]), .DIB16(data_b[16]), .DIB15(data_b[15]), .DIB14(data_b[14]),
        .DIB13(data_b[13]), .DIB12(data_b[12]), .DIB11(data_b[11]), .DIB10(data_b[10]),
        .DIB9(data_b[9]), .DIB8(data_b[8]), .DIB7(data_b[7]), .DIB6(data_b[6]), .DIB5(data_b[5]),
        .DIB4(data_b[4]), .DIB3(data_b[3]), .DIB2(data_b[2]), .DIB1(data_b[1]), .DIB0(data_b[0]),
        .ADB13(address_b[13]), .ADB12(address_b[12]), .ADB11(address_b[11]), .ADB10(address_b[10]),
        .ADB9(address_b[9]), .ADB8(address_b[8]), .ADB7(address_b[7]), .ADB6(address_b[6]),
        .ADB5(address_b[5]), .ADB4(address_b[4]), .ADB3(address_b[3]), .ADB2(address_b[2]),
        .ADB1(address_b[1]), .ADB0(address_b[0]),
        .CEB(enable[1]), .OCEB(output_enable[1]), .CLKB(clock), .WEB(write[1]), .RSTB(reset[1]),
        .CSB2(select_b[2]), .CSB1(select_b[1]), .CSB0(select_b[0]),
        .DOB17(out_b[17]), .DOB16(out_b[16]), .DOB15(out_b[15]), .DOB14(out_b[14]),
        .DOB13(out_b[13]), .DOB12(out_b[12]), .DOB11(out_b[11]), .DOB10(out_b[10]), .DOB9(out_b[9]),
        .DOB8(out_b[8]), .DOB7(out_b[7]), .DOB6(out_b[6]), .DOB5(out_b[5]), .DOB4(out_b[4]),
        .DOB3(out_b[3]), .DOB2(out_b[2]), .DOB1(out_b[1]), .DOB0(out_b[0]));
endmodule
