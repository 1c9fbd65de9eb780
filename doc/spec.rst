==========================
Taiyin-PPE specification
==========================

Taiyin-PPE is the product-parity engine of the SSD controller. Every 1 KB chunk
written to NAND is XORed into two accumulators at once: the row accumulator of its
stripe, across dies, and the column accumulator of its die, across wordline groups.
Finished row and column parities leave on the result stream and are stored outside
the engine. When chunks are lost, the engine rebuilds them by alternating row and
column passes. Each pass recovers every chunk that is the only erasure in its row
or column, and the passes repeat until they stop making progress.

The engine works on one parity group at a time, an array of 64 rows by 32 columns
(2,048 chunks). A chunk is 32 beats of 256 bits, and beat ``b`` of a chunk is XORed
into line ``b`` of each of its accumulators. It is built in ASAP7 for a 1.0 GHz
core clock as two hardened partitions and a top:

==============  ===========================================  ==============================================================================
Level           Module and instances                         Contents
==============  ===========================================  ==============================================================================
stripe tracker  ``ppe_tracker``, ``u_tracker``               ingest and lookup, staging buffer, group state, rebuild passes, register block
slice           ``ppe_slice``, ``u_slice0`` to ``u_slice3``  port queues, four banks of two SRAMs, drains, result FIFO
top             ``ppe_top``                                  reset and clock, update distribution, result merge, release pipeline
==============  ===========================================  ==============================================================================

The ports, the register map and every protocol rule are given in the
*Taiyin-PPE interface*. This specification covers the design behind them.


Operation
=========

Write groups
------------

Firmware opens a write group with the OPEN_WRITE command. The flash back end then
sends every chunk it writes to NAND on the ingest stream, beat by beat, with its row,
column and beat number. Chunks arrive in any order, and beats of up to 8 chunks may
interleave. Each row count starts at 32 and each column count at 64. When beat 31
of a chunk is accepted the chunk is complete, and the counts of its row and column
fall by one. The beat that takes a count to zero also carries the drain of that
accumulator, which sends its 32 lines to the result stream as the row or column
parity. The group ends when all 2,048 chunks are complete.

The engine takes one beat a cycle (32 GB/s) when the row and column updates of each
beat fall in different banks. A beat whose two updates share a bank takes two or
more cycles.

Rebuilds
--------

Firmware opens a rebuild with OPEN_REBUILD, marks the lost chunks and any unreadable
parities in the SETUP mode, and starts the passes with RUN. The row and column
counts then hold erasures. A row pass takes every row with exactly one erasure
and a readable row parity. For each such row it takes a row accumulator, finds the
erased column in the status memory, and requests the 31 surviving data chunks and
the row parity on the survivor stream. A column pass does the same with the 63
surviving data chunks and the column parity, in the column accumulator. When the
last survivor of a target has been XORed in, the accumulator holds the lost chunk
and is drained to the result stream as a rebuilt chunk. The chunk then becomes
rebuilt and its row and column counts fall by one.

A survivor request for a chunk rebuilt in an earlier pass of the same rebuild has
its rebuilt bit set, so the back end fetches it from the buffer manager rather than
from NAND. A pass starts only after every chunk rebuilt in the previous pass has
left on the result stream, which the top reports to the tracker with
``rebuilt_left``.


Units
=====

=================  =======  ================================================================================================
Unit               Level    Contents
=================  =======  ================================================================================================
ingest and lookup  tracker  ingest register, open-chunk table, row tag table, pool allocator, column mapping, chunk checks
staging buffer     tracker  128-beat FIFO in two 64x256 SRAMs, even entries in one and odd in the other, bypassed when empty
group state        tracker  status SRAM behind a merging write queue, row and column counts, drain issue
pass sequencer     tracker  rebuild passes, survivor requests, outstanding survivor count
register block     tracker  register port in the ``reg_clk`` domain and the handshake into the core domain
distribution       top      stage F of the update bus, slice decode, pending flags
result merge       top      chain of three two-input round-robin stages, ``rebuilt_left``, ``row_left``
reset and release  top      core reset synchronizer and pipeline, release pipeline
port queues        slice    a row queue and a column queue, ``PORT_QUEUE_DEPTH`` entries each
banks              slice    four banks, each with two 64x256 SRAMs and a read-modify-write pipeline
drain and result   slice    a drain engine per bank, result FIFO, release pulses
=================  =======  ================================================================================================


Ingest and lookup
-----------------

The ingest register takes each beat from the port. The open-chunk table holds up
to 8 open chunks in flops, each with the beat it expects next. A beat is accepted
only as beat 0 of a chunk that is not open or as the expected beat of an open one,
and the chunk checks of the *Taiyin-PPE interface* (section Protocol faults) drop
every other beat.

The register block counts stalled ingest cycles for STALL_COUNT. ``ingest_valid``
arrives late in the cycle, since the tracker's input budget leaves 530 ps of the
1,000 ps period outside the partition (see Port budgets). The stall
(``ingest_valid`` high and ``ingest_ready`` low) is therefore registered first, and
the 32-bit saturating counter increments from that flop, one cycle after the port.
Its clear is registered too, so that the command decode ends in a flop.

There are 64 accumulators of 1 KB. The 32 column accumulators are fixed, column
``c`` using accumulator ``32 + c``. The 32 row accumulators form a pool. A row gets
one through the row tag table (64 entries of valid and pool index) when its first
beat arrives, and returns it when its parity has been drained.

The pool accumulator is released once every drained beat is in its slice's result
FIFO, before the beats have left the engine, and the row tag table is cleared at
OPEN_WRITE. A row of the next group can then take an accumulator in another
slice, and the result merge would interleave its parity with the beats of the
previous parity of that row still queued, both under one tag. The lookup
therefore keeps a flag per row, set when the row's drain is marked and cleared
by ``row_left`` for that row. OPEN_WRITE copies the flags into a second set of
flags, which ``row_left`` also clears. While a row's second flag is set, the
beat 0 of a host chunk that would take a new accumulator for that row waits in
the lookup register, so the row opens only after its previous parity has left.
Rows drained in the current group never have the second flag set, so a chunk of
a completed row is dropped as ROW_COMPLETE or DUPLICATE without waiting. Column
parities always drain through one accumulator and FIFO, and a rebuilt chunk's
next use waits for ``rebuilt_left``, so neither needs the flags. Like the other
stalls of the lookup, the wait is decided from flops alone.

================  =======================================
Accumulator bits  Meaning
================  =======================================
``a[1:0]``        slice
``a[3:2]``        bank within the slice
``a[5:4]``        entry within the bank, 32 lines each
``a[5] = 0``      row pool, index ``a[4:0]``
``a[5] = 1``      column accumulator of column ``a[4:0]``
================  =======================================

Each bank therefore holds two row and two column accumulators. A beat whose row
accumulator ``p`` and column accumulator ``32 + c`` have ``p[3:0] = c[3:0]`` is a
bank conflict.

The allocator treats the pool as 16 banks (``p[3:0]``) of two entries (``p[4]``)
and keeps a bank pointer. It takes the first bank at or after the pointer that has a
free entry and no drain in progress, and falls back to the first bank with a free
entry when every such bank is draining. Entry 0 of the bank is taken before entry 1,
and the pointer then moves to the bank after the one taken. The pointer is 0 after a
core reset and carries over from one group to the next. Successive rows
therefore fall in different slices and then different banks, and a drain shares
its bank with the row being filled only when no other bank is free. The next index
is picked in the same cycle as a take, so rows can open on consecutive beats.

