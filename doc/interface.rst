=======================
Taiyin-PPE interface
=======================

The engine (``ppe_top``) has three valid/ready streams on the core clock ``clk``
and a register port on its own clock ``reg_clk``. Chunks written to NAND, and
survivors read back for a rebuild, enter on the ingest stream from the flash back
end. Survivor read requests leave on the survivor stream to the same back end.
Row parities, column parities and rebuilt chunks leave on the result stream to
the buffer manager. Firmware opens write groups and rebuilds, marks erasures and
reads status through the register port.

A parity group is an array of 64 rows (stripes) by 32 columns (dies). A chunk is
1 KB, carried as 32 beats of 256 bits numbered 0 to 31. A row parity is the XOR
of the 32 data chunks of its row, and a column parity the XOR of the 64 data
chunks of its column, beat by beat.


Ports
=====

Every output except ``scan_out`` is driven by a register. Every ready is
registered, so no output depends combinationally on an input.

==================  ===  =====  =======  ===================================================================================
Port                Dir  Width  Clock    Meaning
==================  ===  =====  =======  ===================================================================================
``clk``             in   1      none     core clock, 1.0 GHz
``rst_n``           in   1      none     core reset, asynchronous, active low
``reg_clk``         in   1      none     register port clock, 200 MHz, asynchronous to ``clk``
``reg_rst_n``       in   1      none     register port reset, asynchronous, active low
``ingest_valid``    in   1      clk      a beat is offered
``ingest_ready``    out  1      clk      the engine takes the offered beat at this edge
``ingest_data``     in   256    clk      beat data
``ingest_row``      in   6      clk      row of the chunk
``ingest_col``      in   5      clk      column of the chunk
``ingest_beat``     in   5      clk      beat number, 0 to 31
``ingest_kind``     in   2      clk      0 host data, 1 survivor data chunk, 2 survivor row parity, 3 survivor column parity
``ingest_error``    in   1      clk      the survivor could not be read (data ignored)
``survivor_valid``  out  1      clk      a survivor request is offered
``survivor_ready``  in   1      clk      the back end takes the request at this edge
``survivor_req``    out  48     clk      survivor request (format below)
``result_valid``    out  1      clk      a result beat is offered
``result_ready``    in   1      clk      the buffer manager takes the beat at this edge
``result_data``     out  256    clk      beat data
``result_kind``     out  2      clk      0 row parity, 1 column parity, 2 rebuilt chunk
``result_row``      out  6      clk      row of a row parity or rebuilt chunk, 0 for a column parity
``result_col``      out  5      clk      column of a column parity or rebuilt chunk, 0 for a row parity
``result_beat``     out  5      clk      beat number
``reg_req``         in   1      reg_clk  register request
``reg_we``          in   1      reg_clk  1 write, 0 read
``reg_addr``        in   6      reg_clk  word address
``reg_wdata``       in   32     reg_clk  write data
``reg_ack``         out  1      reg_clk  register acknowledge
``reg_rdata``       out  32     reg_clk  read data, valid while ``reg_ack`` is high after a read
``scan_en``         in   1      none     scan shift enable and test enable of every clock gate, low in functional operation
``scan_in``         in   25     both     scan chain inputs
``scan_out``        out  25     both     scan chain outputs, tied low until scan is inserted
==================  ===  =====  =======  ===================================================================================

The scan chains are numbered as follows. Chain 4 is clocked by ``reg_clk`` and
every other chain by ``clk``.

===========  =====================================
Bits         Chains
===========  =====================================
``[4:0]``    tracker (4 is the ``reg_clk`` domain)
``[8:5]``    slice 0
``[12:9]``   slice 1
``[16:13]``  slice 2
``[20:17]``  slice 3
``[24:21]``  top
===========  =====================================


Streams
=======

All three streams follow the same rules. A transfer takes place at a rising edge
of ``clk`` at which valid and ready are both high. Valid never depends
combinationally on ready. Once valid is high, it stays high and the payload stays
unchanged until the transfer. Ready may rise and fall with no valid offered. While
valid is low the payload has no meaning. The engine keeps these rules on its
outputs, and the back end must keep them on the ingest stream.


