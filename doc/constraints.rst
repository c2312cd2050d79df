Constraints
===========

Both levels are constrained by one SDC each, which the flow reads as it
stands. The sign-off modes and the timing views read the same file through a
short wrapper that selects the mode before it is sourced, so that the clocks,
budgets and exceptions are written once.

.. list-table::
   :header-rows: 1

   * - File
     - Used by
     - Mode
   * - ``constraints/nbt_top.sdc``
     - flow of the top
     - functional clocks, ``scan_en`` and ``test_mode`` free
   * - ``constraints/nbt_top_func.sdc``
     - sign-off of the top
     - ``func``
   * - ``constraints/nbt_top_shift.sdc``
     - sign-off of the top
     - ``shift``
   * - ``constraints/nbt_coil_group.sdc``
     - flow of the coil group
     - functional clock, ``scan_en`` and ``test_mode`` free
   * - ``constraints/nbt_coil_group_func.sdc``
     - sign-off of the coil group
     - ``func``
   * - ``constraints/nbt_coil_group_shift.sdc``
     - sign-off of the coil group
     - ``shift``
   * - ``constraints/nbt_coil_group_views.sdc``
     - Liberty views of the coil group
     - as the flow, without ``set_driving_cell``
   * - ``constraints/nbt_top_views.sdc``
     - Liberty views of the top, for chip integration
     - as the flow, without ``set_driving_cell``
   * - ``views/nbt_top.sdc``, ``views/nbt_coil_group.sdc``
     - chip integration, written by ``make views``
     - ``func`` or ``shift``, port delays from the clock port

The flow leaves the test controls free because only then are the scan paths
from one flop to the next timed in the flow, and hold repair reaches them.
Each SDC sources the port-budget procedures of the sign-off installation
(``/opt/signoff/sdc.tcl``), so the flow must read it again after the clock
tree is built, with ``clock_tree_built`` set, before timing repair.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Flow and ``func``
     - ``shift``
   * - ``core_clk``
     - ``core_clk``
     - 7.142 ns
     - 40 ns
   * - ``axi_clk``
     - ``axi_clk`` (top only)
     - 14.284 ns
     - 40 ns

``axi_clk`` is ``core_clk`` divided by two at the chip clock generator, with
rising edges aligned. It enters the block on its own port, so both clocks are
created on their ports with their first rising edge at zero, and no generated
clock is defined inside the block. Transfers between the clocks are ordinary
timed paths. A transfer in either direction is checked against one core
period, which is the interval that the toggle handshakes rely on.

Every clock has a setup uncertainty of 0.21 ns and a hold uncertainty of
0.05 ns in every mode. On-chip variation is modelled by derates of 0.95 early
and 1.05 late, on both cell and net delays. The SRAM macros have slow and fast
views of their own, so they need no additional derate.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Effect
   * - ``func``
     - 0
     - 0
     - scan multiplexers pass functional data, reset synchronizers in use,
       clock gates follow their enables
   * - ``shift``
     - 1
     - 1
     - every scan flop takes its scan input, reset synchronizers bypassed,
       clock gates open

The case analysis on the two test controls is the only difference between
the modes besides the clock periods and the port budgets.

Drive, load and reference
-------------------------

Every input, the clock ports included, is driven by ``sg13g2_buf_4``, and
every output is loaded with 10 fF. Every port delay counts from the mean clock
arrival at the registers of its clock (``at_mean_arrival``). Before the clock
tree is built this is the ideal clock edge. After it, the delay refers to the
register whose arrival lies nearest the mean, so that the budget does not
change with the insertion delay.

Port budgets of the top
-----------------------

The budgets of the top are those of the requirements, section Targets.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Flow and ``func`` in / out (ns)
     - ``shift`` in / out (ns)
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tready``
     - ``core_clk``
     - 2.9 / 2.9
     - 10 / 10
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tready``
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
   * - ``scan_in[8]``, ``scan_out[8]`` (AXI chain)
     - ``axi_clk``
     - 7.142 / 7.142
     - 10 / 10

Every minimum delay is 0 ns. In functional timing the test ports carry no
data that anyone samples, but ``scan_out`` still follows the last flop of its
chain. They are given half the period of their clock, so that these paths
stay timed without binding the layout.

Port budgets of the coil group
------------------------------

Every input and output of the coil group except ``rst_n`` and the test ports
is registered at the pin, and the top registers each of them at its own end,
in the strip directly south of the group. A path across the boundary
therefore consists of one register, a buffered route across the strip and one
register. Its budget of 6.93 ns (7.142 ns less the setup uncertainty) is
shared as follows, with figures for the slow corner including the late
derate.

.. list-table::
   :header-rows: 1

   * - Part of the path outside the group
     - Estimate (ns)
   * - clock to output of the top's scan flop
     - 0.4
   * - route from the strip to the group's pin, about 0.9 mm at 0.4 ns/mm, and
       its driver
     - 0.6
   * - clock skew between the top's and the group's registers, at most
     - 0.8
   * - Total
     - 1.8

Inside the group, the pin register needs about 0.8 ns (input buffer, a short
route and setup). The longest path from a pin is ``rst_n``, which is timed
as recovery and removal because the top releases it from a synchronizer
clocked by ``core_clk``. Its buffer tree to about 2,200 flops across the
0.88 x 1.34 mm outline needs about 2.3 ns including recovery. A budget of
3.0 ns outside leaves 3.93 ns inside, so both sides keep a margin of more
than 1.2 ns. The outputs are shared the same way, since the pin register's
clock to output and the route to the pin inside are shorter than the route
across the strip and the setup outside. The wire delay per millimetre is an
estimate that is to be confirmed at global routing.

