#!/usr/bin/env python3
"""Check the reference model against floating point."""

import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import make_cases
import pre_model as model

RSQRT_BOUND = 1.0e-4
SCALE_BOUND_LSB = 8.0
SOLVE_BOUND_LSB = 16.0
FIT_COST_BOUND = 1.0e-4
FIT_PATTERN_BOUND = 1.0e-3

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
        print(f"FAIL {message}")


# floating point least squares

def solve_linear(matrix, rhs):
    size = len(matrix)
    a = [row[:] + rhs_row[:] for row, rhs_row in zip(matrix, rhs)]
    for col in range(size):
        pivot = max(range(col, size), key=lambda r: abs(a[r][col]))
        a[col], a[pivot] = a[pivot], a[col]
        inverse = 1 / a[col][col]
        a[col] = [value * inverse for value in a[col]]
        for r in range(size):
            if r != col and a[r][col] != 0:
                factor = a[r][col]
                a[r] = [value - factor * pivot_value for value, pivot_value in zip(a[r], a[col])]
    return [row[size:] for row in a]


def least_squares(rows, targets, lam):
    """Regularized least squares over the columns that carry signal."""
    ports = model.PORTS
    active = [p for p in range(ports) if lam > 0 or any(row[p] != 0 for row in rows)]
    normal = [[sum(row[i].conjugate() * row[j] for row in rows) + (lam * lam if i == j else 0)
               for j in active] for i in active]
    rhs = [[sum(row[i].conjugate() * t[layer] for row, t in zip(rows, targets))
            for layer in range(model.LAYERS)] for i in active]
    solution = solve_linear(normal, rhs)
    weights = [[0j] * model.LAYERS for _ in range(ports)]
    for index, port in enumerate(active):
        weights[port] = solution[index]
    return weights


def to_complex(c, fraction_bits):
    return complex(c[0], c[1]) / (1 << fraction_bits)


# single operations

def test_rounding():
    cases = [((5, 1), 2), ((7, 1), 4), ((-5, 1), -2), ((-7, 1), -4), ((6, 2), 2), ((10, 2), 2),
             ((-6, 2), -2), ((-10, 2), -2), ((9, 2), 2), ((-9, 2), -2), ((11, 2), 3), ((-11, 2), -3),
             ((-3, 0), -3), ((3, 1), 2), ((1, 1), 0), ((-1, 1), 0)]
    for (v, k), expected in cases:
        check(model.rne(v, k) == expected, f"rne({v}, {k}) = {model.rne(v, k)}, expected {expected}")
    check(model.sat(1 << 17, 18) == (1 << 17) - 1, "sat high")
    check(model.sat(-(1 << 17) - 1, 18) == -(1 << 17), "sat low")
    check(model.rs(-(1 << 20) - 1, 2, 18) == -(1 << 17), "rs low")


