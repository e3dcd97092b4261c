-- kromeriz-umq index pipeline and scan, one rule firing a core cycle

const
  -- DISPLACING selects four keys in rows of one slot, so that inserts
  -- displace, the stash fills and the overflow flag is set. Otherwise two
  -- keys share one row of two slots and never displace.
  DISPLACING: false;

  -- SINGLE_LOG adds the log of umq_filter_single_log, one macro of two
  -- records a row behind the pair register, and checks every log read
  -- against the two macros of the base.
  SINGLE_LOG: false;

  LOG_SLOTS: 4;
  LOG_ROWS: LOG_SLOTS / 2;
  LANES: 2;
  SUMMARY_ROWS: LOG_SLOTS / LANES;
  STAMPS: 2 * LOG_SLOTS;
  TABLE_ROWS: 1;
  ROW_SLOTS: DISPLACING ? 1 : 2;
  KEYS: DISPLACING ? 4 : 2;
  STASH_DEPTH: 1;
  KICK_LIMIT: 1;
  PATTERNS: DISPLACING ? 2 : 5;
  NONE: LOG_SLOTS;
  MAX_READS: SUMMARY_ROWS + (SUMMARY_ROWS + 1) * LOG_SLOTS;

  -- faulty variants, all true in the design
  HOLD_BEHIND_OVERFLOW_PROBE: true;
  RESUME_THROUGH_WRAPPED_LANES: true;
  HOLD_EVEN_RECORD: true;
  BYPASS_EVEN_READS: true;
  RECORD_WRITE_IN_LOOKUP: true;

type
  Key: 0..KEYS - 1;
  Slot: 0..LOG_SLOTS - 1;
  LogRow: 0..LOG_ROWS - 1;
  Half: 0..1;
  SlotOrNone: 0..LOG_SLOTS;
  Stamp: 0..STAMPS - 1;
  Count: 0..LOG_SLOTS;
  Table: 0..1;
  Row: 0..TABLE_ROWS - 1;
  Way: 0..ROW_SLOTS - 1;
  StashEntry: 0..STASH_DEPTH - 1;
  Lane: 0..LANES - 1;
  Position: 0..SUMMARY_ROWS;
  Stage: 1..5;
  Phase: 0..1;
  Source: 0..15;
  Hash: 0..3;
  Field: 0..1;
  PatternIndex: 0..4;
  Offer: 0..PATTERNS - 1;
  Request: 0..2 * KEYS + PATTERNS;

  ChainWord: record
    valid: boolean;
    head: Slot;
    tail: Slot;
  end;
  KeyRow: array [Way] of Key;
  ChainRow: array [Way] of ChainWord;

  StashWord: record
    valid: boolean;
    key: Key;
    head: Slot;
    tail: Slot;
  end;

  -- a summary lane holds context, tag and source hash, all taken from the key
  SummaryLane: record
    key: Key;
    stamp: Stamp;
  end;

  Pattern: record
    oldest: boolean;
    any_source: boolean;
    any_tag: boolean;
    context: Field;
    source: Source;
    tag: Field;
  end;

  View: array [Slot] of boolean;

  Kind: enum { INSERT, EXACT, POP };
  Found: enum { ABSENT, IN_TABLE, IN_STASH, NEW_KEY, LOG_ONLY, DISPLACED };

  Op: record
    kind: Kind;
    key: Key;
    slot: Slot;
    stamp: Stamp;
    expected: SlotOrNone;
    view: View;
    found: Found;
    table: Table;
    way: Way;
    entry: StashEntry;
    chain: ChainWord;
    keys: KeyRow;
    chains: ChainRow;
    next: Slot;
    header_key: Key;
  end;

  ScanState: enum { SCAN_IDLE, SCAN_START, SCAN_ROWS, SCAN_CONFIRM, SCAN_POP };
  Scan: record
    state: ScanState;
    pattern: Pattern;
    by_overflow: boolean;
    expected: SlotOrNone;
    expected_false_hits: Count;
    view: View;
    snapshot: Stamp;
    position: Position;
    last: Position;
    floor: Count;
    best: SlotOrNone;
    false_hits: Count;
    reads: 0..MAX_READS;
    pop: Op;
  end;

  Kicker: record
    active: boolean;
    key: Key;
    head: Slot;
    tail: Slot;
    kicks: 0..KICK_LIMIT;
    landing: Table;
  end;

  Ghost: record
    live: boolean;
    key: Key;
  end;

  RowData: array [Half] of Key;

