Release notes
=============

Release 1.8
-----------

Release 1.8 of Yellowlegs-NBT mends the release of the AXI reset in both grades and lays each
grade's top out again from the mended RTL. After release 1.7 the port's ready registers and
their copies in the access record left reset on two synchronizers of one pin, so a release
close to an ``axi_clk`` edge could let the port take an access that it never answered, or
answer one that it never took. Now the clear's synchronizer follows the AXI reset
synchronizer and the ready registers stay low until it has left reset, so both leave reset on
one edge and the port is ready two ``axi_clk`` cycles later. The 140 MHz grade hands off
outline-4 and strip-9 (ID 0x4E42_5405) and grade g160 its coil group and g160-strip-9 (ID
0x4E42_5406). The coil groups are signed off. Neither top is signed off: both fail the top's
mutant bar, and strip-9 also its placed-cell goal. The record is ``runs/axi_release.rst``, and
that of ``make signoff`` ``runs/release_1_8.rst``.

Changes since release 1.7
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 45 35 20

   * - Change
     - Effect
     - Run
   * - The AXI clear's synchronizer fed from the AXI reset synchronizer, the ready registers
       loaded with 0 until the clear has left reset (``eco/axi_release/1_axi_release.patch``)
     - a ready register and its copy leave reset on one edge in every order of the
       synchronizers, and the port takes an access two ``axi_clk`` cycles later than in
       release 1.7 (the interface, section Ordering and collisions, row AXI reset)
     - axi-release
   * - A bench that holds one synchronizer's first flop one edge late at each reset's release
       (``eco/axi_release/3_axi_release_case.patch``, ``make check-axi-release-case``)
     - 8 of 27 trials fail on release 1.7's copies, all pass on the new ones
     - axi-release
   * - The resets run keeps the value of a register write that waited out a reset
       (``eco/axi_release/2_reset_junk_bench.patch``)
     - the run no longer expects the sweep's zero in a word that such a write set
     - axi-release
   * - New base layers: strip-9 and g160-strip-9 with the settings of strip-8 and g160-strip-8
     - strip-9 +0.541 / +0.150 ns, 97.76 mW; g160-strip-9 +0.173 / +0.138, 112.11
     - axi-release
   * - ``make signoff``, ``make handoff`` and CI on the new tops; the tops of release 1.7 run at
       commit ``86738e4``
     - one run from an empty build folder (the release record gives its time)
     - release-1.8

Release 1.7
-----------

Release 1.7 of Yellowlegs-NBT mends two faults of the tops handed off in release 1.6 and lays
each grade's top out again from the mended RTL. A PHASE or FREQUENCY write could restart an
update's phasor reads and so stall the sample stream. Now no register write holds off a
release, and a write that lands after an update has read its tone is shown from the next
update. An AXI reset just before an ``axi_clk`` edge could give the core a mixed request or a
configuration word that was never written. Now every register that the core reads, and every
register that they load from, changes on a clock edge. The 140 MHz grade hands off outline-4
and strip-8 (ID 0x4E42_5403) and grade g160 its coil group and g160-strip-8 (ID 0x4E42_5404).
The coil groups are signed off. Both tops pass every check of the sign-off command but the
top's mutant bar, so they are not signed off. The record is ``runs/mend.rst``, and that of
``make signoff`` ``runs/release_1_7.rst``.

Changes since release 1.6
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 45 35 20

   * - Change
     - Effect
     - Run
   * - The frame sequencer's restart of the phasor reads removed, with the loop memory's
       flush request (``eco/mend/1_stream_release.patch``)
     - one frame every 64 cycles under any register traffic; the interface gives each tone's
       read and the ``BVALID`` leads that decide which update shows a write
     - mend
   * - The register block's access record, write data and copies of its ready registers
       cleared by the AXI reset with synchronized assertion, ``core_running`` through its data
       input (``eco/mend/2_crossing_clear.patch``)
     - no register read by the other clock domain loads from one cleared from a reset pin
       (``make check-reset-clears``: 9,791 paths before, none after)
     - mend
   * - Register traffic in the bench's offset run, the phasor run's trials on the mended rule
       (``eco/mend/3_stream_release_case.patch``, ``make check-mend-case``)
     - fails on the RTL handed off before, passes on the mended copies
     - mend
   * - New base layers: strip-8 and g160-strip-8 with the settings of strip-7 and layout g160,
       the final DEF of g160-strip-8 written in the order of each net's wiring
     - strip-8 +0.439 / +0.155 ns, 97.41 mW; g160-strip-8 +0.186 / +0.137, 111.24
     - mend
   * - ``make signoff``, ``make handoff`` and CI on the new tops; the ECO steps and the rebuild
       of the earlier layouts run at commit ``de88e37``
     - one run from an empty build folder (the release record gives its time)
     - release-1.7

