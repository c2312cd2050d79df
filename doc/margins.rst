Setup margins by stage
======================

Each stage before routing times the coil group with its own wire estimate. The setup margin of
a stage is the slack that an endpoint must show there to be sure of meeting setup after
extraction at sign-off's slow corner (nominal OpenRCX with capacitance scaled by 1.12). The
margins below are derived from three routed coil groups built with the fitted layer RC:
rc-1 (repair's own reset buffers), reset-2 (reset tree, slew margin 60) and outline-1 (as
reset-2 at the 53% outline, the layout that the repository builds).

.. list-table::
   :header-rows: 1

   * - Stage
     - Estimate
     - Largest error, rc-1 / reset-2 / outline-1 (ns)
     - Margin (ns)
   * - Placement
     - placement estimate, ideal clock
     - 1.113 / 0.757 / 0.441
     - 1.20
   * - After clock tree
     - placement estimate, propagated clock
     - 0.497 / 0.526 / 0.385
     - 0.60
   * - Global route
     - global-route estimate with the layer RC
     - 0.180 / 0.409 / 0.285
     - 0.50

Errors are optimistic (the estimate's slack less the extracted slack) and are taken over the
critical endpoints, which are the 200 worst at the stage together with the 200 worst after
extraction (219 to 317 endpoints). Each margin is the largest error of the three layouts
rounded up to the next 0.05 ns, and 0.05 ns more for other layouts. The first derivation took
rc-1 alone, and its global-route margin of 0.25 ns was exceeded by 17 endpoints of reset-2,
which differs from rc-1 only in its reset buffering and repair slews.

In rc-1 the largest errors before global routing sit on the recovery checks of the ``rst_n``
buffers, which repair rebuilds after the clock tree and at global route, so those paths are
timed on buffers that will not stay. With the reset tree most of the largest errors
are on the residual subtraction of ``u_prediction``, whose nets run up to 0.5 mm side by side
on Metal5 along the south edge and couple more than the layer RC's mean wire does.

The repair margin of the flow (0.1 ns at both repairs) is smaller than the global-route margin.
A layout that only just meets the repair margin is therefore not assured of sign-off, and its
global-route report must be read against the margin above.

Check
-----

``make check-margins`` reads the placement, clock tree and global-route databases and the
final layout of the level and fails when, at any stage:

- an endpoint whose slack at the stage is at least the margin has negative slack after
  extraction, or
- a critical endpoint is estimated more optimistically than the margin.

The second rule makes the check bite on a block with slack everywhere, where the first alone
could never fail. The check also fails on a missing database or table, when fewer than 95% of
the endpoints are timed at both stages, and when margins of 0 pass.
