// SECDED decoder with correction of the data bits
module secded_decode
    import lfb_pkg::*;
#(
    parameter  int DATA_BITS  = 16,
    localparam int CHECK_BITS = secded_check_bits(DATA_BITS),
    localparam int CODE_BITS  = DATA_BITS + CHECK_BITS
) (
    input  logic [CODE_BITS-1:0] code,
    output logic [DATA_BITS-1:0] data,
    output logic                 single,
    output logic                 double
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

    localparam int POSITIONS = DATA_BITS + HAMMING_BITS;

    logic [HAMMING_BITS-1:0] syndrome;
    logic                    parity;
    logic                    in_range;

    for (genvar i = 0; i < HAMMING_BITS; i++) begin : syndrome_tree
        assign syndrome[i] = code[DATA_BITS + i] ^ (^(code[DATA_BITS-1:0] & check_mask[i]));
    end

    assign parity   = ^code;
    assign in_range = (int'(syndrome) <= POSITIONS);

    // A syndrome beyond the last position with odd parity is three or more
    // errors, so it is reported as uncorrectable rather than corrected.
    assign single = parity & in_range;
    assign double = (syndrome != '0) & (~parity | ~in_range);

    for (genvar k = 0; k < DATA_BITS; k++) begin : correction
        localparam int POSITION = data_position(k);
        assign data[k] = code[k] ^ (parity && syndrome == HAMMING_BITS'(POSITION));
    end

endmodule
