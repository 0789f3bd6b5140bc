#!/usr/bin/env python3
# ==============================================================================
# eqcheck_job.py  Inputs and job file for eqcheck
# ==============================================================================

import argparse
import os
import re
import shutil
import sys
from pathlib import Path

# Cells without logic that the layout adds; eqcheck has no Liberty for them.
PHYSICAL = re.compile(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\)\s*;\s*$", re.M)

# Spare cells, whose gates drive nothing and whose flops only the scan chains
# read. eqcheck's 'unread: spare' serves only a design whose every register
# has a reset (it refused this one: candidate-lacks-reset), so the copy leaves
# them out, and the scan output of a spare flop is tied low in their place.
# The chain flop behind it reads that tie only with scan_en high, which the
# job holds low.
SPARE = re.compile(r"^\s*\w+\s+\\?spare_\S*\s*\((.*?)\);[ \t]*\n", re.M | re.S)
SCAN_OUTPUT = re.compile(r"\.QN\s*\(\s*(\\\S+\s|[^\s()]+)\s*\)")


def fail(message):
    sys.stderr.write(f"eqcheck_job: {message}\n")
    sys.exit(1)


def netlist_copy(source, target, removed_port, top):
    text = Path(source).read_text()
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        fail(f"module {top} not found in {source}")
    ports = [port.strip() for port in header.group(1).split(",")]
    if removed_port not in ports:
        fail(f"{source} has no port {removed_port}")
    kept = ", ".join(port for port in ports if port != removed_port)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # The port's net stays as a wire, so its drivers still connect.
    declaration = re.compile(r"\boutput\s+(\[[^\]]*\]\s*)?" + re.escape(removed_port) + r"\s*;")
    text, count = declaration.subn(lambda match: f"wire {match.group(1) or ''}{removed_port};", text, count=1)
    if count != 1:
        fail(f"no output declaration of {removed_port} in {source}")

    text, dropped = PHYSICAL.subn("", text)
    tied = []

    def drop_spare(match):
        output = SCAN_OUTPUT.search(match.group(1))
        if output:
            tied.append(output.group(1).strip())
        return ""

    text, spares = SPARE.subn(drop_spare, text)
    if tied:
        end = text.rindex("endmodule")
        text = text[:end] + "".join(f" assign {net} = 1'b0;\n" for net in tied) + text[end:]
    Path(target).write_text(text)
    return dropped, spares


def main():
    parser = argparse.ArgumentParser(description="Prepare an eqcheck job.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--reference", required=True, help="written by gatesyn ref")
    parser.add_argument("--stages", required=True, help="synthesis stages, as hints")
    parser.add_argument("--libs", required=True, help="file with one Liberty path a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=3600)
    args = parser.parse_args()

    # eqcheck refuses links on its paths, and inputs in its own folder.
    work = Path(os.path.realpath(args.out))
    inputs = work / "in"
    if inputs.exists():
        shutil.rmtree(inputs)
    inputs.mkdir(parents=True)

    for path in (args.netlist, args.reference, args.reference + ".boxes", args.libs):
        if not Path(path).is_file():
            fail(f"missing {path}")
    if not Path(args.stages).is_dir():
        fail(f"missing {args.stages}")

    shutil.copy(args.reference, inputs / "ref.v")
    shutil.copy(args.reference + ".boxes", inputs / "ref.v.boxes")
    dropped, spares = netlist_copy(args.netlist, inputs / "net.v", args.remove_port, args.top)
    shutil.copytree(args.stages, inputs / "stages")

    libraries = [os.path.realpath(line.strip()) for line in Path(args.libs).read_text().splitlines()
                 if line.strip() and not line.startswith("#")]
    for library in libraries:
        if not Path(library).is_file():
            fail(f"missing Liberty {library}")

    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        "liberty_files: [" + ", ".join(f"'{library}'" for library in libraries) + "]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: ['clk', 'ring_clk']",
        "control_rule: off",
        "constants: {scan_en: 0}",
        "hints: ['in/stages']",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "",
    ]
    (work / "job.yaml").write_text("\n".join(job))
    print(f"eqcheck_job: {work}/job.yaml, {dropped} physical cells and {spares} spare cells left out of the netlist copy")


if __name__ == "__main__":
    main()