Chunk ingest
------------

Beats of one chunk arrive in order, from beat 0 to beat 31, with the same row,
column, kind and error bit on every beat. Chunks can arrive in any order, and beats
of different chunks may interleave. A chunk is open from the transfer of its
beat 0 to the transfer of its beat 31. At most 8 chunks may be open at once.

A chunk is known by its kind, row and column. A row parity survivor (kind 2) takes
its row from ``ingest_row`` and ignores ``ingest_col``. A column parity survivor
(kind 3) takes its column from ``ingest_col`` and ignores ``ingest_row``.
``ingest_error`` is ignored on host data (kind 0).

Host data is taken in the WRITE mode and survivors in the REBUILD and FLUSH modes.
Survivors that arrive in the FLUSH of an ABORT are taken and discarded.
In a write group at most 32 rows may be open, where a row is open from the first
beat of its first chunk until its row parity has left on the result stream. A
beat that breaks a rule is still transferred, then dropped as listed under
`Protocol faults`_.

Ingest stalls (``ingest_ready`` low) during reset and during every clear of the
status memory (INIT), on bank conflicts, behind result backpressure, while the first beat of a row waits for a
row accumulator that a pending drain will free, while a column update of a
new group waits for that column's previous parity to leave, and while the first
beat of a row in a write group waits until that row's parity from an earlier
group has left on the result stream. It can also stall when
five or more chunks at distinct beats have updates in one bank (rows ``p`` and
``p + 16`` and columns ``c`` and ``c + 16`` share a bank). A stall never loses a
beat. In a write group whose beats never put their row and column update in one
bank, and in which at most four chunks at distinct beats have updates in one bank,
the engine takes one beat every cycle in steady state. STALL_COUNT counts the stalled cycles (see
`STALL_COUNT`_).


Survivor requests
-----------------

In a rebuild the engine asks the back end for every chunk it needs to recover an
erased chunk. Each request names one chunk of the array, or one row or column
parity. The back end answers every request it has taken with exactly one chunk of
32 beats on the ingest stream, of the kind that the ``what`` field gives, with
``ingest_error`` set if it could not be read.

===========  =============  ================================================================================================
Bits         Field          Meaning
===========  =============  ================================================================================================
``[5:0]``    row            row of the chunk or row parity, 0 for a column parity
``[10:6]``   col            column of the chunk or column parity, 0 for a row parity
``[12:11]``  what           0 data chunk (answer kind 1), 1 row parity (kind 2), 2 column parity (kind 3)
``[13]``     rebuilt        the chunk was rebuilt in an earlier pass and must be read from the buffer manager, not from NAND
``[14]``     column pass    1 in a column pass, 0 in a row pass
``[20:15]``  target row     row of the erased chunk being rebuilt
``[25:21]``  target column  column of the erased chunk being rebuilt
``[31:26]``  pass           pass number, 0 for the first pass after RUN, modulo 64
``[47:32]``  sequence       request number, 0 for the first request after RUN, modulo 65536
===========  =============  ================================================================================================

A row pass asks, for each target, for the 31 other data chunks of the target's
row in column order and then for that row's parity. A column pass asks for the 63
other data chunks of the target's column in row order and then for that column's
parity. Targets are served one at a time in index order, and the sequence number
follows the order of issue.
Answers may come in any order and interleave, within the limit of 8 open chunks.
A request for a chunk rebuilt in an earlier pass of the same rebuild is issued
only after the last beat of that rebuilt chunk has been transferred on the result
stream.


Result stream
-------------

Each result is a chunk of 32 beats with its kind, row, column and beat number on
every beat. Beats of one result leave in order, from beat 0 to beat 31. Beats of
different results may interleave, so the buffer manager must sort them by tag.
Two results with one tag never interleave: beat 0 of a result leaves only after
beat 31 of the previous result with its tag.

====  ==========  ==========  ======================================================
Kind  Row         Column      Produced when
====  ==========  ==========  ======================================================
0     row         0           the 32 data chunks of the row are complete
1     0           column      the 64 data chunks of the column are complete
2     target row  target col  a rebuild of that chunk has received all its survivors
====  ==========  ==========  ======================================================

