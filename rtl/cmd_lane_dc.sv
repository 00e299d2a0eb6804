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

  function automatic logic [13:0] ring_sum(input logic [RING*10-1:0] ring, input int first, input int count,
                                           input int direction);
    logic [13:0] sum;
    sum = '0;
    for (int k = 0; k < count; k++) begin
      sum = sum + 14'(ring[(64 + direction * (first + k))*10 +: 10]);
    end
    return sum;
  endfunction

  // group sums of entries 1-4, 5-8, 9-16 and 17-32 of each side
  logic [RING*10-1:0] ring;
  logic [13:0]        above [4];
  logic [13:0]        left [4];

  assign ring = plane ? ring_cr : ring_cb;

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

  logic        group_plane;
  logic [13:0] group_above [4];
  logic [13:0] group_left [4];

  always_ff @(posedge clk) begin
    group_plane <= plane;
    group_above <= above;
    group_left <= left;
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

  always_comb begin
    above_total = 15'(group_above[0])
                + ((shape_log2w >= 2'd1) ? 15'(group_above[1]) : 15'd0)
                + ((shape_log2w >= 2'd2) ? 15'(group_above[2]) : 15'd0)
                + ((shape_log2w >= 2'd3) ? 15'(group_above[3]) : 15'd0);
    left_total = 15'(group_left[0])
               + ((shape_log2h >= 2'd1) ? 15'(group_left[1]) : 15'd0)
               + ((shape_log2h >= 2'd2) ? 15'(group_left[2]) : 15'd0)
               + ((shape_log2h >= 2'd3) ? 15'(group_left[3]) : 15'd0);
  end

  logic        total_plane;
  logic [14:0] total_above;
  logic [14:0] total_left;
  logic        use_above;
  logic        use_left;
  logic [2:0]  shift;

  always_ff @(posedge clk) begin
    total_plane <= group_plane;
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
