"""Bit-exact reference model of rdoq, the joint Cb-Cr trellis quantizer."""

MODES = (1, 2, 3)

COST_MAX = (1 << 24) - 1
BRANCH_MAX = (1 << 21) - 1
UNREACHED = 1 << 22
RENORM = 1 << 23

LEVEL_SCALE = ((40, 45, 51, 57, 64, 72), (57, 64, 72, 80, 90, 102))
QUANT_SCALE = ((26214, 23302, 20560, 18396, 16384, 14564),
               (18396, 16384, 14564, 13107, 11651, 10280))

# next state by [state][parity]
NEXT_STATE = ((0, 2), (2, 0), (1, 3), (3, 1))

# incoming transitions of each next state as (state, parity), lower first
PREDECESSORS = (((0, 0), (1, 1)),
                ((2, 0), (3, 1)),
                ((0, 1), (1, 0)),
                ((2, 1), (3, 0)))


def clip16(x):
    return max(-32768, min(32767, x))


def sgn(x):
    return (x > 0) - (x < 0)


def pclass(p):
    group = p >> 4
    inside = p & 15
    if group == 0:
        return 0 if inside < 3 else 1
    return 2 if inside < 6 else 3


def joint(mode, cb, cr, csign):
    # Mode 2 reaches +32768 for Cb = 32767, Cr = -32768 with CSign -1, so it
    # is clipped like the other two modes.
    if mode == 2:
        return clip16((cb + csign * cr + 1) >> 1)
    if mode == 1:
        t = 4 * cb + 2 * csign * cr
    else:
        t = 4 * cr + 2 * csign * cb
    return clip16((t * 13107 + 32768) >> 16)


def qparams(qp, log2w, log2h, bitdepth):
    rect = (log2w + log2h) & 1
    qi = (qp + 1) % 6
    q6 = (qp + 1) // 6
    bdshift = bitdepth + rect + ((log2w + log2h) >> 1) - 4
    return {
        "ls": LEVEL_SCALE[rect][qi],
        "qs": QUANT_SCALE[rect][qi],
        "dq_shift": bdshift - 4 - q6,
        "q_shift": 24 + q6 - bdshift,
        "rect": rect,
        "bdshift": bdshift,
    }


def candidates(c, qs, q_shift):
    a = abs(c)
    z = (a * qs) >> q_shift if q_shift < 31 else 0
    low0 = z >> 1
    low1 = (z + 1) >> 1
    q0 = (0, min(low0, 32767), min(low0 + 1, 32767))
    q1 = (0, min(low1, 32767), min(low1 + 1, 32767))
    return q0, q1


def dequant(level, state, ls, dq_shift):
    if state >= 2:
        dz = 2 * level - sgn(level)
    else:
        dz = 2 * level
    if dq_shift > 0:
        return clip16((dz * ls + (1 << (dq_shift - 1))) >> dq_shift)
    return clip16((dz * ls) << -dq_shift)


def rebuild(mode, d, csign):
    if mode == 1:
        return d, (csign * d) >> 1
    if mode == 2:
        return d, clip16(csign * d)
    return (csign * d) >> 1, d


def error(cb, cr, cb_rec, cr_rec):
    return (cb - cb_rec) ** 2 + (cr - cr_rec) ** 2


def lr_bank(table, lam):
    return [(entry, (lam * entry + 16) >> 5) for entry in table]


def escape_bits(k):
    return (k - 2).bit_length() - 1 if k >= 3 else 0


def bank_rate(bank, lam, state, pc, k):
    r, lr = bank[16 * state + 4 * pc + min(k, 3)]
    extra = escape_bits(k)
    return r + 64 * extra, lr + 2 * lam * extra


def rate(table, lam, state, pc, k):
    entry = table[16 * state + 4 * pc + min(k, 3)]
    extra = escape_bits(k)
    return entry + 64 * extra, ((lam * entry + 16) >> 5) + 2 * lam * extra


