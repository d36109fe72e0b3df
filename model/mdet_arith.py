# ============================================================================
# mdet_arith.py : bit-exact lane arithmetic of shrike-mdet
# ============================================================================

import itertools

import numpy as np

# ----------------------------------------------------------------------------
# Sizes and formats
# ----------------------------------------------------------------------------

ANTENNAS = 8
USERS = 4
SUBCARRIERS_PER_RB = 12

SAMPLE_BITS = 12        # received vector and channel entries, I and Q
V_FRAC = 4              # working columns carry 4 more fractional bits than H
V_BITS = 16
Q_FRAC = 12
Q_BITS = 14
R_BITS = 18
YT_BITS = 22            # rotated vector and interference-cancelled point
ROT_SHIFT = 5           # Q_FRAC - 7: rotated vector is 128 * Q^H y
DIFF_SHIFT = 6          # metric differences are scaled down before squaring
DIFF_BITS = 12
METRIC_BITS = 24
LLR_MAX = 31
LMS_FRAC = 8            # fractional bits of the LMS accumulator
LMS_ACC_BITS = SAMPLE_BITS + LMS_FRAC
LMS_Y_SHIFT = LMS_FRAC + 3   # y = H x / 8 in integer units

RSQRT_FIRST = 64
RSQRT_LAST = 255

# symbol level index 0..3 stands for -3, -1, +1, +3
LEVELS = (-3, -1, 1, 3)


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def sat_unsigned(value, bits):
    return max(0, min((1 << bits) - 1, value))


def level_of(x):
    return (x + 3) >> 1


def symbol_bits(x_re, x_im):
    """Gray labels of one 16-QAM symbol: I sign, I outer, Q sign, Q outer."""
    return (int(x_re < 0), int(abs(x_re) == 3), int(x_im < 0), int(abs(x_im) == 3))


# ----------------------------------------------------------------------------
# Reciprocal square root table
# ----------------------------------------------------------------------------

def rsqrt_table():
    """Entry i (64..255) is round(2^16 / sqrt(4 i + 2)), 12 bits unsigned."""
    table = {}
    for index in range(RSQRT_FIRST, RSQRT_LAST + 1):
        table[index] = int(np.floor(65536.0 / np.sqrt(4.0 * index + 2.0) + 0.5))
    return table


RSQRT = rsqrt_table()


def rsqrt_parts(norm):
    """Table value and shift for 1/sqrt(norm), or (0, 0) for a zero norm."""
    if norm == 0:
        return 0, 0
    length = norm.bit_length()
    exponent = (length - 9) // 2
    if exponent >= 0:
        mantissa = norm >> (2 * exponent)
    else:
        mantissa = norm << (-2 * exponent)
    return RSQRT[mantissa >> 2], exponent


# ----------------------------------------------------------------------------
# QR decomposition, modified Gram-Schmidt
# ----------------------------------------------------------------------------

def qr_decompose(h):
    """h[a][u] = (re, im) 12-bit.  Returns q[u][a] and r[k][j] as (re, im)."""
    v = [[(h[a][u][0] << V_FRAC, h[a][u][1] << V_FRAC) for a in range(ANTENNAS)]
         for u in range(USERS)]
    q = [[(0, 0)] * ANTENNAS for _ in range(USERS)]
    r = [[(0, 0)] * USERS for _ in range(USERS)]

    for k in range(USERS):
        norm = sum(re * re + im * im for re, im in v[k])
        table, exponent = rsqrt_parts(norm)
        shift = 4 + exponent
        q[k] = [(sat((re * table) >> shift, Q_BITS), sat((im * table) >> shift, Q_BITS))
                for re, im in v[k]]

        for j in range(k, USERS):
            acc_re = sum(qr * vr + qi * vi for (qr, qi), (vr, vi) in zip(q[k], v[j]))
            acc_im = sum(qr * vi - qi * vr for (qr, qi), (vr, vi) in zip(q[k], v[j]))
            r_re = sat(acc_re >> Q_FRAC, R_BITS)
            r_im = sat(acc_im >> Q_FRAC, R_BITS)
            if j == k:
                r_im = 0
            r[k][j] = (r_re, r_im)

        for j in range(k + 1, USERS):
            r_re, r_im = r[k][j]
            updated = []
            for (qr, qi), (vr, vi) in zip(q[k], v[j]):
                p_re = (qr * r_re - qi * r_im) >> Q_FRAC
                p_im = (qr * r_im + qi * r_re) >> Q_FRAC
                updated.append((sat(vr - p_re, V_BITS), sat(vi - p_im, V_BITS)))
            v[j] = updated

    return q, r


# ----------------------------------------------------------------------------
# Rotation of the received vector, Q^H y
# ----------------------------------------------------------------------------

