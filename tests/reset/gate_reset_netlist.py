#!/usr/bin/env python3
"""Gate reset check on the netlist."""

import argparse
import glob
import json
import os
import re
import shlex
import subprocess
import sys
import time
from collections import defaultdict

HERE = os.path.dirname(os.path.abspath(__file__))
BENCH = os.path.join(HERE, "gate_reset_netlist_tb.sv")
CELL_MODELS = os.path.join(HERE, "..", "scan", "cell_models.py")
BENCH_TOP = "gate_reset_netlist_tb"
PHASES = {
    "power_up_reset": "in the power-up reset",
    "after_power_up": "after the power-up reset",
    "core_reset": "in the core reset",
    "after_core_reset": "after the core reset",
}
CHECKED_FATES = ("kept", "merged", "copied")
GATE_DETAIL = re.compile(r"behind the clock gate (\S+)")
PLAIN_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
INDEXED_NAME = re.compile(r"(.*)\[(\d+)\]")
UNGATED = "(no gate)"


class CheckError(Exception):
    pass


def say(text):
    print(f"gate_reset_netlist: {text}", flush=True)


def escaped(name):
    return name if PLAIN_NAME.fullmatch(name) else "\\" + name + " "


# Register record

def read_record(path):
    registers = []
    removed = 0
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 6:
                raise CheckError(f"{path}:{number}: {len(fields)} fields, not 6: {line!r}")
            source, fate, instance, pin, polarity, detail = fields
            if fate == "removed":
                removed += 1
                continue
            if fate not in CHECKED_FATES:
                raise CheckError(f"{path}:{number}: fate {fate!r} of {source} has no cell to compare")
            if instance == "-" or pin == "-" or polarity not in ("same", "inverted"):
                raise CheckError(f"{path}:{number}: no cell, pin or polarity for {source}: {line!r}")
            found = GATE_DETAIL.search(detail)
            if detail != "-" and not found:
                raise CheckError(f"{path}:{number}: detail not understood: {detail!r}")
            registers.append({
                "source": source,
                "instance": instance,
                "pin": pin,
                "inverted": polarity == "inverted",
                "gate": found.group(1) if found else None,
            })
    if not registers:
        raise CheckError(f"{path}: no registers")
    return registers, removed


# Netlist

DECLARATION = re.compile(r"\s*(input|output|inout|wire|reg|supply0|supply1)\b.*;\s*$")
INSTANCE = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(\s*$")
PIN = re.compile(r"\s*\.([A-Za-z_][A-Za-z0-9_$]*)\((.*)\),?\s*$")


def read_netlist(path):
    instances = {}
    with open(path) as text:
        lines = text.read().split("\n")
    current = None
    in_header = False
    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        if current is not None:
            if stripped == ");":
                current = None
                continue
            found = PIN.fullmatch(line)
            if not found:
                raise CheckError(f"{path}:{number}: pin not understood: {stripped[:120]!r}")
            current["pins"][found.group(1)] = (found.group(2).strip(), number)
            continue
        if in_header:
            in_header = not stripped.endswith(");")
            continue
        if not stripped or (stripped.startswith("/*") and stripped.endswith("*/")) or stripped.startswith("//"):
            continue
        if stripped.startswith("module "):
            in_header = not stripped.endswith(");")
            continue
        if stripped == "endmodule" or stripped.startswith("assign ") or DECLARATION.fullmatch(line):
            continue
        found = INSTANCE.fullmatch(line)
        if not found:
            raise CheckError(f"{path}:{number}: line not understood: {stripped[:120]!r}")
        name = found.group(2)
        name = name[1:] if name.startswith("\\") else name
        current = {"cell": found.group(1), "pins": {}, "line": number}
        instances[name] = current
    if current is not None:
        raise CheckError(f"{path}: instance at line {current['line']} not closed")
    return instances, lines


def clock_gates(instances):
    gates = {}
    for name, instance in instances.items():
        if instance["cell"].startswith("ICG"):
            pins = instance["pins"]
            if "GCLK" not in pins or "ENA" not in pins:
                raise CheckError(f"clock gate {name} lacks GCLK or ENA")
            gates[name] = pins["GCLK"][0]
    return gates


def match_registers(registers, instances, gates):
    gate_of_net = {net: name for name, net in gates.items()}
    for register in registers:
        instance = instances.get(register["instance"])
        if instance is None:
            raise CheckError(f"{register['source']}: cell {register['instance']} not in the netlist")
        if register["pin"] not in instance["pins"]:
            raise CheckError(f"{register['source']}: cell {register['instance']} has no pin {register['pin']}")
        clock = instance["pins"].get("CLK", (None,))[0]
        gate = gate_of_net.get(clock)
        if gate != register["gate"]:
            raise CheckError(f"{register['source']}: the record names gate {register['gate']}, "
                             f"the netlist clocks {register['instance']} from {gate or clock}")
        register["group"] = gate or UNGATED


# Generated bench parts

def write_close(folder, gate_paths):
    with open(os.path.join(folder, "gate_reset_close.svh"), "w") as out:
        out.write(f"localparam int GATES = {len(gate_paths)};\n\n")
        out.write("task automatic close_gates();\n")
        for path in gate_paths:
            out.write(f"  dut.{path}.enable_latched = 1'b0;\n")
        out.write("endtask\n")


def write_dump(folder, expressions, format_text="%b"):
    with open(os.path.join(folder, "gate_reset_dump.svh"), "w") as out:
        out.write(f"localparam int REGISTERS = {len(expressions)};\n\n")
        out.write("task automatic dump_registers(input string phase);\n")
        for index, expression in enumerate(expressions):
            out.write(f"  $fdisplay(dump, \"%s {index} {format_text}\", phase, {expression});\n")
        out.write("endtask\n")


def rtl_path(name):
    return ".".join(escaped(part) if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])*", part) else part
                    for part in name.split("."))


