module ppe_tracker_ingest
  import ppe_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                open,

  input  logic                ingest_valid,
  output logic                ingest_ready,
  input  logic [DATA_W-1:0]   ingest_data,
  input  logic [ROW_W-1:0]    ingest_row,
  input  logic [COL_W-1:0]    ingest_col,
  input  logic [BEAT_W-1:0]   ingest_beat,
  input  logic [1:0]          ingest_kind,
  input  logic                ingest_error,

  output logic                head_valid,
  output logic [DATA_W-1:0]   head_data,
  output logic [ROW_W-1:0]    head_row,
  output logic [COL_W-1:0]    head_col,
  output logic [BEAT_W-1:0]   head_beat,
  output logic [1:0]          head_kind,
  output logic                head_error,
  input  logic                head_take
);

  localparam int FIELD_W = ROW_W + COL_W + BEAT_W + 3;

  logic                push;
  logic                head_free;
  logic                head_load;
  logic                spare_load;
  logic                spare_valid;
  logic                spare_valid_next;
  logic [FIELD_W-1:0]  in_fields;
  logic [FIELD_W-1:0]  head_fields;
  logic [FIELD_W-1:0]  spare_fields;
  logic [DATA_W-1:0]   spare_data;
  logic                head_clock;
  logic                spare_clock;

  assign push = ingest_valid && ingest_ready;
  assign head_free = !head_valid || head_take;
  assign head_load = head_free && (spare_valid || push);
  assign spare_load = push && (!head_free || spare_valid);
  assign in_fields = {ingest_row, ingest_col, ingest_beat, ingest_kind, ingest_error};
  assign {head_row, head_col, head_beat, head_kind, head_error} = head_fields;

  // occupancy
  always_comb begin
    spare_valid_next = spare_valid;
    if (spare_load) begin
      spare_valid_next = 1'b1;
    end else if (head_free) begin
      spare_valid_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      ingest_ready <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= spare_valid || push;
      end
      spare_valid <= spare_valid_next;
      ingest_ready <= open && !spare_valid_next;
    end
  end

  // beats behind clock gates
  ppe_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gclk        (head_clock)
  );

  ppe_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gclk        (spare_clock)
  );

  always_ff @(posedge head_clock) begin
    head_data <= spare_valid ? spare_data : ingest_data;
    head_fields <= spare_valid ? spare_fields : in_fields;
  end

  always_ff @(posedge spare_clock) begin
    spare_data <= ingest_data;
    spare_fields <= in_fields;
  end

endmodule
