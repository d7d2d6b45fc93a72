#!/usr/bin/env python3
"""Slack of the port paths of each routed level under its hand-off constraints, beside sign-off's own report."""
import argparse
import csv
import glob
import os
import sys

SIDES = (("max", "setup_slack_ns", "setup"), ("min", "hold_slack_ns", "hold"))


def names(text):
    return [name for name in text.replace(",", " ").split() if name]


def read_signoff(path):
    """Ports by direction, the reference pins with their arrival, and the worst slack of each endpoint by side."""
    ports, references, slacks = {}, {}, []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "port":
                    ports[fields[1]] = fields[2]
                elif fields[0] == "reference":
                    references[fields[2]] = float(fields[3])
                elif fields[0] == "slack":
                    slacks.append((fields[1], fields[2], float(fields[4]), fields[5], fields[6]))
            except (IndexError, ValueError):
                raise SystemExit(f"port slack: FAIL cannot read line {number} of {path}: {line.strip()}")
    if not ports or not slacks:
        raise SystemExit(f"port slack: FAIL {path} has no port or slack rows")
    ends = {}
    for side, check, slack, end, start in slacks:
        if ports.get(start) == "input" or ports.get(end) == "output":
            key = (end, side)
            ends[key] = min(slack, ends.get(key, slack))
    return references, ends


def read_csv(path, key):
    with open(path, newline="") as stream:
        return {row[key]: row for row in csv.DictReader(stream)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder of scripts/port_slack.tcl, LEVEL_CORNER_MODE_ends.csv and _reference.csv")
    parser.add_argument("--signoff", required=True, help="sign-off output folder, with LEVEL/timing/MODE/CORNER_*/sta.tsv")
    parser.add_argument("--levels", default="msf_group,msf_top")
    parser.add_argument("--corners", default="slow,typ,fast")
    parser.add_argument("--modes", default="func,capture,shift")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference of a slack or arrival, ns")
    parser.add_argument("--table", help="CSV of the summary to write")
    args = parser.parse_args()

    heading = ["level", "corner", "mode", "compared", "largest_difference_ns", "at", "reference", "signoff_reference",
               "arrival_difference_ns", "misses", "verdict"]
    rows, failed = [], 0
    for level in names(args.levels):
        for corner in names(args.corners):
            for mode in names(args.modes):
                label = f"{level} {corner} {mode}"
                stem = os.path.join(args.folder, f"{level}_{corner}_{mode}")
                reports = glob.glob(os.path.join(args.signoff, level, "timing", mode, f"{corner}_*", "sta.tsv"))
                absent = [path for path in (f"{stem}_ends.csv", f"{stem}_reference.csv") if not os.path.exists(path)]
                if len(reports) != 1:
                    absent.append(f"one sign-off report {args.signoff}/{level}/timing/{mode}/{corner}_*/sta.tsv "
                                  f"(found {len(reports)})")
                if absent:
                    print(f"port slack: FAIL {label}: missing {', '.join(absent)}")
                    rows.append([level, corner, mode, "0", "", "", "", "", "", "1", "FAIL"])
                    failed += 1
                    continue
                references, expected = read_signoff(reports[0])
                seen = read_csv(f"{stem}_ends.csv", "pin")
                ours = {pin: float(row["arrival_ns"]) for pin, row in read_csv(f"{stem}_reference.csv", "pin").items()}

                # Port reference: the same register, or one whose clock arrives within the tolerance
                misses = []
                arrival_difference = ""
                if len(ours) != 1 or len(references) != 1:
                    misses.append(f"expected one reference pin in each, found {len(ours)} in the hand-off constraints "
                                  f"and {len(references)} in sign-off's report")
                    reference, signoff_reference = " ".join(ours), " ".join(references)
                else:
                    (reference, arrival), (signoff_reference, signoff_arrival) = *ours.items(), *references.items()
                    difference = arrival - signoff_arrival
                    arrival_difference = f"{difference:+.4f}"
                    if abs(difference) > args.tolerance:
                        misses.append(f"reference {reference} arrives at {arrival:.4f} ns, sign-off's "
                                      f"{signoff_reference} at {signoff_arrival:.4f} ns ({difference:+.4f} ns)")

                # Worst slack of every endpoint of a port path
                largest, at, compared = 0.0, "", 0
                for (end, side), slack in sorted(expected.items()):
                    column, check = next((column, check) for key, column, check in SIDES if key == side)
                    text = seen.get(end, {}).get(column, "")
                    if not text:
                        misses.append(f"{end}: {check} slack {slack:.4f} ns in sign-off, not timed in the read-back")
                        continue
                    compared += 1
                    difference = float(text) - slack
                    if abs(difference) > abs(largest):
                        largest, at = difference, f"{end} {check}"
                    if abs(difference) > args.tolerance:
                        misses.append(f"{end}: {check} slack {float(text):.4f} ns, sign-off {slack:.4f} ns "
                                      f"({difference:+.4f} ns)")
                for miss in misses[:10]:
                    print(f"port slack: {label}: {miss}")
                if len(misses) > 10:
                    print(f"port slack: {label}: and {len(misses) - 10} more")
                verdict = "FAIL" if misses or not compared else "PASS"
                failed += verdict == "FAIL"
                rows.append([level, corner, mode, str(compared), f"{largest:+.4f}", at, reference, signoff_reference,
                             arrival_difference, str(len(misses)), verdict])

    # Summary table
    short = ["level", "corner", "mode", "compared", "largest", "at", "reference", "sign-off's reference", "arrival",
             "misses", "verdict"]
    widths = [max(len(line[column]) for line in rows + [short]) for column in range(len(short))]
    print("port slack: hand-off constraints against sign-off, ns (largest: slack difference at an endpoint of a port "
          "path; arrival: reference registers' clock arrival difference)")
    for line in [short] + rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
    if args.table:
        with open(args.table, "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(heading)
            writer.writerows(rows)
    print(f"port slack: {'FAIL' if failed else 'PASS'}, {len(rows)} comparisons, {failed} failed, "
          f"tolerance {args.tolerance} ns")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
