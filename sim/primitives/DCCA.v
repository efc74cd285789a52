// ECP5 primary clock buffer with enable, simulation model
`timescale 1ns / 1ps

module DCCA (CLKI, CE, CLKO);
    input CLKI;
    input CE;
    output CLKO;

    // CE gates the clock at once, with no synchronization to CLKI.
    assign CLKO = CLKI & (CE === 1'b1);
endmodule
