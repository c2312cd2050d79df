Reference model
===============

The reference model is a Python class (``NbtModel`` in ``model/nbt_model.py``)
that follows the specification and the interface document bit for bit. It is
fed with register writes and sample beats in the order in which the block
accepts them, and it returns one residual beat for every sample beat. Results
depend only on that order, never on pacing, so the model has no notion of
cycles, slots or handshakes.

Organization
------------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``model/nbt_model.py``
     - ``NbtModel`` with ``write``, ``read``, ``beat``, ``core_reset`` and
       ``axi_reset``, and the CORDIC phasor function ``cordic``
   * - ``model/gen_cases.py``
     - stimulus synthesis and the test cases in ``tests/cases``
   * - ``model/test_model.py``
     - self-check of the model and of the committed cases
   * - ``model/notch_depth.py``
     - long runs for notch depth and lock (not run in CI)

``beat(last, data)`` computes the residual of each of the four coils in the
beat from the prediction of the most recently completed update, then stores
the samples and their residuals. The fourth beat of a frame, with or without
``tlast``, starts the update at once. A beat with ``tlast`` in positions 0 to
2 ends a short frame without an update. The update is computed for all 16
coils and 16 tones at once with 64-bit integer arrays, one row per coil and
one column per tone. It samples the configuration registers when it starts,
as the block does. ``read`` and ``write`` return the AXI response code with
the data, and ``ranges`` holds the largest magnitude seen of every
intermediate quantity. ``extremes`` holds the signed lowest and highest value
per coil and component of A before its saturation, of S, and of the residual
before its saturation.

Each update demodulates the residuals of the beats that the previous update
took, which the model keeps as ``taken_re`` and ``taken_im`` (zero after a
core reset), with the phasor of ``last_phase``. That array is theta_last,
word 16 + t of the phase RAM. It has no register address, so it is reached
only through the model's attributes.

``core_reset`` performs the initialization sweep, which loads every
frequency word from NOMINAL_FREQUENCY. Note that the testbench applies a
case's configuration after CORE_READY, so the sweep has already run. Every
case therefore writes FREQUENCY[t] together with NOMINAL_FREQUENCY[t].

After each update the model keeps the broadcast phasors of all tones in
``phasors`` (``p_re``, ``p_im``, ``q_re``, ``q_im``) and the new estimates
``A'`` in ``amplitude``, beside ``gather_error`` and ``gather_magnitude``.
The generator uses them to write the files of the coil group's own
testbench. For the cases named in ``GROUP_RUNS`` it replays the first frames
with the group's AMPLITUDE_HISTORY_TONE and FREEZE settings and writes, for
one group, the phasor word of every enabled tone in every update, the 16
gather words of each tone and the four history entries of each capture.
It checks on the way that the group's residuals equal the case's
``expected.hex``, which the group testbench reads for its residuals.

Readings of the specification
-----------------------------

Where the specification leaves a point open, the model takes the reading
below. Each point is listed for the specification to settle.

.. list-table::
   :header-rows: 1

   * - Point
     - Reading in the model
   * - An update in which no enabled tone has its notch enabled
     - the new prediction is zero
   * - LAST_ERROR written with a value that is not a sign-extended 24-bit number
     - the register reads back the written word, and the loop uses its low
       24 bits as a signed number
   * - Frequency history entry while the loop holds below LOCK_THRESHOLD
     - the entry holds the unchanged w and the eps computed in that update
   * - Write to an undefined address in a core-side window with some strobes
       clear
     - DECERR, because the address check comes before the strobe check
   * - Write to a read-only core-side register with some strobes clear
     - SLVERR
   * - Residual used by the first update after a short frame
     - the residuals of the beats that the previous update took, so the
       short frame's residuals are never used

Regenerating the cases
----------------------

The cases are regenerated from the top of the checkout with::

    python3 model/gen_cases.py

