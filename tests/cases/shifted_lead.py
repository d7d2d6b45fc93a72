#!/usr/bin/env python3
"""Copy an SRAM lead report with one two-corner property lead shifted.

Given a shift of 0.005 ns or so, that macro's two readings disagree by more
than the comparison allows, and the comparison must fail.
Usage: shifted_lead.py SOURCE.csv SHIFT_NS TARGET.csv
"""
import csv
import sys


def main():
    source, shift, target = sys.argv[1], float(sys.argv[2]), sys.argv[3]
    with open(source, newline="") as stream:
        reader = csv.DictReader(stream)
        fields = reader.fieldnames
        rows = list(reader)
    shifted = next((row for row in rows if row["session"] == "two" and row["reading"] == "property"), None)
    if shifted is None:
        sys.exit(f"shifted lead: {source} holds no two-corner property reading")
    shifted["lead_ns"] = f"{float(shifted['lead_ns']) + shift:.6f}"
    with open(target, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=fields)
        writer.writeheader()
        writer.writerows(rows)
    print(f"shifted lead: {shifted['macro']} at the {shifted['corner']} corner moved by {shift:g} ns in {target}")


if __name__ == "__main__":
    main()
