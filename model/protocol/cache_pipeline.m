-- Linnet-HTV block, page cache lookup and fill pipeline, one rule firing per clock cycle

const
  LANES: 2;
  ENTRIES: 2;
  SLOTS: 2;
  PAGES: 3;
  ROWS: 2;

  -- bank number that stands for no request
  NO_BANK: (SLOTS + 1) / 2;

  -- arbiter revision: false is A0 (fill first), true is B0 (lookup first unless aged)
  B0: false;

  -- The block grants a fill after three lost requests. Each lost request
  -- needs one more lane asking for the bank in the next cycle, so the model
  -- grants after one, which three lanes reach. It exercises the same stall
  -- and counter reset.
  AGE_LIMIT: 1;

  -- Each fix can be switched off to show the failure it prevents.
  FIX_VICTIM_INVALID: true;
  FIX_RELEASE_HIT: true;
  FIX_FILL_STALL: true;
  FIX_HIT_GUARD: true;
  FIX_REJECT_FAIL: true;
  FIX_ONE_BROADCAST: true;

  -- A lookup that matches an entry in its reject cycle is answered with a
  -- fail, or with this set it starts a new request for the page.
  REJECT_REFETCH: false;

  -- A budget of 0 leaves the lookups unbounded. With a budget, every run
  -- ends, and a state that only repeats itself and is not quiet is a deadlock.
  LOOKUP_BUDGET: 0;

  -- The fill writes the new tag in READ_HIGH, the cycle after its choice, and
  -- first asks for the bank in READ_LOW. With this off it skips READ_HIGH and
  -- asks a cycle sooner than the RTL does.
  READ_HIGH_CYCLE: true;

  -- With this set the fill also asks for the bank in a granted write cycle.
  -- The RTL never does, and the setting only serves to show the fill grant
  -- checks failing.
  ASK_AFTER_GRANT: false;

  -- With this set a run fails unless an aged B0 fill takes the bank from a
  -- lookup. Two lanes never get there, because one of them always waits on
  -- the page under fill.
  COVER_AGED_GRANT: false;

type
  LaneId: scalarset(LANES);
  BufId: scalarset(ENTRIES);
  SlotIndex: 0..SLOTS - 1;
  VictimChoice: 0..SLOTS;
  PageId: 0..PAGES - 1;
  RowData: 0..PAGES;
  RowIndex: 0..ROWS - 1;
  BankIndex: 0..(SLOTS - 1) / 2;
  BankChoice: 0..NO_BANK;
  Age: 0..AGE_LIMIT;
  PinCount: 0..LANES;
  QueueIndex: 0..LANES - 1;
  QueueCount: 0..LANES;
  FillCount: 0..ENTRIES;

  LaneState: enum {LaneIdle, LaneQueued, LaneTag, LaneRead, LaneWaiting};
  EntryState: enum {EntryFree, EntryFetching, EntryVerified, EntryFilling, EntryRejected};
  FillState: enum {FillIdle, FillReadHigh, FillReadLow, FillWrite};
  EventKind: enum {EventNone, EventVerify, EventReject, EventDrain};

  Lane: record
    state: LaneState;
    page: PageId;
    row: RowIndex;
    woken: boolean;
  end;

  Slot: record
    valid: boolean;
    page: PageId;
    pins: PinCount;
    rows: array[RowIndex] of RowData;
  end;

  Entry: record
    state: EntryState;
    page: PageId;
    waiters: array[LaneId] of boolean;
  end;

  -- written records the rows this fill has had written, for the grant checks
  Fill: record
    state: FillState;
    entry: BufId;
    slot: SlotIndex;
    row: RowIndex;
    written: array[RowIndex] of boolean;
  end;

  Stage: record
    valid: boolean;
    lane: LaneId;
    slot: SlotIndex;
  end;

  -- arbiter flops, set from the requests of the cycle before
  Arbiter: record
    lookup_grant: boolean;
    fill_grant: boolean;
    fill_slot: SlotIndex;
    fill_row: RowIndex;
  end;

  Broadcast: record
    valid: boolean;
    pass: boolean;
    page: PageId;
    lanes: array[LaneId] of boolean;
  end;