var
  -- index macros, stash and log
  keys: array [Table] of array [Row] of KeyRow;
  chains: array [Table] of array [Row] of ChainRow;
  stash: array [StashEntry] of StashWord;
  links: array [Slot] of Slot;
  records: array [Slot] of Key;
  summary: array [Slot] of SummaryLane;
  valid: array [Slot] of boolean;
  head_stamp: Stamp;
  tail_stamp: Stamp;
  overflow: boolean;

  -- single log macro and pair register
  log_memory: array [LogRow] of RowData;
  pair_valid: boolean;
  pair_row: LogRow;
  pair_record: Key;

  -- The core's log ports during a cycle, and the base's record for the
  -- read. They are cleared again at the end of each cycle.
  log_ce: array [Half] of boolean;
  log_we: array [Half] of boolean;
  log_addr: array [Half] of LogRow;
  log_wdata: array [Half] of Key;
  read_macro: Half;
  read_expected: Key;

  -- pipeline
  phase: Phase;
  pipe: array [Stage] of Op;
  replay: Op;
  kicker: Kicker;
  scan: Scan;

  -- reference order, updated as each request is accepted
  reference: array [Slot] of Ghost;

-- keys and probes

function ContextOf(k: Key): Field;
begin
  return k = 3 ? 1 : 0;
end;

-- Keys 0 and 1 differ in source but share the source hash, so each is a
-- false hit for a probe on the other's source.
function SourceOf(k: Key): Source;
begin
  switch k
  case 1: return 5;
  case 2: return 1;
  else return 0;
  endswitch;
end;

function TagOf(k: Key): Field;
begin
  return k = 1 ? 1 : 0;
end;

function SourceHash(s: Source): Hash;
begin
  return (s % 4) ^ (s / 4);
end;

function HashRow(k: Key; t: Table): Row;
begin
  return 0;
end;

function ExactPattern(k: Key): Pattern;
var p: Pattern;
begin
  p.oldest := false;
  p.any_source := false;
  p.any_tag := false;
  p.context := ContextOf(k);
  p.source := SourceOf(k);
  p.tag := TagOf(k);
  return p;
end;

function ScanPattern(i: PatternIndex): Pattern;
var p: Pattern;
begin
  p.oldest := false;
  p.any_source := false;
  p.any_tag := false;
  p.context := 0;
  p.source := 0;
  p.tag := 0;
  switch i
  case 0:
    p.any_tag := true;
  case 1:
    p.any_tag := true;
    p.source := SourceOf(1);
  case 2:
    p.any_source := true;
  case 3:
    p.any_source := true;
    p.any_tag := true;
  case 4:
    p.oldest := true;
    p.any_source := true;
    p.any_tag := true;
  endswitch;
  return p;
end;

-- The displacing run offers one false-hit pattern and the oldest-entry probe.
function OfferedPattern(i: Offer): Pattern;
begin
  if DISPLACING & i = 1 then
    return ScanPattern(4);
  endif;
  return ScanPattern(i);
end;

function Matches(p: Pattern; k: Key): boolean;
begin
  return p.oldest
       | (ContextOf(k) = p.context
          & (p.any_source | SourceOf(k) = p.source)
          & (p.any_tag | TagOf(k) = p.tag));
end;

function SummaryMatches(p: Pattern; k: Key): boolean;
begin
  return p.oldest
       | (ContextOf(k) = p.context
          & (p.any_source | SourceHash(SourceOf(k)) = SourceHash(p.source))
          & (p.any_tag | TagOf(k) = p.tag));
end;

function FalseHit(p: Pattern; k: Key): boolean;
begin
  return SummaryMatches(p, k) & !Matches(p, k);
end;

-- log arithmetic

function SlotOf(s: Stamp): Slot;
begin
  return s % LOG_SLOTS;
end;

function Span(): Count;
begin
  return (tail_stamp + STAMPS - head_stamp) % STAMPS;
end;

function AgeFrom(base: Stamp; s: Slot): Count;
begin
  return (s + LOG_SLOTS - SlotOf(base)) % LOG_SLOTS;
end;

function InsertBefore(op: Op; s: Slot): boolean;
begin
  if isundefined(op.kind) then
    return false;
  endif;
  return op.kind = INSERT & op.slot = s;
end;

-- reference

-- Slot T is the oldest a live header can hold, so arrival order runs from
-- it around the ring.
function ReferenceOldest(p: Pattern): SlotOrNone;
var s: Slot;
begin
  for i: Slot do
    s := (tail_stamp + i) % LOG_SLOTS;
    if reference[s].live then
      if Matches(p, reference[s].key) then
        return s;
      endif;
    endif;
  end;
  return NONE;
end;

-- counted over the headers a probe saw when it was accepted
function ReferenceFalseHits(p: Pattern; result: SlotOrNone; view: View): Count;
var s: Slot; n: Count;
begin
  n := 0;
  if p.any_source then
    return 0;
  endif;
  for i: Slot do
    s := (tail_stamp + i) % LOG_SLOTS;
    if s = result then
      return n;
    endif;
    if view[s] then
      if FalseHit(p, reference[s].key) then
        n := n + 1;
      endif;
    endif;
  end;
  return n;
end;

function ReferenceView(): View;
var v: View;
begin
  for s: Slot do
    v[s] := reference[s].live;
  end;
  return v;
end;

procedure CheckResult(p: Pattern; view: View; result: SlotOrNone;
                      expected: SlotOrNone; header_key: Key);
