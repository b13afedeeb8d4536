import math
from fractions import Fraction
from dataclasses import dataclass, field


# NUMBER FORMATS

def rnd(x, s):
    return (x + (1 << (s - 1))) >> s


def sat(x, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, x))


def sat16(x):
    return sat(x, 16)


def sat14(x):
    return sat(x, 14)


def sat12(x):
    return sat(x, 12)


def neg(x):
    return sat16(-x)


def to_unsigned(x, bits):
    return x & ((1 << bits) - 1)


def to_signed(x, bits):
    x &= (1 << bits) - 1
    return x - (1 << bits) if x >> (bits - 1) else x


ONE_COEF = 16384     # 1.0 with 14 fraction bits
ONE_WORK = 8192      # 1.0 with 13 fraction bits
ZERO = (0, 0)


# ELEMENT OPERATION

def element_op(a, u, b, v):
    re = a[0] * u[0] - a[1] * u[1] + b[0] * v[0] - b[1] * v[1]
    im = a[0] * u[1] + a[1] * u[0] + b[0] * v[1] + b[1] * v[0]
    return (sat16(rnd(re, 14)), sat16(rnd(im, 14)))


# INVERSE SQUARE ROOT

def seed_value(t):
    return math.floor(32768 / math.sqrt((t + 0.5) / 16) + 0.5)


SEED = {t: seed_value(t) for t in range(16, 64)}


def normalize_shift(n):
    s = 0
    while (n << s) < (1 << 32):
        s += 2
    return s


def isqrt(n):
    assert 0 < n < (1 << 33)
    s = normalize_shift(n)
    nn = n << s
    y0 = SEED[nn >> 28]

    m = nn >> 16
    sq = (y0 * y0 + (1 << 13)) >> 14
    my = (m * sq + (1 << 15)) >> 16
    y1 = (y0 * (3 * (1 << 16) - my) + (1 << 16)) >> 17

    sh = 14 - (s - 6) // 2
    return y1, sh


def scaled(w, y1, sh):
    return sat16(rnd(w * y1, sh))


# COEFFICIENTS

def norm2(x):
    return x[0] * x[0] + x[1] * x[1]


def rotation_coefs(a, b):
    n = norm2(a) + norm2(b)
    if n == 0:
        return (ONE_COEF, 0), ZERO, ZERO, (ONE_COEF, 0)
    y1, sh = isqrt(n)
    ca = (scaled(a[0], y1, sh), scaled(a[1], y1, sh))
    cb = (scaled(b[0], y1, sh), scaled(b[1], y1, sh))
    c1 = (ca[0], neg(ca[1]))
    c2 = (cb[0], neg(cb[1]))
    c3 = (neg(cb[0]), neg(cb[1]))
    c4 = (ca[0], ca[1])
    return c1, c2, c3, c4


def phase_coef(d):
    n = norm2(d)
    if n == 0:
        return (ONE_COEF, 0)
    y1, sh = isqrt(n)
    return (scaled(d[0], y1, sh), neg(scaled(d[1], y1, sh)))


def phase_coefs(dp, dq):
    return phase_coef(dp), ZERO, ZERO, phase_coef(dq)


# EXACT FACTORIZATION

ROTATION, PHASE = "rotation", "phase"

STEPS = [
    (ROTATION, 2, 0),
    (ROTATION, 1, 0),
    (ROTATION, 0, 0),
    (ROTATION, 2, 1),
    (ROTATION, 1, 1),
    (ROTATION, 2, 2),
    (PHASE, 0, None),
    (PHASE, 2, None),
]


def load_context(h):
    rows = []
    for i in range(4):
        left = [(h[i][j][0] << 2, h[i][j][1] << 2) for j in range(4)]
        right = [(ONE_WORK, 0) if j == i else ZERO for j in range(4)]
        rows.append(left + right)
    return rows


def step_coefs(kind, p, j, xp, xq):
    if kind == ROTATION:
        return rotation_coefs(xp[j], xq[j])
    return phase_coefs(xp[p], xq[p + 1])


def run_step(rows, step):
    kind, p, j = step
    q = p + 1
    xp, xq = rows[p], rows[q]
    c1, c2, c3, c4 = step_coefs(kind, p, j, xp, xq)
    rows[p] = [element_op(c1, xp[m], c2, xq[m]) for m in range(8)]
    rows[q] = [element_op(c3, xp[m], c4, xq[m]) for m in range(8)]
    return c1, c2, c3, c4


def exact_r(rows):
    r = [[ZERO] * 4 for _ in range(4)]
    for i in range(4):
        for j in range(i, 4):
            x = rows[i][j]
            re, im = sat14(rnd(x[0], 2)), sat14(rnd(x[1], 2))
            if j == i:
                re, im = max(re, 0), 0
            r[i][j] = (re, im)
    return r


