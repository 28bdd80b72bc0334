"""Bound settings check on small run reports and views written here."""

import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
BREAKDOWN = ("clock", "sequential", "combinational", "macro", "leakage", "internal", "switching")

LIMITS = """[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 10.0
"""

# A made-up SRAM view with two clock-edge energies
SRAM_LIB = """library (sram_fast) {
  capacitive_load_unit (1,pf) ;
  voltage_unit : "1V" ;
  cell (SRAM_A) {
    pin(CLK) {
      clock : "true" ;
      internal_power() {
        when : "MEN & WEN";
        rise_power("scalar") { values (50.0); }
        fall_power("scalar") { values (0); }
      }
      internal_power() {
        when : "MEN & REN";
        rise_power("scalar") { values (40.0); }
        fall_power("scalar") { values (0); }
      }
    }
    pin(ADDR) {
      internal_power() {
        rise_power("scalar") { values (900.0); }
      }
    }
  }
}
"""


def write_report(folder, power, corner="fast_1p32V_m40C", ir=0.1):
    folder.mkdir(parents=True, exist_ok=True)
    figures = {f"{name}_power_mw": {"value": power / 10} for name in BREAKDOWN}
    figures["power_mw"] = {"value": power}
    report = {"checks": {
        "power": {"status": "pass", "figures": figures,
                  "items": [{"name": "total", "text": f"{power} mW on the run test=workload, mode func, corner {corner}"}]},
        "ir": {"status": "pass", "figures": {"ir_drop_pct": {"value": ir}}}}}
    (folder / "report.json").write_text(json.dumps(report))
    return folder


def setup(tmp_path, window="half_write", sram_mw=5.0, corner="fast_1p32V_m40C", phases=(20.0, 25.0, 30.0)):
    (tmp_path / "limits.toml").write_text(LIMITS)
    (tmp_path / "sram.lib").write_text(SRAM_LIB)
    (tmp_path / "bound.toml").write_text(f"""[power]
corner = "{corner}"
from_ns = "{window}_start_ns"
to_ns = "{window}_end_ns"
macro_mw.SRAM_A = {sram_mw}
""")
    write_report(tmp_path / "signoff", 10.0, corner="typ_1p20V_25C")
    runs = [write_report(tmp_path / f"lsm_bank_{name}", power)
            for name, power in zip(("read", "full_write", "half_write"), phases)]
    write_report(tmp_path / "bound", 40.0)
    return runs


def run(tmp_path, runs, *extra):
    command = [sys.executable, str(ROOT / "scripts/check_bound.py"), "--level", "lsm_bank",
               "--settings", str(tmp_path / "bound.toml"), "--limits", str(tmp_path / "limits.toml"),
               "--sram-libs", str(tmp_path / "sram.lib"), "--signoff", str(tmp_path / "signoff/report.json"),
               "--phases", *map(str, runs), "--bound", str(tmp_path / "bound/report.json"),
               "--glitch-scale", "1.25", *extra]
    return subprocess.run(command, capture_output=True, text=True)


def test_bound_passes(tmp_path):
    result = run(tmp_path, setup(tmp_path))
    assert result.returncode == 0, result.stdout
    assert "BOUND PASS" in result.stdout
    # 50 pJ a 10 ns cycle
    assert "is 5.000 mW" in result.stdout
    assert "bound with margin" in result.stdout


def test_window_of_a_lower_phase_fails(tmp_path):
    result = run(tmp_path, setup(tmp_path, window="read"))
    assert result.returncode == 1
    assert "half_write phase draws the most" in result.stdout


def test_sram_charged_below_one_access_a_cycle_fails(tmp_path):
    result = run(tmp_path, setup(tmp_path, sram_mw=4.0))
    assert result.returncode == 1
    assert "SRAM_A is charged 4.0 mW" in result.stdout


def test_corner_other_than_fast_fails(tmp_path):
    result = run(tmp_path, setup(tmp_path, corner="typ_1p20V_25C"))
    assert result.returncode == 1
    assert "corner" in result.stdout


def test_partition_charged_below_its_bound_fails(tmp_path):
    runs = setup(tmp_path)
    write_report(tmp_path / "partition", 41.0)
    result = run(tmp_path, runs, "--partition-bound", str(tmp_path / "partition/report.json"))
    assert result.returncode == 1
    assert "each partition is charged 0.0 mW" in result.stdout


def test_missing_phase_run_fails(tmp_path):
    runs = setup(tmp_path)
    (runs[1] / "report.json").unlink()
    result = run(tmp_path, runs)
    assert result.returncode == 1
    assert "no power check" in result.stdout


def test_current_of_a_run(tmp_path):
    write_report(tmp_path / "one", 13.2)
    result = subprocess.run([sys.executable, str(ROOT / "scripts/check_bound.py"), "--current-ma",
                             str(tmp_path / "one/report.json")], capture_output=True, text=True)
    assert result.returncode == 0
    assert result.stdout.strip() == "10.0000"
