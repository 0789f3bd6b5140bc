#!/usr/bin/env python3
# ==============================================================================
# stage_margins.py  Stage setup slack against extracted sign-off slack
# ==============================================================================

import argparse
import re
import statistics
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import CheckError, tcl_variables  # noqa: E402

STAGES = ["synth", "place", "cts", "route"]
ENDPOINTS = 1000
# A stage may read its slack at most this much above sign-off's, net of its
# own margin (Texture Residency Unit Requirements, flow deliverable 2)
OPTIMISM_LIMIT_PS = 15.0
# The netlist ties the scan outputs low until placement stitches the chains,
# so synthesis has no path to them. They are listed and judged from placement.
STITCHED_AT_PLACEMENT = re.compile(r"scan_out\[\d+\]")
CLASSES = ["macro input", "gate enable", "macro output", "input port", "output port", "register", "no path"]


def read_slacks(path):
    """Endpoint slacks in ps from an endpoint_slack.tcl file or a synthesis path report."""
    if path is None:
        raise CheckError("no report given")
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"missing file {path}")
    slacks = {}
    missing = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        plain = re.fullmatch(r"(\S+) (-?[\d.]+(?:e[-+]?\d+)?)", line)
        report = re.fullmatch(r"Endpoint (\S+), slack (-?[\d.]+)", line)
        if plain or report:
            name, value = (plain or report).groups()
            slacks[name] = float(value)
        elif re.fullmatch(r"\S+ missing", line):
            missing.append(line.split()[0])
        elif path.suffix == ".rpt":
            continue
        else:
            raise CheckError(f"{path}:{number}: unparsed line: {line[:100]}")
    if not slacks:
        raise CheckError(f"no endpoint slack in {path}")
    return slacks, missing


def read_paths(slack_file):
    """Worst path of each endpoint from the file that endpoint_slack.tcl writes beside its slacks."""
    path = Path(slack_file)
    path = path.with_name(f"{path.stem}_paths.txt")
    if not path.is_file():
        return None
    paths = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields or line.startswith("#"):
            continue
        if len(fields) == 2 and fields[1] == "unconstrained":
            continue
        if len(fields) != 9:
            raise CheckError(f"{path}:{number}: unparsed line: {line[:100]}")
        name, slack, start, start_kind, end_kind, launch, arrival, required, holds = fields
        paths[name] = {"start_kind": start_kind, "end_kind": end_kind, "launch": float(launch),
                       "data": float(arrival) - float(launch), "required": float(required), "holds": int(holds)}
    return paths


def path_class(path):
    """Class of a sign-off path by its ends, the capturing end first."""
    if path is None:
        return "no path"
    if path["end_kind"] == "macro":
        return "macro input"
    if path["end_kind"] == "gate":
        return "gate enable"
    if path["start_kind"] == "macro":
        return "macro output"
    if path["start_kind"] == "port":
        return "input port"
    if path["end_kind"] == "port":
        return "output port"
    return "register"


