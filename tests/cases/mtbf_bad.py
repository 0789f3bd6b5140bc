#!/usr/bin/env python3
# ==============================================================================
# mtbf_bad.py  Resolution fit and settling paths against bad inputs
# ==============================================================================

import math
import os
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import mtbf  # noqa: E402

TAU = 10e-12
SETUP_POINT = 5e-12
NOMINAL = 50e-12
INTERCEPT = -250e-12
LAG = 5e-12
DELTAS = [10.0 ** (-14 - step / 2) for step in range(11)]
SCRATCH = Path("build/cases/mtbf")


def curve(deltas, slope=TAU, scatter=0.0):
    points = []
    for number, delta in enumerate(deltas):
        for side in (1, -1):
            master = INTERCEPT - slope * math.log(delta) + scatter * (-1) ** number
            points.append([SETUP_POINT + side * delta, side > 0, master, master + LAG if side > 0 else None])
    return points


def wrong_side():
    points = curve(DELTAS)
    points[4][0] = SETUP_POINT - (points[4][0] - SETUP_POINT)
    return points


# ------------------------------------------------------------------------------
# Fit
# ------------------------------------------------------------------------------

status = 0
bad_fits = [
    ("three points a side", curve(DELTAS[:3])),
    ("no slowing toward the setup point", curve(DELTAS, slope=0.0)),
    ("a captured point on the missed side", wrong_side()),
    ("resolution scattered by 3 ps", curve(DELTAS, scatter=3e-12)),
]
for name, points in bad_fits:
    try:
        fit = mtbf.fit_resolution(points, SETUP_POINT, NOMINAL)
    except mtbf.FitError as error:
        print(f"refused   {name}: {error}")
    else:
        print(f"FAIL      {name}: accepted with tau {fit['tau'] * 1e12:.2f} ps")
        status = 1

fit = mtbf.fit_resolution(curve(DELTAS), SETUP_POINT, NOMINAL)
expected = 2 * math.exp((INTERCEPT + LAG - NOMINAL) / TAU)
if abs(fit["tau"] / TAU - 1) > 1e-9 or abs(fit["t0"] / expected - 1) > 1e-9:
    print(f"FAIL      exact curve: tau {fit['tau'] * 1e12:.4f} ps, T0 {fit['t0']:.4e} s against {expected:.4e} s")
    status = 1
else:
    print(f"accepted  exact curve: tau {fit['tau'] * 1e12:.2f} ps, T0 {fit['t0'] * 1e12:.4f} ps as built")

# ------------------------------------------------------------------------------
# Settling paths
# ------------------------------------------------------------------------------

def table_lines(eco, period=1250.0):
    lines = ["# input final.odb"]
    for base, (signal, _, _, _) in mtbf.expected_crossings(eco).items():
        first = base + (".reset_n_meta$_DFF_P_" if "reset" in base and "reload" not in base else ".meta$_DFF_P_")
        lines.append(f"source {first} port {signal}")
        for corner in mtbf.CORNERS:
            lines.append(f"path {first} {base}.q {corner.name} clk DFFHQNx1_ASAP7_75t_L DFFHQNx1_ASAP7_75t_L "
                         f"{period:.1f} 290.0 250.0 40.0 0.0 78.0 12.0 35.0 {period - 90:.1f}")
    return lines


def read_tables(good, bad):
    failed = 0
    table = SCRATCH / "paths.txt"
    for name, given, eco, period in good:
        table.write_text("\n".join(given) + "\n")
        try:
            _, found = mtbf.read_paths(table, eco, period)
        except mtbf.MtbfError as error:
            print(f"FAIL      {name} refused: {error}")
            failed = 1
        else:
            print(f"accepted  {name}: {len(found)} synchronizers")
    for name, given, eco, period in bad:
        table.write_text("\n".join(given) + "\n")
        try:
            mtbf.read_paths(table, eco, period)
        except mtbf.MtbfError as error:
            print(f"refused   {name}: {error}")
        else:
            print(f"FAIL      {name}: accepted")
            failed = 1
    return failed


