"""Bit-exact reference model of Stronsay-BFT, advanced one valid sample at a time."""

import copy

NUM_BEAMS = 8
NUM_CHANNELS = 8
ID_BASE = 0x5BF70100

DBUF_START = 1024
DBUF_REFILL = 8
HISTORY = 2048

# acquisition ticks: a shared phase gains 2^MU a sample and ticks on each carry out of 15 bits
ACQUIRE_PHASE = 1 << 15
ACQUIRE_TICKS = 15
# ticks after which a tracking channel may be checked, and the check's window in samples; one
# channel is checked in each window, in turn. From bits 11 to 7 of x[n-2] and sat_12(y[n-2]),
# X and Y, the window sums 8 Y (Y + 1) - m (X - Y)^2, which estimates (8 y^2 - m (x - y)^2) / 2^14,
# with m of k, through a step register, and its last sample reads the sum of the first 254 steps.
# 8 Y (Y + 1) is 2 ((2 Y + 1)^2 - 1): 0 where |y| is below 128 counts. The sum is 20 bits and stops
# at -2^19, from where the window's other steps, at most 253 of 1,920, cannot bring it above 0.
# The check judges a channel once its tick count has reached 31, 16 ticks after acquisition ended.
CHECK_TICKS = 31
CHECK_WINDOW = 256
CHECK_WEIGHT = {1: 32, 2: 20, 3: 18, 4: 20}
CHECK_SUM_BITS = 20
CHECK_SUM_FLOOR = -(1 << (CHECK_SUM_BITS - 1))


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, width):
    top = (1 << (width - 1)) - 1
    return max(-top - 1, min(top, value))


def usat(value, width):
    return max(0, min((1 << width) - 1, value))


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def sgn(value):
    return 1 if value < 0 else 0


class Notch:
    def __init__(self):
        self.x1 = 0
        self.x2 = 0
        self.y1 = 0
        self.y2 = 0
        self.g1 = 0
        self.g2 = 0
        self.w1 = 0
        self.acquire_count = 0
        # acc holds the accumulated coefficient plus one half, so that acc >> 8 rounds it half up
        self.acc = 128
        self.a_reg = 0
        self.a_next = 0
        self.saturated = False
        self.clips = {'y+': 0, 'y-': 0, 'u+': 0, 'u-': 0}
        self.limits = {'acc+': 0, 'acc-': 0}

    def step_down_vote(self):
        """The acquisition rule at this sample: True for a step down, sgn(w[n-1]) == sgn(x[n-2])."""
        return sgn(self.w1) == sgn(self.x2)

    def check_view(self):
        """What the shared check reads before this sample's step: bits 11 to 7 of x[n-2] and of
        sat_12(y[n-2]), -16 to 15, that is each value in units of 128 counts rounded down."""
        return self.x2 >> 7, sat(self.y2, 12) >> 7

    def step(self, x, k, mu, freeze, tick, restart=False):
        a = self.a_next
        p = rnd(a * self.x1, 8)
        w = x + p + self.x2
        b = rnd(a * ((1 << k) - 1), k)
        c = ((1 << k) - 1) ** 2 * (1 << (8 - 2 * k))
        s = 256 * w - b * self.y1 - c * self.y2
        y_full = rnd(s, 8)
        y = sat(y_full, 14)
        u_full = rnd(s, 6)
        u = sat(u_full, 16)
        if y != y_full:
            self.clips['y+' if y_full > 0 else 'y-'] += 1
        if u != u_full:
            self.clips['u+' if u_full > 0 else 'u-'] += 1
        if y != y_full or u != u_full:
            self.saturated = True

        # lms step, coefficient for the next product taken first
        # acquisition on w[n-1] and x[n-2], then tracking on y[n-2] and g[n-2]; a restart from the
        # shared check starts acquisition again; limits counts steps that clamp acc
        self.a_next = self.a_reg
        if not freeze:
            if self.acquire_count < ACQUIRE_TICKS:
                down = self.step_down_vote()
            else:
                down = sgn(self.y2) == sgn(self.g1)
            if restart:
                self.acquire_count = 0
            elif tick and self.acquire_count < CHECK_TICKS:
                self.acquire_count += 1
            delta = -(1 << mu) if down else (1 << mu)
            acc_full = self.acc + delta
            self.acc = sat(acc_full, 18)
            if self.acc != acc_full:
                self.limits['acc+' if acc_full > 0 else 'acc-'] += 1
        self.a_reg = self.acc >> 8

        # gradient regressor g[n-1] = sat_12(x[n-2] - r (sat_12(y[n-2]) - g[n-3])), r = 1 - 2^-k,
        # with r e = e - rnd(e, k)
        error = sat(self.y2, 12) - self.g2
        g = sat(self.x2 - error + rnd(error, k), 12)
        self.g2 = self.g1
        self.g1 = g

        self.x2 = self.x1
        self.x1 = x
        self.y2 = self.y1
        self.y1 = y
        self.w1 = w
        return u

    def write_coef(self, value):
        value = signed(value, 10)
        self.acc = value * 256 + 128
        self.a_reg = value
        self.acquire_count = 0


