"""SRAM keep-out of the fill check on small layouts drawn here."""

import pathlib
import subprocess
import sys

import klayout.db as db

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "check_fill.py"


def draw(path, fills, mirrored=False):
    """A top with one partition, placed as given, holding one 20 x 10 um
    SRAM at (5, 5) of the partition, and fill shapes (layer, box in um) in
    the top cell."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("top")
    partition = layout.create_cell("part")
    sram = layout.create_cell("RM_TEST")
    sram.shapes(layout.layer(8, 0)).insert(db.DBox(0, 0, 20, 10))
    partition.shapes(layout.layer(8, 0)).insert(db.DBox(0, 0, 40, 30))
    partition.insert(db.DCellInstArray(sram.cell_index(), db.DTrans(db.DVector(5, 5))))
    placement = db.DTrans(db.DTrans.M0, db.DVector(0, 100)) if mirrored else db.DTrans()
    top.insert(db.DCellInstArray(partition.cell_index(), placement))
    for layer, box in fills:
        top.shapes(layout.layer(layer, 22)).insert(db.DBox(*box))
    layout.write(str(path))


def run(path, *extra):
    return subprocess.run([sys.executable, str(SCRIPT), str(path), "--sram", "RM_TEST", "--halo", "2", *extra],
                          capture_output=True, text=True)


def test_fill_clear_of_the_keepout_passes(tmp_path):
    draw(tmp_path / "a.gds", [(10, (28, 5, 30, 7)), (67, (10, 8, 12, 10))])
    result = run(tmp_path / "a.gds")
    assert result.returncode == 0, result.stdout
    assert "PASS" in result.stdout


def test_metal4_fill_in_the_halo_fails(tmp_path):
    # 1 um right of the SRAM's edge at x = 25, inside the 2 um halo
    draw(tmp_path / "b.gds", [(50, (26, 6, 27, 7))])
    result = run(tmp_path / "b.gds", "--report", str(tmp_path / "b.txt"))
    assert result.returncode == 1
    assert "1 fill shapes in an SRAM keep-out" in result.stdout
    assert (tmp_path / "b.txt").read_text().startswith("Metal4 fill at (26.000, 6.000)")


def test_activ_fill_over_a_mirrored_sram_fails(tmp_path):
    # mirrored about y = 50: the SRAM spans y 85 to 95
    draw(tmp_path / "c.gds", [(1, (10, 90, 11, 91))], mirrored=True)
    assert run(tmp_path / "c.gds").returncode == 1
    draw(tmp_path / "d.gds", [(1, (10, 6, 11, 7))], mirrored=True)
    assert run(tmp_path / "d.gds").returncode == 0


def test_no_sram_or_no_fill_fails(tmp_path):
    draw(tmp_path / "e.gds", [])
    result = run(tmp_path / "e.gds")
    assert result.returncode == 1 and "no fill" in result.stdout
    draw(tmp_path / "f.gds", [(10, (28, 5, 30, 7))])
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "f.gds"), "--sram", "RM_OTHER", "--halo", "2"],
                            capture_output=True, text=True)
    assert result.returncode == 1 and "no SRAM" in result.stdout


def test_unreadable_file_fails(tmp_path):
    (tmp_path / "g.gds").write_text("not a layout")
    assert run(tmp_path / "g.gds").returncode == 1