When the pool is empty and a drain of a row accumulator is pending, the beat that
opens a row waits for the release and is then accepted. When the pool is empty and
no drain of a row accumulator is pending, the
beat can never be served, so it is dropped and flagged POOL_EMPTY rather than
stalling ingest for good. This is why at most 32 rows may be open at once.
A ``rel_pulse`` bit for an accumulator with nothing pending is ignored.

Staging buffer
--------------

The staging buffer absorbs beats while the update bus is stalled. It is a 128-beat
FIFO in two 64x256 SRAMs, with even entries in one and odd entries in the other,
so that one write and one read can proceed every cycle. When it is empty, beats
bypass it straight to the output register. Its side information is kept compact,
with each entry holding a small chunk index and the beat number, and a table of
open chunk descriptors (accumulator ids and tags) that frees an entry when its last
beat leaves the buffer.

Survivor beats of an abandoned target are dropped in the lookup and never reach the
update bus. A chunk of that target that was open at the abandonment may still have
beats in the buffer, so its next beat enters the buffer as an entry with no
operation, which frees the chunk's descriptor behind those beats. Such an entry is
dropped at once when the buffer is empty. Otherwise it leaves the buffer in the
cycle in which it reaches the head, whether or not the output register is free,
and it takes no cycle of the update bus. Every later beat of the chunk is dropped
in the lookup.

Group state
-----------

Each chunk has a 4-bit state in the 256x32 status SRAM, eight chunks a word, at
word ``{row, col[4:3]}`` and nibble ``col[2:0]``. The macro has no write mask and
eight chunks share a word, so completions of neighbouring columns could overwrite
each other. State changes therefore go through a small write queue that merges
writes to one word and forwards pending values to reads. The queue has six entries,
so that eight chunks completing in step still leave ingest at one beat a cycle. A
beat-0 status read goes ahead of queued merges unless a beat is waiting for queue
room. The row counts (6 bits) and column counts (7 bits) are kept in flops.

==========  =========  ==============================================================
Bits        Value      Meaning
==========  =========  ==============================================================
``[1:0]``   0          clear (not yet written in a write group, present in a rebuild)
``[1:0]``   1          WRITTEN, completed in this write group
``[1:0]``   2          ERASED, marked or found unreadable
``[1:0]``   3          REBUILT in an earlier pass of this rebuild
``[2]``     1          REQUESTED, set when its survivor request is issued and cleared
                       by beat 0 of that survivor
``[3]``     0          unused
==========  =========  ==============================================================

The status SRAM is cleared by 256 writes (INIT) after a core reset, after OPEN_WRITE
and OPEN_REBUILD, and at the end of an ABORT.

The tracker sends no update to an accumulator between its drain and its release.
The next group's updates to a column therefore wait for the release of that
column's previous parity, and a row accumulator returns to the pool only when
released. The first beat of a row in the next group waits until that row's
previous parity has left the result stream (Ingest and lookup).

Update bus and distribution
---------------------------

The tracker output register drives one beat a cycle with a row slot and a column
slot (see the *Taiyin-PPE interface*, section Update bus). A drain or clear rides on
the beat that completes its accumulator, as a flag on that slot with its result
tag, so it needs no bus cycle of its own and follows every update to that
accumulator.

Stage F lies in the north channel and holds a beat in its main register, with one
skid entry behind it. The target slice of each slot is decoded from ``acc[1:0]``
before the register, and F keeps a pending flag for each slot and slice. A flag
clears at the edge at which that slice's ready is high. The beat retires when no
flag is left, so it is held only by the slices it targets. The main register loads
at every retire without waiting for ``upd_valid``, to keep the valid out of the
300-bit load enable, and a load with no beat behind it sets no flag. A beat that
arrives while the main register is held goes to the skid entry, and ``upd_ready``
is a flop that is low while that entry is in use. The slice readies steer only F's
own flops, so no combinational path runs from one partition to another.

Bank pipeline
-------------

Each slice has four banks, fed by a row queue and a column queue of
``PORT_QUEUE_DEPTH`` entries each. Queue entries load through clock gates. Each bank
has two macros, each of which does one read or one write a cycle, and an update
passes these stages:

====  =====  ===============================================================================
Edge  Stage  Action
====  =====  ===============================================================================
t     R      read address captured by the line's macro
t+1   D      macro output, or that macro's write candidate, captured in the read register
t+2   X      youngest value of the line XORed with the update, captured in the result register
t+3   W      result due at its macro, written or placed in the macro's write buffer
====  =====  ===============================================================================

A read-modify-write needs two macro operations, so a bank keeps one update a cycle
only because reads go first and each macro has a one-entry write buffer. The slice
keeps these rules.

#. Line ``b`` of local accumulator ``{entry, bank}`` lies in macro ``b[0]`` of its
   bank at address ``{entry, b[4:1]}``.
#. In every cycle the head of the row queue and the head of the column queue are
   each offered to bank ``acc[1:0]``. A head waits while its bank is held by a
   drain (rule 6) or while its line's macro takes no read (rule 5). When both heads
   can go to one bank, only one goes, and the priority changes at every such
   conflict. A drain or clear line is issued to a bank only in a cycle in which the
   bank receives no update.
#. At D, when the macro's write candidate (rule 4) has the address being read, the
   candidate's value is captured in place of the macro output. The candidate is
   either written at that edge or stays in the write buffer. At X the youngest
   source is used, searched from the result register through that macro's write
   buffer to the read register. Drain and clear lines carry a zero flag, and a
   source with the flag forwards zero and is written as zero.
#. Reads go first. The write candidate of a macro is the due result when the write
   buffer is empty or holds the same line, and the buffered result otherwise. When
   the macro is not read, the candidate is written, and a due result that is not
   written enters the buffer. When the macro is read, the due result enters the
   buffer and replaces an entry for the same line, which it already contains by
   forwarding.
#. When the buffer holds one line and a result for another line of that macro is
   due, the macro takes no read in that cycle. The buffer is written and the due
   result takes its place.
#. A drain or clear is recorded when the update that completes its accumulator is
   issued. Each bank runs one drain or clear at a time, the lowest pending entry
   first, and reads lines 0 to 31 in order through the same stages. A drained line
   needs a place in the result FIFO, which has 4 places counted together with the
   beats in flight, and a round-robin grant among the banks, so a slice issues at
   most one drained line a cycle. A clear line needs neither. Beats of one drain
   leave in line order. Once a drain or clear has been active for 256 cycles,
   updates to its bank are held until its last line has been issued.
#. The accumulator's ``rel_pulse`` bit is high for the one cycle that follows the
   zero writes of lines 30 and 31 to their macros. Every drained beat is then in
   the result FIFO. The bank's next drain starts at the following edge.
#. Each queue ready is a flop, high when the queue will hold fewer than
   ``PORT_QUEUE_DEPTH`` entries after the edge. It falls at the first edge at which
   the slice's ``rst_n`` pin is low. After reset the slice writes zero to the 64
   addresses of its 8 macros in parallel, and the readies rise about 67 cycles
   after ``rst_n`` rises.

A bank keeps one update a cycle in steady state with up to four chunks at distinct
beats whose updates fall in it, and with any number of chunks in step (all at the
same beat). The updates of a bank come from its two row accumulators (rows of pool
entries ``p`` and ``p + 16``) and its two column accumulators (columns ``c`` and
``c + 16``), so the limit counts the chunks of all four together. A change in the
number of chunks can cost a few cycles, and four chunks at a beat offset of 2 (each
chunk starting two beats after the previous one) took 131 cycles for 128 beats.
With five or more such chunks, five or more reads in a row can fall on different
lines of one macro, as they do at an even offset. The bank then stalls by rule 5 and
loses no update, but the rate falls below one beat a cycle. The bench's contention
run measures it: after a core reset, rows 0 to 7 are written in turn, each as sets
of five chunks at a beat offset of 2, and the engine takes 677 beats per 1,000
cycles over a 4,096-cycle window. Rule 5 takes at most one read cycle from a macro
for each result due at it, so without bank conflicts, drains and backpressure no
such pattern falls below one beat every two cycles (500 per 1,000). A chunk whose
row and column updates share a bank takes 2 cycles a beat.

