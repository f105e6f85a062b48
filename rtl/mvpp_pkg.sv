package mvpp_pkg;

  localparam int ROW_LENGTH_MAX = 1920;
  localparam int FIELD_HEIGHT_MAX = 1080;
  localparam int LATENCY = 30;

  // vector and cost, also the line-buffer lane format
  typedef struct packed {
    logic [7:0]         cost;
    logic signed [10:0] mv_y;
    logic signed [10:0] mv_x;
  } vector_t;

  // row settings, one bank per row in flight
  typedef struct packed {
    logic [10:0] row_length;
    logic [2:0]  median_cost_shift;
    logic [11:0] median_threshold;
    logic [2:0]  smooth_cost_shift;
    logic [3:0]  smooth_diff_shift;
    logic [11:0] occlusion_threshold;
    logic [7:0]  confidence_cost;
  } settings_t;

  localparam int BANKS = 3;

  // slot tag, carried unchanged from ingress to egress
  typedef struct packed {
    logic        valid;
    logic        dir;
    logic [10:0] x;
    logic [10:0] y;
    logic [1:0]  flush_row;
    logic [1:0]  bank;
    logic        iso;
  } tag_t;

  // register addresses of configuration beats
  localparam logic [6:0] ADDR_ROW_LENGTH          = 7'h00;
  localparam logic [6:0] ADDR_MEDIAN_COST_SHIFT   = 7'h01;
  localparam logic [6:0] ADDR_MEDIAN_THRESHOLD    = 7'h02;
  localparam logic [6:0] ADDR_SMOOTH_COST_SHIFT   = 7'h03;
  localparam logic [6:0] ADDR_SMOOTH_DIFF_SHIFT   = 7'h04;
  localparam logic [6:0] ADDR_OCCLUSION_THRESHOLD = 7'h05;
  localparam logic [6:0] ADDR_CONFIDENCE_COST     = 7'h06;

endpackage
