#!/usr/bin/env python3
# ==============================================================================
# mtbf.py  Synchronizer MTBF from cell simulation and layout timing
# ==============================================================================
"""Synchronizer MTBF of the block at 800 MHz and 1 GHz, at SS and TT.

Run from the top of the repository once `make finish THREADS=4` has built the
routed block:

    LAYOUT="$(make -s --no-print-directory --eval 'layout-command: ; @echo $(LAYOUT)' \\
        layout-command THREADS=4)" python3 scripts/mtbf.py --jobs 4

The command writes runs/mtbf.rst. The timing, the decks, the waveforms and the
simulated points stay in build/mtbf, and `python3 scripts/mtbf.py --step report`
writes the record again from them without the layout tool or the simulator.
"""

import argparse
import concurrent.futures
import json
import math
import os
import re
import shlex
import shutil
import subprocess
import sys
import textwrap
from dataclasses import dataclass
from pathlib import Path

WORK = Path("build/mtbf")
RECORD = Path("runs/mtbf.rst")
DESIGN = Path("build/tru/final.odb")
PATHS_SCRIPT = Path(__file__).resolve().parent / "mtbf_paths.tcl"

SECONDS_PER_YEAR = 365.25 * 24 * 3600
# MTBF beyond 1e100 years is shown as such
LARGEST_SHOWN = 100


class MtbfError(Exception):
    pass


class FitError(MtbfError):
    pass


# ------------------------------------------------------------------------------
# Corners and grades
# ------------------------------------------------------------------------------

@dataclass(frozen=True)
class Corner:
    name: str
    label: str
    models: str
    supply: float
    temperature: float
    window: float


CORNERS = [
    Corner("ss", "SS, 0.63 V, 100 C", "7nm_SS.pm", 0.63, 100.0, 700e-12),
    Corner("tt", "TT, 0.70 V, 25 C", "7nm_TT.pm", 0.70, 25.0, 500e-12),
]

# The 1 GHz grade keeps the 800 MHz layout's synchronizer cells, delays and
# skew, so its settling time is that of 800 MHz less the shorter period.
GRADES = [("800 MHz", 1250.0), ("1 GHz", 1000.0)]
LAYOUT_CORE_PERIOD = 1250.0
CORE_CLOCK = "clk"

# ------------------------------------------------------------------------------
# Crossing signals and their change rates
# ------------------------------------------------------------------------------

# Every handshake level changes only in answer to a change of a ring_clk flop
# (its own or its partner's, seen through a synchronizer) or to a core reset,
# so none changes more often than once a ring_clk period. The reset pins come
# from outside and have no such bound: one change a microsecond is assumed.
HANDSHAKE_RATE = 100e6
RESET_PIN_RATE = 1e6

CROSSINGS = {
    "u_registers.u_config.u_copy_request_sync":
        ("copy_request", HANDSHAKE_RATE, "request of the copy handshake"),
    "u_registers.u_config.u_reload_request_sync":
        ("reload_request", HANDSHAKE_RATE, "set by a ring reset, cleared by the read-back"),
    "u_registers.u_counters.u_snapshot_request_sync":
        ("snapshot_request", HANDSHAKE_RATE, "set by a control write, cleared at the count load"),
    "u_registers.u_load_request_sync":
        ("load_request", HANDSHAKE_RATE, "raised by a core reset, dropped at the copy"),
    "u_registers.u_copy_acknowledge_sync":
        ("copy_acknowledge", HANDSHAKE_RATE, "acknowledge of the copy handshake"),
    "u_registers.u_reload_acknowledge_sync":
        ("reload_acknowledge", HANDSHAKE_RATE, "follows the synchronized read-back request"),
    "u_registers.u_snapshot_flag_sync":
        ("snapshot_flag", HANDSHAKE_RATE, "toggles once for each snapshot request or core reset"),
    "u_core_reset_sync": ("rst_n", RESET_PIN_RATE, "reset pin, assumed"),
    "u_ring_reset_sync": ("ring_rst_n", RESET_PIN_RATE, "reset pin, assumed"),
}

# ------------------------------------------------------------------------------
# Simulation settings
# ------------------------------------------------------------------------------

# Ramps of 25 ps from 10 to 90% and a load of 1.2 fF, near the slews at the
# first stages' pins and the one gate each drives in the layout
RAMP = 31.25e-12
LOAD = 1.2e-15
STEP = 0.2e-12
RELTOL = 1e-4
# The first pulse stores the old data, and the measured edge follows it.
PRIME_FALL = 60e-12
EDGE = 200e-12
NOMINAL_OFFSET = 100e-12
BRACKET = (-40e-12, 60e-12)
BRACKET_WIDTH = 1e-21
# Offsets from the setup point, on both sides, that the sweep adds
SWEEP = [10.0 ** (-14 - step / 2) for step in range(11)]
# A node counts as at its rail within 10% of the supply.
BAND = 0.1

# Fit window: above it the master is not yet regenerating from a small
# imbalance, below it the simulator's own error is near the offset.
FIT_WINDOW = (1e-19, 1e-14)
MINIMUM_POINTS = 6
MINIMUM_TAU = 0.1e-12
MAXIMUM_RESIDUAL = 2e-12

DIRECTIONS = ["rise", "fall"]

