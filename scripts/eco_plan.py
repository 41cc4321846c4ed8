#!/usr/bin/env python3
"""Functional ECO planning"""

import argparse
import gzip
import hashlib
import json
import re
import sys

BITS = 16384
MASK = (1 << BITS) - 1


def log(message):
    print(f"eco_plan: {message}", flush=True)


def fail(message):
    sys.exit(f"eco_plan: FAIL {message}")


# Liberty: pin directions and output functions of every cell

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as source:
            for line in source:
                text = line.strip()
                match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', text)
                if match:
                    cell = cells.setdefault(match.group(1), {"inputs": [], "outputs": {}, "sequential": False})
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r'(?:pin|bus)\s*\(\s*"?([\w]+)"?\s*\)', text)
                if match:
                    pin = match.group(1)
                    continue
                if re.match(r'(ff|latch|statetable)\s*\(', text) or text.startswith("clock_gating_integrated_cell"):
                    cell["sequential"] = True
                    continue
                match = re.match(r'direction\s*:\s*(\w+)', text)
                if match and pin:
                    if match.group(1) == "input" and pin not in cell["inputs"]:
                        cell["inputs"].append(pin)
                    elif match.group(1) == "output":
                        cell["outputs"].setdefault(pin, None)
                    continue
                match = re.match(r'function\s*:\s*"([^"]*)"', text)
                if match and pin and pin in cell["outputs"]:
                    cell["outputs"][pin] = match.group(1)
    return cells


def python_expression(function, names):
    """Liberty function text as a Python expression over the names given for its pins"""
    text = function.replace("!", " ~ ").replace("*", " & ").replace("+", " | ")
    out = []
    for token in re.split(r"(\W)", text):
        if re.fullmatch(r"[A-Za-z_]\w*", token):
            if token not in names:
                raise KeyError(token)
            out.append(names[token])
        elif token == "0":
            out.append("ZERO")
        elif token == "1":
            out.append("ONE")
        else:
            out.append(token)
    return "".join(out).strip()


def verilog_expression(function, names):
    text = function.replace("!", " ~ ").replace("*", " & ").replace("+", " | ")
    out = []
    for token in re.split(r"(\W)", text):
        if re.fullmatch(r"[A-Za-z_]\w*", token):
            out.append(names[token])
        elif token == "0":
            out.append("1'b0")
        elif token == "1":
            out.append("1'b1")
        else:
            out.append(token)
    return "".join(out)


# Flat gate-level Verilog

def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def read_netlist(path):
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    inputs, outputs, instances, assigns = [], [], {}, []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout", "wire"):
            match = re.match(r"(\w+)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            names = [clean(n) for n in match.group(5).split(",")]
            bits = []
            for name in names:
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for index in range(min(high, low), max(high, low) + 1):
                        bits.append(f"{name}[{index}]")
                else:
                    bits.append(name)
            if head == "input":
                inputs += bits
            elif head == "output":
                outputs += bits
            continue
        if head == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            assigns.append((clean(left), clean(right)))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            fail(f"{path}: cannot read '{statement[:80]}'")
        cell, name, pins = match.group(1), clean(match.group(2)), match.group(3)
        connections = {}
        for pin, group in re.findall(r"\.(\w+)\s*\(\s*\{(.*?)\}\s*\)", pins, re.S):
            bits = [clean(n) for n in group.split(",")]
            for index, net in enumerate(reversed(bits)):
                connections[f"{pin}[{index}]"] = net
        pins = re.sub(r"\.(\w+)\s*\(\s*\{(.*?)\}\s*\)", "", pins, flags=re.S)
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()\s]*)\s*\)", pins):
            if net.strip():
                connections[pin] = clean(net)
        instances[name] = (cell, connections)
    return {"inputs": inputs, "outputs": outputs, "instances": instances, "assigns": assigns}


def register_name(instance):
    return instance.split("$", 1)[0]