Release 1.6
-----------

Release 1.6 of Yellowlegs-NBT adds speed grade g160, the same block at a 160 MHz core clock
(2.5 MS/s per coil) and an 80 MHz AXI clock, on the same outline, pins and macro places. Its
coil group and top are new layouts, g160, from the grade's patched copy of ECO 2's RTL, whose
only change is the ID register (0x4E42_5402, base-layer revision 2). The grade's coil group is
signed off with ``--record`` and ``--release``. Its top passes every check of the sign-off
command but the top's mutant bar, as ECO 2 does, so it is not signed off. The 140 MHz grade
(outline-4 and ECO 2) stays handed off, and every layout of releases 1.3 to 1.5 stays
buildable to its GDS digest. Records are in ``runs/g160_timing.rst``,
``runs/g160_layouts.rst``, ``runs/top_tree_trace.rst``, ``runs/eco_reuse.rst`` and
``runs/release_1_6.rst``.

Changes since release 1.5
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 45 35 20

   * - Change
     - Effect
     - Run
   * - Outline-4 and ECO 2 timed at the grade's clocks, the failing endpoints sorted by class,
       and a plan with no RTL change for timing
     - coil group -0.287 ns (134 cone and 19 RAM endpoints), top -0.298 ns (93 endpoints in
       six classes), each traced to its cause
     - g160-probe
   * - The grade's constraints, copies of the 140 MHz files with the grade's periods, held to
       them by ``make check-grade-constraints``; the grade's patched copy (``make
       g160-source``) with its ID and bench case (``make check-g160-case``)
     - all bench runs of both levels pass at 6.25 ns, the loop round trip is 39 cycles, the
       latency 65 cycles
     - g160
   * - Read data registers fixed beside their RAM pins, RAM clocks moved ahead of them with
       weak drivers sized up, at both levels
     - RAM read paths pass at 6.25 ns; the top's flat skew without the delayed output
       registers 0.304 ns (ECO 2: 0.450), insertion 2.378 ns (2.585)
     - g160
   * - Grade g160's top: stream output registers at their east pins and clocked 0.25 ns late,
       no size 1 repair cells, half the strip's TopMetal1 strap pairs
     - setup 0.197 ns, hold 0.128 ns; global route 8 edges over (open)
     - g160
   * - The functional ECO step checks every net that it takes from the layout on the routed
       netlist (``make check-eco-reuse``)
     - a gate that repair turned around is refused; ECO 1's and ECO 2's edits unchanged
     - eco-reuse
   * - ``make signoff`` signs off both grades and rebuilds eight released layouts;
       ``make handoff`` collects both grades
     - one run from an empty build folder (the release record gives its time)
     - release-1.6

Release 1.5
-----------

Release 1.5 of Yellowlegs-NBT designs spare cells into both levels and proves the metal-only
path with ECO 2. It hands off the coil group as outline-4 and the top as ECO 2, the block's
first metal revision, made on the routed strip-7 from its spare cells. Outline-4 is signed off
in a whole run and with ``signoff run --release``. ECO 2 passes every check of the sign-off
command but the mutant bar, whose new draw catches 25 of 30 with the survivors of ECO 1's, so
its whole run ends ``SIGNOFF OPEN`` and the top is not signed off. Outline-3 and strip-6 of
release 1.4 and the layouts of release 1.3 stay buildable to their GDS digests. Records are in
``runs/spares.rst``, ``runs/strip7_trees.rst``, ``runs/eco2.rst`` and ``runs/release_1_5.rst``.

