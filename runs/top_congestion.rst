Global-route overflow of the top (strip-3 to strip-5)
=====================================================

Strip-3 reached detailed routing with 151 gcell edges over their adjusted capacity (73 on
strip-2). Each was over by one track and the detailed route was clean, but it took the top's
repeater nets to and from the coil groups 1.25 to 1.6 times their Steiner length.

Where the overflow lay on strip-3
---------------------------------

Of the 151 edges, 91 were horizontal (Metal3 and Metal5, capacity 22 to 25 tracks an edge
after adjustment) and 60 vertical (Metal2 and Metal4, capacity 7 or 8). They gathered in four
places (picture ``nbt_top_congestion_strip3.png``): x = 1,000 to 1,400 um around the sample
broadcast block (1,232 to 1,360 um) and the AXI register bank, x = 1,850 to 1,975 um beside
the phasor broadcast block (1,907 to 2,016 um) and the loop, x = 2,350 to 2,600 um, and
x = 2,990 to 3,060 um at the stream output. Of the 1,893 nets that crossed these edges, 1,184
were driven by buffers of the repairs (717 ``rebuffer``, 357 ``load_slew``, 105 ``max_cap``),
mostly ``sg13g2_buf_1``, ``buf_2``, ``inv_1`` and ``inv_2``, and 270 by registers.

Three causes showed in the layout and the logs:

* Density. In 100 by 40 um bins the middle of the strip was 70 to 94% full and the rows under
  the coil groups held 100 to 170 repeaters a bin, while the strip's ends (x < 500 and
  x > 3,500 um) stayed nearly empty. The placement density of 0.65 bounds global placement
  only, and the repairs after it added about 5,800 cells in place.
* Repair at global route. The full route of the placed netlist ended at 57 edges. Repair on
  its parasitics then found 2,341 slews over the limit (nets that placement had repaired to
  exactly the same limit on shorter estimates) and added 973 buffers, setup repair 467 and
  hold repair 420. The flow routes these changes incrementally in up to three passes, which
  left 210, then 268 and, after power recovery, 151 edges. A full route of the same repaired
  netlist leaves two to five times fewer.
* The power grid. Every vertical edge over capacity lay under a pair of TopMetal1 straps.
  Each row's rail joined each strap through a stack of eight-cut vias whose pads on Metal2 to
  Metal5 closed every vertical track under the pair: 7 tracks an edge there against about 18
  elsewhere, a quarter of the strip's vertical tracks in 10 um columns every 41.68 um.

Strip-2, rebuilt from commit ``104c17f``, gave 73 edges again. Its full route ended at 65,
close to strip-3's 57, and its repairs were larger (1,041, 688 and 820 buffers). The rise to
151 came from the incremental routes after the repairs, which left 161 and 74 edges on
strip-2 against 268 and 151 on strip-3. The layer values refitted for strip-3 were not the
cause: the flow's stages read ``LAYER_PARASITICS_FILE`` and, with it unset, took the coil
group's ``setRC.tcl`` on strip-2 and strip-3 alike, so the refit reached only the checks
(fixed since, the technology reference, section Layer RC). The port buffers fixed beside the
west pins carried no overflow edge.

Changes and what each gained
----------------------------

Each idea was judged at global route, in a top flow of one to three minutes on eight
threads. The first trials ran on strip-3's coil group views and the stock layer RC of the
stages, the later ones on the coil group of this release and the top's own layer RC and
clock values, which added about 2,000 hold buffers at the top.

.. list-table::
   :header-rows: 1

   * - Trial
     - Full route
     - End of stage
     - Setup (ns)
   * - strip-3 as built
     - 57
     - 151
     - 0.492
   * - placement density 0.55
     - 32
     - 86
     - 0.477
   * - and slews repaired to 24% before global route, 30% at it
     - 21
     - 98
     - 0.630
   * - and a full route of the repaired netlist
     - 21
     - 34
     - 0.619
   * - and the pin band at half density in global placement
     - 24
     - 30
     - 0.632
   * - same, on the new coil group and the top's own layer RC
     - 19
     - 22
     - 0.576
   * - and two-cut via stacks to TopMetal1
     - 7
     - 9
     - 0.501
   * - and half density over the broadcast blocks in global placement
     - 11
     - 3
     - 0.625
   * - and a 20 um rim at half density (strip-4)
     - 6
     - 4
     - 0.570
   * - and the sample block 2.3 mm from its farthest load (strip-5)
     - 10
     - 2
     - 0.566

