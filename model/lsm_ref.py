#!/usr/bin/env python3
"""Cycle-accurate reference model of Celadonite-LSM for directed case files."""

import argparse
import sys

PORTS = ("m0", "c0", "m1", "c1")
RETRY_LIMIT_ADDR = 0x00
PAIR_FAULT_ADDR = 0x04
FAULT_COUNT_ADDR = 0x08
LAST_MISMATCH_ADDR = 0x0C
CORRECTION_COUNT_ADDR = 0x10
ERROR_INJECT_ADDR = 0x14
REVISION_ADDR = 0x18
# Release 1.9, major number in bits 15:8 and minor in bits 7:0
REVISION = 0x0109
INJECT_RESET = (127 << 9) | (127 << 2)
# req_ready first rises in cycle m + 4 when rst_n rises in the middle of cycle m
RELEASE_CYCLES = 4

LOW_MASK = ((1 << 32) - 1) | (0x7F << 64)
HIGH_MASK = (((1 << 32) - 1) << 32) | (0x7F << 71)
STORED_MASK = (1 << 78) - 1


class CaseError(Exception):
    pass


class Request:
    def __init__(self, pair, addr, wen, wdata, accept):
        self.pair = pair
        self.addr = addr
        self.wen = wen
        self.wdata = wdata
        self.accept = accept
        self.grant = None
        self.verdict = None
        self.has_checker = False
        self.member = False
        self.reissue = False
        self.inject_flips = None
        self.snapshot = None

    @property
    def bank(self):
        return self.addr & 3

    @property
    def is_write(self):
        return self.wen != 0

    def fields(self):
        return (self.addr, self.wen, self.wdata)


class Word:
    def __init__(self, data, flips=0):
        self.data = data
        self.flips = flips


def half_errors(flips):
    return bin(flips & LOW_MASK).count("1"), bin(flips & HIGH_MASK).count("1")


def decode(word):
    """Status and read data of a stored word."""
    low, high = half_errors(word.flips)
    if low > 2 or high > 2:
        raise CaseError("more than two flipped bits in a half")
    data = word.data
    status = 0
    if low == 1 or high == 1:
        status = 1
    if low == 2:
        data ^= word.flips & 0xFFFFFFFF
        status = 3
    if high == 2:
        data ^= word.flips & (0xFFFFFFFF << 32)
        status = 3
    return status, data


class Window:
    def __init__(self, refused):
        self.refused = refused
        self.extra_waiting = False
        self.extra_used = False


