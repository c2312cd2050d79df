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
stand, through the residuals and histories that reach the top's ports, and
the coil group also has a testbench of its own (section Coil group
testbench), and the register port one that overlaps accesses (section
Register port testbench).

Testbench
---------

``core_clk`` has the period given by ``+period_ns`` and ``axi_clk`` twice
that period, with rising edges aligned. Inputs change on the falling edge of
``core_clk`` and outputs are sampled on rising edges. A reset is asserted a
quarter of a core cycle after a rising edge and held for the specification's
minimum of 4 ``axi_clk`` cycles (8 core cycles), unless a run says otherwise.
Both resets are asserted from time zero, and no output is judged before two
core edges have passed under reset. ``test_mode`` is held high until the
resets are asserted at 0.5 ns, so that the bypassed synchronizers pass the
falling edge to every internal reset net. In two-state simulation a net that
starts low never falls, and flops behind a stopped clock gate would keep their
random start values.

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
       registers exact. The offset run then runs case ``clipping`` in the
       same way, after its own resets.
     - DR-1, DR-6, full scale, limit of the prediction, disabled tones and
       notches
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
       reads of the other words and of both histories. FREEZE. A write to
       FRAME_COUNT during the sweep, and AXI resets while the core holds a
       loop-word write (section Sign-off mutants).
     - DR-3, R2-1
   * - ``resets``
     - Power-up with random values on every input during the reset, and a
       beat, an AXI-side read and a core-side read in the first cycle after
       it. Core reset alone, AXI reset alone (between beats 1 and 2 of a
       frame, and while a source that always has data streams) and both
       resets in mid-traffic. Random register and stream traffic followed by
       each reset. Each reset asserted at every core cycle from the start of
       a core-side read and write until after its response. A core reset
       late in every core cycle from the address handshake to the response
       of a read and a write of PHASE, a read of FRAME_COUNT, a write and a
       read of FRAME_STATUS, a read and a write of a coil group's
       AMPLITUDE_HISTORY_TONE, and reads of FREQUENCY_HISTORY_POINTER and a
       frequency history entry, each read set up to differ from its reset
       value. An access in the first cycle after each reset ends. The
       workload case exact after every core reset.
     - DR-4, R2-3, R2-4
   * - ``round_trip``
     - Case ``round_trip`` (16 tones, each with a phase and a frequency
       step), frames back to back, ``m_axis_tready`` high. Residuals, the
       loop words of every tone and the whole frequency history exact, and
       at most 64 cycles between the first beats of frames on average.
     - R3-2, loop round trip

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
   * - After a core reset, FREQUENCY[t] raised and PHASE[t] lowered by one
       step between frames 1 and 2, both answered before frame 2
     - frames 0 to 3 exact against the case, because updates 0 and 1 hold
       (their phase detector sees cleared estimates) and update 2 rebuilds
       with the unchanged sum theta + w
   * - Core-side access and a core reset
     - accepted before the reset: OKAY with the old data or SLVERR;
       accepted during the reset: SLVERR; none accepted during the
       sweep; accepted after the sweep: OKAY. The next write and read of the
       same word must agree.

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

The twelve runs are ``workload``, ``offset``, ``ramp``, ``strong_weak``,
``saturation``, ``idle``, ``framing``, ``backpressure``, ``registers``,
``resets``, ``phasor`` and ``round_trip``.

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

Random start states
-------------------

The CI step ``ci-random-start`` builds the testbench once with Verilator,
from the sources of the top's design description, and runs ``test=resets``
from random start states (``+verilator+rand+reset+2``) with seeds 1, 2, 3 and
7. It fails when any run does not end with ``BENCH PASS`` or reports an
assertion. The resets run covers power-up with random inputs, each reset in
mid-traffic and the answer-window case, in about 132,000 core cycles.

The hazard assertions of the RTL that sit in a plain clocked block are checked
only while the unit's reset is released. Before that, a random start state
can break them at the first edge. With seed 7 the assertion of
``nbt_prediction.v`` (``!taken_pending`` at an update start) fired at 4 ns,
and seeds 6, 16 and 31 hit the same pattern in ``nbt_coil_group.v`` and
``nbt_slot_sequencer.v``. The two-port wrapper, the tone engine and the group
configuration carry the same pattern and are qualified in the same way. The
checks of the request handshake and the core-side registers are qualified by
the asynchronous core reset as well, because their registers clear only when
the synchronized reset arrives.

.. list-table::
   :header-rows: 1

   * - Sources
     - Seeds 1, 2, 3
     - Seed 7
   * - Assertions and testbench as frozen (``make ci-random-start`` in a
       copy)
     - pass
     - fails at 4 ns, ``nbt_prediction.v`` line 196
   * - Assertions qualified, testbench as frozen (run by hand)
     - pass
     - fails at 1,118 ns, phase RAM collision
   * - Prediction assertions as frozen, testbench changed
       (``make ci-random-start`` in a copy)
     - pass
     - pass
   * - Both changes (``make ci-random-start``)
     - pass
     - pass

