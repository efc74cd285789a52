// Flag of three registered copies that are not all equal, one LUT4 per bit
module tmr_disagree #(
    parameter int WIDTH = 1
) (
    input  logic [2:0][WIDTH-1:0] copies,
    output logic                  differ
);

    // Each LUT4 takes one bit of the three copies and the flag of the bit
    // before it, in chains of three, so a bit costs one LUT4 and the chain
    // adds two levels. Left to synthesis the same compare took about 1.5 LUT4
    // per bit.
    localparam int CHAIN  = 3;
    localparam int GROUPS = (WIDTH + CHAIN - 1) / CHAIN;

    // Z = D | (A != B) | (B != C), INIT bit {D, C, B, A}
    localparam logic [15:0] DIFFER = 16'hFF7E;

    logic [GROUPS-1:0] group_differ;

    for (genvar g = 0; g < GROUPS; g++) begin : group
        logic [CHAIN:0] chain;

        assign chain[0] = 1'b0;

        for (genvar k = 0; k < CHAIN; k++) begin : link
            localparam int BIT = CHAIN * g + k;

            if (BIT < WIDTH) begin : used
                LUT4 #(.INIT(DIFFER)) compare (
                    .A(copies[0][BIT]), .B(copies[1][BIT]), .C(copies[2][BIT]), .D(chain[k]),
                    .Z(chain[k + 1])
                );
            end else begin : unused
                assign chain[k + 1] = chain[k];
            end
        end

        assign group_differ[g] = chain[CHAIN];
    end

    assign differ = |group_differ;

endmodule
