Grade g160: the 140 MHz layouts timed at 160 MHz, and the plan (g160-probe)
========================================================================

Before any change for the grade, the coil group of outline-4 and the top of ECO 2 were timed
as they stand at the grade's clocks (core 6.25 ns, AXI 12.5 ns). The sign-off configurations
``signoff/nbt_coil_group_g160_outline4.toml`` and ``signoff/nbt_top_g160_eco2.toml`` include
the grade's limits and its constraints (``constraints/*_g160*.sdc``) and name the existing
layouts. The top reads outline-4's timing views. Both were run at commit ``106bea5`` with
``signoff run ... --only timing`` and an output folder of their own::

   nbt_coil_group_g160_outline4
   fail setup/func/slow_1p08V_125C: -0.2866 ns (at least 0), engines[0].u_engine.right_im[9]$_DFFE_PN0P_/Q
        to engines[0].u_engine.ri_high[24]$_DFF_PN0_/D; 153 of 5213 endpoints miss, by 13.74 ns in all
   figures: period_ns=6.25 setup_slack_ns=-0.2866 hold_slack_ns=0.10549

   nbt_top_g160_eco2
   fail setup/func/slow_1p08V_125C: -0.29753 ns (at least 0), u_coil_group_0/config_ready to
        u_core_registers.config_valid[3]$_DFF_PP0_/D; 93 of 11589 endpoints miss, by 8.319 ns in all
   fail min_period/func/slow_1p08V_125C: -0.28713 ns (at least 0), u_coil_group_0/core_clk

Every other timing check passed, hold included, since hold does not depend on the period.
The top's ``min_period`` failure is the minimum period that outline-4's Liberty view gives its
clock pin, which is outline-4's own worst path. It goes away with views of a coil group that
meets 6.25 ns.

Failing endpoints by class
--------------------------

Each failing setup endpoint of the slow corner (``sta.tsv`` of each run) was put in one class
by its start and end points.

.. csv-table::
   :header: "Level", "Class", "Endpoints", "Worst slack (ns)", "Worst path"

   "coil group", "coil group cones", "134", "-0.287", "engine partial products, ``right_im`` to ``ri_high``"
   "coil group", "RAM pins", "19", "-0.179", "state RAM ``A_DOUT`` to ``a_capture``"
   "top", "configuration readback", "1", "-0.298", "``u_coil_group_0/config_ready`` to ``config_valid[3]``"
   "top", "sample interface", "5", "-0.257", "``u_stream_input.sample_data[42]`` to ``u_coil_group_3/sample_data[42]``"
   "top", "AXI", "1", "-0.243", "register request address to ``u_loop_memory.frequency_data[1]``"
   "top", "residual interface", "71", "-0.238", "``m_axis_tready`` to the enables of ``m_axis_tdata``"
   "top", "RAM pins", "11", "-0.228", "frequency RAM ``A_DOUT`` to ``a_capture``"
   "top", "top logic cones", "4", "-0.176", "32-bit ``frame_count`` increment"
   "top", "phasor broadcast, amplitude gather, clock gates", "0", "", ""

The paths were then read one by one with the same parasitics:

* Coil group cones. Synthesis had aimed at 7.142 ns and met it by its own estimate with 0.02 ns
  to spare. The engine's 18 x 8 partial products and the phase detector's cross products fill
  the period with 28 to 32 logic levels. Synthesis of the same RTL aimed at 6.25 ns
  (``make synth LEVEL=nbt_coil_group LAYOUT=g160``, no layout) meets it by its estimate with
  0.05 ns to spare, with 2.5% more cells (23,555 against 22,988) and the multipliers built as
  radix-4 sums of products for speed. Outline-4's repair after the tree, with a margin of
  0.7 ns at 7.142 ns, ended at +0.605 ns, so the cones are on the edge, not out of reach.
* RAM pins, coil group. ``u_state_re.u_macro/A_DOUT[1]`` leaves the macro at 6.737 ns
  (clock 1.181 ns, clock to output 5.557 ns), and a ``buf_4`` of the capacitance repair and a
  ``buf_1`` of the setup repair (0.41 ns) stand between the pin and its capture register,
  whose clock arrives at the same time as the RAM's. The register is about 300 um away from
  its pin, against the 50 um that the specification plans.
* RAM pins, top. The frequency RAM's clock reaches it at 1.948 ns and its capture register at
  1.956 ns. Strip-7 moves each RAM clock up its tree by up to 0.5 ns, but here the move left
  no advance at the capture register. Four inverters of the setup repair (0.31 ns) stand
  between the pin and the register.
* Sample interface. The stream input register of bit 42 drives group 3's pin, 2.3 mm east,
  through six ``inv_1``, ``buf_1`` and ``buf_2`` of the repair, 0.44 to 0.97 ns each (4.4 ns
  in all). Repair had stopped at its 7.142 ns target.
* Configuration readback. Group 0's ``config_ready`` leaves the group at 3.133 ns and crosses
  to the core registers through three repair stages of ``inv_1`` and ``buf_2`` (1.9 ns), then
  four gates of logic driven by size 1 cells.
* Residual interface. ``m_axis_tready`` enables 128 output registers at the east end. The
  input delay of 3.6 ns leaves about 2 ns for its fanout tree and the enable multiplexer.
* AXI and top logic cones. A register address compare into the loop memory's write merge, and
  the frame counter's 32-bit increment. Both are plain logic that synthesis had mapped for
  7.142 ns.

Plan
----

The plan was written before the grade's first layout. No class needs a change of the RTL.
Every worst path above is plain logic mapped for the slower clock, a repair that stopped at
the slower target with size 1 cells on millimetre nets, or a register placed away from its RAM,
and the 140 MHz layouts left 0.6 ns at 7.142 ns with a repair that was not asked for more. The
bench's figures therefore stay as they are (latency 65 cycles, loop round trip 39 cycles), and
the grade's only RTL change is its ID (base-layer revision 2, the interface, section Register
map).

.. csv-table::
   :header: "Class", "Fixed by", "Change"

   "coil group cones, top logic cones, AXI", "synthesis and repair", "synthesis aimed at 6.25 ns; repair with a setup margin at the grade's clock"
   "RAM pins", "floorplan and clock tree", "capture registers fixed in the row next to their RAM's output pins; RAM clock pins moved up their tree so that the macro clocks come early, at both levels"
   "sample interface, configuration readback", "repair and clock tree", "repair at the grade's clock; the strip's tree balanced for the group-pin paths"
   "residual interface", "floorplan and repair", "output registers in the rows at their east pins; repair of the ``m_axis_tready`` fanout at the grade's clock"

The open layout items of strip-7 are taken up in the grade's top:

* Global-route overflow. The residual beats of groups 0 and 1 get a route low in the strip, in
  the band without rows and on Metal5 over the RAMs.
* Flat skew and insertion delay. What raised them from strip-6 to ECO 2 is traced on the trees
  of both, and the grade's tree is built for the group-pin and output paths.
* Strip-7's 75 extra clock buffers are traced on strip-6's and strip-7's trees.

If a level misses 6.25 ns after these changes, the next attempts, each run through sign-off,
are in this order: useful skew on the failing group-pin and RAM paths by the clock tree, a
changed floorplan of the strip, and last a pipeline register in the RTL within the 80-cycle
latency and the 64-cycle loop round trip, with the bench's figures predicted first.
