"""Floorplan check on a small placed partition."""

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "floorplan"


def run_check(def_name):
    command = [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"),
               "--settings", str(CASE / "settings.tcl"),
               "--pins", str(CASE / "partition.pins"),
               "--lef", str(CASE / "cells.lef"),
               "--def", str(CASE / def_name)]
    return subprocess.run(command, capture_output=True, text=True)


def test_placed_partition_passes():
    result = run_check("placed.def")
    assert result.returncode == 0, result.stdout
    assert "0 misses" in result.stdout


def test_pin_on_far_edge_fails():
    result = run_check("pin_north.def")
    assert result.returncode == 1
    assert "MISS every pin on the south (interface) edge" in result.stdout
    assert "scan_out[3]" in result.stdout


def test_swapped_pairs_fail():
    result = run_check("pairs_swapped.def")
    assert result.returncode == 1
    assert "MISS pair 1 (north row) orientation FS and FS, wanted N" in result.stdout
    assert "MISS pair 1 along the far edge" in result.stdout
