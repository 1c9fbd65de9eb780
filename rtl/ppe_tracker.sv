module ppe_tracker
  import ppe_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                reg_clk,
  input  logic                reg_rst_n,

  // scan
  input  logic                scan_en,
  input  logic [4:0]          scan_in,
  output logic [4:0]          scan_out,

  // chunk ingest
  input  logic                ingest_valid,
  output logic                ingest_ready,
  input  logic [DATA_W-1:0]   ingest_data,
  input  logic [ROW_W-1:0]    ingest_row,
  input  logic [COL_W-1:0]    ingest_col,
  input  logic [BEAT_W-1:0]   ingest_beat,
  input  logic [1:0]          ingest_kind,
  input  logic                ingest_error,

  // survivor requests
  output logic                survivor_valid,
  input  logic                survivor_ready,
  output logic [REQ_W-1:0]    survivor_req,

  // register port
  input  logic                reg_req,
  input  logic                reg_we,
  input  logic [5:0]          reg_addr,
  input  logic [31:0]         reg_wdata,
  output logic                reg_ack,
  output logic [31:0]         reg_rdata,

  // update bus
  output logic                upd_valid,
  input  logic                upd_ready,
  output logic [DATA_W-1:0]   upd_data,
  output logic [BEAT_W-1:0]   upd_beat,
  output logic                upd_row_en,
  output logic [1:0]          upd_row_op,
  output logic [ACC_W-1:0]    upd_row_acc,
  output logic [TAG_W-1:0]    upd_row_tag,
  output logic                upd_col_en,
  output logic [1:0]          upd_col_op,
  output logic [ACC_W-1:0]    upd_col_acc,
  output logic [TAG_W-1:0]    upd_col_tag,

  // returns from the slices and the result merge
  input  logic [ACCS-1:0]     rel_pulse,
  input  logic                rebuilt_left
);

  assign scan_out = '0;

endmodule
