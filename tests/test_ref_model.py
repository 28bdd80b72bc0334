"""Checks of the reference model against the examples of the interface description."""

import pathlib
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import lsm_ref  # noqa: E402

CASES = ROOT / "tests" / "cases"


def responses(name):
    stream = []
    for line in lsm_ref.run(lsm_ref.Case(str(CASES / (name + ".case")))):
        cycle, port, *rest = line.split()
        stream.append((int(cycle), port, rest))
    return stream


def port_stream(name, port):
    return [(cycle, int(rest[0]), int(rest[1], 16)) for cycle, p, rest in responses(name) if p == port]


def write_case(tmp_path, text):
    path = tmp_path / "case.case"
    path.write_text(text)
    return str(path)


def test_write_write_read_latency():
    master = port_stream("wwr_latency", "m0")
    assert [cycle for cycle, _, _ in master] == [6, 9, 12]
    # R is accepted in cycle 4 and answered 8 cycles later with W1's data
    assert master[2] == (12, 0, 0x0123456789ABCDEF)
    checker = port_stream("wwr_latency", "c0")
    assert [cycle for cycle, _, _ in checker] == [8, 11, 14]


def test_refusal_window():
    master = port_stream("window_example", "m0")
    refused = [cycle for cycle, status, _ in master if status == 2]
    # A in cycle 6, then B to G one a cycle
    assert refused == [6, 7, 8, 9, 10, 11, 12]
    assert all(status == 0 for _, status, _ in master[7:])
    reads = [data for _, _, data in master[-3:]]
    assert reads == [0xA0, 0xE0, 0x70]
    checker = port_stream("window_example", "c0")
    # A's checker copy differed but was accepted, so it is answered too
    assert [c for c, s, _ in checker if s == 2] == [8, 9, 10, 11, 12, 13, 14]


def test_waiting_request_is_refused(tmp_path):
    # G waits in cycle 6 with req_ready low, so it is refused and the next
    # request accepted is the reissue
    text = """
0 m0 000 3 00000000000000a0 wdata 00000000000000a1
1 m0 001 3 00000000000000b0
2 m0 002 3 00000000000000c0
3 m0 003 3 00000000000000d0
4 m0 005 3 00000000000000e0
5 m0 004 3 00000000000000f0
6 m0 008 3 0000000000000070
7 m0 000 3 00000000000000a0
end 30
"""
    stream = lsm_ref.run(lsm_ref.Case(write_case(tmp_path, text)))
    master = [line.split() for line in stream if line.split()[1] == "m0"]
    statuses = [int(words[2]) for words in master]
    assert statuses == [2, 2, 2, 2, 2, 2, 2, 0]


def test_statuses_two_two_three():
    master = port_stream("persistent_mismatch", "m1")
    assert [status for _, status, _ in master] == [2, 2, 3, 0, 0]
    faults = [(cycle, rest) for cycle, port, rest in responses("persistent_mismatch") if port == "fault"]
    assert faults[0] == (17, ["2"])


def test_pair_parity(tmp_path):
    # Both pairs on bank 0 in cycle 0: pair 0 wins on even parity
    text = """
0 m0 000 3 0000000000000001
0 m1 004 3 0000000000000002
end 20
"""
    stream = lsm_ref.run(lsm_ref.Case(write_case(tmp_path, text)))
    master = {line.split()[1]: int(line.split()[0]) for line in stream if line.split()[1][0] == "m"}
    assert master == {"m0": 6, "m1": 9}


def test_read_before_write_is_rejected(tmp_path):
    text = "0 m0 000 0 0000000000000000\nend 20\n"
    with pytest.raises(lsm_ref.CaseError):
        lsm_ref.run(lsm_ref.Case(write_case(tmp_path, text)))
