package ubd_pkg;

  // sizing
  localparam int ENGINES = 3;
  localparam int DELAY_DEPTH = 16;
  localparam int KS_DEPTH = 8;
  localparam int FRAME_QUEUE_DEPTH = 4;
  localparam int FRAME_SLOTS = 9720;
  localparam int CONTEXTS = 512;

  // delay-line entry kinds
  typedef enum logic [2:0] {
    ENTRY_CLOSE   = 3'd0,
    ENTRY_HEAD0   = 3'd1,
    ENTRY_HEAD1   = 3'd2,
    ENTRY_PAYLOAD = 3'd3,
    ENTRY_ABORT   = 3'd4
  } entry_kind_t;

  // one word, or a close or abort token, on its way from the parser to egress
  typedef struct packed {
    logic        valid;
    entry_kind_t kind;
    logic        close;
    logic        drop;
    logic [31:0] data;
    logic        crypt;
    logic [2:0]  alloc_tag;
    logic        slot;
    logic [11:0] block;
    logic [1:0]  word;
    logic        fix_head0;
    logic [4:0]  fix_bit;
    logic        owner_error;
    logic        order_error;
    logic        length_error;
  } entry_t;

  // keystream request for one frame, issued when its second header word is decoded
  typedef struct packed {
    logic        valid;
    logic [2:0]  alloc_tag;
    logic [6:0]  onu;
    logic        slot;
    logic [11:0] first_block;
    logic [11:0] last_block;
    logic [50:0] sfc;
    logic [15:0] start_time;
  } frame_req_t;

  // one keystream block
  typedef struct packed {
    logic         valid;
    logic [2:0]   alloc_tag;
    logic         slot;
    logic [11:0]  block;
    logic [127:0] data;
  } ks_block_t;

  // fragment check request for one frame
  typedef struct packed {
    logic        valid;
    logic [8:0]  port;
    logic [6:0]  onu;
    logic [3:0]  seq;
    logic        last_frag;
    logic [13:0] pli;
    logic [31:0] sfc;
  } frag_req_t;

  typedef struct packed {
    logic valid;
    logic owner_error;
    logic order_error;
    logic length_error;
  } frag_res_t;

  // grant history entry, padded with zeros to 64 bits in the memory
  typedef struct packed {
    logic        ploam;
    logic        dbru;
    logic [6:0]  onu;
    logic [15:0] start_time;
    logic [15:0] size;
    logic [15:0] opening;
  } grant_t;

  // status counter increments, one pulse per event
  typedef struct packed {
    logic words_discarded;
    logic grants_missed;
    logic grants_rejected;
    logic hec_corrected;
    logic hec_uncorrectable;
    logic frames_sent;
    logic frames_dropped;
    logic frames_cut;
    logic words_overflow;
    logic frag_errors;
  } events_t;

  localparam int COUNTERS = $bits(events_t);

endpackage
