// Syndrome of a stored tag word and the data bits that a single error would flip.
module rvc_tag_decode
  import rvc_ecc_pkg::*;
(
  input  logic [TAG_WORD_DATA_BITS+TAG_WORD_CHECK_BITS-1:0] word,
  output logic [TAG_WORD_DATA_BITS-1:0]                     flip,
  output logic                                              correctable,
  output logic                                              uncorrectable
);

  logic [TAG_WORD_DATA_BITS-1:0]  data;
  logic [TAG_SYNDROME_BITS-1:0]   hamming;
  logic [TAG_SYNDROME_BITS-1:0]   syndrome;
  logic                           parity;

  assign data = word[TAG_WORD_DATA_BITS-1:0];
  assign hamming = word[TAG_WORD_DATA_BITS +: TAG_SYNDROME_BITS];

  // SYNDROME
  for (genvar i = 0; i < TAG_SYNDROME_BITS; i++) begin : g_syndrome
    localparam logic [TAG_WORD_DATA_BITS-1:0] MASK = tag_check_mask(i);
    assign syndrome[i] = ^{data & MASK, hamming[i]};
  end

  assign parity = ^word;

  // CORRECTION VECTOR
  for (genvar j = 0; j < TAG_WORD_DATA_BITS; j++) begin : g_flip
    localparam logic [TAG_SYNDROME_BITS-1:0] CODE = TAG_SYNDROME_BITS'(position_code(j));
    assign flip[j] = parity && syndrome == CODE;
  end

  // Every syndrome up to 44 names a bit of the word, so only larger ones are uncorrectable.
  assign correctable = parity && syndrome <= TAG_SYNDROME_BITS'(TAG_WORD_DATA_BITS + TAG_SYNDROME_BITS);
  assign uncorrectable = parity ? syndrome > TAG_SYNDROME_BITS'(TAG_WORD_DATA_BITS + TAG_SYNDROME_BITS) : syndrome != '0;

endmodule
