module cmd_lane_satd (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        window_valid,
  input  logic        window_first,
  input  logic        window_last,
  input  logic [1:0]  window_index,
  input  logic [39:0] pred_cb,
  input  logic [39:0] pred_cr,
  input  logic [39:0] orig_cb,
  input  logic [39:0] orig_cr,
  output logic        satd_valid,
  output logic [23:0] satd
);

  // row sums and differences of the residual
  logic signed [11:0] row_sum [2][2];
  logic signed [11:0] row_difference [2][2];
  logic              rows_valid;
  logic              rows_first;
  logic              rows_last;
  logic [1:0]        rows_index;
  logic signed [11:0] rows_sum [2][2];
  logic signed [11:0] rows_difference [2][2];

  for (genvar r = 0; r < 2; r++) begin : g_row
    logic signed [11:0] orig [2][2];
    logic signed [11:0] pred [2][2];

    for (genvar i = 0; i < 2; i++) begin : g_sample
      assign orig[0][i] = 12'(orig_cb[(2*r + i)*10 +: 10]);
      assign orig[1][i] = 12'(orig_cr[(2*r + i)*10 +: 10]);
      assign pred[0][i] = 12'(pred_cb[(2*r + i)*10 +: 10]);
      assign pred[1][i] = 12'(pred_cr[(2*r + i)*10 +: 10]);
    end

    for (genvar p = 0; p < 2; p++) begin : g_plane
      assign row_sum[p][r] = orig[p][0] + orig[p][1] - pred[p][0] - pred[p][1];
      assign row_difference[p][r] = orig[p][0] - orig[p][1] - pred[p][0] + pred[p][1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_valid <= 1'b0;
    end else begin
      rows_valid <= window_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (window_valid) begin
      rows_first <= window_first;
      rows_last <= window_last;
      rows_index <= window_index;
      rows_sum <= row_sum;
      rows_difference <= row_difference;
    end
  end

  // 2x2 hadamard of the window
  logic signed [12:0] window_coef [2][4];

  for (genvar p = 0; p < 2; p++) begin : g_window
    assign window_coef[p][0] = 13'(rows_sum[p][0]) + 13'(rows_sum[p][1]);
    assign window_coef[p][1] = 13'(rows_difference[p][0]) + 13'(rows_difference[p][1]);
    assign window_coef[p][2] = 13'(rows_sum[p][0]) - 13'(rows_sum[p][1]);
    assign window_coef[p][3] = 13'(rows_difference[p][0]) - 13'(rows_difference[p][1]);
  end

  logic              coef_valid;
  logic              coef_first;
  logic              coef_last;
  logic [1:0]        coef_index;
  logic signed [12:0] coef [2][4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_valid <= 1'b0;
    end else begin
      coef_valid <= rows_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rows_valid) begin
      coef_first <= rows_first;
      coef_last <= rows_last;
      coef_index <= rows_index;
      coef <= window_coef;
    end
  end

  // block store
  // coefficient c of the four windows is combined 3 + c cycles after the
  // block's first window, so window 0's coefficients 2 and 3 and window 1's
  // coefficient 3 are copied once before the next block overwrites them
  logic signed [12:0] hold [2][4][4];
  logic signed [12:0] late [2][3];
  logic [2:0]         group_pending;
  logic               group_issue;
  logic               block_first;
  logic               group_first;
  logic               group_last;

  assign group_issue = coef_valid && coef_index == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_pending <= '0;
    end else begin
      group_pending <= {group_pending[1:0], group_issue};
    end
  end

  always_ff @(posedge clk) begin
    if (coef_valid) begin
      hold[0][coef_index] <= coef[0];
      hold[1][coef_index] <= coef[1];
    end
    if (coef_valid && coef_index == 2'd0) begin
      block_first <= coef_first;
    end
    if (group_issue) begin
      group_first <= block_first;
      group_last <= coef_last;
    end
    if (group_pending[0]) begin
      late[0][0] <= hold[0][0][2];
      late[0][1] <= hold[0][0][3];
      late[1][0] <= hold[1][0][2];
      late[1][1] <= hold[1][0][3];
    end
    if (group_pending[1]) begin
      late[0][2] <= hold[0][1][3];
      late[1][2] <= hold[1][1][3];
    end
  end

  // outer 2x2 hadamard across the windows, one coefficient a cycle, with
  // its operands registered
  logic               group_valid;
  logic [1:0]         group_index;
  logic signed [12:0] selected [2][4];
  logic signed [14:0] group_coef [2][4];
  logic [13:0]        group_magnitude [2][4];
  logic [3:0]         group_negative [2];

  assign group_valid = group_issue || (|group_pending);

  always_comb begin
    if (group_pending[0]) begin
      group_index = 2'd1;
    end else if (group_pending[1]) begin
      group_index = 2'd2;
    end else if (group_pending[2]) begin
      group_index = 2'd3;
    end else begin
      group_index = 2'd0;
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_select
    always_comb begin
      case (group_index)
        2'd0: selected[p] = '{hold[p][0][0], hold[p][1][0], hold[p][2][0], coef[p][0]};
        2'd1: selected[p] = '{hold[p][0][1], hold[p][1][1], hold[p][2][1], hold[p][3][1]};
        2'd2: selected[p] = '{late[p][0], hold[p][1][2], hold[p][2][2], hold[p][3][2]};
        default: selected[p] = '{late[p][1], late[p][2], hold[p][2][3], hold[p][3][3]};
      endcase
    end
  end

  logic               operand_valid;
  logic [1:0]         operand_index;
  logic               operand_first;
  logic               operand_last;
  logic signed [12:0] operand [2][4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= group_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (group_valid) begin
      operand_index <= group_index;
      operand_first <= group_issue ? block_first : group_first;
      operand_last <= group_issue ? coef_last : group_last;
      operand <= selected;
    end
  end

  // outer butterflies
  logic               pair_valid;
  logic [1:0]         pair_index;
  logic               pair_first;
  logic               pair_last;
  logic signed [13:0] pair_sum [2][2];
  logic signed [13:0] pair_difference [2][2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (operand_valid) begin
      pair_index <= operand_index;
      pair_first <= operand_first;
      pair_last <= operand_last;
      for (int p = 0; p < 2; p++) begin
        for (int r = 0; r < 2; r++) begin
          pair_sum[p][r] <= 14'(operand[p][2*r]) + 14'(operand[p][2*r + 1]);
          pair_difference[p][r] <= 14'(operand[p][2*r]) - 14'(operand[p][2*r + 1]);
        end
      end
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_group
    assign group_coef[p][0] = 15'(pair_sum[p][0]) + 15'(pair_sum[p][1]);
    assign group_coef[p][1] = 15'(pair_difference[p][0]) + 15'(pair_difference[p][1]);
    assign group_coef[p][2] = 15'(pair_sum[p][0]) - 15'(pair_sum[p][1]);
    assign group_coef[p][3] = 15'(pair_difference[p][0]) - 15'(pair_difference[p][1]);

    // ones' complement here, the missing ones are added with the group sum
    for (genvar n = 0; n < 4; n++) begin : g_magnitude
      assign group_magnitude[p][n] = group_coef[p][n][13:0] ^ {14{group_coef[p][n][14]}};
      assign group_negative[p][n] = group_coef[p][n][14];
    end
  end

  logic        magnitude_valid;
  logic [1:0]  magnitude_index;
  logic        magnitude_first;
  logic        magnitude_last;
  logic [13:0] magnitude [2][4];
  logic [3:0]  magnitude_negative [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
    end else begin
      magnitude_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      magnitude_index <= pair_index;
      magnitude_first <= pair_first;
      magnitude_last <= pair_last;
      magnitude <= group_magnitude;
      magnitude_negative <= group_negative;
    end
  end

  // group sums in two steps
  logic        half_valid;
  logic [1:0]  half_index;
  logic        half_first;
  logic        half_last;
  logic [14:0] half_sum [2][2];
  logic [2:0]  half_negative [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_valid <= 1'b0;
    end else begin
      half_valid <= magnitude_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (magnitude_valid) begin
      half_index <= magnitude_index;
      half_first <= magnitude_first;
      half_last <= magnitude_last;
      for (int p = 0; p < 2; p++) begin
        half_negative[p] <= 3'(magnitude_negative[p][0]) + 3'(magnitude_negative[p][1])
                          + 3'(magnitude_negative[p][2]) + 3'(magnitude_negative[p][3]);
      end
      for (int p = 0; p < 2; p++) begin
        half_sum[p][0] <= 15'(magnitude[p][0]) + 15'(magnitude[p][1]);
        half_sum[p][1] <= 15'(magnitude[p][2]) + 15'(magnitude[p][3]);
      end
    end
  end

  logic        group_sum_valid;
  logic        group_sum_start;
  logic [1:0]  group_sum_index;
  logic        group_sum_first;
  logic        group_sum_last;
  logic [15:0] group_sum [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_sum_valid <= 1'b0;
    end else begin
      group_sum_valid <= half_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (half_valid) begin
      group_sum_index <= half_index;
      group_sum_start <= half_index == 2'd0;
      group_sum_first <= half_first;
      group_sum_last <= half_last;
      for (int p = 0; p < 2; p++) begin
        group_sum[p] <= 16'(half_sum[p][0]) + 16'(half_sum[p][1]) + 16'(half_negative[p]);
      end
    end
  end

  // block sums
  // block_base holds what the next group sum adds to, zero for the first
  // group of a block, so that the start select comes after the adder
  // rather than before it
  logic [17:0] block_sum [2];
  logic [17:0] block_next [2];
  logic [17:0] block_base [2];
  logic        base_start;
  logic        block_valid;
  logic        block_first_sum;
  logic        block_last_sum;

  assign base_start = half_valid ? half_index == 2'd0 : group_sum_start;

  for (genvar p = 0; p < 2; p++) begin : g_sum
    assign block_next[p] = group_sum_valid ? block_base[p] + 18'(group_sum[p]) : block_sum[p];

    always_ff @(posedge clk) begin
      block_base[p] <= base_start ? 18'd0 : block_next[p];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_valid <= 1'b0;
    end else begin
      block_valid <= group_sum_valid && group_sum_index == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (group_sum_valid) begin
      block_first_sum <= group_sum_first;
      block_last_sum <= group_sum_last;
      for (int p = 0; p < 2; p++) begin
        block_sum[p] <= block_next[p];
      end
    end
  end

  // (s + 1) >> 1 per block and plane
  logic        rounded_valid;
  logic        rounded_first;
  logic        rounded_last;
  logic [17:0] rounded;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rounded_valid <= 1'b0;
    end else begin
      rounded_valid <= block_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (block_valid) begin
      rounded_first <= block_first_sum;
      rounded_last <= block_last_sum;
      rounded <= 18'(block_sum[0][17:1]) + 18'(block_sum[1][17:1]) + 18'(block_sum[0][0]) + 18'(block_sum[1][0]);
    end
  end

  // unit total
  logic [23:0] total;
  logic [23:0] carried;

  assign carried = total + 24'(rounded);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      satd_valid <= 1'b0;
    end else begin
      satd_valid <= rounded_valid && rounded_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rounded_valid) begin
      total <= rounded_first ? 24'(rounded) : carried;
    end
  end

  assign satd = total;

endmodule