The second row shows a testbench fault that the first row hid. Flops behind
a stopped clock gate (the phasor generator's port A registers) kept their
random values through the sweep, because the internal reset net had started
low and never fell. The testbench now lets every reset net fall once
(section Testbench), which on its own also clears the prediction unit before
the first edge, as the third row shows. The step took 73 s on two threads,
most of it in the build.

Answer window of a core reset
-----------------------------

The answer-window case of the resets run asserts ``core_rst_n`` 0.9 of a
core period after each core edge from the address handshake of one access
until two cycles after its response would come, with a new access for every
offset. Every access must get one response, OKAY or SLVERR, an OKAY read must
return the value that the register held before the reset, and the port must
work after the sweep. The table gives the outcomes of the resets run in the
sign-off command's bench check, on the RTL of commit ``5f8602a`` with the
testbench of commit ``1428cca``. ``make ci-random-start`` gives the same
counts from the random start state of seed 7.

.. list-table::
   :header-rows: 1

   * - Access
     - Offsets
     - OKAY
     - SLVERR
   * - Read of PHASE[6]
     - 17
     - 9
     - 8
   * - Write of PHASE[6]
     - 12
     - 7
     - 5
   * - Read of FRAME_COUNT
     - 11
     - 9
     - 2
   * - Write of FRAME_STATUS
     - 11
     - 9
     - 2
   * - Read of FRAME_STATUS
     - 11
     - 9
     - 2
   * - Read of AMPLITUDE_HISTORY_TONE[1]
     - 17
     - 9
     - 8
   * - Write of AMPLITUDE_HISTORY_TONE[1]
     - 17
     - 9
     - 8
   * - Read of FREQUENCY_HISTORY_POINTER
     - 10
     - 8
     - 2
   * - Read of FREQUENCY_HISTORY[0], frequency
     - 17
     - 9
     - 8

The same testbench on the RTL of release 1.0, whose sources of the answer
are cleared asynchronously, fails the resets run with six errors, two each
for FRAME_COUNT, FRAME_STATUS and FREQUENCY_HISTORY_POINTER, where a reset
two or three cycles after the address clears the register before the
response is loaded from it::

    ERROR at 541087.9 ns, core cycle 75761: core reset 2 cycles after the address of a read of 1104: OKAY with 00000000, old value 00000001
    ERROR at 756504.9 ns, core cycle 105923: core reset 2 cycles after the address of a read of 1100: OKAY with 00000000, old value 00000001

A setup that leaves a read at its reset value is reported as an error too,
because such a trial could not tell a cleared source from a kept one. With the
TONE_ENABLE write of the history trials left out, the pointer trials fail in
this way. The loop, history and coil-group answers of release 1.0 give
SLVERR rather than a wrong OKAY at those offsets, so the run shows their
change only as a function that still holds. Simulation cannot show
metastability, which the structure removes (the design review, case R2-4).

Loop round trip
---------------

The loop round trip is 39 cycles (the specification, section NCO and loop
timing). With updates back to back, the phasor generator registers its read
of a tone's theta and w for the next update 25 cycles after the edge at which
the loop RAMs write them back, and a read registered at that edge itself
still returns the new words.

The run ``round_trip`` shows the round trip by the residuals. Its case has
16 tones 1.5 kHz off their nominal frequencies on every coil at -28.5 dBFS
each, with a 60 degree phase step of tone t at frame 140 + 6t and a 2 kHz
frequency step at frame 260 + 4t, every notch on, shared loop gains with a
step shift of 5 and LOCK_THRESHOLD 4,000. The run plays the 440 frames back
to back and compares every residual, the loop words of all 16 tones and the
256 entries of tone 9's frequency history. The case generator asserts that a
late loop shows in the case. In a model whose rebuild phase, or both
phases, come from the loop words of the update before, the residuals of
every frame from the third on differ from the case. Every tone's rebuild
phasor differs from that of the update before, and each tone's loop terms of
update n move its rebuild phasor of update n+1 against the open-loop advance
in at least 90% of the updates from frame 100 on (97.6% in the case). The
generator's assertions were seen to fail on copies of the case with the loop
gains at zero and with every notch off.

The patches ``broadcast_delay_N`` in ``tests/faults`` put N registers between
the phasor generator's word registers and the broadcast register and move the
frame sequencer's release count from 21 to 21 + N. The broadcast keeps its
place against the frames, so only the time from a tone's RAM reads to its
broadcast grows, and the round trip becomes 39 + N cycles. The fault of the
top's sign-off configuration is N = 26, which sign-off's ``faults`` check
catches by the window assertion in the workload run.
``make check-round-trip``, also the CI step ``ci-round-trip``, applies N =
24, 25 and 26 to copies of the RTL under ``build/own_checks/round_trip``,
builds the testbench with Verilator and ``--no-assert``, and expects the
round_trip run to pass at 24 and 25 and to fail on residual mismatches alone
at 26. It took 72 s on four threads, and it was seen to fail with the
expectations of 25 and 26 swapped.

.. list-table::
   :header-rows: 1
   :widths: 10 12 39 39

   * - N
     - Round trip
     - All twelve runs, assertions on
     - All twelve runs, assertions off
   * - 24
     - 63
     - pass
     - pass
   * - 25
     - 64
     - all fail, ten on the loop memory's window assertion, ``registers``
       on the phase RAM's and ``phasor`` on the frequency RAM's collision
       assertion
     - all pass but ``phasor``, whose residuals break on the release count
       (below)
   * - 26
     - 65
     - all fail on the window assertion
     - all fail on their residuals
   * - 40
     - 79
     - all fail on their residuals
     - all fail on their residuals

These runs were made on the RTL of commit ``2b5721a``, which later commits
leave unchanged, with the testbench and cases of commit ``aaf990d``, and the
unpatched RTL passes all twelve. A trace of tone 2 in one update of the
workload run (an earlier one for N = 26, whose run stops at its 20th error)
gives the RAM edges, in core cycles, of the loop's write-back and of the
generator's reads:

.. list-table::
   :header-rows: 1

   * - N
     - theta_last written
     - theta' and w' written
     - theta_last read
     - theta and w read
   * - 0
     - 1473
     - 1475
     - 1500
     - 1501
   * - 25
     - 1473
     - 1475
     - 1475
     - 1476
   * - 26
     - 577
     - 579
     - 578
     - 579, with the write

At N = 25 every read follows its write, and all 7,040 phasor words of the
round_trip run equal the model's. At N = 26 the read of theta and w meets
their write in one cycle, which the macro does not allow. The kit's model
returns the old words, so the rebuild phasor is one update late while the
demodulation phasor is still right. The 20 mismatching residuals of the
26-cycle workload run equal those of the model with the rebuild phase one
update late, and the 20 of the 40-cycle run those of the model with both
phases late.

The earlier account of this section took N = 25 for a round trip of 65 cycles,
because the specification's table then counted 40 cycles. It added a cycle
from the broadcast register to the groups' pins, although the broadcast
register drives those pins and the table's first row already counts from it.
The residuals that stayed exact at N = 25 were therefore right. The exact
residuals that it reported for N = 40 in the workload and offset runs were
not reproduced. With 40 registers and a release count of 61 both runs fail at
beat 8.

The window assertion is exact for theta and w and two cycles early for
theta_last, which is written two cycles before theta, so it fires at N = 25.
At N = 40 the generator reads each tone before the loop's window opens, and
only the residuals show the fault. The release count of 46 also stalls the
generator, whenever a frame is late, in phase 2 of tone 11, where its held
port A read of theta[11] and w[11] replaces theta_last[11] in the
free-running read capture and meets register writes of PHASE[11] and
FREQUENCY[11]. The phasor run, the only one that tracks tone 11 with pauses
between frames, fails on that at N = 25. The design's release count of 21
stalls in phase 1 of tone 5, where the held read is theta_last[5], which
nothing writes during a stall.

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
* A testbench may not reach inside the design, so the top's testbench
  checks the coil groups' ports only through their effect at the top's
  ports. The coil group's own testbench checks them directly.
* The minimum reset length of 4 ``axi_clk`` cycles is 57.136 ns at the
  functional periods, where the specification rounds it to 57.2 ns. The
  testbench holds each reset for 8 core periods.

Coil group testbench
--------------------

``tb/nbt_coil_group_tb.sv`` (module ``nbt_coil_group_tb``) instantiates
``nbt_coil_group`` once as ``dut`` and checks it at its own ports. It is the
testbench of the coil group's design description, so sign-off takes the
group's coverage, mutants and power activity from it. It drives the sample
beats, the phasor broadcast and the configuration port as the top would, and
holds ``scan_en``, ``test_mode`` and ``scan_in`` at zero.

The expected values come from the reference model. For the cases
``workload``, ``strong_weak``, ``saturation``, ``idle`` and ``tones`` the case
generator also writes the phasor word of every enabled tone in every update,
the gather words of one group and that group's history captures
(``group_*.hex``, described in the case folder's README). The group's sample
beats and residuals are lines 4n + g of the case's ``input.hex`` and
``expected.hex``. A group's results depend only on the order of its beats
and updates, so every pacing below gives the same values. A run that resets
the group starts its case again from frame 0.

The stimulus keeps to the rules of the interface document:

* phasor words every fourth cycle, tone 0 with ``phasor_frame_start`` to
  tone 15, ``phasor_valid`` only for enabled tones, and random values on
  every field of a cycle without a word;
* updates at least 64 cycles apart;
* the beat of frame n after the frame start of update n - 1 and before that
  of update n, never in a frame start cycle and never while the residual of
  the previous beat is outstanding, with random data on ``sample_data``
  between beats;
* a configuration request only in a cycle with ``config_ready`` high, which
  allows a second request in the cycle after the first.

Each pass writes AMPLITUDE_HISTORY_TONE before its first update.

.. list-table:: Checks in every run
   :header-rows: 1

   * - Check
     - Rule
   * - Residuals
     - equal to the case, in the order of the beats, one for each beat. At
       most 4 cycles after the beat, or at most 80 cycles after the latest
       frame start for a beat that arrives within 76 cycles of it
   * - Gather words
     - coil, tone, e and m equal to the case, one for each enabled tone and
       coil, in slot order. Every word comes the same number of cycles after
       its phasor word plus its coil, at most 16
   * - Configuration answers
     - exactly one ``config_read_valid`` for each request, in order, within 24
       cycles. Zero for a write and for an unused address, the written
       AMPLITUDE_HISTORY_TONE and FREEZE, and the model's history entry and
       pointer. Where a capture of the entry read falls between the request
       and its answer, the contents before or after the capture
   * - ``config_ready``
     - low during the reset and for 256 cycles after it, high at most 260
       cycles after it, and high whenever no request is open
   * - Reset
     - ``residual_valid``, ``gather_valid``, ``config_read_valid`` and
       ``config_ready`` low while ``rst_n`` is low, and no residual, gather
       word or answer after it that the new traffic does not ask for
   * - Watchdog
     - the run fails after 400,000 cycles

The history of the selected tone is checked by reading every entry, the
pointer, AMPLITUDE_HISTORY_TONE and AMPLITUDE_HISTORY_CONTROL at the end of
each case. The ``workload``, ``resets`` and ``history`` runs also read
history entries and the pointer while the updates run.

.. list-table:: Runs
   :header-rows: 1
   :widths: 14 56 15 15

   * - Run
     - Stimulus
     - Frames
     - Cycles
   * - ``workload``
     - Case ``workload`` (six drifting tones), group 0, back-to-back updates
       every 64 cycles with each beat at a random place in its window, FREEZE
       set for frames 120 to 130. Prints ``FIGURE frame_cycles`` (mean cycles
       between frame starts) and ``FIGURE latency_cycles`` (largest sample to
       residual latency at the group's pins), and gives the power activity.
     - 200
     - 47,288
   * - ``strong_weak``, ``saturation``, ``idle``, ``tones``
     - The case of the same name with updates 64 cycles apart or more and
       beats at random times. ``strong_weak`` uses group 2 (the -60 dBFS tone),
       ``saturation`` drives A, S and the residual into both limits, ``idle``
       has a tone with its notch off, a disabled tone and an enabled tone with
       no signal, and ``tones`` has all 16 tones with odd and even step
       shifts.
     - 120, 120, 120, 60
     - 24,562 to 18,170
   * - ``release``
     - Case ``workload``, each beat sent as early as allowed, so it waits for
       the running update, and update spacing stepping through 64 to 80
       cycles. A waiting beat is then released in each cycle from the next
       update's start, including the cycle right after it. The run fails if
       no such release is seen.
     - 200
     - 17,551
   * - ``resets``
     - Random values on every input during the power-up reset, then a
       request and a beat in the first cycle of ``config_ready``. Twelve
       resets in mid-update at twelve consecutive cycle offsets after tone
       1's word, so every position within a tone's four slots is met, half of
       them with random inputs during the reset and four with history reads
       open. A reset while a beat waits and a read is open. After each reset
       the registers and the first 32 history entries must read zero, and the
       workload case replays exactly.
     - 6 to 30 per pass
     - 35,351
   * - ``history``
     - The whole history and the three registers after the sweep, every
       tone written and read back, FREEZE set and cleared, the unused
       addresses 0x203 and 0x3FF. Then case ``workload`` with reads of the
       entries about to be captured, back to back or with a gap of up to 12
       cycles after each answer, so that a repeated answer has no request to
       hide behind.
     - 140
     - 26,900

Measured at the group's pins on the frozen RTL, the gather word of slot
4t + c comes 7 + c cycles after its phasor word, the largest latency of a
waiting beat is 73 cycles after its own arrival (63 in the workload run),
and the longest answer is 14 cycles (a history read held behind another). The workload run measures 64.00
cycles per frame. In the ``history`` run 69 reads met a capture of their
entry.

The testbench is built as in section Building and running with
``--top-module nbt_coil_group_tb``, ``tb/nbt_coil_group_tb.sv`` and the coil
group's RTL files in place of the top's. The eight runs take 0.3 to 0.5 s
together (sign-off's ``rtl_simulation_s`` figure), and every run also passes with
``+seed=2`` and ``+seed=3``, from random and all-ones start states and at
``+period_ns=10``. A one-bit change in line 149 of the workload case's
``expected.hex`` (frame 37 of group 0) makes the ``workload`` run fail::

    ERROR at 18908.4 ns, cycle 2648: residual of frame 37 is 00b4fc2dfecbfec0fd6704c9fd6204d6, expected 00b4fc2dfecbfec0fd6704c9fd6204d7

A one-bit change in a gather word of the ``tones`` case, a missing
``group.hex`` and a copy of the RTL whose positive residual limit is
0x7FFE each make the run that uses them fail. On the synthesized and the
routed coil group netlists of the current build, sign-off's gate-level check
(``--only gatesim``) passes all eight runs from three random start states
and from all ones.

Register port testbench
-----------------------

The top's testbench serves one register access at a time, so it never
presents write data while another access is answered. ``tests/nbt_register_port_tb.sv``
(module ``nbt_register_port_tb``) instantiates ``nbt_top`` as ``dut`` and
drives each channel of the register port from its own queue, with the
clocks, input timing and reset start of the top's testbench. The streams
stay idle. It checks the rules of the interface (section Ordering and
collisions) that a write is answered once its address and data have both
been accepted, in either order, and that the order of a read and a write
presented together is free. Write data is held from its acceptance until its
own write is answered (the register block reference, section Accesses).

.. list-table::
   :header-rows: 1

   * - Step
     - Stimulus and checks
   * - Start
     - both resets for 16 core cycles, then STATUS read until CORE_READY is
       set
   * - Together
     - a read and a write of DRIFT[9] presented in the same cycle, once
       after a read and once after a write. The block takes them in turn,
       so in the second trial the write's data is held while the read is
       answered. Both answered OKAY, the read with the old or the new word,
       and the new word read back
   * - Data first
     - write data for HISTORY_TONE offered alone and accepted, ID read, then
       the write's address. The write answered OKAY and its data read back
   * - Held answer
     - with ``BREADY`` low a write of HISTORY_TONE is answered, and the next
       write's data is offered for eight ``axi_clk`` cycles before
       ``BREADY`` rises. The data accepted, its write answered OKAY once its
       address follows, and the second value read back
   * - Random traffic
     - 300 writes to NOMINAL_FREQUENCY[0] to [7] with random strobes and
       300 reads of NOMINAL_FREQUENCY[8] to [15], ID and STATUS, each address
       and data offered after 0 to 6 ``axi_clk`` cycles on its own channel,
       and ``BREADY`` and ``RREADY`` high in 30% to 90% of the cycles. Every
       answer OKAY and every read exact, then all 16 words read back against
       the writes applied in order
   * - Every cycle
     - the register port checks of the top's testbench, ``m_axis_tvalid``
       low, and every access answered with no handshake missing for 600
       ``axi_clk`` cycles. A run that waits longer stops with BENCH FAIL
       at once

Its runs are ``+seed=1``, ``+seed=2`` and ``+seed=3``, each of 6,000 to
8,400 core cycles and under 0.1 s. Seeds 1 to 8 pass on the RTL at 7.142,
6.25 and 10 ns, from zeros and from random and all-ones start states. It is
an extra bench of ``signoff/nbt_top.toml``, ``signoff/nbt_top_strip9.toml``
and ``signoff/nbt_top_g160strip9.toml``, which sign-off runs in its coverage
and mutant checks. Its bench check runs the top's testbench alone. In
``signoff run --only lock,design,bench,coverage,mutants`` on both copies
handed off, its three runs pass, and the default draw still catches 25 of 30
and 16 of 20 in control logic, because no survivor lies in the register
port. This testbench has not been run on a netlist.

``tests/faults/write_data_release.patch`` makes the register block release
held write data at any response handshake, and during a write's answer
before ``BREADY``, instead of at the handshake of that write's own answer.
All twelve runs of the top's testbench pass on it. ``make
check-write-data-fault``, also the CI step ``ci-write-data-fault``, applies
it to copies of the top's RTL and of the 140 MHz copy handed off, builds this
testbench with Verilator and ``--no-assert``, and expects the ``+seed=1`` run
to stop on an access not answered as its first error. On both copies it
stops at the second together trial::

    ERROR at 11673.6 ns, core cycle 1634: read and write of 10a4 presented together: 3 of 4 writes and 15 of 15 reads answered, nothing taken for 600 AXI cycles

The check took 13 s on six threads. It was seen to fail when given
``broadcast_delay_24.patch``, on which this testbench passes. On copies of the
testbench without the second together trial, and without it and the data
first step, the data first and the held answer steps each stop the run on
the fault. Without the directed steps the random traffic stops it, after
about 190 writes.

Sign-off mutants
----------------

The sign-off mutant check plants one fault at a time in the RTL, as Yosys
reads it, and repeats the testbench runs. The coil group's mutants are judged
at the group's own ports by the coil group testbench. The top's mutants are
placed in one instance and judged by this testbench. Mutant numbers belong to
one draw: the default draw is the one made without ``--seed``, and
``--seed N`` makes another. The RTL is frozen, so each survivor was either
answered with a check derived from the specification or traced through the
RTL to show why no test at the ports can see it.

Two checks were added to the ``registers`` run for the top:

* After its own core reset, a write to FRAME_COUNT is presented during the
  sweep. It must not be accepted before the sweep can have ended and must be
  answered SLVERR, because a core-side access waits for CORE_READY whatever
  its access type.
* In 16 trials, PHASE of the tracked tone is written 12 to 27 cycles after a
  frame's last beat, and ``axi_rst_n`` is asserted 1 to 4 core cycles after
  the write's address is accepted. The AXI reset cancels only the answer, so
  the four loop words must end as the loop step left them, as the loop step
  applied to the written word, or with the written PHASE in place of the
  loop's result. If the reset has disabled the tone before its update, the
  words must be unchanged or carry the written PHASE. At least one trial must
  end with its answer cut and its value written. On the unchanged RTL 9 of
  the 16 do.

The offsets of the second check are tied to the registers case, whose
tracked tone is tone 2. Its loop read and write-back fall 17 to 22 cycles
after the last beat, and a reset one cycle after the address comes before the
request has left the AXI side.

.. list-table:: Coil group survivors, coil group testbench
   :header-rows: 1
   :widths: 10 8 30 52

   * - Draw
     - Mutant
     - Change
     - Why no test at the group's ports can see it
   * - default
     - 2
     - ``word_frame_start`` is not reset
     - ``update_start`` also needs ``sweep_done``, which the same reset
       clears and which rises 256 cycles later, while ``word_frame_start`` is
       reloaded from ``phasor_frame_start`` in every cycle. Equivalent.
   * - default
     - 5
     - SCE of the update clock gate is inverted, so the update clock runs in
       every functional cycle
     - Every register on the update clock either has an enable that is false
       between updates or is a pipeline stage that a slot refills before it is
       read. Only ``gather_error``, ``gather_magnitude`` and ``gather_coil``
       change, and only while ``gather_valid`` is low, where the interface
       leaves them free. The fault costs power only.
   * - default
     - 19
     - ``latest`` is not reset
     - ``latest`` only says which of the two running bits belongs to the
       newest update. ``running`` and ``waiting`` are reset, so any start
       value gives the same behaviour with the two bits swapped. Equivalent.
   * - default
     - 94
     - ``current_im`` of coil 2 loads in every update clock cycle except the
       completion
     - Coil 2's last accumulation (slot 62) comes one cycle before the
       completion, so the value held through the completion is the complete
       prediction. A waiting beat leaves in the cycle after the completion
       and reads that value, and a beat that does not wait passes while the
       update clock is stopped. Equivalent.
   * - 1, 3
     - 7, 16 (1), 22 (3)
     - ``cross_im_low`` of the detector, ``slot_tone`` of the slot sequencer
       and ``rr_low`` of engine 1 are not reset
     - Each is loaded at every edge of the update clock, and every value that
       a slot uses was loaded for that slot. A start value reaches the ports
       only in the gather word while ``gather_valid`` is low, which the
       interface leaves undefined (section Coil group ports). ``slot_tone``
       also drives the state RAMs' write address while their write port is
       idle.
   * - 1, 2
     - 25 (1), 13 (2)
     - ``held_im`` and ``scaled_im`` of the amplitude update are not reset
     - Both are loaded at every edge of the update clock. A start value
       reaches only the amplitude of the second cycle of the first update
       after a reset. No slot uses it, because the state RAMs' write port is
       idle then and the engines and the history take the amplitude only in
       the slots' own cycles. Equivalent at the ports.
   * - 1
     - 12
     - ``update_start || taken_pending`` stuck at 1, so every emitted
       residual loads the taken residual while the update clock runs
     - With the update clock running, a beat is emitted only when it is
       released after the next update has started, which is the case that
       loads it anyway. A beat that arrives while an update runs waits.
       Equivalent for every input sequence that the interface allows.
   * - 1
     - 24
     - The 17-bit limit of coil 1's ``current_im`` is inverted on the path
       where the completion and an accumulation of coil 1 meet
     - That path is never taken. Only coil 3 accumulates in the completion
       cycle (slot 63), and because ``phasor_frame_start`` comes at least 64
       cycles after the previous one, the next update accumulates at the
       earliest one cycle after the completion.
   * - 1
     - 92
     - ``held_rebuild_re`` loads in every update clock cycle except the ones
       that accept a word
     - The pin registers hold the last word, so the rebuild phasor is
       written one cycle later with the same value. Its first read comes five
       cycles after the word and its last before the next word of the same
       tone parity.
   * - 1
     - 97
     - ``current_im`` of coil 0 loads in every update clock cycle except the
       completion
     - As for mutant 94 of the default draw, with coil 0's last accumulation
       (slot 60) three cycles before the completion.
   * - 1, 3
     - 105
     - At an update start the taken residual is not loaded (1), or it follows
       ``residual_data`` in every update clock cycle without a waiting beat
       (3)
     - Between two starts the update clock runs in at least one cycle with no
       beat waiting, which loads the residual of the beat that the update
       took, and a beat that waits at the start is loaded when it leaves. The
       value at the next start is the same. Equivalent.
   * - 2
     - 102
     - At an update start the taken residual is loaded even when a beat waits
     - ``taken_pending`` is still set, so the waiting beat's residual replaces
       it when the beat leaves, at most 8 cycles after the start and before
       the next update reads it. Equivalent.
   * - 2
     - 107
     - ``held_step`` loads in every update clock cycle
     - The phasor word registers change only with ``phasor_valid``, so the
       reload writes the value that the word has already written.
   * - 3
     - 91
     - Engine 1 also loads rebuild operands in the cycles in which engine 0
       rebuilds
     - A demodulation load takes priority, and a rebuild load without a slot
       feeds only a result that no slot reads.

The default draw's survivors 90, 95, 101, 103 and 107, which the top's
testbench could not see, are caught by the coil group testbench: 90 by the
``saturation`` run (the taken residual of a beat released right after the
next update start), 95 and 107 by ``resets`` (``gather_valid`` and
``config_ready`` high during or after a reset), and 101 and 103 by every run
that reads the history (repeated ``config_read_valid`` for one request).

.. list-table:: Coil group mutant scores
   :header-rows: 1

   * - Level
     - Draw
     - Mutants
     - Top testbench
     - Coil group testbench
   * - Coil group
     - default
     - all
     - 27 of 30 (90%)
     - 27 of 30 (90%)
   * - Coil group
     - default
     - control
     - 14 of 20 (70%)
     - 19 of 20 (95%)
   * - Coil group
     - seed 1
     - all
     - 24 of 30 (80%)
     - 25 of 30 (83.3%)
   * - Coil group
     - seed 1
     - control
     - 17 of 20 (85%)
     - 17 of 20 (85%)
   * - Coil group
     - seed 2
     - all
     - 27 of 30 (90%)
     - 29 of 30 (96.7%)
   * - Coil group
     - seed 2
     - control
     - 14 of 20 (70%)
     - 18 of 20 (90%)
   * - Coil group
     - seed 3
     - all
     - 28 of 30 (93.3%)
     - 29 of 30 (96.7%)
   * - Coil group
     - seed 3
     - control
     - 15 of 20 (75%)
     - 18 of 20 (90%)

The coil group's figures with its own testbench come from
``signoff run signoff/nbt_coil_group.toml --only
lock,design,bench,coverage,mutants -j 3``, once without ``--seed`` and once
with each of ``--seed 1`` to ``--seed 3``. Line and branch coverage of the
coil group's RTL is 100% in each of these runs. The bars are met in the
default draw and in seeds 2 and 3. The figures with the top's testbench for
seeds 1 to 3 come from the same command with ``--only design,bench,mutants``
on a copy of the checkout at the commit before the coil group testbench.

Seed 1 falls under the bar of 26 of 30 with either testbench. The draw was
repeated with the same command and ``--seed 1`` on commits ``2b5721a`` and
``f877b4e``, which carry the same coil group RTL and testbench. Both caught
25 of 30 and 17 of 20, with the survivors 7, 12, 16, 24 and 25 over all
modules and 92, 97 and 105 in control logic. Each of the five was traced
through the RTL for an input sequence within the coil group's port rules that
shows it in a valid output, and none was found:

* 7 and 16 change only the gather word while ``gather_valid`` is low, which
  the interface leaves undefined, and 16 also the state RAMs' idle write
  address.
* 25 changes only the amplitude in a cycle that no slot uses.
* 12 and 24 change no output for any input sequence that the port rules
  allow. The sign-off proof, which takes every input unconstrained, left
  both undecided.

No test at the group's ports can therefore raise the seed-1 score. The
default draw, repeated on the same commit without ``--seed``, caught 27 of 30
and 19 of 20 with the survivors 2, 5, 19 and 94 listed above.

Top draws
~~~~~~~~~

Besides the default draw, the top was drawn three times by sign-off 1.6d,
with ``--seed 1``, ``--seed 2`` and ``--seed 3``. Each draw ran in
``signoff run signoff/nbt_top.toml --only lock,design,bench,coverage,mutants``
with its own output folder. A mutant's number belongs to its draw. The draws
before the changes ran on the testbench of commit ``936ee8b``, and those
after on commit ``f6dd3a8``, with the same RTL.

Five checks were added for the survivors:

* ``registers``, threshold trials. Tone 15 is enabled as the history tone,
  every loop gain is zero and DRIFT[15] is 0x00010000, so a locked update
  adds DRIFT to FREQUENCY and a held one does not, and the frequency history
  shows the choice of each update. Four frames are sent back to back, and
  LOCK_THRESHOLD is changed from 0 to 0x000FFFFF at one of 32 delays, 8 to 70
  cycles after the third frame's last beat. The update of a frame whose
  successor was complete before the write's address was accepted must lock.
  The update of a frame completed after the write was answered must hold,
  and no update may lock after one that held.
* ``registers``, history reads at the capture. Tone 0 is the history tone
  with every gain zero. After a core reset, FREQUENCY_HISTORY[i] is read at
  i cycles after the last beat of the frame whose update writes entry i, for
  i from 0 to 63. The read must be answered within 100 AXI cycles with zero
  or the captured value, and the entry must hold the value that the loop
  gives. A request reaches the core only in every second core cycle, so the
  sweep is made after two core resets, released on either core edge of an
  AXI cycle, to meet the capture in both parities.
* ``registers``, loop words with zero gains. After both of these, PHASE
  must have advanced by FREQUENCY in every update, locked or held, and DRIFT
  must be unchanged.
* ``registers``, coil group register reads. In each coil group,
  AMPLITUDE_HISTORY_TONE and AMPLITUDE_HISTORY_CONTROL are written, then
  HISTORY_TONE with other data, and both group registers are read twice. A
  read must not change them.
* ``phasor``, a new run and case from the reference model, in which 16 tones
  meet the CORDIC's decision boundaries (the model document, section
  Cases). Residuals and registers are exact, so a phasor that turns one
  rotation the wrong way at a boundary is seen.

The registers run now takes 285,156 core cycles (1.46 s) and the phasor run
26,090 (0.18 s), and all eleven runs take 6.0 s together. The registers and
phasor runs also pass with ``+seed=2`` and ``+seed=3``, from random and
all-ones start states (``+verilator+rand+reset+2`` and ``+1``), and the
registers run at ``+period_ns=10``. From the random start
``+verilator+rand+reset+2`` with seed 7 the registers run still stops at
4 ns on the assertion of ``nbt_prediction.v`` line 196, before the testbench
acts, as it did before these checks.

A sixth check, added on commit ``f877b4e``, answers mutant 92 of seed 3:

* ``phasor``, early-read trials. After the phasor case the run loads the
  workload case and makes 162 trials, each after its own core reset. Frames
  0 and 1 are sent, FREQUENCY[t] is raised by a step of about a quarter turn
  6 cycles after the last beat of frame 1, and PHASE[t] is lowered by the
  same step 30 to 58 cycles after that beat, for t from 0 to 5. Both words
  are read back, and frames 2 and 3 follow 250 cycles after the beat. All
  four frames must match the case (section Derived expectations). The PHASE
  writes of tone t reach the core in every cycle from before the next
  update's read of its theta and w up to the wait at count 21, and never
  before its loop read in update 1. The trials are made after core resets released on both
  core edges of an AXI cycle, because a request reaches the core only in
  every second core cycle.

The rule that the trials check is stated in the interface document (section
Ordering and collisions): a write to PHASE or FREQUENCY answered before a
frame's first beat is used by that frame's update. The phasor run now takes
169,763 core cycles (1.7 s), and all eleven runs take 10.8 s together on the
bench built with the command of section Building and running. The phasor run
also passes with ``+seed=2`` and ``+seed=3``, from random and all-ones start
states and at ``+period_ns=10``. The two guards of the trials (a case with a
nonzero LOCK_THRESHOLD, and the accesses of a trial ended within 240 cycles
of the last beat) were seen to fail on a copy of the testbench that loads the
phasor case and allows 40 cycles.

On a copy of the RTL with mutant 92 applied by hand and built without
assertions, 5 of the 162 trials fail, one for each of tones 0 to 4 and all
with the core reset released a quarter cycle after a core edge that meets an
AXI edge. They are the trials whose PHASE write reaches the core in the cycle
of the tone's read (issued 40, 44, 48, 52 and 56 cycles after the last beat).
Tone 5 is read only in the cycle of the release, after the frame has begun.
With assertions, the two-port wrapper's collision assertion stops the run at
the first of these writes. In the sign-off draw with ``--seed 3`` on commit
``f877b4e`` the phasor run catches mutant 92 with::

    ERROR at 225305.1 ns, core cycle 31547: residual mismatch on beat 12 (check 0): expected 00b030fead69deceffcdee63122691245, seen 00ac2148ad47ae1c4f97de7b31b681867
    errors above in the early-read trial of tone 0, PHASE write issued 40 cycles after the last beat

The default draw, which sign-off makes without ``--seed`` and CI repeats,
depends on the RTL, and the survivors of earlier RTL no longer apply. On the
current RTL it catches 25 of 30 and 15 of 20, under the bar of 26 of 30, with
line and branch coverage of 98.9% and 98.3%, in ``signoff run
signoff/nbt_top.toml --only lock,design,bench,coverage,mutants -j 4`` with
the clipping case in the ``offset`` run. The score is the same as before the
case was added. The survivors are listed below. No top-level output, valid
or not, was found that any of the five changes in any cycle under the port
rules, resets in mid-traffic, short frames, back-pressure and register writes
during updates included, so no check was added to the testbench for them.
Survivor 30 is proved equal to the RTL at the top's ports (section Survivor
proofs). The other four are judged from a reading of the RTL, and their
proofs did not end.

The clipping case was written for mutant 27 and does not catch it. Synthesis
reads the coil loop of ``nbt_prediction`` unrolled, so each coil has its own
copy of the 17-bit limit of the completing sum, and the drawn mutant sits in
the copy of coil 0. The case does catch the same fault in the copy of coil 3,
whose last accumulation (tone 15, slot 63) falls in the completion cycle. The
case (the model document, section Cases) drives S of every coil to 70,908
and more in every 64th frame. On a copy of the RTL in which coil group 1's
limit of the completing imaginary sum gives zero for a positive overflow on
every coil, built as for the random start runs, the ``offset`` run fails at
frame 64 of the clipping case on the residual of coil 7, and the unchanged
RTL passes::

    ERROR at 721874.1 ns, core cycle 101075: residual mismatch on beat 257 (check 0): expected 080000089800000898000008980000089, seen 07fff0089800000898000008980000089
    BENCH FAIL: 20 errors in run offset after 103771 core cycles

The offset run now takes 143,138 core cycles (1.1 s), and the twelve runs
take 9.0 s together in the bench check of the same sign-off run.

.. list-table:: Top survivors, default draw
   :header-rows: 1
   :widths: 8 30 62

   * - Mutant
     - Change
     - Run that catches it, or why none can
   * - 16
     - ``round_operand`` of engine 1 in coil group 0 is not reset
     - None. Every operand load writes it, and each result that a slot uses
       follows its own load by two cycles. After a core reset the stale bit
       adds 0x8000 to engine 1's results in the first two cycles of the first
       update, which reach the amplitude update, the state RAMs' idle write
       data and the gather word while ``gather_valid`` is low, and end in the
       loop combiner's data registers, which load under a valid bit. No
       top-level output. Not proved.
   * - 19
     - Bit 7 of the sweep address is inverted on its way to the frequency
       history's RAM address
     - None. The sweep still writes zero to each of the 256 entries, in
       another order, and the sweep address reaches the RAM only during the
       sweep. A core reset restarts the sweep, and no register read reaches
       the RAM before it ends. No top-level output. Not proved.
   * - 27
     - In coil group 1, a positive overflow of the completing imaginary sum
       limits ``current_im`` of coil 0 to zero
     - None. That path is taken only when coil 0 accumulates in the
       completion cycle. Coil 0's last slot (60) accumulates three cycles
       earlier, and the next update accumulates at the earliest one cycle
       after the completion. No register changes. Not proved.
   * - 28
     - Engine 0 of coil group 1 loads demodulation operands in every phase-0
       cycle
     - None. Engine 0 rebuilds only in phase-1 cycles, so no rebuild is
       displaced, and a load without a slot feeds only results that no slot
       reads. Those results reach the same places as those of mutant 16. No
       top-level output. Not proved.
   * - 30
     - ``update_step`` of the frame sequencer is not reset
     - None. It is reloaded from STEP_SHIFT in every cycle without a
       broadcast, also during the core reset and the sweep, so it holds the
       registers before the first phasor word. Proved equal at the top's
       ports.
   * - 93 (control)
     - The update clock gate of coil group 0 is always enabled
     - None, for the reason given for coil group mutant 5 of the default draw.
       The fault costs power only.
   * - 95 (control)
     - ``loop_hold_count`` counts down in every cycle and wraps
     - None. The loop clock then stops for one cycle in 128 instead of
       staying stopped. The loop's work for an update ends within the 127
       cycles that the count keeps the clock open in both versions, and the
       loop's registers act only on valid words. The fault costs power only.
   * - 97 (control)
     - ``frequency_read_enable`` of the phasor generator is not reset
     - None. From an all-ones start the frequency RAM's port A reads word 0
       through the whole sweep, because the generator's clock is stopped
       until the sweep ends. The data is replaced before the first phasor.
   * - 109 (control)
     - ``held_rebuild_re`` of coil group 3 reloads in every update clock
       cycle
     - None. The phasor word registers change only with ``phasor_valid``, so
       the reload writes the value that the word has already written.
   * - 111 (control)
     - The loop memory reports a register access in every cycle, so the loop
       clock never stops
     - None. Every loop register loads under a valid bit or a request, and
       the clock already runs in every cycle in which one of them can
       change. The fault costs power only.

.. list-table:: Top survivors, seed 1
   :header-rows: 1
   :widths: 10 30 60

   * - Mutant
     - Change
     - Run that catches it, or why none can
   * - 0
     - In coil group 2, engine 0 loads rebuild operands in every cycle of
       its rebuild turn, also without a slot
     - None. A demodulation load keeps priority, and every result is used
       exactly three cycles after its own load, so a load without a slot
       feeds only results that no slot reads.
   * - 5
     - ``error_valid`` of the loop combiner is not reset
     - None. The sweep keeps the loop clock running through the core reset,
       so the flop takes the cleared ``scale_valid`` at the first edge. The
       loop filter and loop memory that read it are held in reset for at
       least 8 cycles.
   * - 9
     - A frequency history read that meets a capture is dropped instead of
       waiting
     - ``registers``, history reads at the capture. The read is never
       answered.
   * - 14
     - The phasor generator reads frequency word t again in phase 3 of
       each tone
     - None. The extra word reaches only the CORDIC inputs whose results are
       never broadcast. With the kit's model, a read beside a write of the
       same word returns the old word and leaves the RAM unchanged.
   * - 91
     - ``threshold_copy`` loads while an update runs instead of between
       updates
     - ``registers``, threshold trials. The last tones of the previous
       update take the new threshold.
   * - 106 (control)
     - The configuration is sampled in every cycle of an update but the
       last, instead of between updates
     - ``registers``, threshold trials, as mutant 91.

.. list-table:: Top survivors, seed 2
   :header-rows: 1
   :widths: 10 30 60

   * - Mutant
     - Change
     - Run that catches it, or why none can
   * - 3
     - Bit 0 of the residual angle after rotation 12 is stuck at 1 when the
       rotation subtracts
     - ``phasor``, residuals after the frames whose phases meet a boundary.
   * - 7
     - Coil group 3 answers a write with data 0x40 instead of zero
     - None. The top answers a write with BRESP alone and drops the data of
       the group's answer.
   * - 14
     - ``core_running`` is set while not every coil group is ready
     - None at the top. The groups raise ``config_ready`` one cycle after
       their sweeps end, which is when the top's sweep ends, so CORE_READY
       and ``s_axis_tready`` rise one cycle earlier, after the last sweep
       write. The specification gives no earliest cycle for either.
   * - 19
     - The update clock gate of coil group 1 is always open
     - None, for the reason given for coil group mutant 5. The fault costs
       power only.
   * - 20
     - The proportional term is 0x1000 instead of zero when Kp is 0
     - ``phasor``, whose gains are zero, and ``registers``, loop words with
       zero gains (PHASE).
   * - 28
     - ``held_rebuild_im`` of coil group 2 is not reset
     - None. Each held word is written by its tone's phasor word before any
       slot of that tone reads it.
   * - 90 (control)
     - In coil group 0 every beat takes the waiting path
     - None at the top. A beat that arrives with no update running is
       released one cycle later, with the same residual and in the same
       order. The specification fixes no latency below 80 cycles. Visible at
       the group's own ports.
   * - 99 (control)
     - The loop memory reports its ports active in every cycle, so the loop
       clock never stops
     - None. Every loop register loads under a valid bit or a request, or is
       rewritten before it is read, and the clock already runs in every
       cycle in which one of them can change. The fault costs power only.
   * - 100 (control)
     - The AXI side opens core-side accesses while its handshake reset is
       asserted
     - None within the specification. After ``core_rst_n`` falls, a
       core-side access can be accepted for one AXI cycle longer, and it is
       answered SLVERR as one accepted a cycle earlier is. The specification
       does not bound how soon CORE_READY falls.

.. list-table:: Top survivors, seed 3
   :header-rows: 1
   :widths: 10 30 60

   * - Mutant
     - Change
     - Run that catches it, or why none can
   * - 13
     - An operand of the bounds check that synthesis adds for the index of
       ``gain_copy`` is stuck at 0
     - None. In the mutant netlist the check compares a 2-bit signed value
       with -2, which every value meets.
   * - 14
     - The zero test of Kr sees bit 4 set, so Kr = 0 adds eps times 2^20 to
       DRIFT
     - ``phasor``, whose gains are zero, and ``registers``, loop words with
       zero gains (DRIFT, and FREQUENCY in the threshold trials).
   * - 21
     - ``a_capture`` of coil group 0's real state RAM is not reset
     - None. The register loads the macro output in every cycle, so it
       differs only during the reset and one cycle after it, long before the
       first slot reads it after the sweep.
   * - 28
     - In coil group 3, a beat that arrives in the start cycle of an update
       waits for the older update
     - None. The top never sends a beat to a group in the start cycle of an
       update, which the prediction unit asserts, so the changed path is
       never taken.
   * - 90 (control)
     - Coil group 3 takes phasor words before its sweep has ended
     - None. The groups' sweeps end in the same cycle as the top's, and the
       top broadcasts no word before then.
   * - 92 (control)
     - A register write to PHASE or FREQUENCY is no longer held off the
       cycle in which the phasor generator reads the same word
     - ``phasor``, early-read trials. A PHASE write in the cycle of the
       tone's theta and w read, while the source pauses before a frame,
       neither waits nor restarts the reads. The kit's model returns the old
       word, so the next update rebuilds with the old PHASE and frame 3
       differs from the case.
   * - 99 (control)
     - Every request that coil group 2 takes, reads too, writes
       AMPLITUDE_HISTORY_TONE and FREEZE
     - ``registers``, coil group register reads.
   * - 104 (control)
     - The output ordering does not move a group's second tag forward when a
       residual leaves alone
     - None found. The arm matters only when a group holds two beats, which
       no run reaches (the coverage report lists those branches), and the
       admission rules appear to prevent it.
   * - 105 (control)
     - ``current_im`` of coil group 2 loads in every update clock cycle, from
       the build or the completing sum, instead of at the completion only
     - None. A beat that waits for an update leaves in the cycle after the
       completion and reads the value loaded at the completion. The update
       clock runs on after that only while a newer update runs, and every
       beat that arrives then waits for that update's completion, which
       loads ``current_im`` again. Equivalent under the admission rules.

.. list-table:: Top mutant scores before and after the added checks
   :header-rows: 1

   * - Seed
     - Draw
     - Before
     - After
   * - 1
     - all
     - 26 of 30 (86.7%)
     - 27 of 30 (90%)
   * - 1
     - control
     - 18 of 20 (90%)
     - 20 of 20 (100%)
   * - 2
     - all
     - 24 of 30 (80%), under the bar
     - 26 of 30 (86.7%)
   * - 2
     - control
     - 17 of 20 (85%)
     - 17 of 20 (85%)
   * - 3
     - all
     - 26 of 30 (86.7%)
     - 27 of 30 (90%)
   * - 3
     - control
     - 16 of 20 (80%)
     - 17 of 20 (85%)

The scores before and after the early-read trials come from ``signoff run
signoff/nbt_top.toml --only lock,design,bench,coverage,mutants -j 3``, with
``--seed 3`` or without a seed, on the testbench of each commit:

.. list-table:: Top mutant scores before and after the early-read trials
   :header-rows: 1

   * - Draw
     - Mutants
     - Testbench of commit ``2b5721a``
     - Testbench of commit ``f877b4e``
   * - seed 3
     - all
     - 27 of 30 (90%)
     - 27 of 30 (90%)
   * - seed 3
     - control
     - 16 of 20 (80%)
     - 17 of 20 (85%)
   * - default
     - all
     - not run
     - 26 of 30 (86.7%)
   * - default
     - control
     - not run
     - 16 of 20 (80%)

Line and branch coverage are 98.9% and 98.2% in each of these runs. Mutant
105 of seed 3 survived both seed-3 draws on commits ``2b5721a`` and
``f877b4e``. It was not among the survivors of the seed-3 draw on the
testbench of commit ``f6dd3a8``, and why that draw caught it was not worked
out.

The bars are 85% over all modules and 70% in control logic. Line and branch
coverage were 98.7% and 97.9% before the first five checks and 98.9% and
98.0% after, against bars of 90%. Each new check was first seen to fail on
its mutants by repeating the mutant's run command on a bench built with the
changed testbench, for example::

    ERROR at 1900289.8 ns, core cycle 266072: read of 2060: no response within 100 AXI cycles
    ERROR at 1778222.3 ns, core cycle 248981: threshold trial 8, update 1 held, but the next frame was complete 78.6 ns before the write was accepted
    ERROR at 1778804.4 ns, core cycle 249062: read of 103c returned 00052000, expected 00050000 (mask ffffffff)
    ERROR at 145371.8 ns, core cycle 20355: residual mismatch on beat 687 (check 0): expected 1fda1f61501ecfee0ffb1003003240836, seen 1fda1f61501ebfedfffb1003003240836
    ERROR at 2033588.1 ns, core cycle 284736: read of 6800 returned 00000006, expected 0000000b (mask ffffffff)

for seed-1 mutants 9 and 91, and seed-2 mutants 20 and 3, and seed-3
mutant 99.

The equivalence arguments in the tables were worked out by reading the RTL
and were not proved formally, except for survivor 30 of the default draw
(section Survivor proofs). Gate-level runs of the changed top testbench were
not made here.

Survivor proofs
~~~~~~~~~~~~~~~

``make prove-mutants`` compares the top's RTL with a copy in which one
survivor of the default draw is applied, at the top's ports. Each survivor is
a patch of the RTL in ``tests/mutants``, written from its line in the draw's
list. A survivor inside one coil group or one engine gets a parameter that
only that instance sets, so the other instances keep the RTL. Mutant 99 of the
same draw, which the ``round_trip`` and ``registers`` runs catch
(``arready_register`` stuck at 0), is the case that the check must see fail.

Both designs are read by the reference writer of synthesis and joined into
one sequential miter on ``core_clk``:

* A register behind a latch clock gate takes the gate's enable as it stood
  before the rising edge, and a register on ``axi_clk`` takes an enable that
  is high at every second ``core_clk`` edge, which is how the two clocks meet
  at the pins.
* Each RAM macro is one black box for both designs. Its read data is an input
  that both share, and its other pins are compared, each only where the
  kit's behavioural model reads it: address and read enable while the macro
  is enabled, write data and mask while it writes.
* Every register starts at zero, which holds the design in reset through its
  reset synchronizers. ``test_mode`` and ``scan_en`` are held at 0, as in
  functional mode, and every other input is free in every cycle, both resets
  included, so resets shorter than the specification's minimum are covered
  too.
* The property is that every output of the top is equal in every cycle.

The miter is solved with ABC's ``dprove``. A survivor passes only when the
networks are proved equivalent, and a difference, an undecided end or the
time-out of 1,800 s per step fails it. Where the two designs part in states
that no output shows, a lemma in ``tests/mutants`` states a condition on nets
of both designs that must hold in every reachable state, and may drive a net
of the mutant with a value that equals the net's own wherever the lemma holds.
The lemma is proved first, by property-directed reachability after latch and
signal correspondence, and the miter is then solved with the substituted net.
Because the lemma holds in every reachable state, the substituted net never
differs from its original, and the two miters run alike.

.. list-table:: Survivor proofs, default draw
   :header-rows: 1
   :widths: 8 42 30 20

   * - Mutant
     - Lemma
     - Result
     - Time of the step
   * - 30
     - The two copies of ``update_step`` are equal while ``issue_running``
       or ``broadcast_active`` is high. The mutant's copy is read as the
       RTL's while either is high.
     - Equivalent. Lemma proved at frame 3, miter proved by latch
       correspondence after retiming in 22 s. Also equivalent with
       ``test_mode`` and ``scan_en`` free.
     - 136 s
   * - 27
     - No accumulation of coil 0 meets a completion in coil group 1, in
       either design. The mutant's completion is read with that path cut.
     - Not proved. The lemma was undecided after 2,056 s, property-directed
       reachability having reached frame 81 on the lemma's 964 registers
       (with ``test_mode`` free).
     - stopped
   * - 16, 28
     - None
     - Not proved. ``dprove`` had not ended after 50 minutes, and signal
       correspondence over 13 frames kept 22,944 of 23,051 registers apart
       (390 s, mutant 28). The stale values pass through registers that load
       in every cycle before a valid bit masks them, so the two designs part
       in reachable states that no output shows.
     - stopped
   * - 19
     - None
     - Not proved. With the RAMs as black boxes the miter differs at the
       frequency history's RAM address in frame 1, which is the mutant's own
       change, and a proof needs the kit's model of that RAM.
     - 92 s to the difference
   * - 99
     - None
     - Differs. Output ``s_axi_arready`` parts in frame 2, and the solver's
       trace is written.
     - 97 s

The lemma of mutant 27 rests on the rule that updates start at least 64
cycles apart. A strengthened lemma that stated the rule through the issue and
broadcast counts was refuted by bounded model checking in frame 283 (with
``test_mode`` free), and a check of the RTL's own rule (no release while a broadcast runs, except at its
last count) fails in frame 306, also with ``axi_rst_n`` held high after the
start. In that trace a PHASE write to tone 4 sets ``flush_pending`` in the
cycle of a release, the issue count restarts during the broadcast, and the
next frame's beats let a second update be released 24 cycles into the first.
The trace was not replayed in simulation, and the frame sequencer's
assertion on this rule was not seen to fire in any testbench run. The RTL
shows the same mechanism: ``flush_pending`` is set from ``issue_pending`` as
it stands before the release clears it, so a write to a tone already read
that arrives in the cycle of the release restarts the reads of the update
just released. The flush would have to be refused in that cycle. The RTL of
release 1.2 is not changed, and the hazard is design review case R3-5.

ECO 1 of the top refuses the flush in that cycle (``eco/1_frame_sequencer.patch``). Its
bench patch (``eco/2_release_write_case.patch``) adds release-write trials to the phasor run of
the patched copy: a PHASE write to tone 4 and a FREQUENCY write to tone 0, each swept over
the release of update 3 of a back-to-back stream in steps of one AXI cycle, after core resets
released on both core edges of an AXI cycle (44 trials). Each trial's residuals must match one
of two outcomes that the reference model gives, the word taken by the update or by its loop
step, in that order of delay. On the RTL of release 1.2 with the bench patch alone the trial
whose write reaches the core in the release cycle stops the run with the frame sequencer's
assertion (line 138), and with assertions off a residual of frame 4 matches neither outcome
and a beat waits 89 cycles. On the patched copy 20 trials end with the word taken by the
update and 24 by its loop step. ``make check-eco-case`` (CI step ``ci-eco-case``) builds and
runs the three cases. The phasor run of the patched copy takes 216,770 core cycles (1.5 s).

ECO 2 sets the ID register's metal revision field to 1 (0x4E42_5411) on a copy of ECO 1's
copy. Its bench patch (``eco/eco2/2_metal_revision_case.patch``) expects that value in every
ID read of the bench. ``make check-eco2-case LEVEL=nbt_top`` (CI step ``ci-eco2-case``) runs
the registers run with the bench patch on ECO 1's copy, where the first of its four ID reads
fails (``read of 0000 returned 4e425401, expected 4e425411``), and on ECO 2's copy, where it
passes. All twelve runs pass on ECO 2's copy. The copy's model cases are generated again by
``eco/eco2/cases.sh``, which fails if any case but the ID reads differs from ECO 1's.

Grade g160 sets the ID register's base-layer revision to 2 and its metal revision to 0
(0x4E42_5402) on a copy of ECO 2's copy. Its bench patch
(``eco/g160/2_base_revision_case.patch``) expects that value. ``make check-g160-case
LEVEL=nbt_top`` (CI step ``ci-g160-case``) runs the registers run at 6.25 ns with the bench
patch on ECO 2's copy, where the first of its four ID reads fails (``read of 0000 returned
4e425411, expected 4e425402``), and on the grade's copy, where it passes. Given a copy with the
bench patch alone in place of the grade's copy, the check fails on it with the same four reads
(run once by hand). All twelve runs pass on the grade's copy at 6.25 ns, and so do the resets
run from four random start states (CI step ``ci-g160-random-start``) and the round-trip check
(``make check-g160-round-trip``, CI step ``ci-g160-round-trip``), whose broadcast 26 cycles
late gives 20 residual mismatches as on the frozen RTL. The grade's top draw catches 25 of 30
mutants (survivors 16, 19, 27, 28 and 30) and 15 of 20 in control logic, and the grade's coil
group draw 27 of 30 and 19 of 20.

