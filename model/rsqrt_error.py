#!/usr/bin/env python3
"""Worst error of the reciprocal square root and of the rotation it feeds."""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pre_model as model


def mantissa_sweep(n):
    # y depends on the top 18 bits m alone, and the exact value falls across the
    # bits that m drops, so the two ends of each m cover every input
    worst_low = (0.0, None)
    worst_high = (0.0, None)
    drop = n - 18
    for m in range(1 << 16, 1 << 18):
        for u in (m << drop, ((m + 1) << drop) - 1):
            y, h, m_out = model.rsqrt(u, n)
            assert h == 0 and m_out == m
            exact = 16384.0 * math.sqrt(float(1 << n) / u)
            error = y / exact - 1.0
            if error < worst_low[0]:
                worst_low = (error, u)
            if error > worst_high[0]:
                worst_high = (error, u)
    return worst_low, worst_high


def rotation_sweep(count, seed):
    # c and s in LSBs of Q2.12, new diagonal in LSBs of Q5.13, against exact values
    rng = random.Random(seed)
    worst = {"c": 0.0, "s": 0.0, "diagonal": 0.0, "diagonal_relative": 0.0}
    for index in range(count):
        scale = 1 << rng.randrange(1, 18)
        d = rng.randrange(0, min(scale, 1 << 17))
        x = (rng.randrange(-scale, scale), rng.randrange(-scale, scale))
        if x == (0, 0):
            continue
        if index % 4 == 0:
            d = (1 << 17) - 1 - rng.randrange(0, 64)
        c, s, d_new = model.boundary(d, x)
        r = math.sqrt(d * d + x[0] * x[0] + x[1] * x[1])
        worst["c"] = max(worst["c"], abs(c - 4096 * d / r))
        worst["s"] = max(worst["s"], abs(s[0] - 4096 * x[0] / r), abs(s[1] - 4096 * x[1] / r))
        if r < (1 << 17) - 1:
            worst["diagonal"] = max(worst["diagonal"], abs(d_new - r))
            if r >= 1 << 15:
                worst["diagonal_relative"] = max(worst["diagonal_relative"], abs(d_new / r - 1))
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--samples", type=int, default=200000)
    args = parser.parse_args()

    model.clear_saturations()
    overall = 0.0
    for n in (36, 38):
        (low, u_low), (high, u_high) = mantissa_sweep(n)
        overall = max(overall, -low, high)
        print(f"N={n} y relative error min {low:+.3e} (u=0x{u_low:x}, i={u_low >> (n - 7)}) "
              f"max {high:+.3e} (u=0x{u_high:x}, i={u_high >> (n - 7)})")
    print(f"worst |relative error| {overall:.3e} = 2^{math.log2(overall):.2f}")

    worst = rotation_sweep(args.samples, 20261222)
    print(f"rotation over {args.samples} random inputs: c within {worst['c']:.3f} LSB, "
          f"s within {worst['s']:.3f} LSB, new diagonal within {worst['diagonal']:.2f} LSB "
          f"(relative {worst['diagonal_relative']:.3e}, unsaturated diagonals of at least 2^15)")


if __name__ == "__main__":
    main()
