Coil group
==========

The coil group (``nbt_coil_group``) tracks and notches the tones of four
coils. It keeps the complex amplitude of every coil and tone in two two-port
state RAMs, runs one coil-tone update per cycle on two tone engines, builds
the next prediction of each coil in a double buffer and subtracts the current
one from every sample beat. Each update demodulates the residual of the beat
that the previous update took. A single-port RAM records the amplitude history of
one selected tone. Four copies stand under the top, and all of them run the
same slot schedule in lockstep from the shared phasor broadcast. The
arithmetic is the one given in the specification, section Coil group
arithmetic, and matches the reference model bit for bit.

Every input and output except ``rst_n`` and the test ports is registered at
the pin. The phasor fields and the sample data are loaded only with their
valid bits, so a word or a beat stays in its pin register until the next one
arrives. Only bits 3 to 0 of ``config_write_data`` are writable anywhere, and
only those are registered.

Modules
-------

.. list-table::
   :header-rows: 1

   * - Module
     - Instance
     - Contents
   * - ``nbt_coil_group``
     -
     - pin registers, the update's residual register, the RAMs and clock gates
   * - ``nbt_slot_sequencer``
     - ``u_sequencer``
     - initialization sweep, slot issue, slot pipeline, completion token,
       state RAM ports, rebuild phasors of the last two tones
   * - ``nbt_tone_engine``
     - ``engines[0].u_engine``, ``engines[1].u_engine``
     - pipelined complex multiplier, demodulation or rebuild
   * - ``nbt_amplitude_update``
     - ``u_update``
     - amplitude step and saturating add
   * - ``nbt_phase_detector``
     - ``u_detector``
     - e, m and the gather registers
   * - ``nbt_prediction``
     - ``u_prediction``
     - update tracking, beat waiting, prediction buffers, residual registers,
       taken residual
   * - ``nbt_group_config``
     - ``u_config``
     - configuration slave, history port, capture register and pointer
   * - ``nbt_ram_2p_256x32``
     - ``u_state_re``, ``u_state_im``
     - amplitude state, word ``4 t + c``
   * - ``nbt_ram_1p_256x64``
     - ``u_history``
     - amplitude history, real part in bits 31 to 0

``ENGINES`` must be 2. Any other value instantiates a module that does not
exist (``nbt_coil_group_supports_only_two_engines``), so elaboration stops
with that name.

Slot pipeline
-------------

A phasor word with ``phasor_valid`` set issues four slots, one per coil, in
the four cycles after it has been registered. The table counts cycles from
the one in which the word of tone t is on the group's pins. Slot ``4 t + c``
runs c cycles behind slot ``4 t``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Work
   * - Pin registers
     - 0
     - word registered
   * - Issue
     - 1 + c
     - state RAM read address (port A), demodulation operands ``r_c`` and
       ``p_t`` into the engine, slot enters the pipeline
   * - Read
     - 2 + c
     - state RAMs read word ``4 t + c``, engine partial products
   * - Capture
     - 3 + c
     - read data into the wrappers' registers, engine sums to d
   * - Update 1, detector 1
     - 4 + c
     - step ``d`` or ``d - A`` shifted by k, detector partial products,
       ``|a_re|`` and ``|a_im|``
   * - Update 2, detector 2
     - 5 + c
     - ``A'`` added and saturated, P and the magnitude estimate
   * - Write-back
     - 6 + c
     - ``A'`` written on port B, ``e = P >>> L`` and ``m`` into the gather
       registers, rebuild operands ``A' >>> 14`` and ``q_t`` into the engine,
       history capture register loaded
   * - Gather
     - 7 + c
     - gather word on the pins, engine partial products, history RAM write
   * - Rebuild
     - 8 + c
     - y in the engine's result register
   * - Accumulate
     - 9 + c
     - y added to the coil's build buffer when the notch is enabled

The multipliers are split into a signed high half and an unsigned low half of
one operand, with the halves summed in the next stage, which keeps every stage
within the 7.142 ns period at the slow corner.

