"""Clock tree report on a small hand-made table."""

import importlib.util
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
REPORT = os.path.join(ROOT, "scripts", "clock_report.py")
GUIDE = os.path.join(ROOT, "doc", "flow.rst")

# Corner, clock, kind, pin, late and early arrival, slew (ps), and for an SRAM its tree net, feed cells and wire (um)
FEED = ("clknet_2_0_0_clk", "BUFx12_ASAP7_75t_L,ICGx4_ASAP7_75t_L,BUFx8_ASAP7_75t_L", 38.5)
ROWS = [
    ("WC", "clk", "register", "a_q/CLK", 330.0, 320.0, 30.0),
    ("WC", "clk", "register", "b_q/CLK", 345.0, 335.0, 32.0),
    ("WC", "clk", "register", "c_q/CLK", 352.0, 341.0, 35.0),
    ("WC", "clk", "gate", "u_icg/CLK", 210.0, 205.0, 40.0),
    ("WC", "clk", "sram", "u_bank/clk", 300.0, 292.0, 28.0) + FEED,
    ("WC", "ring_clk", "register", "r_q/CLK", 140.0, 138.0, 25.0),
    ("BC", "clk", "register", "a_q/CLK", 200.0, 195.0, 20.0),
    ("BC", "clk", "register", "b_q/CLK", 210.0, 204.0, 21.0),
    ("BC", "clk", "sram", "u_bank/clk", 180.0, 176.0, 18.0) + FEED,
    ("BC", "ring_clk", "register", "r_q/CLK", 90.0, 88.0, 15.0),
    ("TC", "clk", "register", "a_q/CLK", 260.0, 255.0, 26.0),
    ("TC", "clk", "register", "b_q/CLK", 270.0, 264.0, 27.0),
    ("TC", "clk", "sram", "u_bank/clk", 235.0, 230.0, 24.0),
    ("TC", "ring_clk", "register", "r_q/CLK", 110.0, 108.0, 20.0),
]


def run_report(rows):
    with tempfile.TemporaryDirectory() as folder:
        table = os.path.join(folder, "clock.tsv")
        with open(table, "w") as out:
            for row in rows:
                out.write("\t".join(str(value) for value in row) + "\n")
        return subprocess.run([sys.executable, REPORT, table], capture_output=True, text=True)


def test_good_tree_passes():
    result = run_report(ROWS)
    assert result.returncode == 0, result.stdout
    assert "0 failures" in result.stdout


def test_late_register_fails():
    rows = ROWS + [("WC", "clk", "register", "late_q/CLK", 395.0, 380.0, 33.0)]
    result = run_report(rows)
    assert result.returncode == 1, result.stdout
    assert "clk at WC: skew 65.0 ps over 40" in result.stdout


def test_slow_clock_pin_fails():
    rows = ROWS + [("TC", "clk", "register", "slow_q/CLK", 265.0, 260.0, 75.0)]
    result = run_report(rows)
    assert result.returncode == 1, result.stdout
    assert "slew 75.0 ps at slow_q/CLK over 60" in result.stdout


def test_late_sram_fails():
    rows = [row if row[3] != "u_bank/clk" or row[0] != "WC" else row[:4] + (360.0, 355.0, 28.0) for row in ROWS]
    result = run_report(rows)
    assert result.returncode == 1, result.stdout
    assert "u_bank/clk -17.7 ps ahead of the mean register" in result.stdout


def test_early_sram_fails():
    rows = [row if row[3] != "u_bank/clk" or row[0] != "WC" else row[:4] + (220.0, 212.0, 28.0) + FEED for row in ROWS]
    result = run_report(rows)
    assert result.returncode == 1, result.stdout
    assert "u_bank/clk 122.3 ps ahead of the mean register" in result.stdout


def test_sram_table():
    result = run_report(ROWS)
    lines = [line.split() for line in result.stdout.splitlines() if line.startswith("u_bank/clk")]
    assert lines == [["u_bank/clk", "clknet_2_0_0_clk", "BUFx12,ICGx4,BUFx8", "38.5", "42.3", "30.0", "25.0"]], result.stdout


def test_limit_matches_guide():
    spec = importlib.util.spec_from_file_location("clock_report", REPORT)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    with open(GUIDE) as text:
        found = re.search(r"^SRAM clock ahead of the mean +(\d+) to (\d+) ps", text.read(), re.MULTILINE)
    assert found, "no SRAM advance limit in doc/flow.rst"
    assert tuple(float(value) for value in found.groups()) == module.SRAM_ADVANCE, found.group(0)


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
            print(f"test_clock_report: {test.__name__} passed")
        except AssertionError as error:
            failed += 1
            print(f"test_clock_report: {test.__name__} FAILED\n{error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