lines = table_lines(None)
fast_lines = table_lines(None, 1000.0)
good_tables = [
    ("complete table of the base design", lines, None, 1250.0),
    ("complete table of the base design at 1 GHz", fast_lines, None, 1000.0),
]
bad_tables = [
    ("a synchronizer missing", [line for line in lines if "u_ring_reset_sync" not in line], None, 1250.0),
    ("a tail fault synchronizer missing", [line for line in fast_lines if "u_fault_seen_sync" not in line], None,
     1000.0),
    ("a synchronizer without a change rate", [line.replace("u_registers.u_load_request_sync",
                                                           "u_registers.u_unlisted_sync") for line in lines],
     None, 1250.0),
    ("a path line cut short", lines[:3] + [" ".join(lines[3].split()[:-1])] + lines[4:], None, 1250.0),
    ("a synchronizer fed by another signal", [line.replace("port copy_request", "port ring_in_valid")
                                              for line in lines], None, 1250.0),
    ("a first stage of a cell without a known master latch",
     [line.replace("path u_ring_reset_sync.reset_n_meta$_DFF_P_ u_ring_reset_sync.q ss clk DFFHQNx1_ASAP7_75t_L",
                   "path u_ring_reset_sync.reset_n_meta$_DFF_P_ u_ring_reset_sync.q ss clk DFFHQNx3_ASAP7_75t_L")
      for line in lines], None, 1250.0),
    ("a synchronizer without its SS path", [line for line in lines
                                            if not line.startswith("path u_registers.u_load_request_sync.meta$_DFF_P_"
                                                                   " u_registers.u_load_request_sync.q ss")],
     None, 1250.0),
    ("a 1 GHz layout timed at 1250 ps", lines, None, 1000.0),
    ("a settling time below zero", [line.rsplit(" ", 1)[0] + " -4.0" if line.startswith("path") else line
                                    for line in lines], None, 1250.0),
]
SCRATCH.mkdir(parents=True, exist_ok=True)
status |= read_tables(good_tables, bad_tables)

# ------------------------------------------------------------------------------
# Synchronizers of a later ECO
# ------------------------------------------------------------------------------

# No ECO adds synchronizers at present, so the tables here tag the tail fault
# clear request as added by a stand-in ECO to keep the ECO checks exercised.
base_crossings = mtbf.CROSSINGS
base_ecos = mtbf.ECOS
added = "u_fault_status.u_clear_request_sync"
mtbf.CROSSINGS = dict(base_crossings, **{added: base_crossings[added][:3] + ("later",)})
mtbf.ECOS = {"later": "a later ECO"}
without_added = [line for line in fast_lines if added not in line]
good_eco_tables = [
    ("complete table of a later ECO at 1 GHz", fast_lines, "later", 1000.0),
]
bad_eco_tables = [
    ("an ECO synchronizer missing", without_added, "later", 1000.0),
    ("an ECO synchronizer in a base layout", fast_lines, None, 1000.0),
]
status |= read_tables(good_eco_tables, bad_eco_tables)
if read_tables([("base table without the ECO synchronizer", without_added, None, 1000.0)], []):
    status = 1
mtbf.CROSSINGS = base_crossings
mtbf.ECOS = base_ecos
bad_tables += bad_eco_tables

# ------------------------------------------------------------------------------
# Missing layout, layout tool and simulator
# ------------------------------------------------------------------------------

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "mtbf.py"
work = SCRATCH / "work"
(work / "period_1250").mkdir(parents=True, exist_ok=True)
design = SCRATCH / "final.odb"
design.write_text("")
no_simulator = dict(os.environ, PATH=str(Path(sys.executable).parent))
bad_runs = [
    ("a missing layout", ["--step", "paths", "--design", str(SCRATCH / "missing.odb")], {"LAYOUT": "true"}),
    ("a missing layout tool", ["--step", "paths", "--design", str(design)], {"LAYOUT": str(SCRATCH / "missing_tool")}),
    ("a layout tool that writes no paths", ["--step", "paths", "--design", str(design)], {"LAYOUT": "true"}),
    ("a missing simulator", ["--step", "simulate", "--design", "final.odb"], no_simulator),
    ("an ECO that adds no synchronizers", ["--step", "report", "--design", "final.odb", "--eco", "eco1"], {}),
]
for name, arguments, environment in bad_runs:
    (work / "period_1250" / "paths.txt").write_text("\n".join(lines) + "\n")
    command = [sys.executable, str(SCRIPT), *arguments, "--period", "1250", "--work", str(work),
               "--record", str(SCRATCH / "record.rst")]
    result = subprocess.run(command, env=dict(os.environ, **environment), capture_output=True, text=True)
    failure = [line for line in result.stderr.splitlines() if line.startswith("mtbf: FAIL")]
    if result.returncode != 0 and failure:
        print(f"refused   {name}: {failure[0].removeprefix('mtbf: FAIL: ')}")
    else:
        print(f"FAIL      {name}: exit {result.returncode}")
        status = 1

if status:
    print("mtbf_bad: FAIL, a bad input was accepted or a good one refused")
else:
    print(f"mtbf_bad: PASS, {len(bad_fits)} bad fits, {len(bad_tables)} bad tables and {len(bad_runs)} bad runs refused")
sys.exit(status)
