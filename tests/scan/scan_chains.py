#!/usr/bin/env python3
"""Scan chain file tools: the testbench header, and a netlist copy with a broken chain."""

import argparse
import re
import sys


def read_chains(path):
    chains = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                chains.append({"index": int(words[1]), "clock": words[2], "length": int(words[3]), "flops": []})
            else:
                chains[-1]["flops"].append(words[0])
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            sys.exit(f"scan_chains: chain {chain['index']} lists {len(chain['flops'])} flops, not {chain['length']}")
    return chains


def write_header(args):
    chains = read_chains(args.chains)
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    with open(args.out, "w") as out:
        out.write(f"localparam int CHAINS = {len(chains)};\n")
        out.write(f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
    print(f"scan_chains: {len(chains)} chains, {sum(c['length'] for c in chains)} flops, header {args.out}")


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else "\\" + name + " "


def break_chain(args):
    chains = read_chains(args.chains)
    chain = chains[args.chain]
    first, second = chain["flops"][args.position], chain["flops"][args.position + 1]
    with open(args.netlist) as text:
        netlist = text.read()

    # Find each flop's connection list and its SI net
    spans = []
    for name in (first, second):
        found = re.search(re.escape(verilog_name(name).rstrip()) + r"\s+\(", netlist)
        if not found:
            sys.exit(f"scan_chains: {name} not found in {args.netlist}")
        start = found.start()
        end = netlist.find(";", start)
        found = re.search(r"\.SI\(([^()]*)\)", netlist[start:end])
        if not found:
            sys.exit(f"scan_chains: {name} has no SI pin in {args.netlist}")
        spans.append((start + found.start(1), start + found.end(1), found.group(1)))

    # Swap the two scan inputs, which takes the first flop out of the chain
    (a0, a1, net_a), (b0, b1, net_b) = spans
    if a0 > b0:
        (a0, a1, net_a), (b0, b1, net_b) = (b0, b1, net_b), (a0, a1, net_a)
    netlist = netlist[:a0] + net_b + netlist[a1:b0] + net_a + netlist[b1:]
    with open(args.out, "w") as out:
        out.write(netlist)
    print(f"scan_chains: chain {args.chain}, SI of {first} and {second} swapped in {args.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    header = commands.add_parser("header", help="chain lengths for the testbench")
    header.add_argument("chains")
    header.add_argument("out")
    broken = commands.add_parser("break", help="netlist copy with two neighbours' scan inputs swapped")
    broken.add_argument("chains")
    broken.add_argument("netlist")
    broken.add_argument("out")
    broken.add_argument("--chain", type=int, default=3)
    broken.add_argument("--position", type=int, default=100)
    args = parser.parse_args()
    if args.command == "header":
        write_header(args)
    else:
        break_chain(args)


if __name__ == "__main__":
    main()
