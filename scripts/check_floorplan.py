#!/usr/bin/env python3
"""Corvo-BFW floorplan check."""

import argparse
import json
import os
import re
import sys

# Start utilization: (synthesized cells + SRAMs) / core, at most one point over 48%
# The outline is derived at 48% from the netlist of its RTL freeze. Release 1.3, the 1.2 GHz grade in release
# 1.1's die, started at 49.7% and was checked with two points; that allowance belongs to its commit alone.
UTILIZATION = 0.48
UTILIZATION_TOLERANCE = 0.01
ASPECT = (1.0, 1.4)

SRAMS = ("fakeram_256x128", "fakeram_256x64")
ORIENTATIONS = {"N": "R0", "FN": "MY"}
SIGNAL_LAYERS = {f"M{n}" for n in range(1, 8)}
SUPPLY_LAYERS = {"M1", "M2", "M8", "M9"}
CHAINS = 17

# Routed layout: SLVT cells at most a quarter of the logic, and cells with SRAMs at most 60% of the core
SLVT_SHARE = 0.25
FINAL_UTILIZATION = 0.60
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")

# M6 over the inner bank columns, in DEF units of 1 nm: tracks, keep distance, and the share that must stay free
M6_OFFSET = 16
M6_PITCH = 64
M6_KEEP = 48
M6_FREE = 0.5

SIDES = [
    ("west", re.compile(r"^sounding_")),
    ("east", re.compile(r"^weight_")),
    ("north", re.compile(r"^(ring_|clk$|rst_n$|scan_|test_mode$)")),
]

LEF_FILES = [
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeram_256x64.lef",
]


