Implementation flow
===================

The block is built by the top-level Makefile in stages, one level at a time. Synthesis
writes a gate netlist, and the OpenROAD-flow-scripts Makefile (``$FLOW_HOME/Makefile``)
takes it from the floorplan on, with ``flow/LEVEL/config.mk`` as its design configuration,
a technology set-up generated under ``build/platform/ihp-sg13g2`` as its platform, and the
hooks in ``flow/``. The tools behind each step are listed in ``tools/README.rst``.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - Result
   * - ``make platform``
     - The technology set-up in ``build/platform/ihp-sg13g2``, compared with its manifest.
   * - ``make synth LEVEL=L``
     - ``build/L/synth/netlist.v``, its log, cell report, run record and the
       synthesis stages for the equivalence check.
   * - ``make floorplan LEVEL=L``
     - Outline, pins, macros, scan swap, rows and power grid, in
       ``build/L/orfs/results/ihp-sg13g2/L/base/2_floorplan.odb``.
   * - ``make place LEVEL=L``
     - Global placement, scan stitch, repair of slew, capacitance and fanout,
       detailed placement (``3_place.odb``), then ``build/L/reports/place.rpt``,
       the paths and electrical reports, ``3_place.def`` and ``3_place.png``.
   * - ``make cts LEVEL=L``
     - Clock tree, the constraints read again against it, setup and hold repair and
       detailed placement (``4_cts.odb``).
   * - ``make grt LEVEL=L``
     - Global route with repair on its parasitics and antenna repair (``5_1_grt.odb``),
       then ``build/L/reports/grt.rpt`` with its paths.
   * - ``make route LEVEL=L``
     - Detailed route with antenna repair, then fill cells (``5_route.odb``).
   * - ``make final LEVEL=L``
     - Netlist, ``6_final.def`` for sign-off, extraction (``6_final.spef``), the merged
       ``6_final.gds``, ``build/L/reports/final.rpt`` with its paths and ``6_final.png``.
   * - ``make extraction LEVEL=L``
     - Sign-off's own extraction of the routed level at each corner
       (``signoff run --only parasitics``), kept in ``build/L/extraction/parasitics``.
   * - ``make views LEVEL=L``
     - ``build/L/L.lef`` and ``build/L/L_slow.lib``, ``_typ.lib``, ``_fast.lib``, the
       abstract and timing views of the routed level, each corner written in a session of
       its own from ``constraints/L_views.sdc`` and the corner's extraction above. The
       copies for integration go to ``build/views``, with the level's integration SDC
       ``build/views/L.sdc`` (integration reference, section Integration SDC).
   * - ``make update-views``
     - The views of both levels in ``build/views`` copied to the committed ``views/``.
   * - ``make handoff``
     - GDS, netlist, SPEF a corner and the views of both levels in ``build/handoff``,
       checked against ``views/handoff.sha256``, which ``make handoff-manifest`` writes.
   * - ``make equivalence LEVEL=L``
     - Proof of the placed netlist against the RTL, with ``scan_en`` held at 0.
   * - ``make unit-sizes LEVEL=L``
     - Cells, flops and area by unit in ``build/L/units/units.rst``, from a synthesis run
       that keeps the hierarchy. The top reads the coil group's views where they stand
       (``COIL_GROUP_VIEWS``) and does not build them.
   * - ``make pin-map``
     - ``doc/pin_map.inc``, the top's pin map for the integration reference, from the top's
       LEF abstract (``PIN_MAP_LEF``).

``LEVEL`` is ``nbt_coil_group`` by default. The flow uses 8 threads, and ``OR_SEED`` is
fixed, so a run repeats exactly. ``RTL_FILES`` and ``SDC_FILES`` may be given on the command
line for a trial. By default the sources are every file in ``rtl/`` and the level's SDC,
``constraints/L.sdc``, with ``constraints/L_scan.sdc`` after it where that exists.

A level that holds hardened blocks names them in ``BLOCK_LEVELS``. Its synthesis first makes
their views, in a make of their own that starts from a clean environment, and reads them as
its inputs, so the top is rebuilt when a coil group's views change.

