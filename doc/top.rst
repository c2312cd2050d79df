Top
===

The top (``nbt_top``) carries the samples to the four coil groups and the
residuals back out, runs one frequency- and phase-locked loop per tone, makes
the phasors that it broadcasts to the groups, and serves the core-side
registers. It holds three two-port RAMs for the loop words and a single-port
RAM for the frequency history. The arithmetic is the one given in the
specification, sections Tone loop and Phasors, and matches the reference model
bit for bit. The register block and the reset control are described in the
register block reference, the coil group in its own reference.

Modules
-------

.. list-table::
   :header-rows: 1

   * - Module
     - Instance
     - Contents
   * - ``nbt_stream_input``
     - ``u_stream_input``
     - input register, admission, framing, transport register to the groups
   * - ``nbt_stream_output``
     - ``u_stream_output``
     - per-group tags, eight-beat output buffer, output register
   * - ``nbt_frame_sequencer``
     - ``u_frame_sequencer``
     - phasor read issue, update release, broadcast control, sampled
       configuration, FRAME_COUNT
   * - ``nbt_phasor_generator``
     - ``u_phasor_generator``
     - phase reads, 16-iteration CORDIC, broadcast register to the groups
   * - ``nbt_loop_combiner``
     - ``u_loop_combiner``
     - gather registers, sums over groups and coils, normalized error
   * - ``nbt_loop_filter``
     - ``u_loop_filter``
     - third-order loop update
   * - ``nbt_loop_memory``
     - ``u_loop_memory``
     - ports of the loop RAMs, register merge, sweep writes
   * - ``nbt_frequency_history``
     - ``u_history``
     - history capture, pointer, register reads
   * - ``nbt_core_registers``
     - ``u_core_registers``
     - core-side register decode, FRAME_STATUS, coil-group windows
   * - ``nbt_init_sweep``
     - ``u_init_sweep``
     - initialization sweep, core ready
   * - ``nbt_ram_2p_256x32``
     - ``u_phase_ram``, ``u_frequency_ram``, ``u_integrator_ram``
     - theta (word t) and theta_last (16 + t), w (t), rho (t) and eps_last
       (16 + t)
   * - ``nbt_ram_1p_256x64``
     - ``u_frequency_history``
     - w' in bits 31 to 0, eps in bits 63 to 32
   * - ``nbt_coil_group``
     - ``u_coil_group_0`` to ``u_coil_group_3``
     - coils 4g to 4g + 3

The coil groups are instantiated with no parameter override, because a
hardened block must match its own netlist, so they keep their default
``ENGINES = 2`` and their own elaboration check. Bits 2g and 2g + 1 of ``scan_in`` and ``scan_out`` belong to coil group
g. The top's own scan outputs, bits 8 to 12, are driven low in the RTL.

Sample path
-----------

An accepted beat is held in the input register at the west end of the strip
and then in the transport register, which drives ``sample_data`` to all four
groups and ``sample_valid`` to the group of the beat's position. Both
registers load every cycle, and their valid bits say which contents count. A
beat accepted in cycle a is on the group's pins in cycle a + 2.

Beat b of a frame goes to group b. A beat with ``s_axis_tlast``, or the fourth
beat, ends the frame, and the next beat goes to group 0. A frame ended by its
fourth beat is full and waits for its update. A frame ended earlier is short.
``s_axis_tready`` is registered. It falls after every last beat of a frame and
rises again for the first beat of the next one when all of these hold:

* the core is out of reset and every initialization sweep has ended
* no full frame waits for its update to be released
* no update is being broadcast, or the broadcast has reached slot 12
* after a short frame, every accepted beat has its residual back
* no beat of the frame's half of the output buffer is still held

Frames use the two halves of the output buffer in turn, so the last rule
keeps at most four beats held when a frame starts. With full frames it is the
same as the rule of four held beats in the specification. After a short frame
with ``m_axis_tready`` low it can keep ``s_axis_tready`` low longer, until
the older frame of the same half has left. Later beats of a frame are taken
whenever the core is ready.

The SHORT_FRAME and MISSING_LAST events are registered in the cycle after the
beat and set the sticky bits of FRAME_STATUS.

Updates and phasors
-------------------

The phasor reads of an update start before its frame has arrived, so that a
source sending a beat every 16 cycles still gets a frame every 64 cycles. The
issue count runs from 0 to 63. In count 4t the phasor generator reads
theta_last of tone t (phase RAM word 16 + t, port A), and in count 4t + 1
theta and w (word t of the phase and frequency RAMs, port A). Port A of these
two RAMs serves nothing else. The demodulation phase theta_last enters the
CORDIC in count 4t + 3, the rebuild phase theta + w two cycles later, and
tone t's pair of phasors is in the broadcast register in count 4t + 21.

