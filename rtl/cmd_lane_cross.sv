module cmd_lane_cross
  import cmd_pkg::*;
(
  input  logic         clk,
  input  logic         start,
  input  logic [109:0] model,
  input  logic         sample_valid,
  input  logic [159:0] luma,
  input  logic         product_start,
  input  logic         product_valid,
  input  logic         level_valid,
  input  logic         filter_valid,
  input  logic         filter_edge,
  input  logic         filter_row,
  output logic [39:0]  pred_cb,
  output logic [39:0]  pred_cr
);

  // one model of one plane as the datapath uses it
  typedef struct packed {
    logic [3:0]         magnitude;
    logic               negative;
    logic [3:0]         k;
    logic signed [14:0] b;
  } map_t;

  // |a * Y| stays below 2^14, so b beyond 15 bits only saturates the clip
  function automatic map_t convert(input lm_t lm);
    map_t result;
    result.magnitude = lm.a[4] ? 4'(-lm.a) : lm.a[3:0];
    result.negative = lm.a[4];
    result.k = lm.k;
    if (lm.b > 16'sd16383) begin
      result.b = 15'sd16383;
    end else if (lm.b < -16'sd16384) begin
      result.b = -15'sd16384;
    end else begin
      result.b = 15'(lm.b);
    end
    return result;
  endfunction

  // pass parameters, cb0, cr0, cb1, cr1 by index model * 2 + plane
  model_t     lm;
  map_t       pass_map [4];
  logic [9:0] pass_threshold;
  logic [9:0] threshold;

  assign lm = model_t'(model);
  assign threshold = start ? lm.thr : pass_threshold;

  always_ff @(posedge clk) begin
    if (start) begin
      pass_map[0] <= convert(lm.cb0);
      pass_map[1] <= convert(lm.cr0);
      pass_map[2] <= convert(lm.cb1);
      pass_map[3] <= convert(lm.cr1);
      pass_threshold <= lm.thr;
    end
  end

  // parameters aligned with the level stage
  logic               late_negative [4];
  logic [3:0]         late_k [4];
  logic signed [14:0] late_b [4];

  always_ff @(posedge clk) begin
    if (product_start) begin
      for (int i = 0; i < 4; i++) begin
        late_negative[i] <= pass_map[i].negative;
        late_k[i] <= pass_map[i].k;
        late_b[i] <= pass_map[i].b;
      end
    end
  end

  // luma samples and their model
  logic [9:0] sample [4][4];
  logic       sample_upper [4][4];

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      for (int r = 0; r < 4; r++) begin
        for (int c = 0; c < 4; c++) begin
          sample[r][c] <= luma[(r*4 + c)*10 +: 10];
          sample_upper[r][c] <= luma[(r*4 + c)*10 +: 10] > threshold;
        end
      end
    end
  end

  // magnitude product, less one for a negative slope
  logic [14:0] product [2][4][4];
  logic        product_upper [4][4];

  for (genvar p = 0; p < 2; p++) begin : g_product_plane
    for (genvar r = 0; r < 4; r++) begin : g_product_row
      for (genvar c = 0; c < 4; c++) begin : g_product
        logic [3:0]  magnitude;
        logic        negative;
        logic [14:0] value;

        assign magnitude = sample_upper[r][c] ? pass_map[2 + p].magnitude : pass_map[p].magnitude;
        assign negative = sample_upper[r][c] ? pass_map[2 + p].negative : pass_map[p].negative;
        assign value = (magnitude[0] ? 15'(sample[r][c]) : 15'd0)
                     + (magnitude[1] ? 15'(sample[r][c]) << 1 : 15'd0)
                     + (magnitude[2] ? 15'(sample[r][c]) << 2 : 15'd0)
                     + (magnitude[3] ? 15'(sample[r][c]) << 3 : 15'd0)
                     - 15'(negative);

        always_ff @(posedge clk) begin
          if (product_valid) begin
            product[p][r][c] <= value;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      product_upper <= sample_upper;
    end
  end

  // shift, offset and clip
  // for a < 0, (a * Y) >> k equals ~((|a| * Y - 1) >> k), so the product
  // stays unsigned and the shift keeps its floor
  logic [9:0] level [2][4][4];

  for (genvar p = 0; p < 2; p++) begin : g_level_plane
    for (genvar r = 0; r < 4; r++) begin : g_level_row
      for (genvar c = 0; c < 4; c++) begin : g_level
        logic               negative;
        logic [3:0]         k;
        logic signed [14:0] b;
        logic signed [14:0] shifted;
        logic signed [14:0] flipped;
        logic signed [15:0] sum;
        logic [9:0]         clipped;

        assign negative = product_upper[r][c] ? late_negative[2 + p] : late_negative[p];
        assign k = product_upper[r][c] ? late_k[2 + p] : late_k[p];
        assign b = product_upper[r][c] ? late_b[2 + p] : late_b[p];
        assign shifted = $signed(product[p][r][c]) >>> k;
        assign flipped = shifted ^ {15{negative}};
        assign sum = 16'(flipped) + 16'(b);
        assign clipped = sum[15] ? 10'd0 : (|sum[14:10]) ? 10'd1023 : sum[9:0];

        always_ff @(posedge clk) begin
          if (level_valid) begin
            level[p][r][c] <= clipped;
          end
        end
      end
    end
  end

  // downsampling, column 2x - 1 comes from the previous window of the row pair
  logic [9:0] previous [2][2][4];
  logic [9:0] predicted [2][4];

  for (genvar p = 0; p < 2; p++) begin : g_filter_plane
    for (genvar n = 0; n < 4; n++) begin : g_filter
      localparam int C = n % 2;
      localparam int R = n / 2;
      logic [9:0]  outer [2];
      logic [12:0] sum;

      for (genvar j = 0; j < 2; j++) begin : g_outer
        if (C == 0) begin : g_edge
          assign outer[j] = filter_edge ? level[p][2*R + j][0] : previous[p][filter_row][2*R + j];
        end else begin : g_inner
          assign outer[j] = level[p][2*R + j][1];
        end
      end

      assign sum = (13'(level[p][2*R][2*C]) << 1)
                 + (13'(level[p][2*R + 1][2*C]) << 1)
                 + 13'(outer[0])
                 + 13'(outer[1])
                 + 13'(level[p][2*R][2*C + 1])
                 + 13'(level[p][2*R + 1][2*C + 1])
                 + 13'd4;
      assign predicted[p][n] = 10'(sum >> 3);
    end
  end

  always_ff @(posedge clk) begin
    if (filter_valid) begin
      for (int p = 0; p < 2; p++) begin
        for (int r = 0; r < 4; r++) begin
          previous[p][filter_row][r] <= level[p][r][3];
        end
      end
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_pred
    assign pred_cb[n*10 +: 10] = predicted[0][n];
    assign pred_cr[n*10 +: 10] = predicted[1][n];
  end

endmodule
