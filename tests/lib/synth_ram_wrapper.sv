// Synthesis wrapper for the library resource check
module synth_ram_wrapper
    import lfb_pkg::*;
#(
    parameter int DATA_BITS = 16,
    parameter int DEPTH     = 1000
) (
    input  logic                             clk,
    input  logic                             reset,
    input  logic                             read_enable,
    input  logic [$clog2(DEPTH)-1:0]         read_address,
    output logic [DATA_BITS-1:0]             read_data,
    output logic                             read_sec,
    output logic [2:0]                       read_ded_copies,
    input  logic [2:0]                       access_enable_copies,
    input  logic [2:0]                       access_write_copies,
    input  logic [2:0][$clog2(DEPTH)-1:0]    access_address_copies,
    input  logic [2:0][DATA_BITS-1:0]        access_data_copies,
    output logic [DATA_BITS-1:0]             access_read_data,
    output logic                             access_sec,
    output logic [2:0]                       access_ded_copies
);

    secded_ram #(.DATA_BITS(DATA_BITS), .DEPTH(DEPTH)) ram (
        .clk, .reset, .read_enable, .read_address, .read_data, .read_valid(), .read_sec,
        .read_ded_copies, .access_enable_copies, .access_write_copies, .access_address_copies,
        .access_data_copies, .access_read_data, .access_read_valid(), .access_sec,
        .access_ded_copies
    );

endmodule
