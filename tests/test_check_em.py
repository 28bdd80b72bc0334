"""Current density check on a small supply grid and limits written here."""

import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
HEADER = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"

# Limits typed in, in the kit's units: mA per um of width, mA per cut
LIMITS = {"Metal1": "1", "Via1": "0.4", "Metal2": "2"}
LAYER_TYPES = {"Metal1": "ROUTING", "Via1": "CUT", "Metal2": "ROUTING"}

# One rail, one stripe and a two-cut via where they cross, for each net,
# and a cell whose pin has a tab down from the rail
SHAPES = {
    "VDD": [
        ("wire", "Metal1", "-", "-", "-", (0, 9.78, 20, 10.22), "FOLLOWPIN"),
        ("wire", "Metal2", "-", "-", "-", (9.9, 0, 10.1, 20), "STRIPE"),
        ("via", "Metal1", "Via1", "Metal2", "2", (9.8, 9.8, 10.2, 10.2), "via1_2"),
        ("pin", "Metal1", "-", "-", "-", (2, 9.78, 4, 10.22), "cell/VDD"),
        ("pin", "Metal1", "-", "-", "-", (2.4, 8, 2.66, 10.22), "cell/VDD"),
    ],
    "VSS": [
        ("wire", "Metal1", "-", "-", "-", (0, 5.98, 20, 6.42), "FOLLOWPIN"),
        ("wire", "Metal2", "-", "-", "-", (14.9, 0, 15.1, 20), "STRIPE"),
        ("via", "Metal1", "Via1", "Metal2", "2", (14.8, 6.0, 15.2, 6.4), "via1_2"),
    ],
}

# Currents in A. VDD's via is crossed by two segments of 0.3 mA, one of them
# with its nodes off the via's centre, as the solver writes them.
SEGMENTS = {
    "VDD": [
        ("Metal1", 1, 10, "Metal1", 5, 10, 1e-4),
        ("Metal1", 5, 10, "Metal1", 10, 10, 2e-4),
        ("Metal1", 2.53, 8.5, "Metal1", 2.53, 10, 5e-5),
        ("Metal1", 2.45, 8.2, "Metal1", 2.6, 9.9, 1e-5),
        ("Metal1", 10, 10, "Metal2", 10, 10, 3e-4),
        ("Metal2", 10, 10.6, "Metal1", 9.5, 10, -3e-4),
        ("Metal2", 10, 10, "Metal2", 10, 18, 3e-4),
        ("Metal2", 10, 10.6, "Metal2", 10, 18, 3e-4),
    ],
    "VSS": [
        ("Metal1", 5, 6.2, "Metal1", 15, 6.2, 1e-4),
        ("Metal1", 15, 6.2, "Metal2", 15, 6.2, 1e-4),
        ("Metal2", 15, 6.2, "Metal2", 15, 1, 1e-4),
    ],
}


def write_lef(path, limits=None):
    limits = dict(LIMITS) if limits is None else limits
    lines = ["VERSION 5.8 ;", "PROPERTYDEFINITIONS", "  LAYER contactLimit INTEGER ;", "END PROPERTYDEFINITIONS"]
    for layer, kind in LAYER_TYPES.items():
        lines += [f"LAYER {layer}", f"  TYPE {kind} ;"]
        if layer in limits:
            lines.append(f"  DCCURRENTDENSITY AVERAGE {limits[layer]} ; # mA")
        lines.append(f"END {layer}")
    lines += ["VIA via1_2 DEFAULT", "  LAYER Metal1 ;", "    RECT -0.2 -0.2 0.2 0.2 ;", "  LAYER Via1 ;",
              "    RECT -0.19 -0.095 -0.0 0.095 ;", "    RECT 0.0 -0.095 0.19 0.095 ;", "END via1_2", "END LIBRARY"]
    path.write_text("\n".join(lines) + "\n")


def write_shapes(path, shapes):
    lines = ["\t".join(["kind", "net", "layer", "cut_layer", "top_layer", "cuts", "x0", "y0", "x1", "y1", "source"])]
    for net, items in shapes.items():
        for kind, layer, cut, top, cuts, box, source in items:
            lines.append("\t".join([kind, net, layer, cut, top, cuts] + [f"{value:g}" for value in box] + [source]))
    path.write_text("\n".join(lines) + "\n")


