"""Fill against the hand-off abstract, on a small abstract and layout drawn here."""

import os
import pathlib
import subprocess
import sys

import klayout.db as db

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "check_abstract_fill.py"
PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "")) / "platforms" / "ihp-sg13g2"

# A 100 x 60 um block with a Metal3 signal pin on the west edge and a
# TopMetal2 supply strap that stops 5 um short of both ends
PINS = """  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 29.9 0.72 30.1 ;
    END
  END a
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  5 10 95 15 ;
    END
  END VDD
"""

# Cut around the pin by 0.21 um and around the strap by 2 um, with its ends
# open to both edges
OBSTRUCTIONS = {
    "Metal1": ["0 0 100 60"],
    "Metal3": ["0 0 100 29.69", "0.93 29.69 100 30.31", "0 30.31 100 60"],
    "TopMetal2": ["0 0 100 8", "0 17 100 60"],
}


def write_lef(path, obstructions=OBSTRUCTIONS):
    lines = ["VERSION 5.8 ;", "UNITS", "    DATABASE MICRONS 1000 ;", "END UNITS", "",
             "MACRO block", "  CLASS BLOCK ;", "  SIZE 100 BY 60 ;", PINS.rstrip("\n"), "  OBS"]
    for layer, rects in obstructions.items():
        lines.append(f"    LAYER {layer} ;")
        lines += [f"     RECT  {rect} ;" for rect in rects]
    lines += ["  END", "END block", "", "END LIBRARY", ""]
    path.write_text("\n".join(lines))
    return path


def write_gds(path, fills, top_name="block"):
    """Fill shapes (GDS layer, box in um); those on TopMetal2 go in a child
    cell placed at (20, 20), as a partition's fill lies in its instance."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(top_name)
    child = layout.create_cell("part")
    top.insert(db.DCellInstArray(child.cell_index(), db.DTrans(db.DVector(20, 20))))
    top.shapes(layout.layer(134, 0)).insert(db.DBox(5, 10, 95, 15))
    for number, box in fills:
        if number == 134:
            child.shapes(layout.layer(number, 22)).insert(db.DBox(*box).moved(-20, -20))
        else:
            top.shapes(layout.layer(number, 22)).insert(db.DBox(*box))
    layout.write(str(path))
    return path


GOOD_FILL = [(8, (10, 40, 15, 45)), (30, (50, 50, 55, 55)), (134, (20, 30, 30, 40)), (1, (60, 40, 63, 43))]


def run(lef, gds):
    return subprocess.run([sys.executable, str(SCRIPT), "--pair", str(lef), str(gds),
                           "--tech", str(PLATFORM / "lef" / "sg13g2_tech.lef"), "--map", str(PLATFORM / "sg13g2.map")],
                          capture_output=True, text=True)


def test_fill_under_the_cut_abstract_passes(tmp_path):
    result = run(write_lef(tmp_path / "a.lef"), write_gds(tmp_path / "a.gds", GOOD_FILL))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS  block TopMetal2: all 1 fill shapes (100 um2) lie under its 2 obstruction rectangles" in result.stdout
    assert "PASS  block TopMetal2: no obstruction in the access of its 1 pin shapes" in result.stdout
    assert "note: block 1/22: 1 fill shapes" in result.stdout
    assert "abstract fill: 5 passed, 0 failed" in result.stdout


def test_layer_without_obstruction_fails(tmp_path):
    obstructions = {layer: rects for layer, rects in OBSTRUCTIONS.items() if layer != "TopMetal2"}
    result = run(write_lef(tmp_path / "b.lef", obstructions), write_gds(tmp_path / "b.gds", GOOD_FILL))
    assert result.returncode == 1
    assert "FAIL  block TopMetal2: 1 fill shapes and no TopMetal2 obstruction in the abstract" in result.stdout


def test_fill_in_a_strap_opening_fails(tmp_path):
    # between the strap's west end and the edge
    fills = GOOD_FILL + [(134, (1, 11, 3, 14))]
    result = run(write_lef(tmp_path / "c.lef"), write_gds(tmp_path / "c.gds", fills))
    assert result.returncode == 1
    assert "FAIL  block TopMetal2: 1 of 2 fill shapes lie not wholly under an obstruction, " \
           "first at (1.000 11.000 3.000 14.000)" in result.stdout


def test_obstruction_over_an_access_fails(tmp_path):
    obstructions = dict(OBSTRUCTIONS, TopMetal2=["0 0 100 8", "0 17 100 60", "96 8 100 17"],
                        Metal3=["0 0 100 60"])
    result = run(write_lef(tmp_path / "d.lef", obstructions), write_gds(tmp_path / "d.gds", GOOD_FILL))
    assert result.returncode == 1
    assert "FAIL  block TopMetal2: obstructions close the access of 1 pins: VDD" in result.stdout
    assert "FAIL  block Metal3: obstructions close the access of 1 pins: a" in result.stdout


def test_unfilled_layout_fails(tmp_path):
    result = run(write_lef(tmp_path / "e.lef"), write_gds(tmp_path / "e.gds", []))
    assert result.returncode == 1
    assert "holds no fill on any layer of the map" in result.stdout


def test_other_top_cell_or_unreadable_layout_fails(tmp_path):
    result = run(write_lef(tmp_path / "f.lef"), write_gds(tmp_path / "f.gds", GOOD_FILL, top_name="other"))
    assert result.returncode == 1 and "has the top cells other, not block" in result.stdout
    (tmp_path / "g.gds").write_text("not a layout")
    result = run(tmp_path / "f.lef", tmp_path / "g.gds")
    assert result.returncode == 1 and "FAIL  not read" in result.stdout
    assert "abstract fill: 0 passed, 1 failed" in result.stdout
