#!/usr/bin/env python3
"""Write a copy of a Liberty view with the delay tables of one output pin scaled."""
import re
import sys


def main():
    source, pin, factor, target = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
    with open(source) as stream:
        text = stream.read()
    start = text.find(f'pin("{pin}")')
    if start < 0:
        sys.exit(f"scaled arc: no pin {pin} in {source}")
    depth, end = 0, text.index("{", start)
    for end in range(end, len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            break

    def scale(match):
        numbers = re.sub(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", lambda value: f"{float(value.group(0)) * factor:.5f}", match.group(2))
        return match.group(1) + numbers

    body, count = re.subn(r"((?:cell_rise|cell_fall)\s*\([^)]*\)\s*\{\s*values\s*\()([^)]*)", scale, text[start:end])
    if not count:
        sys.exit(f"scaled arc: pin {pin} has no cell_rise or cell_fall table")
    with open(target, "w") as stream:
        stream.write(text[:start] + body + text[end:])
    print(f"scaled arc: {count} delay tables of {pin} scaled by {factor:g} in {target}")


if __name__ == "__main__":
    main()
