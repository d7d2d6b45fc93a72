#!/usr/bin/env python3
"""Check of a level's abstract LEF against its routed DEF: pins, size, obstructions and the monitor site's opening."""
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

# The one layer that the top's supply crosses the monitor site on
SUPPLY_LAYER = "TopMetal2"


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
    uses = {}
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
                uses[pin] = "SIGNAL"
            elif keyword == "USE" and section == "pin":
                uses[pin] = words[1]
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
    return macro, size, pins, obstructions, uses


def covered(rects, found):
    """Whether every point lies in one of the rectangles."""
    xs = [x for x, y in found]
    ys = [y for x, y in found]
    box = (min(xs), min(ys), max(xs), max(ys))
    if any(r[0] <= box[0] and r[1] <= box[1] and r[2] >= box[2] and r[3] >= box[3] for r in rects):
        return True
    return all(any(r[0] <= x <= r[2] and r[1] <= y <= r[3] for r in rects) for x, y in found)


def read_tech(path, units):
    """Routing and cut layers in their order, routing widths and the vias of a technology LEF."""
    if not os.path.isfile(path):
        fail(f"missing technology LEF {path}")
    order, widths, vias = [], {}, {}
    block, kind, name, layer, routing = None, None, None, None, False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0].upper()
            if block is None:
                if line.rstrip().endswith(";") or keyword == "END":
                    continue
                named = keyword in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE")
                kind, name = keyword, (words[1] if named else words[0])
                block, layer, routing = name, None, False
                continue
            if keyword == "END" and len(words) == 2 and words[1] == block:
                block = None
            elif kind == "LAYER" and keyword == "TYPE" and words[1] in ("ROUTING", "CUT"):
                order.append(name)
                routing = words[1] == "ROUTING"
            elif routing and re.fullmatch(r"WIDTH\s+[\d.]+\s*;", line.strip()) and name not in widths:
                widths[name] = round(float(words[1]) * units)
            elif kind == "VIA" and keyword == "LAYER":
                layer = words[1]
            elif kind == "VIA" and keyword == "RECT":
                x1, y1, x2, y2 = (round(float(value) * units) for value in words[1:5])
                rect = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                vias.setdefault(name, {}).setdefault(layer, []).append(rect)
    if not order or not vias:
        fail(f"{path}: no layers or no vias")
    return order, widths, vias


