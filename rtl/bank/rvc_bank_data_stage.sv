// Line source selection and ECC correction in the data read cycle.
module rvc_bank_data_stage
  import rvc_pkg::*;
(
  input  logic                         from_posted,
  input  logic [WORDS/2-1:0][127:0]    data_read,      // macro m holds the data of words 2m and 2m+1
  input  logic [WORDS-1:0][7:0]        check_read,
  input  logic [LINE_BITS-1:0]         posted_data,
  output logic [LINE_BITS-1:0]         corrected,
  output logic                         correctable,
  output logic                         uncorrectable
);

  localparam int DATA_BITS = WORD_BITS - 8;

  logic [LINE_BITS-1:0] array_line;
  logic [LINE_BITS-1:0] line;

  // ARRAY LINE
  for (genvar k = 0; k < WORDS; k++) begin : g_word
    assign array_line[k*WORD_BITS +: WORD_BITS] = {check_read[k], data_read[k/2][(k%2)*DATA_BITS +: DATA_BITS]};
  end

  // CORRECTION
  assign line = from_posted ? posted_data : array_line;

  rvc_ecc_line_decode u_decode (
    .line          (line),
    .corrected     (corrected),
    .correctable   (correctable),
    .uncorrectable (uncorrectable)
  );

endmodule
