#!/usr/bin/env python3
"""Cycle model of the QR array driven by the schedule tables, checked against the reference model."""

import argparse
import collections
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import array_schedule as schedule
import pre_model as model

ROLES = schedule.ROLES
KIND = {"start": 1, "elem": 2, "rot": 3, "pass": 4, "entry": 5, "recip": 6, "weight": 7}


class ScheduleError(Exception):
    pass


def fail(cycle, tile, text):
    raise ScheduleError(f"cycle {cycle}, tile {tile}: {text}")


class Beat:
    """One lane beat: kind, two tag fields, a value and the label of what it is."""

    def __init__(self, kind, high, low, value, label):
        self.kind = kind
        self.high = high
        self.low = low
        self.value = value
        self.label = label


class Tile:
    def __init__(self, index, variant):
        self.index = index
        self.variant = variant
        constants = schedule.variant_constants(variant)
        self.constants = constants
        self.interval = constants["ROW_INTERVAL"]
        self.slots = {"A": constants["SLOTS_A"], "B": constants["SLOTS_B"], "Z": constants["SLOTS_Z"]}
        self.upper = index >= 4
        self.layer = index % 4
        self.phase = 0
        self.count = {role: 0 for role in ROLES}
        self.flags = [None] * constants["ROW_DEPTH"]
        self.beat = None
        self.rf = None
        self.bc = None
        self.po = None
        self.store = [None] * 23
        self.diag = [None, None]
        self.elem = {role: [None] * self.slots[role] for role in ROLES}
        self.rotreg = [None] * max(constants["ROTATION_REGS"], 1)
        self.lam = None
        self.own_recip = [None, None]
        self.recip = [None] * constants["RECIP_REGS"]
        self.acc = [None] * max(constants["ACC_REGS"], 1)
        self.weight = [None] * max(constants["WEIGHT_REGS"], 1)
        self.late = None
        self.boundary_pipe = []
        self.rotator_pipe = []
        self.last_rot = -100

    def slot(self, role, back):
        return (self.count[role] - back) % self.slots[role]


