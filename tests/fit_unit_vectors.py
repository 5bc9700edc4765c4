#!/usr/bin/python3
"""Vectors for the fit unit's testbench: pass sums with their fit codes, and
code pairs with the result of the comparison "below 3/4"."""

import argparse
import cmath
import math
import os
import random
import sys
from fractions import Fraction

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
from yambio_model import TOP_CODE, code_value, fit_below, fit_code, normalized, normalized24  # noqa: E402

P_BITS = 38
Q_BITS = 34
W_BITS = 42
FIT_BITS = 24


def in_range(p_re, p_im, q, w):
    top = 1 << (P_BITS - 1)
    return (-top <= p_re < top and -top <= p_im < top
            and 0 <= q < 1 << Q_BITS and 0 <= w < 1 << W_BITS)


def with_bits(rng, bits):
    """A random value of exactly this bit length."""
    if bits <= 0:
        return 0
    return rng.randrange(1 << (bits - 1), 1 << bits)


def signed_with_bits(rng, bits):
    value = with_bits(rng, bits)
    return -value if rng.random() < 0.5 else value


# random sums over the full ranges, uniform and by bit length
def random_sums(rng, count):
    top = 1 << (P_BITS - 1)
    for _ in range(count):
        yield (rng.randrange(-top, top), rng.randrange(-top, top),
               rng.randrange(1 << Q_BITS), rng.randrange(1 << W_BITS))
    for _ in range(count):
        yield (signed_with_bits(rng, rng.randint(0, P_BITS - 1)),
               signed_with_bits(rng, rng.randint(0, P_BITS - 1)),
               with_bits(rng, rng.randint(0, Q_BITS)), with_bits(rng, rng.randint(0, W_BITS)))


# passes of one symbol: P = sum Ye X*, Q = sum |X|^2, W = sum |Ye - X|^2, with
# X the point sent (right decisions) or, for some, the slicer's decision
def pass_sums(rng, count):
    orders = {4: 1, 16: 3, 64: 7, 256: 15}
    for index in range(count):
        points = rng.choice([256, 256, 64, 16, 4])
        top = orders[points]
        levels = [2 * i - top for i in range(top + 1)]
        subcarriers = rng.randint(12, 120)
        amplitude = rng.uniform(300, 4710)
        gain = rng.uniform(7 / 8, 9 / 8)
        phase = math.radians(rng.uniform(-6, 6))
        error = math.exp(rng.uniform(math.log(0.005), math.log(0.2)))
        factor = gain * cmath.exp(1j * phase)
        sigma = error * amplitude / math.sqrt(2)
        sliced = index % 4 == 3
        p = 0
        q = w = 0
        for _ in range(subcarriers):
            sent = complex(rng.choice(levels), rng.choice(levels))
            y = factor * sent * amplitude / top + complex(rng.gauss(0, sigma), rng.gauss(0, sigma))
            ye = complex(round(y.real), round(y.imag))
            if sliced:
                def slice_level(v):
                    level = 2 * round((v * top / amplitude + top) / 2) - top
                    return max(-top, min(top, level))
                sent = complex(slice_level(ye.real), slice_level(ye.imag))
            x = complex(round(amplitude * sent.real / top), round(amplitude * sent.imag / top))
            p += ye * x.conjugate()
            q += int(x.real) ** 2 + int(x.imag) ** 2
            w += int(ye.real - x.real) ** 2 + int(ye.imag - x.imag) ** 2
        yield int(p.real), int(p.imag), q, w


def parts(p_re, p_im, q, w):
    """(first, its exponent, second, its exponent) as the fit forms them."""
    w_m, w_e = normalized24(w)
    q_m, q_e = normalized24(q)
    a_m, b_m, k = normalized(p_re - q, p_im, FIT_BITS)
    return w_m * q_m, w_e + q_e, a_m * a_m + b_m * b_m, 2 * k