def write_currents(folder, segments):
    folder.mkdir(exist_ok=True)
    for net, rows in segments.items():
        lines = [HEADER] + [f"{a},{b:.4f},{c:.4f},{d},{e:.4f},{f:.4f},{g:.3e}" for a, b, c, d, e, f, g in rows]
        (folder / f"{net}.current.csv").write_text("\n".join(lines) + "\n")


def check(tmp_path, extra=()):
    command = [sys.executable, str(ROOT / "scripts" / "check_em.py"), "--shapes", str(tmp_path / "shapes.tsv"),
               "--ir", str(tmp_path / "ir"), "--lef", str(tmp_path / "tech.lef"), *extra]
    return subprocess.run(command, capture_output=True, text=True)


def run_check(tmp_path, shapes=None, segments=None, limits=None, extra=()):
    write_lef(tmp_path / "tech.lef", limits)
    write_shapes(tmp_path / "shapes.tsv", SHAPES if shapes is None else shapes)
    write_currents(tmp_path / "ir", SEGMENTS if segments is None else segments)
    return check(tmp_path, extra)


def table_row(stdout, net, layer):
    for line in stdout.splitlines():
        words = line.split()
        if words[:2] == [net, layer]:
            return words
    raise AssertionError(f"no row for {net} {layer}")


def test_good_grid_passes(tmp_path):
    result = run_check(tmp_path, extra=["--tsv", str(tmp_path / "em.tsv")])
    assert result.returncode == 0, result.stdout
    assert result.stdout.splitlines()[-1] == "EM PASS"
    # Worst Metal1 of VDD: 0.2 mA on the 0.44 um rail
    assert table_row(result.stdout, "VDD", "Metal1")[2:6] == ["4", "45.45", "0.2000", "0.44"]
    assert table_row(result.stdout, "VDD", "Metal2")[2:6] == ["2", "75.00", "0.3000", "0.2"]
    assert table_row(result.stdout, "VSS", "Via1")[2:4] == ["1", "12.50"]
    assert (tmp_path / "em.tsv").read_text().splitlines()[1].split("\t")[:4] == ["VDD", "Metal1", "4", "45.45"]


def test_cut_layer_is_read_per_cut(tmp_path):
    # Two segments of 0.3 mA through one array of two cuts: 0.3 mA per cut
    # of a 0.4 mA limit. Read per um2 of the 0.036 um2 cuts it would be
    # over 2000 %.
    result = run_check(tmp_path)
    assert table_row(result.stdout, "VDD", "Via1") == ["VDD", "Via1", "2", "75.00", "0.6000", "2", "0.3000",
                                                       "0.4", "mA/cut", "10.000", "10.000"]


def test_fallback_takes_narrowest_shape(tmp_path):
    # The slanted segment in the 0.26 um tab, and the one across the tab
    # on the rail where the rail is the narrower shape
    segments = {net: list(rows) for net, rows in SEGMENTS.items()}
    segments["VDD"] = [row for row in segments["VDD"] if row[1] != 2.53]
    segments["VDD"].append(("Metal1", 2.4, 10, "Metal1", 2.66, 10, 1e-4))
    segments["VDD"].append(("Metal1", 2.45, 8.2, "Metal1", 2.6, 9.9, 2e-4))
    result = run_check(tmp_path, segments=segments)
    assert result.returncode == 0, result.stdout
    assert table_row(result.stdout, "VDD", "Metal1")[3:6] == ["76.92", "0.2000", "0.26"]
    assert "fallback widths: 3 of 9 wire segments (2 not axis-aligned, 0 ends in different shapes, " \
           "1 shapes of different widths)" in result.stdout


def test_scale_over_limit_fails(tmp_path):
    result = run_check(tmp_path, extra=["--scale", "1.5"])
    assert result.returncode == 1
    assert "scale: 1.5 on every current" in result.stdout
    assert "VDD Via1 at 112.5 % of its limit at (10.000, 10.000)" in result.stdout
    assert "VDD Metal2 at 112.5 %" in result.stdout
    assert "Metal1 at" not in result.stdout


def test_layer_without_limit_fails(tmp_path):
    limits = {layer: value for layer, value in LIMITS.items() if layer != "Via1"}
    result = run_check(tmp_path, limits=limits)
    assert result.returncode == 1
    assert "Via1 carries supply current and has no DCCURRENTDENSITY in the LEF" in result.stdout


@pytest.mark.parametrize("text", ["AVERAGE", "AVERAGE two", "AVERAGE -1", "PEAK 1",
                                  "AVERAGE WIDTH 0.2 0.5 ;\n  TABLEENTRIES 1 2"])
