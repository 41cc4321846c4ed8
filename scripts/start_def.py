#!/usr/bin/env python3
"""Die, rows, pins and macros of a routed DEF, as the start of a layout that keeps them."""

import argparse
import sys

KEPT = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="routed DEF")
    parser.add_argument("output", help="DEF to write")
    parser.add_argument("--release", required=True, help="release named in the header")
    parser.add_argument("--macro", action="append", default=[], help="master of the macros to keep; repeat for more")
    args = parser.parse_args()

    # Copy the header, die, rows, the whole PINS section and the macros' components
    # Sign-off builds a netlist of the start, which needs a cell, so the fixed macros come along.
    lines = []
    macros = []
    in_pins = False
    in_components = False
    pins = 0
    with open(args.source) as source:
        for line in source:
            words = line.split()
            if in_components:
                if words[:2] == ["END", "COMPONENTS"]:
                    in_components = False
                elif words[:1] == ["-"] and len(words) > 2 and words[2] in args.macro:
                    macros.append(line)
            elif words[:1] == ["COMPONENTS"]:
                in_components = True
            elif in_pins:
                lines.append(line)
                if words[:2] == ["END", "PINS"]:
                    in_pins = False
                elif words[:1] == ["-"]:
                    pins += 1
            elif words[:1] == ["PINS"]:
                in_pins = True
                lines.append(line)
            elif words[:1] and words[0] in KEPT:
                lines.append(line)
    if not any(line.startswith("DIEAREA") for line in lines) or pins == 0:
        sys.exit(f"start_def: no die or no pins in {args.source}")
    if args.macro and not macros:
        sys.exit(f"start_def: no macro of {', '.join(args.macro)} in {args.source}")

    # Write it with a header that names its source
    with open(args.output, "w") as output:
        output.write(f"# Die, rows, pins and macros of release {args.release}, written by scripts/start_def.py; do not edit\n")
        output.writelines(lines)
        if macros:
            output.write(f"COMPONENTS {len(macros)} ;\n")
            output.writelines(macros)
            output.write("END COMPONENTS\n")
        output.write("END DESIGN\n")
    rows = sum(line.startswith("ROW") for line in lines)
    print(f"start_def: {pins} pins, {rows} rows and {len(macros)} macros of release {args.release} written to {args.output}")


if __name__ == "__main__":
    main()
