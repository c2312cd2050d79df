Scan, reset and flat timing checks
==================================

Six checks of the routed block lie outside what the sign-off command judges: that every scan
chain shifts, that no control output is unknown after reset, that the core clock and the
paths between the levels meet their targets when the coil groups and the top are timed as one
netlist, that the top's timing model agrees with that flat timing, that every logic cell has
a spare of each kind within reach, and that a metal-only ECO changes no base layer. One more
reads the synthesized top: that no register read by the other clock domain loads from a
register cleared straight from a reset pin. Each is a
short script in ``checks/`` with a make target in ``checks/checks.mk``, ``checks/spares.mk`` or
``checks/masks.mk``. A
target exits non-zero on a missed limit, on an input that is missing or cannot be read, and
when the broken copy that it makes of its own input is not caught.

.. list-table::
   :header-rows: 1
   :widths: 18 42 20 20

   * - Target
     - Inputs
     - Runs in
     - Time, 4 threads
   * - ``make check-scan``
     - final netlists and ``scan_chains.txt`` of both levels
     - Verilator
     - 4 minutes
   * - ``make check-reset``
     - final netlists of both levels, the kit's cell and SRAM models
     - the simulator
     - 5 seconds
   * - ``make check-flat``
     - hand-off netlists, DEFs and parasitics of both levels, the top's SDC
     - OpenSTA (``sta``)
     - 2 minutes
   * - ``make check-flat-faults``
     - as ``check-flat``, slow corner only
     - OpenSTA (``sta``)
     - 2 minutes
   * - ``make top-cells``
     - the top's final database and synthesized netlist
     - the router
     - 5 seconds
   * - ``make top-interfaces``
     - as ``check-flat``
     - OpenSTA (``sta``)
     - 2 minutes
   * - ``make check-model``
     - as ``check-flat``, and the top's timing models in ``MODEL_VIEWS`` (``build/views``)
     - OpenSTA (``sta``)
     - 5 minutes at 2 threads
   * - ``make check-spares``
     - routed DEF of the level, the set-up's cell LEF
     - Python with NumPy
     - 2 seconds
   * - ``make check-masks``
     - two GDS files of one top, before and after a metal-only ECO
     - KLayout's Python module (``PYTHON_EXE``)
     - 30 seconds for the top
   * - ``make check-reset-clears``
     - synthesized tops before and after the mend of release 1.7, the slow Liberty, the
       top's functional SDC
     - OpenSTA (``sta``)
     - 5 seconds a netlist

The inputs are the flow's results of each level
(``build/LEVEL/orfs/results/ihp-sg13g2/LEVEL/base``). ``CHECK_TOP_RESULTS`` and
``CHECK_GROUP_RESULTS`` name other folders, such as the export of a run, and ``CHECK_OUT``
moves the outputs from ``build/own_checks``. ``CHECK_THREADS`` is 4.

``make signoff`` runs the checks on the layouts handed off, the top of strip-6 with the coil
groups of outline-3 (flow reference, section Layouts), in its steps ``check-flat-strip-6``,
``check-model-strip-6``, ``check-scan-strip-6`` and ``check-reset-strip-6``. Each step first
brings strip-6 up to date to its views and then calls the check with the results folders of
both layouts, their extractions (``FLAT_TOP_SIGNOFF``, ``FLAT_GROUP_SIGNOFF``), strip-6's
timing models in ``build/views/strip-6`` (``MODEL_VIEWS``) and the outputs in
``build/own_checks_strip6``. The layer RC and stage margin checks (technology reference,
sections Layer RC and Stage margins) run on outline-3 and on strip-6, in the steps
``check-rc-outline-3``, ``check-margins-outline-3``, ``check-rc-strip-6`` and
``check-margins-strip-6``, with their reports in ``build/own_checks/rc/LEVEL-LAYOUT``. The
released layouts are held to their GDS digests in the last step (Released layouts).

Scan shift
----------

The test is a shift simulation of the routed netlists in shift mode (``scan_en`` and
``test_mode`` at 1, both clocks at 40 ns, resets inactive). The testbench
``checks/scan_shift_tb.sv`` drives every chain at once for 4,200 cycles with three patterns of
1,400 bits each, which is longer than any chain: 1100 repeated, 1010 repeated, and a single one
followed by zeros. A chain passes when, from cycle n on, its ``scan_out`` equals its
``scan_in`` of n cycles before, with n the length that the scan stitch wrote to
``scan_chains.txt``, and when the single one leaves the chain exactly n cycles after it
entered. The first n outputs come from the random start state and are not judged.