def rotate(q, y):
    """y[a] = (re, im) 12-bit.  Returns yt[k] = (re, im), 22-bit."""
    yt = []
    for k in range(USERS):
        acc_re = sum(qr * yr + qi * yi for (qr, qi), (yr, yi) in zip(q[k], y))
        acc_im = sum(qr * yi - qi * yr for (qr, qi), (yr, yi) in zip(q[k], y))
        yt.append((sat(acc_re >> ROT_SHIFT, YT_BITS), sat(acc_im >> ROT_SHIFT, YT_BITS)))
    return yt


# ----------------------------------------------------------------------------
# Slicing list detector
# ----------------------------------------------------------------------------

def slice_index(value, diagonal):
    """Number of thresholds t * R_kk (t = -4..4) that value reaches."""
    return sum(1 for t in range(-4, 5) if value >= t * diagonal)


def generate_slicing_lists(samples=250_000, seed=20261221):
    """Lists of the reference criterion at 0 dB, for the 100 regions.

    Samples are folded into the first quadrant, the lists of the quadrant's
    25 regions are found by exhaustive search over the 1820 four-symbol
    subsets, and the other quadrants follow by symmetry.  Each list is sorted
    by (I level, Q level).
    """
    rng = np.random.default_rng(seed)
    symbols = np.array([complex(a, b) for a in LEVELS for b in LEVELS])
    sent = symbols[rng.integers(0, 16, samples)]
    noise_sigma = np.sqrt(10.0 / 2.0)
    points = sent + noise_sigma * (rng.standard_normal(samples) + 1j * rng.standard_normal(samples))
    folded = np.abs(points.real) + 1j * np.abs(points.imag)

    def region_of(values):
        return np.clip(np.floor(values).astype(int), -5, 4) + 5

    index_re = region_of(folded.real)
    index_im = region_of(folded.imag)
    distances = np.abs(folded[:, None] - symbols[None, :])
    nearest = np.sort(distances, axis=1)[:, :4]
    subsets = np.array(list(itertools.combinations(range(16), 4)))

    quadrant = {}
    for ir in range(5, 10):
        for ii in range(5, 10):
            chosen = (index_re == ir) & (index_im == ii)
            sub_distances = distances[chosen]
            sub_nearest = nearest[chosen]
            best_cost = None
            best_subset = None
            for row in subsets:
                listed = np.sort(sub_distances[:, row], axis=1)
                cost = float(np.mean(np.sum((listed - sub_nearest) ** 2, axis=1)) / 4.0)
                if best_cost is None or cost < best_cost:
                    best_cost = cost
                    best_subset = row
            quadrant[(ir, ii)] = [(int(symbols[s].real), int(symbols[s].imag)) for s in best_subset]

    lists = {}
    for ir in range(10):
        for ii in range(10):
            mirror_re = ir if ir >= 5 else 9 - ir
            mirror_im = ii if ii >= 5 else 9 - ii
            sign_re = 1 if ir >= 5 else -1
            sign_im = 1 if ii >= 5 else -1
            entries = [(sign_re * a, sign_im * b) for a, b in quadrant[(mirror_re, mirror_im)]]
            lists[(ir, ii)] = sorted(entries)
    return lists


# ----------------------------------------------------------------------------
# K-best search and LLRs
# ----------------------------------------------------------------------------

def layer_increment(z, diagonal, symbol):
    d_re = sat((z[0] - diagonal * symbol[0]) >> DIFF_SHIFT, DIFF_BITS)
    d_im = sat((z[1] - diagonal * symbol[1]) >> DIFF_SHIFT, DIFF_BITS)
    return d_re * d_re + d_im * d_im


def cancel(yt, r, k, decided):
    """z = yt_k - sum over j > k of R_kj x_j. decided maps layer j to (re, im)."""
    z_re, z_im = yt[k]
    for j in range(k + 1, USERS):
        r_re, r_im = r[k][j]
        x_re, x_im = decided[j]
        z_re -= r_re * x_re - r_im * x_im
        z_im -= r_re * x_im + r_im * x_re
    return sat(z_re, YT_BITS), sat(z_im, YT_BITS)


def kbest(yt, r, lists):
    """Returns the final list: 4 (metric, {layer: symbol}) sorted by metric."""
    top = USERS - 1
    diagonal = r[top][top][0]
    z = cancel(yt, r, top, {})
    region = (slice_index(z[0], diagonal), slice_index(z[1], diagonal))
    survivors = []
    for symbol in lists[region]:
        survivors.append((layer_increment(z, diagonal, symbol), {top: symbol}))

    for k in range(top - 1, -1, -1):
        diagonal = r[k][k][0]
        candidates = []
        for s, (metric, decided) in enumerate(survivors):
            z = cancel(yt, r, k, decided)
            region = (slice_index(z[0], diagonal), slice_index(z[1], diagonal))
            for p, symbol in enumerate(lists[region]):
                total = sat_unsigned(metric + layer_increment(z, diagonal, symbol), METRIC_BITS)
                path = dict(decided)
                path[k] = symbol
                candidates.append((total, 4 * s + p, path))
        candidates.sort(key=lambda c: (c[0], c[1]))
        survivors = [(c[0], c[2]) for c in candidates[:4]]

    return survivors


