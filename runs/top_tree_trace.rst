Top clock tree traced: flat skew and insertion of ECO 2, extra buffers of strip-7
=================================================================================

The flat check gives the core clock 0.253 ns of skew and 2.228 ns of insertion on strip-6, and
0.450 ns and 2.585 ns on ECO 2, at the slow corner. ECO 2 changed only metal, so its tree is
strip-7's, and strip-7 timed flat gives the same earliest and latest arrivals to 1 ps. Strip-7's
tree also holds 1,054 clock buffers against strip-6's 979. Both were traced on the routed
layouts as built. Sign-off and the flow were not run again.

Every arrival here is the late rise arrival at the slow corner, read flat as
``checks/flat_design.tcl`` reads it: the slow libraries, both levels' connected netlists, each
level's sign-off extraction and ``constraints/nbt_top_func.sdc``. The tree was walked from the
``core_clk`` and ``axi_clk`` ports through buffers, inverters and clock gates in each final DEF,
read with the platform LEFs and the coil group's abstract of outline-3 (strip-6) or outline-4.
Routed wire lengths were summed from the DEF's routes. The runs were::

   openroad -threads 4   read_lef (platform, SRAM, coil group) / read_def 6_final.def, tree walk
   sta -threads 4        flat reading as checks/flat_design.tcl, then arrival_max_rise and
                         arrival_max_fall at every tree cell output and register clock pin
   sta -threads 4        the same reading of ECO 2, replace_cell on three tree drivers, figures
                         after each trial, sizes restored

Earliest and latest sinks
-------------------------

.. csv-table:: Flat core clock arrivals at the registers, slow corner (ns)
   :header: "Sinks", "Strip-6", "ECO 2"

   "Earliest register", "1.975, ``u_stream_input`` at the west end", "2.136, ``u_stream_input`` at the west end"
   "Earliest 100", "1.975 to 2.009, ``u_stream_input`` and gated ``u_phasor_generator``, x < 670 um", "2.136 to 2.151, the same modules, x < 580 um"
   "Coil group registers", "1.997 to 2.155", "2.141 to 2.247"
   "Coil group pins reached (top driver output)", "0.935 to 0.981", "0.924 to 0.958"
   "Coil group's own insertion from its pin", "1.048 to 1.174 (outline-3)", "1.217 to 1.292 (outline-4)"
   "Latest 100", "2.212 to 2.228, ungated registers by the RAMs at x = 1,690 to 3,130 um", "2.570 to 2.585, ungated registers by the RAMs at x = 1,630 to 1,975 um"
   "Latest register", "2.228, ``u_core_registers``", "2.585, ``u_phasor_generator``"
   "Top registers, mean", "2.107", "2.269"
   "Skew", "0.253", "0.450"

In both layouts the late end is the ungated logic between the top's RAMs in the middle of the
strip (``u_frame_sequencer``, ``u_register_block``, ``u_core_registers``, the RAMs' read data
registers and the ungated part of ``u_phasor_generator``). The gated branches are not late on
either layout (ECO 2: ``u_phasor_generator`` 2.144 to 2.251, ``u_stream_output`` 2.223 to
2.285, the loop modules up to 2.338 ns). The axi clock balance added 8 buffers on both
layouts and does not touch ``core_clk``.

Skew: RAM clock pins on weak drivers
------------------------------------

All 282 registers of ECO 2 later than 2.45 ns hang below two nets to which
``flow/nbt_top/strip-7/ram_clock.tcl`` moved RAM clock pins. The hook, the same as
strip-6's, picks the highest net within 0.5 ns of the pin and does not look at that net's
driver. On strip-7 two of those
drivers are ``buf_2`` cells, and each now also drives 360 to 400 um of wire to a RAM clock
pin. On strip-6 the pins went to a ``buf_16`` and a ``buf_8``.

