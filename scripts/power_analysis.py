#!/usr/bin/env python3
"""Corvo-BFW workload power by unit and register group."""

import argparse
import json
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from unit_area import Failure, read_liberty, read_netlist  # noqa: E402

# Units by instance-name prefix in table order, the longest prefix winning
UNITS = [
    ("u_front.u_sounding_rx", "u_front"),
    ("u_front.u_zc_gen", "u_front"),
    ("u_front.u_descrambler", "u_front"),
    ("u_front.u_sample_buffer", "u_front"),
    ("u_front.u_idft", "u_front"),
    ("u_front.u_estimate_buffer", "u_front"),
    ("u_front.u_vector_loader", "u_front"),
    ("u_array (own)", "u_array"),
    ("u_array.u_operand_register", "u_array"),
    ("u_array.u_accumulate_sequencer", "u_array"),
    ("u_array.u_eigen_sequencer", "u_array"),
    ("u_array.u_bank_array", "u_array"),
    ("u_array.u_shuffle_forward", "u_array"),
    ("u_array.g_lane", "u_array"),
    ("u_array.u_shuffle_reverse", "u_array"),
    ("u_array.u_exponent_tracker", "u_array"),
    ("u_normalizer", "u_normalizer"),
    ("u_store", "u_store"),
    ("u_weight_tx", "u_weight_tx"),
    ("u_link", "u_link"),
    ("u_ring", "u_ring"),
    ("top", "top"),
]
LEAVES = [leaf for leaf, _ in UNITS]
PARENT = dict(UNITS)
TOPS = list(dict.fromkeys(parent for _, parent in UNITS))

# Specification's addition to the SRAMs' Liberty power, in mW per macro
SRAM_ADDITION = {"fakeram_256x128": 3.5, "fakeram_256x64": 1.2}

# The sequencer's parity bit toggles on every edge, so it is left out of the idle test of its units. A
# gated unit would keep it on the free clock.
FREE_RUNNING = {"u_array.u_accumulate_sequencer.parity"}

CLOCK_PINS = ("CLK", "clk")
PHASES = ["reset", "accumulation", "eigen_front", "eigen", "weights", "between"]
FLOP = re.compile(r"^(.*)\$_([A-Z0-9]+)_")
INDEX = re.compile(r"\[(\d+)\]")
SIGNAL = re.compile(r"^([^\[]+)((?:\[\d+\])*)$")


def say(text):
    print(f"power_analysis: {text}", flush=True)


def leaf_of_name(name):
    best = None
    for leaf in LEAVES:
        if (name.startswith(leaf + ".") or name.startswith(leaf + "[")) and (best is None or len(leaf) > len(best)):
            best = leaf
    if best:
        return best
    return "u_array (own)" if name.startswith("u_array.") else "top"


def register_group(name):
    """Group key, element index and bit of one register instance."""
    match = FLOP.match(name)
    if not match:
        return None
    signal, kind = match.group(1), match.group(2)
    scope, _, last = signal.rpartition(".")
    parts = SIGNAL.match(last)
    if not parts:
        raise Failure(f"cannot split register name {name}")
    indices = [int(value) for value in INDEX.findall(parts.group(2))]
    key = f"{scope}.{parts.group(1)}" if scope else parts.group(1)
    element = tuple(indices[:-1])
    bit = indices[-1] if indices else 0
    return key, element, bit, kind.endswith("E")


def read_design(args):
    say(f"reading {len(args.liberty)} Liberty files")
    cells = read_liberty(args.liberty)
    say(f"reading {args.netlist}")
    _, instances, aliases = read_netlist(args.netlist, cells)
    if aliases:
        raise Failure(f"{args.netlist}: {len(aliases)} assignments; the walk expects none")
    return cells, instances


def collect_groups(cells, instances):
    groups = {}
    for cell, name, _ in instances:
        if cells[cell]["kind"] != "register":
            continue
        found = register_group(name)
        if found is None:
            continue
        key, element, bit, enable = found
        group = groups.setdefault(key, {"elements": defaultdict(set), "enable": 0, "bits": 0,
                                        "instances": []})
        group["elements"][element].add(bit)
        group["enable"] += enable
        group["bits"] += 1
        group["instances"].append(name)
    return groups


def unique_bits(group):
    return sum(len(bits) for bits in group["elements"].values())


def enable_text(group):
    if group["enable"] == group["bits"]:
        return "yes"
    return "no" if group["enable"] == 0 else "part"


