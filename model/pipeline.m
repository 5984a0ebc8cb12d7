-- One zone only: with two zones the state space passes 100 million states
-- and five minutes. Left out are the bypass zone compare, two zones sharing
-- the drain read ports, and a full PRT (no-entry hold), which the message
-- model covers. Resets, recovery and the rewrite flag are not modelled here.
-- The chain-busy read is taken at edge 1, as the RTL's split read starts in
-- stage 0, and the head and count writes up to the decision are overlaid. The
-- tables are written at the edges where writes take effect: the pending-write
-- stage in front of them is not modelled.

-- SIZES
const
  ZONES: 1;
  SLOTS: 3;
  CAP: 2;                -- outstanding limit per zone
  PRT_ENTRIES: 1;
  SECTORS: 3;            -- zone capacity, every write is one sector
  TRACK: 1;              -- sectors_per_track
  FLIGHT: 3;             -- commands at the formatter
  NONE: SLOTS;

type
  Zone: 0..ZONES-1;
  Slot: 0..SLOTS-1;
  SlotRef: 0..SLOTS;
  Sector: 0..SECTORS;
  Entry: 0..PRT_ENTRIES-1;
  Place: 0..FLIGHT-1;
  Stage: 0..2;           -- admit register pair: edges 0-1, 2-3, 4-5

  Kind: enum { WRITE, RESET };
  Status: enum { ADMITTED, EARLY, REJ_POINTER, REJ_HAZARD, REJ_EARLY_BUSY, CFG_DONE, CFG_BUSY };
  Fetch: enum { UNFETCHED, FETCHING, FETCHED };
  Use: enum { FREE, EARLY_HELD, WAITING, ISSUED };

  ZoneWord: record
    wp: Sector;
    tail: SlotRef;
    early: SlotRef;
    earlyOffset: Sector;
  end;

  Descriptor: record
    valid: boolean;
    kind: Kind;
    zone: Zone;
    offset: Sector;
    wide: boolean;       -- more than 32 sectors, two result halves
    hit: boolean;        -- PRT match
    entry: ZoneWord;     -- zone word sampled at edge 1
    seenHead: boolean;   -- busy read from edge 1, with later writes overlaid
    seenOut: boolean;
    seenDiscard: boolean;
    status: Status;
    slot: SlotRef;
    behind: SlotRef;     -- old tail, NONE when the chain was empty
    update: ZoneWord;    -- zone word written at edge 4
  end;

  Window: record
    head: SlotRef;
    headYoung: boolean;  -- words not yet written
    next: SlotRef;
    fetch: Fetch;
    nextYoung: boolean;
  end;

  Result: record
    valid: boolean;
    slot: Slot;
    last: boolean;
    allPass: boolean;
    half: 0..1;
    mask: boolean;
    bitmap: boolean;     -- bitmap half 0 as read
    zone: Zone;          -- descriptor word as read
    pass: boolean;       -- ghost: outcome at the formatter
    live: boolean;       -- ghost
  end;

var
  phase: 0..1;
  pipe: array[Stage] of Descriptor;
  zoneRam: array[Zone] of ZoneWord;
  descRam: array[Slot] of record zone: Zone; offset: Sector; wide: boolean; end;
  linkRam: array[Slot] of SlotRef;
  bitmap: array[Slot] of boolean;
  free: array[Slot] of boolean;
  prefetch: SlotRef;
  window: array[Zone] of Window;
  outstanding: array[Zone] of 0..CAP;
  discard: array[Zone] of 0..CAP-1;
  prt: array[Entry] of record valid: boolean; zone: Zone; start: Sector; guardEnd: 0..SECTORS+TRACK; slot: Slot; end;
  noEntry: array[Slot] of boolean;
  formatter: array[Place] of record slot: Slot; live: boolean; end;
  count: 0..FLIGHT;
  halfSent: boolean;     -- formatter has sent half 0 of its oldest command
  halfMask: boolean;
  take: Result;          -- taken at the last phase 0 edge
  act: Result;           -- acted on at the next phase 1 edge

  -- ghost state
  slotUse: array[Slot] of record use: Use; zone: Zone; offset: Sector; written: boolean; rewriteDue: boolean; end;
  ref: array[Zone] of record wp: Sector; early: SlotRef; earlyOffset: Sector; held: 0..SLOTS; issueFront: Sector; end;
  stopped: boolean;
  event: boolean;