Each stage keeps a list of the SHA-256 sums of its inputs (``inputs.sha256`` in the
platform and synthesis folders, ``floorplan.sha256``, ``place.sha256``, ``cts.sha256``,
``grt.sha256``, ``route.sha256``, ``final.sha256`` and ``views.sha256`` in the level's
folder). The list is rewritten only when a sum changes, and a stage reruns only then, so
touching a file does nothing and a change of content restarts the first stage that reads
it and every stage after it. The floorplan's list includes the netlist, the SDC, the
platform's list, the level's configuration and scripts, and the tool versions, and the
placement's list includes the floorplan's. A change to ``flow/L/config.mk`` therefore reruns
the floorplan too. The settings of the later stages stand in ``flow/L/route.mk``, and each of
those stages lists the values of the settings that it reads, so a change there reruns the
flow from the first stage that reads the setting.

Technology set-up
-----------------

``flow/platform.tcl`` generates the platform from the installed kit whenever its inputs
change, and the build stops unless the result equals the committed manifest. The kit files it
reads, the corners, tracks, cell lists, layer RC and stage margins are described in
:doc:`technology`.

Synthesis
---------

Synthesis reads the slow corner, the technology and cell LEF and the platform's layer RC,
and times against the level's SDC. Registers keep their names and polarity, and constant
or equal registers stay, so that sign-off can pair every register of the netlist with the
RTL. Clock gates are the instances of the ``nbt_clock_gate`` wrapper and are kept. The
level's configuration names its reset inputs (``SYNTH_RESET_INPUTS``) and, at the top, the
hardened coil group as a black box (``SYNTH_BLACKBOXES``).

Coil group floorplan
--------------------

The first outline followed from the placed cell area and the top's shape. The coil group's
placed cells covered 388,200 um2 (scan flops and placement buffers included). With 15% for
the clock tree and repair, and the three RAMs' 285,714 um2, 53% utilization needed a core of
1.38 mm2. The width sets the top's die, which is 20 um from each side to the groups, four
groups and three 40 um channels wide (4W + 160 um), and 20 um, the group and the strip high.
A die of 2:1 then needs a 960.48 um wide group, which was laid out 1,500.66 um tall.

The outline in use is derived from the routed group's cell area in the specification
(section Floorplan). It keeps the width and is 85 um lower, and the strip of the top grows by
the same amount.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Value
   * - Die
     - 960.48 x 1415.40 um (top die 4.00 x 2.00 mm)
   * - Core
     - (10.08, 11.34) to (950.40, 1404.06) um, 1.31 mm2
   * - Utilization, placed
     - 52.2% (runs outline-1 and outline-2)
   * - Macro halo and row cut
     - 20 um on each side

The three RAMs stack in the north, each with its pin edge (the south edge in R0) facing a
logic band. From north to south: the history RAM (R0) against the core's north edge, a
100 um band for the history capture and the real-part update, the real state RAM (MX, pins
up), an 8.4 um gap, the imaginary state RAM (R0, pins down), and the main logic in the south.
Macros are centred in x and snapped to the 0.48 by 0.42 um track grid. The strips beside the
history RAM take no cells, as they lie far from every RAM pin and from the south. The RAMs
block Metal1 to Metal3 and parts of Metal4, so signals cross them on Metal4 and Metal5.

All 466 pins lie on the south edge on Metal4, grouped by interface from west to east: sample
beat, phasor broadcast, scan inputs with ``scan_en`` and ``test_mode``, ``core_clk`` at the
middle of the edge with ``rst_n`` beside it, scan outputs, amplitude gather, configuration,
residual beat. This is the order of the strip below the groups, whose samples enter at the
west end, whose loop sits at the middle and whose residuals leave at the east end.

The power grid has the cell rails on Metal1 and TopMetal1 straps (3.28 um wide, 50.16 um
pitch), which are the level's supply pins. Each rail joins each strap through a stack of
two-cut vias. Eight cuts, the strap's full width, closed every vertical Metal2 and Metal4
track under a strap pair and left global routing three edges over there. Over the RAMs, whose supplies (VDD!, VDDARRAY!,
VSS!) run upright on Metal4, horizontal Metal5 straps (2 um, 12.6 um pitch) cross every
supply pin and rise to TopMetal1. Metal5 stays free for signals over the cells.

