#!/usr/bin/env python3
"""Corvo-BFW area by unit."""

import argparse
import gzip
import re
import sys
from collections import defaultdict

# Units by instance-name prefix; the longest match wins
RULES = [
    (r"u_front\.u_sounding_rx\.", "receiver"),
    (r"u_front\.u_zc_gen\.", "Zadoff-Chu generator"),
    (r"u_front\.u_descrambler\.", "descrambler"),
    (r"u_front\.u_idft\.", "IDFT"),
    (r"u_front\.u_(sample|estimate)_buffer\.", "sample and estimate buffer control"),
    (r"u_front\.u_vector_loader\.", "vector loader"),
    (r"u_array\.u_operand_register\.", "update vector register"),
    (r"u_array\.g_lane\[(\d+)\]\.u_lane\.", "MAC lane {}"),
    (r"u_array\.u_shuffle_forward\.", "shuffle network, forward"),
    (r"u_array\.u_shuffle_reverse\.", "shuffle network, reverse"),
    (r"u_array\.u_bank_array\.", "covariance bank control"),
    (r"u_array\.", "array pipeline and outputs"),
    (r"u_array\.u_accumulate_sequencer\.", "accumulate sequencer"),
    (r"u_array\.u_eigen_sequencer\.", "eigen sequencer"),
    (r"u_array\.u_eigen_sequencer\.(best_|diagonal_)", "exponent tracker and diagonal search"),
    (r"u_array\.u_exponent_tracker\.", "exponent tracker and diagonal search"),
    (r"u_store\.", "vector store"),
    (r"u_normalizer\.", "normalizer"),
    (r"u_weight_tx\.", "weight transmitter"),
    (r"u_(ring|link)\.", "ring node and config link"),
    (r"u_(core|ring)_reset\.", "synchronizers"),
    (r"u_link\.u_(config_request_sync|status_acknowledge_sync|core_reset_return|ring_reset_sync)\.",
     "synchronizers"),
    (r"u_ring\.u_(config_acknowledge_sync|status_request_sync|core_reset_sync|ring_reset_return)\.",
     "synchronizers"),
]
RULES = [(re.compile(pattern), unit) for pattern, unit in RULES]

CLOCK_GATES = "clock gates"
REST = "rest (top-level glue, shared logic)"
MACROS = "SRAM macros"
LANE = re.compile(r"MAC lane (\d+)$")

# Table order; lanes are inserted where the first one stands
ORDER = [
    "receiver", "Zadoff-Chu generator", "descrambler", "IDFT",
    "sample and estimate buffer control", "vector loader", "update vector register",
    "MAC lane", "shuffle network, forward", "shuffle network, reverse",
    "covariance bank control", "array pipeline and outputs", "accumulate sequencer",
    "eigen sequencer", "exponent tracker and diagonal search", "vector store", "normalizer",
    "weight transmitter", "ring node and config link", "synchronizers", CLOCK_GATES, REST,
]

GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;?\s*$")

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{},.;:=])
""", re.S | re.X)


class Failure(Exception):
    pass


def say(text):
    print(f"unit_area: {text}", flush=True)


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            handle = opener(path, "rt")
        except OSError as error:
            raise Failure(f"cannot read {path}: {error}")
        stack = []
        found = 0
        with handle:
            for line in handle:
                if "{" not in line and "}" not in line and ":" not in line:
                    continue
                if "/*" in line:
                    line = re.sub(r"/\*.*?\*/", "", line)
                group = GROUP.match(line)
                opened = line.count("{")
                if group:
                    kind, name = group.group(1), group.group(2).strip().strip('"')
                    stack.append((kind, name))
                    opened -= 1
                    if kind == "cell" and len(stack) == 2:
                        found += 1
                        cell = {"area": None, "pins": {}, "functions": {}, "kind": "logic",
                                "source": path}
                        if name in cells and cells[name]["area"] is not None:
                            cell["previous"] = cells[name]
                        cells[name] = cell
                    elif len(stack) >= 3 and stack[1][0] == "cell":
                        owner = cells[stack[1][1]]
                        if kind in ("ff", "latch", "ff_bank", "latch_bank"):
                            owner["sequential"] = True
                        elif kind == "memory":
                            owner["memory"] = True
                        elif kind == "statetable":
                            owner["statetable"] = True
                else:
                    attribute = ATTRIBUTE.match(line)
                    if attribute and len(stack) >= 2 and stack[1][0] == "cell":
                        key, value = attribute.group(1), attribute.group(2).strip('"')
                        owner = cells[stack[1][1]]
                        top = stack[-1]
                        if len(stack) == 2 and key == "area":
                            owner["area"] = float(value)
                        elif len(stack) == 2 and key == "clock_gating_integrated_cell":
                            owner["icg"] = True
                        elif top[0] in ("pin", "bus") and key == "direction":
                            owner["pins"][top[1]] = value
                        elif top[0] in ("pin", "bus") and key in ("function", "state_function"):
                            owner["functions"][top[1]] = value
                stack.extend([("", "")] * opened)
                for _ in range(line.count("}")):
                    if not stack:
                        raise Failure(f"{path}: unbalanced braces")
                    stack.pop()
        if stack:
            raise Failure(f"{path}: {len(stack)} groups left open")
        if not found:
            raise Failure(f"{path}: no cells")
        say(f"read {found} cells from {path}")

    # Classify every cell and refuse conflicting areas
    for name, cell in cells.items():
        if cell["area"] is None:
            raise Failure(f"cell {name} has no area in {cell['source']}")
        previous = cell.pop("previous", None)
        if previous and abs(previous["area"] - cell["area"]) > 1e-9:
            raise Failure(f"cell {name} has areas {previous['area']} and {cell['area']}")
        inputs = [pin for pin, way in cell["pins"].items() if way == "input"]
        outputs = [pin for pin, way in cell["pins"].items() if way == "output"]
        if cell.get("icg"):
            cell["kind"] = "icg"
        elif cell.get("sequential"):
            cell["kind"] = "register"
        elif cell.get("memory") or cell.get("statetable") or any(pin not in cell["functions"] for pin in outputs):
            cell["kind"] = "macro"
        elif len(inputs) == 1 and len(outputs) == 1 and cell["functions"][outputs[0]].strip("() ") == inputs[0]:
            cell["kind"] = "buffer"
        elif not inputs and outputs and all(cell["functions"][pin].strip() in ("0", "1") for pin in outputs):
            cell["kind"] = "tie"
    return cells


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise Failure(f"netlist: cannot read {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind != "space":
            yield kind, match.group(kind)
    if position != len(text):
        raise Failure(f"netlist: cannot read {text[position:position + 40]!r}")


class Reader:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.index = 0

    def peek(self):
        return self.items[self.index][1] if self.index < len(self.items) else None

    def take(self, expected=None):
        if self.index >= len(self.items):
            raise Failure("netlist: ends early")
        value = self.items[self.index][1]
        if expected is not None and value != expected:
            raise Failure(f"netlist: expected {expected!r}, found {value!r}")
        self.index += 1
        return value


def read_range(reader):
    if reader.peek() != "[":
        return None
    reader.take("[")
    high = int(reader.take())
    reader.take(":")
    low = int(reader.take())
    reader.take("]")
    return high, low


def read_bits(reader, buses):
    """Net bits of one expression, constants as None."""
    word = reader.take()
    if word == "{":
        bits = []
        while True:
            bits.extend(read_bits(reader, buses))
            if reader.take() == "}":
                return bits
    if word[0].isdigit() or word[0] == "'":
        size = int(word.split("'")[0]) if word.split("'")[0] else 1
        return [None] * size
    name = word[1:] if word.startswith("\\") else word
    if reader.peek() == "[":
        reader.take("[")
        high = int(reader.take())
        if reader.peek() == ":":
            reader.take(":")
            low = int(reader.take())
            reader.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        reader.take("]")
        return [f"{name}[{high}]"]
    if name in buses:
        high, low = buses[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]


def read_netlist(path, cells):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    reader = Reader(text)
    buses, instances, aliases = {}, [], []

    # Find the top module's body
    while reader.peek() not in ("module", None):
        reader.take()
    if reader.peek() is None:
        raise Failure(f"{path}: no module")
    reader.take("module")
    top = reader.take()
    while reader.take() != ";":
        pass

    # Read declarations, assignments and instances
    while True:
        word = reader.take()
        if word == "endmodule":
            break
        if word in ("input", "output", "inout", "wire"):
            span = read_range(reader)
            while True:
                name = reader.take().lstrip("\\")
                if span:
                    buses[name] = span
                if reader.take() == ";":
                    break
        elif word == "assign":
            left = read_bits(reader, buses)
            reader.take("=")
            right = read_bits(reader, buses)
            reader.take(";")
            if len(left) != len(right):
                raise Failure(f"{path}: assignment of {len(right)} bits to {len(left)}")
            aliases.extend(zip(left, right))
        elif word == "module":
            raise Failure(f"{path}: more than one module; the netlist must be flat")
        else:
            cell_name = word
            instance = reader.take().lstrip("\\")
            reader.take("(")
            pins = []
            while reader.peek() != ")":
                reader.take(".")
                pin = reader.take()
                reader.take("(")
                bits = read_bits(reader, buses) if reader.peek() != ")" else []
                reader.take(")")
                pins.append((pin, bits))
                if reader.peek() == ",":
                    reader.take(",")
            reader.take(")")
            reader.take(";")
            instances.append((cell_name, instance, pins))
    say(f"read {len(instances)} instances of module {top} from {path}")

    # Refuse cells the libraries do not define
    unknown = sorted({cell for cell, _, _ in instances if cell not in cells})
    if unknown:
        raise Failure(f"{len(unknown)} cell types have no Liberty area: {', '.join(unknown[:10])}")
    return top, instances, aliases


def unit_of(name):
    best, unit = -1, None
    for pattern, label in RULES:
        match = pattern.match(name)
        if match and match.end() > best:
            best = match.end()
            unit = label.format(*match.groups()) if "{}" in label else label
    return unit


def trace(instances, cells, aliases):
    """Unit of every instance: by name, else by the registers its logic feeds or is fed by."""
    count = len(instances)
    unit = [None] * count
    anchor = [None] * count
    kinds = [cells[cell]["kind"] for cell, _, _ in instances]

    # Name the cells that carry a hierarchy prefix
    for index, (_, instance, _) in enumerate(instances):
        unit[index] = unit_of(instance)
        anchor[index] = unit[index]

    # Merge assigned nets
    parent = {}

    def root(bit):
        while parent.get(bit, bit) != bit:
            bit = parent[bit]
        return bit

    for left, right in aliases:
        if left is not None and right is not None:
            parent[root(left)] = root(right)

    # Connect drivers and loads
    drivers = defaultdict(list)
    loads = defaultdict(list)
    for index, (cell, _, pins) in enumerate(instances):
        directions = cells[cell]["pins"]
        for pin, bits in pins:
            way = directions.get(pin)
            if way is None:
                raise Failure(f"cell {cell} has no pin {pin}")
            for bit in bits:
                if bit is None:
                    continue
                bit = root(bit)
                if way == "output":
                    drivers[bit].append(index)
                else:
                    loads[bit].append(index)

    # Give every unit a bit
    labels = sorted({label for label in anchor if label is not None})
    labels.append(REST)
    bit_of = {label: 1 << position for position, label in enumerate(labels)}

    logic = [index for index in range(count) if kinds[index] in ("logic", "buffer", "tie")
             and anchor[index] is None]
    is_logic = [False] * count
    for index in logic:
        is_logic[index] = True

    def boundary(index):
        label = anchor[index]
        return bit_of[label] if label else bit_of[REST]

    outputs_of = defaultdict(list)
    inputs_of = defaultdict(list)
    for bit, indices in drivers.items():
        for index in indices:
            outputs_of[index].append(bit)
    for bit, indices in loads.items():
        for index in indices:
            inputs_of[index].append(bit)

    def propagate(edges_out, edges_in, neighbours):
        """Units reached from each logic cell through logic cells along one direction."""
        mask = [0] * count
        waiting = [0] * count
        after = defaultdict(list)
        for index in logic:
            for bit in edges_out[index]:
                for other in neighbours[bit]:
                    if is_logic[other]:
                        waiting[index] += 1
                        after[other].append(index)
                    else:
                        mask[index] |= boundary(other)
        ready = [index for index in logic if waiting[index] == 0]
        done = 0
        while ready:
            index = ready.pop()
            done += 1
            for other in after[index]:
                mask[other] |= mask[index]
                waiting[other] -= 1
                if waiting[other] == 0:
                    ready.append(other)
        if done != len(logic):
            raise Failure(f"{len(logic) - done} logic cells lie on combinational loops")
        return mask

    say(f"tracing {len(logic)} unnamed logic cells forward to their registers")
    forward = propagate(outputs_of, inputs_of, loads)
    say("tracing them back to the registers that drive them")
    backward = propagate(inputs_of, outputs_of, drivers)

    # Prefer the single unit fed, then the single unit feeding
    rest_bit = bit_of[REST]
    single = {bit_of[label]: label for label in labels}
    how = defaultdict(int)
    for index in logic:
        reached = forward[index] & ~rest_bit
        if reached in single:
            unit[index] = single[reached]
            how["fan-out"] += 1
            continue
        reached = backward[index] & ~rest_bit
        if reached in single:
            unit[index] = single[reached]
            how["fan-in"] += 1
            continue
        unit[index] = REST
        how["shared"] += 1
    say(f"unnamed logic cells: {how['fan-out']} by fan-out, {how['fan-in']} by fan-in, "
        f"{how['shared']} shared or unreached, left to the rest")

    # Show clock gates and SRAMs as rows of their own
    for index in range(count):
        if kinds[index] == "icg":
            unit[index] = CLOCK_GATES
        elif kinds[index] == "macro":
            unit[index] = MACROS
        elif unit[index] is None:
            unit[index] = REST
    return unit, (drivers, loads, root)


ADDER = re.compile(r"^(FA|HA|MAJ|XOR|XNOR)")
PARTS = ["registers", "output inverters", "hold and select gates", "adder cells", "other logic",
         "clock gates"]


def overheads(instances, cells, nets):
    """Part of every standard cell: register, its output inverter, the gate at its data pin that reads the
    register's own output (a hold or select multiplexer), adder cells, other logic or a clock gate."""
    drivers, loads, root = nets
    part = [None] * len(instances)
    output_of = {}
    inverted = {}
    for index, (cell, _, pins) in enumerate(instances):
        kind = cells[cell]["kind"]
        if kind == "register":
            part[index] = "registers"
            for pin, bits in pins:
                if cells[cell]["pins"].get(pin) == "output":
                    for bit in bits:
                        if bit is not None:
                            output_of[root(bit)] = index
        elif kind == "icg":
            part[index] = "clock gates"
    # Inverters whose input is a register's output
    for index, (cell, _, pins) in enumerate(instances):
        if part[index] is None and cell.startswith("INV"):
            ins = [root(bit) for pin, bits in pins if cells[cell]["pins"].get(pin) == "input"
                   for bit in bits if bit is not None]
            if len(ins) == 1 and ins[0] in output_of:
                part[index] = "output inverters"
                for pin, bits in pins:
                    if cells[cell]["pins"].get(pin) == "output":
                        for bit in bits:
                            if bit is not None:
                                inverted[root(bit)] = output_of[ins[0]]
    # Gates at a register's data pin that read that register's output, directly or inverted
    for index, (cell, _, pins) in enumerate(instances):
        if part[index] is not None or cells[cell]["kind"] not in ("logic",):
            continue
        outs = [root(bit) for pin, bits in pins if cells[cell]["pins"].get(pin) == "output"
                for bit in bits if bit is not None]
        ins = {root(bit) for pin, bits in pins if cells[cell]["pins"].get(pin) == "input"
               for bit in bits if bit is not None}
        fed = {load for bit in outs for load in loads.get(bit, [])
               if cells[instances[load][0]]["kind"] == "register"}
        own = {output_of.get(bit, inverted.get(bit)) for bit in ins} - {None}
        if fed & own:
            part[index] = "hold and select gates"
        elif ADDER.match(cell):
            part[index] = "adder cells"
        elif cells[cell]["kind"] == "logic" or True:
            part[index] = part[index] or "other logic"
    for index in range(len(instances)):
        if part[index] is None:
            part[index] = "other logic" if cells[instances[index][0]]["kind"] != "macro" else None
    return part


