#!/usr/bin/env python3
"""Generate the testbench cases in tests/cases from the reference model.

Usage: python3 model/gen_cases.py [--output FOLDER] [CASE ...]
"""

import argparse
import os
import sys
from pathlib import Path

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
from nbt_model import MASK32, NbtModel, signed  # noqa: E402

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
GAINS = (6, 8, 9, 12)
TRACKING_GAINS = (9, 14, 12, 21)
THRESHOLD = 64


def frequency_word(hertz):
    return round(hertz / FRAME_RATE * 2**32) & MASK32


def gain_word(kp, ki, kf, kr):
    return kp | ki << 8 | kf << 16 | kr << 24


def dbfs(level):
    return FULL_SCALE * 10 ** (level / 20)


class Tone:
    def __init__(self, frequency, amplitudes, offset=0.0, ramp=0.0, wander=0.0, period=1.0,
                 start=0):
        self.frequency = frequency
        self.amplitudes = np.broadcast_to(np.asarray(amplitudes, dtype=float), (16,))
        self.offset = offset
        self.ramp = ramp
        self.wander = wander
        self.period = period
        self.start = start

    def phase(self, frames):
        """Phase in radians per frame, the tone running at nominal plus offset."""
        n = np.arange(frames)
        hertz = self.frequency + self.offset + self.ramp * n
        hertz = hertz + self.wander * np.sin(2 * np.pi * n / self.period)
        cycles = np.concatenate([[0.0], np.cumsum(hertz / FRAME_RATE)[:-1]])
        return 2 * np.pi * cycles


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
    def __init__(self, name, summary, config, beats, checks):
        self.name = name
        self.summary = summary
        self.config = config
        self.beats = beats
        self.checks = checks

    def run(self):
        model = NbtModel()
        for address, data in self.config:
            model.write(address, data)
        self.expected = [model.beat(last, data) for last, data in self.beats]
        self.registers = [(address, model.read(address)[0]) for address in self.checks]
        self.model = model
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
    config = tone_setup(hertz, mask, mask, [7] * 16, history_tone=2, gains=TRACKING_GAINS,
                        threshold=20000)
    checks = status_words() + loop_words(range(len(tones)))
    summary = "six drifting tones on every coil at unequal levels, noise, notches on"
    return Case("workload", summary, config, stream(real, imaginary), checks)


CASES = {"workload": workload}


def write_readme(folder, cases):
    rows = ["   * - ``%s``\n     - %d\n     - %d\n     - %d\n     - %s\n" % (
        case.name, len(case.beats) // 4, len(case.config), len(case.registers), case.summary)
        for case in cases]
    text = (
        "Generated test cases\n"
        "====================\n\n"
        "Every file in this folder is generated by ``%s`` from the reference model.\n"
        "Do not edit them. Regenerate them after any change to the model or the generator.\n\n"
        ".. list-table::\n"
        "   :header-rows: 1\n\n"
        "   * - Case\n     - Frames\n     - Writes\n     - Register checks\n     - Content\n"
        % COMMAND) + "".join(rows)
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
        done.append(case)
        print("%-12s %5d frames %4d writes %4d register checks" % (
            name, len(case.beats) // 4, len(case.config), len(case.registers)))
    if [case.name for case in done] == list(CASES):
        write_readme(arguments.output, done)


if __name__ == "__main__":
    main()
