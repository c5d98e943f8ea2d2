-- Status-table arbiter and read-modify-write pipeline of the tracker, cycle by cycle.

const
  FRAMES     : 3;   -- frame numbers 0 and 2 share row 0
  ROWS       : 2;   -- status table rows (64)
  SOURCES    : 4;
  MERGES     : 1;   -- events each source raises in one run
  PACKETS    : 1;
  ANSWERS    : 1;
  DELIVERIES : 1;
  WAIT_LIMIT : 7;   -- cycles a merge verdict is counted waiting

type
  frame_t  : 0..FRAMES-1;
  row_t    : 0..ROWS-1;
  source_t : 0..SOURCES-1;   -- arbiter priority, 0 first
  stage_t  : 1..4;
  op_t     : 0..2;
  budget_t : 0..1;
  wait_t   : 0..WAIT_LIMIT;

  fstate_t : enum {F_EMPTY, F_MERGING, F_GOOD, F_LOST, F_DELIVERED};
  access_t : enum {A_NONE, A_READ, A_WRITE};

  row_r : record
    number : frame_t;
    state  : fstate_t;
  end;

  event_r : record
    valid  : boolean;
    source : source_t;
    frame  : frame_t;
    op     : op_t;
    data   : row_r;      -- cycle 3: captured row; cycle 4: row to write
  end;

var
  -- TABLE AND PIPELINE
  table   : array [row_t] of row_r;
  stage   : array [stage_t] of event_r;
  port    : record       -- SRAM input register
              access : access_t;
              row    : row_t;
              data   : row_r;
            end;
  dout    : row_r;       -- SRAM output, read in the cycle after the read

  -- EVENT SOURCES
  pending : array [source_t] of record
              valid : boolean;
              frame : frame_t;
              op    : op_t;
            end;
  budget  : array [source_t] of budget_t;
  waited  : wait_t;      -- merge verdict, which has no back-pressure

  -- REFERENCE
  ref     : array [row_t] of row_r;

-- EVENTS

-- Merge verdict: op 1 passed. Packet verdict: op 0 both failed, 1 merge,
-- 2 good. Answer: op 0 no copy, 1 available. Delivery: the row of H is
-- written as delivered.
function apply(old: row_r; source: source_t; frame: frame_t; op: op_t): row_r;
var new: row_r;
begin
  new := old;
  switch source
  case 0:
    if old.number = frame & old.state = F_MERGING then
      new.state := (op = 1 ? F_GOOD : F_EMPTY);
    end;
  case 1:
    if old.number != frame | old.state = F_EMPTY then
      new.number := frame;
      new.state := (op = 2 ? F_GOOD : (op = 1 ? F_MERGING : F_EMPTY));
    end;
  case 2:
    if op = 0 & (old.number != frame | old.state = F_EMPTY) then
      new.number := frame;
      new.state := F_LOST;
    end;
  case 3:
    new.number := frame;
    new.state := F_DELIVERED;
  end;
  return new;
end;

function busy(r: row_t): boolean;
begin
  return exists k: stage_t do stage[k].valid & stage[k].frame % ROWS = r end;
end;

-- An event in cycle 3 puts its write into the SRAM input register at the
-- coming edge, so no read can be granted in that cycle.
function eligible(s: source_t): boolean;
begin
  return pending[s].valid & !busy(pending[s].frame % ROWS) & !stage[3].valid;
end;

function grant(): source_t;
begin
  for s: source_t do
    if eligible(s) then
      return s;
    end;
  end;
  error "grant without an eligible event";
end;

-- STARTSTATE

startstate "idle"
begin
  table[0].number := 0;
  table[0].state := F_MERGING;
  table[1].number := 1;
  table[1].state := F_EMPTY;
  ref := table;
  for k: stage_t do
    undefine stage[k];
    stage[k].valid := false;
  end;
  undefine port;
  port.access := A_NONE;
  undefine dout;
  for s: source_t do
    undefine pending[s];
    pending[s].valid := false;
  end;
  waited := 0;
  budget[0] := MERGES;
  budget[1] := PACKETS;
  budget[2] := ANSWERS;
  budget[3] := DELIVERIES;