def mode_op(tu, mode):
    """Operands of one mode for a TU, as the sequencer sends them (mode_op_t)."""
    op = qparams(tu["qp"][mode - 1], tu["log2w"], tu["log2h"], tu["bitdepth"])
    op["mode"] = mode
    op["csign"] = tu["csign"]
    op["cost_shift"] = tu["cost_shift"]
    op["lam"] = tu["lam"]
    return op


def level_error(mode, cb, cr, level, state, op):
    d = dequant(level, state, op["ls"], op["dq_shift"])
    cb_rec, cr_rec = rebuild(mode, d, op["csign"])
    return error(cb, cr, cb_rec, cr_rec), cb_rec, cr_rec


def branch(mode, cb, cr, p, op, bank):
    """Branch costs of the eight transitions (state, parity) at position p.

    Returns a dict of 4x2 lists indexed [state][parity]: cost (B), norm (Bn),
    cand (candidate index) and rate (R of that candidate), plus the joint
    coefficient c and the candidate magnitudes of both quantizers.
    """
    c = joint(mode, cb, cr, op["csign"])
    mags = candidates(c, op["qs"], op["q_shift"])
    sign = -1 if c < 0 else 1
    pc = pclass(p)
    shift = op["cost_shift"]

    # distortion of each candidate under each quantizer
    errors = []
    for quant in (0, 1):
        errors.append([level_error(mode, cb, cr, sign * k, 2 * quant, op)[0] for k in mags[quant]])

    cost = [[0, 0] for _ in range(4)]
    cand = [[0, 0] for _ in range(4)]
    rates = [[0, 0] for _ in range(4)]
    dists = [[0, 0] for _ in range(4)]
    for state in range(4):
        quant = state >> 1
        for parity in (0, 1):
            best = None
            for j, k in enumerate(mags[quant]):
                if k & 1 != parity:
                    continue
                r, lr = bank_rate(bank, op["lam"], state, pc, k)
                total = min((errors[quant][j] >> shift) + lr, COST_MAX)
                if best is None or total < best[0]:
                    best = (total, j, r, errors[quant][j])
            cost[state][parity], cand[state][parity], rates[state][parity], dists[state][parity] = best

    # normalisation
    least = min(min(row) for row in cost)
    norm = [[min(b - least, BRANCH_MAX) for b in row] for row in cost]
    return {"c": c, "mags": mags, "cost": cost, "norm": norm, "cand": cand, "rate": rates, "dist": dists}


def acs(cost, rsum, br, dsum=None):
    """One trellis step. With dsum, the exact distortion sums move with the
    rate sums and a fourth list is returned."""
    new_cost = []
    new_rate = []
    new_dist = []
    survivor = []
    for nxt in range(4):
        (lo_state, lo_par), (up_state, up_par) = PREDECESSORS[nxt]
        lo_sum = cost[lo_state] + br["norm"][lo_state][lo_par]
        up_sum = cost[up_state] + br["norm"][up_state][up_par]
        pick = 0 if lo_sum <= up_sum else 1
        state, parity = PREDECESSORS[nxt][pick]
        new_cost.append(min(lo_sum, up_sum))
        new_rate.append(rsum[state] + br["rate"][state][parity])
        if dsum is not None:
            new_dist.append(dsum[state] + br["dist"][state][parity])
        survivor.append((pick, br["cand"][state][parity]))
    if dsum is not None:
        return new_cost, new_rate, survivor, new_dist
    return new_cost, new_rate, survivor


