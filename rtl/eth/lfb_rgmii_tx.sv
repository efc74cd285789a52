// RGMII transmit, one byte per clk_eth_tx cycle, clock forwarded through an ODDRX1F.
// The byte comes straight from the transmitter's output register, which also
// feeds its FCS.
module lfb_rgmii_tx (
  input  logic       clk,
  input  logic       reset,
  input  logic [7:0] tx_data,
  input  logic       tx_valid,
  output logic       rgmii_txc,
  output logic [3:0] rgmii_txd,
  output logic       rgmii_tx_ctl
);

  logic [7:0] data;
  logic       valid;

  assign data  = tx_data;
  assign valid = tx_valid;

  // D0 leaves on the rising edge, D1 on the falling edge
  for (genvar i = 0; i < 4; i++) begin : data_pins
    ODDRX1F drive (.SCLK(clk), .RST(reset), .D0(data[i]), .D1(data[i+4]), .Q(rgmii_txd[i]));
  end

  ODDRX1F drive_ctl (.SCLK(clk), .RST(reset), .D0(valid), .D1(valid), .Q(rgmii_tx_ctl));

  // The PHY adds the transmit clock delay, so the clock leaves edge-aligned.
  ODDRX1F drive_clock (.SCLK(clk), .RST(reset), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc));

endmodule
