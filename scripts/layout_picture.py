#!/usr/bin/env python3
"""Floorplan picture of a routed DEF"""
import argparse
import re
import sys
import time

import klayout.db as db
import klayout.lay as lay
import klayout.tl as tl

NET_PROPERTY = 1
INSTANCE_PROPERTY = 2
VIA_PREFIX = "VIA_"

# Picture layers in drawing order, the last on top: fill, frame, dither pattern (0 solid, 1 hollow, 5 and 9
# hatched) and frame width in pixels
STYLES = {
    "cells": (0xd4d4d4, 0xd4d4d4, 0, 0),
    "blockage": (0x3c9b3c, 0x3c9b3c, 5, 1),
    "keepout": (0xe07000, 0xe07000, 9, 2),
    "macros": (0x5b8bd6, 0x1d3f80, 0, 1),
    "macro_pins": (0x0c1c40, 0x0c1c40, 0, 2),
    "pins": (0x202020, 0x202020, 0, 1),
    "partition": (0x000000, 0x303030, 1, 2),
    "die": (0x000000, 0x707070, 1, 1),
    "clock": (0xd0202a, 0xd0202a, 0, 3),
    "label_back": (0xffffff, 0xffffff, 0, 0),
    "text": (0x202020, 0x202020, 0, 0),
    "label": (0xffffff, 0xffffff, 0, 0),
}

LEGEND = {
    "cells": "standard cells",
    "macros": "SRAM macros",
    "macro_pins": "SRAM pin edges",
    "partition": "partitions",
    "blockage": "placement blockages",
    "keepout": "keep-out",
    "clock": "clock trunks",
    "pins": "pins",
}

ORIENTATIONS = ["R0", "R90", "R180", "R270", "MX", "MXR90", "MY", "MYR90"]

# Macro pins longer than this are supply stripes, not signal pins (microns)
SIGNAL_PIN = 5.0


def lef_macros(paths):
    """Class (such as BLOCK or CORE SPACER) and size in microns of every LEF macro"""
    macros = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    macros[macro] = ["", 0.0, 0.0]
                elif macro and words and words[0] == "CLASS":
                    macros[macro][0] = " ".join(word for word in words[1:] if word != ";")
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    macros[macro][1:] = [float(words[1]), float(words[3])]
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return macros


def read_def(path, lefs):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False

    # Take every macro from its LEF: a macro with a FOREIGN statement would otherwise be left empty
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = False
    config.produce_special_routing = False
    config.produce_via_geometry = False
    config.produce_pins = True
    config.produce_lef_pins = True
    config.produce_obstructions = False
    config.produce_labels = False
    config.produce_lef_labels = False
    config.via_cellname_prefix = VIA_PREFIX
    config.net_property_name = NET_PROPERTY
    config.instance_property_name = INSTANCE_PROPERTY

    # Silence the reader's warnings on the layers that it is told to leave out. A master without a LEF macro,
    # which it would also only warn of, fails in draw_level.
    tl.Logger.set_verbosity(-1)
    layout = db.Layout()
    layout.read(path, options)
    return layout


def property_value(layout, prop_id, key):
    for name, value in layout.properties(prop_id) if prop_id else []:
        if name == key:
            return str(value)
    return None


