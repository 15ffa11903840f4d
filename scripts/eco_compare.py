#!/usr/bin/env python3
"""Compare a functional change's synthesis with the released layout's netlist and write the patch.

Both netlists are simulated together on random values. Registers are paired by name (the part
before synthesis's '$' suffix) and take the same random values in both, as do ports and macro
outputs, so every net gets a signature that depends only on its function of those sources. A
register of the new netlist that the old one lacks is new; one whose data or clock differs is
changed. The new and changed registers' input cones are copied from the new netlist back to the
first net whose signature some old net also has, which is reused. Old gates left without a load
are swept. The patch is written as Tcl lists for the layout's ECO stage, and the compare as a
report.
"""

import argparse
import fnmatch
import gzip
import random
import re
import sys
from collections import defaultdict

WIDTH = 512
MASK = (1 << WIDTH) - 1
# A signature with fewer ones or zeros than this says too little about its function to be matched
MIN_BALANCE = 24


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.kind = "logic"


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            direction = None
            for line in handle:
                line = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = Cell(match.group(1))
                    cells.setdefault(cell.name, cell)
                    cell = cells[cell.name]
                    pin = None
                    continue
                if cell is None:
                    continue
                if line.startswith("ff ") or line.startswith("ff("):
                    cell.kind = "register"
                elif line.startswith("clock_gating_integrated_cell"):
                    cell.kind = "clock_gate"
                elif line.startswith("is_macro_cell") or line.startswith("memory"):
                    cell.kind = "macro"
                match = re.match(r"(pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(2)
                    direction = None
                    continue
                match = re.match(r"direction\s*:\s*(\w+)", line)
                if match and pin is not None:
                    direction = match.group(1)
                    if direction == "input" and pin not in cell.inputs:
                        cell.inputs.append(pin)
                    elif direction == "output":
                        cell.outputs.setdefault(pin, None)
                    continue
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", line)
                if match and pin is not None and direction == "output":
                    cell.outputs[pin] = match.group(1)
    for cell in cells.values():
        if cell.name.startswith("fakeregfile"):
            cell.kind = "macro"
        if cell.name.startswith("TIEHI") or cell.name.startswith("TIELO"):
            cell.kind = "tie"
    return cells


def compile_function(text, inputs):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    names = sorted(inputs, key=len, reverse=True)
    for name in re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression):
        if name not in inputs:
            raise ValueError(f"function '{text}' names unknown pin {name}")
    return compile(expression, text, "eval"), names


# Verilog netlists

ESCAPED = r"\\\S+\s"
IDENT = r"[A-Za-z_][A-Za-z0-9_$]*"


def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def split_nets(text):
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        return [clean(part) for part in re.findall(r"\\\S+|[^\s,{}]+", text[1:-1])]
    return [clean(text)]


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.instances = {}
        text = open(path).read()
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        statements = re.split(r";(?=\s*(?:\\|[A-Za-z]|$))", body)
        for statement in statements:
            statement = " ".join(statement.split())
            if not statement:
                continue
            words = statement.split(" ", 1)
            if words[0] in ("input", "output", "inout"):
                match = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement)
                for name in match.group(5).split(","):
                    name = clean(name)
                    if match.group(2):
                        high, low = int(match.group(3)), int(match.group(4))
                        for bit in range(min(high, low), max(high, low) + 1):
                            self.ports[f"{name}[{bit}]"] = match.group(1)
                    else:
                        self.ports[name] = match.group(1)
                continue
            if words[0] == "wire" or words[0] == "assign":
                if words[0] == "assign":
                    raise SystemExit(f"FAIL {path}: unsupported assign statement '{statement[:80]}'")
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement)
            if not match:
                raise SystemExit(f"FAIL {path}: unparsed statement '{statement[:80]}'")
            master, name, connections = match.group(1), clean(match.group(2)), match.group(3)
            pins = {}
            for pin, nets in re.findall(r"\.(\w+)\s*\(((?:\{[^}]*\})|[^()]*)\)", connections):
                pins[pin] = split_nets(nets)
            self.instances[name] = (master, pins)

    def index(self, cells):
        self.driver = {}
        self.loads = defaultdict(list)
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
        physical = [name for name, (master, pins) in self.instances.items() if master not in cells and not pins]
        for name in physical:
            del self.instances[name]
        for name, (master, pins) in self.instances.items():
            cell = cells.get(master)
            if cell is None:
                raise SystemExit(f"FAIL {self.path}: no Liberty cell {master}")
            for pin, nets in pins.items():
                for bit, net in enumerate(nets):
                    if net in ("1'b0", "1'b1") or not net:
                        continue
                    if pin in cell.outputs:
                        if net in self.driver:
                            raise SystemExit(f"FAIL {self.path}: net {net} has several drivers")
                        self.driver[net] = (name, pin, bit)
                    else:
                        self.loads[net].append((name, pin, bit))
        for port, direction in self.ports.items():
            if direction == "output":
                self.loads[port].append(("port", port, 0))


