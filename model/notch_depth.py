#!/usr/bin/env python3
"""Notch depth and lock of the reference model in long runs.

Usage: python3 model/notch_depth.py [--frames N]
"""

import argparse
import math
import os
import sys
from pathlib import Path

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gen_cases as cases  # noqa: E402
from nbt_model import MASK32, NbtModel, signed  # noqa: E402

FAST = dict(gains=cases.GAINS, shift=4, threshold=cases.THRESHOLD)
SHARED = dict(gains=(8, 12, 11, 18), shift=6, threshold=cases.THRESHOLD)


def decode(data):
    words = [(data >> (32 * k)) & MASK32 for k in range(4)]
    return [complex(signed(w, 16), signed(w >> 16, 16)) for w in words]


def run(tones, settings, frames, window, noise=0.0):
    """Residual against input power per tone's coils over the last frames."""
    real, imaginary = cases.synthesize(frames, tones, noise=noise, seed=21)
    nominal = [tone.frequency for tone in tones]
    mask = (1 << len(tones)) - 1
    model = NbtModel()
    config = cases.tone_setup(nominal, mask, mask, [settings["shift"]] * 16,
                              gains=settings["gains"], threshold=settings["threshold"])
    for address, data in config:
        model.write(address, data)

    power_in = np.zeros(16)
    power_out = np.zeros(16)
    for frame in range(frames):
        for b, (last, data) in enumerate(cases.frame_beats(real, imaginary, frame)):
            _, residual = model.beat(last, data)
            if frame >= frames - window:
                coils = slice(4 * b, 4 * b + 4)
                power_in[coils] += np.abs(decode(data)) ** 2
                power_out[coils] += np.abs(decode(residual)) ** 2

    results = []
    for t, tone in enumerate(tones):
        coils = tone.amplitudes > 0
        depth = 10 * math.log10(max(power_out[coils].sum(), 1e-9) / power_in[coils].sum())
        true = tone.frequency + tone.offset + tone.ramp * frames
        word = signed(int(model.frequency[t]), 32)
        error = word / 2**32 * cases.FRAME_RATE - true
        results.append((depth, error))
    return results


def report(label, results):
    for t, (depth, error) in enumerate(results):
        print("%-44s tone %d  notch %7.1f dB  frequency error %9.1f Hz" % (label, t, depth, error))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--frames", type=int, default=6000)
    arguments = parser.parse_args()
    frames = arguments.frames
    window = frames // 3
    full = cases.dbfs(-6)

    # offset and ramp, one tone on every coil, no noise
    for offset in (1e3, 5e3, 20e3):
        tone = cases.Tone(300e3, full, offset=offset)
        report("offset %.0f kHz, -6 dBFS" % (offset / 1e3), run([tone], FAST, frames, window))
    for ramp in (10.0, 40.0):
        tone = cases.Tone(-200e3, full, ramp=ramp)
        report("ramp %.0f Hz per frame, -6 dBFS" % ramp, run([tone], FAST, frames, window))

    # two tones of equal level on the same coils
    pair = [cases.Tone(-500e3, cases.dbfs(-9), offset=5e3),
            cases.Tone(593.75e3, cases.dbfs(-9), offset=20e3)]
    report("two -9 dBFS tones, 5 and 20 kHz offset", run(pair, SHARED, frames, window))

    # strong and weak tones on different coils at unequal levels
    strong = np.zeros(16)
    weak = np.zeros(16)
    strong[:8] = cases.dbfs(-6) * np.linspace(1.0, 0.3, 8)
    weak[8:] = cases.dbfs(-60) * np.linspace(1.0, 0.3, 8)
    strong_tone = cases.Tone(-420e3, strong, offset=2e3)
    weak_tone = cases.Tone(673.75e3, weak, offset=-2e3)
    report("-6 dBFS alone, coils 0 to 7", run([strong_tone], SHARED, frames, window, noise=1.0))
    report("-60 dBFS alone, coils 8 to 15", run([weak_tone], SHARED, frames, window, noise=1.0))
    report("-6 and -60 dBFS together", run([strong_tone, weak_tone], SHARED, frames, window, noise=1.0))


if __name__ == "__main__":
    main()
