`timescale 1ns / 1ps
// Majority voter, exhaustive at one bit and random at 24 bits
module tb_vote3;
    `include "check.svh"

    logic       a1, b1, c1, y1;
    logic [23:0] a, b, c, y;

    vote3 #(.WIDTH(1))  narrow (.a(a1), .b(b1), .c(c1), .y(y1));
    vote3 #(.WIDTH(24)) wide   (.a, .b, .c, .y);

    initial begin
        for (int v = 0; v < 8; v++) begin
            {a1, b1, c1} = 3'(v);
            #1;
            `CHECK(y1 == ((a1 + b1 + c1) >= 2), $sformatf("vote of %b", v[2:0]))
        end

        for (int n = 0; n < 2000; n++) begin
            a = 24'($urandom);
            b = (n % 3 == 0) ? a : 24'($urandom);
            c = (n % 3 == 1) ? a : (a ^ (24'(1) << (n % 24)));
            #1;
            for (int i = 0; i < 24; i++)
                `CHECK(y[i] == ((a[i] + b[i] + c[i]) >= 2), $sformatf("bit %0d of sample %0d", i, n))
        end

        report("vote3");
    end
endmodule
