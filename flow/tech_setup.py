#!/usr/bin/env python3
# ==============================================================================
# tech_setup.py  Technology set-up generated from the installed kit
# ==============================================================================

import argparse
import gzip
import hashlib
import json
import os
import re
import struct
import sys
from pathlib import Path

GENERATOR = "flow/tech_setup.py"

# ------------------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------------------

VT_NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}
LIBRARY_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}

SIGNAL_LAYERS = ("M2", "M7")
CLOCK_LAYERS = ("M4", "M7")
POWER_LAYERS = ("M8", "M9")
PIN_AND_RAIL_LAYER = "M1"

# Flops, clock cells, buffers and ties are LVT; logic may take SLVT. Synthesis
# holds the share by its leakage price and scripts/check_cells.py fails a
# netlist above this.
SLVT_MAX_FRACTION = 0.28

# Share of a wire's sides, and of the layer above, that hold another wire.
NEIGHBOUR_OCCUPANCY = 0.30
# The share of M7 under the M8 supply straps follows from the partition's grid
# settings (m8_width, m8_pitch), which flow/floorplan.tcl draws as one VDD and
# one VSS strap in each pitch.
GRID_SETTINGS = ("m8_width", "m8_pitch")

CLOCK_BUFFERS = ["BUFx4_ASAP7_75t_L", "BUFx6f_ASAP7_75t_L", "BUFx8_ASAP7_75t_L",
                 "BUFx12_ASAP7_75t_L", "BUFx12f_ASAP7_75t_L", "BUFx16f_ASAP7_75t_L"]
CLOCK_ROOT_BUFFER = "BUFx16f_ASAP7_75t_L"
CLOCK_INVERTERS = ["CKINVDCx5p33_ASAP7_75t_L", "CKINVDCx6p67_ASAP7_75t_L",
                   "CKINVDCx8_ASAP7_75t_L", "CKINVDCx10_ASAP7_75t_L",
                   "CKINVDCx12_ASAP7_75t_L", "CKINVDCx16_ASAP7_75t_L",
                   "CKINVDCx20_ASAP7_75t_L"]
HOLD_BUFFERS = ["BUFx2_ASAP7_75t_L"]
# Delay cells that only hold repair may place. The platform bars every xp67
# cell; these give more delay for their area than a buffer, and synthesis and
# setup repair never choose them.
HOLD_DELAY_CELLS = ["HB1xp67_ASAP7_75t_L", "HB2xp67_ASAP7_75t_L", "HB3xp67_ASAP7_75t_L",
                    "HB4xp67_ASAP7_75t_L"]
TIE_HIGH = ("TIEHIx1_ASAP7_75t_L", "H")
TIE_LOW = ("TIELOx1_ASAP7_75t_L", "L")

# The layout stage swaps each plain flop for its scan twin of the same drive.
SCAN_TWINS = {
    "DFFHQNx1_ASAP7_75t_L": "SDFHx1_ASAP7_75t_L",
    "DFFHQNx2_ASAP7_75t_L": "SDFHx2_ASAP7_75t_L",
    "DFFHQNx3_ASAP7_75t_L": "SDFHx3_ASAP7_75t_L",
}

# The clock gate wrapper instantiates the RVT gate. The LVT twin is approved
# so that the layout stage may swap it to meet the Vt plan.
INSTANTIATED_CLOCK_GATES = ["ICGx1_ASAP7_75t_R", "ICGx1_ASAP7_75t_L"]

# The reset synchronizers need an asynchronous clear, and this is the only
# flop of the kit with one. It has no scan twin and stays off the chains.
ASYNC_RESET_FLOPS = ["DFFASRHQNx1_ASAP7_75t_L"]

TAP_PREFIX = "TAPCELL"
FILL_PREFIXES = ("FILLER", "DECAP")