Forwarding
----------

Every value whose macro write lands after the read of the same line must reach that
read's X stage. A read at edge t sees every write up to edge t-1, and the macro is
busy with the read at t. The value due at edge t+1 is the write candidate, which the
read register takes by rule 3. Values that arrive later are in the write buffer or
the result register during X.

A write buffer alone leaves a gap. Chunks A and B share a row, and beats A0, A1, A2,
B0 and B1 issue reads at edges 0 to 4. A0 is due at edge 3, but B0 reads macro 0
then, so A0 enters the buffer. At edge 4 B1 reads macro 1 and the buffer writes A0.
B0 is compared between edges 4 and 5 with data read at edge 3, and only the read
register still holds A0. Both macros can be written at one edge, so the rule
applies to each macro.

At the first synthesis the forwarding compare, select and XOR takes 10 logic
levels. The longest slice path, 17 levels, runs from the line in the result register
through the stall check of rule 5 and dispatch to another bank's macro address.

Result merge and release
------------------------

The result FIFOs of the slices feed a chain of three two-input round-robin merge
stages in the south channel. The first stage merges slice 0 with slice 1, the
second adds slice 2, and the third adds slice 3 and drives ``result_*`` from its
register through the east channel. Each stage has a head register and one spare
entry behind clock gates, and registered readies. A stage alternates when both
inputs wait, so under full load slices 0 to 3 get 1/8, 1/8, 1/4 and 1/2 of the
stream. Every result beat carries its own tag, so beats of different results
interleave and a paused drain never holds the stream.

``rebuilt_left`` is registered twice, because the result pins lie at the far end of
the die from the tracker. It is high at the tracker for one cycle, from the second
edge after beat 31 of a rebuilt chunk is transferred on ``result_*``. ``row_left``
is staged the same way for beat 31 of a row parity, with the row in
``row_left_row``.

The top registers the ``rel_pulse`` bits of every slice twice on their way to the
tracker, which then frees the accumulator.


Rebuild passes
==============

Pass 0 is a row pass, and the passes then alternate. Before each pass, and before
the rebuild finishes, the sequencer waits until no survivor is outstanding and every
chunk rebuilt in the previous pass has left on the result stream. A pass handles
its targets one at a time and requests survivors only for a target for which it
already holds an accumulator.

A row pass visits rows 0 to 63 in order. For each row with exactly one erasure and a
readable parity it reads the row's 4 status words, takes a pool accumulator (waiting
for a release if none is free), and requests the surviving columns in order with the
row parity last. A column pass visits columns 0 to 31 in order. For each candidate it
reads up to 64 status words, waits for the release of the column accumulator, and
requests the surviving rows in order with the column parity last. The last survivor
of a target to complete carries the drain (operation 1) with the tag ``{2, target
row, target col}``. The pass number is the count of completed passes modulo 64, and
the sequence number starts at 0 at RUN.

The tracker counts survivor chunks that have been requested and whose beat 31 has
not yet arrived. A pass ends, and an ABORT completes, only when this count is zero
and every accumulator of the pass has been released. The sequencer takes a pass as
ended once the count is zero and no accumulator has a drain or clear pending, which
covers the pass's own because each is issued by the time the last survivor of its
target arrives. Until then STATUS shows FLUSH, ERASURES does not count the pass, and
neither the next pass nor the return to IDLE begins. A survivor chunk that is not
outstanding is dropped and flagged NOT_REQUESTED, so a late answer to an aborted
rebuild never enters the next one. A survivor that arrives after the rebuild has
ended is dropped as WRONG_KIND. The count is lost in a core reset, and the back end
must then cancel its outstanding reads before it sends new survivors.

A survivor chunk with the error bit abandons its target. The error beat carries the
clear (operation 2) of the target's accumulator, the target's remaining requests are
not issued, and its other survivors are taken and discarded as they arrive. A data
survivor is marked erased and counts as a new erasure, raising its row and column
counts and ERASURES, so that a later pass can recover both chunks. A failed row or
column parity read marks that parity unreadable instead, which is not a new erasure,
and later passes skip that row or column. A requested survivor whose beat 0 finds 8
chunks open is dropped and flagged TOO_MANY_OPEN, counts as arrived, and is treated
as unreadable in the same way. A survivor with the error bit that arrives during an
ABORT marks nothing.

The error bit is judged on every beat of a survivor chunk, although the back end
must keep it the same on all 32. A chunk fails at the first beat that carries the
bit, and that beat is handled as the error beat above. It flags UNREADABLE, carries
the clear if the target is still active, and marks the chunk or parity, so the
earlier beats of the chunk are lost with the target. The bit on later beats, set or
not, changes nothing, so a chunk fails and is flagged at most once.

The rebuild stops after a row pass and a column pass in succession have neither
rebuilt a chunk nor marked a new erasure. There is no early stop when no erasure is
left, so a RUN with nothing erased runs one row pass and one column pass (two passes
in ERASURES) and stops. Stopping after a single idle pass is not
enough, because an erasure found in a pass can make a row or column recoverable
in the next one. For example, with (0,0) the only erasure and the row 0 parity
unreadable, pass 0 (rows) does nothing. Pass 1 (columns) finds survivor (5,0)
unreadable and marks it erased. Pass 2 rebuilds (5,0) from row 5, and pass 3
rebuilds (0,0) from column 0. Because a failed parity read is not an erasure and
removes its row or column from later passes, passes that only meet unreadable
parities make no progress, and the rule ends the rebuild. Firmware then reads the
erasures left and the number of passes in ERASURES.


Modes and commands
==================

The engine is in one of the modes IDLE, WRITE, SETUP, REBUILD, FLUSH and INIT,
which the STATUS register reports. The commands, the modes that take them and the
register fields are listed in the *Taiyin-PPE interface*, section Registers.

==============================  ======================  =======  =========================================================
From                            Event                   To       Note
==============================  ======================  =======  =========================================================
INIT                            status memory cleared   IDLE     after a core reset or an ABORT
INIT                            status memory cleared   WRITE    after OPEN_WRITE
INIT                            status memory cleared   SETUP    after OPEN_REBUILD
IDLE                            OPEN_WRITE              INIT
IDLE                            OPEN_REBUILD            INIT
WRITE                           last chunk complete     IDLE     drains still in flight finish afterwards
SETUP                           RUN                     REBUILD  pass 0 is a row pass
REBUILD                         requests issued         FLUSH    the pass waits for its survivors and releases
FLUSH                           pass ended              REBUILD  when the stop rule is not met
FLUSH                           pass ended              IDLE     when the stop rule is met
WRITE, SETUP, REBUILD, FLUSH    ABORT                   FLUSH    from FLUSH only between passes
FLUSH                           abort finished          INIT     all outstanding survivors arrived and every clear done
==============================  ======================  =======  =========================================================

A write group returns to IDLE when the beat that carries the drain of the last
accumulator leaves the lookup, while that drain and others may still be in flight.
The FLUSH between passes is shown in STATUS while the sequencer waits, and an ABORT
taken there aborts the rebuild. An ABORT during the FLUSH of an earlier ABORT has no
further effect and is not a fault, and an ABORT in IDLE is ignored and flags
BAD_COMMAND.