class Detector:
    def __init__(self):
        self.q2 = 0
        self.p = 0
        self.e = 0
        self.t = 0
        self.h = 0
        self.a = 0
        self.n = 0
        self.fn = 0

    def step(self, s, enable, m, q, factor, holdoff, start):
        if enable:
            self.q2 = s * s
            self.p = usat(self.p - rnd(self.p, m) + self.q2, 24)
        p_new = self.p
        if enable or self.e:
            rise = enable and not self.e
            t_new = 1 if (enable and self.e and self.h == 0 and 8 * p_new > self.fn) else 0
            if rise:
                h_new = holdoff
                a_new = start << q
                n_new = start
                fn_new = factor * start
            else:
                h_new = self.h - 1 if self.h > 0 else 0
                if self.t:
                    a_new, n_new, fn_new = self.a, self.n, self.fn
                else:
                    a_new = usat(self.a - rnd(self.a, q) + p_new, 40)
                    n_new = usat(rnd(self.a, q), 24)
                    fn_new = factor * self.n
            self.t = t_new
            self.h = h_new
            self.a = a_new
            self.n = n_new
            self.fn = fn_new
            self.e = 1 if enable else 0
        return self.t, p_new

    def write_noise(self, value, q, factor):
        self.a = value << q
        self.n = value
        self.fn = factor * value