# Cell families removed for the design's own reasons.
REMOVED_FAMILIES = [
    (r"^DFFHQx4_", "plain flop with no scan twin"),
    (r"^DFFLQ", "falling-edge flop, the design has none and chains stay on one edge"),
    (r"^SDFL", "falling-edge scan flop"),
    (r"^SDFHx4_", "no plain flop of this drive to swap from"),
    (r"^D[HL]Lx", "latch, the design has none and latches are not scanned"),
    (r"^ICG", "clock gates are instantiated, never inferred or resized"),
    (r"^SDFH", "scan flops are placed by the swap after the floorplan"),
]

# ------------------------------------------------------------------------------
# Kit readers
# ------------------------------------------------------------------------------


def die(message):
    sys.stderr.write(f"tech_setup: {message}\n")
    sys.exit(1)


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def liberty_cells(path):
    text = read_text(path)
    names = re.findall(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', text, re.M)
    if not names:
        die(f"no cells found in {path}")
    return names


def lef_macros(path):
    return set(re.findall(r"^MACRO\s+(\S+)", read_text(path), re.M))


def cdl_subcircuits(path):
    return set(re.findall(r"^\.SUBCKT\s+(\S+)", read_text(path), re.M | re.I))


def verilog_modules(paths):
    found = set()
    for path in paths:
        found |= set(re.findall(r"^\s*module\s+(\w+)", read_text(path), re.M))
    return found


def gds_structures(path):
    names = set()
    data = Path(path).read_bytes()
    offset = 0
    while offset + 4 <= len(data):
        length, record = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4:
            break
        if record == 0x06:
            names.add(data[offset + 4:offset + length].rstrip(b"\0").decode())
        offset += length
    if not names:
        die(f"no structures found in {path}")
    return names


def platform_dont_use(config):
    patterns = []
    for line in read_text(config).splitlines():
        match = re.match(r"\s*export\s+DONT_USE_CELLS\s*(\+?=)\s*(.*)", line)
        if match:
            words = match.group(2).split("#")[0].split()
            patterns = words if match.group(1) == "=" else patterns + words
    if not patterns:
        die(f"DONT_USE_CELLS not found in {config}")
    return patterns


def glob_to_regex(pattern):
    return re.compile("^" + re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".") + "$")


def vt_of(cell):
    match = re.search(r"_ASAP7_75t_(L|SL|R|SRAM)$", cell)
    return VT_NAMES[match.group(1)] if match else None


def base_of(cell):
    return re.sub(r"_ASAP7_75t_(L|SL|R|SRAM)$", "", cell)


# ------------------------------------------------------------------------------
# Extraction rules
# ------------------------------------------------------------------------------


def read_rules(path):
    tables = {}
    current = None
    for line in read_text(path).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "Metal" and len(words) >= 3:
            current = None
            if words[2] == "RESOVER" and len(words) == 4:
                current = ("res", int(words[1]), int(words[3]), None)
            elif words[2] == "OVER" and len(words) == 4:
                current = ("over", int(words[1]), int(words[3]), None)
            elif words[2] == "OVER" and len(words) == 6 and words[4] == "UNDER":
                current = ("overunder", int(words[1]), int(words[3]), int(words[5]))
            if current:
                tables[current] = []
            continue
        if words[0] == "END":
            current = None
            continue
        if current and len(words) == 4 and re.match(r"^[0-9.eE+-]+$", words[0]):
            tables[current].append(tuple(float(word) for word in words))
    return tables


def interpolate(rows, distance):
    if distance <= rows[0][0]:
        return rows[0]
    for low, high in zip(rows, rows[1:]):
        if low[0] <= distance <= high[0]:
            share = (distance - low[0]) / (high[0] - low[0])
            return tuple(a + share * (b - a) for a, b in zip(low, high))
    return rows[-1]


