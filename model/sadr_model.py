"""Bit-accurate reference model of Sadr-EQ.

The integer arithmetic follows the plan, sections Derotation to Sequence
estimators, step for step. Every function takes and returns plain integers.
"""

SAMPLES = 640
WORDS = 320
MIDAMBLE_START = 67
MIDAMBLE_LENGTH = 26
OBSERVATION_START = 71
OBSERVATIONS = 18
HYPOTHESES = 8
TAPS = 5
HALF_SYMBOLS = 64
DATA_SYMBOLS = 58
SOFT_WORDS = 44
SOFT_BASE = 128
PACKET_KIND_BURST = 1


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def bitlen(value):
    return value.bit_length()


def symbol(d):
    return (1 - 2 * ((d >> 1) & 1), 1 - 2 * (d & 1))


def subset(d):
    return ((d >> 1) ^ d) & 1


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cmul_conj(a, b):
    """conj(a) * b"""
    return (a[0] * b[0] + a[1] * b[1], a[0] * b[1] - a[1] * b[0])


def cshift(a, n):
    return (a[0] >> n, a[1] >> n)


def csat(a, bits):
    return (sat(a[0], bits), sat(a[1], bits))


# derotation

def quarter_turn(i, q):
    return q, sat(-i, 16)


def shift_add_half_root(x):
    return (x >> 1) + (x >> 3) + (x >> 4) + (x >> 6) + (x >> 8)


def derotate(n, i, q):
    rotation = (n >> 2) % 8
    if rotation % 2:
        u = i + q
        v = q - i
        i = sat(shift_add_half_root(u), 16)
        q = sat(shift_add_half_root(v), 16)
        turns = (rotation - 1) // 2
    else:
        turns = rotation // 2
    for _ in range(turns):
        i, q = quarter_turn(i, q)
    return i, q


def sample_bank(samples):
    """samples: 640 (I, Q) pairs as received. Returns 320 64-bit words."""
    rotated = [derotate(n, i, q) for n, (i, q) in enumerate(samples)]
    words = []
    for w in range(WORDS):
        first = rotated[2 * w]
        second = rotated[2 * w + 1]
        word = (first[0] & 0xFFFF) << 48
        word |= (first[1] & 0xFFFF) << 32
        word |= (second[0] & 0xFFFF) << 16
        word |= second[1] & 0xFFFF
        words.append(word)
    return words


def word_samples(word):
    branch0 = (signed(word >> 48, 16), signed(word >> 32, 16))
    branch1 = (signed(word >> 16, 16), signed(word, 16))
    return branch0, branch1


# coefficient table

