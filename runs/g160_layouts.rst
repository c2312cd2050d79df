Grade g160: the coil group and top laid out at 160 MHz (g160)
=============================================================

Both levels of grade g160 were laid out from the grade's patched copy (ECO 2's function, ID
0x4E42_5402) on the outlines, pins and macro places of outline-4 and strip-7, with the plan of
the record of the grade's timing: synthesis and repair at 6.25 ns, read data registers fixed
beside their RAM pins and RAM clocks moved ahead of them. No RTL change was made for timing.
Layouts are ``make final LEVEL=nbt_coil_group LAYOUT=g160`` and ``make final LEVEL=nbt_top
LAYOUT=g160`` (``flow/nbt_coil_group/g160.mk``, ``flow/nbt_top/g160.mk`` and their folders).
Goals were committed before the first build of each level (``68b3a82`` and ``fe89a69``).

Coil group
----------

The first layout (commit ``e30d4a5``) met 6.25 ns at sign-off (``--only timing``: setup
+0.351 ns, hold +0.114 ns), but the RAM capture step had placed some of the 64 history read
data registers up to 195 um from their pins, because it took the first row that had a free
site rather than the nearest site over all rows. With the nearest site (commit ``ef177dc``)
every register stands within 32 um of its pin, and the RAM clocks reach their macros 0.30 to
0.47 ns before the capture registers.

::

   ram capture: 128 read data registers fixed beside their pins, the farthest 31.6 um away
   SIGNOFF PASS nbt_coil_group_g160: 30 passed; not applicable: frozen, levels, faults, record
   figures: ... power_mw=19.34 period_ns=6.25 setup_slack_ns=0.43924 hold_slack_ns=0.11731

The first whole run failed on the committed views alone, which did not exist yet. The second
(commit ``3a5f3de``) passed, with 28,953 placed cells against the goal of 29,500 and
19.34 mW against 19.8 mW.

Top
---

.. csv-table::
   :header: "Layout", "Change", "Overflow", "Setup, sign-off (ns)", "Cells"

   "1 (``ef177dc``)", "residual route of groups 0 and 1, read data registers, output registers", "32", "-0.243 (84 endpoints)", "35,696"
   "trial", "1 without the residual route", "10", "not run", "35,621"
   "2 (``93a39fa``)", "no residual route, output registers clocked 0.25 ns late, no size 1 repair cells", "27", "not run (flow -0.009)", "36,102"
   "3 (``17f22a9``)", "half the strip's TopMetal1 strap pairs", "5", "-0.014 (1 endpoint)", "36,222"
   "trial", "3 with a quarter of the pairs", "7", "+0.021", "35,652"
   "4 (``5748a39``)", "no size 1 cells in timing-driven placement either", "7", "+0.014, one net at 303 fF", "35,931"
   "5 (``31d5124``)", "stream output registers at the nearest row end", "8", "+0.197", "33,947"

