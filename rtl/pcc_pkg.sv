package pcc_pkg;

  // bank organisation
  localparam int ENGINES = 4;
  localparam int PAIRS = 48;
  localparam int LOCAL_PAIRS = 12;
  localparam int TAPS = 32;
  localparam int BLOCK = 16;
  localparam int WINDOW = 80;
  localparam int WINDOW_WORDS = WINDOW / 2;

  // sample and coefficient widths
  localparam int RX_W = 12;
  localparam int REF_W = 8;
  localparam int COEF_W = 16;
  localparam int ACC_W = 28;
  localparam int INDEX_W = 16;

  // engine queue depths, which are also the initial credits
  localparam int HEADER_SLOTS = 2;
  localparam int RX_SLOTS = 16;
  localparam int REF_SLOTS = 8;
  localparam int RESIDUAL_SLOTS = 8;

  // loop state of one pair, as held in the loop-state SRAM
  typedef struct packed {
    logic dir;
    logic [3:0] drift;
    logic [4:0] base;
    logic [3:0] offset;
    logic new_valid;
    logic [RX_W-1:0] new_i;
    logic [RX_W-1:0] new_q;
    logic old_valid;
    logic [RX_W-1:0] old_i;
    logic [RX_W-1:0] old_q;
  } loop_state_t;

  // eastward link
  localparam logic [1:0] DIST_HEADER = 2'd0;
  localparam logic [1:0] DIST_RECEIVE = 2'd1;
  localparam logic [1:0] DIST_REFERENCE = 2'd2;
  localparam logic [1:0] DIST_CREDIT = 2'd3;

  localparam int DIST_PAYLOAD_W = 97;

  typedef struct packed {
    logic [3:0] pair;
    logic [INDEX_W-1:0] start;
    logic [3:0] step;
    logic adapt;
    logic bypass;
    logic cont;
    logic [2:0] threshold;
    logic [2:0] limit;
    loop_state_t state;
  } header_t;

  typedef struct packed {
    logic [DIST_PAYLOAD_W-25:0] pad;
    logic [RX_W-1:0] i;
    logic [RX_W-1:0] q;
  } receive_t;

  typedef struct packed {
    logic [DIST_PAYLOAD_W-37:0] pad;
    logic [3:0] pair;
    logic [INDEX_W-1:0] index;
    logic [REF_W-1:0] i;
    logic [REF_W-1:0] q;
  } reference_t;

  typedef struct packed {
    logic [DIST_PAYLOAD_W-5:0] pad;
    logic [3:0] residual;
  } grant_t;

  typedef struct packed {
    logic [1:0] hops;
    logic [1:0] kind;
    logic [DIST_PAYLOAD_W-1:0] payload;
  } dist_msg_t;

  localparam int DIST_W = $bits(dist_msg_t);

  // westward link
  localparam logic [1:0] COLL_RESIDUAL = 2'd0;
  localparam logic [1:0] COLL_STATE = 2'd1;
  localparam logic [1:0] COLL_CREDIT = 2'd2;

  localparam int COLL_PAYLOAD_W = 70;

  typedef struct packed {
    logic [COLL_PAYLOAD_W-30:0] pad;
    logic [3:0] pair;
    logic start;
    logic [RX_W-1:0] i;
    logic [RX_W-1:0] q;
  } residual_t;

  typedef struct packed {
    logic [3:0] pair;
    logic edge_hit;
    logic edge_dir;
    loop_state_t state;
  } saved_t;

  typedef struct packed {
    logic [COLL_PAYLOAD_W-15:0] pad;
    logic [2:0] header;
    logic [5:0] receive;
    logic [4:0] reference;
  } credit_t;

  typedef struct packed {
    logic [1:0] hops;
    logic [1:0] kind;
    logic [COLL_PAYLOAD_W-1:0] payload;
  } coll_msg_t;

  localparam int COLL_W = $bits(coll_msg_t);

  // Window ring row (slot / 16) of sample m of a pair whose index has wrapped
  // past 2^16 'wraps' times (modulo 5): (m / 16 + wraps) mod 5, so that the
  // ring of 80 is addressed as if the index counted on. As 16 is 1 modulo 5,
  // the three digits of m / 16 are added.
  function automatic logic [2:0] window_row(logic [11:0] block, logic [2:0] wraps);
    logic [5:0] sum;
    sum = 6'(block[11:8]) + 6'(block[7:4]) + 6'(block[3:0]) + 6'(wraps);
    return 3'(sum % 6'd5);
  endfunction

endpackage