def sums_at_difference(rng, d, round_product=False):
    """Sums whose exponents of W Q and |P - Q|^2 differ by d. A round product
    W Q has mantissas 2^23 and a multiple of 2^19, so that its top bits stay
    unchanged until a borrow reaches them. None where no sums are found."""
    for _ in range(100000):
        q_bits = rng.randint(1, Q_BITS)
        w_bits = rng.randint(1, W_BITS)
        if (w_bits + q_bits - d) % 2:
            continue
        bits = (w_bits + q_bits - 2 * FIT_BITS - d) // 2 + FIT_BITS
        if not 0 <= bits <= P_BITS:
            continue
        q = with_bits(rng, q_bits)
        w = with_bits(rng, w_bits)
        if round_product:
            w = (1 << (w_bits - 1)) + rng.randrange(1 << max(w_bits - FIT_BITS, 0))
            if q_bits >= 5:
                q = (rng.randrange(16, 32) << (q_bits - 5)) + rng.randrange(1 << max(q_bits - FIT_BITS, 0))
        a = signed_with_bits(rng, bits)
        b = signed_with_bits(rng, rng.randint(0, bits))
        if rng.random() < 0.5:
            a, b = b, a
        p_re, p_im = q + a, b
        if not in_range(p_re, p_im, q, w) or not (p_re or p_im):
            continue
        first, first_e, second, second_e = parts(p_re, p_im, q, w)
        if first_e - second_e == d:
            return p_re, p_im, q, w
    return None


def exact_sums(rng, offset):
    """Sums with W, Q, P - Q of at most 24 significant bits, whose numerator is
    exactly W Q - |P - Q|^2 = offset times a power of two (offset 0 gives fit 0)."""
    for _ in range(1 << 16):
        a = rng.randrange(1, 1 << rng.randint(2, 24)) * rng.choice([-1, 1])
        b = rng.randrange(0, 1 << rng.randint(1, 24)) * rng.choice([-1, 1])
        target = a * a + b * b + offset
        if target <= 0:
            continue
        q = 1
        for divisor in (3, 5, 7, 9, 11, 13, 15, 25, 27):
            if target % (q * divisor) == 0 and rng.random() < 0.7:
                q *= divisor
        w = target // q
        if w.bit_length() > FIT_BITS or q.bit_length() > FIT_BITS:
            continue
        # scale W Q by 4^j and P - Q by 2^j, the factor 4^j split between W and Q
        j = rng.randint(0, 12)
        w_shift = rng.randint(0, 2 * j)
        q_shift = 2 * j - w_shift
        w <<= w_shift
        q <<= q_shift
        a <<= j
        b <<= j
        p_re, p_im = q + a, b
        if in_range(p_re, p_im, q, w) and (p_re or p_im):
            return p_re, p_im, q, w
    raise RuntimeError(f"no exact sums found at offset {offset}")


