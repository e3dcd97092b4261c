-- kromeriz-umq index and log at the level of requests and displacement steps

const
  -- WIDE selects rows of two slots in one row a table, else rows of one slot
  -- in two rows a table. The wide index holds all five keys, so it never
  -- overflows.
  WIDE: false;
  LOG_SLOTS: 5;
  TABLE_ROWS: WIDE ? 1 : 2;
  ROW_SLOTS: WIDE ? 2 : 1;
  STASH_DEPTH: 1;
  KICK_LIMIT: WIDE ? 3 : 1;
  KEYS: 5;
  NONE: LOG_SLOTS;

  -- faulty variant, a new key takes a free slot while the overflow flag is set
  INDEX_NEW_KEYS_IN_OVERFLOW: false;

type
  Key: 0..KEYS - 1;
  Slot: 0..LOG_SLOTS - 1;
  SlotOrNone: 0..LOG_SLOTS;
  Count: 0..LOG_SLOTS;
  Table: 0..1;
  Row: 0..TABLE_ROWS - 1;
  Way: 0..ROW_SLOTS - 1;
  StashEntry: 0..STASH_DEPTH - 1;
  Field: 0..1;

  Phase: enum { IDLE, KICKING, HOMELESS };
  Message: enum { INSERT, EXACT, WILDCARD, OLDEST, KICK, STASH, OVERFLOW };
  Wildcard: enum { ANY_SOURCE, ANY_TAG, ANY_BOTH };
  Method: enum { BY_INDEX, BY_STASH, BY_OVERFLOW_SCAN };

  LogEntry: record
    valid: boolean;
    key: Key;
    link: Slot;
  end;

  -- a key with its chain, in an index slot, a stash entry or in flight
  Owner: record
    key: Key;
    head: Slot;
    tail: Slot;
  end;

  Probe: record
    oldest: boolean;
    any_source: boolean;
    any_tag: boolean;
    context: Field;
    source: Field;
    tag: Field;
  end;

  Where: enum { ABSENT, IN_TABLE, IN_STASH };
  Place: record
    where: Where;
    table: Table;
    way: Way;
    entry: StashEntry;
  end;

  OwnerCount: array [Slot] of 0..KEYS;
  PlaceCount: array [Key] of 0..2 * KEYS;

-- The log is kept relative to its oldest live header, which is always at
-- position 0, and span counts the positions up to the next free one. At this
-- level nothing depends on where the ring starts, so rotated logs are one
-- state.
var
  log: array [Slot] of LogEntry;
  span: Count;
  index: array [Table] of array [Row] of array [Way] of Owner;
  stash: array [StashEntry] of Owner;
  overflow: boolean;

  phase: Phase;
  moving: Owner;
  kicks: 0..KICK_LIMIT;
  landing: Table;

-- Keys 0 to 3 share context 0 and differ in source and tag. Key 4 sits in
-- context 1, where only the oldest-entry probe can take it along with the
-- others.
function ContextOf(k: Key): Field;
begin
  return k = 4 ? 1 : 0;
end;

function SourceOf(k: Key): Field;
begin
  return (k = 1 | k = 3) ? 1 : 0;
end;

function TagOf(k: Key): Field;
begin
  return (k = 2 | k = 3) ? 1 : 0;
end;

-- Key 1 is the only key with its own row in table 1, so a displacement
-- that evicts it ends in a free slot.
function HashRow(k: Key; t: Table): Row;
begin
  if TABLE_ROWS > 1 & t = 1 & k = 1 then
    return 1;
  endif;
  return 0;
end;

function ExactProbe(k: Key): Probe;
var p: Probe;
begin
  p.oldest := false;
  p.any_source := false;
  p.any_tag := false;
  p.context := ContextOf(k);
  p.source := SourceOf(k);
  p.tag := TagOf(k);
  return p;
end;

function Matches(p: Probe; k: Key): boolean;
begin
  return p.oldest
       | (ContextOf(k) = p.context
          & (p.any_source | SourceOf(k) = p.source)
          & (p.any_tag | TagOf(k) = p.tag));
end;

-- reference order, the oldest live header that matches
function OldestMatch(p: Probe): SlotOrNone;
begin
  for s: Slot do
    if log[s].valid then
      if Matches(p, log[s].key) then
        return s;
      endif;
    endif;
  end;
  return NONE;
end;

-- index lookup

function Lookup(k: Key): Place;
var p: Place;
begin
  undefine p;
  p.where := ABSENT;
  for t: Table do
    for w: Way do
      if !isundefined(index[t][HashRow(k, t)][w].key) then
        if index[t][HashRow(k, t)][w].key = k then
          p.where := IN_TABLE;
          p.table := t;
          p.way := w;
        endif;
      endif;
    end;
  end;
  for e: StashEntry do
    if !isundefined(stash[e].key) then
      if stash[e].key = k then
        p.where := IN_STASH;
        p.entry := e;
      endif;
    endif;
  end;
  return p;
