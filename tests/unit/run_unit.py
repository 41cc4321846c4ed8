#!/usr/bin/env python3
"""Unit testbench runs"""

import argparse
import os
import re
import subprocess
import sys

UNIT = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(UNIT))
CASES = os.path.join(ROOT, "tests", "cases")
RUN_SECONDS = 300


def lanes():
    with open(os.path.join(ROOT, "rtl", "corvo_pkg.sv")) as source:
        match = re.search(r"localparam int LANES = (\d+);", source.read())
    if not match:
        sys.exit("no LANES in rtl/corvo_pkg.sv")
    return int(match.group(1))


def front_end_runs(work):
    """Every case, then full input rate, a pending set, a reset, a restarted slot, other masks and corner cases."""
    runs = []
    for case in sorted(name[:-4] for name in os.listdir(CASES) if name.endswith(".txt")):
        runs.append((case, [os.path.join(CASES, case + ".txt")], []))
    update_cycles = (136 + lanes() - 1) // lanes()
    runs.append(("workload_full_rate", [os.path.join(CASES, "workload.txt")],
                 ["+gap=0", "+ready=100", f"+update_cycles={update_cycles}", "+transform_limit=300"]))
    runs.append(("sweep_pending", [os.path.join(CASES, "sweep.txt")], ["+pending=40"]))
    runs.append(("small_reset", [os.path.join(CASES, "small.txt"), "--reset-after", "500"], ["+reset_at=500"]))
    runs.append(("smoke_restart", [os.path.join(CASES, "smoke.txt"), "--restart", "300"], []))
    runs.append(("small_no_users", [os.path.join(CASES, "small.txt"), "--users", "0"], []))
    runs.append(("small_all_users", [os.path.join(CASES, "small.txt"), "--users", "0xfff"], []))

    commands = []
    for name, expect_arguments, plusargs in runs:
        expect = os.path.join(work, name + ".expect")
        case = expect_arguments[0]
        generate = [sys.executable, os.path.join(UNIT, "front_end_expect.py"), case, expect] + expect_arguments[1:]
        if "--restart" in expect_arguments or "--users" in expect_arguments:
            case = os.path.join(work, name + ".txt")
            generate += ["--case-out", case]
        commands.append((name, [generate], [f"+case={case}", f"+expect={expect}"] + plusargs))

    # generated corner cases: root-three ties, and back-to-back slots at full rate
    full_rate = ["+gap=0", "+ready=100", f"+update_cycles={update_cycles}", "+transform_limit=300"]
    for name, kind, plusargs in [("root3_ties", "root3", []),
                                 ("slot_boundary_full_rate", "boundary", full_rate),
                                 ("slot_boundary_pending", "boundary", ["+gap=0", "+ready=100", "+pending=40"])]:
        case = os.path.join(work, name + ".txt")
        expect = os.path.join(work, name + ".expect")
        generators = [[sys.executable, os.path.join(UNIT, "front_end_corners.py"), kind, case],
                      [sys.executable, os.path.join(UNIT, "front_end_expect.py"), case, expect]]
        commands.append((name, generators, [f"+case={case}", f"+expect={expect}"] + plusargs))
    return commands


def mac_array_runs(work):
    """Special vectors, twelve users at 64 PRBs, one idle cycle between updates, and entries at their bounds."""
    commands = []
    for name, case, plusargs in [("basic", "basic", []), ("full", "full", []),
                                 ("basic_odd_gaps", "basic", ["+gap_min=1", "+gap=1"])]:
        stimulus = os.path.join(work, case + ".txt")
        generate = [sys.executable, os.path.join(UNIT, "mac_array_expect.py"), "--case", case, "--output", stimulus]
        commands.append((name, [generate], [f"+case={stimulus}"] + plusargs))
    stimulus = os.path.join(work, "corners.txt")
    generate = [sys.executable, os.path.join(UNIT, "mac_array_corners.py"), "--output", stimulus]
    commands.append(("corners", [generate], [f"+case={stimulus}"]))
    return commands


def normalizer_runs(work):
    """Crafted and random matrix pairs from two seeds, and full-scale y16 against every sign of u."""
    commands = []
    for seed in (1, 2):
        stimulus = os.path.join(work, f"cases_{seed}.txt")
        generate = [sys.executable, os.path.join(UNIT, "normalizer_expect.py"), "--seed", str(seed), "--out", stimulus]
        commands.append((f"seed_{seed}", [generate], [f"+cases={stimulus}"]))
    stimulus = os.path.join(work, "corners.txt")
    generate = [sys.executable, os.path.join(UNIT, "normalizer_corners.py"), "--out", stimulus]
    commands.append(("corners", [generate], [f"+cases={stimulus}"]))
    return commands


def ring_link_runs(work):
    """The directed tests and the reset sweep."""
    return [("directed_and_sweep", [], [])]


BENCHES = {
    "front_end": (front_end_runs, r"^front end: (\d+) passed, 0 failed$"),
    "mac_array": (mac_array_runs, r"^mac_array_tb: (\d+) passed, 0 failed$"),
    "normalizer": (normalizer_runs, r"^PASS$"),
    "ring_link": (ring_link_runs, r"^PASS$"),
}


def first_error(log):
    for line in log.splitlines():
        if re.search(r"ERROR|FAIL|%Error|%Fatal|Assertion failed|Traceback", line):
            return line.strip()
    return None


def run(name, generators, binary, plusargs, work, pattern):
    """Generate the stimulus, run the testbench and judge its log."""
    log_path = os.path.join(work, name + ".log")
    for generate in generators:
        result = subprocess.run(generate, cwd=ROOT, capture_output=True, text=True)
        if result.returncode != 0:
            with open(log_path, "w") as log:
                log.write(result.stdout + result.stderr)
            return False, "expectation script failed: " + (first_error(result.stderr) or f"exit {result.returncode}")
    try:
        result = subprocess.run([binary] + plusargs, cwd=ROOT, capture_output=True, text=True, timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        return False, f"no result after {RUN_SECONDS} s"
    log = result.stdout + result.stderr
    with open(log_path, "w") as handle:
        handle.write(log)
    if result.returncode != 0 or not re.search(pattern, log, re.MULTILINE) or re.search(r"%Error|Assertion failed", log):
        return False, first_error(log) or f"exit {result.returncode}, no pass line"
    return True, ""


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("bench", choices=sorted(BENCHES))
parser.add_argument("binary", help="built testbench")
parser.add_argument("work", help="folder for stimulus and logs")
args = parser.parse_args()

os.makedirs(args.work, exist_ok=True)
binary = os.path.abspath(args.binary)
work = os.path.abspath(args.work)
if not os.access(binary, os.X_OK):
    print(f"FAIL {args.bench}: no testbench at {args.binary}")
    sys.exit(1)

failures = []
commands = BENCHES[args.bench][0](work)
for name, generators, plusargs in commands:
    passed, reason = run(name, generators, binary, plusargs, work, BENCHES[args.bench][1])
    print(f"{args.bench} {name}: {'pass' if passed else 'FAIL, ' + reason}", flush=True)
    if not passed:
        failures.append(name)

if failures:
    print(f"FAIL {args.bench}: {len(failures)} of {len(commands)} runs failed ({', '.join(failures)}), "
          f"logs in {args.work}")
    sys.exit(1)
print(f"PASS {args.bench}: {len(commands)} of {len(commands)} runs")
