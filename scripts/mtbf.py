#!/usr/bin/env python3
# ==============================================================================
# mtbf.py  Synchronizer MTBF from cell simulation and layout timing
# ==============================================================================
"""Synchronizer MTBF of routed layouts, each at its own grade, at SS and TT.

Run from the top of the repository on routed layouts, each given with the core
clock period of the grade that it was built for:

    LAYOUT="$(make -s --no-print-directory --eval 'layout-command: ; @echo $(LAYOUT)' \\
        layout-command THREADS=4)" python3 scripts/mtbf.py --jobs 4 \\
        --design build/tru/final.odb --period 1250 --record runs/NAME.rst

Each --design takes the --period that follows it. The settling paths of each
layout, the decks, the waveforms and the simulated points stay in the work
folder, and the same command with `--step report` writes the record again from
them without the layout tool or the simulator.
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

CORE_CLOCK = "clk"
# Setup uncertainty of both clocks in the constraints, in ps
CLOCK_UNCERTAINTY = 35.0

# ------------------------------------------------------------------------------
# Crossing signals and their change rates
# ------------------------------------------------------------------------------

# Every handshake level changes only in answer to a change of a ring_clk flop
# (its own or its partner's, seen through a synchronizer) or to a core reset,
# so none changes more often than once a ring_clk period. The tail fault flag
# falls only at the one clear edge of a clear handshake or at a core reset,
# and rises only after it has fallen, so it is held to the same bound. The
# reset pins come from outside and have no such bound: one change a
# microsecond is assumed.
HANDSHAKE_RATE = 100e6
RESET_PIN_RATE = 1e6

# Signal, changes a second, what changes it, and the ECO that adds it (none
# for the base design)
CROSSINGS = {
    "u_registers.u_config.u_copy_request_sync":
        ("copy_request", HANDSHAKE_RATE, "request of the copy handshake", None),
    "u_registers.u_config.u_reload_request_sync":
        ("reload_request", HANDSHAKE_RATE, "set by a ring reset, cleared by the read-back", None),
    "u_registers.u_counters.u_snapshot_request_sync":
        ("snapshot_request", HANDSHAKE_RATE, "request of the snapshot handshake", None),
    "u_registers.u_load_request_sync":
        ("load_request", HANDSHAKE_RATE, "raised by a core reset, dropped at the copy", None),
    "u_registers.u_copy_acknowledge_sync":
        ("copy_acknowledge", HANDSHAKE_RATE, "acknowledge of the copy handshake", None),
    "u_registers.u_reload_acknowledge_sync":
        ("reload_acknowledge", HANDSHAKE_RATE, "follows the synchronized read-back request", None),
    "u_registers.u_snapshot_acknowledge_sync":
        ("snapshot_acknowledge", HANDSHAKE_RATE, "follows the synchronized snapshot request", None),
    "u_core_reset_sync": ("rst_n", RESET_PIN_RATE, "reset pin, assumed", None),
    "u_ring_reset_sync": ("ring_rst_n", RESET_PIN_RATE, "reset pin, assumed", None),
    "u_fault_status.u_clear_request_sync":
        ("clear_fault_request", HANDSHAKE_RATE, "request of the tail fault clear", None),
    "u_registers.u_clear_fault_acknowledge_sync":
        ("clear_acknowledge", HANDSHAKE_RATE, "follows the synchronized clear request", None),
    "u_registers.u_fault_seen_sync":
        ("fault_seen", HANDSHAKE_RATE, "the tail fault flag, cleared once a clear handshake", None),
}
# ECO tag and its name in the record. ECO 1's synchronizers are part of the
# base design from revision B on, so no ECO adds any at present.
ECOS = {}


def expected_crossings(eco):
    return {base: entry for base, entry in CROSSINGS.items() if entry[3] in (None, eco)}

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
# At SS the x2 cell's QN settles from its starting state only about 130 ps
# into the deck, after data 100 ps ahead has started to change, so the nominal
# delay is taken with data 60 ps ahead. The delay differs by less than 0.02 ps.
NOMINAL_OFFSET = 60e-12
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

# The master latch of each cell in the kit's extracted netlist: the forward
# inverter takes the input node on its gates and drives the output node,
# which the feedback devices take on theirs. Metastability is measured there,
# because QN still drifts toward the latch's balance point while the master
# hangs, which flattens its own delay curve. The x2 cell has one more PMOS
# device ahead of the latch, so its PMOS numbers are one higher.
MASTER_LATCH = {
    "DFFHQNx1_ASAP7_75t_L": {"input": ("M6", "M18"), "output": ("M5", "M17")},
    "DFFHQNx2_ASAP7_75t_L": {"input": ("M6", "M19"), "output": ("M5", "M18")},
}
NUMBER_WORDS = {1: "one", 2: "two", 3: "three", 4: "four"}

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


def characterize(work, corner, direction, cell, ports, probes, cell_file):
    """Bisect to the setup point, then sweep the offsets around it."""
    folder = work / "spice" / cell / f"{corner.name}_{direction}"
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

def run_paths(layout, design, period, folder):
    """Settling paths of one layout at its grade's period, into folder/paths.txt."""
    if not layout:
        raise MtbfError("LAYOUT is not set: give the layout command of tools/tools.mk")
    if not design.is_file():
        raise MtbfError(f"missing layout {design}")
    folder.mkdir(parents=True, exist_ok=True)
    out = folder / "paths.txt"
    log = folder / "paths.log"
    out.unlink(missing_ok=True)
    environment = dict(os.environ, MTBF_INPUT=str(design), MTBF_OUT=str(out), CLK_PERIOD=f"{period:g}")
    environment.setdefault("BLOCK", "tru")
    try:
        result = subprocess.run(shlex.split(layout) + [str(PATHS_SCRIPT)], env=environment,
                                capture_output=True, text=True)
    except OSError as error:
        raise MtbfError(f"layout command failed to start: {error}")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not out.is_file():
        raise MtbfError(f"settling paths of {design} failed, see {log}")


