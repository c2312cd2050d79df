Top floorplan of the strip (strip-1 and strip-2)
================================================

Route-13 reached detailed routing with 3,216 gcell edges over their adjusted capacity and
routed clean only because the router's later passes found the free tracks. The overflow sat
almost all on the horizontal layers between x = 1,400 and 1,800 um, over the whole height of
the strip (picture ``nbt_top_congestion_route13.png``). Counting the logical nets, with
repeaters joined to the net they drive, that cross a vertical line at x = 1,650 um gave 1,194
nets. The largest share came from buses that the floorplan had sent through the middle twice:

.. list-table::
   :header-rows: 1

   * - Nets crossing x = 1,650 um (route-13)
     - Count
   * - Residual beats of groups 0 and 1 toward the stream output
     - 128 and more
   * - ``input_data``, from the input registers at x = 570 um to the sample broadcast block
     - 128
   * - ``sample_data``, from the broadcast block at x = 1,830 um back to groups 0 and 1
     - 128
   * - Register read multiplexers of the AXI block, gather, configuration, RAM data
     - about 800

The horizontal capacity of the strip is Metal3 and Metal5 above the RAM row, since the
coil groups and the RAMs block Metal1 to Metal4 (Metal5 only keeps the RAM grid's straps).
The shared global-route script reserved half of Metal3 everywhere for pin access, which the
coil group needs, but in the strip only the RAM pin edges do.

Changes
-------

All changes are in the top's floorplan and route settings (commit ``aba4c67``):

* The stream's input registers are fixed beside their pins at the west edge (x = 56 to
  92 um), where route-13 had left the west end of the strip empty and the registers at
  570 to 718 um.
* The sample broadcast block stands 2 mm west of its farthest load (x = 1,317 um) instead of
  at the centre of its loads (1,830 um), so the beat crosses the middle once. The phasor block
  stays at the centre of its loads (1,989 um).
* No rows lie within 60 um of the RAMs and the coil groups (20 um before). The groups' 480
  pins on each south edge turn into horizontal buses there, and the RAM pins escape upwards.
* Metal3 keeps its 50% reserve only in a 40 um band above the RAM pin edges and 30% elsewhere.
* The top takes its own layer RC (the technology reference, section Layer RC), first fitted
  on route-13 (strip-1) and then refitted on strip-1 (strip-2).

Trials at global route, each one top flow of about three minutes on four threads, settled
the choice. The trial runs are not kept as rows of the run table.

.. list-table::
   :header-rows: 1

   * - Trial
     - Gcell edges over capacity at global route
   * - route-13 as built
     - 3,216
   * - sample block 2 mm west, input registers at the pins
     - 2,765
   * - and Metal3 reserve only at the RAM edges
     - 914
   * - and both blocks 40 um below the groups' edge
     - 803
   * - and rows 40 um from the macros
     - 167
   * - and rows 60 um from the macros (kept)
     - 59
   * - rows 40 um, blocks one third full
     - 171
   * - rows 60 um, blocks three times as wide as high
     - 119
   * - rows 20 um, placement density 0.55 instead of 0.65
     - 875
   * - rows 60 um, Metal3 reserve 25% instead of 30%
     - 60
   * - rows 60 um, RAM grid straps at twice the pitch
     - 105

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-13
     - strip-2
   * - Cells after routing
     - 34,477
     - 32,808
   * - Gcell edges over capacity, after repair at global route
     - 3,216
     - 73
   * - Added cells: timing repair, design repair, hold
     - 7,237, 3,199, 2,017
     - 5,322, 3,266, 1,836
   * - Setup and hold at sign-off (slow, fast)
     - +0.394, +0.078 ns
     - see the run table (strip-2)
   * - Layer RC, total net capacitance
     - -18.35% (the coil group's values)
     - +0.77% (the top's own)
   * - Layer RC, 200 worst endpoints over 0.2 ns
     - 10
     - 57
   * - Stage margins
     - 8, 24 and 4 endpoints beyond the group's margins
     - pass with the top's margins (3.30, 2.30, 0.80 ns)

The 73 edges left lie in ones and twos, most on the line x = 1,951 um, where group 1's last
residual pins meet the phasor block, and each exceeds its adjusted capacity by one track with
free tracks left (picture ``nbt_top_congestion_strip2.png``). They appear when the repair after
global routing inserts about 940 buffers for 2,250 slew violations and 730 hold buffers, and
the incremental route does not clear them all. The initial global route of strip-2 had 97 edges
over. Detailed routing ended with no violation.

The stream's control registers (``s_axis_tready``, ``input_valid`` and the frame counters)
still sit among the frame sequencer and the stream output at x = 2.0 to 2.8 mm, so
``s_axis_tready`` and the ``tvalid`` and ``tlast`` inputs run 2 to 2.6 mm between pin and
register. They meet their budgets, and fixing them at the west edge is left to a later
release. ``make top-cells`` prints these positions.
