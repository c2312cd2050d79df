Release 1.8: the AXI reset release mended, strip-9 and g160-strip-9 (axi-release)
==================================================================================

Release 1.7's mend of the AXI reset let the register port take an access that it never
answered, or answer one that it never took, when ``axi_rst_n`` rose close to an ``axi_clk``
edge. The fault was mended in copies of release 1.7's RTL (``eco/axi_release/``, ``make
axi-release-source``), and each grade's top was laid out again with the settings of the top it
replaces: strip-9 with strip-8's, g160-strip-9 with g160-strip-8's. The coil groups did not
change.

Fault and mend
--------------

After release 1.7 the port's ready registers cleared on ``axi_reset_n`` and their copies in
the access record on ``axi_reset_sync_n``, the outputs of two synchronizers of the same pin.
When the pin rises inside the setup window of an edge, each synchronizer's first flop can
settle either way, so either output can leave reset one edge before the other. With the ready
registers first, ARREADY rises while the record's copy is still held, the pins take the
address and the record misses it. With the record first, the record takes an address that the
pins have not, answers it, and answers it again once the pins take it.

The clear's synchronizer now takes ``axi_reset_n`` as its input instead of the pin, so it
falls two edges after the pin as before and rises exactly two edges after ``axi_reset_n``. The
ready registers load ``grant & axi_reset_sync_n``, so they stay low until the copies leave
reset and then load the same value on the same edge (``eco/axi_release/1_axi_release.patch``).
The port is ready two ``axi_clk`` cycles later than before. The two synchronizers of
``core_rst_n`` also take the same pin, but nothing that either clears acts before the sweep
has ended, so their order was left free, and the bench below releases them in both orders.
The handshake synchronizers take the pins through ``core_rst_n & axi_rst_n``. After the mend
the AXI side's handshake reset always leaves reset before the record, and no core-side access
is taken before the core-ready flag is seen, so their order needed no change either.

Test
----

The bench's twelve runs reach nothing inside the top, so the case is a bench of its own
(``tb/nbt_reset_release_tb.sv``, added by ``eco/axi_release/3_axi_release_case.patch``). It
releases a reset pin 0.1 ns ahead of edge E1 and holds the first flop of one synchronizer at 0
until just ahead of its next edge, for each synchronizer in turn and once with none, while
the master holds one read of ID or one write of TONE_ENABLE from E1 to E1+3
(``make check-axi-release-case``, the own checks reference, section Reset release).

