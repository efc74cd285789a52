// True dual-port block RAM storing SECDED codewords, both ports on one clock.
// Port A is the datapath read, with the EBR output register and a register
// after correction, so data leaves three cycles after its address. Port B
// reads or writes, and its address, enable and write data arrive as three
// copies that are voted straight in front of the RAM. One decoder per port
// reads the single output word, and its double-error flag is registered in
// copy_a, copy_b and copy_c.
module secded_ram
    import lfb_pkg::*;
#(
    parameter  int DATA_BITS    = 16,
    parameter  int DEPTH        = 1024,
    parameter  bit ACCESS_READ  = 1'b1,
    localparam int ADDRESS_BITS = $clog2(DEPTH),
    localparam int CODE_BITS    = DATA_BITS + secded_check_bits(DATA_BITS)
) (
    input  logic                         clk,
    input  logic                         reset,

    input  logic                         read_enable,
    input  logic [ADDRESS_BITS-1:0]      read_address,
    output logic [DATA_BITS-1:0]         read_data,
    output logic                         read_valid,
    output logic                         read_sec,
    output logic [2:0]                   read_ded_copies,

    input  logic [2:0]                   access_enable_copies,
    input  logic [2:0]                   access_write_copies,
    input  logic [2:0][ADDRESS_BITS-1:0] access_address_copies,
    input  logic [2:0][DATA_BITS-1:0]    access_data_copies,
    output logic [DATA_BITS-1:0]         access_read_data,
    output logic                         access_read_valid,
    output logic                         access_sec,
    output logic [2:0]                   access_ded_copies
);

    // Storage, reachable by name for fault injection. Under Verilator the
    // array is cleared by its initializer, which runs before any initial
    // block, so a testbench may load words at time zero. Icarus takes no
    // initializer on an unpacked array and keeps the loop.
`ifdef VERILATOR
    // verilator lint_off PROCASSINIT
    (* no_rw_check *)
    logic [CODE_BITS-1:0] memory [DEPTH] = '{default: '0};
    // verilator lint_on PROCASSINIT
`else
    (* no_rw_check *)
    logic [CODE_BITS-1:0] memory [DEPTH];

    initial for (int i = 0; i < DEPTH; i++) memory[i] = '0;
