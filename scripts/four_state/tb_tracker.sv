`timescale 1ns/1ps

module tb;
  import ppe_pkg::*;

  localparam int RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 300;
  localparam int INIT_POLLS = 200;
  localparam int RELEASE_DELAY = 40;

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
  logic                reg_req;
  logic                reg_we;
  logic [5:0]          reg_addr;
  logic [31:0]         reg_wdata;
  logic                reg_ack;
  logic [31:0]         reg_rdata;
  logic                upd_valid;
  logic                upd_ready = 1'b1;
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
  logic [ACCS-1:0]     rel_pulse = '0;
  logic                rebuilt_left = 1'b0;
  logic                row_left = 1'b0;
  logic [ROW_W-1:0]    row_left_row = '0;
  logic                scan_en = 1'b0;
  logic [4:0]          scan_in = '0;
  logic [4:0]          scan_out;

  ppe_tracker dut (.*);

  engine_port_driver port (.*);

  // slices stand-in: every drain or clear is released a fixed time after it was taken
  int countdown [ACCS];
  int updates = 0;

  initial begin
    foreach (countdown[acc])
      countdown[acc] = 0;
  end

  always @(posedge clk) begin
    for (int acc = 0; acc < ACCS; acc++) begin
      rel_pulse[acc] <= countdown[acc] == 1;
      if (countdown[acc] > 0)
        countdown[acc] <= countdown[acc] - 1;
    end
    if (upd_valid === 1'b1 && upd_ready) begin
      updates++;
      if (upd_row_en === 1'b1 && upd_row_op != OP_UPDATE)
        countdown[upd_row_acc] <= RELEASE_DELAY;
      if (upd_col_en === 1'b1 && upd_col_op != OP_UPDATE)
        countdown[upd_col_acc] <= RELEASE_DELAY;
    end
  end

  // unknown outputs
  logic checking = 1'b0;
  int   unknowns = 0;
  int   core_cycles = 0;
  int   reg_cycles = 0;
  int   requests = 0;

  task automatic known(input string name, input logic unknown);
    if (unknown) begin
      unknowns++;
      if (unknowns <= 20)
        $display("%0t: %s is unknown", $time, name);
    end
  endtask

  // the slot fields are payload of upd_valid, and the data of a clear is never used
  always @(negedge clk) begin
    if (checking) begin
      core_cycles++;
      known("ingest_ready", $isunknown(ingest_ready));
      known("survivor_valid", $isunknown(survivor_valid));
      known("upd_valid", $isunknown(upd_valid));
      known("scan_out", $isunknown(scan_out));
      if (survivor_valid === 1'b1) begin
        requests++;
        known("survivor_req", $isunknown(survivor_req));
      end
      if (upd_valid === 1'b1) begin
        known("upd_beat and slot enables", $isunknown({upd_beat, upd_row_en, upd_col_en}));
        if (upd_row_en === 1'b1)
          known("row slot", $isunknown({upd_row_op, upd_row_acc, upd_row_tag}));
        if (upd_col_en === 1'b1)
          known("column slot", $isunknown({upd_col_op, upd_col_acc, upd_col_tag}));
        if ((upd_row_en === 1'b1 && upd_row_op !== OP_CLEAR) || (upd_col_en === 1'b1 && upd_col_op !== OP_CLEAR))
          known("upd_data", $isunknown(upd_data));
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
  int          init_updates;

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
    init_updates = updates;

    for (int address = 0; address <= 8; address++)
      port.read(6'(address), value);
    port.read(6'h3f, value);

    port.write(6'h00, 32'd1);
    port.wait_mode(3'd1, INIT_POLLS, value);
    for (int number = 0; number < BEATS; number++)
      port.beat(KIND_HOST, 6'd0, 5'd0, 5'(number), {8{32'(number) ^ 32'h5a5a_0000}});
    for (int number = 0; number < 8; number++)
      port.beat(KIND_HOST, 6'd1, 5'd3, 5'(number), {8{32'(number) ^ 32'h0f0f_0000}});

    repeat (200) @(negedge clk);
    port.read(6'h01, value);
    $display("status after ingest %h", value);
    port.read(6'h02, value);
    $display("fault after ingest %h", value);
    repeat (100) @(negedge clk);

    $display("updates %0d before the ingest, %0d in all", init_updates, updates);
    $display("checked %0d core and %0d register cycles, %0d request cycles, %0d unknown",
             core_cycles, reg_cycles, requests, unknowns);
    if (updates == init_updates)
      $error("no update beat left the tracker after the ingest");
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