def read_paths(path, eco=None, period=None):
    """Synchronizers of one layout, checked against the crossings expected of it.

    Refuses an unparsed line, a synchronizer without a change rate or outside
    the design or ECO given, one without a path at each corner, one fed by
    another signal, a missing one, a core clock period other than the grade's
    and a settling time that is not positive.
    """
    if not path.is_file():
        raise MtbfError(f"missing {path}: run the paths step first")
    expected = expected_crossings(eco)
    synchronizers = {}
    design = None

    def entry(first):
        base = re.sub(r"\.(meta|reset_n_meta)\$.*$", "", first)
        return synchronizers.setdefault(base, {"first": first, "sources": [], "loads": [], "paths": {}})

    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if line.startswith("# input") and len(fields) >= 3:
            design = fields[2]
        elif fields[:1] == ["source"] and len(fields) in (4, 5):
            entry(fields[1])["sources"].append(fields[2:])
        elif fields[:1] == ["load"] and len(fields) == 4:
            entry(fields[1])["loads"].append(fields[3])
        elif fields[:1] == ["path"] and len(fields) == 16:
            try:
                values = [float(value) for value in fields[7:]]
            except ValueError:
                raise MtbfError(f"{path}:{number}: unparsed line: {line[:100]}")
            if fields[5] not in MASTER_LATCH:
                raise MtbfError(f"{path}:{number}: no master latch known for the first stage cell {fields[5]}")
            item = entry(fields[1])
            item.update(second=fields[2], clock=fields[4], first_cell=fields[5], second_cell=fields[6])
            item["paths"][fields[3]] = dict(zip(
                ["period", "launch", "capture", "crpr", "skew", "delay", "setup", "uncertainty", "settle"], values))
        else:
            raise MtbfError(f"{path}:{number}: unparsed line: {line[:100]}")
    if design is None:
        raise MtbfError(f"{path}: no input line")
    for base, item in synchronizers.items():
        if base not in CROSSINGS:
            raise MtbfError(f"synchronizer {base} has no change rate")
        if base not in expected:
            raise MtbfError(f"synchronizer {base} belongs to {CROSSINGS[base][3]}, not to this layout")
        if sorted(item["paths"]) != sorted(corner.name for corner in CORNERS):
            raise MtbfError(f"synchronizer {base} lacks a path at a corner")
        signal = CROSSINGS[base][0]
        if not any(re.search(rf"(^|\.){signal}(\$|$)", source[1]) for source in item["sources"]):
            raise MtbfError(f"synchronizer {base} is not fed by {signal} from another domain")
        for corner, timing in item["paths"].items():
            if period is not None and item["clock"] == CORE_CLOCK and abs(timing["period"] - period) > 0.05:
                raise MtbfError(f"synchronizer {base} at {corner}: {CORE_CLOCK} period {timing['period']:g} ps, "
                                f"not the grade's {period:g} ps")
            if not 0 < timing["settle"] <= timing["period"]:
                raise MtbfError(f"synchronizer {base} at {corner}: settling time {timing['settle']:g} ps "
                                f"outside the period")
    missing = sorted(set(expected) - set(synchronizers))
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


