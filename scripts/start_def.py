#!/usr/bin/env python3
"""Die, rows and pins of a routed DEF, as the start of a layout that keeps them."""

import argparse
import sys

KEPT = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="routed DEF")
    parser.add_argument("output", help="DEF to write")
    parser.add_argument("--release", required=True, help="release named in the header")
    args = parser.parse_args()

    # Copy the header, die, rows and the whole PINS section
    lines = []
    in_pins = False
    pins = 0
    with open(args.source) as source:
        for line in source:
            words = line.split()
            if in_pins:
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

    # Write it with a header that names its source
    with open(args.output, "w") as output:
        output.write(f"# Die, rows and pins of release {args.release}, written by scripts/start_def.py; do not edit\n")
        output.writelines(lines)
        output.write("END DESIGN\n")
    rows = sum(line.startswith("ROW") for line in lines)
    print(f"start_def: {pins} pins and {rows} rows of release {args.release} written to {args.output}")


if __name__ == "__main__":
    main()
