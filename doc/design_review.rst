Epsomite-WSB design review
==========================

The plan was reviewed before design work by working concrete cases through it
and recomputing its budgets. Only faults that could be shown with a failing
case were kept. A second review of the revised ordering and reset design found
the cases N1 to N5. The rows N6 to N9 come from bench and layout runs. The
rows R16 to R20 come from a review of the changes for N7 to N9 and of the
clock-tree design, made before they were taken into the RTL and the floorplan.
The rows O1 to O7 come from a review of the outline derived again from the
frozen RTL's routed design and of the new macro arrangement, made before the
first placement on it. Row F1 comes from a bench trial of the refill finder,
F2 and F3 from a reading of the sign-off configuration's crossing reasons
against the RTL, and F4 to F7 from a review of the finder's new rule, made
before the layout run that takes it.
Each row gives the fix as the design now has it
(*Epsomite-WSB plan* and *Epsomite-WSB interface*) and the run that covers it.
Bench runs are named by their plusargs, r01 is the first synthesis and r02 the
first placement. A status of "run and passed" means that every named run was
made and passed. A status of "planned" means that the row needs routing or a
sign-off run that has not been made yet.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 30 16 10

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - R1
     - A zone is reset while one of its slots is at the formatter. Slot 300
       (zone 9, sectors 0 to 63) is issued, zone 9 is reset, a new write W at
       0 to 63 is admitted and written, then 300 fails and its rewrite lands
       on W.
     - high
     - ``ZONE_RESET`` is done only when the zone is idle, otherwise it is
       answered ``CFG_BUSY``.
     - ``test=decisions`` (zone reset while busy), ``test=hazard`` (zone
       reset with a failing check outstanding), message model
     - run and passed
   * - R2
     - A pending-rewrite entry is removed at issue. The rewrite of S goes out
       and its entry with it, a write one track later is admitted, S fails
       again and its second rewrite lands after the newer write.
     - high
     - The entry is kept until the slot passes. A repeated failure keeps the
       same entry.
     - ``test=hazard`` (a rewrite that fails twice, with a write refused and
       retried), message model
     - run and passed
   * - R3
     - Entries are freed only by check results, so holding the check stream
       on a full table deadlocks.
     - high
     - A failure on a full table gets no entry and sets the slot's no-entry
       bit. ``host_desc_ready`` is held low until every such slot is released,
       and the check stream is never held.
     - ``test=prt_full``, message model
     - run and passed
   * - R4
     - Two rewrites of one zone are each held by the other's entry. S1 and S2
       of zone 9 both fail and neither can issue, and sixteen such zones fill
       the table.
     - medium
     - Rewrites are never held by the table. A zone's rewrites go through its
       chain in chain order.
     - ``test=hazard`` (two adjacent slots of one zone both fail), message
       model
     - run and passed
   * - R5
     - After a core reset alone, results of commands issued before it act on
       the new state. Slot 5 is freed by the reset, given out again and
       released by an old result.
     - high
     - The formatter side counts commands accepted less last results. After a
       core reset it drops results and sends no command until the count is
       zero and its output register is empty.
     - ``test=core_reset``, message model
     - run and passed
   * - R6
     - A reset that clears the other domain's FIFO flops directly corrupts a
       64-bit word in flight, or lets the reader see 10 entries in a depth-8
       FIFO.
     - high
     - Each reset reaches the other domain as a synchronized level, which
       stops that side at a clock edge before its reader flushes. Each side
       stays held for four cycles after a reset. Pointers are cleared only
       when both resets are asserted, four cycles into each side's own reset.
     - ``test=core_reset,both_reset``, ``test=fmt_reset`` (reset
       start swept over a write and its transfers), clock-domain crossing
       check at sign-off
     - bench run and passed; the sign-off crossings check passes on r09's
       final netlist with every crossing listed by scheme (Gray pointers and
       reset levels into two-flop synchronizers, FIFO words qualified by
       them, the two resets into their synchronizers), and the bench's reset
       runs pass on both netlists in the sign-off gate-level simulation
   * - R7
     - After ``rst_fmt_n`` the lost slots are requeued in slot order. This
       either deadlocks on a full table or rewrites offset 8 of a zone before
       offset 0.
     - high
     - Recovery rewinds each zone to its oldest unretired slot, so chain order
       is kept without collecting slots in the window.
     - ``test=fmt_reset``, message model
     - run and passed
   * - R8
     - With one response register, ``host_resp_ready`` going low loses a
       response or cuts admission to one descriptor in 5 cycles.
     - medium
     - Three-entry response queue, with ``host_desc_ready`` taken from its
       free count less the descriptors in flight.
     - ``test=backpressure``, ``test=workload``
     - run and passed
   * - R9
     - A single zone drains one slot every 6 cycles, because the link read,
       the descriptor read and the window insert form one loop.
     - high
     - Each window entry holds its zone's head and the prefetched next slot,
       and the next key is the head's offset plus its length.
     - ``test=workload`` (single-zone phase, ``drain_interval`` 2.00)
     - run and passed
   * - R10
     - Slots over 32 sectors need two results. The bitmap read-modify-write
       then retires one slot in 4 cycles, and the 90 MHz check port cannot
       carry two results every two core cycles.
     - high
     - A slot that passes gets one all-pass result. Half masks are sent only
       on a failure and are written with the bit mask.
     - ``test=workload`` (64-sector writes, ``retire_interval`` 2.00)
     - run and passed
   * - R11
     - Admit writes at edge 4 collide with the refill read on descriptor port
       A and with each other on link port A.
     - low
     - The new slot's words are written on port A in the phase 1 cycle after
       the decision and the old tail's next field in the following phase 0
       cycle. The drain and the refill fetch on port B, so descriptor port A
       carries no refill read.
     - pipeline model (on the port phases of the first plan),
       ``test=workload``
     - run and passed
   * - R12
     - Channel A holds 0.386 mm2 of cells in 0.346 mm2 of placeable area.
     - high
     - The head table and the counts are placed in channel B, and the spine
       is moved north.
     - per-channel density report of r02: channel A 66.4%, B 56.2%, east end
       71.7%; on the derived outline (r10, placed) 40.2%, 46.0% and 45.7%, and
       global routing without overflow in r09, r10 and r11; routed on r09's
       2,650 um die: channel A 61.5%, B 66.3%, east end 67.4% (final
       database, fill aside)
     - run and passed at placement and global route; routed densities on the
       old die above the 65% aim in B and the east end, which the derived
       outline answers
   * - R13
     - Halos of 40 um on every edge leave 72% density and no room for ECOs.
     - medium
     - Halos are 40 um on pin edges and 10 um on the others, for about 65% in
       each channel.
     - per-channel density report of r02 (east end 71.7%, above the aim),
       floorplan check in CI, ECO room at routing; r10 places every channel
       under 47% before the tree; r09 routed at 61.5 to 67.4% on the old die;
       post-route repair on r09's routed database (run r12): 144 buffers and
       1,022 resized cells found no site within 20 x 8 um for 91 cells and
       within 60 x 16 um for 20 (``DPL-0036``), and legalization without a
       bound moved cells up to 297 um (second try) and 174.8 um (third try,
       52 cells beyond 76 um)
     - run on r09 and failed: the old die's rows (58.8% after routing) leave
       too little ECO room; run on r33, the kit-update ECO of the derived
       outline (54.0% routed), and passed: its repair rounds legalized 2,701,
       614 and 41 added, resized or moved cells with the other cells locked,
       the largest move 11.0 um and none beyond 76 um
   * - R14
     - With fewer cells than planned, the 53% outline is narrower than the
       macro rows.
     - low
     - The minimum core width (1,739 um) is derived, with a fallback
       arrangement of the rows that keeps the outline. The provisional die of
       2,430 x 1,869 um is wider than that, so the fallback is not used now.
     - outline derivation from the routed cell area of r09 at RTL freeze:
       2,770 x 2,130.77 um, 52.0% after global route in r10
     - run and passed
   * - R15
     - The SRAM read margin is 0.8 to 1.1 ns, not the 1.3 ns first assumed.
     - low
     - Every read is captured in a flop at the macro's pin edge with no logic
       in front, and the SRAM clock may be tapped early.
     - timing report of the macro read paths after routing
       (``flow/report_final.tcl``), slow-corner setup at sign-off
     - run on r09's final database (nominal extraction, single-port macros
       only): +0.21 to +1.12 ns; the report now takes sign-off's 1.12
       capacitance factor and the dual-port macros' port B
   * - N1
     - Zone 5 has slot A at offset 0 and B at offset 64, 64 sectors each with
       64 sectors per track, both issued. A fails and B passes, so B is
       released, and the rewrite of A then destroys B.
     - high
     - Slots retire in order. A failure rewinds the zone's chain, A and then
       B are rewritten, and B's result is discarded.
     - ``test=hazard`` (zone 5, A fails and B passes behind it), message
       model
     - run and passed
   * - N2
     - A slot that fails on a full table has nowhere to wait, because
       rewrites waited in the table. With 33 failures before any rewrite
       passes the 33rd is never rewritten.
     - high
     - Rewrites wait in their zone's chain. The no-entry bit only holds the
       host stream.
     - ``test=prt_full`` (33 failures ahead of any rewrite pass)
     - run and passed
   * - N3
     - A slot that failed and waits for its rewrite when ``rst_fmt_n`` is
       asserted is issued twice after recovery, once as the waiting rewrite
       and once by the recovery.
     - high
     - Only the chain issues rewrites, and recovery only rewinds.
     - ``test=fmt_reset`` (a failed slot waits for its rewrite when the
       formatter resets)
     - run and passed
   * - N4
     - An asynchronous reset assertion in the middle of a FIFO push leaves a
       word or pointer half written.
     - high
     - Assertion is synchronized in each domain, so pushes stop at a clock
       edge.
     - ``test=core_reset,both_reset``, ``test=fmt_reset`` (reset
       start swept over a write and its transfers)
     - run and passed
   * - N5
     - Recovery loses the rewrite flag that the count of slots without an
       entry relied on, so the host stream does not reopen correctly after a
       formatter reset.
     - high
     - A per-slot no-entry bit, set at the failure and cleared at release, is
       kept through the formatter reset.
     - ``test=fmt_reset``, ``test=prt_full`` (the slot without an entry is in
       flight when the formatter resets)
     - run and passed
   * - N6
     - A zone that re-enters the drain window while it is still the last
       issued zone is placed below the sweep (``entry_upper`` compares the
       zones strictly), so its next slot waits a whole sweep. With the
       formatter stopped, zone 40 holding 9 slots (offsets 0 to 32) and then
       zone 40 at 36 and zone 90 at 0 waiting, the block issues {90, 0} after
       {40, 32}, where C-SCAN of the key {zone, offset} gives {40, 36}.
     - low
     - Closed in the interface (section Ordering, Chains): a zone that
       re-enters the window while it is the zone issued last waits for the
       next sweep. The RTL is frozen, the order costs throughput only, and no
       slot is lost or reordered within a zone.
     - seen in a scratch bench run; not in the committed bench, because the
       case depends on the command path holding exactly 9 commands
     - open
   * - N7
     - Clock-gate enables are decoded from a zone number into each of the 256
       zones' gates (5 or 10 registers each), or from a slot number into the
       32 slot-word gates, spread over the die, and each gate's clock pin sees
       the edge about 0.9 ns before the registers that launch its enable:
       0.46 ns is the branch below the gate, the rest the derates on trees
       that part at the port's first buffer. After the tree of run r13, without repair,
       ``u_drain.winner`` into the zones' head gates misses setup by 1.69 ns
       (254 endpoints) and ``u_verify.v4_out`` into the slots' no-entry gates
       by 2.01 ns; these are 1,100 of the 1,261 failing endpoints.
     - high
     - Every table write goes through a pending-write stage: the decision
       ends at central registers, whose zone and word numbers are
       predecoded into registered one-hot lines, and each gate's enable is
       an AND of its lines (review row R16). The tree stage moves each gate
       and its enable AND to the gate's registers (*Epsomite-WSB plan*,
       section Pending writes).
     - endpoint families after the tree (records r13 and r18_r19); whole
       sign-off run on r19's final database, setup met at every corner
       (record r19_routed_signoff)
     - run and passed
   * - N8
     - Reads of per-zone flop tables by a zone number (256 ways) and the
       finder's scan over all zones end in single registers, so the read
       spans the die: the finder into ``cand_slot`` missed by 3.103 ns at
       r09's sign-off (14 endpoints) and the zones' ``out_q`` into the ingest
       stage 3 decision by 1.17 ns after r13's tree.
     - high
     - The busy read, the verify lookup, the finder and the recovery walk
       are split into 16 registered partial reads of 16 zones and a 16-way
       final select, with overlays of the writes in flight, so every read
       returns what the single-cycle read returned. The admit latency stays
       at 5 cycles (*Epsomite-WSB plan*, section Split reads).
     - bench (all runs, intervals 2.00, latency 5); endpoint families after
       the tree (record r18_r19); whole sign-off run on r19's final database,
       setup met (record r19_routed_signoff)
     - run and passed
   * - N9
     - The upper and lower bitmap SRAMs stand back to back over the die's
       centre (x 946 to 1,731 um, y 923 to 1,325 um). The tree builder puts
       the core tree's root, its delay buffers and first levels there, and
       long-wire repeaters of nets across the spine land on the macros too;
       legalization then moves them 170 to 243 um (17 cells after the tree
       and 22 after the first slew repair on r16's placement). The repairs at
       the tree and global-route stages lose their gain in legalizations
       that move cells as far (record r14: -1.0 ns after repair, -2.49 ns
       after legalization), which points to the same cause.
     - high
     - The bitmap SRAMs stand at the east ends of the north and south rows,
       next to the verify logic and the formatter edge, and only the zone
       table and free b1 remain as a short spine at the host edge
       (*Epsomite-WSB plan*, section Floorplan). No macro covers the die's
       centre.
     - cell moves by legalization and stage timing, in the r17 record: after
       the tree 1 cell moved over 50 um (a latency buffer that the tree
       builder put on the die's north edge), after the first slew repair 1;
       global route ended at -0.30 ns against r16's -0.82 ns; on r19 the
       largest move after the tree was 157 um (the same latency buffer) and
       42 um at global route, and the whole sign-off run passed (records
       r18_r19 and r19_routed_signoff)
     - run and passed
   * - R16
     - The pending-write stage registers each decoded gate enable, but its D
       input is the old enable itself, so the verify decision, the zone or
       word compare and the wire to 1,856 enable flops across the die stay in
       one cycle. Only the gate's early clock is gained (about 0.7 ns):
       ``u_verify.v4_out`` to the no-entry word enables would still miss by
       about 1.3 ns (est.) on r13's tree.
     - high
     - The decision ends at central flops. On the edge of the pending
       registers each write's zone is loaded into 16 high lines, which carry
       the valid bit, and 16 low lines, and a zone's gates open on the AND of
       its two lines (the head gate adds the zone's head valid bit and drop
       lines). Each slot-word gate takes one of 32 registered lines. The
       enable path is then a registered broadcast and an AND at the gate
       (*Epsomite-WSB plan*, section Pending writes).
     - endpoint families after the tree on the new netlist (record
       r18_r19); sign-off setup met on r19 (record r19_routed_signoff)
     - run and passed
   * - R17
     - An insertion delay of 2.5 ns at the slow corner is out of reach with
       ``sg13g2_buf_8`` every 200 um: the farthest registers lie 3.2 mm
       (Manhattan) from the north pin, which costs 0.72 ns/mm repeated, and
       the tree then needs 18 stages, about 2.65 ns (est.), before the port's
       own 0.36 ns. The builder's tree is binary, with ten latency buffers on
       the ungated branches (3.68 to 4.20 ns on r17's placement).
     - high
     - An own upper tree of ``sg13g2_buf_16``: a trunk from the north pin to
       the centre and an H-tree to 16 taps, with the builder below the taps
       (``flow/clock_trunk.tcl``). On r17's placement the register arrivals
       came out at 2.14 to 3.34 ns, but without the builder's balancing the
       spread grew to 1.2 ns (0.79 ns between the 1st and 99th
       percentiles).
     - clock arrivals after the tree, in the r17 record; clock report on
       r19's final database: clk_core 2.490 to 3.464 ns, spread 0.712 ns
       (record r19_routed_signoff), and on r24's (the clean-checkout
       rebuild): 2.490 to 3.431 ns, spread 0.679 ns (record
       r24_clean_checkout), and on r26's: 2.495 to 3.494 ns, spread 0.737
       ns, with clk_fmt at 0.085 ns once its reset synchronizer stands in
       its domain (record r26_fmt_synchronizer); the kit-update ECO's trees
       of buf_4 arrive 1.28 to 2.51 ns later still (records r22 and r23)
     - open
   * - R18
     - A gate that clocks 10 registers (the 512 head and retire gates) cannot
       drive them directly: it breaks the fanout limit of 8, and its output
       slew with 120 um of cluster wire is 0.192 ns at the typical corner
       against 0.150. Gated branches are therefore a level deeper than an
       ungated leaf, two for the PRT gates. The plan's tree counted 290 gates
       where the RTL has 1,226.
     - medium
     - Every gate gets a buffer of its own below it, with the gate and that
       buffer at the centroid of its registers. The tree stage moves each
       gate (and an enable driver that serves it alone) to its registers
       before the tree is built.
     - gate-to-register distances and clock slew, in the r17 record; clock
       slew at every register clock pin met in r19's whole sign-off run
       (record r19_routed_signoff)
     - run and passed
   * - R19
     - The floorplan put bitmap b0 flush with the core's east edge at x
       1,973.22 to 2,757.70 um, 0.10 um outside the core, since the placer
       shifts a macro to line its pins up with the tracks.
     - low
     - The macro starts a site short of flush (x 1,972.74 to 2,757.22 um).
     - floorplan stage and the CI floorplan check
     - fixed
   * - R20
     - The pending-write stage adds 1,856 enable flops and about 700 read
       and overlay registers, about 165,000 um2 (est.) with scan, which
       would bring the routed utilization of the fixed outline from 53% to
       about 57% (est.) and take the room kept for ECOs.
     - medium
     - The central enable lines of R16 replace the 1,856 per-zone and
       per-word enable flops with 288 central flops. ``make synth`` gives
       18,251 flip-flops on commit 660ca82 against 19,819 on c72e36f, for
       about 54% after routing (est.).
     - utilization in the floorplan check on r19's final database: 51.1%,
       under the 53% of the outline's derivation, since the hold buffers fell
       from 13,268 (r09) to 2,147 (record r19_routed_signoff)
     - closed, utilization below target

   * - O1
     - The first arrangement on the 2,730 um die moved desc b1 into the
       spine and link b1 to the north-west corner, taking the two 2P macros
       as equal. Only the link word closes a loop within a frame (its
       next-slot field is the drain's next port B address, and it feeds the
       retire pointers in channel B), and r26's worst setup path was a link
       port B read. Link b1's capture row would have stood 1,791 um
       (Manhattan) from the die's centre, 673 um further than before, and
       two macros would have moved instead of one.
     - medium
     - Link b1 goes into the spine at its east end, pins facing channel B;
       desc b1 stays in the north-west corner (*Epsomite-WSB plan*, section
       Fit of the rows).
     - floorplan stage of r30; SRAM read paths of the frozen flow's final
       report (worst link b0 capture +0.517 ns, r26: +0.284 ns) and sign-off
       setup on r30 (+0.2371 ns, on desc b1's port B address; record
       r30_outline_2730)
     - run and passed
   * - O2
     - The channel regions ended at the lowest north-row macro edge and the
       highest south-row one, so the new open floor between desc b1 and
       bitmap b1 (159,606 um2 of rows) and the south-row gaps (55,276 um2)
       counted in no region: 5.3% of all rows were left out of the
       channel-density report.
     - medium
     - Channel A, channel B and the centre reach the core's edges, and their
       rows add up to the core's (606,350 + 553,370 + 2,870,737 =
       4,030,457 um2).
     - channel densities on r30: 48.3%, 48.6% and 48.2% placed, 56.6%,
       61.0% and 56.5% on the final database (record r30_outline_2730)
     - run and passed
   * - O3
     - The plan showed r17's channel densities, from the former outline and
       arrangement. Link b1 and its halos now stand in channel B; with r17's
       cells on the new rows channel B would be at about 56% placed and 73%
       routed (est.), against the aim of about 65%.
     - medium
     - The table is replaced by the first placement on the new floorplan,
       with densities after the tree and after repair in the run's record.
     - channel densities and densest 125 um windows on r30: channel B at
       61.0% on the final database, densest window 76.5% after the tree and
       after repair, none of 276 over 80% (record r30_outline_2730)
     - run and passed
   * - O4
     - The plan's formula for the keep-out inside the core ignored the
       core's rounded-down east and north edges (216,046 um2 against the
       214,932 um2 of its table), and the routed cell area it used appeared
       in no record.
     - low
     - The text gives the rounded edges, and the derivation uses record
       r26's 2.285 mm2 (53.0% on the new free area).
     - the plan's figures against the floorplan check's utilization on r30
     - fixed
   * - O5
     - The plan put the 22 north pins in the east 62 um of the pin gap; the
       pin placer puts ``scan_out`` at the west end of the gap, against
       desc b1's halo.
     - low
     - The text gives the pin positions as placed.
     - pin positions in the integration notes from r30
     - fixed
   * - O6
     - The plan gave the 51.5% to 54.5% band as about 1,500 buffers; it is
       about 64,000 um2 either way, about 3,900 hold cells.
     - low
     - The text gives the band in um2 and in ``sg13g2_dlygate4sd3_1`` cells.
     - none needed
     - fixed
   * - O7
     - The integration notes and the README still describe the 2,770 um
       outline, and the signed-off databases r26 and r29 stand on it.
     - low
     - Both databases are built again on the new outline and signed off,
       and the notes and the README are brought up to date from those runs.
     - ``make signoff`` from a clean checkout (r30, r31), ``make
       views-flow``: r31 gave SIGNOFF PASS in its ``--record`` and
       ``--release`` runs (record r31_release_build). r32, the frozen
       design with the finder's member pointers, is built on the outline
       and gives SIGNOFF PASS wsb with the locked testbench's finder tests;
       r33, its kit-update ECO, gives SIGNOFF PASS wsb_eco (record
       r34_locked_bench_rebuild); the views of both were built by ``make
       views-flow`` and ``make views-eco`` and passed their check, and the
       integration notes are r32's and r33's. r35, which adds antenna
       diodes to r32, replaces it as the frozen design and gives SIGNOFF
       PASS wsb, and its views passed their check (record
       r35_antenna_diodes); its kit-update ECO is not built to its end
       (record r36_kit_eco_r35)
     - run; the frozen design passed, the ECO of r35 is open
   * - F1
     - Sixteen zones, one in each group at a low member (zone 48 in group
       3), fail every check at a latency of 4 ``clk_fmt`` cycles, and zone
       61 (group 3) then has three slots. A rewound zone is eligible again
       about 20 core cycles after its issue and the group pointer comes
       round in about 32, so the lowest-first pick within group 3 takes
       zone 48 at every visit and zone 61 gets no command in 20,000 core
       cycles.
     - medium
     - Each group has a member pointer and picks its next eligible zone in
       turn (plan, sections Ordering rules and Drain).
     - ``test=refill`` of the testbench (fails on the RTL before the
       change: no command for zone 61 in 2,000 core cycles while zone 48
       failed 79 times; passes after it, zone 61 issued after 31 core
       cycles), ``test=order`` of the testbench against the new rule, run
       as ``+test=order,refill`` by sign-off's bench check on r32
     - run and passed
   * - F2
     - The sign-off record's reasons for the reset crossings said that each
       reset is asserted asynchronously. ``wsb_reset_sync`` synchronizes
       assertion too, so with ``rst_core_n`` low and ``clk_core`` stopped
       nothing in the core is cleared.
     - low
     - Both reasons state synchronized assertion and release.
     - sign-off's crossings check on r32 (8 of 8 items)
     - run and passed
   * - F3
     - The check FIFO's qualified crossing said that its words are read
       only at written entries, but ``u_verify.r0`` loads the read entry on
       every ``clk_core`` edge and can sample an entry being written while
       the FIFO is empty.
     - low
     - The reason states the load on every edge and that ``r0_valid`` and
       the valid bits behind it gate every consumer of ``r0`` and
       ``read_slot``.
     - sign-off's crossings check on r32 (8 of 8 items)
     - run and passed
   * - F4
     - The plan did not say that a candidate is held until a refill takes
       it. Were it replaced at every load, the pointers would count loads,
       not refills, and a refill timed to one zone could starve another
       again.
     - high
     - The plan states that a load happens only into an empty candidate
       register, in phase 0, and that the refill empties it, so the
       pointers move once for each refill (as the RTL does).
     - ``test=order`` and ``test=refill`` of the testbench
     - fixed
   * - F5
     - The plan did not say that a refill clears the candidate. With zone 5
       alone parked and two entries free, a candidate left valid would be
       fetched again and give zone 5 a second entry.
     - medium
     - As F4: the refill that takes the candidate empties the register, and
       a stage with no pick loads nothing.
     - ``test=order`` (parked zones through the last free entry one at a
       time) and the bench's check of each zone's chain order in every run
     - fixed
   * - F6
     - The plan's "as they stood two edges before the load" left open
       whether the load's own pointer update is seen, so a bench could not
       predict the edges. The group of the last load is dropped at the next
       load, so one busy group is refilled at most every other frame.
     - low
     - The plan names the registers and edges, and states the skipped
       frame.
     - ``test=order`` of the testbench predicts every refill
     - fixed
   * - F7
     - The member pointers add a masked find-first and a select to the
       finder's first stage, about 2 to 3 gate levels (0.3 to 0.6 ns at the
       slow corner, est.), and the plan gave no slack for that stage.
     - low
     - None in the plan. The stage's slack is read in the layout run.
     - r32's final database on its last extraction at the slow corner: the
       first stage's registers at +0.242 ns (``group_head_q``) and +1.525 ns
       (``group_member_q``), the member pointers at +3.030 ns; the worst
       path of the design is elsewhere (+0.074 ns)
     - run and passed

