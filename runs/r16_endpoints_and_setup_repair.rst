Release 1.1: timed endpoints and setup repair
=============================================

The record *Release 1.1: make signoff of b58926a* left two differences from release
1.0 untraced (section *Release 1.0 against release 1.1*). The sign-off command timed
more endpoints at every level and excepted 4 more in the tracker, and the repair after
the clock tree inserted more cells under setup repair in both partitions. They have
separate causes. The endpoints follow from the shift-mode SDC, and the setup repair
from the scan restitch after the tree.

Runs
----

The figures below come from these builds of the two partitions, each from an empty
build folder, and from sign-off runs on them.

=============================  =====================================================
Build                          Source and command
=============================  =====================================================
release 1.0                    5e157d5, ``make -j2 slice-abstract tracker-abstract
                               PNR_THREADS=4``
release 1.1                    60862c9, the release build, whose final DEF sums
                               equal those of the release record
1.1 without the restitch       60862c9 with the call of ``restitch_by_leaf`` taken
                               out of ``flow/tree.tcl``, ``make -j2 slice-final
                               tracker-final PNR_THREADS=4``
1.1 with the last flop kept    60862c9 with the change proposed below, same command
=============================  =====================================================

The release 1.0 build ran at 4 threads a level, and its final DEF files still have
the sums given in the record *Hold repair recovery* (section *Baseline*) for a build
at 7 threads. ``signoff run signoff/LEVEL.toml --only constrained,exceptions -j 4``
was run on both partitions of both releases, on the base top of release 1.1 and on
the mixed cases below. The slack, equivalence and structure checks were run on the
build with the last flop kept (``--only slack,equiv,structure -j 4``). Paths before
the repair come from a timing session on each tree database, with the repair's
constraints and placement estimates. Its counts of endpoints below zero agree with
the stage logs within one. That script is not part of the project.

Timed endpoints
---------------

In release 1.0 the shift mode held the ``scan_en`` port at 1, and the constant
reached every pin on the ``scan_en`` nets. These are the scan flops' SE pins, the
clock gates' SE pins and, in the top, the partitions' ``scan_en`` pins. The func mode
holds the port at 0, so none of these pins was timed in either mode. Commits ba97226
and b58926a moved the shift-mode case analysis onto the scan flops' SE pins and left
the port free. The clock gates' SE pins and the partitions' ``scan_en`` pins are now
timed from ``scan_en`` in shift, and they are the only endpoints that differ.

=========  ===========  ===========  ============================================
Level      Release 1.0  Release 1.1  Endpoints added, all in shift mode
=========  ===========  ===========  ============================================
slice      36,702       36,718       SE of the 16 clock gates
tracker    23,310       23,568       SE of the 258 clock gates
base top   13,676       13,688       SE of the 7 clock gates, and ``scan_en`` of
                                     the four slices and the tracker
=========  ===========  ===========  ============================================

The func mode times the same endpoints in both releases (18,351 in the slice, 11,847
in the tracker, 6,838 in the base top). Release 1.0's layouts with release 1.1's
shift-mode SDC give exactly release 1.1's figures, the slice's and then the
tracker's::

    figures: timed_endpoints=36718 exceptions=2 excepted_endpoints=0
    figures: timed_endpoints=23568 exceptions=8 excepted_endpoints=912 max_delays_ns=6

The base top of release 1.1 with release 1.0's shift-mode SDC gives 13,676, and the
12 pins above are the ones it leaves out. The repair buffers and the chain order,
which also differ between the netlists, add or remove no endpoint.

Four of the new endpoints are also excepted. ``scan_en`` takes its budget from
``clk``, and two of the tracker's clock gates (``u_regport.u_request_gate`` and
``u_regport.u_read_gate``) are clocked by ``reg_clk``. Their SE pins are therefore
``clk`` to ``reg_clk`` endpoints in shift. Both exceptions of that crossing, the
``set_max_delay -ignore_clock_latency 1000`` and the ``set_false_path -hold``, cover
35 endpoints in shift instead of 33, which takes the count from 908 to 912. The bound
is met with room. At the typical and fast corners the tracker's worst shift setup
path is ``scan_en`` to ``u_regport.u_read_gate.u_icg/SE``, at +493 and +556 ps.

This is not a fault of the flow or the constraints. The count rose because release
1.1 times the clock gates' test enables, which release 1.0 left out in both modes.

The scan flops' own SE pins are still timed in neither sign-off mode, in either
release (7,963 in a slice, 5,223 in the tracker and 2,415 in the top), since each
mode holds them at a constant. Only the repair's constraints, which leave ``scan_en``
free, time them. The sign-off command does not report them, because it lists only
register inputs that are not constant.

Setup repair
------------

