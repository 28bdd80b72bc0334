"""Hand-off read-back on small views of our own: pin map, abstracts and the chip trial."""

import contextlib
import hashlib
import io
import json
import os
import pathlib
import shutil
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "handoff"


def pin_map(lef_name, pins_name="top.pins"):
    sys.path.insert(0, str(ROOT / "scripts"))
    import check_handoff

    results = check_handoff.Results(["pins"])
    output = io.StringIO()
    replaced = {"lsm_top.lef": str(CASE / lef_name), "lsm_top.pins": str(CASE / pins_name)}
    with contextlib.redirect_stdout(output):
        check_handoff.check_pin_map(str(CASE / "no_handoff"), replaced, results)
    return results, output.getvalue()


def test_pin_map_passes():
    results, output = pin_map("top_pins.lef")
    assert results.failed == 0 and results.passed == 10, output
    assert "PASS  pins: lsm_top west end: pitch 0.420 um between every two neighbours" in output
    assert "PASS  pins: lsm_top east end: centred at 47.460 um, middle of the west span 47.460 um" in output


def test_swapped_pins_fail():
    results, output = pin_map("top_pins_swapped.lef")
    assert "FAIL  pins: lsm_top west end: file order from south to north" in output
    assert "out of order: clk, p1m_req" in output
    assert "FAIL  pins: lsm_top west end: pitch 0.420 um, but neighbours are -0.420 to 1.260 um apart" in output
    assert results.failed == 2, output


def test_pin_outside_the_file_fails():
    results, output = pin_map("top_pins.lef", "top_short.pins")
    assert "FAIL  pins: signal pins of lsm_top.lef not in lsm_top.pins: rst_n" in output
    assert results.failed == 2, output


def test_missing_pin_file_fails():
    results, output = pin_map("top_pins.lef", "no_such.pins")
    assert results.failed == 1 and results.passed == 0
    assert "FAIL  pins: not read" in output


# Abstracts

TECH = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/lef/sg13g2_tech.lef")
LAYER_MAP = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/sg13g2.map")
KLAYOUT_PYTHON = os.environ.get("PYTHON_EXE", sys.executable)
WRITTEN = CASE / "top_abstract_written.lef"
CUT = CASE / "top_abstract_cut.lef"
LAYOUTS = {}


def layout(name):
    """One of the two small layouts, drawn once a session under KLayout's Python."""
    if not LAYOUTS:
        folder = pathlib.Path(tempfile.mkdtemp(prefix="abstract_gds_"))
        paths = [folder / "top_abstract.gds", folder / "top_abstract_corridor_metal.gds"]
        run = subprocess.run([KLAYOUT_PYTHON, str(CASE / "make_abstract_gds.py"), *map(str, paths)],
                             capture_output=True, text=True)
        assert run.returncode == 0, run.stdout + run.stderr
        LAYOUTS.update((path.name, path) for path in paths)
    return LAYOUTS[name]


def read_back():
    sys.path.insert(0, str(ROOT / "scripts"))
    import check_handoff
    return check_handoff


def abstract(lef, gds=None):
    gds = gds or layout("top_abstract.gds")
    check_handoff = read_back()
    results = check_handoff.Results(["abstract"])
    output = io.StringIO()
    replaced = {"lsm_top.lef": str(lef), "lsm_top.gds": str(gds)}
    with contextlib.redirect_stdout(output):
        check_handoff.check_abstract(str(CASE / "no_handoff"), replaced, TECH, KLAYOUT_PYTHON,
                                     check_handoff.metal_layers(LAYER_MAP), results, levels=["lsm_top"])
    return results, output.getvalue()


def edited(tmp_path, old, new):
    text = CUT.read_text()
    assert text.count(old) == 1
    path = tmp_path / "lsm_top.lef"
    path.write_text(text.replace(old, new))
    return path


