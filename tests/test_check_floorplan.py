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


def instance_report(pin_name):
    sys.path.insert(0, str(ROOT / "scripts"))
    import check_floorplan

    # Partition of 100 x 50 um with three pins on its lower edge
    rects = {"req_valid": (10.0, 0.0, 10.5, 1.0), "clk": (50.0, 0.0, 50.5, 1.0), "rsp_valid": (90.0, 0.0, 90.5, 1.0)}
    macros = {"lsm_bank": {"size": (100.0, 50.0), "class": "BLOCK", "pins": {}, "rects": rects}}
    design = {"components": {f"u_bank{index}": {"master": "lsm_bank"} for index in range(4)}}
    # North pair above a spine from 60 to 70 um, the mirrored south pair below it
    banks = {0: (0.0, 70.0, 100.0, 120.0, "N"), 1: (110.0, 70.0, 210.0, 120.0, "N"),
             2: (0.0, 10.0, 100.0, 60.0, "FS"), 3: (110.0, 10.0, 210.0, 60.0, "FS")}
    report = check_floorplan.Report()
    check_floorplan.check_instance_pins(design, macros, banks, (0.0, 60.0, 210.0, 70.0),
                                        str(CASE / pin_name), report)
    return report


def test_instance_pins_in_file_order_pass():
    assert instance_report("instance.pins").misses == 0


def test_instance_pins_out_of_file_order_fail():
    assert instance_report("instance_swapped.pins").misses == 4
