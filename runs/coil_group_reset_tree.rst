Coil group reset tree (reset-1 to reset-5)
==========================================

The coil group's ``rst_n`` reaches the reset pins of all 2,518 flops of the group. Placement
and repair used to buffer it like any other net, and on the coil group rebuilt with the fitted
layer RC (rc-1) every miss of the layer RC check was a recovery check behind it. All runs below
start from commit 199be03 with the fitted layer RC and differ only in the settings named here.

Cause
-----

Repair had grown the net into a tree of 507 buffers up to 17 levels deep, and the worst
recovery path at global route ran through a chain of 17 of them::

   0.01    4.26 ^ rst_n (in)
   0.12    4.38 ^ input1112/X (sg13g2_buf_8)
   0.13    4.51 ^ load_slew6116/X (sg13g2_buf_8)
   ...
   0.21    6.52 ^ rebuffer3014/X (sg13g2_buf_2)
   0.27    6.78 ^ rebuffer3005/X (sg13g2_buf_2)
   0.27    7.05 ^ rebuffer2981/X (sg13g2_buf_2)
   0.21    7.26 ^ rebuffer3249/X (sg13g2_buf_2)
   0.00    7.26 ^ u_config.history_write_data[10]$_DFF_PN0_/RESET_B (sg13g2_sdfrbp_2)
           0.67   slack (MET)

Its short nets between small buffers read longer in the placement estimate than they route,
so these endpoints were estimated up to 0.215 ns pessimistic, and repair rebuilt the chain
after the clock tree and at global route. At placement the recovery estimate was up to
1.69 ns off the extracted figure.

Fix
---

``flow/nbt_coil_group/reset_tree.tcl`` runs before the repair of the placement stage. It
removes the 424 buffers that global placement left on ``rst_n`` and builds a tree clustered by
place, eight loads a buffer at most:

.. list-table::
   :header-rows: 1

   * - Level
     - Buffers
     - Cell
     - Placed at
   * - Leaves
     - 315
     - ``sg13g2_buf_4``
     - middle of their flops
   * - Second
     - 40
     - ``sg13g2_buf_8``
     - member nearest the port
   * - Third
     - 5
     - ``sg13g2_buf_16``
     - member nearest the port
   * - Root
     - 1
     - ``sg13g2_buf_16``
     - ``rst_n`` port, middle of the south edge

Every buffer and net of the tree is marked dont-touch. With the buffers alone marked,
repair still added 137 buffers to tree nets that broke no limit and grew the tree to 12
levels. The tree stays as built through both repairs and routing, and the worst recovery path
at global route now runs through four buffers::

   0.02    4.16 ^ rst_n (in)
   0.15    4.31 ^ reset_root5511/X (sg13g2_buf_16)
   0.24    4.55 ^ reset_tree_25510/X (sg13g2_buf_16)
   0.31    4.87 ^ reset_tree_15499/X (sg13g2_buf_8)
   0.40    5.27 ^ reset_tree_05402/X (sg13g2_buf_4)
   0.05    5.31 ^ u_state_re.a_capture[28]$_DFF_PN0_/RESET_B (sg13g2_sdfrbp_2)
           2.39   slack (MET)

The tree alone (reset-1) lost 0.29 ns of setup between global route and extraction on one
net of the residual path, which ``sg13g2_o21ai_1`` drives 536 um along the south edge on
Metal5 at 2.0 ns of slew. Its neighbours on the crowded Metal5 tracks raise its capacitance
from 75 fF in the rc-1 layout to 127 fF. Repair now keeps slews under 40% of the limit
(``SLEW_MARGIN`` 60), which buffers that net (reset-2). Reset-3 to reset-5 tried a larger
Metal4 and Metal5 capacity cut at global route and slew margins of 80 and 70. None of them
passed the layer RC check or the margin check, and the two larger slew margins cost 0.2 to
0.3 ns of setup.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup WNS at global route / final (flow)
     - Overflow
     - RC check, worst 200
     - Global-route margin check
   * - rc-1
     - repair's own buffers
     - 0.621 / 0.609
     - 1
     - 13 over, -0.215 ns
     - pass, +0.180 ns at worst
   * - reset-1
     - reset tree
     - 0.629 / 0.344
     - 5
     - 20 over, +0.596 ns
     - 22 beyond, +0.727 ns
   * - reset-2
     - reset tree, slew margin 60
     - 0.692 / 0.632
     - 2
     - 10 over, +0.360 ns
     - 17 beyond, +0.409 ns
   * - reset-3
     - as reset-2, Metal4 and Metal5 cut by 30% at global route
     - 0.699 / 0.670
     - 14
     - 17 over, +0.376 ns
     - 21 beyond, +0.644 ns
   * - reset-4
     - reset tree, slew margin 80
     - 0.440 / 0.436
     - 4
     - 11 over, -0.240 ns
     - 5 beyond, +0.323 ns
   * - reset-5
     - reset tree, slew margin 70
     - 0.364 / 0.406
     - 3
     - 6 over, +0.272 ns
     - 8 beyond, +0.337 ns