def lef_layers(path):
    layers = {}
    name = None
    for line in read_text(path).splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            # Vias name their layers again; only the definition counts.
            name = None if words[1] in layers else words[1]
            if name:
                layers[name] = {}
        elif words[0] == "END" and len(words) == 2 and words[1] == name:
            name = None
        elif name and words[0] in ("WIDTH", "PITCH", "DIRECTION") and len(words) >= 2:
            layers[name].setdefault(words[0].lower(), words[1])
            if words[0] == "PITCH" and len(words) >= 3 and re.match(r"^[0-9.]+$", words[2]):
                layers[name].setdefault("pitch_y", words[2])
    return layers


def side_capacitance(rows, spacing, occupancy):
    # One side of the wire: coupling plus fringe where a neighbour sits at the
    # minimum spacing, fringe alone where the track is empty.
    _, coupling, fringe, _ = interpolate(rows, spacing)
    lone = rows[-1][2]
    return occupancy * (coupling + fringe) + (1.0 - occupancy) * lone


def supply_strap_cover(path):
    """Share of M7 under the M8 straps of the grid settings."""
    values = {}
    for line in read_text(path).splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+([0-9.]+)\s*(#.*)?$", line)
        if match and match.group(1) in GRID_SETTINGS:
            values[match.group(1)] = float(match.group(2))
    missing = [name for name in GRID_SETTINGS if name not in values]
    if missing:
        die(f"{path} sets no {' or '.join(missing)}")
    if values["m8_pitch"] <= 0 or 2.0 * values["m8_width"] > values["m8_pitch"]:
        die(f"{path}: M8 straps of {values['m8_width']} um at a pitch of {values['m8_pitch']} um")
    return 2.0 * values["m8_width"] / values["m8_pitch"]


def layer_rc(rules, layers, number, strap_cover):
    name = f"M{number}"
    width = float(layers[name]["width"])
    spacing = float(layers[name]["pitch"]) - width
    if "pitch_y" in layers[name]:
        spacing = min(spacing, float(layers[name]["pitch_y"]) - width)
    resistance = rules[("res", number, 0, None)][0][3]
    over = rules[("over", number, number - 1, None)]
    covered = rules[("overunder", number, number - 1, number + 1)]
    occupancy = NEIGHBOUR_OCCUPANCY
    above = NEIGHBOUR_OCCUPANCY if number < int(SIGNAL_LAYERS[1][1:]) else strap_cover
    if number == 2:
        # Two of the six M2 tracks of a row lie next to a rail.
        occupancy += (1.0 - occupancy) / 6.0
    per_side = ((1.0 - above) * side_capacitance(over, spacing, occupancy)
                + above * side_capacitance(covered, spacing, occupancy))
    # Rules give pF/um per side (fF/nm); the session's unit is fF/um.
    capacitance = 2.0 * per_side * 1000.0
    return {
        "layer": name,
        "width_um": width,
        "spacing_um": round(spacing, 4),
        "resistance": resistance,
        "capacitance": capacitance,
        "occupancy": round(occupancy, 3),
        "above": above,
    }


def platform_rc(path):
    values = {}
    for line in read_text(path).splitlines():
        match = re.match(r"\s*set_layer_rc\s+-(layer|via)\s+(\S+)(.*)", line)
        if not match:
            continue
        entry = {}
        for key, value in re.findall(r"-(resistance|capacitance)\s+(\S+)", match.group(3)):
            entry[key] = float(value)
        values[match.group(2)] = entry
    return values


# ------------------------------------------------------------------------------
# Writers
# ------------------------------------------------------------------------------


def banner(name, description, comment="#"):
    rule = comment + " " + "=" * (78 - len(comment))
    return "\n".join([
        rule,
        f"{comment} {name}  {description}",
        rule,
        f"{comment} Generated by {GENERATOR} from the installed kit. Do not edit.",
        "",
    ])


def tcl_list(items):
    return "[list \\\n    " + " \\\n    ".join(items) + "]"


def write(out, name, text):
    path = out / name
    path.write_text(text)
    return path


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Generate build/tech from the kit.")
    parser.add_argument("--out", default="build/tech")
    parser.add_argument("--macro", action="append", default=[], help="macro master of the block, once each")
    parser.add_argument("--grid-settings", required=True,
                        help="the partition's layout settings, whose M8 straps cover M7")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    pdk_root = os.environ.get("PDK_ROOT")
    if not flow_home or not pdk_root:
        die("FLOW_HOME and PDK_ROOT must be set")
    platform = Path(flow_home) / "platforms" / "asap7"
    kit = Path(pdk_root) / "asap7"
    lib_dir = platform / "lib" / "NLDM"
    for path in (platform, kit, lib_dir):
        if not path.is_dir():
            die(f"missing {path}")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Liberty by Vt and corner
    libraries = {}
    for corner, tag in CORNERS.items():
        for vt in ("L", "SL", "R"):
            files = []
            for group in LIBRARY_GROUPS:
                matches = sorted(lib_dir.glob(f"asap7sc7p5t_{group}_{VT_NAMES[vt]}_{tag}_nldm_*.lib*"))
                if not matches:
                    die(f"no {group} {VT_NAMES[vt]} {tag} Liberty in {lib_dir}")
                files.append(matches[0])
            libraries[(corner, vt)] = files

    cells = {}
    for vt in ("L", "SL", "R"):
        for path in libraries[("slow", vt)]:
            for cell in liberty_cells(path):
                cells[cell] = path

    lefs = {vt: platform / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "SL", "R")}
    gds = {vt: platform / "gds" / f"asap7sc7p5t_28_{vt}_220121a.gds" for vt in ("L", "SL", "R")}
    cdl = {vt: kit / "netlist" / f"asap7sc7p5t_28_{vt}.cdl" for vt in ("L", "SL", "R")}
    for path in list(lefs.values()) + list(gds.values()) + list(cdl.values()):
        if not path.is_file():
            die(f"missing {path}")
    lef_names = set().union(*(lef_macros(path) for path in lefs.values()))
    gds_names = set().union(*(gds_structures(path) for path in gds.values()))
    cdl_names = set().union(*(cdl_subcircuits(path) for path in cdl.values()))
    models = sorted((platform / "verilog" / "stdcell").glob("*.v"))
    if not models:
        die("no cell models in the platform's verilog/stdcell")
    model_bases = {base_of(name) for name in verilog_modules(models)}

    platform_patterns = platform_dont_use(platform / "config.mk")
    platform_regexes = [(pattern, glob_to_regex(pattern)) for pattern in platform_patterns]

    # Sort every logic cell into approved or removed, with the first reason
    approved = []
    removed = {}
    for cell in sorted(cells):
        vt = vt_of(cell)
        reasons = []
        if cell not in lef_names:
            reasons.append("no LEF")
        if cell not in gds_names:
            reasons.append("no GDS")
        if cell not in cdl_names:
            reasons.append("no netlist for LVS")
        if base_of(cell) not in model_bases:
            reasons.append("no Verilog model")
        sequential = re.match(r"^(DFF|SDF|DHL|DLL|ICG)", base_of(cell)) is not None
        clock_cell = re.match(r"^(BUF|CKINV|ICG)", base_of(cell)) is not None
        if vt == "RVT" and cell not in INSTANTIATED_CLOCK_GATES:
            reasons.append("RVT is outside the Vt plan")
        if vt == "SLVT" and sequential:
            reasons.append("flops and clock gates are LVT")
        if vt == "SLVT" and clock_cell:
            reasons.append("buffers and clock inverters are LVT")
        if vt == "SLVT" and base_of(cell).startswith("TIE"):
            reasons.append("tie cells are LVT")
        barred_by = [pattern for pattern, regex in platform_regexes if regex.match(cell)]
        if barred_by and cell not in INSTANTIATED_CLOCK_GATES and cell not in SCAN_TWINS.values() \
                and cell not in HOLD_DELAY_CELLS:
            reasons.append("barred by the platform (" + " ".join(barred_by) + ")")
        if cell not in INSTANTIATED_CLOCK_GATES and cell not in SCAN_TWINS.values():
            for family, why in REMOVED_FAMILIES:
                if re.match(family, base_of(cell) + "_"):
                    reasons.append(why)
                    break
        if reasons:
            removed[cell] = reasons
        else:
            approved.append(cell)

    # Approved but never chosen by synthesis or repair
    fixed = sorted(set(INSTANTIATED_CLOCK_GATES) | set(SCAN_TWINS.values()) | set(HOLD_DELAY_CELLS))
    for cell in fixed:
        if cell in removed:
            die(f"{cell} is needed but removed: {', '.join(removed[cell])}")
        if cell not in approved:
            die(f"{cell} is needed but not in the kit")
    free = [cell for cell in approved if cell not in fixed]
    for cell in CLOCK_BUFFERS + CLOCK_INVERTERS + HOLD_BUFFERS + [CLOCK_ROOT_BUFFER, TIE_HIGH[0], TIE_LOW[0]] \
            + list(SCAN_TWINS) + ASYNC_RESET_FLOPS:
        if cell not in free:
            die(f"{cell} is listed for a role but is not approved: {', '.join(removed.get(cell, ['not in the kit']))}")
    dont_use = sorted(set(cells) - set(free))

    # Physical cells: LVT taps, and fill and decap cells in every flavour,
    # because the placer fills a gap only with its neighbours' flavour.
    physical = sorted(name for vt in ("L", "SL", "R") for name in lef_macros(lefs[vt])
                      if name in gds_names and (name.startswith(FILL_PREFIXES)
                                                or (vt == "L" and name.startswith(TAP_PREFIX))))
    if not any(name.startswith(TAP_PREFIX) for name in physical):
        die("no tap cell in the LVT LEF")
    for vt in ("L", "SL", "R"):
        if not any(name.startswith(FILL_PREFIXES) and vt_of(name) == VT_NAMES[vt] for name in physical):
            die(f"no fill cell of flavour {VT_NAMES[vt]}")

    # Macros of the block. Those that no layout of the kit holds stay empty
    # cells of their name in the merged GDS.
    macros = args.macro
    macro_lefs, macro_libs = [], []
    for macro in macros:
        lef = platform / "lef" / f"{macro}.lef"
        lib = lib_dir / f"{macro}.lib"
        if not lef.is_file() or not lib.is_file():
            die(f"missing view of {macro}")
        macro_lefs.append(lef)
        macro_libs.append(lib)
    kit_layouts = set().union(*(gds_structures(path) for path in sorted((platform / "gds").glob("*.gds"))))
    macros_without_layout = [macro for macro in macros if macro not in kit_layouts]

    # Wire R and C from the extraction rules
    rules_path = platform / "rcx_patterns.rules"
    rules = read_rules(rules_path)
    layers = lef_layers(platform / "lef" / "asap7_tech_1x_201209.lef")
    calibrated = platform_rc(platform / "setRC.tcl")
    strap_cover = supply_strap_cover(Path(args.grid_settings))
    rc = [layer_rc(rules, layers, number, strap_cover) for number in range(2, 8)]
    supply_rc = {f"M{number}": rules[("res", number, 0, None)][0][3] for number in (8, 9)}

    # ---- tech.tcl
    site = re.search(r"PLACE_SITE\s*\?=\s*(\S+)", read_text(platform / "config.mk")).group(1)
    slow = [str(path) for vt in ("L", "SL", "R") for path in libraries[("slow", vt)]]
    fast = [str(path) for vt in ("L", "SL", "R") for path in libraries[("fast", vt)]]
    typical = [str(path) for vt in ("L", "SL", "R") for path in libraries[("typical", vt)]]
    tech_lef = platform / "lef" / "asap7_tech_1x_201209.lef"
    klayout_tech = platform / "KLayout" / "asap7.lyt"
    if not klayout_tech.is_file():
        die(f"missing {klayout_tech}")
    lines = [banner("tech.tcl", "Kit views, cell roles and layers")]
    lines += [
        "# Views",
        f"set tech_lef           {tech_lef}",
        f"set cell_lefs          {tcl_list([str(lefs[vt]) for vt in ('L', 'SL', 'R')])}",
        f"set macro_lefs         {tcl_list([str(path) for path in macro_lefs])}",
        f"set slow_libs          {tcl_list(slow)}",
        f"set fast_libs          {tcl_list(fast)}",
        f"set typical_libs       {tcl_list(typical)}",
        "# Macros have typical views only, so every corner reads these.",
        f"set macro_libs         {tcl_list([str(path) for path in macro_libs])}",
        f"set macro_masters      [list {' '.join(macros)}]",
        "# The kit has no layout for these, so the GDS only names them.",
        f"set macros_without_layout [list {' '.join(macros_without_layout)}]",
        f"set cell_gds           {tcl_list([str(gds[vt]) for vt in ('L', 'SL', 'R')])}",
        f"set cell_models        {tcl_list([str(path) for path in models])}",
        f"set klayout_tech       {klayout_tech}",
        "",
        "# Rows and tracks",
        f"set place_site         {site}",
        f"set tracks_tcl         {platform / 'openRoad' / 'make_tracks.tcl'}",
        f"set extraction_rules   {rules_path}",
        "",
        "# Layers",
        f"set pin_rail_layer     {PIN_AND_RAIL_LAYER}",
        f"set signal_layers      [list {SIGNAL_LAYERS[0]} {SIGNAL_LAYERS[1]}]",
        f"set clock_layers       [list {CLOCK_LAYERS[0]} {CLOCK_LAYERS[1]}]",
        f"set power_layers       [list {POWER_LAYERS[0]} {POWER_LAYERS[1]}]",
        "",
        "# Cell roles",
        f"set tap_cell           {[name for name in physical if name.startswith(TAP_PREFIX + '_ASAP7')][0]}",
        f"set fill_cells         [list {' '.join(name for name in physical if name.startswith(FILL_PREFIXES))}]",
        f"set tie_high           [list {TIE_HIGH[0]} {TIE_HIGH[1]}]",
        f"set tie_low            [list {TIE_LOW[0]} {TIE_LOW[1]}]",
        f"set clock_buffers      [list {' '.join(CLOCK_BUFFERS)}]",
        f"set clock_root_buffer  {CLOCK_ROOT_BUFFER}",
        f"set clock_inverters    [list {' '.join(CLOCK_INVERTERS)}]",
        f"set hold_buffers       [list {' '.join(HOLD_BUFFERS)}]",
        f"set hold_delay_cells   [list {' '.join(HOLD_DELAY_CELLS)}]",
        f"set clock_gates        [list {' '.join(INSTANTIATED_CLOCK_GATES)}]",
        f"set async_reset_flops  [list {' '.join(ASYNC_RESET_FLOPS)}]",
        "set scan_twins         [dict create \\",
    ]
    lines += [f"    {plain} {scan} \\" for plain, scan in SCAN_TWINS.items()]
    lines += ["]", ""]
    write(out, "tech.tcl", "\n".join(lines))

    # ---- layers.tcl
    text = banner("layers.tcl", "Routing layer ranges for the layout stages")
    text += "\n".join([
        f"# {PIN_AND_RAIL_LAYER} carries cell pins and rails only; {POWER_LAYERS[0]} and {POWER_LAYERS[1]} carry the supply straps.",
        f"set_routing_layers -signal {SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[1]} -clock {CLOCK_LAYERS[0]}-{CLOCK_LAYERS[1]}",
        "",
    ])
    write(out, "layers.tcl", text)

    # ---- dont_use.tcl and lists
    text = banner("dont_use.tcl", "Cells that synthesis and repair must not choose")
    text += f"set_dont_use {tcl_list(dont_use)}\n"
    write(out, "dont_use.tcl", text)
    stamp = f"# Generated by {GENERATOR} from the installed kit. Do not edit.\n"
    write(out, "dont_use.txt", stamp + "\n".join(
        f"{cell}\t{'; '.join(removed.get(cell, ['approved, placed only by instance or scan swap']))}"
        for cell in dont_use) + "\n")
    write(out, "approved.txt", stamp + "\n".join(approved) + "\n")
    write(out, "liberty_slow.txt", stamp + "\n".join(slow + [str(path) for path in macro_libs]) + "\n")
    write(out, "physical.txt", stamp + "\n".join(physical) + "\n")

    # ---- rc.tcl
    lines = [banner("rc.tcl", "Wire resistance and capacitance for estimates")]
    lines += [
        f"# Source: {rules_path}",
        "# R is the rules' RESOVER value at the minimum width (kohm/um).",
        "# C is twice the rules' per-side value (fF/um) at the minimum spacing, over the",
        f"# layer below, with a neighbour on {NEIGHBOUR_OCCUPANCY:.0%} of the sides and the layer above",
        f"# {NEIGHBOUR_OCCUPANCY:.0%} covered (M7: {strap_cover:.0%}, under the M8 straps of {args.grid_settings}).",
        "# The platform's calibrated value from setRC.tcl is given for comparison.",
        "",
        "# Signal layers",
    ]
    for entry in rc:
        name = entry["layer"]
        source = (f"rules M{name[1:]} width {entry['width_um']} space {entry['spacing_um']} "
                  f"occupancy {entry['occupancy']} above {entry['above']}; "
                  f"calibrated R {calibrated[name]['resistance']:.4g} C {calibrated[name]['capacitance']:.4g}")
        lines.append(f"# {source}")
        lines.append(f"set_layer_rc -layer {name:<3} -resistance {entry['resistance']:.6f} "
                     f"-capacitance {entry['capacitance']:.6f}")
    lines += ["", "# Supply layers, resistance only (rules RESOVER)"]
    for name, value in supply_rc.items():
        lines.append(f"set_layer_rc -layer {name:<3} -resistance {value:.6f}")
    lines += ["", "# Vias (no via data in the rules: platform calibrated table, setRC.tcl)"]
    for via in sorted(key for key in calibrated if key.startswith("V")):
        lines.append(f"set_layer_rc -via {via:<3} -resistance {calibrated[via]['resistance']:.6g}")
    lines += [
        "",
        "# Estimates before routing",
        "# Signals: means of the lower horizontal (M2, M4) and vertical (M3, M5) layers.",
        "set_wire_rc -signal -layers {M2 M3 M4 M5}",
        "# Clock trunks run on M5 and M6.",
        "set_wire_rc -clock -layers {M5 M6}",
        "",
    ]
    write(out, "rc.tcl", "\n".join(lines))

    # ---- tech.json for the project's checks
    summary = {
        "generator": GENERATOR,
        "platform": str(platform),
        "approved": approved,
        "physical": physical,
        "macros": macros,
        "macros_without_layout": macros_without_layout,
        "dont_use": dont_use,
        "fixed": fixed,
        "async_reset_flops": ASYNC_RESET_FLOPS,
        "slvt_max_fraction": SLVT_MAX_FRACTION,
        "vt": {cell: vt_of(cell) for cell in approved + physical},
        "layers": {"signal": SIGNAL_LAYERS, "clock": CLOCK_LAYERS, "power": POWER_LAYERS},
        "rc": rc,
        "liberty": {"slow": slow, "fast": fast, "typical": typical,
                    "macros": [str(path) for path in macro_libs]},
    }
    write(out, "tech.json", json.dumps(summary, indent=1) + "\n")

    print(f"tech_setup: {len(approved)} approved, {len(dont_use)} don't use, "
          f"{len(physical)} physical, {len(macros)} macros, written to {out}")


if __name__ == "__main__":
    main()
