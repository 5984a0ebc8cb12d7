-- Cut down to finish in five minutes: at most four commands and results are
-- between drain and verify, and the drain stalls beyond that. Without the
-- limit each zone could have three (two live, one discarded) at once. Left
-- out are ZONE_FINISH, SET_TRACK and SET_CAPACITY, both resets together, the
-- C-SCAN choice between zones (any zone with a head may issue) and the bitmap
-- halves, which the pipeline model covers.

-- SIZES
const
  ZONES: 2;
  SLOTS: 4;
  CAP: 2;                -- outstanding limit per zone
  PRT_ENTRIES: 1;
  SECTORS: 3;            -- zone capacity
  MAX_LEN: 2;
  TRACK: 1;              -- sectors_per_track
  FLIGHT: 4;             -- commands and results between drain and verify

-- A slot reference that is undefined means no slot.
type
  Zone: scalarset(ZONES);
  Slot: scalarset(SLOTS);
  Sector: 0..SECTORS;
  Length: 1..MAX_LEN;
  Entry: 0..PRT_ENTRIES-1;
  Place: 0..FLIGHT-1;

  SlotState: enum { FREE, EARLY, WAITING, ISSUED };
  Stage: enum { QUEUED, ACCEPTED, RESULT };

  SlotRecord: record
    state: SlotState;
    zone: Zone;
    offset: Sector;
    length: Length;
    next: Slot;
    issued: boolean;     -- source of the rewrite flag
    noEntry: boolean;    -- failed while the PRT was full
    written: boolean;    -- ghost: data of this slot is on the disk
    damaged: boolean;    -- ghost: overwritten by a later write of an earlier slot
    rewriteDue: boolean; -- ghost: must be rewritten before any new write of the zone
  end;

  ZoneRecord: record
    wp: Sector;
    head: Slot;
    retire: Slot;
    tail: Slot;          -- left stale in the zone table when the chain empties
    outstanding: 0..CAP;
    discard: 0..CAP-1;
    early: Slot;
    issueFront: Sector;  -- ghost: end of the furthest first issue
    retireFront: Sector; -- ghost: end of the last slot that passed
    newWritten: boolean; -- ghost: a write after the last reset has landed
  end;

  PrtRecord: record valid: boolean; zone: Zone; start: Sector; guardEnd: 0..SECTORS+TRACK; slot: Slot; end;

  Message: record
    stage: Stage;
    slot: Slot;
    zone: Zone;          -- ghost: verify takes the zone from the descriptor
    pass: boolean;
    live: boolean;       -- ghost: result is to be acted on
    beforeReset: boolean;
  end;

var
  slots: array[Slot] of SlotRecord;
  zones: array[Zone] of ZoneRecord;
  prt: array[Entry] of PrtRecord;
  flight: array[Place] of Message;
  count: 0..FLIGHT;
  drain: record busy: boolean; zone: Zone; slot: Slot; next: Slot; end;
  flush: boolean;        -- formatter side drops results after a core reset
  recovering: boolean;
  stopped: boolean;      -- ghost: host, resets and failing checks stopped

-- HELPERS
function Held(s: Slot): boolean;
begin
  return slots[s].state = WAITING | slots[s].state = ISSUED;
end;

function HostHeld(): boolean;
begin
  return exists s: Slot do slots[s].noEntry end;
end;

function Hazard(z: Zone; offset: Sector; finish: Sector): boolean;
begin
  return exists e: Entry do
    prt[e].valid & prt[e].zone = z & offset < prt[e].guardEnd & finish > prt[e].start
  end;
end;

function ChainEmpty(z: Zone): boolean;
begin
  return isundefined(zones[z].head) & zones[z].outstanding = 0;
end;

function FirstAt(stage: Stage): 0..FLIGHT;
begin
  for i: Place do
    if i < count & flight[i].stage = stage then return i; end;
  end;
  return FLIGHT;
end;

function InFlight(s: Slot): boolean;
begin
  return exists i: Place do i < count & flight[i].slot = s end;
end;

function LiveCommand(s: Slot): boolean;
begin
  return exists i: Place do i < count & flight[i].slot = s & !flight[i].beforeReset & flight[i].live end;
end;

function OldCommand(z: Zone): boolean;
begin
  return exists i: Place do i < count & flight[i].zone = z & flight[i].beforeReset end;
end;

procedure Remove(i: Place);
begin
  for j: Place do
    if j >= i & j + 1 < count then flight[j] := flight[j + 1]; end;
  end;
  count := count - 1;
  undefine flight[count];
end;

procedure FreeSlot(s: Slot);
begin
  undefine slots[s];
  slots[s].state := FREE;
  slots[s].noEntry := false;
end;