# Simulation

class Simulator:
    def __init__(self, args):
        self.command = shlex.split(args.simulator)
        self.top_option = shlex.split(args.top_option)
        self.start_option = args.start_option

    def run(self, folder, files, start=None, label=""):
        os.makedirs(folder, exist_ok=True)
        dump = os.path.join(folder, "registers.txt")
        if os.path.exists(dump):
            os.remove(dump)
        command = list(self.command)
        if start is not None:
            command += shlex.split(self.start_option.format(start=start))
        command += ["-I", folder] + files + [BENCH] + self.top_option + [BENCH_TOP, f"+dump={dump}"]
        log = os.path.join(folder, "run.log")
        began = time.time()
        with open(log, "w") as out:
            out.write(" ".join(shlex.quote(word) for word in command) + "\n")
            out.flush()
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=folder)
        with open(log) as text:
            output = text.read()
        if result.returncode != 0 or "gate_reset_netlist: done" not in output:
            tail = "\n".join(output.splitlines()[-15:])
            raise CheckError(f"{label} run failed (exit {result.returncode}), see {log}:\n{tail}")
        say(f"{label} run done in {time.time() - began:.0f} s")
        return dump


def read_dump(path, count, allow_unknown):
    values = {phase: [None] * count for phase in PHASES}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if (len(words) != 3 or words[0] not in PHASES or not words[1].isdigit()
                    or int(words[1]) >= count or not re.fullmatch(r"[01xz]+" if allow_unknown else r"[01]+", words[2])):
                raise CheckError(f"{path}:{number}: line not understood: {line.strip()[:120]!r}")
            phase, index = words[0], int(words[1])
            if values[phase][index] is not None:
                raise CheckError(f"{path}:{number}: value {index} written twice after {phase}")
            values[phase][index] = words[2]
    for phase in PHASES:
        missing = values[phase].count(None)
        if missing:
            raise CheckError(f"{path}: {missing} values missing after {phase}")
    return values


# RTL reference

def folder_name(start):
    return "four_state" if start is None else "start_" + re.sub(r"[^A-Za-z0-9]+", "_", start)


def rtl_files(design_path):
    root = os.path.dirname(os.path.abspath(design_path))
    with open(design_path) as text:
        design = json.load(text)
    files = [os.path.join(root, name) for name in design["files"]]
    files += sorted(glob.glob(os.path.join(root, "tb", "models", "*.v")))
    for name in files:
        if not os.path.isfile(name):
            raise CheckError(f"RTL file {name} not found")
    return root, files


