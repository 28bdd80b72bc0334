"""Feed point currents on a small solved grid written here."""

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
HEADER = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current\n"

# One strap at x = 10 fed at y = 0 and y = 100, one via down at the first
# point's nearest node
FEED = """[power]
sources.VDD = [["TopMetal1", 10.0, 0.0], ["TopMetal1", 10.0, 100.0]]
sources.VSS = [["TopMetal1", 20.0, 0.0], ["TopMetal1", 20.0, 100.0]]
"""


def grid(x, first_node=1.0):
    return (f"TopMetal1,{x},{first_node},TopMetal1,{x},50.0,2.0e-3\n"
            f"Metal5,{x},{first_node},TopMetal1,{x},{first_node},1.0e-3\n"
            f"TopMetal1,{x},50.0,TopMetal1,{x},100.0,3.0e-3\n")


def setup(tmp_path, vdd=None, vss=None):
    (tmp_path / "feed.toml").write_text(FEED)
    (tmp_path / "ir").mkdir()
    (tmp_path / "ir/VDD.current.csv").write_text(HEADER + (grid(10.0) if vdd is None else vdd))
    (tmp_path / "ir/VSS.current.csv").write_text(HEADER + (grid(20.0) if vss is None else vss))


def run(tmp_path, *extra):
    command = [sys.executable, str(ROOT / "scripts/feed_currents.py"), "--feed", str(tmp_path / "feed.toml"),
               "--ir", str(tmp_path / "ir"), "--strap-axis", "x", *extra]
    return subprocess.run(command, capture_output=True, text=True)


def test_currents_add_up(tmp_path):
    setup(tmp_path)
    result = run(tmp_path, "--expect-ma", "6.0", "--tsv", str(tmp_path / "feed.tsv"))
    assert result.returncode == 0, result.stdout
    # 3 mA at the nearest node of the first point (wire and via), 3 mA at the second
    assert "VDD: 6.00 mA over 1 straps and 2 feed points" in result.stdout
    assert "10.000\t0.000\t3.0000" in (tmp_path / "feed.tsv").read_text()


def test_scale_applies_to_every_current(tmp_path):
    setup(tmp_path)
    result = run(tmp_path, "--expect-ma", "6.0", "--scale", "1.25")
    assert result.returncode == 0, result.stdout
    assert "VDD: 7.50 mA" in result.stdout


def test_sum_below_the_level_current_fails(tmp_path):
    setup(tmp_path)
    result = run(tmp_path, "--expect-ma", "6.5")
    assert result.returncode == 1
    assert "the feed points carry 6.00 mA" in result.stdout


def test_feed_point_off_the_grid_fails(tmp_path):
    setup(tmp_path, vdd=grid(10.0, first_node=9.0))
    result = run(tmp_path)
    assert result.returncode == 1
    assert "no grid node within 5.0 um" in result.stdout


def test_empty_current_file_fails(tmp_path):
    setup(tmp_path, vss="")
    result = run(tmp_path)
    assert result.returncode == 1
    assert "no segments" in result.stdout


def test_unreadable_line_fails(tmp_path):
    setup(tmp_path, vss=grid(20.0) + "TopMetal1,20.0,abc,TopMetal1,20.0,3.0,1e-3\n")
    result = run(tmp_path)
    assert result.returncode == 1
    assert "cannot read" in result.stdout