class Model:
    def __init__(self, num_beams=NUM_BEAMS):
        self.num_beams = num_beams
        self.reset()

    def reset(self):
        nb = self.num_beams
        self.ksel = 1
        self.mu = 4
        self.freeze = 0
        self.shift = 4
        self.m = 4
        self.q = 10
        self.factor = 32
        self.holdoff = 0x400
        self.beam_enable = 0
        self.coef_dummy = None
        self.delay = [0] * NUM_CHANNELS
        self.sel = [0] * nb
        self.start = [0x1000] * nb
        self.notch = [Notch() for _ in range(NUM_CHANNELS)]
        self.detector = [Detector() for _ in range(nb)]
        self.taps = [[0] * 8 for _ in range(NUM_CHANNELS)]
        self.history = [[0] * HISTORY for _ in range(NUM_CHANNELS)]
        self.refill = [0] * NUM_CHANNELS
        self.acquire_phase = 0
        self.check_phase = 0
        self.check_sum = 0
        self.check_step = 0
        self.check_ok = False
        self.restarts = [0] * NUM_CHANNELS
        self.count = 0

    def clone(self):
        return copy.deepcopy(self)

    # register file
    def decode(self, addr):
        nb = self.num_beams
        if addr & 3 or addr >= 0x1000:
            return None
        fixed = {0x000: 'ID', 0x004: 'NOTCH', 0x008: 'XPT', 0x00C: 'DET', 0x010: 'HOLDOFF',
                 0x014: 'BEAM_EN', 0x018: 'OVERFLOW', 0x01C: 'COUNT'}
        if addr in fixed:
            return fixed[addr], 0
        for base, name, size in ((0x040, 'COEF', NUM_CHANNELS), (0x060, 'DELAY', NUM_CHANNELS),
                                 (0x080, 'SEL', nb), (0x0C0, 'START', nb), (0x100, 'NOISE', nb)):
            index = (addr - base) >> 2
            if 0 <= index < size:
                return name, index
        return None

    def write(self, addr, data):
        """Returns True for pslverr. OVERFLOW is kept by the testbench."""
        reg = self.decode(addr)
        if reg is None:
            return True
        name, index = reg
        data &= 0xFFFFFFFF
        if name == 'NOTCH':
            self.ksel = data & 3
            self.mu = (data >> 4) & 7
            self.freeze = (data >> 8) & 0xFF
        elif name == 'XPT':
            self.shift = min(10, max(2, data & 0xF))
        elif name == 'DET':
            self.m = data & 7
            self.q = (data >> 8) & 0xF
            self.factor = (data >> 16) & 0x3F
        elif name == 'HOLDOFF':
            self.holdoff = data & 0xFFFF
        elif name == 'BEAM_EN':
            self.beam_enable = data & ((1 << self.num_beams) - 1)
        elif name == 'COEF':
            self.notch[index].write_coef(data & 0x3FF)
        elif name == 'DELAY':
            self.delay[index] = min(1024, data & 0x7FF)
            self.refill[index] = DBUF_REFILL
        elif name == 'SEL':
            self.sel[index] = data & 0xFFFFFF
        elif name == 'START':
            self.start[index] = data & 0xFFFFFF
        elif name == 'NOISE':
            self.detector[index].write_noise(data & 0xFFFFFF, self.q, self.factor)
        return False

    def read(self, addr):
        """Returns (data, pslverr); OVERFLOW reads return None for the testbench to fill."""
        reg = self.decode(addr)
        if reg is None:
            return None, True
        name, index = reg
        value = {
            'ID': lambda: ID_BASE | self.num_beams,
            'NOTCH': lambda: self.ksel | self.mu << 4 | self.freeze << 8,
            'XPT': lambda: self.shift,
            'DET': lambda: self.m | self.q << 8 | self.factor << 16,
            'HOLDOFF': lambda: self.holdoff,
            'BEAM_EN': lambda: self.beam_enable,
            'OVERFLOW': lambda: None,
            'COUNT': lambda: self.count & 0xFFFFFFFF,
            'COEF': lambda: self.notch[index].a_reg & 0x3FF,
            'DELAY': lambda: self.delay[index],
            'SEL': lambda: self.sel[index],
            'START': lambda: self.start[index],
            'NOISE': lambda: self.detector[index].n,
        }[name]()
        return value, False

    # data path
    def sample(self, channels):
        """channels: eight signed 12-bit inputs. Returns (n, dly, dont_care, record, u)."""
        n = self.count
        k = self.ksel + 1
        phase = self.acquire_phase + (1 << self.mu)
        tick = phase >= ACQUIRE_PHASE
        self.acquire_phase = phase % ACQUIRE_PHASE
        # shared check: one tracking channel a window, restarted when the power of its output
        # outweighs that of its input less its output by the ratio of k, which it does when the
        # null lies on a carrier well below another
        checked = self.check_phase // CHECK_WINDOW
        index = self.check_phase % CHECK_WINDOW
        notch = self.notch[checked]
        x_q, y_q = notch.check_view()
        step = 8 * y_q * (y_q + 1) - CHECK_WEIGHT[k] * (x_q - y_q) ** 2
        total = 0 if index == 0 else max(CHECK_SUM_FLOOR, self.check_sum + self.check_step)
        settled = notch.acquire_count == CHECK_TICKS and not (self.freeze >> checked) & 1
        restart = [False] * NUM_CHANNELS
        # the decision at the last sample reads the sum of the window's first 254 steps
        if index == CHECK_WINDOW - 1 and self.check_ok and settled and self.check_sum > 0:
            restart[checked] = True
            self.restarts[checked] += 1
        if index == 0:
            self.check_ok = settled
        self.check_sum = total
        self.check_step = step
        self.check_phase = (self.check_phase + 1) % (NUM_CHANNELS * CHECK_WINDOW)

        u = [self.notch[c].step(channels[c], k, self.mu, (self.freeze >> c) & 1, tick, restart[c])
             for c in range(NUM_CHANNELS)]

        # delay buffer
        slot = n % HISTORY
        dont_care = 0
        for c in range(NUM_CHANNELS):
            self.history[c][slot] = u[c]
            if self.refill[c]:
                dont_care |= 1 << c
                self.refill[c] -= 1
        dly = None
        if n >= DBUF_START:
            dly = [self.history[c][(n - self.delay[c]) % HISTORY] for c in range(NUM_CHANNELS)]

        # crosspoint
        for c in range(NUM_CHANNELS):
            v = sat(rnd(u[c], self.shift), 6)
            self.taps[c] = [v] + self.taps[c][:7]
        sums = []
        for b in range(self.num_beams):
            total = 0
            for c in range(NUM_CHANNELS):
                total += self.taps[c][(self.sel[b] >> (3 * c)) & 7]
            sums.append(total)

        # detectors and record
        rise = False
        mask = 0
        peak = 0
        for b in range(self.num_beams):
            det = self.detector[b]
            t_old = det.t
            t, p = det.step(sums[b], (self.beam_enable >> b) & 1, self.m, self.q, self.factor,
                            self.holdoff, self.start[b])
            if t:
                mask |= 1 << b
                peak = max(peak, p)
                if not t_old:
                    rise = True
        record = None
        if rise:
            record = (mask << 52) | ((n & 0xFFFFFFFF) << 20) | usat(rnd(peak, 4), 20)

        self.count = n + 1
        return n, dly, dont_care, record, u, sums


def pack_samples(channels):
    word = 0
    for c, value in enumerate(channels):
        word |= (value & 0xFFF) << (12 * c)
    return word


def pack_dly(values):
    word = 0
    for c, value in enumerate(values):
        word |= (value & 0xFFFF) << (16 * c)
    return word