procedure ClearZone(z: Zone);
begin
  undefine zones[z];
  zones[z].wp := 0;
  zones[z].outstanding := 0;
  zones[z].discard := 0;
  zones[z].issueFront := 0;
  zones[z].retireFront := 0;
  zones[z].newWritten := false;
end;

procedure ClearEntry(e: Entry);
begin
  undefine prt[e];
  prt[e].valid := false;
end;

procedure ClearCore();
begin
  for s: Slot do FreeSlot(s); end;
  for z: Zone do ClearZone(z); end;
  for e: Entry do ClearEntry(e); end;
  undefine drain;
  drain.busy := false;
  recovering := false;
end;

procedure NewSlot(s: Slot; z: Zone; offset: Sector; length: Length);
begin
  slots[s].zone := z;
  slots[s].offset := offset;
  slots[s].length := length;
  slots[s].issued := false;
  slots[s].written := false;
  slots[s].damaged := false;
  slots[s].rewriteDue := false;
end;

-- An admit that links behind the slot the drain is issuing must also update
-- the drain's latched next slot, because the drain read the link before it.
procedure Link(z: Zone; n: Slot);
var tail: Slot;
begin
  slots[n].state := WAITING;
  if ChainEmpty(z) then
    zones[z].retire := n;
  else
    tail := zones[z].tail;
    slots[tail].next := n;
    if drain.busy & drain.slot = tail then drain.next := n; end;
  end;
  if isundefined(zones[z].head) then zones[z].head := n; end;
  zones[z].tail := n;
end;

-- Mark every slot from the retire pointer or a failed slot up to the head.
procedure Requeue(z: Zone; first: Slot);
var s: Slot; done: boolean;
begin
  s := first;
  done := false;
  while !done do
    slots[s].state := WAITING;
    slots[s].rewriteDue := true;
    if isundefined(slots[s].next) then
      done := true;
    else
      s := slots[s].next;
      if !isundefined(zones[z].head) then done := s = zones[z].head; end;
    end;
  end;
end;

-- Ghost bookkeeping when a write lands on the disk.
procedure ForgetResets();
begin
  for z: Zone do
    if !OldCommand(z) then zones[z].newWritten := false; end;
  end;
end;

procedure Land(m: Message);
var z: Zone; finish: Sector;
begin
  z := m.zone;
  if m.beforeReset then
    assert !zones[z].newWritten "write from before a reset lands on newer data";
    return;
  end;
  if OldCommand(z) then zones[z].newWritten := true; end;
  assert Held(m.slot) "command for a slot that is not held";
  assert slots[m.slot].offset >= zones[z].retireFront "retired data rewritten";
  finish := slots[m.slot].offset + slots[m.slot].length;
  for s: Slot do
    if Held(s) & slots[s].zone = z & slots[s].written & slots[s].offset >= finish & slots[s].offset < finish + TRACK then
      slots[s].damaged := true;
    end;
  end;
  slots[m.slot].written := true;
  slots[m.slot].damaged := false;
end;

-- VERIFY ACTIONS
procedure Release(s: Slot);
var z: Zone;
begin
  z := slots[s].zone;
  assert !InFlight(s) "slot released with a command at the formatter";
  assert !slots[s].damaged "slot passed but its data was overwritten";
  zones[z].outstanding := zones[z].outstanding - 1;
  zones[z].retireFront := slots[s].offset + slots[s].length;
  if isundefined(slots[s].next) then
    undefine zones[z].retire;
    undefine zones[z].tail;
  else
    zones[z].retire := slots[s].next;
  end;
  for e: Entry do
    if prt[e].valid & prt[e].slot = s then ClearEntry(e); end;
  end;
  FreeSlot(s);
end;

procedure Rewind(z: Zone; s: Slot);
var live: 0..FLIGHT; placed: boolean;
begin
  live := 0;
  for i: Place do
    if i < count & flight[i].zone = z then
      if flight[i].live then live := live + 1; end;
      flight[i].live := false;
    end;
  end;
  assert live + 1 = zones[z].outstanding "outstanding count does not match the commands in flight";

  Requeue(z, s);
  zones[z].head := s;
  zones[z].discard := zones[z].outstanding - 1;
  zones[z].outstanding := 0;

  -- pending-rewrite entry
  placed := exists e: Entry do prt[e].valid & prt[e].slot = s end;
  for e: Entry do
    if !placed & !prt[e].valid then
      prt[e].valid := true;
      prt[e].zone := z;
      prt[e].start := slots[s].offset;
      prt[e].guardEnd := slots[s].offset + slots[s].length + TRACK;
      prt[e].slot := s;
      placed := true;
    end;
  end;
  if !placed then slots[s].noEntry := true; end;
end;

