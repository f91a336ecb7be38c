#!/usr/bin/env python3
"""Two carriers with the null on the stronger one, through the reference model's eight notches with
the shared check: the check must not restart a channel whose null lies on the strongest carrier.

    tests/notch/strongest.py [--jobs J] [--seed S] [--pairs N] [--samples N] [--levels S,W]
                             [--parts P]

Part 1, the locked pair: 1200 counts at f1 = 0.169415 fs and 600 counts at f2 = (1 - f1) / 3, so
that f1 + 3 f2 = fs, noise of 8 counts rms, k = 4, MU 5, COEF written 0 and FREEZE 0, on all eight
channels with phases of their own (channel 6: 0.854495 and 0.694952 rad, channel 5: 6.206452 and
3.135701 rad, channel 0: 0.298155 and 3.096720 rad, the others drawn). COEF is read every 2,048
samples from sample 40,000 to 150,000, and every read must lie within 14 LSB of
-2 cos(2 pi f1) 256 = -248.3.

Part 2, drawn pairs: S and W counts, 1200 and 600 unless --levels gives them, anywhere from 5 to
55 MHz and at least 4 MHz apart, at
120 and 135 MHz and at every k, half of them drawn at random and half phase-locked (f2 = 3 f1,
f1 = 3 f2, f2 = 2 f1, f1 = 2 f2, f1 + 3 f2 = fs, 3 f1 + f2 = fs, f1 + 2 f2 = fs, 2 f1 + f2 = fs),
with phases drawn, COEF written 0, MU 5, over --samples samples. A restart by the check while the
stronger carrier lies more than 6 dB down in the notch's response at the coefficient of that
sample is a restart on the strongest carrier, and fails the run. Where S is below 2 W, two carriers
closer in level than the check tells apart, COEF is also read every 2,048 samples from sample
40,000 on, and the same inputs run through a model whose check never restarts a channel, tracking
alone; the run then also fails at any restart from sample 40,000 on, and at any read that leaves
the stronger carrier less than 6 dB down in the notch's response where tracking alone leaves it
6 dB down or more. It prints the reads less than 6 dB down of both kinds.

Part 3, one pair on all eight channels: 1000 counts at 50 MHz and 800 or 900 counts at 20 MHz of a
135 MHz clock, phases 0, noise of 8 counts rms, COEF written 0, MU 5, at k = 4 and 3, over 100,000
samples. COEF is read every 2,048 samples from sample 40,000 on; the run fails at any restart from
sample 40,000 on and at any read that leaves the 50 MHz carrier less than 6 dB down.
"""

import argparse
import cmath
import math
import multiprocessing
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.environ.get('SBFT_MODEL_DIR', os.path.join(HERE, '..', '..', 'model')))

import sbft_model as sm  # noqa: E402

F1 = 0.169415
F2 = (1.0 - F1) / 3.0
FIXED_PHASES = {6: (0.854495, 0.694952), 5: (6.206452, 3.135701), 0: (0.298155, 3.096720)}
FIRST_READ = 40000
LAST_READ = 150000
READ_EVERY = 2048
BOUND = 14
MU = 5
# part 3: 1000 counts at 50 MHz and 800 or 900 at 20 MHz of a 135 MHz clock
FIXED_F1 = 50.0 / 135.0
FIXED_F2 = 20.0 / 135.0
FIXED_SAMPLES = 100000
LOCKED = ['f2=3f1', 'f1=3f2', 'f2=2f1', 'f1=2f2', 'f1+3f2=fs', '3f1+f2=fs', 'f1+2f2=fs', '2f1+f2=fs']


def coefficient(freq):
    """freq in units of fs"""
    return -2.0 * math.cos(2 * math.pi * freq) * 256


def response(a, k, freq):
    r = 1.0 - 2.0 ** -k
    z = cmath.exp(-2j * math.pi * freq)
    return abs((1 + a / 256.0 * z + z * z) / (1 + r * a / 256.0 * z + r * r * z * z))


def start_model(k):
    model = sm.Model()
    model.ksel = k - 1
    model.mu = MU
    model.freeze = 0
    for c in range(sm.NUM_CHANNELS):
        model.notch[c].write_coef(0)
    return model


def run_pairs(model, pairs, k, samples, rng, reads=(), levels=(1200.0, 600.0)):
    """pairs: per channel (f1, f2, p1, p2), f1 the stronger, in units of fs; levels: the two
    carriers' amplitudes in counts. Returns the reads and the restarts as (channel, sample,
    coefficient)."""
    values = {n: [] for n in reads}
    restarts = []
    seen = list(model.restarts)
    strong, weak = levels
    for n in range(samples):
        channels = []
        for f1, f2, p1, p2 in pairs:
            value = (strong * math.sin(2 * math.pi * f1 * n + p1) + weak * math.sin(2 * math.pi * f2 * n + p2)
                     + rng.gauss(0.0, 8.0))
            channels.append(max(-2048, min(2047, int(round(value)))))
        model.sample(channels)
        for c in range(sm.NUM_CHANNELS):
            if model.restarts[c] != seen[c]:
                seen[c] = model.restarts[c]
                restarts.append((c, n, model.notch[c].a_reg))
        if n in values:
            values[n] = [notch.a_reg for notch in model.notch]
    return values, restarts