def ordered_groups(groups):
    return sorted(groups, key=lambda key: (LEAVES.index(leaf_of_name(key)), key))


# Probe include

def reference(key, element):
    return "`PROBE_DUT." + key + "".join(f"[{index}]" for index in element)


def mask_text(width, bits):
    if len(bits) == width:
        return None
    value = 0
    for bit in bits:
        value |= 1 << bit
    return f"{width}'h{value:x}"


def scalar_arrays(paths):
    """Names that the RTL declares as unpacked arrays of single bits."""
    names = set()
    pattern = re.compile(r"^\s*(?:logic|reg|bit)\s+(?:signed\s+)?([A-Za-z_]\w*)\s*\[", re.M)
    for path in paths:
        with open(path) as handle:
            names.update(pattern.findall(handle.read()))
    return names


def write_probe(args):
    cells, instances = read_design(args)
    groups = collect_groups(cells, instances)
    scalars = scalar_arrays(args.rtl)
    order = ordered_groups(groups)
    macros = [(name, cell) for cell, name, _ in instances if cells[cell]["kind"] == "macro"]
    say(f"{len(order)} register groups of {sum(groups[key]['bits'] for key in order)} flops, "
        f"{len(macros)} SRAMs")

    lines = ["// Register groups of the final netlist", ""]
    lines.append(f"localparam int GROUPS = {len(order)};")
    lines.append(f"localparam int LEAVES = {len(LEAVES)};")
    lines.append(f"localparam int TOPS = {len(TOPS)};")
    lines.append(f"localparam int SRAMS = {len(macros)};")
    lines.append("")
    lines.append("string group_name [GROUPS];")
    lines.append("string group_enable [GROUPS];")
    lines.append("int group_bits [GROUPS];")
    lines.append("int group_leaf [GROUPS];")
    lines.append("bit group_free [GROUPS];")
    lines.append("string leaf_name [LEAVES];")
    lines.append("int leaf_top [LEAVES];")
    lines.append("string top_name [TOPS];")
    lines.append("string sram_name [SRAMS];")
    lines.append("")

    # Name the groups, units and SRAMs
    lines.append("initial begin")
    for index, key in enumerate(order):
        group = groups[key]
        lines.append(f'  group_name[{index}] = "{key}"; group_enable[{index}] = "{enable_text(group)}"; '
                     f"group_bits[{index}] = {unique_bits(group)}; "
                     f"group_leaf[{index}] = {LEAVES.index(leaf_of_name(key))}; "
                     f"group_free[{index}] = {int(key in FREE_RUNNING)};")
    for index, leaf in enumerate(LEAVES):
        lines.append(f'  leaf_name[{index}] = "{leaf.replace(" ", "")}"; '
                     f"leaf_top[{index}] = {TOPS.index(PARENT[leaf])};")
    for index, top in enumerate(TOPS):
        lines.append(f'  top_name[{index}] = "{top}";')
    for index, (name, _) in enumerate(macros):
        lines.append(f'  sram_name[{index}] = "{name}";')
    lines.append("end")
    lines.append("")

    # Keep the last value of every group, masked to the netlist's bits
    values = []
    for index, key in enumerate(order):
        elements = groups[key]["elements"]

        # Select a scalar array bit by bit, because the simulator's C++ for a cast of an unpacked array fails
        if key.rpartition(".")[2] in scalars and list(elements) == [()]:
            say(f"{key}: unpacked array of single bits")
            parts = [(1, reference(key, (bit,))) for bit in sorted(elements[()], reverse=True)]
        else:
            parts = []
            for element in sorted(elements, reverse=True):
                width = max(elements[element]) + 1
                value = f"{width}'({reference(key, element)})"
                mask = mask_text(width, elements[element])
                parts.append((width, f"({value} & {mask})" if mask else value))
        width = sum(part[0] for part in parts)
        values.append(parts[0][1] if len(parts) == 1 else "{" + ", ".join(part[1] for part in parts) + "}")
        lines.append(f"logic [{width - 1}:0] group_last_{index};")
    lines.append("")

    lines.append("task automatic sample_groups(output logic [GROUPS-1:0] changed);")
    for index, value in enumerate(values):
        lines.append(f"  changed[{index}] = {value} != group_last_{index};")
        lines.append(f"  group_last_{index} = {value};")
    lines.append("endtask")
    lines.append("")

    lines.append("task automatic sample_srams(output logic [SRAMS-1:0] enabled);")
    for index, (name, _) in enumerate(macros):
        lines.append(f"  enabled[{index}] = `PROBE_DUT.{name}.ce_in;")
    lines.append("endtask")

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    say(f"wrote {args.out}")
    return 0


