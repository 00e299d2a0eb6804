module dec_monitor (
  input logic        clk,
  input logic        east_restart,
  input logic        outputs_judged,
  input logic        dec_valid,
  input logic        dec_ready,
  input int          dec_index,
  input longint      cycle,
  input longint      dec_last_cycle,
  input logic [31:0] desc,
  input string       case_name
);

  // same transfer and interval as the bench's own measurement
  always @(posedge clk)
    if (!east_restart && outputs_judged && dec_valid && dec_ready && dec_index > 0)
      $display("DEC %s unit %0d interval %0d (CTU %0d quadrant %0d at %0d, %0d)", case_name, dec_index,
               cycle - dec_last_cycle, desc[16:12], desc[11:10], 4 * desc[6:4], 4 * desc[9:7]);

endmodule

bind tb_blackbuck_cmd dec_monitor monitor (
  .clk            (clk),
  .east_restart   (east_restart),
  .outputs_judged (outputs_judged),
  .dec_valid      (dec_valid),
  .dec_ready      (dec_ready),
  .dec_index      (dec_index),
  .cycle          (cycle),
  .dec_last_cycle (dec_last_cycle),
  .desc           (desc_beats[dec_index]),
  .case_name      (case_name)
);
