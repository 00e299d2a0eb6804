module cmd_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  // two inverting stages, so q follows d after two edges
  logic stage1_n;
  logic stage2_n;

  DFFHQNx1_ASAP7_75t_R u_stage1 (
    .CLK (clk),
    .D   (d),
    .QN  (stage1_n)
  );

  DFFHQNx1_ASAP7_75t_R u_stage2 (
    .CLK (clk),
    .D   (stage1_n),
    .QN  (stage2_n)
  );

  assign q = stage2_n;

endmodule
