// Bunch-domain block RAMs in a bunch reset: ports shut, first read after the release

// A misspelt signal in the bind must not become an implicit net.
`default_nettype none

// port A enable as the array sees it
`ifndef PORT_A_ENABLE
`define PORT_A_ENABLE read_port_enable
`endif

package ram_watch_results;
  int checks       = 0;
  int errors       = 0;
  int shut_edges   = 0;
  int first_reads  = 0;
  int watched_rams = 0;

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 20) $display("  error at %0t: %s", $time, message);
    end
  endfunction
endpackage

// Bound into every secded_ram. The reset is sampled on both clock edges, and
// the word of the first read after the release is taken from the array at
// the read's own edge.
module ram_reset_watch #(
  parameter int DATA_BITS    = 16,
  parameter int CODE_BITS    = 22,
  parameter int ADDRESS_BITS = 10,
  parameter int DEPTH        = 1024
) (
  input logic                    clk,
  input logic                    reset,
  input logic                    port_a_enable,
  input logic [ADDRESS_BITS-1:0] port_a_address,
  input logic                    port_b_enable,
  input logic [DATA_BITS-1:0]    read_data,
  input logic [CODE_BITS-1:0]    memory [DEPTH]
);
  import ram_watch_results::*;

  string where;
  bit    reset_at_fall = 1'b0;
  bit    reset_at_rise = 1'b0;
  int    first_wait = -1;
  logic [DATA_BITS-1:0] first_word;
  logic [ADDRESS_BITS-1:0] first_address;

  initial begin
    where = $sformatf("%m");
    watched_rams++;
  end

  always @(negedge clk) begin
    reset_at_fall = reset;
    if (first_wait == 0) begin
      check(read_data == first_word,
            $sformatf("%s: first read after the reset (address %0d) gave %h, expected %h", where,
                      first_address, read_data, first_word));
      first_reads++;
    end
    if (first_wait >= 0) first_wait--;
  end

  always @(posedge clk) begin
    if (reset_at_fall) begin
      shut_edges++;
      check(!port_a_enable, $sformatf("%s: port A enabled in the bunch reset", where));
    end
    if (reset_at_rise)
      check(!port_b_enable, $sformatf("%s: port B enabled in the bunch reset", where));
    if (reset_at_rise && !reset) begin
      check(port_a_enable, $sformatf("%s: port A shut at the first edge after the reset", where));
      first_address = port_a_address;
      first_word    = memory[port_a_address][DATA_BITS-1:0];
      first_wait    = lfb_pkg::SECDED_READ_LATENCY - 1;
    end
    reset_at_rise = reset;
  end
endmodule

