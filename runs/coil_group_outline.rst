Coil group outline (place-1, place-3)
=====================================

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
