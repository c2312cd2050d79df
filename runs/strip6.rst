Strip-6: the top laid out again against its growth (strip-6)
============================================================

Strip-6 is the top laid out again from ECO 1's patched copy of the RTL, on the coil group of
outline-3 (:doc:`coil_group_fanout`), with the outline, pins and floorplan of strip-5. It was
built with ``make final LEVEL=nbt_top LAYOUT=strip-6`` in
``build/nbt_top-strip-6`` (``flow/nbt_top/strip-6.mk`` and the hooks in
``flow/nbt_top/strip-6/``). The changes are those that the record of the top's growth
(:doc:`top_growth`) points to. The routed top holds 33,323 cells and 1,443 hold buffers, against
36,173 and 3,814 on ECO 1, and sign-off puts its power at 96.50 mW against 99.58 mW. Its whole sign-off run with
``--record`` gives +0.503 ns of setup and +0.140 ns of hold, meets all five goals and passes
every check but the mutant bar, which stays open as on ECO 1, so strip-6 replaces ECO 1 as the
top that is handed off. A first whole run had failed one antenna net into a coil group; the
fix (section Antenna into the coil groups) came before the second.

What changed
------------

Each change below answers a cause that the growth record found, and the trials (see Trials)
give what it gained.

* ``scan_en`` tree. On ECO 1 the net reached its 5,213 pins through 1,158 repeaters in 37
  levels, 996 of them ``rebuffer`` cells strung as chains by timing-driven global placement.
  ``scan_enable_tree.tcl`` runs before the resizing step. It removes the 935 buffers and
  inverters that global placement left below the port buffer and builds a tree clustered by
  place, eight loads a buffer, with every buffer at the middle of its loads: 652 ``buf_4``, 82
  ``buf_8`` and 13 ``buf_16`` in 4 levels. Trial b (the same flow without the tree) ended with
  401 cells more, but 202 hold buffers fewer. With every buffer at the middle of its loads
  (trial d) the top had 273 cells and 226 hold buffers fewer than with the tree of trial t4,
  whose upper buffers stood near the root.
* Ties. The floorplan gives each constant input its own tie (1,913), and the resizing step
  left 1,094 on ECO 1. ``tie_sharing.tcl`` lets loads of one constant within a 60 um box share
  one tie, up to eight a cell, and keeps the shared nets from repair, which in trial t1 split
  them again to 1,141 ties. 440 ties are left. Without it (trial c) the top had 761 cells and
  59 hold buffers more.
* Scan order. Of ECO 1's 1,786 buffered scan hops only 57 had both flops on one clock leaf, so
  the hold check lost the derates of both unshared branches. ``scan_order.tcl`` reorders each
  chain after the tree so that the flops of one leaf follow each other, visiting the tree depth
  first. The top's five chains (5,209 flops on 725 leaf nets) now have 720 hops between leaves,
  143 of them between leaves of different parents, and 109 buffered hops. Against the order by
  first appearance on the chain (trial f), depth first saves 458 hold buffers and 382 cells.
* RAM clocks. The RAMs' own hold time (0.358 ns at the fast corner) gave ECO 1 448 hold
  buffers on their inputs. ``ram_clock.tcl`` moves each of the 7 RAM clock pins up the tree to
  the highest buffer at most 0.5 ns ahead, which left them 0.396 to 0.467 ns ahead at the slow
  corner. The RAM class fell to 200 buffers, and the flow's worst RAM read setup rose from
  +0.614 to +0.962 ns. An advance of 0.8 ns (trial t3) moved buffers from the RAM inputs to the
  registers and saved only 20 in all, so 0.5 ns stays.
* ``scan_en`` at the root. ``scan_enable_delay.tcl`` puts delay cells at the root while the
  tree's hold at the scan enable pins is under the margin. The worst was +0.576 ns, so none was
  added.

The balance of ``axi_clk`` works as on strip-5 and chained 8 buffers at its port, which left
the two mean register arrivals 0.033 ns apart. The coil groups are those of outline-3, whose
clock tree has 437 cells against 931 on outline-2.

Before and after
----------------

``make top-cells`` and ``make top-cells-stages`` were run on strip-6 against its own synthesis
netlist, and on ECO 1 against strip-5's (the growth record's figures).

