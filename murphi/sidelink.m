-- Side-link replay, merge and delivery rules of the tracker, at the level of packets and messages.

const
  ENTRIES  : 2;   -- frame buffers (eight in the design)
  FRAMES   : 3;   -- frames the phone sends in one run
  NUMBERS  : 4;   -- frame numbers wrap here (256)
  ROWS     : 2;   -- status table rows, also the window ahead of H (64)
  BEHIND   : 1;   -- numbers behind H taken as duplicates (64)
  BASE     : 2;   -- FRAME_BASE, so that the third frame wraps to number 0
  LEAD     : 3;   -- frames the phone runs ahead of H at most
  RETRY    : 2;   -- request attempts
  RELAYS   : 2;   -- relay copies of one frame at most
  INBUF    : 2;   -- side-link input buffer

type
  entry_t   : 0..ENTRIES-1;
  slot_t    : 0..ENTRIES;       -- ENTRIES: none
  frame_t   : 0..FRAMES-1;
  count_t   : 0..FRAMES;
  ghost_t   : -ROWS..FRAMES-1;  -- frames before the run are negative
  number_t  : 0..NUMBERS-1;
  row_t     : 0..ROWS-1;
  tag_t     : 0..2*FRAMES-1;    -- copy r of frame f has clock tag 2f+r
  seqn_t    : 0..1;
  attempt_t : 0..RETRY;
  relays_t  : 0..RELAYS;
  reach_t   : 0..NUMBERS;
  skip_t    : 0..NUMBERS;
  fill_t    : 0..INBUF;
  place_t   : 0..INBUF-1;

  estate_t  : enum {E_FREE, E_RECEIVING, E_HELD, E_MERGING, E_GOOD};
  fstate_t  : enum {F_EMPTY, F_MERGING, F_GOOD, F_LOST, F_DELIVERED};

  entry_r : record
    state : estate_t;
    tag   : tag_t;        -- phone copy
    seqn  : seqn_t;       -- phone copy
    pass  : boolean;      -- phone copy
    frame : frame_t;      -- ghost: frame whose bits it holds
    sound : boolean;      -- ghost: the bits passed a CRC
  end;

  row_r : record
    number : number_t;
    state  : fstate_t;
    entry  : entry_t;     -- good or merging: copy to deliver
    relay  : entry_t;     -- merging: relay copy
    frame  : ghost_t;     -- ghost
  end;

  answer_r : record
    number : number_t;
    avail  : boolean;
    frame  : frame_t;     -- ghost
  end;

var
  -- TRACKER
  entries     : array [entry_t] of entry_r;
  rows        : array [row_t] of row_r;
  head        : number_t;  -- delivery point H
  reach       : reach_t;   -- frames from H to the latest one named, H included
  named       : boolean;   -- a relay header has named H since H was reached
  skip        : skip_t;    -- frames to release at once, after a frame far ahead
  miss        : record
                  active   : boolean;
                  attempts : attempt_t;
                end;
  last        : record     -- previous phone copy whose header passed
                  valid : boolean;
                  seqn  : seqn_t;
                  pass  : boolean;
                end;
  inbuf       : array [place_t] of answer_r;
  fill        : fill_t;

  -- PHONE AND PRIMARY
  phone_next  : count_t;
  phone_again : boolean;
  primary     : array [frame_t] of record
                  has  : boolean;
                  tag  : tag_t;      -- clock B of the copy it took
                  prev : tag_t;      -- clock P of the frame before, B if unknown
                  left : relays_t;
                  sent : relays_t;
                end;
  quiet       : boolean;   -- phone and primary send nothing more

  -- DSP
  dsp_next    : count_t;   -- ghost: frame expected next

-- HELPERS

function number(f: ghost_t): number_t;
begin
  return (f + NUMBERS + BASE) % NUMBERS;
end;

function dist(origin: number_t; target: number_t): number_t;
begin
  return (target + NUMBERS - origin) % NUMBERS;
end;

function known(n: number_t): boolean;
begin
  return rows[n % ROWS].number = n;
end;

function state_of(n: number_t): fstate_t;
begin
  if known(n) then
    return rows[n % ROWS].state;
  end;
  return F_EMPTY;
end;

