#!/usr/bin/env python3
"""Check the spare cells of a routed level (doc/floorplan.rst, Spare cells).

Reads the level's DEF, the cells' LEF for pin directions, the insertion's list (spares_inserted.csv) and the
spare-cell report written from the database (scripts/spare_report.tcl), and fails unless:

- the report and the DEF hold the same spare cells, each as the insertion placed it: same type, place and
  orientation, FIXED, and dont_touch in the database;
- a cell named in --used (taken by a fix) is held to its type and place alone;
- every input of a spare gate is tied to a tie cell of its own group, and every tie cell drives only spare inputs
  of its own group, at most --tie-loads of them;
- no output of a spare gate drives a load;
- each spare register is on the clock tree (CLK on a clock net), on the scan enable (SCE traced back through
  buffers to the scan_en port), in a scan chain (SCD driven, through buffers, by a scan flop, a lockup latch or a
  scan_in port or a partition's scan_out, and Q reaching, through buffers, only scan inputs, lockup latches, a
  partition's scan_in or chain ends), with D tied low
  in its group and RESET_B on the reset tree (reg_reset: traced back through buffers to the root of the working
  registers' resets) or tied high in its group (reg_noreset);
- every register of the level lies within --reach um (Manhattan, between cell origins) of a spare register.
"""
import argparse
import csv
import re
import sys

SPARE = re.compile(r"^spare_(\d+)_")
BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate)\w*$")
SCAN_FLOP = re.compile(r"^sg13g2_sdf\w*$")
FLOW_REGISTER = re.compile(r"^sg13g2_s?df\w*$")
FLOP = re.compile(r"^sg13g2_s?df\w*$")
LOCKUP = re.compile(r"^sg13g2_dllrq\w*$")
TIE = {"sg13g2_tielo": ("L_LO", "lo"), "sg13g2_tiehi": ("L_HI", "hi")}
DEF_ORIENT = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S", "R90": "W", "MXR90": "FW", "MYR90": "FE", "R270": "E"}


def section(text, name):
    found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not found:
        sys.exit(f"check spares: FAIL, no {name} section in the DEF")
    return found.group(1)


def read_def(path):
    with open(path) as stream:
        text = stream.read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    for m in re.finditer(r"^\s+- (\S+) (\S+)(.*?);", section(text, "COMPONENTS"), re.M | re.S):
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", m.group(3))
        if place:
            components[m.group(1)] = (m.group(2), place.group(1), int(place.group(2)) / dbu,
                                      int(place.group(3)) / dbu, place.group(4))
        else:
            components[m.group(1)] = (m.group(2), "UNPLACED", 0.0, 0.0, "N")
    nets = {}
    clock_nets = set()
    for m in re.finditer(r"^\s*- (\S+)(.*?);", section(text, "NETS"), re.M | re.S):
        body = m.group(2)
        head = body.split("+ ROUTED")[0]
        nets[m.group(1)] = re.findall(r"\( (\S+) (\S+) \)", head)
        if re.search(r"\+ USE CLOCK", body):
            clock_nets.add(m.group(1))
    return components, nets, clock_nets


def read_directions(paths):
    directions = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for m in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            pins = {}
            for p in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", m.group(2), re.M | re.S):
                direction = re.search(r"DIRECTION (\w+)", p.group(2))
                use = re.search(r"USE (\w+)", p.group(2))
                pins[p.group(1)] = (direction.group(1) if direction else "INOUT", use.group(1) if use else "SIGNAL")
            directions[m.group(1)] = pins
    return directions


