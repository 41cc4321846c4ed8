#!/usr/bin/env python3
"""Reset assertion check and synchronizer stage count"""

# Every register and macro input that is sampled on a clock edge must see a reset
# assertion only through a flop of its own clock: an asynchronous clear changes its
# output at any time, so only a plain flop with nothing else on its D input may
# sample it. The design is read as one-bit generic gates in the functional mode,
# with test_mode and scan_en held low. A cell netlist is read the same way, each
# cell replaced by its function.

import argparse
import itertools
import json
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

HERE = os.path.dirname(os.path.abspath(__file__))
NETLIST_HOOK = os.path.join(HERE, "..", "tools", "reset_netlist.sh")

# Reset synchronizers: instance, clock, the reset it takes, and its cleared and plain stages
CHAINS = [
    ("u_core_reset", "clk", "rst_n", 2, 2),
    ("u_ring_reset", "ring_clk", "ring_rst_n", 2, 2),
    ("u_ring.u_core_reset_sync", "ring_clk", "u_core_reset", 2, 2),
    ("u_link.u_ring_reset_sync", "clk", "u_ring_reset", 2, 2),
    ("u_link.u_core_reset_return", "clk", "u_ring.u_core_reset_sync", 2, 2),
    ("u_ring.u_ring_reset_return", "ring_clk", "u_link.u_ring_reset_sync", 2, 2),
]

CLOCK_PORTS = {"C", "CLK", "clk"}
ASYNC_FLOP = re.compile(r"^\$_(DFF_[NP][NP][01]|DFFE_[NP][NP][01][NP]|DFFSR_[NP]{3}|DFFSRE_[NP]{4}|ALDFF_[NP]{2}|ALDFFE_[NP]{3})_$")
SYNC_FLOP = re.compile(r"^\$_(DFF_[NP]|DFFE_[NP]{2}|SDFF_[NP]{2}[01]|SDFFE_[NP]{2}[01][NP]|SDFFCE_[NP]{2}[01][NP])_$")
LATCH = re.compile(r"^\$_(DLATCH|SR)")
ASYNC_PINS = {"R", "S", "AD", "L"}
PLAIN_FLOPS = {"$_DFF_P_", "$_DFF_N_"}

# Generic gates, each with one output Y
FUNCTIONS = {
    "$_BUF_": lambda p: p["A"],
    "$_NOT_": lambda p: 1 - p["A"],
    "$_AND_": lambda p: p["A"] & p["B"],
    "$_NAND_": lambda p: 1 - (p["A"] & p["B"]),
    "$_OR_": lambda p: p["A"] | p["B"],
    "$_NOR_": lambda p: 1 - (p["A"] | p["B"]),
    "$_XOR_": lambda p: p["A"] ^ p["B"],
    "$_XNOR_": lambda p: 1 - (p["A"] ^ p["B"]),
    "$_ANDNOT_": lambda p: p["A"] & (1 - p["B"]),
    "$_ORNOT_": lambda p: p["A"] | (1 - p["B"]),
    "$_MUX_": lambda p: p["B"] if p["S"] else p["A"],
    "$_NMUX_": lambda p: 1 - (p["B"] if p["S"] else p["A"]),
    "$_AOI3_": lambda p: 1 - ((p["A"] & p["B"]) | p["C"]),
    "$_OAI3_": lambda p: 1 - ((p["A"] | p["B"]) & p["C"]),
    "$_AOI4_": lambda p: 1 - ((p["A"] & p["B"]) | (p["C"] & p["D"])),
    "$_OAI4_": lambda p: 1 - ((p["A"] | p["B"]) & (p["C"] | p["D"])),
}


class TraceError(Exception):
    pass


def say(text):
    print("check_resets: " + text, flush=True)


# Netlists

def run_hook(arguments, path):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    result = subprocess.run([NETLIST_HOOK] + arguments + [path], capture_output=True, text=True)
    if result.returncode != 0:
        sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
        subject = arguments[1] if arguments[0] == "--cells" else arguments[0]
        raise TraceError("the netlist hook failed on %s" % subject)


