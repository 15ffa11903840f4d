#!/usr/bin/env python3
"""Report the nets that a metal-only ECO rerouted and the layers that their wiring draws on.

The report compares the NETS sections of the start and final DEFs entry by entry, and lists each
changed net with the layers of its old and new wiring, vias by all of their layers. The layers
changed are the union over those nets. It is a record of the ECO, not a sign-off check.
"""

import argparse
import re
import sys

SKIPPED = {"RECT", "VIRTUAL", "MASK", ";", "SHAPE", "STYLE", "TAPER", "TAPERRULE", "USE", "SIGNAL",
           "CLOCK", "POWER", "GROUND", "SOURCE", "TIMING", "WEIGHT", "NONDEFAULTRULE", "FIXEDBUMP", "+"}


def read_lines(path):
    with open(path) as stream:
        return stream.read().split("\n")


def section_span(lines, name):
    start = next((i for i, line in enumerate(lines) if re.match(rf"{name} \d+ ;", line)), None)
    end = next((i for i, line in enumerate(lines) if line.strip() == f"END {name}"), None)
    if start is None or end is None:
        sys.exit(f"eco_layers: no {name} section")
    return start, end


def net_entries(lines):
    """Entries of the NETS section by name, each a list of lines."""
    start, end = section_span(lines, "NETS")
    entries = {}
    name = None
    for line in lines[start + 1:end]:
        match = re.match(r"\s*- (\S+)", line)
        if match:
            name = match.group(1)
            entries[name] = []
        if name is None:
            sys.exit(f"eco_layers: line outside a net: {line}")
        entries[name].append(line)
    return entries


def via_layers(lef_paths, def_lines):
    """Every layer of each via in the tech LEF and in the DEF's VIAS section."""
    layers = {}
    for path in lef_paths:
        via = None
        for line in read_lines(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                via = words[1]
                layers[via] = []
            elif via and len(words) >= 2 and words[0] == "LAYER":
                layers[via].append(words[1])
            elif via and words[:1] == ["END"] and words[1:2] == [via]:
                via = None
    start, end = section_span(def_lines, "VIAS")
    via = None
    for line in def_lines[start + 1:end]:
        match = re.match(r"\s*- (\S+)", line)
        if match:
            via = match.group(1)
            layers[via] = []
        layers[via].extend(re.findall(r"\+ (?:RECT|POLYGON) (\S+)", line))
        match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", line)
        if match:
            layers[via].extend(match.groups())
    return layers


def wiring_layers(entry, vias):
    found = set()
    routing = " ".join(entry).split("+ ROUTED", 1)
    if len(routing) < 2:
        return found
    for part in re.split(r"\bNEW\b", routing[1]):
        words = part.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        found.add(words[0])
        depth = 0
        for word in words[1:]:
            if word == "(":
                depth += 1
            elif word == ")":
                depth -= 1
            elif depth > 0 or word in SKIPPED or word.lstrip("-").isdigit():
                continue
            elif word in vias:
                found.update(vias[word])
            else:
                sys.exit(f"eco_layers: unknown word {word} in the wiring of {entry[0].split()[1]}")
    return found


def layer_key(name):
    match = re.match(r"([A-Za-z]+)(\d+)$", name)
    return (int(match.group(2)), 0 if name.startswith("M") else 1) if match else (99, 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="final DEF of the start database")
    parser.add_argument("--final", required=True, help="final DEF of the ECO")
    parser.add_argument("--lef", action="append", default=[], help="LEF with via definitions")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    start = read_lines(args.start)
    final = read_lines(args.final)
    start_nets = net_entries(start)
    final_nets = net_entries(final)
    vias = via_layers(args.lef, start)
    vias.update(via_layers([], final))

    changed = [name for name in final_nets if start_nets.get(name) != final_nets[name]]
    removed = [name for name in start_nets if name not in final_nets]
    changed_layers = set()
    lines = [f"{len(changed)} nets rerouted or new, {len(removed)} removed; layers of their wiring before and after"]
    for name in changed:
        before = wiring_layers(start_nets[name], vias) if name in start_nets else set()
        after = wiring_layers(final_nets[name], vias)
        changed_layers |= before | after
        lines.append(f"  {name}: before {' '.join(sorted(before, key=layer_key)) or 'none (new net)'}, "
                     f"after {' '.join(sorted(after, key=layer_key))}")
    for name in removed:
        changed_layers |= wiring_layers(start_nets[name], vias)
        lines.append(f"  {name}: removed")
    lines.append(f"layers of the rerouted nets: {' '.join(sorted(changed_layers, key=layer_key))}")
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
