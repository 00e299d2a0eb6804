module tb_cmd_lane #(
  parameter logic [10:0] CANDIDATES = 11'h7ff
);

  localparam int RING_BITS = 1290;
  localparam int STEP_BITS = 448;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic                 enable;
  logic [3:0]           cand;
  logic [31:0]          desc;
  logic [109:0]         model;
  logic [RING_BITS-1:0] ring_cb;
  logic [RING_BITS-1:0] ring_cr;
  logic                 bc_valid;
  logic                 bc_first;
  logic                 bc_last;
  logic [4:0]           bc_x;
  logic [4:0]           bc_y;
  logic [39:0]          bc_cb;
  logic [39:0]          bc_cr;
  logic [199:0]         bc_luma;
  logic                 satd_valid;
  logic [23:0]          satd;
  logic                 fd_valid;
  logic                 fd_first;
  logic                 fd_last;
  logic [4:0]           fd_x;
  logic [4:0]           fd_y;
  logic [39:0]          fd_pred_cb;
  logic [39:0]          fd_pred_cr;
  logic [39:0]          fd_orig_cb;
  logic [39:0]          fd_orig_cr;

  cmd_lane #(
    .CANDIDATES (CANDIDATES)
  ) dut (.*);

  logic [STEP_BITS-1:0]   steps [1 << 17];
  logic [2*RING_BITS-1:0] rings [256];
  int                     step_count;
  int                     ring_count;
  int                     out;
  int                     cycle;
  int                     tick = 0;
  string                  path;

  always #1 clk = ~clk;

  initial begin
    if (!$value$plusargs("cases=%s", path)) begin
      $fatal(1, "no +cases");
    end
    step_count = 0;
    ring_count = 0;
    void'($value$plusargs("steps=%d", step_count));
    void'($value$plusargs("rings=%d", ring_count));
    if (step_count > $size(steps) || ring_count > $size(rings)) begin
      $fatal(1, "too many steps or rings");
    end
    $readmemh({path, "/steps.hex"}, steps);
    $readmemh({path, "/rings.hex"}, rings);
    out = $fopen({path, "/result.txt"}, "w");
    {enable, cand, desc, model, bc_valid, bc_first, bc_last, bc_x, bc_y, bc_cb, bc_cr, bc_luma} = '0;
    {ring_cb, ring_cr} = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    for (cycle = 0; cycle < step_count; cycle++) begin
      @(negedge clk);
      {enable, cand, desc, model, bc_valid, bc_first, bc_last, bc_x, bc_y, bc_cb, bc_cr, bc_luma}
        = steps[cycle][STEP_BITS-9:0];
      {ring_cb, ring_cr} = rings[steps[cycle][STEP_BITS-1 -: 8]];
    end
    @(negedge clk);
    bc_valid = 1'b0;
    repeat (20) @(posedge clk);
    $fclose(out);
    $finish;
  end

  // tick counts clock edges, the checker fits one offset to the steps
  always @(posedge clk) begin
    tick <= tick + 1;
    if (rst_n && fd_valid) begin
      $fwrite(out, "F %0d %0d %0d %0d %0d %h %h %h %h\n", tick, fd_first, fd_last, fd_x, fd_y,
              fd_pred_cb, fd_pred_cr, fd_orig_cb, fd_orig_cr);
    end
    if (rst_n && satd_valid) begin
      $fwrite(out, "S %0d %0d\n", tick, satd);
    end
  end

endmodule
