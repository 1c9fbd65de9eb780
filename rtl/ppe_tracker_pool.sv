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
  output logic                offer_coming,
  output logic [31:0]         row_pending,
  output logic [31:0]         col_pending,
  output logic                all_released,
  output logic [5:0]          free_count
);

  logic [31:0]  free;
  logic [31:0]  free_next;
  logic         free_any;
  logic [31:0]  taken;
  logic [31:0]  row_set;
  logic [31:0]  col_set;
  logic [3:0]   pointer;
  logic         next_valid;
  logic [4:0]   next_index;
  logic         after_valid;
  logic [4:0]   after_index;
  logic [15:0]  bank_draining;
  logic [4:0]   free_low;
  logic [4:0]   free_high;
  logic         row_mark_late;
  logic         col_mark_late;
  logic [4:0]   row_mark_index_late;
  logic [4:0]   col_mark_index_late;

  function automatic logic [4:0] first_bank(input logic [15:0] banks);
    logic [4:0] result;
    result = '0;
    for (int bank = 15; bank >= 0; bank--) begin
      if (banks[bank]) begin
        result = {1'b1, 4'(bank)};
      end
    end
    return result;
  endfunction

  // pick a row accumulator, taking banks in turn from the pointer and avoiding
  // banks that are draining while any other bank has a free entry
  function automatic logic [5:0] pick(input logic [31:0] free_vector, input logic [15:0] draining,
                                      input logic [15:0] from_pointer);
    logic [15:0] bank_free;
    logic [15:0] preferred;
    logic [15:0] candidates;
    logic [4:0]  upper;
    logic [4:0]  lower;
    logic [3:0]  bank;
    bank_free = free_vector[15:0] | free_vector[31:16];
    preferred = bank_free & ~draining;
    candidates = (|preferred) ? preferred : bank_free;
    upper = first_bank(candidates & from_pointer);
    lower = first_bank(candidates);
    bank = upper[4] ? upper[3:0] : lower[3:0];
    return {lower[4], !free_vector[{1'b0, bank}], bank};
  endfunction

  function automatic logic [15:0] at_or_after(input logic [3:0] start);
    logic [15:0] mask;
    for (int bank = 0; bank < 16; bank++) begin
      mask[bank] = 4'(bank) >= start;
    end
    return mask;
  endfunction

  // marks take effect a cycle late, so the draining flag also covers the mark in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_mark_late <= 1'b0;
      col_mark_late <= 1'b0;
    end else begin
      row_mark_late <= row_mark;
      col_mark_late <= col_mark;
    end
    row_mark_index_late <= row_mark_index;
    col_mark_index_late <= col_mark_index;
  end

  assign row_set = row_mark_late ? (32'd1 << row_mark_index_late) : '0;
  assign col_set = col_mark_late ? (32'd1 << col_mark_index_late) : '0;
  assign taken = 32'd1 << offer_index;

  // the preference for banks without a drain may lag a cycle
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 16; bank++) begin
      bank_draining[bank] <= row_pending[bank] | row_pending[bank + 16] |
                             col_pending[bank] | col_pending[bank + 16];
    end
  end

  // the pick that follows a take is made beside the current one, so rows can open on
  // consecutive beats
  assign {next_valid, next_index} = pick(free, bank_draining, at_or_after(pointer));
  assign {after_valid, after_index} = pick(free & ~taken, bank_draining, at_or_after(offer_index[3:0] + 4'd1));

  // free and pending state
  assign free_next = (free & ~(take ? taken : '0) & ~row_set) | (rel_pulse[31:0] & row_pending);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free <= '1;
      free_any <= 1'b1;
      row_pending <= '0;
      col_pending <= '0;
      pointer <= '0;
      offer_valid <= 1'b0;
      offer_index <= '0;
    end else begin
      free <= free_next;
      free_any <= |free_next;
      row_pending <= (row_pending & ~rel_pulse[31:0]) | row_set;
      col_pending <= (col_pending & ~rel_pulse[63:32]) | col_set;
      if (take) begin
        pointer <= offer_index[3:0] + 4'd1;
        offer_valid <= after_valid;
        offer_index <= after_index;
      end else begin
        offer_valid <= next_valid;
        offer_index <= next_index;
      end
    end
  end

  // the offer follows the free vector a cycle late, so a released entry not yet
  // offered counts as coming along with a pending drain or a mark in flight
  assign offer_coming = free_any || |row_pending || row_mark_late;
  assign all_released = !(|row_pending) && !(|col_pending) && !row_mark_late && !col_mark_late;

  // free count for the register map, in two steps
  always_ff @(posedge clk) begin
    logic [4:0] low;
    logic [4:0] high;
    low = '0;
    high = '0;
    for (int index = 0; index < 16; index++) begin
      low = low + 5'(free[index]);
      high = high + 5'(free[index + 16]);
    end
    free_low <= low;
    free_high <= high;
    free_count <= 6'(free_low) + 6'(free_high);
  end

endmodule
