// Position codes and check-bit masks of the extended Hamming codes for line words and tags.
package rvc_ecc_pkg;

  // SIZES
  localparam int WORD_DATA_BITS = 64;
  localparam int WORD_CHECK_BITS = 8;         // seven Hamming bits and overall parity
  localparam int WORD_SYNDROME_BITS = 7;
  localparam int TAG_WORD_DATA_BITS = 38;
  localparam int TAG_WORD_CHECK_BITS = 7;     // six Hamming bits and overall parity
  localparam int TAG_SYNDROME_BITS = 6;

  // Data bit j sits at the j-th integer of 3, 5, 6, 7, 9, ... (powers of two are skipped).
  function automatic int position_code(int bit_index);
    int value;
    int count;
    value = 2;
    count = -1;
    while (count < bit_index) begin
      value = value + 1;
      if ((value & (value - 1)) != 0) begin
        count = count + 1;
      end
    end
    return value;
  endfunction

  // Data bits that feed Hamming check bit check_index of a line word
  function automatic logic [WORD_DATA_BITS-1:0] word_check_mask(int check_index);
    logic [WORD_DATA_BITS-1:0] mask;
    for (int j = 0; j < WORD_DATA_BITS; j++) begin
      mask[j] = ((position_code(j) >> check_index) & 1) == 1;
    end
    return mask;
  endfunction

  // Data bits that feed Hamming check bit check_index of a tag word
  function automatic logic [TAG_WORD_DATA_BITS-1:0] tag_check_mask(int check_index);
    logic [TAG_WORD_DATA_BITS-1:0] mask;
    for (int j = 0; j < TAG_WORD_DATA_BITS; j++) begin
      mask[j] = ((position_code(j) >> check_index) & 1) == 1;
    end
    return mask;
  endfunction

endpackage
