// RGMII PHY at 1000 Mb/s, with the internal clock delays on both directions
`timescale 1ns / 1ps
module rgmii_phy #(
  parameter real PERIOD_NS = 8.0
) (
  output logic       rgmii_rxc,
  output logic       rgmii_rx_ctl,
  output logic [3:0] rgmii_rxd,
  input  logic       rgmii_txc,
  input  logic       rgmii_tx_ctl,
  input  logic [3:0] rgmii_txd
);
  import frames_pkg::*;

  real period_ns = PERIOD_NS;
  bit  clock_running = 1;

  // frames from the unit, FCS included and checked by the reader
  bytes_t received[$];
  int     received_count = 0;
  int     transmit_errors = 0;

  // receive clock, free-running unless stopped
  initial begin
    rgmii_rxc    = 1'b0;
    rgmii_rx_ctl = 1'b0;
    rgmii_rxd    = 4'd0;
    forever begin
      #(period_ns / 2.0);
      if (clock_running) rgmii_rxc = ~rgmii_rxc;
    end
  end

  // Data changes a quarter period before each clock edge, which is what the
  // PHY's own receive delay gives at the unit's pins.
  task automatic drive_byte(input logic [7:0] value, input bit valid, input bit error);
    @(negedge rgmii_rxc);
    #(period_ns / 4.0);
    rgmii_rxd    = value[3:0];
    rgmii_rx_ctl = valid;
    @(posedge rgmii_rxc);
    #(period_ns / 4.0);
    rgmii_rxd    = value[7:4];
    rgmii_rx_ctl = valid ^ error;
  endtask

  semaphore line = new(1);

  // preamble, SFD, frame as given (FCS included) and the interframe gap
  task automatic send(input bytes_t frame, input int error_at = -1);
    line.get(1);

    // a PHY whose receive clock is stopped drops the frame
    if (!clock_running) begin
      line.put(1);
      return;
    end

    for (int i = 0; i < 7; i++) drive_byte(8'h55, 1, 0);
    drive_byte(8'hd5, 1, 0);
    foreach (frame[i]) drive_byte(frame[i], 1, i == error_at);
    @(negedge rgmii_rxc);
    #(period_ns / 4.0);
    rgmii_rxd    = 4'd0;
    rgmii_rx_ctl = 1'b0;
    repeat (12) @(posedge rgmii_rxc);
    line.put(1);
  endtask

  // transmit side, sampled 2 ns after each edge as the PHY's delay line does
  logic [3:0] low_nibble;
  logic       low_valid;
  bytes_t     frame_bytes;
  bit         in_frame = 0;

  always @(posedge rgmii_txc) begin
    #2.0;
    low_nibble = rgmii_txd;
    low_valid  = rgmii_tx_ctl;
  end

  always @(negedge rgmii_txc) begin
    logic [7:0] value;
    #2.0;
    value = {rgmii_txd, low_nibble};
    if (low_valid) begin
      if (rgmii_tx_ctl != low_valid) transmit_errors++;
      frame_bytes.push_back(value);
      in_frame = 1;
    end else if (in_frame) begin
      in_frame = 0;
      take_frame();
    end
  end

  function automatic void take_frame();
    int start = -1;
    for (int i = 0; i < frame_bytes.size(); i++)
      if (frame_bytes[i] == 8'hd5) begin
        start = i + 1;
        break;
      end else if (frame_bytes[i] != 8'h55) begin
        break;
      end
    if (start < 0 || start > 8) begin
      transmit_errors++;
      $display("phy: frame from the unit without preamble and SFD (%0d bytes)", frame_bytes.size());
    end else begin
      received.push_back(frame_bytes[start:$]);
      received_count++;
    end
    frame_bytes = {};
  endfunction

endmodule
