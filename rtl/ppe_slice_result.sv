module ppe_slice_result
  import ppe_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 push,
  input  logic [DATA_W-1:0]    push_data,
  input  logic [RES_TAG_W-1:0] push_tag,

  output logic                 res_valid,
  input  logic                 res_ready,
  output logic [DATA_W-1:0]    res_data,
  output logic [RES_TAG_W-1:0] res_tag,
  output logic                 pop
);

  // the output register is one of the DEPTH places
  localparam int SPARE = DEPTH - 1;
  localparam int POINTER_W = $clog2(SPARE);
  localparam int COUNT_W = $clog2(SPARE + 1);

  logic [DATA_W-1:0]    spare_data [SPARE];
  logic [RES_TAG_W-1:0] spare_tag [SPARE];
  logic [SPARE-1:0]     spare_clock;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0]   count;

  logic                 valid;
  logic                 take;
  logic                 from_spare;
  logic                 bypass;
  logic                 to_spare;
  logic                 output_load;
  logic                 output_clock;

  assign take = !valid || res_ready;
  assign pop = valid && res_ready;
  assign from_spare = take && count != '0;
  assign bypass = take && count == '0 && push;
  assign to_spare = push && !bypass;
  assign output_load = from_spare || bypass;

  // spare entries
  for (genvar i = 0; i < SPARE; i++) begin : g_spare
    ppe_clock_gate u_gate (
      .clk         (clk),
      .enable      (to_spare && write_pointer == POINTER_W'(i)),
      .test_enable (scan_en),
      .gclk        (spare_clock[i])
    );

    logic [DATA_W-1:0]    data;
    logic [RES_TAG_W-1:0] tag;

    always_ff @(posedge spare_clock[i]) begin
      data <= push_data;
      tag <= push_tag;
    end

    assign spare_data[i] = data;
    assign spare_tag[i] = tag;
  end

  // output register
  ppe_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gclk        (output_clock)
  );

  logic [DATA_W-1:0]    head_data;
  logic [RES_TAG_W-1:0] head_tag;

  always_comb begin
    head_data = push_data;
    head_tag = push_tag;
    for (int i = 0; i < SPARE; i++) begin
      if (count != '0 && read_pointer == POINTER_W'(i)) begin
        head_data = spare_data[i];
        head_tag = spare_tag[i];
      end
    end
  end

  always_ff @(posedge output_clock) begin
    res_data <= head_data;
    res_tag <= head_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      res_valid <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      // the port has its own flop because the top spends most of the cycle on res_valid
      if (take) begin
        valid <= output_load;
        res_valid <= output_load;
      end
      if (to_spare) begin
        write_pointer <= (write_pointer == POINTER_W'(SPARE - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (from_spare) begin
        read_pointer <= (read_pointer == POINTER_W'(SPARE - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (to_spare && !from_spare) begin
        count <= count + 1'b1;
      end
      if (from_spare && !to_spare) begin
        count <= count - 1'b1;
      end
    end
  end

endmodule