``make cell-kinds`` sorts the added cells by the names each step gives them. The
repair after the tree takes out buffers that the placement's repair inserted, which
count as electrical repair, and inserts its own. A rebuilt cone replaces synthesis
cells, which count as removed. The setup repair rows therefore give what the repair
inserted, not what it added, and routed cells less hold buffers give the net change.

With the call of ``restitch_by_leaf`` taken out, release 1.1 repairs the slice exactly
as release 1.0 did (16 endpoints below zero, 156 buffers in and 227 out, 130 cones
rebuilt, the same cell kinds), and the tracker without any buffering. The restitch is
the cause. It also takes the hold buffers from 1,656 to 458 in the slice and from
3,759 to 2,339 in the tracker, so it stays. It changes the repair's work in two ways.

Chain ends. Release 1.0 stitches the chains after a first global placement, and the
rest of placement draws each chain's last flop toward its ``scan_out`` pin on the
south edge. The restitch takes the last flop from the leaf order instead, and no cell
moves after it. In the slice three of the four new last flops lie 109 to 176 um from
the old ones. The repair's constraints time ``scan_out`` against 700 ps of port budget
(300 ps plus 400 ps of top route) at the 1,000 ps period, as the func mode of sign-off
does. All four outputs missed before the repair, by 48, 167, 230 and 205 ps, and met
by 15 ps or more without the restitch. In the final layout three of these routes carry
six buffers each, against one or two in release 1.0. In the tracker the new last flops
lie within 20 um of the old ones, and no tail missed.

=============  =====================  ======================  =====================
``scan_out``   Release 1.0 (um)       Release 1.1 (um)        Last flop kept (um)
=============  =====================  ======================  =====================
0              79.6                   81.9                    79.6
1              29.9                   155.6                   29.9
2              70.7                   215.0                   70.8
3              39.6                   215.8                   39.6
=============  =====================  ======================  =====================

The distance is from the last flop's origin to its pin, along x and y, in the slice's
final DEF. In release 1.1 such a tail is the slice's worst sign-off setup path
(``timing/func/SS/setup.rpt`` of the constrained run)::

    Startpoint: u_col_queue.g_entry[0].data[149]$_DFF_P_
    Endpoint: scan_out[3] (output port clocked by clk)
         1    1.2109    0.0369    0.0941    0.3417 v u_col_queue.g_entry[0].data[149]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
         2   11.4601    0.0234    0.0272    0.3689 v rebuffer6438/Y (BUFx6f_ASAP7_75t_SL)
         ...
         1    4.5735    0.0125    0.0247    0.4669 v output6321/Y (BUFx6f_ASAP7_75t_SL)
                                  -0.7000    0.5169   output external delay
                                             0.0492   slack (MET)

Hop loads. After the first stitch the placement's repair moved some scan hops behind
buffers, off the outputs of flops that start critical paths. The restitch connects
every hop to the flop's own output. Counted on the tree databases, the SI pins fed
from a buffer or inverter went from 170 to 4 in the slice and from 228 to 5 in the
tracker, and the 4 and 5 left are the chain heads behind the ``scan_in`` buffers. In
the tracker ``u_stage.read_index[1]`` now drives the SI of ``u_stage.held[0]``, 9.7 um
away, and its output carries 3.1 fF with 109 ps from clock to output. Before the
repair the endpoints ``u_stage.g_held[0..1].fields[*]``, whose worst paths start there,
came out up to 25 ps worse than without the restitch (``fields[32]`` -26.8 against
-1.5 ps). In release 1.0 the hop from ``u_lookup.b_beat[1]`` hung behind the buffer
``rebuffer301``, and in release 1.1 the SI of ``u_lookup.b_beat[0]`` sits on the flop's
own output. The 15 enables of ``u_stage.g_entry[*].u_info_gate`` below zero, whose
worst paths now start at that flop, came out 14 to 23 ps worse. The tracker's
endpoints below zero rose from 32 without the restitch to 60. After sizing, one
enable stayed 8.3 ps above zero, inside the slack that the repair keeps in hand on
placement estimates, where release 1.0 reached 13.0 ps. The buffering pass that
release 1.0 took back was therefore kept, and it took out 345 placement buffers and
put in 275 of its own.

Slice, repair after the tree and routed layout:

=====================================  ===========  ===========  ===========  ===========
Figure                                 Release 1.0  Release 1.1  1.1 without  Last flop
                                                                 restitch     kept