def class_table(stage, optimistic, reference_paths, stage_paths):
    """Endpoints beyond the limit by class, with the median change from the stage to sign-off."""
    lines = [f"{stage:<7} {'class':<13} {'count':>5}  {'worst':>7}  {'hold':>4}  {'skew':>6}  {'data':>6}"]
    for name in CLASSES:
        members = [(value, end) for value, end in optimistic if path_class(reference_paths.get(end)) == name]
        if not members:
            continue
        holds = sum(1 for _, end in members if end in reference_paths and reference_paths[end]["holds"] > 0)
        skew = data = ""
        paired = [end for _, end in members if stage_paths and end in stage_paths and end in reference_paths]
        if paired:
            # Launch later or capture earlier at sign-off counts as skew, the
            # rest of the arrival as data.
            skew = statistics.median((reference_paths[end]["launch"] - stage_paths[end]["launch"])
                                     - (reference_paths[end]["required"] - stage_paths[end]["required"])
                                     for end in paired)
            data = statistics.median(reference_paths[end]["data"] - stage_paths[end]["data"] for end in paired)
            skew, data = f"{skew:6.1f}", f"{data:6.1f}"
        lines.append(f"{stage:<7} {name:<13} {len(members):>5}  {max(members)[0]:>7.1f}  {holds:>4}  "
                     f"{skew:>6}  {data:>6}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Compare each stage's endpoint slack with sign-off's.")
    parser.add_argument("--signoff", required=True, help="extracted slack of the routed block")
    parser.add_argument("--synth", help="endpoint report of synthesis")
    parser.add_argument("--place")
    parser.add_argument("--cts")
    parser.add_argument("--route")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--write-endpoints", default=None,
                        help="write the worst sign-off endpoints to this file for the stage runs, and stop")
    args = parser.parse_args()

    try:
        settings = tcl_variables(args.settings)
        margins = {stage: float(settings[f"{stage}_setup_margin"]) for stage in STAGES}
        reference, _ = read_slacks(args.signoff)
        reference_paths = read_paths(args.signoff)
    except (CheckError, KeyError, ValueError) as error:
        print(f"FAIL  inputs: {error}")
        print("stage_margins: FAIL (could not run)")
        return 1

    worst = sorted(reference, key=reference.get)[:ENDPOINTS]
    if args.write_endpoints:
        Path(args.write_endpoints).write_text("".join(f"{name}\n" for name in worst))
        print(f"stage_margins: {len(worst)} endpoints written to {args.write_endpoints}")
        return 0 if len(worst) == ENDPOINTS else 1
    print(f"sign-off  {args.signoff}: {len(reference)} endpoints, worst {reference[worst[0]]:.1f} ps, "
          f"{len(worst)} judged")
    print(f"rule      stage slack - stage margin - sign-off slack at most {OPTIMISM_LIMIT_PS:.0f} ps "
          f"at every one of the {ENDPOINTS} worst sign-off endpoints")
    print(f"{'stage':<7} {'margin':>6}  {'matched':>7}  {'worst':>8}  {'mean':>7}  {'sd':>6}  {'median':>7}  "
          f"{'p90':>7}  {'max':>7}  result")

    faults = []
    notes = []
    tables = []
    if len(worst) < ENDPOINTS:
        faults.append(f"sign-off lists {len(worst)} endpoints, fewer than {ENDPOINTS}")
    for stage in STAGES:
        try:
            slacks, _ = read_slacks(getattr(args, stage))
        except CheckError as error:
            print(f"{stage:<7} {margins[stage]:>6.0f}  {'':>7}  {'':>8}  {'':>7}  {'':>6}  {'':>7}  {'':>7}  {'':>7}  FAIL")
            faults.append(f"{stage}: {error}")
            continue
        judged = worst
        if stage == "synth":
            stitched = [name for name in worst if name not in slacks and STITCHED_AT_PLACEMENT.fullmatch(name)]
            if stitched:
                judged = [name for name in worst if name not in stitched]
                notes.append(f"synth: {len(stitched)} scan outputs have no path before the chains are stitched "
                             f"and are judged from placement on: {' '.join(stitched)}")
        matched = [name for name in judged if name in slacks]
        if not matched:
            print(f"{stage:<7} {margins[stage]:>6.0f}  {0:>7}  {'':>8}  {'':>7}  {'':>6}  {'':>7}  {'':>7}  {'':>7}  FAIL")
            faults.append(f"{stage}: none of the sign-off endpoints is in its report")
            continue
        optimism = sorted(slacks[name] - margins[stage] - reference[name] for name in matched)
        beyond = [(slacks[name] - margins[stage] - reference[name], name) for name in matched
                  if slacks[name] - margins[stage] - reference[name] > OPTIMISM_LIMIT_PS]
        if beyond and reference_paths is not None:
            try:
                stage_paths = read_paths(getattr(args, stage)) if stage != "synth" else None
            except CheckError as error:
                faults.append(f"{stage}: {error}")
                stage_paths = None
            tables.extend(class_table(stage, beyond, reference_paths, stage_paths))
        mean = statistics.fmean(optimism)
        p90 = optimism[min(len(optimism) - 1, int(0.9 * len(optimism)))]
        over = sum(1 for value in optimism if value > OPTIMISM_LIMIT_PS)
        good = over == 0 and len(matched) == len(judged)
        print(f"{stage:<7} {margins[stage]:>6.0f}  {len(matched):>7}  {min(slacks[n] for n in matched):>8.1f}  "
              f"{mean:>7.1f}  {statistics.pstdev(optimism):>6.1f}  {statistics.median(optimism):>7.1f}  {p90:>7.1f}  {optimism[-1]:>7.1f}  "
              f"{'PASS' if good else 'FAIL'}")
        if len(matched) < len(judged):
            faults.append(f"{stage}: {len(judged) - len(matched)} of the sign-off endpoints are not in its report")
        if over:
            faults.append(f"{stage}: {over} endpoints optimistic by more than {OPTIMISM_LIMIT_PS:.0f} ps, "
                          f"up to {optimism[-1]:.1f} ps, net of its {margins[stage]:.0f} ps margin")
    if tables:
        print("Endpoints beyond the limit by the class of their sign-off path, with the median change from the stage")
        print("to sign-off of the clock skew (launch later or capture earlier) and of the data delay, in ps, and the")
        print("count with hold buffers on the path:")
        print("\n".join(tables))
    elif reference_paths is None:
        notes.append(f"no path file beside {args.signoff}: endpoints are not classed")
    for note in notes:
        print(f"NOTE  {note}")
    for fault in faults:
        print(f"FAIL  {fault}")
    print(f"stage_margins: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