``result_ready`` may stay low for any time. The engine then stalls and loses
nothing.


Register port
=============

The register port uses a four-phase handshake on ``reg_clk``.

#. Firmware raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``
   and keeps them stable while ``reg_req`` is high.
#. The engine executes the access once in the core domain and raises
   ``reg_ack``. For a read, ``reg_rdata`` holds the data while ``reg_ack`` is
   high.
#. Firmware lowers ``reg_req``.
#. The engine lowers ``reg_ack``.

Firmware must not raise ``reg_req`` again until it has seen ``reg_ack`` low. The
value of ``reg_rdata`` after a write has no meaning. An access takes a few
``reg_clk`` cycles, because the request and the acknowledge each pass a two-flop
synchronizer, and longer when it meets INIT (see `STATUS`_).


Registers
=========

Registers are 32 bits wide and live in the core domain. Bits outside the listed
fields read 0 and are ignored on a write, except in the marks (see `Marks`_). Reads of a write-only register return 0.
Writes to a read-only register, STALL_COUNT included, are ignored and not flagged.
Addresses 0x0A to 0x3F are unused. They read 0, and a write to one of them is
ignored and flags BAD_MARK.

=======  ===============  ======  ===========  ==============================================
Address  Name             Access  After reset  Contents
=======  ===============  ======  ===========  ==============================================
0x00     CTRL             W       none         command
0x01     STATUS           R       0x00000008   mode, ready for a command, last rebuild result
0x02     FAULT            R/W1C   0x00000000   sticky fault bits
0x03     FAULT_COUNT      R       0x00000000   dropped beats, ignored commands and marks
0x04     POOL_FREE        R       0x00000020   free row accumulators
0x05     ERASURES         R       0x00000000   erasures remaining and passes run
0x06     MARK_CHUNK       W       none         mark a chunk erased
0x07     MARK_ROW_PARITY  W       none         mark a row parity unreadable
0x08     MARK_COL_PARITY  W       none         mark a column parity unreadable
0x09     STALL_COUNT      R       0x00000000   stalled ingest cycles
=======  ===============  ======  ===========  ==============================================


CTRL
----

=========  =======  ============================================
Bits       Field    Meaning
=========  =======  ============================================
``[2:0]``  command  1 OPEN_WRITE, 2 OPEN_REBUILD, 3 RUN, 4 ABORT
=========  =======  ============================================

A command is judged against the mode in the cycle in which it is executed. A beat
is judged against the mode in the cycle in which it leaves the lookup, up to three
beats after its transfer and later while ingest stalls, so a beat taken before a
command, or before the INIT that it starts, can be judged after it. A
command that does not fit that mode, and the codes 0, 5, 6 and 7, are ignored,
counted in FAULT_COUNT and flag BAD_COMMAND. OPEN_WRITE, OPEN_REBUILD and the end
of an ABORT each pass through INIT while the status memory is cleared.

============  ============================  ================================================================================================================================
Command       Accepted in                   Effect
============  ============================  ================================================================================================================================
OPEN_WRITE    IDLE                          clears FAULT_COUNT, STALL_COUNT and the chunk states, sets every row count to 32 and every column count to 64, enters WRITE
OPEN_REBUILD  IDLE                          clears FAULT_COUNT, STALL_COUNT, the chunk states, the counts, the unreadable parity marks, ERASURES and STATUS[4], enters SETUP
RUN           SETUP                         starts the first pass (a row pass), enters REBUILD
ABORT         WRITE, SETUP, REBUILD, FLUSH  enters FLUSH, clears every accumulator and the chunk states, then enters IDLE
============  ============================  ================================================================================================================================