def def_via_shapes(body):
    """Rectangles of a via of a DEF's VIAS section by layer, about its origin."""
    shapes = {}
    for layer, *values in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body):
        shapes.setdefault(layer, []).append(tuple(int(value) for value in values))
    rule = re.search(r"\+ CUTSIZE (\d+) (\d+)\s+\+ LAYERS (\S+) (\S+) (\S+)\s+\+ CUTSPACING (\d+) (\d+)\s+"
                     r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)(?:\s+\+ ROWCOL (\d+) (\d+))?", body)
    if rule:
        cut_x, cut_y, bottom, cut, top, space_x, space_y = rule.groups()[:7]
        enclosure = [int(value) for value in rule.groups()[7:11]]
        rows, columns = (int(rule.group(12)), int(rule.group(13))) if rule.group(12) else (1, 1)
        width = columns * int(cut_x) + (columns - 1) * int(space_x)
        height = rows * int(cut_y) + (rows - 1) * int(space_y)
        origin = re.search(r"\+ ORIGIN (-?\d+) (-?\d+)", body)
        dx, dy = (int(origin.group(1)), int(origin.group(2))) if origin else (0, 0)
        for layer, ex, ey in ((bottom, *enclosure[0:2]), (top, *enclosure[2:4]), (cut, 0, 0)):
            shapes.setdefault(layer, []).append((dx - width // 2 - ex, dy - height // 2 - ey,
                                                 dx + width // 2 + ex, dy + height // 2 + ey))
    elif not shapes:
        fail(f"cannot read the via '{body.strip()[:80]}'")
    return shapes


def routed_shapes(path, widths, vias):
    """Metal of every wire, patch and via of the signal and special nets, as (layer, rectangle, net, special)."""
    # Read the non-default rules' widths and the generated vias, where the DEF has them
    with open(path) as stream:
        sections = {line.split()[0] for line in stream if line[:1].isalpha()}
    rules = {}
    if "NONDEFAULTRULES" in sections:
        for statement in statements(path, "NONDEFAULTRULES", "END NONDEFAULTRULES"):
            name = re.match(r"\s*-\s+(\S+)", statement)
            if name:
                rules[name.group(1)] = {layer: int(width) for layer, width in
                                        re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", statement)}
    if "VIAS" in sections:
        for statement in statements(path, "VIAS", "END VIAS"):
            name = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
            if name:
                vias[name.group(1)] = def_via_shapes(name.group(2))

    for start, end in (("SPECIALNETS", "END SPECIALNETS"), ("NETS", "END NETS")):
        special = start == "SPECIALNETS"
        for statement in statements(path, start, end):
            words = statement.replace("(", " ( ").replace(")", " ) ").split()
            net = words[1] if len(words) > 1 else "?"
            rule = rules.get(words[words.index("NONDEFAULTRULE") + 1], {}) if "NONDEFAULTRULE" in words else {}
            layer, width, last, connected = None, 0, None, False
            position = 2
            while position < len(words):
                word = words[position]
                if word == ";":
                    break
                if word == "+" and position + 1 < len(words) and words[position + 1] in ROUTE_START:
                    position += 1
                elif word in ROUTE_START and position + 1 < len(words):
                    if word == "SHIELD":
                        position += 1
                    layer, last, connected = words[position + 1], None, False
                    position += 2
                    if special:
                        width = int(words[position])
                        position += 1
                    else:
                        width = rule.get(layer, widths.get(layer, 0))
                elif word == "+" and position + 1 < len(words) and words[position + 1] in ("SHAPE", "STYLE", "MASK"):
                    position += 3
                elif word == "+" and position + 1 < len(words) and words[position + 1] == "RECT":
                    shape_layer = words[position + 2]
                    corners = words[position + 4:position + 6] + words[position + 8:position + 10]
                    x1, y1, x2, y2 = (int(value) for value in corners)
                    yield shape_layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)), net, special
                    layer, last = None, None
                    position += 11
                elif word == "+" and position + 1 < len(words) and words[position + 1] in ("POLYGON", "VIA"):
                    fail(f"{path}: net {net} has a {words[position + 1]} shape, which this check does not read")
                elif word == "+":
                    layer, last = None, None
                    position += 2
                elif word == "TAPER":
                    width = widths.get(layer, 0)
                    position += 1
                elif word in ("MASK", "TAPERRULE"):
                    position += 2
                elif word == "VIRTUAL":
                    connected = False
                    position += 1
                elif word == "RECT" and layer is not None and last is not None:
                    dx1, dy1, dx2, dy2 = (int(value) for value in words[position + 2:position + 6])
                    yield layer, (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2), net, special
                    position += 7
                elif word == "(" and layer is not None:
                    closing = words.index(")", position)
                    values = words[position + 1:closing]
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    extension = 0 if special else width // 2
                    if len(values) > 2:
                        extension = int(values[2])
                    if connected and (x, y) != last:
                        half = width // 2
                        ex = extension if y == last[1] else half
                        ey = extension if x == last[0] else half
                        yield layer, (min(x, last[0]) - ex, min(y, last[1]) - ey,
                                      max(x, last[0]) + ex, max(y, last[1]) + ey), net, special
                    last, connected = (x, y), True
                    position = closing + 1
                elif layer is not None and last is not None:
                    if word not in vias:
                        fail(f"{path}: net {net} has via {word}, which neither the DEF nor the technology LEF defines")
                    for via_layer, rects in vias[word].items():
                        for x1, y1, x2, y2 in rects:
                            yield via_layer, (last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2), net, special
                    position += 1
                else:
                    position += 1


def overlap(a, b):
    """Common part of two rectangles, or None where they share no area."""
    box = (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))
    return box if box[0] < box[2] and box[1] < box[3] else None


def subtract(rects, cutter):
    """Parts of the rectangles outside the cutter."""
    parts = []
    for rect in rects:
        common = overlap(rect, cutter)
        if not common:
            parts.append(rect)
            continue
        x1, y1, x2, y2 = rect
        pieces = [(x1, y1, common[0], y2), (common[2], y1, x2, y2),
                  (common[0], y1, common[2], common[1]), (common[0], common[3], common[2], y2)]
        parts.extend(piece for piece in pieces if piece[0] < piece[2] and piece[1] < piece[3])
    return parts


def uncovered(rect, cutters):
    """Parts of a rectangle that no cutter covers."""
    if any(c[0] <= rect[0] and c[1] <= rect[1] and c[2] >= rect[2] and c[3] >= rect[3] for c in cutters):
        return []
    parts = [rect]
    for cutter in cutters:
        parts = subtract(parts, cutter)
        if not parts:
            break
    return parts