end;

function Indexed(k: Key): boolean;
var p: Place;
begin
  if phase != IDLE then
    if moving.key = k then
      return true;
    endif;
  endif;
  p := Lookup(k);
  return p.where != ABSENT;
end;

function OwnerAt(k: Key; p: Place): Owner;
begin
  if p.where = IN_TABLE then
    return index[p.table][HashRow(k, p.table)][p.way];
  endif;
  return stash[p.entry];
end;

procedure SetOwner(k: Key; p: Place; o: Owner);
begin
  if p.where = IN_TABLE then
    index[p.table][HashRow(k, p.table)][p.way] := o;
  else
    stash[p.entry] := o;
  endif;
end;

function FreeWay(k: Key; t: Table): 0..ROW_SLOTS;
begin
  for w: Way do
    if isundefined(index[t][HashRow(k, t)][w].key) then
      return w;
    endif;
  end;
  return ROW_SLOTS;
end;

function StashFree(): 0..STASH_DEPTH;
begin
  for e: StashEntry do
    if isundefined(stash[e].key) then
      return e;
    endif;
  end;
  return STASH_DEPTH;
end;

-- removal

procedure Renumber(var o: Owner);
begin
  if !isundefined(o.key) then
    o.head := o.head - 1;
    o.tail := o.tail - 1;
  endif;
end;

procedure Shift();
begin
  for s: Slot do
    if s < LOG_SLOTS - 1 then
      log[s] := log[s + 1];
      if !isundefined(log[s].link) then
        log[s].link := log[s].link - 1;
      endif;
    endif;
  end;
  undefine log[LOG_SLOTS - 1];
  log[LOG_SLOTS - 1].valid := false;

  for t: Table do
    for r: Row do
      for w: Way do
        Renumber(index[t][r][w]);
      end;
    end;
  end;
  for e: StashEntry do
    Renumber(stash[e]);
  end;
  if phase != IDLE then
    Renumber(moving);
  endif;
  span := span - 1;
end;

procedure Release(s: Slot);
begin
  log[s].valid := false;
  undefine log[s].key;
  undefine log[s].link;

  while span > 0 & !log[0].valid do
    Shift();
  end;

  if span = 0 then
    cover "the overflow flag clears" WIDE | overflow;
    overflow := false;
  endif;
end;

-- Remove header s, which must be the head of its chain when its key is
-- indexed, and log-only otherwise.
procedure Take(s: Slot);
var k: Key; p: Place; o: Owner;
begin
  k := log[s].key;
  p := Lookup(k);
  if p.where = ABSENT then
    if !overflow then
      error "log-only header outside overflow";
    endif;
  else
    o := OwnerAt(k, p);
    if o.head != s then
      error "taken header is not the head of its chain";
    endif;
    if o.head = o.tail then
      undefine o;
    else
      o.head := log[s].link;
    endif;
    SetOwner(k, p, o);
  endif;
  Release(s);
end;

procedure CheckResult(p: Probe; result: SlotOrNone; expected: SlotOrNone);
begin
  if result != NONE then
    if !log[result].valid then
      error "data: result is not a live header";
    endif;
    if !Matches(p, log[result].key) then
      error "data: result does not match the probe";
    endif;
  endif;
  if result = NONE & expected != NONE then
    error "data: probe missed a live match";
  endif;
  if result != expected then
    error "order: result is not the oldest match";
  endif;
end;

-- requests

procedure Insert(k: Key);
var s: Slot; p: Place; o: Owner; w: 0..ROW_SLOTS;
begin
  s := span;
  span := span + 1;
  log[s].valid := true;
  log[s].key := k;
  undefine log[s].link;

  -- existing key joins its chain
  p := Lookup(k);
  if p.where != ABSENT then
    o := OwnerAt(k, p);
    log[o.tail].link := s;
    o.tail := s;
    SetOwner(k, p, o);
    return;
  endif;

  if overflow & !INDEX_NEW_KEYS_IN_OVERFLOW then
    return;
  endif;

  -- new key, first free slot of its two rows
  o.key := k;
  o.head := s;
  o.tail := s;
  for t: Table do
    w := FreeWay(k, t);
    if w < ROW_SLOTS then
      index[t][HashRow(k, t)][w] := o;
      return;
    endif;
  end;

  cover "an insert displaces" true;
  moving := o;
  kicks := 0;
  landing := 0;
  phase := KICKING;
end;

