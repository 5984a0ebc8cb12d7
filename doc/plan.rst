Epsomite-WSB plan
=================

Epsomite-WSB (top module ``wsb``) is the write staging buffer manager of an
archival SMR disk controller. It takes host write descriptors, checks each one
against its zone's write pointer, stages the write in one of 1,024 buffer slots
and links the slot into the zone's chain. A drain scheduler sends staged slots
to the disk formatter in track order. The formatter writes each slot and
reports an adjacent-track check, and the block releases the slots that pass. A
slot that fails is written again, together with every later slot of its zone
that had already been written, because the rewrite damages up to one track
beyond it.

The block is one flat level on IHP SG13G2. The host command block abuts its
west edge and the disk formatter lies beyond the buffer manager to the east.
The core runs on ``clk_core`` at 118 MHz and the formatter side on ``clk_fmt``
at 90 MHz, asynchronous to the core. It contains nine SRAM macros and 68,805
logic cells without buffers and ties (first synthesis, run r01). The plan first
put the logic at 31,000 cells. That figure did not count the tables that
in-order retire and chain rewind need (section Tables in flops), and the
planned size is now the synthesized one. Nothing is cut or padded to meet the
old figure.

Everything that can be seen at the ports is specified in *Epsomite-WSB
interface*, and this note covers the rest. Figures marked (est.) come from the
kit's LEF and Liberty files, from hand counts or from derivations that no run
has checked yet. Every measured figure names the run that made it: r01 is the
first synthesis, r02 the first placement, and bench runs are named by their
plusargs (``test=workload``).

Units
-----

=====================  ==================================================================
module                 job
=====================  ==================================================================
``wsb_ingest``         descriptor intake, zone-table read and write-back, write decision,
                       response queue, ``host_desc_ready``
``wsb_hazard``         pending-rewrite table (PRT) in flops and its one-cycle range match
``wsb_slot_manager``   free lists, slot allocation, chain linking, per-zone and per-slot
                       tables in flops, refill finder
``wsb_drain``          drain window, C-SCAN issue, refill of parked zones, recovery after
                       a formatter reset
``wsb_verify``         check-result intake, bitmap update, release, rewind and discard
``wsb_config``         configuration decode, zone capacity and ``sectors_per_track``
``wsb_fmt_bridge``     both clock-crossing FIFOs, reset levels and holds, formatter-side
                       output register, command count and drop mode
``wsb_async_fifo``     Gray-pointer FIFO, depth 8 (64 bits for commands, 48 for results)
``wsb_sram_*``         one wrapper per macro type
``wsb_clock_gate``     ``sg13g2_slgcp_1`` with its test enable on ``scan_en``
``wsb_sync``           two-flop synchronizer without reset
``wsb_reset_sync``     reset synchronizer for assertion and release, bypassed in
                       ``scan_mode``
=====================  ==================================================================

Ingest
  The ingest accepts one descriptor or configuration packet every two core
  cycles, reads the zone entry and applies the decision order of *Epsomite-WSB
  interface*, section Write decision. It writes the updated entry back and
  queues the response. The response queue holds three entries. The registered
  ``host_desc_ready`` drops for one cycle after each acceptance (section
  Admit).

Hazard
  The PRT holds ``PRT_ENTRIES`` entries. The design uses 24, the lowest
  accepted value, and the RTL must work for any value from 24 to 40. Every
  incoming range is compared with all entries of its zone in one cycle. The
  verify inserts entries and the release removes them.

Slot manager
  The slot manager keeps one free-list stack per bank (slot bit 9 is the bank)
  and prefetches one free slot per bank, so the decision can name a slot
  without a memory read. It links admitted slots at the chain tail, owns the
  tables listed in section Tables in flops and runs the round-robin finder
  that picks parked zones for the drain window.

Drain
  The drain holds the 32-entry window, at most one entry per zone. Each entry
  holds the zone's head slot, its prefetched next slot and a copy of the
  zone's outstanding count. The drain picks the next command in C-SCAN order
  and pushes it into the bridge, and it refills free entries from the finder's
  candidate. After a formatter reset the drain also runs the recovery walk.

Verify
  The verify pops check results from the bridge, one per frame sustained. A
  result that is not last writes its half mask into the slot's sector bitmap. A
  last result releases the slot, rewinds its zone, or is discarded.

Config
  The config unit applies ``SET_CAPACITY``, ``SET_TRACK``, ``ZONE_RESET`` and
  ``ZONE_FINISH``. Configuration packets travel through the admit pipeline, so
  they keep acceptance order with descriptors.

Bridge
  The bridge is the only place where the two domains meet. Commands cross in
  one FIFO and check results in the other. The formatter side holds the output
  register, an 11-bit count of commands accepted by the formatter less last
  results returned, and the drop mode used after a core reset (section Resets).

Ordering rules
--------------

The write decision itself is given in the interface. The rules below govern
what happens to a slot after it is admitted.

* Each zone's admitted slots form a chain in offset order. The chain is
  contiguous, so a slot's successor starts at its offset plus its length.
  Chains are never unlinked at issue.
* A zone's chain is live while its head is valid or its outstanding or discard
  count is non-zero. An admit links behind the tail only while the chain is
  live. After the last release the tail in the zone table is stale and is never
  linked behind, because its slot may already be reused.
* An admit that links behind the slot being issued, or behind a window head
  whose next slot is held or still being fetched, gives the new slot to that
  window entry. This includes an early write linked in the same step.
* A zone's slots are issued in chain order, one at a time. The head table gives
  the next slot to issue for every zone that is not in the window.
* Across zones the drain issues in C-SCAN order of ``{zone, offset}`` among the
  zones in the window. It takes the smallest key at or above the key last
  issued and wraps to the smallest. Zones that do not fit in the window are
  parked and refilled round-robin over the groups of 16 zones, and round-robin
  over the zones of each group, so the order between zones is free. While it
  stays eligible, a parked zone is refilled before any other zone of its group
  is refilled twice.
* A zone is not issued while its outstanding count is 31. At one issue every
  two core cycles a single zone therefore keeps full rate only while the time
  from issue to its acted-on last result stays under 62 core cycles. Traffic
  spread over several zones is not limited by this.
* The head and count writes of an issue land before any result of that zone is
  acted on. The round trip through the formatter makes this true, and it must
  stay true if the drain's updates are ever delayed.
* Results return in command order, so the last result of a zone that the block
  acts on belongs to the slot held in the zone's retire pointer. Slots of a
  zone are retired in offset order.
* A slot that passes is released. Its number goes back to the free list, its
  bitmap word is cleared, its PRT entry and no-entry bit are removed, and the
  retire pointer moves to the next slot of the chain.
* A slot S that fails rewinds its zone at one edge. The zone's head becomes S,
  ``discard`` takes the outstanding count less one, ``outstanding`` is cleared
  and the zone's window entry is dropped. The outstanding count used here
  includes the zone's commands issued after the failing result was taken and
  before it was acted on. S and every later slot of the chain are then issued
  again, each with the rewrite flag set, before anything newer of the zone. The
  last results of the zone's other commands already at the formatter are
  counted off against ``discard`` and neither release nor requeue.
* A rewind and an admit commit of the same zone leave the head at S in either
  order, and the new slot stays linked behind the tail.
