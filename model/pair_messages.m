-- Messages between a core pair and the block, with a second pair on two banks

const
  LIMIT: 3;
  ENTRIES: 3;
  INFLIGHT: 3;
  MAXWAIT: 5;

type
  Bank: 0..1;
  Bit: 0..1;
  EntryIndex: 0..ENTRIES-1;
  EntrySearch: 0..ENTRIES;
  RecordIndex: 0..INFLIGHT-1;
  RecordSearch: 0..INFLIGHT;
  Status: 0..3;
  Count: 0..LIMIT;
  Choice: 0..4;
  Fault: 0..1;
  OtherChoice: 0..4;
  Operation: enum { Read, Write };
  Copy: enum { Equal, Mismatch, Missing };
  WindowState: enum { Closed, Open, Last, Reissue };

  Entry: record
    used: boolean;
    operation: Operation;
    bank: Bank;
    todo: boolean;
    landed: boolean;
  end;

  Request: record
    valid: boolean;
    entry: EntryIndex;
    epoch: Bit;
    reissue: boolean;
    window: boolean;
  end;

  Attempt: record
    used: boolean;
    entry: EntryIndex;
    operation: Operation;
    bank: Bank;
    epoch: Bit;
    reissue: boolean;
    coreWindow: boolean;
    blockWindow: boolean;
    blockReissue: boolean;
    opener: boolean;
    skew: 0..2;
    copy: Copy;
    verdict: Status;
    granted: boolean;
    waiting: boolean;
    wait: 0..MAXWAIT;
    age: 0..6;
    early: boolean;
  end;

  Core: record
    program: array [EntryIndex] of Entry;
    size: EntrySearch;
    todo: boolean;
    inflight: RecordSearch;
    request: Request;
    epoch: Bit;
    reissueNext: boolean;
  end;

  PortState: record
    ready: boolean;
    readyHistory: array [1..2] of boolean;
    acceptHistory: array [1..2] of boolean;
    window: WindowState;
    open: boolean;
    count: Count;
  end;

  Expectation: record
    count: Count;
    window: boolean;
    epoch: Bit;
  end;

  OtherRequest: record
    valid: boolean;
    bank: Bank;
    operation: Operation;
  end;

  OtherPair: record
    ready: boolean;
    waiting: OtherRequest;
    recent: array [1..2] of OtherRequest;
  end;

var
  core: Core;
  port: PortState;
  ghost: Expectation;
  attempts: array [RecordIndex] of Attempt;
  other: OtherPair;

-- Lookups

function FreeIndex(): RecordSearch;
begin
  for i: RecordIndex do
    if !attempts[i].used then return i; end;
  end;
  return INFLIGHT;
end;

function Uncompared(i: RecordIndex): boolean;
begin
  return attempts[i].used & !isundefined(attempts[i].skew);
end;

function DueIndex(): RecordSearch;
begin
  for i: RecordIndex do
    if Uncompared(i) then
      if attempts[i].skew = 2 then return i; end;
    end;
  end;
  return INFLIGHT;
end;

function NextTodo(): EntrySearch;
begin
  for e: EntryIndex do
    if core.program[e].used then
      if core.program[e].todo then return e; end;
    end;
  end;
  return ENTRIES;
end;

function Granted(j: RecordIndex; b: Bank): boolean;
begin
  return attempts[j].used & attempts[j].granted & attempts[j].bank = b;
end;

function Blocked(b: Bank): boolean;
begin
  if other.recent[2].valid then
    if other.recent[2].bank = b then return true; end;
  end;
  if other.recent[1].valid then
    if other.recent[1].bank = b & other.recent[1].operation = Write then return true; end;
  end;
  for j: RecordIndex do
    if Granted(j, b) then
      if attempts[j].age = 2 | (attempts[j].age = 1 & attempts[j].operation = Write) then
        return true;
      end;
    end;
  end;
  return false;
end;

function Candidate(): RecordSearch;
begin
  for i: RecordIndex do
    if attempts[i].used then
      if !attempts[i].granted & attempts[i].waiting then return i; end;
    end;
  end;
  for i: RecordIndex do
    if Uncompared(i) then
      if attempts[i].skew = 0 & !attempts[i].granted then return i; end;
    end;
  end;
  return INFLIGHT;
