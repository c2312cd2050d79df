"""Self-check of the reference model, for pytest or plain python3."""

import filecmp
import math
import random
import subprocess
import sys
import tempfile
from pathlib import Path

import numpy as np

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))

import gen_cases  # noqa: E402
from nbt_model import DECERR, MASK32, OKAY, SLVERR, NbtModel, cordic, signed  # noqa: E402

CASES = HERE.parent / "tests" / "cases"


def leading_one(value):
    return value.bit_length() - 1 if value > 0 else 0


def saturate(value, bits):
    limit = 1 << (bits - 1)
    return max(-limit, min(limit - 1, value))


def reference_phasor(phase):
    """CORDIC restated with plain integers."""
    z = signed(phase, 32)
    if z >= 1 << 30:
        x, y, z = 0, 318366, z - (1 << 30)
    elif z < -(1 << 30):
        x, y, z = 0, -318366, z + (1 << 30)
    else:
        x, y = 318366, 0
    for i in range(16):
        step = round(2**32 * math.atan(2.0**-i) / (2 * math.pi))
        s = 1 if z >= 0 else -1
        x, y, z = x - s * (y >> i), y + s * (x >> i), z - s * step
        assert -(1 << 20) <= x < (1 << 20) and -(1 << 20) <= y < (1 << 20)
    return (max(-32767, min(32767, (x + 8) >> 4)),
            max(-32767, min(32767, (y + 8) >> 4)))


def reference_coil_tone(r, p, q, state, k, notch):
    """One coil-tone update restated with plain integers."""
    d = (r[0] * p[0] + r[1] * p[1], r[1] * p[0] - r[0] * p[1])
    a = (state[0] >> 14, state[1] >> 14)
    u = (d[0] >> 14, d[1] >> 14)
    detector = u[1] * a[0] - u[0] * a[1]
    high, low = max(abs(a[0]), abs(a[1])), min(abs(a[0]), abs(a[1]))
    mag = high + (low >> 2) + (low >> 3)
    error = detector >> leading_one(mag)
    if notch:
        step = d
    else:
        step = (d[0] - state[0], d[1] - state[1])
    new = (saturate(state[0] + (step[0] >> k), 32), saturate(state[1] + (step[1] >> k), 32))
    b = (new[0] >> 14, new[1] >> 14)
    y = ((b[0] * q[0] - b[1] * q[1] + (1 << 15)) >> 16,
         (b[0] * q[1] + b[1] * q[0] + (1 << 15)) >> 16)
    return error, min(mag >> 1, 65535), new, y


def term(gain, value):
    return 0 if gain == 0 else ((value << 20) >> gain) & MASK32


def test_cordic_against_math():
    phases = [0, 1, MASK32, 1 << 30, (1 << 30) - 1, 1 << 31, (1 << 31) + 1, 3 << 30, (3 << 30) - 1]
    phases += list(range(0, 1 << 32, 4294967 * 7))
    cos, sin = cordic(np.array(phases, dtype=np.int64))
    for phase, c, s in zip(phases, cos, sin):
        angle = 2 * math.pi * phase / 2**32
        assert abs(c - 32767 * math.cos(angle)) < 3, hex(phase)
        assert abs(s - 32767 * math.sin(angle)) < 3, hex(phase)
        assert (c, s) == reference_phasor(phase), hex(phase)
        assert abs(c) <= 32767 and abs(s) <= 32767


