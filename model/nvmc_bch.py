# ----------------------------------------------------------------------------
# nvmc_bch.py : (44,32) BCH code reference model
# ----------------------------------------------------------------------------

import argparse
import itertools
import sys

# ============================================================================
# Code parameters
# ============================================================================

FIELD_POLY   = 0b1000011        # x^6 + x + 1
FIELD_ORDER  = 63
N            = 44
K            = 32
PARITY_BITS  = 12
CODEWORDS    = 4
LINE_BITS    = N * CODEWORDS

STATUS_CLEAN         = 0
STATUS_CORRECTED     = 1
STATUS_UNCORRECTABLE = 2

STATUS_NAMES = {
    STATUS_CLEAN:         "clean",
    STATUS_CORRECTED:     "corrected",
    STATUS_UNCORRECTABLE: "uncorrectable",
}

# ============================================================================
# GF(2^6)
# ============================================================================

EXP = [0] * (2 * FIELD_ORDER)
LOG = [-1] * (FIELD_ORDER + 1)

value = 1
for power in range(FIELD_ORDER):
    EXP[power] = value
    LOG[value] = power
    value <<= 1
    if value & 0x40:
        value ^= FIELD_POLY
for power in range(FIELD_ORDER, 2 * FIELD_ORDER):
    EXP[power] = EXP[power - FIELD_ORDER]


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def gf_div(a, b):
    if b == 0:
        raise ZeroDivisionError("division by zero in GF(64)")
    if a == 0:
        return 0
    return EXP[(LOG[a] - LOG[b]) % FIELD_ORDER]


def gf_pow(power):
    return EXP[power % FIELD_ORDER]


# ============================================================================
# Generator polynomial
# ============================================================================

