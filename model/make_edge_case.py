#!/usr/bin/env python3
"""Write the diagonal-edge case under tests/cases (edge) from the reference model.

Every sample is a full-scale corner (both components at 32767 in magnitude). Port 5 carries
the row's base sample, and a few earlier ports carry the same sample, or its negative in a
few late rows. REG_DIAG sits near 14, so the diagonal of column 5 climbs to just below the
Q5.13 limit and then meets an element of 1.7 or more, which only the negated rows can give.
The boundary unit then takes exponent 0 with an odd, unsaturated diagonal, where the
rounding of c depends on the diagonal's lowest bit. The generator searches REG_DIAG and the
rows until clearing that bit in tile 5 (steps 5 and 10) changes the output words.
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import make_cases
import pre_model as model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SEED = 20261225
NAME = "edge"
TARGET = 5
TILE_STEPS = (5, 10)
FULL = 32767
ATTEMPTS = 2000
SPAN = 200
LIMIT = (1 << 17) - 1
# the smallest element at which c can depend on the lowest bit of an odd diagonal, from a
# search over every odd diagonal and every normalized sum at exponent 0
LEAST_POWER = 13976 ** 2


def corner(rng):
    return (rng.choice((FULL, -FULL)), rng.choice((FULL, -FULL)))


def edge_steering(rng):
    steer = make_cases.steering_table(rng)
    helpers = rng.sample(range(TARGET), rng.randint(1, 3))
    negated = set(rng.sample(range(30, model.DIRECTIONS), rng.randint(1, 4)))
    for n in range(model.DIRECTIONS):
        base = corner(rng)
        samples = [(0, 0)] * model.PORTS
        samples[TARGET] = base
        for port in helpers:
            samples[port] = (-base[0], -base[1]) if n in negated else base
        for q in range(4):
            steer[model.steering_word_index(0, n, q)] = model.pack_word(samples[4 * q:4 * q + 4])
    return steer


class Watch:
    """Boundary operations at exponent 0 whose c rounds otherwise with the diagonal's lowest
    bit cleared; with clear set, the bit is cleared at the steps of tile 5."""

    def __init__(self, boundary, clear=False):
        self.original = boundary
        self.clear = clear
        self.calls = 0
        self.sensitive = []
        self.near = False

    def boundary(self, d, x):
        # every row calls the boundary once for each step, in order
        step = self.calls % model.PORTS
        self.calls += 1
        c, s, d_new = self.original(d, x)
        if x == (0, 0):
            return c, s, d_new
        power = x[0] * x[0] + x[1] * x[1]
        y, h, _ = model.rsqrt(d * d + power, 36)
        if step in TILE_STEPS and h == 0 and d < LIMIT and power >= LEAST_POWER:
            self.near = True
        if h == 0 and d & 1 and model.rs((d - 1) * y, 20, 14) != c:
            self.sensitive.append(step)
            if self.clear and step in TILE_STEPS:
                c = model.rs((d - 1) * y, 20, 14)
        return c, s, d_new


def watched_run(config, steer, weights, clear=False):
    watch = Watch(model.boundary, clear)
    model.boundary = watch.boundary
    try:
        run, _ = make_cases.run_model(config, steer, weights)
    finally:
        model.boundary = watch.original
    return run, watch


def search(rng, weights):
    for attempt in range(ATTEMPTS):
        steer = edge_steering(rng)
        first = rng.randrange(0x1B001, 0x1F000, 2)
        for reg_diag in range(first, first + 2 * SPAN, 2):
            config = {"nsb": 1, "mute": 0, "reg_diag": reg_diag, "headroom": [make_cases.NO_LIMIT] * 32}
            run, watch = watched_run(config, steer, weights)
            # a structure whose column never meets a large element at the edge is dropped
            if not watch.near:
                break
            if not any(step in TILE_STEPS for step in watch.sensitive):
                continue
            cleared, _ = watched_run(config, steer, weights, clear=True)
            if cleared.words != run.words:
                return attempt, config, steer, watch.sensitive
    raise SystemExit(f"{NAME}: no case in {ATTEMPTS} attempts")


def generate(out_root):
    rng = random.Random(SEED)
    weights = make_cases.weight_table(rng)
    attempt, config, steer, sensitive = search(rng, weights)
    run, saturations = make_cases.run_model(config, steer, weights)
    make_cases.write_case(os.path.join(out_root, NAME), config, steer, weights, run)
    make_cases.describe(NAME, config, run, saturations)
    print(f"{NAME}: attempt {attempt}, REG_DIAG {config['reg_diag']:#07x}, exponent-0 operations whose c "
          f"depends on the diagonal's lowest bit at steps {sensitive}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--check", action="store_true",
                        help="regenerate under build/model/edge_case and compare with tests/cases")
    args = parser.parse_args()
    if not args.check:
        generate(args.out)
        return
    scratch = os.path.join(ROOT, "build", "model", "edge_case")
    generate(scratch)
    differences = make_cases.compare(args.out, scratch)
    for path in differences:
        print(f"differs: {path}")
    if differences:
        raise SystemExit(1)
    print("edge case matches the generator")


if __name__ == "__main__":
    main()
