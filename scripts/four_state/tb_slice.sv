`timescale 1ns/1ps

module tb;
  import ppe_pkg::*;

  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 300;
  localparam int READY_LIMIT = 2000;
  localparam logic [LOCAL_ACC_W-1:0] ROW_ACC = 4'd0;
  localparam logic [LOCAL_ACC_W-1:0] COL_ACC = 4'd9;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  logic                   scan_en = 1'b0;
  logic [3:0]             scan_in = '0;
  logic [3:0]             scan_out;
  logic [DATA_W-1:0]      upd_data = '0;
  logic [BEAT_W-1:0]      upd_beat = '0;
  logic                   upd_row_valid = 1'b0;
  logic [1:0]             upd_row_op = '0;
  logic [LOCAL_ACC_W-1:0] upd_row_acc = '0;
  logic [TAG_W-1:0]       upd_row_tag = '0;
  logic                   upd_row_ready;
  logic                   upd_col_valid = 1'b0;
  logic [1:0]             upd_col_op = '0;
  logic [LOCAL_ACC_W-1:0] upd_col_acc = '0;
  logic [TAG_W-1:0]       upd_col_tag = '0;
  logic                   upd_col_ready;
  logic                   res_valid;
  logic                   res_ready = 1'b1;
  logic [DATA_W-1:0]      res_data;
  logic [RES_TAG_W-1:0]   res_tag;
  logic [15:0]            rel_pulse;

  ppe_slice dut (.*);

  // unknown outputs
  logic        checking = 1'b0;
  int          unknowns = 0;
  int          cycles = 0;
  int          results = 0;
  logic [15:0] released = '0;

  task automatic known(input string name, input logic unknown);
    if (unknown) begin
      unknowns++;
      if (unknowns <= 20)
        $display("%0t: %s is unknown", $time, name);
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      cycles++;
      known("res_valid", $isunknown(res_valid));
      known("upd_row_ready", $isunknown(upd_row_ready));
      known("upd_col_ready", $isunknown(upd_col_ready));
      known("rel_pulse", $isunknown(rel_pulse));
      known("scan_out", $isunknown(scan_out));
      if (res_valid === 1'b1) begin
        results++;
        known("res_tag", $isunknown(res_tag));
        known("res_data", $isunknown(res_data));
      end
      if (!$isunknown(rel_pulse))
        released |= rel_pulse;
    end
  end

  // one beat on the row or column port; the shared fields hold until it is taken
  task automatic slot_beat(input logic column, input logic [1:0] op, input logic [LOCAL_ACC_W-1:0] acc,
                           input logic [TAG_W-1:0] tag, input logic [BEAT_W-1:0] number,
                           input logic [DATA_W-1:0] data);
    int waited;

    @(negedge clk);
    upd_data = data;
    upd_beat = number;
    if (column) begin
      upd_col_valid = 1'b1;
      upd_col_op = op;
      upd_col_acc = acc;
      upd_col_tag = tag;
    end else begin
      upd_row_valid = 1'b1;
      upd_row_op = op;
      upd_row_acc = acc;
      upd_row_tag = tag;
    end

    waited = 0;
    while ((column ? upd_col_ready : upd_row_ready) !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited == READY_LIMIT) begin
        $error("update beat %0d on accumulator %0d never taken", number, acc);
        $finish;
      end
    end
    @(negedge clk);
    upd_row_valid = 1'b0;
    upd_col_valid = 1'b0;
  endtask

  // stimulus
  initial $timeformat(-9, 1, " ns", 0);

  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;

    repeat (SETTLE_CYCLES) @(negedge clk);

    // a few lines of one row accumulator, then its drain, and a column accumulator cleared
    for (int number = 0; number < 4; number++)
      slot_beat(1'b0, OP_UPDATE, ROW_ACC, '0, 5'(number), {8{32'(number) ^ 32'hc3c3_0000}});
    slot_beat(1'b0, OP_DRAIN, ROW_ACC, {RESULT_ROW_PARITY, 6'd5, 5'd0}, 5'd4, {8{32'h0000_beef}});
    for (int number = 0; number < 4; number++)
      slot_beat(1'b1, OP_UPDATE, COL_ACC, '0, 5'(number), {8{32'(number) ^ 32'h3c3c_0000}});
    slot_beat(1'b1, OP_CLEAR, COL_ACC, '0, 5'd4, '0);

    repeat (400) @(negedge clk);

    $display("results %0d, released %b", results, released);
    $display("checked %0d cycles, %0d unknown", cycles, unknowns);
    if (results != BEATS || released[ROW_ACC] !== 1'b1 || released[COL_ACC] !== 1'b1)
      $error("the drain or the clear did not finish");
    else if (unknowns != 0)
      $error("four-state check failed");
    else
      $display("four-state check passed");
    $finish;
  end

  initial begin
    #100000;
    $error("time limit");
    $finish;
  end

endmodule
