#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py  Placed layout against the floorplan and scan targets
# ==============================================================================

import argparse
import fnmatch
import gzip
import re
import subprocess
import sys
import tomllib
from pathlib import Path

# ------------------------------------------------------------------------------
# Kit and flow
# ------------------------------------------------------------------------------

ASPECT_TOLERANCE = 0.002
MACRO_ORIENTS = {"N", "FN"}
RAIL_LAYERS = {"M1", "M2"}
SUPPLY_STRAP_LAYERS = {"M8", "M9"}

# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------


class CheckError(Exception):
    pass


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"missing file {path}")
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def tcl_variables(script):
    """Values of the variables that a Tcl script sets, read by tclsh itself."""
    program = (f"source {{{script}}}\n"
               "foreach name [lsort [info vars]] {\n"
               "  if {[array exists $name]} continue\n"
               "  puts \"$name\\x1f[set $name]\\x1e\"\n"
               "}\n")
    result = subprocess.run(["tclsh"], input=program, capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"tclsh could not read {script}: {result.stderr.strip()}")
    values = {}
    for record in result.stdout.split("\x1e"):
        if "\x1f" in record:
            name, value = record.strip("\n").split("\x1f", 1)
            values[name] = value
    return values


def tcl_list(text):
    return [braced or plain for braced, plain in re.findall(r"\{([^}]*)\}|(\S+)", text)]


def lef_masters(paths):
    masters = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([A-Z]+)(?:\s+([A-Z]+))?", body)
            if not size or not kind:
                raise CheckError(f"no SIZE or CLASS for {match.group(1)} in {path}")
            outputs = {pin for pin, direction in re.findall(
                r"PIN\s+(\S+)\s.*?DIRECTION\s+(\w+)", body, re.S) if direction == "OUTPUT"}
            masters[match.group(1)] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1),
                "subclass": kind.group(2) or "",
                "outputs": outputs,
            }
    if not masters:
        raise CheckError("no masters in the LEF files")
    return masters


def lef_via_layers(path):
    layers = {}
    for match in re.finditer(r"^VIA\s+(\S+)(.*?)^END\s+\1", read_text(path), re.M | re.S):
        layers[match.group(1)] = set(re.findall(r"LAYER\s+(\S+)\s*;", match.group(2)))
    return layers


def def_sections(text):
    sections = {}
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "BLOCKAGES"):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
        sections[name] = match.group(1) if match else None
    return sections


def statements(section):
    return [part.strip() for part in re.split(r";\s*\n", section) if part.strip().startswith("-")]


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def segment_box(first, second, half_width):
    return (min(first[0], second[0]) - half_width, min(first[1], second[1]) - half_width,
            max(first[0], second[0]) + half_width, max(first[1], second[1]) + half_width)


# Net attributes that may follow the wiring of a net
NET_ATTRIBUTES = {"USE", "SOURCE", "WEIGHT", "PROPERTY", "NONDEFAULTRULE", "FIXEDBUMP", "FREQUENCY",
                  "ORIGINAL", "PATTERN", "ESTCAP", "SHIELDNET", "VPIN", "SUBNET", "XTALK", "SPECIAL"}


