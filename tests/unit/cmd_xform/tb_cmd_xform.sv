module tb_cmd_xform;

  import cmd_pkg::*;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         unit_start = 1'b0;
  logic [31:0]  unit_desc = '0;
  logic [3:0]   unit_first = '0;
  logic [3:0]   unit_second = '0;
  logic         unit_duplicate = 1'b0;
  config_t      unit_config;
  logic         xform_ready;
  logic         feed_second = 1'b0;
  logic         fd_valid = 1'b0;
  logic         fd_first = 1'b0;
  logic         fd_last = 1'b0;
  logic [4:0]   fd_x = '0;
  logic [4:0]   fd_y = '0;
  logic [39:0]  fd_pred_cb = '0;
  logic [39:0]  fd_pred_cr = '0;
  logic [39:0]  fd_orig_cb = '0;
  logic [39:0]  fd_orig_cr = '0;
  logic         cw_enable;
  logic         cw_buffer;
  logic [7:0]   cw_address;
  logic [127:0] cw_data;
  logic [8:0]   coef_read_pointer = '0;
  logic         tw_enable;
  logic         tw_plane;
  logic [8:0]   tw_word;
  logic [79:0]  tw_data;
  logic         rec_idle = 1'b1;
  logic         rc_valid;
  logic         rc_second;
  logic         rc_plane;
  logic [4:0]   rc_x;
  logic [4:0]   rc_y;
  logic [39:0]  rc_data;
  logic         win_valid;
  logic         win_second;
  logic         dq_push;
  logic [63:0]  dq_data;
  logic         dq_full = 1'b0;
  logic         rec_release;

  always #1 clk = !clk;

  cmd_xform dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .unit_start        (unit_start),
    .unit_desc         (unit_desc),
    .unit_first        (unit_first),
    .unit_second       (unit_second),
    .unit_duplicate    (unit_duplicate),
    .unit_config       (unit_config),
    .xform_ready       (xform_ready),
    .feed_second       (feed_second),
    .fd_valid          (fd_valid),
    .fd_first          (fd_first),
    .fd_last           (fd_last),
    .fd_x              (fd_x),
    .fd_y              (fd_y),
    .fd_pred_cb        (fd_pred_cb),
    .fd_pred_cr        (fd_pred_cr),
    .fd_orig_cb        (fd_orig_cb),
    .fd_orig_cr        (fd_orig_cr),
    .cw_enable         (cw_enable),
    .cw_buffer         (cw_buffer),
    .cw_address        (cw_address),
    .cw_data           (cw_data),
    .coef_read_pointer (coef_read_pointer),
    .tw_enable         (tw_enable),
    .tw_plane          (tw_plane),
    .tw_word           (tw_word),
    .tw_data           (tw_data),
    .rec_idle          (rec_idle),
    .rc_valid          (rc_valid),
    .rc_second         (rc_second),
    .rc_plane          (rc_plane),
    .rc_x              (rc_x),
    .rc_y              (rc_y),
    .rc_data           (rc_data),
    .win_valid         (win_valid),
    .win_second        (win_second),
    .dq_push           (dq_push),
    .dq_data           (dq_data),
    .dq_full           (dq_full),
    .rec_release       (rec_release)
  );

  // east side: coefficient and ctu buffers
  logic [127:0] coef_memory [2][256];
  logic [79:0]  ctu_memory [2][512];
  int           cycle = 0;
  int           feed_cycle = 0;
  int           win_cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cw_enable) begin
      coef_memory[cw_buffer][cw_address] <= cw_data;
    end
    if (tw_enable) begin
      ctu_memory[tw_plane][tw_word] <= tw_data;
    end
    if (rc_valid) begin
      $display("rc %0d %0d %0d %0d %03x %03x %03x %03x", rc_second, rc_plane, rc_x, rc_y,
               rc_data[9:0], rc_data[19:10], rc_data[29:20], rc_data[39:30]);
    end
    if (win_valid) begin
      win_cycle <= cycle;
      $display("win %0d cycles %0d", win_second, cycle - feed_cycle);
    end
  end

  // record queue of four entries; with dq_hold a record stays queued for up
  // to that many cycles, so that a decision meets a full queue
  int dq_hold = 0;
  int free_at [$];

  always @(posedge clk) begin
    if (dq_push && !dq_full) begin
      free_at.push_back(cycle + $urandom_range(dq_hold));
    end
    while (free_at.size() != 0 && free_at[0] <= cycle) begin
      void'(free_at.pop_front());
    end
    dq_full <= free_at.size() == 4;
  end

  // order of the decision, the last ctu write and the release
  logic dq_full_q = 1'b0;
  logic released = 1'b0;
  int   pushed = 0;
  int   releases = 0;
  int   errors = 0;
  int   held_decisions [2] = '{0, 0};

  always @(posedge clk) begin
    dq_full_q <= dq_full;
    if (win_valid && dq_full_q) begin
      held_decisions[win_second]++;
    end
    if (win_valid && !dq_full_q && !dq_push) begin
      errors++;
      $display("error %0d: decision not pushed with win_valid", cycle);
    end
    if (tw_enable && released) begin
      errors++;
      $display("error %0d: ctu write after the unit's release", cycle);
    end
    if (dut.engine_start && !dut.engine_ready) begin
      errors++;
      $display("error %0d: engine start without ready", cycle);
    end
    pushed = pushed + int'(dq_push && !dq_full);
    releases = releases + int'(rec_release);
    if (releases > pushed) begin
      errors++;
      $display("error %0d: release ahead of its record", cycle);
    end
    if (unit_start) begin
      released <= 1'b0;
    end else if (rec_release) begin
      released <= 1'b1;
    end
  end

  // stimulus
  int          file;
  int          count;
  int          sample [2][2][32][32];
  logic [31:0] header [8];
  logic [63:0] mode_bits;
  logic [63:0] record;
  int          push_cycle;

  task automatic feed(input int c, input int w, input int h, input bit first);
    int windows;
    int index;
    windows = w * h / 4;
    index = 0;
    feed_second <= c[0];
    for (int by = 0; by < h; by += 4) begin
      for (int bx = 0; bx < w; bx += 4) begin
        for (int o = 0; o < 4; o++) begin
          int x;
          int y;
          x = bx + 2 * (o & 1);
          y = by + (o & 2);
          @(negedge clk);
          if (first && index == 0) begin
            feed_cycle = cycle;
          end
          fd_valid = 1'b1;
          fd_first = index == 0;
          fd_last = index == windows - 1;
          fd_x = 5'(x);
          fd_y = 5'(y);
          for (int p = 0; p < 2; p++) begin
            logic [39:0] pred;
            logic [39:0] orig;
            pred = {10'(sample[c][p][y+1][x+1]), 10'(sample[c][p][y+1][x]), 10'(sample[c][p][y][x+1]), 10'(sample[c][p][y][x])};
            orig = {10'(sample[c][p][y+1][x+1] >> 10), 10'(sample[c][p][y+1][x] >> 10),
                    10'(sample[c][p][y][x+1] >> 10), 10'(sample[c][p][y][x] >> 10)};
            if (p == 0) begin
              fd_pred_cb = pred;
              fd_orig_cb = orig;
            end else begin
              fd_pred_cr = pred;
              fd_orig_cr = orig;
            end
          end
          index++;
        end
      end
    end
    @(negedge clk);
    fd_valid = 1'b0;
    fd_first = 1'b0;
    fd_last = 1'b0;
  endtask

  // the east side frees a unit's coefficients up to coef_delay cycles after
  // its decision, so that later units wait for room in the buffer
  int coef_delay = 0;

  initial begin
    void'($value$plusargs("coef_delay=%d", coef_delay));
    void'($value$plusargs("dq_hold=%d", dq_hold));
    file = $fopen("cases.hex", "r");
    void'($fscanf(file, "%h", count));
    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    for (int u = 0; u < count; u++) begin
      int w;
      int h;
      for (int i = 0; i < 6; i++) begin
        void'($fscanf(file, "%h", header[i]));
      end
      void'($fscanf(file, "%h", mode_bits));
      void'($fscanf(file, "%h", header[7]));
      w = 4 << header[0][1:0];
      h = 4 << header[0][3:2];
      for (int c = 0; c < 2; c++) begin
        for (int p = 0; p < 2; p++) begin
          for (int y = 0; y < h; y++) begin
            for (int x = 0; x < w; x++) begin
              void'($fscanf(file, "%h", sample[c][p][y][x]));
            end
          end
        end
      end
      @(negedge clk);
      while (!xform_ready) begin
        @(negedge clk);
      end
      unit_start = 1'b1;
      unit_desc = header[0];
      unit_first = header[1][3:0];
      unit_second = header[2][3:0];
      unit_duplicate = header[3][0];
      unit_config.qp = header[4][5:0];
      unit_config.lambda_satd = 16'd64;
      unit_config.lambda_sse = header[5][15:0];
      unit_config.mode_bits = mode_bits[43:0];
      @(negedge clk);
      unit_start = 1'b0;
      unit_config = '0;
      repeat (2) @(negedge clk);
      // a 32 x 32 unit takes a pass for each candidate and plane
      for (int f = 0; f < (w * h == 1024 ? 4 : 2); f++) begin
        if (f > 0) begin
          while (!xform_ready) begin
            @(negedge clk);
          end
        end
        feed(w * h == 1024 ? f / 2 : f, w, h, f == 0);
      end
      while (!(dq_push && !dq_full)) begin
        @(posedge clk);
      end
      record = dq_data;
      push_cycle = cycle;
      $display("unit %0x %0x %0x %0x", record[31:0], {record[44:43], record[42:41]}, record[48:45], record[52:49]);
      for (int c = 0; c < 2; c++) begin
        for (int i = 0; i < w * h / 4; i++) begin
          logic [127:0] word;
          word = coef_memory[c][8'(record[39:32] + 8'(i))];
          $display("cw %0d %04x %04x %04x %04x %04x %04x %04x %04x", c, word[15:0], word[31:16], word[47:32],
                   word[63:48], word[79:64], word[95:80], word[111:96], word[127:112]);
        end
      end
      // the ctu buffer holds the winner once the unit is released
      while (!rec_release) begin
        @(posedge clk);
      end
      $display("release %0d cycles after the record", cycle - push_cycle);
      for (int p = 0; p < 2; p++) begin
        for (int y = 0; y < h; y += 2) begin
          for (int x = 0; x < w; x += 4) begin
            int yc;
            int xc;
            logic [79:0] patch;
            xc = int'(record[48:45]) * 4;
            yc = int'(record[52:49]) * 4;
            patch = ctu_memory[p][((yc + y) / 2) * 16 + (xc + x) / 4];
            $display("tw %0d %0x %03x %03x %03x %03x %03x %03x %03x %03x", p, ((yc + y) / 2) * 16 + (xc + x) / 4,
                     patch[9:0], patch[19:10], patch[29:20], patch[39:30], patch[49:40], patch[59:50], patch[69:60], patch[79:70]);
          end
        end
      end
      @(negedge clk);
      fork
        automatic int words = w * h / 4;
        automatic int delay = $urandom_range(coef_delay);
        begin
          repeat (delay) @(negedge clk);
          coef_read_pointer = coef_read_pointer + 9'(words);
        end
      join_none
    end
    $display("done, %0d order errors, %0d and %0d decisions of each candidate met a full queue", errors,
             held_decisions[0], held_decisions[1]);
    $finish;
  end

  initial begin
    #4000000;
    $display("timeout");
    $finish;
  end

endmodule
