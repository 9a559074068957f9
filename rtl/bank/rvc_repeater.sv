// Strong buffers that carry nets of the top across a bank.
module rvc_repeater #(
  parameter int BITS = 1
) (
  input  logic [BITS-1:0] in,
  output logic [BITS-1:0] out
);

  // Each bit is one fixed cell, kept through synthesis and repair, because it
  // drives about 95 um of the top's wire and the ECO cannot resize a set.
  for (genvar i = 0; i < BITS; i++) begin : g_bit
    BUFx16f_ASAP7_75t_R u_repeater (
      .A (in[i]),
      .Y (out[i])
    );
  end

endmodule