The first review also checked, and found sound, the field widths against the
ports and RAM words, the admit latency with its one-deep zone-table bypass
(now 4 or 5 cycles, 5 measured in ``test=workload``), the SRAM address hold
figures, the 8.0 ns crossing bound, the pin counts per edge and the locked
limits against the requirements.

The retire pointers, discard counts, issued and no-entry vectors and per-zone
gating added for N1 to N5 raised the flop count to 17,452 in r01, against the
8,600 first planned (*Epsomite-WSB plan*, section Tables in flops). The
provisional core then overflowed at 178%, so R12 to R14 are judged on the
widened die of r02.

Sign-off checks
---------------

The sign-off command runs its lock, design, bench, coverage and mutants
checks in every CI run. The whole run on r19's final database (record
r19_routed_signoff, RTL of 269840d with the bench of commit ddfed6b) passed
every check: function, equivalence, the RTL comparison, gate-level simulation
of all 12 runs on both netlists, timing in both modes at every corner, clock
slew and port skew, IR drop, power, routing, antennas, DRC and LVS.

==========  ==========================================================================
check       result
==========  ==========================================================================
bench       12 of 12 runs passed, ``admit_interval``, ``drain_interval`` and
            ``retire_interval`` 2.00, ``admit_latency`` 5, 19.9 s of simulation
            over all runs (``rtl_simulation_s``), on commit ddfed6b