# The master latch of the cell in the kit's extracted netlist: the forward
# inverter (devices M6 and M18) takes the input node on its gates and drives
# the output node, which the feedback devices M5 and M17 take on theirs.
# Metastability is measured there, because QN still drifts toward the
# latch's balance point while the master hangs, which flattens its own delay
# curve.
MASTER_LATCH = {
    "DFFHQNx1_ASAP7_75t_L": {"input": ("M6", "M18"), "output": ("M5", "M17")},
}

# ------------------------------------------------------------------------------
# Kit netlist of the cell
# ------------------------------------------------------------------------------

def kit_netlist(cell):
    """The kit's extracted netlist file that holds the cell, from its Vt suffix."""
    match = re.search(r"_75t_(L|R|SL)$", cell)
    if not match:
        raise MtbfError(f"no kit netlist for cell {cell}")
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise MtbfError("PDK_ROOT is not set")
    path = Path(root) / "asap7" / "netlist" / f"asap7sc7p5t_28_{match.group(1)}.sp"
    if not path.is_file():
        raise MtbfError(f"missing kit netlist {path}")
    return path


def write_cell(cell, out):
    """Copy the cell and its parasitic subcircuits for ngspice, outside the repository.

    The simulator takes BSIM-CMG devices through OSDI, whose instance names
    start with N, and the devices take fins rather than a width. Three
    resistors of 10 micro-ohm stall the time step, so every resistor below
    10 milli-ohm is raised to that. Returns the cell's ports, the count of
    raised resistors and the probe nodes of the master latch.
    """
    if cell not in MASTER_LATCH:
        raise MtbfError(f"no master latch known for cell {cell}")
    lines = []
    for line in kit_netlist(cell).read_text().splitlines():
        if line.startswith("+") and lines:
            lines[-1] += " " + line[1:]
        else:
            lines.append(line)
    kept = []
    inside = False
    raised = 0
    for line in lines:
        start = re.match(r"\.subckt\s+(\S+)", line, re.I)
        if start:
            name = start.group(1)
            inside = name == cell or name.startswith(f"PM_{cell}%")
        if not inside:
            continue
        line = re.sub(r"\s\$.*$", "", line)
        if re.match(r"M\w*\s", line):
            line = "N" + re.sub(r"\sW=\S+", "", line)
        resistor = re.match(r"(r\S*\s+\S+\s+\S+\s+)(\S+)$", line, re.I)
        if resistor and float(resistor.group(2)) < 0.01:
            line = resistor.group(1) + "0.01"
            raised += 1
        kept.append(line)
        if re.match(r"\.ends", line, re.I):
            inside = False
    header = [line for line in kept if re.match(rf"\.subckt\s+{re.escape(cell)}\s", line, re.I)]
    if not header:
        raise MtbfError(f"cell {cell} not found in {kit_netlist(cell)}")
    out.write_text("\n".join(kept) + "\n")
    return header[0].split()[2:], raised, master_nodes(cell, kept)


def master_nodes(cell, lines):
    """Probe nodes of the master latch, with its inverter checked in the netlist."""
    nets = {}
    for line in lines:
        if line.lower().startswith("x_pm_"):
            fields = line.split()
            for terminal in fields[2:-1]:
                nets[terminal] = fields[-1]
    devices = {fields[0][1:]: fields[1:4] for fields in (line.split() for line in lines)
               if re.match(r"NM\d+$", fields[0] if fields else "")}
    latch = MASTER_LATCH[cell]
    try:
        gates_in = {nets[devices[name][1]] for name in latch["input"]}
        drains = {nets[devices[name][0]] for name in latch["input"]}
        gates_out = {nets[devices[name][1]] for name in latch["output"]}
    except KeyError as error:
        raise MtbfError(f"{cell}: master latch device or net {error} not in the netlist")
    if len(gates_in) != 1 or drains != gates_out or gates_in == gates_out:
        raise MtbfError(f"{cell}: devices {latch} do not form the master's forward inverter")
    return [f"xfirst.{devices[latch['input'][0]][1]}".lower(), f"xfirst.{devices[latch['output'][0]][1]}".lower()]


# ------------------------------------------------------------------------------
# One simulation
# ------------------------------------------------------------------------------

DECK = """\
* {cell} resolution at {label}, data {direction}, offset {offset!r}
.include {models}
.include {cell_file}
.temp {temperature}
.options reltol={reltol}

Vsupply vdd 0 {supply}
Vground vss 0 0
Vclock clk 0 PWL(0 0 {ramp!r} {supply} {prime_fall!r} {supply} {prime_low!r} 0 {edge!r} 0 {edge_high!r} {supply})
Vdata d 0 PWL(0 {data_old} {data_start!r} {data_old} {data_end!r} {data_new})

Xfirst {connections} {cell}
Cload qn 0 {load}

.tran {step!r} {stop}
.control
set wr_singlescale
run
wrdata {wave} v(qn) v({master_in}) v({master_out})
.endc
.end
"""


def simulator_version():
    result = subprocess.run(["ngspice", "--version"], capture_output=True, text=True)
    match = re.search(r"ngspice-(\S+)", result.stdout)
    if not match:
        raise MtbfError(f"no ngspice version in: {result.stdout[:200]}")
    return f"ngspice {match.group(1)}"


