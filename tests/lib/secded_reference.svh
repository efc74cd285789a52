// SECDED reference codeword for the library testbenches
function automatic logic [63:0] reference(input logic [31:0] data, input int data_bits);
    int         hamming_bits;
    int         positions;
    int         next_data;
    logic [63:0] by_position;
    logic [7:0]  check;
    logic        parity;
    hamming_bits = 1;
    while ((1 << hamming_bits) < data_bits + hamming_bits + 1) hamming_bits++;
    positions   = data_bits + hamming_bits;
    by_position = '0;
    next_data   = 0;
    for (int p = 1; p <= positions; p++)
        if ((p & (p - 1)) != 0) begin
            by_position[p] = data[next_data];
            next_data++;
        end
    check = '0;
    for (int i = 0; i < hamming_bits; i++)
        for (int p = 1; p <= positions; p++)
            if (((p >> i) & 1) != 0 && p != (1 << i)) check[i] ^= by_position[p];
    parity = 1'b0;
    for (int k = 0; k < data_bits; k++) parity ^= data[k];
    for (int i = 0; i < hamming_bits; i++) parity ^= check[i];
    reference = '0;
    for (int k = 0; k < data_bits; k++) reference[k] = data[k];
    for (int i = 0; i < hamming_bits; i++) reference[data_bits + i] = check[i];
    reference[data_bits + hamming_bits] = parity;
endfunction