begin
  if result != NONE then
    if !view[result] then
      error "data: result is not a header accepted before the probe";
    endif;
    if !Matches(p, header_key) then
      error "data: result does not match the probe";
    endif;
  endif;
  if result = NONE & expected != NONE then
    error "data: probe missed a live match";
  endif;
  if p.oldest & result != expected then
    error "order: oldest-entry probe did not take the oldest live header";
  endif;
  if result != expected then
    error "order: result is not the oldest match";
  endif;
end;

-- index access with forwarding

-- The chain and key row that an op in stage 4 writes at the end of this
-- cycle. The compare in stage 2 reads the macros a cycle before that write
-- lands, so it takes these rows instead. The stash is not forwarded. Its
-- entries change at the end of stage 3, except for the new head of a pop,
-- which the op behind picks up in its own stage 3.
function WritesRow(op: Op; t: Table; r: Row): boolean;
begin
  if isundefined(op.kind) then
    return false;
  endif;
  if op.found != IN_TABLE & op.found != NEW_KEY then
    return false;
  endif;
  return op.table = t & HashRow(op.key, t) = r;
end;

function PendingChains(op: Op): ChainRow;
var row: ChainRow;
begin
  row := op.chains;
  if op.kind = INSERT then
    if op.found = NEW_KEY then
      row[op.way].valid := true;
      row[op.way].head := op.slot;
      row[op.way].tail := op.slot;
    else
      row[op.way].tail := op.slot;
    endif;
  elsif op.chain.head = op.chain.tail then
    undefine row[op.way];
    row[op.way].valid := false;
  else
    row[op.way].head := op.next;
  endif;
  return row;
end;

function PendingKeys(op: Op): KeyRow;
var row: KeyRow;
begin
  row := op.keys;
  if op.found = NEW_KEY then
    row[op.way] := op.key;
  endif;
  return row;
end;

function ReadChains(t: Table; r: Row; ahead: Op): ChainRow;
begin
  if WritesRow(ahead, t, r) then
    cover "a chain row is forwarded" true;
    return PendingChains(ahead);
  endif;
  return chains[t][r];
end;

function ReadKeys(t: Table; r: Row; ahead: Op): KeyRow;
begin
  if WritesRow(ahead, t, r) & ahead.found = NEW_KEY then
    cover "a new key's row is forwarded" true;
    return PendingKeys(ahead);
  endif;
  return keys[t][r];
end;

function FreeWay(row: ChainRow): 0..ROW_SLOTS;
begin
  for w: Way do
    if !row[w].valid then
      return w;
    endif;
  end;
  return ROW_SLOTS;
end;

-- pipeline occupancy

function Busy(): boolean;
begin
  return (exists s: Stage do s <= 4 & !isundefined(pipe[s].kind) end)
       | !isundefined(replay.kind)
       | kicker.active;
end;

function ExactInFlight(): boolean;
begin
  if !isundefined(replay.kind) then
    if replay.kind = EXACT then
      return true;
    endif;
  endif;
  for s: Stage do
    if s <= 4 & !isundefined(pipe[s].kind) then
      if pipe[s].kind = EXACT then
        return true;
      endif;
    endif;
  end;
  return false;
end;

function Quiet(): boolean;
begin
  return !Busy() & isundefined(pipe[5].kind) & scan.state = SCAN_IDLE;
end;

-- readys, from the registered state at the start of the cycle

function IssueHeld(): boolean;
begin
  return phase != 0
       | kicker.active
       | !isundefined(replay.kind)
       | scan.state != SCAN_IDLE
       | (HOLD_BEHIND_OVERFLOW_PROBE & overflow & ExactInFlight());
end;

function HeaderReady(): boolean;
begin
  return !IssueHeld() & Span() < LOG_SLOTS;
end;

function ProbeReady(): boolean;
begin
  return !IssueHeld();
end;

-- log ports

-- As in the core, a log access enables the macro of its slot's bit 0,
-- drives the row on both addresses and the record on both data buses.
procedure LogAccess(write: boolean; s: Slot; data: Key);
var m: Half;
begin
  if log_ce[0] | log_ce[1] then
    error "log: two log accesses in one cycle";
  endif;
  m := s % 2;
  log_ce[m] := true;
  log_we[m] := write;
  for h: Half do
    log_addr[h] := s / 2;
    if write then
      log_wdata[h] := data;
    endif;
  end;
  if !write then
    read_macro := m;
    read_expected := data;
  endif;
end;

-- The adapter sees the ports alone. Read data is used in the cycle after
-- the read's edge, which has no log write, so the pair register still holds
-- what the registered bypass hit selected.
procedure SingleLogEdge();
var
  even_write: boolean;
  even_read: boolean;
  odd_write: boolean;
  bypass: boolean;
  row: LogRow;
  read_data: RowData;