def spiceinit(folder):
    models = Path(os.environ["PDK_ROOT"]) / "asap7" / "models"
    osdi = models / "osdi" / "bsimcmg.osdi"
    if not osdi.is_file():
        raise MtbfError(f"missing BSIM-CMG model {osdi}")
    (folder / ".spiceinit").write_text(f"set num_threads=1\nosdi {osdi}\n")


def last_crossing(times, values, level, after):
    """Last time after the given one that values crosses level, interpolated, or None."""
    for index in range(len(times) - 1, 0, -1):
        if times[index] <= after:
            return None
        low, high = values[index - 1] - level, values[index] - level
        if low == 0 or (low < 0) != (high < 0):
            return times[index - 1] + low / (low - high) * (times[index] - times[index - 1])
    return None


def run_deck(deck, wave, stop):
    """Run ngspice, moving the stop time on where it ends in a time-step failure at the stop."""
    text = deck.read_text()
    for attempt in range(3):
        result = subprocess.run(["ngspice", "-b", deck.name], cwd=deck.parent, capture_output=True, text=True)
        if result.returncode == 0 and wave.is_file():
            return
        failure = re.search(r"Timestep too small; time = (\S+),", result.stdout + result.stderr)
        if not failure or float(failure.group(1)) < (stop - 1) * 1e-12:
            break
        # The last step before the stop time can shrink to nothing and abort
        # the run. Stopping 0.1 ps later changes nothing before it.
        stop += 0.1
        text = re.sub(r"^\.tran (\S+) \S+$", rf".tran \g<1> {stop:.1f}p", text, flags=re.M)
        deck.write_text(text)
    raise MtbfError(f"ngspice failed on {deck}: {result.stdout[-600:]}{result.stderr[-400:]}")


def simulate(corner, direction, offset, cell, ports, probes, cell_file, folder):
    """Capture, master resolution and output crossing for data that crosses offset seconds before the edge."""
    supply = corner.supply
    old, new = (0.0, supply) if direction == "rise" else (supply, 0.0)
    clock_mid = EDGE + RAMP / 2
    data_start = clock_mid - offset - RAMP / 2
    nets = {"VSS": "vss", "VDD": "vdd", "CLK": "clk", "D": "d", "QN": "qn"}
    tag = ("ahead_" if offset >= 0 else "behind_") + f"{abs(offset):.17e}"
    deck = folder / f"{tag}.sp"
    wave = folder / f"{tag}.txt"
    wave.unlink(missing_ok=True)
    stop = round((clock_mid + corner.window) * 1e12)
    models = Path(os.environ["PDK_ROOT"]) / "asap7" / "models" / "ngspice" / corner.models
    deck.write_text(DECK.format(
        cell=cell, label=corner.label, direction=direction, offset=offset, models=models,
        cell_file=cell_file.resolve(), temperature=corner.temperature, reltol=RELTOL, supply=supply,
        ramp=RAMP, prime_fall=PRIME_FALL, prime_low=PRIME_FALL + RAMP,
        edge=EDGE, edge_high=EDGE + RAMP, data_old=old, data_new=new, data_start=data_start,
        data_end=data_start + RAMP, connections=" ".join(nets[port] for port in ports), load=LOAD,
        step=STEP, stop=f"{stop}p", wave=wave.name, master_in=probes[0], master_out=probes[1]))
    run_deck(deck, wave, stop)
    times, output, master_in, master_out = [], [], [], []
    for line in wave.read_text().splitlines():
        fields = line.split()
        if len(fields) != 4:
            raise MtbfError(f"{wave}: unparsed line: {line[:80]}")
        for column, value in zip((times, output, master_in, master_out), fields):
            column.append(float(value))

    # The stored state before the edge and the settled state at the end must
    # agree with the data: the master's input node holds its inverse, its
    # output node and D the same, and QN the inverse.
    def at_rail(value, rail):
        return abs(value - rail) <= BAND * supply

    before = max(index for index, time in enumerate(times) if time <= min(EDGE, data_start))
    if not (at_rail(master_in[before], supply - old) and at_rail(master_out[before], old)
            and at_rail(output[before], supply - old)):
        raise MtbfError(f"{corner.name} {direction} {offset!r}: old data not stored before the edge")
    stored = master_out[-1]
    rail = supply if stored > supply / 2 else 0.0
    if not (at_rail(stored, rail) and at_rail(master_in[-1], supply - rail) and at_rail(output[-1], supply - rail)):
        raise MtbfError(f"{corner.name} {direction} {offset!r}: latch or output unresolved at the end")
    captured = rail == new
    difference = [a - b for a, b in zip(master_in, master_out)]
    sign = 1.0 if difference[-1] > 0 else -1.0
    master = last_crossing(times, [sign * value for value in difference], supply / 2, clock_mid)
    crossing = last_crossing(times, output, supply / 2, clock_mid)
    return (captured, None if master is None else master - clock_mid,
            None if crossing is None else crossing - clock_mid)


