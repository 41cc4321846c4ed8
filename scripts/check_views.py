#!/usr/bin/env python3
"""Corvo-BFW timing model check."""

import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

# Port groups, first match wins
GROUPS = [
    ("resets", re.compile(r"^(rst_n|ring_rst_n)@")),
    ("test", re.compile(r"^(scan_en|test_mode)$")),
    ("sounding", re.compile(r"^sounding_")),
    ("weight", re.compile(r"^weight_")),
    ("ring", re.compile(r"^ring_")),
    ("scan", re.compile(r"^scan_(in|out)\[")),
]

# The model's output tables are read between their load points (5 fF lies between 2.88 and
# 5.76 fF), which put a correct model up to 0.8 ps off the flat design.
TOLERANCE_PS = 2.0


def group_of(port):
    for name, pattern in GROUPS:
        if pattern.search(port):
            return name
    return None


def write_wrapper(lef_path, out_path):
    """Write a module that holds the block alone, every pin on a port of the same name."""
    pins = {}
    name = None
    for line in Path(lef_path).read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[0] == "PIN":
            name = words[1]
            pins[name] = {"direction": None, "use": "SIGNAL"}
        elif name and words[:1] == ["DIRECTION"]:
            pins[name]["direction"] = words[1].lower()
        elif name and words[:1] == ["USE"]:
            pins[name]["use"] = words[1]
        elif name and words[:1] == ["END"] and words[1:2] == [name]:
            name = None
    buses = {}
    for pin, fields in pins.items():
        if fields["use"] in ("POWER", "GROUND"):
            continue
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        base, index = (match.group(1), int(match.group(2))) if match else (pin, None)
        entry = buses.setdefault(base, {"direction": fields["direction"], "indices": []})
        if index is not None:
            entry["indices"].append(index)
    if not buses:
        sys.exit(f"check_views: no signal pins in {lef_path}")
    lines = ["// Corvo-BFW model check wrapper, written by scripts/check_views.py from the abstract",
             f"module corvo_bfw_wrapper ({', '.join(buses)});"]
    for base, entry in buses.items():
        width = f"[{max(entry['indices'])}:{min(entry['indices'])}] " if entry["indices"] else ""
        lines.append(f"  {entry['direction']} {width}{base};")
    connections = ",\n    ".join(f".{base}({base})" for base in buses)
    lines += [f"  corvo_bfw u_block (\n    {connections}\n  );", "endmodule", ""]
    Path(out_path).write_text("\n".join(lines))
    print(f"check_views: wrapper with {len(pins)} pins written to {out_path}")


def read_table(path):
    """{port: (direction, period, late slack, early slack)}, slacks in ps and inf where no path is timed."""
    if not Path(path).is_file():
        raise FileNotFoundError(f"no report {path}")
    table = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 5:
            raise ValueError(f"{path}: unreadable line {line!r}")
        port, direction, period, late, early = fields

        def slack(text):
            value = float(text.replace("INF", "inf"))
            return math.inf if value > 1e20 else value

        table[port] = (direction, None if period == "-" else float(period), slack(late), slack(early))
    if not table:
        raise ValueError(f"{path} is empty")
    return table


def times(direction, period, late, early):
    """Setup and hold of an input, or late and early clock-to-output of an output, in ps."""
    if direction == "input":
        return {"setup": period - late if period is not None else -late, "hold": -early}
    return {"output": period - late if period is not None else -late, "output min": early}


