"""Kept-fill comparison of two filled GDS on small layouts drawn here."""

import pathlib
import subprocess
import sys

import klayout.db as db

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "compare_fill.py"


def draw(path, fills, partition_fill=(126, (1, 1, 3, 3))):
    """A top with one partition placed mirrored at (0, 100), fill shapes
    (layer, box in um) in the top cell and one in the partition."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("top")
    partition = layout.create_cell("part")
    layer, box = partition_fill
    partition.shapes(layout.layer(layer, 22)).insert(db.DBox(*box))
    top.insert(db.DCellInstArray(partition.cell_index(), db.DTrans(db.DTrans.M0, db.DVector(0, 100))))
    for layer, box in fills:
        top.shapes(layout.layer(layer, 22)).insert(db.DBox(*box))
    top.shapes(layout.layer(134, 0)).insert(db.DBox(0, 0, 50, 5))
    layout.write(str(path))


def run(base, trial):
    return subprocess.run([sys.executable, str(SCRIPT), "--base", str(base), "--trial", str(trial),
                           "--layers", "Activ", "TopMetal1", "TopMetal2"], capture_output=True, text=True)


BASE = [(1, (10, 10, 11, 11)), (134, (20, 20, 25, 25)), (134, (30, 20, 35, 25))]


def test_same_fill_in_another_order_passes(tmp_path):
    draw(tmp_path / "base.gds", BASE)
    draw(tmp_path / "trial.gds", list(reversed(BASE)) + [(8, (40, 40, 41, 41))])
    result = run(tmp_path / "base.gds", tmp_path / "trial.gds")
    assert result.returncode == 0, result.stdout
    assert "PASS, 4 fill shapes" in result.stdout


def test_moved_square_fails(tmp_path):
    draw(tmp_path / "base.gds", BASE)
    draw(tmp_path / "trial.gds", BASE[:2] + [(134, (30, 20.005, 35, 25.005))])
    result = run(tmp_path / "base.gds", tmp_path / "trial.gds")
    assert result.returncode == 1
    assert "fill differs on TopMetal2" in result.stdout


def test_partition_fill_counts(tmp_path):
    draw(tmp_path / "base.gds", BASE)
    draw(tmp_path / "trial.gds", BASE, partition_fill=(126, (1, 1, 3, 4)))
    result = run(tmp_path / "base.gds", tmp_path / "trial.gds")
    assert result.returncode == 1 and "fill differs on TopMetal1" in result.stdout


def test_no_fill_or_no_file_fails(tmp_path):
    draw(tmp_path / "empty.gds", [], partition_fill=(8, (1, 1, 3, 3)))
    result = run(tmp_path / "empty.gds", tmp_path / "empty.gds")
    assert result.returncode == 1 and "holds no fill" in result.stdout
    result = run(tmp_path / "empty.gds", tmp_path / "missing.gds")
    assert result.returncode == 1 and "cannot read" in result.stdout
