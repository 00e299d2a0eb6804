  localparam int ON_LUMA = 0;
  localparam int ON_ORIG = 1;
  localparam int ON_DESC = 2;
  localparam int ON_COEF = 3;
  localparam int ON_REC = 4;
  localparam int ON_DEC = 5;
  localparam int ON_AW = 6;
  localparam int ON_W = 7;
  localparam int ON_B = 8;
  localparam int ON_AR = 9;
  localparam int ON_R = 10;
  localparam int ON_CYCLE = 11;
  localparam int DRAIN_CYCLES = 400;

  // case sequencing
  task automatic start_case(input string name);
    west_run = 1'b0;
    desc_run = 1'b0;
    step();
    load_case(name);
    west_restart = 1'b1;
    east_restart = 1'b1;
    west_run = 1'b1;
    step();
    west_restart = 1'b0;
    east_restart = 1'b0;
    configure_case();
    desc_run = 1'b1;
    note($sformatf("case %s configured at cycle %0d", name, cycle));
  endtask

  task automatic wait_case_done();
    logic [31:0] status;
    logic [31:0] units;
    bit          done;
    int          polls;
    watchdog_on = 1;
    while (!(east_done() && west_done()))
      step();
    repeat (DRAIN_CYCLES)
      step();
    watchdog_on = 0;
    if (luma_valid || orig_valid || desc_valid)
      fail("west beats left after the case");
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[1] != 1'b1 && polls < 100);
    if (status[1:0] != 2'b10)
      fail($sformatf("STATUS reads %h after the case, expected idle and no commit pending", status));
    axi_read(UNITS_ADDRESS, units, done);
    if (!done || units != dec_count || units_sent != dec_count)
      fail($sformatf("UNITS reads %0d after the case, %0d decisions sent, %0d expected", units, units_sent, dec_count));
    note($sformatf("case %s done at cycle %0d", case_name, cycle));
  endtask

  task automatic run_case(input string name);
    start_case(name);
    wait_case_done();
  endtask

  // throughput classes by samples per plane: 64 and below, 128, 256, 512 and 1,024
  localparam int CLASSES = 5;

  function automatic int sample_class(input int samples);
    if (samples <= 64)
      return 0;
    return $clog2(samples) - 6;
  endfunction

  function automatic string class_name(input int index);
    case (index)
      0:       return "pair8";
      1:       return "class128";
      2:       return "pair16";
      3:       return "class512";
      default: return "pair32";
    endcase
  endfunction

  function automatic string workload_case(input int width, input int height);
    if (width == height && width > 4)
      return $sformatf("work%0d", width);
    return $sformatf("work%0dx%0d", width, height);
  endfunction

  task automatic report_intervals(input string name);
    real mean;
    mean = interval_count == 0 ? 0.0 : real'(interval_sum) / real'(interval_count);
    note($sformatf("FIGURE %s_cycles %0d", name, interval_max));
    note($sformatf("FIGURE %s_mean_cycles %0.1f", name, mean));
    if (interval_count == 0)
      fail({"no interval between decisions for ", name});
  endtask

  // wait for a chosen transfer
  function automatic bit transfer_on(input int kind);
    case (kind)
      ON_LUMA: return stream_fired[0];
      ON_ORIG: return stream_fired[1];
      ON_DESC: return stream_fired[2];
      ON_COEF: return stream_fired[3];
      ON_REC:  return stream_fired[4];
      ON_DEC:  return stream_fired[5];
      ON_AW:   return axi_fired[0];
      ON_W:    return axi_fired[1];
      ON_B:    return axi_fired[2];
      ON_AR:   return axi_fired[3];
      ON_R:    return axi_fired[4];
      default: return 1;
    endcase
  endfunction

  function automatic string event_name(input int kind);
    case (kind)
      ON_LUMA: return "luma";
      ON_ORIG: return "orig";
      ON_DESC: return "desc";
      ON_COEF: return "coef";
      ON_REC:  return "rec";
      ON_DEC:  return "dec";
      ON_AW:   return "aw";
      ON_W:    return "w";
      ON_B:    return "b";
      ON_AR:   return "ar";
      ON_R:    return "r";
      default: return "cycle";
    endcase
  endfunction

  function automatic int random_skip(input int kind);
    case (kind)
      ON_LUMA: return $urandom_range(luma_count / 2);
      ON_ORIG: return $urandom_range(orig_count / 2);
      ON_DESC: return $urandom_range(desc_count / 2);
      ON_COEF: return $urandom_range(coef_count / 2);
      ON_REC:  return $urandom_range(rec_count / 2);
      ON_DEC:  return $urandom_range(dec_count / 2);
      ON_CYCLE: return $urandom_range(200, 3000);
      default: return $urandom_range(3);
    endcase
  endfunction

  task automatic wait_event(input int kind, input int skip);
    int     seen;
    longint start;
    seen = 0;
    start = cycle;
    forever begin
      if (kind >= ON_AW && kind <= ON_R)
        reg_step();
      else
        step();
      if (transfer_on(kind)) begin
        if (seen >= skip)
          break;
        seen++;
      end
      if (cycle - start > 200000) begin
        fail({"no transfer on ", event_name(kind), " to reset at"});
        break;
      end
    end
    if (kind == ON_CYCLE)
      note($sformatf("reset at cycle %0d", cycle));
    else
      note($sformatf("reset at %s transfer %0d, cycle %0d", event_name(kind), seen, cycle));
  endtask

  // resets in each cycle of a commit
  localparam int COMMIT_RESET_CYCLES = 16;

  bit commit_write_done;
  bit commit_write_over;
  bit commit_register_reset_over;

  // the reset falls in each clk cycle from the commit's data beat until after the core's acknowledge has
  // cleared, and a later commit must still be taken
  task automatic reset_in_commit(input bit core, input bit registers);
    logic [31:0] status;
    bit          done;
    int          waited;
    for (int offset = 0; offset < COMMIT_RESET_CYCLES; offset++) begin
      commit_write_over = 0;
      fork
        begin
          axi_write(COMMIT_ADDRESS, 32'h1, 4'hf, 0, commit_write_done);
          commit_write_over = 1;
        end
      join_none
      waited = 0;
      while (!axi_fired[1] && waited < 4 * AXI_TIMEOUT) begin
        step();
        waited++;
      end
      repeat (offset)
        step();
      commit_register_reset_over = !registers;
      if (registers)
        fork
          begin
            register_reset(RESET_CYCLES);
            commit_register_reset_over = 1;
          end
        join_none
      if (core)
        core_reset(RESET_CYCLES, 0);

      // the register reset makes its own first accesses
      if (core && !registers) begin
        axi_read(STATUS_ADDRESS, status, done);
        if (!done)
          fail("first STATUS read after the core reset not done");
      end
      wait (commit_register_reset_over && commit_write_over);
      if (!registers && !commit_write_done)
        fail($sformatf("commit write with a core reset %0d cycles after its data beat got no response", offset));
      write_register(COMMIT_ADDRESS, 1);
      wait_commit_taken(100);
      read_status(status);
      if (status[1:0] != 2'b10)
        fail($sformatf("STATUS reads %h after a reset %0d cycles into a commit, expected idle and no commit pending", status, offset));
    end
    note($sformatf("resets in each of %0d cycles of a commit done at cycle %0d", COMMIT_RESET_CYCLES, cycle));
  endtask

  // tests
  task automatic test_workload();
    longint      worst [CLASSES];
    string       worst_shape [CLASSES];
    int          width;
    int          height;
    int          index;
    logic [31:0] desc;
    real         mean;

    // one case of each shape, in order of samples
    for (int log2_samples = 0; log2_samples <= 6; log2_samples++)
      for (int log2w = 0; log2w <= 3; log2w++) begin
        if (log2_samples - log2w < 0 || log2_samples - log2w > 3)
          continue;
        width = 4 << log2w;
        height = 4 << (log2_samples - log2w);
        if (log2_samples > 0)
          core_reset(RESET_CYCLES, 0);
        run_case(workload_case(width, height));
        for (int i = 0; i < desc_count; i++)
          if (desc_beats[i][3:0] != {2'(log2_samples - log2w), 2'(log2w)})
            fail($sformatf("case %s: descriptor %0d is not a %0d x %0d unit", case_name, i, width, height));
        if (interval_count == 0) begin
          fail({"no interval between decisions in ", case_name});
          continue;
        end

        // shape line, and the square cases' means as before
        desc = desc_beats[interval_max_unit];
        mean = real'(interval_sum) / real'(interval_count);
        note($sformatf("shape %0dx%0d: %0d units, longest interval %0d cycles before unit %0d (CTU %0d quadrant %0d at %0d, %0d), mean %0.1f",
                       width, height, desc_count, interval_max, interval_max_unit, desc[16:12], desc[11:10], 4 * desc[6:4], 4 * desc[9:7], mean));
        if (width == height && width > 4)
          note($sformatf("FIGURE %s_mean_cycles %0.1f", class_name(sample_class(width * height)), mean));
        index = sample_class(width * height);
        if (interval_max > worst[index]) begin
          worst[index] = interval_max;
          worst_shape[index] = $sformatf("%0dx%0d", width, height);
        end
      end

    // longest interval of each class
    for (int i = 0; i < CLASSES; i++) begin
      note($sformatf("FIGURE %s_cycles %0d", class_name(i), worst[i]));
      note($sformatf("%s_cycles is set by the %s units", class_name(i), worst_shape[i]));
    end
  endtask

  // one east stream stays low until four units wait in the decision queue and the fifth has had time to reach it
  task automatic hold_east(input bit hold_rec);
    int beats;
    int samples;
    beats = 0;
    for (int i = 0; i < 4; i++)
      beats += (4 << desc_beats[i][1:0]) * (4 << desc_beats[i][3:2]) / 4;
    samples = (4 << desc_beats[4][1:0]) * (4 << desc_beats[4][3:2]);
    rec_hold = hold_rec;
    dec_hold = !hold_rec;
    watchdog_on = 1;
    while (hold_rec ? dec_index < 4 : rec_index < beats)
      step();
    repeat (24 * samples + 1500)
      step();
    if (hold_rec ? rec_index != 0 : dec_index != 0)
      fail("a beat was taken from a stream held without ready");
    rec_hold = 1'b0;
    dec_hold = 1'b0;
  endtask

  task automatic test_random();
    start_case(pick_case($sformatf("random%0d", seed), ""));
    axi_traffic_mode = 2;
    if (desc_count > 4)
      hold_east(seed == 1);
    wait_case_done();
    pause_axi_traffic();
  endtask

  task automatic test_backpressure();
    west_gap_percent = 30;
    east_ready_percent = 40;
    b_ready_percent = 50;
    r_ready_percent = 50;
    start_case(pick_case("short", "random1"));
    axi_traffic_mode = 1;
    wait_case_done();
    pause_axi_traffic();
  endtask

  task automatic test_named(input string name);
    run_case(pick_case(name, ""));
    if (name == "mixed")
      report_intervals("mixed");
  endtask

  task automatic test_reset_core();
    int kinds [9];
    kinds = '{ON_LUMA, ON_ORIG, ON_DESC, ON_COEF, ON_REC, ON_DEC, ON_AW, ON_CYCLE, ON_CYCLE};
    reset_in_commit(1, 0);
    start_case(pick_case("short", "random1"));
    axi_traffic_mode = 1;
    commit_in_reset = 1;
    watchdog_on = 1;
    for (int i = 0; i < 9; i++) begin
      wait_event(kinds[i], random_skip(kinds[i]));
      core_reset(i < 7 ? RESET_CYCLES : $urandom_range(RESET_CYCLES, 80), 1);
    end
    wait_case_done();
    pause_axi_traffic();
  endtask

  task automatic test_reset_reg();
    int kinds [8];
    int kind;
    int skip;
    kinds = '{ON_LUMA, ON_DEC, ON_AW, ON_W, ON_B, ON_AR, ON_R, ON_CYCLE};
    reset_in_commit(0, 1);
    start_case(pick_case("short", "random1"));
    axi_traffic_mode = 2;
    watchdog_on = 1;
    for (int i = 0; i < 8; i++) begin
      kind = kinds[i];
      if (kind == ON_LUMA && luma_index > luma_count / 2 || kind == ON_DEC && dec_index > dec_count / 2)
        kind = ON_CYCLE;
      case (kind)
        ON_LUMA:  skip = $urandom_range((luma_count - luma_index) / 2);
        ON_DEC:   skip = $urandom_range((dec_count - dec_index) / 2);
        ON_CYCLE: skip = $urandom_range(20, 400);
        default:  skip = $urandom_range(3);
      endcase
      wait_event(kind, skip);
      register_reset(i < 7 ? RESET_CYCLES : $urandom_range(RESET_CYCLES, 40));
    end
    wait_case_done();
    pause_axi_traffic();
  endtask

  bit register_reset_over;

  task automatic test_reset_both();
    int kinds [7];
    int core_length;
    int reg_length;
    kinds = '{ON_LUMA, ON_DESC, ON_DEC, ON_COEF, ON_AW, ON_W, ON_CYCLE};
    reset_in_commit(1, 1);
    start_case(pick_case("short", "random1"));
    axi_traffic_mode = 1;
    commit_in_reset = 0;
    watchdog_on = 1;
    for (int i = 0; i < 7; i++) begin
      wait_event(kinds[i], random_skip(kinds[i]));
      core_length = i < 4 ? RESET_CYCLES : $urandom_range(RESET_CYCLES, 80);
      reg_length = i < 4 ? RESET_CYCLES : $urandom_range(RESET_CYCLES, 40);
      register_reset_over = 0;
      fork
        begin
          register_reset(reg_length);
          register_reset_over = 1;
        end
      join_none
      core_reset(core_length, 1);
      wait (register_reset_over);
      pause_axi_traffic();
      configure_case();
      axi_traffic_pause = 0;
      desc_run = 1'b1;
    end
    wait_case_done();
    pause_axi_traffic();
  endtask

  // register test
  logic [31:0] side_read_data;
  bit          side_read_done;
  bit          side_read_over;

  task automatic test_axi();
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] status;
    logic [11:0] others [8];
    bit          done;

    // reset values
    check_all_registers();
    read_status(status);
    if (status != 32'h2)
      fail($sformatf("STATUS reads %h after reset, expected idle", status));

    // read-only and undefined addresses
    others = '{ID_ADDRESS, STATUS_ADDRESS, UNITS_ADDRESS, 12'h01c, 12'h028, 12'h100, 12'h7fc, 12'hffc};
    for (int i = 0; i < 8; i++) begin
      axi_write(others[i], $urandom(), 4'hf, $urandom_range(2), done);
      if (!done)
        fail($sformatf("write to %h not done", others[i]));
      check_register(others[i]);
    end
    check_all_registers();

    // read and write with strobes and both orders of address and data
    for (int i = 0; i < 40; i++) begin
      address = random_writable();
      axi_write(address, $urandom(), i < 10 ? 4'hf : 4'($urandom()), i % 3, done);
      check_register(address);
    end
    check_all_registers();

    // back-pressure on the responses
    b_ready_percent = 25;
    r_ready_percent = 25;
    for (int i = 0; i < 20; i++) begin
      address = random_writable();
      axi_write(address, $urandom(), 4'($urandom()), $urandom_range(2), done);
      check_register(random_address());
      check_register(address);
    end
    b_ready_percent = 100;
    r_ready_percent = 100;

    // write and read together
    for (int i = 0; i < 12; i++) begin
      address = random_writable();
      old_value = shadow[address >> 2];
      side_read_over = 0;
      fork
        begin
          repeat (i / 3)
            reg_step();
          axi_read(address, side_read_data, side_read_done);
          side_read_over = 1;
        end
      join_none
      axi_write(address, $urandom(), 4'hf, i % 3, done);
      wait (side_read_over);
      data = side_read_data;
      if (ar_stamp <= (aw_stamp > w_stamp ? aw_stamp : w_stamp)) begin
        if (data !== old_value)
          fail($sformatf("read of %h with its write: %h, expected the old %h", address, data, old_value));
      end
      else if (ar_stamp > b_stamp) begin
        if (data !== shadow[address >> 2])
          fail($sformatf("read of %h after its write: %h, expected %h", address, data, shadow[address >> 2]));
      end
      else if (data !== old_value && data !== shadow[address >> 2])
        fail($sformatf("read of %h during its write: %h, neither %h nor %h", address, data, old_value, shadow[address >> 2]));
    end
    check_all_registers();

    // a second write waits for the first response
    write_behind_response();
    check_all_registers();

    // commit while idle
    load_case(pick_case("short", "random1"));
    configure_case();
    for (int i = 0; i < 5; i++)
      write_register(random_writable(), $urandom());
    axi_write(COMMIT_ADDRESS, 32'hffff_fffe, 4'hf, 0, done);
    axi_write(COMMIT_ADDRESS, 32'h0000_0001, 4'he, 0, done);
    check_all_registers();
    read_status(status);
    if (status[0])
      fail("COMMIT without bit 0 set a pending commit");
    west_restart = 1'b1;
    east_restart = 1'b1;
    west_run = 1'b1;
    desc_run = 1'b1;
    step();
    west_restart = 1'b0;
    east_restart = 1'b0;
    wait_case_done();
  endtask

  // second write behind a held response
  task automatic write_behind_response();
    int waited;
    int responses;
    int held;
    while (axi_write_busy)
      reg_step();
    axi_write_busy = 1;
    s_axi_awaddr = LAMBDA_SATD_ADDRESS;
    s_axi_wdata = 32'h0000_1234;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b0;
    waited = 0;
    responses = 0;
    held = -1;
    while (waited < AXI_TIMEOUT && responses < 2) begin
      reg_step();
      waited++;
      if (axi_fired[0])
        s_axi_awvalid = 1'b0;
      if (axi_fired[1])
        s_axi_wvalid = 1'b0;
      if (axi_fired[2])
        responses++;

      // the second write stands for six cycles behind the held response
      if (held < 0 && b_valid_seen) begin
        s_axi_awaddr = LAMBDA_SSE_ADDRESS;
        s_axi_wdata = 32'h0000_0777;
        s_axi_awvalid = 1'b1;
        s_axi_wvalid = 1'b1;
        held = 0;
      end
      else if (held >= 0 && held < 6) begin
        held++;
        if (held == 6)
          s_axi_bready = 1'b1;
      end
    end
    if (responses < 2)
      fail("two writes in a row did not both get a response");
    shadow_write(LAMBDA_SATD_ADDRESS, 32'h0000_1234, 4'hf);
    shadow_write(LAMBDA_SSE_ADDRESS, 32'h0000_0777, 4'hf);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    axi_write_busy = 0;
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload":     test_workload();
      "random":       test_random();
      "backpressure": test_backpressure();
      "axi":          test_axi();
      "reset_core":   test_reset_core();
      "reset_reg":    test_reset_reg();
      "reset_both":   test_reset_both();
      "edges":        test_named("edges");
      "ties":         test_named("ties");
      "mixed":        test_named("mixed");
      default:        fail({"unknown test ", name});
    endcase
  endtask
