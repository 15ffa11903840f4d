#!/usr/bin/env python3
"""Traces the scan chains of a flat netlist and compares them with a shift simulation's log."""

import argparse
import re
import sys

CHAINS = 9
RING_CHAIN = 8
CHAIN_CLOCKS = {chain: ("ring_clk" if chain == RING_CHAIN else "clk") for chain in range(CHAINS)}
OFF_CHAIN = [
    "u_reset_sync.stage",
    "u_reset_sync.rst_sync_n",
    "u_ring_reset_sync.stage",
    "u_ring_reset_sync.rst_sync_n",
]
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL)")
SCAN_REGISTER = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def lef_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[(macro, pin)] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


class Netlist:
    def __init__(self, path, directions):
        with open(path) as source:
            text = re.sub(r"//[^\n]*", "", source.read())
        modules = re.findall(r"^\s*module\s+(\S+)", text, re.MULTILINE)
        if len(modules) != 1:
            fail(f"{path} holds {len(modules)} modules, expected one flat module")
        body = text[text.index(";") + 1 : text.rindex("endmodule")]

        self.ports = {}
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        self.loads = {}
        self.port_loads = {}

        # Statements end at semicolons outside escaped names
        statements = re.findall(r"(?:\\\S+\s|[^;\\])+;", body)
        for statement in statements:
            statement = statement.strip()[:-1].strip()
            keyword = statement.split(None, 1)[0]
            if keyword in ("input", "output", "inout"):
                match = re.match(r"(\w+)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.DOTALL)
                names = [net_name(name) for name in match.group(5).split(",")]
                for name in names:
                    if match.group(2):
                        high, low = int(match.group(3)), int(match.group(4))
                        for bit in range(min(high, low), max(high, low) + 1):
                            self.ports[f"{name}[{bit}]"] = keyword
                    else:
                        self.ports[name] = keyword
            elif keyword == "wire":
                continue
            elif keyword == "assign":
                match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.DOTALL)
                if not match:
                    fail(f"unparsed line: {statement[:120]}")
                # An assign to an output port joins the port to a net
                self.port_loads.setdefault(net_name(match.group(2)), []).append(net_name(match.group(1)))
            else:
                match = re.match(r"(\w+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.DOTALL)
                if not match:
                    fail(f"unparsed line: {statement[:120]}")
                cell, instance, connections = match.group(1), net_name(match.group(2)), match.group(3)
                self.cells[instance] = cell
                pins = {}
                for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)|[^()]*?)\s*\)", connections):
                    if net == "":
                        continue
                    if net.startswith("{"):
                        bits = [net_name(bit) for bit in net.strip("{}").split(",")]
                        for index, bit in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                    else:
                        pins[pin] = net_name(net)
                self.pins[instance] = pins
                for pin, net in pins.items():
                    direction = directions.get((cell, pin))
                    if direction is None:
                        fail(f"no direction for {cell}.{pin} in the LEFs")
                    if direction == "OUTPUT":
                        self.drivers[net] = (instance, pin)
                    else:
                        self.loads.setdefault(net, []).append((instance, pin))
        if not self.cells:
            fail(f"no instances in {path}")

    def next_links(self, net):
        """Scan inputs and scan outputs reached from a net through buffers and inverters."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for port in [current] + self.port_loads.get(current, []):
                if self.ports.get(port) == "output" and port.startswith("scan_out["):
                    found.append(("port", port, inversions))
            for instance, pin in self.loads.get(current, []):
                cell = self.cells[instance]
                if pin == "SI" and SCAN_REGISTER.match(cell):
                    found.append(("register", instance, inversions))
                elif BUFFER.match(cell) or INVERTER.match(cell):
                    step = 1 if INVERTER.match(cell) else 0
                    for out_pin, out_net in self.pins[instance].items():
                        if self.drivers.get(out_net) == (instance, out_pin):
                            pending.append((out_net, inversions + step))
        return found

    def clock_source(self, instance):
        net = self.pins[instance].get("CLK")
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            if self.ports.get(net) == "input":
                return net
            if net not in self.drivers:
                return None
            gate, out_pin = self.drivers[net]
            cell = self.cells[gate]
            if CLOCK_GATE.match(cell):
                net = self.pins[gate].get("CLK")
            elif BUFFER.match(cell) or INVERTER.match(cell):
                inputs = [other for pin, other in self.pins[gate].items() if pin != out_pin]
                net = inputs[0] if len(inputs) == 1 else None
            else:
                return None
        return None


def base_name(instance):
    return instance.split("$", 1)[0]


def trace(netlist):
    registers = sorted(name for name, cell in netlist.cells.items() if REGISTER.match(cell))
    chains = {}
    owner = {}
    errors = []
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        if netlist.ports.get(net) != "input":
            errors.append(f"no input port {net}")
            continue
        members = []
        inversions = 0
        while True:
            links = netlist.next_links(net)
            if len(links) != 1:
                targets = ", ".join(f"{kind} {name}" for kind, name, _ in links) or "nothing"
                errors.append(f"chain {chain}: after {len(members)} registers the chain reaches {targets}")
                break
            kind, name, steps = links[0]
            inversions += steps
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    errors.append(f"chain {chain} ends at {name}")
                break
            if name in owner:
                errors.append(f"chain {chain}: {name} is already on chain {owner[name]}")
                break
            owner[name] = chain
            members.append(name)
            inversions += 1
            net = netlist.pins[name].get("QN")
            if net is None:
                errors.append(f"chain {chain}: {name} has no QN output")
                break
        clocks = {netlist.clock_source(name) for name in members}
        if clocks != {CHAIN_CLOCKS[chain]}:
            errors.append(f"chain {chain} is clocked by {sorted(str(clock) for clock in clocks)}, expected {CHAIN_CLOCKS[chain]}")
        chains[chain] = (members, inversions)

    off_chain = sorted(name for name in registers if name not in owner)
    if sorted(base_name(name) for name in off_chain) != sorted(OFF_CHAIN):
        listed = ", ".join(off_chain[:10]) + (" ..." if len(off_chain) > 10 else "")
        errors.append(f"{len(off_chain)} registers off the chains, expected the 4 reset synchronizer flops: {listed}")
    length_sum = sum(len(members) for members, _ in chains.values())
    if length_sum + len(OFF_CHAIN) != len(registers):
        errors.append(f"chains hold {length_sum} registers, plus {len(OFF_CHAIN)} synchronizer flops is not {len(registers)}")
    return chains, registers, errors


def simulated(log_path):
    result = {}
    verdicts = []
    with open(log_path) as log:
        for line in log:
            match = re.match(r"^chain (\d+) length (\d+) (inverting|true)\s*$", line)
            if match:
                result[int(match.group(1))] = (int(match.group(2)), match.group(3) == "inverting")
            if re.match(r"^SCAN (PASS|FAIL)", line):
                verdicts.append(line.strip())
    return result, verdicts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--log", help="shift simulation log to compare with")
    parser.add_argument("--report")
    args = parser.parse_args()

    netlist = Netlist(args.netlist, lef_directions(args.lef))
    chains, registers, errors = trace(netlist)

    lines = [f"{len(registers)} registers in {args.netlist}"]
    lines.append("chain  clock     length  inversions  polarity   simulated")
    measured, verdicts = ({}, []) if not args.log else simulated(args.log)
    for chain, (members, inversions) in sorted(chains.items()):
        inverting = inversions % 2 == 1
        polarity = "inverting" if inverting else "true"
        seen = "not run"
        if args.log:
            if chain not in measured:
                errors.append(f"chain {chain}: no result in the simulation log")
                seen = "missing"
            else:
                length, sim_inverting = measured[chain]
                seen = f"{length} {'inverting' if sim_inverting else 'true'}"
                if length != len(members) or sim_inverting != inverting:
                    errors.append(f"chain {chain}: simulated {seen}, netlist {len(members)} {polarity}")
        lines.append(f"{chain:5d}  {CHAIN_CLOCKS[chain]:8s}  {len(members):6d}  {inversions:10d}  {polarity:9s}  {seen}")
    if args.log and verdicts != ["SCAN PASS"]:
        errors.append(f"simulation verdict {verdicts or 'missing'}")

    lines.extend(f"FAIL {error}" for error in errors)
    lines.append("scan chains " + ("FAIL" if errors else "PASS"))
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as report:
            report.write(text)
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
