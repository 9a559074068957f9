// Port declarations of the two kit cells that the RTL instantiates, for the
// proof in evict_pop_rule.tcl, which reads them as black boxes.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
endmodule

module BUFx16f_ASAP7_75t_R (
  input  logic A,
  output logic Y
);
endmodule
