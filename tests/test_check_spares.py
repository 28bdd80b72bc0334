"""Spare-cell and tie-pair check on small placed layouts written here."""

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

# Cell sizes and pins as in the kit's LEF
CELLS = {
    "sg13g2_inv_2": (1.92, {"A": "INPUT", "Y": "OUTPUT"}),
    "sg13g2_buf_2": (2.40, {"A": "INPUT", "X": "OUTPUT"}),
    "sg13g2_nand2_1": (1.92, {"A": "INPUT", "B": "INPUT", "Y": "OUTPUT"}),
    "sg13g2_nor2_1": (1.92, {"A": "INPUT", "B": "INPUT", "Y": "OUTPUT"}),
    "sg13g2_a21oi_1": (2.40, {"A1": "INPUT", "A2": "INPUT", "B1": "INPUT", "Y": "OUTPUT"}),
    "sg13g2_o21ai_1": (2.40, {"A1": "INPUT", "A2": "INPUT", "B1": "INPUT", "Y": "OUTPUT"}),
    "sg13g2_mux2_1": (4.80, {"A0": "INPUT", "A1": "INPUT", "S": "INPUT", "X": "OUTPUT"}),
    "sg13g2_xor2_1": (3.84, {"A": "INPUT", "B": "INPUT", "X": "OUTPUT"}),
    "sg13g2_sdfrbpq_1": (16.80, {"CLK": "INPUT", "D": "INPUT", "RESET_B": "INPUT", "SCD": "INPUT",
                                 "SCE": "INPUT", "Q": "OUTPUT"}),
    "sg13g2_tiehi": (1.92, {"L_HI": "OUTPUT"}),
    "sg13g2_tielo": (1.92, {"L_LO": "OUTPUT"}),
    "sg13g2_dfrbpq_1": (14.40, {"CLK": "INPUT", "D": "INPUT", "RESET_B": "INPUT", "Q": "OUTPUT"}),
    "sg13g2_fill_8": (3.84, {}),
}
ISLAND = ["tielo", "inv_2", "inv_2", "buf_2", "nand2_1", "nand2_1", "nor2_1", "nor2_1",
          "a21oi_1", "o21ai_1", "mux2_1", "xor2_1", "sdfrbpq_1", "tiehi"]
SETTINGS = """set spare_reach 150.0
set spare_area_limit {limit}
set tie_pair_gap 5.0
set tie_register_distance 50.0
"""


def write_lef(path):
    lines = ["VERSION 5.8 ;"]
    for name, (width, pins) in CELLS.items():
        lines += [f"MACRO {name}", "  CLASS CORE ;", f"  SIZE {width} BY 3.78 ;"]
        for pin, direction in pins.items():
            lines += [f"  PIN {pin}", f"    DIRECTION {direction} ;", f"  END {pin}"]
        lines.append(f"END {name}")
    lines.append("END LIBRARY")
    path.write_text("\n".join(lines) + "\n")


class Layout:
    def __init__(self):
        self.components = []
        self.nets = {}

    def add(self, name, master, x, y, status="PLACED"):
        self.components.append((name, master, x, y, status))

    def connect(self, net, component, pin):
        self.nets.setdefault(net, []).append((component, pin))

    def island(self, index, x, y, skip=None, driven=None):
        for position, kind in enumerate(ISLAND):
            if kind == skip:
                continue
            suffix = f"_{ISLAND[:position].count(kind)}" if ISLAND.count(kind) > 1 else ""
            name = f"spare_{index}_{kind}{suffix}"
            self.add(name, f"sg13g2_{kind}", x, y, "FIXED")
            x += CELLS[f"sg13g2_{kind}"][0]
            low = f"spare_{index}_low"
            if kind == "tielo":
                self.connect(low, name, "L_LO")
            elif kind == "tiehi":
                continue
            elif kind == "sdfrbpq_1":
                self.connect(low, name, "D")
                for pin in ("CLK", "RESET_B", "SCD", "SCE", "Q"):
                    self.connect(f"{name}_{pin}", name, pin)
            else:
                for pin, direction in CELLS[f"sg13g2_{kind}"][1].items():
                    if direction == "INPUT":
                        self.connect(low, name, pin)
                    elif name == driven:
                        self.connect(f"{name}_out", name, pin)

    def write(self, path):
        lines = ["VERSION 5.8 ;", "DESIGN test ;", "UNITS DISTANCE MICRONS 1000 ;",
                 "DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;", f"COMPONENTS {len(self.components)} ;"]
        for name, master, x, y, status in self.components:
            escaped = name.replace("[", "\\[").replace("]", "\\]")
            lines.append(f"    - {escaped} {master} + {status} ( {round(x * 1000)} {round(y * 1000)} ) N ;")
        lines += ["END COMPONENTS", f"NETS {len(self.nets)} ;"]
        for net, members in self.nets.items():
            pins = " ".join(f"( {c.replace('[', chr(92) + '[').replace(']', chr(92) + ']')} {p} )"
                            for c, p in members)
            lines.append(f"    - {net} {pins} ;")
        lines += ["END NETS", "END DESIGN"]
        path.write_text("\n".join(lines) + "\n")


