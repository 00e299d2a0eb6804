  // reset input history
  logic [3:0] core_reset_history;
  logic [3:0] reg_reset_history;
  bit         outputs_judged;
  bit         core_in_reset;
  bit         reg_in_reset;
  int         core_reset_serial;
  int         reg_reset_serial;

  // the domain is held from the third edge after the input falls until two edges after it rises
  function automatic bit reset_window(input logic now, input logic [3:0] history);
    return (!history[0] && !history[1]) || (now && history[0] && !history[1] && !history[2]);
  endfunction

  function automatic bit reset_near(input logic now, input logic [3:0] history);
    return !now || history != 4'hf;
  endfunction

  initial begin
    core_reset_history = 4'hf;
    reg_reset_history = 4'hf;
    outputs_judged = 1'b0;
    core_in_reset = 1'b0;
    reg_in_reset = 1'b0;
    core_reset_serial = 0;
    reg_reset_serial = 0;
  end

  // core outputs low in reset
  always @(posedge clk) begin
    core_in_reset <= reset_window(rst_n, core_reset_history);
    if (reset_window(rst_n, core_reset_history)) begin
      if (!core_in_reset)
        core_reset_serial <= core_reset_serial + 1;
      if (luma_ready || orig_ready || desc_ready)
        fail($sformatf("west ready high in core reset (luma %b orig %b desc %b)", luma_ready, orig_ready, desc_ready));
      if (coef_valid || rec_valid || dec_valid)
        fail($sformatf("east valid high in core reset (coef %b rec %b dec %b)", coef_valid, rec_valid, dec_valid));
    end
    core_reset_history <= {core_reset_history[2:0], rst_n};
  end

  // register outputs low in reset
  always @(posedge clk_reg) begin
    reg_in_reset <= reset_window(reg_rst_n, reg_reset_history);
    if (reset_window(reg_rst_n, reg_reset_history)) begin
      if (!reg_in_reset)
        reg_reset_serial <= reg_reset_serial + 1;
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
        fail($sformatf("axi handshake high in register reset (aw %b w %b ar %b b %b r %b)", s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
    end
    reg_reset_history <= {reg_reset_history[2:0], reg_rst_n};
  end

  // valid holds with its payload until ready
  bit          coef_waiting;
  bit          rec_waiting;
  bit          dec_waiting;
  logic [79:0] coef_held;
  logic [79:0] rec_held;
  logic [31:0] dec_held;
  bit          b_waiting;
  bit          r_waiting;
  logic [1:0]  b_held;
  logic [33:0] r_held;

  always @(posedge clk) begin
    if (!reset_near(rst_n, core_reset_history)) begin
      if (coef_waiting && (!coef_valid || {coef_info, coef_data} !== coef_held))
        fail("coef valid or payload changed before ready");
      if (rec_waiting && (!rec_valid || rec_data !== rec_held))
        fail("rec valid or payload changed before ready");
      if (dec_waiting && (!dec_valid || dec_data !== dec_held))
        fail("dec valid or payload changed before ready");
    end
    coef_waiting <= coef_valid && !coef_ready;
    rec_waiting <= rec_valid && !rec_ready;
    dec_waiting <= dec_valid && !dec_ready;
    coef_held <= {coef_info, coef_data};
    rec_held <= rec_data;
    dec_held <= dec_data;
  end

  always @(posedge clk_reg) begin
    if (!reset_near(reg_rst_n, reg_reset_history)) begin
      if (b_waiting && (!s_axi_bvalid || s_axi_bresp !== b_held))
        fail("bvalid or bresp changed before bready");
      if (r_waiting && (!s_axi_rvalid || {s_axi_rresp, s_axi_rdata} !== r_held))
        fail("rvalid or read data changed before rready");
    end
    b_waiting <= s_axi_bvalid && !s_axi_bready;
    r_waiting <= s_axi_rvalid && !s_axi_rready;
    b_held <= s_axi_bresp;
    r_held <= {s_axi_rresp, s_axi_rdata};
  end

  // axi request tracking
  int write_addresses_open;
  int write_data_open;
  int reads_open;

  initial begin
    write_addresses_open = 0;
    write_data_open = 0;
    reads_open = 0;
  end

  always @(posedge clk_reg) begin
    int addresses;
    int data;
    int reads;
    addresses = write_addresses_open;
    data = write_data_open;
    reads = reads_open;
    if (s_axi_awvalid && s_axi_awready) begin
      if (addresses != 0 && !reset_near(reg_rst_n, reg_reset_history))
        fail("write address accepted before the previous write response");
      addresses++;
    end
    if (s_axi_wvalid && s_axi_wready) begin
      if (data != 0 && !reset_near(reg_rst_n, reg_reset_history))
        fail("write data accepted before the previous write response");
      data++;
    end
    if (s_axi_bvalid && s_axi_bready) begin
      if ((write_addresses_open == 0 || write_data_open == 0) && !reset_near(reg_rst_n, reg_reset_history))
        fail("write response without a complete write");
      addresses--;
      data--;
    end
    if (s_axi_arvalid && s_axi_arready)
      reads++;
    if (s_axi_rvalid && s_axi_rready) begin
      if (reads_open == 0 && !reset_near(reg_rst_n, reg_reset_history))
        fail("read response without a read address");
      reads--;
    end
    if (reset_window(reg_rst_n, reg_reset_history)) begin
      addresses = 0;
      data = 0;
      reads = 0;
    end
    write_addresses_open <= addresses < 0 ? 0 : addresses;
    write_data_open <= data < 0 ? 0 : data;
    reads_open <= reads < 0 ? 0 : reads;
  end

  // watchdog
  longint last_progress;
  bit     watchdog_on;
  int     watchdog_cycles;

  initial begin
    last_progress = 0;
    watchdog_on = 1'b0;
    watchdog_cycles = 60000;
  end

  always @(posedge clk) begin
    if (luma_valid && luma_ready || orig_valid && orig_ready || desc_valid && desc_ready || coef_valid && coef_ready || rec_valid && rec_ready || dec_valid && dec_ready || !watchdog_on)
      last_progress <= cycle;
    if (watchdog_on && cycle - last_progress > watchdog_cycles) begin
      fail($sformatf("watchdog: no stream transfer for %0d cycles", watchdog_cycles));
      stop_requested = 1;
    end
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: run longer than %0d cycles", max_cycles));
      stop_requested = 1;
    end
  end

  // handshakes as the last edge saw them, for tasks that act SKEW after the edge
  logic [5:0]  stream_fired;
  logic [4:0]  axi_fired;
  bit          b_valid_seen;
  logic [1:0]  b_resp_seen;
  logic [31:0] r_data_seen;
  logic [1:0]  r_resp_seen;

  always @(posedge clk)
    stream_fired <= {dec_valid && dec_ready, rec_valid && rec_ready, coef_valid && coef_ready, desc_valid && desc_ready, orig_valid && orig_ready, luma_valid && luma_ready};

  always @(posedge clk_reg) begin
    axi_fired <= {s_axi_rvalid && s_axi_rready, s_axi_arvalid && s_axi_arready, s_axi_bvalid && s_axi_bready, s_axi_wvalid && s_axi_wready, s_axi_awvalid && s_axi_awready};
    b_valid_seen <= s_axi_bvalid;
    b_resp_seen <= s_axi_bresp;
    r_data_seen <= s_axi_rdata;
    r_resp_seen <= s_axi_rresp;
  end

  task automatic step();
    @(posedge clk);
    #(SKEW);
  endtask

  task automatic reg_step();
    @(posedge clk_reg);
    #(SKEW);
  endtask

  // progress report
  int progress_cycles;

  initial begin
    progress_cycles = 0;
    void'($value$plusargs("progress=%d", progress_cycles));
  end

  always @(posedge clk)
    if (progress_cycles != 0 && cycle % progress_cycles == 0)
      note($sformatf("cycle %0d: luma %0d orig %0d desc %0d, coef %0d rec %0d dec %0d", cycle, luma_index, orig_index, desc_index, coef_index, rec_index, dec_index));