* A failure inserts the entry
  ``{zone, start = offset, guard_end = offset + L + sectors_per_track, slot}``
  unless S already owns one. A rewrite that fails again keeps its entry, and
  the entry is removed when S is released. Only host writes are refused by the
  PRT. Rewrites are never held by it, because a zone's rewrites go through its
  chain.
* If a failure finds the PRT full, S gets its no-entry bit set instead. While
  any no-entry bit is set, ``host_desc_ready`` is low. The bit is cleared when
  S is released and is not touched by a formatter reset. The check stream is
  never held for the PRT, because only check results free its entries.
* With the chain rewind, the PRT refusal protects no ordering or data property.
  The message model explores the same 8,926,916 states without an error when
  the hazard check is removed (section Model checks). The refusal and the host
  hold after a full table are therefore flow control toward the host.
* ``ZONE_RESET`` is done only when the zone is idle: no head, outstanding and
  discard both zero, and no early write. The rewind is atomic, so the idle test
  never sees a zone between a failure and its rewind, and no data from before a
  reset can be rewritten after it.
* An early write whose gap is never written keeps its slot. The zone then
  refuses both ``ZONE_RESET`` and ``ZONE_FINISH``, and only a core reset frees
  the slot.

Pipelines
---------

The core works in two-cycle frames. A phase flop toggles on every ``clk_core``
edge from reset, and in each phase every memory port and every shared table
port belongs to one unit (section Memories). Phase 0 is the cycle in which the
admit reads the zone table. Each unit does at most one operation per frame, so
the sustained rate is one admit, one issue and one retire every two cycles.

Edges below are counted from the first edge of each pipeline. Even edges start
a phase 0 cycle and odd edges a phase 1 cycle. The drain and the admit commit
act on even edges and the verify on odd edges, so no table needs more than one
write port. A write to the tables in flops of section Tables in flops takes
effect on that edge in a pending-write stage and reaches the table one edge
later (section Pending writes).

Admit
~~~~~

A descriptor is accepted on any edge while ``host_desc_ready`` is high, and
ready then drops for one cycle. A descriptor accepted on an odd edge waits one
cycle in the stage 0 register, so edge 0 is the acceptance edge or the one
after it.

====  ============================================================================
edge  step
====  ============================================================================
0     Stage 0: the zone number drives the zone-table address and the groups of
      the busy read, ``end = offset + L`` is computed and the packet is
      decoded.
1     The zone table samples the address. Stage 1: the range is matched against
      every PRT entry, the previous descriptor's write-back is compared for the
      zone-table bypass, and the busy read selects its group.
2     Zone word captured, match bits and busy registered. Stage 2: bypass
      select, write-pointer, capacity and early-write checks, PRT hit, chain
      busy and bank choice.
3     Decision registered and the prefetched slot taken. In the phase 1 cycle
      that follows, the zone word is written back and the new slot's descriptor
      and link words are written on port A.
4     The response enters the queue and the global registers take a
      configuration value. In the phase 0 cycle that follows, the old tail's
      next field is written (link port A, bit mask).
5     Old-tail write sampled. In the phase 1 cycle that follows, the commit is
      presented to the head table and the drain window.
6     Commit registered, on the commit lines. A window entry whose head is the
      old tail takes the new slot as its next.
7     The new slot is written as the zone's head if the zone has no unissued
      slot.
====  ============================================================================

The response is valid at edge 4. With the wait after an odd acceptance this is
4 or 5 cycles after acceptance, against the interface limit of 7, and
``test=workload`` measured 5 (``admit_latency``). The commit comes one edge
after the old-tail write, so a drain link read sampled before that write is
covered by the snoop at the commit (section Hazards).

``host_desc_ready`` is registered. It is high when all of these hold on the
next edge:

* initialisation is done
* fewer than three descriptors and packets are accepted and not yet answered,
  so the three-entry response queue can hold the next response
* the no-entry count is zero
* more banks can still give a slot than there are descriptors not yet decided

The match at edge 1 sees every PRT insert up to edge 1. Inserts land on odd
edges, and an insert on edge 3 is compared with the descriptor's range
directly, so the decision sees every insert made before its own edge. A removal
between match and decision may be missed, which gives a conservative
``REJ_HAZARD``. The view of a descriptor therefore spans a whole verify frame,
and it never falls between the removal made by one result and the insert made by
the next (*Epsomite-WSB interface*, section Meeting points). ``test=late_insert``
checks this.

Drain
~~~~~

===========  ================================================================
edge         step
===========  ================================================================
e            Selection over the window entries (phase 0).
e+1          Winner registered. In the phase 1 cycle the command is pushed to
             the bridge, taken from the entry or, for an entry whose words are
             still in flight, from the fetch capture. The fetch address is the
             winner's next slot, or the refill candidate's head when the winner
             has no next slot or there is no winner.
e+2          Command written into the bridge FIFO. The entry advances to its
             next slot or is dropped. The outstanding count, the issued bit and,
             for the first outstanding command, the retire pointer take effect
             in the pending-write stage. A refill allocates a free entry. The
             fetch is sampled by descriptor and link port B, and the fetched
             slot's issued bit is looked up in the following cycle.
e+3          Fetch words captured with the rewrite flag. The next winner may be
             the same entry, which then takes its command from this capture.
             The zone's tables and the issued bit are written.
e+4          An entry that was not issued again is filled from the capture.
===========  ================================================================

The rewrite flag of a command is the slot's issued bit as it was before the
issue. The loop from the fetch capture through the next-slot field to the
port B address is one frame long, which lets a single zone issue once per
frame.

Zones in the window are distinct and a chain only moves up in offset, so the
smallest C-SCAN key at or above the last one issued is the lowest zone among
the entries flagged as upper, and the wrap takes the lowest zone overall. The
zone order is held in a 32 by 32 matrix of flops (496, one per pair), written
when an entry is refilled. At an issue every other entry's upper flag becomes
"zone above the winner's zone" and the winner stays upper. A refilled entry of
the zone issued last counts as below, so it waits for the next sweep.

Entries whose zone has 31 commands outstanding are not selected. Each entry
keeps a copy of its zone's outstanding count. The copy is incremented at the
entry's own issue and overwritten by every verify update of that zone, so the
cap needs no table lookup.

The finder refills free entries from parked zones in round-robin order over
16 groups of 16 zones, and in round-robin order within each group. Group ``g``
holds zones ``16g`` to ``16g + 15`` (zone bits 7 to 4). A zone is eligible
while its head is valid, its outstanding count is below 31 and it is not in
the window, not the candidate and not being allocated to an entry. Each group
has a member pointer that holds the member after that of the last candidate
loaded from the group, and a group pointer holds the group after that of the
last candidate loaded (15 is followed by 0 in both, and a core reset sets 0).
The pointers move only at a load. In the first stage every group picks its
lowest eligible zone at or above its member pointer, else its lowest eligible
zone, and reads that zone's head slot and count. The second stage drops a
group whose pick is the current candidate and takes the first group with a
pick at or above the group pointer, else the lowest group with a pick. The
candidate is therefore the next eligible zone in turn of the next group in
turn. The first stage's picks are registered two edges before the load, from
the eligibility and the member pointers of the cycle before that edge, and the
group select one edge before the load, from the group pointer of the cycle
before it. A load happens only in phase 0 and only while the candidate
register is empty, and the refill that takes the candidate in phase 1 empties
it, so the candidate is held until it is taken and the pointers move once for
each refill. A zone loaded on one edge is the candidate in the next cycle,
where its group is dropped, and after the refill its allocation flop and then
its in-window bit keep it out, so a zone never holds two entries. The picks
that the next load reads were made before the last load, so the group loaded
last is dropped at the next load while its pick is still the zone just loaded,
and a single busy group is refilled at most every other frame.

