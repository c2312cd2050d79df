Runs
====

Each row is one run of the flow from a clean export of the named commit, with any change
named in its record. Slacks are in ns, setup at the slow corner and hold at the worse of both
corners. Rows that end at placement give them before the clock tree, so clocks are ideal and
hold is not yet repaired. Rows that reach routing give sign-off's figures on the extracted
layout, the overflow at global route (gcell edges over their adjusted capacity) and the
markers of the kit's DRC deck. Area is the placed cell area without macros and fill, in um2.
A dash marks a figure that the stage does not give. Figures of the top rest on the placed
coil group's abstract and timing views, and are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC count
     - Cells
     - Area
   * - :doc:`place-1 <coil_group_outline>`
     - daf07c3
     - nbt_coil_group
     - placement
     - -0.020
     - -0.155
     - -0.647
     - \-
     - \-
     - 26,076
     - 389,367
   * - :doc:`place-2 <coil_group_timing_driven>`
     - daf07c3, placement not timing driven
     - nbt_coil_group
     - placement
     - -1.896
     - -84.800
     - -0.658
     - \-
     - \-
     - 26,038
     - 392,070
   * - :doc:`place-3 <coil_group_outline>`
     - daf07c3, first-cut outline
     - nbt_coil_group
     - placement
     - 0.344
     - 0.000
     - -0.659
     - \-
     - \-
     - 26,064
     - 388,853
   * - :doc:`place-4 <top_first_placement>`
     - bb60b94
     - nbt_coil_group
     - placement
     - 0.457
     - 0.000
     - -0.656
     - \-
     - \-
     - 25,995
     - 391,105
   * - :doc:`place-5 <top_first_placement>`
     - bb60b94
     - nbt_top
     - placement
     - -3.038
     - -1399.179
     - -0.590
     - \-
     - \-
     - 35,627
     - 630,183
   * - :doc:`route-1 <coil_group_first_route>`
     - 6e56b1a
     - nbt_coil_group
     - GDS, SIGNOFF PASS
     - 0.456
     - 0.000
     - 0.045
     - 2
     - 0
     - 27,554
     - 408,378

.. image:: nbt_coil_group_route.png
   :alt: Routed coil group, run route-1

.. image:: nbt_coil_group_place.png
   :alt: Placed coil group, run place-4

.. image:: nbt_top_place.png
   :alt: Placed top, run place-5