and the model is checked with ``python3 model/test_model.py`` (or
``python3 -m pytest model/test_model.py``). The check compares the CORDIC
against ``math.cos`` and ``math.sin`` (within 3 LSB) and against a
plain-integer restatement. It runs six updates with random state, gains and
step shifts against a plain-integer restatement of the residual, the
coil-group arithmetic and the loop, which keeps its own theta_last,
prediction and residuals. Six of the tones have their notch off, and two
tones are switched off and a PHASE word is written in mid-run. It drives
full-scale corner samples and phase reversals through the model and holds
every intermediate to its bound. The even tones are notched for the first
300 frames and the odd tones after, so that estimates that saturated with
the notch on then step towards d with it off. It checks that a locked
-6 dBFS tone 5 kHz off its nominal frequency is notched by more than 60 dB,
and that a -12 dBFS tone tracked with its notch off is estimated within 1 %
of 32,767 times its amplitude on every coil with its frequency word within 50 Hz. It checks
the strobe rule and the core reset of the group registers, and regenerates
the cases into a temporary folder and compares them byte for byte with
``tests/cases``. It replays the committed ``saturation`` case from its files
and requires, on every coil and for I and Q, that A passes both 32-bit limits
before saturation, that S passes +65,535 and -65,536, and that the residual
passes both 16-bit limits before saturation. A case file with one changed
digit makes the case comparison fail, a CORDIC constant of 318,367 makes the
CORDIC, update and case checks fail, and the earlier ``saturation`` case (one
tone at step shift 4) fails the saturation check on the first coil.

The largest magnitudes reached in the stress run are listed below with the
bound that the specification gives. A and m reach their limits, which the
check requires so that the saturation is exercised. The step ``d - A`` of a
tone whose notch is off is bounded by ``2^31 + 1.42 * 2^30`` and needs 33
bits with its sign, and the check requires it to pass 2^31. The saturation
never acts on that step, because ``A'`` then lies between A and d.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Largest magnitude
     - Bound
   * - d (component)
     - 1,518,469,120
     - 1.42 * 2^30 (1,524,713,390)
   * - d - A, notch off (component)
     - 3,007,070,619
     - 2^31 + 1.42 * 2^30 (3,672,197,038)
   * - A (component)
     - 2^31, saturated
     - 2^31
   * - mag
     - 180,224
     - 2^18
   * - e
     - 196,491
     - 2^19
   * - m
     - 65,535, limited
     - 65,535
   * - y (component)
     - 92,550
     - 2^18
   * - S (component)
     - 118,850
     - 2^23
   * - E
     - 2,508,416
     - 2^27
   * - M
     - 1,048,560
     - 2^20

Cases
-----

At one frame every 64 cycles, the longest cases (1,000 frames) take 64,000
core cycles. Tones are synthesized in floating point with a coil-dependent
phase and level, rounded to Q1.15 and limited to full scale. Noise is
Gaussian, given as the standard deviation of each of I and Q in LSB. The
residual column gives the residual power over the input power on the tone's
coils in the last 100 frames of the case.

