import math

SUBBANDS = 64

ATAN = [51472, 30386, 16055, 8150, 4091, 2047, 1024, 512, 256, 128, 64, 32, 16, 8, 4, 2]
HALFPI = 102944
KINV = 39797
CORDIC_STEPS = 16
SWEEPS = 4
PAIRS = [(0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3)]
WORD_MAX = 8191

LOG2TAB = [int(math.floor(64 * math.log2(1 + m / 256) + 0.5)) for m in range(256)]
EIG_TOL = 16
SINR_MIN = -2048
SINR_MAX = 2047

SINGLE = 0
DIVERSITY = 1
TWO_STREAM = 2
FOUR_STREAM = 3

# rate of a stream: D[t] = round(64 log2(1 + 2^(-t/64))), 0 from t = 512
RATE_ENTRIES = 512
RATE_TABLE = [int(math.floor(64 * math.log2(1 + 2.0 ** (-t / 64)) + 0.5)) for t in range(RATE_ENTRIES)]

LFSR_TAPS = 0x80200003
LFSR_COUNT = 8

REGISTER_DEFAULTS = {
    "AVG": 0x0604,
    "NOISE_FLOOR": 16,
    "THR_FOUR": 0x200,
    "THR_TWO": 0x140,
    "THR_DIV": 0x0A0,
    "HYST": 0x020,
    "RATE_CTRL": 0,
    "LOSS_SINGLE": 0,
    "LOSS_DIV": 0,
    "LOSS_TWO": 0,
    "LOSS_FOUR": 0,
}

REGISTER_ADDRESS = {
    "ID": 0x000,
    "STATUS": 0x004,
    "AVG": 0x008,
    "NOISE_FLOOR": 0x00C,
    "THR_FOUR": 0x010,
    "THR_TWO": 0x014,
    "THR_DIV": 0x018,
    "HYST": 0x01C,
    "DEC_COUNT": 0x020,
    "SET_COUNT": 0x024,
    "DROP_COUNT": 0x028,
    "VOTE": 0x02C,
}

RATE_ADDRESS = {
    "RATE_CTRL": 0x100,
    "LOSS_SINGLE": 0x104,
    "LOSS_DIV": 0x108,
    "LOSS_TWO": 0x10C,
    "LOSS_FOUR": 0x110,
}
LOSS_NAMES = ["LOSS_SINGLE", "LOSS_DIV", "LOSS_TWO", "LOSS_FOUR"]
RATE_BLOCK_FIRST = 0x100
RATE_BLOCK_LAST = 0x1FC

REGISTER_MASK = {
    "AVG": 0x0F0F,
    "NOISE_FLOOR": 0xFFFFFF,
    "THR_FOUR": 0xFFF,
    "THR_TWO": 0xFFF,
    "THR_DIV": 0xFFF,
    "HYST": 0x7FF,
    "RATE_CTRL": 0x1,
    "LOSS_SINGLE": 0xFFF,
    "LOSS_DIV": 0xFFF,
    "LOSS_TWO": 0xFFF,
    "LOSS_FOUR": 0xFFF,
}

# ID[31:8] names the block, ID[7:0] the stepping of the layout
ID_BLOCK = 0x4D5301
STEPPING_FIRST = 0x00
STEPPING_LINK_FLAG = 0x01
STEPPINGS = (STEPPING_FIRST, STEPPING_LINK_FLAG)
ID_VALUE = (ID_BLOCK << 8) | STEPPING_FIRST


def id_value(stepping):
    if stepping not in STEPPINGS:
        raise ValueError("unknown stepping 0x%02X" % stepping)
    return (ID_BLOCK << 8) | stepping


OKAY = 0
SLVERR = 2

