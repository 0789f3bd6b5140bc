#!/usr/bin/env python3
# ==============================================================================
# hold_buffers.py  Hold buffers of a netlist by endpoint class
# ==============================================================================
"""Count the hold buffers of a flat netlist by the pins they end on.

Each hold buffer is followed forward through other hold buffers to the pins
that its chain feeds. A chain ends on a scan input (timed in shift mode), a
flop's data or enable input (func mode), a macro input, an output port's
buffer or other logic.
"""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def parse(path):
    """Instances as name -> (cell, {pin: net}) and nets as net -> [(inst, pin)]."""
    text = open(path).read()
    body = text.split(");", 1)[1] if "module" in text else text
    instances = {}
    for cell, name, pins in INSTANCE.findall(body):
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        connections = {pin: net.strip() for pin, net in PIN.findall(pins)}
        instances[name.lstrip("\\")] = (cell, connections)
    if not instances:
        raise SystemExit(f"hold_buffers: no instances parsed from {path}")
    loads = collections.defaultdict(list)
    for name, (cell, connections) in instances.items():
        for pin, net in connections.items():
            if pin in ("Y", "QN", "Q", "CON", "SN") or pin.startswith("rd_out"):
                continue
            # A macro's bus pins take a concatenation of single nets.
            for bit in net.strip("{}").split(","):
                if bit.strip():
                    loads[bit.strip()].append((name, pin))
    return instances, loads


def classify(cell, pin, macros):
    if cell.startswith("SDF") and pin == "SI":
        return "scan input (shift)"
    if cell.startswith(("SDF", "DFF", "DHL", "DLL")) and pin in ("D", "SE"):
        return "flop data (func)"
    if cell.startswith("ICG"):
        return "clock gate enable (func)"
    if cell in macros:
        return "macro input (func)"
    return "other logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--prefix", default="hold", help="name prefix of the repair's hold buffers")
    parser.add_argument("--among", help="file of instance names: count only these hold buffers")
    arguments = parser.parse_args()

    instances, loads = parse(arguments.netlist)
    macros = {cell for cell, _ in instances.values() if cell.startswith("fake")}
    pattern = re.compile(re.escape(arguments.prefix) + r"\d+$")
    holds = {name for name in instances if pattern.match(name)}
    counted = holds
    removed = set()
    if arguments.among:
        listed = set(open(arguments.among).read().split())
        removed = listed - holds
        counted = listed & holds
    if not holds:
        print(f"hold_buffers: no instance named {arguments.prefix}N in {arguments.netlist}", file=sys.stderr)
        return 1

    counts = collections.Counter()
    for name in counted:
        classes = set()
        front = [name]
        seen = set()
        while front:
            current = front.pop()
            if current in seen:
                continue
            seen.add(current)
            output = instances[current][1].get("Y")
            if output is None:
                classes.add("other logic")
                continue
            for load, pin in loads.get(output, []):
                if load in holds:
                    front.append(load)
                else:
                    classes.add(classify(instances[load][0], pin, macros))
            if not loads.get(output):
                classes.add("output port")
        counts[" + ".join(sorted(classes)) if len(classes) > 1 else classes.pop()] += 1

    print(f"Hold buffers of {arguments.netlist}: {len(counted)}" +
          (f" of {len(holds)}, those listed in {arguments.among}" if arguments.among else ""))
    if removed:
        print(f"  {len(removed)} listed buffers were taken out by a later stage")
    for label, count in counts.most_common():
        print(f"  {label:<40s} {count:7d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
