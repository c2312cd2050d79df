Layer RC fit on the routed coil group (rc-1)
============================================

The first measurement of the layer RC before routing (route-1, section Layer RC and stage
margins) compared the placement estimate with the flow's own extraction. The checks now compare
it with OpenRCX, run with the kit's rules at nominal on the final DEF as sign-off runs it. On the
signed-off coil group that reads 226.4 pF of wire where the flow's extraction reads 231.5 pF,
and 4,894 kohm of summed net resistance where the flow's reads 1,081 kohm, because the flow's
extraction gives a via cut 2 ohm and OpenRCX the LEF's 20 ohm.

Cause
-----

``make check-rc`` on the signed-off layout with the kit's table ended::

   total net capacitance: estimate 478.0 pF, extracted 449.9 pF, +6.25%
   wire capacitance: estimate 254.5 pF, extracted 226.4 pF, +12.42%
   slack error on the 200 worst endpoints: mean -0.228 ns, largest -0.500 ns at u_detector.cross_im_high[22]$_DFF_PN0_/D, 124 over 0.2 ns
   rc correlation: FAIL, capacitance off by +6.25% (limit 5.0%), 124 endpoints off by more than 0.2 ns

The kit's table gives Metal2 to Metal5 up to 5.8 times the wire resistance that OpenRCX extracts
(2.535e-03 against 4.4e-04 kohm/um on Metal2) and its vias a tenth of the LEF's resistance. The
platform took signal wires as the mean of Metal2 and Metal3 (1.760e-04 pF/um), while the routed
signal wire lies 21% on Metal2, 31% on Metal3, 29% on Metal4 and 19% on Metal5, and OpenRCX reads
it at 1.52e-04 pF per estimated micron.

Fix
---

``make rc-fit`` fitted the values in the technology reference (section Layer RC), and
``flow/platform.tcl`` writes them in place of the kit's table. The coil group was rebuilt from
synthesis with them in a separate clone, with its own build folder, by ``make final``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Signed off, kit table
     - Rebuilt, fitted
   * - Synthesis estimate, slack (ns)
     - 0.06
     - 0.02
   * - Cells (no fill)
     - 27,554
     - 26,756
   * - Cell area (um2)
     - 408,378
     - 403,813
   * - Clock tree cells
     - 446
     - 428
   * - Hold cells
     - 318
     - 353
   * - Antenna diodes
     - 18
     - 11
   * - Setup WNS at global route, slow (ns)
     - 0.622
     - 0.621
   * - Overflow at global route (gcell edges)
     - 2
     - 1
   * - Setup WNS final (flow), slow (ns)
     - 0.526
     - 0.609
   * - Hold WNS final (flow), fast (ns)
     - 0.051
     - 0.096
   * - DRC markers (router)
     - 0
     - 0
   * - Total net capacitance, estimate against OpenRCX
     - +6.25%
     - -1.53%
   * - Slack error, 200 worst endpoints
     - -0.500 ns at worst, 124 over 0.2 ns
     - -0.215 ns at worst, 13 over 0.2 ns
   * - Global-route estimate, largest optimism on critical endpoints
     - 0.510 ns
     - 0.180 ns

The check on the rebuilt group still fails::

   slack error on the 200 worst endpoints: mean -0.084 ns, largest -0.215 ns at u_config.history_write_data[11]$_DFF_PN0_/RESET_B, 13 over 0.2 ns
   rc correlation: FAIL, 13 endpoints off by more than 0.2 ns

All 13 are recovery checks on the ``rst_n`` tree, estimated pessimistically. ``make
check-margins`` passes on the rebuilt group with the margins first derived on it (1.20, 0.55
and 0.25 ns), and fails with margins of 0. On the signed-off layout the global-route estimate was
0.510 ns optimistic, so those margins fail there, as they should for the old layer RC.

Both checks were seen to fail on bad input: the layer RC with every capacitance scaled by 1.3
reads +13.23% and 175 endpoints over 0.2 ns, and margins of 0 leave 33 endpoints beyond them.

Not run
-------

Sign-off was not run on the rebuilt group, and the signed-off layout in the project's build
folder is unchanged (its GDS is still ``f5722cd7...``). Both are rebuilt from the new set-up by
the next ``make`` of the level and must be signed off again then. The hold repair and the
views of the rebuilt group were not compared with the top's needs. The top has no routed
database yet, so neither check was run on it.
