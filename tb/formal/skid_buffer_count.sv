// Properties of the skid buffer's entry count, bound into rvc_skid_buffer
// for the proof in skid_buffer_count.sby (make mutant-proofs).
//
// Sign-off's mutant runs leave a survivor in the eviction buffer: count[0]
// stuck at 0 in 'count == 2'd2' of slot_valid (rtl/top/rvc_skid_buffer.sv).
// The mutated compare reads count[1] alone, so it equals the design's in
// every state with count below 3. This file states that count never reaches
// 3 after a reset and that both compares agree in every such state, under
// one rule of the buffer's environment: a pop only while the head is valid.
// The top keeps that rule for the eviction buffer, which evict_pop_rule.ys
// proves on the top's RTL.
//
// The clock gate below stands in for rvc_clock_gate, whose kit cell has no
// model here. It clocks only the two data entries, which neither the count
// nor the pointers read, so the proof does not depend on it.

module rvc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);
  assign gated_clk = clk;
endmodule

module skid_buffer_count_properties (
  input logic       clk,
  input logic       rst_n,
  input logic       pop,
  input logic       head_valid,
  input logic [1:0] count
);
  // The proof starts in a reset cycle; every later cycle is free, reset too.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (!reset_seen) begin
      assume (!rst_n);
    end
`ifndef DROP_POP_RULE
    assume (!pop || head_valid);
`endif
    if (reset_seen) begin
      assert (count != 2'd3);
      assert ((count == 2'd2) == ({count[1], 1'b0} == 2'd2));
    end
  end
endmodule

bind rvc_skid_buffer skid_buffer_count_properties u_count_properties (.*);
