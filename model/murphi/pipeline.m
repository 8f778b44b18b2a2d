const
  LINES: 2;
  SPARES: 1;
  ROWS: LINES + SPARES;
  VALUES: 2;
  PLACES: 2;
  CORRECTOR_STAGES: 3;
  RETIRED: LINES;
  NONE: LINES + 1;

  -- planted protocol faults for the checker's own test, 0 in the real model
  FAULT: 0;
  FAULT_NO_DRAIN: 1;
  FAULT_DRAIN_E0_ONLY: 2;
  FAULT_HOST_WRITE_NO_CANCEL: 3;
  FAULT_ADMIT_IGNORES_HELD: 4;
  FAULT_READ_AT_E2: 5;
  FAULT_WRITE_ACK_CORRECTED: 6;
  FAULT_OLD_ROW_KEEPS_OWNER: 7;
  FAULT_SPARE_OWNER_UNWRITTEN: 8;
  FAULT_RETIRED_SPARE_REUSED: 9;
  FAULT_BIST_KEEPS_REMAP: 10;

  -- edge choices besides the request (nothing, remap before write-back, scrub read of a row, remap start at a row)
  PICK_NONE: 0;
  PICK_REMAP_FIRST: 1;
  PICK_SCRUB_READ: 2;
  PICK_REMAP_START: 2 + ROWS;

type
  line_t: 0..LINES-1;
  row_t: 0..ROWS-1;
  spare_t: LINES..ROWS;
  value_t: scalarset(VALUES);
  slot_t: 0..PLACES-1;
  owner_t: 0..LINES+1;
  count_t: 0..PLACES;
  stage_t: 1..CORRECTOR_STAGES;
  pick_t: 0..1 + 2 * ROWS;

  -- registers after edges E0, E1 and E2, then after the data-macro access at E3, E4 and E5
  position_t: enum { Q0, Q1, Q2, A1, A2, A3 };

  -- the other bank's claim on the corrector is fixed at the read, which it does not depend on
  outcome_t: enum { Clean, Corrected, Dropped };

  kind_t: enum { Empty, Host, ScrubLine, CopyLine, ReadBackLine };

  entry_t: record
    kind: kind_t;
    slot: slot_t;
    outcome: outcome_t;
  end;

  status_t: enum { Free, InPipe, InCorrector, Queued };

  request_t: record
    status: status_t;
    write: boolean;
    line: line_t;
    data: value_t;
    expected: value_t;
    captured: value_t;
    row: row_t;
    errored: boolean;
    older: array [slot_t] of boolean;
  end;

  host_t: enum { NoRequest, Read, Write };
  user_t: enum { NoUser, HostUser, WriteBackUser, RemapUser, ScrubUser };

  scrub_state_t: enum { ScrubIdle, ScrubReading, ScrubWaitRemap, ScrubHalted };

  remap_state_t: enum {
    RemapIdle, RemapDrain, RemapCopying, RemapCopyWrite, RemapReadBack, RemapCheckingReadBack,
    RemapTableWrite, RemapLogOld, RemapLogSpare
  };

  bist_state_t: enum { BistOff, BistWaiting };

var
  memory: array [row_t] of value_t;
  table: array [line_t] of row_t;
  owner: array [row_t] of owner_t;
  next_spare: spare_t;
  exhausted: boolean;

  pipe: array [position_t] of entry_t;
  corrector: array [stage_t] of entry_t;
  request: array [slot_t] of request_t;
  outstanding: count_t;
  queue: array [slot_t] of slot_t;
  queued: count_t;
  closed_by_remap: boolean;
  closed_by_bist: boolean;

  scrub: record
    state: scrub_state_t;
    armed: boolean;
    row: row_t;
    data: value_t;
    writeback_pending: boolean;
  end;

  remap: record
    state: remap_state_t;
    row: row_t;
    logical: line_t;
    spare: row_t;
    data: value_t;
    recopied: boolean;
  end;

  bist: bist_state_t;

  last_write: array [line_t] of value_t;
  zero: value_t;

function HostAt(position: position_t): boolean;
begin
  return pipe[position].kind = Host;
end;

