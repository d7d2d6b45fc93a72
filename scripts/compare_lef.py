#!/usr/bin/env python3
"""Compare a level's LEF with an earlier release's: outline, pins and their order, and the obstructions.

Fails unless the macro's class, origin and size, the pins in their order (name, direction, use and every port
shape) and the obstruction shapes are equal. The antenna figures of each pin follow the wires inside the block,
so they are counted and listed apart, not compared.

    python3 scripts/compare_lef.py BEFORE.lef AFTER.lef
"""
import re
import sys

ANTENNA = re.compile(r"^\s*ANTENNA\w+ ")


def read(path):
    with open(path) as stream:
        text = stream.read()
    macro = re.search(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S)
    if not macro:
        sys.exit(f"compare lef: FAIL, no MACRO in {path}")
    body = macro.group(2)
    head = {key: re.search(rf"^\s*{key} ([^;]+);", body, re.M) for key in ("CLASS", "ORIGIN", "SIZE")}
    head = {key: " ".join(found.group(1).split()) if found else None for key, found in head.items()}
    pins = []
    antennas = 0
    for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", body, re.M | re.S):
        lines = [" ".join(line.split()) for line in pin.group(2).splitlines() if line.strip()]
        antennas += sum(1 for line in lines if ANTENNA.match(line))
        pins.append((pin.group(1), [line for line in lines if not ANTENNA.match(line)]))
    obstruction = re.search(r"^\s*OBS(.*?)^\s*END\s*$", body, re.M | re.S)
    shapes = sorted(" ".join(line.split()) for line in obstruction.group(1).splitlines()
                    if line.strip()) if obstruction else []
    return macro.group(1), head, pins, shapes, antennas


def main():
    before, after = read(sys.argv[1]), read(sys.argv[2])
    name, faults = after[0], []
    print(f"compare lef: {before[0]} {sys.argv[1]} against {after[0]} {sys.argv[2]}")
    if before[0] != after[0]:
        faults.append(f"macro {before[0]} became {after[0]}")
    for key in ("CLASS", "ORIGIN", "SIZE"):
        if before[1][key] != after[1][key]:
            faults.append(f"{key} {before[1][key]} became {after[1][key]}")
    order_before = [pin for pin, _ in before[2]]
    order_after = [pin for pin, _ in after[2]]
    if order_before != order_after:
        moved = next(i for i, (a, b) in enumerate(zip(order_before + [None], order_after + [None])) if a != b)
        faults.append(f"pin order differs from pin {moved} ({order_before[moved:moved + 1]} against "
                      f"{order_after[moved:moved + 1]}); {len(order_before)} pins before, {len(order_after)} after")
    changed = [pin for (pin, lines), (_, other) in zip(before[2], after[2]) if lines != other]
    if changed:
        faults.append(f"{len(changed)} pins differ in direction, use or shapes, first {changed[:3]}")
    if before[3] != after[3]:
        faults.append(f"obstructions differ: {len(before[3])} lines before, {len(after[3])} after")
    print(f"compare lef: {name} {after[1]['SIZE']}, {len(order_after)} pins in the same order: "
          f"{order_before == order_after}, {len(after[3])} obstruction lines; antenna figures on "
          f"{before[4]} and {after[4]} lines, not compared")
    for fault in faults:
        print(f"compare lef: {fault}")
    print("compare lef: " + ("FAIL" if faults else "PASS, outline, pins, pin order and obstructions equal"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