-- HOST
ruleset z: Zone; n: Slot; length: Length do
  rule "admit at write pointer"
    !stopped & !HostHeld() & slots[n].state = FREE & zones[z].wp + length <= SECTORS
    & !(!isundefined(zones[z].early) & zones[z].wp + length > slots[zones[z].early].offset)
    & !Hazard(z, zones[z].wp, zones[z].wp + length)
  ==>
  begin
    NewSlot(n, z, zones[z].wp, length);
    Link(z, n);
    zones[z].wp := zones[z].wp + length;
  end;
end;

ruleset z: Zone; n: Slot; offset: Sector; length: Length do
  rule "early write"
    !stopped & !HostHeld() & slots[n].state = FREE & offset > zones[z].wp & offset + length <= SECTORS
    & isundefined(zones[z].early) & !Hazard(z, offset, offset + length)
  ==>
  begin
    NewSlot(n, z, offset, length);
    slots[n].state := EARLY;
    zones[z].early := n;
  end;
end;

ruleset z: Zone do
  rule "early write linked"
    !isundefined(zones[z].early) & slots[zones[z].early].offset = zones[z].wp
  ==>
  var e: Slot;
  begin
    e := zones[z].early;
    Link(z, e);
    zones[z].wp := slots[e].offset + slots[e].length;
    undefine zones[z].early;
  end;
end;

ruleset z: Zone do
  rule "zone reset"
    !stopped & !HostHeld() & zones[z].wp > 0 & ChainEmpty(z) & zones[z].discard = 0 & isundefined(zones[z].early)
  ==>
  begin
    for i: Place do
      if i < count & flight[i].zone = z then flight[i].beforeReset := true; end;
    end;
    zones[z].wp := 0;
    zones[z].issueFront := 0;
    zones[z].retireFront := 0;
  end;
end;

-- DRAIN
ruleset z: Zone do
  rule "drain issue"
    !drain.busy & !recovering & !isundefined(zones[z].head) & zones[z].outstanding < CAP & count < FLIGHT
  ==>
  var h: Slot;
  begin
    h := zones[z].head;
    assert !LiveCommand(h) "slot issued while a result of it is still to be acted on";
    assert !exists s: Slot do
      Held(s) & slots[s].zone = z & slots[s].rewriteDue & slots[s].offset < slots[h].offset
    end "rewrite issued out of offset order";
    assert !slots[h].rewriteDue | slots[h].issued "rewrite issued without the rewrite flag";
    if !slots[h].issued then
      assert !exists s: Slot do Held(s) & slots[s].zone = z & slots[s].rewriteDue end
        "new write issued ahead of a rewrite";
      assert slots[h].offset = zones[z].issueFront "new write issued out of offset order";
      zones[z].issueFront := slots[h].offset + slots[h].length;
    end;

    flight[count].stage := QUEUED;
    flight[count].slot := h;
    flight[count].zone := z;
    flight[count].live := true;
    flight[count].beforeReset := false;
    count := count + 1;

    slots[h].issued := true;
    slots[h].state := ISSUED;
    slots[h].rewriteDue := false;
    zones[z].outstanding := zones[z].outstanding + 1;
    drain.busy := true;
    drain.zone := z;
    drain.slot := h;
    if !isundefined(slots[h].next) then drain.next := slots[h].next; end;
  end;
end;

rule "drain advance"
  drain.busy
==>
begin
  if isundefined(drain.next) then
    undefine zones[drain.zone].head;
  else
    zones[drain.zone].head := drain.next;
  end;
  undefine drain;
  drain.busy := false;
end;

-- FORMATTER
-- While flushing after a core reset, only the command held in the output
-- register (marked beforeReset) may still be accepted.
rule "formatter accepts"
  FirstAt(QUEUED) < FLIGHT & (!flush | flight[FirstAt(QUEUED)].beforeReset)
==> begin flight[FirstAt(QUEUED)].stage := ACCEPTED; end;

ruleset pass: boolean do
  rule "formatter writes and checks"
    FirstAt(ACCEPTED) < FLIGHT & (pass | !stopped)
  ==>
  var i: Place;
  begin
    i := FirstAt(ACCEPTED);
    Land(flight[i]);
    if flush then
      Remove(i);
    else
      flight[i].stage := RESULT;
      flight[i].pass := pass;
    end;
    ForgetResets();
  end;
end;

rule "formatter flush done"
  flush & FirstAt(ACCEPTED) = FLIGHT
  & !exists i: Place do i < count & flight[i].stage = QUEUED & flight[i].beforeReset end
==> begin flush := false; end;

-- VERIFY
rule "verify result"
  count > 0 & !drain.busy & flight[0].stage = RESULT
==>
var m: Message; s: Slot; z: Zone;
begin
  m := flight[0];
  Remove(0);
  s := m.slot;
  assert !m.beforeReset "result from before a reset acted on";
  assert Held(s) "result for a slot that is not held";
  z := slots[s].zone;
  assert z = m.zone "result for a slot of another zone";
  if zones[z].discard > 0 then
    assert !m.live "result to be acted on was discarded";
    zones[z].discard := zones[z].discard - 1;
  else
    assert m.live "result of a rewound command acted on";
    assert slots[s].state = ISSUED & zones[z].retire = s "result out of chain order";
    if m.pass then Release(s); else Rewind(z, s); end;
  end;
  ForgetResets();
