#!/usr/bin/env python3
"""Two carriers through one notch of the reference model: where the null settles, and how far the
stronger carrier is rejected there, for random carrier pairs at every k and from several starts.

    tests/notch/sweep.py [--pairs N] [--jobs J] [--seed S] [--locked] [--near KHZ[,KHZ...]]

The stronger carrier (1200 counts) and the weaker one (600 counts, 6 dB down) lie anywhere in the
band from 5 to 55 MHz and at least 4 MHz apart, with noise of 8 counts rms. The null starts at the
reset value, at the weaker carrier and at the band edge away from the stronger one. After 40,000
samples at MU 5 the coefficient is frozen, the weaker carrier removed, and the stronger carrier's
rejection measured over 2048 samples. A quarter as many pairs again put the weaker carrier within
0.01 MHz of fs/4. A pair with a mix of one of the locked kinds below within NEAR_LOCK (1 MHz) of
zero frequency counts as locked and is drawn again. Beside them, a fortieth as many pairs (at
least one) for each kind and side put that mix exactly NEAR_LOCK from zero frequency. The run fails
when a null settles nearer the weaker carrier, off the stronger carrier's coefficient by more than
OFFSET_BOUND, or leaves it less than REJECTION_BOUND down.

With --locked the pairs are phase-locked instead, each with a low-order mix at zero frequency
(f2 = 3 f1, f1 = 3 f2, f2 = 2 f1, f1 = 2 f2, f1 + 3 f2 = fs, 3 f1 + f2 = fs, f1 + 2 f2 = fs,
2 f1 + f2 = fs, and fs / 12 with fs / 4), with the phases drawn, and the run only measures: the
bounds do not hold for such pairs, and it prints how far off they fall. With --near the pairs
put the mix of each kind at each distance given, on either side of zero frequency, and the run
only measures, by kind.
"""

import argparse
import math
import multiprocessing
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, '..', '..', 'model'))

import sbft_model as sm  # noqa: E402

SAMPLES = 40000
# the specification's bounds: the coefficient's offset from the stronger carrier's after SAMPLES
# samples of adaptation at each k, and the stronger carrier's rejection with that coefficient frozen
OFFSET_BOUND = {1: 80, 2: 48, 3: 24, 4: 14}
REJECTION_BOUND = {1: 5.0, 2: 5.0, 3: 6.0, 4: 6.0}
# pairs with a mix of a locked kind nearer zero frequency than this, in MHz, count as locked
NEAR_LOCK = 1.0
WINDOW = 2048
SETTLE = 300
MU = 5


def coefficient(freq, fs):
    return -2.0 * math.cos(2 * math.pi * freq / fs) * 256


def one_case(args):
    fs, k, strong, weak, start, seed = args
    rng = random.Random(seed)
    phases = [rng.uniform(0, 2 * math.pi) for _ in range(3)]
    notch = sm.Notch()
    notch.write_coef(start & 0x3FF)
    phase = 0

    def source(n, with_weak):
        value = 1200.0 * math.sin(2 * math.pi * strong / fs * n + phases[0])
        if with_weak:
            value += 600.0 * math.sin(2 * math.pi * weak / fs * n + phases[1])
        value += rng.gauss(0.0, 8.0)
        return max(-2048, min(2047, int(round(value))))

    for n in range(SAMPLES):
        phase += 1 << MU
        tick = phase >= sm.ACQUIRE_PHASE
        phase %= sm.ACQUIRE_PHASE
        notch.step(source(n, True), k, MU, 0, tick)
    settled = notch.a_reg
    power_in = 0.0
    power_out = 0.0
    for n in range(SAMPLES, SAMPLES + SETTLE + WINDOW):
        x = source(n, False)
        u = notch.step(x, k, MU, 1, False)
        if n >= SAMPLES + SETTLE:
            power_in += x * x
            power_out += (u / 4.0) ** 2
    rejection = 10 * math.log10(power_in / max(power_out, 1e-9))
    return fs, k, strong, weak, start, settled, rejection


LOCKED = ['f2=3f1', 'f1=3f2', 'f2=2f1', 'f1=2f2', 'f1+3f2=fs', '3f1+f2=fs', 'f1+2f2=fs', '2f1+f2=fs',
          'fs/12,fs/4']


