// ============================================================================
// samphire_pkg.sv : shared widths, configuration set and back-end record
// ============================================================================

package samphire_pkg;

  // --------------------------------------------------------------------------
  // Frame geometry
  // --------------------------------------------------------------------------
  localparam int ROW_WIDTH   = 640;
  localparam int COL_BITS    = 10;
  localparam int ROW_BITS    = 10;
  localparam int MIN_HEIGHT  = 4;

  // --------------------------------------------------------------------------
  // Data widths
  // --------------------------------------------------------------------------
  localparam int PHASE_BITS  = 12;
  localparam int AMP_BITS    = 12;
  localparam int COST_BITS   = 6;
  localparam int AGG_BITS    = 7;
  localparam int SUM_BITS    = 9;
  localparam int WRAPS       = 4;
  localparam int COST_MAX    = 63;
  localparam int COST_VALID_MAX = 62;
  localparam int AGG_MAX     = 127;
  localparam int DIST_BITS   = 14;
  localparam int DIST_SCALE  = 7495;

  localparam int COST_LATENCY = 2;

  typedef logic [WRAPS*COST_BITS-1:0] cost_vec_t;
  typedef logic [WRAPS*AGG_BITS-1:0]  agg_vec_t;

  // --------------------------------------------------------------------------
  // Ingress beat
  // --------------------------------------------------------------------------
  localparam int TDATA_BITS  = 40;
  localparam int TUSER_BITS  = 2;
  localparam int BEAT_BITS   = TDATA_BITS + 1 + TUSER_BITS;

  // --------------------------------------------------------------------------
  // Configuration addresses and reset values
  // --------------------------------------------------------------------------
  localparam logic [7:0] ADDR_PENALTY_H    = 8'h00;
  localparam logic [7:0] ADDR_PENALTY_V    = 8'h01;
  localparam logic [7:0] ADDR_AMP_FLOOR    = 8'h02;
  localparam logic [7:0] ADDR_GRADE_MEDIUM = 8'h03;
  localparam logic [7:0] ADDR_GRADE_HIGH   = 8'h04;
  localparam logic [7:0] ADDR_VOTE_MIN     = 8'h05;
  localparam logic [7:0] ADDR_FRAME_HEIGHT = 8'h06;

  // Data bits kept from a beat, as wide as the widest field
  localparam int CONFIG_DATA_BITS = 12;

  typedef logic [CONFIG_DATA_BITS-1:0] config_data_t;

  typedef struct packed {
    logic [6:0]  penalty_h;
    logic [6:0]  penalty_v;
    logic [11:0] amp_floor;
    logic [8:0]  grade_medium;
    logic [8:0]  grade_high;
    logic [3:0]  vote_min;
    logic [9:0]  frame_height;
  } config_t;

  localparam config_t CONFIG_RESET = '{
    penalty_h:    7'd12,
    penalty_v:    7'd12,
    amp_floor:    12'd64,
    grade_medium: 9'd16,
    grade_high:   9'd48,
    vote_min:     4'd3,
    frame_height: 10'd480
  };

  // --------------------------------------------------------------------------
  // Back-end record, one per back-end step
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic                  valid;
    logic [COL_BITS-1:0]   col;
    logic                  first_row;
    logic                  last_row;
    logic                  row_flag;
    logic [PHASE_BITS-1:0] p80;
    logic [1:0]            wrap;
    logic [1:0]            grade;
  } be_record_t;

  // --------------------------------------------------------------------------
  // Front-end tag, carried through the cost unit with each pixel
  // --------------------------------------------------------------------------
  localparam int FE_TAG_BITS  = 5;

  typedef struct packed {
    logic valid;
    logic row_start;
    logic first_row;
    logic last_row;
    logic row_flag;
  } fe_tag_t;

  // Row tags of a forward vector, as the row buffer stores them
  typedef struct packed {
    logic first_row;
    logic last_row;
    logic row_flag;
  } row_tag_t;

  // --------------------------------------------------------------------------
  // Back-end read tag, one per back-end step ahead of the decision
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic                valid;
    logic [COL_BITS-1:0] col;
    logic                first_row;
    logic                last_row;
    logic                row_flag;
  } be_tag_t;

endpackage
