-- Bank pipeline of Celadonite-LSM, cycle by cycle

const
  BANKS: 4;
  DEPTH: 2;
  OUTSTANDING: 3;
  MAXWAIT: 5;
  SETTLE: 12;
  MISSES: 3;

type
  Pair: 0..1;
  Bank: 0..BANKS-1;
  Slot: 0..DEPTH-1;
  -- a full write takes the slots of a half write, without the read
  Operation: enum { Read, Half };
  Kind: enum { Copy, Refused };
  Choice: 0..2*BANKS;
  Verdict: 0..1;

  Request: record
    valid: boolean;
    bank: Bank;
    operation: Operation;
  end;

  Waiting: record
    valid: boolean;
    bank: Bank;
    operation: Operation;
    age: 0..MAXWAIT;
    contended: boolean;
  end;

  Reservation: record
    valid: boolean;
    pair: Pair;
    write: boolean;
  end;

  Link: record
    valid: boolean;
    checker: boolean;
    pair: Pair;
    operation: Operation;
    kind: Kind;
  end;

  Access: record
    valid: boolean;
    pair: Pair;
  end;

  Entry: record
    valid: boolean;
    operation: Operation;
    age: 0..2;
  end;

  Front: record
    ready: boolean;
    skid: Waiting;
    history: array [1..2] of Request;
    readyHistory: array [1..2] of boolean;
    checker: Request;
    outstanding: 0..OUTSTANDING;
    writeSlot: boolean;
    started: boolean;
    next: Bank;
    misses: 0..MISSES;
  end;

  BankState: record
    -- grants of the last three cycles; the second is the checker reservation
    reserve: array [1..3] of Reservation;
    crossbar: Link;
    input: Link;
    sram: Access;
    capture: Access;
    queue: array [Pair] of array [Slot] of Entry;
  end;

var
  front: array [Pair] of Front;
  bank: array [Bank] of BankState;
  stream: boolean;
  settle: 0..SETTLE;

-- Environment

function SlotOwner(p: Pair): boolean;
begin
  return exists b: Bank do bank[b].reserve[2].valid & bank[b].reserve[2].pair = p end;
end;

function Allowed(p: Pair; c: Choice; v: Verdict): boolean;
begin
  if stream then
    if v != 0 then return false; end;
    if front[p].started then return c = 0; end;
    return c <= BANKS;
  end;

  if c > 0 & !(front[p].ready & front[p].outstanding < OUTSTANDING) then return false; end;
  return v = 0 | front[p].writeSlot;
end;

procedure Present(p: Pair; c: Choice; var request: Request);
begin
  undefine request;
  request.valid := false;

  if stream then
    if !front[p].started & c > 0 then
      front[p].started := true;
      front[p].next := c - 1;
    end;
    if front[p].started & front[p].ready then
      request.valid := true;
      request.bank := front[p].next;
      request.operation := Read;
      front[p].next := (front[p].next + 1) % BANKS;
    end;
  elsif c > 0 then
    request.valid := true;
    request.bank := (c - 1) % BANKS;
    if c <= BANKS then
      request.operation := Read;
    else
      request.operation := Half;
    end;
    front[p].outstanding := front[p].outstanding + 1;
  end;
end;

-- Checker port

procedure CheckerPort(p: Pair);
begin
  if front[p].history[2].valid then
    assert !front[p].checker.valid "checker entry overwritten before its slot";
    front[p].checker := front[p].history[2];
  elsif front[p].readyHistory[2] then
    -- a lone checker copy accepted now is answered in 6 cycles
    assert !SlotOwner(p) "a lone checker response would meet a checker response";
  end;
end;

-- Queue

procedure Push(b: Bank; p: Pair; o: Operation);
var done: boolean;
begin
  done := false;
  for s: Slot do
    if !done & !bank[b].queue[p][s].valid then
      bank[b].queue[p][s].valid := true;
      bank[b].queue[p][s].operation := o;
      bank[b].queue[p][s].age := 0;
      done := true;
    end;
  end;
  assert done "queue holds more than two live entries of a pair";
