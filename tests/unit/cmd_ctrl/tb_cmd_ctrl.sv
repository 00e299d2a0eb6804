module tb_cmd_ctrl;

  import cmd_pkg::*;

  localparam int LANES = 3;
  localparam int MODEL_LANES = 2;
  localparam int FETCH_LATENCY = 2;
  localparam int LANE_LATENCY = 21;
  localparam int GATHER_LATENCY = 2;
  localparam int MODEL_LATENCY = 16;
  localparam int TAIL_LATENCY = 150;
  localparam int EDGE_LATENCY = 2;
  localparam int UNITS = 120;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 queue_valid = 1'b0;
  logic                 queue_ready;
  logic [31:0]          queue_data = '0;
  logic [1:0]           set_full = '0;
  logic                 set_release;
  logic                 set_release_index;
  config_t              register_config = CONFIG_RESET;
  logic                 commit_pending = 1'b0;
  logic                 commit_ack;
  config_t              core_config;
  logic                 core_idle;
  logic                 pass_start;
  logic                 pass_set;
  logic [31:0]          pass_desc;
  logic                 pass_busy = 1'b0;
  logic                 gather_start;
  logic [31:0]          gather_desc;
  logic                 gather_done = 1'b0;
  logic                 capture_enable;
  logic                 edge_done = 1'b0;
  logic                 model_start;
  logic [31:0]          model_desc;
  logic                 model_done = 1'b0;
  logic [6*110-1:0]     models = '0;
  logic [LANES-1:0]     lane_enable;
  logic [LANES*4-1:0]   lane_cand;
  logic [LANES*110-1:0] lane_model;
  logic [31:0]          lane_desc;
  logic [LANES-1:0]     satd_valid = '0;
  logic [LANES*24-1:0]  satd = '0;
  logic                 rank_clear;
  logic [3:0]           rank_first;
  logic [3:0]           rank_second;
  logic                 unit_start;
  logic [31:0]          unit_desc;
  logic [3:0]           unit_first;
  logic [3:0]           unit_second;
  logic                 unit_duplicate;
  logic                 xform_ready = 1'b1;
  logic                 feed_second;
  logic                 win_valid = 1'b0;

  cmd_ctrl #(
    .LANES (LANES)
  ) dut (.*);

  cmd_rank #(
    .LANES (LANES)
  ) u_rank (
    .clk         (clk),
    .rst_n       (rst_n),
    .rank_clear  (rank_clear),
    .satd_valid  (satd_valid),
    .satd        (satd),
    .lane_cand   (lane_cand),
    .lambda_satd (core_config.lambda_satd),
    .mode_bits   (core_config.mode_bits),
    .rank_first  (rank_first),
    .rank_second (rank_second)
  );

  always #5 clk = !clk;

  int cycle = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string what);
    errors++;
    if (errors < 20) begin
      $display("cycle %0d: %s", cycle, what);
    end
  endtask

  // expected units
  logic [31:0]  unit_descs [UNITS];
  config_t      unit_configs [UNITS];
  logic         unit_duplicates [UNITS];
  logic [3:0]   unit_firsts [UNITS];
  logic [3:0]   unit_seconds [UNITS];
  logic [87:0]  unit_satds [UNITS];
  int           unit_rounds [UNITS];
  logic [11:0]  unit_vectors [UNITS][6];
  int           ahead_rounds [UNITS];
  logic [11:0]  ahead_vectors [UNITS][6];
  int           rest_rounds [UNITS];
  logic [11:0]  rest_vectors [UNITS][6];
  bit           ahead_taken [UNITS];

  initial begin
    string path;
    int    file;
    logic [81:0] config_word;
    if (!$value$plusargs("cases=%s", path)) begin
      $fatal(1, "no +cases file");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    for (int n = 0; n < UNITS; n++) begin
      if ($fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h %h", unit_descs[n], config_word, unit_duplicates[n],
                  unit_firsts[n], unit_seconds[n], unit_satds[n], unit_rounds[n], unit_vectors[n][0],
                  unit_vectors[n][1], unit_vectors[n][2], unit_vectors[n][3], unit_vectors[n][4], unit_vectors[n][5]) != 13) begin
        $fatal(1, "short cases file");
      end
      if ($fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h\n", ahead_rounds[n], ahead_vectors[n][0],
                  ahead_vectors[n][1], ahead_vectors[n][2], ahead_vectors[n][3], ahead_vectors[n][4],
                  ahead_vectors[n][5], rest_rounds[n], rest_vectors[n][0], rest_vectors[n][1], rest_vectors[n][2],
                  rest_vectors[n][3], rest_vectors[n][4], rest_vectors[n][5]) != 14) begin
        $fatal(1, "short cases file");
      end
      unit_configs[n] = config_word;
      ahead_taken[n] = 0;
    end
  end

  // west: descriptors in bursts, with a commit while the core is idle
  int sent = 0;

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1;
    for (int n = 0; n < UNITS; n++) begin
      if (n % 10 == 0) begin
        while (!core_idle) @(negedge clk);
        register_config = unit_configs[n];
        commit_pending = 1;
        while (!commit_ack) @(negedge clk);
        commit_pending = 0;
        while (commit_ack) @(negedge clk);
      end
      queue_valid = 1;
      queue_data = unit_descs[n];
      #1;
      while (!queue_ready) @(negedge clk);
      @(negedge clk);
      queue_valid = 0;
      sent++;
    end
  end

  // bank sets filled in turn, each once it is free
  int filled = 0;
  int released = 0;

  initial begin
    repeat (6) @(negedge clk);
    forever begin
      while (set_full[filled % 2]) @(negedge clk);
      repeat ($urandom_range(0, 3) == 0 ? $urandom_range(0, 300) : 0) @(negedge clk);
      set_full[filled % 2] = 1;
      filled++;
    end
  end

  always @(posedge clk) begin
    if (set_release) begin
      if (set_release_index != 1'(released % 2)) begin
        fail("release of the wrong set");
      end
      if (!set_full[set_release_index]) begin
        fail("release of an empty set");
      end
      set_full[set_release_index] <= 0;
      released <= released + 1;
    end
  end

  // unit tracking
  int unit = -1;
  int round = 0;
  int feeds = 0;
  int costed = 0;
  bit models_ready = 0;
  bit edge_waiting = 0;
  bit in_unit = 0;

  // cmd_ctrl decides a look-ahead in the cycle before its gather_start, so a
  // gather_start in the cycle of edge_done still belongs to a look-ahead
  logic ahead_gather;

  assign ahead_gather = gather_start && (edge_waiting || edge_done);

  always @(posedge clk) begin
    if (gather_start) begin
      in_unit <= 1;
    end else if (edge_done) begin
      in_unit <= 0;
    end
  end

  // cmd_neighbor uses the copy of gather_desc from the cycle before gather_start
  logic [31:0] early_gather_desc;

  always @(posedge clk) begin
    early_gather_desc <= gather_desc;
  end

  // a gather before the previous unit's edge update is the look-ahead of the
  // queued unit, and its passes cost only that unit's candidates with
  // references outside the unit in transform
  bit in_ahead = 0;
  int ahead_round = 0;

  always @(posedge clk) begin
    if (ahead_gather) begin
      if (early_gather_desc != unit_descs[unit + 1] || gather_desc != unit_descs[unit + 1]) begin
        fail("look-ahead gather with the wrong descriptor");
      end
      if (ahead_taken[unit + 1]) begin
        fail("second look-ahead of a unit");
      end
      if (ahead_rounds[unit + 1] == 0) begin
        fail($sformatf("look-ahead of unit %0d, which has no candidate to cost ahead", unit + 1));
      end
      if (core_config != unit_configs[unit + 1]) begin
        fail($sformatf("look-ahead of unit %0d with the wrong configuration", unit + 1));
      end
      if (!set_full[pass_set]) begin
        fail("look-ahead before the unit's set is full");
      end
      ahead_taken[unit + 1] = 1;
      in_ahead = 1;
      ahead_round = 0;
    end
    if (gather_start && !ahead_gather) begin
      if (early_gather_desc != unit_descs[unit + 1]) begin
        fail("descriptor not standing a cycle before the gather");
      end
      if (in_ahead && ahead_round != ahead_rounds[unit + 1]) begin
        fail($sformatf("unit %0d: %0d of %0d look-ahead rounds", unit + 1, ahead_round, ahead_rounds[unit + 1]));
      end
      in_ahead = 0;
      unit <= unit + 1;
      round <= 0;
      feeds <= 0;
      if (gather_desc != unit_descs[unit + 1]) begin
        fail("gather with the wrong descriptor");
      end
      if (core_config != unit_configs[unit + 1]) begin
        fail($sformatf("unit %0d starts with the wrong configuration", unit + 1));
      end
      if (!set_full[pass_set]) begin
        fail("unit started before its set is full");
      end
    end
    if (in_unit && core_config != unit_configs[unit]) begin
      fail("configuration changed in_unit a unit");
    end
  end

  // neighbor and model stand-ins
  initial begin
    forever begin
      @(posedge clk);
      if (gather_start) begin
        repeat (GATHER_LATENCY - 1) @(posedge clk);
        gather_done <= 1;
        @(posedge clk);
        gather_done <= 0;
      end
    end
  end

  initial begin
    forever begin
      @(posedge clk);
      if (model_start) begin
        models_ready = 0;
        models <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                   $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                   $urandom, $urandom, $urandom};
        repeat (MODEL_LATENCY - 1) @(posedge clk);
        model_done <= 1;
        models_ready = 1;
        @(posedge clk);
        model_done <= 0;
      end
    end
  end

  // fetch and lanes: windows after pass_start, parameters checked on each
  int passes = 0;

  initial begin
    forever begin
      logic [LANES-1:0]   enable;
      logic [LANES*4-1:0] cands;
      logic               second;
      logic               capture;
      int                 windows;
      int                 this_unit;
      @(posedge clk);
      if (pass_start) begin
        if (pass_busy) begin
          fail("pass_start while busy");
        end
        pass_busy <= 1;
        enable = lane_enable;
        cands = lane_cand;
        second = dut.feed_pass_second;
        capture = !in_ahead && feeds == 0 && round == 0;
        this_unit = in_ahead ? unit + 1 : unit;
        windows = (16 << (pass_desc[1:0] + pass_desc[3:2])) / 4;
        passes++;
        if (pass_desc != unit_descs[this_unit] || lane_desc != {in_ahead, unit_descs[this_unit][30:0]}) begin
          fail($sformatf("unit %0d: pass descriptor %h, lane descriptor %h", this_unit, pass_desc, lane_desc));
        end
        if (in_ahead) begin
          if (ahead_round >= ahead_rounds[this_unit] || cands != ahead_vectors[this_unit][ahead_round]
              || enable != LANES'(~lane_enable_of(cands))) begin
            fail($sformatf("unit %0d look-ahead round %0d: lanes %h enable %b, expected %h", this_unit, ahead_round, cands,
                           enable, ahead_vectors[this_unit][ahead_round]));
          end
          for (int lane = 0; lane < LANES; lane++) begin
            if (enable[lane] && cands[lane*4 +: 4] >= 5 && !models_ready) begin
              fail("cross-component look-ahead round before model_done");
            end
            if (enable[lane] && cands[lane*4 +: 4] >= 5 && lane >= MODEL_LANES) begin
              fail($sformatf("unit %0d look-ahead: candidate %0d on lane %0d, which has no model path", this_unit,
                             cands[lane*4 +: 4], lane));
            end
          end
          ahead_round = ahead_round + 1;
        end else if (round < (ahead_taken[this_unit] ? rest_rounds[this_unit] : unit_rounds[this_unit]) && feeds == 0) begin
          if ((ahead_taken[this_unit] ? cands != rest_vectors[this_unit][round] : cands != unit_vectors[this_unit][round])
              || enable != LANES'(~lane_enable_of(cands))) begin
            fail($sformatf("unit %0d round %0d: lanes %h enable %b, expected %h", this_unit, round, cands, enable,
                           ahead_taken[this_unit] ? rest_vectors[this_unit][round] : unit_vectors[this_unit][round]));
          end
          for (int lane = 0; lane < LANES; lane++) begin
            if (enable[lane] && cands[lane*4 +: 4] >= 5 && !models_ready) begin
              fail("cross-component round before model_done");
            end
            if (enable[lane] && cands[lane*4 +: 4] >= 5 && lane >= MODEL_LANES) begin
              fail($sformatf("unit %0d round %0d: candidate %0d on lane %0d, which has no model path", this_unit, round,
                             cands[lane*4 +: 4], lane));
            end
          end
          round = round + 1;
        end else begin
          int half;
          half = pass_desc[3:0] == 4'hf ? 2 : 1;
          if (enable != LANES'(1) || cands[3:0] != (feeds < half ? unit_first : unit_second) || second != (feeds >= half)) begin
            fail($sformatf("unit %0d feed pass %0d: lane 0 %0d second %b", this_unit, feeds, cands[3:0], second));
          end
          feeds = feeds + 1;
        end
        repeat (FETCH_LATENCY - 1) @(posedge clk);
        for (int w = 0; w < windows; w++) begin
          @(posedge clk);
          if (lane_enable != enable || lane_cand != cands) begin
            fail("lane parameters changed in_unit a pass");
          end
          for (int lane = 0; lane < LANES; lane++) begin
            if (enable[lane] && cands[lane*4 +: 4] >= 5
                && lane_model[lane*110 +: 110] != models[(cands[lane*4 +: 4] - 5)*110 +: 110]) begin
              fail("lane_model is not the candidate's model");
            end
          end
          // cmd_neighbor samples the enable with a pass's first window
          if (w == 0 && capture_enable != capture) begin
            fail("capture_enable is not high at the first window of the chain's round 1 alone");
          end
        end
        pass_busy <= 0;
        fork
          lane_results(enable, cands, this_unit);
        join_none
      end
    end
  end

  function automatic logic [LANES-1:0] lane_enable_of(input logic [LANES*4-1:0] cands);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_enable_of[lane] = cands[lane*4 +: 4] == 4'hf;
    end
  endfunction

  task automatic lane_results(input logic [LANES-1:0] enable, input logic [LANES*4-1:0] cands, input int this_unit);
    repeat (LANE_LATENCY) @(posedge clk);
    for (int lane = 0; lane < LANES; lane++) begin
      satd[lane*24 +: 24] <= 24'(unit_satds[this_unit][cands[lane*4 +: 4]*8 +: 8]);
    end
    satd_valid <= enable;
    last_result_cycle = cycle;
    @(posedge clk);
    satd_valid <= '0;
  endtask

  // transform stand-in and edge update
  int last_result_cycle = 0;
  int unit_start_cycle = 0;
  int decided = 0;

  // xform_ready changes between rising edges, so every pass can be checked against the value it saw
  initial begin
    forever begin
      @(negedge clk);
      if (pass_start && (dut.state == dut.FEED_FIRST || dut.state == dut.FEED_SECOND)) begin
        if (!xform_ready) begin
          fail("feed pass while xform_ready is low");
        end
        xform_ready <= $urandom_range(0, 1) == 0;
      end else if (!xform_ready) begin
        xform_ready <= $urandom_range(0, 3) == 0;
      end
    end
  end

  initial begin
    forever begin
      int feed_passes;
      @(posedge clk);
      if (unit_start) begin
        if (unit_desc != unit_descs[unit] || unit_first != unit_firsts[unit] || unit_second != unit_seconds[unit]
            || unit_duplicate != unit_duplicates[unit]) begin
          fail($sformatf("unit %0d: first %0d second %0d duplicate %b, expected %0d %0d %b", unit, unit_first,
                         unit_second, unit_duplicate, unit_firsts[unit], unit_seconds[unit], unit_duplicates[unit]));
        end
        edge_waiting = 1;
        feed_passes = unit_desc[3:0] == 4'hf ? 4 : 2;
        while (feeds < feed_passes || pass_busy) @(posedge clk);
        // a short tail ends the transform while the look-ahead still runs
        repeat ($urandom_range(10, TAIL_LATENCY)) @(posedge clk);
        win_valid <= 1;
        @(posedge clk);
        win_valid <= 0;
        repeat (EDGE_LATENCY - 1) @(posedge clk);
        edge_done <= 1;
        edge_waiting = 0;
        decided++;
        @(posedge clk);
        edge_done <= 0;
      end
    end
  end

  // step times of each unit
  int t_gather;
  int t_passes [8];
  int t_unit_start;
  int previous_edge = 0;
  int pass_count = 0;
  int reported = 0;
  bit waited;

  always @(posedge clk) begin
    if (gather_start && !ahead_gather) begin
      t_gather = cycle;
      pass_count = 0;
      waited = cycle > previous_edge + 2;
    end
    if (pass_start && !in_ahead && pass_count < 8) begin
      t_passes[pass_count] = cycle;
      pass_count++;
    end
    if (unit_start) begin
      t_unit_start = cycle;
    end
    if (edge_done) begin
      if (reported < 4 && unit >= 12 && unit_descs[unit][3:0] == 4'b0101 && !waited
          && (ahead_taken[unit] ? rest_rounds[unit] == 3 && reported % 2 == 1 : reported % 2 == 0)) begin
        string starts;
        reported++;
        starts = "";
        for (int n = 0; n < pass_count; n++) begin
          starts = {starts, $sformatf(" %0d", t_passes[n] - previous_edge)};
        end
        $display("8x8 unit %0d, %0s, cycles from the previous edge_done:", unit,
                 ahead_taken[unit] ? "three rounds left after the look-ahead" : "no look-ahead");
        $display("  gather_start %0d, passes at%0s (the last two feed), unit_start %0d, edge_done %0d",
                 t_gather - previous_edge, starts, t_unit_start - previous_edge, cycle - previous_edge);
      end
      previous_edge = cycle;
    end
  end

  initial begin
    int limit;
    if (dut.RANK_LATENCY != u_rank.RANK_LATENCY) begin
      $fatal(1, "cmd_ctrl waits %0d cycles for cmd_rank, which takes %0d", dut.RANK_LATENCY, u_rank.RANK_LATENCY);
    end
    limit = 0;
    while ((decided < UNITS || !core_idle) && limit < 400000) begin
      @(negedge clk);
      limit++;
    end
    if (decided != UNITS) begin
      fail($sformatf("%0d of %0d units decided", decided, UNITS));
    end
    if (!core_idle) begin
      fail("core_idle low at the end");
    end
    if (errors != 0) begin
      $fatal(1, "FAIL %0d errors", errors);
    end
    $display("PASS %0d units, %0d passes", decided, passes);
    $finish;
  end

endmodule
