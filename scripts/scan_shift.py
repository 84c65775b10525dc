#!/usr/bin/env python3
"""Trace the scan chains of a stitched gate netlist and write a shift testbench for them."""
import argparse
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

MAX_LENGTH = 250
MARGIN_CYCLES = 64

TOKEN = re.compile(
    r"//[^\n]*|/\*.*?\*/|`[^\n]*"
    r"|\\\S+"
    r"|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+"
    r"|[A-Za-z_][A-Za-z0-9_$]*"
    r"|\d+"
    r"|\S",
    re.S,
)
DIRECTIONS = {"input", "output", "inout"}
TYPE_WORDS = {"wire", "reg", "logic", "signed", "unsigned", "bit", "var", "tri", "supply0", "supply1"}
KEYWORDS = {"specify", "if", "ifnone", "else", "always", "always_ff", "always_comb", "initial", "assign",
            "begin", "end", "case", "for", "while", "function", "task", "module", "endmodule"}


class NetlistError(Exception):
    pass


def tokens(text):
    for match in TOKEN.finditer(text):
        word = match.group()
        if word.startswith(("//", "/*", "`")):
            continue
        if word.startswith("\\"):
            body = word[1:]
            word = body if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", body) else word
        yield word


class Stream:
    def __init__(self, text, source):
        self.words = list(tokens(text))
        self.index = 0
        self.source = source

    def peek(self, ahead=0):
        position = self.index + ahead
        return self.words[position] if position < len(self.words) else None

    def take(self, expected=None):
        word = self.peek()
        if word is None:
            raise NetlistError(f"{self.source}: unexpected end of file")
        if expected is not None and word != expected:
            raise NetlistError(f"{self.source}: expected '{expected}' but found '{word}' (token {self.index})")
        self.index += 1
        return word

    def skip_balanced(self, opening, closing):
        depth = 0
        while True:
            word = self.take()
            if word == opening:
                depth += 1
            elif word == closing:
                depth -= 1
                if depth == 0:
                    return


# cell and block models

@dataclass
class Cell:
    name: str
    directions: dict = field(default_factory=dict)
    widths: dict = field(default_factory=dict)
    gates: list = field(default_factory=list)
    edges: set = field(default_factory=set)
    kind: str = "logic"

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]


def read_models(paths):
    cells = {}
    primitives = set()
    for path in paths:
        stream = Stream(Path(path).read_text(errors="replace"), path)
        while stream.peek() is not None:
            word = stream.take()
            if word == "primitive":
                primitives.add(stream.take())
                while stream.take() != "endprimitive":
                    pass
            elif word in ("module", "macromodule"):
                cell = read_model(stream)
                cells[cell.name] = cell
    for cell in cells.values():
        classify(cell, primitives)
    return cells


def read_model(stream):
    cell = Cell(stream.take())
    direction = None
    width = None
    previous = None
    while True:
        word = stream.take()
        if word == "endmodule":
            return cell
        if word in DIRECTIONS:
            direction = word
            width = None
        elif word == ";":
            direction = None
        elif word == "[" and direction:
            msb = stream.take()
            stream.take(":")
            lsb = stream.take()
            stream.take("]")
            width = (int(msb), int(lsb))
        elif direction and re.fullmatch(r"[A-Za-z_]\w*", word) and word not in TYPE_WORDS:
            cell.directions[word] = direction
            if width:
                cell.widths[word] = width
        elif direction is None and word in ("posedge", "negedge") and previous == "(" \
                and stream.peek(1) == "=" and stream.peek(2) == ">":
            cell.edges.add((word, stream.peek()))
        elif direction is None and previous in (";", ")", "endspecify", None) and stream.peek() == "(" \
                and re.fullmatch(r"[A-Za-z_]\w*", word) and word not in KEYWORDS:
            cell.gates.append((word, read_terminals(stream)))
            word = ";"
        previous = word