bind secded_ram ram_reset_watch #(
  .DATA_BITS(DATA_BITS), .CODE_BITS(CODE_BITS), .ADDRESS_BITS(ADDRESS_BITS), .DEPTH(DEPTH)
) reset_watch (
  .clk, .reset, .port_a_enable(`PORT_A_ENABLE), .port_a_address(read_address),
  .port_b_enable(access_port_enable), .read_data, .memory
);

module tb_ram_reset;
  import lfb_pkg::*;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  // bunch reset as the top makes it: asserted at any time, released on the clock
  logic reset_request = 1'b1;
  logic reset;
  logic [2:0] reset_copies;

  reset_sync sync_reset (.clk, .reset_in(reset_request), .reset, .reset_copies);

  // labels restart at bucket 0 after a reset, as the timing unit's do
  localparam int TRIM = 2;

  longint position = 0;
  label_t fe_label, write_label, read_label;

  function automatic label_t label_at(longint n);
    label_t label;
    longint m = n + 16 * BUCKETS;
    label.bucket = BUCKET_BITS'(m % BUCKETS);
    label.turn   = TURN_BITS'((m / BUCKETS) % 16);
    label.bank   = 1'b0;
    return label;
  endfunction

  always @(posedge clk) position <= reset ? 0 : position + 1;

  assign fe_label    = label_at(position);
  assign write_label = label_at(position - FE_LATENCY);
  assign read_label  = label_at(position - FE_LATENCY - TRIM);

  logic [ADC_BITS-1:0]           adc_sample;
  logic signed [SAMPLE_BITS-1:0] history_data, filter_output, equalizer_real, equalizer_imag;
  label_t                        filter_label, equalizer_label;

  always @(posedge clk) adc_sample <= ADC_BITS'($urandom);

  lfb_front_end front_end (
    .clk_bunch(clk), .bunch_reset(reset),
    .fe_label_a(fe_label), .fe_label_b(fe_label), .fe_label_c(fe_label), .adc_sample,
    .table_request('0), .table_request_strobe(1'b0),
    .history_data
  );

  lfb_filter_bank filter (
    .clk_bunch(clk), .bunch_reset(reset),
    .write_label_a(write_label), .write_label_b(write_label), .write_label_c(write_label),
    .history_data,
    .read_label_a(read_label), .read_label_b(read_label), .read_label_c(read_label),
    .table_request('0), .table_request_strobe(1'b0),
    .filter_label, .filter_output
  );

  lfb_equalizer equalizer (
    .clk_bunch(clk), .bunch_reset(reset),
    .filter_label, .filter_output,
    .table_request('0), .table_request_strobe(1'b0),
    .equalizer_label, .equalizer_real, .equalizer_imag
  );

  // Distinct words in every RAM, so a read that did not happen shows. The
  // RAMs clear their own arrays at time zero, so the load waits a step.
  `include "secded_reference.svh"

  initial begin
    #1;
    for (int a = 0; a < 2048; a++) begin
      front_end.front_end_table.ram.memory[a] = 39'(reference(32'(a * 2654435761 + 1), 32));
      filter.gain_table.ram.memory[a]          = 22'(reference(32'(a * 40503 + 7), 16));
      equalizer.phasor_table.ram.memory[a]     = 39'(reference(32'(a * 2246822519 + 3), 32));
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    initial begin
      #1;
      for (int a = 0; a < BUCKETS; a++)
        filter.history[lane].ram.memory[a] = 22'(reference(32'(a * 977 + lane * 4099 + 11), 16));
    end
  end

  // resets in mid-traffic, asserted early and late in the cycle
  task automatic bunch_reset_pulse(input realtime phase, input int cycles);
    @(posedge clk);
    #(phase) reset_request = 1'b1;
    repeat (cycles) @(posedge clk);
    #1 reset_request = 1'b0;
  endtask

  initial begin
    repeat (4) @(posedge clk);
    #1 reset_request = 1'b0;
    repeat (2 * BUCKETS) @(posedge clk);

    for (int pulse = 0; pulse < 12; pulse++) begin
      bunch_reset_pulse(pulse % 2 == 0 ? 1.0 : 7.0, 1 + pulse * 3);
      repeat (300 + 97 * pulse) @(posedge clk);
    end
    repeat (20) @(posedge clk);

    ram_watch_results::check(ram_watch_results::watched_rams == 2 + 1 + LANES,
                             $sformatf("%0d RAMs watched", ram_watch_results::watched_rams));
    ram_watch_results::check(ram_watch_results::first_reads == 13 * ram_watch_results::watched_rams,
                             $sformatf("%0d first reads checked", ram_watch_results::first_reads));
    $display("%0d RAMs, %0d edges in reset, %0d first reads", ram_watch_results::watched_rams,
             ram_watch_results::shut_edges, ram_watch_results::first_reads);
    if (ram_watch_results::errors == 0)
      $display("PASS ram_reset/ports (%0d checks)", ram_watch_results::checks);
    else
      $display("FAIL ram_reset/ports (%0d of %0d checks failed)", ram_watch_results::errors,
               ram_watch_results::checks);
    $display("DONE ram_reset");
    $finish;
  end
endmodule

`default_nettype wire
