#!/usr/bin/env python3
"""Write the scale cases under tests/cases (scales_a, scales_b and scales_c) from the reference model.

Every port of both polarizations is scaled. The headrooms are chosen so that the
reciprocal square root of the headroom meets every seed table entry from 32 to 127
once over the first three cases, and so that a change of any one bit of that entry changes
the port's output words. In scales_d every headroom lies just below its total, and where
the scale before its limit rounds above 1.0 the headroom is taken there.
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import make_cases
import pre_model as model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SEED = 20261223
CASES = ("scales_a", "scales_b", "scales_c")
CLAMPED = "scales_d"
CLAMP_SPAN = 4000
SEED_BITS = 12
TOTAL_BITS = 38
ATTEMPTS = 3000


def seed_index(value):
    # index i and exponent h of rsqrt(value, 38)
    h = (TOTAL_BITS - value.bit_length()) >> 1
    return (value << 2 * h) >> (TOTAL_BITS - 7), h


def port_words(run, index, headroom, table):
    saved = model.SEED
    model.SEED = table
    try:
        g = model.port_scale(run.totals[index], headroom)
    finally:
        model.SEED = saved
    polarization, port = divmod(index, 16)
    words = [model.scale_weight(w, g) for w in run.solves[polarization].wn[port]]
    return g, words


def unseen_bits(run, index, headroom):
    entry, _ = seed_index(headroom * 64)
    _, reference = port_words(run, index, headroom, model.SEED)
    unseen = []
    for bit in range(SEED_BITS):
        table = list(model.SEED)
        table[entry] ^= 1 << bit
        if port_words(run, index, headroom, table)[1] == reference:
            unseen.append(bit)
    return unseen


def pick_headroom(rng, run, index, entry):
    """The headroom, among random ones whose scaled value has seed index entry and whose scale
    is below 1.0, at which the fewest bits of the entry leave the port's words unchanged."""
    total = run.totals[index]
    low = entry << (TOTAL_BITS - 7)
    high = (entry + 1) << (TOTAL_BITS - 7)
    exponents = [h for h in range(19) if (low >> 2 * h) < 0.9 * total and (high >> 2 * h) > 0.02 * total]
    best = None
    for _ in range(ATTEMPTS if exponents else 0):
        h = rng.choice(exponents)
        value = ((entry << (TOTAL_BITS - 7)) + rng.getrandbits(TOTAL_BITS - 7)) >> (2 * h)
        headroom = value // 64
        if headroom == 0 or headroom > 0xFFFFFFFF or seed_index(headroom * 64)[0] != entry:
            continue
        if not 0.02 * total < headroom * 64 < 0.9 * total:
            continue
        unseen = unseen_bits(run, index, headroom)
        if best is None or len(unseen) < len(best[1]):
            best = (headroom, unseen)
        if not unseen:
            break
    return best


def unlimited_scale(total, headroom):
    y_p, h_p, _ = model.rsqrt(total, TOTAL_BITS)
    y_h, h_h, m_h = model.rsqrt(headroom * 64, TOTAL_BITS)
    return model.rne(model.rne(m_h * y_h, 16) * y_p, 15 + h_h - h_p)


def clamped_headroom(total):
    below = (total - 1) // 64
    for headroom in range(below, below - CLAMP_SPAN, -1):
        if unlimited_scale(total, headroom) > model.ONE_G:
            return headroom, True
    return below, False


def generate(out_root):
    rng = random.Random(SEED)
    steer = make_cases.steering_table(rng)
    weights = make_cases.weight_table(rng)
    config = {"nsb": 1, "mute": 0, "reg_diag": make_cases.REG_DIAG_RESET,
              "headroom": [make_cases.NO_LIMIT] * 32}
    reference, _ = make_cases.run_model(config, steer, weights)
    entries = list(range(32, 128))
    rng.shuffle(entries)
    for name in CASES:
        headroom = []
        for index in range(32):
            # an entry that this port cannot show in full goes back to the pool for another port
            choice = None
            for entry in entries:
                found = pick_headroom(rng, reference, index, entry)
                if found and (choice is None or len(found[1]) < len(choice[2])):
                    choice = (entry, *found)
                if choice and not choice[2]:
                    break
            if choice is None:
                raise SystemExit(f"{name}: no seed entry for port {index}")
            entry, value, unseen = choice
            entries.remove(entry)
            headroom.append(value)
            if unseen:
                print(f"{name}: port {index}, seed entry {entry}, bits {unseen} do not change its words")
        config = dict(config, headroom=headroom)
        run, saturations = make_cases.run_model(config, steer, weights)
        if any(g >= model.ONE_G for g in run.scales):
            raise SystemExit(f"{name}: a port is not scaled")
        make_cases.write_case(os.path.join(out_root, name), config, steer, weights, run)
        make_cases.describe(name, config, run, saturations)

    picks = [clamped_headroom(total) for total in reference.totals]
    config = dict(config, headroom=[headroom for headroom, _ in picks])
    run, saturations = make_cases.run_model(config, steer, weights)
    clamped = [index for index, (_, over) in enumerate(picks) if over]
    if len(clamped) < 4:
        raise SystemExit(f"{CLAMPED}: only ports {clamped} reach the limit of the scale")
    make_cases.write_case(os.path.join(out_root, CLAMPED), config, steer, weights, run)
    make_cases.describe(CLAMPED, config, run, saturations)
    print(f"{CLAMPED}: ports {clamped} round above 1.0 before the limit")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--check", action="store_true",
                        help="regenerate under build/model/scale_cases and compare with tests/cases")
    args = parser.parse_args()
    if not args.check:
        generate(args.out)
        return
    scratch = os.path.join(ROOT, "build", "model", "scale_cases")
    generate(scratch)
    differences = make_cases.compare(args.out, scratch)
    for path in differences:
        print(f"differs: {path}")
    if differences:
        raise SystemExit(1)
    print("scale cases match the generator")


if __name__ == "__main__":
    main()
