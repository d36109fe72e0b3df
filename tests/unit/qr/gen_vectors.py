# ============================================================================
# gen_vectors.py : unit vectors for the QR decomposition
# ============================================================================

import argparse
import collections
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import mdet_arith as arith   # noqa: E402

# ----------------------------------------------------------------------------
# Record layout
# ----------------------------------------------------------------------------

# gap[15:0], in_h[767:0], out_q[895:0], out_r[359:0], most significant first.
# The gap counts cycles from the previous start (from reset for the first).
GAP_BITS    = 16
RECORD_BITS = GAP_BITS + 768 + 896 + 360
MIN_GAP     = 48
SEED        = 20260417

ANTENNAS = arith.ANTENNAS
USERS = arith.USERS
SAMPLE_MIN = -(1 << (arith.SAMPLE_BITS - 1))
SAMPLE_MAX = (1 << (arith.SAMPLE_BITS - 1)) - 1

U = arith.to_unsigned

R_ENTRIES = [(k, j) for k in range(USERS) for j in range(k, USERS)]


def pack_q(q):
    word = 0
    for u in range(USERS):
        for a in range(ANTENNAS):
            e = 8 * u + a
            word |= U(q[u][a][0], arith.Q_BITS) << (28 * e)
            word |= U(q[u][a][1], arith.Q_BITS) << (28 * e + 14)
    return word


def pack_r(r):
    word = 0
    for n, (k, j) in enumerate(R_ENTRIES):
        word |= U(r[k][j][0], arith.R_BITS) << (36 * n)
        word |= U(r[k][j][1], arith.R_BITS) << (36 * n + 18)
    return word


# ----------------------------------------------------------------------------
# Saturation and corner-case tally
# ----------------------------------------------------------------------------

class Tally:
    """Counts, per matrix, the saturations and rsqrt corners it reaches."""

    def __init__(self):
        self.hits = set()
        self.totals = collections.Counter()
        self._sat = arith.sat
        self._rsqrt_parts = arith.rsqrt_parts

    def install(self):
        def counting_sat(value, bits):
            result = self._sat(value, bits)
            if result != value:
                self.hits.add(f"saturation {bits} bits")
            if value == (1 << (bits - 1)):
                self.hits.add(f"one above {bits} bits")
            if value == -(1 << (bits - 1)) - 1:
                self.hits.add(f"one below {bits} bits")
            return result

        def counting_rsqrt(norm):
            table, exponent = self._rsqrt_parts(norm)
            if norm == 0:
                self.hits.add("zero norm")
            elif exponent < 0:
                self.hits.add("norm below 2^8")
            return table, exponent

        arith.sat = counting_sat
        arith.rsqrt_parts = counting_rsqrt

    def decompose(self, h):
        self.hits = set()
        q, r = arith.qr_decompose(h)
        return q, r, set(self.hits)


# ----------------------------------------------------------------------------
# Matrix classes
# ----------------------------------------------------------------------------

def clip(value):
    return max(SAMPLE_MIN, min(SAMPLE_MAX, value))


def random_matrix(rng, low=SAMPLE_MIN, high=SAMPLE_MAX):
    return [[(rng.randint(low, high), rng.randint(low, high)) for _ in range(USERS)]
            for _ in range(ANTENNAS)]


def set_column(h, u, column):
    for a in range(ANTENNAS):
        h[a][u] = column[a]


def column_of(h, u):
    return [h[a][u] for a in range(ANTENNAS)]


def zero_columns(rng):
    h = random_matrix(rng)
    for u in rng.sample(range(USERS), rng.randint(1, USERS)):
        set_column(h, u, [(0, 0)] * ANTENNAS)
    return h


def extreme_matrix(rng):
    choices = [SAMPLE_MIN, SAMPLE_MAX, SAMPLE_MIN + 1, 0, rng.randint(SAMPLE_MIN, SAMPLE_MAX)]
    pattern = rng.randint(0, 2)
    if pattern == 0:
        return [[(rng.choice(choices[:2]), rng.choice(choices[:2])) for _ in range(USERS)]
                for _ in range(ANTENNAS)]
    if pattern == 1:
        value = rng.choice(choices[:3])
        return [[(value, value) for _ in range(USERS)] for _ in range(ANTENNAS)]
    return [[(rng.choice(choices), rng.choice(choices)) for _ in range(USERS)]
            for _ in range(ANTENNAS)]


def small_matrix(rng):
    pattern = rng.randint(0, 2)
    if pattern == 0:
        return random_matrix(rng, -2, 2)
    if pattern == 1:
        h = [[(0, 0)] * USERS for _ in range(ANTENNAS)]
        for u in range(USERS):
            h[rng.randrange(ANTENNAS)][u] = (rng.choice([-1, 1, 0]), rng.choice([-1, 1, 0]))
        return h
    return random_matrix(rng, -1, 1)


def scaled_column(column, factor):
    """Complex integer factor, clipped to the sample range."""
    f_re, f_im = factor
    return [(clip(re * f_re - im * f_im), clip(re * f_im + im * f_re)) for re, im in column]


def rank_deficient(rng):
    h = random_matrix(rng, -400, 400)
    source = rng.randrange(USERS - 1)
    target = rng.randrange(source + 1, USERS)
    pattern = rng.randint(0, 3)
    if pattern == 0:
        set_column(h, target, column_of(h, source))
    elif pattern == 1:
        factor = rng.choice([(-1, 0), (0, 1), (0, -1), (2, 0), (1, 1), (-2, 3), (3, 0)])
        set_column(h, target, scaled_column(column_of(h, source), factor))
    elif pattern == 2:
        first = column_of(h, 0)
        second = column_of(h, 1)
        set_column(h, 3, [(clip(a[0] + b[0]), clip(a[1] + b[1])) for a, b in zip(first, second)])
    else:
        base = column_of(h, 0)
        for u in range(1, USERS):
            offset = [(rng.randint(-1, 1), rng.randint(-1, 1)) for _ in range(ANTENNAS)]
            set_column(h, u, [(clip(b[0] + o[0]), clip(b[1] + o[1])) for b, o in zip(base, offset)])
    return h