At count 21 the update is released when its frame is ready, that is when the
fourth beat has been on the groups' pins for at least one cycle. Otherwise the
count stops there and the generator's clock is gated, holding tone 0's pair
for the broadcast and the reads of tones 1 to 5 in its pipeline. Port A keeps
reading the last address while it waits, so its data stays in place. After
count 63 the count wraps to 0 and the phasor reads of the next update begin.
Back to back, the release comes every 64 cycles.

Releases fall on a grid of four cycles, so a frame that is ready off the grid
waits up to three cycles. The loop's reads and write-backs of every update
then keep their own cycles modulo 4 on the loop RAM ports, also where the
broadcasts of two updates overlap.

Only the frame holds off a release. A register write to PHASE or FREQUENCY of
tone t reaches an update's phasors when it is executed before the update reads
theta and w of the tone in count 4t + 1. For tones 0 to 4 that read comes
before the update's release, 4t + 44 cycles after the release before it,
whether or not the count then waits at 21. For tones 5 to 15 it comes 4t - 20
cycles after the update's own release. A later write leaves the pair in the
generator as it was read, and the update's loop step of the tone starts from
the written word, so the next update is the first whose phasors show it.

The broadcast register feeds a register in the strip, which drives the
groups' phasor pins. A word goes out every fourth cycle from the release,
tone 0 first, with ``phasor_frame_start`` on tone 0 and ``phasor_valid`` set
for enabled tones. The configuration is sampled in the cycle before the
release: TONE_ENABLE, NOTCH_ENABLE and the step shifts for the broadcast, and
LOOP_GAIN, LOCK_THRESHOLD and HISTORY_TONE into one of two copies for the
loop. Each tone records which copy its update took, because a tone's loop can
still run after the next update has been released. FRAME_COUNT counts the
releases.

The CORDIC takes rotations 0 and 1 in its first stage, where x and y are
constants, and one rotation per stage after that. After rotation i the
residual angle is at most ATAN_i, so z loses one bit per stage, and the last
stage keeps only the sign. The rounding and saturation follow the last
rotation.

Tone loop
---------

The combiner takes the gather words of group 0 and asserts that the other
three groups give the same valid bit, coil and tone. The table counts cycles
from the one in which tone t's phasor word is on the groups' pins, with the
groups' gather timing of 7 + c cycles for coil c, and gives the cycle in which
each result is in its register.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - 8 + c
     - gather word of coil c in the receive registers
   * - 9 + c
     - sum over the four groups (26 and 18 bits)
   * - 12
     - read of tone t's loop words issued, port B of all three RAMs and port A
       of the integrator RAM
   * - 13
     - E_t and M_t complete (28 and 20 bits)
   * - 14
     - leading one of M_t, lock threshold compared, loop settings of the
       tone's update selected
   * - 15
     - eps_t, and the old theta, w, rho and eps_last in the RAM read
       registers
   * - 16
     - theta_last written with the old theta, and theta + w + Kp term,
       w + rho + Ki term, rho + Kr term and eps - eps_last
   * - 17
     - Kf term, w' and eps captured for the frequency history
   * - 18
     - theta', w', rho' and eps_last' written, frequency history written

A tone below LOCK_THRESHOLD writes ``theta + w`` and its old w and rho, and
leaves eps_last. A disabled tone sends no gather words, so its loop words are
neither read nor written.

The loop round trip is the time from a tone's phasor word on the groups'
pins to the first phasor word that can use the loop's result.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Coil group, word to the gather word of coil 3
     - 10
   * - Combine and normalize
     - 5
   * - Filter, to the RAM input registers
     - 3
   * - RAM write, with the generator's read of theta and w registered at the
       same edge
     - 1
   * - Phasor generator, read of theta and w to the broadcast register
     - 20
   * - Round trip, shortest
     - 39
   * - Next update's phasor of the tone, back to back
     - 64

Back to back, the generator registers the next update's read of tone t's
theta and w 25 cycles after the edge that writes them back, so the loop has
25 cycles of margin against the 64-cycle limit. theta_last is written two
cycles before theta and read one cycle before it. The loop memory asserts
that no phasor read request of a tone falls between its loop read and its
write-back. That rule is exact for theta and w and two cycles early for
theta_last, so it fires at a round trip of exactly 64 cycles although every
word read is then correct.

Loop RAMs and register accesses
-------------------------------

Per tone the loop uses port B of the phase RAM three times (read, theta_last,
write-back) and port B of the frequency and integrator RAMs and port A of the
integrator RAM twice. With updates on the four-cycle grid these fall on
distinct cycles modulo 4, so a register access finds a free cycle within four
cycles even while all 16 tones are tracked. Register accesses use port B
only. LAST_ERROR is word 16 + t of the integrator RAM through port B.

