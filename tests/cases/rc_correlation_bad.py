#!/usr/bin/env python3
# ==============================================================================
# rc_correlation_bad.py  RC correlation with the estimate's capacitance scaled
# ==============================================================================

import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

BLOCK = os.environ.get("BLOCK") or sys.exit("rc_correlation_bad: BLOCK is not set (make passes it)")
RC_VALUES = Path("build/tech/rc.tcl")
ROUTED = Path(f"build/{BLOCK}/final.odb")
LAYOUT = Path(f"build/{BLOCK}/final.def")
REFERENCE = Path(os.environ.get("SIGNOFF_RUN") or f"build/signoff/{BLOCK}") / "parasitics" / "SS.spef"
SCRATCH = Path("build/cases/rc_correlation")
# Every layer's capacitance is raised by this factor in the estimate
SCALE = 1.3

layout_command = os.environ.get("LAYOUT", "")
if not layout_command:
    sys.exit("rc_correlation_bad: no layout tool command (LAYOUT, from the Makefile)")
for path in (RC_VALUES, ROUTED, LAYOUT, REFERENCE):
    if not path.is_file():
        sys.exit(f"rc_correlation_bad: missing {path}")

SCRATCH.mkdir(parents=True, exist_ok=True)
scaled = re.sub(r"(-capacitance\s+)([\d.]+)", lambda match: f"{match.group(1)}{float(match.group(2)) * SCALE:.6f}",
                RC_VALUES.read_text())
(SCRATCH / "rc_scaled.tcl").write_text(scaled)

environment = dict(os.environ, RC_INPUT=str(ROUTED), RC_OUT=str(SCRATCH), RC_VALUES=str(SCRATCH / "rc_scaled.tcl"))
with open(SCRATCH / "rc_correlation.log", "w") as log:
    run = subprocess.run(shlex.split(layout_command) + ["scripts/rc_correlation.tcl"], env=environment,
                         stdout=log, stderr=subprocess.STDOUT)
if run.returncode != 0:
    sys.exit(f"rc_correlation_bad: the layout tool stopped (see {SCRATCH / 'rc_correlation.log'})")

command = [sys.executable, "scripts/rc_correlation.py", "--def", str(LAYOUT),
           "--estimated", str(SCRATCH / "estimated.spef"), "--extracted", str(REFERENCE),
           "--values", str(SCRATCH / "rc_scaled.tcl")]
result = subprocess.run(command + ["--newer-than", str(LAYOUT)], capture_output=True, text=True)
print(result.stdout, end="")
if result.returncode != 1:
    print(f"rc_correlation_bad: FAIL, the correlation gave exit {result.returncode}, not a FAIL verdict (1), "
          f"on capacitance scaled by {SCALE}")
    sys.exit(1)
print(f"rc_correlation_bad: the correlation failed capacitance scaled by {SCALE}, as expected")

# A reference older than the layout it should describe
newer = SCRATCH / "newer_layout.def"
newer.write_text(LAYOUT.read_text()[:1000])
result = subprocess.run(command + ["--newer-than", str(newer)], capture_output=True, text=True)
print(result.stdout, end="")
if result.returncode != 2:
    print(f"rc_correlation_bad: FAIL, a reference older than the layout gave exit {result.returncode}, not 2")
    sys.exit(1)
print("rc_correlation_bad: PASS, both bad inputs failed")
