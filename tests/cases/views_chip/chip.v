module chip (clk,
    clk_reg,
    captured);
 input clk;
 input clk_reg;
 output captured;

 wire coef_valid;

 blackbuck_cmd u_block (.clk(clk),
    .clk_reg(clk_reg),
    .coef_valid(coef_valid));
 DFFHQNx1_ASAP7_75t_L u_capture (.CLK(clk),
    .D(coef_valid),
    .QN(captured));
endmodule
