module cmd_lane
  import cmd_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               enable,
  input  logic [3:0]         cand,
  input  logic [31:0]        desc,
  input  logic [109:0]       model,
  input  logic [RING*10-1:0] ring_cb,
  input  logic [RING*10-1:0] ring_cr,
  input  logic               bc_valid,
  input  logic               bc_first,
  input  logic               bc_last,
  input  logic [4:0]         bc_x,
  input  logic [4:0]         bc_y,
  input  logic [39:0]        bc_cb,
  input  logic [39:0]        bc_cr,
  input  logic [199:0]       bc_luma,
  output logic               satd_valid,
  output logic [23:0]        satd,
  output logic               fd_valid,
  output logic               fd_first,
  output logic               fd_last,
  output logic [4:0]         fd_x,
  output logic [4:0]         fd_y,
  output logic [39:0]        fd_pred_cb,
  output logic [39:0]        fd_pred_cr,
  output logic [39:0]        fd_orig_cb,
  output logic [39:0]        fd_orig_cr
);

  localparam logic [1:0] KIND_DC = 2'd0;
  localparam logic [1:0] KIND_ANGULAR = 2'd1;
  localparam logic [1:0] KIND_BILINEAR = 2'd2;
  localparam logic [1:0] KIND_MODEL = 2'd3;

  typedef struct packed {
    logic [4:0] fraction0;
    logic [4:0] fraction1;
    logic       offset0;
    logic       offset1;
  } lines_t;

  typedef struct packed {
    logic [6:0] start;
    lines_t     lines;
  } index_t;

  function automatic logic signed [6:0] angle(input logic [5:0] mode);
    case (mode)
      6'd2, 6'd34:  angle = 7'sd32;
      6'd3, 6'd33:  angle = 7'sd26;
      6'd4, 6'd32:  angle = 7'sd21;
      6'd5, 6'd31:  angle = 7'sd17;
      6'd6, 6'd30:  angle = 7'sd13;
      6'd7, 6'd29:  angle = 7'sd9;
      6'd8, 6'd28:  angle = 7'sd5;
      6'd9, 6'd27:  angle = 7'sd2;
      6'd11, 6'd25: angle = -7'sd2;
      6'd12, 6'd24: angle = -7'sd5;
      6'd13, 6'd23: angle = -7'sd9;
      6'd14, 6'd22: angle = -7'sd13;
      6'd15, 6'd21: angle = -7'sd17;
      6'd16, 6'd20: angle = -7'sd21;
      6'd17, 6'd19: angle = -7'sd26;
      6'd18:        angle = -7'sd32;
      default:      angle = 7'sd0;
    endcase
  endfunction

  // ring start and fractions of the two lines (rows or columns) of a window
  function automatic index_t window_index(input logic [4:0] x, input logic [4:0] y,
                                          input logic signed [6:0] d, input logic vertical);
    logic [4:0]         line;
    logic [4:0]         along;
    logic signed [11:0] step0;
    logic signed [11:0] step1;
    logic signed [6:0]  whole0;
    logic signed [6:0]  whole1;
    logic signed [6:0]  low;
    logic signed [7:0]  start;
    index_t             result;
    line = vertical ? y : x;
    along = vertical ? x : y;
    step0 = $signed({6'd0, line} + 12'd1) * d;
    step1 = step0 + 12'(d);
    whole0 = 7'(step0 >>> 5);
    whole1 = 7'(step1 >>> 5);
    low = d[6] ? whole1 : whole0;
    start = $signed({3'd0, along}) + 8'sd1 + 8'(low);
    result.start = vertical ? 7'(8'sd65 + start) : 7'(8'sd62 - start);
    result.lines.fraction0 = step0[4:0];
    result.lines.fraction1 = step1[4:0];
    result.lines.offset0 = whole0[0] ^ low[0];
    result.lines.offset1 = whole1[0] ^ low[0];
    return result;
  endfunction

  // candidate decode
  // verilator lint_off UNUSEDSIGNAL
  desc_t      unit;
  // verilator lint_on UNUSEDSIGNAL
  model_t     lm;
  logic [5:0] mode;
  logic [1:0] kind;
  logic       vertical;
  logic signed [6:0] d;

  assign unit = desc_t'(desc);
  assign lm = model_t'(model);

  always_comb begin
    mode = 6'd0;
    kind = KIND_DC;
    case (cand)
      CAND_DM: begin
        mode = (unit.luma_mode > 6'd34) ? 6'd0 : unit.luma_mode;
        if (mode == 6'd0) begin
          kind = KIND_DC;
        end else if (mode == 6'd1) begin
          kind = KIND_BILINEAR;
        end else begin
          kind = KIND_ANGULAR;
        end
      end
      CAND_HOR: begin
        mode = 6'd10;
        kind = KIND_ANGULAR;
      end
      CAND_VER: begin
        mode = 6'd26;
        kind = KIND_ANGULAR;
      end
      CAND_BI: begin
        kind = KIND_BILINEAR;
      end
      CAND_TS, CAND_TS_L, CAND_TS_T, CAND_TS2, CAND_TS2_L, CAND_TS2_T: begin
        kind = KIND_MODEL;
      end
      default: begin
        kind = KIND_DC;
      end
    endcase
    d = (kind == KIND_ANGULAR) ? angle(mode) : 7'sd0;
    vertical = kind != KIND_ANGULAR || mode >= 6'd18;
  end

  // pass parameters, taken on bc_first
  logic              pass_enable;
  logic [1:0]        pass_kind;
  logic              pass_vertical;
  logic signed [6:0] pass_angle;
  logic [1:0]        pass_log2w;
  logic [1:0]        pass_log2h;
  model_t            pass_model;
  logic [9:0]        pass_below [2];
  logic [9:0]        pass_right [2];
  logic              pass_start;

  assign pass_start = bc_valid && bc_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_enable <= 1'b0;
      pass_kind <= KIND_DC;
    end else if (pass_start) begin
      pass_enable <= enable;
      pass_kind <= kind;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      pass_vertical <= vertical;
      pass_angle <= d;
      pass_log2w <= unit.log2w;
      pass_log2h <= unit.log2h;
      pass_model <= lm;
      case (unit.log2h)
        2'd0: pass_below <= '{ring_cb[59*10 +: 10], ring_cr[59*10 +: 10]};
        2'd1: pass_below <= '{ring_cb[55*10 +: 10], ring_cr[55*10 +: 10]};
        2'd2: pass_below <= '{ring_cb[47*10 +: 10], ring_cr[47*10 +: 10]};
        default: pass_below <= '{ring_cb[31*10 +: 10], ring_cr[31*10 +: 10]};
      endcase
      case (unit.log2w)
        2'd0: pass_right <= '{ring_cb[69*10 +: 10], ring_cr[69*10 +: 10]};
        2'd1: pass_right <= '{ring_cb[73*10 +: 10], ring_cr[73*10 +: 10]};
        2'd2: pass_right <= '{ring_cb[81*10 +: 10], ring_cr[81*10 +: 10]};
        default: pass_right <= '{ring_cb[97*10 +: 10], ring_cr[97*10 +: 10]};
      endcase
    end
  end

  // the first two windows are indexed from a registered copy of the inputs,
  // so lane_cand and lane_desc must hold the pass's values from the cycle
  // before bc_first
  index_t            early_index;
  logic signed [6:0] early_angle;
  logic              early_vertical;

  always_ff @(posedge clk) begin
    early_index <= window_index(5'd0, 5'd0, d, vertical);
    early_angle <= d;
    early_vertical <= vertical;
  end

  // values for the window in stage a
  logic              now_enable;
  logic [1:0]        now_kind;
  logic              now_vertical;
  logic signed [6:0] now_angle;
  logic [9:0]        now_threshold;

  assign now_enable = bc_first ? enable : pass_enable;
  assign now_kind = bc_first ? kind : pass_kind;
  assign now_vertical = bc_first ? early_vertical : pass_vertical;
  assign now_angle = bc_first ? early_angle : pass_angle;
  assign now_threshold = bc_first ? lm.thr : pass_model.thr;

  // index of the following window, one cycle ahead
  logic [4:0] ahead_x;
  logic [4:0] ahead_y;
  logic [4:0] following_x;
  logic [4:0] following_y;
  logic [4:0] after_x;
  logic [4:0] after_y;
  index_t     following_index;
  index_t     current_index;

  assign following_x = bc_first ? 5'd2 : ahead_x;
  assign following_y = bc_first ? 5'd0 : ahead_y;

  always_comb begin
    after_x = following_x;
    after_y = following_y;
    if (!following_x[1]) begin
      after_x = following_x + 5'd2;
    end else if (!following_y[1]) begin
      after_x = following_x - 5'd2;
      after_y = following_y + 5'd2;
    end else if (following_x[4:2] != 3'((4'd1 << pass_log2w) - 4'd1)) begin
      after_x = following_x + 5'd2;
      after_y = following_y - 5'd2;
    end else begin
      after_x = 5'd0;
      after_y = following_y + 5'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (bc_valid) begin
      ahead_x <= after_x;
      ahead_y <= after_y;
      following_index <= window_index(following_x, following_y, now_angle, now_vertical);
    end
  end

  assign current_index = bc_first ? early_index : following_index;

  // stage a: ring entries of the window
  logic [39:0] window_cb;
  logic [39:0] window_cr;
  logic [9:0]  entry [2][4];
  logic [9:0]  side [2][2];

  cmd_lane_window u_window_cb (
    .ring    (ring_cb),
    .start   (current_index.start),
    .entries (window_cb)
  );

  cmd_lane_window u_window_cr (
    .ring    (ring_cr),
    .start   (current_index.start),
    .entries (window_cr)
  );

  // bilinear left entries R[-(y + 1)] and R[-(y + 2)]
  always_comb begin
    side = '{'{10'd0, 10'd0}, '{10'd0, 10'd0}};
    for (int k = 0; k < 16; k++) begin
      if (bc_y[4:1] == 4'(k)) begin
        side[0][0] = ring_cb[(63 - 2*k)*10 +: 10];
        side[0][1] = ring_cb[(62 - 2*k)*10 +: 10];
        side[1][0] = ring_cr[(63 - 2*k)*10 +: 10];
        side[1][1] = ring_cr[(62 - 2*k)*10 +: 10];
      end
    end
  end

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      if (now_kind == KIND_BILINEAR && n >= 2) begin
        entry[0][n] = side[0][n - 2];
        entry[1][n] = side[1][n - 2];
      end else if (now_vertical) begin
        entry[0][n] = window_cb[n*10 +: 10];
        entry[1][n] = window_cr[n*10 +: 10];
      end else begin
        entry[0][n] = window_cb[(3 - n)*10 +: 10];
        entry[1][n] = window_cr[(3 - n)*10 +: 10];
      end
    end
  end

  logic        a_valid;
  logic        a_first;
  logic        a_last;
  logic [4:0]  a_x;
  logic [4:0]  a_y;
  logic [39:0] a_orig_cb;
  logic [39:0] a_orig_cr;
  logic [9:0]  a_entry [2][4];
  lines_t      a_lines;
  logic [9:0]  a_luma [4][4];
  logic        a_upper [4][4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= bc_valid && now_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (bc_valid) begin
      a_first <= bc_first;
      a_last <= bc_last;
      a_x <= bc_x;
      a_y <= bc_y;
      a_orig_cb <= bc_cb;
      a_orig_cr <= bc_cr;
      a_entry <= entry;
      a_lines <= current_index.lines;
      for (int r = 0; r < 4; r++) begin
        for (int c = 0; c < 4; c++) begin
          a_luma[r][c] <= bc_luma[(r*5 + c + 1)*10 +: 10];
          a_upper[r][c] <= bc_luma[(r*5 + c + 1)*10 +: 10] > now_threshold;
        end
      end
    end
  end

  // stage b: linear model per luma sample
  logic [9:0] mapped [2][4][4];

  for (genvar r = 0; r < 4; r++) begin : g_map_row
    for (genvar c = 0; c < 4; c++) begin : g_map_column
      lm_t                model_cb;
      lm_t                model_cr;
      logic signed [15:0] product_cb;
      logic signed [15:0] product_cr;
      logic signed [16:0] level_cb;
      logic signed [16:0] level_cr;

      assign model_cb = a_upper[r][c] ? pass_model.cb1 : pass_model.cb0;
      assign model_cr = a_upper[r][c] ? pass_model.cr1 : pass_model.cr0;
      assign product_cb = model_cb.a * $signed({1'b0, a_luma[r][c]});
      assign product_cr = model_cr.a * $signed({1'b0, a_luma[r][c]});
      assign level_cb = 17'(product_cb >>> model_cb.k) + 17'(model_cb.b);
      assign level_cr = 17'(product_cr >>> model_cr.k) + 17'(model_cr.b);
      assign mapped[0][r][c] = level_cb[16] ? 10'd0 : (|level_cb[15:10]) ? 10'd1023 : level_cb[9:0];
      assign mapped[1][r][c] = level_cr[16] ? 10'd0 : (|level_cr[15:10]) ? 10'd1023 : level_cr[9:0];
    end
  end

  // stage b: interpolation, shared by angular and bilinear prediction
  logic [15:0]        blend [2][4];
  logic signed [10:0] blend_step [2][4];

  for (genvar p = 0; p < 2; p++) begin : g_blend_plane
    for (genvar n = 0; n < 4; n++) begin : g_blend
      logic [1:0]         lead;
      logic [9:0]         near;
      logic [9:0]         far;
      logic [4:0]         weight;
      logic [2:0]         scale;
      logic signed [10:0] difference;
      logic signed [15:0] product;

      always_comb begin
        lead = 2'd0;
        if (pass_kind == KIND_BILINEAR) begin
          near = a_entry[p][n];
          far = (n < 2) ? pass_below[p] : pass_right[p];
          weight = (n < 2) ? a_y + 5'd1 : a_x + 5'd1;
          scale = (n < 2) ? 3'(pass_log2h) + 3'd2 : 3'(pass_log2w) + 3'd2;
        end else begin
          if (pass_vertical) begin
            lead = 2'(n % 2) + 2'((n / 2 == 0) ? a_lines.offset0 : a_lines.offset1);
            weight = (n / 2 == 0) ? a_lines.fraction0 : a_lines.fraction1;
          end else begin
            lead = 2'(n / 2) + 2'((n % 2 == 0) ? a_lines.offset0 : a_lines.offset1);
            weight = (n % 2 == 0) ? a_lines.fraction0 : a_lines.fraction1;
          end
          near = a_entry[p][lead];
          far = a_entry[p][lead + 2'd1];
          scale = 3'd5;
        end
      end

      assign difference = $signed({1'b0, far}) - $signed({1'b0, near});
      assign product = $signed({1'b0, weight}) * difference;
      assign blend[p][n] = 16'(({6'd0, near} << scale) + product);
      assign blend_step[p][n] = difference;
    end
  end

  logic [319:0] b_data;
  logic [319:0] b_next;
  logic         b_valid;
  logic         b_first;
  logic         b_last;
  logic [4:0]   b_x;
  logic [4:0]   b_y;
  logic [39:0]  b_orig_cb;
  logic [39:0]  b_orig_cr;

  // stage b register holds either the mapped luma or the interpolations
  always_comb begin
    b_next = '0;
    if (pass_kind == KIND_MODEL) begin
      for (int p = 0; p < 2; p++) begin
        for (int r = 0; r < 4; r++) begin
          for (int c = 0; c < 4; c++) begin
            b_next[((p*4 + r)*4 + c)*10 +: 10] = mapped[p][r][c];
          end
        end
      end
    end else begin
      for (int p = 0; p < 2; p++) begin
        for (int n = 0; n < 4; n++) begin
          b_next[(p*4 + n)*16 +: 16] = blend[p][n];
          b_next[128 + (p*4 + n)*11 +: 11] = blend_step[p][n];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (a_valid) begin
      b_first <= a_first;
      b_last <= a_last;
      b_x <= a_x;
      b_y <= a_y;
      b_orig_cb <= a_orig_cb;
      b_orig_cr <= a_orig_cr;
      b_data <= b_next;
    end
  end

  // parameters aligned with stage c
  logic [1:0] c_kind;
  logic       c_swap;
  logic [1:0] c_spread;
  logic [2:0] c_scale;

  logic       a_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_start <= 1'b0;
    end else begin
      a_start <= pass_start;
    end
  end

  always_ff @(posedge clk) begin
    if (a_start) begin
      c_kind <= pass_kind;
      c_swap <= pass_log2h > pass_log2w;
      c_spread <= (pass_log2h > pass_log2w) ? pass_log2h - pass_log2w : pass_log2w - pass_log2h;
      c_scale <= 3'((pass_log2h > pass_log2w) ? pass_log2h : pass_log2w) + 3'd2;
    end
  end

  // dc value, two register stages from the ring, shape taken on bc_first
  logic [13:0] dc_above [2][4];
  logic [13:0] dc_left [2][4];
  logic [9:0]  dc_value [2];

  function automatic logic [13:0] ring_sum(input logic [RING*10-1:0] ring, input int first, input int count, input int direction);
    logic [13:0] sum;
    sum = '0;
    for (int k = 0; k < count; k++) begin
      sum = sum + 14'(ring[(64 + direction * (first + k))*10 +: 10]);
    end
    return sum;
  endfunction

  for (genvar p = 0; p < 2; p++) begin : g_dc_sum
    logic [RING*10-1:0] ring;
    logic [13:0]        above [4];
    logic [13:0]        left [4];

    assign ring = (p == 0) ? ring_cb : ring_cr;

    always_comb begin
      above[0] = ring_sum(ring, 1, 4, 1);
      above[1] = ring_sum(ring, 5, 4, 1);
      above[2] = ring_sum(ring, 9, 8, 1);
      above[3] = ring_sum(ring, 17, 16, 1);
      left[0] = ring_sum(ring, 1, 4, -1);
      left[1] = ring_sum(ring, 5, 4, -1);
      left[2] = ring_sum(ring, 9, 8, -1);
      left[3] = ring_sum(ring, 17, 16, -1);
    end

    always_ff @(posedge clk) begin
      dc_above[p] <= above;
      dc_left[p] <= left;
    end
  end


  for (genvar p = 0; p < 2; p++) begin : g_dc
    logic [14:0] above_total;
    logic [14:0] left_total;
    logic [15:0] rounded;
    logic [9:0]  value;

    always_comb begin
      above_total = 15'(dc_above[p][0]);
      if (pass_log2w >= 2'd1) above_total = above_total + 15'(dc_above[p][1]);
      if (pass_log2w >= 2'd2) above_total = above_total + 15'(dc_above[p][2]);
      if (pass_log2w >= 2'd3) above_total = above_total + 15'(dc_above[p][3]);
      left_total = 15'(dc_left[p][0]);
      if (pass_log2h >= 2'd1) left_total = left_total + 15'(dc_left[p][1]);
      if (pass_log2h >= 2'd2) left_total = left_total + 15'(dc_left[p][2]);
      if (pass_log2h >= 2'd3) left_total = left_total + 15'(dc_left[p][3]);
      if (pass_log2w == pass_log2h) begin
        rounded = 16'(above_total) + 16'(left_total) + (16'd4 << pass_log2w);
        value = 10'(rounded >> (3'(pass_log2w) + 3'd3));
      end else if (pass_log2w > pass_log2h) begin
        rounded = 16'(above_total) + (16'd2 << pass_log2w);
        value = 10'(rounded >> (3'(pass_log2w) + 3'd2));
      end else begin
        rounded = 16'(left_total) + (16'd2 << pass_log2h);
        value = 10'(rounded >> (3'(pass_log2h) + 3'd2));
      end
    end

    always_ff @(posedge clk) begin
      dc_value[p] <= value;
    end
  end

  // stage c: final prediction
  logic [9:0] previous [2][2][4];
  logic [9:0] predicted [2][4];
  logic       row_pair;

  assign row_pair = b_y[1];

  for (genvar p = 0; p < 2; p++) begin : g_predict_plane
    for (genvar n = 0; n < 4; n++) begin : g_predict
      localparam int C = n % 2;
      localparam int R = n / 2;
      logic [9:0]  luma_left [2];
      logic [12:0] filtered;
      logic [15:0] blended;
      logic [15:0] vertical_part;
      logic [15:0] horizontal_part;
      logic [15:0] major_part;
      logic [15:0] minor_part;
      logic [19:0] bilinear_sum;
      logic [9:0]  angular_value;
      logic [9:0]  bilinear_value;

      // column 2x - 1 comes from the previous window of the row pair
      for (genvar j = 0; j < 2; j++) begin : g_left
        if (C == 0) begin : g_edge
          assign luma_left[j] = (b_x == 5'd0) ? b_data[((p*4 + 2*R + j)*4)*10 +: 10] : previous[p][row_pair][2*R + j];
        end else begin : g_inner
          assign luma_left[j] = b_data[((p*4 + 2*R + j)*4 + 1)*10 +: 10];
        end
      end

      assign filtered = (13'(b_data[((p*4 + 2*R)*4 + 2*C)*10 +: 10]) << 1)
                      + (13'(b_data[((p*4 + 2*R + 1)*4 + 2*C)*10 +: 10]) << 1)
                      + 13'(luma_left[0]) + 13'(luma_left[1])
                      + 13'(b_data[((p*4 + 2*R)*4 + 2*C + 1)*10 +: 10])
                      + 13'(b_data[((p*4 + 2*R + 1)*4 + 2*C + 1)*10 +: 10])
                      + 13'd4;

      assign blended = b_data[(p*4 + n)*16 +: 16];
      assign angular_value = 10'((blended + 16'd16) >> 5);

      assign vertical_part = b_data[(p*4 + C)*16 +: 16]
                           + ((R == 1) ? 16'($signed(b_data[128 + (p*4 + C)*11 +: 11])) : 16'd0);
      assign horizontal_part = b_data[(p*4 + 2 + R)*16 +: 16]
                             + ((C == 1) ? 16'($signed(b_data[128 + (p*4 + 2 + R)*11 +: 11])) : 16'd0);
      assign major_part = c_swap ? horizontal_part : vertical_part;
      assign minor_part = c_swap ? vertical_part : horizontal_part;
      assign bilinear_sum = (20'(major_part) << c_spread) + 20'(minor_part) + (20'd1 << c_scale);
      assign bilinear_value = 10'(bilinear_sum >> (c_scale + 3'd1));

      always_comb begin
        case (c_kind)
          KIND_DC:       predicted[p][n] = dc_value[p];
          KIND_ANGULAR:  predicted[p][n] = angular_value;
          KIND_BILINEAR: predicted[p][n] = bilinear_value;
          default:       predicted[p][n] = 10'(filtered >> 3);
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (b_valid) begin
      for (int p = 0; p < 2; p++) begin
        for (int r = 0; r < 4; r++) begin
          previous[p][row_pair][r] <= b_data[((p*4 + r)*4 + 3)*10 +: 10];
        end
      end
    end
  end

  // feed output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fd_valid <= 1'b0;
    end else begin
      fd_valid <= b_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (b_valid) begin
      fd_first <= b_first;
      fd_last <= b_last;
      fd_x <= b_x;
      fd_y <= b_y;
      fd_orig_cb <= b_orig_cb;
      fd_orig_cr <= b_orig_cr;
      for (int n = 0; n < 4; n++) begin
        fd_pred_cb[n*10 +: 10] <= predicted[0][n];
        fd_pred_cr[n*10 +: 10] <= predicted[1][n];
      end
    end
  end

  // costing
  cmd_lane_satd u_satd (
    .clk          (clk),
    .rst_n        (rst_n),
    .window_valid (fd_valid),
    .window_first (fd_first),
    .window_last  (fd_last),
    .window_index ({fd_y[1], fd_x[1]}),
    .pred_cb      (fd_pred_cb),
    .pred_cr      (fd_pred_cr),
    .orig_cb      (fd_orig_cb),
    .orig_cr      (fd_orig_cr),
    .satd_valid   (satd_valid),
    .satd         (satd)
  );

endmodule