A fixed lowest-first pick within a group would let a zone that fails at a short
check latency starve the zones above it in its group. Its rewind makes it
eligible again about 20 core cycles after its issue, while the group pointer
takes about 32 core cycles to come round with 16 groups busy, so it would be
the group's pick at every visit.

Verify
~~~~~~

==========  =================================================================
edge        step
==========  =================================================================
p           Result popped (phase 0). A partial result writes its half mask into
            the bitmap, a last result reads the word. Descriptor and link port
            B read the slot.
p+1         After a last result the bitmap word is written to zero (phase 1),
            whatever the outcome.
p+2         Bitmap word, descriptor and link words captured. Pass check from the
            length, the bitmap and the last mask. Guard end computed with
            ``sectors_per_track``. The groups read the zone's outstanding and
            discard counts.
p+3         Counts selected from the groups, no-entry lookup. Owner match in
            the PRT. A drain issue of the same zone on edge p+4 is flagged.
p+4         Decision: discard, release or rewind (phase 0).
p+5         Every update takes effect on this edge: counts, retire pointer,
            head, window entry, issued and no-entry bits, PRT insert or
            removal. A release pushes the slot in the following phase 1 cycle.
p+6         The zone's tables and the slot's bits are written.
==========  =================================================================

A last result of a zone with a non-zero discard count only decrements it.
Otherwise, with ``n`` the outstanding count including the flagged issue, a pass
writes ``n - 1`` and, if that is not zero, the retire pointer from the slot's
link word. A failure writes outstanding 0, discard ``n - 1`` and head ``S``
with its valid bit, drops the zone's window entry and inserts a PRT entry
unless the slot owns one. With a full table the slot's no-entry bit is set
instead. A last result that finds nothing outstanding and nothing to discard is
ignored.

Results are taken one per frame and stop while ``fmt_down`` is high or the
recovery walk runs. While ``fmt_down`` is high every stage is cleared, and a
cleared result leaves its slot outstanding for the recovery.

Recovery
~~~~~~~~

================  ==========  ===============================================
step              cycles      action
================  ==========  ===============================================
down              any         ``fmt_down`` high, no push and no result
window writeback  32          each valid entry writes its head slot into the
                              head table, then the window and every in-window
                              bit are cleared
zone walk         256         a zone with commands outstanding gets
                              head := retire pointer with its valid bit, and
                              every zone gets outstanding 0 and discard 0
================  ==========  ===============================================

Each step reads in one cycle and writes in the next. The walk's groups read
the zone of the next step a cycle ahead, so the read cycle only selects a
group. A head write waits one cycle when an admit commit holds the head port,
so recovery takes about 290 cycles (est.). A new ``fmt_down`` restarts it from
the writeback. The writeback is needed because the head table does not follow
the window. While a zone is in the window its head valid bit stays set and the
entry holds the head. The writeback also makes the recovery start after the
drain's last head write, which would otherwise overwrite the rewound head.

Issued bits are kept, so every reissue carries the rewrite flag. Admits
continue during recovery, and an admit head write made before the walk reaches
its zone is overwritten by the retire pointer, which is earlier in the same
chain.

Pending writes
~~~~~~~~~~~~~~

The per-zone tables (head, head valid, in window, retire pointer, outstanding
and discard counts) and the per-slot issued and no-entry vectors are written
through a pending-write stage. A write takes effect on the edge given in the
tables above. On that edge a central register per write port is loaded with
the zone or bit and the data, and the zone or slot word is loaded, predecoded,
into central enable lines. The gate opens in the cycle that follows, and the
table is written one edge later.

The deciding logic therefore ends at central flops, and the deciding cycle
keeps only a 4-to-16 decode for a zone and a 5-to-32 decode for a slot word.
Each gate enable is formed at the gate from registered lines, so the wire
across the die has the whole cycle less the gate's early clock.

Each kind of zone write has 16 high lines, which also carry the valid bit,
and 16 low lines. The gates of zone ``z`` open on the AND of high line
``z / 16`` and low line ``z mod 16``. Each slot-word vector has 32 lines, and
each line is the enable of one word gate.

=============================================  =======  ===========================  ==============================================
lines                                          flops    loaded for                   acts on
=============================================  =======  ===========================  ==============================================
``commit_high_q``, ``commit_low_q``            32       admit commit                 head gate and head valid, when head valid is 0
                                                                                     or the zone's drop is set
``head_write_high_q``, ``head_write_low_q``    32       rewind, recovery head        head gate and head valid, clears in window
``drop_high_q``, ``drop_low_q``                32       issue without a next slot    clears head valid and in window
``retire_high_q``, ``retire_low_q``            32       first issue, release         retire gate
``out_high_q``, ``out_low_q``                  32       issue, release, rewind,      outstanding gate
                                                        walk
``discard_high_q``, ``discard_low_q``          32       rewind, discard, walk        discard gate
``alloc_high_q``, ``alloc_low_q``              32       refill                       sets in window, zone not eligible
``issued_word_q``                              32       issue, release               issued gate
``no_entry_word_q``                            32       no-entry set or clear        no-entry gate
=============================================  =======  ===========================  ==============================================

The allocation lines are copied from the candidate's registered select
(``cand_high_q``, ``cand_low_q``), so the refill adds no decode.

The admit's head test is made at the zone. In the cycle after the commit
request the zone's own head valid flop holds the value that the request would
have read, and a drop requested with the commit shows on the zone's drop
lines. A recovery head write also clears the zone's in-window bit before the
writeback ends. Nothing reads it then, because no candidate is loaded during
recovery.

Note that a word line drives a single gate, so the placer can pull its flop
toward that gate and leave the long wire in the deciding cycle. The endpoint
families after the tree must show which way the 64 word lines are placed.

Split reads
~~~~~~~~~~~

Every read of these tables by a zone number reads the 256 zones as 16 groups
of 16. Each group reads its member and registers the result beside its zones,
and a 16-way select of the groups follows in the next cycle. Writes that take
effect while a read is in flight are overlaid from the pending-write
registers, so each read returns what a read of the current tables would.

==================  ======================  ===========================  ============================
read                group read              group select                 used
==================  ======================  ===========================  ============================
chain busy          admit edge 0            edge 1, registered           decision, edge 2
verify counts       p+2, from the slot      p+3                          ``v4_out``, ``v4_discard``
                    word                                                 at p+4
finder              every cycle, next       next cycle, round robin,     candidate load in the cycle
                    eligible zone in turn   registered                   after
walk                cycle before the step   step cycle                   write stage
==================  ======================  ===========================  ============================

Chain busy is head valid, outstanding not zero or discard not zero, read
field by field so that each overlay replaces the fields that a write changes.
The walk needs no overlay. Its own writes go to zones that it has read
already, and no other unit writes retire pointers or counts while it runs.

