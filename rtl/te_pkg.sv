package te_pkg;

  // return stack depth, the sizing parameter (16 to 48)
  localparam int RAS_DEPTH = 16;

  // retire group
  localparam int GROUP_BITS = 180;
  localparam int ADDR_BITS = 47;
  localparam int SLOT_BITS = 6;
  localparam int SLOTS = 4;

  localparam int G_COUNT_LSB = 0;
  localparam int G_SLOT_LSB = 3;
  localparam int G_ADDR_LSB = 27;
  localparam int G_TARGET0_LSB = 74;
  localparam int G_TARGET1_LSB = 121;
  localparam int G_TRAP = 168;
  localparam int G_INTERRUPT = 169;
  localparam int G_CAUSE_LSB = 170;
  localparam int G_PRIV_LSB = 177;
  localparam int G_VIRT = 179;

  // slot descriptor
  localparam int S_KIND_LSB = 0;
  localparam int S_SIZE_LSB = 3;
  localparam int S_TAKEN = 5;

  // instruction kinds
  localparam logic [2:0] KIND_OTHER = 3'd0;
  localparam logic [2:0] KIND_BRANCH = 3'd1;
  localparam logic [2:0] KIND_JUMP = 3'd2;
  localparam logic [2:0] KIND_CALL = 3'd3;
  localparam logic [2:0] KIND_IJUMP = 3'd4;
  localparam logic [2:0] KIND_ICALL = 3'd5;
  localparam logic [2:0] KIND_RETURN = 3'd6;
  localparam logic [2:0] KIND_XRET = 3'd7;

  // retire FIFO
  localparam int FIFO_DEPTH = 8;
  localparam int DROP_BITS = 8;

  // predictor sizes
  localparam int COUNTER_BANKS = 4;
  localparam int COUNTER_ROWS = 128;
  localparam int COUNTER_COLUMNS = 32;
  localparam int JTC_ENTRIES = 64;
  localparam int JTC_TAG_BITS = 17;
  localparam logic [1:0] COUNTER_INIT = 2'd1;

  // packets
  localparam int HITS_BITS = 12;
  localparam logic [HITS_BITS-1:0] HITS_MAX = '1;
  localparam int QUEUE_FLITS = 8;

  localparam logic [2:0] PKT_PAD = 3'd0;
  localparam logic [2:0] PKT_SYNC = 3'd1;
  localparam logic [2:0] PKT_BRANCH = 3'd2;
  localparam logic [2:0] PKT_TARGET = 3'd3;
  localparam logic [2:0] PKT_TRAP = 3'd4;
  localparam logic [2:0] PKT_COUNT = 3'd5;
  localparam logic [2:0] PKT_TIME = 3'd6;

  localparam logic [1:0] TARGET_CACHE = 2'd0;
  localparam logic [1:0] TARGET_RETURN = 2'd1;
  localparam logic [1:0] TARGET_UNPREDICTED = 2'd2;
  localparam logic [1:0] TARGET_XRET = 2'd3;

  localparam logic [1:0] COUNT_FULL = 2'd0;
  localparam logic [1:0] COUNT_FLUSH = 2'd1;
  localparam logic [1:0] COUNT_END = 2'd2;
  localparam logic [1:0] COUNT_TRAP = 2'd3;

  // sync reasons
  localparam int REASON_BITS = 7;
  localparam int REASON_ENC_RESET = 0;
  localparam int REASON_HART_RESET = 1;
  localparam int REASON_OVERFLOW = 2;
  localparam int REASON_ENABLE = 3;
  localparam int REASON_CONFIG = 4;
  localparam int REASON_PERIODIC = 5;
  localparam int REASON_REQUEST = 6;

  // header flit fields
  localparam int H_TYPE_LSB = 61;
  localparam int H_HART_LSB = 59;
  localparam int H_DELTA_LSB = 50;
  localparam int H_LONG = 49;
  localparam int H_HITS_LSB = 37;
  localparam int H_INFO_LSB = 35;
  localparam int H_PRIV_LSB = 33;
  localparam int H_VIRT = 32;
  localparam int DELTA_BITS = 9;

  // top
  localparam int HARTS = 4;
  localparam int STAGE_BEATS = 1024;
  localparam int STAGE_BANKS = 4;
  localparam int AXI_ADDR_BITS = 48;
  localparam int AXI_DATA_BITS = 128;

endpackage
