// Small design whose Yosys netlist exercises DP16KD, MULT18X18D and the
// Yosys cell library together
module prim_netlist_top (
    input clock_a,
    input clock_b,
    input write_a,
    input write_b,
    input [10:0] address_a,
    input [10:0] address_b,
    input [21:0] data_a,
    input [21:0] data_b,
    input signed [17:0] factor_a,
    input signed [17:0] factor_b,
    output logic [21:0] short_a,
    output logic [21:0] short_b,
    output logic [21:0] long_a,
    output logic [21:0] long_b,
    output logic signed [35:0] product
);
    // 1024 x 22, two x18 blocks
    logic [21:0] short_memory [1024];
    initial
        for (int i = 0; i < 1024; i++)
            short_memory[i] = 22'(i * 4099 + 17);

    always_ff @(posedge clock_a) begin
        if (write_a)
            short_memory[address_a[9:0]] <= data_a;
        short_a <= short_memory[address_a[9:0]];
    end

    always_ff @(posedge clock_b) begin
        if (write_b)
            short_memory[address_b[9:0]] <= data_b;
        short_b <= short_memory[address_b[9:0]];
    end

    // 2048 x 22, three x9 blocks
    logic [21:0] long_memory [2048];
    initial
        for (int i = 0; i < 2048; i++)
            long_memory[i] = 22'(i * 977 + 5);

    always_ff @(posedge clock_a) begin
        if (write_a)
            long_memory[address_a] <= data_a ^ 22'h2AAAAA;
        long_a <= long_memory[address_a];
    end

    always_ff @(posedge clock_b) begin
        if (write_b)
            long_memory[address_b] <= data_b ^ 22'h155555;
        long_b <= long_memory[address_b];
    end

    // Registered signed product
    logic signed [17:0] factor_a_reg, factor_b_reg;
    always_ff @(posedge clock_a) begin
        factor_a_reg <= factor_a;
        factor_b_reg <= factor_b;
        product <= factor_a_reg * factor_b_reg;
    end
endmodule
