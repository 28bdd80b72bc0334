"""Edge density and the chip fill's keep-out on a small layout drawn here."""

import json
import pathlib
import subprocess
import sys

import klayout.db as db

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "edge_density.py"
RULES = {"AFil_b": 1.0, "AFil_c1": 0.42, "MFil_b": 0.6, "MFil_c": 0.42, "TM1Fil_b": 3.0, "TM1Fil_c": 3.0,
         "TM2Fil_b": 3.0, "TM2Fil_c": 3.0}


def draw(path):
    """A 200 x 100 um block: Metal1 over the whole west band, Metal3 pin metal
    on the east edge, Metal2 fill 0.3 um inside the south edge."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("block")
    top.shapes(layout.layer(235, 0)).insert(db.DBox(0, 0, 200, 100))
    top.shapes(layout.layer(8, 0)).insert(db.DBox(0, 0, 10, 100))
    top.shapes(layout.layer(30, 0)).insert(db.DBox(199, 50, 200, 50.2))
    top.shapes(layout.layer(10, 22)).insert(db.DBox(50, 0.3, 60, 5.3))
    layout.write(str(path))


def run(tmp_path, rules=RULES):
    draw(tmp_path / "block.gds")
    (tmp_path / "rules.json").write_text(json.dumps({"drc_rules": rules}))
    return subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "block.gds"), "--rules",
                           str(tmp_path / "rules.json"), "--band", "10", "--window", "80",
                           "--json", str(tmp_path / "edge.json")], capture_output=True, text=True)


def test_bands_windows_and_keepout(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0, result.stderr
    figures = json.loads((tmp_path / "edge.json").read_text())["layers"]
    assert figures["Metal1"]["band_pct"]["west"] == 100.0
    assert abs(figures["Metal1"]["band_pct"]["south"] - 5.0) < 1e-9
    assert abs(figures["Metal2"]["band_pct"]["south"] - 2.5) < 1e-9
    # 80 um windows in steps of 40 um: 2 on a short edge (the second flush
    # with the corner), 4 on a long one
    assert len(figures["Metal1"]["windows"]) == 12
    assert figures["Metal2"]["fill_gap_um"]["south"] == 0.3
    assert figures["Metal3"]["drawn_gap_um"]["east"] == 0.0
    assert figures["Metal3"]["chip_keepout_um"] == 0.42
    assert figures["Metal2"]["chip_keepout_um"] == 0.3
    assert figures["TopMetal2"]["chip_keepout_um"] == 1.5
    assert ".. Table written by scripts/edge_density.py from block.gds (block)" in result.stdout


def test_missing_rule_or_layout_fails(tmp_path):
    rules = {key: value for key, value in RULES.items() if key != "MFil_c"}
    result = run(tmp_path, rules)
    assert result.returncode == 1 and "no MFil_c" in result.stderr
    (tmp_path / "block.gds").write_text("not a layout")
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "block.gds"), "--rules",
                             str(tmp_path / "rules.json")], capture_output=True, text=True)
    assert result.returncode == 1
