// Request router that takes one request per cycle, places fills and sends commands to the banks.
module rvc_router
  import rvc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // SNOOP HEAD
  input  logic                      snoop_valid,
  input  logic [LINE_ADDR_BITS-1:0] snoop_line,
  input  logic [ID_BITS-1:0]        snoop_id,
  input  logic                      snoop_head_slot,
  input  logic [1:0]                snoop_slot_valid,   // both snoop buffer entries, in no order
  input  logic [LINE_ADDR_BITS-1:0] snoop_slot_line [2],
  output logic                      snoop_pop,

  // READ HEAD
  input  logic                      read_valid,
  input  logic [LINE_ADDR_BITS-1:0] read_line,
  input  logic [ID_BITS-1:0]        read_id,
  input  logic                      read_head_slot,
  input  logic [LINE_ADDR_BITS-1:0] read_slot_line [2],
  output logic                      read_pop,

  // EVICTION QUEUE
  input  logic                      evict_valid,
  input  logic [LINE_ADDR_BITS-1:0] evict_line,
  input  logic [META_BITS-1:0]      evict_meta,
  input  logic [1:0]                evict_slot_valid,   // both queue entries, in no order
  input  logic [LINE_ADDR_BITS-1:0] evict_slot_line [2],
  output logic                      evict_pop,

  // PRESENCE FILTER
  input  logic [BANKS-1:0]          snoop_present,
  input  logic [BANKS-1:0]          read_present,
  input  logic [BANKS-1:0]          evict_full,
  output logic                      fill_valid,
  output logic [BANKS-1:0]          fill_bank,
  output logic [SET_BITS-1:0]       fill_set,

  // RECALL ENGINE
  input  logic                      entry_available,
  input  logic                      read_room,          // reads hold fewer than ENTRIES - 2 entries
  input  logic [ENTRIES-1:0]        entry_read,         // entry busy with a read
  input  logic [LINE_ADDR_BITS-1:0] entry_line [ENTRIES],
  output logic                      issue_valid,
  output logic [1:0]                issue_kind,
  output logic [LINE_ADDR_BITS-1:0] issue_line,
  output logic [ID_BITS-1:0]        issue_id,

  // BANK COMMANDS
  output logic [BANKS-1:0]          bank_issue,
  output logic                      bank_fill,
  output logic [META_BITS-1:0]      bank_meta
);

  // HOLD BEHIND AN UNSENT EVICTION, A READ OR A SNOOP
  // Both entries of each buffer are compared and the head's result is picked
  // last, which keeps the buffers' head selection off this path. A snoop also
  // waits while a read of its line holds a recall entry, and a read waits
  // while a snoop of its line is in the snoop buffer, so a held snoop keeps
  // reads of its own line behind it. Every operand comes straight from a
  // flop, because the result feeds the grant.
  logic [1:0] snoop_slot_behind;
  logic [1:0] snoop_slot_reading;
  logic [1:0] read_slot_behind;
  logic [1:0] read_slot_snooped;
  logic       snoop_held;
  logic       read_behind_eviction;
  logic       read_behind_snoop;

  for (genvar i = 0; i < 2; i++) begin : g_behind
    logic [ENTRIES-1:0] read_match;

    assign snoop_slot_behind[i] = (evict_slot_valid[0] && evict_slot_line[0] == snoop_slot_line[i])
                               || (evict_slot_valid[1] && evict_slot_line[1] == snoop_slot_line[i]);
    assign read_slot_behind[i] = (evict_slot_valid[0] && evict_slot_line[0] == read_slot_line[i])
                              || (evict_slot_valid[1] && evict_slot_line[1] == read_slot_line[i]);
    assign read_slot_snooped[i] = (snoop_slot_valid[0] && snoop_slot_line[0] == read_slot_line[i])
                               || (snoop_slot_valid[1] && snoop_slot_line[1] == read_slot_line[i]);

    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      assign read_match[e] = entry_read[e] && entry_line[e] == snoop_slot_line[i];
    end

    assign snoop_slot_reading[i] = |read_match;
  end

  assign snoop_held = snoop_head_slot ? (snoop_slot_behind[1] || snoop_slot_reading[1])
                                      : (snoop_slot_behind[0] || snoop_slot_reading[0]);
  assign read_behind_eviction = read_slot_behind[read_head_slot];
  assign read_behind_snoop = read_slot_snooped[read_head_slot];

  // POSTED FILLS
  // The router follows every bank's posted fill from the issue side. A fill
  // stays posted until a cycle in which its bank gets no command, or gets a
  // fill that writes it through. A fill leaves every other bank without a
  // command, so at most one bank holds a posted fill.
  logic [BANKS-1:0] posted;
  logic [BANKS-1:0] last_fill;      // bank whose fill went out last cycle

  // FILL PLACEMENT
  // A bank with a free way in the set takes a fill even with a posted fill,
  // because a fill into a free way reads no victim and its slot writes the
  // posted fill. Free banks without a posted fill go first. A spill goes to a
  // bank without one. The command bus carries the second beat of a fill in
  // the next cycle, so one bank never takes fills back to back.
  logic [BANKS-1:0] free_bank;
  logic [BANKS-1:0] open_free_bank;
  logic [BANKS-1:0] spill_bank;
  logic             early_spill;
  logic [BANKS-1:0] candidates;
  logic [1:0]       next_bank;      // round-robin start
  logic [BANKS-1:0] chosen_bank;

  assign free_bank = ~evict_full & ~last_fill;
  assign open_free_bank = free_bank & ~posted;
  assign spill_bank = evict_full & ~posted;

  // When the set's only free ways are in the bank that took last cycle's
  // fill, the fill spills elsewhere, but only in a cycle that no lookup can
  // use. Otherwise it waits a cycle and then finds that bank free again.
  assign early_spill = (free_bank == '0) && !(&evict_full);

  always_comb begin
    if (open_free_bank != '0) begin
      candidates = open_free_bank;
    end else if (free_bank != '0) begin
      candidates = free_bank;
    end else begin
      candidates = spill_bank;
    end
  end

  always_comb begin
    chosen_bank = '0;
    for (int k = BANKS - 1; k >= 0; k--) begin
      if (candidates[2'(next_bank + 2'(k))]) begin
        chosen_bank = '0;
        chosen_bank[2'(next_bank + 2'(k))] = 1'b1;
      end
    end
  end

  // ARBITRATION
  // Snoop priority holds only for a snoop that can be sent, so a held snoop
  // stops neither an eviction nor a read of another line.
  logic                      snoop_sendable;
  logic                      read_sendable;
  logic                      lookup_snoop;
  logic [LINE_ADDR_BITS-1:0] lookup_line;
  logic [ID_BITS-1:0]        lookup_id;
  logic [BANKS-1:0]          lookup_present;
  logic                      lookup_ok;
  logic                      evict_ok;
  logic                      prefer_read;
  logic                      evict_turn;
  logic                      grant_lookup;
  logic                      grant_evict;
  logic                      take_lookup;

  assign snoop_sendable = snoop_valid && !snoop_held;
  assign read_sendable = read_valid && !read_behind_eviction && !read_behind_snoop && read_room;

  assign lookup_snoop = snoop_sendable;
  assign lookup_line = lookup_snoop ? snoop_line : read_line;
  assign lookup_id = lookup_snoop ? snoop_id : read_id;
  assign lookup_present = lookup_snoop ? snoop_present : read_present;

  assign lookup_ok = (snoop_sendable || read_sendable) && entry_available;
  assign evict_ok = evict_valid && entry_available && (candidates != '0) && !(early_spill && lookup_ok);

  // Snoops go first, then reads and evictions take turns.
  assign evict_turn = !lookup_snoop && !prefer_read;
  assign grant_lookup = lookup_ok && !(evict_turn && evict_ok);
  assign grant_evict = evict_ok && !(lookup_ok && !evict_turn);
  assign take_lookup = evict_turn ? !evict_ok : lookup_ok;

  assign snoop_pop = grant_lookup && lookup_snoop;
  assign read_pop = grant_lookup && !lookup_snoop;
  assign evict_pop = grant_evict;

  // DISPATCH
  assign issue_valid = grant_lookup || grant_evict;
  assign issue_kind = !take_lookup ? KIND_FILL : (lookup_snoop ? KIND_SNOOP : KIND_READ);
  assign issue_line = take_lookup ? lookup_line : evict_line;
  assign issue_id = take_lookup ? lookup_id : '0;

  always_comb begin
    bank_issue = '0;
    if (grant_lookup) begin
      bank_issue = lookup_present;
    end else if (grant_evict) begin
      bank_issue = chosen_bank;
    end
  end

  assign bank_fill = grant_evict;
  assign bank_meta = evict_meta;

  assign fill_valid = grant_evict;
  assign fill_bank = chosen_bank;
  assign fill_set = evict_line[SET_BITS-1:0];

  // TURNS AND BANK STATE
  logic [BANKS-1:0] posted_next;

  assign posted_next = (grant_evict ? chosen_bank : '0) | (posted & bank_issue);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      posted <= '0;
      last_fill <= '0;
      next_bank <= 2'd0;
      prefer_read <= 1'b1;
    end else begin
      posted <= posted_next;
      last_fill <= grant_evict ? chosen_bank : '0;
      if (grant_evict) begin
        for (int b = 0; b < BANKS; b++) begin
          if (chosen_bank[b]) begin
            next_bank <= 2'(b + 1);
          end
        end
      end
      if (grant_lookup && !lookup_snoop) begin
        prefer_read <= 1'b0;
      end else if (grant_evict) begin
        prefer_read <= 1'b1;
      end
    end
  end

`ifndef SYNTHESIS
  // CHECKS
  // They start once the unit has taken its reset. After power-up the core's
  // retimed reset arrives two edges late, and the flops hold any value until
  // then.
  logic checks_on;

  initial begin
    checks_on = 1'b0;
  end

  /* verilator lint_off BLKSEQ */
  always @(posedge clk) begin
    if (!rst_n) begin
      checks_on = 1'b1;
    end
  end
  /* verilator lint_on BLKSEQ */

  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!(grant_evict && (chosen_bank & posted & evict_full) != '0)) else $error("fill without a free way to a bank with a posted fill");
      assert (!(grant_evict && (chosen_bank & last_fill) != '0)) else $error("fills back to back to one bank");
      assert (!(grant_lookup && grant_evict)) else $error("two requests sent in one cycle");
      assert ($onehot0(posted)) else $error("posted fills in more than one bank");
      assert ((last_fill & ~posted) == '0) else $error("bank that took the last fill holds no posted fill");
      assert (!(grant_evict && early_spill && lookup_ok)) else $error("early spill in a cycle that a lookup could use");
      assert (!(read_pop && read_behind_snoop)) else $error("read sent past a snoop of its line");
    end
  end
`endif

endmodule
