"""Corvo-BFW placement picture by unit"""

import argparse
import collections
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

# Units by instance name prefix, first match wins, with legend text and colour
UNITS = [
    ("front", "receiver to IDFT",
     ("u_front.u_sounding_rx.", "u_front.u_zc_gen.", "u_front.u_descrambler.", "u_front.u_idft."), "#1f77b4"),
    ("buffers", "sample, estimate buffers",
     ("u_front.u_sample_buffer.", "u_front.u_estimate_buffer."), "#17becf"),
    ("loader", "vector loader", ("u_front.u_vector_loader.",), "#9edae5"),
    ("lanes", "MAC lanes", ("u_array.g_lane",), "#d62728"),
    ("shuffle", "shuffle networks", ("u_array.u_shuffle_forward.", "u_array.u_shuffle_reverse."), "#ffd700"),
    ("sequencers", "sequencers",
     ("u_array.u_accumulate_sequencer.", "u_array.u_eigen_sequencer.", "u_array.u_exponent_tracker.",
      "u_array.tag_stage"), "#8c564b"),
    ("array", "bank ports, operands", ("u_array.",), "#e377c2"),
    ("store", "vector store", ("u_store.",), "#2ca02c"),
    ("normalizer", "normalizer", ("u_normalizer.",), "#ff7f0e"),
    ("weights", "weight transmitter", ("u_weight_tx.",), "#7f7f00"),
    ("ring", "ring node and link", ("u_ring.", "u_link."), "#9467bd"),
    ("spares", "spare cells", ("spare_",), "#000000"),
]
REST_COLOUR = "#c8c8c8"

# Pins and nets that do not tie a cell to its unit
LOOSE_PINS = {"SI", "SE", "CLK", "VDD", "VSS"}
MAX_NET_PINS = 40


def read_sizes(paths):
    """Cell sizes in um from the LEF files"""
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if line.startswith(("MACRO ", "SITE ")):
                    name = words[1]
                elif name and words[:1] == ["SIZE"]:
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def read_def(path):
    """Components, rows, blockages, die and nets of a placed DEF"""
    layout = {"components": {}, "rows": [], "blockages": [], "nets": []}
    section = None
    statement = ""
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "BLOCKAGES", "PINS", "SPECIALNETS", "VIAS"):
                section = words[0]
                continue
            if words[0] == "END":
                section = None
                continue
            if section is None:
                if words[0] == "UNITS":
                    layout["dbu"] = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                    layout["die"] = numbers[:4]
                elif words[0] == "ROW":
                    count_x, count_y = int(words[7]), int(words[9])
                    step_x = float(words[11])
                    layout["rows"].append((words[2], float(words[3]), float(words[4]), count_x * step_x, count_y))
                continue
            if section not in ("COMPONENTS", "NETS", "BLOCKAGES"):
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(words))
                if match:
                    name = words[1].replace("\\", "")
                    layout["components"][name] = (words[2], float(match.group(1)), float(match.group(2)))
            elif section == "NETS" and words[0] == "-":
                pins = re.findall(r"\( (\S+) (\S+) \)", " ".join(words))
                layout["nets"].append([(inst.replace("\\", ""), pin) for inst, pin in pins if inst != "PIN"])
            elif section == "BLOCKAGES" and "PLACEMENT" in words:
                corners = re.findall(r"\( (-?\d+) (-?\d+) \)", " ".join(words))
                numbers = [float(value) for corner in corners for value in corner]
                layout["blockages"].append(numbers[:4])
    return layout


def unit_of_name(name):
    for index, (_, _, prefixes, _) in enumerate(UNITS):
        if name.startswith(prefixes):
            return index
    return None


def assign_units(components, nets):
    """Registers and spares by name, every other cell from the nearest named cell through its nets"""
    units = {}
    for name in components:
        unit = unit_of_name(name)
        if unit is not None:
            units[name] = unit
    nets_of = collections.defaultdict(list)
    members = []
    for pins in nets:
        cells = [inst for inst, pin in pins if pin not in LOOSE_PINS and inst in components]
        if 2 <= len(cells) <= MAX_NET_PINS:
            for cell in cells:
                nets_of[cell].append(len(members))
            members.append(cells)
    frontier = [name for name in units]
    seen_nets = set()
    while frontier:
        following = []
        for cell in frontier:
            for net in nets_of[cell]:
                if net in seen_nets:
                    continue
                seen_nets.add(net)
                for other in members[net]:
                    if other not in units:
                        units[other] = units[cell]
                        following.append(other)
        frontier = following
    return units


def add_text(shapes, text, x, y, height, rotate=False):
    """Text as polygons, lower left at x, y in um"""
    generator = db.TextGenerator.default_generator()
    region = generator.text(text, 0.001, height / generator.dheight())
    if rotate:
        region.transform(db.Trans(db.Trans.R90))
    box = region.bbox()
    region.move(int(x * 1000) - box.left, int(y * 1000) - box.bottom)
    shapes.insert(region)
    return region.bbox().width() / 1000.0