end;

-- RESETS
rule "formatter reset"
  !stopped & (count > 0 | exists z: Zone do zones[z].outstanding > 0 | zones[z].discard > 0 end)
==>
begin
  undefine flight;
  count := 0;
  flush := false;
  recovering := true;
  ForgetResets();
end;

-- The recovery waits for the drain's last head write, which would otherwise
-- overwrite the rewound head.
rule "recover zones"
  recovering & !drain.busy
==>
begin
  for z: Zone do
    if zones[z].outstanding > 0 then
      Requeue(z, zones[z].retire);
      zones[z].head := zones[z].retire;
      zones[z].outstanding := 0;
    end;
    zones[z].discard := 0;
  end;
  recovering := false;
end;

-- Results already in the check FIFO are dropped by the core side. Commands
-- at the formatter and the one held at fmt_cmd_data still return results.
rule "core reset"
  !stopped & (count > 0 | exists s: Slot do slots[s].state != FREE end)
==>
var kept: boolean; i: 0..FLIGHT;
begin
  kept := false;
  i := 0;
  while i < count do
    if flight[i].stage = RESULT | (flight[i].stage = QUEUED & kept) then
      Remove(i);
    else
      if flight[i].stage = QUEUED then kept := true; end;
      flight[i].beforeReset := true;
      undefine flight[i].live;
      i := i + 1;
    end;
  end;
  ClearCore();
  flush := count > 0;
end;

startstate "cleared"
begin
  ClearCore();
  undefine flight;
  count := 0;
  flush := false;
  stopped := false;
end;

-- OWNERSHIP
-- Walk every chain from the retire pointer: slots are owned once, contiguous,
-- issued up to the head (the drain's latched next while it is advancing),
-- waiting after it, and end at the tail and the write pointer.
function ChainsOk(): boolean;
var owned: array[Slot] of boolean; x: Slot; head: Slot; issued: 0..SLOTS; seenHead: boolean; done: boolean;
begin
  for s: Slot do owned[s] := false; end;
  for z: Zone do
    if !isundefined(zones[z].early) then owned[zones[z].early] := true; end;
    if ChainEmpty(z) then
      if !isundefined(zones[z].retire) | !isundefined(zones[z].tail) | zones[z].discard > 0 then return false; end;
    else
      undefine head;
      if drain.busy & drain.zone = z then
        if !isundefined(drain.next) then head := drain.next; end;
      elsif !isundefined(zones[z].head) then
        head := zones[z].head;
      end;
      x := zones[z].retire;
      issued := 0;
      seenHead := false;
      done := false;
      while !done do
        if owned[x] | slots[x].zone != z then return false; end;
        owned[x] := true;
        if !isundefined(head) then seenHead := seenHead | x = head; end;
        if seenHead then
          if slots[x].state != WAITING then return false; end;
        else
          if slots[x].state != ISSUED then return false; end;
          issued := issued + 1;
        end;
        if isundefined(slots[x].next) then
          done := true;
        elsif slots[slots[x].next].offset != slots[x].offset + slots[x].length then
          return false;
        else
          x := slots[x].next;
        end;
      end;
      if x != zones[z].tail | slots[x].offset + slots[x].length != zones[z].wp
         | issued != zones[z].outstanding | !(seenHead | isundefined(head)) then
        return false;
      end;
    end;
  end;
  return forall s: Slot do owned[s] = (slots[s].state != FREE) end;
end;

invariant "every slot has one owner and chains are in order"
  ChainsOk();

invariant "early write held by its own zone"
  forall s: Slot do
    slots[s].state = EARLY -> (zones[slots[s].zone].early = s & slots[s].offset >= zones[slots[s].zone].wp)
  end;

invariant "pending-rewrite entries belong to held slots"
  forall e: Entry do prt[e].valid -> (Held(prt[e].slot) & slots[prt[e].slot].zone = prt[e].zone) end;

invariant "no-entry marks belong to held slots"
  forall s: Slot do slots[s].noEntry -> Held(s) end;

-- PROGRESS
-- Once the host stops and every check passes, every rule moves the state
-- forward, so a stuck state with a slot still held is a lost slot. The
-- verifier is built with stuck-state detection. An early write whose gap is
-- never written keeps its slot, so early slots count as drained.
function Drained(): boolean;
begin
  return forall s: Slot do slots[s].state = FREE | slots[s].state = EARLY end;
end;

rule "host stops" !stopped ==> begin stopped := true; end;

rule "drained" stopped & Drained() ==> begin end;