def mixed_scale(rng):
    h = random_matrix(rng)
    for u in range(USERS):
        if rng.random() < 0.5:
            size = rng.choice([1, 3, 15, 64])
            set_column(h, u, [(rng.randint(-size, size), rng.randint(-size, size))
                              for _ in range(ANTENNAS)])
    return h


def aligned_extreme(rng):
    """Columns nearly parallel to a full-scale column, for R and v saturation."""
    base = [(rng.choice([SAMPLE_MIN, SAMPLE_MAX]), rng.choice([SAMPLE_MIN, SAMPLE_MAX]))
            for _ in range(ANTENNAS)]
    h = [[(0, 0)] * USERS for _ in range(ANTENNAS)]
    for u in range(USERS):
        scale = rng.choice([1.0, 1.0, 0.999, 0.998, 0.99, 0.97, 0.5]) * rng.choice([1, -1])
        spread = rng.choice([2, 2, 9, 31])
        column = []
        for re, im in base:
            column.append((clip(int(round(re * scale)) + rng.randint(-spread, spread)),
                           clip(int(round(im * scale)) + rng.randint(-spread, spread))))
        set_column(h, u, column)
    if rng.random() < 0.5:
        a = rng.randrange(ANTENNAS)
        h[a][0] = (rng.randint(-8, 8), rng.randint(-8, 8))
    return h


def opposed_extreme(rng):
    """A near full-scale column against a full-scale column of opposite sign."""
    margin = rng.randint(0, 50) + 1
    first = [(SAMPLE_MAX - rng.randint(0, margin), SAMPLE_MAX - rng.randint(0, margin))
             for _ in range(ANTENNAS)]
    second = [(SAMPLE_MIN + rng.randint(0, 3), SAMPLE_MIN + rng.randint(0, 3))
              for _ in range(ANTENNAS)]
    h = random_matrix(rng)
    set_column(h, 0, first)
    set_column(h, 1, second)
    return h


CLASSES = [
    ("random", random_matrix, 140),
    ("zero columns", zero_columns, 40),
    ("extreme values", extreme_matrix, 50),
    ("small values", small_matrix, 50),
    ("rank deficient", rank_deficient, 60),
    ("mixed scale", mixed_scale, 30),
]

# Saturations that the classes above rarely reach are searched for.
SEARCHED = {
    "saturation 18 bits": (12, aligned_extreme),
    "saturation 16 bits": (12, aligned_extreme),
    "one above 18 bits": (3, aligned_extreme),
    "one below 18 bits": (3, opposed_extreme),
    "one above 16 bits": (3, aligned_extreme),
    "one below 16 bits": (3, aligned_extreme),
}
SEARCH_LIMIT = 200000

GAPS = [MIN_GAP] * 12 + [MIN_GAP + 1, MIN_GAP + 2, MIN_GAP + 5, 2 * MIN_GAP, 2 * MIN_GAP + 3, 61]


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases", "unit_qr"))
    args = parser.parse_args()

    rng = random.Random(SEED)
    tally = Tally()
    tally.install()

    matrices = [[(0, 0)] * USERS for _ in range(ANTENNAS)], \
        [[(SAMPLE_MIN, SAMPLE_MIN)] * USERS for _ in range(ANTENNAS)], \
        [[(SAMPLE_MAX, SAMPLE_MAX)] * USERS for _ in range(ANTENNAS)]
    matrices = list(matrices)
    for _, make, count in CLASSES:
        matrices += [make(rng) for _ in range(count)]

    results = []
    totals = collections.Counter()
    for h in matrices:
        q, r, hits = tally.decompose(h)
        results.append((h, q, r))
        totals.update(hits)

    for kind, (wanted, make) in SEARCHED.items():
        tries = 0
        while totals[kind] < wanted:
            tries += 1
            if tries > SEARCH_LIMIT:
                sys.exit(f"gen_vectors: no matrix reaches {kind} in {SEARCH_LIMIT} tries")
            h = make(rng)
            q, r, hits = tally.decompose(h)
            if kind in hits:
                results.append((h, q, r))
                totals.update(hits)

    records = []
    for index, (h, q, r) in enumerate(results):
        gap = GAPS[index % len(GAPS)]
        word = gap
        word = (word << 768) | arith.pack_matrix(h)
        word = (word << 896) | pack_q(q)
        word = (word << 360) | pack_r(r)
        records.append(word)

    os.makedirs(args.out, exist_ok=True)
    digits = (RECORD_BITS + 3) // 4
    path = os.path.join(args.out, "vectors.hex")
    with open(path, "w") as handle:
        handle.write("// Generated by tests/unit/qr/gen_vectors.py; do not edit.\n")
        for word in records:
            handle.write(f"{word:0{digits}x}\n")
    with open(os.path.join(args.out, "vectors.count"), "w") as handle:
        handle.write(f"{len(records):x}\n")

    print(f"qr: {len(records)} records -> {os.path.relpath(path, ROOT)}")
    for kind in ["saturation 14 bits", "saturation 16 bits", "saturation 18 bits",
                 "one above 16 bits", "one below 16 bits", "one above 18 bits",
                 "one below 18 bits", "zero norm", "norm below 2^8"]:
        print(f"  matrices with {kind}: {totals[kind]}")


if __name__ == "__main__":
    main()