end;

procedure Pop(b: Bank; p: Pair);
begin
  for s: Slot do
    if s < DEPTH - 1 then
      bank[b].queue[p][s] := bank[b].queue[p][s + 1];
    end;
  end;
  undefine bank[b].queue[p][DEPTH - 1];
  bank[b].queue[p][DEPTH - 1].valid := false;
end;

-- SRAM access of the copy in the bank input register

procedure Commit(b: Bank; l: Link);
begin
  for q: Pair do
    for s: Slot do
      if bank[b].queue[q][s].valid then
        assert bank[b].queue[q][s].operation != Read "a write lands between the two reads of a read";
        assert bank[b].queue[q][s].operation != Half "a write lands inside a read-modify-write";
      end;
    end;
  end;
  alias c: bank[b].capture do
    assert c.valid & c.pair = l.pair "half write merges without its master read";
  end;
end;

procedure SramAccess(b: Bank; var result: Access);
begin
  undefine result;
  result.valid := false;
  alias l: bank[b].input do
    if !l.valid then return; end;

    if !l.checker then
      Push(b, l.pair, l.operation);
      if l.operation = Half then
        result.valid := true;
        result.pair := l.pair;
      end;
      return;
    end;

    alias h: bank[b].queue[l.pair][0] do
      assert h.valid & h.age = 2 "checker slot finds no master copy two slots old";
      assert h.operation = l.operation "checker slot finds another request at the queue head";
    end;
    Pop(b, l.pair);
    if l.kind = Copy & l.operation = Half then
      Commit(b, l);
    end;
    if !stream then
      front[l.pair].outstanding := front[l.pair].outstanding - 1;
    end;
  end;
end;

-- Stored states stand at an even cycle. The arbiter only sees (cycle + bank)
-- mod 2, so after each cycle we rotate the banks by one, and the state then
-- acts as it would at the next even cycle. The parity rule gives the even
-- banks to pair 0 and the odd banks to pair 1.

procedure Rotate();
var last: BankState;
begin
  last := bank[BANKS - 1];
  for b := BANKS - 1 to 1 by -1 do
    bank[b] := bank[b - 1];
  end;
  bank[0] := last;
  for p: Pair do
    alias f: front[p] do
      if f.skid.valid then f.skid.bank := (f.skid.bank + 1) % BANKS; end;
      for h := 1 to 2 do
        if f.history[h].valid then f.history[h].bank := (f.history[h].bank + 1) % BANKS; end;
      end;
      if f.checker.valid then f.checker.bank := (f.checker.bank + 1) % BANKS; end;
      if f.started then f.next := (f.next + 1) % BANKS; end;
    end;
  end;
end;

-- Swapping the two pairs together with a rotation by one bank is a symmetry
-- as well. We swap when pair 1 holds more work than pair 0, which saves
-- states without changing what is checked.

function Load(p: Pair): 0..31;
begin
  return front[p].outstanding * 4 + (front[p].skid.valid ? 2 : 0) + (front[p].writeSlot ? 1 : 0);
end;

procedure SwapPairs();
var f: Front; q: array [Slot] of Entry;
begin
  f := front[0];
  front[0] := front[1];
  front[1] := f;
  for b: Bank do
    alias k: bank[b] do
      for h := 1 to 3 do
        if k.reserve[h].valid then k.reserve[h].pair := 1 - k.reserve[h].pair; end;
      end;
      if k.crossbar.valid then k.crossbar.pair := 1 - k.crossbar.pair; end;
      if k.input.valid then k.input.pair := 1 - k.input.pair; end;
      if k.sram.valid then k.sram.pair := 1 - k.sram.pair; end;
      if k.capture.valid then k.capture.pair := 1 - k.capture.pair; end;
      q := k.queue[0];
      k.queue[0] := k.queue[1];
      k.queue[1] := q;
    end;
  end;
  Rotate();
end;

-- One clock cycle