An ABORT in the FLUSH between two rebuild passes aborts the rebuild. An ABORT in the
FLUSH of an earlier ABORT has no further effect and is not a fault. A FLUSH that
follows an ABORT ends only when every survivor chunk requested before it has arrived
and been discarded and every accumulator has been cleared. A write group ends, and the engine returns to
IDLE, when the last of its 2,048 chunks completes. The parities still being drained
then leave afterwards, and the next group's updates to those accumulators wait for
them. The first chunk of a row in the next group waits until that row's previous
parity has left on the result stream, so while ``result_ready`` is held low it can
stall ingest for as long. Result backpressure can hold the last beat in the lookup,
so firmware reads STATUS for IDLE before its next command.


STATUS
------

=========  =============  =========================================================
Bits       Field          Meaning
=========  =============  =========================================================
``[2:0]``  mode           0 IDLE, 1 WRITE, 2 SETUP, 3 REBUILD, 4 FLUSH, 5 INIT
``[3]``    command ready  1 in IDLE and SETUP, where the engine waits for a command
``[4]``    recovered      1 when the last rebuild ended with no erasure remaining
=========  =============  =========================================================

REBUILD is shown until the pass has scanned every row or column and placed its
last request on the survivor port, taken or not, and FLUSH while a pass end, the end
of the rebuild or an ABORT waits for outstanding survivors, drains and clears.
INIT is held while the memories are cleared after a core reset, and while the
status memory is cleared after OPEN_WRITE and OPEN_REBUILD and at the end of an
ABORT. The engine holds a register access, without acknowledging it, until INIT
has ended and then executes it. A read therefore never returns INIT, STATUS read
after OPEN_WRITE shows WRITE, and STATUS read after OPEN_REBUILD shows SETUP. An
aborted rebuild leaves STATUS[4] at 0.


FAULT
-----

Each bit is set by its event and stays set until firmware writes 1 to it or the
core is reset. Writing 0 leaves a bit unchanged. If an event and a clear of its
bit fall in the same cycle, the bit stays set.

===  ===============  ================================================================================================
Bit  Name             Set by
===  ===============  ================================================================================================
0    OUT_OF_SEQUENCE  a beat that is neither beat 0 of a chunk that is not open nor the expected beat of an open chunk
1    WRONG_KIND       host data outside WRITE, or a survivor outside REBUILD and FLUSH
2    DUPLICATE        beat 0 of a host chunk that has already completed in this group
3    ROW_COMPLETE     beat 0 of a host chunk in a row whose 32 chunks have completed
4    POOL_EMPTY       beat 0 of the first chunk of a row while no row accumulator is free and no drain of a row accumulator is pending
5    BAD_COMMAND      a command that does not fit the mode, or an unused code
6    TOO_MANY_OPEN    beat 0 of a chunk while 8 chunks are open
7    UNREADABLE       a survivor chunk with the error bit
8    NOT_REQUESTED    beat 0 of a survivor chunk that is not outstanding
9    BAD_MARK         a mark outside SETUP, a mark with a bit set above its field, or a write to an unused address
===  ===============  ================================================================================================


FAULT_COUNT, POOL_FREE and ERASURES
-----------------------------------

===========  ===========  =========  ===========================================================================================================
Register     Bits         Field      Meaning
===========  ===========  =========  ===========================================================================================================
FAULT_COUNT  ``[15:0]``   count      dropped beats plus ignored commands and marks, saturating at 0xFFFF, cleared by OPEN_WRITE and OPEN_REBUILD
POOL_FREE    ``[5:0]``    free       row accumulators not held by a row and with no drain or clear pending, 0 to 32
ERASURES     ``[11:0]``   remaining  data chunks marked or found erased and not yet rebuilt
ERASURES     ``[23:16]``  passes     passes finished since the last RUN, saturating at 255
===========  ===========  =========  ===========================================================================================================

ERASURES keeps its value from the end of a rebuild until the next OPEN_REBUILD.
Only a core reset and OPEN_REBUILD clear ERASURES. OPEN_WRITE and ABORT leave it unchanged.
POOL_FREE follows the pool two cycles late.
An unreadable survivor is flagged but is not a dropped beat and is not counted.


STALL_COUNT
-----------

===========  ==========  =====  ==========================================================================
Register     Bits        Field  Meaning
===========  ==========  =====  ==========================================================================
STALL_COUNT  ``[31:0]``  count  cycles in which a beat was offered and not taken, saturating at 0xFFFFFFFF
===========  ==========  =====  ==========================================================================

