package mcfe_pkg;

  // flit and slot sizes
  localparam int FLIT_BEAT_BITS = 512;
  localparam int SLOT_BITS = 128;
  localparam int SLOTS_PER_BEAT = 4;
  localparam int BEATS_PER_FLIT = 4;
  localparam int LINE_BITS = 512;

  // flit header slot types
  localparam logic [1:0] SLOT_EMPTY = 2'd0;
  localparam logic [1:0] SLOT_HEADER = 2'd1;
  localparam logic [1:0] SLOT_DATA = 2'd2;

  // tx flit header credits
  localparam int HDR_CREDIT_LSB = 30;
  localparam int HDR_CREDIT_BITS = 8;

  // request header
  localparam int REQ_HDR_BITS = 64;
  localparam int RQ_VALID = 0;
  localparam int RQ_WRITE = 1;
  localparam int RQ_TAG_LSB = 2;
  localparam int RQ_ADDR_LSB = 18;
  localparam int RQ_POISON = 48;
  localparam int RQ_META_LSB = 49;

  // response header
  localparam int RSP_HDR_BITS = 32;
  localparam int RS_VALID = 0;
  localparam int RS_WRITE_DONE = 1;
  localparam int RS_POISON = 2;
  localparam int RS_TAG_LSB = 3;

  localparam int TAG_BITS = 16;
  localparam int LINE_ADDR_BITS = 30;
  localparam int META_BITS = 4;

  // line address within a channel
  localparam int COL_BITS = 7;
  localparam int BANK_BITS = 5;
  localparam int ROW_BITS = 16;
  localparam int CHAN_ADDR_BITS = COL_BITS + BANK_BITS + ROW_BITS;

  // bias table
  localparam int GRANULE_BITS = 15;
  localparam logic [1:0] BIAS_HOST = 2'd0;
  localparam logic [1:0] BIAS_DEVICE = 2'd1;
  localparam logic [1:0] BIAS_SHARED = 2'd2;

  // buffers and credits
  localparam int CHANNELS = 4;
  localparam int SLOT_INDEX_BITS = 5;
  localparam int BUFFER_LINES = 32;
  localparam int REQUEST_CREDITS = 48;

  // east request descriptor
  localparam int MC_DESC_BITS = 41;
  localparam int MD_WRITE = 0;
  localparam int MD_SLOT_LSB = 1;
  localparam int MD_COL_LSB = 6;
  localparam int MD_BANK_LSB = 13;
  localparam int MD_ROW_LSB = 18;
  localparam int MD_BIAS_LSB = 34;
  localparam int MD_POISON = 36;
  localparam int MD_META_LSB = 37;

  // crossing to partition descriptor
  localparam int DQ_DESC_BITS = 57;
  localparam int DQ_WRITE = 0;
  localparam int DQ_SLOT_LSB = 1;
  localparam int DQ_COL_LSB = 6;
  localparam int DQ_BANK_LSB = 13;
  localparam int DQ_ROW_LSB = 18;
  localparam int DQ_BIAS_LSB = 34;
  localparam int DQ_POISON = 36;
  localparam int DQ_META_LSB = 37;
  localparam int DQ_TAG_LSB = 41;

  // partition completion word
  localparam int CR_WORD_BITS = 30;
  localparam int CR_CREDIT = 0;
  localparam int CR_WDONE = 1;
  localparam int CR_WSLOT_LSB = 2;
  localparam int CR_WTAG_LSB = 7;
  localparam int CR_RREADY = 23;
  localparam int CR_RSLOT_LSB = 24;
  localparam int CR_RPOISON = 29;

  // read slot side array word
  localparam int SIDE_BITS = TAG_BITS;

  // register ring packet
  localparam int RING_BITS = 49;
  localparam int RG_DATA_LSB = 0;
  localparam int RG_ADDR_LSB = 32;
  localparam int RG_HOP_LSB = 44;
  localparam int RG_WRITE = 47;
  localparam int RG_RESPONSE = 48;

  // scan
  localparam int TOP_CHAINS = 4;
  localparam int CHAN_CHAINS = 4;
  localparam int SCAN_PORTS = TOP_CHAINS + CHANNELS * CHAN_CHAINS;

endpackage
