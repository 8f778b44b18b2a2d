const
  LINES: 2;
  SPARES: 1;
  ROWS: LINES + SPARES;
  VALUES: 3;
  SLOTS: 1;
  RETIRED: LINES;
  NONE: LINES + 1;

  -- planted protocol faults for the checker's own test, 0 in the real model
  FAULT: 0;
  FAULT_NO_DRAIN: 1;
  FAULT_HOST_WRITE_NO_CANCEL: 2;
  FAULT_COPY_NO_CANCEL: 3;
  FAULT_SCRUB_WAITS: 4;
  FAULT_TABLE_NO_CANCEL: 5;
  FAULT_OLD_ROW_KEEPS_OWNER: 6;
  FAULT_SPARE_OWNER_UNWRITTEN: 7;
  FAULT_RETIRED_SPARE_REUSED: 8;
  FAULT_CROSSING_UNEXPECTED: 9;
  FAULT_BIST_RESTART_EARLY: 10;

type
  line_t: 0..LINES-1;
  row_t: 0..ROWS-1;
  spare_t: LINES..ROWS;
  value_t: scalarset(VALUES);
  slot_t: 0..SLOTS-1;
  owner_t: 0..LINES+1;
  place_t: 0..SLOTS;

  agent_t: enum { Port, Arbiter, Scrubber, Remap, Corrector, Bist };

  kind_t: enum {
    ScrubRead, WriteBack, WriteBackDone,
    CopyRead, CopyWrite, CopyWriteDone, ReadBack, ReadData,
    Syndrome, Pattern, Drop,
    Close, Drained, Reopen,
    StartRemap, RemapDone, RemapRefused, RemapExhausted, RemapAbandoned,
    Abandon, Abandoned
  };

  message_t: record
    valid: boolean;
    kind: kind_t;
    row: row_t;
    line: line_t;
    data: value_t;
    errored: boolean;
  end;

  stage_t: enum { Free, Accepted, Translated, Correcting, Placed };

  request_t: record
    stage: stage_t;
    write: boolean;
    line: line_t;
    data: value_t;
    row: row_t;
    errored: boolean;
    older: array [slot_t] of boolean;
  end;

  scrub_state_t: enum { ScrubIdle, ScrubWaitRead, ScrubWaitPattern, ScrubWaitRemap, ScrubHalted };

  remap_state_t: enum {
    RemapIdle, RemapWaitDrain, RemapWaitCopyRead, RemapWaitCopyPattern,
    RemapWaitCopyWrite, RemapWaitReadBack, RemapTableWrite, RemapLogWrite
  };

  bist_state_t: enum { BistOff, BistClosing };

var
  memory: array [row_t] of value_t;
  table: array [line_t] of row_t;
  owner: array [row_t] of owner_t;
  next_spare: spare_t;
  exhausted: boolean;

  channel: array [agent_t] of array [agent_t] of message_t;

  request: array [slot_t] of request_t;
  queue: array [slot_t] of slot_t;
  queued: place_t;
  closed_by: array [agent_t] of boolean;
  drain_for: array [agent_t] of boolean;

  armed: boolean;
  armed_row: row_t;
  armed_data: value_t;

  table_writeback: record
    pending: boolean;
    line: line_t;
    row: row_t;
  end;

  scrub: record
    state: scrub_state_t;
    row: row_t;
    buffer_busy: boolean;
    abandoning: boolean;
    forwarded: boolean;
  end;

  remap: record
    state: remap_state_t;
    row: row_t;
    line: line_t;
    spare: row_t;
    data: value_t;
    abandoning: boolean;
    recopied: boolean;
  end;

  bist: record
    state: bist_state_t;
    drained: boolean;
    abandoned: boolean;
  end;

  last_write: array [line_t] of value_t;
  zero: value_t;

procedure Send(destination: agent_t; source: agent_t; kind: kind_t);
begin
  if channel[destination][source].valid then
    error "channel overflow";
  end;
  undefine channel[destination][source];
  channel[destination][source].valid := true;
  channel[destination][source].kind := kind;
end;

procedure Consume(destination: agent_t; source: agent_t);
begin
  undefine channel[destination][source];
  channel[destination][source].valid := false;
