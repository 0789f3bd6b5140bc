#!/usr/bin/env python3
# ==============================================================================
# rc_correlation.py  Estimated against extracted wire capacitance by layer
# ==============================================================================

import argparse
import re
import statistics
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import CheckError, def_sections, read_text, routes, statements  # noqa: E402

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
# Technology set-up target: within 10% for 90% of the nets over 20 um, on
# every layer (Texture Residency Unit Requirements, flow deliverable 1)
MIN_LENGTH_UM = 20.0
TOLERANCE = 0.10
SHARE = 0.90
CAP_UNITS = {"FF": 1.0, "PF": 1e3, "NF": 1e6}
ROUTE_KINDS = {"grt:": "global", "drt:": "routed"}


def read_spef(path):
    """Total capacitance of each net in fF."""
    text = read_text(path)
    unit = re.search(r"^\*C_UNIT\s+([\d.]+)\s+(\w+)", text, re.M)
    if not unit or unit.group(2).upper() not in CAP_UNITS:
        raise CheckError(f"no capacitance unit in {path}")
    scale = float(unit.group(1)) * CAP_UNITS[unit.group(2).upper()]
    names = {}
    mapping = re.search(r"^\*NAME_MAP\s*$(.*?)^\*(?:PORTS|D_NET|POWER_NETS|GROUND_NETS)", text, re.M | re.S)
    if mapping:
        for key, name in re.findall(r"^(\*\d+)\s+(\S+)", mapping.group(1), re.M):
            names[key] = name
    caps = {}
    for key, value in re.findall(r"^\*D_NET\s+(\S+)\s+([-\d.eE+]+)", text, re.M):
        caps[names.get(key, key).replace("\\", "")] = float(value) * scale
    if not caps:
        raise CheckError(f"no nets in {path}")
    return caps


def layer_lengths(path):
    """Routed length of each signal net on each layer, in um."""
    text = read_text(path)
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    sections = def_sections(text)
    if sections["NETS"] is None:
        raise CheckError(f"{path} has no NETS section")
    lengths = {}
    for statement in statements(sections["NETS"]):
        if re.search(r"\+\s*USE\s+(POWER|GROUND)", statement):
            continue
        per_layer = defaultdict(float)
        for layer, kind, shape, via in routes(statement):
            if kind == "WIRE":
                per_layer[layer] += max(shape[2] - shape[0], shape[3] - shape[1]) / units
        if per_layer:
            lengths[statement.split()[1].replace("\\", "")] = per_layer
    if not lengths:
        raise CheckError(f"no routed signal wires in {path}")
    return lengths


def layer_values(path):
    """Capacitance per um of each signal layer in the estimate, in fF."""
    values = {}
    for layer, value in re.findall(r"^\s*set_layer_rc\s+-layer\s+(\S+).*?-capacitance\s+([\d.eE+-]+)",
                                   read_text(path), re.M):
        values[layer] = float(value)
    missing = [layer for layer in LAYERS if layer not in values]
    if missing:
        raise CheckError(f"no capacitance for {', '.join(missing)} in {path}")
    return values


def route_lengths(path):
    """Length of each net by layer in its global route and in its wires, in um."""
    lines = read_text(path).splitlines()
    header = lines[0].split() if lines else []
    if header[:2] != ["tool", "net"]:
        raise CheckError(f"no header in {path}")
    columns = {name[:-3]: index for index, name in enumerate(header) if name.endswith("_wl")}
    missing = [layer for layer in LAYERS if layer not in columns]
    if missing:
        raise CheckError(f"no column for {', '.join(missing)} in {path}")
    lengths = {kind: {} for kind in ROUTE_KINDS.values()}
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        if not words:
            continue
        if words[0] not in ROUTE_KINDS or len(words) != len(header):
            raise CheckError(f"unread line {number} of {path}")
        lengths[ROUTE_KINDS[words[0]]][words[1].replace("\\", "")] = {
            layer: float(words[index]) for layer, index in columns.items()}
    if not lengths["global"] or not lengths["routed"]:
        raise CheckError(f"no global and routed lengths in {path}")
    return lengths


def summary(values):
    """Share within the tolerance, median and 10th to 90th percentile, in %."""
    ordered = sorted(values)
    low = ordered[int(0.1 * (len(ordered) - 1))]
    high = ordered[int(0.9 * (len(ordered) - 1))]
    share = sum(abs(value) <= TOLERANCE for value in ordered) / len(ordered)
    return (f"{100 * share:>9.1f}%  {100 * statistics.median(ordered):>+7.1f}%  "
            f"{100 * low:>+7.1f} to {100 * high:>+6.1f}%")


