// RGMII receive capture, one byte per rgmii_rxc cycle
module lfb_rgmii_rx (
  input  logic       rgmii_rxc,
  input  logic       reset,
  input  logic [3:0] rgmii_rxd,
  input  logic       rgmii_rx_ctl,
  output logic [7:0] rx_data,
  output logic       rx_valid,
  output logic       rx_error
);

  logic [3:0] rise, fall;
  logic       ctl_rise, ctl_fall;

  // Q0 holds the rising-edge nibble and Q1 the falling-edge nibble of one cycle
  for (genvar i = 0; i < 4; i++) begin : data_pins
    IDDRX1F capture (.D(rgmii_rxd[i]), .SCLK(rgmii_rxc), .RST(reset), .Q0(rise[i]), .Q1(fall[i]));
  end

  IDDRX1F capture_ctl (.D(rgmii_rx_ctl), .SCLK(rgmii_rxc), .RST(reset), .Q0(ctl_rise), .Q1(ctl_fall));

  always_ff @(posedge rgmii_rxc or posedge reset) begin
    if (reset) begin
      rx_data  <= '0;
      rx_valid <= 1'b0;
      rx_error <= 1'b0;
    end else begin
      rx_data  <= {fall, rise};
      rx_valid <= ctl_rise;
      rx_error <= ctl_rise ^ ctl_fall;
    end
  end

endmodule
