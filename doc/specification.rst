Yellowlegs-NBT specification
============================

Yellowlegs-NBT removes residual drifting tones from the 16 receive coils of the
MRI receive chip. It sits between the reference canceller and the k-space
writer. Up to 16 tones are tracked. For every coil and tone the block keeps a
complex amplitude estimate, rebuilds the tone from it, and subtracts the sum of
the rebuilt tones from the coil's samples. Each tone has one numerically
controlled oscillator (NCO), steered by a third-order frequency- and
phase-locked loop that combines the phase errors of all 16 coils.

The block is built in IHP SG13G2 at 140 MHz, and at 160 MHz in grade g160
(section Speed grades), as four hardened copies of the coil group
(``nbt_coil_group``) under the top (``nbt_top``). Ports and registers are
specified in the interface document (``doc/interface.rst``). The bit-exact
reference model is ``model/nbt_model.py``. Where this document and the model
differ, the document is corrected.

Levels and sizes
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Copies
     - Macros
   * - Coil group
     - ``nbt_coil_group``
     - 4 (``u_coil_group_0`` to ``u_coil_group_3``)
     - 2 x ``RM_IHPSG13_2P_256x32_c2_bm_bist`` (amplitude state, real and
       imaginary), 1 x ``RM_IHPSG13_1P_256x64_c2_bm_bist`` (amplitude history)
   * - Top
     - ``nbt_top``
     - 1
     - 3 x ``RM_IHPSG13_2P_256x32_c2_bm_bist`` (phase, frequency, loop
       integrator), 1 x ``RM_IHPSG13_1P_256x64_c2_bm_bist`` (frequency history)

Coil group g serves coils 4g to 4g+3.

The plan estimated 14,000 cells for each coil group and 17,500 for the top's
own logic, about 74,000 in all. The measured sizes are below. Cells are
standard cells without fill, macros and coil groups, as the sign-off command
counts them, and the area is the placed cell area without macros.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesis (cells)
     - Routed (cells)
     - Routed cell area (um2)
     - Flops
     - Run
   * - Coil group, each
     - 22,985
     - 27,769
     - 416,207
     - 2,518
     - outline-2
   * - Top, own logic
     - 20,758
     - 36,172
     - 652,765
     - 5,209
     - strip-5
   * - Block
     - 112,698
     - 147,248
     - 2,317,593
     - 15,281
     -

