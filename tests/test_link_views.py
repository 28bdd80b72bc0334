import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "link_views.py"
CORNERS = {"slow_1p08V_125C": "slow_1p08V_125C", "typ_1p20V_25C": "typ_1p20V_25C",
           "fast_1p32V_m40C": "fast_1p32V_m55C"}


def write_views(folder, revision):
    cells = folder / "cells"
    srams = folder / "srams"
    cells.mkdir()
    srams.mkdir()
    for cell_corner, sram_corner in CORNERS.items():
        (cells / f"sg13g2_stdcell_{cell_corner}.lib").write_text(
            f'library (sg13g2_stdcell_{cell_corner}) {{\n  revision : "$Revision: {revision} $";\n}}\n')
        (srams / f"memory_{sram_corner}.lib").write_text("library (memory) {\n}\n")
    return cells, srams


def run(cells, srams, out, revision="0.1.4"):
    return subprocess.run([sys.executable, str(SCRIPT), "--revision", revision, "--cells", str(cells),
                           "--srams", str(srams), "--sram-names", "memory", "--out", str(out)],
                          capture_output=True, text=True)


def test_views_of_the_revision_are_linked(tmp_path):
    cells, srams = write_views(tmp_path, "0.1.4")
    result = run(cells, srams, tmp_path / "views")
    assert result.returncode == 0, result.stderr
    link = tmp_path / "views" / "sg13g2_stdcell_fast_1p32V_m40C.lib"
    assert link.is_symlink() and link.resolve() == (cells / "sg13g2_stdcell_fast_1p32V_m40C.lib").resolve()
    assert (tmp_path / "views" / "memory_fast_1p32V_m55C.lib").is_symlink()
    listing = (tmp_path / "views" / "views.txt").read_text()
    assert listing.startswith("cell views revision 0.1.4\n") and len(listing.splitlines()) == 7


def test_listing_is_kept_when_nothing_changes(tmp_path):
    cells, srams = write_views(tmp_path, "0.1.4")
    run(cells, srams, tmp_path / "views")
    listing = tmp_path / "views" / "views.txt"
    before = listing.stat().st_mtime_ns
    assert run(cells, srams, tmp_path / "views").returncode == 0
    assert listing.stat().st_mtime_ns == before


def test_other_revision_fails(tmp_path):
    cells, srams = write_views(tmp_path, "0.1.3")
    result = run(cells, srams, tmp_path / "views")
    assert result.returncode == 1
    assert "is revision 0.1.3, not 0.1.4" in result.stderr
    assert not (tmp_path / "views").exists()


def test_missing_view_fails(tmp_path):
    cells, srams = write_views(tmp_path, "0.1.4")
    (srams / "memory_typ_1p20V_25C.lib").unlink()
    result = run(cells, srams, tmp_path / "views")
    assert result.returncode == 1
    assert "memory_typ_1p20V_25C.lib is missing" in result.stderr
