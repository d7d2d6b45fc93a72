#!/usr/bin/env python3
"""Open the monitor keep-out in the top's abstract LEF, leaving the TopMetal2 supply straps obstructed."""
import argparse
import os
import re
import sys

SUPPLY_LAYER = "TopMetal2"
OPEN_LAYERS = ("Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1",
               "TopMetal1", "TopVia2")


def fail(message):
    sys.exit(f"open monitor site: FAIL {message}")


def overlap(a, b):
    """Common part of two rectangles, or None where they share no area."""
    box = (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))
    return box if box[0] < box[2] and box[1] < box[3] else None


def outside(rect, square):
    """The parts of a rectangle outside the square, as up to four rectangles."""
    if not overlap(rect, square):
        return [rect]
    x1, y1, x2, y2 = rect
    parts = [(x1, y1, square[0], y2), (square[2], y1, x2, y2),
             (max(x1, square[0]), y1, min(x2, square[2]), square[1]),
             (max(x1, square[0]), square[3], min(x2, square[2]), y2)]
    return [part for part in parts if part[0] < part[2] and part[1] < part[3]]


def read_straps(path, layer):
    """Shapes of the supply nets on one layer, from the special wiring of a DEF, in database units."""
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not units or not section:
        fail(f"{path} has no UNITS or no SPECIALNETS section")
    vias = {}
    found = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    for name, body in re.findall(r"^\s*- (\S+)(.*?);", found.group(1) if found else "", re.M | re.S):
        vias[name] = via_shapes(body).get(layer, [])

    straps = []
    for net in re.findall(r"^\s*- (\S+.*?);", section.group(1), re.M | re.S):
        if not re.search(r"\+ USE (POWER|GROUND)\b", net):
            continue
        words = net.replace("(", " ( ").replace(")", " ) ").split()
        name = words[0]
        current, width, last = None, 0, None
        position = 1
        while position < len(words):
            word = words[position]
            if word == "+" and words[position + 1] in ("ROUTED", "FIXED", "COVER"):
                position += 1
            elif word in ("ROUTED", "FIXED", "COVER", "NEW"):
                current, width, last = words[position + 1], int(words[position + 2]), None
                position += 3
            elif word == "+" and words[position + 1] in ("SHAPE", "STYLE", "MASK"):
                position += 3
            elif word == "+" and words[position + 1] == "RECT":
                values = [int(value) for value in words[position + 4:position + 6] + words[position + 8:position + 10]]
                if words[position + 2] == layer:
                    straps.append((name, (min(values[0], values[2]), min(values[1], values[3]),
                                          max(values[0], values[2]), max(values[1], values[3]))))
                current, last = None, None
                position += 11
            elif word == "+" and words[position + 1] in ("POLYGON", "VIA"):
                fail(f"{path}: net {name} has a {words[position + 1]} shape, which this script does not read")
            elif word == "+":
                current, last = None, None
                position += 2
            elif word == "(" and current is not None:
                closing = words.index(")", position)
                values = words[position + 1:closing]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if last is not None and current == layer:
                    half = width // 2
                    if x == last[0]:
                        straps.append((name, (x - half, min(y, last[1]), x + half, max(y, last[1]))))
                    elif y == last[1]:
                        straps.append((name, (min(x, last[0]), y - half, max(x, last[0]), y + half)))
                    else:
                        fail(f"{path}: net {name} has a diagonal wire on {layer}")
                last = (x, y)
                position = closing + 1
            elif current is not None and last is not None and re.fullmatch(r"[A-Za-z_]\w*", word):
                # A via of the technology LEF could reach the straps' layer only from the layer below it
                if word not in vias and current in ("TopMetal1", layer):
                    fail(f"{path}: net {name} has via {word} on {current}, which is not in the VIAS section")
                straps.extend((name, (x1 + last[0], y1 + last[1], x2 + last[0], y2 + last[1]))
                              for x1, y1, x2, y2 in vias.get(word, []))
                position += 1
            else:
                position += 1
    return int(units.group(1)), straps