coverage    lines 99.5% (839 of 843), branches 98.4% (313 of 318), limit 90%, on
            commit ddfed6b
mutants     100% of all mutants caught (30 of 30, limit 85%), 100% of control
            mutants (20 of 20, limit 70%), on commit ddfed6b
faults      ``late_insert_compare`` caught by ``test=late_insert``, on commit ddfed6b
==========  ==========================================================================

These figures come from ``signoff run signoff/wsb.toml --only
bench,coverage,mutants,faults -j 3`` on commit ddfed6b, which holds the frozen
RTL of 269840d. The lock and design checks were not part of that run.

On commit 1a0515f the same draw left two survivors. Before each new case went
into the bench, we reproduced its mutant by hand in a scratch copy of the RTL.
Each case fails on that copy and passes on the clean RTL.

* ``cand_low_q[7]`` stuck at 1 in the candidate select of zone 199. While a
  candidate of group 12 is held, zone 199 is not eligible. No earlier run
  parked zone 199 while group 12 was the only group left, so the mutant at
  most delayed a refill.
  ``test=order`` now parks twelve zones of group 12 (195 to 206) among the
  other parked zones. Group 12 is then the last group left, and each of its
  last ten zones is picked while the zone before it is still the candidate.
  On the mutant, zone 199 is passed over until the group is empty, and the
  refill order check fails seven times. The sign-off draw catches it in
  ``test=order``.
