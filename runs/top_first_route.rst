Routes of the top (route-2 to route-13)
=======================================

Every run starts from the placement of place-7 with its settings changed as below, and reads
the views of the routed coil group (route-1). Detailed routing ended with 0 violations in
every run, in about ten seconds. Global routing always reported more than 10,000 gcell edges
over their adjusted capacity, mostly on Metal3 in the middle third of the strip, and all of
them with free tracks. Lowering the placement density to 0.58 (grt-1) took the count from
13,917 to 11,017 but setup at global route from +0.46 to -0.52 ns, so the density stays at
0.65.

Route-2 was the first to reach GDS. The merge needed the coil group's GDS, which the platform's
list could not take until it read ``ADDITIONAL_GDS`` as the stock platform does. The flow's
own extraction showed recovery failing by 0.23 ns into the loop memory, because the strip
reset tree placed every buffer at the middle of its loads, so a branch ran 1 mm out and back.
From route-3 on, the buffers of the upper levels stand at the member nearest the synchronizer
and use ``sg13g2_buf_8`` and ``sg13g2_buf_16``, and recovery keeps 3.35 ns.

Sign-off then missed setup by 0.60 ns (route-3) on the phasor broadcast into group 3::

   u_phasor_generator.phasor_demod_im[1]$_DFF_PP0_/Q (sg13g2_sdfrbp_1)  0.71   3.15
   rebuffer3730/Y (sg13g2_inv_1)        218 fF   1.38 ns slew          1.31   4.46
   rebuffer10634/Y (sg13g2_inv_1)       190 fF   1.17 ns slew          1.69   6.14
   u_coil_group_3/phasor_demod_im[1]                                          8.84
   -0.5955   slack (VIOLATED)

Two causes show in it. The broadcast registers stood at the west end (the phasor words at a
median x of 520 um, the sample beat at 145 um), 3 mm from group 3. And repair drives such wires
with size 1 cells at slews that meet the 2.5 ns limit in the flow's estimate, while sign-off
reads up to 20% more wire capacitance at the slow corner and the same path 0.6 ns slower. The
runs that followed changed one cause at a time.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Sign-off result
   * - route-4
     - ``axi_clk`` brought level with ``core_clk`` by 7 buffers at its port (0.87 ns apart
       before), slews repaired to 30% of the limit, setup margin 0.3 ns
     - -0.238 ns on ``sample_data`` into group 3, hold cells 2,584 to 1,441
   * - route-5
     - slews to 20%, setup margin 0.6 ns
     - setup +0.239 ns, but ``test_mode`` nets at 3.25 ns of slew and the port buffer of
       ``s_axis_tvalid`` removed by setup repair; placed at -0.371 ns, over the target
   * - route-6
     - slews to 30%, case analysis on ``test_mode`` lifted for the resize step, port buffers
       fixed at their size
     - -0.514 ns on the register request into the core registers
   * - route-7
     - 180 broadcast registers fixed at the top of the strip, at x = 1,836 um
     - -0.062 ns, ``test_mode`` slew 2.8 ns and three nets over 300 fF
   * - route-8
     - flow limit of 250 fF on every net, ``test_mode`` tree built by a script of the run
     - placed at -0.486 ns on ``m_axis_tready``, not signed off
   * - route-9
     - ``test_mode`` out of setup by a false path in place of the case analysis, so repair
       buffers its net, and port buffers kept by skipping buffer removal
     - -0.049 ns, hold -0.007 ns into the frequency history RAM, one net at 300.7 fF
   * - route-10
     - flow limit of 240 fF, hold margin 0.15 ns (commit 643ab31)
     - -0.030 ns on 3 endpoints, hold +0.093 ns, electrical clean
   * - route-11
     - size 1 buffers and inverters barred from the top's repairs
     - -0.171 ns and nets up to 388 fF, so the change was dropped
   * - route-12
     - each group's residual registers fixed halfway between its pins and the east edge
     - -0.467 ns on the sweep into the loop memory, four nets over 300 fF, so the change was
       dropped

Route-10 is the layout the repository builds. Its remaining failures are the residual gather
from group 0 into the output buffer at the east end, again through size 1 repeaters::

   u_coil_group_0/residual_data[98] to u_stream_output.group_tags[0].halves[0].stored_data[98]
   -0.0305 ns; 3 of 11523 endpoints miss, by 0.05521 ns in all

.. list-table::
   :header-rows: 1

   * - Figure
     - route-3
     - route-10
   * - Placed setup WNS, slow
     - 0.411
     - 0.122
   * - Sign-off setup WNS / TNS, slow
     - -0.596 / -1.186
     - -0.030 / -0.055
   * - Sign-off hold WNS
     - 0.045
     - 0.093
   * - Sign-off electrical
     - pass
     - pass
   * - Hold cells
     - 2,584
     - 2,322
   * - Cells / area (um2)
     - 30,042 / 607,976
     - 34,351 / 637,609

