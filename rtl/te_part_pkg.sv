package te_part_pkg;

  import te_pkg::*;

  // retire FIFO entry
  localparam int ENTRY_BITS = GROUP_BITS + DROP_BITS;
  localparam int POINTER_BITS = $clog2(FIFO_DEPTH) + 1;

  // predictor indexing
  localparam int ROW_BITS = $clog2(COUNTER_ROWS);
  localparam int COLUMN_BITS = $clog2(COUNTER_COLUMNS);
  localparam int BANK_BITS = $clog2(COUNTER_BANKS);
  localparam int JTC_INDEX_BITS = $clog2(JTC_ENTRIES);
  localparam int STACK_COUNT_BITS = $clog2(RAS_DEPTH + 1);

  // Packet positions of one item: sync, four slots, then the tail. The tail
  // of a trap group is the COUNT at its trap point, and its TRAP is a token
  // of its own that E0 inserts right after it.
  localparam int POSITIONS = 6;
  localparam int POS_SYNC = 0;
  localparam int POS_TAIL = 5;

  // flit bits 56:50 are zero in both flit kinds and are not stored
  localparam int FLIT_BITS = 57;

  // slot classes from E1
  localparam logic [2:0] CLASS_NONE = 3'd0;
  localparam logic [2:0] CLASS_BRANCH = 3'd1;
  localparam logic [2:0] CLASS_BRANCH_UNPREDICTED = 3'd2;
  localparam logic [2:0] CLASS_CACHE = 3'd3;
  localparam logic [2:0] CLASS_TARGET_UNPREDICTED = 3'd4;
  localparam logic [2:0] CLASS_RETURN = 3'd5;
  localparam logic [2:0] CLASS_XRET = 3'd6;

  typedef logic [ADDR_BITS-1:0] te_address_t;
  typedef logic [FLIT_BITS-1:0] te_flit_t;

  // E0 group register
  typedef struct packed {
    logic                  token;
    logic                  trap;
    logic                  end_stream;
    logic                  flush;
    logic                  flush_done;
    logic                  hart_reset;
    logic                  enabled;
    logic [DROP_BITS-1:0]  dropped;
    logic [GROUP_BITS-1:0] group;
  } te_item_t;

  // group fields carried from E1 to E3
  typedef struct packed {
    logic                   token;
    logic                   trap_token;
    logic                   count_packet;
    logic [1:0]             count_reason;
    logic                   flush_done;
    logic                   sync;
    logic [REASON_BITS-1:0] reasons;
    logic [DROP_BITS-1:0]   dropped;
    logic [2:0]             enables;
    logic [1:0]             priv;
    logic                   virt;
    logic                   trap;
    logic                   trap_interrupt;
    logic [6:0]             cause;
    te_address_t            address;
    te_address_t            tail;
  } te_group_info_t;

  // E1 output
  typedef struct packed {
    te_group_info_t                          info;
    logic [SLOTS-1:0][2:0]                   slot_class;
    logic [SLOTS-1:0]                        slot_second;
    logic [SLOTS-1:0]                        slot_taken;
    te_address_t [SLOTS-1:0]                 slot_next;
    logic [1:0][BANK_BITS-1:0]               branch_bank;
    logic [1:0][COLUMN_BITS-1:0]             branch_column;
    logic [1:0][COUNTER_COLUMNS-1:0]         branch_column_select;
    logic [COUNTER_BANKS-1:0]                bank_first;
    logic [COUNTER_BANKS-1:0]                bank_second;
    logic [COUNTER_BANKS-1:0][ROW_BITS-1:0]  bank_row;
    logic [1:0]                              branch_taken;
    logic                                    cache_served;
    logic [JTC_INDEX_BITS-1:0]               cache_index;
    logic [JTC_TAG_BITS-1:0]                 cache_tag;
    te_address_t                             cache_target;
    logic [1:0]                              stack_served;
    logic [1:0]                              stack_push;
    te_address_t [1:0]                       stack_value;
  } te_decoded_t;

  // E2 output
  typedef struct packed {
    te_group_info_t          info;
    logic [SLOTS-1:0]        slot_hit;
    logic [SLOTS-1:0]        slot_event;
    logic [SLOTS-1:0][2:0]   slot_type;
    logic [SLOTS-1:0][1:0]   slot_info;
    te_address_t [SLOTS-1:0] slot_next;
  } te_outcome_t;

  // fields shared by every packet of one group
  typedef struct packed {
    logic                   marker;
    logic                   flush_done;
    logic [REASON_BITS-1:0] reasons;
    logic [DROP_BITS-1:0]   dropped;
    logic [2:0]             enables;
    logic [1:0]             priv;
    logic                   virt;
    logic [6:0]             cause;
  } te_packet_info_t;

  // E3 output, one entry per position
  typedef struct packed {
    logic [2:0]           kind;
    logic [1:0]           info;
    logic [HITS_BITS-1:0] hits;
    te_address_t          resume;
  } te_event_t;

  typedef struct packed {
    te_event_t [POSITIONS-1:0] position;
    te_packet_info_t           info;
  } te_ordered_t;

  // E4 output, the difference or the sync address in value
  typedef struct packed {
    logic [2:0]           kind;
    logic [1:0]           info;
    logic [HITS_BITS-1:0] hits;
    logic                 two_flits;
    te_address_t          value;
  } te_packet_t;

  typedef struct packed {
    te_packet_t [POSITIONS-1:0] position;
    te_packet_info_t            info;
  } te_differenced_t;

  function automatic logic [ROW_BITS-1:0] row_hash(te_address_t address);
    row_hash = address[13:7] ^ address[20:14] ^ address[27:21] ^ address[34:28] ^ address[41:35] ^ {2'b00, address[46:42]};
  endfunction

  function automatic logic [1:0] counter_step(logic [1:0] value, logic taken);
    if (taken) begin
      counter_step = (value == 2'd3) ? 2'd3 : value + 2'd1;
    end else begin
      counter_step = (value == 2'd0) ? 2'd0 : value - 2'd1;
    end
  endfunction

  function automatic logic [63:0] flit_expand(te_flit_t flit);
    flit_expand = {flit[56:50], 7'd0, flit[49:0]};
  endfunction

endpackage
