#!/usr/bin/env python3
# ==============================================================================
# spare_count.py  Spare cells of a layout against the planned mix
# ==============================================================================

import argparse
import collections
import re
import sys
from pathlib import Path


def fail(message):
    print(f"spare_count: {message}", file=sys.stderr)
    sys.exit(2)


def read_settings(path):
    """The island mix and the pool minimums from the partition's settings."""
    text = Path(path).read_text()
    mix_block = re.search(r"^set\s+spare_mix\s+\{(.*?)^\}", text, re.S | re.M)
    if not mix_block:
        fail(f"{path} sets no spare_mix")
    mix = []
    for line in mix_block.group(1).splitlines():
        words = line.split()
        if not words:
            continue
        if len(words) != 3 or not words[2].isdigit():
            fail(f"{path}: unparsed spare_mix line '{line.strip()}'")
        mix.append((words[0], words[1], int(words[2])))
    minimums = {}
    for name in ("spare_min_gates", "spare_min_flops", "spare_min_plain"):
        match = re.search(rf"^set\s+{name}\s+(\d+)\s*$", text, re.M)
        if not match:
            fail(f"{path} sets no {name}")
        minimums[name] = int(match.group(1))
    return mix, minimums


def read_plan(path):
    """Island, role, cell and instance of every spare that the placement made."""
    plan = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 4 or not words[0].isdigit():
            fail(f"{path}:{number}: unparsed line '{line}'")
        plan.append((int(words[0]), words[1], words[2], words[3]))
    if not plan:
        fail(f"{path} lists no spares")
    return plan


def read_components(path):
    text = Path(path).read_text()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        fail(f"{path} has no COMPONENTS section")
    components = {}
    for statement in text[start:end].split(";")[1:]:
        words = statement.split()
        if len(words) >= 3 and words[0] == "-":
            components[words[1].replace("\\", "")] = words[2]
    return components


def main():
    parser = argparse.ArgumentParser(description="Count the spare cells of a layout against the planned mix.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True, help="the placement stage's list of spares")
    parser.add_argument("--settings", required=True, help="the partition's layout settings")
    args = parser.parse_args()

    mix, minimums = read_settings(args.settings)
    plan = read_plan(args.plan)
    components = read_components(args.def_file)

    # The plan must hold the whole mix in every island.
    roles = {role: (cell, count) for role, cell, count in mix}
    planned = collections.defaultdict(collections.Counter)
    for island, role, cell, name in plan:
        if role not in roles or roles[role][0] != cell:
            fail(f"plan entry {name} ({role}, {cell}) is not in the mix")
        planned[island][role] += 1
    faults = []
    for island, counts in sorted(planned.items()):
        for role, (cell, count) in roles.items():
            if counts[role] < count:
                faults.append(f"island {island} was planned with {counts[role]} of {count} {role} ({cell})")

    # Every planned spare must stand in the layout as its cell.
    found = collections.defaultdict(collections.Counter)
    by_cell = collections.Counter()
    by_cell_planned = collections.Counter()
    for island, role, cell, name in plan:
        by_cell_planned[cell] += 1
        master = components.get(name)
        if master is None:
            faults.append(f"{name} ({cell}) is missing")
        elif master != cell:
            faults.append(f"{name} is {master}, planned {cell}")
        else:
            found[island][role] += 1
            by_cell[cell] += 1
    extra = sorted(name for name in components if name.startswith("spare_")
                   and name not in {entry[3] for entry in plan})

    # Pool against the minimums
    flops = {role for role, cell, count in mix if re.match(r"(SDF|DFF)", cell)}
    ties = {role for role, cell, count in mix if cell.startswith("TIE")}
    plain = {role for role, cell, count in mix if cell.startswith("DFF")}
    gates = sum(count for counts in found.values() for role, count in counts.items()
                if role not in flops and role not in ties)
    flop_count = sum(count for counts in found.values() for role, count in counts.items() if role in flops)
    plain_count = sum(count for counts in found.values() for role, count in counts.items() if role in plain)
    for label, value, name in (("gates", gates, "spare_min_gates"), ("flops", flop_count, "spare_min_flops"),
                               ("plain flops", plain_count, "spare_min_plain")):
        if value < minimums[name]:
            faults.append(f"{value} {label} in the pool, at least {minimums[name]} wanted")

    print(f"Spare cells of {args.def_file} against {args.plan}")
    print()
    print(f"{'cell':24s} {'planned':>8s} {'found':>8s}")
    for role, cell, count in mix:
        print(f"{cell:24s} {by_cell_planned[cell]:8d} {by_cell[cell]:8d}")
    print(f"{'all':24s} {sum(by_cell_planned.values()):8d} {sum(by_cell.values()):8d}")
    print()
    per_island = sum(count for role, cell, count in mix)
    short = [island for island in planned if sum(found[island].values()) < per_island]
    print(f"Islands: {len(planned)} planned, {len(planned) - len(short)} complete with {per_island} cells each")
    print(f"Pool: {gates} gates (at least {minimums['spare_min_gates']}), {flop_count} flops "
          f"(at least {minimums['spare_min_flops']}), {plain_count} plain flops (at least {minimums['spare_min_plain']})")
    for island in sorted(short):
        missing = [f"{role} {roles[role][1] - found[island][role]}" for role in roles
                   if found[island][role] < roles[role][1]]
        print(f"  island {island}: short of {', '.join(missing)}")
    if extra:
        print(f"Spares not in the plan: {len(extra)} ({', '.join(extra[:5])})")
    print()
    if faults:
        for line in faults[:20]:
            print(f"  {line}")
        print(f"FAIL  spare count: {len(faults)} shortfalls")
        return 1
    print("PASS  spare count")
    return 0


if __name__ == "__main__":
    sys.exit(main())