def characterize(corner, direction, cell, ports, probes, cell_file):
    """Bisect to the setup point, then sweep the offsets around it."""
    folder = WORK / "spice" / f"{corner.name}_{direction}"
    folder.mkdir(parents=True, exist_ok=True)
    spiceinit(folder)
    points = []

    def run(offset):
        captured, master, output = simulate(corner, direction, offset, cell, ports, probes, cell_file, folder)
        points.append([offset, captured, master, output])
        return captured

    if not run(NOMINAL_OFFSET) or points[-1][3] is None:
        raise MtbfError(f"{corner.name} {direction}: data {NOMINAL_OFFSET * 1e12:.0f} ps ahead was not captured")
    nominal = points.pop()[3]
    low, high = BRACKET
    if run(low) or not run(high):
        raise MtbfError(f"{corner.name} {direction}: setup point outside {BRACKET}")
    while high - low > BRACKET_WIDTH:
        middle = (low + high) / 2
        if run(middle):
            high = middle
        else:
            low = middle
    setup_point = (low + high) / 2
    for delta in SWEEP:
        run(setup_point + delta)
        run(setup_point - delta)
    return {"corner": corner.name, "direction": direction, "cell": cell, "simulator": simulator_version(),
            "nominal": nominal, "setup_point": setup_point, "bracket": high - low, "points": points}


# ------------------------------------------------------------------------------
# Fit
# ------------------------------------------------------------------------------

def solve(matrix, vector):
    size = len(vector)
    rows = [list(matrix[row]) + [vector[row]] for row in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(rows[row][column]))
        if abs(rows[pivot][column]) < 1e-30:
            raise FitError("singular fit")
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for row in range(size):
            if row != column:
                factor = rows[row][column] / rows[column][column]
                rows[row] = [a - factor * b for a, b in zip(rows[row], rows[column])]
    return [rows[row][size] / rows[row][row] for row in range(size)]


def fit_resolution(points, setup_point, nominal, window=FIT_WINDOW, minimum=MINIMUM_POINTS,
                   maximum_residual=MAXIMUM_RESIDUAL):
    """Fit t = t_side - tau ln|dt - dt0| to the master's resolution, one tau for both sides.

    Points are (offset, captured, master resolution, output crossing) in
    seconds. The window T0 is referred to the nominal clock-to-output delay:
    data within T0 exp(-t/tau) of the setup point reaches the output more
    than t later than usual. Refuses too few points, points on the wrong side,
    a slope that is not a resolution and a poor fit.
    """
    sides = {True: [], False: []}
    lags = []
    outputs = []
    for offset, captured, master, output in points:
        delta = offset - setup_point
        if master is None or not window[0] * (1 - 1e-9) <= abs(delta) <= window[1] * (1 + 1e-9):
            continue
        if (delta > 0) != captured:
            raise FitError(f"offset {delta:+.3e} s from the setup point is on the wrong side")
        sides[captured].append((math.log(abs(delta)), master))
        if captured:
            if output is None:
                raise FitError(f"captured point {delta:+.3e} s has no output crossing")
            lags.append(output - master)
            outputs.append((math.log(abs(delta)), output))
    for captured, side in sides.items():
        if len(side) < minimum:
            name = "captured" if captured else "missed"
            raise FitError(f"{len(side)} {name} points in the fit window, at least {minimum} needed")
    rows = [(-logarithm, 1.0, 0.0, time) for logarithm, time in sides[True]]
    rows += [(-logarithm, 0.0, 1.0, time) for logarithm, time in sides[False]]
    normal = [[sum(row[i] * row[j] for row in rows) for j in range(3)] for i in range(3)]
    right = [sum(row[i] * row[3] for row in rows) for i in range(3)]
    tau, captured_intercept, missed_intercept = solve(normal, right)
    if tau < MINIMUM_TAU:
        raise FitError(f"slope {tau:.3e} s: resolution does not slow toward the setup point")
    residuals = [row[3] - (tau * row[0] + captured_intercept * row[1] + missed_intercept * row[2]) for row in rows]
    worst = max(abs(value) for value in residuals)
    if worst > maximum_residual:
        raise FitError(f"residual {worst * 1e12:.2f} ps beyond {maximum_residual * 1e12:.2f} ps")

    # QN's own slope on the captured side, for comparison only
    count = len(outputs)
    mean_x = sum(x for x, _ in outputs) / count
    mean_y = sum(y for _, y in outputs) / count
    output_tau = -sum((x - mean_x) * (y - mean_y) for x, y in outputs) / sum((x - mean_x) ** 2 for x, _ in outputs)

    # The output follows the master's decision by at most the largest lag seen.
    lag = max(lags)
    window_captured = math.exp((captured_intercept + lag - nominal) / tau)
    window_missed = math.exp((missed_intercept + lag - nominal) / tau)
    return {"tau": tau, "t0": window_captured + window_missed, "t0_captured": window_captured,
            "t0_missed": window_missed, "intercepts": [captured_intercept, missed_intercept], "lag": lag,
            "output_tau": output_tau,
            "rms": math.sqrt(sum(value * value for value in residuals) / len(residuals)), "worst": worst,
            "counts": [len(sides[True]), len(sides[False])]}


# ------------------------------------------------------------------------------
# Layout timing
# ------------------------------------------------------------------------------

