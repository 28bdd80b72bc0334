"""Checks of the reference model against the examples of the interface description."""

import io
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


def grants(name):
    """Grants of a case as (cycle, pair, addr, wen, accepted), from the model's trace."""
    trace = io.StringIO()
    lsm_ref.run(lsm_ref.Case(str(CASES / (name + ".case"))), trace)
    result = []
    for line in trace.getvalue().splitlines():
        words = line.split()
        if words[1] == "grant":
            accepted = int(words[8].rstrip(")"))
            result.append((int(words[0]), int(words[2][1]), int(words[4], 16), int(words[6]), accepted))
    return result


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


def registers(name):
    return [(cycle, int(rest[0], 16)) for cycle, port, rest in responses(name) if port == "reg"]


def test_equal_compare_clears_lone_checker_count():
    master = port_stream("lone_checker_count", "m0")
    # the mismatch after the equal compare is answered 2; the one right
    # after the second lone copy reaches the limit of 2
    assert [status for _, status, _ in master] == [0, 2, 0, 0, 3, 0]
    faults = [(cycle, rest) for cycle, port, rest in responses("lone_checker_count") if port == "fault"]
    assert faults == [(37, ["1"])]


def test_lone_checker_in_window():
    checker = port_stream("lone_checker_in_window", "c0")
    assert (10, 2, 0) in checker and (16, 2, 0) in checker
    master = port_stream("lone_checker_in_window", "m0")
    assert [status for _, status, _ in master] == [2, 2, 0, 0]
    # LAST_MISMATCH keeps A's address until the lone copy after the window
    assert registers("lone_checker_in_window") == [(28, 0x80000021), (29, 0), (30, 0), (40, 0x80000036)]


def test_write_before_hardware_update():
    stream = responses("clear_and_set")
    faults = [(cycle, rest[0]) for cycle, port, rest in stream if port == "fault"]
    assert faults == [(7, "1"), (23, "2")]
    values = dict(registers("clear_and_set"))
    assert values[36] == 0x00010000
    assert values[45] == 2
    assert values[52] == 0x00020000


def test_injection_positions_and_arm_delay():
    master = port_stream("inject_positions_after_grant", "m0") + port_stream("inject_positions_after_grant", "m1")
    reads = {(status, data) for _, status, data in master if data}
    assert (1, 0x14B4896C3F1F1CD9) in reads
    assert (3, 0x8023456789ABCDEF) in reads
    assert (0, 0x8888888888888888) in reads
    assert (1, 0xCCCCCCCCCCCCCCCC) in reads
    values = dict(registers("inject_positions_after_grant"))
    assert values[8] == 0x000170FD
    assert values[47] == 0x0001FE1C


def test_refused_write_cut_by_reset():
    assert port_stream("reset_refused_write", "m0")[-1] == (28, 0, 0x0000000011111111)
    assert port_stream("reset_refused_write", "m1")[-1] == (28, 0, 0x0000000022222222)
    # rst_n rises in cycle 18: the request in cycle 20 is ignored, the one in
    # cycle 21 is taken, and req_ready rises in cycle 22
    assert registers("reset_refused_write") == [(23, 0x0000FFFC), (32, 0)]


def test_window_of_status_three_closes(tmp_path):
    # limit 1: A is answered 3, B waits in the window, and C after the window
    # is counted as the reissue, so its mismatch is answered 3 again
    text = """
0 reg wr 00 00000001
4 m0 000 3 0000000000000001 wdata 0000000000000002
5 m0 001 3 0000000000000003
12 m0 002 3 0000000000000004 wdata 0000000000000005
end 30
"""
    stream = lsm_ref.run(lsm_ref.Case(write_case(tmp_path, text)))
    master = [int(line.split()[2]) for line in stream if line.split()[1] == "m0"]
    assert master == [3, 2, 3]


def test_lone_checker_at_reissue():
    checker = port_stream("lone_checker_at_reissue", "c0")
    # the copies of cycles 11 and 12 are members, the one of cycle 14 is counted
    assert checker == [(12, 2, 0), (17, 2, 0), (18, 2, 0), (19, 0, 0), (20, 2, 0)]
    assert [status for _, status, _ in port_stream("lone_checker_at_reissue", "m0")] == [2, 0]
    assert registers("lone_checker_at_reissue") == [(2, 0), (15, 0x80000021), (22, 0x80000039), (23, 0), (24, 0)]
    assert not [line for line in responses("lone_checker_at_reissue") if line[1] == "fault"]


