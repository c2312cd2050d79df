What the top's growth is made of (ECO 1 on strip-5, outline-2)
===============================================================

Synthesis gives the top 20,758 standard cells and the routed top of ECO 1 holds 36,173, both
without macros and fill. The layouts read here are those of release 1.3, built from commit
``f8cfa80``: the strip-5 top with its stage databases, ECO 1 on its final database, and the
outline-2 coil group that both read as a hard block. No layout was changed and no flow stage
was rerun. Every figure below was read from those databases and from the release's sign-off
runs (``nbt_top_eco1`` and ``nbt_coil_group``), and it names the script that gave it.

The top grew by 74%. Against route-13, the layout of the record of the routed top's cells,
hold buffers nearly doubled while timing repair fell:

.. list-table::
   :header-rows: 1

   * - Class
     - route-13
     - ECO 1
   * - Cells after synthesis
     - 20,291
     - 20,758
   * - Cells after routing
     - 34,477
     - 36,173
   * - Timing repair
     - 7,237
     - 6,510
   * - Design repair
     - 3,199
     - 3,225
   * - Hold buffers
     - 2,017
     - 3,814
   * - Ties
     - 1,049
     - 1,094
   * - Clock tree
     - 1,006
     - 1,021
   * - Reset tree
     - 622
     - 595
   * - Port buffers, scan port buffers
     - 268, 10
     - 349, 10
   * - Antenna diodes
     - 188
     - 41

Two thirds of the hold buffers sit on scan hops, which exist only in shift mode, and the
``rebuffer`` cells that are counted as timing repair were added by global placement for slew,
load and fanout, not for setup.

Cells by stage
--------------

``make top-cells`` (``flow/report_cells.tcl``, with the ``eco`` class) was run on each stage
database of strip-5 and on ECO 1's final database. ECO 1's results hold no synthesis netlist,
so its cells are counted against strip-5's (``CELLS_SYNTH_NETLIST``). ``make top-cells-stages``
runs the same script over the stage databases, and ``make top-cells`` now also prints the
repeaters of each bus by the name that the adding step gave them. Global placement and resizing are shown as their two steps
because they add different classes.

.. list-table::
   :header-rows: 1

   * - Class
     - Floorplan
     - Global place
     - Resized (= placed)
     - Clock tree
     - Global route
     - Routed, final
     - ECO 1
   * - Synthesis cells kept
     - 20,756
     - 19,513
     - 19,513
     - 19,513
     - 19,513
     - 19,513
     - 19,510
   * - Ties
     - 1,913
     - 1,908
     - 1,094
     - 1,094
     - 1,094
     - 1,094
     - 1,094
   * - Timing repair (``rebuffer``)
     - 0
     - 7,328
     - 6,510
     - 6,510
     - 6,510
     - 6,510
     - 6,510
   * - Design repair
     - 0
     - 0
     - 3,020
     - 3,020
     - 3,225
     - 3,225
     - 3,225
   * - Hold buffers
     - 0
     - 0
     - 0
     - 2,921
     - 3,814
     - 3,814
     - 3,814
   * - Clock tree
     - 0
     - 0
     - 0
     - 1,021
     - 1,021
     - 1,021
     - 1,021
   * - Reset tree
     - 0
     - 0
     - 595
     - 595
     - 595
     - 595
     - 595
   * - Port buffers, scan port buffers
     - 0
     - 349, 10
     - 349, 10
     - 349, 10
     - 349, 10
     - 349, 10
     - 349, 10
   * - Antenna diodes
     - 0
     - 0
     - 0
     - 0
     - 1
     - 41
     - 41
   * - ECO cells
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 4
   * - Total
     - 22,669
     - 29,108
     - 31,091
     - 35,033
     - 36,132
     - 36,172
     - 36,173

The stage logs of strip-5 say what each step did. Timing-driven global placement keeps the
buffers of its own design repair::

   [INFO GPL-0107] Timing-driven: repair_design delta area: 49222.860 um^2 (+10.06%)
   [INFO GPL-9047] The area went into buffers and sizes for the clock and for limits of slew, load and fanout, ...