An ABORT first stops issuing requests and waits until the request output, every
outstanding survivor and the staging buffer are empty. It then sends 32 clear beats
(operation 2, tag 0, beat 0). Clear beat ``k`` clears pool accumulator ``k`` and
column accumulator ``32 + k`` and waits for both releases before the next one is
sent. The chunk states are then cleared in INIT.

A protocol fault never stops the engine. It is dropped or ignored, counted in
FAULT_COUNT and flagged in FAULT.


Resets and initialization
=========================

Both reset ports are asynchronous and active low. Functional flops use synchronous
reset only, because no ASAP7 scan flop has an asynchronous reset. Wide data
registers (256-bit data and the like) have no reset, and control state is reset.

``rst_n`` is synchronized by ``ppe_reset_sync`` near the clock entry. Its two flops
are plain, so assertion also waits for two edges. The reset then passes one shared
flop and one flop for each partition pin and for the top's own logic. Each partition
registers it once more behind its pin, and the top's own logic takes one more local
flop, so every level enters and leaves reset in the same cycle.
``reg_rst_n`` goes straight to the tracker and is synchronized there in the
``reg_clk`` domain.

After a core reset the slices write zero to every line of their 8 macros, all in
parallel over 64 cycles, and the tracker clears the 256 words of the status SRAM
(INIT). Only then does ``ingest_ready`` rise and the core side take register
accesses. The same holds in the INIT that follows OPEN_WRITE, OPEN_REBUILD and an
ABORT. ``ingest_ready`` is low and a register request is held, with ``cack`` low,
until INIT ends. It is then executed, so a mark or RUN written right after
OPEN_REBUILD is never lost and a STATUS read never returns INIT.

The register handshake carries a level request ``creq`` from the register side
through ``ppe_sync`` into the core domain. The core side executes the access once,
one core cycle after the synchronized request (a few cycles more for MARK_CHUNK),
and holds its acknowledge ``cack`` and read data stable while they travel back
through ``ppe_sync``. The register side captures the read data when the
synchronized acknowledge rises. The core side raises ``cack`` only after executing
the access out of reset, and lowers it only when the synchronized ``creq`` is low.
A core reset clears neither ``cack`` nor the read data holding register, so a reset
of either domain alone never completes an access with wrong data. After a register
side reset no access starts until the synchronized acknowledge is low. ``reg_ack`` is
a flop and falls at the first ``reg_clk`` edge at which ``reg_rst_n`` is low.


Modes of timing and scan
========================

=====  ====================================  ===========  ====================
Mode   Clocks                                ``scan_en``  Use
=====  ====================================  ===========  ====================
func   ``clk`` 1.0 GHz, ``reg_clk`` 200 MHz  0            functional operation
shift  both at 100 MHz                       1            scan shift
flow   as func                               free         layout of both modes
=====  ====================================  ===========  ====================

The flow mode exists only for layout. It leaves ``scan_en`` free so that one run
repairs the functional and the shift paths together, and sign-off times func and
shift.

Scan chains never cross a level or a clock domain. The tracker has 5 chains, of
which chain 4 holds the ``reg_clk`` domain, each slice has 4, and the top's own flops
have 4, giving the 25 pin pairs of ``scan_in`` and ``scan_out``. Clock gates take
``scan_en`` as their test enable. Scan flops are swapped in after the floorplan and
stitched by location after a first global placement, so the RTL ties ``scan_out``
low. Once the clock tree is built, each clock's chains are stitched again leaf by
leaf: the leaves in a serpentine of their centres, and the flops of each leaf in a
serpentine of their own, cut into chains of equal length. Each chain still ends at
the last flop of its first stitch, which placement pulls toward ``scan_out``, so the
path to that pin stays short. A shift hop between two
flops of one clock leaf meets hold without a buffer, because both flops share the
whole clock path. In release 1.0, whose chains followed location alone, three hops in
four crossed between leaves and two in three of those needed a hold buffer. The slice has 7,963 registers at the first synthesis, so a slice chain holds
1,990 or 1,991 flops and a full load takes about 20 us at 100 MHz.


Latency
=======

From its transfer on the ingest stream to the macro writes of both of its updates, a
beat taken without contention takes at most 12 edges. A beat counts as taken without
contention when its row and column updates land in different banks, and so do those
of every beat taken in the 12 cycles before it, while no five chunks at distinct
beats have updates in one bank and no drain or clear is held. A beat that bypasses the
staging buffer takes the 8 edges below.

====  ========================================  =======
Edge  Register                                  Level
====  ========================================  =======
0     ingest register                           tracker
1     lookup                                    tracker
2     output register, staging buffer bypassed  tracker
3     stage F main register, north channel      top
4     port queue entry                          slice
5     R, read address into the macro            slice
6     D, read register                          slice
7     X, result register                        slice
8     W, macro write                            slice
====  ========================================  =======

A beat that passes through the staging buffer takes 2 edges more. A beat 0 can wait
one cycle for the status port, and a beat that opens a row right after another row
opening waits one cycle for the allocator.

The bound is measured at the write pins of the slice macros by the testbench's
latency run (``+test=workload +latency``), which fails on a beat taken without
contention that takes more than 12 edges and prints the worst as ``FIGURE
ingest_to_write_cycles``. The run binds a write watch (``tb/ppe_tb_watch.sv``) to
the macros, which the sign-off runs of the bench may not do, so it runs beside them.
Its chunks are interleaved in step and its result stream is never held, so bank
conflicts are its only contention. On the RTL its 61,344 beats taken without
contention took at most 10 edges, and the 4,096 beats whose two updates share a bank
at most 11. The same figures came from the top's synthesized and final netlists, as
the sign-off's gate-level check flattens them, from three random starts and from all
ones.

A result that meets a read of its macro at edge 8 waits in the write buffer and is
written at a later edge, but forwarding already gives it to every younger read of
the line.


Clocks
======

``clk`` enters at the southwest corner and clocks all three levels. ``reg_clk``
enters on the south edge beside the register port and clocks only the register
block in the tracker. The two domains meet only in the register handshake.

The requirements allow at most 600 ps of insertion delay and 100 ps of skew across
every flop of every level, at the slow corner with the 5% derates. Both are planned
with one window of nominal arrivals, in which every flop, the top's own included, is
clocked between 480 and 560 ps at the slow corner. The window leaves 40 ps below the
insertion limit for the late derate, and its width leaves 20 ps of the skew limit for
the derates on the unshared part of two flops' clock paths. Every level aims at the
window's center, 520 ps.

``make check-clock`` judges insertion, skew and the window apart, at every top layout
flat across its levels and at each partition. Insertion is the latest late arrival at
a register clock pin with the derates. Skew is taken over every pair of registers of
the clock, whether or not a path joins them: the late arrival of one less the early
arrival of the other, both with the derates, less the difference between the late and
early arrival at the pin where their clock paths part, as sign-off removes common path
pessimism. At the tops insertion and skew are checked at the slow and fast corners,
and at a partition skew is checked at the fast corner. The window is checked at the
slow corner on arrivals without the derates. SRAM clock pins count in none of the
three (Memory clocks).

Each partition builds its own tree, with its registers between 200 and 250 ps after
its clock pin at the slow corner, so the top must bring each partition pin to between
280 and 310 ps. The top builds a trunk to the partition pins and a tree over its own
registers.

Trees are built in a layout stage of their own, at the slow corner alone and on
nominal delays, because the window is defined there and pin arrivals read in a
session of several corners mix them. The timing repair after the tree then runs at
the slow and fast corners together.

Partition trees
---------------

A partition's tree is built to a window raised at its early end, 211 to 250 ps in
the tracker and 212 to 250 ps in the slice, because arrivals extracted after routing come
out about 11 ps below the placement estimates that the tree is built on. The
partition's views are written from its routed database, one corner a session. Each
session measures the registers' earliest and latest arrival after the clock pin and
writes them beside the views, and the slow corner's session fails when they lie
outside 200 to 250 ps.