-- HELPERS
function Hazard(z: Zone; offset: Sector): boolean;
begin
  return exists e: Entry do prt[e].valid & prt[e].zone = z & offset < prt[e].guardEnd & offset + 1 > prt[e].start end;
end;

function HostHeld(): boolean;
var available: 0..SLOTS + 1;
begin
  available := 0;
  for s: Slot do
    if free[s] then available := available + 1; end;
  end;
  if prefetch != NONE then available := available + 1; end;
  if pipe[0].valid & available > 0 then available := available - 1; end;
  return available = 0 | exists s: Slot do noEntry[s] end;
end;

function Held(s: Slot): boolean;
begin
  return slotUse[s].use = WAITING | slotUse[s].use = ISSUED;
end;

function Drained(): boolean;
begin
  return forall s: Slot do !Held(s) end;
end;

function CanDrain(z: Zone): boolean;
begin
  if window[z].head = NONE | window[z].headYoung then return false; end;
  if window[z].fetch = UNFETCHED then return true; end;
  return window[z].fetch = FETCHED & outstanding[z] < CAP & count < FLIGHT;
end;

function Port(uses: 0..3): 0..3;
begin
  assert uses < 2 "two accesses to one memory port in one phase";
  return uses + 1;
end;

procedure ClearDescriptor(var d: Descriptor);
begin
  undefine d;
  d.valid := false;
end;

procedure ClearResult(var r: Result);
begin
  undefine r;
  r.valid := false;
end;

-- The busy read starts at edge 1 and answers at edge 3. Every write of the
-- zone's head, outstanding or discard count in between is overlaid.
procedure ReadBusy(var d: Descriptor);
begin
  d.seenHead := window[d.zone].head != NONE;
  d.seenOut := outstanding[d.zone] > 0;
  d.seenDiscard := discard[d.zone] > 0;
end;

procedure Overlay(z: Zone);
begin
  if pipe[0].valid & pipe[0].zone = z then
    ReadBusy(pipe[0]);
  end;
end;

-- SEQUENTIAL REFERENCE
function Expected(d: Descriptor): Status;
begin
  if d.kind = RESET then
    if ref[d.zone].held = 0 & ref[d.zone].early = NONE then return CFG_DONE; end;
    return CFG_BUSY;
  end;
  if d.offset < ref[d.zone].wp then return REJ_POINTER; end;
  if Hazard(d.zone, d.offset) then return REJ_HAZARD; end;
  if d.offset > ref[d.zone].wp & ref[d.zone].early != NONE then return REJ_EARLY_BUSY; end;
  if d.offset = ref[d.zone].wp then return ADMITTED; end;
  return EARLY;
end;

procedure Allocate(s: Slot; d: Descriptor; use: Use);
begin
  slotUse[s].use := use;
  slotUse[s].zone := d.zone;
  slotUse[s].offset := d.offset;
  slotUse[s].written := false;
  slotUse[s].rewriteDue := false;
end;