def add_comment(path, text):
    """Add a tEXt chunk after the PNG header"""
    data = open(path, "rb").read()
    body = b"Comment\0" + text.encode("latin-1")
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    end = 8 + 25
    open(path, "wb").write(data[:end] + chunk + data[end:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--image", required=True)
    parser.add_argument("--width", type=int, default=800)
    arguments = parser.parse_args()

    # Read the layout
    print(f"placement_image: reading {arguments.def_file}")
    sizes = read_sizes(arguments.lef)
    placed = read_def(arguments.def_file)
    scale = placed["dbu"]
    components = placed["components"]
    units = assign_units(components, placed["nets"])
    counts = collections.Counter(units.get(name) for name, item in components.items()
                                 if item[0] in sizes and not item[0].startswith(("TAPCELL", "FILLER", "DECAP")))
    for index, (_, label, _, _) in enumerate(UNITS):
        print(f"placement_image: {counts[index]:6d} cells in {label}")
    print(f"placement_image: {counts[None]:6d} cells in none")

    # Build a layout with one layer for each kind of shape
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("placement")
    layers = {}

    def layer(key):
        if key not in layers:
            layers[key] = layout.layer(len(layers) + 1, 0)
        return top.shapes(layers[key])

    def box(x0, y0, x1, y1):
        return db.Box(int(x0 * 1000), int(y0 * 1000), int(x1 * 1000), int(y1 * 1000))

    die = [value / scale for value in placed["die"]]
    layer("die").insert(box(*die))

    # Draw the rows over the keep-out colour, so that what no row covers shows as keep-out
    rows = db.Region()
    for site, x, y, width, count in placed["rows"]:
        height = sizes[site][1]
        rows.insert(box(x / scale, y / scale, x / scale + width / scale, y / scale + height * count))
    rows.merge()
    core = rows.bbox()
    layer("keepout").insert(core)
    layer("rows").insert(rows)
    for blockage in placed["blockages"]:
        layer("blockage").insert(box(*[value / scale for value in blockage]))

    # Draw the macros and cells
    for name, (master, x, y) in components.items():
        if master not in sizes or master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        x, y = x / scale, y / scale
        if height > 2:
            layer("macro").insert(box(x, y, x + width, y + height))
            continue
        unit = units.get(name)
        key = "rest" if unit is None else UNITS[unit][0]
        if key == "spares":
            layer("spare_mark").insert(box(x - 1.2, y - 1.2, x + width + 1.2, y + height + 1.2))
        layer(key).insert(box(x, y, x + width, y + height))

    # Label the data flow at the west and east edges
    text_height = 0.017 * (die[2] - die[0])
    margin = 1.6 * text_height
    add_text(layer("text"), "sounding in", die[0] - margin + 0.2 * text_height, (die[1] + die[3]) / 2 - 3 * text_height,
             text_height, rotate=True)
    add_text(layer("text"), "weights out", die[2] + 0.4 * text_height, (die[1] + die[3]) / 2 - 3 * text_height,
             text_height, rotate=True)

    # Draw the legend below the die, in three columns
    entries = [(label, key) for key, label, _, _ in UNITS]
    entries += [("other cells", "rest"), ("SRAM", "macro"), ("keep-out", "keepout"), ("soft blockage", "blockage")]
    columns = 3
    per_column = (len(entries) + columns - 1) // columns
    column_width = (die[2] - die[0] + 2 * margin) / columns
    line_height = 1.5 * text_height
    top_y = die[1] - 0.8 * text_height
    for index, (label, _) in enumerate(entries):
        column, row = divmod(index, per_column)
        x = die[0] - margin + column * column_width
        y = top_y - (row + 1) * line_height
        layer(f"legend{index}").insert(box(x, y, x + text_height, y + text_height))
        add_text(layer("text"), label, x + 1.5 * text_height, y, text_height)

    # Set the colours, the first on top
    styles = [("text", "#000000", "#000000", 0)]
    styles += [("spare_mark", "#000000", "#000000", 0), ("spares", "#000000", "#000000", 0)]
    styles += [(key, colour, colour, 0) for key, _, _, colour in UNITS if key != "spares"]
    styles += [("rest", REST_COLOUR, REST_COLOUR, 0), ("macro", "#505050", "#202020", 0),
               ("blockage", "#808080", "#606060", 5), ("rows", "#ffffff", "#ffffff", 0),
               ("keepout", "#fde3c8", "#fde3c8", 0), ("die", "#ffffff", "#000000", 1)]
    for index, (_, key) in enumerate(entries):
        style = next(item for item in styles if item[0] == key)
        styles.append((f"legend{index}", style[1], "#000000", style[3]))

    # Render the layout
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "placement"
    for key, fill, frame, pattern in reversed(styles):
        if key not in layers:
            continue
        properties = lay.LayerProperties()
        properties.source = f"{layout.get_info(layers[key]).layer}/0@1"
        properties.fill_color = int(fill[1:], 16)
        properties.frame_color = int(frame[1:], 16)
        properties.dither_pattern = pattern
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    extent = top.dbbox()
    extent = db.DBox(extent.left - 1, extent.bottom - 1, extent.right + 1, extent.top + 1)
    height = int(round(arguments.width * extent.height() / extent.width()))
    view.save_image_with_options(arguments.image, arguments.width, height, 0, 1, 0, extent, False)
    add_comment(arguments.image, f"Made by flow/placement_image.py from {arguments.def_file.split('/')[-1]}")
    print(f"placement_image: wrote {arguments.image}, {arguments.width} x {height} px")


if __name__ == "__main__":
    sys.exit(main())
