#!/usr/bin/env python3
"""A change of the strongest carrier after the null has settled, through the reference model's
eight notches with the shared check, at every k and both sampling rates.

    tests/notch/follow.py [--jobs J] [--seed S] [--levels S,W]

With the levels S and W, 1200 and 600 counts unless given: case A: W at f2 alone, then from sample
40,000 on S at f1 beside it. Case B: S at f2 and W at f1, then from sample 40,000 on S / 4 at f2.
In case B the carrier at f1 is the strongest after the change by W / (S / 4), 6 dB or more, and
in case A by S / W. f1 and f2 lie anywhere from 6 to 54 MHz, at least 8 MHz
apart, with noise of 8 counts rms; MU 5, COEF written 0 at the start, FREEZE 0. Each of the eight
channels has a pair of its own. At sample 100,000 the run reads each coefficient and measures the
carrier at f1 in the output (u / 4) over the last 4,096 samples, with the coefficient adapting.
The run fails when a null lies nearer f2 than f1 at sample 100,000, except in case A with S below
2 W, two carriers closer in level than the check tells apart: there the same inputs also run
through a model whose check never restarts a channel, tracking alone, and the run fails when
neither carrier leaves the output at least 6 dB down in the last 4,096 samples while one of them
does so with tracking alone, or when the channel is restarted more than once after the change.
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
from sweep import coefficient  # noqa: E402

CHANGE = 40000
TOTAL = 100000
WINDOW = 4096
MU = 5


def amplitude(values, freq, fs):
    re = sum(v * math.cos(2 * math.pi * freq / fs * n) for n, v in enumerate(values))
    im = sum(v * math.sin(2 * math.pi * freq / fs * n) for n, v in enumerate(values))
    return 2.0 * math.hypot(re, im) / len(values)


def simulate(fs, k, case, seed, strong, weak):
    rng = random.Random(seed)
    pairs = []
    while len(pairs) < sm.NUM_CHANNELS:
        f1, f2 = rng.uniform(6.0, 54.0), rng.uniform(6.0, 54.0)
        if abs(f1 - f2) >= 8.0:
            pairs.append((f1, f2, rng.uniform(0, 2 * math.pi), rng.uniform(0, 2 * math.pi)))
    model = sm.Model()
    model.ksel = k - 1
    model.mu = MU
    model.freeze = 0
    for c in range(sm.NUM_CHANNELS):
        model.notch[c].write_coef(0)
    outputs = [[] for _ in range(sm.NUM_CHANNELS)]
    at_change = None
    restarts_before = None
    for n in range(TOTAL):
        if case == 'A':
            amp1, amp2 = (0.0, weak) if n < CHANGE else (strong, weak)
        else:
            amp1, amp2 = (weak, strong) if n < CHANGE else (weak, strong / 4)
        channels = []
        for f1, f2, p1, p2 in pairs:
            value = (amp1 * math.sin(2 * math.pi * f1 / fs * n + p1)
                     + amp2 * math.sin(2 * math.pi * f2 / fs * n + p2) + rng.gauss(0.0, 8.0))
            channels.append(max(-2048, min(2047, int(round(value)))))
        if n == CHANGE:
            at_change = [notch.a_reg for notch in model.notch]
            restarts_before = list(getattr(model, 'restarts', [0] * sm.NUM_CHANNELS))
        u = model.sample(channels)[4]
        if n >= TOTAL - WINDOW:
            for c in range(sm.NUM_CHANNELS):
                outputs[c].append(u[c] / 4.0)
    return pairs, model, outputs, at_change, restarts_before


def rests(outputs, f1, f2, fs, strong, weak):
    """Whether one of the two carriers leaves the output at least 6 dB down."""
    return min(amplitude(outputs, f1, fs) / strong, amplitude(outputs, f2, fs) / weak) <= 0.5


def one_run(args):
    fs, k, case, seed, levels = args
    strong, weak = levels
    pairs, model, outputs, at_change, restarts_before = simulate(fs, k, case, seed, strong, weak)
    # a model without the shared check (release 2.2's) has no restart count; the test runs on it
    restarts = getattr(model, 'restarts', [0] * sm.NUM_CHANNELS)
    close = case == 'A' and strong < 2 * weak
    alone = None
    if close:
        # tracking alone is the reference: the same inputs through a model without restarts
        saved = dict(sm.CHECK_WEIGHT)
        try:
            for key in sm.CHECK_WEIGHT:
                # a weight this large keeps every window's sum below 0
                sm.CHECK_WEIGHT[key] = 1 << 20
            alone = simulate(fs, k, case, seed, strong, weak)[2]
        finally:
            sm.CHECK_WEIGHT.update(saved)
    rows = []
    for c, (f1, f2, _, _) in enumerate(pairs):
        final = model.notch[c].a_reg
        left = amplitude(outputs[c], f1, fs)
        level = strong if case == 'A' else weak
        nearer = abs(final - coefficient(f1, fs)) < abs(final - coefficient(f2, fs))
        if close:
            # the null rests on one of the two carriers wherever tracking alone keeps it there,
            # and is not moved off both again and again
            ok = ((rests(outputs[c], f1, f2, fs, strong, weak) or not rests(alone[c], f1, f2, fs, strong, weak))
                  and restarts[c] - restarts_before[c] <= 1)
        else:
            ok = nearer
        rows.append((fs, k, case, c, f1, f2, at_change[c], final, coefficient(f1, fs),
                     20 * math.log10(max(left, 1e-6) / level), restarts[c], ok))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--jobs', type=int, default=4)
    parser.add_argument('--seed', type=int, default=2028)
    parser.add_argument('--levels', default='1200,600', help='S,W in counts')
    options = parser.parse_args()
    levels = tuple(float(v) for v in options.levels.split(','))
    close = levels[0] < 2 * levels[1]
    runs = []
    for fs in (135.0, 120.0):
        for k in (1, 2, 3, 4):
            for case in 'AB':
                runs.append((fs, k, case, options.seed * 1000 + int(fs) * 10 + k * 2 + (case == 'B'), levels))
    with multiprocessing.Pool(options.jobs) as pool:
        results = [row for rows in pool.map(one_run, runs) for row in rows]
    failed = 0
    for fs in (135.0, 120.0):
        for k in (1, 2, 3, 4):
            for case in 'AB':
                rows = [r for r in results if r[0] == fs and r[1] == k and r[2] == case]
                worst = max(rows, key=lambda r: r[9])
                off = sum(not r[11] for r in rows)
                failed += off
                rule = ('resting on one carrier' if close and case == 'A'
                        else 'nearer the new strongest carrier')
                print('follow: %.0f and %.0f counts, %5.1f MHz k=%d case %s  %d of %d nulls %s, '
                      'its level worst %+6.1f dB, median %+6.1f dB, restarts %s' %
                      (levels[0], levels[1], fs, k, case, len(rows) - off, len(rows), rule, worst[9],
                       sorted(r[9] for r in rows)[len(rows) // 2], ' '.join(str(r[10]) for r in rows)))
                print('follow:                         worst channel %d: %.2f MHz (needs %.1f) with %.2f MHz, '
                      'coefficient %d at the change and %d at the end' %
                      (worst[3], worst[4], worst[8], worst[5], worst[6], worst[7]))
    print('follow: %s' % ('FAIL, %d nulls failed their rule' % failed if failed else 'PASS'))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
