"""Bit-exact reference model of Yellowlegs-NBT.

The model is fed with register writes and sample beats in the order in which
the block accepts them. Every beat returns its residual beat at once, because
the results depend only on the sequence of beats and never on their pacing.
"""

import math

import numpy as np

TONES = 16
COILS = 16
GROUPS = 4
HISTORY_WORDS = 256

K_CORDIC = 318366
ATAN = [round(2**32 * math.atan(2.0**-i) / (2 * math.pi)) for i in range(16)]

ID_VALUE = 0x4E425401
SHORT_FRAME = 1
MISSING_LAST = 2

OKAY = 0
SLVERR = 2
DECERR = 3

MASK32 = 0xFFFFFFFF


def signed(value, bits):
    value = value & ((1 << bits) - 1)
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return np.clip(value, -high - 1, high)


def wrap(value, bits):
    """Keep the low bits of an int64 array and read them as signed."""
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def leading_one(value, bits):
    position = np.zeros_like(value)
    for bit in range(1, bits):
        position += value >= (1 << bit)
    return position


def cordic(phase):
    """Phasor of 32-bit phase words, returns (cos, sin) arrays."""
    z = wrap(np.asarray(phase, dtype=np.int64), 32)
    x = np.full_like(z, K_CORDIC)
    y = np.zeros_like(z)

    # quadrant
    upper = z >= (1 << 30)
    lower = z < -(1 << 30)
    x = np.where(upper | lower, 0, x)
    y = np.where(upper, K_CORDIC, np.where(lower, -K_CORDIC, y))
    z = np.where(upper, z - (1 << 30), np.where(lower, z + (1 << 30), z))

    # rotations
    for i in range(16):
        s = np.where(z >= 0, 1, -1)
        x, y = wrap(x - s * (y >> i), 21), wrap(y + s * (x >> i), 21)
        z = wrap(z - s * ATAN[i], 32)

    cos = np.clip((x + 8) >> 4, -32767, 32767)
    sin = np.clip((y + 8) >> 4, -32767, 32767)
    return cos, sin


def term(gain, value):
    if gain == 0:
        return np.zeros_like(value)
    return ((value << 20) >> gain) & MASK32