`endif

    // Port B vote at the RAM inputs
    logic                    access_enable;
    logic                    access_write;
    logic [ADDRESS_BITS-1:0] access_address;
    logic [DATA_BITS-1:0]    access_data;
    logic [CODE_BITS-1:0]    access_code;

    vote3 #(.WIDTH(1)) vote_enable (
        .a(access_enable_copies[0]), .b(access_enable_copies[1]), .c(access_enable_copies[2]),
        .y(access_enable)
    );
    vote3 #(.WIDTH(1)) vote_write (
        .a(access_write_copies[0]), .b(access_write_copies[1]), .c(access_write_copies[2]),
        .y(access_write)
    );
    vote3 #(.WIDTH(ADDRESS_BITS)) vote_address (
        .a(access_address_copies[0]), .b(access_address_copies[1]), .c(access_address_copies[2]),
        .y(access_address)
    );
    vote3 #(.WIDTH(DATA_BITS)) vote_data (
        .a(access_data_copies[0]), .b(access_data_copies[1]), .c(access_data_copies[2]),
        .y(access_data)
    );

    secded_encode #(.DATA_BITS(DATA_BITS)) encoder (.data(access_data), .code(access_code));

    // Both ports are shut in reset. A planned reset is asserted a few cycles
    // before the reference switch, so no enable is high when a runt clock
    // pulse reaches the block. Port A's flops run on the falling edge, which
    // sees the release half a cycle before the first rising edge after it,
    // because the datapath reads in that very cycle. This is a half-cycle
    // path from the bunch reset and on to the block's enable.
    logic [2:0] open_copies;
    logic [2:0] read_open_copies;
    logic       open;
    logic       read_open;
    logic       access_port_enable;
    logic       read_port_enable;

    vote3 #(.WIDTH(1)) vote_open (
        .a(open_copies[0]), .b(open_copies[1]), .c(open_copies[2]), .y(open)
    );
    vote3 #(.WIDTH(1)) vote_read_open (
        .a(read_open_copies[0]), .b(read_open_copies[1]), .c(read_open_copies[2]), .y(read_open)
    );

    assign access_port_enable = access_enable & open;
    assign read_port_enable   = read_enable & read_open;

    // Array and output registers
    logic [CODE_BITS-1:0] read_word;
    logic [CODE_BITS-1:0] read_word_out;
    logic [CODE_BITS-1:0] access_word;
    logic [CODE_BITS-1:0] access_word_out;

    always_ff @(posedge clk) begin
        if (read_port_enable) read_word <= memory[read_address];
        read_word_out <= read_word;
    end

    always_ff @(posedge clk) begin
        if (access_port_enable) begin
            if (access_write) memory[access_address] <= access_code;
            access_word <= memory[access_address];
        end
        access_word_out <= access_word;
    end

    // Valid pipelines
    logic [1:0] read_pending;
    logic [1:0] access_pending;

    always_ff @(posedge clk) begin
        if (reset) begin
            read_pending      <= '0;
            access_pending    <= '0;
            read_valid        <= 1'b0;
            access_read_valid <= 1'b0;
        end else begin
            read_pending      <= {read_pending[0], read_port_enable};
            access_pending    <= {access_pending[0], access_port_enable & ~access_write};
            read_valid        <= read_pending[1];
            access_read_valid <= access_pending[1];
        end
    end

    // Correction
    logic [DATA_BITS-1:0] read_corrected;
    logic [DATA_BITS-1:0] access_corrected;
    logic                 read_single;
    logic                 access_single;
    logic                 read_double;
    logic                 access_double;

    secded_decode #(.DATA_BITS(DATA_BITS)) read_decoder (
        .code(read_word_out), .data(read_corrected), .single(read_single), .double(read_double)
    );
    if (ACCESS_READ) begin : access_decode
        secded_decode #(.DATA_BITS(DATA_BITS)) access_decoder (
            .code(access_word_out), .data(access_corrected), .single(access_single),
            .double(access_double)
        );
    end else begin : access_write_only
        assign access_corrected = '0;
        assign access_single    = 1'b0;
        assign access_double    = 1'b0;
    end

    always_ff @(posedge clk) begin
        read_data        <= read_corrected;
        access_read_data <= access_corrected;
        if (reset) begin
            read_sec   <= 1'b0;
            access_sec <= 1'b0;
        end else begin
            read_sec   <= read_single & read_pending[1];
            access_sec <= access_single & access_pending[1];
        end
    end

    // Double-error flags
    // The decoders are combinational and read the one output register of each
    // port, so a copy of its own would guard against no upset that this does
    // not. Only the flag registers are kept in three copies.
    secded_ram_check copy_a (
        .clk, .reset,
        .read_double, .read_check(read_pending[1]), .read_ded(read_ded_copies[0]),
        .access_double, .access_check(access_pending[1]),
        .access_ded(access_ded_copies[0]), .open(open_copies[0]),
        .read_open(read_open_copies[0])
    );
    secded_ram_check copy_b (
        .clk, .reset,
        .read_double, .read_check(read_pending[1]), .read_ded(read_ded_copies[1]),
        .access_double, .access_check(access_pending[1]),
        .access_ded(access_ded_copies[1]), .open(open_copies[1]),
        .read_open(read_open_copies[1])
    );
    secded_ram_check copy_c (
        .clk, .reset,
        .read_double, .read_check(read_pending[1]), .read_ded(read_ded_copies[2]),
        .access_double, .access_check(access_pending[1]),
        .access_ded(access_ded_copies[2]), .open(open_copies[2]),
        .read_open(read_open_copies[2])
    );

endmodule

(* keep_hierarchy *)
module secded_ram_check (
    input  logic clk,
    input  logic reset,
    input  logic read_double,
    input  logic read_check,
    output logic read_ded,
    input  logic access_double,
    input  logic access_check,
    output logic access_ded,
    output logic open,
    output logic read_open
);

    always_ff @(posedge clk) begin
        if (reset) begin
            read_ded   <= 1'b0;
            access_ded <= 1'b0;
            open       <= 1'b0;
        end else begin
            read_ded   <= read_double & read_check;
            access_ded <= access_double & access_check;
            open       <= 1'b1;
        end
    end

    always_ff @(negedge clk) begin
        if (reset) read_open <= 1'b0;
        else       read_open <= 1'b1;
    end

endmodule