function missing(): boolean;
begin
  return state_of(head) = F_EMPTY & reach >= 1;
end;

function lowest_free(): slot_t;
begin
  for e: entry_t do
    if entries[e].state = E_FREE then
      return e;
    end;
  end;
  return ENTRIES;
end;

function free_entries(): slot_t;
var n: slot_t;
begin
  n := 0;
  for e: entry_t do
    if entries[e].state = E_FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Every entry holds a copy, and none is receiving or being merged.
function all_held(): boolean;
begin
  return forall e: entry_t do entries[e].state = E_HELD | entries[e].state = E_GOOD end;
end;

-- A phone copy that passed and waits for its number.
function passed_waiting(): boolean;
begin
  return exists e: entry_t do entries[e].state = E_HELD & entries[e].pass end;
end;

-- Only delivery can then free an entry, so H is released at once, before
-- the next packet. A copy that passed may be H's own, and the requested
-- relay copy of H binds it without an entry, so it holds the release back
-- until a relay header has named H.
function store_blocked(): boolean;
begin
  return missing() & all_held() & (!passed_waiting() | named);
end;

procedure release(e: slot_t);
begin
  if e < ENTRIES then
    undefine entries[e];
    entries[e].state := E_FREE;
  end;
end;

procedure write_row(n: number_t; s: fstate_t; f: ghost_t);
begin
  undefine rows[n % ROWS];
  rows[n % ROWS].number := n;
  rows[n % ROWS].state := s;
  rows[n % ROWS].frame := f;
end;

-- A row that carries a number in the window must be that frame's row.
procedure check_row(n: number_t; f: frame_t);
begin
  if known(n) then
    assert rows[n % ROWS].frame = f "status row of an older frame with the same number";
  end;
end;

procedure settle();
begin
  if miss.active & state_of(head) = F_GOOD then
    undefine miss;
    miss.active := false;
  end;
  if !miss.active & missing() then
    miss.active := true;
    miss.attempts := 0;
  end;
end;

procedure advance();
begin
  head := (head + 1) % NUMBERS;
  named := false;
  dsp_next := dsp_next + 1;
  if reach > 0 then
    reach := reach - 1;
  end;
  if skip > 0 then
    skip := skip - 1;
  end;
  undefine miss;
  miss.active := false;

  -- frames that can no longer be relayed
  if !quiet then
    for f: frame_t do
      if f + BEHIND < dsp_next then
        undefine primary[f];
        primary[f].has := false;
        primary[f].left := 0;
        primary[f].sent := RELAYS;
      end;
    end;
  end;
end;

-- RELAY VERDICT

