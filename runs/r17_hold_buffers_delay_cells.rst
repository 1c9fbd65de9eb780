Hold buffers of the slice and the kit's delay cells
===================================================

The slice of release 1.1 (60862c9) signs off with +6.4 ps of hold slack and carries
458 hold buffers. This record reads each buffer against the paths behind it, says
which of them sign-off needs and which only the repair's margin asks for, and tries
the kit's delay cells (``HB1xp67`` to ``HB4xp67``) in the hold repair.

Layouts and runs
----------------

Each layout was built from an empty build folder with ``make slice-abstract
PNR_THREADS=4 SYNTH_THREADS=4``, in a clone of its own. All of them share release
1.1's netlist and placement up to the clock tree.

==================  ===================================================================  ================
Layout              Flow                                                                 final.def
==================  ===================================================================  ================
release 1.1         60862c9                                                              ``5331809b8c3e``
split repair        60862c9, the repair after the tree made as a setup call, then a      ``5331809b8c3e``
                    hold call
no hold repair      60862c9, neither repair pads hold                                    ``10671140b240``
delay cells         split repair, with the delay cells free for the hold call            ``1355447313d0``
                    (the change tried here)
delay cells, joint  60862c9, the delay cells free for the whole repair after the tree    ``929ef474d036``
                    and for the routed repair
==================  ===================================================================  ================

The first two give the DEF of release 1.1 (the first 12 digits of its SHA-256 are
shown), so 4 threads and the split leave the layout as it was, and release 1.1's own
build is the baseline of every comparison. Sign-off runs of ``signoff run
signoff/ppe_slice.toml``, each with its own ``--out``:

===================  ==================================================================
Layout               Checks (``--only``)
===================  ==================================================================
release 1.1          ``slack,electrical,power``, ``placement``
no hold repair       ``slack``
delay cells          ``slack,electrical,power``, ``placement``, ``equiv,structure``,
                     ``gatesim,rtl,ir,drc,lvs,antenna,routing``
delay cells, joint   ``slack,electrical``
===================  ==================================================================

Paths behind the hold buffers
-----------------------------

``scripts/hold/buffer_paths.tcl`` runs in openroad on one session of a sign-off run
(a mode at a corner), with that session's libraries, extraction, SDC and analysis. It
finds the endpoints behind every hold buffer (``hold*``) and reads each one's worst
hold path. On release 1.1 it matched the sign-off hold slack of all 851 endpoints to
0.01 ps in both modes. ``scripts/hold/buffer_causes.py`` joins its tables of both
modes at the fast corner with two sign-off runs. Hold after the buffers and setup come
from release 1.1's run. Hold before the buffers, and the start of the path that needed
them, come from the layout without hold repair::

    HOLD_SIGNOFF=OUT/timing/MODE/FF HOLD_OUT=MODE.tsv HOLD_WIRE_RC=$FLOW_HOME/platforms/asap7/setRC.tcl \
      openroad -no_init -exit scripts/hold/buffer_paths.tcl
    python3 scripts/hold/buffer_causes.py func.tsv shift.tsv --signoff OUT --before NO_REPAIR_OUT --margin 11

Slack is the worst over both modes and all three corners. A buffer counts under the
worst endpoint behind it, which puts the 22 buffers that ``make cell-kinds`` counts at
macro pins and the 425 at data inputs together under the data paths (447). Sign-off
needs a buffer where that endpoint fails hold without buffers, and the repair's margin
alone asks for it where the endpoint passes with less than the 11 ps of the repair
after the tree.

As a check, the same script takes every hold buffer out of release 1.1's layout and
times both netlists on placement estimates. The sign-off slack less what the buffers
gained there lies within -3.2 and +5.7 ps of the layout without repair (5th and 95th
percentile, median +0.6 ps), and on the same side of zero at 828 of 851 endpoints.

Release 1.1's hold buffers by cause, slack in ps, worst and median over the buffers.
Skew is the capture register's early clock arrival less the launch's, and for an
input, less that of the reference register. Spread is the capture register's late
arrival less its early one.

=======================  =======  ========  ======  =====  ============  ============  =============  =============  ===============
Paths                    Buffers  Sign-off  Margin  Over   Skew          Spread        Hold before    Hold after     Setup
                                  needs     only    11 ps
