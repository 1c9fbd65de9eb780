# Taiyin-PPE

Taiyin-PPE is the two-dimensional product-parity engine of a datacenter SSD controller.
It XORs every 1 KB chunk written to NAND into a row accumulator (its stripe, across dies)
and a column accumulator (its die, across wordline groups), emits the finished parities,
and rebuilds lost chunks by alternating row and column passes. It is implemented in the
ASAP7 kit at a 1.0 GHz core clock as a stripe tracker (`ppe_tracker`) and four
accumulator slices (`ppe_slice`) hardened as partitions under a top (`ppe_top`), with 35
SRAM macros. The top comes in two revisions: the base, and the narrowed revision that
gives 20 um back at the east edge. The specification is `doc/spec.rst`, the ports and
registers are in `doc/interface.rst`, integration notes in `doc/integration.rst`, and the
review of the plan is `doc/design_review.rst`.

![routed narrowed top](runs/narrow_final.png)

The picture is the routed and filled narrowed top at commit 0493421
(`make narrow-picture PICTURE_STAGE=final`): the tracker at the west end and slices 0 to 3
running east, with the bus channels north and south.

**Status: not signed off.** Both partitions gave SIGNOFF PASS in whole runs at 0493421,
whose layouts later commits keep unchanged. The base top's whole run at 0493421 failed
DRC on V6 spacing in its grid's via arrays, mended in 754d9f9, and is open on one item
that is a fault of the command (see Open items). Both tops route with no marker and
positive slack at 754d9f9; their whole runs on that layout are described in
`runs/signoff_excerpts.rst`, as far as they ran. RTL freeze is declared at 4fd5d0b.
Every known miss is listed in `signoff/pending`.

## Targets against measured results

Figures are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV unless stated. "signoff"
means the installed `signoff` command, run whole on the commit named; the layouts of
0493421 are recorded in `runs/r06_full_pass.rst` and `runs/runs.rst`, and excerpts of
the reports in `runs/signoff_excerpts.rst`.

| Target | Measured | Source | State |
| --- | --- | --- | --- |
| Core clock 1.0 GHz, setup uncertainty 30 ps, hold 8 ps, both modes, SS and FF | setup +63 ps, hold +16 ps (slice); +14 ps, +15 ps (tracker); +22 ps, +17 ps (base top) | signoff at 0493421 | met at every level signed off |
| Flat timing across the levels | top +31.6 ps setup, +22.0 ps hold (SS), +240.5 and +17.3 ps (FF); narrowed +23.0, +33.9, +228.4, +13.0 ps | `make flat-timing` at 0493421 | met |
| Throughput one beat a cycle | `ingest_beats_per_kcycle` 1000 | bench run workload, signoff bench at 0493421 | met for up to four chunks of one row interleaved; five or more at distinct beats give 5 beats per 8 cycles (listed) |
| Ingest to macro write at most 12 cycles | 10 edges by construction | `doc/spec.rst`, Latency | not measured by a test |
| Register clock 200 MHz, asynchronous | crossings bounded and synchronized | signoff crossings, tracker at 0493421 | met |
| Port delays (ingest 450, survivor 500, result 400, register 2.5 ns) | met at the top's ports | signoff slack, top at 0493421 | met |
| Insertion at most 600 ps, skew within 100 ps | 479 to 578 ps, skew 99 ps (SS); 284 to 375 ps, skew 91 ps (FF), base top and partitions | `make check-clock` (`scripts/check_clock.py --stage final`) at 754d9f9 | met, with 1 ps of skew to spare; the plan's window of 480 to 560 ps is missed at both ends (listed) |
| SLVT at most 25% of cells | slice 3.1%, tracker 9.3%, top 12.3% | `make check-floorplan` on the routed layouts at 0493421 | met |
| Starting utilization 53% slices, 54% tracker | 53.0% and 54.1% at floorplan; 56.1% and 59.8% routed | signoff placement and `check_floorplan.py` at 0493421 | met |
| Channels at most 15 um, 10 um after the give-back | base 14.87 to 14.90 um, east 9.98 um; narrowed 9.83 to 9.97 um, east 10.00 um | `check_floorplan.py top` at 0493421 | met |
| Narrowed revision keeps west and south pins, east pins move with the edge | 327 west and 128 south pins unchanged, 276 east pins 20 um west, die 20.000 um narrower | `make check-pins` at 754d9f9 | met |
| Channel capacity of the narrowed top against the base's demand | smallest margin 347 tracks across the east channel, 75 on one layer (M7) | `make check-channels` at 754d9f9 | met |
| Layers: partitions M1 to M6, top M1 to M7; M8 and M9 power | as stated | signoff routing at 0493421 | met |
| Static IR drop within 3% (1.5% a level) | slice 0.65%, tracker 0.50%; base top passes its 1.5% | signoff ir at 0493421 | estimates: the macro power is the specification's figure |
| Cells: slice 24,000, tracker 19,000, top 10,000 | 24,047, 19,043 and 8,106 at first synthesis; 36,127, 26,966 and 13,986 routed | signoff size and placement at 0493421 | `PORT_QUEUE_DEPTH` is 2, set from first synthesis (`runs/r01_slice_sizing.rst`) |
| Mutants (26 of 30, 14 of 20 control) and coverage (90%) | top 30/30 and 19/20; tracker 28/30, 19/20; slice 27/30, 19/20; lines and branches 100% (slice), 98.8% and 97.4% (tracker) | signoff mutants and coverage | met, in CI for the top |