# value order v0..v15: four real diagonals, then (re, im) of 01, 02, 03, 12, 13, 23
OFF_DIAGONAL = [(0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3)]


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def decode_config(cfg=None):
    regs = dict(REGISTER_DEFAULTS)
    if cfg:
        regs.update(cfg)
    for name, mask in REGISTER_MASK.items():
        regs[name] &= mask
    return {
        "k_gram": min(regs["AVG"] & 0xF, 10),
        "k_res": min((regs["AVG"] >> 8) & 0xF, 10),
        "noise_floor": max(regs["NOISE_FLOOR"], 1),
        "thr_four": signed(regs["THR_FOUR"], 12),
        "thr_two": signed(regs["THR_TWO"], 12),
        "thr_div": signed(regs["THR_DIV"], 12),
        "hyst": regs["HYST"],
        "rate_enable": regs["RATE_CTRL"] & 1,
        "loss": [regs[name] for name in LOSS_NAMES],
    }


# beat format

def unpack_beat(data):
    if isinstance(data, int):
        samples = []
        for j in range(4):
            re = signed(data >> (24 * j), 12)
            im = signed(data >> (24 * j + 12), 12)
            samples.append((re, im))
        return samples
    return [(int(re), int(im)) for re, im in data]


def pack_beat(samples):
    data = 0
    for j, (re, im) in enumerate(samples):
        data |= ((re & 0xFFF) | ((im & 0xFFF) << 12)) << (24 * j)
    return data


# covariance products

def _values(entry):
    values = [entry(j, j)[0] >> 3 for j in range(4)]
    for j, k in OFF_DIAGONAL:
        re, im = entry(j, k)
        values += [re >> 3, im >> 3]
    return values


def gram_values(h):
    def entry(j, k):
        re = 0
        im = 0
        for i in range(4):
            ar, ai = h[i][j]
            br, bi = h[i][k]
            re += ar * br + ai * bi
            im += ar * bi - ai * br
        return re, im
    return _values(entry)


def residual_values(r):
    def entry(j, k):
        ar, ai = r[j]
        br, bi = r[k]
        return ar * br + ai * bi, ai * br - ar * bi
    return _values(entry)


def pair_word(values, pair):
    word = 0
    for m in range(5):
        word |= (values[5 * pair + m] & 0xFFFFFF) << (24 * m)
    spare = ((values[15] & 0xFFFFFF) >> (8 * pair)) & 0xFF
    return word | (spare << 120)


# dithered fold

class Lfsr:
    def __init__(self, index):
        self.index = index
        self.seed = 0x5EED0000 | (index + 1)
        self.state = self.seed

    def reset(self):
        self.state = self.seed

    def step(self):
        s = self.state
        self.state = (s >> 1) ^ (LFSR_TAPS if s & 1 else 0)

    def advance(self):
        for _ in range(16):
            self.step()

    def dither(self, m, k):
        return (self.state >> (5 * m)) & ((1 << k) - 1)


def fold(avg, x, k, dither, valid):
    if not valid:
        return x
    return avg + ((x - avg + dither) >> k)


def truncating_fold(avg, x, k, dither, valid):
    if not valid:
        return x
    return avg + ((x - avg) >> k)


class CovStore:
    def __init__(self, fold_rule=fold):
        self.fold_rule = fold_rule
        self.lfsr = [Lfsr(b) for b in range(LFSR_COUNT)]
        self.average = [[[0] * 16 for _ in range(SUBBANDS)] for _ in range(2)]
        self.valid = [False] * SUBBANDS
        self.updated = [False] * SUBBANDS

    def reset(self):
        for lfsr in self.lfsr:
            lfsr.reset()
        self.valid = [False] * SUBBANDS
        self.updated = [False] * SUBBANDS

    def update(self, subband, h, r, cfg=None):
        config = decode_config(cfg)
        inputs = [gram_values(h), residual_values(r)]
        shifts = [config["k_gram"], config["k_res"]]
        for lfsr in self.lfsr:
            lfsr.advance()

        for column in range(2):
            k = shifts[column]
            avg = self.average[column][subband]
            x = inputs[column]
            for pair in range(3):
                lfsr = self.lfsr[3 * column + pair]
                for m in range(5):
                    v = 5 * pair + m
                    avg[v] = self.fold_rule(avg[v], x[v], k, lfsr.dither(m, k), self.valid[subband])
            lfsr = self.lfsr[6 + column]
            avg[15] = self.fold_rule(avg[15], x[15], k, lfsr.dither(0, k), self.valid[subband])

        self.valid[subband] = True
        self.updated[subband] = True

    def gram(self, subband):
        return list(self.average[0][subband])

    def residual(self, subband):
        return list(self.average[1][subband])

    def trace(self, subband):
        return sum(max(v, 0) for v in self.average[1][subband][:4])