procedure relay_verdict(f: frame_t; t: tag_t; p: tag_t; kept: boolean; pass: boolean; fit: boolean);
var n: number_t; phone: slot_t; relay: slot_t; at: slot_t; early: slot_t;
begin
  n := number(f);
  if n = head then
    named := true;
  end;
  relay := ENTRIES;
  if kept then
    relay := lowest_free();
    entries[relay].state := E_RECEIVING;
  end;

  -- Only phone copies still waiting for their number are bound: the copy at
  -- B, and copies with the frame's SEQN after P and before B. The copy at B
  -- speaks for the frame if it passed, else the earliest bound one that
  -- passed, else the copy at B. Every other bound copy is freed.
  at := ENTRIES;
  early := ENTRIES;
  for e: entry_t do
    if entries[e].state = E_HELD then
      if entries[e].tag = t then
        at := e;
      elsif p < entries[e].tag & entries[e].tag < t then
        cover "repeat of the frame before held between P and B" entries[e].seqn != f % 2;
        if entries[e].seqn = f % 2 & entries[e].pass then
          if early = ENTRIES then
            early := e;
          elsif entries[e].tag < entries[early].tag then
            early := e;
          end;
        end;
      end;
    end;
  end;
  phone := at;
  if early < ENTRIES then
    if at = ENTRIES then
      phone := early;
    elsif !entries[at].pass then
      phone := early;
    end;
  end;
  cover "copy bound between P and B gives the frame" phone = early & early < ENTRIES;
  for e: entry_t do
    if e != phone & entries[e].state = E_HELD &
       (entries[e].tag = t |
        (p < entries[e].tag & entries[e].tag < t & entries[e].seqn = f % 2)) then
      release(e);
    end;
  end;

  if dist(head, n) >= NUMBERS - BEHIND then
    cover "relay copy behind H" true;
    release(relay);
    release(phone);
  elsif dist(head, n) >= ROWS then
    cover "relay copy far ahead of H" true;
    if dist(head, n) > skip then
      skip := dist(head, n);
    end;
    if dist(head, n) + 1 > reach then
      reach := dist(head, n) + 1;
    end;
    release(relay);
    release(phone);
  else
    check_row(n, f);
    switch state_of(n)
    case F_GOOD, F_LOST, F_MERGING:
      cover "relay copy of a frame already good, lost or merging" true;
      release(relay);
      release(phone);
    case F_EMPTY:
      cover "relay copy of a wrapped number taken" n < BASE;
      if dist(head, n) + 1 > reach then
        reach := dist(head, n) + 1;
      end;
      if phone < ENTRIES & entries[phone].pass then
        write_row(n, F_GOOD, f);
        rows[n % ROWS].entry := phone;
        entries[phone].state := E_GOOD;
        release(relay);
      elsif relay < ENTRIES & pass then
        write_row(n, F_GOOD, f);
        rows[n % ROWS].entry := relay;
        entries[relay].state := E_GOOD;
        entries[relay].frame := f;
        entries[relay].sound := true;
        release(phone);
      elsif phone < ENTRIES & relay < ENTRIES & fit then
        write_row(n, F_MERGING, f);
        rows[n % ROWS].entry := phone;
        rows[n % ROWS].relay := relay;
        entries[phone].state := E_MERGING;
        entries[relay].state := E_MERGING;
        entries[relay].frame := f;
        entries[relay].sound := false;
      else
        write_row(n, F_EMPTY, f);
        release(relay);
        release(phone);
      end;
    else
      error "relay copy of a frame in an unexpected state";
    end;
  end;
end;

-- STARTSTATE

-- H is at BASE, and the rows hold the two frames delivered before it.
startstate "running"
begin
  for e: entry_t do
    undefine entries[e];
    entries[e].state := E_FREE;
  end;
  for r: row_t do
    write_row(number(r - ROWS), F_DELIVERED, r - ROWS);
  end;
  head := BASE;
  named := false;
  reach := 0;
  skip := 0;
  undefine miss;
  miss.active := false;
  undefine last;
  last.valid := false;
  undefine inbuf;
  fill := 0;
  phone_next := 0;
  phone_again := false;
  for f: frame_t do
    undefine primary[f];
    primary[f].has := false;
    primary[f].left := 0;
    primary[f].sent := 0;
  end;
  quiet := false;
  dsp_next := 0;
end;

-- PHONE PACKETS

-- A copy is taken in one step at its verdict. It may have found no free entry
-- at its header although one is free at its verdict, so it can be not kept.
-- While H is missing the last free entry is kept for a relay copy. The phone
-- may send a frame once more, when the primary missed it or when the
-- primary's acknowledgment was lost, and a primary that has the frame
-- ignores the repeat.
ruleset again: boolean; heard: boolean; kept: boolean; relayed: boolean; pass: boolean do
rule "phone copy"
  !quiet & !store_blocked() &
  (again -> (phone_again & phone_next > 0)) &
  (!again -> (phone_next < FRAMES & phone_next < dsp_next + LEAD)) &
  (!heard -> (!pass & !kept)) &
  (kept -> (free_entries() >= 2 | (free_entries() = 1 & !missing())))
==>
var f: frame_t; t: tag_t; e: slot_t;
begin
  assert !(heard & store_blocked()) "copy arrives while H is missing and the store is blocked";
  if again then
    f := phone_next - 1;
    t := 2 * f + 1;
    phone_again := false;
  else
    f := phone_next;
    t := 2 * f;
    phone_next := phone_next + 1;
    phone_again := true;
  end;

  if relayed & !primary[f].has then
    primary[f].has := true;
    primary[f].tag := t;
    primary[f].prev := t;
    if f > 0 then
      if primary[f - 1].has then
        primary[f].prev := primary[f - 1].tag;
      end;
    end;
    primary[f].left := 1;
  end;

  if heard then
    if last.valid & last.seqn = f % 2 & last.pass then
      cover "phone copy dropped as a retransmission" true;
    elsif kept then
      e := lowest_free();
      entries[e].state := E_HELD;
      entries[e].tag := t;
      entries[e].seqn := f % 2;
      entries[e].pass := pass;
      entries[e].frame := f;
      entries[e].sound := pass;
    end;
    last.valid := true;
    last.seqn := f % 2;
    last.pass := pass;
  end;
  settle();