Memory clocks
-------------

Each SRAM's clock pin is taken off the clock net while the tree is built, so that
the tree builder does not give the macros a tree of their own, and is then driven
by a buffer of its own beside the pin. The macro needs 50 ps of hold at its write
pins at every corner, and its clock parts from its write registers' high in the
tree, where the 5% derates still act on both paths, so an SRAM clocked with the
median of its write registers misses hold at the fast corner by about 15 ps. In
release 1.2 the SRAMs were clocked within 3 ps of that median at the fast corner,
and the hold repair padded their write data with 360 buffers in each slice.

The clock of each SRAM is therefore set with the timing repair after the tree, at
the slow and fast corners together, once setup has been repaired. Its buffer is
tried on the input net of the leaf buffer that it hangs beside and on the net one
level up, behind no delay cell or behind one or two ``BUFx2`` cells at the tap, and
in 12 drives of ``BUFx4`` to ``BUFx12f``. The setting kept is the latest one at
which the SRAM's input pins meet the hold margin of the repair and setup through
the SRAM keeps a floor of 20 ps (``memory_setup_floor`` in the settings of the slice
and of the tracker). Where no
setting meets both, the one that misses the worse of the two by least is kept. The
buffer and its delay cells are then dont_touch.

``make memory-clocks`` reports each SRAM's clock arrival on the final layout against
the median clock arrival of the registers that its inputs come from and of those
that its outputs reach, at the slow and fast corners.

Top tree
--------

The trunk runs east from the southwest corner in the south channel and taps up to
the clock pin in the middle of each partition's south edge. An east-running trunk
can use only M2, M4 and M6. A repeated M6 wire costs about 50 ps per 100 um at the
slow corner, so the 580 um run to slice 3 alone would take about 290 ps and leave
nothing for the root within the 310 ps allowed at that pin. The trunk nets are
therefore routed on M6 at double width and double spacing.

The top's tree is built in this order:

1. A tree over the top's own registers.
2. The trunk, a chain of ``BUFx12f_ASAP7_75t_SL`` repeaters near mid-height of the
   south channel, one under each partition's clock pin, each with a
   ``BUFx8_ASAP7_75t_SL`` tap up to the pin.
3. Delay cells at the root of the top's own tree until its registers center near
   508 ps, because evening the tree afterwards adds about 12 ps.
4. Delay cells ahead of each tap, each the nearest fit within 7 ps, until the pin's
   arrival plus the partition's measured insertion centers on 520 ps.

Timing repair leaves the trunk, the taps and every delay cell as they were set.

Port timing counts from the mean clock arrival at the port registers, which is the
reference clock that the engine shares with its neighbours (the SDC's
``at_mean_arrival`` reference). The insertion delay therefore cancels, and the
window constrains skew and not port timing. Against the budgets of the
*Taiyin-PPE interface* (section Port timing) and 30 ps of uncertainty, an ingest
input leaves 520 ps from the pin to its register, a survivor output or
``ingest_ready`` 470 ps and a result output 570 ps from the register to the pin.


Port budgets
============

The partition ports are timed against the same mean-arrival reference as the top's
ports, and each budget below is the delay outside the level that owns the port.
Every partition port meets a top flop within about 300 um of route, which costs
about 200 ps at the slow corner. A top flop has a clock-to-output of about 60 ps and
a setup of about 30 ps. The first two rows are top ports for which the chip's
targets give no budget, so their figures are the engine's own.

=====================================================================  ===========  ========================================================================
Ports                                                                  Budget (ps)  Derivation
=====================================================================  ===========  ========================================================================
top ``ingest_ready`` output                                            500          equal to the survivor outputs
top ``scan_in`` and ``scan_out``                                       300, 3,000   30% of the core clock period in func and in shift
slice ``upd_*``, ``res_ready`` and ``rst_n`` inputs                    300          60 clock-to-output and 200 of route, with 40 of margin
tracker ``upd_ready``, ``rel_pulse`` and ``rst_n`` inputs              300          as above
tracker ``rebuilt_left``, ``row_left`` and ``row_left_row`` inputs     300          as above
slice ``res_data``, ``res_tag`` and ``rel_pulse`` outputs              350          200 of route, about 110 of top select logic and 30 of setup
tracker ``upd_*`` outputs                                              350          as above
slice ``upd_row_ready``, ``upd_col_ready`` and ``res_valid`` outputs   650          up to 420 of top logic, 30 of setup and 200 of route
tracker ``ingest_*`` and ``survivor_ready`` inputs                     530          top budget of 450 and 80 between the two levels' clock trees
tracker ``ingest_ready`` and ``survivor_*`` outputs                    530          top budget of 500 and 30 of margin
tracker register port, both directions                                 2,550        top budget of 2,500 and 50 of route in the south channel
tracker ``scan_in`` and ``scan_out``                                   top + 200    about 200 um of top route
slice ``scan_in`` and ``scan_out``                                     top + 400    about 600 um of top route
tracker ``scan_en``                                                    200          about 200 um of top route
slice ``scan_en``                                                      400          about 600 um of top route
=====================================================================  ===========  ========================================================================

The readies and ``res_valid`` of a slice steer the load enables of 300 to 550 top
flops, which took up to 420 ps at the first synthesis. Their budget leaves 320 ps
inside the slice from a flop to the pin, so each of them has a flop of its own.
In the tracker, ``ingest_ready``, ``survivor_valid`` and ``survivor_req`` have about
113 ps from flop to pin, and they missed by 11 to 22 ps at the first synthesis. The
placed tracker of the run record *First layouts of the three levels* meets every
path with 42 ps to spare.

Each top port has a buffer of its own at the top level (``port_buffer_*``, a
``BUFx6f_ASAP7_75t_SL``), placed in a strip of rows between the west edge and the
tracker, or in the south or north channel beside its pin. The tracker's ingest and
survivor pins therefore face the top's port buffers across a stub of about 4 um,
and their budgets follow from the two levels' clock trees and that buffer. At the
slow corner the top's reference registers are timed late and the tracker's early,
about 50 ps apart at 520 ps of insertion. The rest of the inputs' 80 ps covers the
top's port buffer and stub (about 15 ps) and the difference between the two trees'
extracted arrivals. The outputs' 30 ps covers the top's port buffer into its 10 fF
load and its stub (about 20 ps). The flat timing of both tops on their final
layouts meets these paths at both corners, with the tracker's signed-off layout in
place (``make flat-timing``, see the README). At the fast corner the top's registers
are clocked on average 4 ps (base) and 20 ps (narrowed) after the tracker's, in flat
timing of release 1.0's layouts. With the 5% derates on the two trees' unshared
200 ps or so, the top's reference can come 40 ps after the tracker's own edge, so the
outputs hold 40 ps past that edge (a minimum output delay of -40 ps). Flat timing of
release 1.0 met these ports with 114 ps of hold slack at the fast corner when they held
60 ps, so the narrower budget leaves more than 70 ps. With on-chip variation the top's
registers can also come up to 30 ps before the tracker's at that corner, so the inputs
hold 30 ps more than the tracker alone needs (a minimum input delay of -30 ps).

Every input is assumed to be driven by a ``BUFx4_ASAP7_75t_R``, and outputs carry
10 fF at the top and 4 fF at a partition. The crossings between ``clk`` and
``reg_clk`` are bounded by a maximum delay of one ``clk`` cycle, and each
asynchronous reset by one cycle of its own clock up to its synchronizer, with hold
dropped in both cases. There are no multicycle paths and no clock groups.


Hold margins
============

