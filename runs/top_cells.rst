Cells and buses of the routed top (route-13)
============================================

Synthesis gives the top 20,291 cells and the routed top of route-13 holds 34,477, both without
macros and fill. That is 70% more, against 16% in the coil group. ``make top-cells`` was run on
route-13's final database::

   cells_synthesis 20291
   cells_routed 34477
   cells_kept_from_synthesis 18881
   cells_removed_after_synthesis 1410
   cells_added 15596

None of the 1,074 buffers of synthesis is left, and 336 other synthesis cells were replaced
by repair. The added cells by class:

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
   * - Synthesis cells kept
     - 18,881
     - 490,864
   * - Timing repair
     - 7,237
     - 58,859
   * - Design repair (slew, capacitance, fanout, length)
     - 3,199
     - 28,247
   * - Hold buffers
     - 2,017
     - 19,492
   * - Ties
     - 1,049
     - 7,613
   * - Clock tree buffers
     - 1,006
     - 16,261
   * - Reset tree buffers
     - 622
     - 10,046
   * - Port buffers, scan port buffers
     - 268, 10
     - 2,990
   * - Antenna diodes
     - 188
     - 1,023
   * - Taps
     - 0
     - 0
   * - Fill (excluded)
     - 85,468
     - \-

Synthesis leaves two tie cells. The floorplan gives every tie load a copy of its own, so the
ties are counted as added. Repair is two thirds of the growth. Counted on route-13's stage
databases by the same rules, the top has 21,976 cells after the floorplan, 27,456 placed,
30,640 after the clock tree and its repair, 34,294 after global routing and its repair, and
34,477 routed.

Buses
-----

A bus bit runs from its driving pin through the added repeaters to its loads. The wire is
the routed length of all nets of the bus.

.. list-table::
   :header-rows: 1

   * - Bus
     - Bits
     - Repeaters
     - Hold buffers
     - Wire (mm)
     - Longest bit (um)
   * - Sample ports (``s_axis``)
     - 131
     - 273
     - 13
     - 99.5
     - 3,297 (``s_axis_tlast``)
   * - Sample beat to the groups
     - 132
     - 1,065
     - 0
     - 545.6
     - 5,536 (``sample_data[86]``)
   * - Phasor broadcast
     - 75
     - 650
     - 4
     - 313.9
     - 5,876 (``phasor_demod_im[1]``)
   * - Amplitude gather
     - 188
     - 584
     - 25
     - 238.3
     - 3,393
   * - Configuration and readback
     - 183
     - 870
     - 2
     - 288.5
     - 5,216 (``config_address[0]``)
   * - Residual beat from the groups
     - 516
     - 1,382
     - 125
     - 780.8
     - 4,117
   * - Residual ports (``m_axis``)
     - 131
     - 291
     - 19
     - 136.7
     - 1,617
   * - AXI4-Lite
     - 120
     - 145
     - 3
     - 84.6
     - 1,459
   * - Test (``scan_en`` is the longest)
     - 27
     - 1,266
     - 1
     - 146.6
     - 89,484
   * - Top RAM pins
     - 1,439
     - 780
     - 355
     - 240.7
     - 1,587
   * - Rest of the strip
     - 21,649
     - 3,121
     - 1,470
     - 1,476.1
     - 4,597

The five buses between the strip and the coil groups carry 4,551 repeaters and 2,167 mm of
wire, half of the top's signal wire. The sample beat leaves one register a bit for all four
groups, so each bit has about 4.1 mm of wire. Half of the hold buffers (1,020) feed scan
inputs only, 341 feed RAM pins and 595 feed other register pins.

Stream input registers
----------------------

The ``s_axis`` pins lie on the west edge at y = 30 to 440 um. Positions are the cell centres,
x from the west edge. The wire columns are the mean routed length of the bit trees at D and
Q.

