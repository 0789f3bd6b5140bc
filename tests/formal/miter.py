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
import time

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
parser.add_argument("--parent", action="append", default=[])
parser.add_argument("--source", action="append", default=[])
parser.add_argument("--model", action="append", default=[])
parser.add_argument("--clock-gates", choices=["latches", "enables"], default="latches")
parser.add_argument("--bmc", type=int, default=0)
parser.add_argument("--bmc-start", type=int, default=0)
parser.add_argument("--tie", action="append", default=[])
parser.add_argument("--wall", type=int, default=0)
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

# The changed copy is the changed module's own file with the module renamed and
# one expression on one line replaced, which must occur exactly once there.
# Where the unit holds that module further down, each file on the way (given
# with --parent, the unit's first) is copied with its module renamed and its
# one instance of the next module on the way renamed too.
def read_lines(name):
    with open(os.path.join(root, name)) as handle:
        return handle.read().split("\n")


def module_name(name, text):
    found = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if len(found) != 1:
        sys.exit(f"miter: {name} does not hold exactly one module")
    return found[0]


lines = read_lines(args.file)
target = lines[args.line - 1]
if target.count(args.old) != 1:
    sys.exit(f"miter: '{args.old}' is not found exactly once on {args.file}:{args.line}")
lines[args.line - 1] = target.replace(args.old, args.new)

chain = [(name, "\n".join(read_lines(name))) for name in args.parent] + [(args.file, "\n".join(lines))]
modules = [module_name(name, text) for name, text in chain]
if modules[0] != args.unit:
    sys.exit(f"miter: the unit {args.unit} is not the module of {chain[0][0]}")

changed_files = []
for index, (name, text) in enumerate(chain):
    text, renamed = re.subn(rf"\bmodule\s+{modules[index]}\b", f"module {modules[index]}_changed", text)
    if renamed != 1:
        sys.exit(f"miter: module {modules[index]} not found in {name}")
    if index + 1 < len(chain):
        child = modules[index + 1]
        text, renamed = re.subn(rf"^(\s*){child}(?=\s*(#|\w+\s*\())", rf"\g<1>{child}_changed", text, flags=re.M)
        if renamed != 1:
            sys.exit(f"miter: {name} does not hold exactly one instance of {child}")
    changed = os.path.join(work, f"{modules[index]}_changed.sv")
    with open(changed, "w") as handle:
        handle.write(text)
    changed_files.append(changed)

# ------------------------------------------------------------------------------
# Ports of the unit
# ------------------------------------------------------------------------------

# Cell and macro models replace the library's cells and the macros' own
# simulation models, which hold unknown values that a proof cannot take
models = [os.path.join(root, "tests", "formal", "clock_gate_cell.v")] + [os.path.join(root, name) for name in args.model]
model = " ".join(models)
sources += [os.path.join(root, name) for name in args.source]

# The resolve unit uses its completion signals ahead of their declarations,
# which the reader refuses unless it is told to allow it
slang = f"read_slang --top {args.unit} --top {args.unit}_changed --ignore-timing --ignore-assertions --allow-use-before-declare " + " ".join(sources + changed_files)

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
# held low, as in functional mode. Inputs given with --tie are held low too,
# which narrows a search for a difference and leaves an equal result
# unproved for other values of them.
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
        elif name == "scan_en" or name in args.tie:
            gold_connections.append(f".{name}('0)")
            changed_connections.append(f".{name}('0)")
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

log = open(os.path.join(work, "proof.log"), "w")
started = time.monotonic()


# A step's limit is cut to what is left of the whole proof's wall time
def run(command, limit):
    if args.wall:
        limit = min(limit, args.wall - (time.monotonic() - started))
        if limit <= 0:
            log.write(f"wall time spent before: {command}\n")
            return None
    try:
        result = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=limit)
    except subprocess.TimeoutExpired:
        log.write(f"timed out: {command}\n")
        return None
    log.write(result.stdout + result.stderr)
    log.flush()
    return result


# Model with the clock gates' latches and the gated flops on one global clock
def latch_model():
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

    model_il = os.path.join(work, "miter", "model", "design_prep.il")
    result = run(["sby", "-f", "miter.sby"], args.timeout)
    if result is None or not os.path.exists(model_il):
        sys.exit(f"{args.name}: the model was not built, see {work}/proof.log")

    # The clock samples start at zero, as every register does, so that both
    # copies see the same first edge
    result = run(["yosys", "-q", "-p",
                  f"read_rtlil {model_il}; flatten; formalff -anyinit2ff; setundef -init -zero; "
                  f"setundef -undriven -anyseq; delete -output; opt -fast; "
                  f"techmap; opt -fast; memory_map -formal; setundef -init -zero; formalff -clk2ff -ff2anyinit; simplemap; dffunmap; "
                  f"aigmap; opt_clean; write_aiger -B -zinit -ywmap {witness_map} {aiger}"], args.timeout)
    if result is None or result.returncode != 0:
        sys.exit(f"{args.name}: the AIG was not written, see {work}/proof.log")