def scratch(keep, name):
    return keep or os.path.join(tempfile.mkdtemp(prefix="check_resets_"), name)


def read_rtl(root, top, keep):
    path = scratch(keep, "netlist.json")
    run_hook([root], path)
    with open(path) as handle:
        return json.load(handle)["modules"][top]


def generic_directions(kind, connections):
    if not kind.startswith("$_"):
        return None
    return {port: "output" if port in ("Y", "Q") else "input" for port in connections}


def read_cells(netlist, top, macros, keep):
    path = scratch(keep, "netlist.json")
    run_hook(["--cells", netlist, top], path)
    with open(path) as handle:
        design = json.load(handle)
    with open(path[:-len(".json")] + ".models.json") as handle:
        models = json.load(handle)["modules"]
    if top not in design["modules"]:
        raise TraceError("no module %s in %s" % (top, netlist))
    return flatten(design["modules"][top], models, macros)


def flatten(module, models, macros):
    cells = {}
    bits = itertools.count(1 + max([bit for port in module["ports"].values() for bit in port["bits"]
                                     if isinstance(bit, int)] +
                                    [bit for cell in module["cells"].values()
                                     for pins in cell["connections"].values() for bit in pins
                                     if isinstance(bit, int)] + [1]))
    missing = set()

    # Replace each cell by its model's gates
    for name, cell in module["cells"].items():
        kind = cell["type"]
        model = models.get(kind)
        if model is None:
            if kind in macros or kind.startswith("ICG"):
                cells[name] = cell
            elif any(cell["connections"].values()):
                missing.add(kind)
            continue
        inner = {}
        ports = sorted(model["ports"].items(), key=lambda item: item[1]["direction"] != "input")
        for port, body in ports:
            pins = body["bits"]
            outer = cell["connections"].get(port)
            if outer is None:
                continue
            if len(outer) != len(pins):
                raise TraceError("%s %s: pin %s has %d bits, its model %d" % (kind, name, port, len(outer), len(pins)))
            for pin, bit in zip(pins, outer):
                if isinstance(pin, str) or pin in inner:
                    # Tie a constant or a feed-through of the model to the outer net
                    source = pin if isinstance(pin, str) else inner[pin]
                    cells["%s/%s" % (name, port)] = {"type": "$_BUF_", "connections": {"A": [source], "Y": [bit]},
                                                     "port_directions": {"A": "input", "Y": "output"}}
                else:
                    inner[pin] = bit
        for gate, body in model["cells"].items():
            connections = {}
            for port, pins in body["connections"].items():
                connections[port] = [pin if isinstance(pin, str) else inner.setdefault(pin, next(bits)) for pin in pins]
            cells["%s/%s" % (name, gate)] = {"type": body["type"], "connections": connections,
                                             "port_directions": generic_directions(body["type"], connections)}
    if missing:
        raise TraceError("cells without a model: %s" % ", ".join(sorted(missing)))
    return {"ports": module["ports"], "cells": cells}


# Design graph with the functional constants

