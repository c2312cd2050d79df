Yellowlegs-NBT integration
==========================

The block is placed on the chip as one hard macro, ``nbt_top``, of 4,001.76 x
2,000.88 um. It contains the four coil groups and all 16 SRAMs, and it has one
supply pair, two clocks, two resets, the two AXI4-Stream ports, the AXI4-Lite
register port and 13 scan chains. ``make handoff`` collects its views under
``build/handoff/nbt_top``. The ports and registers are specified in the
interface document, and the figures below come from the runs named beside
them, whose records are in ``runs/``.

The top handed off at 140 MHz is strip-9, laid out with strip-8's floorplan, trees and
settings on four coil groups of layout outline-4 from the RTL of release 1.8 (flow reference,
section Layouts). That RTL is release 1.7's mended RTL with one more fix, to the release of
the AXI reset. The synchronizer that clears the register port's access record now takes the
AXI reset synchronizer's output, and the port's ready registers load 0 until that clear has
left reset, so the port is ready two ``axi_clk`` cycles later than on strip-8 (section Resets).
Its pins are those of strip-5, shape for shape, so the pin map below stands. Its views, clocks
and power below were made from strip-9 and outline-4. Where a section still gives figures of
an earlier top (strip-6, ECO 2, strip-8), it names it, and those figures were not measured
again. The releases before handed off strip-8, ECO 2 on strip-7, strip-6 with outline-3 and
ECO 1 on strip-5 with outline-2, whose views stay in ``views/`` beside the new ones.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Contents
   * - ``views/strip-9/nbt_top.lef``
     - Abstract. Signal pins on Metal3 (west and east edges) and Metal4 (south edge), ``VDD``
       and ``VSS`` on TopMetal2, obstructions on Metal1 to TopMetal2 over the whole block.
   * - ``views/strip-9/nbt_top_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - Timing model, one corner a file: slow (1.08 V, 125 C), typical (1.2 V, 25 C) and
       fast (1.32 V, -40 C).
   * - ``views/strip-9/nbt_top.sdc``
     - Integration SDC, described below.
   * - ``views/outline-4/nbt_coil_group.*``
     - The same views of the coil group of outline-4, whose supply pins are on TopMetal1.
       Strip-9 reads them as a hardened block. The abstract gives each input pin's gate area
       on every metal layer of the group's wiring of that pin.
   * - ``views/g160-strip-9/nbt_top.*``, ``views/g160/nbt_coil_group.*``
     - The views of grade g160 (section Speed grades).
   * - ``views/strip-8/nbt_top.*``, ``views/g160-strip-8/nbt_top.*``
     - The views of release 1.7, the tops of both grades.
   * - ``views/eco2/nbt_top.*``, ``views/strip-7/nbt_top.*``, ``views/g160/nbt_top.*``
     - The views of releases 1.5 and 1.6: ECO 2, strip-7 from which it starts, and the top of
       layout g160.
   * - ``views/strip-6/nbt_top.*``, ``views/outline-3/nbt_coil_group.*``
     - The views of release 1.4.
   * - ``views/eco1/nbt_top.*``, ``views/nbt_top.*``, ``views/nbt_coil_group.*``
     - The views of release 1.3: ECO 1, strip-5 from which ECO 1 starts, and the coil group
       of outline-2.
   * - ``views/handoff.sha256``
     - SHA-256 of every file of the full hand-off.

The LEF and Liberty files are the flow's views of the routed level (``make views``, with
``LAYOUT=outline-4`` for the coil group and ``LAYOUT=strip-9`` for the top handed off), with
the first line replaced by one that names the target and the level that made them. The
sign-off
configuration of each level compares the committed views with those just built (the
``[[rebuilt]]`` entries), so a new layout whose views were not refreshed fails sign-off.

Speed grades
------------

The block comes in two speed grades with the same function, register map, pins and outline
(the specification, section Speed grades). The 140 MHz grade is strip-9 with outline-4 above.
Grade g160 runs ``core_clk`` at 6.25 ns and ``axi_clk`` at 12.5 ns. Its top is g160-strip-9,
laid out with the settings of g160-strip-8 from the grade's RTL of release 1.8, on four coil
groups of layout g160, with its views in ``views/g160-strip-9/`` and ``views/g160/`` and its
hand-off under ``build/handoff_g160/`` (``make handoff``, manifest
``views/handoff_g160.sha256``). The pin shapes of both levels are those of the 140 MHz grade,
pin for pin, so one chip floorplan takes either grade.

