module tb_cmd_rank;

  localparam int LANES = 3;

  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic                rank_clear = 1'b0;
  logic [LANES-1:0]    satd_valid = '0;
  logic [LANES*24-1:0] satd = '0;
  logic [LANES*4-1:0]  lane_cand = '1;
  logic [15:0]         lambda_satd = '0;
  logic [43:0]         mode_bits = '0;
  logic [3:0]          rank_first;
  logic [3:0]          rank_second;

  cmd_rank #(
    .LANES (LANES)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .rank_clear  (rank_clear),
    .satd_valid  (satd_valid),
    .satd        (satd),
    .lane_cand   (lane_cand),
    .lambda_satd (lambda_satd),
    .mode_bits   (mode_bits),
    .rank_first  (rank_first),
    .rank_second (rank_second)
  );

  always #5 clk = !clk;

  string path;
  int    file;
  int    checks = 0;
  int    errors = 0;
  logic  clear;
  logic  check;
  logic [3:0] want_first;
  logic [3:0] want_second;

  initial begin
    if (!$value$plusargs("cases=%s", path)) begin
      $fatal(1, "no +cases file");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    forever begin
      @(posedge clk);
      #1;
      if ($fscanf(file, "%h %h %h %h %h %h %h %h %h\n", clear, lane_cand, satd_valid, satd,
                  lambda_satd, mode_bits, check, want_first, want_second) != 9) begin
        break;
      end
      rank_clear = clear;
      if (check) begin
        checks++;
        if (rank_first !== want_first || rank_second !== want_second) begin
          errors++;
          if (errors < 10) begin
            $display("mismatch at %0t: got %0d %0d, expected %0d %0d", $time, rank_first, rank_second, want_first, want_second);
          end
        end
      end
    end
    if (checks == 0) begin
      $fatal(1, "no checks ran");
    end
    if (errors != 0) begin
      $fatal(1, "FAIL %0d of %0d units", errors, checks);
    end
    $display("PASS %0d units", checks);
    $finish;
  end

endmodule