# Attribution of the cells

def clock_tree(cells, instances, drivers):
    """Cells that drive a clock net, found backwards from every clock pin."""
    tree = set()
    waiting = []
    for index, (cell, _, pins) in enumerate(instances):
        for pin, bits in pins:
            if pin in CLOCK_PINS and cells[cell]["pins"].get(pin) == "input":
                waiting.extend(bit for bit in bits if bit is not None)
    seen = set()
    while waiting:
        net = waiting.pop()
        if net in seen:
            continue
        seen.add(net)
        for index in drivers.get(net, []):
            if index in tree or cells[instances[index][0]]["kind"] == "tie":
                continue
            tree.add(index)
            cell, _, pins = instances[index]
            for pin, bits in pins:
                if cells[cell]["pins"].get(pin) == "input" and pin not in ("ENA", "SE"):
                    waiting.extend(bit for bit in bits if bit is not None)
    return tree


def attribute(cells, instances):
    """Group and leaf unit of every instance, and the branch of every clock tree cell."""
    count = len(instances)
    drivers = defaultdict(list)
    loads = defaultdict(list)
    for index, (cell, _, pins) in enumerate(instances):
        directions = cells[cell]["pins"]
        for pin, bits in pins:
            for bit in bits:
                if bit is None:
                    continue
                (drivers if directions[pin] == "output" else loads)[bit].append(index)

    tree = clock_tree(cells, instances, drivers)
    say(f"clock tree: {len(tree)} cells drive clock nets")

    group = [None] * count
    leaf = [None] * count
    for index, (cell, name, _) in enumerate(instances):
        kind = cells[cell]["kind"]
        if index in tree:
            group[index] = "clock tree"
            leaf[index] = "clock tree"
        elif kind == "register":
            group[index] = "registers"
        elif kind == "macro":
            group[index] = "SRAM"
        else:
            group[index] = "combinational"
        if leaf[index] is None and (kind in ("register", "macro", "icg") or "." in name):
            leaf[index] = leaf_of_name(name)

    # Number the sinks by unit so that every unit is one run of bits
    sinks = [index for index in range(count) if group[index] in ("registers", "SRAM")
             or cells[instances[index][0]]["kind"] == "icg"]
    sinks = [index for index in sinks if not instances[index][1].startswith("spare_")]
    sinks.sort(key=lambda index: LEAVES.index(leaf[index]) if leaf[index] in LEAVES else len(LEAVES))
    position = {index: place for place, index in enumerate(sinks)}
    runs = {}
    for place, index in enumerate(sinks):
        low, _ = runs.get(leaf[index], (place, place))
        runs[leaf[index]] = (low, place + 1)

    logic = [index for index in range(count) if group[index] == "combinational" and leaf[index] is None]
    is_logic = [False] * count
    for index in logic:
        is_logic[index] = True
    outputs_of = defaultdict(list)
    inputs_of = defaultdict(list)
    for net, indices in drivers.items():
        for index in indices:
            outputs_of[index].append(net)
    for net, indices in loads.items():
        for index in indices:
            inputs_of[index].append(net)

    def propagate(edges_out, neighbours):
        """Sinks that each logic cell reaches through logic cells, in one direction."""
        mask = [0] * count
        waiting = [0] * count
        after = defaultdict(list)
        for index in logic:
            for net in edges_out[index]:
                for other in neighbours.get(net, []):
                    if is_logic[other]:
                        waiting[index] += 1
                        after[other].append(index)
                    elif other in position:
                        mask[index] |= 1 << position[other]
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

    def majority(mask):
        best, most = None, 0
        for unit in LEAVES:
            if unit not in runs:
                continue
            low, high = runs[unit]
            reached = ((mask >> low) & ((1 << (high - low)) - 1)).bit_count()
            if reached > most:
                best, most = unit, reached
        return best

    say(f"walking {len(logic)} unnamed logic cells forward to their first registers")
    forward = propagate(outputs_of, loads)
    say("walking them back to the registers that drive them")
    backward = propagate(inputs_of, drivers)
    how = defaultdict(int)
    for index in logic:
        unit = majority(forward[index])
        if unit:
            how["forward"] += 1
        else:
            unit = majority(backward[index])
            how["backward" if unit else "none"] += 1
        leaf[index] = unit or "top"
    say(f"unnamed logic cells: {how['forward']} by the registers they feed, {how['backward']} by the "
        f"registers that drive them (output ports only), {how['none']} reach none")

    # Split the clock tree by the unit of the registers that each leaf clocks
    branch = {}
    for index in tree:
        cell, name, _ = instances[index]
        if cells[cell]["kind"] == "icg":
            branch[index] = leaf_of_name(name)
            continue
        mask = 0
        for net in outputs_of[index]:
            for other in loads.get(net, []):
                if other in position:
                    mask |= 1 << position[other]
        branch[index] = majority(mask) or "upper levels"
    return group, leaf, branch