end;

function PortOpen(): boolean;
begin
  return !closed_by[Remap] & !closed_by[Bist];
end;

function BeforeAccess(s: slot_t): boolean;
begin
  return request[s].stage = Accepted | request[s].stage = Translated;
end;

function WriteInFlight(line: line_t): boolean;
begin
  return exists s: slot_t do
    BeforeAccess(s) & request[s].write & request[s].line = line
  endexists;
end;

function PortDrained(closer: agent_t): boolean;
begin
  if FAULT = FAULT_NO_DRAIN & closer = Remap then
    return true;
  end;
  if closer = Remap then
    return forall s: slot_t do !BeforeAccess(s) endforall;
  end;
  return forall s: slot_t do request[s].stage = Free | request[s].stage = Placed endforall;
end;

procedure CancelWriteBack(row: row_t);
begin
  if armed & armed_row = row then
    armed := false;
    undefine armed_row;
    undefine armed_data;
  end;
end;

procedure CancelTableWriteBack(line: line_t);
begin
  if table_writeback.pending & table_writeback.line = line & FAULT != FAULT_TABLE_NO_CANCEL then
    table_writeback.pending := false;
    undefine table_writeback.line;
    undefine table_writeback.row;
  end;
end;

procedure Place(s: slot_t);
begin
  request[s].stage := Placed;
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
  armed := false;
  undefine armed_row;
  undefine armed_data;
  table_writeback.pending := false;
  undefine table_writeback.line;
  undefine table_writeback.row;
  undefine scrub.row;
  scrub.state := ScrubIdle;
  scrub.buffer_busy := false;
  scrub.abandoning := false;
  scrub.forwarded := false;
end;

-- values are symmetric, so the value the initialization writes is one of them
ruleset initial: value_t do
startstate "power on"
begin
  zero := initial;
  for d: agent_t do
    for s: agent_t do
      undefine channel[d][s];
      channel[d][s].valid := false;
    end;
    closed_by[d] := false;
    drain_for[d] := false;
  end;
  for s: slot_t do
    undefine request[s];
    request[s].stage := Free;
  end;
  undefine queue;
  queued := 0;
  undefine remap;
  remap.state := RemapIdle;
  remap.abandoning := false;
  bist.state := BistOff;
  bist.drained := false;
  bist.abandoned := false;
  Initialize();
end;
end;

-- request port

function FirstFree(s: slot_t): boolean;
begin
  return request[s].stage = Free & forall t: slot_t do t < s -> request[t].stage != Free endforall;
end;

procedure Accept(s: slot_t; write: boolean; line: line_t);
begin
  undefine request[s];
  request[s].stage := Accepted;
  request[s].write := write;
  request[s].line := line;
  for t: slot_t do
    request[s].older[t] := request[t].stage != Free & t != s;
  end;
end;

ruleset s: slot_t; line: line_t; value: value_t do
  rule "accept write"
    PortOpen() & FirstFree(s)
  ==>
  begin
    Accept(s, true, line);
    request[s].data := value;
    last_write[line] := value;
  end;
end;

ruleset s: slot_t; line: line_t do
  rule "accept read"
    PortOpen() & FirstFree(s)
  ==>
  begin
    Accept(s, false, line);
  end;
end;

ruleset s: slot_t do
  rule "table read"
    request[s].stage = Accepted
    & (forall t: slot_t do request[s].older[t] -> request[t].stage != Accepted endforall)
  ==>
  begin
    request[s].row := table[request[s].line];
    request[s].stage := Translated;
  end;
end;

-- a read may find an upset at any access, so errors are a choice at each read
ruleset s: slot_t; errored: boolean do
  rule "host data access"
    request[s].stage = Translated & (request[s].write -> !errored)
    & (forall t: slot_t do request[s].older[t] -> !BeforeAccess(t) endforall)
  ==>
  var
    row: row_t;
  begin
    row := request[s].row;
    if request[s].write then
      cover "host write meets a pending write-back" armed & armed_row = row;
      memory[row] := request[s].data;
      if FAULT != FAULT_HOST_WRITE_NO_CANCEL then
        CancelWriteBack(row);
      end;
    else
      request[s].errored := errored;
    end;
    undefine request[s].line;
    undefine request[s].row;
    undefine request[s].data;
    if errored then
      request[s].stage := Correcting;
    else
      Place(s);
    end;
  end;