end;

function Allowed(c: Choice; f: Fault; o: OtherChoice): boolean;
begin
  if o > 0 & !other.ready then return false; end;

  if c > 0 then
    if core.request.valid | core.inflight >= INFLIGHT then return false; end;
    if core.todo then
      if c != 1 then return false; end;
    elsif core.size = ENTRIES then
      return false;
    end;
  end;

  return f = 0 | port.acceptHistory[2] | port.readyHistory[2];
end;

-- Core

procedure ClearRequest();
begin
  undefine core.request;
  core.request.valid := false;
end;

procedure Present(c: Choice);
var e: EntrySearch;
begin
  if c = 0 then return; end;

  e := NextTodo();
  if e = ENTRIES then
    e := core.size;
    core.size := e + 1;
    alias n: core.program[e] do
      n.used := true;
      n.landed := false;
      if c <= 2 then n.operation := Read; else n.operation := Write; end;
      n.bank := (c - 1) % 2;
    end;
  end;
  core.program[e].todo := false;
  core.todo := NextTodo() < ENTRIES;

  alias r: core.request do
    r.valid := true;
    r.entry := e;
    r.epoch := core.epoch;
    r.reissue := core.reissueNext;
    r.window := false;
  end;
  core.reissueNext := false;
end;

procedure RetireEntry();
begin
  for e: EntryIndex do
    if e < ENTRIES - 1 then
      core.program[e] := core.program[e + 1];
    end;
  end;
  undefine core.program[ENTRIES - 1];
  core.program[ENTRIES - 1].used := false;
  core.size := core.size - 1;
  core.todo := NextTodo() < ENTRIES;

  for i: RecordIndex do
    if attempts[i].used then
      assert attempts[i].entry > 0 "an attempt outlives its entry";
      attempts[i].entry := attempts[i].entry - 1;
    end;
  end;
  if core.request.valid then
    assert core.request.entry > 0 "the presented request outlives its entry";
    core.request.entry := core.request.entry - 1;
  end;
end;

procedure OpenWindow();
begin
  for j: RecordIndex do
    if attempts[j].used then attempts[j].coreWindow := true; end;
  end;
  if core.request.valid then core.request.window := true; end;

  for e: EntryIndex do
    if core.program[e].used then core.program[e].todo := true; end;
  end;
  core.todo := true;
  core.epoch := 1 - core.epoch;
  core.reissueNext := true;
end;

-- Port front end and arbiter

procedure Accept(var accepted: boolean);
var i: RecordSearch;
begin
  accepted := port.ready & core.request.valid;
  if !accepted then return; end;

  i := FreeIndex();
  assert i < INFLIGHT "attempt table full";
  alias a: attempts[i]; r: core.request; n: core.program[core.request.entry] do
    a.used := true;
    a.entry := r.entry;
    a.operation := n.operation;
    a.bank := n.bank;
    a.epoch := r.epoch;
    a.reissue := r.reissue;
    a.coreWindow := r.window;
    a.blockWindow := false;
    a.blockReissue := false;
    a.opener := false;
    a.skew := 0;
    a.granted := false;
    a.waiting := false;

    if port.window = Open then
      a.blockWindow := true;
    elsif port.window = Last then
      a.blockWindow := true;
      port.window := Reissue;
    elsif port.window = Reissue then
      a.blockReissue := true;
      port.window := Closed;
    end;
  end;
  core.inflight := core.inflight + 1;
  ClearRequest();
end;

procedure CheckRead(b: Bank);
begin
  if other.recent[1].valid & other.recent[1].bank = b then
    assert other.recent[1].operation = Read "a read is granted ahead of a write commit";
  end;
  for j: RecordIndex do
    if Granted(j, b) then
      if attempts[j].operation = Write then
        assert attempts[j].age > 2 "a read is granted ahead of a write commit";
      end;
    end;
  end;
end;

