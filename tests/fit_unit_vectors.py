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
from yambio_model import TOP_CODE, ratio16  # noqa: E402

P_BITS = 38
Q_BITS = 34
W_BITS = 42


# normalized16 and fit_code mirror the fit of a pass with 15-bit operands, as the
# method of the back-end's start search by fit defines it
def normalized16(value):
    e = value.bit_length() - 15
    return (value >> e if e >= 0 else value << -e), e


def fit_code(sums, error):
    p_re, p_im, q = sums
    if q == 0 or (p_re == 0 and p_im == 0):
        return TOP_CODE
    w_m, w_e = normalized16(error) if error else (0, 0)
    q_m, q_e = normalized16(q)
    a, b = p_re - q, p_im
    k = max(abs(a), abs(b)).bit_length() - 15
    a_m, b_m = (a >> k, b >> k) if k >= 0 else (a << -k, b << -k)
    kp = max(abs(p_re), abs(p_im)).bit_length() - 15
    p_m = (p_re >> kp, p_im >> kp) if kp >= 0 else (p_re << -kp, p_im << -kp)
    first, first_e = w_m * q_m, w_e + q_e
    second, second_e = a_m * a_m + b_m * b_m, 2 * k
    low = min(first_e, second_e)
    numerator = (first << (first_e - low)) - (second << (second_e - low))
    denominator = p_m[0] * p_m[0] + p_m[1] * p_m[1]
    if numerator <= 0:
        return 0
    shift = low - 2 * kp
    if shift >= 0:
        return ratio16(numerator << shift, denominator)
    return ratio16(numerator, denominator << -shift)


def code_value(code):
    if code == 0:
        return Fraction(0)
    return Fraction(1024 + (code & 1023)) * Fraction(2) ** ((code >> 10) - 58)


def below(a, b):
    return 4 * code_value(a) < 3 * code_value(b)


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


# passes over 256QAM points: P = sum Ye X*, Q = sum |X|^2, W = sum |Ye - X|^2
def pass_sums(rng, count):
    levels = [2 * i - 15 for i in range(16)]
    for _ in range(count):
        subcarriers = rng.randint(12, 120)
        amplitude = rng.uniform(300, 4710)
        gain = rng.uniform(0.8, 1.25)
        phase = math.radians(rng.uniform(-10, 10))
        error = math.exp(rng.uniform(math.log(1e-4), math.log(0.2)))
        factor = gain * cmath.exp(1j * phase)
        sigma = error * amplitude * math.sqrt(170 / 225) / math.sqrt(2)
        p = 0
        q = w = 0
        for _ in range(subcarriers):
            x = complex(round(amplitude * rng.choice(levels) / 15), round(amplitude * rng.choice(levels) / 15))
            y = factor * x + complex(rng.gauss(0, sigma), rng.gauss(0, sigma))
            ye = complex(round(y.real), round(y.imag))
            p += ye * x.conjugate()
            q += int(x.real) ** 2 + int(x.imag) ** 2
            w += int(ye.real - x.real) ** 2 + int(ye.imag - x.imag) ** 2
        yield int(p.real), int(p.imag), q, w


def parts(p_re, p_im, q, w):
    """(first, its exponent, second, its exponent) as the fit forms them."""
    w_m, w_e = normalized16(w) if w else (0, 0)
    q_m, q_e = normalized16(q)
    a, b = p_re - q, p_im
    k = max(abs(a), abs(b)).bit_length() - 15
    a_m, b_m = (a >> k, b >> k) if k >= 0 else (a << -k, b << -k)
    return w_m * q_m, w_e + q_e, a_m * a_m + b_m * b_m, 2 * k


def sums_at_difference(rng, d, round_product=False):
    """Sums whose exponents of W Q and |P - Q|^2 differ by d. A round product
    W Q has mantissas 2^14 and a multiple of 2^10, so that its top bits stay
    unchanged until a borrow reaches them."""
    while True:
        q_bits = rng.randint(1, Q_BITS)
        w_bits = rng.randint(1, W_BITS)
        if (w_bits + q_bits - d) % 2:
            continue
        bits = (w_bits + q_bits - 30 - d) // 2 + 15
        if not 0 <= bits <= P_BITS - 1:
            continue
        q = with_bits(rng, q_bits)
        w = with_bits(rng, w_bits)
        if round_product:
            w = (1 << (w_bits - 1)) + rng.randrange(1 << max(w_bits - 15, 0))
            if q_bits >= 5:
                q = (rng.randrange(16, 32) << (q_bits - 5)) + rng.randrange(1 << max(q_bits - 15, 0))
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


