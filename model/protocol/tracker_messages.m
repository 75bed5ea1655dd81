-- Linnet-HTV block, tracker and release protocol as messages between units

const
  LANES: 2;
  TAGS: 2;
  ENTRIES: 2;
  TREE_LANES: 1;
  SLOTS: 2;
  LEVELS: 2;
  BLOCK_BEATS: 2;
  PAGE_BEATS: 2;
  REQUESTS: 3;

  -- Each fix can be switched off to show the failure it prevents.
  FIX_PARENT_READY: true;
  FIX_VICTIM_INVALID: true;
  FIX_RELEASE_HIT: true;
  FIX_REJECT_DRAIN: true;
  FIX_CONFIG_LOCK: true;
  FIX_DISABLED_FIRST: true;
  FIX_SKIP_REJECTED: true;
  FIX_IDLE_DRAINED: true;
  FIX_TRUNCATE_WAIT: true;

  -- environment
  DUPLICATES: 0;
  STRAYS: 0;
  CHECK_LANDING: true;
  CORRUPT: true;
  TRUNCATION: true;
  FRAGMENTS: false;
  CORE_RESET: false;

  -- A budget of 0 leaves the stream, the ring and core resets unbounded.
  -- With a budget, every run ends, and a stuck state that is not quiet is a
  -- deadlock. A budgeted run allows one core reset when CORE_RESET is set.
  BLOCK_BUDGET: 0;
  ENABLE_BUDGET: 0;

type
  LaneId: scalarset(LANES);
  TagId: scalarset(TAGS);
  BufId: scalarset(ENTRIES);
  SlotId: scalarset(SLOTS);
  RequestId: scalarset(REQUESTS);
  TreeId: 1..TREE_LANES;
  PageId: 0..LEVELS;
  LevelNumber: 0..LEVELS - 1;
  BeatIndex: 0..PAGE_BEATS - 1;
  BlockBeats: 0..BLOCK_BEATS;
  BeatCount: 0..PAGE_BEATS;
  PinCount: 0..LANES + ENTRIES;
  QueueIndex: 0..ENTRIES - 1;
  QueueCount: 0..ENTRIES;

  LookState: enum {LookNeed, LookWait, LookWoken, LookHave, LookFail};
  WakeKind: enum {WakeNone, WakePass, WakeFail};
  EntryState: enum {EntryFree, EntryReceiving, EntryComplete, EntryHolding, EntryHashing,
                    EntryVerified, EntryFilling, EntryReleasing, EntryRejected};
  ParentKind: enum {ParentRoot, ParentSlot, ParentEntry};
  RowState: enum {RowEmpty, RowGood, RowBad};
  ContentState: enum {ContentEmpty, ContentPartial, ContentFull};

  SourceBlock: record
    open: boolean;
    sent: BlockBeats;
  end;

  Beat: record
    valid: boolean;
    tag: TagId;
    first: boolean;
    last: boolean;
    leaf: PageId;
  end;

  TagEntry: record
    busy: boolean;
    routed: boolean;
    lane: LaneId;
  end;

  Lane: record
    busy: boolean;
    tag: TagId;
    leaf: PageId;
    stale: boolean;
    beats: BlockBeats;
    open: boolean;
    truncated: boolean;
    look: LookState;
  end;

  WakeMessage: record
    kind: WakeKind;
    page: PageId;
  end;

  Entry: record
    state: EntryState;
    page: PageId;
    sent: boolean;
    count: BeatCount;
    rows: array[BeatIndex] of RowState;
    parent: ParentKind;
    parent_slot: SlotId;
    parent_entry: BufId;
    waiters: array[LaneId] of boolean;
  end;

  Slot: record
    valid: boolean;
    page: PageId;
    content: ContentState;
    data: PageId;
    filling: boolean;
    pins: PinCount;
  end;

  Request: record
    active: boolean;
    buffer: BufId;
    page: PageId;
    stale: boolean;
    pending: array[BeatIndex] of boolean;
  end;

  TreeLane: record
    busy: boolean;
    entry: BufId;
  end;

  FillEngine: record
    busy: boolean;
    entry: BufId;
    slot: SlotId;
    woken: array[LaneId] of boolean;
  end;

