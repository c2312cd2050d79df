#!/usr/bin/env python3
"""Notch depth and lock of the reference model in long runs.

Usage: python3 model/notch_depth.py [--frames N] [RUN ...]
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
SHARED = dict(gains=cases.SHARED_GAINS, shift=6, threshold=cases.THRESHOLD)


def decode(data):
    words = [(data >> (32 * k)) & MASK32 for k in range(4)]
    return [complex(signed(w, 16), signed(w >> 16, 16)) for w in words]


def run(tones, settings, frames, window, noise=0.0, enable_at=None, seed=21):
    """Residual against input power on each tone's coils over the last frames.

    enable_at maps a tone to the frame before which its enable and notch bits
    are written, as software would do once the other tones are notched.
    """
    enable_at = enable_at or {}
    real, imaginary = cases.synthesize(frames, tones, noise=noise, seed=seed)
    nominal = [tone.frequency for tone in tones]
    mask = (1 << len(tones)) - 1
    first = mask & ~sum(1 << t for t in enable_at)
    model = NbtModel()
    config = cases.tone_setup(nominal, first, first, [settings["shift"]] * 16,
                              gains=settings["gains"], threshold=settings["threshold"])
    for address, data in config:
        model.write(address, data)

    power_in = np.zeros(16)
    power_out = np.zeros(16)
    for frame in range(frames):
        if frame in enable_at.values():
            mask_now = mask & ~sum(1 << t for t, f in enable_at.items() if f > frame)
            model.write(cases.TONE_ENABLE, mask_now)
            model.write(cases.NOTCH_ENABLE, mask_now)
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
        results.append((depth, error, int(model.magnitude_sum[t])))
    return results


def report(label, results):
    for t, (depth, error, _) in enumerate(results):
        print("%-48s tone %d  notch %7.1f dB  frequency error %11.1f Hz" % (label, t, depth, error),
              flush=True)


def single(frames, window):
    full = cases.dbfs(-6)
    for offset in (1e3, 5e3, 20e3):
        tone = cases.Tone(300e3, full, offset=offset)
        report("offset %.0f kHz, -6 dBFS" % (offset / 1e3), run([tone], FAST, frames, window))
    for ramp in (10.0, 40.0):
        tone = cases.Tone(-200e3, full, ramp=ramp)
        report("ramp %.0f Hz per frame, -6 dBFS" % ramp, run([tone], FAST, frames, window))


def shared(frames, window):
    pair = [cases.Tone(-500e3, cases.dbfs(-9), offset=5e3),
            cases.Tone(593.75e3, cases.dbfs(-9), offset=20e3)]
    report("two -9 dBFS tones, 5 and 20 kHz offset", run(pair, SHARED, frames, window))


def strong_weak(frames, window):
    strong = np.zeros(16)
    weak = np.zeros(16)
    strong[:8] = cases.dbfs(-6) * np.linspace(1.0, 0.3, 8)
    weak[8:] = cases.dbfs(-60) * np.linspace(1.0, 0.3, 8)
    strong_tone = cases.Tone(-420e3, strong, offset=2e3)
    weak_tone = cases.Tone(673.75e3, weak, offset=-2e3)
    pair = [strong_tone, weak_tone]
    report("-6 dBFS alone, coils 0 to 7", run([strong_tone], FAST, frames, window, noise=1.0))
    report("-60 dBFS alone, coils 8 to 15", run([weak_tone], FAST, frames, window, noise=1.0))
    report("-6 and -60 dBFS enabled together", run(pair, FAST, frames, window, noise=1.0))
    report("-60 dBFS enabled at frame 1000", run(pair, FAST, frames, window, noise=1.0,
                                                  enable_at={1: 1000}))

    # A weak tone that is locked when a strong tone switches on can be thrown
    # off by the strong tone's first frames, so the outcome is counted over
    # several frequencies and noise seeds.
    for weak_hertz in (500e3, 280e3, 673.75e3, -100e3):
        locked = 0
        for seed in range(1, 5):
            late = cases.Tone(-420e3, strong, start=500)
            early = cases.Tone(weak_hertz, weak, offset=-2e3)
            results = run([late, early], FAST, 1200, 400, noise=1.0, seed=seed)
            _, error, magnitude = results[1]
            locked += abs(error) < 3e3 and magnitude > 100
        print("%-48s weak tone locked in %d of 4 seeds" % (
            "-6 dBFS at frame 500, -60 dBFS at %.0f kHz" % (weak_hertz / 1e3), locked), flush=True)


def workload(frames, window):
    case = cases.workload().run()
    pairs = list(zip(case.beats, case.expected))
    blocks = []
    for start in range(400, len(pairs), 400):
        power_in = power_out = 0.0
        for (_, data), (_, residual) in pairs[start:start + 400]:
            power_in += float(np.sum(np.abs(decode(data)) ** 2))
            power_out += float(np.sum(np.abs(decode(residual)) ** 2))
        blocks.append((power_in, power_out))
    total = 10 * math.log10(sum(b[1] for b in blocks) / sum(b[0] for b in blocks))
    worst = max(10 * math.log10(b[1] / b[0]) for b in blocks)
    best = min(10 * math.log10(b[1] / b[0]) for b in blocks)
    print("%-48s all     notch %7.1f dB  over frames 100 to %d, blocks of 100 from %.1f to %.1f dB"
          % ("workload case", total, len(pairs) // 4, best, worst), flush=True)


RUNS = {"single": single, "shared": shared, "strong_weak": strong_weak, "workload": workload}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--frames", type=int, default=6000)
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    arguments = parser.parse_args()
    for name in arguments.runs:
        RUNS[name](arguments.frames, arguments.frames // 3)


if __name__ == "__main__":
    main()
