#!/usr/bin/env python3
"""Comparison of the SRAM clock leads read with one corner loaded and with both."""
import argparse
import csv
import sys

REFERENCE = ("one", "property")
READINGS = [REFERENCE, ("one", "report"), ("two", "property"), ("two", "report")]


def read_leads(paths):
    """Rows of the lead reports, by macro, corner and reading."""
    rows = {}
    for path in paths:
        print(f"compare leads: reading {path}")
        with open(path, newline="") as stream:
            for row in csv.DictReader(stream):
                key = (row["macro"], row["corner"], (row["session"], row["reading"]))
                if key in rows:
                    sys.exit(f"compare leads: FAIL, {key} is given twice")
                rows[key] = row
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="CSV reports of scripts/sram_leads.tcl")
    parser.add_argument("--tolerance", type=float, default=0.002, help="largest difference of two readings, ns")
    parser.add_argument("--corners", default="slow,fast", help="corners that must be read")
    args = parser.parse_args()

    rows = read_leads(args.reports)
    macros = sorted({macro for macro, corner, reading in rows})
    corners = args.corners.split(",")
    if not macros:
        sys.exit("compare leads: FAIL, no leads were read")

    # Compare every reading with the one-corner session's properties
    failures = []
    print(f"{'macro':28} {'corner':6} {'regs':>4} {'one/prop':>9} {'one/rep':>9} "
          f"{'two/prop':>9} {'two/rep':>9} {'worst':>7}  (leads and worst difference, ns)")
    for macro in macros:
        for corner in corners:
            found = {reading: rows.get((macro, corner, reading)) for reading in READINGS}
            for reading in (REFERENCE, ("two", "property")):
                if found[reading] is None:
                    failures.append(f"{macro} {corner}: no {'/'.join(reading)} reading")
            reference = found[REFERENCE]
            if reference is None:
                continue
            worst = 0.0
            for reading, row in found.items():
                if row is None or reading == REFERENCE:
                    continue
                if row["neighbours"] != reference["neighbours"]:
                    failures.append(f"{macro} {corner}: {'/'.join(reading)} counts {row['neighbours']} registers, "
                                    f"one/property {reference['neighbours']}")
                for column in ("mean_ns", "pin_ns", "lead_ns"):
                    difference = float(row[column]) - float(reference[column])
                    if column == "lead_ns":
                        worst = max(worst, abs(difference))
                    if abs(difference) > args.tolerance:
                        failures.append(f"{macro} {corner}: {'/'.join(reading)} {column} {float(row[column]):.4f}, "
                                        f"one/property {float(reference[column]):.4f}, "
                                        f"{difference * 1000:+.1f} ps")
            leads = [f"{float(row['lead_ns']):9.4f}" if row else f"{'-':>9}" for row in found.values()]
            print(f"{macro:28} {corner:6} {reference['neighbours']:>4} {' '.join(leads)} {worst:7.4f}")

    for failure in failures:
        print(f"compare leads: FAIL, {failure}")
    if failures:
        sys.exit(1)
    print(f"compare leads: PASS, {len(macros)} macros at {len(corners)} corners agree within {args.tolerance} ns")


if __name__ == "__main__":
    main()
