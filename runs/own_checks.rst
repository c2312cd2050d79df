Scan, reset and flat timing checks (flat-1, flat-2, flat-3)
===========================================================

The three checks of ``checks/checks.mk`` were run on the top of run route-10 (commit 643ab31)
with the routed coil group of run route-1, on 4 threads. The top in ``build/nbt_top`` was
placed only, so the inputs were copied from the run's export into ``build/own_checks/inputs``
together with sign-off's extraction of both levels (the coil group's from its whole sign-off
run, the top's from its ``--only slack,electrical`` run), and the targets were pointed at
them::

   I=build/own_checks/inputs
   make check-flat CHECK_TOP_RESULTS=$I/route-10/nbt_top CHECK_GROUP_RESULTS=$I/nbt_coil_group \
     FLAT_PARASITICS=signoff FLAT_TOP_SIGNOFF=$I/route-10/signoff_top FLAT_GROUP_SIGNOFF=$I/signoff_group
   make check-scan CHECK_TOP_RESULTS=$I/route-10/nbt_top CHECK_GROUP_RESULTS=$I/nbt_coil_group
   make check-reset CHECK_TOP_RESULTS=$I/route-10/nbt_top CHECK_GROUP_RESULTS=$I/nbt_coil_group

The scan check passed in 230 s and the reset check in 2 s. The flat timing check failed at the
slow corner in 94 s for both corners.

Flat timing
-----------

Setup misses by 37 ps on three endpoints at the slow corner, the same three that sign-off's
run on the top alone reports::

   -0.037 u_coil_group_0/u_prediction.residual_data[98]$_DFFE_PN0P_ -> u_stream_output.group_tags[0].halves[0].stored_data[98]$_DFF_PP0_
   -0.018 u_init_sweep.sweep_done$_DFF_PP0_ -> u_loop_memory.frequency_data[31]$_DFFE_PP0P_
   -0.013 u_coil_group_0/u_prediction.residual_data[98]$_DFFE_PN0P_ -> u_stream_output.group_tags[0].halves[1].stored_data[98]$_DFF_PP0_
   flat timing slow: FAIL, setup WNS -0.037 ns

Sign-off read these endpoints at -0.030, -0.018 and -0.007 ns with the coil group's timing
view. Flat timing reads the two paths out of group 0 6 to 7 ps worse, since it times the
group's own clock tree and output register in place of the view's arcs. The insertion delay
and the skew are well within their limits at both corners.

The same check on route-3, the first route that reached sign-off, shows the phasor broadcast
that the later routes mended:

.. list-table::
   :header-rows: 1

   * - Figure, slow corner unless named
     - route-3
     - route-10
   * - Setup WNS / TNS (ns)
     - -0.620 / -1.291
     - -0.037 / -0.068
   * - Worst setup path
     - ``u_phasor_generator.phasor_demod_im[1]`` to ``u_coil_group_3/word_demod_im[1]``
     - ``u_coil_group_0/u_prediction.residual_data[98]`` to ``u_stream_output``
   * - Hold WNS, fast corner (ns)
     - 0.045
     - 0.045
   * - Core clock insertion delay (ns)
     - 2.624
     - 2.587
   * - Core clock skew, 14,439 registers (ns)
     - 0.322
     - 0.320
   * - Skew within the top / within each coil group (ns)
     - 0.199 / 0.081
     - 0.185 / 0.081

The worst hold path at the fast corner is the same in both, the write address of a coil
group's real state RAM (+0.045 ns), which the coil group's own sign-off also reports.

The source of the parasitics decides the verdict on route-10:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Setup WNS slow
     - Hold WNS fast
     - Insertion slow
     - Skew slow
   * - Sign-off's extraction of both levels
     - -0.037
     - 0.045
     - 2.587
     - 0.320
   * - The flow's extraction scaled by 1.12 and 0.88
     - 0.009
     - 0.025
     - 2.446
     - 0.327

The flow's extraction reads 46 ps better setup and 20 ps worse hold. By default the check
therefore reads sign-off's extraction of a level wherever it is at least as new as the level's
final DEF, and says in its log which one it read.

On outline-1 and route-13 (flat-2)
----------------------------------

With both levels rebuilt in the checkout's build folder and signed off there, the three
targets ran on their default inputs (``make check-flat check-scan check-reset``, commit
88c7e45), and flat timing read sign-off's extraction of both levels. All three passed, and
each broken copy that the scan and reset targets build failed as it must::

   flat timing slow: PASS
   flat timing fast: PASS
   top: chain 8 stitched 809 measured 809 wrong bits 0
   top: scan shift: PASS
   top_reset_cut: scan shift: FAIL, 2 chains broken, 2101 reset pin changes
   top: reset unknowns: PASS
   top_cut: reset unknowns: FAIL

.. list-table::
   :header-rows: 1

   * - Figure, slow corner unless named
     - flat-1 (route-10 with route-1)
     - flat-2 (route-13 with outline-1)
   * - Setup WNS / TNS (ns)
     - -0.037 / -0.068
     - +0.383 / 0.000
   * - Worst setup path
     - ``u_coil_group_0/u_prediction.residual_data[98]`` to ``u_stream_output``
     - ``u_coil_group_0/u_config.config_read_valid`` to ``u_core_registers.response_data[4]``
   * - Hold WNS, slow / fast (ns)
     - \- / 0.045
     - 0.186 / 0.078
   * - Core clock insertion delay, slow / fast (ns)
     - 2.587 / 1.164
     - 2.305 / 1.067
   * - Core clock skew, 14,439 registers, slow / fast (ns)
     - 0.320 / \-
     - 0.277 / 0.145
   * - Skew within the top / within each coil group, slow (ns)
     - 0.185 / 0.081
     - 0.104 / 0.088