Changes since release 1.4
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 45 35 20

   * - Change
     - Effect
     - Run
   * - A spare cell rule in the flow reference (section Spare cells): groups of 26 cells with
       a scan flop and three of each AND-OR form, placed at the medians of equal-count parts
       of the placed logic and added where a logic cell is beyond the reach, inputs tied,
       outputs open, kept from repair; ``make check-spares`` measures the distances
     - outline-4: 23 groups, every logic cell within 300 um of each kind; strip-7: 32
       groups, within 400 um; a layout without spares fails the check
     - spares
   * - Outline-4: outline-3 with spares, and an abstract with each input's gate area on every
       layer of the group's wiring
     - SIGNOFF PASS with ``--record`` and ``--release``, setup +0.605, hold +0.105 ns,
       16.88 mW; strip-7 needs no gate-area step of its own
     - outline-4
   * - Strip-7: strip-6 with spares on outline-4, its reset and ``scan_en`` trees built within
       the fanout rule of the repair after placement
     - no fan-out buffer on the trees (strip-6: 403), setup +0.594, hold +0.154 ns; 98.12 mW
       against its goal of 97.5 mW (pending); global route 5 edges over (strip-6: 7)
     - strip-7
   * - ECO 2: the ID register's metal revision field (0x4E42_5411) on strip-7 from nine
       spares, by ``make eco2``: a synthesis restricted to spare functions, the changed cone
       mapped onto spares and proved, metal-only layout steps, and ``make check-masks``
     - only the ID cone changes; no cell added, removed, resized or moved, 42 nets
       rerouted; Metal1 to Metal5 and Via1 to Via4 change, no base layer; the kit's extra DRC
       rules pass on its GDS
     - eco2
   * - The hand-off, ``make signoff`` and CI take outline-4 and ECO 2; CI adds ECO 2's bench
       and ID case
     - the hand-off, the own checks and CI describe the same layouts
     - release-1.5

Release 1.4
-----------

Release 1.4 of Yellowlegs-NBT hands off two new layouts: the coil group as outline-3 and the
top as strip-6, laid out from ECO 1's patched copy of the RTL on outline-3. Outline-3 is
signed off in a whole run and with ``signoff run --release``. Strip-6 passes every check of
the sign-off command but the mutant bar, whose draw is ECO 1's, so its whole run ends
``SIGNOFF OPEN`` and the top is not signed off. The layouts of release 1.3 stay buildable:
``make`` rebuilds outline-2, strip-5 and ECO 1 to their GDS, which ``make signoff`` holds to
``views/released_gds.sha256``. Records are in ``runs/top_growth.rst``,
``runs/coil_group_fanout.rst``, ``runs/strip6.rst``, ``runs/handoff_netlist.rst`` and
``runs/release_1_4.rst``. ``make signoff`` and ``make handoff`` from a clean checkout of
``3e340a5`` with an empty build folder (run release-1.4) gave 9 steps passed, 1 open (strip-6's
mutant bar) and 1 failed (the top's layer RC row), and the hand-off matched its manifest.

Changes since release 1.3
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 45 35 20

   * - Change
     - Effect
     - Run
   * - A record of the top's growth on ECO 1: cells by class and stage, hold buffers by path
       class, repair cells by cause, the ``scan_en``, reset and tie trees, power by group
       (``make top-cells-stages``, ``top-hold``, ``top-trees``, ``top-power``)
     - two thirds of the 3,814 hold buffers on scan hops between clock leaves, 448 on RAM
       inputs, ``scan_en`` a chain of 1,158 repeaters in 37 levels
     - growth
   * - Layouts beside the released ones: ``make ... LAYOUT=name`` builds
       ``flow/LEVEL/name.mk`` in a folder of its own with its own views and sign-off
       configuration
     - outline-2, strip-5 and ECO 1 keep their stage inputs and rebuild to the same GDS
     - release-1.4
   * - Outline-3: the coil group's placement repair builds its fan-out trees from
       ``sg13g2_buf_2`` up, and its repair after the tree works to the tree's stage margin
       (0.70 ns)
     - setup +0.618 ns against +0.299 ns on outline-2, no ``buf_1`` fan-out buffer left, layer
       RC within both bounds (0 of 200 over, was 77), 16.7 mW against 17.5 mW
     - outline-3
   * - Strip-6: ``scan_en`` rebuilt as a placed tree, ties shared within 60 um, scan chains
       reordered along the clock tree's leaves, RAM clock pins moved up the tree by up to
       0.5 ns, and the coil groups' input gate area counted on every layer in antenna repair
     - 33,323 cells and 1,443 hold buffers against 36,173 and 3,814 on ECO 1, 96.5 mW against
       99.6 mW, setup +0.503 ns and hold +0.140 ns
     - strip-6
   * - Hand-off netlists written from the routed database with every instance that has a
       connected pin; ``make check-handoff-netlist`` reads each with its SPEF at every corner
     - the antenna diodes are handed off with the SPEF that holds them; release 1.3's netlists
       fail the check, the new ones pass; the timing model check reads no message
     - handoff-netlist
   * - ``make signoff`` signs off outline-3 and strip-6, runs the own checks on them and holds
       the three released layouts to their digests; ``make handoff`` and CI take the layouts
       handed off
     - the hand-off, the own checks and CI describe the same layouts
     - release-1.4

Open in release 1.4
-------------------

* ``signoff/pending`` holds the mutant rows of the three tops (strip-5, ECO 1, strip-6), all
  with the draw of 25 of 30 (bar 26) whose third and last attempt was made in release 1.3,
  and the top's layer RC row: 21 of strip-6's 200 worst endpoints over 0.2 ns with the
  placement estimate.
* The top's global route ends with 7 gcell edges over their adjusted capacity by one track (2
  on strip-5). Detailed routing ends clean.