Four runs are made:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Run
     - Expectation
   * - ``group``
     - the coil group alone, both chains pass
   * - ``group_cut``
     - a copy of the coil group netlist in which the scan input of one flop (the 1,000th
       matching ``SCD`` pin, ``SCAN_CUT_INDEX``) is tied low, which must fail on exactly one
       chain
   * - ``top``
     - the top with the four coil groups' netlist, all 13 chains pass. Bits 2g and 2g+1 pass
       through the chains of coil group g, so their lengths come from the coil group's
       ``scan_chains.txt``
   * - ``top_reset_cut``
     - a copy of the top netlist in which ``u_coil_group_0`` takes its ``rst_n`` from the
       first flop of the first core chain, which must fail with changes of the reset pin

The 1010 pattern is the check of the rule in the specification (section Modes, scan and
clock gating) that no scan flop drives a reset during shift. Neighbouring flops then always
hold opposite values, so a flop that drove a reset would clear part of a chain. The top's
testbench also counts every change of the four coil groups' ``rst_n`` pins while the chains
shift, and any change fails the run.

The cell models are written at run time from the typical Liberty by Yosys
(``read_liberty``). That Liberty gives the clock gate ``sg13g2_slgcp_1`` as a state table,
which the models leave out, so ``checks/clock_gate_model.v`` models it as a latch that is
transparent while the clock is low and holds ``GATE | SCE``. The SRAMs are empty modules with
their ports, since no chain passes through them. The simulation has no delays, so it shows the
connection of every chain but not its hold timing, which sign-off checks in shift mode.

Four-state reset
----------------

The test is a simulation of the routed top with the coil groups' routed netlist in four
states, with the kit's cell and SRAM models and their timing left out, so that every register
starts unknown. The testbench ``checks/reset_unknowns_tb.sv`` runs both clocks (7.142 ns and
14.284 ns, rising edges aligned) in functional mode, asserts both resets together a quarter
cycle after a rising edge for the specification's minimum of four ``axi_clk`` cycles, releases
them and runs 400 core cycles. Every ready input (``m_axis_tready``, ``s_axi_bready``,
``s_axi_rready``) is held low and every valid input is low, so that a flag which no reset
cleared keeps its unknown value rather than being cleared by a handshake.

The outputs judged are the control outputs of the top and those of each coil group, sampled
on every falling core clock edge after release.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Level
     - Control outputs
   * - Top
     - ``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast``, ``s_axi_awready``,
       ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_arready``, ``s_axi_rvalid``
   * - Each coil group
     - ``residual_valid``, ``gather_valid``, ``config_ready``, ``config_read_valid``

A run passes when none of the 24 is unknown in any judged cycle, when at least one of them was
unknown before reset, which shows that the run started from an unknown state, and when
``s_axis_tready`` rises after the initialization sweep, which shows that the core left reset. A second run on a copy of the top
netlist in which the reset pin of the ``s_axi_bvalid`` register is tied high
(``RESET_CUT_INSTANCE``) must fail. ``RESET_TOP_NETLIST`` and ``RESET_GROUP_NETLIST`` select
other netlists, such as the synthesized ones under ``build/LEVEL/synth``.

The test covers both resets asserted together. A reset of one domain alone, resets in
mid-traffic and an access in the first cycle after a reset are left to the top-level
testbench.

Flat timing
-----------

The timing run reads the hand-off netlists of both levels into OpenSTA, links ``nbt_top`` with
the coil group's netlist under ``u_coil_group_0`` to ``u_coil_group_3``, reads the top's
parasitics and the coil group's four times (``read_spef -path``), and then the top's SDC in
``func`` mode with ``clock_tree_built`` set, so that the port budgets stand at the mean clock
arrival as in sign-off. The slow corner (``slow_1p08V_125C``) and the fast corner
(``fast_1p32V_m40C``) each run in a session of their own with the corner's cell and SRAM
Liberty.

The netlists are written from each level's final database with every instance that has a
signal pin on a net, the antenna diodes among them (``6_final_connected.v``, the integration
reference, section Hand-off). Sign-off extracts from the same DEF, so its parasitics name the
same nets and instances. Each level's parasitics are sign-off's own extraction of the
corner, kept by ``make extraction`` in ``build/LEVEL/extraction/parasitics/CORNER.spef``, the
files that the views are written from and that ``make signoff`` holds equal to the whole
sign-off run's extraction. A missing file, or one older than the level's final DEF, fails the
run, and the log names the files read.