def read_terminals(stream):
    stream.take("(")
    terminals = []
    depth = 1
    current = []
    while depth:
        word = stream.take()
        if word == "(":
            depth += 1
        elif word == ")":
            depth -= 1
        if depth == 1 and word == ",":
            terminals.append(" ".join(current))
            current = []
        elif depth >= 1 and not (depth == 1 and word == "("):
            current.append(word)
    terminals.append(" ".join(current))
    return terminals


def classify(cell, primitives):
    outputs = cell.outputs()
    inputs = cell.inputs()
    kinds = [gate for gate, _ in cell.gates]
    if len(outputs) == 1 and len(inputs) == 1 and len(cell.gates) == 1 and kinds[0] in ("buf", "not"):
        terminals = cell.gates[0][1]
        if terminals == [outputs[0], inputs[0]]:
            cell.kind = "buffer" if kinds[0] == "buf" else "inverter"
            return
    if "SI" in inputs and "SE" in inputs and "CLK" in inputs and ("QN" in outputs or "Q" in outputs):
        cell.kind = "scan_flop"
        return
    if "GCLK" in outputs and "CLK" in inputs:
        cell.kind = "clock_gate"
        return
    if any(kind in primitives for kind in kinds):
        cell.kind = "register"


# gate netlists

@dataclass
class Instance:
    name: str
    cell: str
    pins: dict


@dataclass
class Module:
    name: str
    source: str
    ports: list = field(default_factory=list)
    directions: dict = field(default_factory=dict)
    widths: dict = field(default_factory=dict)
    instances: list = field(default_factory=list)
    assigns: list = field(default_factory=list)


def port_bits(name, width):
    if width is None:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def read_netlist(path):
    stream = Stream(Path(path).read_text(errors="replace"), path)
    modules = {}
    while stream.peek() is not None:
        word = stream.take()
        if word in ("module", "macromodule"):
            module = read_module(stream, path)
            modules[module.name] = module
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


def read_range(stream):
    stream.take("[")
    msb = int(stream.take())
    stream.take(":")
    lsb = int(stream.take())
    stream.take("]")
    return msb, lsb


def read_module(stream, path):
    module = Module(stream.take(), path)
    if stream.peek() == "(":
        stream.take()
        while stream.peek() != ")":
            word = stream.take()
            if word != ",":
                module.ports.append(word)
        stream.take(")")
    stream.take(";")
    wires = {}
    while True:
        word = stream.take()
        if word == "endmodule":
            break
        if word in DIRECTIONS or word in TYPE_WORDS:
            width = None
            while stream.peek() in TYPE_WORDS:
                stream.take()
            if stream.peek() == "[":
                width = read_range(stream)
            while True:
                name = stream.take()
                if word in DIRECTIONS:
                    module.directions[name] = word
                if width:
                    (module.widths if word in DIRECTIONS else wires)[name] = width
                separator = stream.take()
                if separator == ";":
                    break
                if separator != ",":
                    raise NetlistError(f"{path}: cannot read the declaration of {name}")
        elif word == "assign":
            left = read_expression(stream)
            stream.take("=")
            right = read_expression(stream)
            stream.take(";")
            module.assigns.append((left, right))
        else:
            cell = word
            if stream.peek() == "#":
                stream.take()
                stream.skip_balanced("(", ")")
            name = stream.take()
            pins = {}
            stream.take("(")
            while stream.peek() != ")":
                if stream.peek() == ",":
                    stream.take()
                    continue
                stream.take(".")
                pin = stream.take()
                stream.take("(")
                pins[pin] = read_expression(stream) if stream.peek() != ")" else []
                stream.take(")")
            stream.take(")")
            stream.take(";")
            module.instances.append(Instance(name, cell, pins))
    module.vectors = {**wires, **module.widths}
    return module