* The write select of bit 5 of ``g_word[13].no_entry_q`` stuck at 1. Every
  no-entry set or clear of slots 416 to 447 also writes slot 421's bit.
  ``test=prt_full`` now fills the pending-rewrite table and holds every result
  until slots 420 and 421 have both been given out. Both then fail without an
  entry. A probe write is presented once the host hold is due, slot 420 is
  released and then slot 421. The probe must not be accepted before slot 421
  is released, and it must be accepted afterwards. On this run slot 421 fails
  first, so on the mutant the release of slot 420 also clears slot 421's bit.
  The no-entry count then stays at 1, and the probe times out. The sign-off
  draw catches it in ``test=prt_full``.

For the first refill round, the formatter is now stopped 20 commands before
the fillers reach their issue limit. The fillers then fill the command path
(the bridge FIFO of 8 and the output register), so a plug zone of one slot
keeps the free entry, where twelve slots were used before. This frees the
slots for the zones of group 12. If the path held 20 or more commands, the
plug would be issued and leave the entry, and the first parked zones would
then be refilled in admission order. The refill check would fail on the clean
RTL in that case, so the assumption cannot pass unnoticed.

The bench model dropped the host hold of a slot without an entry when that
slot failed a second time. The interface says the hold lasts until the slot
is released (*Epsomite-WSB interface*, section Pending-rewrite entries), and
the model now keeps it. A scratch RTL that clears the no-entry bit on a
rewind fails ``test=prt_full`` with the new model and passed with the old one.