-- registered closure and the place count, never the request itself
function RequestReady(): boolean;
begin
  if FAULT = FAULT_ADMIT_IGNORES_HELD then
    return !closed_by_remap & !closed_by_bist & outstanding - queued < PLACES;
  end;
  return !closed_by_remap & !closed_by_bist & outstanding < PLACES;
end;

-- copy read only when no accepted request of the bank is before its E3
function Drained(): boolean;
begin
  if FAULT = FAULT_NO_DRAIN then
    return true;
  end;
  if FAULT = FAULT_DRAIN_E0_ONLY then
    return !HostAt(Q0);
  end;
  return !HostAt(Q0) & !HostAt(Q1);
end;

function RemapWantsSlot(): boolean;
begin
  return (remap.state = RemapDrain & Drained()) | remap.state = RemapCopyWrite | remap.state = RemapReadBack;
end;

-- the host owns the slot at its E3, and scrub and remap take the first free one
function SlotUser(pick: pick_t): user_t;
begin
  if HostAt(Q2) then
    return HostUser;
  elsif scrub.writeback_pending & RemapWantsSlot() then
    if pick = PICK_REMAP_FIRST then
      return RemapUser;
    end;
    return WriteBackUser;
  elsif scrub.writeback_pending then
    return WriteBackUser;
  elsif RemapWantsSlot() then
    return RemapUser;
  elsif pick >= PICK_SCRUB_READ & pick < PICK_REMAP_START then
    return ScrubUser;
  end;
  return NoUser;
end;

function SlotReads(user: user_t): boolean;
begin
  switch user
  case HostUser:
    return !request[pipe[Q2].slot].write;
  case RemapUser:
    return remap.state = RemapDrain | remap.state = RemapReadBack;
  case ScrubUser:
    return true;
  else
    return false;
  endswitch;
end;

function PickAllowed(pick: pick_t): boolean;
var
  row: row_t;
begin
  if pick = PICK_NONE then
    return true;
  elsif pick = PICK_REMAP_FIRST then
    return !HostAt(Q2) & scrub.writeback_pending & RemapWantsSlot();
  elsif pick < PICK_REMAP_START then
    return scrub.state = ScrubIdle & !scrub.writeback_pending & remap.state = RemapIdle & bist = BistOff
      & !HostAt(Q2);
  end;
  row := pick - PICK_REMAP_START;
  return scrub.state = ScrubIdle & remap.state = RemapIdle & bist = BistOff & owner[row] < LINES & !exhausted;
end;

function WriteInFlight(line: line_t): boolean;
begin
  return exists p: position_t do
    (p = Q0 | p = Q1 | p = Q2) & pipe[p].kind = Host
    & request[pipe[p].slot].write & request[pipe[p].slot].line = line
  endexists;
end;

procedure ClearEntry(var entry: entry_t);
begin
  undefine entry;
  entry.kind := Empty;
end;

procedure CancelWriteBack(row: row_t);
begin
  if scrub.armed & scrub.row = row then
    scrub.armed := false;
    scrub.writeback_pending := false;
    undefine scrub.row;
    undefine scrub.data;
  end;
end;

procedure Disarm();
begin
  scrub.armed := false;
  scrub.writeback_pending := false;
  undefine scrub.row;
  undefine scrub.data;
end;

procedure Enqueue(s: slot_t);
begin
  cover "a clean response overtakes a corrected read"
    (request[s].write | !request[s].errored)
    & exists t: slot_t do request[s].older[t] & request[t].status = InCorrector endexists;
  if request[s].write | !request[s].errored then
    for t: slot_t do
      assert !request[s].older[t] | request[t].status = Queued | (!request[t].write & request[t].errored)
        "clean responses complete in acceptance order";
    end;
  end;
  request[s].status := Queued;
  queue[queued] := s;
  queued := queued + 1;
end;

procedure Initialize();
begin
  for r: row_t do
    memory[r] := zero;
    if r < LINES then
      owner[r] := r;
    else
      owner[r] := NONE;
    end;
  end;
  for l: line_t do
    table[l] := l;
    last_write[l] := zero;
  end;
  next_spare := LINES;
  exhausted := false;
  undefine scrub;
  scrub.state := ScrubIdle;
  Disarm();
  undefine remap;
  remap.state := RemapIdle;