procedure Cycle(choice: array [Pair] of Choice; verdict: array [Pair] of Verdict);
var
  request: array [Pair] of Request;
  candidate: array [Pair] of Waiting;
  go: array [Pair] of boolean;
  contended: array [Pair] of boolean;
  slot: array [Bank] of Link;
  result: Access;
begin
  for p: Pair do Present(p, choice[p], request[p]); end;

  -- candidates
  for p: Pair do
    if front[p].skid.valid then
      candidate[p] := front[p].skid;
    else
      undefine candidate[p];
      candidate[p].valid := request[p].valid;
      if request[p].valid then
        candidate[p].bank := request[p].bank;
        candidate[p].operation := request[p].operation;
        candidate[p].age := 0;
        candidate[p].contended := false;
      end;
    end;
  end;
  -- contention by the other pair
  for p: Pair do
    contended[p] := false;
    if candidate[p].valid & candidate[1 - p].valid then
      alias r: bank[candidate[p].bank].reserve do
        contended[p] := candidate[1 - p].bank = candidate[p].bank
                        | (exists h: 1..3 do r[h].valid & r[h].pair = 1 - p end);
      end;
    end;
  end;
  -- The mark needs a candidate of the other pair and, for that candidate,
  -- the bank or a grant of the bank in the three cycles before. So the
  -- latency check covers a read with no candidate of the other pair in its
  -- way and a read whose bank the other pair neither asks for nor was granted.
  -- It is worked out apart from the arbiter's term, so a change of the rule
  -- shows up here.
  for p: Pair do
    if candidate[p].valid & candidate[1 - p].valid then
      alias r: bank[candidate[p].bank].reserve do
        if candidate[1 - p].bank = candidate[p].bank
           | (exists h: 1..3 do r[h].valid & r[h].pair = 1 - p end) then
          candidate[p].contended := true;
        end;
      end;
    end;
  end;

  -- arbiter
  for p: Pair do
    go[p] := false;
    if candidate[p].valid then
      alias r: bank[candidate[p].bank].reserve do
        go[p] := !r[2].valid & !(r[1].valid & r[1].write)
                 & (!contended[p] | candidate[p].bank % 2 = p);
      end;
    end;
  end;
  if go[0] & go[1] then
    assert candidate[0].bank != candidate[1].bank "two grants to one bank";
  end;

  for p: Pair do CheckerPort(p); end;

  -- crossbar slots
  for b: Bank do
    undefine slot[b];
    slot[b].valid := false;
    if bank[b].reserve[2].valid then
      alias q: bank[b].reserve[2].pair do
        assert front[q].checker.valid & front[q].checker.bank = b "reserved slot without its checker entry";
        slot[b].valid := true;
        slot[b].checker := true;
        slot[b].pair := q;
        slot[b].operation := front[q].checker.operation;
        -- A read does the same in the bank whatever its verdict, and a write
        -- that is refused or has lost its checker copy writes nothing, so two
        -- kinds stand for all three.
        if verdict[q] = 0 then
          slot[b].kind := Copy;
        else
          slot[b].kind := Refused;
        end;
        undefine front[q].checker;
        front[q].checker.valid := false;
      end;
    end;
  end;
  for p: Pair do
    if go[p] then
      alias b: candidate[p].bank do
        assert !slot[b].valid "two copies in one bank slot";
        slot[b].valid := true;
        slot[b].checker := false;
        slot[b].pair := p;
        slot[b].operation := candidate[p].operation;
        -- the response leaves 6 cycles after the grant
        if candidate[p].operation = Read & !candidate[p].contended then
          assert candidate[p].age + 6 <= 8 "read answered more than 8 cycles after acceptance without contention";
        end;
      end;
    end;
  end;

  -- bank pipelines
  for b: Bank do
    alias k: bank[b] do
      SramAccess(b, result);
      k.capture := k.sram;
      k.sram := result;
      k.input := k.crossbar;
      k.crossbar := slot[b];
      for p: Pair do
        for s: Slot do
          if k.queue[p][s].valid then k.queue[p][s].age := k.queue[p][s].age + 1; end;
        end;
      end;

      k.reserve[3] := k.reserve[2];
      undefine k.reserve[3].write;
      k.reserve[2] := k.reserve[1];
      undefine k.reserve[1];
      k.reserve[1].valid := false;
    end;
  end;
  for p: Pair do
    front[p].writeSlot := exists b: Bank do
      bank[b].reserve[2].valid & bank[b].reserve[2].pair = p & bank[b].reserve[2].write end;
    if go[p] then
      alias r: bank[candidate[p].bank].reserve[1] do
        r.valid := true;
        r.pair := p;
        r.write := candidate[p].operation != Read;
      end;
    end;
  end;

  -- two read streams
  if stream then
    for p: Pair do
      if front[p].started & !front[1 - p].started then
        assert go[p] "a pair alone on sequential reads is blocked";
      end;
      if front[0].started & front[1].started & !go[p] then
        assert front[p].misses < MISSES "a stream loses too many cycles to find its parity";
        front[p].misses := front[p].misses + 1;
      end;
    end;
    if front[0].started & front[1].started then
      if settle = SETTLE then
        assert go[0] & go[1] "two streams do not settle at one grant a cycle each";
      else
        settle := settle + 1;
      end;
    end;
  end;

  -- skid buffers and skew lines
  for p: Pair do
    alias f: front[p] do
      if go[p] then
        undefine f.skid;
        f.skid.valid := false;
      else
        f.skid := candidate[p];
        if f.skid.valid then
          assert f.skid.age < MAXWAIT "a request waits too long for its bank";
          f.skid.age := f.skid.age + 1;
        end;
      end;
      f.history[2] := f.history[1];
      f.history[1] := request[p];
      f.readyHistory[2] := f.readyHistory[1];
      f.readyHistory[1] := f.ready;
      f.ready := !f.skid.valid;
    end;
  end;

  Rotate();
  if !stream & Load(1) > Load(0) then SwapPairs(); end;
