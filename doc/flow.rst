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
       copies for integration go to ``build/views``, or ``build/views/LAYOUT`` for a layout
       named by ``LAYOUT`` (Layouts), with the level's integration SDC ``L.sdc``
       (integration reference, section Integration SDC).
   * - ``make update-views``
     - The views of both released layouts in ``build/views`` copied to the committed
       ``views/``.
   * - ``make handoff``
     - GDS, netlist, SPEF a corner and the views of the two layouts handed off in
       ``build/handoff``, checked against ``views/handoff.sha256``, which ``make
       handoff-manifest`` writes.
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

Layouts
-------

Each level has a released layout, which ``flow/L/config.mk`` describes and which builds in
``build/L``. Another layout of the same level is named by ``LAYOUT``, ``outline-N`` for the
coil group and ``strip-N`` for the top. ``make STAGE LEVEL=L LAYOUT=name`` reads
``flow/L/name.mk`` in place of the level's configuration. That file includes ``config.mk`` and
sets only what the layout changes, and the layout's own scripts stand in ``flow/L/name/``.
The layout builds in ``build/L-name``, writes its integration views to ``build/views/name`` and
is signed off with ``signoff/L_name.toml``, whose name drops the hyphen
(``signoff/nbt_coil_group_outline3.toml``). Its configuration, the level's ``config.mk`` and
its own scripts are inputs of its synthesis and floorplan, and no released layout lists them,
so the released layouts keep their stage inputs and rebuild to the same GDS. The committed
views of a layout stand in ``views/name``, and its sign-off configuration compares them with
``build/views/name``. ``make update-views`` copies the released layouts' views only, so a
layout's views are copied from ``build/views/name`` by hand.

The repository holds nine layouts and two ECOs. Make signoff builds the four that are
handed off. The others and the ECO steps were last built at commit ``de88e37``, where make
signoff rebuilt each of them to its GDS digest in ``views/released_gds.sha256``.

.. list-table::
   :header-rows: 1
   :widths: 12 12 30 26 20

   * - Layout
     - Level
     - Built by
     - Build folder, sign-off configuration
     - Use
   * - outline-2
     - coil group
     - ``make final LEVEL=nbt_coil_group``
     - ``build/nbt_coil_group``, ``signoff/nbt_coil_group.toml``
     - release 1.3
   * - strip-5
     - top
     - ``make final LEVEL=nbt_top``
     - ``build/nbt_top``, ``signoff/nbt_top.toml``
     - frozen top of release 1.2 and start of ECO 1
   * - ECO 1
     - top
     - ``make eco LEVEL=nbt_top``
     - ``build/nbt_top_eco1``, ``signoff/nbt_top_eco1.toml``
     - top of release 1.3
   * - outline-3
     - coil group
     - ``make final LEVEL=nbt_coil_group LAYOUT=outline-3``
     - ``build/nbt_coil_group-outline-3``, ``signoff/nbt_coil_group_outline3.toml``
     - release 1.4
   * - strip-6
     - top
     - ``make final LEVEL=nbt_top LAYOUT=strip-6``
     - ``build/nbt_top-strip-6``, ``signoff/nbt_top_strip6.toml``
     - release 1.4
   * - outline-4
     - coil group
     - ``make final LEVEL=nbt_coil_group LAYOUT=outline-4``
     - ``build/nbt_coil_group-outline-4``, ``signoff/nbt_coil_group_outline4.toml``
     - handed off, 140 MHz grade
   * - strip-7
     - top
     - ``make final LEVEL=nbt_top LAYOUT=strip-7``
     - ``build/nbt_top-strip-7``, ``signoff/nbt_top_strip7.toml``
     - start of ECO 2, and the check of reset clears before the mend
   * - ECO 2
     - top
     - ``make eco2 LEVEL=nbt_top LAYOUT=strip-7``
     - ``build/nbt_top_eco2``, ``signoff/nbt_top_eco2.toml``
     - releases 1.5 and 1.6, 140 MHz grade
   * - g160
     - coil group
     - ``make final LEVEL=nbt_coil_group LAYOUT=g160``
     - ``build/nbt_coil_group-g160``, ``signoff/nbt_coil_group_g160.toml``
     - handed off, grade g160
   * - g160
     - top
     - ``make final LEVEL=nbt_top LAYOUT=g160``
     - ``build/nbt_top-g160``, ``signoff/nbt_top_g160.toml``
     - release 1.6, grade g160, and the check of reset clears before the mend
   * - strip-8
     - top
     - ``make final LEVEL=nbt_top LAYOUT=strip-8``
     - ``build/nbt_top-strip-8``, ``signoff/nbt_top_strip8.toml``
     - release 1.7, 140 MHz grade
   * - g160-strip-8
     - top
     - ``make final LEVEL=nbt_top LAYOUT=g160-strip-8``
     - ``build/nbt_top-g160-strip-8``, ``signoff/nbt_top_g160strip8.toml``
     - release 1.7, grade g160
   * - strip-9
     - top
     - ``make final LEVEL=nbt_top LAYOUT=strip-9``
     - ``build/nbt_top-strip-9``, ``signoff/nbt_top_strip9.toml``
     - handed off, 140 MHz grade
   * - g160-strip-9
     - top
     - ``make final LEVEL=nbt_top LAYOUT=g160-strip-9``
     - ``build/nbt_top-g160-strip-9``, ``signoff/nbt_top_g160strip9.toml``
     - handed off, grade g160