=======================  =======  ========  ======  =====  ============  ============  =============  =============  ===============
``upd_data`` inputs      277      177       80      20     -4.4 to 4.9   21.0 to 22.9  -17.5 / -6.9   +10.9 / +19.7  +410.8 / +477.6
``upd_*_tag`` inputs     52       52        0       0      -0.2 to 1.2   21.8 to 22.2  -12.4 / -11.3  +14.3 / +17.7  +479.7 / +488.4
``upd_*_acc`` inputs     11       8         3       0      -1.1 to 0.9   21.7 to 22.0  -10.9 / -8.2   +17.3 / +19.3  +469.1 / +481.8
``upd_*_op`` inputs      9        9         0       0      0.3 to 1.0    21.8 to 22.0  -12.8 / -12.6  +17.0 / +17.2  +455.4 / +477.6
``upd_beat`` inputs      4        0         2       2      -1.3 to -0.8  21.7 to 21.8  +4.7 / +12.0   +19.6 / +24.2  +465.3 / +472.8
``scan_in`` input        1        1         0       0      4.3           20.6          -5.0           +6.4           +111.8
SRAM write data          51       0         51      0      -8.6 to -0.7  17.5 to 19.7  +0.7 / +5.3    +18.1 / +24.4  +223.7 / +306.9
register to register     43       0         40      3      8.9 to 14.8   22.3 to 23.2  +6.1 / +8.5    +17.7 / +20.4  +325.3 / +399.6
scan hops                10       0         9       1      -2.7 to 12.8  20.8 to 23.1  +5.5 / +6.7    +18.6 / +20.5  +776.1 / +786.6
all                      458      247       185     26
=======================  =======  ========  ======  =====  ============  ============  =============  =============  ===============

Inputs
~~~~~~

Every buffer that sign-off needs is on a path from an input port. An input's minimum
delay of 0 counts from the early clock arrival of the reference register
(``at_mean_arrival``), and the capture register's check takes its late arrival, with
no credit for the clock path that the two share. The capture registers lie within
7 ps of the reference in the tree, but under the 5% early and late derates their late
arrival comes 20 to 23 ps after their early one. The worst path of the layout without
repair::

    fail hold/func/FF: -0.016982 ns (at least 0), upd_data[126] to u_row_queue.g_entry[0].data[126]$_DFF_P_/D; 372 of 18054 endpoints miss, by 2.773 ns in all

There the data reaches the register 20.7 ps after the reference register's edge
(135.3 ps), through the port buffer alone, while the check asks for 37.7 ps: the
capture register's late arrival at 163.2 ps, 8 ps of uncertainty and 1.8 ps of
library hold. All 372 endpoints that miss without repair are behind a buffer in
release 1.1.

Each ``upd_data`` bit reaches four queue entries through its port buffer. The repair
put 299 of the inputs' buffers between the pin and the port buffer, where one buffer
serves all four entries, and 54 after a port buffer. The buffered ``scan_in[0]`` path
into ``u_col_queue.g_entry[0].data[137]`` is release 1.1's thinnest sign-off margin
(+6.4 ps).

Whether these buffers are needed once the slice is timed inside the top, where the
launching register's clock path is known, was not read.

Paths that pass without buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The other causes pass sign-off without buffers, so their 185 buffers come from the
repair's margin alone, and 26 more from above it.

* SRAM write data, ``held_data`` to ``wd_in``. The SRAM asks for 50 ps of hold and is
  clocked 1 to 9 ps before the registers that launch into it. Without buffers these
  paths pass with +0.7 ps. Of the 35 endpoints, 16 took two buffers and 19 one. The
  SRAM's timing view is typical only, which sign-off notes as an estimate.
* Register to register, from a queue entry to its read register (``u_col_queue`` to
  ``col_r_data``, ``u_row_queue`` to ``row_r_data``) and from ``held_data`` to
  ``d_read``. The capture register's leaf comes 9 to 15 ps after the launch's.
* Scan hops, the 10 of the run record *Hold repair recovery*.

In the tree stage's endpoint table on placement estimates
(``scripts/hold/stage_slacks.tcl``), 25 of the 26 buffers over 11 ps serve an endpoint
under 11 ps. They follow from the drift between those estimates and the extraction,
which the margin after the tree covers only at its 1st percentile.

Every buffered endpoint keeps at least 111.8 ps of setup slack, and all but the
``scan_in`` path keep 186 ps or more.

The kit's delay cells
---------------------

The flow bars the delay cells with the fractional drives (``*xp*_ASAP7*`` in
``KIT_DONT_USE``). From the kit's Liberty at 10 ps of input slew and 1 fF
(``scripts/hold/delay_cells.py``), a delay cell gives more delay for its area than a
buffer, and leaks less:

=========================  =========  ========  ========  ===============
Cell                       Area       FF (ps)   SS (ps)   TT leakage (pW)
                           (um2)
