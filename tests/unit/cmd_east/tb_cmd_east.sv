module tb_cmd_east;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cw_enable = 1'b0;
  logic         cw_buffer = 1'b0;
  logic [7:0]   cw_address = '0;
  logic [127:0] cw_data = '0;
  logic [8:0]   coef_read_pointer;
  logic         tw_enable = 1'b0;
  logic         tw_plane = 1'b0;
  logic [8:0]   tw_word = '0;
  logic [79:0]  tw_data = '0;
  logic         rec_idle;
  logic         dq_push = 1'b0;
  logic [63:0]  dq_data = '0;
  logic         dq_full;
  logic         rec_release = 1'b0;
  logic         coef_valid;
  logic         coef_ready = 1'b0;
  logic [63:0]  coef_data;
  logic [15:0]  coef_info;
  logic         rec_valid;
  logic         rec_ready = 1'b0;
  logic [79:0]  rec_data;
  logic         dec_valid;
  logic         dec_ready = 1'b0;
  logic [31:0]  dec_data;
  logic [31:0]  units_sent;

  cmd_east dut (.*);

  always #5 clk = !clk;

  int errors = 0;
  int units = 0;
  int stall_percent = 30;

  typedef struct packed {
    logic [15:0] info;
    logic [63:0] data;
  } coef_beat_t;

  logic [31:0] want_dec [$];
  coef_beat_t  want_coef [$];
  logic [79:0] want_rec [$];
  int          coef_beats = 0;
  int          rec_beats = 0;

  task automatic fail(input string what);
    errors++;
    if (errors < 20) begin
      $display("%0t %s", $time, what);
    end
  endtask

  // writer in place of the transform path
  logic [8:0] coef_write_pointer = '0;
  int         free_after [1024];
  int         rec_pushed = 0;
  int         coef_collisions = 0;
  int         rec_collisions = 0;

  always @(posedge clk) begin
    if (dut.coef_request && dut.coef_hit) begin
      coef_collisions++;
    end
    if (dut.rec_request && dut.rec_hit) begin
      rec_collisions++;
    end
  end

  task automatic push_record(input logic [31:0] decision, input logic [7:0] base, input logic winner,
                             input int log2w, input int log2h, input int column, input int row,
                             input logic release_now);
    while (dq_full) begin
      @(negedge clk);
    end
    dq_push = 1;
    rec_release = release_now;
    dq_data = {11'd0, 4'(row), 4'(column), 2'(log2h), 2'(log2w), winner, base, decision};
    @(negedge clk);
    dq_push = 0;
    rec_release = 0;
    want_dec.push_back(decision);
  endtask

  task automatic write_unit();
    int log2w;
    int log2h;
    int width;
    int height;
    int samples;
    int words;
    int column;
    int row;
    logic winner;
    logic [127:0] level_word;
    logic [79:0]  patch;
    logic [31:0]  decision;
    logic release_late;
    int word;
    log2w = $urandom_range(0, 3);
    log2h = $urandom_range(0, 3);
    width = 4 << log2w;
    height = 4 << log2h;
    samples = width * height;
    words = samples / 4;
    column = $urandom_range(0, 16 - width / 4);
    row = $urandom_range(0, 16 - height / 4);
    winner = 1'($urandom);
    decision = $urandom;

    // levels of both candidates into a free region
    while (9'(coef_write_pointer + 9'(words) - coef_read_pointer) > 9'd256 || (coef_write_pointer - coef_read_pointer) == 9'd256) begin
      @(negedge clk);
    end
    for (int k = 0; k < words; k++) begin
      for (int candidate = 0; candidate < 2; candidate++) begin
        level_word = {$urandom, $urandom, $urandom, $urandom};
        while ($urandom_range(0, 2) == 0) begin
          @(negedge clk);
        end
        cw_enable = 1;
        cw_buffer = 1'(candidate);
        cw_address = 8'(coef_write_pointer[7:0] + 8'(k));
        cw_data = level_word;
        @(negedge clk);
        cw_enable = 0;
        if (1'(candidate) == winner) begin
          want_coef.push_back('{info: {3'd0, 1'b0, 1'b0, k >= words / 2, 10'((k % (words / 2)) * 8)}, data: level_word[63:0]});
          want_coef.push_back('{info: {3'd0, k == words - 1, k % (words / 2) == words / 2 - 1, k >= words / 2, 10'((k % (words / 2)) * 8 + 4)}, data: level_word[127:64]});
        end
      end
    end

    // a second candidate's win sends its record before its reconstruction,
    // which is released to the reader only after its last patch
    release_late = 1'($urandom);
    if (release_late) begin
      push_record(decision, coef_write_pointer[7:0], winner, log2w, log2h, column, row, 1'b0);
    end

    // reconstruction, each word once its earlier patch is sent
    for (int plane = 0; plane < 2; plane++) begin
      for (int y = 0; y < height / 2; y++) begin
        for (int x = 0; x < width / 4; x++) begin
          patch = {$urandom, $urandom, $urandom};
          word = plane * 512 + (row * 2 + y) * 16 + column + x;
          while (rec_beats < free_after[word]) begin
            @(negedge clk);
          end
          while ($urandom_range(0, 2) == 0) begin
            @(negedge clk);
          end
          tw_enable = 1;
          tw_plane = 1'(plane);
          tw_word = 9'((row * 2 + y) * 16 + column + x);
          tw_data = patch;
          @(negedge clk);
          tw_enable = 0;
          want_rec.push_back(patch);
          rec_pushed++;
          free_after[word] = rec_pushed;
        end
      end
    end

    if (release_late) begin
      while ($urandom_range(0, 2) == 0) begin
        @(negedge clk);
      end
      rec_release = 1;
      @(negedge clk);
      rec_release = 0;
    end else begin
      push_record(decision, coef_write_pointer[7:0], winner, log2w, log2h, column, row, 1'b1);
    end
    coef_write_pointer = coef_write_pointer + 9'(words);
    units++;
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1;
  end

  // random ready
  always @(negedge clk) begin
    coef_ready = $urandom_range(0, 99) >= stall_percent;
    rec_ready = $urandom_range(0, 99) >= stall_percent;
    dec_ready = $urandom_range(0, 99) >= stall_percent;
  end

  // monitors, with the valid and payload rules of the interface
  logic        coef_held;
  logic [79:0] coef_last_payload;
  logic        rec_held;
  logic [79:0] rec_last_payload;
  logic        dec_held;
  logic [31:0] dec_last_payload;
  int          dec_sent = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (coef_valid || rec_valid || dec_valid) begin
        fail("valid high in reset");
      end
    end
    if (coef_held && (!coef_valid || {coef_info, coef_data} != coef_last_payload)) begin
      fail("coef valid or payload changed before ready");
    end
    if (rec_held && (!rec_valid || rec_data != rec_last_payload)) begin
      fail("rec valid or payload changed before ready");
    end
    if (dec_held && (!dec_valid || dec_data != dec_last_payload)) begin
      fail("dec valid or payload changed before ready");
    end
    coef_held <= coef_valid && !coef_ready;
    coef_last_payload <= {coef_info, coef_data};
    rec_held <= rec_valid && !rec_ready;
    rec_last_payload <= rec_data;
    dec_held <= dec_valid && !dec_ready;
    dec_last_payload <= dec_data;

    if (coef_valid && coef_ready) begin
      coef_beats++;
      if (want_coef.size() == 0) begin
        fail("unexpected coef beat");
      end else begin
        if ({coef_info, coef_data} !== {want_coef[0].info, want_coef[0].data}) begin
          fail($sformatf("coef beat %0d: got %h %h, expected %h %h", coef_beats, coef_info, coef_data, want_coef[0].info, want_coef[0].data));
        end
        void'(want_coef.pop_front());
      end
    end
    if (rec_valid && rec_ready) begin
      rec_beats++;
      if (want_rec.size() == 0) begin
        fail("unexpected rec beat");
      end else begin
        if (rec_data !== want_rec[0]) begin
          fail($sformatf("rec beat %0d: got %h, expected %h", rec_beats, rec_data, want_rec[0]));
        end
        void'(want_rec.pop_front());
      end
    end
    if (dec_valid && dec_ready) begin
      dec_sent++;
      if (want_dec.size() == 0) begin
        fail("unexpected dec beat");
      end else begin
        if (dec_data !== want_dec[0]) begin
          fail($sformatf("dec: got %h, expected %h", dec_data, want_dec[0]));
        end
        void'(want_dec.pop_front());
      end
    end
  end

  initial begin
    int limit;
    if ($test$plusargs("wrong")) begin
      force dut.coef_info[10] = 1'b0;
    end
    repeat (6) @(negedge clk);
    for (int n = 0; n < 200; n++) begin
      if (n == 100) begin
        stall_percent = 0;
      end
      if (n == 150) begin
        stall_percent = 80;
      end
      write_unit();
    end
    limit = 0;
    while ((want_coef.size() != 0 || want_rec.size() != 0 || want_dec.size() != 0) && limit < 200000) begin
      @(negedge clk);
      limit++;
    end
    if (want_coef.size() != 0 || want_rec.size() != 0 || want_dec.size() != 0) begin
      fail($sformatf("left unsent: %0d coef, %0d rec, %0d dec", want_coef.size(), want_rec.size(), want_dec.size()));
    end
    repeat (4) @(negedge clk);
    if (units_sent != 32'(dec_sent) || dec_sent != units) begin
      fail($sformatf("units_sent %0d, dec beats %0d, units %0d", units_sent, dec_sent, units));
    end
    if (coef_read_pointer != coef_write_pointer) begin
      fail($sformatf("coef_read_pointer %h, expected %h", coef_read_pointer, coef_write_pointer));
    end
    if (!rec_idle) begin
      fail("rec_idle low at the end");
    end
    if (units == 0 || coef_beats == 0 || rec_beats == 0) begin
      $fatal(1, "nothing was checked");
    end
    if (errors != 0) begin
      $fatal(1, "FAIL %0d errors", errors);
    end
    if (coef_collisions == 0 || rec_collisions == 0) begin
      $fatal(1, "no read met a write");
    end
    $display("PASS %0d units, %0d coef beats, %0d rec beats, %0d and %0d reads delayed by writes", units, coef_beats, rec_beats, coef_collisions, rec_collisions);
    $finish;
  end

endmodule