class Def:
    """The parts of a DEF file that the checks read."""

    def __init__(self, path):
        self.units = 1000
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_layers = set()
        self.signal_layers = set()
        self.vias = {}
        self.m6 = []
        section = None
        statement = ""
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] in ("VIAS", "COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = None
                    continue
                if section is None:
                    if words[0] in ("VIAS", "COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                        section = words[0]
                    elif words[0] == "UNITS":
                        self.units = int(words[3])
                    elif words[0] == "DIEAREA":
                        numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                        self.die = (numbers[0], numbers[1], numbers[2], numbers[3])
                    elif words[0] == "ROW":
                        self.rows.append(words)
                    continue
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    self._statement(section, statement.strip())
                    statement = ""

    def _statement(self, section, statement):
        if not statement.startswith("-"):
            return
        if section == "VIAS":
            self._via(statement)
        elif section == "COMPONENTS":
            words = statement.split()
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
            self.components[words[1]] = {
                "master": words[2],
                "status": place.group(1) if place else "UNPLACED",
                "x": int(place.group(2)) if place else None,
                "y": int(place.group(3)) if place else None,
                "orient": place.group(4) if place else None,
            }
        elif section == "PINS":
            name = statement.split()[1]
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            layer = re.search(r"\+\s+LAYER\s+(\w+)", statement)
            net = re.search(r"\+\s+NET\s+(\S+)", statement)
            use = re.search(r"\+\s+USE\s+(\w+)", statement)
            self.pins[name] = {
                "x": int(place.group(2)) if place else None,
                "y": int(place.group(3)) if place else None,
                "layer": layer.group(1) if layer else None,
                "net": net.group(1) if net else name,
                "use": use.group(1) if use else "SIGNAL",
            }
        elif section == "NETS":
            name = statement.split()[1]
            self.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
            self.signal_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", statement))
        elif section == "SPECIALNETS":
            # Straps and rails have a width; vias and the fill of via stacks do not count
            for layer, width, shape in re.findall(r"(?:ROUTED|NEW)\s+(M\d+)\s+(\d+)\s+\+\s+SHAPE\s+(\w+)", statement):
                if int(width) > 0 and shape != "DRCFILL":
                    self.special_layers.add(layer)
            self._m6_shapes(statement)

    def _via(self, statement):
        """Metal outlines of a via, from its rectangles or its via rule."""
        name = statement.split()[1]
        shapes = {}
        for layer, x0, y0, x1, y1 in re.findall(r"RECT\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            shapes[layer] = (int(x0), int(y0), int(x1), int(y1))
        layers = re.search(r"LAYERS\s+(\w+)\s+\w+\s+(\w+)", statement)
        cut = re.search(r"CUTSIZE\s+(\d+)\s+(\d+)", statement)
        if layers and cut:
            spacing = [int(v) for v in re.search(r"CUTSPACING\s+(\d+)\s+(\d+)", statement).groups()]
            enclosure = [int(v) for v in re.search(r"ENCLOSURE\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", statement).groups()]
            rowcol = re.search(r"ROWCOL\s+(\d+)\s+(\d+)", statement)
            rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
            width = columns * int(cut.group(1)) + (columns - 1) * spacing[0]
            height = rows * int(cut.group(2)) + (rows - 1) * spacing[1]
            for layer, (ex, ey) in ((layers.group(1), enclosure[0:2]), (layers.group(2), enclosure[2:4])):
                shapes[layer] = (-width // 2 - ex, -height // 2 - ey, width // 2 + ex, height // 2 + ey)
        self.vias[name] = shapes

    def _m6_shapes(self, statement):
        """Supply metal on M6: wires of the stacks, and the M6 part of each via."""
        for part in re.split(r"\b(?:ROUTED|NEW)\s+", statement)[1:]:
            words = part.split()
            points = [(a, b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", part)]
            via = re.search(r"\)\s+(\w+)\s*(?:;|$)", part)
            if via and via.group(1) in self.vias and points:
                box = self.vias[via.group(1)].get("M6")
                if box:
                    x, y = int(points[-1][0]), int(points[-1][1])
                    self.m6.append((x + box[0], y + box[1], x + box[2], y + box[3]))
            elif words[0] == "M6" and len(points) >= 2 and int(words[1]) > 0:
                half = int(words[1]) // 2
                (x0, y0), (x1, y1) = points[0], points[1]
                x0, y0 = int(x0), int(y0)
                x1 = x0 if x1 == "*" else int(x1)
                y1 = y0 if y1 == "*" else int(y1)
                self.m6.append((min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))


def read_sizes(lef_dir):
    sizes = {}
    for name in LEF_FILES:
        macro = None
        with open(os.path.join(lef_dir, name)) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_settings(path):
    settings = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def box_of(component, size, units):
    width, height = size
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x0 = component["x"] / units
    y0 = component["y"] / units
    return (x0, y0, x0 + width, y0 + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def core_of(layout, sizes):
    boxes = []
    for row in layout.rows:
        site, x, y = row[2], int(row[3]), int(row[4])
        count, step = int(row[7]), int(row[11])
        boxes.append((x, y, x + count * step, y + round(sizes.get(site, (0, 0.27))[1] * layout.units)))
    if not boxes:
        return None
    return tuple(f(b[i] for b in boxes) / layout.units for i, f in ((0, min), (1, min), (2, max), (3, max)))


def trace_chains(layout):
    """Count scan chains from scan_in to scan_out through QN and SI, and through buffers and inverters between them."""
    drivers = {}
    readers = {}
    for net, pins in layout.nets.items():
        for component, pin in pins:
            if component == "PIN":
                continue
            if pin in ("QN", "Q", "Y"):
                drivers[(component, pin)] = net
            readers.setdefault(net, []).append((component, pin))
    port_net = {name: pin["net"] for name, pin in layout.pins.items()}
    outputs = {port_net[name] for name in layout.pins if name.startswith("scan_out")}

    def next_stops(net):
        """Scan inputs and scan_out nets reached from a net through buffers and inverters."""
        stops = []
        front = [net]
        for _ in range(40):
            following = []
            for current in front:
                if current in outputs:
                    stops.append(("port", current))
                for component, pin in readers.get(current, []):
                    if pin == "SI":
                        stops.append(("flop", component))
                    elif pin == "A" and PASS_THROUGH.match(layout.components.get(component, {}).get("master", "")):
                        out = drivers.get((component, "Y"))
                        if out:
                            following.append(out)
            front = following
        return stops

    stitched = 0
    for name in layout.pins:
        if not name.startswith("scan_in"):
            continue
        net = port_net[name]
        for _ in range(200000):
            stops = next_stops(net)
            if len(stops) != 1:
                break
            kind, target = stops[0]
            if kind == "port":
                stitched += 1
                break
            net = drivers.get((target, "QN")) or drivers.get((target, "Q"))
            if net is None:
                break
    return stitched


def cell_figures(layout, sizes, core):
    """SLVT share of the logic cells, and the area of cells, taps and SRAMs over the core."""
    logic = slvt = 0
    area = 0.0
    for component in layout.components.values():
        master = component["master"]
        if master in sizes and not master.startswith("FILLER") and not master.startswith("DECAP"):
            area += sizes[master][0] * sizes[master][1]
        if master in SRAMS or PHYSICAL_ONLY.match(master):
            continue
        logic += 1
        if master.endswith("_SL"):
            slvt += 1
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    return logic, slvt, area / core_area


def check(args):
    failures = []

    def fail(text):
        failures.append(text)
        print(f"check_floorplan: FAIL {text}")

    def passed(text):
        print(f"check_floorplan: pass {text}")

    sizes = read_sizes(args.lef_dir)
    settings = read_settings(args.config)
    print(f"check_floorplan: reading {args.def_file}")
    layout = Def(args.def_file)
    units = layout.units
    die = tuple(v / units for v in layout.die)
    core = core_of(layout, sizes)

    # Outline and start utilization
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    aspect = die_width / die_height
    if ASPECT[0] <= aspect <= ASPECT[1]:
        passed(f"die {die_width:.2f} x {die_height:.2f} um, aspect {aspect:.3f}")
    else:
        fail(f"die aspect {aspect:.3f} outside {ASPECT[0]} to {ASPECT[1]}")
    if args.outline:
        with open(args.outline) as text:
            outline = json.load(text)
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        start = (outline["cell_area_um2"] + outline["macro_area_um2"]) / core_area
        if start <= UTILIZATION + UTILIZATION_TOLERANCE:
            passed(f"start utilization {100 * start:.1f}% (at most one point over 48%)")
        else:
            fail(f"start utilization {100 * start:.1f}%, over 48% by more than one point")

    # SRAMs: orientation and keep-outs
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", 0))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", 0))
    macros = {n: c for n, c in layout.components.items() if c["master"] in SRAMS}
    keepouts = []
    for name, component in sorted(macros.items()):
        if component["status"] not in ("FIXED", "PLACED", "COVER"):
            fail(f"{name} is not placed")
            continue
        if component["orient"] not in ORIENTATIONS:
            fail(f"{name} is turned {component['orient']}, not R0 or MY")
        box = box_of(component, sizes[component["master"]], units)
        if core and not (box[0] >= core[0] - 1e-6 and box[1] >= core[1] - 1e-6 and box[2] <= core[2] + 1e-6 and box[3] <= core[3] + 1e-6):
            fail(f"{name} lies outside the core")
        keepouts.append((name, (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)))
    counts = [sum(1 for c in macros.values() if c["master"] == m) for m in SRAMS]
    if counts == [8, 2]:
        passed("8 fakeram_256x128 and 2 fakeram_256x64")
    else:
        fail(f"found {counts[0]} fakeram_256x128 and {counts[1]} fakeram_256x64")
    rows_in = 0
    for row in layout.rows:
        x, y, count, step = int(row[3]), int(row[4]), int(row[7]), int(row[11])
        box = (x / units, y / units, (x + count * step) / units, y / units + 0.27)
        if any(overlaps(box, keepout) for _, keepout in keepouts):
            rows_in += 1
    if rows_in:
        fail(f"{rows_in} rows run into SRAM keep-outs ({halo_x} x {halo_y} um)")
    else:
        passed(f"no row within {halo_x} x {halo_y} um of an SRAM")
    if args.placed:
        intruders = 0
        for name, component in layout.components.items():
            if component["master"] in SRAMS or component["x"] is None or component["master"] not in sizes:
                continue
            box = box_of(component, sizes[component["master"]], units)
            for macro, keepout in keepouts:
                if overlaps(box, keepout):
                    intruders += 1
                    if intruders <= 5:
                        print(f"check_floorplan: {name} lies in the keep-out of {macro}")
                    break
        if intruders:
            fail(f"{intruders} cells in SRAM keep-outs")
        else:
            passed("no cell in an SRAM keep-out")

    # Pin sides
    wrong = []
    for name, pin in sorted(layout.pins.items()):
        if pin["use"] in ("POWER", "GROUND") or pin["x"] is None:
            continue
        side = min((abs(pin["x"] / units - die[0]), "west"), (abs(die[2] - pin["x"] / units), "east"),
                   (abs(pin["y"] / units - die[1]), "south"), (abs(die[3] - pin["y"] / units), "north"))[1]
        expected = next((s for s, pattern in SIDES if pattern.search(name)), None)
        if expected and side != expected:
            wrong.append(f"{name} on the {side} edge, not {expected}")
    for text in wrong[:10]:
        print(f"check_floorplan: {text}")
    if wrong:
        fail(f"{len(wrong)} pins on the wrong edge")
    else:
        passed(f"{len(layout.pins)} pins on their edges")

    # Pin names, edges and order against a reference layout
    if args.pin_order:
        reference = Def(args.pin_order)
        reference_die = tuple(v / reference.units for v in reference.die)

        def edges_of(pins, box, scale):
            edges = {}
            for name, pin in pins.items():
                if pin["use"] in ("POWER", "GROUND") or pin["x"] is None:
                    continue
                x, y = pin["x"] / scale, pin["y"] / scale
                side = min((abs(x - box[0]), "west"), (abs(box[2] - x), "east"),
                           (abs(y - box[1]), "south"), (abs(box[3] - y), "north"))[1]
                edges.setdefault(side, []).append((x if side in ("north", "south") else y, name))
            return {side: [name for _, name in sorted(pins)] for side, pins in edges.items()}

        ours = edges_of(layout.pins, die, units)
        theirs = edges_of(reference.pins, reference_die, reference.units)
        named = {n for names in ours.values() for n in names}
        wanted = {n for names in theirs.values() for n in names}
        problems = [f"{n} missing" for n in sorted(wanted - named)] + [f"{n} not in the reference" for n in sorted(named - wanted)]
        for side in sorted(set(ours) | set(theirs)):
            mine, other = ours.get(side, []), theirs.get(side, [])
            if mine != other:
                first = next((i for i, (a, b) in enumerate(zip(mine, other)) if a != b), min(len(mine), len(other)))
                problems.append(f"{side} edge differs from position {first}: "
                                f"{mine[first] if first < len(mine) else 'end'} where the reference has "
                                f"{other[first] if first < len(other) else 'end'}")
        for text in problems[:10]:
            print(f"check_floorplan: {text}")
        if problems:
            fail(f"pin names, edges or order differ from {os.path.basename(args.pin_order)}")
        else:
            passed(f"{len(named)} signal pins in the names, edges and order of {os.path.basename(args.pin_order)}")

    # Routing layers
    signal_top = settings.get("MAX_ROUTING_LAYER", "M7")
    pin_layers = {p["layer"] for p in layout.pins.values() if p["use"] not in ("POWER", "GROUND") and p["layer"]}
    bad = (pin_layers | layout.signal_layers | {signal_top}) - SIGNAL_LAYERS
    if bad:
        fail(f"signal pins or wires on {', '.join(sorted(bad))}")
    else:
        used = ", ".join(sorted(pin_layers | layout.signal_layers))
        passed(f"signal pins and wires on {used}, routing up to {signal_top}")
    strap_layers = set()
    if args.pdn:
        with open(args.pdn) as text:
            strap_layers = set(re.findall(r"add_pdn_stripe\b.*-layer\s+\{?(\w+)", text.read()))
    bad = (strap_layers | layout.special_layers) - SUPPLY_LAYERS
    if bad:
        fail(f"supply wires on {', '.join(sorted(bad))}")
    else:
        passed(f"supply wires on {', '.join(sorted(strap_layers | layout.special_layers))}")

    # M6 over the inner bank columns, for the outer columns' wires
    banks = sorted((c["x"], n) for n, c in macros.items() if c["master"] == SRAMS[0])
    columns = sorted({x for x, _ in banks})
    if len(columns) == 4:
        free = total = 0
        for x, name in banks:
            if x not in columns[1:3]:
                continue
            box = tuple(round(v * units) for v in box_of(macros[name], sizes[SRAMS[0]], units))
            near = [r for r in layout.m6 if r[0] < box[2] and r[2] > box[0] and r[1] < box[3] and r[3] > box[1]]
            first = M6_OFFSET + -(-(box[1] - M6_OFFSET) // M6_PITCH) * M6_PITCH
            for y in range(first, box[3], M6_PITCH):
                total += 1
                if not any(r[1] < y + M6_KEEP and r[3] > y - M6_KEEP for r in near):
                    free += 1
        share = free / total if total else 1.0
        if share >= M6_FREE:
            passed(f"{100 * share:.0f}% of M6 tracks over the inner bank columns free of supply metal")
        else:
            fail(f"only {100 * share:.0f}% of M6 tracks over the inner bank columns free of supply metal")

    # Threshold mix and utilization of the routed layout
    if args.final:
        logic, slvt, utilization = cell_figures(layout, sizes, core)
        share = slvt / logic if logic else 0.0
        if share <= SLVT_SHARE:
            passed(f"{slvt} of {logic} logic cells SLVT ({100 * share:.1f}%, at most {100 * SLVT_SHARE:.0f}%)")
        else:
            fail(f"{slvt} of {logic} logic cells SLVT ({100 * share:.1f}%), over {100 * SLVT_SHARE:.0f}%")
        if utilization <= FINAL_UTILIZATION:
            passed(f"cells, taps and SRAMs fill {100 * utilization:.1f}% of the core (at most {100 * FINAL_UTILIZATION:.0f}%)")
        else:
            fail(f"cells, taps and SRAMs fill {100 * utilization:.1f}% of the core, over {100 * FINAL_UTILIZATION:.0f}%")

    # Scan chains, once stitched
    chains = trace_chains(layout)
    scan_outputs = [p["net"] for n, p in layout.pins.items() if n.startswith("scan_out")]
    if chains == 0 and not args.final:
        print("check_floorplan: scan chains not stitched yet, count skipped")
    elif chains == CHAINS and len(scan_outputs) == CHAINS:
        passed(f"{chains} scan chains")
    else:
        fail(f"{chains} scan chains traced, {CHAINS} wanted")

    print(f"check_floorplan: {len(failures)} failures")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--pdn", default="flow/pdn.tcl")
    parser.add_argument("--outline", help="outline.json from the derivation")
    parser.add_argument("--pin-order", help="DEF whose signal pin names, edges and order the layout must keep")
    parser.add_argument("--placed", action="store_true", help="cells are legal, so check each against the keep-outs")
    parser.add_argument("--final", action="store_true", help="routed layout: threshold mix, utilization and chains")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    sys.exit(check(parser.parse_args()))


if __name__ == "__main__":
    main()