end;

ruleset initial: value_t do
startstate "power on"
begin
  zero := initial;
  for p: position_t do
    ClearEntry(pipe[p]);
  end;
  for k: stage_t do
    ClearEntry(corrector[k]);
  end;
  for s: slot_t do
    undefine request[s];
    request[s].status := Free;
  end;
  outstanding := 0;
  undefine queue;
  queued := 0;
  closed_by_remap := false;
  closed_by_bist := false;
  bist := BistOff;
  Initialize();
end;
end;

-- remap engine

procedure RemapFinish();
begin
  closed_by_remap := false;
  undefine remap;
  remap.state := RemapIdle;
  if scrub.state = ScrubWaitRemap then
    scrub.state := ScrubIdle;
  end;
end;

procedure RetireSpare();
begin
  cover "spare retired at read-back" true;
  remap.recopied := false;
  owner[remap.spare] := RETIRED;
  if FAULT != FAULT_RETIRED_SPARE_REUSED then
    next_spare := next_spare + 1;
  end;
  if next_spare = ROWS then
    exhausted := true;
    RemapFinish();
  else
    remap.spare := next_spare;
    remap.state := RemapCopyWrite;
  end;
end;

-- lines leaving the corrector and the syndrome register

procedure CorrectorExit(entry: entry_t);
begin
  switch entry.kind
  case Host:
    Enqueue(entry.slot);
  case ScrubLine:
    scrub.writeback_pending := scrub.armed;
    if !scrub.armed then
      Disarm();
    end;
    scrub.state := ScrubIdle;
  case CopyLine:
    remap.state := RemapCopyWrite;
  else
  endswitch;
end;

procedure Syndrome(entry: entry_t);
begin
  switch entry.kind
  case Host:
    if request[entry.slot].errored | (FAULT = FAULT_WRITE_ACK_CORRECTED & request[entry.slot].write) then
      corrector[1] := entry;
      request[entry.slot].status := InCorrector;
    else
      pipe[A3] := entry;
    end;
  case ScrubLine:
    switch entry.outcome
    case Clean:
      scrub.state := ScrubIdle;
    case Corrected:
      corrector[1] := entry;
    case Dropped:
      cover "scrub line dropped" true;
      Disarm();
      scrub.state := ScrubIdle;
    endswitch;
  case CopyLine:
    switch entry.outcome
    case Clean:
      remap.state := RemapCopyWrite;
    case Corrected:
      corrector[1] := entry;
    case Dropped:
      cover "copy line dropped" true;
      undefine remap.data;
      remap.state := RemapDrain;
    endswitch;
  case ReadBackLine:
    if entry.outcome = Clean then
      remap.state := RemapTableWrite;
    elsif !remap.recopied then
      -- the row is copied again before the spare is judged
      cover "spare copied again after its read-back" true;
      remap.recopied := true;
      undefine remap.data;
      remap.state := RemapDrain;
    else
      RetireSpare();
    end;
  else
  endswitch;
end;

-- host access at E3

procedure HostAccess(s: slot_t; outcome: outcome_t);
var
  row: row_t;
begin
  row := request[s].row;
  if request[s].write then
    cover "host write meets a pending write-back" scrub.armed & scrub.row = row;
    memory[row] := request[s].data;
    if FAULT != FAULT_HOST_WRITE_NO_CANCEL then
      CancelWriteBack(row);
    end;
    request[s].errored := false;
  else
    if FAULT != FAULT_READ_AT_E2 then
      request[s].captured := memory[row];
    end;
    assert request[s].captured = request[s].expected "read returns the last write before it";
    request[s].errored := outcome != Clean;
  end;
  undefine request[s].line;
  undefine request[s].row;
  undefine request[s].data;
  undefine request[s].expected;
  undefine request[s].captured;
end;

-- scrub and remap access in a free slot

procedure SideAccess(user: user_t; pick: pick_t; outcome: outcome_t);
var
  row: row_t;