The coil group's flop count is near the plan's 2,200. Its other logic is
about 1.7 times the plan's 11,800 cells, mostly in the ten multipliers (eight
18 x 16 in the tone engines and two 18 x 18 in the phase detector) and in the
second 128-bit residual register that the error-feedback update needs. The
top has 5,209 flops against the plan's 4,300, 809 of them on ``axi_clk``.
From synthesis to routing the coil group grows by 21% and the top by 74%
(60% on strip-2, before the top's stages timed on its own layer RC and clock
values, which added about 2,200 hold buffers). Of the
13,593 cells added at the top of strip-2, 5,322 come from setup repair, 3,266
from slew and capacitance repair and 1,836 are hold buffers (run record of
the top's cells).

The tables below give each unit's share from a synthesis run that keeps the
hierarchy (run units-1, ``make unit-sizes``). That run optimises across the
unit borders as the flow's flat run does and comes within 0.8% of its totals
(23,094 against 22,985 cells in the coil group, 20,439 against 20,291 in the
top, on the RTL before the core-side answer registers were changed, which
added 161 cells to the top). Its figures are before scan insertion, clock tree and repair, so a flop
is counted at the area of ``sg13g2_dfrbp_1``.

.. list-table:: Coil group units (run units-1)
   :header-rows: 1

   * - Unit
     - Instance
     - Cells
     - Flops
     - Area (um2)
   * - Tone engine 0
     - ``engines[0].u_engine``
     - 5,871
     - 348
     - 71,992
   * - Tone engine 1
     - ``engines[1].u_engine``
     - 5,836
     - 348
     - 71,684
   * - Amplitude update
     - ``u_update``
     - 1,610
     - 194
     - 23,497
   * - Phase detector
     - ``u_detector``
     - 3,940
     - 246
     - 48,286
   * - Prediction
     - ``u_prediction``
     - 3,517
     - 591
     - 58,819
   * - Slot sequencer
     - ``u_sequencer``
     - 329
     - 177
     - 10,833
   * - Group configuration
     - ``u_config``
     - 374
     - 154
     - 10,113
   * - RAM wrappers, state (two) and history
     - ``u_state_re``, ``u_state_im``, ``u_history``
     - 237
     - 128
     - 7,527
   * - Clock gates
     - ``u_update_clock_gate``, ``u_history_clock_gate``
     - 4
     - 0
     - 80
   * - Pin registers and other logic of ``nbt_coil_group``
     -
     - 1,376
     - 332
     - 26,759
   * - Coil group
     -
     - 23,094
     - 2,518
     - 329,590

.. list-table:: Top units (run units-1)
   :header-rows: 1

   * - Unit
     - Instance
     - Cells
     - Flops
     - Area (um2)
   * - Stream input
     - ``u_stream_input``
     - 363
     - 288
     - 15,927
   * - Stream output
     - ``u_stream_output``
     - 2,337
     - 1,198
     - 74,638
   * - Frame sequencer
     - ``u_frame_sequencer``
     - 841
     - 258
     - 18,667
   * - Loop combiner
     - ``u_loop_combiner``
     - 1,773
     - 382
     - 33,563
   * - Loop filter
     - ``u_loop_filter``
     - 2,298
     - 316
     - 35,239
   * - Loop memory
     - ``u_loop_memory``
     - 1,337
     - 221
     - 22,751
   * - Phasor generator
     - ``u_phasor_generator``
     - 5,874
     - 1,149
     - 108,753
   * - Register block
     - ``u_register_block``
     - 3,964
     - 887
     - 73,692
   * - Core registers
     - ``u_core_registers``
     - 481
     - 87
     - 8,257
   * - Frequency history
     - ``u_history``
     - 404
     - 119
     - 8,820
   * - Reset control
     - ``u_reset_control``
     - 15
     - 12
     - 666
   * - Initialization sweep
     - ``u_init_sweep``
     - 31
     - 11
     - 784
   * - RAM wrappers, phase, frequency, integrator and frequency history
     - ``u_phase_ram``, ``u_frequency_ram``, ``u_integrator_ram``,
       ``u_frequency_history``
     - 392
     - 248
     - 14,098
   * - Loop clock gate
     - ``u_loop_clock_gate``
     - 5
     - 0
     - 67
   * - Other logic of ``nbt_top``
     -
     - 324
     - 0
     - 2,868
   * - Top
     -
     - 20,439
     - 5,176
     - 418,788

The register block includes the request handshake and the clock gates of
its two banks, and the reset control includes its six synchronizers. The
phasor generator holds the broadcast registers that drive the four coil
groups.

Number formats
--------------

All arithmetic is two's complement. ``>>>`` is an arithmetic shift right,
which rounds toward minus infinity. ``sat_n(v)`` limits v to the range of an
n-bit signed number. ``low_n(v)`` keeps the low n bits of v (wrap-around).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Format
   * - Sample x, residual r (I and Q)
     - 16 + 16
     - Q1.15
   * - Phasors p (demodulation) and q (rebuild), cosine and sine
     - 16 + 16
     - Q1.15, each component 32767 or less in magnitude
   * - Demodulated sample d
     - 32 + 32
     - Q2.30, exact product
   * - Amplitude estimate A
     - 32 + 32
     - Q2.30, same scale as d
   * - Rebuilt tone y
     - 19 + 19
     - Q4.15
   * - Prediction S
     - 24 + 24
     - Q9.15
   * - Phase error e (gather)
     - 24
     - signed
   * - Magnitude m (gather)
     - 16
     - unsigned
   * - Tone phase theta, frequency w, drift rate rho
     - 32
     - 2^32 = one turn, wrap-around
   * - Normalized error eps
     - 24
     - signed

Frame and slot schedule
-----------------------

A frame is four 128-bit beats, one sample time of all 16 coils. Beat b carries
coils 4b to 4b+3 and goes to coil group b. ``tlast`` marks the fourth beat.
Within a beat, coil 4b+k occupies bits 32k+31 to 32k, with I in the low half
and Q in the high half.

Each frame's tracking work is an *update*. The top's frame sequencer starts
the update of frame n once all four of its beats have been accepted and the
update of frame n-1 has issued its last slot. An update lasts 64 slots of one
cycle each. Slot s handles tone ``s / 4`` and coil ``s mod 4`` of every coil
group, so all four coil groups run in lockstep and one phasor pair serves four
consecutive slots. Each coil group has two tone engines (``ENGINES = 2``). The
engines take slots in turn, alternating by cycle, so two updates that start
an odd number of cycles apart never give one engine two jobs in a cycle. An engine is a pipelined complex multiplier
that takes a demodulation on one cycle and a rebuild on the next, so two
engines complete one coil-tone update every cycle and an update every 64
cycles, 2.19 MS/s per coil at 140 MHz.

The choice of two engines is forced by the state RAMs and the latency limit.
One update reads and writes 64 bits of amplitude state. The two 32-bit
two-port state RAMs give four port accesses each cycle, which is exactly one
read and one write of 64 bits, so three engines could not be fed. With one
engine an update takes 128 cycles. A beat can then wait for a prediction that
is completed 128 + 11 cycles after its frame's update started, while it can be
accepted no earlier than slot H (below), so an evenly paced source sees about
114 cycles of latency, over the 80-cycle limit. The RTL rejects any value of
``ENGINES`` other than 2 when it is elaborated.

Coil group arithmetic
---------------------

The estimates are updated from the residual, in the error-feedback (least
mean squares) form, so each tone's estimate sees only what the predictions of
all tones leave over. Tones that share coils then do not disturb each other.
Demodulating the raw sample instead lets a strong tone's beat against a weak
tone's phasor drive the weak tone's loop. In a reference model run two -9
dBFS tones on the same coils were notched by only 42 dB that way, against
83 dB in this form.

The residual used is one frame old. The prediction for frame n is complete
about 11 cycles after the update of frame n would need it, so update n
demodulates the residual of the beat that update n-1 took, with the phasor of
that frame. For coil c and tone t in update n, with ``k_t`` the tone's step
shift, the coil group computes the following. Only tones that are enabled
(``phasor_valid`` set for the tone) are updated. A disabled tone keeps its
amplitude state and adds nothing to the prediction.

1. Read ``A = A_t,c[n]`` from the state RAMs (real word, imaginary word).
2. Demodulate: ``d = r_c[n-1] * conj(p_t[n-1])``, that is
   ``d_re = r_re p_re + r_im p_im`` and ``d_im = r_im p_re - r_re p_im``,
   exact in 32 bits. ``r_c[n-1]`` is the saturated residual that was sent out
   for coil c's beat of frame n-1, the beat that update n-1 took. It is zero
   for the first update after a core reset.
3. Phase detector on the old estimate. With ``a = A >>> 14`` and
   ``u = d >>> 14`` (18-bit components):
   ``P = u_im a_re - u_re a_im`` (37 bits).
   The magnitude estimate is ``mag = hi + (lo >> 2) + (lo >> 3)``, with hi and
   lo the larger and smaller of ``|a_re|`` and ``|a_im|``. L is the position of
   the leading one of mag (0 when mag is 0). The gather word carries
   ``e = P >>> L`` (24 bits, never saturated) and ``m = min(mag >> 1, 65535)``
   (16 bits).
4. Update: ``A' = sat_32(A + (d >>> k_t))`` for each component, written back
   to the state RAMs, when the tone's notch is enabled. A tone whose notch is
   off stays in the residual, so its estimate follows the residual's own
   component instead: ``A' = sat_32(A + ((d - A) >>> k_t))``. Note that
   ``d - A`` needs 33 bits. The notch enable is the one that the update
   sampled at its start, the same that gates step 6.
5. Rebuild: with ``b = A' >>> 14`` (18 bits),
   ``y_re = (b_re q_re - b_im q_im + 2^15) >>> 16`` and
   ``y_im = (b_re q_im + b_im q_re + 2^15) >>> 16``.
6. When the tone's notch is enabled, y is added to the coil's prediction for
   the next frame, ``S_c[n+1]``. The first tone added in an update replaces
   the old contents.

The ranges are bounded: ``|d| < 1.42 * 2^30``, A is saturated at 32 bits,
``|a| <= 2^17``, ``|e| < 2^19``, and ``|y| < 2^18``. The factor
``|a| / 2^L`` lies between about 0.94 and 2.2, so for a coil that carries
the tone, e is about ``|A| sin(phi)`` times a factor between 1 and 2. This
keeps a -60 dBFS tone's error well above the word's resolution, where
``|A|^2 sin(phi)`` would not be. On a coil where the tone's estimate is small,
e is of the order of that coil's leftover residual.

The residual of coil c is ``r = sat_16(x - S_c)`` for I and Q, where S_c is
the prediction of the most recently completed update. A beat that arrives
while an update is running waits for that update to complete. The prediction
for frame n+1 is complete about 11 cycles after the update of frame n issues
its last slot.

Tone loop
---------

The top combines the 16 gather words of a tone into
``E_t = sum(e)`` (28 bits) and ``M_t = sum(m)`` (20 bits). With LM the
position of the leading one of ``M_t`` (0 when it is 0), the normalized error
is ``eps_t = sat_24((E_t * 2^12) >>> LM)``. This weights each coil's error by
its amplitude. Note that eps carries a gain between about 2^13 and 2^15 per
radian, depending on where the amplitudes lie within their octaves, and the
loop gains are chosen with that margin.

The loop is of third order, so that a tone drifting at a steady rate is
tracked without a standing error. Each of the gains Kp, Ki, Kf and Kr is a
5-bit shift g from the LOOP_GAIN register, and a term is
``term(g, v) = low_32((v * 2^20) >>> g)`` for g from 1 to 31, and 0 for
g = 0. For an enabled tone whose ``M_t`` is at least LOCK_THRESHOLD, the
update at the end of the tone's slots is, with all old values on the right:

* ``theta' = theta + w + term(Kp, eps)``
* ``w' = w + rho + term(Ki, eps) + term(Kf, eps - eps_last)``
* ``rho' = rho + term(Kr, eps)``
* ``eps_last' = eps``

An enabled tone whose ``M_t`` is below LOCK_THRESHOLD holds its loop, so a
missing tone cannot pull its NCO away: ``theta' = theta + w``, and w, rho and
eps_last keep their values. In both cases the old theta is kept as
``theta_last' = theta`` for the next update's demodulation phasor. A disabled
tone's loop words do not change. All sums wrap modulo 2^32, and the loop uses
the low 24 bits of eps_last.

The phase RAM holds theta in word t and theta_last in word 16 + t, the
frequency RAM holds w in word t, and the loop integrator RAM holds rho in
word t and eps_last (sign-extended) in word 16 + t. A register write to
PHASE[t] leaves theta_last unchanged.

The update and the loop act on different frames, so a loop step uses the
phase error of the frame before. The loop gains must allow for this extra
frame of delay. The model document (section Tone loop) gives the loop's
characteristic polynomial and the gain sets that were checked with it.

Each loop combines all 16 coils, so a strong tone's residual while it is
being acquired reaches a weak tone's loop through every coil, also through
coils that do not carry the weak tone. LOCK_THRESHOLD cannot hold the weak
loop then, because the leftover raises its summed magnitude. Software
therefore enables tones in order of falling level and enables a weak tone
only once the stronger tones are notched. A strong signal that appears later
on a tone that is already tracked can still pull a weak loop away (section
Tone loop of the model document gives the measured cases), so software
watches the frequency history and writes FREQUENCY again to re-acquire a loop
that has drifted. A tone that is enabled again after being disabled starts
from the estimates and the theta_last that it kept, so its first update
demodulates with a stale phase. That one update is accepted. Software writes
PHASE and FREQUENCY before enabling it so that the loop starts near the
tone.

Phasors
-------

Before tone t's slots of update n, the phasor generator reads theta,
theta_last and w, and broadcasts ``p_t[n-1] = P(theta_last)`` for
demodulation and ``q_t[n+1] = P(theta + w)`` for the rebuild. The rebuild
phasor is the NCO's open-loop advance. It differs from the next frame's phase
only by frame n's proportional term, which averages zero in lock, because w
already holds the integrated correction. Re-reading the state at rebuild time would need a third
state RAM access each cycle, which the two-port RAMs do not have.

``P(phi)`` is a 16-iteration CORDIC in rotation mode, defined bit for bit as
follows. The phase is taken as a signed 32-bit number z.

1. Quadrant: if ``z >= 2^30``, start from ``(x, y) = (0, K)`` and
   ``z = z - 2^30``. If ``z < -2^30``, start from ``(0, -K)`` and
   ``z = z + 2^30``. Otherwise start from ``(K, 0)``. K = 318,366, which is
   ``32767 * 16`` divided by the CORDIC gain of 1.6467602579 and rounded.
2. For i from 0 to 15: with ``s = +1`` if ``z >= 0``, else -1,
   ``x' = x - s (y >>> i)``, ``y' = y + s (x >>> i)``,
   ``z' = z - s ATAN_i``, where ``ATAN_i = round(2^32 atan(2^-i) / (2 pi))``.
   x and y are 21-bit signed, z is 32-bit signed.
3. Output: ``cos = sat(x + 8 >>> 4)`` and ``sin = sat(y + 8 >>> 4)``, each
   limited to -32767 to 32767. The magnitude of the pair can exceed 32767 by
   about one LSB.

NCO and loop timing
-------------------

The loop round trip, from the cycle in which a tone's phasor word is on the
coil groups' pins to the first cycle in which a phasor word built from the
loop's result can be there, must stay within 64 cycles, since the next
update's slots for tone t start 64 cycles after this update's at the
earliest. The design's figures are:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Coil group, phasor word on its pins to the gather word of coil 3 on
       its pins
     - 10
   * - Combine and normalize
     - 5
   * - Filter, to the loop RAMs' input registers
     - 3
   * - Loop RAM write of theta' and w', and the phasor generator's read of
       theta and w registered at the same edge
     - 1
   * - Phasor generator, read of theta and w to the broadcast register,
       which drives the pins
     - 20
   * - Round trip
     - 39

A read registered at the edge at which the RAM writes reaches the macro one
cycle after the write, so it returns the new word. The theta_last word is
written two cycles before theta' and read one cycle before theta, so theta
and w set the round trip.

The plan gave the phasor generator 5 cycles. A 16-iteration CORDIC with two
phases per tone does not fit that at 140 MHz in this library. With updates
back to back, the generator registers the read of a tone's theta and w for
the next update 25 cycles after the edge at which the loop writes them, so
the round trip has 25 cycles of margin.

Because every round trip ends before the next use, a frame's results do not
depend on how its beats were paced. Any implementation whose results follow
from the sequence of frames alone matches the model. A PHASE or FREQUENCY
write is shown from the first update that reads the tone after the write,
which for tones 0 to 4 is read before the update's release (the interface,
section Ordering and collisions), so the model takes each such write before
that update.