def balanced_sums(rng, d, offset):
    """Sums whose numerator W Q - |P - Q|^2 is offset in units of its lower exponent
    (d from -1 to 2, the only differences at which it can come near zero)."""
    for _ in range(1 << 20):
        w_m = rng.randrange(1 << 14, 1 << 15)
        q_m = rng.randrange(1 << 14, 1 << 15)
        first = w_m * q_m
        if d >= 0:
            second = (first << d) - offset
        elif (first - offset) % 2:
            continue
        else:
            second = (first - offset) >> 1
        if not (1 << 28) <= second <= 1 << 31:
            continue
        a_m = min(math.isqrt(second), (1 << 15) - 1)
        for _ in range(4000):
            b_m = math.isqrt(second - a_m * a_m)
            if b_m * b_m == second - a_m * a_m:
                break
            a_m -= 1
        else:
            continue
        k = rng.randint(0, 21)
        q_e = rng.randint(0, Q_BITS - 15)
        w_e = d + 2 * k - q_e
        if not 0 <= w_e <= W_BITS - 15:
            continue
        q = (q_m << q_e) + rng.randrange(1 << q_e)
        w = (w_m << w_e) + rng.randrange(1 << w_e)
        a = a_m << k if rng.random() < 0.5 else (a_m << k) + rng.randrange(1 << k)
        b = b_m << k if rng.random() < 0.5 else (b_m << k) + rng.randrange(1 << k)
        if rng.random() < 0.5:
            a = -(a_m << k)
        if rng.random() < 0.5:
            b = -(b_m << k)
        if rng.random() < 0.5:
            a, b = b, a
        p_re, p_im = q + a, b
        if not in_range(p_re, p_im, q, w):
            continue
        first, first_e, second, second_e = parts(p_re, p_im, q, w)
        low = min(first_e, second_e)
        if (first << (first_e - low)) - (second << (second_e - low)) == offset:
            return p_re, p_im, q, w
    raise RuntimeError(f"no sums found at d {d} and offset {offset}")


def edge_sums(rng):
    top = 1 << (P_BITS - 1)
    cases = [
        (0, 0, 0, 0), (1, 0, 0, 0), (0, 0, 1, 1), (top - 1, 0, 0, 5), (-top, -top, 0, 9),
        (-top, -top, (1 << Q_BITS) - 1, (1 << W_BITS) - 1),
        (top - 1, top - 1, (1 << Q_BITS) - 1, (1 << W_BITS) - 1),
        (-top, 0, 1, (1 << W_BITS) - 1), (1, 0, (1 << Q_BITS) - 1, (1 << W_BITS) - 1),
        (0, 1, (1 << Q_BITS) - 1, (1 << W_BITS) - 1), (0, -1, 1, (1 << W_BITS) - 1),
        (top - 1, -top, 1, 1), (-1, -1, 1, 1), (1, 1, 1, 1), (2, 0, 1, 1),
    ]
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
    """Round W Q against |P - Q|^2 of one or two set bits (mantissas -2^15 and
    0, -2^15 twice, 2^14 and 2^14), at every exponent difference, so that the
    rounding of the subtrahend hangs on single bits."""
    for d in range(-1, 77):
        for pattern in range(3):
            for _ in range(1000):
                q_bits = rng.randint(15, Q_BITS)
                w_bits = rng.randint(15, W_BITS)
                k = (w_bits + q_bits - 30 - d) // 2
                if (w_bits + q_bits - d) % 2 or not 1 <= k <= P_BITS - 17:
                    continue
                q = (rng.choice([16, 24]) << (q_bits - 5)) + rng.randrange(1 << (q_bits - 15))
                w = (1 << (w_bits - 1)) + rng.randrange(1 << (w_bits - 15))
                low = -(1 << (k + 15)) + rng.randrange(1, 1 << k)
                a, b = [(low, 0), (low, low), (1 << (k + 14), 1 << (k + 14))][pattern]
                if in_range(q + a, b, q, w):
                    yield q + a, b, q, w
                    break


def targeted_sums(rng, count):
    for d in list(range(-4, 36)) + [40, 50, 60, 66, 70, 76]:
        for _ in range(count):
            yield sums_at_difference(rng, d)
            yield sums_at_difference(rng, d, round_product=True)
    for d in range(-1, 3):
        for offset in (-3, -2, -1, 0, 1, 2, 3, 1 << 10, -(1 << 10)):
            # 4 first - N is a sum of two squares, so it cannot be 3 mod 4
            if d == 2 and -offset % 4 == 3:
                continue
            for _ in range(3):
                yield balanced_sums(rng, d, offset)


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
    sums += list(pass_sums(rng, args.count // 4))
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
    with open(os.path.join(args.out, "below.hex"), "w") as out:
        for a, b in pairs:
            out.write(f"{(a << 20) | (b << 4) | int(below(a, b)):09x}\n")

    print(f"{len(sums)} sums ({codes.get(0, 0)} of fit 0, {codes.get(TOP_CODE, 0)} of the top code, "
          f"{len(codes)} codes), {len(pairs)} pairs")


if __name__ == "__main__":
    main()