.. csv-table:: Nets that received a RAM clock pin (stage is the driver's output arrival less its parent's)
   :header: "Layout", "Driver", "Cell", "Wire (um)", "Stage (ns)", "Registers below", "Latest below (ns)", "RAM pins"

   "strip-6", "``clkbuf_9_3_0``", "buf_16", "1,304", "0.186", "625", "2.228", "frequency and phase RAM, A and B"
   "strip-6", "``clkbuf_10_1_0``", "buf_8", "1,073", "0.203", "281", "2.216", "integrator A and B, history A"
   "ECO 2", "``clkbuf_10_2_0``", "buf_2", "399", "0.328", "219", "2.585", "frequency RAM A"
   "ECO 2", "``clkbuf_11_3_0``", "buf_16", "691", "0.245", "219", "2.585", "frequency RAM B"
   "ECO 2", "``clkbuf_11_9_0``", "buf_2", "363", "0.283", "63", "2.521", "integrator RAM A"
   "ECO 2", "``clkbuf_12_21_0``", "buf_8", "648", "0.248", "63", "2.521", "integrator RAM B"
   "ECO 2", "``clkbuf_11_8_0``", "buf_2", "192", "0.192", "166", "2.389", "history RAM A"
   "ECO 2", "``clkbuf_10_5_0``", "buf_8", "299", "0.201", "88", "2.386", "phase RAM A and B"

The registers below ``clkbuf_10_2_0`` and ``clkbuf_11_9_0`` arrive at 2.480 to 2.585 ns. The
other 4,118 top registers of ECO 2 end at 2.389 ns. The tree builder's own figure before the
hook was 323 ps for strip-7 and 342 ps for strip-6 (registers apart by the timer, derates
included), so the tree as built was not the worse of the two. Sizing the weak drivers up in
the flat session of ECO 2, with the extracted wires unchanged, gives:

.. csv-table:: Trial on ECO 2 in the flat session (ns)
   :header: "Drivers", "Registers", "Skew", "Mean", "RAM pins", "Setup WNS", "Hold WNS"

   "as built", "2.136 to 2.585", "0.450", "2.211", "1.751 to 2.201", "+0.595", "+0.351"
   "``clkbuf_10_2_0`` and ``clkbuf_11_9_0`` as buf_16", "2.136 to 2.393", "0.258", "2.206", "1.751 to 2.181", "+0.605", "+0.351"
   "the same and ``clkbuf_11_8_0`` as buf_16", "2.136 to 2.393", "0.258", "2.205", "1.692 to 2.181", "+0.605", "+0.351"
   "all three as buf_8", "2.136 to 2.389", "0.254", "2.206", "1.693 to 2.181", "+0.600", "+0.351"

The first row equals the flat check's figures of ECO 2. Two driver sizes account for the whole
rise of the skew, 0.197 ns. Neither the spare cells nor the new reset and ``scan_en`` tree
builders act on it, except that a different tree gave the hook different nets to choose from.

Insertion: the coil group of outline-4
--------------------------------------

Of the 0.357 ns by which the insertion rose, 0.192 ns is the late branch above. The other
0.165 ns moves the whole top. The tree reaches the four coil group pins at the same time on
both layouts (0.92 to 0.98 ns, through 6 or 7 cells from the port at the southwest corner to
the middle of the strip and back out). Outline-4's own insertion from its pin is 0.155 ns
(earliest register) and 0.118 ns (latest) longer than outline-3's, as its timing view also
says (maximum clock tree path 1.183 against 1.064 ns at the smallest input slew). The tree
builder then balanced the top's registers to the later group registers, and the top's mean
arrival rose by 0.162 ns. With the two drivers sized up, ECO 2 spans 2.136 to 2.393 ns, which
is strip-6's span (0.253 ns) shifted by 0.16 ns.

Strip-7's 75 extra clock buffers
--------------------------------

.. csv-table:: Clock tree cells of the routed layouts (clock gates not counted)
   :header: "Branch", "Strip-6", "Strip-7", "Added"

   "``core_clk`` leaves, gated", "426", "438", "12"
   "``core_clk`` leaves, ungated", "174", "196", "22"
   "``core_clk`` upper levels", "234", "236", "2"
   "``axi_clk`` leaves, gated", "82", "116", "34"
   "``axi_clk`` leaves, ungated", "20", "22", "2"
   "``axi_clk`` upper levels", "35", "38", "3"
   "``axi_clk`` balance buffers at the port", "8", "8", "0"
   "Total", "979", "1,054", "75"