These are the 7,328 ``rebuffer`` cells. They carry the name of timing repair, but they were
added for slew, load and fanout, at a worst setup slack of +0.39 ns. The resizing step then
removes 818 of them from the core reset net (``reset tree: removing 818 buffers from _01111_``),
merges ties (``Removed 814 tie cells whose loads a neighbour serves``), and repairs 3,808 slew,
448 fanout and 156 capacitance violations with 3,020 buffers. The clock tree stage finds 1,184
hold endpoints and inserts 2,921 hold buffers, and global route finds 55 more and inserts 893.
Setup repair after placement only resized cells (87 at the clock tree, 8 at global route).

Repair cells by cause and bus
-----------------------------

The names give the cause. The buses are those of ``make top-cells`` (route record of route-13),
counted on ECO 1.

.. list-table::
   :header-rows: 1

   * - Bus
     - ``rebuffer``
     - ``load_slew``
     - ``fanout``
     - ``wire``
     - ``max_cap``
   * - Sample ports (``s_axis``)
     - 7
     - 2
     - 0
     - 0
     - 0
   * - Sample beat to the groups
     - 710
     - 441
     - 0
     - 0
     - 1
   * - Phasor broadcast
     - 442
     - 261
     - 0
     - 1
     - 0
   * - Amplitude gather
     - 205
     - 104
     - 0
     - 148
     - 0
   * - Configuration and readback
     - 315
     - 215
     - 0
     - 253
     - 0
   * - Residual beat from the groups
     - 879
     - 246
     - 0
     - 0
     - 11
   * - Residual ports (``m_axis``)
     - 147
     - 0
     - 0
     - 0
     - 0
   * - AXI4-Lite
     - 5
     - 54
     - 0
     - 0
     - 0
   * - Test (``scan_en``)
     - 1,061
     - 53
     - 127
     - 0
     - 4
   * - Top RAM pins
     - 524
     - 376
     - 0
     - 0
     - 0
   * - Rest of the strip
     - 2,215
     - 610
     - 312
     - 0
     - 6
   * - Total
     - 6,510
     - 2,362
     - 439
     - 402
     - 22

No ``split``, ``clone``, ``remap`` or ``max_length`` cell is left, so no cell was added for
setup. By stage, ``rebuffer`` comes from global placement, all ``fanout`` cells and 2,337
``load_slew``, 235 ``wire`` and 9 ``max_cap`` from the resizing step, and 25 ``load_slew``, 167
``wire`` and 13 ``max_cap`` from the repair at global route. The five buses between the strip
and the coil groups carry 3,818 of the ``rebuffer`` and ``load_slew`` cells, and the ``wire``
cells sit on the
gather and configuration buses, apart from one on the broadcast.

The cause of both ``rebuffer`` and ``load_slew`` is the slew margin: placement repairs to 24% of
the library's 2.5 ns limit and global route to 30% (``SLEW_MARGIN`` in ``flow/nbt_top/config.mk``),
on buses that run up to 4.4 mm. Those margins were set because sign-off's slow-corner wires
read 0.6 ns slower than the flow's estimate on these nets, so they stay. The fix at the cause
is on the placement side. The timing-driven pass adds its 10% of area before the resizing
step rebuilds the reset net, so 818 of its buffers are thrown away and built again. Keeping the
core reset net and ``scan_en`` out of the placer's repair (``set_dont_touch`` on both nets
before global placement), and building both trees in the resizing hook, would save that
work. This was not run.

Hold buffers by path class
--------------------------

``flow/report_hold.tcl`` takes every hold buffer of ECO 1, finds the worst hold path through
it, and writes the start and end, both clocks, the arrivals, clock-to-Q, the library hold
time, uncertainty, reconvergence credit and the delay of the hold buffers on the path.
``flow/hold_classes.py`` groups them. Both were run with the flow's constraints
(``constraints/nbt_top.sdc``, scan_en free, OCV derates 0.95/1.05), sign-off's extraction, and
the fast and slow libraries (``make top-hold``). Sign-off slack is read from the fast-corner
timing runs of ``nbt_top_eco1`` in the mode where the path exists. Figures are medians over
the endpoints of a class, in ns. Skew is the capture clock arrival minus the launch clock
arrival, and the need is skew + hold time + uncertainty + 0.15 ns margin + reconvergence credit
- clock-to-Q, the data delay that a path must have to meet the flow's margin.

