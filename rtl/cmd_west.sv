module cmd_west (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         luma_valid,
  output logic         luma_ready,
  input  logic [79:0]  luma_data,
  input  logic         orig_valid,
  output logic         orig_ready,
  input  logic [79:0]  orig_data,
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [31:0]  desc_data,
  output logic         bank_write_set,
  output logic [3:0]   bank_write_enable,
  output logic [7:0]   bank_write_address,
  output logic [239:0] bank_write_data,
  output logic [1:0]   set_full,
  input  logic         set_release,
  input  logic         set_release_index,
  output logic         queue_valid,
  input  logic         queue_ready,
  output logic [31:0]  queue_data
);

  // port buffers
  logic        luma_head_valid;
  logic        luma_head_ready;
  logic [79:0] luma_head;
  logic        orig_head_valid;
  logic        orig_head_ready;
  logic [79:0] orig_head;

  cmd_west_fifo #(
    .WIDTH (80),
    .DEPTH (2)
  ) u_luma_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (luma_valid),
    .in_ready  (luma_ready),
    .in_data   (luma_data),
    .out_valid (luma_head_valid),
    .out_ready (luma_head_ready),
    .out_data  (luma_head)
  );

  cmd_west_fifo #(
    .WIDTH (80),
    .DEPTH (2)
  ) u_orig_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (orig_valid),
    .in_ready  (orig_ready),
    .in_data   (orig_data),
    .out_valid (orig_head_valid),
    .out_ready (orig_head_ready),
    .out_data  (orig_head)
  );

  cmd_west_fifo #(
    .WIDTH (32),
    .DEPTH (4)
  ) u_desc_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (desc_valid),
    .in_ready  (desc_ready),
    .in_data   (desc_data),
    .out_valid (queue_valid),
    .out_ready (queue_ready),
    .out_data  (queue_data)
  );

  // pairing
  logic       fill_set;
  logic [8:0] luma_beat;
  logic       write;
  logic       last_beat;

  assign write = luma_head_valid & orig_head_valid & ~set_full[fill_set];
  assign last_beat = &luma_beat;
  assign luma_head_ready = write;
  assign orig_head_ready = write & luma_beat[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_set <= 1'b0;
      luma_beat <= '0;
    end else if (write) begin
      luma_beat <= luma_beat + 1'b1;
      if (last_beat) begin
        fill_set <= ~fill_set;
      end
    end
  end

  // bank words
  logic [1:0]  sample;
  logic [59:0] even_word;
  logic [59:0] odd_word;
  logic [59:0] even_word_q;
  logic [59:0] odd_word_q;
  logic        last_write;

  assign sample = {luma_beat[0], 1'b0};
  assign even_word = {orig_head[40 + 10 * sample +: 10], orig_head[10 * sample +: 10], luma_head[39:0]};
  assign odd_word = {orig_head[50 + 10 * sample +: 10], orig_head[10 + 10 * sample +: 10], luma_head[79:40]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_write_enable <= '0;
      bank_write_set <= 1'b0;
      bank_write_address <= '0;
      last_write <= 1'b0;
    end else begin
      bank_write_enable <= '0;
      if (write) begin
        bank_write_enable <= luma_beat[4] ? 4'b1100 : 4'b0011;
        bank_write_set <= fill_set;
        bank_write_address <= {luma_beat[8:5], luma_beat[3:0]};
      end
      last_write <= write & last_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      even_word_q <= even_word;
      odd_word_q <= odd_word;
    end
  end

  assign bank_write_data = {odd_word_q, even_word_q, odd_word_q, even_word_q};

  // set ownership
  // a set turns full one cycle after its last word reaches the macros, so a
  // pass started on set_full never races the final write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_full <= '0;
    end else begin
      if (last_write) begin
        set_full[bank_write_set] <= 1'b1;
      end
      if (set_release) begin
        set_full[set_release_index] <= 1'b0;
      end
    end
  end

endmodule
