// Valid flops of both ways and the LRU flop of every set.
module rvc_bank_state
  import rvc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // SLOT READ
  input  logic [SET_BITS-1:0] read_set,
  output logic [WAYS-1:0]     read_valid,
  output logic                read_lru,

  // INVALIDATION
  input  logic [SET_BITS-1:0] clear_set,
  input  logic [WAYS-1:0]     clear_ways,

  // POSTED WRITE
  input  logic                fill_write,
  input  logic                fill_keep,
  input  logic [SET_BITS-1:0] fill_set,
  input  logic                fill_way
);

  logic [WAYS-1:0][SETS-1:0] valid;
  logic [SETS-1:0]           lru;                   // way to replace when both are valid
  logic [SETS-1:0]           clear_select;
  logic [SETS-1:0]           fill_select;
  logic [WAYS-1:0][SETS-1:0] valid_next;
  logic [SETS-1:0]           lru_next;

  assign clear_select = SETS'(1) << clear_set;
  assign fill_select = fill_write ? SETS'(1) << fill_set : '0;

  // A posted write wins over a clear of the same entry, because the fill that
  // posted it clears its victim in the same cycle when the next slot is free.
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    logic set_way;

    assign set_way = fill_keep && fill_way == 1'(w);
    assign valid_next[w] = (valid[w] & ~(clear_select & {SETS{clear_ways[w]}})) | (fill_select & {SETS{set_way}});
    assign read_valid[w] = valid[w][read_set];
  end

  assign lru_next = (lru & ~fill_select) | (fill_select & {SETS{!fill_way}});
  assign read_lru = lru[read_set];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      lru <= '0;
    end else begin
      valid <= valid_next;
      lru <= lru_next;
    end
  end

endmodule
