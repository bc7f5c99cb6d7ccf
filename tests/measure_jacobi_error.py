#!/usr/bin/env python3
import argparse
import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

from model import msel_model as mm


def sample(rng, amplitude):
    return complex(rng.gauss(0, amplitude), rng.gauss(0, amplitude))


def quantize(matrix):
    limit = 2047
    rows = []
    for i in range(4):
        row = []
        for j in range(4):
            re = max(-limit - 1, min(limit, int(round(matrix[i][j].real))))
            im = max(-limit - 1, min(limit, int(round(matrix[i][j].imag))))
            row.append((re, im))
        rows.append(row)
    return rows


def scaled(matrix, rng):
    peak = max(max(abs(v.real), abs(v.imag)) for row in matrix for v in row)
    if peak == 0:
        return matrix
    target = rng.choice([2047, 1500, 700, 300, 100, 30])
    return [[v * target / peak for v in row] for row in matrix]


def full_rank(rng):
    return quantize(scaled([[sample(rng, 1.0) for _ in range(4)] for _ in range(4)], rng))


def line_of_sight(rng):
    spacing = rng.uniform(0.3, 1.0)
    matrix = [[np.exp(-1j * np.pi * spacing * (i - j) ** 2 / 4) * (1 + 0.05 * sample(rng, 1.0))
               for j in range(4)] for i in range(4)]
    return quantize(scaled(matrix, rng))