def unescape(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--inserted", required=True, help="spares_inserted.csv of the insertion")
    parser.add_argument("--report", required=True, help="spare report from the database")
    parser.add_argument("--reach", type=float, required=True, help="um from every register to a spare register")
    parser.add_argument("--tie-loads", type=int, default=7)
    parser.add_argument("--used", help="file naming the spare cells that fixes have taken, one a line")
    args = parser.parse_args()

    components, nets, clock_nets = read_def(args.def_path)
    directions = read_directions(args.lef)
    faults = []

    def direction(inst, pin):
        master = components[inst][0] if inst in components else None
        return directions.get(master, {}).get(pin, ("INOUT", "SIGNAL"))

    # Hardened blocks, whose scan ports carry the chains through them
    blocks = {master for master, *_ in components.values() if master in directions and
              not master.startswith("sg13g2_") and not master.startswith("RM_")}

    # Net of each instance pin
    pin_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net

    def driver(net):
        found = [(inst, pin) for inst, pin in nets.get(net, [])
                 if inst == "PIN" or direction(inst, pin)[0] == "OUTPUT"]
        return found[0] if len(found) == 1 else None

    def loads(net, source):
        return [(inst, pin) for inst, pin in nets.get(net, []) if (inst, pin) != source and
                (inst == "PIN" or direction(inst, pin)[0] == "INPUT")]

    def master_of(inst):
        return components[inst][0] if inst in components else ""

    def trace_back(net, depth=0):
        """The first driver behind a net that is not a buffer, inverter or delay cell."""
        found = driver(net)
        if found is None or depth > 400:
            return found
        inst, pin = found
        if inst != "PIN" and BUFFER.match(master_of(inst)):
            inputs = [p for p, (d, use) in directions.get(master_of(inst), {}).items() if d == "INPUT"]
            if len(inputs) == 1 and (inst, inputs[0]) in pin_net:
                return trace_back(pin_net[(inst, inputs[0])], depth + 1)
        return found

    def trace_forward(net, source, depth=0):
        """The loads behind a net, through buffers, inverters and delay cells."""
        ends = []
        for inst, pin in loads(net, source):
            if inst != "PIN" and BUFFER.match(master_of(inst)) and depth < 400:
                outputs = [p for p, (d, use) in directions.get(master_of(inst), {}).items() if d == "OUTPUT"]
                if len(outputs) == 1 and (inst, outputs[0]) in pin_net:
                    ends += trace_forward(pin_net[(inst, outputs[0])], (inst, outputs[0]), depth + 1)
                    continue
            ends.append((inst, pin))
        return ends

    # Roots of the working registers' resets, through buffers: a spare register with reset must share one
    reset_roots = {}
    for inst, (master, *_) in components.items():
        if FLOW_REGISTER.match(master) and not SPARE.match(unescape(inst)) and (inst, "RESET_B") in pin_net:
            root = trace_back(pin_net[(inst, "RESET_B")])
            if root and master_of(root[0]) not in TIE:
                reset_roots[root] = reset_roots.get(root, 0) + 1
    reset_roots = {root for root, count in reset_roots.items() if count >= 16}

    # Spare cells that fixes have taken, held to their type and place alone
    used = set()
    if args.used:
        with open(args.used) as stream:
            used = {line.split("#")[0].strip() for line in stream} - {""}

    # The same cells in the insertion's list, the report and the DEF, unchanged
    with open(args.inserted) as stream:
        inserted = {row["name"]: row for row in csv.DictReader(stream)}
    with open(args.report) as stream:
        report = {row["name"]: row for row in csv.DictReader(stream)}
    in_def = {unescape(name): name for name in components if SPARE.match(unescape(name))}
    if not inserted:
        faults.append("the insertion's list is empty")
    for name in sorted(set(inserted) | set(report) | set(in_def)):
        where = [label for label, table in (("insertion", inserted), ("report", report), ("DEF", in_def))
                 if name not in table]
        if where:
            faults.append(f"{name} missing from the {' and the '.join(where)}")
            continue
        master, status, x, y, orient = components[in_def[name]]
        plan = inserted[name]
        if master != plan["type"] or master != report[name]["type"]:
            faults.append(f"{name} is {master}, inserted as {plan['type']}, reported as {report[name]['type']}")
        if abs(x - float(plan["x_um"])) > 0.001 or abs(y - float(plan["y_um"])) > 0.001:
            faults.append(f"{name} at {x:.3f} {y:.3f} um, inserted at {plan['x_um']} {plan['y_um']}")
        if DEF_ORIENT.get(plan["orient"], plan["orient"]) != orient:
            faults.append(f"{name} is oriented {orient}, inserted {plan['orient']}")
        if status != "FIXED" or report[name]["placement"] != "FIRM":
            faults.append(f"{name} is {status} in the DEF and {report[name]['placement']} in the database, not fixed")
        if report[name]["dont_touch"] != "1":
            faults.append(f"{name} is not dont_touch in the database")

    # Connections of each spare cell
    registers = []
    counts = {"gate inputs tied": 0, "gate outputs open": 0, "tie loads": 0, "registers": 0}
    for name in sorted(in_def):
        inst = in_def[name]
        master = components[inst][0]
        if name in used:
            continue
        group = SPARE.match(name).group(1)
        pins = directions.get(master)
        if pins is None:
            faults.append(f"{name}: no LEF for {master}")
            continue
        if master in TIE:
            output, _ = TIE[master]
            net = pin_net.get((inst, output))
            for load_inst, load_pin in loads(net, (inst, output)) if net else []:
                load = unescape(load_inst)
                if not (SPARE.match(load) and SPARE.match(load).group(1) == group):
                    faults.append(f"{name} drives {load}/{load_pin}, not a spare input of group {group}")
            count = len(loads(net, (inst, output))) if net else 0
            counts["tie loads"] += count
            if count > args.tie_loads:
                faults.append(f"{name} drives {count} loads, over {args.tie_loads}")
            continue
        register = SCAN_FLOP.match(master) is not None
        role = "reset" if "_reg_reset_" in name else "noreset" if "_reg_noreset_" in name else ""
        if register:
            registers.append(name)
            counts["registers"] += 1
        for pin, (pin_direction, use) in pins.items():
            if use in ("POWER", "GROUND"):
                continue
            net = pin_net.get((inst, pin))
            if pin_direction == "INPUT":
                if net is None:
                    faults.append(f"{name}/{pin} is not connected")
                    continue
                source = driver(net)
                source_master = master_of(source[0]) if source and source[0] != "PIN" else ""
                tied = (source is not None and source_master in TIE and SPARE.match(unescape(source[0])) and
                        SPARE.match(unescape(source[0])).group(1) == group)
                polarity = TIE[source_master][1] if tied else ""
                if register and pin == "CLK":
                    if net not in clock_nets or source is None or source_master in TIE:
                        faults.append(f"{name}/CLK on {net}, not a clock net of the tree")
                elif register and pin == "SCE":
                    origin = trace_back(net)
                    if origin is None or origin != ("PIN", "scan_en"):
                        faults.append(f"{name}/SCE on {net}, not traced to the scan_en port")
                elif register and pin == "SCD":
                    origin = trace_back(net)
                    origin_master = master_of(origin[0]) if origin and origin[0] != "PIN" else ""
                    if origin is None or not (SCAN_FLOP.match(origin_master) or LOCKUP.match(origin_master) or
                                              (origin[0] == "PIN" and origin[1].startswith("scan_in")) or
                                              (origin_master in blocks and origin[1].startswith("scan_out"))):
                        faults.append(f"{name}/SCD on {net}, not driven by a scan chain")
                elif register and pin == "RESET_B" and role == "reset":
                    if source is None or source_master in TIE or trace_back(net) not in reset_roots:
                        faults.append(f"{name}/RESET_B on {net}, not on the reset tree")
                elif register and pin == "RESET_B" and role == "noreset":
                    if polarity != "hi":
                        faults.append(f"{name}/RESET_B on {net}, not tied high in group {group}")
                elif register and pin == "D":
                    if polarity != "lo":
                        faults.append(f"{name}/D on {net}, not tied low in group {group}")
                elif not tied:
                    faults.append(f"{name}/{pin} on {net}, not tied to a tie cell of group {group}")
                else:
                    counts["gate inputs tied"] += 1
            elif pin_direction == "OUTPUT":
                if register:
                    ends = trace_forward(net, (inst, pin)) if net else []
                    wrong = [f"{unescape(i)}/{p}" for i, p in ends
                             if not ((p == "SCD" and SCAN_FLOP.match(master_of(i))) or
                                     (master_of(i) in blocks and p.startswith("scan_in")) or
                                     (p == "D" and LOCKUP.match(master_of(i))) or
                                     (i == "PIN" and p.startswith("scan_out")))]
                    if not ends or wrong:
                        faults.append(f"{name}/{pin} reaches {wrong[:3] if wrong else 'nothing'}, "
                                      f"not only the next scan input")
                elif net is not None and loads(net, (inst, pin)):
                    faults.append(f"{name}/{pin} drives {[f'{unescape(i)}/{p}' for i, p in loads(net, (inst, pin))][:3]}")
                else:
                    counts["gate outputs open"] += 1

    # Reach: every register within the stated distance of a spare register
    spare_places = [(components[in_def[name]][2], components[in_def[name]][3]) for name in registers]
    farthest = (0.0, "")
    functional = 0
    for inst, (master, status, x, y, orient) in components.items():
        if not FLOP.match(master) or SPARE.match(unescape(inst)):
            continue
        functional += 1
        distance = min((abs(x - sx) + abs(y - sy) for sx, sy in spare_places), default=float("inf"))
        if distance > farthest[0]:
            farthest = (distance, unescape(inst))
    if functional and farthest[0] > args.reach:
        faults.append(f"register {farthest[1]} lies {farthest[0]:.0f} um from the nearest spare register, "
                      f"over {args.reach:.0f} um")

    # The farthest working cell from any group, given for the record
    group_places = {}
    for name in in_def:
        group_places.setdefault(SPARE.match(name).group(1), (components[in_def[name]][2], components[in_def[name]][3]))
    farthest_cell = (0.0, "")
    for inst, (master, status, x, y, orient) in components.items():
        if SPARE.match(unescape(inst)) or not master.startswith("sg13g2_") or master.startswith(("sg13g2_fill",
                                                                                                 "sg13g2_decap")):
            continue
        distance = min((abs(x - gx) + abs(y - gy) for gx, gy in group_places.values()), default=float("inf"))
        if distance > farthest_cell[0]:
            farthest_cell = (distance, unescape(inst))

    groups = {SPARE.match(name).group(1) for name in in_def}
    print(f"check spares {args.level}: {len(in_def)} spare cells in {len(groups)} groups, {counts['registers']} registers, "
          f"{counts['gate inputs tied']} gate inputs tied, {counts['gate outputs open']} gate outputs open, "
          f"{counts['tie loads']} tie loads")
    print(f"check spares {args.level}: the farthest of {functional} registers, {farthest[1]}, lies "
          f"{farthest[0]:.0f} um from a spare register (reach {args.reach:.0f} um)")
    print(f"check spares {args.level}: the farthest working cell, {farthest_cell[1]}, lies {farthest_cell[0]:.0f} um "
          f"from a group (not judged); {len(used)} spare cells taken by fixes")
    for fault in faults[:40]:
        print(f"check spares {args.level}: {fault}")
    if len(faults) > 40:
        print(f"check spares {args.level}: and {len(faults) - 40} more")
    if faults or not in_def:
        print(f"check spares {args.level}: FAIL, {len(faults)} faults" + ("" if in_def else ", no spare cells"))
        return 1
    print(f"check spares {args.level}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
