#!/usr/bin/env python3
# ==============================================================================
# picture.py  Floorplan picture of a partition from its DEF
# ==============================================================================

import argparse
import collections
import fnmatch
import pathlib
import re
import sys
import tomllib

import klayout.db as db
import klayout.lay as lay

# DEF orientations as KLayout transformations
ORIENTATIONS = {
    "N": db.Trans.R0, "W": db.Trans.R90, "S": db.Trans.R180, "E": db.Trans.R270,
    "FN": db.Trans.M90, "FW": db.Trans.M45, "FS": db.Trans.M0, "FE": db.Trans.M135,
}
# LEF classes of cells that hold no logic
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP", "CORE ANTENNACELL")

# Sizes in pixels of the finished picture
TITLE_PX = 30
LABEL_PX = 18
LEGEND_PX = 20
TICK_PX = 18
PIN_MIN_PX = 1.5
CLUSTER_MIN_PX = 7
MARGIN_PX = 24


def fail(message):
    print(f"picture: {message}", file=sys.stderr)
    sys.exit(1)


# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

def lef_files(tech_dir):
    tech = pathlib.Path(tech_dir) / "tech.tcl"
    if not tech.is_file():
        fail(f"missing {tech}")
    text = tech.read_text().replace("\\\n", " ")
    files = []
    for line in text.splitlines():
        if re.match(r"\s*set\s+(tech_lef|cell_lefs|macro_lefs)\s", line):
            files += re.findall(r"(\S+\.lef)\b", line)
    if not files:
        fail(f"no LEF files named in {tech}")
    return files


def read_lefs(paths):
    sites = {}
    masters = {}
    for path in paths:
        kind = name = None
        size = cls = None
        definitions = False
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            # Property definitions name MACRO as an object type.
            if words[0] == "PROPERTYDEFINITIONS" or definitions:
                definitions = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                continue
            if kind is None and words[0] in ("MACRO", "SITE") and len(words) > 1:
                kind, name, size, cls = words[0], words[1], None, ""
            elif kind and words[0] == "END" and words[1:2] == [name]:
                if size is None:
                    fail(f"{kind.lower()} {name} in {path} has no SIZE")
                if kind == "SITE":
                    sites[name] = size
                else:
                    masters[name] = (size, cls)
                kind = None
            elif kind and words[0] == "SIZE" and size is None:
                size = (float(words[1]), float(words[3]))
            elif kind and words[0] == "CLASS" and not cls:
                cls = " ".join(words[1:])
    return sites, masters


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

def read_def(path):
    layout = {"design": None, "units": None, "die": None, "rows": [], "components": [],
              "pins": [], "blockages": []}
    section = None
    statement = []
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if section is None:
                key = words[0]
                if key == "DESIGN":
                    layout["design"] = words[1]
                elif key == "UNITS":
                    layout["units"] = int(words[3])
                elif key == "DIEAREA":
                    points = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    xs, ys = points[0::2], points[1::2]
                    layout["die"] = (min(xs), min(ys), max(xs), max(ys))
                elif key == "ROW":
                    layout["rows"].append(words)
                elif key in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS"):
                    section = key
                elif key == "NETS":
                    break
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            if section == "SPECIALNETS":
                continue
            statement += words
            if statement[-1] == ";":
                layout[section.lower()].append(statement)
                statement = []
    for key in ("design", "units", "die"):
        if layout[key] is None:
            fail(f"{path} has no {key.upper()} line")
    return layout


def placement(words):
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            return int(words[index + 2]), int(words[index + 3]), words[index + 5]
    return None


def rectangles(words):
    found = []
    for index, word in enumerate(words):
        if word == "(" and index + 7 < len(words) and words[index + 4] == "(":
            values = [words[index + 1], words[index + 2], words[index + 5], words[index + 6]]
            if all(re.fullmatch(r"-?\d+", value) for value in values):
                found.append(db.Box(*[int(value) for value in values]))
    return found


def pin_ports(words):
    # A pin with several ports gives each its own shapes and placement.
    if "PORT" not in words:
        return [words]
    ports = []
    for word in words[words.index("PORT"):]:
        if word == "PORT":
            ports.append([])
        else:
            ports[-1].append(word)
    return ports


def unescape(name):
    return name.replace("\\", "")


# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