var
  lanes: array[LaneId] of Lane;
  queue: array[QueueIndex] of LaneId;
  queue_count: QueueCount;
  tag_stage: Stage;
  bank_stage: Stage;
  access_stage: Stage;
  arbiter: Arbiter;
  slots: array[SlotIndex] of Slot;
  entries: array[BufId] of Entry;
  fill_queue: array[0..ENTRIES - 1] of BufId;
  fill_count: FillCount;
  fill: Fill;
  age: array[BankIndex] of Age;
  broadcast: Broadcast;
  lookups_left: 0..LOOKUP_BUDGET;
  rest: boolean;

function Bank(s: SlotIndex): BankIndex;
begin
  return s / 2;
end;

function HitSlot(p: PageId): VictimChoice;
begin
  for s: SlotIndex do
    if slots[s].valid & slots[s].page = p then
      return s;
    end;
  end;
  return SLOTS;
end;

function TrackedEntry(p: PageId; b: BufId): boolean;
begin
  return entries[b].state != EntryFree & entries[b].state != EntryRejected & entries[b].page = p;
end;

function Quiet(): boolean;
begin
  return (forall l: LaneId do lanes[l].state = LaneIdle end)
       & (forall b: BufId do entries[b].state = EntryFree end)
       & fill.state = FillIdle
       & !arbiter.lookup_grant
       & !arbiter.fill_grant
       & !broadcast.valid
       & (LOOKUP_BUDGET = 0 | lookups_left = 0);
end;

-- stalls, requests and tag compare of the current cycle, shared by guard and body

function AccessStall(): boolean;
begin
  return access_stage.valid & !arbiter.lookup_grant;
end;

function FillMoves(): boolean;
begin
  return fill.state = FillWrite & (arbiter.fill_grant | !FIX_FILL_STALL);
end;

function Completing(): boolean;
begin
  return FillMoves() & fill.row = ROWS - 1;
end;

-- bank that each requester asks for in this cycle, or none
function LookupRequest(): BankChoice;
begin
  if AccessStall() then
    return Bank(access_stage.slot);
  end;
  if bank_stage.valid then
    return Bank(bank_stage.slot);
  end;
  return NO_BANK;
end;

function FillRequest(): BankChoice;
begin
  if fill.state = FillReadLow
     | (fill.state = FillWrite & FIX_FILL_STALL & (!arbiter.fill_grant | ASK_AFTER_GRANT)) then
    return Bank(fill.slot);
  end;
  return NO_BANK;
end;

function TagMoves(): boolean;
begin
  return tag_stage.valid & !AccessStall();
end;

-- slot that the tag stage sends to the bank stage this cycle, or SLOTS
function TagHitSlot(): VictimChoice;
var p: PageId;
begin
  if !TagMoves() then
    return SLOTS;
  end;
  p := lanes[tag_stage.lane].page;
  if HitSlot(p) != SLOTS then
    return HitSlot(p);
  end;
  if FIX_RELEASE_HIT & Completing() & TrackedEntry(p, fill.entry) then
    return fill.slot;
  end;
  return SLOTS;
end;

function Candidate(v: SlotIndex): boolean;
begin
  return slots[v].pins = 0
       & (!FIX_HIT_GUARD
          | ((!bank_stage.valid | bank_stage.slot != v)
             & (!access_stage.valid | access_stage.slot != v)
             & TagHitSlot() != v));
end;

function Choosing(): boolean;
begin
  return fill.state = FillIdle & fill_count > 0 & exists v: SlotIndex do Candidate(v) end;
end;

function PinHolders(s: SlotIndex): PinCount;
var n: PinCount;
begin
  n := 0;
  if slots[s].valid then
    for l: LaneId do
      if lanes[l].state != LaneIdle & lanes[l].woken & lanes[l].page = slots[s].page then
        n := n + 1;
      elsif broadcast.valid & broadcast.pass & broadcast.lanes[l] & broadcast.page = slots[s].page then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

procedure Enqueue(var next_queue: array[QueueIndex] of LaneId; var next_count: QueueCount; l: LaneId);
begin
  assert next_count < LANES "lookup queue overflow";
  next_queue[next_count] := l;
  next_count := next_count + 1;
end;