class NbtModel:
    def __init__(self):
        self.ranges = {}
        self.extremes = {}
        self.axi_reset()
        self.core_reset()

    # resets

    def axi_reset(self):
        self.tone_enable = 0
        self.notch_enable = 0
        self.loop_gain = 0
        self.lock_threshold = 0
        self.history_tone = 0
        self.step_shift_low = 0
        self.step_shift_high = 0
        self.nominal_frequency = [0] * TONES

    def core_reset(self):
        # stream path and sequencer
        self.position = 0
        self.samples_re = np.zeros(COILS, dtype=np.int64)
        self.samples_im = np.zeros(COILS, dtype=np.int64)
        self.residual_re = np.zeros(COILS, dtype=np.int64)
        self.residual_im = np.zeros(COILS, dtype=np.int64)
        self.taken_re = np.zeros(COILS, dtype=np.int64)
        self.taken_im = np.zeros(COILS, dtype=np.int64)
        self.prediction_re = np.zeros(COILS, dtype=np.int64)
        self.prediction_im = np.zeros(COILS, dtype=np.int64)
        self.frame_count = 0
        self.frame_status = 0

        # initialization sweep
        self.state_re = np.zeros((COILS, TONES), dtype=np.int64)
        self.state_im = np.zeros((COILS, TONES), dtype=np.int64)
        self.phase = np.zeros(TONES, dtype=np.int64)
        self.last_phase = np.zeros(TONES, dtype=np.int64)
        self.frequency = np.array(self.nominal_frequency, dtype=np.int64)
        self.drift = np.zeros(TONES, dtype=np.int64)
        self.last_error = np.zeros(TONES, dtype=np.int64)
        self.frequency_history = [(0, 0)] * HISTORY_WORDS
        self.frequency_history_pointer = 0

        # coil groups
        self.amplitude_history = [[(0, 0)] * HISTORY_WORDS for _ in range(GROUPS)]
        self.amplitude_history_pointer = [0] * GROUPS
        self.amplitude_history_tone = [0] * GROUPS
        self.amplitude_history_control = [0] * GROUPS

    # configuration decode

    def step_shifts(self):
        word = self.step_shift_low | (self.step_shift_high << 32)
        return np.array([(word >> (4 * t)) & 0xF for t in range(TONES)], dtype=np.int64)

    def gains(self):
        return [(self.loop_gain >> shift) & 0x1F for shift in (0, 8, 16, 24)]

    # sample stream

    def beat(self, last, data):
        """Accept one sample beat and return its residual beat (tlast, tdata)."""
        group = self.position
        coils = slice(4 * group, 4 * group + 4)
        words = [(data >> (32 * k)) & MASK32 for k in range(4)]
        x_re = np.array([signed(w, 16) for w in words], dtype=np.int64)
        x_im = np.array([signed(w >> 16, 16) for w in words], dtype=np.int64)

        difference_re = x_re - self.prediction_re[coils]
        difference_im = x_im - self.prediction_im[coils]
        self.note_extremes("r", difference_re, difference_im, coils)
        r_re = saturate(difference_re, 16)
        r_im = saturate(difference_im, 16)
        residual = 0
        for k in range(4):
            word = (int(r_re[k]) & 0xFFFF) | ((int(r_im[k]) & 0xFFFF) << 16)
            residual |= word << (32 * k)

        self.samples_re[coils] = x_re
        self.samples_im[coils] = x_im
        self.residual_re[coils] = r_re
        self.residual_im[coils] = r_im
        if group == 3:
            if not last:
                self.frame_status |= MISSING_LAST
            self.update()
            self.position = 0
        elif last:
            self.frame_status |= SHORT_FRAME
            self.position = 0
        else:
            self.position = group + 1
        return last, residual

    def note_range(self, name, value):
        peak = int(np.max(np.abs(value))) if np.size(value) else 0
        self.ranges[name] = max(self.ranges.get(name, 0), peak)

    def note_extremes(self, name, real, imaginary, coils=slice(None)):
        """Signed low and high per component and coil, shaped (2, 16)."""
        value = np.stack([real, imaginary])
        value = value.reshape(2, value.shape[1], -1)
        if not value.shape[2]:
            return
        low, high = self.extremes.setdefault(
            name, (np.zeros((2, COILS), dtype=np.int64), np.zeros((2, COILS), dtype=np.int64)))
        low[:, coils] = np.minimum(low[:, coils], value.min(axis=2))
        high[:, coils] = np.maximum(high[:, coils], value.max(axis=2))

    def phasor_phases(self):
        """Demodulation and rebuild phase of every tone for the update about to start."""
        return self.last_phase, (self.phase + self.frequency) & MASK32

    def update(self):
        enabled = np.array([(self.tone_enable >> t) & 1 for t in range(TONES)], dtype=bool)
        notch = np.array([(self.notch_enable >> t) & 1 for t in range(TONES)], dtype=bool)
        notch &= enabled
        k = self.step_shifts()
        kp, ki, kf, kr = self.gains()
        self.frame_count = (self.frame_count + 1) & MASK32

        # phasors
        demodulation_phase, rebuild_phase = self.phasor_phases()
        p_re, p_im = cordic(demodulation_phase)
        q_re, q_im = cordic(rebuild_phase)
        self.note_range("phasor", np.hypot(np.concatenate([p_re, q_re]), np.concatenate([p_im, q_im])))

        # The update demodulates the residual of the beats that the previous
        # update took, with that frame's phasor, because the prediction for
        # this frame is not complete when the update starts.
        r_re = self.taken_re[:, None]
        r_im = self.taken_im[:, None]
        self.taken_re = self.residual_re.copy()
        self.taken_im = self.residual_im.copy()

        # demodulation, rows are coils and columns tones
        d_re = r_re * p_re[None, :] + r_im * p_im[None, :]
        d_im = r_im * p_re[None, :] - r_re * p_im[None, :]
        a_re_full = self.state_re
        a_im_full = self.state_im

        # phase detector on the old estimate
        a_re = a_re_full >> 14
        a_im = a_im_full >> 14
        u_re = d_re >> 14
        u_im = d_im >> 14
        detector = u_im * a_re - u_re * a_im
        high = np.maximum(np.abs(a_re), np.abs(a_im))
        low = np.minimum(np.abs(a_re), np.abs(a_im))
        mag = high + (low >> 2) + (low >> 3)
        error = detector >> leading_one(mag, 19)
        magnitude = np.minimum(mag >> 1, 65535)

        # amplitude update
        # A tone whose notch is off is still in the residual, so its estimate
        # steps towards d instead of adding it.
        step_re = np.where(notch[None, :], d_re, d_re - a_re_full)
        step_im = np.where(notch[None, :], d_im, d_im - a_im_full)
        sum_re = a_re_full + (step_re >> k[None, :])
        sum_im = a_im_full + (step_im >> k[None, :])
        new_re = saturate(sum_re, 32)
        new_im = saturate(sum_im, 32)

        # rebuild
        b_re = new_re >> 14
        b_im = new_im >> 14
        y_re = (b_re * q_re[None, :] - b_im * q_im[None, :] + (1 << 15)) >> 16
        y_im = (b_re * q_im[None, :] + b_im * q_re[None, :] + (1 << 15)) >> 16
        self.prediction_re = np.sum(np.where(notch[None, :], y_re, 0), axis=1)
        self.prediction_im = np.sum(np.where(notch[None, :], y_im, 0), axis=1)

        for name, value in (("d", np.concatenate([d_re, d_im])),
                            ("step", np.concatenate([step_re[:, enabled], step_im[:, enabled]])),
                            ("a", np.concatenate([new_re, new_im])),
                            ("u", np.concatenate([u_re, u_im])),
                            ("mag", mag[:, enabled]),
                            ("e", error[:, enabled]), ("m", magnitude[:, enabled]),
                            ("y", np.concatenate([y_re, y_im])),
                            ("s", np.concatenate([self.prediction_re, self.prediction_im]))):
            self.note_range(name, value)
        self.note_extremes("a", sum_re[:, enabled], sum_im[:, enabled])
        self.note_extremes("s", self.prediction_re, self.prediction_im)

        self.state_re = np.where(enabled[None, :], new_re, self.state_re)
        self.state_im = np.where(enabled[None, :], new_im, self.state_im)

        # combine and normalize
        error_sum = np.sum(error, axis=0)
        magnitude_sum = np.sum(magnitude, axis=0)
        epsilon = saturate((error_sum << 12) >> leading_one(magnitude_sum, 20), 24)
        self.note_range("E", error_sum[enabled])
        self.note_range("M", magnitude_sum[enabled])

        # loop filter, held below the lock threshold
        last = wrap(self.last_error, 24)
        track = enabled & (magnitude_sum >= self.lock_threshold)
        phase = (self.phase + self.frequency + term(kp, epsilon)) & MASK32
        frequency = (self.frequency + self.drift + term(ki, epsilon) + term(kf, epsilon - last)) & MASK32
        drift = (self.drift + term(kr, epsilon)) & MASK32
        held_phase = (self.phase + self.frequency) & MASK32
        self.last_phase = np.where(enabled, self.phase, self.last_phase)
        self.phase = np.where(track, phase, np.where(enabled, held_phase, self.phase))
        self.frequency = np.where(track, frequency, self.frequency)
        self.drift = np.where(track, drift, self.drift)
        self.last_error = np.where(track, epsilon & MASK32, self.last_error)
        self.gather_error = error
        self.gather_magnitude = magnitude
        self.phasors = (p_re, p_im, q_re, q_im)
        self.amplitude = (new_re, new_im)
        self.epsilon = epsilon
        self.magnitude_sum = magnitude_sum

        # history captures
        for g in range(GROUPS):
            tone = self.amplitude_history_tone[g]
            if enabled[tone] and not self.amplitude_history_control[g] & 1:
                pointer = self.amplitude_history_pointer[g]
                for c in range(4):
                    entry = (int(new_re[4 * g + c, tone]) & MASK32, int(new_im[4 * g + c, tone]) & MASK32)
                    self.amplitude_history[g][(pointer + c) % HISTORY_WORDS] = entry
                self.amplitude_history_pointer[g] = (pointer + 4) % HISTORY_WORDS
        tone = self.history_tone
        if enabled[tone]:
            pointer = self.frequency_history_pointer
            entry = (int(self.frequency[tone]), int(epsilon[tone]) & MASK32)
            self.frequency_history[pointer] = entry
            self.frequency_history_pointer = (pointer + 1) % HISTORY_WORDS

    # registers

    AXI_REGISTERS = {
        0x0008: ("tone_enable", 0xFFFF),
        0x000C: ("notch_enable", 0xFFFF),
        0x0010: ("loop_gain", 0x1F1F1F1F),
        0x0014: ("lock_threshold", 0xFFFFF),
        0x0018: ("history_tone", 0xF),
        0x0020: ("step_shift_low", MASK32),
        0x0024: ("step_shift_high", MASK32),
    }
    LOOP_WORDS = ("phase", "frequency", "drift", "last_error")

    def write(self, address, data, strobe=0xF):
        """Register write, returns the AXI response code."""
        address &= 0xFFFC
        data &= MASK32
        lanes = sum(0xFF << (8 * i) for i in range(4) if strobe >> i & 1)

        if address in (0x0000, 0x0004):
            return SLVERR
        if address in self.AXI_REGISTERS:
            name, mask = self.AXI_REGISTERS[address]
            old = getattr(self, name)
            setattr(self, name, ((old & ~lanes) | (data & lanes)) & mask)
            return OKAY
        if 0x0080 <= address < 0x00C0:
            t = (address - 0x0080) // 4
            old = self.nominal_frequency[t]
            self.nominal_frequency[t] = (old & ~lanes) | (data & lanes)
            return OKAY

        # core side
        group, offset = self.group_address(address)
        if 0x1000 <= address < 0x1100:
            kind = "loop"
        elif address == 0x1108:
            kind = "status"
        elif address in (0x1100, 0x1104) or 0x2000 <= address < 0x2800:
            kind = "read only"
        elif group is None:
            return DECERR
        elif offset < 0x800 or offset == 0x804:
            kind = "read only"
        else:
            kind = "group"
        if kind == "read only" or strobe != 0xF:
            return SLVERR

        if kind == "loop":
            name = self.LOOP_WORDS[(address - 0x1000) // 0x40]
            getattr(self, name)[(address & 0x3F) // 4] = data
        elif kind == "status":
            self.frame_status &= ~data
        elif offset == 0x800:
            self.amplitude_history_tone[group] = data & 0xF
        else:
            self.amplitude_history_control[group] = data & 1
        return OKAY

    def read(self, address):
        """Register read, returns (data, response code)."""
        address &= 0xFFFC
        if address == 0x0000:
            return ID_VALUE, OKAY
        if address == 0x0004:
            return 1, OKAY
        if address in self.AXI_REGISTERS:
            return getattr(self, self.AXI_REGISTERS[address][0]), OKAY
        if 0x0080 <= address < 0x00C0:
            return self.nominal_frequency[(address - 0x0080) // 4], OKAY
        if 0x1000 <= address < 0x1100:
            name = self.LOOP_WORDS[(address - 0x1000) // 0x40]
            return int(getattr(self, name)[(address & 0x3F) // 4]) & MASK32, OKAY
        if address == 0x1100:
            return self.frequency_history_pointer, OKAY
        if address == 0x1104:
            return self.frame_count, OKAY
        if address == 0x1108:
            return self.frame_status, OKAY
        if 0x2000 <= address < 0x2800:
            entry = self.frequency_history[(address - 0x2000) // 8]
            return entry[(address >> 2) & 1], OKAY
        group, offset = self.group_address(address)
        if group is None:
            return 0, DECERR
        if offset < 0x800:
            return self.amplitude_history[group][offset // 8][(offset >> 2) & 1], OKAY
        if offset == 0x800:
            return self.amplitude_history_tone[group], OKAY
        if offset == 0x804:
            return self.amplitude_history_pointer[group], OKAY
        return self.amplitude_history_control[group], OKAY

    @staticmethod
    def group_address(address):
        if not 0x4000 <= address < 0x8000:
            return None, None
        offset = address & 0xFFF
        if offset >= 0x80C:
            return None, None
        return (address - 0x4000) >> 12, offset