# bits most significant first; whole vectors and part selects are expanded once the widths are known
def read_expression(stream):
    word = stream.take()
    if word == "{":
        bits = []
        while True:
            bits.extend(read_expression(stream))
            separator = stream.take()
            if separator == "}":
                return bits
            if separator != ",":
                raise NetlistError(f"{stream.source}: cannot read a concatenation near '{separator}'")
    if "'" in word:
        size, value = word.split("'")
        value = value.lstrip("sS")
        base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
        digits = value[1:].replace("_", "")
        if re.search(r"[xXzZ?]", digits):
            return ["constx"] * int(size)
        number = int(digits, base)
        return [f"const{(number >> bit) & 1}" for bit in reversed(range(int(size)))]
    if stream.peek() == "[":
        stream.take()
        high = int(stream.take())
        if stream.peek() == ":":
            stream.take()
            low = int(stream.take())
            stream.take("]")
            return [("range", word, high, low)]
        stream.take("]")
        return [f"{word}[{high}]"]
    return [("whole", word)]


def expand(module, references):
    bits = []
    for reference in references:
        if isinstance(reference, str):
            bits.append(reference)
        elif reference[0] == "range":
            _, name, high, low = reference
            bits.extend(port_bits(name, (high, low)))
        else:
            name = reference[1]
            bits.extend(port_bits(name, module.vectors.get(name)))
    return bits


# connectivity of one level

class Level:
    def __init__(self, module, cells):
        self.module = module
        self.cells = cells
        self.parent = {}
        self.drivers = {}
        self.instances = {}
        self.pins = {}
        self.port_inputs = set()
        self.duplicates = []

        # ports name their nets, inputs ahead of outputs
        self.port_ranks = {}
        for name, direction in module.directions.items():
            for bit in port_bits(name, module.widths.get(name)):
                self.port_ranks[bit] = 1 if direction == "input" else 2

        for left, right in module.assigns:
            left_bits, right_bits = expand(module, left), expand(module, right)
            if len(left_bits) != len(right_bits):
                raise NetlistError(f"{module.source}: an assignment to {left_bits[0]} has unequal widths")
            for target, source in zip(left_bits, right_bits):
                self.join(target, source)

        for name, direction in module.directions.items():
            if direction == "input":
                for bit in port_bits(name, module.widths.get(name)):
                    self.port_inputs.add(self.find(bit))

        for instance in module.instances:
            cell = cells.get(instance.cell)
            if cell is None:
                raise NetlistError(f"{module.source}: no model of cell {instance.cell} ({instance.name})")
            self.instances[instance.name] = instance
            connected = {}
            for pin, references in instance.pins.items():
                if pin not in cell.directions:
                    raise NetlistError(f"{module.source}: {instance.cell} has no pin {pin} ({instance.name})")
                bits = expand(module, references)
                names = port_bits(pin, cell.widths.get(pin))
                if bits and len(bits) != len(names):
                    raise NetlistError(f"{module.source}: pin {pin} of {instance.name} has {len(bits)} bits, not {len(names)}")
                for pin_bit, net in zip(names, bits):
                    net = self.find(net)
                    connected[pin_bit] = net
                    if cell.directions[pin] == "output":
                        if net in self.drivers or net in self.port_inputs:
                            self.duplicates.append(net)
                        self.drivers[net] = (instance.name, pin_bit)
            self.pins[instance.name] = connected

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def rank(self, net):
        if net.startswith("const"):
            return 0
        return self.port_ranks.get(net, 3)

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        if self.rank(second) < self.rank(first):
            first, second = second, first
        self.parent[second] = first

    def cell(self, instance_name):
        return self.cells[self.instances[instance_name].cell]

    def input_of(self, instance_name):
        cell = self.cell(instance_name)
        return self.pins[instance_name].get(cell.inputs()[0])

    def clock_source(self, net, memo):
        path = []
        inversions = 0
        found = (None, 0)
        for _ in range(256):
            if net in memo:
                found = memo[net]
                break
            path.append((net, inversions))
            if net in self.port_inputs:
                found = (net, 0)
                break
            driver = self.drivers.get(net)
            if driver is None:
                break
            instance_name, pin = driver
            cell = self.cell(instance_name)
            if cell.kind in ("buffer", "inverter"):
                inversions += cell.kind == "inverter"
                net = self.input_of(instance_name)
            elif cell.kind == "clock_gate" and pin == "GCLK":
                net = self.pins[instance_name].get("CLK")
            else:
                break
            if net is None:
                break
        port, tail = found
        for seen, before in path:
            memo[seen] = (port, tail + inversions - before)
        return memo[path[0][0]] if path else found