var
  source: array[TagId] of SourceBlock;
  head: Beat;
  tags: array[TagId] of TagEntry;
  verdicts: array[TagId] of boolean;
  lanes: array[LaneId] of Lane;
  wakes: array[LaneId] of WakeMessage;
  entries: array[BufId] of Entry;
  queue: array[QueueIndex] of BufId;
  queue_count: QueueCount;
  requests: array[RequestId] of Request;
  trees: array[TreeId] of TreeLane;
  fill: FillEngine;
  slots: array[SlotId] of Slot;
  ring_enable: boolean;
  ring_core_enable: boolean;
  ring_quiet: boolean;
  core_enable: boolean;
  duplicates_left: 0..DUPLICATES;
  strays_left: 0..STRAYS;
  blocks_left: 0..BLOCK_BUDGET;
  enables_left: 0..ENABLE_BUDGET;
  resets_left: 0..1;

-- tree shape

function IsLeaf(p: PageId): boolean;
begin
  return p >= LEVELS - 1;
end;

function Level(p: PageId): LevelNumber;
begin
  if p >= LEVELS - 1 then
    return 0;
  end;
  return LEVELS - 1 - p;
end;

function ParentPage(p: PageId): PageId;
begin
  assert p != 0 "the top page has no parent";
  if p >= LEVELS - 1 then
    return LEVELS - 2;
  end;
  return p - 1;
end;

-- queries

function Cached(p: PageId): boolean;
begin
  return exists s: SlotId do slots[s].valid & slots[s].page = p end;
end;

function SlotOf(p: PageId): SlotId;
begin
  for s: SlotId do
    if slots[s].valid & slots[s].page = p then
      return s;
    end;
  end;
  error "page not cached";
end;

function Matchable(b: BufId): boolean;
begin
  if entries[b].state = EntryFree then
    return false;
  end;
  if entries[b].state = EntryRejected then
    return !FIX_SKIP_REJECTED;
  end;
  return true;
end;

function Tracked(p: PageId): boolean;
begin
  return exists b: BufId do Matchable(b) & entries[b].page = p end;
end;

function EntryOf(p: PageId): BufId;
begin
  for b: BufId do
    if Matchable(b) & entries[b].page = p then
      return b;
    end;
  end;
  error "page not tracked";
end;

function ParentReady(b: BufId): boolean;
begin
  return entries[b].parent != ParentEntry;
end;

function Eligible(b: BufId): boolean;
begin
  return entries[b].state = EntryComplete & ParentReady(b);
end;

function Topmost(b: BufId): boolean;
begin
  return !exists c: BufId do Eligible(c) & Level(entries[c].page) > Level(entries[b].page) end;
end;

function OpenBlocks(): 0..TAGS;
var n: 0..TAGS;
begin
  n := 0;
  for t: TagId do
    if source[t].open then
      n := n + 1;
    end;
  end;
  return n;
end;

function EntryIdle(b: BufId): boolean;
begin
  if FIX_IDLE_DRAINED then
    return entries[b].state = EntryFree;
  end;
  return entries[b].state = EntryFree | entries[b].state = EntryRejected;
end;

function CoreIdle(): boolean;
begin
  return (forall l: LaneId do !lanes[l].busy & wakes[l].kind = WakeNone end)
       & (forall t: TagId do !tags[t].busy & !verdicts[t] end)
       & (forall b: BufId do EntryIdle(b) end)
       & (forall t: TreeId do !trees[t].busy end)
       & queue_count = 0
       & !fill.busy;
end;

-- A first beat may wait at the head while the engine is disabled and idle,
-- because software may leave the engine disabled.
function Quiet(): boolean;
begin
  return CoreIdle()
       & (forall t: TagId do !source[t].open | (head.valid & head.first & head.tag = t) end)
       & (forall d: RequestId do !requests[d].active end);
end;

function PinHolders(s: SlotId): PinCount;
var n: PinCount;
begin
  n := 0;
  for l: LaneId do
    if lanes[l].busy & slots[s].content = ContentFull & lanes[l].leaf = slots[s].data
       & (lanes[l].look = LookWoken | (lanes[l].look = LookWait & wakes[l].kind = WakePass)) then
      n := n + 1;
    end;
  end;
  for b: BufId do
    if (entries[b].state = EntryReceiving | entries[b].state = EntryComplete | entries[b].state = EntryHolding)
       & entries[b].parent = ParentSlot & entries[b].parent_slot = s then
      n := n + 1;
    end;
  end;
  return n;
end;

-- lanes and verdicts

procedure FreeLane(l: LaneId);
begin
  undefine lanes[l];
  lanes[l].busy := false;
