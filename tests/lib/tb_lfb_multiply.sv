`timescale 1ns / 1ps
// Multiplier wrapper against the * operator, with and without input registers
module tb_lfb_multiply;
    `include "check.svh"

    logic clk = 1'b0;
    always #5 clk = ~clk;

    logic signed [17:0] a18, b18;
    logic signed [15:0] a16, b16;
    logic signed [35:0] full;
    logic signed [33:0] mixed;
    logic signed [31:0] narrow;

    lfb_multiply #(.A_BITS(18), .B_BITS(18), .PRODUCT_BITS(36)) full_width (
        .clk, .a(a18), .b(b18), .product(full)
    );
    lfb_multiply #(.A_BITS(18), .B_BITS(16), .PRODUCT_BITS(34)) coefficient_by_sample (
        .clk, .a(a18), .b(b16), .product(mixed)
    );
    lfb_multiply #(.A_BITS(16), .B_BITS(16), .PRODUCT_BITS(32), .INPUT_REGISTERS(1'b0)) output_only (
        .clk, .a(a16), .b(b16), .product(narrow)
    );

    localparam int CYCLES = 3000;
    logic signed [35:0] expected_full   [CYCLES];
    logic signed [33:0] expected_mixed  [CYCLES];
    logic signed [31:0] expected_narrow [CYCLES];

    // extremes first, then random operands
    function automatic logic signed [17:0] operand(input int n, input int bits);
        case (n % 8)
            0: return -(18'sd1 <<< (bits - 1));
            1: return (18'sd1 <<< (bits - 1)) - 1;
            2: return '0;
            3: return -18'sd1;
            default: return $signed(18'($urandom)) >>> (18 - bits);
        endcase
    endfunction

    initial begin
        for (int n = 0; n < CYCLES; n++) begin
            @(negedge clk);
            a18 = operand(n, 18);
            b18 = operand(n / 8, 18);
            a16 = 16'(operand(n / 3, 16));
            b16 = 16'(operand(n / 5, 16));
            expected_full[n]   = 36'(a18) * 36'(b18);
            expected_mixed[n]  = 34'(a18) * 34'(b16);
            expected_narrow[n] = 32'(a16) * 32'(b16);
            if (n >= 2) begin
                `CHECK(full == expected_full[n-2], $sformatf("18 x 18 product of cycle %0d", n - 2))
                `CHECK(mixed == expected_mixed[n-2], $sformatf("18 x 16 product of cycle %0d", n - 2))
            end
            if (n >= 1)
                `CHECK(narrow == expected_narrow[n-1], $sformatf("product without input registers of cycle %0d", n - 1))
        end

        report("lfb_multiply");
    end
endmodule