# cordic

def kinv(v):
    return (v * KINV + 32768) >> 16


def word(v):
    return saturate((v + 2) >> 2, 16)


def _shift(v, i):
    if i == 0:
        return v
    return (v + (1 << (i - 1))) >> i


# shifts round to nearest. a plain arithmetic shift keeps -1 at -1, which biases every magnitude
# upwards and lets an already diagonal matrix drift by about 1 LSB per rotation
def _rot(x, y, d, i):
    return x - d * _shift(y, i), y + d * _shift(x, i)


def vectoring(x, y):
    if x < 0:
        if y >= 0:
            x, y, z, pre = y, -x, HALFPI, 1
        else:
            x, y, z, pre = -y, x, -HALFPI, -1
    else:
        z, pre = 0, 0
    directions = []
    for i in range(CORDIC_STEPS):
        d = -1 if y >= 0 else 1
        x, y = _rot(x, y, d, i)
        z -= d * ATAN[i]
        directions.append(d)
    return x, z, (pre, directions)


def replay(record, x, y):
    pre, directions = record
    if pre == 1:
        x, y = y, -x
    elif pre == -1:
        x, y = -y, x
    for i, d in enumerate(directions):
        x, y = _rot(x, y, d, i)
    return x, y


def rotation(theta, x, y):
    z = theta
    for i in range(CORDIC_STEPS):
        d = 1 if z >= 0 else -1
        x, y = _rot(x, y, d, i)
        z -= d * ATAN[i]
    return x, y


# jacobi

def normalize(g16):
    diagonal = [max(v, 0) for v in g16[:4]]
    peak = max(diagonal)
    if peak == 0:
        return True, 0, None
    e = 0
    while (peak >> e) > WORD_MAX:
        e += 1
    store = {}
    for j in range(4):
        store[(j, j)] = (saturate(g16[j] >> e, 16), 0)
    for n, (j, k) in enumerate(OFF_DIAGONAL):
        store[(j, k)] = (saturate(g16[4 + 2 * n] >> e, 16), saturate(g16[5 + 2 * n] >> e, 16))
    return False, e, store


def _read(store, row, col):
    if row <= col:
        return store[(row, col)]
    re, im = store[(col, row)]
    return re, -im


def _write(store, row, col, value, written):
    re, im = value
    # the transposed place keeps the conjugate, saturated like any word
    if row > col:
        row, col, im = col, row, saturate(-im, 16)
    store[(row, col)] = (re, im)
    written.append((row, col, re, im))


def rotate_pair(store, p, q):
    written = []
    a = store[(p, p)][0]
    c = store[(q, q)][0]
    w = store[(p, q)]

    m1, _, record = vectoring(4 * w[0], 4 * w[1])
    b = kinv(m1)
    m2, z2, _ = vectoring(2 * abs(c - a), b)
    h = kinv(m2)
    s = 1 if c >= a else -1
    total = 2 * (a + c)
    _write(store, p, p, (word(total - s * h), 0), written)
    _write(store, q, q, (word(total + s * h), 0), written)
    _write(store, p, q, (0, 0), written)

    theta = s * (z2 >> 1)
    for k in range(4):
        if k in (p, q):
            continue
        u = _read(store, k, p)
        v = _read(store, k, q)
        vx, vy = replay(record, 4 * v[0], 4 * v[1])
        vx, vy = kinv(vx), kinv(vy)
        xr, yr = rotation(theta, 4 * u[0], vx)
        xi, yi = rotation(theta, 4 * u[1], vy)
        _write(store, k, p, (word(kinv(xr)), word(kinv(xi))), written)
        _write(store, k, q, (word(kinv(yr)), word(kinv(yi))), written)
    return written


def jacobi_words(store, record=False):
    store = dict(store)
    writes = []
    for _ in range(SWEEPS):
        for p, q in PAIRS:
            written = rotate_pair(store, p, q)
            if record:
                writes.append(written)
    lam = [store[(j, j)][0] for j in range(4)]
    if record:
        return lam, writes
    return lam


