#!/usr/bin/env python3
"""Write a copy of a placed DEF whose rows and die are widened by a factor, so the same cells fill less of the core."""
import re
import sys


def main():
    source, factor, target = sys.argv[1], float(sys.argv[2]), sys.argv[3]
    with open(source) as stream:
        text = stream.read()

    # Widen every row by the factor, in whole sites
    def widen_row(m):
        return f"{m.group(1)}{round(int(m.group(2)) * factor)}{m.group(3)}"

    text, rows = re.subn(r"^(ROW \S+ \S+ -?\d+ -?\d+ \S+ DO )(\d+)( BY )", widen_row, text, flags=re.M)
    if not rows:
        sys.exit(f"sparse partition: no rows in {source}")

    # Widen the die to match
    box = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    left, bottom, right, top = (int(v) for v in box.groups())
    right = left + round((right - left) * factor)
    text = text[:box.start()] + f"DIEAREA ( {left} {bottom} ) ( {right} {top} )" + text[box.end():]
    with open(target, "w") as stream:
        stream.write(text)
    print(f"sparse partition: {rows} rows and the die widened {factor} times in {target}")


if __name__ == "__main__":
    main()
