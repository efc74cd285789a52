// ADC capture testbench: DDR pins and fiducial on a drifting adc_clk, FIFO into clk_bunch
module tb_adc_capture;
  import lfb_pkg::*;

  localparam real BUNCH_PERIOD = 10.0;
  localparam real ADC_PERIOD   = 10.0002;
  localparam int  MARKER_DELAY_LIMIT = 12;

  logic clk_bunch = 1'b0;
  logic adc_clk = 1'b0;
  logic adc_running = 1'b1;
  logic bunch_reset = 1'b1;
  logic adc_reset = 1'b1;
  logic [5:0] adc_data = '0;
  logic fiducial = 1'b0;
  logic [2:0] fifo_clear_copies = 3'b111;
  logic [2:0] fifo_read_enable_copies = 3'b000;
  logic [ADC_BITS-1:0] adc_sample;
  logic [2:0] marker_copies, fifo_flow_copies, fifo_step_copies;

  lfb_adc_capture dut (
    .adc_clk, .adc_reset, .adc_data, .fiducial,
    .clk_bunch, .bunch_reset, .fifo_clear_copies, .fifo_read_enable_copies,
    .adc_sample, .marker_copies, .fifo_flow_copies, .fifo_step_copies
  );

  int failures = 0;
  task automatic result(string name, bit pass, string detail = "");
    $display("%s adc_capture/%s %s", pass ? "PASS" : "FAIL", name, detail);
    if (!pass) failures++;
  endtask

  // bunch clock with a fixed phase against the ADC
  initial begin
    #3.3;
    forever #(BUNCH_PERIOD / 2) clk_bunch = ~clk_bunch;
  end

  // ADC source: sample k has its rising edge at k * ADC_PERIOD, bits change a quarter period ahead
  function automatic logic [ADC_BITS-1:0] sample_value(int k);
    return ADC_BITS'(k * 37 + (k >> 7));
  endfunction

  int sent = 0;
  logic [ADC_BITS-1:0] value;
  initial begin
    forever begin
      value = sample_value(sent);
      for (int pair = 0; pair < 6; pair++) adc_data[pair] = value[2*pair+1];
      fiducial = (sent % BUCKETS) < 3;
      #(ADC_PERIOD / 4);
      if (adc_running) adc_clk = 1'b1;
      #(ADC_PERIOD / 4);
      for (int pair = 0; pair < 6; pair++) adc_data[pair] = value[2*pair];
      #(ADC_PERIOD / 4);
      adc_clk = 1'b0;
      #(ADC_PERIOD / 4);
      if (adc_running) sent++;
    end
  end

  // bunch-domain view of the fiducial, one flop, for the marker delay
  logic fiducial_bunch = 1'b0, fiducial_bunch_previous = 1'b0;
  longint bunch_cycle = 0;
  longint fiducial_cycle = -1;
  always @(posedge clk_bunch) begin
    fiducial_bunch <= fiducial;
    fiducial_bunch_previous <= fiducial_bunch;
    bunch_cycle <= bunch_cycle + 1;
  end

  // output checks
  int     expected_index = -1;
  int     pops = 0, sequence_errors = 0, marker_errors = 0, split_markers = 0;
  int     delays [$];
  bit     checking = 1'b0;

  always @(negedge clk_bunch) begin
    if (fiducial_bunch && !fiducial_bunch_previous) fiducial_cycle = bunch_cycle;
    if (checking && (|marker_copies || dut.popped != 0)) begin
      if (dut.popped != 3'b111) split_markers++;
      if (marker_copies != 3'b000 && marker_copies != 3'b111) split_markers++;
      if (expected_index < 0) begin
        // first pop after a clear: find the sample index from its value
        for (int k = sent; k > sent - 64 && k >= 0; k--)
          if (sample_value(k) == adc_sample) begin expected_index = k; break; end
      end else if (adc_sample != sample_value(expected_index)) begin
        sequence_errors++;
        if (sequence_errors < 5) $display("  sample %0d = %h, expected %h", expected_index, adc_sample, sample_value(expected_index));
      end
      if (expected_index >= 0) begin
        if ((marker_copies == 3'b111) != (expected_index % BUCKETS == 0)) marker_errors++;
        if (marker_copies == 3'b111) delays.push_back(int'(bunch_cycle - fiducial_cycle));
        expected_index++;
        pops++;
      end
    end
  end

  int flow_cycles = 0;
  always @(negedge clk_bunch) if (checking && expected_index >= 0 && fifo_flow_copies != 0) flow_cycles++;

  // Latency steps once the read runs. The level check sees the FIFO fill in
  // the first cycles after a clear, which the timing unit ignores there.
  int step_cycles = 0;
  always @(negedge clk_bunch) if (checking && pops > 8 && fifo_step_copies != 0) step_cycles++;

  task automatic clear_and_start();
    fifo_clear_copies = 3'b111;
    fifo_read_enable_copies = 3'b000;
    checking = 1'b0;
    repeat (8) @(negedge clk_bunch);
    fifo_clear_copies = 3'b000;
    expected_index = -1;
    checking = 1'b1;
    fifo_read_enable_copies = 3'b111;
  endtask

  initial begin
    repeat (4) @(negedge clk_bunch);
    adc_reset = 1'b0;
    bunch_reset = 1'b0;
    repeat (4) @(negedge clk_bunch);

    // steady run over a drifting phase
    clear_and_start();
    repeat (20000) @(negedge clk_bunch);
    begin
      int low = 1000, high = -1;
      foreach (delays[i]) begin
        if (delays[i] < low) low = delays[i];
        if (delays[i] > high) high = delays[i];
      end
      result("sequence", pops > 19000 && sequence_errors == 0, $sformatf("%0d pops, %0d errors", pops, sequence_errors));
      result("marker", delays.size() >= 19 && marker_errors == 0 && split_markers == 0,
             $sformatf("%0d markers, %0d misplaced, %0d split", delays.size(), marker_errors, split_markers));
      result("marker_delay", delays.size() > 0 && high <= MARKER_DELAY_LIMIT,
             $sformatf("%0d to %0d cycles from the bunch-domain fiducial", low, high));
      result("no_flow_fault", flow_cycles == 0, $sformatf("%0d flagged cycles", flow_cycles));
      result("no_step", step_cycles == 0, $sformatf("%0d flagged cycles over %0.1f ns of drift", step_cycles,
             pops * (ADC_PERIOD - BUNCH_PERIOD)));
    end

    // read held off past the FIFO depth gives overflow on every copy
    fifo_read_enable_copies = 3'b000;
    checking = 1'b0;
    repeat (40) @(negedge clk_bunch);
    result("overflow", fifo_flow_copies == 3'b111, $sformatf("flow copies %b", fifo_flow_copies));

    // a clear removes the fault and the stream restarts in sequence
    clear_and_start();
    flow_cycles = 0;
    sequence_errors = 0;
    pops = 0;
    repeat (3000) @(negedge clk_bunch);
    result("restart", flow_cycles == 0 && sequence_errors == 0 && pops > 2900,
           $sformatf("%0d pops, %0d errors, %0d flagged cycles", pops, sequence_errors, flow_cycles));

    // the ADC clock stops: underflow on every copy
    adc_running = 1'b0;
    repeat (40) @(negedge clk_bunch);
    result("underflow", fifo_flow_copies == 3'b111, $sformatf("flow copies %b", fifo_flow_copies));

    $display("DONE adc_capture %0d failures", failures);
    $finish;
  end
endmodule