Any warning or error while the libraries, netlists, parasitics and SDC are read fails the run,
and ``inputs.log`` in the corner's folder keeps these messages. A netlist without the diodes
fails on their SPEF entries, which OpenSTA reports and drops (333 a corner in run flat-4). A
driver without parasitics fails the run when its net has a load. Input ports count as drivers
and output ports as loads, and an unconnected output is only counted.

``make check-flat-faults`` runs the slow corner on two broken inputs and fails unless each
fails the check for its own reason: the top's parasitics without the net of ``scan_in[7]``,
and the SDC with the port ``m_axis_tready`` misspelled.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - Definition and limit
   * - Setup WNS and TNS
     - every path group, recovery included, with the SDC's 5% derates. WNS must not be
       negative at either corner
   * - Hold WNS and TNS
     - as for setup, removal included. WNS must not be negative at either corner
   * - Core clock insertion delay
     - the latest late arrival of the rising ``core_clk`` edge at a register clock pin,
       measured from the ``core_clk`` port. At most 5.1 ns (specification, section Clock
       tree)
   * - Core clock skew
     - the latest minus the earliest late arrival at the clock pins of all 14,472 registers
       of the top and the four coil groups. At most 0.8 ns
   * - Core clock mean insertion delay
     - the mean of the same arrivals, against which the chip balances its tree. No limit
   * - Crossing slacks
     - worst setup and hold slack of the paths from ``axi_clk`` to ``core_clk`` and back. The
       run fails when either direction has no timed path. No limit
   * - ``axi_clk`` late and early tolerance
     - how far the ``axi_clk`` edge at its pin can lag or lead the ``core_clk`` edge before a
       crossing path fails. Late is the lesser of the setup slack into ``core_clk`` and the hold
       slack into ``axi_clk``, early the lesser of the other two. No limit

The skew is taken from the arrivals at every register and not from ``report_clock_skew``,
which pairs only registers that share a path and can read far more than the spread of
arrivals. Both arrivals carry the late derate, so the figure is 5% above the spread without
derates. SRAM clock pins are listed apart in ``figures.txt`` and are not part of the skew.
Each corner's folder holds ``figures.txt`` (the figures and the earliest and latest arrival
per partition), ``setup_paths.rpt``, ``hold_paths.rpt`` and ``core_clk_arrivals.txt``.

Cell classes and interface timing
---------------------------------

Two reports describe the routed top without judging it. ``make top-cells`` reads the top's
final database in the router and ``make top-interfaces`` reads the flat design as the flat
timing check does, at both corners. Both exit non-zero on a missing or unreadable input, and
neither prints a figure for a class, bus or interface that it cannot find. A run with a stale
or absent layout therefore fails instead of reporting zeros.

The cell report counts the routed cells without macros and fill against the synthesized
netlist (``1_2_yosys.v``). A cell whose name is in that netlist is a synthesis cell. Added
cells are told apart by the names that the flow and the level's own hooks give them, and a
cell that matches no rule fails the run, so a new kind of added cell is noticed.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Class
     - Rule
   * - ``tie``
     - cell ``sg13g2_tie*``, from synthesis or copied per load in the floorplan
   * - ``antenna``
     - cell ``sg13g2_antenna*``
   * - ``tap``
     - cell of type ``CORE_WELLTAP``. IHP has none, so the count is 0
   * - ``clock_tree``
     - ``clkbuf_*``, ``clkload*``, ``axi_clock_delay*``
   * - ``reset_tree``
     - ``reset_root*``, ``reset_tree_*``, ``strip_reset*``, ``coil_group_reset*``
   * - ``scan_port``, ``port_buffer``
     - ``scan_in_buffer*``, ``scan_out_buffer*``, and ``input*``, ``output*``
   * - ``hold``
     - ``hold*``
   * - ``design_repair``
     - ``load_slew*``, ``max_cap*``, ``fanout*``, ``wire*``, ``max_length*``
   * - ``timing_repair``
     - ``rebuffer*``, ``split*``, ``remap*``, ``clone*``, ``gate_clone*``