.. list-table::
   :header-rows: 1

   * - Registers
     - Bits
     - x (um)
     - y (um)
     - Wire at D / Q (um)
     - Status
   * - ``input_data``
     - 128
     - 571 to 718
     - 130 to 452
     - 724 / 1,467
     - placed
   * - ``sample_data``
     - 128
     - 1,729 to 1,912
     - 391 to 471
     - 1,467 / 4,203
     - fixed
   * - ``s_axis_tready``
     - 1
     - 1,776
     - 240
     - 115 / 1,991
     - placed
   * - ``input_valid``, ``input_last``, ``input_group``, ``input_parity``,
       ``input_frame_end``, ``position``, ``frame_parity``, ``frame_pending``, ``held_even``,
       ``held_odd``, ``beats_in_flight``, ``short_pending``
     - 21
     - 2,198 to 2,623
     - 353 to 384
     - \-
     - placed
   * - ``sample_valid``, ``sample_last``, ``sample_parity``, ``sample_frame_end``
     - 7
     - 2,089 to 2,788
     - 353 to 384
     - \-
     - placed
   * - ``frame_ready``, ``short_frame_seen``, ``missing_last_seen``
     - 3
     - 1,739 to 2,131
     - 353 to 377
     - \-
     - placed

No floorplan script of route-13 places a stream input register except ``sample_data``. The
broadcast script fixes every register that drives three or more coil groups before global
placement, in a block centred on the groups' pins, and ``sample_data`` is one of them.
``input_data`` lies on a path with no logic between the pins and that block, so its wire
length is the same anywhere along the way. Global placement left it about a third of the way
east (x = 573 to 717 um) and it stayed there. The control registers are placed among the
logic that they exchange signals with: the frame sequencer (``slot_open``, ``frame_taken``),
whose cells average x = 1,796 um, and the stream output (``beat_left``, ``residuals_back``) at
x = 2,675 to 3,457 um. ``s_axis_tlast`` therefore runs 3.3 mm to ``input_last``, and
``s_axis_tready`` is driven over 2.0 mm from x = 1,776 um. These paths set the sample
interface's setup slack (the interface timing record of route-13).

``make top-cells`` prints the same tables for any later top. The register table shows the
positions and status (``FIRM`` for a fixed register), so the placement of the next layout is
read from one run.

Checks and limits
-----------------

The target fails on a missing database (``cannot read .../6_final.odb``). Run on the coil
group's database it fails with ``bus sample_port matches no pin``. Before the coil group's
``reset_root`` buffers had a rule it failed there with ``1 cells of no class``, so an unknown
added cell stops the run.

Classes rest on instance names. A cell that repair only resized keeps its synthesis name and
is counted as a synthesis cell. The stage counts and the positions of the frame sequencer and
stream output above were read from route-13's databases outside the target, and a rerun does
not give them.

Strip-2
-------

``make top-cells`` on strip-2, the layout of release 1.0, after the floorplan change of the
strip (the route record of strip-2):

.. list-table::
   :header-rows: 1

   * - Figure
     - route-13
     - strip-2
   * - Cells after synthesis
     - 20,291
     - 20,452
   * - Cells after routing
     - 34,477
     - 32,808
   * - Timing repair
     - 7,237
     - 5,322
   * - Design repair
     - 3,199
     - 3,266
   * - Hold buffers
     - 2,017
     - 1,836
   * - Ties
     - 1,049
     - 1,065
   * - Clock tree
     - 1,006
     - 1,034
   * - Reset tree
     - 622
     - 611
   * - Port buffers
     - 278
     - 308
   * - Antenna diodes
     - 188
     - 141

The input registers of the stream (``input_data``, ``input_last``) now stand at x = 56 to
92 um beside their pins, fixed by the floorplan, and the sample broadcast block at x = 1,241
to 1,350 um. The stream's control registers still sit at x = 2.0 to 2.8 mm among the frame
sequencer and the stream output, so ``s_axis_tready`` runs 2.3 mm to its pin and the
``tvalid`` and ``tlast`` inputs 2.0 and 2.6 mm to their registers. The sample beat's repeaters
fell to 1,047 with 493 mm of wire, and the residual beat carries 952 repeaters and 741 mm.
