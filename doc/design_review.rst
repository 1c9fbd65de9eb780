=========================
Taiyin-PPE design review
=========================

The plan was reviewed before design work by working concrete cases through it,
and a second time after the bank pipeline and the rebuild rules had been detailed.
Each finding below gives the failing case, its severity, the fix now in the
*Taiyin-PPE specification* or the reason for none, and the test or run that covers
it. Severity is high where the case loses or corrupts data, hangs the engine or
misses a target, and medium where it costs throughput or margin.

Bench runs are runs of the top-level testbench (``+test=NAME``). The slice unit
bench ``tests/slice`` names its runs the same way. The tracker unit bench
``tests/tracker`` is a single run of steps, named below by their tasks, against a
model of the back end and stand-ins for the slices, and it passes only if every step
passes.

The bench results below come from the whole sign-off runs of ``make signoff`` of
708340b (every level, from a clean checkout), which repeat those of b6fc39b (slice),
b505c2e (tracker) and f4839b9 (both tops). The twelve top-level runs passed through
the sign-off command in each, and ``+test=workload`` printed 1000. The slice unit
bench (ten runs) and the tracker unit bench (the whole sequence and
``+test=error_change``) ran as second benches of their levels' runs. Mutants were
drawn by the sign-off command in the same runs.

=======  ===================  ===================
Level    Mutants caught, all  In control logic
=======  ===================  ===================
top      30 of 30             19 of 20
tracker  29 of 30             19 of 20
slice    29 of 30             20 of 20
=======  ===================  ===================

A finding that a layout run covers names the make target or sign-off check, and its
figures are kept with the run records (see runs/).


First review, serious findings
==============================

