#!/usr/bin/env python3
"""Write the small-signal case under tests/cases (small) from the reference model.

The steering samples of port p are the array steering scaled by 2^-p, and REG_DIAG is
one LSB, so the boundary unit's exponent h takes every value from 2 to 17 in the rotations
of one run. The generator fails if one of them is missing.
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import make_cases
import pre_model as model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SEED = 20261224
NAME = "small"
REG_DIAG = 0x00001
EXPONENTS = range(2, 18)


def exponent(v):
    # h of rsqrt(v, 36); a zero sum gives 18
    return 18 if v == 0 else (36 - v.bit_length()) >> 1


def scaled_steering(steer):
    table = list(steer)
    for index, word in enumerate(steer):
        quarter = index % 4
        elements = model.unpack_word(word)
        table[index] = model.pack_word([(model.rne(re, 4 * quarter + i), model.rne(im, 4 * quarter + i))
                                        for i, (re, im) in enumerate(elements)])
    return table


def exponents_met(config, steer, weights):
    """Exponents of the rotations that are not the identity, and of the reciprocals."""
    rotations = set()
    reciprocals = set()
    boundary = model.boundary
    back_substitute = model.back_substitute

    def counted_boundary(d, x):
        if x != (0, 0):
            rotations.add(exponent(d * d + x[0] * x[0] + x[1] * x[1]))
        return boundary(d, x)

    def counted_back_substitute(factor):
        for k in range(model.PORTS):
            reciprocals.add(exponent(factor[k][k][0] ** 2))
        return back_substitute(factor)

    model.boundary = counted_boundary
    model.back_substitute = counted_back_substitute
    try:
        make_cases.run_model(config, steer, weights)
    finally:
        model.boundary = boundary
        model.back_substitute = back_substitute
    return rotations, reciprocals


def generate(out_root):
    rng = random.Random(SEED)
    steer = scaled_steering(make_cases.steering_table(rng))
    weights = make_cases.weight_table(rng)
    config = {"nsb": 1, "mute": 0, "reg_diag": REG_DIAG, "headroom": [make_cases.NO_LIMIT] * 32}
    rotations, reciprocals = exponents_met(config, steer, weights)
    missing = [h for h in EXPONENTS if h not in rotations]
    if missing:
        raise SystemExit(f"{NAME}: no rotation at exponents {missing}")
    run, saturations = make_cases.run_model(config, steer, weights)
    make_cases.write_case(os.path.join(out_root, NAME), config, steer, weights, run)
    make_cases.describe(NAME, config, run, saturations)
    print(f"{NAME}: rotations at exponents {sorted(rotations)}, reciprocals at {sorted(reciprocals)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--check", action="store_true",
                        help="regenerate under build/model/small_case and compare with tests/cases")
    args = parser.parse_args()
    if not args.check:
        generate(args.out)
        return
    scratch = os.path.join(ROOT, "build", "model", "small_case")
    generate(scratch)
    differences = make_cases.compare(args.out, scratch)
    for path in differences:
        print(f"differs: {path}")
    if differences:
        raise SystemExit(1)
    print("small case matches the generator")


if __name__ == "__main__":
    main()