class Design:
    def __init__(self, module, held):
        self.ports = module["ports"]
        self.cells = module["cells"]
        self.driver = {}
        self.state_driver = {}
        self.readers = defaultdict(list)
        self.constant = {}
        self.inputs = {}
        self.outputs = {}
        for name, port in self.ports.items():
            for bit in port["bits"]:
                if isinstance(bit, int):
                    (self.inputs if port["direction"] == "input" else self.outputs)[bit] = name

        # Hold the test inputs low
        for name in held:
            if name not in self.ports or self.ports[name]["direction"] != "input":
                raise TraceError("no input %s to hold low" % name)
            for bit in self.ports[name]["bits"]:
                self.constant[bit] = 0

        # Sort cells into sampling elements and logic
        unknown = set()
        self.state = set()
        for name, cell in self.cells.items():
            kind = cell["type"]
            directions = cell.get("port_directions") or generic_directions(kind, cell["connections"])
            if directions is None:
                unknown.add(kind)
                continue
            cell["port_directions"] = directions
            is_state = kind not in FUNCTIONS
            if kind.startswith("$_") and is_state and not (ASYNC_FLOP.match(kind) or SYNC_FLOP.match(kind)
                                                           or LATCH.match(kind)):
                unknown.add(kind)
            if is_state:
                self.state.add(name)
            for port, pins in cell["connections"].items():
                for bit in pins:
                    if isinstance(bit, str):
                        continue
                    if directions.get(port) == "output":
                        (self.state_driver if is_state else self.driver)[bit] = name
                    else:
                        self.readers[bit].append((name, port))
        if unknown:
            raise TraceError("cells without pin directions or function: %s" % ", ".join(sorted(unknown)))

    def pins(self, name):
        cell = self.cells[name]
        return {port: bits[0] for port, bits in cell["connections"].items()
                if cell["port_directions"].get(port) == "input" and len(bits) == 1}

    def output(self, name):
        cell = self.cells[name]
        found = [bits for port, bits in cell["connections"].items() if cell["port_directions"].get(port) == "output"]
        return found[0][0] if len(found) == 1 and len(found[0]) == 1 else None

    # Constants

    def dependencies(self, bit):
        if isinstance(bit, str) or bit in self.inputs:
            return None
        if bit in self.driver:
            return list(self.pins(self.driver[bit]).values())
        if bit in self.state_driver:
            cell = self.state_driver[bit]
            if flop_kind(self.cells[cell]["type"]) is None:
                return None
            pins = self.pins(cell)
            return [pins[port] for port in pins if port == "D" or port in ASYNC_PINS]
        return None

    def compute(self, bit):
        if isinstance(bit, str):
            return int(bit) if bit in ("0", "1") else None
        if bit in self.driver:
            name = self.driver[bit]
            levels = {port: self.constant.get(pin) for port, pin in self.pins(name).items()}
            return outcome(self.cells[name]["type"], levels)
        if bit in self.state_driver:
            return self.flop_constant(self.state_driver[bit])
        return None

    def value(self, start):
        if start in self.constant:
            return self.constant[start]
        stack = [start]
        open_bits = set()
        while stack:
            bit = stack[-1]
            if bit in self.constant:
                stack.pop()
                continue
            depends = self.dependencies(bit)
            waiting = [other for other in depends or [] if other not in self.constant and other not in open_bits]
            if waiting and bit not in open_bits:
                open_bits.add(bit)
                stack.extend(waiting)
                continue

            # A bit still open here closes a loop through registers, and counts as unknown
            self.constant[bit] = self.compute(bit)
            open_bits.discard(bit)
            stack.pop()
        return self.constant[start]

    def flop_constant(self, name):
        kind = flop_kind(self.cells[name]["type"])
        pins = self.pins(name)
        data = self.constant.get(pins.get("D"))
        if kind is None or kind["enable"] or data is None:
            return None
        for port, (active, forced) in kind["async"].items():
            level = self.constant.get(pins.get(port))
            if level != 1 - active and forced != data:
                return None
        return data

    def sensitive(self, name, port):
        cell = self.cells[name]
        pins = {other: self.value(pin) for other, pin in self.pins(name).items()}
        return depends_on(cell["type"], pins, port)

    def active_async(self, name):
        kind = flop_kind(self.cells[name]["type"])
        pins = self.pins(name)
        if kind is None:
            return [port for port in pins if port in ASYNC_PINS]
        return [port for port, (active, _) in kind["async"].items() if self.value(pins[port]) != 1 - active]

    # Paths through logic

    def uses(self, start):
        sampled = set()
        ports = set()
        if self.value(start) is not None:
            return sampled, ports
        seen = {start}
        todo = [start]
        while todo:
            bit = todo.pop()
            if bit in self.outputs:
                ports.add(self.outputs[bit])
            for name, port in self.readers[bit]:
                if name in self.state:
                    sampled.add((name, port))
                    continue
                out = self.output(name)
                if out is None or out in seen or self.value(out) is not None or not self.sensitive(name, port):
                    continue
                seen.add(out)
                todo.append(out)
        return sampled, ports

    def support(self, start, limit=16):
        found = set()
        seen = {start}
        todo = [start]
        while todo:
            bit = todo.pop()
            if self.value(bit) is not None:
                continue
            if bit not in self.driver:
                found.add(bit)
                if len(found) > limit:
                    return None
                continue
            name = self.driver[bit]
            for port, pin in self.pins(name).items():
                if pin not in seen and self.sensitive(name, port):
                    seen.add(pin)
                    todo.append(pin)
        return found

    def through_buffers(self, bit):
        # Follow cells that pass one input alone, as buffers and inverters do
        seen = set()
        while bit in self.driver and bit not in seen:
            seen.add(bit)
            name = self.driver[bit]
            live = [pin for port, pin in self.pins(name).items()
                    if self.value(pin) is None and self.sensitive(name, port)]
            if len(live) != 1:
                break
            bit = live[0]
        return bit

    def level_at(self, target, start, level):
        # Level of target with start at the given level, or None where other inputs decide it
        if level is None or self.support(target) != {start}:
            return None
        levels = {start: level}

        def walk(bit):
            if bit not in levels:
                known = self.value(bit)
                if known is not None or bit not in self.driver:
                    return known
                name = self.driver[bit]
                inputs = {port: walk(pin) if self.sensitive(name, port) else None
                          for port, pin in self.pins(name).items()}
                levels[bit] = outcome(self.cells[name]["type"], inputs)
            return levels[bit]

        return walk(target)

    def clock(self, name):
        bit = self.pins(name).get("C")
        inverted = self.cells[name]["type"][2:].startswith(("DFF_N", "DFFE_N", "DFFSR_N", "DFFSRE_N"))
        for _ in range(10000):
            if bit in self.inputs:
                return self.inputs[bit] + (" falling" if inverted else "")
            if bit in self.driver:
                cell = self.driver[bit]
                live = [(port, pin) for port, pin in self.pins(cell).items()
                        if self.value(pin) is None and self.sensitive(cell, port)]
                if len(live) != 1:
                    return None
                port, bit = live[0]
                levels = {other: self.value(pin) for other, pin in self.pins(cell).items()}
                if outcome(self.cells[cell]["type"], dict(levels, **{port: 1})) == 0:
                    inverted = not inverted
                continue
            if bit in self.state_driver and "CLK" in self.pins(self.state_driver[bit]):
                bit = self.pins(self.state_driver[bit])["CLK"]
                continue
            return None
        return None