end;

-- host reads win the corrector
ruleset s: slot_t do
  rule "host line corrected"
    request[s].stage = Correcting
  ==>
  begin
    Place(s);
  end;
end;

rule "deliver response"
  queued > 0
==>
var
  head: slot_t;
begin
  head := queue[0];
  for t: slot_t do
    request[t].older[head] := false;
  end;
  undefine request[head];
  request[head].stage := Free;
  for i: slot_t do
    if i + 1 < queued then
      queue[i] := queue[i + 1];
    end;
  end;
  queued := queued - 1;
  undefine queue[queued];
end;

ruleset closer: agent_t do
  rule "report drained"
    drain_for[closer] & PortDrained(closer) & !channel[closer][Port].valid
  ==>
  begin
    drain_for[closer] := false;
    Send(closer, Port, Drained);
  end;
end;

-- closure is held per closer and the port opens when every closer has let go
ruleset source: agent_t do
  rule "port receives"
    channel[Port][source].valid
  ==>
  var
    message: message_t;
  begin
    message := channel[Port][source];
    Consume(Port, source);
    if !(source = Remap | source = Bist) then
      error "port: unexpected sender";
    end;
    switch message.kind
    case Close:
      if closed_by[source] then
        error "port: unexpected close";
      end;
      cover "closure finds a request before its data access" exists s: slot_t do BeforeAccess(s) endexists;
      closed_by[source] := true;
      drain_for[source] := true;
    case Reopen:
      if !closed_by[source] | drain_for[source] then
        error "port: unexpected reopen";
      end;
      closed_by[source] := false;
    else
      error "port: unexpected message";
    endswitch;
  end;
end;

-- data-macro slot arbiter, free slots for scrub and remap

ruleset source: agent_t; errored: boolean do
  rule "arbiter serves free slot"
    channel[Arbiter][source].valid
    & (errored -> (channel[Arbiter][source].kind = ScrubRead | channel[Arbiter][source].kind = CopyRead
                   | channel[Arbiter][source].kind = ReadBack))
  ==>
  var
    message: message_t;
  begin
    message := channel[Arbiter][source];
    Consume(Arbiter, source);
    switch message.kind
    case ScrubRead:
      if source != Scrubber then
        error "arbiter: unexpected scrub read";
      end;
      armed := errored;
      if errored then
        armed_row := message.row;
        armed_data := memory[message.row];
      else
        undefine armed_row;
        undefine armed_data;
      end;
      Send(source, Arbiter, ReadData);
      channel[source][Arbiter].data := memory[message.row];
      channel[source][Arbiter].errored := errored;
    case WriteBack:
      if source != Scrubber then
        error "arbiter: unexpected write-back";
      end;
      cover "write-back lands" armed & armed_row = message.row;
      if armed & armed_row = message.row then
        memory[message.row] := armed_data;
      end;
      armed := false;
      undefine armed_row;
      undefine armed_data;
      Send(source, Arbiter, WriteBackDone);
    case CopyRead, ReadBack:
      if source != Remap then
        error "arbiter: unexpected copy read";
      end;
      Send(source, Arbiter, ReadData);
      channel[source][Arbiter].data := memory[message.row];
      channel[source][Arbiter].errored := errored;
    case CopyWrite:
      if source != Remap then
        error "arbiter: unexpected copy write";
      end;
      cover "copy write meets a pending write-back" armed & armed_row = message.row;
      memory[message.row] := message.data;
      if FAULT != FAULT_COPY_NO_CANCEL then
        CancelWriteBack(message.row);
      end;
      Send(source, Arbiter, CopyWriteDone);
    else
      error "arbiter: unexpected message";
    endswitch;
  end;
end;

-- corrector, taken when a host read of the other bank arrives in the same cycle

