#!/usr/bin/env python3
"""Writes the commands and the expected per-sample state of the shared notch check for
check_trace_tb.v, from the reference model.

    tests/notch/check_trace.py OUT_DIR

The input: at k = 4 and MU 7 from COEF 0, the pair of 0.169415 fs and (1 - 0.169415) / 3 fs,
1200 and 600 counts, on every channel with two sets of phases; then on each channel 600 counts
alone until the null has settled, and 1200 counts at another frequency beside them, so that the
check restarts the channels; then the same two carriers at k = 3, 2 and 1; then noise alone at
k = 4, which the check restarts once on each channel and then holds, and after COEF writes to
channels 0 to 3 restarts those once more. About one sample in
twenty is followed by a gap of one to three cycles. For every sample the file holds the model's
eight tick counts before the sample's step, its restart vector and the check's sum after the
sample, in the order {counts[7..0], restart[7:0], sum[23:0]}.
"""

import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.environ.get('SBFT_MODEL_DIR', os.path.join(HERE, '..', '..', 'model')))

import sbft_model as sm  # noqa: E402

OP_SAMPLE, OP_GAP, OP_WRITE, OP_END = 0, 1, 2, 3
NOTCH = 0x004
FIRST = [30.2, 10.5, 47.0, 20.0, 40.5, 14.0, 52.0, 25.5]
SECOND = [8.0, 44.0, 18.5, 50.5, 9.5, 36.0, 22.0, 53.0]
PHASES = [(0.854495, 0.694952), (6.206452, 3.135701)]
F1 = 0.169415
F2 = (1.0 - F1) / 3.0


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    rng = random.Random(6060)
    model = sm.Model()
    commands = []
    expected = []

    def write(addr, data):
        model.write(addr, data)
        commands.append(OP_WRITE << 120 | addr << 32 | data)

    def sample(channels):
        counts = [notch.acquire_count for notch in model.notch]
        before = list(model.restarts)
        model.sample(channels)
        restart = sum(1 << c for c in range(8) if model.restarts[c] != before[c])
        packed = 0
        for c, value in enumerate(channels):
            packed |= (value & 0xFFF) << (12 * c)
        commands.append(OP_SAMPLE << 120 | packed)
        word = 0
        for c in range(8):
            word |= counts[c] << (32 + 5 * c)
        expected.append(word | restart << 24 | (model.check_sum & 0xFFFFFF))
        if rng.random() < 0.05:
            commands.append(OP_GAP << 120 | rng.randrange(1, 4))

    def run(count, carriers):
        """carriers: per channel a list of (amplitude, frequency in fs, phase)"""
        for _ in range(count):
            n = model.count
            channels = []
            for c in range(8):
                value = sum(amp * math.sin(2 * math.pi * freq * n + phase) for amp, freq, phase in carriers[c])
                value += rng.gauss(0.0, 8.0)
                channels.append(max(-2048, min(2047, int(round(value)))))
            sample(channels)

    write(NOTCH, 3 | 7 << 4)
    for c in range(8):
        write(0x040 + 4 * c, 0)
    run(7000, [[(1200.0, F1, PHASES[c % 2][0]), (600.0, F2, PHASES[c % 2][1])] for c in range(8)])

    for c in range(8):
        write(0x040 + 4 * c, 0)
    first = [[(600.0, FIRST[c] / 120.0, 0.3 * c)] for c in range(8)]
    run(4300, first)
    both = [first[c] + [(1200.0, SECOND[c] / 120.0, 1.1 * c)] for c in range(8)]
    restarts = sum(model.restarts)
    run(7000, both)
    if sum(model.restarts) == restarts:
        raise SystemExit('check_trace: the change of the strongest carrier restarted no channel')
    for ksel in (2, 1, 0):
        write(NOTCH, ksel | 7 << 4)
        run(1500, both)

    # noise of 400 counts rms alone, whose windows sum above 0: each channel is restarted once and
    # then held through its later judged windows, until a COEF write on channels 0 to 3 frees them
    write(NOTCH, 3 | 7 << 4)

    def noise(count):
        for _ in range(count):
            sample([max(-2048, min(2047, int(round(rng.gauss(0.0, 400.0))))) for _ in range(8)])

    before = list(model.restarts)
    noise(16000)
    once = [a - b for a, b in zip(model.restarts, before)]
    if once != [1] * 8:
        raise SystemExit('check_trace: noise alone restarted the channels %s times, not once each' % once)
    for c in range(4):
        write(0x040 + 4 * c, 0)
    before = list(model.restarts)
    noise(10000)
    again = [a - b for a, b in zip(model.restarts, before)]
    if again != [1] * 4 + [0] * 4:
        raise SystemExit('check_trace: after the COEF writes the channels were restarted %s times' % again)
    commands.append(OP_END << 120)

    with open(os.path.join(out, 'cmd.hex'), 'w') as handle:
        handle.write(''.join('%032x\n' % word for word in commands))
    with open(os.path.join(out, 'expect.hex'), 'w') as handle:
        handle.write(''.join('%018x\n' % word for word in expected))
    print('check_trace: %d samples, %d commands, %d restarts in the model' %
          (len(expected), len(commands), sum(model.restarts)))


if __name__ == '__main__':
    main()
