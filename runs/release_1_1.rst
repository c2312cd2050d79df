Release 1.1 (strip-3, release-1.1)
==================================

Release 1.1 keeps the coil group's layout of release 1.0 (outline-1, GDS ``4ad5f7af...``)
and lays out the top again as strip-3, on the RTL with the core-side answer sources cleared
through their data inputs, with its input port buffers fixed beside their pins and with its
per-layer RC for the global route estimate fitted again. The views of both levels are now
written from sign-off's own extraction.

Views and sign-off's extraction
-------------------------------

In release 1.0 the views were written from the flow's extraction (``6_final.spef``) with its
capacitance scaled by 1.12 and 0.88, while flat timing read sign-off's. Both run OpenRCX with
the kit's rules, but the files differ. On strip-2, compared net by net at the slow corner:

.. list-table::
   :header-rows: 1

   * - Level
     - Total capacitance, sign-off against flow
     - Coupling capacitance, sign-off / flow
     - Total resistance, sign-off against flow
     - Resistance of single nets
   * - Coil group outline-1
     - -1.94%
     - 72.1 / 135.1 pF
     - +0.41%
     - 0.68 to 1.33 times
   * - Top strip-2
     - -0.83%
     - 400.0 / 566.6 pF
     - +0.40%
     - 0.44 to 1.33 times (``net434``: 49.2 ohm against 21.8 ohm)

Sign-off grounds every coupling capacitance under 0.1 fF and sets each cut layer's resistance
on the database. Its three corners differ only in the capacitance unit (1.12, 1.00, 0.88).
``make extraction`` now keeps sign-off's extraction of each level (``signoff run --only
parasitics``), and the views, the integration SDC's latencies, the hand-off SPEF, flat timing,
the model check and the layer RC checks read it. ``make signoff`` compares the whole run's
extraction with it after each level, and both levels passed::

   same extraction: PASS, 3 corners equal but for the date

On strip-2 with one extraction, three of the six slow faults of release 1.0 went
(``m_axis_tdata[70]``, ``s_axi_awaddr[9]``, ``s_axi_wvalid``), and the hold of ``scan_in[2]``,
``[3]``, ``[4]`` and ``[6]`` stayed 26 to 32 ps optimistic::

   model check slow: FAIL, 4 faults over 796 figures
   fault: scan_in[2] hold against core_clk: model 0.6350, flat 0.6648 ns, optimistic
   fault: scan_in[6] hold against core_clk: model -0.1026, flat -0.0706 ns, optimistic

That part is modelling, not parasitics. Each of these ports drove about 150 fF of wire to a
buffer beside its coil group, 1.1 mm away. The timing model lumps that wire into a pin
capacitance, so the external driver is slower in the model than against the distributed RC of
flat timing. Timed with the coil group's Liberty view in place of its netlist, the path gives
the same slack within 1 ps (-0.6656 against -0.6648 ns for ``scan_in[2]``), so the coil
group's views do not share the fault. ``flow/nbt_top/port_buffers.tcl`` now fixes every input
port's buffer in the nearest free row beside its pin and keeps it and its port net from timing
repair, which had replaced some buffers by new ones near the loads. On strip-3::

   model check slow: PASS, 0 faults over 796 figures
   model check fast: PASS, 0 faults over 796 figures

The worst figure is 9.2 ps pessimistic (latest output of ``scan_out[7]``, slow), and the
worst optimistic one 5.5 ps (hold of ``scan_in[4]``).

Layer RC
--------

The placement estimate's single resistance per micron cannot serve short and long nets
alike. The fourth attempt takes the other form that the flow already has, the global route
estimate with a capacitance and resistance per micron of each layer and the via resistance,
and ``make check-rc`` reports it beside the placement estimate. The top's global route runs
24% and 27% over the routed length on Metal3 and Metal5, so its layer values, fitted per
routed micron, read total capacitance 12.17% high (10 of 200 endpoints over 0.2 ns, on the
top built before the refit). Fitted again per micron of global-route length
(``flow/rc_fit_grt.tcl``, ``make rc-fit``), they read it -0.22% on strip-3, with 7 endpoints
over. The same refit of the coil group's values changed the coil group's layout through the
repair at global route, and on that layout the placement estimate missed the bound on 11
endpoints (largest +0.307 ns), where outline-1 has none, so the coil group keeps its values and
its layout.