-- EDGE 3: DECISION
procedure Decide(var d: Descriptor);
var e: ZoneWord; expected: Status; z: Zone;
begin
  z := d.zone;
  e := d.entry;
  if pipe[2].valid & pipe[2].zone = z then e := pipe[2].update; end;
  d.update := e;
  d.behind := NONE;

  if d.kind = RESET then
    if !d.seenHead & !d.seenOut & !d.seenDiscard & e.early = NONE then
      d.status := CFG_DONE;
      d.update.wp := 0;
    else
      d.status := CFG_BUSY;
    end;
  elsif d.offset < e.wp then
    d.status := REJ_POINTER;
  elsif d.hit then
    d.status := REJ_HAZARD;
  elsif d.offset > e.wp & e.early != NONE then
    d.status := REJ_EARLY_BUSY;
  else
    assert prefetch != NONE "decision without a free slot";
    d.slot := prefetch;
    prefetch := NONE;
    if d.offset = e.wp then
      d.status := ADMITTED;
      if d.seenHead | d.seenOut then d.behind := e.tail; end;
      d.update.wp := d.offset + 1;
      d.update.tail := d.slot;
      if e.early != NONE & d.offset + 1 = e.earlyOffset then
        d.update.tail := e.early;
        d.update.wp := e.earlyOffset + 1;
        d.update.early := NONE;
        undefine d.update.earlyOffset;
      end;
    else
      d.status := EARLY;
      d.update.early := d.slot;
      d.update.earlyOffset := d.offset;
    end;
  end;

  undefine d.seenHead;
  undefine d.seenOut;
  undefine d.seenDiscard;

  -- A release between match and decision may still refuse the write.
  expected := Expected(d);
  assert d.status = expected | (d.status = REJ_HAZARD & d.hit & expected != REJ_POINTER)
    "registered decision differs from the sequential decision";

  if d.status = CFG_DONE then
    ref[z].wp := 0;
    ref[z].issueFront := 0;
  elsif d.status = ADMITTED then
    Allocate(d.slot, d, WAITING);
    ref[z].held := ref[z].held + 1;
    ref[z].wp := d.offset + 1;
    if ref[z].early != NONE & ref[z].earlyOffset = d.offset + 1 then
      slotUse[ref[z].early].use := WAITING;
      ref[z].held := ref[z].held + 1;
      ref[z].wp := ref[z].earlyOffset + 1;
      ref[z].early := NONE;
      undefine ref[z].earlyOffset;
    end;
  elsif d.status = EARLY then
    Allocate(d.slot, d, EARLY_HELD);
    ref[z].early := d.slot;
    ref[z].earlyOffset := d.offset;
  end;
end;

-- EDGE 4: ZONE WORD, OLD TAIL AND HEAD TABLE
-- The link write goes to the window too, because the window may hold a next
-- pointer read before it, or a fetch of it may be captured at this edge.
procedure LinkAtEdgeFour(d: Descriptor; var linkA: 0..3);
var z: Zone;
begin
  z := d.zone;
  if d.behind = NONE then
    assert window[z].head = NONE "chain taken as empty while the zone has a head";
    window[z].head := d.slot;
    window[z].headYoung := true;
    return;
  end;
  linkA := Port(linkA);
  linkRam[d.behind] := d.slot;
  if window[z].head = NONE then
    window[z].head := d.slot;
    window[z].headYoung := true;
    window[z].fetch := UNFETCHED;
  elsif window[z].head = d.behind & window[z].fetch != UNFETCHED then
    window[z].next := d.slot;
    window[z].nextYoung := true;
    window[z].fetch := FETCHED;
  end;
end;

-- VERIFY ACTIONS
procedure Rewind(z: Zone; s: Slot);
var live: 0..FLIGHT + 1; placed: boolean;
begin
  live := 0;
  for i: Place do
    if i < count & slotUse[formatter[i].slot].zone = z then
      if formatter[i].live then live := live + 1; end;
      formatter[i].live := false;
    end;
  end;
  if take.valid & slotUse[take.slot].zone = z then
    if take.last & take.live then live := live + 1; end;
    take.live := false;
  end;
  assert live + 1 = outstanding[z] "outstanding count does not match the commands in flight";
  for x: Slot do
    if slotUse[x].use = ISSUED & slotUse[x].zone = z & slotUse[x].offset >= slotUse[s].offset then
      slotUse[x].use := WAITING;
      slotUse[x].rewriteDue := true;
    end;
  end;

  window[z].head := s;
  window[z].headYoung := false;
  window[z].fetch := UNFETCHED;
  undefine window[z].next;
  undefine window[z].nextYoung;
  discard[z] := outstanding[z] - 1;
  outstanding[z] := 0;

  placed := exists e: Entry do prt[e].valid & prt[e].slot = s end;
  for e: Entry do
    if !placed & !prt[e].valid then
      prt[e].valid := true;
      prt[e].zone := z;
      prt[e].start := slotUse[s].offset;
      prt[e].guardEnd := slotUse[s].offset + 1 + TRACK;
      prt[e].slot := s;
      placed := true;
      -- Not in the plan: the new entry must also reach the descriptor that
      -- matched at edge 0 and decides at edge 3.
      if pipe[0].valid & pipe[0].kind = WRITE & pipe[0].zone = z & Hazard(z, pipe[0].offset) then
        pipe[0].hit := true;
      end;
    end;
  end;
  if !placed then noEntry[s] := true; end;
  Overlay(z);