def step_tile(tile, cycle):
    """Advance one tile by one cycle; return its next output register beat."""
    timing = tile.variant.row.timing
    entry = collections.defaultdict(int, tile.variant.rows[tile.index][tile.phase])
    back = collections.defaultdict(int, tile.variant.beats[tile.beat] if tile.beat is not None else {})
    group = "u_" if tile.upper else "d_"
    t = tile.index
    writes = []
    po_next = []

    def flag(offset):
        return tile.flags[offset]

    def need(condition, text):
        if not condition:
            fail(cycle, t, text)

    def lane_beat(lane):
        return tile.bc if lane == 0 else tile.rf

    # unit outputs this cycle
    boundary_out = None
    if tile.boundary_pipe and tile.boundary_pipe[0][0] == cycle:
        boundary_out = tile.boundary_pipe.pop(0)[1]
    rotator_out = None
    if tile.rotator_pipe and tile.rotator_pipe[0][0] == cycle:
        rotator_out = tile.rotator_pipe.pop(0)[1]

    # boundary issue
    issue = None
    if entry.get("bnd_valid") and flag(entry["bnd_row"]) and flag(entry["bnd_row"])["valid"]:
        row = flag(entry["bnd_row"])
        k = entry["bnd_step"]
        role = schedule.column_role(k)
        sel = ROLES.index(role)
        if row["first"]:
            need(tile.lam is not None and tile.lam[1] == ("lambda", row["solve"]), f"lambda for row {row['uid']}")
            d = (tile.lam[0], ("D", row["solve"], k, 0))
        else:
            d = tile.diag[sel]
        need(d is not None and d[1] == ("D", row["solve"], k, row["n"]), f"step {k} diagonal {d and d[1]}")
        if entry["bnd_bypass"]:
            need(rotator_out is not None and rotator_out["op"] == "rot", f"step {k} bypass without a rotation")
            x = (rotator_out["e"], rotator_out["e_label"])
        else:
            x = tile.elem[role][tile.slot(role, entry["bnd_slot"])]
        need(x is not None and x[1] == ("x", row["uid"], k, k), f"step {k} element {x and x[1]} row {row['uid']}")
        c, s, d_new = model.boundary(d[0], x[0])
        issue = {"recip": False, "sel": sel, "k": k, "row": row, "c": c, "s": s, "d": d_new,
                 "label": ("rot", row["uid"], k)}
    if entry.get("rcp_valid") and flag(entry["rcp_row"]) and flag(entry["rcp_row"])["valid"] \
            and flag(entry["rcp_row"])["last"]:
        need(issue is None, "two boundary operations")
        row = flag(entry["rcp_row"])
        k = entry["rcp_step"]
        sel = ROLES.index(schedule.column_role(k))
        d = tile.diag[sel]
        need(d is not None and d[1] == ("D", row["solve"], k, 48), f"reciprocal {k} diagonal {d and d[1]}")
        if d[0] == 0:
            value = (0, 0, 1)
        else:
            y, h, m = model.rsqrt(d[0] * d[0], 36)
            value = (y, h, 0)
        issue = {"recip": True, "sel": sel, "k": k, "value": value, "label": ("rcp", row["solve"], k)}
    if issue is not None:
        tile.boundary_pipe.append((cycle + timing.boundary, issue))

    # rotator issue
    op = None
    if entry.get("rot_valid") and flag(entry["rot_row"]) and flag(entry["rot_row"])["valid"]:
        row = flag(entry["rot_row"])
        k = entry["rot_step"]
        role = ROLES[entry["rot_role"]]
        column = schedule.element_of(role, t)
        if entry["rot_direct"]:
            rotation = tile.bc
            need(rotation is not None and rotation.kind == KIND["rot"], f"rotation {k} not on the lane")
            rotation = (rotation.value, rotation.label)
        else:
            rotation = tile.rotreg[entry["rot_reg"]]
        need(rotation is not None and rotation[1] == ("rot", row["uid"], k), f"rotation {k} is {rotation and rotation[1]}")
        address = schedule.store_address(role, k)
        if role == "Z":
            name = ("Z", row["solve"], k, tile.layer)
            e_name = ("t", row["uid"], tile.layer)
        else:
            name = ("R", row["solve"], k, column)
            e_name = ("x", row["uid"], column)
        if row["first"]:
            f = ((0, 0), name + (0,))
        else:
            f = tile.store[address]
        need(f is not None and f[1] == name + (row["n"],), f"factor {name} is {f and f[1]}, row {row['n']}")
        slot = tile.slot(role, entry["rot_slot"])
        e = tile.elem[role][slot]
        need(e is not None and e[1] == e_name + (k,), f"rotation {k}{role} element {e and e[1]}, want {e_name + (k,)}")
        c, s_re, s_im = rotation[0]
        f_new, e_new = model.rotate(c, (s_re, s_im), f[0], e[0])
        op = {"op": "rot", "address": address, "f": f_new, "f_label": name + (row["n"] + 1,),
              "role": role, "slot": None if entry["rot_drop"] else slot, "e": e_new, "e_label": e_name + (k + 1,)}
    if back.get(group + "valid"):
        need(op is None, "row and back-substitution operations meet")
        solve = tile.back_solve
        k = back[group + "row"] + (8 if tile.upper else 0)
        layer = tile.layer
        if back[group + "acc_src"] == 0:
            z = tile.store[schedule.store_address("Z", k)]
            need(z is not None and z[1] == ("Z", solve, k, layer, 48), f"accumulator start {z and z[1]}")
            acc = ((z[0][0] << 15, z[0][1] << 15), ("acc", solve, k, layer, 15))
        elif back[group + "acc_src"] == 1:
            need(rotator_out is not None and rotator_out["op"] == "mac", "accumulator bypass")
            acc = (rotator_out["acc"], rotator_out["acc_label"])
        else:
            acc = tile.acc[back[group + "acc_reg"]]
        if back[group + "fin"]:
            need(acc is not None and acc[1] == ("acc", solve, k, layer, k), f"FIN({k}) accumulator {acc and acc[1]}")
            if back[group + "rcp_src"]:
                recip = tile.recip[back[group + "rcp_reg"]]
            else:
                beat = lane_beat(back[group + "lane"])
                need(beat is not None and beat.kind == KIND["recip"], "reciprocal not on the lane")
                recip = (beat.value, beat.label)
            need(recip is not None and recip[1] == ("rcp", solve, k), f"FIN({k}) reciprocal {recip and recip[1]}")
            y, h, zero = recip[0]
            if zero:
                w = (0, 0)
            else:
                w = tuple(model.rs(model.rs(a, 15, 18) * y, 17 - h, 16) for a in acc[0])
            op = {"op": "fin", "w": w, "w_label": ("W", solve, k, layer), "k": k,
                  "write": back[group + "w_write"] if back[group + "w_write_valid"] else None}
        else:
            j = back[group + "column"]
            need(acc is not None and acc[1] == ("acc", solve, k, layer, j), f"MAC({k},{j}) accumulator {acc and acc[1]}")
            beat = lane_beat(back[group + "lane"])
            need(beat is not None and beat.kind == KIND["entry"] and beat.label == ("R", solve, k, j, 48),
                 f"MAC({k},{j}) factor entry {beat and beat.label}")
            if back[group + "w_src"] == 0:
                need(rotator_out is not None and rotator_out["op"] == "fin", "weight bypass")
                w = (rotator_out["w"], rotator_out["w_label"])
            else:
                w = tile.weight[back[group + "w_reg"]]
            need(w is not None and w[1] == ("W", solve, j, layer), f"MAC({k},{j}) weight {w and w[1]}")
            r_re, r_im = beat.value
            w_re, w_im = w[0]
            value = (acc[0][0] - (r_re * w_re - r_im * w_im), acc[0][1] - (r_re * w_im + r_im * w_re))
            op = {"op": "mac", "acc": value, "acc_label": ("acc", solve, k, layer, j - 1),
                  "write": back[group + "acc_write"] if back[group + "acc_write_valid"] else None}
    if op is not None:
        need(cycle - tile.last_rot >= timing.issue, "rotator issue rule")
        if op["op"] == "rot":
            tile.last_rot = cycle
        tile.rotator_pipe.append((cycle + timing.rotator, op))

    # results of the units
    if boundary_out is not None:
        if boundary_out["recip"]:
            writes.append(("own_recip", boundary_out["sel"], (boundary_out["value"], boundary_out["label"])))
        else:
            row = boundary_out["row"]
            writes.append(("diag", boundary_out["sel"], (boundary_out["d"], ("D", row["solve"], boundary_out["k"], row["n"] + 1))))
            c, s = boundary_out["c"], boundary_out["s"]
            po_next.append(("bc", Beat(KIND["rot"], boundary_out["k"], row["uid"], (c, s[0], s[1]), boundary_out["label"])))
    if rotator_out is not None:
        if rotator_out["op"] == "rot":
            writes.append(("store", rotator_out["address"], (rotator_out["f"], rotator_out["f_label"])))
            if rotator_out["slot"] is not None:
                writes.append(("elem", (rotator_out["role"], rotator_out["slot"]), (rotator_out["e"], rotator_out["e_label"])))
        elif rotator_out["op"] == "mac":
            if rotator_out["write"] is not None:
                writes.append(("acc", rotator_out["write"], (rotator_out["acc"], rotator_out["acc_label"])))
        else:
            if rotator_out["write"] is not None:
                writes.append(("weight", rotator_out["write"], (rotator_out["w"], rotator_out["w_label"])))
            beat = Beat(KIND["weight"], rotator_out["k"], tile.layer, rotator_out["w"], rotator_out["w_label"])
            if not tile.upper:
                po_next.append(("none", beat))
            elif tile.layer < 2:
                po_next.append((("bc", "rf")[tile.layer], beat))
            else:
                tile.late_next = (rotator_out["write"], rotator_out["k"])
    if tile.late is not None:
        index, k = tile.late
        w = tile.weight[index]
        need(w is not None and w[1] == ("W", tile.back_solve, k, tile.layer), "late weight")
        po_next.append((("bc", "rf")[tile.layer % 2], Beat(KIND["weight"], k, tile.layer, w[0], w[1])))

    # sends
    if entry.get("pass_valid") and not tile.upper:
        row = flag(entry["pass_row"])
        if row and row["valid"]:
            e = tile.elem["Z"][tile.slot("Z", entry["pass_slot"])]
            need(e is not None and e[1] == ("t", row["uid"], tile.layer, 8), f"target pass {e and e[1]}")
            po_next.append((("bc", "rf")[tile.layer % 2], Beat(KIND["pass"], tile.layer, row["uid"], e[0], e[1])))
    for lane in ("bc", "rf"):
        kind = back.get(lane + "_kind", 0)
        if kind == 1 and schedule.owner(back[lane + "_column"]) == t:
            k, j = back[lane + "_row"], back[lane + "_column"]
            value = tile.store[schedule.store_address(schedule.column_role(j), k)]
            need(value is not None and value[1] == ("R", tile.back_solve, k, j, 48), f"send R[{k}][{j}] {value and value[1]}")
            po_next.append((lane, Beat(KIND["entry"], k, j, value[0], value[1])))
        if kind == 2 and schedule.owner(back[lane + "_row"]) == t:
            k = back[lane + "_row"]
            value = tile.own_recip[ROLES.index(schedule.column_role(k))]
            need(value is not None and value[1] == ("rcp", tile.back_solve, k), f"send reciprocal {k}: {value and value[1]}")
            po_next.append((lane, Beat(KIND["recip"], k, 0, value[0], value[1])))
    if len(po_next) > 1:
        fail(cycle, t, f"output register driven twice: {[b.label for lane, b in po_next]}")

    # captures
    if tile.rf is not None and tile.rf.kind == KIND["elem"]:
        index = tile.rf.high
        for role in ROLES:
            if schedule.element_of(role, t) == index and (role != "Z" or t < 4):
                writes.append(("elem", (role, tile.slot(role, 0)), (tile.rf.value, tile.rf.label)))
    if tile.rf is not None and tile.rf.kind == KIND["start"] and tile.rf.high & 2:
        writes.append(("lambda", 0, (tile.rf.value, ("lambda", tile.rf.label[1]))))
    if entry.get("cap_valid") and tile.bc is not None and tile.bc.kind == KIND["rot"]:
        writes.append(("rotreg", entry["cap_reg"], (tile.bc.value, tile.bc.label)))
    if entry.get("pass_valid") and tile.upper:
        row = flag(entry["pass_row"])
        if row and row["valid"]:
            beat = lane_beat(tile.layer % 2)
            need(beat is not None and beat.kind == KIND["pass"] and beat.high == tile.layer, "target pass missing")
            writes.append(("elem", ("Z", tile.slot("Z", entry["pass_slot"])), (beat.value, beat.label)))
    if back.get(group + "rcap_valid"):
        beat = lane_beat(back[group + "rcap_lane"])
        need(beat is not None and beat.kind == KIND["recip"], "reciprocal capture")
        writes.append(("recip", back[group + "rcap_reg"], (beat.value, beat.label)))
    half = "01" if tile.layer < 2 else "23"
    if not tile.upper and back["cap" + half + "_valid"]:
        beat = lane_beat(tile.layer % 2)
        need(beat is not None and beat.kind == KIND["weight"] and beat.low == tile.layer, "weight crossing")
        writes.append(("weight", back["cap" + half + "_reg"], (beat.value, beat.label)))

    # apply writes
    seen = set()
    for kind, where, value in writes:
        if (kind, where) in seen:
            fail(cycle, t, f"two writes to {kind} {where}")
        seen.add((kind, where))
        if kind == "store":
            tile.store[where] = value
        elif kind == "diag":
            tile.diag[where] = value
        elif kind == "elem":
            tile.elem[where[0]][where[1]] = value
        elif kind == "rotreg":
            tile.rotreg[where] = value
        elif kind == "lambda":
            tile.lam = value
        elif kind == "own_recip":
            tile.own_recip[where] = value
        elif kind == "recip":
            tile.recip[where] = value
        elif kind == "acc":
            tile.acc[where] = value
        elif kind == "weight":
            tile.weight[where] = value
    return po_next[0] if po_next else None


