#!/usr/bin/env python3
"""Generate the testbench cases in tests/cases from the reference model.

Usage: python3 model/gen_cases.py [--output FOLDER] [CASE ...]

Cases listed in GROUP_RUNS also get the files of the coil group's own
testbench, for one group and the first frames of the case.
"""

import argparse
import os
import sys
from pathlib import Path

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
from nbt_model import ATAN, MASK32, NbtModel, cordic, signed  # noqa: E402

FRAME_RATE = 140e6 / 64
FULL_SCALE = 32767
COMMAND = "python3 model/gen_cases.py"

# register addresses
ID = 0x0000
STATUS = 0x0004
TONE_ENABLE = 0x0008
NOTCH_ENABLE = 0x000C
LOOP_GAIN = 0x0010
LOCK_THRESHOLD = 0x0014
HISTORY_TONE = 0x0018
STEP_SHIFT_LOW = 0x0020
STEP_SHIFT_HIGH = 0x0024
NOMINAL_FREQUENCY = 0x0080
PHASE = 0x1000
FREQUENCY = 0x1040
DRIFT = 0x1080
LAST_ERROR = 0x10C0
FREQUENCY_HISTORY_POINTER = 0x1100
FRAME_COUNT = 0x1104
FRAME_STATUS = 0x1108
FREQUENCY_HISTORY = 0x2000
AMPLITUDE_HISTORY = 0x4000
AMPLITUDE_HISTORY_TONE = 0x4800
AMPLITUDE_HISTORY_POINTER = 0x4804
AMPLITUDE_HISTORY_CONTROL = 0x4808

# loop settings, shift values of Kp, Ki, Kf and Kr
GAINS = (7, 10, 12, 15)
SHARED_GAINS = (8, 12, 11, 18)
THRESHOLD = 64


def frequency_word(hertz):
    return round(hertz / FRAME_RATE * 2**32) & MASK32


def gain_word(kp, ki, kf, kr):
    return kp | ki << 8 | kf << 16 | kr << 24


def dbfs(level):
    return FULL_SCALE * 10 ** (level / 20)


class Tone:
    def __init__(self, frequency, amplitudes, offset=0.0, ramp=0.0, wander=0.0, period=1.0,
                 start=0, phase_steps=(), frequency_steps=()):
        self.frequency = frequency
        self.amplitudes = np.broadcast_to(np.asarray(amplitudes, dtype=float), (16,))
        self.offset = offset
        self.ramp = ramp
        self.wander = wander
        self.period = period
        self.start = start
        self.phase_steps = phase_steps
        self.frequency_steps = frequency_steps

    def phase(self, frames):
        """Phase in radians per frame, the tone running at nominal plus offset.

        Steps are (frame, radians) and (frame, hertz), taking effect from that frame on.
        """
        n = np.arange(frames)
        hertz = self.frequency + self.offset + self.ramp * n
        hertz = hertz + self.wander * np.sin(2 * np.pi * n / self.period)
        for frame, step in self.frequency_steps:
            hertz = hertz + np.where(n >= frame, step, 0.0)
        cycles = np.concatenate([[0.0], np.cumsum(hertz / FRAME_RATE)[:-1]])
        phase = 2 * np.pi * cycles
        for frame, step in self.phase_steps:
            phase = phase + np.where(n >= frame, step, 0.0)
        return phase


def synthesize(frames, tones, noise=0.0, seed=1):
    rng = np.random.default_rng(seed)
    coil_phase = rng.uniform(0, 2 * np.pi, (len(tones), 16))
    signal = np.zeros((frames, 16), dtype=complex)
    for index, tone in enumerate(tones):
        phase = tone.phase(frames)[:, None] + coil_phase[index][None, :]
        burst = tone.amplitudes[None, :] * np.exp(1j * phase)
        burst[: tone.start] = 0
        signal += burst
    signal += noise * (rng.standard_normal(signal.shape) + 1j * rng.standard_normal(signal.shape))
    real = np.clip(np.round(signal.real), -32768, 32767).astype(np.int64)
    imaginary = np.clip(np.round(signal.imag), -32768, 32767).astype(np.int64)
    return real, imaginary


def beat_data(real, imaginary):
    data = 0
    for k in range(4):
        data |= ((int(real[k]) & 0xFFFF) | (int(imaginary[k]) & 0xFFFF) << 16) << (32 * k)
    return data


def frame_beats(real, imaginary, frame, positions=4, last=None):
    """Beats of one frame, tlast on the last position unless given."""
    beats = []
    for b in range(positions):
        coils = slice(4 * b, 4 * b + 4)
        flag = (b == positions - 1) if last is None else last[b]
        beats.append((int(flag), beat_data(real[frame, coils], imaginary[frame, coils])))
    return beats


