#!/usr/bin/env python3
"""Static schedule of the QR array: build it, check it and write it as SystemVerilog."""

import argparse
import itertools
import os
import re
import sys
from dataclasses import dataclass, field

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PACKAGE = os.path.join(ROOT, "rtl", "tile", "qr_schedule_pkg.sv")

TILES = 8
STEPS = 16
LAYERS = 4
NMULS = (5, 4, 3)
ROLES = ("A", "B", "Z")

# a unit output reaches the lane registers of every tile three edges later:
# the tile output register, the hub register and the tile input register
LANE_DELAY = 3

# a reciprocal may arrive this many cycles ahead of its use and wait in a register
RECIP_WINDOW = 24

# the row feed: the start beat one cycle ahead of element 0, then x[0..15], t[0..3]
FEED_FIRST = -1
FEED_LAST = 19


def owner(column):
    return column if column < 8 else 15 - column


def column_role(column):
    return "A" if column < 8 else "B"


def store_address(role, row):
    return {"A": row, "B": 14 - row, "Z": 15 + row % 8}[role]


def active(tile, step, role):
    if role == "A":
        return step < tile
    if role == "B":
        return step < 15 - tile
    return (tile < 4) == (step < 8)


def critical_role(step):
    # column step+1 is column t of tile step+1 up to step 6, then column 15-t
    return "A" if step < 7 else "B"


def upper(tile):
    return tile >= 4


def layer_of(tile):
    return tile % 4


def element_of(role, tile):
    return {"A": tile, "B": 15 - tile, "Z": 16 + tile}[role]


@dataclass(frozen=True)
class Timing:
    boundary: int
    rotator: int
    issue: int
    interval: int
    nmul: int