@dataclass
class Chain:
    index: int
    flops: list = field(default_factory=list)
    length: int = 0
    inversions: int = 0
    clocks: set = field(default_factory=set)
    segments: list = field(default_factory=list)
    fault: str = ""


# chains are walked back from scan_out, where every net has a single driver
def trace_level(level, chain_count, blocks):
    memo = {}
    chains = []
    owner = {}
    for index in range(chain_count):
        chain = Chain(index)
        chains.append(chain)
        net = level.find(f"scan_out[{index}]")
        steps = 0
        while not chain.fault:
            steps += 1
            if steps > 100000:
                chain.fault = "does not end"
                break
            if net.startswith("const"):
                chain.fault = f"is tied to {net[5:]}"
                break
            if net in level.port_inputs:
                if net != f"scan_in[{index}]":
                    chain.fault = f"starts at the input port {net}, not at scan_in[{index}]"
                break
            driver = level.drivers.get(net)
            if driver is None:
                chain.fault = f"is open: net {net} has no driver"
                break
            instance_name, pin = driver
            cell = level.cell(instance_name)
            if cell.kind in ("buffer", "inverter"):
                chain.inversions += cell.kind == "inverter"
                net = level.input_of(instance_name)
            elif cell.kind == "scan_flop" and pin in ("QN", "Q"):
                if instance_name in owner:
                    other = owner[instance_name]
                    chain.fault = f"loops at flop {instance_name}" if other == index else \
                        f"runs into flop {instance_name} of chain {other}"
                    break
                owner[instance_name] = index
                chain.flops.append(instance_name)
                chain.length += 1
                chain.inversions += pin == "QN"
                clock_net = level.pins[instance_name].get("CLK")
                port, inverted = level.clock_source(clock_net, memo) if clock_net else (None, 0)
                if port is None:
                    chain.fault = f"holds flop {instance_name}, whose clock comes from no input port"
                    break
                if inverted % 2 or ("negedge", "CLK") in cell.edges:
                    chain.fault = f"holds flop {instance_name}, which is clocked on the falling edge"
                    break
                chain.clocks.add(port)
                net = level.pins[instance_name].get("SI")
                if net is None:
                    chain.fault = f"is open at the SI pin of {instance_name}"
            elif cell.name in blocks and pin.startswith("scan_out["):
                inner = int(pin[len("scan_out["):-1])
                block_chain = blocks[cell.name][inner]
                chain.segments.append((instance_name, inner))
                chain.length += block_chain.length
                chain.inversions += block_chain.inversions
                for clock in block_chain.clocks:
                    clock_net = level.pins[instance_name].get(clock)
                    port, inverted = level.clock_source(clock_net, memo) if clock_net else (None, 0)
                    if port is None or inverted % 2:
                        chain.fault = f"passes {instance_name}, whose {clock} comes from no input port or is inverted"
                        break
                    chain.clocks.add(port)
                net = level.pins[instance_name].get(f"scan_in[{inner}]")
                if net is None:
                    chain.fault = f"is open at {instance_name}.scan_in[{inner}]"
            else:
                chain.fault = f"is broken: net {net} is driven by {instance_name}.{pin} ({cell.name})"
        chain.flops.reverse()
        chain.segments.reverse()
    return chains, owner


