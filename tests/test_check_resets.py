#!/usr/bin/env python3
"""Self-test of the reset assertion check and stage count"""

import json
import os
import shutil
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, "..", "scripts", "check_resets.py")
BYPASS_MODEL = os.path.join(HERE, "..", "tb", "models", "AOI22x1_ASAP7_75t_L.v")

SYNCHRONIZER = """
  logic stage1_q, stage2_q, stage3_q, stage4_q;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end
"""

GOOD = """
module top (input logic clk, input logic rst_n, input logic test_mode, input logic d, output logic q);
%s
  always_ff @(posedge clk) begin
    stage3_q <= stage2_q;
    stage4_q <= stage3_q;
  end
  logic reset;
  assign reset = test_mode ? ~rst_n : ~stage4_q;
  always_ff @(posedge clk) begin
    if (reset) q <= 1'b0;
    else q <= d;
  end
endmodule
""" % SYNCHRONIZER

# Synchronous-reset register fed straight from the asynchronous clear
DIRECT = """
module top (input logic clk, input logic rst_n, input logic test_mode, input logic d, output logic q);
%s
  logic reset;
  assign reset = test_mode ? ~rst_n : ~stage2_q;
  always_ff @(posedge clk) begin
    if (reset) q <= 1'b0;
    else q <= d;
  end
endmodule
""" % SYNCHRONIZER

# Sampling flop with logic in front of it
GATED_SAMPLER = """
module top (input logic clk, input logic rst_n, input logic test_mode, input logic d, output logic q);
%s
  always_ff @(posedge clk) begin
    stage3_q <= stage2_q & d;
    stage4_q <= stage3_q;
  end
  assign q = stage4_q;
endmodule
""" % SYNCHRONIZER

# Reset pin used by a register without any synchronizer
PIN = """
module top (input logic clk, input logic rst_n, input logic test_mode, input logic d, output logic q);
  always_ff @(posedge clk) begin
    if (!rst_n) q <= 1'b0;
    else q <= d;
  end
endmodule
"""

# Bypass selected by the library cell, with test_mode on the pin beside the reset pin
BYPASS_CELL = """
module top (input logic clk, input logic rst_n, input logic test_mode, input logic d, output logic q);
%s
  always_ff @(posedge clk) begin
    stage3_q <= stage2_q;
    stage4_q <= stage3_q;
  end
  logic reset;
  AOI22x1_ASAP7_75t_L u_bypass (.A1(%s), .A2(rst_n), .B1(%s), .B2(stage4_q), .Y(reset));
  always_ff @(posedge clk) begin
    if (reset) q <= 1'b0;
    else q <= d;
  end
endmodule
"""

# Two domains, the second reset from the first domain's synchronized reset
SYNC_MODULE = """
module sync (input logic clk, input logic reset_n_in, input logic test_mode, output logic reset);
  logic stage1_q, stage2_q, stage3_q, stage4_q;
  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end
  always_ff @(posedge clk) begin
    stage3_q <= stage2_q;
    stage4_q <= stage3_q;
  end
  AOI22x1_ASAP7_75t_L u_bypass (.A1(test_mode), .A2(reset_n_in), .B1(~test_mode), .B2(stage4_q), .Y(reset));
endmodule

module top (input logic clk, input logic ring_clk, input logic rst_n, input logic test_mode, input logic d,
            output logic q, output logic ring_q);
  logic reset, ring_reset;
  sync u_core (.clk(clk), .reset_n_in(rst_n), .test_mode(test_mode), .reset(reset));
  sync u_ring (.clk(ring_clk), .reset_n_in(~reset), .test_mode(test_mode), .reset(ring_reset));
  always_ff @(posedge clk) begin
    if (reset) q <= 1'b0;
    else q <= d;
  end
  always_ff @(posedge ring_clk) begin
    if (ring_reset) ring_q <= 1'b0;
    else ring_q <= d;
  end
endmodule
"""


def changed(old, new, source=SYNC_MODULE):
    assert old in source, old
    return source.replace(old, new)


