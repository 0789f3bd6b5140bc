#!/usr/bin/env python3
# ==============================================================================
# netlist_patch.py  Functional patch from two synthesized netlists
# ==============================================================================

"""Writes the cells and connections that turn a routed layout of the start
netlist into one of the new netlist, as a Tcl file for the layout tool.

Every register D pin, clock gate pin, macro input and output port of the new
netlist is compared with the start netlist by simulation: both netlists are
evaluated on the same random values of every register, port and macro output,
and a sink whose values differ has changed. Synthesis restructures much of the
logic after a small change, so the structure alone would find thousands of
sinks changed; simulation can miss a change that few values show, which the
equivalence check of the finished layout then finds. A changed or new sink is
rebuilt from the new netlist. Each net of the rebuilt cone reuses a net of the
layout whose start cone has the same structure (buffers looked through, cells
compared by function), where the layout still holds the cell that drives it;
the rest of the cone is copied as new cells.
"""

import argparse
import gzip
import hashlib
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bhd][0-9a-fA-F]+|[().,;\[\]:]")


def fail(message):
    sys.stderr.write(f"netlist_patch: {message}\n")
    sys.exit(1)


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+", "", name)


# ------------------------------------------------------------------------------
# Netlist reading
# ------------------------------------------------------------------------------