def good_layout():
    layout = Layout()
    layout.island(0, 100.0, 100.0)
    layout.island(1, 300.0, 100.0)
    # Function cells within reach
    for index, x in enumerate((50.0, 150.0, 250.0, 350.0)):
        layout.add(f"logic{index}", "sg13g2_dfrbpq_1", x, 150.0)
    # Two tie pairs beside their read data registers
    for bit in range(2):
        x = 400.0 + 40.0 * bit
        layout.add(f"u_reg_port.reg_rdata[{bit}]$_DFF_PP0_", "sg13g2_dfrbpq_1", x, 120.0)
        layout.add(f"u_reg_port.g_revision[{bit}].u_revision_bit.u_high", "sg13g2_tiehi", x, 116.22, "FIXED")
        layout.add(f"u_reg_port.g_revision[{bit}].u_revision_bit.u_low", "sg13g2_tielo", x + 1.92, 116.22, "FIXED")
        layout.add(f"read_mux{bit}", "sg13g2_nand2_1", x + 5.0, 112.44)
        layout.connect(f"revision{bit}", f"u_reg_port.g_revision[{bit}].u_revision_bit.u_high", "L_HI")
        layout.connect(f"revision{bit}", f"read_mux{bit}", "A")
    return layout


def run_check(tmp_path, layout, limit=2.0):
    write_lef(tmp_path / "cells.lef")
    (tmp_path / "settings.tcl").write_text(SETTINGS.format(limit=limit))
    layout.write(tmp_path / "placed.def")
    command = [sys.executable, str(ROOT / "scripts" / "check_spares.py"),
               "--settings", str(tmp_path / "settings.tcl"), "--lef", str(tmp_path / "cells.lef"),
               "--def", str(tmp_path / "placed.def"), "--bits", "2",
               "--ties", "u_reg_port.g_revision[{bit}].u_revision_bit.{cell}",
               "--registers", "u_reg_port.reg_rdata[[]{bit}[]]*"]
    return subprocess.run(command, capture_output=True, text=True)


def test_good_layout_passes(tmp_path):
    result = run_check(tmp_path, good_layout())
    assert result.returncode == 0, result.stdout
    assert "islands 2, complete and wired 2, spare cells 28" in result.stdout
    assert "2 of 2 tie pairs" in result.stdout


def test_cell_out_of_reach_fails(tmp_path):
    layout = good_layout()
    layout.add("far_logic", "sg13g2_dfrbpq_1", 700.0, 400.0)
    result = run_check(tmp_path, layout)
    assert result.returncode == 1
    assert "MISS 1 of 13 function cells farther than 150 um" in result.stdout
    assert "far_logic" in result.stdout


def test_incomplete_island_fails(tmp_path):
    layout = good_layout()
    layout.island(2, 100.0, 300.0, skip="xor2_1")
    result = run_check(tmp_path, layout)
    assert result.returncode == 1
    assert "MISS island 2 holds" in result.stdout


def test_used_spare_output_fails(tmp_path):
    layout = good_layout()
    layout.island(2, 100.0, 300.0, driven="spare_2_nand2_1_0")
    result = run_check(tmp_path, layout)
    assert result.returncode == 1
    assert "MISS island 2: spare_2_nand2_1_0/Y drives a net" in result.stdout


def test_spare_area_over_limit_fails(tmp_path):
    result = run_check(tmp_path, good_layout(), limit=0.01)
    assert result.returncode == 1
    assert "MISS spare area" in result.stdout


def test_tie_pair_apart_and_both_driving_fails(tmp_path):
    layout = good_layout()
    name = "u_reg_port.g_revision[1].u_revision_bit.u_low"
    layout.components = [c if c[0] != name else (name, c[1], c[2] + 20.0, c[3], c[4]) for c in layout.components]
    layout.connect("revision1_low", name, "L_LO")
    layout.connect("revision1_low", "read_mux1", "B")
    result = run_check(tmp_path, layout)
    assert result.returncode == 1
    assert "MISS bit 1: cells 21.9 um apart, 2 of its two cells drive a load" in result.stdout
    assert "MISS 1 of 2 tie pairs" in result.stdout


def test_missing_tie_cell_fails(tmp_path):
    layout = good_layout()
    layout.components = [c for c in layout.components if not c[0].endswith("[0].u_revision_bit.u_low")]
    result = run_check(tmp_path, layout)
    assert result.returncode == 1
    assert "MISS bit 0: no tie cell" in result.stdout
