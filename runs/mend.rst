Release 1.7: the stream release and the AXI reset mended, strip-8 and g160-strip-8 (mend)
======================================================================================

Two faults of the RTL that ECO 2 and layout g160 were laid out from were mended in copies of
that RTL (``eco/mend/``, ``make mend-source``), and each grade's top was laid out again with
the settings of the top it replaces: strip-8 with strip-7's on outline-4, g160-strip-8 with
layout g160's on the grade's coil groups. The coil groups did not change, so their layouts and
sign-off stand (outline-4 ``SIGNOFF PASS`` again, 31 passed; g160 ``SIGNOFF PASS``, 31 passed).

Faults and mends
----------------

Register writes stalled the stream. The frame sequencer restarted an update's phasor reads
whenever a PHASE or FREQUENCY write reached a tone that the update had already read, and the
release then came at least 21 cycles after the write. Back to back, the next update reads
tones 0 to 4 before its release, so a write to one of them every few tens of cycles held the
stream off. The restart and the loop memory's flush request were removed. A write that lands
after the update's read of the tone is shown from the next update, whose loop step starts from
the written word.

The AXI reset could give the core a mixed request. The access record and write data, cleared
straight from the pin, fed the request registers and the banks, which the core reads. They now
clear on ``axi_reset_sync_n``, and ``core_running``, from which ``core_ready`` loads, clears
through its data input. A reading of that mend found that the record still took its load
enables from the ready registers, which the pin clears so that the port takes nothing in
reset, so a fall just before a handshake edge could tear the record, which then issued whole.
The record now follows copies of the three ready registers that clear with it (commit
``0739f5c``). Both tops were laid out again after it.

.. list-table:: Tests of the faults (both grades give the same counts)
   :header-rows: 1

   * - Test
     - RTL handed off before (bench patch alone)
     - Mended copies
   * - ``+test=register_traffic``, PHASE[0] again 20 cycles after each answer, 3,000 cycles
     - 41 updates in 3,026 cycles, frames up to 352 cycles late (FAIL)
     - 46 to 47 updates, every frame 64 cycles after the one before (PASS)
   * - the same with a 4-cycle wait
     - 0 or 1 update, ``s_axis_tready`` low for 2,998 cycles
     - 46 to 47 updates, none late
   * - FREQUENCY[0] to [15] back to back
     - frames 60 to 124 cycles late
     - none late
   * - phasor run, early-read and release-write trials on the mended rule
     - residual mismatches in the early-read trials of tone 0 (FAIL)
     - PASS
   * - ``make check-reset-clears``, synthesized tops
     - strip-7 and g160: 9,791 paths from 61 registers (FAIL)
     - strip-8 and g160-strip-8: none (PASS)

Measured on the mended copies, the update of frame n shows a PHASE or FREQUENCY write of tone
t when ``BVALID`` rises 28 - 4t cycles (first core edge of the AXI cycle) or 29 - 4t cycles
(second) or more before the ``s_axis_tready`` rise after the frame's last beat, and the next
update is the first from 24 - 4t or 25 - 4t and less. With the source paused, tones 0 to 4
are shown up to 4t + 34 or 4t + 35 cycles after the rise that follows frame n-1's last beat,
and first by the next update from 4t + 38 or 4t + 37. The interface states these rules.

Layouts
-------

.. csv-table::
   :header: "Layout", "RTL", "Setup, sign-off (ns)", "Hold (ns)", "Overflow", "Placed cells"

   "strip-8, first", "first mend (``ab89c1c``)", "+0.425 (``--only timing``)", "0.158", "11", "35,016"
   "strip-8", "second mend (``0739f5c``)", "+0.439", "0.155", "5", "34,839"
   "g160-strip-8, first", "first mend (``ab89c1c``)", "flow +0.248", "flow 0.158", "\-", "33,969"
   "g160-strip-8", "second mend, DEF in wiring order (``7d4c61d``)", "+0.186", "+0.137", "14", "33,864"