Ideas that did not gain, each judged the same way: placement density 0.50 (67 edges, longer
wires); the broadcast blocks as full-height columns (106); blocks a third full (the detailed
placer found no legal site); rows 40 or 80 um from the coil groups instead of 60 (47, 10);
a 40 um pin band (30); the routability target of global placement at 0.9 (12, 8); the sample
block in 20 rows or in the lowest rows (11, 10); TopMetal1 straps at twice the pitch (5) or
with VDD and VSS straps interleaved (10, 9); a hold margin of 0.10 ns at global route or at
both stages (4, 3, with 2,000 fewer hold buffers); the full route without timing weights (7);
spreading the cells under the edges that stayed over and routing again (4, 6, 4, 4), or
routing only their nets again (1 edge left after three rounds, which no further spreading
moved); a phasor block over the full strip height (6); rails joined to every other TopMetal1
strap pair, which halves the via stacks (9). A Metal3
reserve of 0.25 or 0.2 in the strip left 2 edges but raised the tightest area to 105 and 109%
of what detailed routing can fill, against 101%, so the reserves stay.

The changes kept, in ``flow/nbt_top`` and both levels' ``pdn.tcl``:

* Placement density 0.55.
* Slews repaired to 24% of the limit up to the clock tree and to 30% at global route, so that
  nets repaired on placement estimates still hold on global routes (481 buffers at global
  route instead of 1,005).
* A full route of the repaired netlist at the end of the global-route stage
  (``reroute.tcl``), whose guides the detailed route takes.
* Two cuts in each via stack from the rails to TopMetal1, at both levels. At the coil group
  this removed its three edges (run below), at the top most of the vertical ones.
* Half density, for global placement only, over the two broadcast blocks, whose gaps the
  placer had filled, over a 20 um rim around them, and over the top 20 um of rows under the
  coil groups. ``pre_resize.tcl`` removes these limits before the repairs.

Strip-5
-------

On strip-4 the edges left over lay at x = 1,195 um and 1,951 um. Counting the nets whose pins
straddle a vertical line through the strip (200 to 505 um high) gave the profile of demand:
698 nets at x = 700 um, 1,335 at 1,198 um, 1,362 at 1,951 um, 1,366 at 2,550 um and 945 at
3,050 um. At 1,198 um both the beat into the sample block (``input_data``, 128 nets from the
input registers at the west pins) and the beat back to groups 0 and 1 (142) crossed, because
the block stood just east of that line. With the block 2.3 mm from its farthest load
(x = 1,017 um) neither crosses, and the count at 1,198 um falls to 1,214. The residual beats
of groups 0 to 2 on their way to the stream output (up to 525 nets at 2,550 um) and the phasor
broadcast at the middle set the other two peaks, where Metal3 and Metal5 are full.

Strip-5 is strip-4 with that change. Its global route ends with 2 edges over, each by one
track, on Metal3 and Metal5 at x = 1,951 and 2,534 um, both with free tracks, at setup slack
+0.566 ns (strip-3: 151 edges, +0.492 ns); picture ``nbt_top_congestion_strip5.png``. The two
are where the demand profile peaks, so further placement changes only moved them (the trials
above).

The aim of no overflow before detailed routing was not reached. Strip-5 was routed with these
2 edges, since it is the best global route found and the release goes on from it: the
detailed route is clean (0 markers) and the flow's estimate after routing reads setup
+0.614 ns and hold +0.158 ns at the fast corner.

Coil group
----------

The coil group of this release, rebuilt with the two-cut via stacks and the clock nets' own
layer values, ends its global route without overflow (outline-1: 5 edges, the first build of
this release without the via change: 3, each under a TopMetal1 strap pair).