.. list-table::
   :header-rows: 1

   * - Class
     - Mode
     - Buffers
     - Ends
     - Skew
     - Clock-to-Q
     - Hold time
     - Credit
     - Need
     - Buffer delay
     - Slack (min)
     - Sign-off min
   * - Register Q to scan input
     - shift
     - 2,532
     - 1,786
     - 0.092
     - 0.135
     - -0.086
     - -0.066
     - 0.006
     - 0.080
     - 0.215 (0.177)
     - 0.177
   * - Into RAM pins
     - both
     - 448
     - 205
     - 0.092
     - 0.169
     - 0.358
     - -0.025
     - 0.421
     - 0.330
     - 0.281 (0.171)
     - 0.170
   * - ``axi_clk`` to ``core_clk``
     - func
     - 399
     - 164
     - 0.158
     - 0.145
     - -0.088
     - 0
     - 0.125
     - 0.243
     - 0.350 (0.286)
     - 0.261
   * - Register to register D, one clock
     - func
     - 198
     - 140
     - 0.091
     - 0.127
     - -0.088
     - -0.074
     - 0.011
     - 0.050
     - 0.243 (0.177)
     - 0.177
   * - Port to register
     - func
     - 134
     - 133
     - 0.043
     - \-
     - -0.090
     - 0
     - 0.153
     - 0.233
     - 0.271 (0.214)
     - 0.209
   * - Register to port
     - both
     - 46
     - 44
     - 0.071
     - 0.148
     - 0
     - -0.025
     - 0.097
     - 0.061
     - 0.202 (0.176)
     - 0.218
   * - Coil group pins to register
     - func
     - 44
     - 42
     - -0.161
     - \-
     - -0.089
     - -0.031
     - -0.079
     - 0.075
     - 0.317 (0.283)
     - 0.283
   * - ``core_clk`` to ``axi_clk``
     - func
     - 8
     - 8
     - 0.036
     - 0.129
     - -0.089
     - 0
     - 0.013
     - 0.041
     - 0.245 (0.238)
     - 0.237
   * - ``scan_en`` port to scan enable
     - flow only
     - 5
     - 3
     - -0.014
     - \-
     - -0.101
     - 0
     - 0.083
     - 0.081
     - 0.454 (0.436)
     - \-

The uncertainty is 0.050 ns in every class. The fast corner binds every one of the 3,814
buffers: the same paths have more slack at the slow corner. Of the scan-input class, 2,440
buffers sit on core hops, 88 on AXI hops and 4 behind the ``scan_in`` ports. In the
``axi_clk`` to ``core_clk`` class 217 buffers start at Q and 182 at Q_N of the register bank. Hold buffers are ``sg13g2_buf_1``
(2,855), ``dlygate4sd3`` (471), ``dlygate4sd2`` (232), ``dlygate4sd1`` (163), ``buf_2`` (88)
and ``buf_4`` (5). With sign-off's extraction the least slack of each class lies 0.02 to
0.29 ns above the 0.15 ns margin, since the repairs timed the flow's own estimates.

Causes and fixes by class:

* Scan hops. The skew is on-chip variation over the unshared part of the tree: the launch
  flop's clock is derated early and the capture flop's late, and only the shared part comes
  back as credit. A hop leaves its Q with no logic, so clock-to-Q (0.135 ns) is all the delay
  it has. Less the delay of its buffers, a hop has a median slack of 0.144 ns when the two flops
  hang from different clock leaves, and 0.157 ns when they share one, against the 0.15 ns margin. Only 57
  of the 1,786 buffered hops share a leaf, because the chains are stitched by place before the
  tree is built (``flow/scan_stitch.tcl``). The fix at the cause is to order each chain by
  clock leaf after the tree, so that nearly every hop has its whole clock path as credit. This
  was not run, so the number of buffers it removes is not known.