Software tells the grades apart by the ID register: strip-9 reads 0x4E42_5405 and
g160-strip-9 reads 0x4E42_5406, base-layer revisions 5 and 6, and the earlier layouts read
0x4E42_5401, 0x4E42_5411 or 0x4E42_5403 (140 MHz) and 0x4E42_5402 or 0x4E42_5404 (g160) (the
interface, section Register map). The chip's timing tells them apart by the views: each
grade's integration SDC sets its own periods, and its timing models hold the arcs of its own
layout. The views of one grade must not be used with the netlist or GDS of the other.

.. list-table:: The two tops handed off
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 140 MHz (strip-9, outline-4)
     - g160 (g160-strip-9, g160)
   * - Setup slack at sign-off, top / coil group (ns)
     - +0.541 / +0.605
     - +0.173 / +0.439
   * - Hold slack at sign-off, top / coil group (ns)
     - +0.150 / +0.105
     - +0.138 / +0.117
   * - Flat setup and hold slack, slow / fast (ns)
     - +0.539 / +0.105
     - +0.237 / +0.117
   * - ``core_clk`` insertion delay, flat, slow (ns)
     - 2.171 to 2.493
     - 2.002 to 2.475
   * - Skew, flat, slow (ns)
     - 0.322
     - 0.473, of which 0.25 ns on purpose (below)
   * - Timing model against flat timing, worst (ps)
     - 13.6
     - 50.2 in one figure, beyond the 50 ps bound (section Timing model), and 20.1 in the
       rest
   * - Power at ``typ_1p20V_25C``, whole block / each coil group (mW)
     - 97.76 / 16.88
     - 112.11 / 19.34
   * - Static IR drop, top / coil group
     - 0.083% / 0.080%
     - 0.189% / 0.128%

Power grows with the clock, by 160/140 in the switching and internal parts, since the
workload is the same number of updates per frame. Three things of grade g160's top differ from
the 140 MHz grade where a chip could see them, as they did on layout g160. Its 130 stream output registers are clocked
0.25 ns after the mean register arrival, for the ``m_axis_tready`` paths, so the skew at
those ports is larger, within the 0.5 ns that the port budgets allow, and the port budgets
still count from the mean arrival. Its strip has half the TopMetal1 strap pairs of strip-9
(pitch 83.36 um), so its own IR drop is higher. Its RAMs' read data registers stand beside the
RAM pins and the RAM clocks arrive 0.3 to 0.5 ns before them, which leaves more hold to the
RAM inputs inside the block and none at the block's pins.

Timing model
------------

Each model is written from the routed netlist and sign-off's own extraction of the routed
layout at the model's corner (OpenRCX with the kit's rules, wire capacitance at 1.12 of
nominal for the slow corner and 0.88 for the fast one), the extraction that sign-off times, and
without an input
driver. Its arcs count from the block's clock pins, so the clock insertion delay inside the
block is part of every arc. The model was compared with flat timing of both levels under the
following rules, which a chip's timing must keep:

- The setup, hold, recovery and removal arcs already contain the block's derates of 0.95 and
  1.05. They must not be derated again (no ``-cell_check`` derate on the instance).
- The clock-to-output arcs are nominal. The chip's cell-delay derates of 0.95 and 1.05 apply
  to them as to any cell.
- No arc contains clock uncertainty, so the chip's own uncertainty applies at the block's pins.
- The model is written with ``scan_en`` and ``test_mode`` free, so it holds the arcs of both
  modes at the functional periods. Case analysis on these pins does not remove model arcs,
  and the ``scan_in`` arcs stay in functional timing, which is pessimistic only.

Under these rules each figure of the top's slow and fast models must lie within 25 ps
optimistic and 50 ps pessimistic of flat timing of both levels (own checks reference, section
Timing model against flat timing). On strip-9 every figure lies within 13.6 ps at the slow
corner and 9.3 ps at the fast corner, over 796 figures a corner. On g160-strip-9 the fast model is within 20.1 ps,
but one of the 796 figures of the slow model is outside the bound. It is the hold of
``s_axis_tvalid`` against ``core_clk``, 0.9998 ns in the model and 0.9496 ns flat, so the model
is 50.2 ps pessimistic there. A chip timed with it asks the canceller to hold
``s_axis_tvalid`` a little longer than the block needs, which is safe. The miss is open and
listed in ``signoff/pending``. The top's input ports each have their buffer beside the
pin, because a model lumps the wire between a pin and its first cell into a pin capacitance.
A chip that drives a port through a long wire should time that wire itself.

Integration SDC
---------------