end;
end;

-- RELAY PACKETS

-- Relayed and answered frames stay within BEHIND frames behind H, as they do
-- with 256 numbers in use. The first relay copy of a frame is sent before the
-- phone's next frame but one.
ruleset f: frame_t; kept: boolean; pass: boolean; fit: boolean do
rule "relay copy"
  !quiet & !store_blocked() & primary[f].left > 0 &
  (primary[f].sent = 0 -> phone_next <= f + 2) &
  dsp_next <= f + BEHIND &
  (kept -> lowest_free() < ENTRIES) & (pass -> !fit)
==>
begin
  assert !store_blocked() "copy arrives while H is missing and the store is blocked";
  cover "requested copy of H takes the last entry" kept & f = dsp_next & missing() & free_entries() = 1;
  cover "requested copy of H binds its passed phone copy in a full store"
    !kept & f = dsp_next & missing() & all_held() &
    exists e: entry_t do entries[e].state = E_HELD & entries[e].pass & entries[e].frame = f end;
  primary[f].left := primary[f].left - 1;
  primary[f].sent := primary[f].sent + 1;
  relay_verdict(f, primary[f].tag, primary[f].prev, kept, pass, fit);
  settle();
end;
end;

-- Header lost or relay header failed: nothing is kept or named.
ruleset f: frame_t do
rule "relay copy unheard"
  !quiet & !store_blocked() & primary[f].left > 0 &
  (primary[f].sent = 0 -> phone_next <= f + 2)
==>
begin
  primary[f].left := primary[f].left - 1;
  primary[f].sent := primary[f].sent + 1;
end;
end;

-- MERGE

ruleset r: row_t; pass: boolean do
rule "merge verdict"
  rows[r].state = F_MERGING
==>
var phone: entry_t; relay: entry_t;
begin
  phone := rows[r].entry;
  relay := rows[r].relay;
  assert entries[phone].state = E_MERGING & entries[relay].state = E_MERGING "merge of entries not being merged";
  release(relay);
  cover "merge passed" pass;
  if pass then
    entries[phone].state := E_GOOD;
    entries[phone].sound := true;
    rows[r].state := F_GOOD;
    undefine rows[r].relay;
  else
    release(phone);
    write_row(rows[r].number, F_EMPTY, rows[r].frame);
  end;
  settle();
end;
end;

-- DEADLINES

-- Timers are not counted. A deadline may run out at any time after it starts.
ruleset e: entry_t do
rule "phone copy deadline"
  entries[e].state = E_HELD
==>
begin
  release(e);
  settle();
end;
end;

-- REQUESTS AND ANSWERS

-- The primary's answer enters the input buffer with the request, because only
-- the order of answers against other events matters.
ruleset avail: boolean do
rule "request"
  miss.active & missing() & fill < INBUF & miss.attempts < RETRY &
  (avail & !quiet -> (primary[dsp_next].has &
                      primary[dsp_next].left + primary[dsp_next].sent < RELAYS))
==>
begin
  miss.attempts := miss.attempts + 1;
  if avail & !quiet then
    primary[dsp_next].left := primary[dsp_next].left + 1;
  end;
  inbuf[fill].number := head;
  inbuf[fill].avail := avail;
  inbuf[fill].frame := dsp_next;
  fill := fill + 1;
end;
end;

rule "answer"
  fill > 0