.. csv-table::
   :header: "Class", "ECO 1", "Strip-6"

   "Synthesis cells, kept", "20,758, 19,510", "20,712, 19,451"
   "Ties", "1,094", "440"
   "Timing repair (``rebuffer``)", "6,510", "6,085"
   "Design repair", "3,225", "3,199"
   "Hold buffers", "3,814", "1,443"
   "Clock tree", "1,021", "979"
   "Reset tree, ``scan_en`` tree", "595, 0", "595, 747"
   "Port buffers, scan port buffers", "349, 10", "353, 10"
   "Antenna diodes, ECO cells", "41, 4", "21, 0"
   "Cells after routing", "36,173", "33,323"
   "Placed cell area (um2)", "652,779", "636,276"

By stage, strip-6 holds 22,623 cells at the floorplan, 28,935 after global placement, 30,150
placed, 32,674 after the tree and 33,302 after global route (strip-5: 22,669, 29,108, 31,091,
35,033 and 36,132). The tree stage inserted 987 hold buffers (strip-5: 2,921) and global route
456 (893). Unlike strip-5, the setup repair after the tree also inserted buffers: it found 19 endpoints
under its margin, the worst ``scan_out[11]`` at -0.813 ns on the flow's estimate, and inserted
576 buffers. These are counted as timing repair, which is why that class fell by only 425.

Hold buffers by class come from ``make top-hold`` on the whole run's extraction, with
outline-3's Liberty in place of outline-2's (``hold_libs`` set on the make line). ECO 1's
figures are the growth record's. Skew, need and slack are medians in ns at the fast corner, and
the last column is the least sign-off hold slack of the class.

.. csv-table::
   :header: "Class", "Mode", "ECO 1", "Strip-6", "Ends", "Skew", "Need", "Sign-off min"

   "``axi_clk`` to ``core_clk``", "func", "399", "436", "180", "0.176", "0.137", "0.272"
   "Register to register D", "func", "198", "338", "248", "0.109", "0.019", "0.173"
   "Port to register", "func", "134", "255", "140", "0.022", "0.134", "0.181"
   "Into RAM pins", "both", "448", "200", "126", "-0.108", "0.275", "0.154"
   "Scan hop into scan input", "shift", "2,532", "113", "109", "0.094", "-0.006", "0.187"
   "Register to port", "both", "46", "54", "51", "0.102", "0.086", "0.221"
   "Coil group pins to register", "func", "44", "30", "29", "-0.169", "-0.097", "0.293"
   "``core_clk`` to ``axi_clk``", "func", "8", "16", "14", "0.066", "0.039", "0.218"
   "Coil group pins to port", "both", "0", "1", "1", "-0.135", "0.040", "0.401"
   "``scan_en`` port to scan enable", "flow only", "5", "0", "0", "\-", "\-", "\-"

The 113 scan hop buffers sit on 109 hops, 79 of them with both flops on one leaf.

.. csv-table::
   :header: "Figure", "ECO 1", "Strip-6", "Outline-2", "Outline-3"

   "Setup slack, sign-off, slow", "+0.588 ns", "+0.503 ns", "+0.299 ns", "+0.618 ns"
   "Hold slack, sign-off, fast", "+0.155 ns", "+0.140 ns", "+0.132 ns", "+0.136 ns"
   "Insertion, slow / fast (flat)", "2.135 / 1.038 ns", "2.228 / 1.027 ns", "\-", "\-"
   "Skew, slow / fast (flat)", "0.238 / 0.172 ns", "0.253 / 0.134 ns", "\-", "\-"
   "Global-route overflow", "2 edges", "7 edges", "0", "0"
   "Layer RC, placement estimate", "+0.77%, 64 over 0.2 ns (strip-5)", "+0.98%, 21 over 0.2 ns", "-1.98%, 77 over", "-0.87%, 0 over"
   "Power", "99.584 mW", "96.500 mW", "17.542 mW", "16.725 mW"
   "Static IR drop", "0.097%", "0.089%", "0.103%", "0.075%"
   "Cells, hold buffers", "36,173, 3,814", "33,323, 1,443", "27,769, 778", "27,378, 870"

The coil group figures come from the whole runs of outline-2 (release 1.3) and outline-3
(SIGNOFF PASS, 30 passed). Insertion and skew are those of the own flat timing check of each
top with its coil group. ECO 1's overflow is strip-5's. The worst paths of the whole runs:

.. csv-table::
   :header: "Path", "ECO 1", "Strip-6"

   "Setup, slow", "``u_phase_ram.u_macro`` to ``u_phase_ram.port_b_read.b_capture[31]``, +0.588 ns", "``u_register_block.u_request_handshake.core_request_address[2]`` to ``u_loop_memory.frequency_data[2]``, +0.503 ns"
   "Hold, fast", "``u_loop_filter.first_phase[28]`` to ``u_loop_filter.write_phase[28]``, +0.155 ns", "``u_loop_memory.frequency_data[24]`` to ``u_frequency_ram.u_macro`` (``B_DIN[24]``), +0.140 ns"