def rank_limited(rng, rank):
    # integer factors keep the product exactly rank-deficient, so no rescaling after the product
    limit = int((2047 / (2 * rank)) ** 0.5)
    scale = rng.choice([2, 5, limit // 2, limit])
    left = [[complex(rng.randint(-scale, scale), rng.randint(-scale, scale)) for _ in range(rank)] for _ in range(4)]
    right = [[complex(rng.randint(-scale, scale), rng.randint(-scale, scale)) for _ in range(4)] for _ in range(rank)]
    matrix = [[sum(left[i][n] * right[n][j] for n in range(rank)) for j in range(4)] for i in range(4)]
    return quantize(matrix), rank


def duplicated_rows(rng, rank):
    base = [[sample(rng, 1.0) for _ in range(4)] for _ in range(rank)]
    matrix = [base[i % rank] for i in range(4)]
    return quantize(scaled(matrix, rng)), rank


def clustered(rng):
    groups = rng.choice([(1, 1, 1e-3, 0), (1, 0.999, 0.5, 0.5), (1, 1, 1, 1), (1, 1e-2, 1e-2, 0), (1, 0.3, 0.3, 0.3)])
    unitary, _ = np.linalg.qr(np.array([[sample(rng, 1.0) for _ in range(4)] for _ in range(4)]))
    matrix = np.diag(np.sqrt(groups)) @ unitary.conj().T
    return quantize(scaled(matrix.tolist(), rng))


def full_scale_rank_one(rng):
    column = [complex(rng.choice([-2048, 2047]), rng.choice([-2048, 2047])) for _ in range(4)]
    return quantize([[column[i]] * 4 for i in range(4)]), 1


def hermitian_words(rng):
    store = {}
    for j in range(4):
        store[(j, j)] = (rng.randint(-1000, 8191), 0)
        for k in range(j + 1, 4):
            store[(j, k)] = (rng.randint(-4000, 4000), rng.randint(-4000, 4000))
    return store


def word_matrix(store):
    matrix = np.zeros((4, 4), dtype=complex)
    for (j, k), (re, im) in store.items():
        matrix[j, k] = complex(re, im)
        matrix[k, j] = complex(re, -im)
    return matrix


def exact_gram(h):
    matrix = np.array([[complex(re, im) for re, im in row] for row in h])
    return matrix.conj().T @ matrix


class Figures:
    def __init__(self):
        self.count = 0
        self.solver_error = 0.0
        self.high = 0.0
        self.solver_case = None
        self.errors = []
        self.absent_peak = -1 << 30
        self.absent_case = None
        self.absent_count = 0

    def add(self, name, h, rank=None):
        g16 = mm.gram_values(h)
        nosignal, e, store = mm.normalize(g16)
        if nosignal:
            return
        self.add_words(name, store, e, rank)

    def add_words(self, name, store, e=0, rank=None):
        lam = sorted(mm.jacobi_words(store), reverse=True)
        truth = np.sort(np.linalg.eigvalsh(word_matrix(store)))[::-1]
        error = float(np.max(np.abs(np.array(lam) - truth)))
        self.high = max(self.high, float(np.max(np.array(lam) - truth)))
        self.count += 1
        self.errors.append(error)
        if error > self.solver_error:
            self.solver_error = error
            self.solver_case = (name, lam, [round(float(v), 2) for v in truth])
        if rank is not None:
            for value in lam[rank:]:
                self.absent_count += 1
                if value > self.absent_peak:
                    self.absent_peak = value
                    self.absent_case = (name, lam, e)


def watch_cordic():
    peak = [0]
    plain = mm._rot

    def rot(x, y, d, i):
        peak[0] = max(peak[0], abs(x), abs(y))
        x, y = plain(x, y, d, i)
        peak[0] = max(peak[0], abs(x), abs(y))
        return x, y

    mm._rot = rot
    return peak


def issue_case():
    return [[(1000, 0)] * 4 for _ in range(4)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--count", type=int, default=3000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    figures = Figures()
    peak = watch_cordic()

    # reference cases
    figures.add("all entries 1000", issue_case(), 1)
    for value in (1, 100, 2047):
        figures.add("scaled identity %d" % value,
                    [[(value if i == j else 0, 0) for j in range(4)] for i in range(4)], 4)

    for _ in range(args.count):
        figures.add("full rank", full_rank(rng))
        figures.add("line of sight", line_of_sight(rng))
        figures.add("clustered", clustered(rng))
        figures.add("full-scale rank 1", *full_scale_rank_one(rng))
        figures.add_words("hermitian words", hermitian_words(rng))
        for rank in (1, 2, 3):
            figures.add("rank %d" % rank, *rank_limited(rng, rank))
            figures.add("rank %d rows" % rank, *duplicated_rows(rng, rank))

    errors = np.array(figures.errors)
    print("FIGURE jacobi_matrices %d" % figures.count)
    print("FIGURE jacobi_error_max_lsb %.2f" % figures.solver_error)
    print("FIGURE jacobi_error_high_max_lsb %.2f" % figures.high)
    print("FIGURE jacobi_error_p99_lsb %.2f" % float(np.percentile(errors, 99)))
    print("FIGURE jacobi_error_p50_lsb %.2f" % float(np.percentile(errors, 50)))
    print("FIGURE cordic_peak %d (20-bit signed limit %d)" % (peak[0], (1 << 19) - 1))
    print("FIGURE absent_streams %d" % figures.absent_count)
    print("FIGURE absent_eigenvalue_max_lsb %d" % figures.absent_peak)
    print("worst solver case: %s model %s reference %s" % figures.solver_case)
    print("worst absent stream: %s model %s exponent %d" % figures.absent_case)

    nosignal, e, lam = mm.jacobi(mm.gram_values(issue_case()))
    residual = [(40, 0)] * 4
    trace = sum(mm.residual_values(residual)[:4])
    sinr4 = mm.sinr(nosignal, e, lam, trace, 16)
    print("all entries 1000: exponent %d eigenvalues %s, residual trace %d, sinr %s, mode %d"
          % (e, lam, trace, sinr4, mm.decide(sinr4, nosignal, False, 0)))
    print("EIG_TOL %d" % mm.EIG_TOL)
    if figures.absent_peak > mm.EIG_TOL:
        print("FAIL: an absent stream exceeds EIG_TOL")
        return 1
    if peak[0] >= 1 << 19:
        print("FAIL: a CORDIC value leaves 20 bits")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
