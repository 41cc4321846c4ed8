#!/usr/bin/env python3
"""Reset assertion check"""

# Every register and macro input that is sampled on a clock edge must see a reset
# assertion only through a flop of its own clock: an asynchronous clear changes its
# output at any time, so only a plain flop with nothing else on its D input may
# sample it. The design is read as one-bit generic gates in the functional mode,
# with test_mode held low.

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
NETLIST_HOOK = os.path.join(HERE, "..", "tools", "reset_netlist.sh")

CLOCK_PORTS = {"C", "CLK", "clk"}
ASYNC_FLOP = re.compile(r"^\$_(DFF_[NP][NP][01]|DFFE_[NP][NP][01][NP]|DFFSR_[NP]{3}|DFFSRE_[NP]{4}|ALDFF_[NP]{2}|ALDFFE_[NP]{3})_$")
SYNC_FLOP = re.compile(r"^\$_(DFF_[NP]|DFFE_[NP]{2}|SDFF_[NP]{2}[01]|SDFFE_[NP]{2}[01][NP]|SDFFCE_[NP]{2}[01][NP])_$")
LATCH = re.compile(r"^\$_(DLATCH|SR)")
ASYNC_PINS = {"R", "S", "AD", "L"}


def netlist(root, keep):
    path = keep or os.path.join(tempfile.mkdtemp(prefix="check_resets_"), "netlist.json")
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    result = subprocess.run([NETLIST_HOOK, root, path], capture_output=True, text=True)
    if result.returncode != 0:
        sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
        raise SystemExit("check_resets: no netlist from %s" % root)
    return path


def analyse(design, top, async_inputs, test_input):
    module = design["modules"][top]
    ports = module["ports"]
    cells = module["cells"]

    # Hold the test input low and find the asynchronous sources
    if test_input not in ports:
        raise SystemExit("check_resets: no input %s on %s" % (test_input, top))
    test_bits = set(ports[test_input]["bits"])
    sources = {}
    for name in async_inputs:
        if name not in ports:
            raise SystemExit("check_resets: no input %s on %s" % (name, top))
        for bit in ports[name]["bits"]:
            sources[bit] = "port " + name

    # Sort cells into sampling elements and logic
    driver = {}
    sampled = []
    unknown = set()
    for name, cell in cells.items():
        kind = cell["type"]
        directions = cell.get("port_directions")
        if directions is None:
            unknown.add(kind)
            continue
        is_async = bool(ASYNC_FLOP.match(kind))
        is_state = is_async or bool(SYNC_FLOP.match(kind)) or bool(LATCH.match(kind)) or not kind.startswith("$")
        if is_state:
            sampled.append(name)
        for port, bits in cell["connections"].items():
            if directions.get(port) != "output":
                continue
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if is_async:
                    sources[bit] = "flop " + name
                elif not is_state:
                    driver[bit] = name
    if unknown:
        raise SystemExit("check_resets: cells without pin directions: %s" % ", ".join(sorted(unknown)))

    # Propagate the constants of the functional mode
    constant = {}

    def value(start):
        stack = [start]
        while stack:
            bit = stack[-1]
            if bit in constant:
                stack.pop()
                continue
            if isinstance(bit, str):
                constant[bit] = int(bit) if bit in ("0", "1") else None
                stack.pop()
                continue
            if bit in test_bits:
                constant[bit] = 0
                stack.pop()
                continue
            if bit in sources or bit not in driver:
                constant[bit] = None
                stack.pop()
                continue
            cell = cells[driver[bit]]
            inputs = [pins[0] for port, pins in cell["connections"].items()
                      if cell["port_directions"].get(port) == "input"]
            waiting = [other for other in inputs if other not in constant]
            if waiting:
                stack.extend(waiting)
                continue
            constant[bit] = evaluate(cell)
            stack.pop()
        return constant[start]

    def evaluate(cell):
        pins = {port: constant[bits[0]] for port, bits in cell["connections"].items()
                if cell["port_directions"].get(port) == "input"}
        kind = cell["type"]
        a, b, s = pins.get("A"), pins.get("B"), pins.get("S")
        if kind in ("$_BUF_",):
            return a
        if kind == "$_NOT_":
            return None if a is None else 1 - a
        if kind == "$_AND_":
            return 0 if 0 in (a, b) else (1 if a == b == 1 else None)
        if kind == "$_OR_":
            return 1 if 1 in (a, b) else (0 if a == b == 0 else None)
        if kind in ("$_XOR_", "$_XNOR_"):
            if a is None or b is None:
                return None
            return (a ^ b) if kind == "$_XOR_" else 1 - (a ^ b)
        if kind == "$_MUX_":
            if s is None:
                return a if a is not None and a == b else None
            return b if s else a
        return None

    # Trace each bit back through logic to the asynchronous sources it reaches
    memo = {}

    def cell_inputs(name):
        cell = cells[name]
        connections = cell["connections"]
        if cell["type"] == "$_MUX_" and value(connections["S"][0]) is not None:
            return [connections["B" if value(connections["S"][0]) else "A"][0]]
        return [bits[0] for port, bits in connections.items() if cell["port_directions"].get(port) == "input"]

    def reached(start):
        stack = [(start, False)]
        while stack:
            bit, expanded = stack.pop()
            if bit in memo:
                continue
            if isinstance(bit, str) or value(bit) is not None:
                memo[bit] = frozenset()
                continue
            if bit in sources:
                memo[bit] = frozenset([sources[bit]])
                continue
            if bit not in driver:
                memo[bit] = frozenset()
                continue
            inputs = cell_inputs(driver[bit])
            if not expanded:
                stack.append((bit, True))
                stack.extend((other, False) for other in inputs if other not in memo)
                continue
            found = set()
            for other in inputs:
                found |= memo.get(other, frozenset())
            memo[bit] = frozenset(found)
        return memo[start]

    # Judge every sampled input
    violations = {}
    samplers = []
    for name in sorted(sampled):
        cell = cells[name]
        kind = cell["type"]
        is_async = bool(ASYNC_FLOP.match(kind))
        plain = kind == "$_DFF_P_" or kind == "$_DFF_N_"
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) != "input" or port in CLOCK_PORTS:
                continue
            if is_async and port in ASYNC_PINS:
                continue
            for bit in bits:
                found = reached(bit)
                if not found:
                    continue
                if port == "D" and bit in sources and (is_async or plain):
                    if plain:
                        samplers.append(name)
                    continue
                key = "%s %s, input %s, from %s" % (kind, name, port, ", ".join(sorted(found)))
                violations[key] = violations.get(key, 0) + 1
    lines = ["%s (%d bits)" % (key, count) for key, count in sorted(violations.items())]
    return lines, sorted(set(samplers)), len(sampled)


