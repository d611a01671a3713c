package rrs_msgunit_pkg;

  import rrs_pkg::*;

  // a record is named by its slot: direct slots first, then pool entries
  localparam int MID_BITS   = 12;
  localparam int DIRECT     = QPS * DESC_SLOTS;
  localparam int BLOCKS     = DESC_POOL / 8;
  localparam int BLOCK_BITS = $clog2(BLOCKS);
  localparam int TAGS       = 64;
  localparam int TAG_BITS   = $clog2(TAGS);
  localparam int SCAN_LIMIT = 2048;

  typedef logic [MID_BITS-1:0]   mid_t;
  typedef logic [BLOCK_BITS-1:0] block_t;
  typedef logic [TAG_BITS-1:0]   tag_t;

  // descriptor and message record of one slot, where lencap holds the
  // capacity until the first packet is seen and the message length after it
  typedef struct packed {
    logic        spare;
    logic [10:0] packets;
    logic        wait_loss;
    logic        length_error;
    logic        data_error;
    logic        fault;
    logic        started;
    logic        present;
    logic [10:0] discarded;
    logic [10:0] outcomes;
    logic [10:0] received;
    psn_t        first;
    logic [20:0] lencap;
    logic [31:0] va;
  } slot_t;

  // per-qp state word, where ahead is u - next with u one past the highest
  // msn seen, and floor bounds the msns of packets parked without a record
  typedef struct packed {
    logic        hq_busy;
    logic        scan_busy;
    logic        floor_wait;
    logic        floor_valid;
    msn_t        floor;
    logic [11:0] ahead;
    logic [7:0]  dvalid;
    logic [7:0]  dkept;
    psn_t        due_psn;
    msn_t        next;
    msn_t        fetch;
    msn_t        producer;
    logic [3:0]  log2;
    logic [3:0]  pd;
  } qstate_t;

  // the low bits of the config word, whose other bits stay zero
  typedef struct packed {
    logic [20:0] ring_base;
    msn_t        start_msn;
    psn_t        start_psn;
  } qconfig_t;

  // outstanding descriptor request, indexed by its tag
  typedef struct packed {
    qp_t         qp;
    logic [12:0] group;
    logic [7:0]  kept;
    logic [7:0]  direct;
    block_t      block;
    logic        gen;
  } request_t;

  typedef enum logic [3:0] {
    OP_NONE    = 4'd0,
    OP_PACKET  = 4'd1,
    OP_OUTCOME = 4'd2,
    OP_TRY     = 4'd3,
    OP_SCAN    = 4'd4,
    OP_LOST    = 4'd5,
    OP_XPF     = 4'd6,
    OP_FETCH   = 4'd7,
    OP_DADDR   = 4'd8,
    OP_FILL    = 4'd9,
    OP_REWIND  = 4'd10,
    OP_REG     = 4'd11,
    OP_ENABLE  = 4'd12,
    OP_START   = 4'd13,
    OP_FLOOR   = 4'd14,
    OP_OWED    = 4'd15
  } op_kind_t;

  // one engine operation, its fields shared between kinds
  typedef struct packed {
    op_kind_t    kind;
    qp_t         qp;
    msn_t        msn;
    logic [15:0] aux;
    psn_t        psn;
    pkt_t        pkt;
    logic [15:0] t0;
    logic        counted;
    logic        expire;
    logic        claim;
    logic        waited;
    logic        block_walked;
    logic        single;
    logic        has_missing;
    logic        known;
    mid_t        mid;
    logic [2:0]  code;
    tag_t        tag;
  } op_t;

  // wait-list events from the engine. group holds the low group bits of
  // the packet's msn, of the group after the fill for a wake, and of the
  // group after the head for a floor request
  typedef enum logic [1:0] {
    WE_PARK     = 2'd0,
    WE_WAKE     = 2'd1,
    WE_RESOLVED = 2'd2,
    WE_FLOOR    = 2'd3
  } wait_event_kind_t;

  // a park goes to the list of its pool block when its descriptor is on its
  // way there, and a wake names the qp list, the block list or both
  typedef struct packed {
    wait_event_kind_t kind;
    qp_t              qp;
    cell_t            pkt;
    logic [15:0]      t0;
    logic [6:0]       group;
    logic             counted;
    logic             orphan_new;
    logic             orphan_done;
    logic             walked;
    logic             on_block;
    logic             qp_wake;
    block_t           block;
  } wait_event_t;

  // packets handed back by the wait lists, and the marker that closes a walk
  typedef struct packed {
    logic        marker;
    qp_t         qp;
    msn_t        msn;
    pkt_t        pkt;
    logic [15:0] t0;
    logic        counted;
    logic        expire;
    logic        claim;
    logic        block_walked;
  } replay_t;

  function automatic logic msn_ge(input msn_t a, input msn_t b);
    msn_t d;
    d = a - b;
    return !d[15];
  endfunction

  function automatic logic [10:0] sat_inc(input logic [10:0] v);
    return (v == 11'h7ff) ? v : v + 11'd1;
  endfunction

  function automatic logic [10:0] packets_of(input logic [20:0] length);
    logic [10:0] n;
    n = length[20:10] + 11'(length[9:0] != '0);
    return (length == 21'd0) ? 11'd1 : n;
  endfunction

endpackage
