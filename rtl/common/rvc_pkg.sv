// Shared sizes and field positions of the victim cache.
package rvc_pkg;

  // ORGANIZATION
  localparam int BANKS = 4;
  localparam int WAYS = 2;                    // ways in one bank
  localparam int SETS = 128;
  localparam int SET_BITS = 7;
  localparam int LINE_ADDR_BITS = 40;         // physical address bits [45:6]
  localparam int TAG_BITS = 33;               // physical address bits [45:13]
  localparam int ENTRIES = 13;                // recall table, one writeback-buffer slot each
  localparam int ENTRY_BITS = 5;

  // LINES
  localparam int WORDS = 8;
  localparam int WORD_BITS = 72;              // 64 data bits and 8 check bits
  localparam int LINE_BITS = 576;
  localparam int BEAT_BITS = 288;             // fill data crosses into a bank in two beats
  localparam int HDR_BITS = 64;

  // LINK HEADER FIELDS
  localparam int HDR_LINE_LSB = 0;            // [39:0] line address
  localparam int HDR_HOME_LSB = 40;           // [41:40] home socket
  localparam int HDR_STATE_LSB = 42;          // [43:42] coherence state
  localparam int HDR_DIRTY = 44;
  localparam int HDR_META_LSB = 40;           // [44:40] home, state and dirty together
  localparam int META_BITS = 5;
  localparam int HDR_ID_LSB = 48;             // [55:48] request or snoop identifier
  localparam int ID_BITS = 8;
  localparam int HDR_HIT = 56;                // a line is carried
  localparam int HDR_UE = 57;                 // the line has an uncorrectable error
  localparam int HDR_KIND = 58;               // wb link: 0 writeback, 1 snoop response
  localparam int REPLY_BITS = 55;             // {ue, hit, id, meta, line} held for an outgoing header

  // REQUEST KINDS IN THE TOP
  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_SNOOP = 2'd1;
  localparam logic [1:0] KIND_FILL = 2'd2;

  // BANK RESPONSE STATUS
  localparam int STATUS_BITS = 5;
  localparam int STATUS_LINE_CE = 0;          // a line word was corrected
  localparam int STATUS_LINE_UE = 1;          // a line word could not be corrected
  localparam int STATUS_TAG_CE = 2;           // a tag was corrected
  localparam int STATUS_TAG_UE = 3;           // a tag could not be corrected and its entry was dropped
  localparam int STATUS_DUPLICATE = 4;        // more than one copy matched

  // TAG WORD
  localparam int TAG_WORD_BITS = 64;
  localparam int TAG_DATA_BITS = 38;          // [32:0] tag, [37:33] meta
  localparam int TAG_CHECK_BITS = 7;          // [44:38]

  // BANK TIMING
  localparam int BANK_LATENCY = 4;            // command at the bank pins to its response at the bank pins

endpackage