def jacobi(g16, record=False):
    nosignal, e, store = normalize(g16)
    if nosignal:
        lam = [0, 0, 0, 0]
        if record:
            return True, 0, lam, []
        return True, 0, lam
    if record:
        lam, writes = jacobi_words(store, True)
        return False, e, lam, writes
    return False, e, jacobi_words(store)


# sinr

def log2_fixed(v):
    n = v.bit_length() - 1
    m = ((v << 8) >> n) & 0xFF
    return 64 * n + LOG2TAB[m]


def sinr(nosignal, e, lam, trace, noise_floor, eig_tol=EIG_TOL):
    ordered = sorted(lam, key=lambda v: -v)
    noise = log2_fixed(max(trace, noise_floor, 1))
    result = []
    for value in ordered:
        if nosignal or value <= eig_tol:
            result.append(SINR_MIN)
        else:
            level = log2_fixed(value) + 64 * e + 128 - noise
            result.append(max(SINR_MIN, min(SINR_MAX, level)))
    return result


# rate policy, in 1/64 bit/s/Hz

def rate_delta(t):
    return RATE_TABLE[min(t, RATE_ENTRIES - 1)]


def stream_rate(s):
    return max(s, 0) + rate_delta(abs(s))


# log2(1 + a + b) = log2(1 + a) + log2(1 + b / (1 + a)), so diversity never rates above two streams
def diversity_rate(s0, s1):
    c0 = stream_rate(s0)
    return c0 + rate_delta(c0 - s1)


def mode_rates(sinr4):
    c = [stream_rate(s) for s in sinr4]
    return [c[0], diversity_rate(sinr4[0], sinr4[1]), c[0] + c[1], sum(c)]


# a level takes part only when the stream that dec_sinr reports for it is present
def rate_eligible(sinr4):
    return [True, sinr4[1] > SINR_MIN, sinr4[1] > SINR_MIN, sinr4[3] > SINR_MIN]


def rate_scores(sinr4, decided, prev_mode, config):
    scores = []
    for level, rate in enumerate(mode_rates(sinr4)):
        bonus = config["hyst"] if decided and level == prev_mode else 0
        scores.append(rate - config["loss"][level] + bonus)
    return scores


def decide_rate(sinr4, nosignal, decided, prev_mode, cfg=None):
    if nosignal:
        return SINGLE
    scores = rate_scores(sinr4, decided, prev_mode, decode_config(cfg))
    eligible = rate_eligible(sinr4)
    best = SINGLE
    for level in range(1, 4):
        if eligible[level] and scores[level] > scores[best]:
            best = level
    return best


# decision

def decide(sinr4, nosignal, decided, prev_mode, cfg=None):
    if nosignal:
        return SINGLE
    config = decode_config(cfg)
    if config["rate_enable"]:
        return decide_rate(sinr4, nosignal, decided, prev_mode, cfg)
    tests = [
        (FOUR_STREAM, sinr4[3], config["thr_four"]),
        (TWO_STREAM, sinr4[1], config["thr_two"]),
        (DIVERSITY, sinr4[1], config["thr_div"]),
    ]
    for level, metric, threshold in tests:
        margin = config["hyst"] if decided and level <= prev_mode else 0
        if metric >= threshold - margin:
            return level
    return SINGLE


def dec_sinr_of(mode, sinr4):
    if mode == FOUR_STREAM:
        return sinr4[3]
    if mode in (TWO_STREAM, DIVERSITY):
        return sinr4[1]
    return sinr4[0]


def link_mode_of(counts):
    best = 0
    for level in range(1, 4):
        if counts[level] > counts[best]:
            best = level
    return best


# link mode changed, STATUS[20], one step per axi_clk cycle

LINK_CHANGED_BIT = 20


def link_flag_step(seen, changed, link_mode, srst_n, status_read):
    """Returns the bit that a STATUS read accepted at this axi_clk edge gives, and (seen, changed) after the edge.

    link_mode and srst_n are the values just before the edge; status_read is a STATUS read accepted at it.
    """
    differs = link_mode != seen
    read_bit = int(bool(srst_n) and (changed or differs))
    if not srst_n:
        return read_bit, 0, False
    return read_bit, link_mode, differs or (changed and not status_read)