.. list-table:: Release case, both grades alike (27 trials each)
   :header-rows: 1

   * - Order
     - Copies of release 1.7, case patch alone
     - Copies of release 1.8
   * - same edge
     - pass, address taken at E4 when held from E1, at E5 or E6 from later starts
     - pass, address taken at E6 from every start
   * - reset synchronizer first (clear's flop held)
     - reads and writes from E1 and E1+1 fail: one address taken, no response in 60 cycles,
       TONE_ENABLE not written
     - pass, ``axi_reset_n`` at E2, ``axi_reset_sync_n`` at E4, address at E6
   * - clear synchronizer first (reset's flop held)
     - reads and writes from E1 and E1+1 fail: a response before any handshake and a second
       one after the real handshake
     - pass, ``axi_reset_n`` at E3, ``axi_reset_sync_n`` at E5, address at E7
   * - core reset, each order
     - pass, read taken once after the sweep (E134)
     - pass, the same

::

   base: fail as expected, 8 of 27 trials, every forced order with the access from E1 among them
       trial axi reset, reset synchronizer first,  read from E1+0: FAIL, 1 errors
       trial axi reset, clear synchronizer first,  read from E1+0: FAIL, 3 errors
   mended: pass as expected, 27 trials
   axi release 140 case: PASS
   axi release g160 case: PASS

Given release 1.7's copy with the case patch in place of a copy of release 1.8, the check
fails on its 8 trials (run once by hand). The assertion side of release 1.7's mend is
unchanged: ``make check-reset-clears`` lists 9,791 paths on strip-7 and layout g160 and none on
strip-9 and g160-strip-9.

The resets run of the 140 MHz copy failed once before its bench was changed. Its random
register traffic drew a PHASE write that the master presented during a core reset, the port
held it until the core was ready and took it, and the run then expected the sweep's zero in
that word (``read of 1024 returned 6a43dd42, expected 00000000``). That outcome is the one the
specification gives, and the two cycles of later readiness had only moved the draw. The run
now records each write that the port takes after a reset has ended and expects its value
(``eco/axi_release/2_reset_junk_bench.patch``). All twelve runs then passed on both copies, the
resets run from four random start states too, and the round-trip check.

Layouts
-------

.. csv-table::
   :header: "Layout", "RTL", "Setup, sign-off (ns)", "Hold (ns)", "Overflow", "Placed cells"

   "strip-9", "release 1.8 (``7f1e366``)", "+0.541", "+0.150", "8", "35,055"
   "g160-strip-9", "release 1.8 (``7f1e366``), DEF in wiring order", "+0.173", "+0.138", "8", "34,275"

::

   strip-9       SIGNOFF FAIL ... 30 passed; failed: mutants, goals
   figures: power_mw=97.758 setup_slack_ns=0.54053 hold_slack_ns=0.1495
   goals: fail placed_cells: 35055 (at most 35000)
   g160-strip-9  SIGNOFF FAIL ... 31 passed; failed: mutants
   figures: power_mw=112.11 setup_slack_ns=0.1731 hold_slack_ns=0.13783

Both draws catch 25 of 30 mutants with the survivors of ECO 2's draw, now numbered 17, 20, 27,
28 and 30, since a mutant of the reset synchronizers (caught) joined the draw, and 16 of 20 in
control logic. The mutant rows are pending as before. Strip-9 also misses its placed-cell goal,
written from strip-8's 34,839: synthesis gives the same 20,727 cells, and the 216 more come
from placement and repair (116 more ``sg13g2_buf_1``, 115 fewer ``sg13g2_a22oi_1``), a pending
row. Its power goal holds.

.. csv-table:: Before and after
   :header: "Figure", "strip-8", "strip-9", "g160-strip-8", "g160-strip-9"

   "Setup / hold at sign-off (ns)", "+0.439 / +0.155", "+0.541 / +0.150", "+0.186 / +0.137", "+0.173 / +0.138"
   "Flat setup / hold (ns)", "+0.470 / +0.105", "+0.539 / +0.105", "+0.213 / +0.117", "+0.237 / +0.117"
   "Insertion, flat, slow / fast (ns)", "2.427 / 1.107", "2.493 / 1.153", "2.515 / 1.136", "2.475 / 1.112"
   "Skew, flat, slow / fast (ns)", "0.293 / 0.111", "0.322 / 0.145", "0.545 / 0.239", "0.473 / 0.185"
   "Model against flat (ps)", "11.5", "13.6", "10.5", "50.2 (one figure over 50)"
   "Latency axi_clk / core_clk, slow (ns)", "2.078 / 2.183", "2.092 / 2.192", "1.976 / 2.039", "1.938 / 2.046"
   "Power (mW)", "97.41", "97.76", "111.24", "112.11"
   "IR drop, top", "0.070%", "0.083%", "0.152%", "0.189%"
   "Placed cells", "34,839", "35,055", "33,864", "34,275"
   "Overflow at global route", "5", "8", "14", "8"
   "Layer RC, slack over 0.2 ns", "29", "8", "0", "0"

Own checks on both tops: flat timing, scan shift through 13 chains, four-state reset,
interface timing on g160-strip-9, spare distances and reset clears pass. Strip-9's layer RC
misses the slack bound (8 of 200 over, largest ``u_coil_group_3/sample_data[37]`` +0.929 ns),
and its stage margin at global route is exceeded by that endpoint (+0.893 ns against 0.85 ns),
although no endpoint that met the margin fails after extraction. g160-strip-9's timing model
is 50.2 ps pessimistic against a bound of 50 ps in one figure, the hold of ``s_axis_tvalid`` at
the slow corner, whose need rose from 0.74 to 0.95 ns with the new placement; the cause of the
larger model error there was not traced. These three are pending rows. The kit's extra DRC
rules (``make extra-drc``) pass on strip-9 (2,423 s) and g160-strip-9 (2,362 s), and ``make
handoff`` passes against the new manifests.

.. image:: nbt_top_strip9_route.png
   :alt: Routed top strip-9, run axi-release

.. image:: nbt_top_g160strip9_route.png
   :alt: Routed top g160-strip-9, run axi-release
