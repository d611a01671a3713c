package rrs_xcache_pkg;

  // sizes
  localparam int SETS              = 256;
  localparam int WAYS              = 4;
  localparam int SET_BITS          = 8;
  localparam int TAG_BITS          = 16;
  localparam int PPN_BITS          = 15;
  localparam int NODE_BITS         = 11;
  localparam int STAMP_BITS        = 8;
  localparam int RECORD_STAMP_BITS = 13;

  // request tag: {0, 0, set, way} for a fill, {1, page, packet} for a
  // bypass, {0, 1, set, entry} for a prefetch held in the prefetch table
  localparam int XTAG_BITS         = 12;
  localparam int ENTRIES           = 4;
  localparam int RSP_BITS          = XTAG_BITS + 1 + PPN_BITS;

  // the link memories are deeper than the packets need, and the rows above
  // the last packet hold the translation responses
  localparam int LINK_ROWS         = 1024;

  // a node is one page of a packet waiting in a way list; packet numbers stop
  // at 575, so a node with all ones names no packet
  typedef logic [NODE_BITS-1:0] node_t;
  localparam node_t NIL = '1;

  typedef enum logic [1:0] {
    WAY_INVALID = 2'd0,
    WAY_PENDING = 2'd1,
    WAY_VALID   = 2'd2,
    WAY_UNUSED  = 2'd3
  } way_state_t;

  // a pending way holds its wait list in place of the page number
  typedef struct packed {
    logic                  prefetch;
    logic [STAMP_BITS-1:0] head_t0;
    node_t                 tail;
    node_t                 head;
  } way_list_t;

  // epoch: the error epoch in which the way was allocated
  typedef struct packed {
    logic [TAG_BITS-1:0] tag;
    way_state_t          state;
    logic                epoch;
    logic [30:0]         body;
  } way_t;

  localparam int WAY_BITS = $bits(way_t);
  localparam int SET_WORD_BITS = WAYS * WAY_BITS;

  // parked packet, one per packet number; its stamp is wider than a list
  // head's because a packet that waits on a bypass is judged only when the
  // response comes. need is cleared when the packet leaves, so that a record
  // with a page still needed always belongs to a parked packet
  typedef struct packed {
    logic [10:0]                  mid;
    logic [10:0]                  len;
    logic [11:0]                  offset;
    logic [RECORD_STAMP_BITS-1:0] t0;
    logic [1:0]                   need;
    logic [1:0]                   bypass;
    logic                         epoch;
    logic                         expired;
    logic                         fault;
  } record_t;

  // the record has no room for the crossing bit, so it is worked out again
  function automatic logic record_crossing(input logic [11:0] offset, input logic [10:0] len);
    return 13'(offset) + 13'(len) > 13'd4096;
  endfunction

  // link entry: next node while the page waits, its result once known
  typedef struct packed {
    logic                fault;
    logic [PPN_BITS-1:0] ppn;
  } result_t;

  typedef enum logic [2:0] {
    CMD_PLACE   = 3'd0,
    CMD_PARK    = 3'd1,
    CMD_WALK    = 3'd2,
    CMD_BYPASS  = 3'd3,
    CMD_SCAN    = 3'd4,
    CMD_EXPIRED = 3'd5,
    CMD_ORPHANS = 3'd6
  } cmd_kind_t;

  // command from the set pipeline to the node engine; fields are shared
  // between kinds as noted
  typedef struct packed {
    cmd_kind_t                    kind;
    logic [9:0]                   pkt;
    logic [10:0]                  mid;      // scan: set and way
    logic [10:0]                  len;      // expired: count of nodes
    logic [11:0]                  offset;
    logic [RECORD_STAMP_BITS-1:0] t0;
    logic                         crossing;
    logic [1:0]                   need;
    logic [1:0]                   append;   // park: page joins a list after node_a or node_b
    logic [1:0]                   bypass;   // park: page waits on a bypass request
    logic                         epoch;    // park: error epoch; orphans: epoch to discard
    logic                         all;      // orphans: discard every epoch
    logic [PPN_BITS-1:0]          ppn0;     // walk and bypass: the result
    logic [PPN_BITS-1:0]          ppn1;
    logic                         fault;    // walk and bypass: the result; place and park: a hit on a kept fault
    node_t                        node_a;   // walk and scan: head; park: tail before page 0; bypass: the node
    node_t                        node_b;   // walk and scan: tail; park: tail before page 1
  } cmd_t;

  // scan result from the node engine back to the set pipeline
  typedef struct packed {
    logic [SET_BITS-1:0]   set;
    logic [1:0]            way;
    node_t                 first;
    node_t                 last;     // tail seen by the scan
    logic [5:0]            count;
    logic                  all;      // every node up to last has expired
    node_t                 next;     // new head when not all
    logic [STAMP_BITS-1:0] next_t0;
  } unlink_t;

  function automatic logic record_expired(input logic [RECORD_STAMP_BITS-1:0] now,
                                          input logic [RECORD_STAMP_BITS-1:0] t0,
                                          input logic [6:0] limit);
    logic [RECORD_STAMP_BITS-1:0] age;
    age = now - t0;
    return age > RECORD_STAMP_BITS'(limit);
  endfunction

endpackage
