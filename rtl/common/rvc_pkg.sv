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


  // REPEATER SET
  // Every bank repeats the nets that cross it. Away from the spine: a far
  // bank's inputs, then the nets from the spine to the south strip. Toward
  // the spine: a far bank's outputs, then the nets from the south strip.
  localparam int FAR_AWAY_BITS = 338;         // cmd_* 335, rst_n, scan_in 2
  localparam int SOUTH_AWAY_BITS = 41;        // register acknowledge, read data 32, scan_out 8
  localparam int FAR_TOWARD_BITS = 659;       // rsp_* 647, pres_* 10, scan_out 2
  localparam int SOUTH_TOWARD_BITS = 50;      // register request, write, address 8, data 32, scan_in 8
  localparam int THRU_AWAY_BITS = FAR_AWAY_BITS + SOUTH_AWAY_BITS;
  localparam int THRU_TOWARD_BITS = FAR_TOWARD_BITS + SOUTH_TOWARD_BITS;

  // Away fields
  localparam int AWAY_CMD_VALID = 0;
  localparam int AWAY_CMD_FILL = 1;
  localparam int AWAY_CMD_LINE_LSB = 2;       // [41:2]
  localparam int AWAY_CMD_META_LSB = 42;      // [46:42]
  localparam int AWAY_CMD_DATA_LSB = 47;      // [334:47]
  localparam int AWAY_RST_N = 335;
  localparam int AWAY_SCAN_IN_LSB = 336;      // [337:336]
  localparam int AWAY_REG_ACK = 338;
  localparam int AWAY_REG_RDATA_LSB = 339;    // [370:339]
  localparam int AWAY_SCAN_OUT_LSB = 371;     // [378:371], top chains 0 to 7

  // Toward fields
  localparam int TOWARD_RSP_VALID = 0;
  localparam int TOWARD_RSP_HIT = 1;
  localparam int TOWARD_RSP_HDR_LSB = 2;      // [65:2]
  localparam int TOWARD_RSP_LINE_LSB = 66;    // [641:66]
  localparam int TOWARD_RSP_STATUS_LSB = 642; // [646:642]
  localparam int TOWARD_PRES_VALID = 647;
  localparam int TOWARD_PRES_SET_LSB = 648;   // [654:648]
  localparam int TOWARD_PRES_COUNT_LSB = 655; // [656:655]
  localparam int TOWARD_SCAN_OUT_LSB = 657;   // [658:657]
  localparam int TOWARD_REG_REQUEST = 659;
  localparam int TOWARD_REG_WRITE = 660;
  localparam int TOWARD_REG_ADDR_LSB = 661;   // [668:661]
  localparam int TOWARD_REG_WDATA_LSB = 669;  // [700:669]
  localparam int TOWARD_SCAN_IN_LSB = 701;    // [708:701], top chains 0 to 7

  // BANK TIMING
  localparam int BANK_LATENCY = 4;            // command at the bank pins to its response at the bank pins

endpackage
