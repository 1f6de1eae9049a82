// ------------------------------------------------------------------
// qr_pkg.sv  Shared field layouts and helper functions
// ------------------------------------------------------------------
package qr_pkg;

  // Widths
  localparam int CONN_W  = 11;
  localparam int PAGE_W  = 12;
  localparam int SEQ_W   = 24;
  localparam int TICK_W  = 13;
  localparam int GEN_W   = 3;
  localparam int RTO_W   = 8;
  localparam int RETRY_W = 4;

  // RTO in 16-tick units
  localparam logic [RTO_W-1:0] RTO_MIN = 8'd64;
  localparam logic [RTO_W-1:0] RTO_CAP = 8'd255;

  // Walk slots of each engine
  localparam int WALK_SLOTS = 3;

  // Wheel
  localparam int BUCKETS      = 1024;
  localparam int SPILL_AHEAD  = 4;
  localparam int ZONES        = 64;
  localparam int ZONE_ENTRIES = 64;

  // Longest insert, in cycles of the sequencer from its start to the
  // write of its entry, scans not counted
  localparam int INSERT_CYCLES = 28;

  // Stale entries at which restarts that move a deadline earlier stop
  // inserting, and at which they stop while the restart credit is spent.
  // The credit gains one with each tick, up to CREDIT_MAX.
  localparam int STALE_W          = 12;
  localparam int STALE_LIMIT      = 2040;
  localparam int STALE_BUSY_LIMIT = 1024;
  localparam int CREDIT_MAX       = 7;

  // Initialization covers the largest macro
  localparam int INIT_WORDS = 2048;

  // Port payloads
  typedef struct packed {
    logic               restart;
    logic [PAGE_W-1:0]  tail;
    logic               cancel;
    logic               append;
    logic [11:0]        rto_ticks;
    logic [SEQ_W-1:0]   end_seq;
    logic [PAGE_W-1:0]  page;
    logic [CONN_W-1:0]  conn;
  } tx_event_t;

  typedef struct packed {
    logic               close;
    logic               new_data;
    logic [RTO_W-1:0]   rto;
    logic [SEQ_W-1:0]   seq;
    logic [CONN_W-1:0]  conn;
  } ack_event_t;

  typedef struct packed {
    logic               abort;
    logic [RETRY_W-1:0] retry;
    logic [PAGE_W-1:0]  page;
    logic [CONN_W-1:0]  conn;
  } rtx_request_t;

  // Timer record, two per flow-table word (conn[2] selects the half)
  typedef struct packed {
    logic               acked;
    logic               chain_valid;
    logic [PAGE_W-1:0]  tail;
    logic [PAGE_W-1:0]  head;
    logic [RETRY_W-1:0] retry;
    logic [RTO_W-1:0]   rto;
    logic               head_refetch;
    logic [6:0]         entry_time;
    logic               pending;
    logic [TICK_W-1:0]  deadline;
    logic [GEN_W-1:0]   gen;
    logic               armed;
  } record_t;

  // Page link, one per page-link word
  typedef struct packed {
    logic               reserved;
    logic               held;
    logic               refetch;
    logic [SEQ_W-1:0]   end_seq;
    logic [PAGE_W-1:0]  next;
  } link_t;

  // Wheel entry, four per wheel word; gen 0 marks an empty entry
  typedef struct packed {
    logic [1:0]         rounds;
    logic [GEN_W-1:0]   gen;
    logic [CONN_W-1:0]  conn;
  } wheel_entry_t;

  // Engine requests, as granted by the bank arbiter
  typedef enum logic [1:0] {
    REQ_TX    = 2'd0,
    REQ_ACK   = 2'd1,
    REQ_CHECK = 2'd2,
    REQ_CHAIN = 2'd3
  } req_kind_t;

  typedef struct packed {
    logic [CONN_W-1:0]  conn;
    logic [GEN_W-1:0]   gen;
  } check_t;

  typedef struct packed {
    logic               covered;
    logic               empty;
    logic [PAGE_W-1:0]  tail;
    logic [PAGE_W-1:0]  head;
    logic [CONN_W-1:0]  conn;
  } chain_result_t;

  typedef struct packed {
    req_kind_t          kind;
    logic [73:0]        payload;
  } engine_req_t;

  // Engine to wheel
  typedef struct packed {
    logic [TICK_W-1:0]  deadline;
    logic [GEN_W-1:0]   gen;
    logic [CONN_W-1:0]  conn;
  } insert_t;

  // Engine to page-chain unit
  typedef enum logic [2:0] {
    PC_APPEND  = 3'd0,
    PC_EXTEND  = 3'd1,
    PC_WALK    = 3'd2,
    PC_CLOSE   = 3'd3,
    PC_REFETCH = 3'd4,
    PC_ABORT   = 3'd5
  } pc_op_t;

  typedef struct packed {
    pc_op_t             op;
    logic [CONN_W-1:0]  conn;
    logic [PAGE_W-1:0]  page;
    logic [PAGE_W-1:0]  prev;
    logic               prev_valid;
    logic [SEQ_W-1:0]   seq;
    logic               flag;
    logic [RETRY_W-1:0] retry;
    logic [1:0]         slot;
  } pc_req_t;

  // Event counters, one pulse bit each
  typedef struct packed {
    logic               release_page;
    logic               error;
    logic               spill;
    logic               stale;
    logic               expiry;
    logic               event_accepted;
  } count_pulse_t;

  // Tick a is due against deadline b: (a - b) mod 8192 < 4096
  function automatic logic tick_due(input logic [TICK_W-1:0] now, input logic [TICK_W-1:0] deadline);
    logic [TICK_W-1:0] diff;
    diff = now - deadline;
    return ~diff[TICK_W-1];
  endfunction

  // Tick a lies strictly before tick b, serially
  function automatic logic tick_before(input logic [TICK_W-1:0] a, input logic [TICK_W-1:0] b);
    logic [TICK_W-1:0] diff;
    diff = a - b;
    return diff[TICK_W-1];
  endfunction

  // 64-tick unit a lies strictly before unit b. A difference of exactly
  // half the space reads as not before, so a deadline 4,096 ticks after
  // the entry never counts as earlier.
  function automatic logic unit_before(input logic [6:0] a, input logic [6:0] b);
    logic [6:0] diff;
    diff = a - b;
    return diff[6] && (diff[5:0] != 6'd0);
  endfunction

  // Sequence a covers sequence b: (a - b) mod 2^24 < 2^23
  function automatic logic seq_covers(input logic [SEQ_W-1:0] a, input logic [SEQ_W-1:0] b);
    logic [SEQ_W-1:0] diff;
    diff = a - b;
    return ~diff[SEQ_W-1];
  endfunction

endpackage