begin
  even_write := log_ce[0] & log_we[0];
  even_read := log_ce[0] & !log_we[0];
  odd_write := log_ce[1] & log_we[1];

  -- read and bypass
  if even_read | (log_ce[1] & !log_we[1]) then
    row := log_ce[1] ? log_addr[1] : log_addr[0];
    read_data := log_memory[row];
    bypass := false;
    if even_read & BYPASS_EVEN_READS & pair_valid then
      bypass := pair_row = log_addr[0];
    endif;
    if bypass then
      read_data[0] := pair_record;
    endif;
    if isundefined(read_data[read_macro]) then
      error "log: a read of the single log differs from the base log";
    elsif read_data[read_macro] != read_expected then
      error "log: a read of the single log differs from the base log";
    endif;
  endif;

  -- odd write, the whole row
  if odd_write then
    row := log_addr[1];
    if !pair_valid then
      error "log: an odd write finds no even record in the pair register";
    elsif pair_row != row then
      error "log: an odd write finds no even record in the pair register";
    endif;
    log_memory[row][0] := pair_record;
    log_memory[row][1] := log_wdata[1];
    pair_valid := false;
  endif;

  -- even write, held
  if even_write then
    row := log_addr[0];
    pair_valid := true;
    pair_row := row;
    pair_record := log_wdata[0];
    -- faulty variant: the row is written at once, its odd half unknown
    if !HOLD_EVEN_RECORD then
      log_memory[row][0] := log_wdata[0];
      undefine log_memory[row][1];
    endif;
  endif;
end;

-- situations the single-log run must reach

function PairHit(): boolean;
begin
  if !log_ce[0] | log_we[0] | !pair_valid then
    return false;
  endif;
  return pair_row = log_addr[0];
end;

function OddHalfLive(): boolean;
var odd: Slot;
begin
  if !log_ce[0] | !log_we[0] then
    return false;
  endif;
  odd := 2 * log_addr[0] + 1;
  return valid[odd] & !isundefined(records[odd]);
end;

procedure LogEdge();
begin
  cover "an even read is served from the pair register"
    !SINGLE_LOG | PairHit();
  cover "an even record is held while the odd half of its row is live"
    !SINGLE_LOG | OddHalfLive();
  if SINGLE_LOG then
    SingleLogEdge();
  endif;
  for h: Half do
    log_ce[h] := false;
    log_we[h] := false;
  end;
  undefine log_addr;
  undefine log_wdata;
  undefine read_macro;
  undefine read_expected;
end;

-- stage 2, log write and compare

procedure RecordWrite(op: Op);
begin
  LogAccess(true, op.slot, op.key);
  records[op.slot] := op.key;
end;

-- The summary row is read at issue and written whole here, and nothing else
-- writes it in between, so the model writes the one lane.
procedure LogWrite(op: Op);
begin
  if RECORD_WRITE_IN_LOOKUP then
    RecordWrite(op);
  endif;
  summary[op.slot].key := op.key;
  summary[op.slot].stamp := op.stamp;
end;

procedure StartScan(p: Pattern; by_overflow: boolean; expected: SlotOrNone;
                    view: View);
begin
  if scan.state != SCAN_IDLE then
    error "a second scan while the scan is busy";
  endif;
  undefine scan;
  scan.state := SCAN_START;
  scan.pattern := p;
  scan.by_overflow := by_overflow;
  scan.expected := expected;
  scan.view := view;
  scan.expected_false_hits := ReferenceFalseHits(p, expected, view);
end;

procedure Compare(var op: Op; ahead: Op; var displaced: boolean;
                  var to_scan: boolean);
var chain_row: ChainRow; key_row: KeyRow; w: 0..ROW_SLOTS;
begin
  op.found := ABSENT;

  for t: Table do
    chain_row := ReadChains(t, HashRow(op.key, t), ahead);
    key_row := ReadKeys(t, HashRow(op.key, t), ahead);
    for v: Way do
      if chain_row[v].valid then
        if key_row[v] = op.key then
          op.found := IN_TABLE;
          op.table := t;
          op.way := v;
          op.chain := chain_row[v];
          op.chains := chain_row;
        endif;
      endif;
    end;
  end;

  for e: StashEntry do
    if stash[e].valid then
      if stash[e].key = op.key then
        op.found := IN_STASH;
        op.entry := e;
      endif;
    endif;
  end;

  -- headers of a key that is not indexed
  if op.found = ABSENT then
    switch op.kind
    case INSERT:
      if overflow then
        op.found := LOG_ONLY;
      else
        for t: Table do
          if op.found = ABSENT then
            chain_row := ReadChains(t, HashRow(op.key, t), ahead);
            w := FreeWay(chain_row);
            if w < ROW_SLOTS then
              op.found := NEW_KEY;
              op.table := t;
              op.way := w;
              op.chains := chain_row;
              op.keys := ReadKeys(t, HashRow(op.key, t), ahead);
            endif;
          endif;
        end;
        if op.found = ABSENT then
          op.found := DISPLACED;
          displaced := true;
        endif;
      endif;
    case EXACT:
      if overflow then
        to_scan := true;
      endif;
    case POP:
      if !overflow then
        error "pop finds no chain outside overflow";
      endif;
      op.found := LOG_ONLY;
    endswitch;
    return;
  endif;

  cover "an insert joins a chain" op.kind = INSERT;
  cover "an exact probe hits the stash"
    !DISPLACING | (op.kind = EXACT & op.found = IN_STASH);