def test_cut_is_made_again(tmp_path):
    out = tmp_path / "cut.lef"
    run = subprocess.run([sys.executable, str(ROOT / "scripts" / "cut_abstract.py"), str(WRITTEN),
                          "--tech", TECH, "--out", str(out)], capture_output=True, text=True)
    assert run.returncode == 0, run.stdout + run.stderr
    assert out.read_bytes() == CUT.read_bytes()
    assert "TopMetal2: 1 obstruction rectangles before, 5 after; 4 pin shapes cleared by 2 um (SPACING); " \
           "8 supply corridors 9 um wide and 7.68 um long to the outline" in run.stdout
    assert "Metal3: 1 obstruction rectangles before, 5 after; 2 pin shapes cleared by 0.21 um" in run.stdout


def test_cut_abstract_passes():
    results, output = abstract(CUT)
    assert results.failed == 0 and results.passed == 15, output
    assert "PASS  abstract: lsm_top TopMetal2: none of its 4 pin shapes has a TopMetal2 obstruction nearer than " \
           "2 um (SPACING)" in output
    assert "PASS  abstract: lsm_top TopMetal2: the 8 corridors from supply pin ends within 10 um of the outline " \
           "to its edge are free of obstruction" in output
    assert "PASS  abstract: lsm_top TopMetal2: the outline is obstructed but for 2177.2800 um2 within the pins' " \
           "clearance and the supply corridors" in output
    assert "PASS  abstract: lsm_top Metal4: the whole outline is obstructed" in output
    assert "PASS  abstract: lsm_top TopMetal2: top_abstract.gds has no TopMetal2 in the 2177.2800 um2 that the " \
           "abstract leaves open, but for its 4 pin shapes" in output
    assert "PASS  abstract: lsm_top Metal3: top_abstract.gds has no Metal3 in the 1.1532 um2 that the abstract " \
           "leaves open, but for its 2 pin shapes and 2 wires of theirs (0.0840 um2) within their clearance" in output


def test_full_outline_obstruction_fails():
    results, output = abstract(WRITTEN)
    assert results.failed == 4, output
    assert "FAIL  abstract: lsm_top TopMetal2: pins under or nearer than 2 um (SPACING) to a TopMetal2 " \
           "obstruction: VDD, VSS" in output
    assert "FAIL  abstract: lsm_top TopMetal2: corridors from supply pin ends to the outline edge under a " \
           "TopMetal2 obstruction: VDD, VSS" in output
    assert "FAIL  abstract: lsm_top Metal3: pins under or nearer than 0.21 um" in output
    assert "FAIL  abstract: lsm_top Metal5: pins under or nearer than 0.21 um" in output


def test_narrow_clearance_fails(tmp_path):
    results, output = abstract(edited(tmp_path, "     RECT  0 9.5 60.48 10.5 ;\n",
                                      "     RECT  0 9.5 60.48 10.5 ;\n     RECT  20 9.2 30 9.5 ;\n"))
    assert results.failed == 1, output
    assert "to a TopMetal2 obstruction: VSS" in output


def test_closed_corridor_fails(tmp_path):
    results, output = abstract(edited(tmp_path, "     RECT  0 0 60.48 0.5 ;\n",
                                      "     RECT  0 0 60.48 0.5 ;\n     RECT  0 0.5 5.68 9.5 ;\n"))
    assert results.failed == 1, output
    assert "FAIL  abstract: lsm_top TopMetal2: corridors from supply pin ends to the outline edge under a " \
           "TopMetal2 obstruction: VSS" in output


def test_corridor_over_metal_fails():
    results, output = abstract(CUT, layout("top_abstract_corridor_metal.gds"))
    assert results.failed == 1, output
    assert "FAIL  abstract: lsm_top TopMetal2: top_abstract_corridor_metal.gds has 1 TopMetal2 shapes of " \
           "12.0000 um2 off the pins where the abstract leaves it open, at (1.000 13.000 4.000 17.000)" in output


def test_unread_layout_fails():
    results, output = abstract(CUT, CASE / "no_such.gds")
    assert results.failed == 1, output
    assert "FAIL  abstract: not read, lsm_top:" in output and "no_such.gds" in output


