#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_bch_tables.py : parity taps of the (44,32) BCH encoder
# ----------------------------------------------------------------------------
"""Print the parity equations of nvmc_bch_encoder as SystemVerilog.

The code is the binary BCH code with t = 2 over GF(2^6), p(x) = x^6 + x + 1,
g(x) = m1(x) m3(x), shortened to 44 bits. Parity bit i is the XOR of the data
bits j whose x^(12+j) mod g(x) has a 1 at x^i.
"""

FIELD_POLY = 0b1000011
FIELD_BITS = 6
DATA_BITS = 32


def gf_mul(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        b >>= 1
        a <<= 1
        if a >> FIELD_BITS:
            a ^= FIELD_POLY
    return product


def gf_pow(a, n):
    result = 1
    for _ in range(n):
        result = gf_mul(result, a)
    return result


def poly_mul_gf2(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        b >>= 1
        a <<= 1
    return product


def poly_mod_gf2(a, m):
    degree = m.bit_length() - 1
    while a.bit_length() - 1 >= degree:
        a ^= m << (a.bit_length() - 1 - degree)
    return a


def minimal_poly(beta):
    # product of (x - c) over the conjugates c of beta, coefficients in GF(2^6)
    conjugates = []
    c = beta
    while c not in conjugates:
        conjugates.append(c)
        c = gf_mul(c, c)
    coeffs = [1]
    for c in conjugates:
        shifted = [0] + coeffs
        scaled = [gf_mul(c, k) for k in coeffs] + [0]
        coeffs = [s ^ t for s, t in zip(shifted, scaled)]
    assert all(k in (0, 1) for k in coeffs)
    return sum(k << i for i, k in enumerate(coeffs))


def generator_poly():
    alpha = 0b10
    return poly_mul_gf2(minimal_poly(alpha), minimal_poly(gf_pow(alpha, 3)))


def parity_taps(g):
    parity_bits = g.bit_length() - 1
    taps = [0] * parity_bits
    for j in range(DATA_BITS):
        remainder = poly_mod_gf2(1 << (parity_bits + j), g)
        for i in range(parity_bits):
            if remainder >> i & 1:
                taps[i] |= 1 << j
    return taps


def main():
    g = generator_poly()
    taps = parity_taps(g)
    print(f"  // g(x) = 0x{g:04x}")
    for i, t in enumerate(taps):
        print(f"  assign parity[{i:2d}] = ^(data & 32'h{t:08x});")


if __name__ == "__main__":
    main()
