#!/usr/bin/env python3
"""Self-test of the reset assertion check"""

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

CASES = [
    ("two plain flops after the synchronizer", GOOD, 0),
    ("synchronous reset from the cleared stage", DIRECT, 1),
    ("logic ahead of the sampling flop", GATED_SAMPLER, 1),
    ("reset pin into a synchronous reset", PIN, 1),
    ("bypass cell closed by test_mode", BYPASS_CELL % (SYNCHRONIZER, "test_mode", "~test_mode"), 0),
    ("bypass cell with test_mode inverted", BYPASS_CELL % (SYNCHRONIZER, "~test_mode", "test_mode"), 1),
]


def run(source, folder):
    with open(os.path.join(folder, "top.sv"), "w") as handle:
        handle.write(source)
    os.makedirs(os.path.join(folder, "tb", "models"))
    shutil.copy(BYPASS_MODEL, os.path.join(folder, "tb", "models"))
    with open(os.path.join(folder, "design.json"), "w") as handle:
        json.dump({"top": "top", "files": ["top.sv"], "reset": {"port": "rst_n", "active": "low", "sync": False}}, handle)
    result = subprocess.run([sys.executable, CHECK, "--root", folder], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    failures = 0
    for name, source, expected in CASES:
        with tempfile.TemporaryDirectory() as folder:
            code, output = run(source, folder)
        # Judge by the verdict line, so that a crash or a refused option is never taken for a failure found
        if code == 0 and "RESETS PASS" in output:
            verdict = "pass"
        elif code == 1 and "RESETS FAIL" in output:
            verdict = "fail"
        else:
            verdict = "no verdict"
        good = verdict == ("fail" if expected else "pass")
        print("%-45s check says %s, %s" % (name, verdict, "as expected" if good else "WRONG"), flush=True)
        if not good:
            failures += 1
            print(output)
    print("%d of %d cases as expected" % (len(CASES) - failures, len(CASES)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