class Model:
    """Predicts the ports of lsm_top from the pins driven in each cycle."""

    def __init__(self, trace=None):
        self.memory = {}
        self.high_edges = 0
        self.trace = trace
        self.reset_state()

    def note(self, t, text):
        if self.trace:
            self.trace.write("%6d  %s\n" % (t, text))

    def reset_state(self):
        self.first_ready = None
        self.reg_pending = None
        self.emitted = {}
        self.ready = [False, False]
        self.ready_history = [{}, {}]
        self.waiting = [None, None]
        self.master_accepted = [{}, {}]
        self.grants = {}
        self.commits = {}
        self.responses = {}
        self.reg_acks = {}
        self.count = [0, 0]
        self.window = [None, None]
        self.fault = [0, 0]
        self.retry_limit = 3
        self.limit_now = 3
        self.fault_count = [0, 0]
        self.last_mismatch = 0
        self.correction_count = 0
        self.inject = INJECT_RESET
        self.inject_now = INJECT_RESET
        self.inject_written = False
        self.pending_writes = []

    # registers

    def register_value(self, addr):
        if addr == RETRY_LIMIT_ADDR:
            return self.retry_limit
        if addr == PAIR_FAULT_ADDR:
            return self.fault[0] | (self.fault[1] << 1)
        if addr == FAULT_COUNT_ADDR:
            return self.fault_count[0] | (self.fault_count[1] << 16)
        if addr == LAST_MISMATCH_ADDR:
            return self.last_mismatch
        if addr == CORRECTION_COUNT_ADDR:
            return self.correction_count
        if addr == ERROR_INJECT_ADDR:
            return self.inject
        if addr == REVISION_ADDR:
            return REVISION
        return 0

    def register_write(self, addr, data):
        if addr == RETRY_LIMIT_ADDR:
            self.retry_limit = data & 0xF
        elif addr == PAIR_FAULT_ADDR:
            for pair in (0, 1):
                if (data >> pair) & 1:
                    self.fault[pair] = 0
                    self.count[pair] = 0
        elif addr == FAULT_COUNT_ADDR:
            self.fault_count = [0, 0]
        elif addr == CORRECTION_COUNT_ADDR:
            self.correction_count = 0
        elif addr == ERROR_INJECT_ADDR:
            self.inject = data & 0x1FFFF

    # retry controller

    def counted_refusal(self, t, pair, addr):
        self.count[pair] = min(self.count[pair] + 1, 15)
        # Pair 1 is counted after pair 0, so it is the one kept when both
        # count in one cycle.
        self.last_mismatch = (1 << 31) | (pair << 12) | addr
        if self.count[pair] >= max(self.limit_now, 1):
            self.fault[pair] = 1
            self.fault_count[pair] = min(self.fault_count[pair] + 1, 0xFFFF)
            return 3
        return 2

    def in_window(self, window, request, extra_used):
        """Membership of a master request and whether it takes the waiting slot."""
        if request.accept <= window.refused.grant + 6:
            return True, extra_used
        if window.extra_waiting and not extra_used:
            return True, True
        return False, extra_used

    def classify(self, pair, request):
        window = self.window[pair]
        if window is None:
            return
        request.member, window.extra_used = self.in_window(window, request, window.extra_used)
        if not request.member:
            request.reissue = True
            self.window[pair] = None

    def compare(self, t, pair, master, checker):
        if master is None:
            # The window stays open until the reissue is compared, so a lone
            # copy in the cycle of the reissue's acceptance or the next is a member.
            if self.window[pair] is not None:
                self.note(t, "lone checker p%d in a window" % pair)
                self.schedule(t + 6, "c%d" % pair, 2, 0)
                return
            status = self.counted_refusal(t, pair, checker[0])
            self.schedule(t + 6, "c%d" % pair, status, 0)
            return
        self.classify(pair, master)
        master.has_checker = checker is not None
        equal = checker is not None and checker == master.fields()
        self.note(t, "compare p%d addr %03x: %s" % (
            pair, master.addr, "member" if master.member else "reissue" if master.reissue else "new"))
        if master.member:
            master.verdict = 2
        elif equal:
            master.verdict = 0
            self.count[pair] = 0
        else:
            master.verdict = self.counted_refusal(t, pair, master.addr)
            self.window[pair] = Window(master)

    # arbiter

    def arbitrate(self, t, candidates):
        reserved = {r.bank for r in self.grants.get(t - 2, [])}
        spaced = {r.bank for r in self.grants.get(t - 1, []) if r.is_write}
        parity = (t - self.first_ready) % 2
        granted = []
        for pair in (0, 1):
            request = candidates[pair]
            if request is None:
                continue
            bank = request.bank
            if bank in reserved or bank in spaced:
                continue
            if self.contended(t, candidates, pair, bank) and (parity + bank) % 2 != pair:
                continue
            granted.append(request)
        banks = [r.bank for r in granted]
        if len(banks) != len(set(banks)):
            raise CaseError("two grants to one bank")
        return granted

    def contended(self, t, candidates, pair, bank):
        other = candidates[1 - pair]
        if other is None:
            return False
        if other.bank == bank:
            return True
        for before in (1, 2, 3):
            for request in self.grants.get(t - before, []):
                if request.pair == 1 - pair and request.bank == bank:
                    return True
        return False

    def grant(self, t, request):
        request.grant = t
        self.note(t, "grant p%d addr %03x wen %d (accepted %d)" % (request.pair, request.addr, request.wen, request.accept))
        self.grants.setdefault(t, []).append(request)
        self.commits.setdefault(t + 2, []).append(request)
        inject = self.inject_now
        if request.wen == 3 and (inject >> 16) & 1 and (inject & 3) == request.bank:
            positions = ((inject >> 2) & 0x7F, (inject >> 9) & 0x7F)
            flips = 0
            for position in positions:
                flips ^= 1 << position
            request.inject_flips = flips & STORED_MASK
            self.inject_now &= ~(1 << 16)
            if not self.inject_written:
                self.inject &= ~(1 << 16)
        word = self.memory.get(request.addr)
        if request.wen != 3 and word is not None:
            request.snapshot = Word(word.data, word.flips)

    def commit(self, t, request):
        master_port = "m%d" % request.pair
        checker_port = "c%d" % request.pair
        status = request.verdict
        data = 0
        if request.verdict == 0 and request.wen != 3 and request.snapshot is None:
            raise CaseError("cycle %d: access to word %03x before a full write" % (t, request.addr))
        if request.verdict == 0:
            if request.wen == 0:
                status, data = decode(request.snapshot)
            elif request.wen == 3:
                self.memory[request.addr] = Word(request.wdata, request.inject_flips or 0)
                self.pending_writes.append((t, request))
            else:
                status = self.half_write(request)
                self.pending_writes.append((t, request))
        self.schedule(request.grant + 6, master_port, status, data)
        if request.has_checker:
            self.schedule(request.grant + 8, checker_port, status, data)

    def half_write(self, request):
        word = request.snapshot
        low, high = half_errors(word.flips)
        enabled_low = request.wen == 1
        other = high if enabled_low else low
        if other > 2:
            raise CaseError("more than two flipped bits in a half")
        flips = word.flips
        if enabled_low:
            data = (word.data & (0xFFFFFFFF << 32)) | (request.wdata & 0xFFFFFFFF)
            flips &= ~LOW_MASK
            if other == 1:
                flips &= ~HIGH_MASK
        else:
            data = (word.data & 0xFFFFFFFF) | (request.wdata & (0xFFFFFFFF << 32))
            flips &= ~HIGH_MASK
            if other == 1:
                flips &= ~LOW_MASK
        self.memory[request.addr] = Word(data, flips)
        return {0: 0, 1: 1, 2: 3}[other]

    def schedule(self, cycle, port, status, data):
        slot = self.responses.setdefault(cycle, {})
        if port in slot:
            raise CaseError("two responses on %s in cycle %d" % (port, cycle))
        slot[port] = (status, data)

    # one clock edge

    def step(self, t, pins, reset_low):
        """Applies the pins of cycle t and returns the outputs of cycle t + 1."""
        if reset_low:
            if self.high_edges >= RELEASE_CYCLES:
                self.check_reset_in_flight(t)
            self.high_edges = 0
        else:
            self.high_edges = min(self.high_edges + 1, RELEASE_CYCLES)
        if self.high_edges < RELEASE_CYCLES:
            self.reset_state()
            return self.idle_outputs()
        if self.first_ready is None:
            # the register port takes requests from the cycle before req_ready rises
            self.first_ready = t + 1
            self.ready = [True, True]
            self.reg_pending = pins["reg"]
            return self.outputs(t)

        # A register read returns the state from before this cycle, and a
        # write is applied ahead of the hardware updates of this cycle.
        carried = self.reg_pending
        self.reg_pending = pins["reg"]
        self.limit_now = self.retry_limit
        self.inject_now = self.inject
        self.inject_written = False
        if carried is not None and not carried[0]:
            self.reg_acks[t + 1] = self.register_value(carried[1])
        elif carried is not None:
            self.reg_acks[t + 1] = 0
            self.register_write(carried[1], carried[2])
            self.inject_written = carried[1] == ERROR_INJECT_ADDR

        # acceptance
        accepted_master = [None, None]
        accepted_checker = [None, None]
        for pair in (0, 1):
            master = pins["m%d" % pair]
            checker = pins["c%d" % pair]
            ready_checker = self.ready_history[pair].get(t - 2, False)
            if self.window[pair] is not None:
                window = self.window[pair]
                if window.refused.grant is not None and window.refused.grant + 6 == t:
                    window.extra_waiting = master is not None and not self.ready[pair]
            if master is not None and self.ready[pair]:
                accepted_master[pair] = Request(pair, master[0], master[1], master[2], t)
                self.note(t, "accept m%d addr %03x wen %d" % (pair, master[0], master[1]))
            if checker is not None and ready_checker:
                accepted_checker[pair] = checker
            self.master_accepted[pair][t] = accepted_master[pair]

        # compare of the checker copies
        for pair in (0, 1):
            master = self.master_accepted[pair].get(t - 2)
            checker = accepted_checker[pair]
            if master is None and checker is None:
                continue
            self.compare(t, pair, master, checker)

        # bank arbitration
        candidates = [self.waiting[pair] or accepted_master[pair] for pair in (0, 1)]
        granted = self.arbitrate(t, candidates)
        for request in granted:
            self.grant(t, request)
        for pair in (0, 1):
            request = candidates[pair]
            self.waiting[pair] = request if request is not None and request.grant is None else None

        # checker slots
        for request in self.commits.pop(t, []):
            self.commit(t, request)

        for pair in (0, 1):
            self.ready[pair] = self.waiting[pair] is None
        self.pending_writes = [(c, r) for c, r in self.pending_writes if c >= t - 4]
        return self.outputs(t)

    def check_reset_in_flight(self, t):
        # A refused write, or one not yet compared, never lands. One whose
        # copies compared equal may or may not land when reset cuts it short.
        if any(c >= t - 4 for c, _ in self.pending_writes):
            raise CaseError("cycle %d: reset while a write may be landing" % t)
        for requests in self.commits.values():
            if any(r.is_write and r.verdict == 0 for r in requests):
                raise CaseError("cycle %d: reset while a write is in flight" % t)

    def idle_outputs(self):
        return {"ready": [False, False], "checker_ready": [False, False],
                "responses": {}, "reg_ack": None, "fault": 0}

    def outputs(self, t):
        checker_ready = [self.ready_history[p].get(t - 1, False) for p in (0, 1)]
        for pair in (0, 1):
            self.ready_history[pair][t + 1] = self.ready[pair]
        self.emitted = self.responses.pop(t + 1, {})
        # CORRECTION_COUNT takes a status 1 master response at the end of the
        # cycle before it is on the port, after any register write of the cycle.
        for port, (status, _) in self.emitted.items():
            if port[0] == "m" and status == 1:
                self.correction_count = min(self.correction_count + 1, 0xFFFF)
        return {"ready": list(self.ready), "checker_ready": checker_ready,
                "responses": dict(self.emitted),
                "reg_ack": self.reg_acks.pop(t + 1, None),
                "fault": self.fault[0] | (self.fault[1] << 1)}


