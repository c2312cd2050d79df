Setup margins by stage
======================

Each stage before routing times the coil group with its own wire estimate. The setup margin of
a stage is the slack that an endpoint must show there to be sure of meeting setup after
extraction at sign-off's slow corner (nominal OpenRCX with capacitance scaled by 1.12). The
margins below are derived from the coil group rebuilt with the fitted layer RC (see Layer RC
before routing).

.. list-table::
   :header-rows: 1

   * - Stage
     - Estimate
     - Mean error
     - Largest error
     - Margin (ns)
   * - Placement
     - placement estimate, ideal clock
     - 0.167 ns optimistic
     - 1.113 ns optimistic
     - 1.20
   * - After clock tree
     - placement estimate, propagated clock
     - 0.174 ns optimistic
     - 0.497 ns optimistic
     - 0.55
   * - Global route
     - global-route estimate with the layer RC
     - 0.028 ns optimistic
     - 0.180 ns optimistic
     - 0.25

Errors are taken over the critical endpoints, which are the 200 worst at the stage together
with the 200 worst after extraction (219 to 317 endpoints). Each margin is the largest error
rounded up to the next 0.05 ns, and 0.05 ns more for the spread between layouts.

The largest errors before global routing sit on the recovery checks of the ``rst_n`` tree.
The input delay of ``rst_n`` counts from the mean clock arrival, which placement takes as
ideal, and repair rebuilds the tree after the clock tree and at global route, so those paths
are timed on buffers that will not stay. Data paths are estimated far closer at every stage.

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