* The aims of 30,000 cells and 1,000 hold buffers at the top were not reached (33,323 and
  1,443); runs/strip6.rst says what holds the rest.
* The limitations of release 1.2 below stand.

Release 1.3
-----------

Release 1.3 of Yellowlegs-NBT hands off the top as ECO 1 on the routed top of release 1.2
(strip-5). The ECO fixes design review case R3-5, a loop-word write in the cycle of a release
that could start a second update inside the first one's broadcast. The frozen RTL, bench and
layout scripts are those of release 1.2, and ``make`` still rebuilds strip-5 to the same GDS.
The fix and its bench case are patches in ``eco/`` applied to a copy, and the ECO is a scripted
stage on strip-5's routed database with its own sign-off configuration
(``signoff/nbt_top_eco1.toml``). The coil group is unchanged (outline-2). Records are in
``runs/eco1.rst``, ``runs/flat_warnings.rst`` and ``runs/release_1_3.rst``.

Changes since release 1.2
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 45 35 20

   * - Change
     - Effect
     - Run
   * - Release-write trials in the phasor run (``eco/2_release_write_case.patch``), and the
       reference model's outcome of a write that lands after an update's phasor reads
     - the collision of case R3-5 shown at the ports: on the frozen RTL the frame sequencer's
       assertion fires, and without assertions a residual matches neither outcome
     - eco1, ``make check-eco-case``
   * - The frame sequencer refuses the phasor flush in the cycle of a release
       (``eco/1_frame_sequencer.patch``); the interface document states the outcome
     - the 44 trials pass on the patched copy, with all twelve runs of the bench
     - eco1
   * - ECO steps on the routed top (``make eco LEVEL=nbt_top``): changed cones found against
       the frozen synthesis, dead gates swept, new cells placed with every other cell locked,
       incremental routing, antenna repair, fill, extraction and views
     - 4 cells added, 3 removed, none moved or resized, 21 nets rerouted; setup +0.588 ns and
       hold +0.155 ns as on strip-5
     - eco1
   * - ``make signoff`` also applies the ECO and signs it off, and runs the own checks on it;
       ``make handoff`` takes the top from the ECO; CI runs the patched copy's function checks
       and ``ci-eco-case``
     - the handed-off top is the one that the own checks and the hand-off manifest describe
     - release-1.3
   * - Flat timing fails on any message while its inputs are read, adds the antenna diodes
       that the routed netlists leave out before each SPEF is read, and checks ports as
       drivers and loads
     - 5,773 warnings a log to none, with the same figures (setup +0.299 ns, hold +0.132 ns)
     - flat-4
   * - ``make extra-drc`` runs on the handed-off top
     - the kit's extra rules pass on ECO 1 (862 rules, 2,453 s)
     - eco1
   * - ``make prove-units``: the top's survivors at the ports of their units, with the
       properties they assume proved on the patched copy, RAM models and bridges to the top's
       outputs, outside CI
     - survivor 27 proved (100 s), 30 proved at its unit but its bridge undecided, 16, 19 and
       28 undecided; the phasor order holds on the patched copy and fails on the frozen RTL
     - release-1.3

Open in release 1.3
-------------------

