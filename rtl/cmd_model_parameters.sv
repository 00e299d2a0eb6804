module cmd_model_parameters
  import cmd_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic [2:0] tag,
  input  logic [39:0] span,
  output logic       done,
  output logic [2:0] done_tag,
  output lm_t        lm
);

  localparam logic [3:0] DIV [16] = '{4'd0, 4'd7, 4'd6, 4'd5, 4'd5, 4'd4, 4'd4, 4'd3,
                                      4'd3, 4'd2, 4'd2, 4'd1, 4'd1, 4'd1, 4'd1, 4'd0};

  function automatic logic [3:0] bit_length(input logic [9:0] value);
    bit_length = 4'd0;
    for (int i = 0; i < 10; i++) begin
      if (value[i]) begin
        bit_length = 4'(i + 1);
      end
    end
  endfunction

  logic [9:0] tmin;
  logic [9:0] tmax;
  logic [9:0] cmin;
  logic [9:0] cmax;

  assign {tmin, tmax, cmin, cmax} = span;

  // normalized luma range and chroma range
  logic [9:0]         range;
  logic [3:0]         range_length;
  logic [3:0]         norm;
  logic signed [10:0] chroma_range;
  logic [9:0]         chroma_magnitude;

  assign range = tmax - tmin;
  assign range_length = bit_length(range);
  assign norm = 4'({range, 4'd0} >> (range_length - 4'd1));
  assign chroma_range = $signed({1'b0, cmax}) - $signed({1'b0, cmin});
  assign chroma_magnitude = chroma_range[10] ? 10'(-chroma_range) : chroma_range[9:0];

  logic               first_valid;
  logic [2:0]         first_tag;
  logic               first_flat;
  logic [3:0]         first_x;
  logic [3:0]         first_v;
  logic signed [10:0] first_range;
  logic [3:0]         first_y;
  logic [9:0]         first_tmin;
  logic [9:0]         first_cmin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      first_tag <= tag;
      first_flat <= range == 10'd0;
      first_x <= range_length - 4'd1 + 4'(norm != 4'd0);
      first_v <= DIV[norm] | 4'd8;
      first_range <= chroma_range;
      first_y <= bit_length(chroma_magnitude);
      first_tmin <= tmin;
      first_cmin <= cmin;
    end
  end

  // slope and shift
  logic signed [15:0] scaled;
  logic signed [4:0]  slope;
  logic signed [5:0]  shift;
  logic signed [4:0]  a;
  logic [3:0]         k;

  assign scaled = first_range * $signed({1'b0, first_v});
  assign slope = 5'((scaled + 16'((16'd1 << first_y) >> 1)) >>> first_y);
  assign shift = 6'sd3 + $signed({2'd0, first_x}) - $signed({2'd0, first_y});

  always_comb begin
    if (first_flat) begin
      a = 5'sd0;
      k = 4'd0;
    end else if (shift < 6'sd1) begin
      a = (slope > 5'sd0) ? 5'sd15 : (slope < 5'sd0) ? -5'sd15 : 5'sd0;
      k = 4'd1;
    end else begin
      a = slope;
      k = 4'(shift);
    end
  end

  logic               second_valid;
  logic [2:0]         second_tag;
  logic signed [4:0]  second_a;
  logic [3:0]         second_k;
  logic [9:0]         second_tmin;
  logic [9:0]         second_cmin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_valid <= 1'b0;
    end else begin
      second_valid <= first_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (first_valid) begin
      second_tag <= first_tag;
      second_a <= a;
      second_k <= k;
      second_tmin <= first_tmin;
      second_cmin <= first_cmin;
    end
  end

  // offset, product and shift in separate cycles
  logic signed [15:0] product;
  logic               third_valid;
  logic [2:0]         third_tag;
  logic signed [4:0]  third_a;
  logic [3:0]         third_k;
  logic [9:0]         third_cmin;
  logic signed [15:0] third_product;
  logic signed [15:0] offset;

  assign product = second_a * $signed({1'b0, second_tmin});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      third_valid <= 1'b0;
    end else begin
      third_valid <= second_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (second_valid) begin
      third_tag <= second_tag;
      third_a <= second_a;
      third_k <= second_k;
      third_cmin <= second_cmin;
      third_product <= product;
    end
  end

  assign offset = $signed({6'd0, third_cmin}) - (third_product >>> third_k);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= third_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (third_valid) begin
      done_tag <= third_tag;
      lm <= '{a: third_a, k: third_k, b: offset};
    end
  end

endmodule
