// DAC pins sampled on both edges of the forwarded clock, stored by 2.5 ns slot
`timescale 1ns / 1ps
module dac_capture #(
  parameter real START_NS = 100.0
) (
  input logic        dac_clk,
  input logic [13:0] dac_data,
  input logic        amp_enable
);
  localparam real SLOT_NS = 2.5;

  // sample of each slot, counted from the timebase start
  shortint samples[longint];
  longint  last_slot = -1;
  longint  captured = 0;
  longint  duplicate_slots = 0;

  // worst distance of an edge from its slot grid while locked
  real worst_offset_ns = 0.0;
  real first_offset_ns = 0.0;
  bit  offset_known = 0;
  real last_nonzero_ns = 0.0;
  real last_edge_ns = 0.0;

  // amp_enable changes
  real amp_rise_ns = -1.0;
  real amp_fall_ns = -1.0;
  always @(posedge amp_enable) amp_rise_ns = $realtime;
  always @(negedge amp_enable) amp_fall_ns = $realtime;

  task automatic take(input real edge_ns);
    real    position = (edge_ns - START_NS) / SLOT_NS;
    longint slot = longint'($floor(position + 0.5));
    real    offset = (position - real'(slot)) * SLOT_NS;
    shortint value;
    #(SLOT_NS / 2.0);
    value = shortint'({{2{dac_data[13]}}, dac_data});
    if (samples.exists(slot)) duplicate_slots++;
    samples[slot] = value;
    captured++;
    if (slot > last_slot) last_slot = slot;
    if (value != 0) last_nonzero_ns = edge_ns;
    last_edge_ns = edge_ns;
    if (!offset_known) begin
      first_offset_ns = offset;
      offset_known = 1;
    end
  endtask

  always @(dac_clk) begin
    if (dac_clk === 1'b1 || dac_clk === 1'b0) take($realtime);
  end

  function automatic bit sample_at(input longint slot, output shortint value);
    value = 0;
    if (!samples.exists(slot)) return 0;
    value = samples[slot];
    return 1;
  endfunction

  // drop what is no longer needed
  function automatic void forget_before(input longint slot);
    longint index;
    if (!samples.first(index)) return;
    while (index < slot) begin
      samples.delete(index);
      if (!samples.next(index)) break;
    end
  endfunction

endmodule