Layout 1 carried the route for the residual beats of groups 0 and 1 that the record of strip-7
named, two buffers on each of their 258 nets, one in the lowest rows under the group's pins and
one east of the loop RAMs, so that each net runs along the band without rows and over the RAMs.
It did not serve. Global route ended with 32 edges over against 10 for the same layout without
it, at the west end of the band (x = 907 um, where group 0's nets enter it), along the band
beside the RAM gaps and round x = 1,400 um. The band's Metal3 is half reserved for the RAM pins
that escape upwards there, and the 258 nets met the RAM pin escapes and the read data
registers now fixed along the same rows. The leg over the RAMs also missed setup by 0.243 ns
through four size 2 inverters of the repair. The route was dropped (its script is in commit
``ef177dc``).

The edges left over all lay beside TopMetal1 strap pairs, where the via stacks from the rails
take three of the 25 horizontal tracks of a global-route cell on either side, as on strip-7.
With half the pairs (pitch 83.36 um, one pair still in each channel) the count fell from 27 to
5. A quarter of the pairs gave 7, so the rest is not the stacks. The remaining edges are over
by one track, at the east end of group 1's pins (x = 1,915 um), where the strip's buses meet,
and on layout 5 at the stream output registers (x = 3,830 um). Global route does not end clean
on the grade's top, and detailed routing ends with no marker. This stays open.

The timing of layout 1 showed three more causes. Timing-driven placement and the repairs used
size 1 buffers and inverters on millimetre nets (0.6 to 1.0 ns a stage), so the top's hooks bar
them at every stage that repairs (``flow/nbt_top/g160/repair_cells.tcl``), placement included.
The stream output registers were fixed beside the east pins, but the 50 registers whose pins
lie below the strip's rows had all gone to the lowest full row and spread up to 1.8 mm west, so
that their scan chain hops and fanout took 2,000 cells of repair and one chain net read 303 fF
at sign-off. Each register now goes to the row whose next free place at the east end is
nearest its pin (359 um at most), which took the cells from 35,931 to 33,947. The 130 output
registers all hang on ``m_axis_tready``, which arrives 3.6 ns after the mean clock, so their
clock is delayed by two buffer rounds on the 18 leaves that feed them, to 0.25 ns after the
mean register (``flow/nbt_top/g160/output_skew.tcl``). Sign-off holds port registers to 0.5 ns
of the mean, and their own paths to the pins had over 1 ns to spare.

Clock tree
----------

The trace of strip-7's tree (runs/top_tree_trace.rst) found that the RAM clock step put RAM
clock pins with 360 to 400 um of wire on two ``buf_2`` drivers, whose 282 registers then
became the latest of the block. The grade's step (``flow/ram_clock.tcl``) measures the
advance against the RAM's capture registers and sizes any driver under size 8 that takes a
RAM pin up to size 16. Flat timing of layout 5 (``make check-flat-g160``), slow corner:

.. csv-table::
   :header: "Figure (ns)", "ECO 2", "g160"

   "insertion delay, latest register", "2.585", "2.378"
   "latest register but the delayed stream output registers", "2.585", "2.213"
   "earliest register", "2.136", "1.909"
   "skew, all registers", "0.450", "0.469"
   "skew without the stream output registers", "0.450", "0.304"
   "RAM clock pins", "1.751 to 2.201", "1.444 to 1.750"

The insertion delay fell by 0.2 ns and the skew that the tree itself leaves fell from 0.450 to
0.304 ns. The 0.469 ns of all registers holds the 0.25 ns that the output registers are given
on purpose. Strip-7's 75 extra buffers are smaller leaves (gated AXI leaves of 5.6 registers
against 7.95 on strip-6), with the same sinks and the same tree command; why the builder
partitioned them so was not found. The grade's top has 1,022 clock tree cells.

Sign-off
--------

Whole runs with ``--record`` (own output folders), on the layouts of commit ``31d5124``::

   SIGNOFF PASS nbt_coil_group_g160: 30 passed; not applicable: frozen, levels, faults, record
   figures: bench_frame_cycles=64 bench_latency_cycles=63 ... power_mw=19.34 period_ns=6.25
            setup_slack_ns=0.43924 hold_slack_ns=0.11731

   OPEN  mutants      1 of 2 items passed, 1037 s
   SIGNOFF OPEN nbt_top_g160 (not signed off): 31 passed; open: mutants; not applicable: frozen, record
   figures: bench_frame_cycles=64 bench_latency_cycles=65 ... power_mw=111.77 period_ns=6.25
            setup_slack_ns=0.19695 hold_slack_ns=0.12836

The top's mutant draw on the grade's copy catches 25 of 30 (bar 26) with ECO 2's survivors,
a row of ``signoff/pending``. With ``signoff run --release`` (own output folders) the coil
group passed and the top failed on that bar alone::

   SIGNOFF PASS nbt_coil_group_g160: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF FAIL nbt_top_g160 (not signed off): 32 passed; failed: mutants; not applicable: frozen The worst setup paths at the slow corner:

.. csv-table::
   :header: "Level", "Slack (ns)", "From", "To"

   "coil group", "+0.439", "``engines[1].u_engine.right_im[2]``", "``engines[1].u_engine.ri_low[19]``, an 18 x 8 partial product"
   "coil group", "+0.455", "``u_state_im.u_macro/A_DOUT[24]``", "``u_state_im.a_capture[24]``, a RAM read"
   "top", "+0.197", "``m_axis_tready``", "``u_stream_output.m_axis_tdata[116]``, the output registers' next beat"
   "top", "+0.243", "``m_axis_tready``", "``u_stream_output.m_axis_tdata[0]``"

The project's own checks on the grade's top passed: flat timing (slow setup +0.285 ns, fast
hold +0.117 ns), the timing model within 9.3 ps of flat timing at 796 figures a corner, scan
shift through all 13 chains, four-state reset, interface timing by class at both corners,
layer RC (coil group: total capacitance -1.25%, top +1.55%, no endpoint of either over
0.2 ns), stage margins, and spare distances (276 and 370 um against reaches of 300 and
400 um). The kit's extra DRC rules passed on the coil group's GDS in 530 s (``make
extra-drc-group EXTRA_DRC_GROUP=nbt_coil_group_g160``) and on the top's in 1,974 s (``make
extra-drc EXTRA_DRC_TOP=nbt_top_g160`` with the grade's coil group report), 862 rules, no
marker.

.. image:: nbt_coil_group_g160_route.png
   :alt: Routed coil group of grade g160, run g160

.. image:: nbt_top_g160_route.png
   :alt: Routed top of grade g160, run g160