The mended copies (``make mend-source``) are ECO 2's copy and the grade's copy with the patches
of ``eco/mend/``: the frame sequencer without the restart of the phasor reads, the register
block's record and write data cleared by the AXI reset with synchronized assertion, and each
grade's new base-layer revision of ID (0x4E42_5403 and 0x4E42_5404). Their bench patch
(``eco/mend/3_stream_release_case.patch``) adds register traffic to the offset run, on the
clipping case after core resets released on either core edge of an AXI cycle: PHASE[0] and
FREQUENCY[0] to [4] written again 20 and 4 cycles after each answer for 3,000 cycles, and
FREQUENCY of every tone twice back to back from two points of the frame, with words that keep
the function, so the residuals are compared exactly, and then PHASE and FREQUENCY of every
tone back to back with new phases, where the run checks the rate, the answers and the loop
words. Every frame of the always-valid source must start 64 cycles after the one before. The
patch also changes the early-read and release-write trials of the phasor run to the mended
rule (the interface, section Ordering and collisions): a write is shown by an update only if
it lands before the update's read of the tone, and each trial expects the outcome that its
``BVALID`` cycle gives. ``make check-mend-case LEVEL=nbt_top`` (CI step ``ci-mend-case``) runs
``+test=register_traffic`` and the phasor run with the bench patch alone on ECO 2's copy and on
the grade's copy, where both fail (41 updates in 3,026 cycles with frames up to 352 cycles late,
and residual mismatches in the early-read trials), and on the mended copies, where both pass.
Given a base copy in place of a mended one, or a mended copy without the bench patch, the
check fails (run once by hand). ``make check-mend-id-case`` does the same for the new ID with
the registers run. All twelve runs pass on both mended copies at their clocks, and so do the
resets run from four random start states and the round-trip check
(``make check-mend-round-trip``, ``make check-mend-g160-round-trip``).