def timing_for(nmul, boundary, rotator):
    issue = -(-10 // nmul)
    interval = {5: 64, 4: 96, 3: 128}[nmul]
    return Timing(boundary, rotator, issue, interval, nmul)


def unit_latency(path, nmul):
    """LATENCY of a unit, with its localparams worked out in order for ROT_NMUL = nmul."""
    with open(path) as source:
        text = source.read()
    values = {"ROT_NMUL": nmul}
    for name, expression in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", text):
        expression = expression.replace("/", "//")
        if not re.fullmatch(r"[\w\s()+\-*/]+", expression):
            continue
        try:
            values[name] = eval(expression, {"__builtins__": {}}, dict(values))
        except NameError:
            continue
    if "LATENCY" not in values:
        raise SystemExit(f"{path}: no LATENCY that can be worked out")
    return values["LATENCY"]


# row schedule

@dataclass
class RowSchedule:
    timing: Timing
    boundary: list            # issue time of step k, relative to element 0 of the row
    rotation: list            # per tile: (step, role) -> issue time
    pass_send: tuple          # send of the running target, layers 0-1 and layers 2-3
    recip: list = field(default_factory=list)
    slots: dict = field(default_factory=dict)
    rotreg: list = field(default_factory=list)   # per tile: step -> register, or None when read at arrival
    rotregs: int = 0
    bypass: list = field(default_factory=list)   # per step: boundary input from the rotator output

    def arrival(self, step):
        return self.boundary[step] + self.timing.boundary + LANE_DELAY

    def pass_time(self, layer):
        return self.pass_send[0 if layer < 2 else 1]


def feed_phases(timing):
    return {x % timing.interval for x in range(FEED_FIRST, FEED_LAST + 1)}


def global_fit(timing, boundary, pass_send):
    ii = timing.interval
    bc = set()
    rf = set(feed_phases(timing))
    for step in range(STEPS):
        phase = (boundary[step] + timing.boundary + LANE_DELAY) % ii
        if phase in bc:
            return False
        bc.add(phase)
    for send in pass_send:
        for lane in (bc, rf):
            phase = (send + LANE_DELAY) % ii
            if phase in lane:
                return False
            lane.add(phase)
    for tile in range(TILES):
        steps = (tile, 15 - tile)
        issues = [boundary[k] % ii for k in steps] + [(boundary[k] + timing.boundary + 1) % ii for k in steps]
        if len(set(issues)) < len(issues):
            return False
        loads = [(boundary[k] + timing.boundary) % ii for k in steps]
        if tile < 4:
            loads += [send % ii for send in pass_send]
        if len(set(loads)) < len(loads):
            return False
    return True


def tile_rotations(timing, tile, boundary, pass_send):
    ii = timing.interval
    busy = set()
    times = {}

    def free(x):
        return all((x + i) % ii not in busy for i in range(timing.issue))

    def take(x):
        for i in range(timing.issue):
            busy.add((x + i) % ii)

    arrival = [x + timing.boundary + LANE_DELAY for x in boundary]
    chains = {role: [k for k in range(STEPS) if active(tile, k, role)] for role in ROLES}
    chains = {role: steps for role, steps in chains.items() if steps}

    # the rotation feeding the next boundary step goes first, as late as the step allows
    fixed = {}
    if tile >= 1:
        fixed[(tile - 1, "A")] = (arrival[tile - 1], boundary[tile] - timing.rotator)
    if tile <= 14:
        fixed[(14 - tile, "B")] = (arrival[14 - tile], boundary[15 - tile] - timing.rotator)
    for op, (low, high) in fixed.items():
        x = high
        while x >= low and not free(x):
            x -= 1
        if x < low:
            return None
        take(x)
        times[op] = x

    deadline = {}
    for role, steps in chains.items():
        later = None
        for k in reversed(steps):
            if (k, role) in fixed:
                limit = times[(k, role)]
            elif later is None:
                if role == "Z" and tile < 4:
                    limit = pass_send[0 if layer_of(tile) < 2 else 1] - timing.rotator - 1
                else:
                    limit = 10 ** 6
            else:
                limit = later - timing.rotator - 1
            deadline[(k, role)] = limit
            later = limit

    pending = sorted((op for op in deadline if op not in fixed), key=lambda op: (deadline[op], op[0]))
    for k, role in pending:
        steps = chains[role]
        index = steps.index(k)
        release = arrival[k]
        if index == 0:
            if role == "Z" and tile >= 4:
                release = max(release, pass_send[0 if layer_of(tile) < 2 else 1] + LANE_DELAY + 1)
            else:
                release = max(release, element_of(role, tile) + 1)
        else:
            release = max(release, times[(steps[index - 1], role)] + timing.rotator + 1)
        x = release
        while x <= deadline[(k, role)] and not free(x):
            x += 1
        if x > deadline[(k, role)]:
            return None
        take(x)
        times[(k, role)] = x
    return times


def slack_order(timing, most_slack):
    # the shortest row first at the default width; the other widths only need a fit
    if timing.nmul == 5:
        for slack in range(most_slack + 1):
            for first_extra in range(slack, -1, -1):
                yield first_extra, slack - first_extra
    else:
        for rest in range(most_slack + 1):
            for first_extra in range(most_slack + 1):
                yield first_extra, rest


def search_row(timing, most_slack=12):
    base = timing.boundary + LANE_DELAY + timing.rotator
    for first_extra, rest in slack_order(timing, most_slack):
        # a later first step gives the row feed more room
        for combo in itertools.combinations_with_replacement(range(1, STEPS - 1), rest):
            steps = [base] * (STEPS - 1)
            steps[0] += first_extra
            for index in combo:
                steps[index] += 1
            boundary = [1]
            for length in steps:
                boundary.append(boundary[-1] + length)
            earliest = boundary[7] + timing.boundary + LANE_DELAY + timing.rotator + 1
            if not global_fit(timing, boundary, ()):
                continue
            # a tile that fails with the loosest target pass fails with every pass
            loose = [tile_rotations(timing, tile, boundary, (10 ** 6, 10 ** 6) if tile < 4 else (earliest, earliest))
                     for tile in range(TILES)]
            if None in loose:
                continue
            for first in range(earliest, earliest + 40):
                for second in range(first + 1, first + 4):
                    if not global_fit(timing, boundary, (first, second)):
                        continue
                    rotation = []
                    for tile in range(TILES):
                        times = tile_rotations(timing, tile, boundary, (first, second))
                        if times is None:
                            break
                        rotation.append(times)
                    if len(rotation) == TILES:
                        return finish_row(RowSchedule(timing, boundary, rotation, (first, second)))
    raise SystemExit(f"no row schedule within {most_slack} cycles of slack")


def finish_row(row):
    timing = row.timing
    ii = timing.interval
    row.recip = [row.boundary[k] + timing.boundary + 1 for k in range(STEPS)]
    row.bypass = [False] * STEPS
    for k in range(1, STEPS):
        feeder = row.rotation[owner(k)][(k - 1, critical_role(k - 1))]
        row.bypass[k] = feeder + timing.rotator == row.boundary[k]

    # element registers per role: each row keeps its own until its last read
    need = {role: 1 for role in ROLES}
    for tile in range(TILES):
        for role in ROLES:
            steps = [k for k in range(STEPS) if active(tile, k, role)]
            if role == "Z" and tile >= 4:
                first_write = row.pass_time(layer_of(tile)) + LANE_DELAY
                last_read = row.rotation[tile][(15, "Z")]
            elif role == "Z":
                first_write = element_of(role, tile)
                last_read = row.pass_time(layer_of(tile))
            else:
                column = element_of(role, tile)
                first_write = column
                if column == 0:
                    last_read = row.boundary[0]
                elif row.bypass[column]:
                    last_read = row.rotation[tile][(steps[-1], role)]
                else:
                    last_read = row.boundary[column]
            # rotations that write back end before the last read, by the dependence chain
            need[role] = max(need[role], -(-(last_read - first_write) // ii))
    row.slots = need

    # rotation registers: a beat used after its arrival cycle is kept in one
    row.rotreg = []
    count = 0
    for tile in range(TILES):
        owned = []
        assign = {}
        for k in range(STEPS):
            uses = [x for (step, role), x in row.rotation[tile].items() if step == k]
            if not uses or max(uses) == row.arrival(k):
                assign[k] = None
                continue
            phases = {x % ii for x in range(row.arrival(k) + 1, max(uses) + 1)}
            for index, taken in enumerate(owned):
                if not phases & taken:
                    taken |= phases
                    assign[k] = index
                    break
            else:
                owned.append(set(phases))
                assign[k] = len(owned) - 1
        count = max(count, len(owned))
        row.rotreg.append(assign)
    row.rotregs = count
    return row


# back-substitution

@dataclass
class Op:
    upper: bool
    fin: bool
    row: int
    column: int = -1
    time: int = None
    acc_source: str = None     # store, bypass, reg
    weight_source: str = None  # bypass, reg (MAC only)
    lane: str = None           # lane of the factor entry (MAC) or of the reciprocal (FIN)
    acc_reg: int = None        # register read
    acc_write: int = None      # register written with the result (MAC)
    weight_reg: int = None     # register read (MAC)
    weight_write: int = None   # register written with the result (FIN)
    alap: int = 0
    arrival: int = None        # lane cycle of the factor entry or reciprocal
    recip_reg: int = None

    @property
    def name(self):
        return f"{'U' if self.upper else 'D'} {'FIN' if self.fin else 'MAC'}({self.row}{'' if self.fin else ',' + str(self.column)})"


@dataclass
class BackSchedule:
    ops: list
    sends: dict          # (time, lane) -> (kind, row, column)
    captures: dict       # time -> ("01" or "23", register)
    start: int
    end: int
    accregs: int
    weightregs: int
    last_result: int
    recipregs: int = 0
    rows_before: int = 0
    reserve: object = None
    restart: int = None


class Reserve:
    def __init__(self):
        self.used = {}

    def free(self, key, cycle):
        return (key, cycle) not in self.used

    def take(self, key, cycle, what):
        if (key, cycle) in self.used:
            raise AssertionError(f"{key} at {cycle}: {self.used[(key, cycle)]} and {what}")
        self.used[(key, cycle)] = what


def row_phase_reserve(row, rows_before):
    """Resources used by the row phase of the last row and the rows before it, relative to the last row."""
    timing = row.timing
    reserve = Reserve()
    for back in range(rows_before + 1):
        shift = -back * timing.interval
        for tile in range(TILES):
            for (k, role), x in row.rotation[tile].items():
                for i in range(timing.issue):
                    reserve.take(("rot", tile), x + shift + i, f"row -{back} rot {k}{role}")
                reserve.take(("read", tile), x + shift, f"row -{back} rot {k}{role}")
            for k in (tile, 15 - tile):
                reserve.take(("bnd", tile), row.boundary[k] + shift, f"row -{back} step {k}")
                reserve.take(("po", tile), row.boundary[k] + timing.boundary + shift, f"row -{back} step {k}")
            if tile < 4:
                reserve.take(("po", tile), row.pass_time(tile) + shift, f"row -{back} pass")
        for k in range(STEPS):
            reserve.take("bc", row.arrival(k) + shift, f"row -{back} rotation {k}")
        for send in row.pass_send:
            reserve.take("bc", send + LANE_DELAY + shift, f"row -{back} pass")
            reserve.take("rf", send + LANE_DELAY + shift, f"row -{back} pass")
        for x in range(FEED_FIRST, FEED_LAST + 1):
            reserve.take("rf", x + shift, f"row -{back} feed")
    for tile in range(TILES):
        for k in (tile, 15 - tile):
            reserve.take(("bnd", tile), row.recip[k], f"reciprocal {k}")
    return reserve


def schedule_back(row):
    timing = row.timing
    lr = timing.rotator
    rows_before = -(-(max(max(t.values()) for t in row.rotation) + lr) // timing.interval)
    reserve = row_phase_reserve(row, rows_before)

    # readiness after the last row
    z_ready = {}
    for k in range(STEPS):
        tiles = range(4, 8) if k >= 8 else range(4)
        z_ready[k] = max(row.rotation[t][(k, "Z")] for t in tiles) + lr + 1
    r_ready = {}
    for j in range(STEPS):
        for k in range(j):
            r_ready[(k, j)] = row.rotation[owner(j)][(k, column_role(j))] + lr + 1
    recip_ready = {k: row.recip[k] + timing.boundary + 1 for k in range(STEPS)}

    ops = []
    rows = {}
    for k in range(15, -1, -1):
        chain = []
        for j in range(15, k, -1):
            chain.append(Op(k >= 8, False, k, j))
        chain.append(Op(k >= 8, True, k))
        rows[k] = chain
        ops += chain
    fin = {k: rows[k][-1] for k in range(STEPS)}

    def cross(k, j):
        return k < 8 <= j

    def weight_delay(k, j):
        # own result straight from the rotator, or a crossing result from the lower layers' lanes
        return lr + LANE_DELAY + 2 if cross(k, j) else lr

    # as-soon-as-possible times without resources, then the latest times that keep the end
    asap = {}
    for k in range(15, -1, -1):
        previous = None
        for op in rows[k]:
            start = z_ready[k] if previous is None else asap[id(previous)] + lr
            if op.fin:
                start = max(start, recip_ready[k] + LANE_DELAY)
            else:
                start = max(start, asap[id(fin[op.column])] + weight_delay(k, op.column),
                            r_ready[(k, op.column)] + LANE_DELAY)
            asap[id(op)] = start
            previous = op
    end = max(asap[id(op)] for op in ops) + lr
    users = {k: [op for other in range(k) for op in rows[other] if not op.fin and op.column == k] for k in range(STEPS)}
    alap = {}
    for k in range(STEPS):
        for index in range(len(rows[k]) - 1, -1, -1):
            op = rows[k][index]
            latest = end - lr
            if index + 1 < len(rows[k]):
                latest = min(latest, alap[id(rows[k][index + 1])] - lr)
            if op.fin:
                for user in users[k]:
                    latest = min(latest, alap[id(user)] - weight_delay(user.row, k))
            alap[id(op)] = latest
    for op in ops:
        op.alap = alap[id(op)]

    sends = {}
    captures = {}
    group_tiles = {True: range(4, 8), False: range(4)}
    position = {id(op): (k, index) for k in rows for index, op in enumerate(rows[k])}

    def previous_of(op):
        k, index = position[id(op)]
        return rows[k][index - 1] if index else None

    def try_place(op, c):
        tiles = group_tiles[op.upper]
        if any(not reserve.free(("rot", t), c) for t in tiles):
            return False
        previous = previous_of(op)
        if previous is None:
            if c < z_ready[op.row] or any(not reserve.free(("read", t), c) for t in tiles):
                return False
            acc_source = "store"
        else:
            if c < previous.time + lr:
                return False
            acc_source = "bypass" if c == previous.time + lr else "reg"
        need = []
        if op.fin:
            sender = owner(op.row)
            earliest = recip_ready[op.row] + LANE_DELAY
            item = ("recip", op.row, op.row)
            if op.upper:
                need += [(("po", 4), c + lr), (("po", 5), c + lr), (("po", 6), c + lr + 1), (("po", 7), c + lr + 1),
                         ("bc", c + lr + LANE_DELAY), ("rf", c + lr + LANE_DELAY),
                         ("bc", c + lr + LANE_DELAY + 1), ("rf", c + lr + LANE_DELAY + 1)]
            else:
                need += [(("po", t), c + lr) for t in range(4)]
            weight_source = None
            window = RECIP_WINDOW
        else:
            source = fin[op.column]
            if source.time is None:
                return False
            ready = source.time + weight_delay(op.row, op.column)
            if c < ready:
                return False
            weight_source = "bypass" if c == ready and not cross(op.row, op.column) else "reg"
            sender = owner(op.column)
            earliest = r_ready[(op.row, op.column)] + LANE_DELAY
            item = ("entry", op.row, op.column)
            window = 0
        if any(not reserve.free(key, cycle) for key, cycle in need):
            return False
        arrival = lane = None
        for a in range(c, max(earliest, c - window) - 1, -1):
            if not reserve.free(("po", sender), a - LANE_DELAY):
                continue
            if not op.fin and not reserve.free(("read", sender), a - LANE_DELAY):
                continue
            lane = next((name for name in ("bc", "rf") if reserve.free(name, a)), None)
            if lane is not None:
                arrival = a
                break
        if arrival is None:
            return False
        for t in tiles:
            reserve.take(("rot", t), c, op.name)
            if acc_source == "store":
                reserve.take(("read", t), c, op.name)
        for key, cycle in need:
            reserve.take(key, cycle, op.name)
        reserve.take(("po", sender), arrival - LANE_DELAY, op.name)
        if not op.fin:
            reserve.take(("read", sender), arrival - LANE_DELAY, op.name)
        reserve.take(lane, arrival, op.name)
        sends[(arrival - LANE_DELAY, lane)] = item
        op.time = c
        op.arrival = arrival
        op.acc_source = acc_source
        op.weight_source = weight_source
        op.lane = lane
        return True

    pending = sorted(ops, key=lambda op: op.alap)
    c = min(min(z_ready.values()), min(recip_ready.values()))
    while pending:
        issued = set()
        for op in list(pending):
            if op.upper in issued:
                continue
            previous = previous_of(op)
            if previous is not None and previous.time is None:
                continue
            if try_place(op, c):
                issued.add(op.upper)
                pending.remove(op)
        c += 1
        if c > 100000:
            raise SystemExit("back-substitution does not schedule")

    # registers: accumulators between operations, and the new weights kept for later use
    acc_spans = {True: [], False: []}
    for k in range(STEPS):
        for index in range(1, len(rows[k])):
            op = rows[k][index]
            if op.acc_source == "reg":
                acc_spans[op.upper].append((rows[k][index - 1].time + lr, op.time, rows[k][index - 1], op))
    weight_spans = {True: [], False: []}
    for j in range(STEPS):
        source = fin[j]
        for group in (True, False):
            users = [op for k in rows for op in rows[k]
                     if not op.fin and op.column == j and op.upper == group and op.weight_source == "reg"]
            if group == source.upper:
                if not users and not source.upper:
                    continue
                written = source.time + lr
                last = max([op.time for op in users] + [written + 1])
            else:
                if not users:
                    continue
                written = source.time + lr + LANE_DELAY
                last = max(op.time for op in users)
            weight_spans[group].append((written, last, source, users))

    def allocate(spans):
        spans.sort(key=lambda span: span[0])
        ends = []
        result = []
        for span in spans:
            for index, end in enumerate(ends):
                if end <= span[0]:
                    ends[index] = span[1]
                    result.append((span, index))
                    break
            else:
                ends.append(span[1])
                result.append((span, len(ends) - 1))
        return result, len(ends)

    recip_spans = {True: [], False: []}
    for op in ops:
        if op.fin and op.arrival < op.time:
            recip_spans[op.upper].append((op.arrival, op.time, op))
    recipregs = 0
    for group in (True, False):
        result, count = allocate(recip_spans[group])
        recipregs = max(recipregs, count)
        for (arrival, time, op), index in result:
            op.recip_reg = index
    accregs = 0
    for group in (True, False):
        result, count = allocate(acc_spans[group])
        accregs = max(accregs, count)
        for (written, read, producer, consumer), index in result:
            producer.acc_write = index
            consumer.acc_reg = index
    weightregs = 0
    for group in (True, False):
        result, count = allocate(weight_spans[group])
        weightregs = max(weightregs, count)
        for (written, last, source, users), index in result:
            if group == source.upper:
                source.weight_write = index
            else:
                captures[source.time + lr + LANE_DELAY] = ("01", index)
                captures[source.time + lr + LANE_DELAY + 1] = ("23", index)
            for op in users:
                op.weight_reg = index
    start = min(list(sends) + [(min(op.time for op in ops), "")])[0]
    last_result = max(op.time for op in ops if op.fin) + lr
    end = max(max(op.time for op in ops) + lr + 2, max(captures) + 1)
    return BackSchedule(ops, sends, captures, start, end, accregs, weightregs, last_result,
                        recipregs, rows_before, reserve)


def store_reads(back):
    reads = {}
    for (time, lane), (kind, k, j) in back.sends.items():
        if kind == "entry":
            key = (owner(j), store_address(column_role(j), k))
            reads[key] = max(reads.get(key, time), time)
    for op in back.ops:
        if op.acc_source == "store":
            tiles = range(4, 8) if op.upper else range(4)
            for t in tiles:
                key = (t, store_address("Z", op.row))
                reads[key] = max(reads.get(key, op.time), op.time)
    return reads


def find_restart(row, back):
    # earliest start of the next solve's element 0, relative to the last row's
    timing = row.timing
    reads = store_reads(back)
    last_issue = max(max(t.values()) for t in row.rotation)
    restart = last_issue + 2
    while True:
        trial = Reserve()
        trial.used = dict(back.reserve.used)
        clash = False
        try:
            for n in range(back.rows_before + 1):
                shift = restart + n * timing.interval
                for tile in range(TILES):
                    for (k, role), x in row.rotation[tile].items():
                        for i in range(timing.issue):
                            trial.take(("rot", tile), x + shift + i, "next")
                        trial.take(("read", tile), x + shift, "next")
                    for k in (tile, 15 - tile):
                        trial.take(("bnd", tile), row.boundary[k] + shift, "next")
                        trial.take(("po", tile), row.boundary[k] + timing.boundary + shift, "next")
                    if tile < 4:
                        trial.take(("po", tile), row.pass_time(tile) + shift, "next")
                for k in range(STEPS):
                    trial.take("bc", row.arrival(k) + shift, "next")
                for send in row.pass_send:
                    trial.take("bc", send + LANE_DELAY + shift, "next")
                    trial.take("rf", send + LANE_DELAY + shift, "next")
                for x in range(FEED_FIRST, FEED_LAST + 1):
                    trial.take("rf", x + shift, "next")
        except AssertionError:
            clash = True
        if not clash:
            for tile in range(TILES):
                for (k, role), x in row.rotation[tile].items():
                    key = (tile, store_address(role, k))
                    if key in reads and reads[key] > restart + x + timing.rotator:
                        clash = True
        if not clash:
            return restart
        restart += 1


def describe(row, back, verbose=False):
    timing = row.timing
    print(f"latencies: boundary {timing.boundary}, rotator {timing.rotator}, issue {timing.issue}, interval {timing.interval}")
    steps = [row.boundary[k + 1] - row.boundary[k] for k in range(STEPS - 1)]
    print(f"boundary issue {row.boundary}")
    print(f"step latency {steps}, largest {max(steps)}, mean {sum(steps) / len(steps):.2f}")
    print(f"slots {row.slots}, rotation registers {row.rotregs}")
    print(f"back-substitution {back.start}..{back.end}, last result {back.last_result}, "
          f"accumulators {back.accregs}, weight registers {back.weightregs}")
    print(f"next solve from {back.restart}: solve interval {(47 * timing.interval + back.restart)}")
    for op in sorted(back.ops, key=lambda op: op.time) if verbose else []:
        print(f"  {op.time:4d} {op.name:14s} acc {op.acc_source}{'' if op.acc_reg is None else op.acc_reg} "
              f"w {op.weight_source}{'' if op.weight_reg is None else op.weight_reg} lane {op.lane} alap {op.alap}")


# tables

def width(count):
    return max(1, (count - 1).bit_length())


def dropped(row, tile, step, role):
    # the last rotation of a column feeds the boundary unit straight from the rotator, and the
    # running target dies after step 15, so neither is written back to its element register
    steps = [k for k in range(STEPS) if active(tile, k, role)]
    if step != steps[-1]:
        return False
    if role == "Z":
        return upper(tile)
    return row.bypass[element_of(role, tile)]


def row_tables(row):
    timing = row.timing
    ii = timing.interval
    tables = [[{} for phase in range(ii)] for tile in range(TILES)]

    def put(tile, time, fields):
        assert time >= 0, (tile, time, fields)
        entry = tables[tile][time % ii]
        for name in fields:
            assert name not in entry, (tile, time, name, entry)
        entry.update(fields)

    def slot(role, offset):
        return offset % row.slots[role]

    for tile in range(TILES):
        for k in (tile, 15 - tile):
            role = column_role(k)
            offset = row.boundary[k] // ii
            put(tile, row.boundary[k], {"bnd_valid": 1, "bnd_step": k, "bnd_row": offset,
                                        "bnd_slot": slot(role, offset), "bnd_bypass": int(row.bypass[k])})
            put(tile, row.recip[k], {"rcp_valid": 1, "rcp_step": k, "rcp_row": row.recip[k] // ii})
        for (k, role), x in row.rotation[tile].items():
            offset = x // ii
            register = row.rotreg[tile][k]
            put(tile, x, {"rot_valid": 1, "rot_step": k, "rot_role": ROLES.index(role), "rot_row": offset,
                          "rot_slot": slot(role, offset), "rot_direct": int(x == row.arrival(k)),
                          "rot_reg": 0 if register is None else register,
                          "rot_drop": int(dropped(row, tile, k, role))})
        for k in range(STEPS):
            if row.rotreg[tile][k] is not None:
                put(tile, row.arrival(k), {"cap_valid": 1, "cap_reg": row.rotreg[tile][k]})
        when = row.pass_time(layer_of(tile)) + (LANE_DELAY if upper(tile) else 0)
        put(tile, when, {"pass_valid": 1, "pass_row": when // ii, "pass_slot": slot("Z", when // ii)})
    return tables


def back_table(row, back):
    lr = row.timing.rotator
    length = back.end - back.start + 1
    table = [{} for beat in range(length)]

    def put(time, fields):
        beat = time - back.start
        assert 0 <= beat < length, (time, fields)
        entry = table[beat]
        for name in fields:
            assert name not in entry, (time, name, entry)
        entry.update(fields)

    for op in back.ops:
        group = "u_" if op.upper else "d_"
        fields = {"valid": 1, "fin": int(op.fin), "row": op.row % 8, "column": max(op.column, 0),
                  "acc_src": ("store", "bypass", "reg").index(op.acc_source),
                  "acc_reg": op.acc_reg or 0}
        if op.fin:
            fields["w_write_valid"] = int(op.weight_write is not None)
            fields["w_write"] = op.weight_write or 0
            if op.arrival == op.time:
                fields["lane"] = ("bc", "rf").index(op.lane)
            else:
                fields["rcp_src"] = 1
                fields["rcp_reg"] = op.recip_reg
                put(op.arrival, {group + "rcap_valid": 1, group + "rcap_lane": ("bc", "rf").index(op.lane),
                                 group + "rcap_reg": op.recip_reg})
        else:
            fields["lane"] = ("bc", "rf").index(op.lane)
            fields["w_src"] = ("bypass", "reg").index(op.weight_source)
            fields["w_reg"] = op.weight_reg or 0
            fields["acc_write_valid"] = int(op.acc_write is not None)
            fields["acc_write"] = op.acc_write or 0
        put(op.time, {group + name: value for name, value in fields.items()})
    for (time, lane), (kind, k, j) in back.sends.items():
        put(time, {lane + "_kind": 1 if kind == "entry" else 2, lane + "_row": k, lane + "_column": j})
    for time, (half, register) in back.captures.items():
        put(time, {"cap" + half + "_valid": 1, "cap" + half + "_reg": register})
    return table


def row_fields(widths):
    return [("bnd_valid", 1), ("bnd_step", 4), ("bnd_row", widths["row"]), ("bnd_slot", widths["slot"]),
            ("bnd_bypass", 1), ("rcp_valid", 1), ("rcp_step", 4), ("rcp_row", widths["row"]),
            ("rot_valid", 1), ("rot_step", 4), ("rot_role", 2), ("rot_row", widths["row"]),
            ("rot_slot", widths["slot"]), ("rot_direct", 1), ("rot_reg", widths["rotreg"]), ("rot_drop", 1),
            ("cap_valid", 1), ("cap_reg", widths["rotreg"]),
            ("pass_valid", 1), ("pass_row", widths["row"]), ("pass_slot", widths["slot"])]


def back_fields(widths):
    fields = []
    for group in ("u_", "d_"):
        fields += [(group + "valid", 1), (group + "fin", 1), (group + "row", 3), (group + "column", 4),
                   (group + "acc_src", 2), (group + "acc_reg", widths["acc"]),
                   (group + "acc_write_valid", 1), (group + "acc_write", widths["acc"]),
                   (group + "w_src", 1), (group + "w_reg", widths["weight"]),
                   (group + "w_write_valid", 1), (group + "w_write", widths["weight"]),
                   (group + "lane", 1), (group + "rcp_src", 1), (group + "rcp_reg", widths["recip"]),
                   (group + "rcap_valid", 1), (group + "rcap_lane", 1), (group + "rcap_reg", widths["recip"])]
    for lane in ("bc_", "rf_"):
        fields += [(lane + "kind", 2), (lane + "row", 4), (lane + "column", 4)]
    fields += [("cap01_valid", 1), ("cap01_reg", widths["weight"]), ("cap23_valid", 1), ("cap23_reg", widths["weight"])]
    return fields


@dataclass
class Variant:
    row: RowSchedule
    back: BackSchedule
    rows: list
    beats: list

    @property
    def nmul(self):
        return self.row.timing.nmul


def build(nmul, boundary, rotator):
    timing = timing_for(nmul, boundary, rotator)
    row = search_row(timing)
    back = schedule_back(row)
    back.restart = find_restart(row, back)
    return Variant(row, back, row_tables(row), back_table(row, back))


def variant_constants(variant):
    row = variant.row
    back = variant.back
    timing = row.timing
    trigger = back.start - 1
    depth = max(max(x for t in row.rotation for x in t.values()), max(row.recip), trigger,
                max(row.pass_time(l) + LANE_DELAY for l in range(LAYERS))) // timing.interval + 1
    return {
        "ROW_INTERVAL": timing.interval,
        "BOUNDARY_LATENCY": timing.boundary,
        "ROTATOR_LATENCY": timing.rotator,
        "ISSUE_ROT": timing.issue,
        "SLOTS_A": row.slots["A"],
        "SLOTS_B": row.slots["B"],
        "SLOTS_Z": row.slots["Z"],
        "ROTATION_REGS": row.rotregs,
        "ROW_DEPTH": depth,
        "BACK_PHASE": trigger % timing.interval,
        "BACK_ROW": trigger // timing.interval,
        "BACK_BEATS": len(variant.beats),
        "ACC_REGS": back.accregs,
        "WEIGHT_REGS": back.weightregs,
        "RECIP_REGS": max(back.recipregs, 1),
        "RESTART": back.restart,
    }


def common_widths(variants):
    constants = [variant_constants(v) for v in variants]
    return {
        "row": width(max(c["ROW_DEPTH"] for c in constants)),
        "slot": width(max(max(c["SLOTS_A"], c["SLOTS_B"], c["SLOTS_Z"]) for c in constants)),
        "rotreg": width(max(c["ROTATION_REGS"] for c in constants)),
        "acc": width(max(c["ACC_REGS"] for c in constants)),
        "weight": width(max(c["WEIGHT_REGS"] for c in constants)),
        "recip": width(max(c["RECIP_REGS"] for c in constants)),
        "phase": width(max(c["ROW_INTERVAL"] for c in constants)),
        "beat": width(max(c["BACK_BEATS"] for c in constants) + 1),
    }


def check_fits(fields, entry, where):
    sizes = dict(fields)
    for name, value in entry.items():
        if name not in sizes:
            raise SystemExit(f"{where}: no field {name}")
        if not 0 <= value < (1 << sizes[name]):
            raise SystemExit(f"{where}: {name} = {value} does not fit {sizes[name]} bits")


def struct_text(name, fields):
    lines = [f"  typedef struct packed {{"]
    for field_name, bits in fields:
        kind = "logic" if bits == 1 else f"logic [{bits - 1}:0]"
        lines.append(f"    {kind} {field_name};")
    lines.append(f"  }} {name};")
    return lines


def packed(fields, entry):
    value = 0
    for name, bits in fields:
        value = (value << bits) | entry.get(name, 0)
    return value


def package_text(variants):
    widths = common_widths(variants)
    rows = row_fields(widths)
    beats = back_fields(widths)
    row_bits = sum(bits for name, bits in rows)
    beat_bits = sum(bits for name, bits in beats)
    latencies = ", ".join(f"ROT_NMUL {v.nmul}: boundary {v.row.timing.boundary}, rotator {v.row.timing.rotator}"
                          for v in variants)
    lines = ["// generated by model/array_schedule.py --write, do not edit",
             f"// unit latencies {latencies}",
             "package qr_schedule_pkg;", ""]
    for name in ("phase", "beat", "row", "slot", "rotreg", "acc", "weight", "recip"):
        lines.append(f"  localparam int {name.upper()}_W = {widths[name]};")
    lines.append("")
    for name in variant_constants(variants[0]):
        lines += [f"  function automatic int {name.lower()}(input int nmul);",
                  "    case (nmul)"]
        for variant in variants[1:]:
            lines.append(f"      {variant.nmul}: return {variant_constants(variant)[name]};")
        lines += [f"      default: return {variant_constants(variants[0])[name]};",
                  "    endcase", "  endfunction", ""]
    lines += struct_text("row_entry_t", rows) + [""]
    lines += struct_text("back_entry_t", beats) + [""]

    lines += ["  function automatic row_entry_t row_entry(input int nmul, input logic [2:0] tile, "
              "input logic [PHASE_W-1:0] phase);",
              "    logic [PHASE_W+2:0] key;",
              "    key = {tile, phase};",
              "    case (nmul)"]
    for variant in variants:
        ii = variant.row.timing.interval
        lines += [f"      {variant.nmul}: begin", "        case (key)"]
        for tile in range(TILES):
            for phase in range(ii):
                entry = variant.rows[tile][phase]
                if entry:
                    check_fits(rows, entry, f"row table {variant.nmul} tile {tile} phase {phase}")
                    key = (tile << widths["phase"]) | phase
                    lines.append(f"          {3 + widths['phase']}'d{key}: return {row_bits}'h{packed(rows, entry):x};")
        lines += ["          default: return '0;", "        endcase", "      end"]
    lines += ["      default: return '0;", "    endcase", "  endfunction", ""]

    lines += ["  function automatic back_entry_t back_entry(input int nmul, input logic [BEAT_W-1:0] beat);",
              "    case (nmul)"]
    for variant in variants:
        lines += [f"      {variant.nmul}: begin", "        case (beat)"]
        for index, entry in enumerate(variant.beats):
            if entry:
                check_fits(beats, entry, f"back table {variant.nmul} beat {index}")
                lines.append(f"          {widths['beat']}'d{index}: return {beat_bits}'h{packed(beats, entry):x};")
        lines += ["          default: return '0;", "        endcase", "      end"]
    lines += ["      default: return '0;", "    endcase", "  endfunction", "", "endpackage"]
    return "\n".join(lines) + "\n"


def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(w) for w in widths)}")
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'* -' if index == 0 else '  -'} {cell}")
    return lines


def doc_tables(variant):
    row = variant.row
    back = variant.back
    timing = row.timing
    lines = ["Steps of a row", "", *list_table(
        ["Step", "Pivot tile", "Boundary issue", "Rotation at the tiles", "Step latency"],
        [[str(k), str(owner(k)), str(row.boundary[k]), str(row.arrival(k)),
          str(row.boundary[k + 1] - row.boundary[k]) if k < STEPS - 1 else ""] for k in range(STEPS)]), ""]
    rotations = []
    for tile in range(TILES):
        ops = sorted(row.rotation[tile].items(), key=lambda item: item[1])
        rotations.append([str(tile), ", ".join(f"{x} ({k}{role})" for (k, role), x in ops)])
    lines += ["Rotations of each tile", "", *list_table(["Tile", "Issue times (step and column)"], rotations, [8, 92]), ""]
    events = {}

    def add(time, column, text):
        events.setdefault(time, ["", "", "", ""])
        cell = events[time][column]
        events[time][column] = text if not cell else cell + ", " + text

    for op in back.ops:
        text = f"FIN({op.row})" if op.fin else f"MAC({op.row},{op.column})"
        add(op.time, 0 if op.upper else 1, text)
    for (time, lane), (kind, k, j) in back.sends.items():
        text = f"R[{k}][{j}]" if kind == "entry" else f"1/R[{k}][{k}]"
        add(time + LANE_DELAY, 2 if lane == "bc" else 3, text)
    for op in back.ops:
        if op.fin and op.upper:
            add(op.time + timing.rotator + LANE_DELAY, 2, f"Wn[{op.row}][0]")
            add(op.time + timing.rotator + LANE_DELAY, 3, f"Wn[{op.row}][1]")
            add(op.time + timing.rotator + LANE_DELAY + 1, 2, f"Wn[{op.row}][2]")
            add(op.time + timing.rotator + LANE_DELAY + 1, 3, f"Wn[{op.row}][3]")
    beats = [[str(time)] + cells for time, cells in sorted(events.items())]
    lines += ["Back-substitution", "", *list_table(
        ["Cycle", "Tiles 4 to 7 issue", "Tiles 0 to 3 issue", "Broadcast lane", "Row feed lane"],
        beats, [8, 18, 18, 28, 28]), ""]
    return "\n".join(lines)


def unit_latencies(args, nmul):
    boundary = args.boundary_latency
    rotator = args.rotator_latency
    if boundary is None:
        boundary = unit_latency(os.path.join(ROOT, "rtl", "tile", "qr_boundary.sv"), nmul)
    if rotator is None:
        rotator = unit_latency(os.path.join(ROOT, "rtl", "tile", "qr_rotator.sv"), nmul)
    return boundary, rotator


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--boundary-latency", type=int, help="default: LATENCY of qr_boundary")
    parser.add_argument("--rotator-latency", type=int, help="default: LATENCY of qr_rotator")
    parser.add_argument("--write", action="store_true", help="write the package")
    parser.add_argument("--verbose", action="store_true", help="list the back-substitution")
    parser.add_argument("--doc", action="store_true", help="print the tables of the array chapter")
    args = parser.parse_args()
    variants = [build(nmul, *unit_latencies(args, nmul)) for nmul in NMULS]
    if args.doc:
        print(doc_tables(variants[0]))
        return
    for variant in variants:
        print(f"ROT_NMUL {variant.nmul}")
        describe(variant.row, variant.back, args.verbose)
    text = package_text(variants)
    if args.write:
        with open(PACKAGE, "w") as out:
            out.write(text)
        print(f"wrote {os.path.relpath(PACKAGE, ROOT)}")
    elif not os.path.exists(PACKAGE) or open(PACKAGE).read() != text:
        raise SystemExit(f"{os.path.relpath(PACKAGE, ROOT)} differs from the schedule: run with --write")


if __name__ == "__main__":
    main()
