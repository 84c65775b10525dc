#!/usr/bin/env python3
"""Power of a signed-off level by unit and by kind of cell, from sign-off's instance report and activity.

Registers are split by how often their clock pin sees an edge, relative to the level's clock, and by
how often their output changes when it does. Buffers are split by what put them there: the clock tree,
hold repair, other repair and the port buffers.
"""
import argparse
import collections
import re
import sys

RATE_BINS = ((0.95, "every cycle"), (0.20, "20 to 95%"), (0.02, "2 to 20%"), (0.0, "under 2%"))


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        # the file ends with the loop that applies the values, which is not data
        for line in handle:
            if not line.startswith('set "::so::activity('):
                break
            match = pattern.match(line.strip())
            if not match:
                sys.exit(f"unparsed activity line: {line.strip()[:80]}")
            name = match.group(1).replace("\\", "")
            activity[name] = (float(match.group(2)), float(match.group(3)))
    return activity


def kind_of(name, cell):
    if re.match(r"(FILLER|DECAP|TAPCELL)", cell):
        return None
    if re.match(r"(DFF|SDF)", cell):
        return "register"
    if cell.startswith("ICG"):
        return "clock gate"
    if cell.startswith("fakeram"):
        return "SRAM"
    if cell.startswith("qr_tile"):
        return "tile"
    if name.startswith(("clkbuf", "clkload", "clk_root")):
        return "clock tree"
    if name.startswith("hold"):
        return "hold buffer"
    if name.startswith(("input", "output")):
        return "port buffer"
    if name.startswith(("rebuffer", "split", "wire", "max_", "buffer", "load_slew", "repair")):
        return "repair buffer"
    return "logic"


def unit_of(name):
    unit = name.replace("\\", "").split(".")[0]
    return re.sub(r"\[\d+\]$", "", unit) if "." in name else "(level)"


def table(rows, header):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(header[i]).ljust(widths[i]) for i in range(len(header))), rule]
    lines += ["  ".join(str(row[i]).ljust(widths[i]) for i in range(len(header))) for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("activity", help="activity/activity.tcl of the same run")
    parser.add_argument("--clock", default="clk", help="the port whose edge rate counts as every cycle")
    parser.add_argument("--hold-below", type=float, default=0.05,
                        help="output changes per clock edge under which a clocked register only holds")
    arguments = parser.parse_args()

    activity = read_activity(arguments.activity)
    if arguments.clock not in activity:
        sys.exit(f"no activity on the clock port {arguments.clock}")
    clock_rate = activity[arguments.clock][0]

    by_unit = collections.defaultdict(lambda: collections.defaultdict(lambda: [0, 0.0]))
    by_kind = collections.defaultdict(lambda: [0, 0.0])
    registers = collections.defaultdict(lambda: collections.defaultdict(lambda: [0, 0.0]))
    holding = collections.defaultdict(lambda: [0, 0.0])
    total = 0.0
    missing = 0
    with open(arguments.instances) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            sys.exit(f"unexpected columns in {arguments.instances}: {header}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"unparsed instance line: {line.strip()[:80]}")
            name, cell, power = fields[0], fields[1], float(fields[-1]) * 1e3
            total += power
            kind = kind_of(name, cell)
            if kind is None:
                continue
            by_kind[kind][0] += 1
            by_kind[kind][1] += power
            unit = unit_of(name)
            if kind in ("register", "clock gate", "logic"):
                by_unit[unit][kind][0] += 1
                by_unit[unit][kind][1] += power
            if kind == "register":
                plain = name.replace("\\", "")
                clock = activity.get(plain + ".CLK")
                output = activity.get(plain + ".QN", activity.get(plain + ".Q"))
                if clock is None or output is None:
                    missing += 1
                    continue
                rate = clock[0] / clock_rate
                label = next(text for bound, text in RATE_BINS if rate >= bound)
                registers[unit][label][0] += 1
                registers[unit][label][1] += power
                if rate >= 0.95 and output[0] < arguments.hold_below * clock[0] / 2:
                    holding[unit][0] += 1
                    holding[unit][1] += power
    if missing:
        sys.exit(f"{missing} registers have no clock or output activity")

    print(f"Total {total:.3f} mW\n")
    rows = [(kind, count, f"{power:.3f}") for kind, (count, power) in
            sorted(by_kind.items(), key=lambda item: -item[1][1])]
    print(table(rows, ("Kind", "Cells", "mW")) + "\n")

    rows = []
    for unit, kinds in sorted(by_unit.items(), key=lambda item: -sum(v[1] for v in item[1].values())):
        regs = kinds["register"]
        gates = kinds["clock gate"]
        logic = kinds["logic"]
        bins = registers[unit]
        rows.append((unit, regs[0], f"{regs[1]:.3f}",
                     *(f"{bins[text][0]} / {bins[text][1]:.3f}" for _, text in RATE_BINS),
                     f"{holding[unit][0]} / {holding[unit][1]:.3f}", gates[0], f"{logic[1]:.3f}"))
    print(table(rows, ("Unit", "Registers", "mW", *(f"clocked {text}" for _, text in RATE_BINS),
                       "clocked, holding", "Gates", "Logic mW")))


if __name__ == "__main__":
    main()
