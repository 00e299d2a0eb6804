module cmd_ctrl #(
  parameter int LANES = 3,
  // candidates each lane implements, 11 bits a lane from lane 0, by default
  // all on lanes 0 and 1 and those without a model on the others
  parameter logic [LANES*11-1:0] LANE_CANDIDATES = {LANES{11'h01f}} | (LANES*11)'({22{1'b1}})
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 queue_valid,
  output logic                 queue_ready,
  input  logic [31:0]          queue_data,
  input  logic [1:0]           set_full,
  output logic                 set_release,
  output logic                 set_release_index,

  input  cmd_pkg::config_t     register_config,
  input  logic                 commit_pending,
  output logic                 commit_ack,
  output cmd_pkg::config_t     core_config,
  output logic                 core_idle,

  output logic                 pass_start,
  output logic                 pass_set,
  output logic [31:0]          pass_desc,
  input  logic                 pass_busy,
  output logic                 gather_start,
  output logic [31:0]          gather_desc,
  input  logic                 gather_done,
  output logic                 capture_enable,
  input  logic                 edge_done,
  output logic                 model_start,
  output logic [31:0]          model_desc,
  input  logic                 model_done,
  input  logic [6*110-1:0]     models,

  output logic [LANES-1:0]     lane_enable,
  output logic [LANES*4-1:0]   lane_cand,
  output logic [LANES*110-1:0] lane_model,
  output logic [31:0]          lane_desc,
  input  logic [LANES-1:0]     satd_valid,
  output logic                 rank_clear,
  input  logic [3:0]           rank_first,
  input  logic [3:0]           rank_second,

  output logic                 unit_start,
  output logic [31:0]          unit_desc,
  output logic [3:0]           unit_first,
  output logic [3:0]           unit_second,
  output logic                 unit_duplicate,
  input  logic                 xform_ready,
  output logic                 feed_second,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                 win_valid
  // verilator lint_on UNUSEDSIGNAL
);

  import cmd_pkg::*;

  localparam int RANK_LATENCY = LANES + 2;
  localparam logic [3:0] NO_CAND = 4'hf;

  typedef enum logic [2:0] {
    WAIT,
    GATHER,
    COST,
    FEED_FIRST,
    FEED_SECOND
  } state_t;

  state_t      state;

  // the feed pass label is delayed to reach cmd_xform one cycle ahead of the
  // pass's first feed window (broadcast 5 cycles after pass_start, lane feed
  // output 8 cycles later), so that a short pass cannot relabel the one before
  localparam int FEED_DELAY = 12;

  logic                  feed_pass_second;
  logic [FEED_DELAY-1:0] feed_label;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_label <= '0;
    end else begin
      feed_label <= {feed_label[FEED_DELAY-2:0], feed_pass_second};
    end
  end

  assign feed_second = feed_label[FEED_DELAY-1];

  // desc is the unit in transform, cost_desc the unit being costed, which
  // is the queued one during a look-ahead
  desc_t       desc;
  desc_t       cost_desc;
  logic        ahead;
  desc_t       next_desc;
  logic        have_next;
  logic        current_set;
  logic        edge_pending;

  // cmd_neighbor registers the queued descriptor itself, which is unchanged in
  // the cycle of unit_go and the one after
  assign pass_desc = cost_desc;
  assign gather_desc = next_desc;
  assign model_desc = cost_desc;
  // bit 31, reserved in the descriptor, keeps a look-ahead pass off lane
  // 0's feed output, which cmd_xform takes while it runs a unit
  assign lane_desc = {ahead, cost_desc[30:0]};
  assign unit_desc = desc;
  assign pass_set = current_set;

  // descriptor prefetch
  // verilator lint_off UNUSEDSIGNAL
  desc_t queue_desc;
  // verilator lint_on UNUSEDSIGNAL

  assign queue_desc = desc_t'(queue_data);
  assign queue_ready = !have_next;

  // configuration copy
  logic [2:0] feed_results;
  logic edge_clear;
  logic take_commit;
  logic unit_go;

  assign edge_clear = !edge_pending || edge_done;
  assign take_commit = state == WAIT && edge_clear && commit_pending && !commit_ack;
  // lane 0 reports its feed passes to cmd_rank as well, so no unit starts
  // before those results are in
  assign unit_go = state == WAIT && edge_clear && have_next && set_full[current_set] && !take_commit
                   && feed_results == '0;

  // twins that cost fewer mode bits than DM, kept with each configuration copy
  function automatic logic [3:0] twin_cheaper(input logic [43:0] mode_bits);
    for (int twin = 0; twin < 4; twin++) begin
      twin_cheaper[twin] = mode_bits[(twin + 1)*4 +: 4] < mode_bits[3:0];
    end
  endfunction

  logic [3:0] cheaper;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_config <= CONFIG_RESET;
      cheaper <= twin_cheaper(CONFIG_RESET.mode_bits);
      commit_ack <= 1'b0;
    end else if (commit_ack) begin
      commit_ack <= commit_pending;
    end else if (take_commit) begin
      core_config <= register_config;
      cheaper <= twin_cheaper(register_config.mode_bits);
      commit_ack <= 1'b1;
    end
  end

  // candidate list, less the one that DM duplicates
  // the twin is decoded as the descriptor is taken, one bit for each of DC, HOR, VER and BI
  function automatic logic [3:0] twin_of(input logic [5:0] luma_mode);
    twin_of = '0;
    if (luma_mode == 6'd0 || luma_mode > 6'd34) begin
      twin_of[CAND_DC - 1] = 1'b1;
    end
    if (luma_mode == 6'd1) begin
      twin_of[CAND_BI - 1] = 1'b1;
    end
    if (luma_mode == 6'd10) begin
      twin_of[CAND_HOR - 1] = 1'b1;
    end
    if (luma_mode == 6'd26) begin
      twin_of[CAND_VER - 1] = 1'b1;
    end
  endfunction

  logic [3:0]  next_twin;
  logic        duplicate;
  logic [10:0] candidates;

  always_comb begin
    duplicate = |next_twin;
    candidates = '1;
    if (|(next_twin & cheaper)) begin
      candidates[CAND_DM] = 1'b0;
    end
    for (int twin = 0; twin < 4; twin++) begin
      if (next_twin[twin] && !cheaper[twin]) begin
        candidates[twin + 1] = 1'b0;
      end
    end
  end

  // look-ahead
  // the unit in transform writes the top store at its columns and the left
  // store at its rows; a candidate of the queued unit is costed ahead only
  // if none of its references comes from there, counted in groups of four
  // samples with the whole above-right and below-left reach
  logic [4:0]  unit_column;
  logic [4:0]  unit_row;
  logic [4:0]  unit_right;
  logic [4:0]  unit_bottom;
  logic [4:0]  queued_column;
  logic [4:0]  queued_row;
  logic [4:0]  queued_right;
  logic [4:0]  queued_bottom;
  logic        columns_written;
  logic        rows_written;
  logic        first_column_written;
  logic        first_row_written;
  logic        above_written;
  logic        left_written;
  logic [10:0] ahead_safe;
  logic [10:0] ahead_candidates;
  logic        ahead_any;
  logic        ahead_stale;

  assign unit_column = {1'b0, desc.quadrant[0], desc.xq};
  assign unit_row = {1'b0, desc.quadrant[1], desc.yq};
  assign unit_right = unit_column + (5'd1 << desc.log2w);
  assign unit_bottom = unit_row + (5'd1 << desc.log2h);
  assign queued_column = {1'b0, next_desc.quadrant[0], next_desc.xq};
  assign queued_row = {1'b0, next_desc.quadrant[1], next_desc.yq};
  assign queued_right = queued_column + (5'd2 << next_desc.log2w);
  assign queued_bottom = queued_row + (5'd2 << next_desc.log2h);

  // a side that is not available copies the other side's first entry
  always_comb begin
    columns_written = queued_column < unit_right && unit_column < queued_right;
    rows_written = queued_row < unit_bottom && unit_row < queued_bottom;
    first_column_written = queued_column >= unit_column && queued_column < unit_right;
    first_row_written = queued_row >= unit_row && queued_row < unit_bottom;
    above_written = next_desc.avail_above ? columns_written : next_desc.avail_left && first_row_written;
    left_written = next_desc.avail_left ? rows_written : next_desc.avail_above && first_column_written;
    ahead_safe = '0;
    ahead_safe[CAND_HOR] = !left_written;
    ahead_safe[CAND_VER] = !above_written;
    ahead_safe[CAND_BI] = !above_written && !left_written;
    ahead_safe[CAND_TS] = !above_written && !left_written;
    ahead_safe[CAND_TS2] = !above_written && !left_written;
    ahead_safe[CAND_TS_L] = !(next_desc.avail_left && rows_written);
    ahead_safe[CAND_TS2_L] = !(next_desc.avail_left && rows_written);
    ahead_safe[CAND_TS_T] = !(next_desc.avail_above && columns_written);
    ahead_safe[CAND_TS2_T] = !(next_desc.avail_above && columns_written);
  end

  // the rule is registered, because desc also runs to cmd_xform and its
  // wires cross the block; the register lags a change of desc, next_desc
  // or cheaper by one cycle, and the look-ahead waits out that cycle
  always_ff @(posedge clk) begin
    ahead_candidates <= candidates & ahead_safe;
    ahead_any <= |(candidates & ahead_safe);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead_stale <= 1'b1;
    end else begin
      ahead_stale <= unit_go || take_commit || (queue_valid && queue_ready);
    end
  end

  // next round, planned a cycle ahead
  logic [10:0]         remaining;
  logic [10:0]         cost_mask;
  logic                first_round;
  logic [10:0]         pool;
  logic [10:0]         pick_mask;
  logic [LANES*4-1:0]  pick_cand;
  logic [LANES-1:0]    pick_enable;
  logic                pick_model;
  logic [10:0]         plan_mask;
  logic [LANES*4-1:0]  plan_cand;
  logic [LANES-1:0]    plan_enable;
  logic                plan_model;

  // candidates that no later lane implements
  function automatic logic [LANES*11-1:0] alone_sets(input logic [LANES*11-1:0] sets);
    logic [10:0] later;
    later = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      alone_sets[lane*11 +: 11] = sets[lane*11 +: 11] & ~later;
      later = later | sets[lane*11 +: 11];
    end
  endfunction

  localparam logic [LANES*11-1:0] LANE_ALONE = alone_sets(LANE_CANDIDATES);

  // a lane takes only candidates of its set, the cross-component ones
  // first, and the rest in candidate order
  // inside each group a lane prefers the candidates that no later lane
  // implements, so that the last round after a look-ahead (TS2 and TS2_L,
  // say) is not left to lane 0 alone
  always_comb begin
    pool = first_round ? remaining & cost_mask & 11'h01f : remaining & cost_mask;
    pick_mask = '0;
    pick_cand = {LANES{NO_CAND}};
    pick_enable = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int cand = 4; cand >= 0; cand--) begin
        if (pool[cand] && LANE_CANDIDATES[lane*11 + cand]) begin
          pick_cand[lane*4 +: 4] = 4'(cand);
          pick_enable[lane] = 1'b1;
        end
      end
      for (int cand = 4; cand >= 0; cand--) begin
        if (pool[cand] && LANE_ALONE[lane*11 + cand]) begin
          pick_cand[lane*4 +: 4] = 4'(cand);
        end
      end
      for (int cand = 10; cand >= 5; cand--) begin
        if (pool[cand] && LANE_CANDIDATES[lane*11 + cand]) begin
          pick_cand[lane*4 +: 4] = 4'(cand);
          pick_enable[lane] = 1'b1;
        end
      end
      for (int cand = 10; cand >= 5; cand--) begin
        if (pool[cand] && LANE_ALONE[lane*11 + cand]) begin
          pick_cand[lane*4 +: 4] = 4'(cand);
        end
      end
      if (pick_enable[lane]) begin
        pick_mask[pick_cand[lane*4 +: 4]] = 1'b1;
        pool[pick_cand[lane*4 +: 4]] = 1'b0;
      end
    end
    pick_model = |pick_mask[10:5];
  end

  always_ff @(posedge clk) begin
    plan_mask <= pick_mask;
    plan_cand <= pick_cand;
    plan_enable <= pick_enable;
    plan_model <= pick_model;
  end

  // model of each lane's candidate, selected from lane_cand
  logic [5:0] model_select [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_model[lane*110 +: 110] = '0;
      for (int i = 0; i < 6; i++) begin
        model_select[lane][i] = lane_cand[lane*4 +: 4] == 4'(i + 5);
        lane_model[lane*110 +: 110] = lane_model[lane*110 +: 110] | ({110{model_select[lane][i]}} & models[i*110 +: 110]);
      end
    end
  end

  // issue conditions
  logic             pass_idle;
  logic             model_ready;
  logic [1:0]       outstanding [LANES];
  logic             outstanding_low;
  logic             costing;
  logic [3:0]       expected;
  logic [3:0]       received;
  logic [3:0]       arriving;
  logic             last_result;
  logic [3:0]       rank_wait;
  logic             rank_ready;
  logic             gathered;
  logic             issue_first;
  logic             issue_round;
  logic             issue_feed;
  logic             pool_left;
  logic [1:0]       issued;
  logic             ahead_done;
  logic             ahead_go;
  logic             ahead_gathered;
  logic             keep_ranks;

  // a lane takes up to three passes in flight, and cmd_rank queues four
  // candidates a lane
  always_comb begin
    outstanding_low = 1'b1;
    arriving = '0;
    issued = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (outstanding[lane] > 2'd2) begin
        outstanding_low = 1'b0;
      end
      arriving = arriving + 4'(satd_valid[lane]);
      issued = issued + 2'(plan_enable[lane]);
    end
  end

  assign pass_idle = !pass_busy && !pass_start;
  assign pool_left = |(remaining & cost_mask);
  assign last_result = costing && !pool_left && received + arriving == expected;
  assign rank_ready = state == COST && !pool_left && !costing && rank_wait == '0;
  // the plan of round 1 is registered one cycle after gather_start, so a
  // gather_done in that cycle is held until the next
  assign issue_first = state == GATHER && (gather_done || gathered) && !gather_start && !ahead;
  assign ahead_gathered = state == GATHER && (gather_done || gathered) && !gather_start && ahead;

  // the look-ahead starts once lane 0 has reported its feed passes, since
  // cmd_rank is cleared for it, and never while a commit waits, which would
  // discard it
  assign ahead_go = state == WAIT && edge_pending && !edge_done && !ahead_done && have_next && set_full[current_set]
                    && ahead_any && !ahead_stale && feed_results == '0 && !commit_pending;

  // marks the cycle in which the first costing pass's pass_start is high
  logic round_one_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_one_start <= 1'b0;
    end else begin
      round_one_start <= issue_first;
    end
  end
  assign issue_round = state == COST && pool_left && pass_idle && outstanding_low && (!plan_model || model_ready);
  assign issue_feed = rank_ready && !ahead && xform_ready && pass_idle;

  // a 32 x 32 unit is fed once for each candidate and plane, each pass
  // waiting for cmd_xform to finish the block before
  logic split;
  logic feed_repeat;

  assign split = desc.log2w == 2'd3 && desc.log2h == 2'd3;

  // lane candidates
  // they leave reset a cycle after the sequencer from a local reset stage, which
  // is safe because no pass can start in the first cycle after reset, and keeps
  // the long reset net of the unit off their input logic
  logic cand_rst_n;
  logic take_second;

  always_ff @(posedge clk) begin
    cand_rst_n <= rst_n;
  end

  assign take_second = state == FEED_FIRST && pass_idle && xform_ready && !feed_repeat;

  always_ff @(posedge clk) begin
    if (!cand_rst_n) begin
      lane_cand <= {LANES{NO_CAND}};
    end else if (issue_first || issue_round) begin
      lane_cand <= plan_cand;
    end else if (ahead_go) begin
      lane_cand <= {LANES{NO_CAND}};
    end else if (state == COST && issue_feed) begin
      lane_cand <= {{(LANES - 1){NO_CAND}}, rank_first};
    end else if (take_second) begin
      lane_cand[3:0] <= unit_second;
    end
  end

  // lane 0 reports a feed pass like a costing pass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_results <= '0;
    end else begin
      feed_results <= feed_results + 3'(pass_start && !costing) - 3'(satd_valid[0] && !costing);
    end
  end

  // sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WAIT;
      have_next <= 1'b0;
      current_set <= 1'b0;
      edge_pending <= 1'b0;
      remaining <= '0;
      cost_mask <= '0;
      first_round <= 1'b0;
      ahead <= 1'b0;
      ahead_done <= 1'b0;
      keep_ranks <= 1'b0;
      model_ready <= 1'b0;
      costing <= 1'b0;
      received <= '0;
      rank_wait <= '0;
      expected <= '0;
      gathered <= 1'b0;
      gather_start <= 1'b0;
      model_start <= 1'b0;
      rank_clear <= 1'b0;
      pass_start <= 1'b0;
      capture_enable <= 1'b0;
      unit_start <= 1'b0;
      feed_pass_second <= 1'b0;
      feed_repeat <= 1'b0;
      set_release <= 1'b0;
      set_release_index <= 1'b0;
      lane_enable <= '0;
      core_idle <= 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        outstanding[lane] <= '0;
      end
    end else begin
      gather_start <= 1'b0;
      model_start <= 1'b0;
      rank_clear <= 1'b0;
      pass_start <= 1'b0;
      unit_start <= 1'b0;
      set_release <= 1'b0;
      core_idle <= state == WAIT && !edge_pending && !have_next && !queue_valid;

      if (queue_valid && queue_ready) begin
        have_next <= 1'b1;
      end
      if (edge_done) begin
        edge_pending <= 1'b0;
      end
      if (model_done) begin
        model_ready <= 1'b1;
      end
      // a new configuration changes the costs and the candidate list
      if (take_commit) begin
        ahead_done <= 1'b0;
      end
      // cmd_neighbor samples the enable with the pass's first window, which
      // comes after the issue of a 4 x 4 pass has ended, so the enable is
      // held until the next pass starts (round 2 waits for model_done)
      if (capture_enable && pass_start && !round_one_start) begin
        capture_enable <= 1'b0;
      end

      // results of the costing passes
      if (costing) begin
        received <= received + arriving;
        for (int lane = 0; lane < LANES; lane++) begin
          outstanding[lane] <= outstanding[lane] - 2'(satd_valid[lane]);
        end
      end
      if (last_result) begin
        costing <= 1'b0;
        rank_wait <= 4'(RANK_LATENCY - 1);
      end else if (rank_wait != '0) begin
        rank_wait <= rank_wait - 4'd1;
      end

      case (state)
        WAIT: begin
          if (unit_go) begin
            have_next <= 1'b0;
            if (!ahead_done) begin
              remaining <= candidates;
            end
            cost_mask <= '1;
            first_round <= 1'b1;
            keep_ranks <= ahead_done;
            ahead_done <= 1'b0;
            unit_duplicate <= duplicate;
            gather_start <= 1'b1;
            state <= GATHER;
          end else if (ahead_go) begin
            remaining <= candidates;
            cost_mask <= ahead_candidates;
            first_round <= 1'b0;
            ahead <= 1'b1;
            gather_start <= 1'b1;
            state <= GATHER;
          end
        end

        GATHER: begin
          if (gather_done) begin
            gathered <= 1'b1;
          end
          if (issue_first) begin
            gathered <= 1'b0;
            model_start <= 1'b1;
            model_ready <= 1'b0;
            rank_clear <= !keep_ranks;
            capture_enable <= 1'b1;
            costing <= 1'b1;
            received <= '0;
            state <= COST;
          end
          // the look-ahead's passes wait for its models
          if (ahead_gathered) begin
            gathered <= 1'b0;
            model_start <= 1'b1;
            model_ready <= 1'b0;
            rank_clear <= 1'b1;
            costing <= 1'b1;
            received <= '0;
            expected <= '0;
            state <= COST;
          end
        end

        COST: begin
          if (rank_ready && ahead) begin
            ahead <= 1'b0;
            ahead_done <= 1'b1;
            state <= WAIT;
          end
          if (issue_feed) begin
            unit_start <= 1'b1;
            unit_first <= rank_first;
            unit_second <= rank_second;
            feed_repeat <= split;
            feed_pass_second <= 1'b0;
            lane_enable <= LANES'(1);
            pass_start <= 1'b1;
            edge_pending <= 1'b1;
            state <= FEED_FIRST;
          end
        end

        FEED_FIRST: begin
          if (pass_idle && xform_ready) begin
            if (!feed_repeat) begin
              feed_pass_second <= 1'b1;
              state <= FEED_SECOND;
            end
            feed_repeat <= !feed_repeat && split;
            pass_start <= 1'b1;
          end
        end

        FEED_SECOND: begin
          if (pass_idle && feed_repeat && xform_ready) begin
            feed_repeat <= 1'b0;
            pass_start <= 1'b1;
          end else if (pass_idle && !feed_repeat) begin
            if (desc.last_in_quadrant) begin
              set_release <= 1'b1;
              set_release_index <= current_set;
              current_set <= !current_set;
            end
            state <= WAIT;
          end
        end

        default: begin
          state <= WAIT;
        end
      endcase

      // costing rounds
      if (issue_first || issue_round) begin
        expected <= (issue_first ? 4'd0 : expected) + 4'(issued);
        remaining <= remaining & ~plan_mask;
        first_round <= 1'b0;
        lane_enable <= plan_enable;
        pass_start <= 1'b1;
        for (int lane = 0; lane < LANES; lane++) begin
          outstanding[lane] <= outstanding[lane] + 2'(plan_enable[lane]) - 2'(satd_valid[lane] && costing);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (unit_go) begin
      desc <= next_desc;
    end
    if (unit_go || ahead_go) begin
      cost_desc <= next_desc;
    end
    if (queue_valid && queue_ready) begin
      next_desc <= queue_data;
      next_twin <= twin_of(queue_desc.luma_mode);
    end
  end

endmodule
