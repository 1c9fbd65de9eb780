`timescale 1ns/1ps

module tb;
  import ppe_pkg::*;

  localparam int RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 300;
  localparam int INIT_POLLS = 200;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  always #0.5 clk = ~clk;
  always #2.5 reg_clk = ~reg_clk;

  logic                ingest_valid;
  logic                ingest_ready;
  logic [DATA_W-1:0]   ingest_data;
  logic [ROW_W-1:0]    ingest_row;
  logic [COL_W-1:0]    ingest_col;
  logic [BEAT_W-1:0]   ingest_beat;
  logic [1:0]          ingest_kind;
  logic                ingest_error;
  logic                survivor_valid;
  logic                survivor_ready = 1'b1;
  logic [REQ_W-1:0]    survivor_req;
  logic                result_valid;
  logic                result_ready = 1'b1;
  logic [DATA_W-1:0]   result_data;
  logic [1:0]          result_kind;
  logic [ROW_W-1:0]    result_row;
  logic [COL_W-1:0]    result_col;
  logic [BEAT_W-1:0]   result_beat;
  logic                reg_req;
  logic                reg_we;
  logic [5:0]          reg_addr;
  logic [31:0]         reg_wdata;
  logic                reg_ack;
  logic [31:0]         reg_rdata;
  logic                scan_en = 1'b0;
  logic [24:0]         scan_in = '0;
  logic [24:0]         scan_out;

  ppe_top dut (.*);

  engine_port_driver port (.*);

  // unknown outputs
  logic checking = 1'b0;
  int   unknowns = 0;
  int   core_cycles = 0;
  int   reg_cycles = 0;
  int   results = 0;
  int   requests = 0;

  task automatic known(input string name, input logic unknown);
    if (unknown) begin
      unknowns++;
      if (unknowns <= 20)
        $display("%0t: %s is unknown", $time, name);
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      core_cycles++;
      known("ingest_ready", $isunknown(ingest_ready));
      known("survivor_valid", $isunknown(survivor_valid));
      known("result_valid", $isunknown(result_valid));
      known("scan_out", $isunknown(scan_out));
      if (survivor_valid === 1'b1) begin
        requests++;
        known("survivor_req", $isunknown(survivor_req));
      end
      if (result_valid === 1'b1) begin
        results++;
        known("result sideband", $isunknown({result_kind, result_row, result_col, result_beat}));
        known("result_data", $isunknown(result_data));
      end
    end
  end

  always @(negedge reg_clk) begin
    if (checking) begin
      reg_cycles++;
      known("reg_ack", $isunknown(reg_ack));
      if (reg_ack === 1'b1 && reg_we === 1'b0)
        known("reg_rdata", $isunknown(reg_rdata));
    end
  end

  // stimulus
  initial $timeformat(-9, 1, " ns", 0);

  logic [31:0] value;

  initial begin
    repeat (REG_RESET_CYCLES) @(negedge reg_clk);
    reg_rst_n = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    wait (reg_rst_n);
    @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;

    repeat (SETTLE_CYCLES) @(negedge clk);

    port.wait_mode(3'd0, INIT_POLLS, value);
    $display("status after init %h", value);

    for (int address = 0; address <= 8; address++) begin
      port.read(6'(address), value);
      $display("register %0d reads %h", address, value);
    end
    port.read(6'h3f, value);

    // a whole row, so that its parity drains to the result port, and the start of a second row
    port.write(6'h00, 32'd1);
    port.wait_mode(3'd1, INIT_POLLS, value);
    for (int col = 0; col < COLS; col++)
      for (int number = 0; number < BEATS; number++)
        port.beat(KIND_HOST, 6'd0, 5'(col), 5'(number), {8{{col[15:0], 16'(number)}}});
    for (int number = 0; number < 8; number++)
      port.beat(KIND_HOST, 6'd1, 5'd3, 5'(number), {8{32'(number) ^ 32'h0f0f_0000}});

    repeat (200) @(negedge clk);
    port.read(6'h01, value);
    $display("status after ingest %h", value);
    port.read(6'h02, value);
    $display("fault after ingest %h", value);
    port.read(6'h04, value);
    repeat (100) @(negedge clk);

    $display("checked %0d core and %0d register cycles, %0d result and %0d request cycles, %0d unknown",
             core_cycles, reg_cycles, results, requests, unknowns);
    if (results != BEATS)
      $error("%0d result beats, one row parity of %0d expected", results, BEATS);
    else if (unknowns != 0)
      $error("four-state check failed");
    else
      $display("four-state check passed");
    $finish;
  end

  initial begin
    #200000;
    $error("time limit");
    $finish;
  end

endmodule
