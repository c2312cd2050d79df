ECO 1 of the top (eco1)
=======================

ECO 1 fixes design review case R3-5 on the routed top of release 1.2 (strip-5, GDS
``2519149a...``). A PHASE or FREQUENCY write that reached the core in the cycle of a release
set ``flush_pending`` before the release cleared ``issue_pending``, so the phasor reads
restarted during the broadcast and a second update was released about 24 cycles into the
first. The frame sequencer now refuses the flush in that cycle
(``eco/1_frame_sequencer.patch``), and the phasor run's release-write trials cover it
(``eco/2_release_write_case.patch``, design review case R3-5). The run was made with ``make eco
LEVEL=nbt_top`` at commit ``d85b97f``, and its layout is the top that is handed off.

Changed logic
-------------

Synthesis of the patched copy gave 20,682 cells against 20,766 for the frozen RTL, since the
mapper restructures logic far from the change. ``flow/eco_cones.py`` compared the inputs of
all 18,073 registers, RAM and coil group pins and ports of both netlists::

   sinks that differ in simulation: 0
   sinks whose cones differ in structure and simulate alike: 3145, set apart by SAT: 1
   changed sinks: 1
     changed u_frame_sequencer.flush_pending/D/0
   new cells: 4
   nets taken from gates of the layout: 4

The 4,096 random patterns did not reach the change, which needs a write, a release and the
tone's read count at once. The solver found it, and proved the 3,144 other restructured cones
equal. Of the patched cone, four nets are computed by gates of strip-5 that are still in its
layout (``_22337_``, ``_25258_``, ``_23282_``, ``_23246_``), so four new gates remain, fed by
them and by five register outputs.

Layout
------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - cones and sweep
     - 4 cells added (``sg13g2_a21oi_1`` twice, ``sg13g2_and4_1``, ``sg13g2_nor2b_1``), 3 left
       without a load and removed (``_34347_``, ``_23283_``, ``_23247_``)
   * - placement
     - 4 cells placed, largest move from their pins' centre 4.9 um, no other cell moved
   * - global and detailed route
     - 15 nets without wires routed in 1.4 s, 4 violations after the first pass, 0 after the
       second
   * - antennas
     - none found, no repair
   * - fill
     - 32 fill cells added, 27 removed, 4 changed in size, every supply pin connected

Sign-off's ``frozen`` check against strip-5's DEF counts what changed, against the targets
written in ``signoff/nbt_top_eco1.toml`` before the whole run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - ECO 1
   * - cells_added
     - 4
     - 4
   * - cells_removed
     - 3
     - 3
   * - cells_resized
     - 0
     - 0
   * - cells_moved
     - 0
     - 0
   * - nets_rerouted
     - 25
     - 21

Ports, pins, pin order, outline, placement (the three removed gates listed) and the clock tree
are unchanged.

Timing
------

.. list-table::
   :header-rows: 1

   * - Figure
     - strip-5
     - ECO 1
   * - Setup slack, sign-off, slow
     - +0.588067 ns
     - +0.588012 ns
   * - Hold slack, sign-off, fast
     - +0.154958 ns
     - +0.154954 ns
   * - ``flush_pending`` D, setup slow / hold fast
     - +2.639 / +0.254 ns
     - +2.403 / +0.321 ns
   * - Power
     - 99.583 mW
     - 99.584 mW
   * - Static IR drop
     - 0.097%
     - 0.097%

The figures of ``flush_pending`` come from OpenSTA on each layout's final netlist and sign-off
extraction with the functional constraints, without sign-off's derates. Flat timing of both
levels on ECO 1 gives the figures of strip-5: setup +0.299 ns (slow), hold +0.132 ns (fast),
insertion 2.135 and 1.038 ns, skew 0.238 ns. The timing model check passes at both corners (796
figures each), the shift simulation reads all 13 chains back, and the four-state reset check
finds no unknown control output.

Sign-off
--------

Whole run with ``--record``::

   PASS  frozen       7 of 7 items passed, 158 s
   PASS  equiv        6 of 6 items passed, 207 s
   PASS  rtl          6 of 6 items passed, 791 s
   FAIL  mutants      1 of 2 items passed, 1317 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF FAIL nbt_top_eco1 (not signed off): 32 passed; failed: mutants; not applicable: record

The draw of the patched copy is the frozen RTL's, with the same survivors (16, 19, 27, 28, 30).
The run was made before the row ``nbt_top_eco1:mutants:all`` of ``signoff/pending`` existed,
so it reads FAIL and not OPEN. Every other check passed.

The kit's extra DRC rules (``make extra-drc``, which now runs on the configuration named by
``EXTRA_DRC_TOP``, by default ``nbt_top_eco1``) passed on ECO 1's GDS in 2,453 s, 862 rules
against the 590 of the main deck, with the coil group checked in its own run.
