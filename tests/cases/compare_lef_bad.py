#!/usr/bin/env python3
# ==============================================================================
# compare_lef_bad.py  Abstract comparison on a moved pin and lost blockage
# ==============================================================================

import json
import os
import re
import subprocess
import sys
from decimal import Decimal
from pathlib import Path

BLOCK = os.environ.get("BLOCK") or sys.exit("compare_lef_bad: BLOCK is not set (make passes it)")
VARIANT = os.environ.get("VARIANT", BLOCK)
ABSTRACT = Path(sys.argv[1]) if len(sys.argv) > 1 else Path(f"build/{VARIANT}/views/{BLOCK}.lef")
TECH = Path("build/tech/tech.json")
SCRATCH = Path("build/cases/compare_lef")
BROKEN = SCRATCH / "pin_moved_obs_removed.lef"
UNREADABLE = SCRATCH / "unknown_statement.lef"

for path in (ABSTRACT, TECH):
    if not path.is_file():
        sys.exit(f"compare_lef_bad: missing {path}")
pitches = {entry["layer"]: Decimal(str(entry["width_um"])) + Decimal(str(entry["spacing_um"]))
           for entry in json.loads(TECH.read_text())["rc"]}


def show(value):
    return format(value.normalize(), "f")


def compare(first, second):
    return subprocess.run([sys.executable, "scripts/compare_lef.py", str(first), str(second)],
                          capture_output=True, text=True)


lines = ABSTRACT.read_text().splitlines(keepends=True)
rect = re.compile(r"^(\s*RECT\s+)(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)(\s*;\s*)$")

# First pin rectangle on a signal layer moved one track along its edge
pin = layer = None
moved = None
for index, line in enumerate(lines):
    words = line.split()
    if words[:1] == ["PIN"]:
        pin = words[1]
    elif words[:1] == ["LAYER"] and pin:
        layer = words[1]
    elif words[:1] == ["RECT"] and pin and layer in pitches:
        match = rect.match(line)
        if not match:
            sys.exit(f"compare_lef_bad: {ABSTRACT} line {index + 1} is not a plain RECT")
        x1, y1, x2, y2 = (Decimal(value) for value in match.group(2, 3, 4, 5))
        step = pitches[layer]
        if x2 - x1 < y2 - y1:
            new = (x1 + step, y1, x2 + step, y2)
        else:
            new = (x1, y1 + step, x2, y2 + step)
        lines[index] = match.group(1) + " ".join(show(value) for value in new) + match.group(6)
        moved = (index, pin, layer, (x1, y1, x2, y2), new)
        break
    elif words[:1] == ["END"] and pin and words[1:] == [pin]:
        pin = layer = None
if moved is None:
    sys.exit(f"compare_lef_bad: {ABSTRACT} has no pin rectangle on a routing layer")
_, pin, pin_layer, old, new = moved

# First blockage rectangle on a routing layer taken out, or else the first of
# any layer
obs_layer = None
candidates = []
inside = False
for index, line in enumerate(lines):
    words = line.split()
    if words == ["OBS"]:
        inside = True
    elif inside and words[:1] == ["LAYER"]:
        obs_layer = words[1]
    elif inside and words[:1] == ["RECT"]:
        match = rect.match(line)
        if not match:
            sys.exit(f"compare_lef_bad: {ABSTRACT} line {index + 1} is not a plain RECT")
        candidates.append((obs_layer not in pitches, index, obs_layer,
                           tuple(Decimal(value) for value in match.group(2, 3, 4, 5))))
if not candidates:
    sys.exit(f"compare_lef_bad: {ABSTRACT} has no OBS rectangle")
_, index, obs_layer, obs_rect = min(candidates)
removed = (obs_layer, obs_rect)
del lines[index]

SCRATCH.mkdir(parents=True, exist_ok=True)
BROKEN.write_text("".join(lines))

# A statement that the comparison does not know, in the first pin
text = ABSTRACT.read_text()
text, added = re.subn(r"^(\s*)USE SIGNAL ;\n", r"\g<0>\g<1>ANTENNAMODEL OXIDE1 ;\n", text, count=1, flags=re.M)
if added != 1:
    sys.exit(f"compare_lef_bad: {ABSTRACT} has no signal pin")
UNREADABLE.write_text(text)

good = compare(ABSTRACT, ABSTRACT)
bad = compare(ABSTRACT, BROKEN)
unreadable = compare(ABSTRACT, UNREADABLE)
print(bad.stdout, end="")
print(f"compare_lef_bad: {ABSTRACT} against itself exits {good.returncode}, against the broken copy "
      f"{bad.returncode}, against the copy with an unknown statement {unreadable.returncode}")

expected = [f"DIFF  pin {pin}: {pin_layer} RECT {' '.join(map(show, old))} only in the first",
            f"DIFF  pin {pin}: {pin_layer} RECT {' '.join(map(show, new))} only in the second",
            f"DIFF  OBS: {removed[0]} RECT {' '.join(map(show, removed[1]))} only in the first",
            "compare_lef: FAIL"]
failures = []
if good.returncode != 0 or "compare_lef: PASS" not in good.stdout:
    failures.append(f"the abstract against itself did not pass:\n{good.stdout}{good.stderr}")
missed = [line for line in expected if line not in bad.stdout]
if bad.returncode != 1 or missed:
    failures.append(f"the broken copy was not failed for its changes, missed: {', '.join(missed) or 'none'}")
if unreadable.returncode != 2 or "ANTENNAMODEL is not understood" not in unreadable.stdout:
    failures.append(f"the unknown statement was not failed as unreadable:\n{unreadable.stdout}{unreadable.stderr}")
if failures:
    print("\n".join(failures))
    print("FAIL  compare_lef_bad")
    sys.exit(1)
print(f"PASS  compare_lef_bad: the comparison fails on {pin} moved one {pin_layer} track and one "
      f"{removed[0]} blockage removed")