The notch enable of the phasor word follows the slot down the pipeline with
its coil and tone. In the update 1 stage it selects the step: ``d`` for a
notched tone and ``d - A`` for a tone whose notch is off, which is still in
the residual and must settle on its own component instead of integrating it.
The subtraction is placed ahead of the shift, so the update 2 stage keeps a
single add and the saturation. The step is 33 bits wide, because ``d - A``
exceeds 32 bits when A is saturated against d. In the accumulate stage the
same bit decides whether y enters the build buffer.

Port A reads a state word four stages before port B writes it back. The next
access to the same word comes one update later, so the two ports never meet on
one address.

The engines take turns by cycle. A demodulation loaded on one engine comes
back for its rebuild five cycles later, when new demodulations go to the
other engine. The alternation cannot follow the slot number, because two
updates may start an odd number of cycles apart. At a spacing of 67 cycles
the rebuild of slot 63 and the demodulation of the next update's slot 1 would
otherwise land on one engine in the same cycle.

The update starts in cycle 1 after ``phasor_frame_start``, also when tone 0 is
disabled. In that cycle the taken residual, the residual of the beat that the
previous update took, is copied into the update's residual register, and
slot 0 takes coil 0 straight from the taken residual. The history tone and
FREEZE are sampled in the same cycle, so a write is used by an update when the
slave has taken it before that cycle. With no request ahead of it, that holds
for a request on the pins before the cycle of the frame start.

Completion is marked by a token that leaves the sequencer 63 cycles after the
update starts, whether or not tone 15 is enabled, and follows the slot
pipeline to the accumulate stage. The phasor words must come every fourth
cycle in tone order. The sequencer asserts this, because the fixed completion
time depends on it.

Prediction and residuals
------------------------

The update of frame n builds ``S[n+1]`` in the build buffer while residuals
use the current buffer. At completion the build buffer, including the last
slot's sum, is copied into the current buffer and the build buffer is zeroed,
so an update with no notched tone leaves a zero prediction. The residual is
``sat_16(x - S)`` for all four coils in one cycle. The current buffer holds S
limited to 17 bits, because beyond 65,535 in magnitude the residual saturates
for any sample, so the limit changes no result. The build buffer keeps the
full 24 bits.

At the update start the latest beat becomes the taken beat, and its residual
is loaded into the taken residual. When that beat still waits for the
previous update, the residual is loaded as it leaves, at most 8 cycles after
the update start. The group asserts that it has been loaded before the next
update starts. The taken residual is zero after reset.

The latest sample beat stays in the arrival register. A beat whose valid bit
is on the pins in cycle b, with F the cycle of the latest frame start at or
before b, waits if ``F <= b <= F + 71``. Its residual then leaves with the
prediction of that update. A waiting beat records which update it waits for,
so an update that starts while it waits does not delay it. The group asserts
that no beat arrives while an earlier one waits and that no beat arrives in
the cycle of a frame start.

.. list-table::
   :header-rows: 1

   * - Timing at the group's pins, cycles
     - Limit
     - Design
   * - Phasor word of tone t to the gather word of slot ``4 t + c``
     - 16 + c
     - 7 + c
   * - ``phasor_frame_start`` to the completed prediction
     - 76
     - 73
   * - ``phasor_frame_start`` to the residual of a waiting beat
     -
     - 74
   * - Sample beat to its residual, no update running
     - 4
     - 2
   * - Completed prediction to the residual of a waiting beat
     - 4
     - 1

Configuration slave and history
-------------------------------

The request is held in its pin register until the slave takes it.
``config_ready`` is registered. It falls in the second cycle after a request
that keeps the slave busy, so a second request presented in the cycle in
between is held in the pin register and taken after the first has been
answered. Every request gets exactly one ``config_read_valid``.

