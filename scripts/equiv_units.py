#!/usr/bin/env python3
"""Units for the equivalence with an earlier release, and the clocks of each."""

import argparse
import json
import os
import re
import subprocess
import sys


def design_files(design):
    return [name for name in design["files"] if name.endswith(".sv")]


def source(args, name):
    return os.path.join(os.path.dirname(args.design), name)


def declares(path, module):
    with open(path) as text:
        return re.search(r"^\s*module\s+" + re.escape(module) + r"\b", text.read(), re.M) is not None


def header(path, module):
    with open(path) as text:
        source = text.read()
    start = re.search(r"^\s*module\s+" + re.escape(module) + r"\b", source, re.M)
    if not start:
        sys.exit(f"equiv_units: no module {module} in {path}")
    end = source.find(");", start.end())
    return source[start.end():end]


def list_units(args):
    with open(args.design) as text:
        design = json.load(text)
    reference = json.loads(subprocess.run(["git", "show", f"{args.reference}:design.json"], check=True,
                                          capture_output=True, text=True).stdout)
    kept = set(design_files(reference))

    # A unit is a module in a file of its own name, in both file lists, the top included
    units = []
    for path in design_files(design):
        module = path.rsplit("/", 1)[-1][:-3]
        if path in kept and declares(source(args, path), module):
            units.append(module)
    print(" ".join(units))


def clocks(args):
    with open(args.design) as text:
        design = json.load(text)
    path = next((name for name in design_files(design) if name.endswith(f"/{args.unit}.sv")), None)
    if path is None:
        sys.exit(f"equiv_units: {args.unit} has no file in {args.design}")
    ports = header(source(args, path), args.unit)

    # Design clocks that are inputs of the unit, at the design's periods in ps
    lines = [f"# Clocks of {args.unit}"]
    names = []
    for clock in design["clocks"]:
        port = clock["port"]
        declared = r"\binput\s+(?:logic\s+|wire\s+)?(?:\[[^\]]*\]\s*)*" + re.escape(port) + r"\b"
        if re.search(declared, ports):
            names.append(port)
            period = round(clock["period_ns"] * 1000)
            lines.append(f"create_clock -name {port} -period {period} [get_ports {port}]")
    with open(args.sdc, "w") as text:
        text.write("\n".join(lines) + "\n")
    print(" ".join(names))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    commands = parser.add_subparsers(dest="command", required=True)
    units = commands.add_parser("list", help="unit modules in the file lists of both the design and the reference")
    units.add_argument("--reference", required=True, help="commit of the earlier release")
    units.set_defaults(run=list_units)
    unit_clocks = commands.add_parser("clocks", help="write a unit's clocks as SDC and print their ports")
    unit_clocks.add_argument("unit")
    unit_clocks.add_argument("--sdc", required=True)
    unit_clocks.set_defaults(run=clocks)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