def table_coefficient(table, tsc, tap, n):
    word = table[64 * tsc + 3 * n + tap // 2]
    half = word >> 32 if tap % 2 == 0 else word
    return (signed(half >> 16, 16), signed(half, 16))


def table_midamble(table, tsc):
    word = table[64 * tsc + 60]
    return [(word >> (2 * q)) & 3 for q in range(MIDAMBLE_LENGTH)]


# training

def train(bank, table, tsc):
    midamble = table_midamble(table, tsc)
    hypotheses = []
    for tau in range(HYPOTHESES):
        observations = [word_samples(bank[2 * (OBSERVATION_START + n) + tau]) for n in range(OBSERVATIONS)]
        taps = [[None] * TAPS for _ in range(2)]
        correlations = [[None] * TAPS for _ in range(2)]
        energy = [0, 0]
        q_sum = [0, 0]
        for b in range(2):
            for i in range(TAPS):
                accumulator = (0, 0)
                correlation = (0, 0)
                for n in range(OBSERVATIONS):
                    y = observations[n][b]
                    p = table_coefficient(table, tsc, i, n)
                    product = cmul(p, y)
                    accumulator = (accumulator[0] + product[0], accumulator[1] + product[1])
                    m = symbol(midamble[n + 4 - i])
                    term = cmul_conj(m, y)
                    correlation = (correlation[0] + term[0], correlation[1] + term[1])
                h = csat(cshift(accumulator, 16), 16)
                c = csat(cshift(correlation, 6), 16)
                taps[b][i] = h
                correlations[b][i] = c
                q_sum[b] += c[0] * h[0] + c[1] * h[1]
            energy[b] = sum(y[b][0] * y[b][0] + y[b][1] * y[b][1] for y in observations)
        cross = (0, 0)
        for y in observations:
            term = cmul_conj(y[1], y[0])
            cross = (cross[0] + term[0], cross[1] + term[1])
        residual = sum(energy[b] - (q_sum[b] << 6) for b in range(2))
        hypotheses.append({
            "tau": tau,
            "h": taps,
            "c": correlations,
            "S": energy,
            "Q": q_sum,
            "X": cross,
            "E": residual,
        })
    best = hypotheses[0]
    for hypothesis in hypotheses[1:]:
        if hypothesis["E"] < best["E"]:
            best = hypothesis
    r11 = best["S"][1] - (best["Q"][1] << 6)
    projection = (0, 0)
    for i in range(TAPS):
        term = cmul_conj(best["c"][1][i], best["h"][0][i])
        projection = (projection[0] + term[0], projection[1] + term[1])
    r01 = (best["X"][0] - (projection[0] << 6), best["X"][1] - (projection[1] << 6))
    magnitude = abs(r11) | abs(r01[0]) | abs(r01[1])
    shift = max(0, bitlen(magnitude) - 11)
    return {
        "hypotheses": hypotheses,
        "tau": best["tau"],
        "h0": best["h"][0],
        "h1": best["h"][1],
        "R11": r11,
        "R01": r01,
        "shift": shift,
        "w11": r11 >> shift,
        "w01": cshift(r01, shift),
        "midamble": midamble,
    }


# whitening filter

def combine(w11, w01, a, b):
    first = (w11 * a[0], w11 * a[1])
    second = cmul(w01, b)
    return (first[0] - second[0], first[1] - second[1])


def whiten(bank, training):
    tau = training["tau"]
    w11 = training["w11"]
    w01 = training["w01"]
    combined = [combine(w11, w01, training["h0"][i], training["h1"][i]) for i in range(TAPS)]
    magnitude = 0
    for g in combined:
        magnitude |= abs(g[0]) | abs(g[1])
    shift_a = max(0, bitlen(magnitude) - 9)
    g = [cshift(value, shift_a) for value in combined]

    def z(k):
        w = 2 * k + tau
        if w >= WORDS:
            return (0, 0)
        y0, y1 = word_samples(bank[w])
        return csat(cshift(combine(w11, w01, y0, y1), shift_a), 12)

    rho_full = []
    for lag in range(TAPS):
        total = (0, 0)
        for i in range(TAPS - lag):
            term = cmul_conj(g[i], g[i + lag])
            total = (total[0] + term[0], total[1] + term[1])
        rho_full.append(total)
    shift_b = max(0, bitlen(rho_full[0][0]) - 6)
    rho = [csat(cshift(rho_full[lag], shift_b), 8) for lag in range(1, TAPS)]

    zs = {}

    def matched(k):
        total = (0, 0)
        for i in range(TAPS):
            if k + i not in zs:
                zs[k + i] = z(k + i)
            term = cmul_conj(g[i], zs[k + i])
            total = (total[0] + term[0], total[1] + term[1])
        return csat(cshift(total, shift_b), 8)

    left = [matched(MIDAMBLE_START - 1 - j) for j in range(HALF_SYMBOLS)]
    right = [matched(MIDAMBLE_START + MIDAMBLE_LENGTH + j) for j in range(HALF_SYMBOLS)]
    return {
        "g": g,
        "shift_a": shift_a,
        "shift_b": shift_b,
        "rho_full": rho_full,
        "rho": rho,
        "left": left,
        "right": right,
        "z": zs,
    }


def buffer_word(x):
    return ((x[0] & 0xFF) << 8) | (x[1] & 0xFF)


# sequence estimator

MASK16 = 0xFFFF


def wrapped_greater(a, b):
    return signed(a - b, 16) > 0


def predecessor(state, candidate):
    e = state >> 2
    symbols = [d for d in range(4) if subset(d) == e]
    d = symbols[candidate >> 1]
    return 4 * (candidate & 1) + d


def tail_term(x, rho, newest, older):
    """x - sum of rho_l s(d_{-l}), for the four past symbols newest first."""
    total = x
    for lag in range(4):
        term = cmul(rho[lag], symbol(([newest] + older)[lag]))
        total = (total[0] - term[0], total[1] - term[1])
    return total


def branch_metric(u, v, d):
    return (u, v, -v, -u)[d]


def estimate(x, rho, history, reverse):
    """x: 64 complex inputs in processing order; history: 4 symbols newest first."""
    if reverse:
        rho = [(r[0], -r[1]) for r in rho]
    start_state = 4 * subset(history[1]) + history[0]
    metric = [0 if p == start_state else (-4096) & MASK16 for p in range(8)]
    older = [(history[1], history[2]) for _ in range(8)]
    terms = []
    for p in range(8):
        w = tail_term(x[0], rho, p & 3, [history[1], history[2], history[3]])
        terms.append((w[0] + w[1], w[0] - w[1]))
    survivor = []
    trace = []
    for j in range(HALF_SYMBOLS):
        new_metric = [0] * 8
        new_older = [None] * 8
        new_terms = [None] * 8
        word = 0
        for n in range(8):
            candidates = []
            for c in range(4):
                p = predecessor(n, c)
                u, v = terms[p]
                candidates.append((metric[p] + branch_metric(u, v, n & 3)) & MASK16)
            first = 1 if wrapped_greater(candidates[1], candidates[0]) else 0
            second = 3 if wrapped_greater(candidates[3], candidates[2]) else 2
            if wrapped_greater(candidates[second], candidates[first]):
                winner, loser = second, first
            else:
                winner, loser = first, second
            difference = (candidates[winner] - candidates[loser]) & MASK16
            reliability = min(31, difference >> 3)
            p = predecessor(n, winner)
            new_metric[n] = candidates[winner]
            new_older[n] = (p & 3, older[p][0])
            word |= ((p << 5) | reliability) << (8 * n)
            if j + 1 < HALF_SYMBOLS:
                w = tail_term(x[j + 1], rho, n & 3, [p & 3, older[p][0], older[p][1]])
                new_terms[n] = (w[0] + w[1], w[0] - w[1])
        metric = new_metric
        older = new_older
        terms = new_terms
        survivor.append(word)
        trace.append(list(metric))
    best = best_state(metric)
    state = best
    decisions = [None] * HALF_SYMBOLS
    for j in reversed(range(HALF_SYMBOLS)):
        field = (survivor[j] >> (8 * state)) & 0xFF
        decisions[j] = (state & 3, field & 31)
        state = field >> 5
    soft = []
    for j in range(DATA_SYMBOLS):
        d, r = decisions[j]
        soft.append(-r if (d >> 1) & 1 else r)
        soft.append(-r if d & 1 else r)
    return {
        "survivor": survivor,
        "metrics": trace,
        "best": best,
        "decisions": decisions,
        "soft": soft,
        "words": pack_soft(soft),
    }


def best_state(metric):
    level = list(range(8))
    while len(level) > 1:
        winners = []
        for k in range(0, len(level), 2):
            a, b = level[k], level[k + 1]
            winners.append(b if wrapped_greater(metric[b], metric[a]) else a)
        level = winners
    return level[0]


def pack_soft(soft):
    string = 0
    for q, value in enumerate(soft):
        string |= (value & 0x3F) << (6 * q)
    return [(string >> (16 * k)) & 0xFFFF for k in range(SOFT_WORDS)]


# whole burst

def burst_header(tag, tsc):
    return (PACKET_KIND_BURST << 28) | ((tag & 0xFF) << 16) | (tsc & 7)


def equalize(samples, table, tsc, tag):
    bank = sample_bank(samples)
    training = train(bank, table, tsc)
    white = whiten(bank, training)
    midamble = training["midamble"]
    left = estimate(white["left"], white["rho"], [midamble[0], midamble[1], midamble[2], midamble[3]], True)
    right = estimate(white["right"], white["rho"], [midamble[25], midamble[24], midamble[23], midamble[22]], False)
    header = (PACKET_KIND_BURST << 28) | ((tag & 0xFF) << 16) | (training["tau"] << 8) | (tsc & 7)
    packet = [header] + [(left["words"][k] << 16) | right["words"][k] for k in range(SOFT_WORDS)]
    return {
        "bank": bank,
        "training": training,
        "white": white,
        "left": left,
        "right": right,
        "packet": packet,
    }
