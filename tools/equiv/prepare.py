#!/usr/bin/env python3
"""Lays out an equivalence job: inputs one folder below the job, scan outputs taken off the netlist."""

import argparse
import pathlib
import re
import shutil
import sys


def demote_outputs(text, ports):
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)(\\?" + re.escape(port) + r")(\s*;)", re.M)
        text, count = declaration.subn(r"\1wire\2\3\4", text)
        if count != 1:
            sys.exit(f"prepare: no single output declaration of {port} in the netlist")
        header = re.compile(r"(module\s+\S+\s*\()([^;]*?)(\)\s*;)", re.S)
        match = header.search(text)
        names = [name.strip() for name in match.group(2).split(",")]
        if port not in names:
            sys.exit(f"prepare: {port} is not in the module's port list")
        names.remove(port)
        text = text[:match.start(2)] + ", ".join(names) + text[match.end(2):]
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--template", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--hints", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--ignore-cell", action="append", default=[])
    parser.add_argument("--budget", type=int, required=True)
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("libs", nargs="+")
    args = parser.parse_args()

    work = pathlib.Path(args.work).resolve()
    inputs = work / "in"
    if work.exists():
        shutil.rmtree(work)
    inputs.mkdir(parents=True)

    # Reference and its black boxes
    reference = pathlib.Path(args.reference)
    shutil.copyfile(reference, inputs / "reference.v")
    shutil.copyfile(reference.with_name(reference.name + ".boxes"), inputs / "reference.v.boxes")

    # Netlist without the scan outputs
    netlist = pathlib.Path(args.netlist).read_text()
    (inputs / "netlist.v").write_text(demote_outputs(netlist, args.remove_port))

    # Synthesis hints, with what they ask of the job
    shutil.copytree(args.hints, inputs / "hints")
    needs = re.findall(r"^# the job needs (\w+): (\S+)", (inputs / "hints" / "hints.lec").read_text(), re.M)

    # Job
    job = pathlib.Path(args.template).read_text()
    for key, value in {
        "@TOP@": args.top,
        "@LIBERTY@": "[" + ", ".join(f"'{lib}'" for lib in args.libs) + "]",
        "@IGNORED@": "[" + ", ".join(f"'{cell}'" for cell in args.ignore_cell) + "]",
        "@BUDGET@": str(args.budget),
        "@THREADS@": str(args.threads),
    }.items():
        job = job.replace(key, value)
    for key, value in needs:
        if re.search(rf"^{key}:", job, re.M):
            sys.exit(f"prepare: the hints ask for {key}: {value}, which the template already sets")
        job += f"{key}: {value}\n"
    (work / "job.yaml").write_text(job)


if __name__ == "__main__":
    main()