The AXI reset's clear into the core request cannot be shown by a zero-delay simulation. It is
checked on the synthesized netlists by ``make check-reset-clears`` (own checks reference,
section Reset clears), which lists 9,791 paths on the tops laid out before the mend and none
on those after it.

The copies of release 1.8 (``make axi-release-source``) are the mended copies with the patches
of ``eco/axi_release/``: the AXI clear's synchronizer fed from the AXI reset synchronizer and
the ready registers held at 0 until the clear has left reset, a change of the resets run, the
release case and each grade's base-layer revision of ID (0x4E42_5405 and 0x4E42_5406). The
order in which two synchronizers of one pin leave reset cannot be shown by the twelve runs,
which reach nothing inside the top. Its case is a bench of its own,
``tb/nbt_reset_release_tb.sv`` (``eco/axi_release/3_axi_release_case.patch``), which holds the
first flop of one synchronizer one edge late, and ``make check-axi-release-case`` (CI step
``ci-axi-release-case``) runs it on the copies of release 1.7, where 8 of 27 trials fail, and on
those of release 1.8, where all pass (own checks reference, section Reset release).
``make check-axi-release-id-case`` runs the registers run with the new ID on both.

The resets run failed once on the 140 MHz copy of release 1.8 before the change to it. Its
random register traffic ahead of a core reset drew a PHASE write that the master presented
during the reset. The port held it until the core was ready and then took it, as the
specification states, and the run then expected the sweep's zero in that word. The run's
traffic now records every write that the port takes after a reset has ended, and the checks
after that reset expect its value (``eco/axi_release/2_reset_junk_bench.patch``). The copies of
release 1.7 pass either way, since their traffic drew no such write. With the change all
twelve runs pass on both copies of release 1.8 at their clocks, and so do the resets run from
four random start states and the round-trip check.

