`timescale 1ns / 1ps

module ppe_slice_tb;
  import ppe_pkg::*;

  localparam int RESULT_ROOM = 4;
  localparam int CLEAR_CYCLES = 64;

  typedef struct {
    logic              quiet;
    logic [4:0]        beat;
    logic              row_en;
    logic [1:0]        row_op;
    logic [3:0]        row_acc;
    logic              col_en;
    logic [1:0]        col_op;
    logic [3:0]        col_acc;
    logic [TAG_W-1:0]  row_tag;
    logic [TAG_W-1:0]  col_tag;
    int                gap;
  } beat_t;

  typedef struct {
    int                acc;
    logic [DATA_W-1:0] line [32];
    int                next;
    logic              released;
  } drain_t;

  // clock and reset
  real  period_ns;
  logic clk;
  logic rst_n;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // dut
  logic [3:0]             scan_out;
  logic [DATA_W-1:0]      upd_data;
  logic [BEAT_W-1:0]      upd_beat;
  logic                   upd_row_valid;
  logic [1:0]             upd_row_op;
  logic [LOCAL_ACC_W-1:0] upd_row_acc;
  logic [TAG_W-1:0]       upd_row_tag;
  logic                   upd_row_ready;
  logic                   upd_col_valid;
  logic [1:0]             upd_col_op;
  logic [LOCAL_ACC_W-1:0] upd_col_acc;
  logic [TAG_W-1:0]       upd_col_tag;
  logic                   upd_col_ready;
  logic                   res_valid;
  logic                   res_ready;
  logic [DATA_W-1:0]      res_data;
  logic [RES_TAG_W-1:0]   res_tag;
  logic [15:0]            rel_pulse;

  ppe_slice dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .scan_in       (4'b0),
    .scan_out      (scan_out),
    .upd_data      (upd_data),
    .upd_beat      (upd_beat),
    .upd_row_valid (upd_row_valid),
    .upd_row_op    (upd_row_op),
    .upd_row_acc   (upd_row_acc),
    .upd_row_tag   (upd_row_tag),
    .upd_row_ready (upd_row_ready),
    .upd_col_valid (upd_col_valid),
    .upd_col_op    (upd_col_op),
    .upd_col_acc   (upd_col_acc),
    .upd_col_tag   (upd_col_tag),
    .upd_col_ready (upd_col_ready),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .res_tag       (res_tag),
    .rel_pulse     (rel_pulse)
  );

  // scoreboard
  logic [DATA_W-1:0] model [16][32];
  logic [15:0]       busy;
  logic [15:0]       draining;
  logic [TAG_W-1:0]  drain_tag_of [16];
  int                request_cycle [16];
  int                release_cycle [16];
  drain_t            expected [int];
  int                next_tag;
  int                errors;
  int                cycle;
  int                accepted;
  int                first_accept;
  int                last_accept;
  int                results;
  int                releases;

  // driver
  beat_t             pending [$];
  beat_t             current;
  logic [DATA_W-1:0] current_data;
  logic              current_valid;
  logic              row_taken;
  logic              col_taken;
  int                gap_left;

  // result backpressure: 0 always ready, 1 random, 2 long stalls, 3 never
  int                pressure;
  logic [2:0]        reset_history;

  function automatic logic [DATA_W-1:0] random_data();
    logic [DATA_W-1:0] value;
    for (int i = 0; i < DATA_W / 32; i++) begin
      value[i*32 +: 32] = $urandom;
    end
    return value;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic void forget_all();
    for (int a = 0; a < 16; a++) begin
      for (int b = 0; b < 32; b++) begin
        model[a][b] = '0;
      end
    end
    busy = '0;
    draining = '0;
    expected.delete();
  endfunction

  // apply one accepted slot to the model
  function automatic void accept(logic [3:0] acc, logic [1:0] op, logic [4:0] beat,
                                 logic [DATA_W-1:0] data, logic [TAG_W-1:0] tag);
    drain_t record;
    if (busy[acc]) begin
      fail($sformatf("bench sent an update to accumulator %0d before its release", acc));
    end
    model[acc][beat] ^= data;
    if (op != OP_UPDATE) begin
      request_cycle[acc] = cycle;
      busy[acc] = 1'b1;
      draining[acc] = op == OP_DRAIN;
      if (op == OP_DRAIN) begin
        record.acc = acc;
        record.next = 0;
        record.released = 1'b0;
        for (int b = 0; b < 32; b++) begin
          record.line[b] = model[acc][b];
        end
        expected[int'(tag)] = record;
        drain_tag_of[acc] = tag;
      end
      for (int b = 0; b < 32; b++) begin
        model[acc][b] = '0;
      end
    end
  endfunction

  function automatic logic slots_free(beat_t item);
    if (item.row_en && busy[item.row_acc]) begin
      return 1'b0;
    end
    if (item.col_en && busy[item.col_acc]) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // per-cycle driver and monitors, on values sampled before the edge
  logic              last_res_valid;
  logic              last_res_ready;
  logic [DATA_W-1:0] last_res_data;
  logic [RES_TAG_W-1:0] last_res_tag;

  always @(posedge clk) begin
    cycle++;
    reset_history = {reset_history[1:0], !rst_n};

    // ports close at the first edge of reset and outputs clear at the next
    if (reset_history[1] && (upd_row_ready || upd_col_ready)) begin
      fail("ready high during reset");
    end
    if (reset_history[2:1] == 2'b11 && (res_valid || rel_pulse != '0)) begin
      fail("result or release during reset");
    end

    if (reset_history[1:0] != 2'b00) begin
      forget_all();
      current_valid = 1'b0;
      last_res_valid = 1'b0;
    end else begin
      // result stream
      if (last_res_valid && !last_res_ready) begin
        if (!res_valid || res_data !== last_res_data || res_tag !== last_res_tag) begin
          fail("result changed before it was taken");
        end
      end
      if (res_valid && res_ready) begin
        int tag;
        int line;
        tag = int'(res_tag[RES_TAG_W-1:BEAT_W]);
        line = int'(res_tag[BEAT_W-1:0]);
        results++;
        if (!expected.exists(tag)) begin
          fail($sformatf("result beat with unknown tag %0h", tag));
        end else if (line != expected[tag].next) begin
          fail($sformatf("tag %0h gave line %0d, expected %0d", tag, line, expected[tag].next));
        end else begin
          if (res_data !== expected[tag].line[line]) begin
            fail($sformatf("tag %0h line %0d data mismatch (accumulator %0d)", tag, line, expected[tag].acc));
          end
          expected[tag].next++;
          if (expected[tag].next == 32 && expected[tag].released) begin
            expected.delete(tag);
          end
        end
      end
      last_res_valid = res_valid;
      last_res_ready = res_ready;
      last_res_data = res_data;
      last_res_tag = res_tag;

      // releases
      for (int a = 0; a < 16; a++) begin
        if (rel_pulse[a]) begin
          releases++;
          if (!busy[a]) begin
            fail($sformatf("release of idle accumulator %0d", a));
          end else if (draining[a]) begin
            int tag;
            tag = int'(drain_tag_of[a]);
            if (!expected.exists(tag) || expected[tag].next < 32 - RESULT_ROOM) begin
              fail($sformatf("accumulator %0d released before its lines were queued", a));
            end else begin
              expected[tag].released = 1'b1;
              if (expected[tag].next == 32) begin
                expected.delete(tag);
              end
            end
          end
          busy[a] = 1'b0;
          draining[a] = 1'b0;
          release_cycle[a] = cycle;
        end
      end

      // update handshakes
      if (current_valid) begin
        if (upd_row_valid && upd_row_ready) begin
          row_taken = 1'b1;
          accept(current.row_acc, current.row_op, current.beat, current_data, current.row_tag);
        end
        if (upd_col_valid && upd_col_ready) begin
          col_taken = 1'b1;
          accept(current.col_acc, current.col_op, current.beat, current_data, current.col_tag);
        end
        if ((upd_row_valid && upd_row_ready) || (upd_col_valid && upd_col_ready)) begin
          accepted++;
          if (first_accept < 0) begin
            first_accept = cycle;
          end
          last_accept = cycle;
        end
        if ((!current.row_en || row_taken) && (!current.col_en || col_taken)) begin
          current_valid = 1'b0;
        end
      end

      // next beat
      if (!current_valid && gap_left > 0) begin
        gap_left--;
      end else if (!current_valid && pending.size() > 0) begin
        if (slots_free(pending[0])) begin
          current = pending.pop_front();
          current_data = current.quiet ? '0 : random_data();
          current.row_tag = 13'(next_tag);
          current.col_tag = 13'(next_tag + 1);
          next_tag = (next_tag + 2) % 8192;
          current_valid = 1'b1;
          row_taken = 1'b0;
          col_taken = 1'b0;
          gap_left = current.gap;
        end
      end
    end

    upd_data <= current_data;
    upd_beat <= current.beat;
    upd_row_valid <= current_valid && current.row_en && !row_taken && rst_n;
    upd_row_op <= current.row_op;
    upd_row_acc <= current.row_acc;
    upd_row_tag <= current.row_tag;
    upd_col_valid <= current_valid && current.col_en && !col_taken && rst_n;
    upd_col_op <= current.col_op;
    upd_col_acc <= current.col_acc;
    upd_col_tag <= current.col_tag;

    case (pressure)
      0: res_ready <= 1'b1;
      1: res_ready <= ($urandom % 4) != 0;
      2: res_ready <= (cycle % 200) >= 150;
      default: res_ready <= 1'b0;
    endcase
  end

  // sequences
  function automatic beat_t row_beat(int acc, int beat, int op = 0);
    beat_t item;
    item.quiet = 1'b0;
    item.beat = 5'(beat);
    item.row_en = 1'b1;
    item.row_op = 2'(op);
    item.row_acc = 4'(acc);
    item.col_en = 1'b0;
    item.col_op = '0;
    item.col_acc = 4'd8;
    item.row_tag = '0;
    item.col_tag = '0;
    item.gap = 0;
    return item;
  endfunction

  function automatic beat_t col_beat(int acc, int beat, int op = 0);
    beat_t item;
    item = row_beat(0, beat, 0);
    item.row_en = 1'b0;
    item.col_en = 1'b1;
    item.col_op = 2'(op);
    item.col_acc = 4'(acc);
    return item;
  endfunction

  function automatic beat_t pair_beat(int row_acc, int col_acc, int beat, int row_op = 0, int col_op = 0);
    beat_t item;
    item = row_beat(row_acc, beat, row_op);
    item.col_en = 1'b1;
    item.col_op = 2'(col_op);
    item.col_acc = 4'(col_acc);
    return item;
  endfunction

  // row accumulators have local id bit 3 low, column accumulators high
  function automatic int row_acc(int entry, int bank);
    return (entry % 2) * 4 + bank;
  endfunction

  function automatic int col_acc(int entry, int bank);
    return 8 + (entry % 2) * 4 + bank;
  endfunction

  // the test thread runs only at falling edges, so the queue is never touched by both threads at once
  function automatic void push(beat_t item);
    pending.push_back(item);
  endfunction

  // drain every accumulator so that the whole model is compared
  function automatic void sweep();
    for (int i = 0; i < 8; i++) begin
      beat_t item;
      item = pair_beat(i, 8 + i, 0, OP_DRAIN, OP_DRAIN);
      item.quiet = 1'b1;
      push(item);
    end
  endfunction

  task automatic settle(int limit = 20000);
    int waited;
    waited = 0;
    while ((pending.size() != 0 || current_valid || busy != '0 || expected.size() != 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("traffic did not finish: %0d queued, busy %h, %0d drains open",
                     pending.size(), busy, expected.size()));
    end
  endtask

  task automatic reset_slice(int length);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic wait_open(int after);
    int waited;
    waited = 0;
    while (!(upd_row_ready && upd_col_ready) && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    if (waited < CLEAR_CYCLES - after || waited >= 200) begin
      fail($sformatf("ports opened %0d cycles after reset", waited + after));
    end
  endtask

  task automatic measure(string name, int beats, int slack);
    int span;
    span = last_accept - first_accept + 1;
    $display("FIGURE %s_cycles %0d", name, span);
    if (span > beats + slack) begin
      fail($sformatf("%s took %0d cycles for %0d beats", name, span, beats));
    end
  endtask

  function automatic void start_measure();
    first_accept = -1;
  endfunction

  // same line again after 'distance' issues, with fillers that load the same macro or not
  function automatic void distance_case(int distance, int filler);
    int acc;
    int line;
    acc = row_acc(0, 1);
    line = 6;
    push(row_beat(acc, line));
    for (int i = 1; i < distance; i++) begin
      case (filler)
        0: push(row_beat(row_acc(1, 2), i));
        1: push(row_beat(row_acc(1, 1), (line + 2 * i) % 32));
        2: push(row_beat(row_acc(1, 1), (line + 2 * i + 1) % 32));
        default: push(row_beat(acc, (line + i) % 32));
      endcase
    end
    push(row_beat(acc, line));
  endfunction

  // chunks of one row, chunk j starting 'offset' beats after chunk j-1
  function automatic void interleave(int chunks, int offset, int acc);
    for (int round = 0; round < 32 + (chunks - 1) * offset; round++) begin
      for (int j = 0; j < chunks; j++) begin
        int beat;
        beat = round - j * offset;
        if (beat >= 0 && beat < 32) begin
          push(row_beat(acc, beat));
        end
      end
    end
  endfunction

  function automatic void random_traffic(int beats, int gap_percent, int drain_percent);
    for (int i = 0; i < beats; i++) begin
      beat_t item;
      int kind;
      kind = $urandom % 10;
      item = pair_beat($urandom % 8, 8 + $urandom % 8, $urandom % 32);
      item.row_en = kind != 0;
      item.col_en = kind != 1;
      if (int'($urandom % 100) < drain_percent) begin
        item.row_op = 2'(1 + $urandom % 2);
      end
      if (int'($urandom % 100) < drain_percent) begin
        item.col_op = 2'(1 + $urandom % 2);
      end
      if (int'($urandom % 100) < gap_percent) begin
        item.gap = 1 + $urandom % 3;
      end
      push(item);
    end
  endfunction

  // tests
  string test;
  int    seed;

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    errors = 0;
    cycle = 0;
    results = 0;
    releases = 0;
    next_tag = 0;
    pressure = 0;
    gap_left = 0;
    current_valid = 1'b0;
    current = row_beat(0, 0);
    reset_history = '0;
    last_res_valid = 1'b0;
    start_measure();
    forget_all();

    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    wait_open(0);

    case (test)
      "random": begin
        pressure = 1;
        random_traffic(3000, 20, 3);
      end

      "distance": begin
        for (int filler = 0; filler < 4; filler++) begin
          for (int distance = 1; distance <= 6; distance++) begin
            distance_case(distance, filler);
          end
        end
        // chunks A and B of one row: A0 A1 A2 B0 B1 back to back
        for (int b = 0; b < 3; b++) begin
          push(row_beat(row_acc(0, 3), b));
        end
        for (int b = 0; b < 2; b++) begin
          push(row_beat(row_acc(0, 3), b));
        end
        // the same on the column port, with row traffic in other banks
        for (int b = 0; b < 3; b++) begin
          push(pair_beat(row_acc(1, b), col_acc(0, 3), b));
        end
        for (int b = 0; b < 2; b++) begin
          push(pair_beat(row_acc(1, 2 - b), col_acc(0, 3), b));
        end
      end

      "interleave": begin
        for (int offset = 0; offset < 3; offset++) begin
          for (int chunks = 2; chunks <= 4; chunks++) begin
            settle();
            start_measure();
            interleave(chunks, offset, row_acc(chunks % 2, chunks));
            settle();
            measure($sformatf("interleave_%0d_by_%0d", chunks, offset), chunks * 32, 8);
          end
        end
        settle();
        start_measure();
        interleave(8, 0, row_acc(0, 1));
        settle();
        measure("in_step_8", 256, 8);
        interleave(5, 1, row_acc(1, 0));
        interleave(5, 2, row_acc(0, 2));
        interleave(8, 1, col_acc(1, 3));
        interleave(8, 2, col_acc(0, 0));
        interleave(8, 3, row_acc(1, 1));
      end

      "conflict": begin
        for (int i = 0; i < 400; i++) begin
          int bank;
          bank = $urandom % 4;
          push(pair_beat(row_acc($urandom % 2, bank), col_acc($urandom % 2, bank), $urandom % 32));
        end
        settle();
        start_measure();
        for (int b = 0; b < 32; b++) begin
          push(pair_beat(row_acc(0, 2), col_acc(1, 2), b));
        end
        settle();
        measure("conflict_chunk", 64, 8);
      end

      "backpressure": begin
        pressure = 2;
        random_traffic(1500, 10, 8);
        settle(40000);
        pressure = 3;
        for (int b = 0; b < 32; b++) begin
          push(pair_beat(row_acc(0, 0), col_acc(0, 1), b, b == 31 ? OP_DRAIN : OP_UPDATE, b == 31 ? OP_DRAIN : OP_UPDATE));
        end
        repeat (300) @(negedge clk);
        if (busy == '0) begin
          fail("drains finished with the result stream held");
        end
        pressure = 1;
      end

      "starve": begin
        // a drain in bank 1 while the other accumulator of bank 1 takes an update every cycle
        for (int b = 0; b < 32; b++) begin
          push(row_beat(row_acc(0, 1), b, b == 31 ? OP_DRAIN : OP_UPDATE));
        end
        for (int i = 0; i < 600; i++) begin
          push(col_beat(col_acc(1, 1), i % 32));
        end
        settle();
        // updates keep the bank busy, so the drain runs only once its wait limit is reached
        begin
          int span;
          span = release_cycle[row_acc(0, 1)] - request_cycle[row_acc(0, 1)];
          $display("FIGURE held_drain_cycles %0d", span);
          if (span < 256 || span > 256 + 32 + 24) begin
            fail($sformatf("drain in a busy bank took %0d cycles", span));
          end
        end
        start_measure();
        for (int i = 0; i < 300; i++) begin
          push(col_beat(col_acc(0, 2), i % 32));
        end
        settle();
        measure("busy_bank_updates", 300, 8);
      end

      "clear": begin
        pressure = 1;
        for (int round = 0; round < 6; round++) begin
          for (int b = 0; b < 32; b++) begin
            int op;
            op = b == 31 ? (round % 3 == 2 ? OP_DRAIN : OP_CLEAR) : OP_UPDATE;
            push(pair_beat(row_acc(round % 2, round % 4), col_acc(round % 2, (round + 1) % 4), b, op, op));
          end
        end
        random_traffic(800, 10, 10);
      end

      "reset": begin
        pressure = 1;
        random_traffic(400, 10, 5);
        repeat (150) @(negedge clk);
        reset_slice(3);
        pending.delete();
        wait_open(0);
        random_traffic(400, 10, 5);
        repeat (90) @(negedge clk);
        reset_slice(1);
        wait_open(0);
        random_traffic(300, 0, 5);
      end

      "starve_row": begin
        // a column drain in bank 1 behind row updates to the other accumulator of bank 1
        for (int b = 0; b < 31; b++) begin
          push(col_beat(col_acc(0, 1), b));
        end
        for (int i = 0; i < 8; i++) begin
          push(row_beat(row_acc(1, 1), i));
        end
        push(pair_beat(row_acc(1, 1), col_acc(0, 1), 31, OP_UPDATE, OP_DRAIN));
        for (int i = 0; i < 600; i++) begin
          push(row_beat(row_acc(1, 1), i % 32));
        end
        settle();
        // the drain meets a row update in its bank, goes by the second conflict, and is then held
        begin
          int span;
          span = release_cycle[col_acc(0, 1)] - request_cycle[col_acc(0, 1)];
          $display("FIGURE held_column_drain_cycles %0d", span);
          if (span < 256 || span > 256 + 32 + 24) begin
            fail($sformatf("column drain behind row updates took %0d cycles", span));
          end
        end
      end

      "rewrite": begin
        // lines 0 0 3 7 3 on one accumulator: the second line 3 meets the first in the
        // write buffer with no read of macro 1, so it is written and empties the buffer;
        // the next read of that macro is then never held and the bank keeps one update a
        // cycle
        for (int bank = 0; bank < 4; bank++) begin
          for (int shift = 0; shift < 2; shift++) begin
            settle();
            start_measure();
            for (int round = 0; round < 20; round++) begin
              push(row_beat(row_acc(0, bank), 0 + shift));
              push(row_beat(row_acc(0, bank), 0 + shift));
              push(row_beat(row_acc(0, bank), 3 + shift));
              push(row_beat(row_acc(0, bank), 7 + shift));
              push(row_beat(row_acc(0, bank), 3 + shift));
            end
            settle();
            measure($sformatf("rewrite_bank_%0d_macro_%0d", bank, 1 - shift), 100, 2);
          end
        end
      end

      default: begin
        fail($sformatf("unknown test %s", test));
      end
    endcase

    settle(40000);
    sweep();
    settle();
    $display("test %s: %0d cycles, %0d accepted, %0d result beats, %0d releases", test, cycle, accepted, results, releases);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(period_ns * 400000.0);
    $display("ERROR watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