# Model with each clock gate turned into the enable of the flops that it
# clocks, sampled at the clk edge as the gate's latch would hold it. Each step
# is then one clk cycle, which halves the steps of a large unit.
def enable_model():
    stub = os.path.join(work, "clock_gate_stub.v")
    with open(stub, "w") as handle:
        handle.write("(* blackbox *)\nmodule ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);\nendmodule\n")
    models = " ".join([stub] + [os.path.join(root, name) for name in args.model])
    front_il = os.path.join(work, "front.il")
    result = run(["yosys", "-q", "-p",
                  f"read_verilog -sv {models}; {slang}; chformal -remove; "
                  f"read_verilog -formal {os.path.join(work, 'miter.v')}; hierarchy -top miter; proc; flatten; opt_clean; "
                  f"write_rtlil {front_il}"], args.timeout)
    if result is None or result.returncode != 0:
        sys.exit(f"{args.name}: the unit was not read, see {work}/proof.log")

    with open(front_il) as handle:
        text = handle.read()
    cell_pattern = re.compile(r"  cell (\S+) (\S+)\n(.*?)  end\n", re.S)
    port_pattern = re.compile(r"    connect \\(\w+) (.+)\n")
    gates = {}
    for cell in cell_pattern.finditer(text):
        if cell.group(1) == "\\ICGx1_ASAP7_75t_R":
            ports = dict(port_pattern.findall(cell.group(3)))
            gates[ports["GCLK"]] = ports
    if any(ports["CLK"] in gates for ports in gates.values()):
        sys.exit(f"{args.name}: a clock gate is clocked by another")

    wires = []
    cells = []
    enables = {}

    def convert(cell):
        kind, name, body = cell.groups()
        if kind == "\\ICGx1_ASAP7_75t_R":
            return ""
        clock = re.search(r"    connect \\CLK (.+)\n", body)
        if not clock or clock.group(1) not in gates:
            return cell.group(0)
        if kind != "$dff" or not re.search(r"CLK_POLARITY 1('1)?\n", body):
            sys.exit(f"{args.name}: {kind} {name} on a gated clock cannot take an enable")
        gated = clock.group(1)
        if gated not in enables:
            enables[gated] = f"$gate_enable${len(enables)}"
            ports = gates[gated]
            wires.append(f"  wire {enables[gated]}\n")
            cells.append(f"  cell $or $gate_or${len(enables)}\n"
                         "    parameter \\A_SIGNED 0\n    parameter \\A_WIDTH 1\n"
                         "    parameter \\B_SIGNED 0\n    parameter \\B_WIDTH 1\n    parameter \\Y_WIDTH 1\n"
                         f"    connect \\A {ports['ENA']}\n    connect \\B {ports['SE']}\n    connect \\Y {enables[gated]}\n  end\n")
        body = body.replace(f"    connect \\CLK {gated}\n",
                            f"    connect \\CLK {gates[gated]['CLK']}\n    connect \\EN {enables[gated]}\n")
        return f"  cell $dffe {name}\n    parameter \\EN_POLARITY 1\n{body}  end\n"

    text = cell_pattern.sub(convert, text)

    # A gated clock that still reaches a cell would be left undriven
    clocks = set(gates)
    for alias, signal in re.findall(r"(?m)^  connect (\S+) (\S+)$", text):
        if signal in gates:
            clocks.add(alias)
    for cell in cell_pattern.finditer(text):
        for port, signal in port_pattern.findall(cell.group(3)):
            if signal in clocks:
                sys.exit(f"{args.name}: gated clock {signal} still reaches {cell.group(2)}")

    header = "\nmodule \\miter\n"
    start = text.index(header) + len(header)
    text = text[:start] + "".join(wires) + text[start:]
    end = text.index("\nend\n", start) + 1
    text = text[:end] + "".join(cells) + text[end:]
    gated_il = os.path.join(work, "gated.il")
    with open(gated_il, "w") as handle:
        handle.write(text)
    log.write(f"{len(gates)} clock gates turned into enables of {len(enables)} flop groups\n")

    # Unknown values that the reader leaves, such as the result of an index
    # out of range, are taken as zero in both copies
    result = run(["yosys", "-q", "-p",
                  f"read_rtlil {gated_il}; hierarchy -top miter; chformal -lower; setundef -undriven -anyseq; "
                  f"opt -fast; memory -nomap; opt -fast; memory_map -formal; setundef -init -zero; formalff -clk2ff; "
                  f"opt -fast; delete -output; techmap; opt -fast; setundef -zero; simplemap; dffunmap; aigmap; opt_clean; "
                  f"write_aiger -B -zinit -ywmap {witness_map} {aiger}"], args.timeout)
    if result is None or result.returncode != 0:
        sys.exit(f"{args.name}: the AIG was not written, see {work}/proof.log")


