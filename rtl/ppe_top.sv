module ppe_top
  import ppe_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                reg_clk,
  input  logic                reg_rst_n,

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

  // result stream
  output logic                result_valid,
  input  logic                result_ready,
  output logic [DATA_W-1:0]   result_data,
  output logic [1:0]          result_kind,
  output logic [ROW_W-1:0]    result_row,
  output logic [COL_W-1:0]    result_col,
  output logic [BEAT_W-1:0]   result_beat,

  // register port
  input  logic                reg_req,
  input  logic                reg_we,
  input  logic [5:0]          reg_addr,
  input  logic [31:0]         reg_wdata,
  output logic                reg_ack,
  output logic [31:0]         reg_rdata,

  // scan
  input  logic                scan_en,
  input  logic [24:0]         scan_in,
  output logic [24:0]         scan_out
);

endmodule
