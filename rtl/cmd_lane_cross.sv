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
  input  logic         pair_valid,
  input  logic         pair_edge,
  input  logic         pair_row,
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
  logic [3:0]         late_k [4];
  logic signed [14:0] late_b [4];

  always_ff @(posedge clk) begin
    if (product_start) begin
      for (int i = 0; i < 4; i++) begin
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

  // signed product a * Y
  // the magnitude product less one, inverted, is the negative product, so
  // the adder tree stays unsigned
  logic signed [14:0] product [2][4][4];
  logic               product_upper [4][4];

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
            product[p][r][c] <= value ^ {15{negative}};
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
  logic [9:0] level [2][4][4];

  for (genvar p = 0; p < 2; p++) begin : g_level_plane
    for (genvar r = 0; r < 4; r++) begin : g_level_row
      for (genvar c = 0; c < 4; c++) begin : g_level
        logic [3:0]         k;
        logic signed [14:0] b;
        logic signed [14:0] shifted;
        logic signed [15:0] sum;
        logic [9:0]         clipped;

        assign k = product_upper[r][c] ? late_k[2 + p] : late_k[p];
        assign b = product_upper[r][c] ? late_b[2 + p] : late_b[p];
        assign shifted = product[p][r][c] >>> k;
        assign sum = 16'(shifted) + 16'(b);
        assign clipped = sum[15] ? 10'd0 : (|sum[14:10]) ? 10'd1023 : sum[9:0];

        always_ff @(posedge clk) begin
          if (level_valid) begin
            level[p][r][c] <= clipped;
          end
        end
      end
    end
  end

  // column sums of each row pair, column 2x - 1 from the previous window
  logic [10:0] column [2][2][4];
  logic [10:0] previous [2][2][2];
  logic [10:0] pair [2][2][5];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int h = 0; h < 2; h++) begin
        for (int c = 0; c < 4; c++) begin
          column[p][h][c] = 11'(level[p][2*h][c]) + 11'(level[p][2*h + 1][c]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      for (int p = 0; p < 2; p++) begin
        for (int h = 0; h < 2; h++) begin
          pair[p][h][0] <= pair_edge ? column[p][h][0] : previous[p][pair_row][h];
          for (int c = 0; c < 4; c++) begin
            pair[p][h][c + 1] <= column[p][h][c];
          end
          previous[p][pair_row][h] <= column[p][h][3];
        end
      end
    end
  end

  // downsampling
  logic [9:0] predicted [2][4];

  for (genvar p = 0; p < 2; p++) begin : g_filter_plane
    for (genvar n = 0; n < 4; n++) begin : g_filter
      localparam int C = n % 2;
      localparam int R = n / 2;
      logic [12:0] sum;

      assign sum = (13'(pair[p][R][2*C + 1]) << 1) + 13'(pair[p][R][2*C]) + 13'(pair[p][R][2*C + 2]) + 13'd4;
      assign predicted[p][n] = 10'(sum >> 3);
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_pred
    assign pred_cb[n*10 +: 10] = predicted[0][n];
    assign pred_cr[n*10 +: 10] = predicted[1][n];
  end

endmodule
