"""Bit-exact sample model of the harmonic canceller.

The model follows the specification's sample numbering. Register accesses,
streams and core resets arrive in command order, as in the testbench. Complex
values are (I, Q) tuples of Python ints.
"""

import collections

import tables

MASK32 = (1 << 32) - 1
CANCEL_TAPS = 6
UNIT = 0x400000
ZERO = (0, 0)
ID_VALUE = 0x48494301
D_MIN = 16
D_MAX = 1500
HISTORY_DEPTH = 2048
LEAD_MAX = 512
CAL_PERIOD = 1024
CAL_CAPTURE = 512
TRAIN_MAX = 512
ACCUMULATOR_BITS = 40
CORRELATOR_BITS = 42

ID = 0x000
CTRL = 0x004
STATUS = 0x008
STEP = 0x00C
DELAY = 0x010
GAIN_I = 0x014
GAIN_Q = 0x018
NCO2_FREQ = 0x01C
NCO3_FREQ = 0x020
CAL_CFG = 0x024
TRAIN_LEN = 0x028
TAPS = 0x02C
RX_COUNT = 0x030
OBS_COUNT = 0x034
CANCEL_COEF = 0x100
EQ_COEF = 0x200
CAPTURE0 = 0x0800
CAPTURE1 = 0x1000

ADAPT = 1 << 0
CAL_TERM = 1 << 1
SHADOW = 1 << 2
CAL_START = 1 << 8
TRAIN_START = 1 << 9

UNDERRUN = 1 << 0
CLAMP = 1 << 1
CAL_DONE = 1 << 2
TRAIN_DONE = 1 << 3
CAL_BUSY = 1 << 8
TRAIN_BUSY = 1 << 9

OKAY = "OKAY"
ERROR = "ERROR"


class CaseError(Exception):
    """A command sequence whose result depends on stream timing or unknown data."""


def rnd(p, s):
    if s == 0:
        return p
    return (p + (1 << (s - 1))) >> s


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(max(value, low), high)


def coef(w):
    return w >> 6


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def unpack(word):
    return (signed(word, 16), signed(word >> 16, 16))


def pack(value):
    return ((value[1] & 0xFFFF) << 16) | (value[0] & 0xFFFF)


