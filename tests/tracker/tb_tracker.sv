`timescale 1ns / 1ps

module tb_tracker;
  import ppe_pkg::*;
  import tracker_tb_pkg::*;

  localparam logic [5:0] CTRL = 6'h00;
  localparam logic [5:0] STATUS = 6'h01;
  localparam logic [5:0] FAULT = 6'h02;
  localparam logic [5:0] FAULT_COUNT = 6'h03;
  localparam logic [5:0] POOL_FREE = 6'h04;
  localparam logic [5:0] ERASURES = 6'h05;
  localparam logic [5:0] MARK_CHUNK = 6'h06;
  localparam logic [5:0] MARK_ROW_PARITY = 6'h07;
  localparam logic [5:0] MARK_COL_PARITY = 6'h08;
  localparam logic [5:0] STALL_COUNT = 6'h09;

  logic                clk = 1'b0;
  logic                reg_clk = 1'b0;
  logic                rst_n = 1'b0;
  logic                reg_rst_n = 1'b0;
  logic                scan_en = 1'b0;
  logic [4:0]          scan_out;

  logic                ingest_valid;
  logic                ingest_ready;
  logic [DATA_W-1:0]   ingest_data;
  logic [ROW_W-1:0]    ingest_row;
  logic [COL_W-1:0]    ingest_col;
  logic [BEAT_W-1:0]   ingest_beat;
  logic [1:0]          ingest_kind;
  logic                ingest_error;
  logic                survivor_valid;
  logic                survivor_ready;
  logic [REQ_W-1:0]    survivor_req;
  logic                reg_req = 1'b0;
  logic                reg_we = 1'b0;
  logic [5:0]          reg_addr = '0;
  logic [31:0]         reg_wdata = '0;
  logic                reg_ack;
  logic [31:0]         reg_rdata;
  logic                upd_valid;
  logic                upd_ready;
  logic [DATA_W-1:0]   upd_data;
  logic [BEAT_W-1:0]   upd_beat;
  logic                upd_row_en;
  logic [1:0]          upd_row_op;
  logic [ACC_W-1:0]    upd_row_acc;
  logic [TAG_W-1:0]    upd_row_tag;
  logic                upd_col_en;
  logic [1:0]          upd_col_op;
  logic [ACC_W-1:0]    upd_col_acc;
  logic [TAG_W-1:0]    upd_col_tag;
  logic [ACCS-1:0]     rel_pulse;
  logic                rebuilt_left;
  logic                row_left;
  logic [ROW_W-1:0]    row_left_row;

  int interleave = 4;
  int source_ready = 100;
  int update_ready = 100;
  int release_delay = 60;
  int left_delay = 20;
  int failures = 0;
  longint cycle = 0;
  longint ingest_stalls = 0;
  longint update_beats = 0;

  always #0.5 clk = !clk;
  always #2.5 reg_clk = !reg_clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (ingest_valid && !ingest_ready) begin
      ingest_stalls <= ingest_stalls + 1;
    end
    if (upd_valid && upd_ready) begin
      update_beats <= update_beats + 1;
    end
  end

  ppe_tracker dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .scan_en        (scan_en),
    .scan_in        (5'd0),
    .scan_out       (scan_out),
    .ingest_valid   (ingest_valid),
    .ingest_ready   (ingest_ready),
    .ingest_data    (ingest_data),
    .ingest_row     (ingest_row),
    .ingest_col     (ingest_col),
    .ingest_beat    (ingest_beat),
    .ingest_kind    (ingest_kind),
    .ingest_error   (ingest_error),
    .survivor_valid (survivor_valid),
    .survivor_ready (survivor_ready),
    .survivor_req   (survivor_req),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .upd_valid      (upd_valid),
    .upd_ready      (upd_ready),
    .upd_data       (upd_data),
    .upd_beat       (upd_beat),
    .upd_row_en     (upd_row_en),
    .upd_row_op     (upd_row_op),
    .upd_row_acc    (upd_row_acc),
    .upd_row_tag    (upd_row_tag),
    .upd_col_en     (upd_col_en),
    .upd_col_op     (upd_col_op),
    .upd_col_acc    (upd_col_acc),
    .upd_col_tag    (upd_col_tag),
    .rel_pulse      (rel_pulse),
    .rebuilt_left   (rebuilt_left),
    .row_left       (row_left),
    .row_left_row   (row_left_row)
  );

  tracker_back_end u_back_end (
    .clk            (clk),
    .rst_n          (rst_n),
    .interleave     (interleave),
    .ready_percent  (source_ready),
    .ingest_valid   (ingest_valid),
    .ingest_ready   (ingest_ready),
    .ingest_data    (ingest_data),
    .ingest_row     (ingest_row),
    .ingest_col     (ingest_col),
    .ingest_beat    (ingest_beat),
    .ingest_kind    (ingest_kind),
    .ingest_error   (ingest_error),
    .survivor_valid (survivor_valid),
    .survivor_ready (survivor_ready),
    .survivor_req   (survivor_req)
  );

  tracker_slice_stub u_slices (
    .clk           (clk),
    .rst_n         (rst_n),
    .ready_percent (update_ready),
    .release_delay (release_delay),
    .left_delay    (left_delay),
    .upd_valid     (upd_valid),
    .upd_ready     (upd_ready),
    .upd_data      (upd_data),
    .upd_beat      (upd_beat),
    .upd_row_en    (upd_row_en),
    .upd_row_op    (upd_row_op),
    .upd_row_acc   (upd_row_acc),
    .upd_row_tag   (upd_row_tag),
    .upd_col_en    (upd_col_en),
    .upd_col_op    (upd_col_op),
    .upd_col_acc   (upd_col_acc),
    .upd_col_tag   (upd_col_tag),
    .rel_pulse     (rel_pulse),
    .rebuilt_left  (rebuilt_left),
    .row_left      (row_left),
    .row_left_row  (row_left_row)
  );

  // no control output is unknown once the resets have been seen
  always @(posedge clk) begin
    if (cycle > 40 && $isunknown({ingest_ready, survivor_valid, upd_valid, reg_ack, rel_pulse})) begin
      $error("control output unknown");
      failures++;
    end
    if (cycle > 40 && upd_valid && $isunknown({upd_beat, upd_row_en, upd_col_en})) begin
      $error("update beat fields unknown");
      failures++;
    end
  end

  // a pass that requests survivors while an accumulator is still held has started early
  bit     watch_release = 1'b0;
  int     watched_pass = 0;

  function automatic int held_accumulators();
    int held;
    held = 0;
    for (int acc = 0; acc < ACCS; acc++) begin
      held += int'(u_slices.busy[acc]);
    end
    return held;
  endfunction

  function automatic int total_clears();
    int count;
    count = 0;
    for (int acc = 0; acc < ACCS; acc++) begin
      count += u_slices.clears[acc];
    end
    return count;
  endfunction

  always @(posedge clk) begin
    if (watch_release && survivor_valid && survivor_ready && int'(survivor_req[31:26]) != watched_pass) begin
      watched_pass = int'(survivor_req[31:26]);
      if (held_accumulators() != 0) begin
        $error("pass %0d requests survivors with %0d accumulators not released", watched_pass,
               held_accumulators());
        failures++;
      end
    end
  end

  // rebuilt chunks become readable to the back end
  always @(posedge clk) begin
    while (u_slices.rebuilt_row.size() != 0) begin
      u_back_end.rebuilt[u_slices.rebuilt_row.pop_front()][u_slices.rebuilt_col.pop_front()] = 1'b1;
    end
  end

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $error("%s", message);
      failures++;
    end
  endtask

  // four-phase register access in the reg_clk domain
  task automatic reg_access(input bit write, input logic [5:0] address, input logic [31:0] data,
                            output logic [31:0] result);
    int wait_cycles;
    @(posedge reg_clk);
    #0.2;
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    wait_cycles = 0;
    do begin
      @(posedge reg_clk);
      wait_cycles++;
    end while (!reg_ack && wait_cycles < 2000);
    check(reg_ack, $sformatf("no acknowledge for address %0h", address));
    result = reg_rdata;
    #0.2;
    reg_req = 1'b0;
    do begin
      @(posedge reg_clk);
      wait_cycles++;
    end while (reg_ack && wait_cycles < 4000);
    check(!reg_ack, "acknowledge stuck high");
  endtask

  task automatic reg_write(input logic [5:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read(input logic [5:0] address, output logic [31:0] data);
    reg_access(1'b0, address, '0, data);
  endtask

  task automatic wait_mode(input int mode, input int limit);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read(STATUS, status);
      polls++;
    end while (int'(status[2:0]) != mode && polls < limit);
    check(int'(status[2:0]) == mode, $sformatf("mode %0d, expected %0d", status[2:0], mode));
  endtask

  task automatic wait_source_idle();
    while (u_back_end.busy()) begin
      @(posedge clk);
    end
  endtask

  task automatic expect_register(input logic [5:0] address, input logic [31:0] mask, input logic [31:0] value,
                                 input string name);
    logic [31:0] data;
    reg_read(address, data);
    check((data & mask) == value, $sformatf("%s reads %0h, expected %0h", name, data & mask, value));
  endtask

  // scenarios
  task automatic reset_both();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (20) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
  endtask

  task automatic write_group();
    int row_results;
    int col_results;
    longint start_cycle;
    longint start_beats;
    row_results = u_slices.row_parities;
    col_results = u_slices.col_parities;
    reg_write(CTRL, 32'd1);
    wait_mode(1, 100);
    start_cycle = cycle;
    start_beats = u_back_end.accepted;
    for (int row = 0; row < 64; row++) begin
      for (int col = 0; col < 32; col++) begin
        u_back_end.push(0, row, col);
        if (row == 30 && col == 5) begin
          u_back_end.push(0, 30, 0);
        end
      end
      if (row == 12) begin
        u_back_end.push(0, 10, 3);
        u_back_end.push(0, 20, 5, 7, 7);
        u_back_end.push(1, 1, 1, 0, 0);
      end
    end
    wait_source_idle();
    $display("FIGURE tracker_beats_per_kcycle %0d",
             (u_back_end.accepted - start_beats) * 1000 / (cycle - start_cycle));
    wait_mode(0, 200);
    repeat (release_delay + 1000) @(posedge clk);
    check(u_slices.row_parities - row_results == 64, "row parity count");
    check(u_slices.col_parities - col_results == 32, "column parity count");
    expect_register(FAULT, 32'h3ff, 32'h00f, "FAULT after the write group");
    expect_register(FAULT_COUNT, 32'hffff, 32'd66, "FAULT_COUNT after the write group");
    expect_register(POOL_FREE, 32'h3f, 32'd32, "POOL_FREE after the write group");
    reg_write(FAULT, 32'h3ff);
    expect_register(FAULT, 32'h3ff, 32'h000, "FAULT after clearing");
  endtask

  // die by die: 32 open rows complete, a 33rd row opening finds the pool empty and is dropped
  task automatic wide_group();
    int row_results;
    int col_results;
    row_results = u_slices.row_parities;
    col_results = u_slices.col_parities;
    reg_write(CTRL, 32'd1);
    wait_mode(1, 100);
    for (int row = 0; row < 33; row++) begin
      u_back_end.push(0, row, 0);
    end
    for (int col = 1; col < 32; col++) begin
      for (int row = 0; row < 32; row++) begin
        u_back_end.push(0, row, col);
      end
    end
    for (int row = 32; row < 64; row++) begin
      for (int col = 0; col < 32; col++) begin
        u_back_end.push(0, row, col);
      end
    end
    wait_source_idle();
    wait_mode(0, 2000);
    repeat (release_delay + 1000) @(posedge clk);
    check(u_slices.row_parities - row_results == 64, "row parity count");
    check(u_slices.col_parities - col_results == 32, "column parity count");
    expect_register(FAULT, 32'h3ff, 32'h011, "FAULT after the wide group");
    expect_register(FAULT_COUNT, 32'hffff, 32'd32, "FAULT_COUNT after the wide group");
    expect_register(POOL_FREE, 32'h3f, 32'd32, "POOL_FREE after the wide group");
    reg_write(FAULT, 32'h3ff);
  endtask

  task automatic aborted_group();
    int clears [ACCS];
    for (int acc = 0; acc < ACCS; acc++) begin
      clears[acc] = u_slices.clears[acc];
    end
    reg_write(CTRL, 32'd1);
    wait_mode(1, 100);
    for (int row = 0; row < 8; row++) begin
      for (int col = 0; col < 32; col++) begin
        u_back_end.push(0, row, col);
      end
    end
    repeat (3000) @(posedge clk);
    reg_write(CTRL, 32'd4);
    wait_source_idle();
    wait_mode(0, 200);
    for (int acc = 0; acc < ACCS; acc++) begin
      check(u_slices.clears[acc] - clears[acc] == 1, $sformatf("accumulator %0d cleared %0d times", acc,
                                                              u_slices.clears[acc] - clears[acc]));
    end
    repeat (100) @(posedge clk);
    expect_register(POOL_FREE, 32'h3f, 32'd32, "POOL_FREE after the abort");
    expect_register(FAULT, 32'h3ff, 32'h002, "FAULT after the abort");
    reg_write(FAULT, 32'h3ff);
  endtask

  task automatic rebuild(input int expected_passes, input int expected_rebuilds);
    reg_write(CTRL, 32'd3);
    finish_rebuild(expected_passes, expected_rebuilds);
  endtask

  task automatic finish_rebuild(input int expected_passes, input int expected_rebuilds);
    int rebuilds;
    rebuilds = u_slices.rebuilds;
    wait_mode(0, 2000);
    wait_source_idle();
    repeat (200) @(posedge clk);
    check(u_slices.rebuilds - rebuilds == expected_rebuilds,
          $sformatf("%0d chunks rebuilt, expected %0d", u_slices.rebuilds - rebuilds, expected_rebuilds));
    expect_register(ERASURES, 32'h00ff0fff, (32'(expected_passes) << 16), "ERASURES after the rebuild");
    expect_register(STATUS, 32'h1f, 32'h18, "STATUS after the rebuild");
  endtask

  task automatic open_rebuild_now();
    u_back_end.forget();
    reg_write(CTRL, 32'd2);
  endtask

  task automatic open_rebuild();
    open_rebuild_now();
    wait_mode(2, 100);
  endtask

  task automatic mark_chunk(input int row, input int col);
    reg_write(MARK_CHUNK, 32'(row) | (32'(col) << 6));
    u_back_end.erased[row][col] = 1'b1;
  endtask

  // rebuild across passes: (0,0) erased with row 0 parity unreadable, survivor (5,0) unreadable
  task automatic rebuild_unreadable();
    open_rebuild();
    mark_chunk(0, 0);
    reg_write(MARK_ROW_PARITY, 32'd0);
    u_back_end.row_parity_marked[0] = 1'b1;
    u_back_end.unreadable[5][0] = 1'b1;
    expect_register(ERASURES, 32'hfff, 32'd1, "ERASURES after marking");
    reg_write(CTRL, 32'd3);
    u_back_end.push(1, 63, 31);
    finish_rebuild(6, 2);
    expect_register(FAULT, 32'h3ff, 32'h181, "FAULT after the unreadable and unrequested survivors");
    check(u_back_end.rebuilt_requests == 1, "rebuilt chunk requested once with its flag");
    reg_write(FAULT, 32'h3ff);
  endtask

  // a chunk rebuilt in one pass is a survivor of the next
  task automatic rebuild_chain();
    int old_left;
    old_left = left_delay;
    left_delay = 400;
    open_rebuild();
    mark_chunk(0, 0);
    mark_chunk(0, 1);
    mark_chunk(1, 0);
    mark_chunk(1, 0);
    expect_register(ERASURES, 32'hfff, 32'd3, "ERASURES after marking");
    rebuild(4, 3);
    left_delay = old_left;
  endtask

  // a row parity that fails its read is marked unreadable, and the column pass recovers the chunk
  task automatic rebuild_lost_parity();
    open_rebuild();
    mark_chunk(3, 3);
    u_back_end.row_parity_lost[3] = 1'b1;
    rebuild(4, 1);
    expect_register(FAULT, 32'h3ff, 32'h080, "FAULT after the failed parity read");
    reg_write(FAULT, 32'h3ff);
  endtask

  // the row and column parity reads of a lone erasure fail, so each pass ends with a clear,
  // which is held here as behind a drain that result backpressure stops; the next pass and
  // the return to IDLE must wait for its release
  task automatic rebuild_held_release();
    int old_release;
    int clears;
    old_release = release_delay;
    release_delay = 2000;
    open_rebuild();
    mark_chunk(4, 4);
    u_back_end.row_parity_lost[4] = 1'b1;
    u_back_end.col_parity_lost[4] = 1'b1;
    clears = total_clears();
    watched_pass = 0;
    watch_release = 1'b1;
    reg_write(CTRL, 32'd3);

    // row pass: its survivors have all arrived, but its clear is not yet released
    while (total_clears() == clears) begin
      @(posedge clk);
    end
    wait_source_idle();
    repeat (100) @(posedge clk);
    check(held_accumulators() == 1, $sformatf("%0d accumulators held after the row pass", held_accumulators()));
    expect_register(ERASURES, 32'h00ff0000, 32'h0, "passes while the row pass clear is held");
    expect_register(STATUS, 32'h7, 32'h4, "STATUS while the row pass clear is held");

    // column pass and the end of the rebuild
    wait_mode(0, 4000);
    check(held_accumulators() == 0, $sformatf("rebuild ended with %0d accumulators not released",
                                              held_accumulators()));
    watch_release = 1'b0;
    wait_source_idle();
    expect_register(ERASURES, 32'h00ff0fff, 32'h00020001, "ERASURES after the held clears");
    expect_register(STATUS, 32'h1f, 32'h08, "STATUS after the held clears");
    expect_register(FAULT, 32'h3ff, 32'h080, "FAULT after the failed parity reads");
    reg_write(FAULT, 32'h3ff);
    release_delay = old_release;
  endtask

  // more survivor chunks open than the table holds: the extra ones count as unreadable
  task automatic overloaded_rebuild();
    logic [31:0] data;
    int rebuilds;
    int old_interleave;
    old_interleave = interleave;
    interleave = 9;
    rebuilds = u_slices.rebuilds;
    open_rebuild();
    for (int index = 0; index < 8; index++) begin
      mark_chunk(index, index + 8);
    end
    reg_write(CTRL, 32'd3);
    wait_mode(0, 4000);
    wait_source_idle();
    interleave = old_interleave;
    repeat (200) @(posedge clk);
    reg_read(FAULT, data);
    check(data[6] == 1'b1, "no chunk found the open-chunk table full");
    reg_read(ERASURES, data);
    $display("overloaded rebuild: %0d rebuilt, %0d erasures left after %0d passes",
             u_slices.rebuilds - rebuilds, data[11:0], data[23:16]);
    reg_write(FAULT, 32'h3ff);
  endtask

  // abort with survivors outstanding: they are taken and dropped before the next rebuild starts
  task automatic aborted_rebuild();
    int clears [ACCS];
    int old_ready;
    for (int acc = 0; acc < ACCS; acc++) begin
      clears[acc] = u_slices.clears[acc];
    end
    old_ready = source_ready;
    source_ready = 30;
    open_rebuild();
    for (int index = 0; index < 8; index++) begin
      mark_chunk(index, index);
    end
    reg_write(CTRL, 32'd3);
    repeat (1500) @(posedge clk);
    check(u_back_end.busy(), "survivors outstanding at the abort");
    reg_write(CTRL, 32'd4);
    wait_mode(0, 2000);
    check(!u_back_end.busy(), "abort ended before every outstanding survivor arrived");
    for (int acc = 0; acc < ACCS; acc++) begin
      check(u_slices.clears[acc] - clears[acc] == 1, $sformatf("accumulator %0d cleared %0d times", acc,
                                                              u_slices.clears[acc] - clears[acc]));
    end
    expect_register(FAULT, 32'h3ff, 32'h000, "FAULT after the aborted rebuild");
    source_ready = old_ready;
    open_rebuild();
    mark_chunk(7, 7);
    rebuild(3, 1);
  endtask

  // marks and reads right after OPEN_REBUILD wait for the memory clear and are then executed
  task automatic access_after_open();
    open_rebuild_now();
    expect_register(STATUS, 32'h7, 32'h2, "STATUS right after OPEN_REBUILD");
    mark_chunk(9, 4);
    mark_chunk(10, 5);
    expect_register(ERASURES, 32'hfff, 32'd2, "ERASURES after marks right after OPEN_REBUILD");
    expect_register(FAULT, 32'h3ff, 32'h000, "FAULT after marks right after OPEN_REBUILD");
    reg_write(CTRL, 32'd4);
    wait_mode(0, 200);
    expect_register(FAULT, 32'h3ff, 32'h000, "FAULT after the abort in SETUP");
  endtask

  // command ready only where the engine waits for a command
  task automatic command_ready();
    reg_write(CTRL, 32'd1);
    expect_register(STATUS, 32'h1f, 32'h01, "STATUS in WRITE");
    reg_write(CTRL, 32'd4);
    wait_mode(0, 200);
    expect_register(STATUS, 32'h1f, 32'h08, "STATUS in IDLE");
    open_rebuild_now();
    expect_register(STATUS, 32'h1f, 32'h0a, "STATUS in SETUP");
    mark_chunk(2, 6);
    reg_write(CTRL, 32'd3);
    expect_register(STATUS, 32'h08, 32'h00, "STATUS[3] in REBUILD");
    finish_rebuild(3, 1);
    expect_register(FAULT, 32'h3ff, 32'h000, "FAULT after the command ready checks");
  endtask

  // OPEN_REBUILD clears the result of the last rebuild
  task automatic open_clears_result();
    logic [31:0] data;
    expect_register(STATUS, 32'h10, 32'h10, "STATUS[4] before OPEN_REBUILD");
    reg_read(ERASURES, data);
    check(data[23:16] != '0, "no passes counted before OPEN_REBUILD");
    open_rebuild_now();
    expect_register(STATUS, 32'h1f, 32'h0a, "STATUS after OPEN_REBUILD");
    expect_register(ERASURES, 32'h00ff0fff, 32'h0, "ERASURES after OPEN_REBUILD");
    mark_chunk(4, 4);
    expect_register(ERASURES, 32'h00ff0fff, 32'h1, "ERASURES after a mark");
    reg_write(CTRL, 32'd4);
    wait_mode(0, 200);
  endtask

  // a rebuild runs until a row pass and a column pass in a row change nothing
  task automatic rebuild_nothing_erased();
    open_rebuild();
    rebuild(2, 0);
    open_rebuild();
    mark_chunk(6, 2);
    rebuild(3, 1);
  endtask

  // a second ABORT during the flush is taken without effect and without a fault
  task automatic abort_in_flush();
    int clears [ACCS];
    int old_release;
    for (int acc = 0; acc < ACCS; acc++) begin
      clears[acc] = u_slices.clears[acc];
    end
    old_release = release_delay;
    release_delay = 1500;
    reg_write(CTRL, 32'd1);
    wait_mode(1, 100);
    for (int row = 0; row < 2; row++) begin
      for (int col = 0; col < 32; col++) begin
        u_back_end.push(0, row, col);
      end
    end
    wait_source_idle();
    reg_write(CTRL, 32'd4);
    reg_write(CTRL, 32'd4);
    expect_register(STATUS, 32'h0f, 32'h04, "STATUS during the flush");
    wait_mode(0, 2000);
    release_delay = old_release;
    for (int acc = 0; acc < ACCS; acc++) begin
      check(u_slices.clears[acc] - clears[acc] == 1, $sformatf("accumulator %0d cleared %0d times", acc,
                                                              u_slices.clears[acc] - clears[acc]));
    end
    expect_register(FAULT, 32'h3ff, 32'h000, "FAULT after an ABORT in FLUSH");
    expect_register(FAULT_COUNT, 32'hffff, 32'd0, "FAULT_COUNT after an ABORT in FLUSH");
    reg_write(CTRL, 32'd4);
    expect_register(FAULT, 32'h3ff, 32'h020, "FAULT after an ABORT in IDLE");
    expect_register(FAULT_COUNT, 32'hffff, 32'd1, "FAULT_COUNT after an ABORT in IDLE");
    reg_write(FAULT, 32'h3ff);
  endtask

  // a row opening on an empty pool with a drain pending waits for the release and is taken
  task automatic pool_release_wait();
    int old_release;
    int old_interleave;
    old_release = release_delay;
    old_interleave = interleave;
    release_delay = 1500;
    interleave = 1;
    reg_write(CTRL, 32'd1);
    wait_mode(1, 100);
    for (int row = 0; row < 32; row++) begin
      u_back_end.push(0, row, 0);
    end
    for (int col = 1; col < 32; col++) begin
      u_back_end.push(0, 0, col);
    end
    u_back_end.push(0, 32, 0);
    wait_source_idle();
    repeat (100) @(posedge clk);
    expect_register(FAULT, 32'h3ff, 32'h000, "FAULT after a row waited for the pool");
    expect_register(FAULT_COUNT, 32'hffff, 32'd0, "FAULT_COUNT after a row waited for the pool");
    expect_register(POOL_FREE, 32'h3f, 32'd0, "POOL_FREE with 32 rows open");
    reg_write(CTRL, 32'd4);
    wait_mode(0, 2000);
    release_delay = old_release;
    interleave = old_interleave;
    expect_register(POOL_FREE, 32'h3f, 32'd32, "POOL_FREE after the abort");
    reg_write(FAULT, 32'h3ff);
  endtask

  // chunks in step on distinct status words: completions and beat-0 checks come in
  // bursts, and ingest must still take one beat a cycle; across rows, the rows of a
  // set open on consecutive beats
  task automatic in_step_group(input int width, input bit across_rows);
    int old_interleave;
    int row_results;
    longint stalls;
    old_interleave = interleave;
    interleave = width;
    row_results = u_slices.row_parities;
    reg_write(CTRL, 32'd1);
    wait_mode(1, 100);
    if (across_rows) begin
      for (int row = 0; row < 64; row += width) begin
        for (int col = 0; col < 32; col++) begin
          for (int member = 0; member < width; member++) begin
            u_back_end.push(0, row + member, col);
          end
        end
      end
    end else begin
      for (int row = 0; row < 64; row += width / 4) begin
        for (int offset = 0; offset < 8; offset++) begin
          for (int member = 0; member < width; member++) begin
            u_back_end.push(0, row + member / 4, offset + 8 * (member % 4));
          end
        end
      end
    end
    wait (ingest_valid);
    stalls = ingest_stalls;
    wait_source_idle();
    check(ingest_stalls == stalls, $sformatf("ingest stalled %0d cycles with %0d chunks in step, across rows %0d",
                                             ingest_stalls - stalls, width, across_rows));
    wait_mode(0, 200);
    repeat (release_delay + 1000) @(posedge clk);
    check(u_slices.row_parities - row_results == 64, "row parity count");
    expect_register(FAULT, 32'h3ff, 32'h000, "FAULT after the group in step");
    reg_write(FAULT, 32'h3ff);
    interleave = old_interleave;
  endtask

  // a group opened while beats of the last one still wait in the staging buffer: the
  // new chunks must not take over the information of the waiting beats
  task automatic open_behind_buffer();
    int row_results;
    int col_results;
    int old_ready;
    int old_interleave;
    longint staged;
    old_ready = update_ready;
    old_interleave = interleave;
    update_ready = 30;
    row_results = u_slices.row_parities;
    col_results = u_slices.col_parities;
    reg_write(CTRL, 32'd1);
    wait_mode(1, 100);
    staged = update_beats - u_back_end.accepted;
    for (int row = 0; row < 64; row++) begin
      for (int col = 0; col < 32; col++) begin
        u_back_end.push(0, row, col);
      end
    end
    wait_source_idle();
    update_ready = 3;
    wait_mode(0, 200);
    // beats taken and not yet sent, of which up to four are still ahead of the buffer
    staged += u_back_end.accepted - update_beats;
    check(staged > 68, $sformatf("staging buffer nearly empty at the group end (%0d beats staged)", staged));
    reg_write(CTRL, 32'd1);
    interleave = 8;
    for (int col = 0; col < 32; col++) begin
      u_back_end.push(0, 3, col);
    end
    wait_source_idle();
    update_ready = old_ready;
    interleave = old_interleave;
    repeat (release_delay + 2000) @(posedge clk);
    check(u_slices.row_parities - row_results == 65, "row parities of the old group and the new row");
    check(u_slices.col_parities - col_results == 32, "column parities of the old group");
    reg_write(CTRL, 32'd4);
    wait_mode(0, 2000);
    expect_register(FAULT, 32'h3ff, 32'h000, "FAULT after a group opened behind the buffer");
    reg_write(FAULT, 32'h3ff);
  endtask

  // survivors whose error bit changes partway: a chunk fails at its first beat with the bit,
  // and the bit on its later beats changes nothing
  task automatic error_change();
    int old_interleave;
    int old_ready;
    old_interleave = interleave;
    old_ready = source_ready;
    interleave = 8;
    source_ready = 100;

    // eight survivors of row 2 open at once, one in each open-chunk entry, each failing
    // from a later beat; the first failure abandons (2,9), and every one is marked erased
    open_rebuild();
    mark_chunk(2, 9);
    for (int col = 0; col < 8; col++) begin
      u_back_end.error_first[2][col] = 16 + col;
      u_back_end.error_last[2][col] = 31 - col;
    end
    reg_write(CTRL, 32'd3);
    finish_rebuild(4, 9);
    expect_register(FAULT, 32'h3ff, 32'h080, "FAULT after survivors that fail partway");
    reg_write(FAULT, 32'h3ff);

    // a survivor sent with the error bit on beats 0 to 7 only stays unreadable
    open_rebuild();
    mark_chunk(5, 3);
    u_back_end.error_first[5][0] = 0;
    u_back_end.error_last[5][0] = 7;
    reg_write(CTRL, 32'd3);
    finish_rebuild(4, 2);
    expect_register(FAULT, 32'h3ff, 32'h080, "FAULT after a survivor whose error bit falls");
    reg_write(FAULT, 32'h3ff);

    interleave = old_interleave;
    source_ready = old_ready;
  endtask

  // protocol faults outside a group
  task automatic idle_faults();
    reg_write(CTRL, 32'd3);
    reg_write(6'h20, 32'd1);
    reg_write(MARK_CHUNK, 32'd0);
    u_back_end.push(0, 3, 3, 0, 1);
    wait_source_idle();
    repeat (20) @(posedge clk);
    expect_register(FAULT, 32'h3ff, 32'h222, "FAULT after idle faults");
    reg_write(FAULT, 32'h3ff);
  endtask

  // register port reset alone, once with a read waiting and once with its acknowledge high
  task automatic register_reset(input bit acknowledged);
    logic [31:0] data;
    @(posedge reg_clk);
    #0.2;
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = POOL_FREE;
    if (acknowledged) begin
      wait (reg_ack);
    end
    @(posedge reg_clk);
    #0.2;
    reg_rst_n = 1'b0;
    @(posedge reg_clk);
    #0.2;
    repeat (4) begin
      check(!reg_ack, "acknowledge during the register port reset");
      @(posedge reg_clk);
      #0.2;
    end
    reg_req = 1'b0;
    reg_rst_n = 1'b1;
    reg_read(POOL_FREE, data);
    check(data == 32'd32, "first read after the register port reset");
  endtask

  // Core reset alone in mid-chunk, with a read in flight. The reset runs in a
  // process of its own, not a fork, because the simulator's split functions
  // lose a fork's join inside this long initial sequence.
  logic core_reset_busy = 1'b0;

  always @(posedge core_reset_busy) begin
    repeat (3) @(posedge clk);
    #0.2;
    rst_n = 1'b0;
    repeat (10) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    for (int wait_cycle = 0; wait_cycle < 256; wait_cycle++) begin
      @(posedge clk);
      check(!ingest_ready, "ingest ready before the status clear ended");
    end
    core_reset_busy = 1'b0;
  end

  task automatic core_reset();
    logic [31:0] data;
    reg_write(CTRL, 32'd1);
    wait_mode(1, 100);
    u_back_end.push(0, 0, 0);
    u_back_end.push(0, 0, 1);
    repeat (30) @(posedge clk);
    core_reset_busy = 1'b1;
    reg_read(STATUS, data);
    wait (!core_reset_busy);
    check(data[3:0] == 4'h8, $sformatf("read across the core reset gave %0h", data));
    wait_source_idle();
    expect_register(FAULT, 32'h3ff, 32'h002, "FAULT after the core reset");
    reg_write(FAULT, 32'h3ff);
  endtask

  // STALL_COUNT against the bench's count of stalled edges since base, from start on: a read holds
  // every stall seen before its request and none after its acknowledge
  function automatic longint saturated(input longint count);
    return count > 64'hffff_ffff ? 64'hffff_ffff : count;
  endfunction

  task automatic expect_stalls(input longint base, input longint start, input bit exact, input string name);
    logic [31:0] data;
    longint low;
    longint high;
    low = saturated(start + ingest_stalls - base);
    reg_read(STALL_COUNT, data);
    high = saturated(start + ingest_stalls - base);
    check(!exact || low == high, $sformatf("%s: ingest stalled during an exact read", name));
    check(!$isunknown(data) && longint'(data) >= low && longint'(data) <= high,
          $sformatf("%s reads %0h, expected %0h to %0h", name, data, low, high));
  endtask

  // the update bus held until the staging buffer fills and ingest stalls
  task automatic held_stalls(input int row, input longint base, input longint start);
    longint stalls;
    update_ready = 0;
    stalls = ingest_stalls;
    for (int col = 0; col < 8; col++) begin
      u_back_end.push(0, row, col);
    end
    repeat (600) @(posedge clk);
    expect_stalls(base, start, 1'b0, "STALL_COUNT while ingest stalls");
    repeat (200) @(posedge clk);
    expect_stalls(base, start, 1'b0, "STALL_COUNT while ingest stalls");
    update_ready = 100;
    wait_source_idle();
    repeat (20) @(posedge clk);
    check(ingest_stalls - stalls > 300, $sformatf("only %0d stalls with the update bus held", ingest_stalls - stalls));
  endtask

  // the stall count: increments, writes, the clears and saturation
  task automatic stall_count();
    logic [31:0] data;
    logic [31:0] faults;
    longint base;
    reg_write(FAULT, 32'h3ff);
    reg_write(CTRL, 32'd1);
    wait_mode(1, 100);
    base = ingest_stalls;
    expect_stalls(base, 0, 1'b1, "STALL_COUNT after OPEN_WRITE");
    held_stalls(0, base, 0);
    expect_stalls(base, 0, 1'b1, "STALL_COUNT after the stalls");

    // a write to STALL_COUNT is taken and ignored, one to the next address flags BAD_MARK
    reg_read(FAULT_COUNT, faults);
    reg_write(STALL_COUNT, 32'd0);
    expect_stalls(base, 0, 1'b1, "STALL_COUNT after a write to it");
    expect_register(FAULT, 32'h3ff, 32'h000, "FAULT after a write to STALL_COUNT");
    expect_register(FAULT_COUNT, 32'hffff, faults, "FAULT_COUNT after a write to STALL_COUNT");
    reg_write(6'h0a, 32'd1);
    expect_register(FAULT, 32'h3ff, 32'h200, "FAULT after a write to address 0x0A");
    expect_register(FAULT_COUNT, 32'hffff, faults + 1, "FAULT_COUNT after a write to address 0x0A");
    expect_register(6'h0a, 32'hffff_ffff, 32'd0, "address 0x0A");
    reg_write(FAULT, 32'h3ff);

    // ABORT keeps the count, OPEN_REBUILD clears it
    reg_write(CTRL, 32'd4);
    wait_mode(0, 2000);
    expect_stalls(base, 0, 1'b1, "STALL_COUNT after ABORT");
    open_rebuild();
    base = ingest_stalls;
    expect_stalls(base, 0, 1'b1, "STALL_COUNT after OPEN_REBUILD");
    reg_write(CTRL, 32'd4);
    wait_mode(0, 200);

    // from near the top it saturates, and OPEN_WRITE clears it
    reg_write(CTRL, 32'd1);
    wait_mode(1, 100);
    // The count is set near the top through the RTL's hierarchy, which the
    // sign-off command's flattened and mutated copies do not keep.
`ifdef TRACKER_RTL_HIERARCHY
    @(negedge clk);
    force dut.u_control.stall_count = 32'hffff_ff00;
    @(negedge clk);
    release dut.u_control.stall_count;
    base = ingest_stalls;
    expect_stalls(base, 64'hffff_ff00, 1'b1, "STALL_COUNT set near the top");
    held_stalls(1, base, 64'hffff_ff00);
    expect_stalls(base, 64'hffff_ff00, 1'b1, "STALL_COUNT after saturating");
    reg_read(STALL_COUNT, data);
    check(data == 32'hffff_ffff, $sformatf("STALL_COUNT reads %0h, not saturated", data));
`else
    $display("saturation step left out: the bench is built without TRACKER_RTL_HIERARCHY");
`endif
    reg_write(CTRL, 32'd4);
    wait_mode(0, 2000);
    reg_write(CTRL, 32'd1);
    wait_mode(1, 100);
    base = ingest_stalls;
    expect_stalls(base, 0, 1'b1, "STALL_COUNT after OPEN_WRITE from saturation");

    // the core reset clears it
    held_stalls(2, base, 0);
    reg_write(CTRL, 32'd4);
    wait_mode(0, 2000);
    reg_read(STALL_COUNT, data);
    check(data != '0, "no stall counted before the core reset");
    @(negedge clk);
    rst_n = 1'b0;
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    wait_mode(0, 2000);
    base = ingest_stalls;
    expect_stalls(base, 0, 1'b1, "STALL_COUNT after the core reset");
  endtask

  string test;

  initial begin
    logic [31:0] data;
    if (!$value$plusargs("test=%s", test)) begin
      test = "all";
    end
    reset_both();
    fork
      begin
        reg_read(STATUS, data);
        check(data[4:0] == 5'h08, $sformatf("first STATUS %0h", data));
      end
      begin
        for (int wait_cycle = 0; wait_cycle < 256; wait_cycle++) begin
          @(posedge clk);
          check(!ingest_ready, "ingest ready before the status clear ended");
        end
      end
    join
    expect_register(POOL_FREE, 32'h3f, 32'd32, "POOL_FREE after reset");

    if (test != "all") begin
      if (test == "error_change") begin
        error_change();
      end else if (test == "stall_count") begin
        stall_count();
      end else begin
        check(1'b0, $sformatf("unknown test %s", test));
      end
      finish_bench();
    end

    // the whole sequence, without plusargs
    idle_faults();
    access_after_open();
    command_ready();
    open_clears_result();
    rebuild_nothing_erased();
    abort_in_flush();
    pool_release_wait();
    in_step_group(4, 1'b0);
    in_step_group(8, 1'b0);
    in_step_group(4, 1'b1);
    in_step_group(8, 1'b1);
    open_behind_buffer();
    write_group();
    interleave = 1;
    write_group();
    interleave = 4;
    update_ready = 50;
    release_delay = 1500;
    wide_group();
    write_group();
    release_delay = 60;
    update_ready = 70;
    source_ready = 60;
    interleave = 8;
    aborted_group();
    rebuild_unreadable();
    rebuild_chain();
    aborted_rebuild();
    rebuild_lost_parity();
    rebuild_held_release();
    overloaded_rebuild();
    register_reset(1'b0);
    register_reset(1'b1);
    core_reset();
    update_ready = 100;
    interleave = 4;
    error_change();
    stall_count();
    finish_bench();
  end

  task automatic finish_bench();
    $display("results: %0d row parities, %0d column parities, %0d rebuilt, %0d updates, %0d survivor requests",
             u_slices.row_parities, u_slices.col_parities, u_slices.rebuilds, u_slices.updates,
             u_back_end.requests);
    failures += u_slices.errors + u_back_end.errors;
    if (failures != 0) begin
      $display("tracker bench failed: %0d errors", failures);
      $display("BENCH FAIL");
    end else begin
      $display("tracker bench passed");
      $display("BENCH PASS");
    end
    $finish;
  endtask

  initial begin
    #8ms;
    $display("tracker bench timed out");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
