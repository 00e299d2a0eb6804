module tb_capacity;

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

  logic        s_axi_awready;
  logic        s_axi_wready;
  logic        s_axi_bvalid;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arready;
  logic        s_axi_rvalid;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic [15:0] scan_out;

  // AXI and scan idle
  logic        s_axi_awvalid = 1'b0;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bready = 1'b1;
  logic        s_axi_arvalid = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_rready = 1'b1;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;

  blackbuck_cmd dut (.*);

  // run options
  string  case_root;
  string  case_option;
  string  held;
  longint quiet_cycles;
  longint max_cycles;
  longint cycle;
  int     error_count;
  bit     finished;

  task automatic finish_bench();
    if (!finished) begin
      finished = 1;
      if (error_count == 0)
        $display("CAPACITY PASS");
      else
        $display("CAPACITY FAIL (%0d errors)", error_count);
      $finish;
    end
    forever
      @(posedge clk);
  endtask

  task automatic fail(input string message);
    error_count++;
    if (error_count <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  task automatic note(input string message);
    $display("%s", message);
  endtask

  // clocks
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

  always @(posedge clk)
    cycle <= cycle + 1;

  `include "tb_case.svh"
  `include "tb_west.svh"

  // last beat of each unit on each east stream
  int coef_end [0:UNIT_LIMIT-1];
  int rec_end [0:UNIT_LIMIT-1];

  task automatic unit_ends();
    int coef_sum;
    int rec_sum;
    int samples;
    coef_sum = 0;
    rec_sum = 0;
    for (int i = 0; i < desc_count; i++) begin
      samples = (4 << desc_beats[i][1:0]) * (4 << desc_beats[i][3:2]);
      coef_sum += samples / 2;
      rec_sum += samples / 4;
      coef_end[i] = coef_sum;
      rec_end[i] = rec_sum;
    end
  endtask

  function automatic int units_in(input string stream, input int beats);
    int units;
    units = 0;
    while (units < desc_count && beats >= (stream == "coef" ? coef_end[units] : stream == "rec" ? rec_end[units] : units + 1))
      units++;
    return units;
  endfunction

  // east streams, each checked against the case
  bit holding;
  int coef_index;
  int rec_index;
  int dec_index;

  initial begin
    holding = 1'b1;
    coef_ready = 1'b0;
    rec_ready = 1'b0;
    dec_ready = 1'b0;
    coef_index = 0;
    rec_index = 0;
    dec_index = 0;
  end

  task automatic take(input string stream, input int index, input int count, input logic [79:0] got, input logic [79:0] expected);
    if (index >= count)
      fail($sformatf("%s beat %0d beyond the %0d expected", stream, index, count));
    else if (got !== expected)
      fail($sformatf("%s beat %0d: got %h, expected %h", stream, index, got, expected));
  endtask

  always @(posedge clk) begin
    if (coef_valid && coef_ready) begin
      take("coef", coef_index, coef_count, {coef_info, coef_data}, coef_beats[coef_index]);
      coef_index <= coef_index + 1;
    end
    if (rec_valid && rec_ready) begin
      take("rec", rec_index, rec_count, rec_data, rec_beats[rec_index]);
      rec_index <= rec_index + 1;
    end
    if (dec_valid && dec_ready) begin
      take("dec", dec_index, dec_count, 80'(dec_data), 80'(dec_beats[dec_index]));
      dec_index <= dec_index + 1;
    end
    coef_ready <= !(holding && held == "coef");
    rec_ready <= !(holding && held == "rec");
    dec_ready <= !(holding && held == "dec");
  end

  // quiet time between transfers on any port, the stall itself left out of the longest gap
  longint last_transfer = 0;
  longint longest_gap = 0;
  bit     gap_counted = 1'b1;
  bit     port_moved;

  assign port_moved = luma_valid && luma_ready || orig_valid && orig_ready || desc_valid && desc_ready
                   || coef_valid && coef_ready || rec_valid && rec_ready || dec_valid && dec_ready;

  always @(posedge clk) begin
    if (port_moved) begin
      if (gap_counted && cycle - last_transfer > longest_gap)
        longest_gap <= cycle - last_transfer;
      last_transfer <= cycle;
    end
  end

  // decisions taken inside the block, read for the run record only
  int decisions = 0;

  always @(posedge clk)
    if (dut.u_xform.win_valid)
      decisions <= decisions + 1;

  int     units;
  longint stall_cycle;

  initial begin
    cycle = 0;
    error_count = 0;
    finished = 0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    case_root = "tests/cases";
    case_option = "";
    held = "";
    quiet_cycles = 0;
    max_cycles = 4000000;
    void'($value$plusargs("case_root=%s", case_root));
    void'($value$plusargs("case=%s", case_option));
    void'($value$plusargs("held=%s", held));
    void'($value$plusargs("quiet_cycles=%d", quiet_cycles));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    if (case_option == "" || !(held inside {"dec", "rec", "coef"}) || quiet_cycles <= 0) begin
      fail("the run needs +case=NAME, +held=dec, rec or coef, and +quiet_cycles=N");
      finish_bench();
    end
    load_case(case_option);
    unit_ends();

    // no AXI traffic, so the case must use the reset configuration
    if (case_config[0] != 32 || case_config[1] != 64 || case_config[2] != 1024 || case_config[3] != 32'h55354431 || case_config[4] != 32'h665) begin
      fail({case_option, " needs a configuration other than the reset values"});
      finish_bench();
    end

    // both resets for 16 register cycles
    repeat (16)
      @(posedge clk_reg);
    #0.05;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    west_run = 1'b1;
    desc_run = 1'b1;

    // held stream low until the block stalls
    while (cycle - last_transfer < quiet_cycles && cycle < max_cycles)
      @(posedge clk);
    if (cycle >= max_cycles) begin
      fail($sformatf("no stall of %0d cycles within %0d cycles", quiet_cycles, max_cycles));
      finish_bench();
    end
    units = desc_count;
    if (held != "dec" && units_in("dec", dec_index) < units)
      units = units_in("dec", dec_index);
    if (held != "rec" && units_in("rec", rec_index) < units)
      units = units_in("rec", rec_index);
    if (held != "coef" && units_in("coef", coef_index) < units)
      units = units_in("coef", coef_index);
    stall_cycle = cycle;
    $display("CAPACITY case %s held %s units %0d decisions %0d descriptors %0d beats dec %0d rec %0d coef %0d stalled at cycle %0d, quiet since %0d",
             case_option, held, units, decisions, desc_index, dec_index, rec_index, coef_index, cycle, last_transfer);
    if (units >= desc_count)
      fail($sformatf("all %0d units of %s went out with %s held, so the case does not reach the capacity", desc_count, case_option, held));
    if (!(held == "dec" ? dec_valid : held == "rec" ? rec_valid : coef_valid))
      fail({"the block stalled without a beat waiting on ", held});

    // release, then every stream to the end of the case
    gap_counted = 1'b0;
    holding = 1'b0;
    wait (last_transfer > stall_cycle || cycle >= max_cycles);
    gap_counted = 1'b1;
    while (!(coef_index >= coef_count && rec_index >= rec_count && dec_index >= dec_count) && cycle < max_cycles)
      @(posedge clk);
    repeat (1000)
      @(posedge clk);
    if (coef_index != coef_count || rec_index != rec_count || dec_index != dec_count)
      fail($sformatf("east beats dec %0d rec %0d coef %0d of %0d %0d %0d at the end", dec_index, rec_index, coef_index, dec_count, rec_count, coef_count));
    if (!west_done())
      fail($sformatf("west beats luma %0d orig %0d desc %0d of %0d %0d %0d at the end", luma_index, orig_index, desc_index, luma_count, orig_count, desc_count));
    $display("CAPACITY end at cycle %0d, longest gap between transfers %0d cycles", cycle, longest_gap);
    if (2 * longest_gap > quiet_cycles)
      fail($sformatf("a gap of %0d cycles came within half the stall window", longest_gap));
    finish_bench();
  end

endmodule