def check_chains(level, chains, owner, expected_clocks, max_length, block_chains):
    faults = []
    for chain in chains:
        if chain.fault:
            faults.append(f"chain {chain.index} {chain.fault}")
            continue
        if chain.length == 0:
            faults.append(f"chain {chain.index} holds no flop")
        if chain.length > max_length:
            faults.append(f"chain {chain.index} holds {chain.length} flops, more than {max_length}")
        if len(chain.clocks) > 1:
            faults.append(f"chain {chain.index} mixes the clocks {', '.join(sorted(chain.clocks))}")
        wanted = expected_clocks.get(chain.index)
        if wanted and chain.clocks and chain.clocks != {wanted}:
            faults.append(f"chain {chain.index} runs on {', '.join(sorted(chain.clocks))}, not on {wanted}")
        if len(chain.segments) > 1 or (chain.segments and chain.flops):
            faults.append(f"chain {chain.index} leaves its block")

    # every chain of a block reaches the level's ports, straight through
    groups = {}
    for chain in chains:
        for instance_name, inner in chain.segments:
            groups.setdefault(instance_name, []).append((chain.index, inner))
    for instance in level.module.instances:
        if instance.cell not in block_chains:
            continue
        width = len(block_chains[instance.cell])
        pairs = groups.get(instance.name, [])
        missing = sorted(set(range(width)) - {inner for _, inner in pairs})
        if missing:
            faults.append(f"{len(missing)} chains of {instance.name} reach no scan port, such as its chain {missing[0]}")
        offsets = {outer - inner for outer, inner in pairs}
        if len(offsets) > 1 or any(offset % width for offset in offsets):
            faults.append(f"the chains of {instance.name} are not wired straight to {width} adjacent scan ports")

    # scan enables and test enables come from scan_en, uninverted
    memo = {}
    astray = []
    for instance in level.module.instances:
        kind = level.cells[instance.cell].kind
        pin = "scan_en" if instance.cell in block_chains else "SE" if kind in ("scan_flop", "clock_gate") else None
        if pin is None:
            continue
        net = level.pins[instance.name].get(pin)
        port, inversions = level.clock_source(net, memo) if net else (None, 0)
        if port != "scan_en" or inversions % 2:
            astray.append(f"{instance.name}.{pin}")
    if astray:
        faults.append(f"{len(astray)} scan or test enables do not follow scan_en, such as {astray[0]}")

    # every scan flop is on a chain, and no register is left without scan
    stray = [instance.name for instance in level.module.instances
             if level.cells[instance.cell].kind == "scan_flop" and instance.name not in owner]
    if stray:
        faults.append(f"{len(stray)} scan flops are on no chain, such as {stray[0]}")
    plain = [instance.name for instance in level.module.instances if level.cells[instance.cell].kind == "register"]
    if plain:
        faults.append(f"{len(plain)} registers have no scan, such as {plain[0]}")
    if level.duplicates:
        faults.append(f"{len(level.duplicates)} nets have more than one driver, such as {level.duplicates[0]}")
    return faults


# the shift testbench