The unchanged RTL against itself is proved equivalent in 23 s by the same
solver. A weakened lemma for mutant 30, which claims the two copies of
``update_step`` equal in every cycle, is refuted in frame 9, inside a core
reset, and the step fails. The runs were made on this machine with one solver
thread each.

The equivalence checker of the flow was run first, in its reset mode with
free registers, both resets held for 8 cycles, ``test_mode`` and ``scan_en``
held at 0 and the RAMs as library cells compared at their pins
(``tools/mutant_equivalence.sh``). It gave no answer: for mutants 30 and 27 the
search for a relation used up its share after 790 s and 700 s of an 1,800 s
budget, and for mutant 19 with the kit's RAM models after 1,317 s. It found
mutant 99's difference at ``s_axi_arready`` in 10 s, with a trace.

Unit proofs of ECO 1's draw
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The default draw on ECO 1's patched copy has the survivors of the frozen RTL's draw (16, 19,
27, 28 and 30), and no output of the top was found that any of them changes, so no bench check
was added. ``make prove-units`` (outside CI) proves each survivor at the ports of the unit that
holds it instead of at the top's. A spec in ``tests/mutants/units`` names the unit, the
mutant's patch, and the property modules that the proof uses:

* An assumption restricts the unit's inputs. Each one is proved on the unmutated patched copy
  by a proof of its own: the phasor order (a reset is followed by the 256-cycle sweep, and
  frame starts come at least 64 cycles apart with the tones in order) on a module that joins
  the init sweep, frame sequencer and phasor generator as the top does, and the sweep order of
  the history RAM's address on the top itself.
