# Taiyin-PPE

Taiyin-PPE is the two-dimensional product-parity engine of a datacenter SSD controller.
It XORs every 1 KB chunk written to NAND into a row accumulator (its stripe, across dies)
and a column accumulator (its die, across wordline groups), emits the finished parities,
and rebuilds lost chunks by alternating row and column passes. It is implemented in the
ASAP7 kit at a 1.0 GHz core clock as a stripe tracker (`ppe_tracker`) and four
accumulator slices (`ppe_slice`) hardened as partitions under a top (`ppe_top`), with 35
SRAM macros. The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, and the review of the plan is `doc/design_review.rst`.

![placed top, partitions as abstracts](runs/top_place.png)

The picture is the placed top at commit 91ab148 (`make top-picture PICTURE_STAGE=place`):
the tracker at the west end and slices 0 to 3 running east.

**Status: not signed off.** The partitions are routed to GDS. The top is placed but has no
clock tree or routing yet, and the narrowed revision has not been built. RTL freeze has not
been declared. Every known miss is listed in `signoff/pending`.

## Targets against measured results

Figures are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV unless stated. "signoff"
means the installed `signoff` command, run on the commit named.

| Target | Measured | Source | State |
| --- | --- | --- | --- |
| Core clock 1.0 GHz, setup uncertainty 30 ps | slice setup +52 ps, hold +8 ps; tracker setup +35 ps, hold +1 ps, every mode and corner | signoff `--only slack` on the routed partitions at 1cc49a9 (`runs/r04_partitions_routed.rst`); tracker whole run at 5e6346f | partitions met; top not routed |
| Top timing | placed WNS +5 ps, TNS 0 | flow placement at 1cc49a9 (`runs/runs.rst`) | placement only |
| Throughput one beat a cycle | `ingest_beats_per_kcycle` 1000 | bench run workload at aa8c10a | met for up to four chunks of one row interleaved; five or more chunks of one row at distinct beats stall (5 beats per 8 cycles at offset 2), listed as open |
| Ingest to macro write at most 12 cycles | 10 edges by construction | `doc/spec.rst`, Latency | not measured by a test |
| Register clock 200 MHz, asynchronous | crossings bounded by max delay, synchronizers on the handshake | signoff `--early` in CI | crossings not judged yet: the routed tracker's netlist stops the check (see Open items) |
| Port delays (ingest 450, survivor 500, result 400, register 2.5 ns) | in the SDC through the mean clock arrival | signoff `--early` sdc check in CI | top not routed |
| Insertion at most 600 ps, skew within 100 ps (window 480 to 560 ps) | partitions inside: slice 207 to 226 ps, tracker 215 to 237 ps | `scripts/check_clock.py` at 1cc49a9 | top tree not built, so arrivals across the levels are open |
| SLVT at most 25% of cells | slice 2.4%, tracker 11 to 13%, top 5.8% (placed) | flow placement at 1cc49a9 | met |
| Starting utilization 53% slices, 54% tracker | 53% and 54% at floorplan, 56% and 58% routed | `runs/r02_first_layouts.rst`, `runs/r04_partitions_routed.rst` | met |
| Channels at most 15 um, 10 um after the give-back | 14.96 to 14.99 um base | `runs/r02_first_layouts.rst` | narrowed top not built |
| Outline about 2.5 to 1 | 696.5 x 262.2 um (2.66 to 1) | `runs/r02_first_layouts.rst` | 36 um wider than the plan's 660 um because the slices are 142 um wide at 53% |
| Layers: partitions M1 to M6, top M1 to M7 | signal routing M2 to M6 in the partitions | signoff routing check, tracker at 5e6346f | met in the partitions |
| Static IR drop within 3% (1.5% a level) | not measured | power and ir fail on a netlist naming fault | open |
| Cells: slice 24,000, tracker 19,000, top 10,000 | 24,055, 19,419 and 8,111 at first synthesis; slice 35,414 and tracker about 20,900 after placement with hold repair | `runs/r01_slice_sizing.rst`, `runs/runs.rst` | `PORT_QUEUE_DEPTH` set to 2 from first synthesis |

The locked limits give `cells = 48000`, `38000` and `20000` for the slice, tracker and
top, twice the requirements' estimates of 24,000, 19,000 and 10,000. The size check
therefore allows more than the requirements intend. The project's own figures above are
held to the requirements' estimates.

## Building

```
make slice-route tracker-route top-place   # layouts, each stage saved under build/
make ci                                    # the test command that .ci/run calls
signoff run signoff/ppe_slice.toml         # sign-off of one level
```

Every stage reruns only when the content of its inputs changes. `build/` is never
committed. The tools each step runs, with their versions, are listed in
`tools/README.rst`. The project needs the installed `signoff` command, the kit under
`$FLOW_HOME/platforms/asap7`, OpenROAD, KLayout, Verilator and the four team tools named
there.

## Tests

`make ci` runs, in about five minutes on this machine: `signoff run --only
lock,design,bench,mutants` on the top, the slice through global placement and its
equivalence proof against the RTL, `signoff run --early` on every level, the floorplan and
scan script on the placed slice, and the project's own Python checks (`tests/`, `model/`).
It prints a closing line `N passed, N failed`.

The top-level testbench (`tb/ppe_tb.sv`) has ten runs, all passing at aa8c10a in the
simulator that sign-off uses and in the four-state simulator. The slice and tracker have
unit benches of their own (`tests/slice`, `tests/tracker`). The scan shift simulation
(`make scan`) and the four-state reset check (`make four-state`) are the project's own
scripts.

## Open items

- The mutant check stops on its first run: the rebuild run fails on the RTL as the
  mutant tool reads it, while it passes in both simulators. Listed in `signoff/pending`.
- The routed netlists name a net and an SRAM instance alike (`u_macro_clock`), which
  stops gate-level simulation, equivalence, the RTL, structure and crossings checks,
  power and IR in sign-off, and leaves those nets without parasitics (tracker whole run at
  5e6346f, `runs/r05_tracker_signoff.rst`).
- The top's clock tree, routing and GDS, the narrowed revision and its pin comparison,
  flat timing across the levels, and the hand-off views are not built yet.
- Sustained rate for five or more chunks of one row interleaved at distinct beats, as
  above.