def exact_q(rows):
    return [[(sat12(rnd(rows[j][4 + i][0], 2)), sat12(rnd(-rows[j][4 + i][1], 2)))
             for j in range(4)] for i in range(4)]


def exact_trace(h):
    """Coefficients and rows after each step, for debugging the engine."""
    rows = load_context(h)
    trace = [(None, None, [row[:] for row in rows])]
    for step in STEPS:
        coefs = run_step(rows, step)
        trace.append((step, coefs, [row[:] for row in rows]))
    return trace


def exact(h):
    rows = load_context(h)
    for step in STEPS:
        run_step(rows, step)
    return exact_q(rows), exact_r(rows)


# UPDATE

def update_op(o, h, q_prev):
    i, c, k = o >> 4, (o >> 2) & 3, o & 3
    qe = q_prev[k][i]
    a = (qe[0] << 3, (-qe[1]) << 3)
    u = (h[k][c][0] << 2, h[k][c][1] << 2)
    return i, c, element_op(a, u, ZERO, ZERO)


def update(h, q_prev):
    acc = [[[0, 0] for _ in range(4)] for _ in range(4)]
    for o in range(64):
        i, c, y = update_op(o, h, q_prev)
        acc[i][c][0] += y[0]
        acc[i][c][1] += y[1]
    r = [[ZERO] * 4 for _ in range(4)]
    for i in range(4):
        for c in range(i, 4):
            rt = (sat16(acc[i][c][0]), sat16(acc[i][c][1]))
            r[i][c] = (sat14(rnd(rt[0], 2)), sat14(rnd(rt[1], 2)))
    return [row[:] for row in q_prev], r


# DISTANCE

def distance(h_new, h_prev):
    e = 0
    for i in range(4):
        for j in range(4):
            dre = h_new[i][j][0] - h_prev[i][j][0]
            dim = h_new[i][j][1] - h_prev[i][j][1]
            e += dre * dre + dim * dim
    return e


def budget_distance(e):
    return min(e >> 4, 65535)


# MATRIX AND BEAT PACKING

def pack_matrix(m, bits=12):
    v = 0
    for i in range(4):
        for j in range(4):
            re, im = m[i][j]
            entry = (to_unsigned(im, bits) << bits) | to_unsigned(re, bits)
            v |= entry << (2 * bits * (4 * i + j))
    return v


def unpack_matrix(v, bits=12):
    m = [[ZERO] * 4 for _ in range(4)]
    for i in range(4):
        for j in range(4):
            entry = v >> (2 * bits * (4 * i + j))
            m[i][j] = (to_signed(entry, bits), to_signed(entry >> bits, bits))
    return m


MASK128 = (1 << 128) - 1


def split_beats(v, count):
    return [(v >> (128 * b)) & MASK128 for b in range(count)]


def join_beats(words):
    v = 0
    for b, w in enumerate(words):
        v |= w << (128 * b)
    return v


@dataclass
class Beat:
    tuser: int
    tlast: int
    data: int

    def word(self):
        return (self.tuser << 129) | (self.tlast << 128) | self.data


def pair_beats(h_new, h_prev, q_prev, sym_start):
    words = []
    for m in (h_new, h_prev, q_prev):
        words += split_beats(pack_matrix(m), 3)
    return [Beat(int(sym_start and b == 0), int(b == 8), w) for b, w in enumerate(words)]


def unpack_pair(words):
    return (unpack_matrix(join_beats(words[0:3])),
            unpack_matrix(join_beats(words[3:6])),
            unpack_matrix(join_beats(words[6:9])))


# RESULT SET

R_ORDER = [(i, j) for i in range(4) for j in range(i, 4)]


def pack_rh(r, is_exact, sym_start, index):
    v = 0
    for m, (i, j) in enumerate(R_ORDER):
        re, im = r[i][j]
        v |= ((to_unsigned(im, 14) << 14) | to_unsigned(re, 14)) << (28 * m)
    v |= int(is_exact) << 280
    v |= int(sym_start) << 281
    v |= (index & 0x7FF) << 282
    return v


def pack_result(q, r, is_exact, sym_start, index):
    return (pack_rh(r, is_exact, sym_start, index) << 384) | pack_matrix(q)


def result_beats(result_set, sym_start):
    words = split_beats(result_set, 6)
    return [Beat(int(sym_start and b == 0), int(b == 5), w) for b, w in enumerate(words)]