``views/strip-9/nbt_top.sdc`` holds the clocks ``core_clk`` (7.142 ns) and ``axi_clk`` (14.284 ns,
``core_clk`` divided by two with rising edges aligned), each created on its own port, their
uncertainties and derates, the modes ``func`` and ``shift`` by case analysis on ``scan_en``
and ``test_mode``, the driver and load, the port budgets and the two reset exceptions.
``views/g160-strip-9/nbt_top.sdc`` is the same at 6.25 and 12.5 ns. ``make views`` writes each
from its grade's ``constraints/`` file and changes only the reference of the port delays, so
the constraints reference applies to it as it stands. Before the file is read,
``nbt_sdc_mode`` must be set to ``func`` or ``shift`` and ``nbt_corner`` to ``slow``, ``typ`` or
``fast``. Clocks are to be propagated.

The block's budgets count from the mean clock arrival at its registers, which a netlist or a
model alone cannot give. In the integration SDC each port delay therefore counts from the clock
edge at the clock port, and the mean insertion delay of the chosen corner is added to every
input delay and subtracted from every output delay. Each file carries its own top's latencies,
measured on the routed top at each corner in the functional mode, with the same derates and
extraction as the views.

.. list-table:: Latencies in the integration SDCs (ns)
   :header-rows: 1

   * - Top and view file
     - Clock
     - Slow
     - Typical
     - Fast
   * - strip-8, ``views/strip-8/nbt_top.sdc``
     - ``core_clk``
     - 2.183
     - 1.442
     - 1.013
   * - strip-8, ``views/strip-8/nbt_top.sdc``
     - ``axi_clk``
     - 2.078
     - 1.305
     - 0.884
   * - g160-strip-8, ``views/g160-strip-8/nbt_top.sdc``
     - ``core_clk``
     - 2.039
     - 1.339
     - 0.937
   * - g160-strip-8, ``views/g160-strip-8/nbt_top.sdc``
     - ``axi_clk``
     - 1.976
     - 1.245
     - 0.847
   * - strip-9, ``views/strip-9/nbt_top.sdc``
     - ``core_clk``
     - 2.192
     - 1.459
     - 1.034
   * - strip-9, ``views/strip-9/nbt_top.sdc``
     - ``axi_clk``
     - 2.092
     - 1.334
     - 0.922
   * - g160-strip-9, ``views/g160-strip-9/nbt_top.sdc``
     - ``core_clk``
     - 2.046
     - 1.348
     - 0.947
   * - g160-strip-9, ``views/g160-strip-9/nbt_top.sdc``
     - ``axi_clk``
     - 1.938
     - 1.239
     - 0.857

For example, the canceller may present a sample to strip-9 up to 2.9 + 2.192 = 5.092 ns after
the ``core_clk`` edge at the block's pin at the slow corner, and must hold it until 1.034 ns
after that edge at the fast corner. ``make views`` reads each file in both modes at all three
corners against the routed netlist, and fails on a warning or on a missing clock. ``make
check-model`` times the slow and fast models against it in the ``func`` mode. The coil
group's ``views/outline-4/nbt_coil_group.sdc`` and ``views/g160/nbt_coil_group.sdc`` are made
the same way.

Hand-off
--------

``make handoff`` brings both levels up to date, rebuilding only the stages whose inputs
changed, and gathers one folder a level under ``build/handoff/``.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Source
   * - ``LEVEL.gds``
     - merged GDS of the flow, with its dates cleared so that a rebuild of the same layout
       gives the same file
   * - ``LEVEL.v``
     - netlist of the final layout with every cell that has a signal pin on a net (below)
   * - ``LEVEL_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - sign-off's extraction at each corner (``make extraction``), with its date line cleared
   * - ``LEVEL.lef``, ``LEVEL_CORNER.lib``, ``LEVEL.sdc``
     - the views above

The parasitics are those that the timing models were written from and that sign-off timed, so
that every file of one hand-off rests on one extraction. ``make signoff`` checks after each
level's whole sign-off run that the run's own extraction equals these files line by line, but
for the date.

The netlist is written from the level's final database by ``flow/connected_netlist.tcl``
(``make final``). It contains every instance of the layout that
has a signal pin on a net: the logic, the macros and coil groups, the tie cells and the
antenna diodes (``sg13g2_antennanp``) that the router placed. The diodes have no output and
change no logic, but each is a load of its net in the SPEF. Fill cells have no signal pin and
are left out, as tap and decap cells would be, of which the layouts have none. The flow's
own final netlist (``6_final.v`` in the results folder) leaves out the diodes with the other
physical-only cells, so a reader of the SPEF with that netlist drops the diodes' entries.

.. list-table:: Hand-off netlists
   :header-rows: 1

   * - Level
     - Instances in the DEF
     - In the netlist
     - Antenna diodes
     - Fill left out
     - Run
   * - ``nbt_coil_group``
     - 75,949
     - 28,202
     - 5
     - 47,747
     - outline-4
   * - ``nbt_top``
     - 101,472
     - 35,063
     - 21
     - 66,409
     - strip-9
   * - ``nbt_top``
     - 98,411
     - 34,283
     - 52
     - 64,128
     - g160-strip-9

