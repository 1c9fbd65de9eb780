module ppe_top_distribute
  import ppe_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // beat from the tracker
  input  logic                         in_valid,
  output logic                         in_ready,
  input  logic [DATA_W-1:0]            in_data,
  input  logic [BEAT_W-1:0]            in_beat,
  input  logic                         in_row_en,
  input  logic [1:0]                   in_row_op,
  input  logic [ACC_W-1:0]             in_row_acc,
  input  logic [TAG_W-1:0]             in_row_tag,
  input  logic                         in_col_en,
  input  logic [1:0]                   in_col_op,
  input  logic [ACC_W-1:0]             in_col_acc,
  input  logic [TAG_W-1:0]             in_col_tag,

  // beat to the slices
  output logic [DATA_W-1:0]            out_data,
  output logic [BEAT_W-1:0]            out_beat,
  output logic [SLICES-1:0]            out_row_valid,
  output logic [1:0]                   out_row_op,
  output logic [LOCAL_ACC_W-1:0]       out_row_acc,
  output logic [TAG_W-1:0]             out_row_tag,
  input  logic [SLICES-1:0]            out_row_ready,
  output logic [SLICES-1:0]            out_col_valid,
  output logic [1:0]                   out_col_op,
  output logic [LOCAL_ACC_W-1:0]       out_col_acc,
  output logic [TAG_W-1:0]             out_col_tag,
  input  logic [SLICES-1:0]            out_col_ready
);

  localparam int SLOT_W = 2 + LOCAL_ACC_W + TAG_W;
  localparam int PAYLOAD_W = DATA_W + BEAT_W + 2 * SLOT_W;

  // incoming beat, slots decoded to one target bit per slice
  logic [PAYLOAD_W-1:0] in_payload;
  logic [SLICES-1:0]    in_row_target;
  logic [SLICES-1:0]    in_col_target;
  logic                 in_take;

  assign in_payload = {in_data, in_beat, in_row_op, in_row_acc[ACC_W-1:2], in_row_tag, in_col_op, in_col_acc[ACC_W-1:2], in_col_tag};
  assign in_take = in_valid & in_ready;

  always_comb begin
    in_row_target = '0;
    in_col_target = '0;
    in_row_target[in_row_acc[1:0]] = in_row_en;
    in_col_target[in_col_acc[1:0]] = in_col_en;
  end

  // main register, presented to the slices
  logic [PAYLOAD_W-1:0] main_payload;
  logic [SLICES-1:0]    main_row_pending;
  logic [SLICES-1:0]    main_col_pending;
  logic [SLICES-1:0]    main_row_left;
  logic [SLICES-1:0]    main_col_left;
  logic                 main_done;

  assign main_row_left = main_row_pending & ~out_row_ready;
  assign main_col_left = main_col_pending & ~out_col_ready;
  assign main_done = (main_row_left == '0) && (main_col_left == '0);

  // skid entry
  logic [PAYLOAD_W-1:0] spare_payload;
  logic [SLICES-1:0]    spare_row_target;
  logic [SLICES-1:0]    spare_col_target;
  logic                 spare_valid;
  logic                 spare_load;
  logic                 spare_clk;

  assign spare_load = in_take & ~main_done;

  ppe_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gclk        (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_payload <= in_payload;
    spare_row_target <= in_row_target;
    spare_col_target <= in_col_target;
  end

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_row_pending <= '0;
      main_col_pending <= '0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else if (!main_done) begin
      main_row_pending <= main_row_left;
      main_col_pending <= main_col_left;
      spare_valid <= spare_valid | in_take;
      in_ready <= ~(spare_valid | in_take);
    end else if (spare_valid) begin
      main_row_pending <= spare_row_target;
      main_col_pending <= spare_col_target;
      spare_valid <= 1'b0;
      in_ready <= 1'b1;
    end else begin
      main_row_pending <= in_take ? in_row_target : '0;
      main_col_pending <= in_take ? in_col_target : '0;
      in_ready <= 1'b1;
    end
  end

  // main data loads whenever the previous beat retires, without waiting for in_valid, to keep in_valid off the
  // 300-bit load enable. A load with no beat behind it leaves nothing pending.
  always_ff @(posedge clk) begin
    if (main_done) begin
      main_payload <= spare_valid ? spare_payload : in_payload;
    end
  end

  assign {out_data, out_beat, out_row_op, out_row_acc, out_row_tag, out_col_op, out_col_acc, out_col_tag} = main_payload;
  assign out_row_valid = main_row_pending;
  assign out_col_valid = main_col_pending;

endmodule