=====================================  ===========  ===========  ===========  ===========
endpoints below zero before repair     16           39           16           35
worst slack before repair (ps)         -65.0        -229.7       -65.0        -68.2
buffers inserted / taken out           156 / 227    319 / 278    156 / 227    333 / 402
cones rebuilt                          130          214          130          66
worst slack after repair (ps)          +51.3        +1.1         +51.3        +39.4
setup buffers / rebuilt (cell kinds)   92 / 146     271 / 273    92 / 146     286 / 87
electrical repair                      3,949        3,998        3,949        3,879
hold buffers                           6,150        458          1,656        426
routed cells                           36,127       30,595       31,633       30,407
routed cells less hold buffers         29,977       30,137       29,977       29,981
sign-off setup / hold (ps)             +63.2/+16.4  +49.2/+6.4   not run      +74.5/+5.6
=====================================  ===========  ===========  ===========  ===========

Tracker, the same figures:

=====================================  ===========  ===========  ===========  ===========
Figure                                 Release 1.0  Release 1.1  1.1 without  Last flop
                                                                 restitch     kept
=====================================  ===========  ===========  ===========  ===========
endpoints below zero before repair     44           60           32           59
worst slack before repair (ps)         -107.8       -106.1       -110.6       -106.0
buffers inserted / taken out           0 / 0        275 / 345    0 / 0        0 / 0
cones rebuilt                          101          122          165          0
worst slack after repair (ps)          +12.2        +16.5        +11.2        +12.6
setup buffers / rebuilt (cell kinds)   1 / 116      256 / 142    0 / 169      0 / 0
electrical repair                      1,214        918          1,209        1,233
hold buffers                           4,703        2,339        3,759        2,380
routed cells                           26,966       24,555       26,048       24,683
routed cells less hold buffers         22,263       22,216       22,289       22,303
sign-off setup / hold (ps)             +13.5/+15.0  +12.9/+14.4  not run      +7.9/+13.2
=====================================  ===========  ===========  ===========  ===========

The worst endpoint before the repair is ``u_ingest.u_spare_gate.u_icg/ENA`` in every
tracker build. The counts before and after the repair are from the stage logs, the
cell kinds from ``make cell-kinds`` on each build, and the sign-off slack of the
releases from ``runs/signoff.csv``. The tracker's tree starts at 211 ps in release 1.1
against 210 ps in release 1.0, which changes its tree and adds 29 delay cells.

Routed cells less hold buffers rose by 160 in the slice against release 1.0 and fell
by 47 in the tracker, which also gained the 29 delay cells. The tracker's rise in the
setup rows is bookkeeping. The slice's chain ends are a fault of the flow, because the
restitch picks each chain's end with no regard to its ``scan_out`` pin and nothing can
move the flop afterwards. They cost the slice 14 ps of sign-off setup slack and about
160 cells. The hop loads are not a fault, since the repair absorbs them, and no change
is proposed for them. The constraints are not at fault either, since sign-off's func
mode asks the same port budget of ``scan_out``.

Proposed change
---------------

The restitch keeps each chain's last flop from the first stitch at the end of the
chain, together with its path to ``scan_out``. The walk back from ``scan_out`` now
only finds that flop, and the ends of the chains are no longer moved. Each chain holds
the same number of flops as before (1,990 or 1,991 in a slice). It also drops the
move of the chain's end pin, which failed equivalence in c0b64fb until 81a59c8
limited it. The change is confined to ``restitch_by_leaf`` in ``flow/lib/scan.tcl``
and one sentence of the specification (section *Modes of timing and scan*).

On the slice, sign-off setup slack goes from +49.2 to +74.5 ps and the routed cells
from 30,595 to 30,407, with 426 hold buffers and +5.6 ps of hold slack. On the
tracker, the repair inserts no buffers and rebuilds no cones, but the routed cells
rise by 128 and setup slack falls from +12.9 to +7.9 ps. That worst path,
``survivor_ready`` to ``u_pass.outstanding[11]``, is a port path that no chain
touches, and the change moves each of the tracker's last flops by 20 um at most. It
reads as the repair landing differently, and was not traced further. Over the base
engine (four slices and the tracker) the routed cells fall by 624. Equivalence,
structure and slack pass on both partitions. The scan check behind ``make scan``
(``scripts/scan/scan_bench.py``), run on both final netlists, shifts a pattern through
every chain.

Not run
-------

* Neither top was built with the change. The partitions' views change with it, and
  the tops restitch their own chains, so flat timing, the clock window and the tops'
  hold margins are unchecked.
* The tops' setup repair rows also rose in release 1.1 (base top 330 to 425 cells).
  That rise was not traced.
* The endpoint check of the narrowed top was not run. It reads the same netlist and
  shift-mode SDC as the base top, and its figures rose by the same 12.
* No whole sign-off run and no release run was made on the changed layouts.
* The sign-off run of the build without the restitch was not made.

The change went into the flow as ff5627f, and release 1.2's layouts are built with it
(run record *Spare cells and the STALL_COUNT ECO*), which covers the tops.