* A check narrows what is compared, for example a word only in the cycle its valid bit is
  high. Such a proof needs a bridge: a proof on the unmutated top that its outputs ignore the
  word outside those cycles, with the word replaced by free inputs there.
* An invariant or a lemma is proved first and then assumed or substituted, as in the
  whole-top proofs above.
* A RAM that the survivor reaches is replaced by a model of one tracked word, as the kit's
  behavioural model reads and writes it.

The runs below were made up to five side by side, each with a budget of
1,200 s a step. Every register starts at zero, and ``test_mode`` and ``scan_en`` are held at 0.

.. list-table:: Unit proofs, default draw of ECO 1's patched copy
   :header-rows: 1
   :widths: 12 40 30 18

   * - Proof
     - Unit and properties
     - Result
     - Time
   * - order
     - Phasor order, on the three broadcast units of the patched copy
     - Holds. On the frozen RTL it fails in frame 329, which is design review case R3-5
     - 6 s (5 s)
   * - sweep
     - Sweep order, on the top
     - Holds
     - 2 s
   * - 27
     - Coil group, every output in every cycle, phasor order assumed, lemma that no
       accumulation meets a completion
     - Equivalent
     - 100 s
   * - 8 (caught)
     - Setup of 27
     - Differs in frame 257 of the reduced miter, but ``bmc3`` found no trace on the full
       miter within the budget, so the step fails
     - 1,317 s
   * - 30
     - Frame sequencer, ``word_step`` compared only when sent
     - Equivalent
     - 2 s
   * - 1 (caught)
     - Setup of 30
     - Differs, with a trace
     - 2 s
   * - step
     - Bridge of 30: the top's outputs ignore ``word_step`` while no word is sent
     - Undecided, 29,459 registers left after signal correspondence
     - 1,289 s
   * - 16, 28
     - Coil group, gather words compared while valid, phasor order assumed, the update clock
       invariant
     - Undecided
     - 1,229 s each
   * - 103 (caught)
     - Setup of 16 and 28
     - Differs in frame 259 of the reduced miter (1,030 s of ``pdr``), but ``bmc3`` found no
       trace on the full miter within the budget, so the step fails
     - 2,259 s
   * - gather_0, gather_1
     - Bridges of 16 and 28: the top's outputs ignore a group's gather word while its
       valid bit is low
     - Not built. Synthesis merges the four groups' equal ``gather_valid``, ``gather_coil``
       and ``gather_tone`` registers into group 0's, so the nets that the specs name do not
       exist and the miter step fails
     - \-
   * - 19
     - History unit with the RAM model, sweep order assumed
     - Undecided
     - 1,201 s
   * - 101 (caught)
     - Setup of 19
     - Differs, with a trace
     - 2 s

