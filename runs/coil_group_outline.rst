Coil group outline (place-1, place-3, outline-1)
================================================

The first synthesis of the coil group RTL gave 22,923 cells with 2,449 registers and
326,191 um2 of cells (611,905 um2 with the RAMs), against the plan's 14,000 cells. After the
scan swap and placement repair the placed cells cover 389,367 um2, where the plan counted
337,000 um2 with the clock tree and repair already in.

In the first-cut outline of 0.88 x 1.34 mm (place-3) the placed design sits at 59.4%, and
the floorplan target check projects it past its band once the clock tree and repair add
15%::

   FAIL utilization: 64.6% (388853 um2 of cells x 1.15, 285714 um2 of macros, core 1134740 um2), band 50 to 56%

The outline was derived again from the placed area, keeping the top's die at 2:1 (the
derivation is in the flow reference, section Coil group floorplan). The coil group is now
0.96 x 1.50 mm, which makes the top's die 4.00 x 2.00 mm with the 0.48 mm strip unchanged
(place-1)::

   PASS utilization: 52.8% (389367 um2 of cells x 1.15, 285714 um2 of macros, core 1389774 um2), band 50 to 56%
   PASS chain/0: 1224 flops, at most 1260
   PASS chain/1: 1225 flops, at most 1260

.. list-table::
   :header-rows: 1

   * - Figure
     - place-3 (0.88 x 1.34 mm)
     - place-1 (0.96 x 1.50 mm)
   * - Placed utilization
     - 59.4%
     - 48.6%
   * - Projected by the target check
     - 64.6%
     - 52.8%
   * - Setup WNS / TNS, slow
     - 0.344 / 0.000
     - -0.020 / -0.155
   * - Cells
     - 26,064
     - 26,076

The larger core spreads the logic, which costs 0.36 ns of setup slack on the reset path.
The worst path of place-1 is the recovery of ``rst_n`` into ``u_config.config_read_data[20]``,
which arrives through 21 buffers that placement repair strung along the net (3.67 ns). The
worst register-to-register path meets with 0.52 ns. Both are left to the repair after the
clock tree.

Not checked in these runs: routing, clock tree and anything after it. The placed netlist of
place-1 was proved equal to the RTL (``make equivalence``, 6 s), and early sign-off
(``signoff run --early`` on the placed DEF) passed its sdc, constrained and exceptions checks.
The two scan chains hold 1,224 and 1,225 flops, above the plan's 1,200, because the RTL has
2,449 flops against the planned 2,200.

Outline at 53% (outline-1)
--------------------------

At RTL freeze the outline was derived again from the routed group's cell area (specification,
section Floorplan), 0.96 x 1.42 mm in place of 0.96 x 1.50 mm. Outline-1 is reset-2 with
only the outline changed (29a7be4). The core loses 85 um of height below the state RAMs, and
the top's strip gains it.

.. list-table::
   :header-rows: 1

   * - Figure
     - reset-2 (0.96 x 1.50 mm)
     - outline-1 (0.96 x 1.42 mm)
   * - Utilization, routed
     - 49.9%
     - 52.8%
   * - Cells / cell area (um2)
     - 26,740 / 406,019
     - 26,624 / 405,332
   * - Hold cells / clock tree cells
     - 408 / 445
     - 283 / 410
   * - Setup WNS at global route / final (flow), slow (ns)
     - 0.692 / 0.632
     - 0.682 / 0.691
   * - Sign-off setup / hold (ns)
     - 0.516 / 0.058
     - 0.623 / 0.082
   * - Overflow at global route (gcell edges)
     - 2
     - 5
   * - Layer RC check, 200 worst endpoints
     - 10 over 0.2 ns, +0.360 ns at worst
     - 0 over 0.2 ns, -0.191 ns at worst
   * - Stage margin check
     - 17 beyond the 0.25 ns global-route margin
     - pass (margins of 1.20, 0.60 and 0.50 ns)

The whole sign-off run on outline-1 (``signoff run signoff/nbt_coil_group.toml -j 8
--record``, 11 minutes) ended::

   PASS  drc          3 of 3 items passed, 653 s
   PASS  ir           2 of 2 items passed, 398 s   (0.037% on VSS, ideal supplies at the TopMetal1 pins)
   SIGNOFF PASS nbt_coil_group: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

and wrote the group's figures to ``runs/signoff.csv``.

The layer RC check now passes because the 200 worst endpoints after extraction (0.70 to
1.06 ns of slack) are the state RAM captures and the engines' products, which the layer RC
estimates closely. The residual subtraction that failed in reset-2 now has 0.88 ns of slack
or more and is estimated within 0.29 ns at global route. Over all 10,463 endpoints, 108 are
still estimated more than 0.2 ns off, the largest -0.534 ns at the history clock gate's enable
(2.3 ns of slack). The stage margins were derived again over rc-1, reset-2 and outline-1 (see
the technology reference, section Stage margins), since the 0.25 ns margin from rc-1 alone did
not hold for reset-2.

The floorplan target check projected the placed outline-1 with 15% growth to 56.7%, over
its band, while the routed group fills 52.8%. The placed DEF already holds placement repair,
and the routed groups grew 2.2 to 2.5% from it, so the check now projects by 5% (53.7%).
