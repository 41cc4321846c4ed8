#!/usr/bin/env python3
"""Reset assertion check"""

# Every register and macro input that is sampled on a clock edge must see a reset
# assertion only through a flop of its own clock: an asynchronous clear changes its
# output at any time, so only a plain flop with nothing else on its D input may
# sample it. The RTL is elaborated in the functional mode (test_mode low).

import argparse
import json
import os
import subprocess
import sys
import tempfile

ASYNC_PORTS = {"ARST", "AD", "ALOAD", "SET", "CLR"}
CLOCK_PORTS = {"CLK", "clk", "CLK_ENABLE"}
FLOP_TYPES = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre", "$aldff", "$aldffe"}
MEMORY_TYPES = {"$mem_v2", "$mem", "$memrd", "$memrd_v2", "$memwr", "$memwr_v2", "$meminit", "$meminit_v2"}


def elaborate(root, top, files, models, json_path):
    script = [
        "read_verilog -sv -lib " + " ".join(models) if models else "",
        "read_slang --top %s -j 1 --single-unit --compat vcs --ignore-timing --ignore-assertions "
        "--unroll-limit 100000 -I%s %s" % (top, os.path.join(root, "rtl"), " ".join(files)),
        "proc",
        "flatten",
        "opt_clean",
        "write_json " + json_path,
    ]
    result = subprocess.run(["yosys", "-q", "-p", "; ".join(script)], capture_output=True, text=True)
    if result.returncode != 0:
        sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
        raise SystemExit("check_resets: elaboration failed")


def analyse(netlist, top, async_inputs, test_input):
    module = netlist["modules"][top]
    ports = module["ports"]
    cells = module["cells"]

    # Find the functional-mode constant and the asynchronous sources
    test_bits = set(ports[test_input]["bits"]) if test_input in ports else set()
    sources = {}
    for name in async_inputs:
        if name not in ports:
            raise SystemExit("check_resets: no input %s on %s" % (name, top))
        for bit in ports[name]["bits"]:
            sources[bit] = "port " + name

    # Sort cells into sampled elements and combinational logic
    driver = {}
    sampled = []
    for name, cell in cells.items():
        kind = cell["type"]
        directions = cell.get("port_directions", {})
        connections = cell["connections"]
        is_flop = kind in FLOP_TYPES
        is_state = is_flop or kind in MEMORY_TYPES or not kind.startswith("$")
        if is_state:
            sampled.append(name)
        has_async = is_flop and any(port in connections for port in ASYNC_PORTS)
        for port, bits in connections.items():
            if directions.get(port) != "output":
                continue
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if has_async:
                    sources[bit] = "flop " + name
                elif not is_state:
                    driver[bit] = name

    # Trace each bit back through logic to the asynchronous sources it reaches
    memo = {}

    def reached(start):
        stack = [(start, False)]
        while stack:
            bit, expanded = stack.pop()
            if bit in memo:
                continue
            if isinstance(bit, str) or bit in test_bits:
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

    def cell_inputs(name):
        cell = cells[name]
        directions = cell.get("port_directions", {})
        connections = cell["connections"]
        # Hold test_mode low: a multiplexer it selects passes its A input only
        if cell["type"] in ("$mux", "$_MUX_") and set(connections.get("S", [])) <= test_bits:
            return list(connections["A"])
        bits = []
        for port, port_bits in connections.items():
            if directions.get(port) == "input":
                bits.extend(port_bits)
        return bits

    # Judge every sampled input
    violations = {}
    samplers = []
    for name in sorted(sampled):
        cell = cells[name]
        directions = cell.get("port_directions", {})
        connections = cell["connections"]
        is_flop = cell["type"] in FLOP_TYPES
        has_async = is_flop and any(port in connections for port in ASYNC_PORTS)
        for port, bits in connections.items():
            if directions.get(port) != "input" or port in ASYNC_PORTS or port in CLOCK_PORTS:
                continue
            for index, bit in enumerate(bits):
                found = reached(bit)
                if not found:
                    continue
                direct = bit in sources
                if direct and is_flop and port == "D" and (has_async or cell["type"] == "$dff"):
                    if not has_async:
                        samplers.append(name)
                    continue
                key = "%s %s, input %s, from %s" % (cell["type"], name, port, ", ".join(sorted(found)))
                violations[key] = violations.get(key, 0) + 1
    lines = ["%s (%d bits)" % (key, count) for key, count in sorted(violations.items())]
    return lines, sorted(set(samplers)), len(sampled)


def main():
    parser = argparse.ArgumentParser(description="check that reset assertion reaches sampled inputs only through a flop")
    parser.add_argument("--root", default=".")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--json", help="read this elaborated netlist instead of elaborating the RTL")
    parser.add_argument("--keep", help="write the elaborated netlist here")
    parser.add_argument("--test-input", default="test_mode")
    parser.add_argument("--models", nargs="*", default=["tb/models/fakeram_256x128.v", "tb/models/fakeram_256x64.v", "tb/models/ICGx2_ASAP7_75t_L.v"])
    args = parser.parse_args()

    root = os.path.abspath(args.root)
    with open(os.path.join(root, args.design)) as handle:
        design = json.load(handle)
    top = design["top"]
    resets = [design["reset"]] + design.get("more_resets", [])
    async_inputs = [entry["port"] for entry in resets if not entry.get("sync", False)]

    # Elaborate the RTL
    if args.json:
        json_path = args.json
    else:
        files = [os.path.join(root, name) for name in design["files"]]
        models = [os.path.join(root, name) for name in args.models]
        json_path = args.keep or os.path.join(tempfile.mkdtemp(prefix="check_resets_"), "netlist.json")
        print("check_resets: elaborating %s from %d files" % (top, len(files)), flush=True)
        elaborate(root, top, files, models, json_path)
    with open(json_path) as handle:
        netlist = json.load(handle)

    # Trace the resets
    print("check_resets: asynchronous inputs %s, %s held low" % (", ".join(async_inputs), args.test_input), flush=True)
    violations, samplers, total = analyse(netlist, top, async_inputs, args.test_input)
    print("check_resets: %d sampled cells, %d plain flops sample an asynchronously cleared output" % (total, len(samplers)))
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