def poly_mul(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        b >>= 1
    return product


def poly_mod(a, m):
    degree = m.bit_length() - 1
    while a.bit_length() - 1 >= degree:
        a ^= m << (a.bit_length() - 1 - degree)
    return a


def minimal_polynomial(power):
    # product of (x + alpha^c) over the cyclotomic coset of power
    coset = []
    member = power % FIELD_ORDER
    while member not in coset:
        coset.append(member)
        member = (2 * member) % FIELD_ORDER
    coeffs = [1]
    for member in coset:
        root = gf_pow(member)
        shifted = [0] + coeffs
        scaled = [gf_mul(root, c) for c in coeffs] + [0]
        coeffs = [s ^ t for s, t in zip(shifted, scaled)]
    if any(c not in (0, 1) for c in coeffs):
        raise ValueError("minimal polynomial is not binary")
    return sum(c << i for i, c in enumerate(coeffs))


M1 = minimal_polynomial(1)
M3 = minimal_polynomial(3)
GENERATOR = poly_mul(M1, M3)

# ============================================================================
# Encoder
# ============================================================================

DATA_MASK = (1 << K) - 1
CW_MASK   = (1 << N) - 1


def parity(data):
    return poly_mod((data & DATA_MASK) << PARITY_BITS, GENERATOR)


def encode(data):
    data &= DATA_MASK
    return (data << PARITY_BITS) | parity(data)


def codeword_data(codeword):
    return (codeword >> PARITY_BITS) & DATA_MASK


# ============================================================================
# Decoder
# ============================================================================

def syndromes(word):
    s1 = 0
    s3 = 0
    for k in range(N):
        if (word >> k) & 1:
            s1 ^= gf_pow(k)
            s3 ^= gf_pow(3 * k)
    return s1, s3


def locate(s1, s3):
    """Error positions for syndromes (s1, s3), or None when more than two
    errors or a position outside the shortened word is implied."""
    if s1 == 0 and s3 == 0:
        return []
    if s1 == 0:
        return None
    s1_cubed = gf_mul(s1, gf_mul(s1, s1))
    if s3 == s1_cubed:
        position = LOG[s1]
        return [position] if position < N else None

    # locator x^2 + s1 x + sigma2 with roots alpha^i, alpha^j
    sigma2 = gf_div(s3 ^ s1_cubed, s1)
    roots = [k for k in range(FIELD_ORDER)
             if gf_mul(gf_pow(k), gf_pow(k)) ^ gf_mul(s1, gf_pow(k)) ^ sigma2 == 0]
    if len(roots) != 2 or any(k >= N for k in roots):
        return None
    return roots


def decode(word):
    """Return (data, status, positions) for one 44-bit codeword."""
    word &= CW_MASK
    positions = locate(*syndromes(word))
    if positions is None:
        return codeword_data(word), STATUS_UNCORRECTABLE, []
    if not positions:
        return codeword_data(word), STATUS_CLEAN, []
    for k in positions:
        word ^= 1 << k
    return codeword_data(word), STATUS_CORRECTED, positions


# ============================================================================
# Line layout
# ============================================================================

def encode_line(data128):
    line = 0
    for i in range(CODEWORDS):
        line |= encode((data128 >> (32 * i)) & DATA_MASK) << (N * i)
    return line


def decode_line(line176):
    data = 0
    statuses = []
    for i in range(CODEWORDS):
        word_data, status, _ = decode((line176 >> (N * i)) & CW_MASK)
        data |= word_data << (32 * i)
        statuses.append(status)
    return data, statuses


# ============================================================================
# Distance and three-error analysis
# ============================================================================

def column(k):
    return gf_pow(k), gf_pow(3 * k)


def minimum_distance():
    """Smallest weight of a nonzero codeword of the shortened code."""
    columns = [column(k) for k in range(N)]

    # weight 5 or less: a set of w-1 columns whose sum is another column
    index = {columns[k]: k for k in range(N)}
    for weight in range(1, 6):
        for subset in itertools.combinations(range(N), weight - 1):
            s1 = 0
            s3 = 0
            for k in subset:
                s1 ^= columns[k][0]
                s3 ^= columns[k][1]
            if weight == 1:
                continue
            other = index.get((s1, s3))
            if other is not None and other not in subset:
                return weight, tuple(sorted(subset + (other,)))

    # weight 6: two disjoint triples with equal syndrome sums
    seen = {}
    for triple in itertools.combinations(range(N), 3):
        key = (columns[triple[0]][0] ^ columns[triple[1]][0] ^ columns[triple[2]][0],
               columns[triple[0]][1] ^ columns[triple[1]][1] ^ columns[triple[2]][1])
        for earlier in seen.get(key, []):
            if not set(earlier) & set(triple):
                return 6, tuple(sorted(earlier + triple))
        seen.setdefault(key, []).append(triple)
    raise RuntimeError("no codeword of weight 6 or less")


def three_error_outcomes():
    """Decode every 3-bit error pattern on the zero codeword."""
    detected = []
    miscorrected = []
    for triple in itertools.combinations(range(N), 3):
        word = (1 << triple[0]) | (1 << triple[1]) | (1 << triple[2])
        _, status, positions = decode(word)
        if status == STATUS_UNCORRECTABLE:
            detected.append(triple)
        elif status == STATUS_CORRECTED:
            miscorrected.append((triple, tuple(positions)))
        else:
            raise RuntimeError("3-bit error decoded as clean")
    return detected, miscorrected


# ============================================================================
# Report
# ============================================================================

def poly_text(poly):
    terms = [f"x^{i}" if i > 1 else ("x" if i == 1 else "1")
             for i in range(poly.bit_length() - 1, -1, -1) if (poly >> i) & 1]
    return " + ".join(terms)


def main(argv=None):
    parser = argparse.ArgumentParser(description="(44,32) BCH code properties")
    parser.add_argument("--list", action="store_true",
                        help="print every miscorrected 3-bit pattern")
    args = parser.parse_args(argv)

    distance, witness = minimum_distance()
    detected, miscorrected = three_error_outcomes()
    total = len(detected) + len(miscorrected)
    all_one = CW_MASK

    print(f"m1(x)            {poly_text(M1)}")
    print(f"m3(x)            {poly_text(M3)}")
    print(f"g(x)             {poly_text(GENERATOR)}  (0x{GENERATOR:04X})")
    print(f"minimum distance {distance}  (codeword bits {list(witness)})")
    print(f"3-bit patterns   {total}")
    print(f"  detected       {len(detected)}  ({100.0 * len(detected) / total:.1f} %)")
    print(f"  miscorrected   {len(miscorrected)}  ({100.0 * len(miscorrected) / total:.1f} %)")
    print(f"all-one word     {'codeword' if locate(*syndromes(all_one)) == [] else 'not a codeword'}")

    if args.list:
        for triple, positions in miscorrected:
            print(f"miscorrected {triple[0]:2d} {triple[1]:2d} {triple[2]:2d} -> flips {positions}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
