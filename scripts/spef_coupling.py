#!/usr/bin/env python3
"""Compare the extracted capacitance of some nets between two SPEF files.

For each named net, prints its total capacitance in both files, its ground
part, and the coupling capacitance to each neighbour that changed, largest
changes first. An ECO's record uses it to find which new or rerouted wires
load an unchanged net.

    python3 scripts/spef_coupling.py START.spef ECO.spef NET [NET ...]

Names are compared without the SPEF's escapes. A net that is missing from
either file is an error.
"""

import argparse
import collections
import sys


def load(path, wanted):
    """Total, ground and per-neighbour coupling capacitance of wanted nets."""
    names = {}
    nets = {}
    current = None
    section = None
    in_map = False
    with open(path) as spef:
        for line in spef:
            if line.startswith('*NAME_MAP'):
                in_map = True
                continue
            if in_map:
                if line.startswith('*') and line[1:2].isdigit():
                    key, value = line.split(None, 1)
                    names[key] = value.strip().replace('\\', '')
                    continue
                if not line.strip():
                    continue
                in_map = False
            if line.startswith('*D_NET'):
                fields = line.split()
                name = names.get(fields[1], fields[1].replace('\\', ''))
                current = name if name in wanted else None
                section = None
                if current is not None:
                    nets[current] = {'total': float(fields[2]), 'ground': 0.0,
                                     'coupling': collections.defaultdict(float)}
                continue
            if current is None:
                continue
            if line.startswith('*END'):
                current = None
                continue
            if line.startswith('*CAP'):
                section = 'cap'
                continue
            if line.startswith('*'):
                section = None
                continue
            if section != 'cap':
                continue
            fields = line.split()
            if len(fields) == 3:
                nets[current]['ground'] += float(fields[2])
            elif len(fields) == 4:
                ends = [names.get(f.split(':')[0], f.split(':')[0].replace('\\', ''))
                        for f in fields[1:3]]
                other = ends[1] if ends[0] == current else ends[0]
                nets[current]['coupling'][other] += float(fields[3])
            else:
                raise SystemExit(f'spef_coupling: {path}: unparsed line in {current}: {line.strip()}')
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('before')
    parser.add_argument('after')
    parser.add_argument('nets', nargs='+')
    parser.add_argument('--top', type=int, default=8, help='neighbours shown each way')
    args = parser.parse_args()
    wanted = set(args.nets)
    before = load(args.before, wanted)
    after = load(args.after, wanted)
    missing = [n for n in args.nets if n not in before or n not in after]
    if missing:
        raise SystemExit('spef_coupling: not in both files: ' + ', '.join(missing))
    for name in args.nets:
        a, b = before[name], after[name]
        print(f'{name}: total {a["total"] * 1e3:.3f} -> {b["total"] * 1e3:.3f} fF '
              f'({(b["total"] - a["total"]) * 1e3:+.3f}), ground {a["ground"] * 1e3:.3f} -> '
              f'{b["ground"] * 1e3:.3f} fF')
        changes = sorted(((b['coupling'].get(k, 0.0) - a['coupling'].get(k, 0.0)), k)
                         for k in set(a['coupling']) | set(b['coupling']))
        changes = [c for c in changes if abs(c[0]) >= 1e-6]
        shown = changes[:args.top] + changes[max(args.top, len(changes) - args.top):]
        for delta, other in shown:
            print(f'    {other:40s} {a["coupling"].get(other, 0.0) * 1e3:8.3f} -> '
                  f'{b["coupling"].get(other, 0.0) * 1e3:8.3f} fF  {delta * 1e3:+.3f}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
