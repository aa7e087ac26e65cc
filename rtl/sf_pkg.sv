// Danburite-SF field layouts and sizes
package sf_pkg;

  // Sizes
  localparam int CORES = 8;
  localparam int SLICES = 4;
  localparam int PENDING_PER_CORE = 5;
  localparam int SYSTEM_SLOTS = 8;
  localparam int SYSTEM_CREDITS = 8;
  localparam int SETS_PER_SLICE = 64;
  localparam int MACROS_PER_SLICE = 16;
  localparam int SLICE_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 4;
  localparam int SCAN_CHAINS = SLICES * SLICE_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // Addresses: line = PA[43:6], slice = PA[7:6], set = PA[13:8], tag = PA[43:14]
  localparam int LINE_W = 38;
  localparam int SET_W = 6;
  localparam int TAG_W = 30;

  typedef logic [LINE_W-1:0] line_t;
  typedef logic [TAG_W-1:0] tag_t;
  typedef logic [SET_W-1:0] set_t;

  // Tag states
  typedef enum logic [1:0] {
    STATE_I = 2'b00,
    STATE_S = 2'b01,
    STATE_EM = 2'b10,
    STATE_RESERVED = 2'b11
  } state_t;

  // Core request channel ops (bits 2:0)
  typedef enum logic [2:0] {
    REQ_NONE = 3'd0,
    REQ_READ = 3'd1,
    REQ_READ_UNIQUE = 3'd2,
    REQ_FILL = 3'd3,
    REQ_EVICT = 3'd4,
    REQ_EVICT_DONE = 3'd5,
    REQ_SNOOP_ACK = 3'd6,
    REQ_RESERVED = 3'd7
  } req_op_t;

  // Core request, 48 bits
  localparam int REQ_W = 48;
  localparam int REQ_OP_LSB = 0;
  localparam int REQ_LINE_LSB = 3;
  localparam int REQ_ID_LSB = 41;
  localparam int REQ_WAY_LSB = 41;
  localparam int REQ_DIRTY_BIT = 43;
  localparam int REQ_STATE_LSB = 43;

  // Lookup ops, on the slice and result ports
  typedef enum logic [1:0] {
    LK_READ = 2'd0,
    LK_READ_UNIQUE = 2'd1,
    LK_SNOOP_SHARED = 2'd2,
    LK_SNOOP_INVALIDATE = 2'd3
  } lk_op_t;

  // Update ops, on the slice port
  typedef enum logic [1:0] {
    UP_FILL = 2'd0,
    UP_EVICT = 2'd1,
    UP_EVICT_DONE = 2'd2,
    UP_SNOOP_ACK = 2'd3
  } up_op_t;

  // Lookup source: cores 0 to 7, or the system snoop port
  localparam logic [3:0] SOURCE_SYSTEM = 4'd8;

  // System snoop channel, 64 bits
  localparam int SYS_W = 64;
  localparam int SYS_INVALIDATE_BIT = 0;
  localparam int SYS_TAG_LSB = 1;
  localparam int SYS_LINE_LSB = 9;

  // Slice lookup port: {line, op, id, source}
  typedef struct packed {
    line_t line;
    lk_op_t op;
    logic [7:0] id;
    logic [3:0] source;
  } lookup_t;
  localparam int LK_W = $bits(lookup_t);

  // Slice update port: {line, dirty, state, way, op, core}
  typedef struct packed {
    line_t line;
    logic dirty;
    state_t state;
    logic [1:0] way;
    up_op_t op;
    logic [2:0] core;
  } update_t;
  localparam int UP_W = $bits(update_t);

  // Per-core lookup outcome
  typedef struct packed {
    state_t state;
    logic [1:0] way;
  } core_result_t;

  // Result lane, 48 bits on the result port
  typedef struct packed {
    logic reserved;
    logic broadcast;
    core_result_t [CORES-1:0] cores;
    lk_op_t op;
    logic [7:0] id;
    logic [3:0] source;
  } lane_t;
  localparam int LANE_W = $bits(lane_t);

  // Slice result port: the lane without the top's bits, and the line for the snoops
  typedef struct packed {
    line_t line;
    core_result_t [CORES-1:0] cores;
    lk_op_t op;
    logic [7:0] id;
    logic [3:0] source;
  } slice_result_t;
  localparam int RS_W = $bits(slice_result_t);

  // Filtered snoop, 44 bits
  typedef struct packed {
    line_t line;
    state_t state;
    logic [1:0] way;
    logic broadcast;
    logic invalidate;
  } snoop_t;
  localparam int SNP_W = $bits(snoop_t);

  // Tag word half: one way
  typedef struct packed {
    state_t state;
    tag_t tag;
  } way_entry_t;

endpackage
