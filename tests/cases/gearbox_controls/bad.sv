// Gearbox reset and clock stop decoded from the sequence count and voted without a register (must be flagged)
(* keep_hierarchy *)
module gearbox_controls_copy (
  input  logic       clk,
  input  logic       clk_release,
  input  logic       reset,
  input  logic       start,
  input  logic [1:0] attempt,
  output logic       stop,
  output logic       gearbox_reset
);
  logic [4:0]      step;
  logic            stop_request;
  logic [1:0][2:0] release_chain = '0;
  logic            request_seen;
  logic            target;
  logic            falling;
  logic            phase = 1'b0;
  logic            stop_early = 1'b0;
  logic            stop_late = 1'b0;

  always_ff @(posedge clk or posedge reset) begin
    if (reset)              step <= '0;
    else if (step != '0)    step <= step + 1'b1;
    else if (start)         step <= 5'd1;
  end

  assign stop_request  = step >= 5'd1 && step <= 5'd17;
  assign gearbox_reset = step >= 5'd6 && step <= 5'd13;

  always_ff @(posedge clk_release) release_chain <= {release_chain[0], attempt, stop_request};

  assign {falling, target, request_seen} = release_chain[1];

  always_ff @(posedge clk_release) phase <= ~phase;

  always_ff @(posedge clk_release) stop_early <= request_seen | (stop_early & (phase != target));

  always_ff @(negedge clk_release) stop_late <= stop_early & falling;

  assign stop = stop_request | stop_late;
endmodule

module gearbox_controls_case (
  input  logic       clk,
  input  logic       clk_edge,
  input  logic       clk_release,
  input  logic       reset,
  input  logic [2:0] start_copies,
  input  logic [2:0][1:0] attempt_copies,
  input  logic [3:0] data,
  output logic       q,
  output logic       clk_replica,
  output logic       clk_bunch
);
  logic [2:0] stop_copies;
  logic [2:0] reset_copies;
  logic       edge_stop;
  logic       gearbox_reset;
  logic       clk_gearbox;
  logic       clk_divider_in;

  for (genvar copy = 0; copy < 3; copy++) begin : copies
    gearbox_controls_copy sequence_copy (
      .clk, .clk_release, .reset, .start(start_copies[copy]), .attempt(attempt_copies[copy]),
      .stop(stop_copies[copy]), .gearbox_reset(reset_copies[copy])
    );
  end

  assign edge_stop     = (stop_copies[0] & stop_copies[1]) | (stop_copies[0] & stop_copies[2]) |
                         (stop_copies[1] & stop_copies[2]);
  assign gearbox_reset = (reset_copies[0] & reset_copies[1]) | (reset_copies[0] & reset_copies[2]) |
                         (reset_copies[1] & reset_copies[2]);

  ECLKSYNCB edge_sync_gearbox (.ECLKI(clk_edge), .STOP(edge_stop), .ECLKO(clk_gearbox));
  ECLKSYNCB edge_sync_divider (.ECLKI(clk_edge), .STOP(1'b0), .ECLKO(clk_divider_in));

  CLKDIVF #(.DIV("2.0")) replica_divider (
    .CLKI(clk_gearbox), .RST(gearbox_reset), .ALIGNWD(1'b0), .CDIVX(clk_replica)
  );
  CLKDIVF #(.DIV("2.0")) bunch_divider (
    .CLKI(clk_divider_in), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(clk_bunch)
  );

  ODDRX2F gearbox (
    .SCLK(clk), .ECLK(clk_gearbox), .RST(gearbox_reset),
    .D0(data[0]), .D1(data[1]), .D2(data[2]), .D3(data[3]), .Q(q)
  );
endmodule