startstate "reset"
begin
  for l: LaneId do
    undefine lanes[l];
    lanes[l].state := LaneIdle;
  end;
  undefine queue;
  queue_count := 0;
  undefine tag_stage;
  tag_stage.valid := false;
  undefine bank_stage;
  bank_stage.valid := false;
  undefine access_stage;
  access_stage.valid := false;
  undefine arbiter;
  arbiter.lookup_grant := false;
  arbiter.fill_grant := false;
  for s: SlotIndex do
    undefine slots[s].page;
    slots[s].valid := false;
    slots[s].pins := 0;
    for r: RowIndex do
      slots[s].rows[r] := PAGES;
    end;
  end;
  for b: BufId do
    undefine entries[b];
    entries[b].state := EntryFree;
  end;
  undefine fill_queue;
  fill_count := 0;
  undefine fill;
  fill.state := FillIdle;
  for k: BankIndex do
    age[k] := 0;
  end;
  undefine broadcast;
  broadcast.valid := false;
  lookups_left := LOOKUP_BUDGET;
  rest := false;
end;

-- Inputs of one cycle: at most one new lookup (lane, page, row), at most one
-- tracker event (verify, reject or drain of an entry) and the victim that the
-- LRU order would give, which may be any candidate.
ruleset issue: boolean; issue_lane: LaneId; issue_page: PageId; issue_row: RowIndex;
        event: EventKind; event_entry: BufId; victim: VictimChoice do
rule "clock"
  (issue -> (lanes[issue_lane].state = LaneIdle & (LOOKUP_BUDGET = 0 | lookups_left > 0)))
  & (!issue -> (issue_page = 0 & issue_row = 0))
  & (event = EventVerify -> entries[event_entry].state = EntryFetching)
  & (event = EventReject -> entries[event_entry].state = EntryFetching)
  & (event = EventDrain -> entries[event_entry].state = EntryRejected)
  & (event = EventReject & FIX_ONE_BROADCAST -> !Completing())
  & (Choosing() -> (victim != SLOTS & Candidate(victim)))
  & (!Choosing() -> victim = SLOTS)
==>
var
  access_stall: boolean;
  lookup_bank: BankChoice;
  fill_bank: BankChoice;
  lookup_win: boolean;
  fill_win: boolean;
  completing: boolean;
  complete_entry: BufId;
  complete_slot: SlotIndex;
  tag_moves: boolean;
  tag_hit_slot: VictimChoice;
  join: boolean;
  join_entry: BufId;
  found: boolean;
  free_found: boolean;
  free_entry: BufId;
  rejecting: boolean;
  reject_entry: BufId;
  choosing: boolean;
  l: LaneId;
  s: SlotIndex;
  p: PageId;
  next_queue: array[QueueIndex] of LaneId;
  next_count: QueueCount;
  next_lanes: array[LaneId] of Lane;
  next_slots: array[SlotIndex] of Slot;
  next_entries: array[BufId] of Entry;
  next_tag: Stage;
  next_bank: Stage;
  next_access: Stage;
  next_arbiter: Arbiter;
  next_fill: Fill;
  next_broadcast: Broadcast;
  retry: boolean;
  retry_lane: LaneId;
