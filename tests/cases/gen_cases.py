#!/usr/bin/env python3
"""Writes the testbench vectors NAME.cmd.hex, NAME.dly.hex and NAME.trg.hex into tests/cases."""

import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, '..', '..', 'model'))

import sbft_model as sm  # noqa: E402

FS_MHZ = 120.0
ASYNC_EARLY = 12
ASYNC_LATE = 28

OP_SAMPLE, OP_GAP, OP_WRITE, OP_READ, OP_AWRITE, OP_AREAD, OP_WAIT = 0, 1, 2, 3, 4, 5, 6
OP_READY, OP_RESET, OP_MEASURE, OP_REPEAT, OP_HEADER = 7, 8, 9, 10, 0xFE

RD_ERR, RD_OVF, RD_ANYERR, RD_NODATA, RD_EITHER = 1, 2, 4, 8, 16

RST_CLK, RST_APB, RST_TRAFFIC, RST_PROBE, RST_HOLD, RST_ARMED = 1, 2, 4, 8, 16, 32

ADDR = {'ID': 0x000, 'NOTCH': 0x004, 'XPT': 0x008, 'DET': 0x00C, 'HOLDOFF': 0x010,
        'BEAM_EN': 0x014, 'OVERFLOW': 0x018, 'COUNT': 0x01C}


def coef_addr(c):
    return 0x040 + 4 * c


def delay_addr(c):
    return 0x060 + 4 * c


def sel_addr(b):
    return 0x080 + 4 * b


def start_addr(b):
    return 0x0C0 + 4 * b


def noise_addr(b):
    return 0x100 + 4 * b


def word(op, a=0, b=0, c=0):
    return (op << 160) | ((a & 0xFFFFFFFF) << 128) | ((b & 0xFFFFFFFF) << 96) | (c & ((1 << 96) - 1))


def coef_of(freq_mhz):
    return int(round(-2.0 * math.cos(2 * math.pi * freq_mhz / FS_MHZ) * 256))


def freq_of(coef):
    return math.acos(-coef / 512.0) * FS_MHZ / (2 * math.pi)


class Source:
    """Eight channels of IF: band-limited noise, carriers and pulses, 12-bit signed."""

    def __init__(self, rng, noise_rms=3.0):
        self.rng = rng
        self.noise_rms = noise_rms
        self.carriers = [[] for _ in range(8)]
        self.time = 0
        self.pending = [dict() for _ in range(8)]
        self.taps = self.bandpass(31, 5.0, 55.0)
        gain = math.sqrt(sum(t * t for t in self.taps))
        self.taps = [t / gain for t in self.taps]
        self.white = [[0.0] * len(self.taps) for _ in range(8)]

    @staticmethod
    def bandpass(length, low, high):
        mid = (length - 1) / 2
        taps = []
        for i in range(length):
            t = i - mid
            window = 0.54 - 0.46 * math.cos(2 * math.pi * i / (length - 1))
            hi = 2 * high / FS_MHZ * (1.0 if t == 0 else math.sin(2 * math.pi * high / FS_MHZ * t) / (2 * math.pi * high / FS_MHZ * t))
            lo = 2 * low / FS_MHZ * (1.0 if t == 0 else math.sin(2 * math.pi * low / FS_MHZ * t) / (2 * math.pi * low / FS_MHZ * t))
            taps.append((hi - lo) * window)
        return taps

    def add_carrier(self, channel, freq_mhz, amplitude):
        self.carriers[channel].append((2 * math.pi * freq_mhz / FS_MHZ, amplitude, self.rng.uniform(0, 2 * math.pi)))

    def clear_carriers(self):
        self.carriers = [[] for _ in range(8)]

    def pulse(self, offsets, amplitude, delay=2):
        shape = [0.35, 1.0, -0.85, -0.45, 0.25]
        for c in range(8):
            for i, value in enumerate(shape):
                key = self.time + delay + offsets[c] + i
                self.pending[c][key] = self.pending[c].get(key, 0.0) + amplitude * value

    def next(self):
        out = []
        for c in range(8):
            self.white[c] = [self.rng.gauss(0.0, 1.0)] + self.white[c][:-1]
            value = self.noise_rms * sum(t * w for t, w in zip(self.taps, self.white[c]))
            for omega, amplitude, phase in self.carriers[c]:
                value += amplitude * math.sin(omega * self.time + phase)
            value += self.pending[c].pop(self.time, 0.0)
            out.append(max(-2048, min(2047, int(round(value)))))
        self.time += 1
        return out


