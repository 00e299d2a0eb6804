`timescale 1ns/1ps

module tb_xprop;

  logic        clk;
  logic        clk_reg;
  logic        rst_n;
  logic        reg_rst_n;
  logic        luma_ready;
  logic        orig_ready;
  logic        desc_ready;
  logic        coef_valid;
  logic [63:0] coef_data;
  logic [15:0] coef_info;
  logic        rec_valid;
  logic [79:0] rec_data;
  logic        dec_valid;
  logic [31:0] dec_data;
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic        s_axi_bvalid;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arready;
  logic        s_axi_rvalid;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic [15:0] scan_out;

  // inputs held known
  blackbuck_cmd dut (
    .clk           (clk),
    .clk_reg       (clk_reg),
    .rst_n         (rst_n),
    .reg_rst_n     (reg_rst_n),
    .luma_valid    (1'b0),
    .luma_ready    (luma_ready),
    .luma_data     (80'd0),
    .orig_valid    (1'b0),
    .orig_ready    (orig_ready),
    .orig_data     (80'd0),
    .desc_valid    (1'b0),
    .desc_ready    (desc_ready),
    .desc_data     (32'd0),
    .coef_valid    (coef_valid),
    .coef_ready    (1'b1),
    .coef_data     (coef_data),
    .coef_info     (coef_info),
    .rec_valid     (rec_valid),
    .rec_ready     (1'b1),
    .rec_data      (rec_data),
    .dec_valid     (dec_valid),
    .dec_ready     (1'b1),
    .dec_data      (dec_data),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (12'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (12'd0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  wire [16:0] control = {luma_ready, orig_ready, desc_ready, coef_valid, rec_valid, dec_valid, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rresp};

  integer reset_cycles;
  integer checked;
  integer bad;

  // clk_reg rises with every other clk edge
  initial begin
    clk = 1'b0;
    clk_reg = 1'b0;
    forever begin
      #0.476;
      clk = 1'b1;
      clk_reg = ~clk_reg;
      #0.476;
      clk = 1'b0;
    end
  end

  initial begin
    reset_cycles = 16;
    if ($value$plusargs("reset_cycles=%d", reset_cycles))
      $display("resets held for %0d cycles of each clock", reset_cycles);
    checked = 0;
    bad = 0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;

    // resets at minimum length
    fork
      begin
        repeat (reset_cycles)
          @(posedge clk);
        #0.05 rst_n = 1'b1;
      end
      begin
        repeat (reset_cycles)
          @(posedge clk_reg);
        #0.05 reg_rst_n = 1'b1;
      end
    join

    repeat (64) begin
      @(posedge clk);
      #0.2;
      checked = checked + 1;
      if (^control === 1'bx) begin
        bad = bad + 1;
        if (bad <= 5)
          $display("unknown control output after reset at %0t: ready %b%b%b valid %b%b%b axi aw %b w %b b %b/%b ar %b r %b/%b", $realtime, luma_ready, orig_ready, desc_ready, coef_valid, rec_valid, dec_valid, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rresp);
      end
    end
    if (bad == 0)
      $display("XPROP PASS: %0d cycles after reset with every control output known", checked);
    else
      $display("XPROP FAIL: %0d of %0d cycles with an unknown control output", bad, checked);
    $finish;
  end

endmodule
