// Hit, victim and invalidation decisions of the command in its compare cycle.
module rvc_bank_way_select
  import rvc_pkg::*;
(
  input  logic              command_valid,
  input  logic              command_fill,
  input  logic [WAYS-1:0]   ways_valid,
  input  logic              lru,
  input  logic [WAYS-1:0]   match,
  input  logic [WAYS-1:0]   tag_correctable,
  input  logic [WAYS-1:0]   tag_uncorrectable,
  input  logic              posted_match,
  input  logic              posted_in_set,

  output logic              victim,
  output logic              hit,
  output logic              data_read,
  output logic              data_way,
  output logic              from_posted,
  output logic              duplicate,
  output logic              tag_corrected,
  output logic              tag_dropped,
  output logic [WAYS-1:0]   clear_ways,
  output logic              cancel,
  output logic [1:0]        count
);

  logic            lookup;
  logic            fill;
  logic [WAYS-1:0] way_hit;
  logic            victim_valid;

  assign lookup = command_valid && !command_fill;
  assign fill = command_valid && command_fill;

  // LOOKUP
  assign way_hit = ways_valid & match & ~tag_uncorrectable;
  assign cancel = lookup && posted_match;
  assign duplicate = lookup && ((way_hit[0] && way_hit[1]) || (way_hit[0] && posted_match) || (way_hit[1] && posted_match));
  assign from_posted = cancel && way_hit == '0;

  // FILL
  // An invalid way is taken first, so the victim holds a line only when both ways do.
  assign victim = ways_valid[0] ? (ways_valid[1] ? lru : 1'b1) : 1'b0;
  assign victim_valid = ways_valid[0] && ways_valid[1];

  // RESPONSE
  assign hit = fill ? victim_valid && !tag_uncorrectable[victim] : lookup && (way_hit != '0 || posted_match);
  assign data_read = fill ? victim_valid : lookup && way_hit != '0;
  assign data_way = fill ? victim : !way_hit[0];

  assign tag_corrected = fill ? victim_valid && tag_correctable[victim] : lookup && (ways_valid & tag_correctable) != '0;
  assign tag_dropped = fill ? victim_valid && tag_uncorrectable[victim] : lookup && (ways_valid & tag_uncorrectable) != '0;

  // INVALIDATION
  for (genvar w = 0; w < WAYS; w++) begin : g_clear
    assign clear_ways[w] = ways_valid[w] && (fill ? victim == 1'(w) : lookup && (match[w] || tag_uncorrectable[w]));
  end

  // PRESENCE COUNT
  always_comb begin
    count = '0;
    for (int w = 0; w < WAYS; w++) begin
      count = count + 2'(ways_valid[w] && !clear_ways[w]);
    end
    count = count + 2'(posted_in_set && !cancel);
  end

endmodule