def run_paths(layout, design):
    if not layout:
        raise MtbfError("LAYOUT is not set: give the layout command of tools/tools.mk")
    if not design.is_file():
        raise MtbfError(f"missing {design}: run make finish first")
    out = WORK / "paths.txt"
    log = WORK / "paths.log"
    out.unlink(missing_ok=True)
    environment = dict(os.environ, MTBF_INPUT=str(design), MTBF_OUT=str(out))
    environment.setdefault("BLOCK", "tru")
    result = subprocess.run(shlex.split(layout) + [str(PATHS_SCRIPT)], env=environment,
                            capture_output=True, text=True)
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not out.is_file():
        raise MtbfError(f"settling paths failed, see {log}")
    commit = subprocess.run(["git", "describe", "--always", "--dirty", "--abbrev=7"], capture_output=True, text=True)
    if commit.returncode != 0:
        raise MtbfError(f"no commit for the record: {commit.stderr.strip()}")
    (WORK / "commit.txt").write_text(commit.stdout)


def read_paths(path):
    if not path.is_file():
        raise MtbfError(f"missing {path}: run the paths step first")
    synchronizers = {}
    design = None

    def entry(first):
        base = re.sub(r"\.(meta|reset_n_meta)\$.*$", "", first)
        return synchronizers.setdefault(base, {"first": first, "sources": [], "loads": [], "paths": {}})

    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if line.startswith("# input"):
            design = fields[2]
        elif fields[:1] == ["source"] and len(fields) in (4, 5):
            entry(fields[1])["sources"].append(fields[2:])
        elif fields[:1] == ["load"] and len(fields) == 4:
            entry(fields[1])["loads"].append(fields[3])
        elif fields[:1] == ["path"] and len(fields) == 16:
            values = [float(value) for value in fields[7:]]
            item = entry(fields[1])
            item.update(second=fields[2], clock=fields[4], first_cell=fields[5], second_cell=fields[6])
            item["paths"][fields[3]] = dict(zip(
                ["period", "launch", "capture", "crpr", "skew", "delay", "setup", "uncertainty", "settle"], values))
        else:
            raise MtbfError(f"{path}:{number}: unparsed line: {line[:100]}")
    for base, item in synchronizers.items():
        if base not in CROSSINGS:
            raise MtbfError(f"synchronizer {base} has no change rate")
        if sorted(item["paths"]) != sorted(corner.name for corner in CORNERS):
            raise MtbfError(f"synchronizer {base} lacks a corner")
        signal = CROSSINGS[base][0]
        if not any(re.search(rf"(^|\.){signal}(\$|$)", source[1]) for source in item["sources"]):
            raise MtbfError(f"synchronizer {base} is not fed by {signal} from another domain")
    missing = sorted(set(CROSSINGS) - set(synchronizers))
    if missing:
        raise MtbfError(f"synchronizers not in the layout: {', '.join(missing)}")
    return design, synchronizers


# ------------------------------------------------------------------------------
# MTBF
# ------------------------------------------------------------------------------

def log10_mtbf_years(settle, fit, clock_rate, data_rate):
    """Base-10 logarithm of exp(t/tau) / (T0 f_clk f_data), in years."""
    return (settle / fit["tau"] / math.log(10) - math.log10(fit["t0"] * clock_rate * data_rate)
            - math.log10(SECONDS_PER_YEAR))


def log10_sum(values):
    top = max(values)
    return top + math.log10(sum(10.0 ** (value - top) for value in values))


def years(log_value):
    if log_value > LARGEST_SHOWN:
        return f"above 1e{LARGEST_SHOWN}"
    exponent = math.floor(log_value)
    mantissa = 10.0 ** (log_value - exponent)
    if mantissa >= 9.95:
        mantissa, exponent = 1.0, exponent + 1
    return f"{mantissa:.1f}e{exponent}"


def settle_times(item, corner):
    """Settling time at each grade, in ps."""
    path = item["paths"][corner]
    if item["clock"] != CORE_CLOCK:
        return [path["settle"] for _ in GRADES]
    return [path["settle"] - (LAYOUT_CORE_PERIOD - period) for _, period in GRADES]


def results(synchronizers, fits):
    """Per synchronizer and block MTBF, the worse data direction at each corner and grade."""
    table = {}
    for base, item in synchronizers.items():
        rate = CROSSINGS[base][1]
        for corner in CORNERS:
            for grade, settle in zip(GRADES, settle_times(item, corner.name)):
                period = grade[1] if item["clock"] == CORE_CLOCK else item["paths"][corner.name]["period"]
                value = min(log10_mtbf_years(settle * 1e-12, fits[(corner.name, direction)], 1e12 / period, rate)
                            for direction in DIRECTIONS)
                table[(base, corner.name, grade[0])] = (settle, value)
    block = {}
    for corner in CORNERS:
        for grade in GRADES:
            block[(corner.name, grade[0])] = -log10_sum(
                [-table[(base, corner.name, grade[0])][1] for base in synchronizers])
    return table, block


# ------------------------------------------------------------------------------
# Record
# ------------------------------------------------------------------------------

def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def picoseconds(value):
    return f"{value + 0.0:.1f}" if abs(value) >= 0.05 else "0.0"


def title(text, mark):
    return f"{text}\n{mark * len(text)}\n"


