module ppe_top (clk,
    ingest_valid,
    result_valid,
    rst_n,
    scan_en,
    ingest_data,
    result_data,
    survivor_req,
    scan_out);
 input clk;
 input ingest_valid;
 output result_valid;
 input rst_n;
 input scan_en;
 input [1:0] ingest_data;
 output [1:0] result_data;
 output [1:0] survivor_req;
 output [0:0] scan_out;

 wire _000_;
 wire _001_;
 wire _002_;
 wire _003_;
 wire _004_;
 wire _005_;
 wire clknet_0_clk;
 wire \u_core.stage[1] ;
 wire [1:0] upd_data;

 // ports at the top meet its own buffers
 BUFx12f_ASAP7_75t_SL clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 BUFx2_ASAP7_75t_R input1 (.A(rst_n),
    .Y(_000_));
 BUFx3_ASAP7_75t_SL rebuffer2 (.A(scan_en),
    .Y(_001_));
 SDFHx1_ASAP7_75t_R \u_core.stage[1]$_DFF_P_  (.CLK(clknet_0_clk),
    .D(_000_),
    .SE(_001_),
    .SI(_000_),
    .QN(\u_core.stage[1] ));
 INVx1_ASAP7_75t_R output3 (.A(\u_core.stage[1] ),
    .Y(result_data[1]));
 BUFx2_ASAP7_75t_R output4 (.A(_002_),
    .Y(result_data[0]));
 BUFx2_ASAP7_75t_R output5 (.A(_000_),
    .Y(_003_));
 AND2x2_ASAP7_75t_R _006_ (.A(_000_),
    .B(_001_),
    .Y(_002_));
 BUFx2_ASAP7_75t_R rebuffer6 (.A(_001_),
    .Y(_004_));
 BUFx2_ASAP7_75t_R rebuffer7 (.A(_001_),
    .Y(_005_));

 (* keep *)
 ppe_tracker u_tracker (.clk(clknet_0_clk),
    .ingest_data({ingest_data[1],
    ingest_data[0]}),
    .ingest_valid(ingest_valid),
    .scan_en(_004_),
    .survivor_req(survivor_req));
 ppe_slice u_slice0 (.clk(clknet_0_clk),
    .res_valid(result_valid),
    .upd_data({\u_core.stage[1] ,
    _002_}));
 spare_logic u_spare (.A(_002_));
 fakeram7_64x256 u_macro (.clk(clknet_0_clk),
    .ce_in(_005_),
    .rd_out(),
    .wd_in({2{_002_}}));
 assign scan_out[0] = _003_;
endmodule