def outcome(kind, pins):
    unknown = [port for port, level in pins.items() if level is None]
    if len(unknown) > 6:
        return None
    results = set()
    for levels in itertools.product((0, 1), repeat=len(unknown)):
        trial = dict(pins, **dict(zip(unknown, levels)))
        results.add(FUNCTIONS[kind](trial))
        if len(results) > 1:
            return None
    return results.pop()


def depends_on(kind, pins, port):
    if kind not in FUNCTIONS:
        return True
    others = [other for other, level in pins.items() if level is None and other != port]
    for levels in itertools.product((0, 1), repeat=len(others)):
        trial = dict(pins, **dict(zip(others, levels)))
        if FUNCTIONS[kind](dict(trial, **{port: 0})) != FUNCTIONS[kind](dict(trial, **{port: 1})):
            return True
    return False


def flop_kind(kind):
    # Edge-triggered flops: asynchronous pins with their active level and the value they force
    found = re.fullmatch(r"\$_(DFF|DFFE|DFFSR|DFFSRE)_([NP]+)([01]?)([NP]?)_", kind)
    if not found:
        return None
    family, levels, value, _ = found.groups()
    active = {"P": 1, "N": 0}
    if family in ("DFF", "DFFE") and len(levels) == 1:
        return {"async": {}, "enable": family == "DFFE"}
    if family in ("DFF", "DFFE") and value:
        return {"async": {"R": (active[levels[1]], int(value))}, "enable": family == "DFFE"}
    if family == "DFFE" and len(levels) == 2:
        return {"async": {}, "enable": True}
    if family in ("DFFSR", "DFFSRE"):
        return {"async": {"S": (active[levels[1]], 1), "R": (active[levels[2]], 0)}, "enable": family == "DFFSRE"}
    return None