# each kind as (p, q, m): the mix p f1 + q f2 - m fs lies at zero frequency
MIXES = {'f2=3f1': (3, -1, 0), 'f1=3f2': (1, -3, 0), 'f2=2f1': (2, -1, 0), 'f1=2f2': (1, -2, 0),
         'f1+3f2=fs': (1, 3, 1), '3f1+f2=fs': (3, 1, 1), 'f1+2f2=fs': (1, 2, 1), '2f1+f2=fs': (2, 1, 1),
         'fs/12,fs/4': (3, -1, 0)}


def locked_pair(rng, fs, kind, mix=0.0):
    """(stronger, weaker) in MHz for one kind of phase-locked pair, or None outside the range; with
    mix, in MHz, the pair's mix of that kind lies mix away from zero frequency instead."""
    p, q, m = MIXES[kind]
    f1 = rng.uniform(5.0, 55.0)
    f2 = (m * fs + mix - p * f1) / q
    if kind == 'fs/12,fs/4':
        f2 = fs / 4
        f1 = (m * fs + mix - q * f2) / p
    if 5.0 <= f1 <= 55.0 and 5.0 <= f2 <= 55.0 and abs(f1 - f2) >= 4.0:
        return f1, f2
    return None


def nearest_mix(fs, strong, weak):
    """The distance in MHz of the nearest of the kinds' mixes from zero frequency."""
    return min(abs(p * strong + q * weak - m * fs) for p, q, m in MIXES.values())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--pairs', type=int, default=40)
    parser.add_argument('--jobs', type=int, default=4)
    parser.add_argument('--seed', type=int, default=2027)
    parser.add_argument('--locked', action='store_true', help='phase-locked pairs; measures only')
    parser.add_argument('--near', help='kHz[,kHz...]: pairs whose mix of each locked kind lies that far '
                        'from zero frequency, on either side; measures only')
    options = parser.parse_args()
    if options.near:
        return near_study(options, [float(v) for v in options.near.split(',')])

    rng = random.Random(options.seed)
    cases = []
    for fs in (120.0, 135.0):
        pairs = []
        while options.locked and len(pairs) < options.pairs:
            pair = locked_pair(rng, fs, LOCKED[len(pairs) % len(LOCKED)])
            if pair:
                pairs.append(pair)
        # pairs with a mix of a locked kind within NEAR_LOCK of zero frequency count as locked and
        # are drawn again
        while len(pairs) < options.pairs:
            strong, weak = (rng.uniform(5.0, 55.0) for _ in range(2))
            if abs(strong - weak) >= 4.0 and nearest_mix(fs, strong, weak) >= NEAR_LOCK:
                pairs.append((strong, weak))
        # the weaker carrier within 0.01 MHz of fs/4, where the null starts, and the stronger one
        # anywhere at least 4 MHz from it
        near = []
        while not options.locked and len(near) < max(options.pairs // 4, 1):
            strong, weak = rng.uniform(5.0, 55.0), fs / 4 + rng.uniform(-0.01, 0.01)
            if abs(strong - weak) >= 4.0 and nearest_mix(fs, strong, weak) >= NEAR_LOCK:
                near.append((strong, weak))
        # pairs whose mix of each locked kind lies NEAR_LOCK from zero frequency, on either side
        border = []
        for kind in LOCKED if not options.locked else []:
            for sign in (1, -1):
                count = 0
                while count < max(options.pairs // 40, 1):
                    pair = locked_pair(rng, fs, kind, sign * NEAR_LOCK)
                    if pair and nearest_mix(fs, *pair) >= NEAR_LOCK - 1e-6:
                        border.append(pair)
                        count += 1
        pairs += near + border
        for k in (1, 2, 3, 4):
            for index, (strong, weak) in enumerate(pairs):
                edge = -512 if strong > fs / 4 else 511
                for start in (0, int(round(coefficient(weak, fs))), edge):
                    cases.append((fs, k, strong, weak, max(-512, min(511, start)), index))
    with multiprocessing.Pool(options.jobs) as pool:
        results = pool.map(one_case, cases, chunksize=4)

    failed = False
    for fs in (120.0, 135.0):
        for k in (1, 2, 3, 4):
            rows = [r for r in results if r[0] == fs and r[1] == k]
            worst = min(rows, key=lambda r: r[6])
            errors = [abs(r[5] - coefficient(r[2], fs)) for r in rows]
            nearer = sum(abs(r[5] - coefficient(r[2], fs)) < abs(r[5] - coefficient(r[3], fs)) for r in rows)
            median = sorted(r[6] for r in rows)[len(rows) // 2]
            print('sweep: %5.1f MHz k=%d  %3d runs  rejection worst %5.1f dB, median %5.1f dB  coefficient off by '
                  'at most %5.1f LSB  nearer the stronger carrier in %d' %
                  (fs, k, len(rows), worst[6], median, max(errors), nearer))
            print('sweep:                worst at %.2f MHz with %.2f MHz, start %d, coefficient %d against %.1f' %
                  (worst[2], worst[3], worst[4], worst[5], coefficient(worst[2], fs)))
            below = sum(r[6] < 18.0 for r in rows)
            print('sweep:                %d runs leave the stronger carrier less than 18 dB down' % below)
            over = sum(abs(r[5] - coefficient(r[2], fs)) > OFFSET_BOUND[k] for r in rows)
            weak = sum(r[6] < REJECTION_BOUND[k] for r in rows)
            print('sweep:                %d runs off by more than %d LSB, %d runs under %.0f dB' %
                  (over, OFFSET_BOUND[k], weak, REJECTION_BOUND[k]))
            if nearer != len(rows) or over or weak:
                failed = True
    if options.locked:
        print('sweep: phase-locked pairs measured; the bounds are not claimed for them')
        return 0
    print('sweep: %s' % ('FAIL, a null settled nearer the weaker carrier or outside a bound' if failed else 'PASS'))
    return 1 if failed else 0


def near_study(options, mixes):
    """Pairs near each locked kind, with the mix at each distance from zero frequency."""
    rng = random.Random(options.seed)
    cases = []
    for khz in mixes:
        for fs in (120.0, 135.0):
            for kind in LOCKED:
                for sign in (1, -1):
                    for _ in range(options.pairs):
                        pair = None
                        while pair is None:
                            pair = locked_pair(rng, fs, kind, sign * khz / 1000.0)
                        strong, weak = pair
                        edge = -512 if strong > fs / 4 else 511
                        for k in (1, 2, 3, 4):
                            for start in (0, int(round(coefficient(weak, fs))), edge):
                                cases.append((fs, k, strong, weak, max(-512, min(511, start)),
                                              rng.randrange(1 << 30), khz, kind))
    with multiprocessing.Pool(options.jobs) as pool:
        results = pool.map(one_case, [c[:6] for c in cases], chunksize=4)
    for khz in mixes:
        rows = [(c, r) for c, r in zip(cases, results) if c[6] == khz]
        line = []
        over_total = 0
        for k in (1, 2, 3, 4):
            mine = [(c, r) for c, r in rows if c[1] == k]
            errors = [abs(r[5] - coefficient(r[2], r[0])) for _, r in mine]
            over = sum(e > OFFSET_BOUND[k] for e in errors) + sum(r[6] < REJECTION_BOUND[k] for _, r in mine)
            over_total += over
            line.append('k=%d %5.1f LSB %5.1f dB' % (k, max(errors), min(r[6] for _, r in mine)))
        worst = max(rows, key=lambda cr: abs(cr[1][5] - coefficient(cr[1][2], cr[1][0])) / OFFSET_BOUND[cr[1][1]])
        print('sweep: mix %7.2f kHz from zero, %4d runs: %s; outside a bound %d; worst against its bound %s '
              '%.4f and %.4f MHz at %.1f MHz k=%d' % (khz, len(rows), ', '.join(line), over_total, worst[0][7],
                                                     worst[1][2], worst[1][3], worst[1][0], worst[1][1]))
        outside = [(c, r) for c, r in rows if abs(r[5] - coefficient(r[2], r[0])) > OFFSET_BOUND[r[1]]
                   or r[6] < REJECTION_BOUND[r[1]]]
        print('sweep:   outside a bound by kind: %s' % ', '.join(
            '%s %d of %d' % (kind, sum(1 for c, _ in outside if c[7] == kind), sum(1 for c, _ in rows if c[7] == kind))
            for kind in LOCKED))
        for c, r in outside[:6]:
            print('sweep:   outside: %s %.4f and %.4f MHz at %.1f MHz k=%d start %d: coefficient %d against %.1f, '
                  '%.1f dB' % (c[7], r[2], r[3], r[0], r[1], r[4], r[5], coefficient(r[2], r[0]), r[6]))
    print('sweep: pairs near phase-locked kinds measured; the run claims nothing')
    return 0


if __name__ == '__main__':
    sys.exit(main())