def unpack_result(result_set):
    q = unpack_matrix(result_set & ((1 << 384) - 1))
    rh = result_set >> 384
    r = [[ZERO] * 4 for _ in range(4)]
    for m, (i, j) in enumerate(R_ORDER):
        entry = rh >> (28 * m)
        r[i][j] = (to_signed(entry, 14), to_signed(entry >> 14, 14))
    return q, r, (rh >> 280) & 1, (rh >> 281) & 1, (rh >> 282) & 0x7FF


# REGISTERS

REG_ADDR = {
    "CTRL": 0x004,
    "CYCLES_PER_PAIR": 0x010,
    "PAIRS_PER_SYMBOL": 0x014,
    "WINDOW_PER_PAIR": 0x018,
    "ALLOWANCE": 0x01C,
    "THETA_INIT": 0x020,
    "MU_INIT": 0x024,
    "SIGMA_INIT": 0x028,
    "BETA": 0x02C,
}

REG_WIDTH = {
    "CTRL": 1,
    "CYCLES_PER_PAIR": 6,
    "PAIRS_PER_SYMBOL": 11,
    "WINDOW_PER_PAIR": 10,
    "ALLOWANCE": 16,
    "THETA_INIT": 16,
    "MU_INIT": 16,
    "SIGMA_INIT": 16,
    "BETA": 9,
}

REG_RESET = {
    "CTRL": 0,
    "CYCLES_PER_PAIR": 22,
    "PAIRS_PER_SYMBOL": 1638,
    "WINDOW_PER_PAIR": 392,
    "ALLOWANCE": 1536,
    "THETA_INIT": 256,
    "MU_INIT": 256,
    "SIGMA_INIT": 128,
    "BETA": 128,
}


def apply_writes(writes, regs=None):
    regs = dict(REG_RESET if regs is None else regs)
    by_addr = {a: name for name, a in REG_ADDR.items()}
    for addr, data in writes:
        name = by_addr.get(addr)
        if name is not None:
            regs[name] = data & ((1 << REG_WIDTH[name]) - 1)
    return regs


# BUDGET AND THRESHOLD

NORMAL, OVERFLOW, EXHAUSTION = "normal", "overflow", "exhaustion"

R_EXACT, R_UPDATE = 128, 64
SUBINTERVAL = 256
THETA_DELAY = 32


def symbol_budget(cpp, lanes, np_):
    return cpp * lanes * np_


def cap(k, lanes, wpp, allowance):
    return (lanes * (k * wpp + 16 * allowance)) >> 4


def guard(state, remaining, k):
    if state != NORMAL:
        return state
    if remaining >= R_EXACT * k:
        return OVERFLOW
    if remaining <= R_UPDATE * k:
        return EXHAUSTION
    return NORMAL


