module cmd_neighbor (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,
  input  logic                                   gather_start,
  input  logic [31:0]                            gather_desc,
  output logic                                   gather_done,
  output logic [cmd_pkg::RING*cmd_pkg::SAMPLE-1:0] ring_cb,
  output logic [cmd_pkg::RING*cmd_pkg::SAMPLE-1:0] ring_cr,
  output logic [cmd_pkg::RING*cmd_pkg::SAMPLE-1:0] ring_t,
  input  logic                                   capture_enable,
  input  logic                                   bc_first,
  input  logic                                   bc_valid,
  input  logic [4:0]                             bc_x,
  input  logic [4:0]                             bc_y,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]                            bc_ld,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                                   rc_valid,
  input  logic                                   rc_second,
  input  logic                                   rc_plane,
  input  logic [4:0]                             rc_x,
  input  logic [4:0]                             rc_y,
  input  logic [39:0]                            rc_data,
  input  logic                                   win_valid,
  input  logic                                   win_second,
  output logic                                   edge_done
);

  import cmd_pkg::*;

  typedef enum logic [1:0] {
    IDLE,
    WRITEBACK,
    LOAD,
    BUILD
  } state_t;

  // luma mode, quadrant end and reserved bits do not concern the references
  /* verilator lint_off UNUSEDSIGNAL */
  desc_t start_desc;
  /* verilator lint_on UNUSEDSIGNAL */
  state_t     state;
  state_t     next_state;
  logic [3:0] count;
  logic [3:0] next_count;

  // gather_desc carries the queued descriptor, which stands from at least one
  // cycle before gather_start, so a local copy keeps the long wire from cmd_ctrl
  // out of the start logic
  logic [31:0] ahead_desc;

  always_ff @(posedge clk) begin
    ahead_desc <= gather_desc;
  end

  assign start_desc = desc_t'(ahead_desc);

  // side limits
  // groups are four ring entries; a side has real groups below its limit
  // and takes its pad value above it, which is the entry at W (or 2W when
  // the whole above-right range is real)
  logic [3:0] start_column;
  logic [3:0] start_row;
  logic [4:0] start_top_limit;
  logic [4:0] start_left_limit;
  logic [4:0] top_room;
  logic [4:0] left_room;

  assign start_column = {start_desc.quadrant[0], start_desc.xq};
  assign start_row = {start_desc.quadrant[1], start_desc.yq};
  assign top_room = 5'd16 - {1'b0, start_column};
  assign left_room = 5'd16 - {1'b0, start_row};

  function automatic logic [3:0] log2_groups(logic [1:0] log2_size);
    return 4'd1 << log2_size;
  endfunction

  function automatic logic [4:0] side_limit(logic present, logic extended, logic [3:0] groups, logic [4:0] room);
    logic [4:0] twice;
    twice = {groups, 1'b0};
    if (!present) begin
      return '0;
    end
    if (!extended) begin
      return {1'b0, groups};
    end
    return twice < room ? twice : room;
  endfunction

  assign start_top_limit = side_limit(start_desc.avail_above, start_desc.avail_above_right,
                                      log2_groups(start_desc.log2w), top_room);
  assign start_left_limit = side_limit(start_desc.avail_left, start_desc.avail_below_left,
                                       log2_groups(start_desc.log2h), left_room);

  // unit registers
  logic [1:0] log2w;
  logic [1:0] log2h;
  logic [3:0] column;
  logic [3:0] row;
  logic [4:0] ctu_x;
  logic [4:0] previous_ctu_x;
  logic       has_previous;
  logic [4:0] top_limit;
  logic [4:0] left_limit;
  logic       top_present;
  logic       left_present;
  logic [3:0] top_pad_group;
  logic [3:0] left_pad_group;
  logic [2:0] last_cycle;

  // CTU switch
  // a look-ahead gather of a CTU's first unit writes the whole top store
  // back and loads the new above row into every group but those of the unit
  // in transform (the owed groups), whose bottom row is still to come
  logic        edge_wait;
  logic        switched_ahead;
  logic        owed;
  logic [15:0] owed_groups;
  logic [2:0]  owed_first;
  logic [2:0]  owed_last;
  logic        owed_reached;
  logic [4:0]  start_reach;
  logic        start_fixing;
  logic        start_switching;
  logic [2:0]  start_span_first;
  logic [2:0]  span_first;
  logic [2:0]  span_last;
  logic [15:0] write_groups;
  logic [15:0] load_groups;
  logic [7:0]  load_pending;

  // a later gather writes the owed groups back and reloads them: the unit's
  // own gather if the unit's columns or above range reach them, as decided
  // at its look-ahead, or else the next one, which is never a CTU's first
  // because a CTU holds a unit in each quadrant
  assign start_reach = start_top_limit > {1'b0, log2_groups(start_desc.log2w)} ? start_top_limit
                                                                              : {1'b0, log2_groups(start_desc.log2w)};
  assign start_fixing = owed && !(switched_ahead && !owed_reached);
  assign start_switching = start_desc.first_in_ctu && !switched_ahead;
  assign start_span_first = start_fixing ? owed_first : 3'd0;

  function automatic logic [3:0] pad_group(logic [4:0] limit, logic [3:0] groups);
    logic [4:0] twice;
    twice = {groups, 1'b0};
    return limit == twice ? 4'(twice - 1'b1) : 4'(groups - 1'b1);
  endfunction

  function automatic logic [2:0] real_cycles(logic [4:0] limit);
    return 3'((limit + 5'd3) >> 2);
  endfunction

  // a side with pad groups spends one more cycle on them, and never the
  // first, so that an absent side can copy the other side's first entry
  function automatic logic [2:0] side_last(logic [4:0] limit);
    logic [2:0] cycles;
    cycles = real_cycles(limit);
    if (limit == 5'd16) begin
      return cycles - 1'b1;
    end
    return cycles == 3'd0 ? 3'd1 : cycles;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log2w <= '0;
      log2h <= '0;
      column <= '0;
      row <= '0;
      top_limit <= '0;
      left_limit <= '0;
      top_present <= 1'b0;
      left_present <= 1'b0;
      top_pad_group <= '0;
      left_pad_group <= '0;
    end else if (gather_start && state == IDLE) begin
      log2w <= start_desc.log2w;
      log2h <= start_desc.log2h;
      column <= start_column;
      row <= start_row;
      top_limit <= start_top_limit;
      left_limit <= start_left_limit;
      top_present <= start_desc.avail_above;
      left_present <= start_desc.avail_left;
      top_pad_group <= pad_group(start_top_limit, log2_groups(start_desc.log2w));
      left_pad_group <= pad_group(start_left_limit, log2_groups(start_desc.log2h));
    end
  end

  // last build cycle, from the registered limits
  // it follows a new gather one cycle late, which is safe because every
  // value is at least one and the first build cycle is never the last
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_cycle <= 3'd1;
    end else begin
      last_cycle <= side_last(top_limit) > side_last(left_limit) ? side_last(top_limit) : side_last(left_limit);
    end
  end

  // sequence
  always_comb begin
    next_state = state;
    next_count = count + 1'b1;
    case (state)
      IDLE: begin
        next_count = {1'b0, start_span_first};
        if (gather_start) begin
          next_state = BUILD;
          if (start_fixing) begin
            next_state = WRITEBACK;
          end else if (start_switching) begin
            next_state = has_previous ? WRITEBACK : LOAD;
          end
        end
      end
      // the last write leaves in the first load cycle
      WRITEBACK: begin
        if (count[2:0] == span_last) begin
          next_state = LOAD;
          next_count = {1'b0, span_first};
        end
      end
      // a load word that met an edge write is read again
      LOAD: begin
        if (count == {1'b0, span_last} + 4'd2) begin
          next_state = |load_pending ? LOAD : BUILD;
          next_count = |load_pending ? {1'b0, span_first} : 4'd0;
        end
      end
      default: begin
        if (count[2:0] == last_cycle) begin
          next_state = IDLE;
          next_count = '0;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= '0;
      gather_done <= 1'b0;
    end else begin
      state <= next_state;
      count <= next_count;
      gather_done <= state == BUILD && next_state == IDLE;
    end
  end

  // window controls for the next cycle
  // every copy below drives one window entry, so that no control register
  // fans out to the whole window
  logic [3:0] next_top_group;
  logic [3:0] next_left_group;
  logic       next_top_pad;
  logic       next_left_pad;
  logic [2:0] top_pad_cycle;
  logic [2:0] left_pad_cycle;
  logic       top_padded;
  logic       left_padded;
  logic       top_pad;
  logic       left_pad;

  function automatic logic [3:0][1:0] phases(logic [3:0] first_group);
    logic [3:0][1:0] index;
    for (int phase = 0; phase < 4; phase++) begin
      index[phase] = phase < int'(first_group[1:0]) ? first_group[3:2] + 1'b1 : first_group[3:2];
    end
    return index;
  endfunction

  function automatic logic [3:0][1:0] rotations(logic [1:0] first_phase);
    logic [3:0][1:0] select;
    for (int slot = 0; slot < 4; slot++) begin
      select[slot] = 2'(first_phase + slot);
    end
    return select;
  endfunction

  // the cycle ahead of the pad cycle; the pad cycle follows the real
  // cycles and is never the first
  function automatic logic [2:0] pad_cycle(logic [4:0] limit);
    logic [2:0] cycles;
    cycles = real_cycles(limit);
    return cycles == 3'd0 ? 3'd0 : cycles - 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      top_pad_cycle <= '0;
      left_pad_cycle <= '0;
      top_padded <= 1'b0;
      left_padded <= 1'b0;
    end else if (gather_start && state == IDLE) begin
      top_pad_cycle <= pad_cycle(start_top_limit);
      left_pad_cycle <= pad_cycle(start_left_limit);
      top_padded <= start_top_limit != 5'd16;
      left_padded <= start_left_limit != 5'd16;
    end
  end

  always_comb begin
    case (state)
      IDLE: begin
        next_top_group = start_fixing || start_switching && has_previous ? {start_span_first, 1'b0} : start_column;
        next_left_group = start_row;
      end
      WRITEBACK: begin
        next_top_group = {3'(count + 1'b1), 1'b0};
        next_left_group = row;
      end
      LOAD: begin
        next_top_group = column;
        next_left_group = row;
      end
      default: begin
        next_top_group = 4'(column + {2'(count + 1'b1), 2'b0});
        next_left_group = 4'(row + {2'(count + 1'b1), 2'b0});
      end
    endcase
    next_top_pad = state == BUILD && top_padded && count[2:0] == top_pad_cycle;
    next_left_pad = state == BUILD && left_padded && count[2:0] == left_pad_cycle;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      top_pad <= 1'b0;
      left_pad <= 1'b0;
    end else begin
      top_pad <= next_top_pad;
      left_pad <= next_left_pad;
    end
  end

  logic [3:0][1:0]      next_top_phase;
  logic [3:0][1:0]      next_left_phase;
  logic [3:0][1:0]      next_top_rotate;
  logic [3:0][1:0]      next_left_rotate;
  logic [3:0][3:0][1:0] top_phase;
  logic [3:0][3:0][1:0] left_phase;
  logic [3:0][3:0][1:0] top_rotate;
  logic [3:0][3:0][1:0] left_rotate;
  logic [3:0][3:0]      top_pad_entry;
  logic [3:0][3:0]      left_pad_entry;

  assign next_top_phase = phases(next_top_group);
  assign next_left_phase = phases(next_left_group);
  assign next_top_rotate = rotations(next_top_group[1:0]);
  assign next_left_rotate = rotations(next_left_group[1:0]);

  for (genvar i = 0; i < 4; i++) begin : g_control
    for (genvar entry = 0; entry < 4; entry++) begin : g_entry
      logic [1:0] top_phase_copy;
      logic [1:0] left_phase_copy;
      logic [1:0] top_rotate_copy;
      logic [1:0] left_rotate_copy;
      logic       top_pad_copy;
      logic       left_pad_copy;

      (* keep *)
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          top_phase_copy <= '0;
          left_phase_copy <= '0;
          top_rotate_copy <= '0;
          left_rotate_copy <= '0;
          top_pad_copy <= 1'b0;
          left_pad_copy <= 1'b0;
        end else begin
          top_phase_copy <= next_top_phase[i];
          left_phase_copy <= next_left_phase[i];
          top_rotate_copy <= next_top_rotate[i];
          left_rotate_copy <= next_left_rotate[i];
          top_pad_copy <= next_top_pad;
          left_pad_copy <= next_left_pad;
        end
      end

      assign top_phase[i][entry] = top_phase_copy;
      assign left_phase[i][entry] = left_phase_copy;
      assign top_rotate[i][entry] = top_rotate_copy;
      assign left_rotate[i][entry] = left_rotate_copy;
      assign top_pad_entry[i][entry] = top_pad_copy;
      assign left_pad_entry[i][entry] = left_pad_copy;
    end
  end

  // stores
  logic [9:0] top_cb [64];
  logic [9:0] top_cr [64];
  logic [9:0] top_t [64];
  logic [9:0] left_cb [64];
  logic [9:0] left_cr [64];
  logic [9:0] left_t [64];

  logic [63:0][29:0] top_entries;
  logic [63:0][29:0] left_entries;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      top_entries[i] = {top_t[i], top_cr[i], top_cb[i]};
      left_entries[i] = {left_t[i], left_cr[i], left_cb[i]};
    end
  end

  // ring groups
  logic [15:0][3:0][29:0] ring_top;
  logic [15:0][3:0][29:0] ring_left;
  logic [29:0]            ring_corner;
  logic [15:0][29:0]      top_window;
  logic [15:0][29:0]      left_window;
  logic [29:0]            top_pad_value;
  logic [29:0]            left_pad_value;
  logic [15:0]            top_group_write;
  logic [15:0]            left_group_write;

  localparam logic [29:0] MID_GREY = {10'd512, 10'd512, 10'd512};


  // pad values
  // the pad entry is the last entry of ring group 0, 1, 3, 7 or 15; it is
  // taken from the window in the cycle that writes its group, and an absent
  // side takes the other side's first entry in cycle 0
  logic [3:0][3:0][29:0] top_phase_group;
  logic [3:0][3:0][29:0] left_phase_group;
  logic [1:0]            top_pad_phase;
  logic [1:0]            left_pad_phase;
  logic                  top_pad_take;
  logic                  left_pad_take;

  assign top_pad_phase = 2'(column[1:0] + top_pad_group[1:0]);
  assign left_pad_phase = 2'(row[1:0] + left_pad_group[1:0]);
  assign top_pad_take = state == BUILD && count[2:0] == (top_present ? {1'b0, top_pad_group[3:2]} : 3'd0);
  assign left_pad_take = state == BUILD && count[2:0] == (left_present ? {1'b0, left_pad_group[3:2]} : 3'd0);

  always_ff @(posedge clk) begin
    if (top_pad_take) begin
      top_pad_value <= MID_GREY;
      if (top_present) begin
        top_pad_value <= top_phase_group[top_pad_phase][3];
      end else if (left_present) begin
        top_pad_value <= left_phase_group[row[1:0]][0];
      end
    end
    if (left_pad_take) begin
      left_pad_value <= MID_GREY;
      if (left_present) begin
        left_pad_value <= left_phase_group[left_pad_phase][3];
      end else if (top_present) begin
        left_pad_value <= top_phase_group[column[1:0]][0];
      end
    end
  end

  cmd_neighbor_window u_top_window (
    .store       (top_entries),
    .phase_index (top_phase),
    .rotate      (top_rotate),
    .pad         (top_pad_entry),
    .pad_value   (top_pad_value),
    .phase_group (top_phase_group),
    .window      (top_window)
  );

  cmd_neighbor_window u_left_window (
    .store       (left_entries),
    .phase_index (left_phase),
    .rotate      (left_rotate),
    .pad         (left_pad_entry),
    .pad_value   (left_pad_value),
    .phase_group (left_phase_group),
    .window      (left_window)
  );

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      top_group_write[g] = 1'b0;
      left_group_write[g] = 1'b0;
      if (state == WRITEBACK) begin
        top_group_write[g] = g < 2;
      end
      if (state == BUILD) begin
        top_group_write[g] = top_pad ? 5'(g) >= top_limit
                           : {1'b0, count[2:0]} == 4'(g / 4) && 5'(g) < top_limit;
        left_group_write[g] = left_pad ? 5'(g) >= left_limit
                            : {1'b0, count[2:0]} == 4'(g / 4) && 5'(g) < left_limit;
      end
    end
  end

  // the rings are large and written only during a gather, so each group
  // sits behind its own clock gate
  for (genvar g = 0; g < 16; g++) begin : g_ring
    logic top_clock;
    logic left_clock;

    cmd_clock_gate u_top_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (top_group_write[g]),
      .scan_en   (scan_en),
      .gated_clk (top_clock)
    );

    cmd_clock_gate u_left_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (left_group_write[g]),
      .scan_en   (scan_en),
      .gated_clk (left_clock)
    );

    logic [3:0][29:0] top_group;
    logic [3:0][29:0] left_group;

    always_ff @(posedge top_clock) begin
      top_group <= top_window[4 * (g % 4) +: 4];
    end

    always_ff @(posedge left_clock) begin
      left_group <= left_window[4 * (g % 4) +: 4];
    end

    assign ring_top[g] = top_group;
    assign ring_left[g] = left_group;
  end

  // corner
  // the corner has its own copies of the side flags, placed beside it;
  // the resets keep synthesis from merging them with the originals
  logic        corner_top_present;
  logic        corner_left_present;
  logic [29:0] corner_above;
  logic [29:0] corner_left;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corner_top_present <= 1'b0;
    end else if (gather_start && state == IDLE) begin
      corner_top_present <= start_desc.avail_above;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corner_left_present <= 1'b0;
    end else if (gather_start && state == IDLE) begin
      corner_left_present <= start_desc.avail_left;
    end
  end

  always_comb begin
    corner_above = corner_top_present ? ring_top[0][0] : corner_left_present ? ring_left[0][0] : MID_GREY;
    corner_left = corner_left_present ? ring_left[0][0] : corner_top_present ? ring_top[0][0] : MID_GREY;
  end

  always_ff @(posedge clk) begin
    if (state == BUILD && count == 4'd1) begin
      for (int plane = 0; plane < 3; plane++) begin
        ring_corner[10 * plane +: 10] <= 10'(({1'b0, corner_above[10 * plane +: 10]}
                                             + {1'b0, corner_left[10 * plane +: 10]} + 11'd1) >> 1);
      end
    end
  end

  // ring ports
  always_comb begin
    for (int k = 1; k <= 64; k++) begin
      ring_cb[10 * (64 + k) +: 10] = ring_top[(k - 1) / 4][(k - 1) % 4][9:0];
      ring_cr[10 * (64 + k) +: 10] = ring_top[(k - 1) / 4][(k - 1) % 4][19:10];
      ring_t[10 * (64 + k) +: 10] = ring_top[(k - 1) / 4][(k - 1) % 4][29:20];
      ring_cb[10 * (64 - k) +: 10] = ring_left[(k - 1) / 4][(k - 1) % 4][9:0];
      ring_cr[10 * (64 - k) +: 10] = ring_left[(k - 1) / 4][(k - 1) % 4][19:10];
      ring_t[10 * (64 - k) +: 10] = ring_left[(k - 1) / 4][(k - 1) % 4][29:20];
    end
    ring_cb[640 +: 10] = ring_corner[9:0];
    ring_cr[640 +: 10] = ring_corner[19:10];
    ring_t[640 +: 10] = ring_corner[29:20];
  end

  // above-row buffers
  // the buffers are used only at a CTU start: the previous CTU's bottom row
  // leaves through the top window into ring groups 0 and 1, eight columns a
  // cycle, and the new above row comes back into the top store; bank b of a
  // word holds a column pair of group 2a + b / 2, so each bank has its own
  // enable for writing back single groups
  logic [63:0] above_read [4];
  logic [3:0]  above_enable;
  logic        above_write;
  logic [7:0]  above_address;
  logic        load_request;

  assign load_request = state == LOAD && count <= {1'b0, span_last} && load_pending[count[2:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_enable <= '0;
      above_write <= 1'b0;
      above_address <= '0;
    end else begin
      above_enable <= '0;
      above_write <= 1'b0;
      if (state == WRITEBACK) begin
        for (int b = 0; b < 4; b++) begin
          above_enable[b] <= write_groups[{count[2:0], 1'(b / 2)}];
        end
        above_write <= 1'b1;
        above_address <= {previous_ctu_x, count[2:0]};
      end
      if (load_request) begin
        above_enable <= '1;
        above_address <= {ctu_x, count[2:0]};
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_above
    cmd_sram_256x64 u_sram (
      .clk        (clk),
      .enable     (above_enable[b]),
      .write      (above_write),
      .address    (above_address),
      .write_data ({4'b0, ring_top[b / 2][2 * (b % 2) + 1], ring_top[b / 2][2 * (b % 2)]}),
      .read_data  (above_read[b])
    );
  end

  // beat registers
  logic        rc_q_valid;
  logic        rc_q_second;
  logic        rc_q_plane;
  logic [4:0]  rc_q_x;
  logic [4:0]  rc_q_y;
  logic [39:0] rc_q_data;
  logic        capture_q_valid;
  logic        capture_pass;
  logic [4:0]  capture_q_x;
  logic [4:0]  capture_q_y;
  logic [29:0] capture_q_ld;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rc_q_valid <= 1'b0;
      capture_q_valid <= 1'b0;
      capture_pass <= 1'b0;
    end else begin
      rc_q_valid <= rc_valid;
      capture_q_valid <= bc_valid & (bc_first ? capture_enable : capture_pass);
      if (bc_valid && bc_first) begin
        capture_pass <= capture_enable;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rc_valid) begin
      rc_q_second <= rc_second;
      rc_q_plane <= rc_plane;
      rc_q_x <= rc_x;
      rc_q_y <= rc_y;
      rc_q_data <= rc_data;
    end
    if (bc_valid) begin
      capture_q_x <= bc_x;
      capture_q_y <= bc_y;
      capture_q_ld <= bc_ld[39:10];
    end
  end

  // unit of the edge update
  // a look-ahead gathers the next unit's references while this unit's edges
  // are still to come, so the edge update keeps its own copy of the unit's
  // place, taken with the first window of the unit's capture pass; the
  // capture itself still uses the gather's copy, which is the same unit then
  logic [1:0] edge_log2w;
  logic [1:0] edge_log2h;
  logic [3:0] edge_column;
  logic [3:0] edge_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_log2w <= '0;
      edge_log2h <= '0;
      edge_column <= '0;
      edge_row <= '0;
    end else if (bc_valid && bc_first && capture_enable) begin
      edge_log2w <= log2w;
      edge_log2h <= log2h;
      edge_column <= column;
      edge_row <= row;
    end
  end

  // edge positions of the unit
  logic [4:0] bottom_row;
  logic [4:0] right_column;
  logic [4:0] capture_row;
  logic [4:0] capture_column;
  logic [3:0] top_groups;
  logic [3:0] left_groups;
  logic [2:0] commit_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bottom_row <= '0;
      right_column <= '0;
      capture_row <= '0;
      capture_column <= '0;
      top_groups <= '0;
      left_groups <= '0;
      commit_last <= '0;
    end else begin
      bottom_row <= 5'((6'd4 << edge_log2h) - 1'b1);
      right_column <= 5'((6'd4 << edge_log2w) - 3'd4);
      capture_row <= 5'((6'd4 << log2h) - 2'd2);
      capture_column <= 5'((6'd4 << log2w) - 2'd2);
      top_groups <= log2_groups(edge_log2w);
      left_groups <= log2_groups(edge_log2h);
      commit_last <= 3'((4'd1 << (edge_log2w > edge_log2h ? edge_log2w : edge_log2h)) - 1'b1);
    end
  end

  logic rc_bottom;
  logic rc_right;
  logic capture_bottom;
  logic capture_right;

  assign rc_bottom = rc_q_valid && rc_q_y == bottom_row;
  assign rc_right = rc_q_valid && rc_q_x == right_column;
  assign capture_bottom = capture_q_valid && capture_q_y == capture_row;
  assign capture_right = capture_q_valid && capture_q_x == capture_column;

  function automatic logic [15:0] group_select(logic [3:0] group);
    return 16'd1 << group;
  endfunction

  // pending edges of the second candidate
  logic [9:0] pending_bottom [2][32];
  logic [9:0] pending_right [2][32];

  always_ff @(posedge clk) begin
    if (rc_q_second && rc_bottom) begin
      for (int i = 0; i < 4; i++) begin
        pending_bottom[rc_q_plane][{rc_q_x[4:2], 2'(i)}] <= rc_q_data[10 * i +: 10];
      end
    end
    if (rc_q_second && rc_right) begin
      pending_right[rc_q_plane][rc_q_y] <= rc_q_data[39:30];
    end
  end

  // direct edge writes
  // edges of the first candidate and the captured luma go to the stores one
  // cycle after their beat, with the target groups decoded in between
  logic        edge_top_cb;
  logic        edge_top_cr;
  logic        edge_left_cb;
  logic        edge_left_cr;
  logic [15:0] edge_top_group;
  logic [15:0] edge_left_group;
  logic [3:0]  edge_left_entry;
  logic [39:0] edge_data;
  logic        capture_top;
  logic        capture_left;
  logic [15:0] capture_top_group;
  logic [15:0] capture_left_group;
  logic        capture_top_half;
  logic        capture_left_half;
  logic [29:0] capture_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_top_cb <= 1'b0;
      edge_top_cr <= 1'b0;
      edge_left_cb <= 1'b0;
      edge_left_cr <= 1'b0;
      capture_top <= 1'b0;
      capture_left <= 1'b0;
    end else begin
      edge_top_cb <= rc_bottom && !rc_q_second && !rc_q_plane;
      edge_top_cr <= rc_bottom && !rc_q_second && rc_q_plane;
      edge_left_cb <= rc_right && !rc_q_second && !rc_q_plane;
      edge_left_cr <= rc_right && !rc_q_second && rc_q_plane;
      capture_top <= capture_bottom;
      capture_left <= capture_right;
    end
  end

  always_ff @(posedge clk) begin
    edge_top_group <= group_select(4'(edge_column + rc_q_x[4:2]));
    edge_left_group <= group_select(4'(edge_row + rc_q_y[4:2]));
    edge_left_entry <= 4'd1 << rc_q_y[1:0];
    edge_data <= rc_q_data;
    capture_top_group <= group_select(4'(column + capture_q_x[4:2]));
    capture_left_group <= group_select(4'(row + capture_q_y[4:2]));
    capture_top_half <= capture_q_x[1];
    capture_left_half <= capture_q_y[1];
    capture_data <= capture_q_ld;
  end

  // commit
  // the pending edges of one group are read a cycle ahead of their write
  logic            fetching;
  logic            commit_final;
  logic [15:0]     commit_top_group;
  logic [15:0]     commit_left_group;
  logic [3:0][9:0] commit_bottom_cb;
  logic [3:0][9:0] commit_bottom_cr;
  logic [3:0][9:0] commit_right_cb;
  logic [3:0][9:0] commit_right_cr;

  // the sequence and each group of commit registers have their own copy
  // of the fetch count, and the resets keep synthesis from merging them
  logic [6:0][2:0] fetch_copy;

  for (genvar c = 0; c < 7; c++) begin : g_fetch
    logic [2:0] group;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        group <= '0;
      end else if (win_valid && win_second) begin
        group <= '0;
      end else if (fetching) begin
        group <= group + 1'b1;
      end
    end

    assign fetch_copy[c] = group;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetching <= 1'b0;
      commit_final <= 1'b0;
      commit_top_group <= '0;
      commit_left_group <= '0;
      edge_done <= 1'b0;
    end else begin
      commit_final <= fetching && fetch_copy[6] == commit_last;
      commit_top_group <= '0;
      commit_left_group <= '0;
      if (fetching && {1'b0, fetch_copy[4]} < top_groups) begin
        commit_top_group <= group_select(4'(edge_column + fetch_copy[4]));
      end
      if (fetching && {1'b0, fetch_copy[5]} < left_groups) begin
        commit_left_group <= group_select(4'(edge_row + fetch_copy[5]));
      end
      if (win_valid && win_second) begin
        fetching <= 1'b1;
      end else if (fetching) begin
        if (fetch_copy[6] == commit_last) begin
          fetching <= 1'b0;
        end
      end
      edge_done <= (win_valid && !win_second) || commit_final;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      commit_bottom_cb[s] <= pending_bottom[0][{fetch_copy[0], 2'(s)}];
      commit_bottom_cr[s] <= pending_bottom[1][{fetch_copy[1], 2'(s)}];
      commit_right_cb[s] <= pending_right[0][{fetch_copy[2], 2'(s)}];
      commit_right_cr[s] <= pending_right[1][{fetch_copy[3], 2'(s)}];
    end
  end

  // above-row loads
  // read data arrives two cycles after the request is registered; an edge,
  // commit or capture write of the top store in that cycle needs the store's
  // write slots, so the load word gives way and is read again
  logic        read_valid;
  logic [2:0]  read_address;
  logic        top_busy;
  logic        loading;
  logic [15:0] load_group;

  assign top_busy = rc_bottom && !rc_q_second || capture_bottom
                 || fetching && {1'b0, fetch_copy[4]} < top_groups;
  assign loading = read_valid && !top_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_address <= '0;
      load_group <= '0;
    end else begin
      read_valid <= load_request;
      read_address <= count[2:0];
      for (int g = 0; g < 16; g++) begin
        load_group[g] <= loading && read_address == 3'(g / 2) && load_groups[g];
      end
    end
  end

  // CTU switch bookkeeping
  // the unit in transform's edges are pending from its capture pass until
  // edge_done, and a gather in that time is a look-ahead
  logic [15:0] edge_groups;
  logic [3:0]  edge_end;

  assign edge_end = 4'(edge_column + log2_groups(edge_log2w) - 1'b1);

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      edge_groups[g] = 4'(g) >= edge_column && 4'(g) <= edge_end;
    end
  end

  function automatic logic [7:0] group_words(logic [15:0] groups);
    for (int a = 0; a < 8; a++) begin
      group_words[a] = groups[2 * a] || groups[2 * a + 1];
    end
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_wait <= 1'b0;
      switched_ahead <= 1'b0;
      owed <= 1'b0;
      owed_groups <= '0;
      owed_first <= '0;
      owed_last <= '0;
      owed_reached <= 1'b0;
      span_first <= '0;
      span_last <= '0;
      write_groups <= '0;
      load_groups <= '0;
      load_pending <= '0;
      ctu_x <= '0;
      previous_ctu_x <= '0;
      has_previous <= 1'b0;
    end else begin
      if (edge_done) begin
        edge_wait <= 1'b0;
      end
      if (bc_valid && bc_first && capture_enable) begin
        edge_wait <= 1'b1;
      end
      if (loading) begin
        load_pending[read_address] <= 1'b0;
      end

      // a gather with owed groups writes them back and loads them first
      if (gather_start && state == IDLE) begin
        switched_ahead <= 1'b0;
        if (start_fixing) begin
          owed <= 1'b0;
          span_first <= owed_first;
          span_last <= owed_last;
          write_groups <= owed_groups;
          load_groups <= owed_groups;
          load_pending <= group_words(owed_groups);
        end else if (start_switching) begin
          ctu_x <= start_desc.ctu_x;
          previous_ctu_x <= ctu_x;
          has_previous <= 1'b1;
          span_first <= '0;
          span_last <= 3'd7;
          write_groups <= '1;
          load_groups <= '1;
          load_pending <= '1;
          if (edge_wait) begin
            switched_ahead <= 1'b1;
            owed <= 1'b1;
            owed_groups <= edge_groups;
            owed_first <= edge_column[3:1];
            owed_last <= edge_end[3:1];
            owed_reached <= {1'b0, edge_column} < 5'(start_column + start_reach) && start_column <= edge_end;
            load_groups <= ~edge_groups;
            load_pending <= group_words(~edge_groups);
          end
        end
      end
    end
  end

  // slot sources, one select copy per slot
  logic [7:0] top_load_slot;
  logic [7:0] top_commit_slot;
  logic [3:0] left_commit_slot;

  for (genvar s = 0; s < 8; s++) begin : g_slot
    logic load_copy;
    logic commit_copy;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        load_copy <= 1'b0;
        commit_copy <= 1'b0;
      end else begin
        load_copy <= loading;
        commit_copy <= fetching;
      end
    end

    assign top_load_slot[s] = load_copy;
    assign top_commit_slot[s] = commit_copy;
    if (s < 4) begin : g_left
      assign left_commit_slot[s] = commit_copy;
    end
  end

  // top store writes
  // eight slots a cycle, slot s serving entries with index s mod 8; narrower
  // sources are repeated across the slots
  logic [7:0][9:0] top_slot_cb;
  logic [7:0][9:0] top_slot_cr;
  logic [7:0][9:0] top_slot_t;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      top_slot_cb[s] = edge_data[10 * (s % 4) +: 10];
      top_slot_cr[s] = edge_data[10 * (s % 4) +: 10];
      top_slot_t[s] = capture_data[10 * (1 + s % 2) +: 10];
      if (top_commit_slot[s]) begin
        top_slot_cb[s] = commit_bottom_cb[s % 4];
        top_slot_cr[s] = commit_bottom_cr[s % 4];
      end
      if (top_load_slot[s]) begin
        top_slot_cb[s] = above_read[s / 2][30 * (s % 2) +: 10];
        top_slot_cr[s] = above_read[s / 2][30 * (s % 2) + 10 +: 10];
        top_slot_t[s] = above_read[s / 2][30 * (s % 2) + 20 +: 10];
      end
    end
  end

  logic [63:0] top_write_cb;
  logic [63:0] top_write_cr;
  logic [63:0] top_write_t;

  always_comb begin
    for (int e = 0; e < 64; e++) begin
      top_write_cb[e] = load_group[e / 4] || commit_top_group[e / 4] || edge_top_cb && edge_top_group[e / 4];
      top_write_cr[e] = load_group[e / 4] || commit_top_group[e / 4] || edge_top_cr && edge_top_group[e / 4];
      top_write_t[e] = load_group[e / 4]
                    || capture_top && capture_top_group[e / 4] && capture_top_half == 1'((e % 4) / 2);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 64; e++) begin
      if (top_write_cb[e]) begin
        top_cb[e] <= top_slot_cb[e % 8];
      end
      if (top_write_cr[e]) begin
        top_cr[e] <= top_slot_cr[e % 8];
      end
      if (top_write_t[e]) begin
        top_t[e] <= top_slot_t[e % 8];
      end
    end
  end

  // left store writes
  logic [3:0][9:0] left_slot_cb;
  logic [3:0][9:0] left_slot_cr;
  logic [3:0][9:0] left_slot_t;
  logic [63:0]     left_write_cb;
  logic [63:0]     left_write_cr;
  logic [63:0]     left_write_t;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      left_slot_cb[s] = edge_data[39:30];
      left_slot_cr[s] = edge_data[39:30];
      left_slot_t[s] = capture_data[20 * (s % 2) +: 10];
      if (left_commit_slot[s]) begin
        left_slot_cb[s] = commit_right_cb[s];
        left_slot_cr[s] = commit_right_cr[s];
      end
    end
    for (int r = 0; r < 64; r++) begin
      left_write_cb[r] = commit_left_group[r / 4]
                      || edge_left_cb && edge_left_group[r / 4] && edge_left_entry[r % 4];
      left_write_cr[r] = commit_left_group[r / 4]
                      || edge_left_cr && edge_left_group[r / 4] && edge_left_entry[r % 4];
      left_write_t[r] = capture_left && capture_left_group[r / 4] && capture_left_half == 1'((r % 4) / 2);
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 64; r++) begin
      if (left_write_cb[r]) begin
        left_cb[r] <= left_slot_cb[r % 4];
      end
      if (left_write_cr[r]) begin
        left_cr[r] <= left_slot_cr[r % 4];
      end
      if (left_write_t[r]) begin
        left_t[r] <= left_slot_t[r % 4];
      end
    end
  end

endmodule
