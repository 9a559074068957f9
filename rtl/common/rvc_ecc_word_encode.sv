// Check byte of one 64-bit line word.
module rvc_ecc_word_encode
  import rvc_ecc_pkg::*;
(
  input  logic [WORD_DATA_BITS-1:0]  data,
  output logic [WORD_CHECK_BITS-1:0] check
);

  for (genvar i = 0; i < WORD_SYNDROME_BITS; i++) begin : g_hamming
    localparam logic [WORD_DATA_BITS-1:0] MASK = word_check_mask(i);
    assign check[i] = ^(data & MASK);
  end

  assign check[WORD_CHECK_BITS-1] = ^{data, check[WORD_SYNDROME_BITS-1:0]};

endmodule
