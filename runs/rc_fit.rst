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

Layer RC and stage margins on the routed top (route-13)
=======================================================

Both checks were run on the routed top of route-13 (``make check-rc-nbt_top
check-margins-nbt_top``), with OpenRCX at nominal on its final DEF (38,056 nets). The coil
groups are macros at the top and are timed by their slow Liberty view, which was written from
the group's own extracted parasitics (outline-1), so the figures below cover the top's own nets
and endpoints only. The layer RC is the set-up's present one, fitted on the coil group. Both
checks fail::

   total net capacitance: estimate 914.0 pF, extracted 1119.4 pF, -18.35%
   wire capacitance: estimate 589.5 pF, extracted 794.9 pF, -25.84%
   slack error on the 200 worst endpoints: mean +0.029 ns, largest +1.147 ns at u_core_registers.response_data[12]$_DFFE_PP0P_/D, 10 over 0.2 ns
   grt: 233 critical endpoints, estimate optimistic by +0.025 ns on average, by +0.736 ns at worst (u_loop_combiner.receive_error[9]$_DFF_PP0_/D), 4 beyond the margin

The requirement's own margin rule holds at every stage: no endpoint that met its margin fails
setup after extraction. The check's second rule fails, with 8, 24 and 4 critical endpoints
estimated more optimistically than the placement, clock tree and global-route margins. Of the
ten endpoints beyond 0.2 ns, six are the configuration readback of the coil groups into
``u_core_registers.response_data``, one is the broadcast ``phasor_valid`` of group 3 and three
are scan paths.

Cause
-----

The fit on the top (``make rc-fit LEVEL=nbt_top``) against the same fit on the coil group:

.. list-table::
   :header-rows: 1

   * - Figure
     - Coil group (outline-1)
     - Top (route-13)
   * - Routed signal wire, Metal2 / Metal3 / Metal4 / Metal5
     - 20 / 34 / 28 / 18%
     - 10 / 31 / 18 / 41%
   * - Metal3 / Metal5 capacitance (pF/um)
     - 1.593e-04 / 1.331e-04
     - 1.748e-04 / 1.827e-04
   * - Routed against estimated length, signal nets
     - 1.027
     - 1.148
   * - Signal wire per estimated micron (pF/um)
     - 1.527e-04
     - 2.063e-04
   * - Signal wire per estimated micron (kohm/um)
     - 1.397e-03
     - 1.358e-03
   * - Via resistance, Via1 to Via4 (ohm a cut)
     - 20.1 to 20.3
     - 20.1 to 20.2

Vias and wire resistance agree between the levels. Two effects make the top's wire heavier.
The strip carries the broadcast, gather, sample and residual buses side by side, 41% of its
signal wire on Metal5, where the neighbours on both sides raise the capacitance per routed
micron by 37% over the coil group's sparse Metal5. Long nets are also detoured. Nets of 200 to
1,000 um estimated length are routed 18 to 21% longer than estimated (2 to 4% in the coil
group), and 200 nets of over 100 um are routed at more than twice their estimate, 107 mm of
extra wire in all. Most of them (165) lie along the north edge of the strip between x = 1,500
and 3,000 um, in front of the pins of groups 1 and 2 and around the fixed broadcast registers. Net ``net12268``
is one of them: driver and load both sit at y = 533 um, 247 um apart, and its route dips to
y = 154 um, 1,029 um in all. The readback paths that miss the slack bound pass through several
such nets driven by size 1 repeaters, whose extracted load is up to 2.6 times the estimate.

No single wire RC can hold both levels. Within 5% of total net capacitance, the coil group needs
about 1.42e-04 to 1.73e-04 pF per estimated micron and the top about 1.91e-04 to 2.19e-04.

Candidate fit
-------------

The top's own fitted values were measured on the same layout without a rebuild
(``RC_LAYER_RC`` set to the fitted file). They were not written into the set-up.