def test_update_against_plain_integers():
    rng = random.Random(11)
    model = NbtModel()
    model.write(0x0008, 0xFFFF)
    model.write(0x000C, 0xA5F3)
    model.write(0x0010, gen_cases.gain_word(3, 9, 17, 30))
    model.write(0x0014, 40000)
    model.write(0x0020, 0x76543210)
    model.write(0x0024, 0xFEDCBA98)
    for t in range(16):
        model.write(0x1000 + 4 * t, rng.getrandbits(32))
        model.write(0x1040 + 4 * t, rng.getrandbits(32))
        model.write(0x1080 + 4 * t, rng.getrandbits(32))
        model.write(0x10C0 + 4 * t, signed(rng.getrandbits(24), 24) & MASK32)
    state = [[(signed(rng.getrandbits(31), 31), signed(rng.getrandbits(31), 31)) for t in range(16)]
             for c in range(16)]
    model.state_re = np.array([[s[0] for s in row] for row in state], dtype=np.int64)
    model.state_im = np.array([[s[1] for s in row] for row in state], dtype=np.int64)

    # the plain restatement keeps its own theta_last, prediction and residual
    last_phase = [0] * 16
    prediction = [[0, 0] for _ in range(16)]
    taken = [(0, 0)] * 16
    enable = 0xFFFF
    for frame in range(6):
        if frame == 3:
            # tones 0 and 5 stop, and a PHASE write must leave theta_last alone
            enable = 0xFFDE
            model.write(0x0008, enable)
            model.write(0x1000 + 4 * 7, rng.getrandbits(32))
        scale = [32768, 32768, 3000, 40, 32768, 300][frame]
        samples = [(rng.randrange(-scale, scale), rng.randrange(-scale, scale)) for _ in range(16)]
        words = [(s[0] & 0xFFFF) | (s[1] & 0xFFFF) << 16 for s in samples]
        loop = [(int(model.phase[t]), int(model.frequency[t]), int(model.drift[t]),
                 signed(int(model.last_error[t]), 24)) for t in range(16)]
        state = [[(int(model.state_re[c, t]), int(model.state_im[c, t])) for t in range(16)]
                 for c in range(16)]
        shifts = model.step_shifts()

        # residuals against the prediction of the previous update
        residuals = []
        for b in range(4):
            data = sum(words[4 * b + i] << (32 * i) for i in range(4))
            _, out = model.beat(b == 3, data)
            for i in range(4):
                c = 4 * b + i
                expected = (saturate(samples[c][0] - prediction[c][0], 16),
                            saturate(samples[c][1] - prediction[c][1], 16))
                word = (out >> (32 * i)) & MASK32
                assert (signed(word, 16), signed(word >> 16, 16)) == expected, (frame, c)
                residuals.append(expected)

        prediction = [[0, 0] for _ in range(16)]
        for t in range(16):
            if not enable >> t & 1:
                assert (model.phase[t], model.frequency[t]) == loop[t][:2]
                assert all(model.state_re[c, t] == state[c][t][0] for c in range(16))
                continue
            theta, w, rho, last = loop[t]
            p = reference_phasor(last_phase[t])
            q = reference_phasor((theta + w) & MASK32)
            notch = model.notch_enable >> t & 1
            error_sum = magnitude_sum = 0
            for c in range(16):
                error, magnitude, new, y = reference_coil_tone(taken[c], p, q, state[c][t],
                                                               int(shifts[t]), notch)
                assert error == model.gather_error[c, t]
                assert magnitude == model.gather_magnitude[c, t]
                assert new == (model.state_re[c, t], model.state_im[c, t])
                error_sum += error
                magnitude_sum += magnitude
                if notch:
                    prediction[c][0] += y[0]
                    prediction[c][1] += y[1]
            epsilon = saturate((error_sum << 12) >> leading_one(magnitude_sum), 24)
            assert epsilon == model.epsilon[t]
            if magnitude_sum >= model.lock_threshold:
                kp, ki, kf, kr = model.gains()
                expected = ((theta + w + term(kp, epsilon)) & MASK32,
                            (w + rho + term(ki, epsilon) + term(kf, epsilon - last)) & MASK32,
                            (rho + term(kr, epsilon)) & MASK32, epsilon & MASK32)
            else:
                expected = ((theta + w) & MASK32, w, rho, last & MASK32)
            assert expected == (model.phase[t], model.frequency[t], model.drift[t], model.last_error[t])
            last_phase[t] = theta
        taken = residuals
        for c in range(16):
            assert prediction[c] == [model.prediction_re[c], model.prediction_im[c]]