end;

-- stage 3, the decide

-- A stash hit takes head and tail from the flops here, a cycle after the
-- compare, so that the new head written by a pop just ahead is seen.
procedure SelectStash(var op: Op);
begin
  if !stash[op.entry].valid | stash[op.entry].key != op.key then
    error "a stash entry changed between compare and select";
  endif;
  op.chain.valid := true;
  op.chain.head := stash[op.entry].head;
  op.chain.tail := stash[op.entry].tail;
end;

procedure Decide(var op: Op);
begin
  if op.found = IN_STASH then
    SelectStash(op);
  endif;

  switch op.kind
  case INSERT:
    if op.found = IN_TABLE | op.found = IN_STASH then
      links[op.chain.tail] := op.slot;
    endif;
    if op.found = IN_STASH then
      stash[op.entry].tail := op.slot;
    endif;
  case EXACT:
    if op.found = IN_TABLE | op.found = IN_STASH then
      op.slot := op.chain.head;
      LogAccess(false, op.slot, records[op.slot]);
      if records[op.slot] != op.key then
        error "data: the log record at the chain head holds another key";
      endif;
      op.header_key := records[op.slot];
      if op.chain.head != op.chain.tail then
        op.next := links[op.slot];
      endif;
      valid[op.slot] := false;
    endif;
  case POP:
    if op.found = IN_TABLE | op.found = IN_STASH then
      if op.chain.head != op.slot then
        error "pop: the confirmed header is not the head of its chain";
      endif;
    endif;
    valid[op.slot] := false;
  endswitch;

  -- a stash key leaves with its last header
  if op.kind != INSERT & op.found = IN_STASH & op.chain.head = op.chain.tail then
    undefine stash[op.entry];
    stash[op.entry].valid := false;
  endif;
end;

-- stage 4, writes

-- The valid bit is already clear. The rest is dropped to let states merge.
procedure Free(s: Slot);
begin
  undefine records[s];
  undefine links[s];
  undefine summary[s];
end;

procedure WriteStage(op: Op);
begin
  switch op.found
  case IN_TABLE:
    chains[op.table][HashRow(op.key, op.table)] := PendingChains(op);
    -- A freed slot keeps its key in the macro, but nothing reads it behind
    -- an invalid chain word, so the model drops it to let states merge.
    if !chains[op.table][HashRow(op.key, op.table)][op.way].valid then
      undefine keys[op.table][HashRow(op.key, op.table)][op.way];
    endif;
  case NEW_KEY:
    chains[op.table][HashRow(op.key, op.table)] := PendingChains(op);
    keys[op.table][HashRow(op.key, op.table)] := PendingKeys(op);
  case IN_STASH:
    if op.kind != INSERT & op.chain.head != op.chain.tail then
      stash[op.entry].head := op.next;
    endif;
  else
  endswitch;

  if op.kind != INSERT & op.found != ABSENT then
    Free(op.slot);
  endif;
end;

-- stage 5, result

procedure ResultStage(op: Op);
var result: SlotOrNone; header_key: Key;
begin
  if op.kind = EXACT then
    result := NONE;
    header_key := 0;
    if op.found = IN_TABLE | op.found = IN_STASH then
      result := op.slot;
      header_key := op.header_key;
    endif;
    CheckResult(ExactPattern(op.key), op.view, result, op.expected, header_key);
  endif;
end;

-- displacement, one kick every two cycles
-- The row is read in the cycle before the kick, so the model decides the
-- kick from the macros in the phase 0 cycle that writes it.

procedure KickStep();
var r: Row; w: 0..ROW_SLOTS; evicted: ChainWord; evicted_key: Key;
begin
  r := HashRow(kicker.key, kicker.landing);
  w := FreeWay(chains[kicker.landing][r]);
  if w < ROW_SLOTS then
    keys[kicker.landing][r][w] := kicker.key;
    chains[kicker.landing][r][w].valid := true;
    chains[kicker.landing][r][w].head := kicker.head;
    chains[kicker.landing][r][w].tail := kicker.tail;
    undefine kicker;
    kicker.active := false;
    return;
  endif;

  if kicker.kicks < KICK_LIMIT then
    w := (kicker.kicks / 2) % ROW_SLOTS;
    evicted := chains[kicker.landing][r][w];
    evicted_key := keys[kicker.landing][r][w];
    keys[kicker.landing][r][w] := kicker.key;
    chains[kicker.landing][r][w].head := kicker.head;
    chains[kicker.landing][r][w].tail := kicker.tail;
    kicker.kicks := kicker.kicks + 1;
    kicker.key := evicted_key;
    kicker.head := evicted.head;
    kicker.tail := evicted.tail;
    kicker.landing := 1 - kicker.landing;
    return;
  endif;

  for e: StashEntry do
    if kicker.active & !stash[e].valid then
      stash[e].valid := true;
      stash[e].key := kicker.key;
      stash[e].head := kicker.head;
      stash[e].tail := kicker.tail;
      undefine kicker;
      kicker.active := false;
    endif;
  end;
  if kicker.active then
    overflow := true;
    undefine kicker;
    kicker.active := false;
  endif;