ruleset source: agent_t; taken: boolean do
  rule "corrector serves scrub line"
    channel[Corrector][source].valid
  ==>
  begin
    if channel[Corrector][source].kind != Syndrome | !(source = Scrubber | source = Remap) then
      error "corrector: unexpected message";
    end;
    Consume(Corrector, source);
    cover "copy line loses the corrector" taken & source = Remap;
    if !taken then
      Send(source, Corrector, Pattern);
    elsif FAULT != FAULT_SCRUB_WAITS then
      Send(source, Corrector, Drop);
    end;
  end;
end;

-- scrubber, which visits rows in any order and finds an owned row over threshold by free choice

ruleset r: row_t; over_threshold: boolean do
  rule "scrub visits row"
    scrub.state = ScrubIdle & !scrub.abandoning
    & ((over_threshold & owner[r] < LINES & !exhausted) | (!over_threshold & !scrub.buffer_busy))
  ==>
  begin
    scrub.row := r;
    if over_threshold then
      Send(Remap, Scrubber, StartRemap);
      channel[Remap][Scrubber].row := r;
      channel[Remap][Scrubber].line := owner[r];
      scrub.state := ScrubWaitRemap;
    else
      Send(Arbiter, Scrubber, ScrubRead);
      channel[Arbiter][Scrubber].row := r;
      scrub.state := ScrubWaitRead;
    end;
  end;
end;

rule "scrub forwards abandon"
  scrub.abandoning & scrub.state = ScrubWaitRemap & !scrub.forwarded & !channel[Remap][Scrubber].valid
==>
begin
  Send(Remap, Scrubber, Abandon);
  scrub.forwarded := true;
end;

-- the forwarded abandon must be taken before bist can run
rule "scrub reports abandoned"
  scrub.abandoning & scrub.state = ScrubIdle & !scrub.buffer_busy
  & !channel[Remap][Scrubber].valid & !channel[Bist][Scrubber].valid
==>
begin
  Send(Bist, Scrubber, Abandoned);
  scrub.abandoning := false;
  scrub.forwarded := false;
  scrub.state := ScrubHalted;
end;

procedure ScrubDone();
begin
  undefine scrub.row;
  scrub.state := ScrubIdle;
end;

ruleset source: agent_t do
  rule "scrubber receives"
    channel[Scrubber][source].valid
  ==>
  var
    message: message_t;
  begin
    message := channel[Scrubber][source];
    Consume(Scrubber, source);
    if source = Arbiter & message.kind = WriteBackDone then
      if !scrub.buffer_busy then
        error "scrubber: unexpected write-back reply";
      end;
      scrub.buffer_busy := false;
    elsif source = Bist & message.kind = Abandon then
      if scrub.abandoning | scrub.state = ScrubHalted then
        error "scrubber: unexpected abandon";
      end;
      scrub.abandoning := true;
    else
      switch scrub.state
      case ScrubWaitRead:
        if source != Arbiter | message.kind != ReadData then
          error "scrubber: unexpected message while reading";
        end;
        if message.errored & !scrub.abandoning then
          Send(Corrector, Scrubber, Syndrome);
          scrub.state := ScrubWaitPattern;
        else
          ScrubDone();
        end;
      case ScrubWaitPattern:
        if source != Corrector | !(message.kind = Pattern | message.kind = Drop) then
          error "scrubber: unexpected message while correcting";
        end;
        -- a dropped line is read again at a later visit
        if message.kind = Pattern & !scrub.abandoning then
          Send(Arbiter, Scrubber, WriteBack);
          channel[Arbiter][Scrubber].row := scrub.row;
          scrub.buffer_busy := true;
        end;
        ScrubDone();
      case ScrubWaitRemap:
        if source != Remap
           | !(message.kind = RemapDone | message.kind = RemapRefused | message.kind = RemapExhausted
               | (message.kind = RemapAbandoned & scrub.forwarded)) then
          error "scrubber: unexpected message while remapping";
        end;
        ScrubDone();
      else
        error "scrubber: unexpected message";
      endswitch;
    end;
  end;
end;

-- remap engine

function RemapWaiting(): boolean;
begin
  return remap.state = RemapWaitDrain | remap.state = RemapWaitCopyRead | remap.state = RemapWaitCopyPattern
    | remap.state = RemapWaitCopyWrite | remap.state = RemapWaitReadBack;