.. list-table::
   :header-rows: 1

   * - Request
     - Outcome
   * - Write to PHASE, FREQUENCY, DRIFT or LAST_ERROR of tone t while tone t
       is between its loop read (cycle 12) and the cycle before its
       write-back
     - held, written in place of the loop's result for that word in the
       write-back, answered in the next cycle
   * - Write at any other time
     - written on the next free cycle of port B, also when no frame runs or
       the tone is disabled, and answered
   * - Write that would meet a phasor read of the same word on port A
     - waits one cycle
   * - Read
     - on the next free cycle of port B, so a read that meets the loop's
       write of the word returns the new value

A held write replaces only its own word. The other words of the tone take the
loop's update computed from the old values, and theta_last takes the old
theta, so a write to PHASE never changes theta_last. The clock of the loop and
of these ports stays open while a register request is open.

Frequency history
-----------------

The history takes w' and eps of the HISTORY_TONE of each update, at the
pointer, which then advances by one. The write comes in the cycle of the
loop's write-back. A register read waits for a cycle without a capture, reads
the entry through the RAM's read register and answers the half that bit 2 of
the address selects. The history registers are clocked only for a capture, a
read or the sweep.

Core-side registers
-------------------

The register block hands over one request at a time as a one-cycle pulse with
the address and data, which stay valid until the answer. FRAME_COUNT,
FRAME_STATUS and FREQUENCY_HISTORY_POINTER are answered in the next cycle. A
write to FRAME_STATUS clears the bits set in its data, and an event in the same
cycle sets its bit. A request to a coil-group window goes to that group on the
shared configuration bus (``config_address`` is bits 11 to 2 of the address)
as soon as the group's ``config_ready`` is high. The group's answer
(``config_read_valid`` and ``config_read_data``) is registered once more
before it loads the response, because the group clears its pins
asynchronously. Every request gets exactly one ``core_response_valid``.

Output buffer
-------------

The buffer has eight entries, one per group in each of two halves, and a
frame's beats go to the half of its parity. Entry (p, g) takes only group g's
residual, so it needs no selector, and it is clocked only when it is written.
Each group keeps the half and ``tlast`` of its two oldest beats in flight,
because a group can take the next frame's beat before the residual of its
previous one has left. The output register reads the entries in the order of
the input framing and changes only when it is empty or taken, so
``m_axis_tdata`` and ``m_axis_tlast`` hold while ``m_axis_tready`` is low.
A residual on a group's pins in cycle r can be taken at ``m_axis`` in cycle
r + 2.

Latency
-------

.. list-table::
   :header-rows: 1

   * - Case
     - Cycles
   * - Beat with no update waiting
     - 6
   * - First beat of a frame taken at slot 12, the worst case
     - 65
   * - Bound from the coil group limits (76 + 4 cycles to the residual)
     - 71
   * - Limit
     - 80

The worst case is a first beat taken in slot 12 of a running update. It
reaches its group in cycle 13 after the update's frame start on the pins,
waits for the prediction, whose residual leaves the group in cycle 74, and is
taken at ``m_axis`` in cycle 76. A source that always has data and one that
sends a beat every 16 cycles both get one frame per 64 cycles.

Initialization and reset
------------------------

After the core reset the sweep writes all 256 words of the three loop RAMs and
the frequency history in 256 cycles, zeros except frequency word t, which
takes NOMINAL_FREQUENCY[t]. The phasor reads start when the sweep has ended.
The core counts as running when the sweep has ended and all four groups show
``config_ready``, which they raise at the end of their own sweeps. Only then
does ``s_axis_tready`` rise. ``core_ready``, which the AXI domain reads, is
set from the same condition and cleared through its data input by the
synchronized core reset, as are the core side of the request handshake and
the response registers of ``nbt_core_registers``, which feed the answer
toggle. So are the registers that the responses are loaded from:
FRAME_COUNT, FRAME_STATUS, the frequency history's pointer and read answer,
the loop memory's read answer and the copy of a coil group's answer. The
loop memory and the history sit behind clock gates, which the sweep keeps
open throughout a core reset, so these clears take effect. All other
registers of the top's core logic take the core reset asynchronously.

Clock gates
-----------

.. list-table::
   :header-rows: 1

   * - Gate
     - Open while
   * - ``u_phasor_generator.u_clock_gate``
     - the issue count is not waiting for a frame
   * - ``u_loop_clock_gate``
     - an update with an enabled tone was released in the last 127 cycles, a
       register request is open or arriving, the sweep runs, or a loop RAM
       port register is enabled
   * - ``u_history.u_clock_gate``
     - a capture, a register read or the sweep
   * - ``u_stream_output`` entry gates (8)
     - the entry is written

Size
----

The top's own logic has about 4,030 registers: 1,200 in the output path,
1,150 in the phasor generator, 380 in the combiner, 320 in the filter, 290 in
the input path, 260 in the sequencer, 220 at the loop RAM ports, 120 in the
history and 90 in the core-side registers. The RAM wrappers add 256 read
registers.