.. list-table::
   :header-rows: 1
   :widths: 30 8 38 24

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Chunks arriving die by die open rows 0 to 31 and take the whole pool. Beat 0
       of row 32 then stalls ingest ahead of the beats that would complete rows 0
       to 31, and the engine hangs.
     - high
     - At most 32 open rows is an interface rule. With the pool empty, an opening
       beat waits if a drain is pending and is dropped and flagged POOL_EMPTY if
       none is. A row pass takes its accumulator before requesting survivors.
     - ``+test=open_rows`` (32 rows complete, a 33rd is flagged) passed.
   * - Two chunks of one row interleaved beat by beat read macros 0, 0, 1, 1, and a
       write due at a macro that is being read blocks the bank. The bank manages 800
       beats per 1,000 cycles, 571 with four chunks.
     - medium
     - Reads go first, and a result whose macro is being read waits in a one-entry
       write buffer per macro, which forwarding also searches.
     - ``+test=workload`` printed 1000 and passed. Slice unit bench run
       ``interleave`` passed.
   * - With ``result_ready`` low at the end of a group, the next group's column
       updates change lines before the old parity is drained. A drain issued from
       ingest can also overtake the row's last updates in the staging buffer.
     - high
     - The drain rides on the beat that completes its accumulator, and the tracker
       sends no update to an accumulator between its drain and its release.
     - ``+test=backpressure`` passed.
   * - At one update a cycle both macros of a bank are always busy, so a drain in
       the bank of the row being filled waits 1,024 cycles, and a paused drain holds
       a result stream ordered by chunk.
     - medium
     - The allocator rotates over banks and skips a bank with a drain pending.
       Once a drain has been active for 256 cycles, updates to its bank are held
       until its last line is issued. Result beats carry their own tag, so results
       interleave.
     - ``+test=workload`` passed. Slice unit bench run ``starve`` (drain in a busy
       bank) passed.
   * - Erasures at (0,0), (0,1) and (1,0). The row pass rebuilds (1,0), and the
       column pass requests (1,0) from NAND while the rebuilt chunk is still held by
       result backpressure.
     - high
     - A pass starts only after every chunk rebuilt in the previous pass has left
       on the result stream, and such a chunk is requested with the rebuilt bit.
     - ``+test=rebuild`` (that pattern under backpressure) passed.
   * - ``rst_n`` alone at beat 10 of a host chunk. Beats 11 to 31 arrive after the
       reset, beat 31 completes the chunk, and both parities come out wrong without
       a flag.
     - high
     - An open-chunk table in flops (at most 8 chunks) holds the beat each chunk
       expects, and any other beat is dropped as OUT_OF_SEQUENCE.
     - ``+test=core_reset`` passed.
   * - A core reset clears the acknowledge and read data after the register side
       has seen the acknowledge, so zeros complete as a good read. A short register
       port reset lets the next access complete on a stale acknowledge.
     - high
     - The core side changes its acknowledge and read data only in step with the
       request and keeps them through its own reset. After a register port reset no
       access starts until the synchronized acknowledge is low.
     - ``+test=reg_reset`` (its second and third ``reg_rst_n`` pulses fall while
       ingest streams, and each is followed by a request raised in the first
       ``reg_clk`` cycle after it) and ``+test=core_reset`` (its last ``rst_n``
       pulse falls while beats are taken and row parities leave, and a STATUS read
       raised in the first ``reg_clk`` cycle after it is held through INIT and
       executed) passed. The earlier core resets of that run are also followed by
       an access in the first ``reg_clk`` cycle, but fall with no transfer at the
       ports.
   * - With die 7 lost, survivor (12,20) cannot be read. Ingest has no way to say
       so, and the pass either never ends or emits a wrong chunk.
     - high
     - An error bit on ingest abandons that target and marks the survivor erased.
       Firmware can mark a parity unreadable, and ABORT ends a group or a rebuild.
     - ``+test=rebuild`` (unreadable survivor), ``+test=abort`` and
       ``+test=staged`` passed.
   * - Only an upper bound of 250 ps is set inside a partition, so the tracker
       builds about 150 ps and the slices about 240 ps. With pins matched and the
       spread inside each partition, flops lie up to 140 ps apart, and the top's own
       flops have no window. A 570 um trunk on repeated M6 alone costs about 290 ps.
     - high
     - Every flop lands between 480 and 560 ps at the slow corner, partitions keep
       200 to 250 ps inside, the top matches pin arrival plus measured insertion at
       both corners, and the trunk uses double-width M6 with large repeaters.
     - The clock stage of each level, which fails outside its window, and
       ``make check-clock``. See runs/.
   * - The macros take 53,258 um2 and a slice about 5,800 scan flops before its
       write buffers, so at 53% a slice is at least 134 um wide and the row needs
       642 to 667 um, not 640. The result pins do not fit in the 15 um of east
       edge beside the south channel.
     - high
     - The outline is derived from the synthesized cell area (695.9 by 262.2 um as
       built), and a 10 um east channel takes the result bus to pins spread along
       the southern east edge.
     - ``make check-floorplan``, and the sign-off checks ``placement`` and
       ``routing`` of each level. See runs/.


First review, lesser doubts
===========================