class Case:
    def __init__(self, name, num_beams, offsets=None):
        self.name = name
        self.model = sm.Model(num_beams)
        self.num_beams = num_beams
        self.cmds = []
        self.dly = []
        self.trg = []
        self.inputs = []
        self.pending = {}
        self.async_count = 0
        self.offsets = offsets or {}
        self.read_values = {}
        self.read_cmds = {}
        self.saturated = False
        self.notch_u = []
        self.sums = []
        self.suppressed = None

    # stimulus
    def emit(self, op, a=0, b=0, c=0):
        self.cmds.append([op, a, b, c])

    def sample(self, channels, emit=True):
        self.apply_pending_model()
        n = self.model.count
        for entry in self.pending.pop(n, []):
            self.cmds.append(entry)
        if self.suppressed is not None:
            held = [(det.e, det.h, det.fn) for det in self.model.detector]
        n, dly, dont_care, record, u, sums = self.model.sample(channels)
        if self.suppressed is not None:
            # crossings that only the hold-off keeps from triggering
            for b, (enabled, hold, threshold) in enumerate(held):
                det = self.model.detector[b]
                if enabled and det.e and hold > 0 and 8 * det.p > threshold:
                    self.suppressed.append((n, b))
        self.inputs.append(channels)
        self.notch_u.append(u)
        self.sums.append(sums)
        if emit:
            self.emit(OP_SAMPLE, c=sm.pack_samples(channels))
        if dly is not None:
            self.dly.append((dont_care, sm.pack_dly(dly), 1))
        if record is not None:
            self.trg.append(record)
        return u

    # one command for a long stretch of identical samples, its delayed outputs kept as runs
    def repeat(self, channels, count):
        first_n = self.model.count
        if any(first_n <= n < first_n + count for n in self.pending):
            raise SystemExit('%s: access in traffic inside a repeated stretch' % self.name)
        first = len(self.dly)
        for _ in range(count):
            self.sample(channels, emit=False)
        self.emit(OP_REPEAT, count, c=sm.pack_samples(channels))
        runs = []
        for mask, data, length in self.dly[first:]:
            if runs and runs[-1][:2] == (mask, data):
                runs[-1] = (mask, data, runs[-1][2] + length)
            else:
                runs.append((mask, data, length))
        self.dly[first:] = runs
        return len(runs)

    def run(self, source, count):
        for _ in range(count):
            self.sample(source.next())

    def gap(self, cycles):
        self.emit(OP_GAP, cycles)

    def write(self, addr, data):
        error = self.model.write(addr, data)
        self.emit(OP_WRITE, addr, data, int(error))

    def read(self, addr, flags=0):
        value, error = self.model.read(addr)
        if addr == ADDR['OVERFLOW'] and not error:
            flags |= RD_OVF
            value = 0
        if error:
            flags |= RD_ERR | RD_NODATA
            value = 0
        self.emit(OP_READ, addr, value, value | flags << 32)
        return value

    def config(self, writes):
        self.gap(16)
        for addr, data in writes:
            self.write(addr, data)

    def wait_apb(self):
        self.emit(OP_WAIT)

    def ready(self, mode, percent=50):
        self.emit(OP_READY, mode, percent)

    # the bench sums only outputs that leave after the command, so it goes ahead of the window
    def measure(self, label, first, last, min_db):
        if first < self.model.count:
            raise SystemExit('%s: measure command after the start of its window' % self.name)
        self.emit(OP_MEASURE, label, first, last | int(min_db * 100) << 32)

    # accesses in traffic, landing between samples within a window around the issue point
    def async_access(self, write, addr, data=0):
        ident = self.async_count
        self.async_count += 1
        shift = self.offsets.get(ident, 0)
        issue = self.model.count
        land = issue + shift
        self.pending_model = getattr(self, 'pending_model', {})
        self.pending_model.setdefault(land, []).append((ident, write, addr, data))
        cmd = [OP_AWRITE if write else OP_AREAD, addr, data, 0]
        if not write:
            self.read_cmds[ident] = cmd
        self.pending.setdefault(issue, []).append(cmd)
        return ident

    def apply_pending_model(self):
        n = self.model.count
        for ident, write, addr, data in getattr(self, 'pending_model', {}).pop(n, []):
            if write:
                self.model.write(addr, data)
            else:
                value, _ = self.model.read(addr)
                self.read_values[ident] = value

    def reset(self, flags, length_ns=80, phase=0, armed_addr=0, armed_data=0):
        if flags & RST_CLK:
            self.model.reset()
        self.emit(OP_RESET, flags | phase << 8 | length_ns << 16, armed_data,
                  armed_addr | len(self.dly) << 32 | len(self.trg) << 64)

    def finish(self):
        lines = ['// generated by tests/cases/gen_cases.py, do not edit']
        header = word(OP_HEADER, len(self.dly), len(self.trg), self.num_beams | len(self.cmds) << 8)
        lines.append('%042x' % header)
        for op, a, b, c in self.cmds:
            lines.append('%x' % word(op, a, b, c))
        lines.append('%x' % word(0xFF))
        with open(os.path.join(HERE, self.name + '.cmd.hex'), 'w') as handle:
            handle.write('\n'.join(lines) + '\n')
        with open(os.path.join(HERE, self.name + '.dly.hex'), 'w') as handle:
            handle.write('// generated by tests/cases/gen_cases.py, do not edit\n')
            handle.write(''.join('%x\n' % ((length - 1) << 136 | mask << 128 | data)
                                 for mask, data, length in self.dly) or '0\n')
        with open(os.path.join(HERE, self.name + '.trg.hex'), 'w') as handle:
            handle.write('// generated by tests/cases/gen_cases.py, do not edit\n')
            handle.write(''.join('%x\n' % record for record in self.trg) or '0\n')
        print('%-14s samples %6d  dly %6d  records %4d  commands %6d' %
              (self.name, self.model.count, sum(entry[2] for entry in self.dly), len(self.trg), len(self.cmds)))


def build_with_windows(builder, name, num_beams):
    """Builds a case whose accesses in traffic land at any sample of their window, and checks
    that every landing gives the same outputs; read expectations become the range seen, for
    reads in traffic and for later reads of a value that the landing moves."""
    base = builder(Case(name, num_beams))
    for ident, cmd in base.read_cmds.items():
        cmd[2] = cmd[3] = base.read_values.get(ident, 0)
    ranges = {ident: [value, value] for ident, value in base.read_values.items()}
    reads = [cmd for cmd in base.cmds if cmd[0] == OP_READ]
    read_ranges = [[cmd[2], cmd[2]] for cmd in reads]
    for ident in range(base.async_count):
        for shift in range(-ASYNC_EARLY, ASYNC_LATE + 1):
            if shift == 0:
                continue
            other = builder(Case(name, num_beams, {ident: shift}))
            if other.dly != base.dly or other.trg != base.trg:
                raise SystemExit('%s: access %d landing at %+d changes the outputs' % (name, ident, shift))
            for key, value in other.read_values.items():
                ranges[key][0] = min(ranges[key][0], value)
                ranges[key][1] = max(ranges[key][1], value)
            # the model drops an access that would land before its issue sample
            if shift < 0:
                continue
            other_reads = [cmd for cmd in other.cmds if cmd[0] == OP_READ]
            for limits, cmd in zip(read_ranges, other_reads):
                limits[0] = min(limits[0], cmd[2])
                limits[1] = max(limits[1], cmd[2])
    for (low, high), cmd in zip(read_ranges, reads):
        if low != high:
            cmd[2] = low
            cmd[3] = high | (cmd[3] >> 32) << 32
    for ident, cmd in base.read_cmds.items():
        low, high = ranges.get(ident, [0, 0])
        if cmd[1] == ADDR['COUNT']:
            # the count moves where a record reaches the FIFO head, eleven edges behind the input register
            low = max(0, low - 11)
        cmd[2] = low
        cmd[3] = high
    return base, ranges


def beam_taps(offsets):
    word_value = 0
    for c, offset in enumerate(offsets):
        word_value |= (7 - offset) << (3 * c)
    return word_value


def beam_offsets(rng, count):
    table = []
    for _ in range(count):
        table.append([rng.randrange(8) for _ in range(8)])
    return table


def detector_setup(case, num_beams, rng, m=2, q=8, factor=32, holdoff=64, start=300):
    table = beam_offsets(rng, num_beams)
    writes = [(ADDR['XPT'], 2), (ADDR['DET'], m | q << 8 | factor << 16), (ADDR['HOLDOFF'], holdoff)]
    for b in range(num_beams):
        writes.append((sel_addr(b), beam_taps(table[b])))
        writes.append((start_addr(b), start))
    case.config(writes)
    return table


# cases
def case_workload(case):
    rng = random.Random(101)
    nb = case.num_beams
    source = Source(rng)
    for c in range(8):
        source.add_carrier(c, rng.uniform(8, 50), rng.uniform(40, 120))
    table = detector_setup(case, nb, rng)
    case.config([(ADDR['NOTCH'], 1 | 6 << 4), (ADDR['BEAM_EN'], (1 << nb) - 1)])
    for i in range(1024 + 4096):
        if i > 200 and i % 97 == 0:
            source.pulse(table[rng.randrange(nb)], rng.uniform(18, 40))
        case.sample(source.next())
    return case


