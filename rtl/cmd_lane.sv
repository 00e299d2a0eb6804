module cmd_lane
  import cmd_pkg::*;
#(
  parameter logic [10:0] CANDIDATES = 11'h7ff
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               enable,
  input  logic [3:0]         cand,
  input  logic [31:0]        desc,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [109:0]       model,
  // verilator lint_on UNUSEDSIGNAL
  // verilator lint_off UNUSEDSIGNAL
  input  logic [RING*10-1:0] ring_cb,
  input  logic [RING*10-1:0] ring_cr,
  // verilator lint_on UNUSEDSIGNAL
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

  // predictors of the candidates the lane implements
  // only DM can ask for an angle other than 0
  localparam bit USE_DC = CANDIDATES[CAND_DM] || CANDIDATES[CAND_DC];
  localparam bit USE_ANGLE = CANDIDATES[CAND_DM];
  localparam bit USE_BILINEAR = CANDIDATES[CAND_DM] || CANDIDATES[CAND_BI];
  localparam bit USE_CROSS = |CANDIDATES[10:5];
  localparam bit USE_WEIGHT = USE_ANGLE || USE_BILINEAR;

  // ring fields read without an angle, R[-33] to R[33]
  localparam int RING_LOW = USE_ANGLE ? 0 : 31;
  localparam int RING_HIGH = USE_ANGLE ? RING - 1 : 97;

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

  // start and fractions of a window from the steps of its two lines
  // term is 66 + x for vertical and 61 - y for horizontal modes
  function automatic index_t window_index(input logic signed [11:0] step0, input logic signed [11:0] step1,
                                          input logic [6:0] term, input logic negative, input logic vertical);
    logic signed [6:0] whole0;
    logic signed [6:0] whole1;
    logic signed [6:0] low;
    index_t            result;
    whole0 = 7'(step0 >>> 5);
    whole1 = 7'(step1 >>> 5);
    low = negative ? whole1 : whole0;
    if (vertical) begin
      result.start = term + 7'(low);
    end else begin
      result.start = term - 7'(low);
    end
    result.lines.fraction0 = step0[4:0];
    result.lines.fraction1 = step1[4:0];
    result.lines.offset0 = whole0[0] ^ low[0];
    result.lines.offset1 = whole1[0] ^ low[0];
    return result;
  endfunction

  // inputs, taken three cycles before a pass's first window
  // verilator lint_off UNUSEDSIGNAL
  desc_t      unit;
  // verilator lint_on UNUSEDSIGNAL
  logic       in_enable;
  logic       in_ahead;
  logic [3:0] in_cand;
  logic [5:0] in_luma_mode;
  logic [1:0] in_log2w;
  logic [1:0] in_log2h;

  assign unit = desc_t'(desc);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_enable <= 1'b0;
      in_cand <= 4'hf;
    end else begin
      in_enable <= enable;
      in_cand <= cand;
    end
  end

  // bit 31 of desc marks a look-ahead pass, whose windows stay off fd_*
  always_ff @(posedge clk) begin
    in_ahead <= unit.reserved[2];
    in_luma_mode <= unit.luma_mode;
    in_log2w <= unit.log2w;
    in_log2h <= unit.log2h;
  end

  // candidate decode
  logic [5:0]        mode;
  logic [1:0]        kind;
  logic              vertical;
  logic signed [6:0] d;

  always_comb begin
    mode = 6'd0;
    kind = KIND_DC;
    case (in_cand)
      CAND_DM: begin
        if (CANDIDATES[CAND_DM]) begin
          mode = (in_luma_mode > 6'd34) ? 6'd0 : in_luma_mode;
          if (mode == 6'd0) begin
            kind = KIND_DC;
          end else if (mode == 6'd1) begin
            kind = KIND_BILINEAR;
          end else begin
            kind = KIND_ANGULAR;
          end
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
        kind = USE_CROSS ? KIND_CROSS : KIND_DC;
      end
      default: begin
        kind = KIND_DC;
      end
    endcase
    d = (USE_ANGLE && kind == KIND_ANGULAR) ? angle(mode) : 7'sd0;
    vertical = kind != KIND_ANGULAR || mode >= 6'd18;
  end

  logic                early_enable;
  logic                early_ahead;
  logic [1:0]          early_kind;
  logic                early_vertical;
  logic signed [11:0]  early_angle;
  // verilator lint_off UNUSEDSIGNAL
  logic signed [11:0]  early_triple;
  // verilator lint_on UNUSEDSIGNAL
  logic [1:0]          early_log2w;
  logic [1:0]          early_log2h;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      early_enable <= 1'b0;
      early_kind <= KIND_DC;
    end else begin
      early_enable <= in_enable;
      early_kind <= kind;
    end
  end

  always_ff @(posedge clk) begin
    early_ahead <= in_ahead;
    early_vertical <= vertical;
    early_angle <= 12'(d);
    early_triple <= 12'(d) + (12'(d) <<< 1);
    early_log2w <= in_log2w;
    early_log2h <= in_log2h;
  end

  // window indices
  // outside a pass and on its last window the index state is loaded with
  // the next pass's first two windows, (0, 0) and (2, 0)
  logic               reload;
  logic               index_vertical;
  logic signed [11:0] index_angle;
  logic signed [11:0] index_double;
  logic [2:0]         index_last_x;
  index_t             first_index;

  assign reload = !bc_valid || bc_last;
  assign first_index = window_index(early_angle, early_angle <<< 1, early_vertical ? 7'd66 : 7'd61, early_angle[11], early_vertical);

  always_ff @(posedge clk) begin
    if (reload) begin
      index_vertical <= early_vertical;
      index_last_x <= 3'((4'd1 << early_log2w) - 4'd1);
    end
  end

  // the window after the one on the broadcast, with the steps of its lines
  logic [4:0]         next_x;
  logic [4:0]         next_y;
  logic [6:0]         next_term;
  logic [6:0]         after_term;
  logic signed [11:0] next_step0;
  logic signed [11:0] next_step1;
  logic [4:0]         after_x;
  logic [4:0]         after_y;
  // verilator lint_off UNUSEDSIGNAL
  logic signed [11:0] after_step0;
  logic signed [11:0] after_step1;
  // verilator lint_on UNUSEDSIGNAL

  always_comb begin
    logic [1:0] move;
    after_x = next_x;
    after_y = next_y;
    if (!next_x[1]) begin
      after_x = next_x + 5'd2;
      move = index_vertical ? 2'd0 : 2'd1;
    end else if (!next_y[1]) begin
      after_x = next_x - 5'd2;
      after_y = next_y + 5'd2;
      move = index_vertical ? 2'd1 : 2'd2;
    end else if (next_x[4:2] != index_last_x) begin
      after_x = next_x + 5'd2;
      after_y = next_y - 5'd2;
      move = index_vertical ? 2'd2 : 2'd1;
    end else begin
      after_x = 5'd0;
      after_y = next_y + 5'd2;
      move = index_vertical ? 2'd1 : 2'd3;
    end
    after_term = index_vertical ? 7'd66 + 7'(after_x) : 7'd61 - 7'(after_y);
    case (move)
      2'd0: begin
        after_step0 = next_step0;
        after_step1 = next_step1;
      end
      2'd1: begin
        after_step0 = next_step0 + index_double;
        after_step1 = next_step1 + index_double;
      end
      2'd2: begin
        after_step0 = next_step0 - index_double;
        after_step1 = next_step1 - index_double;
      end
      default: begin
        after_step0 = index_angle;
        after_step1 = index_double;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reload) begin
      next_x <= 5'd2;
      next_y <= 5'd0;
      next_term <= early_vertical ? 7'd68 : 7'd61;
    end else begin
      next_x <= after_x;
      next_y <= after_y;
      next_term <= after_term;
    end
  end

  // steps of the lines, zero in a lane without DM
  if (USE_ANGLE) begin : g_step
    always_ff @(posedge clk) begin
      if (reload) begin
        index_angle <= early_angle;
        index_double <= early_angle <<< 1;
      end
    end

    always_ff @(posedge clk) begin
      if (reload) begin
        next_step0 <= early_vertical ? early_angle : early_triple;
        next_step1 <= early_vertical ? early_angle <<< 1 : early_angle <<< 2;
      end else begin
        next_step0 <= after_step0;
        next_step1 <= after_step1;
      end
    end
  end else begin : g_no_step
    assign index_angle = '0;
    assign index_double = '0;
    assign next_step0 = '0;
    assign next_step1 = '0;
  end

  // index of the window on the broadcast
  index_t     index_next;
  index_t     current_index;
  logic [79:0] coarse_select;

  assign index_next = reload ? first_index
                    : window_index(next_step0, next_step1, next_term, index_angle[11], index_vertical);

  always_ff @(posedge clk) begin
    current_index <= index_next;
  end

  // each bit of the coarse window shifters has its own copy of the select
  for (genvar b = 0; b < 20; b++) begin : g_select
    logic [3:0] select_copy;

    (* keep *)
    always_ff @(posedge clk) begin
      select_copy <= index_next.start[6:3];
    end

    assign coarse_select[b*4 +: 4] = select_copy;
  end

  // rings, taken in cycles without a window
  logic [RING*10-1:0] local_cb;
  logic [RING*10-1:0] local_cr;

  // a lane without DM keeps only the groups that its predictors read
  for (genvar g = 0; g < (RING + 3) / 4; g++) begin : g_ring
    localparam int FIRST = 4*g;
    localparam int COUNT = (RING - FIRST < 4) ? RING - FIRST : 4;

    if (FIRST + COUNT > RING_LOW && FIRST <= RING_HIGH) begin : g_copy
      logic load_cb;
      logic load_cr;

      (* keep *)
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          load_cb <= 1'b1;
        end else begin
          load_cb <= !bc_valid;
        end
      end

      (* keep *)
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          load_cr <= 1'b1;
        end else begin
          load_cr <= !bc_valid;
        end
      end

      always_ff @(posedge clk) begin
        if (load_cb) begin
          local_cb[FIRST*10 +: COUNT*10] <= ring_cb[FIRST*10 +: COUNT*10];
        end
        if (load_cr) begin
          local_cr[FIRST*10 +: COUNT*10] <= ring_cr[FIRST*10 +: COUNT*10];
        end
      end
    end else begin : g_unused
      assign local_cb[FIRST*10 +: COUNT*10] = '0;
      assign local_cr[FIRST*10 +: COUNT*10] = '0;
    end
  end

  // pass parameters, taken on the first window
  logic              pass_start;
  logic              pass_enable;
  logic              pass_ahead;
  logic [1:0]        pass_kind;
  logic              pass_vertical;
  logic [1:0]        pass_log2w;
  logic [1:0]        pass_log2h;
  logic [2:0]        pass_scale;
  logic [9:0]        pass_below [2];
  logic [9:0]        pass_right [2];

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
      pass_ahead <= early_ahead;
      pass_vertical <= early_vertical;
      pass_log2w <= early_log2w;
      pass_log2h <= early_log2h;
      pass_scale <= 3'((early_log2h > early_log2w) ? early_log2h : early_log2w) + 3'd2;
      case (early_log2h)
        2'd0: pass_below <= '{local_cb[59*10 +: 10], local_cr[59*10 +: 10]};
        2'd1: pass_below <= '{local_cb[55*10 +: 10], local_cr[55*10 +: 10]};
        2'd2: pass_below <= '{local_cb[47*10 +: 10], local_cr[47*10 +: 10]};
        default: pass_below <= '{local_cb[31*10 +: 10], local_cr[31*10 +: 10]};
      endcase
      case (early_log2w)
        2'd0: pass_right <= '{local_cb[69*10 +: 10], local_cr[69*10 +: 10]};
        2'd1: pass_right <= '{local_cb[73*10 +: 10], local_cr[73*10 +: 10]};
        2'd2: pass_right <= '{local_cb[81*10 +: 10], local_cr[81*10 +: 10]};
        default: pass_right <= '{local_cb[97*10 +: 10], local_cr[97*10 +: 10]};
      endcase
    end
  end

  // stage a: coarse window, entry positions
  logic        now_enable;
  logic        now_ahead;
  logic [109:0] coarse_cb;
  logic [109:0] coarse_cr;

  assign now_enable = bc_first ? early_enable : pass_enable;
  assign now_ahead = bc_first ? early_ahead : pass_ahead;

  cmd_lane_window u_window_cb (
    .ring    (local_cb),
    .select  (coarse_select[39:0]),
    .entries (coarse_cb)
  );

  cmd_lane_window u_window_cr (
    .ring    (local_cr),
    .select  (coarse_select[79:40]),
    .entries (coarse_cr)
  );

  // entry n interpolates between positions near and far of the coarse window
  logic [3:0] near_position [4];
  logic [3:0] far_position [4];

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      logic       offset;
      logic [1:0] lead;
      logic [1:0] entry;
      if (index_vertical) begin
        offset = (n / 2 == 0) ? current_index.lines.offset0 : current_index.lines.offset1;
        lead = 2'(n % 2) + 2'(offset);
        entry = lead;
      end else begin
        offset = (n % 2 == 0) ? current_index.lines.offset0 : current_index.lines.offset1;
        lead = 2'(n / 2) + 2'(offset);
        entry = 2'd3 - lead;
      end
      near_position[n] = 4'(current_index.start[2:0]) + 4'(entry);
      far_position[n] = index_vertical ? near_position[n] + 4'd1 : near_position[n] - 4'd1;
    end
  end

  logic        a_valid;
  logic        a_start;
  logic        a_first;
  logic        a_last;
  logic        a_ahead;
  logic [4:0]  a_x;
  logic [4:0]  a_y;
  logic [39:0] a_orig_cb;
  logic [39:0] a_orig_cr;
  logic [9:0]  a_coarse [2][11];
  logic [3:0]  a_near [4];
  logic [3:0]  a_far [4];
  logic [4:0]  a_fraction0;
  logic [4:0]  a_fraction1;

  // kept apart from the copies of the cross-component rows
  (* keep *)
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
    if (bc_valid) begin
      a_first <= bc_first;
      a_last <= bc_last;
      a_ahead <= now_ahead;
      a_x <= bc_x;
      a_y <= bc_y;
      a_orig_cb <= bc_cb;
      a_orig_cr <= bc_cr;
      for (int k = 0; k < 11; k++) begin
        a_coarse[0][k] <= coarse_cb[k*10 +: 10];
        a_coarse[1][k] <= coarse_cr[k*10 +: 10];
      end
      a_near <= near_position;
      a_far <= far_position;
      a_fraction0 <= current_index.lines.fraction0;
      a_fraction1 <= current_index.lines.fraction1;
    end
  end

  // stage b: entries and weights
  // without an angle the far entry of a window has weight 0
  // bilinear takes the left entries R[-(y + 1)] and R[-(y + 2)] for its
  // horizontal part and the corner entries for the far ends
  logic       bilinear;
  logic [9:0] side [2][2];
  logic [9:0] near [2][4];
  logic [9:0] far [2][4];
  logic [4:0] weight [4];

  assign bilinear = USE_BILINEAR && pass_kind == KIND_BILINEAR;

  // each entry of each plane has its own copy of the bilinear select for
  // its near and far operands
  logic [7:0] bilinear_copy;

  if (USE_BILINEAR) begin : g_bilinear_copy
    for (genvar c = 0; c < 8; c++) begin : g_copy
      logic copy;

      (* keep *)
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          copy <= 1'b0;
        end else if (pass_start) begin
          copy <= early_kind == KIND_BILINEAR;
        end
      end

      assign bilinear_copy[c] = copy;
    end
  end else begin : g_no_bilinear_copy
    assign bilinear_copy = '0;
  end

  // each left entry of each plane has its own one-hot copy of the window row
  // the reset keeps synthesis from merging the copies
  for (genvar p = 0; p < 2; p++) begin : g_side
    // verilator lint_off UNUSEDSIGNAL
    logic [RING*10-1:0] ring;
    // verilator lint_on UNUSEDSIGNAL

    assign ring = (p == 0) ? local_cb : local_cr;

    for (genvar e = 0; e < 2; e++) begin : g_entry
      if (USE_BILINEAR) begin : g_row
        logic [15:0] row;

        (* keep *)
        always_ff @(posedge clk) begin
          if (!rst_n) begin
            row <= 16'd1;
          end else if (bc_valid) begin
            row <= 16'd1 << bc_y[4:1];
          end
        end

        always_comb begin
          side[p][e] = 10'd0;
          for (int k = 0; k < 16; k++) begin
            side[p][e] = side[p][e] | ({10{row[k]}} & ring[(63 - 2*k - e)*10 +: 10]);
          end
        end
      end else begin : g_no_row
        assign side[p][e] = 10'd0;
      end
    end
  end

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      for (int p = 0; p < 2; p++) begin
        near[p][n] = (bilinear_copy[p*4 + n] && n >= 2) ? side[p][n - 2] : a_coarse[p][a_near[n]];
        if (bilinear_copy[p*4 + n]) begin
          far[p][n] = (n < 2) ? pass_below[p] : pass_right[p];
        end else if (USE_ANGLE) begin
          far[p][n] = a_coarse[p][a_far[n]];
        end else begin
          far[p][n] = near[p][n];
        end
      end
      if (bilinear) begin
        weight[n] = (n < 2) ? a_y + 5'd1 : a_x + 5'd1;
      end else if (pass_vertical) begin
        weight[n] = (n / 2 == 0) ? a_fraction0 : a_fraction1;
      end else begin
        weight[n] = (n % 2 == 0) ? a_fraction0 : a_fraction1;
      end
    end
  end

  logic        b_valid;
  logic        b_start;
  logic        b_first;
  logic        b_last;
  logic        b_ahead;
  logic [4:0]  b_x;
  logic [4:0]  b_y;
  logic [39:0] b_orig_cb;
  logic [39:0] b_orig_cr;
  logic [1:0]  b_kind;
  logic [2:0]  b_scale;
  logic [9:0]  b_near [2][4];
  logic [9:0]  b_far [2][4];
  // verilator lint_off UNUSEDSIGNAL
  logic [4:0]  b_weight [4];
  // verilator lint_on UNUSEDSIGNAL

  (* keep *)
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
      b_ahead <= a_ahead;
      b_x <= a_x;
      b_y <= a_y;
      b_orig_cb <= a_orig_cb;
      b_orig_cr <= a_orig_cr;
      b_kind <= pass_kind;
      b_scale <= pass_scale;
      b_near <= near;
      b_far <= far;
      b_weight <= weight;
    end
  end

  // stage c: interpolation operands
  // bilinear weights the vertical part by W and the horizontal part by H,
  // both divided by the smaller of the two
  logic [1:0] vertical_shift;
  logic [1:0] horizontal_shift;
  logic [3:0] operand_scale [2];
  logic [1:0] operand_shift [2];

  assign vertical_shift = (pass_log2w > pass_log2h) ? pass_log2w - pass_log2h : 2'd0;
  assign horizontal_shift = (pass_log2h > pass_log2w) ? pass_log2h - pass_log2w : 2'd0;

  always_ff @(posedge clk) begin
    if (a_start) begin
      if (bilinear) begin
        operand_scale <= '{4'(pass_log2h) + 4'd2 + 4'(vertical_shift), 4'(pass_log2w) + 4'd2 + 4'(horizontal_shift)};
        operand_shift <= '{vertical_shift, horizontal_shift};
      end else begin
        operand_scale <= '{4'd5, 4'd5};
        operand_shift <= '{2'd0, 2'd0};
      end
    end
  end

  logic [17:0]        base [2][4];
  logic signed [13:0] difference [2][4];

  for (genvar p = 0; p < 2; p++) begin : g_operand_plane
    for (genvar n = 0; n < 4; n++) begin : g_operand
      logic signed [10:0] step;

      assign base[p][n] = {8'd0, b_near[p][n]} << operand_scale[n / 2];
      assign step = $signed({1'b0, b_far[p][n]}) - $signed({1'b0, b_near[p][n]});
      assign difference[p][n] = 14'(step) <<< operand_shift[n / 2];
    end
  end

  logic               c_valid;
  logic               c_start;
  logic               c_first;
  logic               c_last;
  logic               c_ahead;
  logic [4:0]         c_x;
  logic [4:0]         c_y;
  logic [39:0]        c_orig_cb;
  logic [39:0]        c_orig_cr;
  logic [1:0]         c_kind;
  logic [2:0]         c_scale;
  logic [17:0]        c_base [2][4];
  logic signed [13:0] c_difference [2][4];

  (* keep *)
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
      c_ahead <= b_ahead;
      c_x <= b_x;
      c_y <= b_y;
      c_orig_cb <= b_orig_cb;
      c_orig_cr <= b_orig_cr;
      c_kind <= b_kind;
      c_scale <= b_scale;
      c_base <= base;
      c_difference <= difference;
    end
  end

  // stage d: interpolation products in two parts, both modulo 2^20
  logic [19:0] low [2][4];
  logic [19:0] high [2][4];

  // each plane has its own copy of the weights, which are zero in a lane
  // with neither DM nor BI
  for (genvar p = 0; p < 2; p++) begin : g_product_plane
    logic [19:0] weight_copy;

    if (USE_WEIGHT) begin : g_weight
      (* keep *)
      always_ff @(posedge clk) begin
        if (b_valid) begin
          weight_copy <= {b_weight[3], b_weight[2], b_weight[1], b_weight[0]};
        end
      end
    end else begin : g_no_weight
      assign weight_copy = '0;
    end

    for (genvar n = 0; n < 4; n++) begin : g_product
      logic [4:0]  c_weight;
      logic [19:0] step;

      assign c_weight = weight_copy[n*5 +: 5];
      assign step = 20'(c_difference[p][n]);
      assign low[p][n] = {2'b00, c_base[p][n]} + (c_weight[0] ? step : 20'd0) + (c_weight[1] ? step << 1 : 20'd0);
      assign high[p][n] = (c_weight[2] ? step << 2 : 20'd0) + (c_weight[3] ? step << 3 : 20'd0)
                        + (c_weight[4] ? step << 4 : 20'd0);
    end
  end

  logic               d_valid;
  logic               d_start;
  logic               d_first;
  logic               d_last;
  logic               d_ahead;
  logic [4:0]         d_x;
  logic [4:0]         d_y;
  logic [39:0]        d_orig_cb;
  logic [39:0]        d_orig_cr;
  logic [1:0]         d_kind;
  logic [2:0]         d_scale;
  logic [19:0]        d_low [2][4];
  logic [19:0]        d_high [2][4];
  logic signed [13:0] d_step [2][4];

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
      d_start <= 1'b0;
    end else begin
      d_valid <= c_valid;
      d_start <= c_start;
    end
  end

  always_ff @(posedge clk) begin
    if (c_valid) begin
      d_first <= c_first;
      d_last <= c_last;
      d_ahead <= c_ahead;
      d_x <= c_x;
      d_y <= c_y;
      d_orig_cb <= c_orig_cb;
      d_orig_cr <= c_orig_cr;
      d_kind <= c_kind;
      d_scale <= c_scale;
      d_low <= low;
      d_high <= high;
      d_step <= c_difference;
    end
  end

  // stage e: interpolation, shared by angular and bilinear prediction
  // the sum lies in 0 to 261888, so its 18 low bits are exact
  logic               e_valid;
  logic               e_start;
  logic               e_first;
  logic               e_last;
  logic               e_ahead;
  logic [4:0]         e_x;
  logic [4:0]         e_y;
  logic [39:0]        e_orig_cb;
  logic [39:0]        e_orig_cr;
  logic [1:0]         e_kind;
  logic [2:0]         e_scale;
  logic [7:0]         e_round;
  logic [17:0]        e_blend [2][4];
  logic signed [13:0] e_step [2][4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e_valid <= 1'b0;
      e_start <= 1'b0;
    end else begin
      e_valid <= d_valid;
      e_start <= d_start;
    end
  end

  always_ff @(posedge clk) begin
    if (d_valid) begin
      e_first <= d_first;
      e_last <= d_last;
      e_ahead <= d_ahead;
      e_x <= d_x;
      e_y <= d_y;
      e_orig_cb <= d_orig_cb;
      e_orig_cr <= d_orig_cr;
      e_kind <= d_kind;
      e_scale <= d_scale;
      e_round <= 8'd1 << d_scale;
      e_step <= d_step;
      for (int p = 0; p < 2; p++) begin
        for (int n = 0; n < 4; n++) begin
          e_blend[p][n] <= 18'(d_low[p][n] + d_high[p][n]);
        end
      end
    end
  end

  // stage f: angular rounding, bilinear sums in two parts
  // bilinear adds the vertical part of column C and the horizontal part of
  // row R, with the following row or column one step further
  logic [9:0]  angular [2][4];
  logic [19:0] bilinear_near [2][4];
  logic [19:0] bilinear_step [2][4];

  for (genvar p = 0; p < 2; p++) begin : g_sum_plane
    for (genvar n = 0; n < 4; n++) begin : g_sum
      localparam int C = n % 2;
      localparam int R = n / 2;

      assign angular[p][n] = 10'((e_blend[p][n] + 18'd16) >> 5);
      assign bilinear_near[p][n] = 20'(e_blend[p][C]) + 20'(e_blend[p][2 + R]) + 20'(e_round);
      assign bilinear_step[p][n] = ((R == 1) ? 20'(e_step[p][C]) : 20'd0) + ((C == 1) ? 20'(e_step[p][2 + R]) : 20'd0);
    end
  end

  logic        f_valid;
  logic        f_start;
  logic        f_first;
  logic        f_last;
  logic        f_ahead;
  logic [4:0]  f_x;
  logic [4:0]  f_y;
  logic [39:0] f_orig_cb;
  logic [39:0] f_orig_cr;
  logic [1:0]  f_kind;
  logic [2:0]  f_shift;
  logic [9:0]  f_angular [2][4];
  logic [19:0] f_near [2][4];
  logic [19:0] f_step [2][4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f_valid <= 1'b0;
      f_start <= 1'b0;
    end else begin
      f_valid <= e_valid;
      f_start <= e_start;
    end
  end

  always_ff @(posedge clk) begin
    if (e_valid) begin
      f_first <= e_first;
      f_last <= e_last;
      f_ahead <= e_ahead;
      f_x <= e_x;
      f_y <= e_y;
      f_orig_cb <= e_orig_cb;
      f_orig_cr <= e_orig_cr;
      f_kind <= e_kind;
      f_shift <= e_scale + 3'd1;
      f_angular <= angular;
      f_near <= bilinear_near;
      f_step <= bilinear_step;
    end
  end

  // dc value, from the rings and the unit's shape
  logic [9:0] dc_value [2];

  if (USE_DC) begin : g_dc_unit
    cmd_lane_dc u_dc (
      .clk      (clk),
      .rst_n    (rst_n),
      .ring_cb  (local_cb),
      .ring_cr  (local_cr),
      .log2w    (in_log2w),
      .log2h    (in_log2h),
      .value_cb (dc_value[0]),
      .value_cr (dc_value[1])
    );
  end else begin : g_no_dc_unit
    assign dc_value = '{10'd0, 10'd0};
  end

  // cross-component prediction
  logic [39:0] cross_pred [2];

  if (USE_CROSS) begin : g_cross
    logic [109:0] in_model;
    logic [159:0] luma;

    always_ff @(posedge clk) begin
      in_model <= model;
    end

    for (genvar r = 0; r < 4; r++) begin : g_luma
      assign luma[r*40 +: 40] = bc_luma[(r*5 + 1)*10 +: 40];
    end

    // copies of the stage valids for the rows of the cross-component path
    logic [3:0] row_a_valid;
    logic [7:0] row_b_valid;
    logic [7:0] row_c_valid;
    logic [7:0] row_d_valid;
    logic [3:0] row_e_valid;

    for (genvar i = 0; i < 8; i++) begin : g_row_valid
      if (i < 4) begin : g_a
        (* keep *)
        always_ff @(posedge clk) begin
          if (!rst_n) begin
            row_a_valid[i] <= 1'b0;
          end else begin
            row_a_valid[i] <= bc_valid && now_enable;
          end
        end
      end

      (* keep *)
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          row_b_valid[i] <= 1'b0;
        end else begin
          row_b_valid[i] <= row_a_valid[i % 4];
        end
      end

      (* keep *)
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          row_c_valid[i] <= 1'b0;
        end else begin
          row_c_valid[i] <= row_b_valid[i];
        end
      end

      (* keep *)
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          row_d_valid[i] <= 1'b0;
        end else begin
          row_d_valid[i] <= row_c_valid[i];
        end
      end

      if (i < 4) begin : g_e
        (* keep *)
        always_ff @(posedge clk) begin
          if (!rst_n) begin
            row_e_valid[i] <= 1'b0;
          end else begin
            row_e_valid[i] <= row_d_valid[2*i];
          end
        end
      end
    end

    cmd_lane_cross u_cross (
      .clk          (clk),
      .start        (pass_start),
      .model        (in_model),
      .sample_valid (bc_valid),
      .luma         (luma),
      .a_valid      (row_a_valid),
      .b_start      (b_start),
      .b_valid      (row_b_valid),
      .c_start      (c_start),
      .c_valid      (row_c_valid),
      .d_valid      (row_d_valid),
      .e_valid      (row_e_valid),
      .pair_edge    (e_x == 5'd0),
      .pair_row     (e_y[1]),
      .f_valid      (f_valid),
      .pred_cb      (cross_pred[0]),
      .pred_cr      (cross_pred[1])
    );
  end else begin : g_no_cross
    assign cross_pred = '{40'd0, 40'd0};
  end

  // stage g: bilinear value
  logic        g_valid;
  logic        g_first;
  logic        g_last;
  logic        g_ahead;
  logic [4:0]  g_x;
  logic [4:0]  g_y;
  logic [39:0] g_orig_cb;
  logic [39:0] g_orig_cr;
  logic [9:0]  g_angular [2][4];
  logic [9:0]  g_bilinear [2][4];
  logic [9:0]  g_dc [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      g_valid <= 1'b0;
    end else begin
      g_valid <= f_valid;
    end
  end

  // the value stands eight cycles after the rings are copied, which is no
  // later than the pass's first window reaching stage f
  always_ff @(posedge clk) begin
    if (f_start) begin
      g_dc <= dc_value;
    end
  end

  always_ff @(posedge clk) begin
    if (f_valid) begin
      g_first <= f_first;
      g_last <= f_last;
      g_ahead <= f_ahead;
      g_x <= f_x;
      g_y <= f_y;
      g_orig_cb <= f_orig_cb;
      g_orig_cr <= f_orig_cr;
      g_angular <= f_angular;
      for (int p = 0; p < 2; p++) begin
        for (int n = 0; n < 4; n++) begin
          g_bilinear[p][n] <= 10'((f_near[p][n] + f_step[p][n]) >> f_shift);
        end
      end
    end
  end

  // final prediction, each plane with its own copy of the kind
  // kinds the lane never predicts fall back to the angular value
  logic [9:0] predicted [2][4];

  for (genvar p = 0; p < 2; p++) begin : g_predict_plane
    logic [1:0] select;

    (* keep *)
    always_ff @(posedge clk) begin
      if (f_valid) begin
        select <= f_kind;
      end
    end

    for (genvar n = 0; n < 4; n++) begin : g_predict
      always_comb begin
        case (select)
          KIND_DC:       predicted[p][n] = USE_DC ? g_dc[p] : g_angular[p][n];
          KIND_ANGULAR:  predicted[p][n] = g_angular[p][n];
          KIND_BILINEAR: predicted[p][n] = USE_BILINEAR ? g_bilinear[p][n] : g_angular[p][n];
          default:       predicted[p][n] = USE_CROSS ? cross_pred[p][n*10 +: 10] : g_angular[p][n];
        endcase
      end
    end
  end

  // feed output
  logic window_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
      fd_valid <= 1'b0;
    end else begin
      window_valid <= g_valid;
      fd_valid <= g_valid && !g_ahead;
    end
  end

  always_ff @(posedge clk) begin
    if (g_valid) begin
      fd_first <= g_first;
      fd_last <= g_last;
      fd_x <= g_x;
      fd_y <= g_y;
      fd_orig_cb <= g_orig_cb;
      fd_orig_cr <= g_orig_cr;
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
    .window_valid (window_valid),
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