def test_seed_and_rsqrt(rng):
    for i in range(32, 128):
        check(model.SEED[i] == math.floor(1024 * math.sqrt(128 / (i + 0.5)) + 0.5), f"seed {i}")
    worst = 0.0
    for n in (36, 38):
        for _ in range(20000):
            v = rng.randrange(1, 1 << rng.randrange(1, n + 1))
            y, h, m = model.rsqrt(v, n)
            error = y * 2.0 ** (h - 14 - n // 2) * math.sqrt(v) - 1
            worst = max(worst, abs(error))
            root = m * y * 2.0 ** (n // 2 - 32 - h)
            check(abs(root / math.sqrt(v) - 1) < 2 * RSQRT_BOUND, f"sqrt of {v}")
    check(worst < RSQRT_BOUND, f"rsqrt error {worst:.3e}")
    print(f"rsqrt: worst relative error {worst:.3e} over 40,000 random values")


def test_rotation(rng):
    worst_cs = 0.0
    worst_element = 0.0
    for _ in range(20000):
        d = rng.randrange(0, 1 << 17)
        x = (rng.randrange(-(1 << 16), 1 << 16), rng.randrange(-(1 << 16), 1 << 16))
        if x == (0, 0):
            continue
        c, s, d_new = model.boundary(d, x)
        r = math.sqrt(d * d + x[0] ** 2 + x[1] ** 2)
        worst_cs = max(worst_cs, abs(c - 4096 * d / r), abs(s[0] - 4096 * x[0] / r),
                       abs(s[1] - 4096 * x[1] / r))
        if r < (1 << 17) - 1:
            check(abs(d_new - r) <= 0.5 + 1.2e-4 * r, f"diagonal of {d}, {x}")
        f = (rng.randrange(-(1 << 17), 1 << 17), rng.randrange(-(1 << 17), 1 << 17))
        e = (rng.randrange(-(1 << 16), 1 << 16), rng.randrange(-(1 << 16), 1 << 16))
        f_new, e_new = model.rotate(c, s, f, e)
        fz = complex(*f)
        ez = complex(*e)
        sz = complex(*s)
        f_ref = (c * fz + sz.conjugate() * ez) / 4096
        e_ref = (c * ez - sz * fz) / 4096
        for got, ref in ((f_new, f_ref), (e_new, e_ref)):
            if abs(ref.real) < (1 << 17) - 1 and abs(ref.imag) < (1 << 17) - 1:
                worst_element = max(worst_element, abs(got[0] - ref.real), abs(got[1] - ref.imag))
    check(worst_cs < 1.0, f"c and s within {worst_cs:.3f} LSB")
    check(worst_element <= 0.5, f"element rotation within {worst_element:.3f} LSB")
    check(model.boundary(1000, (0, 0)) == (4096, (0, 0), 1000), "identity rotation")
    print(f"rotation: c and s within {worst_cs:.3f} LSB, element rotation within {worst_element:.3f} LSB")


def test_scale(rng):
    check(model.port_scale(0, 0) == 32768, "zero total")
    check(model.port_scale(64, 1) == 32768, "total at headroom")
    check(abs(model.port_scale(4 * 64 * 1000, 1000) - 16384) <= 4, "quarter power, half amplitude")
    check(model.port_scale(1, 0) == 0, "zero headroom")
    worst = 0.0
    for _ in range(20000):
        total = rng.randrange(1, 1 << 38)
        headroom = rng.randrange(1, 1 + min(0xFFFFFFFF, total // 64))
        g = model.port_scale(total, headroom)
        if total > headroom * 64:
            worst = max(worst, abs(g - 32768 * math.sqrt(headroom * 64 / total)))
    check(worst < SCALE_BOUND_LSB, f"scale within {worst:.3f} LSB")
    print(f"scale: within {worst:.3f} LSB of 32768 sqrt(Hs / P)")


# whole solves

def solve_error(solve, reg_diag):
    rows = [[to_complex(x, 13) for x in row] for row in solve.rows]
    targets = [[to_complex(t, 13) for t in row] for row in solve.targets]
    reference = least_squares(rows, targets, reg_diag / 8192)
    worst = 0.0
    for port in range(model.PORTS):
        for layer in range(model.LAYERS):
            got = solve.wn[port][layer]
            ref = reference[port][layer] * 32768
            worst = max(worst, abs(got[0] - ref.real), abs(got[1] - ref.imag))
    return worst


def input_error(solve, steer, weights, mute, reg_diag):
    # against the problem as loaded: unrounded samples and exact targets
    p = solve.polarization
    samples = model.steering_rows(steer, solve.subband, p)
    old = model.old_weights(weights, p, solve.subband)
    mute16 = mute >> (16 * p) & 0xFFFF
    rows = []
    targets = []
    for row in samples:
        a = [to_complex(c, 15) for c in row]
        targets.append([sum(a[q] * to_complex(old[q][layer], 15) for q in range(model.PORTS))
                        for layer in range(model.LAYERS)])
        rows.append([0j if mute16 >> q & 1 else a[q] for q in range(model.PORTS)])
    reference = least_squares(rows, targets, reg_diag / 8192)
    return max(max(abs(solve.wn[q][layer][0] - reference[q][layer].real * 32768),
                   abs(solve.wn[q][layer][1] - reference[q][layer].imag * 32768))
               for q in range(model.PORTS) for layer in range(model.LAYERS))


def random_phase_tables(seed):
    # unit-modulus samples of random phase give a well-conditioned steering matrix
    rng = random.Random(seed)
    steer = [model.pack_word([make_cases.complex_q15(cmath.exp(2j * math.pi * rng.random()))
                              for i in range(4)]) for f in range(model.STEER_WORDS)]
    return steer, make_cases.weight_table(rng), make_cases.mute_mask(rng, 5)


def array_tables(seed, mute_count):
    rng = random.Random(seed)
    return make_cases.steering_table(rng), make_cases.weight_table(rng), make_cases.mute_mask(rng, mute_count)


def fit(solve, reg_diag):
    # excess regularized cost and pattern change of Wn against the float optimum,
    # both relative to the energy of the targets
    rows = [[to_complex(x, 13) for x in row] for row in solve.rows]
    targets = [[to_complex(t, 13) for t in row] for row in solve.targets]
    lam = reg_diag / 8192
    reference = least_squares(rows, targets, lam)
    fixed = [[to_complex(w, 15) for w in solve.wn[port]] for port in range(model.PORTS)]

    def pattern(weights):
        return [[sum(row[p] * weights[p][layer] for p in range(model.PORTS)) for layer in range(model.LAYERS)]
                for row in rows]

    def cost(weights):
        residual = sum(abs(y - t) ** 2 for row_y, row_t in zip(pattern(weights), targets)
                       for y, t in zip(row_y, row_t))
        return residual + lam * lam * sum(abs(w) ** 2 for row in weights for w in row)

    change = sum(abs(a - b) ** 2 for row_a, row_b in zip(pattern(fixed), pattern(reference))
                 for a, b in zip(row_a, row_b))
    size = sum(abs(t) ** 2 for row in targets for t in row)
    return (cost(fixed) - cost(reference)) / size, math.sqrt(change / size)


def test_solves():
    steer, weights, mute = random_phase_tables(7)
    headroom = [0xFFFFFFFF] * 32
    run = model.reproject(steer, weights, mute, 0x800, 2, headroom)
    worst = max(solve_error(solve, 0x800) for solve in run.solves)
    worst_input = max(input_error(solve, steer, weights, mute, 0x800) for solve in run.solves)
    check(worst < SOLVE_BOUND_LSB, f"Wn within {worst:.2f} LSB of the float solution")
    print(f"solves, random phases: Wn within {worst:.2f} LSB of float least squares on the rounded rows, "
          f"{worst_input:.2f} LSB on the loaded samples and weights (4 solves, REG_DIAG 0.25)")

    # muted ports
    for solve in run.solves:
        mute16 = mute >> (16 * solve.polarization) & 0xFFFF
        for port in range(model.PORTS):
            if mute16 >> port & 1:
                check(all(w == (0, 0) for w in solve.wn[port]), f"muted port {port} weights")
                check(solve.r[port][port] == (0x800, 0), f"muted port {port} diagonal")
                check(all(solve.r[k][port] == (0, 0) for k in range(port)), f"muted column {port}")
                check(all(solve.r[port][j] == (0, 0) for j in range(port + 1, model.PORTS)), f"muted row {port}")
                check(all(z == (0, 0) for z in solve.z[port]), f"muted target row {port}")
    for index in range(32):
        if mute >> index & 1:
            check(run.totals[index] == 0, f"muted port {index} total")

    # totals and output words
    for index in range(32):
        p, port = divmod(index, 16)
        total = sum(w[0] ** 2 + w[1] ** 2 for solve in run.solves if solve.polarization == p
                    for w in solve.wn[port])
        check(run.totals[index] == min(total, (1 << 38) - 1), f"total {index}")
    position = 0
    for p in range(2):
        for solve in [s for s in run.solves if s.polarization == p]:
            for port in range(model.PORTS):
                g = run.scales[16 * p + port]
                for layer in range(model.LAYERS):
                    word = run.words[position]
                    position += 1
                    got = (model.signed16(word), model.signed16(word >> 16))
                    w = solve.wn[port][layer]
                    check(abs(got[0] - w[0] * g / 32768) <= 0.5 and abs(got[1] - w[1] * g / 32768) <= 0.5,
                          f"output word {position - 1}")
    check(position == len(run.words) == 256, "output word count")
    return steer, weights, mute, run


def test_array_solves():
    # the array's steering spans few elevations, so its matrix is close to singular
    steer, weights, mute = array_tables(7, 5)
    for reg_diag in (0x800, 0x2000, 0, 0x1FFFF):
        run = model.reproject(steer, weights, mute if reg_diag else 0, reg_diag, 2, [0xFFFFFFFF] * 32)
        worst = max(solve_error(solve, reg_diag) for solve in run.solves)
        cost = max(fit(solve, reg_diag)[0] for solve in run.solves)
        change = max(fit(solve, reg_diag)[1] for solve in run.solves)
        if reg_diag != 0x1FFFF:
            check(cost < FIT_COST_BOUND and change < FIT_PATTERN_BOUND,
                  f"REG_DIAG 0x{reg_diag:05x}: fit cost {cost:.2e}, pattern {change:.2e}")
        print(f"solves, array steering, REG_DIAG 0x{reg_diag:05x}: Wn within {worst:.1f} LSB of float least "
              f"squares, excess cost {cost:.2e}, pattern change {change:.2e}"
              + (" (diagonal saturates, not checked)" if reg_diag == 0x1FFFF else ""))


def test_nsb_one(steer, weights, mute, run_two):
    headroom = [0xFFFFFFFF] * 32
    run = model.reproject(steer, weights, mute, 0x800, 1, headroom)
    check(len(run.words) == 128 and len(run.solves) == 2, "NSB 1 sizes")
    check(run.solves[0].wn == run_two.solves[0].wn and run.solves[1].wn == run_two.solves[2].wn,
          "NSB 1 solves equal the first solve of each polarization at NSB 2")
    changed = [f for f in range(model.WEIGHT_WORDS) if run.weights_after[f] != weights[f]]
    allowed = {model.weight_word_index(p, 0, port) for p in range(2) for port in range(16)}
    check(set(changed) <= allowed, "NSB 1 writes only subband 0")
    check(len(changed) >= 16, "NSB 1 writes back new weights")
    print(f"NSB 1: {len(run.words)} words, {len(changed)} weight words rewritten")


def main():
    rng = random.Random(5)
    test_rounding()
    test_seed_and_rsqrt(rng)
    test_rotation(rng)
    test_scale(rng)
    steer, weights, mute, run = test_solves()
    test_nsb_one(steer, weights, mute, run)
    test_array_solves()
    if failures:
        print(f"{len(failures)} checks failed")
        sys.exit(1)
    print("all checks passed")


if __name__ == "__main__":
    main()
