#!/usr/bin/env python3
"""Reach of a spare gate: the wire that a metal-only fix can run from a spare cell's output at 125 MHz.

Reads the kit's slow-corner Liberty (1.08 V, 125 C) and, for each gate of a spare group, finds the length of
Metal2-Metal5 wire at which the wire's cost to one input at the far end reaches the leg budget: the cell's delay from
its NLDM table at the wire's capacitance plus the wire's own Elmore delay, less its delay with no wire, with the flow's signal wire estimate
(set_wire_rc -signal of the platform, 2.07 ohm and 0.173 fF per um). The input slew is the table's second index,
0.097 ns. The smallest reach over the logic gates is the reach of a group (doc/floorplan.rst, Spare cells); the
buffers, the delay cell and the register are listed for the record. The figures in the document are this
script's output.

    python3 scripts/spare_reach.py [--budget-ns 0.5]
"""
import argparse
import os
import re
import sys

WIRE_OHM_PER_UM = 2.07259
WIRE_FF_PER_UM = 0.173072
RECEIVER_PF = 0.003
# Listed for the record, not for the reach: buffers, the hold delay cell and the register
LISTED = {"sg13g2_buf_2", "sg13g2_buf_8", "sg13g2_dlygate4sd3_1", "sg13g2_sdfrbpq_1"}
CELLS = ["sg13g2_xor2_1", "sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_and2_1", "sg13g2_or2_1", "sg13g2_mux2_1",
         "sg13g2_inv_1", "sg13g2_buf_2", "sg13g2_buf_8", "sg13g2_dlygate4sd3_1", "sg13g2_sdfrbpq_1"]


def tables(text, cell):
    start = text.find(f'cell ({cell})')
    if start < 0:
        sys.exit(f"spare reach: no cell {cell} in the Liberty file")
    end = text.find("\n  cell (", start + 10)
    body = text[start:end if end > 0 else len(text)]
    found = []
    for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
        for m in re.finditer(kind + r'\s*\(\s*\w+\s*\)\s*\{\s*index_1\s*\("([^"]+)"\);\s*index_2\s*\("([^"]+)"\);'
                             r'\s*values\s*\(([^;]+)\);', body):
            slews = [float(v) for v in m.group(1).split(",")]
            loads = [float(v) for v in m.group(2).split(",")]
            values = [[float(v) for v in row.split(",")] for row in re.findall(r'"([^"]+)"', m.group(3))]
            found.append((kind, slews, loads, values))
    if not found:
        sys.exit(f"spare reach: no delay tables for {cell}")
    return found


def lookup(loads, row, load):
    """Linear interpolation along the load axis, extrapolated beyond the table."""
    for i in range(len(loads) - 1):
        if load <= loads[i + 1] or i == len(loads) - 2:
            fraction = (load - loads[i]) / (loads[i + 1] - loads[i])
            return row[i] + fraction * (row[i + 1] - row[i])
    return row[-1]


def leg(found, length, cap_scale=1.0):
    load = WIRE_FF_PER_UM * cap_scale * length * 1e-3 + RECEIVER_PF
    wire = 0.5 * WIRE_OHM_PER_UM * length * WIRE_FF_PER_UM * cap_scale * length * 1e-6  # ohm * fF = 1e-15 s, in ns
    delay = max(lookup(loads, values[1], load) for kind, slews, loads, values in found if kind.startswith("cell_"))
    slew = max(lookup(loads, values[1], load) for kind, slews, loads, values in found if kind.endswith("transition"))
    return delay + wire, slew


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--budget-ns", type=float, default=0.65)
    parser.add_argument("--cap-scale", type=float, default=1.12, help="sign-off's slow capacitance over the flow's")
    parser.add_argument("--max-slew-ns", type=float, default=0.9)
    parser.add_argument("--detour", type=float, default=1.2, help="routed length over the distance between pins")
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref",
                                                          "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib"))
    args = parser.parse_args()
    with open(args.liberty) as stream:
        text = stream.read()
    lengths = [0, 100, 200, 300, 340, 400, 500]
    print(f"spare reach: slow corner, input slew 0.097 ns, wire {WIRE_OHM_PER_UM:.2f} ohm/um and "
          f"{WIRE_FF_PER_UM:.3f} fF/um times {args.cap_scale}, {RECEIVER_PF * 1000:.0f} fF at the far end; "
          f"leg budget {args.budget_ns} ns of wire, slew at most {args.max_slew_ns} ns")
    print("cell                   " + "".join(f"{length:>11d}" for length in lengths) + "   reach (um)")
    reaches = {}
    for cell in CELLS:
        found = tables(text, cell)
        cells = []
        for length in lengths:
            delay, slew = leg(found, length, args.cap_scale)
            cells.append(f"{delay:5.2f}/{slew:4.2f}")
        reach = 0
        own = leg(found, 0, args.cap_scale)[0]
        while reach < 5000:
            delay, slew = leg(found, reach + 1, args.cap_scale)
            if delay - own > args.budget_ns or slew > args.max_slew_ns:
                break
            reach += 1
        reaches[cell] = reach
        print(f"{cell:22s} " + "".join(f"{c:>11s}" for c in cells) + f"   {reach:>6d}")
    gates = [cell for cell in CELLS if cell not in LISTED]
    weakest = min((reaches[cell], cell) for cell in gates)
    print(f"spare reach: delay/slew in ns by wire length, the wire's own delay included; the weakest logic gate, "
          f"{weakest[1]}, drives {weakest[0]} um of wire, {weakest[0] / args.detour:.0f} um between pins at a detour "
          f"of {args.detour}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
