#!/usr/bin/env python3
# ==============================================================================
# spare_count_bad.py  Spare count on a layout with one spare removed
# ==============================================================================

import os
import re
import subprocess
import sys
from pathlib import Path

BLOCK = os.environ.get("BLOCK") or sys.exit("spare_count_bad: BLOCK is not set (make passes it)")
VARIANT = os.environ.get("VARIANT", BLOCK)
LAYOUT = Path(sys.argv[1]) if len(sys.argv) > 1 else Path(f"build/{VARIANT}/final.def")
PLAN = Path(f"build/{VARIANT}/reports/2_place_spares.txt")
SETTINGS = Path(f"blocks/{BLOCK}/settings.tcl")
BROKEN = Path("build/cases/spare_count/one_spare_removed.def")

for path in (LAYOUT, PLAN, SETTINGS):
    if not path.is_file():
        sys.exit(f"spare_count_bad: missing {path}")


def count(def_file):
    return subprocess.run([sys.executable, "scripts/spare_count.py", "--def", str(def_file), "--plan", str(PLAN),
                           "--settings", str(SETTINGS)], capture_output=True, text=True)


# The first spare NAND2 leaves the components, and the count drops by one.
text = LAYOUT.read_text()
component = re.compile(r"^\s+-\s+(spare_\d+_nand2_0)\s+\S+.*?;\s*\n", re.M | re.S)
match = component.search(text)
if not match:
    sys.exit(f"spare_count_bad: {LAYOUT} holds no spare NAND2")
removed = match.group(1)
text = text[:match.start()] + text[match.end():]
total = re.search(r"^COMPONENTS\s+(\d+)\s*;", text, re.M)
if not total:
    sys.exit(f"spare_count_bad: {LAYOUT} has no COMPONENTS count")
text = text[:total.start(1)] + str(int(total.group(1)) - 1) + text[total.end(1):]
BROKEN.parent.mkdir(parents=True, exist_ok=True)
BROKEN.write_text(text)

good = count(LAYOUT)
bad = count(BROKEN)
print(f"spare_count_bad: {LAYOUT} exits {good.returncode}, the copy without {removed} exits {bad.returncode}")
failures = []
if good.returncode != 0:
    failures.append(f"the layout itself fails the count:\n{good.stdout}{good.stderr}")
if bad.returncode != 1 or f"{removed} (NAND2x1_ASAP7_75t_L) is missing" not in bad.stdout \
        or "FAIL  spare count" not in bad.stdout:
    failures.append(f"the copy without {removed} was not failed for it:\n{bad.stdout}{bad.stderr}")
if failures:
    print("\n".join(failures))
    print("FAIL  spare_count_bad")
    sys.exit(1)
print("PASS  spare_count_bad: the count fails on the layout with one spare removed")
