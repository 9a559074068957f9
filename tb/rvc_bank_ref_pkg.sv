package rvc_bank_ref_pkg;
  import rvc_pkg::*;

  typedef logic [LINE_BITS-1:0]      line_t;
  typedef logic [LINE_ADDR_BITS-1:0] address_t;
  typedef logic [META_BITS-1:0]      meta_t;
  typedef logic [TAG_BITS-1:0]       tag_t;

  typedef struct {
    bit                     valid;
    bit                     hit;
    logic [HDR_BITS-1:0]    hdr;
    line_t                  line;
    logic [STATUS_BITS-1:0] status;
    logic [SET_BITS-1:0]    set;
    logic [1:0]             count;
  } response_t;

  // CODES
  // Position code of data bit j: the j-th integer from 3 upward that is not a power of two.
  function automatic int position_code(int j);
    int value = 2;
    int count = -1;
    while (count < j) begin
      value++;
      if ((value & (value - 1)) != 0) count++;
    end
    return value;
  endfunction

  // Data bits that feed check bit i
  function automatic logic [63:0] check_mask(int i, int data_bits);
    logic [63:0] mask = '0;
    for (int j = 0; j < data_bits; j++) mask[j] = ((position_code(j) >> i) & 1) == 1;
    return mask;
  endfunction

  localparam logic [63:0] WORD_MASK [7] = '{check_mask(0, 64), check_mask(1, 64), check_mask(2, 64),
      check_mask(3, 64), check_mask(4, 64), check_mask(5, 64), check_mask(6, 64)};
  localparam logic [63:0] TAG_MASK [6] = '{check_mask(0, 38), check_mask(1, 38), check_mask(2, 38),
      check_mask(3, 38), check_mask(4, 38), check_mask(5, 38)};

  // Data bit with the given syndrome, -1 for none
  function automatic int syndrome_bit(int syndrome, int data_bits);
    int value = 2;
    for (int j = 0; j < data_bits; j++) begin
      value++;
      if ((value & (value - 1)) == 0) value++;
      if (value == syndrome) return j;
    end
    return -1;
  endfunction

  function automatic logic [7:0] word_check(logic [63:0] data);
    logic [7:0] check;
    for (int i = 0; i < 7; i++) check[i] = ^(data & WORD_MASK[i]);
    check[7] = ^data ^ ^check[6:0];
    return check;
  endfunction

  function automatic logic [71:0] word_encode(logic [63:0] data);
    return {word_check(data), data};
  endfunction

  // Decode a stored word: corrected word on a single error, the word as stored otherwise.
  function automatic logic [71:0] word_decode(logic [71:0] word, output bit ce, output bit ue);
    logic [6:0] syndrome = word_check(word[63:0])[6:0] ^ word[70:64];
    bit parity = ^word;
    logic [71:0] result = word;
    ce = 0;
    ue = 0;
    if (!parity) begin
      ue = (syndrome != 0);
      return result;
    end
    if (syndrome == 0) begin
      result[71] = ~result[71];
      ce = 1;
      return result;
    end
    if ((syndrome & (syndrome - 1)) == 0) begin
      result[64 + $clog2(syndrome)] = ~result[64 + $clog2(syndrome)];
      ce = 1;
      return result;
    end
    if (syndrome_bit(syndrome, 64) >= 0) begin
      result[syndrome_bit(syndrome, 64)] = ~result[syndrome_bit(syndrome, 64)];
      ce = 1;
      return result;
    end
    ue = 1;
    return result;
  endfunction

  function automatic line_t line_encode(logic [511:0] data);
    line_t line;
    for (int k = 0; k < WORDS; k++) line[72*k +: 72] = word_encode(data[64*k +: 64]);
    return line;
  endfunction

  function automatic line_t line_decode(line_t line, output bit ce, output bit ue);
    line_t result;
    bit word_ce;
    bit word_ue;
    ce = 0;
    ue = 0;
    for (int k = 0; k < WORDS; k++) begin
      result[72*k +: 72] = word_decode(line[72*k +: 72], word_ce, word_ue);
      ce |= word_ce;
      ue |= word_ue;
    end
    return result;
  endfunction

  // Tag word: [32:0] tag, [37:33] meta, [44:38] check bits, [63:45] zero.
  function automatic logic [6:0] tag_check(logic [37:0] data);
    logic [6:0] check;
    for (int i = 0; i < 6; i++) check[i] = ^(64'(data) & TAG_MASK[i]);
    check[6] = ^data ^ ^check[5:0];
    return check;
  endfunction

  function automatic logic [63:0] tag_word(tag_t tag, meta_t meta);
    logic [37:0] data = {meta, tag};
    return {19'b0, tag_check(data), data};
  endfunction

  // Decode a tag word as read: returns the corrected 38 data bits.
  function automatic logic [37:0] tag_decode(logic [63:0] word, output bit ce, output bit ue);
    logic [44:0] stored = word[44:0];
    logic [5:0] syndrome = tag_check(stored[37:0])[5:0] ^ stored[43:38];
    bit parity = ^stored;
    ce = 0;
    ue = 0;
    if (!parity) begin
      ue = (syndrome != 0);
      return stored[37:0];
    end
    ce = 1;
    if ((syndrome & (syndrome - 1)) == 0) return stored[37:0];
    if (syndrome_bit(syndrome, 38) >= 0) begin
      stored[syndrome_bit(syndrome, 38)] = ~stored[syndrome_bit(syndrome, 38)];
      return stored[37:0];
    end
    ce = 0;
    ue = 1;
    return stored[37:0];
  endfunction

  function automatic logic [HDR_BITS-1:0] header(address_t line, meta_t meta, bit ue);
    logic [HDR_BITS-1:0] hdr = '0;
    hdr[HDR_LINE_LSB +: LINE_ADDR_BITS] = line;
    hdr[HDR_META_LSB +: META_BITS] = meta;
    hdr[HDR_HIT] = 1'b1;
    hdr[HDR_UE] = ue;
    return hdr;
  endfunction

  // BANK MODEL
  // Commands are applied in slot order. A slot without a command writes the posted fill.
  class bank_model;
    bit       valid   [SETS][WAYS];
    tag_t     tag     [SETS][WAYS];
    meta_t    meta    [SETS][WAYS];
    line_t    data    [SETS][WAYS];
    bit       lru     [SETS];          // way that the next spill replaces
    bit       posted;
    address_t posted_line;
    meta_t    posted_meta;
    line_t    posted_data;
    bit       posted_way;

    // Statistics for the run summary
    int hits, misses, spills, posted_hits, duplicates, through_fills, tag_ce, tag_ue, line_ce, line_ue;

    function void reset();
      foreach (valid[s, w]) valid[s][w] = 0;
      posted = 0;
    endfunction

    function int count(int set);
      int n = valid[set][0] + valid[set][1];
      if (posted && posted_line[SET_BITS-1:0] == set) n++;
      return n;
    endfunction

    function bit has_free_way(int set);
      return count(set) < WAYS;
    endfunction

    function bit holds(address_t line);
      int set = line[SET_BITS-1:0];
      for (int w = 0; w < WAYS; w++) begin
        if (valid[set][w] && tag[set][w] == line[LINE_ADDR_BITS-1:SET_BITS]) return 1;
      end
      return posted && posted_line == line;
    endfunction

    function bit posted_pending(output address_t line);
      line = posted_line;
      return posted;
    endfunction

    // Line held in a way, for a directed hit
    function bit way_line(input int set, int way, output address_t line);
      line = {tag[set][way], set[SET_BITS-1:0]};
      return valid[set][way];
    endfunction

    function void write_posted();
      int set = posted_line[SET_BITS-1:0];
      valid[set][posted_way] = 1;
      tag[set][posted_way] = posted_line[LINE_ADDR_BITS-1:SET_BITS];
      meta[set][posted_way] = posted_meta;
      data[set][posted_way] = posted_data;
      lru[set] = ~posted_way;
      posted = 0;
    endfunction

    function void idle();
      if (posted) write_posted();
    endfunction

    // Read the tag of a valid way through the fault mask of this slot.
    // A flip_way of -1 applies the mask to both ways.
    function bit read_tag(input int set, int way, logic [63:0] flip, int flip_way, inout response_t rsp,
                          output tag_t tag_read, output meta_t meta_read);
      bit ce;
      bit ue;
      logic [63:0] mask = (flip_way < 0 || flip_way == way) ? flip : '0;
      logic [37:0] fields = tag_decode(tag_word(tag[set][way], meta[set][way]) ^ mask, ce, ue);
      tag_read = fields[32:0];
      meta_read = fields[37:33];
      if (ce) begin
        rsp.status[STATUS_TAG_CE] = 1;
      end
      if (ue) begin
        rsp.status[STATUS_TAG_UE] = 1;
        valid[set][way] = 0;
      end
      return !ue;
    endfunction

    function response_t carry(input response_t rsp, address_t line, meta_t meta_out, line_t stored, bit duplicate);
      bit ce;
      bit ue;
      rsp.hit = 1;
      rsp.line = line_decode(stored, ce, ue);
      rsp.status[STATUS_LINE_CE] = ce;
      rsp.status[STATUS_LINE_UE] = ue;
      rsp.status[STATUS_DUPLICATE] = duplicate;
      rsp.hdr = header(line, meta_out, ue || duplicate);
      line_ce += ce;
      line_ue += ue;
      return rsp;
    endfunction

    function response_t lookup(address_t line, logic [63:0] flip, int flip_way = -1);
      response_t rsp = '{valid: 1, hit: 0, hdr: '0, line: '0, status: '0, set: line[SET_BITS-1:0], count: 0};
      int set = line[SET_BITS-1:0];
      bit match [WAYS + 1];
      meta_t match_meta [WAYS];
      int first = -1;
      int copies = 0;

      for (int w = 0; w < WAYS; w++) begin
        tag_t tag_read;
        match[w] = 0;
        if (valid[set][w] && read_tag(set, w, flip, flip_way, rsp, tag_read, match_meta[w])) begin
          match[w] = (tag_read == line[LINE_ADDR_BITS-1:SET_BITS]);
        end
      end
      match[WAYS] = posted && posted_line == line;
      for (int m = 0; m <= WAYS; m++) begin
        if (match[m]) begin
          copies++;
          if (first < 0) first = m;
        end
      end

      if (first == WAYS) begin
        rsp = carry(rsp, line, posted_meta, posted_data, copies > 1);
        posted_hits++;
      end else if (first >= 0) begin
        rsp = carry(rsp, line, match_meta[first], data[set][first], copies > 1);
      end
      for (int w = 0; w < WAYS; w++) if (match[w]) valid[set][w] = 0;
      if (match[WAYS]) posted = 0;

      hits += (copies > 0);
      misses += (copies == 0);
      duplicates += (copies > 1);
      tag_ce += rsp.status[STATUS_TAG_CE];
      tag_ue += rsp.status[STATUS_TAG_UE];
      rsp.count = 2'(count(set));
      return rsp;
    endfunction

    function response_t fill(address_t line, meta_t meta_in, line_t line_in, logic [63:0] flip, int flip_way = -1);
      response_t rsp = '{valid: 1, hit: 0, hdr: '0, line: '0, status: '0, set: line[SET_BITS-1:0], count: 0};
      int set = line[SET_BITS-1:0];
      int victim;

      if (posted) begin
        write_posted();
        through_fills++;
      end

      if (!valid[set][0]) victim = 0;
      else if (!valid[set][1]) victim = 1;
      else victim = lru[set];

      if (valid[set][victim]) begin
        tag_t tag_read;
        meta_t meta_read;
        if (read_tag(set, victim, flip, flip_way, rsp, tag_read, meta_read)) begin
          address_t spilled;
          spilled = {tag_read, set[SET_BITS-1:0]};
          rsp = carry(rsp, spilled, meta_read, data[set][victim], 0);
          spills++;
        end
        valid[set][victim] = 0;
      end

      posted = 1;
      posted_line = line;
      posted_meta = meta_in;
      posted_data = line_in;
      posted_way = victim[0];

      tag_ce += rsp.status[STATUS_TAG_CE];
      tag_ue += rsp.status[STATUS_TAG_UE];
      rsp.count = 2'(count(set));
      return rsp;
    endfunction
  endclass

  // DRIVER RULES
  // The router's view of the posted fill: pending from the fill's slot until the first
  // slot without a command or with the next fill, even if a lookup has taken the line.
  // A posted fill may wait behind any number of lookups.
  class slot_rules;
    bit pending;
    bit fill_last;        // the previous cycle carried a fill

    function void reset();
      pending = 0;
      fill_last = 0;
    endfunction

    // A spill needs no pending fill, and a fill while one is pending needs a free way.
    function bit fill_allowed(bit free_way);
      return !fill_last && (free_way || !pending);
    endfunction

    function void record(bit command, bit is_fill);
      if (!command) begin
        pending = 0;
      end else if (is_fill) begin
        pending = 1;
      end
      fill_last = command && is_fill;
    endfunction
  endclass

endpackage