The spare cells are in the netlists, since their inputs are tied and so connected.

Every file is then compared with ``views/handoff.sha256``, and a changed, missing or unlisted
file fails the target. The same target runs ``checks/test_handoff_manifest.sh``, which must
see the comparison fail on a copy of the hand-off with one SDC changed by a single space and
on one with that SDC missing. Last, ``make check-handoff-netlist`` reads each level's netlist
with its SPEF in OpenSTA at every corner, after comparing the GDS with the one written beside
the level's final DEF. It fails on any message while they are read, on a net or connection of
the SPEF that the netlist lacks, on an instance of the DEF with a connected signal pin that
the netlist lacks or holds as another cell, and on a netlist instance that the DEF lacks or
leaves unconnected. ``make check-handoff-netlist-faults`` runs the same check on the flow's
own final netlists and passes only when every corner of both levels fails on the diodes.
After new final layouts the views of the layouts handed off are copied from
``build/views/LAYOUT`` to ``views/LAYOUT`` for outline-4, strip-9, g160 and g160-strip-9
(``make update-views`` copies those of the first released layouts only), and then

::

    make handoff-manifest
    make handoff

refresh the manifest and check the hand-off, and the files in ``views/`` are committed.

Pins
----

Signal pins are 0.2 um wide and reach 0.72 um into the outline, on Metal3 on
the west and east edges and on Metal4 on the south edge. The north edge has no
pins. Because the abstract blocks every layer over the block, the chip routes
nothing across it. Positions are pin centres in um from the block's lower left
corner, x on the south edge and y on the west and east edges. Bus bits rise in
order from the first position to the last.

The tables below are generated from the LEF abstract of the routed top (run
strip-5) by ``make pin-map`` and must not be edited by hand. They are
regenerated whenever the layout changes. The abstracts of ECO 1 and strip-6
have the same pin shapes, pin by pin.

.. include:: pin_map.inc

Supplies and power
------------------

``VDD`` and ``VSS`` are the only supplies. Each has 33 horizontal stripes on
TopMetal2 that run across the core, and the top's grid, the SRAMs and the coil
groups' TopMetal1 pins hang from them. TopMetal2 is the kit's top metal, so
the chip's grid joins the stripes on that layer. At both levels each Metal1
rail joins each TopMetal1 strap through a two-cut via stack.

The sign-off command gives power at the typical corner only, on the
testbench's workload run. Its activity comes from a
simulation without cell delays, so glitch power is not included. The
currents are the power divided by 1.2 V. No power or current is reported at
the slow or fast corner, so leakage at 125 C in particular is not known.

.. list-table:: Power at ``typ_1p20V_25C``
   :header-rows: 1

   * - Part
     - Total (mW)
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - SRAMs (mW)
     - Current (mA)
     - Run
   * - Coil group, each
     - 17.54
     - 11.95
     - 5.59
     - 0.006
     - 1.33
     - 14.6
     - outline-2
   * - Coil group, each
     - 16.72
     - 11.53
     - 5.19
     - 0.006
     - 1.33
     - 13.9
     - outline-3
   * - Coil group, each
     - 16.88
     - 11.64
     - 5.23
     - 0.006
     - 1.33
     - 14.1
     - outline-4
   * - Top's own cells
     -
     - 21.58
     - 7.83
     - 0.010
     -
     -
     - strip-5
   * - Top's own cells
     -
     - 21.63
     - 7.96
     - 0.009
     -
     -
     - strip-6
   * - Top's own cells
     -
     - 22.43
     - 8.17
     - 0.010
     -
     -
     - ECO 2
   * - Top's own cells
     -
     - 21.70
     - 8.19
     - 0.010
     -
     -
     - strip-8
   * - Top's own cells
     -
     - 22.02
     - 8.22
     - 0.010
     -
     -
     - strip-9
   * - Block
     - 99.58
     -
     -
     -
     - 72.65 with the coil groups
     - 83.0
     - strip-5
   * - Block
     - 96.50
     -
     -
     -
     - 69.38 with the coil groups
     - 80.4
     - strip-6
   * - Block
     - 98.13
     -
     -
     -
     - 69.99 with the coil groups
     - 81.8
     - ECO 2
   * - Block
     - 97.41
     -
     -
     -
     - 69.99 with the coil groups
     - 81.2
     - strip-8
   * - Block
     - 97.76
     -
     -
     -
     - 69.99 with the coil groups
     - 81.5
     - strip-9

The coil group's figures come from its own testbench's workload run, and the block's from
the top's workload run, in which each coil group counts with its own run's power.

The static IR drop of each level is computed with ideal supplies at its own
top-layer supply pins, TopMetal1 for the coil group and TopMetal2 for the
top. The top's figure includes the coil groups' current at their pins, and
the two drops add.