def edge_sums(rng):
    top = 1 << (P_BITS - 1)
    cases = [
        (0, 0, 0, 0), (1, 0, 0, 0), (0, 0, 1, 1), (top - 1, 0, 0, 5), (-top, -top, 0, 9),
        (-top, -top, (1 << Q_BITS) - 1, (1 << W_BITS) - 1),
        (top - 1, top - 1, (1 << Q_BITS) - 1, (1 << W_BITS) - 1),
        (-top, 0, 1, (1 << W_BITS) - 1), (1, 0, (1 << Q_BITS) - 1, (1 << W_BITS) - 1),
        (0, 1, (1 << Q_BITS) - 1, (1 << W_BITS) - 1), (0, -1, 1, (1 << W_BITS) - 1),
        (top - 1, -top, 1, 1), (-1, -1, 1, 1), (1, 1, 1, 1), (2, 0, 1, 1),
        (-top, -top, 1, (1 << W_BITS) - 1), (-top, -top, 1, 1), (top - 1, top - 1, 1, 1),
        (-top, -top, (1 << Q_BITS) - 1, 1), ((1 << Q_BITS) - 1, 0, (1 << Q_BITS) - 1, 1),
        ((1 << Q_BITS) - 1, 0, (1 << Q_BITS) - 1, (1 << W_BITS) - 1),
    ]
    # P - Q of all ones below a power of two, so that both components floor to -2^24
    for k in range(1, P_BITS - FIT_BITS):
        low = -((1 << (FIT_BITS + k)) - 1)
        for q in (1, (1 << Q_BITS) - 1, 1 << rng.randint(0, Q_BITS - 1)):
            for w in (1, (1 << W_BITS) - 1, with_bits(rng, rng.randint(1, W_BITS))):
                if in_range(q + low, low, q, w):
                    cases.append((q + low, low, q, w))
    # P = Q, W = 0, P = 0, Q = 0 and P next to Q
    for _ in range(40):
        q = with_bits(rng, rng.randint(1, Q_BITS))
        w = with_bits(rng, rng.randint(1, W_BITS))
        cases.append((q, 0, q, w))
        cases.append((q, 0, q, 0))
        cases.append((0, 0, q, w))
        cases.append((signed_with_bits(rng, 20), signed_with_bits(rng, 20), q, 0))
        cases.append((signed_with_bits(rng, 30), signed_with_bits(rng, 30), 0, w))
        cases.append((q + rng.choice([-1, 1]), rng.choice([-1, 0, 1]), q, w))
    # powers of two, where a magnitude and its complement differ in bit length
    for _ in range(200):
        p_re = rng.choice([-1, 1]) * (1 << rng.randint(0, P_BITS - 2))
        p_im = rng.choice([-1, 1]) * (1 << rng.randint(0, P_BITS - 2))
        q = 1 << rng.randint(0, Q_BITS - 1)
        w = 1 << rng.randint(0, W_BITS - 1)
        for choice in ((p_re, p_im, q, w), (q - (1 << rng.randint(0, Q_BITS - 1)), p_im, q, w),
                       (p_re, 0, q, w), (0, p_im, q, w), (p_re, p_re, q, w)):
            if in_range(*choice):
                cases.append(choice)
    return cases


def sparse_sums(rng):
    """A term of few set bits against a round other term, at every exponent
    difference, so that the truncation of the lower term hangs on single bits:
    |P - Q|^2 of mantissas -2^24 and 0, -2^24 twice, or 2^23 and 2^23 under a
    round W Q, and a W Q of 2^23 times 2^23 (plus one bit) under any |P - Q|^2."""
    for d in range(-74, 75):
        for pattern in range(4):
            for _ in range(2000):
                q_bits = rng.randint(FIT_BITS, Q_BITS) if pattern < 3 else rng.randint(1, Q_BITS)
                w_bits = rng.randint(FIT_BITS, W_BITS) if pattern < 3 else rng.randint(1, W_BITS)
                if (w_bits + q_bits - d) % 2:
                    continue
                k = (w_bits + q_bits - 2 * FIT_BITS - d) // 2
                if pattern < 3:
                    if not 1 <= k <= P_BITS - FIT_BITS - 2:
                        continue
                    q = (rng.choice([16, 24]) << (q_bits - 5)) + rng.randrange(1 << (q_bits - FIT_BITS))
                    w = (1 << (w_bits - 1)) + rng.randrange(1 << (w_bits - FIT_BITS))
                    low = -(1 << (k + FIT_BITS)) + rng.randrange(1, 1 << k)
                    a, b = [(low, 0), (low, low), (1 << (k + FIT_BITS - 1), 1 << (k + FIT_BITS - 1))][pattern]
                else:
                    bits = k + FIT_BITS
                    if not 1 <= bits <= P_BITS - 1:
                        continue
                    q = 1 << (q_bits - 1)
                    w = (1 << (w_bits - 1)) | (1 << rng.randint(0, w_bits - 1))
                    a = signed_with_bits(rng, bits)
                    b = signed_with_bits(rng, rng.randint(0, bits))
                p_re, p_im = q + a, b
                if in_range(p_re, p_im, q, w) and (p_re or p_im):
                    first, first_e, second, second_e = parts(p_re, p_im, q, w)
                    if first_e - second_e == d:
                        yield p_re, p_im, q, w
                        break