.. list-table::
   :header-rows: 1

   * - Case
     - Beats
     - Stimulus
     - Settings (Kp, Ki, Kf, Kr, k, LOCK_THRESHOLD)
     - Residual at the end
   * - ``workload``
     - 4,000
     - six tones from -910 to 880 kHz at -10 to -16 dBFS, each coil at 0.2 to
       1.0 of the level, frequency wander of 3 kHz over 700 to 1,150 frames,
       noise 4 LSB, every notch on
     - 7, 10, 12, 15, 4, 20,000
     - -63 dB
   * - ``offset``
     - 3,200
     - two -9 dBFS tones 5 kHz and 20 kHz above nominal on every coil, noise
       2 LSB
     - 8, 12, 11, 18, 6, 64
     - -75 dB
   * - ``ramp``
     - 4,000
     - one -8 dBFS tone ramping by 40 Hz per frame from nominal, noise 2 LSB
     - 7, 10, 12, 15, 4, 64
     - -68 dB
   * - ``strong_weak``
     - 4,000
     - a -60 dBFS tone at 498 kHz on coils 8 to 15, locked alone, joined at
       frame 500 by a -6 dBFS tone at -420 kHz on coils 0 to 7, levels
       falling to 0.3 across the coils, noise 1 LSB
     - 7, 10, 12, 15, 4, 64
     - -76 dB (strong), -23 dB (weak, noise floor)
   * - ``framing``
     - 1,827
     - one tone, short frames ending on beats 0, 1 and 2, two short frames in
       a row, frames without ``tlast`` alone, in a row and after a short
       frame, 200 frames after the last event
     - 7, 10, 12, 15, 4, 64
     - -68 dB
   * - ``registers``
     - 320
     - three tones for 80 frames, so that the amplitude histories wrap, one
       group frozen, loop words of a disabled tone written, writes to
       read-only registers, every history word and unmapped addresses read
     - 8, 12, 11, 18, 4 to 6, 20,000
     - not locked (80 frames)
   * - ``saturation``
     - 2,400
     - tone 0 at -260 kHz and tones 1 and 2 at 420 kHz, all notched. A 0 dBFS
       tone 500 Hz above tone 0, inverted at frame 200 and stopped at frame
       300, no input up to frame 400, then a 0 dBFS tone at 420 kHz inverted
       every 25 frames, and corner samples (-32768, 32767) on every third
       coil
     - 7, 10, 12, 15, 4 (tone 0), 0 and 1 (tones 1 and 2), 64
     - not applicable
   * - ``idle``
     - 2,400
     - tone 0 tracked with its notch off, tone 1 present at -20 dBFS but
       disabled, tone 2 enabled with no signal and its notch off, tone 3
       tracked and notched, the final estimates of tone 0 read from the
       amplitude histories
     - 8, 12, 11, 18, 6, 20,000
     - -2.8 dB (tones 0 and 1 are not notched)
   * - ``phasor``
     - 800
     - 16 tones, tone t at -3 dBFS on coil t alone, noise 2 LSB. PHASE and
       FREQUENCY are set so that the rebuild phase of each tone meets two
       decision boundaries of the CORDIC in frames 100 + 5t and 101 + 5t:
       the quadrant limits for tones 0 and 1, and a residual angle of exactly
       -1 and then 0 before rotation t for tones 2 to 15
     - 0, 0, 0, 0, 4, 0
     - -23 dB
   * - ``round_trip``
     - 1,760
     - 16 tones from -937.5 to 937.5 kHz, each 1.5 kHz off nominal at
       -28.5 dBFS with each coil at 0.3 to 1.0 of the level, a 60 degree
       phase step of tone t at frame 140 + 6t and a 2 kHz frequency step at
       frame 260 + 4t, noise 2 LSB, every notch on
     - 8, 12, 11, 18, 5, 4,000
     - -39 dB (-11 dB over frames 140 to 240)
   * - ``clipping``
     - 1,600
     - 16 tones at 0.15 of full scale on every coil, each on its own bin of
       1/64 cycle per frame (bins drawn at random) and at 90 degrees in frame
       0, so that in every 64th frame the imaginary sum is 2.4 times full
       scale and the input clips, no noise, every notch on
     - 0, 0, 0, 0, 5, 0
     - -11 dB

Every case checks STATUS, FRAME_COUNT, FRAME_STATUS, the frequency history
pointer and the loop words of its tones after the last residual.

The round_trip case also checks the whole frequency history, and its
generator asserts that the case shows a late loop. ``LateRoundTripModel``
takes the rebuild phase, or both phases, from the loop words of the update
before, as a phasor generator does that reads a tone before the loop's
write-back. With either, the residuals of every frame from the third on must
differ from the case's. Each tone's rebuild phasor must differ from that of
the update before, and from frame 100 on each tone's loop terms of update n
must move its rebuild phasor of update n+1 against the open-loop advance
``theta + 2 w + rho`` in at least 90% of the updates (97.6% in the case). The
model's ``phasor_phases`` gives the two phases of an update, so that the late
model can replace them.

The clipping case drives the imaginary prediction of every coil beyond
+65,535 while the input sits at full scale. The clipped frames hold the
estimates about 3% below the tone amplitudes, so S reaches 70,908 in frame 64
and 76,011 to 76,267 in frames 128, 192, 256, 320 and 384. The prediction of
coil 3 of a group is completed by the accumulation of tone 15, so these
frames take the 17-bit limit in the cycle of the completion. The generator
asserts that tone 15 is notched, that coil 3 of each group passes +65,535 in
at least five frames, and that ``LimitedPredictionModel``, which gives zero
instead of 65,535 for that coil, changes the residuals of each of those
frames.

Tones 1 and 2 share a frequency, so their notch loops add to a gain of
1.5 (step shifts 0 and 1), and they never settle. From frame 82 on, every
coil has had A beyond both 32-bit limits, S beyond 65,535 and -65,536, the residual
beyond both 16-bit limits, in I and in Q, and the swing goes on through the
case with or without input, so no tone is notched and the case checks the
arithmetic at its limits only. Each coil and component passes each limit of
A in at least 30 frames and each limit of S in at least 34. The extreme
values are listed below.