* ``signoff/pending`` holds the mutant rows of the frozen top and of ECO 1's top and the two
  layer RC rows of release 1.2. The patched copy's draw is the frozen RTL's, 25 of 30 (bar 26),
  so neither top is signed off. This was the third and last attempt on the bar: 27 is proved
  at its unit's ports, 30 rests on release 1.2's proof, and 16, 19 and 28 are neither caught
  nor proved (the verification reference, section Unit proofs of ECO 1's draw).
* The layer RC rows, the top's global-route overflow of 2 gcell edges, the coil group's setup
  slack on outline-2 and the limitations of release 1.2 below stand.
* The timing model check reads the flat design without the antenna diodes, and the hand-off
  netlists leave them out while the hand-off SPEF holds them (333 entries that a reader drops).

Release 1.2
-----------

Release 1.2 of Yellowlegs-NBT is commit ``73442c2``. It lays out both levels again: the coil group as outline-2 and the
top as strip-5. The coil group passes the sign-off command in a whole run and in ``signoff run
--release``. The top passes every check but the mutant bar, so its whole run ends ``SIGNOFF
OPEN`` and the top is not signed off in this release. ``make signoff`` and ``make handoff``
from a clean checkout with an empty build folder (run release-1.2) give the same verdicts,
layouts and views. Records are in ``runs/release_1_2.rst`` and ``runs/top_congestion.rst``.

Changes since release 1.1
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 45 35 20

   * - Change
     - Effect
     - Run
   * - ``make signoff`` passes a level's step only on ``SIGNOFF PASS`` and shows an open verdict
       as ``OPEN``, counted against the total
     - the record of release 1.1, which read 9 of 10, is corrected to 8 passed, 1 open and
       1 failed
     - release-1.2
   * - The flow's stages read the level's own layer RC (``LAYER_PARASITICS_FILE``); until now
       every stage of the top timed on the coil group's values
     - the stages and the checks time on the same values
     - strip-5
   * - Clock nets priced at their own resistance and capacitance in both estimates, fitted
       against OpenRCX on the clock nets of strip-3 and outline-1
     - clock pins on global routes within -0.007 to +0.066 ns of extraction at the top (was
       +0.29 to +0.45 ns)
     - strip-3, strip-5
   * - Two-cut via stacks from the rails to TopMetal1, at both levels
     - the vertical tracks under the strap pairs open again; the coil group's global route
       ends without overflow
     - outline-2, strip-5
   * - Top: placement density 0.55, slews repaired to 24% before global route and 30% at it,
       a full route of the repaired netlist, half density over the broadcast blocks, their rim
       and the pin band in global placement, the sample block 2.3 mm from its farthest load
     - global-route overflow of the top from 151 to 2 gcell edges at setup slack +0.566 ns
       (was +0.492 ns)
     - strip-5
   * - ``make prove-mutants``: the top against a copy with one survivor applied, at the top's
       ports from reset, outside CI
     - survivor 30 proved equal in 136 s; caught mutant 99 differs with a trace
     - default draw
   * - Coil group stage margins after the tree and at global route 0.70 and 0.55 ns (were 0.60
       and 0.50), by the derivation rule on outline-2
     - each margin covers its stage's largest error at both levels
     - outline-2, strip-5

Open in release 1.2
-------------------

* ``signoff/pending`` holds one row of the sign-off command's and two of the project's own
  checks. ``nbt_top:mutants:all``: the top's default draw catches 25 of 30 (bar 26), so the
  top's sign-off is open. ``rc_correlation_top``: on strip-5 the placement estimate misses the
  slack bound on 64 of the 200 worst endpoints, all pessimistic, and the global route estimate
  on 1. ``rc_correlation_coil_group``: on outline-2 the placement estimate misses it on 77.
  Total net capacitance is within 2% at both levels.
* The top's survivors 16, 19, 27 and 28 are neither caught nor proved. Survivor 30 is proved
  equal at the top's ports by ``make prove-mutants`` (the verification reference, section
  Survivor proofs).
* A loop-word write that reaches the core in the cycle of a release can start a second update
  inside the first one's broadcast (design review, case R3-5). Found by a bounded model check,
  not replayed in simulation, not fixed.
* The top's global route ends with 2 gcell edges over their adjusted capacity, each by one
  track, where the demand of the strip peaks. Detailed routing was started with them and ends
  clean.
* The coil group's setup slack at sign-off fell from +0.623 ns (outline-1) to +0.299 ns on
  outline-2.
* The limitations of release 1.1 below stand where not changed above.

Release 1.1
-----------