end;

procedure QueueVerdict(t: TagId);
begin
  assert tags[t].busy "verdict for a tag that is not busy";
  assert !verdicts[t] "second verdict for one tag";
  verdicts[t] := true;
  tags[t].routed := false;
  undefine tags[t].lane;
end;

procedure PostWake(l: LaneId; kind: WakeKind; p: PageId);
begin
  assert wakes[l].kind = WakeNone "second wake before the first was taken";
  wakes[l].kind := kind;
  wakes[l].page := p;
end;

procedure ReadDigest(l: LaneId; s: SlotId);
begin
  assert slots[s].content = ContentFull & slots[s].data = lanes[l].leaf
    "lane read a digest of another or partly written page";
  assert !lanes[l].stale "lane read a digest verified under another configuration";
  if lanes[l].look = LookWoken then
    assert slots[s].pins > 0 "woken lane found its slot unpinned";
    slots[s].pins := slots[s].pins - 1;
  end;
  lanes[l].look := LookHave;
end;

procedure Join(l: LaneId; b: BufId);
begin
  assert !exists c: BufId do entries[c].state != EntryFree & entries[c].waiters[l] end
    "lane on two waiting lists";
  entries[b].waiters[l] := true;
  lanes[l].look := LookWait;
end;

-- tracker entries

procedure QueueRemove(b: BufId);
var i: 0..ENTRIES;
    j: 0..ENTRIES;
begin
  i := 0;
  j := 0;
  while i < queue_count do
    if queue[i] != b then
      queue[j] := queue[i];
      j := j + 1;
    end;
    i := i + 1;
  end;
  while j < queue_count do
    queue_count := queue_count - 1;
    undefine queue[queue_count];
  end;
end;

procedure FreeEntry(b: BufId);
begin
  assert !exists l: LaneId do entries[b].waiters[l] end
    "an entry was freed with a requester still on its waiting list";
  QueueRemove(b);
  undefine entries[b];
  entries[b].state := EntryFree;
end;

procedure Allocate(b: BufId; p: PageId);
var anchor: PageId;
begin
  assert entries[b].state = EntryFree "allocation of a busy buffer";
  assert !exists c: BufId do Matchable(c) & entries[c].page = p end "page tracked twice";
  undefine entries[b];
  entries[b].state := EntryReceiving;
  entries[b].page := p;
  entries[b].sent := false;
  entries[b].count := 0;
  for k: BeatIndex do
    entries[b].rows[k] := RowEmpty;
  end;
  for l: LaneId do
    entries[b].waiters[l] := false;
  end;
  if p = 0 then
    entries[b].parent := ParentRoot;
  else
    anchor := ParentPage(p);
    if Cached(anchor) then
      entries[b].parent := ParentSlot;
      entries[b].parent_slot := SlotOf(anchor);
      slots[SlotOf(anchor)].pins := slots[SlotOf(anchor)].pins + 1;
    elsif Tracked(anchor) then
      entries[b].parent := ParentEntry;
      entries[b].parent_entry := EntryOf(anchor);
    else
      error "page allocated under an untracked parent";
    end;
  end;
  queue[queue_count] := b;
  queue_count := queue_count + 1;
end;

-- The walk allocates one page per step, the topmost missing one, so other
-- requesters may act between the steps of one walk.
function TopMissing(p: PageId): PageId;
var q: PageId;
begin
  q := p;
  while q != 0 & !Cached(ParentPage(q)) & !Tracked(ParentPage(q)) do
    q := ParentPage(q);
  end;
  return q;
end;

procedure Reject(b: BufId);
var doomed: array[BufId] of boolean;
begin
  for c: BufId do
    doomed[c] := false;
  end;
  doomed[b] := true;
  for i: LevelNumber do
    for c: BufId do
      if entries[c].state != EntryFree & entries[c].state != EntryRejected
         & entries[c].parent = ParentEntry & doomed[entries[c].parent_entry] then
        doomed[c] := true;
      end;
    end;
  end;
  for t: TreeId do
    if trees[t].busy & doomed[trees[t].entry] then
      undefine trees[t];
      trees[t].busy := false;
    end;
  end;
  for c: BufId do
    if doomed[c] then
      for l: LaneId do
        if entries[c].waiters[l] then
          PostWake(l, WakeFail, entries[c].page);
          entries[c].waiters[l] := false;
        end;
      end;
      if entries[c].parent = ParentSlot & entries[c].state != EntryHashing then
        slots[entries[c].parent_slot].pins := slots[entries[c].parent_slot].pins - 1;
      end;
      if !entries[c].sent | entries[c].count = PAGE_BEATS | !FIX_REJECT_DRAIN then
        FreeEntry(c);
      else
        entries[c].state := EntryRejected;
        undefine entries[c].parent;
        undefine entries[c].parent_slot;
        undefine entries[c].parent_entry;
      end;
    end;
  end;