def stream(real, imaginary):
    beats = []
    for frame in range(real.shape[0]):
        beats += frame_beats(real, imaginary, frame)
    return beats


def tone_setup(nominal, enable, notch, shifts, history_tone=0, gains=GAINS, threshold=THRESHOLD):
    """Configuration writes for a set of tones, nominal frequencies in hertz."""
    config = [(LOOP_GAIN, gain_word(*gains)), (LOCK_THRESHOLD, threshold)]
    shift_word = 0
    for t, k in enumerate(shifts):
        shift_word |= (k & 0xF) << (4 * t)
    config += [(STEP_SHIFT_LOW, shift_word & MASK32), (STEP_SHIFT_HIGH, shift_word >> 32)]
    config.append((HISTORY_TONE, history_tone))

    # The sweep has already loaded w when the testbench writes the
    # configuration, so the frequency words are written as well.
    for t, hertz in enumerate(nominal):
        config.append((NOMINAL_FREQUENCY + 4 * t, frequency_word(hertz)))
        config.append((FREQUENCY + 4 * t, frequency_word(hertz)))
    config += [(TONE_ENABLE, enable), (NOTCH_ENABLE, notch)]
    return config


def loop_words(tones):
    addresses = []
    for t in tones:
        addresses += [PHASE + 4 * t, FREQUENCY + 4 * t, DRIFT + 4 * t, LAST_ERROR + 4 * t]
    return addresses


def status_words():
    return [STATUS, FRAME_COUNT, FRAME_STATUS, FREQUENCY_HISTORY_POINTER]


class Case:
    def __init__(self, name, summary, config, beats, checks, confirm=None):
        self.name = name
        self.summary = summary
        self.config = config
        self.beats = beats
        self.checks = checks
        self.confirm = confirm

    def run(self):
        model = NbtModel()
        for address, data in self.config:
            model.write(address, data)
        self.expected = [model.beat(last, data) for last, data in self.beats]
        self.registers = [(address, model.read(address)[0]) for address in self.checks]
        self.model = model
        if self.confirm:
            self.confirm(self)
        return self

    def write(self, folder):
        path = Path(folder) / self.name
        path.mkdir(parents=True, exist_ok=True)
        counts = [len(self.config), len(self.beats), len(self.expected), len(self.registers)]
        files = {
            "counts.hex": ["%08x" % count for count in counts],
            "config.hex": ["%04x%08x" % item for item in self.config],
            "input.hex": ["%x%032x" % item for item in self.beats],
            "expected.hex": ["%x%032x" % item for item in self.expected],
            "registers.hex": ["%04x%08x" % item for item in self.registers] or ["000000000000"],
        }
        for name, lines in files.items():
            (path / name).write_text("".join(line + "\n" for line in lines))


def coil_profile(peak, low, seed):
    """Unequal coil amplitudes between low and peak times the given level."""
    rng = np.random.default_rng(seed)
    return peak * rng.uniform(low, 1.0, 16)


# cases

def workload():
    frames = 1000
    hertz = [-910e3, -560e3, -190e3, 170e3, 540e3, 880e3]
    levels = [-10, -11, -12, -13, -14, -16]
    tones = [Tone(f, coil_profile(dbfs(level), 0.2, 10 + t), wander=3e3, period=700 + 90 * t)
             for t, (f, level) in enumerate(zip(hertz, levels))]
    real, imaginary = synthesize(frames, tones, noise=4.0, seed=2)
    mask = (1 << len(tones)) - 1
    config = tone_setup(hertz, mask, mask, [4] * 16, history_tone=2, threshold=20000)
    checks = status_words() + loop_words(range(len(tones)))
    summary = "six drifting tones on every coil at unequal levels, noise, notches on"
    return Case("workload", summary, config, stream(real, imaginary), checks)


def offset():
    frames = 800
    nominal = [-500e3, 593.75e3]
    tones = [Tone(nominal[0], dbfs(-9), offset=5e3), Tone(nominal[1], dbfs(-9), offset=20e3)]
    real, imaginary = synthesize(frames, tones, noise=2.0, seed=3)
    config = tone_setup(nominal, 0x3, 0x3, [6] * 16, history_tone=1, gains=SHARED_GAINS)
    checks = status_words() + loop_words(range(2))
    summary = "tones 5 kHz and 20 kHz above their nominal frequencies, locked"
    return Case("offset", summary, config, stream(real, imaginary), checks)


