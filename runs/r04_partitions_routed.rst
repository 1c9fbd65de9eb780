Partitions routed, filled and merged
====================================

Both partitions were taken through the clock tree, routing, extraction, fill and the
GDS merge (``make slice-final tracker-final``), and the routed layouts were handed to
the sign-off command for the layout and timing checks alone. The RTL was that of
commit d08a51d.

Hold at the fast corner
-----------------------

The first routed slice was repaired for hold at the slow corner only. Sign-off then
found hold misses at the typical and fast corners on the update inputs, all on the
same kind of path from an input port through its port buffer into a queue entry::

    fail hold/func/FF: -0.008393 ns (at least 0), upd_row_tag[11] to u_row_queue.g_entry[1].tag[11]$_DFF_P_/D; 170 of 18054 endpoints miss

The partition stages now load the fast corner beside the slow one, and hold is
repaired at both. Setup and the insertion window are still judged on the slow
arrival, and the abstracts are written with one corner loaded.

Tracker congestion
------------------

With both corners, the tracker grew by 3,700 hold buffers to 59% and ran into the
router for 20 minutes, ending with 134 markers, on which extraction refused to run.
The congestion sat along the north edge above the staging memories, which stood flush
with the core edge, so the 300 update pins and 64 release pins had to pass them in
the 1.08 um core margin. The staging memories now sit below a 20 um strip for the
update bus's output register, and the tracker's hold margin is 5 ps instead of 20.
It then routed in about a minute with no marker, and 363 gcell edges over the
derated capacity, against 2,115.

Results
-------

=========================  =====================  =====================
Figure                     Slice                  Tracker
=========================  =====================  =====================
cells after routing        35,414                 23,789
utilization after routing  56%                    58%
SLVT share                 2.0%                   5.6%
clock insertion (slow)     206.7 to 225.7 ps      214.8 to 236.5 ps
router markers             0                      0
flow setup slack (slow)    +44 ps                 +21 ps
flow hold slack            +14 ps                 +1 ps
sign-off slack             36 of 36 items pass    36 of 36 items pass
sign-off setup slack       +52 ps                 +35 ps
sign-off hold slack        +8 ps                  +1 ps
sign-off clocks            pass                   pass
sign-off routing           pass (single-corner    pass
                           layout)
=========================  =====================  =====================

The tracker's hold slack of 1 ps at sign-off leaves no room, so its margin may have to
go back up once the strip is in place. The sign-off placement, grid and macros checks passed on the slice layout that was
routed before the fast corner was added. They were not run again on the present
slice layout, nor on the tracker. DRC, LVS, antenna, power and IR were not run on
either partition. The merged GDS files were written but not checked.