Outline-3 is outline-2 with two repair settings changed (Placement, Clock tree and routing).
Outline-4 is outline-3 with spare cells (section Spare cells), and its abstract gives each
input pin's gate area on every metal layer of the group's wiring of that pin
(``flow/abstract_antenna.py``), where the abstract writer names the highest layer alone.
Strip-7 is strip-6 with spare cells, on outline-4's coil groups, with its reset and
``scan_en`` trees built within the fanout rule of the repair after placement
(``flow/nbt_top/strip-7/tree_clusters.tcl``: at most 6 loads between tree buffers, and at a
leaf 8 loads only under 22 fF of estimated wire, beyond which that repair splits a net of 7
or 8 loads under the library's fanout limit of 8). It needs no gate-area step before global
route, since outline-4's abstract carries the gate areas.
The two g160 layouts are grade g160 (the specification, section Speed grades), laid out from
the grade's patched copy (``build/g160/source/rtl``, ``make g160-source``) with the grade's
constraints (``SDC_NAME``, ``constraints/*_g160*.sdc``). The coil group is outline-4 with its
read data registers fixed beside the RAM pins before global placement
(``flow/ram_capture.tcl``) and the RAM clock pins moved up the tree ahead of them
(``flow/ram_clock.tcl``). The top is strip-7 on the grade's coil groups with the same two
steps, the stream output registers fixed at their east pins (``g160/stream_output.tcl``) and
clocked 0.25 ns after the mean register (``g160/output_skew.tcl``), no size 1 buffers or
inverters in any repair (``g160/repair_cells.tcl``), a reset tree step that also removes the
inverter pairs of timing-driven placement, and half the strip's TopMetal1 strap pairs
(``g160/pdn.tcl``). The reasons are in the grade's run records (``runs/g160_timing.rst``,
``runs/g160_layouts.rst``).
Strip-8 and g160-strip-8 are the tops of the mended copies (``make mend-source``,
``build/mend/140/source`` and ``build/mend/g160/source``): ECO 2's copy and the grade's copy
with the patches of ``eco/mend/`` and the grade's ID patch of ``eco/mend/140/`` or
``eco/mend/g160/``. Strip-8 includes ``strip-7.mk`` and g160-strip-8 includes ``g160.mk``, and
each changes only the RTL that it reads, so each keeps the floorplan, trees, spares and repair
of the top that it replaces.
Strip-9 and g160-strip-9 are the tops of release 1.8 (``make axi-release-source``,
``build/axi_release/140/source`` and ``build/axi_release/g160/source``): each grade's mended
copy with the patches of ``eco/axi_release/`` and the grade's ID patches of
``eco/axi_release/140/`` or ``eco/axi_release/g160/``. They include the same files as strip-8
and g160-strip-8 and differ from them only in the RTL that they read. The final DEF of
g160-strip-8 and g160-strip-9 is written again with each net's statements in the order of its
wiring (``flow/def_wire_order.py``), because the sign-off command's DEF reader split a spare
tie net of g160-strip-8 whose statements the router had listed by layer.
Strip-6 is laid out from ECO 1's patched copy of the RTL (``build/nbt_top_eco1/source/rtl``),
which its synthesis has ``make eco-source`` write first, so the fix of design review case R3-5
is in its netlist from synthesis on and no ECO step is needed. It keeps strip-5's outline,
pins, floorplan and settings, reads the views of outline-3's coil group (``BLOCK_LAYOUT``),
and changes the ``scan_en`` tree, the tie cells, the order of the top's scan chains and the
RAM clock pins (Top placement and clock tree). Its sign-off configuration reads the design
description of the patched copy, as ECO 1's does.

``signoff.mk`` names what is handed off: at 140 MHz the coil group's layout
(``HANDOFF_GROUP_LAYOUT``, outline-4) and the top's (``HANDOFF_TOP_LAYOUT``, strip-9), and at
grade g160 the coil group of layout g160 and the top g160-strip-9
(``HANDOFF_G160_TOP_LAYOUT``). ``make handoff`` collects outline-4 and strip-9 under the levels'
own names in ``build/handoff/``, and grade g160 in ``build/handoff_g160/``. ``make signoff``
builds every handed-off layout to its views, runs a whole sign-off of each and the project's
own checks on them. CI places outline-4, proves its placed netlist against the RTL, checks the
floorplan and scan targets on it, and runs the early sign-off checks on outline-4's placement
and on strip-9's synthesized netlist. The tops of release 1.7 run at commit 86738e4.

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
Strip-6 reorders the top's chains along the clock tree once the tree is built (Top placement
and clock tree).

Placement
---------

Global placement is timing driven, at a target density of 0.60 in the coil group and 0.55 at
the top, with the port buffers of the flow. At 0.65 the middle of the top's strip filled to 70
to 94% once the repairs after placement had added their buffers, and global routing
overflowed there (``runs/top_congestion.rst``).

Placement repair splits every net over the library's fanout limit of 8 into a tree of
buffers, and takes the least buffer that meets the slew limit. On outline-2 each of its 337
fan-out buffers was an ``sg13g2_buf_1``, 284 of them with more than four loads, which cost
0.25 to 0.3 ns a stage on the worst paths, and no later repair sized them again. Outline-3
therefore bars ``sg13g2_buf_1`` from that repair, in its hook before the repair
(``flow/nbt_coil_group/outline-3/pre_resize.tcl``, after the reset tree). The bar is set by
the hook and not by the constraints, so the database does not keep it and hold repair after
the tree still uses the cell. Outline-3's routed layout has 298 fan-out buffers of
``sg13g2_buf_2``, 2 of ``buf_4``, 4 of ``buf_8`` and 1 of ``buf_16``.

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

Outline-3 repairs setup to 0.7 ns, the stage margin after the tree (technology reference,
section Stage margins). The hooks price the clock nets from a parasitics file of their own,
and with part of the parasitics read from a file ``repair_timing`` was seen to skip the pass
that sizes all cells together and to stop once every endpoint meets its margin. On outline-2
it found no violation at 0.31 ns and changed nothing, after the tree and at global route, so
the weak fan-out buffers of placement reached sign-off. At 0.7 ns it resized 61 cells after
the tree and 22 at global route on outline-3, and sign-off's extraction gives +0.618 ns of
setup slack at the slow corner against +0.299 ns on outline-2 (run record Outline-3: the coil
group's fan-out buffers). Both repairs report endpoints left under 0.7 ns, which is expected of
a margin that is not a limit. The value is set in ``flow/nbt_coil_group/outline-3.mk`` and not
in ``route.mk``, because the floorplan's repair reads the same variable, and the floorplan
reruns on a change of the configuration but not on a value of ``route.mk``.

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

Strip-6
~~~~~~~

Strip-6 adds steps of its own to the top's hooks, with its scripts in ``flow/nbt_top/strip-6/``.
Its hook before placement repair (``pre_resize.tcl``) runs the level's own hook, then builds
the ``scan_en`` tree and shares the tie cells. Its hook after the clock tree
(``clock_tree.tcl``) reorders the top's scan chains, balances ``axi_clk`` as the level's hook
does, moves the RAM clock pins up the tree, delays ``scan_en`` at its root where hold asks
for it, and then runs the shared repair.

``scan_en`` reaches 5,209 scan enable pins and the four coil groups' ``scan_en`` pins. It has
no setup check in the flow's constraints, so only its slew, load and fanout limits ask for
repeaters, and on ECO 1 placement and its repair had strung it through 1,158 repeaters in 37
levels, 960 of them ``sg13g2_buf_1`` and ``sg13g2_inv_1`` (run record What the top's growth is
made of, section scan_en, reset and tie trees). ``scan_enable_tree.tcl`` removes the buffers
and inverters that global placement left on the net and builds it again from its port buffer
as a tree clustered by place, at most 8 loads a buffer, with ``sg13g2_buf_4`` at the leaves
and ``buf_8`` and ``buf_16`` above. The tree is kept from repair. ``scan_en`` is constrained
from the mean clock arrival and the tree is shallow, so its hold at the scan enable pins is
short by about the same amount at every leaf. ``scan_enable_delay.tcl`` therefore adds delay
cells at the root until the worst hold slack at those pins meets the hold margin of 0.15 ns,
which gives the delay once where hold repair would give each leaf net its own.

The floorplan gives every constant input a tie cell of its own, most of them on the reset pins
of flops without a reset. ``tie_sharing.tcl`` lets loads of one constant that lie within a
60 um box share one tie cell, up to 8 loads a cell, so that no tie net grows long. Repair would
give most loads a cell of their own again, so the shared nets are kept from it.

Scan chains are stitched by place before the clock tree exists. On strip-5 more than half of
their hops ran between two leaf nets of the tree, and on ECO 1, which keeps strip-5's chains,
2,532 of the 3,814 hold buffers sat on scan hops (run record What the top's growth is made of,
section Hold buffers by path class). Across two leaves the hold check of a hop loses the early
and late derates of both clock branches below their common buffer, about 0.07 ns at the fast
corner, while a hop within one leaf gets its whole clock path back as credit. ``scan_order.tcl`` reorders each of
the top's chains after the tree. A chain keeps its flops, its ends and its ports. Its flops
are grouped by leaf net, and the leaves follow the tree depth first, each branch taken where
the stitched chain first reached it, so that neighbouring leaves share a buffer as low in the
tree as the chain allows. A chain still never ends on a synchronizer flop, and
``scan_chains.txt`` is written again. The coil groups' chains are not reordered.

The RAMs need up to 1.03 ns of hold on their inputs at the slow corner, and with their clock
pins on leaves of the register tree every address, data and enable bit took delay cells, 448
hold buffers on strip-5. ``ram_clock.tcl`` moves each of the top's RAM clock pins up the
tree, to the highest buffer whose output is at most 0.5 ns ahead of the pin at the slow
corner. That much hold becomes setup on the RAM input paths, which had 4.32 ns of setup slack
on strip-5, and the read data, whose path takes up to 5.57 ns of the period, leaves that much
earlier. The coil groups' RAM clocks stay balanced with their flops.

.. list-table:: Strip-5 and strip-6 (flow figures from the hook logs and ``final.rpt``, slow corner unless named)
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - strip-5
     - strip-6
   * - ``scan_en`` repeaters
     - 1,158 in 37 levels (ECO 1)
     - 747 buffers in 4 levels (652, 82, 11, 2), 935 removed
   * - ``scan_en`` delay cells at the root
     - no such step
     - none needed, worst hold slack 0.576 ns after the tree
   * - Tie cells, routed
     - 1,094
     - 440, from 1,908
   * - Top core chains, leaf nets a chain
     - not counted
     - 151 to 160, with 26 to 35 hops between leaves of different parents
   * - RAM clock pins
     - 1.940 to 1.984 ns, mean register arrival 1.977 ns
     - 1.556 to 1.573 ns, mean register arrival 2.038 ns
   * - Worst RAM read setup slack, worst RAM input hold slack
     - 0.614 ns, 0.216 ns
     - 0.962 ns, 0.161 ns
   * - Cells, routed, without macros and fill
     - 36,172
     - 33,323
   * - Hold buffers
     - 3,814
     - 1,443
   * - Clock tree cells
     - 1,014
     - 971
   * - Setup slack (slow) and hold slack (fast), sign-off's extraction
     - +0.588 ns, +0.155 ns
     - +0.503 ns, +0.140 ns

In flat timing with outline-3's coil groups, strip-6's worst setup endpoint at the slow corner
is ``u_loop_memory.frequency_data[2]`` (+0.503 ns), on a path from the register block's request
address. Strip-5's worst was the phase RAM's read capture (+0.588 ns).

The trials behind each of these steps are in the run record Strip-6: the top laid out again
against its growth.

Spare cells
-----------

A layout that is to be mended in its metal layers alone after tape-out holds spare cells. They
are ordinary cells of the library, placed and supplied like the rest, whose inputs are tied
and whose outputs are open, so that a later fix can rewire them without a new base mask.
Outline-4 and strip-7 are the first layouts that hold them. ``flow/spare_cells.tcl`` adds them
in the hook before placement repair, once global placement has spread the logic.

Kinds
~~~~~

The kinds follow the logic that late fixes have needed in this design. ECO 1's cone was built
from ``sg13g2_a21oi_1``, ``and4_1`` and ``nor2b_1`` (run record ECO 1 of the top). The cases of the
design review add the register-side decodes and write merges (DR-3), toggle handshakes
(DR-4) and enables of the slot schedule (R3-5), which need NAND, NOR and AND-OR forms, an
exclusive OR, a multiplexer and, where a state bit must be added, a flop. One group holds:

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - Cells
     - Count
     - Use
   * - ``sg13g2_inv_1``, ``nand2_1``, ``nor2_1``
     - 2 each
     - any function, and inverted inputs of the others
   * - ``sg13g2_nand2b_1``, ``nor2b_1``, ``and2_1``, ``or2_1``, ``nand3_1``, ``nor3_1``,
       ``and4_1``
     - 1 each
     - enables and address decodes
   * - ``sg13g2_a21oi_1``, ``o21ai_1``, ``a22oi_1``
     - 3 each
     - read multiplexers, selects, merges and forced values
   * - ``sg13g2_mux2_1``
     - 1
     - a select between two nets
   * - ``sg13g2_xor2_1``
     - 1
     - toggles and parity
   * - ``sg13g2_buf_2``
     - 1
     - a repeater or a hold delay on a rewired net
   * - ``sg13g2_sdfrbp_1``
     - 1
     - a state or pipeline bit

The AND-OR forms come three to a group because a fix of a read multiplexer or a select takes
them in numbers. ECO 2's cone, the next state of one read data bit, is three ``a22oi``, three
``o21ai`` and three other gates, and with one of each AND-OR form to a group its first mapping
on strip-7 found the second and third 174 um away (run record ECO 2). A group is 26 cells
and 307 um2. Its inputs are tied by tie cells of its own, at most eight inputs a tie cell as
the library's fanout limit allows, which takes nine ``sg13g2_tielo`` and one ``sg13g2_tiehi``
(73 um2). At the top the spares are added after strip-6's tie sharing,
which cannot rewire a protected cell, so their ties stay their own.

The spare flop's ``CLK``, ``D``, ``SCD`` and ``SCE`` are tied low and its ``RESET_B`` high, and it
is on no scan chain, because a chain through an unused flop would have to be cut and closed
again by the ECO. On outline-4's first build the spare flops stood on leaves of the
``core_clk`` tree, and they and the branches to them took 0.6 mW (3.5% of the group), so their
clocks are tied. An ECO that uses one moves its ``CLK`` from the tie to the nearest leaf net of
the ``core_clk`` tree, which adds a sink to that leaf and shifts its arrival by a few
picoseconds, and its ``RESET_B`` to the nearest net of the level's reset tree where the new
state needs a reset. A flop taken into use is not scanned.

Count and places
~~~~~~~~~~~~~~~~

The budget is about 1.5% of the level's standard-cell area for the spare logic, with the ties
on top. The placed standard cells of the level are split into parts of equal cell count,
each cut across its longer side, and a group stands at the median point of each part, so the
groups follow the cell density along the data flow: in the coil group across the logic band
south of the RAMs, and at the top along the strip. A thin band of logic far from the rest,
such as the band under the coil group's history RAM, the repeaters in the channels between
the coil groups or the port buffers at the die's edges, gets no part of its own, so groups are
then added at the logic cell farthest from every group until each placed cell is within the
level's reach less 50 um. The 50 um are left for legalization and for the cells that repair
adds after the spares.

Every logic cell must have a spare of each kind within the reach (Manhattan): 300 um in the
coil group and 400 um along the top's 4 mm strip, where a Metal2 or Metal3 wire adds about
0.12 and 0.16 ns at the slow corner, which a fix off the critical paths can take.
``make check-spares LEVEL=L LAYOUT=name`` measures the distances on the routed layout and
fails beyond the reach.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 14 22 22

   * - Layout
     - Reach
     - Groups by logic
     - Groups for the reach
     - Spare logic, share of the layout's cell area
     - With ties
   * - outline-4
     - 300 um
     - 14
     - 9
     - 598 cells, 7,053 um2, 1.67%
     - 8,722 um2, 2.07%
   * - strip-7
     - 400 um
     - 24
     - 8
     - 832 cells, 9,812 um2, 1.50%
     - 12,135 um2, 1.85%

Names and protection
~~~~~~~~~~~~~~~~~~~~

Spares are named ``spare_G_KIND_N`` (group G, kind without the library prefix, copy N) and
their ties ``spare_G_tieloN`` and ``spare_G_tiehiN`` on nets of the same name with ``_net`` added. The spare cells, their ties and the tie
nets are marked ``dont_touch`` when they are made, so that no repair, sizing or buffer
removal touches them. The hand-off netlist keeps every instance with a
connected pin, and a spare's inputs are connected, so it keeps the spares. The sweep of an
ECO that removes gates left without a load (``flow/eco/edit.tcl``) skips ``spare_*``, so that a
spare which a later fix frees again stays in place.

Functional ECO of the top
-------------------------

The tops handed off now are new layouts of the mended copies, which need no ECO step. The
steps of ECO 1 and ECO 2 below stay in ``eco.mk`` and ``eco2.mk``, outside ``make signoff``
and CI, and were last run at commit ``de88e37``. Their copies remain the start of the mended
copies.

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
       already computes on strip-5's routed netlist (proved by the solver), or to register
       outputs and ports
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

A net is taken from the layout only where the layout's routed netlist (``6_final.v``) computes
its function. The step first looks for a gate of the layout's synthesis that computes the net
and whose name is still in the DEF. Repair after placement keeps such names while it rebuilds
their nets, and on strip-7 it left 99 inverters whose output nets carry the inverse of what
synthesis gave them. The net on the gate's pin in the routed netlist is therefore compared with
the patched net by simulation and proved equal by the solver over the sources common to both
netlists (registers, ports, macro and block pins). A gate that fails is refused, and the net is
taken from another routed net of the same function where one exists, or else the patched gate
is copied. ``cones.rpt`` lists every refusal. The cone's register, macro, block and port
sources are looked up by name in the routed netlist as well, and one that is missing there
stops the step. ``make check-eco-reuse LEVEL=nbt_top LAYOUT=strip-7`` runs the step on a case
that needs one of strip-7's inverted gates and proves the routed netlist with the edits equal
to the patched netlist at the changed register (run record Nets taken from the layout by the
functional ECO step).

The cone step handles a patch that changes the next state of existing registers. A patch that
adds or removes a register stops it, with the register named, since new flops would also need
a place on a scan chain. ECO 1 adds none, so the scan chains are strip-5's, and the shift
simulation reads them back on the ECO's netlist. The ECO's sign-off configuration,
``signoff/nbt_top_eco1.toml``, includes the top's locked limits unchanged, holds the ports,
pins, pin order, outline, placement and clock tree to strip-5's routed layout in ``[frozen]``
and sets the ECO's own targets, written from the patch's size before its first whole run.

Metal-only ECO of the top
-------------------------

A change after tape-out is made in the metal layers alone, from the spare cells of the routed
top. ECO 2 is the first: it sets the ID register to the first metal revision. Its patches
stand in ``eco/eco2/`` and are applied to a copy of ECO 1's patched copy, which is strip-7's
RTL, under ``build/nbt_top_eco2/source``. ``make eco2 LEVEL=nbt_top LAYOUT=strip-7`` runs the
steps below on strip-7's routed database, each from what the step before saved, in the flow's
own set-up as its variant ``eco2``.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Step
     - Work
     - Result
   * - ``eco2-synth``
     - synthesis of the patched copy with strip-7's constraints, without the logic cells whose
       function no spare kind has, so that a changed cone is built from spare kinds
     - ``build/nbt_top_eco2/synth/netlist.v``
   * - ``eco2-cones``
     - ``flow/eco_cones.py`` against strip-7's synthesis and routed netlist, as for ECO 1
     - ``cones.rpt``
   * - ``eco2-spares``
     - ``flow/eco_spares.py`` checks every cone input on the routed netlist, then gives each
       cone cell the unused spare of the same function (any input order and drive) nearest
       the centre of the pins that it joins, within 200 um, from the changed register down.
       It fails and names the kind and the place where no spare is within reach. The edits
       only move pins and create nets
     - ``edits.tcl``, ``spares.rpt``
   * - ``eco2-connect``
     - the edits on a copy of the database, and a proof that the edited netlist changes the
       changed sinks alone, each into the patched synthesis
     - ``verify.rpt``
   * - ``eco2-edit``
     - on strip-7's ``6_final.odb``: the edits, nets left without a load removed, every
       cell's master, place and orientation compared with the start (the step fails on any
       difference), and the touched nets routed again in an incremental global route
     - ``eco_2_grt.odb``
   * - ``eco2-route``
     - detailed route of the nets without wires
     - ``eco_3_route.odb``
   * - ``eco2-antenna``
     - antenna check and repair by layer hops alone (``repair_antennas -jumper_only``), up to
       five rounds, failing if a cell is added
     - ``5_route.odb``
   * - ``eco2-final``
     - the flow's final stages, figures, pictures, the changes against strip-7 and the hand-off
       netlist; fill is not touched
     - ``6_final.*``, ``changes.rpt``
   * - ``eco2-masks``
     - ``checks/eco_masks.py`` compares strip-7's GDS with ECO 2's layer by layer and fails if
       a base layer differs
     - ``masks/eco_masks.rpt``
   * - ``eco2-extraction``, ``eco2-views``
     - sign-off's extraction, the LEF, a timing view a corner and the integration SDC
     - ``build/views/eco2``

``signoff/nbt_top_eco2.toml`` includes the top's locked limits unchanged, holds the base
layers, ports, pins, pin order, outline and clock tree to strip-7's routed DEF in
``[frozen]``, and sets the ECO's goals of no cell added, removed, resized or moved and at most
50 nets rerouted, written from the size of the change before its first whole run.