end;

procedure Release(z: Zone; s: Slot);
begin
  assert !exists i: Place do i < count & formatter[i].slot = s end "slot released with a command at the formatter";
  assert !exists x: Slot do Held(x) & slotUse[x].zone = z & slotUse[x].offset < slotUse[s].offset end
    "slot released out of offset order";
  free[s] := true;
  outstanding[z] := outstanding[z] - 1;
  for e: Entry do
    if prt[e].valid & prt[e].slot = s then
      undefine prt[e];
      prt[e].valid := false;
    end;
  end;
  noEntry[s] := false;
  undefine slotUse[s];
  slotUse[s].use := FREE;
  ref[z].held := ref[z].held - 1;
  Overlay(z);
end;

procedure Act(var bitmapPort: 0..3);
var z: Zone; s: Slot; pass: boolean;
begin
  s := act.slot;
  z := act.zone;
  assert z = slotUse[s].zone "result read a descriptor word of another zone";
  if discard[z] > 0 then
    assert !act.live "result to be acted on was discarded";
    discard[z] := discard[z] - 1;
    Overlay(z);
    return;
  end;
  assert act.live & slotUse[s].use = ISSUED "result of a rewound command acted on";
  pass := act.allPass | (act.half = 1 & act.bitmap & act.mask) | (act.half = 0 & act.mask);
  assert pass = act.pass "bitmap read-modify-write lost a half";
  bitmapPort := Port(bitmapPort);
  bitmap[s] := false;
  if pass then Release(z, s); else Rewind(z, s); end;
end;

-- PHASE 1 EDGE: verify acts, fetches land, admit edges 0, 2 and 4
procedure PhaseOne(accept: boolean; kind: Kind; z: Zone; offset: Sector; wide: boolean);
var zoneWrite: 0..3; descB: 0..3; linkA: 0..3; bitmapPort: 0..3; d: Descriptor;
begin
  zoneWrite := 0; descB := 0; linkA := 0; bitmapPort := 0;

  for w: Zone do
    if window[w].fetch = FETCHING then
      window[w].fetch := FETCHED;
      event := true;
    end;
  end;

  if act.valid then
    event := true;
    if act.last then Act(bitmapPort); end;
    ClearResult(act);
  end;

  if take.valid then
    descB := Port(descB);
    take.zone := descRam[take.slot].zone;
  end;

  if pipe[1].valid then
    event := true;
    d := pipe[1];
    if d.status != REJ_POINTER & d.status != REJ_HAZARD & d.status != REJ_EARLY_BUSY & d.status != CFG_BUSY then
      zoneWrite := Port(zoneWrite);
      zoneRam[d.zone] := d.update;
    end;
    if d.status = ADMITTED then
      LinkAtEdgeFour(d, linkA);
      Overlay(d.zone);
    end;
  end;

  if pipe[0].valid then event := true; end;
  pipe[2] := pipe[1];
  pipe[1] := pipe[0];
  ClearDescriptor(pipe[0]);
  if accept then
    event := true;
    pipe[0].valid := true;
    pipe[0].kind := kind;
    pipe[0].zone := z;
    pipe[0].offset := offset;
    pipe[0].wide := wide;
    pipe[0].hit := kind = WRITE & Hazard(z, offset);
  end;

  assert !(stopped & !event & !Drained()) "held slots can never drain";
  event := false;
  phase := 0;
end;