.. list-table::
   :header-rows: 1

   * - Request
     - Answer on the pins
   * - Write, or read of 0x200 to 0x3FF
     - 2 cycles after the request, 0 for a write and for an unused address
   * - Read of a history entry
     - 6 cycles after the request, up to 10 while a capture runs

The history port serves the initialization sweep first, then captures, then
register reads, so a read that meets a capture returns the entry after the
capture. When the selected tone is updated and FREEZE is clear, the four
``A'`` values are written to entries ``pointer + c`` in the cycle 7 + c after
the tone's phasor word, and the pointer advances by four with coil 3. The
pointer counts in steps of four, so its low two bits are constant zero.

After ``rst_n`` is released, the sweep writes zeros to all 256 words of the
three RAMs in cycles 1 to 256, counting the first cycle with ``rst_n`` high
as cycle 0. The zeros come from the reset values of ``A'``
and of the capture register, which cannot change before the sweep has ended
because no update or capture starts until then. ``config_ready`` rises in
cycle 257. Phasor words and frame starts must not reach the pins before
cycle 255.

Clock gates
-----------

.. list-table::
   :header-rows: 1

   * - Gate
     - Enabled
     - Registers behind it
   * - ``u_update_clock_gate``
     - from the update start until the completion of the last running update
     - engines, amplitude update, detector datapath and gather data, the
       update's residual register, taken residual, rebuild phasors, slot
       pipeline data, prediction buffers
   * - ``u_history_clock_gate``
     - in the capture cycles
     - history capture register

``test_mode`` opens both gates. The slot valid bits, the RAM ports, the pin
registers and the residual registers run on the free clock.

Wrappers
--------

The RAM wrappers tie the BIST inputs to zero, the bit masks to ones and
``A_DLY``/``B_DLY`` to one. The read enable follows the memory enable, so a
write also drives its data to the read port of the same side. Read data is
registered in the wrapper with no logic between macro and register, and it is
valid two cycles after the cycle in which enable and address are presented.

.. list-table::
   :header-rows: 1

   * - Module
     - Ports
     - Notes
   * - ``nbt_ram_2p_256x32``
     - ``clk``, ``rst_n``, ``a_enable``, ``a_write``, ``a_address[7:0]``,
       ``a_write_data[31:0]``, ``a_read_data[31:0]``, the same for side b
     - ``B_READS = 0`` drops the read register of a write-only port B. An
       assertion fails when both sides are enabled at one address and either
       writes.
   * - ``nbt_ram_1p_256x64``
     - ``clk``, ``rst_n``, ``enable``, ``write``, ``address[7:0]``,
       ``write_data[63:0]``, ``read_data[63:0]``
     -
   * - ``nbt_clock_gate``
     - ``clk``, ``enable``, ``test_mode``, ``gated_clk``
     - ``sg13g2_slgcp_1`` with GATE from ``enable`` and SCE from
       ``test_mode``

The macro instance inside each RAM wrapper is ``u_macro``, and the cell in the
clock gate is ``u_cell``.

Assertions
----------

.. list-table::
   :header-rows: 1

   * - Module
     - Fails when
   * - ``nbt_ram_2p_256x32``
     - both ports are enabled at one address and either of them writes
   * - ``nbt_tone_engine``
     - a demodulation and a rebuild load in the same cycle
   * - ``nbt_slot_sequencer``
     - a phasor word or frame start arrives during the sweep, a word comes
       out of its fourth-cycle place or tone order, or a frame start comes
       while the previous update still issues slots
   * - ``nbt_prediction``
     - a beat arrives while an earlier beat waits or with a frame start, an
       update starts while two are running, or an update starts before the
       previous taken residual has been loaded
   * - ``nbt_coil_group``
     - a beat arrives before the sweep has ended
   * - ``nbt_group_config``
     - a request arrives while another is still held in the pin register

Measured figures
----------------

Synthesis used the project's synthesis script with the flow constraints at 4
threads, before scan insertion and layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells
     - 23,080
   * - Registers
     - 2,518
   * - Area, cells and macros
     - 615,653 um2 (macros 285,714 um2)
   * - Setup, layout estimate at the slow corner
     - met with 0.06 ns to spare