A stalled cycle is a rising edge of ``clk`` at which ``ingest_valid`` is high and
``ingest_ready`` is low, whatever the cause. Firmware reads the count to see what
bank conflicts, the bank interleave limit and result backpressure cost on its own
traffic. Result backpressure includes the cycles in which the first beat of a row
waits for that row's parity from an earlier group to leave. The count is cleared
where FAULT_COUNT is, by a core reset and by an accepted OPEN_WRITE or
OPEN_REBUILD. ABORT leaves it unchanged. Stalls in INIT are
counted, and stalls while the core reset is in effect are not, except in its last
cycle, so a stall at any of the first eight ``clk`` edges after ``rst_n`` rises may or
may not be counted.

The engine registers each stall before it counts it, so the count follows the port
one cycle late. A read executed in cycle n returns the stalls up to cycle n-2. The
clear is registered as well, so a clearing command executed in cycle n loses the
stalls up to cycle n, and the new count starts with the stall of cycle n+1. A read is executed only after its request has passed the
synchronizer, so a read taken while traffic stalls holds every stall before
``reg_req`` rose and none after ``reg_ack`` rose. While ingest is idle from the
request to the acknowledge, the value read is exact.


Marks
-----

Marks are taken only in SETUP. A mark in any other mode, or with a bit set above
its field, is ignored, counted and flags BAD_MARK.

===============  ==========  =====  =====================================================================================================
Register         Bits        Field  Effect
===============  ==========  =====  =====================================================================================================
MARK_CHUNK       ``[5:0]``   row    with col, marks that data chunk erased and raises its row count, its column count and ERASURES by one
MARK_CHUNK       ``[10:6]``  col
MARK_ROW_PARITY  ``[5:0]``   row    the row parity is unreadable, so row passes skip that row
MARK_COL_PARITY  ``[4:0]``   col    the column parity is unreadable, so column passes skip that column
===============  ==========  =====  =====================================================================================================

Marking a chunk that is already erased changes nothing and is not flagged.


Rebuild passes
==============

RUN starts pass 0, a row pass, and passes then alternate between rows and
columns. A row pass takes every row with exactly one erasure and a readable row
parity. A column pass takes every column with exactly one erasure and a readable
column parity. Each target gets its own accumulator, and the pass requests its
survivors only after it holds that accumulator.

When every survivor of a target has arrived, the accumulator holds the lost chunk
and leaves on the result stream as a rebuilt chunk. The chunk is then no longer
erased, and its row and column counts and ERASURES fall by one. An unreadable data
survivor abandons its target, whose accumulator is cleared, and marks that
survivor erased, which raises its counts and ERASURES. An unreadable parity
abandons its target and marks that parity unreadable, which is not a new erasure.
The remaining requests of an abandoned target are not issued, except at most one
that was prepared before its error beat was judged, which is issued and its answer
discarded. Its survivors
already requested are still awaited and discarded. A discarded survivor is taken at
the ingest port like any other beat, but it is never sent to the slices and never
waits for them. While the slices hold back updates, discarded survivors are still
taken until the beats with updates waiting in the engine fill it. A requested
survivor whose beat 0 finds 8 chunks open is dropped and flagged TOO_MANY_OPEN,
counts as arrived, and is treated as unreadable. A survivor with the error bit is flagged UNREADABLE and
marked even when its target has already been abandoned, but during an ABORT it is
only flagged.

A pass ends when all its survivors have arrived and its accumulators are
released. The next pass starts only after every chunk rebuilt in the ending pass
has left on the result stream. The rebuild stops when a row pass and a column pass
in succession have neither rebuilt a chunk nor marked a new erasure. The engine
then returns to IDLE, with ERASURES giving the chunks still lost and STATUS[4]
set if none is. A RUN with nothing erased therefore runs one row pass and one column
pass, and ERASURES reports 2 passes.


Protocol faults
===============

