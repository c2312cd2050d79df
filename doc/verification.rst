Verification
============

The top-level testbench ``tb/nbt_tb.sv`` (module ``nbt_tb``) instantiates
``nbt_top`` once as ``dut`` and checks it at its ports only. It was written
from the specification and the interface document, without the RTL. The
expected residuals and register contents come from the reference model's
cases in ``tests/cases``. Where a run leaves the states that the cases cover
(resets in mid-traffic, register writes during tracking, reordered frames),
the testbench derives its expectation from a rule of the specification,
listed under Derived expectations. The coil groups are checked where they
stand, through the residuals and histories that reach the top's ports.

Testbench
---------

``core_clk`` has the period given by ``+period_ns`` and ``axi_clk`` twice
that period, with rising edges aligned. Inputs change on the falling edge of
``core_clk`` and outputs are sampled on rising edges. A reset is asserted a
quarter of a core cycle after a rising edge and held for the specification's
minimum of 4 ``axi_clk`` cycles (8 core cycles), unless a run says otherwise.
Both resets are asserted from time zero, and no output is judged before two
core edges have passed under reset.

The stream source plays beats from a queue, each with its own idle time
before it is offered. The stream sink holds ``m_axis_tready`` high, drives it
at random, or holds it low for a window. Every accepted beat enters a
scoreboard with one of three expectations: the case's residual, the sample
itself, or only the ``tlast`` of the sample. A core reset empties the
scoreboard, since beats in flight are dropped.

.. list-table:: Pacing patterns
   :header-rows: 1

   * - Pattern
     - Source behaviour
   * - always
     - every beat offered in the cycle after the previous one is accepted,
       so the first beat of a frame is offered before slot 12
   * - every 16
     - one beat every 16 cycles
   * - burst of 8
     - two frames back to back, then 150 idle cycles
   * - gap inside
     - 250 idle cycles before beat 2 of each frame, otherwise every 16
   * - early first
     - first beat 3 cycles after the previous ``tlast``, then every 16
   * - random
     - 0 to 40 idle cycles, one beat in 20 after 150

One process owns the AXI4-Lite master. Tasks post an access to it and wait
for the answer, which keeps the generated model small enough to build in
under a minute. The expected response of every access is taken from the
register map: DECERR for an address outside the map, SLVERR for a write to a
read-only register and for a core-side write without all four strobes, OKAY
otherwise. Address bits 1 and 0 are ignored.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - Residuals
     - every residual matches the expectation of its sample beat, in the
       order in which the samples were accepted, and none arrives without a
       sample outstanding
   * - Output stability
     - ``m_axis_tvalid``, ``m_axis_tdata`` and ``m_axis_tlast`` do not change
       while ``m_axis_tvalid`` is high and ``m_axis_tready`` low
   * - Beats held
     - at most 8 beats between ``s_axis`` and ``m_axis``, and at most 4 when
       the first beat of a frame is accepted (a residual leaving in the same
       cycle counts as gone)
   * - Latency
     - at most 80 cycles from sample to residual for every beat that saw
       ``m_axis_tready`` high from its acceptance on
   * - Core reset
     - ``s_axis_tready`` and ``m_axis_tvalid`` low while ``core_rst_n`` is
       low, and ``s_axis_tready`` low for the 256 cycles of the sweep after
       it
   * - AXI reset
     - every ready and response valid of the register port low while
       ``axi_rst_n`` is low
   * - Register port
     - ``BVALID`` only for an accepted address and data, ``RVALID`` only for
       an accepted address, response and data held until ready, exactly one
       response for each accepted access within 600 ``axi_clk`` cycles
       (100 for the loop-word accesses of the registers run)
   * - Watchdog
     - the run fails after 600,000 core cycles, 2.5 times the longest run

Runs
----

