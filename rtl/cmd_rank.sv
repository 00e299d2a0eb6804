module cmd_rank #(
  parameter int LANES = 3
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                rank_clear,
  input  logic [LANES-1:0]    satd_valid,
  input  logic [LANES*24-1:0] satd,
  input  logic [LANES*4-1:0]  lane_cand,
  input  logic [15:0]         lambda_satd,
  input  logic [43:0]         mode_bits,
  output logic [3:0]          rank_first,
  output logic [3:0]          rank_second
);

  // verilator lint_off UNUSEDPARAM
  localparam int RANK_LATENCY = LANES + 4;
  // verilator lint_on UNUSEDPARAM
  localparam int DEPTH = 4;

  // a key is J1 above the candidate number, so a plain compare breaks ties
  localparam int KEY = 29;
  localparam logic [KEY-1:0] EMPTY = '1;

  // candidate queue per lane
  // the next pass sets lane_cand before the previous pass reports its SATD,
  // so each lane queues the candidate numbers of its passes, seen as changes
  // of lane_cand, and pops one per satd_valid; disabled lanes show 15
  logic [3:0] queue [LANES][DEPTH];
  logic [2:0] queue_write [LANES];
  logic [2:0] queue_read [LANES];
  logic [3:0] previous_cand [LANES];
  logic [3:0] head [LANES];
  logic       queue_empty [LANES];
  logic       queue_full [LANES];
  logic       real_cand [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      head[lane] = queue[lane][queue_read[lane][1:0]];
      queue_empty[lane] = queue_write[lane] == queue_read[lane];
      queue_full[lane] = queue_write[lane] == (queue_read[lane] ^ 3'b100);
      real_cand[lane] = lane_cand[lane*4 +: 4] <= 4'd10;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!rst_n) begin
        queue_write[lane] <= '0;
        queue_read[lane] <= '0;
        previous_cand[lane] <= 4'hf;
      end else if (rank_clear) begin
        queue[lane][0] <= lane_cand[lane*4 +: 4];
        queue_write[lane] <= {2'b00, real_cand[lane]};
        queue_read[lane] <= '0;
        previous_cand[lane] <= lane_cand[lane*4 +: 4];
      end else begin
        previous_cand[lane] <= lane_cand[lane*4 +: 4];
        if (lane_cand[lane*4 +: 4] != previous_cand[lane] && real_cand[lane] && !queue_full[lane]) begin
          queue[lane][queue_write[lane][1:0]] <= lane_cand[lane*4 +: 4];
          queue_write[lane] <= queue_write[lane] + 3'd1;
        end
        if (satd_valid[lane] && !queue_empty[lane]) begin
          queue_read[lane] <= queue_read[lane] + 3'd1;
        end
      end
    end
  end

  // results held until their turn
  logic [LANES-1:0] pending;
  logic [23:0]      held_satd [LANES];
  logic [3:0]       held_cand [LANES];
  logic [3:0]       held_bits [LANES];
  logic [3:0]       head_bits [LANES];
  int               turn;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      head_bits[lane] = '0;
      for (int cand = 0; cand < 11; cand++) begin
        if (head[lane] == 4'(cand)) begin
          head_bits[lane] = mode_bits[cand*4 +: 4];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!rst_n || rank_clear) begin
        pending[lane] <= 1'b0;
      end else if (satd_valid[lane] && !queue_empty[lane]) begin
        pending[lane] <= 1'b1;
      end else if (lane == turn) begin
        pending[lane] <= 1'b0;
      end
      if (satd_valid[lane]) begin
        held_satd[lane] <= satd[lane*24 +: 24];
        held_cand[lane] <= head[lane];
        held_bits[lane] <= head_bits[lane];
      end
    end
  end

  // one result a cycle, lowest lane first
  always_comb begin
    turn = LANES;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (pending[lane]) begin
        turn = lane;
      end
    end
  end

  logic        chosen_valid;
  logic [23:0] chosen_satd;
  logic [3:0]  chosen_cand;
  logic [3:0]  chosen_bits;

  always_ff @(posedge clk) begin
    if (!rst_n || rank_clear) begin
      chosen_valid <= 1'b0;
    end else begin
      chosen_valid <= turn < LANES;
    end
    chosen_satd <= held_satd[0];
    chosen_cand <= held_cand[0];
    chosen_bits <= held_bits[0];
    for (int lane = 1; lane < LANES; lane++) begin
      if (lane == turn) begin
        chosen_satd <= held_satd[lane];
        chosen_cand <= held_cand[lane];
        chosen_bits <= held_bits[lane];
      end
    end
  end

  // rate
  logic        rate_valid;
  logic [23:0] rate_satd;
  logic [3:0]  rate_cand;
  logic [19:0] rate_product;

  always_ff @(posedge clk) begin
    if (!rst_n || rank_clear) begin
      rate_valid <= 1'b0;
    end else begin
      rate_valid <= chosen_valid;
    end
    rate_satd <= chosen_satd;
    rate_cand <= chosen_cand;
    rate_product <= lambda_satd * chosen_bits;
  end

  // J1
  logic        cost_valid;
  logic [24:0] cost;
  logic [3:0]  cost_cand;

  always_ff @(posedge clk) begin
    if (!rst_n || rank_clear) begin
      cost_valid <= 1'b0;
    end else begin
      cost_valid <= rate_valid;
    end
    cost <= {1'b0, rate_satd} + 25'(rate_product >> 4);
    cost_cand <= rate_cand;
  end

  // insert into the best two
  logic [KEY-1:0] key;
  logic [KEY-1:0] best_first;
  logic [KEY-1:0] best_second;

  assign key = {cost, cost_cand};

  always_ff @(posedge clk) begin
    if (!rst_n || rank_clear) begin
      best_first <= EMPTY;
      best_second <= EMPTY;
    end else if (cost_valid && key < best_first) begin
      best_first <= key;
      best_second <= best_first;
    end else if (cost_valid && key < best_second) begin
      best_second <= key;
    end
  end

  assign rank_first = best_first[3:0];
  assign rank_second = best_second[3:0];

endmodule
