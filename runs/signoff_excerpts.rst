Sign-off report excerpts
========================

Lines copied from the console output of whole ``signoff run`` runs, with most notes
left out. The runs of ``make signoff`` of c349c8b (release 1.3's layouts with the
defect mends) come first, then those of 21db460 (release 1.3's base layers), then the release runs of d5480c0 and the runs of ``make signoff`` of 8600259
(release 1.2), then the runs of ``make signoff`` of 2f424ec (release 1.2,
before its last fixes), then the release runs of 6d0903a and the runs of ``make
signoff`` of b58926a (release 1.1), then the release runs of fe6f016 and the runs of
``make signoff`` of 708340b (release 1.0); the runs of earlier commits follow under
their own headings.

make signoff of c349c8b
-----------------------

Lines copied from the console logs of ``make signoff`` (``--record``) run from a
clean clone of c349c8b with an empty build folder, on the layouts with the row tag,
ERASURES and pass count mends (``runs/r21_tag_order_erasures_clock.rst``). Only some
checks are shown; each of the others passed or was not applicable.

ppe_slice
~~~~~~~~~

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  equiv        6 of 6 items passed, 121 s
    PASS  rtl          6 of 6 items passed, 172 s
    PASS  lvs          7 of 7 items passed, 177 s
    PASS  bench        15 of 15 items passed, 948 s
    PASS  power        3 of 3 items passed, 950 s
    PASS  slack        36 of 36 items passed, 965 s
    PASS  ir           2 of 2 items passed, 1213 s
    PASS  clocks       10 of 10 items passed, 1283 s
    PASS  drc          3 of 3 items passed, 1674 s
    PASS  mutants      2 of 2 items passed, 1763 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ppe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

ppe_tracker
~~~~~~~~~~~

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  lvs          7 of 7 items passed, 92 s
    PASS  slack        36 of 36 items passed, 172 s
    PASS  clocks       16 of 16 items passed, 742 s
    PASS  bench        16 of 16 items passed, 801 s
    PASS  power        4 of 4 items passed, 820 s
    PASS  equiv        6 of 6 items passed, 1060 s
    PASS  ir           2 of 2 items passed, 1069 s
    PASS  rtl          7 of 7 items passed, 1248 s
    PASS  drc          3 of 3 items passed, 1274 s
    PASS  mutants      2 of 2 items passed, 1439 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ppe_tracker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

ppe_top, base
~~~~~~~~~~~~~

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 220 s
    PASS  slack        36 of 36 items passed, 322 s
    PASS  clocks       10 of 10 items passed, 660 s
    PASS  rtl          6 of 6 items passed, 730 s
    PASS  bench        16 of 16 items passed, 730 s
    PASS  power        4 of 4 items passed, 930 s
    PASS  ir           2 of 2 items passed, 1084 s
    PASS  lvs          7 of 7 items passed, 1150 s
    PASS  mutants      2 of 2 items passed, 2262 s
    PASS  drc          3 of 3 items passed, 4281 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ppe_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

ppe_top, narrowed
~~~~~~~~~~~~~~~~~

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 85 s
    PASS  frozen       2 of 2 items passed, 103 s
    PASS  rtl          6 of 6 items passed, 583 s
    PASS  bench        16 of 16 items passed, 679 s
    PASS  slack        36 of 36 items passed, 694 s
    PASS  power        4 of 4 items passed, 804 s
    PASS  clocks       10 of 10 items passed, 847 s
    PASS  ir           2 of 2 items passed, 962 s
    PASS  lvs          7 of 7 items passed, 1157 s
    PASS  mutants      2 of 2 items passed, 2204 s
    PASS  drc          3 of 3 items passed, 4270 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ppe_top-narrowed: 30 passed; not applicable: antenna, rebuilt, faults, record


make signoff of 21db460
-----------------------

Lines copied from the console logs of ``make signoff`` (``--record``) run from a
clean clone of 21db460 with an empty build folder. Only some checks are shown; each
of the others passed or was not applicable. The first whole run of this work,
``make signoff`` of 95e4bd4, failed the tracker's goals (``fail die_area_um2: 13203
(at most 13150)``) and was stopped; ``runs/r20_release_1_3_base_layers.rst`` says why.

ppe_slice
~~~~~~~~~

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ppe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

ppe_tracker
~~~~~~~~~~~

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  power        4 of 4 items passed
    PASS  rtl          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ppe_tracker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

ppe_top, base
~~~~~~~~~~~~~

::

    PASS  lock         2 of 2 items passed
    N/A   frozen       the configuration freezes nothing
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       2 of 2 items passed
    PASS  goals        2 of 2 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ppe_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