# Reset assertion

def analyse(design, sources):
    # Asynchronous sources: the reset pins and every flop output that a pin can change at once
    for name in design.state:
        kind = design.cells[name]["type"]
        if ASYNC_FLOP.match(kind):
            for port, bits in design.cells[name]["connections"].items():
                if design.cells[name]["port_directions"].get(port) == "output":
                    for bit in bits:
                        sources[bit] = "flop " + name

    # Trace each bit back through logic to the asynchronous sources it reaches
    memo = {}

    def reached(start):
        stack = [(start, False)]
        while stack:
            bit, expanded = stack.pop()
            if bit in memo:
                continue
            if isinstance(bit, str) or design.value(bit) is not None:
                memo[bit] = frozenset()
                continue
            if bit in sources:
                memo[bit] = frozenset([sources[bit]])
                continue
            if bit not in design.driver:
                memo[bit] = frozenset()
                continue
            name = design.driver[bit]
            inputs = [pin for port, pin in design.pins(name).items() if design.sensitive(name, port)]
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
    for name in sorted(design.state):
        cell = design.cells[name]
        kind = cell["type"]
        is_async = bool(ASYNC_FLOP.match(kind))
        plain = kind in PLAIN_FLOPS
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) != "input" or port in CLOCK_PORTS:
                continue
            if is_async and port in ASYNC_PINS:
                continue
            for bit in bits:
                found = reached(bit)
                if not found:
                    continue
                if port == "D" and design.through_buffers(bit) in sources and (is_async or plain):
                    if plain:
                        samplers.append(name)
                    continue
                key = "%s %s, input %s, from %s" % (kind, name, port, ", ".join(sorted(found)))
                violations[key] = violations.get(key, 0) + 1
    lines = ["%s (%d bits)" % (key, count) for key, count in sorted(violations.items())]
    return lines, sorted(set(samplers)), len(design.state)


# Synchronizer stages

def register(name):
    return name.split("/")[0].split("$")[0]


def instance_of(names, top):
    paths = [register(name).split(".")[:-1] for name in names]
    common = []
    for parts in zip(*paths):
        if len(set(parts)) != 1:
            break
        common.append(parts[0])
    return ".".join(common) or top


def stage_kind(design, name, start, start_level):
    # A cleared stage takes the asserted level at once, a plain one on the next edge
    kind = flop_kind(design.cells[name]["type"])
    pins = design.pins(name)
    active = design.active_async(name)
    if not active:
        if kind["enable"]:
            return "other", None
        return "plain", None
    if len(active) != 1:
        return "other", None
    port = active[0]
    level, forced = kind["async"][port]
    if design.level_at(pins[port], start, start_level) != level:
        return "other", None
    return "cleared", forced