-- PHASE 0 EDGE: decision, zone read, drain, result intake, admit edge 5
procedure PhaseZero(drainZone: 0..ZONES; resultKind: 0..3);
var zoneRead: 0..3; descA: 0..3; descB: 0..3; linkA: 0..3; linkB: 0..3; bitmapPort: 0..3; pop: 0..3;
    h: Slot; n: SlotRef; young: boolean; d: Descriptor; s: Slot;
begin
  zoneRead := 0; descA := 0; descB := 0; linkA := 0; linkB := 0; bitmapPort := 0; pop := 0;

  -- edge 3
  if pipe[1].valid then Decide(pipe[1]); end;

  -- edge 1
  if pipe[0].valid then
    zoneRead := Port(zoneRead);
    pipe[0].entry := zoneRam[pipe[0].zone];
    ReadBusy(pipe[0]);
  end;

  -- drain issue or next-pointer fetch, reading the words before edge 5 writes
  if drainZone < ZONES then
    event := true;
    h := window[drainZone].head;
    assert slotUse[h].written "drain read a slot before its words were written";
    if window[drainZone].fetch = UNFETCHED then
      linkB := Port(linkB);
      window[drainZone].next := linkRam[h];
      window[drainZone].fetch := FETCHING;
      window[drainZone].nextYoung := false;
    else
      descB := Port(descB);
      assert descRam[h].zone = drainZone & descRam[h].offset = slotUse[h].offset "drain read a stale descriptor word";
      assert !exists x: Slot do Held(x) & slotUse[x].zone = drainZone & slotUse[x].rewriteDue & slotUse[x].offset < slotUse[h].offset end
        "rewrite issued out of offset order";
      if !slotUse[h].rewriteDue then
        assert slotUse[h].use = WAITING & slotUse[h].offset = ref[drainZone].issueFront "new write issued out of offset order";
        ref[drainZone].issueFront := slotUse[h].offset + 1;
      end;
      slotUse[h].use := ISSUED;
      slotUse[h].rewriteDue := false;
      formatter[count].slot := h;
      formatter[count].live := true;
      count := count + 1;
      outstanding[drainZone] := outstanding[drainZone] + 1;

      n := window[drainZone].next;
      young := window[drainZone].nextYoung;
      window[drainZone].head := n;
      window[drainZone].headYoung := young;
      undefine window[drainZone].next;
      undefine window[drainZone].nextYoung;
      window[drainZone].fetch := UNFETCHED;
      if n != NONE & !young then
        assert slotUse[n].written "drain read a slot before its words were written";
        linkB := Port(linkB);
        window[drainZone].next := linkRam[n];
        window[drainZone].nextYoung := false;
        window[drainZone].fetch := FETCHING;
      end;
      if n = NONE then window[drainZone].headYoung := false; end;
      Overlay(drainZone);
    end;
  end;

  -- edge 5
  if pipe[2].valid then
    event := true;
    d := pipe[2];
    if d.status = ADMITTED | d.status = EARLY then
      descA := Port(descA);
      linkA := Port(linkA);
      descRam[d.slot].zone := d.zone;
      descRam[d.slot].offset := d.offset;
      descRam[d.slot].wide := d.wide;
      if d.status = ADMITTED & d.update.tail != d.slot then
        linkRam[d.slot] := d.update.tail;
      else
        linkRam[d.slot] := NONE;
      end;
      slotUse[d.slot].written := true;
      for w: Zone do
        if window[w].head = d.slot then window[w].headYoung := false; end;
        if window[w].fetch != UNFETCHED then
          if window[w].next = d.slot then window[w].nextYoung := false; end;
        end;
      end;
    end;
    ClearDescriptor(pipe[2]);
  end;

  -- result intake: half masks are written, a last result reads the bitmap
  act := take;
  ClearResult(take);
  if resultKind > 0 then
    event := true;
    s := formatter[0].slot;
    take.valid := true;
    take.slot := s;
    take.live := formatter[0].live;
    take.allPass := resultKind = 1;
    take.mask := resultKind = 3;
    if resultKind = 1 then
      take.last := true;
      take.half := 0;
      take.pass := true;
    elsif !descRam[s].wide then
      take.last := true;
      take.half := 0;
      take.pass := false;
    elsif !halfSent then
      take.last := false;
      take.half := 0;
      halfSent := true;
      halfMask := take.mask;
    else
      take.last := true;
      take.half := 1;
      take.pass := halfMask & take.mask;
      halfSent := false;
      undefine halfMask;
    end;
    bitmapPort := Port(bitmapPort);
    if take.last then
      take.bitmap := bitmap[s];
      for i: Place do
        if i + 1 < count then formatter[i] := formatter[i + 1]; end;
      end;
      count := count - 1;
      undefine formatter[count];
    else
      bitmap[s] := take.mask;
    end;
  end;

  -- free list pop into the prefetch register
  if prefetch = NONE then
    for x: Slot do
      if prefetch = NONE & free[x] then
        pop := Port(pop);
        event := true;
        prefetch := x;
        free[x] := false;
      end;
    end;
  end;

  phase := 1;
