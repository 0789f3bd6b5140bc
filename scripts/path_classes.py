#!/usr/bin/env python3
"""Worst setup slack by path class, from an endpoint slack report.

Reads the paths file that scripts/endpoint_slack.tcl writes beside its
output (one worst path a line) and prints, for each class, the number of
endpoints, the worst slack and its endpoint and start. Classes: register to
register, into and out of the macros, clock gate enables, and each port
group in and out (the port name up to its first underscore).

    python3 scripts/path_classes.py build/tru-1000/trial/place_paths.txt

Exits 1 when the file holds no path or a line cannot be read.
"""

import argparse
import re
import sys


def port_group(name):
    return re.split(r"[_\[]", name, maxsplit=1)[0]


def path_class(start, start_kind, end, end_kind):
    if end_kind == "gate":
        return "clock gate enables"
    if end_kind == "macro":
        return "into macros"
    if start_kind == "macro":
        return "out of macros"
    if start_kind == "port" and end_kind == "port":
        return f"port {port_group(start)} to port {port_group(end)}"
    if start_kind == "port":
        return f"inputs {port_group(start)}_*"
    if end_kind == "port":
        return f"outputs {port_group(end)}_*"
    return "register to register"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("paths", help="paths file of endpoint_slack.tcl")
    args = parser.parse_args()
    classes = {}
    with open(args.paths) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) == 2 and fields[1] == "unconstrained":
                continue
            if len(fields) != 9:
                sys.exit(f"path_classes: cannot read line {number}: {line.rstrip()}")
            end, slack, start, start_kind, end_kind = fields[:5]
            try:
                slack = float(slack)
            except ValueError:
                sys.exit(f"path_classes: no slack on line {number}: {line.rstrip()}")
            name = path_class(start, start_kind, end, end_kind)
            count, worst = classes.get(name, (0, None))
            if worst is None or slack < worst[0]:
                worst = (slack, end, start)
            classes[name] = (count + 1, worst)
    if not classes:
        sys.exit(f"path_classes: no paths in {args.paths}")
    print(f"{'class':<28} {'ends':>6} {'worst (ps)':>11}  endpoint <- start")
    for name, (count, (slack, end, start)) in sorted(classes.items(), key=lambda item: item[1][1][0]):
        print(f"{name:<28} {count:>6} {slack:>11.1f}  {end} <- {start}")


if __name__ == "__main__":
    main()
