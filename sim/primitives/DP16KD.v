// ECP5 16 kbit block RAM (true dual port), simulation model
`timescale 1ns / 1ps
// verilator lint_off BLKSEQ
// verilator lint_off MULTIDRIVEN
// verilator lint_off PROCASSINIT
// verilator lint_off UNUSEDPARAM
// verilator lint_off UNUSEDSIGNAL
// verilator lint_off WIDTHEXPAND

module DP16KD(DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6,
    DIA5, DIA4, DIA3, DIA2, DIA1, DIA0, ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6,
    ADA5, ADA4, ADA3, ADA2, ADA1, ADA0, CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0, DOA17,
    DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3,
    DOA2, DOA1, DOA0, DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7,
    DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0, ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7,
    ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0, CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
    DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4,
    DOB3, DOB2, DOB1, DOB0);
    parameter DATA_WIDTH_A = 18;
    parameter DATA_WIDTH_B = 18;
    parameter REGMODE_A = "NOREG";
    parameter REGMODE_B = "NOREG";
    parameter RESETMODE = "SYNC";
    parameter ASYNC_RESET_RELEASE = "SYNC";
    parameter CSDECODE_A = "0b000";
    parameter CSDECODE_B = "0b000";
    parameter WRITEMODE_A = "NORMAL";
    parameter WRITEMODE_B = "NORMAL";
    parameter GSR = "ENABLED";
    parameter INIT_DATA = "STATIC";
    parameter WID = 0;
    parameter DIA17MUX = "DIA17";
    parameter DIA16MUX = "DIA16";
    parameter DIA15MUX = "DIA15";
    parameter DIA14MUX = "DIA14";
    parameter DIA13MUX = "DIA13";
    parameter DIA12MUX = "DIA12";
    parameter DIA11MUX = "DIA11";
    parameter DIA10MUX = "DIA10";
    parameter DIA9MUX = "DIA9";
    parameter DIA8MUX = "DIA8";
    parameter DIA7MUX = "DIA7";
    parameter DIA6MUX = "DIA6";
    parameter DIA5MUX = "DIA5";
    parameter DIA4MUX = "DIA4";
    parameter DIA3MUX = "DIA3";
    parameter DIA2MUX = "DIA2";
    parameter DIA1MUX = "DIA1";
    parameter DIA0MUX = "DIA0";
    parameter ADA13MUX = "ADA13";
    parameter ADA12MUX = "ADA12";
    parameter ADA11MUX = "ADA11";
    parameter ADA10MUX = "ADA10";
    parameter ADA9MUX = "ADA9";
    parameter ADA8MUX = "ADA8";
    parameter ADA7MUX = "ADA7";
    parameter ADA6MUX = "ADA6";
    parameter ADA5MUX = "ADA5";
    parameter ADA4MUX = "ADA4";
    parameter ADA3MUX = "ADA3";
    parameter ADA2MUX = "ADA2";
    parameter ADA1MUX = "ADA1";
    parameter ADA0MUX = "ADA0";
    parameter CEAMUX = "CEA";
    parameter OCEAMUX = "OCEA";
    parameter CLKAMUX = "CLKA";
    parameter WEAMUX = "WEA";
    parameter RSTAMUX = "RSTA";
    parameter CSA2MUX = "CSA2";
    parameter CSA1MUX = "CSA1";
    parameter CSA0MUX = "CSA0";
    parameter DOA17MUX = "DOA17";
    parameter DOA16MUX = "DOA16";
    parameter DOA15MUX = "DOA15";
    parameter DOA14MUX = "DOA14";
    parameter DOA13MUX = "DOA13";
    parameter DOA12MUX = "DOA12";
    parameter DOA11MUX = "DOA11";
    parameter DOA10MUX = "DOA10";
    parameter DOA9MUX = "DOA9";
    parameter DOA8MUX = "DOA8";
    parameter DOA7MUX = "DOA7";
    parameter DOA6MUX = "DOA6";
    parameter DOA5MUX = "DOA5";
    parameter DOA4MUX = "DOA4";
    parameter DOA3MUX = "DOA3";
    parameter DOA2MUX = "DOA2";
    parameter DOA1MUX = "DOA1";
    parameter DOA0MUX = "DOA0";
    parameter DIB17MUX = "DIB17";
    parameter DIB16MUX = "DIB16";
    parameter DIB15MUX = "DIB15";
    parameter DIB14MUX = "DIB14";
    parameter DIB13MUX = "DIB13";
    parameter DIB12MUX = "DIB12";
    parameter DIB11MUX = "DIB11";
    parameter DIB10MUX = "DIB10";
    parameter DIB9MUX = "DIB9";
    parameter DIB8MUX = "DIB8";
    parameter DIB7MUX = "DIB7";
    parameter DIB6MUX = "DIB6";
    parameter DIB5MUX = "DIB5";
    parameter DIB4MUX = "DIB4";
    parameter DIB3MUX = "DIB3";
    parameter DIB2MUX = "DIB2";
    parameter DIB1MUX = "DIB1";
    parameter DIB0MUX = "DIB0";
    parameter ADB13MUX = "ADB13";
    parameter ADB12MUX = "ADB12";
    parameter ADB11MUX = "ADB11";
    parameter ADB10MUX = "ADB10";
    parameter ADB9MUX = "ADB9";
    parameter ADB8MUX = "ADB8";
    parameter ADB7MUX = "ADB7";
    parameter ADB6MUX = "ADB6";
    parameter ADB5MUX = "ADB5";
    parameter ADB4MUX = "ADB4";
    parameter ADB3MUX = "ADB3";
    parameter ADB2MUX = "ADB2";
    parameter ADB1MUX = "ADB1";
    parameter ADB0MUX = "ADB0";
    parameter CEBMUX = "CEB";
    parameter OCEBMUX = "OCEB";
    parameter CLKBMUX = "CLKB";
    parameter WEBMUX = "WEB";
    parameter RSTBMUX = "RSTB";
    parameter CSB2MUX = "CSB2";
    parameter CSB1MUX = "CSB1";
    parameter CSB0MUX = "CSB0";
    parameter DOB17MUX = "DOB17";
    parameter DOB16MUX = "DOB16";
    parameter DOB15MUX = "DOB15";
    parameter DOB14MUX = "DOB14";
    parameter DOB13MUX = "DOB13";
    parameter DOB12MUX = "DOB12";
    parameter DOB11MUX = "DOB11";
    parameter DOB10MUX = "DOB10";
    parameter DOB9MUX = "DOB9";
    parameter DOB8MUX = "DOB8";
    parameter DOB7MUX = "DOB7";
    parameter DOB6MUX = "DOB6";
    parameter DOB5MUX = "DOB5";
    parameter DOB4MUX = "DOB4";
    parameter DOB3MUX = "DOB3";
    parameter DOB2MUX = "DOB2";
    parameter DOB1MUX = "DOB1";
    parameter DOB0MUX = "DOB0";
    parameter INITVAL_00 = 320'h0;
    parameter INITVAL_01 = 320'h0;
    parameter INITVAL_02 = 320'h0;
    parameter INITVAL_03 = 320'h0;
    parameter INITVAL_04 = 320'h0;
    parameter INITVAL_05 = 320'h0;
    parameter INITVAL_06 = 320'h0;
    parameter INITVAL_07 = 320'h0;
    parameter INITVAL_08 = 320'h0;
    parameter INITVAL_09 = 320'h0;
    parameter INITVAL_0A = 320'h0;
    parameter INITVAL_0B = 320'h0;
    parameter INITVAL_0C = 320'h0;
    parameter INITVAL_0D = 320'h0;
    parameter INITVAL_0E = 320'h0;
    parameter INITVAL_0F = 320'h0;
    parameter INITVAL_10 = 320'h0;
    parameter INITVAL_11 = 320'h0;
    parameter INITVAL_12 = 320'h0;
    parameter INITVAL_13 = 320'h0;
    parameter INITVAL_14 = 320'h0;
    parameter INITVAL_15 = 320'h0;
    parameter INITVAL_16 = 320'h0;
    parameter INITVAL_17 = 320'h0;
    parameter INITVAL_18 = 320'h0;
    parameter INITVAL_19 = 320'h0;
    parameter INITVAL_1A = 320'h0;
    parameter INITVAL_1B = 320'h0;
    parameter INITVAL_1C = 320'h0;
    parameter INITVAL_1D = 320'h0;
    parameter INITVAL_1E = 320'h0;
    parameter INITVAL_1F = 320'h0;
    parameter INITVAL_20 = 320'h0;
    parameter INITVAL_21 = 320'h0;
    parameter INITVAL_22 = 320'h0;
    parameter INITVAL_23 = 320'h0;
    parameter INITVAL_24 = 320'h0;
    parameter INITVAL_25 = 320'h0;
    parameter INITVAL_26 = 320'h0;
    parameter INITVAL_27 = 320'h0;
    parameter INITVAL_28 = 320'h0;
    parameter INITVAL_29 = 320'h0;
    parameter INITVAL_2A = 320'h0;
    parameter INITVAL_2B = 320'h0;
    parameter INITVAL_2C = 320'h0;
    parameter INITVAL_2D = 320'h0;
    parameter INITVAL_2E = 320'h0;
    parameter INITVAL_2F = 320'h0;
    parameter INITVAL_30 = 320'h0;
    parameter INITVAL_31 = 320'h0;
    parameter INITVAL_32 = 320'h0;
    parameter INITVAL_33 = 320'h0;
    parameter INITVAL_34 = 320'h0;
    parameter INITVAL_35 = 320'h0;
    parameter INITVAL_36 = 320'h0;
    parameter INITVAL_37 = 320'h0;
    parameter INITVAL_38 = 320'h0;
    parameter INITVAL_39 = 320'h0;
    parameter INITVAL_3A = 320'h0;
    parameter INITVAL_3B = 320'h0;
    parameter INITVAL_3C = 320'h0;
    parameter INITVAL_3D = 320'h0;
    parameter INITVAL_3E = 320'h0;
    parameter INITVAL_3F = 320'h0;
    input DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5,
        DIA4, DIA3, DIA2, DIA1, DIA0;
    input ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1,
        ADA0;
    input CEA, OCEA, CLKA, WEA, RSTA;
    input CSA2, CSA1, CSA0;
    output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5,
        DOA4, DOA3, DOA2, DOA1, DOA0;
    input DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5,
        DIB4, DIB3, DIB2, DIB1, DIB0;
    input ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1,
        ADB0;
    input CEB, OCEB, CLKB, WEB, RSTB;
    input CSB2, CSB1, CSB0;
    output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5,
        DOB4, DOB3, DOB2, DOB1, DOB0;

    localparam ASYNC = (RESETMODE == "ASYNC");

    // Storage
    // The array holds 1024 words of 18 bits as 2048 bytes of 9 bits. The x9
    // and x18 ports see every bit, the x1, x2 and x4 ports the low 8 bits of
    // each byte. The two families alias in a way we could not confirm, so a
    // port of each family on one block is refused.
    reg [8:0] mem [0:2047];

    function [2:0] csdecode;
        input [8*5-1:0] text;
        begin
            if (text[39:24] != "0b" || (text[23:16] != "0" && text[23:16] != "1")
                || (text[15:8] != "0" && text[15:8] != "1") || (text[7:0] != "0" && text[7:0] != "1"))
                csdecode = 3'bxxx;
            else
                csdecode = {text[16], text[8], text[0]};
        end
    endfunction

    function integer byte_index;
        input [13:0] address;
        input integer width;
        begin
            case (width)
                18: byte_index = {address[13:4], 1'b0};
                9: byte_index = address[13:3];
                default: byte_index = (address * width) / 8;
            endcase
        end
    endfunction

    function [17:0] read_word;
        input [13:0] address;
        input integer width;
        integer index, bit_offset, i;
        reg [7:0] low;
        begin
            index = byte_index(address, width);
            read_word = 18'd0;
            if (width == 18)
                read_word = {mem[index + 1], mem[index]};
            else if (width == 9)
                read_word = {9'd0, mem[index]};
            else begin
                low = mem[index][7:0];
                bit_offset = (address * width) % 8;
                for (i = 0; i < width; i = i + 1)
                    read_word[i] = low[bit_offset + i];
            end
        end
    endfunction

    // Byte enables
    // In x18 mode address bits 1 and 0 are the write enables of the upper and
    // lower byte, as Yosys connects them.
    function [17:0] merge_word;
        input [17:0] old_word;
        input [17:0] data;
        input [13:0] address;
        input integer width;
        integer i;
        begin
            merge_word = old_word;
            if (width == 18) begin
                if (address[0])
                    merge_word[8:0] = data[8:0];
                if (address[1])
                    merge_word[17:9] = data[17:9];
            end else begin
                for (i = 0; i < width; i = i + 1)
                    merge_word[i] = data[i];
            end
        end
    endfunction

    // Writes use nonblocking assignments, so a read of the other port in the
    // same time step returns the old word whatever order the clocks run in.
    task write_word;
        input [13:0] address;
        input [17:0] data;
        input integer width;
        integer index, bit_offset, i;
        reg [8:0] updated;
        begin
            index = byte_index(address, width);
            if (width == 18) begin
                mem[index] <= data[8:0];
                mem[index + 1] <= data[17:9];
            end else if (width == 9) begin
                mem[index] <= data[8:0];
            end else begin
                updated = mem[index];
                bit_offset = (address * width) % 8;
                for (i = 0; i < width; i = i + 1)
                    updated[bit_offset + i] = data[i];
                mem[index] <= updated;
            end
        end
    endtask

    task load_init;
        input integer slice;
        input [319:0] value;
        integer i;
        begin
            for (i = 0; i < 16; i = i + 1) begin
                mem[(slice * 16 + i) * 2] = value[i * 20 +: 9];
                mem[(slice * 16 + i) * 2 + 1] = value[i * 20 + 9 +: 9];
            end
        end
    endtask

    // Supported configurations
    initial begin
        if ((DATA_WIDTH_A != 1 && DATA_WIDTH_A != 2 && DATA_WIDTH_A != 4 && DATA_WIDTH_A != 9 && DATA_WIDTH_A != 18)
            || (DATA_WIDTH_B != 1 && DATA_WIDTH_B != 2 && DATA_WIDTH_B != 4 && DATA_WIDTH_B != 9 && DATA_WIDTH_B != 18))
            $fatal(1, "DP16KD %m: data widths %0d and %0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
        if ((DATA_WIDTH_A >= 9) != (DATA_WIDTH_B >= 9))
            $fatal(1, "DP16KD %m: mixing widths %0d and %0d is not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
        if ((REGMODE_A != "NOREG" && REGMODE_A != "OUTREG") || (REGMODE_B != "NOREG" && REGMODE_B != "OUTREG"))
            $fatal(1, "DP16KD %m: REGMODE %s, %s is not modelled", REGMODE_A, REGMODE_B);
        if ((WRITEMODE_A != "NORMAL" && WRITEMODE_A != "WRITETHROUGH" && WRITEMODE_A != "READBEFOREWRITE")
            || (WRITEMODE_B != "NORMAL" && WRITEMODE_B != "WRITETHROUGH" && WRITEMODE_B != "READBEFOREWRITE"))
            $fatal(1, "DP16KD %m: WRITEMODE %s, %s is not modelled", WRITEMODE_A, WRITEMODE_B);
        if (RESETMODE != "SYNC" && RESETMODE != "ASYNC")
            $fatal(1, "DP16KD %m: unknown RESETMODE %s", RESETMODE);
        if (csdecode(CSDECODE_A) === 3'bxxx || csdecode(CSDECODE_B) === 3'bxxx)
            $fatal(1, "DP16KD %m: CSDECODE %s, %s is not of the form 0bxxx", CSDECODE_A, CSDECODE_B);
        if (DIA17MUX != "DIA17" || DIA16MUX != "DIA16" || DIA15MUX != "DIA15" ||
            DIA14MUX != "DIA14" || DIA13MUX != "DIA13" || DIA12MUX != "DIA12" ||
            DIA11MUX != "DIA11" || DIA10MUX != "DIA10" || DIA9MUX != "DIA9" || DIA8MUX
            != "DIA8" || DIA7MUX != "DIA7" || DIA6MUX != "DIA6" || DIA5MUX != "DIA5" ||
            DIA4MUX != "DIA4" || DIA3MUX != "DIA3" || DIA2MUX != "DIA2" || DIA1MUX !=
            "DIA1" || DIA0MUX != "DIA0" || ADA13MUX != "ADA13" || ADA12MUX != "ADA12" ||
            ADA11MUX != "ADA11" || ADA10MUX != "ADA10" || ADA9MUX != "ADA9" || ADA8MUX
            != "ADA8" || ADA7MUX != "ADA7" || ADA6MUX != "ADA6" || ADA5MUX != "ADA5" ||
            ADA4MUX != "ADA4" || ADA3MUX != "ADA3" || ADA2MUX != "ADA2" || ADA1MUX !=
            "ADA1" || ADA0MUX != "ADA0" || CEAMUX != "CEA" || OCEAMUX != "OCEA" ||
            CLKAMUX != "CLKA" || WEAMUX != "WEA" || RSTAMUX != "RSTA" || CSA2MUX !=
            "CSA2" || CSA1MUX != "CSA1" || CSA0MUX != "CSA0" || DOA17MUX != "DOA17" ||
            DOA16MUX != "DOA16" || DOA15MUX != "DOA15" || DOA14MUX != "DOA14" ||
            DOA13MUX != "DOA13" || DOA12MUX != "DOA12" || DOA11MUX != "DOA11" ||
            DOA10MUX != "DOA10" || DOA9MUX != "DOA9" || DOA8MUX != "DOA8" || DOA7MUX !=
            "DOA7" || DOA6MUX != "DOA6" || DOA5MUX != "DOA5" || DOA4MUX != "DOA4" ||
            DOA3MUX != "DOA3" || DOA2MUX != "DOA2" || DOA1MUX != "DOA1" || DOA0MUX !=
            "DOA0" || DIB17MUX != "DIB17" || DIB16MUX != "DIB16" || DIB15MUX != "DIB15"
            || DIB14MUX != "DIB14" || DIB13MUX != "DIB13" || DIB12MUX != "DIB12" ||
            DIB11MUX != "DIB11" || DIB10MUX != "DIB10" || DIB9MUX != "DIB9" || DIB8MUX
            != "DIB8" || DIB7MUX != "DIB7" || DIB6MUX != "DIB6" || DIB5MUX != "DIB5" ||
            DIB4MUX != "DIB4" || DIB3MUX != "DIB3" || DIB2MUX != "DIB2" || DIB1MUX !=
            "DIB1" || DIB0MUX != "DIB0" || ADB13MUX != "ADB13" || ADB12MUX != "ADB12" ||
            ADB11MUX != "ADB11" || ADB10MUX != "ADB10" || ADB9MUX != "ADB9" || ADB8MUX
            != "ADB8" || ADB7MUX != "ADB7" || ADB6MUX != "ADB6" || ADB5MUX != "ADB5" ||
            ADB4MUX != "ADB4" || ADB3MUX != "ADB3" || ADB2MUX != "ADB2" || ADB1MUX !=
            "ADB1" || ADB0MUX != "ADB0" || CEBMUX != "CEB" || OCEBMUX != "OCEB" ||
            CLKBMUX != "CLKB" || WEBMUX != "WEB" || RSTBMUX != "RSTB" || CSB2MUX !=
            "CSB2" || CSB1MUX != "CSB1" || CSB0MUX != "CSB0" || DOB17MUX != "DOB17" ||
            DOB16MUX != "DOB16" || DOB15MUX != "DOB15" || DOB14MUX != "DOB14" ||
            DOB13MUX != "DOB13" || DOB12MUX != "DOB12" || DOB11MUX != "DOB11" ||
            DOB10MUX != "DOB10" || DOB9MUX != "DOB9" || DOB8MUX != "DOB8" || DOB7MUX !=
            "DOB7" || DOB6MUX != "DOB6" || DOB5MUX != "DOB5" || DOB4MUX != "DOB4" ||
            DOB3MUX != "DOB3" || DOB2MUX != "DOB2" || DOB1MUX != "DOB1" || DOB0MUX !=
            "DOB0")
            $fatal(1, "DP16KD %m: inverted or constant pin muxes are not modelled");
        load_init(0, INITVAL_00);
        load_init(1, INITVAL_01);
        load_init(2, INITVAL_02);
        load_init(3, INITVAL_03);
        load_init(4, INITVAL_04);
        load_init(5, INITVAL_05);
        load_init(6, INITVAL_06);
        load_init(7, INITVAL_07);
        load_init(8, INITVAL_08);
        load_init(9, INITVAL_09);
        load_init(10, INITVAL_0A);
        load_init(11, INITVAL_0B);
        load_init(12, INITVAL_0C);
        load_init(13, INITVAL_0D);
        load_init(14, INITVAL_0E);
        load_init(15, INITVAL_0F);
        load_init(16, INITVAL_10);
        load_init(17, INITVAL_11);
        load_init(18, INITVAL_12);
        load_init(19, INITVAL_13);
        load_init(20, INITVAL_14);
        load_init(21, INITVAL_15);
        load_init(22, INITVAL_16);
        load_init(23, INITVAL_17);
        load_init(24, INITVAL_18);
        load_init(25, INITVAL_19);
        load_init(26, INITVAL_1A);
        load_init(27, INITVAL_1B);
        load_init(28, INITVAL_1C);
        load_init(29, INITVAL_1D);
        load_init(30, INITVAL_1E);
        load_init(31, INITVAL_1F);
        load_init(32, INITVAL_20);
        load_init(33, INITVAL_21);
        load_init(34, INITVAL_22);
        load_init(35, INITVAL_23);
        load_init(36, INITVAL_24);
        load_init(37, INITVAL_25);
        load_init(38, INITVAL_26);
        load_init(39, INITVAL_27);
        load_init(40, INITVAL_28);
        load_init(41, INITVAL_29);
        load_init(42, INITVAL_2A);
        load_init(43, INITVAL_2B);
        load_init(44, INITVAL_2C);
        load_init(45, INITVAL_2D);
        load_init(46, INITVAL_2E);
        load_init(47, INITVAL_2F);
        load_init(48, INITVAL_30);
        load_init(49, INITVAL_31);
        load_init(50, INITVAL_32);
        load_init(51, INITVAL_33);
        load_init(52, INITVAL_34);
        load_init(53, INITVAL_35);
        load_init(54, INITVAL_36);
        load_init(55, INITVAL_37);
        load_init(56, INITVAL_38);
        load_init(57, INITVAL_39);
        load_init(58, INITVAL_3A);
        load_init(59, INITVAL_3B);
        load_init(60, INITVAL_3C);
        load_init(61, INITVAL_3D);
        load_init(62, INITVAL_3E);
        load_init(63, INITVAL_3F);
    end

    // Port A
    wire [17:0] di_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [13:0] ad_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire selected_a = ({CSA2, CSA1, CSA0} == csdecode(CSDECODE_A));
    reg [17:0] latch_a = 18'd0;
    reg [17:0] out_a = 18'd0;
    reg [17:0] old_a;
    reg [17:0] new_a;

    always @(posedge CLKA or posedge (ASYNC & RSTA)) begin
        if (RSTA === 1'b1) begin
            latch_a <= 18'd0;
            out_a <= 18'd0;
        end else begin
            if (OCEA === 1'b1)
                out_a <= latch_a;
            if (CEA === 1'b1 && selected_a) begin
                old_a = read_word(ad_a, DATA_WIDTH_A);
                if (WEA === 1'b1) begin
                    new_a = merge_word(old_a, di_a, ad_a, DATA_WIDTH_A);
                    write_word(ad_a, new_a, DATA_WIDTH_A);
                    if (WRITEMODE_A == "WRITETHROUGH")
                        latch_a <= new_a;
                    else if (WRITEMODE_A == "READBEFOREWRITE")
                        latch_a <= old_a;
                end else begin
                    latch_a <= old_a;
                end
            end
        end
    end

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = (REGMODE_A == "OUTREG") ? out_a : latch_a;

    // Port B
    wire [17:0] di_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] ad_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
    wire selected_b = ({CSB2, CSB1, CSB0} == csdecode(CSDECODE_B));
    reg [17:0] latch_b = 18'd0;
    reg [17:0] out_b = 18'd0;
    reg [17:0] old_b;
    reg [17:0] new_b;

    always @(posedge CLKB or posedge (ASYNC & RSTB)) begin
        if (RSTB === 1'b1) begin
            latch_b <= 18'd0;
            out_b <= 18'd0;
        end else begin
            if (OCEB === 1'b1)
                out_b <= latch_b;
            if (CEB === 1'b1 && selected_b) begin
                old_b = read_word(ad_b, DATA_WIDTH_B);
                if (WEB === 1'b1) begin
                    new_b = merge_word(old_b, di_b, ad_b, DATA_WIDTH_B);
                    write_word(ad_b, new_b, DATA_WIDTH_B);
                    if (WRITEMODE_B == "WRITETHROUGH")
                        latch_b <= new_b;
                    else if (WRITEMODE_B == "READBEFOREWRITE")
                        latch_b <= old_b;
                end else begin
                    latch_b <= old_b;
                end
            end
        end
    end

    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = (REGMODE_B == "OUTREG") ? out_b : latch_b;

    // Write collision
    // Two writes to one byte in the same time step leave port B's data. The
    // real outcome is undefined, so it is reported.
    integer first_a, last_a, first_b, last_b;
    always @(posedge CLKA)
        if (CEA === 1'b1 && WEA === 1'b1 && CEB === 1'b1 && WEB === 1'b1 && CLKB === 1'b1
            && selected_a && selected_b) begin
            first_a = byte_index(ad_a, DATA_WIDTH_A);
            last_a = first_a + (DATA_WIDTH_A == 18 ? 1 : 0);
            first_b = byte_index(ad_b, DATA_WIDTH_B);
            last_b = first_b + (DATA_WIDTH_B == 18 ? 1 : 0);
            if (first_a <= last_b && first_b <= last_a)
                $display("DP16KD %m: warning, both ports write byte %0d at %0t", first_a, $time);
        end
endmodule
// verilator lint_on BLKSEQ
// verilator lint_on MULTIDRIVEN
// verilator lint_on PROCASSINIT
// verilator lint_on UNUSEDPARAM
// verilator lint_on UNUSEDSIGNAL
// verilator lint_on WIDTHEXPAND
