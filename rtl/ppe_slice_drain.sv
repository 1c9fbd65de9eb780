module ppe_slice_drain
  import ppe_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              request,
  input  logic [1:0]        request_entry,
  input  logic              request_drain,
  input  logic [TAG_W-1:0]  request_tag,

  output logic              want,
  output logic              drain,
  output logic [1:0]        entry,
  output logic [BEAT_W-1:0] line,
  output logic [TAG_W-1:0]  tag,
  output logic              hold,
  input  logic              issue,

  input  logic [1:0]        last_written,
  output logic              done
);

  localparam int WAIT_LIMIT = 256;

  logic [3:0]       pending;
  logic [3:0]       pending_drain;
  logic [TAG_W-1:0] pending_tag [4];

  logic             busy;
  logic             issuing;
  logic [1:0]       seen;
  logic [7:0]       waited;

  logic             start;
  logic [1:0]       pick;

  // lowest pending entry goes next
  always_comb begin
    pick = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (pending[i]) begin
        pick = 2'(i);
      end
    end
  end

  assign start = !busy && pending != 4'b0;
  assign want = busy && issuing;
  assign done = busy && !issuing && (seen | last_written) == 2'b11;

  always_ff @(posedge clk) begin
    if (request) begin
      pending_drain[request_entry] <= request_drain;
      pending_tag[request_entry] <= request_tag;
    end
    if (start) begin
      drain <= pending_drain[pick];
      tag <= pending_tag[pick];
      entry <= pick;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      busy <= 1'b0;
      issuing <= 1'b0;
      seen <= '0;
      waited <= '0;
      hold <= 1'b0;
      line <= '0;
    end else begin
      if (request) begin
        pending[request_entry] <= 1'b1;
      end

      // start
      if (start) begin
        pending[pick] <= 1'b0;
        busy <= 1'b1;
        issuing <= 1'b1;
        seen <= '0;
        waited <= '0;
        line <= '0;
      end

      // starvation guard
      if (want && !hold) begin
        waited <= waited + 1'b1;
        if (waited == 8'(WAIT_LIMIT - 1)) begin
          hold <= 1'b1;
        end
      end

      // line reads
      if (issue) begin
        line <= line + 1'b1;
        if (line == 5'd31) begin
          issuing <= 1'b0;
          hold <= 1'b0;
        end
      end

      // release once both macros have taken their last zero
      if (busy) begin
        seen <= seen | last_written;
      end
      if (done) begin
        busy <= 1'b0;
      end
    end
  end

endmodule
