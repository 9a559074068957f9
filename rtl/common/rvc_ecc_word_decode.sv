// Single-error correction and double-error detection of one 72-bit line word.
module rvc_ecc_word_decode
  import rvc_ecc_pkg::*;
(
  input  logic [WORD_DATA_BITS+WORD_CHECK_BITS-1:0] word,
  output logic [WORD_DATA_BITS+WORD_CHECK_BITS-1:0] corrected,
  output logic                                      correctable,
  output logic                                      uncorrectable
);

  logic [WORD_DATA_BITS-1:0]     data;
  logic [WORD_SYNDROME_BITS-1:0] hamming;
  logic [WORD_SYNDROME_BITS-1:0] syndrome;
  logic                          parity;
  logic [WORD_DATA_BITS-1:0]     data_flip;
  logic [WORD_CHECK_BITS-1:0]    check_flip;

  assign data = word[WORD_DATA_BITS-1:0];
  assign hamming = word[WORD_DATA_BITS +: WORD_SYNDROME_BITS];

  // SYNDROME
  for (genvar i = 0; i < WORD_SYNDROME_BITS; i++) begin : g_syndrome
    localparam logic [WORD_DATA_BITS-1:0] MASK = word_check_mask(i);
    assign syndrome[i] = ^{data & MASK, hamming[i]};
  end

  assign parity = ^word;

  // CORRECTION
  for (genvar j = 0; j < WORD_DATA_BITS; j++) begin : g_data_flip
    localparam logic [WORD_SYNDROME_BITS-1:0] CODE = WORD_SYNDROME_BITS'(position_code(j));
    assign data_flip[j] = parity && syndrome == CODE;
  end

  for (genvar i = 0; i < WORD_SYNDROME_BITS; i++) begin : g_check_flip
    assign check_flip[i] = parity && syndrome == WORD_SYNDROME_BITS'(1 << i);
  end

  assign check_flip[WORD_CHECK_BITS-1] = parity && syndrome == '0;

  assign corrected = word ^ {check_flip, data_flip};

  // Every syndrome up to 71 names a bit of the word, so only larger ones are uncorrectable.
  assign correctable = parity && syndrome <= WORD_SYNDROME_BITS'(WORD_DATA_BITS + WORD_SYNDROME_BITS);
  assign uncorrectable = parity ? syndrome > WORD_SYNDROME_BITS'(WORD_DATA_BITS + WORD_SYNDROME_BITS) : syndrome != '0;

endmodule
