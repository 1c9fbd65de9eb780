// The logic that the STALL_COUNT change adds to the tracker's base layers,
// in terms of the base netlist's registers and ports. Register inputs are the
// flops' inverted outputs (QN), since the kit's scan flops have no Q.
module ppe_tracker_stall_patch (
  input  logic        clk,
  input  logic        core_rst_n_n,
  input  logic        creq_sync_n,
  input  logic        cack_n,
  input  logic        busy_n,
  input  logic        request_write_n,
  input  logic [2:0]  mode_n,
  input  logic [5:0]  request_address_n,
  input  logic [2:0]  request_data_n,
  input  logic        ingest_valid,
  input  logic        ingest_ready,
  input  logic [23:0] read_data_next_base,
  output logic        request_write_n_decoded,
  output logic [31:0] read_data_next
);

  localparam logic [5:0] ADDR_CTRL = 6'h00;
  localparam logic [5:0] ADDR_STALL_COUNT = 6'h09;
  localparam logic [2:0] MODE_IDLE = 3'd0;
  localparam logic [2:0] CMD_OPEN_WRITE = 3'd1;
  localparam logic [2:0] CMD_OPEN_REBUILD = 3'd2;

  logic        rst_n;
  logic        creq_sync;
  logic        cack;
  logic        busy;
  logic        request_write;
  logic [2:0]  mode;
  logic [5:0]  request_address;
  logic [2:0]  command;
  logic        writing;
  logic        open_command;
  logic        stall_clear;
  logic        stall_address;
  logic        stall_read;
  logic        stall_seen;
  logic [31:0] stall_count;

  assign rst_n = !core_rst_n_n;
  assign creq_sync = !creq_sync_n;
  assign cack = !cack_n;
  assign busy = !busy_n;
  assign request_write = !request_write_n;
  assign mode = ~mode_n;
  assign request_address = ~request_address_n;
  assign command = ~request_data_n;

  // OPEN_WRITE and OPEN_REBUILD as the control decodes them; both are accepted in IDLE only
  assign writing = creq_sync && !cack && !busy && request_write;
  assign open_command = writing && request_address == ADDR_CTRL && mode == MODE_IDLE &&
                        (command == CMD_OPEN_WRITE || command == CMD_OPEN_REBUILD);

  always_ff @(posedge clk) begin
    stall_seen <= ingest_valid && !ingest_ready;
    stall_clear <= open_command;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || stall_clear) begin
      stall_count <= '0;
    end else if (stall_seen && stall_count != '1) begin
      stall_count <= stall_count + 32'd1;
    end
  end

  // The base decode sees an access to STALL_COUNT's address as a read, which
  // changes nothing and reads 0 there, and the read data takes the count.
  assign stall_address = request_address == ADDR_STALL_COUNT;
  assign stall_read = stall_address && !request_write;
  assign request_write_n_decoded = request_write_n || stall_address;

  always_comb begin
    read_data_next[23:0] = read_data_next_base[23:0] | (stall_count[23:0] & {24{stall_read}});
    read_data_next[31:24] = stall_count[31:24] & {8{stall_read}};
  end

endmodule