begin
  switch user
  case WriteBackUser:
    cover "write-back lands" true;
    memory[scrub.row] := scrub.data;
    Disarm();
  case ScrubUser:
    row := pick - PICK_SCRUB_READ;
    scrub.state := ScrubReading;
    scrub.armed := outcome != Clean;
    if scrub.armed then
      scrub.row := row;
      scrub.data := memory[row];
    end;
    pipe[A1].kind := ScrubLine;
    pipe[A1].outcome := outcome;
  case RemapUser:
    switch remap.state
    case RemapDrain:
      remap.data := memory[remap.row];
      pipe[A1].kind := CopyLine;
      pipe[A1].outcome := outcome;
      remap.state := RemapCopying;
    case RemapCopyWrite:
      memory[remap.spare] := remap.data;
      CancelWriteBack(remap.spare);
      remap.state := RemapReadBack;
    case RemapReadBack:
      pipe[A1].kind := ReadBackLine;
      pipe[A1].outcome := outcome;
      remap.state := RemapCheckingReadBack;
    else
      error "remap slot use in a state without one";
    endswitch;
  else
  endswitch;
end;

-- table and log ports

procedure RemapPortStep();
begin
  switch remap.state
  case RemapTableWrite:
    if !HostAt(Q0) then
      table[remap.logical] := remap.spare;
      remap.state := RemapLogOld;
    end;
  case RemapLogOld:
    if FAULT != FAULT_OLD_ROW_KEEPS_OWNER then
      owner[remap.row] := RETIRED;
    end;
    remap.state := RemapLogSpare;
  case RemapLogSpare:
    if FAULT != FAULT_SPARE_OWNER_UNWRITTEN then
      owner[remap.spare] := remap.logical;
    end;
    next_spare := next_spare + 1;
    cover "remap done" true;
    RemapFinish();
  else
  endswitch;
end;

procedure RemapStart(row: row_t);
begin
  -- refused when the table does not map the owner to this row
  if table[owner[row]] != row then
    return;
  end;
  if next_spare = ROWS then
    exhausted := true;
    return;
  end;
  closed_by_remap := true;
  remap.state := RemapDrain;
  remap.row := row;
  remap.logical := owner[row];
  remap.spare := next_spare;
  remap.recopied := false;
  scrub.state := ScrubWaitRemap;
end;

procedure Deliver();
var
  head: slot_t;
begin
  head := queue[0];
  for t: slot_t do
    request[t].older[head] := false;
  end;
  undefine request[head];
  request[head].status := Free;
  outstanding := outstanding - 1;
  for i: slot_t do
    if i + 1 < queued then
      queue[i] := queue[i + 1];
    end;
  end;
  queued := queued - 1;
  undefine queue[queued];
end;

procedure Accept(write: boolean; line: line_t; value: value_t);
var
  chosen: slot_t;
  found: boolean;
begin
  found := false;
  for s: slot_t do
    if !found & request[s].status = Free then
      chosen := s;
      found := true;
    end;
  end;
  assert found "a response place is free at acceptance";
  undefine request[chosen];
  request[chosen].status := InPipe;
  request[chosen].write := write;
  request[chosen].line := line;
  if write then
    request[chosen].data := value;
    last_write[line] := value;
  else
    request[chosen].expected := last_write[line];
  end;
  for t: slot_t do
    request[chosen].older[t] := t != chosen & request[t].status != Free;
  end;
  outstanding := outstanding + 1;
  pipe[Q0].kind := Host;
  pipe[Q0].slot := chosen;
end;

-- bist

procedure AbandonLine(var entry: entry_t);
begin
  if entry.kind = ScrubLine | entry.kind = CopyLine | entry.kind = ReadBackLine then
    ClearEntry(entry);
  end;
end;

function BistReady(): boolean;
begin
  return bist = BistWaiting & remap.state = RemapIdle
    & forall s: slot_t do request[s].status = Free | request[s].status = Queued endforall;
end;

-- takes effect before the next edge
rule "bist start"
  bist = BistOff
==>
begin
  closed_by_bist := true;
  bist := BistWaiting;
  undefine scrub;
  scrub.state := ScrubHalted;
  Disarm();
  if remap.state = RemapDrain | remap.state = RemapCopying | remap.state = RemapCopyWrite
     | remap.state = RemapReadBack | remap.state = RemapCheckingReadBack then
    cover "bist abandons a remap" true;
    if FAULT != FAULT_BIST_KEEPS_REMAP then
      RemapFinish();
    end;
  end;
  for p: position_t do
    AbandonLine(pipe[p]);
  end;
  for k: stage_t do
    AbandonLine(corrector[k]);
  end;
