#!/usr/bin/env python3
"""Write the covariance unit test scripts tests/cases/cov_*.hex from the reference model.

Each script line is a 128-bit command with its opcode in bits 127:124:

  1 beat      data 95:0, subband 101:96, pilot 102, row 104:103, idle cycles before it 111:105
  2 config    k_gram 3:0, k_res 11:8
  3 sync      wait for the folded set count 15:0, then compare dropped sets 31:16 and beats 47:32
  4 load      subband 5:0, residual trace 37:12, followed by 16 value lines
  5 value     expected value 23:0
  6 mtest     memory test mode for 15:0 cycles, then the end pulse; with bit 16 set it starts in traffic,
              and the bench takes the folded set count 47:32 as its own, because sets in flight are dropped
  7 reset     core reset for 15:0 cycles; bit 16 and the count 47:32 as for mtest
  8 update    expected subband 5:0 of the next update pulse, in order; with bit 8 set, 17 value
              lines follow (Gram v0-v15 and the trace after the update) for loads at random times
  9 store     subband 5:0, followed by 32 value lines (Gram v0-v15, residual v0-v15)
  a power     residual diagonal of subband 5:0 must lie in [23:0 at 35:12, 59:36]
  f end
"""

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)

from model import msel_model as model  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))


class Script:
    def __init__(self, name, seed, k_gram=4, k_res=6, history=False):
        self.name = name
        self.history = history
        self.rng = random.Random(seed)
        self.lines = []
        self.selector = model.Selector()
        self.folded = 0
        self.written = set()
        self.set_config(k_gram, k_res)

    def emit(self, op, fields=0):
        self.lines.append((op << 124) | fields)

    def set_config(self, k_gram, k_res):
        self.sync()
        self.emit(2, k_gram | (k_res << 8))
        self.selector.cfg["AVG"] = k_gram | (k_res << 8)

    # estimator traffic

    def sample(self, scale=2047):
        rng = self.rng
        if rng.random() < 0.05:
            return (rng.choice([-2048, 2047]), rng.choice([-2048, 2047]))
        return (rng.randint(-scale - 1, scale), rng.randint(-scale - 1, scale))

    def row(self, scale=2047):
        return [self.sample(scale) for _ in range(4)]

    def gap(self):
        r = self.rng.random()
        if r < 0.6:
            return 0
        if r < 0.9:
            return self.rng.randint(1, 3)
        return self.rng.randint(4, 40)

    def beat(self, samples, subband, pilot, row, gap=None):
        if gap is None:
            gap = self.gap()
        data = model.pack_beat(samples)
        fields = data | (subband << 96) | (pilot << 102) | (row << 103) | (gap << 105)
        self.emit(1, fields)
        done = self.selector.accept_beat(data, subband, pilot, row)
        if done is not None:
            self.folded += 1
            self.written.add(done)
            cov = self.selector.cov
            self.emit(8, done | (int(self.history) << 8))
            if self.history:
                for v in cov.gram(done) + [cov.trace(done)]:
                    self.emit(5, v & 0x3FFFFFF)

    def full_set(self, subband, h=None, r=None):
        h = h or [self.row() for _ in range(4)]
        r = r or self.row()
        for i in range(4):
            self.beat(h[i], subband, 0, i)
        self.beat(r, subband, 1, 0)

    # checkpoints

    def sync(self):
        sel = self.selector
        self.emit(3, self.folded | (sel.dropped_sets << 16) | (sel.dropped_beats << 32))

    def load(self, subband):
        self.sync()
        cov = self.selector.cov
        self.emit(4, subband | (cov.trace(subband) << 12))
        for v in cov.gram(subband):
            self.emit(5, v & 0xFFFFFF)

    def memory_test(self, cycles=60):
        self.sync()
        self.emit(6, cycles)
        self.selector.memory_test_start()
        self.selector.memory_test_end()

    def memory_test_in_traffic(self, cycles=60):
        # sets that were still buffered or folding are lost, so every average is written afresh afterwards
        self.emit(6, cycles | (1 << 16) | (self.folded << 32))
        self.selector.memory_test_start()
        self.selector.memory_test_end()
        subbands = sorted(self.written)
        self.rng.shuffle(subbands)
        for subband in subbands:
            self.full_set(subband)

    def reset(self, cycles=4):
        self.sync()
        self.emit(7, cycles)
        self.selector.reset_core()

    def reset_in_traffic(self, cycles=4):
        self.emit(7, cycles | (1 << 16) | (self.folded << 32))
        self.selector.reset_core()
        subbands = sorted(self.written)
        self.rng.shuffle(subbands)
        for subband in subbands:
            self.full_set(subband)

    def power(self, subband, low, high):
        self.emit(10, subband | (low << 12) | (high << 36))

    def finish(self):
        self.sync()
        cov = self.selector.cov
        for s in sorted(self.written):
            self.emit(9, s)
            for v in cov.gram(s) + cov.residual(s):
                self.emit(5, v & 0xFFFFFF)
        self.emit(15)

    def write(self, folder, corrupt=False):
        lines = list(self.lines)
        if corrupt:
            # flip one bit of the last stored value
            index = max(i for i, line in enumerate(lines) if line >> 124 == 5)
            lines[index] ^= 1 << 3
        path = os.path.join(folder, self.name)
        with open(path, "w") as out:
            out.write("// generated by tests/cases/gen_cov_cases.py, do not edit\n")
            for line in lines:
                out.write("%032x\n" % line)
        return path