def test_unreadable_limit_fails(tmp_path, text):
    result = run_check(tmp_path, limits={**LIMITS, "Metal2": text})
    assert result.returncode == 1
    assert "LEF limit of Metal2: cannot read 'DCCURRENTDENSITY" in result.stdout


@pytest.mark.parametrize("removed, missing", [("Metal2", ["Via1", "Metal2"]), ("Via1", ["Via1"])])
def test_layer_without_segment_fails(tmp_path, removed, missing):
    segments = {net: list(rows) for net, rows in SEGMENTS.items()}
    if removed == "Via1":
        segments["VSS"] = [row for row in segments["VSS"] if row[0] == row[3]]
    else:
        segments["VSS"] = [row for row in segments["VSS"] if removed not in (row[0], row[3])]
    result = run_check(tmp_path, segments=segments)
    assert result.returncode == 1
    for layer in missing:
        assert f"VSS wiring on {layer} has no segment" in result.stdout
    assert "VDD wiring" not in result.stdout


def test_net_without_segment_fails(tmp_path):
    result = run_check(tmp_path, segments={"VDD": SEGMENTS["VDD"], "VSS": []})
    assert result.returncode == 1
    assert "VSS has no segment in" in result.stdout


@pytest.mark.parametrize("row, reason", [
    (("Metal1", 1, 30, "Metal1", 5, 30, 1e-4), "Metal1 (1.0, 30.0) to (5.0, 30.0) lies in no VDD shape"),
    (("Metal1", 2.53, 8.5, "Metal1", 10, 8.5, 1e-4), "lies in no VDD shape"),
    (("Metal1", 5, 10, "Metal2", 5, 10, 1e-4), "runs through no VDD via"),
    (("Metal1", 15, 6.2, "Metal2", 15, 6.2, 1e-4), "runs through no VDD via"),
])
def test_unmatched_segment_fails(tmp_path, row, reason):
    segments = {net: list(rows) for net, rows in SEGMENTS.items()}
    segments["VDD"].append(row)
    result = run_check(tmp_path, segments=segments)
    assert result.returncode == 1
    assert "1 of 9 segments of VDD match no shape or via" in result.stdout
    assert reason in result.stdout


@pytest.mark.parametrize("content, reason", [
    (None, "No such file"),
    ("", "is empty"),
    ("Layer,X,Y\n", "line 1 is not the header"),
    (HEADER + "\nMetal1,1.0,10.0,Metal1,5.0,10.0\n", "line 2: 6 fields where 7 are due"),
    (HEADER + "\nMetal1,1.0,10.0,Metal1,five,10.0,1e-4\n", "line 2: 'five' is not a number"),
])
def test_bad_current_file_fails(tmp_path, content, reason):
    run_check(tmp_path)
    path = tmp_path / "ir" / "VSS.current.csv"
    if content is None:
        path.unlink()
    else:
        path.write_text(content)
    result = check(tmp_path)
    assert result.returncode == 1
    assert "EM FAIL" in result.stdout
    assert reason in result.stdout


@pytest.mark.parametrize("content, reason", [
    (None, "No such file"),
    ("", "is empty"),
    ("kind\tnet\n", "line 1 is not the header"),
    ("wire\tVDD\tMetal1\t-\t-\t-\t0\t9.78\t20\n", "line 2: 9 fields where 11 are due"),
    ("wire\tVDD\tMetal1\t-\t-\t-\t0\t9.78\t20\twide\tSTRIPE\n", "line 2: 'wide' is not a number"),
    ("via\tVDD\tMetal1\tVia1\tMetal2\tnone\t9.8\t9.8\t10.2\t10.2\tvia1_2\n", "line 2: a via needs"),
    ("", "holds no shape"),
])
def test_bad_shapes_file_fails(tmp_path, content, reason):
    run_check(tmp_path)
    path = tmp_path / "shapes.tsv"
    header = path.read_text().splitlines()[0]
    if content is None:
        path.unlink()
    elif content.startswith("kind") or reason == "is empty":
        path.write_text(content)
    else:
        path.write_text(header + "\n" + content)
    result = check(tmp_path)
    assert result.returncode == 1
    assert result.stdout.splitlines()[-1].startswith("EM FAIL")
    assert reason in result.stdout


def test_help_names_what_is_left_out():
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "check_em.py"), "--help"],
                            capture_output=True, text=True)
    assert "Signal and clock nets are not checked" in " ".join(result.stdout.split())
