`timescale 1ns/1ps

module engine_port_driver (
  input  logic         clk,
  input  logic         reg_clk,

  output logic         ingest_valid,
  input  logic         ingest_ready,
  output logic [255:0] ingest_data,
  output logic [5:0]   ingest_row,
  output logic [4:0]   ingest_col,
  output logic [4:0]   ingest_beat,
  output logic [1:0]   ingest_kind,
  output logic         ingest_error,

  output logic         reg_req,
  output logic         reg_we,
  output logic [5:0]   reg_addr,
  output logic [31:0]  reg_wdata,
  input  logic         reg_ack,
  input  logic [31:0]  reg_rdata
);

  localparam int ACK_LIMIT = 400;
  localparam int READY_LIMIT = 4000;

  initial begin
    ingest_valid = 1'b0;
    ingest_data = '0;
    ingest_row = '0;
    ingest_col = '0;
    ingest_beat = '0;
    ingest_kind = '0;
    ingest_error = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  end

  // four-phase access; an acknowledge that is unknown counts as never arriving
  task automatic access(input logic write, input logic [5:0] address, input logic [31:0] data,
                        output logic [31:0] value);
    int waited;

    @(negedge reg_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;

    waited = 0;
    while (reg_ack !== 1'b1) begin
      @(negedge reg_clk);
      waited++;
      if (waited == ACK_LIMIT) begin
        $error("no acknowledge for %s of register %0d", write ? "write" : "read", address);
        $finish;
      end
    end
    value = reg_rdata;

    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge reg_clk);
      waited++;
      if (waited == ACK_LIMIT) begin
        $error("acknowledge of register %0d never dropped", address);
        $finish;
      end
    end
  endtask

  task automatic read(input logic [5:0] address, output logic [31:0] value);
    access(1'b0, address, '0, value);
  endtask

  task automatic write(input logic [5:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored);
  endtask

  // STATUS polled until the mode is reached; the ready bit is set in IDLE and SETUP only
  task automatic wait_mode(input logic [2:0] mode, input int polls, output logic [31:0] value);
    logic ready_expected;

    ready_expected = mode == 3'd0 || mode == 3'd2;
    for (int poll = 0; poll < polls; poll++) begin
      read(6'h01, value);
      if (value[2:0] == mode && value[3] === ready_expected)
        return;
    end
    $error("mode %0d not reached after %0d status reads, status %h", mode, polls, value);
    $finish;
  endtask

  // ready is registered, so a high ready seen at the falling edge takes the beat at the next rising edge
  task automatic beat(input logic [1:0] kind, input logic [5:0] row, input logic [4:0] col,
                      input logic [4:0] number, input logic [255:0] data);
    int waited;

    @(negedge clk);
    ingest_valid = 1'b1;
    ingest_kind = kind;
    ingest_row = row;
    ingest_col = col;
    ingest_beat = number;
    ingest_data = data;
    ingest_error = 1'b0;

    waited = 0;
    while (ingest_ready !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited == READY_LIMIT) begin
        $error("ingest beat %0d of row %0d column %0d never taken", number, row, col);
        $finish;
      end
    end
    @(negedge clk);
    ingest_valid = 1'b0;
  endtask

endmodule