.. list-table::
   :header-rows: 1

   * - Ports
     - Flow and ``func`` in / out (ns)
     - ``shift`` in / out (ns)
   * - ``rst_n``, ``sample_*``, ``phasor_*``, ``config_valid``,
       ``config_write``, ``config_address``, ``config_write_data``
     - 3.0 / –
     - 10 / –
   * - ``residual_*``, ``gather_*``, ``config_ready``, ``config_read_*``
     - – / 3.0
     - – / 10
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 3.0 / 3.0
     - 10 / 10

The minimum delays are 0 ns, so the group's own hold repair protects its pin
registers against any arrival after the mean clock edge. Hold across the
boundary is judged by the flat timing of both levels.

The Liberty views of the coil group are written from
``constraints/nbt_coil_group_views.sdc``, which leaves out the driving cell.
Otherwise the driver of the clock port would be counted into every arc of
the view, and the top would see the group's hold times as better than they
are. The top's own views, handed to chip integration, are written the same
way from ``constraints/nbt_top_views.sdc``.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - Exception
     - Level and mode
     - Reason
   * - ``set_case_analysis 0`` on ``scan_en`` and ``test_mode``
     - both levels, ``func``
     - defines the functional mode
   * - ``set_case_analysis 1`` on ``scan_en`` and ``test_mode``
     - both levels, ``shift``
     - defines the shift mode
   * - ``set_max_delay`` of one core period with ``-ignore_clock_latency``
       from ``core_rst_n`` and ``axi_rst_n``
     - top, every mode
     - The raw resets are asserted at any time, so they have no clock. Their
       paths end at the synchronizers in functional mode, and at every flop
       through the bypass in test mode. The bound keeps the assertion within
       one core period (40 ns in shift) without depending on the clock tree.
   * - ``set_false_path -hold`` from ``core_rst_n`` and ``axi_rst_n``
     - top, every mode
     - Removal of an asynchronous assertion has no meaning. The release that
       the logic relies on is the synchronizer's own output, which is timed
       as recovery and removal on its clock.

The flow's own copy of the top's constraints adds three settings that no
sign-off mode reads.

.. list-table::
   :header-rows: 1

   * - Setting
     - Reason
   * - ``set_false_path -setup`` from ``test_mode``
     - ``test_mode`` changes only between the modes. Timed at the core
       period, its bypass paths into every reset pin made placement repair
       string the reset net across the strip for paths that exist only in
       the shift mode, at 40 ns. A case analysis would also hide them, but
       repair then leaves the net unbuffered.
   * - ``set_false_path -setup`` from ``scan_en``
     - ``scan_en`` changes only under the 40 ns shift clock, whose setup the
       shift mode checks. Its hold stays timed, so that hold repair reaches
       the shift paths.
   * - ``set_max_capacitance 0.24``
     - Sign-off reads up to 20% more wire capacitance at the slow corner than
       the flow's estimate, so the flow keeps every net 20% under the
       library's 300 fF limit.

No other false path, multicycle path or clock group is used. The reset of the
coil group (``rst_n``) is not an exception, because its release comes from
a register of the top.

Floorplan and scan targets
--------------------------

``checks/floorplan_targets.py`` holds a placed DEF and the flow's settings
(the level's ``config.mk``, then the generated platform's) to the targets
below. It exits with 1 on any miss and with 2 on an input that it cannot
read. A miss that is listed in ``signoff/pending`` under a key such as
``floorplan_targets/nbt_coil_group/chain/*`` is reported as open and does not
fail the check, while a row that covers no failing item does. ``checks/test_floorplan_targets.sh`` derives broken copies of a placed
DEF and its settings and expects each to fail on the item that was broken.

.. list-table::
   :header-rows: 1

   * - Item
     - Coil group
     - Top
   * - Utilization (cells, taps and macros over the core)
     - 50 to 56%, cell area of a placed design counted with 5% growth (2.2 to 2.5% measured to the routed group)
     - not a target
   * - Keep-out around each macro
     - halo, placement blockage or cut rows, at least 10 um and at least the
       flow's halo setting, with no cell inside
     - same
   * - Signal pin edges
     - all south
     - ``s_axis_*`` west, ``m_axis_*`` east, all others south, ``core_clk``
       within 5% of the die width from the southwest corner
   * - Macro orientation
     - history R0, real state MX, imaginary state R0, stacked in this order
       from north to south
     - coil groups R0, SRAMs MX
   * - Scan
     - 2 chains
     - 13 chains
   * - Chain length
     - at most 1,260 flops
     - at most 1,260 flops
   * - Chain ends
     - ``scan_in[k]`` to ``scan_out[k]``, every scan flop on one chain, no
       flop without scan, no chain ending on a synchronizer's first stage
     - same
   * - Routing layers
     - signals from ``MIN_ROUTING_LAYER`` up to Metal5, supply pins on
       TopMetal1
     - signals up to Metal5, supply pins on TopMetal2

The utilization band follows from the outline. The routed coil group is
planned at 53%, of which 15% of the cell area is still to come from the clock
tree and repair when the design is placed, so a placed design is counted with
that growth. Three points either way move the core area by about 6%, which is
about 80 um of the outline's height. A miss beyond that means that the
outline must be resized.

The specification asks for chains of about 1,200 flops. The check reads this
as at most 5% more, so the two chains of a coil group can hold up to 2,520
flops. A larger group needs a third chain, with its own scan ports.