class Picture:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.layers = {}
        for number, name in enumerate(STYLES, 1):
            self.layers[name] = self.layout.layer(db.LayerInfo(number, 0, name))
        self.labels = []
        self.pins = []

    def draw_level(self, def_path, lefs, macros, blocks, clock_pattern, main):
        """Draw one level of the hierarchy into a cell of its own, with the blocks placed inside. Only the main
        level gets its pins and labels."""
        started = time.time()
        source = read_def(def_path, lefs)
        top = source.top_cell()
        cell = self.layout.create_cell(top.name)
        pin_layers = [index for index in source.layer_indexes() if source.get_info(index).name.endswith(".PIN")]

        # Die area, signal pins and the places of the blocks
        die, supplies = read_header(def_path)
        placements = read_placements(def_path, blocks)
        die = die.to_itype(source.dbu)
        cell.shapes(self.layers["die"]).insert(die)
        if main:
            for index in pin_layers:
                for shape in top.shapes(index).each():
                    if property_value(source, shape.prop_id, NET_PROPERTY) not in supplies:
                        self.pins.append(shape.bbox())

        # Sort the instances by their LEF class, and leave out fill and decap cells. The reader places vias as
        # instances of cells of its own, which have no LEF macro.
        counts = {"cells": 0, "macros": 0, "partition": 0}
        cells = cell.shapes(self.layers["cells"])
        unknown = set()
        for inst in top.each_inst():
            master = inst.cell.name
            if master not in macros:
                if not master.startswith(VIA_PREFIX):
                    unknown.add(master)
                continue
            kind, width, height = macros[master]
            if kind.startswith("CORE SPACER"):
                continue
            box = db.DBox(0, 0, width, height).to_itype(source.dbu).transformed(inst.trans)
            name = property_value(source, inst.prop_id, INSTANCE_PROPERTY) or master
            if master in blocks:
                # Place a block by its DEF location and orientation and its LEF size: the reader's own placement
                # of a mirrored block follows the extent of its LEF pins, which need not reach its east edge
                trans = block_trans(placements[name], width, height, source.dbu)
                box = db.DBox(0, 0, width, height).to_itype(source.dbu).transformed(trans)
                cell.insert(db.CellInstArray(blocks[master].cell_index(), trans))
                cell.shapes(self.layers["partition"]).insert(box)
                if main:
                    self.labels.append((cell, f"{name} {ORIENTATIONS[trans.rot]}", box, "partition"))
                counts["partition"] += 1
            elif kind.startswith("BLOCK"):
                cell.shapes(self.layers["macros"]).insert(box)
                if main:
                    self.labels.append((cell, name.rpartition(".")[0] or name, box, "macro"))
                self.draw_macro_pins(cell, inst, pin_layers)
                counts["macros"] += 1
            else:
                cells.insert(box)
                counts["cells"] += 1
        if unknown:
            raise SystemExit(f"layout_picture: no LEF macro for {' '.join(sorted(unknown))} in {def_path}")

        # Blockages on the die edge are keep-outs. Of the others, only placement blockages are drawn: halos and
        # pin channels.
        blockages = 0
        for index in source.layer_indexes():
            name = source.get_info(index).name
            if name != "PLACEMENT_BLK" and not name.endswith(".BLK"):
                continue
            for shape in top.shapes(index).each():
                box = shape.bbox()
                on_edge = not die.enlarged(-1, -1).contains(box.p1) or not die.enlarged(-1, -1).contains(box.p2)
                if on_edge or name == "PLACEMENT_BLK":
                    cell.shapes(self.layers["keepout" if on_edge else "blockage"]).insert(box)
                    blockages += 1

        # Routed shapes of the clock nets, on every routing layer
        clock_wires = 0
        if clock_pattern:
            pattern = re.compile(clock_pattern)
            wanted = {}
            for index in source.layer_indexes():
                if "." in source.get_info(index).name or source.get_info(index).name == "PLACEMENT_BLK":
                    continue
                for shape in top.shapes(index).each():
                    prop = shape.prop_id
                    if prop not in wanted:
                        net = property_value(source, prop, NET_PROPERTY)
                        wanted[prop] = net is not None and pattern.fullmatch(net) is not None
                    if wanted[prop]:
                        cell.shapes(self.layers["clock"]).insert(shape.polygon)
                        clock_wires += 1
            if clock_wires == 0:
                raise SystemExit(f"layout_picture: no routed shape of a net matching {clock_pattern} in {def_path}")

        print(f"layout_picture: {top.name}: {counts['cells']} cells, {counts['macros']} macros, "
              f"{counts['partition']} partitions, {blockages} blockages, {clock_wires} clock shapes "
              f"({time.time() - started:.1f} s)")
        return cell, die

    def draw_macro_pins(self, cell, inst, pin_layers):
        """Mark the edge that a macro's signal pins lie on"""
        edge = db.Box()
        for index in pin_layers:
            for shape in inst.cell.shapes(index).each():
                box = shape.bbox()
                if max(box.width(), box.height()) * inst.cell.layout().dbu < SIGNAL_PIN:
                    edge += box
        if not edge.empty():
            cell.shapes(self.layers["macro_pins"]).insert(edge.transformed(inst.trans))

    def text(self, cell, layer, string, x, y, height):
        """Text as polygons with its lower left corner at x, y (microns); returns its width"""
        region = text_region(string, height, self.layout.dbu)
        region.move(int(round(x / self.layout.dbu)), int(round(y / self.layout.dbu)))
        cell.shapes(self.layers[layer]).insert(region)
        return region.bbox().width() * self.layout.dbu

    def place_pins(self, cell, die, length):
        """Pins as ticks outward from the die edge that they lie on, so that rows of pins show as bars"""
        reach = int(round(length / self.layout.dbu))
        for box in self.pins:
            if box.bottom <= die.bottom:
                box = db.Box(box.left, die.bottom - reach, box.right, box.top)
            elif box.top >= die.top:
                box = db.Box(box.left, box.bottom, box.right, die.top + reach)
            elif box.left <= die.left:
                box = db.Box(die.left - reach, box.bottom, box.right, box.top)
            elif box.right >= die.right:
                box = db.Box(box.left, box.bottom, die.right + reach, box.top)
            cell.shapes(self.layers["pins"]).insert(box)

    def place_labels(self, height):
        """Macro names inside the macros where they fit, partition names on a white patch below the north edge"""
        dbu = self.layout.dbu
        for cell, string, box, kind in self.labels:
            width = text_region(string, height, dbu).bbox().width() * dbu
            box = box.to_dtype(dbu)
            if kind == "macro":
                if width < 0.9 * box.width() and height < 0.6 * box.height():
                    self.text(cell, "label", string, box.center().x - width / 2, box.center().y - height / 2, height)
                continue
            x = box.center().x - width / 2
            y = box.top - 2.0 * height
            patch = db.DBox(x - 0.4 * height, y - 0.4 * height, x + width + 0.4 * height, y + 1.4 * height)
            cell.shapes(self.layers["label_back"]).insert(patch)
            self.text(cell, "text", string, x, y, height)

    def legend(self, cell, die, height, names):
        """Swatches and names in rows below the die, as wide as the die"""
        dbu = self.layout.dbu
        left = die.left * dbu
        right = die.right * dbu
        x = left
        y = die.bottom * dbu - 2.2 * height
        drawn = [layer for layer in LEGEND if not cell.bbox_per_layer(self.layers[layer]).empty()]
        for layer in drawn:
            name = names.get(layer, LEGEND[layer])
            width = text_region(name, height, dbu).bbox().width() * dbu
            if x > left and x + 1.6 * height + width > right:
                x = left
                y -= 1.8 * height
            swatch = db.DBox(x, y - 0.1 * height, x + 1.2 * height, y + 0.9 * height)
            if layer in ("clock", "macro_pins"):
                swatch = db.DBox(x, y + 0.4 * height, x + 1.2 * height, y + 0.4 * height)
            cell.shapes(self.layers[layer]).insert(swatch)
            x += 1.6 * height
            x += self.text(cell, "text", name, x, y, height) + 1.5 * height
        return db.DBox(left, y - 0.6 * height, right, die.top * dbu)

    def save(self, path, cell, box, width):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        view.show_layout(self.layout, False)
        view.active_cellview().cell = cell
        view.max_hier()
        view.clear_layers()
        for name, (fill, frame, pattern, frame_width) in STYLES.items():
            node = lay.LayerPropertiesNode()
            node.source = f"{self.layout.get_info(self.layers[name]).layer}/0@1"
            node.name = name
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = pattern
            node.width = frame_width
            view.insert_layer(view.end_layers(), node)
        height = int(round(width * box.height() / box.width()))
        view.zoom_box(box)
        view.save_image_with_options(path, width, height, 0, 3, 0, box, False)
        print(f"layout_picture: {path}, {width} x {height} px")