class Case:
    """A directed case: what each core presents, register requests and resets."""

    def __init__(self, path):
        self.path = path
        self.master_queue = [[], []]
        self.checker_lines = [{}, {}]
        self.register_lines = {}
        self.resets = {}
        self.end = None
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split("#", 1)[0].split()
                if words:
                    self.parse(words, number)
        if self.end is None:
            raise CaseError("%s: no end line" % path)

    def parse(self, words, number):
        try:
            if words[0] == "end":
                self.end = int(words[1])
                return
            cycle = int(words[0])
            kind = words[1]
            if kind in ("m0", "m1"):
                pair = int(kind[1])
                request = (int(words[2], 16), int(words[3]), int(words[4], 16))
                modifier = tuple(words[5:7]) if len(words) > 5 else None
                self.master_queue[pair].append((cycle, request, modifier))
            elif kind in ("c0", "c1"):
                pair = int(kind[1])
                self.checker_lines[pair][cycle] = (int(words[2], 16), int(words[3]), int(words[4], 16))
            elif kind == "reg" and words[2] == "rd":
                self.register_lines[cycle] = (False, int(words[3], 16), 0)
            elif kind == "reg" and words[2] == "wr":
                self.register_lines[cycle] = (True, int(words[3], 16), int(words[4], 16))
            elif kind == "reset":
                self.resets[cycle] = int(words[2])
            else:
                raise ValueError(kind)
        except (IndexError, ValueError) as error:
            raise CaseError("%s:%d: cannot read line (%s)" % (self.path, number, error))


