"""Floorplan check on a small hand-made layout."""

import json
import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(ROOT, "scripts", "check_floorplan.py")
LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")

# Die 244.32 x 186.3 um, core inset 2.16 um, in DEF units of 1 nm
DIE = (0, 0, 244320, 186300)
BANKS = [
    ("bank0", 38000, 6480, "FN"), ("bank1", 38000, 93960, "FN"),
    ("bank2", 60264, 6480, "FN"), ("bank3", 60264, 93960, "FN"),
    ("bank4", 163080, 6480, "N"), ("bank5", 163080, 93960, "N"),
    ("bank6", 185328, 6480, "N"), ("bank7", 185328, 93960, "N"),
]
BUFFERS = [("sample", 20196, 25920, "N"), ("estimate", 20196, 116640, "N")]
PINS = [
    ("sounding_tdata[0]", 0, 90000, "M4"),
    ("weight_tdata[0]", 244320, 90000, "M4"),
    ("clk", 122000, 186300, "M5"),
    ("scan_in[0]", 150000, 186300, "M5"),
]


def scan_chains(cut=None):
    """Two flops a chain, the second behind a buffer on its SI, each chain between its scan ports."""
    cells, nets, pins = [], [], []
    for chain in range(17):
        first, second, buffer = f"c{chain}_a", f"c{chain}_b", f"c{chain}_buf"
        cells += [(first, "SDFHx1_ASAP7_75t_R"), (second, "SDFHx1_ASAP7_75t_R"), (buffer, "BUFx2_ASAP7_75t_R")]
        pins += [(f"scan_in[{chain}]", 150000 + 600 * chain, 186300, "M5"),
                 (f"scan_out[{chain}]", 150300 + 600 * chain, 186300, "M5")]
        nets.append((f"scan_in[{chain}]", [("PIN", f"scan_in[{chain}]"), (first, "SI")]))
        nets.append((f"{first}_qn", [(first, "QN"), (buffer, "A")]))
        if chain != cut:
            nets.append((f"{buffer}_y", [(buffer, "Y"), (second, "SI")]))
        nets.append((f"scan_out[{chain}]", [(second, "QN"), ("PIN", f"scan_out[{chain}]")]))
    return cells, nets, pins


def make_def(pins=PINS, banks=BANKS, cells=(), nets=()):
    lines = ["VERSION 5.8 ;", "DESIGN corvo_bfw ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( %d %d ) ( %d %d ) ;" % DIE]
    # Rows below and above the SRAMs, across the whole core
    lines.append("ROW ROW_0 asap7sc7p5t 2160 2160 N DO 4444 BY 1 STEP 54 0 ;")
    lines.append("ROW ROW_1 asap7sc7p5t 2160 183870 FS DO 4444 BY 1 STEP 54 0 ;")
    components = [(n, "fakeram_256x128", x, y, o) for n, x, y, o in banks]
    components += [(n, "fakeram_256x64", x, y, o) for n, x, y, o in BUFFERS]
    components.append(("inv0", "INVx1_ASAP7_75t_R", 100000, 2160, "N"))
    components += [(name, master, 100000 + 1000 * index, 183870, "FS") for index, (name, master) in enumerate(cells)]
    lines.append("COMPONENTS %d ;" % len(components))
    for name, master, x, y, orient in components:
        status = "FIXED" if master.startswith("fakeram") else "PLACED"
        lines.append(f"    - {name} {master} + {status} ( {x} {y} ) {orient} ;")
    lines.append("END COMPONENTS")
    lines.append("PINS %d ;" % len(pins))
    for name, x, y, layer in pins:
        lines.append(f"    - {name} + NET {name} + DIRECTION INPUT + USE SIGNAL")
        lines.append(f"      + PORT + LAYER {layer} ( -12 -12 ) ( 12 12 ) + PLACED ( {x} {y} ) N ;")
    lines.append("END PINS")
    if nets:
        lines.append("NETS %d ;" % len(nets))
        for name, connections in nets:
            lines.append(f"    - {name} " + " ".join(f"( {c} {p} )" for c, p in connections) + " ;")
        lines.append("END NETS")
    lines.append("SPECIALNETS 1 ;")
    lines.append("    - VDD ( * VDD ) + ROUTED M9 1600 + SHAPE STRIPE ( 10000 2160 ) ( 10000 184140 )")
    lines.append("      NEW M2 18 + SHAPE FOLLOWPIN ( 2160 2160 ) ( 242160 2160 ) + USE POWER ;")
    lines.append("END SPECIALNETS")
    lines.append("END DESIGN")
    return "\n".join(lines) + "\n"


