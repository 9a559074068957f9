package rvc_ref_pkg;

  // SIZES
  localparam int SETS = 128;
  localparam int CACHE_WAYS = 8;
  localparam int RECALL_ENTRIES = 13;
  localparam int COUNTERS = 11;                 // READ_HITS at 0x10 to DUPLICATES at 0x38

  typedef logic [63:0] hdr_t;
  typedef logic [575:0] line_t;
  typedef logic [39:0] addr_t;
  typedef logic [4:0] meta_t;

  // REGISTER MAP
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_SCRATCH = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_READ_HITS = 8'h10;
  localparam logic [7:0] REG_READ_MISSES = 8'h14;
  localparam logic [7:0] REG_SNOOP_HITS = 8'h18;
  localparam logic [7:0] REG_SNOOP_MISSES = 8'h1C;
  localparam logic [7:0] REG_EVICTIONS = 8'h20;
  localparam logic [7:0] REG_WRITEBACKS = 8'h24;
  localparam logic [7:0] REG_LINE_CE = 8'h28;
  localparam logic [7:0] REG_LINE_UE = 8'h2C;
  localparam logic [7:0] REG_TAG_CE = 8'h30;
  localparam logic [7:0] REG_TAG_UE = 8'h34;
  localparam logic [7:0] REG_DUPLICATES = 8'h38;
  localparam logic [7:0] REG_ERR_LINE = 8'h40;
  localparam logic [7:0] REG_ERR_INFO = 8'h44;
  localparam logic [31:0] ID_VALUE = 32'h5256_4301;

  typedef enum int {
    CNT_READ_HITS, CNT_READ_MISSES, CNT_SNOOP_HITS, CNT_SNOOP_MISSES, CNT_EVICTIONS, CNT_WRITEBACKS,
    CNT_LINE_CE, CNT_LINE_UE, CNT_TAG_CE, CNT_TAG_UE, CNT_DUPLICATES
  } counter_e;

  function automatic logic [7:0] counter_addr(int index);
    return 8'h10 + 8'(4 * index);
  endfunction

  function automatic string counter_name(int index);
    case (index)
      CNT_READ_HITS: return "READ_HITS";
      CNT_READ_MISSES: return "READ_MISSES";
      CNT_SNOOP_HITS: return "SNOOP_HITS";
      CNT_SNOOP_MISSES: return "SNOOP_MISSES";
      CNT_EVICTIONS: return "EVICTIONS";
      CNT_WRITEBACKS: return "WRITEBACKS";
      CNT_LINE_CE: return "LINE_CE";
      CNT_LINE_UE: return "LINE_UE";
      CNT_TAG_CE: return "TAG_CE";
      CNT_TAG_UE: return "TAG_UE";
      default: return "DUPLICATES";
    endcase
  endfunction

  // HEADERS
  localparam int HDR_HIT = 56;
  localparam int HDR_UE = 57;
  localparam int HDR_KIND = 58;

  function automatic hdr_t make_hdr(addr_t line, meta_t meta, logic [7:0] id, bit hit, bit ue, bit kind);
    hdr_t hdr;
    hdr = '0;
    hdr[39:0] = line;
    hdr[44:40] = meta;
    hdr[55:48] = id;
    hdr[HDR_HIT] = hit;
    hdr[HDR_UE] = ue;
    hdr[HDR_KIND] = kind;
    return hdr;
  endfunction

  function automatic int set_of(addr_t line);
    return int'(line[6:0]);
  endfunction

  // SEC-DED CODES
  // Static methods, so that the simulator builds each loop once instead of in every caller.
  class rvc_code;
    // Check bits are the XOR of the codes of the data bits that are set, which is the same
    // as taking each check bit over the data bits whose code has that bit set.
    static function automatic bit is_power_of_two(int unsigned value);
      return value != 0 && (value & (value - 1)) == 0;
    endfunction

    static function automatic int code_index(int unsigned syndrome);
      int index;
      if (syndrome < 3 || is_power_of_two(syndrome))
        return -1;
      index = int'(syndrome) - 3;
      for (int unsigned power = 4; power <= syndrome; power = power * 2)
        index--;
      return index;
    endfunction

    static function automatic logic [7:0] word_check(logic [63:0] data);
      logic [6:0] hamming;
      int unsigned code;
      hamming = '0;
      code = 3;
      for (int j = 0; j < 64; j++) begin
        while (is_power_of_two(code))
          code++;
        if (data[j])
          hamming ^= 7'(code);
        code++;
      end
      return {^data ^ ^hamming, hamming};
    endfunction

    static function automatic logic [71:0] word_encode(logic [63:0] data);
      return {word_check(data), data};
    endfunction

    // Returns the corrected word, or the stored word when it cannot be corrected.
    static function automatic logic [71:0] word_decode(logic [71:0] word, output bit ce, output bit ue);
      logic [6:0] syndrome;
      logic parity;
      logic [71:0] fixed;
      int index;
      syndrome = word_check(word[63:0])[6:0] ^ word[70:64];
      parity = ^word;
      fixed = word;
      ce = 0;
      ue = 0;
      if (parity == 1'b0) begin
        ue = syndrome != 0;
      end else if (syndrome == 0) begin
        fixed[71] = ~word[71];
        ce = 1;
      end else if (is_power_of_two(syndrome)) begin
        fixed[64 + $clog2(syndrome)] = ~fixed[64 + $clog2(syndrome)];
        ce = 1;
      end else begin
        index = code_index(syndrome);
        if (index >= 0 && index < 64) begin
          fixed[index] = ~fixed[index];
          ce = 1;
        end else begin
          ue = 1;
        end
      end
      return fixed;
    endfunction

    static function automatic line_t line_encode(logic [511:0] data);
      line_t line;
      for (int k = 0; k < 8; k++)
        line[72*k +: 72] = word_encode(data[64*k +: 64]);
      return line;
    endfunction

    static function automatic line_t line_decode(line_t raw, output bit ce, output bit ue);
      line_t fixed;
      bit word_ce;
      bit word_ue;
      ce = 0;
      ue = 0;
      for (int k = 0; k < 8; k++) begin
        fixed[72*k +: 72] = word_decode(raw[72*k +: 72], word_ce, word_ue);
        ce |= word_ce;
        ue |= word_ue;
      end
      return fixed;
    endfunction

    // Tag word: 33 tag bits and 5 meta bits under 6 Hamming bits and an overall parity bit
    static function automatic logic [6:0] tag_check(logic [37:0] data);
      logic [5:0] hamming;
      int unsigned code;
      hamming = '0;
      code = 3;
      for (int j = 0; j < 38; j++) begin
        while (is_power_of_two(code))
          code++;
        if (data[j])
          hamming ^= 6'(code);
        code++;
      end
      return {^data ^ ^hamming, hamming};
    endfunction

    static function automatic logic [63:0] tag_encode(logic [32:0] tag, meta_t meta);
      logic [37:0] data;
      data = {meta, tag};
      return {19'b0, tag_check(data), data};
    endfunction

    static function automatic logic [44:0] tag_decode(logic [44:0] word, output bit ce, output bit ue);
      logic [5:0] syndrome;
      logic parity;
      logic [44:0] fixed;
      int index;
      syndrome = tag_check(word[37:0])[5:0] ^ word[43:38];
      parity = ^word;
      fixed = word;
      ce = 0;
      ue = 0;
      if (parity == 1'b0) begin
        ue = syndrome != 0;
      end else if (syndrome == 0) begin
        fixed[44] = ~word[44];
        ce = 1;
      end else if (is_power_of_two(syndrome)) begin
        fixed[38 + $clog2(syndrome)] = ~fixed[38 + $clog2(syndrome)];
        ce = 1;
      end else begin
        index = code_index(syndrome);
        if (index >= 0 && index < 38) begin
          fixed[index] = ~fixed[index];
          ce = 1;
        end else begin
          ue = 1;
        end
      end
      return fixed;
    endfunction
  endclass

  function automatic logic [7:0] word_check(logic [63:0] data);
    return rvc_code::word_check(data);
  endfunction

  function automatic logic [71:0] word_encode(logic [63:0] data);
    return rvc_code::word_encode(data);
  endfunction

  function automatic logic [71:0] word_decode(logic [71:0] word, output bit ce, output bit ue);
    return rvc_code::word_decode(word, ce, ue);
  endfunction

  function automatic line_t line_encode(logic [511:0] data);
    return rvc_code::line_encode(data);
  endfunction

  function automatic line_t line_decode(line_t raw, output bit ce, output bit ue);
    return rvc_code::line_decode(raw, ce, ue);
  endfunction

  function automatic logic [6:0] tag_check(logic [37:0] data);
    return rvc_code::tag_check(data);
  endfunction

  function automatic logic [63:0] tag_encode(logic [32:0] tag, meta_t meta);
    return rvc_code::tag_encode(tag, meta);
  endfunction

  function automatic logic [44:0] tag_decode(logic [44:0] word, output bit ce, output bit ue);
    return rvc_code::tag_decode(word, ce, ue);
  endfunction

  // RANDOM NUMBERS
  // Own generator, so that a seed gives the same stimulus in every simulator.
  class rvc_random;
    logic [63:0] state;

    function new(longint unsigned seed);
      state = 64'(seed) ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 1;
      void'(next());
    endfunction

    function logic [63:0] next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int unsigned below(int unsigned limit);
      if (limit == 0)
        return 0;
      return int'(next() % 64'(limit));
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction

    function logic [511:0] data();
      logic [511:0] value;
      for (int k = 0; k < 8; k++)
        value[64*k +: 64] = next();
      return value;
    endfunction

    // Flips one, two or three bits of one word
    function line_t corrupt(line_t line, int word, int flips);
      int bit_index;
      int chosen [3];
      for (int f = 0; f < flips; f++) begin
        do begin
          bit_index = int'(below(72));
        end while ((f > 0 && bit_index == chosen[0]) || (f > 1 && bit_index == chosen[1]));
        chosen[f] = bit_index;
        line[72*word + bit_index] = ~line[72*word + bit_index];
      end
      return line;
    endfunction
  endclass

  // EIGHT-WAY LRU REFERENCE
  class rvc_lru8;
    addr_t ways [SETS][$];
    int unsigned spills;

    function new();
      spills = 0;
    endfunction

    function void fill(addr_t line);
      int set;
      set = set_of(line);
      ways[set].push_back(line);
      if (ways[set].size() > CACHE_WAYS) begin
        void'(ways[set].pop_front());
        spills++;
      end
    endfunction
  endclass

  // CACHE MODEL
  // A line stays in the model from its eviction's transfer until the response that carries
  // it transfers, so a miss is legal only once every copy that the request must see is gone.
  typedef struct {
    int unsigned copies;                        // 2 after an illegal duplicate eviction
    meta_t meta0;
    meta_t meta1;
    line_t raw0;
    line_t raw1;
    longint unsigned arrival0;                  // edge of each copy's eviction transfer
    longint unsigned arrival1;
    bit maybe_lost;                             // its way may have been dropped on a tag error
  } held_t;

  typedef struct {
    addr_t line;
    logic [7:0] id;
    longint unsigned edge_index;
    bit after_snoop;                            // a snoop of the line transferred before or with this read
    longint unsigned snoop_edge;
  } request_t;

  localparam int FILL_LAG = 16;                 // edges within which a fill may see a set as full early
  localparam int BURST_LINES = CACHE_WAYS - 2;  // fewest lines in a set whose free ways can all be in one bank
  localparam int LOOKUP_LAG = 64;               // edges after a lookup's response within which its removal may lag

  class rvc_model;
    held_t held [addr_t];
    int unsigned set_count [SETS];
    int unsigned spill_credit [SETS];
    longint unsigned last_evict [SETS];
    longint unsigned last_lookup [SETS];
    longint unsigned forced_spill [SETS][$];     // edges of evictions that must spill, oldest first
    bit spill_order_known [SETS];
    longint unsigned last_cause;
    bit evicted_once [SETS];
    request_t reads [$];
    request_t snoops [$];
    longint unsigned counter [COUNTERS];
    bit err_valid;
    addr_t err_line;
    bit err_tag;

    int unsigned burst_credit [SETS];
    bit evicted_any;
    longint unsigned last_any_evict;
    bit held_back_any;
    longint unsigned last_held_back;            // last edge at which rdrsp or wb was offered and not taken

    bit strict_spills;                          // no reads or snoops since reset
    int unsigned spills;
    int unsigned early_spills;                  // spills allowed only by the fill lag
    int unsigned burst_spills;                  // early spills of a fill that could not follow the last one into its bank
    int unsigned lost;                          // lines that missed after a tag error
    int unsigned ue_held;                       // held lines that will come out with ue 1

    longint unsigned now;                       // edge of the transfers being judged, set by the bench

    function new();
      strict_spills = 1;
      reset();
    endfunction

    function void reset();
      held.delete();
      reads.delete();
      snoops.delete();
      foreach (set_count[s]) begin
        set_count[s] = 0;
        spill_credit[s] = 0;
        burst_credit[s] = 0;
        last_evict[s] = 0;
        last_lookup[s] = 0;
        forced_spill[s].delete();
        spill_order_known[s] = 1;
        evicted_once[s] = 0;
      end
      foreach (counter[i])
        counter[i] = 0;
      clear_error();
      strict_spills = 1;
      spills = 0;
      early_spills = 0;
      burst_spills = 0;
      evicted_any = 0;
      last_any_evict = 0;
      held_back_any = 0;
      last_held_back = 0;
      last_cause = 0;
      lost = 0;
      ue_held = 0;
    endfunction

    function void clear_error();
      err_valid = 0;
      err_line = '0;
      err_tag = 0;
    endfunction

    function void capture(addr_t line, bit tag);
      if (!err_valid) begin
        err_valid = 1;
        err_line = line;
        err_tag = tag;
      end
    endfunction

    function bit holds(addr_t line);
      return held.exists(line);
    endfunction

    function int unsigned lines_held();
      return held.num();
    endfunction

    function int unsigned outstanding();
      return reads.size() + snoops.size();
    endfunction

    function bit line_has_ue(line_t raw);
      bit ce;
      bit ue;
      void'(line_decode(raw, ce, ue));
      return ue;
    endfunction

    // A lookup that removed a line may leave the set's record full for a while
    function bit lookup_recent(int set, longint unsigned edge_index);
      if (last_lookup[set] != 0 && edge_index - last_lookup[set] <= LOOKUP_LAG)
        return 1;
      foreach (reads[i])
        if (set_of(reads[i].line) == set)
          return 1;
      foreach (snoops[i])
        if (set_of(snoops[i].line) == set)
          return 1;
      return 0;
    endfunction

    function void note_held_back(longint unsigned edge_index);
      held_back_any = 1;
      last_held_back = edge_index;
    endfunction

    // The banks never take fills in consecutive cycles. When the only free ways of a set are in
    // the bank that took the fill just before, the block spills from another bank instead of
    // stalling, so an eviction into a set of six or seven lines may spill while evictions come
    // close together or an output is held back.
    function bit burst_possible(int set, longint unsigned edge_index);
      if (set_count[set] < BURST_LINES || set_count[set] >= CACHE_WAYS)
        return 0;
      return (evicted_any && edge_index - last_any_evict <= FILL_LAG) ||
             (held_back_any && edge_index - last_held_back <= FILL_LAG);
    endfunction

    // REQUESTS
    function void evict(addr_t line, meta_t meta, line_t raw, longint unsigned edge_index);
      held_t entry;
      int set;
      bit burst;
      set = set_of(line);
      burst = burst_possible(set, edge_index);
      if (held.exists(line)) begin
        entry = held[line];
        entry.copies = 2;
        entry.meta1 = meta;
        entry.raw1 = raw;
        entry.arrival1 = edge_index;
      end else begin
        entry.copies = 1;
        entry.meta0 = meta;
        entry.raw0 = raw;
        entry.arrival0 = edge_index;
        entry.meta1 = '0;
        entry.raw1 = '0;
        entry.arrival1 = 0;
        entry.maybe_lost = 0;
      end
      held[line] = entry;
      if (line_has_ue(raw))
        ue_held++;
      set_count[set]++;
      counter[CNT_EVICTIONS]++;
      if (set_count[set] > CACHE_WAYS || (evicted_once[set] && edge_index - last_evict[set] <= FILL_LAG) ||
          (!strict_spills && lookup_recent(set, edge_index))) begin
        spill_credit[set]++;
      end else if (burst) begin
        spill_credit[set]++;
        burst_credit[set]++;
      end
      if (strict_spills && set_count[set] > CACHE_WAYS)
        forced_spill[set].push_back(edge_index);
      else if (spill_credit[set] > forced_spill[set].size())
        spill_order_known[set] = 0;
      last_evict[set] = edge_index;
      evicted_once[set] = 1;
      last_any_evict = edge_index;
      evicted_any = 1;
    endfunction

    function void read(addr_t line, logic [7:0] id, longint unsigned edge_index);
      request_t request;
      request.line = line;
      request.id = id;
      request.edge_index = edge_index;
      request.after_snoop = 0;
      request.snoop_edge = 0;
      foreach (snoops[i])
        if (snoops[i].line == line) begin
          request.after_snoop = 1;
          request.snoop_edge = snoops[i].edge_index;
        end
      reads.push_back(request);
      strict_spills = 0;
    endfunction

    function void snoop(addr_t line, logic [7:0] id, longint unsigned edge_index);
      request_t request;
      request.line = line;
      request.id = id;
      request.edge_index = edge_index;
      request.after_snoop = 0;
      request.snoop_edge = 0;
      snoops.push_back(request);
      strict_spills = 0;
    endfunction

    // REMOVAL
    function void remove_copy(addr_t line, int copy);
      held_t entry;
      int set;
      entry = held[line];
      if (line_has_ue(copy == 0 ? entry.raw0 : entry.raw1))
        ue_held--;
      set = set_of(line);
      set_count[set]--;
      if (entry.copies == 1) begin
        held.delete(line);
      end else begin
        if (copy == 0) begin
          entry.meta0 = entry.meta1;
          entry.raw0 = entry.raw1;
          entry.arrival0 = entry.arrival1;
        end
        entry.copies = 1;
        held[line] = entry;
      end
    endfunction

    // Marks every line of a set whose way may have been dropped by a tag error
    function void mark_maybe_lost(int set);
      foreach (held[line])
        if (set_of(line) == set)
          held[line].maybe_lost = 1;
    endfunction

    function void count_line(bit ce, bit ue, addr_t line);
      if (ce)
        counter[CNT_LINE_CE]++;
      if (ue) begin
        counter[CNT_LINE_UE]++;
        capture(line, 0);
      end
    endfunction

    // RESPONSES
    // Checks a lookup's hit; the entry is updated only when commit is set
    function string check_hit(string link, request_t request, hdr_t hdr, line_t data, bit kind, bit commit);
      held_t entry;
      line_t fixed;
      bit ce;
      bit ue;
      hdr_t expected;
      bit seen0;
      bit seen1;
      int copy;
      if (!held.exists(request.line))
        return $sformatf("%s hit for line %h, which the block does not hold (header %h)", link, request.line, hdr);
      entry = held[request.line];
      seen0 = entry.arrival0 <= request.edge_index;
      seen1 = entry.copies == 2 && entry.arrival1 <= request.edge_index;

      // Duplicate found in the banks
      if (seen0 && seen1) begin
        expected = make_hdr(request.line, '0, request.id, 1, 1, kind);
        if ((hdr & ~64'h0000_1F00_0000_0000) !== expected)
          return $sformatf("%s duplicate hit header %h, expected %h with any home, state and dirty", link, hdr,
                           expected);
        if (commit) begin
          counter[CNT_DUPLICATES]++;
          remove_copy(request.line, 1);
          remove_copy(request.line, 0);
        end
        return "";
      end

      // One copy, normally the only one; a copy evicted after the request counts when no other can
      copy = (entry.copies == 2 && !seen0) ? 1 : 0;
      if (request.after_snoop && (copy == 0 ? entry.arrival0 : entry.arrival1) <= request.snoop_edge)
        return $sformatf("%s: read of line %h hit although a snoop of it transferred first", link, request.line);
      fixed = line_decode(copy == 0 ? entry.raw0 : entry.raw1, ce, ue);
      expected = make_hdr(request.line, copy == 0 ? entry.meta0 : entry.meta1, request.id, 1, ue, kind);
      if (hdr !== expected)
        return $sformatf("%s header %h, expected %h", link, hdr, expected);
      if (data !== fixed)
        return $sformatf("%s line of %h is wrong\n  seen     %h\n  expected %h", link, request.line, data, fixed);
      if (commit) begin
        count_line(ce, ue, request.line);
        remove_copy(request.line, copy);
      end
      return "";
    endfunction

    function string check_miss(string link, request_t request, hdr_t hdr, bit kind, bit commit);
      hdr_t expected;
      held_t entry;
      int set;
      expected = make_hdr(request.line, '0, request.id, 0, 0, kind);
      if (hdr !== expected)
        return $sformatf("%s header %h, expected the miss %h", link, hdr, expected);
      if (held.exists(request.line)) begin
        entry = held[request.line];
        if (entry.arrival0 <= request.edge_index && !entry.maybe_lost)
          return $sformatf("%s miss for line %h, which is still in the block (evicted at edge %0d, request at %0d)",
                           link, request.line, entry.arrival0, request.edge_index);
        if (commit && entry.maybe_lost && entry.arrival0 <= request.edge_index) begin
          lost += entry.copies;
          if (line_has_ue(entry.raw0))
            ue_held--;
          set = set_of(request.line);
          set_count[set] -= entry.copies;
          held.delete(request.line);
        end
      end
      return "";
    endfunction

    function string check_rdrsp(hdr_t hdr, line_t data, bit commit);
      string message;
      if (reads.size() == 0)
        return $sformatf("rdrsp offered without an outstanding read: header %h", hdr);
      if (hdr[HDR_HIT] === 1'b1)
        message = check_hit("rdrsp", reads[0], hdr, data, 0, commit);
      else
        message = check_miss("rdrsp", reads[0], hdr, 0, commit);
      if (commit && message == "") begin
        counter[hdr[HDR_HIT] ? CNT_READ_HITS : CNT_READ_MISSES]++;
        last_lookup[set_of(reads[0].line)] = now;
        void'(reads.pop_front());
      end
      return message;
    endfunction

    function string check_wb(hdr_t hdr, line_t data, bit commit);
      string message;
      addr_t line;
      held_t entry;
      line_t fixed;
      bit ce;
      bit ue;
      hdr_t expected;
      int set;
      int copy;

      // Snoop response
      if (hdr[HDR_KIND] === 1'b1) begin
        if (snoops.size() == 0)
          return $sformatf("wb snoop response offered without an outstanding snoop: header %h", hdr);
        if (hdr[HDR_HIT] === 1'b1)
          message = check_hit("wb snoop response", snoops[0], hdr, data, 1, commit);
        else
          message = check_miss("wb snoop response", snoops[0], hdr, 1, commit);
        if (commit && message == "") begin
          counter[hdr[HDR_HIT] ? CNT_SNOOP_HITS : CNT_SNOOP_MISSES]++;
          last_lookup[set_of(snoops[0].line)] = now;
          void'(snoops.pop_front());
        end
        return message;
      end

      // Writeback of a spill
      line = hdr[39:0];
      set = set_of(line);
      if (hdr[HDR_KIND] !== 1'b0 || hdr[HDR_HIT] !== 1'b1)
        return $sformatf("wb header %h is neither a snoop response nor a writeback", hdr);
      if (!held.exists(line))
        return $sformatf("wb writeback of line %h, which the block does not hold (header %h)", line, hdr);
      if (spill_credit[set] == 0)
        return $sformatf("wb writeback of line %h from set %0d, which no eviction needed room in (%0d lines held)",
                         line, set, set_count[set]);
      entry = held[line];
      copy = 0;
      fixed = line_decode(entry.raw0, ce, ue);
      expected = make_hdr(line, entry.meta0, 8'h00, 1, ue, 0);
      if (entry.copies == 2 && (hdr !== expected || data !== fixed)) begin
        copy = 1;
        fixed = line_decode(entry.raw1, ce, ue);
        expected = make_hdr(line, entry.meta1, 8'h00, 1, ue, 0);
      end
      if (hdr !== expected)
        return $sformatf("wb writeback header %h, expected %h", hdr, expected);
      if (data !== fixed)
        return $sformatf("wb writeback line of %h is wrong\n  seen     %h\n  expected %h", line, data, fixed);
      // Writebacks keep the order of the evictions that caused them, which is known while every spill is forced
      if (strict_spills && spill_order_known[set] && forced_spill[set].size() > 0 && forced_spill[set][0] < last_cause)
        return $sformatf("wb writeback of %h, caused by the eviction at edge %0d, left after one caused at edge %0d",
                         line, forced_spill[set][0], last_cause);
      if (commit) begin
        if (strict_spills && spill_order_known[set] && forced_spill[set].size() > 0) begin
          last_cause = forced_spill[set][0];
          void'(forced_spill[set].pop_front());
        end
        count_line(ce, ue, line);
        counter[CNT_WRITEBACKS]++;
        if (set_count[set] <= CACHE_WAYS)
          early_spills++;
        if (set_count[set] <= CACHE_WAYS && burst_credit[set] > 0) begin
          burst_spills++;
          burst_credit[set]--;
        end
        spill_credit[set]--;
        spills++;
        remove_copy(line, copy);
      end
      return "";
    endfunction

    // A set holds eight lines, so a set beyond that has lost a spill
    function string check_capacity();
      int unsigned doubtful [SETS];
      int set;
      foreach (doubtful[s])
        doubtful[s] = 0;
      foreach (held[line])
        if (held[line].maybe_lost) begin
          set = set_of(line);
          doubtful[set] += held[line].copies;
        end
      foreach (set_count[s])
        if (set_count[s] - doubtful[s] > CACHE_WAYS)
          return $sformatf("set %0d holds %0d lines after every spill has left", s, set_count[s]);
      return "";
    endfunction
  endclass

endpackage