A bus bit is a tree of signal nets joined by added single-input cells (port buffers, hold
buffers and repair cells), from the pin that drives it to the pins that end it. Its bus is
the first of the following that its tree touches: the ``s_axis_*`` ports (``sample_port``), the
coil groups' ``sample_*``, ``phasor_*``, ``gather_*``, ``config_*`` and ``residual_*`` pins,
the ``m_axis_*`` and ``s_axi_*`` ports, the test ports and pins, and the pins of the top's
RAMs. The remaining trees are counted as ``strip``. For each bus the report gives the bits,
nets, repeaters, hold buffers, the routed wire of all its nets (from the router's wires) and
its longest bit. Every named bus must match at least one bit. Hold buffers are also counted by
what their trees feed (scan input, other register pin, macro pin, logic or port).

The last table gives, for every register of ``u_stream_input`` by name without bit index, its
bits, the spread of their centres measured from the west edge and from the south edge, the
mean routed length of the bit trees at its D and Q pins, and the placement status (``FIRM``
for registers fixed by a floorplan script). The ``s_axis`` pins are given above it. The
report is ``cells/cells.rpt`` in ``CHECK_OUT``.

The interface report gives the worst setup and the worst hold slack of every interface in
``func`` mode, with the SDC's port budgets and derates. Top ports are start points when they
are inputs and end points when they are outputs. The coil groups' pins are taken as through
points in each group, so a group's row holds every path that crosses that group's pins. An
interface whose patterns match no pin, or whose pins have no timed path, fails the run.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Interface
     - Pins
   * - ``samples_in``, ``s_axis_tready``
     - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast`` in, and ``s_axis_tready`` out
   * - ``residual_out``, ``m_axis_tready``
     - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast`` out, and ``m_axis_tready`` in
   * - ``axi_in``, ``axi_out``
     - the AXI4-Lite inputs and outputs
   * - ``sample_beat_G``, ``residual_beat_G``
     - ``sample_valid``, ``sample_data`` and ``residual_valid``, ``residual_data`` of group G
   * - ``phasor_broadcast_G``, ``amplitude_gather_G``
     - ``phasor_*`` and ``gather_*`` of group G
   * - ``config_in_G``, ``config_out_G``
     - ``config_valid``, ``config_write``, ``config_address``, ``config_write_data``, and
       ``config_ready``, ``config_read_valid``, ``config_read_data`` of group G
   * - ``group_reset_G``
     - ``rst_n`` of group G (recovery and removal)

The table is ``interfaces/CORNER/interfaces.txt`` in ``CHECK_OUT``. The parasitics are chosen
as for flat timing, and the log names them.

Timing model against flat timing
--------------------------------

The check times the top twice at the slow and at the fast corner, each time in a session of its
own (``checks/model_timing.tcl``). The flat session reads both levels' hand-off netlists and
parasitics as the flat timing check does, and fails on any message while they are read. The
model session reads the top's Liberty model of the corner from ``build/views``, instanced alone
in a netlist that has the top's ports. Both get the same constraints: the functional clocks on
their ports, propagated, without uncertainty, the 5% derates on cell and net delays,
``scan_en`` and ``test_mode`` at 0, the driver ``sg13g2_buf_4`` on every input but the clocks
and resets, and 10 fF on every output.

Every port of the four interfaces below is then given a delay of 0 against each clock in turn,
and four figures are read from the worst path, all counted from the clock edge at the clock
port: the setup and hold constraints of an input, and the latest and earliest clock-to-output
delay of an output. ``checks/model_compare.py`` compares each figure of the model with the
same figure of the flat netlist.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Interface
     - Ports
   * - samples
     - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast`` in, ``s_axis_tready`` out
   * - residual
     - ``m_axis_tready`` in, ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast`` out
   * - registers
     - every ``s_axi_*`` port, in and out
   * - test
     - ``scan_in``, ``scan_out``. The scan inputs keep their setup and hold arcs at the scan
       flops with ``scan_en`` at 0 in both netlists, so they are compared like the others

An error of the model is optimistic when the model gives a smaller setup, hold or latest
output delay, or a later earliest output delay, than the flat netlist, and pessimistic
otherwise. An optimistic error comes straight out of the chip's margin at the block's pins,
so it is held to 25 ps, half the hold uncertainty of 50 ps. A chip path that just meets hold
against the model then still keeps half of that uncertainty in flat timing. A pessimistic error
only costs margin and is held to 50 ps, one hold uncertainty. A figure that the flat netlist
has and the model lacks fails as well. ``MODEL_OPTIMISTIC_NS`` and ``MODEL_PESSIMISTIC_NS`` in
``checks/model.mk`` hold the two limits.

At each corner a third session reads the same model with the integration SDC of the top
(``build/views/nbt_top.sdc``) in the ``func`` mode, and fails on a negative setup or hold
slack. This shows that the budgets, moved to the clock port, still hold for a chip that times
the block by its model.

After both corners pass, the target writes a copy of the slow model in which the
clock-to-output arc of ``m_axis_tvalid`` is 0.1 ns faster in both of its timing groups
(``checks/model_arc.py``), and the comparison must then fail on that pin's latest output delay.
A copy of the integration SDC in which the latency of ``core_clk`` is 0 must miss its budgets
at the slow corner, and a flat session at the slow corner with the flow's own final netlists,
which lack the antenna diodes, must fail on the diodes' SPEF entries. Each corner's folder
under ``build/own_checks/model`` holds ``figures.txt`` of both sessions and ``compare.rpt``
with every fault and the worst error of each interface and figure.

The figures below are from the model check on the layouts handed off, strip-6 with the coil
groups of outline-3 (``build/own_checks_strip6/model``), with sign-off's extraction of both
levels, the one that the views are written from. Both corners passed with 796 figures each.
The changed arc failed on the latest and earliest output delay of ``m_axis_tvalid``, the
integration SDC without the ``core_clk`` latency missed its budgets (``scan_out[7]``,
-1.04 ns), and the flat session with the flow's final netlists failed on 147 messages. Against
the integration SDC the models keep a worst setup and hold slack of 0.865 ns and 0.489 ns at
the slow corner, and of 2.294 ns and 0.164 ns at the fast corner. On the layouts of release 1.2
(coil group outline-2, top strip-5) the worst error was 16.0 ps, pessimistic on the setup of
``scan_in[7]``.

.. list-table::
   :header-rows: 1
   :widths: 16 10 37 37

   * - Interface
     - Corner
     - Worst optimistic error (ps)
     - Worst pessimistic error (ps)
   * - samples
     - slow
     - 0.3, setup of ``s_axis_tdata[15]``
     - 4.9, latest output of ``s_axis_tready``
   * - samples
     - fast
     - 0.2, hold of ``s_axis_tdata[115]``
     - 1.3, earliest output of ``s_axis_tready``
   * - residual
     - slow
     - 1.7, hold of ``m_axis_tready``
     - 6.2, latest output of ``m_axis_tdata[8]``
   * - residual
     - fast
     - 0.9, hold of ``m_axis_tready``
     - 1.5, latest output of ``m_axis_tdata[43]``
   * - registers
     - slow
     - 0.8, earliest output of ``s_axi_wready``
     - 12.4, setup of ``s_axi_araddr[10]``
   * - registers
     - fast
     - 0.2, setup of ``s_axi_wdata[9]``
     - 8.1, setup of ``s_axi_araddr[10]``
   * - test
     - slow
     - 5.3, setup of ``scan_in[7]``
     - 13.9, latest output of ``scan_out[6]``
   * - test
     - fast
     - 3.3, setup of ``scan_in[7]``
     - 4.3, latest output of ``scan_out[7]``

In release 1.0 the views were written from the flow's own extraction scaled by 1.12 and 0.88,
while the flat side read sign-off's, and six slow figures lay outside the limits (up to 33 ps
optimistic on the hold of ``scan_in[2]``, 52 ps pessimistic on the setup of
``s_axi_wvalid``). Both extractions use the kit's rules at nominal and the same corner
factors, but they part net by net: on the top, sign-off's keeps 400 pF of coupling
capacitance against the flow's 567 pF (coupling under 0.1 fF is grounded), its total is 0.8%
lower, and the resistance of single nets differs by up to 55% (``net434``: 49.2 ohm in the
flow's extraction, 21.8 ohm in sign-off's). With both sides on sign-off's extraction, the
faults of ``m_axis_tdata[70]``, ``s_axi_awaddr[9]`` and ``s_axi_wvalid`` went on the same
layout (strip-2), and four hold figures, of ``scan_in[2]``, ``[3]``, ``[4]`` and ``[6]``, lay 26
to 32 ps optimistic. Those are modelling errors, not parasitics. Each of these ports drove up to 1.1 mm
of wire (150 fF) to a buffer beside its coil group. Flat timing sees that wire as a
distributed RC, which shields the external driver, while the model holds it as a lumped pin
capacitance, so the driver's delay in the model is longer and its hold looks better. With the
coil group's Liberty view in place of its netlist the same path gives the same slack within
1 ps, so the coil group's views do not share the fault. Since the input port buffers are fixed
beside their pins (flow reference, section Top placement and clock tree), no figure of the
model was more than 9.2 ps from flat timing on strip-3, none more than 16 ps on strip-5, and
none is more than 13.9 ps on strip-6.