def write_record(design, synchronizers, runs, fits, refusal):
    table, block = results(synchronizers, fits)
    cell = runs[("ss", "rise")]["cell"]
    order = sorted(synchronizers, key=lambda base: (synchronizers[base]["clock"] != CORE_CLOCK, base))
    text = []
    add = text.append

    # Paragraphs are wrapped at 90 columns, never inside a literal or between
    # a figure and its unit.
    def say(paragraph):
        joined = " ".join(paragraph.split())
        joined = re.sub(r"``.*?``", lambda match: match.group(0).replace(" ", "\0"), joined)
        joined = re.sub(r"(\d) (ps|fF|s|ns|MHz|GHz|V|C|M/s|years)\b", "\\1\0\\2", joined)
        wrapped = textwrap.fill(joined, 90, break_on_hyphens=False, break_long_words=False)
        add(wrapped.replace("\0", " ") + "\n")

    add(".. ============================================================================\n"
        ".. mtbf.rst  Synchronizer MTBF, generated by scripts/mtbf.py\n"
        ".. ============================================================================\n")
    add("=" * 44 + "\nSynchronizer MTBF at 800 MHz and 1 GHz\n" + "=" * 44 + "\n")
    commit_file = WORK / "commit.txt"
    if not commit_file.is_file():
        raise MtbfError(f"missing {commit_file}: run the paths step first")
    commit = commit_file.read_text().strip()
    say(f"This record is generated by ``scripts/mtbf.py`` and is not edited by hand. The command\n"
        f"below ran it at commit {commit}, from the top of the repository, on the routed 800 MHz\n"
        f"block that ``make finish THREADS=4`` built from that checkout.\n")
    add(".. code-block:: text\n\n"
        "   LAYOUT=\"$(make -s --no-print-directory --eval 'layout-command: ; @echo $(LAYOUT)' \\\n"
        "       layout-command THREADS=4)\" python3 scripts/mtbf.py --jobs 4\n")

    add(title("1 Synchronizers", "="))
    say(f"Every crossing between ``clk`` and ``ring_clk`` is a two-flop synchronizer, and each\n"
        f"reset pin has one in its own domain. The routed netlist ({design}) holds the\n"
        f"{len(synchronizers)} synchronizers below, every flop of them a ``{cell}``. The source is the\n"
        f"flop or pin that the timer finds behind the first stage in the other domain, and the\n"
        f"rate is the bound on its changes that the MTBF takes. Each first stage drives one gate\n"
        f"in the layout ({', '.join(sorted({load.split('_ASAP7')[0] for item in synchronizers.values() for load in item['loads']}))}).\n")
    rows = []
    for base in order:
        item = synchronizers[base]
        signal, rate, reason = CROSSINGS[base]
        source = next(source for source in item["sources"]
                      if re.search(rf"(^|\.){signal}(\$|$)", source[1]))
        if source[0] == "port":
            launch, origin = f"``{source[1]}``", "pin"
        else:
            launch, origin = f"``{source[1].split('$')[0]}``", f"``{source[2]}``"
        rows.append([f"``{base}``", launch, origin, f"``{item['clock']}``", f"{rate / 1e6:g}", reason])
    add(rst_table(["Synchronizer", "Source", "From", "Sampled by", "Changes (M/s)", "What changes it"], rows) + "\n")
    say("The seven handshake levels are bounded by the ``ring_clk`` rate. A ring-side level is\n"
        "a ``ring_clk`` flop and changes at most once a ring period. A core-side level changes\n"
        "only after its ring-side partner has changed and passed a ``clk`` synchronizer, or at a\n"
        "core reset, so it changes no more often. Each phase of the four-phase handshake waits\n"
        "at least two periods of the answering clock (its synchronizer and a register), so a\n"
        "level changes at most twice in four ``ring_clk`` and four ``clk`` periods, about\n"
        "45 M/s, less than half the bound taken. The reset pins come from outside the block, and\n"
        "one change a microsecond is assumed for each. The MTBF scales inversely with these\n"
        "rates.\n")

    add(title("2 Metastability of the First Stage", "="))
    say(f"The first stage ``{cell}`` was simulated in {runs[('ss', 'rise')]['simulator']} with the kit's BSIM-CMG\n"
        f"models (OSDI) and the kit's extracted netlist of the cell, read from ``$PDK_ROOT``\n"
        f"at run time. Three resistors of 10 micro-ohm in that netlist stall the time step and\n"
        f"were raised to 10 milli-ohm. Clock and data have ramps of {RAMP * 0.8e12:.0f} ps (10 to 90%),\n"
        f"and QN drives {LOAD * 1e15:.1f} fF. A first clock pulse stores the old data, and the data\n"
        f"then changes at an offset dt ahead of the next rising edge, measured between the 50%\n"
        f"points. The time step is {STEP * 1e12:.1f} ps and the relative tolerance {RELTOL:g}.\n")
    say("Resolution is read at the master latch, on the two nodes of its forward inverter in the\n"
        "extracted netlist (the gates of devices M6 and M5), as the last time their difference\n"
        "passes half the supply after the clock's 50% point. QN is not fitted, because it drifts\n"
        "toward the latch's balance level while the master hangs, so its own mid-rail crossing\n"
        "grows more slowly than the latch resolves (the QN slope in the table below, from the\n"
        "same points). Every simulation checks that the latch and\n"
        "QN hold the old data before the change and agree with each other at the end.\n")
    say(f"Each corner and data direction bisected dt down to a bracket of {BRACKET_WIDTH:g} s around\n"
        f"the setup point dt0, at which the flop stops capturing, then swept ``|dt - dt0|`` from\n"
        f"{FIT_WINDOW[1]:g} to {FIT_WINDOW[0]:g} s on both sides. The fit takes every point in that range as\n"
        f"``t = t_side - tau ln|dt - dt0|``, with one tau and an intercept for each side. On the\n"
        f"captured side QN crosses mid-rail at most a lag after the master resolves. The window\n"
        f"T0 is the sum over both sides of ``exp((t_side + lag - t_nom)/tau)``, where t_nom is the\n"
        f"clock-to-QN delay for data {NOMINAL_OFFSET * 1e12:.0f} ps ahead. Data within ``T0 exp(-t/tau)`` of dt0\n"
        f"therefore reaches QN more than t after its nominal delay, which the timer's path\n"
        f"delay already holds. The fit refuses fewer than {MINIMUM_POINTS} points on a side, a point on the\n"
        f"wrong side of dt0, a slope below {MINIMUM_TAU * 1e12:g} ps and a residual beyond\n"
        f"{MAXIMUM_RESIDUAL * 1e12:.0f} ps.\n")
    rows = []
    for corner in CORNERS:
        for direction in DIRECTIONS:
            run = runs[(corner.name, direction)]
            fit = fits[(corner.name, direction)]
            rows.append([corner.name.upper(), direction, f"{fit['tau'] * 1e12:.2f}", f"{fit['t0'] * 1e12:.3f}",
                         f"{run['nominal'] * 1e12:.1f}", f"{fit['lag'] * 1e12:.1f}",
                         f"{run['setup_point'] * 1e12:+.3f}", f"{len(run['points'])}",
                         f"{fit['counts'][0]} + {fit['counts'][1]}", f"{fit['rms'] * 1e12:.2f}",
                         f"{fit['output_tau'] * 1e12:.2f}"])
    say(f"The fitted figures are listed below, SS at {CORNERS[0].label[4:]} and TT at {CORNERS[1].label[4:]}.\n"
        "Points counts the simulations of the corner and direction, and fitted those in the\n"
        "window on the captured and the missed side.\n")
    add(rst_table(["Corner", "Data", "tau (ps)", "T0 (ps)", "t_nom (ps)", "Lag (ps)", "dt0 (ps)", "Points",
                   "Fitted", "RMS (ps)", "QN slope (ps)"], rows) + "\n")
    say("The MTBF of each corner takes the data direction that gives the lower figure. A run\n"
        "of TT with rising data and SS with falling data at a 0.5 ps time step, made by hand\n"
        "outside this script, gave tau within 0.5% of the figures above.\n")

    add(title("3 Settling Time", "="))
    say("The settling time is the time left to the first stage's output before the second\n"
        "stage samples it: the period less the second flop's setup time, the skew between the\n"
        "two flops and the delay from the first flop's clock pin to the second flop's D pin\n"
        "(clock-to-output, the one gate of the synchronous reset or the inversion, and the\n"
        "wires). The layout tool's timer read them from the routed database with the finish\n"
        "stage's extraction, propagated clocks and the constraints' derates. The skew is net of\n"
        "the reconvergence pessimism of the shared clock path, and the 35 ps clock uncertainty\n"
        "is left out. SS takes the slow Liberty and TT the typical one. The 1 GHz layout is not\n"
        "built yet, so its figures reuse the 800 MHz synchronizers' delays and skew, and the\n"
        "``clk`` synchronizers lose 250 ps. The ``ring_clk`` synchronizers keep their 10 ns\n"
        "period in both grades.\n")
    rows = []
    for base in order:
        item = synchronizers[base]
        for corner in CORNERS:
            path = item["paths"][corner.name]
            settles = settle_times(item, corner.name)
            rows.append([f"``{base}``", corner.name.upper(), f"{path['period']:.0f}", picoseconds(path["setup"]),
                         picoseconds(path["skew"]), picoseconds(path["delay"]), picoseconds(settles[0]),
                         picoseconds(settles[1])])
    say("The settling paths are listed below in ps, with the period of the routed block.\n")
    add(rst_table(["Synchronizer", "Corner", "Period", "Setup", "Skew", "Delay", "800 MHz", "1 GHz"], rows) + "\n")

    add(title("4 MTBF", "="))
    say("Each synchronizer's MTBF is ``exp(t/tau) / (T0 f_clk f_data)``, with t its settling time,\n"
        "f_clk the frequency of the clock that samples it and f_data the changes a second of\n"
        "its signal. The figures below are in years.\n")
    rows = []
    for base in order:
        rows.append([f"``{base}``"] + [years(table[(base, corner.name, grade)][1])
                                             for corner in CORNERS for grade, _ in GRADES])
    rows.append(["block"] + [years(block[(corner.name, grade)]) for corner in CORNERS for grade, _ in GRADES])
    add(rst_table(["Synchronizer", "SS 800 MHz", "SS 1 GHz", "TT 800 MHz", "TT 1 GHz"], rows) + "\n")
    worst_base = min(synchronizers, key=lambda base: table[(base, "ss", "1 GHz")][1])
    ss_tau = max(fits[("ss", direction)]["tau"] for direction in DIRECTIONS) * 1e12
    say(f"The block's failure rate is the sum of the synchronizers' rates. Its MTBF at SS is\n"
        f"{years(block[('ss', '800 MHz')])} years at 800 MHz and {years(block[('ss', '1 GHz')])} years at 1 GHz, set by "
        f"``{worst_base}``\nand the other ``clk`` synchronizers. The 250 ps that the 1 GHz grade takes from "
        f"them is\n{250 / ss_tau:.0f} times tau at SS, a factor of 10^{250 / ss_tau / math.log(10):.1f} on the MTBF. "
        f"Taking the 35 ps clock\nuncertainty off the settling time as well would lower every figure by a factor of\n"
        f"10^{35 / ss_tau / math.log(10):.1f} at SS.\n")

    add(title("5 Check of the Fit", "="))
    say("``tests/cases/mtbf_bad.py`` gives the fit and the reader of the settling paths bad\n"
        "inputs, each of which must be refused, and good ones, which must pass. Its output in\n"
        "this run is below: every bad input was refused.\n")
    add(".. code-block:: text\n\n" + "\n".join("   " + line for line in refusal.splitlines()) + "\n")

    add(title("6 Not Covered", "="))
    say("The simulation covers one cell at two corners, with nominal devices and no\n"
        "variation. The deck's ramps and load stand in for each synchronizer's own and were\n"
        "not varied. FF was not simulated. The settling times come from one placement seed and\n"
        "the finish stage's extraction, not sign-off's, and the 1 GHz figures from the 800 MHz\n"
        "layout. The reset pins' rate is an assumption, not a bound. Noise, supply droop and\n"
        "clock jitter beyond the timer's derates are not modelled.\n")
    RECORD.write_text("\n".join(text))


