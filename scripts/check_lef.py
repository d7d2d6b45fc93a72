#!/usr/bin/env python3
"""Check of a level's abstract LEF against its routed DEF: pins, size and obstructions."""
import argparse
import os
import re
import sys
from collections import Counter, defaultdict

# Pin shape relative to the pin's origin, by the orientation of its placement
ORIENT = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}
ROUTE_START = {"ROUTED", "FIXED", "COVER", "SHIELD", "NEW", "NOSHIELD"}


def fail(message):
    sys.exit(f"lef check: FAIL {message}")


def statements(path, start, end):
    """Statements (up to ';') between the lines that open and close a DEF section."""
    inside = False
    text = []
    with open(path) as stream:
        for line in stream:
            if not inside:
                inside = line.startswith(start)
                continue
            if line.startswith(end):
                break
            text.append(line)
            if ";" in line:
                yield " ".join(text)
                text = []
    if not inside:
        fail(f"{path} has no {start.strip()} section")


def read_def(path):
    units, die = None, None
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    fail(f"{path}: die area is not a rectangle: {line.strip()}")
                die = tuple(numbers)
            elif line.startswith("COMPONENTS"):
                break
    if units is None or die is None:
        fail(f"{path}: no UNITS or DIEAREA")

    # Pins, each shape as layer and absolute rectangle in database units
    pins = {}
    for statement in statements(path, "PINS", "END PINS"):
        match = re.match(r"\s*-\s+(\S+)", statement)
        if not match:
            fail(f"{path}: cannot read pin '{statement.strip()[:80]}'")
        name = match.group(1)
        shapes = []
        for port in re.split(r"\+ PORT\b", statement):
            rects = re.findall(r"\+ LAYER (\S+)(?: MASK \d+| SPACING \d+| DESIGNRULEWIDTH \d+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if "+ POLYGON" in port:
                fail(f"{path}: pin {name} has a polygon, which this check does not read")
            if rects and not place:
                fail(f"{path}: pin {name} has shapes but no placement")
            for layer, *corners in rects:
                x1, y1, x2, y2 = (int(value) for value in corners)
                turn = ORIENT[place.group(3)]
                (ax, ay), (bx, by) = turn(x1, y1), turn(x2, y2)
                dx, dy = int(place.group(1)), int(place.group(2))
                shapes.append((layer, min(ax, bx) + dx, min(ay, by) + dy, max(ax, bx) + dx, max(ay, by) + dy))
        if not shapes:
            fail(f"{path}: pin {name} has no shape")
        pins[name] = Counter(shapes)

    # Wiring of the signal and special nets by layer: the points of every wire
    points = defaultdict(list)
    for start, end in (("SPECIALNETS", "END SPECIALNETS"), ("NETS", "END NETS")):
        for statement in statements(path, start, end):
            words = statement.replace("(", " ( ").replace(")", " ) ").split()
            layer, last = None, None
            position = 0
            while position < len(words):
                word = words[position]
                if word in ROUTE_START and position + 1 < len(words):
                    layer, last = words[position + 1], None
                    if word == "SHIELD":
                        layer = words[position + 2]
                    position += 2 if word != "SHIELD" else 3
                    continue
                if word in ("RECT", "POLYGON") and words[position - 1] == "+":
                    layer, last = words[position + 1], None
                    position += 2
                    continue
                if word == "(":
                    closing = words.index(")", position)
                    values = words[position + 1:closing]
                    numeric = all(re.fullmatch(r"-?\d+|\*", value) for value in values[:2])
                    if layer is not None and len(values) >= 2 and numeric and words[position - 1] != "RECT":
                        x = last[0] if values[0] == "*" and last else int(values[0])
                        y = last[1] if values[1] == "*" and last else int(values[1])
                        last = (x, y)
                        points[layer].append(last)
                    position = closing + 1
                    continue
                position += 1
    return units, die, pins, points


def read_lef(path, units):
    size, macro = None, None
    pins = defaultdict(Counter)
    obstructions = defaultdict(list)
    section, pin, layer = None, None, None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "MACRO":
                if macro is not None:
                    fail(f"{path}: more than one macro")
                macro = words[1]
            elif keyword == "SIZE":
                size = (round(float(words[1]) * units), round(float(words[3]) * units))
            elif keyword == "PIN":
                section, pin = "pin", words[1]
                pins[pin]
            elif keyword == "OBS":
                section = "obs"
            elif keyword == "END" and len(words) == 1 and section == "obs":
                section = None
            elif keyword == "END" and len(words) == 2 and section == "pin" and words[1] == pin:
                section = None
            elif keyword == "LAYER" and section in ("pin", "obs"):
                layer = words[1]
            elif keyword == "RECT" and section in ("pin", "obs"):
                values = [value for value in words[1:] if value not in (";", "MASK")]
                if words[1] == "MASK":
                    values = values[1:]
                x1, y1, x2, y2 = (round(float(value) * units) for value in values[:4])
                rect = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                if section == "pin":
                    pins[pin][(layer,) + rect] += 1
                else:
                    obstructions[layer].append(rect)
            elif keyword in ("POLYGON", "PATH", "VIA") and section in ("pin", "obs"):
                fail(f"{path}:{number}: {keyword} in a {section}, which this check does not read")
            elif keyword == "ORIGIN" and (float(words[1]) != 0 or float(words[2]) != 0):
                fail(f"{path}:{number}: origin is not at 0 0")
    if macro is None or size is None:
        fail(f"{path}: no MACRO or no SIZE")
    return macro, size, pins, obstructions


def covered(rects, found):
    """Whether every point lies in one of the rectangles."""
    xs = [x for x, y in found]
    ys = [y for x, y in found]
    box = (min(xs), min(ys), max(xs), max(ys))
    if any(r[0] <= box[0] and r[1] <= box[1] and r[2] >= box[2] and r[3] >= box[3] for r in rects):
        return True
    return all(any(r[0] <= x <= r[2] and r[1] <= y <= r[3] for r in rects) for x, y in found)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="name of the level, printed in the summary")
    parser.add_argument("--lef", required=True, help="abstract LEF of the level")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the level")
    args = parser.parse_args()

    for path in (args.lef, args.def_path):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    print(f"lef check: reading {args.def_path}", flush=True)
    units, die, def_pins, points = read_def(args.def_path)
    print(f"lef check: reading {args.lef}", flush=True)
    macro, size, lef_pins, obstructions = read_lef(args.lef, units)
    misses = []

    if macro != args.level:
        misses.append(f"macro {macro} is not {args.level}")
    if die[0] != 0 or die[1] != 0:
        misses.append(f"die starts at ({die[0]}, {die[1]}), not at the origin")
    die_size = (die[2] - die[0], die[3] - die[1])
    if size != die_size:
        misses.append(f"SIZE {size[0] / units} x {size[1] / units} is not the die {die_size[0] / units} x {die_size[1] / units}")

    def shape_text(shape):
        layer, *rect = shape
        return f"{layer} ({', '.join(f'{value / units:g}' for value in rect)})"

    for name, shapes in sorted(def_pins.items()):
        if name not in lef_pins:
            misses.append(f"pin {name} of the DEF is not in the LEF")
        elif lef_pins[name] != shapes:
            only_def = sorted((shapes - lef_pins[name]).elements())
            only_lef = sorted((lef_pins[name] - shapes).elements())
            detail = "; ".join([f"DEF {shape_text(shape)}" for shape in only_def[:2]] +
                               [f"LEF {shape_text(shape)}" for shape in only_lef[:2]])
            misses.append(f"pin {name} differs: {detail}")
    for name in sorted(set(lef_pins) - set(def_pins)):
        misses.append(f"pin {name} of the LEF is not in the DEF")

    used = sorted(points)
    for layer in used:
        if layer not in obstructions:
            misses.append(f"routing layer {layer} has no obstruction")
        elif not covered(obstructions[layer], points[layer]):
            misses.append(f"wires on {layer} reach beyond its obstructions")

    for miss in misses[:40]:
        print(f"lef check: {args.level}: {miss}")
    if len(misses) > 40:
        print(f"lef check: {args.level}: and {len(misses) - 40} more")
    shapes = sum(sum(shapes.values()) for shapes in def_pins.values())
    verdict = "FAIL" if misses else "PASS"
    print(f"lef check: {args.level}: {verdict}, {len(def_pins)} DEF pins ({shapes} shapes) against {len(lef_pins)} LEF pins, "
          f"SIZE {size[0] / units:g} x {size[1] / units:g} against the die {die_size[0] / units:g} x {die_size[1] / units:g}, "
          f"routing on {', '.join(used)} against obstructions on {', '.join(sorted(obstructions))}, {len(misses)} misses")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
