  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] QP_ADDRESS = 12'h004;
  localparam logic [11:0] LAMBDA_SATD_ADDRESS = 12'h008;
  localparam logic [11:0] LAMBDA_SSE_ADDRESS = 12'h00c;
  localparam logic [11:0] COMMIT_ADDRESS = 12'h010;
  localparam logic [11:0] STATUS_ADDRESS = 12'h014;
  localparam logic [11:0] UNITS_ADDRESS = 12'h018;
  localparam logic [11:0] MODE_BITS0_ADDRESS = 12'h020;
  localparam logic [11:0] MODE_BITS1_ADDRESS = 12'h024;
  localparam logic [31:0] ID_VALUE = 32'h424b4344;
  localparam int AXI_TIMEOUT = 256;

  // expected register values
  logic [31:0] shadow [0:9];

  bit     axi_abort;
  bit     axi_write_busy;
  bit     axi_read_busy;
  int     b_ready_percent;
  int     r_ready_percent;
  longint aw_stamp;
  longint w_stamp;
  longint b_stamp;
  longint ar_stamp;
  longint r_stamp;
  int     units_at_ar;

  initial begin
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
    axi_abort = 1'b0;
    axi_write_busy = 1'b0;
    axi_read_busy = 1'b0;
    b_ready_percent = 100;
    r_ready_percent = 100;
    aw_stamp = 0;
    w_stamp = 0;
    b_stamp = 0;
    ar_stamp = 0;
    r_stamp = 0;
    units_at_ar = 0;
  end

  function automatic logic [31:0] register_mask(input logic [11:0] address);
    case (address)
      QP_ADDRESS:          return 32'h0000_003f;
      LAMBDA_SATD_ADDRESS: return 32'h0000_ffff;
      LAMBDA_SSE_ADDRESS:  return 32'h0000_ffff;
      MODE_BITS0_ADDRESS:  return 32'hffff_ffff;
      MODE_BITS1_ADDRESS:  return 32'h0000_0fff;
      default:             return 32'h0000_0000;
    endcase
  endfunction

  task automatic reset_shadow();
    for (int i = 0; i < 10; i++)
      shadow[i] = '0;
    shadow[ID_ADDRESS >> 2] = ID_VALUE;
    shadow[QP_ADDRESS >> 2] = 32;
    shadow[LAMBDA_SATD_ADDRESS >> 2] = 64;
    shadow[LAMBDA_SSE_ADDRESS >> 2] = 1024;
    shadow[MODE_BITS0_ADDRESS >> 2] = 32'h5535_4431;
    shadow[MODE_BITS1_ADDRESS >> 2] = 32'h0000_0665;
  endtask

  function automatic logic [31:0] merge_strobe(input logic [31:0] old_value, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] value;
    value = old_value;
    for (int i = 0; i < 4; i++)
      if (strobe[i])
        value[8 * i +: 8] = data[8 * i +: 8];
    return value;
  endfunction

  // shadow update
  task automatic shadow_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] mask;
    mask = register_mask(address);
    if (mask != 0)
      shadow[address >> 2] = merge_strobe(shadow[address >> 2], data, strobe) & mask;
  endtask

  function automatic bit dynamic_register(input logic [11:0] address);
    return address == STATUS_ADDRESS || address == UNITS_ADDRESS;
  endfunction

  function automatic logic [31:0] expected_read(input logic [11:0] address);
    if (address[1:0] == 0 && address < 12'h028)
      return shadow[address >> 2];
    return '0;
  endfunction

  // order 0 offers address and data together, 1 the address first, 2 the data first
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, input int order, output bit done);
    bit address_done;
    bit data_done;
    int lead;
    int waited;
    done = 0;
    while (axi_write_busy)
      reg_step();
    axi_write_busy = 1;
    address_done = 0;
    data_done = 0;
    lead = $urandom_range(0, 3);
    waited = 0;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_awvalid = order != 2;
    s_axi_wvalid = order != 1;
    s_axi_bready = b_ready_percent >= 100 || $urandom_range(99) < b_ready_percent;
    forever begin
      reg_step();
      if (axi_abort)
        break;
      if (axi_fired[0]) begin
        address_done = 1;
        aw_stamp = reg_cycle;
        s_axi_awvalid = 1'b0;
      end
      if (axi_fired[1]) begin
        data_done = 1;
        w_stamp = reg_cycle;
        s_axi_wvalid = 1'b0;
      end
      if (order == 1 && address_done && !data_done && !s_axi_wvalid) begin
        if (lead == 0)
          s_axi_wvalid = 1'b1;
        else
          lead--;
      end
      if (order == 2 && data_done && !address_done && !s_axi_awvalid) begin
        if (lead == 0)
          s_axi_awvalid = 1'b1;
        else
          lead--;
      end
      if (axi_fired[2]) begin
        b_stamp = reg_cycle;
        if (!address_done || !data_done)
          fail($sformatf("write response to %h before its address and data", address));
        if (b_resp_seen != 2'b00)
          fail($sformatf("write to %h: bresp %b, expected OKAY", address, b_resp_seen));
        done = 1;
        break;
      end
      s_axi_bready = b_ready_percent >= 100 || $urandom_range(99) < b_ready_percent;
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("write to %h got no response in %0d register cycles", address, AXI_TIMEOUT));
        break;
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    if (done)
      shadow_write(address, data, strobe);
    axi_write_busy = 0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output bit done);
    bit address_done;
    int waited;
    done = 0;
    data = '0;
    while (axi_read_busy)
      reg_step();
    axi_read_busy = 1;
    address_done = 0;
    waited = 0;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = r_ready_percent >= 100 || $urandom_range(99) < r_ready_percent;
    forever begin
      reg_step();
      if (axi_abort)
        break;
      if (axi_fired[3]) begin
        address_done = 1;
        ar_stamp = reg_cycle;
        units_at_ar = units_sent;
        s_axi_arvalid = 1'b0;
      end
      if (axi_fired[4]) begin
        r_stamp = reg_cycle;
        if (!address_done)
          fail($sformatf("read response to %h before its address", address));
        if (r_resp_seen != 2'b00)
          fail($sformatf("read of %h: rresp %b, expected OKAY", address, r_resp_seen));
        data = r_data_seen;
        done = 1;
        break;
      end
      s_axi_rready = r_ready_percent >= 100 || $urandom_range(99) < r_ready_percent;
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("read of %h got no response in %0d register cycles", address, AXI_TIMEOUT));
        break;
      end
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    axi_read_busy = 0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    bit done;
    axi_write(address, data, 4'hf, 0, done);
    if (!done && !axi_abort)
      fail($sformatf("write of %h to %h not done", data, address));
  endtask

  // checked register read
  task automatic check_register(input logic [11:0] address);
    logic [31:0] data;
    logic [31:0] expected;
    int          serial;
    bit          done;
    serial = core_reset_serial;
    axi_read(address, data, done);
    if (!done)
      return;
    if (address == STATUS_ADDRESS) begin
      if (data[31:2] != 0)
        fail($sformatf("STATUS reads %h, bits 31:2 must be 0", data));
    end
    else if (address == UNITS_ADDRESS) begin
      if (serial == core_reset_serial && !core_in_reset && (data + 1 < units_at_ar || data > units_sent))
        fail($sformatf("UNITS reads %0d, %0d to %0d decisions were sent", data, units_at_ar, units_sent));
    end
    else begin
      expected = expected_read(address);
      if (data !== expected)
        fail($sformatf("register %h reads %h, expected %h", address, data, expected));
    end
  endtask

  task automatic read_status(output logic [31:0] data);
    bit done;
    axi_read(STATUS_ADDRESS, data, done);
    if (!done)
      data = '1;
  endtask

  task automatic check_all_registers();
    for (int address = 0; address < 12'h028; address += 4)
      check_register(address);
  endtask

  // configure and commit
  task automatic configure_case();
    logic [31:0] status;
    int          polls;
    write_register(QP_ADDRESS, case_config[0]);
    write_register(LAMBDA_SATD_ADDRESS, case_config[1]);
    write_register(LAMBDA_SSE_ADDRESS, case_config[2]);
    write_register(MODE_BITS0_ADDRESS, case_config[3]);
    write_register(MODE_BITS1_ADDRESS, case_config[4]);
    write_register(COMMIT_ADDRESS, 1);
    wait_commit_taken(20000);
  endtask

  task automatic wait_commit_taken(input int limit);
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      read_status(status);
      polls++;
      if (polls > limit) begin
        fail("commit stays pending");
        finish_bench();
      end
    end while (status[0]);
  endtask

  // background register traffic, mode 1 rewriting the shadow's values and mode 2 writing new ones
  int axi_traffic_mode;
  bit axi_traffic_pause;
  bit axi_traffic_idle;

  initial begin
    axi_traffic_mode = 0;
    axi_traffic_pause = 1'b0;
    axi_traffic_idle = 1'b1;
  end

  function automatic logic [11:0] random_address();
    case ($urandom_range(9))
      0:       return ID_ADDRESS;
      1:       return QP_ADDRESS;
      2:       return LAMBDA_SATD_ADDRESS;
      3:       return LAMBDA_SSE_ADDRESS;
      4:       return STATUS_ADDRESS;
      5:       return UNITS_ADDRESS;
      6:       return MODE_BITS0_ADDRESS;
      7:       return MODE_BITS1_ADDRESS;
      8:       return 12'h01c;
      default: return {$urandom_range(12'h0ff, 12'h00a), 2'b00};
    endcase
  endfunction

  function automatic logic [11:0] random_writable();
    case ($urandom_range(4))
      0:       return QP_ADDRESS;
      1:       return LAMBDA_SATD_ADDRESS;
      2:       return LAMBDA_SSE_ADDRESS;
      3:       return MODE_BITS0_ADDRESS;
      default: return MODE_BITS1_ADDRESS;
    endcase
  endfunction

  always begin
    logic [11:0] address;
    logic [31:0] data;
    bit          done;
    reg_step();
    if (axi_traffic_mode == 0 || axi_traffic_pause || axi_abort || reg_in_reset)
      axi_traffic_idle = 1;
    else begin
      axi_traffic_idle = 0;
      if ($urandom_range(2) == 0) begin
        address = random_writable();
        data = axi_traffic_mode == 1 ? shadow[address >> 2] : $urandom();
        axi_write(address, data, 4'($urandom()), $urandom_range(2), done);
      end
      else
        check_register(random_address());
      repeat ($urandom_range(0, 6))
        reg_step();
      axi_traffic_idle = 1;
    end
  end

  task automatic pause_axi_traffic();
    axi_traffic_pause = 1;
    while (!axi_traffic_idle)
      reg_step();
  endtask
