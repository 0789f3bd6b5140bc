#!/usr/bin/env python3
# ==============================================================================
# compare_models.py  Timing models against the flat block, by port group
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

ARCS = ["setup", "hold", "late", "early", "latency"]
ARC_NAMES = {"setup": "input setup", "hold": "input hold", "late": "clock to output, max",
             "early": "clock to output, min", "latency": "clock insertion"}
LISTED = 20
LINE = re.compile(r"^(setup|hold|late|early|latency) (\S+) (rise|fall|min|max) (-?\d+\.\d+)$")


def read_figures(path, side, corner):
    if not path.is_file() or path.stat().st_size == 0:
        raise ValueError(f"missing or empty {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0] != f"# {side} {corner}":
        raise ValueError(f"{path} does not start with '# {side} {corner}'")
    figures = {}
    for number, line in enumerate(lines[1:], start=2):
        match = LINE.match(line)
        if not match:
            raise ValueError(f"{path} line {number} not understood: {line}")
        arc, name, edge, value = match.groups()
        if (arc, name, edge) in figures:
            raise ValueError(f"{path} line {number} repeats {arc} {name} {edge}")
        figures[(arc, name, edge)] = float(value)
    for arc in ARCS:
        if not any(key[0] == arc for key in figures):
            raise ValueError(f"{path} holds no {arc} figure")
    return figures


# Ports by the prefix of their name, clocks by their name
def group(arc, name):
    if arc == "latency":
        return name
    return re.sub(r"\[\d+\]$", "", name).split("_")[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", type=Path, required=True, help="folder of flat_CORNER.txt and model_CORNER.txt")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="ps, on every arc")
    args = parser.parse_args()

    failures = []
    rows = []
    listed = []
    for corner in args.corners:
        try:
            flat = read_figures(args.work / f"flat_{corner}.txt", "flat", corner)
            model = read_figures(args.work / f"model_{corner}.txt", "model", corner)
        except ValueError as error:
            failures.append(f"{corner.upper()}: {error}")
            continue

        for side, own, other in (("model", flat, model), ("flat block", model, flat)):
            missing = sorted(key for key in own if key not in other)
            if missing:
                arc, name, edge = missing[0]
                failures.append(f"{corner.upper()}: {len(missing)} arcs missing in the {side}, first {arc} {name} {edge}")

        worst = {}
        beyond = []
        for key in sorted(flat.keys() & model.keys()):
            arc, name, edge = key
            difference = model[key] - flat[key]
            slot = (arc, group(arc, name))
            if slot not in worst or abs(difference) > abs(worst[slot][0]):
                worst[slot] = (difference, f"{name} {edge}", flat[key])
            if abs(difference) > args.tolerance:
                beyond.append((abs(difference), difference, arc, name, edge))
        for (arc, name), (difference, where, value) in sorted(worst.items(), key=lambda item: (ARCS.index(item[0][0]), item[0][1])):
            rows.append((corner.upper(), ARC_NAMES[arc], name, difference, where))
        if beyond:
            beyond.sort(reverse=True)
            _, difference, arc, name, edge = beyond[0]
            failures.append(f"{corner.upper()}: {len(beyond)} arcs differ by more than {args.tolerance:g} ps, "
                            f"worst {arc} {name} {edge} by {difference:+.2f} ps")
            listed += [f"{corner.upper()} {arc} {name} {edge} {difference:+.2f} ps"
                       for _, difference, arc, name, edge in beyond[:LISTED]]
            if len(beyond) > LISTED:
                listed.append(f"{corner.upper()} and {len(beyond) - LISTED} more")
        print(f"{corner.upper()}: {len(flat.keys() & model.keys())} arcs compared, {len(beyond)} beyond "
              f"{args.tolerance:g} ps")

    print()
    print("Worst difference, model less flat block, in ps")
    print(f"{'Corner':<7} {'Arc':<22} {'Group':<9} {'Difference':>10}  Port")
    for corner, arc, name, difference, where in rows:
        print(f"{corner:<7} {arc:<22} {name:<9} {difference:>+10.2f}  {where}")
    print()

    for line in listed:
        print(f"BEYOND  {line}")
    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        print(f"compare_models: FAIL, {len(failures)} failures")
        return 1
    print(f"compare_models: PASS, every arc of {', '.join(c.upper() for c in args.corners)} within {args.tolerance:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
