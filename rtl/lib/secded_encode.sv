// SECDED encoder, codeword {p, c[r-1:0], d[k-1:0]}
module secded_encode
    import lfb_pkg::*;
#(
    parameter  int DATA_BITS  = 16,
    localparam int CHECK_BITS = secded_check_bits(DATA_BITS),
    localparam int CODE_BITS  = DATA_BITS + CHECK_BITS
) (
    input  logic [DATA_BITS-1:0] data,
    output logic [CODE_BITS-1:0] code
);

    localparam int HAMMING_BITS = CHECK_BITS - 1;

    // Hamming position of data bit k, stepping over the check positions
    function automatic int data_position(input int k);
        int position;
        position = k + 1;
        for (int power = 0; power < 8; power++)
            if ((1 << power) <= position) position++;
        return position;
    endfunction

    // check_mask[i][k] is set when check bit i covers data bit k
    logic [HAMMING_BITS-1:0][DATA_BITS-1:0] check_mask;

    for (genvar k = 0; k < DATA_BITS; k++) begin : layout
        localparam int POSITION = data_position(k);
        for (genvar i = 0; i < HAMMING_BITS; i++) begin : covered
            assign check_mask[i][k] = ((POSITION >> i) & 1) != 0;
        end
    end

    logic [HAMMING_BITS-1:0] check;

    for (genvar i = 0; i < HAMMING_BITS; i++) begin : parity_tree
        assign check[i] = ^(data & check_mask[i]);
    end

    assign code = {^{check, data}, check, data};

endmodule