class LinkFlag:
    def __init__(self):
        self.seen = 0
        self.changed = False

    def pending(self, link_mode, srst_n=True):
        return int(bool(srst_n) and (self.changed or link_mode != self.seen))

    def step(self, link_mode, srst_n=True, status_read=False):
        read_bit, self.seen, self.changed = link_flag_step(self.seen, self.changed, link_mode, srst_n, status_read)
        return read_bit


# transaction-level selector

class Selector:
    def __init__(self, cfg=None, fold_rule=fold, stepping=STEPPING_FIRST):
        self.id_value = id_value(stepping)
        self.link_flag = stepping >= STEPPING_LINK_FLAG
        self.cfg = dict(REGISTER_DEFAULTS)
        if cfg:
            self.cfg.update(cfg)
        self.cov = CovStore(fold_rule)
        self.sinr_store = [[SINR_MIN] * 4 for _ in range(SUBBANDS)]
        self.mode_store = [SINGLE] * SUBBANDS
        self.bist_fail = False
        self.reset_core()

    def reset_core(self):
        self.cov.reset()
        self.hunting = True
        self.open_subband = None
        self.expected = 0
        self.rows = []
        self.decided = [False] * SUBBANDS
        self.votes = [0, 0, 0, 0]
        self.last_pick = SUBBANDS - 1
        self.set_count = 0
        self.dec_count = 0
        self.dropped_sets = 0
        self.dropped_beats = 0
        self.bist_busy = False
        self.bist_done = False
        self.bist_fail = False
        self.link_changed = False

    # an AXI reset keeps every status bit, the link mode change included
    def reset_axi(self):
        self.cfg = dict(REGISTER_DEFAULTS)

    # ingest

    def _drop_beat(self):
        self.dropped_beats = min(self.dropped_beats + 1, 0xFFFF)

    def _drop_set(self):
        self.dropped_sets = min(self.dropped_sets + 1, 0xFFFF)

    def _start(self, subband, samples):
        self.hunting = False
        self.open_subband = subband
        self.rows = [samples]
        self.expected = 1

    def accept_beat(self, data, subband, pilot, row):
        if self.bist_busy:
            raise RuntimeError("est_ready is low during memory test")
        samples = unpack_beat(data)
        subband &= 0x3F
        row &= 3
        pilot = 1 if pilot else 0
        is_first = pilot == 0 and row == 0

        if self.hunting:
            if is_first:
                self._start(subband, samples)
            else:
                self._drop_beat()
            return None

        if self.expected < 4:
            fits = pilot == 0 and row == self.expected
        else:
            fits = pilot == 1 and row == 0
        if not fits or subband != self.open_subband:
            self._drop_set()
            if is_first:
                self._start(subband, samples)
            else:
                self.hunting = True
                self.open_subband = None
            return None

        if self.expected < 4:
            self.rows.append(samples)
            self.expected += 1
            return None

        self.cov.update(subband, self.rows, samples, self.cfg)
        self.set_count = (self.set_count + 1) & 0xFFFFFFFF
        self.hunting = True
        self.open_subband = None
        return subband

    def accept_set(self, subband, h, r):
        for i in range(4):
            self.accept_beat(h[i], subband, 0, i)
        return self.accept_beat(r, subband, 1, 0)

    # scheduler

    def next_subband(self):
        for step in range(1, SUBBANDS + 1):
            s = (self.last_pick + step) % SUBBANDS
            if self.cov.updated[s]:
                return s
        return None

    def resolve_next(self):
        s = self.next_subband()
        if s is None:
            return None
        return self.resolve(s)

    # eigen, sinr, decision

    def resolve(self, subband):
        if not self.cov.valid[subband]:
            raise ValueError("subband %d holds no average" % subband)
        config = decode_config(self.cfg)
        g = self.cov.gram(subband)
        trace = self.cov.trace(subband)
        self.cov.updated[subband] = False
        self.last_pick = subband

        nosignal, e, lam = jacobi(g)
        sinr4 = sinr(nosignal, e, lam, trace, config["noise_floor"])
        was_decided = self.decided[subband]
        mode = decide(sinr4, nosignal, was_decided, self.mode_store[subband], self.cfg)
        link_before = self.link_mode()

        if was_decided:
            self.votes[self.mode_store[subband]] -= 1
        self.votes[mode] += 1
        self.decided[subband] = True
        self.sinr_store[subband] = list(sinr4)
        self.mode_store[subband] = mode
        self.dec_count = (self.dec_count + 1) & 0xFFFFFFFF
        self.link_changed |= self.link_mode() != link_before
        return subband, mode, link_mode_of(self.votes), dec_sinr_of(mode, sinr4)

    def link_mode(self):
        return link_mode_of(self.votes)

    def sinr_word(self, subband):
        value = 0
        for i, level in enumerate(self.sinr_store[subband]):
            value |= (level & 0xFFF) << (12 * i)
        return value | (self.mode_store[subband] << 48)

    # memory test

    def memory_test_start(self):
        self.hunting = True
        self.open_subband = None
        self.bist_busy = True
        self.bist_done = False

    def memory_test_end(self, fail=False):
        self.link_changed |= self.link_mode() != 0
        self.cov.reset()
        self.hunting = True
        self.open_subband = None
        self.decided = [False] * SUBBANDS
        self.votes = [0, 0, 0, 0]
        self.last_pick = SUBBANDS - 1
        self.bist_busy = False
        self.bist_done = True
        self.bist_fail = bool(fail)

    # registers

    def read_register(self, address):
        address &= 0xFFF
        if RATE_BLOCK_FIRST <= address <= RATE_BLOCK_LAST:
            return self._read_rate_block(address), OKAY
        names = {a: n for n, a in REGISTER_ADDRESS.items()}
        name = names.get(address & ~3) if address & 3 == 0 else None
        if name is None:
            return 0, SLVERR
        if name in REGISTER_MASK:
            return self.cfg[name] & REGISTER_MASK[name], OKAY
        if name == "ID":
            return self.id_value, OKAY
        if name == "STATUS":
            value = int(self.bist_busy) | (int(self.bist_done) << 1) | (int(self.bist_fail and self.bist_done) << 2)
            value |= int(self.hunting) << 3
            value |= sum(self.decided) << 8
            value |= self.link_mode() << 16
            value |= int(self.link_flag and self.link_changed) << LINK_CHANGED_BIT
            self.link_changed = False
            return value, OKAY
        if name == "DEC_COUNT":
            return self.dec_count, OKAY
        if name == "SET_COUNT":
            return self.set_count, OKAY
        if name == "DROP_COUNT":
            return self.dropped_sets | (self.dropped_beats << 16), OKAY
        value = 0
        for level in range(4):
            value |= self.votes[level] << (8 * level)
        return value, OKAY

    def write_register(self, address, data, strobe=0xF):
        address &= 0xFFF
        if RATE_BLOCK_FIRST <= address <= RATE_BLOCK_LAST:
            names = {a: n for n, a in RATE_ADDRESS.items()}
            name = names.get(address)
            if name is not None:
                self._write_field(name, data, strobe)
            return OKAY
        names = {a: n for n, a in REGISTER_ADDRESS.items()}
        name = names.get(address) if address & 3 == 0 else None
        if name is None:
            return SLVERR
        if name in REGISTER_MASK:
            self._write_field(name, data, strobe)
        return OKAY

    def _write_field(self, name, data, strobe):
        byte_mask = 0
        for byte in range(4):
            if strobe >> byte & 1:
                byte_mask |= 0xFF << (8 * byte)
        value = (self.cfg[name] & ~byte_mask) | (data & byte_mask)
        self.cfg[name] = value & REGISTER_MASK[name]

    # losses read 0 while the enable is 0, so that the block reads as in the base revision
    def _read_rate_block(self, address):
        names = {a: n for n, a in RATE_ADDRESS.items()}
        name = names.get(address)
        if name is None:
            return 0
        enable = self.cfg["RATE_CTRL"] & 1
        if name == "RATE_CTRL":
            return enable
        return self.cfg[name] & REGISTER_MASK[name] if enable else 0
