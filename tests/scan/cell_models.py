#!/usr/bin/env python3
"""Simulation models of the ASAP7 cells, made from their Liberty files."""

import argparse
import glob
import gzip
import os
import re
import subprocess
import sys

GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
THRESHOLDS = ("LVT", "RVT", "SLVT")

# Liberty describes the clock gate by a state table, which the reader leaves out
GATE_MODEL = """
module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK) enable_latched <= ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


def liberty_files(folder):
    files = []
    for group in GROUPS:
        for threshold in THRESHOLDS:
            found = sorted(glob.glob(os.path.join(folder, f"asap7sc7p5t_{group}_{threshold}_SS_nldm_*.lib*")))
            if not found:
                sys.exit(f"cell_models: no {group} {threshold} SS library in {folder}")
            files.append(found[0])
    return files


def gate_names(files):
    names = set()
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as text:
            names.update(re.findall(r"^\s*cell\s*\(\s*\"?(ICG\w+?)\"?\s*\)", text.read(), re.M))
    return sorted(names)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", help="Verilog file to write")
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM"))
    args = parser.parse_args()

    # Convert every cell with a function
    files = liberty_files(args.lib_dir)
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in files) + f"write_verilog -noattr {args.out}"
    print(f"cell_models: reading {len(files)} Liberty files")
    subprocess.run(["yosys", "-q", "-p", script], check=True, env=dict(os.environ, TMPDIR="/tmp"))

    # Add the clock gates
    gates = gate_names(files)
    with open(args.out, "a") as out:
        for name in gates:
            out.write(GATE_MODEL.format(name=name))
    with open(args.out) as text:
        modules = len(re.findall(r"^module ", text.read(), re.M))
    print(f"cell_models: {modules} cell models, {len(gates)} of them clock gates, in {args.out}")


if __name__ == "__main__":
    main()