Hold is repaired twice at every level, after the tree on placement estimates and on
the routed extraction, at the slow and fast corners together. Both repairs come on top
of the constraints' 8 ps of hold uncertainty and 5% derates, which sign-off applies as
well, so each margin covers only what the repairing timer cannot see. Three effects
were measured at the fast corner, endpoint by endpoint, over the endpoints with less
than 30 ps of slack, on the layouts of release 1.0 (5e157d5) and of the first build
with smaller margins (run record *Hold repair recovery*). The tables come from
``scripts/hold/hold_margins.py`` on each stage's endpoint table and on the sign-off
command's own timing tables.

==============================================  ========  =========  ========  ========
Effect (ps, worst and 1st percentile)            slice     tracker    top       narrowed
==============================================  ========  =========  ========  ========
sign-off against the routed repair's timer,      -3.5      -6.7       -5.5      -4.0
release 1.0                                      (-2.0)    (-6.0)     (-2.2)    (-2.3)
the same, first build with smaller margins       -3.2      -9.4       -7.1      -10.9
flat timing of both tops against the level's     +2.2      +1.9       +1.3      +2.0
own sign-off, release 1.0
routed extraction against the placement          -14.0     -14.8      -10.6     -4.1
estimate after the tree, release 1.0             (-5.4)    (-6.5)     (-3.1)    (-2.3)
==============================================  ========  =========  ========  ========

The largest differences to sign-off are on paths from input ports. Their budgets
count from the register whose clock arrival lies nearest the mean (``at_mean_arrival``
in the constraints), and a session with both corners loaded picks the register nearest
the mean over both, while sign-off, one corner a session, picks the one nearest the
mean at the fast corner. The two references differ by up to 11 ps there. Flat timing
reads every partition endpoint at least 1.3 ps above that level's own sign-off, so
the levels timed together need no margin of their own.

The routed margin is therefore the worst difference to sign-off, rounded up, plus
1 ps: 5 ps in the slice, 11 ps in the tracker and 12 ps at both tops. The margin after the
tree adds the 1st percentile of the drift from placement estimates to extraction, so
that the routed repair meets only the tail: 11 ps in the slice, 18 ps in the tracker
and 16 ps at the tops, which share their margins.

Release 1.3 raises the routed margins of the tracker and the base top to 17 ps and
the narrowed top's to 20 ps, with a setup margin of 30 ps there, to keep sign-off hold
near release 1.1's (+14.4, +10.5 and +9.5 ps). With the derived margins the base
layers of release 1.3 signed off at +9.3, +6.0 and +1.9 ps, and the narrowed top's
setup at +7.1 ps. With the raised margins they signed off at +9.9, +8.8 and +7.3 ps,
and +9.3 ps of setup, on the layouts of the release's work (run record *Release 1.3
base layers*). The tracker's worst hold endpoints are input ports, whose reference
register differs between the repair's session of two corners and sign-off's of one,
so a larger routed margin pads far more endpoints than it lifts those.

Both repairs pad only the endpoints that miss their margin. By default the router's
repair also pads endpoints that meet the margin narrowly, for coupling and variation
that these margins already cover. In release 1.0 that added 540 buffers to the
tracker, whose worst endpoint already had 11.0 ps against a margin of 10 ps. The rest
of the routed repair's overshoot (6.6 ps above its margin in the slice) is the step of
one buffer, about 13 ps for a ``BUFx2_ASAP7_75t_R`` at the fast corner.


Delay cells
-----------

The kit's delay cells (``HB1xp67`` to ``HB4xp67``) stay barred with the other
fractional drives (``*xp*_ASAP7*`` in ``KIT_DONT_USE``), and both repairs pad hold with
buffers. A delay cell gives more delay for its area than a buffer, so one cell could
stand for a chain, but it has the drive of a fractional cell.

==========================  ===========  ==========  ==========
Cell                        Area (um2)   FF (ps)     SS (ps)
==========================  ===========  ==========  ==========
``BUFx2_ASAP7_75t_R``       0.073        14.0        26.3
``HB1xp67_ASAP7_75t_R``     0.058        16.2        31.9
``HB2xp67_ASAP7_75t_R``     0.073        24.2        49.5
``HB3xp67_ASAP7_75t_R``     0.087        33.2        69.3
``HB4xp67_ASAP7_75t_R``     0.102        43.2        90.9
==========================  ===========  ==========  ==========

Delays are the mean of rise and fall at 10 ps of input slew and 1 fF, from the kit's
Liberty.

The delay cells were tried on both partitions of release 1.1, free for the hold call
alone of a repair after the tree split into a setup call and a hold call (run record
*Hold buffers of the slice and the kit's delay cells*). Free for the whole repair,
its setup repair sized 393 port buffers and 300 other buffers of the slice down to
delay cells, and sign-off slack fell to +45.9 ps setup and +4.9 ps hold.

* In the slice they took the hold buffers from 458 to 273 and cell area down by 0.4%,
  with sign-off slack of +51.3 ps setup and +7.5 ps hold against +49.2 and +6.4.
* In the tracker they took the hold buffers from 2,333 to 1,133 and cell area down by
  2.6% against the split alone. Once routed, 181 of them drove nets past their slew
  or capacitance limits and the routed repair sized them up to buffers, then padded
  16 more endpoints, and setup slack fell from +14.0 to +9.3 ps.
* In both, the hold repair's sizing put delay cells on port buffers (67 of the slice's
  inputs, and 18 inputs and 26 outputs of the tracker, ``survivor_req`` among them),
  which changes the partitions' views at pins whose budgets the tops rely on.

Before the delay cells serve, the hold repair must leave port buffers as they are and
pad only where a delay cell keeps its slew and capacitance limits on routed wires,
and both tops must pass flat timing with such partitions in place.


Floorplan
=========

Outline
-------

The tracker sits at the west end and the four slices follow east in a row, all
232.2 um tall with a 230.04 um core (852 rows) and 1.08 um margins. A 15 um channel
separates each pair of neighbours, and a 10 um east channel lies between slice 3 and
the east edge. A 15 um north bus channel runs above the row and a 15 um south bus
channel below it.

Each partition's width follows from its macro area and its synthesized cell area,
with every flop counted at the size of its scan twin, at the starting utilization.
The macros are counted in the utilization. The figures below are those of the run
record *First layouts of the three levels*.

=================================  =================  =================
Item                               Tracker            Slice
=================================  =================  =================
fakeram7_64x256 (33.25 x 46.8 um)  2                  8
fakeram7_256x32 (8.36 x 42.0 um)   1                  none
macro area                         3,463 um2          12,449 um2
cell area                          3,220 um2          4,623 um2
utilization                        54%                53%
core                               53.838 x 230.04    140.076 x 230.04
die                                55.998 x 232.2     142.236 x 232.2
=================================  =================  =================

The row then needs 1.08 um of west margin, 56.0 + 4 x 142.2 = 624.9 um of partitions,
four 15 um channels between them and the 10 um east channel. Partition origins sit
on a 144 nm grid, which holds both the M3 and the M5 track pitch (36 and 48 nm) so
that partition pins land on the top's tracks, and are rounded so that no channel
exceeds 15 um. The base's east channel is 9.984 um, so that the narrowed revision's
is exactly 10 um. The outline comes out about 696 um wide. The height is the 232.2 um
partitions between two bus channels of 14.976 um, or 262.2 um, which makes the
outline 2.65 times as wide as it is tall.

The outline is about 36 um wider than the 660 um first derived from estimated cell
areas. The estimates assumed 6,000 scan flops a slice and 2,500 in the tracker, and
synthesis gave 7,963 and 5,094. Each slice therefore came out 6.7 um wider than the
estimated 135.5 um and the tracker 6.7 um wider than 49.3 um, which adds 33.6 um. The
west margin and the earlier rounding down to 660 um make up the rest. Every 1,000
scan flops more per slice widens each slice by about 3 um and the outline by about
12 um.