def grade_name(period):
    megahertz = 1e6 / period
    if megahertz >= 1000 and abs(megahertz / 1000 - round(megahertz / 1000, 1)) < 1e-6:
        return f"{megahertz / 1000:g} GHz"
    return f"{megahertz:.0f} MHz" if abs(megahertz - round(megahertz)) < 1e-6 else f"{megahertz:.1f} MHz"


def settle_time(path, uncertainty):
    """Settling time in ps, with the clock uncertainty taken off."""
    return path["settle"] - uncertainty


def results(layouts, fits, uncertainty):
    """Per synchronizer and block MTBF of each layout, the worse data direction at each corner."""
    table = {}
    block = {}
    for layout in layouts:
        for corner in CORNERS:
            values = []
            for base, item in layout["synchronizers"].items():
                path = item["paths"][corner.name]
                settle = settle_time(path, uncertainty)
                value = min(log10_mtbf_years(settle * 1e-12, fits[(item["first_cell"], corner.name, direction)],
                                             1e12 / path["period"], CROSSINGS[base][1])
                            for direction in DIRECTIONS)
                table[(layout["grade"], base, corner.name)] = (settle, value)
                values.append(-value)
            block[(layout["grade"], corner.name)] = -log10_sum(values)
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


def flop_cells(layouts):
    """Sentences naming the flop cell of the synchronizers, and the flops that differ."""
    counts = {}
    for layout in layouts:
        for item in layout["synchronizers"].values():
            for cell in (item["first_cell"], item["second_cell"]):
                counts[cell] = counts.get(cell, 0) + 1
    common = max(counts, key=counts.get)
    others = {}
    for layout in layouts:
        for base, item in layout["synchronizers"].items():
            stages = tuple(stage for stage, cell in (("first", item["first_cell"]), ("second", item["second_cell"]))
                           if cell != common)
            for cell in {item["first_cell"], item["second_cell"]} - {common}:
                key = (base, tuple(stage for stage in stages if item[f"{stage}_cell"] == cell), cell)
                others.setdefault(key, []).append(layout["grade"])
    if not others:
        return f"Every flop of them is a ``{common}``."
    sentences = [f"Their flops are ``{common}`` cells, except as follows."]
    for (base, stages, cell), found in sorted(others.items()):
        where = ("both layouts" if len(found) == 2 == len(layouts) else
                 "every layout" if len(found) == len(layouts) else
                 "the " + " and ".join(found) + " layout")
        if len(stages) == 2:
            sentences.append(f"Both stages of ``{base}`` are ``{cell}`` cells in {where}.")
        else:
            sentences.append(f"The {stages[0]} stage of ``{base}`` is a ``{cell}`` in {where}.")
    return " ".join(sentences)