Bypasses and stalls
~~~~~~~~~~~~~~~~~~~

* Zone table: the previous descriptor's write-back lands one edge after this
  descriptor's read, so its new zone word replaces the captured one (one deep).
  The descriptor two ahead writes back before this one's read is sampled.
* Chain busy: the previous descriptor's head commit lands after this
  descriptor's lookup, so an admit of the same zone counts as a live chain.
* PRT insert: an insert on the decision edge is compared with the descriptor's
  range directly.
* Window snoop: an admit commit sets the next slot of the entry whose head is
  the old tail, also while that entry's words are in flight.
* Drain fetch: a winner whose words are still in flight takes its command
  fields and next slot from the fetch capture.
* Verify counts: a drain issue of the same zone on the edge between lookup and
  update adds one to the outstanding count. Lookups are made in the cycle after
  the previous result's update edge, so this is the only bypass that
  back-to-back results of one zone need.
* Refill candidate: head or count writes to the candidate's zone update the
  candidate register. Only rewind and recovery heads are compared, because a
  commit never moves the head of a zone that has one.
* Pending writes: each read of the tables in flops overlays the writes of
  every cycle it spans (chain busy three, verify counts two, finder three and
  the verify request at the load). The single-cycle no-entry and rewrite-flag
  reads need none. The no-entry write pending at p+3 belongs to the previous
  last result, which is for another slot, and the issue pending when a rewrite
  flag is read is that of the winner's head, never the fetched slot.

The admit never stalls inside its pipeline, and acceptance stops (ready low)
for the reasons listed in section Admit. The drain does not push while
``cmd_full``, ``fmt_down`` or the recovery is set, and then changes no state. A
recovery head write waits one cycle for an admit commit.

Hazards
~~~~~~~

Drain finding no successor while an admit links behind the same tail
  The old-tail write is sampled one edge before the commit. A drain link read
  sampled before the write left its entry holding the tail, and the snoop at
  the commit gives it the new slot. A drain that issued the tail and dropped
  the entry cleared the head valid bit, so the commit sets the head. If the
  drop and the commit fall on the same edge, the commit wins and the new slot
  becomes the head. Either way the new slot is reached once, and the drain
  learns it only after both link writes.

Admit for a zone whose only slot is being drained
  The admit writes the old tail's next field only while the chain is live, so
  a retired and reused tail slot is never written. The head is set from the
  zone's head valid bit when the commit reaches the zone, not from the
  liveness seen at the decision.

Back-to-back results of one slot in the bitmap
  Half 0 is written in the phase 0 cycle of its frame and half 1 reads the word
  in the phase 0 cycle of the next frame, so the read sees the write. The zero
  write of a last result is in the phase 1 cycle after its read.

Zone reset while the zone's last outstanding slot fails
  The reset is decided from the busy lookup in stage 2. A failure keeps the
  zone busy, because the rewind writes outstanding 0, discard and head valid on
  one edge. A zone that is busy at the lookup only becomes idle later, so the
  reset is refused and the failure wins.

Rewrite that fails again
  The verify looks the slot up in the PRT by owner slot and inserts only when
  it owns no entry. The entry is removed when the slot passes.

Memories
--------

=====================  ================================  ===============  ===========  ==============================================
instance               kit macro                         size (um)        word per     contents
=====================  ================================  ===============  ===========  ==============================================
``u_zone_ram``         RM_IHPSG13_1P_256x64_c2_bm_bist   784.48 x 118.78  zone         state, write pointer, chain tail and its valid
                                                                                       bit, early write (valid, slot, offset, length)
``u_desc_ram_0/1``     RM_IHPSG13_2P_512x32_c2_bm_bist   685.49 x 219.77  slot         zone, offset, length
``u_link_ram_0/1``     RM_IHPSG13_2P_512x32_c2_bm_bist   685.49 x 219.77  slot         buffer page, next slot and its valid bit
``u_bitmap_ram_0/1``   RM_IHPSG13_1P_512x64_c2_bm_bist   784.48 x 191.34  slot         64 sector pass bits
``u_free_ram_0/1``     RM_IHPSG13_1P_512x16_c2_bm_bist   236.8 x 191.34   free slot    the bank's free-slot stack
=====================  ================================  ===============  ===========  ==============================================

Bank 0 holds slots 0 to 511 and bank 1 slots 512 to 1,023, and each row below
holds for each bank on its own. The phases hold in the worst case, with all
traffic in one bank.

=====================  ==============================================  =====================================================
port                   phase 0                                         phase 1
=====================  ==============================================  =====================================================
zone table             admit read                                      admit or configuration write
descriptor port A      (spare)                                         admit write of the new slot
descriptor port B      verify read of the slot's zone, offset, length  drain fetch (advance or refill)
link port A            admit write of the old tail's next field        admit write of the new slot
link port B            verify read of ``next(S)``                      drain fetch (advance or refill)
bitmap                 partial result masked write, or last result     write of zero after a last result
                       read
free list              pop into the prefetch register                  push of a released slot
=====================  ==============================================  =====================================================

The drain fetches in the phase opposite the admit's old-tail write. A drain
link read and the old-tail write of the same slot then never share a cycle,
and the commit one edge after the write covers every read sampled before it.
The refill reads the descriptor on port B together with the link word, so
descriptor port A is spare in phase 0. Each issued slot's words are fetched
once, so one fetch per frame is enough at one issue per frame. The descriptor
and link port B captures serve the verify after a phase 1 edge and the drain
after a phase 0 edge.

Note that the verify's phase 0 link read can meet the old-tail write of the
same slot on the other port. The read data are then unused, because the slot
is its zone's tail and its outstanding count falls to zero.

Each bank's free list keeps one prefetched slot in a gated capture register. A
bank refills its prefetch three cycles after a take, so two banks in turn give
one slot per frame. The admit takes the bank with more free slots when both
have one prefetched.

Every SRAM read is captured in a flop at the macro's pin edge with no logic in
front of it. Inside the wrappers the BIST pins are tied off and the ``*_DLY``
pins are tied to 1.

After a core reset the zone table is cleared (every zone open, write pointer 0,
no tail, no early write), the bitmaps are cleared and the free lists filled.
The two banks are handled in parallel, so this takes about 520 core cycles.
``host_desc_ready`` stays low and the check FIFO is flushed until it is done.

Tables in flops
---------------

=======================  ==================  =======  ============================  =================================================
table                    size                flops    clock gating                  use
=======================  ==================  =======  ============================  =================================================
head slot                256 x 10            2,560    one gate per zone             next slot to issue of a zone outside the window
head valid               256 x 1             256      none
in window                256 x 1             256      none                          zone has a window entry
retire pointer           256 x 10            2,560    one gate per zone             oldest issued and unretired slot
outstanding count        256 x 5             1,280    one gate per zone             issued, not retired, still acted on (cap 31)
discard count            256 x 5             1,280    one gate per zone             last results still to arrive that are ignored
issued                   1,024 x 1           1,024    one gate per 32-bit word      set at issue, cleared at release
no entry                 1,024 x 1           1,035    one gate per 32-bit word      failed on a full PRT, with an 11-bit count
PRT                      24 x 52             1,248    one gate per entry            valid, zone, start, guard_end (17 bits), slot
drain window             32 x 80             2,560    three gates per entry         zone, head, next, offset, length, page, count
zone order matrix        496                 496      none                          one flop per pair of window entries
refill candidate         24                  24       none                          finder's zone, head slot and count
member pointers          16 x 4              64       none                          refill finder, one for each group of 16 zones
free prefetch            2 x 9               18       one gate per bank             next free slot of each bank
zone enable lines        7 x 32              224      none                          pending writes, predecoded (section Pending writes)
word enable lines        2 x 32              64       none                          pending writes, decoded
pending writes           88                  88       none                          zone, bit position and data of each write port
split reads              16 groups           817      none                          busy, verify counts, finder and walk
total                                        15,854
=======================  ==================  =======  ============================  =================================================

