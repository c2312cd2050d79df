Layer RC before routing
=======================

Placement, the clock tree and synthesis estimate wires from the layer RC that the technology
set-up writes into ``setRC.tcl``. The values are fitted against OpenRCX on the routed coil
group, with the kit's extraction rules at nominal on the final DEF, as sign-off extracts. The
requirements (section Flow bring-up) bound the estimate on the final routed block to 5% of
total net capacitance and 0.2 ns of slack on the 200 worst setup endpoints.

Method
------

``make rc-fit`` runs the fit on the routed level. It extracts the final DEF with OpenRCX,
reads the routed length of every net per layer and its via cuts per via layer from the DEF,
and the total capacitance and summed resistance of every net from the extraction.

- Per layer, the capacitance and resistance per micron of Metal2 to Metal5 and the resistance
  of each via layer are fitted by least squares over the signal nets. These values serve the
  estimates on the global routes, which know the layer of each wire.
- Placement estimates know no layer. ``flow/rc_fit.tcl`` takes the estimated length of every
  net from a placement estimate at 1 pF and 1 kohm per micron, and one capacitance and one
  resistance per estimated micron are fitted by least squares through the origin, for signal
  and clock nets apart. The fit weights long nets most, since they carry the wire delay.

Metal1 carries no routed signal wire, so it keeps the plate, fringe and sheet values of the
technology LEF at minimum width. The fitted via resistance is within 1% of the LEF's, so the
set-up takes the LEF's values for all six via layers.

Fitted values
-------------

Fitted on the signed-off coil group, 29,286 signal nets and 449 clock nets.

.. list-table::
   :header-rows: 1

   * - Layer
     - Routed signal wire
     - Resistance (kohm/um)
     - Capacitance (pF/um)
   * - Metal2
     - 21.5%
     - 4.396e-04
     - 1.404e-04
   * - Metal3
     - 31.1%
     - 4.411e-04
     - 1.604e-04
   * - Metal4
     - 28.5%
     - 4.339e-04
     - 1.501e-04
   * - Metal5
     - 18.9%
     - 4.406e-04
     - 1.356e-04
   * - Via1 to Via4
     - 201,528 cuts
     - 20 ohm a cut
     -
   * - Signal wire, per estimated micron
     - 1,396 mm estimated, 1,433 mm routed
     - 1.413e-03
     - 1.520e-04
   * - Clock wire, per estimated micron
     - 55 mm estimated, 59 mm routed
     - 2.379e-03
     - 1.281e-04

The signal wire resistance per estimated micron is three times that of the metal because the
vias carry 85% of the summed net resistance (20 ohm a cut against 0.44 ohm per micron). The kit's
own table, which the set-up used before, gives Metal2 to Metal5 between 6.3e-04 and 2.5e-03
kohm/um and its vias 2 ohm a cut, and estimated signal wires as the mean of Metal2 and Metal3.

A refit on the coil group rebuilt with these values gave the signal wire 1.508e-04 pF/um and
1.416e-03 kohm/um, within 1% of the values above.

Results
-------

``make check-rc`` times the routed level at the slow corner with its SDC, once with the placement
estimate of the set-up's layer RC and once with the OpenRCX extraction, and compares total net
capacitance (wire and pins) and the setup slack of the 200 endpoints that are worst after
extraction. It fails on a miss of either bound, on a missing file or endpoint, and when a copy of
the layer RC with every capacitance scaled by 1.3 passes.

.. list-table::
   :header-rows: 1

   * - Layout and layer RC
     - Total net capacitance
     - Slack error, 200 worst endpoints
     - Over 0.2 ns
   * - Signed-off coil group, kit table
     - 478.0 against 449.9 pF (+6.25%)
     - mean -0.228 ns, largest -0.500 ns
     - 124
   * - Signed-off coil group, fitted
     - 444.0 against 449.9 pF (-1.31%)
     - mean -0.071 ns, largest -0.254 ns
     - 8
   * - Coil group rebuilt with the fitted values
     - 446.3 against 453.2 pF (-1.53%)
     - mean -0.084 ns, largest -0.215 ns
     - 13

A negative error is a pessimistic estimate. The capacitance bound holds. The slack bound is still
missed by up to 15 ps on the rebuilt group, and every endpoint that misses it is a recovery check
of the ``rst_n`` tree, whose chain of small repair buffers drives short nets that the placement
estimate takes as longer than they are routed. Long nets detoured round the RAMs are estimated
short by the same fit (up to +0.24 ns on the signed-off group), so one wire RC cannot take out
both errors.

``make signoff`` runs both checks at both levels. At the top the coil groups are timed by their
Liberty views, which carry the group's own extracted parasitics, so the top's check covers its
own nets and endpoints.

The values above do not hold at the top. On route-13 they read the top's total net capacitance
18.35% low and ten of its 200 worst endpoints more than 0.2 ns optimistic, because the strip's
buses fill Metal5 and its long nets are detoured. Within 5% of total net capacitance, the coil
group needs about 1.42e-04 to 1.73e-04 pF per estimated micron and the top about 1.91e-04 to
2.19e-04, so one wire RC cannot serve both levels.
