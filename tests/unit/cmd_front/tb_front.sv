module tb_front;

  localparam int QUADRANTS = 6;
  localparam int PASSES = 128;
  localparam int DESCRIPTORS = 64;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  // stimulus from front_check.py
  logic [79:0] luma_beats [QUADRANTS * 512];
  logic [79:0] orig_beats [QUADRANTS * 256];
  logic [32:0] pass_list [PASSES];
  logic [31:0] descriptors [DESCRIPTORS];
  int          pass_count;
  int          seed;
  int          log_file;
  int          cycle;

  initial begin
    $readmemh("luma.hex", luma_beats);
    $readmemh("orig.hex", orig_beats);
    $readmemh("passes.hex", pass_list);
    for (int i = 0; i < DESCRIPTORS; i++) begin
      descriptors[i] = $urandom;
    end
    if (!$value$plusargs("passes=%d", pass_count)) begin
      $fatal(1, "missing +passes");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    log_file = $fopen("broadcast.log", "w");
  end

  // design
  logic         luma_valid;
  logic         luma_ready;
  logic [79:0]  luma_data;
  logic         orig_valid;
  logic         orig_ready;
  logic [79:0]  orig_data;
  logic         desc_valid;
  logic         desc_ready;
  logic [31:0]  desc_data;
  logic         bank_write_set;
  logic [3:0]   bank_write_enable;
  logic [7:0]   bank_write_address;
  logic [239:0] bank_write_data;
  logic [1:0]   set_full;
  logic         set_release;
  logic         set_release_index;
  logic         queue_valid;
  logic         queue_ready;
  logic [31:0]  queue_data;
  logic         pass_start;
  logic         pass_set;
  logic [31:0]  pass_desc;
  logic         pass_busy;
  logic         bc_valid;
  logic         bc_first;
  logic         bc_last;
  logic [4:0]   bc_x;
  logic [4:0]   bc_y;
  logic [39:0]  bc_cb;
  logic [39:0]  bc_cr;
  logic [199:0] bc_luma;
  logic [39:0]  bc_ld;

  cmd_west u_west (
    .clk                (clk),
    .rst_n              (rst_n),
    .luma_valid         (luma_valid),
    .luma_ready         (luma_ready),
    .luma_data          (luma_data),
    .orig_valid         (orig_valid),
    .orig_ready         (orig_ready),
    .orig_data          (orig_data),
    .desc_valid         (desc_valid),
    .desc_ready         (desc_ready),
    .desc_data          (desc_data),
    .bank_write_set     (bank_write_set),
    .bank_write_enable  (bank_write_enable),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data),
    .set_full           (set_full),
    .set_release        (set_release),
    .set_release_index  (set_release_index),
    .queue_valid        (queue_valid),
    .queue_ready        (queue_ready),
    .queue_data         (queue_data)
  );

  cmd_luma_fetch u_luma_fetch (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .bank_write_set     (bank_write_set),
    .bank_write_enable  (bank_write_enable),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data),
    .pass_start         (pass_start),
    .pass_set           (pass_set),
    .pass_desc          (pass_desc),
    .pass_busy          (pass_busy),
    .bc_valid           (bc_valid),
    .bc_first           (bc_first),
    .bc_last            (bc_last),
    .bc_x               (bc_x),
    .bc_y               (bc_y),
    .bc_cb              (bc_cb),
    .bc_cr              (bc_cr),
    .bc_luma            (bc_luma),
    .bc_ld              (bc_ld)
  );

  // west sources with random gaps
  int luma_index;
  int orig_index;
  int luma_gap;
  int orig_gap;

  assign luma_data = luma_beats[luma_index];
  assign orig_data = orig_beats[orig_index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      luma_index <= 0;
      orig_index <= 0;
      luma_valid <= 1'b0;
      orig_valid <= 1'b0;
    end else begin
      if (luma_valid && luma_ready) begin
        luma_index <= luma_index + 1;
      end
      if (orig_valid && orig_ready) begin
        orig_index <= orig_index + 1;
      end
      // a valid stays up until its beat is taken
      if (!luma_valid || luma_ready) begin
        luma_valid <= (luma_index + (luma_valid ? 1 : 0) < QUADRANTS * 512) && ($urandom % 100 >= luma_gap);
      end
      if (!orig_valid || orig_ready) begin
        orig_valid <= (orig_index + (orig_valid ? 1 : 0) < QUADRANTS * 256) && ($urandom % 100 >= orig_gap);
      end
    end
  end

  // descriptor queue
  int desc_index;
  int queue_index;

  assign desc_data = descriptors[desc_index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_index <= 0;
      queue_index <= 0;
      desc_valid <= 1'b0;
      queue_ready <= 1'b0;
    end else begin
      if (desc_valid && desc_ready) begin
        desc_index <= desc_index + 1;
      end
      if (!desc_valid || desc_ready) begin
        desc_valid <= (desc_index + (desc_valid ? 1 : 0) < DESCRIPTORS) && ($urandom % 3 != 0);
      end
      queue_ready <= $urandom % 4 == 0;
      if (queue_valid && queue_ready) begin
        if (queue_data !== descriptors[queue_index]) begin
          $fatal(1, "queue beat %0d is %h, expected %h", queue_index, queue_data, descriptors[queue_index]);
        end
        queue_index <= queue_index + 1;
      end
    end
  end

  // pass control
  // pass_start is raised in any cycle with pass_busy low, the fastest use
  // the contract allows, with random holds in between
  int  pass_index;
  int  passes_done;
  int  quadrant;
  logic hold;
  logic draining;

  assign pass_set = 1'(quadrant % 2);
  assign pass_desc = pass_list[pass_index][31:0];
  assign pass_start = rst_n && !draining && pass_index < pass_count && set_full[pass_set] && !pass_busy && !hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_index <= 0;
      passes_done <= 0;
      quadrant <= 0;
      hold <= 1'b0;
      draining <= 1'b0;
      set_release <= 1'b0;
      set_release_index <= 1'b0;
    end else begin
      hold <= $urandom % 4 == 0;
      set_release <= 1'b0;
      if (pass_start) begin
        pass_index <= pass_index + 1;
        if (pass_list[pass_index][32]) begin
          draining <= 1'b1;
        end
      end
      if (bc_valid && bc_last) begin
        passes_done <= passes_done + 1;
      end
      // the set is handed back once its last window has been broadcast
      if (draining && bc_valid && bc_last && passes_done + 1 == pass_index) begin
        draining <= 1'b0;
        set_release <= 1'b1;
        set_release_index <= pass_set;
        quadrant <= quadrant + 1;
      end
    end
  end

  // checks and log
  int timeout;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      if (luma_ready || orig_ready || desc_ready) begin
        $fatal(1, "a west ready is high in reset");
      end
    end else begin
      if (pass_start) begin
        $fwrite(log_file, "S %0d %0d %h\n", cycle, pass_set, pass_desc);
      end
      if (bc_valid) begin
        $fwrite(log_file, "B %0d %0d %0d %0d %0d %h %h %h %h\n", cycle, bc_x, bc_y, bc_first, bc_last, bc_cb, bc_cr, bc_luma, bc_ld);
      end
    end
  end

  initial begin
    cycle = 0;
    luma_gap = 10;
    orig_gap = 30;
    if ($test$plusargs("stall")) begin
      luma_gap = 60;
      orig_gap = 5;
    end
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    timeout = 0;
    while ((pass_index < pass_count || draining || queue_index < DESCRIPTORS) && timeout < 200000) begin
      @(posedge clk);
      timeout++;
    end
    if (timeout >= 200000) begin
      $fatal(1, "timeout with %0d passes started, %0d luma beats taken", pass_index, luma_index);
    end
    repeat (10) @(posedge clk);
    $fclose(log_file);
    $display("tb_front: %0d passes, %0d cycles", pass_index, cycle);
    $finish;
  end

endmodule