def targeted_sums(rng, count):
    for d in range(-72, 75):
        for _ in range(count):
            for round_product in (False, True):
                sums = sums_at_difference(rng, d, round_product)
                if sums:
                    yield sums
    for offset in (-(1 << 10), -3, -2, -1, 0, 1, 2, 3, 1 << 10):
        for _ in range(8):
            yield exact_sums(rng, offset)


def below_pairs(rng, count):
    pairs = [(0, 0), (0, 1), (1, 0), (0, TOP_CODE), (TOP_CODE, 0), (TOP_CODE, TOP_CODE),
             (TOP_CODE - 1, TOP_CODE), (0xFFFF, 0xFFFF), (0, 0xFFFF), (0xFFFF, 0), (1, 1), (1023, 1024)]
    for _ in range(count):
        b = rng.randrange(1, TOP_CODE + 1)
        pairs.append((b, b))
        for step in (0, 1, 2, 5):
            for sign in (-1, 1):
                exponent = (b >> 10) + sign * step
                if 0 <= exponent < 64:
                    pairs.append(((exponent << 10) | rng.randrange(1024), b))
                    pairs.append((b, (exponent << 10) | rng.randrange(1024)))
        pairs.append((rng.randrange(1 << 16), rng.randrange(1 << 16)))
    # both sides of every boundary 4 Ma 2^Ea = 3 Mb 2^Eb at exponent differences 0 and -1
    for mantissa_b in range(1024, 2048):
        exponent_b = rng.randint(1, 62)
        for shift in (0, 1):
            exact = Fraction(3 * mantissa_b * (1 << shift), 4)
            for mantissa_a in (math.floor(exact) - 1, math.floor(exact), math.ceil(exact), math.ceil(exact) + 1):
                if 1024 <= mantissa_a < 2048:
                    pairs.append((((exponent_b - shift) << 10) | (mantissa_a - 1024),
                                  (exponent_b << 10) | (mantissa_b - 1024)))
    return pairs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for fit.hex and below.hex")
    parser.add_argument("--seed", type=int, default=46)
    parser.add_argument("--count", type=int, default=4000, help="random sums of each kind")
    args = parser.parse_args()
    rng = random.Random(args.seed)

    sums = list(edge_sums(rng))
    sums += list(targeted_sums(rng, 40))
    sums += list(sparse_sums(rng))
    sums += list(pass_sums(rng, args.count))
    sums += list(random_sums(rng, args.count))

    os.makedirs(args.out, exist_ok=True)
    codes = {}
    with open(os.path.join(args.out, "fit.hex"), "w") as out:
        for p_re, p_im, q, w in sums:
            assert in_range(p_re, p_im, q, w), (p_re, p_im, q, w)
            code = fit_code((p_re, p_im, q), w)
            codes[code] = codes.get(code, 0) + 1
            word = (((p_re % (1 << P_BITS)) << (P_BITS + Q_BITS + W_BITS + 16))
                    | ((p_im % (1 << P_BITS)) << (Q_BITS + W_BITS + 16)) | (q << (W_BITS + 16)) | (w << 16) | code)
            out.write(f"{word:042x}\n")

    pairs = below_pairs(rng, args.count)
    for a, b in pairs:
        if a < 0xFC00 and b < 0xFC00:
            assert fit_below(a, b) == (4 * code_value(a) < 3 * code_value(b)), (a, b)
    with open(os.path.join(args.out, "below.hex"), "w") as out:
        for a, b in pairs:
            out.write(f"{(a << 20) | (b << 4) | int(fit_below(a, b)):09x}\n")

    print(f"{len(sums)} sums ({codes.get(0, 0)} of fit 0, {codes.get(TOP_CODE, 0)} of the top code, "
          f"{len(codes)} codes), {len(pairs)} pairs")


if __name__ == "__main__":
    main()