Latency and flow control
------------------------

Latency is counted from the cycle in which a beat is accepted at
``s_axis_*`` to the cycle in which its residual is accepted at ``m_axis_*``,
with ``m_axis_tready`` held high. It is at most 80 cycles for every beat and
every arrival pattern.

The worst case is a beat that arrives while an update is running, since it
waits for that update's prediction. To bound the wait, the first beat of a
frame is accepted only when the running update has reached slot H = 12 or no
update is running. Slot 0 is the cycle in which the update's first phasor
word leaves the top's broadcast register. The prediction for the next frame
is complete at slot 64 + 11 of the running update, so a first beat waits at
most 63 cycles. With the input register (1 cycle), transport to and from the
coil groups (2 + 2), the coil group's pin registers and residual step (3) and
output ordering (3), the largest latency is about 74 cycles. The design
measures 65. H also keeps one frame every 64
cycles for a source that always has data and for one that sends a beat every
16 cycles, whose fourth beat arrives at slot 12 + 48 = 60.

``s_axis_tready`` is low for the first beat of a frame until all of these
hold:

* the core is out of reset and its initialization sweep has ended;
* no complete frame is waiting for its update to start;
* the running update, if any, has reached slot H;
* after a short frame, every beat accepted so far has its residual back;
* at most four beats are held between the input and the output (an eight-beat
  output buffer then has room for the whole frame).