end;

-- EVENTS RAISED IN THIS CYCLE

ruleset s: source_t; f: frame_t; op: op_t do
rule "raise"
  !pending[s].valid & budget[s] > 0 &
  (op = 2 -> s = 1) & (s = 3 -> op = 0)
==>
begin
  pending[s].valid := true;
  pending[s].frame := f;
  pending[s].op := op;
  budget[s] := budget[s] - 1;
end;
end;

-- CLOCK EDGE

rule "edge"
  true
==>
var
  granted : boolean;
  winner  : source_t;
  next    : event_r;
  access  : access_t;
  row     : row_t;
  data    : row_r;
  held    : row_r;
begin
  -- arbiter, cycle 0
  granted := exists s: source_t do eligible(s) end;
  undefine next;
  next.valid := false;
  if granted then
    winner := grant();
    next.valid := true;
    next.source := winner;
    next.frame := pending[winner].frame;
    next.op := pending[winner].op;
  end;

  -- SRAM input register for the coming cycle
  access := A_NONE;
  undefine data;
  if stage[3].valid then
    access := A_WRITE;
    row := stage[3].frame % ROWS;
    data := apply(stage[3].data, stage[3].source, stage[3].frame, stage[3].op);
  end;
  if granted then
    assert access = A_NONE "read and write meet at the SRAM input register";
    access := A_READ;
    row := next.frame % ROWS;
  end;

  -- SRAM, cycles 1 and 4
  -- The reference row holds every event granted before this cycle. It is the
  -- expected value at a write unless a later event for the row is in flight.
  held := dout;
  undefine dout;
  switch port.access
  case A_READ:
    dout := table[port.row];
  case A_WRITE:
    assert stage[4].valid "write without an event in cycle 4";
    if !exists k: stage_t do k < 4 & stage[k].valid & stage[k].frame % ROWS = port.row end then
      assert port.data = ref[port.row] "write differs from the events applied one at a time";
    end;
    table[port.row] := port.data;
  case A_NONE:
  end;

  -- reference, in grant order
  if granted then
    ref[next.frame % ROWS] := apply(ref[next.frame % ROWS], winner, next.frame, next.op);
  end;

  -- pipeline registers
  stage[4] := stage[3];
  if stage[4].valid then
    stage[4].data := data;
  end;
  stage[3] := stage[2];
  if stage[3].valid then
    stage[3].data := held;
  end;
  stage[2] := stage[1];
  stage[1] := next;
  if !stage[4].valid then
    undefine stage[4];
    stage[4].valid := false;
  end;

  undefine port;
  port.access := access;
  if access != A_NONE then
    port.row := row;
  end;
  if access = A_WRITE then
    port.data := data;
  end;

  -- sources
  if pending[0].valid & !(granted & winner = 0) & waited < WAIT_LIMIT then
    waited := waited + 1;
  end;
  if granted then
    undefine pending[winner];
    pending[winner].valid := false;
    if winner = 0 then
      waited := 0;
    end;
  end;
end;

-- NEXT RUN

-- A run ends when every event has been written. The next run starts from the
-- table as it is, so the stuttering check finds an event that is never granted.
rule "next run"
  forall s: source_t do budget[s] = 0 & !pending[s].valid end &
  forall k: stage_t do !stage[k].valid end & port.access = A_NONE
==>
begin
  budget[0] := MERGES;
  budget[1] := PACKETS;
  budget[2] := ANSWERS;
  budget[3] := DELIVERIES;
end;

-- PROPERTIES

invariant "merge verdict granted within 5 cycles"
  waited <= 5;

invariant "table equals the reference when idle"
  (forall k: stage_t do !stage[k].valid end & port.access = A_NONE) -> table = ref;

cover "answer stalled behind a merge verdict for its frame"
  pending[2].valid &
  exists k: stage_t do stage[k].valid & stage[k].source = 0 & stage[k].frame = pending[2].frame end;