def routes(text):
    """Yields (layer, kind, box or point, via name) from ROUTED ... NEW ... text."""
    for piece in re.split(r"\b(?:ROUTED|FIXED|COVER|NEW)\s+", text)[1:]:
        tokens = re.findall(r"\(\s*[-\d*]+(?:\s+[-\d*]+){1,3}\s*\)|[^\s()]+", piece)
        if not tokens:
            continue
        layer = tokens[0]
        width = 0
        shape = "WIRE"
        index = 1
        if index < len(tokens) and re.fullmatch(r"\d+", tokens[index]):
            width = int(tokens[index])
            index += 1
        last = None
        jump = False
        while index < len(tokens):
            token = tokens[index]
            if token == "+" and index + 2 < len(tokens) and tokens[index + 1] == "SHAPE":
                shape = tokens[index + 2]
                index += 3
                continue
            if token == "+" and index + 1 < len(tokens) and tokens[index + 1] in NET_ATTRIBUTES:
                break
            if token.startswith("("):
                numbers = token.strip("()").split()
                if len(numbers) == 4:
                    # A patch, given against the last point
                    if last is None:
                        raise CheckError(f"patch without a point on {layer}")
                    dx1, dy1, dx2, dy2 = (int(number) for number in numbers)
                    yield layer, shape, (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2), None
                else:
                    x = last[0] if numbers[0] == "*" else int(numbers[0])
                    y = last[1] if numbers[1] == "*" else int(numbers[1])
                    point = (x, y)
                    if last is not None and not jump:
                        yield layer, shape, segment_box(last, point, width / 2), None
                    last = point
                    jump = False
            elif token == "VIRTUAL":
                jump = True
            elif token in ("+", "RECT", "TAPER", "MASK", "STYLE", "TAPERRULE", "SHIELD"):
                pass
            elif re.fullmatch(r"[A-Za-z_][\w\[\]\\.]*", token) and last is not None:
                yield layer, "VIA", last, token
            index += 1


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Check the placed layout against the floorplan targets.")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--targets", required=True, help="floorplan targets of the partition")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--routed", action="store_true",
                        help="the layout is routed: its signal nets must carry wires")
    args = parser.parse_args()

    try:
        settings = tcl_variables(args.settings)
        tech_dir = Path(settings["tech_dir"])
        tech = tcl_variables(tech_dir / "tech.tcl")
        limits = tomllib.loads(read_text(args.limits))
        targets = tomllib.loads(read_text(args.targets))
        lef_paths = [tech["tech_lef"]] + tcl_list(tech["cell_lefs"]) + tcl_list(tech["macro_lefs"])
        masters = lef_masters(lef_paths[1:])
        via_layers = lef_via_layers(tech["tech_lef"])
        scan_twins = dict(zip(tcl_list(tech["scan_twins"])[0::2], tcl_list(tech["scan_twins"])[1::2]))
        if not scan_twins:
            raise CheckError("no scan twins in the technology set-up")

        text = read_text(args.layout)
        sections = def_sections(text)
        for name, body in sections.items():
            if body is None and name not in ("VIAS", "BLOCKAGES"):
                raise CheckError(f"{args.layout} has no {name} section")
        units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
        die = [int(value) for value in re.search(
            r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
        rows = [(int(x), int(y), int(count), int(step)) for x, y, count, step in re.findall(
            r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, re.M)]
        if not rows:
            raise CheckError("no rows in the layout")
        for match in re.finditer(r"^\s*-\s+(\S+).*?\+\s*LAYERS\s+(\S+)\s+\S+\s+(\S+)", sections["VIAS"] or "", re.M):
            via_layers[match.group(1)] = {match.group(2), match.group(3)}
        for match in re.finditer(r"^\s*-\s+(\S+)((?:\s*\+\s*RECT\s+\S+[^;+]*)+)", sections["VIAS"] or "", re.M):
            via_layers.setdefault(match.group(1), set(re.findall(r"RECT\s+(\S+)", match.group(2))))
    except (CheckError, KeyError, AttributeError, subprocess.SubprocessError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL  inputs: {error}")
        print("check_floorplan: FAIL (could not run)")
        return 1

    try:
        return judge(sections, settings, limits, targets, masters, via_layers, scan_twins, units, die, rows, args.routed)
    except (CheckError, KeyError, ValueError, IndexError, AttributeError) as error:
        print(f"FAIL  layout: {error}")
        print("check_floorplan: FAIL (could not run)")
        return 1


def judge(sections, settings, limits, targets, masters, via_layers, scan_twins, units, die, rows, routed=False):
    results = []
    aspect_ratio = targets["aspect_ratio"]
    utilization_min = targets["utilization_min"]
    utilization_max = targets["utilization_max"]
    keepout_size = targets["keepout"]["size"]
    keepout_across = targets["keepout"]["across"]
    keepout_depth = targets["keepout"]["depth"]
    keepout_layers = set(targets["keepout"]["layers"])
    pin_edges = [tuple(rule) for rule in targets["pins"]["edges"]]
    centre_ports = targets["pins"]["centre"]
    centre_share = targets["pins"]["centre_share"]

    def check(name, passed, detail):
        results.append((name, passed, detail))

    def microns(value):
        return value / units

    die_width = microns(die[2] - die[0])
    die_height = microns(die[3] - die[1])

    # Outline
    core_lx = min(x for x, _, _, _ in rows)
    core_ly = min(y for _, y, _, _ in rows)
    core_ux = max(x + count * step for x, _, count, step in rows)
    ratio = die_width / die_height
    check("outline", abs(ratio - aspect_ratio) <= ASPECT_TOLERANCE * aspect_ratio,
          f"die {die_width:.3f} x {die_height:.3f} um, {ratio:.4f}:1 (target {aspect_ratio}:1)")

    # Components
    components = []
    for statement in statements(sections["COMPONENTS"]):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s*(PLACED|FIXED|COVER|FIRM|UNPLACED)"
                         r"(?:\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?", statement, re.S)
        if not match:
            raise CheckError(f"unparsed component: {statement[:120]}")
        name, master, status, x, y, orient = match.groups()
        if master not in masters:
            raise CheckError(f"no LEF for master {master}")
        components.append({"name": name.replace("\\", ""), "master": master, "status": status,
                           "x": int(x) if x else None, "y": int(y) if y else None, "orient": orient})

    def bbox(component):
        size = masters[component["master"]]
        width, height = round(size["width"] * units), round(size["height"] * units)
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (component["x"], component["y"], component["x"] + width, component["y"] + height)

    unplaced = [c["name"] for c in components if c["status"] == "UNPLACED" or c["x"] is None]
    check("placed", not unplaced, f"{len(unplaced)} unplaced instances" +
          (f", such as {unplaced[0]}" if unplaced else ""))

    # Utilization: cells, taps and macros over the core, fill left out
    site_heights = {round(masters[m]["height"] * units) for m in masters if masters[m]["class"] == "CORE"
                    and masters[m]["subclass"] in ("", "WELLTAP")}
    row_height = min(site_heights)
    core_box = (core_lx, core_ly, core_ux, max(y for _, y, _, _ in rows) + row_height)
    core_area = microns(core_box[2] - core_box[0]) * microns(core_box[3] - core_box[1])
    used = sum(masters[c["master"]]["width"] * masters[c["master"]]["height"] for c in components
               if masters[c["master"]]["subclass"] != "SPACER")
    utilization = used / core_area
    check("utilization", utilization_min <= utilization <= utilization_max,
          f"{100 * utilization:.1f}% of {core_area:.0f} um2 "
          f"(placed band {100 * utilization_min:.0f} to {100 * utilization_max:.0f}%)")
    core_ratio = (core_box[2] - core_box[0]) / (core_box[3] - core_box[1])
    check("core outline", abs(core_ratio - aspect_ratio) <= ASPECT_TOLERANCE * aspect_ratio,
          f"core {microns(core_box[2] - core_box[0]):.3f} x {microns(core_box[3] - core_box[1]):.3f} um, "
          f"{core_ratio:.4f}:1")

    # Keep-out box, from the die
    centre_x = die[0] + (die[2] - die[0]) * keepout_across
    centre_y = die[3] - (die[3] - die[1]) * keepout_depth
    half = keepout_size * units / 2
    box = (centre_x - half, centre_y - half, centre_x + half, centre_y + half)
    box_text = "box " + " ".join(f"{microns(v):.2f}" for v in box)
    inside = [c["name"] for c in components if c["x"] is not None and overlaps(bbox(c), box)]
    check("keep-out cells", not inside, f"{len(inside)} instances in the {box_text}" +
          (f", such as {inside[0]}" if inside else ""))

    wires_inside = []
    wire_count = 0
    via_count = 0
    for statement in statements(sections["NETS"]):
        if re.search(r"\+\s*USE\s+(POWER|GROUND)", statement):
            continue
        net = statement.split()[1]
        for layer, kind, shape, via in routes(statement):
            if kind == "VIA":
                via_count += 1
                if via not in via_layers:
                    raise CheckError(f"via {via} of net {net} is in neither the LEF nor the DEF")
                if via_layers[via] & keepout_layers and box[0] < shape[0] < box[2] and box[1] < shape[1] < box[3]:
                    wires_inside.append(f"{net} via {via} at ({microns(shape[0]):.2f}, {microns(shape[1]):.2f})")
            else:
                wire_count += 1
                if layer in keepout_layers and overlaps(shape, box):
                    wires_inside.append(f"{net} on {layer} at ({microns(shape[0]):.2f}, {microns(shape[1]):.2f})")
    check("keep-out wires", not wires_inside,
          f"{len(wires_inside)} signal wires or vias on {', '.join(sorted(keepout_layers))} in the box, "
          f"of {wire_count} wires and {via_count} vias"
          + (f", such as {'; '.join(wires_inside[:3])}" if wires_inside else ""))
    # A routed layout with no signal wiring would pass the wire check unseen.
    if routed:
        check("routed wires", wire_count > 0 and via_count > 0,
              f"{wire_count} wire segments and {via_count} vias on the signal nets")

    covered = set()
    for kind, x1, y1, x2, y2 in re.findall(r"-\s+(LAYER\s+\S+|PLACEMENT)[^(;]*RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                                          r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", sections["BLOCKAGES"] or ""):
        if int(x1) <= box[0] and int(y1) <= box[1] and int(x2) >= box[2] and int(y2) >= box[3]:
            covered.add(kind.split()[-1])
    missing = sorted((keepout_layers | {"PLACEMENT"}) - covered)
    layer_text = ", ".join(sorted(keepout_layers))
    check("keep-out blockages", not missing, f"placement and {layer_text} blockages cover the box" if not missing
          else f"no blockage over the box on {', '.join(missing)}")

    rails_inside = []
    strap_layers = set()
    for statement in statements(sections["SPECIALNETS"]):
        net = statement.split()[1]
        for layer, kind, shape, via in routes(statement):
            if kind in ("FOLLOWPIN", "STRIPE", "RING") and isinstance(shape, tuple) and len(shape) == 4:
                if kind == "FOLLOWPIN" and layer in keepout_layers and overlaps(shape, box):
                    rails_inside.append(f"{net} on {layer}")
                if kind == "FOLLOWPIN" and layer not in RAIL_LAYERS:
                    strap_layers.add(f"rail on {layer}")
                if kind in ("STRIPE", "RING") and layer not in SUPPLY_STRAP_LAYERS:
                    strap_layers.add(f"{kind.lower()} on {layer}")
    check("keep-out rails", not rails_inside, f"{len(rails_inside)} rail pieces in the box" +
          (f", such as {rails_inside[0]}" if rails_inside else ""))

    # Pins by edge
    pins = {}
    for statement in statements(sections["PINS"]):
        name = statement.split()[1].replace("\\", "")
        if re.search(r"\+\s*USE\s+(POWER|GROUND)", statement):
            continue
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        pins[name] = (int(place.group(1)), int(place.group(2))) if place else None
    mid_x = (die[0] + die[2]) / 2
    misplaced = []
    for name, location in sorted(pins.items()):
        edge = next((side for pattern, side in pin_edges if fnmatch.fnmatchcase(name, pattern)), None)
        if edge is None:
            misplaced.append(f"{name} has no edge rule")
            continue
        if location is None:
            misplaced.append(f"{name} is not placed")
            continue
        distance = {"west": location[0] - die[0], "east": die[2] - location[0],
                    "south": location[1] - die[1], "north": die[3] - location[1]}
        if distance[edge] > units:
            misplaced.append(f"{name} is not on the {edge} edge")
        elif any(fnmatch.fnmatchcase(name, pattern) for pattern in centre_ports) \
                and abs(location[0] - mid_x) > centre_share * (die[2] - die[0]):
            misplaced.append(f"{name} is {microns(location[0] - mid_x):+.1f} um from mid-width")
    check("pin edges", pins and not misplaced, f"{len(pins)} ports, {len(misplaced)} misplaced" +
          (f": {'; '.join(misplaced[:5])}" if misplaced else ""))

    # Macros
    macros = [c for c in components if masters[c["master"]]["class"] == "BLOCK"]
    site_width = min(step for _, _, _, step in rows)
    bad_macros = []
    for macro in macros:
        if macro["orient"] not in MACRO_ORIENTS:
            bad_macros.append(f"{macro['name']} in {macro['orient']}")
        if macro["status"] not in ("FIXED", "FIRM", "COVER"):
            bad_macros.append(f"{macro['name']} is not fixed")
        box_macro = bbox(macro)
        if (box_macro[0] - core_lx) % site_width or (box_macro[1] - core_ly) % row_height:
            bad_macros.append(f"{macro['name']} is off the placement grid")
    check("macros", macros and not bad_macros,
          f"{len(macros)} macros, {len(bad_macros)} faults" + (f": {'; '.join(bad_macros[:5])}" if bad_macros else ""))

    # Scan flops
    skip = settings.get("scan_skip_pattern", "")
    plain = [c["name"] for c in components if c["master"] in scan_twins
             and not fnmatch.fnmatchcase(c["name"], skip)]
    twins = {c["name"] for c in components if c["master"] in set(scan_twins.values())}

    # Connectivity, with buffers, delay cells and inverters looked through. The enable must
    # reach every scan flop uninverted.
    pin_nets = {}
    net_pins = {}
    for statement in statements(sections["NETS"]):
        net = statement.split()[1]
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0]):
            inst = inst.replace("\\", "")
            pin = pin.replace("\\", "")
            pin_nets[(inst, pin)] = net
            net_pins.setdefault(net, []).append((inst, pin))
    master_of = {c["name"]: c["master"] for c in components}

    def through(net, inverted=False):
        """Loads reached from a net, with their inversion, past buffers and inverters."""
        found = []
        frontier = [(net, inverted)]
        seen = set(frontier)
        while frontier:
            current, parity = frontier.pop()
            for inst, pin in net_pins.get(current, []):
                master = master_of.get(inst, "")
                if inst != "PIN" and pin in masters.get(master, {}).get("outputs", set()):
                    continue
                # HBnxp67 are the delay cells that hold repair places on scan paths.
                if pin == "A" and re.match(r"(BUF|INV|CKINV|HB\d)", master):
                    following = (pin_nets.get((inst, "Y")), parity != bool(re.match(r"(INV|CKINV)", master)))
                    if following[0] and following not in seen:
                        seen.add(following)
                        frontier.append(following)
                else:
                    found.append((inst, pin, parity))
        return found

    def driver(net):
        for inst, pin in net_pins.get(net, []):
            if inst == "PIN" or pin in masters.get(master_of.get(inst, ""), {}).get("outputs", set()):
                return inst, pin
        return None, None

    def clock_port(inst):
        net = pin_nets.get((inst, "CLK"))
        for _ in range(64):
            source, pin = driver(net)
            if source is None:
                return None
            if source == "PIN":
                return pin
            master = master_of.get(source, "")
            net = pin_nets.get((source, "CLK" if master.startswith("ICG") else "A"))
        return None

    enable = settings["scan_enable_port"]
    enable_net = pin_nets.get(("PIN", enable))
    enabled = {inst for inst, pin, inverted in (through(enable_net) if enable_net else [])
               if pin == "SE" and inst in twins and not inverted}
    no_enable = sorted(twins - enabled)
    check("scan flops", twins and not plain and not no_enable,
          f"{len(twins)} scan flops, {len(plain)} plain flops left, {len(no_enable)} without {enable}" +
          (f", such as {(plain or no_enable)[0]}" if plain or no_enable else ""))

    # Chains: from each scan input port through SI and QN to its scan output,
    # on the clock that the settings give it.
    chain_ports = tcl_list(settings.get("scan_chain_ports", ""))
    wanted = {int(chain): clock for clock, chains in zip(chain_ports[0::2], chain_ports[1::2])
              for chain in chains.split()}
    on_chains = {}
    chain_faults = []
    lengths = []
    for chain, clock in sorted(wanted.items()):
        net = pin_nets.get(("PIN", f"scan_in[{chain}]"))
        members = []
        while True:
            loads = through(net) if net else []
            if ("PIN", f"scan_out[{chain}]") in [(inst, pin) for inst, pin, _ in loads]:
                break
            following = [inst for inst, pin, _ in loads if pin == "SI" and inst in twins]
            if len(following) != 1 or following[0] in on_chains or len(members) > len(twins):
                chain_faults.append(f"chain {chain} breaks after {len(members)} flops")
                break
            members.append(following[0])
            on_chains[following[0]] = chain
            net = pin_nets.get((following[0], "QN"))
        clocks = {clock_port(inst) for inst in members}
        if members and clocks != {clock}:
            chain_faults.append(f"chain {chain} runs on {sorted(str(c) for c in clocks)}, not {clock}")
        lengths.append(len(members))
    off_chains = sorted(twins - set(on_chains))
    if off_chains:
        chain_faults.append(f"{len(off_chains)} scan flops on no chain, such as {off_chains[0]}")
    check("scan chains", wanted and not chain_faults,
          f"{len(wanted)} chains of {', '.join(str(n) for n in lengths)} flops" +
          (f"; {'; '.join(chain_faults[:4])}" if chain_faults else ""))

    # Routing layers
    routing = limits.get("routing", {})
    faults = []
    if settings.get("signal_layer_max") != routing.get("top_layer"):
        faults.append(f"signal_layer_max {settings.get('signal_layer_max')} against {routing.get('top_layer')}")
    power = tcl_list(settings.get("power_layers", ""))
    if not power or power[-1] != routing.get("top_supply_layer") or set(power) != SUPPLY_STRAP_LAYERS:
        faults.append(f"power_layers {power} against {sorted(SUPPLY_STRAP_LAYERS)} up to {routing.get('top_supply_layer')}")
    top = int(str(routing.get("top_layer", "M0"))[1:])
    for statement in statements(sections["NETS"]):
        if re.search(r"\+\s*USE\s+(POWER|GROUND)", statement):
            continue
        for layer, kind, shape, via in routes(statement):
            layers = via_layers.get(via, set()) if kind == "VIA" else {layer}
            if any(re.fullmatch(r"M(\d+)", name) and int(name[1:]) > top for name in layers):
                faults.append(f"{statement.split()[1]} above {routing.get('top_layer')}")
                break
    faults.extend(sorted(strap_layers))
    check("routing layers", not faults, "settings and wires within the limits" if not faults
          else "; ".join(faults[:5]))

    failed = [name for name, passed, _ in results if not passed]
    for name, passed, detail in results:
        print(f"{'PASS' if passed else 'FAIL'}  {name:<18} {detail}")
    print(f"check_floorplan: {'FAIL' if failed else 'PASS'} ({len(results) - len(failed)} passed, {len(failed)} failed)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