def locate_bits(registers, simulator, files, folder):
    """Name each register bit by an expression of the RTL and a bit offset."""
    prefixes = sorted({INDEXED_NAME.fullmatch(r["source"]).group(1)
                       for r in registers if INDEXED_NAME.fullmatch(r["source"])})
    os.makedirs(folder, exist_ok=True)
    write_close(folder, [])
    write_dump(folder, [f"$unpacked_dimensions(dut.{rtl_path(p)}), $bits(dut.{rtl_path(p)})" for p in prefixes],
               "%0d:%0d")
    dump = simulator.run(folder, files, label="RTL shape")
    shapes = {}
    with open(dump) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            found = re.fullmatch(r"(\d+):(\d+)", words[2]) if len(words) == 3 and words[1].isdigit() else None
            if not found or int(words[1]) >= len(prefixes):
                raise CheckError(f"{dump}:{number}: line not understood: {line.strip()!r}")
            shapes[prefixes[int(words[1])]] = (int(found.group(1)), int(found.group(2)))
    if len(shapes) != len(prefixes):
        raise CheckError(f"{dump}: {len(prefixes) - len(shapes)} shapes missing")

    # Dump a packed value once, and pick its bits apart afterwards
    expressions = []
    index_of = {}
    for register in registers:
        found = INDEXED_NAME.fullmatch(register["source"])
        unpacked, bits = shapes[found.group(1)] if found else (0, 1)
        if found and unpacked == 0:
            expression, offset, width = found.group(1), int(found.group(2)), bits
            if offset >= bits:
                raise CheckError(f"{register['source']}: bit {offset} of a {bits}-bit value")
        else:
            expression, offset, width = register["source"], 0, None
        if expression not in index_of:
            index_of[expression] = len(expressions)
            expressions.append(expression)
        register["rtl"] = (index_of[expression], offset, width)
    return [f"dut.{rtl_path(e)}" for e in expressions]


def rtl_bit(register, values, phase):
    index, offset, width = register["rtl"]
    value = values[phase][index]
    if width is None:
        width = 1
    if len(value) != width:
        raise CheckError(f"{register['source']}: {len(value)} bits dumped, {width} expected")
    return value[width - 1 - offset]


def reference(args, registers, gate_names, simulator):
    root, files = rtl_files(args.rtl_json)
    folder = os.path.join(args.work, "rtl")
    expressions = locate_bits(registers, simulator, files, os.path.join(folder, "shape"))
    say(f"{len(registers)} register bits read through {len(expressions)} RTL values")

    # Close the gates that the RTL instantiates
    rtl_gates = [rtl_path(name) for name in gate_names if not PLAIN_NAME.fullmatch(name)]
    results = []
    for start in [None] + args.reference_starts:
        run_folder = os.path.join(folder, folder_name(start))
        os.makedirs(run_folder, exist_ok=True)
        write_close(run_folder, rtl_gates)
        write_dump(run_folder, expressions)
        label = "RTL four-state" if start is None else f"RTL start {start}"
        dump = simulator.run(run_folder, files, start, label)
        results.append(read_dump(dump, len(expressions), allow_unknown=start is None))

    # Take a value as reset where the four-state run knows it and every two-state start repeats it
    # The four-state run alone would count values that an if on an unknown select leaves known.
    counts = defaultdict(int)
    for register in registers:
        register["expected"] = {}
        for phase in PHASES:
            bits = [rtl_bit(register, values, phase) for values in results]
            if bits[0] not in "01":
                counts["unknown"] += 1
            elif any(bit != bits[0] for bit in bits[1:]):
                counts["disagree"] += 1
            else:
                register["expected"][phase] = bits[0]
    say(f"RTL reference: {counts['unknown']} register values unknown in four states, "
        f"{counts['disagree']} known there but changed by the two-state start")
    return len(rtl_gates)


# Netlist runs

def cell_models(args):
    if args.cells:
        if not os.path.isfile(args.cells):
            raise CheckError(f"cell models {args.cells} not found")
        return args.cells
    path = os.path.join(args.work, "cells.v")
    if not os.path.isfile(path):
        say("writing the cell models")
        subprocess.run([sys.executable, CELL_MODELS, path], check=True)
    return path


def run_netlist(args, simulator, netlist, registers, gate_names, folder, label):
    root = os.path.dirname(os.path.abspath(args.rtl_json))
    macros = sorted(glob.glob(os.path.join(root, "tb", "models", "fakeram_*.v")))
    if not macros:
        raise CheckError("no SRAM models in tb/models")
    files = [cell_models(args)] + macros + [os.path.abspath(netlist)]
    expressions = [("~" if r["inverted"] else "") + f"dut.{escaped(r['instance'])}.{r['pin']}" for r in registers]
    results = {}
    for start in args.netlist_starts:
        run_folder = os.path.join(folder, folder_name(start))
        os.makedirs(run_folder, exist_ok=True)
        write_close(run_folder, [escaped(name) for name in gate_names])
        write_dump(run_folder, expressions)
        dump = simulator.run(run_folder, files, start, f"{label}, start {start}")
        results[start] = read_dump(dump, len(registers), allow_unknown=False)
    return results