## Outline

The outline is fixed with the RTL freeze. The tracker is 56.376 um wide (its 3 macros
and its cells at 54% starting utilization) and each slice 142.236 um (8 macros and its
cells at 53%), all 232.2 um tall. Partition origins lie on the 144 nm grid that holds
the M3 and M5 track pitches, with channels of 15 um rounded down to it, a 1.152 um west
margin and a 9.984 um east channel. Bus channels of 14.976 um lie north and south. The
base die is 695.964 x 262.152 um (2.65 to 1), 36 um wider than the plan's 660 um
because the slices take 142 um at 53%. The narrowed die is 675.964 um wide.

## Building

```
make top-final narrow-final        # every level to GDS, each stage saved under build/
make handoff                       # GDS, LEF, Liberty, netlist, SPEF and SDC of each level
make signoff                       # every level from sources, the sign-off runs and own checks
make ci                            # the test command that .ci/run calls
```

Every stage reruns only when the content of its inputs changes. `build/` is never
committed. The tools each step runs, with their versions, are listed in
`tools/README.rst`. The project needs the installed `signoff` command, the kit under
`$FLOW_HOME/platforms/asap7`, OpenROAD, KLayout, Verilator and the four team tools named
there.

## Tests

`make ci` runs `signoff run --only lock,design,bench,mutants,coverage` on the top, the
slice through global placement and its equivalence proof against the RTL, `signoff run
--early` on every level, the floorplan and scan script on the placed slice, and the
project's own Python checks (`tests/`, `model/`). It prints a closing line
`N passed, N failed`.

The top-level testbench (`tb/ppe_tb.sv`) has twelve runs; the slice and tracker have unit
benches of their own (`tests/slice`, `tests/tracker`). The project's own checks, each
seen to fail on bad inputs in `tests/`: `make check-clock` (insertion and skew across
the levels), `make check-floorplan`, `make check-pins`, `make check-channels`,
`make check-port-buffers`, `make flat-timing LEVEL=top|narrow`, `make scan` (shift
through every chain of the netlists) and `make four-state`.

## RTL freeze

RTL freeze is declared at commit 4fd5d0b. From then on every change under `rtl/` needs
a reason from a report, a review or a failing test, recorded in `runs/`.

## Open items

- The top's sign-off electrical check counts the ports that run straight to the
  tracker's pins as ports without a buffer, since it reads the tracker through its
  Liberty view alone. Each of them meets a port buffer inside the tracker, which
  `make check-port-buffers` checks through the tracker's netlist. Listed as a fault of the
  command.
- The plan's clock window of 480 to 560 ps is missed: registers lie between 479 and
  578 ps; the requirements' insertion and skew bounds hold, with skew at 99 ps of 100.
- Whole sign-off runs of both tops on the layouts of 754d9f9, and of the partitions
  after it, were cut short when several runs side by side ran out of memory; the runs
  that finished are in `runs/signoff_excerpts.rst`. The partitions' layouts are those
  that passed at 0493421.
- Five or more chunks of one row interleaved at distinct beats sustain 5 beats per
  8 cycles.
- Mutants that survive the draws: in the tracker's draw, 3 (`new_erasure` without its
  reset, cleared on the first reset edge before anything reads it), 30
  (`table_failed[6]` stuck at 1, which shows only if a chunk's error bit changes within
  the chunk, which the interface forbids and the specification leaves undefined) and 93
  (a row-parity test in `rebuild_active`, whose value every reader has dropped by
  then); in the top's draw, 104 (`held_skip[0]` stuck at 0 in the staging buffer, which
  changes only when discarded beats leave, with no figure in the documents to test).
  These rest on reasoning, not on a proof.
- The tracker's placement timing moves by up to 100 ps with small netlist changes; the
  staging buffer's `read_index` path and the `upd_ready` input are near the limit.
- The rule that a rebuild pass ends only once its drains and clears are released has a
  tracker unit bench step (`rebuild_held_release`) but no run of the top-level bench.