The second g160-strip-8 build stopped at the extraction step: the sign-off command reported
``spare_20_tielo0_net``, a spare tie, with partial parasitics at every corner, while its
routing check found every net routed without an open and the flow's own extraction of the
router's database gave the net as one network. The command reads the DEF, since its OpenROAD
cannot read the flow's database (schema 0.139 against 0.129). The SPEF showed two resistor
networks that meet nowhere: the Metal2 segment that ends on the junction at (2944.32, 300.30)
um had a node of its own, apart from the node where the three other segments and the via
start. The flow's newer OpenROAD, reading the same DEF and extracting with the same rules,
split the net the same way, so the reader joins a statement only where an earlier statement of
the net placed its first point, and the router lists a net's statements by layer. With that
net's statements in the order of a walk from the tie's via, read back and extracted, it was
one network. ``flow/def_wire_order.py`` now writes every net of g160-strip-8's final DEF in
that order, shapes unchanged (36,778 nets, 664,010 statements). Read back, all 36,778 nets
extract as one network each, against one split before, and the command's extraction passes.
A pending row with a stand-in check was written first and withdrawn with the fix.

::

   strip-8       SIGNOFF ... 31 passed; failed: mutants (25 of 30, now a pending row)
   figures: power_mw=97.408 setup_slack_ns=0.4387 hold_slack_ns=0.15477 placed 34,839
   g160-strip-8  SIGNOFF ... 31 passed; failed: mutants (25 of 30, now a pending row)
   figures: power_mw=111.24 setup_slack_ns=0.18605 hold_slack_ns=0.13745 placed 33,864

.. csv-table:: Before and after
   :header: "Figure", "ECO 2", "strip-8", "layout g160", "g160-strip-8"

   "Setup / hold at sign-off (ns)", "+0.594 / +0.154", "+0.439 / +0.155", "+0.197 / +0.128", "+0.186 / +0.137"
   "Flat setup / hold (ns)", "+0.595 / +0.105", "+0.470 / +0.105", "+0.285 / +0.117", "+0.213 / +0.117"
   "Insertion, flat, slow / fast (ns)", "2.585 / 1.128", "2.427 / 1.107", "2.378 / 1.105", "2.515 / 1.136"
   "Skew, flat, slow / fast (ns)", "0.450 / 0.160", "0.293 / 0.111", "0.469 / 0.242", "0.545 / 0.239"
   "Model against flat (ps)", "8", "11.5", "9.3", "10.5"
   "Latency axi_clk / core_clk, slow (ns)", "2.030 / 2.160", "2.078 / 2.183", "1.885 / 1.987", "1.976 / 2.039"
   "axi_clk may lag / lead, fast (ns)", "not measured", "0.379 / 0.205", "not measured", "0.241 / 0.171"
   "Power (mW)", "98.12", "97.41", "111.77", "111.24"
   "IR drop, top", "0.094%", "0.070%", "0.216%", "0.152%"
   "Placed cells", "34,569", "34,839", "33,947", "33,864"
   "Overflow at global route", "5 (strip-7)", "5", "8", "14"
   "Layer RC, slack over 0.2 ns", "33 (strip-7)", "29", "0", "0"

Own checks on both tops passed: flat timing, the timing model (796 figures a corner, 0
faults), scan shift through 13 chains, four-state reset, interface timing on g160-strip-8,
stage margins, spare distances (370.1 and 374.5 um against 400 um). Strip-8's layer RC misses
the slack bound as strip-7's did (29 of 200, largest ``u_coil_group_3/sample_data[101]``
+0.885 ns), a pending row. g160-strip-8's skew of 0.545 ns holds the 0.25 ns given on purpose
to the stream output registers; it was not measured without them. The kit's extra DRC rules (``make extra-drc``) pass on strip-8 (2,657 s) and
g160-strip-8 (2,663 s).
