// Line of eight 72-bit words built from 512 data bits.
module rvc_ecc_line_encode
  import rvc_pkg::*;
  import rvc_ecc_pkg::*;
(
  input  logic [WORDS*WORD_DATA_BITS-1:0] data,
  output logic [LINE_BITS-1:0]            line
);

  for (genvar k = 0; k < WORDS; k++) begin : g_word
    logic [WORD_CHECK_BITS-1:0] check;

    rvc_ecc_word_encode u_encode (
      .data  (data[k*WORD_DATA_BITS +: WORD_DATA_BITS]),
      .check (check)
    );

    assign line[k*WORD_BITS +: WORD_BITS] = {check, data[k*WORD_DATA_BITS +: WORD_DATA_BITS]};
  end

endmodule