def read_groups(path):
    groups = tomllib.load(open(path, "rb"))
    needed = {"macros": ("group", "match", "label", "fill", "frame"), "pins": ("group", "ports", "colour"),
              "cells": ("group", "match", "fill", "frame")}
    for table, keys in needed.items():
        for number, group in enumerate(groups.get(table, []), 1):
            missing = [key for key in keys if key not in group]
            if missing:
                fail(f"{path}: {table} entry {number} has no {', '.join(missing)}")
    return groups


def colour(text):
    if not re.fullmatch(r"#[0-9a-fA-F]{6}", text):
        fail(f"colour {text} is not of the form #rrggbb")
    return int(text[1:], 16)


def macro_group(name, groups):
    for group in groups:
        match = re.search(group["match"], name)
        if match:
            return group, group["label"].format(*match.groups())
    return None, None


def pin_group(name, groups):
    for group in groups:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in group["ports"]):
            return group
    return None


# ------------------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------------------

class Picture:

    def __init__(self, units, scale):
        self.units = units
        self.scale = scale
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / units
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.font = db.TextGenerator.default_generator()

    def um(self, pixels):
        return pixels / self.scale

    def dbu(self, pixels):
        return round(pixels / self.scale * self.units)

    def layer(self, fill, frame, pattern=0, width=1):
        number = len(self.styles) + 1
        self.styles.append((number, fill, frame, pattern, width))
        return self.layout.layer(number, 0)

    def add(self, layer, shape):
        self.top.shapes(layer).insert(shape)

    def text_region(self, text, height):
        # KLayout's own font has capitals only and is 0.8 um high at unit
        # size. Its strokes are widened a little to stay legible when the
        # README scales the picture down.
        bias = 0.015 * height
        pitch = round(1.5 * height * self.units)
        region = db.Region()
        for number, line in enumerate(text.split("|")):
            shapes = self.font.text(line, self.layout.dbu, height / 0.8, False, bias)
            region += shapes.moved(-shapes.bbox().center().x, -number * pitch)
        return region

    def text_width(self, text, height):
        return self.text_region(text, height).bbox().width() / self.units

    def text(self, layer, text, x, y, height, left=False, rotate=False):
        region = self.text_region(text, height)
        if rotate:
            region.transform(db.Trans(db.Trans.R90))
        box = region.bbox()
        anchor = box.left if left else box.center().x
        region.move(round(x * self.units) - anchor, round(y * self.units) - box.center().y)
        self.add(layer, region)

    def label(self, layer, text, box, height):
        # Across the box where it fits, else along it, and smaller where it
        # fits neither way
        width = box.width() / self.units
        depth = box.height() / self.units
        lines = text.split("|")
        across = max(self.text_width(line, height) for line in lines)
        tall = height * (1.5 * len(lines) - 0.5)
        upright = min(width / across, depth / tall)
        turned = min(depth / across, width / tall)
        rotate = 0.85 * upright < 1.0 and turned > upright
        size = height * min(1.0, 0.85 * max(upright, turned))
        centre = box.center()
        self.text(layer, text, centre.x / self.units, centre.y / self.units, size, rotate=rotate)

    def save(self, path, view_box, width, height):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.show_layout(self.layout, False)
        view.clear_layers()
        # The view draws the last layer of its list on top.
        for number, fill, frame, pattern, line in self.styles:
            style = lay.LayerProperties()
            style.source = f"{number}/0"
            style.fill_color = fill
            style.frame_color = frame
            style.dither_pattern = pattern
            style.width = line
            view.insert_layer(view.end_layers(), style)
        view.max_hier()
        view.save_image_with_options(path, width, height, 0, 2, 0, view_box, False)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Draw the floorplan of a partition from its DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="technology set-up folder with tech.tcl")
    parser.add_argument("--groups", required=True, help="macro, keep-out and pin groups (TOML)")
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    groups = read_groups(args.groups)
    macro_groups = groups.get("macros", [])
    pin_groups = groups.get("pins", [])
    cell_groups = groups.get("cells", [])
    keepout = groups.get("keepout", {})
    sites, masters = read_lefs(lef_files(args.tech))
    design = read_def(args.def_file)
    units = design["units"]
    die = db.Box(*design["die"])
    die_width = die.width() / units
    die_height = die.height() / units

    # Scale and layers
    scale = (args.width - 2 * (TICK_PX + MARGIN_PX)) / die_width
    picture = Picture(units, scale)
    row_layer = picture.layer(0xf1f1f1, 0xc8c8c8)
    cell_layer = picture.layer(0xcfcfcf, 0xcfcfcf)
    die_layer = picture.layer(0x404040, 0x404040, pattern=1, width=2)
    macro_layers = {group["group"]: picture.layer(colour(group["fill"]), colour(group["frame"]), width=2)
                    for group in macro_groups}
    macro_layers["other macros"] = picture.layer(0xe0e0e0, 0x707070, width=2)
    keepout_colour = colour(keepout.get("frame", "#d01c1c"))
    keepout_layer = picture.layer(keepout_colour, keepout_colour, pattern=5, width=2)
    pin_layers = {group["group"]: picture.layer(colour(group["colour"]), colour(group["colour"]))
                  for group in pin_groups}
    pin_layers["other pins"] = picture.layer(0x909090, 0x909090)
    cell_group_layers = {group["group"]: picture.layer(colour(group["fill"]), colour(group["frame"]), width=2)
                         for group in cell_groups}
    text_layer = picture.layer(0x202020, 0x202020, width=0)
    label_height = picture.um(LABEL_PX)

    # Rows and cells
    rows = db.Region()
    for words in design["rows"]:
        if words[2] not in sites:
            fail(f"row {words[1]} names site {words[2]}, which no LEF defines")
        site_width, site_height = (round(size * units) for size in sites[words[2]])
        x, y, count_x, count_y = int(words[3]), int(words[4]), int(words[7]), int(words[9])
        step_x, step_y = (int(words[11]), int(words[12])) if "STEP" in words else (0, 0)
        rows.insert(db.Box(x, y, x + step_x * (count_x - 1) + site_width, y + step_y * (count_y - 1) + site_height))
    picture.add(row_layer, rows.merged())
    picture.add(die_layer, die)

    cells = db.Region()
    macros = []
    clusters = collections.defaultdict(db.Box)
    for words in design["components"]:
        name, master = unescape(words[1]), words[2]
        if master not in masters:
            fail(f"component {name} is of master {master}, which no LEF defines")
        place = placement(words)
        if place is None:
            continue
        (width, height), cls = masters[master]
        x, y, orient = place
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        box = db.Box(x, y, x + round(width * units), y + round(height * units))
        if cls.startswith("BLOCK"):
            macros.append((name, master, box))
        elif not cls.startswith(PHYSICAL_CLASSES):
            cells.insert(box)
            for group in cell_groups:
                match = re.search(group["match"], name)
                if match:
                    clusters[(group["group"], match.groups())] += box
                    break
    picture.add(cell_layer, cells.merged())

    # Cell groups, each cluster drawn as its bounding box, at least a few
    # pixels across
    cluster_counts = collections.Counter()
    least_cluster = picture.dbu(CLUSTER_MIN_PX)
    for (key, _), bounds in clusters.items():
        centre = bounds.center()
        half_x = max(bounds.width(), least_cluster) // 2
        half_y = max(bounds.height(), least_cluster) // 2
        picture.add(cell_group_layers[key], db.Box(centre.x - half_x, centre.y - half_y,
                                                   centre.x + half_x, centre.y + half_y))
        cluster_counts[key] += 1

    # Macros
    macro_counts = collections.Counter()
    for name, master, box in macros:
        group, label = macro_group(name, macro_groups)
        key = group["group"] if group else "other macros"
        macro_counts[key] += 1
        picture.add(macro_layers[key], box)
        picture.label(text_layer, label or master, box, label_height)

    # Keep-out, from the placement and routing blockages
    blocked = db.Region()
    for words in design["blockages"]:
        for box in rectangles(words):
            blocked.insert(box)
    for polygon in blocked.merged().each():
        picture.add(keepout_layer, polygon)
        picture.label(text_layer, keepout.get("label", "KEEP-OUT"), polygon.bbox(), label_height)

    # Pins, each as a tick outward from its edge
    tick = picture.dbu(TICK_PX)
    least = picture.dbu(PIN_MIN_PX)
    pin_counts = collections.Counter()
    for words in design["pins"]:
        if "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
            continue
        name = unescape(words[1])
        bounds = db.Box()
        for port in pin_ports(words):
            place = placement(port)
            if place is None:
                continue
            x, y, orient = place
            transform = db.Trans(ORIENTATIONS[orient], db.Vector(x, y))
            for shape in rectangles(port):
                bounds += transform * shape
        if bounds.empty():
            fail(f"pin {name} has no placed shape")
        centre = bounds.center()
        distances = {"west": centre.x - die.left, "east": die.right - centre.x,
                     "south": centre.y - die.bottom, "north": die.top - centre.y}
        edge = min(distances, key=distances.get)
        if edge in ("west", "east"):
            low = min(bounds.bottom, centre.y - least // 2)
            left = die.left - tick if edge == "west" else die.right
            mark = db.Box(left, low, left + tick, max(bounds.top, low + least))
        else:
            low = min(bounds.left, centre.x - least // 2)
            bottom = die.bottom - tick if edge == "south" else die.top
            mark = db.Box(low, bottom, max(bounds.right, low + least), bottom + tick)
        group = pin_group(name, pin_groups)
        key = group["group"] if group else "other pins"
        pin_counts[key] += 1
        picture.add(pin_layers[key], mark)

    # Legend below the die: macros, cell area, pins
    macro_entries = [(macro_layers[key], f"{key} ({count})") for key, count in
                     sorted(macro_counts.items(), key=lambda item: list(macro_layers).index(item[0]))]
    area_entries = [(row_layer, "cell rows"), (cell_layer, "standard cells")]
    area_entries += [(cell_group_layers[key], f"{key} ({count})") for key, count in cluster_counts.items()]
    if not blocked.is_empty():
        area_entries.append((keepout_layer, "keep-out"))
    area_entries.append((None, "signal routing and supply grid not drawn"))
    pin_entries = [(pin_layers[key], f"{key} ({count})") for key, count in
                   sorted(pin_counts.items(), key=lambda item: list(pin_layers).index(item[0]))]

    margin = picture.um(MARGIN_PX)
    edge_room = picture.um(TICK_PX) + margin
    view_left = die.left / units - edge_room
    view_right = die.right / units + edge_room
    legend_height = picture.um(LEGEND_PX)
    gap = 0.6 * legend_height
    spacing = 1.6 * legend_height
    pitch = 2.0 * legend_height
    y = die.bottom / units - edge_room
    for row in (macro_entries, area_entries, pin_entries):
        x = view_left + margin
        y -= pitch
        for layer, text in row:
            swatch = legend_height + gap if layer is not None else 0.0
            width = swatch + picture.text_width(text, legend_height)
            if x + width > view_right - margin:
                x = view_left + margin
                y -= pitch
            if layer is not None:
                box = db.DBox(x, y - legend_height / 2, x + legend_height, y + legend_height / 2)
                picture.add(layer, box.to_itype(1.0 / units))
            picture.text(text_layer, text, x + swatch, y, legend_height, left=True)
            x += width + spacing
    view_bottom = y - pitch

    # Title above the die, narrowed to the picture's width where needed
    name = f"{design['design']} {groups['name']}" if "name" in groups else design["design"]
    title = f"{name}   die {die_width:.2f} x {die_height:.2f} um   drawn from {args.def_file}"
    title_height = picture.um(TITLE_PX)
    title_height *= min(1.0, (view_right - view_left - 2 * margin) / picture.text_width(title, title_height))
    title_y = die.top / units + edge_room + title_height / 2
    picture.text(text_layer, title, (view_left + view_right) / 2, title_y, title_height)
    view_top = title_y + title_height / 2 + margin

    view_box = db.DBox(view_left, view_bottom, view_right, view_top)
    height_px = round(view_box.height() * scale)
    picture.save(args.out, view_box, args.width, height_px)

    print(f"picture: {args.out}, {args.width} x {height_px} px, from {args.def_file}")
    print(f"picture: die {die_width:.2f} x {die_height:.2f} um, {len(design['rows'])} rows, "
          f"{len(cells)} logic cells, {len(macros)} macros, {blocked.merged().count()} keep-out areas")
    for key, count in list(macro_counts.items()) + list(cluster_counts.items()) + list(pin_counts.items()):
        print(f"picture: {count:5d}  {key}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
