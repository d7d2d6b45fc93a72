#!/usr/bin/env python3
"""Port timing of each level's Liberty view set beside that of its routed block."""
import argparse
import csv
import os
import re
import sys

MEASURES = (
    ("clock_to_output_max_ns", "clock to output, latest", max),
    ("clock_to_output_min_ns", "clock to output, earliest", min),
    ("input_setup_ns", "input setup", max),
    ("input_hold_ns", "input hold", max),
)


def names(text):
    return [name for name in re.split(r"[,\s]+", text) if name]


def read_rows(path):
    with open(path, newline="") as stream:
        return {row["port"]: row for row in csv.DictReader(stream)}


def value(row, column):
    text = row.get(column, "") if row else ""
    return float(text) if text else None


def compare(view, routed, tolerance, skipped):
    """Worst figures of both, the largest difference and the misses of one level, corner and mode."""
    misses, figures, largest, compared, untimed = [], {}, (0.0, "", ""), 0, []
    for port, reference in sorted(routed.items()):
        row = view.get(port)
        if row is None or row["direction"] == "missing":
            misses.append(f"{port}: not in the Liberty view")
            continue
        if all(value(reference, column) is None and value(row, column) is None for column, label, worst in MEASURES):
            untimed.append(port)
        for column, label, worst in MEASURES:
            if (port, column[:-3]) in skipped:
                continue
            expected, seen = value(reference, column), value(row, column)
            if expected is None and seen is None:
                continue
            if expected is None or seen is None:
                where = "the Liberty view" if seen is None else "the routed block"
                misses.append(f"{port}: {label} has no path in {where}")
                continue
            compared += 1
            for side, figure in (("view", seen), ("routed", expected)):
                key = (column, side)
                figures[key] = figure if key not in figures else worst(figures[key], figure)
            difference = seen - expected
            if abs(difference) > abs(largest[0]):
                largest = (difference, port, label)
            if abs(difference) > tolerance:
                misses.append(f"{port}: {label} {seen:.3f} ns in the view, {expected:.3f} ns routed "
                              f"({difference:+.3f} ns)")
    for port in sorted(set(view) - set(routed)):
        misses.append(f"{port}: in the Liberty view only")
    return figures, largest, compared, misses, untimed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder of the CSV files of scripts/view_timing.tcl, LEVEL_CORNER_MODE_SOURCE.csv")
    parser.add_argument("--levels", default="msf_group,msf_top")
    parser.add_argument("--corners", default="slow,typ,fast")
    parser.add_argument("--modes", default="func")
    parser.add_argument("--judge", default="func", help="modes whose misses fail; the others are reported only")
    parser.add_argument("--skip", action="append", default=[],
                        help="LEVEL:MODE:PORT:MEASURE=REASON, a figure left out of the comparison, with its reason")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference of a port's figure, ns")
    parser.add_argument("--table", help="CSV of the summary to write")
    args = parser.parse_args()

    skips = {}
    for entry in args.skip:
        key, _, reason = entry.partition("=")
        fields = key.split(":")
        if len(fields) != 4 or not reason or fields[3] not in [column[:-3] for column, label, worst in MEASURES]:
            sys.exit(f"view timing: FAIL cannot read --skip {entry}")
        skips.setdefault(tuple(fields[:2]), set()).add(tuple(fields[2:]))
        print(f"view timing: not compared, {fields[0]} {fields[1]} mode {fields[2]} {fields[3].replace('_', ' ')}: {reason}")
    judged = names(args.judge)

    heading = ["level", "corner", "mode", "ports"]
    for column, label, worst in MEASURES:
        name = column[:-3]
        heading += [f"{name}_view_ns", f"{name}_routed_ns"]
    heading += ["largest_difference_ns", "at", "misses", "verdict"]
    rows, failed = [], 0
    for level in names(args.levels):
        for corner in names(args.corners):
            for mode in names(args.modes):
                stem = os.path.join(args.folder, f"{level}_{corner}_{mode}")
                paths = [f"{stem}_liberty.csv", f"{stem}_routed.csv"]
                absent = [path for path in paths if not os.path.exists(path)]
                if absent:
                    print(f"view timing: FAIL {level} {corner} {mode}: missing {', '.join(absent)}")
                    failed += 1
                    continue
                view, routed = read_rows(paths[0]), read_rows(paths[1])
                figures, largest, compared, misses, untimed = compare(view, routed, args.tolerance,
                                                                      skips.get((level, mode), set()))
                if not compared:
                    misses.append("no figure compared")
                if mode in judged:
                    if untimed:
                        print(f"view timing: {level} {corner} {mode}: not compared, {len(untimed)} ports with no timed "
                              f"path in either ({', '.join(untimed[:6])}{', ...' if len(untimed) > 6 else ''})")
                    for miss in misses[:10]:
                        print(f"view timing: {level} {corner} {mode}: {miss}")
                    if len(misses) > 10:
                        print(f"view timing: {level} {corner} {mode}: and {len(misses) - 10} more")
                else:
                    lacking = sorted({miss.split(":")[0] for miss in misses if "no path in the Liberty view" in miss})
                    listing = f" ({', '.join(lacking[:6])}{', ...' if len(lacking) > 6 else ''})" if lacking else ""
                    print(f"view timing: {level} {corner} {mode}: not judged, {len(misses)} misses, "
                          f"{len(lacking)} ports with no arc in the view{listing}")
                row = [level, corner, mode, str(len(routed))]
                for column, label, worst in MEASURES:
                    row += [f"{figures[(column, side)]:.3f}" if (column, side) in figures else "" for side in ("view", "routed")]
                verdict = ("FAIL" if misses else "PASS") if mode in judged else "not judged"
                row += [f"{largest[0]:+.3f}", f"{largest[1]} {largest[2]}".strip(), str(len(misses)), verdict]
                rows.append(row)
                failed += 1 if verdict == "FAIL" else 0

    # Summary table, the view's figure first and the routed block's after it
    short = ["level", "corner", "mode", "ports", "c2o max", "", "c2o min", "", "setup", "", "hold", "", "largest", "at",
             "misses", "verdict"]
    widths = [max(len(line[column]) for line in rows + [short]) for column in range(len(short))]
    print("view timing: view / routed, ns (c2o max: latest clock to output, c2o min: earliest, setup and hold: worst input)")
    for line in [short] + rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
    if args.table:
        with open(args.table, "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(heading)
            writer.writerows(rows)
    print(f"view timing: {'FAIL' if failed else 'PASS'}, {len(rows)} comparisons, {failed} failed, "
          f"tolerance {args.tolerance} ns, modes judged: {', '.join(judged)}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