def count_chains(design, pins, top):
    flops = {name for name in design.state if flop_kind(design.cells[name]["type"]) is not None}
    cleared_anywhere = {name for name in flops if design.active_async(name)}
    chains = []
    claimed = set()
    queue = list(pins)
    done = set()
    problems = []
    while queue:
        start, label, asserted = queue.pop(0)
        if start in done:
            continue
        done.add(start)

        # Flops whose clear this reset reaches, and among them those that start a chain
        sampled, _ = design.uses(start)
        cleared = {name for name, port in sampled if name in flops and port in design.active_async(name)}
        heads = []
        for name in sorted(cleared - claimed):
            behind = design.support(design.pins(name)["D"])
            if behind is None or not any(design.state_driver.get(bit) in cleared for bit in behind):
                heads.append(name)

        # Follow each chain while a stage feeds the next stage alone
        for head in heads:
            clock = design.clock(head)
            if clock is None:
                problems.append("no clock port found for %s" % register(head))
            stages = [head]
            kind, level = stage_kind(design, head, start, asserted)
            kinds = [kind]
            while True:
                out = design.output(stages[-1])
                sampled, ports = design.uses(out)
                if len(sampled) != 1 or ports:
                    break
                (name, port), = sampled
                if port != "D" or name not in flops or name in stages or design.clock(name) != clock:
                    break
                if design.support(design.pins(name)["D"]) != {out}:
                    break

                # The asserted level passes on, and a cleared stage must be cleared to it
                kind, forced = stage_kind(design, name, start, asserted)
                expected = design.level_at(design.pins(name)["D"], out, level)
                if kind == "cleared" and forced != expected:
                    kind = "other"
                level = expected if kind != "other" else None
                stages.append(name)
                kinds.append(kind)
            claimed.update(stages)
            chain = {"instance": instance_of(stages, top), "clock": clock, "from": label, "stages": stages,
                     "kinds": kinds, "sampled": sampled, "ports": ports}
            chains.append(chain)
            queue.append((design.output(stages[-1]), chain["instance"], level))

    for name in sorted(cleared_anywhere - claimed):
        problems.append("%s is cleared asynchronously from no reset pin or synchronizer" % register(name))
    return chains, problems


def plural(count, word):
    return "%d %s%s" % (count, word, "" if count == 1 else "s")


def describe(stages, kinds):
    cleared = kinds.count("cleared")
    plain = kinds.count("plain")
    other = len(kinds) - cleared - plain
    return "%s (%d cleared, %d plain%s)" % (plural(len(stages), "stage"), cleared, plain,
                                            ", %d other" % other if other else "")


def judge_chains(chains, problems, expected, design):
    failures = list(problems)
    by_instance = defaultdict(list)
    for chain in chains:
        by_instance[chain["instance"]].append(chain)
    for instance, clock, source, cleared, plain in expected:
        want = describe(["stage"] * (cleared + plain), ["cleared"] * cleared + ["plain"] * plain)
        found = by_instance.pop(instance, [])
        if not found:
            say("chain %s, clock %s, from %s: not found, expected %s" % (instance, clock, source, want))
            failures.append("%s: no chain found" % instance)
            continue
        for chain in found:
            got = describe(chain["stages"], chain["kinds"])
            uses = summary(chain, design)
            say("chain %s, clock %s, from %s: %s, expected %s; %s" % (instance, chain["clock"], chain["from"], got,
                                                                     want, uses))
            say("  stages %s" % " ".join(register(name).split(".")[-1] for name in chain["stages"]))
            wrong = []
            if got != want:
                wrong.append(got)
            if chain["clock"] != clock:
                wrong.append("clock %s, not %s" % (chain["clock"], clock))
            if chain["from"] != source:
                wrong.append("from %s, not %s" % (chain["from"], source))
            if len(found) > 1:
                wrong.append("one of %d chains" % len(found))
            if not chain["sampled"] and not chain["ports"]:
                wrong.append("output drives nothing")
            if wrong:
                failures.append("%s: %s" % (instance, ", ".join(wrong)))
    for instance, found in sorted(by_instance.items()):
        for chain in found:
            say("chain %s, clock %s, from %s: %s, not expected; %s" % (
                instance, chain["clock"], chain["from"], describe(chain["stages"], chain["kinds"]),
                summary(chain, design)))
            failures.append("%s: chain not expected" % instance)
    return failures