The 34 64x256 macros and the 256x32 macro together take 53,258 um2, about 29% of
the outline.

The outline is fixed at RTL freeze: each partition's flow settings give its die
width (``die_width_fixed``, 56.376 um for the tracker and 142.236 um for the slice,
the widths of releases 1.0 to 1.2), and the floorplan reports the utilization that
the fixed width comes to beside the width that the starting utilization alone would
give. Release 1.3 moves the STALL_COUNT register into the tracker's RTL (19,481
cells at synthesis against 19,043), which raises its cell area at the floorplan from
3,269.6 to 3,331.0 um2. At the fixed width its starting utilization is 54.48%; sized
at 54% it would be 56.862 um wide (13,203 um2, over the outline goal of 13,150 um2)
and would move every slice, and the top's edges, 0.576 um east.

Macro placement
---------------

Each slice has its eight macros in two columns of four against its west and east
edges, with bank ``k`` in row ``k`` counted from the south. The macro pins lie on
the macro's west edge, so the west column is mirrored to turn them towards the
logic between the columns. The tracker keeps its two staging macros near its
northeast corner, where the update bus leaves, and the status SRAM near its west
edge, beside the ingest pins.

Pins
----

=====  =============================================================================================================================
Edge   Top pins
=====  =============================================================================================================================
west   ``ingest_*`` and ``survivor_*``, beside the tracker
east   ``result_*``, along the southern part of the edge beside the east channel, on M4 and M6
south  ``clk`` and ``rst_n`` at the southwest corner, ``reg_*``, ``reg_clk``, ``reg_rst_n`` and ``scan_*`` within the western 200 um
north  none
=====  =============================================================================================================================

The 276 result signals need about 13 um of edge on M4 and 18 um on M6 at two tracks
apart, more than the 15 um of edge beside the south channel can give alongside
its own wiring, so they are spread along the east channel.

Each partition has its update and release pins on its north edge, its result pins on
its south edge and its clock pin in the middle of its south edge. The tracker has
its ingest and survivor pins on its west edge, its register pins on its south edge
and its update pins on its north edge near the northeast corner. Data in a slice
flows north to south.

Channels and routing
--------------------

Partitions route signals on M1 to M6, and the top on M1 to M7. Since M7 runs
vertically, buses along the channels use M2, M4 and M6. The north channel carries
the update bus east and the ready and release returns west. The south channel
carries the result merge east, the clock trunk, the reset pipeline, scan and the
register port. The channels between partitions carry no bus.

==============================  ============================  ============================  ===
Channel                         Signals at the worst section  Tracks (M2 at half, M4, M6)   Use
==============================  ============================  ============================  ===
north, 15 um, west end          379                           208 + 312 + 234 = 754         50%
south, 15 um, below the slices  about 300                     754                           40%
east, 10 um, vertical           276                           M3 277, M5 208, M7 156 = 641  43%
==============================  ============================  ============================  ===

The north channel's 379 signals are the 256 data bits and the beat number, the two
slots' operation, accumulator and tag (38), a valid per slot and slice (8), the
readies (8) and the release pulses (64). M2 is counted at half because the top's
cells in the channel use it.

Power grid
----------

The partition grid uses M1 and M2 rails and M5 and M6 straps, with its supply pins
on M6. The top adds M7 straps and an M8 and M9 mesh fed from bump sources given to
sign-off. The 3% static drop allowed on each rail is shared as 1.5% for the top and
1.5% within a partition, because the drops of the two levels add.

=======  =================  ===========
Level    Macros             Macro power
=======  =================  ===========
slice    8 x 4 mW           32 mW
tracker  2 x 4 mW + 1.5 mW  9.5 mW
engine   34 + 1             137.5 mW
=======  =================  ===========

These macro figures are assumed, not characterized, and the logic power comes from
the workload's activity. IR results that rest on them are estimates.


Narrowed revision
=================

The base outline goes into the full-chip trial floorplan, and a narrowed revision
goes into the final one. The top-level owner takes a strip 20 um wide, full height,
along the east edge. The partitions are reused as signed off, and the narrowed top
is laid out again from the same netlist as a level of its own (``narrow``). Each of
the four channels between partitions gives up about 5 um, so slice ``k`` moves west by
``k + 1`` quarters of 20 um, rounded to the 144 nm grid, and the die narrows by
exactly 20 um.

============================  ================  ==========================================
Item                          Base              Narrowed
============================  ================  ==========================================
outline width                 about 696 um      exactly 20 um less
channels between partitions   15 um             10 um
east channel                  9.984 um          10.000 um
north and south bus channels  15 um             15 um
tracker                       in place          in place
slice 0, 1, 2, 3              in place          5.040, 10.080, 14.976, 20.016 um further west
east pins                     in place          20 um further west, same order and spacing
west and south pins           in place          unchanged
clock entry                   southwest corner  unchanged
============================  ================  ==========================================

Every pin of the narrowed top is placed from the base's floorplan, with the east pins
moved 20 um, and a pin comparison of the two layouts checks the result. The bus
channels keep their height because they lie between the partitions and the die
edge, and the north and south edges do not move. A channel check compares the track
capacity of each narrowed channel, less the tracks under power straps, with the
nets that cross it in the base's routed layout, per layer and direction, counted as
in *Global Routing* (section Routing Capacity, Demand, and Congestion). The channels
between partitions carry no bus and lose mainly placement area for the top's cells.


Spare cells
===========

Every level carries spare cells in its base layers, so that a late functional
change can be made in the metal and via layers. About 2% of each level's
standard-cell area is spent on them, in clusters of one fixed mix spread evenly
over the area where cells can stand.

The mix follows the level's own logic. ``scripts/spares/plan.py`` reads the routed
netlist of release 1.2, the tracker's with the STALL_COUNT logic in it, and counts each
cell as the two-input gates it holds (a gate of n inputs as n - 1, a full adder as two,
a flop, inverter or buffer as one), in the spare kinds that stand for it: scan flops,
inverters, buffers, NAND2 for AND and NAND gates, NOR2 for OR and NOR gates, AOI21 and
AOI22 for the AND-OR gates, OAI21 and OAI22 for the OR-AND gates, and XOR2 and XNOR2
for XOR, XNOR and adder cells. A cluster of 16 cells takes these shares, rounded, with
at least one of each kind and the floors below. The number of clusters is 2% of the
standard-cell area over the cluster's area. Every spare is a regular-threshold cell.
The generated plans are ``flow/LEVEL/spares.tcl``.

The plan of release 1.2 gave 24-cell clusters of single-drive cells in the netlist's
shares. Its STALL_COUNT patch, routed on the tracker's spares alone, took all of their
buffers, inverters, NAND2, NOR2 and OAI21 gates, 97 of its 382 cells stood in for a
kind that had run short, and it missed setup on nets of up to 253 um driven by
single-drive spares (run record *Spare cells and the STALL_COUNT ECO*). Three changes
follow from that attempt.

* Mix: an ECO maps to simple gates and needs repeaters and inversions, which the
  netlist's shares undercount. Every cluster therefore holds at least 3 inverters,
  2 buffers, 2 NAND2, 2 NOR2, 3 AOI21 and 3 OAI21.
* Drive: the inverters are ``INVx2`` and the buffers ``BUFx4``, so that a spare can
  repeat a net across clusters. The gates keep the single drive, since their inputs
  are what a long net loads.