Each run is selected by ``+test=NAME``. ``+case=NAME`` names the case folder
when it differs from the run's default. A run passes when its last line is
``BENCH PASS``. The design review's findings and cases are listed in the
design review document.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Run
     - Stimulus and checks
     - Covers
   * - ``workload``
     - Case ``workload`` (six drifting tones) in blocks of the pacing
       patterns above, ``m_axis_tready`` high, FRAME_COUNT read beside the
       stream. Residuals and registers exact. Prints ``FIGURE frame_cycles``
       (mean cycles between first beats of frames from the always pattern)
       and ``FIGURE latency_cycles`` (largest latency over all patterns), and
       gives the power activity.
     - DR-2, throughput and latency
   * - ``offset``, ``ramp``, ``strong_weak``, ``saturation``, ``idle``
     - The case of the same name in mixed pacing, ``m_axis_tready`` high for
       the first half and at random 70% for the second. Residuals and
       registers exact.
     - DR-1, DR-6, full scale, disabled tones and notches
   * - ``framing``
     - Case ``framing``, exact. Then the workload case with short frames
       inserted and ``tlast`` left off fourth beats, exact, with FRAME_COUNT
       and the RW1C rule of FRAME_STATUS. Then a core reset after two beats
       of a frame while the source goes on with the rest of that frame and
       whole frames.
     - R2-5
   * - ``backpressure``
     - Case ``workload``, first half one frame per 64 cycles with
       ``m_axis_tready`` held low for 200 of every 600 cycles, second half a
       source that always has data against 50% random ready and a 200-cycle
       low window every 900 cycles. Residuals exact.
     - R2-2
   * - ``registers``
     - Core-side read during the sweep, reset values, every register of the
       map with full and partial strobes, undefined bits, read-only and
       unmapped addresses, address and data in either order, a read and a
       write presented together. Loop words written with no tone enabled and
       no samples, while the source pauses inside a frame, and on a disabled
       tone. Case ``registers`` with its 2,673 register checks. FRAME_STATUS
       flags. Loop-word writes and reads at every cycle offset from 0 to 111
       after a frame's last beat, each word written at each offset, with
       reads of the other words and of both histories. FREEZE.
     - DR-3, R2-1
   * - ``resets``
     - Power-up with random values on every input during the reset, and a
       beat, an AXI-side read and a core-side read in the first cycle after
       it. Core reset alone, AXI reset alone (between beats 1 and 2 of a
       frame, and while a source that always has data streams) and both
       resets in mid-traffic. Random register and stream traffic followed by
       each reset. Each reset asserted at every core cycle from the start of
       a core-side read and write until after its response. An access in the
       first cycle after each reset ends. The workload case exact after every
       core reset.
     - DR-4, R2-3, R2-4

Derived expectations
--------------------

.. list-table::
   :header-rows: 1

   * - Situation
     - Expected outcome
   * - First full frame after a core reset, and a short frame before it
     - residual equals the sample, since the prediction is cleared and the
       first update demodulates a zero residual
   * - Short frame built from the first beats of the next full frame
     - the residuals of those beats, with ``tlast`` set, and no update
   * - Fourth beat sent without ``tlast``
     - the case's residual with ``tlast`` clear, and MISSING_LAST set
   * - Frames whose updates start after an AXI reset
     - residual equals the sample, loop words and history pointers do not
       change, FRAME_COUNT still counts the updates
   * - Core reset alone
     - AXI-side configuration kept, FREQUENCY loaded from NOMINAL_FREQUENCY,
       coil group registers and pointers zero; with the core-side writes of
       the case applied again the case replays exactly
   * - Loop-word write during an update of a tracked tone
     - the four words of the tone equal either the loop step applied to the
       old words with the written word replaced afterwards, or the loop step
       applied to the written words; eps is read from the frequency history
   * - Register read during an update
     - the value before the update or after it, never another
   * - Core-side access and a core reset
     - accepted before the reset: OKAY with the old data or SLVERR; accepted
       during the reset: SLVERR; none accepted during the sweep; accepted
       after the sweep: OKAY. The next write and read of the same word must
       agree.

Building and running
--------------------

