module blackbuck_cmd (clk,
    clk_reg,
    luma_valid,
    coef_valid,
    luma_data,
    coef_data);
 input clk;
 input clk_reg
 input luma_valid;
 output coef_valid;
 input [1:0] luma_data;
 output [1:0] coef_data;

 wire _0_;

 BUFx2_ASAP7_75t_R u_buffer (.A(luma_valid),
    .Y(_0_));
 BUFx2_ASAP7_75t_R u_output (.A(_0_),
    .Y(coef_valid));
endmodule