=========================  =========  ========  ========  ===============
``BUFx2_ASAP7_75t_R``      0.0729     14.0      26.3      136.4
``BUFx4_ASAP7_75t_R``      0.1021     18.2      34.5      238.7
``HB1xp67_ASAP7_75t_R``    0.0583     16.2      31.9      51.2
``HB2xp67_ASAP7_75t_R``    0.0729     24.2      49.5      41.5
``HB3xp67_ASAP7_75t_R``    0.0875     33.2      69.3      40.0
``HB4xp67_ASAP7_75t_R``    0.1021     43.2      90.9      39.5
=========================  =========  ========  ========  ===============

The first try freed the cells around the whole repair after the tree and around the
routed repair. The hold repair used them, and so did the setup repair's downsizing,
which put them on 294 output and 99 input port buffers and on 300 other buffers.
Sign-off slack fell to +45.9 ps setup and +4.9 ps hold, both below release 1.1, so the
cells must be free for the hold repair alone. The router's repair after the tree mends
setup and hold in one call. The change tried here splits it into a setup call and a
hold call and frees the cells around the hold call only, with the cells named in
``flow/kit.mk`` (``KIT_HOLD_CELLS``) and the split in the router's hook. The routed
repair keeps them
barred, since its rounds repair setup and hold together, and it added one
``BUFx2_ASAP7_75t_R`` in both layouts.

==========================================  ===================  =======================
Figure                                      release 1.1          delay cells
==========================================  ===================  =======================
hold buffers (``make cell-kinds``)          458                  273
delay cells among them                      0                    272 (204 HB1, 53 HB2,
                                                                 15 HB3)
at data inputs, macro pins, scan inputs     425, 22, 11          227, 35, 11
on ``upd_*`` input paths                    353                  184
on SRAM data, register paths, scan          51, 43, 11           35, 43, 11
input port buffers sized to delay cells     0                    67 (22 HB1, 45 HB2)
routed cells                                30,595               30,410
cell area (um2)                             5,095.6              5,075.2 (-0.4%)
power (mW)                                  66.533               66.431 (-0.15%)
hold and port buffers' power (mW)           0.122, 0.428         0.048, 0.401
leakage (mW)                                1.062                1.062
sign-off setup slack (ps)                   +49.2                +51.3
sign-off hold slack (ps)                    +6.4                 +7.5
electrical, slack, power                    pass                 pass
==========================================  ===================  =======================

Cell area, power and leakage are the sign-off command's figures. Power is that of the
workload at the typical corner, with the SRAM power that the specification assumes,
and the SRAMs leak 1.031 mW of the 1.062. The hold and port buffers' power is the sum
of their rows in the power check's per-instance table. The causes of the delay cells'
layout come from the same scripts, with the layout without hold repair as the before.

The delay cells took the input paths from 353 buffers to 184 and the SRAM write data
from 51 to 35, where release 1.1 had chains. The register paths and the scan hops
needed a single buffer before and still do. The hold repair also sizes cells, and it
gave 67 of the ``upd_*`` inputs' port buffers a delay cell in place of 64
``BUFx2_ASAP7_75t_R`` and 3 ``BUFx4_ASAP7_75t_R``. Of the hold buffers on input paths,
73 now stand between the pin and the port buffer (299 in release 1.1) and 111 after
it.

Sign-off hold slack by path class at the fast corner, worst and median in ps
(``scripts/hold/hold_margins.py --corner FF classes``):

=================  ==============  ==============  ==============
Class              release 1.1     no hold repair  delay cells
=================  ==============  ==============  ==============
scan inputs        6.4 / 27.3      -5.0 / 27.3     7.7 / 27.3
register to reg.   8.6 / 52.5      6.1 / 52.5      9.0 / 52.6
macro pins         6.7 / 43.1      0.7 / 43.6      8.0 / 43.6
port paths         9.5 / 27.0      -17.0 / 14.9    7.5 / 28.7
=================  ==============  ==============  ==============

The delay cells' layout also passed these checks of the sign-off command, and
``antenna`` is N/A on this kit:

=========  ========  ================================================================
Check      Items     Notes
=========  ========  ================================================================
equiv      6 of 6    compared with ``scan_en`` at 0
structure  6 of 6
rtl        6 of 6
gatesim    24 of 24
lvs        7 of 7    the kit has no LVS deck, so metal and vias were traced to pins
drc        3 of 3    72 of the 360 windows drawn, no marker outside the stock rules
routing    6 of 6    wire length 467,637 um (release 1.1 467,982)
ir         2 of 2    0.535% drop (release 1.1 0.57%)
=========  ========  ================================================================

The tracker
~~~~~~~~~~~

