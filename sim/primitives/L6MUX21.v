// ECP5 multiplexer of two slices' PFUMX outputs, simulation model
`timescale 1ns / 1ps

module L6MUX21 (D0, D1, SD, Z);
    input D0;
    input D1;
    input SD;
    output Z;

    assign Z = SD ? D1 : D0;
endmodule