ppe_top, narrowed
~~~~~~~~~~~~~~~~~

::

    PASS  lock         1 of 1 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       2 of 2 items passed
    PASS  rtl          6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       2 of 2 items passed
    PASS  goals        2 of 2 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ppe_top-narrowed: 30 passed; not applicable: antenna, rebuilt, faults, record

Release runs of d5480c0
-----------------------

Lines copied from the console logs of ``make signoff SIGNOFF_RECORD=--release`` run
from a clean clone of d5480c0 with an empty build folder: ``signoff run --release``
on each level, against the record of 8600259. Only some checks are shown; each of
the others passed or was not applicable.

ppe_slice
~~~~~~~~~

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  rtl          6 of 6 items passed
    PASS  power        3 of 3 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  record       16 of 16 items passed
    SIGNOFF PASS ppe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

ppe_tracker
~~~~~~~~~~~

::

    PASS  lock         2 of 2 items passed
    PASS  frozen       6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  record       17 of 17 items passed
    SIGNOFF PASS ppe_tracker: 30 passed; not applicable: antenna, rebuilt, levels, faults

ppe_top, base revision
~~~~~~~~~~~~~~~~~~~~~~

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  rtl          6 of 6 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       2 of 2 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS ppe_top-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults

ppe_top, narrowed revision
~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    PASS  lock         1 of 1 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       2 of 2 items passed
    PASS  rtl          6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       2 of 2 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS ppe_top-narrowed: 31 passed; not applicable: antenna, rebuilt, faults

Runs of make signoff of 8600259
-------------------------------

Lines copied from the console logs of ``make signoff`` run from a clean clone of
8600259 with an empty build folder (``--record``). Only some checks are shown; each
of the others passed or was not applicable.

ppe_slice
~~~~~~~~~

::

    PASS  lock         2 of 2 items passed
    N/A   frozen       the configuration freezes nothing
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  rtl          6 of 6 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ppe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

ppe_tracker
~~~~~~~~~~~

::

    PASS  lock         2 of 2 items passed
    PASS  frozen       6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  rtl          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ppe_tracker: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

ppe_top, base
~~~~~~~~~~~~~

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       2 of 2 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ppe_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

ppe_top, narrowed
~~~~~~~~~~~~~~~~~

::

    PASS  lock         1 of 1 items passed
    PASS  slack        36 of 36 items passed
    PASS  frozen       2 of 2 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       2 of 2 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ppe_top-narrowed: 30 passed; not applicable: antenna, rebuilt, faults, record

Runs of make signoff of 2f424ec
-------------------------------

Lines copied from the console logs of ``make signoff`` run from a clean clone of
2f424ec with an empty build folder (``--record``). Only some checks are shown; each
of the others passed or was not applicable.

ppe_slice
~~~~~~~~~

::

    PASS  lvs          7 of 7 items passed
    PASS  rtl          6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  equiv        6 of 6 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS ppe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

ppe_tracker
~~~~~~~~~~~

::

    PASS  frozen       6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  equiv        6 of 6 items passed
    PASS  power        4 of 4 items passed
    PASS  rtl          7 of 7 items passed
            error run: the bench does not build: %Error: build/eco/src/tests/tracker/tb_tracker.sv:942:15: Can't find definition of 'u_control' in dotted 
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF FAIL ppe_tracker (not signed off): 28 passed; failed: mutants; not applicable: antenna, rebuilt, levels, faults, record

ppe_top, base
~~~~~~~~~~~~~