def advance_control(tile, cycle):
    constants = tile.constants
    start = tile.rf is not None and tile.rf.kind == KIND["start"]
    phase_next = 0 if start else (tile.phase + 1) % tile.interval
    if tile.beat is not None:
        tile.beat += 1
        if tile.beat >= constants["BACK_BEATS"]:
            tile.beat = None
    trigger = tile.flags[constants["BACK_ROW"]]
    if tile.phase == constants["BACK_PHASE"] and trigger and trigger["valid"] and trigger["last"]:
        if tile.beat is not None:
            fail(cycle, tile.index, "back-substitution restarted while running")
        tile.beat = 0
        tile.back_solve = trigger["solve"]
    if phase_next == 0:
        for role in ROLES:
            tile.count[role] = (tile.count[role] + 1) % tile.slots[role]
        tile.flags = [None] + tile.flags[:-1]
        if start:
            tile.flags[0] = dict(tile.rf.label[2])
        else:
            tile.flags[0] = {"valid": False}
    tile.phase = phase_next
    tile.late = tile.late_next
    tile.late_next = None


def run(variant, solves, stall=None, seed=1):
    """Feed the solves' rows at the hub's pace; return the weights and the cycle of each complete port."""
    timing = variant.row.timing
    constants = schedule.variant_constants(variant)
    tiles = [Tile(t, variant) for t in range(schedule.TILES)]
    for tile in tiles:
        tile.late_next = None
        tile.back_solve = None
    hub_bc = None
    hub_rf = None
    feed = {}
    take = 5
    for s, (rows, reg_diag) in enumerate(solves):
        for n, (x, targets) in enumerate(rows):
            uid = (s, n)
            flags = {"valid": True, "first": n == 0, "last": n == 47, "solve": s, "n": n, "uid": uid}
            when = take + n * timing.interval
            # keyed by the cycle at whose end the hub loads its row feed register
            feed[when + 1] = Beat(KIND["start"], (2 if n == 0 else 0) | (1 if n == 47 else 0), 0,
                                  reg_diag, ("start", s, flags))
            for e in range(16):
                feed[when + 2 + e] = Beat(KIND["elem"], e, 0, x[e], ("x", uid, e, 0))
            for layer in range(4):
                feed[when + 18 + layer] = Beat(KIND["elem"], 16 + layer, 0, targets[layer], ("t", uid, layer, 0))
        take += 47 * timing.interval + constants["RESTART"]
    collected = {}
    results = []
    end = take + 600
    rng = random.Random(seed)
    cycle = 0
    while cycle < end:
        frozen = stall is not None and rng.random() < stall
        outputs = []
        if not frozen:
            for tile in tiles:
                outputs.append(step_tile(tile, cycle))
        else:
            # nothing moves: every unit output is due one cycle later
            for tile in tiles:
                tile.boundary_pipe = [(when + 1, op) for when, op in tile.boundary_pipe]
                tile.rotator_pipe = [(when + 1, op) for when, op in tile.rotator_pipe]
                tile.last_rot += 1
            end += 1
            for key in sorted(feed, reverse=True):
                if key >= cycle:
                    feed[key + 1] = feed.pop(key)
            cycle += 1
            continue

        # hub: one register for each lane, and the weight collection
        bc_next = None
        rf_next = feed.pop(cycle, None)
        for t, tile in enumerate(tiles):
            if tile.po is None:
                continue
            lane, beat = tile.po
            if beat.kind == KIND["weight"]:
                key = (beat.label[1], beat.high)
                collected.setdefault(key, {})
                if t % 4 in collected[key]:
                    fail(cycle, t, "weight collected twice")
                collected[key][t % 4] = beat.value
                if len(collected[key]) == 4:
                    results.append((cycle, key))
            if lane == "bc":
                if bc_next is not None:
                    fail(cycle, t, "two tiles on the broadcast lane")
                bc_next = beat
            elif lane == "rf":
                if rf_next is not None:
                    fail(cycle, t, "row feed lane taken")
                rf_next = beat
        for tile, output in zip(tiles, outputs):
            advance_control(tile, cycle)
            tile.po = output
            tile.bc = hub_bc
            tile.rf = hub_rf
        hub_bc = bc_next
        hub_rf = rf_next
        cycle += 1
    return collected, results


