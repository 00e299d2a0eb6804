module DFFHQNx1_ASAP7_75t_R (output logic QN, input logic D, input logic CLK);
  logic state;
  always @(posedge CLK)
    state <= D;
  assign QN = ~state;
endmodule

module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic open;
  always_latch
    if (!CLK)
      open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
