#!/usr/bin/env python3
"""Speed-grade path tables"""

import argparse
import collections
import csv
import re
import sys

# Unit of a register or pin, by its instance path
UNIT_PATTERNS = [
    (r"^u_array\.g_lane\[\d+\]\.", "MAC lanes"),
    (r"^u_array\.u_bank_array\.", "bank array"),
    (r"^u_array\.u_shuffle_forward\.", "shuffle forward"),
    (r"^u_array\.u_shuffle_reverse\.", "shuffle reverse"),
    (r"^u_array\.u_accumulate_sequencer\.", "accumulate sequencer"),
    (r"^u_array\.u_eigen_sequencer\.", "eigen sequencer"),
    (r"^u_array\.u_exponent_tracker\.", "exponent tracker"),
    (r"^u_array\.", "MAC array"),
    (r"^u_normalizer\.", "normalizer"),
    (r"^u_store\.", "vector store"),
    (r"^u_front\.u_sounding_rx\.", "sounding receiver"),
    (r"^u_front\.u_zc_gen\.", "Zadoff-Chu generator"),
    (r"^u_front\.u_descrambler\.", "descrambler"),
    (r"^u_front\.u_idft\.", "IDFT"),
    (r"^u_front\.u_sample_buffer\.", "sample buffer"),
    (r"^u_front\.u_vector_loader\.", "vector loader"),
    (r"^u_front\.", "front end"),
    (r"^u_weight_tx\.", "weight transmitter"),
    (r"^u_ring\.|^u_link\.", "ring node and link"),
    (r"^(sounding_|weight_|ring_|scan_)", "ports"),
]

# Stages of the read-latency bound, from the read address to the multiplier operand
READ_LATENCY = re.compile(r"u_bank_array\.port_address|u_bank_array\.g_bank\[\d+\]\.u_sram|u_bank_array\.bank_data"
                          r"|u_shuffle_forward\.|u_lane\.a_(real|imag)\[")
CHANGE_GATE = re.compile(r"u_change_gate\.|clockgate|u_icg")
SRAM = re.compile(r"u_sram\.u_macro")


def unit(name):
    for pattern, label in UNIT_PATTERNS:
        if re.search(pattern, name):
            return label
    return "top level"


def group(name):
    """Register group: the endpoint's instance without bit indices or cell suffix."""
    base = name.split("/")[0]
    base = re.sub(r"\$_.*", "", base)
    return re.sub(r"\[\d+\]", "[*]", base)


def marks(row):
    tags = []
    if READ_LATENCY.search(row["endpoint"]) and READ_LATENCY.search(row["start"]):
        tags.append("read latency")
    if row["endpoint"].startswith("u_normalizer.") or row["start"].startswith("u_normalizer."):
        tags.append("normalizer turnaround")
    if CHANGE_GATE.search(row["endpoint"]):
        tags.append("gate enable")
    if SRAM.search(row["endpoint"]):
        tags.append("into SRAM")
    if SRAM.search(row["start"]):
        tags.append("out of SRAM")
    return tags


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def summary(rows, title, out, ideal):
    """Failing endpoints and the worst path of each unit."""
    print(f"{title}", file=out)
    failing = [row for row in rows if row["slack"] < 0]
    print(f"  endpoints below 0 ps: {len(failing)}, worst {min((r['slack'] for r in rows), default=0):.1f} ps, "
          f"total {sum(r['slack'] for r in failing):.1f} ps", file=out)
    by_unit = collections.defaultdict(list)
    for row in rows:
        by_unit[unit(row["endpoint"])].append(row)
    print(f"  {'unit':24s} {'failing':>7s} {'worst':>7s} {'depth':>5s} {'cell':>5s} {'wire':>5s} {'skew':>6s}  worst path",
          file=out)
    for label, unit_rows in sorted(by_unit.items(), key=lambda item: min(r["slack"] for r in item[1])):
        worst = min(unit_rows, key=lambda r: r["slack"])
        count = sum(1 for r in unit_rows if r["slack"] < 0)
        data = worst["cell"] + worst["wire"]
        cell_share = 100 * worst["cell"] / data if data else 0
        wire_share = 100 * worst["wire"] / data if data else 0
        skew = "-" if worst["skew"] is None or ideal else f"{worst['skew']:.1f}"
        tags = ", ".join(marks(worst))
        print(f"  {label:24s} {count:7d} {worst['slack']:7.1f} {worst['depth']:5d} {cell_share:4.0f}% {wire_share:4.0f}% "
              f"{skew:>6s}  {group(worst['start'])} -> {group(worst['endpoint'])}" + (f" [{tags}]" if tags else ""),
              file=out)