def steady_delay(lanes, cpp, np_, per_pair=Fraction(2453, 100)):
    """D of the backlog under a steady source, whole cycles, 0 if negative."""
    s = symbol_budget(cpp, lanes, np_)
    n_x = max(0, -(-(s - R_UPDATE * np_) // R_UPDATE))
    per_exact = Fraction(R_EXACT, lanes) + Fraction(1, 20)
    buffered = 64 + (10 if lanes == 5 else 8) + 1
    return n_x, max(0, math.floor(n_x * (per_exact - per_pair) - buffered * per_pair))


def integer_sqrt(x):
    return math.isqrt(x)


def update_share_q12(num, den):
    if num <= 0:
        return 0
    if num >= den:
        return 4096
    return (4096 * num) // den


def series_z(q12):
    x = 2 * q12 - 4096
    x3 = (((x * x) >> 12) * x) >> 12
    return (5134 * x + 1344 * x3) >> 12


def forget(beta, new, old):
    return (beta * new + (256 - beta) * old + 128) >> 8


def clamp16(x):
    return max(0, min(65535, x))


@dataclass
class Threshold:
    theta: int
    mu_hat: int
    sigma_hat: int
    mu: int = 0
    var: int = 0
    sigma: int = 0
    q12: int = 0
    z: int = 0
    num: int = 0
    den: int = 0


def new_threshold(s1, s2, mu_hat, sigma_hat, beta, n_left, remaining):
    mu = s1 >> 8
    var = (s2 >> 8) - mu * mu
    sigma = integer_sqrt(var)
    mu_hat = forget(beta, mu, mu_hat)
    sigma_hat = forget(beta, sigma, sigma_hat)
    num, den = R_EXACT * n_left - remaining, R_UPDATE * n_left
    q12 = update_share_q12(num, den)
    z = series_z(q12)
    theta = clamp16(mu_hat + ((sigma_hat * z) >> 12))
    return Threshold(theta, mu_hat, sigma_hat, mu, var, sigma, q12, z, num, den)


@dataclass
class Decision:
    exact: bool
    overflow: bool
    exhausted: bool
    index: int
    sym_start: bool
    theta: int


class Budget:
    """Decisions in pair order; state after a core reset."""

    def __init__(self, lanes):
        # Until the first symbol start NP is 0, so every pair is an update past NP.
        self.lanes = lanes
        self.cpp = self.np = self.wpp = self.allowance = 0
        self.beta = 0
        self.n = 0
        self.remaining = 0
        self.state = NORMAL
        self.theta = 0
        self.mu_hat = 0
        self.sigma_hat = 0
        self.load_init = True
        self.s1 = self.s2 = 0
        self.pending = None
        self.events = []

    def symbol_start(self, regs):
        self.cpp = regs["CYCLES_PER_PAIR"]
        self.np = regs["PAIRS_PER_SYMBOL"]
        self.wpp = regs["WINDOW_PER_PAIR"]
        self.allowance = regs["ALLOWANCE"]
        # BETA above 256 would weight the old value negatively, so it acts as 256.
        self.beta = min(regs["BETA"], 256)
        self.n = 0
        self.remaining = symbol_budget(self.cpp, self.lanes, self.np)
        self.state = NORMAL
        self.s1 = self.s2 = 0
        self.pending = None
        if self.load_init or regs["CTRL"]:
            self.theta = regs["THETA_INIT"]
            self.mu_hat = regs["MU_INIT"]
            self.sigma_hat = regs["SIGMA_INIT"]
            self.load_init = False
            regs["CTRL"] = 0

    # A threshold commits theta, mu^ and sigma^ together when its pair index is reached, even
    # past NP. A symbol start before that drops all three.
    def apply_pending(self):
        if self.pending is not None and self.pending[0] == self.n:
            t = self.pending[1]
            self.theta, self.mu_hat, self.sigma_hat = t.theta, t.mu_hat, t.sigma_hat
            self.pending = None

    def choose(self, es):
        # Past NP the budget and the state are left alone, and the pair never counts as overflow.
        n, k = self.n, self.np - self.n
        if n >= self.np:
            return False, False, True
        self.remaining = min(self.remaining, cap(k, self.lanes, self.wpp, self.allowance))
        self.state = guard(self.state, self.remaining, k)
        if self.state == OVERFLOW:
            is_exact = True
        elif self.state == EXHAUSTION:
            is_exact = False
        else:
            is_exact = es > self.theta
        self.remaining -= R_EXACT if is_exact else R_UPDATE
        return is_exact, self.state == OVERFLOW, self.state == EXHAUSTION

    def gather(self, es):
        self.s1 += es
        self.s2 += es * es
        if self.n % SUBINTERVAL != SUBINTERVAL - 1:
            return
        m = self.n // SUBINTERVAL
        end = SUBINTERVAL * (m + 1)
        if end < self.np:
            t = new_threshold(self.s1, self.s2, self.mu_hat, self.sigma_hat,
                              self.beta, self.np - end, self.remaining)
            self.pending = (end + THETA_DELAY, t)
            self.events.append((m, t))
        self.s1 = self.s2 = 0

    def decide(self, es, sym_start, regs):
        if sym_start:
            self.symbol_start(regs)
        self.apply_pending()
        is_exact, overflow, exhausted = self.choose(es)
        decision = Decision(is_exact, overflow, exhausted, self.n, sym_start, self.theta)
        self.gather(es)
        self.n += 1
        return decision


# INPUT STREAM

class Unpacker:
    """Beat rules of the input stream; state after a core reset."""

    def __init__(self):
        self.synced = False
        self.discarding = False
        self.beat = 0
        self.words = []
        self.sym_start = False
        self.dropped = 0

    def restart(self):
        self.beat = 0
        self.words = []

    def drop(self):
        self.dropped += 1
        self.restart()

    def push(self, tuser, tlast, data):
        # Beats before the first tuser after reset are no pair, so DROPPED does not count them.
        if not self.synced and not tuser:
            return None
        self.synced = True

        # A tuser ends a discard without a second count.
        if tuser:
            if self.beat > 0:
                self.drop()
            self.discarding = False
        elif self.discarding:
            if tlast:
                self.discarding = False
            return None

        # The symbol start travels with its pair and is lost if the pair is dropped.
        if self.beat == 0:
            self.sym_start = bool(tuser)
        self.words.append(data)

        if self.beat < 8:
            if tlast:
                self.drop()
            else:
                self.beat += 1
            return None

        if not tlast:
            self.drop()
            self.discarding = True
            return None

        words, self.words, self.beat = self.words, [], 0
        return words, self.sym_start


# STREAM

@dataclass
class Stats:
    pairs_in: int = 0
    exact: int = 0
    update: int = 0
    overflow: int = 0
    exhaust: int = 0
    dropped: int = 0
    symbols: int = 0
    theta: int = 0
    pairs_out: int = 0


@dataclass
class PairResult:
    h_new: list
    h_prev: list
    q_prev: list
    e: int
    es: int
    decision: Decision
    q: list
    r: list
    beats: list = field(default_factory=list)


class Stream:
    """Untimed view of dojran_qrd from a core reset on."""

    def __init__(self, lanes, writes=()):
        self.lanes = lanes
        self.regs = apply_writes(writes)
        self.unpacker = Unpacker()
        self.budget = Budget(lanes)
        self.stats = Stats()
        self.results = []
        self.out_beats = []

    def write(self, addr, data):
        self.regs = apply_writes([(addr, data)], self.regs)

    def push(self, beat):
        got = self.unpacker.push(beat.tuser, beat.tlast, beat.data)
        self.stats.dropped = self.unpacker.dropped
        if got is None:
            return None
        return self.process_pair(*got)

    def process_pair(self, words, sym_start):
        h_new, h_prev, q_prev = unpack_pair(words)
        e = distance(h_new, h_prev)
        es = budget_distance(e)
        d = self.budget.decide(es, sym_start, self.regs)
        q, r = exact(h_new) if d.exact else update(h_new, q_prev)
        beats = result_beats(pack_result(q, r, d.exact, sym_start, d.index), sym_start)

        s = self.stats
        s.pairs_in += 1
        s.pairs_out += 1
        s.symbols += int(sym_start)
        s.exact += int(d.exact)
        s.update += int(not d.exact)
        s.overflow += int(d.overflow)
        s.exhaust += int(d.exhausted)
        s.theta = self.budget.theta

        result = PairResult(h_new, h_prev, q_prev, e, es, d, q, r, beats)
        self.results.append(result)
        self.out_beats += beats
        return result


def run_stream(beats, writes=(), lanes=4):
    stream = Stream(lanes, writes)
    for beat in beats:
        stream.push(beat)
    return stream.out_beats, stream.stats


# CASE FILES

def read_hex(path):
    with open(path) as f:
        return [int(line, 16) for line in f if line.strip() and not line.startswith("//")]


def read_case(prefix):
    writes = [(w >> 32, w & 0xFFFFFFFF) for w in read_hex(prefix + ".cfg.hex")]
    beats = [Beat((w >> 129) & 1, (w >> 128) & 1, w & MASK128) for w in read_hex(prefix + ".in.hex")]
    expected = read_hex(prefix + ".out.hex")
    info = read_hex(prefix + ".info.hex")
    return writes, beats, expected, info


def fmt(x):
    return "%d%+dj" % x


def print_pair(result):
    d = result.decision
    print("pair %d  symbol start %d  e %d  es %d  theta %d  %s%s%s"
          % (d.index, d.sym_start, result.e, result.es, d.theta,
             "exact" if d.exact else "update", "  overflow" if d.overflow else "",
             "  exhausted" if d.exhausted else ""))
    if d.exact:
        for step, coefs, rows in exact_trace(result.h_new):
            print("  step %s  coefs %s" % (step, " ".join(fmt(c) for c in coefs or ())))
            for row in rows:
                print("    " + " ".join(fmt(x) for x in row))
    print("  Q " + " | ".join(" ".join(fmt(x) for x in row) for row in result.q))
    print("  R " + " | ".join(" ".join(fmt(x) for x in row) for row in result.r))


def main(argv):
    import argparse
    parser = argparse.ArgumentParser(description="replay a test case through the model")
    parser.add_argument("case", help="path without the .in.hex suffix, e.g. tests/cases/directed")
    parser.add_argument("pairs", nargs="*", type=int, help="stream positions of pairs to trace")
    args = parser.parse_args(argv)

    writes, beats, expected, info = read_case(args.case)
    stream = Stream(info[3], writes)
    for beat in beats:
        stream.push(beat)
    got = [b.word() for b in stream.out_beats]
    mismatch = next((i for i, (a, b) in enumerate(zip(got, expected)) if a != b), None)
    print("%d pairs, %d output beats, expected %d, first mismatch %s"
          % (len(stream.results), len(got), len(expected), mismatch))
    for position in args.pairs:
        print_pair(stream.results[position])
    return 0 if mismatch is None and len(got) == len(expected) else 1


if __name__ == "__main__":
    import sys
    sys.exit(main(sys.argv[1:]))