The testbench is built with Verilator from the project's root, against the
RTL, the kit's SRAM models and the kit's cell model of the clock gate::

    verilator --binary --timing -Wno-fatal -j 4 --top-module nbt_tb \
      -Mdir build/bench -o nbt_tb tb/nbt_tb.sv rtl/*.v \
      $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
      $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
      $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
      $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
      $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
      $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
    build/bench/nbt_tb +test=workload +period_ns=7.142

The ten runs are ``workload``, ``offset``, ``ramp``, ``strong_weak``,
``saturation``, ``idle``, ``framing``, ``backpressure``, ``registers`` and
``resets``.

Results
-------

The runs below were made on the RTL of commit ``aca4aec``, built with the
command above (44 s on four threads) and run with ``+period_ns=7.142``.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Core cycles
     - Seconds
   * - ``workload``
     - pass, ``frame_cycles`` 64.00, ``latency_cycles`` 65
     - 116,250
     - 0.87
   * - ``offset``
     - pass
     - 94,004
     - 0.54
   * - ``ramp``
     - pass
     - 116,448
     - 0.93
   * - ``strong_weak``
     - pass
     - 116,880
     - 1.05
   * - ``saturation``
     - pass
     - 47,596
     - 0.27
   * - ``idle``
     - pass
     - 71,128
     - 0.70
   * - ``framing``
     - pass
     - 63,294
     - 0.35
   * - ``backpressure``
     - pass
     - 74,458
     - 0.61
   * - ``registers``
     - pass
     - 240,210
     - 1.66
   * - ``resets``
     - pass
     - 64,746
     - 0.34

All ten runs take 7.3 s together. In the registers run's 448 loop-word
trials, 33 writes reached the RAM before the loop read the word and 415 were
merged or came after the write-back. The RTL of commit ``1872e73`` failed the
registers run with 9 errors, because its register block did not yet ignore
address bits 1 and 0 and took core-side writes without all four strobes::

    ERROR at 72209.2 ns, core cycle 10110: read of 0002 answered 3, expected 0
    ERROR at 95063.6 ns, core cycle 13310: write of ffffffff to 1108 with strobes 0001 answered 0, expected 2

On the RTL of commit ``aca4aec`` every run also passes with ``+seed=2`` to
``+seed=4`` and from random and all-ones start states
(``+verilator+rand+reset+2`` and ``+1``), and ``workload``, ``framing``,
``registers`` and ``resets`` pass at ``+period_ns=10``. A copy
of the testbench with the watchdog set to 50,000 cycles was seen to stop the
workload run with ``BENCH FAIL``.

Not run here: the runs on synthesized and routed netlists, coverage and the
sign-off mutants, which sign-off runs on this testbench, and a four-state
simulation.

Fault injection
---------------

Each fault below was put into a copy of the RTL of commit ``1872e73`` under
``build/bench_mutants``, and all ten runs were repeated. A fault counts as
caught when some run gives an error that the unchanged RTL does not give.

.. list-table::
   :header-rows: 1

   * - Fault
     - Caught by
   * - Output register loads while ``m_axis_tready`` is low
     - output stability, in every run with random ready
   * - First beat admitted while half of the output buffer is still full
     - ``backpressure``: first beat accepted with 5 beats held
   * - First beat admitted before slot 12
     - latency of 139 cycles and residual mismatches in ``workload``,
       ``framing``, ``backpressure`` and ``resets``, with the RTL's
       assertions off
   * - Held PHASE write lost at the loop's write-back
     - ``registers``, offset sweep
   * - Register read of a loop word not held off the loop's RAM cycles
     - ``registers``, read neither before nor after the update
   * - SHORT_FRAME never set
     - ``framing`` and ``registers``, FRAME_STATUS
   * - ``tlast`` does not end a short frame
     - ``framing`` residuals, ``resets`` beats held
   * - Initialization sweep of 16 words
     - ``framing`` and ``resets`` residuals after a core reset
   * - Write strobes ignored on AXI-side registers
     - ``registers``
   * - Frequency history pointer steps by two
     - registers of every case
   * - Amplitude history pointer stuck
     - ``idle`` and ``registers``
   * - FRAME_COUNT reads zero
     - registers of every case
   * - TONE_ENABLE, or NOTCH_ENABLE, kept by the AXI reset
     - ``resets``, loop words changed and configuration not cleared
   * - Sign of the loop's integral term
     - residuals of every case
   * - ``s_axis_tready`` set by the core reset
     - every run, ``s_axis_tready`` high while ``core_rst_n`` is asserted
   * - ``s_axis_tready`` raised during the initialization sweep
     - every run, ready before the sweep can have ended
   * - ``ARREADY`` set by the AXI reset
     - every run, ready high while ``axi_rst_n`` is asserted
   * - ``RVALID`` set by the AXI reset
     - every run, response valid while ``axi_rst_n`` is asserted
   * - ``BVALID`` dropped without ``BREADY``
     - ``resets``, response changed before ready
   * - Cancellation flag of a core-side access tied off
     - not caught: the response path gives SLVERR on its own when the
       handshake reset is seen, so every access of the sweep was still
       answered once and correctly

Specification points settled by the testbench
---------------------------------------------

* An update that adds no tone to the prediction (every tone disabled or
  every notch off) is not covered by the rule that the first tone added
  replaces the old contents. The testbench follows the AXI reset's outcome
  that samples pass with no notch, so such an update leaves a zero
  prediction.
* A short frame right after a core reset is notched with the prediction held
  for the next full frame. The testbench takes that prediction as zero,
  because the core reset clears the coil groups.
* The specification does not say how soon the AXI domain sees CORE_READY
  fall after ``core_rst_n`` is asserted. The testbench allows a core-side
  access to be accepted while the reset is asserted only if it is answered
  SLVERR, and accepts none during the sweep.
* "Bounded time" for a loop-word access has no figure. The testbench allows
  100 ``axi_clk`` cycles, which is more than the loop's round trip.
* Whether a FREQUENCY_HISTORY entry holds the loop's w' or a register value
  merged in its place is not stated. The testbench checks only that a read of
  the entry being captured returns the old or the new contents.
* Beats held for the admission rule are counted at the ports, accepted
  samples less accepted residuals, and a residual leaving in the same cycle
  counts as gone.
* FRAME_COUNT counts updates in which every tone is disabled.
* A write cut by the AXI reset may or may not take effect. The testbench
  accepts either, but a later write and read of the same word must agree.
* The interface document says that the top's testbench checks traffic on
  the coil group's ports. A testbench may not reach inside the design, so
  these ports are checked only through their effect at the top's ports.
* The minimum reset length of 4 ``axi_clk`` cycles is 57.136 ns at the
  functional periods, where the specification rounds it to 57.2 ns. The
  testbench holds each reset for 8 core periods.
