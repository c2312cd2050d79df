Warnings of the flat timing check (flat-4)
==========================================

The flat timing logs of release 1.2 (strip-5 with outline-2, sign-off's extraction of both
levels) held 5,773 warnings at each corner and ended in ``PASS``. They fall into three
classes, and two of them mean that part of the parasitics was never applied. The check now
reads those parts, fails on any message while its inputs are read, and gives the same
figures as before.

Classes
-------

Counts are per corner and equal at slow and fast.

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - Message
     - Count
     - Cause
   * - ``Warning 101: flat_design.tcl line 27, object 'NULL' not found``
     - 5,440
     - the check's own search for loaded nets without parasitics. For a driver without a
       net, ``get_nets -of_objects`` gave ``NULL``, which ``get_pins -of_objects`` then
       rejected. The drivers are the unconnected ``Q_N`` outputs of 5,440 flip-flops (2,712
       in the top, 682 in each coil group copy)
   * - ``Warning 1648: ... instance ANTENNA_n:A not found``
     - 65
     - the ``*CONN`` entry of an antenna diode in a SPEF: 41 in the top's and 6 in the coil
       group's, read once for each of the four copies
   * - ``Warning 1650: ... net ANTENNA_n not found``
     - 268
     - the ``*CAP`` and ``*RES`` entries at the same diode nodes

The antenna diodes (``sg13g2_antennanp``) are placed by the router and kept in the DEF and
the database, so sign-off's extraction holds them as loads of their nets. The final netlists
are written without physical-only cells and lack them, and OpenSTA drops every SPEF entry
that names them. On each of 65 nets (41 in the top, among them ``scan_in[7]`` and the
amplitude gather from the coil groups, and ``config_address[8]``, ``phasor_demod_im[0]``,
``[4]``, ``[10]``, ``_00016_`` and ``_00219_`` in each copy) the diode's pin capacitance
(1.08 to 1.16 fF at slow) and the node's own ground and coupling capacitance were missing, up
to 3.40 fF a net at slow and 2.84 fF at fast. Each diode is a leaf of its net's RC tree, so no
load was cut off, and the annotation report read the same before and after::

   Found 5723 unannotated drivers.
   Found 0 partially unannotated drivers.

None of the 5,723 drivers has a load. The top holds 2,739 of them: 2,712 ``Q_N`` pins, 8 bits
of ``u_integrator_ram`` (``A_DOUT[31:24]``), the outputs of 9 buffers that drive nothing
(``wire15634`` to ``wire15636``, ``wire15694`` to ``wire15696``, ``wire15754`` to
``wire15756``) and 10 unused AXI inputs (``s_axi_araddr[1:0]``, ``s_axi_awaddr[1:0]``,
``s_axi_arprot``, ``s_axi_awprot``). Each coil group copy holds 746: 682 ``Q_N`` pins and the
64 ``B_DOUT`` bits of ``u_state_re`` and ``u_state_im``. Every ``*D_NET`` of both SPEFs found
its net in the top and in each copy.

The NULL class left no input out, but the search that gave it looked only at drivers that
``get_pins`` finds and at input pins as loads. It skipped every input port as a driver and
every output port as a load. A top SPEF without the net of ``scan_in[7]`` passed the check of
release 1.2 (``unannotated loaded nets: 0``, ``flat timing slow: PASS``).

The SDC was read without a message. The session's ``write_sdc`` holds both clocks, 225 input
ports with delays, 185 output ports with delays, the two case analyses, and the maximum delay
and hold false path from both resets. ``check_setup`` names ``core_rst_n`` and ``axi_rst_n``
as inputs without a delay and the ``D`` pins of the three reset synchronizers' first stages as
unconstrained endpoints. Both come from the written reset exception, and the first stage of
``u_axi_clear_sync`` is timed against the maximum delay at +6.08 ns.

Fix
---

``checks/flat_design.tcl`` reads the ``*CONN`` entries of each level's SPEF before the SPEF is
read and adds every instance of a cell without outputs that the netlist lacks on its net. The
log shows the count::

   diodes nbt_top: 41 added from the extraction
   diodes u_coil_group_0: 6 added from the extraction
   ...
   input messages: 0
   unannotated drivers without loads: 5723
   unannotated loaded nets: 0

The reading of the libraries, netlists, SPEFs and SDC is logged to ``inputs.log``, and any
warning or error there fails the run. The search for loaded nets without parasitics now takes
input ports as drivers and output ports as loads, and counts unconnected outputs without a
message. The logs of both corners hold no warning.

Figures
-------

``make check-flat`` ran at commit 4aad51c on 4 threads, on the release 1.2 results and
extractions of strip-5 and outline-2, in 1 minute 42 seconds for both corners. The coil
group's results and extraction in the build folder were written again between the runs, with
the same GDS (``893cc37e...``), and this run read the new files. Every figure, the arrivals at
all 14,472 register clock pins and the ten worst paths of each group came out the same as
with the script of release 1.2.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - flat-4
   * - Setup WNS, slow (ns)
     - +0.299
     - +0.299
   * - Hold WNS, fast (ns)
     - +0.132
     - +0.132
   * - Core clock insertion, slow / fast (ns)
     - 2.135 / 1.038
     - 2.135 / 1.038
   * - Core clock skew, slow / fast (ns)
     - 0.238 / 0.172
     - 0.238 / 0.172
   * - Warnings in the log, each corner
     - 5,773
     - 0

The diodes do move the 65 nets. The largest change is on ``_00363_``, a gather bit from
coil group 1, at 22 ps less setup slack (2.936 ns) and 17 ps more hold slack at slow. The
least slack on any of the 65 nets is +0.678 ns setup at slow (``scan_in[7]``) and +0.284 ns
hold at fast, far from the worst paths. As no figure changed, the README and the documents
that cite them stay as they are.

Broken inputs
-------------

``make check-flat-faults`` ran at commit ca71320 in 1 minute 49 seconds and passed, with each
broken input failing the slow corner::

   removed net scan_in[7] (*400), 111 lines
   flat timing slow: FAIL, 1 loaded nets without parasitics, first scan_in[7]
   flat timing slow: FAIL, 1 messages while reading the inputs, first: Warning 366: nbt_top.sdc line 93, port 'm_axis_tredy' not found.
   flat faults: PASS, both broken inputs failed the flat check

The script of release 1.2 passed both inputs at the slow corner. Its log of the misspelled
SDC held the same ``Warning 366`` among 5,774 warnings.

Not examined
------------

The typical corner and the ``shift`` mode were not run. ``make top-interfaces``, which reads
the flat design through the same script, ran at both corners afterwards but was not compared
with a run before the change. The timing model check reads the flat design with its own
script (``checks/model_timing.tcl``), which as written still leaves the diodes out, and it was
not run. The hand-off netlist is the same final netlist without diodes, next to sign-off's
SPEF that holds them, so a reader of the hand-off gets the same 333 messages. The 9 buffers without
a load in the top were left in the layout. Whether sign-off's own timing reads the diodes was
not examined.
