// RF reference, ADC clock and data, and fiducial on one ideal bucket timebase
`timescale 1ns / 1ps
module beam_source #(
  parameter real START_NS = 100.0
) (
  output logic       rf_ref,
  output logic       adc_clk,
  output logic [5:0] adc_data,
  output logic       fiducial
);
  localparam real BUCKET_NS = 10.0;

  // Bit of the 12-bit code on each pair at the rising and at the falling edge.
  // The front end takes pair i as bits 2i+1 (rising edge) and 2i (falling edge).
  int rise_bit[6] = '{1, 3, 5, 7, 9, 11};
  int fall_bit[6] = '{0, 2, 4, 6, 8, 10};

  // settings the case can change
  bit  rf_running      = 1;
  bit  adc_running     = 1;
  real adc_offset_ns   = 0.0;
  real drift_ns        = 2.0;
  real drift_turns     = 1.0;
  int  fiducial_width  = 4;
  bit  fiducial_on     = 1;

  // pattern of the phase error
  string pattern      = "oscillation";
  int    amplitude    = 600;
  int    noise        = 40;
  real   tune         = 0.01;
  int    impulse_bucket = -1;
  int    impulse_turn   = -1;
  int    impulse_size   = 0;

  function automatic real bucket_time(input longint k);
    return START_NS + BUCKET_NS * real'(k);
  endfunction

  function automatic real adc_edge(input longint k);
    return bucket_time(k) + adc_offset_ns
         + drift_ns * $sin(2.0 * 3.14159265358979 * real'(k) / (1000.0 * drift_turns));
  endfunction

  // ADC code of bucket b in turn t
  function automatic int code_of(input int bucket, input longint turn);
    int value = 2048;
    int hash;
    if (pattern == "oscillation") begin
      value += $rtoi($floor(real'(amplitude)
               * $sin(2.0 * 3.14159265358979 * (tune * real'(turn) + real'(bucket) * 0.007)) + 0.5));
      hash = int'((32'(bucket) * 32'd2654435761) ^ (32'(turn) * 32'd40503) ^ 32'h5bd1e995);
      hash = hash ^ (hash >>> 13);
      hash = hash * 32'd1274126177;
      if (noise > 0) value += int'(unsigned'(hash) % unsigned'(2 * noise + 1)) - noise;
    end else if (pattern == "full_scale") begin
      value = ((bucket + turn) % 3 == 0) ? 4095 : ((bucket + turn) % 3 == 1) ? 0 : 2048;
    end
    if (bucket == impulse_bucket && turn == longint'(impulse_turn)) value += impulse_size;
    if (value < 0) value = 0;
    if (value > 4095) value = 4095;
    return value;
  endfunction

  // bucket counter of the ADC pins, and the codes driven over the last turns
  longint adc_bucket = -1;
  logic [11:0] driven[8000];

  function automatic int driven_code(input int bucket, input longint turn);
    return int'(driven[(1000 * turn + bucket) % 8000]);
  endfunction

  // one slip of the ADC clock at edge slip_edge
  string  slip_kind = "";
  longint slip_edge = -1;
  real    slip_ns   = -1.0;

  // time of each rising edge of adc_clk, or of the edge that was left out
  real rise_ns[16];

  function automatic real rise_time(input longint k);
    return rise_ns[k % 16];
  endfunction

  // RF reference
  initial begin
    longint k = 0;
    rf_ref = 1'b0;
    forever begin
      #(bucket_time(k) - $realtime);
      if (rf_running) rf_ref = 1'b1;
      #(BUCKET_NS / 2.0);
      rf_ref = 1'b0;
      k++;
    end
  end

  // ADC clock, data and fiducial, each half a quarter period ahead of its edge
  initial begin
    longint k = 0;
    logic [11:0] code;
    adc_clk  = 1'b0;
    adc_data = 6'd0;
    fiducial = 1'b0;
    forever begin
      real edge_time, lead;
      bit  lost, extra;
      lost  = k == slip_edge && slip_kind == "lost";
      extra = k == slip_edge && slip_kind == "extra";
      lead  = extra ? 3.5 : 2.5;
      edge_time = adc_edge(k);
      // a phase step that moves the edge earlier shortens this one period
      if (edge_time - lead < $realtime) edge_time = $realtime + lead;
      code = 12'(code_of(int'(k % 1000), k / 1000));
      driven[k % 8000] = code;
      #(edge_time - lead - $realtime);

      // An extra pulse is 2 ns high and ends 1.5 ns before the edge, as in
      // the timing unit's own test.
      if (extra) begin
        if (adc_running) adc_clk = 1'b1;
        slip_ns = $realtime;
        #1.0;
      end
      for (int i = 0; i < 6; i++) adc_data[i] = code[rise_bit[i]];
      fiducial = fiducial_on && (k % 1000) < fiducial_width;
      if (extra) begin
        #1.0 adc_clk = 1'b0;
        #1.5;
      end else begin
        #2.5;
      end

      if (lost) slip_ns = $realtime;
      else if (adc_running) adc_clk = 1'b1;
      rise_ns[k % 16] = $realtime;
      adc_bucket = k;
      #2.5;
      for (int i = 0; i < 6; i++) adc_data[i] = code[fall_bit[i]];
      #2.5;
      adc_clk = 1'b0;
      k++;
    end
  end

endmodule