aiger = os.path.join(work, "miter.aig")
witness_map = os.path.join(work, "miter.ywa")
if args.clock_gates == "latches":
    latch_model()
else:
    enable_model()

# Every compared output must reach the AIG as a property of its own
result = run(["yosys-abc", "-c", f"read_aiger {aiger}; print_stats"], args.timeout)
counts = re.search(r"i/o\s*=\s*\d+/\s*(\d+)", result.stdout if result else "")
if not counts or int(counts.group(1)) != len(checks):
    sys.exit(f"{args.name}: the AIG holds {counts.group(1) if counts else 'no'} properties for {len(checks)} outputs")

# The differing output and the inputs that are not zero in each cycle of
# the trace, written beside the log
def describe(output, frame, trace):
    with open(witness_map) as handle:
        symbols = json.load(handle)
    with open(os.path.join(work, "miter.v")) as handle:
        miter_lines = handle.read().split("\n")
    assert_line = int(re.search(r":(\d+)\$", symbols["asserts"][output][0]).group(1))
    port = re.search(r"gold_(\w+) ==", miter_lines[assert_line - 1]).group(1)
    with open(trace) as handle:
        frames = [line.strip() for line in handle if len(line.strip()) == symbols["input_count"]]
    lines = [f"{port} differs in cycle {frame}"]
    for cycle, bits in enumerate(frames[:frame + 1]):
        values = {}
        for entry in symbols["inputs"]:
            if bits[entry["input"]] == "1":
                name = entry["path"][0].lstrip("\\")
                values[name] = values.get(name, 0) | (1 << entry["offset"])
        lines.append(f"cycle {cycle}: " + " ".join(f"{name}=0x{value:x}" for name, value in sorted(values.items())))
    with open(os.path.join(work, "counterexample.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{args.name}: {lines[0]}, trace in {work}/counterexample.txt")


status = None
if args.bmc:
    # BMC to the given depth first, then signal correspondence and a SAT call
    # or PDR on what is left. BMC checks from --bmc-start on, so that the
    # cycles before a known depth are unrolled but not solved one by one.
    trace = os.path.join(work, "trace.aiw")
    result = run(["yosys-abc", "-c", f"read_aiger {aiger}; strash; bmc3 -S {args.bmc_start} -F {args.bmc} -T {args.timeout}; write_cex -a {trace}"],
                 args.timeout + 60)
    failed = re.search(r"Output (\d+) of miter .* was asserted in frame (\d+)", result.stdout if result else "")
    if failed:
        status = "FAIL"
        describe(int(failed.group(1)), int(failed.group(2)), trace)
    if status is None:
        reduced = os.path.join(work, "reduced.aig")
        result = run(["yosys-abc", "-c", f"read_aiger {aiger}; strash; orpos; scorr; print_stats; write_aiger {reduced}"],
                     args.timeout)
        stats = re.search(r"lat\s*=\s*(\d+)", result.stdout.split("scorr")[-1]) if result is not None else None
        if stats and os.path.exists(reduced):
            log.write(f"registers left after signal correspondence: {stats.group(1)}\n")
            engine = "dsat" if int(stats.group(1)) == 0 else f"pdr -T {args.timeout}"
            result = run(["yosys-abc", "-c", f"read_aiger {reduced}; {engine}"], args.timeout + 60)
            if result is not None and ("UNSATISFIABLE" in result.stdout or "Property proved" in result.stdout):
                status = "PASS"
            elif result is not None and ("SATISFIABLE" in result.stdout or re.search(r"was asserted in frame", result.stdout)):
                status = "FAIL"
else:
    # Signal correspondence first, which merges the registers that the change
    # leaves equal. If no register is left, the miter output is combinational
    # and a SAT call decides it, otherwise PDR runs on what is left.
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

# With tied inputs only a difference is a decided result
if status == "PASS" and args.tie:
    log.write("equal only with the tied inputs held low\n")
    status = None
log.close()

verdict = {"PASS": "equal", "FAIL": "differ"}.get(status)
print(f"{args.name}: {args.unit} {args.file}:{args.line}: proof {status or 'ended without a status'}, "
      f"expected {args.expect}")
if verdict is None:
    sys.exit(f"{args.name}: undecided, see {work}/proof.log")
if verdict != args.expect:
    sys.exit(f"{args.name}: the copies {verdict}, where they were expected to be {args.expect}")