The 256-entry tables are gated per zone rather than per group of eight zones,
because a gate shared by several zones would need a hold multiplexer on every
bit of the zones it does not write. A window entry has one gate for the words
filled from the fetch, one for the zone written at refill and one for head and
next slot.

The first synthesis (run r01, ORFS with ``ABC_AREA``, slow corner,
``PRT_ENTRIES`` 32) gave these figures:

=======================================  ==============  ===========
figure                                   first plan      r01
=======================================  ==============  ===========
logic cells, without buffers and ties    31,000 (est.)   68,805
flip-flops                               8,600 (est.)    17,452
clock gates                              --              1,234
=======================================  ==============  ===========

The first plan's flop estimate left out the retire pointers, the discard
counts, the issued and no-entry vectors and the per-zone gating, and every
256-entry table also brings its 256-way read multiplexers. Because the design
is far above the planned cell count, ``PRT_ENTRIES`` is set to 24, the lowest
accepted value, which takes 416 flops and 8 clock gates off the r01 figures.
The planned size is corrected to the synthesized one, and nothing else is cut
or padded.

The pending-write stage and the split reads (section Pipelines) first added
about 2,600 flops, 1,856 of them gate enable flops beside the zone and word
gates. The central enable lines replace these with 288 flops. ``make synth``
gave:

=======================================  ==============  ==============  ===============
figure                                   before (r10)    commit c72e36f  commit 660ca82
=======================================  ==============  ==============  ===============
logic cells, without buffers and ties    65,036          75,282          73,289
flip-flops                               17,222          19,819          18,251
clock gates                              1,226           1,226           1,226
=======================================  ==============  ==============  ===============

Resets
------

Both resets are active low. ``u_core_rst`` and ``u_fmt_rst``
(``wsb_reset_sync``) synchronize assertion and release in their own domain with
two flops. Each side also has a flop that rises one cycle after its own reset
is released (``core_up``, ``fmt_up``). The other domain samples that flop
through a ``wsb_sync`` and sees it as ``core_down`` on the formatter side and
``fmt_down`` on the core side. A reset net therefore drives only clear pins,
and no flop of one domain is cleared by the other domain's reset. A side that
sees the other go down stops at a clock edge of its own and then flushes
synchronously, the reader setting its pointer to its synchronized copy of the
writer's pointer.

Each side stays held for four cycles after its own reset ends or after the
other side comes back. The formatter side's hold is synchronized back to the
core and included in ``cmd_full``, so the core also waits for it. A pointer
that was cleared or flushed late in a reset has then settled in the far
synchronizer before either side moves it again.

====================  ===============================  ===============================  ===========================
                      ``rst_core_n`` alone             ``rst_fmt_n`` alone              both
====================  ===============================  ===============================  ===========================
core state            cleared, memories initialised    kept, host side keeps running    cleared, initialised
formatter side        drop mode (below)                cleared, with the formatter      cleared
FIFO pointers         kept, readers flush              kept, readers flush              cleared
``fmt_cmd_valid``     held until a command that is     low                              low
                      mid-transfer is accepted
``fmt_chk_ready``     high, results dropped            low                              low
after release         520-cycle initialisation         recovery walk, then reissue      initialisation
====================  ===============================  ===============================  ===========================

In drop mode the formatter side presents no new command, accepts and drops
every check result and still decrements its command count on each last result.
It leaves drop mode only when ``core_down`` is low, the count is zero and the
output register is empty. A command held at ``fmt_cmd_data`` when the core
went down was issued before the reset and is counted when the formatter takes
it, so its last result is dropped too. No result from before a core reset
reaches the new slot state.

A FIFO pointer and its synchronizers are cleared only while both domains are
in reset. The clear waits four cycles into the side's own reset, so the far
side sees this side go down before it sees the pointer jump. The condition is
registered so that no glitch reaches a clear pin, and ``scan_en`` holds the
clear off during shift. Every reader also flushes during a reset of either
side, so a partial overlap of the two resets leaves both FIFOs consistent.
Results still in the check FIFO when either reset acts are dropped by that
flush. After ``rst_fmt_n`` they belong to lost commands, and after
``rst_core_n`` to the old slot state.

In ``scan_mode`` the reset synchronizers are bypassed and the minimum lengths
below do not apply.

Minimum lengths
~~~~~~~~~~~~~~~

Every crossing is a two-flop ``wsb_sync``, so a level change reaches the
receiving logic within three receiving edges: less than one period of phase,
one edge lost to metastability and two stages. The reset synchronizer of the
own domain adds three own edges in front of it. The far side is therefore at
most 3 ``T_core`` + 3 ``T_fmt`` = 58.8 ns behind a reset pin, with
``T_core`` = 8.474 ns and ``T_fmt`` = 11.111 ns.

===============  ==============================================================  ==============
reset            requirement                                                     length needed
===============  ==============================================================  ==============
``rst_fmt_n``    The core sees the formatter side go down before the pin is      6 ``T_fmt``
                 released, so it pushes no command and pops no result after the  (66.7 ns)
                 release that belongs to the time before the reset.
``rst_core_n``   The core stays held until the formatter hold has come back      6 ``T_core``
                 across, 95.3 ns after the pin falls, against at least 6 core    (50.8 ns)
                 periods from release to the first push.
``rst_core_n``   The check FIFO keeps flushing until the last result accepted    6 ``T_core``
                 before drop mode has arrived.                                   (50.8 ns)
both             The reset lasts until the pointer clear, four cycles into the   6 ``T_core``
                 reset, has been asserted.                                       (50.8 ns)
===============  ==============================================================  ==============

The interface specifies 8 periods of each reset's own clock, 67.8 ns for
``rst_core_n`` and 88.9 ns for ``rst_fmt_n``, which leaves two periods of
margin in each domain. The bridge's unit testbench, with a synchronizer model
that resolves at random, late on the pointers or late on every bit, fails at 5
periods of either clock and showed no failure at 6 periods (6 seeds of 824
trials in each of the three modes). The block's resets at 8 periods are covered
by the runs ``test=core_reset,both_reset`` and ``test=fmt_reset``, which sweep
the reset start over a write and its transfers.

Model checks
------------

The write ordering and replay protocol is modelled twice in Murphi, and both
models are checked with rumur (``make model``, 4 threads). The run fails when a model
reports an error or runs past 300 s. A self-test applies ten one-line edits,
each removing one rule of the design, and every edited model must report an
error.

