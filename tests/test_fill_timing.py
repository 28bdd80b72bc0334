"""Corner copies and net capacitance of the fill timing, on small SPEFs written here."""

import importlib.util
import pathlib

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
spec = importlib.util.spec_from_file_location("fill_timing", ROOT / "scripts/fill_timing.py")
fill_timing = importlib.util.module_from_spec(spec)
spec.loader.exec_module(fill_timing)

HEADER = """*SPEF "ieee 1481-1999"
*DESIGN "small"
*DATE "today"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM

"""

NETS = """*NAME_MAP
*1 {first}
*2 data\\[3\\]

*D_NET *1 0.0125
*CONN
*CAP
1 *1:1 0.0100
2 *1:1 *2:1 0.0025
*END

*D_NET *2 0.004
*END
"""


def write(tmp_path, first="u_copy0/_0001_", header=HEADER):
    (tmp_path / "nominal.spef").write_text(header + NETS.format(first=first))
    return tmp_path / "nominal.spef"


def test_corner_copies_scale_the_unit(tmp_path):
    nominal = write(tmp_path)
    fill_timing.write_corner_copies(nominal, tmp_path, {"slow": 1.12, "fast": 0.88})
    slow = (tmp_path / "slow_1p08V_125C.spef").read_text()
    fast = (tmp_path / "fast_1p32V_m40C.spef").read_text()
    assert "*C_UNIT 1.12 PF" in slow and "*C_UNIT 0.88 PF" in fast
    assert "*DIVIDER |" in slow and "*DIVIDER /" not in slow
    assert slow.split("*NAME_MAP")[1] == nominal.read_text().split("*NAME_MAP")[1]
    assert fill_timing.net_capacitance(tmp_path / "slow_1p08V_125C.spef")["data[3]"] == pytest.approx(0.00448)


def test_divider_kept_without_a_slash_in_a_name(tmp_path):
    nominal = write(tmp_path, first="port_net8098")
    fill_timing.write_corner_copies(nominal, tmp_path, {"slow": 1.12, "fast": 0.88})
    assert "*DIVIDER /" in (tmp_path / "slow_1p08V_125C.spef").read_text()


def test_unexpected_unit_fails(tmp_path):
    nominal = write(tmp_path, header=HEADER.replace("*C_UNIT 1 PF", "*C_UNIT 1 FF"))
    with pytest.raises(ValueError):
        fill_timing.write_corner_copies(nominal, tmp_path, {"slow": 1.12, "fast": 0.88})


def test_capacitance_by_plain_name(tmp_path):
    totals = fill_timing.net_capacitance(write(tmp_path))
    assert totals == {"u_copy0/_0001_": pytest.approx(0.0125), "data[3]": pytest.approx(0.004)}


def test_spef_without_nets_fails(tmp_path):
    (tmp_path / "empty.spef").write_text(HEADER + "*NAME_MAP\n")
    with pytest.raises(ValueError):
        fill_timing.net_capacitance(tmp_path / "empty.spef")


def test_scale_read_from_the_flow():
    assert fill_timing.extraction_scale(ROOT / "flow/common.tcl") == {"slow": 1.12, "typ": 1.0, "fast": 0.88}