def locked_run(seed):
    rng = random.Random(seed)
    pairs = []
    for c in range(sm.NUM_CHANNELS):
        p1, p2 = FIXED_PHASES.get(c, (rng.uniform(0, 2 * math.pi), rng.uniform(0, 2 * math.pi)))
        pairs.append((F1, F2, p1, p2))
    reads = range(FIRST_READ, LAST_READ + 1, READ_EVERY)
    values, restarts = run_pairs(start_model(4), pairs, 4, LAST_READ + 1, rng, reads)
    return pairs, values, restarts


def draw_pair(rng, fs, kind):
    while True:
        f1, f2 = rng.uniform(5.0, 55.0), rng.uniform(5.0, 55.0)
        if kind == 'f2=3f1':
            f2 = 3 * f1
        elif kind == 'f1=3f2':
            f1 = 3 * f2
        elif kind == 'f2=2f1':
            f2 = 2 * f1
        elif kind == 'f1=2f2':
            f1 = 2 * f2
        elif kind == 'f1+3f2=fs':
            f2 = (fs - f1) / 3
        elif kind == '3f1+f2=fs':
            f2 = fs - 3 * f1
        elif kind == 'f1+2f2=fs':
            f2 = (fs - f1) / 2
        elif kind == '2f1+f2=fs':
            f2 = fs - 2 * f1
        if 5.0 <= f1 <= 55.0 and 5.0 <= f2 <= 55.0 and abs(f1 - f2) >= 4.0:
            return f1 / fs, f2 / fs, rng.uniform(0, 2 * math.pi), rng.uniform(0, 2 * math.pi)


def without_check(run):
    """Runs run() on a model whose check never restarts a channel: tracking alone."""
    saved = dict(sm.CHECK_WEIGHT)
    try:
        for k in sm.CHECK_WEIGHT:
            # a weight this large keeps every window's sum below 0
            sm.CHECK_WEIGHT[k] = 1 << 20
        return run()
    finally:
        sm.CHECK_WEIGHT.update(saved)


def drawn_run(args):
    fs, k, kinds, samples, seed, levels, close = args
    reads = range(FIRST_READ, samples, READ_EVERY)

    def run():
        rng = random.Random(seed)
        pairs = [draw_pair(rng, fs, kind) for kind in kinds]
        model = start_model(k)
        values, restarts = run_pairs(model, pairs, k, samples, rng, reads, levels)
        return pairs, model, values, restarts

    pairs, model, values, restarts = run()
    # with two carriers close in level, tracking alone is the reference: the same inputs through a
    # model without restarts
    alone = without_check(run)[2] if close else None
    rows = []
    for c, (f1, f2, _, _) in enumerate(pairs):
        mine = [(n, a) for ch, n, a in restarts if ch == c]
        on_strong = [(n, a) for n, a in mine if response(a, k, f1) < 0.5]
        late = [(n, a) for n, a in mine if n >= FIRST_READ]
        # reads that leave the stronger carrier less than 6 dB down, and of those the ones where
        # tracking alone leaves it 6 dB down or more
        shallow = [values[n][c] for n in reads if response(values[n][c], k, f1) > 0.5]
        worse = [values[n][c] for n in reads if alone is not None and response(values[n][c], k, f1) > 0.5
                 and response(alone[n][c], k, f1) <= 0.5]
        final = model.notch[c].a_reg
        rows.append((fs, k, kinds[c], f1 * fs, f2 * fs, len(mine), on_strong, final,
                     abs(final - coefficient(f1)) < abs(final - coefficient(f2)), late, shallow, worse))
    return rows