end;

procedure Release(b: BufId; s: SlotId);
begin
  for l: LaneId do
    if entries[b].waiters[l] then
      PostWake(l, WakePass, entries[b].page);
      entries[b].waiters[l] := false;
      slots[s].pins := slots[s].pins + 1;
    end;
  end;
  for c: BufId do
    if entries[c].state != EntryFree & entries[c].state != EntryRejected
       & entries[c].parent = ParentEntry & entries[c].parent_entry = b then
      entries[c].parent := ParentSlot;
      entries[c].parent_slot := s;
      undefine entries[c].parent_entry;
      slots[s].pins := slots[s].pins + 1;
    end;
  end;
end;

procedure ReadParent(b: BufId);
var s: SlotId;
begin
  if entries[b].parent = ParentSlot then
    s := entries[b].parent_slot;
    assert slots[s].valid & slots[s].page = ParentPage(entries[b].page)
           & slots[s].content = ContentFull & slots[s].data = slots[s].page
      "tree lane read a wrong parent digest";
    assert slots[s].pins > 0 "parent slot unpinned";
    slots[s].pins := slots[s].pins - 1;
    undefine entries[b].parent_slot;
  end;
  entries[b].state := EntryHashing;
end;

procedure Receive(b: BufId; k: BeatIndex; p: PageId; stale: boolean; good: boolean; genuine: boolean);
var accept: boolean;
begin
  accept := (entries[b].state = EntryReceiving | entries[b].state = EntryRejected)
            & entries[b].sent & entries[b].count < PAGE_BEATS;
  if !accept then
    return;
  end;
  if genuine & CHECK_LANDING then
    assert entries[b].page = p & !stale "a return beat landed in another page";
  end;
  if genuine & good & entries[b].page = p & !stale then
    entries[b].rows[k] := RowGood;
  else
    entries[b].rows[k] := RowBad;
  end;
  entries[b].count := entries[b].count + 1;
  if entries[b].count = PAGE_BEATS then
    if entries[b].state = EntryReceiving then
      entries[b].state := EntryComplete;
    else
      FreeEntry(b);
    end;
  end;
end;

-- configuration and resets

procedure ClearCache();
begin
  for b: BufId do
    undefine entries[b];
    entries[b].state := EntryFree;
  end;
  undefine queue;
  queue_count := 0;
  for t: TreeId do
    undefine trees[t];
    trees[t].busy := false;
  end;
  undefine fill;
  fill.busy := false;
  for s: SlotId do
    undefine slots[s];
    slots[s].valid := false;
    slots[s].content := ContentEmpty;
    slots[s].filling := false;
    slots[s].pins := 0;
  end;
end;

procedure ShadowLoad();
begin
  ClearCache();
  for l: LaneId do
    if lanes[l].busy then
      lanes[l].stale := true;
    end;
  end;
  for d: RequestId do
    if requests[d].active then
      requests[d].stale := true;
    end;
  end;
end;

procedure CoreReset();
begin
  ClearCache();
  for t: TagId do
    undefine source[t];
    source[t].open := false;
    undefine tags[t];
    tags[t].busy := false;
    tags[t].routed := false;
    verdicts[t] := false;
  end;
  undefine head;
  head.valid := false;
  for l: LaneId do
    FreeLane(l);
    undefine wakes[l];
    wakes[l].kind := WakeNone;
  end;
  for d: RequestId do
    undefine requests[d];
    requests[d].active := false;
  end;
  core_enable := false;
end;

startstate "reset"
  CoreReset();
  ring_enable := false;
  ring_core_enable := false;
  ring_quiet := false;
  duplicates_left := DUPLICATES;
  strays_left := STRAYS;
  blocks_left := BLOCK_BUDGET;
  enables_left := ENABLE_BUDGET;
  resets_left := 1;
end;

-- read data path

