// Slice cells that the RTL instantiates, declared for elaboration only
(* blackbox *)
module LUT4 (input A, input B, input C, input D, output Z);
    parameter [15:0] INIT = 16'h0000;
endmodule

(* blackbox *)
module PFUMX (input ALUT, input BLUT, input C0, output Z);
endmodule

(* blackbox *)
module L6MUX21 (input D0, input D1, input SD, output Z);
endmodule
