diff -ruN -x cases -x __pycache__ -x .pytest_cache a/model/ppe_model.py b/model/ppe_model.py
--- a/model/ppe_model.py	2026-12-23 22:14:19.781622146 +0000
+++ b/model/ppe_model.py	2026-12-23 23:58:13.957365574 +0000
@@ -2,7 +2,7 @@
 
 It works on transferred beats and executed register accesses, not on
 cycles, so stalls, result interleaving and the order of survivor requests
-lie outside it.
+lie outside it. The caller reports stalled cycles for STALL_COUNT.
 """
 
 ROWS = 64
@@ -52,6 +52,7 @@
 MARK_CHUNK = 0x06
 MARK_ROW_PARITY = 0x07
 MARK_COL_PARITY = 0x08
+STALL_COUNT = 0x09
 
 # fault bits
 OUT_OF_SEQUENCE = 1 << 0
@@ -208,6 +209,7 @@
         self.mode = IDLE
         self.fault = 0
         self.fault_count = 0
+        self.stall_count = 0
         self.recovered = False
         self.passes = 0
         self.state = [[ABSENT] * COLS for _ in range(ROWS)]
@@ -243,7 +245,7 @@
             self._mark(value >> 6, lambda: self._set_row_parity_bad(value & 0x3F))
         elif addr == MARK_COL_PARITY:
             self._mark(value >> 5, lambda: self._set_col_parity_bad(value & 0x1F))
-        elif addr in (STATUS, FAULT_COUNT, POOL_FREE, ERASURES):
+        elif addr in (STATUS, FAULT_COUNT, POOL_FREE, ERASURES, STALL_COUNT):
             pass
         else:
             self._flag(BAD_MARK)
@@ -261,6 +263,8 @@
             return POOL - self._pool_held()
         if addr == ERASURES:
             return self.erasures() | min(self.passes, 255) << 16
+        if addr == STALL_COUNT:
+            return self.stall_count
         return 0
 
     def erasures(self):
@@ -301,12 +305,14 @@
         if command == OPEN_WRITE and self.mode == IDLE:
             self._clear_group()
             self.fault_count = 0
+            self.stall_count = 0
             self.row_count = [COLS] * ROWS
             self.col_count = [ROWS] * COLS
             self.mode = WRITE
         elif command == OPEN_REBUILD and self.mode == IDLE:
             self._clear_group()
             self.fault_count = 0
+            self.stall_count = 0
             self.row_count = [0] * ROWS
             self.col_count = [0] * COLS
             self.row_parity_bad = [False] * ROWS
@@ -357,6 +363,10 @@
 
     # ingest
 
+    def stall(self, cycles=1):
+        """Cycles in which a beat was offered and not taken."""
+        self.stall_count = min(self.stall_count + cycles, MASK32)
+
     def ingest(self, kind, row, col, beat, error=False, data=0):
         """One transferred beat; returns the fault bit that dropped it, or 0."""
         if kind == KIND_HOST:
diff -ruN -x cases -x __pycache__ -x .pytest_cache a/model/test_ppe_model.py b/model/test_ppe_model.py
--- a/model/test_ppe_model.py	2026-12-23 22:14:19.782155454 +0000
+++ b/model/test_ppe_model.py	2026-12-23 23:58:13.957657670 +0000
@@ -36,7 +36,9 @@
     assert engine.reg_read(m.POOL_FREE) == 32
     assert engine.reg_read(m.FAULT) == 0
     assert engine.reg_read(m.ERASURES) == 0
+    assert engine.reg_read(m.STALL_COUNT) == 0
     assert engine.reg_read(m.CTRL) == 0
+    assert engine.reg_read(0x0A) == 0
     assert engine.reg_read(0x3F) == 0
 
 
@@ -335,6 +337,46 @@
     assert engine.reg_read(m.FAULT_COUNT) == 0xFFFF
 
 
+def test_stall_count():
+    engine = m.Engine()
+    engine.stall(3)
+    engine.stall()
+    assert engine.reg_read(m.STALL_COUNT) == 4
+    engine.reg_write(m.STALL_COUNT, 0)
+    assert engine.reg_read(m.STALL_COUNT) == 4
+    assert engine.reg_read(m.FAULT) == 0
+    assert engine.reg_read(m.FAULT_COUNT) == 0
+    engine.reg_write(0x0A, 0)
+    assert engine.reg_read(m.FAULT) == m.BAD_MARK
+    assert engine.reg_read(m.FAULT_COUNT) == 1
+
+    # only an accepted OPEN_WRITE or OPEN_REBUILD and a core reset clear it
+    engine.reg_write(m.CTRL, m.ABORT)
+    assert engine.reg_read(m.STALL_COUNT) == 4
+    engine.reg_write(m.CTRL, m.OPEN_WRITE)
+    assert engine.reg_read(m.STALL_COUNT) == 0
+    engine.stall(5)
+    engine.reg_write(m.CTRL, m.OPEN_WRITE)
+    assert engine.reg_read(m.FAULT) & m.BAD_COMMAND
+    assert engine.reg_read(m.STALL_COUNT) == 5
+    engine.reg_write(m.CTRL, m.ABORT)
+    assert engine.reg_read(m.STALL_COUNT) == 5
+    engine.reg_write(m.CTRL, m.OPEN_REBUILD)
+    assert engine.reg_read(m.STALL_COUNT) == 0
+    engine.stall(2)
+    engine.reset()
+    assert engine.reg_read(m.STALL_COUNT) == 0
+
+
+def test_stall_count_saturates():
+    engine = m.Engine()
+    engine.stall(0xFFFFFFFE)
+    engine.stall()
+    assert engine.reg_read(m.STALL_COUNT) == 0xFFFFFFFF
+    engine.stall(7)
+    assert engine.reg_read(m.STALL_COUNT) == 0xFFFFFFFF
+
+
 def main():
     tests = [(name, value) for name, value in globals().items()
              if name.startswith("test_") and callable(value)]
diff -ruN -x cases -x __pycache__ -x .pytest_cache a/rtl/ppe_tracker.sv b/rtl/ppe_tracker.sv
--- a/rtl/ppe_tracker.sv	2026-12-23 22:14:19.782859873 +0000
+++ b/rtl/ppe_tracker.sv	2026-12-23 23:58:13.957843698 +0000
@@ -409,6 +409,8 @@
     .clk              (clk),
     .rst_n            (core_rst_n),
     .scan_en          (scan_en),
+    .ingest_valid     (ingest_valid),
+    .ingest_ready     (ingest_ready),
     .creq             (creq),
     .request_write    (request_write),
     .request_address  (request_address),
diff -ruN -x cases -x __pycache__ -x .pytest_cache a/rtl/ppe_tracker_control.sv b/rtl/ppe_tracker_control.sv
--- a/rtl/ppe_tracker_control.sv	2026-12-23 22:14:19.782859873 +0000
+++ b/rtl/ppe_tracker_control.sv	2026-12-23 23:58:14.100044198 +0000
@@ -5,6 +5,10 @@
   input  logic                rst_n,
   input  logic                scan_en,
 
+  // ingest port, for the stall count
+  input  logic                ingest_valid,
+  input  logic                ingest_ready,
+
   // register requests held in the reg_clk domain
   input  logic                creq,
   input  logic                request_write,
@@ -71,6 +75,7 @@
   localparam logic [5:0] ADDR_MARK_CHUNK = 6'h06;
   localparam logic [5:0] ADDR_MARK_ROW_PARITY = 6'h07;
   localparam logic [5:0] ADDR_MARK_COL_PARITY = 6'h08;
+  localparam logic [5:0] ADDR_STALL_COUNT = 6'h09;
 
   typedef enum logic [1:0] {
     F_WAIT,
@@ -84,6 +89,9 @@
   logic         recovered;
   logic [9:0]   fault;
   logic [15:0]  fault_count;
+  logic         stall_seen;
+  logic         stall_clear;
+  logic [31:0]  stall_count;
   logic         busy;
   logic         creq_sync;
   logic         answer;
@@ -148,7 +156,7 @@
   assign mark_chunk = writing && request_address == ADDR_MARK_CHUNK && mark_ok && mode == MODE_SETUP;
   assign row_parity_mark = writing && request_address == ADDR_MARK_ROW_PARITY && mark_ok && mode == MODE_SETUP;
   assign col_parity_mark = writing && request_address == ADDR_MARK_COL_PARITY && mark_ok && mode == MODE_SETUP;
-  assign bad_mark = writing && request_address > ADDR_POOL_FREE + 6'd1 &&
+  assign bad_mark = writing && request_address > ADDR_POOL_FREE + 6'd1 && request_address != ADDR_STALL_COUNT &&
                     !(mark_ok && mode == MODE_SETUP);
   assign mark = mark_chunk;
   assign fault_clear = writing && request_address == ADDR_FAULT ? request_data[9:0] : '0;
@@ -164,6 +172,7 @@
       ADDR_FAULT_COUNT: register_value = {16'd0, fault_count};
       ADDR_POOL_FREE: register_value = {26'd0, free_count};
       ADDR_ERASURES: register_value = {8'd0, passes, 4'd0, erasures};
+      ADDR_STALL_COUNT: register_value = stall_count;
       default: register_value = '0;
     endcase
   end
@@ -317,4 +326,20 @@
     end
   end
 
+  // Ingest stalls are counted a cycle late because ingest_valid arrives late in
+  // the cycle, and the count is cleared a cycle late so that its clear leaves
+  // the command decode through a flop.
+  always_ff @(posedge clk) begin
+    stall_seen <= ingest_valid && !ingest_ready;
+    stall_clear <= open_write || open_rebuild;
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || stall_clear) begin
+      stall_count <= '0;
+    end else if (stall_seen && stall_count != '1) begin
+      stall_count <= stall_count + 32'd1;
+    end
+  end
+
 endmodule
diff -ruN -x cases -x __pycache__ -x .pytest_cache a/tb/ppe_tb.sv b/tb/ppe_tb.sv
--- a/tb/ppe_tb.sv	2026-12-23 22:14:19.791225311 +0000
+++ b/tb/ppe_tb.sv	2026-12-23 23:58:13.958291848 +0000
@@ -44,9 +44,11 @@
   localparam logic [7:0] OP_WRITE_ASYNC = 8'h1A;
   localparam logic [7:0] OP_SHARES = 8'h1B;
   localparam logic [7:0] OP_WAIT_TRANSFERS = 8'h1C;
+  localparam logic [7:0] OP_STALL_COUNT = 8'h1D;
 
   // register addresses
   localparam logic [5:0] ADDR_FAULT = 6'h02;
+  localparam logic [5:0] ADDR_STALL_COUNT = 6'h09;
 
   localparam int OPS = 8192;
   localparam int RESULTS = 16384;
@@ -517,6 +519,57 @@
     ingest_pending = ingest_valid && ingest_ready === 1'b1;
   end
 
+  // Stalled cycles at the ingest port, the reference for STALL_COUNT. A clearing command or a core reset
+  // acts in a core cycle that the ports do not show, so stall_high restarts before the clear can act
+  // and stall_low once it surely has, and the register must lie between them. The core reset takes
+  // effect and is released at most seven edges after rst_n changes.
+  longint stall_low = 0;
+  longint stall_high = 0;
+  int reset_settle = 0;
+
+  always @(posedge clk) begin
+    if (ingest_valid === 1'b1 && ingest_ready === 1'b0) begin
+      stall_low <= stall_low + 1;
+      stall_high <= stall_high + 1;
+    end
+  end
+
+  always @(negedge clk) begin
+    if (rst_n !== 1'b1) begin
+      stall_low = 0;
+      stall_high = 0;
+      reset_settle = 8;
+    end else if (reset_settle > 0) begin
+      stall_low = 0;
+      reset_settle--;
+    end
+  end
+
+  // The engine counts a stall a cycle after it and returns the count of two cycles before the read is
+  // executed, but it executes a read only once the request has passed the synchronizer, so the value
+  // holds every stall seen up to the request and none after the acknowledge. With ingest idle and no
+  // clear in doubt the two bounds meet.
+  task automatic check_stalls(input bit exact, input bit stalled);
+    longint low;
+    longint high;
+    logic [31:0] value;
+    low = stall_low;
+    reg_read(ADDR_STALL_COUNT, value);
+    high = stall_high;
+    $display("STALL_COUNT %0d at step %0d, %0d to %0d stalled cycles at the port", value, step, low, high);
+    if ($isunknown(value)) begin
+      fail("STALL_COUNT read has unknown bits");
+    end else if (longint'(value) < low || longint'(value) > high) begin
+      fail($sformatf("STALL_COUNT read %0d, outside the %0d to %0d stalled cycles seen at the port", value, low, high));
+    end
+    if (exact && low != high) begin
+      fail($sformatf("ingest stalled %0d to %0d cycles around a read that should be exact", low, high));
+    end
+    if (stalled && value == '0) begin
+      fail("STALL_COUNT is 0 after traffic that stalls");
+    end
+  endtask
+
   task automatic push_gap(input int cycles);
     ingest_item_t item;
     item = '0;
@@ -1151,7 +1204,13 @@
             last_request = 0;
             rebuild_number = op[42:39];
           end
+          if (op[43]) begin
+            stall_high = 0;
+          end
           reg_write(op[5:0], op[37:6]);
+          if (op[43]) begin
+            stall_low = 0;
+          end
         end
         OP_READ: begin
           reg_read(op[5:0], value);
@@ -1269,6 +1328,7 @@
         end
         OP_SURVIVOR_READY: survivor_mode = int'(op[1:0]);
         OP_SHARES: check_shares(op);
+        OP_STALL_COUNT: check_stalls(op[0], op[1]);
         OP_WAIT_TRANSFERS: begin
           start = cycle;
           mark = result_transfers;
diff -ruN -x cases -x __pycache__ -x .pytest_cache a/tests/gen/gen_cases.py b/tests/gen/gen_cases.py
--- a/tests/gen/gen_cases.py	2026-12-23 22:14:19.822859871 +0000
+++ b/tests/gen/gen_cases.py	2026-12-23 23:58:13.958583062 +0000
@@ -39,6 +39,7 @@
 OP_WRITE_ASYNC = 0x1A
 OP_SHARES = 0x1B
 OP_WAIT_TRANSFERS = 0x1C
+OP_STALL_COUNT = 0x1D
 
 READY_HIGH = 0
 READY_LOW = 1
@@ -172,13 +173,14 @@
 
     def write(self, addr, value):
         run = addr == m.CTRL and value & 7 == m.RUN and self.engine.mode == m.SETUP
+        clears = addr == m.CTRL and value & 7 in (m.OPEN_WRITE, m.OPEN_REBUILD) and self.engine.mode == m.IDLE
         if run:
             self.rebuild += 1
             assert self.rebuild < 16
             self.backend = m.BackEnd(self.engine, self.seed, self.unreadable)
             self.backend.served = len(self.engine.requests)
         self.engine.reg_write(addr, value)
-        self.op(OP_WRITE, addr | (value & ALL) << 6 | int(run) << 38 | max(self.rebuild, 0) << 39)
+        self.op(OP_WRITE, addr | (value & ALL) << 6 | int(run) << 38 | max(self.rebuild, 0) << 39 | int(clears) << 43)
         self._after()
 
     def command(self, command):
@@ -193,6 +195,13 @@
         """A read whose masked value the model cannot give, such as a count of beats dropped after a reset."""
         self.op(OP_READ, addr | value << 6 | mask << 38)
 
+    def stall_count(self, exact=False, stalled=False):
+        """STALL_COUNT against the bench's own count of stalled cycles.
+
+        Exact where ingest is idle and no clear met a stall, and stalled where the run must have stalled.
+        """
+        self.op(OP_STALL_COUNT, int(exact) | int(stalled) << 1)
+
     def poll(self, addr, mask=ALL, tries=400):
         expected = self.engine.reg_read(addr)
         self.op(OP_POLL, addr | expected << 6 | mask << 38 | tries << 70)
@@ -326,14 +335,19 @@
     case = Case("workload", 400000)
     case.command(m.OPEN_WRITE)
     case.read(m.STATUS)
+    case.stall_count(exact=True)
     case.group(1)
     case.measure(1500)
+    for _ in range(3):
+        case.wait(15000)
+        case.stall_count()
     case.sync()
     case.wait_results()
     case.poll(m.STATUS)
     case.read(m.POOL_FREE)
     case.read(m.FAULT)
     case.read(m.FAULT_COUNT)
+    case.stall_count(exact=True)
     return case.finish()
 
 
@@ -621,12 +635,14 @@
     case.ready(READY_LOW_FOR, 8000)
     case.rows(60, 4, 5)
     case.poll(m.STATUS, tries=2000)
+    case.stall_count(exact=True, stalled=True)
     case.command(m.OPEN_WRITE)
     case.rows(0, 4, 6)
     case.sync()
     case.wait_results()
     case.read(m.FAULT)
     case.read(m.FAULT_COUNT)
+    case.stall_count(exact=True)
     return case.finish()
 
 
@@ -649,6 +665,17 @@
     for addr in (m.CTRL, m.STATUS, m.FAULT, m.FAULT_COUNT, m.POOL_FREE, m.ERASURES, m.MARK_CHUNK, 0x09, 0x3F):
         case.read(addr)
 
+    # STALL_COUNT ignores a write without a fault, and the address after it is unused
+    case.write(m.FAULT, 0x3FF)
+    case.write(m.STALL_COUNT, ALL)
+    case.read(m.FAULT)
+    case.read(m.FAULT_COUNT)
+    case.stall_count(exact=True)
+    case.write(0x0A, 1)
+    case.read(m.FAULT)
+    case.read(m.FAULT_COUNT)
+    case.read(0x0A)
+
     # a group and the faults of its beats
     case.command(m.OPEN_WRITE)
     case.read(m.FAULT_COUNT)
@@ -875,6 +902,7 @@
     case.poll(m.FAULT)
     case.read(m.FAULT_COUNT)
     case.read(m.POOL_FREE)
+    case.stall_count(stalled=True)
     case.command(m.OPEN_WRITE)
     case.rows(5, 1)
     case.sync()
@@ -986,6 +1014,7 @@
     case = Case("contention", 400000)
     case.seed = 25
     case.command(m.OPEN_WRITE)
+    case.stall_count(exact=True)
 
     # column accumulators: pairs of rows in step, each pair two beats behind the previous
     for col in range(m.COLS):
@@ -1000,6 +1029,9 @@
             groups = [(0, 5, 1), (5, 11, 2), (11, 16, 1), (16, 22, 2), (22, 27, 1), (27, 32, 2)]
         for first, last, group in groups:
             case.chunks([(row, col) for col in range(first, last)], stagger=True, offset=2, group=group)
+    for _ in range(3):
+        case.wait(20000)
+        case.stall_count()
     case.sync()
     case.wait_results()
 
@@ -1013,11 +1045,13 @@
     case.wait_results()
     case.read(m.FAULT)
     case.read(m.FAULT_COUNT)
+    case.stall_count(exact=True, stalled=True)
 
     # five chunks of one row at a beat offset of 2, row after row, measured once the staging buffer
     # has filled; after the reset row r takes pool bank r, so its two columns in that bank wait until
     # the end and no beat of the window puts both updates in one bank
     case.core_reset(20)
+    case.stall_count(exact=True)
     case.command(m.OPEN_WRITE)
     case.measure(2000, window=4096, minimum=625, row_interleave=True)
     for row in range(8):
@@ -1026,10 +1060,22 @@
             case.chunks([(row, col) for col in cols[first:first + 5]], stagger=True, offset=2)
     for row in range(8):
         case.chunks([(row, row), (row, row + 16)])
+    case.wait(3000)
+    case.stall_count()
     case.sync()
     case.wait_results()
     case.read(m.FAULT)
     case.read(m.FAULT_COUNT)
+    case.stall_count(exact=True, stalled=True)
+
+    # ABORT keeps the count and OPEN_REBUILD clears it
+    case.command(m.ABORT)
+    case.poll(m.STATUS)
+    case.stall_count(exact=True, stalled=True)
+    case.command(m.OPEN_REBUILD)
+    case.stall_count(exact=True)
+    case.command(m.ABORT)
+    case.poll(m.STATUS)
     return case.finish()
 
 
diff -ruN -x cases -x __pycache__ -x .pytest_cache a/tests/tracker/rtl_hierarchy.sv b/tests/tracker/rtl_hierarchy.sv
--- a/tests/tracker/rtl_hierarchy.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/tracker/rtl_hierarchy.sv	2026-12-24 01:48:30.903015865 +0000
@@ -0,0 +1 @@
+`define TRACKER_RTL_HIERARCHY
diff -ruN -x cases -x __pycache__ -x .pytest_cache a/tests/tracker/tb_tracker.sv b/tests/tracker/tb_tracker.sv
--- a/tests/tracker/tb_tracker.sv	2026-12-23 22:14:19.826270458 +0000
+++ b/tests/tracker/tb_tracker.sv	2026-12-24 01:48:30.902774393 +0000
@@ -13,6 +13,7 @@
   localparam logic [5:0] MARK_CHUNK = 6'h06;
   localparam logic [5:0] MARK_ROW_PARITY = 6'h07;
   localparam logic [5:0] MARK_COL_PARITY = 6'h08;
+  localparam logic [5:0] STALL_COUNT = 6'h09;
 
   logic                clk = 1'b0;
   logic                reg_clk = 1'b0;
@@ -863,6 +864,118 @@
     reg_write(FAULT, 32'h3ff);
   endtask
 
+  // STALL_COUNT against the bench's count of stalled edges since base, from start on: a read holds
+  // every stall seen before its request and none after its acknowledge
+  function automatic longint saturated(input longint count);
+    return count > 64'hffff_ffff ? 64'hffff_ffff : count;
+  endfunction
+
+  task automatic expect_stalls(input longint base, input longint start, input bit exact, input string name);
+    logic [31:0] data;
+    longint low;
+    longint high;
+    low = saturated(start + ingest_stalls - base);
+    reg_read(STALL_COUNT, data);
+    high = saturated(start + ingest_stalls - base);
+    check(!exact || low == high, $sformatf("%s: ingest stalled during an exact read", name));
+    check(!$isunknown(data) && longint'(data) >= low && longint'(data) <= high,
+          $sformatf("%s reads %0h, expected %0h to %0h", name, data, low, high));
+  endtask
+
+  // the update bus held until the staging buffer fills and ingest stalls
+  task automatic held_stalls(input int row, input longint base, input longint start);
+    longint stalls;
+    update_ready = 0;
+    stalls = ingest_stalls;
+    for (int col = 0; col < 8; col++) begin
+      u_back_end.push(0, row, col);
+    end
+    repeat (600) @(posedge clk);
+    expect_stalls(base, start, 1'b0, "STALL_COUNT while ingest stalls");
+    repeat (200) @(posedge clk);
+    expect_stalls(base, start, 1'b0, "STALL_COUNT while ingest stalls");
+    update_ready = 100;
+    wait_source_idle();
+    repeat (20) @(posedge clk);
+    check(ingest_stalls - stalls > 300, $sformatf("only %0d stalls with the update bus held", ingest_stalls - stalls));
+  endtask
+
+  // the stall count: increments, writes, the clears and saturation
+  task automatic stall_count();
+    logic [31:0] data;
+    logic [31:0] faults;
+    longint base;
+    reg_write(FAULT, 32'h3ff);
+    reg_write(CTRL, 32'd1);
+    wait_mode(1, 100);
+    base = ingest_stalls;
+    expect_stalls(base, 0, 1'b1, "STALL_COUNT after OPEN_WRITE");
+    held_stalls(0, base, 0);
+    expect_stalls(base, 0, 1'b1, "STALL_COUNT after the stalls");
+
+    // a write to STALL_COUNT is taken and ignored, one to the next address flags BAD_MARK
+    reg_read(FAULT_COUNT, faults);
+    reg_write(STALL_COUNT, 32'd0);
+    expect_stalls(base, 0, 1'b1, "STALL_COUNT after a write to it");
+    expect_register(FAULT, 32'h3ff, 32'h000, "FAULT after a write to STALL_COUNT");
+    expect_register(FAULT_COUNT, 32'hffff, faults, "FAULT_COUNT after a write to STALL_COUNT");
+    reg_write(6'h0a, 32'd1);
+    expect_register(FAULT, 32'h3ff, 32'h200, "FAULT after a write to address 0x0A");
+    expect_register(FAULT_COUNT, 32'hffff, faults + 1, "FAULT_COUNT after a write to address 0x0A");
+    expect_register(6'h0a, 32'hffff_ffff, 32'd0, "address 0x0A");
+    reg_write(FAULT, 32'h3ff);
+
+    // ABORT keeps the count, OPEN_REBUILD clears it
+    reg_write(CTRL, 32'd4);
+    wait_mode(0, 2000);
+    expect_stalls(base, 0, 1'b1, "STALL_COUNT after ABORT");
+    open_rebuild();
+    base = ingest_stalls;
+    expect_stalls(base, 0, 1'b1, "STALL_COUNT after OPEN_REBUILD");
+    reg_write(CTRL, 32'd4);
+    wait_mode(0, 200);
+
+    // from near the top it saturates, and OPEN_WRITE clears it
+    reg_write(CTRL, 32'd1);
+    wait_mode(1, 100);
+    // The count is set near the top through the RTL's hierarchy, which the
+    // sign-off command's flattened and mutated copies do not keep.
+`ifdef TRACKER_RTL_HIERARCHY
+    @(negedge clk);
+    force dut.u_control.stall_count = 32'hffff_ff00;
+    @(negedge clk);
+    release dut.u_control.stall_count;
+    base = ingest_stalls;
+    expect_stalls(base, 64'hffff_ff00, 1'b1, "STALL_COUNT set near the top");
+    held_stalls(1, base, 64'hffff_ff00);
+    expect_stalls(base, 64'hffff_ff00, 1'b1, "STALL_COUNT after saturating");
+    reg_read(STALL_COUNT, data);
+    check(data == 32'hffff_ffff, $sformatf("STALL_COUNT reads %0h, not saturated", data));
+`else
+    $display("saturation step left out: the bench is built without TRACKER_RTL_HIERARCHY");
+`endif
+    reg_write(CTRL, 32'd4);
+    wait_mode(0, 2000);
+    reg_write(CTRL, 32'd1);
+    wait_mode(1, 100);
+    base = ingest_stalls;
+    expect_stalls(base, 0, 1'b1, "STALL_COUNT after OPEN_WRITE from saturation");
+
+    // the core reset clears it
+    held_stalls(2, base, 0);
+    reg_write(CTRL, 32'd4);
+    wait_mode(0, 2000);
+    reg_read(STALL_COUNT, data);
+    check(data != '0, "no stall counted before the core reset");
+    @(negedge clk);
+    rst_n = 1'b0;
+    repeat (10) @(negedge clk);
+    rst_n = 1'b1;
+    wait_mode(0, 2000);
+    base = ingest_stalls;
+    expect_stalls(base, 0, 1'b1, "STALL_COUNT after the core reset");
+  endtask
+
   string test;
 
   initial begin
@@ -888,6 +1001,8 @@
     if (test != "all") begin
       if (test == "error_change") begin
         error_change();
+      end else if (test == "stall_count") begin
+        stall_count();
       end else begin
         check(1'b0, $sformatf("unknown test %s", test));
       end
@@ -932,6 +1047,7 @@
     update_ready = 100;
     interleave = 4;
     error_change();
+    stall_count();
     finish_bench();
   end
 
diff -ruN -x cases -x __pycache__ -x .pytest_cache a/tests/tracker/tracker.f b/tests/tracker/tracker.f
--- a/tests/tracker/tracker.f	2026-12-23 22:14:19.826270458 +0000
+++ b/tests/tracker/tracker.f	2026-12-24 01:48:30.903312300 +0000
@@ -16,6 +16,7 @@
 rtl/ppe_tracker_regport.sv
 rtl/ppe_tracker.sv
 $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
+tests/tracker/rtl_hierarchy.sv
 tests/tracker/tracker_tb_pkg.sv
 tests/tracker/tracker_slice_stub.sv
 tests/tracker/tracker_back_end.sv