def test_counters_of_both_pairs():
    master = port_stream("both_pairs_counters", "m0") + port_stream("both_pairs_counters", "m1")
    assert (21, 1, 0x1111111122222222) in master and (21, 1, 0x3333333344444444) in master
    values = dict(registers("both_pairs_counters"))
    # the clear is carried out in the cycle of the two increments, so it reads 2
    assert values[22] == 2 and values[23] == 2
    # both pairs count in cycle 40 and pair 1 is kept, then pair 0 alone in cycle 42
    assert values[43] == 0x800013F1
    assert values[45] == 0x800003F2
    assert values[46] == 0 and values[47] == 2


def test_contended_wait():
    events = grants("contended_wait")
    write = [(cycle, accepted) for cycle, pair, _, wen, accepted in events if pair == 0 and wen == 3]
    assert write == [(26, 21)]
    # pair 1 reads bank 0 and bank 1, which pair 0 does not contend, then
    # writes bank 0 in the cycle it wins by parity
    contender = [(cycle, addr) for cycle, pair, addr, _, _ in events if pair == 1 and cycle >= 20]
    assert contender == [(20, 0x010), (21, 0x011), (23, 0x020)]
    master = port_stream("contended_wait", "m0")
    assert master[0] == (32, 0, 0)
    assert master[0][0] - write[0][1] == 11
    assert master[1] == (46, 0, 0xA20)


def test_parity_three_cycles():
    reads = grants("parity_three_cycles")
    cycles = [[cycle for cycle, pair, _, wen, _ in reads if pair == p and wen == 0] for p in (0, 1)]
    # pair 0 loses cycle 34, when both pairs ask for bank 1
    assert cycles[0] == [30, 31, 32, 33, 35, 36, 37, 38]
    assert cycles[1] == list(range(34, 42))
    # pair 1 starts in cycle 31 and needs three cycles to find its parity
    assert cycles[1][0] - 31 == 3
    stream = port_stream("parity_three_cycles", "m1")
    assert [cycle for cycle, _, _ in stream] == list(range(40, 48))
    assert [data for _, _, data in stream] == [0xB0000101 + i for i in range(8)]


def test_uncontended_bank_latency():
    events = grants("uncontended_bank_latency")
    reads = [(cycle, accepted) for cycle, pair, _, wen, accepted in events if pair == 0 and wen == 0]
    # pair 1 never asks for bank 1, so only pair 0's own reservation delays it
    assert reads == [(44, 44), (45, 45), (48, 46)]
    assert all(pair == 0 for _, pair, addr, _, _ in events if addr % 4 == 1)
    master = port_stream("uncontended_bank_latency", "m0")[3:]
    assert [cycle - accepted for (cycle, _, _), (_, accepted) in zip(master, reads)] == [6, 6, 8]


def test_reset_cross_banks():
    events = grants("reset_cross_banks")
    # pair 0 on bank 1 and pair 1 on bank 0 in even cycles, both granted on acceptance
    assert [(cycle, pair) for cycle, pair, _, _, accepted in events if cycle == accepted] == [
        (0, 0), (0, 1), (8, 0), (8, 1), (39, 0), (39, 1), (40, 0), (40, 1)]
    assert len(events) == 8


def test_meeting_cycles():
    events = grants("meeting_cycles")
    reads = [(cycle, pair) for cycle, pair, _, wen, _ in events if wen == 0]
    # write spacing and the reservation hold both reads, then parity orders them
    assert reads == [(3, 1), (4, 0), (29, 0), (30, 1)]


def test_member_mismatch():
    master = port_stream("member_mismatch", "m1")
    assert [status for _, status, _ in master] == [2, 2, 2, 0, 0, 0, 0, 0, 0]
    assert [data for _, _, data in master[-3:]] == [0xA1A1, 0xB2B2, 0xC3C3]
    # C had no checker copy, so the checker port answers A and B only
    checker = port_stream("member_mismatch", "c1")
    assert [(cycle, status) for cycle, status, _ in checker[:2]] == [(12, 2), (13, 2)]
    assert len(checker) == 8
    assert registers("member_mismatch") == [(2, 0), (32, 0x80001021), (33, 0), (34, 0)]


def test_idle_pair_latency():
    events = grants("idle_pair_latency")
    reads = [(cycle, accepted) for cycle, pair, _, wen, accepted in events if pair == 0 and wen == 0]
    # pair 1 is idle after its access, so only spacing and the reservation hold pair 0
    assert reads == [(41, 41), (63, 61), (83, 82), (103, 102)]
    master = port_stream("idle_pair_latency", "m0")[1:]
    assert [cycle - accepted for (cycle, _, _), (_, accepted) in zip(master, reads)] == [6, 8, 7, 7]