::

    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    FAIL  levels       1 of 2 items passed
            fail ppe_tracker: build/signoff/ppe_tracker/report.json says FAIL
    SIGNOFF FAIL ppe_top-base (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

ppe_top, narrowed
~~~~~~~~~~~~~~~~~

::

    PASS  frozen       2 of 2 items passed
    PASS  slack        36 of 36 items passed
    PASS  rtl          6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    FAIL  levels       1 of 2 items passed
            fail ppe_tracker: build/signoff/ppe_tracker/report.json says FAIL
    SIGNOFF FAIL ppe_top-narrowed (not signed off): 29 passed; failed: levels; not applicable: antenna, rebuilt, faults, record

Release runs of 6d0903a
-----------------------

Lines copied from the console logs of ``make signoff SIGNOFF_RECORD=--release`` run
from a clean clone of 6d0903a with an empty build folder: ``signoff run --release``
on each level, against the record of b58926a. Only some checks are shown; each of
the others passed or was not applicable.

ppe_slice
~~~~~~~~~

::

    PASS  lock         3 of 3 items passed
    N/A   frozen       the configuration freezes nothing
    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  coverage     3 of 3 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  record       16 of 16 items passed
    SIGNOFF PASS ppe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

ppe_tracker
~~~~~~~~~~~

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  equiv        6 of 6 items passed
    PASS  power        4 of 4 items passed
    PASS  coverage     3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  record       17 of 17 items passed
    SIGNOFF PASS ppe_tracker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

ppe_top, base revision
~~~~~~~~~~~~~~~~~~~~~~

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  coverage     3 of 3 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       2 of 2 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS ppe_top-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults

ppe_top, narrowed revision
~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    PASS  lock         2 of 2 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       2 of 2 items passed
    PASS  slack        36 of 36 items passed
    PASS  coverage     3 of 3 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       2 of 2 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS ppe_top-narrowed: 31 passed; not applicable: antenna, rebuilt, faults

make signoff of b58926a
-----------------------

Lines copied from the console logs of ``make signoff`` run from a clean clone of
b58926a with an empty build folder: ``signoff run --record`` on each level. Only some
checks are shown; each of the others passed or was not applicable.

ppe_slice
~~~~~~~~~

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed
    PASS  structure    6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  power        3 of 3 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       10 of 10 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          20 of 20 items passed
    PASS  coverage     3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ppe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

ppe_tracker
~~~~~~~~~~~

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed
    PASS  structure    6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          21 of 21 items passed
    PASS  equiv        6 of 6 items passed
    PASS  power        4 of 4 items passed
    PASS  coverage     3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ppe_tracker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

ppe_top, base revision
~~~~~~~~~~~~~~~~~~~~~~

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed
    PASS  structure    6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          21 of 21 items passed
    PASS  power        4 of 4 items passed
    PASS  coverage     3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       2 of 2 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ppe_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

ppe_top, narrowed revision
~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    PASS  lock         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  frozen       2 of 2 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          21 of 21 items passed
    PASS  coverage     3 of 3 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       2 of 2 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ppe_top-narrowed: 30 passed; not applicable: antenna, rebuilt, faults, record


Release runs of fe6f016
-----------------------

Lines copied from the console logs of ``make signoff SIGNOFF_RECORD=--release`` run
from a clean clone of fe6f016 with an empty build folder: ``signoff run --release``
on each level, against the record of 708340b. Only some checks are shown; each of
the others passed or was not applicable.

ppe_slice
~~~~~~~~~

::

    PASS  lock         2 of 2 items passed
    N/A   frozen       the configuration freezes nothing
    PASS  slack        36 of 36 items passed
    PASS  coverage     3 of 3 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  record       16 of 16 items passed
    SIGNOFF PASS ppe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

ppe_tracker
~~~~~~~~~~~

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed
    PASS  slack        36 of 36 items passed
    PASS  coverage     3 of 3 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  record       17 of 17 items passed
    SIGNOFF PASS ppe_tracker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

ppe_top, base revision
~~~~~~~~~~~~~~~~~~~~~~

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed
    PASS  slack        36 of 36 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       2 of 2 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS ppe_top-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults

ppe_top, narrowed revision
~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    PASS  lock         1 of 1 items passed
    PASS  frozen       2 of 2 items passed
    PASS  slack        36 of 36 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       2 of 2 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS ppe_top-narrowed: 31 passed; not applicable: antenna, rebuilt, faults

make signoff of 708340b
-----------------------

Lines copied from the console logs of ``make signoff`` run from a clean clone of
708340b with an empty build folder, each level run whole with ``--record``; the
clone stood beside the project, so the lock was compared. Checks that the lines
below leave out passed too (see ``r11_release_1_0.rst`` for the counts).

ppe_slice
~~~~~~~~~

::

    PASS  lock         2 of 2 items passed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  bench        15 of 15 items passed
    PASS  clocks       10 of 10 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    figures: bench_ingest_beats_per_kcycle=1000 bench_row_interleave_beats_per_kcycle=676 synth_cells=24047 die_area_um2=33027 core_area_um2=32223 cell_area_um2=5543.1 wire_length_um=4.6183e+05 power_mw=66.835 period_ns=1 setup_slack_ns=0.06324 hold_slack_ns=0.016388 timed_endpoints=36702 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS ppe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

ppe_tracker
~~~~~~~~~~~

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  bench        16 of 16 items passed
    PASS  clocks       16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    figures: bench_ingest_beats_per_kcycle=1000 bench_row_interleave_beats_per_kcycle=676 synth_cells=19043 die_area_um2=13091 core_area_um2=12472 cell_area_um2=3929.3 wire_length_um=2.4045e+05 power_mw=28.96 period_ns=1 setup_slack_ns=0.01351 hold_slack_ns=0.015018 timed_endpoints=23310 exceptions=8 excepted_endpoints=908 max_delays_ns=6
    SIGNOFF PASS ppe_tracker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

ppe_top, base revision
~~~~~~~~~~~~~~~~~~~~~~

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  coverage     3 of 3 items passed
    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       2 of 2 items passed
    figures: bench_ingest_beats_per_kcycle=1000 bench_row_interleave_beats_per_kcycle=676 synth_cells=8106 die_area_um2=1.8351e+05 core_area_um2=1.8124e+05 cell_area_um2=1951.1 wire_length_um=4.5402e+05 power_mw=303.8 period_ns=1 setup_slack_ns=0.011282 hold_slack_ns=0.015274 timed_endpoints=13676 exceptions=6 excepted_endpoints=8 max_delays_ns=6
    SIGNOFF PASS ppe_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

ppe_top, narrowed revision
~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    PASS  lock         1 of 1 items passed
    PASS  design       14 of 14 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       2 of 2 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  coverage     3 of 3 items passed
    PASS  clocks       10 of 10 items passed
    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       2 of 2 items passed
    figures: bench_ingest_beats_per_kcycle=1000 bench_row_interleave_beats_per_kcycle=676 synth_cells=8106 die_area_um2=1.7826e+05 core_area_um2=1.7605e+05 cell_area_um2=1994.4 wire_length_um=4.4401e+05 power_mw=303.81 period_ns=1 setup_slack_ns=0.011067 hold_slack_ns=0.017512 timed_endpoints=13676 exceptions=6 excepted_endpoints=8 max_delays_ns=6
    SIGNOFF PASS ppe_top-narrowed: 30 passed; not applicable: antenna, rebuilt, faults, record

Runs of b6fc39b to f4839b9
--------------------------

ppe_slice, make signoff of b6fc39b
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run by ``make signoff`` from a clean clone of b6fc39b, with ``--record``. The clone
stood outside the project's usual folder, so the lock was not compared there
(``signoff lock`` passes in the project).

::

    PASS  design       14 of 14 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed
            note: lines: 100.0% by the design's own bench alone
            note: branches: 100.0% by the design's own bench alone
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    figures: synth_cells=24047 die_area_um2=33027 cell_area_um2=5543.1 power_mw=66.835
             setup_slack_ns=0.06324 hold_slack_ns=0.016388 timed_endpoints=36702
             bench_row_interleave_beats_per_kcycle=676
    SIGNOFF PASS ppe_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt,
             levels, faults, record

ppe_tracker, make signoff of b6fc39b and whole run of b505c2e
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In ``make signoff`` of b6fc39b the tracker failed one check, whose build could not
compile the new unit bench step for a core reset (the simulator lost a fork's join
in a split function)::

    ERROR coverage     1 of 2 items passed
            error run: make exited with 2: Vbench___024root__72.cpp:2834:82: error:
            '__Vfork_2__sync' was not declared in this scope
    SIGNOFF FAIL ppe_tracker (not signed off): 26 passed; failed: coverage

b505c2e runs that step's reset in a process of its own. The whole run of b505c2e, in
the project with ``--record`` (the tracker's layout is the same DEF)::

    PASS  lock         2 of 2 items passed
    PASS  slack        36 of 36 items passed
    PASS  crossings    6 of 6 items passed
    PASS  clocks       16 of 16 items passed
    PASS  coverage     3 of 3 items passed
            note: lines: 98.8% by the design's own bench alone
            note: branches: 97.4% by the design's own bench alone
    PASS  bench        16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 3 (all): rtl/ppe_tracker_lookup.sv:742: u_control.rst_n stuck
            at 1 in 'if (!rst_n) begin', in the logic of u_lookup.new_erasure
            note: survivor 93 (control): rtl/ppe_tracker_lookup.sv:277: 'head_kind !=
            KIND_ROW_PARITY' stuck at 1, in the logic of u_lookup.rebuild_active
    figures: synth_cells=19043 die_area_um2=13091 cell_area_um2=3929.3 power_mw=28.96
             setup_slack_ns=0.01351 hold_slack_ns=0.015018 timed_endpoints=23310
    SIGNOFF PASS ppe_tracker: 28 passed; not applicable: frozen, antenna, rebuilt,
             levels, faults, record

ppe_top, narrowed revision, f4839b9
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/ppe_top_narrowed.toml --record``, in the project's folder, on
the layouts of f4839b9::

    PASS  lock         1 of 1 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  frozen       2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       2 of 2 items passed
    PASS  goals        2 of 2 items passed
    figures: synth_cells=8106 die_area_um2=1.7826e+05 cell_area_um2=1994.4 power_mw=303.81
             setup_slack_ns=0.011067 hold_slack_ns=0.017512 timed_endpoints=13676
    SIGNOFF PASS ppe_top-narrowed: 30 passed; not applicable: antenna, rebuilt, faults,
             record

ppe_top, base revision, f4839b9
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first whole run of the base top started while the tracker's run of b505c2e was
still writing its report folder, and its levels check found no finished tracker run::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    FAIL  levels       1 of 2 items passed
            fail ppe_tracker: no run of its own has judged this GDS
    PASS  goals        2 of 2 items passed
    figures: synth_cells=8106 die_area_um2=1.8351e+05 cell_area_um2=1955.7 power_mw=274.86
             setup_slack_ns=0.014824 hold_slack_ns=0.01527 timed_endpoints=13676
    SIGNOFF FAIL ppe_top-base (not signed off): 28 passed; failed: levels

``signoff run signoff/ppe_top.toml --only levels`` then gave ``PASS levels 2 of 2
items passed``, and the whole run was repeated:

::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       2 of 2 items passed
    PASS  goals        2 of 2 items passed
    figures: synth_cells=8106 die_area_um2=1.8351e+05 cell_area_um2=1955.7 power_mw=303.82
             setup_slack_ns=0.014824 hold_slack_ns=0.01527 timed_endpoints=13676
    SIGNOFF PASS ppe_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults,
             record

Earlier runs
------------

ppe_slice, 0493421
~~~~~~~~~~~~~~~~~~

::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  clocks       10 of 10 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  power        3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    figures: synth_cells=24047 die_area_um2=33027 cell_area_um2=5543.1 power_mw=66.835
             setup_slack_ns=0.06324 hold_slack_ns=0.016388 timed_endpoints=36702
    SIGNOFF PASS ppe_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels,
             goals, faults, record

The slice's whole run was repeated on commit e1ce42a, with the GDS written without time
stamps: ``SIGNOFF PASS ppe_slice: 27 passed``, with the same figures.

ppe_tracker, 0493421
~~~~~~~~~~~~~~~~~~~~

::

    PASS  crossings    6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  clocks       16 of 16 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    figures: synth_cells=19043 die_area_um2=13091 cell_area_um2=3929.3 power_mw=28.96
             setup_slack_ns=0.01351 hold_slack_ns=0.015018 timed_endpoints=23310
    SIGNOFF PASS ppe_tracker: 27 passed; not applicable: frozen, antenna, rebuilt, levels,
             goals, faults, record

ppe_top, base revision, 0493421
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    OPEN  electrical   12 of 13 items passed
            fail port_buffers: 365 ports meet logic with no buffer or pad between:
            ingest_beat[0], ... [open: tool: ...]
    PASS  slack        36 of 36 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  coverage     3 of 3 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    FAIL  drc          3 of 4 items passed
            fail rule/V6.S.1-2-3: 66844 of 'Min. spacing between V6 : 45nm' at (306.28, 5.67)
            in ppe_top ...; stock blocks have none (in the grid's via arrays, give
            add_pdn_connect a wider -cut_pitch)
    PASS  levels       2 of 2 items passed
    figures: synth_cells=8106 die_area_um2=1.8245e+05 power_mw=303.3 setup_slack_ns=0.02212
             hold_slack_ns=0.016871 timed_endpoints=13676
    SIGNOFF FAIL ppe_top-base (not signed off): 27 passed; failed: drc; open: electrical

The V6 spacing fault came from the via arrays of the top's grid between M2 and M7 and
between the partitions' M6 pins and the M7 straps. Commit 754d9f9 gives both an 80 nm cut
pitch.

ppe_top, narrowed revision, 754d9f9 (cut short)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The run stopped when the machine ran out of memory with four runs side by side; the
checks that had finished:

::

    PASS  lock, size, structure, equiv, crossings, placement, design, rtl
    OPEN  electrical   12 of 13 items passed   (port_buffers, the listed fault of the command)
    PASS  parasitics   3 of 3 items passed
    PASS  corners      11 of 11 items passed
    PASS  slack        36 of 36 items passed
    PASS  grid         7 of 7 items passed

ppe_top, base revision, 754d9f9
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    PASS  lock, size, structure, equiv, design, crossings, placement, rtl, parasitics
    OPEN  electrical   12 of 13 items passed   (port_buffers, the listed fault of the command)
    PASS  slack        36 of 36 items passed
    PASS  corners, grid, macros, routing, clocks, constrained, exceptions, sdc
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        4 of 4 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          7 of 7 items passed