def trellis(mode, tu):
    """Runs one mode's trellis from position N-1 down to 0 and backtraces it."""
    op = mode_op(tu, mode)
    bank = lr_bank(tu["table"], op["lam"])
    n = len(tu["cb"])
    cost = [0, UNREACHED, UNREACHED, UNREACHED]
    rsum = [0, 0, 0, 0]
    dsum = [0, 0, 0, 0]
    survivors = [None] * n
    path_costs = [None] * n

    for p in range(n - 1, -1, -1):
        if min(cost) >= RENORM:
            cost = [x - RENORM for x in cost]
        br = branch(mode, tu["cb"][p], tu["cr"][p], p, op, bank)
        cost, rsum, survivors[p], dsum = acs(cost, rsum, br, dsum)
        # The specification bounds every path cost below 2^24, so the
        # hardware's saturation never acts. Stop if that bound fails.
        if max(cost) > COST_MAX:
            raise ArithmeticError(f"path cost {max(cost)} over 24 bits at position {p}")
        path_costs[p] = list(cost)

    final_state = cost.index(min(cost))
    states, levels = backtrace(mode, tu, op, survivors, final_state)
    return {
        "op": op,
        "final_state": final_state,
        "rate": rsum[final_state],
        "trellis_dist": dsum[final_state],
        "path_costs": path_costs,
        "survivors": survivors,
        "states": states,
        "levels": levels,
    }


def backtrace(mode, tu, op, survivors, final_state):
    """Follows the survivors from position 0 upward; returns states and levels."""
    n = len(survivors)
    states = [0] * n
    levels = [0] * n
    current = final_state
    for p in range(n):
        pick, j = survivors[p][current]
        state = PREDECESSORS[current][pick][0]
        c = joint(mode, tu["cb"][p], tu["cr"][p], op["csign"])
        k = candidates(c, op["qs"], op["q_shift"])[state >> 1][j]
        states[p] = state
        levels[p] = -k if c < 0 else k
        current = state
    return states, levels


def measure(mode, tu, op, states, levels):
    dist = 0
    cb_rec = []
    cr_rec = []
    for p, (state, level) in enumerate(zip(states, levels)):
        e, b, r = level_error(mode, tu["cb"][p], tu["cr"][p], level, state, op)
        dist += e
        cb_rec.append(b)
        cr_rec.append(r)
    return dist, cb_rec, cr_rec


def mode_cost(dist, rate_sum, cost_shift, lam):
    return (dist >> cost_shift) + ((lam * rate_sum + 16) >> 5)


def decide(costs):
    return 1 + costs.index(min(costs))


def process_tu(tu):
    """Full result of one TU: every mode's path and the winner's output."""
    per_mode = {}
    for mode in MODES:
        trace = trellis(mode, tu)
        dist, cb_rec, cr_rec = measure(mode, tu, trace["op"], trace["states"], trace["levels"])
        # The hardware takes D from the trellis and never measures the path
        # again, so the two must agree exactly.
        if dist != trace["trellis_dist"]:
            raise ArithmeticError(f"mode {mode}: trellis distortion {trace['trellis_dist']} differs from measured {dist}")
        trace["dist"] = dist
        trace["cb_rec"] = cb_rec
        trace["cr_rec"] = cr_rec
        trace["cost"] = mode_cost(dist, trace["rate"], tu["cost_shift"], tu["lam"])
        per_mode[mode] = trace

    costs = [per_mode[m]["cost"] for m in MODES]
    win = per_mode[decide(costs)]
    return {
        "mode": decide(costs),
        "dist": win["dist"],
        "rate": win["rate"],
        "costs": costs,
        "levels": win["levels"],
        "cb_rec": win["cb_rec"],
        "cr_rec": win["cr_rec"],
        "modes": per_mode,
    }


# header fields: name, low bit, width
HEADER_FIELDS = (
    ("log2w_m2", 0, 2),
    ("log2h_m2", 2, 2),
    ("bitdepth_m8", 4, 2),
    ("csign", 6, 1),
    ("qp1", 7, 7),
    ("qp2", 14, 7),
    ("qp3", 21, 7),
    ("cost_shift", 28, 5),
    ("lambda", 33, 16),
)