The RAM read paths no longer set the worst setup. The new worst path carries a hold cell
(``hold18365``, ``dlygate4sd3``, 0.714 ns) in front of its capture flop. The worst hold is now a
RAM input whose clock pin, moved up the tree, arrives 0.10 ns ahead of the launching register's
gated clock at the fast corner.

Power by group comes from ``make top-power`` on both whole runs, with the workload and corner
of the growth record. The top counts each coil group at the 16.725 mW of its own run.

.. csv-table::
   :header: "Group", "ECO 1 (mW)", "Strip-6 (mW)", "Outline-2 (mW)", "Outline-3 (mW)"

   "Clock network", "7.577", "7.719", "3.554", "2.829"
   "Registers", "16.141", "16.181", "8.057", "7.999"
   "Combinational logic", "3.216", "3.219", "4.596", "4.562"
   "Memories", "2.483", "2.482", "1.335", "1.335"
   "Coil groups", "70.166", "66.900", "\-", "\-"
   "Total", "99.584", "96.500", "17.542", "16.725"

The four coil groups take 3.27 mW less, since each clock tree lost 494 cells, and the top's
own power rose by 0.18 mW, 0.14 mW of it in the clock network. The 1,443 hold buffers take
0.053 mW and the 440 ties none. ``flow/power_groups.py`` does not know the ``scan_en`` tree
class and counts its 747 cells with synthesis logic.

Sign-off
--------

The first whole run, at commit ``a064b64``, took 24 minutes and failed two checks::

   FAIL  antenna      0 of 1 items passed, 142 s
           fail nets: 1 nets break an antenna rule: net15783 on Metal4 at u_coil_group_2/sample_valid (ratio 277.50, at most 200.00)
   FAIL  mutants      1 of 2 items passed, 1246 s
   SIGNOFF FAIL nbt_top_strip6 (not signed off): 30 passed; failed: mutants, antenna; not applicable: frozen, record

The mutant row of ``signoff/pending`` was written a minute after that run started, so it read
FAIL and not OPEN. After the antenna fix the second whole run, at commit ``b0bf09d``, read::

   PASS  antenna      1 of 1 items passed
   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
   PASS  goals        5 of 5 items passed
   SIGNOFF OPEN nbt_top_strip6 (not signed off): 31 passed; open: mutants; not applicable: frozen, record

Every other check passed, among them timing, DRC (main rules), LVS, IR drop, ``levels`` on
outline-3's whole run and the fault (``broadcast_delay_26``). The mutant draw is ECO 1's, with
the same survivors (16, 19, 27, 28, 30), and stays a plain pending row: its third and last
attempt was made in release 1.3. The slacks, power and IR drop of the two runs agree to the
last digit but power (96.500 and 96.501 mW).

Antenna into the coil groups
----------------------------

The coil group's abstract gives each input pin's gate area on Metal5, the layer on which the
group's own wiring reaches its input buffer, and the top's antenna repair then counted no gate
on the top's Metal4 of those nets. Sign-off counts the gate on every layer, and outline-3's
``sample_valid`` carries 5.74 um2 of Metal4 inside the group against 0.05 um2 on outline-2, so
the top's 2.6 mm ``sample_valid`` net into group 2 read a Metal4 ratio of 277.5 (limit 200).
``global_route.tcl`` of strip-6 adds each input pin's gate area on every layer before the
global route, which the database keeps for detailed routing. A check of the first routed
layout with these areas found 22 nets over the limit, this one among them. The repairs at
global and detailed route then inserted 21 diodes, and nothing else in the layout changed:
cells, slacks and the own checks gave the same figures.

Trials
------

The trials ran the scripts of commit ``a064b64`` with variations in temporary copies. Those
down to d read outline-2's views, the last three outline-3's. Figures are the flow's own at
the stage named, setup at the slow corner.