def llrs(survivors, llr_shift):
    """16 LLRs, user-major, bits in the order I sign, I outer, Q sign, Q outer.

    Max-log with the reference sign convention: positive favours a one.
    """
    values = []
    for u in range(USERS):
        for b in range(4):
            best = {0: None, 1: None}
            for metric, path in survivors:
                bit = symbol_bits(*path[u])[b]
                if best[bit] is None or metric < best[bit]:
                    best[bit] = metric
            if best[0] is None:
                values.append(LLR_MAX)
            elif best[1] is None:
                values.append(-LLR_MAX)
            else:
                values.append(max(-LLR_MAX, min(LLR_MAX, (best[0] - best[1]) >> llr_shift)))
    return values


def hard_decision(survivors):
    return [survivors[0][1][u] for u in range(USERS)]


# ----------------------------------------------------------------------------
# LMS channel update
# ----------------------------------------------------------------------------

def lms_update(h, vectors, decisions, lms_shift, enable=True):
    """One RB: 12 iterations in subcarrier order.  Returns the new 12-bit H."""
    acc = [[(h[a][u][0] << LMS_FRAC, h[a][u][1] << LMS_FRAC) for u in range(USERS)]
           for a in range(ANTENNAS)]
    if enable:
        for y, x in zip(vectors, decisions):
            for a in range(ANTENNAS):
                p_re = sum(acc[a][u][0] * x[u][0] - acc[a][u][1] * x[u][1] for u in range(USERS))
                p_im = sum(acc[a][u][0] * x[u][1] + acc[a][u][1] * x[u][0] for u in range(USERS))
                e_re = (y[a][0] << LMS_Y_SHIFT) - p_re
                e_im = (y[a][1] << LMS_Y_SHIFT) - p_im
                row = []
                for u in range(USERS):
                    x_re, x_im = x[u]
                    g_re = (e_re * x_re + e_im * x_im) >> lms_shift
                    g_im = (e_im * x_re - e_re * x_im) >> lms_shift
                    row.append((sat(acc[a][u][0] + g_re, LMS_ACC_BITS),
                                sat(acc[a][u][1] + g_im, LMS_ACC_BITS)))
                acc[a] = row
    half = 1 << (LMS_FRAC - 1)
    return [[(sat((acc[a][u][0] + half) >> LMS_FRAC, SAMPLE_BITS),
              sat((acc[a][u][1] + half) >> LMS_FRAC, SAMPLE_BITS)) for u in range(USERS)]
            for a in range(ANTENNAS)]


# ----------------------------------------------------------------------------
# One resource block through a lane
# ----------------------------------------------------------------------------

def detect_rb(h, vectors, lists, lms_shift, llr_shift, lms_enable=True):
    """Returns (LLRs of the redetection per subcarrier, updated H)."""
    q, r = qr_decompose(h)
    decisions = [hard_decision(kbest(rotate(q, y), r, lists)) for y in vectors]
    h_new = lms_update(h, vectors, decisions, lms_shift, lms_enable)
    q, r = qr_decompose(h_new)
    out = [llrs(kbest(rotate(q, y), r, lists), llr_shift) for y in vectors]
    return out, h_new


# ----------------------------------------------------------------------------
# Word packing
# ----------------------------------------------------------------------------

def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def from_unsigned(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_matrix(h):
    """768-bit word: entry e = 8 u + a holds I in [24e +: 12], Q in [24e+12 +: 12]."""
    word = 0
    for u in range(USERS):
        for a in range(ANTENNAS):
            e = 8 * u + a
            word |= to_unsigned(h[a][u][0], 12) << (24 * e)
            word |= to_unsigned(h[a][u][1], 12) << (24 * e + 12)
    return word


def unpack_matrix(word):
    h = [[None] * USERS for _ in range(ANTENNAS)]
    for u in range(USERS):
        for a in range(ANTENNAS):
            e = 8 * u + a
            h[a][u] = (from_unsigned(word >> (24 * e), 12), from_unsigned(word >> (24 * e + 12), 12))
    return h


def pack_vector(y):
    """192-bit word: antenna a holds I in [24a +: 12], Q in [24a+12 +: 12]."""
    word = 0
    for a in range(ANTENNAS):
        word |= to_unsigned(y[a][0], 12) << (24 * a)
        word |= to_unsigned(y[a][1], 12) << (24 * a + 12)
    return word


def unpack_vector(word):
    return [(from_unsigned(word >> (24 * a), 12), from_unsigned(word >> (24 * a + 12), 12))
            for a in range(ANTENNAS)]


def pack_llrs(values):
    """96-bit word: LLR n = 4 u + b in [6n +: 6]."""
    word = 0
    for n, value in enumerate(values):
        word |= to_unsigned(value, 6) << (6 * n)
    return word
