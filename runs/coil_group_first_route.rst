First routed coil group (route-1)
=================================

The coil group of commit 6e56b1a was taken from placement to GDS with ``make final`` and
``make views``, and judged by whole sign-off runs. Every layout and timing check passed in the
first run, which failed on the testbench, on gate-level simulation from a random start, on 28
unread configuration inputs and on the missing record of its figures. Once those were mended
outside the layout, the same layout was signed off.

Clock tree and repair
---------------------

The tree for ``core_clk`` has 446 buffers and inverters, 8 sinks a leaf at most and nine
levels. On the placement estimate the tree builder gave a latency of 1.23 to 1.33 ns, a skew
of 96 ps, a largest slew of 83 ps at a register and 57.6 mm of clock wire.

The RAM clock pins are sinks of the same tree. After extraction they see the clock at 1.14 to
1.18 ns at the slow corner, while the registers see it at 1.14 to 1.25 ns (mean 1.21 ns), so
no RAM is clocked late against the flops around it. The flop that captures the state RAM's
read data is clocked 0.10 ns before the RAM, which the read path can afford::

   0.00    1.18 ^ u_state_re.u_macro/A_CLK (RM_IHPSG13_2P_256x32_c2_bm_bist)
   5.57    6.75 ^ u_state_re.u_macro/A_DOUT[12] (RM_IHPSG13_2P_256x32_c2_bm_bist)
   0.02    6.97 ^ u_state_re.a_capture[12]$_DFF_PN0_/D (sg13g2_sdfrbp_1)
   0.00    8.22 ^ u_state_re.a_capture[12]$_DFF_PN0_/CLK (sg13g2_sdfrbp_1)
           0.72   slack (MET)

Hold repair after the tree found 183 endpoints below the 0.1 ns margin, the worst of them a RAM
input (``u_history.u_macro/A_DIN[58]`` at -0.64 ns), and cleared them with 293 delay cells.
Repair at global route added 25 more.

Global route
------------

Global routing on Metal2 to Metal5 with the capacity cuts of the flow left 6 gcell edges over
their adjusted capacity after the first route and 2 after the repairs, all with free tracks.
The tightest area, (590.4, 360.0) to (619.2, 388.8) um in the main logic south of the
imaginary state RAM, asks 105% of what detailed routing can fill, and 0.1% of the die lies
above 100%.

Metal2 ends at 35% and Metal3 at 27% of its derated capacity. Detailed routing closed with
no violation, and antenna repair after it bridged 80 nets and added 2 diodes to the 16 of
global routing.

Figures by stage
----------------

The stages before sign-off time the layout with the router's estimates or with the nominal
OpenRCX extraction. Sign-off scales that extraction by 1.12 for the slow corner and by 0.88
for the fast one.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - Global route
     - Final (flow)
     - Sign-off
   * - Setup WNS, slow (ns)
     - 0.343 (ideal clock)
     - 0.622
     - 0.526
     - 0.456
   * - Hold WNS, worse corner (ns)
     - -0.659 (ideal clock)
     - 0.100
     - 0.051
     - 0.045
   * - Cells (no fill)
     - 26,308
     - 27,552
     - 27,554
     - 27,554
   * - Cell area (um2)
     - 395,180
     - 408,367
     - 408,378
     - 408,378
   * - Overflow (gcell edges)
     - \-
     - 2
     - \-
     - \-
   * - DRC markers
     - \-
     - \-
     - 0 (router)
     - 0 (kit deck)

The layout run took about a minute on 8 threads (tree and repair 5 s, global route 3.5 s,
detailed route 2 s, final report and GDS 11 s, three views 3.5 s), and sign-off 11 minutes 43
seconds.

Sign-off
--------

``signoff run signoff/nbt_coil_group.toml -j 8`` on the working tree ended::

   PASS  slack        42 of 42 items passed, 156 s
   PASS  routing      6 of 6 items passed, 212 s
   PASS  clocks       10 of 10 items passed, 214 s
   PASS  lvs          11 of 11 items passed, 240 s
   PASS  ir           2 of 2 items passed, 426 s
   PASS  drc          3 of 3 items passed, 700 s
   figures: ... setup_slack_ns=0.45623 hold_slack_ns=0.045458 ...
   SIGNOFF FAIL nbt_coil_group (not signed off): 23 passed; failed: bench, coverage, mutants, gatesim, structure, record