Reset-5 also built a clock tree of 786 cells (445 in reset-2), since the slew margin
reaches the tree builder's repair as well. Reset-2 is the layout the repository builds.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - rc-1
     - reset-2
   * - Buffers on ``rst_n`` / levels
     - 507 / 17
     - 361 / 4
   * - Recovery slack at global route, slow (ns)
     - 0.67
     - 2.39
   * - Recovery estimate error at placement / after the clock tree, largest (ns)
     - 1.691 / 0.545
     - 0.172 / 0.053
   * - Cells (no fill) / cell area (um2)
     - 26,756 / 403,813
     - 26,740 / 406,019
   * - Hold cells / clock tree cells
     - 353 / 428
     - 408 / 445
   * - Setup WNS at global route, slow (ns)
     - 0.621
     - 0.692
   * - Hold WNS at global route, fast (ns)
     - 0.100
     - 0.100
   * - Overflow at global route (gcell edges)
     - 1
     - 2
   * - Setup WNS / hold WNS final (flow) (ns)
     - 0.609 / 0.096
     - 0.632 / 0.083
   * - Total net capacitance, estimate against OpenRCX
     - -1.53%
     - -2.84%
   * - Slack error, 200 worst endpoints
     - 13 over 0.2 ns, -0.215 ns at worst
     - 10 over 0.2 ns, +0.360 ns at worst
   * - Stage margins
     - pass
     - fail at global route, 17 endpoints beyond 0.25 ns

The two overflowing gcell edges of reset-2 are each one track over their adjusted capacity,
with free tracks. Detailed routing ended with no violation.

The reset tree takes the recovery checks out of the 200 worst endpoints, whose slack after
extraction now lies between 0.67 and 1.01 ns. These are data paths, and the ones that miss are
the residual subtraction of ``u_prediction`` (``residual_data`` and ``taken_residual``),
estimated optimistic::

   slack error on the 200 worst endpoints: mean +0.025 ns, largest +0.360 ns at u_prediction.taken_residual[36]$_DFFE_PN0P_/D, 10 over 0.2 ns
   grt: 226 critical endpoints, estimate optimistic by +0.097 ns on average, by +0.409 ns at worst (u_prediction.residual_data[36]$_DFFE_PN0P_/D), 17 beyond the margin

The residual path carries the samples from the west end of the south edge to the residual
pins at its east end, so its nets run up to 0.5 mm side by side on Metal5, and their coupling
exceeds the mean that the fitted layer RC gives every wire. In rc-1 the same endpoints were
already estimated up to 0.41 ns optimistic at global route, but recovery checks with less
slack filled the worst 200. The setup margins were derived on rc-1 with 0.05 ns for the spread
between layouts, which these runs show to be too small. 95 reset pins behind the tree's long
branch to the history band are still estimated more than 0.2 ns pessimistic, at 2.4 ns of
slack.

Sign-off
--------

``signoff run signoff/nbt_coil_group.toml -j 8 --only slack,electrical`` on reset-2 ended::

   PASS  electrical   19 of 19 items passed, 46 s
   PASS  slack        42 of 42 items passed, 46 s
   figures: period_ns=7.142 setup_slack_ns=0.5156 hold_slack_ns=0.057755

Setup improves from +0.456 to +0.516 ns and hold from +0.045 to +0.058 ns against the
signed-off route-1.

Not run
-------

The whole sign-off run was not made on reset-2, because a whole sign-off run of the top held
the machine for over 70 minutes, so DRC, LVS, antennas, IR drop, gate-level simulation and the
record of figures are unchecked on this layout and ``runs/signoff.csv`` still holds the figures
of route-1. The top was not rebuilt on the new views, and the flat timing, scan shift and
four-state reset checks were not run on the new coil group. During the repair after placement
the router warns that switching neighbours could disturb two nets of the reset tree,
``reset_tree_15500`` by 0.67 of the supply in its estimate. That net runs 0.4 mm north across
the RAMs to the history band. Sign-off has no noise check, so this was not measured after
routing.

Sign-off of reset-2
-------------------

The committed layout reset-2 was judged by every group of the sign-off command but the decks,
``signoff run signoff/nbt_coil_group.toml --only function,logic,timing,layout,project -j 4``,
while a whole run of the top held the machine's memory in its DRC step. It ended::

   PASS  slack        42 of 42 items passed, 325 s
   PASS  gatesim      20 of 20 items passed, 631 s
   PASS  mutants      2 of 2 items passed, 784 s
   PASS  record       15 of 15 items passed, 0 s
   figures: ... cell_area_um2=4.0602e+05 ... power_mw=23.637 period_ns=7.142 setup_slack_ns=0.5156 hold_slack_ns=0.057755 ...
   SIGNOFF PARTIAL nbt_coil_group (not signed off): 27 passed; not applicable: frozen, rebuilt, levels, goals, faults; not run: drc, lvs

DRC and LVS were not run on reset-2, so the layout is not signed off until a whole run
passes. On route-1 both decks were clean.

The decks were then run alone on the same GDS,
``signoff run signoff/nbt_coil_group.toml --only drc,lvs -j 3``::

   PASS  lvs          11 of 11 items passed, 290 s
   PASS  drc          3 of 3 items passed, 671 s

So every check of the sign-off command has passed on reset-2, in two partial runs. The
layout counts as signed off only once one whole run gives SIGNOFF PASS, which ``make
signoff`` does first.
