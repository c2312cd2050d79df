Runs
====

Each row is one run of the flow from a clean export of the named commit, with any change
named in its record. Slacks are in ns at the slow corner, before the clock tree, so clocks are
ideal and hold is not yet repaired (hold is the worse of both corners). Area is the placed
cell area without macros, in um2. A dash marks a figure that the stage does not give. Figures
of the top rest on the placed coil group's abstract and timing views, and are estimates.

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

.. image:: nbt_coil_group_place.png
   :alt: Placed coil group, run place-4

.. image:: nbt_top_place.png
   :alt: Placed top, run place-5