These cases have the following limits:

* The refill case catches a stuck candidate select only for zones 198 to
  205 (members 6 to 13 of group 12). For every other zone the bench would see
  at most a delayed refill, and no run bounds that delay.
* The no-entry case works on one pair of slots in one word, in the one
  failure order that this run produces. If slot 420 failed first, the hold
  check at its release should catch the mutant instead, but no run has shown
  that. The other words and bits of the no-entry vector are reached only by
  the earlier cases of ``test=prt_full``, which fail one slot at a time.

The bench's runs were developed on the intermediate RTL of 0fc079e, whose
draws are described below.

On commit b42c208 the draw of the intermediate RTL left five survivors (28 of 30 and 17
of 20). We added runs for three of them:

* The order flop of window entries 26 and 31 loaded on every cycle where
  entry 26 is not refilled follows the candidate's zone. Rounds of 31 zones
  never fill entry 31, and the last candidate is then the zone of the last
  entry. ``test=order`` now also fills all 32 entries and admits one more
  zone, which waits as the candidate below or above every window zone. It
  catches this mutant on commit 1c16d3a.
* ``discard_select`` with its enable inverted loses the discard writes of
  the zones behind the mutated gate. The discarded results of the bench came
  in the next frame, where the verify reads the count from the pending-write
  register, so the loss was never seen.