def run_check(text, final=False, reference=None):
    with tempfile.TemporaryDirectory() as folder:
        layout = os.path.join(folder, "layout.def")
        with open(layout, "w") as out:
            out.write(text)
        core_area = 240.0 * (184.14 - 2.16)
        outline = os.path.join(folder, "outline.json")
        with open(outline, "w") as out:
            json.dump({"cell_area_um2": 0.48 * core_area - 12640.32, "macro_area_um2": 12640.32}, out)
        command = [sys.executable, CHECK, "--def", layout, "--outline", outline,
                   "--config", os.path.join(ROOT, "flow", "config.mk"), "--pdn", os.path.join(ROOT, "flow", "pdn.tcl"),
                   "--lef-dir", LEF_DIR, "--placed"] + (["--final"] if final else [])
        if reference is not None:
            path = os.path.join(folder, "reference.def")
            with open(path, "w") as out:
                out.write(reference)
            command += ["--pin-order", path]
        return subprocess.run(command, capture_output=True, text=True)


def test_good_floorplan_passes():
    result = run_check(make_def())
    assert result.returncode == 0, result.stdout
    assert "0 failures" in result.stdout


def test_sounding_pin_on_north_edge_fails():
    pins = [("sounding_tdata[0]", 60000, 186300, "M5")] + PINS[1:]
    result = run_check(make_def(pins=pins))
    assert result.returncode == 1, result.stdout
    assert "sounding_tdata[0] on the north edge, not west" in result.stdout


def test_same_pin_order_passes():
    moved = [("sounding_tdata[0]", 0, 80000, "M4")] + PINS[1:]
    result = run_check(make_def(pins=moved), reference=make_def())
    assert result.returncode == 0, result.stdout
    assert "signal pins in the names, edges and order" in result.stdout


def test_swapped_pin_order_fails():
    pins = PINS[:3] + [("scan_in[0]", 120000, 186300, "M5")]
    result = run_check(make_def(pins=pins), reference=make_def())
    assert result.returncode == 1, result.stdout
    assert "north edge differs from position 0: scan_in[0] where the reference has clk" in result.stdout


def test_turned_bank_fails():
    banks = [("bank0", 38000, 6480, "FS")] + BANKS[1:]
    result = run_check(make_def(banks=banks))
    assert result.returncode == 1, result.stdout
    assert "bank0 is turned FS" in result.stdout


def test_signal_pin_on_m8_fails():
    pins = PINS[:3] + [("scan_in[0]", 150000, 186300, "M8")]
    result = run_check(make_def(pins=pins))
    assert result.returncode == 1, result.stdout
    assert "signal pins or wires on M8" in result.stdout


def test_routed_layout_passes():
    cells, nets, pins = scan_chains()
    result = run_check(make_def(pins=PINS + pins, cells=cells, nets=nets), final=True)
    assert result.returncode == 0, result.stdout
    assert "pass 17 scan chains" in result.stdout


def test_cut_chain_fails():
    cells, nets, pins = scan_chains(cut=5)
    result = run_check(make_def(pins=PINS + pins, cells=cells, nets=nets), final=True)
    assert result.returncode == 1, result.stdout
    assert "16 scan chains traced, 17 wanted" in result.stdout


def test_slvt_share_fails():
    cells, nets, pins = scan_chains()
    cells += [(f"fast{index}", "INVx1_ASAP7_75t_SL") for index in range(40)]
    result = run_check(make_def(pins=PINS + pins, cells=cells, nets=nets), final=True)
    assert result.returncode == 1, result.stdout
    assert "40 of 92 logic cells SLVT (43.5%), over 25%" in result.stdout


def main():
    if not os.path.isdir(LEF_DIR):
        sys.exit(f"test_check_floorplan: no ASAP7 LEF folder at {LEF_DIR}")
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
            print(f"test_check_floorplan: {test.__name__} passed")
        except AssertionError as error:
            failed += 1
            print(f"test_check_floorplan: {test.__name__} FAILED\n{error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