end;

-- EDGES
rule "phase 1 edge, no packet" phase = 1 ==> begin PhaseOne(false, WRITE, 0, 0, false); end;

ruleset z: Zone; offset: 0..SECTORS-1; wide: boolean do
  rule "phase 1 edge, write accepted"
    phase = 1 & !stopped & !HostHeld()
  ==> begin PhaseOne(true, WRITE, z, offset, wide); end;
end;

ruleset z: Zone do
  rule "phase 1 edge, zone reset accepted"
    phase = 1 & !stopped & !HostHeld()
  ==> begin PhaseOne(true, RESET, z, 0, false); end;
end;

-- Result kinds: 0 none, 1 all pass, 2 failing half, 3 passing half.
-- Once stopped, the drain and the formatter never idle, and only a command
-- whose half 0 has already been sent may still fail.
ruleset drainZone: 0..ZONES; resultKind: 0..3 do
  rule "phase 0 edge"
    phase = 0
    & (drainZone = ZONES | CanDrain(drainZone))
    & (resultKind = 0 | count > 0)
    & (resultKind != 3 | descRam[formatter[0].slot].wide)
    & (resultKind != 1 | !halfSent)
    & (!stopped | ((drainZone < ZONES | !exists w: Zone do CanDrain(w) end)
                   & (resultKind != 0 | count = 0) & (resultKind <= 1 | halfSent)))
  ==> begin PhaseZero(drainZone, resultKind); end;
end;

rule "host stops" !stopped & phase = 0 ==> begin stopped := true; end;

startstate "cleared"
begin
  phase := 1;
  for i: Stage do ClearDescriptor(pipe[i]); end;
  for z: Zone do
    zoneRam[z].wp := 0;
    zoneRam[z].early := NONE;
    undefine zoneRam[z].tail;
    undefine zoneRam[z].earlyOffset;
    window[z].head := NONE;
    window[z].headYoung := false;
    window[z].fetch := UNFETCHED;
    undefine window[z].next;
    undefine window[z].nextYoung;
    outstanding[z] := 0;
    discard[z] := 0;
    ref[z].wp := 0;
    ref[z].early := NONE;
    undefine ref[z].earlyOffset;
    ref[z].held := 0;
    ref[z].issueFront := 0;
  end;
  undefine descRam;
  undefine linkRam;
  for s: Slot do
    bitmap[s] := false;
    free[s] := true;
    noEntry[s] := false;
    undefine slotUse[s];
    slotUse[s].use := FREE;
  end;
  prefetch := NONE;
  for e: Entry do
    undefine prt[e];
    prt[e].valid := false;
  end;
  undefine formatter;
  count := 0;
  halfSent := false;
  undefine halfMask;
  ClearResult(take);
  ClearResult(act);
  stopped := false;
  event := false;
end;

invariant "prefetched slot is not held"
  prefetch != NONE -> slotUse[prefetch].use = FREE;

invariant "free list holds only free slots"
  forall s: Slot do free[s] -> slotUse[s].use = FREE end;