def case_gaps(case):
    rng = random.Random(202)
    nb = case.num_beams
    source = Source(rng)
    for c in range(8):
        source.add_carrier(c, rng.uniform(6, 54), rng.uniform(30, 300))
    table = detector_setup(case, nb, rng, holdoff=40)
    case.config([(ADDR['NOTCH'], 2 | 5 << 4), (ADDR['BEAM_EN'], (1 << (nb - 2)) - 1)])
    case.ready(2, 60)

    def traffic(count):
        for _ in range(count):
            if rng.random() < 0.2:
                case.gap(rng.choice([1, 1, 2, 3, 7, 20]))
            if rng.random() < 0.015:
                source.pulse(table[rng.randrange(nb)], rng.uniform(18, 40))
            case.sample(source.next())

    traffic(1300)

    # write to k with the coefficient frozen
    case.config([(coef_addr(c), rng.randrange(-500, 500) & 0x3FF) for c in range(8)])
    case.config([(ADDR['NOTCH'], 0 | 3 << 4 | 0xFF << 8)])
    traffic(200)
    for ksel in (3, 1, 2, 0, 3):
        case.config([(ADDR['NOTCH'], ksel | 3 << 4 | 0xFF << 8)])
        for c in range(8):
            case.read(coef_addr(c))
        traffic(150)

    # beam enabled in mid-traffic, and after a start write while disabled
    case.config([(start_addr(nb - 2), 200), (ADDR['BEAM_EN'], (1 << (nb - 1)) - 1)])
    traffic(300)
    case.config([(start_addr(nb - 1), 150)])
    traffic(100)
    case.config([(ADDR['BEAM_EN'], (1 << nb) - 1), (ADDR['HOLDOFF'], 8)])
    traffic(300)
    case.config([(ADDR['BEAM_EN'], 0x5 & ((1 << nb) - 1))])
    traffic(150)
    case.config([(ADDR['BEAM_EN'], (1 << nb) - 1)])
    for b in range(nb):
        case.read(noise_addr(b))
    traffic(300)

    # crosspoint and detector settings
    case.config([(ADDR['XPT'], 3), (sel_addr(0), 0), (ADDR['DET'], 0 | 5 << 8 | 20 << 16)])
    traffic(200)
    case.config([(ADDR['XPT'], 0), (ADDR['NOTCH'], 2 | 7 << 4)])
    traffic(200)
    case.config([(ADDR['XPT'], 15), (ADDR['DET'], 7 | 2 << 8 | 63 << 16)])
    traffic(200)
    case.gap(16)
    case.read(ADDR['COUNT'])
    case.read(ADDR['XPT'])
    # the bench's arrays and its count of runs leave room for the close-level pair here
    return case_notch_close(case)


def delay_steps(case):
    """Every channel's delay stepped through 0 to 12 and 1,012 to 1,024 in mid-traffic, with reads
    of each DELAY, then out-of-range writes that clamp."""
    rng = random.Random(303)
    source = Source(rng, noise_rms=40.0)
    values = list(range(0, 13)) + list(range(1012, 1025))
    case.config([(ADDR['NOTCH'], 0 | 2 << 4)])
    for c in range(8):
        case.write(delay_addr(c), values[(3 * c) % len(values)])
    case.run(source, 1100)
    for step in range(len(values)):
        writes = [(delay_addr(c), values[(step + 3 * c + 1) % len(values)]) for c in range(8)]
        case.config(writes)
        for c in range(8):
            case.read(delay_addr(c))
        for _ in range(40):
            if rng.random() < 0.1:
                case.gap(rng.randrange(1, 4))
            case.sample(source.next())
    case.config([(delay_addr(0), 2047), (delay_addr(1), 1025)])
    case.read(delay_addr(0))
    case.read(delay_addr(1))
    case.run(source, 40)
    return case


def case_fifo(case):
    rng = random.Random(404)
    nb = case.num_beams
    source = Source(rng)
    table = detector_setup(case, nb, rng, holdoff=0, m=0, factor=16, start=400)
    case.config([(ADDR['NOTCH'], 3 | 2 << 4 | 0x0F << 8), (ADDR['BEAM_EN'], (1 << nb) - 1)])
    case.ready(1)

    def traffic(count, rate):
        for _ in range(count):
            if rng.random() < rate:
                source.pulse(table[rng.randrange(nb)], rng.uniform(20, 40), delay=0)
            case.sample(source.next())

    traffic(400, 0.05)
    case.ready(0)
    traffic(300, 0.08)
    case.gap(16)
    case.read(ADDR['OVERFLOW'])
    case.ready(2, 50)
    traffic(600, 0.1)
    case.ready(2, 10)
    traffic(400, 0.12)

    # overflow clear against increments, ready held low
    case.ready(0)
    traffic(100, 0.3)
    case.async_access(True, ADDR['OVERFLOW'], 0)
    traffic(60, 0.3)
    case.wait_apb()
    case.gap(16)
    case.read(ADDR['OVERFLOW'])
    case.ready(1)
    traffic(200, 0.1)
    case.config([(ADDR['OVERFLOW'], 0x1234)])
    case.read(ADDR['OVERFLOW'])
    case.ready(2, 30)
    traffic(300, 0.1)
    case.gap(40)
    case.read(ADDR['OVERFLOW'])
    case.read(ADDR['COUNT'])
    case.ready(1)
    case.gap(40)
    # the bench's arrays and its count of runs leave room for the locked-pair case here
    return case_notch_strongest(case)


# a pair whose mix f1 + 3 f2 lies at fs, with the phases of two channels on which the check of
# release 2.2's successor restarted the null from the stronger carrier
STRONGEST_F1 = 0.169415
STRONGEST_F2 = (1.0 - STRONGEST_F1) / 3.0
STRONGEST_PHASES = [(0.854495, 0.694952), (6.206452, 3.135701)]


def case_notch_strongest(case):
    """1200 counts at 0.169415 fs and 600 counts at (1 - 0.169415) / 3 fs with noise of 8 counts,
    k = 4, COEF written 0: the null reaches the stronger carrier and the check must leave it there.
    MU is 7 rather than 5, so that the tick counts reach 31 within the bench's 16,384 delayed
    outputs of a run; make notch-strongest runs the pair at MU 5 over 150,000 samples on the model.
    COEF is read every 1,024 samples from the first window in which every count is 31, each read
    must lie within 14 LSB of -248.3, and the bench measures the rejection of the pair over 3,072
    samples, limit 5 dB (the stronger carrier's power alone leaves 7.0 dB)."""
    rng = random.Random(505)
    target = -2.0 * math.cos(2 * math.pi * STRONGEST_F1) * 256
    case.config([(ADDR['BEAM_EN'], 0), (ADDR['NOTCH'], 3 | 7 << 4)] +
                [(delay_addr(c), 0) for c in range(8)] + [(coef_addr(c), 0) for c in range(8)])
    first = case.model.count

    def traffic(count):
        for _ in range(count):
            n = case.model.count - first
            channels = []
            for c in range(8):
                p1, p2 = STRONGEST_PHASES[c % 2]
                value = (1200.0 * math.sin(2 * math.pi * STRONGEST_F1 * n + p1)
                         + 600.0 * math.sin(2 * math.pi * STRONGEST_F2 * n + p2) + rng.gauss(0.0, 8.0))
                channels.append(max(-2048, min(2047, int(round(value)))))
            if rng.random() < 0.05:
                case.gap(rng.randrange(1, 4))
            case.sample(channels)

    # the counts reach 31 after 31 ticks of 256 samples at MU 7, 7,936 samples
    traffic(8192)
    if any(notch.acquire_count != sm.CHECK_TICKS for notch in case.model.notch):
        raise SystemExit('fifo strongest: a tick count is not 31 at sample 8,192 of the case')
    case.strongest_reads = []
    for block in range(6):
        case.gap(16)
        for c in range(8):
            case.read(coef_addr(c))
        case.strongest_reads.append([notch.a_reg for notch in case.model.notch])
        if block == 2:
            measure_first = case.model.count
            case.measure(4, measure_first, measure_first + 3072, 5)
        traffic(1024)
    case.strongest_rejection = rejection(case, measure_first, measure_first + 3072)
    case.strongest_restarts = list(case.model.restarts)

    # noise of 8 counts rms alone, below the check's 128 counts: X and Y are 0 or -1, so each step
    # is 0 or -20, and no judged window of the 600 samples (at least one) may restart a channel;
    # a |Y| of 1 in place of 0 would add 16 a step and restart it
    if any(notch.acquire_count != sm.CHECK_TICKS for notch in case.model.notch):
        raise SystemExit('fifo strongest: a tick count is not 31 before the quiet stretch')
    for _ in range(600):
        case.sample([max(-2048, min(2047, int(round(rng.gauss(0.0, 8.0))))) for _ in range(8)])
    if case.model.restarts != case.strongest_restarts:
        raise SystemExit('fifo strongest: the quiet stretch restarted a channel')
    outside = [(b, c, a) for b, reads in enumerate(case.strongest_reads) for c, a in enumerate(reads)
               if abs(a - target) > 14]
    if outside:
        raise SystemExit('fifo strongest: COEF reads more than 14 LSB from %.1f: %s' % (target, outside))
    if min(case.strongest_rejection) < 5.0:
        raise SystemExit('fifo strongest: rejection %s dB, below 5 dB' % case.strongest_rejection)
    return case


