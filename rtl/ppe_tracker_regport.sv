module ppe_tracker_regport (
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         scan_en,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [5:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  output logic         creq,
  output logic         request_write,
  output logic [5:0]   request_address,
  output logic [31:0]  request_data,
  input  logic         cack,
  input  logic [31:0]  read_data
);

  logic  rst_n;
  logic  ack_sync;
  logic  ack_held;
  logic  begin_access;
  logic  capture;
  logic  request_clock;
  logic  read_clock;

  ppe_reset_sync u_reset_sync (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .rst_n_out (rst_n)
  );

  ppe_sync #(.WIDTH(1)) u_ack_sync (
    .clk (reg_clk),
    .d   (cack),
    .q   (ack_sync)
  );

  // a new access starts only once the core has dropped its acknowledge
  assign begin_access = reg_req && !creq && !ack_held && !ack_sync;

  // the raw reset also clears the handshake, so the acknowledge drops at the first
  // edge of a reset rather than after the synchronizer
  always_ff @(posedge reg_clk) begin
    if (!rst_n || !reg_rst_n) begin
      creq <= 1'b0;
      ack_held <= 1'b0;
    end else begin
      if (begin_access) begin
        creq <= 1'b1;
      end else if (creq && ack_held && !reg_req) begin
        creq <= 1'b0;
      end
      if (capture) begin
        ack_held <= 1'b1;
      end else if (!creq && ack_held && !ack_sync) begin
        ack_held <= 1'b0;
      end
    end
  end

  assign capture = creq && !ack_held && ack_sync;

  ppe_clock_gate u_request_gate (
    .clk         (reg_clk),
    .enable      (begin_access),
    .test_enable (scan_en),
    .gclk        (request_clock)
  );

  ppe_clock_gate u_read_gate (
    .clk         (reg_clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gclk        (read_clock)
  );

  always_ff @(posedge request_clock) begin
    request_write <= reg_we;
    request_address <= reg_addr;
    request_data <= reg_wdata;
  end

  always_ff @(posedge read_clock) begin
    reg_rdata <= read_data;
  end

  assign reg_ack = ack_held;

endmodule
