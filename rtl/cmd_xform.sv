module cmd_xform
  import cmd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         unit_start,
  input  logic [31:0]  unit_desc,
  input  logic [3:0]   unit_first,
  input  logic [3:0]   unit_second,
  input  logic         unit_duplicate,
  input  config_t      unit_config,
  output logic         xform_ready,
  input  logic         feed_second,

  input  logic         fd_valid,
  input  logic         fd_first,
  input  logic         fd_last,
  input  logic [4:0]   fd_x,
  input  logic [4:0]   fd_y,
  input  logic [39:0]  fd_pred_cb,
  input  logic [39:0]  fd_pred_cr,
  input  logic [39:0]  fd_orig_cb,
  input  logic [39:0]  fd_orig_cr,

  output logic         cw_enable,
  output logic         cw_buffer,
  output logic [7:0]   cw_address,
  output logic [127:0] cw_data,
  input  logic [8:0]   coef_read_pointer,

  output logic         tw_enable,
  output logic         tw_plane,
  output logic [8:0]   tw_word,
  output logic [79:0]  tw_data,
  input  logic         rec_idle,

  output logic         rc_valid,
  output logic         rc_second,
  output logic         rc_plane,
  output logic [4:0]   rc_x,
  output logic [4:0]   rc_y,
  output logic [39:0]  rc_data,

  output logic         win_valid,
  output logic         win_second,

  output logic         dq_push,
  output logic [63:0]  dq_data,
  input  logic         dq_full,
  output logic         rec_release
);

  localparam logic [14:0] QUANT_SCALE [6] = '{15'd26214, 15'd23302, 15'd20560, 15'd18396, 15'd16384, 15'd14564};
  localparam logic [6:0]  DEQUANT_SCALE [6] = '{7'd40, 7'd45, 7'd51, 7'd57, 7'd64, 7'd72};

  // memory regions, each holding one plane of the unit
  localparam logic [4:0] REGION_ORIG_CB    = 5'd0;
  localparam logic [4:0] REGION_ORIG_CR    = 5'd1;
  localparam logic [4:0] REGION_PRED0_CB   = 5'd2;
  localparam logic [4:0] REGION_PRED0_CR   = 5'd3;
  localparam logic [4:0] REGION_PRED1_CB   = 5'd4;
  localparam logic [4:0] REGION_PRED1_CR   = 5'd5;
  localparam logic [4:0] REGION_ROWS       = 5'd6;
  localparam logic [4:0] REGION_LEVELS     = 5'd7;
  localparam logic [4:0] REGION_ROWS_CR    = 5'd8;
  localparam logic [4:0] REGION_LEVELS_CR  = 5'd9;
  localparam logic [4:0] REGION_RESIDUE_CB = 5'd10;
  localparam logic [4:0] REGION_RESIDUE_CR = 5'd11;
  localparam logic [4:0] REGION_SECOND_CB  = 5'd12;
  localparam logic [4:0] REGION_SECOND_CR  = 5'd13;
  localparam logic [4:0] REGION_ROWS_1_CB  = 5'd14;
  localparam logic [4:0] REGION_ROWS_1_CR  = 5'd15;
  localparam logic [4:0] REGION_LEVELS_1_CB = 5'd16;
  localparam logic [4:0] REGION_LEVELS_1_CR = 5'd17;

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_FEED,
    STATE_REQUEST,
    STATE_MERGE,
    STATE_RUN,
    STATE_COST,
    STATE_DECIDE,
    STATE_COPY,
    STATE_PUSH
  } state_t;

  typedef enum logic [2:0] {
    BEAT_ROWS,
    BEAT_COLUMNS,
    BEAT_LEVELS,
    BEAT_GATHER,
    BEAT_READOUT,
    BEAT_RECONSTRUCT,
    BEAT_COPY,
    BEAT_MERGE
  } beat_t;

  // scan is stitched after synthesis, and the unit needs no more of the descriptor or configuration
  logic unused;

  assign unused = ^{scan_en, unit_desc[31:29], unit_desc[27:12], unit_config.lambda_satd, fd_x[0]};

  // unit parameters
  state_t      state;
  logic [2:0]  log2w;
  logic [2:0]  log2h;
  logic [3:0]  log2n;
  logic [3:0]  column4;
  logic [3:0]  row4;
  logic        first_in_ctu;
  logic [3:0]  candidate [2];
  logic        second_number_lower;
  logic        duplicate;
  logic [15:0] lambda_sse;
  logic [3:0]  mode_bits [2];
  logic [3:0]  qp_period;
  logic [2:0]  qp_phase;
  logic [2:0]  half_log2;

  always_ff @(posedge clk) begin
    if (unit_start && state == STATE_IDLE) begin
      log2w <= 3'(unit_desc[1:0]) + 3'd2;
      log2h <= 3'(unit_desc[3:2]) + 3'd2;
      log2n <= 4'(unit_desc[1:0]) + 4'(unit_desc[3:2]) + 4'd4;
      column4 <= {unit_desc[10], unit_desc[6:4]};
      row4 <= {unit_desc[11], unit_desc[9:7]};
      first_in_ctu <= unit_desc[28];
      candidate[0] <= unit_first;
      candidate[1] <= unit_second;
      second_number_lower <= unit_second < unit_first;
      duplicate <= unit_duplicate;
      lambda_sse <= unit_config.lambda_sse;
      mode_bits[0] <= unit_config.mode_bits[4*unit_first +: 4];
      mode_bits[1] <= unit_config.mode_bits[4*unit_second +: 4];
      qp_period <= 4'(((unit_config.qp > 6'd51) ? 6'd51 : unit_config.qp) / 6'd6);
      qp_phase <= 3'(((unit_config.qp > 6'd51) ? 6'd51 : unit_config.qp) % 6'd6);
      half_log2 <= 3'((5'(unit_desc[1:0]) + 5'(unit_desc[3:2]) + 5'd4) >> 1);
    end
  end

  // quantizer settings
  logic [4:0]  quant_shift;
  logic [2:0]  dequant_shift;

  always_ff @(posedge clk) begin
    quant_shift <= 5'd19 + 5'(qp_period) - 5'(half_log2);
    dequant_shift <= half_log2 + 3'd1;
  end

  // quantizer settings copied for each sample lane
  logic [14:0] quant_scale [4];
  logic [29:0] quant_rounding [4];
  logic [3:0]  quant_lane_shift [4];
  logic [6:0]  dequant_scale [4];
  logic [3:0]  dequant_left [4];
  logic [2:0]  dequant_right [4];
  logic [5:0]  dequant_rounding [4];

  for (genvar i = 0; i < 4; i++) begin : g_setting
    logic [14:0] scale;
    logic [29:0] rounding;
    logic [3:0]  shift;
    logic [6:0]  inverse_scale;
    logic [3:0]  left;
    logic [2:0]  right;
    logic [5:0]  inverse_rounding;

    (* keep *)
    always_ff @(posedge clk) begin
      scale <= QUANT_SCALE[qp_phase];
      rounding <= 30'h2AAAAAAA >> (5'd31 - quant_shift);
      // the quantizer drops the 14 low bits at a fixed place and shifts the rest
      shift <= 4'd5 + qp_period - 4'(half_log2);
      inverse_scale <= DEQUANT_SCALE[qp_phase];
      // the left shift by qp / 6 and the right shift by the size cancel in part
      if (qp_period >= 4'(dequant_shift)) begin
        left <= qp_period - 4'(dequant_shift);
        right <= '0;
        inverse_rounding <= '0;
      end else begin
        left <= '0;
        right <= 3'(4'(dequant_shift) - qp_period);
        inverse_rounding <= 6'(7'd1 << (3'(4'(dequant_shift) - qp_period) - 3'd1));
      end
    end

    assign quant_scale[i] = scale;
    assign quant_rounding[i] = rounding;
    assign quant_lane_shift[i] = shift;
    assign dequant_scale[i] = inverse_scale;
    assign dequant_left[i] = left;
    assign dequant_right[i] = right;
    assign dequant_rounding[i] = inverse_rounding;
  end

  // block of a split unit: candidate in bit 1, plane in bit 0
  logic [1:0] block;
  logic       block_plane;

  assign block_plane = block[0];

  // a 32 x 32 unit does not fit with both predictions, so it takes one feed
  // pass for each candidate and plane and keeps only that block's samples
  logic split;
  logic keep_rec;

  always_ff @(posedge clk) begin
    if (unit_start && state == STATE_IDLE) begin
      split <= unit_desc[3:0] == 4'hF;
    end
  end

  assign keep_rec = split && block == 2'd2;

  // units of up to 256 samples run the cb and cr blocks of a candidate
  // interleaved, each plane with its own row, level and residue regions, and
  // the second candidate's residue apart from the first one's prediction
  logic interleave;

  always_ff @(posedge clk) begin
    if (unit_start && state == STATE_IDLE) begin
      interleave <= 3'(unit_desc[1:0]) + 3'(unit_desc[3:2]) <= 3'd4;
    end
  end

  // units of up to 64 samples keep every block's rows and levels apart, and
  // those below 64 run their passes kind by kind
  logic apart;
  logic kind_first;

  always_ff @(posedge clk) begin
    if (unit_start && state == STATE_IDLE) begin
      apart <= 3'(unit_desc[1:0]) + 3'(unit_desc[3:2]) <= 3'd2;
      kind_first <= 3'(unit_desc[1:0]) + 3'(unit_desc[3:2]) <= 3'd1;
    end
  end

  function automatic logic [4:0] rows_region(input logic [1:0] owner, input logic both);
    if (apart && owner[1]) begin
      rows_region = owner[0] ? REGION_ROWS_1_CR : REGION_ROWS_1_CB;
    end else begin
      rows_region = (both && owner[0]) ? REGION_ROWS_CR : REGION_ROWS;
    end
  endfunction

  function automatic logic [4:0] levels_region(input logic [1:0] owner, input logic both);
    if (apart && owner[1]) begin
      levels_region = owner[0] ? REGION_LEVELS_1_CR : REGION_LEVELS_1_CB;
    end else begin
      levels_region = (both && owner[0]) ? REGION_LEVELS_CR : REGION_LEVELS;
    end
  endfunction

  function automatic logic [4:0] residue_region(input logic [1:0] owner, input logic cut, input logic both);
    if (owner[1]) begin
      if (cut) begin
        residue_region = REGION_LEVELS;
      end else if (both) begin
        residue_region = owner[0] ? REGION_SECOND_CR : REGION_SECOND_CB;
      end else begin
        residue_region = owner[0] ? REGION_PRED0_CR : REGION_PRED0_CB;
      end
    end else if (both) begin
      residue_region = owner[0] ? REGION_RESIDUE_CR : REGION_RESIDUE_CB;
    end else begin
      residue_region = REGION_LEVELS;
    end
  endfunction

  function automatic logic [1:0] residue_offset(input logic [1:0] owner);
    residue_offset = owner[1] ? (owner[0] ? 2'd3 : 2'd1) : (owner[0] ? 2'd0 : 2'd2);
  endfunction

  // pass in progress at the reader, and its block
  beat_t      pass_kind;
  beat_t      port_kind [4];
  logic [1:0] pass_block;
  logic       pass_ready;
  logic       rec_generate;
  logic [2:0] rec_done;
  logic       readout_generate;
  logic [2:0] readout_done;
  logic [9:0] readout_step_final;
  logic       sequence_done;
  logic       sequence_start;
  logic       second_wins;
  logic       second_wins_now;
  logic       record_pending;
  beat_t      sequence_kind;
  logic       pass_candidate;
  logic       pass_plane;

  assign pass_candidate = pass_block[1];
  assign pass_plane = pass_block[0];

  // region and bank offset of each array of the pass's block
  logic [4:0] orig_region;
  logic [1:0] orig_offset;
  logic [4:0] pred_region;
  logic [1:0] pred_offset;

  always_comb begin
    orig_region = pass_plane ? REGION_ORIG_CR : REGION_ORIG_CB;
    orig_offset = pass_plane ? 2'd2 : 2'd0;
    if (pass_candidate) begin
      pred_region = pass_plane ? REGION_PRED1_CR : REGION_PRED1_CB;
      pred_offset = pass_plane ? 2'd1 : 2'd3;
    end else begin
      pred_region = pass_plane ? REGION_PRED0_CR : REGION_PRED0_CB;
      pred_offset = pass_plane ? 2'd3 : 2'd1;
    end
  end

  // word placement: consecutive words of a row and of a column fall in different banks
  function automatic logic [1:0] word_bank(input logic [4:0] row, input logic [2:0] segment,
                                           input logic [1:0] segments_log2, input logic [1:0] offset);
    logic [1:0] step;
    logic       unused_bits;
    unused_bits = ^{row[4:2], segment[2]};
    step = (segments_log2 == 2'd1) ? 2'd2 : 2'd1;
    word_bank = row[1:0] + segment[1:0] * step + offset;
  endfunction

  // first word of each region in every bank, from flops; split units hold
  // originals, predictions, rows and levels in a quarter each
  logic [7:0] region_base [18];

  function automatic logic [7:0] region_start(input logic [4:0] region);
    logic [4:0] place;
    place = region;
    if (log2n == 4'd10) begin
      case (region)
        REGION_ORIG_CB, REGION_ORIG_CR: place = 5'd0;
        REGION_ROWS:                    place = 5'd2;
        REGION_LEVELS:                  place = 5'd3;
        default:                        place = 5'd1;
      endcase
    end
    region_start = 8'(place) << (log2n - 4'd4);
  endfunction

  always_ff @(posedge clk) begin
    for (int r = 0; r < 18; r++) begin
      region_base[r] <= region_start(5'(r));
    end
  end

  // the segment is below 1 << segments_log2, so the row and segment join without an add
  function automatic logic [7:0] word_address(input logic [4:0] region, input logic [4:0] row,
                                              input logic [2:0] segment, input logic [1:0] segments_log2);
    logic [7:0] linear;
    linear = (8'(row) << segments_log2) | 8'(segment);
    word_address = region_base[region] + (linear >> 2);
  endfunction

  function automatic logic [7:0] word_offset(input logic [4:0] row, input logic [2:0] segment,
                                             input logic [1:0] segments_log2);
    word_offset = ((8'(row) << segments_log2) | 8'(segment)) >> 2;
  endfunction

  // first word of each block's rows, levels and residue, from flops, so that
  // result and read addresses add to a flop
  logic [3:0][7:0] rows_base;
  logic [3:0][7:0] levels_base;
  logic [3:0][7:0] residue_base;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      rows_base[b] <= region_start(rows_region(2'(b), interleave));
      levels_base[b] <= region_start(levels_region(2'(b), interleave));
      residue_base[b] <= region_start(residue_region(2'(b), split, interleave));
    end
  end

  logic [1:0] row_segments_log2;
  logic [1:0] column_segments_log2;

  assign row_segments_log2 = 2'(log2w - 3'd2);
  assign column_segments_log2 = 2'(log2h - 3'd2);

  // memory requests: feed writes, then result writes, then reads
  logic        feed_write [4];
  logic [7:0]  feed_address [4];
  logic [63:0] feed_data [4];

  logic        result_write;
  logic        result_engine;
  logic [1:0]  result_bank;
  logic [7:0]  result_address;
  logic [63:0] result_data;

  logic        read_request [4];
  logic [1:0]  read_bank [4];
  logic [7:0]  read_address [4];
  logic        read_generate;

  // every request is registered, so the macros see flops through the bank select alone
  logic        feed_pending [4];
  logic [7:0]  feed_pending_address [4];
  logic [63:0] feed_pending_data [4];
  logic        result_pending;
  logic        result_pending_engine;
  logic [1:0]  result_pending_bank;
  logic [7:0]  result_pending_address;
  logic [63:0] result_pending_data;
  logic        request_valid;
  logic        request_read [4];
  logic [1:0]  request_bank [4];
  logic [7:0]  request_address [4];
  logic        request_blocked;
  logic        request_issue;

  logic        bank_enable [4];
  logic        bank_write [4];
  logic [7:0]  bank_address [4];
  logic [63:0] bank_write_data [4];
  logic [63:0] bank_read_data [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_pending <= 1'b0;
      for (int b = 0; b < 4; b++) begin
        feed_pending[b] <= 1'b0;
      end
    end else begin
      result_pending <= result_write;
      for (int b = 0; b < 4; b++) begin
        feed_pending[b] <= feed_write[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    result_pending_engine <= result_engine;
    result_pending_bank <= result_bank;
    result_pending_address <= result_address;
    result_pending_data <= result_data;
    for (int b = 0; b < 4; b++) begin
      feed_pending_address[b] <= feed_address[b];
      feed_pending_data[b] <= feed_data[b];
    end
  end

  // the reconstruction of an interleaved unit reads through a request
  // register of its own, each word on a bank that no write and no word of the
  // main request needs, into data registers of its own
  logic       side_valid;
  logic [1:0] side_bank [3];
  logic [7:0] side_address [3];
  logic [2:0] side_pending;
  logic [2:0] side_word_issue;
  logic       side_issue;
  logic [3:0] bank_free;

  // a result whose bank a waiting read word needs, or whose bank the held
  // result takes, is held back a cycle in a register of its own and written
  // in the next cycle. Results never meet feed writes, so every access of a
  // bank has the bank to itself, and the pass counts, taken as results
  // arrive, stay at least two cycles ahead of any read of what they count.
  logic        held_write;
  logic [1:0]  held_bank;
  logic [7:0]  held_address;
  logic [63:0] held_data;
  logic        result_wanted;
  logic        result_defer;
  logic        result_go;
  logic [3:0]  read_busy;

  always_comb begin
    result_wanted = 1'b0;
    for (int q = 0; q < 4; q++) begin
      if (request_valid && request_read[q] && request_bank[q] == result_pending_bank) begin
        result_wanted = 1'b1;
      end
    end
    for (int k = 0; k < 3; k++) begin
      if (side_valid && side_pending[k] && side_bank[k] == result_pending_bank) begin
        result_wanted = 1'b1;
      end
    end
  end

  assign result_defer = result_pending && (result_wanted || (held_write && held_bank == result_pending_bank));
  assign result_go = result_pending && !result_defer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_write <= 1'b0;
    end else begin
      held_write <= result_defer;
    end
  end

  always_ff @(posedge clk) begin
    if (result_defer) begin
      held_bank <= result_pending_bank;
      held_address <= result_pending_address;
      held_data <= result_pending_data;
    end
  end

  // a new result gives way to every read, so reads wait only for the feed and the held result
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      read_busy[b] = feed_pending[b] || (held_write && held_bank == 2'(b));
    end
  end

  // each word of a read goes as soon as its bank is free of writes, and the
  // read is complete once its last word has gone
  logic port_issue [4];
  logic bank_read [4];

  always_comb begin
    request_blocked = 1'b0;
    for (int q = 0; q < 4; q++) begin
      port_issue[q] = request_valid && request_read[q] && !read_busy[request_bank[q]];
      if (request_read[q] && read_busy[request_bank[q]]) begin
        request_blocked = 1'b1;
      end
    end
  end

  assign request_issue = request_valid && !request_blocked;

  // banks left for the reconstruction's words
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_free[b] = !read_busy[b];
      for (int q = 0; q < 4; q++) begin
        if (request_valid && request_read[q] && request_bank[q] == 2'(b)) begin
          bank_free[b] = 1'b0;
        end
      end
    end
    for (int k = 0; k < 3; k++) begin
      side_word_issue[k] = side_valid && side_pending[k] && bank_free[side_bank[k]];
    end
  end

  assign side_issue = side_valid && (side_word_issue | ~side_pending) == 3'b111;

  // every access of a bank has the bank to itself, so the selects are merged without priority
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic feed_hit;
      logic held_hit;
      logic result_hit;
      feed_hit = feed_pending[b];
      held_hit = held_write && held_bank == 2'(b);
      result_hit = result_go && result_pending_bank == 2'(b);
      bank_write[b] = feed_hit || held_hit || result_hit;
      bank_enable[b] = bank_write[b];
      bank_address[b] = (feed_hit ? feed_pending_address[b] : '0) | (held_hit ? held_address : '0)
                      | (result_hit ? result_pending_address : '0);
      bank_write_data[b] = (feed_hit ? feed_pending_data[b] : '0) | (held_hit ? held_data : '0)
                         | (result_hit ? result_pending_data : '0);
      for (int q = 0; q < 4; q++) begin
        if (port_issue[q] && request_bank[q] == 2'(b)) begin
          bank_enable[b] = 1'b1;
          bank_address[b] = bank_address[b] | request_address[q];
        end
      end
      for (int k = 0; k < 3; k++) begin
        if (side_word_issue[k] && side_bank[k] == 2'(b)) begin
          bank_enable[b] = 1'b1;
          bank_address[b] = bank_address[b] | side_address[k];
        end
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    cmd_sram_256x64 u_transpose (
      .clk        (clk),
      .enable     (bank_enable[b]),
      .write      (bank_write[b]),
      .address    (bank_address[b]),
      .write_data (bank_write_data[b]),
      .read_data  (bank_read_data[b])
    );
  end

  // feed intake: pairs of windows make two rows of four samples
  logic        feeding;
  logic        feed_pass;
  logic        feed_pass_now;
  logic [1:0]  feed_done_count;
  logic [39:0] held_window [4];
  logic        staged_valid;
  logic [63:0] staged_word [4];
  logic [63:0] row_word [2][4];
  logic [39:0] window [4];

  // a unit that fits starts its run after the first feed pass and takes the
  // second one during the run
  assign feeding = state == STATE_FEED || state == STATE_REQUEST || (state == STATE_RUN && !split);
  assign feed_pass_now = fd_first ? feed_second : feed_pass;

  always_comb begin
    window[0] = fd_orig_cb;
    window[1] = fd_pred_cb;
    window[2] = fd_orig_cr;
    window[3] = fd_pred_cr;
    for (int a = 0; a < 4; a++) begin
      for (int r = 0; r < 2; r++) begin
        row_word[r][a] = {6'd0, window[a][20*r+10 +: 10], 6'd0, window[a][20*r +: 10],
                          6'd0, held_window[a][20*r+10 +: 10], 6'd0, held_window[a][20*r +: 10]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fd_valid && feeding) begin
      if (fd_first) begin
        feed_pass <= feed_second;
      end
      if (!fd_x[1]) begin
        for (int a = 0; a < 4; a++) begin
          held_window[a] <= window[a];
        end
      end
    end
    for (int a = 0; a < 4; a++) begin
      staged_word[a] <= row_word[1][a];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
      feed_done_count <= '0;
    end else begin
      staged_valid <= fd_valid && fd_x[1] && feeding;
      if (!feeding) begin
        feed_done_count <= '0;
      end else if (fd_valid && fd_last) begin
        feed_done_count <= feed_done_count + 2'd1;
      end
    end
  end

  // the engine starts only once the second feed pass is nearly stored, so that
  // no result meets a feed write: the last window's words are written two
  // cycles after it, a vector's first result nine cycles after its start
  logic       second_seen;
  logic [7:0] second_windows;
  logic       second_stored;
  logic       feed_clear;

  always_ff @(posedge clk) begin
    if (!rst_n || state == STATE_IDLE) begin
      second_windows <= '0;
      second_stored <= 1'b0;
    end else begin
      if (feeding && fd_valid && feed_pass_now) begin
        second_windows <= second_windows + 8'd1;
      end
      if (feeding && feed_done_count == 2'd2 && !staged_valid) begin
        second_stored <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    feed_clear <= split || second_stored || (second_seen && 10'(second_windows) + 10'd6 >= (10'd1 << (log2n - 4'd2)));
  end

  // arrays in feed order: orig cb, pred cb, orig cr, pred cr
  logic [4:0] feed_region [2][4];
  logic [1:0] feed_offset [2][4];

  always_comb begin
    feed_region[0][0] = REGION_ORIG_CB;
    feed_region[0][1] = REGION_PRED0_CB;
    feed_region[0][2] = REGION_ORIG_CR;
    feed_region[0][3] = REGION_PRED0_CR;
    feed_region[1][0] = REGION_ORIG_CB;
    feed_region[1][1] = REGION_PRED1_CB;
    feed_region[1][2] = REGION_ORIG_CR;
    feed_region[1][3] = REGION_PRED1_CR;
    feed_offset[0][0] = 2'd0;
    feed_offset[0][1] = 2'd1;
    feed_offset[0][2] = 2'd2;
    feed_offset[0][3] = 2'd3;
    feed_offset[1][0] = 2'd0;
    feed_offset[1][1] = 2'd3;
    feed_offset[1][2] = 2'd2;
    feed_offset[1][3] = 2'd1;
  end

  // feed copy of the unit width, with a reset that keeps it apart from log2w
  logic [1:0] feed_segments_log2;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_segments_log2 <= '0;
    end else if (unit_start && state == STATE_IDLE) begin
      feed_segments_log2 <= unit_desc[1:0];
    end
  end

  // bank and address of each array's word, for the row written now and for
  // the staged row, which are registered with one bank hit per array
  logic       direct_use [4];
  logic [1:0] direct_bank [4];
  logic [7:0] direct_address [4];
  logic [1:0] next_bank [4];
  logic [7:0] next_address [4];
  logic [3:0] staged_hit [4];
  logic [7:0] staged_address [4];

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      // the second pass carries the same originals, which are already stored
      direct_use[a] = fd_valid && fd_x[1] && feeding && (split ? a[1] == block_plane : !feed_pass_now || a[0]);
      direct_bank[a] = word_bank(fd_y, fd_x[4:2], feed_segments_log2, feed_offset[feed_pass_now][a]);
      direct_address[a] = word_address(feed_region[feed_pass_now][a], fd_y, fd_x[4:2], feed_segments_log2);
      next_bank[a] = word_bank(fd_y + 5'd1, fd_x[4:2], feed_segments_log2, feed_offset[feed_pass_now][a]);
      next_address[a] = word_address(feed_region[feed_pass_now][a], fd_y + 5'd1, fd_x[4:2], feed_segments_log2);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < 4; b++) begin
        staged_hit[b] <= '0;
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        for (int a = 0; a < 4; a++) begin
          staged_hit[b][a] <= direct_use[a] && next_bank[a] == 2'(b);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < 4; a++) begin
      staged_address[a] <= next_address[a];
    end
  end

  // windows alternate in x, so a staged row never meets a direct one and the
  // selects may be merged without priority
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      feed_write[b] = 1'b0;
      feed_address[b] = '0;
      feed_data[b] = '0;
      for (int a = 0; a < 4; a++) begin
        if (staged_hit[b][a]) begin
          feed_write[b] = 1'b1;
          feed_address[b] = feed_address[b] | staged_address[a];
          feed_data[b] = feed_data[b] | staged_word[a];
        end
        if (direct_use[a] && direct_bank[a] == 2'(b)) begin
          feed_write[b] = 1'b1;
          feed_address[b] = feed_address[b] | direct_address[a];
          feed_data[b] = feed_data[b] | row_word[0][a];
        end
      end
    end
  end

  // pass sizes
  logic       engine_kind;
  logic       tile;
  logic [2:0] engine_log2n;
  logic       pass_whole;
  logic       pass_readout;
  logic       pass_reconstruct;
  logic [5:0] vector_final;
  logic [3:0] beat_final;
  logic [9:0] step_final;

  // engine passes finished in this run, counted by their result words
  logic [4:0] engine_done;
  logic [7:0] engine_words;

  always_ff @(posedge clk) begin
    if (!rst_n || state != STATE_RUN) begin
      engine_done <= '0;
      engine_words <= '0;
    end else if (result_pending && result_pending_engine) begin
      if (10'(engine_words) == (10'd1 << (log2n - 4'd2)) - 10'd1) begin
        engine_words <= '0;
        engine_done <= engine_done + 5'd1;
      end else begin
        engine_words <= engine_words + 8'd1;
      end
    end
  end

  // order of the engine passes of an 8 x 8 unit, as kind and block. Every
  // pass but the last comes three or more passes after the pass it reads,
  // and the forward columns come in two groups, so that the quantizer holds
  // the engine back only twice.
  localparam logic [3:0] APART_ORDER [16] = '{
    {2'(BEAT_ROWS), 2'd0}, {2'(BEAT_ROWS), 2'd1}, {2'(BEAT_ROWS), 2'd2}, {2'(BEAT_COLUMNS), 2'd0},
    {2'(BEAT_COLUMNS), 2'd1}, {2'(BEAT_ROWS), 2'd3}, {2'(BEAT_LEVELS), 2'd0}, {2'(BEAT_LEVELS), 2'd1},
    {2'(BEAT_COLUMNS), 2'd2}, {2'(BEAT_COLUMNS), 2'd3}, {2'(BEAT_GATHER), 2'd0}, {2'(BEAT_GATHER), 2'd1},
    {2'(BEAT_LEVELS), 2'd2}, {2'(BEAT_LEVELS), 2'd3}, {2'(BEAT_GATHER), 2'd2}, {2'(BEAT_GATHER), 2'd3}
  };

  function automatic logic [3:0] apart_pass(input logic [3:0] step);
    apart_pass = kind_first ? step : APART_ORDER[step];
  endfunction

  // order of the engine passes in a run
  function automatic logic [4:0] engine_index(input beat_t kind, input logic [1:0] owner, input logic cut,
                                              input logic both);
    if (both && apart) begin
      engine_index = '0;
      for (int i = 0; i < 16; i++) begin
        if (apart_pass(4'(i)) == {2'(kind), owner}) begin
          engine_index = 5'(i);
        end
      end
    end else if (both) begin
      engine_index = 5'({owner[1], 2'(kind), owner[0]});
    end else if (cut) begin
      engine_index = 5'(kind);
    end else begin
      engine_index = 5'({owner, 2'(kind)});
    end
  endfunction

  // vector ring of the engine: 64 / n slots, refilled in order
  logic [2:0] ring_log2n;
  logic [5:0] ring_generated;
  logic [5:0] ring_loaded;
  logic [5:0] ring_started;
  logic [5:0] ring_lead;
  logic [5:0] slot_count;
  logic       ring_match;
  logic       ring_change;
  logic [3:0] landed_beats;
  logic       engine_ready;
  logic       engine_ready_soon;
  logic       engine_idle;
  logic       buffer_free;
  logic       engine_start;

  assign slot_count = 6'(7'd64 >> ring_log2n);
  assign ring_match = ring_log2n == engine_log2n;
  // a slot may be refilled once the engine is sure to be done with it before the first beat lands

  // limits of the ring, from flops
  logic [5:0] vector_limit;
  logic [5:0] tile_limit;

  always_ff @(posedge clk) begin
    vector_limit <= slot_count - 6'd2;
    tile_limit <= slot_count - 6'd5;
  end

  assign buffer_free = tile ? ring_lead <= tile_limit || (ring_lead == tile_limit + 6'd1 && engine_ready_soon)
                            : ring_lead <= vector_limit || (ring_lead == vector_limit + 6'd1 && engine_ready_soon);
  assign engine_start = ring_loaded != ring_started && engine_ready && feed_clear;

  // read beats: vector loads for the engine, level readout, reconstruction and copy
  logic       reader_run;
  logic [5:0] reader_vector;
  logic [3:0] reader_beat;
  logic [8:0] reader_step;
  logic       read_last;
  logic       coef_fits;
  logic       rec_allowed;
  logic       beat_last;
  logic       vector_last;
  logic       step_last;
  logic [4:0] step_row;
  logic [2:0] step_segment;
  logic       step_plane;

  assign reader_run = (state == STATE_RUN || state == STATE_MERGE || state == STATE_COPY) && !sequence_done;
  assign beat_last = reader_beat == beat_final;
  assign vector_last = reader_vector == vector_final;
  assign step_last = 10'(reader_step) == step_final;
  assign read_last = engine_kind ? beat_last && vector_last : step_last;

  // the ring is emptied before a pass of another vector size
  assign ring_change = reader_run && pass_ready && engine_kind && !ring_match && ring_lead == '0
                    && engine_ready_soon;

  // step copies of the unit size
  // the resets keep synthesis from merging the copies with log2n and log2w
  logic [3:0] step_log2n;
  logic [1:0] step_segments_log2;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_log2n <= 4'd4;
    end else if (unit_start && state == STATE_IDLE) begin
      step_log2n <= 4'(unit_desc[1:0]) + 4'(unit_desc[3:2]) + 4'd4;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_segments_log2 <= '0;
    end else if (unit_start && state == STATE_IDLE) begin
      step_segments_log2 <= unit_desc[1:0];
    end
  end

  // reconstruction and copy visit the two rows of each patch in turn
  always_comb begin
    logic [8:0] index;
    index = reader_step;
    step_plane = 1'b0;
    if (pass_whole) begin
      step_plane = reader_step[step_log2n - 4'd2];
      index = reader_step & ((9'd1 << (step_log2n - 4'd2)) - 9'd1);
    end
    step_row = 5'(((index >> 1) >> step_segments_log2) << 1) | 5'(index[0]);
    step_segment = 3'((index >> 1) & ((9'd1 << step_segments_log2) - 9'd1));
  end

  // the readout reads 4 x 4 tiles of levels, left and right tile of each
  // 8-wide column pair in turn, so that a pair gives four whole words
  function automatic logic [4:0] level_row(input logic [8:0] step);
    if (log2w == 3'd2) begin
      level_row = 5'(step << 2);
    end else begin
      level_row = 5'(((step >> 1) >> (log2w - 3'd3)) << 2);
    end
  endfunction

  function automatic logic [4:0] level_column(input logic [8:0] step);
    if (log2w == 3'd2) begin
      level_column = '0;
    end else begin
      level_column = 5'((((step >> 1) & ((9'd1 << (log2w - 3'd3)) - 9'd1)) << 3) | {step[0], 2'd0});
    end
  endfunction

  // addresses of the current beat
  logic [4:0] readout_row;
  logic [4:0] readout_column;

  assign readout_row = level_row(reader_step);
  assign readout_column = level_column(reader_step);

  // every port evaluates the beat with its own kind copy and keeps its own word
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic       plan_request [4];
      logic [1:0] plan_bank [4];
      logic [7:0] plan_address [4];
      for (int q = 0; q < 4; q++) begin
        plan_request[q] = 1'b0;
        plan_bank[q] = '0;
        plan_address[q] = '0;
      end
      case (port_kind[p])
        BEAT_ROWS: begin
          plan_request[0] = 1'b1;
          plan_bank[0] = word_bank(5'(reader_vector), 3'(reader_beat), row_segments_log2, orig_offset);
          plan_address[0] = word_address(orig_region, 5'(reader_vector), 3'(reader_beat), row_segments_log2);
          plan_request[1] = 1'b1;
          plan_bank[1] = word_bank(5'(reader_vector), 3'(reader_beat), row_segments_log2, pred_offset);
          plan_address[1] = word_address(pred_region, 5'(reader_vector), 3'(reader_beat), row_segments_log2);
        end
        BEAT_COLUMNS: begin
          for (int q = 0; q < 4; q++) begin
            plan_request[q] = 1'b1;
            plan_bank[q] = word_bank(5'({reader_beat, 2'(q)}), 3'(reader_vector >> 2), row_segments_log2, 2'd0);
            plan_address[q] = rows_base[pass_block] + word_offset(5'({reader_beat, 2'(q)}), 3'(reader_vector >> 2),
                                                                  row_segments_log2);
          end
        end
        BEAT_LEVELS: begin
          plan_request[0] = 1'b1;
          plan_bank[0] = word_bank(5'(reader_vector), 3'(reader_beat), column_segments_log2, 2'd0);
          plan_address[0] = levels_base[pass_block] + word_offset(5'(reader_vector), 3'(reader_beat),
                                                                  column_segments_log2);
        end
        BEAT_GATHER: begin
          for (int q = 0; q < 4; q++) begin
            plan_request[q] = 1'b1;
            plan_bank[q] = word_bank(5'({reader_beat, 2'(q)}), 3'(reader_vector >> 2), column_segments_log2, 2'd0);
            plan_address[q] = rows_base[pass_block] + word_offset(5'({reader_beat, 2'(q)}), 3'(reader_vector >> 2),
                                                                  column_segments_log2);
          end
        end
        BEAT_READOUT: begin
          for (int q = 0; q < 4; q++) begin
            plan_request[q] = 1'b1;
            plan_bank[q] = word_bank(readout_column + 5'(q), 3'(readout_row >> 2), column_segments_log2, 2'd0);
            plan_address[q] = levels_base[pass_block] + word_offset(readout_column + 5'(q), 3'(readout_row >> 2),
                                                                    column_segments_log2);
          end
        end
        BEAT_RECONSTRUCT: begin
          plan_request[0] = 1'b1;
          plan_bank[0] = word_bank(step_row, step_segment, row_segments_log2, orig_offset);
          plan_address[0] = word_address(orig_region, step_row, step_segment, row_segments_log2);
          plan_request[1] = 1'b1;
          plan_bank[1] = word_bank(step_row, step_segment, row_segments_log2, pred_offset);
          plan_address[1] = word_address(pred_region, step_row, step_segment, row_segments_log2);
          plan_request[2] = 1'b1;
          plan_bank[2] = word_bank(step_row, step_segment, row_segments_log2, residue_offset(pass_block));
          plan_address[2] = residue_base[pass_block] + word_offset(step_row, step_segment, row_segments_log2);
        end
        BEAT_MERGE: begin
          plan_request[0] = 1'b1;
          plan_bank[0] = word_bank(step_row, step_segment, row_segments_log2, step_plane ? 2'd1 : 2'd2);
          plan_address[0] = word_address(step_plane ? REGION_PRED1_CR : REGION_ORIG_CR, step_row, step_segment, row_segments_log2);
          plan_request[3] = 1'b1;
          plan_bank[3] = word_bank(step_row, step_segment, row_segments_log2, 2'd3);
          plan_address[3] = word_address(REGION_ROWS, step_row, step_segment, row_segments_log2);
        end
        default: begin
          plan_request[1] = 1'b1;
          plan_bank[1] = word_bank(step_row, step_segment, row_segments_log2, step_plane ? 2'd1 : 2'd3);
          plan_address[1] = word_address(step_plane ? REGION_PRED1_CR : REGION_PRED1_CB, step_row, step_segment, row_segments_log2);
          plan_request[2] = 1'b1;
          plan_bank[2] = word_bank(step_row, step_segment, row_segments_log2, step_plane ? 2'd3 : 2'd1);
          plan_address[2] = residue_base[{1'b1, step_plane}] + word_offset(step_row, step_segment,
                                                                           row_segments_log2);
          // a split unit keeps the second candidate's cb samples in the spare bits of its cr words
          if (split) begin
            plan_bank[1] = word_bank(step_row, step_segment, row_segments_log2, 2'd1);
            plan_address[1] = word_address(REGION_PRED1_CR, step_row, step_segment, row_segments_log2);
            plan_bank[2] = word_bank(step_row, step_segment, row_segments_log2, step_plane ? 2'd3 : 2'd2);
            plan_address[2] = word_address(step_plane ? REGION_LEVELS : REGION_ORIG_CR, step_row, step_segment, row_segments_log2);
          end
        end
      endcase
      read_request[p] = plan_request[p];
      read_bank[p] = plan_bank[p];
      read_address[p] = plan_address[p];
    end
  end

  // each pass waits for the engine pass whose results it reads; the inverse
  // columns and the reconstruction need only the columns and rows written so
  // far. The check compares a flop copy of the engine's progress with one
  // vector or row pair beyond the reader, and is void in the first cycle of a pass.
  logic [4:0] source_index;
  logic [4:0] done_copy;
  logic [5:0] columns_copy;
  logic [4:0] row_pairs_copy;
  logic       pass_ready_ahead;
  logic       pass_ready_held;

  always_ff @(posedge clk) begin
    done_copy <= engine_done;
    columns_copy <= 6'(engine_words >> (log2h - 3'd2));
    row_pairs_copy <= 5'(engine_words >> (log2w - 3'd1));
  end

  always_comb begin
    source_index = '0;
    case (pass_kind)
      BEAT_COLUMNS:     source_index = engine_index(BEAT_ROWS, pass_block, split, interleave);
      BEAT_READOUT:     source_index = engine_index(BEAT_COLUMNS, pass_block, split, interleave);
      BEAT_LEVELS:      source_index = engine_index(BEAT_COLUMNS, pass_block, split, interleave);
      BEAT_GATHER:      source_index = engine_index(BEAT_LEVELS, pass_block, split, interleave);
      default:          source_index = engine_index(BEAT_GATHER, pass_block, split, interleave);
    endcase
    pass_ready_ahead = done_copy > source_index;
    // the second candidate's levels replace the first one's of the same plane
    if (interleave && !apart && pass_kind == BEAT_COLUMNS && pass_block[1] && readout_done <= 3'({1'b0, pass_block[0]})) begin
      pass_ready_ahead = 1'b0;
    end
    if (done_copy == source_index && pass_kind == BEAT_LEVELS && columns_copy > reader_vector + 6'd1) begin
      pass_ready_ahead = 1'b1;
    end
    // the samples kept for a split unit are written beside the engine's results
    if (done_copy == source_index && pass_kind == BEAT_RECONSTRUCT && !keep_rec && row_pairs_copy > 5'(step_row[4:1]) + 5'd1) begin
      pass_ready_ahead = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || sequence_start || (read_generate && read_last)) begin
      pass_ready_held <= 1'b0;
    end else begin
      pass_ready_held <= pass_ready_ahead;
    end
  end

  assign pass_ready = pass_ready_held || pass_whole
                   || (pass_kind == BEAT_ROWS && (!pass_block[1] || split || second_stored));

  // interleaved units read the reconstruction beside the other passes: its
  // beats take the read port in cycles that the pass in progress leaves free
  logic       rec_run;
  logic [1:0] rec_block;
  logic [8:0] rec_step;
  logic       rec_last;
  logic [4:0] rec_row;
  logic [2:0] rec_segment;
  logic       rec_ready_held;
  logic       rec_may;
  logic [4:0] rec_pred_region;
  logic [1:0] rec_pred_offset;
  logic [1:0] rec_bank [3];
  logic [7:0] rec_address [3];

  assign rec_block = rec_done[1:0];
  assign rec_run = state == STATE_RUN && interleave && rec_done != 3'd4;
  assign rec_last = 10'(rec_step) == (10'd1 << (log2n - 4'd2)) - 10'd1;
  assign rec_row = 5'(((rec_step >> 1) >> (log2w - 3'd2)) << 1) | 5'(rec_step[0]);
  assign rec_segment = 3'((rec_step >> 1) & ((9'd1 << (log2w - 3'd2)) - 9'd1));
  assign rec_may = !first_in_ctu || rec_idle || rec_block != 2'd0;

  always_comb begin
    if (rec_block[1]) begin
      rec_pred_region = rec_block[0] ? REGION_PRED1_CR : REGION_PRED1_CB;
      rec_pred_offset = rec_block[0] ? 2'd1 : 2'd3;
    end else begin
      rec_pred_region = rec_block[0] ? REGION_PRED0_CR : REGION_PRED0_CB;
      rec_pred_offset = rec_block[0] ? 2'd3 : 2'd1;
    end
    rec_bank[0] = word_bank(rec_row, rec_segment, row_segments_log2, rec_block[0] ? 2'd2 : 2'd0);
    rec_address[0] = word_address(rec_block[0] ? REGION_ORIG_CR : REGION_ORIG_CB, rec_row, rec_segment, row_segments_log2);
    rec_bank[1] = word_bank(rec_row, rec_segment, row_segments_log2, rec_pred_offset);
    rec_address[1] = word_address(rec_pred_region, rec_row, rec_segment, row_segments_log2);
    rec_bank[2] = word_bank(rec_row, rec_segment, row_segments_log2, residue_offset(rec_block));
    rec_address[2] = residue_base[rec_block] + word_offset(rec_row, rec_segment, row_segments_log2);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || (sequence_start && sequence_kind == BEAT_ROWS) || (rec_generate && rec_last)) begin
      rec_ready_held <= 1'b0;
    end else begin
      rec_ready_held <= done_copy > engine_index(BEAT_GATHER, rec_block, 1'b0, 1'b1)
                     || (done_copy == engine_index(BEAT_GATHER, rec_block, 1'b0, 1'b1)
                         && row_pairs_copy > 5'(rec_row[4:1]) + 5'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || (sequence_start && sequence_kind == BEAT_ROWS)) begin
      rec_done <= '0;
      rec_step <= '0;
    end else if (rec_generate && rec_last) begin
      rec_done <= rec_done + 3'd1;
      rec_step <= '0;
    end else if (rec_generate) begin
      rec_step <= rec_step + 9'd1;
    end
  end

  // the left tile after a pair waits a cycle more, until the pair's words have left its register
  logic readout_wait;

  // interleaved units read their levels out beside the passes too, block by
  // block, once the block's forward columns are written
  logic       readout_run;
  logic [1:0] readout_block;
  logic [8:0] readout_step;
  logic       readout_last;
  logic       readout_held;
  logic       readout_want;
  logic [1:0] readout_bank [4];
  logic [7:0] readout_address [4];

  assign readout_block = readout_done[1:0];
  assign readout_run = state == STATE_RUN && interleave && readout_done != 3'd4;
  assign readout_last = 10'(readout_step) == readout_step_final;

  always_comb begin
    logic [4:0] column;
    logic [2:0] segment;
    logic [7:0] base;
    column = level_column(readout_step);
    segment = 3'(level_row(readout_step) >> 2);
    base = levels_base[readout_block];
    for (int q = 0; q < 4; q++) begin
      readout_bank[q] = word_bank(column + 5'(q), segment, column_segments_log2, 2'd0);
      readout_address[q] = base + 8'(((8'(column + 5'(q)) << column_segments_log2) | 8'(segment)) >> 2);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || (sequence_start && sequence_kind == BEAT_ROWS) || (readout_generate && readout_last)) begin
      readout_held <= 1'b0;
    end else begin
      readout_held <= done_copy > engine_index(BEAT_COLUMNS, readout_block, 1'b0, 1'b1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || (sequence_start && sequence_kind == BEAT_ROWS)) begin
      readout_done <= '0;
      readout_step <= '0;
    end else if (readout_generate && readout_last) begin
      readout_done <= readout_done + 3'd1;
      readout_step <= '0;
    end else if (readout_generate) begin
      readout_step <= readout_step + 9'd1;
    end
  end

  // a readout tile needs an empty request register
  assign readout_want = readout_run && readout_held && coef_fits && !readout_wait;
  assign readout_generate = readout_want && !request_valid && !read_generate;
  assign rec_generate = rec_run && rec_ready_held && rec_may && (!side_valid || side_issue);

  // reconstruction requests and their returned words
  logic [1:0] side_block;
  logic [4:0] side_row;
  logic [2:0] side_segment;
  logic       side_issued_valid;
  logic [1:0] side_issued_block;
  logic [4:0] side_issued_row;
  logic [2:0] side_issued_segment;
  logic       side_r1_valid;
  logic [1:0] side_r1_block;
  logic [4:0] side_r1_row;
  logic [2:0] side_r1_segment;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      side_valid <= 1'b0;
      side_issued_valid <= 1'b0;
      side_r1_valid <= 1'b0;
    end else begin
      side_valid <= rec_generate || (side_valid && !side_issue);
      side_issued_valid <= side_issue;
      side_r1_valid <= side_issued_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rec_generate) begin
      side_pending <= 3'b111;
    end else begin
      side_pending <= side_pending & ~side_word_issue;
    end
  end

  // each word is taken from its bank in the cycle after its read, the bits
  // that the reconstruction uses alone: ten of each original and prediction,
  // twelve of each residue
  logic [2:0]  side_capture;
  logic [1:0]  side_capture_bank [3];
  logic [63:0] side_word [3];
  logic [63:0] side_data [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      side_capture <= '0;
    end else begin
      side_capture <= side_word_issue;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      side_capture_bank[k] <= side_bank[k];
      if (side_capture[k]) begin
        side_data[k] <= side_word[k];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      side_word[k] = '0;
      for (int i = 0; i < 4; i++) begin
        if (k == 2) begin
          side_word[k][16*i +: 12] = bank_read_data[side_capture_bank[k]][16*i +: 12];
        end else begin
          side_word[k][16*i +: 10] = bank_read_data[side_capture_bank[k]][16*i +: 10];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rec_generate) begin
      side_block <= rec_block;
      side_row <= rec_row;
      side_segment <= rec_segment;
      for (int k = 0; k < 3; k++) begin
        side_bank[k] <= rec_bank[k];
        side_address[k] <= rec_address[k];
      end
    end
    side_issued_block <= side_block;
    side_issued_row <= side_row;
    side_issued_segment <= side_segment;
    side_r1_block <= side_issued_block;
    side_r1_row <= side_issued_row;
    side_r1_segment <= side_issued_segment;
  end

  assign read_generate = reader_run && pass_ready && (!request_valid || request_issue)
                   && ((engine_kind && ring_match && buffer_free)
                       || (pass_readout && coef_fits && !request_valid && !readout_wait)
                       || (pass_reconstruct && rec_allowed) || pass_whole);

  // beats of the pass, and the next pass once its last beat is read
  always_ff @(posedge clk) begin
    if (!rst_n || !reader_run || (read_generate && read_last)) begin
      reader_vector <= '0;
      reader_beat <= '0;
      reader_step <= '0;
    end else if (read_generate && engine_kind) begin
      if (beat_last) begin
        reader_beat <= '0;
        reader_vector <= reader_vector + (tile ? 6'd4 : 6'd1);
      end else begin
        reader_beat <= reader_beat + 4'd1;
      end
    end else if (read_generate) begin
      reader_step <= reader_step + 9'd1;
    end
  end

  // interleaved order: each engine pass for cb and then cr, one candidate
  // after the other, with the readout and reconstruction beside them
  logic [3:0] pass_step;
  logic [3:0] next_step;
  beat_t      step_kind;
  logic [1:0] step_block;

  assign next_step = pass_step + 4'd1;

  always_comb begin
    logic [3:0] entry;
    entry = apart_pass(next_step);
    if (apart) begin
      step_kind = beat_t'(entry[3:2]);
      step_block = entry[1:0];
    end else begin
      step_kind = beat_t'(next_step[2:1]);
      step_block = {next_step[3], next_step[0]};
    end
  end

  // the pass after the current one is formed apart from the read decision,
  // which then only selects it
  beat_t      kind_advance;
  logic [1:0] block_advance;
  logic       pass_advance;
  beat_t      kind_next;
  logic [1:0] block_next;

  always_comb begin
    kind_advance = pass_kind;
    block_advance = pass_block;
    if (pass_whole) begin
      kind_advance = pass_kind;
    end else if (interleave) begin
      kind_advance = step_kind;
      block_advance = step_block;
    end else if (pass_kind != BEAT_RECONSTRUCT) begin
      case (pass_kind)
        BEAT_ROWS:    kind_advance = BEAT_COLUMNS;
        BEAT_COLUMNS: kind_advance = BEAT_READOUT;
        BEAT_READOUT: kind_advance = BEAT_LEVELS;
        BEAT_LEVELS:  kind_advance = BEAT_GATHER;
        default:      kind_advance = BEAT_RECONSTRUCT;
      endcase
    end else if (!split && pass_block != 2'd3) begin
      kind_advance = BEAT_ROWS;
      block_advance = pass_block + 2'd1;
    end
  end

  assign pass_advance = read_generate && read_last;

  always_comb begin
    kind_next = pass_kind;
    block_next = pass_block;
    if (sequence_start) begin
      kind_next = sequence_kind;
      block_next = split ? block : 2'd0;
    end else if (pass_advance) begin
      kind_next = kind_advance;
      block_next = block_advance;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_kind <= BEAT_ROWS;
      pass_block <= '0;
      pass_step <= '0;
      sequence_done <= 1'b1;
    end else begin
      pass_kind <= kind_next;
      pass_block <= block_next;
      if (sequence_start) begin
        pass_step <= '0;
        sequence_done <= 1'b0;
      end else if (read_generate && read_last) begin
        pass_step <= pass_step + 4'd1;
        if (pass_whole || (interleave && pass_step == 4'd15)
            || (!interleave && pass_kind == BEAT_RECONSTRUCT && (split || pass_block == 2'd3))) begin
          sequence_done <= 1'b1;
        end
      end
    end
  end

  // pass sizes and kind flags, decoded from the next pass so that they come
  // from flops; the sizes of each kind are set up from the unit beforehand
  logic [5:0] rows_vector_final;
  logic [5:0] columns_vector_final;
  logic [5:0] rows_tile_final;
  logic [5:0] columns_tile_final;
  logic [3:0] rows_beat_final;
  logic [3:0] columns_beat_final;
  logic [9:0] rec_step_final;
  logic [9:0] pair_step_final;
  logic       rows_narrow;
  logic       columns_narrow;

  always_ff @(posedge clk) begin
    rows_vector_final <= 6'((7'd1 << log2h) - 7'd1);
    columns_vector_final <= 6'((7'd1 << log2w) - 7'd1);
    rows_tile_final <= 6'((7'd1 << log2h) - 7'd4);
    columns_tile_final <= 6'((7'd1 << log2w) - 7'd4);
    rows_beat_final <= 4'((5'd1 << (log2w - 3'd2)) - 5'd1);
    columns_beat_final <= 4'((5'd1 << (log2h - 3'd2)) - 5'd1);
    readout_step_final <= (10'd1 << (log2n - 4'd4)) - 10'd1;
    rec_step_final <= (10'd1 << (log2n - 4'd2)) - 10'd1;
    pair_step_final <= (10'd1 << (log2n - 4'd1)) - 10'd1;
    rows_narrow <= log2w <= 3'd3;
    columns_narrow <= log2h <= 3'd3;
  end

  typedef struct packed {
    logic       engine;
    logic       tile;
    logic [2:0] log2n;
    logic       whole;
    logic       readout;
    logic       reconstruct;
    logic [5:0] vector_final;
    logic [3:0] beat_final;
    logic [9:0] step_final;
  } pass_flags_t;

  function automatic pass_flags_t decode_pass(input beat_t kind);
    pass_flags_t flags;
    flags.engine = kind == BEAT_ROWS || kind == BEAT_COLUMNS || kind == BEAT_LEVELS || kind == BEAT_GATHER;
    flags.whole = kind == BEAT_COPY || kind == BEAT_MERGE;
    flags.readout = kind == BEAT_READOUT;
    flags.reconstruct = kind == BEAT_RECONSTRUCT;
    flags.tile = 1'b0;
    if (kind == BEAT_ROWS || kind == BEAT_GATHER) begin
      flags.log2n = log2w;
      flags.vector_final = rows_vector_final;
      flags.beat_final = rows_beat_final;
      if (kind == BEAT_GATHER && rows_narrow) begin
        flags.tile = 1'b1;
        flags.vector_final = rows_tile_final;
      end
    end else begin
      flags.log2n = log2h;
      flags.vector_final = columns_vector_final;
      flags.beat_final = columns_beat_final;
      if (kind == BEAT_COLUMNS && columns_narrow) begin
        flags.tile = 1'b1;
        flags.vector_final = columns_tile_final;
      end
    end
    case (kind)
      BEAT_READOUT:     flags.step_final = readout_step_final;
      BEAT_RECONSTRUCT: flags.step_final = rec_step_final;
      default:          flags.step_final = pair_step_final;
    endcase
    decode_pass = flags;
  endfunction

  pass_flags_t pass_flags;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_flags <= '{engine: 1'b1, log2n: 3'd2, default: '0};
    end else if (sequence_start) begin
      pass_flags <= decode_pass(sequence_kind);
    end else if (pass_advance) begin
      pass_flags <= decode_pass(kind_advance);
    end else begin
      pass_flags <= decode_pass(pass_kind);
    end
  end

  assign engine_kind = pass_flags.engine;
  assign tile = pass_flags.tile;
  assign engine_log2n = pass_flags.log2n;
  assign pass_whole = pass_flags.whole;
  assign pass_readout = pass_flags.readout;
  assign pass_reconstruct = pass_flags.reconstruct;
  assign vector_final = pass_flags.vector_final;
  assign beat_final = pass_flags.beat_final;
  assign step_final = pass_flags.step_final;

  // the read ports decode their own copies of the pass kind
  for (genvar q = 0; q < 4; q++) begin : g_port_kind
    beat_t kind;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        kind <= BEAT_ROWS;
      end else begin
        kind <= kind_next;
      end
    end

    assign port_kind[q] = kind;
  end

  // engine ring counts and the start of each vector
  logic [3:0] request_slot;
  logic [3:0] r3_slot;
  logic [1:0] vector_pass [16];
  logic [4:0] vector_tag [16];
  logic [1:0] vector_block [16];
  logic       load_enable;
  logic       load_tile;

  always_ff @(posedge clk) begin
    if (!rst_n || ring_change) begin
      ring_generated <= '0;
      ring_loaded <= '0;
      ring_started <= '0;
      ring_lead <= '0;
      landed_beats <= '0;
    end else begin
      if (read_generate && engine_kind && beat_last) begin
        ring_generated <= ring_generated + (tile ? 6'd4 : 6'd1);
      end
      ring_lead <= ring_lead + ((read_generate && engine_kind && beat_last) ? (tile ? 6'd4 : 6'd1) : 6'd0)
                 - 6'(engine_start);
      if (load_enable) begin
        if (landed_beats == 4'((6'd1 << ring_log2n) >> 2) - 4'd1) begin
          landed_beats <= '0;
          ring_loaded <= ring_loaded + (load_tile ? 6'd4 : 6'd1);
        end else begin
          landed_beats <= landed_beats + 4'd1;
        end
      end
      if (engine_start) begin
        ring_started <= ring_started + 6'd1;
      end
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_log2n <= 3'd2;
    end else if (ring_change) begin
      ring_log2n <= engine_log2n;
    end
  end

  // engine copy of the ring size
  logic [2:0] engine_ring_log2n;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_ring_log2n <= 3'd2;
    end else if (ring_change) begin
      engine_ring_log2n <= engine_log2n;
    end
  end

  // vector records are written a cycle after the first beat's request; the
  // engine reads one only after its words have landed, several cycles later
  logic       record_write;
  logic       record_tile;
  logic [3:0] record_slot;
  logic [1:0] record_pass;
  logic [4:0] record_tag;
  logic [1:0] record_block;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_write <= 1'b0;
    end else begin
      record_write <= read_generate && engine_kind && reader_beat == '0;
    end
  end

  always_ff @(posedge clk) begin
    record_tile <= tile;
    record_slot <= ring_generated[3:0];
    record_pass <= 2'(pass_kind);
    record_tag <= 5'(reader_vector);
    record_block <= pass_block;
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (record_write && (j == 0 || record_tile)) begin
        vector_pass[record_slot + 4'(j)] <= record_pass;
        vector_tag[record_slot + 4'(j)] <= record_tag + 5'(j);
        vector_block[record_slot + 4'(j)] <= record_block;
      end
    end
  end

  // pass of the vector at the head of the ring
  // the engine's ready depends on it and enables the engine's clock gates, so the
  // read is made a cycle early into a register, with this cycle's record write forwarded
  logic [3:0] head_slot_next;
  logic [3:0] head_offset;
  logic [1:0] head_pass;

  assign head_slot_next = (!rst_n || ring_change) ? 4'd0 : ring_started[3:0] + 4'(engine_start);
  assign head_offset = head_slot_next - record_slot;

  always_ff @(posedge clk) begin
    if (record_write && (head_offset == 4'd0 || (record_tile && head_offset < 4'd4))) begin
      head_pass <= record_pass;
    end else begin
      head_pass <= vector_pass[head_slot_next];
    end
  end

  // registered read requests
  beat_t      request_kind;
  logic [2:0] request_beat;
  logic [1:0] request_vector;
  logic [1:0] request_block;
  logic       request_tile;
  logic [8:0] request_step;
  logic [4:0] request_row;
  logic [2:0] request_segment;
  logic       request_plane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else if (read_generate || readout_generate) begin
      request_valid <= 1'b1;
    end else if (request_issue) begin
      request_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_generate) begin
      request_kind <= pass_kind;
      request_beat <= 3'(reader_beat);
      request_vector <= reader_vector[1:0];
      request_slot <= ring_generated[3:0];
      request_block <= pass_block;
      request_tile <= tile;
      request_step <= reader_step;
      request_row <= step_row;
      request_segment <= step_segment;
      request_plane <= step_plane;
      for (int q = 0; q < 4; q++) begin
        request_read[q] <= read_request[q];
        request_bank[q] <= read_bank[q];
        request_address[q] <= read_address[q];
      end
    end else if (readout_generate) begin
      request_kind <= BEAT_READOUT;
      request_vector <= '0;
      request_block <= readout_block;
      request_tile <= 1'b0;
      request_step <= readout_step;
      for (int q = 0; q < 4; q++) begin
        request_read[q] <= 1'b1;
        request_bank[q] <= readout_bank[q];
        request_address[q] <= readout_address[q];
      end
    end else begin
      for (int q = 0; q < 4; q++) begin
        if (port_issue[q]) begin
          request_read[q] <= 1'b0;
        end
      end
    end
  end

  // only the main request's words go to the returned word registers
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      bank_read[b] <= 1'b0;
      for (int q = 0; q < 4; q++) begin
        if (port_issue[q] && request_bank[q] == 2'(b)) begin
          bank_read[b] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readout_wait <= 1'b0;
    end else begin
      readout_wait <= request_issue && request_kind == BEAT_READOUT && log2w != 3'd2 && request_step[0];
    end
  end

  // returned words are registered before use
  logic        r1_valid;
  beat_t       r1_kind;
  logic [2:0]  r1_beat;
  logic [1:0]  r1_vector;
  logic [3:0]  r1_slot;
  logic [1:0]  r1_block;
  logic        r1_tile;
  logic [8:0]  r1_step;
  logic [4:0]  r1_row;
  logic [2:0]  r1_segment;
  logic        r1_plane;
  logic [63:0] r1_data [4];
  logic        issued_valid;
  beat_t       issued_kind;
  logic [1:0]  issued_bank [4];
  logic [2:0]  issued_beat;
  logic [1:0]  issued_vector;
  logic [3:0]  issued_slot;
  logic [1:0]  issued_block;
  logic        issued_tile;
  logic [8:0]  issued_step;
  logic [4:0]  issued_row;
  logic [2:0]  issued_segment;
  logic        issued_plane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_valid <= 1'b0;
      r1_valid <= 1'b0;
    end else begin
      issued_valid <= request_issue;
      r1_valid <= issued_valid;
    end
  end

  always_ff @(posedge clk) begin
    issued_kind <= request_kind;
    issued_beat <= request_beat;
    issued_vector <= request_vector;
    issued_slot <= request_slot;
    issued_block <= request_block;
    issued_tile <= request_tile;
    issued_step <= request_step;
    issued_row <= request_row;
    issued_segment <= request_segment;
    issued_plane <= request_plane;
    for (int q = 0; q < 4; q++) begin
      issued_bank[q] <= request_bank[q];
    end
    r1_kind <= issued_kind;
    r1_beat <= issued_beat;
    r1_vector <= issued_vector;
    r1_slot <= issued_slot;
    r1_block <= issued_block;
    r1_tile <= issued_tile;
    r1_step <= issued_step;
    r1_row <= issued_row;
    r1_segment <= issued_segment;
    r1_plane <= issued_plane;
    for (int q = 0; q < 4; q++) begin
      if (bank_read[q]) begin
        r1_data[q] <= bank_read_data[q];
      end
    end
  end

  // stage 2: select lanes, form residuals, dequantize, reconstruct
  logic               r2_valid;
  beat_t              r2_kind;
  logic [3:0]         r2_slot;
  logic [1:0]         r2_block;
  logic               r2_tile;
  logic [63:0]        r2_lanes [1:3];
  logic [2:0]         r2_beat;
  logic [4:0]         r2_row;
  logic [2:0]         r2_segment;
  logic               r2_plane;
  logic [63:0]        r2_elements;
  logic [63:0]        r2_levels;
  logic [39:0]        r2_rec;
  logic [9:0]         r2_error [4];
  logic [63:0]        word [4];

  // each lane of each word has its own copy of the bank select
  for (genvar q = 0; q < 4; q++) begin : g_word
    for (genvar i = 0; i < 4; i++) begin : g_lane
      logic [1:0] bank;

      (* keep *)
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          bank <= '0;
        end else begin
          bank <= issued_bank[q];
        end
      end

      assign word[q][16*i +: 16] = r1_data[bank][16*i +: 16];
    end
  end

  // a pass's reconstruction words are selected as they are captured, a copy
  // of what word holds a cycle later, so that the error and clamp sums start
  // from a register
  logic [63:0] pass_word [3];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      if (bank_read[issued_bank[k]]) begin
        pass_word[k] <= bank_read_data[issued_bank[k]];
      end else begin
        pass_word[k] <= r1_data[issued_bank[k]];
      end
    end
  end

  // words of a reconstruction beat, from its own request or a pass's, with a
  // copy of the select for each lane of each word
  logic [63:0] rec_word [3];

  for (genvar k = 0; k < 3; k++) begin : g_rec_word
    for (genvar i = 0; i < 4; i++) begin : g_lane
      logic side;

      (* keep *)
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          side <= 1'b0;
        end else begin
          side <= side_issued_valid;
        end
      end

      assign rec_word[k][16*i +: 16] = side ? side_data[k][16*i +: 16] : pass_word[k][16*i +: 16];
    end
  end

  // a tile read keeps lane 0 here, the other lanes go straight to the engine,
  // whose group selects are decoded here a stage ahead; the tile's first slot
  // is a multiple of four, so group bit 1 of the tile is zero
  logic [1:0]  column_lane;
  logic [15:0] tile_hits;
  logic [3:0]  tile_group;
  logic        tile_enable;
  logic        unused_tile_group;

  assign unused_tile_group = tile_group[1];
  assign tile_group = 4'((6'(r1_slot) << ring_log2n) >> 2) | 4'(r1_beat);
  assign tile_enable = r1_valid && r1_tile && (r1_kind == BEAT_COLUMNS || r1_kind == BEAT_GATHER);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_hits <= '0;
    end else begin
      for (int g = 0; g < 16; g++) begin
        logic [3:0] group_index;
        group_index = 4'(g);
        if (engine_ring_log2n == 3'd3) begin
          tile_hits[g] <= tile_enable && group_index[3] == tile_group[3] && group_index[0] == tile_group[0]
                       && group_index[2:1] != '0;
        end else begin
          tile_hits[g] <= tile_enable && group_index[3:2] == tile_group[3:2] && group_index[1:0] != '0;
        end
      end
    end
  end

  assign column_lane = r1_tile ? 2'd0 : r1_vector;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r2_valid <= 1'b0;
    end else begin
      r2_valid <= r1_valid;
    end
  end

  always_ff @(posedge clk) begin
    r2_kind <= r1_kind;
    r2_slot <= r1_slot;
    r2_block <= r1_block;
    r2_tile <= r1_tile;
    for (int j = 1; j < 4; j++) begin
      for (int i = 0; i < 4; i++) begin
        r2_lanes[j][16*i +: 16] <= word[i][16*j +: 16];
      end
    end
    // the levels have a register of their own beside the dequantizing products
    r2_levels <= word[0];
    r2_beat <= r1_beat;
    r2_row <= r1_row;
    r2_segment <= r1_segment;
    r2_plane <= r1_plane;
    for (int i = 0; i < 4; i++) begin
      logic [9:0]         pred;
      logic signed [12:0] sum;
      logic [9:0]         rec;
      logic [10:0]        difference;
      logic [9:0]         negated;
      if (r1_kind == BEAT_ROWS) begin
        r2_elements[16*i +: 16] <= 16'(word[0][16*i +: 10]) - 16'(word[1][16*i +: 10]);
      end else if (r1_kind == BEAT_LEVELS) begin
        r2_elements[16*i +: 16] <= word[0][16*i +: 16];
      end else if (r1_kind == BEAT_MERGE) begin
        r2_elements[16*i +: 16] <= {1'b0, r1_plane ? word[3][16*i+5 +: 5] : word[3][16*i +: 5], word[0][16*i +: 10]};
      end else begin
        r2_elements[16*i +: 16] <= word[i][16*column_lane +: 16];
      end
      pred = rec_word[1][16*i +: 10];
      sum = 13'(pred) + 13'($signed(rec_word[2][16*i +: 12]));
      rec = (sum < 13'sd0) ? 10'd0 : (sum > 13'sd1023) ? 10'd1023 : 10'(sum);
      if (r1_kind == BEAT_COPY && split && !r1_plane) begin
        rec = {rec_word[1][16*i+10 +: 5], rec_word[2][16*i+10 +: 5]};
      end
      r2_rec[10*i +: 10] <= rec;
      // the error magnitude is formed beside the clamp rather than after it;
      // only reconstruction beats use it, so the copy case is left out
      difference = 11'(rec_word[0][16*i +: 10]) - 11'(pred) - 11'(rec_word[2][16*i +: 12]);
      negated = pred + 10'(rec_word[2][16*i +: 12]) - rec_word[0][16*i +: 10];
      if (sum < 13'sd0) begin
        r2_error[i] <= rec_word[0][16*i +: 10];
      end else if (sum > 13'sd1023) begin
        r2_error[i] <= 10'd1023 - rec_word[0][16*i +: 10];
      end else if (difference[10]) begin
        r2_error[i] <= negated;
      end else begin
        r2_error[i] <= 10'(difference);
      end
    end
  end

  // a reconstruction beat at stage 2, from its own request or a pass
  logic       side_r2_valid;
  logic [1:0] side_r2_block;
  logic [4:0] side_r2_row;
  logic [2:0] side_r2_segment;
  logic       side_r3_valid;
  logic       rec2_valid;
  logic [1:0] rec2_block;
  logic [4:0] rec2_row;
  logic [2:0] rec2_segment;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      side_r2_valid <= 1'b0;
      side_r3_valid <= 1'b0;
    end else begin
      side_r2_valid <= side_r1_valid;
      side_r3_valid <= side_r2_valid;
    end
  end

  always_ff @(posedge clk) begin
    side_r2_block <= side_r1_block;
    side_r2_row <= side_r1_row;
    side_r2_segment <= side_r1_segment;
  end

  assign rec2_valid = side_r2_valid || (r2_valid && r2_kind == BEAT_RECONSTRUCT);
  assign rec2_block = side_r2_valid ? side_r2_block : r2_block;
  assign rec2_row = side_r2_valid ? side_r2_row : r2_row;
  assign rec2_segment = side_r2_valid ? side_r2_segment : r2_segment;

  // stage 3: dequantizing products, squared errors
  logic               r3_valid;
  beat_t              r3_kind;
  logic [20:0]        r3_square [4];
  logic               r3_load;
  logic               r3_candidate;
  logic               r3_tile;
  logic [2:0]         r3_beat;
  logic [63:0]        r3_elements;
  logic signed [22:0] r3_product [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r3_load <= 1'b0;
    end else begin
      r3_load <= r2_valid && (r2_kind == BEAT_ROWS || r2_kind == BEAT_COLUMNS || r2_kind == BEAT_LEVELS || r2_kind == BEAT_GATHER);
    end
  end

  always_ff @(posedge clk) begin
    r3_slot <= r2_slot;
    r3_candidate <= rec2_block[1];
    r3_tile <= r2_tile;
    r3_beat <= r2_beat;
    r3_elements <= r2_elements;
    for (int i = 0; i < 4; i++) begin
      r3_product[i] <= $signed(r2_levels[16*i +: 16]) * $signed({1'b0, dequant_scale[i]});
    end
  end

  // engine load, levels scaled back on the way
  logic [15:0] load_hits;
  logic [63:0] load_data;

  // rounding and right shift, a stage ahead of the load
  logic               shift_load;
  logic               shift_levels;
  logic               shift_tile;
  logic [3:0]         shift_slot;
  logic [2:0]         shift_beat;
  logic [63:0]        shift_elements;
  logic signed [22:0] shift_value [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_load <= 1'b0;
      load_enable <= 1'b0;
      load_hits <= '0;
    end else begin
      shift_load <= r3_load;
      load_enable <= shift_load;
      for (int g = 0; g < 16; g++) begin
        load_hits[g] <= shift_load && 4'(((6'(shift_slot) << ring_log2n) >> 2) | 6'(shift_beat)) == 4'(g);
      end
    end
  end

  always_ff @(posedge clk) begin
    shift_levels <= r3_kind == BEAT_LEVELS;
    shift_tile <= r3_tile;
    shift_slot <= r3_slot;
    shift_beat <= r3_beat;
    shift_elements <= r3_elements;
    for (int i = 0; i < 4; i++) begin
      shift_value[i] <= (r3_product[i] + $signed(23'(dequant_rounding[i]))) >>> dequant_right[i];
    end
  end

  always_ff @(posedge clk) begin
    load_data <= shift_elements;
    load_tile <= shift_tile;
    if (shift_levels) begin
      for (int i = 0; i < 4; i++) begin
        logic signed [30:0] value;
        value = 31'(shift_value[i]) <<< dequant_left[i];
        load_data[16*i +: 16] <= (value > 31'sd32767) ? 16'sd32767 : (value < -31'sd32768) ? -16'sd32768 : 16'(value);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r3_valid <= 1'b0;
    end else begin
      r3_valid <= r2_valid;
    end
  end

  always_ff @(posedge clk) begin
    r3_kind <= r2_kind;
    for (int i = 0; i < 4; i++) begin
      r3_square[i] <= 21'(r2_error[i]) * 21'(r2_error[i]);
    end
  end

  // one dimensional transforms
  logic        engine_out_valid;
  logic [1:0]  engine_out_pass;
  logic [4:0]  engine_out_tag;
  logic [1:0]  engine_out_block;
  logic [2:0]  engine_out_segment;
  logic [63:0] engine_out_data;

  cmd_xform_engine u_engine (
    .clk         (clk),
    .rst_n       (rst_n),
    .load_hits   (load_hits),
    .load_data   (load_data),
    .tile_hits   (tile_hits),
    .tile_lanes  (r2_lanes),
    .start       (engine_start),
    .start_group (4'((ring_started << ring_log2n) >> 2)),
    .start_pass  (head_pass),
    .start_log2n (engine_ring_log2n),
    .start_tag   (vector_tag[ring_started[3:0]]),
    .start_block (vector_block[ring_started[3:0]]),
    .ready       (engine_ready),
    .ready_soon  (engine_ready_soon),
    .idle        (engine_idle),
    .out_valid   (engine_out_valid),
    .out_pass    (engine_out_pass),
    .out_tag     (engine_out_tag),
    .out_block   (engine_out_block),
    .out_segment (engine_out_segment),
    .out_data    (engine_out_data)
  );

  // quantizer on the forward column results
  logic        quant_valid;
  logic [2:0]  quant_select;
  logic [4:0]  quant_tag;
  logic [1:0]  quant_block;
  logic [2:0]  quant_segment;
  logic [63:0] quant_data;
  logic [6:0]  quant_rate;
  logic        quant_nonzero;
  logic        quant_idle;

  cmd_xform_quant u_quant (
    .clk         (clk),
    .rst_n       (rst_n),
    .scale       (quant_scale),
    .rounding    (quant_rounding),
    .shift       (quant_lane_shift),
    .in_valid    (engine_out_valid && engine_out_pass == 2'd1),
    .in_tag      ({engine_out_block, engine_out_tag}),
    .in_segment  (engine_out_segment),
    .in_data     (engine_out_data),
    .out_valid   (quant_valid),
    .out_select  (quant_select),
    .out_tag     ({quant_block, quant_tag}),
    .out_segment (quant_segment),
    .out_data    (quant_data),
    .out_rate    (quant_rate),
    .out_nonzero (quant_nonzero),
    .idle        (quant_idle)
  );

  // result writes, the quantizer's last
  logic        other_write;
  logic        other_engine;
  logic [1:0]  other_bank;
  logic [7:0]  other_address;
  logic [63:0] other_data;

  always_comb begin
    result_write = quant_select[0] || other_write;
    result_engine = quant_select[0] || other_engine;
    result_bank = other_bank;
    result_address = other_address;
    if (quant_select[0]) begin
      result_bank = word_bank(quant_tag, quant_segment, column_segments_log2, 2'd0);
      result_address = levels_base[quant_block] + word_offset(quant_tag, quant_segment,
                                                              column_segments_log2);
    end
    result_data[31:0] = quant_select[1] ? quant_data[31:0] : other_data[31:0];
    result_data[63:32] = quant_select[2] ? quant_data[63:32] : other_data[63:32];
  end

  always_comb begin
    other_write = 1'b0;
    other_engine = 1'b0;
    other_bank = '0;
    other_address = '0;
    other_data = engine_out_data;
    if (engine_out_valid && engine_out_pass == 2'd0) begin
      other_write = 1'b1;
      other_engine = 1'b1;
      other_bank = word_bank(engine_out_tag, engine_out_segment, row_segments_log2, 2'd0);
      other_address = rows_base[engine_out_block] + word_offset(engine_out_tag, engine_out_segment,
                                                                row_segments_log2);
    end else if (engine_out_valid && engine_out_pass == 2'd2) begin
      other_write = 1'b1;
      other_engine = 1'b1;
      other_bank = word_bank(engine_out_tag, engine_out_segment, column_segments_log2, 2'd0);
      other_address = rows_base[engine_out_block] + word_offset(engine_out_tag, engine_out_segment,
                                                                column_segments_log2);
    end else if (engine_out_valid && engine_out_pass == 2'd3) begin
      other_write = 1'b1;
      other_engine = 1'b1;
      other_bank = word_bank(engine_out_tag, engine_out_segment, row_segments_log2, residue_offset(engine_out_block));
      other_address = residue_base[engine_out_block] + word_offset(engine_out_tag,
                                                                   engine_out_segment, row_segments_log2);
    end else if (r2_valid && r2_kind == BEAT_RECONSTRUCT && keep_rec) begin
      other_write = 1'b1;
      other_bank = word_bank(r2_row, r2_segment, row_segments_log2, 2'd3);
      other_address = word_address(REGION_ROWS, r2_row, r2_segment, row_segments_log2);
      other_data = {6'd0, r2_rec[39:30], 6'd0, r2_rec[29:20], 6'd0, r2_rec[19:10], 6'd0, r2_rec[9:0]};
    end else if (r2_valid && r2_kind == BEAT_MERGE) begin
      other_write = 1'b1;
      other_bank = word_bank(r2_row, r2_segment, row_segments_log2, r2_plane ? 2'd1 : 2'd2);
      other_address = word_address(r2_plane ? REGION_PRED1_CR : REGION_ORIG_CR, r2_row, r2_segment, row_segments_log2);
      other_data = r2_elements;
    end
  end

  // levels out, in raster order
  logic [7:0]   coef_base;
  logic [8:0]   coef_write_pointer;
  logic [9:0]   coef_used;
  logic [63:0]  readout_left [4];
  logic [63:0]  readout_right [1:3];
  logic [1:0]   readout_count;
  logic [7:0]   readout_stride;
  logic [7:0]   readout_first;
  logic [63:0]  tile_row [4];
  logic         take_left [4];
  logic         take_pair [4];
  logic         take_narrow [4];
  logic         take_next [4];

  assign coef_used = 10'(coef_write_pointer - coef_read_pointer) + 10'(10'd1 << (log2n - 4'd2));

  // the east side only frees words, so a flop of the check is safe
  always_ff @(posedge clk) begin
    coef_fits <= coef_used <= 10'd256;
  end
  assign coef_base = coef_write_pointer[7:0];

  // readout copy of the narrow width flag
  logic readout_narrow;

  (* keep *)
  always_ff @(posedge clk) begin
    if (unit_start && state == STATE_IDLE) begin
      readout_narrow <= unit_desc[1:0] == 2'd0;
    end
  end

  always_comb begin
    tile_row[0] = r2_elements;
    for (int k = 1; k < 4; k++) begin
      tile_row[k] = r2_lanes[k];
    end
  end

  // first word of a readout tile, a stage ahead, and the base of each plane's levels
  logic [7:0] plane_base [2];

  always_ff @(posedge clk) begin
    if (readout_narrow) begin
      readout_first <= 8'(r1_step << 1);
    end else begin
      readout_first <= 8'((((r1_step >> 1) >> (log2w - 3'd3)) << (log2w - 3'd1)) | ((r1_step >> 1) & ((9'd1 << (log2w - 3'd3)) - 9'd1)));
    end
    plane_base[0] <= coef_base;
    plane_base[1] <= coef_base + 8'(10'd1 << (log2n - 4'd3));
  end

  // words still to go after the current one, and the same count a cycle ahead
  logic [1:0] readout_count_next;

  always_comb begin
    readout_count_next = readout_count;
    if (take_pair[0]) begin
      readout_count_next = (take_narrow[0]) ? 2'd1 : 2'd3;
    end else if (readout_count != '0) begin
      readout_count_next = readout_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cw_enable <= 1'b0;
      readout_count <= '0;
    end else begin
      cw_enable <= take_pair[0] || readout_count != '0;
      readout_count <= readout_count_next;
    end
  end

  // a 4-wide unit gives two words a tile, a wider one four words a tile pair;
  // the left tile is held until the pair's last word has gone. The tile
  // selects are decoded a stage ahead, with one copy for each group of words.
  for (genvar c = 0; c < 4; c++) begin : g_take
    logic left;
    logic pair;
    logic narrow;
    logic next;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        left <= 1'b0;
        pair <= 1'b0;
        narrow <= 1'b0;
        next <= 1'b0;
      end else begin
        left <= r1_valid && r1_kind == BEAT_READOUT && (readout_narrow || !r1_step[0]);
        pair <= r1_valid && r1_kind == BEAT_READOUT && (readout_narrow || r1_step[0]);
        narrow <= readout_narrow;
        next <= readout_count_next != '0;
      end
    end

    assign take_left[c] = left;
    assign take_pair[c] = pair;
    assign take_narrow[c] = narrow;
    assign take_next[c] = next;
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (take_left[k]) begin
        readout_left[k] <= tile_row[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_pair[0]) begin
      cw_buffer <= r2_block[1];
      cw_address <= plane_base[r2_block[0]] + readout_first;
      readout_stride <= (readout_narrow) ? 8'd1 : 8'(9'd1 << (log2w - 3'd3));
    end else if (take_next[0]) begin
      cw_address <= cw_address + readout_stride;
    end
  end

  // word halves and the right tile, each with its own select and index
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic [1:0] index;

    always_ff @(posedge clk) begin
      if (take_pair[h + 1]) begin
        index <= 2'd1;
        if (take_narrow[h + 1]) begin
          cw_data[64*h +: 64] <= tile_row[h];
        end else begin
          cw_data[64*h +: 64] <= h == 0 ? readout_left[0] : tile_row[0];
        end
      end else if (take_next[h + 1]) begin
        index <= index + 2'd1;
        if (take_narrow[h + 1]) begin
          cw_data[64*h +: 64] <= readout_left[2 + h];
        end else begin
          cw_data[64*h +: 64] <= h == 0 ? readout_left[index] : readout_right[index];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_pair[3] && !take_narrow[3]) begin
      for (int k = 1; k < 4; k++) begin
        readout_right[k] <= tile_row[k];
      end
    end
  end

  // reconstruction out: rows to the edge update, patches to the ctu buffer
  logic [39:0] patch_low;
  logic        r3_rec_valid;
  logic        r3_second;
  logic        r3_plane;
  logic [4:0]  r3_row;
  logic [2:0]  r3_segment;
  logic [39:0] r3_rec;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rc_valid <= 1'b0;
      tw_enable <= 1'b0;
      r3_rec_valid <= 1'b0;
    end else begin
      rc_valid <= rec2_valid;
      r3_rec_valid <= rec2_valid || (r2_valid && r2_kind == BEAT_COPY);
      tw_enable <= r3_rec_valid && r3_row[0] && !r3_second;
    end
  end

  always_ff @(posedge clk) begin
    rc_second <= rec2_block[1];
    rc_plane <= rec2_block[0];
    rc_x <= {rec2_segment, 2'd0};
    rc_y <= rec2_row;
    rc_data <= r2_rec;
    r3_second <= rec2_valid && rec2_block[1];
    r3_plane <= rec2_valid ? rec2_block[0] : r2_plane;
    r3_row <= rec2_row;
    r3_segment <= rec2_segment;
    r3_rec <= r2_rec;
    if (r3_rec_valid && !r3_row[0]) begin
      patch_low <= r3_rec;
    end
    tw_plane <= r3_plane;
    tw_word <= {row4, 1'b0} * 9'd16 + 9'(r3_row >> 1) * 9'd16 + 9'(column4) + 9'(r3_segment);
    tw_data <= {r3_rec, patch_low};
  end

  // distortion, rate and flags of each candidate
  logic [31:0] distortion [2];
  logic [15:0] rate [2];
  logic [1:0]  nonzero [2];
  logic        r4_valid;
  logic        r4_candidate;
  logic [21:0] r4_pair [2];
  logic        r5_valid;
  logic        r5_candidate;
  logic [22:0] r5_square_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r4_valid <= 1'b0;
    end else begin
      r4_valid <= side_r3_valid || (r3_valid && r3_kind == BEAT_RECONSTRUCT);
    end
  end

  always_ff @(posedge clk) begin
    r4_candidate <= r3_candidate;
    r4_pair[0] <= 22'(r3_square[0]) + 22'(r3_square[1]);
    r4_pair[1] <= 22'(r3_square[2]) + 22'(r3_square[3]);
  end

  // the last square sum lands a cycle after quiet sees the pipeline empty. The
  // decision reads the costs four cycles after quiet, which leaves room for it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r5_valid <= 1'b0;
    end else begin
      r5_valid <= r4_valid;
    end
  end

  always_ff @(posedge clk) begin
    r5_candidate <= r4_candidate;
    r5_square_sum <= 23'(r4_pair[0]) + 23'(r4_pair[1]);
  end

  always_ff @(posedge clk) begin
    if (state == STATE_FEED && block == 2'd0) begin
      for (int c = 0; c < 2; c++) begin
        distortion[c] <= '0;
        // the rate stays below 65536: at most 2048 levels of 31 bits plus 15 mode bits
        rate[c] <= 16'(mode_bits[c]);
        nonzero[c] <= '0;
      end
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (r5_valid && r5_candidate == 1'(c)) begin
          distortion[c] <= distortion[c] + 32'(r5_square_sum);
        end
      end
      for (int c = 0; c < 2; c++) begin
        if (quant_valid && quant_block[1] == 1'(c)) begin
          rate[c] <= rate[c] + 16'(quant_rate);
          if (quant_nonzero) begin
            nonzero[c][quant_block[0]] <= 1'b1;
          end
        end
      end
    end
  end

  // the pipelines are empty once the last pass has been read
  logic [2:0] drain;
  logic       quiet;

  assign quiet = sequence_done && (!interleave || (rec_done == 3'd4 && readout_done == 3'd4) || state != STATE_RUN)
              && !request_valid && !issued_valid && !r1_valid && !r2_valid && !r3_valid && !r3_load && !held_write
              && !side_valid && !side_issued_valid && !side_r1_valid && !side_r2_valid && !side_r3_valid
              && !shift_load && !load_enable && !r4_valid && ring_generated == ring_started && engine_idle && quant_idle
              && !result_pending && !cw_enable && readout_count == '0 && !r3_rec_valid && !tw_enable;

  // passes of a run, a merge and a copy
  logic feed_complete;

  assign feed_complete = state == STATE_FEED && feed_done_count != '0 && !staged_valid;
  assign sequence_start = feed_complete || (state == STATE_MERGE && quiet) || (state == STATE_DECIDE && second_wins);

  always_comb begin
    if (state == STATE_DECIDE) begin
      sequence_kind = BEAT_COPY;
    end else if (feed_complete && split && block == 2'd3) begin
      sequence_kind = BEAT_MERGE;
    end else begin
      sequence_kind = BEAT_ROWS;
    end
  end

  // costs and the winner
  // each step below holds one short product or addition; the rate is final long
  // before the last distortion, which needs three of them
  logic [19:0] weighted_part [2][4];
  logic [23:0] weighted_pair [2][2];
  logic [31:0] weighted [2];
  logic [16:0] cost_low [2];
  logic [15:0] distortion_high [2];
  logic [16:0] cost_high [2];
  logic        lower_low;
  logic        equal_low;
  logic        lower_high;
  logic        equal_high;
  logic [15:0] winner_rate;

  // lambda and its triple are copied beside each candidate's products, so that
  // each 16 x 2 product is a select; the rate is final early enough to absorb
  // the extra cycles
  logic [17:0] lambda_multiple [2][4];
  logic [17:0] part_low [2][4];
  logic [17:0] part_high [2][4];

  for (genvar c = 0; c < 2; c++) begin : g_lambda
    logic [17:0] single;
    logic [17:0] triple;

    (* keep *)
    always_ff @(posedge clk) begin
      single <= 18'(lambda_sse);
      triple <= 18'(lambda_sse) + {1'b0, lambda_sse, 1'b0};
    end

    assign lambda_multiple[c][0] = '0;
    assign lambda_multiple[c][1] = single;
    assign lambda_multiple[c][2] = {single[16:0], 1'b0};
    assign lambda_multiple[c][3] = triple;
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      for (int i = 0; i < 4; i++) begin
        part_low[c][i] <= lambda_multiple[c][rate[c][4*i +: 2]];
        part_high[c][i] <= lambda_multiple[c][rate[c][4*i+2 +: 2]];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      for (int i = 0; i < 4; i++) begin
        weighted_part[c][i] <= 20'(part_low[c][i]) + {part_high[c][i], 2'd0};
      end
      weighted_pair[c][0] <= 24'(weighted_part[c][0]) + {weighted_part[c][1], 4'd0};
      weighted_pair[c][1] <= 24'(weighted_part[c][2]) + {weighted_part[c][3], 4'd0};
      weighted[c][7:0] <= weighted_pair[c][0][7:0];
      weighted[c][31:8] <= 24'(weighted_pair[c][0][23:8]) + weighted_pair[c][1];
      cost_low[c] <= 17'(distortion[c][15:0]) + 17'(weighted[c][19:4]);
      distortion_high[c] <= distortion[c][31:16];
      cost_high[c] <= 17'(distortion_high[c]) + 17'(weighted[c][31:20]) + 17'(cost_low[c][16]);
    end
    lower_low <= cost_low[1][15:0] < cost_low[0][15:0];
    equal_low <= cost_low[1][15:0] == cost_low[0][15:0];
    lower_high <= cost_high[1] < cost_high[0];
    equal_high <= cost_high[1] == cost_high[0];
  end

  // ties go to the lower candidate number, compared at unit_start. The rule is
  // registered in the last cost cycle, since its select reaches every field of
  // the decision record and the record registers sit beside cmd_east
  assign second_wins_now = lower_high || (equal_high && (lower_low || (equal_low && second_number_lower)));

  always_ff @(posedge clk) begin
    second_wins <= second_wins_now;
  end
  assign winner_rate = second_wins ? rate[1] : rate[0];

  // unit sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      block <= '0;
      drain <= '0;
      win_valid <= 1'b0;
      win_second <= 1'b0;
      dq_push <= 1'b0;
      record_pending <= 1'b0;
      rec_release <= 1'b0;
      coef_write_pointer <= '0;
    end else begin
      win_valid <= 1'b0;
      dq_push <= 1'b0;
      rec_release <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (unit_start) begin
            state <= STATE_FEED;
            block <= '0;
          end
        end
        STATE_REQUEST: begin
          if (fd_valid && fd_first) begin
            state <= STATE_FEED;
          end
        end
        STATE_FEED: begin
          if (feed_complete) begin
            state <= (split && block == 2'd3) ? STATE_MERGE : STATE_RUN;
          end
        end
        STATE_MERGE: begin
          if (quiet) begin
            state <= STATE_RUN;
          end
        end
        STATE_RUN: begin
          if (quiet) begin
            if (split && block != 2'd3) begin
              block <= block + 2'd1;
              state <= STATE_REQUEST;
            end else begin
              state <= STATE_COST;
              drain <= '0;
            end
          end
        end
        STATE_COST: begin
          drain <= drain + 3'd1;
          if (drain == 3'd3) begin
            state <= STATE_DECIDE;
          end
        end
        // the record goes east with the decision, and its reconstruction is
        // released to the east reader once the ctu buffer holds the winner
        STATE_DECIDE: begin
          win_valid <= 1'b1;
          win_second <= second_wins;
          record_pending <= dq_full;
          if (!dq_full) begin
            dq_push <= 1'b1;
            coef_write_pointer <= coef_write_pointer + 9'(10'd1 << (log2n - 4'd2));
          end
          if (second_wins) begin
            state <= STATE_COPY;
          end else if (!dq_full) begin
            rec_release <= 1'b1;
            state <= STATE_IDLE;
          end else begin
            state <= STATE_PUSH;
          end
        end
        STATE_COPY: begin
          if (record_pending && !dq_full) begin
            dq_push <= 1'b1;
            coef_write_pointer <= coef_write_pointer + 9'(10'd1 << (log2n - 4'd2));
            record_pending <= 1'b0;
          end
          if (quiet && !record_pending) begin
            rec_release <= 1'b1;
            state <= STATE_IDLE;
          end
        end
        default: begin
          if (!dq_full) begin
            dq_push <= 1'b1;
            rec_release <= 1'b1;
            coef_write_pointer <= coef_write_pointer + 9'(10'd1 << (log2n - 4'd2));
            record_pending <= 1'b0;
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // ready for a new unit, for the second pass of a unit that fits, or for the
  // next block of a split unit

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_seen <= 1'b0;
    end else if (state == STATE_IDLE) begin
      second_seen <= 1'b0;
    end else if (feeding && fd_valid && fd_first && feed_second) begin
      second_seen <= 1'b1;
    end
  end

  assign xform_ready = state == STATE_IDLE || state == STATE_REQUEST
                    || ((state == STATE_FEED || state == STATE_RUN) && !split && !second_seen);
  assign rec_allowed = !first_in_ctu || rec_idle || pass_block != 2'd0;

  // decision record
  always_ff @(posedge clk) begin
    if (state == STATE_DECIDE) begin
      dq_data <= '0;
      dq_data[3:0] <= second_wins ? candidate[1] : candidate[0];
      dq_data[7:4] <= second_wins ? candidate[0] : candidate[1];
      dq_data[8] <= second_wins;
      dq_data[9] <= duplicate;
      dq_data[10] <= second_wins ? nonzero[1][0] : nonzero[0][0];
      dq_data[11] <= second_wins ? nonzero[1][1] : nonzero[0][1];
      dq_data[31:16] <= winner_rate;
      dq_data[39:32] <= coef_base;
      dq_data[40] <= second_wins;
      dq_data[42:41] <= 2'(log2w - 3'd2);
      dq_data[44:43] <= 2'(log2h - 3'd2);
      dq_data[48:45] <= column4;
      dq_data[52:49] <= row4;
    end
  end

endmodule