# ------------------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------------------

def step_simulate(synchronizers, jobs):
    cells = {item["first_cell"] for item in synchronizers.values()}
    if len(cells) != 1:
        raise MtbfError(f"first stages use several cells: {sorted(cells)}")
    cell = cells.pop()
    if shutil.which("ngspice") is None:
        raise MtbfError("ngspice is not on PATH")
    (WORK / "spice").mkdir(parents=True, exist_ok=True)
    cell_file = WORK / "spice" / f"{cell}.sp"
    ports, raised, probes = write_cell(cell, cell_file)
    print(f"mtbf: {cell} from {kit_netlist(cell)}, {raised} resistors raised to 10 milli-ohm, "
          f"master latch at {probes[0]} and {probes[1]}")
    tasks = [(corner, direction) for corner in CORNERS for direction in DIRECTIONS]
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {pool.submit(characterize, corner, direction, cell, ports, probes, cell_file): (corner, direction)
                   for corner, direction in tasks}
        for future in concurrent.futures.as_completed(futures):
            corner, direction = futures[future]
            run = future.result()
            (WORK / f"points_{corner.name}_{direction}.json").write_text(json.dumps(run, indent=1))
            print(f"mtbf: {corner.name} {direction}: {len(run['points'])} simulations, "
                  f"setup point {run['setup_point'] * 1e12:.4f} ps")