.. list-table:: Static IR drop at 1.2 V
   :header-rows: 1

   * - Level
     - ``VDD``
     - ``VSS``
     - Limit
     - Run
   * - Coil group
     - 0.103% (1.23 mV)
     - 0.101% (1.21 mV)
     - 1.5%
     - outline-2
   * - Coil group
     - 0.070% (0.837 mV)
     - 0.075% (0.895 mV)
     - 1.5%
     - outline-3
   * - Coil group
     - 0.080% (0.96 mV)
     - 0.076% (0.912 mV)
     - 1.5%
     - outline-4
   * - Top
     - 0.078% (0.934 mV)
     - 0.097% (1.17 mV)
     - 1.5%
     - strip-5
   * - Top
     - 0.072% (0.865 mV)
     - 0.089% (1.07 mV)
     - 1.5%
     - strip-6
   * - Top
     - 0.094% (1.13 mV)
     - 0.080% (0.957 mV)
     - 1.5%
     - ECO 2
   * - Top
     - 0.070% (0.836 mV)
     - 0.069% (0.827 mV)
     - 1.5%
     - strip-8
   * - Top
     - 0.075% (0.896 mV)
     - 0.083% (0.999 mV)
     - 1.5%
     - strip-9
   * - Both levels
     - 0.181%
     - 0.198%
     - 3%
     - outline-2 and strip-5
   * - Both levels
     - 0.142%
     - 0.164%
     - 3%
     - outline-3 and strip-6
   * - Both levels
     - 0.174%
     - 0.156%
     - 3%
     - outline-4 and ECO 2
   * - Both levels
     - 0.150%
     - 0.145%
     - 3%
     - outline-4 and strip-8
   * - Both levels
     - 0.155%
     - 0.159%
     - 3%
     - outline-4 and strip-9

The specification's 3% limit per rail is shared as 1.5% for each level of
the block, which on paper leaves nothing for the chip's grid. The measured
drops are far smaller, so with outline-4 and strip-9 the chip's grid may drop
up to 2.85% of 1.2 V (34.1 mV) on ``VDD`` and 2.84% (34.1 mV) on ``VSS`` at
any point of the stripes, at 81.5 mA average current, before the total
reaches 3%. With outline-4 and strip-8 the same allowance was 2.85% and
2.86% at 81.2 mA, and with outline-4 and ECO 2 it was 2.83% and 2.84% at
81.8 mA. Grade g160's figures are in section Speed grades.

Clocks
------

``core_clk`` and ``axi_clk`` enter on the south edge, ``core_clk`` 30 um from
the southwest corner. Both are timed with a 50% duty cycle. The ``core_clk``
arrivals below are measured flat from the pin to the 14,471 registers of the
top and the four coil groups, with the 5% late derate (``make check-flat`` on
each top handed off). The timing of the top alone, with the coil groups as
timing views, gives its own mean arrival (the latencies of the integration
SDC), from which its port budgets were counted. The chip balances its tree
against the mean.

.. list-table:: ``core_clk`` insertion delay from the pin (ns)
   :header-rows: 1

   * - Top, corner
     - Earliest, flat
     - Mean, flat
     - Latest, flat
     - Skew, flat
     - SRAM clock pins, flat
     - Mean, top alone
   * - strip-8, ``slow_1p08V_125C``
     - 2.134
     - 2.223
     - 2.427
     - 0.293
     - 1.824 to 2.198
     - 2.183
   * - strip-8, ``fast_1p32V_m40C``
     - 0.996
     - 1.053
     - 1.107
     - 0.111
     - 0.857 to 1.092
     - 1.013
   * - g160-strip-8, ``slow_1p08V_125C``
     - 1.971
     - 2.083
     - 2.515
     - 0.545
     - 1.506 to 1.847
     - 2.039
   * - g160-strip-8, ``fast_1p32V_m40C``
     - 0.897
     - 0.967
     - 1.136
     - 0.239
     - 0.706 to 0.869
     - 0.937
   * - strip-9, ``slow_1p08V_125C``
     - 2.171
     - 2.248
     - 2.493
     - 0.322
     - 1.762 to 2.242
     - 2.192
   * - strip-9, ``fast_1p32V_m40C``
     - 1.008
     - 1.065
     - 1.153
     - 0.145
     - 0.859 to 1.104
     - 1.034
   * - g160-strip-9, ``slow_1p08V_125C``
     - 2.002
     - 2.086
     - 2.475
     - 0.473
     - 1.538 to 1.844
     - 2.046
   * - g160-strip-9, ``fast_1p32V_m40C``
     - 0.927
     - 0.981
     - 1.112
     - 0.185
     - 0.737 to 0.847
     - 0.947

