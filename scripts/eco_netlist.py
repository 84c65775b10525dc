#!/usr/bin/env python3
"""Give a resynthesized netlist the scan chains of a routed database.

Every register that the routed netlist holds keeps its cell and its place in its chain, new
registers go into the chain before a named register of the routed netlist, and each scan
output takes its chain's last register. The functional ECO then changes logic only.
"""
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
FLOP = re.compile(r"^(DFFHQN|SDFH)x\d_ASAP7_75t_[RLS]+$")
PASS_THROUGH = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_[RLS]+$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_[RLS]+$")


def fail(message):
    print(f"ECO NETLIST ERROR: {message}", file=sys.stderr)
    sys.exit(1)


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def instance_name(text):
    return text[1:] if text.startswith("\\") else text


def parse(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = text[text.index(");") + 2:]
    instances = {}
    for match in INSTANCE.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("input", "output", "wire", "module", "assign", "inout"):
            continue
        connections = {pin: net_name(net) for pin, net in CONNECTION.findall(pins)}
        instances[instance_name(name)] = (cell, connections, match.span())
    return text, body, instances


def drivers(instances):
    driven = {}
    for name, (cell, pins, _) in instances.items():
        for pin in ("Y", "QN", "Q", "L", "H"):
            if pin in pins:
                driven[pins[pin]] = (name, pin)
    return driven


def source_of(net, instances, driven):
    """The register or port behind a scan net, through buffers, delay cells and inverter pairs."""
    inverted = False
    for _ in range(64):
        if net not in driven:
            if inverted:
                fail(f"scan net {net} is inverted")
            return ("port", net)
        name, pin = driven[net]
        cell = instances[name][0]
        if FLOP.match(cell) and pin == "QN":
            if inverted:
                fail(f"the scan path from {name} is inverted")
            return ("flop", name)
        if INVERTER.match(cell):
            inverted = not inverted
        elif not PASS_THROUGH.match(cell):
            fail(f"scan net {net} is driven by {name} ({cell}), not by a register or buffer")
        net = instances[name][1]["A"]
    fail(f"scan net {net} runs through more than 64 buffers")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("synth", help="netlist synthesized from the changed RTL")
    parser.add_argument("routed", help="netlist of the routed database")
    parser.add_argument("output")
    parser.add_argument("--insert", action="append", default=[],
                        help="PATTERN=REGISTER: new registers whose name starts with PATTERN go before REGISTER")
    parser.add_argument("--max-length", type=int, default=250)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    _, _, routed = parse(args.routed)
    routed_driven = drivers(routed)
    text, body, synth = parse(args.synth)

    # chains of the routed netlist, from each register's scan input back to its source
    previous = {}
    for name, (cell, pins, _) in routed.items():
        if cell.startswith("SDFH"):
            previous[name] = source_of(pins["SI"], routed, routed_driven)
    ends = {}
    for name, (cell, pins, _) in routed.items():
        for net in pins.values():
            match = re.fullmatch(r"scan_out\[(\d+)\]", net)
            if match and pins.get("Y") == net:
                source = source_of(pins["A"], routed, routed_driven)
                if source[0] == "flop":
                    ends[int(match.group(1))] = source[1]
    following = {}
    for name, source in previous.items():
        following.setdefault(source, []).append(name)
    for source, names in following.items():
        if len(names) > 1:
            fail(f"{source} feeds the scan inputs of {len(names)} registers")

    chains = {}
    for number, last in ends.items():
        members = [last]
        while previous[members[-1]][0] == "flop":
            members.append(previous[members[-1]][1])
            if len(members) > args.max_length + 1:
                fail(f"chain {number} does not end")
        first_port = previous[members[-1]][1]
        chains[number] = (first_port, members[::-1])
    chained = sum(len(members) for _, members in chains.values())
    if chained != len(previous):
        fail(f"{len(previous)} scan registers, {chained} of them on chains that reach a scan output")

    # new registers into the chains before their anchors
    new_flops = [name for name, (cell, _, _) in synth.items() if FLOP.match(cell) and name not in routed]
    placed = set()
    for rule in args.insert:
        pattern, anchor = rule.split("=", 1)
        group = sorted((name for name in new_flops if name.startswith(pattern)),
                       key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
        if not group:
            fail(f"no new register starts with {pattern}")
        for number, (port, members) in chains.items():
            if anchor in members:
                index = members.index(anchor)
                chains[number] = (port, members[:index] + group + members[index:])
                break
        else:
            fail(f"{anchor} is on no chain")
        placed.update(group)
    missing = [name for name in new_flops if name not in placed]
    if missing:
        fail(f"new registers without a chain: {missing[:5]}")
    for number, (_, members) in chains.items():
        if len(members) > args.max_length:
            fail(f"chain {number} would hold {len(members)} registers")

    # registers keep the routed cell; scan inputs follow the chains
    scan_input = {}
    for number, (port, members) in chains.items():
        source = port
        for name in members:
            scan_input[name] = source
            if name not in synth:
                fail(f"register {name} of the routed netlist is not in the new netlist")
            source = synth[name][1]["QN"]
    edits = []
    for name, (cell, pins, span) in synth.items():
        routed_cell = routed[name][0] if name in routed else None
        if name in scan_input:
            master = routed_cell if routed_cell and routed_cell.startswith("SDFH") else "SDFHx1_ASAP7_75t_R"
            connections = dict(pins)
            connections["SE"] = "scan_en"
            connections["SI"] = scan_input[name]
            edits.append((span, master, name, connections))
        elif routed_cell and routed_cell != cell and cell.startswith(("ICG", "fakeram", "qr_tile")):
            edits.append((span, routed_cell, name, pins))
    chain_end = {number: synth[members[-1]][1]["QN"] for number, (_, members) in chains.items()}
    for name, (cell, pins, span) in synth.items():
        match = re.fullmatch(r"scan_out\[(\d+)\]", pins.get("Y", ""))
        if match and int(match.group(1)) in chain_end:
            connections = dict(pins)
            connections["A"] = chain_end[int(match.group(1))]
            edits.append((span, cell, name, connections))

    def reference(net):
        if re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", net) or net.startswith(("{", "1'", "0'")):
            return net
        return "\\" + net + " "

    # output ports keep the buffers that the routed netlist gives them, by name; every other pin on the
    # port's net moves to the buffer's input
    port_buffers = {}
    for name, (cell, pins, _) in routed.items():
        if name.startswith("output") and PASS_THROUGH.match(cell) and re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", pins.get("Y", "")):
            port_buffers[pins["Y"]] = (name, cell)
    inner = {net: f"{buffer}_in" for net, (buffer, _) in port_buffers.items()}

    def renamed(expression):
        if expression.startswith("{"):
            parts = [net_name(part) for part in expression.strip("{} ").split(",")]
            return "{ " + ", ".join(reference(inner.get(part, part)) for part in parts) + " }"
        return inner.get(expression, expression)

    edited = {edit[2]: index for index, edit in enumerate(edits)}
    driven_ports = set()
    for name, (cell, pins, span) in synth.items():
        current = edits[edited[name]][3] if name in edited else pins
        changed = {pin: renamed(net) for pin, net in current.items()}
        if changed == current:
            continue
        for pin, net in current.items():
            if net in inner:
                driven_ports.add(net)
            elif net.startswith("{"):
                driven_ports.update(part for part in (net_name(p) for p in net.strip("{} ").split(",")) if part in inner)
        if name in edited:
            span, master, _, _ = edits[edited[name]]
            edits[edited[name]] = (span, master, name, changed)
        else:
            edited[name] = len(edits)
            edits.append((span, cell, name, changed))
    missing = sorted(set(port_buffers) - driven_ports)
    if missing:
        fail(f"output ports that no cell of the new netlist reaches: {missing[:5]}")
    declarations = [f"  wire {inner[net]};\n" for net in sorted(port_buffers)]
    buffers = [f"  {master} {buffer} (\n    .A({inner[net]}),\n    .Y({reference(net)})\n  );\n"
               for net, (buffer, master) in sorted(port_buffers.items())]

    def escaped(name):
        return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


    out = ["\n" + "".join(declarations)]
    position = 0
    offset = len(text) - len(body)
    for (start, end), master, name, connections in sorted(edits, key=lambda edit: edit[0][0]):
        out.append(body[position:start])
        pins = ",\n".join(f"    .{pin}({reference(net)})" for pin, net in connections.items())
        out.append(f"\n  {master} {escaped(name)} (\n{pins}\n  );")
        position = end
    tail = body[position:]
    end = tail.rindex("endmodule")
    out.append(tail[:end] + "".join(buffers) + tail[end:])
    # synthesis numbers its gates as the layout once did, so they take a prefix that no start cell has
    netlist = re.sub(r"^(\s*[A-Za-z]\w*\s+)(_\d+_)(\s*\()", r"\1eco\2\3", "".join(out), flags=re.M)
    with open(args.output, "w") as handle:
        handle.write(text[:offset] + netlist)

    with open(args.report, "w") as handle:
        handle.write(f"scan registers in the routed netlist: {len(previous)}\n")
        handle.write(f"new registers: {len(new_flops)}\n")
        for rule in args.insert:
            pattern, anchor = rule.split("=", 1)
            number = next(number for number, (_, members) in chains.items() if anchor in members)
            handle.write(f"chain {number}: {pattern}* before {anchor}, {len(chains[number][1])} registers\n")
        handle.write(f"longest chain: {max(len(members) for _, members in chains.values())}\n")
        handle.write(f"cells rewritten: {len(edits)}\n")
        handle.write(f"output port buffers kept: {len(buffers)}\n")


if __name__ == "__main__":
    main()
