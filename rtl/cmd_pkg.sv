package cmd_pkg;

  // descriptor, as on desc_data
  typedef struct packed {
    logic [2:0] reserved;
    logic       first_in_ctu;
    logic       last_in_quadrant;
    logic       avail_below_left;
    logic       avail_above_right;
    logic       avail_above;
    logic       avail_left;
    logic [5:0] luma_mode;
    logic [4:0] ctu_x;
    logic [1:0] quadrant;
    logic [2:0] yq;
    logic [2:0] xq;
    logic [1:0] log2h;
    logic [1:0] log2w;
  } desc_t;

  // one linear model of one plane
  typedef struct packed {
    logic signed [4:0]  a;
    logic        [3:0]  k;
    logic signed [15:0] b;
  } lm_t;

  // parameters of one cross-component candidate
  typedef struct packed {
    lm_t        cb0;
    lm_t        cr0;
    lm_t        cb1;
    lm_t        cr1;
    logic [9:0] thr;
  } model_t;

  // configuration, register copy and core copy
  typedef struct packed {
    logic [5:0]  qp;
    logic [15:0] lambda_satd;
    logic [15:0] lambda_sse;
    logic [43:0] mode_bits;
  } config_t;

  localparam config_t CONFIG_RESET = '{
    qp:          6'd32,
    lambda_satd: 16'd64,
    lambda_sse:  16'd1024,
    mode_bits:   44'h665_5535_4431
  };

  localparam int RING = 129;
  localparam int SAMPLE = 10;

  // candidate numbers
  localparam logic [3:0] CAND_DM    = 4'd0;
  localparam logic [3:0] CAND_DC    = 4'd1;
  localparam logic [3:0] CAND_HOR   = 4'd2;
  localparam logic [3:0] CAND_VER   = 4'd3;
  localparam logic [3:0] CAND_BI    = 4'd4;
  localparam logic [3:0] CAND_TS    = 4'd5;
  localparam logic [3:0] CAND_TS_L  = 4'd6;
  localparam logic [3:0] CAND_TS_T  = 4'd7;
  localparam logic [3:0] CAND_TS2   = 4'd8;
  localparam logic [3:0] CAND_TS2_L = 4'd9;
  localparam logic [3:0] CAND_TS2_T = 4'd10;

endpackage