def write_testbench(path, level_name, module, chains, clocks, holds, seed):
    count = len(chains)
    longest = max(chain.length for chain in chains)
    cycles = longest + MARGIN_CYCLES
    flops = sum(chain.length for chain in chains)
    lengths = ", ".join(str(chain.length) for chain in chains)
    inverted = ", ".join(str(chain.inversions % 2) for chain in chains)

    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        if port == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif port == "scan_out":
            connections.append(".scan_out(scan_out)")
        elif port == "scan_en":
            connections.append(".scan_en(1'b1)")
        elif port in clocks:
            connections.append(f".{port}(clock)")
        elif port in holds:
            connections.append(f".{port}({holds[port]})")
        elif direction == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    ports = ",\n    ".join(connections)

    text = f"""// written by scripts/scan_shift.py from {module.source}
`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};
  localparam int FLOPS = {flops};
  localparam int LONGEST = {longest};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERTED [CHAINS] = '{{{inverted}}};

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [CYCLES];
  logic [63:0] state = 64'd{seed};

  {module.name} dut (
    {ports}
  );

  always #5 clock = ~clock;

  function automatic logic [CHAINS-1:0] next_word();
    logic [CHAINS-1:0] word;
    for (int bit_index = 0; bit_index < CHAINS; bit_index += 32) begin
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      for (int offset = 0; offset < 32 && bit_index + offset < CHAINS; offset++) begin
        word[bit_index + offset] = state[offset + 16];
      end
    end
    return word;
  endfunction

  initial begin
    int failures;
    int failed_chains;
    int compared;
    bit reported [CHAINS];
    failures = 0;
    compared = 0;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      sent[cycle] = next_word();
      scan_in = sent[cycle];
      @(posedge clock);
      @(negedge clock);

      // after cycle + 1 shifts a chain of n flops gives back the bit sent n shifts earlier
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        logic expected;
        source = cycle + 1 - LENGTH[chain];
        if (source < 0) continue;
        expected = sent[source][chain] ^ INVERTED[chain];
        compared++;
        if (scan_out[chain] !== expected) begin
          failures++;
          if (!reported[chain]) begin
            reported[chain] = 1'b1;
            $display("chain %0d: after %0d shifts scan_out is %b, expected %b from shift %0d", chain, cycle + 1, scan_out[chain], expected, source + 1);
          end
        end
      end
    end

    failed_chains = 0;
    foreach (reported[chain]) failed_chains += reported[chain];
    if (failures == 0) begin
      $display("SCAN SHIFT PASS {level_name}: %0d chains, longest %0d, %0d flops shifted, %0d bits compared", CHAINS, LONGEST, FLOPS, compared);
    end else begin
      $display("SCAN SHIFT FAIL {level_name}: %0d of %0d chains give back a wrong bit, %0d of %0d bits wrong", failed_chains, CHAINS, failures, compared);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
"""
    path.write_text(text)


# the kit models the RVT cells alone, so the other thresholds wrap them
def write_vt_models(path, used, cells, reference_suffix):
    lines = []
    wrapped = {}
    for name in sorted(used):
        if name in cells:
            continue
        match = re.fullmatch(r"(.*_ASAP7_75t_)(L|SL|R)", name)
        base = cells.get(match.group(1) + reference_suffix) if match else None
        if base is None:
            continue
        wrapped[name] = base
        pins = list(base.directions)
        lines.append(f"module {name} ({', '.join(pins)});" if pins else f"module {name};")
        for pin in pins:
            lines.append(f"  {base.directions[pin]} {pin};")
        connections = ", ".join(f".{pin}({pin})" for pin in pins)
        lines.append(f"  {base.name} model ({connections});" if pins else f"  {base.name} model ();")
        lines.append("endmodule")
        lines.append("")
    path.write_text("\n".join(lines))
    return wrapped