.. csv-table::
   :header: "Trial", "Change", "Stage", "Cells", "Hold buffers", "Setup", "Overflow"

   "strip-5", "reference", "global route", "36,132", "3,814", "+0.566", "2"
   "t1", "ties shared without keeping their nets, ``scan_en`` tree with upper buffers near the root, chains ordered by first appearance of the leaf", "clock tree", "\-", "1,176", "\-", "\-"
   "t2", "t1, tie nets kept, RAM clocks 0.5 ns ahead", "global route", "33,478", "1,807", "+0.638", "8"
   "t3", "t2, RAM clocks 0.8 ns ahead", "final", "33,500", "1,787", "\-", "9"
   "t4", "t2, chains ordered depth first", "final", "33,272", "1,519", "+0.664", "15"
   "b", "t4 without the ``scan_en`` tree", "final", "33,673", "1,317", "+0.844", "4"
   "c", "t4 without tie sharing", "final", "34,033", "1,578", "+0.661", "12"
   "d", "t4, every tree buffer at the middle of its loads", "final", "32,999", "1,293", "+0.780", "9"
   "strip-6", "the committed scripts, outline-3's views", "final", "33,323", "1,443", "+0.755", "7"
   "f", "strip-6, chains ordered by first appearance of the leaf", "final", "33,705", "1,901", "+0.725", "6"
   "e", "strip-6, ``buf_1`` and ``inv_1`` barred from placement repair", "final", "33,408", "1,594", "+0.727", "4"
   "g", "strip-6, ``axi_clk`` balanced to the registers on either side of its transfers into ``core_clk``", "final", "33,323", "1,443", "+0.755", "7"

Trial e was not taken because it adds 85 cells and 151 hold buffers. Why the ``scan_en`` tree
costs hold buffers (b against t4) was not traced.

Layout
------

.. image:: nbt_top_strip6_route.png
   :alt: Routed top, run strip-6

.. image:: nbt_top_strip6_place.png
   :alt: Placed top, run strip-6

.. image:: nbt_coil_group_outline3_route.png
   :alt: Routed coil group, run outline-3

What failed or was not done
---------------------------

Global route leaves 7 edges over capacity against strip-5's 2, all horizontal, each one track
over. Four lie at x = 1,908 to 1,922 um and two at x = 2,534 um, next to strip-5's two columns
at 1,951 and 2,534 um, and one at 2,405 um, between y = 302 and 482 um. Their nets include
``u_phasor_generator.phasor_demod_re`` and ``_im`` bits and one net of the ``scan_en`` tree.
The router left no violation.

The layout aimed at about 30,000 cells and 1,000 hold buffers and reached neither, while the
configuration's goals of at most 34,000 placed cells and 99.5 mW are met. What holds the rest:

* The five buses between the strip and the coil groups carry 4,209 repeaters (ECO 1: 4,232).
  Their cause, the slew margin on buses up to 4.6 mm, was left as it was.
* ``axi_clk`` to ``core_clk`` is now the largest hold class (436). The growth record's fix,
  balancing ``axi_clk`` to the mean arrival of the 267 core registers that capture from the
  701 AXI registers that launch into them rather than to all strip registers, was tried (trial
  g): the two means lay within a buffer of the all-register means, the balance chained the
  same 8 buffers, and the layout came out the same. The class comes from the two trees' own
  on-chip variation, since the clocks enter on separate ports and share no path, and stays.
* Register to register hold under OCV rose from 198 to 338 buffers, port to register from 134
  to 255. The port budgets still set minimum delays of 0 ns from the mean clock arrival.
* Repair split 232 nets of the ``scan_en`` tree, nets of 7 and 8 loads, with ``fanout``
  buffers (171 in the reset tree), so the tree has 988 repeaters in 12 levels and not 747 in 4.
  The rule that counts these nets as over the limit was not traced.
* The setup repair after the tree added 576 buffers.

The layer RC check fails on strip-6 as on strip-5. The placement estimate reads total net
capacitance +0.98% (bound 5%), but 21 of the 200 worst setup endpoints are more than 0.2 ns
off: 13 pessimistic (``m_axis_tdata``, phasor rotation and loop filter registers, up to
-0.270 ns) and 8 optimistic, up to +0.772 ns at ``u_coil_group_3/sample_data[8]``. The global
route estimate reads +0.02% with 5 over. The stage margins pass. Flat timing, the timing model,
scan shift (13 chains) and the four-state reset check pass.

Strip-6 is not signed off: its mutant bar is open, as on ECO 1. The release run (``signoff run
signoff/nbt_top_strip6.toml --release -j 8 --out build/release/nbt_top_strip6``) ends
``SIGNOFF FAIL nbt_top_strip6 (not signed off): 32 passed; failed: mutants; not applicable:
frozen``, since the release bars allow no open item. The kit's extra DRC rules passed on strip-6's GDS
(``make extra-drc EXTRA_DRC_TOP=nbt_top_strip6``, 2,438 s), with outline-3's whole-run
report for the coil groups.
