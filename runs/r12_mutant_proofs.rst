Mutant proofs of slice 15 and tracker 3
=======================================

The sign-off command's mutant check leaves one survivor in the slice's draw of 30
and one in the tracker's, besides tracker 93 in the control draw. Both were run
again on 5e157d5 with ``signoff run signoff/ppe_slice.toml --only mutants -j 3`` and
the same for the tracker, each into its own folder (389 and 429 s, both PASS, 29 of
30 caught)::

    note: survivor 15 (all): rtl/ppe_slice_bank.sv:111: bit 2 of the value after
      'macro_address[m] = {issue_entry, issue_line[4:1]};' inverted in
      'macro_address[m] = clear_address;', in the logic of g_bank[3].u_bank.macro_address
      (Yosys's $mux, pin A, bit 2 of 6)
    note: survivor 3 (all): rtl/ppe_tracker_lookup.sv:742: u_control.rst_n stuck at 1
      in 'if (!rst_n) begin', in the logic of u_lookup.new_erasure

The mutated netlist (``mutated.v`` of the slice's run) puts slice 15 on the address pins
of ``g_bank[3].u_bank.g_macro[0].u_sram.u_macro``. Bank 3 then reads and writes
macro 0 at address bit 2 inverted, except while the clear after reset runs, whose
addresses stay as they are. Tracker 3 takes the reset off ``new_erasure`` alone.
Neither the design review nor an earlier run record describes either mutant, and
the equivalence claimed for them in the README came from proofs kept outside the
project, which could not be repeated here.

The proofs
----------

``make mutant-proofs`` (``mk/proofs.mk``) runs every case of
``scripts/proofs/cases.toml``, three at a time. Each case names the mutated module, a
patch of a few lines, the level at which it is compared, the environment and the
verdict that it must reach. ``scripts/proofs/prove.py`` writes the mutated copy of the
module into ``build/proofs/CASE`` with its diff, reads the original and the mutated
design with Yosys, and joins them in a miter whose one output rises when any output
differs. ABC's ``dprove`` then decides it (BMC, latch correspondence, k-step
induction, interpolation and PDR). Both sides start from zeros, as in the sign-off
command's own proofs, and the kit's clock gates are read as enables of their
registers. A case fails on any verdict but its own, so an undecided proof, a
time-out (300 s for ABC), a patch that matches no line or a missing tool fails the
target.

Slice 15 is compared at the level of the slice, with bank 3 alone taking the mutant.
The macro where it lands (``g_bank[3].u_bank.g_macro[0]``) is modelled on both sides
by ``models/fakeram7_64x256.sv``. The other seven macros are cut, so their pins are
outputs of the miter and their read data a shared input. The proof starts after the clear, with
the slice's local reset flop at one and ``rst_n`` held high. Tracker 3 is compared at
the level of ``ppe_tracker_lookup``, reset for three cycles at the start and again
whenever the inputs ask, for three cycles or more each time, as the interface
requires of ``rst_n``. Outputs are compared in every cycle out of reset. The
lookup's one reader of ``new_erasure``, ``ppe_tracker_pass``, takes the same reset
and ignores the signal during it.

===========================  =============  ============================  =========
Case                         Verdict        Engine step that decided it   Time
===========================  =============  ============================  =========
slice_15                     equivalent     latch correspondence (6        59 s
                                            iterations, 49,183 latches
                                            to none)
slice_15_reads_only          different      BMC, frame 11                 94 s
tracker_3                    equivalent     k-step induction, K = 2        16 s
                                            (4,397 latches)
tracker_3_reset_high         different      BMC, frame 3                  10 s
tracker_3_any_fire           different      BMC, frame 5                  11 s
===========================  =============  ============================  =========

The whole target took 95 s on 3 cores. Times include reading the RTL. The three
``different`` cases change the same lines in other ways (bit 2 inverted on reads
only, ``new_erasure`` reset to one, ``new_erasure`` on every lookup that fires) and
pass only with a counterexample, which shows that the miters see the memory, the
reset and the inputs::

    slice_15: equivalent (bit 2 of the address of macro 0 inverted on every access but the clear, in bank 3 only) after 59 s, expected equivalent, pass
    slice_15_reads_only: different, counterexample in frame 11 (...) after 94 s, expected different, pass
    tracker_3: equivalent (new_erasure loses its reset) after 16 s, expected equivalent, pass
    tracker_3_reset_high: different, counterexample in frame 3 (new_erasure resets to 1) after 10 s, expected different, pass
    tracker_3_any_fire: different, counterexample in frame 5 (...) after 11 s, expected different, pass

With ``tracker_3_reset_high`` expected equivalent in a copy of the case file
(``PROOF_CASES_FILE``), the target printed ``different, counterexample in frame 3
... FAIL`` and exited 2.

What failed on the way
----------------------

The equivalence checker was tried first and could not serve (``tools/README.rst``).
The first slice miter proved every slice case equivalent, a control that inverts
the bank's result data among them. The SystemVerilog reader had flattened the slice,
so the bank instance that should take the mutant did not exist and both sides were
the original. The module is now read first, kept as a cell, and the swap and the
modelled macro are each checked to match exactly one instance. The reset at the
start of the tracker miter had also been optimized away, because its flop had no
start value at that point. It now has one, and the counterexample of
``tracker_3_any_fire`` moved from frame 2 to frame 5.

Slice 15 from a reset, with the clear included, stayed undecided: ``dprove`` timed
out after 400 to 500 s, as did ``slice_15_reads_only``. While the clear runs, the
two sides' macros are paired by no fixed map of addresses, because the clear writes
unpermuted addresses, so latch correspondence finds nothing to carry through it.

Open
----

- Slice 15 is proved equivalent only from the state after the clear, with no later
  reset. That the clear writes zero to every line of both sides before any read,
  which makes any state after it such a start, is argued from ``rtl/ppe_slice.sv``
  and not proved, so slice 15 stays listed as a surviving mutant.
- Tracker 3 is proved at the level of the lookup, with its outputs compared out of
  reset. That nothing reads ``new_erasure`` during reset is read from the RTL, not
  proved at the level of the tracker.
- Both proofs start from zeros, not from any power-up state, and the clock gates
  are taken as latch-based gates (``latch_posedge_precontrol`` in the kit's Liberty)
  without a proof of that reading.