Scan
----

``flow/scan_swap.tcl`` runs after the floorplan and before the power grid. It replaces each
``sg13g2_dfrbp`` by the ``sg13g2_sdfrbp`` of the same drive under the same name, puts SCE on
``scan_en`` and leaves SCD open. It stops on any other flop.

``flow/scan_stitch.tcl`` runs after the first global placement. ``SCAN_CHAINS`` gives the
chains of each clock domain (``core_clk:2`` for the coil group), on ``scan_in[i]`` and
``scan_out[i]`` in that order. Flops are grouped by the clock port behind their clock pin.
Each chain takes a vertical slice of its domain, runs north through the slice's outer half
in 20 um row bands and back south through the inner half, so it starts and ends near the
scan ports. A chain never ends on a flop whose name matches ``SCAN_SYNC_PATTERNS`` (default
``*sync*``). Each scan port gets a buffer of its own, the tie cells that held ``scan_out``
low are removed, and the chains are listed in ``scan_chains.txt`` beside the database.

Placement
---------

Global placement is timing driven, at a target density of 0.60 in the coil group and 0.55 at
the top, with the port buffers of the flow. At 0.65 the middle of the top's strip filled to 70
to 94% once the repairs after placement had added their buffers, and global routing
overflowed there (``runs/top_congestion.rst``).

Clock tree and routing
----------------------