def write_record(record, work, title_text, eco, layouts, uncertainty, runs, fits, refusal):
    table, block = results(layouts, fits, uncertainty)
    cells = sorted({cell for cell, _, _ in runs})
    union = {}
    for layout in layouts:
        union.update(layout["synchronizers"])
    order = sorted(union, key=lambda base: (union[base]["clock"] != CORE_CLOCK, CROSSINGS[base][3] is not None, base))
    grades = [layout["grade"] for layout in layouts]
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

    banner = f".. {record.name}  Synchronizer MTBF, generated by scripts/mtbf.py"
    add(".. " + "=" * 76 + "\n" + banner + "\n.. " + "=" * 76 + "\n")
    add("=" * len(title_text) + "\n" + title_text + "\n" + "=" * len(title_text) + "\n")
    for name in ("commit.txt", "command.txt"):
        if not (work / name).is_file():
            raise MtbfError(f"missing {work / name}: run the paths step first")
    commit = (work / "commit.txt").read_text().strip()
    command = (work / "command.txt").read_text().strip()
    where = (f"in a working copy of commit {commit.removesuffix('-dirty')} with changes not yet committed"
             if commit.endswith("-dirty") else f"at commit {commit}")
    say(f"This record is generated by ``scripts/mtbf.py`` and is not edited by hand. The command\n"
        f"below ran it {where}, from the top of the repository, with ``LAYOUT`` set to the layout\n"
        f"command that make gives at ``THREADS=4``. Each layout is timed at the core clock period\n"
        f"of its own grade.\n")
    arguments = shlex.split(command)
    lines = ["   LAYOUT=\"$(make -s --no-print-directory --eval 'layout-command: ; @echo $(LAYOUT)' \\",
             "       layout-command THREADS=4)\" " + shlex.join(arguments[:4]) + " \\"]
    rest = arguments[4:]
    while rest:
        size = 2 if rest[0].startswith("--") and len(rest) > 1 and not rest[1].startswith("--") else 1
        lines.append("       " + shlex.join(rest[:size]) + (" \\" if len(rest) > size else ""))
        rest = rest[size:]
    add(".. code-block:: text\n\n" + "\n".join(lines) + "\n")

    add(title("1 Layouts", "="))
    say(f"The layouts below were read with the finish stage's extraction beside each. The settling\n"
        f"time of each synchronizer is taken at the period of its own clock in its own layout, and\n"
        f"the setup uncertainty of {uncertainty:g} ps is taken off it. The uncertainty column gives\n"
        f"what the timer read from the constraints for the synchronizers' paths.\n")
    rows = []
    for layout in layouts:
        found = [item["paths"][corner.name]["uncertainty"] for item in layout["synchronizers"].values()
                 for corner in CORNERS]
        read = (f"{min(found):.1f}" if max(found) - min(found) < 0.05 else f"{min(found):.1f} to {max(found):.1f}")
        rows.append([layout["grade"], f"{layout['period']:g}", f"``{layout['design']}``",
                     f"``{Path(layout['design']).with_suffix('.spef').name}``",
                     f"{len(layout['synchronizers'])}", read, f"{uncertainty:.1f}"])
    add(rst_table(["Grade", "Period (ps)", "Layout", "Parasitics", "Synchronizers", "Uncertainty (ps)",
                   "Taken (ps)"], rows) + "\n")
    defs = [layout for layout in layouts if str(layout["design"]).endswith(".def")]
    if defs:
        say(f"The {' and '.join(layout['grade'] for layout in defs)} layout was read from its DEF, which the\n"
            f"finish stage writes from the same database that it saves as ``final.odb``, ahead of the\n"
            f"extraction.\n")

    add(title("2 Synchronizers", "="))
    eco_name = ECOS.get(eco)
    added = [base for base in order if CROSSINGS[base][3] is not None]
    say(f"Every crossing between ``clk`` and ``ring_clk`` is a two-flop synchronizer, and each\n"
        f"reset pin has one in its own domain. The timer found the first stages by the name of the\n"
        f"synchronizer's first flop" + (", as for the base design" if eco_name else "") + ". Each layout holds the\n"
        f"{len(union)} synchronizers below"
        + (f", of which {len(added)} are added by {eco_name}" if eco_name and added else "")
        + f". {flop_cells(layouts)} The source is the flop or pin that the timer\n"
        f"finds behind the first stage in the other domain, and the rate is the bound on its\n"
        f"changes that the MTBF takes. Each first stage drives one gate in the layout\n"
        f"({', '.join(sorted({load.split('_ASAP7')[0] for item in union.values() for load in item['loads']}))}).\n")
    rows = []
    for base in order:
        item = union[base]
        signal, rate, reason, adder = CROSSINGS[base]
        source = next(source for source in item["sources"]
                      if re.search(rf"(^|\.){signal}(\$|$)", source[1]))
        if source[0] == "port":
            launch, origin = f"``{source[1]}``", "pin"
        else:
            launch, origin = f"``{source[1].split('$')[0]}``", f"``{source[2]}``"
        rows.append([f"``{base}``", ECOS.get(adder, "base"), launch, origin, f"``{item['clock']}``",
                     f"{rate / 1e6:g}", reason])
    add(rst_table(["Synchronizer", "Design", "Source", "From", "Sampled by", "Changes (M/s)", "What changes it"],
                  rows) + "\n")
    say("The handshake levels are bounded by the ``ring_clk`` rate. A ring-side level is a\n"
        "``ring_clk`` flop and changes at most once a ring period. A core-side level changes\n"
        "only after its ring-side partner has changed and passed a ``clk`` synchronizer, or at a\n"
        "core reset, so it changes no more often. Each phase of a four-phase handshake waits at\n"
        "least two periods of the answering clock (its synchronizer and a register), so a level\n"
        "changes at most twice in four ``ring_clk`` and four ``clk`` periods, about 45 M/s, less\n"
        "than half the bound taken. The reset pins come from outside the block, and one change a\n"
        "microsecond is assumed for each. The MTBF scales inversely with these rates.\n")
    if "u_registers.u_fault_seen_sync" in union:
        say("The tail fault flag ``fault_seen`` is a ``clk`` flop that a fault result sets. It falls\n"
            "only at the one clear edge of a clear handshake or at a core reset, and rises again only\n"
            "after it has fallen. A clear handshake takes at least six ``ring_clk`` periods from one\n"
            "request to the next, so the flag changes at most twice in 60 ns (about 33 M/s) plus the\n"
            "core resets, within the bound taken.\n")

    add(title("3 Metastability of the First Stage", "="))
    simulator = runs[(cells[0], "ss", "rise")]["simulator"]
    raised = {runs[(cell, "ss", "rise")]["raised"] for cell in cells}
    named = " and ".join(f"``{cell}``" for cell in cells)
    if len(cells) == 1:
        opening = (f"The first stage {named} was simulated in {simulator} with the kit's BSIM-CMG\n"
                   f"models (OSDI) and the kit's extracted netlist of the cell, read from ``$PDK_ROOT``\n"
                   f"at run time.")
        resistors = "that netlist"
        reuse = "The cell's figures do not depend on the layout, so one simulation serves every grade."
    else:
        opening = (f"The first stages {named} were simulated in {simulator} with the kit's\n"
                   f"BSIM-CMG models (OSDI) and the kit's extracted netlist of each cell, read from\n"
                   f"``$PDK_ROOT`` at run time, with the same deck.")
        resistors = "each cell's netlist"
        reuse = "A cell's figures do not depend on the layout, so one simulation of each serves every grade."
    count = (NUMBER_WORDS.get(raised.pop(), "Several").capitalize() if len(raised) == 1 else "Several")
    say(f"{opening} {count} resistors of 10 micro-ohm in {resistors} stall the time step and\n"
        f"were raised to 10 milli-ohm. Clock and data have ramps of {RAMP * 0.8e12:.0f} ps (10 to 90%),\n"
        f"and QN drives {LOAD * 1e15:.1f} fF. A first clock pulse stores the old data, and the data\n"
        f"then changes at an offset dt ahead of the next rising edge, measured between the 50%\n"
        f"points. The time step is {STEP * 1e12:.1f} ps and the relative tolerance {RELTOL:g}. {reuse}\n")
    devices = {(MASTER_LATCH[cell]["input"][0], MASTER_LATCH[cell]["output"][0]) for cell in cells}
    gates = (f"the gates of devices {' and '.join(devices.pop())}" if len(devices) == 1 else
             "the gates of " + " and ".join(f"{MASTER_LATCH[cell]['input'][0]} and {MASTER_LATCH[cell]['output'][0]}"
                                            f" in ``{cell}``" for cell in cells))
    say("Resolution is read at the master latch, on the two nodes of its forward inverter in the\n"
        f"extracted netlist ({gates}), as the last time their difference\n"
        "passes half the supply after the clock's 50% point. QN is not fitted, because it drifts\n"
        "toward the latch's balance level while the master hangs, so its own mid-rail crossing\n"
        "grows more slowly than the latch resolves (the QN slope in the table below, from the\n"
        "same points). Every simulation checks that the latch and QN hold the old data before the\n"
        "change and agree with each other at the end.\n")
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
    for cell, corner, direction in ((cell, corner, direction) for cell in cells for corner in CORNERS
                                    for direction in DIRECTIONS):
        run = runs[(cell, corner.name, direction)]
        fit = fits[(cell, corner.name, direction)]
        rows.append(([cell.split("_ASAP7")[0]] if len(cells) > 1 else [])
                    + [corner.name.upper(), direction, f"{fit['tau'] * 1e12:.2f}", f"{fit['t0'] * 1e12:.3f}",
                       f"{run['nominal'] * 1e12:.1f}", f"{fit['lag'] * 1e12:.1f}",
                       f"{run['setup_point'] * 1e12:+.3f}", f"{len(run['points'])}",
                       f"{fit['counts'][0]} + {fit['counts'][1]}", f"{fit['rms'] * 1e12:.2f}",
                       f"{fit['output_tau'] * 1e12:.2f}"])
    say(f"The fitted figures are listed below, SS at {CORNERS[0].label[4:]} and TT at {CORNERS[1].label[4:]}.\n"
        "Points counts the simulations of the corner and direction, and fitted those in the\n"
        "window on the captured and the missed side.\n")
    add(rst_table((["Cell"] if len(cells) > 1 else [])
                  + ["Corner", "Data", "tau (ps)", "T0 (ps)", "t_nom (ps)", "Lag (ps)", "dt0 (ps)", "Points",
                     "Fitted", "RMS (ps)", "QN slope (ps)"], rows) + "\n")
    say("The MTBF of each corner takes the data direction that gives the lower figure"
        + (", with the fit of the synchronizer's own first stage cell.\n" if len(cells) > 1 else ".\n"))

    add(title("4 Settling Time", "="))
    say(f"The settling time is the time left to the first stage's output before the second\n"
        f"stage samples it: the period less the second flop's setup time, the skew between the\n"
        f"two flops, the delay from the first flop's clock pin to the second flop's D pin\n"
        f"(clock-to-output, the one gate of the synchronous reset or the inversion, and the\n"
        f"wires) and the clock uncertainty. The layout tool's timer read them from each routed\n"
        f"layout with the finish stage's extraction, propagated clocks, the constraints' derates\n"
        f"and the grade's ``clk`` period. The skew is net of the reconvergence pessimism of the\n"
        f"shared clock path. SS takes the slow Liberty and TT the typical one. The paths are\n"
        f"listed below in ps for each grade, with the {uncertainty:g} ps of uncertainty taken off at\n"
        f"both corners.\n")
    for layout in layouts:
        rows = []
        for base in order:
            item = layout["synchronizers"][base]
            for corner in CORNERS:
                path = item["paths"][corner.name]
                rows.append([f"``{base}``", corner.name.upper(), f"{path['period']:.0f}", picoseconds(path["setup"]),
                             picoseconds(path["skew"]), picoseconds(path["delay"]), f"{uncertainty:.1f}",
                             picoseconds(table[(layout["grade"], base, corner.name)][0])])
        say(f"The settling paths of the {layout['grade']} layout are listed below.\n")
        add(rst_table(["Synchronizer", "Corner", "Period", "Setup", "Skew", "Delay", "Uncertainty", "Settling"],
                      rows) + "\n")
    say("The least settling time of each grade, clock and corner is listed below in ps.\n")
    rows = []
    for layout in layouts:
        for clock in sorted({item["clock"] for item in layout["synchronizers"].values()},
                            key=lambda name: name != CORE_CLOCK):
            members = [base for base, item in layout["synchronizers"].items() if item["clock"] == clock]
            least = {corner.name: min(members, key=lambda base: table[(layout["grade"], base, corner.name)][0])
                     for corner in CORNERS}
            rows.append([layout["grade"], f"``{clock}``", f"{len(members)}"]
                        + [picoseconds(table[(layout["grade"], least[corner.name], corner.name)][0])
                           for corner in CORNERS]
                        + [f"``{least['ss']}``"])
    add(rst_table(["Grade", "Clock", "Synchronizers"] + [f"{corner.name.upper()}" for corner in CORNERS]
                  + ["Least at SS"], rows) + "\n")

    add(title("5 MTBF", "="))
    say("Each synchronizer's MTBF is ``exp(t/tau) / (T0 f_clk f_data)``, with t its settling time,\n"
        "f_clk the frequency of the clock that samples it and f_data the changes a second of\n"
        "its signal. The figures below are in years.\n")
    columns = [(corner, grade) for corner in CORNERS for grade in grades]
    rows = []
    for base in order:
        rows.append([f"``{base}``"] + [years(table[(grade, base, corner.name)][1]) for corner, grade in columns])
    rows.append(["block"] + [years(block[(grade, corner.name)]) for corner, grade in columns])
    add(rst_table(["Synchronizer"] + [f"{corner.name.upper()} {grade}" for corner, grade in columns], rows) + "\n")
    ss_tau = max(fits[(cell, "ss", direction)]["tau"] for cell in cells for direction in DIRECTIONS) * 1e12
    ranked = {grade: sorted(order, key=lambda base: table[(grade, base, "ss")][1]) for grade in grades}
    worst = {grade: ranked[grade][0] for grade in grades}
    second = {grade: ranked[grade][1] for grade in grades}
    # Within a decade of the least, the next synchronizers count as close behind.
    close = all(table[(grade, second[grade], "ss")][1] - table[(grade, worst[grade], "ss")][1] <= 1
                for grade in grades)
    both = "both grades" if len(grades) == 2 else "every grade"
    if len(set(worst.values())) == 1:
        setter = f", set by ``{worst[grades[0]]}`` at {both}"
    else:
        setter = ", set by " + " and ".join(f"``{worst[grade]}``" for grade in grades) + " respectively"
    if close:
        following = ", with the other ``clk`` synchronizers close behind."
    elif len(set(second.values())) == 1:
        following = (f". The next lowest is ``{second[grades[0]]}``, at "
                     + " and ".join(f"{years(table[(grade, second[grade], 'ss')][1])} years" for grade in grades)
                     + ".")
    else:
        following = (". The next lowest are "
                     + " and ".join(f"``{second[grade]}`` at {years(table[(grade, second[grade], 'ss')][1])} years"
                                    for grade in grades) + ".")
    say("The block's failure rate is the sum of the synchronizers' rates. Its MTBF at SS is "
        + " and ".join(f"{years(block[(grade, 'ss')])} years at {grade}" for grade in grades)
        + setter + following + f" The {uncertainty:g} ps of\n"
        f"uncertainty is {uncertainty / ss_tau:.1f} times tau at SS, a factor of\n"
        f"10^{uncertainty / ss_tau / math.log(10):.1f} on every figure.\n")

    add(title("6 Check of the Fit", "="))
    say("``tests/cases/mtbf_bad.py`` gives the fit and the reader of the settling paths bad\n"
        "inputs, each of which must be refused, and good ones, which must pass. Its output in\n"
        "this run is below: every bad input was refused.\n")
    add(".. code-block:: text\n\n" + "\n".join("   " + line for line in refusal.splitlines()) + "\n")

    add(title("7 Not Covered", "="))
    say(f"The simulation covers {NUMBER_WORDS.get(len(cells), len(cells))} cell{'s' if len(cells) > 1 else ''} at two corners, with nominal devices and no\n"
        "variation. The deck's ramps and load stand in for each synchronizer's own and were\n"
        "not varied. FF was not simulated. The settling times come from one layout of each\n"
        "grade and the finish stage's extraction, not sign-off's. The reset pins' rate is an\n"
        "assumption, not a bound. Noise, supply droop and clock jitter beyond the timer's\n"
        "derates and the clock uncertainty are not modelled.\n")
    record.parent.mkdir(parents=True, exist_ok=True)
    record.write_text("\n".join(text))
    return table, block