The change was also built for the tracker (``make tracker-abstract PNR_THREADS=4
SYNTH_THREADS=4``), with the split alone as a control, and both were run with
``signoff run signoff/ppe_tracker.toml --only slack,electrical,placement,power``. In
the tracker the split is not neutral. Its setup call added 7 hold buffers of its own,
its final DEF differs from release 1.1's (``3d7ef5583d24`` against ``8ad9c398b832``),
and it moved sign-off hold from +14.4 to +9.9 ps and setup from +12.9 to +14.0 ps. The
tracker's margins thus move by about 5 ps between layouts, and the delay cells are
judged against the split. Release 1.1's figures are those of its record.

==========================================  =============  =============  ====================
Figure                                      release 1.1    split repair   delay cells
==========================================  =============  =============  ====================
hold buffers (``make cell-kinds``)          2,339          2,333          1,133
delay cells among them                      0              0              928 (392 HB1, 197
                                                                          HB2, 228 HB3, 111
                                                                          HB4)
at data inputs, macro pins, scan inputs     1,481, 652,    1,472, 656,    621, 335, 174, 3
and output ports                            184, 22        182, 23
added by the routed repair                  1              0              16
port buffers sized to delay cells           0              0              44 (18 inputs, 26
                                                                          outputs)
routed cells                                24,555         24,549         23,349
cell area (um2)                             3,734.3        3,734.1        3,635.8 (-2.6%)
power (mW)                                  28.799         28.809         28.234 (-2.0%)
hold buffers' power (mW)                    1.297          1.300          0.772
leakage (mW)                                not read       0.427          0.428
sign-off setup slack (ps)                   +12.9          +14.0          +9.3
sign-off hold slack (ps)                    +14.4          +9.9           +8.2
electrical, slack, power                    pass           pass           pass
==========================================  =============  =============  ====================

Unlike the slice, the tracker's delay cells did not all survive routing. On the
routed extraction the routed repair's log counted 181 slew and 65 capacitance
violations, where the split's had none, and the repair sized 181 of the ``HB1xp67``
hold cells up to ``BUFx2_ASAP7_75t_SL``. With their delay gone, it padded 16
endpoints again with buffers. The hold cells of the routed and the repaired DEF show
the same 181 cells as ``HB1xp67`` after routing and as ``BUFx2_ASAP7_75t_SL`` after
the routed repair.

The worst setup path is ``survivor_ready`` into ``u_pass.outstanding[11]`` in both the
split and the delay cells' layout. It is 4.7 ps thinner in the latter, where a
``BUFx2_ASAP7_75t_R`` hold buffer of the repair after the tree (``hold4761``) stands
on it, where the split's path has none. The delay cells leave less overshoot at the
SRAM pins, whose fast-corner hold slack is 8.2 ps worst and 9.7 ps at the 1st
percentile, against 22.8 and 26.7 ps in the split. The port buffers that took a delay
cell drive 23 bits of ``survivor_req`` and three other outputs, and take
``reg_wdata``, ``reg_addr``, ``ingest_data``, ``reg_we`` and ``scan_in`` bits among
the inputs.

Judgement
~~~~~~~~~

The delay cells stay barred. In the slice they save 0.4% of cell area and 0.15% of
power. In the tracker they save 2.6% and 2.0%, but 181 of the 1,109 that the repair
placed broke slew or capacitance limits once routed and were sized back to buffers,
and setup slack fell by 4.7 ps against the split, about as far as the split alone
moved hold. In both partitions the hold
repair's sizing put delay cells on port buffers, among them 23 of the tracker's
``survivor_req`` outputs, which changes the views that the tops' budgets rest on.
Before they serve, the hold repair would have to leave the port buffers as they are
and to pad only where a delay cell keeps the slew limits on routed wires, and both
tops would need flat timing on such partitions.

Not done
--------

* Both tops were not built on the partitions with the delay cells, so ``make
  flat-timing``, ``make check-clock``, the views' read-back and the tops' sign-off
  runs are still to come. The port buffers with delay cells (67 in the slice, 44 in
  the tracker, among them the tracker's ``survivor_req`` outputs) change the
  partitions' views at their pins.
* The tracker was judged by slack, electrical, placement and power alone, and no
  per-path table was made of its hold buffers.
* ``make signoff`` was not run on the delay cells' layout. Of the sign-off command's
  checks, the bench, coverage, mutants, clocks, sdc, constrained, exceptions, the
  goals and the release bars were not run, and the DRC deck ran on a fifth of the
  windows.
* One layout was compared. The flow is deterministic, and no other draw of the
  placement was made.
* The joint try's cell area and power were not measured.
