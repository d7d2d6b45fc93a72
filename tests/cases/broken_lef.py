#!/usr/bin/env python3
"""Write a copy of an abstract LEF with one pin moved along its edge, one layer's obstructions dropped, or the
monitor site's opening covered, widened or stripped of its straps."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--move-pin", nargs=2, metavar=("PIN", "UM"), help="shift the pin's shapes by UM in x")
    parser.add_argument("--drop-obstruction", metavar="LAYER", help="remove the obstructions on LAYER")
    parser.add_argument("--keepout", help="the monitor site, 'x1 y1 x2 y2' in um, for the options below")
    parser.add_argument("--cover-keepout", metavar="LAYER", help="obstruct the south-west quarter of the site on LAYER")
    parser.add_argument("--widen-opening", metavar="UM", type=float,
                        help="open every layer but TopMetal2 UM beyond the site on each side")
    parser.add_argument("--uncover-straps", action="store_true", help="drop the TopMetal2 obstructions in the site")
    args = parser.parse_args()
    with open(args.source) as stream:
        text = stream.read()

    if args.move_pin:
        pin, shift = args.move_pin[0], float(args.move_pin[1])
        block = re.search(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", text, re.M | re.S)
        if not block:
            sys.exit(f"broken lef: no pin {pin} in {args.source}")

        def move(match):
            x1, y1, x2, y2 = (float(value) for value in match.group(2).split())
            return f"{match.group(1)}{x1 + shift:g} {y1:g} {x2 + shift:g} {y2:g} ;"

        moved, count = re.subn(r"(RECT\s+)(\S+ \S+ \S+ \S+) ;", move, block.group(0))
        text = text[:block.start()] + moved + text[block.end():]
        print(f"broken lef: moved {count} shapes of {pin} by {shift:g} um in {args.target}")

    if args.drop_obstruction:
        layer = re.escape(args.drop_obstruction)
        text, count = re.subn(rf"^    LAYER {layer} ;\n(?:^\s+RECT [^\n]*\n)+", "", text, flags=re.M)
        if count != 1:
            sys.exit(f"broken lef: found {count} obstruction groups on {args.drop_obstruction} in {args.source}")
        print(f"broken lef: dropped the obstructions on {args.drop_obstruction} in {args.target}")

    if args.cover_keepout or args.widen_opening or args.uncover_straps:
        if not args.keepout:
            sys.exit("broken lef: the site options need --keepout")
        text = change_site(text, args)

    with open(args.target, "w") as stream:
        stream.write(text)


def change_site(text, args):
    """Rewrite the OBS section for one of the site options."""
    x1, y1, x2, y2 = (float(value) for value in args.keepout.split())
    section = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if not section:
        sys.exit("broken lef: no OBS section")
    groups = re.findall(r"^    LAYER (\S+) ;\n((?:^\s+RECT [^\n]*\n)+)", section.group(1), re.M)
    layers = {layer: [tuple(float(value) for value in rect.split())
                      for rect in re.findall(r"RECT\s+(\S+ \S+ \S+ \S+) ;", body)] for layer, body in groups}

    if args.cover_keepout:
        if args.cover_keepout not in layers:
            sys.exit(f"broken lef: no obstructions on {args.cover_keepout}")
        layers[args.cover_keepout].append((x1, y1, (x1 + x2) / 2, (y1 + y2) / 2))
        print(f"broken lef: obstructed the south-west quarter of the site on {args.cover_keepout}")
    if args.widen_opening:
        wide = (x1 - args.widen_opening, y1 - args.widen_opening, x2 + args.widen_opening, y2 + args.widen_opening)
        for layer in layers:
            if layer != "TopMetal2":
                layers[layer] = [part for rect in layers[layer] for part in outside(rect, wide)]
        print(f"broken lef: opened {len(layers) - 1} layers {args.widen_opening:g} um beyond the site")
    if args.uncover_straps:
        kept = [rect for rect in layers.get("TopMetal2", []) if not inside(rect, (x1, y1, x2, y2))]
        print(f"broken lef: dropped {len(layers.get('TopMetal2', [])) - len(kept)} TopMetal2 obstructions in the site")
        layers["TopMetal2"] = kept

    body = "".join(f"    LAYER {layer} ;\n" + "".join(f"     RECT  {' '.join(micron(value) for value in rect)} ;\n"
                                                       for rect in rects)
                   for layer, rects in layers.items())
    return text[:section.start(1)] + body + text[section.end(1):]


def micron(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def inside(rect, box):
    return rect[0] >= box[0] and rect[1] >= box[1] and rect[2] <= box[2] and rect[3] <= box[3]


def outside(rect, box):
    """The parts of a rectangle outside a box."""
    if rect[0] >= box[2] or rect[2] <= box[0] or rect[1] >= box[3] or rect[3] <= box[1]:
        return [rect]
    parts = [(rect[0], rect[1], box[0], rect[3]), (box[2], rect[1], rect[2], rect[3]),
             (max(rect[0], box[0]), rect[1], min(rect[2], box[2]), box[1]),
             (max(rect[0], box[0]), box[3], min(rect[2], box[2]), rect[3])]
    return [part for part in parts if part[0] < part[2] and part[1] < part[3]]


if __name__ == "__main__":
    main()
