Runs
====

Each row is one run of the flow from a clean export of the named commit, with any change
named in its record. Slacks are in ns, setup at the slow corner and hold at the worse of both
corners. Rows that end at placement give them before the clock tree, so clocks are ideal and
hold is not yet repaired. Rows that reach routing give sign-off's figures on the extracted
layout, the overflow at global route (gcell edges over their adjusted capacity) and the
markers of the kit's DRC deck. Where the stage reads "flow figures", sign-off was not run and
the slacks are the flow's own after extraction, which read up to 0.6 ns better than sign-off
at the top. The DRC count of a top run is the router's own until a whole sign-off runs on it.
Area is the placed cell area without macros and fill, in um2. A dash marks a figure that the
stage does not give. Figures of place-5 rest on the placed coil group's abstract and timing
views and are estimates. Later top runs read the views of the routed coil group (route-1, and outline-1 from route-13 on).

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
   * - :doc:`place-6 <top_reset_tree>`
     - c3bbf37
     - nbt_top
     - placement
     - -0.272
     - -0.386
     - -0.685
     - \-
     - \-
     - 26,080
     - 544,209
   * - :doc:`place-7 <top_reset_tree>`
     - 0856a5c
     - nbt_top
     - placement
     - 0.446
     - 0.000
     - -0.681
     - \-
     - \-
     - 26,010
     - 543,734
   * - :doc:`route-2 <top_first_route>`
     - 458dbeb, GDS merge of 7080e39
     - nbt_top
     - GDS, flow figures
     - -0.227
     - -0.501
     - 0.056
     - 13,917
     - 0
     - 29,710
     - 600,272
   * - :doc:`grt-1 <top_first_route>`
     - 458dbeb, placement density 0.58
     - nbt_top
     - global route
     - -0.520
     - -1.087
     - 0.088
     - 11,017
     - \-
     - 29,572
     - 598,474
   * - :doc:`route-3 <top_first_route>`
     - 7080e39
     - nbt_top
     - GDS, sign-off slack
     - -0.596
     - -1.186
     - 0.045
     - 11,878
     - 0
     - 30,042
     - 607,976
   * - :doc:`route-4 <top_first_route>`
     - 7080e39, see record
     - nbt_top
     - GDS, sign-off slack
     - -0.238
     - -0.404
     - 0.077
     - 10,652
     - 0
     - 30,606
     - 604,103
   * - :doc:`route-5 <top_first_route>`
     - 7080e39, see record
     - nbt_top
     - GDS, sign-off slack
     - 0.239
     - 0.000
     - 0.084
     - 12,313
     - 0
     - 32,580
     - 626,302
   * - :doc:`route-6 <top_first_route>`
     - 7080e39, see record
     - nbt_top
     - GDS, sign-off slack
     - -0.514
     - -0.877
     - -0.000
     - 10,815
     - 0
     - 31,678
     - 612,565
   * - :doc:`route-7 <top_first_route>`
     - 7080e39, see record
     - nbt_top
     - GDS, sign-off slack
     - -0.062
     - -0.063
     - 0.055
     - 18,543
     - 0
     - 31,775
     - 616,564
   * - :doc:`route-8 <top_first_route>`
     - 7080e39, see record
     - nbt_top
     - GDS, flow figures
     - 0.553
     - 0.000
     - 0.069
     - 19,140
     - 0
     - 33,296
     - 624,580
   * - :doc:`route-9 <top_first_route>`
     - 7080e39, see record
     - nbt_top
     - GDS, sign-off slack
     - -0.049
     - -0.049
     - -0.007
     - 19,850
     - 0
     - 33,277
     - 623,794
   * - :doc:`route-10 <top_first_route>`
     - 643ab31
     - nbt_top
     - GDS, sign-off slack
     - -0.030
     - -0.055
     - 0.093
     - 19,807
     - 0
     - 34,351
     - 637,609
   * - :doc:`route-11 <top_first_route>`
     - 643ab31, see record
     - nbt_top
     - GDS, sign-off slack
     - -0.171
     - -0.256
     - 0.053
     - 20,604
     - 0
     - 34,062
     - 656,083
   * - :doc:`flat-1 <own_checks>`
     - 643ab31, route-10 with route-1
     - nbt_top, flat
     - GDS, flat timing with sign-off's extraction
     - -0.037
     - -0.068
     - 0.045
     - \-
     - \-
     - 144,567
     - \-
   * - :doc:`route-12 <top_first_route>`
     - 643ab31, see record
     - nbt_top
     - GDS, sign-off slack
     - -0.467
     - -0.839
     - 0.126
     - 16,071
     - 0
     - 34,292
     - 635,964
   * - :doc:`reset-1 <coil_group_reset_tree>`
     - 199be03, see record
     - nbt_coil_group
     - GDS, flow figures
     - 0.344
     - 0.000
     - 0.089
     - 5
     - 0
     - 26,657
     - 405,275
   * - :doc:`reset-2 <coil_group_reset_tree>`
     - f9372fa
     - nbt_coil_group
     - GDS, sign-off without drc and lvs
     - 0.516
     - 0.000
     - 0.058
     - 2
     - 0
     - 26,740
     - 406,019
   * - :doc:`reset-3 <coil_group_reset_tree>`
     - 199be03, see record
     - nbt_coil_group
     - GDS, flow figures
     - 0.670
     - 0.000
     - 0.083
     - 14
     - 0
     - 26,745
     - 406,075
   * - :doc:`reset-4 <coil_group_reset_tree>`
     - 199be03, see record
     - nbt_coil_group
     - GDS, flow figures
     - 0.436
     - 0.000
     - 0.089
     - 4
     - 0
     - 27,422
     - 411,386
   * - :doc:`reset-5 <coil_group_reset_tree>`
     - 199be03, see record
     - nbt_coil_group
     - GDS, flow figures
     - 0.406
     - 0.000
     - 0.080
     - 3
     - 0
     - 27,173
     - 409,022
   * - :doc:`outline-1 <coil_group_outline>`
     - 29a7be4
     - nbt_coil_group
     - GDS, whole sign-off (PASS)
     - 0.623
     - 0.000
     - 0.082
     - 5
     - 0
     - 26,624
     - 405,332
   * - :doc:`route-13 <top_first_route>`
     - 88c7e45
     - nbt_top
     - GDS, whole sign-off (PASS)
     - 0.394
     - 0.000
     - 0.078
     - 3,216
     - 0
     - 34,477
     - 635,396
   * - :doc:`flat-2 <own_checks>`
     - 88c7e45, route-13 with outline-1
     - nbt_top, flat
     - GDS, flat timing with sign-off's extraction
     - 0.383
     - 0.000
     - 0.078
     - \-
     - \-
     - 140,973
     - \-
   * - :doc:`signoff-1 <own_checks>`
     - 23526e0
     - both levels, ``make signoff``
     - GDS, whole sign-off of both (PASS) and own checks (PASS)
     - 0.394
     - 0.000
     - 0.078
     - 3,216
     - 0
     - 140,973
     - \-
   * - :doc:`units-1 <unit_sizes>`
     - 24b7f74, hierarchy kept
     - both levels
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 23,094 and 20,439
     - 329,590 and 418,788
   * - :doc:`flat-3 <own_checks>`
     - 2d7915d, route-13 with outline-1
     - nbt_top, flat
     - GDS, flat timing with crossing figures
     - 0.383
     - 0.000
     - 0.078
     - \-
     - \-
     - 140,973
     - \-
   * - :doc:`strip-1 <top_strip>`
     - aba4c67, layer RC of the top fitted on route-13
     - nbt_top
     - GDS, sign-off slack check only
     - 0.461
     - 0.000
     - 0.118
     - 107
     - 0
     - 32,826
     - 625,054
   * - :doc:`strip-2 <top_strip>`
     - 104c17f
     - nbt_top
     - GDS, whole sign-off and release bars
     - 0.298
     - 0.000
     - 0.056
     - 73
     - 0
     - 32,808
     - 622,000
   * - :doc:`release-1 <own_checks>`
     - 104c17f, clean checkout, empty build folder
     - both, make signoff and make handoff
     - GDS, sign-off of both levels and own checks
     - 0.298
     - 0.000
     - 0.056
     - 73
     - 0
     - 26,624 and 32,808
     - 405,332 and 622,000

   * - :doc:`strip-3 <release_1_1>`
     - 2b15b09
     - nbt_top
     - GDS, whole sign-off (open on the mutant bar only)
     - 0.484
     - 0.000
     - 0.074
     - 151
     - 0
     - 33,486
     - 632,318
   * - :doc:`release-1.1 <release_1_1>`
     - 275a591, clean checkout, empty build folder
     - both, make signoff and make handoff
     - GDS, sign-off of both levels (top open on the mutant bar) and own checks
     - 0.484
     - 0.000
     - 0.074
     - 151
     - 0
     - 26,624 and 33,486
     - 405,332 and 632,318

   * - :doc:`outline-2 <release_1_2>`
     - 194a4f9
     - nbt_coil_group
     - GDS, whole sign-off (PASS)
     - 0.299
     - 0.000
     - 0.132
     - 0
     - 0
     - 27,769
     - 416,207
   * - :doc:`strip-4 <top_congestion>`
     - 95420d3
     - nbt_top
     - GDS, flow figures
     - 0.622
     - 0.000
     - 0.159
     - 4
     - 0
     - 36,212
     - 652,923
   * - :doc:`strip-5 <release_1_2>`
     - 09e0773
     - nbt_top
     - GDS, whole sign-off (open on the mutant bar only)
     - 0.588
     - 0.000
     - 0.155
     - 2
     - 0
     - 36,172
     - 652,765

   * - :doc:`release-1.2 <release_1_2>`
     - 73442c2, clean checkout, empty build folder
     - both, make signoff and make handoff
     - GDS, sign-off of both levels (top open on the mutant bar) and own checks
     - 0.588
     - 0.000
     - 0.155
     - 2
     - 0
     - 27,769 and 36,172
     - 416,207 and 652,765
   * - :doc:`flat-4 <flat_warnings>`
     - 4aad51c, strip-5 with outline-2
     - nbt_top, flat
     - GDS, flat timing with every input read
     - 0.299
     - 0.000
     - 0.132
     - \-
     - \-
     - 147,248
     - \-
   * - :doc:`eco1 <eco1>`
     - d85b97f, ECO 1 on strip-5
     - nbt_top
     - GDS, whole sign-off (fails on the mutant bar only, no pending row yet)
     - 0.588
     - 0.000
     - 0.155
     - \-
     - 0
     - 36,173
     - 652,779
   * - :doc:`release-1.3 <release_1_3>`
     - f8cfa80, clean checkout, empty build folder
     - both and ECO 1, make signoff and make handoff
     - GDS, sign-off of the coil group, strip-5 and ECO 1 (both tops open on the mutant bar),
       own checks on ECO 1
     - 0.588
     - 0.000
     - 0.155
     - 2
     - 0
     - 27,769 and 36,173
     - 416,207 and 652,779
   * - :doc:`release-1.4 <release_1_4>`
     - 3e340a5, clean checkout, empty build folder
     - outline-3, strip-6 and the three released layouts, make signoff and make handoff
     - GDS, sign-off of outline-3 (PASS) and strip-6 (open on the mutant bar), own checks on
       strip-6, released layouts at their digests
     - 0.503
     - 0.000
     - 0.140
     - 7
     - 0
     - 27,378 and 33,323
     - 412,524 and 636,276
   * - :doc:`handoff-netlist <handoff_netlist>`
     - 328648e, ECO 1 with outline-2
     - both, hand-off, flat
     - GDS, hand-off netlists read with their SPEF, flat timing and timing model
     - 0.299
     - 0.000
     - 0.132
     - \-
     - \-
     - 27,769 and 36,173
     - 416,207 and 652,779
   * - :doc:`outline-3 <coil_group_fanout>`
     - a064b64
     - nbt_coil_group
     - GDS, whole sign-off (PASS)
     - 0.618
     - 0.000
     - 0.136
     - 0
     - 0
     - 27,378
     - 412,524
   * - :doc:`strip-6 <strip6>`
     - a064b64, on outline-3
     - nbt_top
     - GDS, whole sign-off (failed: one antenna net into a coil group, mutant bar)
     - 0.503
     - 0.000
     - 0.140
     - 7
     - 0
     - 33,323
     - 636,276
   * - :doc:`strip-6 <strip6>`
     - b0bf09d, on outline-3
     - nbt_top
     - GDS, whole sign-off (OPEN: mutant bar)
     - 0.503
     - 0.000
     - 0.140
     - 7
     - 0
     - 33,323
     - 636,276
   * - :doc:`strip-7 <strip7_trees>`
     - ab1dc6a, on outline-3
     - nbt_top
     - GDS, flow figures
     - 0.770
     - 0.000
     - 0.158
     - 4
     - 0
     - 33,912
     - 648,105
   * - :doc:`outline-4 <spares>`
     - 5d0492e
     - nbt_coil_group
     - GDS, whole sign-off (failed: power goal, 17.33 against 17.0 mW, with the spare flops on
       the clock tree)
     - 0.631
     - 0.000
     - 0.132
     - 0
     - 0
     - \-
     - 420,590
   * - :doc:`outline-4 <spares>`
     - 565b89a
     - nbt_coil_group
     - GDS, whole sign-off (PASS) with ``--record`` and with ``--release``
     - 0.605
     - 0.000
     - 0.105
     - 0
     - 0
     - 28,199
     - 421,115
   * - :doc:`strip-7 <spares>`
     - 565b89a, on outline-4
     - nbt_top
     - GDS, whole sign-off (failed: mutant bar, power goal 98.12 against 97.5 mW)
     - 0.594
     - 0.000
     - 0.154
     - 5
     - 0
     - 34,569
     - 655,064
   * - :doc:`eco2 <eco2>`
     - 138b64e, on strip-7
     - nbt_top
     - GDS, whole sign-off (failed: mutant bar, and the round-trip fault planted in ECO 1's
       copy)
     - 0.594
     - 0.000
     - 0.154
     - \-
     - 0
     - 34,569
     - 655,064
   * - :doc:`eco2 <eco2>`
     - ff23d90, on strip-7
     - nbt_top
     - GDS, whole sign-off (OPEN: mutant bar) with ``--record``
     - 0.594
     - 0.000
     - 0.154
     - \-
     - 0
     - 34,569
     - 655,064
   * - :doc:`release-1.5 <release_1_5>`
     - 853e76b to 3a64381
     - both, make signoff and make handoff
     - GDS, sign-off of outline-4 (PASS) and ECO 2 (open on the mutant bar), own checks on
       ECO 2, released layouts at their digests
     - 0.594
     - 0.000
     - 0.154
     - 5
     - 0
     - 28,199 and 34,569
     - 421,115 and 655,064
   * - :doc:`eco-reuse <eco_reuse>`
     - 5e16a68
     - nbt_top
     - cone step checked on strip-7's routed netlist, ECO 1 and ECO 2 rebuilt to GDS at their
       digests (layouts unchanged)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - :doc:`g160-probe <g160_timing>`
     - 106bea5, outline-4 and ECO 2
     - both
     - timing of the 140 MHz layouts at 6.25 ns (``--only timing``)
     - -0.287 / -0.298
     - -13.740 / -8.319
     - 0.105 / 0.154
     - \-
     - \-
     - 28,199 and 34,569
     - \-
   * - :doc:`g160 <g160_layouts>`
     - ef177dc
     - nbt_coil_group
     - GDS, whole sign-off with ``--record`` (failed on the committed views, not yet made)
     - 0.439
     - 0.000
     - 0.117
     - 0
     - 0
     - 28,835
     - 424,472
   * - :doc:`g160 <g160_layouts>`
     - 3a5f3de
     - nbt_coil_group
     - GDS, whole sign-off (PASS) with ``--record`` and with ``--release``
     - 0.439
     - 0.000
     - 0.117
     - 0
     - 0
     - 28,835
     - 424,472
   * - :doc:`g160 <g160_layouts>`
     - ef177dc, layout 1
     - nbt_top
     - GDS, sign-off timing (residual route of groups 0 and 1)
     - -0.243
     - -8.186
     - 0.158
     - 32
     - 0
     - 35,696
     - \-
   * - :doc:`g160 <g160_layouts>`
     - ef177dc, trial
     - nbt_top
     - GDS, flow figures (layout 1 without the residual route)
     - \-
     - \-
     - \-
     - 10
     - 0
     - 35,621
     - \-
   * - :doc:`g160 <g160_layouts>`
     - 93a39fa, layout 2
     - nbt_top
     - GDS, flow figures
     - 0.009
     - 0.000
     - 0.046
     - 27
     - 0
     - 36,102
     - \-
   * - :doc:`g160 <g160_layouts>`
     - 17f22a9, layout 3
     - nbt_top
     - GDS, sign-off timing
     - -0.014
     - -0.014
     - 0.150
     - 5
     - 0
     - 36,222
     - \-
   * - :doc:`g160 <g160_layouts>`
     - 17f22a9, trial
     - nbt_top
     - GDS, sign-off timing (a quarter of the strap pairs)
     - 0.021
     - 0.000
     - 0.054
     - 7
     - 0
     - 35,652
     - \-
   * - :doc:`g160 <g160_layouts>`
     - 5748a39, layout 4
     - nbt_top
     - GDS, sign-off timing (failed: one net at 303 fF)
     - 0.014
     - 0.000
     - 0.157
     - 7
     - 0
     - 35,931
     - \-
   * - :doc:`g160 <g160_layouts>`
     - 31d5124, layout 5
     - nbt_top
     - GDS, whole sign-off (OPEN: mutant bar) with ``--record``, and with ``--release``
       (failed: mutant bar alone)
     - 0.197
     - 0.000
     - 0.128
     - 8
     - 0
     - 33,947
     - 670,936
   * - :doc:`release-1.6 <release_1_6>`
     - 89b3946
     - both, make signoff and make handoff
     - GDS of both grades and the released layouts, sign-off of outline-4 and grade g160's
       coil group (PASS), ECO 2 and grade g160's top (open on the mutant bar), own checks
     - 0.197
     - 0.000
     - 0.128
     - 8
     - 0
     - 28,835 and 33,947
     - 424,472 and 670,936
   * - :doc:`mend <mend>`
     - ab89c1c
     - nbt_top
     - strip-8 of the first mend, GDS, sign-off timing only
     - 0.425
     - 0.000
     - 0.158
     - 11
     - 0
     - 35,016
     - \-
   * - :doc:`mend <mend>`
     - 0739f5c
     - nbt_top
     - strip-8, whole sign-off with ``--record`` (failed: mutant bar alone, then a pending row)
     - 0.439
     - 0.000
     - 0.155
     - 5
     - 0
     - 34,839
     - 657,970
   * - :doc:`mend <mend>`
     - 0739f5c
     - nbt_top
     - g160-strip-8, GDS, extraction failed on a net that the DEF reader split
     - flow 0.169
     - 0.000
     - flow 0.159
     - 14
     - 0
     - 33,864
     - \-
   * - :doc:`mend <mend>`
     - 7d4c61d
     - nbt_top
     - g160-strip-8 with its DEF in wiring order, whole sign-off with ``--record`` (failed:
       mutant bar alone, then a pending row)
     - 0.186
     - 0.000
     - 0.137
     - 14
     - 0
     - 33,864
     - 669,791
   * - :doc:`release-1.7 <release_1_7>`
     - 8777a66
     - both, make signoff and make ci
     - GDS of both grades, sign-off of outline-4 and grade g160's coil group (PASS), strip-8
       and g160-strip-8 (open on the mutant bar), own checks
     - 0.186
     - 0.000
     - 0.137
     - 14
     - 0
     - 28,835 and 33,864
     - 424,472 and 669,791
   * - :doc:`axi-release <axi_release>`
     - 7f1e366
     - nbt_top
     - strip-9, whole sign-off with ``--record`` (failed: mutant bar and placed-cell goal,
       then pending rows)
     - 0.541
     - 0.000
     - 0.150
     - 8
     - 0
     - 35,055
     - 657,023
   * - :doc:`axi-release <axi_release>`
     - 7f1e366
     - nbt_top
     - g160-strip-9 with its DEF in wiring order, whole sign-off with ``--record`` (failed:
       mutant bar alone, then a pending row)
     - 0.173
     - 0.000
     - 0.138
     - 8
     - 0
     - 34,275
     - 674,837
   * - :doc:`release-1.8 <release_1_8>`
     - b093523
     - both, make signoff and make ci
     - GDS of both grades, sign-off of outline-4 and grade g160's coil group (PASS), strip-9
       and g160-strip-9 (open on their pending rows), own checks
     - 0.173
     - 0.000
     - 0.138
     - 8
     - 0
     - 28,835 and 34,275
     - 424,472 and 674,837

.. image:: nbt_top_eco1_detail.png
   :alt: Cells round ECO 1's four new gates with the wires of their nets, run eco1

.. image:: nbt_coil_group_route.png
   :alt: Routed coil group, run outline-2

.. image:: nbt_coil_group_place.png
   :alt: Placed coil group, run outline-2

.. image:: nbt_top_route.png
   :alt: Routed top, run strip-5

.. image:: nbt_top_place.png
   :alt: Placed top, run strip-5

.. image:: nbt_top_congestion_route13.png
   :alt: Gcell edges over capacity at global route, route-13

.. image:: nbt_top_congestion_strip2.png
   :alt: Gcell edges over capacity at global route, strip-2

.. image:: nbt_top_congestion_strip3.png
   :alt: Gcell edges over capacity at global route, strip-3

.. image:: nbt_top_congestion_strip5.png
   :alt: Gcell edges over capacity at global route, strip-5
