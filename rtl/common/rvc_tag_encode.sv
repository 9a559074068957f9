// Check bits of a 38-bit tag word.
module rvc_tag_encode
  import rvc_ecc_pkg::*;
(
  input  logic [TAG_WORD_DATA_BITS-1:0]  data,
  output logic [TAG_WORD_CHECK_BITS-1:0] check
);

  for (genvar i = 0; i < TAG_SYNDROME_BITS; i++) begin : g_hamming
    localparam logic [TAG_WORD_DATA_BITS-1:0] MASK = tag_check_mask(i);
    assign check[i] = ^(data & MASK);
  end

  assign check[TAG_WORD_CHECK_BITS-1] = ^{data, check[TAG_SYNDROME_BITS-1:0]};

endmodule