def groups(rows, out, limit):
    """Worst slack of each register group, with its path marks."""
    by_group = collections.defaultdict(list)
    for row in rows:
        by_group[group(row["endpoint"])].append(row)
    print(f"  {'worst':>7s} {'ends':>5s} {'depth':>5s}  group", file=out)
    for name, group_rows in sorted(by_group.items(), key=lambda item: min(r["slack"] for r in item[1]))[:limit]:
        worst = min(group_rows, key=lambda r: r["slack"])
        tags = ", ".join(marks(worst))
        print(f"  {worst['slack']:7.1f} {len(group_rows):5d} {worst['depth']:5d}  {name}" + (f" [{tags}]" if tags else ""),
              file=out)


def categories(rows, out):
    """Worst slack of the marked path kinds."""
    kinds = collections.defaultdict(list)
    for row in rows:
        for tag in marks(row):
            kinds[tag].append(row)
    for tag in ["read latency", "normalizer turnaround", "gate enable", "into SRAM", "out of SRAM"]:
        kind_rows = kinds.get(tag, [])
        if not kind_rows:
            print(f"  {tag:22s} no endpoint within the table's bound", file=out)
            continue
        worst = min(kind_rows, key=lambda r: r["slack"])
        failing = sum(1 for r in kind_rows if r["slack"] < 0)
        print(f"  {tag:22s} worst {worst['slack']:7.1f} ps, {failing} of {len(kind_rows)} below 0: "
              f"{group(worst['start'])} -> {group(worst['endpoint'])}", file=out)


def read_table(path):
    rows = []
    with open(path) as table:
        reader = csv.DictReader(table, delimiter="\t")
        if reader.fieldnames is None or "slack_ps" not in reader.fieldnames:
            sys.exit(f"speed_paths: {path}: no table header")
        for line, raw in enumerate(reader, start=2):
            slack = number(raw["slack_ps"])
            if slack is None:
                sys.exit(f"speed_paths: {path}:{line}: no slack")
            launch = number(raw["launch_clock_ps"])
            capture = number(raw["capture_ps"])
            rows.append({
                "endpoint": raw["endpoint"], "start": raw["start"], "slack": slack,
                "depth": int(raw["depth"]), "cell": float(raw["cell_ps"]), "wire": float(raw["wire_ps"]),
                "skew": capture - launch if launch is not None and capture is not None else None,
            })
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", help="TITLE=FILE, tables written by scripts/speed_paths.tcl")
    parser.add_argument("--groups", type=int, default=30, help="register groups to list per table")
    parser.add_argument("--ideal", action="store_true", help="tables before the clock tree: print no skew")
    arguments = parser.parse_args()
    for item in arguments.tables:
        title, _, path = item.partition("=")
        if not path:
            sys.exit(f"speed_paths: give TITLE=FILE, not {item}")
        print(f"speed_paths: reading {path}", file=sys.stderr)
        rows = read_table(path)
        if not rows:
            print(f"{title}\n  no endpoint below the table's slack bound\n")
            continue
        summary(rows, title, sys.stdout, arguments.ideal)
        print("  path kinds", file=sys.stdout)
        categories(rows, sys.stdout)
        print("  register groups", file=sys.stdout)
        groups(rows, sys.stdout, arguments.groups)
        print(file=sys.stdout)


if __name__ == "__main__":
    main()
