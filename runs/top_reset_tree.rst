Top placement with the test controls and the core reset mended (place-6, place-7)
==================================================================================

Both runs place the top on the views of the routed coil group (route-1). The same netlist
without changes (commit 628d1fb) placed at -3.19 ns, close to place-5, with 3,141 failing
endpoints. All but five start at ``test_mode``::

   4   -3.186  test_mode -> u_coil_group_N/rst_n
   1006 -1.166  test_mode -> u_stream_output.group_tags[N].halves[N].stored_data[N]/RESET_B
   4   -0.982  scan_en -> u_coil_group_N/scan_en

``test_mode`` selects the reset bypass, so with the pin free the flow times every reset pin
from it at the core period, and placement repair strings the reset net into a chain of
buffers for a path that only the shift mode has, at 40 ns. ``scan_en`` reaches the coil
groups' own enable trees and asks for more than a period at 140 MHz, which it never needs. In
the flow branch of the top's constraints ``test_mode`` was held at 0 and ``scan_en`` kept for
hold alone (place-6). The shift paths keep their hold repair.

Place-6 then failed only on the coil groups' ``rst_n``::

   u_coil_group_0/rst_n (nbt_coil_group)    3.70    3.97   -0.27 (VIOLATED)

The path runs through 20 buffers of one tree that also serves 4,327 flops of the strip, and
the two synchronizer stages stood 1.1 mm apart. Place-7 fixes both stages and the bypass
multiplexer in the middle of the strip (``flow/nbt_top/reset_sync.tcl``). After global
placement, ``flow/nbt_top/reset_tree.tcl`` takes the placement's buffers out of the core reset
and drives two branches from buffers beside the multiplexer: one straight to the four
``rst_n`` pins and one over the strip.

.. list-table::
   :header-rows: 1

   * - Figure
     - 628d1fb
     - place-6
     - place-7
   * - Setup WNS / TNS, slow
     - -3.186 / -1257.479
     - -0.272 / -0.386
     - 0.446 / 0.000
   * - Failing setup endpoints
     - 3,141
     - 2
     - 0
   * - Arrival at the latest coil group ``rst_n``
     - 3.65
     - 3.97
     - 1.65
   * - Cells / area (um2)
     - 26,203 / 550,634
     - 26,080 / 544,209
     - 26,010 / 543,734

Place-7 passed the floorplan and scan target check (38 of 38 items, with ``--lef`` for the
coil group), and its netlist was proved equal to the RTL. The strip branch of place-7 was
still the repair's own tree, 30 buffers deep, which failed recovery by 0.39 ns at global
route. The tree was then built by place in the same hook (route-2 and later, in the record of
the first route).
