#!/usr/bin/env python3
"""Nets of a routed DEF whose wires carry a patch thinner than a limit, one name a line.

The detailed router closes small notches with patch rectangles; one of 10 nm read back from the DEF breaks the
kit's Metal5 spacing at sign-off, where the router's own check passed it.

    python3 scripts/thin_patches.py ROUTED.def OUT.txt [--limit-nm 20]
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("def_path")
    parser.add_argument("out")
    parser.add_argument("--limit-nm", type=float, default=20.0)
    parser.add_argument("--layer", help="only patches on this layer")
    args = parser.parse_args()
    with open(args.def_path) as stream:
        text = stream.read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    found = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not found:
        sys.exit("thin patches: no NETS section")
    limit = args.limit_nm * dbu / 1000.0
    nets = []
    for m in re.finditer(r"^\s*- (\S+)(.*?);", found.group(1), re.M | re.S):
        for rect in re.finditer(r"(?:ROUTED|NEW) (\S+) \( -?\d+ -?\d+(?: -?\d+)? \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)",
                                m.group(2)):
            if args.layer and rect.group(1) != args.layer:
                continue
            x1, y1, x2, y2 = (int(v) for v in rect.groups()[1:])
            if min(abs(x2 - x1), abs(y2 - y1)) < limit:
                nets.append(m.group(1))
                break
    with open(args.out, "w") as stream:
        stream.write("".join(f"{net}\n" for net in nets))
    print(f"thin patches: {len(nets)} nets with a patch under {args.limit_nm:g} nm"
          + (f" on {args.layer}" if args.layer else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