def stress_model():
    """Full-scale corners, phase reversals and random data at every step shift.

    The notches of the even and the odd tones are swapped half way, so that
    estimates saturated with the notch on then step towards d with it off.
    """
    model = NbtModel()
    model.write(0x0008, 0xFFFF)
    model.write(0x000C, 0x5555)
    model.write(0x0010, gen_cases.gain_word(7, 10, 12, 15))
    model.write(0x0020, 0x76543210)
    model.write(0x0024, 0xFEDCBA98)
    rng = np.random.default_rng(12)
    corners = [-32768, 32767]
    for frame in range(600):
        if frame == 300:
            model.write(0x000C, 0xAAAA)
        if frame % 50 < 25:
            sign = 1 if (frame // 7) % 2 else -1
            real = np.full(16, -32768 if sign < 0 else 32767)
            imaginary = np.where(np.arange(16) % 2, real, -real - (sign < 0))
        elif frame % 50 < 40:
            real = rng.choice(corners, 16)
            imaginary = rng.choice(corners, 16)
        else:
            real = rng.integers(-32768, 32768, 16)
            imaginary = rng.integers(-32768, 32768, 16)
        for beat in gen_cases.frame_beats(real[None, :], imaginary[None, :], 0):
            model.beat(*beat)
    return model


def test_ranges():
    model = stress_model()
    limits = {"d": 1.42 * 2**30, "step": 2**31 + 1.42 * 2**30, "a": 2**31, "u": 1.42 * 2**16,
              "mag": 2**18, "e": 2**19, "m": 2**16, "y": 2**18, "s": 2**23, "E": 2**27, "M": 2**20}
    for name, limit in limits.items():
        assert model.ranges[name] < limit or (name == "a" and model.ranges[name] == limit), \
            (name, model.ranges[name])
    assert model.ranges["d"] > 1.41 * 2**30, "stress did not reach full scale"
    assert model.ranges["a"] == 2**31, "stress did not saturate A"
    assert model.ranges["step"] > 2**31, "stress did not take d - A beyond 32 bits"
    assert model.ranges["m"] == 65535, "stress did not limit m"
    assert model.ranges["s"] >= 2**16, "stress did not load the prediction"


def replay(folder):
    """Run a committed case through the model from its own files."""
    model = NbtModel()
    for line in (folder / "config.hex").read_text().split():
        model.write(int(line[:4], 16), int(line[4:], 16))
    for line in (folder / "input.hex").read_text().split():
        model.beat(int(line[0], 16), int(line[1:], 16))
    return model


def test_saturation_case_limits(folder=CASES / "saturation"):
    model = replay(folder)
    limits = {
        "a": (-2**31, 2**31 - 1),
        "s": (-65536, 65535),
        "r": (-32768, 32767),
    }

    # every coil and component must pass each limit both ways
    for name, (low, high) in limits.items():
        below, above = model.extremes[name]
        for part, component in enumerate(("re", "im")):
            for coil in range(16):
                assert below[part, coil] < low, (name, component, coil, "low", int(below[part, coil]))
                assert above[part, coil] > high, (name, component, coil, "high", int(above[part, coil]))


def test_notch_of_locked_tone():
    frames = 400
    tone = gen_cases.Tone(300e3, gen_cases.dbfs(-6), offset=5e3)
    real, imaginary = gen_cases.synthesize(frames, [tone])
    model = NbtModel()
    for address, data in gen_cases.tone_setup([300e3], 1, 1, [4] * 16):
        assert model.write(address, data) == OKAY
    power_in = power_out = 0.0
    for frame in range(frames):
        for last, data in gen_cases.frame_beats(real, imaginary, frame):
            _, residual = model.beat(last, data)
            if frame >= 300:
                for k in range(4):
                    word = (residual >> (32 * k)) & MASK32
                    power_out += signed(word, 16) ** 2 + signed(word >> 16, 16) ** 2
                    word = (data >> (32 * k)) & MASK32
                    power_in += signed(word, 16) ** 2 + signed(word >> 16, 16) ** 2
    assert 10 * math.log10(power_out / power_in) < -60


def test_estimate_of_unnotched_tone():
    frames = 600
    amplitudes = gen_cases.coil_profile(gen_cases.dbfs(-12), 0.3, 60)
    tone = gen_cases.Tone(-300e3, amplitudes, offset=2e3)
    real, imaginary = gen_cases.synthesize(frames, [tone], noise=2.0, seed=61)
    model = NbtModel()
    for address, data in gen_cases.tone_setup([-300e3], 1, 0, [4] * 16):
        assert model.write(address, data) == OKAY
    peaks = []
    for frame in range(frames):
        for last, data in gen_cases.frame_beats(real, imaginary, frame):
            model.beat(last, data)
        peaks.append(np.max(np.hypot(model.state_re[:, 0], model.state_im[:, 0])))

    # a tone left in the residual is estimated at its own level, 32767 per LSB
    estimate = np.hypot(model.state_re[:, 0], model.state_im[:, 0]) / 32767
    assert np.all(np.abs(estimate / amplitudes - 1) < 0.01), estimate / amplitudes
    assert max(peaks[400:]) < 1.02 * max(peaks[300:400])
    hertz = signed(int(model.frequency[0]), 32) * gen_cases.FRAME_RATE / 2**32
    assert abs(hertz - (-298e3)) < 50, hertz


def test_register_map():
    model = NbtModel()
    assert model.read(0x0000) == (0x4E425401, OKAY)
    assert model.read(0x0004) == (1, OKAY)
    assert model.write(0x0000, 5) == SLVERR
    assert model.write(0x0008, 0xFFFFFFFF) == OKAY
    assert model.read(0x0008) == (0xFFFF, OKAY)
    assert model.write(0x0010, 0xFFFFFFFF, strobe=0x3) == OKAY
    assert model.read(0x0010) == (0x1F1F, OKAY)
    assert model.write(0x1040, 7, strobe=0x7) == SLVERR
    assert model.read(0x1040) == (0, OKAY)
    assert model.read(0x001C) == (0, DECERR)
    assert model.read(0x480C) == (0, DECERR)
    assert model.write(0x1104, 1) == SLVERR

    # every core-side write needs all four strobes
    model.frame_status = 3
    assert model.write(0x1108, 1, strobe=0xE) == SLVERR
    assert model.read(0x1108) == (3, OKAY)
    assert model.write(0x1108, 1) == OKAY
    assert model.read(0x1108) == (2, OKAY)
    assert model.write(0x5800, 5, strobe=0x1) == SLVERR
    assert model.write(0x5808, 1, strobe=0x7) == SLVERR
    assert model.read(0x5800) == (0, OKAY) and model.read(0x5808) == (0, OKAY)
    assert model.write(0x580C, 1, strobe=0x1) == DECERR

    # core reset clears the group registers and reloads w
    assert model.write(0x5800, 5) == OKAY and model.write(0x5808, 1) == OKAY
    model.write(0x0080, 1234)
    model.core_reset()
    assert model.read(0x1040) == (1234, OKAY)
    assert model.read(0x5800) == (0, OKAY) and model.read(0x5808) == (0, OKAY)


def test_cases_up_to_date():
    with tempfile.TemporaryDirectory() as folder:
        subprocess.run([sys.executable, str(HERE / "gen_cases.py"), "--output", folder],
                       check=True, stdout=subprocess.DEVNULL)
        fresh = sorted(p.relative_to(folder) for p in Path(folder).rglob("*") if p.is_file())
        committed = sorted(p.relative_to(CASES) for p in CASES.rglob("*") if p.is_file())
        assert fresh == committed, "case files differ from the generator's list"
        for name in fresh:
            assert filecmp.cmp(Path(folder) / name, CASES / name, shallow=False), str(name)


if __name__ == "__main__":
    failed = 0
    for name, function in list(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                print("PASS", name)
            except AssertionError as problem:
                failed += 1
                print("FAIL", name, problem)
    sys.exit(1 if failed else 0)
