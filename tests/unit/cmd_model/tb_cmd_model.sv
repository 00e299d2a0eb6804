module tb_cmd_model;

  localparam int RING_BITS = 1290;
  localparam int CASE_BITS = 8 + 32 + 3 * RING_BITS;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic                 model_start;
  logic [31:0]          model_desc;
  logic [RING_BITS-1:0] ring_cb;
  logic [RING_BITS-1:0] ring_cr;
  logic [RING_BITS-1:0] ring_t;
  logic                 model_done;
  logic [659:0]         models;

  cmd_model dut (.*);

  logic [CASE_BITS-1:0] cases [4096];
  logic [7:0]           delay;
  int                   case_count;
  int                   out;
  int                   wait_cycles;
  int                   done_count;
  string                path;

  always #1 clk = ~clk;

  always @(posedge clk) begin
    if (model_done) begin
      done_count <= done_count + 1;
    end
  end

  initial begin
    if (!$value$plusargs("cases=%s", path) || !$value$plusargs("count=%d", case_count)) begin
      $fatal(1, "no +cases or +count");
    end
    if (case_count > $size(cases)) begin
      $fatal(1, "too many cases");
    end
    $readmemh({path, "/cases.hex"}, cases);
    out = $fopen({path, "/result.txt"}, "w");
    model_start = 1'b0;
    {delay, model_desc, ring_t, ring_cb, ring_cr} = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    for (int i = 0; i < case_count; i++) begin
      {delay, model_desc, ring_t, ring_cb, ring_cr} = cases[i];
      done_count = 0;
      model_start = 1'b1;
      @(negedge clk);
      model_start = 1'b0;

      // a start with a delay is abandoned by the next case's start
      if (delay != 0) begin
        repeat (int'(delay) - 1) @(negedge clk);
        continue;
      end
      wait_cycles = 1;
      while (!model_done && wait_cycles < 40) begin
        @(negedge clk);
        wait_cycles++;
      end
      repeat (3) @(negedge clk);
      $fwrite(out, "%0d %0d %0d %h\n", i, wait_cycles, done_count, models);
    end
    $fclose(out);
    $finish;
  end

endmodule