end;

procedure RemapFinish(reply: kind_t);
begin
  Send(Scrubber, Remap, reply);
  undefine remap;
  remap.state := RemapIdle;
  remap.abandoning := false;
end;

procedure RemapAbandon();
begin
  cover "remap abandoned" true;
  Send(Port, Remap, Reopen);
  RemapFinish(RemapAbandoned);
end;

procedure RemapCopyWrite();
begin
  Send(Arbiter, Remap, CopyWrite);
  channel[Arbiter][Remap].row := remap.spare;
  channel[Arbiter][Remap].data := remap.data;
  remap.state := RemapWaitCopyWrite;
end;

procedure RemapCopyRead();
begin
  undefine remap.data;
  Send(Arbiter, Remap, CopyRead);
  channel[Arbiter][Remap].row := remap.row;
  remap.state := RemapWaitCopyRead;
end;

rule "remap writes table"
  remap.state = RemapTableWrite
==>
begin
  cover "table write meets a pending table write-back"
    table_writeback.pending & table_writeback.line = remap.line;
  table[remap.line] := remap.spare;
  CancelTableWriteBack(remap.line);
  remap.state := RemapLogWrite;
end;

rule "remap writes log and reopens"
  remap.state = RemapLogWrite
==>
begin
  if FAULT != FAULT_OLD_ROW_KEEPS_OWNER then
    owner[remap.row] := RETIRED;
  end;
  if FAULT != FAULT_SPARE_OWNER_UNWRITTEN then
    owner[remap.spare] := remap.line;
  end;
  next_spare := next_spare + 1;
  Send(Port, Remap, Reopen);
  cover "remap done" true;
  RemapFinish(RemapDone);
end;

ruleset source: agent_t do
  -- a new start waits until the port has taken the last release
  rule "remap receives"
    channel[Remap][source].valid
    & !(channel[Remap][source].kind = StartRemap & channel[Port][Remap].valid)
  ==>
  var
    message: message_t;
  begin
    message := channel[Remap][source];
    Consume(Remap, source);
    -- an abandon that crosses the final reply finds the engine idle
    if source = Scrubber & message.kind = Abandon
       & !(FAULT = FAULT_CROSSING_UNEXPECTED & remap.state = RemapIdle) then
      cover "abandon crosses the final remap reply" remap.state = RemapIdle;
      if RemapWaiting() then
        remap.abandoning := true;
      end;
    else
      switch remap.state
      case RemapIdle:
        if source != Scrubber | message.kind != StartRemap then
          error "remap: unexpected message when idle";
        end;
        if table[message.line] != message.row then
          Send(Scrubber, Remap, RemapRefused);
        elsif next_spare = ROWS then
          exhausted := true;
          Send(Scrubber, Remap, RemapExhausted);
        else
          remap.row := message.row;
          remap.line := message.line;
          remap.spare := next_spare;
          remap.recopied := false;
          remap.state := RemapWaitDrain;
          Send(Port, Remap, Close);
        end;
      case RemapWaitDrain:
        if source != Port | message.kind != Drained then
          error "remap: unexpected message while draining";
        end;
        if remap.abandoning then
          RemapAbandon();
        else
          RemapCopyRead();
        end;
      case RemapWaitCopyRead:
        if source != Arbiter | message.kind != ReadData then
          error "remap: unexpected message while copying";
        end;
        if remap.abandoning then
          RemapAbandon();
        else
          remap.data := message.data;
          if message.errored then
            Send(Corrector, Remap, Syndrome);
            remap.state := RemapWaitCopyPattern;
          else
            RemapCopyWrite();
          end;
        end;
      case RemapWaitCopyPattern:
        if source != Corrector | !(message.kind = Pattern | message.kind = Drop) then
          error "remap: unexpected message while correcting";
        end;
        if remap.abandoning then
          RemapAbandon();
        elsif message.kind = Drop then
          RemapCopyRead();
        else
          RemapCopyWrite();
        end;
      case RemapWaitCopyWrite:
        if source != Arbiter | message.kind != CopyWriteDone then
          error "remap: unexpected message while writing the spare";
        end;
        if remap.abandoning then
          RemapAbandon();
        else
          Send(Arbiter, Remap, ReadBack);
          channel[Arbiter][Remap].row := remap.spare;
          remap.state := RemapWaitReadBack;
        end;
      case RemapWaitReadBack:
        if source != Arbiter | message.kind != ReadData then
          error "remap: unexpected message while reading back";
        end;
        if remap.abandoning then
          RemapAbandon();
        elsif !message.errored then
          remap.state := RemapTableWrite;
        elsif !remap.recopied then
          -- the row is copied again before the spare is judged
          cover "spare copied again after its read-back" true;
          remap.recopied := true;
          RemapCopyRead();
        else
          cover "spare retired at read-back" true;
          remap.recopied := false;
          owner[remap.spare] := RETIRED;
          if FAULT != FAULT_RETIRED_SPARE_REUSED then
            next_spare := next_spare + 1;
          end;
          if next_spare = ROWS then
            exhausted := true;
            Send(Port, Remap, Reopen);
            RemapFinish(RemapExhausted);
          else
            remap.spare := next_spare;
            RemapCopyWrite();
          end;
        end;
      else
        error "remap: unexpected message";
      endswitch;
    end;
  end;
