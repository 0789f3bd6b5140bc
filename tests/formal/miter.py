#!/usr/bin/env python3
# =============================================================================
# miter.py  Equivalence proof of one unit against a changed copy
# =============================================================================

import argparse
import json
import os
import re
import subprocess
import sys

root = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))

# ------------------------------------------------------------------------------
# Arguments
# ------------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--name", required=True)
parser.add_argument("--unit", required=True)
parser.add_argument("--file", required=True)
parser.add_argument("--line", type=int, required=True)
parser.add_argument("--old", required=True)
parser.add_argument("--new", required=True)
parser.add_argument("--expect", choices=["equal", "differ"], required=True)
parser.add_argument("--timeout", type=int, default=600)
parser.add_argument("--out", default=os.path.join(root, "build", "formal"))
args = parser.parse_args()

work = os.path.join(args.out, args.name)
os.makedirs(work, exist_ok=True)

with open(os.path.join(root, "design.json")) as handle:
    design = json.load(handle)
sources = [os.path.join(root, name) for name in design["files"]]

# ------------------------------------------------------------------------------
# Changed copy of the unit
# ------------------------------------------------------------------------------

# The changed copy is the unit's own file with the module renamed and one
# expression on one line replaced, which must occur exactly once there.
with open(os.path.join(root, args.file)) as handle:
    lines = handle.read().split("\n")
target = lines[args.line - 1]
if target.count(args.old) != 1:
    sys.exit(f"miter: '{args.old}' is not found exactly once on {args.file}:{args.line}")
lines[args.line - 1] = target.replace(args.old, args.new)
text = "\n".join(lines)
text, renamed = re.subn(rf"\bmodule\s+{args.unit}\b", f"module {args.unit}_changed", text)
if renamed != 1:
    sys.exit(f"miter: module {args.unit} not found in {args.file}")
changed = os.path.join(work, f"{args.unit}_changed.sv")
with open(changed, "w") as handle:
    handle.write(text)

# ------------------------------------------------------------------------------
# Ports of the unit
# ------------------------------------------------------------------------------

model = os.path.join(root, "tests", "formal", "clock_gate_cell.v")
slang = f"read_slang --top {args.unit} --top {args.unit}_changed --ignore-timing --ignore-assertions " + " ".join(sources + [changed])

ports_json = os.path.join(work, "ports.json")
result = subprocess.run(["yosys", "-q", "-p", f"read_verilog -sv {model}; {slang}; hierarchy; proc; write_json {ports_json}"],
                        cwd=work, capture_output=True, text=True)
if result.returncode != 0:
    sys.stderr.write(result.stdout[-4000:] + result.stderr[-4000:])
    sys.exit("miter: reading the unit failed")
with open(ports_json) as handle:
    ports = json.load(handle)["modules"][args.unit]["ports"]

# ------------------------------------------------------------------------------
# Miter
# ------------------------------------------------------------------------------

# Both copies start from the same state and see the same inputs. Outputs are
# compared in every step with rst_n high once a clk edge has sampled rst_n low,
# because every unit that reads them is reset by the same rst_n. scan_en is
# held low, as in functional mode.
declarations = []
gold_connections = []
changed_connections = []
checks = []
for name, port in ports.items():
    width = len(port["bits"])
    vector = f"[{width - 1}:0] " if width > 1 else ""
    if port["direction"] == "input":
        if name in ("clk", "rst_n"):
            gold_connections.append(f".{name}({name})")
            changed_connections.append(f".{name}({name})")
        elif name == "scan_en":
            gold_connections.append(".scan_en(1'b0)")
            changed_connections.append(".scan_en(1'b0)")
        else:
            declarations.append(f"  input wire {vector}{name},")
            gold_connections.append(f".{name}({name})")
            changed_connections.append(f".{name}({name})")
    else:
        declarations.append(f"  output wire {vector}gold_{name},")
        declarations.append(f"  output wire {vector}changed_{name},")
        gold_connections.append(f".{name}(gold_{name})")
        changed_connections.append(f".{name}(changed_{name})")
        checks.append(f"      assert (gold_{name} == changed_{name});")