==>
var a: answer_r;
begin
  a := inbuf[0];
  for i: place_t do
    if i + 1 < fill then
      inbuf[i] := inbuf[i + 1];
    end;
  end;
  fill := fill - 1;
  undefine inbuf[fill];

  if !a.avail & dist(head, a.number) < ROWS then
    assert dsp_next + dist(head, a.number) = a.frame "answer names another frame";
    check_row(a.number, a.frame);
    switch state_of(a.number)
    case F_EMPTY:
      write_row(a.number, F_LOST, a.frame);
    case F_LOST:
    case F_GOOD, F_MERGING:
      cover "answer without a copy for a frame good or merging" true;
    else
      error "answer for a frame in an unexpected state";
    end;
  end;
  settle();
end;

-- DELIVERY

rule "deliver"
  state_of(head) = F_GOOD
==>
var e: entry_t;
begin
  check_row(head, dsp_next);
  e := rows[head % ROWS].entry;
  assert entries[e].state = E_GOOD "delivered entry not good";
  assert entries[e].frame = dsp_next "delivered the bits of another frame";
  assert entries[e].sound "delivered bits that passed no CRC";
  release(e);
  write_row(head, F_DELIVERED, dsp_next);
  advance();
  settle();
end;

-- A lost frame writes its row as well, so that no row keeps a number that
-- comes round again. A missing H may go at any time, as at its deadline, and
-- must go while the store is blocked.
rule "deliver lost marker"
  state_of(head) = F_LOST |
  ((miss.active | skip > 0) & state_of(head) = F_EMPTY)
==>
begin
  assert dsp_next < FRAMES "lost marker for a frame never sent";
  write_row(head, F_DELIVERED, dsp_next);
  advance();
  settle();
end;

-- ENVIRONMENT STOPS

function settled(): boolean;
begin
  return quiet & reach = 0 & skip = 0 & forall e: entry_t do entries[e].state = E_FREE end;
end;

rule "quiet"
  !quiet
==>
begin
  quiet := true;
  undefine phone_next;
  undefine phone_again;
  undefine last;
  last.valid := false;
  for f: frame_t do
    undefine primary[f];
  end;
end;

-- A state with no rule enabled is reported as stuck. After quiet every rule
-- makes progress, so every run from there ends in this rule.
rule "settled"
  settled()
==>
begin
end;

-- PROPERTIES

assume "answers stay near H"
  forall i: place_t do i < fill -> dsp_next <= inbuf[i].frame + BEHIND end;

invariant "H follows the DSP"
  head = (dsp_next + BASE) % NUMBERS;

invariant "every entry has one owner"
  forall e: entry_t do
    entries[e].state != E_RECEIVING &
    ((entries[e].state = E_FREE | entries[e].state = E_HELD) ->
       forall r: row_t do
         !((rows[r].state = F_GOOD | rows[r].state = F_MERGING) & rows[r].entry = e) &
         !(rows[r].state = F_MERGING & rows[r].relay = e)
       end) &
    ((entries[e].state = E_GOOD | entries[e].state = E_MERGING) ->
       exists r: row_t do
         (entries[e].state = E_GOOD & rows[r].state = F_GOOD & rows[r].entry = e) |
         (entries[e].state = E_MERGING & rows[r].state = F_MERGING &
          (rows[r].entry = e | rows[r].relay = e))
       end)
  end;

invariant "good rows hold their own frame"
  forall r: row_t do
    rows[r].state = F_GOOD ->
      (entries[rows[r].entry].state = E_GOOD &
       entries[rows[r].entry].frame = rows[r].frame &
       entries[rows[r].entry].sound)
  end;

invariant "merging rows hold their own frame's phone copy"
  forall r: row_t do
    rows[r].state = F_MERGING ->
      (entries[rows[r].entry].state = E_MERGING &
       entries[rows[r].entry].frame = rows[r].frame)
  end;

invariant "rows in the window are their frames"
  forall r: row_t do
    (dist(head, rows[r].number) < ROWS & rows[r].state != F_DELIVERED) ->
      rows[r].frame = dsp_next + dist(head, rows[r].number)
  end;

cover "store full"
  forall e: entry_t do entries[e].state != E_FREE end;

-- The release at once never drops a copy of H that passed before a relay
-- header naming H has had the chance to bind it.
invariant "store blocked while a passed copy of H waits unnamed"
  store_blocked() ->
    (named |
     !exists e: entry_t do
        entries[e].state = E_HELD & entries[e].pass & entries[e].frame = dsp_next
      end);
