module cmd_lane
  import cmd_pkg::*;
#(
  parameter bit MODEL = 1'b1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               enable,
  input  logic [3:0]         cand,
  input  logic [31:0]        desc,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [109:0]       model,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [RING*10-1:0] ring_cb,
  input  logic [RING*10-1:0] ring_cr,
  input  logic               bc_valid,
  input  logic               bc_first,
  input  logic               bc_last,
  input  logic [4:0]         bc_x,
  input  logic [4:0]         bc_y,
  input  logic [39:0]        bc_cb,
  input  logic [39:0]        bc_cr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [199:0]       bc_luma,
  // verilator lint_on UNUSEDSIGNAL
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
  localparam logic [1:0] KIND_CROSS = 2'd3;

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

  typedef struct packed {
    logic signed [11:0] step0;
    logic signed [11:0] step1;
    logic [4:0]         along;
  } step_t;

  // steps along the angle for the two lines (rows or columns) of a window
  function automatic step_t window_step(input logic [4:0] x, input logic [4:0] y,
                                        input logic signed [6:0] d, input logic vertical);
    logic [4:0] line;
    step_t      result;
    line = vertical ? y : x;
    result.along = vertical ? x : y;
    result.step0 = $signed({6'd0, line} + 12'd1) * d;
    result.step1 = result.step0 + 12'(d);
    return result;
  endfunction

  // ring start and fractions of the two lines
  function automatic index_t window_index(input step_t step, input logic negative, input logic vertical);
    logic signed [6:0] whole0;
    logic signed [6:0] whole1;
    logic signed [6:0] low;
    logic signed [7:0] start;
    index_t            result;
    whole0 = 7'(step.step0 >>> 5);
    whole1 = 7'(step.step1 >>> 5);
    low = negative ? whole1 : whole0;
    start = $signed({3'd0, step.along}) + 8'sd1 + 8'(low);
    result.start = vertical ? 7'(8'sd65 + start) : 7'(8'sd62 - start);
    result.lines.fraction0 = step.step0[4:0];
    result.lines.fraction1 = step.step1[4:0];
    result.lines.offset0 = whole0[0] ^ low[0];
    result.lines.offset1 = whole1[0] ^ low[0];
    return result;
  endfunction

  // candidate decode
  // verilator lint_off UNUSEDSIGNAL
  desc_t      unit;
  // verilator lint_on UNUSEDSIGNAL
  logic [5:0] mode;
  logic [1:0] kind;
  logic       vertical;
  logic signed [6:0] d;

  assign unit = desc_t'(desc);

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
        kind = MODEL ? KIND_CROSS : KIND_DC;
      end
      default: begin
        kind = KIND_DC;
      end
    endcase
    d = (kind == KIND_ANGULAR) ? angle(mode) : 7'sd0;
    vertical = kind != KIND_ANGULAR || mode >= 6'd18;
  end

  // inputs of the two cycles before the first window
  // the controller may set up the next pass in the cycle of bc_first, so a
  // pass takes its parameters from these copies
  logic              early_enable;
  logic [1:0]        early_kind;
  logic              early_vertical;
  logic signed [6:0] early_angle;
  logic [1:0]        early_log2w;
  logic [1:0]        early_log2h;
  index_t            early_index0;
  index_t            early_index1;
  step_t             early_step2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      early_enable <= 1'b0;
      early_kind <= KIND_DC;
    end else begin
      early_enable <= enable;
      early_kind <= kind;
    end
  end

  always_ff @(posedge clk) begin
    early_vertical <= vertical;
    early_angle <= d;
    early_log2w <= unit.log2w;
    early_log2h <= unit.log2h;
    early_index0 <= window_index(window_step(5'd0, 5'd0, early_angle, early_vertical), early_angle[6], early_vertical);
    early_index1 <= window_index(window_step(5'd2, 5'd0, early_angle, early_vertical), early_angle[6], early_vertical);
    early_step2 <= window_step(5'd0, 5'd2, early_angle, early_vertical);
  end

  // pass parameters, taken on the first window
  logic              pass_start;
  logic              pass_enable;
  logic [1:0]        pass_kind;
  logic              pass_vertical;
  logic signed [6:0] pass_angle;
  logic [1:0]        pass_log2w;
  logic [1:0]        pass_log2h;

  assign pass_start = bc_valid && bc_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_enable <= 1'b0;
      pass_kind <= KIND_DC;
    end else if (pass_start) begin
      pass_enable <= early_enable;
      pass_kind <= early_kind;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      pass_vertical <= early_vertical;
      pass_angle <= early_angle;
      pass_log2w <= early_log2w;
      pass_log2h <= early_log2h;
    end
  end

  // window indices, computed two windows ahead in the fixed window order
  logic [4:0] ahead_x;
  logic [4:0] ahead_y;
  logic [4:0] after_x;
  logic [4:0] after_y;
  step_t      ahead_step;
  index_t     following_index;

  always_comb begin
    after_x = ahead_x;
    after_y = ahead_y;
    if (!ahead_x[1]) begin
      after_x = ahead_x + 5'd2;
    end else if (!ahead_y[1]) begin
      after_x = ahead_x - 5'd2;
      after_y = ahead_y + 5'd2;
    end else if (ahead_x[4:2] != 3'((4'd1 << pass_log2w) - 4'd1)) begin
      after_x = ahead_x + 5'd2;
      after_y = ahead_y - 5'd2;
    end else begin
      after_x = 5'd0;
      after_y = ahead_y + 5'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (bc_valid) begin
      if (bc_first) begin
        ahead_x <= 5'd2;
        ahead_y <= 5'd2;
        ahead_step <= early_step2;
        following_index <= early_index1;
      end else begin
        ahead_x <= after_x;
        ahead_y <= after_y;
        ahead_step <= window_step(ahead_x, ahead_y, pass_angle, pass_vertical);
        following_index <= window_index(ahead_step, pass_angle[6], pass_vertical);
      end
    end
  end

  // stage a: window index, luma compare
  logic now_enable;

  assign now_enable = bc_first ? early_enable : pass_enable;

  logic        a_valid;
  logic        a_start;
  logic        a_first;
  logic        a_last;
  logic [4:0]  a_x;
  logic [4:0]  a_y;
  logic [39:0] a_orig_cb;
  logic [39:0] a_orig_cr;
  index_t      a_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_start <= 1'b0;
    end else begin
      a_valid <= bc_valid && now_enable;
      a_start <= pass_start;
    end
  end

  always_ff @(posedge clk) begin
    if (bc_valid && now_enable) begin
      a_first <= bc_first;
      a_last <= bc_last;
      a_x <= bc_x;
      a_y <= bc_y;
      a_orig_cb <= bc_cb;
      a_orig_cr <= bc_cr;
      a_index <= bc_first ? early_index0 : following_index;
    end
  end

  // stage b: ring entries
  logic [39:0] window_cb;
  logic [39:0] window_cr;
  logic [9:0]  entry [2][4];
  logic [9:0]  side [2][2];

  cmd_lane_window u_window_cb (
    .ring    (ring_cb),
    .start   (a_index.start),
    .entries (window_cb)
  );

  cmd_lane_window u_window_cr (
    .ring    (ring_cr),
    .start   (a_index.start),
    .entries (window_cr)
  );

  // bilinear left entries R[-(y + 1)] and R[-(y + 2)]
  always_comb begin
    side = '{'{10'd0, 10'd0}, '{10'd0, 10'd0}};
    for (int k = 0; k < 16; k++) begin
      if (a_y[4:1] == 4'(k)) begin
        side[0][0] = ring_cb[(63 - 2*k)*10 +: 10];
        side[0][1] = ring_cb[(62 - 2*k)*10 +: 10];
        side[1][0] = ring_cr[(63 - 2*k)*10 +: 10];
        side[1][1] = ring_cr[(62 - 2*k)*10 +: 10];
      end
    end
  end

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      if (pass_kind == KIND_BILINEAR && n >= 2) begin
        entry[0][n] = side[0][n - 2];
        entry[1][n] = side[1][n - 2];
      end else if (pass_vertical) begin
        entry[0][n] = window_cb[n*10 +: 10];
        entry[1][n] = window_cr[n*10 +: 10];
      end else begin
        entry[0][n] = window_cb[(3 - n)*10 +: 10];
        entry[1][n] = window_cr[(3 - n)*10 +: 10];
      end
    end
  end

  logic        b_valid;
  logic        b_start;
  logic        b_first;
  logic        b_last;
  logic [4:0]  b_x;
  logic [4:0]  b_y;
  logic [39:0] b_orig_cb;
  logic [39:0] b_orig_cr;
  logic [9:0]  b_entry [2][4];
  lines_t      b_lines;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_start <= 1'b0;
    end else begin
      b_valid <= a_valid;
      b_start <= a_start;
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
      b_entry <= entry;
      b_lines <= a_index.lines;
    end
  end

  // parameters aligned with stage c
  // bilinear weights the vertical part by W and the horizontal part by H,
  // both divided by the smaller of the two
  logic [1:0] vertical_shift;
  logic [1:0] horizontal_shift;

  assign vertical_shift = (pass_log2w > pass_log2h) ? pass_log2w - pass_log2h : 2'd0;
  assign horizontal_shift = (pass_log2h > pass_log2w) ? pass_log2h - pass_log2w : 2'd0;

  logic       operand_bilinear;
  logic       operand_vertical;
  logic [3:0] operand_scale [2];
  logic [1:0] operand_shift [2];
  logic [9:0] operand_below [2];
  logic [9:0] operand_right [2];

  always_ff @(posedge clk) begin
    if (a_start) begin
      operand_bilinear <= pass_kind == KIND_BILINEAR;
      operand_vertical <= pass_vertical;
      if (pass_kind == KIND_BILINEAR) begin
        operand_scale <= '{4'(pass_log2h) + 4'd2 + 4'(vertical_shift), 4'(pass_log2w) + 4'd2 + 4'(horizontal_shift)};
        operand_shift <= '{vertical_shift, horizontal_shift};
      end else begin
        operand_scale <= '{4'd5, 4'd5};
        operand_shift <= '{2'd0, 2'd0};
      end
      case (pass_log2h)
        2'd0: operand_below <= '{ring_cb[59*10 +: 10], ring_cr[59*10 +: 10]};
        2'd1: operand_below <= '{ring_cb[55*10 +: 10], ring_cr[55*10 +: 10]};
        2'd2: operand_below <= '{ring_cb[47*10 +: 10], ring_cr[47*10 +: 10]};
        default: operand_below <= '{ring_cb[31*10 +: 10], ring_cr[31*10 +: 10]};
      endcase
      case (pass_log2w)
        2'd0: operand_right <= '{ring_cb[69*10 +: 10], ring_cr[69*10 +: 10]};
        2'd1: operand_right <= '{ring_cb[73*10 +: 10], ring_cr[73*10 +: 10]};
        2'd2: operand_right <= '{ring_cb[81*10 +: 10], ring_cr[81*10 +: 10]};
        default: operand_right <= '{ring_cb[97*10 +: 10], ring_cr[97*10 +: 10]};
      endcase
    end
  end

  // stage c: interpolation operands
  logic [17:0]        base [2][4];
  logic signed [13:0] difference [2][4];
  logic [4:0]         weight [4];

  for (genvar n = 0; n < 4; n++) begin : g_operand
    logic [1:0] lead;

    always_comb begin
      lead = 2'd0;
      weight[n] = (n < 2) ? b_y + 5'd1 : b_x + 5'd1;
      if (!operand_bilinear) begin
        if (operand_vertical) begin
          lead = 2'(n % 2) + 2'((n / 2 == 0) ? b_lines.offset0 : b_lines.offset1);
          weight[n] = (n / 2 == 0) ? b_lines.fraction0 : b_lines.fraction1;
        end else begin
          lead = 2'(n / 2) + 2'((n % 2 == 0) ? b_lines.offset0 : b_lines.offset1);
          weight[n] = (n % 2 == 0) ? b_lines.fraction0 : b_lines.fraction1;
        end
      end
    end

    for (genvar p = 0; p < 2; p++) begin : g_plane
      logic [9:0] near;
      logic [9:0] far;

      always_comb begin
        if (operand_bilinear) begin
          near = b_entry[p][n];
          far = (n < 2) ? operand_below[p] : operand_right[p];
        end else begin
          near = b_entry[p][lead];
          far = b_entry[p][lead + 2'd1];
        end
      end

      logic signed [10:0] step;

      assign base[p][n] = {8'd0, near} << operand_scale[n / 2];
      assign step = $signed({1'b0, far}) - $signed({1'b0, near});
      assign difference[p][n] = 14'(step) <<< operand_shift[n / 2];
    end
  end

  logic               c_valid;
  logic               c_start;
  logic               c_first;
  logic               c_last;
  logic [4:0]         c_x;
  logic [4:0]         c_y;
  logic [39:0]        c_orig_cb;
  logic [39:0]        c_orig_cr;
  logic [17:0]        c_base [2][4];
  logic signed [13:0] c_difference [2][4];
  logic [4:0]         c_weight [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
      c_start <= 1'b0;
    end else begin
      c_valid <= b_valid;
      c_start <= b_start;
    end
  end

  always_ff @(posedge clk) begin
    if (b_valid) begin
      c_first <= b_first;
      c_last <= b_last;
      c_x <= b_x;
      c_y <= b_y;
      c_orig_cb <= b_orig_cb;
      c_orig_cr <= b_orig_cr;
      c_base <= base;
      c_difference <= difference;
      c_weight <= weight;
    end
  end

  // stage d: interpolation, shared by angular and bilinear prediction
  logic [17:0] blend [2][4];

  for (genvar p = 0; p < 2; p++) begin : g_blend_plane
    for (genvar n = 0; n < 4; n++) begin : g_blend
      logic signed [17:0] sum;

      // the sum lies in 0 to 261888, so 18 bits taken unsigned are exact
      assign sum = $signed(c_base[p][n]) + $signed({1'b0, c_weight[n]}) * c_difference[p][n];
      assign blend[p][n] = sum;
    end
  end

  logic               d_valid;
  logic               d_first;
  logic               d_last;
  logic [4:0]         d_x;
  logic [4:0]         d_y;
  logic [39:0]        d_orig_cb;
  logic [39:0]        d_orig_cr;
  logic [17:0]        d_blend [2][4];
  logic signed [13:0] d_step [2][4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= c_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (c_valid) begin
      d_first <= c_first;
      d_last <= c_last;
      d_x <= c_x;
      d_y <= c_y;
      d_orig_cb <= c_orig_cb;
      d_orig_cr <= c_orig_cr;
      d_blend <= blend;
      d_step <= c_difference;
    end
  end

  // parameters aligned with stage e
  logic [1:0] final_kind;
  logic [2:0] final_scale;

  always_ff @(posedge clk) begin
    if (c_start) begin
      final_kind <= pass_kind;
      final_scale <= 3'((pass_log2h > pass_log2w) ? pass_log2h : pass_log2w) + 3'd2;
    end
  end

  // dc value, from the rings and the unit's shape
  logic [9:0] dc_value [2];

  cmd_lane_dc u_dc (
    .clk      (clk),
    .rst_n    (rst_n),
    .ring_cb  (ring_cb),
    .ring_cr  (ring_cr),
    .log2w    (unit.log2w),
    .log2h    (unit.log2h),
    .value_cb (dc_value[0]),
    .value_cr (dc_value[1])
  );

  // cross-component prediction
  logic [39:0] cross_pred [2];

  if (MODEL) begin : g_cross
    logic [109:0] early_model;
    logic [159:0] luma;

    always_ff @(posedge clk) begin
      early_model <= model;
    end

    for (genvar r = 0; r < 4; r++) begin : g_luma
      assign luma[r*40 +: 40] = bc_luma[(r*5 + 1)*10 +: 40];
    end

    cmd_lane_cross u_cross (
      .clk           (clk),
      .start         (pass_start),
      .model         (early_model),
      .sample_valid  (bc_valid && now_enable),
      .luma          (luma),
      .product_start (a_start),
      .product_valid (a_valid),
      .level_valid   (b_valid),
      .pair_valid    (c_valid),
      .pair_edge     (c_x == 5'd0),
      .pair_row      (c_y[1]),
      .pred_cb       (cross_pred[0]),
      .pred_cr       (cross_pred[1])
    );
  end else begin : g_no_cross
    assign cross_pred = '{40'd0, 40'd0};
  end

  // stage e: final prediction
  logic [9:0] predicted [2][4];

  for (genvar p = 0; p < 2; p++) begin : g_predict_plane
    for (genvar n = 0; n < 4; n++) begin : g_predict
      localparam int C = n % 2;
      localparam int R = n / 2;
      logic [19:0] bilinear_sum;
      logic [9:0]  angular_value;
      logic [9:0]  bilinear_value;

      assign angular_value = 10'((d_blend[p][n] + 18'd16) >> 5);

      // vertical part of column C and horizontal part of row R, with the
      // following row or column one step further
      assign bilinear_sum = 20'(d_blend[p][C])
                          + ((R == 1) ? 20'(d_step[p][C]) : 20'd0)
                          + 20'(d_blend[p][2 + R])
                          + ((C == 1) ? 20'(d_step[p][2 + R]) : 20'd0)
                          + (20'd1 << final_scale);
      assign bilinear_value = 10'(bilinear_sum >> (final_scale + 3'd1));

      always_comb begin
        case (final_kind)
          KIND_DC:       predicted[p][n] = dc_value[p];
          KIND_ANGULAR:  predicted[p][n] = angular_value;
          KIND_BILINEAR: predicted[p][n] = bilinear_value;
          default:       predicted[p][n] = cross_pred[p][n*10 +: 10];
        endcase
      end
    end
  end

  // feed output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fd_valid <= 1'b0;
    end else begin
      fd_valid <= d_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (d_valid) begin
      fd_first <= d_first;
      fd_last <= d_last;
      fd_x <= d_x;
      fd_y <= d_y;
      fd_orig_cb <= d_orig_cb;
      fd_orig_cr <= d_orig_cr;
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