TOP_CHAIN = "top clk rst_n 2 2\n"
TWO_CHAINS = "u_core clk rst_n 2 2\nu_ring ring_clk u_core 2 2\n"

# Cell netlist of one synchronizer, its output through the bypass cell into one register
NETLIST = """
module top (clk, rst_n, test_mode, scan_en, d, q);
  input clk, rst_n, test_mode, scan_en, d;
  output q;
  wire one, s1n, s1, s2n, s2, s3n, s3, s4n, s4, test_n, reset, reset_n, next, qn;
  TIEHIx1_ASAP7_75t_R tie (.H(one));
  DFFASRHQNx1_ASAP7_75t_R \\u_sync.stage1_q$_DFF_PN0_  (.CLK(clk), .D(one), .RESETN(rst_n), .SETN(one), .QN(s1n));
  INVx1_ASAP7_75t_R i1 (.A(s1n), .Y(s1));
  DFFASRHQNx1_ASAP7_75t_R \\u_sync.stage2_q$_DFF_PN0_  (
    .CLK(clk),
    .D(s1),
    .RESETN(rst_n),
    .SETN(one),
    .QN(s2n)
  );
  INVx1_ASAP7_75t_R i2 (.A(s2n), .Y(s2));
  SDFHx1_ASAP7_75t_R \\u_sync.stage3_q$_DFF_P_  (.CLK(clk), .D(s2), .SE(scan_en), .SI(d), .QN(s3n));
  INVx1_ASAP7_75t_R i3 (.A(s3n), .Y(s3));
  DFFHQNx1_ASAP7_75t_R \\u_sync.stage4_q$_DFF_P_  (.CLK(clk), .D(s3), .QN(s4n));
  INVx1_ASAP7_75t_R i4 (.A(s4n), .Y(s4));
  INVx1_ASAP7_75t_R i5 (.A(test_mode), .Y(test_n));
  AOI22x1_ASAP7_75t_R \\u_sync.u_bypass  (.A1(test_mode), .A2(rst_n), .B1(test_n), .B2(s4), .Y(reset));
  INVx1_ASAP7_75t_R i6 (.A(reset), .Y(reset_n));
  AND2x2_ASAP7_75t_R g1 (.A(reset_n), .B(d), .Y(next));
  DFFHQNx1_ASAP7_75t_R \\q$_DFF_P_  (.CLK(clk), .D(next), .QN(qn));
  INVx1_ASAP7_75t_R i7 (.A(qn), .Y(q));
endmodule
"""
NETLIST_CHAIN = "u_sync clk rst_n 2 2\n"

RTL_CASES = [
    # Reset assertion
    ("two plain flops after the synchronizer", GOOD, TOP_CHAIN, "RESETS", 0),
    ("synchronous reset from the cleared stage", DIRECT, TOP_CHAIN, "RESETS", 1),
    ("logic ahead of the sampling flop", GATED_SAMPLER, TOP_CHAIN, "RESETS", 1),
    ("reset pin into a synchronous reset", PIN, TOP_CHAIN, "RESETS", 1),
    ("bypass cell closed by test_mode", BYPASS_CELL % (SYNCHRONIZER, "test_mode", "~test_mode"), TOP_CHAIN,
     "RESETS", 0),
    ("bypass cell with test_mode inverted", BYPASS_CELL % (SYNCHRONIZER, "~test_mode", "test_mode"), TOP_CHAIN,
     "RESETS", 1),

    # Stage count
    ("four stages in each domain", SYNC_MODULE, TWO_CHAINS, "RESET TRACE", 0),
    ("first stage stuck at 1", changed("stage2_q <= stage1_q;", "stage2_q <= 1'b1;"), TWO_CHAINS, "RESET TRACE", 1),
    ("first stage set, not cleared", changed("stage1_q <= 1'b0;", "stage1_q <= 1'b1;"), TWO_CHAINS,
     "RESET TRACE", 1),
    ("second stage set, not cleared", changed("stage2_q <= 1'b0;", "stage2_q <= 1'b1;"), TWO_CHAINS,
     "RESET TRACE", 1),
    ("third stage skipped", changed("stage4_q <= stage3_q;", "stage4_q <= stage2_q;"), TWO_CHAINS,
     "RESET TRACE", 1),
    ("fifth stage added", changed("stage4_q <= stage3_q;", "stage4_q <= stage5_q;\n    stage5_q <= stage3_q;",
                                  changed("stage4_q;\n", "stage4_q, stage5_q;\n")), TWO_CHAINS, "RESET TRACE", 1),
    ("clear on the wrong pin level", changed("negedge reset_n_in) begin\n    if (!reset_n_in)",
                                             "posedge reset_n_in) begin\n    if (reset_n_in)"), TWO_CHAINS,
     "RESET TRACE", 1),
    ("second domain on the first clock", changed("sync u_ring (.clk(ring_clk)", "sync u_ring (.clk(clk)"),
     TWO_CHAINS, "RESET TRACE", 1),
    ("chain missing from the design", SYNC_MODULE, TWO_CHAINS + "u_extra clk rst_n 2 2\n", "RESET TRACE", 1),
    ("chain missing from the table", SYNC_MODULE, "u_core clk rst_n 2 2\n", "RESET TRACE", 1),
]

