module cmd_luma_fetch (
  input  logic         clk,
  input  logic         rst_n,
  // plain enables only, so no explicit clock gate takes the scan enable
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         bank_write_set,
  input  logic [3:0]   bank_write_enable,
  input  logic [7:0]   bank_write_address,
  input  logic [239:0] bank_write_data,
  input  logic         pass_start,
  input  logic         pass_set,
  input  logic [31:0]  pass_desc,
  output logic         pass_busy,
  output logic         bc_valid,
  output logic         bc_first,
  output logic         bc_last,
  output logic [4:0]   bc_x,
  output logic [4:0]   bc_y,
  output logic [39:0]  bc_cb,
  output logic [39:0]  bc_cr,
  output logic [199:0] bc_luma,
  output logic [39:0]  bc_ld
);

  import cmd_pkg::*;

  // a pass needs only the unit's size and position
  /* verilator lint_off UNUSEDSIGNAL */
  desc_t desc;
  /* verilator lint_on UNUSEDSIGNAL */

  assign desc = desc_t'(pass_desc);

  // window order
  logic       issue_valid;
  logic       issue_set;
  logic [7:0] issue_address;
  logic       issue_first;
  logic       issue_last;
  logic [1:0] window;
  logic [2:0] block_x;
  logic [2:0] block_y;
  logic [2:0] last_block_x;
  logic [2:0] last_block_y;
  logic [2:0] unit_x;
  logic [2:0] unit_y;
  logic       start;
  logic [1:0] next_window;
  logic [2:0] next_block_x;
  logic [2:0] next_block_y;
  logic [2:0] next_row;
  logic [2:0] next_column;

  assign issue_last = &window & (block_x == last_block_x) & (block_y == last_block_y);
  assign pass_busy = issue_valid & ~issue_last;
  assign start = pass_start & ~pass_busy;

  always_comb begin
    next_window = window + 1'b1;
    next_block_x = block_x;
    next_block_y = block_y;
    if (&window) begin
      next_block_x = block_x + 1'b1;
      if (block_x == last_block_x) begin
        next_block_x = '0;
        next_block_y = block_y + 1'b1;
      end
    end
    next_row = unit_y + next_block_y;
    next_column = unit_x + next_block_x;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_set <= 1'b0;
      issue_address <= '0;
      issue_first <= 1'b0;
      window <= '0;
      block_x <= '0;
      block_y <= '0;
      last_block_x <= '0;
      last_block_y <= '0;
      unit_x <= '0;
      unit_y <= '0;
    end else if (start) begin
      issue_valid <= 1'b1;
      issue_set <= pass_set;
      issue_address <= {desc.yq, 1'b0, desc.xq, 1'b0};
      issue_first <= 1'b1;
      window <= '0;
      block_x <= '0;
      block_y <= '0;
      last_block_x <= 3'((4'd1 << desc.log2w) - 1'b1);
      last_block_y <= 3'((4'd1 << desc.log2h) - 1'b1);
      unit_x <= desc.xq;
      unit_y <= desc.yq;
    end else if (issue_valid) begin
      issue_valid <= ~issue_last;
      issue_address <= {next_row, next_window[1], next_column, next_window[0]};
      issue_first <= 1'b0;
      window <= next_window;
      block_x <= next_block_x;
      block_y <= next_block_y;
    end
  end

  // luma banks
  // a pass only reads a full set and the west only writes a set that is not
  // full, so the read simply takes the set's macros for the pass
  logic [63:0] read_data [2][4];

  for (genvar s = 0; s < 2; s++) begin : g_set
    logic       read;
    logic [7:0] address;

    assign read = issue_valid & (issue_set == 1'(s));
    assign address = read ? issue_address : bank_write_address;

    for (genvar b = 0; b < 4; b++) begin : g_bank
      logic write;

      assign write = bank_write_enable[b] & (bank_write_set == 1'(s)) & ~read;

      cmd_sram_256x64 u_sram (
        .clk        (clk),
        .enable     (read | write),
        .write      (write),
        .address    (address),
        .write_data ({4'b0, bank_write_data[60 * b +: 60]}),
        .read_data  (read_data[s][b])
      );
    end
  end

  // read data
  logic       data_valid;
  logic       data_set;
  logic       data_first;
  logic       data_last;
  logic [4:0] data_x;
  logic [4:0] data_y;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      data_set <= 1'b0;
      data_first <= 1'b0;
      data_last <= 1'b0;
      data_x <= '0;
      data_y <= '0;
    end else begin
      data_valid <= issue_valid;
      data_set <= issue_set;
      data_first <= issue_first;
      data_last <= issue_last;
      data_x <= {block_x, window[0], 1'b0};
      data_y <= {block_y, window[1], 1'b0};
    end
  end

  // word register
  logic        word_valid;
  logic        word_first;
  logic        word_last;
  logic [4:0]  word_x;
  logic [4:0]  word_y;
  logic        word_left_edge;
  logic [59:0] word [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_first <= 1'b0;
      word_last <= 1'b0;
      word_x <= '0;
      word_y <= '0;
      word_left_edge <= 1'b0;
    end else begin
      word_valid <= data_valid;
      word_first <= data_first;
      word_last <= data_last;
      word_x <= data_x;
      word_y <= data_y;
      word_left_edge <= data_x == '0;
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      for (int b = 0; b < 4; b++) begin
        word[b] <= read_data[data_set][b][59:0];
      end
    end
  end

  // luma rows and left column
  // column 2x - 1 comes from the window to the left, which is one or three
  // windows back in the broadcast order, so each block half keeps its own
  logic [9:0] luma [4][5];
  logic [9:0] right_column [2][4];
  logic       lower_half;

  assign lower_half = word_y[1];

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      for (int column = 0; column < 4; column++) begin
        luma[row][column + 1] = word[(row / 2) * 2 + column / 2][((row % 2) * 2 + column % 2) * 10 +: 10];
      end
      luma[row][0] = word_left_edge ? luma[row][1] : right_column[lower_half][row];
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      for (int row = 0; row < 4; row++) begin
        right_column[lower_half][row] <= luma[row][4];
      end
    end
  end

  // downsampling, column pairs summed first
  logic [10:0] column_sum [2][5];

  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      for (int column = 0; column < 5; column++) begin
        column_sum[pair][column] = luma[2 * pair][column] + luma[2 * pair + 1][column];
      end
    end
  end

  // sum register
  logic         sum_valid;
  logic         sum_first;
  logic         sum_last;
  logic [4:0]   sum_x;
  logic [4:0]   sum_y;
  logic [39:0]  sum_cb;
  logic [39:0]  sum_cr;
  logic [199:0] sum_luma;
  logic [10:0]  sum_columns [2][5];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_first <= 1'b0;
      sum_last <= 1'b0;
      sum_x <= '0;
      sum_y <= '0;
    end else begin
      sum_valid <= word_valid;
      sum_first <= word_first & word_valid;
      sum_last <= word_last & word_valid;
      sum_x <= word_x;
      sum_y <= word_y;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      for (int b = 0; b < 4; b++) begin
        sum_cb[10 * b +: 10] <= word[b][49:40];
        sum_cr[10 * b +: 10] <= word[b][59:50];
      end
      for (int row = 0; row < 4; row++) begin
        for (int column = 0; column < 5; column++) begin
          sum_luma[10 * (row * 5 + column) +: 10] <= luma[row][column];
        end
      end
      sum_columns <= column_sum;
    end
  end

  // broadcast register
  logic [12:0] weighted [4];

  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      for (int dx = 0; dx < 2; dx++) begin
        weighted[2 * pair + dx] = {1'b0, sum_columns[pair][2 * dx + 1], 1'b0}
                                + {2'b0, sum_columns[pair][2 * dx]}
                                + {2'b0, sum_columns[pair][2 * dx + 2]}
                                + 13'd4;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_valid <= 1'b0;
      bc_first <= 1'b0;
      bc_last <= 1'b0;
      bc_x <= '0;
      bc_y <= '0;
    end else begin
      bc_valid <= sum_valid;
      bc_first <= sum_first;
      bc_last <= sum_last;
      bc_x <= sum_x;
      bc_y <= sum_y;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      bc_cb <= sum_cb;
      bc_cr <= sum_cr;
      bc_luma <= sum_luma;
      for (int f = 0; f < 4; f++) begin
        bc_ld[10 * f +: 10] <= weighted[f][12:3];
      end
    end
  end

endmodule
