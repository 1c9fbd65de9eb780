module ppe_tracker (clk,
    ingest_valid,
    scan_en,
    ingest_data,
    survivor_req);
 input clk;
 input ingest_valid;
 input scan_en;
 input [1:0] ingest_data;
 output [1:0] survivor_req;

 wire net1;
 wire net2;
 wire net4;
 wire net5;
 wire clknet_0_clk;
 wire \state[0] ;

 BUFx12f_ASAP7_75t_SL clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 BUFx2_ASAP7_75t_R input1 (.A(ingest_valid),
    .Y(net1));
 BUFx2_ASAP7_75t_R input2 (.A(ingest_data[0]),
    .Y(net2));
 BUFx2_ASAP7_75t_R input4 (.A(scan_en),
    .Y(net5));
 SDFHx1_ASAP7_75t_R \state[0]$_DFF_P_  (.CLK(clknet_0_clk),
    .D(net2),
    .SE(net5),
    .SI(ingest_data[1]),
    .QN(\state[0] ));
 INVx1_ASAP7_75t_R output5 (.A(\state[0] ),
    .Y(survivor_req[1]));
 BUFx2_ASAP7_75t_R output6 (.A(net1),
    .Y(survivor_req[0]));
 TIELOx1_ASAP7_75t_L tie7 (.L(net4));
 FILLER_ASAP7_75t_R FILLER_0_0 ();
 TAPCELL_ASAP7_75t_R TAP_0 ();
endmodule
