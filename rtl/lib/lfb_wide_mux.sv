// Wide multiplexer built from LUT4, PFUMX and L6MUX21 cells.
// Each group of eight inputs takes four LUT4s in two slices: the LUT4s pick by
// select bit 0, the slices' PFUMXs by bit 1 and an L6MUX21 by bit 2, so inside a
// group nothing uses general routing. The groups are then chosen in plain logic.
// Synthesis leaves instantiated cells alone, and the flow maps with -nowidelut,
// so this is the only place where the slice multiplexers are used.
module lfb_wide_mux #(
  parameter int INPUTS      = 32,
  parameter int WIDTH       = 18,
  parameter int SELECT_BITS = $clog2(INPUTS)
) (
  input  logic [INPUTS-1:0][WIDTH-1:0] data,
  input  logic [SELECT_BITS-1:0]       select,
  output logic [WIDTH-1:0]             result
);
  localparam int GROUPS = (INPUTS + 7) / 8;

  // A LUT4 as a 2:1 multiplexer, Z = A ? C : B
  localparam logic [15:0] MUX2 = 16'hE4E4;

  if (INPUTS <= 8 || SELECT_BITS < 3) begin : narrow
    assign result = data[select];
  end else begin : wide
    logic [GROUPS*8-1:0][WIDTH-1:0] padded;
    logic [GROUPS-1:0][WIDTH-1:0]   group_result;

    always_comb begin
      padded = '0;
      padded[INPUTS-1:0] = data;
    end

    for (genvar g = 0; g < GROUPS; g++) begin : group
      for (genvar b = 0; b < WIDTH; b++) begin : slice_pair
        logic [3:0] pair;
        logic [1:0] quad;

        for (genvar p = 0; p < 4; p++) begin : lut
          LUT4 #(.INIT(MUX2)) mux (
            .A(select[0]), .B(padded[8*g + 2*p][b]), .C(padded[8*g + 2*p + 1][b]), .D(1'b0),
            .Z(pair[p])
          );
        end

        PFUMX low  (.ALUT(pair[1]), .BLUT(pair[0]), .C0(select[1]), .Z(quad[0]));
        PFUMX high (.ALUT(pair[3]), .BLUT(pair[2]), .C0(select[1]), .Z(quad[1]));
        L6MUX21 top (.D0(quad[0]), .D1(quad[1]), .SD(select[2]), .Z(group_result[g][b]));
      end
    end

    if (GROUPS == 1) begin : one_group
      assign result = group_result[0];
    end else begin : groups
      localparam int GROUP_BITS = SELECT_BITS - 3;
      logic [GROUP_BITS-1:0] group_select;

      assign group_select = select[SELECT_BITS-1:3];
      assign result       = group_result[group_select];
    end
  end
endmodule
