module ppe_tracker_lookup
  import ppe_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // mode
  input  logic                taking,
  input  logic                mode_write,
  input  logic                mode_rebuild,
  input  logic                flushing,
  input  logic                column_pass,
  input  logic                init,
  input  logic                init_write,
  input  logic                rebuild_open,
  input  logic                abort,

  // ingest register
  input  logic                head_valid,
  input  logic [DATA_W-1:0]   head_data,
  input  logic [ROW_W-1:0]    head_row,
  input  logic [COL_W-1:0]    head_col,
  input  logic [BEAT_W-1:0]   head_beat,
  input  logic [1:0]          head_kind,
  input  logic                head_error,
  output logic                head_take,

  // chunk states
  output logic                look_request,
  output logic [7:0]          look_address,
  input  logic                look_grant,
  input  logic [31:0]         look_word,
  input  logic                queue_room,
  output logic                room_wanted,
  output logic                nibble_write,
  output logic [7:0]          nibble_address,
  output logic [2:0]          nibble_index,
  output logic [3:0]          nibble_value,

  // accumulators
  input  logic                offer_valid,
  input  logic [4:0]          offer_index,
  input  logic                offer_coming,
  input  logic [31:0]         col_pending,
  input  logic                row_left,
  input  logic [ROW_W-1:0]    row_left_row,
  output logic                pool_take,
  output logic                row_mark,
  output logic [4:0]          row_mark_index,
  output logic                col_mark,
  output logic [4:0]          col_mark_index,

  // staging
  input  logic                stage_stall,
  input  logic                info_free,
  input  logic [3:0]          info_free_index,
  output logic                beat_valid,
  output logic [DATA_W-1:0]   beat_data,
  output logic [BEAT_W-1:0]   beat_number,
  output logic [18:0]         beat_info,
  output logic [1:0]          beat_row_op,
  output logic [1:0]          beat_col_op,
  output logic [3:0]          beat_index,
  output logic                beat_final,
  output logic                beat_alloc,

  // rebuild sequencing
  input  logic                start,
  input  logic [ROW_W-1:0]    start_row,
  input  logic [COL_W-1:0]    start_col,
  input  logic [4:0]          start_index,
  input  logic [5:0]          start_other,
  input  logic                parity_request,
  input  logic                count_mark,
  input  logic [ROW_W-1:0]    count_mark_row,
  input  logic [COL_W-1:0]    count_mark_col,
  input  logic                row_parity_mark,
  input  logic                col_parity_mark,
  input  logic [ROW_W-1:0]    parity_mark_row,
  input  logic [COL_W-1:0]    parity_mark_col,
  output logic [ROWS-1:0]     row_candidate,
  output logic [COLS-1:0]     col_candidate,
  output logic [ROWS-1:0]     row_active,
  output logic [COLS-1:0]     col_active,
  output logic                survivor_retired,
  output logic                rebuilt,
  output logic                new_erasure,
  output logic [11:0]         erasures,
  output logic                group_done,

  // faults
  output logic [9:0]          fault_event,
  output logic                dropped
);

  localparam logic [1:0] OP_NONE = 2'd3;
  localparam logic [1:0] STATE_WRITTEN = 2'd1;
  localparam logic [3:0] NIBBLE_WRITTEN = 4'd1;
  localparam logic [3:0] NIBBLE_ERASED = 4'd2;
  localparam logic [3:0] NIBBLE_REBUILT = 4'd3;
  localparam int TABLE = 8;

  // open chunks
  logic [TABLE-1:0]   table_valid;
  logic [1:0]         table_kind [TABLE];
  logic [ROW_W-1:0]   table_row [TABLE];
  logic [COL_W-1:0]   table_col [TABLE];
  logic [BEAT_W-1:0]  table_expected [TABLE];
  logic [TABLE-1:0]   table_tracked;
  logic [3:0]         table_index [TABLE];
  logic [TABLE-1:0]   table_failed;

  // rows, columns and rebuilds
  logic [4:0]         row_tag [ROWS];
  logic [5:0]         row_count [ROWS];
  logic [6:0]         col_count [COLS];
  logic [ROWS-1:0]    row_parity_bad;
  logic [COLS-1:0]    col_parity_bad;
  logic [ROWS-1:0]    row_parity_wanted;
  logic [COLS-1:0]    col_parity_wanted;
  logic [6:0]         arrived [32];
  logic [5:0]         other [32];
  logic [6:0]         rows_left;

  // row parities not yet out of the engine: drained in any group, and drained before this group
  logic [ROWS-1:0]    row_leaving;
  logic [ROWS-1:0]    row_held;
  logic [ROWS-1:0]    row_gone;

  // count change applied one cycle late
  logic               change_valid;
  logic               change_up;
  logic               change_erasure;
  logic [ROW_W-1:0]   change_row;
  logic [COL_W-1:0]   change_col;

  // lookup register
  logic               b_valid;
  logic [DATA_W-1:0]  b_data;
  logic [ROW_W-1:0]   b_row;
  logic [COL_W-1:0]   b_col;
  logic [BEAT_W-1:0]  b_beat;
  logic [1:0]         b_kind;
  logic               b_error;
  logic [TABLE-1:0]   b_match;
  logic               b_tag_valid;
  logic [4:0]         b_tag_index;
  logic               b_rebuild_active;
  logic [31:0]        b_rebuild_select;
  logic [ROWS-1:0]    b_row_select;
  logic [COLS-1:0]    b_col_select;
  logic               b_fresh;
  logic [3:0]         b_nibble_saved;
  logic               b_clock;

  // ingest register side
  logic [ROW_W-1:0]   key_row;
  logic [COL_W-1:0]   key_col;
  logic               needs_word;
  logic [TABLE-1:0]   match_raw;
  logic [TABLE-1:0]   match;
  logic               same_key;
  logic               tag_valid;
  logic [4:0]         tag_index;
  logic               column_live;
  logic               rebuild_active;
  logic [4:0]         rebuild_index;

  // decision
  logic               b_stall;
  logic               b_fire;
  logic               hit;
  logic [BEAT_W-1:0]  entry_expected;
  logic               entry_tracked;
  logic [3:0]         entry_index;
  logic               entry_failed;
  logic               beat_first;
  logic               beat_last;
  logic               kind_host;
  logic               kind_chunk;
  logic               kind_ok;
  logic               in_sequence;
  logic               opening;
  logic [3:0]         nibble;
  logic [5:0]         row_raw;
  logic [6:0]         col_raw;
  logic               row_forward;
  logic               col_forward;
  logic               row_zero;
  logic               row_one;
  logic               col_one;
  logic               table_full;
  logic [2:0]         table_free;
  logic               requested;
  logic               open_host;
  logic               open_survivor;
  logic               host_blocked;
  logic               drop_kind;
  logic               drop_sequence;
  logic               drop_row_complete;
  logic               drop_duplicate;
  logic               drop_not_requested;
  logic               drop_too_many;
  logic               drop_pool_empty;
  logic               accept;
  logic               lost;

  logic               write_accept;
  logic [4:0]         write_pool;
  logic               write_alloc;
  logic               write_row_drain;
  logic               write_col_drain;
  logic               write_complete;

  logic               survivor_accept;
  logic               survivor_active;
  logic               survivor_error;
  logic               survivor_mark;
  logic               survivor_abandon;
  logic [6:0]         arrived_now;
  logic [6:0]         arrived_next;
  logic [5:0]         other_now;
  logic               survivor_last;
  logic               survivor_update;
  logic               survivor_done;
  logic               survivor_count;
  logic               survivor_skip;
  logic               survivor_slot;
  logic [1:0]         survivor_op;
  logic [ROW_W-1:0]   target_row;
  logic [COL_W-1:0]   target_col;
  logic               ends_rebuild;

  logic               table_alloc;
  logic               table_release;
  logic               tag_write;
  logic               stall_pool;
  logic               stall_row;
  logic               stall_col;
  logic               stall_info;
  logic               stall_queue;

  // ingest register lookups
  assign key_row = head_kind == KIND_COL_PARITY ? '0 : head_row;
  assign key_col = head_kind == KIND_ROW_PARITY ? '0 : head_col;
  assign needs_word = head_beat == '0 && !head_kind[1];
  assign look_request = head_valid && taking && needs_word;
  assign look_address = {head_row, head_col[4:3]};
  assign head_take = head_valid && taking && (!b_valid || b_fire) && (!needs_word || look_grant);

  always_comb begin
    for (int entry = 0; entry < TABLE; entry++) begin
      match_raw[entry] = table_valid[entry] && table_kind[entry] == head_kind &&
                         table_row[entry] == key_row && table_col[entry] == key_col;
    end
  end

  // the chunk in the lookup register may open or close this cycle
  assign same_key = b_fire && b_kind == head_kind && b_row == key_row && b_col == key_col;

  always_comb begin
    match = match_raw;
    if (same_key && table_alloc) begin
      match = TABLE'(1) << table_free;
    end else if (same_key && table_release) begin
      match = '0;
    end
  end

  always_comb begin
    tag_valid = row_active[key_row];
    tag_index = row_tag[key_row];
    if (b_fire && tag_write && b_row == key_row) begin
      tag_valid = write_alloc;
      tag_index = offer_index;
    end
    column_live = col_active[key_col];
    if (b_fire && column_pass && ends_rebuild && b_col == key_col) begin
      column_live = 1'b0;
    end
  end

  always_comb begin
    if (column_pass) begin
      rebuild_active = head_kind != KIND_ROW_PARITY && column_live;
      rebuild_index = key_col;
    end else begin
      rebuild_active = head_kind != KIND_COL_PARITY && tag_valid;
      rebuild_index = tag_index;
    end
  end

  // lookup register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_fresh <= 1'b0;
    end else begin
      b_fresh <= head_take && needs_word;
      if (head_take) begin
        b_valid <= 1'b1;
      end else if (b_fire) begin
        b_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    b_nibble_saved <= nibble;
  end

  ppe_clock_gate u_register_gate (
    .clk         (clk),
    .enable      (head_take),
    .test_enable (scan_en),
    .gclk        (b_clock)
  );

  always_ff @(posedge b_clock) begin
    b_data <= head_data;
    b_row <= key_row;
    b_col <= key_col;
    b_beat <= head_beat;
    b_kind <= head_kind;
    b_error <= head_error;
    b_match <= match;
    b_tag_valid <= tag_valid;
    b_tag_index <= tag_index;
    b_rebuild_active <= rebuild_active;
    b_rebuild_select <= 32'd1 << rebuild_index;
    b_row_select <= 64'd1 << key_row;
    b_col_select <= 32'd1 << key_col;
  end

  // open chunk entry of this beat
  always_comb begin
    entry_expected = '0;
    entry_tracked = 1'b0;
    entry_index = '0;
    entry_failed = 1'b0;
    for (int entry = 0; entry < TABLE; entry++) begin
      if (b_match[entry]) begin
        entry_expected = entry_expected | table_expected[entry];
        entry_tracked = entry_tracked | table_tracked[entry];
        entry_index = entry_index | table_index[entry];
        entry_failed = entry_failed | table_failed[entry];
      end
    end
  end

  always_comb begin
    table_free = '0;
    for (int entry = TABLE - 1; entry >= 0; entry--) begin
      if (!table_valid[entry]) begin
        table_free = 3'(entry);
      end
    end
  end

  assign table_full = &table_valid;
  assign hit = |b_match;
  assign beat_first = b_beat == '0;
  assign beat_last = &b_beat;
  assign kind_host = b_kind == KIND_HOST;
  assign kind_chunk = b_kind == KIND_SURVIVOR;
  assign kind_ok = kind_host ? mode_write : (mode_rebuild || flushing);
  assign in_sequence = hit ? entry_expected == b_beat : beat_first;
  assign opening = !hit && beat_first;

  // chunk state word read for beat 0, kept while the beat waits
  assign nibble = b_fresh ? look_word[b_col[2:0]*4 +: 4] : b_nibble_saved;

  // counts with the change still in flight
  always_comb begin
    row_raw = '0;
    col_raw = '0;
    for (int row = 0; row < ROWS; row++) begin
      row_raw = row_raw | (b_row_select[row] ? row_count[row] : '0);
    end
    for (int col = 0; col < COLS; col++) begin
      col_raw = col_raw | (b_col_select[col] ? col_count[col] : '0);
    end
  end

  assign row_forward = change_valid && !change_up && change_row == b_row;
  assign col_forward = change_valid && !change_up && change_col == b_col;
  assign row_zero = row_forward ? row_raw == 6'd1 : row_raw == 6'd0;
  assign row_one = row_forward ? row_raw == 6'd2 : row_raw == 6'd1;
  assign col_one = col_forward ? col_raw == 7'd2 : col_raw == 7'd1;

  always_comb begin
    if (kind_chunk) begin
      requested = nibble[2];
    end else if (b_kind == KIND_ROW_PARITY) begin
      requested = |(row_parity_wanted & b_row_select);
    end else begin
      requested = |(col_parity_wanted & b_col_select);
    end
  end

  // drop reasons in priority order
  assign open_host = kind_ok && opening && kind_host;
  assign open_survivor = kind_ok && opening && !kind_host;
  assign host_blocked = row_zero || nibble[1:0] == STATE_WRITTEN;
  assign drop_kind = !kind_ok;
  assign drop_sequence = kind_ok && !in_sequence;
  assign drop_row_complete = open_host && row_zero;
  assign drop_duplicate = open_host && !row_zero && nibble[1:0] == STATE_WRITTEN;
  assign drop_not_requested = open_survivor && !requested;
  assign drop_too_many = table_full && ((open_host && !host_blocked) || (open_survivor && requested));
  assign drop_pool_empty = open_host && !host_blocked && !table_full && !b_tag_valid && !offer_valid &&
                           !offer_coming;
  assign accept = !(drop_kind || drop_sequence || drop_row_complete || drop_duplicate ||
                    drop_not_requested || drop_too_many || drop_pool_empty);
  assign lost = open_survivor && requested && table_full;

  // host writes
  assign write_accept = accept && kind_host;
  assign write_pool = b_tag_valid ? b_tag_index : offer_index;
  assign write_alloc = write_accept && opening && !b_tag_valid;
  assign write_complete = write_accept && beat_last;
  assign write_row_drain = write_complete && row_one;
  assign write_col_drain = write_complete && col_one;

  // survivors
  always_comb begin
    arrived_now = '0;
    other_now = '0;
    for (int index = 0; index < 32; index++) begin
      arrived_now = arrived_now | (b_rebuild_select[index] ? arrived[index] : '0);
      other_now = other_now | (b_rebuild_select[index] ? other[index] : '0);
    end
  end

  assign survivor_accept = accept && !kind_host;
  assign survivor_active = b_rebuild_active && !flushing;
  assign survivor_error = (survivor_accept && b_error && (opening || !entry_failed)) || lost;
  assign survivor_mark = survivor_error && !flushing;
  assign survivor_abandon = survivor_mark && survivor_active;
  assign arrived_next = arrived_now + 7'd1;
  assign survivor_last = column_pass ? arrived_now == 7'd63 : arrived_now == 7'd31;
  assign survivor_update = survivor_accept && survivor_active && !survivor_error;
  assign survivor_done = survivor_update && beat_last && survivor_last;
  assign survivor_count = survivor_update && beat_last && !survivor_last;
  assign survivor_skip = survivor_accept && !survivor_active && hit && entry_tracked && !flushing;
  assign survivor_slot = survivor_update || survivor_abandon;
  assign survivor_op = survivor_abandon ? OP_CLEAR : (survivor_done ? OP_DRAIN : OP_UPDATE);
  assign target_row = column_pass ? other_now : b_row;
  assign target_col = column_pass ? b_col : other_now[4:0];
  assign ends_rebuild = survivor_done || survivor_abandon;

  // stalls, kept to early signals
  assign stall_pool = mode_write && kind_host && beat_first && !b_tag_valid && !offer_valid && offer_coming;
  assign stall_row = mode_write && kind_host && beat_first && !b_tag_valid && |(row_held & b_row_select);
  assign stall_col = mode_write && kind_host && |(col_pending & b_col_select);
  assign stall_info = beat_first && !info_free;
  assign room_wanted = b_valid && (kind_host ? beat_last : (beat_first || beat_last || b_error));
  assign stall_queue = !queue_room && room_wanted;
  assign b_stall = !taking || stage_stall || stall_pool || stall_row || stall_col || stall_info || stall_queue;
  assign b_fire = b_valid && !b_stall;

  // beat to the staging buffer
  always_comb begin
    beat_valid = b_fire && (write_accept || survivor_slot || survivor_skip);
    beat_data = b_data;
    beat_number = b_beat;
    if (kind_host) begin
      beat_row_op = write_row_drain ? OP_DRAIN : OP_UPDATE;
      beat_col_op = write_col_drain ? OP_DRAIN : OP_UPDATE;
      beat_final = beat_last;
      beat_info = {1'b0, 1'b1, 1'b1, write_pool, b_row, b_col};
    end else begin
      beat_row_op = survivor_slot && !column_pass ? survivor_op : OP_NONE;
      beat_col_op = survivor_slot && column_pass ? survivor_op : OP_NONE;
      beat_final = beat_last || survivor_abandon || survivor_skip;
      beat_info = {1'b1, !column_pass, column_pass, b_tag_index, target_row, target_col};
    end
    beat_alloc = opening || lost;
    beat_index = beat_alloc ? info_free_index : entry_index;
  end

  // open chunk table
  assign table_alloc = accept && opening;
  assign table_release = accept && hit && beat_last;

  always_ff @(posedge clk) begin
    if (!rst_n || init) begin
      table_valid <= '0;
    end else if (b_fire) begin
      if (table_alloc) begin
        table_valid[table_free] <= 1'b1;
      end
      for (int entry = 0; entry < TABLE; entry++) begin
        if (table_release && b_match[entry]) begin
          table_valid[entry] <= 1'b0;
        end
      end
    end
  end

  for (genvar entry = 0; entry < TABLE; entry++) begin : g_table
    logic              key_clock;
    logic [1:0]        kind;
    logic [ROW_W-1:0]  row;
    logic [COL_W-1:0]  col;
    logic [3:0]        index;

    ppe_clock_gate u_key_gate (
      .clk         (clk),
      .enable      (b_fire && table_alloc && table_free == 3'(entry)),
      .test_enable (scan_en),
      .gclk        (key_clock)
    );

    always_ff @(posedge key_clock) begin
      kind <= b_kind;
      row <= b_row;
      col <= b_col;
      index <= beat_index;
    end

    assign table_kind[entry] = kind;
    assign table_row[entry] = row;
    assign table_col[entry] = col;
    assign table_index[entry] = index;
  end

  always_ff @(posedge clk) begin
    if (b_fire && table_alloc) begin
      table_expected[table_free] <= 5'd1;
      table_tracked[table_free] <= beat_valid && !beat_final;
      table_failed[table_free] <= b_error;
    end
    for (int entry = 0; entry < TABLE; entry++) begin
      if (b_fire && accept && b_match[entry]) begin
        table_expected[entry] <= b_beat + 5'd1;
        table_tracked[entry] <= table_tracked[entry] && !(beat_valid && beat_final);
        table_failed[entry] <= table_failed[entry] || b_error;
      end
    end
  end

  // chunk state writes, one a beat
  always_comb begin
    nibble_write = b_fire && (write_complete || survivor_done ||
                              (kind_chunk && (survivor_mark || (survivor_accept && opening) || lost)));
    if (survivor_done) begin
      nibble_address = {target_row, target_col[4:3]};
      nibble_index = target_col[2:0];
      nibble_value = NIBBLE_REBUILT;
    end else begin
      nibble_address = {b_row, b_col[4:3]};
      nibble_index = b_col[2:0];
      if (kind_host) begin
        nibble_value = NIBBLE_WRITTEN;
      end else if (survivor_mark) begin
        nibble_value = NIBBLE_ERASED;
      end else begin
        nibble_value = {nibble[3], 1'b0, nibble[1:0]};
      end
    end
  end

  // accumulator state
  assign tag_write = write_alloc || write_row_drain || (!column_pass && ends_rebuild);
  assign pool_take = b_fire && write_alloc;
  assign row_mark = b_fire && (write_row_drain || (!column_pass && ends_rebuild));
  assign row_mark_index = kind_host ? write_pool : b_tag_index;
  assign col_mark = b_fire && (write_col_drain || (column_pass && ends_rebuild));
  assign col_mark_index = b_col;

  always_ff @(posedge clk) begin
    if (!rst_n || init || abort) begin
      row_active <= '0;
      col_active <= '0;
    end else begin
      if (start && !column_pass) begin
        row_active[start_row] <= 1'b1;
      end
      if (start && column_pass) begin
        col_active[start_col] <= 1'b1;
      end
      if (b_fire && tag_write) begin
        row_active[b_row] <= write_alloc;
      end
      if (b_fire && column_pass && ends_rebuild) begin
        col_active[b_col] <= 1'b0;
      end
    end
  end

  for (genvar row = 0; row < ROWS; row++) begin : g_row_tag
    logic        tag_clock;
    logic [4:0]  tag;

    ppe_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      ((start && !column_pass && start_row == 6'(row)) || (b_fire && write_alloc && b_row_select[row])),
      .test_enable (scan_en),
      .gclk        (tag_clock)
    );

    always_ff @(posedge tag_clock) begin
      tag <= start ? start_index : offer_index;
    end

    assign row_tag[row] = tag;
  end

  for (genvar index = 0; index < 32; index++) begin : g_other
    logic        other_clock;
    logic [5:0]  value;

    ppe_clock_gate u_other_gate (
      .clk         (clk),
      .enable      (start && start_index == 5'(index)),
      .test_enable (scan_en),
      .gclk        (other_clock)
    );

    always_ff @(posedge other_clock) begin
      value <= start_other;
    end

    assign other[index] = value;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      arrived[start_index] <= '0;
    end
    for (int index = 0; index < 32; index++) begin
      if (b_fire && survivor_count && b_rebuild_select[index]) begin
        arrived[index] <= arrived_next;
      end
    end
  end

  // parity flags
  always_ff @(posedge clk) begin
    if (!rst_n || init) begin
      row_parity_bad <= '0;
      col_parity_bad <= '0;
      row_parity_wanted <= '0;
      col_parity_wanted <= '0;
    end else begin
      if (parity_request && !column_pass) begin
        row_parity_wanted[start_row] <= 1'b1;
      end
      if (parity_request && column_pass) begin
        col_parity_wanted[start_col] <= 1'b1;
      end
      if (b_fire && b_kind == KIND_ROW_PARITY && ((survivor_accept && opening) || lost)) begin
        row_parity_wanted[b_row] <= 1'b0;
      end
      if (b_fire && b_kind == KIND_COL_PARITY && ((survivor_accept && opening) || lost)) begin
        col_parity_wanted[b_col] <= 1'b0;
      end
      if ((b_fire && survivor_mark && b_kind == KIND_ROW_PARITY)) begin
        row_parity_bad[b_row] <= 1'b1;
      end
      if (row_parity_mark) begin
        row_parity_bad[parity_mark_row] <= 1'b1;
      end
      if ((b_fire && survivor_mark && b_kind == KIND_COL_PARITY)) begin
        col_parity_bad[b_col] <= 1'b1;
      end
      if (col_parity_mark) begin
        col_parity_bad[parity_mark_col] <= 1'b1;
      end
    end
  end

  // row and column counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      change_valid <= 1'b0;
    end else begin
      change_valid <= 1'b0;
      if (b_fire && write_complete) begin
        change_valid <= 1'b1;
        change_up <= 1'b0;
        change_erasure <= 1'b0;
        change_row <= b_row;
        change_col <= b_col;
      end else if (b_fire && survivor_mark && kind_chunk) begin
        change_valid <= 1'b1;
        change_up <= 1'b1;
        change_erasure <= 1'b1;
        change_row <= b_row;
        change_col <= b_col;
      end else if (b_fire && survivor_done) begin
        change_valid <= 1'b1;
        change_up <= 1'b0;
        change_erasure <= 1'b1;
        change_row <= target_row;
        change_col <= target_col;
      end else if (count_mark) begin
        change_valid <= 1'b1;
        change_up <= 1'b1;
        change_erasure <= 1'b1;
        change_row <= count_mark_row;
        change_col <= count_mark_col;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || init) begin
      for (int row = 0; row < ROWS; row++) begin
        row_count[row] <= init_write ? 6'd32 : 6'd0;
      end
      for (int col = 0; col < COLS; col++) begin
        col_count[col] <= init_write ? 7'd64 : 7'd0;
      end
    end else if (change_valid) begin
      row_count[change_row] <= change_up ? row_count[change_row] + 6'd1 : row_count[change_row] - 6'd1;
      col_count[change_col] <= change_up ? col_count[change_col] + 7'd1 : col_count[change_col] - 7'd1;
    end
  end

  // erasures outlive the rebuild, so OPEN_WRITE and the end of an ABORT leave them
  always_ff @(posedge clk) begin
    if (!rst_n || rebuild_open) begin
      erasures <= '0;
    end else if (change_valid && change_erasure) begin
      erasures <= change_up ? erasures + 12'd1 : erasures - 12'd1;
    end
  end

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      row_candidate[row] = row_count[row] == 6'd1 && !row_parity_bad[row];
    end
    for (int col = 0; col < COLS; col++) begin
      col_candidate[col] = col_count[col] == 7'd1 && !col_parity_bad[col];
    end
  end

  // A row may open in a new group only once its previous parity has left the engine, because the
  // row can take an accumulator in another slice and the two parities would share one tag.
  assign row_gone = row_left ? ROWS'(1) << row_left_row : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_leaving <= '0;
      row_held <= '0;
    end else begin
      row_leaving <= (row_leaving & ~row_gone) | (b_fire && write_row_drain ? b_row_select : '0);
      row_held <= (init && init_write ? row_leaving : row_held) & ~row_gone;
    end
  end

  // group end
  always_ff @(posedge clk) begin
    if (!rst_n || init) begin
      rows_left <= 7'd64;
      group_done <= 1'b0;
    end else begin
      group_done <= 1'b0;
      if (b_fire && write_row_drain) begin
        rows_left <= rows_left - 7'd1;
        group_done <= rows_left == 7'd1;
      end
    end
  end

  // events for the sequencer, a cycle late
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      survivor_retired <= 1'b0;
      rebuilt <= 1'b0;
      new_erasure <= 1'b0;
    end else begin
      survivor_retired <= b_fire && ((survivor_accept && beat_last) || lost);
      rebuilt <= b_fire && survivor_done;
      new_erasure <= b_fire && survivor_mark && kind_chunk;
    end
  end

  always_comb begin
    fault_event = '0;
    fault_event[0] = b_fire && drop_sequence;
    fault_event[1] = b_fire && drop_kind;
    fault_event[2] = b_fire && drop_duplicate;
    fault_event[3] = b_fire && drop_row_complete;
    fault_event[4] = b_fire && drop_pool_empty;
    fault_event[6] = b_fire && drop_too_many;
    fault_event[7] = b_fire && survivor_accept && b_error && (opening || !entry_failed);
    fault_event[8] = b_fire && drop_not_requested;
  end

  assign dropped = b_fire && !accept;

endmodule
