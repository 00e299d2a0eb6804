module tb_cmd_regs;

  import cmd_pkg::*;

  logic        clk_reg = 1'b0;
  logic        rst_n = 1'b0;
  logic        awvalid = 1'b0;
  logic        awready;
  logic [11:0] awaddr = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        bvalid;
  logic        bready = 1'b0;
  logic [1:0]  bresp;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [11:0] araddr = '0;
  logic        rvalid;
  logic        rready = 1'b0;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  config_t     register_config;
  logic        commit_pending;
  logic        commit_ack = 1'b0;
  logic        core_idle = 1'b0;
  logic [31:0] units_sent = '0;

  cmd_regs dut (
    .clk_reg         (clk_reg),
    .rst_n           (rst_n),
    .s_axi_awvalid   (awvalid),
    .s_axi_awready   (awready),
    .s_axi_awaddr    (awaddr),
    .s_axi_wvalid    (wvalid),
    .s_axi_wready    (wready),
    .s_axi_wdata     (wdata),
    .s_axi_wstrb     (wstrb),
    .s_axi_bvalid    (bvalid),
    .s_axi_bready    (bready),
    .s_axi_bresp     (bresp),
    .s_axi_arvalid   (arvalid),
    .s_axi_arready   (arready),
    .s_axi_araddr    (araddr),
    .s_axi_rvalid    (rvalid),
    .s_axi_rready    (rready),
    .s_axi_rdata     (rdata),
    .s_axi_rresp     (rresp),
    .register_config (register_config),
    .commit_pending  (commit_pending),
    .commit_ack      (commit_ack),
    .core_idle       (core_idle),
    .units_sent      (units_sent)
  );

  always #5 clk_reg = !clk_reg;

  int errors = 0;
  int checks = 0;

  task automatic expect_equal(input string what, input logic [31:0] got, input logic [31:0] want);
    checks++;
    if (got !== want) begin
      errors++;
      if (errors < 20) begin
        $display("%0t %s: got %h, expected %h", $time, what, got, want);
      end
    end
  endtask

  // register model
  logic [31:0] model [12];
  logic [31:0] field_mask [12];
  logic        wrong;

  function automatic int slot(input logic [11:0] address);
    if (address[1:0] != 2'b00 || address > 12'h024) begin
      return -1;
    end
    return int'(address[11:2]);
  endfunction

  task automatic model_reset();
    for (int i = 0; i < 12; i++) begin
      model[i] = '0;
      field_mask[i] = '0;
    end
    model[0] = 32'h424b4344;
    model[1] = wrong ? 32'd33 : 32'd32;
    model[2] = 32'd64;
    model[3] = 32'd1024;
    model[8] = 32'h55354431;
    model[9] = 32'h00000665;
    field_mask[1] = 32'h3f;
    field_mask[2] = 32'hffff;
    field_mask[3] = 32'hffff;
    field_mask[8] = 32'hffffffff;
    field_mask[9] = 32'hfff;
  endtask

  function automatic logic [31:0] model_read(input logic [11:0] address);
    int i;
    i = slot(address);
    if (i < 0) begin
      return '0;
    end
    if (i == 5) begin
      return {30'd0, core_idle, commit_pending};
    end
    if (i == 6) begin
      return units_sent;
    end
    return model[i];
  endfunction

  task automatic model_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    int i;
    logic [31:0] bytes;
    i = slot(address);
    bytes = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    if (i >= 0) begin
      model[i] = (model[i] & ~(bytes & field_mask[i])) | (data & bytes & field_mask[i]);
    end
  endtask

  // AXI driver, all signals change on the falling edge
  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                input int address_delay, input int data_delay, input int response_delay);
    int  cycle;
    bit  address_done;
    bit  data_done;
    bit  address_fire;
    bit  data_fire;
    cycle = 0;
    address_done = 0;
    data_done = 0;
    while (!address_done || !data_done) begin
      awvalid = !address_done && cycle >= address_delay;
      awaddr = address;
      wvalid = !data_done && cycle >= data_delay;
      wdata = data;
      wstrb = strobe;
      #1;
      address_fire = awvalid && awready;
      data_fire = wvalid && wready;
      @(negedge clk_reg);
      address_done |= address_fire;
      data_done |= data_fire;
      cycle++;
    end
    awvalid = 0;
    wvalid = 0;
    repeat (response_delay) @(negedge clk_reg);
    bready = 1;
    #1;
    while (!bvalid) begin
      @(negedge clk_reg);
    end
    expect_equal("bresp", 32'(bresp), 0);
    @(negedge clk_reg);
    bready = 0;
    model_write(address, data, strobe);
  endtask

  task automatic read_register(input logic [11:0] address, input int response_delay, output logic [31:0] data);
    arvalid = 1;
    araddr = address;
    #1;
    while (!arready) begin
      @(negedge clk_reg);
    end
    @(negedge clk_reg);
    arvalid = 0;
    repeat (response_delay) @(negedge clk_reg);
    rready = 1;
    #1;
    while (!rvalid) begin
      @(negedge clk_reg);
    end
    data = rdata;
    expect_equal("rresp", 32'(rresp), 0);
    @(negedge clk_reg);
    rready = 0;
  endtask

  task automatic check_register(input logic [11:0] address);
    logic [31:0] data;
    logic [31:0] want;
    want = model_read(address);
    read_register(address, $urandom_range(0, 2), data);
    expect_equal($sformatf("read %h", address), data, want);
  endtask

  // commit acknowledge of the core side, with a settable delay
  bit ack_enable = 0;
  int ack_delay = 0;
  int copies = 0;

  initial begin
    forever begin
      @(negedge clk_reg);
      if (ack_enable && commit_pending && !commit_ack) begin
        repeat (ack_delay) @(negedge clk_reg);
        commit_ack = 1;
        copies++;
      end else if (commit_ack && !commit_pending) begin
        repeat (ack_delay) @(negedge clk_reg);
        commit_ack = 0;
      end
    end
  end

  // handshake outputs stay low in reset
  always @(negedge clk_reg) begin
    if (!rst_n && (awready || wready || bvalid || arready || rvalid)) begin
      errors++;
      $display("%0t handshake output high in reset", $time);
    end
  end

  logic [11:0] addresses [14] = '{12'h000, 12'h004, 12'h008, 12'h00c, 12'h010, 12'h014, 12'h018,
                                  12'h01c, 12'h020, 12'h024, 12'h028, 12'h002, 12'h800, 12'hffc};

  initial begin
    logic [31:0] data;
    logic [31:0] previous;
    wrong = $test$plusargs("wrong");
    model_reset();
    repeat (4) @(negedge clk_reg);
    rst_n = 1;

    // reset values
    foreach (addresses[i]) begin
      check_register(addresses[i]);
    end
    expect_equal("config after reset", 32'(register_config != CONFIG_RESET), 0);

    // random traffic, every order of address and data
    for (int n = 0; n < 400; n++) begin
      logic [11:0] address;
      address = addresses[$urandom_range(0, 13)];
      if (address == 12'h010) begin
        address = 12'h004;
      end
      core_idle = 1'($urandom);
      units_sent = $urandom;
      if ($urandom_range(0, 1) == 0) begin
        write_register(address, $urandom, 4'($urandom), $urandom_range(0, 3), $urandom_range(0, 3), $urandom_range(0, 3));
      end else begin
        check_register(address);
      end
      expect_equal("qp", 32'(register_config.qp), model[1]);
      expect_equal("lambda_satd", 32'(register_config.lambda_satd), model[2]);
      expect_equal("lambda_sse", 32'(register_config.lambda_sse), model[3]);
      expect_equal("mode_bits low", register_config.mode_bits[31:0], model[8]);
      expect_equal("mode_bits high", 32'(register_config.mode_bits[43:32]), model[9]);
    end

    // write and read of one register in one cycle
    for (int n = 0; n < 8; n++) begin
      previous = model[2];
      fork
        write_register(12'h008, $urandom, 4'hf, 0, 0, 0);
        read_register(12'h008, 0, data);
      join
      expect_equal("read beside write", data, previous);
      check_register(12'h008);
    end

    // commit handshake
    write_register(12'h010, 32'h0, 4'hf, 0, 0, 0);
    expect_equal("no commit on 0", 32'(commit_pending), 0);
    write_register(12'h010, 32'h1, 4'he, 0, 0, 0);
    expect_equal("no commit without strobe", 32'(commit_pending), 0);
    write_register(12'h010, 32'h1, 4'h1, 1, 0, 0);
    expect_equal("commit pending", 32'(commit_pending), 1);
    check_register(12'h014);
    ack_enable = 1;
    repeat (6) @(negedge clk_reg);
    expect_equal("commit taken", 32'(commit_pending), 0);
    expect_equal("copies", copies, 1);
    check_register(12'h014);

    // a commit written while the acknowledge is still high
    ack_delay = 12;
    write_register(12'h010, 32'h1, 4'h1, 0, 0, 0);
    while (!commit_ack) @(negedge clk_reg);
    while (commit_pending) @(negedge clk_reg);
    write_register(12'h010, 32'h1, 4'h1, 0, 0, 0);
    expect_equal("commit waits for the acknowledge to fall", 32'(commit_pending), 0);
    read_register(12'h014, 0, data);
    expect_equal("status shows the waiting commit", 32'(data[0]), 1);
    repeat (60) @(negedge clk_reg);
    expect_equal("copies after the second commit", copies, 3);
    expect_equal("nothing pending", 32'(commit_pending), 0);
    ack_delay = 0;

    // reset in the middle of a write, then an access at once
    fork
      write_register(12'h00c, 32'h1234, 4'hf, 0, 3, 0);
      begin
        @(negedge clk_reg);
        @(negedge clk_reg);
        rst_n = 0;
        repeat (16) @(negedge clk_reg);
        rst_n = 1;
      end
    join_any
    disable fork;
    awvalid = 0;
    wvalid = 0;
    bready = 0;
    while (!rst_n) @(negedge clk_reg);
    model_reset();
    commit_ack = 0;
    check_register(12'h00c);
    foreach (addresses[i]) begin
      check_register(addresses[i]);
    end

    if (checks < 100) begin
      $fatal(1, "only %0d checks ran", checks);
    end
    if (errors != 0) begin
      $fatal(1, "FAIL %0d errors in %0d checks", errors, checks);
    end
    $display("PASS %0d checks", checks);
    $finish;
  end

endmodule