.. list-table::
   :header-rows: 1

   * - Figure on route-13
     - Set-up (coil group fit)
     - Top's own fit
   * - Total net capacitance, estimate against OpenRCX
     - -18.35%
     - +0.35%
   * - Slack error, 200 worst endpoints
     - +1.147 ns at worst, 10 over 0.2 ns
     - +0.712 / -0.462 ns at worst, 44 over 0.2 ns
   * - Critical endpoints beyond the margin, placement / clock tree / global route
     - 8 / 24 / 4
     - 2 / 3 / 0
   * - Largest global-route optimism
     - 0.736 ns
     - 0.158 ns

The top's own fit meets the capacitance bound and the global-route margin, but not the slack
bound. Six readback and broadcast endpoints stay optimistic by up to 0.712 ns because of the
detours, and 38 endpoints become pessimistic by up to 0.462 ns, 26 of them into ``m_axis_tdata``
of the output ordering. A refit of the top's
layer RC is needed for the capacitance. The slack bound also needs the detours at the north edge
of the middle of the strip to be removed in the floorplan, since no placement estimate sees them.

Checks
------

Both checks were seen to fail on bad input at the top. With every capacitance scaled by 1.3 the
capacitance reads -2.55%, within its bound, but 41 endpoints are over 0.2 ns, so the run fails.
Margins of 0 fail at every stage. In the same build the coil group of outline-1 passes both
checks as before (-1.83%, largest slack error -0.191 ns, global-route optimism at most 0.285 ns).

Not run
-------

The set-up was not changed, and neither level was rebuilt with a new layer RC. The candidate
values rest on route-13 alone, and the detours will change with the top's floorplan, so they
must be fitted again on the next routed top.

Clock nets' own layer RC on strip-3 and outline-1
=================================================

The global route estimate of strip-3 put the clock pins of the ``core_clk`` registers 0.29 to
0.45 ns later than sign-off's extraction, because it priced the clock nets at the signal nets'
values per layer. The clock nets now have values of their own, fitted with ``make rc-fit`` on
the clock nets of strip-3 and outline-1, and both estimates read them (the technology
reference, section Layer RC, Clock nets). Neither level was rebuilt. The checks were run on the
routed layouts of release 1.1 in a separate build folder, with the set-up's values and with the
clock values.

Cause
-----

The estimates were measured on strip-3 by changing one value at a time. On global routes every
clock net is priced by the layer values, and ``set_wire_rc -clock`` changes no net. On a
placement the nets at the register clock pins take ``set_wire_rc -signal``, and the upper
levels of the tree take the values of Metal2 and Metal3 in the router (``set_wire_rc -clock``
in OpenROAD itself, read on the DEF). The clock wire values that the set-up carried therefore
priced nothing. In the router the tree's non-default rule changes neither estimate.

.. list-table:: Clock nets of strip-3, estimate against OpenRCX at nominal, signal values
   :header-rows: 1

   * - Nets
     - Extracted
     - Placement estimate
     - Global route estimate
   * - 695 leaves, capacitance
     - 10.32 pF
     - +38.1%
     - +17.0%
   * - 695 leaves, resistance
     - 280 kohm
     - -25.4%
     - +9.0%
   * - 273 trunks, capacitance
     - 8.93 pF
     - +4.8%
     - +25.1%
   * - 273 trunks, resistance
     - 116 kohm
     - +12.4%
     - +2.7%

The same measurement found that the flow's stages read the layer RC from
``LAYER_PARASITICS_FILE`` and else from ``setRC.tcl``, never from ``SET_RC_TCL``. Every stage
of the top, strip-3 included, timed on the coil group's values, which ``make check-rc`` on
strip-3 reads as::

   total net capacitance: estimate 957.1 pF, extracted 1157.0 pF, -17.27%
   slack error on the 200 worst endpoints: mean -0.011 ns, largest +1.552 ns at u_loop_combiner.receive_error[19]$_DFF_PP0_/D, 6 over 0.2 ns

Fix
---