def multiply(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def add(a, b):
    return (a[0] + b[0], a[1] + b[1])


def subtract(a, b):
    return (a[0] - b[0], a[1] - b[1])


def rnd_complex(a, s):
    return (rnd(a[0], s), rnd(a[1], s))


def magnitude(x):
    large = max(abs(x[0]), abs(x[1]))
    small = min(abs(x[0]), abs(x[1]))
    return large + (small >> 1)


def check_width(value, bits):
    if saturate(value, bits) != value:
        raise AssertionError(f"{value} exceeds a {bits}-bit accumulator")
    return value


class Training:
    def __init__(self, start, length):
        self.start = start
        self.length = length
        self.steps = collections.deque()


class Calibration:
    def __init__(self, start, rounds, step):
        self.start = start
        self.rounds = rounds
        self.step = step
        self.round = 0
        self.decision = None
        self.apply_at = None


class HicModel:
    def __init__(self, taps=CANCEL_TAPS):
        if not 6 <= taps <= 12:
            raise ValueError("CANCEL_TAPS must be 6 to 12")
        self.taps = taps
        self.capture = [{}, {}]
        self.saturations = collections.Counter()
        self.reset_core()

    def reset_core(self):
        # registers
        self.adapt = 0
        self.cal_term = 0
        self.shadow = 0
        self.mu_cancel = 14
        self.mu_eq = 14
        self.delay = D_MIN
        self.fraction = 0
        self.gain = (1 << 16, 0)
        self.nco2_freq = 0
        self.nco3_freq = 0
        self.cal_rounds = 1
        self.cal_step = 8
        self.train_length = 512
        self.status = 0

        # observation path
        self.obs = []
        self.history = []
        self.fill = 0
        self.eq = [(UNIT, 0)] + [ZERO] * 7
        self.training = None

        # rx path
        self.rx_count = 0
        self.aligned = {}
        self.theta = {}
        self.phase2 = 0
        self.phase3 = 0
        self.square = {}
        self.cube = {}
        self.estimate = {}
        self.cancel = [ZERO] * (2 * self.taps)
        self.pending_step = None
        self.calibration = None

    # narrowing
    def narrow(self, name, value, bits):
        result = (saturate(value[0], bits), saturate(value[1], bits))
        if result != value:
            self.saturations[name] += 1
        return result

    # streams
    def stream(self, rx_words, obs_words):
        busy_before = self.training is not None
        for word in obs_words:
            self.obs_sample(word)
        self.fill = 2 * (len(self.obs) // 2)
        busy_after = self.training is not None

        if rx_words and self.adapt and busy_before != busy_after:
            raise CaseError("training ends inside a stream with ADAPT set")
        steps = bool(self.adapt) and not busy_after
        return [self.rx_sample(word, steps) for word in rx_words]

    def obs_value(self, t):
        if t < 0:
            return ZERO
        return self.obs[t]

    def obs_sample(self, word):
        t = len(self.obs)
        self.obs.append(unpack(word))
        y = self.equalize(t)
        self.history.append(y)

        training = self.training
        if training is None:
            return
        i = t - training.start
        if 0 <= i < training.length:
            reference = unpack(self.capture_word(1, i))
            error = self.narrow("train_error", subtract(reference, y), 16)
            k = i % 8
            product = multiply(error, conj(self.obs_value(t - k)))
            training.steps.append((i, k, rnd_complex(product, self.mu_eq)))

        # step i is written in the slot of sample t0 + i + 3, after its products
        while training.steps and training.start + training.steps[0][0] + 3 <= t:
            i, k, step = training.steps.popleft()
            self.eq[k] = self.narrow("eq_coef", add(self.eq[k], step), 24)
            if i == training.length - 1:
                self.training = None
                self.status |= TRAIN_DONE

    def equalize(self, t):
        total = ZERO
        for k in range(8):
            h = (coef(self.eq[k][0]), coef(self.eq[k][1]))
            total = add(total, multiply(h, self.obs_value(t - k)))
        check_width(total[0], ACCUMULATOR_BITS)
        check_width(total[1], ACCUMULATOR_BITS)
        return self.narrow("eq_output", rnd_complex(total, 16), 16)

    def rx_sample(self, word, steps):
        n = self.rx_count
        r = unpack(word)
        self.calibration_update(n)

        # history read for basis sample n + 8, phase for basis sample n + 3
        self.aligned[n + 8] = self.align(n + 8)
        self.theta[n + 3] = (self.phase2, self.phase3)
        self.phase2 = (self.phase2 + self.nco2_freq) & MASK32
        self.phase3 = (self.phase3 + self.nco3_freq) & MASK32

        # step from residual n - 1 is in use for est(n + 2)
        self.write_pending_step()
        estimate = self.estimate.pop(n, ZERO)
        residual = self.narrow("residual", subtract(r, estimate), 16)
        self.make_basis(n + 2)
        self.estimate[n + 2] = self.make_estimate(n + 2)

        self.calibration_capture(n, r)
        if steps:
            self.pending_step = self.lms_step(n, residual)
        self.forget(n)
        self.rx_count += 1
        if self.shadow:
            return pack(r)
        return pack(residual)

    def forget(self, n):
        old = n - 2 * self.taps - 16
        for table in (self.aligned, self.theta, self.square, self.cube):
            table.pop(old, None)

    # aligner
    def history_sample(self, j):
        if j < 0:
            return ZERO
        if j >= self.fill:
            self.status |= UNDERRUN
            return ZERO
        if j < min(self.fill, self.rx_count + LEAD_MAX) - HISTORY_DEPTH:
            raise CaseError(f"history sample {j} was overwritten")
        return self.history[j]

    def align(self, m):
        taps = tables.INTERP[self.fraction]
        total = ZERO
        for i in range(4):
            v = self.history_sample(m - self.delay + 1 - i)
            total = add(total, (taps[i] * v[0], taps[i] * v[1]))
        a = self.narrow("interp", rnd_complex(total, 16), 16)
        return self.narrow("gain", rnd_complex(multiply(self.gain, a), 16), 16)

    # basis
    def make_basis(self, m):
        # basis samples 0 to 7 after a reset are read by no slot and are zero
        z = self.aligned.get(m, ZERO)
        theta2, theta3 = self.theta.get(m, (0, 0))
        q = self.narrow("square", rnd_complex(multiply(z, z), 15), 16)
        c = self.narrow("cube", rnd_complex(multiply(q, z), 15), 16)
        rotated2 = rnd_complex(multiply(q, tables.rotation(theta2)), 15)
        rotated3 = rnd_complex(multiply(c, tables.rotation(theta3)), 15)
        self.square[m] = self.narrow("rotate_square", rotated2, 16)
        self.cube[m] = self.narrow("rotate_cube", rotated3, 16)

    def basis(self, term, m):
        if m < 0:
            return ZERO
        table = self.square if term == 0 else self.cube
        return table.get(m, ZERO)

    # canceller
    def make_estimate(self, m):
        total = ZERO
        for k in range(self.taps):
            w2 = self.cancel[k]
            w3 = self.cancel[self.taps + k]
            total = add(total, multiply((coef(w2[0]), coef(w2[1])), self.basis(0, m - k)))
            total = add(total, multiply((coef(w3[0]), coef(w3[1])), self.basis(1, m - k)))
        check_width(total[0], ACCUMULATOR_BITS)
        check_width(total[1], ACCUMULATOR_BITS)
        return rnd_complex(total, 16)

    def lms_step(self, n, residual):
        c = n % (2 * self.taps)
        if c < self.taps:
            u = self.basis(0, n - c)
        else:
            u = self.basis(1, n - c + self.taps)
        return (c, rnd_complex(multiply(residual, conj(u)), self.mu_cancel))

    def write_pending_step(self):
        if self.pending_step is None:
            return
        c, step = self.pending_step
        self.cancel[c] = self.narrow("cancel_coef", add(self.cancel[c], step), 24)
        self.pending_step = None

    # calibration
    def calibration_capture(self, n, r):
        calibration = self.calibration
        if calibration is None or calibration.decision is not None:
            return
        i = n - calibration.start - CAL_PERIOD * calibration.round
        if not 0 <= i < CAL_CAPTURE:
            return
        self.capture[0][i] = pack(r)
        self.capture[1][i] = pack(self.basis(self.cal_term, n))
        if i == CAL_CAPTURE - 1:
            calibration.decision = self.correlate()
            calibration.apply_at = calibration.start + CAL_PERIOD * (calibration.round + 1) - 8

    def correlate(self):
        rx = [unpack(self.capture[0][i]) for i in range(CAL_CAPTURE)]
        basis = [unpack(self.capture[1][i]) for i in range(CAL_CAPTURE)]
        lags = {}
        for lag in (-1, 0, 1):
            total = ZERO
            for i in range(1, CAL_CAPTURE - 1):
                total = add(total, multiply(rx[i], conj(basis[i + lag])))
            check_width(total[0], CORRELATOR_BITS)
            check_width(total[1], CORRELATOR_BITS)
            lags[lag] = magnitude(total)
        energy = check_width(sum(b[0] * b[0] + b[1] * b[1] for b in basis[1:CAL_CAPTURE - 1]), CORRELATOR_BITS)

        delay_step = 0
        if lags[-1] > lags[1] + (lags[0] >> 3):
            delay_step = 1
        elif lags[1] > lags[-1] + (lags[0] >> 3):
            delay_step = -1
        gain_step = 0
        if lags[0] > energy + (energy >> 2):
            gain_step = 1
        elif lags[0] < energy - (energy >> 2):
            gain_step = -1
        return (delay_step, gain_step)

    def calibration_update(self, n):
        calibration = self.calibration
        if calibration is None or calibration.apply_at != n:
            return
        delay_step, gain_step = calibration.decision
        tau = 64 * self.delay + self.fraction + delay_step * calibration.step
        if tau < 64 * D_MIN:
            tau = 64 * D_MIN
            self.status |= CLAMP
        if tau > 64 * D_MAX + 63:
            tau = 64 * D_MAX + 63
            self.status |= CLAMP
        self.delay = tau >> 6
        self.fraction = tau & 63

        if gain_step:
            g = self.gain
            if gain_step > 0:
                changed = (g[0] + (g[0] >> 5), g[1] + (g[1] >> 5))
            else:
                changed = (g[0] - (g[0] >> 5), g[1] - (g[1] >> 5))
            self.gain = self.narrow("cal_gain", changed, 18)

        calibration.round += 1
        calibration.decision = None
        calibration.apply_at = None
        if calibration.round == calibration.rounds:
            self.calibration = None
            self.status |= CAL_DONE

    # registers
    def busy(self):
        return self.training is not None or self.calibration is not None

    def check_settled(self):
        if self.calibration is not None and self.calibration.apply_at is not None:
            raise CaseError("read between a calibration capture and its update")

    def capture_word(self, memory, index):
        if index not in self.capture[memory]:
            raise CaseError(f"capture memory {memory} sample {index} is unwritten")
        return self.capture[memory][index]

    def cancel_index(self, address):
        c = (address - CANCEL_COEF) >> 3
        if CANCEL_COEF <= address and c < 2 * self.taps:
            return c
        return None

    def read(self, address):
        self.write_pending_step()
        if CAPTURE0 <= address < CAPTURE1 + 4 * CAL_CAPTURE:
            if self.busy():
                return (ERROR, None)
            memory = 0 if address < CAPTURE1 else 1
            index = (address - (CAPTURE0 if memory == 0 else CAPTURE1)) >> 2
            return (OKAY, self.capture_word(memory, index))
        return (OKAY, self.register(address))

    def register(self, address):
        part = (address >> 2) & 1
        c = self.cancel_index(address)
        if c is not None:
            return self.cancel[c][part] & MASK32
        if EQ_COEF <= address < EQ_COEF + 64:
            return self.eq[(address - EQ_COEF) >> 3][part] & MASK32
        if address in (STATUS, DELAY, GAIN_I, GAIN_Q):
            self.check_settled()

        if address == ID:
            return ID_VALUE
        if address == CTRL:
            return self.adapt | (self.cal_term << 1) | (self.shadow << 2)
        if address == STATUS:
            value = self.status
            if self.calibration is not None:
                value |= CAL_BUSY
            if self.training is not None:
                value |= TRAIN_BUSY
            return value
        if address == STEP:
            return self.mu_cancel | (self.mu_eq << 8)
        if address == DELAY:
            return self.delay | (self.fraction << 16)
        if address == GAIN_I:
            return self.gain[0] & 0x3FFFF
        if address == GAIN_Q:
            return self.gain[1] & 0x3FFFF
        if address == NCO2_FREQ:
            return self.nco2_freq
        if address == NCO3_FREQ:
            return self.nco3_freq
        if address == CAL_CFG:
            return self.cal_rounds | (self.cal_step << 8)
        if address == TRAIN_LEN:
            return self.train_length
        if address == TAPS:
            return self.taps
        if address == RX_COUNT:
            return self.rx_count & MASK32
        if address == OBS_COUNT:
            return len(self.obs) & MASK32
        return 0

    def write(self, address, data):
        self.write_pending_step()
        if CAPTURE0 <= address < CAPTURE1 + 4 * CAL_CAPTURE:
            if self.busy():
                return ERROR
            memory = 0 if address < CAPTURE1 else 1
            index = (address - (CAPTURE0 if memory == 0 else CAPTURE1)) >> 2
            self.capture[memory][index] = data & MASK32
            return OKAY

        part = (address >> 2) & 1
        c = self.cancel_index(address)
        if c is not None:
            value = list(self.cancel[c])
            value[part] = signed(data, 24)
            self.cancel[c] = tuple(value)
        elif EQ_COEF <= address < EQ_COEF + 64:
            k = (address - EQ_COEF) >> 3
            value = list(self.eq[k])
            value[part] = signed(data, 24)
            self.eq[k] = tuple(value)
        elif address == CTRL:
            self.adapt = data & 1
            self.cal_term = (data >> 1) & 1
            self.shadow = (data >> 2) & 1
            if data & CAL_START and not self.busy():
                self.calibration = Calibration(self.rx_count, self.cal_rounds or 1, self.cal_step)
            if data & TRAIN_START and not self.busy():
                length = min(max(self.train_length, 1), TRAIN_MAX)
                self.training = Training(len(self.obs), length)
        elif address == STATUS:
            self.status &= ~(data & (UNDERRUN | CLAMP | CAL_DONE | TRAIN_DONE))
        elif address == STEP:
            self.mu_cancel = data & 0x1F
            self.mu_eq = (data >> 8) & 0x1F
        elif address == DELAY:
            delay = data & 0x7FF
            if not D_MIN <= delay <= D_MAX:
                delay = min(max(delay, D_MIN), D_MAX)
                self.status |= CLAMP
            self.delay = delay
            self.fraction = (data >> 16) & 0x3F
        elif address == GAIN_I:
            self.gain = (signed(data, 18), self.gain[1])
        elif address == GAIN_Q:
            self.gain = (self.gain[0], signed(data, 18))
        elif address == NCO2_FREQ:
            self.nco2_freq = data & MASK32
        elif address == NCO3_FREQ:
            self.nco3_freq = data & MASK32
        elif address == CAL_CFG:
            self.cal_rounds = data & 0xFF
            self.cal_step = (data >> 8) & 0x3F
        elif address == TRAIN_LEN:
            self.train_length = data & 0x3FF
        return OKAY