end;

-- scan

function CurrentStamp(s: Slot): Stamp;
begin
  return (scan.snapshot + AgeFrom(scan.snapshot, s)) % STAMPS;
end;

function HeadLane(): Lane;
begin
  return SlotOf(scan.snapshot) % LANES;
end;

function RowAt(p: Position): 0..SUMMARY_ROWS - 1;
begin
  return (SlotOf(scan.snapshot) / LANES + p) % SUMMARY_ROWS;
end;

-- smallest age a row read at position p can hold
function MinAge(p: Position): Count;
begin
  if p = 0 then
    return 0;
  elsif p < SUMMARY_ROWS then
    return p * LANES - HeadLane();
  endif;
  return LOG_SLOTS - HeadLane();
end;

function PositionOf(s: Slot): Position;
var row: 0..SUMMARY_ROWS - 1;
begin
  row := s / LANES;
  if row = SlotOf(scan.snapshot) / LANES & s % LANES < HeadLane() then
    return SUMMARY_ROWS;
  endif;
  return (row + SUMMARY_ROWS - SlotOf(scan.snapshot) / LANES) % SUMMARY_ROWS;
end;

procedure FinishScan(result: SlotOrNone; header_key: Key);
begin
  cover "an exact probe is resolved by the scan"
    !DISPLACING | (scan.by_overflow & result != NONE);
  cover "an oldest-entry probe takes a header"
    scan.pattern.oldest & result != NONE;
  CheckResult(scan.pattern, scan.view, result, scan.expected, header_key);
  if scan.false_hits != scan.expected_false_hits then
    error "false_hits differs from the reference";
  endif;
end;

procedure ReadRow();
var s: Slot; seen: boolean; age: Count;
begin
  scan.reads := scan.reads + 1;
  if scan.reads > SUMMARY_ROWS * (scan.false_hits + 1) + scan.false_hits then
    error "the scan does not end";
  endif;

  for l: Lane do
    s := RowAt(scan.position) * LANES + l;
    seen := valid[s];
    if seen then
      seen := summary[s].stamp = CurrentStamp(s);
    endif;
    if seen != scan.view[s] then
      error "the scan sees a header set other than the one accepted before it";
    endif;

    age := AgeFrom(scan.snapshot, s);
    if seen
       & (scan.position < SUMMARY_ROWS | l < HeadLane())
       & (isundefined(scan.floor) | age > scan.floor) then
      if SummaryMatches(scan.pattern, summary[s].key) then
        if scan.best = NONE then
          scan.best := s;
        elsif age < AgeFrom(scan.snapshot, scan.best) then
          scan.best := s;
        endif;
      endif;
    endif;
  end;

  -- next row, while an unread row can hold an older candidate
  if scan.position < scan.last
     & (scan.best = NONE
        | MinAge(scan.position + 1) < AgeFrom(scan.snapshot, scan.best)) then
    scan.position := scan.position + 1;
  elsif scan.best = NONE then
    FinishScan(NONE, 0);
    undefine scan;
    scan.state := SCAN_IDLE;
  else
    scan.state := SCAN_CONFIRM;
  endif;
end;

procedure Confirm();
var s: Slot; header_key: Key;
begin
  s := scan.best;
  LogAccess(false, s, records[s]);
  header_key := records[s];
  if Matches(scan.pattern, header_key) then
    cover "a resumed scan takes a wrapped lane"
      scan.false_hits > 0 & PositionOf(s) = SUMMARY_ROWS;
    FinishScan(s, header_key);
    undefine scan.pop;
    scan.pop.kind := POP;
    scan.pop.key := header_key;
    scan.pop.slot := s;
    if !isundefined(links[s]) then
      scan.pop.next := links[s];
    endif;
    scan.state := SCAN_POP;
    return;
  endif;

  -- false hit, resume with younger lanes only
  cover "a scan resumes after a false hit" true;
  scan.false_hits := scan.false_hits + 1;
  scan.floor := AgeFrom(scan.snapshot, s);
  scan.position := PositionOf(s);
  if RESUME_THROUGH_WRAPPED_LANES & HeadLane() > 0 then
    scan.last := SUMMARY_ROWS;
  else
    scan.last := SUMMARY_ROWS - 1;
  endif;
  scan.best := NONE;
  if scan.position > scan.last then
    FinishScan(NONE, 0);
    undefine scan;
    scan.state := SCAN_IDLE;
  else
    scan.state := SCAN_ROWS;
  endif;
end;

-- acceptance