The platform sets ``LAYER_PARASITICS_FILE`` from ``SET_RC_TCL``. ``flow/rc_fit.py`` fits the
clock values per layer of global route, and per estimated micron for trunks and leaves apart,
with the wire resistance fitted to the extracted metal without the routed cuts. A first fit to
the whole resistance gave the trunks 8.39e-04 kohm/um and put strip-3's clock pins 0.04 to
0.24 ns late on a placement, with 28 endpoints over 0.2 ns. ``flow/clock_parasitics.tcl``
estimates at the clock values, then at the signal values, and reads the first estimate back
for the clock nets. The clock tree hooks, the global-route hook and the checks use it. With
the set-up's files in place of the clock files, the checks give the figures of release 1.1
exactly.

.. list-table::
   :header-rows: 1

   * - Figure
     - Signal values
     - Clock values
   * - outline-1, placement: capacitance, over 0.2 ns, largest
     - -1.83%, 0, -0.191 ns
     - -2.04%, 0, -0.189 ns
   * - outline-1, global route: capacitance, over 0.2 ns, largest
     - -0.92%, 1, -0.223 ns
     - -1.13%, 0, -0.199 ns
   * - outline-1, clock pins, placement / global route
     - +0.038 to +0.084 / +0.059 to +0.116 ns
     - -0.014 to +0.025 / -0.004 to +0.029 ns
   * - strip-3, placement: capacitance, over 0.2 ns, largest
     - -0.81%, 11, +0.905 ns
     - -1.25%, 19, +0.890 ns
   * - strip-3, global route: capacitance, over 0.2 ns, largest
     - -0.22%, 7, +0.297 ns
     - -0.58%, 3, +0.314 ns
   * - strip-3, clock pins of ``core_clk`` registers, placement / global route
     - +0.020 to +0.153 / +0.290 to +0.451 ns
     - -0.055 to +0.100 / -0.007 to +0.066 ns
   * - strip-3, clock pins of the coil groups, placement / global route
     - +0.073 to +0.098 / +0.200 to +0.257 ns
     - +0.022 to +0.035 / -0.004 to +0.025 ns
   * - strip-3, ``axi_clk`` registers, placement / global route
     - +0.040 to +0.071 / +0.071 to +0.148 ns
     - +0.007 to +0.033 / -0.002 to +0.032 ns
   * - Largest stage errors, outline-1 (placement, clock tree, global route)
     - 0.441, 0.385, 0.285 ns
     - 0.441, 0.390, 0.288 ns
   * - Largest stage errors, strip-3
     - 3.479, 1.493, 0.738 ns
     - 3.479, 1.515, 0.787 ns

Clock pins are the estimate's arrival less the extracted one at the slow corner, timed apart
from the check with the same estimates. ``make
check-rc`` on strip-3 with the clock values ends::

   slack error on the 200 worst endpoints: mean -0.041 ns, largest +0.890 ns at u_loop_combiner.receive_error[19]$_DFF_PP0_/D, 19 over 0.2 ns
   rc correlation, placement estimate: FAIL, 19 endpoints off by more than 0.2 ns

Of the 19, four are the optimistic repeater paths to and from the coil groups (0.67 to
0.89 ns), and 15 are ``m_axis_tdata`` registers, 0.20 to 0.25 ns pessimistic, eight more than
with the signal values, whose late clock pins had moved their capture later. The global route
estimate keeps three optimistic endpoints over 0.2 ns, two ``stored_data[118]`` registers of
the output ordering (+0.21 ns) and ``u_coil_group_3/sample_data[79]`` (+0.314 ns). By the
derivation rule of the stage margins, strip-3's global-route error of 0.787 ns raises the
top's global-route margin from 0.80 to 0.85 ns. ``make check-margins`` passes at both levels
with the margins of the set-up, and the negative runs of both checks fail as they should.

Not run
-------

Neither level was rebuilt with the clock values or with the top's own layer RC in its stages,
so the figures above time layouts whose repairs ran on other values. The flow's clock tree and
global-route steps were run once on outline-1's placement and once on strip-3's, in a scratch
folder, to see the hooks read the clock estimate back for both scenes at every estimate. Their
layouts were not routed or signed off. The coil group's values per layer of global route were
fitted on outline-1, whose signal values are still those per routed micron of route-1.