def read_power(path):
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure(f"{path}: unexpected header {header}")
        for line in handle:
            words = line.rstrip("\n").split("\t")
            power[words[0]] = tuple(float(value) * 1e3 for value in words[2:6])
    return power


def read_probe(path):
    probe = {"phase": {}, "beats": {}, "group": {}, "idle": {}, "sram": {}}
    count = len(PHASES)
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) < 2:
                continue
            if words[0] == "PHASE" and words[1] == "edges":
                probe["phase"] = dict(zip(PHASES, map(int, words[2:2 + count])))
            elif words[0] == "PHASE" and words[1] in ("sounding", "weights"):
                probe["beats"][words[1]] = list(map(int, words[2:2 + count]))
            elif words[0] == "GROUP" and words[1] != "name":
                probe["group"][words[1]] = {"bits": int(words[2]), "enable": words[3],
                                            "phases": list(map(int, words[4:4 + count]))}
            elif words[0] == "IDLE" and words[1] != "unit":
                probe["idle"][words[1].replace("(", " (")] = list(map(int, words[2:2 + count]))
            elif words[0] == "SRAM" and words[1] != "name":
                probe["sram"][words[1]] = list(map(int, words[2:2 + count]))
    if not probe["phase"] or not probe["group"]:
        raise Failure(f"{path}: no probe tables")
    return probe


def read_activity(path):
    """Toggle rate and share of time high of every chip enable and register output."""
    enables, outputs = {}, {}
    pattern = re.compile(r'^set "::so::activity\((.*)\.(ce_in|QN)\)" \{(\S+) (\S+)\}')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                found = enables if match.group(2) == "ce_in" else outputs
                found[name] = (float(match.group(3)), float(match.group(4)))
    return enables, outputs


def table(header, rows):
    """reStructuredText simple table, numbers to the right."""
    columns = len(header)
    text = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(columns)]
    align = ["<"] + [">"] * (columns - 1)
    rule = " ".join("=" * width for width in widths)
    out = [rule]
    for number, row in enumerate(text):
        out.append(" ".join(f"{cell:{align[column]}{widths[column]}}"
                            for column, cell in enumerate(row)).rstrip())
        if number == 0:
            out.append(rule)
    out.append(rule)
    return "\n".join(out)


def mw(value):
    return f"{value:.2f}"


