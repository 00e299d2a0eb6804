module cmd_model
  import cmd_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               model_start,
  input  logic [31:0]        model_desc,
  input  logic [RING*10-1:0] ring_cb,
  input  logic [RING*10-1:0] ring_cr,
  input  logic [RING*10-1:0] ring_t,
  output logic               model_done,
  output logic [6*110-1:0]   models
);

  localparam logic [1:0] TEMPLATE_FULL = 2'd0;
  localparam logic [1:0] TEMPLATE_LEFT = 2'd1;

  typedef struct packed {
    logic [9:0] t;
    logic [9:0] cb;
    logic [9:0] cr;
  } point_t;

  typedef struct packed {
    logic [9:0] tmin;
    logic [9:0] tmax;
    logic [9:0] cmin;
    logic [9:0] cmax;
  } span_t;

  // sequence, one template every two cycles
  logic       avail_left;
  logic       avail_above;
  // verilator lint_off UNUSEDSIGNAL
  desc_t      start_desc;
  // verilator lint_on UNUSEDSIGNAL
  logic       busy;
  logic [3:0] step;

  assign start_desc = desc_t'(model_desc);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
    end else if (model_start) begin
      busy <= 1'b1;
      step <= 4'd1;
    end else if (busy) begin
      step <= step + 4'd1;
      if (step == 4'd14) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (model_start) begin
      avail_left <= start_desc.avail_left;
      avail_above <= start_desc.avail_above;
    end
  end

  // template points, listed from the last
  logic       select_go;
  logic [1:0] select_template;
  point_t [3:0] chosen;
  logic       chosen_usable;

  assign select_go = busy && step[0] && step <= 4'd5;
  assign select_template = 2'(step >> 1);

  always_comb begin
    case (select_template)
      TEMPLATE_FULL: chosen_usable = avail_left || avail_above;
      TEMPLATE_LEFT: chosen_usable = avail_left;
      default: chosen_usable = avail_above;
    endcase
  end

  // each field of the points has its own copy of the shape, so that the
  // tap selects drive ten bits each; the resets keep the copies apart
  for (genvar f = 0; f < 3; f++) begin : g_field
    logic [1:0] field_log2w;
    logic [1:0] field_log2h;
    logic       field_left;
    logic       field_above;
    logic [9:0] width_tap [5];
    logic [9:0] height_tap [5];
    logic [9:0] first_left;
    logic [9:0] first_above;
    logic [9:0] field_chosen [4];
    // verilator lint_off UNUSEDSIGNAL
    logic [RING*10-1:0] ring_field;
    // verilator lint_on UNUSEDSIGNAL

    // fields of point_t from the highest: t, cb, cr
    assign ring_field = (f == 0) ? ring_t : (f == 1) ? ring_cb : ring_cr;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        field_log2w <= 2'd0;
      end else if (model_start) begin
        field_log2w <= start_desc.log2w;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        field_log2h <= 2'd0;
      end else if (model_start) begin
        field_log2h <= start_desc.log2h;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        field_left <= 1'b0;
      end else if (model_start) begin
        field_left <= start_desc.avail_left;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        field_above <= 1'b0;
      end else if (model_start) begin
        field_above <= start_desc.avail_above;
      end
    end

    // taps at a quarter, a half, three quarters, one and one and a half sides
    always_comb begin
      case (field_log2w)
        2'd0: width_tap = '{ring_field[(64 + 2)*10 +: 10], ring_field[(64 + 3)*10 +: 10], ring_field[(64 + 4)*10 +: 10], ring_field[(64 + 5)*10 +: 10], ring_field[(64 + 7)*10 +: 10]};
        2'd1: width_tap = '{ring_field[(64 + 3)*10 +: 10], ring_field[(64 + 5)*10 +: 10], ring_field[(64 + 7)*10 +: 10], ring_field[(64 + 9)*10 +: 10], ring_field[(64 + 13)*10 +: 10]};
        2'd2: width_tap = '{ring_field[(64 + 5)*10 +: 10], ring_field[(64 + 9)*10 +: 10], ring_field[(64 + 13)*10 +: 10], ring_field[(64 + 17)*10 +: 10], ring_field[(64 + 25)*10 +: 10]};
        default: width_tap = '{ring_field[(64 + 9)*10 +: 10], ring_field[(64 + 17)*10 +: 10], ring_field[(64 + 25)*10 +: 10], ring_field[(64 + 33)*10 +: 10], ring_field[(64 + 49)*10 +: 10]};
      endcase
      case (field_log2h)
        2'd0: height_tap = '{ring_field[(64 - 2)*10 +: 10], ring_field[(64 - 3)*10 +: 10], ring_field[(64 - 4)*10 +: 10], ring_field[(64 - 5)*10 +: 10], ring_field[(64 - 7)*10 +: 10]};
        2'd1: height_tap = '{ring_field[(64 - 3)*10 +: 10], ring_field[(64 - 5)*10 +: 10], ring_field[(64 - 7)*10 +: 10], ring_field[(64 - 9)*10 +: 10], ring_field[(64 - 13)*10 +: 10]};
        2'd2: height_tap = '{ring_field[(64 - 5)*10 +: 10], ring_field[(64 - 9)*10 +: 10], ring_field[(64 - 13)*10 +: 10], ring_field[(64 - 17)*10 +: 10], ring_field[(64 - 25)*10 +: 10]};
        default: height_tap = '{ring_field[(64 - 9)*10 +: 10], ring_field[(64 - 17)*10 +: 10], ring_field[(64 - 25)*10 +: 10], ring_field[(64 - 33)*10 +: 10], ring_field[(64 - 49)*10 +: 10]};
      endcase
    end

    assign first_left = ring_field[(64 - 1)*10 +: 10];
    assign first_above = ring_field[(64 + 1)*10 +: 10];

    always_comb begin
      case (select_template)
        TEMPLATE_FULL: begin
          if (field_left && field_above) begin
            field_chosen = '{height_tap[1], first_left, width_tap[1], first_above};
          end else if (field_above) begin
            field_chosen = '{width_tap[2], width_tap[1], width_tap[0], first_above};
          end else begin
            field_chosen = '{height_tap[2], height_tap[1], height_tap[0], first_left};
          end
        end
        TEMPLATE_LEFT: field_chosen = '{height_tap[4], height_tap[3], height_tap[1], first_left};
        default: field_chosen = '{width_tap[4], width_tap[3], width_tap[1], first_above};
      endcase
    end

    for (genvar k = 0; k < 4; k++) begin : g_point
      assign chosen[k][(2 - f)*10 +: 10] = field_chosen[3 - k];
    end
  end

  logic       points_valid;
  logic [1:0] points_template;
  logic       points_usable;
  point_t [3:0] points;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      points_valid <= 1'b0;
    end else begin
      points_valid <= select_go && !model_start;
    end
  end

  always_ff @(posedge clk) begin
    if (select_go) begin
      points_template <= select_template;
      points_usable <= chosen_usable;
      points <= chosen;
    end
  end

  // stable sort by rank, equal values keep the table order
  logic [1:0] rank [4];
  point_t [3:0] ranked;
  logic [11:0] point_sum;

  // one comparator for each pair, read from both sides
  logic [3:0] not_above [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        not_above[i][j] = 1'b0;
      end
    end
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < i; j++) begin
        not_above[i][j] = points[j].t <= points[i].t;
      end
    end
    for (int i = 0; i < 4; i++) begin
      rank[i] = 2'd0;
      for (int j = 0; j < 4; j++) begin
        if (j < i && not_above[i][j]) begin
          rank[i] = rank[i] + 2'd1;
        end
        if (j > i && !not_above[j][i]) begin
          rank[i] = rank[i] + 2'd1;
        end
      end
    end
    ranked = points;
    for (int r = 0; r < 4; r++) begin
      for (int i = 0; i < 4; i++) begin
        if (rank[i] == 2'(r)) begin
          ranked[r] = points[i];
        end
      end
    end
    point_sum = 12'(points[0].t) + 12'(points[1].t) + 12'(points[2].t) + 12'(points[3].t) + 12'd2;
  end

  logic       sorted_valid;
  logic [1:0] sorted_template;
  logic       sorted_usable;
  point_t [3:0] sorted;
  logic [9:0] threshold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sorted_valid <= 1'b0;
    end else begin
      sorted_valid <= points_valid && !model_start;
    end
  end

  always_ff @(posedge clk) begin
    if (points_valid) begin
      sorted_template <= points_template;
      sorted_usable <= points_usable;
      sorted <= ranked;
      threshold <= 10'(point_sum >> 2);
    end
  end

  // split of the sorted points at the threshold, a cycle after the sort
  // the sort registers hold each template for two cycles, so the spans read them
  // there; each plane has its own copy of the count, kept apart by its reset
  logic       split_valid;
  logic [2:0] sorted_count;
  logic [2:0] lower_count [2];

  always_comb begin
    sorted_count = 3'd0;
    for (int i = 0; i < 4; i++) begin
      if (sorted[i].t <= threshold) begin
        sorted_count = sorted_count + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      split_valid <= 1'b0;
    end else begin
      split_valid <= sorted_valid && !model_start;
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_count
    logic [2:0] count;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= 3'd0;
      end else if (sorted_valid) begin
        count <= sorted_count;
      end
    end

    assign lower_count[p] = count;
  end

  // spans of the single model and of both groups, per plane
  point_t     lower_high [2];
  point_t     upper_low [2];
  span_t      span [3][2];
  logic [9:0] average_low [3];
  logic [9:0] average_high [3];

  always_comb begin
    for (int f = 0; f < 3; f++) begin
      average_low[f] = 10'((11'(sorted[0][f*10 +: 10]) + 11'(sorted[1][f*10 +: 10]) + 11'd1) >> 1);
      average_high[f] = 10'((11'(sorted[2][f*10 +: 10]) + 11'(sorted[3][f*10 +: 10]) + 11'd1) >> 1);
    end

    // fields of point_t from the lowest: cr, cb, t
    for (int p = 0; p < 2; p++) begin
      case (lower_count[p])
        3'd1: {lower_high[p], upper_low[p]} = {sorted[0], sorted[1]};
        3'd2: {lower_high[p], upper_low[p]} = {sorted[1], sorted[2]};
        default: {lower_high[p], upper_low[p]} = {sorted[2], sorted[3]};
      endcase
      if (lower_count[p] == 3'd4) begin
        lower_high[p] = sorted[3];
      end
      span[0][p] = '{average_low[2], average_high[2], average_low[1 - p], average_high[1 - p]};
      span[1][p] = '{sorted[0].t, lower_high[p].t, sorted[0][(1 - p)*10 +: 10], lower_high[p][(1 - p)*10 +: 10]};
      if (lower_count[p] == 3'd4) begin
        span[2][p] = span[0][p];
      end else begin
        span[2][p] = '{upper_low[p].t, sorted[3].t, upper_low[p][(1 - p)*10 +: 10], sorted[3][(1 - p)*10 +: 10]};
      end
      if (!sorted_usable) begin
        for (int s = 0; s < 3; s++) begin
          span[s][p] = '{10'd0, 10'd0, 10'd512, 10'd512};
        end
      end
    end
  end

  // each unit takes its cb span straight from the span logic and its cr
  // span a cycle later from a register, so that no plane select sits
  // between the span registers and the units
  logic       spans_loaded;
  logic [1:0] spans_template;
  span_t      spans_cr [3];
  span_t      issue_span [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spans_loaded <= 1'b0;
    end else begin
      spans_loaded <= split_valid && !model_start;
    end
  end

  always_ff @(posedge clk) begin
    if (split_valid) begin
      spans_template <= sorted_template;
      for (int u = 0; u < 3; u++) begin
        spans_cr[u] <= span[u][1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int u = 0; u < 3; u++) begin
      if (split_valid) begin
        issue_span[u] <= span[u][0];
      end else if (spans_loaded) begin
        issue_span[u] <= spans_cr[u];
      end
    end
  end

  // parameter units, cb in the first cycle and cr in the second
  logic       unit_issue;
  logic [1:0] unit_template;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unit_issue <= 1'b0;
    end else begin
      unit_issue <= spans_loaded && !model_start;
    end
  end

  always_ff @(posedge clk) begin
    if (spans_loaded) begin
      unit_template <= spans_template;
    end
  end

  logic       issue_valid;
  logic [1:0] issue_template;
  lm_t        derived [3];
  logic       derived_valid [3];
  logic       derived_plane [3];
  logic [1:0] derived_template [3];

  assign issue_valid = spans_loaded || unit_issue;
  assign issue_template = unit_issue ? unit_template : spans_template;

  // each unit has its own copy of the plane select
  for (genvar s = 0; s < 3; s++) begin : g_unit
    logic issue_plane;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        issue_plane <= 1'b0;
      end else begin
        issue_plane <= spans_loaded && !model_start;
      end
    end

    cmd_model_parameters u_parameters (
      .clk            (clk),
      .rst_n          (rst_n),
      .start          (issue_valid && !model_start),
      .tag            ({issue_template, issue_plane}),
      .span           (issue_span[s]),
      .done           (derived_valid[s]),
      .done_tag       ({derived_template[s], derived_plane[s]}),
      .lm             (derived[s])
    );
  end

  // model store
  model_t store [6];

  always_ff @(posedge clk) begin
    if (sorted_valid) begin
      store[{1'b0, sorted_template}].thr <= 10'd1023;
      store[3'd3 + 3'(sorted_template)].thr <= sorted_usable ? threshold : 10'd1023;
    end
    if (derived_valid[0]) begin
      if (derived_plane[0]) begin
        store[{1'b0, derived_template[0]}].cr0 <= derived[0];
        store[{1'b0, derived_template[0]}].cr1 <= derived[0];
      end else begin
        store[{1'b0, derived_template[0]}].cb0 <= derived[0];
        store[{1'b0, derived_template[0]}].cb1 <= derived[0];
      end
    end
    if (derived_valid[1]) begin
      if (derived_plane[1]) begin
        store[3'd3 + 3'(derived_template[1])].cr0 <= derived[1];
      end else begin
        store[3'd3 + 3'(derived_template[1])].cb0 <= derived[1];
      end
    end
    if (derived_valid[2]) begin
      if (derived_plane[2]) begin
        store[3'd3 + 3'(derived_template[2])].cr1 <= derived[2];
      end else begin
        store[3'd3 + 3'(derived_template[2])].cb1 <= derived[2];
      end
    end
  end

  for (genvar c = 0; c < 6; c++) begin : g_models
    assign models[c*110 +: 110] = store[c];
  end

  // the top template's cr models are written in step 14; a restart leaves
  // earlier results in flight, which the new run overwrites
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      model_done <= 1'b0;
    end else begin
      model_done <= busy && step == 4'd14 && !model_start;
    end
  end

endmodule
