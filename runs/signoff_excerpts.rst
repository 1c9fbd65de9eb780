Sign-off report excerpts
========================

Lines copied from the console output of whole ``signoff run`` runs, with notes left
out. The partitions were built at commit 0493421; their layouts (DEF) are the same at
every later commit up to 9f87efe, which only stopped the GDS merge from writing time
stamps.

ppe_slice, 0493421
------------------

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
--------------------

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
-------------------------------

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
-----------------------------------------------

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
-------------------------------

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