The scan check read every chain back: two of 1,259 flops in each coil group, and at the top
the eight group chains, the AXI chain of 809 flops and the four core chains of 1,091 and
1,092 flops. The RAMs' clock pins arrive between 1.926 and 2.199 ns at the slow corner,
within the registers' spread.

From a clean checkout (signoff-1)
---------------------------------

``make signoff`` was run in a fresh clone of commit 23526e0 with an empty build folder, on 8
threads. It rebuilt both levels, signed off each in a whole run and ran the five own checks,
in 30 minutes::

   PASS signoff-nbt_coil_group
       SIGNOFF PASS nbt_coil_group: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   PASS signoff-nbt_top
       SIGNOFF PASS nbt_top: 31 passed; not applicable: frozen, rebuilt, faults
   PASS check-flat
   PASS check-scan
   PASS check-reset
   PASS check-rc
   PASS check-margins
   7 passed, 0 failed

The record check of each level found its figures within 2% of ``runs/signoff.csv``, which
outline-1 and route-13 wrote, and the own checks gave the figures of flat-2. A first such run
at 2321909 had stopped at the top's timing views, whose SDC did not exist yet.

Clock figures for chip integration (flat-3)
-------------------------------------------

The integration reference needs the mean ``core_clk`` arrival, against which the chip balances
its tree, and how far the two clock edges may part at the pins. The flat timing check now also
reports both, from the worst setup and hold slack of the paths between the clocks. It was run
at commit 2d7915d on 2 threads, on the layouts and sign-off extractions of flat-2, with its
outputs in a separate folder::

   make check-flat CHECK_THREADS=2 CHECK_OUT=<own folder> CHECK_TOP_RESULTS=<route-13> \
     CHECK_GROUP_RESULTS=<outline-1> FLAT_PARASITICS=signoff \
     FLAT_TOP_SIGNOFF=<route-13 sign-off> FLAT_GROUP_SIGNOFF=<outline-1 sign-off>

Both corners passed in 2 minutes, and every figure of flat-2 came out the same. The new lines::

   core_clk_mean_insertion_ns 2.162                 core_clk_mean_insertion_ns 1.017
   crossing_axi_clk_to_core_clk_setup_ns 1.422      crossing_axi_clk_to_core_clk_setup_ns 4.864
   crossing_axi_clk_to_core_clk_hold_ns 1.091       crossing_axi_clk_to_core_clk_hold_ns 0.354
   crossing_core_clk_to_axi_clk_setup_ns 3.405      crossing_core_clk_to_axi_clk_setup_ns 5.487
   crossing_core_clk_to_axi_clk_hold_ns 0.408       crossing_core_clk_to_axi_clk_hold_ns 0.184
   axi_clk_late_tolerance_ns 0.408                  axi_clk_late_tolerance_ns 0.184
   axi_clk_early_tolerance_ns 1.091                 axi_clk_early_tolerance_ns 0.354

The left column is the slow corner and the right the fast one. The fast corner binds both ways,
on the hold of ``u_init_sweep.core_ready`` into ``u_register_block.core_ready_seen`` (lag) and
on the hold of the request data into ``u_request_handshake.core_request_data`` (lead).

.. list-table::
   :header-rows: 1

   * - Figure, fast corner
     - flat-2
     - flat-3
   * - Setup WNS / hold WNS (ns)
     - 2.229 / 0.078
     - 2.229 / 0.078
   * - Core clock mean insertion delay (ns)
     - not reported
     - 1.017
   * - ``axi_clk`` may lag / lead ``core_clk`` at the pins (ns)
     - not reported
     - 0.184 / 0.354

A copy of the functional SDC with the two clocks made asynchronous was run at the slow corner
and stopped as it must (``flat timing slow: FAIL, no timed path from axi_clk to core_clk``).
Not run: the typical corner and the ``shift`` mode, and no crossing figure was checked against
a simulation with the clock edges moved apart.

Faults of the checks found on broken inputs
-------------------------------------------

Each check was also run on inputs broken on purpose. Two of these runs showed faults of the
checks themselves, which were fixed before the runs above.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Broken input
     - Before the fix
     - After the fix
   * - Coil group netlist with the scan input of ``u_detector.cross_im_high[4]`` tied low
     - chain 1 wrong in 1,401 bits but reported with a measured length of 1,259, because the
       testbench's per-chain counters were static and kept chain 0's values
     - ``chain 1 stitched 1259 measured -1 wrong bits 1401``, one chain broken
   * - Synthesized top with the reset of ``u_register_block.bvalid_register`` tied high
     - passed, because ``s_axi_bready`` was high and the register's next state cleared it in
       one cycle
     - ``unknown s_axi_bvalid`` in all 400 cycles once every ready input is held low

The other broken inputs were caught at once. With group 0's ``rst_n`` joined to the output
of the first flop of chain 9, the scan check read both of group 0's chains as broken with
2,102 changes of the reset pins. A truncated top SPEF
stopped the flat timing check with a syntax error, and one cut at a net boundary left 14,664
loaded nets without parasitics, which failed it. The scan and reset targets rebuild their own
broken copy on every run and fail when it passes.

Not run
-------

The flat timing check ran the ``func`` mode only, and neither the typical corner nor the
``shift`` mode. The scan simulation has no delays, so hold in shift mode rests on sign-off.
The reset check asserted both resets together and did not assert one alone. The top in the
checkout's build folder was not routed at the time, so none of the targets was run on its
default inputs.
