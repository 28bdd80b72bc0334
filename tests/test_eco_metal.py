"""Spare assignment and the metal-only check of the ECO stage on a small layout."""

import os
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "eco_metal"
LIBERTY = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib" \
    / "sg13g2_stdcell_slow_1p08V_125C.lib"


def run(script, *words):
    assert LIBERTY.is_file(), f"the kit's Liberty is missing: {LIBERTY}"
    command = [sys.executable, str(ROOT / "scripts" / script), *map(str, words)]
    return subprocess.run(command, capture_output=True, text=True)


def assign(tmp_path, reach, reference="reference.v"):
    return run("eco_spares.py", "--def", CASE / "start.def", "--lef", CASE / "cells.lef", "--liberty", LIBERTY,
               "--cone", CASE / "cone.v", "--ports", CASE / "cone.ports", "--reference", CASE / reference,
               "--reach", reach, "--prefix", "metal_", "-o", tmp_path / "spares.tcl",
               "--report", tmp_path / "spares.rpt")


def test_nearest_spare_and_nearest_copy(tmp_path):
    result = assign(tmp_path, 150)
    assert result.returncode == 0, result.stdout + result.stderr
    text = (tmp_path / "spares.tcl").read_text()
    assert "{spare_a_nand2_1 sg13g2_nand2_1 _1_}" in text
    # The buffered copy of in_a passes 12 um from the spare, the port's own net 62 um
    assert "{spare_a_nand2_1 A in_a_buffered}" in text
    assert "{count_reg D metal_net0}" in text
    assert "{u_pair.u_low L_LO u_pair.u_high L_HI}" in text


def test_tie_cell_named_like_another_cell(tmp_path):
    # Synthesis numbers the tie cells it makes for its own constants, and such
    # a name can fall on a layout cell of another type, here old_gate
    result = assign(tmp_path, 150, "reference_named_tie.v")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "{u_pair.u_low L_LO u_pair.u_high L_HI}" in (tmp_path / "spares.tcl").read_text()


def test_no_spare_in_reach_fails(tmp_path):
    result = assign(tmp_path, 30)
    assert result.returncode == 1
    assert "no free sg13g2_nand2_1 within 30 um of count_reg" in result.stdout


def check(final):
    return run("eco_metal_check.py", "--start", CASE / "start.def", "--final", CASE / final,
               "--lef", CASE / "cells.lef", "--liberty", LIBERTY, "--reach", 150)


def test_metal_change_passes():
    result = check("final.def")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "15 cells as at the start" in result.stdout
    assert "1 spares taken" in result.stdout


@pytest.mark.parametrize("final, finding", [
    ("final_moved.def", "1 cells moved: FILLER_2"),
    ("final_added.def", "1 cells added: metal_buffer"),
    ("final_added.def", "1 cells resized: feed_buffer"),
    ("final_far.def", "spare_b_nand2_1 lies 343.8 um from count_reg"),
    ("final_tied.def", "spare_a_nand2_1/B is still tied or open"),
])
def test_bad_layouts_fail(final, finding):
    result = check(final)
    assert result.returncode == 1
    assert finding in result.stdout


def test_missing_layout_fails(tmp_path):
    result = run("eco_metal_check.py", "--start", CASE / "start.def", "--final", tmp_path / "none.def",
                 "--lef", CASE / "cells.lef", "--liberty", LIBERTY, "--reach", 150)
    assert result.returncode != 0
    assert "cannot read" in result.stdout + result.stderr


def test_cone_as_module(tmp_path):
    sys.path.insert(0, str(ROOT / "scripts"))
    import eco_cones

    assert eco_cones.verilog_expression("!(A+!B_N)", {"A": "a", "B_N": "b"}) == "~(a | ~b)"
    assert eco_cones.verilog_expression("(!S*A0)+(S*A1)", {"S": "s", "A0": "x", "A1": "y"}) \
        == "(~s & x) | (s & y)"
    cells = eco_cones.read_liberty([str(LIBERTY)])
    ports, instances = eco_cones.read_netlist(str(CASE / "reference.v"))
    cone, leaves, roots = eco_cones.trace_cones(cells, ports, instances, ["count_reg"])
    assert cone == ["_5_"]
    path = tmp_path / "cone.sv"
    eco_cones.write_module(str(path), "reference.v", ["count_reg"], cells, instances, cone, leaves, roots)
    assert "assign n_d_new = ~(leaf_in_a & leaf_q_source);" in path.read_text()
    table = (tmp_path / "cone.ports").read_text()
    assert "leaf_q_source pin source_reg Q" in table
    assert "root_count_reg root count_reg D" in table
