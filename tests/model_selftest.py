#!/usr/bin/env python3
import argparse
import importlib.util
import math
import os
import random
import re
import sys

import numpy as np

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
RATE_TABLE_SV = os.path.join(ROOT, "eco", "rate", "msel_rate_table.sv")

EIG_ERROR_LIMIT = 8
FOLD_TOLERANCE = 0.02
TRUNCATION_CEILING = 0.5

results = {"passed": 0, "failed": 0}


def check(name, condition, detail=""):
    if condition:
        results["passed"] += 1
    else:
        results["failed"] += 1
        print("FAIL %s %s" % (name, detail))


def load_model(path):
    spec = importlib.util.spec_from_file_location("msel_model_under_test", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def complex_matrix(h):
    return np.array([[complex(re, im) for re, im in row] for row in h])


def word_matrix(store):
    matrix = np.zeros((4, 4), dtype=complex)
    for (j, k), (re, im) in store.items():
        matrix[j, k] = complex(re, im)
        matrix[k, j] = complex(re, -im)
    return matrix


def random_channel(rng, amplitude):
    return [[(int(rng.gauss(0, amplitude)), int(rng.gauss(0, amplitude))) for _ in range(4)] for _ in range(4)]


def clip(h):
    return [[(max(-2048, min(2047, re)), max(-2048, min(2047, im))) for re, im in row] for row in h]


# products and tables

def test_products(mm, rng):
    for _ in range(50):
        h = clip(random_channel(rng, 900))
        gram = complex_matrix(h).conj().T @ complex_matrix(h)
        values = mm.gram_values(h)
        r = h[0]
        vector = np.array([complex(re, im) for re, im in r])
        outer = np.outer(vector, vector.conj())
        residual = mm.residual_values(r)
        for matrix, got, name in ((gram, values, "gram"), (outer, residual, "residual")):
            expected = [int(matrix[j, j].real) >> 3 for j in range(4)]
            for j, k in mm.OFF_DIAGONAL:
                expected += [int(round(matrix[j, k].real)) >> 3, int(round(matrix[j, k].imag)) >> 3]
            check("%s products" % name, got == expected, "%s != %s" % (got, expected))

    full = [[(-2048, -2048)] * 4 for _ in range(4)]
    check("gram range", max(abs(v) for v in mm.gram_values(full)) < 1 << 23)

    beat = [(-2048, 2047), (1, -1), (0, -2048), (2047, 0)]
    check("beat packing", mm.unpack_beat(mm.pack_beat(beat)) == beat)

    check("cordic angle table", mm.ATAN == [int(round(math.atan(2.0 ** -i) * 65536)) for i in range(16)]
          and mm.HALFPI == int(round(math.pi / 2 * 65536)))
    gain = math.prod(math.sqrt(1 + 4.0 ** -i) for i in range(16))
    check("cordic gain", abs(mm.KINV / 65536 * gain - 1) < 1e-5)

    check("log2 of powers of two", all(mm.log2_fixed(1 << n) == 64 * n for n in range(26)))
    worst = max(abs(mm.log2_fixed(v) - 64 * math.log2(v)) for v in range(1, 70000, 7))
    check("log2 accuracy", worst <= 1.0, "worst %.2f" % worst)
    check("log2 table ends", mm.LOG2TAB[0] == 0 and mm.LOG2TAB[255] == 64 and len(mm.LOG2TAB) == 256)


# lfsr and fold

def test_lfsr(mm):
    lfsr = mm.Lfsr(5)
    check("lfsr seed", lfsr.state == 0x5EED0006)
    state = lfsr.state
    for _ in range(16):
        state = (state >> 1) ^ (0x80200003 if state & 1 else 0)
    lfsr.advance()
    check("lfsr advance", lfsr.state == state)

    sums = [0] * 5
    for _ in range(4000):
        lfsr.advance()
        for m in range(5):
            sums[m] += lfsr.dither(m, 10)
    means = [s / 4000 for s in sums]
    check("dither mean", all(abs(mean - 511.5) < 20 for mean in means), str(means))

    lfsr.reset()
    check("lfsr reset", lfsr.state == 0x5EED0006)


def test_fold(mm):
    check("fold first write", mm.fold(12345, -7, 4, 3, False) == -7)
    check("fold exact step", mm.fold(100, 132, 4, 15, True) == 102)
    check("fold negative step", mm.fold(100, 68, 4, 0, True) == 98)
    check("fold k 0", mm.fold(100, 68, 0, 0, True) == 68)

    # residual power of 200 LSB per antenna, exponentially distributed, at the largest k
    rng = random.Random(7)
    sigma = math.sqrt(200 * 8 / 2)
    zero = [[(0, 0)] * 4 for _ in range(4)]
    cfg = {"AVG": 0x0A0A}
    means = {}
    for name, rule in (("dithered", mm.fold), ("truncating", mm.truncating_fold)):
        store = mm.CovStore(rule)
        rng.seed(7)
        warmup = 8192
        total_in = 0
        total_avg = 0
        count = 0
        for n in range(warmup + 16384):
            r = [(int(round(rng.gauss(0, sigma))), int(round(rng.gauss(0, sigma)))) for _ in range(4)]
            store.update(3, zero, r, cfg)
            if n >= warmup:
                total_in += sum(mm.residual_values(r)[:4])
                total_avg += store.trace(3)
                count += 1
        means[name] = (total_in / count / 4, total_avg / count / 4)

    mean_in, mean_avg = means["dithered"]
    check("dithered fold keeps 200 LSB at k 10", abs(mean_avg - mean_in) <= FOLD_TOLERANCE * mean_in,
          "input %.1f average %.1f" % (mean_in, mean_avg))
    mean_in, mean_avg = means["truncating"]
    check("truncating fold decays at k 10", mean_avg < TRUNCATION_CEILING * mean_in,
          "input %.1f average %.1f" % (mean_in, mean_avg))
    print("fold at k 10: input %.1f LSB, dithered %.1f LSB, truncating %.1f LSB"
          % (means["dithered"][0], means["dithered"][1], means["truncating"][1]))


def test_cov_store(mm, rng):
    store = mm.CovStore()
    h = clip(random_channel(rng, 500))
    r = h[1]
    store.update(9, h, r, {"AVG": 0x0604})
    check("first fold stores input", store.gram(9) == mm.gram_values(h) and store.residual(9) == mm.residual_values(r))
    check("valid and updated", store.valid[9] and store.updated[9] and not store.valid[8])
    word = mm.pair_word(store.gram(9), 1)
    check("pair word layout", (word >> 48) & 0xFFFFFF == store.gram(9)[7] & 0xFFFFFF
          and word >> 120 == ((store.gram(9)[15] & 0xFFFFFF) >> 8) & 0xFF)
    store.reset()
    check("reset clears flags", not store.valid[9] and not store.updated[9])
    check("reset seeds lfsrs", all(lfsr.state == lfsr.seed for lfsr in store.lfsr))


# eigenvalues

def test_eigen(mm, rng):
    worst = 0.0
    for n in range(300):
        h = clip(random_channel(rng, rng.choice([20, 200, 900])))
        nosignal, e, store = mm.normalize(mm.gram_values(h))
        if nosignal:
            continue
        lam = sorted(mm.jacobi_words(store), reverse=True)
        truth = np.sort(np.linalg.eigvalsh(word_matrix(store)))[::-1]
        worst = max(worst, float(np.max(np.abs(np.array(lam) - truth))))
    check("random hermitian eigenvalues", worst <= EIG_ERROR_LIMIT, "worst %.2f LSB" % worst)
    print("jacobi error on 300 random gram matrices: %.2f LSB" % worst)

    worst = 0.0
    for n in range(100):
        store = {}
        for j in range(4):
            store[(j, j)] = (rng.randint(-2000, 8000), 0)
            for k in range(j + 1, 4):
                store[(j, k)] = (rng.randint(-3000, 3000), rng.randint(-3000, 3000))
        lam = sorted(mm.jacobi_words(store), reverse=True)
        truth = np.sort(np.linalg.eigvalsh(word_matrix(store)))[::-1]
        worst = max(worst, float(np.max(np.abs(np.array(lam) - truth))))
    check("indefinite hermitian eigenvalues", worst <= EIG_ERROR_LIMIT, "worst %.2f LSB" % worst)

    nosignal, e, lam, writes = mm.jacobi(mm.gram_values(clip(random_channel(rng, 700))), record=True)
    check("rotation record size", len(writes) == 24 and all(len(w) == 7 for w in writes))
    check("rotation record order", writes[3][0][:2] == (1, 1) and writes[3][1][:2] == (2, 2)
          and writes[3][2] == (1, 2, 0, 0))
    check("rotation record upper", all(row <= col for w in writes for row, col, _, _ in w))
    check("record matches plain", mm.jacobi(mm.gram_values(clip(random_channel(random.Random(4), 700))))
          == mm.jacobi(mm.gram_values(clip(random_channel(random.Random(4), 700))), record=True)[:3])


def test_special_matrices(mm):
    noise = [(2, 2)] * 4
    nf = 16

    # rank 1: every channel entry 1000, true eigenvalues 16e6, 0, 0, 0
    h = [[(1000, 0)] * 4 for _ in range(4)]
    nosignal, e, lam = mm.jacobi(mm.gram_values(h))
    ordered = sorted(lam, reverse=True)
    check("rank 1 largest", not nosignal and abs(ordered[0] - (16000000 >> 3 >> e)) <= EIG_ERROR_LIMIT, str(lam))
    check("rank 1 absent", max(ordered[1:]) <= mm.EIG_TOL, str(lam))
    sinr4 = mm.sinr(nosignal, e, lam, 800, nf)
    check("rank 1 sinr", sinr4[0] > 0 and sinr4[1:] == [mm.SINR_MIN] * 3, str(sinr4))
    check("rank 1 single stream", mm.decide(sinr4, nosignal, False, 0) == mm.SINGLE)

    # rank 2: two pairs of identical columns
    rng = random.Random(11)
    columns = [[(rng.randint(-1000, 1000), rng.randint(-1000, 1000)) for _ in range(4)] for _ in range(2)]
    h = [[columns[0][i], columns[0][i], columns[1][i], columns[1][i]] for i in range(4)]
    nosignal, e, lam = mm.jacobi(mm.gram_values(h))
    sinr4 = mm.sinr(nosignal, e, lam, 4, nf)
    check("rank 2 absent", sinr4[2:] == [mm.SINR_MIN] * 2 and sinr4[1] > mm.SINR_MIN, "%s %s" % (lam, sinr4))
    check("rank 2 never four streams", mm.decide(sinr4, nosignal, True, 3) != mm.FOUR_STREAM)

    # equal diagonal and off-diagonal: the case that gave -1 with truncating shifts
    store = {(j, k): (4000, 0) if j == k else (0, 0) for j in range(4) for k in range(j, 4)}
    store[(0, 1)] = (4000, 0)
    lam = mm.jacobi_words(store)
    check("equal 2x2 block", sorted(lam) == [0, 4000, 4000, 8000], str(lam))

    # all zero
    zero = [[(0, 0)] * 4 for _ in range(4)]
    nosignal, e, lam = mm.jacobi(mm.gram_values(zero))
    sinr4 = mm.sinr(nosignal, e, lam, 0, nf)
    check("all zero is no signal", nosignal and sinr4 == [mm.SINR_MIN] * 4)
    check("no signal single stream", mm.decide([2047] * 4, True, True, 3) == mm.SINGLE)
    check("all zero residual", mm.residual_values([(0, 0)] * 4) == [0] * 16)

    # zero residual falls back to the noise floor
    h = [[(1500 if i == j else 0, 0) for j in range(4)] for i in range(4)]
    nosignal, e, lam = mm.jacobi(mm.gram_values(h))
    check("zero residual uses floor", mm.sinr(nosignal, e, lam, 0, nf) == mm.sinr(nosignal, e, lam, nf, nf))
    check("floor of 0 acts as 1", mm.sinr(nosignal, e, lam, 0, 0) == mm.sinr(nosignal, e, lam, 1, 1))

    # scaled identity stays exact
    for value in (1, 3, 100, 2047):
        h = [[(value if i == j else 0, 0) for j in range(4)] for i in range(4)]
        g = mm.gram_values(h)
        nosignal, e, lam = mm.jacobi(g)
        check("scaled identity %d" % value, nosignal == (g[0] == 0) and len(set(lam)) == 1
              and (nosignal or lam[0] == g[0] >> e), "%s %s" % (g[:4], lam))
    sinr4 = mm.sinr(False, 15, [32767] * 4, 0, 1)
    check("sinr clamp high", sinr4 == [2047] * 4, str(sinr4))
    sinr4 = mm.sinr(False, 0, [17, 17, 16, -1], (1 << 26) - 1, 1)
    check("sinr clamp low and tolerance", sinr4[2:] == [mm.SINR_MIN] * 2 and mm.SINR_MIN <= sinr4[0] < 0, str(sinr4))
    sinr4 = mm.sinr(False, 0, [5, 9000, 9000, 300], 16, 16)
    check("sort ties", sinr4[0] == sinr4[1] and sinr4[1] > sinr4[2] > sinr4[3], str(sinr4))


# decision

def test_decide(mm):
    cfg = {"THR_FOUR": 0x500, "THR_TWO": 0x300, "THR_DIV": 0x100, "HYST": 0x40}
    cases = [
        ([2000, 2000, 2000, 1280], False, 0, mm.FOUR_STREAM, "entry at threshold"),
        ([2000, 2000, 2000, 1279], False, 3, mm.TWO_STREAM, "fresh state ignores stored mode"),
        ([2000, 2000, 2000, 1216], True, 3, mm.FOUR_STREAM, "hold at threshold less hysteresis"),
        ([2000, 2000, 2000, 1215], True, 3, mm.TWO_STREAM, "leave below the band"),
        ([2000, 2000, 2000, 1279], True, 2, mm.TWO_STREAM, "no hysteresis above the stored mode"),
        ([2000, 704, 704, 0], True, 2, mm.TWO_STREAM, "hold two streams"),
        ([2000, 703, 703, 0], True, 2, mm.DIVERSITY, "two streams to diversity"),
        ([2000, 767, 767, 0], False, 0, mm.DIVERSITY, "fresh diversity"),
        ([2000, 192, 0, 0], True, 1, mm.DIVERSITY, "hold diversity"),
        ([2000, 191, 0, 0], True, 1, mm.SINGLE, "diversity to single"),
        ([2000, 255, 0, 0], True, 0, mm.SINGLE, "single has no hold upwards"),
        ([-2048] * 4, True, 3, mm.SINGLE, "minimum sinr"),
    ]
    for sinr4, decided, prev_mode, expected, name in cases:
        got = mm.decide(sinr4, False, decided, prev_mode, cfg)
        check("hysteresis: " + name, got == expected, "got %d expected %d" % (got, expected))

    negative = {"THR_DIV": 0xF00, "THR_TWO": 0x7FF, "THR_FOUR": 0x7FF, "HYST": 0}
    check("signed threshold", mm.decide([0, -256, 0, 0], False, False, 0, negative) == mm.DIVERSITY
          and mm.decide([0, -257, 0, 0], False, False, 0, negative) == mm.SINGLE)
    wide = {"THR_FOUR": -2000 & 0xFFF, "HYST": 0x7FF}
    check("threshold less hysteresis below -2048", mm.decide([0, 0, 0, -2048], False, True, 3, wide) == mm.FOUR_STREAM
          and mm.decide([0, 0, 0, -2048], False, False, 3, wide) == mm.SINGLE)
    check("register clamp", mm.decode_config({"AVG": 0x0F0F})["k_gram"] == 10
          and mm.decode_config({"AVG": 0x0F0F})["k_res"] == 10)

    check("dec_sinr choice", [mm.dec_sinr_of(mode, [40, 30, 20, 10]) for mode in range(4)] == [40, 30, 30, 10])


def test_vote(mm):
    check("vote empty", mm.link_mode_of([0, 0, 0, 0]) == 0)
    check("vote tie to lower", mm.link_mode_of([0, 2, 2, 1]) == 1 and mm.link_mode_of([1, 0, 0, 1]) == 0)
    check("vote largest", mm.link_mode_of([1, 1, 1, 2]) == 3)

    quiet = [(1, 1)] * 4
    strong = [[(2047 if i == j else 0, 0) for j in range(4)] for i in range(4)]
    weak = [[(1000, 0)] * 4 for _ in range(4)]
    cfg = {"THR_FOUR": 0x400, "NOISE_FLOOR": 1}
    selector = mm.Selector(cfg)
    selector.accept_set(0, strong, quiet)
    selector.accept_set(1, weak, quiet)
    first = selector.resolve(0)
    second = selector.resolve(1)
    check("vote single entry", first[1] == mm.FOUR_STREAM and first[2] == mm.FOUR_STREAM, str(first))
    check("vote tie after second", second[1] == mm.SINGLE and second[2] == mm.SINGLE, str(second))
    selector.accept_set(1, strong, quiet)
    third = selector.resolve(1)
    check("vote counts change of mode", third[2] == mm.FOUR_STREAM and selector.votes == [0, 0, 0, 2],
          "%s %s" % (third, selector.votes))
    value, _ = selector.read_register(0x02C)
    check("vote register", value == 2 << 24)
    status, _ = selector.read_register(0x004)
    check("status decided count and link", (status >> 8) & 0x7F == 2 and (status >> 16) & 3 == 3, hex(status))
    check("sinr store word", selector.sinr_word(1) >> 48 == 3
          and (selector.sinr_word(1) & 0xFFF) == selector.sinr_store[1][0] & 0xFFF)

    selector.memory_test_start()
    check("memory test busy", selector.read_register(0x004)[0] & 0xF == 0x9)
    try:
        selector.accept_beat(quiet, 0, 0, 0)
        check("no beats during memory test", False)
    except RuntimeError:
        check("no beats during memory test", True)
    selector.memory_test_end()
    check("memory test clears vote", selector.votes == [0] * 4 and not any(selector.decided)
          and selector.read_register(0x004)[0] & 0xE == 0xA)
    selector.accept_set(1, weak, quiet)
    check("fresh after memory test", selector.resolve(1)[1:3] == (mm.SINGLE, mm.SINGLE))


# link mode changed, STATUS[20]

def test_link_flag_cycles(mm):
    flag = mm.LinkFlag()
    check("flag clear after reset", flag.step(0, status_read=True) == 0 and flag.step(0) == 0)
    check("flag set by a change", flag.step(2) == 1 and flag.step(2) == 1 and flag.changed and flag.seen == 2)
    check("flag cleared by a read", flag.step(2, status_read=True) == 1 and flag.step(2, status_read=True) == 0)
    check("flag kept without a read", [flag.step(3) for _ in range(4)] == [1] * 4)
    flag.step(3, status_read=True)

    # a read in the cycle of a change returns 1 and the flag stays set for the next read
    check("change in the read cycle", flag.step(1, status_read=True) == 1 and flag.changed
          and flag.step(1, status_read=True) == 1 and flag.step(1, status_read=True) == 0)
    check("change back is a change", flag.step(0) == 1 and flag.step(0, status_read=True) == 1
          and flag.step(0, status_read=True) == 0)

    # core reset: reads 0 while srst_n is low, and the link mode falling to 0 under it does not set the flag
    flag.step(3)
    check("reset reads 0", flag.step(3, srst_n=False, status_read=True) == 0 and not flag.changed
          and flag.seen == 0)
    check("reset to mode 0 is no change", flag.step(0, srst_n=False) == 0 and flag.step(0, status_read=True) == 0)
    flag.step(2)
    check("reset clears a set flag", flag.step(2, srst_n=False) == 0 and flag.step(0) == 0)

    # cycles without an accepted read, as during an AXI reset, keep the flag and take a change
    flag.step(1)
    check("kept over an AXI reset", [flag.step(v) for v in (1, 1, 2, 2)] == [1] * 4
          and flag.step(2, status_read=True) == 1 and flag.step(2, status_read=True) == 0)

    table_ok = True
    for seen in range(4):
        for changed in (False, True):
            for mode in range(4):
                for read in (False, True):
                    if mm.link_flag_step(seen, changed, mode, False, read) != (0, 0, False):
                        table_ok = False
                    bit, new_seen, new_changed = mm.link_flag_step(seen, changed, mode, True, read)
                    expected = (int(changed or mode != seen), mode, mode != seen or (changed and not read))
                    if (bit, new_seen, new_changed) != expected:
                        table_ok = False
    check("flag step table", table_ok)


def test_link_flag_selector(mm):
    quiet = [(1, 1)] * 4
    strong = [[(2047 if i == j else 0, 0) for j in range(4)] for i in range(4)]
    weak = [[(1000, 0)] * 4 for _ in range(4)]
    selector = mm.Selector({"THR_FOUR": 0x400, "NOISE_FLOOR": 1}, stepping=mm.STEPPING_LINK_FLAG)
    status = lambda: selector.read_register(0x004)[0]

    check("selector flag after reset", status() >> 20 == 0)
    selector.accept_set(0, weak, quiet)
    selector.resolve(0)
    check("selector no flag without a change", status() >> 20 == 0)
    selector.accept_set(1, strong, quiet)
    selector.accept_set(2, strong, quiet)
    selector.resolve(1)
    selector.resolve(2)
    check("selector other reads keep the flag", selector.read_register(0x02C)[0] == 0x02000001
          and selector.read_register(0x020)[0] == 3 and selector.link_changed)
    first = status()
    check("selector flag set by a change", first >> 20 == 1 and (first >> 16) & 3 == 3, hex(first))
    check("selector flag cleared by the read", status() >> 20 == 0)
    check("selector writes ignored", selector.write_register(0x004, 0xFFFFFFFF) == mm.OKAY and status() >> 20 == 0)

    for subband in (3, 4):
        selector.accept_set(subband, weak, quiet)
        selector.resolve(subband)
    check("selector change back", selector.link_mode() == 0 and status() >> 20 == 1 and status() >> 20 == 0)
    for subband in (5, 6):
        selector.accept_set(subband, strong, quiet)
        selector.resolve(subband)
    selector.reset_axi()
    check("selector AXI reset keeps the flag", status() >> 20 == 1)

    selector.memory_test_start()
    check("selector memory test start", status() >> 20 == 0 and selector.link_mode() == 3)
    selector.memory_test_end()
    check("selector memory test end sets", status() == (1 << 20) | 0xA, hex(selector.read_register(0x004)[0]))
    selector.memory_test_start()
    selector.memory_test_end()
    check("selector memory test from mode 0", status() >> 20 == 0)

    selector.accept_set(0, strong, quiet)
    selector.resolve(0)
    selector.reset_core()
    check("selector core reset clears", status() == 0x8 and not selector.link_changed)


def test_steppings(mm):
    quiet = [(1, 1)] * 4
    strong = [[(2047 if i == j else 0, 0) for j in range(4)] for i in range(4)]
    first = mm.Selector({"THR_FOUR": 0x400, "NOISE_FLOOR": 1})
    flag = mm.Selector({"THR_FOUR": 0x400, "NOISE_FLOOR": 1}, stepping=mm.STEPPING_LINK_FLAG)
    check("first stepping ID", first.read_register(0x000) == (0x4D530100, mm.OKAY)
          and mm.id_value(mm.STEPPING_FIRST) == 0x4D530100 and mm.ID_VALUE == 0x4D530100)
    check("flag stepping ID", flag.read_register(0x000) == (0x4D530101, mm.OKAY)
          and mm.id_value(mm.STEPPING_LINK_FLAG) == 0x4D530101, hex(flag.read_register(0x000)[0]))
    check("ID read only", flag.write_register(0x000, 0) == mm.OKAY and flag.read_register(0x000)[0] == 0x4D530101)

    for selector in (first, flag):
        for subband in (0, 1):
            selector.accept_set(subband, strong, quiet)
            selector.resolve(subband)
    first_status = first.read_register(0x004)[0]
    flag_status = flag.read_register(0x004)[0]
    check("first stepping has no flag", first_status >> 20 == 0 and (first_status >> 16) & 3 == 3, hex(first_status))
    check("flag stepping sets the flag", flag_status >> 20 == 1 and flag_status & ~(1 << 20) == first_status,
          "%x %x" % (flag_status, first_status))

    try:
        mm.Selector(stepping=0x02)
        unknown = False
    except ValueError:
        unknown = True
    check("unknown stepping refused", unknown)


# ingest

def test_ingest(mm, rng):
    h = clip(random_channel(rng, 300))
    r = h[2]
    selector = mm.Selector()
    check("hunting after reset", selector.hunting)
    check("complete set folds", selector.accept_set(5, h, r) == 5 and selector.set_count == 1)

    selector.accept_beat(h[0], 6, 0, 0)
    selector.accept_beat(h[1], 6, 0, 1)
    selector.accept_beat(h[3], 6, 0, 3)
    check("wrong row drops set", selector.dropped_sets == 1 and selector.hunting and selector.dropped_beats == 0)
    selector.accept_beat(r, 6, 1, 0)
    selector.accept_beat(h[1], 6, 0, 1)
    check("hunting drops beats", selector.dropped_beats == 2)

    selector.accept_beat(h[0], 7, 0, 0)
    selector.accept_beat(h[1], 7, 0, 1)
    selector.accept_beat(h[0], 8, 0, 0)
    check("row 0 restarts", selector.dropped_sets == 2 and not selector.hunting)
    for i in range(1, 4):
        selector.accept_beat(h[i], 8, 0, i)
    check("restarted set completes", selector.accept_beat(r, 8, 1, 0) == 8 and not selector.cov.valid[7])

    selector.accept_beat(h[0], 9, 0, 0)
    selector.accept_beat(h[1], 10, 0, 1)
    check("subband change drops set", selector.dropped_sets == 3 and selector.hunting)

    for i in range(4):
        selector.accept_beat(h[i], 11, 0, i)
    selector.accept_beat(r, 11, 1, 1)
    check("residual row must be 0", selector.dropped_sets == 4 and not selector.cov.valid[11])

    for i in range(4):
        selector.accept_beat(h[i], 12, 0, i)
    selector.accept_beat(h[0], 12, 0, 0)
    check("channel beat in residual slot", selector.dropped_sets == 5 and not selector.hunting)

    word = mm.pack_beat(h[0])
    selector.accept_beat(word, 13, 0, 0)
    check("packed beats", selector.rows[0] == h[0])

    for _ in range(70000):
        selector.accept_beat(r, 0, 1, 0)
    value, _ = selector.read_register(0x028)
    check("drop counters saturate", value >> 16 == 0xFFFF and value & 0xFFFF == 7, hex(value))

    selector.reset_core()
    check("core reset", selector.hunting and selector.dropped_sets == 0 and not any(selector.cov.valid))
    check("scheduler after reset", selector.next_subband() is None)
    selector.accept_set(40, h, r)
    selector.accept_set(3, h, r)
    check("round robin from 0", selector.resolve_next()[0] == 3 and selector.resolve_next()[0] == 40
          and selector.resolve_next() is None)


# registers

def test_registers(mm):
    selector = mm.Selector()
    expected = {0x000: 0x4D530100, 0x008: 0x0604, 0x00C: 16, 0x010: 0x200, 0x014: 0x140, 0x018: 0x0A0,
                0x01C: 0x020, 0x020: 0, 0x024: 0, 0x028: 0, 0x02C: 0}
    check("register defaults", all(selector.read_register(a) == (v, mm.OKAY) for a, v in expected.items()))
    selector.write_register(0x008, 0xFFFFFFFF, 0x1)
    check("byte strobe and field mask", selector.read_register(0x008)[0] == 0x060F)
    check("reserved block", selector.read_register(0x104) == (0, mm.OKAY) and selector.write_register(0x1FC, 1) == mm.OKAY)
    check("unmapped", selector.read_register(0x030) == (0, mm.SLVERR) and selector.write_register(0x002, 1) == mm.SLVERR)
    selector.reset_core()
    check("core reset keeps config", selector.read_register(0x008)[0] == 0x060F)
    selector.reset_axi()
    check("axi reset restores config", selector.read_register(0x008)[0] == 0x0604)


# rate policy

RATE_ON = {"RATE_CTRL": 1}


def rate_cfg(hyst=None, **losses):
    cfg = dict(RATE_ON)
    if hyst is not None:
        cfg["HYST"] = hyst
    for name, value in losses.items():
        cfg["LOSS_" + name.upper()] = value
    return cfg


def read_sv_table(path):
    entries = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*9'd(\d+):\s*value\s*=\s*7'd(\d+);", line)
            if match:
                entries[int(match.group(1))] = int(match.group(2))
    return [entries.get(t) for t in range(512)], len(entries)


def test_rate_table(mm, table_path):
    table = mm.RATE_TABLE
    check("rate table size", len(table) == 512)
    check("rate table ends", table[0] == 64 and table[481] == 1 and table[482] == 0 and table[511] == 0,
          str((table[0], table[481], table[482], table[511])))
    check("rate table falls", all(a >= b for a, b in zip(table, table[1:])))
    check("rate table beyond 511", mm.rate_delta(512) == 0 and mm.rate_delta(2111) == 0)
    sv, count = read_sv_table(table_path)
    check("rate table matches the generated RTL", count == 512 and sv == table,
          "%d entries, first difference at %s" % (count, next((t for t in range(512) if sv[t] != table[t]), None)))

    worst = max(abs(mm.stream_rate(s) - 64 * math.log2(1 + 2.0 ** (s / 64))) for s in range(-2048, 2112))
    check("stream rate within 0.5", worst <= 0.5, "worst %.4f" % worst)
    check("stream rate points", (mm.stream_rate(-2048), mm.stream_rate(0), mm.stream_rate(2047)) == (0, 64, 2047))
    check("diversity rate top", mm.diversity_rate(2047, 2047) == 2111)
    check("diversity rate of one stream", all(mm.diversity_rate(s, -2048) == mm.stream_rate(s)
                                              for s in range(-2048, 2048)))
    ordered = all(mm.mode_rates([s0, s1, -2048, -2048])[0] <= mm.mode_rates([s0, s1, -2048, -2048])[1]
                  <= mm.mode_rates([s0, s1, -2048, -2048])[2]
                  for s0 in range(-2048, 2048, 7) for s1 in range(-2048, s0 + 1, 5))
    check("single, diversity and two streams in order", ordered)
    check("diversity rate at the index clamp", mm.diversity_rate(-2, -483) == 63 + mm.rate_delta(63 + 483)
          and mm.diversity_rate(-2, -483) <= mm.mode_rates([-2, -483, -2048, -2048])[2])
    check("mode rates", mm.mode_rates([2047] * 4) == [2047, 2111, 4094, 8188]
          and mm.mode_rates([-2048] * 4) == [0, 0, 0, 0]
          and mm.mode_rates([0, 0, -2048, -2048]) == [64, 101, 128, 128])

    # a_L must fit 15 bits signed at both extremes
    config = mm.decode_config(dict(RATE_ON, HYST=0x7FF, LOSS_SINGLE=0xFFF, LOSS_DIV=0xFFF, LOSS_TWO=0xFFF,
                                   LOSS_FOUR=0xFFF))
    top = mm.rate_scores([2047] * 4, True, 3, dict(config, loss=[0] * 4))
    bottom = mm.rate_scores([-2048] * 4, False, 0, config)
    check("score range", max(top) == 10235 and min(bottom) == -4095 and -(1 << 14) <= min(bottom)
          and max(top) < 1 << 14)


def test_rate_decide(mm):
    cases = [
        ([600, -2048, -2048, -2048], rate_cfg(div=1, two=1, four=1), False, 0, mm.SINGLE, "single wins"),
        ([0, 0, -2048, -2048], rate_cfg(two=40, four=40), False, 0, mm.DIVERSITY, "diversity wins"),
        ([300, 280, -100, -300], rate_cfg(four=32), False, 0, mm.TWO_STREAM, "two streams win"),
        ([1000, 900, 200, 100], rate_cfg(), False, 0, mm.FOUR_STREAM, "four streams win"),
        ([600, -2048, -2048, -2048], rate_cfg(), False, 0, mm.SINGLE, "four-way tie to single"),
        ([0, 0, -2048, -2048], rate_cfg(two=27, four=27), False, 0, mm.DIVERSITY, "tie of diversity and two"),
        ([0, 0, -2048, -2048], rate_cfg(two=26, four=26), False, 0, mm.TWO_STREAM, "tie of two and four"),
        ([300, 280, -100, -300], rate_cfg(four=31), False, 0, mm.TWO_STREAM, "tie at the four-stream loss"),
        ([300, 280, -100, -300], rate_cfg(four=30), False, 0, mm.FOUR_STREAM, "one below the tie"),
        ([1000, 900, 200, 100], rate_cfg(four=336), False, 0, mm.FOUR_STREAM, "loss below the margin"),
        ([1000, 900, 200, 100], rate_cfg(four=337), False, 0, mm.TWO_STREAM, "loss reverses four to two"),
        ([1000, 900, 200, 100], rate_cfg(single=0, div=0, two=2000, four=2000), False, 0, mm.DIVERSITY,
         "losses reverse to diversity"),
        ([300, 280, -100, -300], rate_cfg(four=40, hyst=10), False, 3, mm.TWO_STREAM, "fresh state ignores the mode"),
        ([300, 280, -100, -300], rate_cfg(four=40, hyst=9), True, 3, mm.TWO_STREAM, "hysteresis reaches a tie"),
        ([300, 280, -100, -300], rate_cfg(four=40, hyst=10), True, 3, mm.FOUR_STREAM, "hysteresis holds four"),
        ([300, 280, -100, -300], rate_cfg(four=40, hyst=231), True, 1, mm.DIVERSITY, "hysteresis holds diversity"),
        ([300, 280, -100, -300], rate_cfg(four=40, hyst=230), True, 1, mm.TWO_STREAM, "diversity left by one"),
        ([300, 280, -100, -300], rate_cfg(four=300, hyst=2047), True, 3, mm.FOUR_STREAM, "only the stored level"),
        ([300, 280, -100, -300], rate_cfg(four=300, hyst=2047), True, 0, mm.SINGLE, "single held from below"),
        ([-2048] * 4, rate_cfg(), True, 2, mm.SINGLE, "absent streams not held by hysteresis"),
        ([-2048] * 4, rate_cfg(hyst=0), True, 2, mm.SINGLE, "absent streams without hysteresis"),
        ([900, 800, -2048, -2048], rate_cfg(hyst=32), True, 3, mm.TWO_STREAM, "four streams need s_3"),
        ([900, 800, -2048, -2048], rate_cfg(two=10, four=5), False, 0, mm.TWO_STREAM, "absent streams lose ties"),
        ([600, -2048, -2048, -2048], rate_cfg(single=10), False, 0, mm.SINGLE, "diversity needs s_1"),
        ([600, -2048, -2048, -2048], rate_cfg(single=10, hyst=50), True, 1, mm.SINGLE, "no hysteresis when absent"),
    ]
    for sinr4, cfg, decided, prev_mode, expected, name in cases:
        got = mm.decide(sinr4, False, decided, prev_mode, cfg)
        check("rate: " + name, got == expected, "got %d expected %d" % (got, expected))

    check("rate: hysteresis only on the stored level",
          mm.rate_scores([300, 280, -100, -300], True, 3, mm.decode_config(rate_cfg(four=300, hyst=2047)))
          == [304, 357, 588, 619 - 300 + 2047])
    check("rate: no signal", mm.decide([2047] * 4, True, True, 3, rate_cfg()) == mm.SINGLE
          and mm.decide_rate([2047] * 4, True, False, 0, rate_cfg()) == mm.SINGLE)

    # enable at 0: the thresholds decide, whatever the losses
    rng = random.Random(5)
    same = True
    for _ in range(2000):
        sinr4 = sorted((rng.randint(-2048, 2047) for _ in range(4)), reverse=True)
        base = {"THR_FOUR": rng.randint(0, 0xFFF), "THR_TWO": rng.randint(0, 0xFFF), "THR_DIV": rng.randint(0, 0xFFF),
                "HYST": rng.randint(0, 0x7FF)}
        losses = {name: rng.randint(0, 0xFFF) for name in mm.LOSS_NAMES}
        decided = rng.random() < 0.5
        prev_mode = rng.randint(0, 3)
        got = mm.decide(sinr4, False, decided, prev_mode, dict(base, RATE_CTRL=0xFFFFFFFE, **losses))
        same &= got == mm.decide(sinr4, False, decided, prev_mode, base)
    check("rate: enable 0 keeps the thresholds", same)


def test_rate_registers(mm):
    selector = mm.Selector()
    block = range(0x100, 0x1FD)
    check("rate block reads 0 after reset", all(selector.read_register(a) == (0, mm.OKAY) for a in block))
    check("rate block ends", selector.read_register(0x1FD) == (0, mm.SLVERR) and selector.read_register(0x0FF)
          == (0, mm.SLVERR))

    for name, value in (("LOSS_SINGLE", 0x123), ("LOSS_DIV", 0x456), ("LOSS_TWO", 0x789), ("LOSS_FOUR", 0xABC)):
        check("loss write while disabled", selector.write_register(mm.RATE_ADDRESS[name], 0xFFFFF000 | value)
              == mm.OKAY)
    check("losses hidden while disabled", all(selector.read_register(a) == (0, mm.OKAY) for a in block))
    check("losses stored while disabled", [selector.cfg[name] for name in mm.LOSS_NAMES] == [0x123, 0x456, 0x789, 0xABC])

    expected = {0x100: 1, 0x104: 0x123, 0x108: 0x456, 0x10C: 0x789, 0x110: 0xABC}
    selector.write_register(0x100, 0xFFFFFFFF)
    got = {a: selector.read_register(a) for a in block}
    check("rate block with the enable at 1", all(got[a] == (expected.get(a, 0), mm.OKAY) for a in block),
          str({hex(a): v for a, v in got.items() if v != (expected.get(a, 0), mm.OKAY)}))

    selector.write_register(0x104, 0x00000FFF, 0x2)
    check("loss byte 1 alone", selector.read_register(0x104)[0] == 0xF23)
    selector.write_register(0x104, 0x00000055, 0x1)
    check("loss byte 0 alone", selector.read_register(0x104)[0] == 0xF55)
    selector.write_register(0x104, 0xFFFFFFFF, 0xC)
    check("loss upper bytes", selector.read_register(0x104)[0] == 0xF55)
    selector.write_register(0x100, 0, 0xE)
    check("enable kept without byte 0", selector.read_register(0x100)[0] == 1)
    check("unaligned write ignored", selector.write_register(0x109, 0xFFFFFFFF) == mm.OKAY
          and selector.write_register(0x1FE, 0xFFFFFFFF) == mm.SLVERR
          and selector.read_register(0x108)[0] == 0x456 and selector.read_register(0x109) == (0, mm.OKAY))
    check("unused write ignored", selector.write_register(0x114, 0xFFF) == mm.OKAY
          and selector.read_register(0x114) == (0, mm.OKAY))

    selector.write_register(0x100, 0)
    check("disable hides losses again", selector.read_register(0x104) == (0, mm.OKAY)
          and selector.cfg["LOSS_SINGLE"] == 0xF55)
    selector.write_register(0x100, 1)
    selector.reset_core()
    check("core reset keeps the rate registers", selector.read_register(0x100)[0] == 1
          and selector.read_register(0x110)[0] == 0xABC)
    selector.reset_axi()
    check("axi reset clears the rate registers", selector.cfg["RATE_CTRL"] == 0
          and all(selector.cfg[name] == 0 for name in mm.LOSS_NAMES))
    check("base registers keep their reads", selector.read_register(0x000) == (0x4D530100, mm.OKAY)
          and selector.read_register(0x01C) == (0x020, mm.OKAY))


def test_rate_selector(mm):
    quiet = [(1, 1)] * 4
    strong = [[(2047 if i == j else 0, 0) for j in range(4)] for i in range(4)]
    losses = {"LOSS_DIV": 0, "LOSS_TWO": 1300, "LOSS_FOUR": 0xFFF}

    selector = mm.Selector({"NOISE_FLOOR": 1})
    selector.accept_set(0, strong, quiet)
    first = selector.resolve(0)
    sinr4 = selector.sinr_store[0]
    check("selector thresholds first", first[1] == mm.FOUR_STREAM, str(first))

    for name, value in losses.items():
        selector.write_register(mm.RATE_ADDRESS[name], value)
    selector.accept_set(0, strong, quiet)
    check("selector ignores losses while disabled", selector.resolve(0)[1] == mm.FOUR_STREAM)

    # the stored mode came from the thresholds and takes the rate rule's hysteresis
    selector.write_register(0x100, 1)
    selector.accept_set(0, strong, quiet)
    second = selector.resolve(0)
    check("selector rate rule per decision", second[1] == mm.DIVERSITY
          and second[1] == mm.decide_rate(selector.sinr_store[0], False, True, 3, selector.cfg), str(second))
    check("selector vote after rate decision", selector.votes == [0, 1, 0, 0] and second[3] == sinr4[1])

    selector.write_register(0x01C, 0x7FF)
    selector.accept_set(0, strong, quiet)
    selector.resolve(0)
    selector.write_register(0x100, 0)
    selector.accept_set(0, strong, quiet)
    check("selector back to thresholds", selector.resolve(0)[1] == mm.FOUR_STREAM)
    selector.write_register(0x100, 1)
    selector.accept_set(0, strong, quiet)
    check("selector hysteresis on a threshold mode", selector.resolve(0)[1] == mm.FOUR_STREAM)

    selector.reset_core()
    selector.accept_set(0, strong, quiet)
    check("selector fresh after core reset", selector.resolve(0)[1] == mm.DIVERSITY)
    selector.reset_axi()
    selector.accept_set(0, strong, quiet)
    check("selector thresholds after axi reset", selector.resolve(0)[1] == mm.FOUR_STREAM)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", default=os.path.join(ROOT, "model", "msel_model.py"))
    parser.add_argument("--rate-table", default=RATE_TABLE_SV)
    args = parser.parse_args()
    mm = load_model(args.model)
    rng = random.Random(2)

    tests = [
        lambda: test_products(mm, rng),
        lambda: test_lfsr(mm),
        lambda: test_fold(mm),
        lambda: test_cov_store(mm, rng),
        lambda: test_eigen(mm, rng),
        lambda: test_special_matrices(mm),
        lambda: test_decide(mm),
        lambda: test_vote(mm),
        lambda: test_link_flag_cycles(mm),
        lambda: test_link_flag_selector(mm),
        lambda: test_steppings(mm),
        lambda: test_ingest(mm, rng),
        lambda: test_registers(mm),
        lambda: test_rate_table(mm, args.rate_table),
        lambda: test_rate_decide(mm),
        lambda: test_rate_registers(mm),
        lambda: test_rate_selector(mm),
    ]
    for test in tests:
        try:
            test()
        except Exception as error:
            check("exception", False, repr(error))

    print("%d passed, %d failed" % (results["passed"], results["failed"]))
    return 1 if results["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())