begin
  next_lanes := lanes;
  next_slots := slots;
  next_entries := entries;
  next_tag := tag_stage;
  next_bank := bank_stage;
  next_access := access_stage;
  next_fill := fill;
  undefine next_broadcast;
  next_broadcast.valid := false;
  retry := false;
  access_stall := AccessStall();
  choosing := Choosing();

  -- requests for the next cycle
  lookup_bank := LookupRequest();
  fill_bank := FillRequest();

  -- bank arbiter choice, registered
  fill_win := fill_bank != NO_BANK;
  if fill_win & fill_bank = lookup_bank & B0 then
    fill_win := age[fill_bank] = AGE_LIMIT;
  end;
  lookup_win := lookup_bank != NO_BANK & !(fill_win & fill_bank = lookup_bank);
  if fill_bank != NO_BANK & !fill_win then
    assert age[fill_bank] < AGE_LIMIT "aged fill lost the bank";
  end;

  undefine next_arbiter;
  next_arbiter.lookup_grant := lookup_win;
  next_arbiter.fill_grant := fill_win;
  if fill_win then
    next_arbiter.fill_slot := fill.slot;
    next_arbiter.fill_row := fill.row;
  end;

  -- age counters, B0 only
  if B0 then
    for k: BankIndex do
      if fill_bank = k & !fill_win then
        age[k] := age[k] + 1;
      else
        age[k] := 0;
      end;
    end;
  end;

  -- fill row write from the arbiter flops
  if arbiter.fill_grant then
    if fill.state != FillIdle & fill.slot = arbiter.fill_slot then
      assert !fill.written[arbiter.fill_row] "fill granted twice for one row";
    end;
    assert fill.state = FillWrite & fill.slot = arbiter.fill_slot & fill.row = arbiter.fill_row
      "fill written outside its write cycle";
    next_slots[arbiter.fill_slot].rows[arbiter.fill_row] := entries[fill.entry].page;
    next_fill.written[fill.row] := true;
  end;

  -- fill engine
  completing := false;
  if fill.state = FillReadHigh then
    next_fill.state := FillReadLow;
  elsif fill.state = FillReadLow then
    next_fill.state := FillWrite;
  elsif FillMoves() then
    if fill.row = ROWS - 1 then
      completing := true;
      complete_entry := fill.entry;
      complete_slot := fill.slot;
    else
      next_fill.row := fill.row + 1;
      next_fill.state := FillReadLow;
    end;
  end;

  -- tracker result this cycle
  rejecting := event = EventReject;
  if rejecting then
    reject_entry := event_entry;
  end;

  -- access stage read and hit answer
  if access_stage.valid & arbiter.lookup_grant then
    l := access_stage.lane;
    s := access_stage.slot;
    assert slots[s].rows[lanes[l].row] = lanes[l].page
      "lane read a digest of another or partly written page";
    if lanes[l].woken then
      assert next_slots[s].pins > 0 "woken lane found its slot unpinned";
      next_slots[s].pins := next_slots[s].pins - 1;
    end;
    undefine next_lanes[l];
    next_lanes[l].state := LaneIdle;
  end;

  -- bank stage into the access stage
  if !access_stall then
    next_access := bank_stage;
    undefine next_bank;
    next_bank.valid := false;
  end;

  -- tag compare
  tag_moves := false;
  tag_hit_slot := SLOTS;
  join := false;
  if TagMoves() then
    tag_moves := true;
    l := tag_stage.lane;
    p := lanes[l].page;
    found := false;
    for b: BufId do
      if TrackedEntry(p, b) then
        found := true;
        join_entry := b;
      end;
    end;
    tag_hit_slot := TagHitSlot();
    if tag_hit_slot != SLOTS then
      next_bank.valid := true;
      next_bank.lane := l;
      next_bank.slot := tag_hit_slot;
      next_lanes[l].state := LaneRead;
    else
      assert !lanes[l].woken "woken lane missed the cache";
      if found & rejecting & join_entry = reject_entry & FIX_REJECT_FAIL & REJECT_REFETCH then
        found := false;
      end;
      if found & rejecting & join_entry = reject_entry & FIX_REJECT_FAIL then
        undefine next_lanes[l];
        next_lanes[l].state := LaneIdle;
      elsif found then
        join := true;
        next_entries[join_entry].waiters[l] := true;
        next_lanes[l].state := LaneWaiting;
      else
        free_found := false;
        for b: BufId do
          if entries[b].state = EntryFree then
            free_found := true;
            free_entry := b;
          end;
        end;
        if free_found then
          join := true;
          join_entry := free_entry;
          next_entries[free_entry].state := EntryFetching;
          next_entries[free_entry].page := p;
          for j: LaneId do
            next_entries[free_entry].waiters[j] := (j = l);
          end;
          next_lanes[l].state := LaneWaiting;
        else
          retry := true;
          retry_lane := l;
          next_lanes[l].state := LaneQueued;
        end;
      end;
    end;
    undefine next_tag;
    next_tag.valid := false;
  end;

  -- lookup queue into the tag stage
  undefine next_queue;
  next_count := 0;
  if queue_count > 0 & (!tag_stage.valid | tag_moves) then
    next_tag.valid := true;
    next_tag.lane := queue[0];
    next_lanes[queue[0]].state := LaneTag;
    for i: QueueIndex do
      if i > 0 & i < queue_count then
        Enqueue(next_queue, next_count, queue[i]);
      end;
    end;
  else
    for i: QueueIndex do
      if i < queue_count then
        Enqueue(next_queue, next_count, queue[i]);
      end;
    end;
  end;
  if retry then
    Enqueue(next_queue, next_count, retry_lane);
  end;

  -- broadcast registered last cycle reaches the lanes
  if broadcast.valid then
    for j: LaneId do
      if broadcast.lanes[j] then
        assert lanes[j].state = LaneWaiting & lanes[j].page = broadcast.page
          "wake for a lane that does not wait on that page";
        if broadcast.pass then
          next_lanes[j].state := LaneQueued;
          next_lanes[j].woken := true;
          Enqueue(next_queue, next_count, j);
        else
          undefine next_lanes[j];
          next_lanes[j].state := LaneIdle;
        end;
      end;
    end;
  end;

  -- new lookup
  if issue then
    next_lanes[issue_lane].state := LaneQueued;
    next_lanes[issue_lane].page := issue_page;
    next_lanes[issue_lane].row := issue_row;
    next_lanes[issue_lane].woken := false;
    Enqueue(next_queue, next_count, issue_lane);
    if LOOKUP_BUDGET > 0 then
      lookups_left := lookups_left - 1;
    end;
  end;

  -- last row: tag update, release and free entry in one cycle
  if completing then
    next_slots[complete_slot].valid := true;
    next_slots[complete_slot].page := entries[complete_entry].page;
    next_broadcast.valid := true;
    next_broadcast.pass := true;
    next_broadcast.page := entries[complete_entry].page;
    for j: LaneId do
      next_broadcast.lanes[j] := entries[complete_entry].waiters[j];
      if entries[complete_entry].waiters[j] then
        next_slots[complete_slot].pins := next_slots[complete_slot].pins + 1;
      end;
    end;
    assert !(join & join_entry = complete_entry)
      "a requester joined a waiting list in the cycle it was sampled";
    undefine next_entries[complete_entry];
    next_entries[complete_entry].state := EntryFree;
    undefine next_fill;
    next_fill.state := FillIdle;
  end;

  -- victim choice for the next fill
  if choosing then
    if READ_HIGH_CYCLE then
      next_fill.state := FillReadHigh;
    else
      next_fill.state := FillReadLow;
    end;
    next_fill.entry := fill_queue[0];
    next_fill.slot := victim;
    next_fill.row := 0;
    for r: RowIndex do
      next_fill.written[r] := false;
    end;
    next_entries[fill_queue[0]].state := EntryFilling;
    if FIX_VICTIM_INVALID then
      next_slots[victim].valid := false;
      undefine next_slots[victim].page;
    end;
    fill_count := fill_count - 1;
    for i: 0..ENTRIES - 1 do
      if i < fill_count then
        fill_queue[i] := fill_queue[i + 1];
      else
        undefine fill_queue[i];
      end;
    end;
  end;

  -- tracker events
  if event = EventVerify then
    next_entries[event_entry].state := EntryVerified;
    fill_queue[fill_count] := event_entry;
    fill_count := fill_count + 1;
  elsif event = EventReject then
    -- Without the one-broadcast rule a reject in the cycle of a release
    -- loses its wake, because the wake bus carries one broadcast a cycle.
    if !completing then
      next_broadcast.valid := true;
      next_broadcast.pass := false;
      next_broadcast.page := entries[event_entry].page;
      for j: LaneId do
        next_broadcast.lanes[j] := entries[event_entry].waiters[j];
      end;
    end;
    assert !(join & join_entry = event_entry)
      "a requester joined a waiting list in the cycle it was sampled";
    next_entries[event_entry].state := EntryRejected;
    for j: LaneId do
      next_entries[event_entry].waiters[j] := false;
    end;
  elsif event = EventDrain then
    undefine next_entries[event_entry];
    next_entries[event_entry].state := EntryFree;
  end;

  lanes := next_lanes;
  slots := next_slots;
  entries := next_entries;
  tag_stage := next_tag;
  bank_stage := next_bank;
  access_stage := next_access;
  arbiter := next_arbiter;
  fill := next_fill;
  broadcast := next_broadcast;
  queue := next_queue;
  queue_count := next_count;
end;
end;

rule "rest while quiet"
  LOOKUP_BUDGET > 0 & Quiet()
==>
begin
  rest := !rest;
end;

-- properties

invariant "cached page fully written"
  forall s: SlotIndex do
    (slots[s].valid & !(fill.state != FillIdle & fill.slot = s))
      -> forall r: RowIndex do slots[s].rows[r] = slots[s].page end
  end;

invariant "slot under fill is invalid"
  fill.state != FillIdle & FIX_VICTIM_INVALID -> !slots[fill.slot].valid;

invariant "pin count equals woken lanes"
  forall s: SlotIndex do slots[s].pins = PinHolders(s) end;

cover "aged fill took the bank from a lookup"
  !COVER_AGED_GRANT | (B0 & arbiter.fill_grant & access_stage.valid & !arbiter.lookup_grant);
