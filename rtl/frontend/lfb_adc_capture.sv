// ADC capture: six DDR pairs and the fiducial on adc_clk, carried into clk_bunch.
// Each pair gives two bits per sample through an IDDRX1F, and the fiducial's rising
// edge is detected in three separate copies and travels beside the sample as three
// marker bits. The read side pops one entry per cycle while the timing unit enables
// it, and reports a marker only in a cycle with a pop.
module lfb_adc_capture
  import lfb_pkg::*;
(
  input  logic                adc_clk,
  input  logic                adc_reset,
  input  logic [5:0]          adc_data,
  input  logic                fiducial,

  input  logic                clk_bunch,
  input  logic                bunch_reset,
  input  logic [2:0]          fifo_clear_copies,
  input  logic [2:0]          fifo_read_enable_copies,

  output logic [ADC_BITS-1:0] adc_sample,
  output logic [2:0]          marker_copies,
  output logic [2:0]          fifo_flow_copies,
  output logic [2:0]          fifo_step_copies,

  // a copy of the FIFO write pointer or of the overflow flag is being repaired
  output logic                adc_repair
);
  localparam int FIFO_DEPTH = 16;

  // pins, pair i carries bit 2i+1 on the rising edge and bit 2i on the falling edge
  logic [5:0] rise_bits, fall_bits;

  for (genvar pair = 0; pair < 6; pair++) begin : pins
    IDDRX1F ddr (
      .D(adc_data[pair]), .SCLK(adc_clk), .RST(1'b0), .Q0(rise_bits[pair]), .Q1(fall_bits[pair])
    );
  end

  logic [ADC_BITS-1:0] sample_word;

  always_ff @(posedge adc_clk)
    for (int pair = 0; pair < 6; pair++) begin
      sample_word[2*pair+1] <= rise_bits[pair];
      sample_word[2*pair]   <= fall_bits[pair];
    end

  // fiducial edge, one detector per copy
  logic [2:0] marker_in;

  lfb_fiducial_capture copy_a (.adc_clk, .adc_reset, .fiducial, .marker(marker_in[0]));
  lfb_fiducial_capture copy_b (.adc_clk, .adc_reset, .fiducial, .marker(marker_in[1]));
  lfb_fiducial_capture copy_c (.adc_clk, .adc_reset, .fiducial, .marker(marker_in[2]));

  // FIFO clear voted at the FIFO; the vote drives the FIFO's reset synchronizers
  logic clear;
  vote3 #(.WIDTH(1)) clear_vote (
    .a(fifo_clear_copies[0]), .b(fifo_clear_copies[1]), .c(fifo_clear_copies[2]), .y(clear)
  );

  // ADC FIFO, sample and the three marker bits
  logic [ADC_BITS+2:0] read_word;
  logic [2:0]          overflow_copies, underflow_copies, level_step_copies;
  logic                write_ready, read_ready;
  logic                write_pointer_repair;

  async_fifo_tmr #(.WIDTH(ADC_BITS + 3), .DEPTH(FIFO_DEPTH)) fifo (
    .write_clk           (adc_clk),
    .write_reset         (adc_reset),
    .write_enable_copies (3'b111),
    .write_data          ({marker_in, sample_word}),
    .overflow_copies,
    .write_ready,
    .read_clk            (clk_bunch),
    .read_reset          (bunch_reset | clear),
    .read_enable_copies  (fifo_read_enable_copies),
    .read_data           (read_word),
    .underflow_copies,
    .read_ready,
    .read_step_copies    (level_step_copies),
    .write_repair        (write_pointer_repair)
  );

  assign adc_sample = read_word[ADC_BITS-1:0];

  // pops per copy; a refused read shows as underflow in the cycle its data would have left
  logic [2:0] enable_seen, popped, started;

  always_ff @(posedge clk_bunch or posedge bunch_reset)
    if (bunch_reset) enable_seen <= '0;
    else             enable_seen <= fifo_read_enable_copies & {3{read_ready}};

  assign popped        = enable_seen & ~underflow_copies;
  assign marker_copies = read_word[ADC_BITS+2:ADC_BITS] & popped;

  // An empty FIFO is expected until the first pop after a clear, so underflow
  // counts only once reading has started.
  tmr_flag started_flag (
    .clk(clk_bunch), .reset(bunch_reset), .set_copies(popped),
    .clear_copies(fifo_clear_copies), .flag_copies(started), .repair()
  );

  // overflow held until the write side resets, then one synchronizer per copy
  logic [2:0] overflow_held, write_status, write_status_synced;

  logic overflow_repair;

  tmr_flag #(.WATCH(1'b1)) overflow_flag (
    .clk(adc_clk), .reset(adc_reset), .set_copies(overflow_copies),
    .clear_copies({3{~write_ready}}), .flag_copies(overflow_held), .repair(overflow_repair)
  );

  assign write_status = overflow_held | {3{~write_ready}};

  tmr_sync #(.WIDTH(1)) write_status_sync (
    .clk(clk_bunch), .reset(bunch_reset), .d_copies(write_status), .q_copies(write_status_synced)
  );

  assign fifo_flow_copies = write_status_synced | (underflow_copies & started & ~fifo_clear_copies);

  // A read enable that falls adds a cycle of latency that the level check
  // cannot see, because it waits for four enabled cycles before it compares.
  // Every fall is therefore reported as a step. The timing unit drops the
  // enable itself only while it is not yet aligned, where it ignores steps.
  logic [2:0] gap_copies;

  lfb_read_gap read_gap (
    .clk_bunch, .bunch_reset, .enable_copies(fifo_read_enable_copies), .gap_copies
  );

  assign fifo_step_copies = level_step_copies | gap_copies;

  // repairs, registered once for the error counters
  always_ff @(posedge adc_clk or posedge adc_reset)
    if (adc_reset) adc_repair <= 1'b0;
    else           adc_repair <= write_pointer_repair | overflow_repair;