* The high-nibble compare of ``discard_select`` stuck at 1 sends a discard
  write to a second zone with the same low nibble.

The first is caught on commit 1c16d3a. The other two still survive on
commit 7a21956, and they are misses of the bench. ``test=zones`` now fails
one zone of every group (low nibble 5 in even groups, 10 in odd ones), holds
every later result until the rewrites are issued and gives each group a zone
of the other nibble whose results must be acted on. On scratch copies it
catches ``discard_select`` with the enable inverted for all of group 9 and
with the high-nibble compare stuck for all of group 6. The mutants of the
draw therefore seem to reach fewer zones than a group, possibly one, which
was not confirmed. A select that reaches one zone needs a failure in that
zone, or traffic there behind a failure of its low nibble, so the run would
need failing zones of every low nibble and results in all 256 zones. That
run was not written.

``commit_q`` of zone 132 and ``retire_enable_q`` of zone 226 without their
reset survive, and no test at the ports can see them. The reset is
synchronized for assertion and must be held for at least 8 ``clk_core``
periods (*Epsomite-WSB interface*, section Resets), so within the reset each
flop loads its decoded select, which is 0 because the requests come from
flops that are in reset. From the RTL, a 1 taken on the edge where the
reset acts opens the head or retire gate once and writes the pending
register's reset value. Head valid and the outstanding count are cleared, so
neither register is read before it is written again. No run was made for
them.

