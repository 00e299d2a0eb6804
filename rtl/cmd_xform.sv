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
  input  logic         dq_full
);

  localparam logic [14:0] QUANT_SCALE [6] = '{15'd26214, 15'd23302, 15'd20560, 15'd18396, 15'd16384, 15'd14564};
  localparam logic [6:0]  DEQUANT_SCALE [6] = '{7'd40, 7'd45, 7'd51, 7'd57, 7'd64, 7'd72};

  // memory regions, each holding one plane of the unit
  localparam logic [2:0] REGION_ORIG_CB  = 3'd0;
  localparam logic [2:0] REGION_ORIG_CR  = 3'd1;
  localparam logic [2:0] REGION_PRED0_CB = 3'd2;
  localparam logic [2:0] REGION_PRED0_CR = 3'd3;
  localparam logic [2:0] REGION_PRED1_CB = 3'd4;
  localparam logic [2:0] REGION_PRED1_CR = 3'd5;
  localparam logic [2:0] REGION_ROWS     = 3'd6;
  localparam logic [2:0] REGION_LEVELS   = 3'd7;

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_FEED,
    STATE_REQUEST,
    STATE_MERGE,
    STATE_FORWARD_ROWS,
    STATE_FORWARD_COLUMNS,
    STATE_READOUT,
    STATE_INVERSE_COLUMNS,
    STATE_INVERSE_ROWS,
    STATE_RECONSTRUCT,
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
  logic [14:0] quant_scale;
  logic [29:0] quant_rounding;
  logic [4:0]  quant_shift;
  logic [6:0]  dequant_scale;
  logic [2:0]  dequant_shift;
  logic [3:0]  dequant_left;
  logic [2:0]  dequant_right;
  logic [5:0]  dequant_rounding;

  always_ff @(posedge clk) begin
    quant_scale <= QUANT_SCALE[qp_phase];
    quant_shift <= 5'd19 + 5'(qp_period) - 5'(half_log2);
    quant_rounding <= 30'h2AAAAAAA >> (5'd31 - quant_shift);
    dequant_scale <= DEQUANT_SCALE[qp_phase];
    dequant_shift <= half_log2 + 3'd1;
    // the left shift by qp / 6 and the right shift by the size cancel in part
    if (qp_period >= 4'(dequant_shift)) begin
      dequant_left <= qp_period - 4'(dequant_shift);
      dequant_right <= '0;
      dequant_rounding <= '0;
    end else begin
      dequant_left <= '0;
      dequant_right <= 3'(4'(dequant_shift) - qp_period);
      dequant_rounding <= 6'(7'd1 << (3'(4'(dequant_shift) - qp_period) - 3'd1));
    end
  end

  // block in progress: candidate in bit 1, plane in bit 0
  logic [1:0] block;
  logic       block_candidate;
  logic       block_plane;

  assign block_candidate = block[1];
  assign block_plane = block[0];

  // a 32 x 32 unit does not fit with both predictions, so it takes one feed
  // pass for each candidate and plane and keeps only that block's samples
  logic split;
  logic keep_rec;

  assign split = log2n == 4'd10;
  assign keep_rec = split && block == 2'd2;

  // region and bank offset of each array of the block
  logic [2:0] orig_region;
  logic [1:0] orig_offset;
  logic [2:0] pred_region;
  logic [1:0] pred_offset;
  logic [2:0] residue_region;
  logic [1:0] residue_offset;

  always_comb begin
    orig_region = block_plane ? REGION_ORIG_CR : REGION_ORIG_CB;
    orig_offset = block_plane ? 2'd2 : 2'd0;
    if (block_candidate) begin
      pred_region = block_plane ? REGION_PRED1_CR : REGION_PRED1_CB;
      pred_offset = block_plane ? 2'd1 : 2'd3;
      residue_region = split ? REGION_LEVELS : block_plane ? REGION_PRED0_CR : REGION_PRED0_CB;
      residue_offset = block_plane ? 2'd3 : 2'd1;
    end else begin
      pred_region = block_plane ? REGION_PRED0_CR : REGION_PRED0_CB;
      pred_offset = block_plane ? 2'd3 : 2'd1;
      residue_region = REGION_LEVELS;
      residue_offset = block_plane ? 2'd0 : 2'd2;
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

  function automatic logic [7:0] word_address(input logic [2:0] region, input logic [4:0] row,
                                              input logic [2:0] segment, input logic [1:0] segments_log2,
                                              input logic [3:0] size_log2);
    logic [7:0] linear;
    logic [2:0] place;
    linear = (8'(row) << segments_log2) + 8'(segment);
    place = region;
    // split units hold originals, predictions, rows and levels in a quarter each
    if (size_log2 == 4'd10) begin
      case (region)
        REGION_ORIG_CB, REGION_ORIG_CR: place = 3'd0;
        REGION_ROWS:                    place = 3'd2;
        REGION_LEVELS:                  place = 3'd3;
        default:                        place = 3'd1;
      endcase
    end
    word_address = (8'(place) << (size_log2 - 4'd4)) + (linear >> 2);
  endfunction

  logic [1:0] row_segments_log2;
  logic [1:0] column_segments_log2;

  assign row_segments_log2 = 2'(log2w - 3'd2);
  assign column_segments_log2 = 2'(log2h - 3'd2);

  // memory requests: feed writes, then result writes, then reads
  logic        feed_write [4];
  logic [7:0]  feed_address [4];
  logic [63:0] feed_data [4];

  logic        result_write;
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
    result_pending_bank <= result_bank;
    result_pending_address <= result_address;
    result_pending_data <= result_data;
    for (int b = 0; b < 4; b++) begin
      feed_pending_address[b] <= feed_address[b];
      feed_pending_data[b] <= feed_data[b];
    end
  end

  always_comb begin
    request_blocked = 1'b0;
    for (int q = 0; q < 4; q++) begin
      if (request_read[q] && result_pending && request_bank[q] == result_pending_bank) begin
        request_blocked = 1'b1;
      end
    end
  end

  assign request_issue = request_valid && !request_blocked;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_enable[b] = 1'b0;
      bank_write[b] = 1'b0;
      bank_address[b] = '0;
      bank_write_data[b] = '0;
      if (feed_pending[b]) begin
        bank_enable[b] = 1'b1;
        bank_write[b] = 1'b1;
        bank_address[b] = feed_pending_address[b];
        bank_write_data[b] = feed_pending_data[b];
      end else if (result_pending && result_pending_bank == 2'(b)) begin
        bank_enable[b] = 1'b1;
        bank_write[b] = 1'b1;
        bank_address[b] = result_pending_address;
        bank_write_data[b] = result_pending_data;
      end else begin
        for (int q = 0; q < 4; q++) begin
          if (request_issue && request_read[q] && request_bank[q] == 2'(b)) begin
            bank_enable[b] = 1'b1;
            bank_address[b] = request_address[q];
          end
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
  logic        staged_pass;
  logic [63:0] staged_word [4];
  logic [4:0]  staged_row;
  logic [2:0]  staged_segment;
  logic [63:0] row_word [2][4];
  logic [39:0] window [4];

  assign feeding = state == STATE_FEED || state == STATE_REQUEST;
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
    staged_pass <= feed_pass_now;
    staged_row <= fd_y + 5'd1;
    staged_segment <= fd_x[4:2];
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

  // arrays in feed order: orig cb, pred cb, orig cr, pred cr
  logic [2:0] feed_region [2][4];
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

  always_comb begin
    logic       pass_index;
    logic [4:0] row;
    logic [2:0] segment;
    logic       active;
    logic [1:0] bank;
    bank = '0;
    for (int b = 0; b < 4; b++) begin
      feed_write[b] = 1'b0;
      feed_address[b] = '0;
      feed_data[b] = '0;
    end
    active = staged_valid || (fd_valid && fd_x[1] && feeding);
    pass_index = staged_valid ? staged_pass : feed_pass_now;
    row = staged_valid ? staged_row : fd_y;
    segment = staged_valid ? staged_segment : fd_x[4:2];
    for (int a = 0; a < 4; a++) begin
      // the second pass carries the same originals, which are already stored
      if (active && (split ? a[1] == block_plane : !pass_index || a[0])) begin
        bank = word_bank(row, segment, row_segments_log2, feed_offset[pass_index][a]);
        feed_write[bank] = 1'b1;
        feed_address[bank] = word_address(feed_region[pass_index][a], row, segment, row_segments_log2, log2n);
        feed_data[bank] = staged_valid ? staged_word[a] : row_word[0][a];
      end
    end
  end

  // pass sequencing
  logic       engine_state;
  logic       stream_state;
  logic [5:0] vector_count;
  logic [3:0] beat_count;
  logic [2:0] engine_log2n;
  logic [1:0] engine_pass;
  logic [9:0] pass_words;
  logic [9:0] written_words;
  logic       pass_finished;

  always_comb begin
    vector_count = '0;
    beat_count = '0;
    engine_log2n = log2w;
    engine_pass = 2'd0;
    pass_words = 10'd1 << (log2n - 4'd2);
    case (state)
      STATE_FORWARD_ROWS: begin
        vector_count = 6'(7'd1 << log2h);
        beat_count = 4'(5'd1 << (log2w - 3'd2));
        engine_log2n = log2w;
        engine_pass = 2'd0;
      end
      STATE_FORWARD_COLUMNS: begin
        vector_count = 6'(7'd1 << log2w);
        beat_count = 4'(5'd1 << (log2h - 3'd2));
        engine_log2n = log2h;
        engine_pass = 2'd1;
      end
      STATE_INVERSE_COLUMNS: begin
        vector_count = 6'(7'd1 << log2w);
        beat_count = 4'(5'd1 << (log2h - 3'd2));
        engine_log2n = log2h;
        engine_pass = 2'd2;
      end
      STATE_INVERSE_ROWS: begin
        vector_count = 6'(7'd1 << log2h);
        beat_count = 4'(5'd1 << (log2w - 3'd2));
        engine_log2n = log2w;
        engine_pass = 2'd3;
      end
      STATE_READOUT: begin
        pass_words = 10'd1 << (log2n - 4'd3);
      end
      STATE_COPY, STATE_MERGE: begin
        pass_words = 10'd1 << (log2n - 4'd1);
      end
      default: begin
      end
    endcase
  end

  // engine settings from flops, a pass starts its first vector well after its state begins
  logic [2:0] start_log2n;
  logic [1:0] start_pass;

  always_ff @(posedge clk) begin
    start_log2n <= engine_log2n;
    start_pass <= engine_pass;
  end

  // read beats: vector loads for the engine, level readout, reconstruction and copy
  logic       reader_active;
  logic [5:0] reader_vector;
  logic [3:0] reader_beat;
  logic [8:0] reader_step;
  logic       reader_waiting;
  logic [3:0] landed_beats;
  logic [1:0] vector_loaded;
  logic [5:0] start_vector;
  logic       engine_ready;
  logic       engine_ready_soon;
  logic       buffer_free;
  logic       engine_start;
  logic [9:0] step_count;
  logic       coef_fits;
  logic       rec_allowed;

  assign engine_start = engine_state && vector_loaded[start_vector[0]] && engine_ready;

  always_comb begin
    case (state)
      STATE_READOUT:     step_count = (log2w == 3'd2) ? 10'd1 << (log2n - 4'd3) : 10'd1 << (log2n - 4'd2);
      STATE_RECONSTRUCT: step_count = 10'd1 << (log2n - 4'd2);
      default:           step_count = 10'd1 << (log2n - 4'd1);
    endcase
  end

  logic       beat_last;
  logic       vector_last;
  logic       step_last;
  logic [4:0] step_row;
  logic [2:0] step_segment;
  logic       step_plane;
  beat_t      beat_kind;

  assign engine_state = state == STATE_FORWARD_ROWS || state == STATE_FORWARD_COLUMNS
                     || state == STATE_INVERSE_COLUMNS || state == STATE_INVERSE_ROWS;
  assign stream_state = state == STATE_READOUT || state == STATE_RECONSTRUCT || state == STATE_COPY
                     || state == STATE_MERGE;
  assign beat_last = reader_beat == beat_count - 4'd1;
  assign vector_last = reader_vector == vector_count - 6'd1;
  assign step_last = 10'(reader_step) == step_count - 10'd1;

  // reconstruction and copy visit the two rows of each patch in turn
  always_comb begin
    logic [8:0] index;
    index = reader_step;
    step_plane = 1'b0;
    if (state == STATE_COPY || state == STATE_MERGE) begin
      step_plane = reader_step[log2n - 4'd2];
      index = reader_step & ((9'd1 << (log2n - 4'd2)) - 9'd1);
    end
    step_row = 5'(((index >> 1) >> (log2w - 3'd2)) << 1) | 5'(index[0]);
    step_segment = 3'((index >> 1) & ((9'd1 << (log2w - 3'd2)) - 9'd1));
  end

  always_comb begin
    case (state)
      STATE_FORWARD_ROWS:    beat_kind = BEAT_ROWS;
      STATE_FORWARD_COLUMNS: beat_kind = BEAT_COLUMNS;
      STATE_INVERSE_COLUMNS: beat_kind = BEAT_LEVELS;
      STATE_INVERSE_ROWS:    beat_kind = BEAT_GATHER;
      STATE_READOUT:         beat_kind = BEAT_READOUT;
      STATE_COPY:            beat_kind = BEAT_COPY;
      STATE_MERGE:           beat_kind = BEAT_MERGE;
      default:               beat_kind = BEAT_RECONSTRUCT;
    endcase
  end

  // addresses of the current beat
  logic [4:0] readout_row;
  logic [4:0] readout_column;

  always_comb begin
    logic [9:0] raster;
    raster = (log2w == 3'd2) ? 10'(reader_step) << 3 : 10'(reader_step) << 2;
    readout_row = 5'(raster >> log2w);
    readout_column = 5'(raster & ((10'd1 << log2w) - 10'd1));
  end

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      read_request[q] = 1'b0;
      read_bank[q] = '0;
      read_address[q] = '0;
    end
    case (beat_kind)
      BEAT_ROWS: begin
        read_request[0] = 1'b1;
        read_bank[0] = word_bank(5'(reader_vector), 3'(reader_beat), row_segments_log2, orig_offset);
        read_address[0] = word_address(orig_region, 5'(reader_vector), 3'(reader_beat), row_segments_log2, log2n);
        read_request[1] = 1'b1;
        read_bank[1] = word_bank(5'(reader_vector), 3'(reader_beat), row_segments_log2, pred_offset);
        read_address[1] = word_address(pred_region, 5'(reader_vector), 3'(reader_beat), row_segments_log2, log2n);
      end
      BEAT_COLUMNS: begin
        for (int q = 0; q < 4; q++) begin
          read_request[q] = 1'b1;
          read_bank[q] = word_bank(5'({reader_beat, 2'(q)}), 3'(reader_vector >> 2), row_segments_log2, 2'd0);
          read_address[q] = word_address(REGION_ROWS, 5'({reader_beat, 2'(q)}), 3'(reader_vector >> 2), row_segments_log2, log2n);
        end
      end
      BEAT_LEVELS: begin
        read_request[0] = 1'b1;
        read_bank[0] = word_bank(5'(reader_vector), 3'(reader_beat), column_segments_log2, 2'd0);
        read_address[0] = word_address(REGION_LEVELS, 5'(reader_vector), 3'(reader_beat), column_segments_log2, log2n);
      end
      BEAT_GATHER: begin
        for (int q = 0; q < 4; q++) begin
          read_request[q] = 1'b1;
          read_bank[q] = word_bank(5'({reader_beat, 2'(q)}), 3'(reader_vector >> 2), column_segments_log2, 2'd0);
          read_address[q] = word_address(REGION_ROWS, 5'({reader_beat, 2'(q)}), 3'(reader_vector >> 2), column_segments_log2, log2n);
        end
      end
      BEAT_READOUT: begin
        for (int q = 0; q < 4; q++) begin
          read_request[q] = 1'b1;
          read_bank[q] = word_bank(readout_column + 5'(q), 3'(readout_row >> 2), column_segments_log2, 2'd0);
          read_address[q] = word_address(REGION_LEVELS, readout_column + 5'(q), 3'(readout_row >> 2), column_segments_log2, log2n);
        end
      end
      BEAT_RECONSTRUCT: begin
        read_request[0] = 1'b1;
        read_bank[0] = word_bank(step_row, step_segment, row_segments_log2, orig_offset);
        read_address[0] = word_address(orig_region, step_row, step_segment, row_segments_log2, log2n);
        read_request[1] = 1'b1;
        read_bank[1] = word_bank(step_row, step_segment, row_segments_log2, pred_offset);
        read_address[1] = word_address(pred_region, step_row, step_segment, row_segments_log2, log2n);
        read_request[2] = 1'b1;
        read_bank[2] = word_bank(step_row, step_segment, row_segments_log2, residue_offset);
        read_address[2] = word_address(residue_region, step_row, step_segment, row_segments_log2, log2n);
      end
      BEAT_MERGE: begin
        read_request[0] = 1'b1;
        read_bank[0] = word_bank(step_row, step_segment, row_segments_log2, step_plane ? 2'd1 : 2'd2);
        read_address[0] = word_address(step_plane ? REGION_PRED1_CR : REGION_ORIG_CR, step_row, step_segment, row_segments_log2, log2n);
        read_request[3] = 1'b1;
        read_bank[3] = word_bank(step_row, step_segment, row_segments_log2, 2'd3);
        read_address[3] = word_address(REGION_ROWS, step_row, step_segment, row_segments_log2, log2n);
      end
      default: begin
        read_request[1] = 1'b1;
        read_bank[1] = word_bank(step_row, step_segment, row_segments_log2, step_plane ? 2'd1 : 2'd3);
        read_address[1] = word_address(step_plane ? REGION_PRED1_CR : REGION_PRED1_CB, step_row, step_segment, row_segments_log2, log2n);
        read_request[2] = 1'b1;
        read_bank[2] = word_bank(step_row, step_segment, row_segments_log2, step_plane ? 2'd3 : 2'd1);
        read_address[2] = word_address(step_plane ? REGION_PRED0_CR : REGION_PRED0_CB, step_row, step_segment, row_segments_log2, log2n);
        // a split unit keeps the second candidate's cb samples in the spare bits of its cr words
        if (split) begin
          read_bank[1] = word_bank(step_row, step_segment, row_segments_log2, 2'd1);
          read_address[1] = word_address(REGION_PRED1_CR, step_row, step_segment, row_segments_log2, log2n);
          read_bank[2] = word_bank(step_row, step_segment, row_segments_log2, step_plane ? 2'd3 : 2'd2);
          read_address[2] = word_address(step_plane ? REGION_LEVELS : REGION_ORIG_CR, step_row, step_segment, row_segments_log2, log2n);
        end
      end
    endcase
  end

  // a buffer may be refilled once the engine is sure to be done with it before the first beat lands
  assign buffer_free = reader_vector == start_vector || (reader_vector == start_vector + 6'd1 && engine_ready_soon);

  assign read_generate = reader_active && (!request_valid || request_issue)
                   && ((engine_state && buffer_free) || (state == STATE_READOUT && coef_fits) || (state == STATE_RECONSTRUCT && rec_allowed)
                       || state == STATE_COPY || state == STATE_MERGE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reader_active <= 1'b0;
      reader_vector <= '0;
      reader_beat <= '0;
      reader_step <= '0;
      reader_waiting <= 1'b0;
    end else if (!(engine_state || stream_state)) begin
      reader_active <= 1'b0;
      reader_vector <= '0;
      reader_beat <= '0;
      reader_step <= '0;
      reader_waiting <= 1'b0;
    end else if (pass_finished) begin
      reader_active <= 1'b0;
      reader_vector <= '0;
      reader_beat <= '0;
      reader_step <= '0;
      reader_waiting <= 1'b0;
    end else if (!reader_active && !reader_waiting) begin
      reader_active <= 1'b1;
    end else if (engine_state) begin
      // run at most one vector ahead of the engine, the depth of the input buffers
      if (read_generate && beat_last) begin
        reader_beat <= '0;
        reader_vector <= reader_vector + 6'd1;
        if (vector_last) begin
          reader_active <= 1'b0;
          reader_waiting <= 1'b1;
        end
      end else if (read_generate) begin
        reader_beat <= reader_beat + 4'd1;
      end
    end else if (read_generate) begin
      if (step_last) begin
        reader_active <= 1'b0;
        reader_waiting <= 1'b1;
      end else begin
        reader_step <= reader_step + 9'd1;
      end
    end
  end

  // registered read requests
  beat_t      request_kind;
  logic [2:0] request_beat;
  logic [1:0] request_vector;
  logic [8:0] request_step;
  logic [4:0] request_row;
  logic [2:0] request_segment;
  logic       request_plane;
  logic [1:0] request_readout_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else if (read_generate) begin
      request_valid <= 1'b1;
    end else if (request_issue) begin
      request_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_generate) begin
      request_kind <= beat_kind;
      request_beat <= 3'(reader_beat);
      request_vector <= reader_vector[1:0];
      request_step <= reader_step;
      request_row <= step_row;
      request_segment <= step_segment;
      request_plane <= step_plane;
      request_readout_row <= readout_row[1:0];
      for (int q = 0; q < 4; q++) begin
        request_read[q] <= read_request[q];
        request_bank[q] <= read_bank[q];
        request_address[q] <= read_address[q];
      end
    end
  end

  // returned words are registered before use
  logic        r1_valid;
  beat_t       r1_kind;
  logic [1:0]  r1_bank [4];
  logic [2:0]  r1_beat;
  logic [1:0]  r1_vector;
  logic [8:0]  r1_step;
  logic [4:0]  r1_row;
  logic [2:0]  r1_segment;
  logic        r1_plane;
  logic [1:0]  r1_readout_row;
  logic [63:0] r1_data [4];
  logic        issued_valid;
  beat_t       issued_kind;
  logic [1:0]  issued_bank [4];
  logic [2:0]  issued_beat;
  logic [1:0]  issued_vector;
  logic [8:0]  issued_step;
  logic [4:0]  issued_row;
  logic [2:0]  issued_segment;
  logic        issued_plane;
  logic [1:0]  issued_readout_row;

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
    issued_step <= request_step;
    issued_row <= request_row;
    issued_segment <= request_segment;
    issued_plane <= request_plane;
    issued_readout_row <= request_readout_row;
    for (int q = 0; q < 4; q++) begin
      issued_bank[q] <= request_bank[q];
    end
    r1_kind <= issued_kind;
    r1_beat <= issued_beat;
    r1_vector <= issued_vector;
    r1_step <= issued_step;
    r1_row <= issued_row;
    r1_segment <= issued_segment;
    r1_plane <= issued_plane;
    r1_readout_row <= issued_readout_row;
    for (int q = 0; q < 4; q++) begin
      r1_bank[q] <= issued_bank[q];
      r1_data[q] <= bank_read_data[q];
    end
  end

  // stage 2: select lanes, form residuals, dequantize, reconstruct
  logic               r2_valid;
  beat_t              r2_kind;
  logic               r2_odd;
  logic [2:0]         r2_beat;
  logic [8:0]         r2_step;
  logic [4:0]         r2_row;
  logic [2:0]         r2_segment;
  logic               r2_plane;
  logic [63:0]        r2_elements;
  logic [63:0]        r2_levels;
  logic [63:0]        r2_levels_next;
  logic [39:0]        r2_rec;
  logic signed [10:0] r2_error [4];
  logic [63:0]        word [4];

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      word[q] = r1_data[r1_bank[q]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r2_valid <= 1'b0;
    end else begin
      r2_valid <= r1_valid;
    end
  end

  always_ff @(posedge clk) begin
    r2_kind <= r1_kind;
    r2_odd <= r1_vector[0];
    r2_beat <= r1_beat;
    r2_step <= r1_step;
    r2_row <= r1_row;
    r2_segment <= r1_segment;
    r2_plane <= r1_plane;
    for (int i = 0; i < 4; i++) begin
      logic [9:0]         pred;
      logic signed [12:0] sum;
      logic [9:0]         rec;
      if (r1_kind == BEAT_ROWS) begin
        r2_elements[16*i +: 16] <= 16'(word[0][16*i +: 10]) - 16'(word[1][16*i +: 10]);
      end else if (r1_kind == BEAT_LEVELS) begin
        r2_elements[16*i +: 16] <= word[0][16*i +: 16];
      end else if (r1_kind == BEAT_MERGE) begin
        r2_elements[16*i +: 16] <= {1'b0, r1_plane ? word[3][16*i+5 +: 5] : word[3][16*i +: 5], word[0][16*i +: 10]};
      end else begin
        r2_elements[16*i +: 16] <= word[i][16*r1_vector[1:0] +: 16];
      end
      r2_levels[16*i +: 16] <= word[i][16*r1_readout_row +: 16];
      r2_levels_next[16*i +: 16] <= word[i][16*{r1_readout_row[1], 1'b1} +: 16];
      pred = word[1][16*i +: 10];
      sum = 13'(pred) + 13'($signed(word[2][16*i +: 12]));
      rec = (sum < 13'sd0) ? 10'd0 : (sum > 13'sd1023) ? 10'd1023 : 10'(sum);
      if (r1_kind == BEAT_COPY && split && !r1_plane) begin
        rec = {word[1][16*i+10 +: 5], word[2][16*i+10 +: 5]};
      end
      r2_rec[10*i +: 10] <= rec;
      r2_error[i] <= 11'(word[0][16*i +: 10]) - 11'(rec);
    end
  end


  // stage 3: dequantizing products, squared errors
  logic               r3_valid;
  beat_t              r3_kind;
  logic [20:0]        r3_square [4];
  logic               r3_load;
  logic               r3_odd;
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
    r3_odd <= r2_odd;
    r3_beat <= r2_beat;
    r3_elements <= r2_elements;
    for (int i = 0; i < 4; i++) begin
      r3_product[i] <= $signed(r2_elements[16*i +: 16]) * $signed({1'b0, dequant_scale});
    end
  end

  // engine load, levels scaled back on the way
  logic        load_enable;
  logic [2:0]  load_beat;
  logic        load_odd;
  logic [63:0] load_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_enable <= 1'b0;
    end else begin
      load_enable <= r3_load;
    end
  end

  always_ff @(posedge clk) begin
    load_beat <= r3_beat;
    load_odd <= r3_odd;
    load_data <= r3_elements;
    if (r3_kind == BEAT_LEVELS) begin
      for (int i = 0; i < 4; i++) begin
        logic signed [30:0] value;
        value = ((31'(r3_product[i]) + $signed(31'(dequant_rounding))) >>> dequant_right) <<< dequant_left;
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
      logic signed [21:0] error;
      error = 22'(r2_error[i]);
      r3_square[i] <= 21'(error * error);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landed_beats <= '0;
      vector_loaded <= '0;
      start_vector <= '0;
    end else if (!engine_state || pass_finished) begin
      landed_beats <= '0;
      vector_loaded <= '0;
      start_vector <= '0;
    end else begin
      if (load_enable) begin
        if (landed_beats == beat_count - 4'd1) begin
          landed_beats <= '0;
          vector_loaded[load_odd] <= 1'b1;
        end else begin
          landed_beats <= landed_beats + 4'd1;
        end
      end
      if (engine_start) begin
        vector_loaded[start_vector[0]] <= 1'b0;
        start_vector <= start_vector + 6'd1;
      end
    end
  end

  // one dimensional transforms
  logic        engine_out_valid;
  logic [1:0]  engine_out_pass;
  logic [4:0]  engine_out_tag;
  logic [2:0]  engine_out_segment;
  logic [63:0] engine_out_data;

  cmd_xform_engine u_engine (
    .clk         (clk),
    .rst_n       (rst_n),
    .load_enable (load_enable),
    .load_buffer (load_odd),
    .load_beat   (load_beat),
    .load_data   (load_data),
    .start       (engine_start),
    .start_buffer (start_vector[0]),
    .start_pass  (start_pass),
    .start_log2n (start_log2n),
    .start_tag   (5'(start_vector)),
    .ready       (engine_ready),
    .ready_soon  (engine_ready_soon),
    .out_valid   (engine_out_valid),
    .out_pass    (engine_out_pass),
    .out_tag     (engine_out_tag),
    .out_segment (engine_out_segment),
    .out_data    (engine_out_data)
  );

  // quantizer on the forward column results
  logic        quant_valid;
  logic [4:0]  quant_tag;
  logic [2:0]  quant_segment;
  logic [63:0] quant_data;
  logic [6:0]  quant_rate;
  logic        quant_nonzero;

  cmd_xform_quant u_quant (
    .clk         (clk),
    .rst_n       (rst_n),
    .scale       (quant_scale),
    .rounding    (quant_rounding),
    .shift       (quant_shift),
    .in_valid    (engine_out_valid && engine_out_pass == 2'd1),
    .in_tag      (engine_out_tag),
    .in_segment  (engine_out_segment),
    .in_data     (engine_out_data),
    .out_valid   (quant_valid),
    .out_tag     (quant_tag),
    .out_segment (quant_segment),
    .out_data    (quant_data),
    .out_rate    (quant_rate),
    .out_nonzero (quant_nonzero)
  );

  // result writes
  always_comb begin
    result_write = 1'b0;
    result_bank = '0;
    result_address = '0;
    result_data = engine_out_data;
    if (quant_valid) begin
      result_write = 1'b1;
      result_bank = word_bank(quant_tag, quant_segment, column_segments_log2, 2'd0);
      result_address = word_address(REGION_LEVELS, quant_tag, quant_segment, column_segments_log2, log2n);
      result_data = quant_data;
    end else if (engine_out_valid && engine_out_pass == 2'd0) begin
      result_write = 1'b1;
      result_bank = word_bank(engine_out_tag, engine_out_segment, row_segments_log2, 2'd0);
      result_address = word_address(REGION_ROWS, engine_out_tag, engine_out_segment, row_segments_log2, log2n);
    end else if (engine_out_valid && engine_out_pass == 2'd2) begin
      result_write = 1'b1;
      result_bank = word_bank(engine_out_tag, engine_out_segment, column_segments_log2, 2'd0);
      result_address = word_address(REGION_ROWS, engine_out_tag, engine_out_segment, column_segments_log2, log2n);
    end else if (engine_out_valid && engine_out_pass == 2'd3) begin
      result_write = 1'b1;
      result_bank = word_bank(engine_out_tag, engine_out_segment, row_segments_log2, residue_offset);
      result_address = word_address(residue_region, engine_out_tag, engine_out_segment, row_segments_log2, log2n);
    end else if (r2_valid && r2_kind == BEAT_RECONSTRUCT && keep_rec) begin
      result_write = 1'b1;
      result_bank = word_bank(r2_row, r2_segment, row_segments_log2, 2'd3);
      result_address = word_address(REGION_ROWS, r2_row, r2_segment, row_segments_log2, log2n);
      result_data = {6'd0, r2_rec[39:30], 6'd0, r2_rec[29:20], 6'd0, r2_rec[19:10], 6'd0, r2_rec[9:0]};
    end else if (r2_valid && r2_kind == BEAT_MERGE) begin
      result_write = 1'b1;
      result_bank = word_bank(r2_row, r2_segment, row_segments_log2, r2_plane ? 2'd1 : 2'd2);
      result_address = word_address(r2_plane ? REGION_PRED1_CR : REGION_ORIG_CR, r2_row, r2_segment, row_segments_log2, log2n);
      result_data = r2_elements;
    end
  end

  // levels out, in raster order
  logic        readout_half;
  logic [63:0] readout_low;
  logic [7:0]  coef_base;
  logic [8:0]  coef_write_pointer;
  logic [9:0]  coef_used;

  assign coef_used = 10'(coef_write_pointer - coef_read_pointer) + 10'(10'd1 << (log2n - 4'd2));
  assign coef_fits = coef_used <= 10'd256;
  assign coef_base = coef_write_pointer[7:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cw_enable <= 1'b0;
      readout_half <= 1'b0;
    end else begin
      cw_enable <= 1'b0;
      if (state != STATE_READOUT) begin
        readout_half <= 1'b0;
      end else if (r2_valid && r2_kind == BEAT_READOUT) begin
        if (log2w == 3'd2) begin
          cw_enable <= 1'b1;
        end else begin
          readout_half <= !readout_half;
          cw_enable <= readout_half;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (r2_valid && r2_kind == BEAT_READOUT) begin
      readout_low <= r2_levels;
      cw_buffer <= block_candidate;
      if (log2w == 3'd2) begin
        cw_address <= coef_base + 8'(9'(r2_step) + (block_plane ? 9'(10'd1 << (log2n - 4'd3)) : 9'd0));
        cw_data <= {r2_levels_next, r2_levels};
      end else begin
        cw_address <= coef_base + 8'(9'(r2_step >> 1) + (block_plane ? 9'(10'd1 << (log2n - 4'd3)) : 9'd0));
        cw_data <= {r2_levels, readout_low};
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
      rc_valid <= r2_valid && r2_kind == BEAT_RECONSTRUCT;
      r3_rec_valid <= r2_valid && (r2_kind == BEAT_RECONSTRUCT || r2_kind == BEAT_COPY);
      tw_enable <= r3_rec_valid && r3_row[0] && !r3_second;
    end
  end

  always_ff @(posedge clk) begin
    rc_second <= block_candidate;
    rc_plane <= block_plane;
    rc_x <= {r2_segment, 2'd0};
    rc_y <= r2_row;
    rc_data <= r2_rec;
    r3_second <= r2_kind == BEAT_RECONSTRUCT && block_candidate;
    r3_plane <= (r2_kind == BEAT_COPY) ? r2_plane : block_plane;
    r3_row <= r2_row;
    r3_segment <= r2_segment;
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
  logic [22:0] r4_square_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r4_valid <= 1'b0;
    end else begin
      r4_valid <= r3_valid && r3_kind == BEAT_RECONSTRUCT;
    end
  end

  always_ff @(posedge clk) begin
    r4_square_sum <= (23'(r3_square[0]) + 23'(r3_square[1])) + (23'(r3_square[2]) + 23'(r3_square[3]));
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
      if (r4_valid) begin
        distortion[block_candidate] <= distortion[block_candidate] + 32'(r4_square_sum);
      end
      if (quant_valid) begin
        rate[block_candidate] <= rate[block_candidate] + 16'(quant_rate);
        if (quant_nonzero) begin
          nonzero[block_candidate][block_plane] <= 1'b1;
        end
      end
    end
  end

  // completion of each pass
  logic [2:0] drain;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_words <= '0;
    end else if (pass_finished || !(engine_state || stream_state)) begin
      written_words <= '0;
    end else if ((engine_state && result_pending) || (state == STATE_READOUT && cw_enable)
                 || (state == STATE_RECONSTRUCT && r4_valid) || (state == STATE_COPY && r3_rec_valid)
                 || (state == STATE_MERGE && result_pending)) begin
      written_words <= written_words + 10'd1;
    end
  end

  assign pass_finished = (engine_state || stream_state) && written_words == pass_words;

  // costs and the winner
  // each step below holds one short product or addition, the decision waits for them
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
  logic        second_wins;
  logic [15:0] winner_rate;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      for (int i = 0; i < 4; i++) begin
        weighted_part[c][i] <= lambda_sse * rate[c][4*i +: 4];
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

  assign second_wins = lower_high || (equal_high && (lower_low || (equal_low && candidate[1] < candidate[0])));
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
      coef_write_pointer <= '0;
    end else begin
      win_valid <= 1'b0;
      dq_push <= 1'b0;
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
          if (feed_done_count == (split ? 2'd1 : 2'd2) && !staged_valid) begin
            state <= (split && block == 2'd3) ? STATE_MERGE : STATE_FORWARD_ROWS;
          end
        end
        STATE_MERGE: begin
          if (pass_finished) begin
            state <= STATE_FORWARD_ROWS;
          end
        end
        STATE_FORWARD_ROWS: begin
          if (pass_finished) begin
            state <= STATE_FORWARD_COLUMNS;
          end
        end
        STATE_FORWARD_COLUMNS: begin
          if (pass_finished) begin
            state <= STATE_READOUT;
          end
        end
        STATE_READOUT: begin
          if (pass_finished) begin
            state <= STATE_INVERSE_COLUMNS;
          end
        end
        STATE_INVERSE_COLUMNS: begin
          if (pass_finished) begin
            state <= STATE_INVERSE_ROWS;
          end
        end
        STATE_INVERSE_ROWS: begin
          if (pass_finished) begin
            state <= STATE_RECONSTRUCT;
          end
        end
        STATE_RECONSTRUCT: begin
          if (pass_finished) begin
            if (block == 2'd3) begin
              state <= STATE_COST;
              drain <= '0;
            end else begin
              block <= block + 2'd1;
              state <= split ? STATE_REQUEST : STATE_FORWARD_ROWS;
            end
          end
        end
        STATE_COST: begin
          drain <= drain + 3'd1;
          if (drain == 3'd7) begin
            state <= STATE_DECIDE;
          end
        end
        STATE_DECIDE: begin
          win_valid <= 1'b1;
          win_second <= second_wins;
          state <= second_wins ? STATE_COPY : STATE_PUSH;
        end
        STATE_COPY: begin
          if (pass_finished) begin
            state <= STATE_PUSH;
          end
        end
        default: begin
          if (!dq_full) begin
            dq_push <= 1'b1;
            coef_write_pointer <= coef_write_pointer + 9'(10'd1 << (log2n - 4'd2));
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // ready for a new unit, for the second pass of a unit that fits, or for the
  // next block of a split unit
  logic second_seen;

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
                    || (state == STATE_FEED && !split && !second_seen);
  assign rec_allowed = !first_in_ctu || rec_idle || block != 2'd0;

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