end;

-- table scrub, a read that found a correctable entry. Only the remap and the
-- initialization write the table, so a write-back that spans no remap table
-- write changes nothing and the model starts one only during a remap.
ruleset line: line_t do
  rule "scrub reads table entry"
    !table_writeback.pending & RemapWaiting()
  ==>
  begin
    table_writeback.pending := true;
    table_writeback.line := line;
    table_writeback.row := table[line];
  end;
end;

rule "scrub writes table entry back"
  table_writeback.pending
==>
begin
  table[table_writeback.line] := table_writeback.row;
  table_writeback.pending := false;
  undefine table_writeback.line;
  undefine table_writeback.row;
end;

-- bist

rule "bist start"
  bist.state = BistOff & (!channel[Port][Bist].valid | FAULT = FAULT_BIST_RESTART_EARLY)
==>
begin
  bist.state := BistClosing;
  bist.drained := false;
  bist.abandoned := false;
  Send(Port, Bist, Close);
  Send(Scrubber, Bist, Abandon);
end;

ruleset source: agent_t do
  rule "bist receives"
    channel[Bist][source].valid
  ==>
  var
    message: message_t;
  begin
    message := channel[Bist][source];
    Consume(Bist, source);
    if bist.state != BistClosing then
      error "bist: unexpected message";
    end;
    if source = Port & message.kind = Drained & !bist.drained then
      bist.drained := true;
    elsif source = Scrubber & message.kind = Abandoned & !bist.abandoned then
      bist.abandoned := true;
    else
      error "bist: unexpected message while closing";
    end;
  end;
end;

rule "bist runs and initializes"
  bist.state = BistClosing & bist.drained & bist.abandoned
==>
begin
  assert remap.state = RemapIdle "remap abandoned before bist";
  assert forall s: slot_t do request[s].stage = Free | request[s].stage = Placed endforall
    "requests placed before bist";
  cover "bist runs with a response held" queued > 0;
  Initialize();
  bist.state := BistOff;
  bist.drained := false;
  bist.abandoned := false;
  Send(Port, Bist, Reopen);
end;

-- ownership

invariant "table rows distinct"
  forall a: line_t do forall b: line_t do
    a != b -> table[a] != table[b]
  endforall endforall;

invariant "table names the owned row"
  forall line: line_t do
    (remap.state = RemapLogWrite & remap.line = line) | owner[table[line]] = line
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
  armed -> memory[armed_row] = armed_data;

invariant "pending table write-back is current"
  table_writeback.pending -> table[table_writeback.line] = table_writeback.row;

-- progress

liveness "port reopens and block settles"
  PortOpen() & queued = 0
  & (forall s: slot_t do request[s].stage = Free endforall)
  & scrub.state = ScrubIdle & !scrub.buffer_busy & !scrub.abandoning
  & remap.state = RemapIdle & bist.state = BistOff
  & (forall d: agent_t do forall s: agent_t do !channel[d][s].valid endforall endforall);
