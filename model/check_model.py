#!/usr/bin/env python3
import argparse
import math
import os
import random
import subprocess
import sys

# One BLAS thread: the checks use tiny matrices and must not start more.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import qrd_model as qm

LSB = 2.0 ** -11

# Tolerances in LSBs of the 12-bit and 14-bit formats (2^-11)
ISQRT_REL_ERROR = 3.6e-4        # worst found over every normalized input: 3.59e-4
COEF_ERROR = 6.5                # |C - w 2^14 / sqrt(n)| in coefficient LSBs (2^-14)
EXACT_QR_ERROR = 8.0            # max |Q R - H|, grows with |H| by the isqrt error of each rotation
EXACT_UNITARY_ERROR = 8.0       # max |Q^H Q - I|, each of up to six coefficient sets is up to 3.6e-4 short
EXACT_R_ERROR = 6.0             # max |R - R_float| for well-conditioned H
EXACT_LOWER_ERROR = 1           # below-diagonal working entries after step 7 (2^-13)
UPDATE_ERROR = 1.0              # max |R - Q^H H|

worst = {}


def note(name, value):
    worst[name] = max(worst.get(name, 0.0), value)


def cmat(m):
    return np.array([[complex(re, im) for re, im in row] for row in m]) * LSB


def random_h(rng, kind):
    if kind == "uniform":
        return [[(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(4)]
                for _ in range(4)]
    sigma = {"gauss": 500.0, "small": 20.0}[kind]
    return [[(qm.sat12(round(rng.gauss(0, sigma))), qm.sat12(round(rng.gauss(0, sigma))))
             for _ in range(4)] for _ in range(4)]


def special_h():
    zero = [[qm.ZERO] * 4 for _ in range(4)]
    ident = [[(2047, 0) if i == j else qm.ZERO for j in range(4)] for i in range(4)]
    phase = [[(0, -2048) if i == j else qm.ZERO for j in range(4)] for i in range(4)]
    rank1 = [[(300 * (j + 1), -100 * j) for j in range(4)] for _ in range(4)]
    corner = [[(-2048, -2048)] * 4 for _ in range(4)]
    single = [[(1, 0) if (i, j) == (3, 3) else qm.ZERO for j in range(4)] for i in range(4)]
    zero_col = [[qm.ZERO if j == 1 else (100 * i - 150, 37 * j) for j in range(4)]
                for i in range(4)]
    upper = [[(500 + 10 * j, 20 * i) if j >= i else qm.ZERO for j in range(4)] for i in range(4)]
    return [zero, ident, phase, rank1, corner, single, zero_col, upper]


# CHECKS

def check_isqrt():
    for m in range(1 << 16, 1 << 18):
        for nn in ((m << 16), (m << 16) | 0xFFFF):
            n = nn if nn < (1 << 33) else nn >> 2
            y1, sh = qm.isqrt(n)
            rel = abs(y1 * math.sqrt(n) / 2.0 ** (sh + 14) - 1.0)
            note("isqrt relative error", rel)
            assert rel <= ISQRT_REL_ERROR, (n, y1, sh, rel)

    rng = random.Random(1)
    values = list(range(1, 4097)) + [(1 << 33) - 1, 1 << 32, (1 << 32) - 1]
    values += [rng.randrange(1, 1 << rng.randint(1, 33)) for _ in range(20000)]
    for n in values:
        y1, sh = qm.isqrt(n)
        assert 1 <= sh <= 17
        w = math.isqrt(n)
        ideal = w * 16384 / math.sqrt(n)
        err = abs(qm.scaled(w, y1, sh) - ideal)
        note("coefficient error (2^-14)", err)
        assert err <= COEF_ERROR, (n, err)

    assert qm.SEED[16] == 32268 and qm.SEED[63] == 16448


def check_exact_case(h, float_r):
    q, r = qm.exact(h)
    hq, qq, rr = cmat(h), cmat(q), cmat(r)
    for i in range(4):
        assert r[i][i][1] == 0 and r[i][i][0] >= 0
        for j in range(i):
            assert r[i][j] == qm.ZERO
    qr_err = np.abs(qq @ rr - hq).max() / LSB
    unit_err = np.abs(qq.conj().T @ qq - np.eye(4)).max() / LSB
    note("exact |QR - H|", qr_err)
    note("exact |Q^H Q - I|", unit_err)
    assert qr_err <= EXACT_QR_ERROR, (h, qr_err)
    assert unit_err <= EXACT_UNITARY_ERROR, (h, unit_err)

    if float_r:
        _, rf = np.linalg.qr(hq)
        rf = np.diag(np.exp(-1j * np.angle(np.diag(rf)))) @ rf
        r_err = np.abs(rr - rf).max() / LSB
        note("exact |R - R_float|", r_err)
        assert r_err <= EXACT_R_ERROR, (h, r_err)

    rows = qm.load_context(h)
    for step in qm.STEPS:
        qm.run_step(rows, step)
    for i in range(4):
        for j in range(i):
            low = max(abs(rows[i][j][0]), abs(rows[i][j][1]))
            note("exact lower triangle (2^-13)", low)
            assert low <= EXACT_LOWER_ERROR, (h, i, j, rows[i][j])


def check_exact():
    rng = random.Random(2)
    for h in special_h():
        check_exact_case(h, False)
    for kind in ("uniform", "gauss", "small"):
        for _ in range(150):
            h = random_h(rng, kind)
            well = kind != "small" and np.linalg.cond(cmat(h)) < 50
            check_exact_case(h, well)

    q, r = qm.exact([[qm.ZERO] * 4 for _ in range(4)])
    assert all(q[i][j] == ((2047, 0) if i == j else qm.ZERO) for i in range(4) for j in range(4))
    assert all(r[i][j] == qm.ZERO for i in range(4) for j in range(4))


def check_update():
    rng = random.Random(3)
    cases = []
    for _ in range(300):
        q_prev, _ = qm.exact(random_h(rng, "gauss"))
        cases.append((random_h(rng, rng.choice(["uniform", "gauss"])), q_prev))
    full = [[(-2048, -2048)] * 4 for _ in range(4)]
    cases.append((full, full))
    for h, q_prev in cases:
        q, r = qm.update(h, q_prev)
        assert q == q_prev
        ref = cmat(q_prev).conj().T @ cmat(h)
        for i in range(4):
            for c in range(4):
                if c < i:
                    assert r[i][c] == qm.ZERO
                    continue
                bound = 4.0 - LSB
                want = complex(min(max(ref[i][c].real, -4.0), bound),
                               min(max(ref[i][c].imag, -4.0), bound))
                got = complex(*r[i][c]) * LSB
                err = max(abs(got.real - want.real), abs(got.imag - want.imag)) / LSB
                note("update |R - Q^H H|", err)
                assert err <= UPDATE_ERROR, (i, c, got, want)


def check_r6():
    ident = [[(2047, 0) if i == j else qm.ZERO for j in range(4)] for i in range(4)]
    h = [[(1000, 30) if i == j else qm.ZERO for j in range(4)] for i in range(4)]
    q, r = qm.update(h, ident)
    assert q == ident
    for i in range(4):
        for j in range(i, 4):
            assert r[i][j] == ((1000, 30) if i == j else qm.ZERO), (i, j, r[i][j])
    es = qm.budget_distance(qm.distance(h, [[(1000, 0) if i == j else qm.ZERO
                                              for j in range(4)] for i in range(4)]))
    assert es == 225


def decisions(es_list, regs=None, lanes=4):
    regs = dict(qm.REG_RESET if regs is None else regs)
    budget = qm.Budget(lanes)
    return [budget.decide(es, n == 0, regs) for n, es in enumerate(es_list)], budget


def check_budget_examples():
    assert qm.symbol_budget(22, 4, 1638) == 144144

    static, _ = decisions([0] * 1638)
    overflow = [d.index for d in static if d.overflow]
    assert overflow == list(range(1434, 1638)), (overflow[:3], len(overflow))
    assert [d.index for d in static if d.exact] == overflow
    assert not any(d.exhausted for d in static)

    worst_case, _ = decisions([65535] * 1638)
    exacts = [d.index for d in worst_case if d.exact]
    assert exacts == list(range(615)), len(exacts)
    assert all(d.exhausted for d in worst_case[615:])
    assert qm.steady_delay(4, 22, 1638) == (615, 2834)

    past, _ = decisions([65535] * 20, dict(qm.REG_RESET, PAIRS_PER_SYMBOL=10))
    assert all(not d.exact and d.exhausted for d in past[10:])


def check_cap():
    # Without the cap, 1,024 updates leave 78,608 >= 128 x 614 and pair 1,024 overflows.
    assert 144144 - 64 * 1024 >= 128 * (1638 - 1024)
    assert qm.cap(1638 - 1024, 4, 392, 1536) < 128 * (1638 - 1024)
    static, _ = decisions([0] * 1638)
    assert not static[1024].exact and not static[1024].overflow
    assert qm.cap(204, 4, 392, 1536) >= 128 * 204 > qm.cap(205, 4, 392, 1536) - 128


def check_threshold():
    assert qm.update_share_q12(-1, 640) == 0
    assert qm.update_share_q12(0, 640) == 0
    assert qm.update_share_q12(640, 640) == 4096
    assert qm.update_share_q12(5000, 640) == 4096
    assert qm.update_share_q12(320, 640) == 2048
    assert qm.series_z(0) == -6478 and qm.series_z(4096) == 6478 and qm.series_z(2048) == 0

    # num < 0 and num > den, away from the clamp at zero
    low = qm.new_threshold(256 * 1000, 256 * 1000 * 1000 + 256 * 100 * 100, 1000, 100, 256,
                           44, 10000)
    assert low.num < 0 and low.q12 == 0 and low.sigma == 100
    assert low.theta == 1000 + ((100 * -6478) >> 12) == 841, low.theta
    high = qm.new_threshold(256 * 1000, 256 * 1000 * 1000 + 256 * 100 * 100, 1000, 100, 256,
                            44, -50)
    assert high.num > high.den and high.q12 == 4096
    assert high.theta == 1000 + ((100 * 6478) >> 12) == 1158, high.theta

    # sigma^ = 0 gives theta = mu^, whatever q is
    for remaining in (-500, 3000, 10000):
        t = qm.new_threshold(256 * 500, 256 * 500 * 500, 301, 0, 128, 44, remaining)
        assert t.sigma == 0 and t.sigma_hat == 0 and t.mu_hat == 401 and t.theta == 401

    assert qm.new_threshold(0, 0, 0, 1000, 128, 100, 20000).theta == 0
    assert qm.new_threshold(256 * 65535, 256 * 65535 ** 2, 65535, 30000, 256, 100, -1).theta == 65535


def check_theta_timing():
    regs = dict(qm.REG_RESET, PAIRS_PER_SYMBOL=300, THETA_INIT=5, MU_INIT=0, SIGMA_INIT=0,
                BETA=256)
    ds, budget = decisions([1000] * 300, regs)
    assert all(d.theta == 5 for d in ds[:288]) and all(d.theta == 1000 for d in ds[288:])
    assert budget.events[0][0] == 0

    # NP = 270: the threshold would act at pair 288 and is dropped at the next symbol start
    regs = dict(regs, PAIRS_PER_SYMBOL=270)
    budget = qm.Budget(4)
    for n in range(270):
        budget.decide(1000, n == 0, regs)
    assert budget.pending is not None
    d = budget.decide(1000, True, regs)
    assert d.theta == 5 and budget.pending is None and budget.mu_hat == 0


def check_stream_rules():
    rng = random.Random(4)
    h = [random_h(rng, "gauss") for _ in range(3)]
    good = qm.pair_beats(h[0], h[1], h[2], True)
    plain = qm.pair_beats(h[0], h[1], h[2], False)

    def run(beats):
        u = qm.Unpacker()
        got = [u.push(b.tuser, b.tlast, b.data) for b in beats]
        return [g for g in got if g is not None], u.dropped

    junk = [qm.Beat(0, 1, 5), qm.Beat(0, 0, 6)]
    pairs, dropped = run(junk + plain + good)
    assert len(pairs) == 1 and pairs[0][1] and dropped == 0

    pairs, dropped = run(good + plain[:4] + good)
    assert len(pairs) == 2 and dropped == 1

    early = [qm.Beat(b.tuser, int(i == 2), b.data) for i, b in enumerate(plain[:3])]
    pairs, dropped = run(good + early + plain)
    assert len(pairs) == 2 and dropped == 1 and not pairs[1][1]

    no_last = [qm.Beat(b.tuser, 0, b.data) for b in plain]
    pairs, dropped = run(good + no_last + plain[:2] + plain + plain)
    assert len(pairs) == 2 and dropped == 1

    pairs, dropped = run(good + no_last + plain[:2] + good)
    assert len(pairs) == 2 and dropped == 1

    both = [qm.Beat(1, 1, 0)]
    pairs, dropped = run(good + plain[:5] + both + plain)
    assert len(pairs) == 2 and dropped == 2 and not pairs[1][1]


def check_packing():
    m = [[qm.ZERO] * 4 for _ in range(4)]
    m[1][1] = (0x123, -0x3AA)      # entry 5 straddles beats 0 and 1
    v = qm.pack_matrix(m)
    beats = qm.split_beats(v, 3)
    assert beats[0] >> 120 == 0x23 and beats[1] & 0xFFFF == 0xC561
    assert qm.unpack_matrix(v) == m

    rng = random.Random(5)
    for _ in range(50):
        q = random_h(rng, "uniform")
        r = [[(rng.randint(-8192, 8191), rng.randint(-8192, 8191)) if j >= i else qm.ZERO
              for j in range(4)] for i in range(4)]
        s = qm.pack_result(q, r, True, False, 1637)
        assert qm.unpack_result(s) == (q, r, 1, 0, 1637)
        assert s >> (384 + 293) == 0
    beats = qm.result_beats(qm.pack_result(q, r, False, True, 0), True)
    assert [(b.tuser, b.tlast) for b in beats] == [(1, 0)] + [(0, 0)] * 4 + [(0, 1)]


def check_case_files():
    folder = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    names = sorted(f[:-len(".in.hex")] for f in os.listdir(folder) if f.endswith(".in.hex"))
    assert names, "no test cases in %s" % folder
    for name in names:
        writes, beats, expected, info = qm.read_case(os.path.join(folder, name))
        stream = qm.Stream(info[3], writes)
        for beat in beats:
            stream.push(beat)
        s = stream.stats
        assert [b.word() for b in stream.out_beats] == expected, name
        assert info[:3] == [len(writes), len(beats), len(expected)], name
        assert info[4:11] == [s.exact, s.update, s.overflow, s.exhaust, s.dropped, s.symbols,
                              s.theta], name
        assert info[14] == s.pairs_out, name


CHECKS = [check_isqrt, check_exact, check_update, check_r6, check_budget_examples, check_cap,
          check_threshold, check_theta_timing, check_stream_rules, check_packing, check_case_files]


# MUTATIONS

def mutate_rnd_floor():
    qm.rnd = lambda x, s: x >> s


def mutate_seed_edge():
    for t in qm.SEED:
        qm.SEED[t] = math.floor(32768 / math.sqrt(t / 16) + 0.5)


def mutate_c3_sign():
    original = qm.rotation_coefs

    def wrong(a, b):
        c1, c2, c3, c4 = original(a, b)
        return c1, c2, (-c3[0], c3[1]), c4
    qm.rotation_coefs = wrong


def mutate_no_conjugate():
    def wrong(o, h, q_prev):
        i, c, k = o >> 4, (o >> 2) & 3, o & 3
        qe = q_prev[k][i]
        a = (qe[0] << 3, qe[1] << 3)
        u = (h[k][c][0] << 2, h[k][c][1] << 2)
        return i, c, qm.element_op(a, u, qm.ZERO, qm.ZERO)
    qm.update_op = wrong


def mutate_budget_lanes():
    qm.symbol_budget = lambda cpp, lanes, np_: cpp * (lanes + 1) * np_


def mutate_no_cap():
    qm.cap = lambda k, lanes, wpp, allowance: 1 << 40


def mutate_exact_cost():
    qm.R_EXACT = 127


def mutate_no_clamp():
    qm.update_share_q12 = lambda num, den: (4096 * num) // den


def mutate_forget_round():
    qm.forget = lambda beta, new, old: (beta * new + (256 - beta) * old) >> 8


def mutate_theta_delay():
    qm.THETA_DELAY = 31


def mutate_drop_uncounted():
    qm.Unpacker.drop = qm.Unpacker.restart


def mutate_es_shift():
    qm.budget_distance = lambda e: min(e >> 5, 65535)


def mutate_swap_re_im():
    original = qm.to_unsigned
    qm.pack_matrix = lambda m, bits=12: sum(
        ((original(m[i][j][0], bits) << bits) | original(m[i][j][1], bits)) << (2 * bits * (4 * i + j))
        for i in range(4) for j in range(4))


MUTATIONS = {
    "rnd_floor": (mutate_rnd_floor, "check_r6"),
    "seed_edge": (mutate_seed_edge, "check_isqrt"),
    "c3_sign": (mutate_c3_sign, "check_exact"),
    "no_conjugate": (mutate_no_conjugate, "check_update"),
    "budget_lanes": (mutate_budget_lanes, "check_budget_examples"),
    "exact_cost": (mutate_exact_cost, "check_budget_examples"),
    "no_cap": (mutate_no_cap, "check_cap"),
    "no_clamp": (mutate_no_clamp, "check_threshold"),
    "forget_round": (mutate_forget_round, "check_threshold"),
    "theta_delay": (mutate_theta_delay, "check_theta_timing"),
    "drop_uncounted": (mutate_drop_uncounted, "check_stream_rules"),
    "swap_re_im": (mutate_swap_re_im, "check_packing"),
    "es_shift": (mutate_es_shift, "check_case_files"),
}


# MAIN

def run_checks(names):
    failed = []
    for check in CHECKS:
        if names and check.__name__ not in names:
            continue
        try:
            check()
            print("pass  %s" % check.__name__)
        except AssertionError as exc:
            text = str(exc)
            print("FAIL  %s: %s" % (check.__name__, text[:200]))
            failed.append(check.__name__)
    return failed


def self_test():
    bad = []
    for name, (_, expected) in MUTATIONS.items():
        proc = subprocess.run([sys.executable, os.path.abspath(__file__), "--mutate", name,
                               "--only", expected], capture_output=True, text=True)
        caught = proc.returncode != 0 and ("FAIL  %s" % expected) in proc.stdout
        print("%-14s %-22s %s" % (name, expected, "caught" if caught else "NOT CAUGHT"))
        if not caught:
            bad.append(name)
    return bad


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mutate", choices=sorted(MUTATIONS))
    parser.add_argument("--only", nargs="*")
    parser.add_argument("--self-test", action="store_true",
                        help="apply every mutation and expect its check to fail")
    args = parser.parse_args()

    if args.self_test:
        sys.exit(1 if self_test() else 0)
    if args.mutate:
        MUTATIONS[args.mutate][0]()
        print("mutation %s applied" % args.mutate)

    failed = run_checks(args.only)
    for name, value in sorted(worst.items()):
        print("worst %-30s %.6g" % (name, value))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