procedure Grant(i: RecordIndex);
begin
  alias a: attempts[i] do
    if a.operation = Read then
      CheckRead(a.bank);
      if isundefined(a.verdict) | a.verdict = 0 then
        a.early := exists e: EntryIndex do
          e < a.entry & core.program[e].used & core.program[e].operation = Write
          & core.program[e].bank = a.bank & !core.program[e].landed end;
      end;
    end;
    a.granted := true;
    a.age := 0;
    a.waiting := false;
    undefine a.wait;
  end;
end;

procedure Arbitrate(o: OtherChoice; var granted: OtherRequest);
var
  own: RecordSearch;
  theirs: OtherRequest;
  bank: Bank;
  go: boolean;
  goOther: boolean;
begin
  own := Candidate();

  if other.waiting.valid then
    theirs := other.waiting;
  else
    undefine theirs;
    theirs.valid := o > 0;
    if o > 0 then
      theirs.bank := (o - 1) % 2;
      if o <= 2 then theirs.operation := Read; else theirs.operation := Write; end;
    end;
  end;

  go := false;
  if own < INFLIGHT then
    bank := attempts[own].bank;
    go := !Blocked(bank) & (!theirs.valid | bank = 0);
  end;
  goOther := false;
  if theirs.valid then
    goOther := !Blocked(theirs.bank) & (own = INFLIGHT | theirs.bank = 1);
  end;
  if go & goOther then
    assert bank != theirs.bank "two grants to one bank";
  end;

  if own < INFLIGHT then
    if go then
      Grant(own);
    elsif !attempts[own].waiting then
      attempts[own].waiting := true;
      attempts[own].wait := 0;
    end;
  end;

  undefine granted;
  granted.valid := false;
  if goOther then
    if theirs.operation = Read then CheckRead(theirs.bank); end;
    granted := theirs;
    undefine other.waiting;
    other.waiting.valid := false;
  else
    other.waiting := theirs;
  end;
end;

-- Compare and retry controller

procedure CountRefusal(var status: Status);
begin
  if port.count < LIMIT then port.count := port.count + 1; end;
  if port.count >= LIMIT then
    status := 3;
  else
    status := 2;
  end;
end;

procedure Expect(var status: Status);
begin
  if ghost.count < LIMIT then ghost.count := ghost.count + 1; end;
  if ghost.count >= LIMIT then status := 3; else status := 2; end;
end;

procedure Compare(i: RecordIndex; c: Copy);
var expected: Status; status: Status;
begin
  alias a: attempts[i]; g: ghost do
    a.copy := c;

    -- expected from the core's epochs
    if g.window & a.epoch = g.epoch then
      expected := 2;
    elsif c != Equal then
      Expect(expected);
      g.window := true;
      g.epoch := a.epoch;
    else
      expected := 0;
      assert !g.window | a.reissue "the first request after a window is not the reissue";
      g.count := 0;
      g.window := false;
      undefine g.epoch;
    end;

    -- retry controller
    if a.blockWindow then
      status := 2;
    elsif c != Equal then
      CountRefusal(status);
      assert port.window = Closed "a counted refusal inside a window";
      port.window := Open;
      port.open := true;
      a.opener := true;
      for j: RecordIndex do
        if Uncompared(j) then
          if attempts[j].skew < 2 then attempts[j].blockWindow := true; end;
        end;
      end;
    else
      status := 0;
      assert port.open = a.blockReissue "the reissue and the open window disagree";
      port.count := 0;
      port.open := false;
    end;

    assert status = expected "verdict differs from the expected status";
    a.verdict := status;
    if status != 0 then undefine a.early; end;
    undefine a.skew;
    undefine a.epoch;
    undefine a.reissue;
    undefine a.blockWindow;
    undefine a.blockReissue;
  end;
end;

procedure LoneChecker();
var status: Status; expected: Status;
begin
  for i: RecordIndex do
    if attempts[i].used & isundefined(attempts[i].skew) then
      assert attempts[i].granted & attempts[i].age >= 3
        "a lone checker response meets or passes a checker response";
    end;
  end;

  if ghost.window then
    expected := 2;
  else
    Expect(expected);
  end;
  if port.open then
    status := 2;
  else
    CountRefusal(status);
  end;
  assert status = expected "lone checker status differs from the expected status";