def share(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "-"


def write_report(args):
    cells, instances = read_design(args)
    power = read_power(args.instances)
    with open(args.report) as handle:
        figures = json.load(handle)["figures"]
    probe = read_probe(args.probe)
    enables, outputs = read_activity(args.activity)

    missing = [name for _, name, _ in instances if name not in power]
    if missing:
        raise Failure(f"{len(missing)} instances have no power, first {missing[0]}")
    group, leaf, branch = attribute(cells, instances)

    # Sum by group and by unit
    by_group = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    by_unit = defaultdict(lambda: defaultdict(float))
    addition = 0.0
    for index, (cell, name, _) in enumerate(instances):
        internal, switching, leakage, total = power[name]
        values = by_group[group[index]]
        for column, value in enumerate((internal, switching, leakage, total)):
            values[column] += value
        unit = by_unit[leaf[index]]
        unit[group[index]] += internal + switching
        unit["leakage"] += leakage
        unit["total"] += total
        if group[index] == "SRAM":
            extra = SRAM_ADDITION[cell]
            addition += extra
            unit["SRAM"] += extra
            unit["total"] += extra

    liberty = sum(values[3] for values in by_group.values())
    say(f"Liberty power {liberty:.3f} mW, SRAM addition {addition:.2f} mW, "
        f"sign-off {figures['power_mw']:.3f} mW")
    checks = [
        ("total", liberty + addition, figures["power_mw"]),
        ("clock tree", by_group["clock tree"][3], figures["clock_power_mw"]),
        ("registers", by_group["registers"][3], figures["sequential_power_mw"]),
        ("combinational", by_group["combinational"][3], figures["combinational_power_mw"]),
        ("SRAM", by_group["SRAM"][3] + addition, figures["macro_power_mw"]),
        ("leakage", sum(values[2] for values in by_group.values()), figures["leakage_power_mw"]),
    ]
    for label, measured, expected in checks:
        if abs(measured - expected) > 0.005:
            raise Failure(f"{label}: {measured:.3f} mW summed, sign-off gives {expected:.3f} mW")
    say("group sums agree with the sign-off report")

    out = []

    # Power by group
    rows = []
    for label in ("registers", "clock tree", "combinational", "SRAM"):
        internal, switching, leakage, total = by_group[label]
        rows.append([label, mw(internal), mw(switching), mw(leakage), mw(total)])
    rows.append(["SRAM, specification's addition", "", "", "", mw(addition)])
    rows.append(["total", mw(sum(v[0] for v in by_group.values())),
                 mw(sum(v[1] for v in by_group.values())), mw(sum(v[2] for v in by_group.values())),
                 mw(liberty + addition)])
    out.append(table(["Group", "Internal mW", "Switching mW", "Leakage mW", "Total mW"], rows))

    # Power by unit
    columns = ["registers", "combinational", "SRAM", "clock tree", "leakage", "total"]
    rows = []
    for top in TOPS:
        leaves = [unit for unit in LEAVES if PARENT[unit] == top]
        summed = {column: sum(by_unit[unit][column] for unit in leaves) for column in columns}
        rows.append([top] + [mw(summed[column]) if summed[column] else "" for column in columns]
                    + [share(summed["total"], figures["power_mw"])])
        if len(leaves) > 1:
            for unit in leaves:
                values = by_unit[unit]
                rows.append([unit] + [mw(values[column]) if values[column] else "" for column in columns]
                            + [share(values["total"], figures["power_mw"])])
    values = by_unit["clock tree"]
    rows.append(["clock tree"] + [mw(values[column]) if values[column] else "" for column in columns]
                + [share(values["total"], figures["power_mw"])])
    rows.append(["total"] + [mw(sum(by_unit[unit][column] for unit in by_unit)) for column in columns]
                + ["100.0%"])
    out.append(table(["Unit", "Registers", "Combinational", "SRAM", "Clock tree", "Leakage", "Total mW",
                      "Share"], rows))

    # Clock tree by the unit that its leaves clock
    clock = defaultdict(lambda: [0, 0.0])
    for index, unit in branch.items():
        clock[unit][0] += 1
        clock[unit][1] += power[instances[index][1]][3]
    rows = []
    for unit in LEAVES + ["upper levels"]:
        if unit in clock:
            rows.append([unit, clock[unit][0], mw(clock[unit][1])])
    rows.append(["clock tree", sum(value[0] for value in clock.values()),
                 mw(sum(value[1] for value in clock.values()))])
    out.append(table(["Clock tree branch", "Cells", "Power mW"], rows))

    # Register groups
    groups = collect_groups(cells, instances)
    edges = sum(probe["phase"].values())
    group_power = {key: sum(power[name][3] for name in groups[key]["instances"]) for key in groups}
    missing = sorted(set(groups) - set(probe["group"]))
    if missing:
        raise Failure(f"{len(missing)} register groups are missing from the probe, first {missing[0]}")
    ranked = sorted(groups, key=lambda key: -group_power[key])
    rows = []
    for key in ranked[:args.top]:
        changes = probe["group"][key]["phases"]
        rows.append([key, unique_bits(groups[key]), enable_text(groups[key]),
                     share(sum(changes), edges), mw(group_power[key])])
    rest = ranked[args.top:]
    rows.append([f"{len(rest)} other groups", sum(unique_bits(groups[key]) for key in rest), "", "",
                 mw(sum(group_power[key] for key in rest))])
    rows.append(["all registers", sum(unique_bits(groups[key]) for key in groups), "", "",
                 mw(by_group["registers"][3])])
    out.append(table(["Register group", "Bits", "Enable", "Changes", "Power mW"], rows))

    # Compare single registers with the netlist's activity
    compared, worst = 0, 0.0
    for key, entry in groups.items():
        if entry["bits"] != 1 or entry["instances"][0] not in outputs:
            continue
        toggles = outputs[entry["instances"][0]][0] * figures["workload_ns"] * 1e-9
        worst = max(worst, abs(toggles - sum(probe["group"][key]["phases"])))
        compared += 1
    say(f"{compared} single-bit registers: probe changes and netlist toggles differ by at most {worst:.1f}")

    # Power of a register bit against its share of changes
    changes = {key: sum(probe["group"][key]["phases"]) / edges for key in groups}
    rows = []
    for low, high in ((0.0, 0.01), (0.01, 0.1), (0.1, 0.5), (0.5, 0.9), (0.9, 1.01)):
        keys = [key for key in groups if low <= changes[key] < high]
        bits = sum(groups[key]["bits"] for key in keys)
        total = sum(group_power[key] for key in keys)
        label = f"{100 * low:.0f}% to {min(100, 100 * high):.0f}%"
        rows.append([label, len(keys), bits, mw(total), f"{1e3 * total / bits:.2f}" if bits else "-"])
    out.append(table(["Changes", "Groups", "Flops", "Power mW", "uW per flop"], rows))

    # Registers with and without a load enable
    quiet = [key for key in groups if changes[key] < 0.01]
    floor = sum(group_power[key] for key in quiet) / sum(groups[key]["bits"] for key in quiet)
    rows = []
    for label, keys in (("yes or part", [key for key in groups if enable_text(groups[key]) != "no"]),
                        ("no", [key for key in groups if enable_text(groups[key]) == "no"])):
        bits = sum(groups[key]["bits"] for key in keys)
        total = sum(group_power[key] for key in keys)
        weighted = sum(group_power[key] * changes[key] for key in keys)
        idle = sum(groups[key]["bits"] * floor * (1.0 - changes[key]) for key in keys)
        rows.append([label, len(keys), bits, mw(total), share(weighted, total), mw(idle)])
    out.append(table(["Enable", "Groups", "Flops", "Power mW", "Changes", "Idle clock mW"], rows))
    say(f"a flop that changes on under 1% of edges draws {1e3 * floor:.2f} uW")

    # Idle by phase
    rows = [["clock edges"] + [f"{probe['phase'][phase]:,}" for phase in PHASES] + [f"{edges:,}"]]
    for kind, label in (("sounding", "sounding beats"), ("weights", "weight beats")):
        beats = probe["beats"][kind]
        rows.append([label] + [f"{count:,}" for count in beats] + [f"{sum(beats):,}"])
    for unit in probe["idle"]:
        idle = probe["idle"][unit]
        rows.append([unit] + [share(idle[number], probe["phase"][phase]) for number, phase in enumerate(PHASES)]
                    + [share(sum(idle), edges)])
    out.append(table(["Unit idle"] + PHASES + ["all"], rows))

    # SRAM accesses
    rows = []
    for name, counts in probe["sram"].items():
        high = enables[name][1] if name in enables else None
        rows.append([name] + [share(counts[number], probe["phase"][phase]) for number, phase in enumerate(PHASES)]
                    + [share(sum(counts), edges), "-" if high is None else f"{100.0 * high:.1f}%"])
    out.append(table(["SRAM"] + PHASES + ["all", "ce_in high"], rows))

    text = "\n\n".join(out) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
        say(f"wrote {args.out}")
    else:
        print(text)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    probe = commands.add_parser("probe", help="write the probe's register groups")
    report = commands.add_parser("report", help="tables of power, changes, idle cycles and SRAM accesses")
    for command in (probe, report):
        command.add_argument("--netlist", required=True, help="final netlist")
        command.add_argument("--liberty", nargs="+", required=True, help="Liberty files of every cell")
    probe.add_argument("--rtl", nargs="+", required=True, help="RTL files, for the shape of each register")
    probe.add_argument("--out", required=True, help="include file for the probe")
    report.add_argument("--instances", required=True, help="sign-off power of every instance")
    report.add_argument("--report", required=True, help="sign-off report.json")
    report.add_argument("--activity", required=True, help="sign-off activity.tcl")
    report.add_argument("--probe", required=True, help="log of the probe run")
    report.add_argument("--top", type=int, default=20, help="register groups listed by power")
    report.add_argument("--out", help="file for the tables")
    args = parser.parse_args()

    try:
        if args.command == "probe":
            return write_probe(args)
        return write_report(args)
    except Failure as failure:
        say(f"FAIL {failure}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
