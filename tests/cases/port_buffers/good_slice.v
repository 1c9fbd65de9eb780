module ppe_slice (clk, res_valid, upd_data);
 input clk;
 output res_valid;
 input [1:0] upd_data;

 wire clknet_0_clk;
 wire _000_;
 wire _001_;
 wire _002_;

 BUFx12f_ASAP7_75t_SL clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 BUFx2_ASAP7_75t_R input1 (.A(upd_data[1]),
    .Y(_000_));
 INVx2_ASAP7_75t_R input2 (.A(upd_data[0]),
    .Y(_001_));
 SDFHx1_ASAP7_75t_R valid$_DFF_P_  (.CLK(clknet_0_clk),
    .D(_000_),
    .SE(_001_),
    .SI(_001_),
    .QN(_002_));
 BUFx4_ASAP7_75t_R output3 (.A(_002_),
    .Y(res_valid));
endmodule