end;

-- one clk_core edge; unused choices are held at one value to avoid repeated states

ruleset host: host_t; line: line_t; value: value_t; pick: pick_t; outcome: outcome_t; response_ready: boolean do
  rule "edge"
    (host = NoRequest -> line = 0) & (host != Write -> value = zero)
    & (response_ready -> queued > 0)
    & (host != NoRequest -> RequestReady())
    & PickAllowed(pick)
    & (outcome != Clean -> SlotReads(SlotUser(pick)))
    & (outcome = Dropped -> (SlotUser(pick) = ScrubUser | (SlotUser(pick) = RemapUser & remap.state = RemapDrain)))
    & (BistReady() -> pick = PICK_NONE)
  ==>
  var
    user: user_t;
    bist_ready: boolean;
    port_step: boolean;
    leaving: entry_t;
    entering: count_t;
  begin
    user := SlotUser(pick);
    bist_ready := BistReady();
    port_step := remap.state = RemapTableWrite | remap.state = RemapLogOld | remap.state = RemapLogSpare;
    if FAULT = FAULT_READ_AT_E2 & HostAt(Q1) then
      request[pipe[Q1].slot].captured := memory[request[pipe[Q1].slot].row];
    end;
    cover "copy read held back by a request before its E3" remap.state = RemapDrain & !Drained();
    cover "remap access goes before a pending write-back" pick = PICK_REMAP_FIRST;
    entering := queued;

    leaving := corrector[CORRECTOR_STAGES];
    for k := CORRECTOR_STAGES to 2 by -1 do
      corrector[k] := corrector[k - 1];
    end;
    ClearEntry(corrector[1]);
    CorrectorExit(leaving);

    if HostAt(A3) then
      Enqueue(pipe[A3].slot);
    end;
    ClearEntry(pipe[A3]);
    cover "two responses enter in one edge" queued = entering + 2;
    leaving := pipe[A2];
    pipe[A2] := pipe[A1];
    ClearEntry(pipe[A1]);
    Syndrome(leaving);

    if user = HostUser then
      HostAccess(pipe[Q2].slot, outcome);
      pipe[A1] := pipe[Q2];
    else
      SideAccess(user, pick, outcome);
    end;
    pipe[Q2] := pipe[Q1];
    if HostAt(Q0) then
      request[pipe[Q0].slot].row := table[request[pipe[Q0].slot].line];
    end;
    pipe[Q1] := pipe[Q0];
    if port_step then
      RemapPortStep();
    end;
    ClearEntry(pipe[Q0]);

    if pick >= PICK_REMAP_START then
      RemapStart(pick - PICK_REMAP_START);
    end;
    if response_ready then
      Deliver();
    end;
    if host != NoRequest then
      Accept(host = Write, line, value);
    end;
    if bist_ready then
      cover "bist runs with a response held" queued > 0;
      Initialize();
      bist := BistOff;
      closed_by_bist := false;
    end;
  end;
end;

-- ownership

invariant "table rows distinct"
  forall a: line_t do forall b: line_t do
    a != b -> table[a] != table[b]
  endforall endforall;

invariant "table names the owned row"
  forall line: line_t do
    ((remap.state = RemapLogOld | remap.state = RemapLogSpare) & remap.logical = line)
    | owner[table[line]] = line
  endforall;

invariant "one owned row per line"
  forall line: line_t do forall a: row_t do forall b: row_t do
    (a != b & owner[a] = line) -> owner[b] != line
  endforall endforall endforall;

invariant "unused spares unowned"
  forall r: row_t do
    r >= next_spare -> owner[r] = NONE
  endforall;

-- data

invariant "live row holds the last write"
  forall line: line_t do
    WriteInFlight(line) | memory[table[line]] = last_write[line]
  endforall;

invariant "pending write-back holds the row data"
  scrub.armed -> memory[scrub.row] = scrub.data;

-- progress

-- the pipeline and the corrector move on every edge, so only closures can hang
liveness "port reopens"
  !closed_by_remap & !closed_by_bist;