def text_region(string, height, dbu):
    generator = db.TextGenerator.default_generator()
    return generator.text(string.upper(), dbu, height / (generator.height() * generator.dbu()))


def read_header(def_path):
    """Die area in microns and the names of the special nets, read from the DEF's text"""
    die = None
    special = set()
    units = 1000.0
    in_special = False
    with open(def_path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if in_special:
                if words[0] == "-":
                    special.add(words[1])
                elif words[:2] == ["END", "SPECIALNETS"]:
                    break
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) / units for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                if len(numbers) == 4:
                    die = db.DBox(*numbers)
            elif words[0] == "SPECIALNETS":
                in_special = True
            elif words[0] == "NETS":
                break
    if die is None:
        raise SystemExit(f"layout_picture: no rectangular DIEAREA in {def_path}")
    return die, special


def read_placements(def_path, masters):
    """Location in microns and orientation of each component of the given masters, read from the DEF's text"""
    placements = {}
    units = 1000.0
    pattern = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)")
    with open(def_path) as def_file:
        for line in def_file:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            found = pattern.match(line)
            if found and found.group(2) in masters:
                placements[found.group(1)] = (int(found.group(3)) / units, int(found.group(4)) / units, found.group(5))
            if words[:2] == ["END", "COMPONENTS"]:
                break
    return placements