# Comparison

def compare(registers, results, gate_names, folder):
    groups = {name: {"registers": 0, "reset": 0, "wrong": []} for name in gate_names + [UNGATED]}
    for index, register in enumerate(registers):
        group = groups[register["group"]]
        group["registers"] += 1
        if register["expected"]:
            group["reset"] += 1
        for start, values in results.items():
            for phase, expected in register["expected"].items():
                if values[phase][index] != expected:
                    group["wrong"].append((register["source"], start, phase, expected, values[phase][index]))

    # Write every gate and every wrong value
    with open(os.path.join(folder, "gates.tsv"), "w") as out:
        out.write("gate\tregisters\treset registers\twrong values\n")
        for name, group in groups.items():
            out.write(f"{name}\t{group['registers']}\t{group['reset']}\t{len(group['wrong'])}\n")
    with open(os.path.join(folder, "wrong.tsv"), "w") as out:
        out.write("register\tgate\tstart\tphase\texpected\tnetlist\n")
        for name, group in groups.items():
            for source, start, phase, expected, found in group["wrong"]:
                out.write(f"{source}\t{name}\t{start}\t{phase}\t{expected}\t{found}\n")
    return groups


def short_list(names):
    numbered = defaultdict(list)
    others = []
    for name in names:
        found = re.fullmatch(r"(.*\$_)(\d+)", name)
        if found:
            numbered[found.group(1)].append(int(found.group(2)))
        else:
            others.append(name)
    parts = []
    for stem, numbers in sorted(numbered.items()):
        numbers.sort()
        spans = [[numbers[0], numbers[0]]]
        for number in numbers[1:]:
            if number == spans[-1][1] + 1:
                spans[-1][1] = number
            else:
                spans.append([number, number])
        parts.append(stem + ",".join(str(a) if a == b else f"{a}-{b}" for a, b in spans))
    return parts + others


def report(groups, values_checked, folder):
    gated = {name: group for name, group in groups.items() if name != UNGATED}
    with_reset = sorted((n for n, g in gated.items() if g["reset"]), key=lambda n: (-gated[n]["reset"], n))
    without = sorted(n for n, g in gated.items() if not g["reset"])
    say(f"{len(gated)} clock gates, {len(with_reset)} with reset registers behind them")
    for name in with_reset + [UNGATED]:
        group = groups[name]
        say(f"  {name}: {group['registers']} registers, {group['reset']} with a reset value, "
            f"{len(group['wrong'])} wrong values")
    say(f"{len(without)} gates with no reset register behind them:")
    for part in short_list(without):
        say(f"  {part}")
    say(f"every gate in {os.path.join(folder, 'gates.tsv')}")

    wrong = [(name, item) for name, group in groups.items() for item in group["wrong"]]
    by_register = defaultdict(list)
    for name, item in wrong:
        by_register[(item[0], name)].append(item)
    for (source, name), items in list(by_register.items())[:30]:
        _, start, phase, expected, found = items[0]
        print(f"ERROR {source} behind {name} is {found} {PHASES[phase]} from start {start}, not {expected}"
              f"{f' ({len(items)} wrong values)' if len(items) > 1 else ''}")
    if len(by_register) > 30:
        print(f"ERROR {len(by_register) - 30} more registers wrong, listed in {os.path.join(folder, 'wrong.tsv')}")
    registers = sum(group["reset"] for group in groups.values())
    gated_registers = sum(group["reset"] for group in gated.values())
    if wrong:
        bad = sorted({name for name, _ in wrong})
        print(f"GATE RESET NETLIST FAIL: {len(wrong)} of {values_checked} values wrong in {len(by_register)} "
              f"registers, behind {', '.join(bad)}")
        return False
    print(f"GATE RESET NETLIST PASS: {gated_registers} reset registers behind {len(with_reset)} of {len(gated)} gates, "
          f"{registers} with the ungated ones, {values_checked} values")
    return True


# Planted fault

def plant_fault(lines, instances, gate, path):
    net, number = instances[gate]["pins"]["ENA"]
    line = lines[number - 1]
    tied = line.replace(f".ENA({net})", ".ENA(1'b0)")
    if tied == line:
        raise CheckError(f"cannot tie the ENA pin of {gate} at line {number}")
    with open(path, "w") as out:
        out.write("\n".join(lines[:number - 1] + [tied] + lines[number:]))
    say(f"{gate}: ENA tied to 1'b0 in {path}")


