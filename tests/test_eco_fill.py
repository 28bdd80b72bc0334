"""Fill set aside and put back around a metal-only ECO, on a small DEF written here."""

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "eco_fill.py"

HEAD = "VERSION 5.8 ;\nDESIGN top ;\nUNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 9000 9000 ) ;\n"
TAIL = "SPECIALNETS 0 ;\nEND SPECIALNETS\nNETS 0 ;\nEND NETS\nEND DESIGN\n"


def fills(layers):
    text = f"FILLS {len(layers)} ;\n"
    for name, count in layers:
        text += f"    - LAYER {name}\n"
        text += "".join(f"      RECT ( {index * 2000} 0 ) ( {index * 2000 + 1000} 1000 )\n" for index in range(count))
        text += "    ;\n"
    return text + "END FILLS\n\n"


def run(*words):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, words)], capture_output=True, text=True)


def test_split_and_join_give_the_filled_def_back(tmp_path):
    filled = HEAD + fills([("Metal1", 3), ("Metal2", 2), ("TopMetal1", 1), ("TopMetal2", 2)]) + TAIL
    (tmp_path / "filled.def").write_text(filled)
    result = run("split", "--def", tmp_path / "filled.def", "--keep", "TopMetal1", "TopMetal2",
                 "--drop", "Metal1", "Metal2", "--out", tmp_path / "start.def", "--kept", tmp_path / "kept")
    assert result.returncode == 0, result.stdout
    assert (tmp_path / "start.def").read_text() == HEAD + TAIL

    (tmp_path / "refilled.def").write_text(HEAD + fills([("Metal1", 3), ("Metal2", 2)]) + TAIL)
    result = run("join", "--def", tmp_path / "refilled.def", "--kept", tmp_path / "kept", "--out", tmp_path / "out.def")
    assert result.returncode == 0, result.stdout
    assert (tmp_path / "out.def").read_text() == filled


def test_layer_not_named_fails(tmp_path):
    (tmp_path / "filled.def").write_text(HEAD + fills([("Metal1", 1), ("Metal3", 1), ("TopMetal1", 1)]) + TAIL)
    result = run("split", "--def", tmp_path / "filled.def", "--keep", "TopMetal1", "--drop", "Metal1",
                 "--out", tmp_path / "start.def", "--kept", tmp_path / "kept")
    assert result.returncode == 1 and "neither kept nor dropped: Metal3" in result.stdout


def test_kept_layer_filled_twice_fails(tmp_path):
    (tmp_path / "kept").write_text("    - LAYER TopMetal1\n      RECT ( 0 0 ) ( 1000 1000 )\n    ;\n")
    (tmp_path / "refilled.def").write_text(HEAD + fills([("Metal1", 1), ("TopMetal1", 1)]) + TAIL)
    result = run("join", "--def", tmp_path / "refilled.def", "--kept", tmp_path / "kept", "--out", tmp_path / "out.def")
    assert result.returncode == 1 and "kept layers already: TopMetal1" in result.stdout


def test_unread_fill_fails(tmp_path):
    odd = fills([("Metal1", 1)]).replace("      RECT", "      POLYGON ( 0 0 ) ( 0 1 ) ( 1 1 )\n      RECT", 1)
    (tmp_path / "filled.def").write_text(HEAD + odd + TAIL)
    result = run("split", "--def", tmp_path / "filled.def", "--keep", "Metal1", "--drop", "Metal2",
                 "--out", tmp_path / "start.def", "--kept", tmp_path / "kept")
    assert result.returncode == 1 and "more than rectangles" in result.stdout
    (tmp_path / "nofill.def").write_text(HEAD + TAIL)
    result = run("split", "--def", tmp_path / "nofill.def", "--keep", "Metal1", "--drop", "Metal2",
                 "--out", tmp_path / "start.def", "--kept", tmp_path / "kept")
    assert result.returncode == 1 and "no FILLS" in result.stdout
