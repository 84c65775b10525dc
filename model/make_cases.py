#!/usr/bin/env python3
"""Write the testbench cases under tests/cases from the reference model."""

import argparse
import cmath
import filecmp
import math
import os
import random
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pre_model as model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SEED = 20261222
NO_LIMIT = 0xFFFFFFFF
REG_DIAG_QUARTER = 0x00800
REG_DIAG_RESET = 0x02000


def q15(x):
    return model.sat(round(x * 32768), 16)


def complex_q15(z):
    return (q15(z.real), q15(z.imag))


# array and directions

def port_phase(port, azimuth, elevation, spacing):
    column = port % 4
    row = port // 4
    return 2 * math.pi * spacing * (column * math.sin(azimuth) * math.cos(elevation)
                                    + row * math.sin(elevation))


def group_spacing(group):
    # element spacing in wavelengths across the band
    return 0.5 * (1 + 0.02 * (group - 3.5))


def steering_table(rng):
    table = [0] * model.STEER_WORDS
    for group in range(8):
        offset = rng.uniform(-2.0, 2.0)
        for n in range(model.DIRECTIONS):
            azimuth = math.radians(-60 + 120 * (n % 12) / 11 + offset)
            elevation = math.radians(-15 + 10 * (n // 12) + offset / 2)
            samples = [complex_q15(cmath.exp(1j * port_phase(port, azimuth, elevation,
                                                            group_spacing(group))))
                       for port in range(model.PORTS)]
            for q in range(4):
                table[model.steering_word_index(group, n, q)] = model.pack_word(samples[4 * q:4 * q + 4])
    return table


def weight_table(rng):
    table = [0] * model.WEIGHT_WORDS
    for p in range(2):
        for s in range(32):
            spacing = group_spacing(s // 4)
            beams = [(math.radians(rng.uniform(-50, 50)), math.radians(rng.uniform(-10, 10)))
                     for layer in range(model.LAYERS)]
            for port in range(model.PORTS):
                elements = []
                for azimuth, elevation in beams:
                    amplitude = rng.uniform(0.1, 0.3)
                    phase = -port_phase(port, azimuth, elevation, spacing) + rng.gauss(0, 0.2)
                    elements.append(complex_q15(amplitude * cmath.exp(1j * phase)))
                table[model.weight_word_index(p, s, port)] = model.pack_word(elements)
    return table


def mute_mask(rng, per_polarization):
    mask = 0
    for p in range(2):
        for port in rng.sample(range(model.PORTS), per_polarization):
            mask |= 1 << (16 * p + port)
    return mask


def unmuted_ports(mute, polarization):
    return [port for port in range(model.PORTS) if not mute >> (16 * polarization + port) & 1]


# output files

def write_lines(path, lines):
    with open(path, "w") as out:
        out.write("".join(line + "\n" for line in lines))


def write_case(directory, config, steer, weights, run, suffix=""):
    os.makedirs(directory, exist_ok=True)
    if not suffix:
        write_lines(os.path.join(directory, "steer.hex"), [f"{w:032x}" for w in steer])
        write_lines(os.path.join(directory, "weights.hex"), [f"{w:032x}" for w in weights])
        registers = [config["nsb"], config["mute"], config["reg_diag"]] + config["headroom"]
        write_lines(os.path.join(directory, "config.hex"), [f"{v:08x}" for v in registers])
    else:
        write_lines(os.path.join(directory, f"steer{suffix}.hex"), [f"{w:032x}" for w in steer])
    write_lines(os.path.join(directory, f"expect{suffix}.hex"), [f"{w:08x}" for w in run.words])
    write_lines(os.path.join(directory, f"weights_after{suffix}.hex"),
                [f"{w:032x}" for w in run.weights_after])
    solve_lines = []
    for solve in run.solves:
        values = [f"{w[0]},{w[1]}" for port in range(model.PORTS) for w in solve.wn[port]]
        solve_lines.append(f"{solve.polarization} {solve.subband} " + " ".join(values))
    write_lines(os.path.join(directory, f"solves{suffix}.txt"), solve_lines)
    write_lines(os.path.join(directory, f"power{suffix}.txt"),
                [f"{index} {run.totals[index]} {run.scales[index]}" for index in range(32)])


def run_model(config, steer, weights):
    model.clear_saturations()
    run = model.reproject(steer, weights, config["mute"], config["reg_diag"],
                          config["nsb"], config["headroom"])
    return run, dict(model.saturations)


def describe(name, config, run, saturations):
    scaled = [index for index in range(32) if run.scales[index] < model.ONE_G]
    sites = ", ".join(f"{site} {count}" for site, count in sorted(saturations.items())) or "none"
    print(f"{name}: NSB {config['nsb']}, {len(run.words)} words, "
          f"scaled ports {scaled}, saturations: {sites}")


# cases

def case_workload(rng):
    steer = steering_table(rng)
    weights = weight_table(rng)
    mute = mute_mask(rng, 5)
    config = {"nsb": 4, "mute": mute, "reg_diag": REG_DIAG_QUARTER, "headroom": [NO_LIMIT] * 32}
    run, _ = run_model(config, steer, weights)
    ports = [unmuted_ports(mute, 0)[2], unmuted_ports(mute, 0)[7], 16 + unmuted_ports(mute, 1)[4]]
    for index, fraction in zip(ports, (0.5, 0.8, 0.65)):
        config["headroom"][index] = int(run.totals[index] * fraction) // 64
    return config, steer, weights


def case_reproj(rng):
    steer = steering_table(rng)
    weights = weight_table(rng)
    mute = mute_mask(rng, 5)
    config = {"nsb": 32, "mute": mute, "reg_diag": REG_DIAG_QUARTER, "headroom": [NO_LIMIT] * 32}
    run, _ = run_model(config, steer, weights)
    ports = [unmuted_ports(mute, 0)[0], 16 + unmuted_ports(mute, 1)[3], 16 + unmuted_ports(mute, 1)[9]]
    for index, fraction in zip(ports, (0.3, 0.9, 0.7)):
        config["headroom"][index] = int(run.totals[index] * fraction) // 64
    # a muted port with a zero headroom keeps its zero weights at scale 1.0
    config["headroom"][[i for i in range(32) if mute >> i & 1][0]] = 0
    return config, steer, weights


def case_extremes_a(rng):
    steer = steering_table(rng)
    weights = weight_table(rng)
    survivor = 11
    mute = 0xFFFF | (0xFFFF & ~(1 << survivor)) << 16
    config = {"nsb": 2, "mute": mute, "reg_diag": REG_DIAG_RESET, "headroom": [NO_LIMIT] * 32}
    return config, steer, weights


def case_extremes_b(rng, reg_diag):
    steer = steering_table(rng)
    weights = weight_table(rng)
    if reg_diag == 0:
        # port 9 sees no signal in group 0, so its diagonal stays zero and its weights are zero
        for n in range(model.DIRECTIONS):
            index = model.steering_word_index(0, n, 2)
            elements = model.unpack_word(steer[index])
            elements[1] = (0, 0)
            steer[index] = model.pack_word(elements)
    config = {"nsb": 1, "mute": 0, "reg_diag": reg_diag, "headroom": [NO_LIMIT] * 32}
    return config, steer, weights


def full_scale(sign):
    return 32767 if sign > 0 else -32768


def case_extremes_sat(rng):
    steer = steering_table(rng)
    weights = weight_table(rng)

    # full-scale samples, a quarter of the rows repeat row 0 up to a factor of +-1 or +-j
    pattern = [(rng.choice((1, -1)), rng.choice((1, -1))) for port in range(model.PORTS)]
    for n in range(model.DIRECTIONS):
        if n % 4 == 0:
            turn = rng.randrange(4)
            samples = []
            for sign_re, sign_im in pattern:
                value = [(sign_re, sign_im), (-sign_im, sign_re), (-sign_re, -sign_im), (sign_im, -sign_re)][turn]
                samples.append((full_scale(value[0]), full_scale(value[1])))
        else:
            samples = [(full_scale(rng.choice((1, -1))), full_scale(rng.choice((1, -1))))
                       for port in range(model.PORTS)]
        for q in range(4):
            steer[model.steering_word_index(0, n, q)] = model.pack_word(samples[4 * q:4 * q + 4])

    # layer 0 matches the conjugate of row 0, the other layers are random full-scale values
    for p in range(2):
        for port in range(model.PORTS):
            sign_re, sign_im = pattern[port]
            elements = [(full_scale(sign_re), full_scale(-sign_im))]
            for layer in range(1, model.LAYERS):
                elements.append((full_scale(rng.choice((1, -1))), full_scale(rng.choice((1, -1)))))
            weights[model.weight_word_index(p, 0, port)] = model.pack_word(elements)

    mute = 0x0F0F << 16
    config = {"nsb": 1, "mute": mute, "reg_diag": REG_DIAG_RESET, "headroom": [NO_LIMIT] * 32}
    run, _ = run_model(config, steer, weights)
    for index in (3, 20):
        config["headroom"][index] = int(run.totals[index] * 0.25) // 64
    return config, steer, weights


def case_headroom(rng):
    mute_count = 3
    for attempt in range(1000):
        steer = steering_table(rng)
        weights = weight_table(rng)
        mute = mute_mask(rng, mute_count)
        config = {"nsb": 2, "mute": mute, "reg_diag": REG_DIAG_QUARTER, "headroom": [NO_LIMIT] * 32}
        run, _ = run_model(config, steer, weights)
        # a total that is a whole number of headroom LSBs can be met exactly
        exact = [index for index in range(32)
                 if not mute >> index & 1 and run.totals[index] % 64 == 0]
        if len(exact) >= 2:
            break
    else:
        raise SystemExit("headroom: no seed gave two totals on the headroom grid")
    equal, below = exact[0], exact[1]
    zero = [index for index in range(32) if not mute >> index & 1 and index not in exact][0]
    config["headroom"][equal] = run.totals[equal] // 64
    config["headroom"][below] = run.totals[below] // 64 - 1
    config["headroom"][zero] = 0
    print(f"headroom: attempt {attempt}, port {equal} at its total, port {below} one LSB below, "
          f"port {zero} at zero")
    return config, steer, weights


def case_reload(rng):
    steer = steering_table(rng)
    steer2 = steering_table(rng)
    weights = weight_table(rng)
    mute = mute_mask(rng, 4)
    config = {"nsb": 1, "mute": mute, "reg_diag": REG_DIAG_RESET, "headroom": [NO_LIMIT] * 32}
    return config, steer, weights, steer2


def check_extremes_sat(saturations):
    for site in ("target", "factor", "weight"):
        if not saturations.get(site):
            raise SystemExit(f"extremes_sat: no saturation at {site}")
    # |Wn * g| / 2^15 never exceeds |Wn|, since g is at most 32768
    if saturations.get("output"):
        raise SystemExit("extremes_sat: output saturation, which the formula cannot reach")
    print("extremes_sat: saturates at target, factor and weight; output cannot saturate")


def generate(out_root):
    start = time.time()
    cases = [
        ("workload", case_workload),
        ("reproj", case_reproj),
        ("extremes_a", case_extremes_a),
        ("extremes_b0", lambda rng: case_extremes_b(rng, 0)),
        ("extremes_b1", lambda rng: case_extremes_b(rng, 0x1FFFF)),
        ("extremes_sat", case_extremes_sat),
        ("headroom", case_headroom),
    ]
    for number, (name, builder) in enumerate(cases):
        rng = random.Random(SEED + number)
        config, steer, weights = builder(rng)
        run, saturations = run_model(config, steer, weights)
        write_case(os.path.join(out_root, name), config, steer, weights, run)
        describe(name, config, run, saturations)
        if name == "extremes_sat":
            check_extremes_sat(saturations)
        if name == "workload":
            # a second run on the written-back weights shows that write-back replaces words
            run2, saturations = run_model(config, steer, run.weights_after)
            write_case(os.path.join(out_root, name), config, steer, run.weights_after, run2, suffix="2")
            describe("workload second run", config, run2, saturations)

    # reload runs twice with the same configuration, the second time on the second table
    rng = random.Random(SEED + len(cases))
    config, steer, weights, steer2 = case_reload(rng)
    run, saturations = run_model(config, steer, weights)
    write_case(os.path.join(out_root, "reload"), config, steer, weights, run)
    describe("reload", config, run, saturations)
    run2, saturations = run_model(config, steer2, run.weights_after)
    write_case(os.path.join(out_root, "reload"), config, steer2, run.weights_after, run2, suffix="2")
    describe("reload second run", config, run2, saturations)
    print(f"{time.time() - start:.1f} s")


def compare(reference, candidate):
    differences = []
    for directory, _, files in os.walk(candidate):
        for name in files:
            other = os.path.join(reference, os.path.relpath(os.path.join(directory, name), candidate))
            if not os.path.exists(other) or not filecmp.cmp(os.path.join(directory, name), other, shallow=False):
                differences.append(other)
    # other generators' folders sit beside these cases and are not compared
    for case in sorted(os.listdir(candidate)):
        for directory, _, files in os.walk(os.path.join(reference, case)):
            for name in files:
                path = os.path.join(directory, name)
                if not os.path.exists(os.path.join(candidate, os.path.relpath(path, reference))):
                    differences.append(path)
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--check", action="store_true",
                        help="regenerate under build/model/cases and compare with tests/cases")
    args = parser.parse_args()

    if not args.check:
        generate(args.out)
        return
    scratch = os.path.join(ROOT, "build", "model", "cases")
    generate(scratch)
    differences = compare(args.out, scratch)
    for path in differences:
        print(f"differs: {path}")
    if differences:
        raise SystemExit(1)
    print("cases match the generator")


if __name__ == "__main__":
    main()