def pack_header(log2w, log2h, bitdepth, csign, qp, cost_shift, lam):
    values = {
        "log2w_m2": log2w - 2,
        "log2h_m2": log2h - 2,
        "bitdepth_m8": bitdepth - 8,
        "csign": 0 if csign > 0 else 1,
        "qp1": qp[0],
        "qp2": qp[1],
        "qp3": qp[2],
        "cost_shift": cost_shift,
        "lambda": lam,
    }
    word = 0
    for name, low, width in HEADER_FIELDS:
        value = values[name]
        if not 0 <= value < (1 << width):
            raise ValueError(f"header field {name} = {value} out of range")
        word |= value << low
    return word


def parse_header(word):
    raw = {name: (word >> low) & ((1 << width) - 1) for name, low, width in HEADER_FIELDS}
    return {
        "log2w": raw["log2w_m2"] + 2,
        "log2h": raw["log2h_m2"] + 2,
        "bitdepth": raw["bitdepth_m8"] + 8,
        "csign": -1 if raw["csign"] else 1,
        "qp": (raw["qp1"], raw["qp2"], raw["qp3"]),
        "cost_shift": raw["cost_shift"],
        "lam": raw["lambda"],
    }


def pack_data(cb, cr):
    word = 0
    for j in range(4):
        word |= ((cb[j] & 0xFFFF) | ((cr[j] & 0xFFFF) << 16)) << (32 * j)
    return word


def to_signed16(x):
    return x - 0x10000 if x & 0x8000 else x


def unpack_data(word):
    cb = [to_signed16((word >> (32 * j)) & 0xFFFF) for j in range(4)]
    cr = [to_signed16((word >> (32 * j + 16)) & 0xFFFF) for j in range(4)]
    return cb, cr


def parse_stream(beats, tables_by_header):
    """Splits a beat stream into TUs as the west port does.

    beats is a list of (hdr, data) pairs in port order, and tables_by_header
    holds the pending rate table at each header beat, one entry per header
    in stream order. Returns the complete TUs and, for every beat, the index
    of the TU that took it or None for a beat dropped as a protocol error.
    """
    tus = []
    owner = [None] * len(beats)
    current = None
    headers_seen = 0
    for i, (hdr, data) in enumerate(beats):
        if hdr:
            table = tables_by_header[headers_seen]
            headers_seen += 1
            if current is None:
                current = parse_header(data)
                current["table"] = table
                current["cb"] = []
                current["cr"] = []
                current["beats"] = [i]
            continue
        if current is None:
            continue
        cb, cr = unpack_data(data)
        current["cb"].extend(cb)
        current["cr"].extend(cr)
        current["beats"].append(i)
        if len(current["cb"]) == 1 << (current["log2w"] + current["log2h"]):
            for j in current["beats"]:
                owner[j] = len(tus)
            tus.append(current)
            current = None
    return tus, owner


def output_beats(index, result):
    beats = []
    n = len(result["levels"])
    for k in range(n // 4):
        data = 0
        for j in range(4):
            p = 4 * k + j
            field = ((result["levels"][p] & 0xFFFF)
                     | ((result["cb_rec"][p] & 0xFFFF) << 16)
                     | ((result["cr_rec"][p] & 0xFFFF) << 32))
            data |= field << (48 * j)
        beats.append({
            "tu": index,
            "last": k == n // 4 - 1,
            "data": data,
            "mode": result["mode"],
            "dist": result["dist"],
            "rate": result["rate"],
            "cost1": result["costs"][0],
            "cost2": result["costs"][1],
            "cost3": result["costs"][2],
        })
    return beats


def process_stream(beats, tables_by_header):
    """Expected output beats of an input stream (see parse_stream)."""
    tus, _ = parse_stream(beats, tables_by_header)
    out = []
    for index, tu in enumerate(tus):
        out.extend(output_beats(index, process_tu(tu)))
    return out
