module cmd_xform_quant (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [14:0] scale [4],
  input  logic [29:0] rounding [4],
  input  logic [3:0]  shift [4],

  input  logic        in_valid,
  input  logic [6:0]  in_tag,
  input  logic [2:0]  in_segment,
  input  logic [63:0] in_data,

  output logic        out_valid,
  output logic [2:0]  out_select,
  output logic [6:0]  out_tag,
  output logic [2:0]  out_segment,
  output logic [63:0] out_data,
  output logic [6:0]  out_rate,
  output logic        out_nonzero,
  output logic        idle
);

  // magnitudes
  logic        s0_valid;
  logic [6:0]  s0_tag;
  logic [2:0]  s0_segment;
  logic [3:0]  s0_negative;
  logic [15:0] s0_magnitude [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    s0_tag <= in_tag;
    s0_segment <= in_segment;
    for (int i = 0; i < 4; i++) begin
      logic signed [15:0] value;
      value = in_data[16*i +: 16];
      s0_negative[i] <= value[15];
      s0_magnitude[i] <= value[15] ? 16'(-value) : 16'(value);
    end
  end

  // magnitude products in four parts, to fit the cycle, each as shifted
  // terms summed in two levels, which maps shorter than the generic multiplier
  function automatic logic [18:0] nibble_product(input logic [15:0] magnitude, input logic [3:0] nibble);
    logic [18:0] value;
    value = 19'(magnitude);
    nibble_product = ((nibble[0] ? value : 19'd0) + (nibble[1] ? value << 1 : 19'd0))
                   + ((nibble[2] ? value << 2 : 19'd0) + (nibble[3] ? value << 3 : 19'd0));
  endfunction

  logic        s1_valid;
  logic [6:0]  s1_tag;
  logic [2:0]  s1_segment;
  logic [3:0]  s1_negative;
  logic [18:0] s1_part [4][4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_tag <= s0_tag;
    s1_segment <= s0_segment;
    s1_negative <= s0_negative;
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        s1_part[i][j] <= nibble_product(s0_magnitude[i], 4'(scale[i] >> (4 * j)));
      end
    end
  end

  // sum with rounding, of which the 14 low bits are always shifted out
  logic        s2_valid;
  logic [6:0]  s2_tag;
  logic [2:0]  s2_segment;
  logic [3:0]  s2_negative;
  logic [16:0] s2_product [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_tag <= s1_tag;
    s2_segment <= s1_segment;
    s2_negative <= s1_negative;
    for (int i = 0; i < 4; i++) begin
      s2_product[i] <= 17'((({s1_part[i][3], 12'd0} + {4'd0, s1_part[i][2], 8'd0}) + ({8'd0, s1_part[i][1], 4'd0} + 31'(s1_part[i][0]))
                            + 31'(rounding[i])) >> 14);
    end
  end

  // shift, limit, sign and rate
  logic        s3_valid;
  logic [6:0]  s3_tag;
  logic [2:0]  s3_segment;
  logic [63:0] s3_data;
  logic [4:0]  s3_rate [4];
  logic        s3_nonzero;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    logic [3:0] nonzero;
    s3_tag <= s2_tag;
    s3_segment <= s2_segment;
    for (int i = 0; i < 4; i++) begin
      logic [16:0] shifted;
      logic [14:0] level;
      logic [3:0]  length;
      shifted = s2_product[i] >> shift[i];
      level = (shifted > 17'd32767) ? 15'd32767 : 15'(shifted);
      length = 4'd0;
      for (int b = 0; b < 15; b++) begin
        if (level[b]) begin
          length = 4'(b + 1);
        end
      end
      nonzero[i] = level != 15'd0;
      s3_rate[i] <= nonzero[i] ? {length, 1'b1} : 5'd0;
      s3_data[16*i +: 16] <= s2_negative[i] ? -{1'b0, level} : {1'b0, level};
    end
    s3_nonzero <= |nonzero;
  end

  assign idle = !(s0_valid || s1_valid || s2_valid || s3_valid || out_valid);

  // outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= s3_valid;
    end
  end

  // copies of the valid flag for the result selects
  for (genvar c = 0; c < 3; c++) begin : g_select
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_select[c] <= 1'b0;
      end else begin
        out_select[c] <= s3_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    out_tag <= s3_tag;
    out_segment <= s3_segment;
    out_data <= s3_data;
    out_rate <= (7'(s3_rate[0]) + 7'(s3_rate[1])) + (7'(s3_rate[2]) + 7'(s3_rate[3]));
    out_nonzero <= s3_nonzero;
  end

endmodule