Spare cells
-----------

Spare cells are standard cells whose instance names begin with ``spare_``. They are placed in
clusters along the logic, so that a late fix can be made in the metal layers alone. The kind of
a spare is its cell (``sg13g2_nand2_1``, ``sg13g2_sdfrbp_1``). Ties named ``spare_*``
(``sg13g2_tiehi``, ``sg13g2_tielo``) feed the spares' inputs and are not a kind.

``make check-spares`` reads the components of the level's routed DEF (``SPARES_DEF``, by
default ``6_final.def`` in the level's results) and the cell sizes from the set-up's cell LEF.
Every placed standard cell is a logic cell except spares, spare ties, fill, decap, antenna
diodes, ties, the SRAM macros and the coil groups. For each kind the report gives the number
of spares, the median, 95th percentile and largest distance from a logic cell to the nearest
spare of that kind, and the logic cell that is farthest. Distances are Manhattan, from cell
centre to cell centre. The report also gives the area of the spares and their ties as a share
of the standard-cell area without fill and decap. It is written to
``build/LEVEL-LAYOUT/reports/spares.rpt``.

The check fails when the DEF holds no spare, when the DEF or the LEF cannot be read, when a
component entry cannot be parsed or has no placement, when the entries read differ from the
count that the section declares, and when a cell has no size in the LEF. With
``SPARE_REACH_UM`` set, a kind whose farthest logic cell lies beyond that distance fails it as
well. No layout handed off has spares yet, so outline-3 and strip-6 both fail with ``spare
distance: FAIL, no spare_* cell in ...``. The strip-6 DEF (100,664 components) is checked in
about 1.5 seconds.

