#!/usr/bin/env python3
"""Corvo-BFW model with one arc dropped, a deliberate test bug for the model check."""

import argparse
import re
import sys
from pathlib import Path


def drop_arc(text, pin, timing_type):
    """Remove the first timing group of the given type under the pin, and return the new text."""
    start = text.find(f'pin("{pin}") {{')
    if start < 0:
        sys.exit(f"break_model: no pin {pin}")
    match = re.compile(r"\n(\s*)timing\(\) \{\n").search(text, start)
    while match:
        indent = match.group(1)
        end = text.index(f"\n{indent}}}\n", match.end()) + len(indent) + 2
        if f"timing_type : {timing_type};" in text[match.end():end]:
            return text[:match.start()] + text[end:]
        match = re.compile(r"\n(\s*)timing\(\) \{\n").search(text, end)
    sys.exit(f"break_model: {pin} has no {timing_type} arc")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lib", help="model to change in place")
    parser.add_argument("--pin", default="weight_tready")
    parser.add_argument("--type", default="setup_rising")
    args = parser.parse_args()

    path = Path(args.lib)
    path.write_text(drop_arc(path.read_text(), args.pin, args.type))
    print(f"break_model: dropped the {args.type} arc of {args.pin} from {path}")


if __name__ == "__main__":
    main()
