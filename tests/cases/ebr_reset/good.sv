// EBR address flops with synchronous reset only
module ebr_reset_case (
  input  logic        clk,
  input  logic        reset,
  input  logic        write,
  input  logic [9:0]  address,
  input  logic [17:0] data_in,
  output logic [17:0] data_out
);
  logic [17:0] memory [0:1023];
  logic [9:0]  address_q;
  logic        write_q;
  logic [17:0] data_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      address_q <= '0;
      write_q   <= 1'b0;
    end else begin
      address_q <= address;
      write_q   <= write;
    end
    data_q <= data_in;
  end

  always_ff @(posedge clk) begin
    if (write_q) memory[address_q] <= data_q;
    data_out <= memory[address_q];
  end
endmodule