def parse_chain_clocks(specs):
    clocks = {}
    for spec in specs:
        clock, _, span = spec.partition(":")
        first, _, last = span.partition("-")
        for index in range(int(first), int(last or first) + 1):
            clocks[index] = clock
    return clocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="top module of the netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST",
                        help="a hardened block whose own chains pass through its instances")
    parser.add_argument("--macro", action="append", default=[], metavar="MODEL",
                        help="behavioural model of a macro outside the chains")
    parser.add_argument("--cells", action="append", default=[], metavar="MODEL", help="cell models of the kit")
    parser.add_argument("--chains", action="append", default=[], metavar="CLOCK:FIRST-LAST",
                        help="the clock that a range of chains must run on")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE",
                        help="an input held at a value, such as a deasserted reset")
    parser.add_argument("--max-length", type=int, default=MAX_LENGTH)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    name = arguments.level
    try:
        if not arguments.cells:
            raise NetlistError("no cell models given")
        cells = read_models(arguments.cells)
        models = read_models(arguments.macro)
        expected_clocks = parse_chain_clocks(arguments.chains)

        blocks = {}
        block_chains = {}
        used = set()
        netlists = []
        for spec in arguments.block:
            block_name, _, block_path = spec.partition("=")
            module = read_netlist(block_path).get(block_name)
            if module is None:
                raise NetlistError(f"{block_path} holds no module {block_name}")
            used.update(instance.cell for instance in module.instances)
            netlists.append(block_path)
            blocks[block_name] = module

        module = read_netlist(arguments.netlist).get(name)
        if module is None:
            raise NetlistError(f"{arguments.netlist} holds no module {name}")
        used.update(instance.cell for instance in module.instances)
        netlists.append(arguments.netlist)

        arguments.out.mkdir(parents=True, exist_ok=True)
        vt_path = arguments.out / "vt_cells.v"
        library = {**cells, **write_vt_models(vt_path, used, cells, "R"), **models}

        report = []
        faults = []
        for block_name, block in blocks.items():
            width = block.widths.get("scan_out")
            if width is None:
                raise NetlistError(f"{block_name} has no scan_out bus")
            level = Level(block, library)
            chains, owner = trace_level(level, abs(width[0] - width[1]) + 1, {})
            faults += [f"{block_name}: {fault}" for fault in
                       check_chains(level, chains, owner, {}, arguments.max_length, {})]
            block_chains[block_name] = chains
            cell = Cell(block_name, {port: block.directions[port] for port in block.ports},
                        {port: block.widths[port] for port in block.ports if port in block.widths}, kind="block")
            library[block_name] = cell

        width = module.widths.get("scan_out")
        if width is None or module.directions.get("scan_in") != "input":
            raise NetlistError(f"{name} has no scan_in and scan_out buses")
        level = Level(module, library)
        count = abs(width[0] - width[1]) + 1
        chains, owner = trace_level(level, count, block_chains)
        faults += check_chains(level, chains, owner, expected_clocks, arguments.max_length, block_chains)
        beyond = sorted(index for index in expected_clocks if index >= count)
        if beyond:
            faults.append(f"chain {beyond[0]} is expected, but {name} has {count} chains")

        for chain in chains:
            clock = ",".join(sorted(chain.clocks)) or "-"
            polarity = "inverted" if chain.inversions % 2 else "same"
            through = " ".join(f"{instance}.{inner}" for instance, inner in chain.segments) or "-"
            top_flops = len(chain.flops)
            report.append(f"{chain.index:>5}  {clock:<6}  {chain.length:>6}  {top_flops:>9}  {polarity:<8}  {through}")
        header = f"{'chain':>5}  {'clock':<6}  {'length':>6}  {'own flops':>9}  {'polarity':<8}  through"
        (arguments.out / "chains.txt").write_text("\n".join([header] + report) + "\n")

        if faults:
            for fault in faults[:20]:
                print(f"scan: {fault}")
            if len(faults) > 20:
                print(f"scan: {len(faults) - 20} more faults")
            print(f"SCAN SHIFT FAIL {name}: {len(faults)} {'fault' if len(faults) == 1 else 'faults'} "
                  f"in the chains of {arguments.netlist}")
            return 1

        clocks = sorted({clock for chain in chains for clock in chain.clocks})
        holds = dict(spec.split("=", 1) for spec in arguments.hold)
        for port in holds:
            if module.directions.get(port) != "input":
                raise NetlistError(f"{name} has no input {port} to hold")
        write_testbench(arguments.out / "scan_tb.sv", name, module, chains, clocks, holds, arguments.seed)

        files = [f"-v {path}" for path in arguments.cells + arguments.macro] + [f"-v {vt_path}"]
        files += [str(Path(path)) for path in netlists] + [str(arguments.out / "scan_tb.sv")]
        (arguments.out / "files.f").write_text("\n".join(files) + "\n")

        longest = max(chains, key=lambda chain: chain.length)
        total = sum(chain.length for chain in chains)
        print(f"scan: {name} has {len(chains)} chains on {', '.join(clocks)}, longest {longest.length} "
              f"(chain {longest.index}), {total} flops, {sum(chain.inversions % 2 for chain in chains)} inverted")
        return 0
    except (NetlistError, OSError, KeyError, ValueError) as error:
        print(f"scan: {error}")
        print(f"SCAN SHIFT FAIL {name}: the netlist could not be traced")
        return 1


sys.exit(main())