def test_open_area_fails(tmp_path):
    results, output = abstract(edited(tmp_path, "     RECT  0 39.5 60.48 40.32 ;\n", ""))
    assert results.failed == 1, output
    assert "FAIL  abstract: lsm_top TopMetal2: 49.5936 um2 of the outline is neither obstructed nor within the " \
           "pins' clearance and the supply corridors" in output


def test_missing_layer_fails(tmp_path):
    results, output = abstract(edited(tmp_path, "    LAYER Metal2 ;\n     RECT  0 0 60.48 40.32 ;\n", ""))
    assert "FAIL  abstract: lsm_top: no obstruction on Metal2, below its top layer TopMetal2" in output
    assert results.failed == 1, output


def test_unread_abstract_fails(tmp_path):
    results, output = abstract(edited(tmp_path, "     RECT  0 39.5 60.48 40.32 ;\n",
                                      "     POLYGON  0 39.5 60.48 39.5 60.48 40.32 0 40.32 ;\n"))
    assert results.failed == 1 and results.passed == 0, output
    assert "FAIL  abstract: not read, lsm_top:" in output
    results, output = abstract(tmp_path / "no_such.lef")
    assert results.failed == 1 and results.passed == 0, output


def signoff_of_cut(tmp_path, handed_over):
    check_handoff = read_back()
    read = tmp_path / "build" / "lsm_top.lef"
    read.parent.mkdir()
    shutil.copy(WRITTEN, read)
    run = tmp_path / "signoff"
    run.mkdir()
    digest = hashlib.sha256(read.read_bytes()).hexdigest()
    (run / "report.json").write_text(json.dumps({"name": "lsm_top", "verdict": "PASS", "inputs": {str(read): digest}}))
    handoff = tmp_path / "handoff"
    handoff.mkdir()
    shutil.copy(handed_over, handoff / "lsm_top.lef")
    results = check_handoff.Results(["signoff"])
    output = io.StringIO()
    with contextlib.redirect_stdout(output):
        check_handoff.check_signoff(str(handoff), {}, [str(run)], str(tmp_path), TECH, results)
    return results, output.getvalue()


def test_signoff_takes_the_cut(tmp_path):
    results, output = signoff_of_cut(tmp_path, CUT)
    assert results.failed == 0 and results.passed == 3, output
    assert "PASS  signoff: lsm_top signed off these very files: lsm_top.lef as scripts/cut_abstract.py cuts the " \
           "LEF that it read" in output


def test_signoff_refuses_the_uncut_abstract(tmp_path):
    results, output = signoff_of_cut(tmp_path, WRITTEN)
    assert results.failed == 1, output
    assert "FAIL  signoff: not the files that lsm_top signed off: lsm_top.lef (not the cut of" in output


# Chip trial, read from a stand-in for the layout tool that prints a session's lines

def chip_grid(tmp_path, lines):
    check_handoff = read_back()
    stand_in = tmp_path / "session.py"
    stand_in.write_text("print(" + repr("\n".join(lines)) + ")\n")
    results = check_handoff.Results(["chipgrid"])
    output = io.StringIO()
    with contextlib.redirect_stdout(output):
        check_handoff.check_chip_grid(str(CASE / "no_handoff"), {"lsm_top.lef": str(CUT)}, str(tmp_path), 1,
                                      f"{sys.executable} {stand_in}", results)
    return results, output.getvalue()


TRIAL = [
    "chip: u_block of 60.48 by 40.32 um at (40.320, 41.580) um",
    "chip: pin VSS TopMetal2 (48.000 44.080 93.120 49.080) reached, 2 landings free of obstruction, "
    "0.000 um of chip strap over obstruction",
    "chip: pin VDD TopMetal2 (48.000 54.080 93.120 59.080) reached, 2 landings free of obstruction, "
    "0.000 um of chip strap over obstruction",
    "chip: grid check VDD passed",
    "chip: grid check VSS passed",
    "chip: 2 of 2 supply pin shapes reached",
    "chip: done",
]


