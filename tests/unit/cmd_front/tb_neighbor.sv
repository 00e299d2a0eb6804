module tb_neighbor;

  localparam int WORDS = 1 << 19;
  localparam int RING_BITS = 1290;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  logic [39:0] commands [WORDS];
  int          units;
  int          word_count;
  int          log_file;
  int          seed;

  // design
  logic                 gather_start = 1'b0;
  logic [31:0]          gather_desc = '0;
  logic                 gather_done;
  logic [RING_BITS-1:0] ring_cb;
  logic [RING_BITS-1:0] ring_cr;
  logic [RING_BITS-1:0] ring_t;
  logic                 capture_enable = 1'b0;
  logic                 bc_first = 1'b0;
  logic                 bc_valid = 1'b0;
  logic [4:0]           bc_x = '0;
  logic [4:0]           bc_y = '0;
  logic [39:0]          bc_ld = '0;
  logic                 rc_valid = 1'b0;
  logic                 rc_second = 1'b0;
  logic                 rc_plane = 1'b0;
  logic [4:0]           rc_x = '0;
  logic [4:0]           rc_y = '0;
  logic [39:0]          rc_data = '0;
  logic                 win_valid = 1'b0;
  logic                 win_second = 1'b0;
  logic                 edge_done;

  cmd_neighbor u_neighbor (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .gather_start   (gather_start),
    .gather_desc    (gather_desc),
    .gather_done    (gather_done),
    .ring_cb        (ring_cb),
    .ring_cr        (ring_cr),
    .ring_t         (ring_t),
    .capture_enable (capture_enable),
    .bc_first       (bc_first),
    .bc_valid       (bc_valid),
    .bc_x           (bc_x),
    .bc_y           (bc_y),
    .bc_ld          (bc_ld),
    .rc_valid       (rc_valid),
    .rc_second      (rc_second),
    .rc_plane       (rc_plane),
    .rc_x           (rc_x),
    .rc_y           (rc_y),
    .rc_data        (rc_data),
    .win_valid      (win_valid),
    .win_second     (win_second),
    .edge_done      (edge_done)
  );

  // done pulses last one cycle
  logic gather_done_q = 1'b0;
  logic edge_done_q = 1'b0;

  always @(posedge clk) begin
    gather_done_q <= gather_done;
    edge_done_q <= edge_done;
    if (gather_done && gather_done_q) begin
      $fatal(1, "gather_done is high for two cycles");
    end
    if (edge_done && edge_done_q) begin
      $fatal(1, "edge_done is high for two cycles");
    end
  end

  int          pointer;
  logic [32:0] header;
  int          width;
  int          height;
  int          wait_cycles;

  // look-ahead gathers
  // the next unit is gathered while this one's edges are still to come, as
  // cmd_ctrl does during a transform; edge_seen holds edge_done up to the
  // cycle before, because cmd_ctrl registers its start decision
  logic [32:0] next_header;
  logic        ahead;
  int          ahead_delay;
  logic        edge_seen = 1'b0;
  int          load_retries = 0;

  always @(posedge clk) begin
    if (edge_done) begin
      edge_seen <= 1'b1;
    end
    if (u_neighbor.read_valid && u_neighbor.top_busy) begin
      load_retries <= load_retries + 1;
    end
  end

  // one gather, logged with its rings; the descriptor stands a cycle ahead
  // of gather_start, as cmd_ctrl drives it, and a look-ahead gather starts
  // only if no edge_done came before its cycle
  task automatic gather(input logic [31:0] desc, input string kind, input int unit);
    int cycles;
    gather_desc = desc;
    @(negedge clk);
    if (kind == "A" && edge_seen) begin
      return;
    end
    gather_start = 1'b1;
    @(negedge clk);
    gather_start = 1'b0;
    cycles = 0;
    while (!gather_done) begin
      @(negedge clk);
      cycles++;
      if (cycles > 200) begin
        $fatal(1, "no gather_done for unit %0d", unit);
      end
    end
    $fwrite(log_file, "%s %h %0d %h %h %h\n", kind, desc, cycles + 1, ring_cb, ring_cr, ring_t);
  endtask

  // inputs change on the falling edge, so the design samples them cleanly
  initial begin
    int handle;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    handle = $fopen("units.txt", "r");
    void'($fscanf(handle, "%d %d", units, word_count));
    $fclose(handle);
    $readmemh("commands.hex", commands, 0, word_count - 1);
    log_file = $fopen("rings.log", "w");

    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    pointer = 0;
    for (int unit = 0; unit < units; unit++) begin
      header = commands[pointer][32:0];
      pointer++;
      width = 4 << header[1:0];
      height = 4 << header[3:2];

      gather(header[31:0], "G", unit);

      // first pass with capture
      repeat ($urandom % 3) @(negedge clk);
      capture_enable = 1'b1;
      for (int block_y = 0; block_y < height; block_y += 4) begin
        for (int block_x = 0; block_x < width; block_x += 4) begin
          for (int window = 0; window < 4; window++) begin
            bc_valid = 1'b1;
            bc_first = block_x == 0 && block_y == 0 && window == 0;
            bc_x = 5'(block_x + 2 * (window % 2));
            bc_y = 5'(block_y + 2 * (window / 2));
            bc_ld = commands[pointer];
            pointer++;
            @(negedge clk);
          end
        end
      end
      bc_valid = 1'b0;
      bc_first = 1'b0;
      bc_ld = 40'hbad_bad_bad0;
      capture_enable = 1'b0;
      repeat (1 + $urandom % 4) @(negedge clk);

      // reconstruction of both candidates, beside a look-ahead gather of the
      // next unit at a random cycle before edge_done; every first unit of a
      // CTU is gathered ahead
      next_header = commands[pointer + width * height][32:0];
      ahead = unit + 1 < units && (next_header[28] || $urandom % 2 == 0);
      ahead_delay = $urandom % (width * height + 24);
      edge_seen = 1'b0;
      fork
        begin
          if (ahead) begin
            repeat (ahead_delay) @(negedge clk);
            if (!edge_seen) begin
              gather(next_header[31:0], "A", unit + 1);
            end
          end
        end
        begin
          for (int candidate = 0; candidate < 2; candidate++) begin
            for (int plane = 0; plane < 2; plane++) begin
              for (int y = 0; y < height; y++) begin
                for (int x = 0; x < width; x += 4) begin
                  rc_valid = 1'b1;
                  rc_second = 1'(candidate);
                  rc_plane = 1'(plane);
                  rc_x = 5'(x);
                  rc_y = 5'(y);
                  rc_data = commands[pointer];
                  pointer++;
                  @(negedge clk);
                  if ($urandom % 4 == 0) begin
                    rc_valid = 1'b0;
                    rc_data = 40'hbad_bad_bad0;
                    @(negedge clk);
                  end
                end
              end
            end
          end
          rc_valid = 1'b0;
          rc_data = 40'hbad_bad_bad0;

          // decision
          win_valid = 1'b1;
          win_second = header[32];
          @(negedge clk);
          win_valid = 1'b0;
          wait_cycles = 0;
          while (!edge_done) begin
            @(negedge clk);
            wait_cycles++;
            if (wait_cycles > 100) begin
              $fatal(1, "no edge_done for unit %0d", unit);
            end
          end
          $fwrite(log_file, "E %h %0d\n", header, wait_cycles + 1);
        end
      join
    end
    if (pointer != word_count) begin
      $fatal(1, "used %0d command words of %0d", pointer, word_count);
    end
    $fclose(log_file);
    $display("tb_neighbor: %0d units, %0d load words read again", units, load_retries);
    $finish;
  end

endmodule
