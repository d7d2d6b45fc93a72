#!/usr/bin/env python3
"""Floorplan check of a placed or routed DEF against the floorplan and scan targets.

Each check prints PASS or FAIL as it runs, and the script exits 1 if any failed.
"""
import argparse
import glob
import os
import re
import sys

# Targets
ASPECT = 1.3
ASPECT_TOLERANCE = 0.02
UTILIZATION = 0.62
UTILIZATION_BELOW = 0.005
UTILIZATION_ABOVE = 0.025
CHANNEL_MAX = 40.0
HALO_MIN = 20.0
KEEPOUT_SIZE = 300.0
KEEPOUT_EAST_OF_MIDLINE = 500.0
PARTITION_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
PIN_LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5")
SRAM_PATTERN = re.compile(r"^RM_IHPSG13_")
FILL_PATTERN = re.compile(r"^sg13g2_(fill|decap)_")
SPARE_PATTERN = re.compile(r"^spare_")
UPRIGHT = {"N": "R0", "FS": "MX", "FN": "MY", "S": "R180"}
SCAN_TWIN = {"sg13g2_dfrbp_1": "sg13g2_sdfrbp_1", "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
             "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2"}


class Def:
    """The parts of a DEF that the checks read, in microns."""

    def __init__(self, path):
        with open(path) as stream:
            text = stream.read()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        box = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = tuple(int(v) / self.dbu for v in box.groups())
        self.rows = [tuple(int(v) for v in m) for m in re.findall(
            r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)]
        self.components = {}
        for m in re.finditer(r"^\s+- (\S+) (\S+)(.*?);", self.section(text, "COMPONENTS"), re.M | re.S):
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", m.group(3))
            if place:
                x, y = int(place.group(2)) / self.dbu, int(place.group(3)) / self.dbu
                self.components[m.group(1)] = (m.group(2), x, y, place.group(4))
        self.pins = {}
        for m in re.finditer(r"^\s+- (\S+) \+ NET (\S+)(.*?);", self.section(text, "PINS"), re.M | re.S):
            body = m.group(3)
            if "+ SPECIAL" in body:
                continue
            layer = re.search(r"\+ LAYER (\S+)", body)
            place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", body)
            if layer and place:
                self.pins[m.group(1)] = (layer.group(1), int(place.group(2)) / self.dbu, int(place.group(3)) / self.dbu)
        self.blockages = []
        for m in re.finditer(r"^\s+- (LAYER (\S+)|PLACEMENT)(.*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                             self.section(text, "BLOCKAGES"), re.M):
            kind = m.group(2) if m.group(2) else ("soft" if "SOFT" in m.group(3) else "placement")
            self.blockages.append((kind, tuple(int(v) / self.dbu for v in m.groups()[3:7])))
        self.wire_layers = set(re.findall(r"(?:ROUTED|NEW) (\S+)", self.section(text, "NETS")))
        self.special_layers = set(re.findall(r"(?:ROUTED|NEW) (\S+)", self.section(text, "SPECIALNETS")))
        self.special_shapes = []
        for m in re.finditer(r"(?:ROUTED|NEW) (\S+) (\d+)(?: \+ SHAPE \S+)? \( (-?\d+) (-?\d+)(?: -?\d+)? \)"
                             r"(?: \( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \))?", self.section(text, "SPECIALNETS")):
            x1, y1 = int(m.group(3)), int(m.group(4))
            x2 = x1 if m.group(5) in (None, "*") else int(m.group(5))
            y2 = y1 if m.group(6) in (None, "*") else int(m.group(6))
            self.special_shapes.append((m.group(1), int(m.group(2)) / self.dbu,
                                        [v / self.dbu for v in (x1, y1, x2, y2)]))
        self.nets = {}
        for m in re.finditer(r"^\s+- (\S+)(.*?);", self.section(text, "NETS"), re.M | re.S):
            self.nets[m.group(1)] = re.findall(r"\( (\S+) (\S+) \)", m.group(2))

    @staticmethod
    def section(text, name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return found.group(1) if found else ""

    def core(self):
        """Bounding box of the rows."""
        boxes = [(x, y, x + count * step_x, y + rows * 3780) for x, y, count, rows, step_x, step_y in self.rows]
        return tuple(v / self.dbu for v in (min(b[0] for b in boxes), min(b[1] for b in boxes),
                                            max(b[2] for b in boxes), max(b[3] for b in boxes)))


def read_sizes(lef_files):
    """Macro sizes from LEF files."""
    sizes = {}
    for path in lef_files:
        with open(path) as stream:
            text = stream.read()
        for m in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", m.group(2))
            if size:
                sizes[m.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_config(path):
    """Variables of a flow configuration and the files it includes, as written."""
    settings = {}
    with open(path) as stream:
        for line in stream:
            m = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
            if m:
                settings[m.group(1)] = m.group(2).strip()
            # Read an included file from the folder that make runs in, as make does
            m = re.match(r"\s*include\s+(\S+)\s*$", line)
            if m:
                if not os.path.isfile(m.group(1)):
                    sys.exit(f"floorplan check: FAIL {path} includes {m.group(1)}, which is missing")
                settings.update(read_config(m.group(1)))
    return settings


def read_keepout(settings):
    """The monitor keep-out of the settings, x1 y1 x2 y2 in um."""
    text = settings.get("MONITOR_KEEPOUT")
    if text is None:
        sys.exit("floorplan check: FAIL no MONITOR_KEEPOUT in the settings")
    try:
        keepout = tuple(float(value) for value in text.split())
    except ValueError:
        keepout = ()
    if len(keepout) != 4 or keepout[0] >= keepout[2] or keepout[1] >= keepout[3]:
        sys.exit(f"floorplan check: FAIL MONITOR_KEEPOUT '{text}' is not x1 y1 x2 y2 in um")
    return keepout


class Checker:
    def __init__(self):
        self.failed = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        if not passed:
            self.failed += 1


def box_of(design, sizes, name):
    master, x, y, orientation = design.components[name]
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(a, b, slack=0.01):
    return a[0] >= b[0] - slack and a[1] >= b[1] - slack and a[2] <= b[2] + slack and a[3] <= b[3] + slack


def edge_of(design, x, y):
    left, bottom, right, top = design.die
    distances = {"west": x - left, "east": right - x, "south": y - bottom, "north": top - y}
    return min(distances, key=distances.get)


def check_pins(checker, design, sides):
    """Each port on its edge and on a layer of the partition's pins."""
    for side, patterns in sides.items():
        ports = [name for name in design.pins if any(re.fullmatch(p, name) for p in patterns)]
        wrong = [name for name in ports if edge_of(design, *design.pins[name][1:]) != side]
        checker.check(f"pins on the {side} edge", ports and not wrong,
                      f"{len(ports)} ports, {len(wrong)} elsewhere {wrong[:4]}")
    missing = [name for name in design.pins
               if not any(re.fullmatch(p, name) for patterns in sides.values() for p in patterns)]
    checker.check("every port has an edge", not missing, f"{len(missing)} without one {missing[:4]}")


def spare_share(level, count, spare_area, standard_area, cell_area, core_area):
    """The spare cells' share of the standard-cell area, and utilization with and without them."""
    if count == 0:
        return f"INFO  {level} spare cells: none"
    return (f"INFO  {level} spare cells: {count} cells, {spare_area:.0f} um2, {spare_area / standard_area:.2%} of the "
            f"{standard_area:.0f} um2 of standard cells that serve the function; utilization "
            f"{cell_area / core_area:.1%} without them, {(cell_area + spare_area) / core_area:.1%} with them")


def check_partition(checker, design, sizes, settings):
    left, bottom, right, top = design.die
    width, height = right - left, top - bottom
    aspect = height / width
    checker.check("partition aspect", abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE,
                  f"{width:.2f} x {height:.2f} um, height {aspect:.3f} times the width "
                  f"(target {ASPECT} within {ASPECT_TOLERANCE:.0%})")

    # Count every flop that is not yet a scan flop at the area of its scan twin, which replaces it after the
    # floorplan, and leave out the fill cells that routing adds
    core = design.core()
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    masters = [SCAN_TWIN.get(master, master) for master, *_ in design.components.values()]
    swapped = sum(1 for master, *_ in design.components.values() if master in SCAN_TWIN)
    fill = [master for master in masters if FILL_PATTERN.match(master)]
    fill_area = sum(sizes[master][0] * sizes[master][1] for master in fill if master in sizes)
    # The spare cells serve no function: they are judged apart, and their share is given beside the figure
    spare_masters = [SCAN_TWIN.get(master, master) for name, (master, *_) in design.components.items()
                     if SPARE_PATTERN.match(name)]
    spare_area = sum(sizes[master][0] * sizes[master][1] for master in spare_masters if master in sizes)
    cell_area = sum(sizes[master][0] * sizes[master][1] for master in masters
                    if master in sizes and not FILL_PATTERN.match(master)) - spare_area
    macro_area = sum(sizes[master][0] * sizes[master][1] for master in masters
                     if master in sizes and SRAM_PATTERN.match(master))
    unknown = sorted({master for master in masters if master not in sizes})
    utilization = cell_area / core_area
    low, high = UTILIZATION - UTILIZATION_BELOW, UTILIZATION + UTILIZATION_ABOVE
    checker.check("partition utilization", not unknown and low <= utilization <= high,
                  f"{cell_area - macro_area:.0f} um2 of standard cells and {macro_area:.0f} um2 of macros in "
                  f"{core_area:.0f} um2 of core, {utilization:.1%}, with {swapped} flops counted as scan flops "
                  f"and {len(fill)} fill cells ({fill_area:.0f} um2) left out "
                  f"(window {low:.1%} to {high:.1%})"
                  + (f", no size for {unknown[:3]}" if unknown else ""))
    print(spare_share("partition", len(spare_masters), spare_area, cell_area - macro_area, cell_area, core_area))

    macros = sorted(name for name, (master, *_) in design.components.items() if SRAM_PATTERN.match(master))
    orientations = {name: UPRIGHT.get(design.components[name][3], design.components[name][3]) for name in macros}
    wrong = [f"{name} {o}" for name, o in orientations.items() if o not in ("R0", "MX")]
    checker.check("macro orientations R0 and MX", len(macros) == 6 and not wrong,
                  f"{len(macros)} macros, {len(wrong)} otherwise {wrong}")

    boxes = {name: box_of(design, sizes, name) for name in macros}
    banks = [name for name in macros if design.components[name][0].endswith("256x64_c2_bm_bist")]
    against_east = [name for name in banks if abs(boxes[name][2] - core[2]) > 1.0]
    checker.check("banks against the east edge", len(banks) == 4 and not against_east,
                  f"{len(banks)} banks, {len(against_east)} away from it")

    # Facing pairs: an upright macro with its pins down above a mirrored one with its pins up
    pairs = []
    for upper in macros:
        for lower in macros:
            if orientations[upper] == "R0" and orientations[lower] == "MX" and \
                    abs(boxes[upper][0] - boxes[lower][0]) < 0.01 and 0 < boxes[upper][1] - boxes[lower][3] < 150:
                pairs.append((upper, lower, boxes[upper][1] - boxes[lower][3]))
    checker.check("macros in facing pairs", len(pairs) == 3,
                  ", ".join(f"{u.split('.')[-2] if '.' in u else u} over "
                            f"{l.split('.')[-2] if '.' in l else l} {gap:.1f} um" for u, l, gap in pairs))

    soft = [box for kind, box in design.blockages if kind == "soft"]
    covered = [pair for pair in pairs
               if any(inside((boxes[pair[0]][0], boxes[pair[1]][3], boxes[pair[0]][2], boxes[pair[0]][1]), s)
                      for s in soft)]
    checker.check("soft blockages in the pin channels", pairs and len(covered) == len(pairs),
                  f"{len(covered)} of {len(pairs)} channels covered")

    halos = [tuple(v + d for v, d in zip(box, (-HALO_MIN, -HALO_MIN, HALO_MIN, HALO_MIN))) for box in boxes.values()]
    intruders = [name for name, (master, *_) in design.components.items()
                 if name not in boxes and master in sizes and
                 any(overlaps(box_of(design, sizes, name), halo) for halo in halos)]
    checker.check(f"no cells within {HALO_MIN:.0f} um of a macro", not intruders,
                  f"{len(intruders)} cells inside halos {intruders[:3]}")

    check_pins(checker, design, {
        "north": [r"clk", r"band_\w+\[\d+\]", r"rst_n", r"scan_en", r"test_mode", r"queue_limit\[\d+\]",
                  r"scan_in\[\d+\]", r"drop_pulse\[\d+\]"],
        "south": [r"fwd_\w+\[\d+\]", r"scan_out\[\d+\]"],
        "west": [r"out_\w+\[\d+\]"],
    })
    clk = design.pins.get("clk")
    centre = (left + right) / 2
    checker.check("clock pin at the centre of the north edge",
                  clk is not None and abs(clk[1] - centre) < 0.005 and edge_of(design, clk[1], clk[2]) == "north",
                  f"{edge_of(design, clk[1], clk[2])} edge at {clk[1]:.3f}, centre {centre:.3f}" if clk else "no clk pin")
    layers = sorted({layer for layer, *_ in design.pins.values()})
    checker.check("pin layers Metal2 to Metal5", all(layer in PIN_LAYERS for layer in layers), f"{layers}")

    routing = (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"))
    checker.check("routing layers in the settings", routing[0] in PARTITION_LAYERS and routing[1] == "Metal5",
                  f"{routing[0]} to {routing[1]}")
    above = sorted(design.wire_layers - set(PARTITION_LAYERS) - {"Via1", "Via2", "Via3", "Via4"})
    checker.check("signal wires on Metal1 to Metal5", not above,
                  f"{len(design.wire_layers)} layers in use" + (f", above Metal5: {above}" if above else ""))


def check_top(checker, design, sizes, settings):
    left, bottom, right, top = design.die
    midline = (left + right) / 2
    groups = {name: design.components[name] for name in design.components
              if design.components[name][0] == "msf_group"}
    expected = {"u_group0": "R0", "u_group1": "MY", "u_group2": "R0", "u_group3": "MY"}
    found = {name: UPRIGHT.get(orientation, orientation) for name, (_, _, _, orientation) in groups.items()}
    checker.check("partition orientations", found == expected, f"{found}")
    if found.keys() != expected.keys():
        return
    boxes = {name: box_of(design, sizes, name) for name in groups}
    across = [boxes["u_group1"][0] - boxes["u_group0"][2], boxes["u_group3"][0] - boxes["u_group2"][2]]
    down = [boxes["u_group2"][3] - boxes["u_group0"][1], boxes["u_group3"][3] - boxes["u_group1"][1]]
    down = [-gap for gap in down]
    checker.check(f"channels between partitions at most {CHANNEL_MAX:.0f} um",
                  all(0 <= gap <= CHANNEL_MAX for gap in across + down),
                  f"across {across[0]:.2f} and {across[1]:.2f}, down {down[0]:.2f} and {down[1]:.2f} um")
    array_centre = (boxes["u_group0"][0] + boxes["u_group1"][2]) / 2
    checker.check("partitions on the vertical midline", abs(array_centre - midline) < 1.0,
                  f"array centre {array_centre:.2f}, midline {midline:.2f} um")

    keepout = read_keepout(settings)
    size = (keepout[2] - keepout[0], keepout[3] - keepout[1])
    east = (keepout[0] + keepout[2]) / 2 - midline
    checker.check("keep-out on the south edge, its size and place", abs(size[0] - KEEPOUT_SIZE) < 0.005 and
                  abs(size[1] - KEEPOUT_SIZE) < 0.005 and abs(east - KEEPOUT_EAST_OF_MIDLINE) < 0.005 and
                  abs(keepout[1] - bottom) < 0.005,
                  f"{size[0]:.2f} x {size[1]:.2f} um from y {keepout[1]:.2f}, centred {east:.2f} um east of the midline "
                  f"(target {KEEPOUT_SIZE:.0f} um square at the edge, {KEEPOUT_EAST_OF_MIDLINE:.0f} um east)")
    placement = [box for kind, box in design.blockages if kind == "placement" and inside(keepout, box)]
    checker.check("placement blockage over the keep-out", bool(placement),
                  f"keep-out {keepout[0]:.1f} {keepout[1]:.1f} {keepout[2]:.1f} {keepout[3]:.1f}")
    below = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
    blocked = [layer for layer in below
               if any(kind == layer and inside(keepout, box) for kind, box in design.blockages)]
    checker.check("routing blockages on every layer below TopMetal2", blocked == below,
                  f"blocked {blocked}")
    occupants = [name for name in design.components if name in sizes or design.components[name][0] in sizes]
    occupants = [name for name in occupants if overlaps(box_of(design, sizes, name), keepout)]
    pins_inside = [name for name, (_, x, y) in design.pins.items() if keepout[0] < x < keepout[2] and y < keepout[3]]
    supply_inside = [layer for layer, width, (x1, y1, x2, y2) in design.special_shapes
                     if layer != "TopMetal2" and overlaps((min(x1, x2) - width / 2, min(y1, y2) - width / 2,
                                                          max(x1, x2) + width / 2, max(y1, y2) + width / 2), keepout)]
    checker.check("nothing inside the keep-out but TopMetal2", not occupants and not pins_inside and not supply_inside,
                  f"{len(occupants)} instances, {len(pins_inside)} pins, {len(supply_inside)} supply shapes")
    clk = design.pins.get("clk")
    checker.check("clock pin mid-north", clk is not None and abs(clk[1] - midline) < 5.0 and
                  edge_of(design, clk[1], clk[2]) == "north",
                  f"{edge_of(design, clk[1], clk[2])} edge at {clk[1]:.2f}" if clk else "no clk pin")

    west = [i for i in range(16) if (i // 4) % 2 == 0]
    east = [i for i in range(16) if (i // 4) % 2 == 1]
    link = r"out_(?:valid|soc|ready)\[({})\]"
    data = r"out_data\[({})\]"
    check_pins(checker, design, {
        "north": [r"clk", r"in_\w+\[\d+\]", r"scan_in\[\d+\]"],
        "west": [link.format("|".join(map(str, west))),
                 data.format("|".join(str(16 * i + b) for i in west for b in range(16)))],
        "east": [link.format("|".join(map(str, east))),
                 data.format("|".join(str(16 * i + b) for i in east for b in range(16)))],
        "south": [r"ahb_\w+(?:\[\d+\])?", r"rst_n", r"scan_en", r"test_mode", r"scan_out\[\d+\]"],
    })
    south = [name for name, (_, x, y) in design.pins.items() if edge_of(design, x, y) == "south"]
    east_of = [name for name in south if design.pins[name][1] >= keepout[0]]
    checker.check("south pins west of the keep-out", not east_of, f"{len(south)} pins, {len(east_of)} not")

    routing = settings.get("MAX_ROUTING_LAYER")
    checker.check("signal routing below TopMetal2", routing == "TopMetal1", f"MAX_ROUTING_LAYER {routing}")

    # The top has no utilization target; its figure is given with and without the spare cells, cells and macros
    # (the table SRAMs and the partitions) over the core, fill left out
    core = design.core()
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    masters = [SCAN_TWIN.get(master, master) for master, *_ in design.components.values()]
    spare_masters = [SCAN_TWIN.get(master, master) for name, (master, *_) in design.components.items()
                     if SPARE_PATTERN.match(name)]
    spare_area = sum(sizes[master][0] * sizes[master][1] for master in spare_masters if master in sizes)
    cell_area = sum(sizes[master][0] * sizes[master][1] for master in masters
                    if master in sizes and not FILL_PATTERN.match(master)) - spare_area
    macro_area = sum(sizes[master][0] * sizes[master][1] for master in masters
                     if master in sizes and (SRAM_PATTERN.match(master) or master == "msf_group"))
    print(spare_share("top", len(spare_masters), spare_area, cell_area - macro_area, cell_area, core_area))


def trace_chains(checker, design, count):
    """Follow each chain from scan_in to scan_out through scan inputs and outputs."""
    drives = {}
    for net, pins in design.nets.items():
        for inst, pin in pins:
            drives.setdefault((inst, pin), net)
    loads = {}
    for net, pins in design.nets.items():
        loads[net] = pins
    ends = 0
    lengths = []
    for chain in range(count):
        net = drives.get(("PIN", f"scan_in[{chain}]"))
        length = 0
        seen = set()
        while net and net not in seen:
            seen.add(net)
            step = [(inst, pin) for inst, pin in loads.get(net, []) if pin in ("SI", "D") and inst != "PIN"]
            if any(inst == "PIN" and pin == f"scan_out[{chain}]" for inst, pin in loads.get(net, [])):
                ends += 1
                break
            if not step:
                break
            inst = step[0][0]
            length += 1
            net = drives.get((inst, "Q"))
        lengths.append(length)
    checker.check(f"{count} scan chains from scan_in to scan_out", ends == count, f"lengths {lengths}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", choices=("msf_group", "msf_top"), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", default=[], help="further LEF files with macro sizes")
    parser.add_argument("--chains", type=int, default=0, help="trace this many scan chains")
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    lef_files = [os.path.join(platform, "sg13g2_stdcell.lef")] + sorted(glob.glob(os.path.join(sram, "*.lef")))
    print(f"floorplan check of {args.def_file} ({args.level})")
    design = Def(args.def_file)
    sizes = read_sizes(lef_files + args.lef)
    settings = read_config(args.config)

    checker = Checker()
    if args.level == "msf_group":
        check_partition(checker, design, sizes, settings)
    else:
        check_top(checker, design, sizes, settings)
    if args.chains:
        trace_chains(checker, design, args.chains)
    else:
        print("NOTE  scan chains: not traced, the design has no stitched chains yet (--chains)")

    print(f"{checker.failed} checks failed" if checker.failed else "all checks passed")
    return 1 if checker.failed else 0


if __name__ == "__main__":
    sys.exit(main())
