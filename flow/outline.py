#!/usr/bin/env python3
"""Corvo-BFW outline from the synthesized netlist."""

import argparse
import json
import math
import os
import re
import sys

UTILIZATION = 0.48
ASPECT_MIN = 1.0
ASPECT_MAX = 1.4

# Grids in um
SNAP = 2.16
WIDTH_SNAP = 0.432
MARGIN = 2.16

# Bank columns: two banks stacked, rows below, between and above
BANK_GAP = 4.32

# Core frozen with the RTL, from its netlist at 48%
# Release 1.5's freeze: 10,538.26 um2 of synthesized cells at four lanes with the ten SRAMs. Release 1.4 froze
# 256.176 x 185.76 um from its three-lane netlist, and releases 1.0 to 1.3 kept 265.68 x 192.24 um.
FROZEN_CORE = (260.064, 185.76)

LEF_FILES = [
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeram_256x64.lef",
]
BANK = "fakeram_256x128"
BUFFER = "fakeram_256x64"

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)\s*\(")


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


def read_instances(netlist, sizes):
    counts = {}
    with open(netlist) as text:
        for line in text:
            match = INSTANCE.match(line)
            if match and match.group(1) in sizes:
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def derive(counts, sizes, frozen):
    macro_names = (BANK, BUFFER)
    cell_area = sum(n * sizes[c][0] * sizes[c][1] for c, n in counts.items() if c not in macro_names)
    macro_area = sum(counts.get(c, 0) * sizes[c][0] * sizes[c][1] for c in macro_names)
    core_area = (cell_area + macro_area) / UTILIZATION

    # Height from the bank columns, width from the area
    bank_height = sizes[BANK][1]
    stack = 2 * bank_height + 3 * BANK_GAP
    height = snap_up(stack, SNAP)
    width = snap_up(core_area / height, WIDTH_SNAP)

    # Keep the die within the aspect goal
    aspect = (width + 2 * MARGIN) / (height + 2 * MARGIN)
    if aspect > ASPECT_MAX:
        height = snap_up(math.sqrt(core_area / ASPECT_MAX), SNAP)
        width = snap_up(core_area / height, WIDTH_SNAP)
    elif aspect < ASPECT_MIN:
        width = snap_up(height, WIDTH_SNAP)

    # Keep the frozen core, and show how far this netlist is from its own
    derived = (round(width, 3), round(height, 3))
    if frozen:
        width, height = FROZEN_CORE
    aspect = (width + 2 * MARGIN) / (height + 2 * MARGIN)

    buffers = sum(n for c, n in counts.items() if c.startswith("BUF"))
    ties = sum(n for c, n in counts.items() if c.startswith("TIE"))
    total = sum(counts.values())
    return {
        "cells": total,
        "logic_cells": total - buffers - ties,
        "buffers": buffers,
        "ties": ties,
        "registers": sum(n for c, n in counts.items() if c.startswith(("DFF", "SDF", "ASYNC"))),
        "banks": counts.get(BANK, 0),
        "buffers_64": counts.get(BUFFER, 0),
        "cell_area_um2": round(cell_area, 2),
        "macro_area_um2": round(macro_area, 2),
        "core_area_target_um2": round(core_area, 2),
        "derived_core_um": list(derived),
        "core_width_um": round(width, 3),
        "core_height_um": round(height, 3),
        "margin_um": MARGIN,
        "die_width_um": round(width + 2 * MARGIN, 3),
        "die_height_um": round(height + 2 * MARGIN, 3),
        "die_aspect": round(aspect, 4),
        "utilization": round((cell_area + macro_area) / (width * height), 4),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    parser.add_argument("--make", help="write DIE_AREA and CORE_AREA here")
    parser.add_argument("--json", help="write the derivation here")
    parser.add_argument("--derive", action="store_true", help="derive the core from this netlist, not the frozen one")
    args = parser.parse_args()

    sizes = read_sizes(args.lef_dir)
    counts = read_instances(args.netlist, sizes)
    if not counts:
        sys.exit(f"outline: no cells found in {args.netlist}")
    outline = derive(counts, sizes, not args.derive)

    for key, value in outline.items():
        print(f"outline: {key} = {value}")

    if args.make:
        w, h, m = outline["core_width_um"], outline["core_height_um"], MARGIN
        with open(args.make, "w") as out:
            out.write(f"export DIE_AREA = 0 0 {w + 2 * m:.3f} {h + 2 * m:.3f}\n")
            out.write(f"export CORE_AREA = {m:.3f} {m:.3f} {w + m:.3f} {h + m:.3f}\n")
    if args.json:
        with open(args.json, "w") as out:
            json.dump(outline, out, indent=2)
            out.write("\n")


if __name__ == "__main__":
    main()
