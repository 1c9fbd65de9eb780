module ppe_tracker_pool
  import ppe_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                take,
  input  logic                row_mark,
  input  logic [4:0]          row_mark_index,
  input  logic                col_mark,
  input  logic [4:0]          col_mark_index,
  input  logic [ACCS-1:0]     rel_pulse,

  output logic                offer_valid,
  output logic [4:0]          offer_index,
  output logic                row_draining,
  output logic [31:0]         row_pending,
  output logic [31:0]         col_pending,
  output logic                all_released,
  output logic [5:0]          free_count
);

  logic [31:0]  free;
  logic [31:0]  taken;
  logic [31:0]  row_set;
  logic [31:0]  col_set;
  logic [3:0]   pointer;
  logic         keep_valid;
  logic [4:0]   keep_index;
  logic         next_valid;
  logic [4:0]   next_index;
  logic [15:0]  bank_draining;
  logic [5:0]   count;

  // pick a row accumulator, taking banks in turn from start and avoiding
  // banks that are draining while any other bank has a free entry
  function automatic logic [5:0] pick(input logic [31:0] free_vector, input logic [15:0] draining,
                                      input logic [3:0] start);
    logic [15:0] bank_free;
    logic [15:0] preferred;
    logic [15:0] candidates;
    logic        found;
    logic [3:0]  bank;
    logic [3:0]  probe;
    bank_free = free_vector[15:0] | free_vector[31:16];
    preferred = bank_free & ~draining;
    candidates = (|preferred) ? preferred : bank_free;
    found = 1'b0;
    bank = '0;
    for (int step = 15; step >= 0; step--) begin
      probe = start + 4'(step);
      if (candidates[probe]) begin
        found = 1'b1;
        bank = probe;
      end
    end
    return {found, !free_vector[{1'b0, bank}], bank};
  endfunction

  assign row_set = row_mark ? (32'd1 << row_mark_index) : '0;
  assign col_set = col_mark ? (32'd1 << col_mark_index) : '0;
  assign taken = take ? (32'd1 << offer_index) : '0;

  for (genvar bank = 0; bank < 16; bank++) begin : g_bank
    assign bank_draining[bank] = row_pending[bank] | row_pending[bank + 16] |
                                 col_pending[bank] | col_pending[bank + 16];
  end

  assign {keep_valid, keep_index} = pick(free, bank_draining, pointer);
  assign {next_valid, next_index} = pick(free & ~taken, bank_draining, offer_index[3:0] + 4'd1);

  // free and pending state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free <= '1;
      row_pending <= '0;
      col_pending <= '0;
      pointer <= '0;
      offer_valid <= 1'b0;
      offer_index <= '0;
    end else begin
      free <= (free & ~taken & ~row_set) | (rel_pulse[31:0] & row_pending);
      row_pending <= (row_pending & ~rel_pulse[31:0]) | row_set;
      col_pending <= (col_pending & ~rel_pulse[63:32]) | col_set;
      if (take) begin
        pointer <= offer_index[3:0] + 4'd1;
        offer_valid <= next_valid;
        offer_index <= next_index;
      end else begin
        offer_valid <= keep_valid;
        offer_index <= keep_index;
      end
    end
  end

  assign row_draining = |row_pending;
  assign all_released = !(|row_pending) && !(|col_pending);

  // free count for the register map
  always_comb begin
    count = '0;
    for (int index = 0; index < 32; index++) begin
      count = count + 6'(free[index]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= 6'd32;
    end else begin
      free_count <= count;
    end
  end

endmodule
