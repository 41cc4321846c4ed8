#!/usr/bin/env python3
"""Corvo-BFW clock tree report."""

import argparse
import collections
import statistics
import sys

# Limits in ps: skew, latency and SRAM advance at every corner, clock pin slew at the typical corner (TC)
# The SRAM advance costs the address and write paths into the SRAMs as much setup. At 120 ps they keep 628 ps
# of the 833 ps cycle at SS, and the hook's aim of 40 ps at FF comes to at most 100 ps there.
MAX_SKEW = 40.0
MAX_LATENCY = 450.0
MAX_SLEW = 60.0
SLEW_CORNER = "TC"
SRAM_ADVANCE = (0.0, 120.0)
CORNER_ORDER = ["WC", "TC", "BC"]


def read_table(path):
    rows = []
    with open(path) as text:
        for line in text:
            words = line.rstrip("\n").split("\t")
            if len(words) not in (7, 10) or words[0].startswith("#"):
                continue
            corner, clock, kind, pin, late, early, slew = words[:7]
            row = {"corner": corner, "clock": clock, "kind": kind, "pin": pin,
                   "late": float(late), "early": float(early), "slew": float(slew)}
            if len(words) == 10:
                row.update(tree_net=words[7], feed=words[8], wire=float(words[9]))
            rows.append(row)
    return rows


def print_srams(rows):
    late = collections.defaultdict(list)
    for row in rows:
        if row["kind"] == "register":
            late[row["corner"], row["clock"]].append(row["late"])
    advances = collections.defaultdict(dict)
    feeds = {}
    for row in rows:
        if row["kind"] != "sram" or not late[row["corner"], row["clock"]]:
            continue
        advances[row["pin"]][row["corner"]] = statistics.fmean(late[row["corner"], row["clock"]]) - row["late"]
        if "feed" in row or row["pin"] not in feeds:
            feeds[row["pin"]] = row
    if not advances:
        return

    # Print one line per SRAM with its advance at each corner, slow corner first
    corners = sorted({corner for values in advances.values() for corner in values},
                     key=lambda corner: (CORNER_ORDER.index(corner) if corner in CORNER_ORDER else 9, corner))
    print()
    print(f"{'SRAM clock pin':52} {'tree net':22} {'feed cells':34} {'wire um':>7} "
          + " ".join(f"{corner + ' ps':>7}" for corner in corners))
    for pin in sorted(advances):
        feed = feeds[pin]
        cells = ",".join(cell.split("_")[0] for cell in feed.get("feed", "-").split(","))
        wire = f"{feed['wire']:7.1f}" if "wire" in feed else f"{'-':>7}"
        values = " ".join(f"{advances[pin][corner]:7.1f}" if corner in advances[pin] else f"{'-':>7}"
                          for corner in corners)
        print(f"{pin:52} {feed.get('tree_net', '-'):22} {cells:34} {wire} {values}")


def report(rows, limits):
    failures = []

    def fail(text):
        failures.append(text)
        print(f"clock_report: FAIL {text}")

    groups = collections.defaultdict(list)
    for row in rows:
        groups[(row["corner"], row["clock"])].append(row)
    if not groups:
        fail("no clock pins in the table")

    print(f"{'corner':6} {'clock':9} {'registers':>9} {'latency ps':>17} {'mean':>6} {'skew':>6} {'slew':>6} "
          f"{'SRAMs':>5} {'SRAM advance ps':>15}")
    for (corner, clock), group in sorted(groups.items()):
        registers = [r for r in group if r["kind"] == "register"]
        srams = [r for r in group if r["kind"] == "sram"]
        if not registers:
            fail(f"{clock} at {corner} reaches no register")
            continue

        # Latency and skew over the registers, slew over every clock pin
        late = [r["late"] for r in registers]
        mean = statistics.fmean(late)
        skew = max(late) - min(late)
        slowest = max(group, key=lambda r: r["slew"])
        advances = [mean - r["late"] for r in srams]
        advance_text = f"{min(advances):6.1f} {max(advances):6.1f}" if advances else "-"
        print(f"{corner:6} {clock:9} {len(registers):9d} {min(late):8.1f} {max(late):8.1f} {mean:6.1f} {skew:6.1f} "
              f"{slowest['slew']:6.1f} {len(srams):5d} {advance_text:>15}")

        if skew > limits.max_skew:
            early_pin = min(registers, key=lambda r: r["late"])["pin"]
            late_pin = max(registers, key=lambda r: r["late"])["pin"]
            fail(f"{clock} at {corner}: skew {skew:.1f} ps over {limits.max_skew:.0f} ({early_pin} to {late_pin})")
        if max(late) > limits.max_latency:
            fail(f"{clock} at {corner}: latency {max(late):.1f} ps over {limits.max_latency:.0f}")
        if corner == limits.slew_corner and slowest["slew"] > limits.max_slew:
            fail(f"{clock} at {corner}: slew {slowest['slew']:.1f} ps at {slowest['pin']} over {limits.max_slew:.0f}")
        for row, advance in zip(srams, advances):
            if not limits.sram_advance[0] <= advance <= limits.sram_advance[1]:
                fail(f"{clock} at {corner}: {row['pin']} {advance:.1f} ps ahead of the mean register, "
                     f"outside {limits.sram_advance[0]:.0f} to {limits.sram_advance[1]:.0f}")

    print_srams(rows)
    print(f"clock_report: {len(failures)} failures")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="clock pin table from flow/clock_report.tcl")
    parser.add_argument("--max-skew", type=float, default=MAX_SKEW)
    parser.add_argument("--max-latency", type=float, default=MAX_LATENCY)
    parser.add_argument("--max-slew", type=float, default=MAX_SLEW)
    parser.add_argument("--slew-corner", default=SLEW_CORNER)
    parser.add_argument("--sram-advance", type=float, nargs=2, default=SRAM_ADVANCE)
    args = parser.parse_args()
    print(f"clock_report: reading {args.table}")
    sys.exit(report(read_table(args.table), args))


if __name__ == "__main__":
    main()
