Release 1.3 (outline-2, strip-5, eco1, release-1.3)
===================================================

Release 1.3 hands off the top as ECO 1 on strip-5 (``runs/eco1.rst``). The coil group and the
frozen top are those of release 1.2. The run release-1.3 is ``make signoff`` and then ``make
handoff`` from a clean clone of commit ``f8cfa80``, with an empty build folder and an empty
home, in 70 minutes on 8 threads.

Rebuild of the frozen design
----------------------------

.. list-table::
   :header-rows: 1

   * - Layout
     - GDS digest
     - Release 1.2
   * - Coil group, outline-2
     - ``893cc37e...``
     - same
   * - Top, strip-5
     - ``2519149a...``
     - same
   * - Top, ECO 1
     - ``f3508bbe...``
     - run eco1, same

``make handoff`` then collected the 20 files of the coil group and of ECO 1's top and found
them equal to ``views/handoff.sha256``, and its test saw a changed and a missing file fail.

Summary of make signoff
-----------------------

::

   PASS signoff-nbt_coil_group
       verdict: SIGNOFF PASS nbt_coil_group: 31 passed; not applicable: frozen, levels, faults
   OPEN signoff-nbt_top
       verdict: SIGNOFF OPEN nbt_top (not signed off): 32 passed; open: mutants; not applicable: frozen
   OPEN signoff-nbt_top_eco1
       verdict: SIGNOFF OPEN nbt_top_eco1 (not signed off): 33 passed; open: mutants
   PASS check-flat-eco1
   PASS check-model-eco1
   PASS check-scan-eco1
   PASS check-reset-eco1
   FAIL check-rc-nbt_coil_group
       rc correlation, placement estimate: FAIL, 77 endpoints off by more than 0.2 ns
   PASS check-margins-nbt_coil_group
   FAIL check-rc-nbt_top
       rc correlation, placement estimate: FAIL, 64 endpoints off by more than 0.2 ns
   PASS check-margins-nbt_top
   7 passed, 2 open, 2 failed
   handed off: nbt_coil_group and nbt_top_eco1

Each whole run's extraction equalled the one that its views were written from, and the
``rebuilt`` check of each configuration compared the views it builds with the committed
ones. ECO 1's run passed ``frozen`` against strip-5's DEF (4 cells added, 3 removed, none
resized or moved, 21 nets rerouted), ``goals`` and ``record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Coil group
     - Top, strip-5
     - Top, ECO 1
   * - Setup slack, slow
     - +0.299 ns
     - +0.588 ns
     - +0.588 ns
   * - Hold slack, fast
     - +0.132 ns
     - +0.155 ns
     - +0.155 ns
   * - Power
     - 17.54 mW
     - 99.58 mW
     - 99.58 mW
   * - Static IR drop
     - 0.103%
     - 0.097%
     - 0.097%
   * - Mutants caught
     - 90.0%
     - 83.3% (25 of 30)
     - 83.3% (25 of 30)

The two open runs are open on the mutant bar alone, through the rows
``nbt_top:mutants:all`` and ``nbt_top_eco1:mutants:all`` of ``signoff/pending``. The two layer
RC failures are that list's other two rows. The own checks on ECO 1 gave the figures of run
eco1: flat setup +0.299 ns (slow) and hold +0.132 ns (fast), insertion 2.135 and 1.038 ns, skew
0.238 ns, the timing model within 14 and 16 ps at 796 figures a corner, all 13 scan chains read
back and no control output unknown after reset. Their broken-input copies failed as they
should.

Release run of ECO 1
--------------------

After the whole run, ``signoff run signoff/nbt_top_eco1.toml --release -j 8 --out
build/release/nbt_top_eco1`` on the same build folder::

   SIGNOFF FAIL nbt_top_eco1 (not signed off): 33 passed; failed: mutants

It fails on the mutant item that the whole run leaves open, since the release bars allow no
open item. Every other check passed, ``frozen``, ``goals``, ``rebuilt``, ``faults`` and
``record`` included.

Mutant bar, third attempt
-------------------------

``make prove-units`` was run on the patched copy of this commit's ECO source, up to five
proofs side by side, with 1,200 s a step:

.. list-table::
   :header-rows: 1

   * - Proof
     - Result
     - Time
   * - order (phasor order, patched copy)
     - holds; fails in frame 329 on the frozen RTL
     - 6 s, 5 s
   * - sweep
     - holds
     - 2 s
   * - 27
     - equivalent
     - 100 s
   * - 8, caught, setup of 27
     - difference in frame 257 without a trace, step fails
     - 1,317 s
   * - 30
     - equivalent at the frame sequencer
     - 2 s
   * - 1, caught, setup of 30
     - differs, with a trace
     - 2 s
   * - step, bridge of 30
     - undecided
     - 1,289 s
   * - 16, 28
     - undecided
     - 1,229 s each
   * - 103, caught, setup of 16 and 28
     - difference in frame 259 without a trace, step fails
     - 2,259 s
   * - 19
     - undecided
     - 1,201 s
   * - 101, caught, setup of 19
     - differs, with a trace
     - 2 s
   * - gather_0, gather_1, bridges of 16 and 28
     - miter not built, the named nets are merged by synthesis
     - \-

Survivor 27 is proved at the top's ports through its coil group. The pending rows of both
tops stay plain (the verification reference, section Unit proofs of ECO 1's draw).