Release 1.1 of Yellowlegs-NBT is commit ``275a591``. It keeps the coil group's layout
of release 1.0 (outline-1) and lays out the top again (strip-3). The coil group passes the
sign-off command in a whole run and in ``signoff run --release``. The top passes every check
but the mutant bar, which its default draw misses by one since the RTL change of the
core-side answer sources moved the draw, so its whole run ends ``SIGNOFF OPEN`` and the top is
not signed off in this release. ``make signoff`` and ``make handoff`` from a clean checkout
with an empty build folder (run release-1.1) give the same verdicts, layouts and views. Records are in ``runs/release_1_1.rst``.

Changes since release 1.0
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 45 35 20

   * - Change
     - Effect
     - Run
   * - Views, integration SDC latencies, hand-off SPEF and the own checks read sign-off's own
       extraction (``make extraction``); ``make signoff`` holds the whole run's extraction to it
     - one extraction for everything handed on
     - outline-1, strip-3
   * - The top's input port buffers are fixed beside their pins
     - the top's timing model within 9.2 ps of flat timing at both corners (was 52 ps)
     - strip-3
   * - The top's per-layer RC for the global route estimate fitted per micron of global-route
       length; ``make check-rc`` reports the global route estimate beside the placement one
     - the top's global route estimate of total net capacitance from +12.17% to -0.22%
     - strip-3
   * - The top's placement margin 3.55 ns (was 3.30 ns), by the derivation rule
     - covers the worst placement error of strip-3 (3.479 ns)
     - strip-3
   * - The core-side answer's sources are cleared through their data inputs by the
       synchronized core reset, and the coil groups' answer is registered once more in the top
       (design review, case R2-4)
     - no register that a response is loaded from is cleared asynchronously
     - bench ``test=resets``, ``crossings``
   * - Loop round trip measured as 39 cycles; new bench run ``round_trip`` and check
       ``make check-round-trip`` (in CI); the sign-off fault is now ``broadcast_delay_26``
     - residuals exact at 24 and 25 cycles of added delay, broken at 26
     - ``make check-round-trip``
   * - Phasor run: early-read trials of PHASE and FREQUENCY writes
     - the top's seed-3 mutant 92 is caught
     - ``--seed 3`` draw
   * - Clipping case, run in the ``offset`` run: 16 tones in phase every 64 frames drive the
       imaginary prediction past its 17-bit limit
     - the limit of the completing sum is tested on coil 3; the drawn mutant 27 sits on coil
       0's copy, which no schedule reaches, and survives
     - default draw
   * - ``make extra-drc`` runs the kit's extra DRC rules at the top with a copy of the coil
       group's report
     - passes on strip-2 and strip-3
     - the record of release 1.1

Open in release 1.1
-------------------

* ``signoff/pending`` holds one row of the sign-off command's and one of the project's own
  checks. ``nbt_top:mutants:all``: the top's default draw catches 25 of 30 (bar 26), with
  five survivors read as unreachable at its ports, none proved, so the top's sign-off is open.
  ``rc_correlation_top``: the top's placement estimate misses the slack bound on 11
  of the 200 worst endpoints, after four attempts, and meets the capacitance bound (the
  technology reference, section Layer RC).
* Global routing of the top leaves 151 gcell edges over their adjusted capacity (73 on
  strip-2); detailed routing ends clean.
* The coil group's mutant draw with ``--seed 1`` catches 25 of 30, under the bar of 26; its
  survivors change only values that the interface marks invalid, or none.
* A core-side register read answered in the first two cycles of a core reset can return a mix
  of old and new bits.
* Release 1.0 stated that the residuals stay bit-exact with the broadcast 40 cycles late. That
  did not reproduce: at 40 cycles the workload and offset runs fail at beat 8 (the
  verification reference, section Loop round trip).
* The limitations of release 1.0 below stand where not changed above.

Release 1.0
-----------

Release 1.0 of Yellowlegs-NBT is commit ``104c17f``. It is the block that chip integration
takes: the RTL and testbenches, the flow with its technology set-up, the routed and signed-off
coil group (layout outline-1) and top (layout strip-2), and their views. Both levels pass the
sign-off command in whole runs and in ``signoff run --release``, and ``make signoff`` and
``make handoff`` from a clean checkout with an empty build folder (run release-1) give the
same verdicts and views. The figures below name the run that made them. Records are in
``runs/``.