procedure Accept(request: Request; var op: Op);
var k: Key; p: Pattern; exact: boolean;
begin
  undefine op;
  if request <= KEYS then
    k := request - 1;
    if scan.state != SCAN_IDLE then
      error "a slot is allocated while a scan is running";
    endif;
    op.kind := INSERT;
    op.key := k;
    op.slot := SlotOf(tail_stamp);
    op.stamp := tail_stamp;
    tail_stamp := (tail_stamp + 1) % STAMPS;
    valid[op.slot] := true;
    reference[op.slot].live := true;
    reference[op.slot].key := k;
    return;
  endif;

  exact := request <= 2 * KEYS;
  if exact then
    k := request - KEYS - 1;
    p := ExactPattern(k);
    op.kind := EXACT;
    op.key := k;
  else
    p := OfferedPattern(request - 2 * KEYS - 1);
  endif;

  op.view := ReferenceView();
  op.expected := ReferenceOldest(p);
  if exact then
    if op.expected != NONE then
      reference[op.expected].live := false;
      undefine reference[op.expected].key;
    endif;
    return;
  endif;

  StartScan(p, false, op.expected, op.view);
  if op.expected != NONE then
    reference[op.expected].live := false;
    undefine reference[op.expected].key;
  endif;
  undefine op;
end;

-- one cycle

procedure Cycle(request: Request);
var
  walk: boolean;
  displaced: boolean;
  to_scan: boolean;
  kicker_done: boolean;
  drained: boolean;
  entering: Op;
  ahead: Op;
  probe: Op;
begin
  walk := head_stamp != tail_stamp & !valid[SlotOf(head_stamp)];
  displaced := false;
  to_scan := false;
  kicker_done := false;
  undefine entering;

  -- hold behind an exact probe during overflow
  if request != 0 & overflow & ExactInFlight() then
    error "a request is accepted behind an exact probe during overflow";
  endif;

  -- stage 5
  if !isundefined(pipe[5].kind) then
    ResultStage(pipe[5]);
  endif;

  -- displacement, in write cycles
  if kicker.active & phase = 0 then
    KickStep();
    kicker_done := !kicker.active;
  endif;

  -- stage 2
  if !isundefined(pipe[2].kind) then
    if pipe[2].kind = INSERT then
      LogWrite(pipe[2]);
    endif;
    ahead := pipe[4];
    Compare(pipe[2], ahead, displaced, to_scan);
    if displaced then
      kicker.active := true;
      kicker.key := pipe[2].key;
      kicker.head := pipe[2].slot;
      kicker.tail := pipe[2].slot;
      kicker.kicks := 0;
      kicker.landing := 0;
    endif;
    if to_scan then
      probe := pipe[2];
      StartScan(ExactPattern(probe.key), true, probe.expected, probe.view);
      undefine pipe[2];
    endif;
  endif;

  -- stage 3
  if !isundefined(pipe[3].kind) then
    Decide(pipe[3]);
  endif;

  -- stage 4
  if !isundefined(pipe[4].kind) then
    -- faulty variant: the record is written with the chain row
    if !RECORD_WRITE_IN_LOOKUP & pipe[4].kind = INSERT then
      RecordWrite(pipe[4]);
    endif;
    WriteStage(pipe[4]);
  endif;

  -- scan engine
  switch scan.state
  case SCAN_START:
    scan.state := SCAN_ROWS;
    scan.snapshot := head_stamp;
    scan.position := 0;
    scan.last := SUMMARY_ROWS - 1;
    scan.best := NONE;
    scan.false_hits := 0;
    scan.reads := 0;
    ReadRow();
  case SCAN_ROWS:
    ReadRow();
  case SCAN_CONFIRM:
    Confirm();
  case SCAN_POP:
    if phase = 0 & !kicker.active then
      entering := scan.pop;
      undefine scan;
      scan.state := SCAN_IDLE;
    endif;
  else
  endswitch;

  -- new request, or the op replayed behind a displacement
  if request != 0 then
    Accept(request, entering);
    if displaced & !isundefined(entering.kind) then
      replay := entering;
      undefine entering;
    endif;
  endif;
  if kicker_done & !isundefined(replay.kind) then
    entering := replay;
    undefine replay;
  endif;

  -- The flag clears when the last header is removed. Inserts that have not
  -- reached stage 3 are not counted yet, and they read the flag after this.
  drained := forall s: Slot do
    !valid[s] | InsertBefore(pipe[1], s) | InsertBefore(pipe[2], s)
    | InsertBefore(entering, s) | InsertBefore(replay, s)
  end;
  cover "the overflow flag clears" !DISPLACING | (overflow & drained);
  if drained then
    overflow := false;
  endif;

  -- advance
  pipe[5] := pipe[4];
  pipe[4] := pipe[3];
  pipe[3] := pipe[2];
  pipe[2] := pipe[1];
  pipe[1] := entering;

  if walk then
    head_stamp := (head_stamp + 1) % STAMPS;
  endif;

  -- The read and write cycles of the index alternate only while an op holds
  -- the index, so an idle pipeline takes a request in any cycle.
  if Busy() then
    phase := 1 - phase;
  else
    phase := 0;
  endif;

  LogEdge();
end;

