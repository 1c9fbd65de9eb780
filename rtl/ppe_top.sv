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

  // core reset: synchronizer, one shared stage, then one flop per partition
  logic core_rst_n;
  logic shared_rst_n;
  logic tracker_rst_n;
  logic [SLICES-1:0] slice_rst_n;
  logic top_pin_rst_n;
  logic top_rst_n;

  ppe_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  always_ff @(posedge clk) begin
    shared_rst_n <= core_rst_n;
  end

  always_ff @(posedge clk) begin
    tracker_rst_n <= shared_rst_n;
    slice_rst_n <= {SLICES{shared_rst_n}};
    top_pin_rst_n <= shared_rst_n;
  end

  // top logic takes one more local stage, as every partition does behind its rst_n pin
  always_ff @(posedge clk) begin
    top_rst_n <= top_pin_rst_n;
  end

  // tracker update bus
  logic                upd_valid;
  logic                upd_ready;
  logic [DATA_W-1:0]   upd_data;
  logic [BEAT_W-1:0]   upd_beat;
  logic                upd_row_en;
  logic [1:0]          upd_row_op;
  logic [ACC_W-1:0]    upd_row_acc;
  logic [TAG_W-1:0]    upd_row_tag;
  logic                upd_col_en;
  logic [1:0]          upd_col_op;
  logic [ACC_W-1:0]    upd_col_acc;
  logic [TAG_W-1:0]    upd_col_tag;

  // returns to the tracker
  logic [ACCS-1:0]     release_pulse;
  logic                rebuilt_left;
  logic                row_left;
  logic [ROW_W-1:0]    row_left_row;

  ppe_tracker u_tracker (
    .clk            (clk),
    .rst_n          (tracker_rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[4:0]),
    .scan_out       (scan_out[4:0]),
    .ingest_valid   (ingest_valid),
    .ingest_ready   (ingest_ready),
    .ingest_data    (ingest_data),
    .ingest_row     (ingest_row),
    .ingest_col     (ingest_col),
    .ingest_beat    (ingest_beat),
    .ingest_kind    (ingest_kind),
    .ingest_error   (ingest_error),
    .survivor_valid (survivor_valid),
    .survivor_ready (survivor_ready),
    .survivor_req   (survivor_req),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .upd_valid      (upd_valid),
    .upd_ready      (upd_ready),
    .upd_data       (upd_data),
    .upd_beat       (upd_beat),
    .upd_row_en     (upd_row_en),
    .upd_row_op     (upd_row_op),
    .upd_row_acc    (upd_row_acc),
    .upd_row_tag    (upd_row_tag),
    .upd_col_en     (upd_col_en),
    .upd_col_op     (upd_col_op),
    .upd_col_acc    (upd_col_acc),
    .upd_col_tag    (upd_col_tag),
    .rel_pulse      (release_pulse),
    .rebuilt_left   (rebuilt_left),
    .row_left       (row_left),
    .row_left_row   (row_left_row)
  );

  // stage F
  logic [DATA_W-1:0]      slice_upd_data;
  logic [BEAT_W-1:0]      slice_upd_beat;
  logic [SLICES-1:0]      slice_row_valid;
  logic [1:0]             slice_row_op;
  logic [LOCAL_ACC_W-1:0] slice_row_acc;
  logic [TAG_W-1:0]       slice_row_tag;
  logic [SLICES-1:0]      slice_row_ready;
  logic [SLICES-1:0]      slice_col_valid;
  logic [1:0]             slice_col_op;
  logic [LOCAL_ACC_W-1:0] slice_col_acc;
  logic [TAG_W-1:0]       slice_col_tag;
  logic [SLICES-1:0]      slice_col_ready;

  ppe_top_distribute u_distribute (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .scan_en       (scan_en),
    .in_valid      (upd_valid),
    .in_ready      (upd_ready),
    .in_data       (upd_data),
    .in_beat       (upd_beat),
    .in_row_en     (upd_row_en),
    .in_row_op     (upd_row_op),
    .in_row_acc    (upd_row_acc),
    .in_row_tag    (upd_row_tag),
    .in_col_en     (upd_col_en),
    .in_col_op     (upd_col_op),
    .in_col_acc    (upd_col_acc),
    .in_col_tag    (upd_col_tag),
    .out_data      (slice_upd_data),
    .out_beat      (slice_upd_beat),
    .out_row_valid (slice_row_valid),
    .out_row_op    (slice_row_op),
    .out_row_acc   (slice_row_acc),
    .out_row_tag   (slice_row_tag),
    .out_row_ready (slice_row_ready),
    .out_col_valid (slice_col_valid),
    .out_col_op    (slice_col_op),
    .out_col_acc   (slice_col_acc),
    .out_col_tag   (slice_col_tag),
    .out_col_ready (slice_col_ready)
  );

  // slices
  logic [SLICES-1:0]    res_valid;
  logic [SLICES-1:0]    res_ready;
  logic [DATA_W-1:0]    res_data [SLICES];
  logic [RES_TAG_W-1:0] res_tag [SLICES];
  logic [15:0]          slice_release [SLICES];

  ppe_slice u_slice0 (
    .clk           (clk),
    .rst_n         (slice_rst_n[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[8:5]),
    .scan_out      (scan_out[8:5]),
    .upd_data      (slice_upd_data),
    .upd_beat      (slice_upd_beat),
    .upd_row_valid (slice_row_valid[0]),
    .upd_row_op    (slice_row_op),
    .upd_row_acc   (slice_row_acc),
    .upd_row_tag   (slice_row_tag),
    .upd_row_ready (slice_row_ready[0]),
    .upd_col_valid (slice_col_valid[0]),
    .upd_col_op    (slice_col_op),
    .upd_col_acc   (slice_col_acc),
    .upd_col_tag   (slice_col_tag),
    .upd_col_ready (slice_col_ready[0]),
    .res_valid     (res_valid[0]),
    .res_ready     (res_ready[0]),
    .res_data      (res_data[0]),
    .res_tag       (res_tag[0]),
    .rel_pulse     (slice_release[0])
  );

  ppe_slice u_slice1 (
    .clk           (clk),
    .rst_n         (slice_rst_n[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[12:9]),
    .scan_out      (scan_out[12:9]),
    .upd_data      (slice_upd_data),
    .upd_beat      (slice_upd_beat),
    .upd_row_valid (slice_row_valid[1]),
    .upd_row_op    (slice_row_op),
    .upd_row_acc   (slice_row_acc),
    .upd_row_tag   (slice_row_tag),
    .upd_row_ready (slice_row_ready[1]),
    .upd_col_valid (slice_col_valid[1]),
    .upd_col_op    (slice_col_op),
    .upd_col_acc   (slice_col_acc),
    .upd_col_tag   (slice_col_tag),
    .upd_col_ready (slice_col_ready[1]),
    .res_valid     (res_valid[1]),
    .res_ready     (res_ready[1]),
    .res_data      (res_data[1]),
    .res_tag       (res_tag[1]),
    .rel_pulse     (slice_release[1])
  );

  ppe_slice u_slice2 (
    .clk           (clk),
    .rst_n         (slice_rst_n[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[16:13]),
    .scan_out      (scan_out[16:13]),
    .upd_data      (slice_upd_data),
    .upd_beat      (slice_upd_beat),
    .upd_row_valid (slice_row_valid[2]),
    .upd_row_op    (slice_row_op),
    .upd_row_acc   (slice_row_acc),
    .upd_row_tag   (slice_row_tag),
    .upd_row_ready (slice_row_ready[2]),
    .upd_col_valid (slice_col_valid[2]),
    .upd_col_op    (slice_col_op),
    .upd_col_acc   (slice_col_acc),
    .upd_col_tag   (slice_col_tag),
    .upd_col_ready (slice_col_ready[2]),
    .res_valid     (res_valid[2]),
    .res_ready     (res_ready[2]),
    .res_data      (res_data[2]),
    .res_tag       (res_tag[2]),
    .rel_pulse     (slice_release[2])
  );

  ppe_slice u_slice3 (
    .clk           (clk),
    .rst_n         (slice_rst_n[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[20:17]),
    .scan_out      (scan_out[20:17]),
    .upd_data      (slice_upd_data),
    .upd_beat      (slice_upd_beat),
    .upd_row_valid (slice_row_valid[3]),
    .upd_row_op    (slice_row_op),
    .upd_row_acc   (slice_row_acc),
    .upd_row_tag   (slice_row_tag),
    .upd_row_ready (slice_row_ready[3]),
    .upd_col_valid (slice_col_valid[3]),
    .upd_col_op    (slice_col_op),
    .upd_col_acc   (slice_col_acc),
    .upd_col_tag   (slice_col_tag),
    .upd_col_ready (slice_col_ready[3]),
    .res_valid     (res_valid[3]),
    .res_ready     (res_ready[3]),
    .res_data      (res_data[3]),
    .res_tag       (res_tag[3]),
    .rel_pulse     (slice_release[3])
  );

  // result merge, slice 0 first and slice 3 last
  logic [SLICES-1:1]    merge_valid;
  logic [SLICES-1:1]    merge_ready;
  logic [DATA_W-1:0]    merge_data [1:SLICES-1];
  logic [RES_TAG_W-1:0] merge_tag [1:SLICES-1];

  ppe_top_merge u_merge1 (
    .clk         (clk),
    .rst_n       (top_rst_n),
    .scan_en     (scan_en),
    .chain_valid (res_valid[0]),
    .chain_ready (res_ready[0]),
    .chain_data  (res_data[0]),
    .chain_tag   (res_tag[0]),
    .slice_valid (res_valid[1]),
    .slice_ready (res_ready[1]),
    .slice_data  (res_data[1]),
    .slice_tag   (res_tag[1]),
    .out_valid   (merge_valid[1]),
    .out_ready   (merge_ready[1]),
    .out_data    (merge_data[1]),
    .out_tag     (merge_tag[1])
  );

  ppe_top_merge u_merge2 (
    .clk         (clk),
    .rst_n       (top_rst_n),
    .scan_en     (scan_en),
    .chain_valid (merge_valid[1]),
    .chain_ready (merge_ready[1]),
    .chain_data  (merge_data[1]),
    .chain_tag   (merge_tag[1]),
    .slice_valid (res_valid[2]),
    .slice_ready (res_ready[2]),
    .slice_data  (res_data[2]),
    .slice_tag   (res_tag[2]),
    .out_valid   (merge_valid[2]),
    .out_ready   (merge_ready[2]),
    .out_data    (merge_data[2]),
    .out_tag     (merge_tag[2])
  );

  ppe_top_merge u_merge3 (
    .clk         (clk),
    .rst_n       (top_rst_n),
    .scan_en     (scan_en),
    .chain_valid (merge_valid[2]),
    .chain_ready (merge_ready[2]),
    .chain_data  (merge_data[2]),
    .chain_tag   (merge_tag[2]),
    .slice_valid (res_valid[3]),
    .slice_ready (res_ready[3]),
    .slice_data  (res_data[3]),
    .slice_tag   (res_tag[3]),
    .out_valid   (merge_valid[3]),
    .out_ready   (merge_ready[3]),
    .out_data    (merge_data[3]),
    .out_tag     (merge_tag[3])
  );

  assign merge_ready[3] = result_ready;
  assign result_valid = merge_valid[3];
  assign result_data = merge_data[3];
  assign {result_kind, result_row, result_col, result_beat} = merge_tag[3];

  // rebuilt chunk has left, two stages because the result pins are at the far end from the tracker
  logic rebuilt_seen;

  always_ff @(posedge clk) begin
    if (!top_rst_n) begin
      rebuilt_seen <= 1'b0;
      rebuilt_left <= 1'b0;
    end else begin
      rebuilt_seen <= result_valid & result_ready & (result_kind == RESULT_REBUILT) & (result_beat == BEAT_W'(BEATS - 1));
      rebuilt_left <= rebuilt_seen;
    end
  end

  // row parity has left, staged the same way
  logic             row_seen;
  logic [ROW_W-1:0] row_seen_row;

  always_ff @(posedge clk) begin
    if (!top_rst_n) begin
      row_seen <= 1'b0;
      row_seen_row <= '0;
      row_left <= 1'b0;
      row_left_row <= '0;
    end else begin
      row_seen <= result_valid & result_ready & (result_kind == RESULT_ROW_PARITY) & (result_beat == BEAT_W'(BEATS - 1));
      row_seen_row <= result_row;
      row_left <= row_seen;
      row_left_row <= row_seen_row;
    end
  end

  // release pipeline, two stages for every slice
  logic [15:0] release_stage [SLICES];

  always_ff @(posedge clk) begin
    if (!top_rst_n) begin
      for (int s = 0; s < SLICES; s++) begin
        release_stage[s] <= '0;
      end
      release_pulse <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        release_stage[s] <= slice_release[s];
        for (int i = 0; i < 16; i++) begin
          release_pulse[SLICES * i + s] <= release_stage[s][i];
        end
      end
    end
  end

  // the top's own chains are stitched by the flow
  assign scan_out[24:21] = '0;

endmodule
