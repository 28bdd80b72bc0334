"""Marker count of KLayout report databases."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "count_markers.py"
CASES = ROOT / "tests" / "cases" / "markers"


def run(report):
    return subprocess.run([sys.executable, str(SCRIPT), str(report)],
                          capture_output=True, text=True)


def test_clean_report_passes():
    result = run(CASES / "clean.lyrdb")
    assert result.returncode == 0, result.stdout
    assert "2 rule categories, 0 markers" in result.stdout


def test_marker_fails():
    result = run(CASES / "marker.lyrdb")
    assert result.returncode == 1
    assert "2 rule categories, 1 markers" in result.stdout
    assert "  Ant.b_Metal2: 1" in result.stdout


def test_other_xml_fails():
    result = run(CASES / "layers.lyp")
    assert result.returncode == 1
    assert "is not a report with rule categories" in result.stdout


def test_report_without_categories_fails():
    result = run(CASES / "no_categories.lyrdb")
    assert result.returncode == 1
    assert "is not a report with rule categories" in result.stdout


def test_truncated_report_fails():
    result = run(CASES / "truncated.lyrdb")
    assert result.returncode == 1
    assert "cannot read" in result.stdout


def test_missing_report_fails(tmp_path):
    result = run(tmp_path / "strict_antenna.lyrdb")
    assert result.returncode == 1
    assert "cannot read" in result.stdout
