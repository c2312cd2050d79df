Runs
====

Each row is one run of the flow from a clean export of the named commit, with any change
named in its record. Slacks are in ns at the slow corner (setup) and the worse of both
corners (hold), before the clock tree, so clocks are ideal and hold is not yet repaired.
Area is the placed cell area without the RAMs, in um2. A dash marks a figure that the stage
does not give.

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

.. image:: nbt_coil_group_place.png
   :alt: Placed coil group, run place-1