A fault never stops the engine. A beat that fails more than one check is judged
by the first check in the order of this table, sets that single bit and adds one to
FAULT_COUNT. The checks marked "beat 0" apply to the first beat of a chunk, and
a beat 0 of a chunk that is already open fails OUT_OF_SEQUENCE. A
chunk whose beat 0 is dropped is not opened, so each of its later beats is dropped
as OUT_OF_SEQUENCE.

===============  ========  ===  ========================================  =======
Check            Beats     Bit  Outcome                                   Counted
===============  ========  ===  ========================================  =======
WRONG_KIND       all       1    beat dropped                              yes
OUT_OF_SEQUENCE  all       0    beat dropped                              yes
NOT_REQUESTED    beat 0    8    beat dropped                              yes
ROW_COMPLETE     beat 0    3    beat dropped                              yes
DUPLICATE        beat 0    2    beat dropped                              yes
TOO_MANY_OPEN    beat 0    6    beat dropped                              yes
POOL_EMPTY       beat 0    4    beat dropped                              yes
UNREADABLE       chunk     7    target abandoned, chunk or parity marked  no
BAD_COMMAND      register  5    command ignored                           yes
BAD_MARK         register  9    mark or write ignored                     yes
===============  ========  ===  ========================================  =======


Rules for the neighbours
========================

The engine relies on these rules. It detects and reports a break of most of them,
but does not recover the lost data.

* Beats of one chunk are sent in order, with the same row, column, kind and error
  bit on every beat.
* At most 8 chunks are open at once.
* At most 32 rows of a write group are open at once.
* Host data is sent only in a write group, and survivors only as requested, each
  requested chunk exactly once.
* Every survivor request taken is answered. A rebuild, and an ABORT of it, waits
  for every requested chunk, so a lost answer holds the engine in FLUSH until a
  core reset.
* After a core reset the back end cancels every survivor read still outstanding
  before it sends a new survivor. The engine keeps no record of requests made
  before the reset.
* Firmware keeps the four-phase handshake, sends commands in the modes that take
  them, and marks erasures only in SETUP.
* ``scan_en`` is low in functional operation.


Requests that meet
==================

==================================================================  =================================================================================
Case                                                                Outcome
==================================================================  =================================================================================
Updates to one accumulator line close together (interleaved beats)  each update is applied to a value that holds every older update, so none is lost
Row and column update of one beat in the same bank                  the beat takes two or more cycles and both updates are applied
An update and the drain or clear of one accumulator                 the drain rides on the beat that completes the accumulator and includes that beat
Updates to an accumulator that is being drained or cleared          none is sent until the accumulator is released, so the next group waits
Two chunks completing on one status word (eight chunks a word)      both states are kept, in either order
Several drains at once                                              all finish, beats of one result in order, results interleaved in any order
A FAULT bit set by an event and cleared by firmware in one cycle    the bit stays set
A FAULT_COUNT event and the clearing command in one cycle           the order is free, so the count reads 0 or 1 after it
A stall and the command that clears STALL_COUNT in one cycle        the stall is lost, and the new count starts with the next cycle's stall
A command in a mode that does not take it                           ignored, counted, BAD_COMMAND
ABORT in the cycle in which a group or a rebuild ends               the order is free, so the ABORT takes effect or is ignored and flags BAD_COMMAND
A register read while the engine changes that register              the value of the cycle in which the read is executed, except for STALL_COUNT
A stall and a read of STALL_COUNT in one cycle                      the read leaves out that stall and the one before it, and the next read has both
A survivor of an abandoned target or of an aborted rebuild          discarded, flagging UNREADABLE only if it has the error bit
A survivor chunk whose error bit changes between beats              unreadable from its first beat with the bit, which alone flags UNREADABLE
A chunk rebuilt in one pass and needed in the next                  requested with the rebuilt bit, only after it has left on the result stream
A row opened in a new group while its previous parity is leaving    its first beat waits until beat 31 of that parity has been transferred
Beats of a host chunk that is open at an ABORT                      dropped, as WRONG_KIND outside WRITE or as OUT_OF_SEQUENCE in a new group
A survivor that arrives after its rebuild has ended                 dropped as WRONG_KIND
A register access during INIT                                       held without acknowledge and executed when INIT ends
==================================================================  =================================================================================


