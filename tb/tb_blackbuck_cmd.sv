module tb_blackbuck_cmd;

  timeunit 1ns;
  timeprecision 1ps;

  // ports
  logic        clk;
  logic        clk_reg;
  logic        rst_n;
  logic        reg_rst_n;

  logic        luma_valid;
  logic        luma_ready;
  logic [79:0] luma_data;
  logic        orig_valid;
  logic        orig_ready;
  logic [79:0] orig_data;
  logic        desc_valid;
  logic        desc_ready;
  logic [31:0] desc_data;

  logic        coef_valid;
  logic        coef_ready;
  logic [63:0] coef_data;
  logic [15:0] coef_info;
  logic        rec_valid;
  logic        rec_ready;
  logic [79:0] rec_data;
  logic        dec_valid;
  logic        dec_ready;
  logic [31:0] dec_data;

  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;

  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  blackbuck_cmd dut (
    .clk           (clk),
    .clk_reg       (clk_reg),
    .rst_n         (rst_n),
    .reg_rst_n     (reg_rst_n),
    .luma_valid    (luma_valid),
    .luma_ready    (luma_ready),
    .luma_data     (luma_data),
    .orig_valid    (orig_valid),
    .orig_ready    (orig_ready),
    .orig_data     (orig_data),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_data     (desc_data),
    .coef_valid    (coef_valid),
    .coef_ready    (coef_ready),
    .coef_data     (coef_data),
    .coef_info     (coef_info),
    .rec_valid     (rec_valid),
    .rec_ready     (rec_ready),
    .rec_data      (rec_data),
    .dec_valid     (dec_valid),
    .dec_ready     (dec_ready),
    .dec_data      (dec_data),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // drives from tasks land this long after the edge; Verilator would otherwise let the design see them at the edge itself
  localparam real SKEW = 0.05;

  // run options
  real    period_ns;
  string  test_name;
  string  case_root;
  string  case_option;
  int     seed;
  longint cycle;
  longint reg_cycle;
  longint max_cycles;
  int     error_count;
  bit     finished;

  task automatic finish_bench();
    if (!finished) begin
      finished = 1;
      if (error_count == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL (%0d errors)", error_count);
      $finish;
    end
    forever
      @(posedge clk);
  endtask

  task automatic fail(input string message);
    if (finished)
      return;
    error_count++;
    if (error_count <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  task automatic note(input string message);
    if (!finished)
      $display("%s", message);
  endtask

  // blocks that must never wait stop the run through stop_requested
  bit stop_requested;

  always @(posedge clk)
    if (stop_requested || error_count >= 20)
      finish_bench();

  // clocks
  initial begin
    clk = 1'b0;
    clk_reg = 1'b0;
    period_ns = 0.952;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      clk_reg = ~clk_reg;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge clk_reg)
    reg_cycle <= reg_cycle + 1;

  `include "tb_case.svh"
  `include "tb_protocol.svh"
  `include "tb_west.svh"
  `include "tb_east.svh"
  `include "tb_axi.svh"
  `include "tb_reset.svh"
  `include "tb_tests.svh"

  initial begin
    cycle = 0;
    reg_cycle = 0;
    error_count = 0;
    finished = 0;
    stop_requested = 0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    test_name = "workload";
    case_root = "tests/cases";
    case_option = "";
    seed = 1;
    max_cycles = 4000000;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case_root=%s", case_root));
    void'($value$plusargs("case=%s", case_option));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($urandom(seed));
    note($sformatf("test %s seed %0d period %0.3f ns", test_name, seed, period_ns));
    initial_reset();
    run_test(test_name);
    finish_bench();
  end

endmodule
