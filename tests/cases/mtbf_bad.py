#!/usr/bin/env python3
# ==============================================================================
# mtbf_bad.py  Resolution fit and settling paths against bad inputs
# ==============================================================================

import math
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

lines = ["# input final.odb"]
for base, (signal, _, _) in mtbf.CROSSINGS.items():
    first = base + (".reset_n_meta$_DFF_P_" if "reset" in base and "reload" not in base else ".meta$_DFF_P_")
    lines.append(f"source {first} port {signal}")
    for corner in mtbf.CORNERS:
        lines.append(f"path {first} {base}.q {corner.name} clk DFFHQNx1_ASAP7_75t_L DFFHQNx1_ASAP7_75t_L "
                     "1250.0 290.0 250.0 40.0 0.0 78.0 12.0 35.0 1160.0")
bad_tables = [
    ("a synchronizer missing", [line for line in lines if "u_ring_reset_sync" not in line]),
    ("a path line cut short", lines[:3] + [" ".join(lines[3].split()[:-1])] + lines[4:]),
    ("a synchronizer fed by another signal", [line.replace("port copy_request", "port ring_in_valid")
                                              for line in lines]),
]
SCRATCH.mkdir(parents=True, exist_ok=True)
table = SCRATCH / "paths.txt"
table.write_text("\n".join(lines) + "\n")
try:
    mtbf.read_paths(table)
except mtbf.MtbfError as error:
    print(f"FAIL      complete table refused: {error}")
    status = 1
else:
    print(f"accepted  complete table of {len(mtbf.CROSSINGS)} synchronizers")
for name, table_lines in bad_tables:
    table.write_text("\n".join(table_lines) + "\n")
    try:
        mtbf.read_paths(table)
    except mtbf.MtbfError as error:
        print(f"refused   {name}: {error}")
    else:
        print(f"FAIL      {name}: accepted")
        status = 1

if status:
    print("mtbf_bad: FAIL, a bad input was accepted or a good one refused")
else:
    print(f"mtbf_bad: PASS, {len(bad_fits)} bad fits and {len(bad_tables)} bad tables refused")
sys.exit(status)
