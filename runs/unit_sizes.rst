Sizes by unit (units-1)
=======================

The plan sized the coil group at 14,000 cells and the top at 17,500, while synthesis gave
22,985 and 20,291 and routing 26,624 and 34,477 (outline-1, route-13). The flow synthesizes
each level flat, so its reports cannot say which units take the difference. ``make
unit-sizes`` synthesizes a level once more with every module kept, logic still optimised
across the borders, and writes cells, flops and area by instance under ``build/LEVEL/units``.
It was run at commit 24b7f74 on 2 threads, the top with the coil group's views of outline-1::

   make unit-sizes LEVEL=nbt_coil_group NUM_CORES=2
   make unit-sizes LEVEL=nbt_top NUM_CORES=2 COIL_GROUP_VIEWS=<views of outline-1>

Each level took about 5 s. The synthesis notes of the two runs::

   [FLOW-040] 23097 cells, 2518 of them registers, area 615303.3; the clock of 7.14 ns is met with 0.02 ns to spare
   [FLOW-040] 20447 cells, 5176 of them registers, area 5680484.1; the clock of 7.14 ns is met with 0.15 ns to spare

These counts include the macros and, at the top, the four coil groups. Without them the units
add up to 23,094 and 20,439 standard cells, within 0.8% of the flat runs. The specification
(section Levels and sizes) gives the tables by unit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flat synthesis (outline-1, route-13)
     - Hierarchy kept (units-1)
   * - Coil group cells
     - 22,985
     - 23,094
   * - Top cells
     - 20,291
     - 20,439
   * - Largest coil group units
     - \-
     - tone engines 11,707, phase detector 3,940, prediction 3,517
   * - Largest top units
     - \-
     - phasor generator 5,874, register block 3,964, stream output 2,337

The table script fails when its units do not add up to the report's total or when the
netlist's instances differ from the report's submodules. It was seen to fail on a report with
the loop filter's cells removed, on a netlist without the loop filter's instance and on a
missing report. The shares after scan insertion, clock tree and repair were not measured, and
no layout was made from this netlist.