def checker_copy(request, modifier):
    if modifier is None:
        return request
    kind = modifier[0]
    addr, wen, wdata = request
    if kind == "drop":
        return None
    if kind == "addr":
        return (int(modifier[1], 16), wen, wdata)
    if kind == "wen":
        return (addr, int(modifier[1]), wdata)
    if kind == "wdata":
        return (addr, wen, int(modifier[1], 16))
    raise CaseError("unknown checker change %s" % kind)


def run(case, trace=None):
    """Runs a case and returns the expected stream as text lines."""
    model = Model(trace)
    lines = []
    queues = [list(q) for q in case.master_queue]
    holding = [None, None]
    presented = [{}, {}]
    # The initial reset is released in cycle -4, so cycle 0 is the first
    # cycle with req_ready high.
    intervals = [(None, -RELEASE_CYCLES)]
    for cycle, length in case.resets.items():
        # rst_n falls late in the cycle and rises mid-cycle, so four edges
        # give the three cycles that reset needs.
        if length < 4:
            raise CaseError("cycle %d: reset shorter than four edges" % cycle)
        intervals.append((cycle, cycle + length))
    fault = 0
    outputs = model.idle_outputs()
    for t in range(-8, case.end):
        reset_low = any((a is None or a <= t) and t < r for a, r in intervals)
        cores_idle = any((a is None or a < t) and t < r for a, r in intervals)

        pins = {"reg": case.register_lines.get(t)}
        for pair in (0, 1):
            if cores_idle:
                holding[pair] = None
            elif holding[pair] is None and queues[pair] and queues[pair][0][0] <= t:
                holding[pair] = queues[pair].pop(0)
            master = holding[pair]
            presented[pair][t] = master
            pins["m%d" % pair] = master[1] if master else None
            checker = None
            mirror = presented[pair].get(t - 2)
            if not cores_idle and mirror is not None:
                checker = checker_copy(mirror[1], mirror[2])
            if t in case.checker_lines[pair]:
                if checker is not None:
                    raise CaseError("cycle %d: checker line over a mirrored copy" % t)
                if not outputs["checker_ready"][pair]:
                    raise CaseError("cycle %d: checker line while req_ready is low" % t)
                checker = case.checker_lines[pair][t]
            pins["c%d" % pair] = checker

        ready_now = outputs["ready"]
        outputs = model.step(t, pins, reset_low)
        for pair in (0, 1):
            if holding[pair] is not None and ready_now[pair]:
                holding[pair] = None
        if t == -1 and not all(outputs["ready"]):
            raise CaseError("req_ready is not high in cycle 0")

        for port in PORTS:
            if port in outputs["responses"]:
                status, data = outputs["responses"][port]
                lines.append("%d %s %d %016x" % (t + 1, port, status, data))
        if outputs["reg_ack"] is not None:
            lines.append("%d reg %08x" % (t + 1, outputs["reg_ack"]))
        if outputs["fault"] != fault:
            fault = outputs["fault"]
            lines.append("%d fault %d" % (t + 1, fault))
    for pair in (0, 1):
        if queues[pair] or holding[pair] is not None:
            raise CaseError("%s: requests of pair %d left at the end" % (case.path, pair))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", help="case file")
    parser.add_argument("-o", "--output", help="expected stream file (default: print)")
    parser.add_argument("--trace", action="store_true", help="print acceptances and grants on stderr")
    args = parser.parse_args()
    try:
        lines = run(Case(args.case), sys.stderr if args.trace else None)
    except CaseError as error:
        print("lsm_ref: %s" % error, file=sys.stderr)
        return 1
    header = "# generated by model/lsm_ref.py from %s; regenerate with make cases" % args.case
    text = "\n".join([header] + lines) + "\n"
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