``core_clk`` is the coil group's only clock. Its tree is built by the router's tree builder
from the pin at the middle of the south edge, with at most 8 sinks a leaf buffer (the
library's fanout limit, which sign-off also holds on clock nets) and skew bounded at
0.15 ns, which keeps the registers on port paths within 2% of the period of their mean
arrival. The RAM clock pins are sinks of the same tree, so they are balanced with the
flops. A RAM clock that comes late would cost its read path, which uses up to 5.57 ns of
the period, and the hold of its inputs, so ``grt.rpt`` and ``final.rpt`` give each RAM
clock arrival beside the earliest, mean and latest register arrival.

Port budgets count from the mean clock arrival at the registers, which the constraints can
only find once the tree is built. The tree builder's own repair is therefore skipped
(``SKIP_CTS_REPAIR_TIMING``), and ``flow/clock_tree.tcl`` reads the level's SDC again with
``clock_tree_built`` set, repairs setup and hold and legalizes the new cells. Setup and hold
are repaired to a margin of 0.1 ns, at both corners, both after the tree and at global
route. The RAM inputs need up to 1.03 ns of hold at the slow corner, which the hold margin
covers with delay cells. The repairs of the router can also buffer nets that switching
neighbours might disturb, which no limit of the project asks for. In the coil group they
found 9 such nets at global route, so the setting is left as it is.

The reset of each level is distributed by a buffer tree of its own, because placement
repair otherwise strings ``rst_n`` through a chain of some 17 buffers whose recovery paths
the wire estimate reads 1.7 ns apart from extraction. In the coil group
``flow/nbt_coil_group/reset_tree.tcl`` runs before placement repair, removes the buffers that
global placement left on ``rst_n`` and builds a four-level tree clustered by place under a
root at the port (315 ``sg13g2_buf_4`` leaves, 40 ``buf_8``, 5 ``buf_16``, fanout at most
8), kept from repair. Repair then holds slews to 40% of the limit (``SLEW_MARGIN = 60``),
since a size-1 gate on a long Metal5 net otherwise cost 0.3 ns of setup. The top builds its
strip reset the same way (``flow/nbt_top/``).

Global routing runs on Metal2 to Metal5. ``flow/global_route.tcl`` cuts the capacity of
Metal2 by 65%, of Metal3 by 50% and of Metal4 and Metal5 by 15%, because Metal2 carries the
cell pins and Metal3 meets the RAM pin edges, and detailed routing slows down on a crowded
Metal2. Antennas are repaired after global routing and again after detailed routing. Fill
cells are the plain ``sg13g2_fill`` cells, without decap cells. The final stage writes the
DEF that sign-off reads, extracts the parasitics with the kit's OpenRCX rules and merges
the GDS with KLayout. The dates in the GDS are then cleared, so that a rebuild of the same
layout gives the same file, which the top's sign-off holds to the coil group's own run.

Top floorplan
-------------

The four coil groups stand in a row along the north, group 0 at the west, 20.16 um from the
die edge with 39.84 um channels, all in R0 with their pin edge facing the strip. The channels
and the margins lie within the groups' 20 um halos, so they hold no rows and stay plain.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Value
   * - Die
     - 4001.76 x 2000.88 um (2:1)
   * - Core
     - (10.08, 11.34) to (3991.68, 1988.28) um
   * - Coil groups
     - lower left corners at x = 20.16, 1020.48, 2020.80 and 3021.12 um, y = 565.32 um
   * - Strip
     - 3.98 x 0.53 mm of rows below the groups' halo

The loop's RAMs (phase, frequency and integrator, two-port) lie along the south edge, MX so
that their pins face the strip, centred under the middle of the die where the loop and the
phasor generator sit, 40 um apart. The frequency history RAM follows east of them. The
samples enter on the west edge and the residuals leave on the east edge on Metal3, both within
the strip. AXI, clocks, resets and test come from the south on Metal4, west of the RAM row,
with ``core_clk`` first at the southwest corner.

The top's supply pins are horizontal TopMetal2 straps (6 um, 60 um pitch) over the whole
die. They cross the coil groups' TopMetal1 straps, which are joined to them by a macro grid
that only adds the vias. In the strip the cell rails join TopMetal1 straps whose pitch,
41.68 um, is a 24th of the groups' pitch, so that one pair runs in the middle of every
channel and joins the TopMetal2 straps over the groups to those of the strip, each rail
through two-cut via stacks as in the coil group. The RAMs get
Metal5 straps as in the coil group. The top reads the routed coil group's abstract and
timing views, which its own make builds first.

Scan at the top uses ``scan_in[8]`` for the AXI chain and ``scan_in[12:9]`` for the four core
chains (``SCAN_FIRST_CHAIN`` 8). Bits 0 to 7 pass to the coil groups in the RTL.

Top placement and clock tree
----------------------------

Four hooks in ``flow/nbt_top/`` place what the data flow needs in fixed spots. The two
stages of the core reset synchronizer and its test-mode bypass stand side by side in the
middle of the strip (``reset_sync.tcl``), and the 246 registers that drive all four coil
groups with the sample beats and the phasor words stand there too (``broadcast.tcl``), so
that group 0 and group 3 are equally far from the phasor words; the sample beat's block
stands further west, as above. After global placement
``reset_tree.tcl`` removes the buffers that the placer left on the core reset and builds it
again as a direct branch to the four groups' ``rst_n`` pins and a tree clustered by place over
the strip, at most 8 loads a buffer and four levels, which reaches the groups at 1.65 ns
instead of 3.97 ns.
Before it, ``port_buffers.tcl`` fixes the buffer of every input port but the clocks in the
nearest free row beside its pin and keeps buffer and port net from timing repair. The timing
model lumps the wire from a pin to its first cell into a pin capacitance, and with the scan
input buffers left beside the coil groups, up to 1.1 mm from their pins, the model read their
hold up to 32 ps better than flat timing.

``axi_clk`` has far fewer sinks than ``core_clk``, so its tree reached its registers about
0.9 ns earlier. ``clock_tree.tcl`` chains clock buffers at the ``axi_clk`` port until the mean
arrivals of the two clocks match, which halved the hold cells on the crossing paths. Repair at
the top holds slews to 24% of the limit up to the clock tree and 30% at global route, and
nets to 240 fF, because sign-off reads up to 20% more wire capacitance at the slow corner than
the flow's estimate and the longer global routes would otherwise send some 2,300 nets back to
repair, and it repairs setup to a margin of 0.6 ns and hold to 0.15 ns. The repairs at global
route add 1,000 to 1,500 cells, which the flow routes incrementally, so the top's global-route
stage ends with a full route of the repaired netlist (``reroute.tcl``), whose guides the
detailed route takes. The incremental routes had left two to five times its overflow.

For global placement only, ``broadcast.tcl`` also caps the density at half over the two
broadcast blocks, whose gaps the placer had filled with other cells, over a 20 um rim around
them, and over the top 20 um of rows under the coil groups, where the buffers of the groups'
pins gather. ``pre_resize.tcl`` removes these caps before the repairs. The sample block stands
2.3 mm from its farthest load, west of the strip's busiest column. The flow-only settings of the top's constraints and
their reasons are listed in the constraints document.

Functional ECO of the top
-------------------------

A functional change to the laid-out top is made as an ECO on its routed database, so that
the frozen RTL, bench and layout scripts stay as they are and ``make`` still rebuilds the
frozen top. The RTL and bench changes are patches in ``eco/``, applied in name order to a copy
of ``rtl/``, ``tb/``, ``model/`` and ``tests/cases`` under ``build/nbt_top_eco1/source``
(``make eco-source LEVEL=nbt_top``). Where a patch changes the reference model,
``eco/cases.sh`` generates the cases again in the copy and fails if any case of the frozen
design changes. ECO 1 has two patches: ``1_frame_sequencer.patch`` (the fix of design review
case R3-5) and ``2_release_write_case.patch`` (the bench case and the model's outcome of the
collision).

``make eco LEVEL=nbt_top`` runs the steps below, each from the database that the step before
saved, in the flow's own set-up as its variant ``eco1``. Each step reruns only when the
content of its inputs changes.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Step
     - Work
     - Result
   * - ``eco-synth``
     - synthesis of the patched copy with the frozen top's constraints
     - ``build/nbt_top_eco1/synth/netlist.v``
   * - cones
     - ``flow/eco_cones.py`` pairs every register, macro and block pin and port of both
       netlists by name and compares their inputs, by a random simulation and, where the
       cones differ in structure, by a SAT solver. The cone of each changed input is copied
       from the patched netlist up to the first net whose function a gate of the layout
       already computes (proved by the solver), or to register outputs and ports
     - ``edits.tcl``, ``cones.rpt``
   * - ``eco-edit``
     - on strip-5's ``6_final.odb``: the new cells and nets (``eco_1_cones.odb``), gates
       left without a load removed (``eco_2_sweep.odb``), fill removed and the new cells
       legalized beside the pins they join with every other cell locked, failing if any
       other cell moves (``eco_3_place.odb``), the touched nets' wires removed and routed
       again in an incremental global route (``eco_4_grt.odb``)
     - databases of each step
   * - ``eco-route``
     - detailed route of the nets without wires, the others kept
     - ``eco_5_route.odb``
   * - ``eco-antenna``
     - antenna check, repair and detailed route, up to five rounds
     - ``eco_6_antenna.odb``
   * - ``eco-fill``
     - fill cells in the gaps, supply connections, placement check
     - ``5_route.odb``
   * - ``eco-final``
     - the flow's final stages (report, GDS merge), the figures, the layout pictures and
       the changes against strip-5 (``flow/eco_changes.py``)
     - ``6_final.*``, ``changes.rpt``
   * - ``eco-extraction``, ``eco-views``
     - sign-off's extraction, the LEF, a timing view a corner and the integration SDC, as for
       a level
     - ``build/views/eco1``

The cone step handles a patch that changes the next state of existing registers. A patch that
adds or removes a register stops it, with the register named, since new flops would also need
a place on a scan chain. ECO 1 adds none, so the scan chains are strip-5's, and the shift
simulation reads them back on the ECO's netlist. The ECO's sign-off configuration,
``signoff/nbt_top_eco1.toml``, includes the top's locked limits unchanged, holds the ports,
pins, pin order, outline, placement and clock tree to strip-5's routed layout in ``[frozen]``
and sets the ECO's own targets, written from the patch's size before its first whole run.
