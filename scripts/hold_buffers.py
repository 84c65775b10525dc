#!/usr/bin/env python3
"""Counts a routed netlist's hold buffers by the pin that each one's chain of buffers ends on."""
import argparse
import collections
import re
import sys

OUTPUTS = ("Y", "QN", "Q", "GCLK", "CON", "SN")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat Verilog netlist of a layout stage")
    parser.add_argument("--prefix", default="hold", help="instance names of the hold buffers")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    instances = {}
    loads = collections.defaultdict(list)
    for match in re.finditer(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            output = pin in OUTPUTS or pin.startswith("rd_out") or (cell == "qr_tile" and pin.startswith(("po_", "scan_out")))
            if not output:
                loads[net].append((name, pin))
    if not instances:
        sys.exit(f"no instances read from {arguments.netlist}")

    counts = collections.Counter()
    buffers = 0
    for name, (cell, pins) in instances.items():
        if not name.startswith(arguments.prefix):
            continue
        buffers += 1
        if "Y" not in pins:
            sys.exit(f"hold buffer {name} ({cell}) has no output pin Y")
        ends = set()
        queue = [pins["Y"]]
        seen = set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in loads.get(net, []):
                load_cell = instances[load][0]
                if load.startswith((arguments.prefix, "rebuffer")) and re.match(r"(BUF|HB|INV)", load_cell):
                    queue.append(instances[load][1]["Y"])
                elif re.match(r"(DFF|SDF)", load_cell):
                    ends.add(f"register {pin}")
                elif load_cell.startswith("fakeram"):
                    ends.add("SRAM " + re.sub(r"\[.*", "", pin))
                elif load_cell == "qr_tile":
                    ends.add("tile " + re.sub(r"\[.*", "", pin))
                else:
                    ends.add("logic")
        counts[", ".join(sorted(ends)) or "output port"] += 1

    print(f"{buffers} hold buffers")
    for ends, count in counts.most_common():
        print(f"{count:7d}  {ends}")


if __name__ == "__main__":
    main()