Its clock figures are a latency of 1.25 ns, a skew of 0.077 ns, a skew of 0.044 ns at the port
registers and a clock slew of 54 ps. The worst hold path at the fast corner ends at a state
RAM input (0.045 ns). Static IR drop is 0.04% with ideal supplies at the TopMetal1 pins, and
power 23.7 mW on the bench's workload.

The failures and their causes stand in the pending list:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - structure
     - 28 unread inputs
     - ``config_write_data[31:4]`` are unread by design, since only bits 3:0 of a
       configuration word are stored. The sign-off configuration needs an allowance.
   * - bench, coverage, mutants
     - 9 errors in run ``registers``
     - A read of 0002 answers 3 where the bench expects 0, on the RTL. The testbench was
       being edited in the working tree during this run.
   * - gatesim
     - 20 of 20 runs
     - Run ``registers`` fails as on the RTL. The other runs fail from random start 2 on
       the assertions of ``nbt_stream_output`` (lines 80 and 119) in the first clock
       cycles, on both the synthesized and the routed netlist. ``core_rst_n`` is 0 from time
       0 without a falling edge, so the reset synchronizer clears only at the first clock
       edge, while the stream output, out of reset from its random start, checks random
       state.
   * - record
     - no row
     - ``runs/signoff.csv`` is written by a run with ``--record``.

A second run on the same layout, with the pending rows in place and ``--record``, wrote the
figures to ``runs/signoff.csv`` and ended::

   SIGNOFF OPEN nbt_coil_group (not signed off): 23 passed; open: bench, coverage, mutants, gatesim, structure; not applicable: frozen, rebuilt, levels, goals, faults, record

After the register block was changed to follow the register map (aca4aec), synthesis gave
the same coil group netlist, so the layout stood, and a third run passed the bench, coverage
and mutants. Gate-level simulation and the unread inputs remain open, and the rows of the
checks that now pass were taken off the pending list.

With the testbench giving both resets a falling edge before the first clock edge (07aaef5)
and the unread configuration bits allowed in the sign-off configuration (a3a09d2), a fourth
whole run on the same layout, at a6a353b, with an empty pending list, passed every check in
16 minutes::

   PASS  gatesim      20 of 20 items passed, 577 s
   PASS  mutants      2 of 2 items passed, 834 s
   PASS  drc          3 of 3 items passed, 954 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS nbt_coil_group: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

The platform then changed for the top's GDS merge, and the rebuild gave the same DEF,
netlist and views but a GDS that differed in its dates alone. Since the top's sign-off holds
the coil group's GDS to the file of the group's own run, the final stage now clears those
dates, and a fifth whole run at e67d818 signed off that GDS (SHA-256 ``f5722cd7...``) with
the same figures::

   SIGNOFF PASS nbt_coil_group: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

Layer RC and stage margins
--------------------------

The routed layout was timed at the slow corner once more with the wire estimates of the
earlier stages, endpoint by endpoint against extraction. This was measured once with a
script of the run, before the project's own check of it (``make check-rc``) existed.

.. list-table::
   :header-rows: 1

   * - Comparison
     - Total net capacitance
     - 200 worst setup endpoints
   * - Layer RC before routing (``setRC.tcl``) against nominal OpenRCX
     - 478.0 against 455.0 pF (+5.1%)
     - estimate lower by 0.177 ns on average, by 0.431 ns at worst
   * - Global-route estimate against sign-off's slow extraction
     - \-
     - estimate higher by 0.103 ns on average, by 0.510 ns at worst

The layer RC of the platform takes signal wires as the mean of Metal2 and Metal3, while the
routed signal wire lies 21% on Metal2, 31% on Metal3, 29% on Metal4 and 19% on Metal5,
whose capacitance per micron is less than half that of Metal3. The capacitance therefore
misses the 5% bound of the requirements by 0.1 point, and single endpoints miss the 0.2 ns
bound on slack, both on the pessimistic side. Over all
10,463 endpoints the global-route estimate was at most 0.77 ns optimistic
(``engines[1].u_engine.left_re[9]``, 1.894 ns at global route and 1.124 ns signed off), and
no endpoint came near failing, since the least slack at global route was 0.622 ns.

Not run: flat timing of the top with this group, the kit's density rules (sign-off leaves
them out unless asked) and the stricter antenna deck. The group's LEF abstract carries the
antenna areas of its pins, so the top's antenna check sees the gates behind them.