# ------------------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------------------

def step_simulate(work, layouts, jobs):
    if shutil.which("ngspice") is None:
        raise MtbfError("ngspice is not on PATH")
    (work / "spice").mkdir(parents=True, exist_ok=True)
    tasks = []
    for cell in first_cells(layouts):
        cell_file = work / "spice" / f"{cell}.sp"
        ports, raised, probes = write_cell(cell, cell_file)
        print(f"mtbf: {cell} from {kit_netlist(cell)}, {raised} resistors raised to 10 milli-ohm, "
              f"master latch at {probes[0]} and {probes[1]}")
        tasks += [(cell, corner, direction, ports, probes, cell_file, raised)
                  for corner in CORNERS for direction in DIRECTIONS]
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {pool.submit(characterize, work, corner, direction, cell, ports, probes, cell_file):
                   (cell, corner, direction, raised)
                   for cell, corner, direction, ports, probes, cell_file, raised in tasks}
        failures = []
        for future in concurrent.futures.as_completed(futures):
            cell, corner, direction, raised = futures[future]
            try:
                run = dict(future.result(), raised=raised)
            except MtbfError as error:
                failures.append(f"{cell} {error}")
                continue
            (work / f"points_{cell}_{corner.name}_{direction}.json").write_text(json.dumps(run, indent=1))
            print(f"mtbf: {cell} {corner.name} {direction}: {len(run['points'])} simulations, "
                  f"setup point {run['setup_point'] * 1e12:.4f} ps")
    if failures:
        raise MtbfError("; ".join(failures))