def sync_case(folder, corrupt):
    s = Script("cov_sync.hex", seed=11, history=True)
    rng = s.rng

    # stray beats while hunting after reset
    s.beat(s.row(), 3, 0, 2)
    s.beat(s.row(), 3, 1, 0)
    s.beat(s.row(), 9, 0, 1)

    # ordinary traffic with repeats of one subband back to back
    for _ in range(40):
        s.full_set(rng.randrange(64))
    for _ in range(4):
        s.full_set(17)
    s.load(17)

    # wrong row, then stray beats while hunting
    s.beat(s.row(), 20, 0, 0)
    s.beat(s.row(), 20, 0, 2)
    s.beat(s.row(), 20, 0, 3)
    s.beat(s.row(), 20, 1, 0)
    s.full_set(20)

    # a row 0 beat in the middle of a set starts a new set
    s.beat(s.row(), 21, 0, 0)
    s.beat(s.row(), 21, 0, 1)
    s.full_set(22)

    # subband change inside a set
    s.beat(s.row(), 23, 0, 0)
    s.beat(s.row(), 24, 0, 1)
    s.full_set(23)

    # residual with a nonzero row, pilot where a channel row belongs, channel row where the residual belongs
    h = [s.row() for _ in range(4)]
    for i in range(4):
        s.beat(h[i], 25, 0, i)
    s.beat(s.row(), 25, 1, 2)
    s.beat(s.row(), 26, 0, 0)
    s.beat(s.row(), 26, 0, 1)
    s.beat(s.row(), 26, 1, 0)
    s.full_set(27)
    for i in range(4):
        s.beat(h[i], 28, 0, i)
    s.beat(h[0], 28, 0, 0)
    s.beat(h[1], 28, 0, 1)
    s.beat(h[2], 28, 0, 2)
    s.beat(h[3], 28, 0, 3)
    s.beat(s.row(), 28, 1, 0)
    s.load(28)
    s.load(23)

    # other shifts, including the extremes
    s.set_config(10, 0)
    for _ in range(30):
        s.full_set(rng.choice([17, 20, 22, 23, 28, rng.randrange(64)]))
    s.load(17)
    s.set_config(0, 10)
    for _ in range(30):
        s.full_set(rng.choice([17, 20, 22, 23, 28, rng.randrange(64)]))
    s.load(22)
    s.set_config(7, 3)

    # memory test in the middle of a set; the rest of that set is dropped beat by beat
    h = [s.row() for _ in range(4)]
    s.beat(h[0], 30, 0, 0)
    s.beat(h[1], 30, 0, 1)
    s.memory_test()
    s.beat(h[2], 30, 0, 2)
    s.beat(h[3], 30, 0, 3)
    s.beat(s.row(), 30, 1, 0)
    for _ in range(20):
        s.full_set(rng.choice([17, 30, rng.randrange(64)]))
    s.load(30)

    # core reset in the middle of a set
    s.beat(s.row(), 31, 0, 0)
    s.reset()
    s.beat(s.row(), 31, 0, 1)
    for _ in range(20):
        s.full_set(rng.choice([17, 31, rng.randrange(64)]))
    s.load(31)

    # dense traffic against the buffer
    for _ in range(60):
        subband = rng.choice([5, 6, rng.randrange(64)])
        h = [s.row() for _ in range(4)]
        r = s.row()
        for i in range(4):
            s.beat(h[i], subband, 0, i, gap=0)
        s.beat(r, subband, 1, 0, gap=0)
    s.load(5)
    s.load(6)

    # memory test while the buffer is full and sets are folding
    for _ in range(6):
        s.full_set(rng.choice([5, 6, 17]))
    s.memory_test_in_traffic()
    s.load(17)

    # core reset of minimum length while sets are folding
    for _ in range(6):
        s.full_set(rng.choice([5, 6, 17]))
    s.reset_in_traffic()
    s.load(6)

    s.finish()
    return s.write(folder, corrupt)


def dither_case(folder, corrupt):
    # R1: small residual noise at the longest average must not decay
    s = Script("cov_dither.hex", seed=23, k_gram=10, k_res=10)
    rng = s.rng
    noisy = 7
    other = 40
    power = 200
    amplitude = (8 * power / 2) ** 0.5

    def noise():
        return [(round(rng.gauss(0, amplitude)), round(rng.gauss(0, amplitude))) for _ in range(4)]

    # start every diagonal at the target power: |40|^2 / 8 = 200
    start = [(40, 0)] * 4
    channel = [s.row(600) for _ in range(4)]
    s.full_set(noisy, h=channel, r=start)
    s.full_set(other, r=start)

    for n in range(1000):
        if n % 4 == 3:
            s.full_set(other, r=noise())
        else:
            h = [[(re + rng.randint(-8, 8), im + rng.randint(-8, 8)) for re, im in row] for row in channel]
            s.full_set(noisy, h=h, r=noise())
        if n % 250 == 249:
            s.load(noisy)

    low = int(power * 0.9)
    high = int(power * 1.1)
    for subband in (noisy, other):
        diagonal = s.selector.cov.residual(subband)[:4]
        if not all(low <= v <= high for v in diagonal):
            raise SystemExit("model average %s of subband %d is outside [%d, %d]" % (diagonal, subband, low, high))
        s.power(subband, low, high)

    s.finish()
    return s.write(folder, corrupt)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--corrupt", action="store_true", help="flip one expected value, for checking the bench")
    parser.add_argument("--only", choices=["sync", "dither"])
    parser.add_argument("--out", default=HERE, help="output folder (default: this folder)")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    if args.only in (None, "sync"):
        print(sync_case(args.out, args.corrupt))
    if args.only in (None, "dither"):
        print(dither_case(args.out, args.corrupt))


if __name__ == "__main__":
    main()