def report_strongest(case):
    print('fifo           strongest k=4 MU 7 COEF reads %s, rejection %s dB, restarts %s' %
          (' '.join('%d..%d' % (min(r[c] for r in case.strongest_reads), max(r[c] for r in case.strongest_reads))
                    for c in range(8)),
           ' '.join('%.1f' % v for v in case.strongest_rejection),
           ' '.join(str(v) for v in case.strongest_restarts)))


def case_apb(case):
    rng = random.Random(505)
    nb = case.num_beams
    source = Source(rng)
    # channels 3 and 6 stay near 30 MHz, where a small coefficient lets a silent input decay to zero
    freqs = [rng.uniform(6, 54) for _ in range(8)]
    freqs[3] = 31.0
    freqs[6] = 28.5
    for c in range(8):
        source.add_carrier(c, freqs[c], 200)

    # reset values and the map
    for addr in list(ADDR.values()) + [coef_addr(c) for c in range(8)] + [delay_addr(c) for c in range(8)]:
        case.read(addr)
    for b in range(nb):
        for addr in (sel_addr(b), start_addr(b), noise_addr(b)):
            case.read(addr)
    unmapped = [0x002, 0x001, 0x003, 0x020, 0x03C, 0x0A0 + 4 * 0, sel_addr(nb), start_addr(nb), noise_addr(nb),
                0x0FC, 0x100 + 4 * 15, 0x140, 0x400, 0xFFC, 0x7F0, 0x045, 0x062]
    for addr in unmapped:
        if case.model.decode(addr) is None:
            case.write(addr, 0xFFFFFFFF)
            case.read(addr)
    for b in range(nb, 16):
        case.read(sel_addr(b))
        case.read(noise_addr(b))
    for addr in (ADDR['ID'], ADDR['COUNT']):
        case.write(addr, 0xA5A5A5A5)
        case.read(addr)
    for addr, data in ((ADDR['NOTCH'], 0xFFFFFFFF), (ADDR['XPT'], 1), (ADDR['XPT'], 11), (ADDR['XPT'], 7),
                       (ADDR['DET'], 0xFFFFFFFF), (ADDR['HOLDOFF'], 0xFFFF0123), (ADDR['BEAM_EN'], 0xFFFFFFFF),
                       (ADDR['NOTCH'], 0x00005513), (ADDR['DET'], 0x00110305), (ADDR['BEAM_EN'], 0)):
        case.write(addr, data)
        case.read(addr)
    for c in range(8):
        case.write(coef_addr(c), rng.randrange(1024) | 0xFFFFFC00)
        case.read(coef_addr(c))
        case.write(delay_addr(c), rng.randrange(2048) | 0xFFFFF800)
        case.read(delay_addr(c))
    for b in range(nb):
        case.write(sel_addr(b), rng.randrange(1 << 32))
        case.read(sel_addr(b))
        case.write(start_addr(b), rng.randrange(1 << 32))
        case.read(start_addr(b))
    for c in range(8):
        case.write(delay_addr(c), 0)
    table = detector_setup(case, nb, rng, q=12, start=900)
    case.config([(ADDR['NOTCH'], 0 | 0 << 4), (ADDR['BEAM_EN'], (1 << nb) - 1), (ADDR['HOLDOFF'], 16)])
    for c in range(8):
        case.write(coef_addr(c), coef_of(freqs[c]) & 0x3FF)

    case.run(source, 1100)

    # coefficient write against the lms step, on a silent input so the landing sample is invisible
    zero = [0] * 8
    for _ in range(40):
        case.sample(zero)
    source.clear_carriers()
    for write, addr, data in ((True, coef_addr(3), 0x155), (True, coef_addr(6), (-300) & 0x3FF),
                              (False, coef_addr(3), 0), (False, coef_addr(6), 0)):
        case.async_access(write, addr, data)
        for _ in range(45):
            case.sample(zero)
    case.wait_apb()
    case.config([(coef_addr(3), 0x155), (coef_addr(6), (-300) & 0x3FF)])
    case.run(source, 200)

    # noise write against the tracker update
    case.async_access(True, noise_addr(1), 40000)
    case.run(source, 45)
    case.async_access(False, noise_addr(1))
    case.run(source, 45)
    case.async_access(False, ADDR['COUNT'])
    case.run(source, 45)
    case.wait_apb()
    case.gap(16)
    case.read(noise_addr(1))
    case.read(ADDR['COUNT'])
    case.run(source, 100)
    return case