ruleset t: TagId; p: PageId; last: boolean do
  rule "source opens a block"
    !head.valid & !source[t].open & IsLeaf(p) & OpenBlocks() < LANES & (!last | TRUNCATION)
    & (BLOCK_BUDGET = 0 | blocks_left > 0)
  ==>
  begin
    if BLOCK_BUDGET > 0 then
      blocks_left := blocks_left - 1;
    end;
    head.valid := true;
    head.tag := t;
    head.first := true;
    head.last := last;
    head.leaf := p;
    if !last then
      source[t].open := true;
      source[t].sent := 1;
    end;
  end;
end;

ruleset t: TagId; last: boolean do
  rule "source sends a beat"
    !head.valid & source[t].open & (last = (source[t].sent + 1 = BLOCK_BEATS) | TRUNCATION)
  ==>
  begin
    head.valid := true;
    head.tag := t;
    head.first := false;
    head.last := last;
    source[t].sent := source[t].sent + 1;
    if last | source[t].sent = BLOCK_BEATS then
      undefine source[t];
      source[t].open := false;
    end;
  end;
end;

ruleset t: TagId do
  rule "source sends a fragment"
    FRAGMENTS & !head.valid & !source[t].open & (BLOCK_BUDGET = 0 | blocks_left > 0)
  ==>
  begin
    if BLOCK_BUDGET > 0 then
      blocks_left := blocks_left - 1;
    end;
    head.valid := true;
    head.tag := t;
    head.first := false;
    head.last := true;
  end;
end;

-- stream distributor

ruleset l: LaneId do
  rule "distributor claims a lane"
    head.valid & head.first & !tags[head.tag].busy & core_enable & !lanes[l].busy
  ==>
  begin
    lanes[l].busy := true;
    lanes[l].tag := head.tag;
    lanes[l].leaf := head.leaf;
    lanes[l].stale := false;
    lanes[l].beats := 1;
    lanes[l].open := !head.last;
    lanes[l].truncated := head.last;
    lanes[l].look := LookNeed;
    tags[head.tag].busy := true;
    tags[head.tag].routed := true;
    tags[head.tag].lane := l;
    undefine head;
    head.valid := false;
  end;
end;

rule "distributor fails a first beat while disabled"
  FIX_DISABLED_FIRST & head.valid & head.first & !tags[head.tag].busy & !core_enable
==>
begin
  tags[head.tag].busy := true;
  tags[head.tag].routed := false;
  QueueVerdict(head.tag);
  undefine head;
  head.valid := false;
end;

rule "distributor takes a later beat"
  head.valid & !head.first
==>
var l: LaneId;
begin
  if tags[head.tag].busy & tags[head.tag].routed then
    l := tags[head.tag].lane;
    assert lanes[l].busy & lanes[l].tag = head.tag "beat routed to a lane of another tag";
    if lanes[l].open then
      lanes[l].beats := lanes[l].beats + 1;
      if lanes[l].beats = BLOCK_BEATS then
        lanes[l].open := false;
      elsif head.last then
        lanes[l].open := false;
        lanes[l].truncated := true;
      end;
    end;
  end;
  undefine head;
  head.valid := false;
end;

-- data lanes

ruleset l: LaneId do
  rule "lane looks up a cached or tracked page"
    lanes[l].busy & (lanes[l].look = LookNeed | lanes[l].look = LookWoken)
    & (Cached(lanes[l].leaf) | Tracked(lanes[l].leaf))
  ==>
  begin
    if Cached(lanes[l].leaf) then
      ReadDigest(l, SlotOf(lanes[l].leaf));
    else
      assert lanes[l].look != LookWoken "woken lane missed the cache";
      Join(l, EntryOf(lanes[l].leaf));
    end;
  end;
end;

ruleset l: LaneId; b: BufId do
  rule "lane misses and the walk allocates"
    lanes[l].busy & (lanes[l].look = LookNeed | lanes[l].look = LookWoken)
    & !Cached(lanes[l].leaf) & !Tracked(lanes[l].leaf) & entries[b].state = EntryFree
  ==>
  var p: PageId;
  begin
    assert lanes[l].look != LookWoken "woken lane missed the cache";
    p := TopMissing(lanes[l].leaf);
    Allocate(b, p);
    if p = lanes[l].leaf then
      Join(l, b);
    end;
  end;
end;