def compare(corner, flat_path, model_path):
    """Print a line for each port group and return the number of faults."""
    try:
        flat = read_table(flat_path)
        model = read_table(model_path)
    except (OSError, ValueError) as error:
        print(f"check_views: {corner}: {error} FAIL")
        return 1
    faults = 0
    results = defaultdict(lambda: {"worst": {}, "diff": 0.0, "at": "", "faults": []})
    for port in sorted(set(flat) | set(model)):
        group = group_of(port)
        if group is None:
            print(f"check_views: {corner}: port {port} belongs to no group FAIL")
            faults += 1
            continue
        result = results[group]
        if port not in flat or port not in model:
            result["faults"].append(f"{port} missing from the {'model' if port not in model else 'flat'} report")
            continue
        flat_times = times(*flat[port])
        model_times = times(*model[port])
        for kind in flat_times:
            flat_value, model_value = flat_times[kind], model_times[kind]
            if math.isinf(flat_value) and math.isinf(model_value):
                continue
            if math.isinf(flat_value) != math.isinf(model_value):
                side = "model" if math.isinf(model_value) else "flat design"
                result["faults"].append(f"{port} {kind} arc missing in the {side}")
                continue
            if group == "test":
                result["faults"].append(f"{port} has a {kind} arc although the func mode holds it")
                continue
            worst = result["worst"].get(kind)
            if worst is None or flat_value > worst[0]:
                result["worst"][kind] = (flat_value, model_value)
            diff = abs(model_value - flat_value)
            if diff > result["diff"]:
                result["diff"], result["at"] = diff, f"{port} {kind}"
            if diff > TOLERANCE_PS:
                result["faults"].append(f"{port} {kind} {model_value:.1f} ps in the model, {flat_value:.1f} ps flat")
    for group, _ in GROUPS:
        if group not in results:
            print(f"check_views: {corner} {group:<8} no ports FAIL")
            faults += 1
            continue
        result = results[group]
        figures = ", ".join(f"{kind} {flat:.1f}/{model:.1f}" for kind, (flat, model) in result["worst"].items())
        if group == "test" and not figures:
            figures = "no arcs, held by case analysis"
        verdict = "FAIL" if result["faults"] else "PASS"
        worst = f"; largest difference {result['diff']:.2f} ps at {result['at']}" if result["at"] else ""
        print(f"check_views: {corner} {group:<8} {figures}{worst} {verdict}")
        for fault in result["faults"][:5]:
            print(f"check_views:   {fault}")
        if len(result["faults"]) > 5:
            print(f"check_views:   and {len(result['faults']) - 5} more")
        faults += bool(result["faults"])
    return faults


# Rows of the integration guide's port table: name, port pattern, direction
TABLE_ROWS = [
    ("sounding_* in", re.compile(r"^sounding_"), "input"),
    ("sounding_tready", re.compile(r"^sounding_tready$"), "output"),
    ("weight_* out", re.compile(r"^weight_"), "output"),
    ("weight_tready", re.compile(r"^weight_tready$"), "input"),
    ("ring_in_*", re.compile(r"^ring_in_"), "input"),
    ("ring_out_*", re.compile(r"^ring_out_"), "output"),
]


def port_table(corners):
    """Print the largest setup and hold, and the clock-to-output range, of each row at each corner."""
    tables = {}
    for name, path in corners:
        try:
            tables[name] = read_table(path)
        except (OSError, ValueError) as error:
            print(f"check_views: {name}: {error} FAIL")
            return 1
    print("check_views: model port times in ps, " + ", ".join(name for name, _ in corners))
    for row, pattern, direction in TABLE_ROWS:
        cells = []
        for name, _ in corners:
            found = [times(*entry) for port, entry in tables[name].items()
                     if pattern.search(port) and entry[0] == direction]
            if not found:
                print(f"check_views: {row} has no {direction} port at {name} FAIL")
                return 1
            if direction == "input":
                cells.append(f"setup {max(t['setup'] for t in found):.1f} hold {max(t['hold'] for t in found):.1f}")
            else:
                cells.append(f"{min(t['output min'] for t in found):.1f} to {max(t['output'] for t in found):.1f}")
        print(f"check_views: {row:<16} " + " | ".join(cells))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper", help="write the wrapper netlist from the abstract")
    wrapper.add_argument("lef")
    wrapper.add_argument("verilog")
    check = commands.add_parser("compare", help="compare the model's port timing with the flat design's")
    check.add_argument("--corner", action="append", nargs=3, metavar=("NAME", "FLAT", "MODEL"), required=True)
    table = commands.add_parser("table", help="print the integration guide's port times from the model reports")
    table.add_argument("--corner", action="append", nargs=2, metavar=("NAME", "MODEL"), required=True)
    args = parser.parse_args()

    if args.command == "wrapper":
        write_wrapper(args.lef, args.verilog)
        return 0
    if args.command == "table":
        return port_table(args.corner)
    print(f"check_views: worst times flat/model in ps, tolerance {TOLERANCE_PS} ps")
    faults = sum(compare(name, flat, model) for name, flat, model in args.corner)
    print(f"MODEL CHECK {'FAIL' if faults else 'PASS'}: {faults} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