def ramp():
    frames = 1000
    tones = [Tone(250e3, coil_profile(dbfs(-8), 0.3, 20), ramp=40.0)]
    real, imaginary = synthesize(frames, tones, noise=2.0, seed=4)
    config = tone_setup([250e3], 0x1, 0x1, [4] * 16)
    checks = status_words() + loop_words(range(1))
    summary = "one tone ramping by 40 Hz per frame from its nominal frequency"
    return Case("ramp", summary, config, stream(real, imaginary), checks)


def strong_weak():
    frames = 1000
    strong = np.zeros(16)
    weak = np.zeros(16)
    strong[:8] = dbfs(-6) * np.linspace(1.0, 0.3, 8)
    weak[8:] = dbfs(-60) * np.linspace(1.0, 0.3, 8)
    nominal = [-420e3, 500e3]
    tones = [Tone(nominal[0], strong, start=500), Tone(nominal[1], weak, offset=-2e3)]
    real, imaginary = synthesize(frames, tones, noise=1.0, seed=5)
    config = tone_setup(nominal, 0x3, 0x3, [4] * 16)
    checks = status_words() + loop_words(range(2))
    summary = ("a -60 dBFS tone on coils 8 to 15, joined at frame 500 by a -6 dBFS tone "
               "on coils 0 to 7, both at unequal coil levels")
    return Case("strong_weak", summary, config, stream(real, imaginary), checks)


def framing():
    frames = 460
    tones = [Tone(330e3, coil_profile(dbfs(-10), 0.4, 30), offset=1e3)]
    real, imaginary = synthesize(frames, tones, noise=2.0, seed=6)
    config = tone_setup([330e3], 0x1, 0x1, [4] * 16, history_tone=0)

    # short frames end on beats 0, 1 and 2, a missing tlast, then two
    # short frames back to back and a missing tlast right after a short frame
    events = {
        100: dict(positions=1),
        130: dict(positions=2),
        160: dict(positions=3),
        200: dict(positions=4, last=[0, 0, 0, 0]),
        201: dict(positions=4, last=[0, 0, 0, 0]),
        240: dict(positions=1),
        241: dict(positions=2),
        260: dict(positions=2),
        261: dict(positions=4, last=[0, 0, 0, 0]),
    }
    beats = []
    for frame in range(frames):
        beats += frame_beats(real, imaginary, frame, **events.get(frame, {}))
    checks = status_words() + loop_words(range(1)) + [FREQUENCY_HISTORY + 8 * i for i in range(8)]
    summary = "short frames ending on beats 0, 1 and 2, missing tlast, recovery"
    return Case("framing", summary, config, beats, checks)


def registers():
    frames = 80
    nominal = [-640e3, -90e3, 410e3]
    tones = [Tone(f, coil_profile(dbfs(-12), 0.3, 40 + t)) for t, f in enumerate(nominal)]
    real, imaginary = synthesize(frames, tones, noise=2.0, seed=7)
    config = tone_setup(nominal, 0x7, 0x5, [4, 5, 6] + [4] * 13, history_tone=1,
                        gains=SHARED_GAINS, threshold=20000)
    config += [
        (AMPLITUDE_HISTORY_TONE + 0x0000, 0),
        (AMPLITUDE_HISTORY_TONE + 0x1000, 1),
        (AMPLITUDE_HISTORY_TONE + 0x2000, 2),
        (AMPLITUDE_HISTORY_TONE + 0x3000, 1),
        (AMPLITUDE_HISTORY_CONTROL + 0x3000, 1),
        (AMPLITUDE_HISTORY_CONTROL + 0x2000, 0xFFFFFFFE),
        # loop words of a disabled tone keep what is written
        (PHASE + 4 * 9, 0x12345678),
        (FREQUENCY + 4 * 9, 0x9ABCDEF0),
        (DRIFT + 4 * 9, 0xFFFFFF00),
        (LAST_ERROR + 4 * 9, 0xFFF80001),
        # read-only words ignore writes
        (ID, 0),
        (STATUS, 0),
        (FRAME_COUNT, 0x55),
        (FREQUENCY_HISTORY_POINTER, 0x55),
        (FREQUENCY_HISTORY + 8, 0x55),
        (AMPLITUDE_HISTORY + 0x1008, 0x55),
        (AMPLITUDE_HISTORY_POINTER + 0x1000, 0x55),
        (FRAME_STATUS, 0x3),
        (HISTORY_TONE + 0x4, 0x55),
    ]
    checks = [ID, STATUS, TONE_ENABLE, NOTCH_ENABLE, LOOP_GAIN, LOCK_THRESHOLD, HISTORY_TONE,
              STEP_SHIFT_LOW, STEP_SHIFT_HIGH]
    checks += [NOMINAL_FREQUENCY + 4 * t for t in range(16)]
    checks += status_words() + loop_words(range(16))
    checks += [FREQUENCY_HISTORY + 4 * i for i in range(512)]
    for g in range(4):
        base = 0x1000 * g
        checks += [AMPLITUDE_HISTORY_TONE + base, AMPLITUDE_HISTORY_POINTER + base,
                   AMPLITUDE_HISTORY_CONTROL + base]
        checks += [AMPLITUDE_HISTORY + base + 4 * i for i in range(512)]
    checks += [0x001C, 0x00C0, 0x110C, 0x2800, 0x480C, 0x7FFC, 0x8000, 0xFFFC]
    summary = "histories, pointers, loop words and the register map read back after 80 frames"
    return Case("registers", summary, config, stream(real, imaginary), checks)