* RAM pins. The macros' own hold time (0.358 ns at the fast corner) is the cause, as the
  architecture's memory section expects. The RAM clock pins could be reached about 0.35 ns
  earlier than the registers that drive them. Setup into the RAM pins has 4.32 ns at the slow
  corner, and the read paths from the RAMs to their capture flops, which set the top's worst
  setup (+0.588 ns at ``u_phase_ram.port_b_read.b_capture[31]``), would gain the same amount.
  This was not run.
* ``axi_clk`` to ``core_clk``. The two clocks enter on their own ports, so the paths get no
  reconvergence credit, and the AXI tree reaches these registers 0.158 ns before the core
  tree reaches their captures. The clock tree hook balances ``axi_clk`` to the mean arrival of
  all strip registers, not of the registers that exchange data. Balancing to the crossing
  registers is expected to remove most of this class. The opposite direction has 8 buffers and a skew
  of 0.036 ns, so a later ``axi_clk`` by about 0.1 ns would leave it near its need.
* Register to register D. The same on-chip variation as the scan hops, on short paths. These
  stay, being 198 buffers over 140 endpoints.
* Ports. The port budgets give the minimum input and output delays as 0 ns from the mean
  clock arrival, so a port path needs the margin and uncertainty as delay of its own. These
  buffers stay because the port constraints stay.
* Coil group pins. The need is negative with sign-off's extraction, and the buffers were
  added against the estimate at the clock tree stage. They stay until the next full run
  shows whether the global-route estimate still asks for them.

Scan hops
---------

The launch-capture skew of the 1,786 buffered scan hops (fast corner, flow constraints) and the
distance between the two flops (Manhattan, between cell centres):

.. list-table::
   :header-rows: 1

   * - Figure
     - Min
     - 10%
     - 25%
     - Median
     - 75%
     - 90%
     - Max
   * - Skew (ns)
     - 0.008
     - 0.077
     - 0.086
     - 0.092
     - 0.102
     - 0.113
     - 0.176
   * - Distance (um)
     - 3.8
     - 6.2
     - 11.3
     - 18.1
     - 24.3
     - 34.5
     - 473.1

Hops with a skew of 0.05 to 0.10 ns hold 1.34 buffers each (1,222 hops), and hops over
0.10 ns hold 1.60 (537 hops). The distance does not follow the skew: a median hop is 18 um
in every band. Sign-off's shift mode at the fast corner has 5,209
scan-input endpoints, none under 0.15 ns, with a mean slack of 0.204 ns.

scan_en, reset and tie trees
----------------------------

``flow/report_trees.tcl`` (``make top-trees``) walks each tree from its root on ECO 1.

``scan_en`` reaches 5,209 scan enable pins and the 4 coil groups' ``scan_en`` pins through
1,158 repeaters in 37 levels, with a fanout of at most 8. Of these repeaters 996 are ``rebuffer``
cells from timing-driven global placement (672 ``buf_1``, 288 ``inv_1``), 127 ``fanout``, 28
``load_slew``, 1 ``max_cap``, 5 hold buffers and the port buffer. The ``test`` bus count of
1,263 repeaters also holds the trees of ``test_mode`` and the scan ports. The net has no setup
check in the flow's constraints and a case value in both sign-off modes, so only the slew,
load and fanout limits ask for its repeaters, and the placer strung them as chains. A tree
built in the resizing hook and clustered by place, as the reset tree is, needs 748 buffers in 5
levels at a fanout of 8 (652, 82, 11, 2 and 1). That is the fix at the cause, and it is not
yet written.

The core reset leaves the bypass multiplexer (``_19139_``) into ``coil_group_reset`` (the four
``rst_n`` pins) and ``strip_reset``, which drives the tree of ``flow/nbt_top/reset_tree.tcl``:
517 ``buf_4`` leaves at the middle of at most 8 loads, 65 ``buf_8`` and 11 ``buf_16``, 595 cells in
all, over 4,134 ``RESET_B`` pins. Repair then added 170 buffers inside it (156 ``fanout``, all
at the resizing step, 11 ``load_slew`` and 3 ``max_cap``), and the tree now has 14 levels against the hook's 5.
Each ``fanout`` buffer
splits a net of the hook's upper levels, which drives up to 8 buffer inputs, into two of 3 to
6 loads (resized database of strip-5). The library's default fanout limit is 8 with a fanout load of
1, and which rule made repair count those nets as over the limit was not traced.

