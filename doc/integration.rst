Integration
===========

The block is handed to chip integration as the routed top level, ``nbt_top``, a hard macro of
4001.76 x 2000.88 um that contains the four coil groups. The committed views in ``views/`` and
this reference are enough to place and time it. The full hand-off, with GDS, netlists and
parasitics, is rebuilt from a checkout by ``make handoff``.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Contents
   * - ``views/nbt_top.lef``
     - Abstract. Signal pins on Metal3 (west and east edges) and Metal4 (south edge), ``VDD``
       and ``VSS`` on TopMetal2, obstructions on Metal1 to TopMetal2 over the whole block.
   * - ``views/nbt_top_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - Timing model, one corner a file: slow (1.08 V, 125 C), typical (1.2 V, 25 C) and
       fast (1.32 V, -40 C).
   * - ``views/nbt_top.sdc``
     - Integration SDC, described below.
   * - ``views/nbt_coil_group.*``
     - The same views of the coil group, whose supply pins are on TopMetal1. The top reads
       them as a hardened block.
   * - ``views/handoff.sha256``
     - SHA-256 of every file of the full hand-off.

The LEF and Liberty files are the flow's views of the routed level (``make views``), with the
first line replaced by one that names the target and the level that made them. The sign-off
configuration of each level compares the committed views with those just built (the
``[[rebuilt]]`` entries), so a new layout whose views were not refreshed fails sign-off.

Timing model
------------

Each model is written from the routed netlist and the flow's extraction, with the wire
capacitance scaled by 1.12 for the slow model and 0.88 for the fast one, and without an input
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

Under these rules every figure of the model lies within 18 ps of flat timing at the slow and
fast corners, except the hold constraint of ``s_axis_tvalid`` at the slow corner, which is
40 ps pessimistic (own checks reference, section Timing model against flat timing).

Integration SDC
---------------

``views/nbt_top.sdc`` holds the clocks ``core_clk`` (7.142 ns) and ``axi_clk`` (14.284 ns,
``core_clk`` divided by two with rising edges aligned), each created on its own port, their
uncertainties and derates, the modes ``func`` and ``shift`` by case analysis on ``scan_en``
and ``test_mode``, the driver and load, the port budgets and the two reset exceptions.
``make views`` writes it from ``constraints/nbt_top.sdc`` and changes only the reference of
the port delays, so the constraints reference applies to it as it stands. Before the file is
read, ``nbt_sdc_mode`` must be set to ``func`` or ``shift`` and ``nbt_corner`` to ``slow``,
``typ`` or ``fast``. Clocks are to be propagated.

The block's budgets count from the mean clock arrival at its registers, which a netlist or a
model alone cannot give. In the integration SDC each port delay therefore counts from the clock
edge at the clock port, and the mean insertion delay of the chosen corner is added to every
input delay and subtracted from every output delay. The file carries these latencies, measured
on the routed top at each corner in the functional mode, with the same derates and scaled
extraction as the views.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Clock
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - ``core_clk``
     - 2.144
     - 1.401
     - 0.980
   * - ``axi_clk``
     - 2.110
     - 1.335
     - 0.916

For example, the canceller may present a sample up to 2.9 + 2.144 = 5.044 ns after the
``core_clk`` edge at the block's pin at the slow corner, and must hold it until 0.980 ns after
that edge at the fast corner. ``make views`` reads the file in both modes at all three corners
against the routed netlist, and fails on a warning or on a missing clock. ``make check-model``
times the slow and fast models against it in the ``func`` mode. The coil group's
``views/nbt_coil_group.sdc`` is made the same way.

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
     - final netlist
   * - ``LEVEL_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - the flow's extraction with the wire capacitance scaled by 1.12, 1.00 and 0.88
   * - ``LEVEL.lef``, ``LEVEL_CORNER.lib``, ``LEVEL.sdc``
     - the views above

The parasitics are those that the timing models were written from, so that every file of one
hand-off rests on one extraction. Sign-off extracts again from the final DEF with the same
rules and scale factors.

Every file is then compared with ``views/handoff.sha256``, and a changed, missing or unlisted
file fails the target. The same target runs ``checks/test_handoff_manifest.sh``, which must
see the comparison fail on a copy of the hand-off with one SDC changed by a single space and
on one with that SDC missing. After new final layouts the committed files are refreshed by

::

    make update-views
    make handoff-manifest
    make handoff

and the files in ``views/`` are committed.