Content
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Where
   * - RTL of both levels, one module per file
     - ``rtl/``
   * - Testbenches of the top (eleven runs) and of the coil group (eight runs)
     - ``tb/``, cases from the reference model in ``tests/cases/``
   * - Bit-exact reference model and case generator
     - ``model/``
   * - Constraints by level and mode
     - ``constraints/``
   * - Flow of both levels, with floorplan, grid, scan, clock tree, routing and views
     - ``flow/``, ``Makefile``, ``tools/``
   * - Technology set-up for IHP SG13G2, its manifest and reference
     - ``flow/platform.tcl``, ``flow/cells/``, ``flow/platform.sha256``,
       the technology reference
   * - Abstracts, timing models and integration SDCs of both levels, hand-off manifest
     - ``views/``
   * - Sign-off configurations and the pending list
     - ``signoff/``, ``designs/``
   * - Specification, interface, registers, integration, design review, verification
     - ``doc/``

Verification done
-----------------

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Check
     - Result
     - Run
   * - Sign-off command, coil group, whole run and release bars
     - SIGNOFF PASS, setup +0.623 ns, hold +0.082 ns
     - outline-1, release-1
   * - Sign-off command, top, whole run and release bars
     - SIGNOFF PASS, setup +0.298 ns, hold +0.056 ns
     - strip-2, release-1
   * - Testbench, coverage and mutants, default draw
     - coil group 100% lines and branches, 27 of 30 and 19 of 20 caught; top 98.9% and
       98.2%, 26 of 30 and 16 of 20
     - sign-off runs of strip-2
   * - Further mutant draws (``--seed`` 1 to 3)
     - every draw meets both bars but the coil group's seed 1 (25 of 30)
     - the verification reference
   * - Random start states, four seeds, in CI
     - pass
     - ``make ci``
   * - Flat timing, scan shift, four-state reset
     - pass
     - release-1
   * - The top's timing model against flat timing
     - fast corner passes; slow corner 6 of 796 figures beyond the tolerances (pending)
     - release-1
   * - Layer RC and stage margins, coil group
     - pass
     - release-1
   * - Layer RC and stage margins, top
     - margins pass; capacitance within 1%, slack bound missed (pending)
     - release-1
   * - The kit's extra DRC rules at the top
     - pass on route-13 (88 minutes), three Metal3 area markers only inside the coil groups'
       outlines
     - the record of release-1

Verification not done
---------------------

* No gate-level simulation of the top's changed testbench beyond the sign-off command's own
  gate-level check.
* The survivors of the mutant draws are explained from the RTL, not proved equivalent.
* The shift mode and the typical corner of the timing models are not compared with flat
  timing.
* The static IR drop assumes ideal supplies at each level's top-layer pins. The chip's grid is
  not part of it (the integration reference, section Supplies and power).
* The extra DRC rules were run on route-13, the top before the floorplan change. Their run
  on strip-2 is recorded in the record of release-1 as far as it got. Three Metal3 area
  markers of route-13 lie in the top's own cell inside the coil groups' outlines, which the
  command counts as inside the hardened block, and were not examined further.

Limitations
-----------

* A weak tone's loop can be pulled away by a strong tone being acquired on any coil. Software
  enables tones in order of falling level (the specification, section Tone loop).
* The loop round trip is shown by the loop memory's window assertion. The residuals stay
  bit-exact with the broadcast delayed by 25 and 40 cycles and assertions off (the
  verification reference, section Loop round trip).
* The cell counts are about twice the plan's, and area about 15% over (the specification,
  section Levels and sizes).
* The core-side answer's sources (loop, history and configuration answers, FRAME_COUNT and
  FRAME_STATUS) are still cleared asynchronously, so the answer's valid flag has one core
  period to settle before the AXI side samples it.
* Global routing of the top leaves 73 gcell edges over their adjusted capacity by one track
  each, with free tracks, and detailed routing ends clean.

Pending
-------

``signoff/pending`` holds two rows of the project's own checks and none of the sign-off
command's:

* ``rc_correlation_top``: the top's layer RC misses the slack bound on 57 of the 200 worst
  endpoints, after three fits (the technology reference, section Layer RC).
* ``timing_model_top``: the top's slow timing model lies up to 33 ps optimistic and 52 ps
  pessimistic against flat timing on sign-off's extraction, beyond the tolerances of 25 and
  50 ps on six figures (the record of release-1).