def area(rects, units):
    return sum((r[2] - r[0]) * (r[3] - r[1]) for r in rects) / units / units


def check_site(def_path, tech_path, units, square, obstructions, lef_pins, uses):
    """Misses of the monitor site's opening: obstructions, the straps, routed metal around it and pins in it."""
    order, widths, vias = read_tech(tech_path, units)
    if SUPPLY_LAYER not in order:
        fail(f"{tech_path} has no layer {SUPPLY_LAYER}")
    below = order[:order.index(SUPPLY_LAYER)]
    misses = []
    site = f"({', '.join(f'{value / units:g}' for value in square)})"

    # Obstructions inside the square, on the layers below the straps
    for layer in below:
        inside = [common for rect in obstructions.get(layer, []) for common in [overlap(rect, square)] if common]
        if inside:
            misses.append(f"obstruction on {layer} covers {area(inside, units):.1f} um2 of the monitor site {site}")

    # Routed metal covered by its layer's obstructions, and the supply straps in the square
    print(f"lef check: reading the routed shapes of {def_path}", flush=True)
    straps = []
    counts = Counter()
    exposed = defaultdict(lambda: {"outside": [], "inside": []})
    for layer, rect, net, special in routed_shapes(def_path, widths, vias):
        if layer not in widths:
            continue
        counts[layer] += 1
        if special and layer == SUPPLY_LAYER and overlap(rect, square):
            straps.append(overlap(rect, square))
        for part in uncovered(rect, obstructions.get(layer, [])):
            side = "inside" if overlap(part, square) else "outside"
            exposed[layer][side].append((net, part))
    for layer in sorted(exposed, key=order.index):
        for side, parts in exposed[layer].items():
            if parts:
                nets = sorted({net for net, _ in parts})
                first = parts[0][1]
                misses.append(f"routed metal on {layer} {side} the monitor site is not obstructed: {len(parts)} shapes "
                              f"of {len(nets)} nets ({', '.join(nets[:3])}), "
                              f"first at ({first[0] / units:g}, {first[1] / units:g})")
    print(f"lef check: {sum(counts.values())} routed shapes on {len(counts)} layers, "
          f"{len(set(straps))} supply shapes on {SUPPLY_LAYER} in the monitor site", flush=True)

    inside = [common for rect in obstructions.get(SUPPLY_LAYER, []) for common in [overlap(rect, square)] if common]
    beyond = [part for rect in inside for part in uncovered(rect, straps)]
    if beyond:
        first = min(beyond, key=lambda part: (part[1], part[0]))
        misses.append(f"obstruction on {SUPPLY_LAYER} in the monitor site beyond the supply straps: "
                      f"{area(beyond, units):.1f} um2, first at ({first[0] / units:g}, {first[1] / units:g})")

    # Pins in the square, other than supply pins on the straps' layer
    for name, shapes in sorted(lef_pins.items()):
        layers = sorted({layer for layer, *rect in shapes if overlap(tuple(rect), square)
                         and not (uses.get(name) in ("POWER", "GROUND") and layer == SUPPLY_LAYER)})
        if layers:
            misses.append(f"pin {name} lies in the monitor site on {', '.join(layers)}")
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="name of the level, printed in the summary")
    parser.add_argument("--lef", required=True, help="abstract LEF of the level")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the level")
    parser.add_argument("--keepout", help="monitor site opened in the LEF, 'x1 y1 x2 y2' in um")
    parser.add_argument("--tech-lef", help="technology LEF, by default the platform's")
    args = parser.parse_args()
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
    tech_lef = args.tech_lef or os.path.join(platform, "lef", "sg13g2_tech.lef")
    if args.keepout is not None:
        try:
            keepout = [float(value) for value in args.keepout.split()]
        except ValueError:
            keepout = []
        if len(keepout) != 4 or keepout[0] >= keepout[2] or keepout[1] >= keepout[3]:
            fail(f"keep-out '{args.keepout}' is not x1 y1 x2 y2 in um")

    for path in (args.lef, args.def_path):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    print(f"lef check: reading {args.def_path}", flush=True)
    units, die, def_pins, points = read_def(args.def_path)
    print(f"lef check: reading {args.lef}", flush=True)
    macro, size, lef_pins, obstructions, uses = read_lef(args.lef, units)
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

    if args.keepout is not None:
        square = tuple(round(value * units) for value in keepout)
        misses.extend(check_site(args.def_path, tech_lef, units, square, obstructions, lef_pins, uses))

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