* Spacing: clusters of 16 cells in the netlist's shares, before the floors, in place
  of 24 give about a quarter more clusters for the same area, so the distance from any
  cell to the nearest cluster falls by about a tenth.

=========  ===========  ========  ====  ====  ====  =====  =====  =====  =====  =====  ==========
Level      Cell area    Clusters  Flop  INV   BUF   NAND2  NOR2   AOI    OAI    XOR,   Spare area
           (um2)                              x2    x4                    21, 22 21, 22 XNOR
=========  ===========  ========  ====  ====  ====  =====  =====  =====  =====  =====  ==========
slice      5,075.78     33 (27)   2     3     2     2      2      3, 2   3, 2   1, 1   101.04 um2
tracker    3,827.64     25 (20)   2     3     2     2      2      3, 2   3, 2   1, 1   76.55 um2
top        1,924.20     11 (10)   2     3     3     2      2      5, 4   3, 1   1, 1   38.97 um2
narrowed   1,868.43     11 (10)   2     3     3     2      2      5, 4   3, 1   1, 1   38.97 um2
=========  ===========  ========  ====  ====  ====  =====  =====  =====  =====  =====  ==========

Cell areas are those of release 1.2's routed netlists without their spares, and the
clusters of release 1.2 are given in parentheses. Counting cells rather than gates
gave the tracker about twice the flops and buffers and half the complex gates, and
the STALL_COUNT patch did not fit that mix, so the plan counts gates.

The spares go in once the first global placement has given the logic its places.
The cluster centres are found by k-means over a 2 um grid of free sites, clear of
macros by 3 um, so that each cluster serves an equal share of the placeable area.
The cells are held in place through the timing-driven placement and legalized with
the rest. Every input is tied low through a tie cell of the cluster, at most 12
inputs a tie, and every output is left open. Gates and ties are dont_touch from the
start. The flops are clocked from the clock port and take ``scan_en`` before the
tree is built, so the tree builder balances them with the other registers and they
lie in the insertion window, and the chains are stitched through them. They are
made dont_touch once the tree is built, since the tree builder cannot take a
dont_touch sink. A flop taken by an ECO therefore needs no new clock or scan wire.
No chain ends on a spare flop: the last flop of each chain, which drives the scan
output, is the nearest functional flop, because a spare flop's cluster can lie far
from the scan output and an ECO that took it would drive that output.

Starting utilization is measured at the floorplan, before the spares go in.

Functional ECO
--------------

A change made after the base layers are fixed is an ECO on the tracker's final
database (``build/tracker``). The change goes into the sources, which are
synthesized as the base was (``make tracker-patch-synth ECO_RTL=...``), and the
final netlist is proved against that netlist and against the changed RTL. The patch
to the layout is the logic that the change adds, written in terms of the base
netlist's registers and ports (``ECO_PATCH_RTL``, its module ``ECO_PATCH_TOP`` and
its constraints ``ECO_PATCH_SDC``), with a table of the base pins that each of its
ports reads or drives (``ECO_CONNECT``). It is synthesized onto the spare kinds, each
kind priced by how scarce it is, until the spares can hold it
(``scripts/eco/map_patch.py``), and mapped to the nearest spares, after which moves
and swaps among spares of a kind shorten its wires (``scripts/eco/assign.py``). A
kind that runs short is taken by a larger gate of the same sense with inputs joined
(NAND2 as OAI21, NOR2 as AOI21, an inverter as any inverting gate). The layout stage
(``flow/patch.tcl``) connects the spares, destroys the wires of every touched net,
and routes them again.

Where a patch cannot close on spares alone, its logic is placed as new cells among
the base cells, which are locked, and its registers still take spare flops, so the
clock tree and the scan chains are kept. Fill is taken out for the new cells and
placed again, and the patch alone is repaired on the routed extraction, with every
base cell held (``make tracker-patch``, ``ECO_MODE=placed``, the default, into
``build/tracker_eco``). ``ECO_MODE=spares`` builds the metal-only layout into
``build/tracker_eco_spares``, which ``signoff/ppe_tracker_metal.toml`` signs off with
the base layers frozen. ``make tracker-patch-picture`` draws the patch over the
layout, and ``scripts/eco/layers.py`` compares the wiring of two layouts layer by
layer.

STALL_COUNT
~~~~~~~~~~~

The STALL_COUNT register was the first such change, in release 1.2, and the last
use of the ECO flow. Since release 1.3 it is part of the sources and of every
level's base layers. Its patch holds 34 registers
(the stall flag, the clear and the 32 bits of the count) and about 300 gates. The
clear of the count is registered, so the count reads 0 from the second cycle after
the command that clears it. Address 0x09 reaches the base decode as a read: the
patch holds the base's ``request_write`` low for it, so a write there changes
nothing and flags nothing, and a read returns 0 from the base, to which the patch
adds the count. The base ties the read data flops above bit 23 low, so there the
patch drives them alone.

On the spares alone the patch took 382 of the tracker's 540 spare cells, over
nearly every cluster, with nets of up to 250 um driven by single-drive gates, and
missed setup by 1.34 ns at the slow corner at sign-off (run record *Spare cells and the
STALL_COUNT ECO*). Release 1.2 therefore built the tracker with the patch's logic
placed as new cells, with 313 cells added and none moved. The spare plan of release
1.3 (Spare cells) is revised on that attempt.


Sizes
=====

``PORT_QUEUE_DEPTH`` in ``ppe_pkg`` is the only sizing parameter. Any value from 2
to 5 is allowed, and it is set to 2. Partitions are instantiated without
parameter overrides. Each queue entry holds 280 bits (data, beat, operation, local
id and tag), so one step of depth adds or removes 560 flops in a slice, about 700
cells, and about 2,800 cells in the engine. Each further entry lets a port run one
more beat ahead of a bank conflict before its ready falls and F holds the other
slices.

=======  ================  =======================  =========  ======  ===========
Level    Cells (estimate)  Cells (first synthesis)  Registers  Macros  Utilization
=======  ================  =======================  =========  ======  ===========
tracker  19,000            19,215                   5,094      3       54%
slice    24,000 each       24,055 each              7,963      8       53%
top      10,000 own        7,808 own                2,411      none    channels
total    125,000           123,243                             35
=======  ================  =======================  =========  ======  ===========

The first synthesis counts are measured at the slow corner before scan insertion,
the slice at a ``PORT_QUEUE_DEPTH`` of 2 and the top with the partitions as black
boxes. The run record *Slice sizing by port queue depth* synthesized the slice at
every allowed depth. Depth 2 gave 24,055 cells, nearest the 24,000 estimate, and
depth 3 gave 25,562, so the depth was set to 2.

Of the tracker's 19,215 cells, about 4,450 are output inverters left by mapping to
flops of the same polarity, and 258 are clock gates. Clock gates also cover small
groups (staging buffer side information, row tags, rebuild targets, open-chunk keys
and chunk information entries), which saves about 1,000 cells. The widths of both
partitions under Floorplan rest on these synthesized areas.

The SRAM Liberty is typical only. Sign-off derates the macros by 10%, and every
timing figure that rests on their clock-to-output (0.22 ns) and setup (0.05 ns) is
an estimate, as are their power figures above.


Verification
============

The top-level testbench is written from this specification and the *Taiyin-PPE
interface* by someone other than the RTL author, and its expected results come
from the reference model. Its workload run writes whole groups with up to four
chunks interleaved beat by beat, in which no beat's two updates share a bank. It
prints ``FIGURE ingest_beats_per_kcycle N``, with N the beats accepted per 1,000
cycles over a steady window of 4,096 cycles while the source offers a beat every
cycle, and N must be 1000. The other runs and the slice and tracker unit benches are
listed with the faults they cover in *Taiyin-PPE design review*.