Later beats of a frame are accepted whenever the core is ready. Residual beats
leave in the order in which their samples were accepted, and none is lost
while ``m_axis_tready`` is low. ``m_axis_tdata`` and ``m_axis_tlast`` do not
change while ``m_axis_tvalid`` is high and ``m_axis_tready`` low.

Framing
-------

``m_axis_tlast`` repeats the ``s_axis_tlast`` of the same beat.

* A beat with ``tlast`` in position 3 ends a normal frame.
* A fourth beat without ``tlast`` also ends the frame, which is updated as
  normal, and the MISSING_LAST status flag is set.
* A beat with ``tlast`` in position 0 to 2 ends a short frame. Its beats are
  notched with the prediction held for the next full frame, no update starts
  for it, the frame count does not advance, and the SHORT_FRAME flag is set.

In every case the beat after a ``tlast`` goes to coil group 0, so a source
that was cut off in mid-frame realigns at its next frame.

Memories
--------

Every SRAM sits behind a wrapper (``nbt_ram_2p_256x32``, ``nbt_ram_1p_256x64``)
that ties the BIST inputs off, the bit masks on, and ``A_DLY``/``B_DLY`` to 1.
The macros' clock-to-output is 5.10 to 5.57 ns at the slow corner, against a
7.142 ns period, so every read data bit is captured by a flop next to the
macro with no logic in between. Their inputs need up to 1.03 ns of hold at the
slow corner, so the macro clock must not arrive late and the address, data
and enables take hold buffers.