Resets
======

``rst_n`` and ``reg_rst_n`` are asserted asynchronously and are taken into their
domains through a two-flop synchronizer, after which the logic is reset
synchronously. Each must stay asserted for at least three cycles of its clock.
The core reset reaches every partition in the same cycle, at most seven ``clk`` edges
after ``rst_n`` falls, and is released the same way after it rises. The engine then
clears every accumulator line and the status memory (INIT). The tracker's 256
status words set the length of INIT.

No port accepts a transfer while the logic behind it is in reset.
``ingest_ready``, ``survivor_valid`` and ``result_valid`` are low from the eighth
``clk`` edge after ``rst_n`` falls at the latest until INIT has finished. ``reg_ack`` falls at the first
``reg_clk`` edge at which ``reg_rst_n`` is low and stays low until the register side
has left reset.

========================================  ============================================================================================================================
Event                                     Outcome
========================================  ============================================================================================================================
``rst_n`` alone, core traffic             streams stop, chunks in flight and results not yet transferred are lost, and registers return to their reset values
``rst_n`` alone, chunk open at the reset  its beats that arrive after the reset are dropped, as WRONG_KIND outside WRITE or as OUT_OF_SEQUENCE in a new group
``rst_n`` alone, register access          an access already executed completes with its data, and one not yet executed is executed after INIT against the reset values
``reg_rst_n`` alone, register access      the access in flight is never acknowledged, and a write in flight may or may not take effect
``reg_rst_n`` alone, after the reset      no new access starts until the acknowledge from the core side is low
``reg_rst_n`` alone, core traffic         goes on unchanged, and the registers keep their values
========================================  ============================================================================================================================

A reset of either domain alone never completes a register access with wrong data.
A request raised in the first ``reg_clk`` cycle after either reset ends is
executed normally.


Port timing
===========

Each budget is the delay outside the engine, counted from the mean arrival of the
port's clock at the engine's port registers. That arrival is the reference clock
which the engine shares with its neighbours, so the engine's clock insertion delay
does not shorten a budget. The clock arrival window inside the engine bounds skew,
not port timing.

====================================================  ======  =======  ========  ========
Ports                                                 Dir     Clock    Max (ps)  Min (ps)
====================================================  ======  =======  ========  ========
``ingest_*``, ``survivor_ready``, ``result_ready``    in      clk      450       0
``ingest_ready``                                      out     clk      500       0
``survivor_valid``, ``survivor_req``                  out     clk      500       0
``result_*`` outputs                                  out     clk      400       0
``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``  in      reg_clk  2500      0
``reg_ack``, ``reg_rdata``                            out     reg_clk  2500      0
``scan_in``, ``scan_out``, func mode                  in/out  clk      300       0
``scan_in``, ``scan_out``, shift mode                 in/out  clk      3000      0
====================================================  ======  =======  ========  ========

Scan chain 4 is timed against ``reg_clk`` with the same figures. The budgets of
``ingest_ready`` and of the scan ports are the engine's own, because the chip's
targets give none for them.


Partition ports
===============

The top holds one tracker (``u_tracker``) and four slices (``u_slice0`` to
``u_slice3``). Every partition port below is driven by a register and received by a
register in the other level, through the top's own pipeline flops.
Each partition takes ``rst_n`` as a synchronous active-low reset, which it
registers once more.


Accumulator id
--------------

=============  ============================================================
Bits of ``a``  Meaning
=============  ============================================================
``[1:0]``      slice
``[3:2]``      bank within the slice
``[5:4]``      entry within the bank
``[5] = 0``    row accumulator of the pool, index ``a[4:0]``
``[5] = 1``    column accumulator of column ``a[4:0]`` (column c is 32 + c)
=============  ============================================================

Inside a slice an accumulator is known by its local id ``a[5:2]`` (entry, bank).
Line ``b`` of an accumulator lies in macro ``b[0]`` of its bank at address
``{entry, b[4:1]}``.


Update bus
----------

The tracker sends one beat a cycle with a row slot and a column slot. The row
slot always names a row accumulator and the column slot a column accumulator, so
the two never name the same one. In a rebuild only one slot is used.

