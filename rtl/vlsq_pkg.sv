// vlsq shared definitions

package vlsq_pkg;

  // sizes
  localparam int STORE_ENTRIES = 64;
  localparam int TRACKER_ENTRIES = 32;
  localparam int OPQ_ENTRIES = 8;
  localparam int SLICES = 8;
  localparam int LANES = 8;
  localparam int ELEM_CREDITS = 4;
  localparam int L1_CREDITS = 8;

  // widths
  localparam int ADDR_BITS = 48;
  localparam int LINE_BITS = 42;
  localparam int SEQ_BITS = 8;
  localparam int INDEX_BITS = 7;
  localparam int TAG_BITS = 12;
  localparam int L1_DATA_BITS = 57;
  localparam int L1_ID_BITS = 15;

  // op modes
  localparam logic [1:0] MODE_UNIT = 2'd0;
  localparam logic [1:0] MODE_STRIDED = 2'd1;
  localparam logic [1:0] MODE_INDEXED = 2'd2;
  localparam logic [1:0] MODE_ILLEGAL = 2'd3;

  typedef struct packed {
    logic [31:0] pc;
    logic reserved31;
    logic [7:0] stride_tag;
    logic [7:0] base_tag;
    logic reserved14;
    logic [6:0] vlm1;
    logic [1:0] ieew;
    logic [1:0] eew;
    logic store;
    logic [1:0] mode;
  } op_t;

  typedef struct packed {
    logic store;
    logic [LINE_BITS-1:0] line;
    logic [7:0] mask;
    logic [5:0] tag;
  } l1_request_t;

  // register indices
  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_SQUASHES = 8'h01;
  localparam logic [7:0] REG_CHECKS = 8'h02;
  localparam logic [7:0] REG_WAITS = 8'h03;
  localparam logic [7:0] REG_PROTOCOL_ERRORS = 8'h04;
  localparam logic [7:0] REG_FLUSHES = 8'h05;

  // a is older than b
  function automatic logic older(input logic [SEQ_BITS-1:0] a, input logic [SEQ_BITS-1:0] b);
    logic [SEQ_BITS-1:0] distance;
    distance = b - a;
    return distance != '0 && !distance[SEQ_BITS-1];
  endfunction

  // a is b or younger than b
  function automatic logic at_or_younger(input logic [SEQ_BITS-1:0] a, input logic [SEQ_BITS-1:0] b);
    logic [SEQ_BITS-1:0] distance;
    distance = a - b;
    return !distance[SEQ_BITS-1];
  endfunction

  // partial tag of address bits [47:6]
  function automatic logic [TAG_BITS-1:0] partial_tag(input logic [LINE_BITS-1:0] line);
    return line[11:0] ^ line[23:12] ^ line[35:24] ^ {6'b0, line[41:36]};
  endfunction

endpackage
