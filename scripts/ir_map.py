#!/usr/bin/env python3
"""Corvo-BFW static drop map."""

import argparse
import csv
import os
import re
import sys

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt  # noqa: E402
import numpy  # noqa: E402
from matplotlib.patches import Rectangle  # noqa: E402

SRAMS = ("fakeram_256x128", "fakeram_256x64")
BIN_UM = 2.0


def read_nodes(path, supply):
    points = []
    with open(path) as table:
        for row in csv.DictReader(table):
            volts = float(row["Voltage"])
            drop = supply - volts if supply else volts
            points.append((float(row["X location"]), float(row["Y location"]), drop * 1e3, row["Instance"]))
    if not points:
        sys.exit(f"ir_map: no nodes in {path}")
    return points


def read_srams(def_path, lef_dir):
    sizes = {}
    for name in SRAMS:
        with open(os.path.join(lef_dir, name + ".lef")) as lef:
            match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read())
            sizes[name] = (float(match.group(1)), float(match.group(2)))
    boxes = []
    with open(def_path) as layout:
        for line in layout:
            match = re.match(r"\s*- (\S+) (fakeram_\w+) \+ \w+ \( (\d+) (\d+) \)", line)
            if match and match.group(2) in sizes:
                width, height = sizes[match.group(2)]
                boxes.append((int(match.group(3)) / 1000, int(match.group(4)) / 1000, width, height))
            if line.startswith("END COMPONENTS"):
                break
    return boxes


def read_places(def_path):
    places = {}
    with open(def_path) as layout:
        for line in layout:
            match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match:
                places[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)) / 1000, int(match.group(4)) / 1000)
            if line.startswith("END COMPONENTS"):
                break
    return places


def neighbours(worst, places, power_path, supply, reach):
    """Print the cells that draw the most current on the rows beside a node."""
    currents = {}
    with open(power_path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            currents[row["instance"].replace("\\", "")] = float(row["total_w"]) / supply * 1e6
    x, y = worst[0], worst[1]
    near = [(currents.get(name, 0.0), name, cell, px, py) for name, (cell, px, py) in places.items()
            if abs(px - x) <= reach and -0.3 <= py - y <= 0.01 and not cell.startswith("fakeram")]
    total = sum(item[0] for item in near)
    print(f"ir_map:   {len(near)} cells within {reach:g} um on the rows at y = {y:.2f} um draw {total:.1f} uA")
    for current, name, cell, px, py in sorted(near, reverse=True)[:5]:
        print(f"ir_map:   {current:7.2f} uA ({100 * current / total:4.1f}%) {name} {cell} at {px:.3f} {py:.3f} um")


def grid_of(points, width, height):
    columns, rows = int(numpy.ceil(width / BIN_UM)), int(numpy.ceil(height / BIN_UM))
    grid = numpy.full((rows, columns), numpy.nan)
    for x, y, drop, _ in points:
        row, column = min(int(y / BIN_UM), rows - 1), min(int(x / BIN_UM), columns - 1)
        if numpy.isnan(grid[row, column]) or drop > grid[row, column]:
            grid[row, column] = drop
    return grid


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--vdd", required=True, help="per-node voltages of VDD (CSV)")
    parser.add_argument("--vss", required=True, help="per-node voltages of VSS (CSV)")
    parser.add_argument("--supply", type=float, required=True, help="VDD at the corner, in V")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF, for the die and the SRAMs")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    parser.add_argument("--power", help="power of each instance (sign-off's power/instances.tsv), to list the cells beside each worst node")
    parser.add_argument("--reach", type=float, default=10.8, help="half width of that list's window along the rows, in um")
    parser.add_argument("--title", default="")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # Read the die, the SRAMs and both rails
    with open(args.def_path) as layout:
        die = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", layout.read(200000))
    if not die:
        sys.exit(f"ir_map: no DIEAREA in {args.def_path}")
    width, height = int(die.group(1)) / 1000, int(die.group(2)) / 1000
    srams = read_srams(args.def_path, args.lef_dir)
    rails = {"VDD": read_nodes(args.vdd, args.supply), "VSS": read_nodes(args.vss, 0.0)}
    places = read_places(args.def_path) if args.power else {}

    # Draw the worst drop in each bin, on one scale for both rails
    top = max(max(p[2] for p in points) for points in rails.values())
    colours = matplotlib.colormaps["inferno"].copy()
    colours.set_bad("lightgrey")
    figure, axes = plt.subplots(1, 2, figsize=(13, 5.2), constrained_layout=True)
    for axis, (net, points) in zip(axes, rails.items()):
        grid = grid_of(points, width, height)
        image = axis.imshow(grid, origin="lower", extent=(0, width, 0, height), cmap=colours, vmin=0, vmax=top)
        for x, y, w, h in srams:
            axis.add_patch(Rectangle((x, y), w, h, fill=False, edgecolor="cyan", linewidth=0.8))
        worst = max(points, key=lambda p: p[2])
        axis.plot(worst[0], worst[1], marker="x", color="lime", markersize=9, mew=2)
        axis.set_title(f"{net}: worst {worst[2]:.2f} mV ({100 * worst[2] / args.supply / 1e3:.2f}%) at ({worst[0]:.1f}, {worst[1]:.1f}) um")
        axis.set_xlabel("x (um)")
        axis.set_ylabel("y (um)")
        print(f"ir_map: {net} worst {worst[2]:.3f} mV at {worst[0]:.2f} {worst[1]:.2f} um, {worst[3]}, {len(points)} nodes")
        if args.power:
            neighbours(worst, places, args.power, args.supply, args.reach)
    figure.colorbar(image, ax=axes, label="static drop (mV)", shrink=0.9)
    if args.title:
        figure.suptitle(args.title)
    figure.text(0.01, 0.005, "written by scripts/ir_map.py from per-node voltages of the static drop analysis", fontsize=7, color="grey")
    figure.savefig(args.output, dpi=110)
    print(f"ir_map: wrote {args.output}")


if __name__ == "__main__":
    main()