NETLIST_CASES = [
    ("netlist of four stages", NETLIST, [], "RESET TRACE", 0),
    ("netlist without its first stage", NETLIST.replace(".D(s1)", ".D(one)"), [], "RESET TRACE", 1),
    ("netlist with scan_en free", NETLIST, ["--held", "test_mode"], "RESET TRACE", 1),
    ("netlist with a cell of no known function", NETLIST.replace("INVx1_ASAP7_75t_R i3", "MYSTERYx1 i3"), [],
     "RESET TRACE", 1),
    ("netlist that does not parse", NETLIST.replace("  output q;", "  output q"), [], "RESET TRACE", 1),
    ("planted fault in the netlist", NETLIST, ["--plant-fault", "--fault-chain", "u_sync"], "RESET TRACE SELF-TEST", 0),
]


def prepare(folder, top_file):
    os.makedirs(os.path.join(folder, "tb", "models"))
    shutil.copy(BYPASS_MODEL, os.path.join(folder, "tb", "models"))
    with open(os.path.join(folder, "design.json"), "w") as handle:
        json.dump({"top": "top", "files": [top_file], "macros": [],
                   "reset": {"port": "rst_n", "active": "low", "sync": False}}, handle)


def run(source, chains, folder, netlist, options):
    name = "top.v" if netlist else "top.sv"
    prepare(folder, name)
    with open(os.path.join(folder, name), "w") as handle:
        handle.write(source)
    with open(os.path.join(folder, "chains.txt"), "w") as handle:
        handle.write(chains)
    command = [sys.executable, CHECK, "--root", folder, "--chains", os.path.join(folder, "chains.txt")]
    if netlist:
        command += ["--netlist", os.path.join(folder, name), "--keep", os.path.join(folder, "work", "netlist.json")]
    else:
        command += ["--held", "test_mode"]
    result = subprocess.run(command + options, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def verdict(code, output, check):
    # Judge by the verdict line, so that a crash or a refused option is never taken for a failure found
    lines = output.splitlines()
    if code == 0 and any(line.startswith(check + " PASS") for line in lines):
        return "pass"
    if code == 1 and any(line.startswith(check + " FAIL") for line in lines):
        return "fail"
    return "no verdict"


def main():
    failures = 0
    cases = [(case, False) for case in RTL_CASES] + [(case, True) for case in NETLIST_CASES]
    for (name, source, extra, check, expected), netlist in cases:
        chains = NETLIST_CHAIN if netlist else extra
        options = extra if netlist else []
        with tempfile.TemporaryDirectory() as folder:
            code, output = run(source, chains, folder, netlist, options)
        said = verdict(code, output, check)
        good = said == ("fail" if expected else "pass")
        print("%-45s %s says %s, %s" % (name, check, said, "as expected" if good else "WRONG"), flush=True)
        if not good:
            failures += 1
            print(output)
    print("%d of %d cases as expected" % (len(cases) - failures, len(cases)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
