import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "check_queue_copies.py"
CASES = ROOT / "tests" / "cases" / "queue_copies"


def run(netlist):
    return subprocess.run([sys.executable, str(SCRIPT), str(CASES / netlist), "--bits", "2"],
                          capture_output=True, text=True)


def test_kept_copies_pass():
    result = run("kept.v")
    assert result.returncode == 0, result.stdout


def test_merged_copy_fails():
    result = run("merged.v")
    assert result.returncode == 1
    assert "entry[1] held by [1, 1, 0]" in result.stdout