top = "\n".join([
    "module miter (",
    "  input wire clk,",
    "  input wire rst_n,",
    *declarations,
    "  output reg primed",
    ");",
    "",
    "  initial primed = 1'b0;",
    "",
    "  always @(posedge clk)",
    "    if (!rst_n)",
    "      primed <= 1'b1;",
    "",
    f"  {args.unit} gold (",
    "    " + ",\n    ".join(gold_connections),
    "  );",
    "",
    f"  {args.unit}_changed changed (",
    "    " + ",\n    ".join(changed_connections),
    "  );",
    "",
    "  always @*",
    "    if (primed && rst_n) begin",
    *checks,
    "    end",
    "",
    "endmodule",
    "",
])
with open(os.path.join(work, "miter.v"), "w") as handle:
    handle.write(top)

# ------------------------------------------------------------------------------
# Proof
# ------------------------------------------------------------------------------

# The units' own assertions are removed, because the miter's inputs are free.
# Registers without a reset start at zero in both copies, so that a value
# that the reset leaves alone is the same in both.
script = f"""[options]
mode prep
multiclock on

[engines]
none

[script]
read_verilog -sv {model}
{slang}
chformal -remove
read_verilog -formal {os.path.join(work, "miter.v")}
prep -top miter
setundef -undriven -anyseq
setundef -init -zero
"""
with open(os.path.join(work, "miter.sby"), "w") as handle:
    handle.write(script)

log = open(os.path.join(work, "proof.log"), "w")


def run(command, limit):
    try:
        result = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=limit)
    except subprocess.TimeoutExpired:
        log.write(f"timed out: {command}\n")
        return None
    log.write(result.stdout + result.stderr)
    log.flush()
    return result


# Model with the clock gates' latches and the gated flops on one global clock
model_il = os.path.join(work, "miter", "model", "design_prep.il")
result = run(["sby", "-f", "miter.sby"], args.timeout)
if result is None or not os.path.exists(model_il):
    sys.exit(f"{args.name}: the model was not built, see {work}/proof.log")

aiger = os.path.join(work, "miter.aig")
result = run(["yosys", "-q", "-p",
              f"read_rtlil {model_il}; flatten; setundef -undriven -anyseq; delete -output; opt -fast; "
              f"techmap; opt -fast; memory_map -formal; formalff -clk2ff -ff2anyinit; simplemap; dffunmap; "
              f"aigmap; opt_clean; write_aiger -B -zinit {aiger}"], args.timeout)
if result is None or result.returncode != 0:
    sys.exit(f"{args.name}: the AIG was not written, see {work}/proof.log")

# Signal correspondence first, which merges the registers that the change
# leaves equal. If no register is left, the miter output is combinational and
# a SAT call decides it, otherwise PDR runs on what is left.
# Every compared output must reach the AIG as a property of its own
result = run(["yosys-abc", "-c", f"read_aiger {aiger}; print_stats"], args.timeout)
counts = re.search(r"i/o\s*=\s*\d+/\s*(\d+)", result.stdout if result else "")
if not counts or int(counts.group(1)) != len(checks):
    sys.exit(f"{args.name}: the AIG holds {counts.group(1) if counts else 'no'} properties for {len(checks)} outputs")

status = None
result = run(["yosys-abc", "-c", f"read_aiger {aiger}; strash; orpos; scorr; print_stats"], args.timeout)
if result is not None:
    stats = re.search(r"lat\s*=\s*(\d+)", result.stdout.split("scorr")[-1])
    if stats and int(stats.group(1)) == 0:
        result = run(["yosys-abc", "-c", f"read_aiger {aiger}; strash; orpos; scorr; dsat"], args.timeout)
        if result is not None and "UNSATISFIABLE" in result.stdout:
            status = "PASS"
        elif result is not None and "SATISFIABLE" in result.stdout:
            status = "FAIL"
    elif stats:
        result = run(["yosys-abc", "-c", f"read_aiger {aiger}; strash; orpos; scorr; pdr -T {args.timeout}"],
                     args.timeout + 60)
        if result is not None and "Property proved" in result.stdout:
            status = "PASS"
        elif result is not None and re.search(r"was asserted in frame", result.stdout):
            status = "FAIL"
log.close()

verdict = {"PASS": "equal", "FAIL": "differ"}.get(status)
print(f"{args.name}: {args.unit} {args.file}:{args.line}: proof {status or 'ended without a status'}, "
      f"expected {args.expect}")
if verdict is None:
    sys.exit(f"{args.name}: undecided, see {work}/proof.log")
if verdict != args.expect:
    sys.exit(f"{args.name}: the copies {verdict}, where they were expected to be {args.expect}")