end;

-- Reset, then the first cycle with req_ready high

procedure Reset(s: boolean);
begin
  undefine front;
  undefine bank;
  for p: Pair do
    alias f: front[p] do
      f.ready := true;
      f.skid.valid := false;
      for h := 1 to 2 do
        f.history[h].valid := false;
        f.readyHistory[h] := false;
      end;
      f.checker.valid := false;
      f.outstanding := 0;
      f.writeSlot := false;
      f.started := false;
      f.misses := 0;
    end;
  end;
  for b: Bank do
    alias k: bank[b] do
      k.reserve[1].valid := false;
      k.reserve[2].valid := false;
      k.reserve[3].valid := false;
      k.crossbar.valid := false;
      k.input.valid := false;
      k.sram.valid := false;
      k.capture.valid := false;
      for p: Pair do
        for s: Slot do k.queue[p][s].valid := false; end;
      end;
    end;
  end;
  stream := s;
  settle := 0;
end;

startstate "random traffic"
begin
  Reset(false);
end;

startstate "two read streams"
begin
  Reset(true);
end;

ruleset c0: Choice; v0: Verdict; c1: Choice; v1: Verdict do
  rule "cycle"
    Allowed(0, c0, v0) & Allowed(1, c1, v1)
  ==>
  var choice: array [Pair] of Choice; verdict: array [Pair] of Verdict;
  begin
    choice[0] := c0;
    choice[1] := c1;
    verdict[0] := v0;
    verdict[1] := v1;
    Cycle(choice, verdict);
  end;
end;

-- Properties

cover "two live queue entries of one pair"
  exists b: Bank do exists p: Pair do bank[b].queue[p][DEPTH - 1].valid end end;

cover "half write merges"
  exists b: Bank do bank[b].input.valid & bank[b].input.checker
    & bank[b].input.operation = Half & bank[b].input.kind = Copy end;

cover "uncontended read waits two cycles"
  exists p: Pair do front[p].skid.valid & front[p].skid.operation = Read
    & !front[p].skid.contended & front[p].skid.age = 2 end;

cover "two streams at one grant a cycle"
  stream & settle = SETTLE;