endmodule

// Falls of the ADC FIFO read enable, one watcher per copy
module lfb_read_gap (
  input  logic       clk_bunch,
  input  logic       bunch_reset,
  input  logic [2:0] enable_copies,
  output logic [2:0] gap_copies
);
  lfb_read_gap_copy copy_a (
    .clk_bunch, .bunch_reset, .enable(enable_copies[0]), .gap(gap_copies[0])
  );
  lfb_read_gap_copy copy_b (
    .clk_bunch, .bunch_reset, .enable(enable_copies[1]), .gap(gap_copies[1])
  );
  lfb_read_gap_copy copy_c (
    .clk_bunch, .bunch_reset, .enable(enable_copies[2]), .gap(gap_copies[2])
  );
endmodule

(* keep_hierarchy *)
module lfb_read_gap_copy (
  input  logic clk_bunch,
  input  logic bunch_reset,
  input  logic enable,
  output logic gap
);
  logic enable_last;

  always_ff @(posedge clk_bunch or posedge bunch_reset)
    if (bunch_reset) begin
      enable_last <= 1'b0;
      gap         <= 1'b0;
    end else begin
      enable_last <= enable;
      gap         <= enable_last & ~enable;
    end
endmodule

// One copy of the fiducial capture, kept apart for placement in its band
(* keep_hierarchy *)
module lfb_fiducial_capture (
  input  logic adc_clk,
  input  logic adc_reset,
  input  logic fiducial,
  output logic marker
);
  logic captured, previous, edge_seen;

  // the marker leaves with the sample whose first bit was taken on the same edge
  always_ff @(posedge adc_clk or posedge adc_reset)
    if (adc_reset) begin
      captured  <= 1'b0;
      previous  <= 1'b0;
      edge_seen <= 1'b0;
      marker    <= 1'b0;
    end else begin
      captured  <= fiducial;
      previous  <= captured;
      edge_seen <= captured & ~previous;
      marker    <= edge_seen;
    end
endmodule
