// Corrects every word of a 576-bit line and flags corrected and uncorrectable words.
module rvc_ecc_line_decode
  import rvc_pkg::*;
(
  input  logic [LINE_BITS-1:0] line,
  output logic [LINE_BITS-1:0] corrected,
  output logic                 correctable,
  output logic                 uncorrectable
);

  logic [WORDS-1:0] word_correctable;
  logic [WORDS-1:0] word_uncorrectable;

  for (genvar k = 0; k < WORDS; k++) begin : g_word
    rvc_ecc_word_decode u_decode (
      .word          (line[k*WORD_BITS +: WORD_BITS]),
      .corrected     (corrected[k*WORD_BITS +: WORD_BITS]),
      .correctable   (word_correctable[k]),
      .uncorrectable (word_uncorrectable[k])
    );
  end

  assign correctable = |word_correctable;
  assign uncorrectable = |word_uncorrectable;

endmodule
