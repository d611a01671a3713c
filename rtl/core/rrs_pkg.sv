package rrs_pkg;

  // sizes
  localparam int PORTS        = 4;
  localparam int BANKS        = 4;
  localparam int QPS          = 256;
  localparam int QPS_PER_BANK = QPS / BANKS;
  localparam int CELLS        = 576;
  localparam int CELL_BYTES   = 256;
  localparam int WORDS_PER_CELL = CELL_BYTES / 16;
  localparam int SEG_MAX      = 1024;
  localparam int MSG_MAX      = 1048576;
  localparam int WINDOW       = 1024;
  localparam int RING_WORDS   = 16;
  localparam int DESC_SLOTS   = 8;
  localparam int DESC_POOL    = 448;
  localparam int HOST_OUTSTANDING = 384;
  localparam int CORE_MHZ     = 50;

  typedef logic [23:0] psn_t;
  typedef logic [15:0] msn_t;
  typedef logic [7:0]  qp_t;
  typedef logic [9:0]  cell_t;
  typedef logic [7:0]  stamp_t;

  // transport opcodes
  localparam logic [3:0] OP_DATA = 4'd1;
  localparam logic [3:0] OP_ACK  = 4'd2;

  // committed packet, identified by its first cell. stamp holds the low
  // bits of now_us at the end of the frame and is not kept in the packet table
  typedef struct packed {
    qp_t         qp;
    psn_t        psn;
    msn_t        msn;
    logic [9:0]  index;
    logic [20:0] length;
    logic [10:0] seglen;
    logic [1:0]  port;
    stamp_t      stamp;
    cell_t       pkt;
  } pkt_t;

  // tracker classification
  typedef enum logic [2:0] {
    TRK_ACCEPT   = 3'd0,
    TRK_STALE    = 3'd1,
    TRK_WINDOW   = 3'd2,
    TRK_DUP      = 3'd3,
    TRK_QP_ERROR = 3'd4
  } trk_verdict_t;

  // path ack entry
  typedef struct packed {
    logic        timeout;
    qp_t         qp;
    psn_t        ack_psn;
    psn_t        cum_psn;
  } ack_entry_t;

  // lane drop reasons, one counter each per port
  typedef enum logic [2:0] {
    DROP_FCS        = 3'd0,
    DROP_HEADER     = 3'd1,
    DROP_QP_OFF     = 3'd2,
    DROP_NO_CELL    = 3'd3,
    DROP_CORE_RESET = 3'd4,
    DROP_ACK_RX     = 3'd5
  } lane_drop_t;

  // completion status bits
  localparam int CS_PLACED  = 0;
  localparam int CS_HOLES   = 1;
  localparam int CS_FAULT   = 2;
  localparam int CS_DATA    = 3;
  localparam int CS_LENGTH  = 4;
  localparam int CS_WAIT    = 5;
  localparam int CS_LOST    = 6;
  localparam int CS_PHASE   = 7;

  function automatic int npkts(input logic [20:0] length);
    npkts = (length == 0) ? 1 : int'((length + 21'd1023) >> 10);
  endfunction

  // serial psn compare, true when a is below b
  function automatic logic psn_lt(input psn_t a, input psn_t b);
    logic [23:0] d;
    d = b - a;
    psn_lt = (d != 0) && !d[23];
  endfunction

endpackage
