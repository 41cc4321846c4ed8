#!/usr/bin/env python3
"""Copy of a netlist in which some output ports of the top become inner wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="output port to drop; repeat for more")
    args = parser.parse_args()

    with open(args.netlist) as text:
        source = text.read()

    # Find the top module's header and body
    header = re.search(r"^module\s+" + re.escape(args.top) + r"\s*\((.*?)\);", source, re.S | re.M)
    if not header:
        sys.exit(f"drop_ports: no module {args.top} in {args.netlist}")
    end = source.find("endmodule", header.end())
    body = source[header.end():end]

    # Take each port out of the list and declare it as a wire
    ports = [name.strip() for name in header.group(1).split(",")]
    for port in args.port:
        if port not in ports:
            sys.exit(f"drop_ports: {port} is not a port of {args.top}")
        ports.remove(port)
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(r"\1wire\2" + port + ";", body)
        if count != 1:
            sys.exit(f"drop_ports: no single output declaration of {port}")

    # Write the copy
    new_header = f"module {args.top} (" + ", ".join(ports) + ");"
    with open(args.output, "w") as out:
        out.write(source[:header.start()] + new_header + body + source[end:])
    print(f"drop_ports: {', '.join(args.port)} dropped from {args.top} in {args.output}")


if __name__ == "__main__":
    main()