ECO 2 has strip-7's count. Nearly all the added cells are leaves that drive fewer registers:

.. csv-table:: Leaves and the registers they drive
   :header: "Branch", "Registers", "Strip-6 leaves (registers a leaf)", "Strip-7 leaves (registers a leaf)"

   "``core_clk`` gated", "3,144", "426 (7.38)", "438 (7.18)"
   "``core_clk`` ungated", "1,256", "174 (7.22)", "196 (6.41)"
   "``axi_clk`` gated (``u_register_block``)", "652", "82 (7.95)", "116 (5.62)"
   "``axi_clk`` ungated", "157", "20 (7.85)", "22 (7.14)"

The leaves are spread over the whole strip. By 500 um bands of x, ``core_clk`` gained 2 to 12
cells in six of eight bands and lost 17 at x = 500 to 1,000 um. ``axi_clk`` gained 23 and 20
cells in the two bands of the AXI registers at x = 500 to 1,500 um. The inputs that could have caused this were checked:

* Sinks: the same 4,400 ``core_clk`` registers, 4 coil group pins and 7 RAM pins, and 809
  ``axi_clk`` registers. The 32 spare flops of strip-7 (and of ECO 2) have their clock tied
  low and are no sinks.
* Spread of the sinks: the mean distance from each register to its 7 nearest registers of the
  same module and branch is within 5 um on 14 of 19 module branches. The gated AXI registers
  read 22.1 um on both layouts.
* Room: the placed cell density around the gated AXI registers is 0.536 on strip-6 and 0.544
  on strip-7 (60 um windows of the placed DEF). Spares take 2,275 um2 of the AXI register
  area, and cells named for the reset and ``scan_en`` trees 1,860 um2 more than on strip-6.
* Settings: the tree builder was run with the same command on both layouts.

What changed is the partition above the leaves. On strip-7 the nets just above the leaves
serve fewer registers (gated AXI: 38.4 against 50.2 a net, 17 nets against 13) and mostly
drive 7 leaves each, so their registers are cut into leaves of 5 or 6. The cause of that
partition was not found. Placement density and sink spacing moved too little to explain it.
The tree builder was not run again on the placed databases, which only the place-and-route
tool reads, with the spares or the outline-4 view taken out.

For the next top layout
-----------------------

At 6.25 ns the output registers and the paths between the top and the coil group pins carry
the insertion of about 2.6 ns from the pin. The trials above point to these changes, of which
only the first was timed:

#. The RAM clock hook must not hang a RAM clock pin on a net driven by less than ``buf_8``.
   Either the driver of the chosen net is sized up to ``buf_16`` in the hook, or the pin gets
   a ``buf_8`` of its own on that net. The hook should then time the registers below the net
   again and take the move back when their latest arrival rises by more than 20 ps. On ECO 2
   this alone gives 0.258 ns of skew and 2.393 ns of insertion.
#. The insertion floor is the arrival at the coil group pins plus the group's own insertion,
   0.92 to 0.96 plus 1.22 to 1.29 ns with outline-4. The nets on the way to group 3 hold 5,029 um of
   wire against 3,855 um in a straight line from the port, and the branch to group 0 turns back
   west from x = 1,739 um to 514 um. A trunk built from the port to the pins first (group 3 farthest), with ``buf_16``
   or ``inv_16`` only and its nets on Metal4 and Metal5, is the way to bring the pins earlier.
   It was not tried.
#. The tree builder's settings (``-sink_clustering_size 8``, ``-max_skew 0.15``) are not the
   cause of either figure and can stay. The 75 extra leaves cost power, not skew. A leaf
   count near strip-6's needs the partition traced first.

Not done
--------

The tree builder was not run again, so the cause of strip-7's leaf partition stays open. The
fix of the RAM clock hook was tried only as a cell swap in the flat session on the extracted
wires. It was not built, routed, or signed off. The fast corner and power were not measured
again.
