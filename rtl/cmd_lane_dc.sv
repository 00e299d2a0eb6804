module cmd_lane_dc
  import cmd_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic [RING*10-1:0] ring_cb,
  input  logic [RING*10-1:0] ring_cr,
  input  logic [1:0]         log2w,
  input  logic [1:0]         log2h,
  output logic [9:0]         value_cb,
  output logic [9:0]         value_cr
);

  // one adder tree serves both planes on alternate cycles, so a value
  // follows a change of the rings or the shape after four cycles
  logic plane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plane <= 1'b0;
    end else begin
      plane <= !plane;
    end
  end

  // sums of four entries, 1 to 32 on each side
  logic [RING*10-1:0] ring;
  logic               quad_plane;
  logic [11:0]        quad_above [8];
  logic [11:0]        quad_left [8];

  assign ring = plane ? ring_cr : ring_cb;

  always_ff @(posedge clk) begin
    quad_plane <= plane;
    for (int q = 0; q < 8; q++) begin
      quad_above[q] <= 12'(ring[(65 + 4*q)*10 +: 10]) + 12'(ring[(66 + 4*q)*10 +: 10])
                     + 12'(ring[(67 + 4*q)*10 +: 10]) + 12'(ring[(68 + 4*q)*10 +: 10]);
      quad_left[q] <= 12'(ring[(63 - 4*q)*10 +: 10]) + 12'(ring[(62 - 4*q)*10 +: 10])
                    + 12'(ring[(61 - 4*q)*10 +: 10]) + 12'(ring[(60 - 4*q)*10 +: 10]);
    end
  end

  // side totals for the shape
  logic [1:0]  shape_log2w;
  logic [1:0]  shape_log2h;
  logic [14:0] above_total;
  logic [14:0] left_total;

  always_ff @(posedge clk) begin
    shape_log2w <= log2w;
    shape_log2h <= log2h;
  end

  logic [11:0] above_part [8];
  logic [11:0] left_part [8];

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      above_part[q] = (4'(q) < (4'd1 << shape_log2w)) ? quad_above[q] : 12'd0;
      left_part[q] = (4'(q) < (4'd1 << shape_log2h)) ? quad_left[q] : 12'd0;
    end
  end

  assign above_total = 15'(above_part[0]) + 15'(above_part[1]) + 15'(above_part[2]) + 15'(above_part[3])
                     + 15'(above_part[4]) + 15'(above_part[5]) + 15'(above_part[6]) + 15'(above_part[7]);
  assign left_total = 15'(left_part[0]) + 15'(left_part[1]) + 15'(left_part[2]) + 15'(left_part[3])
                    + 15'(left_part[4]) + 15'(left_part[5]) + 15'(left_part[6]) + 15'(left_part[7]);

  logic        total_plane;
  logic [14:0] total_above;
  logic [14:0] total_left;
  logic        use_above;
  logic        use_left;
  logic [2:0]  shift;

  always_ff @(posedge clk) begin
    total_plane <= quad_plane;
    total_above <= above_total;
    total_left <= left_total;
    use_above <= shape_log2w >= shape_log2h;
    use_left <= shape_log2h >= shape_log2w;
    if (shape_log2w == shape_log2h) begin
      shift <= 3'(shape_log2w) + 3'd3;
    end else if (shape_log2w > shape_log2h) begin
      shift <= 3'(shape_log2w) + 3'd2;
    end else begin
      shift <= 3'(shape_log2h) + 3'd2;
    end
  end

  // rounded mean
  logic [15:0] rounded;
  logic [9:0]  value;

  assign rounded = (use_above ? 16'(total_above) : 16'd0)
                 + (use_left ? 16'(total_left) : 16'd0)
                 + (16'd1 << (shift - 3'd1));
  assign value = 10'(rounded >> shift);

  always_ff @(posedge clk) begin
    if (total_plane) begin
      value_cr <= value;
    end else begin
      value_cb <= value;
    end
  end

endmodule
