#!/usr/bin/env python3
"""Writes the commands and the expected per-sample state of the shared notch check for
check_trace_tb.v, from the reference model.

    tests/notch/check_trace.py OUT_DIR

The input: at k = 4 and MU 7 from COEF 0, the pair of 0.169415 fs and (1 - 0.169415) / 3 fs,
1200 and 600 counts, on every channel with two sets of phases; then on each channel 600 counts
alone until the null has settled, and 1200 counts at another frequency beside them, so that the
check restarts the channels; then the same two carriers at k = 3, 2 and 1; then noise alone at
k = 4, which the check restarts on each channel whenever its tick count is back at 31, with COEF
writes to channels 0 to 3 that set their counts to 0; then 600 counts at each channel's null and
1200 counts away from it: every channel that tracks the 600 counts is restarted, and every null
settles on the 1200 counts. About one sample in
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

    # noise of 400 counts rms alone, whose windows sum above 0: the check restarts each channel
    # whenever its tick count has come back to 31; COEF writes to channels 0 to 3 set their counts to
    # 0, so those are not judged in the next 7,936 samples
    write(NOTCH, 3 | 7 << 4)

    def noise(count):
        for _ in range(count):
            sample([max(-2048, min(2047, int(round(rng.gauss(0.0, 400.0))))) for _ in range(8)])

    before = list(model.restarts)
    noise(20000)
    again = [a - b for a, b in zip(model.restarts, before)]
    if min(again) < 2:
        raise SystemExit('check_trace: noise alone restarted the channels %s times, not twice or more each' % again)
    for c in range(4):
        write(0x040 + 4 * c, 0)
    before = list(model.restarts)
    noise(7000)
    after = [a - b for a, b in zip(model.restarts, before)]
    if any(after[:4]):
        raise SystemExit('check_trace: channels restarted within 7,000 samples of their COEF writes: %s' % after)

    # then, on each channel, 600 counts at its present null and 1200 counts 12 MHz or more away:
    # the check restarts every channel, whatever restarted it before, and the null settles on the
    # 1200 counts within 14 LSB
    nulls = []
    for c in range(8):
        coef = model.notch[c].a_reg
        coef = coef - 1024 if coef >= 512 else coef
        nulls.append(math.acos(max(-1.0, min(1.0, -coef / 512.0))) / (2 * math.pi))
    strong = [(nulls[c] + (0.15 if nulls[c] < 0.25 else -0.15)) for c in range(8)]
    pair = [[(1200.0, strong[c], 0.7 * c), (600.0, nulls[c], 0.0)] for c in range(8)]
    # a channel still in acquisition when the carriers appear may settle on the 1200 counts by
    # itself; every channel that tracks then, on the 600 counts at its null, must be restarted
    tracking = [notch.acquire_count >= sm.ACQUIRE_TICKS for notch in model.notch]
    before = list(model.restarts)
    run(14000, pair)
    after = [a - b for a, b in zip(model.restarts, before)]
    if not any(tracking) or any(t and not r for t, r in zip(tracking, after)):
        raise SystemExit('check_trace: tracking channels %s, restarted by the 1200-count carrier %s times'
                         % (tracking, after))
    for c in range(8):
        coef = model.notch[c].a_reg
        coef = coef - 1024 if coef >= 512 else coef
        need = -2.0 * math.cos(2 * math.pi * strong[c]) * 256
        if abs(coef - need) > 14:
            raise SystemExit('check_trace: channel %d ended at COEF %d, %.1f for the 1200 counts' % (c, coef, need))
    commands.append(OP_END << 120)

    with open(os.path.join(out, 'cmd.hex'), 'w') as handle:
        handle.write(''.join('%032x\n' % word for word in commands))
    with open(os.path.join(out, 'expect.hex'), 'w') as handle:
        handle.write(''.join('%018x\n' % word for word in expected))
    print('check_trace: %d samples, %d commands, %d restarts in the model' %
          (len(expected), len(commands), sum(model.restarts)))


if __name__ == '__main__':
    main()
