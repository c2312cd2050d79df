Design review
=============

The plan was reviewed before design work by readers who had no part in it and
worked from the requirements and the plan alone. Each finding below is a
failing case that they showed, with the fix that the specification now
carries and the test or run that covers it. A second round of cases came
from reading the fixed plan against the requirements. Those cases are marked
R2. Cases marked R3 came from the closure of the signed-off block, R4 from the
RTL change of grade g160, R5 from reading the RTL of the handed-off tops
and its mend, and R6 from the release of the AXI reset after that mend.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A steady tone 2 kHz off its nominal frequency with the loop settled.
       The offset sits in the loop integrator, and a rebuild phasor built
       from theta + w misses it every frame, which limits the notch to 51 dB
       at 1 kHz and 25 dB at 20 kHz of offset.
     - high
     - Third-order loop whose frequency word w holds the integrated
       correction, so theta + w differs from the next demodulation phase
       only by the proportional term.
     - Model cases ``offset`` and ``ramp`` (bench runs ``test=offset`` and
       ``test=ramp``, residuals compared exactly), and the model's
       notch-depth run (``model/notch_depth.py``).
   * - DR-2
     - Frame n's fourth beat at cycle 0 and frame n+1's first beat at cycle
       1. The first beat waits for a prediction complete at about cycle 76
       and leaves at about 84, over the 80-cycle limit.
     - high
     - Residual per beat on arrival, first beat of a frame held until the
       running update reaches slot 12, latency budgeted for any arrival
       pattern.
     - Bench run ``test=workload`` with back-to-back beats, beats every 16
       cycles, an early first beat and a long gap inside a frame. It prints
       ``FIGURE latency_cycles`` and ``FIGURE frame_cycles``.
   * - DR-3
     - A register write to tone 5's frequency word lands between the loop's
       read and write-back and is lost while the bus answers OKAY. A
       register read in the cycle the loop writes the same word collides on
       the two-port macro.
     - high
     - Writes in that window replace the loop's result for the word and are
       answered after the write-back, a read meeting the loop's write waits
       one cycle, and every two-port wrapper asserts the collision rule.
     - Bench run ``test=registers`` (writes and reads at every slot offset
       during tracking), and the wrapper assertion in every run.
   * - DR-4
     - An odd number of register accesses leaves the toggles at 1, and a
       core reset alone clears only its side, so a later request is never
       seen, or the core replays the last request after its sweep. The AXI
       port also accepted core-side accesses during a core reset.
     - high
     - Handshake registers on both sides cleared by either reset, core-side
       accesses not accepted until the core-ready flag is seen in the AXI
       domain, minimum reset lengths in the specification.
     - Bench run ``test=resets``: each reset alone and both together, at the
       minimum length, from a random start, at every cycle of a transfer
       between the clocks, with an access in the first cycle after each
       reset.
   * - DR-5
     - A 1010 pattern shifted through a registered ``rst_n`` at the coil
       group's pin clears all of the group's flops on the first 0, so both
       chains read back zeros.
     - medium
     - ``rst_n`` is not registered at the group's pin. The top's
       synchronizer, bypassed in test mode, drives it.
     - Scan shift simulation through every chain of every level (``make
       check-scan``), with a 1010 pattern and a copy in which group 0's
       ``rst_n`` comes from a scan flop, which must fail.
   * - DR-6
     - A -6 dBFS and a -60 dBFS tone. Im(d conj A) of the weak tone is about
       4 LSB of a 24-bit word, so its loop never moves, and coils are
       weighted by the square of their amplitude.
     - medium
     - The coil group shifts the error by the leading one of abs(A) and
       sends abs(A), and the top divides the summed error by the summed
       magnitude.
     - Model case ``strong_weak`` (bench run ``test=strong_weak``) and the
       model's lock run.
   * - DR-7
     - With one engine (128-cycle update) beats paced every 32 cycles wait
       about 114 cycles.
     - medium
     - ``ENGINES = 2`` is the only value that meets both throughput and
       latency. The RTL rejects other values at elaboration.
     - The derivation in the specification (section Frame and slot
       schedule), and an elaboration check that fails on 1 and 3.
   * - DR-8
     - The registers of the plan need about 4,300 flops in the top, not
       2,750.
     - low
     - Top restated at 4,300 flops and 525,000 um2, chain count chosen so
       that no chain exceeds about 1,200 flops.
     - Cell and flop counts at the first synthesis, in ``runs/``.
   * - R2-1
     - A write to a tone's loop word is held for the loop's write-back, but
       no write-back comes while no frame runs or the loop's clock is
       gated, so BVALID never rises and the register bus deadlocks.
     - high
     - A write is merged only inside the tone's read-to-write-back window
       and is otherwise written at once. The gate of the write path stays
       open while a request is pending.
     - Bench run ``test=registers``: loop-word writes with no tone enabled
       and no samples, and while the source pauses.
   * - R2-2
     - The k-space writer holds ``m_axis_tready`` low for 200 cycles while
       frames keep arriving. Nothing stops the input, so residuals are
       overwritten.
     - high
     - Eight-beat output buffer, and a frame's first beat is accepted only
       while at most four beats are held.
     - Bench run ``test=backpressure``.
   * - R2-3
     - A core reset while a core-side access is accepted clears both
       handshake sides, so the master never gets RVALID or BVALID.
     - high
     - The record of an accepted access is kept in registers that only the
       AXI reset clears, and a cancelled access is answered SLVERR.
     - Bench run ``test=resets``.
   * - R2-4
     - ``axi_rst_n`` alone falls just before a ``core_clk`` edge and clears
       tone enables and handshake registers that the running core samples,
       and the loop's clock gate sees the change. In the same way
       ``core_rst_n`` falls just before the edge that captures a core-side
       register answer, and its asynchronous clear of the open flag and the
       response registers changes the inputs of the answer toggle at that
       edge. Cleared as they were in release 1.0, the registers that the
       response is loaded from (FRAME_COUNT, FRAME_STATUS, the history
       pointer, the loop and history read answers and the coil groups'
       answer pins) still changed the response registers' inputs at that
       edge, which left the answer toggle one core period to settle.
     - medium
     - Registers that the other domain reads, and on the core side the
       request, open and response registers that feed the answer toggle and
       every register that a response is loaded from, are cleared through
       their data inputs by a reset whose assertion is synchronized, so
       every change is launched by a clock and timed. The coil groups'
       answer is registered once more in the top, because the hardened
       groups clear their pins asynchronously. A core reset can then change
       only the inputs of a register that a response is loaded from, and
       the response and answer registers follow it as the two stages of a
       synchronizer before the AXI domain samples the answer.
     - Static timing of those paths at sign-off, and bench run
       ``test=resets``, which asserts ``core_rst_n`` in every core cycle
       from the address of a core-side read or write to its response, for
       loop words, FRAME_COUNT, FRAME_STATUS, FREQUENCY_HISTORY_POINTER, a
       frequency history entry and a coil group register, and requires an
       OKAY read to return the value from before the reset. The RTL of
       release 1.0 fails it with six reads that return zero. The zero-delay
       simulation shows the function, one answer with an allowed outcome
       for every cycle, but it cannot show metastability. The hazard is
       removed by the structure, because no register that the answer or a
       response is loaded from is cleared asynchronously.
   * - R2-5
     - A core reset after beats 0 and 1 of a frame. The source goes on with
       beats 2 and 3, which a cleared beat counter sends to groups 0 and 1,
       and every later frame is misaligned.
     - medium
     - The beat after any ``tlast`` goes to coil group 0, and a short frame
       is notched and starts no update.
     - Bench run ``test=framing``, and the model case ``framing``.
   * - M-1
     - Found by the reference model, after the plan was fixed. Two -9 dBFS
       tones on the same coils. Each tone demodulates the raw sample, so the
       other tone's beat reaches its phase detector at full level. The loops
       settle about 345 Hz apart from the tones and notch only 42 dB, and a
       -60 dBFS tone is captured by a -6 dBFS tone on other coils.
     - high
     - Amplitude estimates updated from the residual (error-feedback form),
       one frame old because the prediction completes after the next update
       starts, with the phasor of that frame. Tones enabled together from a
       cold start at very different levels are still a hazard, which the
       specification leaves to the enabling order.
     - Model runs in ``model/notch_depth.py`` (two tones on shared coils,
       strong and weak tones), and bench runs ``test=workload`` and
       ``test=strong_weak``.
   * - R3-1
     - From a random start state (seed 7) the prediction unit's hazard
       assertion fires at the first clock edge, and the phase RAM's
       collision assertion 1.1 us later, before any reset has cleared the
       units, so a random-start run cannot pass.
     - low
     - Every hazard assertion is checked only out of reset. The testbench
       makes each reset net fall once at time zero, because a two-state
       simulator starts a net at its reset level without an edge.
     - CI step ``ci-random-start``, bench run ``test=resets`` from four
       random start states.
   * - R3-2
     - The 64-cycle loop round trip was a design count (40 cycles), not a
       measurement, and no run showed a late loop in its residuals.
     - medium
     - Round trip measured at 39 cycles, since the count held one cycle
       twice. Case ``round_trip``, whose residuals stay exact with the
       broadcast 24 and 25 cycles late and break at 26 with assertions off.
       Fault ``broadcast_delay_26`` (65 cycles) in the top's sign-off
       configuration (the verification reference, section Loop round trip).
     - Bench run ``test=round_trip``, ``make check-round-trip`` (CI step
       ``ci-round-trip``), sign-off check ``faults`` of the top.
   * - R3-3
     - Global routing of the top overflowed 3,216 gcell edges in the middle
       of the strip, where the sample beat crossed three times and half of
       Metal3 was held back for pin access.
     - medium
     - Input registers at the west pins, the sample broadcast block 2 mm
       west of its farthest load, 60 um row-free bands along the RAMs and
       coil groups, and the Metal3 reserve only along the RAM pin edges.
       73 edges over by one track remain after repair.
     - Run strip-2 and its congestion pictures.
   * - R3-4
     - The layer RC fitted on the coil group reads the top's total net
       capacitance 18% low, because the strip's buses fill Metal5 between
       neighbours and run far longer than any group net.
     - medium
     - The top has its own layer RC and stage margins. Capacitance is then
       within 1%, but the slack of 57 of the 200 worst endpoints is
       estimated more than 0.2 ns pessimistic, which stays open.
     - ``make check-rc`` and ``make check-margins`` at both levels in
       ``make signoff``.
   * - R3-5
     - A PHASE or FREQUENCY write to a tone whose words the pending update
       has read, arriving in the very cycle that releases the update, sets
       ``flush_pending`` from ``issue_pending`` before the release clears it.
       The reads then restart during the broadcast, and with the next frame
       held a second update is released about 24 cycles into the first
       (bounded model check of the frame sequencer, frame 306).
     - high
     - ECO 1 of the top refuses the flush in the cycle of a release
       (``eco/1_frame_sequencer.patch``). The update runs to its end with
       the old phasors and its loop step takes the word, as the interface
       document states (section Ordering and collisions). The RTL of release
       1.2 stays as released.
     - Release-write trials of bench run ``test=phasor``, added by
       ``eco/2_release_write_case.patch``: a PHASE and a FREQUENCY write
       swept over the release of update 3 with back-to-back frames, each
       trial matched exactly to one of the model's two outcomes. On the
       frozen RTL with that patch alone the frame sequencer's assertion
       fires in the trial whose write reaches the core in the release
       cycle, and without assertions a residual of frame 4 matches neither
       outcome. With both patches the 44 trials pass, 20 with the word taken
       by the update and 24 by its loop step (``make check-eco-case``, CI
       step ``ci-eco-case``). All twelve runs of the patched copy pass in
       ``signoff run signoff/nbt_top_eco1.toml --only lock,design,bench``,
       the phasor run in 216,770 core cycles.
   * - R3-6
     - Global routing of the top ended 151 gcell edges over on strip-3, in
       columns under the TopMetal1 straps and around the broadcast blocks.
     - medium
     - Two-cut grid via stacks, placement density 0.55, density caps over
       the broadcast blocks and the pin band for global placement, slews
       repaired with more margin before global route, a full route of the
       repaired netlist, and the sample block west of the busiest column. 2
       edges over by one track remain where the strip's demand peaks.
     - Runs strip-3 to strip-5 (``runs/top_congestion.rst``) and their
       congestion pictures.
   * - R4-1
     - Grade g160 changes the RTL in one place, the ID register's revision fields (base-layer
       revision 2, metal revision 0), and was read for hazards at reset, scan shift, read
       back-pressure and tone changes. No failing case was found. The constant reaches only the
       address-0 leg of the read multiplexer, never a register bank, and ID is an AXI-side
       register answered while the core is in reset.
     - none
     - None needed. No timing change went into the RTL (the run record of grade g160's timing).
     - ``make check-g160-case``: the grade's bench patch fails on ECO 2's copy at each of its
       4 ID reads and passes on the grade's copy. All 12 runs of the top's bench and all 8 of
       the coil group's pass on the grade's copy at 6.25 ns.
   * - R5-1
     - Streaming at the full rate, the AXI master writes PHASE[0] 20 cycles after each
       answer. Each write lands after the pending update has read tone 0 and restarts its
       phasor reads, which puts the release 21 cycles later, so the stream stops: one update
       in 3,000 cycles with 4-cycle waits. 32 back-to-back PHASE and FREQUENCY writes delay
       the frames of a full-rate source by 60 to 108 cycles.
     - high
     - The restart is removed. Only the frame holds off a release, and a write that lands
       after the update's read of the tone is shown from the next update. The interface
       gives each tone's read cycle and the BVALID leads that decide.
     - Offset run with register traffic and the phasor run's trials on the mended copies,
       ``make check-mend-case`` (both fail on the copies handed off before).
   * - R5-2
     - ``axi_rst_n`` falls just before the ``axi_clk`` edge that issues a held write. The
       access record and write data, cleared from the pin, change inside the setup window
       of the request registers and of the configuration banks, which the core reads, so
       the core can take a mixed request or see a word that was never written.
     - medium
     - The record and the write data clear on the AXI reset with synchronized assertion,
       and ``core_running``, which ``core_ready`` loads from, clears through its data input.
     - ``make check-reset-clears``: 9,791 paths on strip-7 and layout g160, none on strip-8
       and g160-strip-8.
   * - R5-3
     - With R5-2's fix alone, the pin's reset still clears the ready registers, whose
       handshake terms load the record. A fall just before the edge that completes a
       handshake lets each record flop take or miss it, and the record, now cleared two
       edges later, can issue the mixed access whole.
     - low
     - The record follows copies of the three ready registers that clear with it. The
       ready outputs keep the pin's reset, so the port takes nothing while ``axi_rst_n`` is
       asserted.
     - Found by reading the mended RTL, since a zero-delay simulation cannot show a tear.
       The bench's resets run, which fails on a ready output high while ``axi_rst_n`` is
       asserted, passes on the mended copies, also from random start states.
   * - R6-1
     - ``axi_rst_n`` rises inside the setup window of an ``axi_clk`` edge, and the master
       holds a read or a write from that edge. After R5-3's fix the ready registers leave
       reset on one synchronizer of the pin and their copies in the record on another, so
       either can leave reset one edge first. Ready first, the pins take the access and
       the record misses it, which is never answered. Record first, the record takes an
       access that the pins have not, and it is answered twice.
     - high
     - The clear's synchronizer takes the AXI reset synchronizer's output instead of the
       pin, so it always leaves reset two edges later, and the ready registers load 0 until
       it has. Ready registers and copies then leave reset on one edge. The port is ready
       two ``axi_clk`` cycles later than before. The two synchronizers of ``core_rst_n``
       are left as they are, because nothing that they clear acts before the sweep ends.
     - ``make check-axi-release-case``: with the first flop of either synchronizer held
       one edge late, 8 of 27 trials fail on the copies of release 1.7 (both orders, reads
       and writes from E1 and E1+1) and all pass on those of release 1.8.
