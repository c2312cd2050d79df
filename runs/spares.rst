Spare cells of outline-4 and strip-7 (spares)
=============================================

Outline-4 is outline-3 with spare cells, and strip-7 is strip-6 with spare cells on the coil
groups of outline-4, with the tree fix of the run record Strip-7: tree splits and overflow.
The rule is in the flow reference, section Spare cells, and ``flow/spare_cells.tcl`` applies it
in the hook before placement repair. The figures below are from the layouts of commit
``565b89a`` and the whole runs named in the run table.

How the rule came about
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Trial
     - Seen
     - Kept
   * - outline-4 with 24 groups at the medians of equal-count parts, spare flops on the
       ``core_clk`` tree
     - ``make check-spares``: FAIL, 17 of 17 kinds beyond 250 um, the farthest a hold buffer
       under the history RAM 720 um from every group
     - groups added at the farthest logic cell until every cell is within the reach
   * - the same with the reach rule, 20 groups by logic and 6 for the reach, whole run with
       ``--record``
     - SIGNOFF FAIL, 29 passed, failed goals: ``power_mw: 17.33 (at most 17)``. The clock
       tree took 3.25 mW against outline-3's 2.82, the spare flops 0.16 mW
     - spare flops with their clock tied low
   * - each group moved to the least filled 20 um bin within 60 um of its site
     - outline-4: clock tree 795 cells against 410, hold buffers 926 against 710; strip-7: the
       tree builder spent 147 ps of skew on purpose, 2,040 hold buffers against 1,578
     - not kept
   * - strip-7 with 28 groups by logic and a reach of 300 um
     - 44 groups, 2.01% of the cell area with ties
     - 24 groups by logic and a reach of 400 um along the 4 mm strip
   * - ECO 2's first mapping on strip-7, one of each AND-OR form to a group
     - 4 of 9 cone cells without a spare within 150 um (run record ECO 2 of the top)
     - three of each AND-OR form to a group, both levels laid out again

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - outline-3
     - outline-4
     - strip-6
     - strip-7
   * - spare groups (by logic, for the reach)
     - none
     - 23 (14, 9)
     - none
     - 32 (24, 8)
   * - spare cells and ties
     - none
     - 598 and 230
     - none
     - 832 and 320
   * - spare area, with ties, share of the cell area
     - none
     - 7,053 and 8,722 um2, 1.67% and 2.07%
     - none
     - 9,812 and 12,135 um2, 1.50% and 1.85%
   * - largest distance to a spare of any kind (reach)
     - no spare (check fails)
     - 272.2 um (300)
     - no spare
     - 384.5 um (400)
   * - placed cells (goal)
     - 27,378
     - 28,199 (28,500)
     - 33,323
     - 34,569 (35,000)
   * - setup, hold (ns, sign-off)
     - +0.618, +0.136
     - +0.605, +0.105
     - +0.503, +0.140
     - +0.594, +0.154
   * - power (mW, goal)
     - 16.72
     - 16.88 (17.0)
     - 96.50
     - 98.12 (97.5)
   * - hold buffers, clock tree cells (flow)
     - 870, 437
     - 843, 457
     - 1,443, 971
     - 1,565, 1,046
   * - global-route overflow (edges)
     - 0
     - 0
     - 7
     - 5
   * - static IR drop
     - 0.075%
     - 0.080%
     - 0.089%
     - 0.094%
   * - layer RC, endpoints over 0.2 ns of 200
     - 0
     - 2
     - 21
     - 33

Outline-4's whole runs with ``--record`` and ``--release`` end SIGNOFF PASS (30 and 31
passed), its stage margins pass and its layer RC check fails on two endpoints,
``u_prediction.taken_residual[51]`` and ``[57]``, estimated 0.315 and 0.309 ns optimistic. On
both paths one ``sg13g2_o21ai_1`` stage of the taken_residual cone drives a net that extraction
times at 0.649 ns against the estimate's 0.509 ns, and the rest of the path agrees within
0.03 ns. The row ``rc_correlation_coil_group`` is in ``signoff/pending``.

Strip-7's whole run with ``--record`` ends SIGNOFF FAIL, 30 passed, failed mutants (ECO 1's
draw, pending as for strip-6) and goals::

   fail power_mw: 98.12 (at most 97.5)

The power table of ``flow/power_groups.py`` puts the top's own clock tree at 8.63 mW against
strip-6's 7.69 mW (1,054 clock buffers against 979) and the spares at nothing measurable; the
coil groups of outline-4 add 0.6 mW over outline-3's. The goal was written before strip-7 was
first built and stands as the pending row ``nbt_top_strip7:goals:power_mw``. Strip-7 is not
handed off. ECO 2, made on it, is, and its own goals hold.

The abstract of outline-4 gives each input pin's gate area on every metal layer of the group's
wiring of that pin (``flow/abstract_antenna.py``, 226 pins), so strip-7 runs without strip-6's
gate-area step before global route. Its antenna check in sign-off passes, and the kit's extra
DRC rules pass on its GDS (``PASS drc, 3 of 3 items passed, 2545 s``).

The overflow of 5 edges at global route is traced in the run record Strip-7: tree splits and
overflow and is not fixed. Detailed routing ends with no violation.

Not checked: the spare flops are not simulated (they hold no state that any output reads),
and the timing of a fix through a spare 300 or 400 um away is estimated from the wire, not
timed.