def via_shapes(body):
    """Rectangles of a generated via by layer, about its origin, from its rule's parameters or its own shapes."""
    shapes = {}
    for layer, *values in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body):
        shapes.setdefault(layer, []).append(tuple(int(value) for value in values))
    rule = re.search(r"\+ CUTSIZE (\d+) (\d+)\s+\+ LAYERS (\S+) (\S+) (\S+)\s+\+ CUTSPACING (\d+) (\d+)\s+"
                     r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)(?:\s+\+ ROWCOL (\d+) (\d+))?", body)
    if rule:
        cut_x, cut_y, bottom, cut, top, space_x, space_y = rule.groups()[:7]
        enclosure = [int(value) for value in rule.groups()[7:11]]
        rows, columns = (int(value) for value in rule.groups()[11:13]) if rule.group(12) else (1, 1)
        width = columns * int(cut_x) + (columns - 1) * int(space_x)
        height = rows * int(cut_y) + (rows - 1) * int(space_y)
        shift = re.search(r"\+ ORIGIN (-?\d+) (-?\d+)", body)
        dx, dy = (int(shift.group(1)), int(shift.group(2))) if shift else (0, 0)
        for layer, ex, ey in ((bottom, *enclosure[0:2]), (top, *enclosure[2:4]), (cut, 0, 0)):
            shapes.setdefault(layer, []).append((dx - width // 2 - ex, dy - height // 2 - ey,
                                                 dx + width // 2 + ex, dy + height // 2 + ey))
    return shapes


def micron(value, units):
    return f"{value / units:.6f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract LEF of the top, as generated")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the top")
    parser.add_argument("--keepout", required=True, help="the keep-out, 'x1 y1 x2 y2' in um")
    parser.add_argument("--output", required=True, help="LEF to write, which may be the input")
    args = parser.parse_args()

    for path in (args.lef, args.def_path):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    try:
        keepout = [float(value) for value in args.keepout.split()]
    except ValueError:
        keepout = []
    if len(keepout) != 4 or keepout[0] >= keepout[2] or keepout[1] >= keepout[3]:
        fail(f"keep-out '{args.keepout}' is not x1 y1 x2 y2 in um")

    with open(args.lef) as stream:
        lines = stream.read().split("\n")
    units = [line.split()[2] for line in lines if line.split()[:2] == ["DATABASE", "MICRONS"]]
    if len(units) != 1:
        fail(f"{args.lef} has no single DATABASE MICRONS line")
    units = int(float(units[0]))
    square = tuple(round(value * units) for value in keepout)
    print(f"open monitor site: {args.keepout} um in {args.lef}", flush=True)

    def rect_of(words, number):
        values = [word for word in words[1:] if word != ";"]
        if len(values) != 4:
            fail(f"{args.lef}:{number}: cannot read '{' '.join(words)}'")
        x1, y1, x2, y2 = (round(float(value) * units) for value in values)
        return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))

    # Find pins in the square: supply pins may lie there on the straps' layer only
    pin, use, layer = None, "SIGNAL", None
    inside = []
    starts = [number for number, line in enumerate(lines) if line.strip() == "OBS"]
    if len(starts) != 1:
        fail(f"{args.lef} has {len(starts)} OBS sections, not one")
    for number, line in enumerate(lines[:starts[0]], 1):
        words = line.split()
        if words[:1] == ["PIN"]:
            pin, use, layer = words[1], "SIGNAL", None
        elif words[:1] == ["USE"] and pin:
            use = words[1]
        elif words[:1] == ["LAYER"] and pin:
            layer = words[1]
        elif words[:1] == ["RECT"] and pin:
            if overlap(rect_of(words, number), square) and not (use in ("POWER", "GROUND") and layer == SUPPLY_LAYER):
                inside.append(f"{pin} on {layer}")
        elif words[:1] in (["POLYGON"], ["PATH"], ["VIA"]) and pin:
            fail(f"{args.lef}:{number}: {words[0]} in pin {pin}, which this script does not read")
    if inside:
        fail(f"{len(inside)} pin shapes in the keep-out: {', '.join(sorted(set(inside))[:6])}")

    # Read the obstructions
    end = next((number for number in range(starts[0] + 1, len(lines)) if lines[number].strip() == "END"), None)
    if end is None:
        fail(f"{args.lef}: the OBS section has no END")
    obstructions = {}
    for number in range(starts[0] + 1, end):
        words = lines[number].split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "LAYER" and len(words) == 3 and words[2] == ";":
            layer = words[1]
            obstructions.setdefault(layer, [])
        elif words[0] == "RECT" and layer is not None:
            obstructions[layer].append(rect_of(words, number + 1))
        else:
            fail(f"{args.lef}:{number + 1}: cannot read '{lines[number].strip()}' in the OBS section")

    def_units, straps = read_straps(args.def_path, SUPPLY_LAYER)
    if def_units != units:
        fail(f"the DEF has {def_units} units a micron and the LEF {units}")
    crossing = sorted({(name, overlap(rect, square)) for name, rect in straps if overlap(rect, square)},
                      key=lambda item: item[1][1])
    print(f"open monitor site: {len(crossing)} supply shapes on {SUPPLY_LAYER} cross the keep-out", flush=True)

    # Clip every obstruction out of the square, and keep the straps' part of the top layer's inside it
    text = []
    for layer, rects in obstructions.items():
        if layer in OPEN_LAYERS:
            kept = [part for rect in rects for part in outside(rect, square)]
        elif layer == SUPPLY_LAYER:
            kept = [part for rect in rects for part in outside(rect, square)]
            kept += [common for rect in rects for name, strap in crossing
                     for common in [overlap(rect, strap)] if common]
        else:
            kept = list(rects)
        kept = list(dict.fromkeys(kept))
        print(f"open monitor site: {layer:10s} {len(rects)} rectangles as generated, {len(kept)} written", flush=True)
        text.append(f"    LAYER {layer} ;")
        text.extend(f"     RECT  {' '.join(micron(value, units) for value in rect)} ;" for rect in kept)

    output = lines[:starts[0] + 1] + text + lines[end:]
    temporary = f"{args.output}.new"
    with open(temporary, "w") as stream:
        stream.write("\n".join(output))
    os.replace(temporary, args.output)
    print(f"open monitor site: wrote {args.output}")


if __name__ == "__main__":
    main()