def summary(chain, design):
    sampled = chain["sampled"]
    cleared = {name for name, port in sampled if port in ASYNC_PINS}
    registers = {name for name, port in sampled if port not in ASYNC_PINS}
    text = "first use reaches %s and %s" % (plural(len(registers), "sampling cell"),
                                            plural(len(cleared), "cleared flop"))
    if chain["ports"]:
        text += ", port %s" % ", ".join(sorted(chain["ports"]))
    return text


def read_chains(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split("#")[0].split()
            if not fields:
                continue
            if len(fields) != 5 or not fields[3].isdigit() or not fields[4].isdigit():
                raise TraceError("%s:%d: not instance, clock, reset, cleared and plain stages: %r"
                                 % (path, number, line))
            rows.append((fields[0], fields[1], fields[2], int(fields[3]), int(fields[4])))
    return rows


# Planted fault

def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def plant_fault(netlist, chain, path):
    # Give the second stage the first stage's data, so that the first stage drops out
    first, second = (name.split("/")[0] for name in chain["stages"][:2])
    with open(netlist) as handle:
        text = handle.read()
    bodies = {}
    for name in (first, second):
        found = re.search(r"(?:^|\s)" + re.escape(escaped(name)) + r"\s*\((.*?)\);", text, re.S)
        if not found:
            raise TraceError("no instance %s in %s" % (name, netlist))
        data = re.search(r"\.D\(([^()]*)\)", found.group(1))
        if not data:
            raise TraceError("no D pin on %s in %s" % (name, netlist))
        bodies[name] = (found, data)
    found, data = bodies[second]
    start = found.start(1) + data.start(1)
    end = found.start(1) + data.end(1)
    text = text[:start] + bodies[first][1].group(1) + text[end:]
    with open(path, "w") as handle:
        handle.write(text)
    say("%s: D pin given %s, the D net of %s, in %s" % (second, bodies[first][1].group(1).strip(), first, path))


# Runs

def main():
    parser = argparse.ArgumentParser(description="check that reset assertion reaches sampled inputs only through "
                                                 "a flop, and count the stages of every reset synchronizer")
    parser.add_argument("--root", default=".", help="folder that holds design.json")
    parser.add_argument("--json", help="read this generic netlist instead of making one")
    parser.add_argument("--netlist", help="read this cell netlist instead of the RTL")
    parser.add_argument("--keep", help="write the generic netlist here")
    parser.add_argument("--held", nargs="+", default=["test_mode", "scan_en"], help="inputs held low")
    parser.add_argument("--chains", help="expected chains, one a line: instance clock reset cleared plain")
    parser.add_argument("--plant-fault", action="store_true",
                        help="drop the first stage of one chain in a copy of the netlist, "
                             "and pass only if the count fails")
    parser.add_argument("--fault-chain", default="u_link.u_ring_reset_sync", help="chain for --plant-fault")
    args = parser.parse_args()
    if args.plant_fault and not args.netlist:
        parser.error("--plant-fault needs --netlist")

    root = os.path.abspath(args.root)
    with open(os.path.join(root, "design.json")) as handle:
        description = json.load(handle)
    top = description["top"]
    macros = set(description.get("macros", []))
    resets = []
    for entry in [description["reset"]] + description.get("more_resets", []):
        if entry.get("sync", False):
            continue
        if entry.get("active") not in ("low", "high"):
            raise TraceError("reset %s is neither active low nor active high in design.json" % entry["port"])
        resets.append((entry["port"], 0 if entry["active"] == "low" else 1))
    expected = read_chains(args.chains) if args.chains else CHAINS

    if args.plant_fault:
        return self_test(args, top, macros, resets, expected)
    return check(args, root, top, macros, resets, expected)


def load(args, root, top, macros, netlist):
    if netlist:
        say("reading the cell netlist %s" % netlist)
        module = read_cells(netlist, top, macros, args.keep)
        say("%d generic cells and registers in place of the library cells" % len(module["cells"]))
    elif args.json:
        with open(args.json) as handle:
            module = json.load(handle)["modules"][top]
    else:
        with open(os.path.join(root, "design.json")) as handle:
            files = json.load(handle)["files"]
        say("elaborating %s from %d files" % (top, len(files)))
        module = read_rtl(root, top, args.keep)
    return Design(module, args.held)


def reset_pins(design, resets, top):
    pins = []
    for name, asserted in resets:
        if name not in design.ports or design.ports[name]["direction"] != "input":
            raise TraceError("no input %s on %s" % (name, top))
        for bit in design.ports[name]["bits"]:
            pins.append((bit, name, asserted))
    return pins


def count(design, pins, expected, top):
    chains, problems = count_chains(design, pins, top)
    say("%d synchronizer chains found, %d expected" % (len(chains), len(expected)))
    failures = judge_chains(chains, problems, expected, design)
    for line in failures:
        print("  " + line)
    return chains, failures


def check(args, root, top, macros, resets, expected):
    design = load(args, root, top, macros, args.netlist)
    pins = reset_pins(design, resets, top)
    sources = {bit: "port " + name for bit, name, _ in pins}

    # Trace the resets
    say("asynchronous inputs %s, %s held low" % (", ".join(name for name, _ in resets), ", ".join(args.held)))
    violations, samplers, total = analyse(design, sources)
    say("%d sampling cells, %d plain flops sample an asynchronously cleared output" % (total, len(samplers)))
    for name in samplers:
        print("  sampler " + name)
    for line in violations[:40]:
        print("  " + line)
    if len(violations) > 40:
        print("  ... %d more" % (len(violations) - 40))
    assertion_good = not violations and samplers
    if assertion_good:
        print("RESETS PASS")
    else:
        print("RESETS FAIL: %d sampled inputs see an asynchronous assertion, %d samplers"
              % (len(violations), len(samplers)))

    # Count the synchronizer stages
    chains, failures = count(design, pins, expected, top)
    if failures:
        print("RESET TRACE FAIL: %s" % "; ".join(failures[:6] + (["..."] if len(failures) > 6 else [])))
    else:
        print("RESET TRACE PASS: %s, each as expected" % plural(len(chains), "chain"))
    return 0 if assertion_good and not failures else 1


def self_test(args, top, macros, resets, expected):
    # Count the netlist as it is
    design = load(args, None, top, macros, args.netlist)
    pins = reset_pins(design, resets, top)
    chains, failures = count(design, pins, expected, top)
    found = [chain for chain in chains if chain["instance"] == args.fault_chain]
    if failures or len(found) != 1 or len(found[0]["stages"]) < 2:
        print("RESET TRACE SELF-TEST FAIL: %s does not pass the count with a chain %s to break" % (
            args.netlist, args.fault_chain))
        return 1

    # Drop the chain's first stage in a copy, and count again
    work = os.path.dirname(os.path.abspath(args.keep)) if args.keep else tempfile.mkdtemp(prefix="check_resets_")
    faulty = os.path.join(work, "fault.v")
    plant_fault(args.netlist, found[0], faulty)
    args.keep = os.path.join(work, "fault.json") if args.keep else None
    design = load(args, None, top, macros, faulty)
    chains, failures = count(design, pins, expected, top)
    caught = [line for line in failures if line.startswith(args.fault_chain + ":")]
    if not failures:
        print("RESET TRACE SELF-TEST FAIL: the count passed with the first stage of %s dropped" % args.fault_chain)
        return 1
    if len(caught) != len(failures):
        print("RESET TRACE SELF-TEST FAIL: the count failed, but not at %s alone" % args.fault_chain)
        return 1
    print("RESET TRACE SELF-TEST PASS: the dropped stage was caught: %s" % "; ".join(caught))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (TraceError, OSError, KeyError, ValueError, json.JSONDecodeError) as error:
        print("ERROR %s" % error)
        print("RESET TRACE FAIL: the check could not run")
        sys.exit(1)
