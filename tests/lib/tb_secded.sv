`timescale 1ns / 1ps
// SECDED encoder and decoder against a position-by-position reference,
// all single errors and a random sample of double errors at 16 and 32 bits
module tb_secded;
    `include "check.svh"

    localparam int CODE16 = 22;
    localparam int CODE32 = 39;

    logic [15:0]       data16, out16;
    logic [CODE16-1:0] code16, word16;
    logic              single16, double16;
    logic [31:0]       data32, out32;
    logic [CODE32-1:0] code32, word32;
    logic              single32, double32;

    secded_encode #(.DATA_BITS(16)) encode16 (.data(data16), .code(code16));
    secded_decode #(.DATA_BITS(16)) decode16 (.code(word16), .data(out16), .single(single16), .double(double16));
    secded_encode #(.DATA_BITS(32)) encode32 (.data(data32), .code(code32));
    secded_decode #(.DATA_BITS(32)) decode32 (.code(word32), .data(out32), .single(single32), .double(double32));

    `include "secded_reference.svh"

    task automatic check16(input logic [15:0] value, input bit all_doubles);
        logic [CODE16-1:0] clean;
        data16 = value;
        #1;
        clean = code16;
        `CHECK(64'(clean) == reference(32'(value), 16), $sformatf("encode16 %h", value))
        word16 = clean;
        #1;
        `CHECK(out16 == value && !single16 && !double16, $sformatf("clean16 %h", value))
        for (int i = 0; i < CODE16; i++) begin
            word16 = clean ^ (CODE16'(1) << i);
            #1;
            `CHECK(out16 == value && single16 && !double16, $sformatf("single16 %h bit %0d", value, i))
        end
        for (int i = 0; i < CODE16; i++)
            for (int j = i + 1; j < CODE16; j++)
                if (all_doubles || $urandom_range(0, 15) == 0) begin
                    word16 = clean ^ (CODE16'(1) << i) ^ (CODE16'(1) << j);
                    #1;
                    `CHECK(double16 && !single16, $sformatf("double16 %h bits %0d %0d", value, i, j))
                end
    endtask

    task automatic check32(input logic [31:0] value, input bit all_doubles);
        logic [CODE32-1:0] clean;
        data32 = value;
        #1;
        clean = code32;
        `CHECK(64'(clean) == reference(value, 32), $sformatf("encode32 %h", value))
        word32 = clean;
        #1;
        `CHECK(out32 == value && !single32 && !double32, $sformatf("clean32 %h", value))
        for (int i = 0; i < CODE32; i++) begin
            word32 = clean ^ (CODE32'(1) << i);
            #1;
            `CHECK(out32 == value && single32 && !double32, $sformatf("single32 %h bit %0d", value, i))
        end
        for (int i = 0; i < CODE32; i++)
            for (int j = i + 1; j < CODE32; j++)
                if (all_doubles || $urandom_range(0, 31) == 0) begin
                    word32 = clean ^ (CODE32'(1) << i) ^ (CODE32'(1) << j);
                    #1;
                    `CHECK(double32 && !single32, $sformatf("double32 %h bits %0d %0d", value, i, j))
                end
    endtask

    initial begin
        // layout spot checks: d[0] at position 3, so c[0] and c[1] follow d[0]
        data16 = 16'h0001;
        #1;
        `CHECK(code16 == {1'b1, 5'b00011, 16'h0001}, "layout of d[0]")

        // every 16-bit word, every single error, a sample of double errors
        for (int v = 0; v < 65536; v++) check16(16'(v), v < 64);

        // 32-bit words: patterns and random
        check32(32'h0000_0000, 1'b1);
        check32(32'hffff_ffff, 1'b1);
        check32(32'haaaa_5555, 1'b1);
        for (int n = 0; n < 20000; n++) check32($urandom, n < 16);

        report("secded");
    end
endmodule
