#!/usr/bin/env python3
"""Noise alone, then two carriers, the weaker at the null that the noise left: through the reference
model's eight notches with the shared check at k = 4, MU 5 and 120 MHz.

    tests/notch/noise_first.py [--jobs J] [--seeds S,S,...]

COEF is written 0, DELAY 0 and FREEZE 0 on every channel. Case A: Gaussian noise of 300 counts rms
for samples 0 to 59,999. At sample 59,000 each channel's COEF gives its null f2 =
acos(-COEF / 512) fs / (2 pi), and f1 is drawn from 6 to 54 MHz, at least 12 MHz from f2. From
sample 60,000 on each channel takes 1200 sin(2 pi f1 n / fs + c) + 600 sin(2 pi f2 n / fs) with
noise of 8 counts rms, rounded and saturated to 12 bits. Case B: the same with noise of 100 counts
rms, alone up to sample 39,999 (COEF taken at sample 39,000) and under both carriers from sample
40,000 on. 100,000 samples after the carriers appear the run reads each COEF, sets FREEZE and
measures the carrier at f1 in the output (u / 4) over the next 4,096 samples. It fails when a
COEF lies more than 14 LSB from -2 cos(2 pi f1 / fs) 256 or the carrier at f1 is less than 6 dB
down with the coefficient frozen.
"""

import argparse
import math
import multiprocessing
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.environ.get('SBFT_MODEL_DIR', os.path.join(HERE, '..', '..', 'model')))

import sbft_model as sm  # noqa: E402

FS = 120.0
BOUND = 14
AFTER = 100000
MEASURE = 4096
CASES = {'A': (300.0, 60000, 8.0), 'B': (100.0, 40000, 100.0)}


def coefficient(freq, fs):
    return -2.0 * math.cos(2 * math.pi * freq / fs) * 256


def amplitude(values, freq, fs):
    re = sum(v * math.cos(2 * math.pi * freq / fs * n) for n, v in enumerate(values))
    im = sum(v * math.sin(2 * math.pi * freq / fs * n) for n, v in enumerate(values))
    return 2.0 * math.hypot(re, im) / len(values)


def clip(value):
    return max(-2048, min(2047, int(round(value))))


def signed_coef(value):
    return value - 1024 if value >= 512 else value


def one_run(args):
    case, seed = args
    noise, start, floor = CASES[case]
    rng = random.Random(seed)
    model = sm.Model()
    model.write(0x004, 3 | 5 << 4)
    for c in range(sm.NUM_CHANNELS):
        model.write(0x060 + 4 * c, 0)
        model.write(0x040 + 4 * c, 0)
    f1 = [0.0] * sm.NUM_CHANNELS
    f2 = [0.0] * sm.NUM_CHANNELS
    for n in range(start):
        if n == start - 1000:
            for c in range(sm.NUM_CHANNELS):
                coef = signed_coef(model.read(0x040 + 4 * c)[0])
                f2[c] = math.acos(max(-1.0, min(1.0, -coef / 512.0))) * FS / (2 * math.pi)
                while True:
                    f1[c] = rng.uniform(6.0, 54.0)
                    if abs(f1[c] - f2[c]) >= 12.0:
                        break
        model.sample([clip(rng.gauss(0.0, noise)) for _ in range(sm.NUM_CHANNELS)])

    def carriers(n):
        return [clip(1200.0 * math.sin(2 * math.pi * f1[c] * n / FS + c) + 600.0 * math.sin(2 * math.pi * f2[c] * n / FS)
                     + rng.gauss(0.0, floor)) for c in range(sm.NUM_CHANNELS)]

    before = list(model.restarts)
    for n in range(start, start + AFTER):
        model.sample(carriers(n))
    coefs = [signed_coef(model.read(0x040 + 4 * c)[0]) for c in range(sm.NUM_CHANNELS)]
    model.write(0x004, 3 | 5 << 4 | 0xFF << 8)
    outputs = [[] for _ in range(sm.NUM_CHANNELS)]
    for n in range(start + AFTER, start + AFTER + MEASURE):
        u = model.sample(carriers(n))[4]
        for c in range(sm.NUM_CHANNELS):
            outputs[c].append(u[c] / 4.0)
    rows = []
    for c in range(sm.NUM_CHANNELS):
        need = coefficient(f1[c], FS)
        level = 20 * math.log10(max(amplitude(outputs[c], f1[c], FS), 1e-6) / 1200.0)
        ok = abs(coefs[c] - need) <= BOUND and level <= -6.0
        rows.append((case, seed, c, f1[c], f2[c], coefs[c], need, level, model.restarts[c] - before[c], ok))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--jobs', type=int, default=4)
    parser.add_argument('--seeds', default='7070,7071')
    options = parser.parse_args()
    runs = [(case, int(seed)) for case in 'AB' for seed in options.seeds.split(',')]
    with multiprocessing.Pool(min(options.jobs, len(runs))) as pool:
        results = [row for rows in pool.map(one_run, runs) for row in rows]
    failed = 0
    for case, seed in runs:
        rows = [r for r in results if r[0] == case and r[1] == seed]
        off = [r for r in rows if not r[9]]
        failed += len(off)
        worst = max(rows, key=lambda r: abs(r[5] - r[6]))
        print('noise-first: case %s seed %d  %d of %d channels on the 1200 counts, worst channel %d: COEF %d for '
              '%.1f (%.2f MHz, null at %.2f MHz before), %+.1f dB frozen; restarts after the change %s'
              % (case, seed, len(rows) - len(off), len(rows), worst[2], worst[5], worst[6], worst[3], worst[4],
                 worst[7], ' '.join(str(r[8]) for r in rows)))
        for r in off:
            print('noise-first:   channel %d COEF %d for %.1f, %+.1f dB frozen' % (r[2], r[5], r[6], r[7]))
    print('noise-first: %s' % ('FAIL, %d channels off the 1200 counts' % failed if failed else 'PASS'))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
