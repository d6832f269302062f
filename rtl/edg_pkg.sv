// Shared sizes and item formats of Kutno-EDG
package edg_pkg;

  // Tracking size, set after the first synthesis (2 to 6 accepted)
  localparam int STRANDS = 2;
  localparam int EDGES_PER_LINE = 4 * STRANDS;
  localparam int RECORD_BEATS = 1 + STRANDS;
  localparam int RECORD_QUEUE_RECORDS = 4;
  localparam int RECORD_QUEUE_BEATS = RECORD_QUEUE_RECORDS * RECORD_BEATS;

  localparam int LANES = 3;
  localparam int LINE_BEATS = 2048;
  localparam int LINE_PIXELS = 2 * LINE_BEATS;

  // Record formats
  localparam logic [7:0] HEADER_MARKER = 8'hA5;
  localparam logic [3:0] SLOT_KIND = 4'h5;

  localparam logic [1:0] SLOT_EMPTY = 2'd0;
  localparam logic [1:0] SLOT_CONTINUED = 2'd1;
  localparam logic [1:0] SLOT_NEW = 2'd2;
  localparam logic [1:0] SLOT_LOST = 2'd3;

  // Register identity
  localparam logic [31:0] BLOCK_ID = 32'h4B45_4447;

  // Lane to calibration: an edge or the line-end token.
  // For a token, position is unused and rising is 0.
  typedef struct packed {
    logic token;
    logic bank;
    logic rising;
    logic [17:0] position;
  } lane_item_t;

  // Calibration to tracking
  typedef struct packed {
    logic token;
    logic bank;
    logic [1:0] camera;
    logic rising;
    logic signed [17:0] position;
  } cal_item_t;

  // Per-line facts that the lane keeps until the line's record is built
  typedef struct packed {
    logic [15:0] line_number;
    logic [11:0] edge_count;
    logic line_error;
    logic edge_overflow;
    logic lines_dropped;
  } line_info_t;

  // One bank of a camera's active settings
  typedef struct packed {
    logic [14:0] threshold;
    logic [17:0] gate;
    logic signed [17:0] c0;
    logic signed [17:0] c1;
    logic signed [17:0] c2;
    logic signed [17:0] c3;
  } settings_t;

endpackage