.. list-table::
   :header-rows: 1
   :widths: 30 8 38 24

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The status SRAM has no write mask and holds eight chunks a word, so two
       columns completing close together can overwrite each other's state.
     - high
     - State changes go through a write queue that merges writes to one word and
       forwards to reads.
     - ``+test=workload`` (every parity leaves) and ``+test=faults`` (duplicate
       chunk) passed.
   * - The pin-to-pin clock match holds only at the slow corner unless it is also
       checked at the fast corner.
     - medium
     - The arrival window is checked at both corners.
     - ``make check-clock`` at the slow and fast corners. See runs/.
   * - The narrowed top might have to squeeze the bus channels as well as the
       channels between partitions.
     - medium
     - No change. The bus channels lie between the partitions and the die edge and
       keep 15 um, because the north and south edges do not move. The track
       capacity comparison of the narrowed top covers them.
     - ``make check-channels`` and ``make check-pins``. See runs/.


Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 30 8 38 24

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Chunks A and B share a row, and A0, A1, A2, B0 and B1 read at edges 0 to 4.
       A0 waits in the write buffer at edge 3 and is written at edge 4. B0 compares
       between edges 4 and 5 with data read at edge 3, finds A0 neither in the
       buffer nor in the result register, and the update is lost.
     - high
     - When a read's data is captured, the write candidate of that macro is taken
       into the read register in place of the macro output if it is for the same
       line. The candidate is either written at that edge or stays in the write
       buffer, which forwarding searches before the read register.
     - Slice unit bench run ``distance`` (same-line updates at distances 1 to 6,
       with and without contention, and this case) passed. ``+test=same_line``
       passed.
   * - Five or more chunks of one row interleaved at distinct beats read five lines
       of one macro in successive cycles, and the one-entry write buffer overflows.
     - high, open part medium
     - A younger result for the buffered line replaces the buffered one. Otherwise
       the buffered result is written and the macro takes no read in that cycle, so
       the bank stalls and no update is lost. One beat a cycle holds in steady state
       for up to four chunks of a row at any beats and for any number in step.
       Open: with five or more chunks of one row at distinct beats the sustained
       rate can fall below one beat a cycle (five chunks at a beat offset of 2
       settle at 5 beats every 8 cycles).
     - Slice unit bench run ``interleave`` (two to four chunks at offsets 0 to 2,
       eight in step, five and eight at distinct beats) passed. ``+test=same_line``
       and ``+test=contention`` passed. ``+test=contention`` writes eight rows as
       five chunks at a beat offset of 2, prints ``FIGURE
       row_interleave_beats_per_kcycle`` over 4,096 cycles once the staging buffer
       has filled, and fails below 625 (5 beats per 8 cycles). It printed 676.
   * - Survivors requested before an ABORT arrive after it. Their beats carry only
       row, column, beat and kind, so they are taken as data for the next rebuild.
     - high
     - Built into the tracker. It counts outstanding survivor chunks, and an ABORT
       or a pass end completes only when all have arrived. An unrequested survivor
       is dropped and flagged NOT_REQUESTED, and one that arrives after the rebuild
       has ended is dropped as WRONG_KIND. After a core reset the back end cancels
       its outstanding reads.
     - Tracker unit bench ``tests/tracker``, steps ``aborted_rebuild`` (ABORT with
       survivors outstanding, then a new rebuild) and ``rebuild_unreadable``
       (unrequested survivor) passed. ``+test=abort`` and ``+test=rebuild``
       passed.
   * - (0,0) is the only erasure and the row 0 parity is unreadable. The column
       pass finds survivor (5,0) unreadable and marks it erased, rebuilds nothing,
       and the rebuild stops although row 5 and then column 0 could recover both.
     - high
     - Built into the tracker. The rebuild stops only after a row pass and a column
       pass in succession have neither rebuilt a chunk nor marked a new erasure, with
       no early stop at zero erasures. A failed parity read marks that parity
       unreadable and is not a new erasure, so the passes still end.
     - Tracker unit bench ``tests/tracker``, step ``rebuild_unreadable`` (that case,
       four passes and two chunks rebuilt) passed. ``+test=abort`` and
       ``+test=rebuild`` (that case) passed.
   * - With every flop clocked 480 to 560 ps after ``clk`` at the pin, a survivor
       output referred to the clock at the port leaves no time within its 500 ps
       budget.
     - high
     - No design change. The port budgets count from the mean clock arrival at the
       port registers, which is the reference clock shared with the neighbours, so
       the insertion delay cancels and the window bounds only skew.
     - The sign-off checks ``sdc``, ``clocks`` and ``slack`` of each level, and
       ``make flat-timing``. See runs/.
   * - The row and column parity reads of a lone erasure fail, so each pass ends
       with the clear of its target. The clear takes at least 32 cycles, and far
       longer behind a drain in its bank that result backpressure holds. The
       sequencer ended a pass on the survivor count alone, so ERASURES counted the
       pass and the next pass or the return to IDLE began with the clear still
       unreleased.
     - medium
     - A pass ends only once no survivor is outstanding and no accumulator has a
       drain or clear pending. Every drain and clear of a pass is marked by the time
       the last survivor of its target retires, so the registered release flag,
       a cycle late, still covers them.
     - Tracker unit bench ``tests/tracker``, step ``rebuild_held_release`` (that
       case with both clears held for 2,000 cycles) passed. ``+test=rebuild``
       passed with a column target abandoned at its first survivor, whose clear
       waits behind the drain of the other target in its bank while the result
       stream is held, and with STATUS and ERASURES read once every survivor has
       arrived. The drain ahead of the clear is held as well, so that run alone
       does not tell a pass end that waits for drains only from one that also
       waits for clears.
