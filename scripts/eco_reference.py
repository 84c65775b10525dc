#!/usr/bin/env python3
"""Add the spare cells that a metal ECO left unused to the resynthesized netlist of the changed RTL.

Equivalence pairs the registers of the changed layout with those of the reference. A spare flop that
the ECO did not use has no partner in a netlist synthesized from RTL, and its next state is then left
undecided, so the reference takes the unused spares with the layout's names and connections. A pin
whose net reaches the design is given the reference's net at a register, clock gate or macro pin of
the same name, and a clock or scan enable the port behind its buffer tree.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L"}
SPARE = re.compile(r"^spare_\w+_(sdfh|icg|nand2|nor2|inv|ao22|aoi21|oai21|aoi22|buf|tiehi|tielo)_\d+$")


def bare(name):
    return name[1:] if name.startswith("\\") else name


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(";", text.index("module")) + 1:]
    cells = {}
    for match in INSTANCE.finditer(body):
        master, name, pins = match.groups()
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        cells[bare(name)] = (master, {pin: bare(net) for pin, net in PIN.findall(pins) if net})
    drivers = {}
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return text, cells, drivers, loads


def named(name):
    # registers, clock gates and blocks keep their RTL names; gates are numbered anew by each synthesis
    return not re.fullmatch(r"_\d+_", name) and not SPARE.match(name) and ("." in name or "$" in name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("layout")
    parser.add_argument("used", help="the ECO stage's list of spares used, the cell name last on each line")
    parser.add_argument("output")
    parser.add_argument("--report")
    arguments = parser.parse_args()

    reference_text, reference, _, _ = read_netlist(arguments.reference)
    _, layout, drivers, loads = read_netlist(arguments.layout)
    used = {line.split()[-1] for line in open(arguments.used) if line.strip()}
    unknown = used - set(layout)
    if unknown:
        sys.exit(f"used spares not in the layout: {', '.join(sorted(unknown))}")
    kept = sorted(name for name in layout if SPARE.match(name) and name not in used)
    ports = set(re.findall(r"^\s*(?:input|output)\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", reference_text, re.M))

    def port_behind(net):
        # up a tree of buffers and inverter pairs to the port or clock gate that drives it
        inverted = False
        for _ in range(256):
            if net in ports or re.fullmatch(r"\w+\[\d+\]", net) and net.split("[")[0] in ports:
                return None if inverted else net
            driver = drivers.get(net)
            if driver is None:
                return None
            cell, pin = driver
            master = layout[cell][0]
            if master.startswith(("BUF", "INV")) and "A" in layout[cell][1]:
                inverted ^= master.startswith("INV")
                net = layout[cell][1]["A"]
                continue
            return None if inverted else ("cell", cell, pin)
        return None

    def reference_net(cell, pin, net):
        driver = drivers.get(net)
        if driver and driver[0] in kept:
            return "spare_reference_" + net
        if pin in ("CLK", "SE"):
            source = port_behind(net)
            if isinstance(source, str):
                return source
            if source and source[1] in kept:
                return "spare_reference_" + layout[source[1]][1][source[2]]
            if source and source[1] in reference and source[2] in reference[source[1]][1]:
                return reference[source[1]][1][source[2]]
            return None
        if pin == "SI":
            return ""
        pins_on_net = ([driver] if driver else []) + loads.get(net, [])
        for other, other_pin in pins_on_net:
            if other != cell and named(other) and other in reference and other_pin in reference[other][1]:
                return reference[other][1][other_pin]
        return None

    lines = []
    wires = set()
    unresolved = []
    for cell in kept:
        master, pins = layout[cell]
        connections = []
        for pin, net in sorted(pins.items()):
            if pin in OUTPUTS:
                target = "spare_reference_" + net
            else:
                target = reference_net(cell, pin, net)
            if target is None:
                unresolved.append(f"{cell}/{pin} on {net}")
                continue
            if not target:
                continue
            if target.startswith("spare_reference_"):
                wires.add(target)
            connections.append(f".{pin}({escaped(target)})")
        lines.append(f"  {master} {escaped(cell)} ({', '.join(connections)});")
    if unresolved:
        sys.exit("pins with no net in the reference: " + "; ".join(unresolved))

    end = reference_text.rindex("endmodule")
    added = "".join(f"  wire {escaped(wire)};\n" for wire in sorted(wires)) + "\n".join(lines) + "\n"
    with open(arguments.output, "w") as handle:
        handle.write(reference_text[:end] + added + reference_text[end:])
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(f"spares kept in the reference: {len(kept)}\nspares used by the change: {len(used)}\n")
            for line in lines:
                handle.write(line.strip() + "\n")


if __name__ == "__main__":
    main()