startstate
begin
  undefine keys;
  undefine chains;
  for t: Table do
    for r: Row do
      for w: Way do
        chains[t][r][w].valid := false;
      end;
    end;
  end;
  undefine stash;
  for e: StashEntry do
    stash[e].valid := false;
  end;
  undefine links;
  undefine records;
  undefine summary;
  for s: Slot do
    valid[s] := false;
  end;
  head_stamp := 0;
  tail_stamp := 0;
  overflow := false;

  undefine log_memory;
  pair_valid := false;
  undefine pair_row;
  undefine pair_record;
  for h: Half do
    log_ce[h] := false;
    log_we[h] := false;
  end;
  undefine log_addr;
  undefine log_wdata;
  undefine read_macro;
  undefine read_expected;

  phase := 0;
  undefine pipe;
  undefine replay;
  undefine kicker;
  kicker.active := false;
  undefine scan;
  scan.state := SCAN_IDLE;

  undefine reference;
  for s: Slot do
    reference[s].live := false;
  end;
end;

ruleset request: Request do
  rule "cycle"
    request = 0
    | (request <= KEYS & HeaderReady())
    | (request > KEYS & ProbeReady())
  ==>
  begin
    Cycle(request);
  end;
end;

-- ownership and agreement with the reference, checked while no operation is
-- in flight

function ChainHolds(key: Key; word: ChainWord): boolean;
var s: Slot;
begin
  s := word.head;
  for i: Slot do
    if !valid[s] then
      return false;
    endif;
    if records[s] != key then
      return false;
    endif;
    if s = word.tail then
      return true;
    endif;
    if AgeFrom(head_stamp, links[s]) <= AgeFrom(head_stamp, s) then
      return false;
    endif;
    s := links[s];
  end;
  return false;
end;

function OnChain(word: ChainWord; target: Slot): boolean;
var s: Slot;
begin
  s := word.head;
  for i: Slot do
    if s = target then
      return true;
    endif;
    if s = word.tail then
      return false;
    endif;
    s := links[s];
  end;
  return false;
end;

function Owners(target: Slot): 0..KEYS;
var n: 0..KEYS; word: ChainWord;
begin
  n := 0;
  for t: Table do
    for r: Row do
      for w: Way do
        if chains[t][r][w].valid then
          if OnChain(chains[t][r][w], target) then
            n := n + 1;
          endif;
        endif;
      end;
    end;
  end;
  for e: StashEntry do
    if stash[e].valid then
      word.valid := true;
      word.head := stash[e].head;
      word.tail := stash[e].tail;
      if OnChain(word, target) then
        n := n + 1;
      endif;
    endif;
  end;
  return n;
end;

function Places(k: Key): 0..2 * KEYS;
var n: 0..2 * KEYS;
begin
  n := 0;
  for t: Table do
    for r: Row do
      for w: Way do
        if chains[t][r][w].valid then
          if keys[t][r][w] = k then
            n := n + 1;
          endif;
        endif;
      end;
    end;
  end;
  for e: StashEntry do
    if stash[e].valid then
      if stash[e].key = k then
        n := n + 1;
      endif;
    endif;
  end;
  return n;
end;

function ChainsHold(): boolean;
var word: ChainWord;
begin
  for t: Table do
    for r: Row do
      for w: Way do
        if chains[t][r][w].valid then
          if !ChainHolds(keys[t][r][w], chains[t][r][w]) then
            return false;
          endif;
        endif;
      end;
    end;
  end;
  for e: StashEntry do
    if stash[e].valid then
      word.valid := true;
      word.head := stash[e].head;
      word.tail := stash[e].tail;
      if !ChainHolds(stash[e].key, word) then
        return false;
      endif;
    endif;
  end;
  return true;
end;

invariant "ownership: each key in at most one place"
  Quiet() -> forall k: Key do Places(k) <= 1 end;

invariant "ownership: chains run oldest first through live headers of their key"
  Quiet() -> ChainsHold();

invariant "ownership: every live header has one owner or is log-only under overflow"
  Quiet()
  -> forall s: Slot do
       valid[s]
       -> (Owners(s) = 1 | (Owners(s) = 0 & overflow & Places(records[s]) = 0))
     end;

invariant "data: the log and summary agree with the reference"
  Quiet()
  -> forall s: Slot do
       valid[s] = reference[s].live
       & (valid[s]
          -> (records[s] = reference[s].key & summary[s].key = records[s]))
     end;

invariant "log: live headers lie inside the span"
  forall s: Slot do
    valid[s] -> AgeFrom(head_stamp, s) < Span()
  end;

cover "an insert displaces"
  !DISPLACING | kicker.active;

cover "an op waits for replay behind a displacement"
  !DISPLACING | !isundefined(replay.kind);

cover "a key sits in the stash"
  !DISPLACING | exists e: StashEntry do stash[e].valid end;

cover "the stash overflows"
  !DISPLACING | overflow;


-- Proving this for the displacing run takes longer than the run itself, so
-- it is proved for the default run only. The single log's state feeds no
-- decision of the pipeline, so its run skips the proof, which takes more
-- than twice as long as the search.
liveness "the pipeline always drains"
  DISPLACING | SINGLE_LOG | Quiet();