def random_solve(rng, mute16, reg_diag, scale=1.0):
    steering = []
    for n in range(48):
        steering.append([(model.sat(int(rng.gauss(0, 9000 * scale)), 16), model.sat(int(rng.gauss(0, 9000 * scale)), 16))
                         for p in range(16)])
    weights = [[(model.sat(int(rng.gauss(0, 3000 * scale)), 16), model.sat(int(rng.gauss(0, 3000 * scale)), 16))
                for l in range(4)] for p in range(16)]
    r, z, wn, targets, rows = model.solve(steering, weights, mute16, reg_diag)
    return [(rows[n], targets[n]) for n in range(48)], reg_diag, wn


def check(variant, count=2, stall=None, seed=1):
    rng = random.Random(seed)
    cases = []
    for s in range(count):
        mute = rng.getrandbits(16) & rng.getrandbits(16) if s else 0x0010
        cases.append(random_solve(rng, mute, 0x2000 if s % 2 == 0 else 0))
    collected, results = run(variant, [(rows, diag) for rows, diag, wn in cases], stall, seed)
    for s, (rows, diag, wn) in enumerate(cases):
        for k in range(16):
            got = collected.get((s, k))
            want = {layer: wn[k][layer] for layer in range(4)}
            if got != want:
                raise ScheduleError(f"solve {s} port {k}: {got} against {want}")
    return results