ruleset l: LaneId do
  rule "lane takes a wake"
    wakes[l].kind != WakeNone
  ==>
  begin
    assert lanes[l].busy & lanes[l].look = LookWait & lanes[l].leaf = wakes[l].page
      "wake for a lane that does not wait on that page";
    if wakes[l].kind = WakePass then
      lanes[l].look := LookWoken;
    else
      lanes[l].look := LookFail;
    end;
    undefine wakes[l];
    wakes[l].kind := WakeNone;
  end;
end;

ruleset l: LaneId do
  rule "lane sends its verdict"
    lanes[l].busy & !lanes[l].open & (lanes[l].look = LookHave | lanes[l].look = LookFail)
  ==>
  begin
    QueueVerdict(lanes[l].tag);
    FreeLane(l);
  end;
end;

ruleset l: LaneId do
  rule "truncated lane gives up its wait"
    !FIX_TRUNCATE_WAIT & lanes[l].busy & lanes[l].truncated
    & (lanes[l].look = LookNeed | lanes[l].look = LookWait | lanes[l].look = LookWoken)
  ==>
  begin
    QueueVerdict(lanes[l].tag);
    FreeLane(l);
  end;
end;

ruleset t: TagId do
  rule "verdict leaves the port"
    verdicts[t]
  ==>
  begin
    verdicts[t] := false;
    undefine tags[t];
    tags[t].busy := false;
    tags[t].routed := false;
  end;
end;

-- page requests and returns

ruleset d: RequestId do
  rule "page request is taken"
    queue_count > 0 & !requests[d].active
  ==>
  var b: BufId;
  begin
    b := queue[0];
    if entries[b].parent = ParentEntry then
      assert entries[entries[b].parent_entry].sent "page requested before its parent";
    end;
    entries[b].sent := true;
    requests[d].active := true;
    requests[d].buffer := b;
    requests[d].page := entries[b].page;
    requests[d].stale := false;
    for k: BeatIndex do
      requests[d].pending[k] := true;
    end;
    QueueRemove(b);
  end;
end;

ruleset d: RequestId; k: BeatIndex do
  rule "page beat returns"
    requests[d].active & requests[d].pending[k]
  ==>
  begin
    requests[d].pending[k] := false;
    Receive(requests[d].buffer, k, requests[d].page, requests[d].stale, true, true);
    if forall j: BeatIndex do !requests[d].pending[j] end then
      undefine requests[d];
      requests[d].active := false;
    end;
  end;
end;

ruleset d: RequestId; k: BeatIndex do
  rule "page beat returns twice"
    duplicates_left > 0 & requests[d].active & !requests[d].pending[k]
  ==>
  begin
    duplicates_left := duplicates_left - 1;
    Receive(requests[d].buffer, k, requests[d].page, requests[d].stale, true, true);
  end;
end;

ruleset b: BufId; k: BeatIndex do
  rule "stray page beat"
    strays_left > 0 & !exists d: RequestId do requests[d].active & requests[d].buffer = b end
  ==>
  begin
    strays_left := strays_left - 1;
    Receive(b, k, 0, false, false, false);
  end;
end;

-- tree lanes

ruleset t: TreeId; b: BufId do
  rule "tree lane takes a page"
    !trees[t].busy & entries[b].state = EntryComplete
    & (FIX_PARENT_READY -> (ParentReady(b) & Topmost(b)))
  ==>
  begin
    trees[t].busy := true;
    trees[t].entry := b;
    if ParentReady(b) then
      ReadParent(b);
    else
      entries[b].state := EntryHolding;
    end;
  end;
end;

ruleset t: TreeId do
  rule "tree lane reads a parent that became ready"
    trees[t].busy & entries[trees[t].entry].state = EntryHolding & ParentReady(trees[t].entry)
  ==>
  begin
    ReadParent(trees[t].entry);
  end;
end;

-- A page whose rows all landed from its own request can still mismatch,
-- because the flash copy itself may be corrupt.
ruleset t: TreeId; corrupt: boolean do
  rule "tree lane compares"
    trees[t].busy & entries[trees[t].entry].state = EntryHashing & (!corrupt | CORRUPT)
  ==>
  var b: BufId;
  begin
    b := trees[t].entry;
    undefine trees[t];
    trees[t].busy := false;
    if !corrupt & forall k: BeatIndex do entries[b].rows[k] = RowGood end then
      entries[b].state := EntryVerified;
    else
      Reject(b);
    end;
  end;
end;

-- fill engine