The limits are 5.1 ns of insertion delay and 0.8 ns of skew. The typical corner
is not timed flat. At the slow corner strip-9's skew is 0.296 ns within the
top and 0.072 ns within each coil group. On g160-strip-9 the 130 stream output
registers are clocked 0.25 ns late on purpose (section Speed grades), so the
top's own spread is 0.425 ns. The top's own four RAMs take their clock from
higher up the tree, so that their input hold needs fewer delay cells (flow
reference, section Top placement and clock tree). On strip-9 their seven clock
pins are reached at 1.762 to 1.956 ns at the slow corner.

``axi_clk`` must be ``core_clk`` divided by two at the chip's clock generator,
with every rising edge of ``axi_clk`` on a rising edge of ``core_clk``. Either
phase of the division is accepted. The block times the transfers between the
clocks as synchronous paths with both edges at zero at the pins and has no
synchronizers on them, so the chip's trees to the two pins must be balanced to
each other. The block's own ``axi_clk`` tree arrives ahead of its core tree, by
the gap below, which the crossing paths allow for. The tolerance is the worst
slack of the crossing paths, which the chip's misalignment at the pins uses up.

.. list-table:: ``axi_clk`` edge against the ``core_clk`` edge at the pins (ns)
   :header-rows: 1

   * - Top
     - Tree gap, slow (``axi_clk`` earlier)
     - May lag by, slow / fast
     - May lead by, slow / fast
     - View file
   * - strip-8
     - 0.105 (2.078 against 2.183)
     - 0.896 / 0.379
     - 0.834 / 0.205
     - ``views/strip-8/nbt_top.sdc``
   * - g160-strip-8
     - 0.063 (1.976 against 2.039)
     - 0.603 / 0.241
     - 0.575 / 0.171
     - ``views/g160-strip-8/nbt_top.sdc``
   * - strip-9
     - 0.100 (2.092 against 2.192)
     - 0.610 / 0.254
     - 0.879 / 0.235
     - ``views/strip-9/nbt_top.sdc``
   * - g160-strip-9
     - 0.108 (1.938 against 2.046)
     - 0.600 / 0.259
     - 0.608 / 0.202
     - ``views/g160-strip-9/nbt_top.sdc``

The fast corner binds. For strip-9, ``axi_clk`` must reach its pin no more
than 0.254 ns after and no more than 0.235 ns before ``core_clk`` reaches its
own, and for g160-strip-9 no more than 0.259 ns after and 0.202 ns before.
Both limits are the hold slacks of the crossing paths at the fast corner, whose
paths the flat check writes to ``hold_paths.rpt``. The tops handed off before
had other budgets and must not be balanced to these.

Resets
------

``core_rst_n`` and ``axi_rst_n`` are active low. Each is asserted
asynchronously and released through a two-flop synchronizer in its own clock
domain. Both clocks must run while a reset is asserted, because the
handshake between the domains is cleared through synchronizers clocked by
each of them.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``core_rst_n``
     - 4 ``axi_clk`` cycles (57.2 ns)
     - clears the stream path, the loop and the coil groups and starts the
       initialization sweep when released. Configuration registers keep their
       values.
   * - ``axi_rst_n``
     - 4 ``axi_clk`` cycles (57.2 ns)
     - clears the register port and every configuration register, so every
       tone is disabled and samples pass without a notch. The core keeps its
       tracking state.

The two resets can be asserted and released alone, together or in either
order. At power-up both are held low for at least the minimum length with
the clocks running. After ``core_rst_n`` is released the sweep writes every
word of every SRAM in 256 cycles, loading each frequency word from
NOMINAL_FREQUENCY. ``s_axis_tready`` rises with the 261st ``core_clk``
rising edge after the release, counted from a release a quarter cycle after a
rising edge (four-state reset check of strip-6, where it was high in the last
139 of 400 cycles). STATUS.CORE_READY is seen in the AXI domain at the next
``axi_clk`` edge. Until then the stream ports accept nothing and a core-side
register access waits, while AXI-side registers answer at once.

After a release of ``axi_rst_n`` the register port is ready two ``axi_clk``
cycles later than on the tops of release 1.7, because its ready registers wait
for the clear of its access record (the interface, section Ordering and
collisions, gives the edges).

Port budgets
------------

