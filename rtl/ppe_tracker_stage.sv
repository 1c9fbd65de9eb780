module ppe_tracker_stage
  import ppe_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // beats from the lookup
  input  logic                in_valid,
  input  logic [DATA_W-1:0]   in_data,
  input  logic [BEAT_W-1:0]   in_beat,
  input  logic [18:0]         in_info,
  input  logic [1:0]          in_row_op,
  input  logic [1:0]          in_col_op,
  input  logic [3:0]          in_index,
  input  logic                in_final,
  input  logic                in_alloc,
  output logic                stall,
  output logic                info_free,
  output logic [3:0]          info_free_index,
  output logic                empty,

  // accumulator clears after an abort
  input  logic                clear_start,
  output logic                clear_done,
  input  logic [31:0]         row_pending,
  input  logic [31:0]         col_pending,
  output logic                clear_mark,
  output logic [4:0]          clear_index,

  output logic                upd_valid,
  input  logic                upd_ready,
  output logic [DATA_W-1:0]   upd_data,
  output logic [BEAT_W-1:0]   upd_beat,
  output logic                upd_row_en,
  output logic [1:0]          upd_row_op,
  output logic [ACC_W-1:0]    upd_row_acc,
  output logic [TAG_W-1:0]    upd_row_tag,
  output logic                upd_col_en,
  output logic [1:0]          upd_col_op,
  output logic [ACC_W-1:0]    upd_col_acc,
  output logic [TAG_W-1:0]    upd_col_tag
);

  localparam logic [1:0] OP_NONE = 2'd3;
  localparam int SLOT_W = 1 + 2 + ACC_W + TAG_W;
  localparam int OUT_W = BEAT_W + 2 * SLOT_W;

  // chunk information table
  logic [15:0]        entry_valid;
  logic [18:0]        entry_info [16];
  logic [BEAT_W-1:0]  entry_beat [16];
  logic [1:0]         entry_row_op [16];
  logic [1:0]         entry_col_op [16];

  // buffer side information, data in the macros
  logic [3:0]         side_index [128];
  logic [127:0]       side_final;
  logic [7:0]         write_pointer;
  logic [7:0]         read_pointer;
  logic [7:0]         take_pointer;
  logic [7:0]         occupancy;
  logic [7:0]         occupancy_up;
  logic [7:0]         occupancy_down;
  logic [7:0]         unread;
  logic [1:0]         held;
  logic               buffer_empty;
  logic               read_issue;
  logic               buffer_write;

  // entries read ahead, resolved when their read is issued
  logic [7:0]         read_next;
  logic               side_bypass;
  logic [3:0]         read_index;
  logic               read_final;
  logic [18:0]        read_info;
  logic [1:0]         read_row_op;
  logic [1:0]         read_col_op;
  logic [BEAT_W-1:0]  read_beat;
  logic [3:0]         held_index [2];
  logic [1:0]         held_final;
  logic [1:0]         held_skip;
  logic [OUT_W-1:0]   held_fields [2];

  logic [DATA_W-1:0]  macro_rdata [2];
  logic               head;
  logic [DATA_W-1:0]  head_data;
  logic [3:0]         head_index;
  logic               head_final;
  logic               head_ready;
  logic               head_skip;
  logic               head_depart;

  logic               out_free;
  logic               bypass;
  logic               in_skip;
  logic               bypass_depart;
  logic               load_head;
  logic               load_bypass;
  logic               load_clear;
  logic               out_load;
  logic               data_load;
  logic [OUT_W-1:0]   out_fields;
  logic [OUT_W-1:0]   bypass_fields;
  logic [OUT_W-1:0]   clear_fields;
  logic               data_clock;
  logic               field_clock;

  logic               clearing;

  function automatic logic [SLOT_W-1:0] slot(input logic [1:0] op, input logic [ACC_W-1:0] acc,
                                             input logic [TAG_W-1:0] tag);
    if (op == OP_NONE) begin
      return '0;
    end
    return {1'b1, op, acc, tag};
  endfunction

  // info layout: rebuild, row slot used, column slot used, pool index, row, column
  function automatic logic [OUT_W-1:0] resolve(input logic [18:0] info, input logic [1:0] row_op,
                                               input logic [1:0] col_op, input logic [BEAT_W-1:0] beat);
    logic              rebuild;
    logic [4:0]        pool_index;
    logic [ROW_W-1:0]  row;
    logic [COL_W-1:0]  col;
    logic [TAG_W-1:0]  row_tag;
    logic [TAG_W-1:0]  col_tag;
    rebuild = info[18];
    pool_index = info[15:11];
    row = info[10:5];
    col = info[4:0];
    row_tag = rebuild ? {RESULT_REBUILT, row, col} : {RESULT_ROW_PARITY, row, 5'd0};
    col_tag = rebuild ? {RESULT_REBUILT, row, col} : {RESULT_COL_PARITY, 6'd0, col};
    return {beat, slot(row_op, {1'b0, pool_index}, row_tag), slot(col_op, {1'b1, col}, col_tag)};
  endfunction

  // buffer pointers and counts
  assign buffer_empty = occupancy == '0;
  assign occupancy_up = occupancy + 8'd1;
  assign occupancy_down = occupancy - 8'd1;
  assign read_issue = unread != '0 && held != 2'd2;
  assign stall = !buffer_empty && (occupancy == 8'd128 || (read_issue && read_pointer[0] == write_pointer[0]));

  // side information of the next entry to read is fetched a cycle ahead, and an
  // entry written in the same cycle comes straight from the input
  assign read_next = read_issue ? read_pointer + 8'd1 : read_pointer;
  assign side_bypass = buffer_write && write_pointer == read_next;

  always_ff @(posedge clk) begin
    read_index <= side_bypass ? in_index : side_index[read_next[6:0]];
    read_final <= side_bypass ? in_final : side_final[read_next[6:0]];
  end

  assign read_info = entry_info[read_index];
  assign read_row_op = read_final ? entry_row_op[read_index] : (read_info[17] ? OP_UPDATE : OP_NONE);
  assign read_col_op = read_final ? entry_col_op[read_index] : (read_info[16] ? OP_UPDATE : OP_NONE);

  // the other macro may still hold an earlier beat of the same chunk
  assign read_beat = entry_beat[read_index] +
                     BEAT_W'(held != '0 && held_index[!read_pointer[0]] == read_index);

  for (genvar bank = 0; bank < 2; bank++) begin : g_held
    logic              held_clock;
    logic [3:0]        index;
    logic              final_beat;
    logic              skip;
    logic [OUT_W-1:0]  fields;

    ppe_clock_gate u_held_gate (
      .clk         (clk),
      .enable      (read_issue && read_pointer[0] == bank[0]),
      .test_enable (scan_en),
      .gclk        (held_clock)
    );

    always_ff @(posedge held_clock) begin
      index <= read_index;
      final_beat <= read_final;
      skip <= read_row_op == OP_NONE && read_col_op == OP_NONE;
      fields <= resolve(read_info, read_row_op, read_col_op, read_beat);
    end

    assign held_index[bank] = index;
    assign held_final[bank] = final_beat;
    assign held_skip[bank] = skip;
    assign held_fields[bank] = fields;
  end

  // head of the buffer
  assign head = take_pointer[0];
  assign head_ready = held != '0;
  assign head_index = held_index[head];
  assign head_final = held_final[head];
  assign head_skip = held_skip[head];
  assign head_data = macro_rdata[head];

  // output register sources
  assign out_free = !upd_valid || upd_ready;
  assign in_skip = in_row_op == OP_NONE && in_col_op == OP_NONE;
  assign bypass = buffer_empty && (out_free || in_skip);
  assign bypass_depart = in_valid && bypass;
  assign buffer_write = in_valid && !bypass;
  assign head_depart = head_ready && (out_free || head_skip);
  assign load_head = head_depart && !head_skip;
  assign load_bypass = bypass_depart && !in_skip;
  assign load_clear = clearing && buffer_empty && !in_valid && out_free &&
                      !row_pending[clear_index] && !col_pending[clear_index];
  assign out_load = load_head || load_bypass || load_clear;
  assign data_load = load_head || load_bypass;
  assign bypass_fields = resolve(in_info, in_row_op, in_col_op, in_beat);
  assign clear_fields = {5'd0, 1'b1, OP_CLEAR, {1'b0, clear_index}, 13'd0,
                         1'b1, OP_CLEAR, {1'b1, clear_index}, 13'd0};
  assign out_fields = load_head ? held_fields[head] : (load_bypass ? bypass_fields : clear_fields);
  assign clear_mark = load_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_valid <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      take_pointer <= '0;
      occupancy <= '0;
      unread <= '0;
      held <= '0;
    end else begin
      if (buffer_write && !head_depart) begin
        occupancy <= occupancy_up;
      end else if (!buffer_write && head_depart) begin
        occupancy <= occupancy_down;
      end
      if (buffer_write && !read_issue) begin
        unread <= unread + 8'd1;
      end else if (!buffer_write && read_issue) begin
        unread <= unread - 8'd1;
      end
      if (read_issue && !head_depart) begin
        held <= held + 2'd1;
      end else if (!read_issue && head_depart) begin
        held <= held - 2'd1;
      end
      if (out_load) begin
        upd_valid <= 1'b1;
      end else if (upd_ready) begin
        upd_valid <= 1'b0;
      end
      if (buffer_write) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (read_issue) begin
        read_pointer <= read_pointer + 8'd1;
      end
      if (head_depart) begin
        take_pointer <= take_pointer + 8'd1;
      end
    end
  end

  ppe_clock_gate u_field_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gclk        (field_clock)
  );

  always_ff @(posedge field_clock) begin
    {upd_beat, upd_row_en, upd_row_op, upd_row_acc, upd_row_tag,
     upd_col_en, upd_col_op, upd_col_acc, upd_col_tag} <= out_fields;
  end

  ppe_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_load),
    .test_enable (scan_en),
    .gclk        (data_clock)
  );

  always_ff @(posedge data_clock) begin
    upd_data <= load_head ? head_data : in_data;
  end

  // staging macros, even entries in macro 0
  for (genvar bank = 0; bank < 2; bank++) begin : g_macro
    logic        macro_read;
    logic        macro_write;
    logic [5:0]  macro_address;

    assign macro_read = read_issue && read_pointer[0] == bank[0];
    assign macro_write = buffer_write && write_pointer[0] == bank[0];
    assign macro_address = macro_write ? write_pointer[6:1] : read_pointer[6:1];

    ppe_sram_64x256 u_sram (
      .clk   (clk),
      .ce    (macro_read || macro_write),
      .we    (macro_write),
      .addr  (macro_address),
      .wdata (in_data),
      .rdata (macro_rdata[bank])
    );
  end

  for (genvar entry = 0; entry < 128; entry++) begin : g_side
    logic        side_clock;
    logic [3:0]  index;
    logic        final_beat;

    ppe_clock_gate u_side_gate (
      .clk         (clk),
      .enable      (buffer_write && write_pointer[6:0] == 7'(entry)),
      .test_enable (scan_en),
      .gclk        (side_clock)
    );

    always_ff @(posedge side_clock) begin
      index <= in_index;
      final_beat <= in_final;
    end

    assign side_index[entry] = index;
    assign side_final[entry] = final_beat;
  end

  // chunk information entries
  always_comb begin
    info_free = 1'b0;
    info_free_index = '0;
    for (int entry = 15; entry >= 0; entry--) begin
      if (!entry_valid[entry]) begin
        info_free = 1'b1;
        info_free_index = 4'(entry);
      end
    end
  end

  // entries of chunks left open by an abort are dropped when its clear beats start, with
  // the buffer empty; an open at the end of a group must not drop them, as beats of the
  // old group can still wait in the buffer
  always_ff @(posedge clk) begin
    if (!rst_n || clear_start) begin
      entry_valid <= '0;
    end else begin
      for (int entry = 0; entry < 16; entry++) begin
        if (in_valid && in_alloc && in_index == 4'(entry)) begin
          entry_valid[entry] <= !(bypass_depart && in_final);
        end else if (bypass_depart && in_final && in_index == 4'(entry)) begin
          entry_valid[entry] <= 1'b0;
        end else if (head_depart && head_final && head_index == 4'(entry)) begin
          entry_valid[entry] <= 1'b0;
        end
      end
    end
  end

  for (genvar entry = 0; entry < 16; entry++) begin : g_entry
    logic        info_clock;

    ppe_clock_gate u_info_gate (
      .clk         (clk),
      .enable      (in_valid && in_alloc && in_index == 4'(entry)),
      .test_enable (scan_en),
      .gclk        (info_clock)
    );

    logic [18:0] info;

    always_ff @(posedge info_clock) begin
      info <= in_info;
    end

    assign entry_info[entry] = info;
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 16; entry++) begin
      if (in_valid && in_alloc && in_index == 4'(entry)) begin
        entry_beat[entry] <= bypass_depart ? 5'd1 : 5'd0;
      end else if ((bypass_depart && in_index == 4'(entry)) || (head_depart && head_index == 4'(entry))) begin
        entry_beat[entry] <= entry_beat[entry] + 5'd1;
      end
      if (buffer_write && in_final && in_index == 4'(entry)) begin
        entry_row_op[entry] <= in_row_op;
        entry_col_op[entry] <= in_col_op;
      end
    end
  end

  // clear beats for every accumulator pair
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b0;
      clear_index <= '0;
      clear_done <= 1'b0;
    end else begin
      clear_done <= 1'b0;
      if (clear_start) begin
        clearing <= 1'b1;
        clear_index <= '0;
      end else if (load_clear) begin
        clear_index <= clear_index + 5'd1;
        if (clear_index == 5'd31) begin
          clearing <= 1'b0;
          clear_done <= 1'b1;
        end
      end
    end
  end

  assign empty = buffer_empty && !upd_valid && !clearing;

endmodule
