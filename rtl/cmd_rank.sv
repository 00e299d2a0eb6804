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
  localparam int RANK_LATENCY = LANES + 2;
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

  // rate of each lane's head candidate, the mode bits a cycle before the product
  // a lane's head changes only when its result is taken, and the next result
  // of that lane comes at least four cycles later (a pass of a 4 x 4 unit),
  // so both stages stand in time
  logic [3:0]  head_bits [LANES];
  logic [19:0] head_rate [LANES];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      head_bits[lane] <= '0;
      for (int cand = 0; cand < 11; cand++) begin
        if (head[lane] == 4'(cand)) begin
          head_bits[lane] <= mode_bits[cand*4 +: 4];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      head_rate[lane] <= lambda_satd * head_bits[lane];
    end
  end

  // J1 of each result, held until its turn
  logic [LANES-1:0] pending;
  logic [KEY-1:0]   held_key [LANES];
  int               turn;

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
        held_key[lane] <= {{1'b0, satd[lane*24 +: 24]} + 25'(head_rate[lane] >> 4), head[lane]};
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

  logic           cost_valid;
  logic [KEY-1:0] key;

  always_ff @(posedge clk) begin
    if (!rst_n || rank_clear) begin
      cost_valid <= 1'b0;
    end else begin
      cost_valid <= turn < LANES;
    end
    key <= held_key[0];
    for (int lane = 1; lane < LANES; lane++) begin
      if (lane == turn) begin
        key <= held_key[lane];
      end
    end
  end

  // insert into the best two
  // a key holds a candidate once, so the result does not depend on the
  // order in which the keys arrive
  logic [KEY-1:0] best_first;
  logic [KEY-1:0] best_second;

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