def block_trans(placement, width, height, dbu):
    """The transformation that puts a block of the given size at its DEF location and orientation"""
    x, y, orientation = placement
    moves = {"N": (db.Trans.R0, x, y), "FN": (db.Trans.M90, x + width, y),
             "S": (db.Trans.R180, x + width, y + height), "FS": (db.Trans.M0, x, y + height)}
    if orientation not in moves:
        raise SystemExit(f"layout_picture: no placement for a block in orientation {orientation}")
    rotation, left, bottom = moves[orientation]
    return db.Trans(round(left / dbu), round(bottom / dbu)) * rotation


def main():
    parser = argparse.ArgumentParser(description="Floorplan picture of a routed DEF")
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then the cell and macro LEFs")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=DEF",
                        help="draw the instances of MASTER with the contents of its routed DEF")
    parser.add_argument("--clock", help="regular expression of the clock nets to draw")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--legend", action="store_true")
    parser.add_argument("--name", action="append", default=[], metavar="LAYER=TEXT", help="legend text of a layer")
    parser.add_argument("--labels", action="store_true", help="name the partitions and the macros that fit")
    parser.add_argument("--text-height", type=float, default=13.0, help="text height in pixels")
    args = parser.parse_args()

    started = time.time()
    macros = lef_macros(args.lef)
    picture = Picture()

    # Draw each block once, then the level that places them
    blocks = {}
    for block in args.block:
        master, _, block_def = block.partition("=")
        if master not in macros:
            raise SystemExit(f"layout_picture: no LEF macro {master} for {block_def}")
        blocks[master], _ = picture.draw_level(block_def, args.lef, macros, {}, None, False)
    cell, die = picture.draw_level(args.def_path, args.lef, macros, blocks, args.clock, True)

    # Pins, labels and legend at a fixed size in pixels
    box = die.to_dtype(picture.layout.dbu)
    height = args.text_height * box.width() / args.width
    picture.place_pins(cell, die, 0.5 * height)
    if args.labels:
        picture.place_labels(height)
    if args.legend:
        names = dict(entry.split("=", 1) for entry in args.name)
        for layer in names:
            if layer not in LEGEND:
                raise SystemExit(f"layout_picture: no legend entry {layer}; there are {', '.join(LEGEND)}")
        box += picture.legend(cell, die, height, names)
    picture.save(args.png, cell, box.enlarged(height, height), args.width)
    print(f"layout_picture: done in {time.time() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
