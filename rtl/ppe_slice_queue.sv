module ppe_slice_queue
  import ppe_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   open,

  input  logic                   push_valid,
  output logic                   push_ready,
  input  logic [DATA_W-1:0]      push_data,
  input  logic [BEAT_W-1:0]      push_beat,
  input  logic [1:0]             push_op,
  input  logic [LOCAL_ACC_W-1:0] push_acc,
  input  logic [TAG_W-1:0]       push_tag,

  output logic                   head_valid,
  output logic [DATA_W-1:0]      head_data,
  output logic [BEAT_W-1:0]      head_beat,
  output logic [1:0]             head_op,
  output logic [LOCAL_ACC_W-1:0] head_acc,
  output logic [TAG_W-1:0]       head_tag,
  input  logic                   pop
);

  localparam int DEPTH = PORT_QUEUE_DEPTH;
  localparam int POINTER_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [DATA_W-1:0]      entry_data [DEPTH];
  logic [BEAT_W-1:0]      entry_beat [DEPTH];
  logic [1:0]             entry_op [DEPTH];
  logic [LOCAL_ACC_W-1:0] entry_acc [DEPTH];
  logic [TAG_W-1:0]       entry_tag [DEPTH];
  logic [DEPTH-1:0]       entry_clock;

  logic [POINTER_W-1:0]   write_pointer;
  logic [POINTER_W-1:0]   read_pointer;
  logic [COUNT_W-1:0]     count;
  logic [COUNT_W-1:0]     count_next;
  logic                   ready;
  logic                   push;

  assign push = push_valid & ready;

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    ppe_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == POINTER_W'(i)),
      .test_enable (scan_en),
      .gclk        (entry_clock[i])
    );

    logic [DATA_W-1:0]      data;
    logic [BEAT_W-1:0]      beat;
    logic [1:0]             op;
    logic [LOCAL_ACC_W-1:0] acc;
    logic [TAG_W-1:0]       tag;

    always_ff @(posedge entry_clock[i]) begin
      data <= push_data;
      beat <= push_beat;
      op <= push_op;
      acc <= push_acc;
      tag <= push_tag;
    end

    assign entry_data[i] = data;
    assign entry_beat[i] = beat;
    assign entry_op[i] = op;
    assign entry_acc[i] = acc;
    assign entry_tag[i] = tag;
  end

  // head
  assign head_valid = count != '0;

  always_comb begin
    head_data = '0;
    head_beat = '0;
    head_op = '0;
    head_acc = '0;
    head_tag = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_pointer == POINTER_W'(i)) begin
        head_data = entry_data[i];
        head_beat = entry_beat[i];
        head_op = entry_op[i];
        head_acc = entry_acc[i];
        head_tag = entry_tag[i];
      end
    end
  end

  // pointers and count
  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 1'b1;
    end
    if (pop && !push) begin
      count_next = count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      ready <= 1'b0;
      push_ready <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_W'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_W'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count_next;
      ready <= open && count_next != COUNT_W'(DEPTH);

      // the port has its own flop because the top spends most of the cycle on the ready
      push_ready <= open && count_next != COUNT_W'(DEPTH);
    end
  end

endmodule
