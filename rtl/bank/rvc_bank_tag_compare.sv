// Tag compare of one way with the single-error correction folded in.
module rvc_bank_tag_compare
  import rvc_pkg::*;
(
  input  logic [TAG_DATA_BITS+TAG_CHECK_BITS-1:0] stored,
  input  logic [TAG_BITS-1:0]                     request_tag,
  output logic                                    match,
  output logic                                    correctable,
  output logic                                    uncorrectable,
  output logic [TAG_BITS-1:0]                     corrected_tag,
  output logic [META_BITS-1:0]                    corrected_meta
);

  logic [TAG_DATA_BITS-1:0] flip;
  logic [TAG_BITS-1:0]      difference;

  rvc_tag_decode u_decode (
    .word          (stored),
    .flip          (flip),
    .correctable   (correctable),
    .uncorrectable (uncorrectable)
  );

  // The difference is formed while the syndrome settles, and a stored tag with one
  // flipped bit still matches when the difference is exactly that bit.
  assign difference = stored[TAG_BITS-1:0] ^ request_tag;
  assign match = difference == flip[TAG_BITS-1:0];

  assign corrected_tag = stored[TAG_BITS-1:0] ^ flip[TAG_BITS-1:0];
  assign corrected_meta = stored[TAG_DATA_BITS-1:TAG_BITS] ^ flip[TAG_DATA_BITS-1:TAG_BITS];

endmodule