def leaf_value(key, seed, bits=BITS):
    digest = hashlib.shake_256(f"{seed}:{key}".encode()).digest(bits // 8)
    return int.from_bytes(digest, "little")


class Design:
    """A netlist whose nets can be evaluated on random register states and inputs"""

    def __init__(self, netlist, cells, label):
        self.netlist = netlist
        self.cells = cells
        self.label = label
        self.driver = {}
        self.registers = {}
        self.unknown = set()
        for name, (cell, pins) in netlist["instances"].items():
            model = cells.get(cell)
            if model is None:
                self.unknown.add(cell)
                continue
            if model["sequential"] and "D" in pins:
                self.registers[register_name(name)] = name
            for pin, net in pins.items():
                if pin.split("[")[0] in model["outputs"]:
                    self.driver[net] = (name, pin)
        for left, right in netlist["assigns"]:
            self.driver[left] = ("=", right)
        self.inputs = set(netlist["inputs"])

    def evaluate(self, seed, bits=BITS, targets=None):
        """Values of every net, or of the targets and their fan-in alone, on random registers and inputs"""
        values = {}
        expressions = {}
        mask = (1 << bits) - 1

        def leaf(net):
            return leaf_value(net, seed, bits)

        for net in (targets if targets is not None else list(self.driver) + list(self.inputs)):
            if net in values:
                continue
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                if current in ("1'b0", "1'h0"):
                    values[current] = 0
                    stack.pop()
                    continue
                if current in ("1'b1", "1'h1"):
                    values[current] = mask
                    stack.pop()
                    continue
                source = self.driver.get(current)
                if source is None:
                    values[current] = leaf(("port" if current in self.inputs else "undriven") + ":" + current)
                    stack.pop()
                    continue
                if source[0] == "=":
                    if source[1] in values:
                        values[current] = values[source[1]]
                        stack.pop()
                    else:
                        stack.append(source[1])
                    continue
                name, pin = source
                cell, pins = self.netlist["instances"][name]
                model = self.cells[cell]
                function = model["outputs"].get(pin)
                if model["sequential"]:
                    state = leaf("register:" + register_name(name))
                    if function and function.startswith("IQN") and not function.startswith("IQNN"):
                        values[current] = ~state & mask
                    elif function and function.startswith("IQ"):
                        values[current] = state
                    else:
                        values[current] = leaf(f"output:{name}/{pin}")
                    stack.pop()
                    continue
                if not function:
                    values[current] = leaf(f"output:{name}/{pin}")
                    stack.pop()
                    continue
                missing = [pins[p] for p in model["inputs"] if p in pins and pins[p] not in values]
                if missing:
                    if len(stack) > 200000:
                        fail(f"{self.label}: loop through {current}")
                    stack.extend(missing)
                    continue
                key = (cell, pin)
                if key not in expressions:
                    names = {p: f"v[{index}]" for index, p in enumerate(model["inputs"])}
                    expressions[key] = compile(python_expression(function, names), cell, "eval")
                arguments = [values[pins[p]] if p in pins else 0 for p in model["inputs"]]
                values[current] = eval(expressions[key], {"ZERO": 0, "ONE": mask}, {"v": arguments}) & mask
                stack.pop()
        if targets is None:
            for name, (cell, pins) in self.netlist["instances"].items():
                for net in pins.values():
                    if net not in values:
                        values[net] = leaf("undriven:" + net)
        return values


def read_placement(path):
    """Lower left corners of the placed components of a DEF, in database units"""
    places = {}
    inside = False
    with open(path) as source:
        for line in source:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    return places


def plan(arguments):
    cells = read_liberty(arguments.liberty)
    log(f"{len(cells)} cells in {len(arguments.liberty)} Liberty files")
    base = Design(read_netlist(arguments.base), cells, "base")
    new = Design(read_netlist(arguments.new), cells, "changed")
    log(f"base: {len(base.netlist['instances'])} instances, {len(base.registers)} registers")
    log(f"changed: {len(new.netlist['instances'])} instances, {len(new.registers)} registers")
    base_values = base.evaluate(arguments.seed)
    new_values = new.evaluate(arguments.seed)

    # Compare the next state of every register kept by both netlists
    only_base = sorted(set(base.registers) - set(new.registers))
    only_new = sorted(set(new.registers) - set(base.registers))
    for name in only_base:
        log(f"register only in the base: {name}")
    for name in only_new:
        log(f"register only in the changed netlist: {name}")
    changed = []
    for name in sorted(set(base.registers) & set(new.registers)):
        base_pins = base.netlist["instances"][base.registers[name]][1]
        new_pins = new.netlist["instances"][new.registers[name]][1]
        if base_values[base_pins["D"]] != new_values[new_pins["D"]]:
            changed.append(name)
    log(f"{len(changed)} registers with a changed next state: {' '.join(changed)}")
    outside = [name for name in changed + only_new if not any(re.fullmatch(p.replace(".", r"\.").replace("*", ".*"), name)
                                                                for p in arguments.scope)]
    if outside or only_new:
        fail(f"registers changed or added outside the scope or without a base register: {' '.join(outside + only_new)}")
    if not changed:
        fail("no register changed")

    # Index the base's nets by value, leaving out constants and the spare cells' own nets
    places = read_placement(arguments.base_def)
    index = {}
    for net, value in base_values.items():
        if value in (0, MASK) or net.startswith("1'"):
            continue
        source = base.driver.get(net)
        if source and source[0] != "=" and source[0].startswith("spare_"):
            continue
        index.setdefault(value, []).append(net)

    def location(net):
        source = base.driver.get(net)
        if source and source[0] in places:
            return places[source[0]]
        return None

    # Walk each changed register's new fan-in until nets that the base already has
    gates = {}
    frontier = {}
    roots = []

    def signal_for(net, target):
        value = new_values[net]
        if value == 0:
            return "1'b0"
        if value == MASK:
            return "1'b1"
        for polarity, key in (("", value), ("~", ~value & MASK)):
            if key in index:
                candidates = index[key]
                anchor = target
                def distance(candidate):
                    place = location(candidate)
                    if place is None or anchor is None:
                        return float("inf")
                    return abs(place[0] - anchor[0]) + abs(place[1] - anchor[1])
                chosen = min(candidates, key=lambda c: (distance(c), c))
                port = frontier.setdefault(chosen, f"in_{len(frontier)}")
                return f"{polarity}{port}"
        source = new.driver.get(net)
        if source is None:
            fail(f"net {net} of the changed netlist has no match in the base and no driver")
        if source[0] == "=":
            return signal_for(source[1], target)
        name, pin = source
        cell, pins = new.netlist["instances"][name]
        model = cells[cell]
        if model["sequential"] or not model["outputs"][pin]:
            fail(f"{name}/{pin} of the changed netlist has no match in the base")
        key = f"{name}/{pin}"
        if key not in gates:
            gates[key] = None
            names = {p: "(" + signal_for(pins[p], target) + ")" for p in model["inputs"] if p in pins}
            gates[key] = (f"node_{len([g for g in gates.values() if g])}", verilog_expression(model["outputs"][pin], names), cell)
        return gates[key][0]

    # Keep the old next state where base nets correct it
    # A change that only clears bits of the old next state is old & ~x, and one that only sets bits is
    # old | x. x is one base net (or its inverse), or else the AND of two base nets near the register,
    # that covers every changed state and no state where that form would be wrong. Anything else,
    # or a change that both clears and sets, rebuilds the register's new fan-in.
    def distance_to(net, target):
        place = location(net)
        if place is None or target is None:
            return float("inf")
        return abs(place[0] - target[0]) + abs(place[1] - target[1])

    # A correction found on one draw must hold on a second, independent one, since few states change.
    def correction(old_net, new_net, target):
        old, new_value = base_values[old_net], new_values[new_net]
        changes = old ^ new_value
        if changes & ~old & MASK == 0:
            form, wrong = "clear", new_value
        elif changes & old == 0:
            form, wrong = "set", ~new_value & MASK
        else:
            return None
        # Check a candidate on a far larger draw of its own and the two next states' fan-in alone
        check_bits = 1 << 20
        check_mask = (1 << check_bits) - 1
        new_check_value = new.evaluate(arguments.seed + 100, check_bits, [new_net])[new_net]

        def holds(terms):
            values = base.evaluate(arguments.seed + 100, check_bits, [old_net] + [net for _, net in terms])
            changes_check = values[old_net] ^ new_check_value
            wrong_check = new_check_value if form == "clear" else ~new_check_value & check_mask
            x = check_mask
            for polarity, net in terms:
                x &= values[net] if polarity == "" else ~values[net] & check_mask
            return x & changes_check == changes_check and x & wrong_check == 0

        covers = []
        best = None
        for value, nets in index.items():
            for polarity, x in (("", value), ("~", ~value & MASK)):
                if x & changes != changes:
                    continue
                for net in nets:
                    distance = distance_to(net, target)
                    if x & wrong == 0 and (best is None or (distance, net) < best[0]) and holds([(polarity, net)]):
                        best = ((distance, net), [(polarity, net)])
                    if distance <= arguments.reach * 1000:
                        covers.append((distance, polarity, net, x))
        if best:
            return form, best[1]
        covers.sort()
        for first in range(len(covers)):
            x = covers[first][3]
            for second in range(first + 1, len(covers)):
                if x & covers[second][3] & wrong == 0:
                    score = (covers[first][0] + covers[second][0], covers[first][2], covers[second][2])
                    terms = [covers[first][1:3], covers[second][1:3]]
                    if (best is None or score < best[0]) and holds(terms):
                        best = (score, terms)
        if best:
            return form, best[1]

        # Try three nets, the nearest covering ones only, where no pair serves
        nearest = covers[:arguments.triples]
        for first in range(len(nearest)):
            for second in range(first + 1, len(nearest)):
                pair = nearest[first][3] & nearest[second][3]
                left = pair & wrong
                if left == 0:
                    continue
                for third in range(second + 1, len(nearest)):
                    if nearest[third][3] & left == 0:
                        chosen = (nearest[first], nearest[second], nearest[third])
                        score = (sum(c[0] for c in chosen),) + tuple(c[2] for c in chosen)
                        terms = [c[1:3] for c in chosen]
                        if (best is None or score < best[0]) and holds(terms):
                            best = (score, terms)
        return (form, best[1]) if best else None

    for name in changed:
        instance = base.registers[name]
        target = places.get(instance)
        new_d = new.netlist["instances"][new.registers[name]][1]["D"]
        old_net = base.netlist["instances"][instance][1]["D"]
        found = correction(old_net, new_d, target)
        if found:
            form, terms = found
            old_port = frontier.setdefault(old_net, f"in_{len(frontier)}")
            term = " & ".join(f"{polarity}{frontier.setdefault(net, f'in_{len(frontier)}')}" for polarity, net in terms)
            signal = f"{old_port} & ~({term})" if form == "clear" else f"{old_port} | ({term})"
            log(f"register {name}: the old next state corrected ({form}) by "
                + " and ".join(f"{polarity}{net}" for polarity, net in terms))
        else:
            signal = signal_for(new_d, target)
            log(f"register {name}: no single base net corrects the old next state, so its new fan-in is rebuilt")
        roots.append({"register": name, "instance": instance, "port": f"out_{len(roots)}",
                      "signal": signal, "old_net": old_net})

    # Write the changed logic as a module for synthesis onto the spare cells
    with open(arguments.module, "w") as out:
        ports = [f"  input  logic {port}" for port in frontier.values()]
        ports += [f"  output logic {root['port']}" for root in roots]
        out.write("// Changed logic of the functional ECO, written by scripts/eco_plan.py\n\n")
        out.write("module eco_patch (\n" + ",\n".join(ports) + "\n);\n\n")
        for node, _, cell in gates.values():
            out.write(f"  logic {node};\n")
        out.write("\n")
        for key, (node, expression, cell) in gates.items():
            out.write(f"  assign {node} = {expression};  // {cell} {key}\n")
        for root in roots:
            out.write(f"  assign {root['port']} = {root['signal']};\n")
        out.write("\nendmodule\n")
    with open(arguments.plan, "w") as out:
        json.dump({"roots": roots, "inputs": {port: net for net, port in frontier.items()},
                   "gates": {key: cell for key, (node, expression, cell) in gates.items()}}, out, indent=1)
    log(f"{len(gates)} new gates over {len(frontier)} base nets for {len(roots)} registers, in {arguments.module}")
    for root in roots:
        log(f"register {root['register']}: D from {root['signal']} in place of net {root['old_net']}")


def connect(arguments):
    """Turn the mapped patch into the layout's edit list, and check it by simulation"""
    cells = read_liberty(arguments.liberty)
    with open(arguments.plan) as source:
        patch = json.load(source)
    mapped = read_netlist(arguments.mapped)
    allowed = set(arguments.allow)
    edits = []
    ports = set(patch["inputs"]) | {root["port"] for root in patch["roots"]}
    nets = {}
    for port, net in patch["inputs"].items():
        nets[port] = ("base", net)
    for root in patch["roots"]:
        nets[root["port"]] = ("root", root["register"])
    for left, right in mapped["assigns"]:
        fail(f"the mapped patch joins {left} and {right} by an assign, which the layout cannot take")
    for name, (cell, pins) in sorted(mapped["instances"].items()):
        if cell not in allowed:
            fail(f"the mapped patch uses {cell}, which is no spare cell")
        connections = []
        for pin, net in sorted(pins.items()):
            kind, value = nets.get(net, ("new", f"eco_{net}".replace("[", "_").replace("]", "")))
            connections.append((pin, kind, value))
        edits.append((name, cell, connections))
    log(f"{len(edits)} spare cells: " + ", ".join(f"{cell} {sum(1 for e in edits if e[1] == cell)}" for cell in sorted(allowed)))

    # Check: the base with the patch gives the changed netlist's next state, on another draw
    base = read_netlist(arguments.base)
    new = read_netlist(arguments.new)
    for root in patch["roots"]:
        base["instances"][root["instance"]][1]["D"] = f"eco_root_{root['port']}"
    for name, cell, connections in edits:
        pins = {}
        for pin, kind, value in connections:
            if kind == "base":
                pins[pin] = value
            elif kind == "root":
                port = [r["port"] for r in patch["roots"] if r["register"] == value][0]
                pins[pin] = f"eco_root_{port}"
            else:
                pins[pin] = value
        base["instances"][f"eco_check_{name}"] = (cell, pins)
    patched = Design(base, cells, "patched base")
    changed = Design(new, cells, "changed")
    seed = arguments.seed + 1
    patched_values = patched.evaluate(seed)
    changed_values = changed.evaluate(seed)
    failures = 0
    for name in sorted(set(patched.registers) & set(changed.registers)):
        left = patched_values[base["instances"][patched.registers[name]][1]["D"]]
        right = changed_values[new["instances"][changed.registers[name]][1]["D"]]
        if left != right:
            failures += 1
            log(f"check: register {name} differs from the changed netlist")
    if failures:
        fail(f"{failures} registers of the patched base differ from the changed netlist")
    log(f"check: every register of the patched base has the changed netlist's next state on {BITS} random states")

    with open(arguments.edits, "w") as out:
        out.write("# Edit list of the functional ECO, written by scripts/eco_plan.py\n")
        out.write("set eco_cells {\n")
        for name, cell, connections in edits:
            out.write(f"  {{{name} {cell} {{" + " ".join(f"{{{pin} {kind} {{{value}}}}}" for pin, kind, value in connections) + "}}\n")
        out.write("}\n")
        out.write("set eco_roots {\n")
        for root in patch["roots"]:
            out.write(f"  {{{{{root['instance']}}} {{{root['old_net']}}} {root['register']}}}\n")
        out.write("}\n")
    log(f"edits in {arguments.edits}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)
    first = sub.add_parser("plan")
    first.add_argument("--base", required=True, help="routed netlist of the base")
    first.add_argument("--base-def", required=True, help="routed DEF of the base, for distances")
    first.add_argument("--new", required=True, help="synthesized netlist of the changed design")
    first.add_argument("--liberty", nargs="+", required=True)
    first.add_argument("--scope", nargs="+", required=True, help="register name patterns that may change")
    first.add_argument("--module", required=True)
    first.add_argument("--plan", required=True)
    first.add_argument("--seed", type=int, default=1)
    first.add_argument("--reach", type=float, default=60.0,
                       help="um from the register within which pairs of correcting nets are sought")
    first.add_argument("--triples", type=int, default=200,
                       help="nearest covering nets among which three correcting nets are sought")
    second = sub.add_parser("connect")
    second.add_argument("--base", required=True)
    second.add_argument("--new", required=True)
    second.add_argument("--liberty", nargs="+", required=True)
    second.add_argument("--plan", required=True)
    second.add_argument("--mapped", required=True)
    second.add_argument("--allow", nargs="+", required=True, help="masters of the spare cells")
    second.add_argument("--edits", required=True)
    second.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    if arguments.command == "plan":
        plan(arguments)
    else:
        connect(arguments)


if __name__ == "__main__":
    main()