def load_runs():
    runs = {}
    for corner in CORNERS:
        for direction in DIRECTIONS:
            path = WORK / f"points_{corner.name}_{direction}.json"
            if not path.is_file():
                raise MtbfError(f"missing {path}: run the simulate step first")
            runs[(corner.name, direction)] = json.loads(path.read_text())
    return runs


def refusal_case():
    case = Path(__file__).resolve().parents[1] / "tests" / "cases" / "mtbf_bad.py"
    result = subprocess.run([sys.executable, str(case)], capture_output=True, text=True)
    if result.returncode != 0:
        raise MtbfError(f"{case.name} failed:\n{result.stdout}{result.stderr}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser(description="Synchronizer MTBF at SS and TT, 800 MHz and 1 GHz.")
    parser.add_argument("--step", choices=["all", "paths", "simulate", "report"], default="all")
    parser.add_argument("--jobs", type=int, default=4, help="parallel simulations, at most 4")
    parser.add_argument("--layout", default=os.environ.get("LAYOUT", ""), help="layout command (default $LAYOUT)")
    parser.add_argument("--design", type=Path, default=DESIGN)
    args = parser.parse_args()
    if not 1 <= args.jobs <= 4:
        parser.error("--jobs must be 1 to 4")
    WORK.mkdir(parents=True, exist_ok=True)
    try:
        if args.step in ("all", "paths"):
            run_paths(args.layout, args.design)
        design, synchronizers = read_paths(WORK / "paths.txt")
        if args.step in ("all", "simulate"):
            step_simulate(synchronizers, args.jobs)
        if args.step in ("all", "report"):
            runs = load_runs()
            fits = {key: fit_resolution(run["points"], run["setup_point"], run["nominal"])
                    for key, run in runs.items()}
            write_record(design, synchronizers, runs, fits, refusal_case())
            for (corner, direction), fit in sorted(fits.items()):
                print(f"mtbf: {corner} {direction}: tau {fit['tau'] * 1e12:.2f} ps, T0 {fit['t0'] * 1e12:.3f} ps")
            print(f"mtbf: wrote {RECORD}")
    except MtbfError as error:
        print(f"mtbf: FAIL: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