def break_table(variant):
    # move one rotation of tile 3 a cycle later, where the rotator is still busy with another
    table = variant.rows[3]
    for phase, entry in enumerate(table):
        if entry.get("rot_valid"):
            later = table[(phase + 1) % len(table)]
            moved = {name: value for name, value in entry.items() if name.startswith("rot_")}
            for name in moved:
                del entry[name]
            later.update(moved)
            return f"tile 3, rotation at phase {phase} moved to {phase + 1}"
    raise SystemExit("no rotation to move")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--boundary-latency", type=int)
    parser.add_argument("--rotator-latency", type=int)
    parser.add_argument("--nmul", type=int, choices=schedule.NMULS, action="append",
                        help="widths to check (default: all)")
    parser.add_argument("--stall", type=float, help="chance of a frozen cycle")
    parser.add_argument("--fault", action="store_true",
                        help="break one table entry and pass only if the check finds it")
    args = parser.parse_args()
    for nmul in args.nmul or schedule.NMULS:
        variant = schedule.build(nmul, *schedule.unit_latencies(args, nmul))
        if args.fault:
            where = break_table(variant)
        try:
            results = check(variant, stall=args.stall)
        except ScheduleError as error:
            if args.fault:
                print(f"ROT_NMUL {nmul}: {where}: found, {error}")
                continue
            raise SystemExit(f"ROT_NMUL {nmul}: {error}")
        if args.fault:
            raise SystemExit(f"ROT_NMUL {nmul}: {where}: not found")
        print(f"ROT_NMUL {nmul}: 2 solves bit-exact, last result at cycle {results[-1][0]}")


if __name__ == "__main__":
    main()
