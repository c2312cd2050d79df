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
the samples. The fourth beat of a frame, with or without ``tlast``, starts the
update at once. A beat with ``tlast`` in positions 0 to 2 ends a short frame
without an update. The update is computed for all 16 coils and 16 tones at
once with 64-bit integer arrays, one row per coil and one column per tone. It
samples the configuration registers when it starts, as the block does.
``read`` and ``write`` return the AXI response code with the data, and
``ranges`` holds the largest magnitude seen of every intermediate quantity.

``core_reset`` performs the initialization sweep, which loads every
frequency word from NOMINAL_FREQUENCY. Note that the testbench applies a
case's configuration after CORE_READY, so the sweep has already run. Every
case therefore writes FREQUENCY[t] together with NOMINAL_FREQUENCY[t].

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
   * - Register bits that the register map does not define
     - written as zero and read as zero
   * - Byte address bits 1 and 0
     - ignored
   * - Strobes on core-side registers that are not RAM-backed (FRAME_STATUS,
       AMPLITUDE_HISTORY_TONE, AMPLITUDE_HISTORY_CONTROL)
     - ignored, the whole word is written
   * - Coil-group registers after a core reset
     - cleared, because the reset clears the coil groups

Regenerating the cases
----------------------

The cases are regenerated from the top of the checkout with::

    python3 model/gen_cases.py

and the model is checked with ``python3 model/test_model.py`` (or
``python3 -m pytest model/test_model.py``). The check compares the CORDIC
against ``math.cos`` and ``math.sin`` (within 3 LSB) and against a
plain-integer restatement, compares three updates with random state, gains and
step shifts against a plain-integer restatement of the coil-group and loop
arithmetic, drives full-scale corner samples and phase reversals through the
model and holds every intermediate to its range, checks that a locked -6 dBFS
tone 5 kHz off its nominal frequency is notched by more than 60 dB, and
regenerates the cases into a temporary folder and compares them byte for byte
with ``tests/cases``. A case file with one changed digit makes the last check
fail.

The largest magnitudes reached in the stress run are listed below with the
bound that the specification gives.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Largest magnitude
     - Bound
   * - d (component)
     - 1,518,501,888
     - 2^31
   * - e
     - 196,506
     - 2^18
   * - m
     - 49,491
     - 2^16
   * - y (component)
     - 43,733
     - 2^17
   * - S (component)
     - 147,294
     - 2^23
   * - E
     - 2,985,200
     - 2^27
   * - M
     - 791,840
     - 2^20

Cases
-----

At one frame every 64 cycles, the longest cases (1,000 frames) take 64,000
core cycles. Tones are synthesized in floating point
with a coil-dependent phase and level, rounded to Q1.15 and limited to full
scale. Noise is Gaussian, given as the standard deviation of each of I and Q
in LSB.

.. list-table::
   :header-rows: 1

   * - Case
     - Beats
     - Stimulus
     - Settings (Kp, Ki, Kf, Kr, k, LOCK_THRESHOLD)
   * - ``workload``
     - 4,000
     - six tones from -910 to 880 kHz at -10 to -16 dBFS, each coil at 0.2 to
       1.0 of the level, frequency wander of 3 kHz over 700 to 1,150 frames,
       noise 4 LSB, every notch on
     - 9, 14, 12, 21, 7, 20,000
   * - ``offset``
     - 3,200
     - two -9 dBFS tones 5 kHz and 20 kHz above nominal, noise 2 LSB
     - 8, 12, 11, 18, 6, 64
   * - ``ramp``
     - 4,000
     - one -8 dBFS tone ramping by 40 Hz per frame from nominal, noise 2 LSB
     - 6, 8, 9, 12, 4, 64
   * - ``strong_weak``
     - 4,000
     - a -60 dBFS tone on coils 8 to 15, joined at frame 500 by a -6 dBFS tone
       on coils 0 to 7, levels falling to 0.3 across the coils, noise 1 LSB
     - 8, 12, 11, 18, 6, 64
   * - ``framing``
     - 1,587
     - one tone, short frames ending on beats 0, 1 and 2, two short frames in
       a row, frames without ``tlast`` alone, in a row and after a short frame
     - 6, 8, 9, 12, 4, 64
   * - ``registers``
     - 320
     - three tones for 80 frames, so that the amplitude histories wrap, one
       group frozen, loop words of a disabled tone written, writes to
       read-only registers, every history word and unmapped addresses read
     - 8, 12, 11, 18, 4 to 6, 20,000
   * - ``saturation``
     - 1,600
     - a 0 dBFS tone, inverted at frame 200 and stopped at frame 300, and
       corner samples (-32768, 32767) on every third coil
     - 6, 8, 9, 12, 4, 64
   * - ``idle``
     - 2,400
     - tone 0 tracked with its notch off, tone 1 present at -20 dBFS but
       disabled, tone 2 enabled with no signal, tone 3 tracked and notched
     - 8, 12, 11, 18, 6, 20,000