procedure Kick();
var r: Row; w: Way; evicted: Owner; free: 0..ROW_SLOTS;
begin
  r := HashRow(moving.key, landing);
  w := (kicks / 2) % ROW_SLOTS;
  cover "a kick evicts slot 1" ROW_SLOTS = 1 | w = 1;
  evicted := index[landing][r][w];
  index[landing][r][w] := moving;
  kicks := kicks + 1;
  moving := evicted;
  landing := 1 - landing;

  free := FreeWay(moving.key, landing);
  cover "a kick ends in a free slot" WIDE | free < ROW_SLOTS;
  if free < ROW_SLOTS then
    index[landing][HashRow(moving.key, landing)][free] := moving;
    undefine moving;
    undefine kicks;
    undefine landing;
    phase := IDLE;
  elsif kicks = KICK_LIMIT then
    phase := HOMELESS;
  endif;
end;

procedure ToStash();
begin
  cover "a key goes to the stash" true;
  stash[StashFree()] := moving;
  undefine moving;
  undefine kicks;
  undefine landing;
  phase := IDLE;
end;

-- The homeless key leaves the index and its headers become log-only. Their
-- links are never read again, so they are dropped to let states merge.
procedure ToOverflow();
begin
  for i: Slot do
    if log[i].valid then
      if log[i].key = moving.key then
        undefine log[i].link;
      endif;
    endif;
  end;
  overflow := true;
  undefine moving;
  undefine kicks;
  undefine landing;
  phase := IDLE;
end;

procedure Exact(k: Key);
var p: Place; o: Owner; probe: Probe; expected: SlotOrNone;
    result: SlotOrNone; method: Method;
begin
  probe := ExactProbe(k);
  expected := OldestMatch(probe);
  p := Lookup(k);
  if p.where != ABSENT then
    o := OwnerAt(k, p);
    result := o.head;
    method := p.where = IN_TABLE ? BY_INDEX : BY_STASH;
    cover "an exact probe hits the stash" method = BY_STASH;
  elsif overflow then
    result := OldestMatch(probe);
    method := BY_OVERFLOW_SCAN;
  else
    result := NONE;
    method := BY_INDEX;
  endif;

  CheckResult(probe, result, expected);
  cover "an exact probe is resolved by the scan"
    WIDE | (method = BY_OVERFLOW_SCAN & result != NONE);
  if result != NONE then
    Take(result);
  endif;
end;

procedure Scan(probe: Probe);
var result: SlotOrNone;
begin
  result := OldestMatch(probe);
  if probe.oldest & result != NONE then
    if result != 0 then
      error "order: oldest-entry probe did not take the oldest live header";
    endif;
    cover "an oldest-entry probe clears a full span" span = LOG_SLOTS;
  endif;
  if result != NONE then
    Take(result);
  endif;
end;

-- message handler

procedure Receive(m: Message; k: Key; probe: Probe);
begin
  switch phase
  case IDLE:
    switch m
    case INSERT:
      Insert(k);
    case EXACT:
      Exact(k);
    case WILDCARD, OLDEST:
      Scan(probe);
    else
      error "unexpected displacement message while idle";
    endswitch;
  case KICKING:
    if m != KICK then
      error "unexpected message during displacement";
    endif;
    Kick();
  case HOMELESS:
    switch m
    case STASH:
      if StashFree() = STASH_DEPTH then
        error "stash message with the stash full";
      endif;
      ToStash();
    case OVERFLOW:
      if StashFree() != STASH_DEPTH then
        error "overflow message with a free stash entry";
      endif;
      ToOverflow();
    else
      error "unexpected message for a homeless key";
    endswitch;
  endswitch;
end;

-- ready and request rules

function HeaderReady(): boolean;
begin
  return phase = IDLE & span < LOG_SLOTS;
end;

function ProbeReady(): boolean;
begin
  return phase = IDLE;
end;

startstate
begin
  undefine log;
  for s: Slot do
    log[s].valid := false;
  end;
  undefine index;
  undefine stash;
  overflow := false;
  span := 0;
  phase := IDLE;
  undefine moving;
  undefine kicks;
  undefine landing;
end;

ruleset k: Key do
  rule "header"
    HeaderReady()
  ==>
  var probe: Probe;
  begin
    undefine probe;
    Receive(INSERT, k, probe);
  end;

  rule "exact probe"
    ProbeReady()
  ==>
  var probe: Probe;
  begin
    probe := ExactProbe(k);
    Receive(EXACT, k, probe);
  end;
end;

-- Context 1 holds too few keys to tell a wildcard from an exact probe, so
-- wildcards are offered in context 0 only.
ruleset mode: Wildcard; source: Field; tag: Field do
  rule "wildcard probe"
    ProbeReady()
    & (mode != ANY_SOURCE | source = 0)
    & (mode != ANY_TAG | tag = 0)
    & (mode != ANY_BOTH | (source = 0 & tag = 0))
  ==>
  var probe: Probe;
  begin
    probe.oldest := false;
    probe.any_source := mode != ANY_TAG;
    probe.any_tag := mode != ANY_SOURCE;
    probe.context := 0;
    probe.source := source;
    probe.tag := tag;
    Receive(WILDCARD, 0, probe);
  end;