The late pending-rewrite insert was a weakness of the bench. Removing the
direct compare of an insert on the decision edge failed no run, because that
compare only moves the seen point within the window that the interface leaves
free. The interface now states the rule that the plan fixes for a removal and
the next insert of one zone (section Meeting points), and ``test=late_insert``
sweeps probes over both and over neither entry. It hit the late case 6 times,
and the fault ``late_insert_compare`` in the sign-off configuration removes the
compare and is caught by that run.

Model checks
------------

Both Murphi models run with ``make model``. Each also passed its self-test,
in which every one of nine edits that remove a rule of the design is reported
as an error.

.. list-table::
   :header-rows: 1
   :widths: 14 46 26 14

   * - model
     - what it checks
     - verdict
     - status
   * - message model
     - Slot ownership, release exactly once and never while a command for the
       slot is at the formatter, chain order with rewind after a failure,
       discarded results, the full-table rule, zone reset, core and formatter
       resets, and progress, at the smallest size where requests collide.
     - No error found. 8,926,916 states, 41,268,636 rules fired in 157 s.
     - run and passed
   * - pipeline model
     - The admit and verify pipelines cycle by cycle with their tables,
       bypasses and stalls. The registered decision must equal that of a
       sequential model, and each memory port has at most one access per
       phase.
     - No error found. 34,662,317 states, 91,998,936 rules fired in 113 s.
     - run and passed