def first_cells(layouts):
    return sorted({item["first_cell"] for layout in layouts for item in layout["synchronizers"].values()})


def load_runs(work, layouts):
    runs = {}
    for cell in first_cells(layouts):
        for corner in CORNERS:
            for direction in DIRECTIONS:
                path = work / f"points_{cell}_{corner.name}_{direction}.json"
                if not path.is_file():
                    raise MtbfError(f"missing {path}: run the simulate step first")
                runs[(cell, corner.name, direction)] = json.loads(path.read_text())
    return runs


def refusal_case():
    case = Path(__file__).resolve().parents[1] / "tests" / "cases" / "mtbf_bad.py"
    result = subprocess.run([sys.executable, str(case)], capture_output=True, text=True)
    if result.returncode != 0:
        raise MtbfError(f"{case.name} failed:\n{result.stdout}{result.stderr}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser(description="Synchronizer MTBF of routed layouts at SS and TT, "
                                                 "each at its own grade.")
    parser.add_argument("--step", choices=["all", "paths", "simulate", "report"], default="all")
    parser.add_argument("--jobs", type=int, default=4, help="parallel simulations, at most 4")
    parser.add_argument("--layout", default=os.environ.get("LAYOUT", ""), help="layout command (default $LAYOUT)")
    parser.add_argument("--design", type=Path, action="append", required=True,
                        help="routed layout (.odb or .def) with its .spef beside it; repeat for each grade")
    parser.add_argument("--period", type=float, action="append", required=True,
                        help="core clock period in ps of the grade of the --design before it")
    parser.add_argument("--uncertainty", type=float, default=CLOCK_UNCERTAINTY,
                        help=f"clock uncertainty in ps taken off every settling time (default {CLOCK_UNCERTAINTY:g})")
    parser.add_argument("--eco", help="the layouts hold this ECO's synchronizers too ("
                        + (", ".join(sorted(ECOS)) if ECOS else "none defined") + ")")
    parser.add_argument("--record", type=Path, required=True, help="record to write")
    parser.add_argument("--title", default="Synchronizer MTBF", help="title of the record")
    parser.add_argument("--work", type=Path, default=Path("build/mtbf"), help="work folder")
    args = parser.parse_args()
    if not 1 <= args.jobs <= 4:
        parser.error("--jobs must be 1 to 4")
    if len(args.design) != len(args.period):
        parser.error("give one --period for each --design")
    if any(period <= 0 for period in args.period) or len(set(args.period)) != len(args.period):
        parser.error("periods must be positive and differ between layouts")
    if args.uncertainty < 0:
        parser.error("--uncertainty must not be negative")
    if args.eco is not None and args.eco not in ECOS:
        known = ", ".join(sorted(ECOS)) if ECOS else "none, every synchronizer is in the base design"
        print(f"mtbf: FAIL: no ECO {args.eco} adds synchronizers (ECOs: {known})", file=sys.stderr)
        return 1
    work = args.work
    work.mkdir(parents=True, exist_ok=True)
    layouts = [{"design": design, "period": period, "grade": grade_name(period),
                "folder": work / f"period_{period:g}"} for design, period in zip(args.design, args.period)]
    try:
        if args.step in ("all", "paths"):
            for layout in layouts:
                run_paths(args.layout, layout["design"], layout["period"], layout["folder"])
            commit = subprocess.run(["git", "describe", "--always", "--dirty", "--abbrev=7"],
                                    capture_output=True, text=True)
            if commit.returncode != 0:
                raise MtbfError(f"no commit for the record: {commit.stderr.strip()}")
            (work / "commit.txt").write_text(commit.stdout)
            (work / "command.txt").write_text(shlex.join(["python3", "scripts/mtbf.py"] + sys.argv[1:]) + "\n")
        for layout in layouts:
            read, synchronizers = read_paths(layout["folder"] / "paths.txt", args.eco, layout["period"])
            if read != str(layout["design"]):
                raise MtbfError(f"{layout['folder'] / 'paths.txt'} was read from {read}, not {layout['design']}")
            layout["synchronizers"] = synchronizers
            for base, item in synchronizers.items():
                for corner, path in item["paths"].items():
                    if settle_time(path, args.uncertainty) <= 0:
                        raise MtbfError(f"synchronizer {base} at {corner}: no settling time left after "
                                        f"{args.uncertainty:g} ps of uncertainty")
            print(f"mtbf: {layout['grade']}: {len(synchronizers)} synchronizers in {layout['design']}:")
            for base in sorted(synchronizers):
                item = synchronizers[base]
                print(f"mtbf:   {base} ({item['clock']}) settles "
                      + ", ".join(f"{corner.name} {settle_time(item['paths'][corner.name], args.uncertainty):.1f} ps"
                                  for corner in CORNERS))
        if args.step in ("all", "simulate"):
            step_simulate(work, layouts, args.jobs)
        if args.step in ("all", "report"):
            runs = load_runs(work, layouts)
            fits = {key: fit_resolution(run["points"], run["setup_point"], run["nominal"])
                    for key, run in runs.items()}
            table, block = write_record(args.record, work, args.title, args.eco, layouts, args.uncertainty, runs,
                                        fits, refusal_case())
            for (cell, corner, direction), fit in sorted(fits.items()):
                print(f"mtbf: {cell} {corner} {direction}: tau {fit['tau'] * 1e12:.2f} ps, T0 {fit['t0'] * 1e12:.3f} ps")
            for layout in layouts:
                print(f"mtbf: {layout['grade']}: block MTBF "
                      + ", ".join(f"{corner.name} {years(block[(layout['grade'], corner.name)])} years"
                                  for corner in CORNERS))
            print(f"mtbf: wrote {args.record}")
    except MtbfError as error:
        print(f"mtbf: FAIL: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