.. list-table::
   :header-rows: 1

   * - Quantity (I and Q)
     - Lowest
     - Highest
     - Nearest the limits on any coil
   * - A before saturation
     - -3,652,006,540
     - 3,646,324,735
     - -2,988,776,111 and 3,063,712,214
   * - S
     - -162,883
     - 166,651
     - -112,563 and 121,018
   * - residual before saturation
     - -165,358
     - 157,446
     - -122,317 and 112,857

A short frame costs the tone one frame of phase (54 degrees at 330 kHz),
because the samples keep running while the NCO does not advance. The loop
takes about 100 frames to recover, so the framing case runs 200 frames past
its last event.

Tone loop
---------

A gain shift g adds ``eps * 2^(20-g)`` to a 32-bit phase or frequency word.
With eps carrying G per radian of phase error (G between 2^13 and 2^15), the
correction per radian is ``K = 2 pi G 2^(20-g) / 2^32``, or about
``2^(4.65-g)`` at G = 2^14. A tone at -6 dBFS on every coil gives G close to
2^13. The amplitude update adds a proportional path of ``2^-k``, because the
estimate's phase follows the residual.

Update n measures the residual of frame n-1, so the loop has one more frame
of delay than a loop driven by the current sample. Linearized, with Kp, Ki,
Kf and Kr the corrections per radian, the characteristic polynomial is

    z^2 (z-1)^3 + 2^-k z (z-1)^2 + (Kp + Kf) (z-1)^2 + Ki z (z-1) + Kr z

against ``z (z-1)^3 + (Kp + 2^-k) z (z-1)^2 + Ki z (z-1) + Kf (z-1)^2 + Kr z``
without the extra delay. The settings were chosen from the largest root over
the full range of G. A phase step of 0.02 rad written to a locked -6 dBFS
tone on the fast set gives eps = -164 (G = 2^13) and an error that decays by
about 0.94 per frame, as the polynomial predicts.

.. list-table::
   :header-rows: 1

   * - Set
     - Kp, Ki, Kf, Kr
     - k
     - Largest root at G = 2^13, 2^14, 2^15
     - Used for
   * - fast
     - 7, 10, 12, 15
     - 4
     - 0.943, 0.940, 0.947
     - single tones, the workload and strong and weak tones, acquisition
       from 20 kHz within about 150 frames
   * - shared
     - 8, 12, 11, 18
     - 6
     - 0.975, 0.967, 0.970
     - two tones on the same coils, the idle and registers cases
   * - previous fast set
     - 6, 8, 9, 12
     - 4
     - 0.884, 1.018, 1.225
     - no longer used, unstable above G = 2^14

With the extra frame of delay the previous fast set is unstable for strong
tones, and a tone 5 kHz or 20 kHz off its nominal frequency never locks on
it. The fast set was found by searching all shifts for the smallest largest
root over G from 2^13 to 2^15. No set with k from 4 to 7 has a worst root
below 0.941. The frequency of the workload tones changes by up to 0.24 Hz per
frame squared. A third-order loop follows this with a phase error of about
the phase's third derivative over Kr, which is 1 to 2 mrad (-55 to -61 dB)
with Kr = 15 and 64 times more with Kr = 21, so the workload runs on the fast
set.

Because each estimate is updated from the residual, a tone no longer sees
the other tones through its own demodulation, and the narrower sets are not
needed to keep tones on shared coils apart. The shared set is kept where a
quieter loop is wanted. With the fast loop gains and k = 6, the estimate
lags the phase during acquisition and a tone 5 kHz off its nominal frequency
is not acquired, while k = 5 still acquires it in about 200 frames. LOCK_THRESHOLD is 20,000 where several tones start at their
nominal frequencies, so that their loops hold until the estimates have built
up, and 64 elsewhere.

A tone that is tracked with its notch off stays in the residual, and its
estimate follows its own component there. In the idle case the estimate of
tone 0 settles within 300 frames and ends within 2 % of 32,767 times the
tone's amplitude on every coil. If d were added for this tone as for a notched one, the same
estimate would grow by about 4 * 10^6 per frame and saturate at frame 518.
The frequency words wander as listed below (largest error against the true
frequency over frames 300 to 600).

.. list-table::
   :header-rows: 1

   * - Update of tone 0
     - Tone 0
     - Tone 3
   * - ``A + ((d - A) >>> k)``, as specified
     - 556 Hz
     - 2,592 Hz
   * - ``A + (d >>> k)``, for comparison
     - 103 Hz, estimate saturating
     - 2,592 Hz