end;

procedure Checker(f: Fault);
var i: RecordSearch;
begin
  i := DueIndex();
  assert (i < INFLIGHT) = port.acceptHistory[2] "checker copy out of step with its master";
  -- A mismatch and a lone master take one path through the block, except that
  -- a lone master has no checker read. Reads mismatch and writes go without
  -- their checker copy, which covers both at the cost of one branch.
  if i < INFLIGHT then
    if f = 0 then
      Compare(i, Equal);
    elsif attempts[i].operation = Read then
      Compare(i, Mismatch);
    else
      Compare(i, Missing);
    end;
  elsif f = 1 then
    LoneChecker();
  end;
end;

-- Checker slots

procedure CheckWrite(b: Bank);
begin
  for j: RecordIndex do
    if Granted(j, b) then
      if attempts[j].operation = Read then
        assert attempts[j].age >= 2 "a write lands between the two copies of a read";
      end;
    end;
  end;
  if other.recent[1].valid & other.recent[1].bank = b then
    assert other.recent[1].operation != Read "a write lands between the two copies of a read";
  end;
end;

procedure Commit(i: RecordIndex);
begin
  alias a: attempts[i]; program: core.program do
    for e: EntryIndex do
      if e < a.entry & program[e].used then
        if program[e].operation = Write & program[e].bank = a.bank then
          assert program[e].landed "stores to one address land out of program order";
        end;
      end;
    end;
    assert !program[a.entry].landed "a store lands twice";
    program[a.entry].landed := true;
    CheckWrite(a.bank);
  end;
end;

procedure CheckerSlots();
begin
  for i: RecordIndex do
    if attempts[i].used then
      alias a: attempts[i] do
        if a.granted then
          if a.age = 2 then
            if a.copy = Missing then
              a.copy := Mismatch;
            elsif a.operation = Write & a.verdict = 0 then
              Commit(i);
            end;
          end;
        end;
      end;
    end;
  end;

  if other.recent[2].valid then
    if other.recent[2].operation = Write then
      CheckWrite(other.recent[2].bank);
    end;
  end;
end;

-- Master responses

procedure MasterResponse(i: RecordIndex);
var status: Status; counted: boolean;
begin
  for j: RecordIndex do
    if j < i then
      assert !attempts[j].used "master responses out of order";
    end;
  end;

  alias a: attempts[i] do
    status := a.verdict;
    counted := false;
    a.used := false;
    core.inflight := core.inflight - 1;

    if a.coreWindow then
      assert status = 2 "a request in the window is not refused with status 2";
      undefine a.entry;
    elsif status = 0 then
      assert a.entry = 0 "answered out of program order";
      if a.operation = Read then
        assert !a.early "a read passes an older store of its own pair";
      else
        assert core.program[0].landed "a store is answered before it lands";
      end;
      undefine a.entry;
      RetireEntry();
    else
      assert a.copy = Mismatch | a.copy = Missing "a request is refused without a cause";
      assert a.entry = 0 "a refusal of a request that is not the oldest";
      assert !core.reissueNext "a second refusal before the reissue";
      if status = 3 then
        assert port.count = LIMIT "status 3 below the retry limit";
      end;
      if a.operation = Write then
        assert !core.program[0].landed "a refused store lands";
      end;
      counted := true;
      undefine a.entry;
      OpenWindow();
    end;

    assert counted = a.opener "the block and the core disagree on the window";
    if a.opener then
      assert port.window = Open "window closed before its refused response";
      if core.request.valid then
        port.window := Last;
      else
        port.window := Reissue;
      end;
    end;

    undefine a;
    a.used := false;
  end;
end;

procedure Respond();
var answered: boolean;
begin
  answered := false;
  for i: RecordIndex do
    if attempts[i].used then
      if attempts[i].granted then
        if attempts[i].age = 6 then
          assert !answered "two master responses in one cycle";
          answered := true;
          MasterResponse(i);
        end;
      end;
    end;
  end;
end;

-- End of cycle