def case_notch_carrier(case):
    rng = random.Random(606)
    source = Source(rng, noise_rms=0.0)
    freqs = [5.2, 12.0, 19.5, 27.0, 33.0, 41.0, 48.5, 54.8]
    coefs = [coef_of(f) for f in freqs]
    case.config([(ADDR['NOTCH'], 0xFF << 8)] + [(coef_addr(c), coefs[c] & 0x3FF) for c in range(8)])
    for ksel in range(4):
        case.config([(ADDR['NOTCH'], ksel | 0xFF << 8)])
        source.clear_carriers()
        for c in range(8):
            # full scale carrier exactly at the null
            source.carriers[c].append((2 * math.pi * freq_of(coefs[c]) / FS_MHZ, 2047.0, rng.uniform(0, 6.28)))
        first = case.model.count
        count = 1100 if ksel == 0 else 400
        case.measure(ksel + 1, max(first + 100, 1024), first + count, 40)
        case.run(source, count)
    if any(n.saturated for n in case.model.notch):
        raise SystemExit('notch_carrier: notch state saturated in the model')

    # a full-scale tone at 60 MHz through the null at DC with k = 1, then a jump to the null at 53 MHz
    # with k = 4 under a full-scale step, where the state rings up past the range of y and u
    before = [dict(n.clips) for n in case.model.notch]
    for polarity in (1, -1):
        signs = [polarity * (1 - 2 * (c % 2)) for c in range(8)]
        case.config([(ADDR['NOTCH'], 0 | 0xFF << 8)] + [(coef_addr(c), -512 & 0x3FF) for c in range(8)])
        for i in range(40):
            level = -2047 if i % 2 else 2047
            case.sample([sign * level for sign in signs])
        case.config([(ADDR['NOTCH'], 3 | 0xFF << 8)] + [(coef_addr(c), 480) for c in range(8)])
        for i in range(12):
            case.sample([-sign * 2047 for sign in signs])
    for c, notch in enumerate(case.model.notch):
        missing = [key for key in sorted(notch.clips) if notch.clips[key] == before[c][key]]
        if missing:
            raise SystemExit('notch_carrier: channel %d never reaches saturation %s' % (c, ' '.join(missing)))

    # recovery on the carriers
    case.config([(ADDR['NOTCH'], 3 | 0xFF << 8)] + [(coef_addr(c), coefs[c] & 0x3FF) for c in range(8)])
    case.run(source, 200)
    case.clips = [{key: notch.clips[key] - before[c][key] for key in sorted(notch.clips)}
                  for c, notch in enumerate(case.model.notch)]

    # tones at and just below 60 MHz, whose null lies beyond a = 511, drive the lms into the top of acc
    limits = [dict(n.limits) for n in case.model.notch]
    source.clear_carriers()
    tones = [60.0, 59.3, 59.9, 59.5, 60.0, 59.7, 59.4, 59.8]
    for c in range(8):
        source.carriers[c].append((2 * math.pi * tones[c] / FS_MHZ, 1500.0, math.pi / 2))
    case.config([(ADDR['NOTCH'], 1 | 6 << 4)]
                + [(coef_addr(c), (511, 470, 490, 511, 460, 500, 511, 480)[c]) for c in range(8)])
    case.run(source, 300)
    case.gap(16)
    for c in range(8):
        case.read(coef_addr(c))
    case.config([(ADDR['NOTCH'], 3 | 2 << 4)])
    case.run(source, 200)
    case.gap(16)
    for c, notch in enumerate(case.model.notch):
        case.read(coef_addr(c))
        missing = [key for key in ('acc+',) if notch.limits[key] == limits[c][key]]
        if missing:
            raise SystemExit('notch_carrier: channel %d never reaches %s' % (c, ' '.join(missing)))
    # tones just above DC, whose null lies below a = -512, drive the lms into the bottom of acc
    bottom = [dict(n.limits) for n in case.model.notch]
    source.clear_carriers()
    tones = [0.3, 0.2, 0.4, 0.25, 0.5, 0.3, 0.35, 0.45]
    for c in range(8):
        source.carriers[c].append((2 * math.pi * tones[c] / FS_MHZ, 1500.0, math.pi / 2))
    case.config([(ADDR['NOTCH'], 1 | 6 << 4)]
                + [(coef_addr(c), (-512, -500, -505, -512, -502, -508, -512, -506)[c] & 0x3FF) for c in range(8)])
    case.run(source, 300)
    case.gap(16)
    for c, notch in enumerate(case.model.notch):
        case.read(coef_addr(c))
        if notch.limits['acc-'] == bottom[c]['acc-']:
            raise SystemExit('notch_carrier: channel %d never reaches acc-' % c)
    case.limits = [{key: notch.limits[key] - limits[c][key] for key in ('acc+', 'acc-')}
                   for c, notch in enumerate(case.model.notch)]
    return case_notch_near(case)


def case_notch_lms(case):
    rng = random.Random(707)
    source = Source(rng, noise_rms=3.0)
    freqs = [5.5, 6.5, 29.0, 31.0, 30.0, 53.5, 54.5, 52.0]
    for c in range(8):
        source.add_carrier(c, freqs[c], 600.0)
    case.rejection = []
    for ksel in range(4):
        case.config([(ADDR['NOTCH'], ksel | 7 << 4)] + [(coef_addr(c), 0) for c in range(8)])
        case.run(source, 1300)
        case.config([(ADDR['NOTCH'], ksel | 3 << 4)])
        first = case.model.count
        case.measure(ksel + 1, first + 50, first + 300, 15)
        case.run(source, 300)
        case.rejection.append(rejection(case, first + 50, case.model.count))
        for c in range(8):
            case.read(coef_addr(c))
    return case_notch_pair(case)


def case_notch_pair(case):
    rng = random.Random(717)
    source = Source(rng, noise_rms=3.0)
    high = [52.0, 53.5, 51.0, 54.0, 50.5, 52.5, 53.0, 51.5]
    low = [7.5, 6.0, 8.5, 6.5, 9.0, 7.0, 5.5, 8.0]
    case.strong = [high[c] if c % 2 == 0 else low[c] for c in range(8)]
    weak = [low[c] if c % 2 == 0 else high[c] for c in range(8)]
    for c in range(8):
        source.add_carrier(c, case.strong[c], 1200.0)
        source.add_carrier(c, weak[c], 150.0)

    # a carrier 18 dB weaker at the other end of the band, null started at 30 MHz; the acquisition
    # takes up to 3840 samples at MU 7
    case.config([(ADDR['NOTCH'], 3 | 7 << 4)] + [(coef_addr(c), 0) for c in range(8)])
    case.run(source, 5000)
    case.config([(ADDR['NOTCH'], 3 | 3 << 4)])
    first = case.model.count

    # the weak carrier passes the notch and holds the figure below 18 dB, so 12 dB needs the strong
    # carrier 13 dB down
    case.measure(4, first + 50, first + 400, 12)
    case.run(source, 400)
    case.pair_rejection = rejection(case, first + 50, first + 400)
    case.pair_strong = list(case.strong)
    case.pair_coef = [notch.a_reg for notch in case.model.notch]
    case.gap(16)
    for c in range(8):
        case.read(coef_addr(c))

    # tracking goes on at k = 3, 2 and 1, so that the regressor's product at each k reaches the
    # coefficient
    for ksel in (2, 1, 0):
        case.config([(ADDR['NOTCH'], ksel | 5 << 4)])
        case.run(source, 400)
    for notch in case.model.notch:
        if notch.acquire_count < sm.ACQUIRE_TICKS:
            raise SystemExit('notch_pair: a channel is not tracking at the end')
    if max(abs(value) for channels in case.inputs for value in channels) >= 2047:
        raise SystemExit('%s: input beyond 12 bits' % case.name)
    return case