===============  ===  =====  ==================================================
Tracker port     Dir  Width  Meaning
===============  ===  =====  ==================================================
``upd_valid``    out  1      a beat is offered
``upd_ready``    in   1      the top's first stage takes the beat
``upd_data``     out  256    beat data
``upd_beat``     out  5      line number
``upd_row_en``   out  1      the row slot carries an operation
``upd_row_op``   out  2      0 update, 1 update then drain, 2 update then clear
``upd_row_acc``  out  6      accumulator id
``upd_row_tag``  out  13     result tag, used with a drain
``upd_col_en``   out  1      the column slot carries an operation
``upd_col_op``   out  2      as ``upd_row_op``
``upd_col_acc``  out  6      accumulator id
``upd_col_tag``  out  13     result tag, used with a drain
===============  ===  =====  ==================================================

An update XORs the beat into line ``upd_beat``. A drain, after the update, sends
all 32 lines to the result stream with the tag and writes zero back. A clear,
after the update, writes zero to all 32 lines and sends nothing. The tag is
``{kind[1:0], row[5:0], col[4:0]}`` with the result kinds of the result stream.

The top registers the beat once (stage F) and offers each slot to the slice that
owns its accumulator (``acc[1:0]``). A slot is taken at an edge at which its valid
and the slice's ready are high, and F retires the beat once every slot that it
carries has been taken, at the same or different edges. A beat reaches the slice
queue register two edges after the tracker output register.

=================  ===  =====  ===================================================================================
Slice port         Dir  Width  Meaning
=================  ===  =====  ===================================================================================
``upd_data``       in   256    beat data, shared by all slices
``upd_beat``       in   5      line number, shared
``upd_row_valid``  in   1      F holds a row slot for this slice that has not been taken
``upd_row_op``     in   2      operation
``upd_row_acc``    in   4      local id ``a[5:2]``
``upd_row_tag``    in   13     result tag
``upd_row_ready``  out  1      registered, high when the row queue will hold fewer than ``PORT_QUEUE_DEPTH`` entries
``upd_col_valid``  in   1      F holds a column slot for this slice that has not been taken
``upd_col_op``     in   2      operation
``upd_col_acc``    in   4      local id ``a[5:2]``
``upd_col_tag``    in   13     result tag
``upd_col_ready``  out  1      registered, as ``upd_row_ready`` for the column queue
=================  ===  =====  ===================================================================================


Result
------

Each slice sends its result beats from a registered FIFO, under the stream rules.
The top merges the four slices in a chain of two-input round-robin stages, slice 0
first, and drives ``result_*`` from the last stage's register.

=============  ===  =====  ==============================================
Slice port     Dir  Width  Meaning
=============  ===  =====  ==============================================
``res_valid``  out  1      a result beat is offered
``res_ready``  in   1      the merge stage takes it
``res_data``   out  256    beat data
``res_tag``    out  18     ``{kind[1:0], row[5:0], col[4:0], beat[4:0]}``
=============  ===  =====  ==============================================


Release and rebuilt chunks
--------------------------

=====================  ===  =====  ==================================================================================================
Port                   Dir  Width  Meaning
=====================  ===  =====  ==================================================================================================
slice ``rel_pulse``    out  16     bit ``i`` pulses for one cycle when local accumulator ``i`` has finished a drain or clear
tracker ``rel_pulse``  in   64     bit ``a`` pulses for one cycle when accumulator ``a`` is released
``rebuilt_left``       in   1      high for one cycle from the second edge after beat 31 of a rebuilt chunk leaves on ``result_*``
``row_left``           in   1      high for one cycle from the second edge after beat 31 of a row parity leaves on ``result_*``
``row_left_row``       in   6      row of that row parity, valid with ``row_left``
=====================  ===  =====  ==================================================================================================

A slice pulses ``rel_pulse`` once all 32 lines are zero and, for a drain, every
beat is in its result FIFO. The top delays the pulses of every slice by the same
two stages and maps bit ``i`` of slice ``s`` to tracker bit ``4*i + s``.