.. list-table::
   :header-rows: 1

   * - Layout, estimate
     - Total net capacitance
     - Slack error on the 200 worst endpoints
     - Over 0.2 ns
   * - Coil group outline-1, placement
     - -1.83%
     - mean -0.033 ns, largest -0.191 ns
     - 0
   * - Coil group outline-1, global route
     - -0.92%
     - mean -0.040 ns, largest -0.223 ns
     - 1
   * - Top strip-3, placement
     - -0.81%
     - mean -0.072 ns, largest +0.905 ns
     - 11
   * - Top strip-3, global route, values per global-route micron
     - -0.22%
     - mean -0.012 ns, largest +0.297 ns
     - 7

The bounds stay on the placement estimate (technology reference, section Layer RC), which the
coil group meets and the top misses on 11 endpoints, so ``rc_correlation_top`` stays on the
pending list with those figures. The three largest errors are optimistic, on paths from and to
the coil groups through ``sg13g2_buf_1`` and ``sg13g2_inv_1`` repeater chains::

   0.948      1.853   +0.905  u_loop_combiner.receive_error[19]$_DFF_PP0_/D
   0.956      1.628   +0.672  u_coil_group_3/sample_data[79]
   0.985      1.760   +0.774  u_stream_output.group_tags[0].halves[0].stored_data[118]$_DFF_PP0_/D

On the first, every repeater net is routed 25% to 60% longer than its placement estimate
(0.056 against 0.077 pF, 0.089 against 0.137 pF). The global route estimate sees these
detours and takes the error to +0.242 ns, and its own misses come from the clock tree, whose
pins it puts 0.26 to 0.39 ns later than extraction.

The stage margins were checked on strip-3 at every stage. The placement margin of the top
rose from 3.30 to 3.55 ns, by the derivation rule, over the worst placement error of 3.479 ns
at ``u_coil_group_3/sample_data[79]``; the clock tree margin (2.30 ns) covers 1.493 ns and the
global-route margin (0.80 ns) 0.738 ns.

Metal3 markers of the extra rules
---------------------------------

The extra-rule DRC of the top (``make extra-drc``: the top's configuration with
``extra_rules = true``, ``--only drc``, with a copy of the coil group's whole-run report) ran
on the released layout strip-2 at the start of this work and ended after 3,176 s::

   PASS  drc          3 of 3 items passed, 3176 s
         note: black boxes, not checked inside: nbt_coil_group (passed in build/extra_drc/nbt_coil_group/report.json)

Every deck's report is empty. To find what had drawn the three M3.d markers of route-13, that
layout was built again from commit ``2d7915d``. The top's wires end at each coil group pin
with a Metal4 segment inside the pin, and no Metal3 shape of the top's own cell lies inside
the groups' outlines. The three marked boxes are the coil group's own Metal3 escape wires
between its Metal4 pins and its Via2 (group-local y from 0.74 to 0.94 um and 2.0 to 2.2 um).
In the coil group's GDS the first of them, merged with its via pads, is 0.1449 um2, above the
rule's 0.144 um2, and the coil group's own whole run, which runs the extra rules, finds no
marker. The markers were therefore pieces of the black-boxed coil group that the top's run of
route-13 checked apart from their via pads, counted by the command as inside the hardened
block, and not a fault of the top's routes. The route stage was left as it is. The run on
strip-3 is given below.

The 4,096 off-grid Metal1 pins of the kit's history RAM that the run on strip-2 of release 1.0
found, with the coil groups checked inside, are recorded in ``runs/release_1.rst`` with their
coordinates and stay the kit's own.

RTL and testbench
-----------------

The core-side answer's sources (FRAME_COUNT, FRAME_STATUS, the frequency history's pointer and
answer, the loop memory's answer) are now cleared through their data inputs by the
synchronized core reset, and the coil groups' answer, which the groups clear at their pins
asynchronously, is registered once more in the top (design review, case R2-4). The resets run
resets the core in every cycle of the answer window of reads of FRAME_STATUS, the history
pointer, a history entry and a coil group's AMPLITUDE_HISTORY_TONE and of a write of the
latter, and every OKAY read must return the value from before the reset. The RTL of release
1.0 fails it with six errors. ``crossings`` passes in the whole runs.

The loop round trip was measured as 39 cycles, not 40: the specification's count took the
broadcast register to the pins twice. With the broadcast 25 cycles late the round trip is
exactly 64 cycles and every residual stays exact, as the requirement allows. The new bench run
``round_trip`` (16 tones with phase and frequency steps, back-to-back updates) and
``make check-round-trip``, a step of ``make ci``, build the bench without assertions on each
patch::

   broadcast_delay_24: pass as expected, round trip: 440 updates, 63.90 cycles apart, 1760 residuals compared
   broadcast_delay_25: pass as expected, round trip: 440 updates, 63.90 cycles apart, 1760 residuals compared
   broadcast_delay_26: fail as expected, 20 residual mismatches reported
   round trip: PASS

The sign-off fault is now ``broadcast_delay_26``, which fails the bench. The verification
reference, section Loop round trip, gives the traces and the runs at 24, 25, 26 and 40 cycles
with and without assertions.

The phasor run gained early-read trials of PHASE and FREQUENCY writes, which catch the top's
seed-3 mutant 92 (16 to 17 of 20 in control logic in that draw). The coil group's ``--seed 1``
draw stays at 25 of 30: its five survivors change only gather data while ``gather_valid`` is
low, or no output under the group's port rules. The interface now says that the coil group's
output data are undefined while their valid is low.

The change of the answer sources moved the top's default draw, which now catches 25 of 30
(bar 26) and 15 of 20::

   FAIL  mutants      1 of 2 items passed, 1197 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)