procedure Advance(accepted: boolean; granted: OtherRequest);
var n: RecordSearch;
begin
  for i: RecordIndex do
    if attempts[i].used then
      alias a: attempts[i] do
        if a.granted then
          a.age := a.age + 1;
        elsif a.waiting then
          assert a.wait < MAXWAIT "a request waits too long for its bank";
          a.wait := a.wait + 1;
        end;
        if Uncompared(i) then a.skew := a.skew + 1; end;
      end;
    end;
  end;

  n := 0;
  for i: RecordIndex do
    if attempts[i].used then
      if n != i then
        attempts[n] := attempts[i];
        undefine attempts[i];
        attempts[i].used := false;
      end;
      n := n + 1;
    end;
  end;

  port.readyHistory[2] := port.readyHistory[1];
  port.readyHistory[1] := port.ready;
  port.acceptHistory[2] := port.acceptHistory[1];
  port.acceptHistory[1] := accepted;
  port.ready := !exists i: RecordIndex do
    attempts[i].used & !attempts[i].granted & attempts[i].waiting end;

  -- The epoch only tells windows apart, so restart it when no request holds one.
  if !ghost.window & !core.request.valid & !exists i: RecordIndex do Uncompared(i) end then
    core.epoch := 0;
  end;

  other.recent[2] := other.recent[1];
  other.recent[1] := granted;
  other.ready := !other.waiting.valid;
end;

-- The arbiter only sees (cycle + bank) mod 2, so a state and its mirror with
-- the banks swapped and the other cycle parity behave alike. We swap the
-- banks after every cycle and so keep every state at an even cycle, where the
-- parity rule gives bank 0 to the pair and bank 1 to the other pair.
procedure Mirror();
begin
  for e: EntryIndex do
    if core.program[e].used then core.program[e].bank := 1 - core.program[e].bank; end;
  end;
  for i: RecordIndex do
    if attempts[i].used then attempts[i].bank := 1 - attempts[i].bank; end;
  end;
  if other.waiting.valid then other.waiting.bank := 1 - other.waiting.bank; end;
  for h := 1 to 2 do
    if other.recent[h].valid then other.recent[h].bank := 1 - other.recent[h].bank; end;
  end;
end;

-- Reset, then the first cycle with req_ready high

startstate "reset"
begin
  undefine core;
  undefine attempts;
  undefine ghost;
  undefine other;
  for e: EntryIndex do core.program[e].used := false; end;
  core.size := 0;
  core.todo := false;
  core.inflight := 0;
  ClearRequest();
  core.epoch := 0;
  core.reissueNext := false;
  for i: RecordIndex do attempts[i].used := false; end;
  port.ready := true;
  for h := 1 to 2 do
    port.readyHistory[h] := false;
    port.acceptHistory[h] := false;
    other.recent[h].valid := false;
  end;
  port.window := Closed;
  port.open := false;
  port.count := 0;
  ghost.count := 0;
  ghost.window := false;
  other.ready := true;
  other.waiting.valid := false;
end;

-- One clock cycle

ruleset c: Choice; f: Fault; o: OtherChoice do
  rule "cycle"
    Allowed(c, f, o)
  ==>
  var accepted: boolean; granted: OtherRequest;
  begin
    Present(c);
    Accept(accepted);
    Arbitrate(o, granted);
    Checker(f);
    CheckerSlots();
    Respond();
    Advance(accepted, granted);
    Mirror();
  end;
end;

-- Properties

cover "refused store with a younger store to its address stalled at the port"
  core.request.valid & core.request.window & port.window = Last
  & core.program[0].used & core.program[0].operation = Write
  & core.program[core.request.entry].operation = Write
  & core.program[core.request.entry].bank = core.program[0].bank;

cover "fault at the retry limit"
  port.count = LIMIT;

cover "lone master copy"
  exists i: RecordIndex do
    attempts[i].used & !isundefined(attempts[i].copy) & attempts[i].copy = Missing end;

cover "pairs meet on one bank"
  exists i: RecordIndex do
    attempts[i].used & !attempts[i].granted & attempts[i].waiting
    & other.recent[1].valid & other.recent[1].bank = attempts[i].bank end;
