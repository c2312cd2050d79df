Release 1.2 (outline-2, strip-5, release-1.2)
==============================================

Release 1.2 lays out both levels again on the RTL of release 1.1. The coil group (outline-2,
GDS ``893cc37e...``) now has two-cut via stacks from its rails to TopMetal1 and was built with
the clock nets' own layer RC. The top (strip-5, GDS ``2519149a...``) was rebuilt against its
global-route overflow (``runs/top_congestion.rst``), on outline-2's views, with its stages
timing on its own layer RC for the first time.

What the stages timed on
------------------------

ORFS's stages read the layer RC from ``LAYER_PARASITICS_FILE`` and fall back to the
platform's ``setRC.tcl``, which holds the coil group's values. The set-up did not set that
variable, so every stage of the top up to strip-3 timed on the coil group's values (17% low
on the top's total capacitance), while synthesis and the checks read the top's own. The
platform now sets it from each level's ``SET_RC_TCL``. With the top's own values and the clock
nets' own values, the top's repairs after the clock tree add about 2,200 more hold buffers
than on strip-3 (3,814 in all), most on the scan inputs of the stream output's registers and
on the paths from the AXI registers into the core.

Sign-off's verdicts
-------------------

Commands, in the project's build folder, each with its own output folder::

   signoff run signoff/nbt_coil_group.toml -j 6 --record
   signoff run signoff/nbt_top.toml -j 8 --record
   signoff run signoff/nbt_coil_group.toml --release -j 6 --out build/release/nbt_coil_group
   signoff run signoff/nbt_top.toml --release -j 8 --out build/release/nbt_top

::

   SIGNOFF PASS nbt_coil_group: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF OPEN nbt_top (not signed off): 31 passed; open: mutants; not applicable: frozen, record
   SIGNOFF PASS nbt_coil_group: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF FAIL nbt_top (not signed off): 32 passed; failed: mutants; not applicable: frozen

The top's release run fails on the mutant item that the whole run leaves open, since the
release bars allow no open item. Every other check of both levels passes, ``crossings``,
``rebuilt``, ``levels``, ``faults`` and ``record`` included.

The top's run is open on the mutant bar alone, whose default draw catches 25 of 30. Its other
checks pass: setup +0.588 ns at the slow corner (strip-3: +0.484 ns), hold +0.155 ns at the
fast corner (+0.074 ns), 99.6 mW on the workload and a static drop of 0.097%. The coil group
passes with setup +0.299 ns (outline-1: +0.623 ns), hold +0.132 ns, 17.5 mW and 0.103%. Its
worst path ends at the phase detector's ``cross_im_high[26]`` register. Why it lost 0.32 ns
against outline-1 was not examined.

A first whole run of the coil group failed ``rebuilt``, since the committed views were still
those of outline-1, and its stage margins after the tree missed by 9 ps (0.609 ns against
0.60 ns). The views were committed again and the margins set by the derivation rule (0.70 and
0.55 ns) before the runs above. A first release run of the coil group failed ``record``,
because the whole run's figures had not been kept in ``runs/signoff.csv``. The whole run was
repeated and its figures committed before the release run.

Mutant survivors of the top
---------------------------

No top-level output was found that any of the default draw's five survivors changes in any
cycle, so no bench check was added. ``make prove-mutants`` compares the top with a copy that
carries one survivor, at the top's ports from reset, and fails on any answer but a proof.
Survivor 30 is proved equal in 136 s, caught mutant 99 differs at ``s_axi_arready`` with a
trace, and the proofs of 16, 19, 27 and 28 did not end within the budget (the verification
reference, section Survivor proofs). The project's equivalence checker, in its reset mode, gave
no answer on 30, 27 and 19 and found 99 in 10 s. The sign-off command's own proofs run under a
20 s CPU limit on the top whatever ``patience`` says. Since four survivors are neither caught
nor proved, ``nbt_top:mutants:all`` stays a plain pending row.

A bounded model check made for mutant 27's lemma found a hazard in the frame sequencer: a
loop-word write that arrives in the cycle of a release restarts the phasor reads during the
broadcast, and a second update can start 24 cycles into the first (design review, case R3-5).
It was not replayed in simulation and the RTL was not changed in this release.

Own checks
----------

On strip-5 with outline-2's views and sign-off's extraction of both levels:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing
     - PASS, setup +0.299 ns (slow, inside a coil group), hold +0.132 ns (fast); core clock
       insertion 2.135 and 1.038 ns, skew 0.238 ns over 14,472 registers
   * - Timing model of the top against flat timing
     - PASS at both corners, 796 figures each, worst 14 ps optimistic and 16 ps pessimistic
       (hold and setup of ``scan_in[7]``, slow corner)
   * - Scan shift
     - PASS, 13 chains of 809 to 1,259 flops read back with no wrong bit
   * - Four-state reset
     - PASS, no control output unknown over 400 cycles
   * - Layer RC
     - FAIL at both levels on the slack bound (below), capacitance within 2%
   * - Stage margins
     - PASS at both levels

The broken-input copies of the model, scan, reset, layer RC and margin checks failed as they
should. Flat timing has no broken-input run.

Layer RC and stage margins
--------------------------

.. list-table::
   :header-rows: 1

   * - Level, estimate
     - Total net capacitance
     - Over 0.2 ns of the 200 worst
     - Largest error
   * - Coil group outline-2, placement
     - -1.98%
     - 77
     - +0.418 ns
   * - Coil group outline-2, global route
     - -1.48%
     - 4
     - +0.291 ns
   * - Top strip-5, placement
     - +0.77%
     - 64
     - -0.334 ns
   * - Top strip-5, global route
     - +0.08%
     - 1
     - -0.235 ns

The stage margins hold at both levels: largest errors 0.687, 0.609 and 0.464 ns on outline-2
against 1.20, 0.70 and 0.55 ns, and 1.331, 1.052 and 0.627 ns on strip-5 against 3.55, 2.30 and
0.85 ns. The technology reference (section Layer RC) gives the causes of the misses.

Clean checkout
--------------

``make signoff`` and ``make handoff`` ran from a clean clone of commit ``73442c2``, with an
empty build folder and an empty ``HOME``, in 52 minutes on 8 threads. Both levels came out
with the same GDS as in the project's build (coil group ``893cc37e...``, top ``2519149a...``),
and the hand-off matched the committed manifest::

   PASS signoff-nbt_coil_group
   OPEN signoff-nbt_top
   PASS check-flat
   PASS check-model
   PASS check-scan
   PASS check-reset
   FAIL check-rc-nbt_coil_group
   PASS check-margins-nbt_coil_group
   FAIL check-rc-nbt_top
   PASS check-margins-nbt_top
   7 passed, 1 open, 2 failed

   same extraction: PASS, 3 corners equal but for the date
   verdict: SIGNOFF PASS nbt_coil_group: 31 passed; not applicable: frozen, levels, faults
   same extraction: PASS, 3 corners equal but for the date
   verdict: SIGNOFF OPEN nbt_top (not signed off): 32 passed; open: mutants; not applicable: frozen
   handoff: PASS, 20 files equal views/handoff.sha256

The open step is the top's mutant bar and the two failing steps are the layer RC rows of
``signoff/pending``. The own checks gave the figures above.

CI (``make ci``) passed 13 of 13 steps from a clean clone of commit ``f1a37f8`` in 18 minutes
with an empty ``HOME``. The commits after it up to ``73442c2`` change only run
records and documents.