The message model treats the block and the formatter as atomic actions that
exchange commands and results through one ordered list, each message queued
for the formatter, accepted by it or returned in the check FIFO. Slots and
zones are scalarsets, and idle fields are undefined, so any read of a stale
tail or retire pointer is an error. It checks that every slot has exactly one
owner and every chain is contiguous and in order, that a result reaching the
verify is expected and is discarded exactly when the discard count says so,
that no slot is released twice or while a command for it is at the formatter,
that new writes of a zone follow all its rewrites, that no landing write
damages a retired slot, and that no write from before a reset lands after a
newer one. Progress is checked by stopping the host, the resets and the
failures with a ghost switch and building the verifier with
``--deadlock-detection stuck``, so that every path must drain.

The pipeline model is clocked, one rule per ``clk_core`` edge. It follows the
admit and verify pipelines and the memory-port phases, and it checks that the
registered decision equals that of a sequential model taking one descriptor at
a time (with the chain-busy read taken at edge 1 and the head and count
writes up to the decision overlaid), that each memory port has at most one
access per phase, that the drain never reads a slot's words before the edge
after they were written, that the pass or fail computed from the bitmap equals
the formatter's outcome, and that the drain and verify never idle while a slot
is held.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - model
     - size
     - verdict
   * - message
     - 2 zones, 4 slots, cap 2, 1 PRT entry, capacity 3 sectors, writes of 1
       or 2 sectors, track 1 sector, 4 messages in flight
     - No error found. 8,926,916 states, 41,268,636 rules fired in 216 s
       (230-bit state, 3 threads)
   * - pipeline
     - 1 zone, 3 slots, cap 2, 1 PRT entry, capacity 3 sectors, writes of 1
       sector (narrow or wide), 3 commands at the formatter
     - No error found. 34,662,317 states, 91,998,936 rules fired in 163 s
       (351-bit state, 3 threads)

All ten self-test edits were caught, among them the removal of the chain-busy
overlay. The choices the models had to make are
stated in section Ordering rules and in the interface (sections Meeting points
and Resets). The model links an early write in a separate step after the
admit, which changes no outcome at the ports, because a descriptor in between
at the same pointer is refused either way.

The models leave out the following:

* Message model: at most four messages in flight (six are possible at this
  size), no ``ZONE_FINISH``, ``SET_TRACK`` or ``SET_CAPACITY``, no
  simultaneous resets, no C-SCAN order between zones and no bitmap halves.
* Pipeline model: one zone, because two zones passed 100 million states
  without finishing in five minutes. The bypass zone compare, two zones sharing
  the drain ports, the PRT-full hold, both resets and the rewrite flag are not
  covered, and the clock-crossing FIFOs are not modelled, so the formatter may
  answer at once.
* The pipeline model follows the edges of the first plan: the old-tail write,
  the head update and the window update at edge 4, a drain that reads in phase
  0 and skips slots marked young, and the verify update three edges after the
  pop. The RTL moved the drain fetch to phase 1, commits one edge after the
  old-tail write and snoops the window instead (section Pipelines). These
  changes are covered by the bench runs, not by the model.
* The pending-write stage in front of the tables in flops and the split reads
  other than chain busy are not modelled. The model writes each table on the
  edge where the write takes effect, and the bench runs cover the rest.
* The bitmap zero write at release and requeue looks redundant, because each
  half is rewritten before it is read. With it removed the pipeline model found
  no error in 280 s but did not finish, so this is unchecked, and the RTL keeps
  the write.
* Progress is checked only for a formatter that eventually passes every check.

Clocks
------

There are two clock trees, one per domain, with no generated or divided clock.
The ``clk_core`` tree drives every core flop, the command FIFO storage (written
by the core), the reader of the check FIFO and the clock pins of all nine SRAM
macros. The SRAM clock pins may be tapped early on the tree to gain read
margin. The ``clk_fmt`` tree drives the formatter side of the bridge and the
check FIFO storage.

Control crosses only through ``wsb_sync``, as Gray pointers and reset levels. A
FIFO word is read in the other domain only after its pointer has been
synchronized. Every crossing path is constrained to 8.0 ns, below one core
period, so a word is stable before its pointer can be seen.

Clock gates (``wsb_clock_gate``, test enable on ``scan_en``) are placed as
follows, each beside the registers it feeds:

=============================================  =======
gated registers                                gates
=============================================  =======
head, retire, outstanding and discard, per     1,024
zone
issued and no-entry vectors, per 32-bit word   64
PRT, per entry                                 24
drain window, three per entry                  96
free prefetch, per bank                        2
FIFO storage, per word                         16
total                                          1,226
=============================================  =======

With 32 PRT entries this is the 1,234 gates counted in r01. The tree is
balanced to the gate inputs and a short subtree is built below each gate.
Gated registers need no enable multiplexer.

The trees are built with leaf clusters of at most 8 sinks (the kit's fanout
limit), a 60 um cluster diameter and a buffer every 200 um, from
``sg13g2_buf_8`` and ``sg13g2_buf_16``. The SDC is then read again, so that the
port budgets count from the mean arrival at the registers. Because a gate is
clocked ahead of its registers by its own delay and the branch below it, every
gate enable has that much less than a period, about 1.2 ns on the word gates of
r08. The enables of the per-zone and per-word gates are therefore formed from
registered enable lines (section Pending writes). Hold is repaired at the tree
stage with a margin of 0.1 ns, and again on extracted wires after routing.
In r09 the register arrivals of ``clk_core`` still spread over about 0.9 ns,
which is the main obstacle to closing both setup and hold.

The placer puts ``u_fmt_rst`` next to ``rst_fmt_n`` on the north edge, about
900 um west of every other ``clk_fmt`` register. The tree builder then clusters
its two flops into leaves beside the bridge and buffers those leaves as long
wires, which on r24 put eight registers 0.15 to 0.38 ns behind the rest of the
domain. Before the tree is built, the synchronizer is therefore moved to the
centroid of the domain's other registers. Its input is the asynchronous reset,
which is timed only by its 8.0 ns maximum delay.

Scan
----

The design is full scan. Flops are replaced by scan flops before the power grid
is built and stitched by location after global placement into eight chains,
chain ``i`` from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 are on
``clk_core`` and chain 7 on ``clk_fmt``. No chain crosses a domain, so no
lockup latches are needed. The RTL declares the scan ports and drives
``scan_out`` low, and the stitch reconnects them.

The placement that followed r02 stitched seven core chains of about 2,430 flops
and one formatter chain of 458. A core chain takes about 97 us to load at
25 MHz.

The synchronizer flops are kept out of the chains, because their first stage
captures a value from the other domain and can be unknown after capture. In
``scan_mode`` the reset synchronizers are bypassed so that the tester controls
both resets. The SRAM macros are not on the chains (BIST tied off), and their
reads are observed through the capture flops.

Floorplan
---------

::

    north: clk_core, clk_fmt, rst_core_n, rst_fmt_n, scan_* (pin gap)
   +------------------------------------------------------+------------+
   | desc b1 (R0)        open north floor   bitmap b1 (R0)|  keep-out  |
   |   pins face south                                    |  491 x 462 |
   | channel A: ingest, hazard                            |  no cells, |
   |   (PRT), response, config                            |  no M1-M3  |
   | zone table (MX)             centre: clock roots,     +------------+
   | free b1 (R0)  link b1 (R0)  slot tables, drain window,  bridge,     |
   | channel B: head, retire,    verify                      drain issue,|
   |   counts, vectors                                       check intake|
   | desc b0 (MX)     link b0 (MX)     free b0 (MX)     bitmap b0 (MX)  |
   |   pins face north                                                  |
   +--------------------------------------------------------------------+
    west: host_*                                               east: fmt_*