Reset clears
------------

Registers that the other clock domain reads must change only on a clock edge (the
specification, section Resets), and so must every register of their own domain that feeds
their data inputs or the enables of their clock gates. ``checks/reset_clears.tcl`` reads a
synthesized top into OpenSTA with the functional SDC (``test_mode`` and ``scan_en`` at 0), so
the synchronizers' test bypasses are cut. A register is read by the other domain when its
output reaches a data pin of a register, or the enable of a clock gate, of the other clock.
Each clear pin is traced back to ports and registers: a clear that a port reaches, through
logic or through the clear of another register, is asserted asynchronously, and one driven
only by registers with synchronous or no clears changes on a clock edge. The check lists,
one line each, every asynchronously cleared register of the same clock that reaches the data
input or the gate enable of a register read by the other domain, and every such register
cleared asynchronously itself, with group counts. It fails on any path, on a clear it cannot
classify (floating, held at its asserting value, or reached from a cell that is neither port
nor register), on a register with no or two clocks, on a cell in a clock path that is neither
buffer, inverter nor clock gate, on a direction with no register read at all, and on any
message while the inputs are read.

``make check-reset-clears`` synthesizes the tops laid out before the mend (strip-7 and g160)
and the tops handed off now (strip-9 and g160-strip-9). It passes only when the first fail on
their paths and the second pass. Before the mend both list 9,791 paths from 61 asynchronously cleared
registers of the register block (the access record, the write data and ``core_ready_seen``)
into the request registers, the configuration registers and the two bank clock gates, and
``core_running`` into ``core_ready``. After it both pass, with 34 core registers read by the AXI
side, 701 AXI registers read by the core and 13 clock gates, on strip-8 and g160-strip-8 in
release 1.7 and on strip-9 and g160-strip-9 in release 1.8. The check reads synthesized
netlists only. In a netlist with scan, the scan data pins would count as data inputs.

Reset release
-------------

A reset pin that rises inside the setup window of a clock edge can leave each of its
synchronizers' first flops at either value, so two synchronizers of one pin can leave reset one
edge apart in either order. ``make check-axi-release-case`` runs ``tb/nbt_reset_release_tb.sv``,
which the case patch ``eco/axi_release/3_axi_release_case.patch`` adds to a copy, in Verilator
on the RTL of the top (``checks/release_case.sh``). The bench releases each pin 0.1 ns ahead of
an ``axi_clk`` edge E1 and, for each synchronizer of the pin in turn, holds its first flop at 0
from E1 to just ahead of its next clock edge, as a flop that went metastable on the rise can
settle. A run with no held flop gives the order of the same edge. The forces reach inside the
top, so the bench is not one of the sign-off command's runs and does not run on netlists.

.. list-table::
   :header-rows: 1

   * - Trials
     - Access at the pins
     - Passes when
   * - AXI reset of 4 ``axi_clk`` cycles, 3 orders, reads and writes, 4 starts (24)
     - one read of ID or one write of TONE_ENABLE, held from E1, E1+1, E1+2 or E1+3 until
       taken
     - exactly one address and data handshake and one response, none before its handshakes,
       the response OKAY, the read data the ID, the write in TONE_ENABLE, the address taken
       by E7, and no ready output high while ``axi_rst_n`` is low
   * - core reset of 4 ``axi_clk`` cycles, 3 orders (3)
     - one read of FRAME_COUNT held from E1, then a write and a read of a loop word
     - one handshake and one response with 0 after the sweep, STATUS reads 1, the loop word
       reads what was written