def table_order(units):
    lanes = sorted({int(LANE.match(label).group(1)) for label in units if LANE.match(label)})
    order = []
    for label in ORDER:
        if label == "MAC lane":
            order.extend(f"MAC lane {lane}" for lane in lanes)
        else:
            order.append(label)
    extra = sorted(set(units) - set(order) - {MACROS})
    if extra:
        raise Failure(f"units missing from the table order: {', '.join(extra)}")
    return order, lanes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat synthesized netlist")
    parser.add_argument("liberty", nargs="+", help="Liberty files of every cell the netlist uses")
    parser.add_argument("--expect-cells", type=int, help="instances the synthesis report gives")
    parser.add_argument("--expect-registers", type=int, help="registers the synthesis report gives")
    parser.add_argument("--expect-area", type=float, help="area the synthesis report gives, in um2")
    parser.add_argument("--overheads", action="store_true",
                        help="also split each unit's area into registers, their output inverters, hold and "
                             "select gates at their data pins, adder cells and other logic")
    args = parser.parse_args()

    try:
        say(f"reading {len(args.liberty)} Liberty files")
        cells = read_liberty(args.liberty)
        say(f"reading {args.netlist}")
        _, instances, aliases = read_netlist(args.netlist, cells)
        if not instances:
            raise Failure(f"{args.netlist}: no instances")
        names = [instance for _, instance, _ in instances]
        if len(set(names)) != len(names):
            raise Failure(f"{args.netlist}: instance names repeat")
        units, nets = trace(instances, cells, aliases)

        # Sum every instance into its row
        rows = defaultdict(lambda: {"cells": 0, "logic": 0, "registers": 0, "area": 0.0})
        totals = {"cells": 0, "logic": 0, "registers": 0, "area": 0.0}
        for (cell, _, _), label in zip(instances, units):
            kind = cells[cell]["kind"]
            area = cells[cell]["area"]
            for row in (rows[label], totals):
                row["cells"] += 1
                row["logic"] += kind not in ("buffer", "tie", "macro")
                row["registers"] += kind == "register"
                row["area"] += area

        order, lanes = table_order(set(units))
        standard = {key: sum(rows[label][key] for label in order) for key in totals}
        macros = rows[MACROS]
        table = {key: standard[key] + macros[key] for key in totals}

        # Check that the rows add up to the netlist
        for key in ("cells", "logic", "registers"):
            if table[key] != totals[key]:
                raise Failure(f"rows give {table[key]} {key}, the netlist {totals[key]}")
        if abs(table["area"] - totals["area"]) > 1e-6:
            raise Failure(f"rows give {table['area']:.6f} um2, the netlist {totals['area']:.6f}")
        with open(args.netlist) as handle:
            counted = len(re.findall(r"^\s*(?!module\b)[A-Za-z_][\w$]*\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(",
                                     handle.read(), re.M))
        if counted != totals["cells"]:
            raise Failure(f"the netlist has {counted} instance statements, {totals['cells']} were read")
        if args.expect_cells is not None and totals["cells"] != args.expect_cells:
            raise Failure(f"{totals['cells']} cells, expected {args.expect_cells}")
        if args.expect_registers is not None and totals["registers"] != args.expect_registers:
            raise Failure(f"{totals['registers']} registers, expected {args.expect_registers}")

        # Allow 0.01 um2, because the report's own sum differs from the exact one in its last digits
        if args.expect_area is not None and abs(totals["area"] - args.expect_area) > 0.01:
            raise Failure(f"{totals['area']:.6f} um2, expected {args.expect_area}")
        say(f"totals agree: {totals['cells']} cells, {totals['registers']} registers, "
            f"{totals['area']:.3f} um2")

        # Print the table
        lane_rows = [rows[f"MAC lane {lane}"] for lane in lanes]
        lanes_total = {key: sum(row[key] for row in lane_rows) for key in totals}
        width = max(len(label) for label in order + [REST]) + 2
        rule = "=" * width + " " + " ".join(["=" * 9] * 5)
        print(rule)
        print(f"{'Unit':<{width}} {'Cells':>9} {'Logic':>9} {'Registers':>9} {'Area um2':>9} {'Share':>9}")
        print(rule)

        def line(label, row):
            share = 100.0 * row["area"] / standard["area"]
            print(f"{label:<{width}} {row['cells']:>9,} {row['logic']:>9,} {row['registers']:>9,} "
                  f"{row['area']:>9,.1f} {share:>8.1f}%")

        for label in order:
            line(label, rows[label])
            if lanes and label == f"MAC lane {lanes[-1]}":
                line(f"MAC lanes, {len(lanes)} together", lanes_total)
        line("standard cells", standard)
        print(f"{MACROS:<{width}} {macros['cells']:>9,} {'':>9} {'':>9} {macros['area']:>9,.1f}")
        print(f"{'netlist':<{width}} {totals['cells']:>9,} {totals['logic']:>9,} "
              f"{totals['registers']:>9,} {totals['area']:>9,.1f}")
        print(rule)

        if args.overheads:
            parts = overheads(instances, cells, nets)
            split = defaultdict(lambda: defaultdict(float))
            for (cell, _, _), label, kind in zip(instances, units, parts):
                if kind is not None:
                    split[label][kind] += cells[cell]["area"]
                    split["standard cells"][kind] += cells[cell]["area"]
            for lane in lanes:
                for kind, area in split[f"MAC lane {lane}"].items():
                    split[f"MAC lanes, {len(lanes)} together"][kind] += area
            checked = sum(split["standard cells"].values())
            if abs(checked - standard["area"]) > 1e-6:
                raise Failure(f"parts give {checked:.6f} um2, the standard cells {standard['area']:.6f}")
            heads = ["Registers", "Out. inv.", "Hold/sel.", "Adders", "Other", "ICG"]
            rule = "=" * width + " " + " ".join(["=" * 9] * len(heads))
            print()
            print("Area by part, um2")
            print(rule)
            print(f"{'Unit':<{width}} " + " ".join(f"{head:>9}" for head in heads))
            print(rule)
            labels = []
            for label in order:
                labels.append(label)
                if lanes and label == f"MAC lane {lanes[-1]}":
                    labels.append(f"MAC lanes, {len(lanes)} together")
            for label in labels + ["standard cells"]:
                print(f"{label:<{width}} " + " ".join(f"{split[label][kind]:>9,.1f}" for kind in PARTS))
            print(rule)
    except Failure as failure:
        say(f"FAIL {failure}")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