The plan assumed about 14,000 cells and 2,200 registers. The difference is in
the ten multipliers (eight 18 x 16 in the engines, two 18 x 18 in the
detector), which take about 119,000 um2 between them, and in the taken
residual, a second 128-bit register that the error-feedback update needs. The
outline must be sized from this area. With two scan chains of 1,259 registers
each, the chains are within 1 of their limit of 1,260, so a further register
needs a third chain or a register saved elsewhere. Synthesized alone, the submodules
measure as follows.

.. list-table::
   :header-rows: 1

   * - Module
     - Cells
     - Registers
     - Area (um2)
   * - ``nbt_tone_engine``, each of two
     - 5,445
     - 348
     - 67,877
   * - ``nbt_prediction``
     - 3,397
     - 591
     - 56,060
   * - ``nbt_phase_detector``
     - 3,697
     - 246
     - 45,845
   * - ``nbt_amplitude_update``
     - 1,247
     - 194
     - 20,934
   * - ``nbt_slot_sequencer``
     - 508
     - 173
     - 11,334
   * - ``nbt_group_config``
     - 409
     - 154
     - 9,861

The RTL was checked in simulation against the reference model. A scratch
testbench drives four coil groups cycle by cycle as the top does, and it uses
the model for phasors, samples, settings and expected results. It compares
every residual (value and cycle), every gather word (value and cycle), the
per-tone sums of m and e against the model's combined magnitude and
normalized error, every configuration answer (value and cycle) and the final
contents of the state RAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Frames
     - Result
   * - Random pacing, short frames, idle gaps, settings changed between
       updates, seeds 1, 2, 5 and 9
     - 40 to 400
     - pass
   * - Back-to-back frames, seeds 3 and 10
     - 200, 400
     - pass
   * - Reset in mid-update, seeds 4, 6, 7, 8 and 13
     - 100 to 200
     - pass
   * - ``test_mode`` set, gates open, seed 2
     - 200
     - pass, same results
   * - Tone 0 tracked with its notch off, tone 1 present and disabled, tone 2
       enabled with no signal, tone 3 notched, seeds 14, 15 (back to back)
       and 16 (reset)
     - 300, 400
     - pass
   * - Four-state simulator, seeds 11, 12 (with a reset) and 17 (tone with
       its notch off)
     - 30 to 80
     - pass, no unknown output
   * - Synthesized netlist, four-state simulator with the kit's cell models,
       seeds 2, 10 (back to back) and 8 (reset)
     - 40 to 120
     - pass
   * - Beat sent while another waits
     - 40
     - assertion fails as intended

Eight deliberate faults were each detected by the comparison: rounding
constant, residual saturation value, magnitude estimate, leading-one
position, a taken residual loaded from the previous beat, a missing
saturation of ``A'``, the step ``d`` also for a tone whose notch is off, and
the notch enable taken one stage early. In these runs ``A'`` saturated, m was
clamped and ``d - A`` reached 3.55e9. Line and branch coverage of the coil
group's RTL over four of the runs left no line or branch unreached.

In the back-to-back run with the notch of tone 0 off, the magnitude of every
estimate ended between 0.94 and 1.08 times the tone's level on its coil for
tone 0, and between 0.96 and 1.14 times for the notched tone 3.

Across the runs in the first five rows 13,648 residuals were compared. The
largest latency was 2 cycles for a beat that does not wait and 62 for one
that waits. In 11,216 cases a newer update started while a beat waited, and
469 history reads were delayed by a capture.

Built for speed at the slow corner, with its operands taken from registers,
the update 1 stage needs about 3.1 ns (2.2 ns for ``d >>> k`` alone) and the
update 2 stage about 2.9 ns. Both leave more than 3.5 ns of the period.

Not checked here: the top's phasor generator and admission rules (the
testbench stands in for them), scan shift, simulation with timing and layout
timing.
