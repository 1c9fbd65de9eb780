module ppe_tracker_regport (
  input  logic         reg_clk,
  input  logic         reg_rst_n,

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

  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      creq <= 1'b0;
      ack_held <= 1'b0;
    end else begin
      if (begin_access) begin
        creq <= 1'b1;
      end else if (creq && ack_held && !reg_req) begin
        creq <= 1'b0;
      end
      if (creq && !ack_held && ack_sync) begin
        ack_held <= 1'b1;
      end else if (!creq && ack_held && !ack_sync) begin
        ack_held <= 1'b0;
      end
    end
  end

  always_ff @(posedge reg_clk) begin
    if (begin_access) begin
      request_write <= reg_we;
      request_address <= reg_addr;
      request_data <= reg_wdata;
    end
    if (creq && !ack_held && ack_sync) begin
      reg_rdata <= read_data;
    end
  end

  // the raw reset drops the acknowledge at once, before its synchronizer has caught up
  assign reg_ack = ack_held && reg_rst_n;

endmodule