The sketch is not to scale. The macros stand in two rows along the north and
south core edges and in a spine at the west end, each with its pin edge (the
bottom edge in R0) facing rows. Desc b1 stands in the north-west corner and
bitmap b1 ends against the keep-out, with the north pins in the open floor
between them. The desc and link RAMs of bank 0, free b0 and bitmap b0 line the
south edge, with bitmap b0 flush with the east core edge. In the spine the zone
table faces north into channel A, and free b1 and link b1 face south into
channel B, back to back with it 60 um north of the core centre near the host
pins. The bitmaps sit nearest the verify logic and the formatter edge.

No macro covers the die's centre. On the earlier floorplan (runs r01 to r16)
both bitmaps stood back to back there, and the tree builder's root, its first
levels and the repeaters of nets across them landed on the macros, which
legalization then moved 170 to 243 um (review row N9).

Macro area
~~~~~~~~~~

==============================  =====  ===============  ===============
macro                           count  each (um2)       total (um2)
==============================  =====  ===============  ===============
RM_IHPSG13_1P_256x64            1      93,180           93,180
RM_IHPSG13_2P_512x32            4      150,650          602,601
RM_IHPSG13_1P_512x64            2      150,102          300,205
RM_IHPSG13_1P_512x16            2      45,309           90,619
total                           9                       1,086,605
==============================  =====  ===============  ===============

Outline and width
~~~~~~~~~~~~~~~~~

Utilization is standard-cell area over core area less macro area and keep-out.
The outline is 1.3 times wider than tall and is derived so that the routed
design gives 53%. The keep-out takes 18% of the die's width and 22% of its
height at the north-east corner.

The provisional core of 1,900 x 1,460 um overflowed in r01, where global
placement stopped at 178% utilization, and runs r02 to r07 used a die of
2,430 x 1,869 um. Run r08 widened it to 2,650 um for an estimated 18% growth
from placement to routing.

The first derived outline, 2,770 x 2,130.77 um (runs r10 to r29), came from
run r09, which took the RTL of commit 9083f48 through the clock tree, hold and
setup repair and global routing on the 2,650 um die. Its standard-cell area
after global routing was 2,350,943 um2 in 117,694 cells, 13,268 of them hold
buffers. The RTL was then changed once, for the timing causes of design review
rows N7 and N8 (the pending-write stage with centrally predecoded gate
enables, and the 256-way reads split into registered partial reads), and is
frozen at commit 269840d. With the timing fixes the hold repair shrank to
about 2,200 buffers, and the routed design of that RTL filled only 51.1% of the
first outline (runs r19, r26, r28).

The outline is therefore derived again from the routed design of the frozen
RTL. Run r26 (the frozen database of release 1.0's RTL, rebuilt byte for byte
by r28) has 2.285 mm2 of routed standard cells by sign-off's count, fill
aside, with 2,200 hold buffers.

With a die width ``W`` at 1.3:1, core margins of 12.0 um (x, 25 Metal2
tracks) and 11.34 um (y, 3 rows), the core is ``W - 24`` by ``W / 1.3 -
22.68`` um, each rounded down to whole sites (0.48 um) and rows (3.78 um). The
keep-out lies ``0.18 W`` by ``0.22 W / 1.3`` at the die's north-east corner.
Its part inside the core ends at the core's rounded east and north edges,
which lie 12.24 um and 13.44 um inside the die at ``W`` = 2,730 um. The
macros take 1,086,605 um2. At ``W`` = 2,730 um:

================================  ==============================================
figure                            value
================================  ==============================================
die                               2,730 x 2,100 um (5.733 mm2)
core                              2,705.76 x 2,075.22 um (5,615,047 um2)
keep-out                          491.4 x 462 um, (2,238.6, 1,638) to
                                  (2,730, 2,100); 214,932 um2 inside the core
macros                            1,086,605 um2
free area (core less macros       4,313,510 um2
and keep-out)
r26's routed cells on it          2,285,000 / 4,313,510 = 53.0%
================================  ==============================================

A die 10 um narrower (2,720 um) gives 53.4% and one 10 um wider (2,740 um)
52.4%; 2,730 um is the width nearest 53% on a 10 um step, and the die area of
5.733 mm2 is the one the sign-off limits hold (5.732 to 5.734 mm2). The floorplan
check holds the routed design to 51.5% to 54.5%, that is 2,221,500 to
2,350,900 um2 of cells, about 64,000 um2 either way of r26's figure (about
3,900 ``sg13g2_dlygate4sd3_1`` hold cells).

Fit of the rows
~~~~~~~~~~~~~~~

Between the core's west edge (x 12.0 um) and the keep-out (x 2,238.6 um) the
north row has 2,226.6 um. The first outline's north row, desc b1, link b1 and
bitmap b1 (685.49 + 685.49 + 784.48 = 2,155.5 um), would leave 71.1 um for the
14 um gap between the two 2P macros, the pin gap and the 10 um halo at the
keep-out: 47 um for the pin gap, or 27 um between the macros' 10 um halos,
where the 22 north pins need 44 um at their 2 um pitch. One macro of that row
has to move. The south row has 313.5 um to spare (2,705.76 um of core width
against 2,392.3 um of macros), less than the narrowest north-row macro
(685.49 um), so no north-row macro fits there. The west spine has room: the
zone table (784.48 um) is wider than free b1 (236.8 um), and a 2P macro fits
beside free b1 with a 14 um gap, under the zone table and 151 um beyond its
east end.

Of the three north-row macros, the choice follows the data flow (section
Memories). Bitmap b1 is read and written by the verify logic only, which lies
in the centre and east, next to the formatter edge, so it stays against the
keep-out. Desc b1 and link b1 are written by the admit on port A and read on
port B by the verify and the drain fetch, but only the link word closes a loop
within a frame: its next-slot field is the drain's next port B address, and it
feeds the retire pointers in channel B. The worst setup path of r26 was a link
port B read (u_link_ram_0 B_DOUT[24] into ``link_b_q``). Link b1 therefore
goes into the spine, at its east end, with its pin edge at y 879 um, about
170 um below the core's centre line and 416 um west of the die's centre.
Desc b1 stays in the north-west corner, 30 um lower than before, and only one
macro moves. The shared port B address of the bank-1 pair now runs round the
spine's east end, as do the admit's link port A writes from channel A; both
have several nanoseconds to spare (section SRAM read margin).

The north pins stand in the 747 um of open floor between desc b1 and bitmap
b1, outside both halos. The pin placer puts ``scan_out`` at the west end,
against desc b1's halo, and the clocks, resets, ``scan_in``, ``scan_en`` and
``scan_mode`` in the east 75 um, nearest the clock roots.

Macro boxes (um, lower left and upper right), from the floorplan stage:

==============  ===========  ===========================  ===========================
macro           orientation  lower left                   upper right
==============  ===========  ===========================  ===========================
desc b1         R0           12.08, 1,866.79              697.57, 2,086.56
bitmap b1       R0           1,444.26, 1,895.22           2,228.74, 2,086.56
zone table      MX           12.42, 1,118.95              796.90, 1,237.73
free b1         R0           12.42, 907.61                249.22, 1,098.95
link b1         R0           263.12, 879.18               948.61, 1,098.95
desc b0         MX           12.08, 11.34                 697.57, 231.11
link b0         MX           757.52, 11.34                1,443.01, 231.11
free b0         MX           1,483.14, 11.34              1,719.94, 202.68
bitmap b0       MX           1,932.90, 11.34              2,717.38, 202.68
==============  ===========  ===========================  ===========================

The die's centre (1,365, 1,050) is 416 um east of link b1, the nearest macro.
The host pins may use 549 um of the west edge (100 pins) between the zone
table's and desc b1's pin-edge halos, and the formatter pins 1,357 um of the east edge
below the keep-out (116 pins). Bitmap b0 starts a site short of flush, because
the placer shifts a macro by up to a site to line its pins up with the tracks
(review row R19).

Rows and channels
~~~~~~~~~~~~~~~~~

Halos are 40 um on pin edges and 10 um on the others, with soft blockages over
gaps of 100 um or less between row macros and between free b1 and link b1
(the channel mouths). Channel A lies west of x 958.6 um (the spine's east end
and its halo) and north of the spine line, channel B west of it and south of
the line, and the centre east of it. The three reach the core's edges, so
that the open floor between row macros is counted too. Their rows cover
606,350, 553,370 and 2,870,737 um2 on the 2,730 um die. The aim is about 65%
in each channel, which leaves room to upsize or add cells in place for later
ECOs. Run r30, the first on this floorplan, gave:

==========  =============  =============
region      placed         final
==========  =============  =============
channel A   48.3%          56.6%
channel B   48.6%          61.0%
centre      48.2%          56.5%
==========  =============  =============

The final figures take in the tree, the hold buffers and the post-route
repair. The densest 125 um window stood at 76.5% after the tree and after the
repair, with none of 276 over 80% (record r30).

Placement timing
~~~~~~~~~~~~~~~~

At the slow corner with placement parasitics and ideal clocks, r02 reported a
setup WNS of -10.8 ns and r03 -8.0 ns on the same die. After the first
restructuring of the slot manager's lookups, r04 reported -5.79 ns. With the
refill finder pipelined and the long table paths split, r05 reported
-1.425 ns, and with the recovery and lookup selects taken from flops r06
reported -0.881 ns. The chain-busy lookup and the finder's candidate select are
now registered decoded too, and placement ends in setup repair:

==============================  ==============  ==============
figure                          r07 (2,430 um)  r08 (2,650 um)
==============================  ==============  ==============
setup WNS                       -0.097 ns       -0.016 ns
setup TNS                       -0.277 ns       -0.041 ns
violating setup endpoints       9               3
hold WNS (ideal clocks)         -0.47 ns        -0.47 ns
==============================  ==============  ==============

r07 ran on the die of r06 and r08 on the outline derived below; both meet the
placement bar of about 5% of the period (-0.42 ns). The hold figure is before
the clock tree, which is where hold is repaired.

SRAM read margin
~~~~~~~~~~~~~~~~

The read path runs from the macro's clock pin to a scan capture flop at its pin
edge. The figure takes the slow-corner clock-to-output at 0.35 ns clock transition and
34 fF load, adds the 5% derate, and subtracts it with the 0.25 ns uncertainty and a
0.35 ns setup from the 8.474 ns period.

==================  =====================  ==============  ===============
macro               clock-to-output (ns)   derated (ns)    margin (ns)
==================  =====================  ==============  ===============
1P 256x64           5.34                   5.61            2.27 (est.)
2P 512x32           6.72                   7.06            0.82 (est.)
1P 512x64           6.58                   6.91            0.96 (est.)
1P 512x16           6.41                   6.74            1.14 (est.)
==================  =====================  ==============  ===============

The 512-word macros are left with 0.8 to 1.1 ns. These figures rest on the
kit's Liberty alone and leave out the skew between the macro's clock pin and
the capture flop, which an early tap of the SRAM clock can turn into margin.
The address inputs need about 0.85 ns of hold at the slow corner and 0.34 ns at
the fast one (est.). Note that the kit's fast SRAM Liberty is characterised at
-55 C, while the standard cells' fast corner is -40 C.

Pins and power grid
~~~~~~~~~~~~~~~~~~~

``host_*`` pins (100) are on the west edge, ``fmt_*`` pins (116) on the east
edge below the keep-out, and clocks, resets and ``scan_*`` (22) on the north
edge west of the keep-out. Signals are routed on Metal1 to Metal5.

The keep-out is a placement blockage with routing blockages on Metal1 to
Metal3, and the standard-cell rows, with their Metal1 rails, are cut there. The
grid uses the Metal1 rails, vertical TopMetal1 stripes (2.2 um at 75.6 um
pitch) that carry the block's supply pins, and horizontal Metal5 stripes (2.0 um
at 30 um pitch) over the SRAMs, where they cross the macros' Metal4 supply pins
and land on TopMetal1. TopMetal2 stays empty. Static IR drop must stay within
3% on each rail.

This departs from the plan, which ran the Metal5 stripes over the whole core.
With Metal5 in the core grid pdngen failed (PDN-0179), so in the grid of r02
the channels are fed from the Metal1 rails straight to TopMetal1. The IR-drop
analysis must show that the channels still meet 3% with this grid.

Port timing
-----------

The port budgets are given from the mean clock arrival at the block's flops, so
insertion delay does not count against them, but skew between the port
registers does. What is left of the period is the budget inside the block,
before the 5% derate.

==========================  ========  ===========  ============  ============  ===========
ports                       clock     period (ns)  outside (ns)  uncertainty   inside (ns)
==========================  ========  ===========  ============  ============  ===========
``host_*`` in and out       clk_core  8.474        3.4           0.25          4.82
``fmt_*`` in and out        clk_fmt   11.111       5.0           0.33          5.78
``scan_*`` (shift mode)     both      40.0         8.0           0.25, 0.33    31.7
==========================  ========  ===========  ============  ============  ===========

Outputs are driven from flops through at most a few gates. An input reaches its
first flop through no more than the handshake logic of the queue that it feeds.

Kit-update ECO
--------------

A kit update is expected after sign-off. It marks cells as do-not-use
(``sg13g2_mux4_1``, the drive-1 flip-flops that have a drive-2 twin, and the
two largest buffer and inverter drives) and raises the capacitance per unit
length of Metal1 to Metal5 by 12% in the technology LEF and the extraction
rules. A script applies it to a copy of the kit under ``build/``. The ECO then
runs on the routed database with outline, pins, macros and grid unchanged. It
must leave no instance of a listed cell, stay equivalent to the frozen RTL and
meet the same limits.

Room for such a change is kept from the first placement:

* about 65% density in each channel, so cells can be upsized in place
* about 0.3 ns of setup margin on the long channel routes, which take the
  capacitance rise
* spare cells spread over the channels after placement

The largest change of this kind that can be sized is a move of every scan flop
to its drive-2 twin. ``sg13g2_sdfrbpq_2`` is 9.1 um2 (2.4 um of row) larger
than ``sg13g2_sdfrbpq_1``, which adds about 0.16 mm2 at the 17,452 flops of
r01, or about 5 points of utilization on the provisional core (est.).
