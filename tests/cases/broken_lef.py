#!/usr/bin/env python3
"""Write a copy of an abstract LEF with one pin moved along its edge, or one layer's obstructions dropped."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--move-pin", nargs=2, metavar=("PIN", "UM"), help="shift the pin's shapes by UM in x")
    parser.add_argument("--drop-obstruction", metavar="LAYER", help="remove the obstructions on LAYER")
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

    with open(args.target, "w") as stream:
        stream.write(text)


if __name__ == "__main__":
    main()