def main():
    parser = argparse.ArgumentParser(description="Correlate estimated and extracted net capacitance by layer.")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--estimated", required=True)
    parser.add_argument("--extracted", required=True)
    parser.add_argument("--lengths", help="lengths by layer of the global routes and wires "
                        "(default: lengths.txt beside the estimate)")
    parser.add_argument("--values", default="build/tech/rc.tcl", help="set_layer_rc file of the estimate")
    parser.add_argument("--newer-than", help="a file (the final DEF) that the extracted SPEF must not be older than")
    args = parser.parse_args()

    try:
        estimated = read_spef(args.estimated)
        extracted = read_spef(args.extracted)
        lengths = layer_lengths(args.layout)
        routes = route_lengths(args.lengths or Path(args.estimated).with_name("lengths.txt"))
        layer_rc = layer_values(args.values)
        if args.newer_than and Path(args.extracted).stat().st_mtime < Path(args.newer_than).stat().st_mtime:
            raise CheckError(f"{args.extracted} is older than {args.newer_than}")
    except (CheckError, AttributeError, OSError) as error:
        print(f"FAIL  inputs: {error}")
        print("rc_correlation: FAIL (could not run)")
        return 2

    # Each net counts on the layer that carries most of its length. Its error
    # splits into a length part, the estimate against the layer values on the
    # routed length of each layer, and a capacitance-per-length part, those
    # values on the routed length against extraction.
    errors = defaultdict(list)
    length_parts = defaultdict(list)
    value_parts = defaultdict(list)
    unmatched = 0
    unguided = 0
    for net, per_layer in lengths.items():
        total = sum(per_layer.values())
        if total <= MIN_LENGTH_UM:
            continue
        if net not in estimated or net not in extracted or extracted[net] <= 0 or net not in routes["routed"]:
            unmatched += 1
            continue
        if sum(routes["global"].get(net, {}).values()) <= 0:
            unguided += 1
            continue
        layer = max(per_layer, key=per_layer.get)
        errors[layer].append(estimated[net] / extracted[net] - 1.0)
        on_routes = sum(length * layer_rc[name] for name, length in routes["routed"][net].items()
                        if name in layer_rc)
        if on_routes > 0:
            length_parts[layer].append(estimated[net] / on_routes - 1.0)
            value_parts[layer].append(on_routes / extracted[net] - 1.0)

    print(f"Estimate {args.estimated} against extraction {args.extracted}.")
    print(f"Nets over {MIN_LENGTH_UM:.0f} um by the layer with most of their length. The error is estimated "
          f"over extracted capacitance, less one. Its length part is the estimate over the layer values on "
          f"the routed length of each layer, and its capacitance-per-length part those values over extracted.")
    print(f"{'layer':<6} {'nets':>6}  {'part':<15} {'within 10%':>10}  {'median':>8}  {'10th to 90th %ile':>18}  result")
    faults = []
    for layer in LAYERS:
        totals = errors.get(layer, [])
        if not totals:
            print(f"{layer:<6} {0:>6}  {'total':<15} {'':>10}  {'':>8}  {'':>18}  FAIL")
            faults.append(f"no nets over {MIN_LENGTH_UM:.0f} um on {layer}")
            continue
        share = sum(abs(value) <= TOLERANCE for value in totals) / len(totals)
        good = share >= SHARE
        print(f"{layer:<6} {len(totals):>6}  {'total':<15} {summary(totals)}  {'PASS' if good else 'FAIL'}")
        if length_parts.get(layer):
            print(f"{'':<6} {'':>6}  {'length':<15} {summary(length_parts[layer])}")
            print(f"{'':<6} {'':>6}  {'cap per length':<15} {summary(value_parts[layer])}")
        if not good:
            faults.append(f"{layer}: {100 * share:.1f}% of nets within {100 * TOLERANCE:.0f}%, "
                          f"below {100 * SHARE:.0f}%")
    if unmatched:
        faults.append(f"{unmatched} nets over {MIN_LENGTH_UM:.0f} um missing from a SPEF file or the lengths")
    if unguided:
        faults.append(f"{unguided} nets over {MIN_LENGTH_UM:.0f} um without a global route")
    for fault in faults:
        print(f"FAIL  {fault}")
    print(f"rc_correlation: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