def choose_gate(registers, gate_names, wanted):
    reset = defaultdict(int)
    for register in registers:
        if register["expected"] and register["group"] != UNGATED:
            reset[register["group"]] += 1
    if wanted:
        if wanted not in gate_names:
            raise CheckError(f"no clock gate {wanted} in the netlist")
        if not reset[wanted]:
            raise CheckError(f"gate {wanted} has no reset register behind it")
        return wanted
    if not reset:
        raise CheckError("no gate has a reset register behind it")

    # Prefer a gate that synthesis added
    synthesized = [name for name in reset if PLAIN_NAME.fullmatch(name)]
    if not synthesized:
        say("no gate that synthesis added has a reset register behind it, so an RTL gate is used")
    return max(synthesized or reset, key=lambda name: (reset[name], name))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--registers", required=True, help="register record of the same synthesis")
    parser.add_argument("--rtl-json", required=True, help="design.json, whose folder holds rtl/ and tb/")
    parser.add_argument("--work", required=True, help="folder for benches, runs and reports")
    parser.add_argument("--simulator", required=True, help="simulator command with its options")
    parser.add_argument("--top-option", default="--top", help="simulator option that names the top")
    parser.add_argument("--start-option", required=True,
                        help="simulator options for a two-state start of the design, {start} for the start")
    parser.add_argument("--reference-starts", nargs="+", required=True, help="two-state starts of the RTL")
    parser.add_argument("--netlist-starts", nargs="+", required=True, help="two-state starts of the netlist")
    parser.add_argument("--cells", help="cell models, written into the work folder if not given")
    parser.add_argument("--plant-fault", action="store_true",
                        help="tie one gate's ENA low in a copy of the netlist, and pass only if the check fails there")
    parser.add_argument("--fault-gate", help="gate for --plant-fault, else the one with most reset registers")
    args = parser.parse_args()
    if len(args.reference_starts) < 2:
        parser.error("--reference-starts needs two starts or more")
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    simulator = Simulator(args)

    # Read the record and the netlist
    registers, removed = read_record(args.registers)
    say(f"{len(registers)} register bits in {args.registers}, {removed} removed by synthesis")
    instances, lines = read_netlist(args.netlist)
    gates = clock_gates(instances)
    match_registers(registers, instances, gates)
    gate_names = sorted(gates)
    say(f"{len(instances)} cells and {len(gates)} clock gates in {args.netlist}")

    # Take the reset values from the RTL
    rtl_gates = reference(args, registers, gate_names, simulator)
    say(f"{rtl_gates} clock gates of the RTL closed at power-up and before the core reset")
    values_checked = len(args.netlist_starts) * sum(len(r["expected"]) for r in registers)

    # Run the netlist
    if not args.plant_fault:
        folder = os.path.join(args.work, "netlist")
        results = run_netlist(args, simulator, args.netlist, registers, gate_names, folder, "netlist")
        groups = compare(registers, results, gate_names, folder)
        return 0 if report(groups, values_checked, folder) else 1

    # Run a copy with one gate held shut, which must fail there
    gate = choose_gate(registers, gate_names, args.fault_gate)
    folder = os.path.join(args.work, "fault")
    os.makedirs(folder, exist_ok=True)
    faulty = os.path.join(folder, "netlist.v")
    plant_fault(lines, instances, gate, faulty)
    results = run_netlist(args, simulator, faulty, registers, gate_names, folder, "netlist with the planted fault")
    groups = compare(registers, results, gate_names, folder)
    if report(groups, values_checked, folder):
        print(f"GATE RESET NETLIST SELF-TEST FAIL: the check passed with {gate} held shut")
        return 1
    caught = sorted({item[0] for item in groups[gate]["wrong"]})
    if not caught:
        print(f"GATE RESET NETLIST SELF-TEST FAIL: the check failed, but at no register behind {gate}")
        return 1
    say(f"registers behind {gate} caught: {' '.join(caught[:12])}{' ...' if len(caught) > 12 else ''}")
    print(f"GATE RESET NETLIST SELF-TEST PASS: {len(caught)} of {groups[gate]['reset']} reset registers "
          f"behind {gate} wrong with its ENA tied low")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, subprocess.CalledProcessError) as error:
        print(f"ERROR {error}")
        print("GATE RESET NETLIST FAIL: the check could not run")
        sys.exit(1)