The flat timing check on route-10 and the routed coil group reads setup -0.018 ns at the slow
corner, hold +0.025 ns at the fast corner, a core clock insertion delay of 2.587 ns and a
register skew of 0.378 ns across the groups and the top, within the 5.1 ns and 0.8 ns of the
specification. That check took the coil group's parasitics from the flow's extraction scaled
by 1.12, not from a sign-off run on the same files. Sign-off was run with ``--only
slack,electrical`` on every route from route-3 on, and whole on route-10.

The whole run on route-10 passed design, size, grid, placement, bench, crossings, antenna,
equiv, parasitics, electrical, corners, coverage, clocks, exceptions, constrained, sdc, power,
macros, routing, ir, rtl, gatesim and mutants. It failed slack as above and structure on ten
unread AXI4-Lite inputs (address bits 1 and 0 and the protection bits), which the top's
configuration does not yet list with their reason. LVS stopped at the coil group, because the
run's folder held no sign-off of the group's GDS::

   error inside/nbt_coil_group: nothing shows that this macro is clean: give its SPICE as
   netlist, or give its gds and sign that off first

In a build from a clean checkout the group is signed off first, which this run did not repeat.
The run was stopped after two hours in DRC, with two of its decks still running, so DRC,
levels and the checks after them gave no verdict. The back-end deck, which had ended, marked
4,096 ``metal1_pin_Offgrid`` shapes (the report's limit), all at y = 1,884.72 um inside the
history RAM of each coil group. The top's own single-port RAM of the same kind is not marked,
so the deck reads the RAMs inside the groups' GDS where it leaves the top's as black boxes.

Route-13 on the coil group at 53%
---------------------------------

Route-13 is route-10's flow on the views of outline-1 (the coil group at 0.96 x 1.42 mm), so
the groups stand 85 um higher and the strip has 0.53 mm of rows in place of 0.45 mm. Nothing
else changed. Global routing reported 3,216 gcell edges over their adjusted capacity (19,807
in route-10), most of them on the horizontal layers around the loop RAMs at the middle of the
south edge, all with free tracks, and detailed routing ended with no violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-10
     - route-13
   * - Sign-off setup WNS / TNS, slow (ns)
     - -0.030 / -0.055
     - +0.394 / 0.000
   * - Worst setup path
     - ``u_coil_group_0/residual_data[98]`` to ``u_stream_output``
     - ``u_coil_group_0/config_read_valid`` to ``u_core_registers.response_data[4]``
   * - Sign-off hold WNS (ns)
     - +0.093
     - +0.078 (fast, ``u_frequency_history`` address)
   * - Overflow at global route (gcell edges)
     - 19,807
     - 3,216
   * - Cells / area (um2)
     - 34,351 / 637,609
     - 34,477 / 635,396

The residual of group 0 into the output buffer, which limited route-10, is no longer among
the ten worst paths of the flat timing check (all above +0.38 ns). Why the route came out
better was not traced further. The whole sign-off run (``signoff run
signoff/nbt_top.toml -j 8 --record``, 12 minutes, after the coil group's own whole run had
passed in the same build folder) ended::

   PASS  lvs          12 of 12 items passed, 505 s
           note: black boxes, not checked inside: nbt_coil_group (passed in .../signoff/nbt_coil_group/report.json)
   PASS  drc          3 of 3 items passed, 597 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS nbt_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The top's configuration now leaves the kit's extra rules out, as the command does at a
release of over 10,000 cells, and gives every tool three times the default time-out. In
route-10 the extra rules had run on one core for two hours without ending. One of their
decks had marked 4,096 off-grid ``metal1_pin`` shapes inside the groups' history RAMs. The
cause lies in the kit's layout of ``RM_IHPSG13_1P_256x64_c2_bm_bist``, whose GDS alone holds
256 Metal1 pin polygons off the 5 nm grid (the first at x = 349.911 um, y = 33.6 um in the
cell), read with KLayout. The coil group's own run and the top's own RAM leave that macro as
a black box, so only the copies inside the groups' GDS were read. The extra rules were not
run on route-13.

IR drop at the top reads 0.064% on VSS and 0.032% on VDD with ideal supplies at the
TopMetal2 pins, and the coil group's own run 0.037%, well within 1.5% per level.

Where route-13's cells go and the slack of each of its interfaces are given in
:doc:`top_cells` and :doc:`top_interfaces`.
