#!/usr/bin/env python3
"""Table of a level's port budgets, read from its committed constraints of every mode."""
import argparse
import re
import sys
from fnmatch import fnmatchcase

MODES = ("func", "capture", "shift")
DELAY = re.compile(r"^set_(input|output)_delay\s+(.*)$")
GROUP = re.compile(r"^set\s+(\w+)\s+\[get_ports\s+\{([^}]*)\}\]$")
PORTS = re.compile(r"^\[get_ports\s+(?:\{([^}]*)\}|([^\s{}]+))\]$")


class Unread(Exception):
    pass


def delay_line(kind, rest, groups, where):
    """One budget from a set_input_delay or set_output_delay line."""
    words = re.findall(r"\[get_ports\s+\{[^}]*\}\]|\[[^\]]*\]|\{\*\}\$\w+|\S+", rest)
    edge, side, value, target = "rise", None, None, None
    position = 0
    while position < len(words):
        word = words[position]
        if word.startswith("{*}$"):
            pass
        elif word == "-clock_fall":
            edge = "fall"
        elif word in ("-max", "-min"):
            side = word[1:]
            position += 1
            value = float(words[position])
        elif word.startswith("$") and word[1:] in groups:
            target = word[1:]
        elif PORTS.match(word):
            match = PORTS.match(word)
            target = (match.group(1) or match.group(2)).strip()
        else:
            raise Unread(f"{where}: cannot read '{word}' in set_{kind}_delay {rest}")
        position += 1
    if side is None or target is None:
        raise Unread(f"{where}: set_{kind}_delay {rest} gives no -max/-min or no ports")
    return target, kind, edge, side, value


def read_mode(path, groups, budgets, seen):
    """Budgets of one constraint file and the files of the project that it sources."""
    seen.append(path)
    with open(path) as stream:
        lines = stream.read().splitlines()
    for number, line in enumerate(lines, 1):
        line = line.strip()
        where = f"{path}:{number}"
        if not line or line.startswith("#"):
            continue
        if line.startswith("source "):
            sourced = line.split()[1]
            if sourced.startswith("constraints/"):
                read_mode(sourced, groups, budgets, seen)
            continue
        group = GROUP.match(line)
        if group:
            groups[group.group(1)] = group.group(2).split()
            continue
        delay = DELAY.match(line)
        if delay:
            target, kind, edge, side, value = delay_line(delay.group(1), delay.group(2), groups, where)
            key = (target, kind, edge)
            if side in budgets.get(key, {}):
                raise Unread(f"{where}: second -{side} budget for {target}")
            budgets.setdefault(key, {})[side] = value
        elif re.search(r"set_(input|output)_delay", line):
            raise Unread(f"{where}: cannot read '{line}'")


def netlist_ports(path):
    """Port names of a netlist's first module, with their bits."""
    ports = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^\s;]+)\s*;", line)
            if match:
                direction, high, low, name = match.groups()
                bits = [name] if high is None else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
                for bit in bits:
                    ports[bit] = direction
            elif ports and line.strip():
                break
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="level whose constraints/LEVEL_MODE.sdc are read")
    parser.add_argument("--netlist", help="final netlist, to count the ports of each group")
    parser.add_argument("--output", required=True, help="table to write")
    args = parser.parse_args()

    rows = {}
    files = []
    for mode in MODES:
        path = f"constraints/{args.level}_{mode}.sdc"
        print(f"port budgets: reading {path}", flush=True)
        groups, budgets, seen = {}, {}, []
        try:
            read_mode(path, groups, budgets, seen)
        except (OSError, Unread, ValueError, IndexError) as error:
            sys.exit(f"port budgets: FAIL {error}")
        files.extend(name for name in seen if name not in files)
        for key, sides in budgets.items():
            target, kind, edge = key
            if set(sides) != {"min", "max"}:
                sys.exit(f"port budgets: FAIL {path}: {target} has only -{'/-'.join(sides)}")
            patterns = groups.get(target, target.split())
            label = target if target in groups else " ".join(patterns)
            rows.setdefault((label, kind, edge, sides["min"], sides["max"]), (patterns, []))[1].append(mode)
    if not rows:
        sys.exit("port budgets: FAIL no budget found")

    ports = netlist_ports(args.netlist) if args.netlist else None
    table = []
    for (label, kind, edge, low, high), (patterns, modes) in rows.items():
        count = ""
        if ports is not None:
            matched = [port for port in ports if any(fnmatchcase(port, pattern.replace("[", "[[]")) for pattern in patterns)]
            if not matched:
                sys.exit(f"port budgets: FAIL {label} ({' '.join(patterns)}) matches no port of {args.netlist}")
            count = str(len(matched))
        table.append([label, kind, "fall" if edge == "fall" else "rise", f"{low:.2f}", f"{high:.2f}",
                      "all" if len(modes) == len(MODES) else ",".join(modes), count, " ".join(patterns)])

    heading = ["group", "direction", "clock_edge", "min_ns", "max_ns", "modes", "ports", "patterns"]
    widths = [max(len(row[column]) for row in table + [heading]) for column in range(len(heading) - 1)]
    with open(args.output, "w") as stream:
        stream.write(f"# Generated by scripts/port_budgets.py from {', '.join(files)}; edit those files, not this one.\n")
        stream.write(f"# {args.level} port budgets in ns, set_input_delay and set_output_delay against the clock clk,\n")
        stream.write("# counted from the mean clock arrival at the level's registers (at_mean_arrival clk).\n")
        for row in [heading] + table:
            cells = [cell.ljust(width) for cell, width in zip(row, widths)] + [row[-1]]
            stream.write("  ".join(cells).rstrip() + "\n")
    print(f"port budgets: {len(table)} budgets of {args.level} written to {args.output}")


if __name__ == "__main__":
    main()
