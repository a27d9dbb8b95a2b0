#!/usr/bin/env python3
"""Writes FMA lane test vectors: one line of mov, a, b, c and the expected result in hex."""

import argparse
import itertools
import random

from fma_model import lane, fma

SPECIAL_VALUES = [
    0x00000000, 0x80000000, 0x3F800000, 0xBF800000, 0x40000000, 0x3F000000,
    0x3FC00000, 0x3F7FFFFF, 0x3F800001, 0x7F800000, 0xFF800000, 0x7FC00000,
    0x7F800001, 0xFFFFFFFF, 0x00000001, 0x007FFFFF, 0x807FFFFF, 0x00800000,
    0x80800000, 0x7F7FFFFF, 0xFF7FFFFF,
]


def pack(sign, exponent, significand):
    return (sign << 31) | (exponent << 23) | (significand & 0x7FFFFF)


def random_normal(rng, low=1, high=254):
    return pack(rng.getrandbits(1), rng.randint(low, high), rng.getrandbits(23))


def random_operand(rng):
    choice = rng.random()
    if choice < 0.1:
        return rng.choice(SPECIAL_VALUES)
    if choice < 0.15:
        return pack(rng.getrandbits(1), 0, rng.getrandbits(23))
    if choice < 0.2:
        return pack(rng.getrandbits(1), rng.choice([1, 2, 253, 254]), rng.getrandbits(23))
    if choice < 0.35:
        return rng.getrandbits(32)
    return random_normal(rng, 64, 190)


def class_any(rng):
    return 0, random_operand(rng), random_operand(rng), random_operand(rng)


def class_bits(rng):
    return 0, rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(32)


def class_near(rng):
    a = random_normal(rng, 90, 164)
    b = random_normal(rng, 90, 164)
    product_exponent = ((a >> 23) & 0xFF) + ((b >> 23) & 0xFF) - 127
    c_exponent = min(254, max(1, product_exponent + rng.randint(-52, 52)))
    return 0, a, b, pack(rng.getrandbits(1), c_exponent, rng.getrandbits(23))


def class_cancel(rng):
    a = random_normal(rng, 80, 174)
    b = random_normal(rng, 80, 174)
    rounded = fma(a, b, 0)
    if rounded & 0x7F800000 in (0, 0x7F800000):
        return class_near(rng)
    c = (rounded ^ 0x80000000) + rng.randint(-3, 3)
    if rng.random() < 0.3:
        c = (rounded ^ 0x80000000) + rng.randint(-(1 << 12), 1 << 12)
    return 0, a, b, c


def class_exact_cancel(rng):
    a = random_normal(rng, 60, 190)
    b = pack(rng.getrandbits(1), rng.randint(110, 144), 0)
    rounded = fma(a, b, 0)
    return 0, a, b, rounded ^ 0x80000000


def class_product_tie(rng):
    while True:
        x = rng.getrandbits(23) | (1 << 23) | 1
        width = rng.choice([24, 23])
        modulus = 1 << width
        y = ((1 << (width - 1)) * pow(x, -1, modulus)) % modulus
        if width == 23 and rng.getrandbits(1):
            y += 1 << 23
        if y < (1 << 23) or y >= (1 << 24):
            continue
        top = (x * y) >> 47
        if (width == 24) == bool(top):
            break
    a = pack(rng.getrandbits(1), rng.randint(100, 154), x)
    b = pack(rng.getrandbits(1), rng.randint(100, 154), y)
    c = rng.choice([0x00000000, 0x80000000, 0x00000000, random_normal(rng, 1, 40)])
    return 0, a, b, c


def class_add_tie(rng):
    a = random_normal(rng, 40, 214)
    odd = 2 * rng.getrandbits(rng.randint(0, 20)) + 1
    width = odd.bit_length()
    c = pack(rng.getrandbits(1), ((a >> 23) & 0xFF) - 25 + width, odd << (24 - width))
    return 0, a, 0x3F800000, c


def class_near_minimum(rng):
    sa = rng.getrandbits(23) | (1 << 23)
    target = (1 << 47) - rng.randint(-(1 << 26), 1 << 26)
    sb = target // sa + rng.randint(-1, 1)
    if sb < (1 << 23) or sb >= (1 << 24):
        return class_near(rng)
    a_unbiased = rng.randint(-100, -27)
    b_unbiased = -127 - a_unbiased
    a = pack(rng.getrandbits(1), a_unbiased + 127, sa)
    b = pack(rng.getrandbits(1), b_unbiased + 127, sb)
    c = rng.choice([0x00000000, 0x80000000, rng.getrandbits(1) << 31 | rng.getrandbits(23)])
    return 0, a, b, c


def class_near_maximum(rng):
    sa = rng.getrandbits(23) | (1 << 23)
    target = (1 << 48) - rng.randint(1, 1 << 26)
    sb = target // sa + rng.randint(-1, 1)
    if sb < (1 << 23) or sb >= (1 << 24):
        return class_near(rng)
    a_unbiased = rng.randint(27, 100)
    b_unbiased = 127 - a_unbiased
    a = pack(rng.getrandbits(1), a_unbiased + 127, sa)
    b = pack(rng.getrandbits(1), b_unbiased + 127, sb)
    c = rng.choice([0x00000000, random_normal(rng, 200, 254), 0x7F7FFFFF, 0xFF7FFFFF])
    return 0, a, b, c


def class_mov(rng):
    return 1, rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(32)


RANDOM_CLASSES = [
    (class_any, 4), (class_bits, 2), (class_near, 4), (class_cancel, 3),
    (class_exact_cancel, 1), (class_product_tie, 2), (class_add_tie, 2),
    (class_near_minimum, 2), (class_near_maximum, 1), (class_mov, 1),
]


def directed():
    for a, b, c in itertools.product(SPECIAL_VALUES, repeat=3):
        yield 0, a, b, c
    for a in SPECIAL_VALUES:
        yield 1, a, 0x3F800000, 0x7FC00000

    # Rounding up to the smallest normal, and just below it
    yield 0, 0x00800001, 0x3F7FFFFF, 0x00000000
    yield 0, 0x00800000, 0x3F7FFFFF, 0x00000000
    yield 0, 0x00FFFFFF, 0x3EFFFFFF, 0x00000000
    yield 0, 0x00FFFFFF, 0x3F000000, 0x80000000
    yield 0, 0x00FFFFFF, 0x3F000001, 0x00000000

    # Overflow at the rounding boundary
    yield 0, 0x7F7FFFFF, 0x3F800001, 0x00000000
    yield 0, 0x7F7FFFFF, 0x3F800000, 0x73000000
    yield 0, 0x7F7FFFFF, 0x3F800000, 0x72FFFFFF
    yield 0, 0x7F7FFFFF, 0x40000000, 0xFF7FFFFF


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--count", type=int, default=200000)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    classes = [generator for generator, weight in RANDOM_CLASSES for _ in range(weight)]
    with open(arguments.output, "w") as output:
        vectors = list(directed())
        vectors += [rng.choice(classes)(rng) for _ in range(arguments.count)]
        for mov, a, b, c in vectors:
            a &= 0xFFFFFFFF
            b &= 0xFFFFFFFF
            c &= 0xFFFFFFFF
            output.write(f"{mov} {a:08x} {b:08x} {c:08x} {lane(mov, a, b, c):08x}\n")


if __name__ == "__main__":
    main()
