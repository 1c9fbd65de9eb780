module ppe_slice
  import ppe_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // scan
  input  logic                   scan_en,
  input  logic [3:0]             scan_in,
  output logic [3:0]             scan_out,

  // update bus
  input  logic [DATA_W-1:0]      upd_data,
  input  logic [BEAT_W-1:0]      upd_beat,
  input  logic                   upd_row_valid,
  input  logic [1:0]             upd_row_op,
  input  logic [LOCAL_ACC_W-1:0] upd_row_acc,
  input  logic [TAG_W-1:0]       upd_row_tag,
  output logic                   upd_row_ready,
  input  logic                   upd_col_valid,
  input  logic [1:0]             upd_col_op,
  input  logic [LOCAL_ACC_W-1:0] upd_col_acc,
  input  logic [TAG_W-1:0]       upd_col_tag,
  output logic                   upd_col_ready,

  // result stream
  output logic                   res_valid,
  input  logic                   res_ready,
  output logic [DATA_W-1:0]      res_data,
  output logic [RES_TAG_W-1:0]   res_tag,

  // accumulator release
  output logic [15:0]            rel_pulse
);

  assign scan_out = '0;

endmodule
