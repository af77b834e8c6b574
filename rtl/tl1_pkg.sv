// Amarante-TL1 shared parameters

package tl1_pkg;

  // request port word
  localparam int REQ_W = 72;
  localparam int REQ_LINE_LSB = 40;
  localparam int REQ_OFFS_LSB = 24;
  localparam int REQ_TEX_LSB = 12;
  localparam int REQ_MIP_LSB = 8;
  localparam int REQ_PAIR_LSB = 0;

  // response port word
  localparam int RSP_W = 136;
  localparam int RSP_CREDITS = 16;

  // miss and fill links
  localparam int MISS_W = 64;
  localparam int FILL_W = 576;
  localparam int LINE_BITS = 512;

  // miss path sizes
  localparam int MISS_ENTRIES = 24;
  localparam int MISS_TAG_W = 5;
  localparam int LIST_RECORDS = 128;
  localparam int STAGE_LINES = 64;
  localparam int JOIN_SLOTS = 8;

  // bank geometry
  localparam int BANKS = 4;
  localparam int WAYS = 4;
  localparam int SETS = 64;
  localparam int TAG_W = 28;
  localparam int BEAT_W = 256;
  localparam int HUM_DEPTH = 24;

  // request as carried to a bank: {slot, port, line[31:2], offsets, texture, level, pair}
  localparam int BANK_REQ_W = 3 + 2 + 30 + 16 + 12 + 4 + 8;
  localparam int BANK_REQ_PAIR_LSB = 0;
  localparam int BANK_REQ_MIP_LSB = 8;
  localparam int BANK_REQ_TEX_LSB = 12;
  localparam int BANK_REQ_OFFS_LSB = 24;
  localparam int BANK_REQ_LINE_LSB = 40;
  localparam int BANK_REQ_PORT_LSB = 70;
  localparam int BANK_REQ_SLOT_LSB = 72;

  // {slot, port, pair} returned with a quad or a re-issue offer
  localparam int QUAD_INFO_W = 3 + 2 + 8;

  // scan chains
  localparam int BANK_CHAINS = 6;
  localparam int TOP_CHAINS = 9;
  localparam int SCAN_W = TOP_CHAINS + BANKS * BANK_CHAINS;

  // miss link kinds
  localparam logic [1:0] MISS_KIND_READ = 2'd0;
  localparam logic [1:0] MISS_KIND_RESYNC = 2'd1;
  localparam logic [1:0] MISS_KIND_CONFIG_ANSWER = 2'd2;

  // fill link kinds
  localparam logic [1:0] FILL_KIND_LINE = 2'd0;
  localparam logic [1:0] FILL_KIND_RESYNC_ANSWER = 2'd1;
  localparam logic [1:0] FILL_KIND_CONFIG = 2'd2;

  // configuration operations
  localparam logic [1:0] CONFIG_OP_PARTITION = 2'd0;
  localparam logic [1:0] CONFIG_OP_INVALIDATE = 2'd1;

endpackage