def case_notch_follow(case):
    rng = random.Random(737)
    source = Source(rng, noise_rms=8.0)
    first_carrier = [30.2, 10.5, 47.0, 20.0, 40.5, 14.0, 52.0, 25.5]
    case.follow_strong = [8.0, 44.0, 18.5, 50.5, 9.5, 36.0, 22.0, 53.0]
    for c in range(8):
        source.add_carrier(c, first_carrier[c], 600.0)

    # 600 counts alone until the null has settled on them and the channel tracks, then a carrier of
    # 1200 counts at least 8 MHz away beside them, before the tick count reaches the check's 31
    # (7,936 samples at MU 7), so that the first check of each channel decides; the shared check
    # restarts acquisition within 2,304 samples of the count's 31st tick, acquisition takes up to
    # 3,840, and MU 3 then narrows the coefficient's dither
    # the delays at 0, so that the bench measures the outputs of the window itself
    case.config([(ADDR['NOTCH'], 3 | 7 << 4)] + [(delay_addr(c), 0) for c in range(8)])
    case.config([(coef_addr(c), 0) for c in range(8)])
    case.run(source, 4000)
    for c, notch in enumerate(case.model.notch):
        if not sm.ACQUIRE_TICKS <= notch.acquire_count < sm.CHECK_TICKS - 1:
            raise SystemExit('notch_follow: channel %d is not tracking ahead of the check before the change' % c)
        if abs(notch.a_reg - coef_of(first_carrier[c])) > 8:
            raise SystemExit('notch_follow: channel %d has not settled on its first carrier' % c)
    case.follow_before = [notch.a_reg for notch in case.model.notch]
    restarts = list(case.model.restarts)
    for c in range(8):
        source.add_carrier(c, case.follow_strong[c], 1200.0)
    case.run(source, 10300)
    case.config([(ADDR['NOTCH'], 3 | 3 << 4)])
    case.run(source, 1200)
    case.gap(16)
    for c in range(8):
        case.read(coef_addr(c))
    case.follow_restarts = [case.model.restarts[c] - restarts[c] for c in range(8)]

    # the first carriers gone, so that the bench's power figure is the new strongest carrier's own
    case.follow_rejection, case.follow_coef = strong_rejection(case, source, case.follow_strong, 200)

    if max(abs(value) for channels in case.inputs for value in channels) >= 2047:
        raise SystemExit('%s: input beyond 12 bits' % case.name)
    return case


def case_notch_near(case):
    rng = random.Random(727)
    source = Source(rng, noise_rms=8.0)
    case.strong = [7.9, 46.0, 12.5, 52.3, 4.4, 43.1, 16.8, 55.6]
    weak = [30.97, 29.3, 30.6, 29.05, 30.2, 29.7, 30.85, 29.5]
    for c in range(8):
        source.add_carrier(c, case.strong[c], 1200.0)
        source.add_carrier(c, weak[c], 600.0)

    # a carrier 6 dB weaker within 1 MHz of the null's start at 30 MHz and the stronger one 12 MHz
    # or more away; the acquisition takes up to 7680 samples at MU 6, and MU 3 then narrows the
    # coefficient's dither
    case.config([(ADDR['NOTCH'], 3 | 6 << 4)] + [(coef_addr(c), 0) for c in range(8)])
    case.run(source, 8500)
    case.config([(ADDR['NOTCH'], 3 | 3 << 4)])
    case.run(source, 1500)
    case.gap(16)
    for c in range(8):
        case.read(coef_addr(c))

    # the weak carriers gone, so that the bench's power figure is the strong carrier's own
    case.near_rejection, case.near_coef = strong_rejection(case, source, case.strong, 300)
    return case


def strong_rejection(case, source, strong, settle):
    """Freezes the coefficients at k = 4, leaves only 1200 counts at each channel's frequency in
    strong, and has the bench measure their rejection over 1,024 samples after settle samples,
    limit 18 dB; unfreezes at the end. Returns the model's rejections and coefficients."""
    case.config([(ADDR['NOTCH'], 3 | 3 << 4 | 0xFF << 8)])
    source.clear_carriers()
    for c in range(8):
        source.add_carrier(c, strong[c], 1200.0)
    case.run(source, settle)
    first = case.model.count
    case.measure(4, first, first + 1024, 18)
    case.run(source, 1024)
    result = rejection(case, first, first + 1024), [notch.a_reg for notch in case.model.notch]
    case.config([(ADDR['NOTCH'], 3 | 3 << 4)])
    return result


def rejection(case, first, last):
    result = []
    for c in range(8):
        power_in = sum(case.inputs[n][c] ** 2 for n in range(first, last))
        power_out = sum((case.notch_u[n][c] / 4.0) ** 2 for n in range(first, last))
        result.append(10 * math.log10(power_in / max(power_out, 1e-9)))
    return result


def case_holdoff(case):
    rng = random.Random(1010)
    nb = case.num_beams
    source = Source(rng)
    table = detector_setup(case, nb, rng, holdoff=0x800, start=300)
    case.config([(ADDR['NOTCH'], 0 | 0xFF << 8), (ADDR['BEAM_EN'], (1 << nb) - 1)])
    case.suppressed = []
    pulses = []

    def traffic(count, schedule=None):
        schedule = schedule or {}
        first = case.model.count
        for _ in range(count):
            beam = schedule.get(case.model.count - first)
            if beam is not None:
                source.pulse(table[beam], 40, delay=0)
                pulses.append((case.model.count, beam))
            case.sample(source.next())

    def held_pulses(first, last):
        # each pulse in the window must take its own beam over the threshold while the hold-off lasts
        crossed = set(case.suppressed)
        inside = [(n, b) for n, b in pulses if first <= n < last]
        held = [(n, b) for n, b in inside if any((m, b) in crossed for m in range(n, n + 24))]
        if held != inside or not inside:
            raise SystemExit('holdoff: pulses %s in samples %d to %d, held off above the threshold %s' %
                             (inside, first, last - 1, held))
        return len(held)

    # hold-off of 0x800 from the enable at sample 0, with pulses up to its last sample
    traffic(2200, {300: 0, 1200: 3, 1900: 5, 2030: 3})
    first_hold = held_pulses(0, 2049)
    traffic(90 * nb + 100, {40 + 90 * b: b for b in range(nb)})
    seen = 0
    for record in case.trg:
        seen |= record >> 52
    if case.trg and (case.trg[0] >> 20) & 0xFFFFFFFF <= 2048:
        raise SystemExit('holdoff: record inside the hold-off of 0x800')
    if seen != (1 << nb) - 1:
        raise SystemExit('holdoff: beams triggered after the hold-off 0x%x' % seen)

    # hold-off of 0x8000, mostly a silent input sent as one repeated sample, and the records that follow
    # queue behind the head with sample counts above 0x8000
    case.config([(ADDR['BEAM_EN'], 0)])
    traffic(20)
    case.config([(ADDR['HOLDOFF'], 0x8000), (ADDR['BEAM_EN'], (1 << nb) - 1)])
    rise = case.model.count
    records_before = len(case.trg)
    traffic(300, {100: 3})
    case.stretch_runs = case.repeat([0] * 8, 0x8000 - 2300)
    case.stretch = (rise + 300, case.model.count)
    traffic(2000, {1950: 3})
    second_hold = held_pulses(rise + 1, rise + 0x8001)
    if len(case.trg) != records_before:
        raise SystemExit('holdoff: %d records inside the hold-off of 0x8000' % (len(case.trg) - records_before))
    case.ready(0)
    traffic(60 * 6, {30 + 60 * i: rng.randrange(nb) for i in range(6)})
    case.ready(2, 30)
    traffic(60 * 16, {30 + 60 * i: rng.randrange(nb) for i in range(16)})
    case.ready(1)
    case.gap(40)
    case.read(ADDR['COUNT'])
    case.read(ADDR['OVERFLOW'])
    late = sum(1 for record in case.trg if (record >> 20) & 0x8000)
    if late < 12:
        raise SystemExit('holdoff: only %d records with a sample count above 0x8000' % late)
    case.hold_report = (first_hold, second_hold, late)
    return case