def fixed_run(args):
    """Part 3: the same pair on all eight channels, phases 0."""
    k, weak, seed = args
    rng = random.Random(seed)
    pairs = [(FIXED_F1, FIXED_F2, 0.0, 0.0)] * sm.NUM_CHANNELS
    reads = range(FIRST_READ, FIXED_SAMPLES + 1, READ_EVERY)
    values, restarts = run_pairs(start_model(k), pairs, k, FIXED_SAMPLES + 1, rng, reads,
                                 (1000.0, weak))
    return k, weak, values, restarts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--jobs', type=int, default=4)
    parser.add_argument('--seed', type=int, default=4040)
    parser.add_argument('--pairs', type=int, default=256, help='drawn pairs, a multiple of 128')
    parser.add_argument('--samples', type=int, default=100000)
    parser.add_argument('--levels', default='1200,600',
                        help='the drawn pairs\' amplitudes in counts, stronger first')
    parser.add_argument('--parts', default='123', help='the parts to run')
    options = parser.parse_args()
    levels = tuple(float(v) for v in options.levels.split(','))
    # pairs within 6 dB are held to the close-level rule: no restart from the first read on, and
    # no read that leaves the stronger carrier less than 6 dB down where tracking alone, on the same
    # inputs, leaves it 6 dB down or more
    close = levels[0] < 2 * levels[1]

    runs = []
    per_setting = max(1, options.pairs // (2 * 4 * sm.NUM_CHANNELS))
    if '2' in options.parts:
        for fs in (120.0, 135.0):
            for k in (1, 2, 3, 4):
                for index in range(per_setting):
                    kinds = ['random'] * 4 + [LOCKED[(index * 4 + i) % len(LOCKED)] for i in range(4)]
                    runs.append((fs, k, kinds, options.samples,
                                 options.seed * 1000 + int(fs) * 100 + k * 10 + index, levels, close))
    fixed_runs = []
    if '3' in options.parts:
        fixed_runs = [(k, weak, options.seed + 17 * k + int(weak)) for k in (4, 3) for weak in (800.0, 900.0)]
    with multiprocessing.Pool(options.jobs) as pool:
        locked = pool.apply_async(locked_run, (options.seed,)) if '1' in options.parts else None
        fixed = pool.map_async(fixed_run, fixed_runs)
        drawn = [row for rows in pool.map(drawn_run, runs) for row in rows]
        fixed = fixed.get()
        if locked is not None:
            pairs, values, restarts = locked.get()

    failed = 0
    if locked is not None:
        target = coefficient(F1)
        print('strongest: part 1, f1 = %.6f fs and f2 = %.6f fs, k = 4, MU %d, target %.1f, bound %d LSB' %
              (F1, F2, MU, target, BOUND))
        for c in range(sm.NUM_CHANNELS):
            reads = [values[n][c] for n in sorted(values)]
            outside = [a for a in reads if abs(a - target) > BOUND]
            failed += len(outside)
            print('strongest: channel %d phases %.6f %.6f: %d reads from %d to %d, outside %d, restarts %d' %
                  (c, pairs[c][2], pairs[c][3], len(reads), min(reads), max(reads), len(outside),
                   sum(1 for ch, _, _ in restarts if ch == c)))
    for fs in (120.0, 135.0):
        for k in (1, 2, 3, 4):
            for kind in ('random', 'locked'):
                rows = [r for r in drawn if r[0] == fs and r[1] == k and (r[2] == 'random') == (kind == 'random')]
                if not rows:
                    continue
                on_strong = sum(len(r[6]) for r in rows)
                late = sum(len(r[9]) for r in rows)
                shallow = sum(len(r[10]) for r in rows)
                worse = sum(len(r[11]) for r in rows)
                failed += on_strong + (late + worse if close else 0)
                print('strongest: part 2, %.0f and %.0f counts, %5.1f MHz k=%d %-6s pairs %3d, restarts %3d, '
                      'on the strongest %d, after sample %d %d, reads less than 6 dB down %d%s, '
                      'nulls ending nearer the stronger %d' %
                      (levels[0], levels[1], fs, k, kind, len(rows), sum(r[5] for r in rows), on_strong,
                       FIRST_READ, late, shallow,
                       ' (where tracking alone leaves 6 dB or more %d)' % worse if close else '',
                       sum(r[8] for r in rows)))
                for r in rows:
                    for n, a in r[6]:
                        print('strongest:   restart on the strongest: %s %.2f and %.2f MHz, sample %d, '
                              'coefficient %d' % (r[2], r[3], r[4], n, a))
                    if close and (r[9] or r[11]):
                        print('strongest:   %s %.2f and %.2f MHz: restarts after sample %d at %s, '
                              'reads less than 6 dB down where tracking alone leaves 6 dB or more %s' %
                              (r[2], r[3], r[4], FIRST_READ, ' '.join(str(n) for n, _ in r[9]) or '-',
                               ' '.join(str(a) for a in r[11]) or '-'))
    for k, weak, values, restarts in fixed:
        reads = sorted(values)
        late = [(c, n, a) for c, n, a in restarts if n >= FIRST_READ]
        shallow = sum(1 for n in reads for a in values[n] if response(a, k, FIXED_F1) > 0.5)
        failed += len(late) + shallow
        print('strongest: part 3, 1000 counts at 50 MHz and %.0f at 20 MHz of 135 MHz, k=%d: restarts %d, '
              'after sample %d %d, %d reads of 8 channels, less than 6 dB down %d, channel 0 read %s' %
              (weak, k, len(restarts), FIRST_READ, len(late), len(reads), shallow,
               ' '.join(str(values[n][0]) for n in reads)))
    print('strongest: %s' % ('FAIL, %d faults' % failed if failed else 'PASS'))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