Tone 3 wanders by a few kilohertz because tone 0 is left in the residual at
the same level. With both tones notched the figures are 460 Hz and 253 Hz.
Tone 2, with no signal and its notch off, is held by LOCK_THRESHOLD, and its
estimate stays at the size of the other tones' leakage at its frequency.

Notch depth and lock
--------------------

The figures below come from::

    python3 model/notch_depth.py

which runs 6,000 frames per line (about two minutes in all) and measures
the last 2,000. Notch depth is the residual power over the input power on
the tone's coils. The frequency error is the final frequency word against
the tone's true frequency at the next frame. The offset, ramp and two-tone
runs have no noise, and the strong and weak runs have 1 LSB of noise.

.. list-table::
   :header-rows: 1

   * - Run
     - Settings
     - Notch depth
     - Frequency error
   * - -6 dBFS, 1 kHz off nominal
     - fast
     - -81.9 dB
     - -1.8 Hz
   * - -6 dBFS, 5 kHz off nominal
     - fast
     - -82.2 dB
     - -1.4 Hz
   * - -6 dBFS, 20 kHz off nominal
     - fast
     - -81.7 dB
     - -1.7 Hz
   * - -6 dBFS, ramp of 10 Hz per frame
     - fast
     - -81.9 dB
     - -1.7 Hz
   * - -6 dBFS, ramp of 40 Hz per frame
     - fast
     - -81.5 dB
     - -1.1 Hz
   * - Two -9 dBFS tones on every coil, 1.09 MHz apart, 5 and 20 kHz off
       nominal
     - shared
     - -83.2 dB, -83.2 dB
     - -0.4 Hz, 0.1 Hz
   * - -6 dBFS alone on coils 0 to 7, 2 kHz off nominal
     - fast
     - -76.3 dB
     - -2.2 Hz
   * - -60 dBFS alone on coils 8 to 15, 2 kHz off nominal
     - fast
     - -23.1 dB (noise floor)
     - 412 Hz
   * - -6 dBFS enabled at the start, -60 dBFS enabled at frame 1,000
     - fast
     - -76.1 dB, -22.7 dB (noise floor)
     - -1.1 Hz, -514 Hz
   * - -6 and -60 dBFS enabled together from a cold start
     - fast
     - -75.0 dB, -0.4 dB
     - 0.9 Hz, weak loop lost
   * - ``workload`` case, frames 100 to 1,000
     - fast
     - -45.1 dB, from -64.0 to -40.2 dB per 100 frames
     -

A single tone is notched to about -82 dB for any offset and for a steady
ramp, so the third-order loop leaves no standing error. The floor is set by
the phasor accuracy and the 16-bit residual. Two tones on the same coils are
notched as deeply as one. A -60 dBFS tone locks and its residual reaches the
noise floor. Its frequency word jitters by a few hundred hertz on the fast
set at this noise level, which the frequency error shows.

A weak tone enabled after the strong tone is notched locks, as the
specification requires of software. Enabled together from a cold start, the
weak tone's loop is lost. Its loop combines all 16 coils, and on a coil
where the weak estimate is small the phase error e is the size of the
residual there, not of the weak tone. During the strong tone's first frames
the residual on its coils is near full scale, eps saturates and the weak
NCO is thrown by hundreds of kilohertz.

The same happens when a strong tone switches on while a weak tone is locked.
Whether the weak loop recovers depends on the frequencies and the noise.
With the strong tone at -420 kHz joining at frame 500 and the weak tone 2 kHz
below its nominal frequency, counted over four noise seeds in 1,200-frame
runs:

.. list-table::
   :header-rows: 1

   * - Weak tone nominal frequency
     - Weak loop locked at the end
   * - 500 kHz
     - 4 of 4
   * - 280 kHz
     - 0 of 4
   * - 673.75 kHz
     - 1 of 4
   * - -100 kHz
     - 3 of 4

The ``strong_weak`` case uses the 500 kHz pair, where the weak loop is thrown
by about 10 kHz and locks again within 200 frames. With the shared set only
3 of the 16 runs keep the weak loop.

The workload's notch follows the wander of its six tones. It is about -64 dB
where the frequencies change slowly and about -40 dB where they change
fastest.