def test_chip_trial_passes(tmp_path):
    results, output = chip_grid(tmp_path, TRIAL)
    assert results.failed == 0 and results.passed == 5, output
    assert "2 of 2 supply pin shapes reached by same-net chip straps" in output
    assert "no chip strap crosses an obstruction of the block on its way to any of the 2 supply pin shapes" in output


def test_join_over_obstruction_fails(tmp_path):
    lines = [line.replace("0.000 um", "11.360 um") if "44.080" in line else line for line in TRIAL]
    results, output = chip_grid(tmp_path, lines)
    assert results.failed == 1, output
    assert "FAIL  chipgrid: lsm_top.lef in a chip: chip straps cross up to 11.360 um of the block's obstructions " \
           "to reach 1 supply pin shapes: VSS at (48.000 44.080 93.120 49.080)" in output


def test_unreached_pin_fails(tmp_path):
    lines = [line.replace("reached, 2 landings", "not reached, 0 landings") if "54.080" in line else line
             for line in TRIAL]
    results, output = chip_grid(tmp_path, [line.replace("2 of 2", "1 of 2") for line in lines])
    assert results.failed == 1, output
    assert "not reached outside the block's obstructions: VDD at (48.000 54.080 93.120 59.080)" in output


def test_failed_grid_check_fails(tmp_path):
    results, output = chip_grid(tmp_path, [line.replace("VSS passed", "VSS failed: not connected") for line in TRIAL])
    assert results.failed == 1, output
    assert "FAIL  chipgrid: grid check of VSS in the chip: failed: not connected" in output


def test_unfinished_trial_fails(tmp_path):
    results, output = chip_grid(tmp_path, TRIAL[:-1])
    assert results.failed == 1 and results.passed == 0, output
    assert "FAIL  chipgrid: not read, the chip trial ended with 0" in output


def test_trial_without_a_layout_tool_fails(tmp_path):
    check_handoff = read_back()
    results = check_handoff.Results(["chipgrid"])
    output = io.StringIO()
    with contextlib.redirect_stdout(output):
        check_handoff.check_chip_grid(str(CASE / "no_handoff"), {"lsm_top.lef": str(CUT)}, str(tmp_path), 1, None,
                                      results)
    assert results.failed == 1 and "not read, no layout tool given" in output.getvalue()


def release_pins(tmp_path, bank_lef="top_pins.lef"):
    """Pin map made from the small abstracts, then read back against them."""
    sys.path.insert(0, str(ROOT / "scripts"))
    import check_handoff

    handoff = tmp_path / "handoff"
    handoff.mkdir()
    shutil.copy(CASE / "top_pins.lef", handoff / "lsm_top.lef")
    shutil.copy(CASE / "top_pins.lef", handoff / "lsm_bank.lef")
    shutil.copy(CASE / "top.pins", handoff / "lsm_top.pins")
    shutil.copy(CASE / "top.pins", handoff / "lsm_bank.pins")
    subprocess.run([sys.executable, str(ROOT / "scripts" / "pin_map.py"), "--handoff", str(handoff),
                    "--release", "test", "--out", str(tmp_path / "map.tsv")], check=True, capture_output=True)
    results = check_handoff.Results(["pins"])
    output = io.StringIO()
    with contextlib.redirect_stdout(output):
        check_handoff.check_release_pins(str(handoff), {"lsm_bank.lef": str(CASE / bank_lef)},
                                         str(tmp_path / "map.tsv"), results)
    return results, output.getvalue()


def test_release_pins_pass(tmp_path):
    results, output = release_pins(tmp_path)
    assert results.failed == 0 and results.passed == 4, output


def test_moved_pin_fails_against_the_release(tmp_path):
    results, output = release_pins(tmp_path, "top_pins_swapped.lef")
    assert results.failed == 1, output
    assert "FAIL  pins: lsm_bank.lef: 2 shapes of the pin map missing" in output
