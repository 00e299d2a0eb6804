module cmd_east (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         cw_enable,
  input  logic         cw_buffer,
  input  logic [7:0]   cw_address,
  input  logic [127:0] cw_data,
  (* ungated *)
  output logic [8:0]   coef_read_pointer,
  input  logic         tw_enable,
  input  logic         tw_plane,
  input  logic [8:0]   tw_word,
  input  logic [79:0]  tw_data,
  output logic         rec_idle,
  input  logic         dq_push,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]  dq_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic         dq_full,
  input  logic         rec_release,

  output logic         coef_valid,
  input  logic         coef_ready,
  output logic [63:0]  coef_data,
  output logic [15:0]  coef_info,
  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [79:0]  rec_data,
  output logic         dec_valid,
  input  logic         dec_ready,
  output logic [31:0]  dec_data,
  output logic [31:0]  units_sent
);

  // record queue
  localparam int DEPTH = 4;

  logic [52:0] record [DEPTH];
  logic [2:0]  record_write;
  logic [2:0]  dec_read;
  logic [2:0]  coef_read;
  logic [2:0]  rec_read;
  logic [2:0]  record_released;

  assign dq_full = (record_write - dec_read) == 3'd4
                || (record_write - coef_read) == 3'd4
                || (record_write - rec_read) == 3'd4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_write <= '0;
    end else if (dq_push && !dq_full) begin
      record_write <= record_write + 3'd1;
    end
    if (dq_push && !dq_full) begin
      record[record_write[1:0]] <= dq_data[52:0];
    end
  end

  // a record's reconstruction is read only once cmd_xform releases it, because
  // a second candidate's samples reach the ctu buffer after its decision
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_released <= '0;
    end else if (rec_release) begin
      record_released <= record_released + 3'd1;
    end
  end

  // decision stream
  logic dec_out_valid;
  logic dec_fire;

  // the valid registers clear in reset and the top gates the valids with the synchronizer
  // output, so the unit's own reset copy does not reach the ports
  assign dec_valid = dec_out_valid;
  assign dec_fire = dec_valid & dec_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_out_valid <= 1'b0;
      dec_read <= '0;
    end else begin
      if (dec_read != record_write && (!dec_out_valid || dec_ready)) begin
        dec_out_valid <= 1'b1;
        dec_read <= dec_read + 3'd1;
      end else if (dec_fire) begin
        dec_out_valid <= 1'b0;
      end
    end
    if (dec_read != record_write && (!dec_out_valid || dec_ready)) begin
      dec_data <= record[dec_read[1:0]][31:0];
    end
  end

  // unit counter
  // the counter clears from a local register of the reset, so the unit's reset copy,
  // which reaches every register of the unit, does not drive its clock gate enable;
  // it counts a beat one cycle after the handshake, from a register, because dec_ready
  // arrives late from the port and would otherwise meet the count's carry chain
  logic sent_reset_n;
  logic dec_fire_q;

  always_ff @(posedge clk) begin
    sent_reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!sent_reset_n) begin
      dec_fire_q <= 1'b0;
    end else begin
      dec_fire_q <= dec_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (!sent_reset_n) begin
      units_sent <= '0;
    end else if (dec_fire_q) begin
      units_sent <= units_sent + 32'd1;
    end
  end

  // memories
  logic [1:0]   coef_write;
  logic [1:0]   coef_enable;
  logic [7:0]   coef_macro_address [2];
  logic [127:0] coef_macro_data [2];
  logic [3:0]   ctu_write;
  logic [3:0]   ctu_enable;
  logic [7:0]   ctu_macro_address [4];
  logic [127:0] ctu_macro_data [4];

  cmd_sram_256x128 u_coef0 (
    .clk        (clk),
    .enable     (coef_enable[0]),
    .write      (coef_write[0]),
    .address    (coef_macro_address[0]),
    .write_data (cw_data),
    .read_data  (coef_macro_data[0])
  );

  cmd_sram_256x128 u_coef1 (
    .clk        (clk),
    .enable     (coef_enable[1]),
    .write      (coef_write[1]),
    .address    (coef_macro_address[1]),
    .write_data (cw_data),
    .read_data  (coef_macro_data[1])
  );

  cmd_sram_256x128 u_ctu_cb0 (
    .clk        (clk),
    .enable     (ctu_enable[0]),
    .write      (ctu_write[0]),
    .address    (ctu_macro_address[0]),
    .write_data ({48'd0, tw_data}),
    .read_data  (ctu_macro_data[0])
  );

  cmd_sram_256x128 u_ctu_cb1 (
    .clk        (clk),
    .enable     (ctu_enable[1]),
    .write      (ctu_write[1]),
    .address    (ctu_macro_address[1]),
    .write_data ({48'd0, tw_data}),
    .read_data  (ctu_macro_data[1])
  );

  cmd_sram_256x128 u_ctu_cr0 (
    .clk        (clk),
    .enable     (ctu_enable[2]),
    .write      (ctu_write[2]),
    .address    (ctu_macro_address[2]),
    .write_data ({48'd0, tw_data}),
    .read_data  (ctu_macro_data[2])
  );

  cmd_sram_256x128 u_ctu_cr1 (
    .clk        (clk),
    .enable     (ctu_enable[3]),
    .write      (ctu_write[3]),
    .address    (ctu_macro_address[3]),
    .write_data ({48'd0, tw_data}),
    .read_data  (ctu_macro_data[3])
  );

  // level stream state
  logic         coef_active;
  logic         coef_buffer;
  logic [2:0]   coef_size;
  logic [7:0]   coef_address;
  logic [7:0]   coef_index;
  logic         coef_all_read;
  logic         coef_request;
  logic         coef_landing;
  logic [127:0] coef_word;
  logic         coef_word_valid;
  logic         coef_half;
  logic [6:0]   coef_word_position;
  logic         coef_word_plane;
  logic         coef_word_last_plane;
  logic         coef_word_last_unit;
  logic [79:0]  coef_entry [2];
  logic         coef_write_slot;
  logic         coef_read_slot;
  logic [1:0]   coef_count;
  logic         coef_push;

  // write wins, the read waits
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      coef_write[b] = cw_enable && cw_buffer == b[0];
      coef_enable[b] = coef_write[b] || (coef_request && coef_buffer == b[0]);
      coef_macro_address[b] = coef_write[b] ? cw_address : coef_address;
    end
  end

  logic         coef_hit;
  logic         coef_accept;
  logic         coef_drain;
  logic         coef_capture;
  logic         coef_retry;
  logic         coef_capture_last;
  logic         coef_fire;
  logic         coef_finish;
  logic [7:0]   coef_last_index;
  logic [7:0]   coef_plane_mask;

  assign coef_hit = coef_write[coef_buffer];
  // beats leave from a two-entry queue, so coef_ready reaches only its slot and count registers
  assign coef_accept = coef_count != 2'd2;
  assign coef_push = coef_word_valid && coef_accept;
  assign coef_drain = coef_word_valid && coef_half && coef_accept;
  assign coef_capture = coef_landing && (!coef_word_valid || coef_drain);
  assign coef_retry = coef_landing && !coef_capture;
  assign coef_last_index = 8'((9'd4 << coef_size) - 9'd1);
  assign coef_plane_mask = 8'((9'd2 << coef_size) - 9'd1);
  assign coef_capture_last = coef_capture && coef_index == coef_last_index;
  assign coef_valid = coef_count != 2'd0;
  assign coef_fire = coef_valid & coef_ready;
  assign coef_finish = coef_fire && coef_entry[coef_read_slot][76];

  // level reads, one in flight, repeated when the word cannot be taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_active <= 1'b0;
      coef_read <= '0;
      coef_request <= 1'b0;
      coef_landing <= 1'b0;
      coef_all_read <= 1'b0;
      coef_read_pointer <= '0;
    end else begin
      coef_landing <= coef_request && !coef_hit;
      if (!coef_active) begin
        coef_request <= 1'b0;
      end else if (coef_request) begin
        coef_request <= coef_hit;
      end else if (coef_landing) begin
        coef_request <= coef_retry || !coef_capture_last;
      end else begin
        coef_request <= !coef_all_read;
      end
      if (coef_capture_last) begin
        coef_all_read <= 1'b1;
      end
      if (coef_finish) begin
        coef_active <= 1'b0;
        coef_read_pointer <= coef_read_pointer + (9'd4 << coef_size);
      end else if (!coef_active && coef_read != record_write) begin
        coef_active <= 1'b1;
        coef_all_read <= 1'b0;
        coef_read <= coef_read + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!coef_active) begin
      coef_address <= record[coef_read[1:0]][39:32];
      coef_buffer <= record[coef_read[1:0]][40];
      coef_size <= 3'(record[coef_read[1:0]][42:41]) + 3'(record[coef_read[1:0]][44:43]);
      coef_index <= '0;
    end else if (coef_capture) begin
      coef_address <= coef_address + 8'd1;
      coef_index <= coef_index + 8'd1;
    end
  end

  // word to beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_word_valid <= 1'b0;
      coef_half <= 1'b0;
      coef_count <= '0;
      coef_write_slot <= 1'b0;
      coef_read_slot <= 1'b0;
    end else begin
      if (coef_capture) begin
        coef_word_valid <= 1'b1;
        coef_half <= 1'b0;
      end else if (coef_push) begin
        coef_word_valid <= !coef_half;
        coef_half <= !coef_half;
      end
      coef_count <= coef_count + 2'(coef_push) - 2'(coef_fire);
      if (coef_push) begin
        coef_write_slot <= !coef_write_slot;
      end
      if (coef_fire) begin
        coef_read_slot <= !coef_read_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (coef_capture) begin
      coef_word <= coef_macro_data[coef_buffer];
      coef_word_position <= 7'(coef_index & coef_plane_mask);
      coef_word_plane <= (coef_index & ~coef_plane_mask) != 8'd0;
      coef_word_last_plane <= (coef_index & coef_plane_mask) == coef_plane_mask;
      coef_word_last_unit <= coef_index == coef_last_index;
    end
    if (coef_push) begin
      coef_entry[coef_write_slot][63:0] <= coef_half ? coef_word[127:64] : coef_word[63:0];
      coef_entry[coef_write_slot][73:64] <= {coef_word_position, coef_half, 2'b00};
      coef_entry[coef_write_slot][74] <= coef_word_plane;
      coef_entry[coef_write_slot][75] <= coef_word_last_plane && coef_half;
      coef_entry[coef_write_slot][76] <= coef_word_last_unit && coef_half;
      coef_entry[coef_write_slot][79:77] <= '0;
    end
  end

  // reconstruction stream state
  logic       rec_active;
  logic [1:0] rec_log2w;
  logic [1:0] rec_log2h;
  logic [3:0] rec_column;
  logic [3:0] rec_row;
  logic       rec_plane;
  logic [2:0] rec_x;
  logic [3:0] rec_y;
  logic [8:0] rec_word;
  logic       rec_all_read;
  logic       rec_request;
  logic       rec_landing;
  logic [1:0] rec_landing_macro;
  logic       rec_landing_last;
  logic       rec_out_last;
  logic [79:0] rec_entry [2];
  logic [1:0] rec_entry_last;
  logic       rec_write_slot;
  logic       rec_read_slot;
  logic [1:0] rec_count;
  logic [1:0] rec_macro;

  assign rec_macro = {rec_plane, rec_word[8]};

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      ctu_write[m] = tw_enable && {tw_plane, tw_word[8]} == 2'(m);
      ctu_enable[m] = ctu_write[m] || (rec_request && rec_macro == 2'(m));
      ctu_macro_address[m] = ctu_write[m] ? tw_word[7:0] : rec_word[7:0];
    end
  end

  logic       rec_hit;
  logic       rec_capture;
  logic       rec_retry;
  logic       rec_fire;
  logic       rec_finish;
  logic       rec_x_last;
  logic       rec_y_last;
  logic       rec_next_plane;
  logic [2:0] rec_next_x;
  logic [3:0] rec_next_y;

  assign rec_hit = ctu_write[rec_macro];
  // the stream leaves from a two-entry queue, so rec_ready reaches only its read slot
  // and count; a read lands whenever the queue has room, whatever the port does in that cycle
  assign rec_capture = rec_landing && rec_count != 2'd2;
  assign rec_retry = rec_landing && !rec_capture;
  assign rec_valid = rec_count != 2'd0;
  assign rec_out_last = rec_entry_last[rec_read_slot];
  assign rec_fire = rec_valid & rec_ready;
  assign rec_finish = rec_fire && rec_out_last;
  assign rec_x_last = 4'(rec_x) == (4'd1 << rec_log2w) - 4'd1;
  assign rec_y_last = 5'(rec_y) == (5'd2 << rec_log2h) - 5'd1;

  // coefficient output select copies, one for each quarter of coef_data and coef_info
  logic coef_data_slot [4];
  logic [79:0] coef_out;

  for (genvar q = 0; q < 4; q++) begin : g_coef_slot
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        coef_data_slot[q] <= 1'b0;
      end else if (coef_fire) begin
        coef_data_slot[q] <= !coef_data_slot[q];
      end
    end

    assign coef_out[q*20 +: 20] = coef_entry[coef_data_slot[q]][q*20 +: 20];
  end

  assign coef_data = coef_out[63:0];
  assign coef_info = coef_out[79:64];

  // output select copies
  // each quarter of rec_data has its own copy of the read slot, so the slot
  // register does not drive all 80 output multiplexers across the east edge
  logic rec_data_slot [4];

  for (genvar q = 0; q < 4; q++) begin : g_rec_slot
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rec_data_slot[q] <= 1'b0;
      end else if (rec_fire) begin
        rec_data_slot[q] <= !rec_data_slot[q];
      end
    end

    assign rec_data[q*20 +: 20] = rec_entry[rec_data_slot[q]][q*20 +: 20];
  end

  // next patch in raster order, Cb then Cr
  always_comb begin
    rec_next_plane = rec_plane;
    rec_next_x = rec_x + 3'd1;
    rec_next_y = rec_y;
    if (rec_x_last) begin
      rec_next_x = '0;
      rec_next_y = rec_y + 4'd1;
      if (rec_y_last) begin
        rec_next_y = '0;
        rec_next_plane = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_active <= 1'b0;
      rec_read <= '0;
      rec_request <= 1'b0;
      rec_landing <= 1'b0;
      rec_all_read <= 1'b0;
      rec_count <= '0;
      rec_write_slot <= 1'b0;
      rec_read_slot <= 1'b0;
    end else begin
      rec_landing <= rec_request && !rec_hit;
      if (!rec_active) begin
        rec_request <= 1'b0;
      end else if (rec_request) begin
        rec_request <= rec_hit;
      end else if (rec_landing) begin
        rec_request <= rec_retry || !rec_landing_last;
      end else begin
        rec_request <= !rec_all_read;
      end
      if (rec_capture && rec_landing_last) begin
        rec_all_read <= 1'b1;
      end
      rec_count <= rec_count + 2'(rec_capture) - 2'(rec_fire);
      if (rec_capture) begin
        rec_write_slot <= !rec_write_slot;
      end
      if (rec_fire) begin
        rec_read_slot <= !rec_read_slot;
      end
      if (rec_finish) begin
        rec_active <= 1'b0;
      end else if (!rec_active && rec_read != record_released) begin
        rec_active <= 1'b1;
        rec_all_read <= 1'b0;
        rec_read <= rec_read + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rec_active) begin
      rec_log2w <= record[rec_read[1:0]][42:41];
      rec_log2h <= record[rec_read[1:0]][44:43];
      rec_column <= record[rec_read[1:0]][48:45];
      rec_row <= record[rec_read[1:0]][52:49];
      rec_plane <= 1'b0;
      rec_x <= '0;
      rec_y <= '0;
      rec_word <= {record[rec_read[1:0]][52:49], 1'b0, record[rec_read[1:0]][48:45]};
    end else if (rec_capture) begin
      rec_plane <= rec_next_plane;
      rec_x <= rec_next_x;
      rec_y <= rec_next_y;
      rec_word <= {5'({rec_row, 1'b0}) + 5'(rec_next_y), rec_column + 4'(rec_next_x)};
    end
    if (rec_request) begin
      rec_landing_macro <= rec_macro;
      rec_landing_last <= rec_plane && rec_x_last && rec_y_last;
    end
    if (rec_capture) begin
      rec_entry[rec_write_slot] <= ctu_macro_data[rec_landing_macro][79:0];
      rec_entry_last[rec_write_slot] <= rec_landing_last;
    end
  end

  assign rec_idle = !rec_active && rec_read == record_write;

endmodule