ruleset b: BufId; s: SlotId do
  rule "fill chooses a victim"
    !fill.busy & entries[b].state = EntryVerified & slots[s].pins = 0 & !slots[s].filling
  ==>
  begin
    fill.busy := true;
    fill.entry := b;
    fill.slot := s;
    entries[b].state := EntryFilling;
    if FIX_VICTIM_INVALID | !slots[s].valid then
      undefine slots[s].page;
      slots[s].valid := false;
    end;
    undefine slots[s].data;
    slots[s].content := ContentPartial;
    slots[s].filling := true;
  end;
end;

rule "fill writes the last row"
  fill.busy & entries[fill.entry].state = EntryFilling
==>
var b: BufId;
    s: SlotId;
begin
  b := fill.entry;
  s := fill.slot;
  slots[s].content := ContentFull;
  slots[s].data := entries[b].page;
  if FIX_RELEASE_HIT then
    Release(b, s);
    slots[s].valid := true;
    slots[s].page := entries[b].page;
    slots[s].filling := false;
    FreeEntry(b);
    undefine fill;
    fill.busy := false;
  else
    for l: LaneId do
      fill.woken[l] := entries[b].waiters[l];
      entries[b].waiters[l] := false;
    end;
    entries[b].state := EntryReleasing;
  end;
end;

-- Without the same-cycle hit, the waiting list is sampled one step before the
-- tag becomes valid, and a lookup in between joins a list already sampled.
rule "fill sets the tag after the release"
  fill.busy & entries[fill.entry].state = EntryReleasing
==>
var b: BufId;
    s: SlotId;
    late: array[LaneId] of boolean;
begin
  b := fill.entry;
  s := fill.slot;
  for l: LaneId do
    late[l] := entries[b].waiters[l];
    entries[b].waiters[l] := fill.woken[l];
  end;
  Release(b, s);
  for l: LaneId do
    entries[b].waiters[l] := late[l];
  end;
  slots[s].valid := true;
  slots[s].page := entries[b].page;
  slots[s].filling := false;
  FreeEntry(b);
  undefine fill;
  fill.busy := false;
end;

-- ring and configuration

rule "ring sets enable"
  !ring_enable & (ring_quiet | !FIX_CONFIG_LOCK) & (ENABLE_BUDGET = 0 | enables_left > 0)
==>
begin
  if ENABLE_BUDGET > 0 then
    enables_left := enables_left - 1;
  end;
  ring_enable := true;
  ring_core_enable := false;
  ring_quiet := false;
end;

rule "ring clears enable"
  ring_enable & ring_core_enable
==>
begin
  ring_enable := false;
  ring_quiet := false;
end;

rule "ring sees the core"
  ring_core_enable != core_enable | ring_quiet != (!core_enable & CoreIdle())
==>
begin
  ring_core_enable := core_enable;
  ring_quiet := !core_enable & CoreIdle();
end;

rule "core sees enable"
  core_enable != ring_enable
==>
begin
  core_enable := ring_enable;
  if core_enable then
    ShadowLoad();
  end;
end;

rule "ring reset"
  ring_enable
==>
begin
  ring_enable := false;
  ring_core_enable := false;
  ring_quiet := false;
end;

rule "core reset"
  CORE_RESET & (BLOCK_BUDGET = 0 | resets_left > 0)
==>
begin
  if BLOCK_BUDGET > 0 then
    resets_left := 0;
  end;
  CoreReset();
  ring_core_enable := false;
  ring_quiet := false;
end;

rule "engine stays quiet"
  BLOCK_BUDGET > 0 & Quiet()
==>
begin
end;

-- properties

invariant "one matchable entry per page and never also cached"
  forall b: BufId do
    Matchable(b) ->
      (!Cached(entries[b].page)
       & !exists c: BufId do c != b & Matchable(c) & entries[c].page = entries[b].page end)
  end;

invariant "pin count equals its holders"
  forall s: SlotId do slots[s].pins = PinHolders(s) end;

invariant "tracked parent"
  forall b: BufId do
    (entries[b].state != EntryFree & entries[b].state != EntryRejected & entries[b].parent = ParentEntry)
      -> (Matchable(entries[b].parent_entry)
          & entries[entries[b].parent_entry].page = ParentPage(entries[b].page))
  end;

invariant "cached page fully written"
  forall s: SlotId do
    slots[s].valid & !slots[s].filling -> (slots[s].content = ContentFull & slots[s].data = slots[s].page)
  end;

