#!/usr/bin/env python3
# ==============================================================================
# reset_x.py  Four-state reset simulation of the outputs
# ==============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import CheckError, tcl_list, tcl_variables  # noqa: E402
from scan_shift import write_cell_models  # noqa: E402

BENCH = Path("tests/reset_x/reset_x_tb.sv")
BENCH_TOP = "reset_x_tb"
OUTPUTS = ["req_ready", "res_valid", "miss_valid", "fill_credit", "ring_out_valid",
           "res_quad", "miss_data", "ring_out_data", "scan_out"]
# The core leaves reset at the second clk edge after rst_n rises and takes its
# first transfer at the third (Texture Residency Unit Interface, section 7).
# Every output must be known from that edge on.
KNOWN_AFTER = 3
TIMEOUT_S = 600


def source_list(path):
    files = []
    for line in Path(path).read_text().splitlines():
        line = line.split("#", 1)[0].split("//", 1)[0].strip()
        if line:
            files.append(line)
    if not files:
        raise CheckError(f"no sources in {path}")
    for file in files:
        if not Path(file).is_file():
            raise CheckError(f"missing source {file}")
    return files


def main():
    parser = argparse.ArgumentParser(description="Run the unit from X through both resets and judge its outputs.")
    parser.add_argument("--files", default="rtl/files.f", help="RTL source list")
    parser.add_argument("--netlist", default=None, help="a netlist in place of the RTL")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--sim", default=os.environ.get("SIM", ""), help="simulator command line, from the Makefile")
    parser.add_argument("--work", default=None, help="scratch folder")
    args = parser.parse_args()

    design = Path(args.netlist) if args.netlist else Path(args.files)
    work = Path(args.work or f"build/reset_x/{'netlist_' + design.stem if args.netlist else 'rtl'}")
    log = work / "reset_x.log"
    try:
        if not args.sim:
            raise CheckError("no simulator command: give --sim or SIM")
        if not BENCH.is_file():
            raise CheckError(f"missing file {BENCH}")
        settings = tcl_variables(args.settings)
        tech = tcl_variables(Path(settings["tech_dir"]) / "tech.tcl")
        macro_models = sorted(Path("rtl/macros").glob("*.v"))
        if not macro_models:
            raise CheckError("no macro models in rtl/macros")
        if args.netlist:
            if not design.is_file():
                raise CheckError(f"missing file {design}")
            sources = [str(design)]
        else:
            sources = source_list(design)

        # The RTL's clock gates are kit cells, so both runs read the kit's models
        work.mkdir(parents=True, exist_ok=True)
        models = work / "cell_models.v"
        write_cell_models(tcl_list(tech["cell_models"]), models)
        (work / "files.f").write_text("\n".join([str(models), *map(str, macro_models), *sources, str(BENCH)]) + "\n")

        command = shlex.split(args.sim) + ["-f", str(work / "files.f"), "--top", BENCH_TOP,
                                           f"+known_after={KNOWN_AFTER}"]
        (work / "command.txt").write_text(shlex.join(command) + "\n")
        print(f"design    {design}")
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
    except (CheckError, KeyError, OSError) as error:
        print(f"FAIL  inputs: {error}")
        print("reset_x: FAIL (could not run)")
        return 1
    except subprocess.TimeoutExpired:
        print(f"FAIL  the simulation ran past {TIMEOUT_S} s (see {log})")
        print("reset_x: FAIL (could not run)")
        return 1

    # Bench lines and the design's own assertions
    rows = {}
    phases = {}
    faults = []
    passed_line = False
    ready_after = None
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith("ERROR:") and str(BENCH) not in line:
            faults.append(f"assertion: {line[7:].strip()}")
            continue
        if not line.startswith("RESETX "):
            continue
        output = re.fullmatch(r"RESETX OUTPUT (\w+) control ([01]) unknown (\d+) last_unknown (-?\d+) "
                              r"high_in_reset (\d+)", line)
        phase = re.fullmatch(r"RESETX PHASES((?: \w+ \d+)+)", line)
        ready = re.fullmatch(r"RESETX READY release (-?\d+) core_release (-?\d+) core_first (-?\d+) "
                             r"ring_last (-?\d+)", line)
        if output:
            rows[output.group(1)] = [int(value) for value in output.groups()[1:]]
        elif phase:
            values = phase.group(1).split()
            phases = {name: int(value) for name, value in zip(values[0::2], values[1::2])}
        elif ready:
            ready_after = [int(value) for value in ready.groups()]
        elif line == "RESETX PASS":
            passed_line = True
        elif line.startswith("RESETX FAIL "):
            faults.append(line[12:])
        else:
            faults.append(f"unparsed line: {line}")
    if result.returncode != 0:
        faults.append(f"simulator exit {result.returncode}")
    if set(rows) != set(OUTPUTS):
        faults.append(f"bench reported outputs {sorted(rows)}, expected {sorted(OUTPUTS)}")
    for name in ("reset", "release", "core_reset", "core_release", "ring_reset", "ring_release", "both_reset",
                 "core_first", "ring_last", "end"):
        if name not in phases:
            faults.append(f"bench did not report the cycle of {name}")

    # The core reset alone must meet req_ready high, or its check of the
    # outputs falling at once has nothing to see.
    if ready_after is None:
        faults.append("bench did not report the rise of req_ready")
    elif min(ready_after[0], ready_after[1], ready_after[3]) < 0:
        faults.append("req_ready did not rise after each release of rst_n")
    if phases:
        print("cycles    " + ", ".join(f"{name} {value}" for name, value in phases.items()))
    if ready_after:
        print(f"req_ready rose {ready_after[0]} cycles after the release of both resets, "
              f"{ready_after[1]} after the core reset alone, and {ready_after[3]} after ring_rst_n "
              f"released last, with the core out of reset for its sweep")
    print(f"rule      control outputs known and low from the second edge of their own clock after a reset "
          f"is asserted, and known after; data outputs are counted from edge {KNOWN_AFTER} after the release of "
          f"both but not judged, since their valid qualifies them")
    print(f"{'output':<15} {'kind':<8} {'unknown':>8}  {'last unknown':>12}  {'high in reset':>13}  result")
    failed = 0
    for name in OUTPUTS:
        if name not in rows:
            print(f"{name:<15} {'':<8} {'':>8}  {'':>12}  {'':>13}  FAIL")
            failed += 1
            continue
        control, unknown, last, high = rows[name]
        good = not control or (unknown == 0 and high == 0)
        failed += not good
        verdict_text = ("PASS" if good else "FAIL") if control else "not judged"
        print(f"{name:<15} {'control' if control else 'data':<8} {unknown:>8}  {last:>12}  {high:>13}  "
              f"{verdict_text}")
    for fault in faults[:12]:
        print(f"FAIL  {fault}")
    if len(faults) > 12:
        print(f"FAIL  and {len(faults) - 12} more (see {log})")
    verdict = not failed and not faults and passed_line
    print(f"reset_x: {'PASS' if verdict else 'FAIL'} ({len(OUTPUTS) - failed} of {len(OUTPUTS)} outputs, log {log})")
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