Its survivors 16, 19, 27, 28 and 30 read as unreachable at the ports. The clipping case was
written for 27 and catches the same fault only in coil 3's copy of the limit, since synthesis
unrolls the coil loop and the drawn copy is coil 0's, whose last accumulation never meets the
completion of an update. The miss stands in ``signoff/pending``.

The extra-rule DRC of strip-3, with a copy of the coil group's whole-run report of outline-1,
passed after 2,850 s with every deck's report empty::

   PASS  drc          3 of 3 items passed, 2850 s
         note: black boxes, not checked inside: nbt_coil_group (passed in build/extra_drc/nbt_coil_group/report.json)

Sign-off runs
-------------

Each level ran once whole with ``--record`` and once with ``--release`` in the project's
build folder, each with its own output folder::

   signoff run signoff/nbt_coil_group.toml -j 6 --record
   signoff run signoff/nbt_top.toml -j 8 --record
   signoff run signoff/nbt_coil_group.toml --release -j 6 --out build/release/nbt_coil_group
   signoff run signoff/nbt_top.toml --release -j 8 --out build/release/nbt_top

::

   SIGNOFF PASS nbt_coil_group: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF OPEN nbt_top (not signed off): 31 passed; open: mutants; not applicable: frozen, record
   SIGNOFF PASS nbt_coil_group: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF FAIL nbt_top (not signed off): 32 passed; failed: mutants; not applicable: frozen

The top's release run fails on the mutant item that the whole run leaves open, since the
release bars allow no open item. Every other check of both levels passes, ``crossings``,
``rebuilt``, ``levels``, ``faults`` and ``record`` included. The top's whole run gives setup
+0.484 ns at the slow corner, hold +0.074 ns at the fast corner, 97.7 mW and a static drop of
0.042%.

Clean checkout (release-1.1)
----------------------------

``make signoff`` and ``make handoff`` ran from a clean clone of commit ``275a591``, with an empty
build folder and an empty ``HOME``, in 49 minutes on 8 threads. Both levels came out with the
same GDS as in the project's build (coil group ``4ad5f7af...``, top ``b7de6726...``), and the
hand-off matched the committed manifest::

   PASS signoff-nbt_coil_group
   PASS signoff-nbt_top
   PASS check-flat
   PASS check-model
   PASS check-scan
   PASS check-reset
   PASS check-rc-nbt_coil_group
   PASS check-margins-nbt_coil_group
   FAIL check-rc-nbt_top
   PASS check-margins-nbt_top

   SIGNOFF PASS nbt_coil_group: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF OPEN nbt_top (not signed off): 32 passed; open: mutants; not applicable: frozen
   same extraction: PASS, 3 corners equal but for the date
   handoff: PASS, 20 files equal views/handoff.sha256

The step of the top's sign-off was printed as ``PASS`` because the command exits 0 on an open
verdict, and the total read 9 of 10. That was wrong: the top is not signed off, so 8 of the 10
steps passed, one was open (the top's sign-off, on the mutant bar) and one failed (the layer RC
bound, the pending row ``rc_correlation_top``). ``make signoff`` now passes a level's step only
on ``SIGNOFF PASS`` and shows an open verdict as ``OPEN``, counted against the total. Flat timing
gives setup +0.484 ns (slow) and hold +0.074 ns (fast), core clock insertion 2.428 and
1.083 ns and skew 0.334 ns; the scan shift reads back all 13 chains (1,259, 809 and 1,100
flops); the model check passes at both corners.

CI (``make ci``) passed 13 of 13 steps from a clean clone of commit ``2b15b09`` in 20
minutes on 6 threads; the commits after it change only documents and run records.