def register_name(instance):
    return instance.split("$", 1)[0]


# Signatures

class Simulation:
    """Signatures of every net, from seeded random values of the sources."""

    def __init__(self, netlist, cells, seed):
        self.netlist = netlist
        self.cells = cells
        self.seed = seed
        self.value = {}
        self.functions = {}

    def source(self, key):
        return random.Random(f"{self.seed}:{key}").getrandbits(WIDTH)

    def run(self):
        netlist = self.netlist
        for net, driver in netlist.driver.items():
            if driver[0] == "port":
                self.value[net] = self.source("port:" + net)
        for name, (master, pins) in netlist.instances.items():
            cell = self.cells[master]
            if cell.kind == "logic":
                continue
            for pin in cell.outputs:
                for bit, net in enumerate(pins.get(pin, [])):
                    if cell.kind == "register":
                        key = f"register:{register_name(name)}:{pin}"
                    elif cell.kind == "tie":
                        self.value[net] = MASK if master.startswith("TIEHI") else 0
                        continue
                    else:
                        key = f"{cell.kind}:{name}:{pin}:{bit}"
                    self.value[net] = self.source(key)
        for net in list(netlist.driver):
            self.evaluate(net)

    def evaluate(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                raise SystemExit(f"FAIL {self.netlist.path}: net {current} has no driver")
            name, pin, _ = driver
            master, pins = self.netlist.instances[name]
            cell = self.cells[master]
            waiting = [pins[input_pin][0] for input_pin in cell.inputs
                       if input_pin in pins and pins[input_pin] and pins[input_pin][0] not in self.value]
            waiting = [input_net for input_net in waiting if input_net not in ("1'b0", "1'b1")]
            if waiting:
                if len(stack) > 200000:
                    raise SystemExit(f"FAIL {self.netlist.path}: combinational loop at {current}")
                stack.extend(waiting)
                continue
            self.value[current] = self.gate(master, cell, pin, pins)
            stack.pop()

    def gate(self, master, cell, pin, pins):
        key = (master, pin)
        if key not in self.functions:
            text = cell.outputs.get(pin)
            if not text:
                raise SystemExit(f"FAIL no function for {master}/{pin}")
            self.functions[key] = compile_function(text, cell.inputs)
        code, _ = self.functions[key]
        names = {}
        for input_pin in cell.inputs:
            net = pins.get(input_pin, [None])[0]
            if net == "1'b1":
                names[input_pin] = MASK
            elif net == "1'b0" or net is None:
                names[input_pin] = 0
            else:
                names[input_pin] = self.value[net]
        return eval(code, {}, names) & MASK


def balanced(signature):
    ones = bin(signature).count("1")
    return MIN_BALANCE <= ones <= WIDTH - MIN_BALANCE


# Clock sources

def clock_source(netlist, cells, net):
    """The clock gate instance or port behind a clock pin, through buffers and inverters."""
    seen = 0
    while True:
        driver = netlist.driver.get(net)
        if driver is None:
            return ("undriven", net)
        if driver[0] == "port":
            return ("port", net)
        name, pin, _ = driver
        master, pins = netlist.instances[name]
        cell = cells[master]
        if cell.kind == "clock_gate":
            return ("gate", name)
        if cell.kind == "logic" and len(cell.inputs) == 1:
            net = pins[cell.inputs[0]][0]
            seen += 1
            if seen > 100:
                return ("loop", net)
            continue
        return ("cell", name)


def data_pin(cell):
    return "D" if "D" in cell.inputs else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="the released layout's netlist")
    parser.add_argument("--new", required=True, help="the changed RTL's synthesis")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--prefix", required=True, help="prefix of new gate and net names")
    parser.add_argument("--patch", required=True, help="Tcl lists for the ECO stage")
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", default="eco")
    parser.add_argument("--inserted", action="append", default=[],
                        help="output ports that layout drives and synthesis ties, such as scan_out*")
    args = parser.parse_args()

    cells = read_liberty(args.lib)
    old = Netlist(args.old)
    new = Netlist(args.new)
    old.index(cells)
    new.index(cells)

    if set(old.ports) != set(new.ports):
        raise SystemExit("FAIL the ports differ: " + " ".join(sorted(set(old.ports) ^ set(new.ports))[:10]))

    old_sim = Simulation(old, cells, args.seed)
    new_sim = Simulation(new, cells, args.seed)
    old_sim.run()
    new_sim.run()

    def registers(netlist):
        found = {}
        for name, (master, pins) in netlist.instances.items():
            if cells[master].kind == "register":
                base = register_name(name)
                if base in found:
                    raise SystemExit(f"FAIL {netlist.path}: two registers named {base}")
                found[base] = name
        return found

    old_registers = registers(old)
    new_registers = registers(new)
    removed_registers = sorted(set(old_registers) - set(new_registers))
    if removed_registers:
        raise SystemExit("FAIL registers removed by the change: " + " ".join(removed_registers[:10]))

    added = []
    changed = []
    for base, name in sorted(new_registers.items()):
        master, pins = new.instances[name]
        new_clock = clock_source(new, cells, pins["CLK"][0])
        if base not in old_registers:
            added.append((base, name, new_clock))
            continue
        old_name = old_registers[base]
        old_master, old_pins = old.instances[old_name]
        reasons = []
        for pin in cells[master].inputs:
            if pin == "CLK":
                continue
            if new_sim.value[pins[pin][0]] != old_sim.value[old_pins[pin][0]]:
                reasons.append(pin)
        old_clock = clock_source(old, cells, old_pins["CLK"][0])
        if old_clock != new_clock:
            reasons.append(f"clock {old_clock[1]} to {new_clock[1]}")
        if reasons:
            changed.append((base, name, old_name, reasons))

    # Other sinks that must keep their function: outputs, clock gates and macro inputs
    unchanged_sinks = []
    for name, (master, pins) in new.instances.items():
        kind = cells[master].kind
        if kind not in ("clock_gate", "macro"):
            continue
        if name not in old.instances:
            raise SystemExit(f"FAIL {kind} {name} is new")
        old_pins = old.instances[name][1]
        for pin in cells[master].inputs:
            for bit, net in enumerate(pins.get(pin, [])):
                old_net = old_pins[pin][bit]
                if kind == "clock_gate" and pin == "CLK":
                    continue
                if new_sim.value.get(net, net) != old_sim.value.get(old_net, old_net):
                    unchanged_sinks.append(f"{name}/{pin}[{bit}]")
    for port, direction in new.ports.items():
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in args.inserted):
            continue
        if direction == "output" and new_sim.value.get(port) != old_sim.value.get(port):
            unchanged_sinks.append(port)
    if unchanged_sinks:
        raise SystemExit("FAIL the change reaches outputs, clock gates or macros, which the ECO "
                         "does not handle: " + " ".join(unchanged_sinks[:10]))

    # Old nets by signature, for reuse
    by_signature = {}
    for net, signature in old_sim.value.items():
        if balanced(signature) and net in old.driver:
            by_signature.setdefault(signature, net)

    new_nets = {}
    new_cells = []
    reused = {}

    def map_net(net):
        """The old net for a new net, copying its driver's cone where no old net matches."""
        if net in ("1'b0", "1'b1"):
            return net
        if net in new_nets:
            return new_nets[net]
        signature = new_sim.value[net]
        driver = new.driver[net]
        if driver[0] != "port" and cells[new.instances[driver[0]][0]].kind == "register":
            base = register_name(driver[0])
            if base in old_registers:
                old_master, old_pins = old.instances[old_registers[base]]
                new_nets[net] = old_pins[driver[1]][0]
                reused[new_nets[net]] = "register " + base
                return new_nets[net]
            new_nets[net] = f"{args.prefix}{net.strip('_')}"
            return new_nets[net]
        if driver[0] == "port":
            new_nets[net] = net
            return net
        if balanced(signature) and signature in by_signature:
            new_nets[net] = by_signature[signature]
            reused[new_nets[net]] = "signature"
            return new_nets[net]
        if cells[new.instances[driver[0]][0]].kind != "logic":
            raise SystemExit(f"FAIL new net {net} comes from {driver[0]}, which has no old twin")
        new_nets[net] = f"{args.prefix}{net.strip('_')}"
        name = driver[0]
        master, pins = new.instances[name]
        connections = []
        for pin, nets in pins.items():
            if pin in cells[master].outputs:
                connections.append((pin, f"{args.prefix}{nets[0].strip('_')}"))
                new_nets[nets[0]] = f"{args.prefix}{nets[0].strip('_')}"
        for pin in cells[master].inputs:
            if pin in pins:
                connections.append((pin, map_net(pins[pin][0])))
        new_cells.append((f"{args.prefix}{name.strip('_')}", master, connections))
        return new_nets[net]

    new_registers_out = []
    for base, name, clock in added:
        master, pins = new.instances[name]
        connections = [("D", map_net(pins["D"][0]))]
        output = pins["QN"][0]
        if output not in new_nets:
            new_nets[output] = f"{args.prefix}{output.strip('_')}"
        connections.append(("QN", new_nets[output]))
        new_registers_out.append((name, master, clock, connections))

    reconnect = []
    for base, name, old_name, reasons in changed:
        if any(reason.startswith("clock") for reason in reasons) or reasons != ["D"]:
            raise SystemExit(f"FAIL register {base} changed in {reasons}, which the ECO does not handle")
        master, pins = new.instances[name]
        reconnect.append((old_name, "D", map_net(pins["D"][0])))

    # New registers' outputs that old nets stand for are not expected; check the loads are patched
    # Dead gates after the reconnection
    removed_loads = defaultdict(int)
    for old_name, pin, _ in reconnect:
        removed_loads[old.instances[old_name][1][pin][0]] += 1
    load_count = {net: len(loads) for net, loads in old.loads.items()}
    for net, count in removed_loads.items():
        load_count[net] -= count
    swept = []
    queue = [net for net, count in removed_loads.items() if load_count[net] == 0]
    reused_nets = set(new_nets.values())
    while queue:
        net = queue.pop()
        if net in reused_nets or net in old.ports:
            continue
        driver = old.driver.get(net)
        if driver is None or driver[0] == "port":
            continue
        name = driver[0]
        master, pins = old.instances[name]
        if cells[master].kind != "logic":
            continue
        outputs = [pins[pin][0] for pin in cells[master].outputs if pin in pins]
        if any(load_count.get(output, 0) > 0 or output in reused_nets for output in outputs):
            continue
        swept.append(name)
        for pin in cells[master].inputs:
            input_net = pins.get(pin, [None])[0]
            if input_net in load_count:
                load_count[input_net] -= 1
                if load_count[input_net] == 0:
                    queue.append(input_net)

    with open(args.patch, "w") as out:
        out.write(f"# Written by scripts/eco_compare.py from {args.old} and {args.new}\n")
        out.write("# New registers: instance, cell in synthesis, clock source, pins\n")
        out.write("set eco_registers {\n")
        for name, master, clock, connections in new_registers_out:
            pins = " ".join(f"{{{pin} {{{net}}}}}" for pin, net in connections)
            out.write(f"  {{{{{name}}} {master} {{{clock[0]} {{{clock[1]}}}}} {{{pins}}}}}\n")
        out.write("}\n")
        out.write("# New gates: instance, cell, pins\n")
        out.write("set eco_gates {\n")
        for name, master, connections in reversed(new_cells):
            pins = " ".join(f"{{{pin} {{{net}}}}}" for pin, net in connections)
            out.write(f"  {{{{{name}}} {master} {{{pins}}}}}\n")
        out.write("}\n")
        out.write("# Changed registers: instance, pin, new net\n")
        out.write("set eco_reconnect {\n")
        for name, pin, net in reconnect:
            out.write(f"  {{{{{name}}} {pin} {{{net}}}}}\n")
        out.write("}\n")
        out.write("# Gates without a load after the change\n")
        out.write("set eco_swept {\n")
        for name in swept:
            out.write(f"  {{{name}}}\n")
        out.write("}\n")

    with open(args.report, "w") as out:
        out.write(f"old netlist {args.old}: {len(old.instances)} instances, {len(old_registers)} registers\n")
        out.write(f"new netlist {args.new}: {len(new.instances)} instances, {len(new_registers)} registers\n")
        out.write(f"signatures {WIDTH} bits, seed '{args.seed}'\n")
        out.write(f"registers added {len(added)}\n")
        for base, name, clock in added:
            out.write(f"  added {base} clock {clock[0]} {clock[1]}\n")
        out.write(f"registers changed {len(changed)}\n")
        for base, name, old_name, reasons in changed:
            out.write(f"  changed {base} in {' '.join(reasons)}\n")
        out.write(f"gates added {len(new_cells)}\n")
        for name, master, connections in reversed(new_cells):
            out.write(f"  gate {name} {master}\n")
        out.write(f"old nets reused {len(reused)}\n")
        for net, how in sorted(reused.items()):
            out.write(f"  reused {net} ({how})\n")
        out.write(f"gates swept {len(swept)}\n")
        for name in swept:
            out.write(f"  swept {name} {old.instances[name][0]}\n")
    print(f"registers added {len(added)}, changed {len(changed)}; gates added {len(new_cells)}, "
          f"swept {len(swept)}; old nets reused {len(reused)}")


if __name__ == "__main__":
    main()