The check applies the case patch alone to each grade's copy of release 1.7 and expects the
run to fail in every trial of a held flop with the access from E1, in no trial of the same edge
or of the core reset, and with no error outside a trial. On the copies of release 1.8 every
trial must pass. It also fails when the bench file of the release copy differs from the case
patch's, when a run stops short of its 27 trials, or when a copy does not build. On release
1.7's copies 8 trials fail at both clocks: with the ready registers first the access is taken
at the pins and never answered, with the record first it is answered before its handshake and
again after it. On the copies of release 1.8 all pass, with the address taken at E6, or at E7
when the reset synchronizer's flop is held. Given release 1.7's copy with the case patch in
place of a copy of release 1.8, the check fails on its 8 trials (run once by hand).

Released layouts
----------------

The layouts of releases 1.3 to 1.6 build from their own scripts at commit ``de88e37``. There
the step ``make released-layouts`` of ``make signoff`` rebuilds them with ``make final`` of
each level and layout, ``make eco LEVEL=nbt_top`` and ``make eco2-final LEVEL=nbt_top
LAYOUT=strip-7``, and checks each merged GDS against its SHA-256 in
``views/released_gds.sha256`` (``sha256sum --check`` in ``build``). The flow clears the dates in
a GDS, so a rebuild of an unchanged layout gives the same digest. Release 1.7 hands off new
tops and runs the step no more, since its tops need none of the ECO steps.

.. list-table::
   :header-rows: 1
   :widths: 15 55 30

   * - Layout
     - GDS, under ``build``
     - SHA-256
   * - outline-2
     - ``nbt_coil_group/orfs/results/ihp-sg13g2/nbt_coil_group/base/6_final.gds``
     - ``893cc37e...``
   * - strip-5
     - ``nbt_top/orfs/results/ihp-sg13g2/nbt_top/base/6_final.gds``
     - ``2519149a...``
   * - ECO 1
     - ``nbt_top_eco1/orfs/results/ihp-sg13g2/nbt_top/eco1/6_final.gds``
     - ``f3508bbe...``
   * - outline-3
     - ``nbt_coil_group-outline-3/orfs/results/ihp-sg13g2/nbt_coil_group/base/6_final.gds``
     - ``99bd8cd0...``
   * - strip-6
     - ``nbt_top-strip-6/orfs/results/ihp-sg13g2/nbt_top/base/6_final.gds``
     - ``8d788fbc...``
   * - outline-4
     - ``nbt_coil_group-outline-4/orfs/results/ihp-sg13g2/nbt_coil_group/base/6_final.gds``
     - ``e07bebf1...``
   * - strip-7
     - ``nbt_top-strip-7/orfs/results/ihp-sg13g2/nbt_top/base/6_final.gds``
     - ``a487ecde...``
   * - ECO 2
     - ``nbt_top_eco2/orfs/results/ihp-sg13g2/nbt_top/eco2/6_final.gds``
     - ``c822bae0...``

The step then writes a copy of the list in which the first hex digit of the first digest is
changed (``build/own_checks/released/changed.sha256``), checks that the copy differs from the
list, and fails unless the comparison rejects the copy. It passes with ``released layouts:
PASS, 8 GDS at their digests``.

Grade constraints
-----------------

Grade g160's constraint files are copies of the 140 MHz ones with the grade's periods, kept
apart so that the released layouts and views are rebuilt from unchanged files. ``make
check-grade-constraints`` (CI step ``ci-grade-constraints``) drops the copy's opening comment,
puts the 140 MHz periods back and requires the result to equal the 140 MHz file, for the top
and the coil group, and requires a copy of the top's file with its setup uncertainty changed
to fail.

Masks of a metal-only ECO
-------------------------

A metal-only ECO may change metal and via layers only, so that the base layers of the frozen
layout can be reused. ``make check-masks MASKS_BEFORE=... MASKS_AFTER=...`` compares the GDS
before the ECO with the GDS after it, layer by layer, and writes ``eco_masks.rpt`` to
``MASKS_OUT`` (``build/own_checks/masks``). ``MASKS_TOP`` names the top cell when the GDS
before holds more than one.

The layer names and numbers are read from the kit's KLayout layer properties when the check
runs. The kit lists its layers from the substrate up, which gives three classes:

.. list-table::
   :header-rows: 1
   :widths: 15 50 35

   * - Class
     - Layers
     - Verdict on a difference
   * - base
     - every layer whose name the kit lists before Metal1 (wells, active, poly, implants, Cont)
     - fail
   * - metal
     - Metal1 to TopMetal2 with the vias and MIM layers between them
     - pass
   * - other
     - passivation, marker and optional-module layers listed after TopMetal2
     - fail

The comparison follows the hierarchy instead of flattening the 4 x 2 mm top. Each cell that
both files place through unchanged instances is compared twice: its instance list (master,
placement, orientation, array) and its own shapes per layer, as sorted lists of polygons and
texts. An instance that is added, removed or moved marks every layer that its master holds
at any depth, and a changed cell definition marks the layers on which it changed. The report
gives, for each layer that differs, its kit name, GDS layer and datatype, class, the flat shape
counts before and after, and the number of flat shapes that differ. It ends with ``eco masks:
PASS, N layers differ, no base layer`` or a ``FAIL`` line that names the layers. A GDS that
cannot be read, a top cell missing from either file, a layer that the kit does not list and a
missing layer table each fail.

``make check-masks-test`` writes a small top of kit cells (``MASKS_TEST_GDS`` names another
GDS to start from), and copies of it with one change each. The unchanged copy must pass with
no layer differing and a Metal2 rectangle added in the top must pass with Metal2 alone. An
Activ rectangle in the top, a GatPoly rectangle in a placed cell, one instance moved by a
site, a shape on layer 240, the top cell renamed, a truncated file and a run without the layer
table must each fail with their own message.

Results
-------

The figures below are from the layouts handed off, the top of strip-6 with the coil groups of
outline-3 (``build/own_checks_strip6``), beside those of release 1.2 (top strip-5, coil group
outline-2, run record Release 1.2), all with sign-off's extraction of both levels. Flat timing,
scan and reset pass on both.

.. list-table::
   :header-rows: 1
   :widths: 32 8 15 15 15 15

   * - Figure
     - Limit
     - strip-6, slow
     - strip-6, fast
     - strip-5, slow
     - strip-5, fast
   * - Setup WNS / TNS (ns)
     - 0
     - 0.503 / 0.000
     - 2.256 / 0.000
     - 0.299 / 0.000
     - 2.216 / 0.000
   * - Hold WNS / TNS (ns)
     - 0
     - 0.337 / 0.000
     - 0.136 / 0.000
     - 0.352 / 0.000
     - 0.132 / 0.000
   * - Core clock insertion delay (ns)
     - 5.1
     - 2.228
     - 1.027
     - 2.135
     - 1.038
   * - Core clock skew (ns)
     - 0.8
     - 0.253
     - 0.134
     - 0.238
     - 0.172

With strip-5 the worst setup slack was outline-2's own (+0.299 ns). With strip-6 the worst
path lies in the top, at ``u_loop_memory.frequency_data[2]``, since outline-3 has +0.618 ns.
The chains of strip-6 have the lengths of strip-5's, because its scan order changes the order
of the top's chains and not their flops. The four-state reset run on strip-6 saw 21 of the 24 control outputs unknown before reset and none
after, with ``s_axis_tready`` high in the last 139 of the 400 cycles. The broken copies failed
as they should: the cut coil group chain, the top with a coil group reset driven from a chain
(2,101 reset pin changes) and the top with the ``s_axi_bvalid`` reset tied off.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Chains
     - Stitched length
     - Measured length
     - Wrong bits
   * - coil group, bits 0 and 1 (each group at the top)
     - 1,259
     - 1,259
     - 0
   * - top, bit 8 (``axi_clk``)
     - 809
     - 809
     - 0
   * - top, bits 9 to 12
     - 1,100
     - 1,100
     - 0

Grade g160's top with its coil groups (``build/own_checks_g160``, ``make check-flat-g160`` and
the other ``-g160`` targets of ``signoff.mk``) passed every check with its own constraints at
6.25 ns. Its stream output registers are clocked 0.25 ns after the mean register on purpose
(the integration reference, section Speed grades), which the skew below includes.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Limit
     - g160, slow
     - g160, fast
   * - Setup WNS (ns)
     - 0
     - 0.285
     - 1.562
   * - Hold WNS (ns)
     - 0
     - 0.351
     - 0.117
   * - Core clock insertion delay (ns)
     - 5.1
     - 2.378
     - 1.105
   * - Core clock skew (ns), without the stream output registers
     - 0.8
     - 0.469 (0.304)
     - 0.242 (0.145)
   * - Timing model against flat, worst optimistic / pessimistic (ps)
     - 25 / 50
     - 2.6 / 9.3
     - 1.7 / 6.5
