First placement of the top (place-4, place-5)
=============================================

The coil group of commit bb60b94 (2,516 flops, 25,995 placed cells) met setup at the slow
corner after placement (place-4), and its placed netlist was proved equal to the RTL. Its
abstract and timing views, written from that placement, stand for the four groups in the top's
first floorplan (place-5), so the top's figures are estimates until the group is routed.

The first synthesis of the top gave 27,578 cells of its own, against the plan's 17,500, and
the block 119,270 cells with the four coil groups (22,923 each), against the plan's 74,000.
In the coil group most of the difference is its ten multipliers, which the coil group
document measures at about 119,000 um2. No function was added or cut to reach a size. The top places 35,627 cells of its own, 630,183 um2, in the strip below
the groups. With the
four RAMs (381,981 um2) that fills 57% of the strip's 1.79 mm2 of rows, and 63% with 15% for
the clock tree and repair, against the 51% of the plan. Both supply nets are in one piece::

   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

Setup fails on 2,915 endpoints at the slow corner, 2,896 of them recovery checks of the
synchronized resets into the strip's flops. Placement repair strings the reset net across the
3.98 mm strip as a chain of buffers, as it does in the coil group::

   u_phase_ram.port_b_read.b_capture[23]$_DFF_PP0_/RESET_B (sg13g2_sdfrbp_1)  6.65  7.68  -1.03 (VIOLATED)

The worst path starts at ``test_mode``, which the flow's constraints leave free, and runs
through the reset bypass into a coil group's ``rst_n``, where the group's view asks for 3.49 ns
of setup, the depth of the group's own reset tree::

   0.27    4.88 ^ _26000_/X (sg13g2_mux2_2)
   ...
   0.03    6.48 ^ u_coil_group_3/rst_n (nbt_coil_group)
  -3.49    3.44   library setup time
  -3.04   slack (VIOLATED)

In the sign-off modes ``test_mode`` is held constant, so this path is timed only in the flow,
but the group's 3.49 ns leaves the top 3.44 ns from its synchronizer to the four groups. The
remaining failures are the fan-out of ``m_axis_tready`` to the output stage's enables
(-0.07 ns). A buffered reset tree in each level, built with the clock tree, is the next change.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-4 (coil group)
     - place-5 (top)
   * - Setup WNS / TNS, slow
     - 0.457 / 0.000
     - -3.038 / -1399.179
   * - Failing setup endpoints
     - 0
     - 2,915
   * - Hold, worse corner
     - -0.656
     - -0.590
   * - Scan chains
     - 1,258 and 1,258
     - 809 (AXI), 1,096 to 1,097 (four core)
   * - Equivalence with the RTL
     - proved
     - proved (coil groups and RAMs compared at their pins)

The floorplan and scan target check passes on the top (38 of 38 items) when it is given the
coil group's LEF with ``--lef``. Without it the check stops at
``Unreadable no LEF for nbt_coil_group``, as the top's settings name that LEF through a make
variable. Routing, the clock tree and sign-off were not run at either level.