The block was closed against the budgets below, each counted from the mean
arrival of the port's clock at the block's registers. An input may take up
to its budget from that edge to reach the pin and must not change before the
edge (minimum delay 0 ns). An output leaves its budget to the chip, whose
path from the pin to its capturing register, setup included, must fit in it,
with a hold requirement of no more than 0 ns. Setup is held at the slow
corner and hold at the fast corner, with 5% derates. Each input was driven by
``sg13g2_buf_4`` and each output loaded with 10 fF. The timing views leave
the driver out, so the chip times its own.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Functional in / out (ns)
     - Shift in / out (ns)
   * - ``s_axis_*``
     - ``core_clk``
     - 2.9 / 2.9
     - 10 / 10
   * - ``m_axis_*``
     - ``core_clk``
     - 3.6 / 3.6
     - 10 / 10
   * - ``s_axi_*``
     - ``axi_clk``
     - 6.4 / 6.4
     - 10 / 10
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out`` except bit 8
     - ``core_clk``
     - 3.571 / 3.571
     - 10 / 10
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``axi_clk``
     - 7.142 / 7.142
     - 10 / 10

The raw resets have no budget. Their assertion reaches every synchronizer
within one core period of the pin, and their release is not timed, since the
synchronizers retime it.

Scan
----

The block has 13 scan chains of ``sg13g2_sdfrbp`` flops. They shift in the
``shift`` mode only, with ``scan_en`` and ``test_mode`` held at 1,
``core_rst_n`` and ``axi_rst_n`` held high and both clocks at 40 ns (25 MHz)
with their rising edges aligned. ``test_mode`` opens every clock gate and
bypasses the reset synchronizers, so a reset pin that falls during shift
clears flops at once. The lengths are those of the scan stitch of runs
outline-3 and strip-6. Strip-6 reorders each chain of the top along the
clock tree after the stitch, which keeps the chain's flops and length.

.. list-table::
   :header-rows: 1

   * - Chain (``scan_in``, ``scan_out`` bit)
     - Clock
     - Flops
     - Holds
   * - 0 to 7
     - ``core_clk``
     - 1,259 each
     - coil group g on bits 2g and 2g+1
   * - 8
     - ``axi_clk``
     - 809
     - the register block
   * - 9 to 12
     - ``core_clk``
     - 1,100 each
     - top core logic

The longest chain needs 1,259 shift cycles, 50.4 us at 25 MHz. Every chain
was read back through its pins in a shift simulation of the routed netlists
without delays (strip-6 with the coil groups of outline-3). The functional and shift modes are the only
signed-off modes, so a capture cycle (``scan_en`` at 0 with ``test_mode`` at
1) is not timed, and no test patterns are delivered with the block.

Software start-up
-----------------

The sequence below brings the block from power-up to tracking. Register
names are those of the interface document.

1. Run both clocks and hold ``core_rst_n`` and ``axi_rst_n`` low for at least
   57.2 ns.
2. Release ``axi_rst_n`` and keep ``core_rst_n`` low.
3. Write NOMINAL_FREQUENCY of every tone to be tracked, LOOP_GAIN,
   LOCK_THRESHOLD, STEP_SHIFT_LOW, STEP_SHIFT_HIGH and HISTORY_TONE, with
   TONE_ENABLE and NOTCH_ENABLE left at 0. The model document (section Tone
   loop) gives gain sets that were checked.
4. Release ``core_rst_n`` and read STATUS until CORE_READY is set. Samples
   are accepted from then on and pass without a notch.
5. Enable the tones one at a time in order of falling level, each with its
   TONE_ENABLE bit and, for a notched tone, its NOTCH_ENABLE bit. A weak tone
   is enabled only once every stronger tone is notched, because a strong tone
   that is still being acquired pulls the weak tone's loop through every coil.
6. While tracking, watch the frequency history of the tone that HISTORY_TONE
   selects, and write FREQUENCY again to re-acquire a loop that has drifted.
   Before a disabled tone is enabled again, write its PHASE and FREQUENCY so
   that its loop starts near the tone.

If both resets are released together, the sweep loads the frequency words
from NOMINAL_FREQUENCY at zero, and each tone's FREQUENCY must be written
after CORE_READY instead. A configuration write takes effect at the start of
the next update. An AXI reset alone disables every tone, so the
configuration must be written again. A core reset alone keeps the
configuration and restarts every loop from its nominal frequency.

Spare cells and metal revisions
-------------------------------

Both levels hold spare cells, so that a later fix can be made in the metal layers alone. The
rule is in the flow reference, section Spare cells. A group holds one ``sg13g2_sdfrbp_1``, two
each of ``inv_1``, ``nand2_1`` and ``nor2_1``, three each of ``a21oi_1``, ``o21ai_1`` and
``a22oi_1``, and one each of ``buf_2``, ``nand2b_1``, ``nor2b_1``, ``and2_1``, ``or2_1``,
``nand3_1``, ``nor3_1``, ``and4_1``, ``xor2_1`` and ``mux2_1``, with its own tie cells.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Spare cells
     - Places
     - Every logic cell within
   * - Coil group (outline-4), each
     - 23
     - 598
     - across the logic band south of the RAMs, the band under the history RAM and the
       groups' pin rows
     - 300 um of each kind (largest 272 um)
   * - Top (strip-9 and g160-strip-9), each
     - 29
     - 754, none in use
     - along the strip, in the channels between the coil groups and beside the port
       buffers at the die's edges
     - 400 um of each kind (largest 362 um on strip-9, 380 um on g160-strip-9)