Every case checks STATUS, FRAME_COUNT, FRAME_STATUS, the frequency history
pointer and the loop words of its tones after the last residual.

Loop settings
-------------

A gain shift g adds ``eps * 2^(20-g)`` to a 32-bit phase or frequency word.
With eps carrying G per radian of phase error (G between 2^13 and 2^15),
the correction per radian is ``2 pi G 2^(20-g) / 2^32``, or about
``2^(4.65-g)`` at G = 2^14. The amplitude update acts as a further
proportional term of ``2^-k``, because A follows the phase of d. The
linearized loop then has the characteristic polynomial

    z (z-1)^3 + (Kp + 2^-k) z (z-1)^2 + Ki z (z-1) + Kf (z-1)^2 + Kr z

and the settings were chosen from its largest root over the full range of G.

.. list-table::
   :header-rows: 1

   * - Set
     - Kp, Ki, Kf, Kr
     - k
     - Largest root at G = 2^13, 2^14, 2^15
     - Used for
   * - fast
     - 6, 8, 9, 12
     - 4
     - 0.917, 0.881, 0.876
     - one tone, acquisition from 20 kHz within about 100 frames
   * - shared
     - 8, 12, 11, 18
     - 6
     - 0.978, 0.971, 0.968
     - two to four tones on the same coils
   * - tracking
     - 9, 14, 12, 21
     - 7
     - 0.989, 0.986, 0.984
     - six tones of similar level

Several tones need the narrower sets, because each tone's demodulated sample
contains every other tone. Their components enter the phase detector at the
difference frequency with about the other tone's full amplitude, and a wide
loop turns them into phase jitter. A larger k reduces the other tones'
leakage into A (about ``2^-k / (2 sin(dw/2))`` for a spacing of dw radians per
frame). LOCK_THRESHOLD is set to 20,000 where the tones start at their
nominal frequencies. The loops then hold until A has built up, because at
the start ``|d|`` is far larger than ``|A|`` and eps is amplified by their
ratio. With a threshold of 64, the workload's weaker loops were pulled onto
the strongest tone during this start.

Notch depth and lock
--------------------

The figures below come from::

    python3 model/notch_depth.py

which runs 6,000 frames per line (about one minute in all) and measures the
last 2,000. Notch depth is the residual power over the input power on the
tone's coils. The frequency error is the final frequency word against the
tone's true frequency at the next frame. The offset and ramp runs have no
noise, and the strong and weak runs have 1 LSB of noise.

.. list-table::
   :header-rows: 1

   * - Run
     - Settings
     - Notch depth
     - Frequency error
   * - -6 dBFS, 1 kHz off nominal
     - fast
     - -80.3 dB
     - -1.2 Hz
   * - -6 dBFS, 5 kHz off nominal
     - fast
     - -79.7 dB
     - -1.7 Hz
   * - -6 dBFS, 20 kHz off nominal
     - fast
     - -79.6 dB
     - 1.5 Hz
   * - -6 dBFS, ramp of 10 Hz per frame
     - fast
     - -79.9 dB
     - -0.3 Hz
   * - -6 dBFS, ramp of 40 Hz per frame
     - fast
     - -79.9 dB
     - -1.5 Hz
   * - Two -9 dBFS tones 1.09 MHz apart, 5 and 20 kHz off nominal
     - shared
     - -41.6 dB, -41.6 dB
     - 344.6 Hz, -345.0 Hz
   * - -6 dBFS alone on coils 0 to 7
     - shared
     - -75.9 dB
     - -0.4 Hz
   * - -60 dBFS alone on coils 8 to 15
     - shared
     - -23.0 dB (noise floor)
     - -40.3 Hz
   * - -6 and -60 dBFS together, as above
     - shared
     - 0.0 dB, 0.1 dB
     - 2.3 Hz, -1,089,748.7 Hz

A single tone is notched to about -80 dB for any offset and for a steady ramp,
so the third-order loop leaves no standing error. The floor is set by the
phasor accuracy and the 16-bit residual. A -60 dBFS tone alone locks, and its
residual reaches the noise floor.

Two tones on the same coils settle with opposite frequency errors of about
345 Hz, which limits both notches to about -42 dB. A -60 dBFS tone does not
stay locked when a -6 dBFS tone is present on other coils. The weak tone's
loop combines all 16 coils, and on the strong tone's coils its phase error e
scales with ``|d|``, which is the strong tone's amplitude, while its
magnitude m is small. Its loop is pulled onto the strong tone, both tones
then rebuild the strong tone, and neither is notched. The ``strong_weak``
case records this behavior bit for bit: the weak tone locks alone in the first
500 frames and is captured after the strong tone starts.