def saturation():
    frames = 600
    nominal = [-260e3, 420e3, 420e3]
    main = [Tone(nominal[0], dbfs(0), offset=500.0)]
    pair = [Tone(nominal[1], dbfs(0))]
    real, imaginary = synthesize(frames, main, seed=8)
    pair_real, pair_imaginary = synthesize(frames, pair, seed=9)

    # The main tone turns over at frame 200 and stops at 300. From 400 a tone
    # at the pair's frequency takes over, inverted every 25 frames.
    real[200:300], imaginary[200:300] = -real[200:300], -imaginary[200:300]
    real[300:400], imaginary[300:400] = 0, 0
    sign = np.where(np.arange(frames) // 25 % 2, -1, 1)[:, None]
    real[400:] = (sign * pair_real)[400:]
    imaginary[400:] = (sign * pair_imaginary)[400:]
    real, imaginary = np.clip(real, -32768, 32767), np.clip(imaginary, -32768, 32767)

    # corner values on a few coils
    for frame, value in ((120, -32768), (121, 32767), (250, -32768), (251, 32767), (320, -32768)):
        real[frame, 0:16:3] = value
        imaginary[frame, 0:16:3] = value

    # Tones 1 and 2 share a frequency with step shifts 0 and 1. Their notch
    # loop then has a gain of 1.5 and never settles, so the estimates run into
    # both rails and the prediction beyond +-65535 on every coil.
    config = tone_setup(nominal, 0x7, 0x7, [4, 0, 1] + [4] * 13, history_tone=1)
    checks = status_words() + loop_words(range(3))
    summary = ("full-scale tone inverted at frame 200 and stopped at 300, corner samples, "
               "two tones at step shifts 0 and 1 whose notch loop cannot settle")
    return Case("saturation", summary, config, stream(real, imaginary), checks)


def idle():
    frames = 600
    nominal = [-700e3, -250e3, 150e3, 600e3]
    tones = [Tone(nominal[0], coil_profile(dbfs(-12), 0.3, 50), offset=1e3),
             Tone(nominal[1], coil_profile(dbfs(-20), 0.3, 51)),
             Tone(nominal[3], coil_profile(dbfs(-12), 0.3, 53), offset=-1e3)]
    real, imaginary = synthesize(frames, tones, noise=2.0, seed=9)
    tone_map = [0, 1, 2, 3]

    # tone 0 tracked without notch, tone 1 present but disabled,
    # tone 2 enabled with no signal, tone 3 tracked and notched
    config = tone_setup(nominal, 0xD, 0x8, [6] * 16, history_tone=2, gains=SHARED_GAINS,
                        threshold=20000)
    config += [(PHASE + 4 * 1, 0x40000000), (DRIFT + 4 * 1, 0x10)]
    checks = status_words() + loop_words(tone_map)
    checks += [FREQUENCY_HISTORY + 4 * i for i in range(8)]

    # Tone 0 adds nothing to the prediction, so its last estimates on all
    # 16 coils are read from the amplitude histories, which capture tone 0
    # after a core reset.
    newest = (4 * frames - 4) % 256
    for g in range(4):
        base = AMPLITUDE_HISTORY + 0x1000 * g
        checks.append(AMPLITUDE_HISTORY_POINTER + 0x1000 * g)
        checks += [base + 8 * (newest + c) + 4 * i for c in range(4) for i in range(2)]
    summary = "tone tracked with its notch off, disabled tone, enabled tone with no signal"
    return Case("idle", summary, config, stream(real, imaginary), checks)


def tones():
    frames = 60
    hertz = [-937.5e3 + 125e3 * t for t in range(16)]
    levels = [-18 - (7 * t) % 16 for t in range(16)]
    tone_list = [Tone(f, coil_profile(dbfs(level), 0.2, 70 + t), offset=200.0 * (t % 3),
                      wander=2e3, period=300 + 40 * t)
                 for t, (f, level) in enumerate(zip(hertz, levels))]
    real, imaginary = synthesize(frames, tone_list, noise=2.0, seed=11)
    shifts = [3, 4, 5, 6, 2, 3, 7, 4, 5, 2, 6, 3, 4, 5, 6, 7]
    config = tone_setup(hertz, 0xFFFF, 0xEFDF, shifts, history_tone=13, gains=SHARED_GAINS,
                        threshold=20000)
    checks = status_words() + loop_words(range(16))
    summary = ("all 16 tones on every coil, odd and even step shifts, tones 5 and 12 "
               "tracked with their notch off")
    return Case("tones", summary, config, stream(real, imaginary), checks)


def cordic_angles(phase):
    """Residual angle z before each of the 16 rotations of the phasor CORDIC."""
    z = signed(phase, 32)
    if z >= 1 << 30:
        z -= 1 << 30
    elif z < -(1 << 30):
        z += 1 << 30
    angles = []
    for i in range(16):
        angles.append(z)
        z -= ATAN[i] if z >= 0 else -ATAN[i]
    return angles


def boundary_phase(stage, value, rng):
    """A phase word whose angle before the given rotation is exactly value."""
    while True:
        phase = int(rng.integers(0, 1 << 32))
        for _ in range(4):
            z = cordic_angles(phase)[stage]
            if z == value:
                return phase
            phase = (phase + value - z) & MASK32


def phasor():
    frames = 200
    rng = np.random.default_rng(60)

    # Each tone passes two phases on a decision boundary of the CORDIC, one
    # frame apart: the quadrant limits, or a residual angle of exactly -1 and
    # then 0 before one of rotations 2 to 15. The tone's frequency word is the
    # step between the two, and its own coil carries it at -3 dBFS.
    pairs = [(0x3FFFFFFF, 0x40000000), (0xBFFFFFFF, 0xC0000000)]
    pairs += [(boundary_phase(stage, -1, rng), boundary_phase(stage, 0, rng)) for stage in range(2, 16)]
    config = [(LOOP_GAIN, 0), (LOCK_THRESHOLD, 0), (STEP_SHIFT_LOW, 0x44444444),
              (STEP_SHIFT_HIGH, 0x44444444), (HISTORY_TONE, 0)]
    n = np.arange(frames)
    coil_phase = rng.uniform(0, 2 * np.pi, 16)
    signal = np.zeros((frames, 16), dtype=complex)
    for t, (first, second) in enumerate(pairs):
        # With every gain at zero theta advances by w in each update, and the
        # rebuild phase of update m is theta + (m + 1) w.
        step = (second - first) & MASK32
        hit = 100 + 5 * t
        start = (first - (hit + 1) * step) & MASK32
        config += [(NOMINAL_FREQUENCY + 4 * t, step), (FREQUENCY + 4 * t, step), (PHASE + 4 * t, start)]
        words = (start + n * step) & MASK32
        signal[:, t] = dbfs(-3) * np.exp(1j * (2 * np.pi * words / 2**32 + coil_phase[t]))
    config += [(TONE_ENABLE, 0xFFFF), (NOTCH_ENABLE, 0xFFFF)]
    signal += 2.0 * (rng.standard_normal(signal.shape) + 1j * rng.standard_normal(signal.shape))
    real = np.clip(np.round(signal.real), -32768, 32767).astype(np.int64)
    imaginary = np.clip(np.round(signal.imag), -32768, 32767).astype(np.int64)
    checks = status_words() + loop_words(range(16)) + [FREQUENCY_HISTORY + 4 * i for i in range(8)]
    summary = ("16 tones, one per coil, each passing two phases on a decision boundary of the "
               "phasor CORDIC, loop gains zero")
    return Case("phasor", summary, config, stream(real, imaginary), checks)


class LateRoundTripModel(NbtModel):
    """The model with its phasors built from the loop words of the update before.

    This is what the phasor generator broadcasts when it reads a tone's words
    before the loop has written back the previous update of that tone. A round
    trip one cycle over the limit leaves only the rebuild phase late, because
    theta_last is written two cycles before theta and w.
    """

    def __init__(self, demodulation_late):
        self.demodulation_late = demodulation_late
        self.previous_phases = None
        super().__init__()

    def phasor_phases(self):
        current = super().phasor_phases()
        previous = self.previous_phases or current
        self.previous_phases = current
        return (previous[0] if self.demodulation_late else current[0]), previous[1]


LOCKED = 100
MOVED_SHARE = 0.9


def frames_unchanged(case, model):
    """Frames, from the third on, whose residuals the given model leaves as the case expects."""
    for address, data in case.config:
        model.write(address, data)
    unchanged = []
    changed = False
    for index, (last, data) in enumerate(case.beats):
        changed |= model.beat(last, data) != case.expected[index]
        if index % 4 == 3:
            if not changed and index // 4 >= 2:
                unchanged.append(index // 4)
            changed = False
    return unchanged


def confirm_round_trip(case):
    """Every tone's loop update must show in the next update's rebuild phasor.

    Late phasors must change the residuals of every frame from the third on.
    From frame LOCKED on, each tone's loop terms of update n must move its
    rebuild phasor of update n+1 against the open-loop advance in at least
    MOVED_SHARE of the updates.
    """
    for late in (False, True):
        unchanged = frames_unchanged(case, LateRoundTripModel(late))
        assert not unchanged, "%s: late phasors leave frames %s unchanged" % (case.name, unchanged[:10])

    model = NbtModel()
    for address, data in case.config:
        model.write(address, data)
    rebuild = []
    moved = []
    for frame in range(len(case.beats) // 4):
        phase, frequency, drift = model.phase, model.frequency, model.drift
        for last, data in case.beats[4 * frame: 4 * frame + 4]:
            model.beat(last, data)
        rebuild.append(model.phasors[2:])
        advance = cordic((phase + 2 * frequency + drift) & MASK32)
        steered = cordic((model.phase + model.frequency) & MASK32)
        moved.append((advance[0] != steered[0]) | (advance[1] != steered[1]))
    for frame in range(1, len(rebuild)):
        same = (rebuild[frame][0] == rebuild[frame - 1][0]) & (rebuild[frame][1] == rebuild[frame - 1][1])
        assert not same.any(), "%s: rebuild phasor of update %d repeats" % (case.name, frame)
    share = np.mean(np.array(moved[LOCKED:]), axis=0).min()
    assert share >= MOVED_SHARE, "%s: loop terms moved a rebuild phasor in %.3f of updates" % (case.name, share)


def round_trip():
    frames = 440
    nominal = [-937.5e3 + 125e3 * t for t in range(16)]
    tones = []
    for t, hertz in enumerate(nominal):
        sign = 1 if t % 2 else -1
        tones.append(Tone(hertz, coil_profile(dbfs(-28.5), 0.3, 80 + t), offset=1.5e3 * sign,
                          phase_steps=[(140 + 6 * t, sign * np.pi / 3)],
                          frequency_steps=[(260 + 4 * t, -2e3 * sign)]))
    real, imaginary = synthesize(frames, tones, noise=2.0, seed=12)

    # LOCK_THRESHOLD at about 40% of M_t in lock holds the loops until the estimates have grown.
    config = tone_setup(nominal, 0xFFFF, 0xFFFF, [5] * 16, history_tone=9, gains=SHARED_GAINS,
                        threshold=4000)
    checks = status_words() + loop_words(range(16)) + [FREQUENCY_HISTORY + 4 * i for i in range(512)]
    summary = ("16 tones 1.5 kHz off nominal on every coil, a 60 degree phase step and a 2 kHz "
               "frequency step of each tone, staggered")
    return Case("round_trip", summary, config, stream(real, imaginary), checks, confirm_round_trip)


class LimitedPredictionModel(NbtModel):
    """The model with the positive limit of one coil's imaginary prediction at zero.

    The prediction of a coil is completed by its last accumulation, that of
    tone 15 on coil 3 of the group, and saturated there to 17 bits. This model
    gives 0 instead of 65535 when that sum overflows upwards.
    """

    def __init__(self, coil):
        self.limited_coil = coil
        super().__init__()

    def update(self):
        super().update()
        if self.prediction_im[self.limited_coil] > 65535:
            self.prediction_im[self.limited_coil] = 0


OVERDRIVE_FRAMES = 5


def confirm_clipping(case):
    """The imaginary prediction of coil 3 of every group must pass +65535 in several frames.

    Tone 15 must be notched so that its accumulation completes the prediction.
    A wrong positive limit on that coil must change the residuals of every
    frame in which the prediction passes it.
    """
    model = NbtModel()
    for address, data in case.config:
        model.write(address, data)
    assert model.tone_enable & model.notch_enable >> 15 & 1, "%s: tone 15 not notched" % case.name
    over = {g: [] for g in range(4)}
    for frame in range(len(case.beats) // 4):
        for last, data in case.beats[4 * frame: 4 * frame + 4]:
            model.beat(last, data)
        for g in range(4):
            if model.prediction_im[4 * g + 3] > 65535:
                over[g].append(frame + 1)
    for g in range(4):
        frames = [frame for frame in over[g] if frame < len(case.beats) // 4]
        assert len(frames) >= OVERDRIVE_FRAMES, "%s: coil %d passes +65535 in frames %s only" % (
            case.name, 4 * g + 3, frames)
        unchanged = set(frames_unchanged(case, LimitedPredictionModel(4 * g + 3)))
        assert not unchanged & set(frames), "%s: limit of coil %d unseen in frames %s" % (
            case.name, 4 * g + 3, sorted(unchanged & set(frames)))


def clipping():
    frames = 400
    rng = np.random.default_rng(13)

    # Tone t sits on bin t of 64 per frame, the bins drawn at random so that
    # the sum spreads between the frames in which every tone is back at 90
    # degrees. There the imaginary sum is 2.4 times full scale. The input
    # clips, but the estimates follow the true amplitudes, so the prediction
    # passes the 17-bit limit every 64 frames.
    bins = np.sort(rng.choice(64, 16, replace=False))
    cycles = (bins + 32) % 64 / 64 - 0.5
    config = [(LOOP_GAIN, 0), (LOCK_THRESHOLD, 0), (STEP_SHIFT_LOW, 0x55555555),
              (STEP_SHIFT_HIGH, 0x55555555), (HISTORY_TONE, 15)]
    n = np.arange(frames)
    signal = np.zeros(frames, dtype=complex)
    for t, step in enumerate(cycles):
        word = round(step * 2**32) & MASK32
        config += [(NOMINAL_FREQUENCY + 4 * t, word), (FREQUENCY + 4 * t, word)]
        signal += 0.15 * FULL_SCALE * np.exp(1j * (2 * np.pi * step * n + np.pi / 2))
    config += [(TONE_ENABLE, 0xFFFF), (NOTCH_ENABLE, 0xFFFF)]
    real = np.clip(np.round(signal.real), -32768, 32767).astype(np.int64)
    imaginary = np.clip(np.round(signal.imag), -32768, 32767).astype(np.int64)
    real, imaginary = np.repeat(real[:, None], 16, axis=1), np.repeat(imaginary[:, None], 16, axis=1)
    checks = status_words() + loop_words(range(16)) + [FREQUENCY_HISTORY + 4 * i for i in range(8)]
    summary = ("16 tones on every coil at 0.15 of full scale, back in phase every 64 frames, "
               "clipped input and prediction beyond the 17-bit limit, loop gains zero")
    return Case("clipping", summary, config, stream(real, imaginary), checks, confirm_clipping)


CASES = {
    "workload": workload,
    "offset": offset,
    "ramp": ramp,
    "strong_weak": strong_weak,
    "framing": framing,
    "registers": registers,
    "saturation": saturation,
    "idle": idle,
    "tones": tones,
    "phasor": phasor,
    "round_trip": round_trip,
    "clipping": clipping,
}


# coil group testbench files

class GroupRun:
    def __init__(self, group, frames, history_tone, freeze=(0, 0)):
        self.group = group
        self.frames = frames
        self.history_tone = history_tone
        self.freeze = freeze


GROUP_RUNS = {
    "workload": GroupRun(0, 200, 2, freeze=(120, 131)),
    "strong_weak": GroupRun(2, 120, 1),
    "saturation": GroupRun(0, 120, 2),
    "idle": GroupRun(0, 120, 0, freeze=(40, 45)),
    "tones": GroupRun(1, 60, 13, freeze=(30, 36)),
}

GROUP_HEADER = "// generated by %s from the reference model, do not edit\n" % COMMAND


def group_files(case, run):
    """Phasor words, gather words and history captures of one coil group."""
    g = run.group
    coils = range(4 * g, 4 * g + 4)
    model = NbtModel()
    for address, data in case.config:
        model.write(address, data)
    model.write(AMPLITUDE_HISTORY_TONE + 0x1000 * g, run.history_tone)
    enable = model.tone_enable
    notch = model.notch_enable
    tones = [t for t in range(16) if enable >> t & 1]

    phasor_lines = []
    gather_lines = []
    capture_lines = []
    for frame in range(run.frames):
        if run.freeze[1] and frame in run.freeze:
            model.write(AMPLITUDE_HISTORY_CONTROL + 0x1000 * g, int(frame == run.freeze[0]))
        beats = case.beats[4 * frame: 4 * frame + 4]
        assert [last for last, _ in beats] == [0, 0, 0, 1], "group runs need whole frames"
        for b, (last, data) in enumerate(beats):
            residual = model.beat(last, data)
            assert b != g or residual == case.expected[4 * frame + g]
        assert model.tone_enable == enable and model.notch_enable == notch

        p_re, p_im, q_re, q_im = model.phasors
        shifts = model.step_shifts()
        for t in tones:
            fields = (t, int(shifts[t]), notch >> t & 1)
            words = (int(p_re[t]), int(p_im[t]), int(q_re[t]), int(q_im[t]))
            value = fields[0] << 76 | fields[1] << 72 | fields[2] << 68
            for i, word in enumerate(words):
                value |= (word & 0xFFFF) << (48 - 16 * i)
            phasor_lines.append("%020x" % value)
            for c in coils:
                error = int(model.gather_error[c, t]) & 0xFFFFFF
                gather_lines.append("%06x%04x" % (error, int(model.gather_magnitude[c, t])))

        frozen = run.freeze[0] <= frame < run.freeze[1]
        if enable >> run.history_tone & 1 and not frozen:
            new_re, new_im = model.amplitude
            for c in coils:
                capture_lines.append("%04x%08x%08x" % (
                    frame, int(new_im[c, run.history_tone]) & MASK32,
                    int(new_re[c, run.history_tone]) & MASK32))

    pointer = model.amplitude_history_pointer[g]
    assert pointer == len(capture_lines) % 256
    settings = [run.frames, g, enable, notch, run.history_tone, run.freeze[0], run.freeze[1],
                len(phasor_lines), len(gather_lines), len(capture_lines)]
    return {
        "group.hex": ["%08x" % value for value in settings],
        "group_phasor.hex": phasor_lines,
        "group_gather.hex": gather_lines,
        "group_capture.hex": capture_lines,
    }


def write_group_files(case, folder):
    path = Path(folder) / case.name
    for name, lines in group_files(case, GROUP_RUNS[case.name]).items():
        (path / name).write_text(GROUP_HEADER + "".join(line + "\n" for line in lines))


def write_readme(folder, cases):
    rows = ["   * - ``%s``\n     - %d\n     - %d\n     - %d\n     - %s\n" % (
        case.name, len(case.beats), len(case.config), len(case.registers), case.summary)
        for case in cases]
    text = (
        "Generated test cases\n"
        "====================\n\n"
        "Every file in this folder is generated by ``%s`` from the reference model.\n"
        "Do not edit them. Regenerate them after any change to the model or the generator.\n\n"
        ".. list-table::\n"
        "   :header-rows: 1\n\n"
        "   * - Case\n     - Beats\n     - Writes\n     - Register checks\n     - Content\n"
        % COMMAND) + "".join(rows)
    group_rows = ["   * - ``%s``\n     - %d\n     - %d\n     - %d\n     - %s\n" % (
        name, run.group, run.frames, run.history_tone,
        "%d to %d" % (run.freeze[0], run.freeze[1] - 1) if run.freeze[1] else "none")
        for name, run in GROUP_RUNS.items()]
    text += (
        "\nThe cases below also hold the files of the coil group's testbench, for one\n"
        "group and the first frames of the case: the phasor words of the enabled tones\n"
        "(``group_phasor.hex``), the gather words (``group_gather.hex``) and the\n"
        "amplitude history captures (``group_capture.hex``), with their counts in\n"
        "``group.hex``. The group's sample beats and residuals are lines 4n + g of\n"
        "``input.hex`` and ``expected.hex``.\n\n"
        ".. list-table::\n"
        "   :header-rows: 1\n\n"
        "   * - Case\n     - Group\n     - Frames\n     - History tone\n     - Frozen frames\n"
        ) + "".join(group_rows)
    (Path(folder) / "README.rst").write_text(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--output", default=str(Path(__file__).resolve().parent.parent / "tests" / "cases"))
    parser.add_argument("cases", nargs="*", default=list(CASES))
    arguments = parser.parse_args()

    done = []
    for name in arguments.cases:
        case = CASES[name]().run()
        case.write(arguments.output)
        if name in GROUP_RUNS:
            write_group_files(case, arguments.output)
        done.append(case)
        print("%-12s %5d beats %4d writes %4d register checks" % (
            name, len(case.beats), len(case.config), len(case.registers)))
    if [case.name for case in done] == list(CASES):
        write_readme(arguments.output, done)


if __name__ == "__main__":
    main()