Survivor 27 is proved at the top's ports: the coil group's outputs are equal in every cycle
whenever its phasor inputs follow the order that the patched copy is proved to give. Its
proof rests on ECO 1, since the frozen RTL breaks the order. The module that joins the three
broadcast units repeats the top's connections, which was checked by reading and not by a
tool. Survivor 30 is proved at the frame sequencer's ports, but its bridge did not end, so at
the top it rests on the whole-top proof of release 1.2, which was made on the frozen RTL and
was not repeated on the patched copy. Survivors 16, 19 and 28 are neither caught nor proved.
Their stale values pass through registers that a valid bit masks later, and signal
correspondence keeps too many registers apart for ``pdr`` to end. Mutants 1, 8, 101 and 103
are caught by the bench. Mutant 1 is from the draw's first 30, and 8 was written for 27's
setup from the same part, while 101 and 103 are from the draw's control part. The fail-checks
of 27's setup and of 16 and 28's found the difference but no trace, so ``make prove-units``
reports them as failures.

This is the third attempt on the top's mutant bar, after new bench cases in release 1.1 and
the whole-top proofs of release 1.2. Its best result is the draw's 25 of 30 caught, with 27
proved here and 30 proved in release 1.2, so three survivors stay open and the pending rows of
both tops stay plain. The sign-off command's own proofs stop at 20 s of CPU on the top
whatever ``patience`` says.