end;

rule "oldest-entry probe"
  ProbeReady()
==>
var probe: Probe;
begin
  undefine probe;
  probe.oldest := true;
  Receive(OLDEST, 0, probe);
end;

-- displacement steps, sent by the index itself

rule "kick"
  !isundefined(moving.key) & !isundefined(kicks)
==>
var probe: Probe;
begin
  undefine probe;
  if kicks < KICK_LIMIT then
    Receive(KICK, 0, probe);
  elsif StashFree() < STASH_DEPTH then
    Receive(STASH, 0, probe);
  else
    Receive(OVERFLOW, 0, probe);
  endif;
end;

-- ownership

function ChainHolds(o: Owner): boolean;
var s: Slot;
begin
  s := o.head;
  for i: 0..LOG_SLOTS - 1 do
    if !log[s].valid then
      return false;
    endif;
    if log[s].key != o.key then
      return false;
    endif;
    if s = o.tail then
      return true;
    endif;
    if log[s].link <= s then
      return false;
    endif;
    s := log[s].link;
  end;
  return false;
end;

procedure CountChain(o: Owner; var n: OwnerCount);
var s: Slot;
begin
  if !isundefined(o.key) then
    s := o.head;
    for i: 0..LOG_SLOTS - 1 do
      n[s] := n[s] + 1;
      if s = o.tail then
        return;
      endif;
      s := log[s].link;
    end;
  endif;
end;

procedure CountPlace(o: Owner; var n: PlaceCount);
begin
  if !isundefined(o.key) then
    n[o.key] := n[o.key] + 1;
  endif;
end;

function Places(): PlaceCount;
var n: PlaceCount;
begin
  for k: Key do
    n[k] := 0;
  end;
  for t: Table do
    for r: Row do
      for w: Way do
        CountPlace(index[t][r][w], n);
      end;
    end;
  end;
  for e: StashEntry do
    CountPlace(stash[e], n);
  end;
  if phase != IDLE then
    CountPlace(moving, n);
  endif;
  return n;
end;

function KeysPlacedOnce(): boolean;
var n: PlaceCount;
begin
  n := Places();
  for k: Key do
    if n[k] > 1 then
      return false;
    endif;
  end;
  return true;
end;

function Owners(): OwnerCount;
var owners: OwnerCount;
begin
  for s: Slot do
    owners[s] := 0;
  end;
  for t: Table do
    for r: Row do
      for w: Way do
        CountChain(index[t][r][w], owners);
      end;
    end;
  end;
  for e: StashEntry do
    CountChain(stash[e], owners);
  end;
  if phase != IDLE then
    CountChain(moving, owners);
  endif;
  return owners;
end;

-- Only evaluated once every chain is known to hold, so the walks end at
-- their tails.
function OwnershipHolds(): boolean;
var owners: OwnerCount; places: PlaceCount;
begin
  owners := Owners();
  places := Places();
  for s: Slot do
    if log[s].valid then
      if owners[s] = 0 then
        if !overflow | places[log[s].key] > 0 then
          return false;
        endif;
      elsif owners[s] > 1 then
        return false;
      endif;
    endif;
  end;
  return true;
end;

function LogOnlyLive(): boolean;
var owners: OwnerCount;
begin
  owners := Owners();
  for s: Slot do
    if log[s].valid & owners[s] = 0 then
      return true;
    endif;
  end;
  return false;
end;

invariant "ownership: each key in at most one place"
  KeysPlacedOnce();

invariant "ownership: chains run oldest first through live headers of their key"
  (forall t: Table do forall r: Row do forall w: Way do
     !isundefined(index[t][r][w].key)
       -> (ChainHolds(index[t][r][w]) & HashRow(index[t][r][w].key, t) = r)
   end end end)
  & (forall e: StashEntry do
       !isundefined(stash[e].key) -> ChainHolds(stash[e])
     end)
  & (phase != IDLE -> ChainHolds(moving));

invariant "log: live headers lie inside the span, the oldest at position 0"
  (forall s: Slot do
     log[s].valid -> s < span
   end)
  & (span > 0 -> log[0].valid);

invariant "ownership: every live header has one owner or is log-only under overflow"
  OwnershipHolds();

invariant "overflow: the flag is clear when the log is empty"
  span = 0 -> (!overflow & forall e: StashEntry do isundefined(stash[e].key) end);

cover "the stash overflows"
  WIDE | overflow;

cover "a log-only header is live"
  WIDE | LogOnlyLive();

liveness "the log can always drain"
  span = 0;