def main():
    parser = argparse.ArgumentParser(description="check that reset assertion reaches sampled inputs only through a flop")
    parser.add_argument("--root", default=".", help="folder that holds design.json")
    parser.add_argument("--json", help="read this generic netlist instead of making one")
    parser.add_argument("--keep", help="write the generic netlist here")
    parser.add_argument("--test-input", default="test_mode")
    args = parser.parse_args()

    root = os.path.abspath(args.root)
    with open(os.path.join(root, "design.json")) as handle:
        design = json.load(handle)
    top = design["top"]
    resets = [design["reset"]] + design.get("more_resets", [])
    async_inputs = [entry["port"] for entry in resets if not entry.get("sync", False)]

    # Elaborate the RTL to generic gates
    if args.json:
        path = args.json
    else:
        print("check_resets: elaborating %s from %d files" % (top, len(design["files"])), flush=True)
        path = netlist(root, args.keep)
    with open(path) as handle:
        generic = json.load(handle)

    # Trace the resets
    print("check_resets: asynchronous inputs %s, %s held low" % (", ".join(async_inputs), args.test_input), flush=True)
    violations, samplers, total = analyse(generic, top, async_inputs, args.test_input)
    print("check_resets: %d sampling cells, %d plain flops sample an asynchronously cleared output" % (total, len(samplers)))
    for name in samplers:
        print("  sampler " + name)
    for line in violations[:40]:
        print("  " + line)
    if len(violations) > 40:
        print("  ... %d more" % (len(violations) - 40))
    if violations or not samplers:
        print("RESETS FAIL: %d sampled inputs see an asynchronous assertion, %d samplers" % (len(violations), len(samplers)))
        return 1
    print("RESETS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
