"""Properties of the reference model that a decoder or the number formats impose."""

import math
import random
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import gen_cases  # noqa: E402
import rdoq_model as model  # noqa: E402

# VVC levelScale[rectNonTsFlag][qP % 6]
VVC_LEVEL_SCALE = ((40, 45, 51, 57, 64, 72), (57, 64, 72, 80, 90, 102))

SHAPES = [(w, h) for w in (2, 3, 4, 5) for h in (2, 3, 4, 5)]


def vvc_dequant(level, state, qp, log2w, log2h, bitdepth):
    """Scaling process with flat matrices and dependent quantization."""
    rect = (log2w + log2h) & 1
    qp_dq = qp + 1
    bd_shift = bitdepth + rect + (log2w + log2h) // 2 - 5 + 1
    bd_offset = 1 << (bd_shift - 1)
    sign = (level > 0) - (level < 0)
    dz = 2 * level - (sign if state > 1 else 0)
    value = ((dz * 16 * VVC_LEVEL_SCALE[rect][qp_dq % 6]) << (qp_dq // 6)) + bd_offset
    return min(32767, max(-32768, value >> bd_shift))


def vvc_next_state(state, level):
    return (32040 >> ((state << 2) + ((abs(level) & 1) << 1))) & 3


def vvc_joint_residual(mode, d, csign):
    """Cb and Cr that a decoder rebuilds from the joint coefficient."""
    if mode == 1:
        return d, (csign * d) >> 1
    if mode == 2:
        return d, min(32767, csign * d)
    return (csign * d) >> 1, d


def position_class(p):
    if p < 16:
        return 0 if p < 3 else 1
    return 2 if p % 16 < 6 else 3


def level_rate(table, state, p, k):
    rate = table[16 * state + 4 * position_class(p) + min(k, 3)]
    if k >= 3:
        rate += 64 * math.floor(math.log2(k - 2))
    return rate


def random_tu(rng, log2w, log2h, style):
    n = 1 << (log2w + log2h)
    bitdepth = rng.randint(8, 11)
    if style == "uniform":
        cb = [rng.randint(-32768, 32767) for _ in range(n)]
        cr = [rng.randint(-32768, 32767) for _ in range(n)]
    elif style == "extreme":
        cb = [rng.choice((-32768, 32767, 0)) for _ in range(n)]
        cr = [rng.choice((-32768, 32767, 0)) for _ in range(n)]
    else:
        scale = 10 ** rng.uniform(1, 4)
        cb = [model.clip16(round(rng.gauss(0, scale * math.exp(-4 * p / n)))) for p in range(n)]
        cr = [model.clip16(round(rng.gauss(0, scale * math.exp(-4 * p / n)))) for p in range(n)]
    if rng.random() < 0.3:
        table = [rng.choice((0, 1023)) for _ in range(64)]
    else:
        table = [rng.randint(0, 1023) for _ in range(64)]
    return {
        "log2w": log2w, "log2h": log2h, "bitdepth": bitdepth,
        "csign": rng.choice((1, -1)),
        "qp": tuple(rng.randint(0, 127) if rng.random() < 0.2 else rng.randint(0, 63 + 6 * (bitdepth - 8))
                    for _ in range(3)),
        "cost_shift": rng.choice((0, 0, rng.randint(0, 31))),
        "lam": rng.choice((0, 65535, rng.randint(0, 65535))),
        "cb": cb, "cr": cr, "table": table,
    }


def tu_set():
    rng = random.Random(77)
    tus = []
    for index in range(36):
        log2w, log2h = rng.choice(SHAPES[:12])
        tus.append(random_tu(rng, log2w, log2h, ("uniform", "extreme", "decaying")[index % 3]))

    # 32x32 TUs that maximise the spread of branch costs
    for csign in (1, -1):
        n = 1024
        tus.append({
            "log2w": 5, "log2h": 5, "bitdepth": 8, "csign": csign, "qp": (0, 63, 127),
            "cost_shift": 0, "lam": 65535,
            "cb": [32767 if p % 3 else -32768 for p in range(n)],
            "cr": [-32768 if p % 5 else 32767 for p in range(n)],
            "table": [1023 if e % 2 else 0 for e in range(64)],
        })
    tus.append(random_tu(rng, 5, 5, "decaying"))
    return tus


def case_tus(name):
    builder, table_count = gen_cases.CASES[name]
    tables = gen_cases.make_tables(table_count)
    beats = builder()
    headers = [tables[index] for hdr, _, index in beats if hdr]
    return model.parse_stream([(hdr, data) for hdr, data, _ in beats], headers)[0]


TUS = tu_set() + case_tus("saturation") + case_tus("operands")


@pytest.fixture(scope="module")
def results():
    return [model.process_tu(tu) for tu in TUS]


def test_dequant_matches_vvc_scaling():
    levels = (0, 1, -1, 2, -2, 3, -5, 17, -100, 1000, -12345, 32767, -32767)
    for qp in range(128):
        for log2w, log2h in SHAPES:
            for bitdepth in (8, 9, 10, 11):
                par = model.qparams(qp, log2w, log2h, bitdepth)
                for state in range(4):
                    for level in levels:
                        got = model.dequant(level, state, par["ls"], par["dq_shift"])
                        want = vvc_dequant(level, state, qp, log2w, log2h, bitdepth)
                        assert got == want, (qp, log2w, log2h, bitdepth, state, level)


def test_paths_are_legal_for_a_decoder(results):
    for tu, result in zip(TUS, results):
        n = len(tu["cb"])
        for mode in model.MODES:
            trace = result["modes"][mode]
            states = trace["states"]
            levels = trace["levels"]
            assert states[n - 1] == 0
            for p in range(n - 1, 0, -1):
                assert states[p - 1] == vvc_next_state(states[p], levels[p]), (mode, p)
            assert trace["final_state"] == vvc_next_state(states[0], levels[0])

            # each level is a candidate of its quantizer, with the sign of c
            op = trace["op"]
            for p in range(n):
                c = model.joint(mode, tu["cb"][p], tu["cr"][p], tu["csign"])
                mags = model.candidates(c, op["qs"], op["q_shift"])[states[p] >> 1]
                assert abs(levels[p]) in mags
                assert levels[p] * c >= 0


def test_reconstruction_is_the_decoders(results):
    for tu, result in zip(TUS, results):
        mode = result["mode"]
        states = result["modes"][mode]["states"]
        qp = tu["qp"][mode - 1]
        for p, level in enumerate(result["levels"]):
            d = vvc_dequant(level, states[p], qp, tu["log2w"], tu["log2h"], tu["bitdepth"])
            assert (result["cb_rec"][p], result["cr_rec"][p]) == vvc_joint_residual(mode, d, tu["csign"])


def test_rate_and_cost_of_each_path(results):
    for tu, result in zip(TUS, results):
        costs = []
        for mode in model.MODES:
            trace = result["modes"][mode]
            rate = sum(level_rate(tu["table"], s, p, abs(k))
                       for p, (s, k) in enumerate(zip(trace["states"], trace["levels"])))
            assert trace["rate"] == rate
            assert rate < 1 << 21
            dist = sum((cb - b) ** 2 + (cr - r) ** 2
                       for cb, cr, b, r in zip(tu["cb"], tu["cr"], trace["cb_rec"], trace["cr_rec"]))
            assert trace["dist"] == dist
            costs.append((dist >> tu["cost_shift"]) + ((tu["lam"] * rate + 16) >> 5))
        assert result["costs"] == costs
        assert all(c < 1 << 44 for c in costs)
        assert result["mode"] == min(model.MODES, key=lambda m: (costs[m - 1], m))


def test_path_costs_fit_24_bits(results):
    bound = (1 << 23) + 3 * (1 << 21)
    renormalised = 0
    for result in results:
        for mode in model.MODES:
            path_costs = result["modes"][mode]["path_costs"]
            assert max(max(step) for step in path_costs) < bound
            renormalised += sum(1 for a, b in zip(path_costs[1:], path_costs) if min(b) < min(a))
    assert renormalised > 0


def test_trellis_finds_the_cheapest_legal_path():
    rng = random.Random(5)
    for index in range(4):
        tu = random_tu(rng, 2, 2, ("decaying", "uniform")[index % 2])
        for mode in model.MODES:
            op = model.mode_op(tu, mode)
            bank = model.lr_bank(tu["table"], op["lam"])
            norm = [model.branch(mode, tu["cb"][p], tu["cr"][p], p, op, bank)["norm"] for p in range(16)]

            # every parity sequence from state 0 at position 15
            best = None
            stack = [(15, 0, 0)]
            while stack:
                p, state, total = stack.pop()
                if p < 0:
                    best = total if best is None else min(best, total)
                    continue
                for parity in (0, 1):
                    stack.append((p - 1, vvc_next_state(state, parity), total + norm[p][state][parity]))

            trace = model.trellis(mode, tu)
            chosen = sum(norm[p][s][abs(k) & 1] for p, (s, k) in enumerate(zip(trace["states"], trace["levels"])))
            assert chosen == best


def test_saturation_case_saturates_every_branch():
    saturated = 0
    for tu in case_tus("saturation"):
        for mode in model.MODES:
            op = model.mode_op(tu, mode)
            bank = model.lr_bank(tu["table"], op["lam"])
            for p in range(len(tu["cb"])):
                cost = model.branch(mode, tu["cb"][p], tu["cr"][p], p, op, bank)["cost"]
                saturated += all(b == model.COST_MAX for row in cost for b in row)
    assert saturated >= 1000


def test_mode2_joint_clip_acts_at_one_input_only():
    corners = (-32768, 32767)
    for csign in (1, -1):
        for cb in corners:
            for cr in corners:
                unclipped = (cb + csign * cr + 1) >> 1
                if (cb, cr, csign) == (32767, -32768, -1):
                    assert unclipped == 32768
                else:
                    assert -32768 <= unclipped <= 32767
                assert model.joint(2, cb, cr, csign) == min(32767, unclipped)

    rng = random.Random(9)
    for _ in range(20000):
        cb = rng.randint(-32768, 32767)
        cr = rng.randint(-32768, 32767)
        csign = rng.choice((1, -1))
        if (cb, cr, csign) != (32767, -32768, -1):
            assert model.joint(2, cb, cr, csign) == (cb + csign * cr + 1) >> 1


def test_misplaced_beats_are_dropped():
    rng = random.Random(3)
    table = [rng.randint(1, 300) for _ in range(64)]

    def tu_beats(log2w, log2h, first):
        header = model.pack_header(log2w, log2h, 8, 1, (30, 29, 30), 1, 500)
        n = 1 << (log2w + log2h)
        data = [(0, model.pack_data(list(range(first + k, first + k + 4)), [7] * 4)) for k in range(0, n, 4)]
        return [(1, header)] + data

    big = tu_beats(3, 3, 0)
    small = tu_beats(2, 2, 1000)
    tall = tu_beats(2, 3, 2000)
    last = tu_beats(2, 2, 3000)
    beats = [small[1]] + big[:11] + small + tall + last
    tus, owner = model.parse_stream(beats, [table] * 5)

    assert len(tus) == 2
    assert tus[0]["cb"] == list(range(0, 40)) + list(range(1000, 1016)) + list(range(2000, 2008))
    assert tus[1]["cb"] == list(range(3000, 3016))
    dropped = [i for i, o in enumerate(owner) if o is None]
    assert dropped == [0, 12, 17] + list(range(20, 26))
    assert len(model.process_stream(beats, [table] * 5)) == 16 + 4


def test_cases_match_the_generator():
    run = subprocess.run([sys.executable, str(ROOT / "model" / "gen_cases.py"), "--check"],
                         capture_output=True, text=True)
    assert run.returncode == 0, run.stdout + run.stderr
