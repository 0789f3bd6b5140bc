#!/usr/bin/env python3
# ==============================================================================
# compare_models_bad.py  Model comparison on broken copies of the models
# ==============================================================================

import os
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

BLOCK = os.environ.get("BLOCK") or sys.exit("compare_models_bad: BLOCK is not set (make passes it)")
LAYOUT = os.environ.get("LAYOUT") or sys.exit("compare_models_bad: LAYOUT is not set (make passes it)")
TOLERANCE = os.environ.get("MODEL_TOLERANCE") or sys.exit("compare_models_bad: MODEL_TOLERANCE is not set")
VIEWS = Path(f"build/{BLOCK}/views")
FLAT = VIEWS / "compare"
SCRATCH = Path("build/cases/compare_models")
SHIFT = float(TOLERANCE) + 1.0
EXPECTED = [f"BEYOND  SS setup req_valid rise", "FAIL  TT: 2 arcs missing in the model, first hold res_ready",
            f"FAIL  FF: missing or empty {SCRATCH}/model_ff.txt"]

for path in [VIEWS / f"{BLOCK}.v", VIEWS / f"{BLOCK}.spef", VIEWS / f"{BLOCK}_pin_nets.spef", VIEWS / f"{BLOCK}_func.sdc",
             VIEWS / f"{BLOCK}_ss.lib", VIEWS / f"{BLOCK}_tt.lib", FLAT / "flat_ss.txt", FLAT / "flat_tt.txt", FLAT / "flat_ff.txt"]:
    if not path.is_file():
        sys.exit(f"compare_models_bad: missing {path} (make compare-models writes the flat figures)")
if SCRATCH.exists():
    shutil.rmtree(SCRATCH)
SCRATCH.mkdir(parents=True)
for name in (f"{BLOCK}.v", f"{BLOCK}.spef", f"{BLOCK}_pin_nets.spef", f"{BLOCK}_func.sdc"):
    (SCRATCH / name).symlink_to((VIEWS / name).resolve())
for corner in ("ss", "tt", "ff"):
    shutil.copy(FLAT / f"flat_{corner}.txt", SCRATCH / f"flat_{corner}.txt")


def pin_span(lib, pin):
    start = lib.index(f'    pin("{pin}") {{')
    end = lib.find("\n    pin(", start + 10)
    bus = lib.find("\n    bus(", start + 10)
    end = min(value for value in (end, bus, len(lib)) if value >= 0)
    return start, end


# SS: the setup arc of req_valid for a rising input moved up by just over the
# tolerance
lib = (VIEWS / f"{BLOCK}_ss.lib").read_text()
start, end = pin_span(lib, "req_valid")
body = lib[start:end]
setup = body.index("timing_type : setup_rising;")
rise = body.index("rise_constraint(", setup)
values_end = body.index(");", rise)
shifted = re.sub(r"-?\d+(?:\.\d+)?(?=[,\"])", lambda match: f"{float(match.group(0)) + SHIFT:.2f}",
                 body[body.index("values(", rise):values_end])
if shifted == body[body.index("values(", rise):values_end]:
    sys.exit("compare_models_bad: could not shift the SS setup arc")
body = body[:body.index("values(", rise)] + shifted + body[values_end:]
(SCRATCH / f"{BLOCK}_ss.lib").write_text(lib[:start] + body + lib[end:])

# TT: the hold arc of res_ready taken out
lib = (VIEWS / f"{BLOCK}_tt.lib").read_text()
start, end = pin_span(lib, "res_ready")
body, removed = re.subn(r"\n      timing\(\) \{\n        related_pin : \"clk\";\n        timing_type : hold_rising;.*?\n      \}(?=\n)",
                        "", lib[start:end], count=1, flags=re.S)
if removed != 1 or "hold_rising" in body:
    sys.exit("compare_models_bad: could not take out the TT hold arc")
(SCRATCH / f"{BLOCK}_tt.lib").write_text(lib[:start] + body + lib[end:])

# FF: no model at all
status = 0
for corner in ("ss", "tt", "ff"):
    environment = dict(os.environ, COMPARE_SIDE="model", COMPARE_CORNER=corner, COMPARE_VIEWS_DIR=str(SCRATCH),
                       COMPARE_OUT=str(SCRATCH / f"model_{corner}.txt"))
    run = subprocess.run(shlex.split(LAYOUT) + ["scripts/compare_models.tcl"], env=environment,
                         capture_output=True, text=True)
    (SCRATCH / f"model_{corner}.log").write_text(run.stdout + run.stderr)
    if corner == "ff" and run.returncode == 0:
        print("compare_models_bad: the model session passed without an FF model")
        status = 1

result = subprocess.run([sys.executable, "scripts/compare_models.py", "--work", str(SCRATCH),
                         "--corners", "ss", "tt", "ff", "--tolerance", TOLERANCE], capture_output=True, text=True)
lines = [line for line in result.stdout.splitlines() if line.startswith(("BEYOND", "FAIL"))]
print("\n".join(lines))
missed = [text for text in EXPECTED if not any(line.startswith(text) for line in lines)]
if result.returncode == 0 or missed or status:
    print(f"compare_models_bad: FAIL, the comparison passed a broken model or missed: {', '.join(missed)}")
    sys.exit(1)
print("compare_models_bad: PASS, the comparison failed the shifted arc, the missing arc and the missing corner")