The floorplan gives every tie load its own tie (1,913). The resizing step merges those whose
loads a neighbour serves, which leaves 1,094 tie outputs: 962 with one load (669 ``tielo``, 293
``tiehi``), 105 ``tiehi`` with 8 loads and 27 with 2 to 7. The ties draw no power and take
7,940 um2, so they stay.

Power by group
--------------

``flow/power_groups.py`` (``make top-power``) splits sign-off's per-instance power by
sign-off's own groups (``clocks.log``: cells that drive a clock, and registers) and by the
added-cell classes. Activity is sign-off's: the testbench's workload run (about 830 us at the
top, 338 us at the coil group), mode func, typical corner, from a simulation without cell
delays, so glitch power is left out. The toggle rate is the mean over the group's output pins,
in transitions per core cycle. The top counts each coil group at 17.54 mW, the figure of the
coil group's own run.

.. list-table::
   :header-rows: 1

   * - Group
     - Top cells
     - Top (mW)
     - Toggles
     - Coil group cells
     - Coil group (mW)
     - Toggles
   * - Clock network
     - 1,034
     - 7.577
     - 1.06
     - 933
     - 3.554
     - 0.97
   * - Registers
     - 5,209
     - 16.141
     - 0.037
     - 2,518
     - 8.057
     - 0.037
   * - Combinational logic
     - 29,930
     - 3.216
     - 0.036
     - 24,318
     - 4.596
     - 0.094
   * - Memories
     - 4
     - 2.483
     - \-
     - 3
     - 1.335
     - \-
   * - Coil groups
     - 4
     - 70.166
     - \-
     - \-
     - \-
     - \-
   * - Total
     -
     - 99.584
     -
     -
     - 17.542
     -

The combinational rows leave out fill. Registers take 55% of the top's own 29.4 mW while their
outputs switch 0.037 times a cycle, so their power is the clock pin's internal power. Of the
top's combinational 3.216 mW, ``rebuffer`` cells take 1.291 mW, synthesis logic 1.079, design
repair 0.692 and the 3,814 hold buffers 0.143. The clock tree's 1,021 buffers take 7.545 mW of
the clock network. A core clock net toggles twice a cycle and an ``axi_clk`` net once, and the
network's mean of 1.06 counts the gated branches as well.

Checks and limits
-----------------

Each new script fails on a missing input (``hold paths: FAIL, cannot read
/nonexistent/6_final.odb``, ``power groups: FAIL, cannot read /nonexistent/instances.tsv``,
``trees: FAIL, cannot read the database named by TREES_DB``). ``report_hold.tcl`` stops when a
path's startpoint is not on the path, and ``hold_classes.py`` when the two corners list
different buffers. The hold figures come from one worst path per buffer, and a buffer that
also serves other endpoints is counted once, in the class of that path. The buffer delay is
read from single-pin arrivals. The make targets were run on the release's files
by pointing ``CHECK_TOP_RESULTS``, ``HOLD_SIGNOFF`` and ``POWER_SIGNOFF_*`` at them, with the coil
group's timing views copied into the build folder, for example::

   make top-hold LEVEL=nbt_top NUM_CORES=4 CHECK_TOP_RESULTS=.../nbt_top_eco1/orfs/results/ihp-sg13g2/nbt_top/eco1 \
     HOLD_SIGNOFF=.../signoff/nbt_top_eco1

``top-hold`` took 4 s and ``top-cells-stages`` 5 s for nine databases. No fix above was run, and no figure was taken with
the hold buffers removed.

What followed
-------------

The next layout, strip-6 (the record Strip-6: the top laid out again against its growth),
took up the fixes above for the scan hops, the RAM pins and the ``scan_en`` tree, and shared
the ties as well. Ties draw no power, but one cell for up to eight nearby loads left 654 fewer
of them. That record's trials show what each change gained. Balancing
``axi_clk`` to the crossing registers was tried there and left the layout as it was.