def case_noise(case):
    rng = random.Random(808)
    nb = case.num_beams
    source = Source(rng, noise_rms=3.0)
    start = 6000
    table = detector_setup(case, nb, rng, m=7, q=15, factor=40, holdoff=64, start=start)
    case.config([(ADDR['NOTCH'], 0xFF << 8), (ADDR['BEAM_EN'], (1 << nb) - 1)])
    power = [0] * nb
    for i in range(10000):
        case.sample(source.next())
        for b in range(nb):
            power[b] += case.model.detector[b].p
        if i == 5000:
            case.gap(16)
            for b in range(nb):
                case.read(noise_addr(b))
    case.gap(16)
    for b in range(nb):
        case.read(noise_addr(b))
    if case.trg:
        raise SystemExit('noise: the model triggers on noise')
    mean_p = [total / 10000.0 for total in power]
    noise = [case.model.detector[b].n for b in range(nb)]
    for b in range(nb):
        # time constant 2^15 samples: after 10,000 samples N must have covered at least 20% of the way
        if noise[b] - start < 0.2 * (mean_p[b] - start):
            raise SystemExit('noise: beam %d does not track (N %d, mean P %.0f)' % (b, noise[b], mean_p[b]))

    # levels written at q = 15 set bit 29 of A, which a few tracking steps carry into N
    levels = [0x6000 + 0x351 * b for b in range(nb)]
    case.config([(noise_addr(b), levels[b]) for b in range(nb)])
    case.run(source, 8)
    case.gap(16)
    for b in range(nb):
        if not (case.model.detector[b].a >> 29) & 1:
            raise SystemExit('noise: beam %d accumulator without bit 29' % b)
        case.read(noise_addr(b))

    # a level written at q = 15 and tracked at q = 8, where rnd(A, 8) exceeds 24 bits and N saturates
    case.config([(noise_addr(b), 0xFFFFFF - 0x3579 * b) for b in range(nb)]
                + [(ADDR['DET'], 7 | 8 << 8 | 40 << 16)])
    for b in range(nb):
        case.read(noise_addr(b))

    def traffic(count, every, amplitude):
        for i in range(count):
            if i % every == every // 2:
                source.pulse(table[i // every % nb], amplitude, delay=0)
            case.sample(source.next())

    records_before = len(case.trg)
    traffic(300, 50, 40)
    case.gap(16)
    for b in range(nb):
        if case.model.detector[b].n != 0xFFFFFF:
            raise SystemExit('noise: beam %d not saturated at q = 8' % b)
        case.read(noise_addr(b))
    traffic(900, 100, 40)
    case.run(source, 400)
    case.gap(16)
    for b in range(nb):
        if case.model.detector[b].n == 0xFFFFFF:
            raise SystemExit('noise: beam %d still saturated after 1,600 samples' % b)
        case.read(noise_addr(b))
    saturated_records = len(case.trg) - records_before

    # records return once q and the level are written back
    case.config([(ADDR['DET'], 7 | 15 << 8 | 40 << 16)] + [(noise_addr(b), noise[b]) for b in range(nb)])
    traffic(120 * nb, 120, 20)
    case.gap(16)
    for b in range(nb):
        case.read(noise_addr(b))
    seen = 0
    for record in case.trg[records_before:]:
        seen |= record >> 52
    if saturated_records or seen != (1 << nb) - 1:
        raise SystemExit('noise: %d records while saturated, beams 0x%x after the level write' %
                         (saturated_records, seen))
    case.noise_records = len(case.trg) - records_before
    return case, noise, mean_p


def case_resets(case):
    rng = random.Random(909)
    nb = case.num_beams
    source = Source(rng)
    for c in range(8):
        source.add_carrier(c, rng.uniform(6, 54), 100)

    def busy_setup():
        table = detector_setup(case, nb, rng, holdoff=8, m=1, start=200)
        case.config([(ADDR['BEAM_EN'], (1 << nb) - 1), (ADDR['NOTCH'], rng.randrange(4) | 5 << 4)]
                    + [(delay_addr(c), rng.randrange(1025)) for c in range(8)])
        return table

    def traffic(count, table):
        for _ in range(count):
            if rng.random() < 0.03:
                source.pulse(table[rng.randrange(nb)], rng.uniform(20, 40), delay=0)
            case.sample(source.next())

    def check_reset_values():
        for addr in (ADDR['NOTCH'], ADDR['XPT'], ADDR['DET'], ADDR['HOLDOFF'], ADDR['BEAM_EN'],
                     ADDR['OVERFLOW'], ADDR['COUNT'], coef_addr(5), delay_addr(2), sel_addr(0),
                     start_addr(nb - 1), noise_addr(0)):
            case.read(addr)

    # random start state, then each reset alone and both together in mid-traffic
    table = busy_setup()
    case.ready(2, 40)
    traffic(1200, table)
    case.reset(RST_CLK | RST_TRAFFIC | RST_PROBE, 80)
    case.ready(1)
    case.wait_apb()
    case.gap(16)
    check_reset_values()
    table = busy_setup()
    traffic(1100, table)
    case.reset(RST_APB | RST_PROBE, 80)
    traffic(200, table)
    case.wait_apb()
    case.gap(16)
    case.read(ADDR['HOLDOFF'])
    case.read(delay_addr(3))
    traffic(100, table)
    case.reset(RST_CLK | RST_APB | RST_TRAFFIC | RST_PROBE, 80)
    case.wait_apb()
    case.gap(16)
    check_reset_values()

    # access held while the apb side is in reset
    case.reset(RST_APB | RST_HOLD, 120)
    case.wait_apb()

    # resets in each cycle of a transfer
    for phase in range(8):
        case.gap(16)
        case.write(ADDR['HOLDOFF'], 0x1111)
        case.reset(RST_CLK | RST_PROBE | RST_ARMED, 80 + 7 * phase, phase, ADDR['HOLDOFF'], 0x2222 + phase)
        case.wait_apb()
        case.gap(16)
        case.read(ADDR['HOLDOFF'])
        case.write(ADDR['HOLDOFF'], 0x3333)
        case.reset(RST_APB | RST_PROBE | RST_ARMED, 80, phase, ADDR['HOLDOFF'], 0x4444 + phase)
        case.wait_apb()
        case.gap(16)
        case.emit(OP_READ, ADDR['HOLDOFF'], 0x3333, 0x4444 + phase | RD_EITHER << 32)
        case.write(ADDR['HOLDOFF'], 0x3333)
        case.reset(RST_CLK | RST_APB | RST_ARMED, 80, phase, ADDR['XPT'], 9)
        case.wait_apb()
        case.gap(16)
        case.read(ADDR['XPT'])

    # traffic after the last reset, compared in full
    table = busy_setup()
    traffic(1200, table)
    case.gap(40)
    case.read(ADDR['COUNT'])
    # the bench's arrays and its count of runs leave room for the delay steps here
    return delay_steps(case)


# two carriers 1.9 dB apart, 1000 counts at 50 MHz and 800 at 20 MHz of a 135 MHz clock, phases 0
CLOSE_F1 = 50.0 / 135.0
CLOSE_F2 = 20.0 / 135.0


def case_notch_close(case):
    """1000 counts at 50/135 fs and 800 counts at 20/135 fs with noise of 8 counts, k = 4, COEF
    written 0: tracking brings the null onto the stronger carrier and the check must leave it there.
    MU is 7 rather than 5, so that the tick counts reach 31 within the bench's delayed outputs of a
    run; make notch-strongest runs the pair at MU 5 over 100,000 samples on the model. COEF is read
    every 1,024 samples from the first window in which every count is 31, each read must lie within
    14 LSB of 351.4, and the bench measures the rejection of the pair over 3,072 samples, limit
    2.5 dB (the model gives 2.7 dB with the null at 340 to 342, where the weaker carrier passes
    with a gain of about 1.07; a null off both carriers leaves about 0 dB)."""
    rng = random.Random(707)
    target = -2.0 * math.cos(2 * math.pi * CLOSE_F1) * 256
    case.config([(ADDR['BEAM_EN'], 0), (ADDR['NOTCH'], 3 | 7 << 4)] +
                [(delay_addr(c), 0) for c in range(8)] + [(coef_addr(c), 0) for c in range(8)])
    first = case.model.count

    def traffic(count):
        for _ in range(count):
            n = case.model.count - first
            value = 1000.0 * math.sin(2 * math.pi * CLOSE_F1 * n) + 800.0 * math.sin(2 * math.pi * CLOSE_F2 * n)
            channels = [max(-2048, min(2047, int(round(value + rng.gauss(0.0, 8.0))))) for _ in range(8)]
            if rng.random() < 0.05:
                case.gap(rng.randrange(1, 4))
            case.sample(channels)

    # the counts reach 31 after 31 ticks of 256 samples at MU 7, 7,936 samples
    traffic(8192)
    if any(notch.acquire_count != sm.CHECK_TICKS for notch in case.model.notch):
        raise SystemExit('gaps close: a tick count is not 31 at sample 8,192 of the case')
    case.close_reads = []
    restarts = list(case.model.restarts)
    for block in range(5):
        case.gap(16)
        for c in range(8):
            case.read(coef_addr(c))
        case.close_reads.append([notch.a_reg for notch in case.model.notch])
        if block == 2:
            measure_first = case.model.count
            case.measure(4, measure_first, measure_first + 3072, 2.5)
        traffic(1024)
    case.close_rejection = rejection(case, measure_first, measure_first + 3072)
    case.close_restarts = [a - b for a, b in zip(case.model.restarts, restarts)]
    outside = [(b, c, a) for b, reads in enumerate(case.close_reads) for c, a in enumerate(reads)
               if abs(a - target) > 14]
    if outside:
        raise SystemExit('gaps close: COEF reads more than 14 LSB from %.1f: %s' % (target, outside[:8]))
    if min(case.close_rejection) < 2.5:
        raise SystemExit('gaps close: rejection %s dB, below 2.5 dB' % case.close_rejection)
    if any(case.close_restarts):
        raise SystemExit('gaps close: restarts %s after sample 8,192' % case.close_restarts)
    return case


def report_close(case):
    print('gaps           close k=4 MU 7 COEF reads %s, rejection %s dB, restarts %s' %
          (' '.join('%d..%d' % (min(r[c] for r in case.close_reads), max(r[c] for r in case.close_reads))
                    for c in range(8)),
           ' '.join('%.1f' % v for v in case.close_rejection),
           ' '.join(str(v) for v in case.close_restarts)))


def main():
    num_beams = sm.NUM_BEAMS
    if len(sys.argv) > 1:
        num_beams = int(sys.argv[1])
    for name, builder in (('workload', case_workload), ('gaps', case_gaps), ('notch_follow', case_notch_follow),
                          ('fifo', case_fifo), ('notch_carrier', case_notch_carrier),
                          ('notch_lms', case_notch_lms), ('resets', case_resets), ('holdoff', case_holdoff)):
        case = builder(Case(name, num_beams))
        case.finish()
        if name == 'notch_lms':
            report_lms(case)
            report_pair(case)
        if name == 'notch_follow':
            report_follow(case)
        if name == 'fifo':
            report_strongest(case)
        if name == 'gaps':
            report_close(case)
        if name == 'notch_carrier':
            report_near(case)
            for c, clips in enumerate(case.clips):
                print('notch_carrier  channel %d saturated samples %s' %
                      (c, ' '.join('%s %d' % item for item in sorted(clips.items()))))
            for c, limits in enumerate(case.limits):
                print('notch_carrier  channel %d lms at the top of acc: %d steps, at the bottom: %d steps' %
                      (c, limits['acc+'], limits['acc-']))
        if name == 'holdoff':
            first_hold, second_hold, late = case.hold_report
            print('holdoff        pulses held off 0x800: %d, 0x8000: %d; records above 0x8000 %d' %
                  (first_hold, second_hold, late))
            print('holdoff        samples %d to %d from one repeat command, delayed outputs in %d runs' %
                  (case.stretch[0], case.stretch[1] - 1, case.stretch_runs))
    case, ranges = build_with_windows(case_apb, 'apb', num_beams)
    case.finish()
    case, noise, mean_p = case_noise(Case('noise', num_beams))
    case.finish()
    print('noise          %d records after the saturated level, none during it' % case.noise_records)
    for b in range(num_beams):
        print('noise          beam %d: N from 6000 to %d after 10000 samples, mean P %.0f' % (b, noise[b], mean_p[b]))


def report_lms(case):
    for k, values in enumerate(case.rejection, 1):
        print('notch_lms      k=%d rejection after convergence %s dB' % (k, ' '.join('%.1f' % v for v in values)))


def report_pair(case):
    print('notch_lms      pair k=4 rejection after convergence %s dB' %
          ' '.join('%.1f' % v for v in case.pair_rejection))
    for c, coef in enumerate(case.pair_coef):
        target = -2.0 * math.cos(2 * math.pi * case.pair_strong[c] / FS_MHZ) * 256
        print('notch_lms      pair channel %d carrier %.1f MHz coefficient %d, -2 cos(w1) * 256 = %.1f, '
              'off by %+.1f' % (c, case.pair_strong[c], coef, target, coef - target))


def report_follow(case):
    print('notch_follow   follow k=4 rejection of the new strongest carrier %s dB' %
          ' '.join('%.1f' % v for v in case.follow_rejection))
    for c, coef in enumerate(case.follow_coef):
        target = -2.0 * math.cos(2 * math.pi * case.follow_strong[c] / FS_MHZ) * 256
        print('notch_follow   follow channel %d carrier %.1f MHz coefficient %d before the change %d, '
              '-2 cos(w1) * 256 = %.1f, off by %+.1f, restarts %d' %
              (c, case.follow_strong[c], coef, case.follow_before[c], target, coef - target,
               case.follow_restarts[c]))


def report_near(case):
    print('notch_carrier  near k=4 rejection of the strong carrier %s dB' %
          ' '.join('%.1f' % v for v in case.near_rejection))
    for c, coef in enumerate(case.near_coef):
        target = -2.0 * math.cos(2 * math.pi * case.strong[c] / FS_MHZ) * 256
        print('notch_carrier  near channel %d carrier %.1f MHz coefficient %d, -2 cos(w1) * 256 = %.1f, '
              'off by %+.1f' % (c, case.strong[c], coef, target, coef - target))


if __name__ == '__main__':
    main()
