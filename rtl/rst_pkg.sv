// Sizes, field positions and item codes shared by the unit and its slices.
package rst_pkg;

  // SIZES
  localparam int SLICES = 7;
  localparam int SLOTS = 64;
  localparam int SLOT_WIDTH = 6;
  localparam int SLICE_ID_WIDTH = 3;
  localparam int RAY_ID_WIDTH = SLICE_ID_WIDTH + SLOT_WIDTH;
  localparam int SCAN_CHAINS_TOP = 4;
  localparam int SCAN_CHAINS_SLICE = 4;
  localparam int SCAN_WIDTH = SCAN_CHAINS_TOP + SCAN_CHAINS_SLICE * SLICES;

  // PORT WIDTHS
  localparam int IN_WIDTH = 256;
  localparam int MREQ_WIDTH = 64;
  localparam int FILL_WIDTH = 128;
  localparam int RESULT_WIDTH = 114;
  localparam int DISP_WIDTH = 209;

  // FIELD WIDTHS
  localparam int FLOAT_WIDTH = 32;
  localparam int INDEX_WIDTH = 32;
  localparam int VERTEX_WIDTH = 96;
  localparam int RAY_DATA_WIDTH = 192;
  localparam int AXIS_ORDER_WIDTH = 6;
  localparam int COUNT_WIDTH = 3;
  localparam int TAG_WIDTH = 18;
  localparam int LEAF_NUMBER_WIDTH = 6;
  localparam int CACHE_TAG_WIDTH = 24;
  localparam int CACHE_WORD_WIDTH = 128;

  // QUEUE DEPTHS
  localparam int INPUT_QUEUE_DEPTH = 8;
  localparam int MISS_QUEUE_DEPTH = 8;
  localparam int PARKING_DEPTH = 4;
  localparam int MERGE_TABLE_DEPTH = 16;
  localparam int CACHE_SETS = 256;

  // ARITHMETIC LATENCIES
  localparam int ADD_LATENCY = 2;
  localparam int MUL_LATENCY = 2;
  localparam int RECIP_LATENCY = 8;

  // INGRESS PACKET KINDS
  localparam logic [2:0] PACKET_SETUP = 3'd0;
  localparam logic [2:0] PACKET_INSTANCE = 3'd1;
  localparam logic [2:0] PACKET_LEAF = 3'd2;
  localparam logic [2:0] PACKET_CONFIG = 3'd3;

  // INGRESS FIELDS
  localparam int IN_KIND_LSB = 253;
  localparam int IN_RAY_ID_LSB = 192;
  localparam int IN_DIRECTION_LSB = 96;
  localparam int IN_COUNT_LSB = 32;
  localparam int IN_WRITE_BASE_BIT = 64;
  localparam int IN_INVALIDATE_BIT = 65;

  // DISPATCH ITEM KINDS
  localparam logic [1:0] ITEM_RAY_WRITE = 2'd0;
  localparam logic [1:0] ITEM_LEAF = 2'd1;
  localparam logic [1:0] ITEM_INVALIDATE = 2'd2;

  // DISPATCH FIELDS
  localparam int DISP_SLOT_LSB = 2;
  localparam int DISP_SLICE_LSB = 8;
  localparam int DISP_PAYLOAD_LSB = 11;
  localparam int DISP_AXIS_LSB = 203;
  localparam int DISP_COUNT_LSB = 43;

  // RESULT FIELDS
  localparam int RESULT_SLOT_LSB = 96;
  localparam int RESULT_TRIANGLE_LSB = 102;
  localparam int RESULT_CORNER_LSB = 105;
  localparam int RESULT_LAST_BIT = 107;
  localparam int RESULT_LEAF_LSB = 108;

endpackage