class Netlist:
    def __init__(self, path, top, macro_outputs):
        self.path = path
        self.cells = {}          # instance -> master
        self.pins = {}           # instance -> {pin: net}
        self.driver = {}         # net -> (instance, pin) or ("port", name)
        self.loads = defaultdict(list)
        self.inputs = set()
        self.outputs = set()
        self.macro_outputs = macro_outputs
        self.read(top)

    def read(self, top):
        text = Path(self.path).read_text()
        text = re.sub(r"//[^\n]*", "", text)
        start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
        if not start:
            fail(f"module {top} not found in {self.path}")
        end = text.find("endmodule", start.end())
        body = text[start.end():end]
        body = body[body.index(";") + 1:]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output", "wire", "inout"):
                self.declare(words[0], words[1] if len(words) > 1 else "")
                continue
            if words[0] == "assign":
                fail(f"assign statements are not read: {statement[:80]}")
            self.instance(statement)
        for instance, pins in self.pins.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                if self.is_output(instance, pin):
                    if net in self.driver:
                        fail(f"net {net} has two drivers in {self.path}")
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
        for port in self.inputs:
            self.driver[port] = ("port", port)

    def declare(self, kind, text):
        text = text.strip()
        match = re.match(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*(.*)", text)
        names = []
        if match:
            high, low, rest = int(match.group(1)), int(match.group(2)), match.group(3)
            for name in rest.split(","):
                name = clean(name)
                for bit in range(min(high, low), max(high, low) + 1):
                    names.append(f"{name}[{bit}]")
        else:
            names = [clean(name) for name in text.split(",") if name.strip()]
        if kind == "input":
            self.inputs.update(names)
        elif kind == "output":
            self.outputs.update(names)

    def instance(self, statement):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            fail(f"unread statement in {self.path}: {statement[:80]}")
        master, name, connections = match.group(1), clean(match.group(2)), match.group(3)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", connections):
            net = net.strip()
            if net.startswith("{"):
                # A bus pin, most significant bit first
                bits = [clean(bit) for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                continue
            ranged = re.match(r"(\S+?)\s*\[(\d+):(\d+)\]$", net)
            if ranged:
                high, low = int(ranged.group(2)), int(ranged.group(3))
                for offset, bit in enumerate(range(low, high + 1)):
                    pins[f"{pin}[{offset}]"] = f"{clean(ranged.group(1))}[{bit}]"
                continue
            pins[pin] = clean(net) if net else None
        self.cells[name] = master
        self.pins[name] = pins

    def is_output(self, instance, pin):
        master = self.cells[instance]
        if master in self.macro_outputs:
            return pin.split("[")[0] in self.macro_outputs[master]
        return pin in OUTPUT_PINS


# ------------------------------------------------------------------------------
# Cell classes
# ------------------------------------------------------------------------------

def family(master):
    name = re.sub(r"_ASAP7_75t_\w+$", "", master)
    return re.sub(r"xp?\d+(p\d+)?(_\w+)?$", "", name)


def is_register(master):
    return family(master) in ("DFFHQN", "DFFHQ", "SDFH", "SDFL", "DFFLQN", "DFFLQ")


def is_buffer(master):
    return family(master) in ("BUF", "HB1", "HB2", "HB3", "HB4")


def register_base(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


# ------------------------------------------------------------------------------
# Structural digests
# ------------------------------------------------------------------------------

class Digests:
    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def net(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            pending = [n for n in self.inputs_of(current) if n not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            self.memo[current] = self.compute(current)
            stack.pop()
        return self.memo[net]

    def inputs_of(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None or driver[0] == "port":
            return []
        instance, pin = driver
        master = self.netlist.cells[instance]
        if is_register(master) or master in self.netlist.macro_outputs or family(master) in ("ICG", "TIEHI", "TIELO"):
            return []
        return [n for p, n in self.netlist.pins[instance].items()
                if n is not None and not self.netlist.is_output(instance, p)]

    def compute(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None:
            return digest(("undriven", net))
        if driver[0] == "port":
            return digest(("port", net))
        instance, pin = driver
        master = self.netlist.cells[instance]
        kind = family(master)
        if is_register(master):
            return digest(("register", register_base(instance), pin))
        if master in self.netlist.macro_outputs:
            return digest(("macro", instance, pin))
        if kind == "ICG":
            return digest(("gate", instance))
        if kind in ("TIEHI", "TIELO"):
            return digest(("constant", kind))
        pins = self.netlist.pins[instance]
        if is_buffer(master):
            return self.memo[pins["A"]]
        inputs = tuple(sorted((p, self.memo[n]) for p, n in pins.items()
                              if n is not None and not self.netlist.is_output(instance, p)))
        return digest((kind, pin, inputs))


class Values:
    """Bit-parallel simulation: each net holds one bit for each random pattern."""

    def __init__(self, netlist, functions, patterns):
        self.netlist = netlist
        self.functions = functions
        self.mask = (1 << patterns) - 1
        self.patterns = patterns
        self.memo = {}
        self.digests = Digests(netlist)

    def leaf(self, key):
        seed = int(hashlib.sha256(repr(key).encode()).hexdigest(), 16)
        state = random.Random(seed)
        return state.getrandbits(self.patterns)

    def net(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            pending = [n for n in self.digests.inputs_of(current) if n not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            self.memo[current] = self.compute(current)
            stack.pop()
        return self.memo[net]

    def compute(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None:
            fail(f"net {net} of {self.netlist.path} has no driver")
        if driver[0] == "port":
            return self.leaf(("port", net))
        instance, pin = driver
        master = self.netlist.cells[instance]
        kind = family(master)
        if is_register(master):
            return self.leaf(("register", register_base(instance), pin))
        if master in self.netlist.macro_outputs:
            return self.leaf(("macro", instance, pin))
        if kind == "ICG":
            return self.leaf(("gate", instance))
        if kind == "TIEHI":
            return self.mask
        if kind == "TIELO":
            return 0
        function = self.functions.get((master, pin))
        if function is None:
            fail(f"no function for {master}/{pin}")
        names = {p: self.memo[n] for p, n in self.netlist.pins[instance].items()
                 if n is not None and not self.netlist.is_output(instance, p)}
        return eval(function, {"__builtins__": {}}, names) & self.mask


def read_functions(liberty_list, masters):
    """Output functions of the cells used, as Python expressions over pins."""
    functions = {}
    wanted = set(masters)
    for line in Path(liberty_list).read_text().splitlines():
        path = line.strip()
        if not path or path.startswith("#"):
            continue
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            cell = match.group(1)
            if cell not in wanted:
                continue
            end = text.find("\n  cell", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            for pin, pin_body in re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                function = re.search(r'function\s*:\s*"([^"]*)"', pin_body)
                if function and "direction : output" in pin_body.replace("\t", " "):
                    expression = function.group(1)
                    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[(cell, pin)] = compile(expression, f"{cell}/{pin}", "eval")
    return functions


def digest(value):
    return hashlib.sha1(repr(value).encode()).hexdigest()[:20]


# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------

def sinks(netlist):
    """Every compared pin, keyed by a name that holds across the two netlists."""
    found = {}
    for instance, master in netlist.cells.items():
        pins = netlist.pins[instance]
        if is_register(master):
            for pin in ("D", "CLK"):
                if pins.get(pin):
                    found[("register", register_base(instance), pin)] = (instance, pin, pins[pin])
        elif master in netlist.macro_outputs or family(master) == "ICG":
            for pin, net in pins.items():
                if net is not None and not netlist.is_output(instance, pin):
                    found[("cell", instance, pin)] = (instance, pin, net)
    for port in netlist.outputs:
        found[("port", port, "")] = ("port", port, port)
    return found


# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------

def tcl_word(text):
    return "{" + text + "}"


class Patch:
    def __init__(self, start, new, layout, prefix):
        self.start = start
        self.new = new
        self.layout = layout
        self.prefix = prefix
        self.start_digest = Digests(start)
        self.new_digest = Digests(new)
        self.layout_registers = {register_base(name): name for name, master in layout.cells.items()
                                 if is_register(master)}
        self.anchors = {}
        for net, driver in start.driver.items():
            if driver[0] == "port":
                continue
            instance, pin = driver
            master = start.cells[instance]
            if is_register(master) or is_buffer(master) or master in start.macro_outputs:
                continue
            if family(master) in ("ICG", "TIEHI", "TIELO"):
                continue
            held = layout.cells.get(instance)
            if held is None or family(held) != family(master):
                continue
            self.anchors.setdefault(self.start_digest.net(net), (instance, pin))
        self.resolved = {}
        self.cells = []          # (name, master, source instance)
        self.connections = []    # (instance, pin, reference)
        self.registers = []      # (name, master, clock reference)
        self.rewires = []        # (instance, pin, reference, reason)
        self.reused = 0
        self.rejected = 0
        self.count = 0
        self.new_values = None
        self.layout_values = None

    def same_values(self, net, anchor):
        """Repair in the layout can move loads between a net and its complement
        around inverter pairs, so a start cell's output need not carry the
        function that it had in the start netlist. The layout's own net is
        simulated before it is reused."""
        layout_net = self.layout.pins[anchor[0]].get(anchor[1])
        if layout_net is None:
            return False
        return self.layout_values.net(layout_net) == self.new_values.net(net)

    def reference(self, net):
        """A net of the layout that carries the new netlist's net."""
        if net in self.resolved:
            return self.resolved[net]
        driver = self.new.driver.get(net)
        if driver is None:
            fail(f"net {net} of the new netlist has no driver")
        if driver[0] == "port":
            result = f"port {net}"
        else:
            instance, pin = driver
            master = self.new.cells[instance]
            if is_buffer(master):
                result = self.reference(self.new.pins[instance]["A"])
            elif is_register(master):
                base = register_base(instance)
                if base in self.layout_registers:
                    result = f"pin {tcl_word(self.layout_registers[base])} {pin}"
                else:
                    self.add_register(instance)
                    result = f"pin {tcl_word(instance)} {pin}"
            elif master in self.new.macro_outputs or family(master) == "ICG":
                if instance not in self.layout.cells:
                    fail(f"{instance} ({master}) is new; the patch adds no macro or clock gate")
                result = f"pin {tcl_word(instance)} {pin}"
            else:
                anchor = self.anchors.get(self.new_digest.net(net))
                if anchor is not None and not self.same_values(net, anchor):
                    self.rejected += 1
                    anchor = None
                if anchor is not None:
                    self.reused += 1
                    result = f"pin {tcl_word(anchor[0])} {anchor[1]}"
                else:
                    result = self.copy(instance, pin)
        self.resolved[net] = result
        return result

    def copy(self, instance, pin):
        self.count += 1
        name = f"{self.prefix}_{self.count}"
        master = self.new.cells[instance]
        self.cells.append((name, master, instance))
        result = None
        for cell_pin, net in self.new.pins[instance].items():
            if net is None:
                continue
            if self.new.is_output(instance, cell_pin):
                reference = f"new {name}_{cell_pin}"
                self.connections.append((name, cell_pin, reference))
                if cell_pin == pin:
                    result = reference
                self.resolved[net] = reference
        for cell_pin, net in self.new.pins[instance].items():
            if net is not None and not self.new.is_output(instance, cell_pin):
                self.connections.append((name, cell_pin, self.reference(net)))
        return result

    def add_register(self, instance):
        if any(name == instance for name, _, _ in self.registers):
            return
        pins = self.new.pins[instance]
        self.registers.append((instance, self.new.cells[instance], self.clock_reference(pins["CLK"])))
        for pin, net in pins.items():
            if net is not None and self.new.is_output(instance, pin):
                self.resolved[net] = f"pin {tcl_word(instance)} {pin}"
                self.connections.append((instance, pin, f"new {self.prefix}_register_{len(self.registers)}_{pin}"))
        # The data pin is connected once every register exists, since cones loop
        # through registers.
        self.pending_data = getattr(self, "pending_data", [])
        self.pending_data.append((instance, pins["D"]))

    def clock_reference(self, net):
        driver = self.new.driver.get(net)
        while driver is not None and driver[0] != "port" and is_buffer(self.new.cells[driver[0]]):
            driver = self.new.driver.get(self.new.pins[driver[0]]["A"])
        if driver is None:
            fail(f"clock net {net} has no source")
        if driver[0] == "port":
            return f"port {driver[1]}"
        return f"gate {tcl_word(driver[0])}"

    def finish_registers(self):
        done = set()
        while True:
            pending = [entry for entry in getattr(self, "pending_data", []) if entry[0] not in done]
            if not pending:
                break
            for instance, net in pending:
                done.add(instance)
                self.connections.append((instance, "D", self.reference(net)))


def main():
    parser = argparse.ArgumentParser(description="Functional patch of a routed layout.")
    parser.add_argument("--start", required=True, help="synthesized netlist of the start layout")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist written from the start layout")
    parser.add_argument("--macro-models", nargs="*", default=[], help="Verilog models of the macros")
    parser.add_argument("--top", required=True)
    parser.add_argument("--prefix", required=True, help="name prefix of the new cells and nets")
    parser.add_argument("--out", required=True, help="Tcl file of the patch")
    parser.add_argument("--report", required=True)
    parser.add_argument("--liberty", required=True, help="file with one Liberty path a line")
    parser.add_argument("--patterns", type=int, default=1 << 18, help="random patterns of the comparison")
    args = parser.parse_args()

    macro_outputs = {}
    for path in args.macro_models:
        text = Path(path).read_text()
        module = re.search(r"\bmodule\s+(\w+)", text)
        if not module:
            fail(f"no module in {path}")
        names = re.findall(r"\boutput\s+(?:reg\s+|wire\s+|logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)", text)
        macro_outputs[module.group(1)] = set(names)

    start = Netlist(args.start, args.top, macro_outputs)
    new = Netlist(args.new, args.top, macro_outputs)
    layout = Netlist(args.layout, args.top, macro_outputs)
    patch = Patch(start, new, layout, args.prefix)
    functions = read_functions(args.liberty, set(start.cells.values()) | set(new.cells.values())
                               | set(layout.cells.values()))
    start_values = Values(start, functions, args.patterns)
    new_values = Values(new, functions, args.patterns)
    patch.new_values = new_values
    patch.layout_values = Values(layout, functions, args.patterns)

    start_sinks = sinks(start)
    new_sinks = sinks(new)
    changed, added = [], []
    for key, (instance, pin, net) in sorted(new_sinks.items()):
        if key not in start_sinks:
            if key[0] == "register":
                added.append(key)
                continue
            fail(f"new sink {key} is not a register: the patch adds no port, macro or clock gate")
        if patch.new_digest.net(net) == patch.start_digest.net(start_sinks[key][2]):
            continue
        if new_values.net(net) != start_values.net(start_sinks[key][2]):
            changed.append(key)
    removed = [key for key in start_sinks if key not in new_sinks]
    if removed:
        fail(f"sinks of the start netlist missing from the new one: {removed[:5]}")

    for key in added:
        if key[2] == "D":
            patch.reference(new.pins[new_sinks[key][0]]["QN"] if "QN" in new.pins[new_sinks[key][0]]
                            else new.pins[new_sinks[key][0]]["Q"])
    for key in changed:
        kind, name, pin = key
        if kind == "register" and pin == "CLK":
            fail(f"the clock of {name} changes: the patch moves no register to another clock")
        net = new_sinks[key][2]
        if kind == "register":
            target = patch.layout_registers.get(name)
            if target is None:
                fail(f"register {name} is not in the layout")
        elif kind == "cell":
            target = name
        else:
            target = "port"
        patch.rewires.append((target, pin if kind != "port" else name, patch.reference(net), kind))
    patch.finish_registers()

    lines = ["# Generated by scripts/netlist_patch.py from", f"#   start  {args.start}",
             f"#   new    {args.new}", f"#   layout {args.layout}", ""]
    for name, master, source in patch.cells:
        lines.append(f"lappend patch_cells [list {tcl_word(name)} {master} {tcl_word(source)}]")
    for name, master, clock in patch.registers:
        lines.append(f"lappend patch_registers [list {tcl_word(name)} {master} {tcl_word(clock)}]")
    for instance, pin, reference in patch.connections:
        lines.append(f"lappend patch_connections [list {tcl_word(instance)} {pin} {tcl_word(reference)}]")
    for target, pin, reference, kind in patch.rewires:
        lines.append(f"lappend patch_rewires [list {tcl_word(target)} {tcl_word(pin)} {tcl_word(reference)} {kind}]")
    Path(args.out).write_text("\n".join(lines) + "\n")

    report = [f"start netlist  {args.start}: {len(start.cells)} cells",
              f"new netlist    {args.new}: {len(new.cells)} cells",
              f"layout         {args.layout}: {len(layout.cells)} cells",
              f"sinks changed  {len(changed)}", *[f"  {' '.join(k)}" for k in changed],
              f"registers added {len(patch.registers)}", *[f"  {n} {m}" for n, m, _ in patch.registers],
              f"cells copied   {len(patch.cells)}",
              f"nets reused    {patch.reused}",
              f"nets of like structure not reused, their layout values differ: {patch.rejected}"]
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