Spares are named ``spare_G_KIND_N`` (group, cell kind, copy), their inputs are tied and their
outputs open, and the hand-off netlists hold them. The spare flop's clock, data and scan
inputs are tied low and its reset high, and it is on no scan chain. A later ECO reaches them
as ECO 2 does (flow reference, section Metal-only ECO of the top): a synthesis of the patched
RTL restricted to the spare functions, the changed cones found against the layout's own
synthesis, each cone cell mapped onto the nearest unused spare of its function, and the
rewiring proved against the patched synthesis before it is routed. A fix inside a coil group
would be made on the group's own layout and reach the top through its GDS.

ECO 2 changed Metal1 to Metal5 and Via1 to Via4 of strip-7 and no base layer (run record ECO 2
of the top). Strip-9 and g160-strip-9 are new base layers, so their metal revision is 0 and
their ID reads base-layer revision 5 and 6 (the interface, section Register map). A metal
revision of either grade would count bits 7:4 up.

Known limitations
-----------------

.. list-table::
   :header-rows: 1

   * - Limitation
     - Effect at the chip
   * - The top's sign-off runs the kit's main DRC rules and leaves the extra
       rules out. The extra rules were run apart and passed on ECO 1, strip-6
       (2,438 s), strip-7 (2,545 s), ECO 2 (2,418 s), grade g160's coil group
       (530 s), layout g160's top (1,974 s), strip-8 (2,657 s), g160-strip-8
       (2,663 s), strip-9 (2,423 s) and g160-strip-9 (2,362 s). In an earlier top
       layout they marked 256 off-grid Metal1 pin shapes inside each coil
       group's history RAM, which come from the kit's own layout of that RAM.
     - A chip DRC run with the extra rules can be expected to pass, or to mark
       only shapes of the kit's RAM layout.
   * - The static IR drop of each level assumes ideal supplies at its
       supply pins.
     - The chip's grid is not part of it (section Supplies and power).
   * - A core reset asserted within the setup time of a change of a
       register that a core-side answer is loaded from (FRAME_COUNT at an
       update start, for example) can leave that register metastable. Two
       register stages then follow before the AXI domain samples the
       answer.
     - The access is answered once. A read answered in the reset's first
       two cycles can return a mix of the register's old and new bits
       instead of the old value.
   * - A weak tone's loop can be pulled away by a strong tone that is being
       acquired on any coil.
     - Software follows the order of step 5 above.
   * - The hazard assertions of the prediction unit are checked only while
       the group's ``rst_n`` is high, so a random start state cannot fire
       them before the reset has cleared the unit. They still fire if a
       simulation starts from a random state with the reset released.
     - A chip simulation of the RTL must assert ``core_rst_n`` from its first
       cycle.
   * - The layer RC used before routing estimates 8 of the top's 200 worst
       setup endpoints more than 0.2 ns off (strip-9, largest
       ``u_coil_group_3/sample_data[37]`` at 0.929 ns optimistic), and 2 of the
       coil group's (outline-4). At global route that endpoint is also
       0.893 ns optimistic on strip-9, beyond the top's stage margin of
       0.85 ns, though no endpoint that met the margin fails after
       extraction. Grade g160's layouts have none over, and g160-strip-9
       keeps every stage margin.
     - None, since sign-off times the extracted layout.
   * - A spare flop taken into use by a later ECO is not scanned.
     - Its state is not observable by scan test.
   * - Some sign-off mutants survive. The coil group's meet their bar. The
       top's draws on the copies of release 1.8 catch 25 of 30 against a bar
       of 26, with five survivors that no bench run tells apart and no proof
       has decided.
     - A fault of the kind these mutants make could pass the block's own
       testbench.
   * - The cell count is about twice the plan's and the area about 15% over
       it. Strip-9 has 35,055 placed cells, 55 over the goal of its sign-off
       configuration.
     - None, since the outline is the specification's.
   * - The slow timing model of g160-strip-9 gives the hold of
       ``s_axis_tvalid`` 50.2 ps pessimistic, beyond the 50 ps bound (section
       Timing model).
     - The chip's timing asks the canceller to hold ``s_axis_tvalid`` about
       50 ps longer than the block needs.
   * - Power is reported at the typical corner only, the typical corner was
       not timed flat, and a scan capture cycle is not timed.
     - The chip estimates these itself.