The two-port macros have no collision handling. No two-port RAM is read and
written at one address in the same cycle. In the state RAMs each coil-tone
word is read once and written a few cycles later in every update, so this
holds by construction. In the top's loop RAMs a register read that meets the
loop's write of the same word waits one cycle. An assertion in the two-port
wrapper checks the rule in every simulation.

.. list-table::
   :header-rows: 1

   * - RAM
     - Words used
     - Accesses
   * - Amplitude state, real and imaginary (coil group)
     - 64, word ``4 t + c``
     - one read (port A) and one write (port B) each slot
   * - Amplitude history (coil group)
     - 256, circular
     - four writes per frame (the selected tone, coils 0 to 3, ``A'``),
       register reads in free cycles, capture first
   * - Phase, frequency, integrator (top)
     - 16, 16, 32
     - one read and one write per enabled tone per frame by the loop,
       register accesses between
   * - Frequency history (top)
     - 256, circular
     - one write per frame (the selected tone's ``w'`` and eps), register
       reads in free cycles

A reset cannot clear an SRAM. After the core reset ends, an initialization
sweep writes every word of every RAM in 256 cycles: zeros everywhere, except
frequency word t. The sweep loads frequency word t in its cycle t, from
NOMINAL_FREQUENCY[t] as it stands in that cycle. The coil groups'
AMPLITUDE_HISTORY_TONE and AMPLITUDE_HISTORY_CONTROL are core registers and
return to zero with the core reset. The stream input
and the core-side registers are not ready until every sweep has ended.

Register accesses to the loop RAMs
----------------------------------

The loop issues the read of tone t's words in cycle R + 4t + 13 and writes
them back in cycle R + 4t + 18, where R is the cycle of the update's release,
12 cycles before ``s_axis_tready`` rises after the frame's last beat. A
register write to PHASE, FREQUENCY, DRIFT or LAST_ERROR of tone t that
arrives between that read and write-back is held and written in place of the
loop's result for that word, and answered after the write-back. The other
words of the tone take the loop's update, computed from the old values. A
write at any other time, including while no frame runs and while the tone is
disabled, is written at once and answered, and one that arrives before the
read, during the tone's slots too, is the loop's starting word. A
register read returns either the value before the frame's update or the value
after it. A read that meets the loop's write of the same word waits one cycle,
so a torn or colliding value is never returned.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
   * - ``core_clk``
     - ``core_clk``
     - 7.142 ns
     - 40 ns
   * - ``axi_clk``
     - ``axi_clk``
     - 14.284 ns, core divided by two at the chip clock generator, rising
       edges aligned
     - 40 ns

Setup uncertainty is 0.21 ns and hold uncertainty 0.05 ns in every mode. The
two clocks are related, so transfers between them are timed paths without
synchronizers. The core side cannot tell which of its two cycles starts an
AXI cycle, so requests and answers between the domains use toggle handshakes.
Configuration registers live in the AXI domain and are read by the core
directly. The core samples them once at the start of every update, so an
update uses one consistent configuration.

Resets
------

``core_rst_n`` and ``axi_rst_n`` are active low. Each is asserted
asynchronously and released through a two-stage synchronizer
(``nbt_reset_sync``) in its own domain. Registers that the other domain reads
(the configuration registers, the handshake request and answer registers) are
cleared through their data inputs by a reset whose assertion is also
synchronized, so every change that the other domain sees is launched by a
clock edge and timed. The same holds on the core side for every register
that feeds the answer toggle: the core copy of the request, the open and
discard flags and the response registers of the core-side registers. It also
holds for every register that a response is loaded from: FRAME_COUNT,
FRAME_STATUS, the frequency history's pointer and read answer, the loop
memory's read answer, and a copy of the coil groups' answer that the top
registers because the groups clear their own pins asynchronously. These
registers therefore act for two more ``core_clk`` cycles after
``core_rst_n`` falls, while the rest of the core is already cleared. A core
reset can then disturb only the inputs of a register that a response is
loaded from, which is two register stages (response and answer) ahead of
the AXI domain's sample, as in a two-stage synchronizer. The core-ready flag
loads from the core-running flag, which is cleared in the same way.

On the AXI side the same rule reaches one stage back. The record of the
access in service and the write data feed the request registers and the
configuration registers, so they are cleared by the AXI reset whose assertion
is synchronized, at their asynchronous clear but on an ``axi_clk`` edge. Only
the port's ready and response registers clear as soon as ``axi_rst_n``
falls, and the record follows copies of the ready registers that clear with
it. The synchronizer of that clear takes the AXI reset synchronizer's output
rather than the pin, so it leaves reset exactly two edges after it, and the
ready registers load 0 until it has. A ready register and its copy therefore
leave reset on the same edge, whichever way the first flops of the two
synchronizers settle when the pin rises close to an edge. The two
synchronizers of ``core_rst_n`` both take the pin and can leave reset one
``core_clk`` edge apart in either order, which is harmless because the
registers that they clear do not act before the sweep has ended.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``core_rst_n``
     - 4 ``axi_clk`` cycles (57.2 ns)
     - Clears the stream path, the frame sequencer, the loop, the coil groups
       and the core-side handshake registers. In-flight beats are dropped.
       Tracking state in the RAMs is reloaded by the sweep. An accepted
       register access to a core-side resource is answered with SLVERR,
       unless its answer was formed before the reset or in the two cycles
       that the synchronized clear takes. A read answered in those two
       cycles returns the value from before the reset. Configuration
       registers keep their values.
   * - ``axi_rst_n``
     - 4 ``axi_clk`` cycles (57.2 ns)
     - Clears the AXI4-Lite port and every configuration register, so every
       tone is disabled and samples pass with no notch. The core keeps its
       tracking state and the stream keeps running. In the two ``axi_clk``
       cycles before the synchronized clear, a core-side write that the
       master presents can still reach the core, unanswered.

The minimum covers the two synchronizer stages and the handshake registers of
the other side, in cycles of the slower clock. The AXI4-Lite port accepts no
transfer while ``axi_rst_n`` is asserted or synchronized low. The edges of
``axi_clk`` at which it takes an access after ``axi_rst_n`` rises are given in
the interface, section Ordering and collisions, row AXI reset. The stream
ports accept no transfer while the core is in reset or sweeping. An access to a
core-side resource is not accepted (its address handshake waits) until the
core-ready flag is seen in the AXI domain. The record of an accepted access is
kept in registers that only the AXI reset clears, so every accepted access
gets exactly one response.

Modes, scan and clock gating
----------------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
   * - ``func``
     - 0
     - 0
   * - ``shift``
     - 1
     - 1

Full scan uses ``sg13g2_sdfrbp`` flops, in chains per clock domain of at most
about 1,200 flops: two per coil group, and at the top one AXI chain and four
core chains. The top has ``scan_in[12:0]`` and ``scan_out[12:0]``. Bits 2g and
2g+1 belong to coil group g, bit 8 is the AXI chain, and bits 9 to 12 are the
top's core chains. In test mode the reset synchronizers are bypassed, and the
coil groups' ``rst_n`` comes straight from the bypassed output, not through a
register at the group's pin, so no scan flop drives a reset during shift.

Every clock gate is an ``nbt_clock_gate`` wrapper around ``sg13g2_slgcp_1``,
enabled in test mode. Gated are: the coil group's update path between
updates, the history captures, the AXI register banks, and the loop while no
tone is enabled. A gate that serves register writes stays open while a
request is pending.

Floorplan
---------

The four coil groups stand in a row along the north of the die, group 0 at the
west, and the top's logic runs in a strip along the south. Samples enter at
the west end of the strip and residuals leave at its east end. AXI, clocks and
resets come from the south, and every coil group faces the strip with its pin
edge. ``core_clk`` enters at the southwest corner.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - Coil group outline at 53% utilization
     - 0.96 x 1.42 mm from the routed cell area (below)
   * - Top strip
     - 4.00 x 0.55 mm
   * - Die
     - 4.00 x 2.00 mm (2:1), 20 um from the die edge to the groups, 40 um
       channels between them

The plan's first cut was 0.88 x 1.34 mm for the coil group, from an estimate
of 14,000 cells. The placed coil group has about 26,000 cells and 390,000 um2
of cell area (section Levels and sizes), so the outline was derived again
from that area.

At RTL freeze the outline is derived from the routed coil group (run
route-1). Its cells take 408,378 um2 and its three macros 285,714 um2, so 53%
utilization needs a core of 694,092 / 0.53 = 1,309,600 um2. The core width of
940.32 um is kept, because it holds the widest macro (784.48 um) with its
halos and the logic band beside the pins, so the core is 1,392.7 um tall and
the group's outline, with its 10 um core margins, is 0.96 x 1.42 mm
(960.48 x 1,415.4 um). The die keeps four groups and three 40 um channels
across (4 x 960.48 + 3 x 40 + 2 x 20 = 4,001.8 um) and is 2:1, so it stays
4.00 x 2.00 mm (8,003,500 um2). The strip below the groups grows by the 85 um
that the groups lose, to about 545 um. The layouts use this outline, and
the routed coil group fills 53.7% of its core (run outline-2). Signals use Metal1 to Metal5 at both levels. The coil group's grid is
on Metal5 and TopMetal1 with its supply pins on TopMetal1, and Metal5 straps
cross the SRAM supply pins on Metal4. The top adds TopMetal2, which joins the
coil groups' TopMetal1 pins. The 3% static IR-drop limit is shared as 1.5% per
level.

Clock tree
----------

``core_clk`` enters at the southwest corner, while most sinks lie east. A
trunk runs east along the strip to its middle and splits into balanced
branches to the four coil-group clock pins (the middle of each group's south
edge) and the strip's register clusters. Insertion delay is at most 5.1 ns
from the pin, and skew at most 0.8 ns across all registers of the groups and
the top, both measured flat. ``axi_clk`` has its own tree at the west end,
balanced to the core tree's arrival at the registers that exchange data with
it.

Speed grades
------------

The block is built in two speed grades. Grade g160 runs ``core_clk`` at
6.25 ns (160 MHz) in ``func``, and ``axi_clk`` at 12.5 ns, divided by two from
the core clock at the chip clock generator with rising edges aligned, as in
the 140 MHz grade. Its function is that of the 140 MHz grade as revised by
ECO 2, and its register map is the same. It is a new base layout, so its ID
register reads base-layer revision 2 (interface, section Register map).

.. list-table::
   :header-rows: 1

   * - Item
     - 140 MHz grade
     - Grade g160
   * - ``core_clk`` in ``func``
     - 7.142 ns (140 MHz)
     - 6.25 ns (160 MHz)
   * - ``axi_clk`` in ``func``
     - 14.284 ns (70 MHz)
     - 12.5 ns (80 MHz)
   * - Samples per coil (core clock / 64)
     - 2.19 MS/s
     - 2.5 MS/s
   * - Minimum length of each reset (4 ``axi_clk`` cycles)
     - 57.2 ns
     - 50 ns
   * - ID register
     - 0x4E42_5401, 0x4E42_5411 after ECO 2, 0x4E42_5403 from strip-8, 0x4E42_5405
       from strip-9
     - 0x4E42_5402, 0x4E42_5404 from strip-8, 0x4E42_5406 from strip-9
   * - Sample input path left inside the block (period less 2.9 ns and 0.21 ns)
     - 4.03 ns
     - 3.14 ns
   * - Residual output path left inside the block (period less 3.6 ns and 0.21 ns)
     - 3.33 ns
     - 2.44 ns
   * - AXI path left inside the block (period less 6.4 ns and 0.21 ns)
     - 7.67 ns
     - 5.89 ns
   * - Test port budgets (half the period of their clock)
     - 3.571 ns, 7.142 ns on the AXI chain
     - 3.125 ns, 6.25 ns on the AXI chain

An update still takes 64 cycles, so each coil is served at 160 MHz / 64 =
2.5 MS/s against 2.19 MS/s in the 140 MHz grade. The 80-cycle latency and the
64-cycle loop round trip are limits in cycles and hold unchanged, which makes
them 500 ns and 400 ns in grade g160.

Everything else is the same in both grades: the function, the register map,
the outline, the pins and their edges, the modes with scan shift at 25 MHz
(40 ns), the setup and hold uncertainties, the on-chip variation derates, the
stage margins of the flow, the port delays in nanoseconds, a core clock
insertion delay of at most 5.1 ns with a skew of at most 0.8 ns, 53%
partition utilization, 40 um channels between the coil groups, and the spare
cells with their rule. The port delays stay in nanoseconds because they are
the delays of the reference canceller's outputs, of the k-space buffer's
inputs and of the wires between them and the block, and a faster block does
not shorten any of these. The coil group's pin budget of 3.0 ns is the top's
route across the strip, which stays as well, so the group keeps
6.25 - 0.21 - 3.0 = 3.04 ns inside for a boundary path.
