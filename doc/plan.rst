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
at 90 MHz, asynchronous to the core. It contains nine SRAM macros and a planned
31,000 standard cells (est.), a figure that the tables in flops put at risk
(section Tables in flops).

Everything that can be seen at the ports is specified in *Epsomite-WSB
interface*, and this note covers the rest. Figures marked (est.) come from the
kit's LEF and Liberty files or from hand counts. No run has produced them yet,
and they are replaced by measured figures as the runs come in.

Units
-----

=====================  ==================================================================
module                 job
=====================  ==================================================================
``wsb_ingest``         descriptor intake, zone-table read and write-back, write decision,
                       response queue, ``host_desc_ready``
``wsb_hazard``         pending-rewrite table (PRT) in flops and its one-cycle range match
``wsb_slot_manager``   free lists, slot allocation, chain linking, per-zone and per-slot
                       tables in flops
``wsb_drain``          drain window, C-SCAN issue, refill of parked zones, recovery after
                       a formatter reset
``wsb_verify``         check-result intake, bitmap update, release, rewind and discard
``wsb_config``         configuration decode, zone capacity and ``sectors_per_track``
``wsb_fmt_bridge``     both clock-crossing FIFOs, formatter-side output register, command
                       count and drop mode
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
  queues the response. The response queue holds three entries, and
  ``host_desc_ready`` is derived from its free count less the descriptors in
  flight.

Hazard
  The PRT holds ``PRT_ENTRIES`` entries (32 in this design, and the RTL must
  work for any value from 24 to 40). Every incoming range is compared with all
  entries of its zone in one cycle. The verify inserts entries and the release
  removes them.

Slot manager
  The slot manager keeps one free-list stack per bank (slot bit 9 is the bank)
  and prefetches one free slot per bank, so the decision can name a slot
  without a memory read. It links admitted slots at the chain tail and owns the
  tables listed in section Tables in flops.

Drain
  The drain holds the 32-entry window, at most one entry per zone, each with
  the zone's head slot and its prefetched next slot. It picks the next command
  in C-SCAN order and pushes it into the bridge. A round-robin finder refills
  free entries from parked zones. After a formatter reset the drain also runs
  the recovery walk.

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
* A zone's slots are issued in chain order, one at a time. The head table gives
  the next slot to issue for every zone.
* Across zones the drain issues in C-SCAN order of ``{zone, offset}`` among the
  zones in the window. It takes the smallest key at or above the key last
  issued and wraps to the smallest. Zones that do not fit in the window are
  parked and refilled round-robin, so the order between zones is free.
* A zone is not issued while its outstanding count is 31. At one issue every
  two core cycles a single zone therefore keeps full rate only while the time
  from issue to its acted-on last result stays under 62 core cycles. Traffic
  spread over several zones is not limited by this.
* Results return in command order, so the last result of a zone that the block
  acts on belongs to the slot held in the zone's retire pointer. Slots of a
  zone are retired in offset order.
* A slot that passes is released. Its number goes back to the free list, its
  bitmap word is cleared, its PRT entry and no-entry bit are removed, and the
  retire pointer moves to the next slot of the chain.
* A slot S that fails rewinds its zone at one edge. The zone's head becomes S,
  ``discard`` takes the outstanding count less one, ``outstanding`` is cleared
  and the zone's window entry is dropped. S and every later slot of the chain
  are then issued again, each with the rewrite flag set, before anything newer
  of the zone. The last results of the zone's other commands already at the
  formatter are counted off against ``discard`` and neither release nor
  requeue.
* A failure inserts the entry
  ``{zone, start = offset, guard_end = offset + L + sectors_per_track, slot}``
  unless S already has one. A rewrite that fails again keeps its entry, and the
  entry is removed when S is released. Only host writes are refused by the PRT.
  Rewrites are never held by it, because a zone's rewrites go through its
  chain.
* If a failure finds the PRT full, S gets its no-entry bit set instead. While
  any no-entry bit is set, ``host_desc_ready`` is low. The bit is cleared when
  S is released and is not touched by a formatter reset. The check stream is
  never held for the PRT, because only check results free its entries.
* ``ZONE_RESET`` is done only when the zone is idle: no head, outstanding and
  discard both zero, and no early write. The rewind is atomic, so the idle test
  never sees a zone between a failure and its rewind, and no data from before a
  reset can be rewritten after it.

Pipelines
---------

The core works in two-cycle frames. Each memory port has at most one access in
each phase of a frame, at the phase given in section Memories.

Admit
~~~~~

Edges are counted from the core edge on which the descriptor is accepted.

====  ============================================================================
edge  step
====  ============================================================================
0     descriptor enters the input register, its zone drives the zone-table
      address, and the PRT match runs
1     zone table samples the address, match result registered
2     zone entry captured in the flop at the macro pins
3     decision registered (bypass, write-pointer checks, hazard, bank choice,
      prefetched free slot)
4     zone-table write, old tail's next field (bit-masked link write), head-table
      update, response entered in the response queue
5     descriptor and link words of the new slot written
====  ============================================================================

The response is valid from edge 4, which leaves three cycles of the 7-cycle
limit in reserve for timing fixes.

Because descriptors are accepted at most every second cycle, the next
descriptor reads the zone table one edge before this one writes it. A one-deep
bypass from the registered decision covers this. The descriptor after that
reads after the write and needs no bypass.

The match at edge 0 cannot see an entry inserted at edges 1 to 3. The decision
compares every insert made during the descriptor's flight with its range, so a
decision sees every insert made up to its own edge.

A drain that follows the old tail's new next pointer reads the new slot no
earlier than edge 7, after both link writes.

Drain, verify and recovery
~~~~~~~~~~~~~~~~~~~~~~~~~~

The drain issues at most one command per frame. At issue the zone's outstanding
count is incremented, the retire pointer is set to the slot if the count was
zero, and the slot's issued bit is set. The rewrite flag of the command is the
issued bit as it was before. The command is pushed into the command FIFO, never
while it is full, while the formatter side is down, or during recovery. The
window entry then advances to its prefetched next slot, whose offset is the
head's offset plus its length, and reads the new next slot's link word.

The verify takes one result per frame. A partial result is a masked write of
its half into the bitmap. A last result reads the slot's bitmap word and its
descriptor, then either discards the result (``discard`` above zero), releases
the slot or rewinds the zone. Back-to-back results of one zone and of one slot
are bypassed inside the verify pipeline, so the counts, the retire pointer and
the bitmap are never read stale.

Recovery starts when the formatter side leaves reset. It walks all 256 zones.
For every zone with a non-zero outstanding count it sets ``head := retire`` and
``outstanding := 0``, and it clears ``discard`` of every zone. The window and
every in-window bit are cleared. The walk takes about 300 core cycles (est.),
and the drain sends nothing until it ends.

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

Bank 0 holds slots 0 to 511 and bank 1 slots 512 to 1,023. The phases below
hold in the worst case, with all traffic in one bank.

=====================  ==================================================  =================================================
port                   phase 0                                             phase 1
=====================  ==================================================  =================================================
zone table             admit read                                          admit or configuration write
descriptor port A      admit write of the new slot                         parked-zone refill read
descriptor port B      drain read                                          verify read of the slot's zone, offset, length
link port A            admit write of the new slot                         admit write of the old tail's next field
link port B            every drain read (window advance and refill)        verify read of ``next(S)`` for the retire pointer
bitmap                 partial result masked write, or last result read    write of zero on release, rewind or discard
free list              admit pop (prefetched)                              release push
=====================  ==================================================  =================================================

Link port B phase 0 serves both the advance of a window entry after issue and
the link read of a refill. The two are arbitrated. Each issued slot's link word
is read once, so one read per frame is enough at one issue per frame.

Every SRAM read is captured in a flop at the macro's pin edge with no logic in
front of it. Inside the wrappers the BIST pins are tied off and the ``*_DLY``
pins are tied to 1.

After a core reset the zone table is cleared (every zone open, write pointer 0,
no tail, no early write), the bitmaps are cleared and the free lists filled.
The two banks are handled in parallel, so this takes about 520 core cycles.
``host_desc_ready`` stays low and the check FIFO is flushed until it is done.

Tables in flops
---------------

===================  ===============  =======  =========================================================
table                size             bits     use
===================  ===============  =======  =========================================================
head                 256 x 11         2,816    next slot to issue, with valid bit
retire pointer       256 x 10         2,560    oldest issued and unretired slot
outstanding          256 x 5          1,280    issued, not retired, results still acted on (cap 31)
discard              256 x 5          1,280    last results still to arrive that are ignored
in-window            256 x 1          256      zone has a window entry
issued               1,024 x 1        1,024    set at issue, cleared at release, gives the rewrite flag
no-entry             1,024 x 1        1,024    failed on a full PRT, with an 11-bit count of set bits
PRT                  32 x 52          1,664    valid, zone, start, guard_end (17 bits), slot
drain window         32 x 72          2,304    zone, head slot, offset, length, page, next slot, valids
===================  ===============  =======  =========================================================

These tables come to about 14,200 flops (est.). With the pipeline registers,
the response queue and the command FIFO storage the core domain has about
15,000 flops and the formatter domain about 600 (est.). As scan flops
(``sg13g2_sdfrbpq_1``, 63.5 um2) the flops alone take about 1.0 mm2 (est.),
more than the whole cell area first estimated. The retire pointers, discard
counts and no-entry bits account for about 4,900 of the flops. The first
synthesis gives the real count, and the outline is then derived from it
(section Floorplan). ``PRT_ENTRIES`` is set within 24 to 40 at that point to
come nearest the planned cell count.

Resets
------

Both resets are active low. ``u_core_rst`` and ``u_fmt_rst``
(``wsb_reset_sync``) synchronize assertion and release in their own domain with
two flops. Each reset also reaches the other domain as a level through a
``wsb_sync`` (``core_down`` on the formatter side, ``fmt_down`` on the core
side). No flop of one domain is cleared by the other domain's reset. A side
that sees the other's level first stops at a clock edge of its own and then
flushes synchronously, the reader setting its pointer to its synchronized copy
of the writer's pointer.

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
It leaves drop mode when ``core_down`` is low and the count is zero, so no
result from before a core reset reaches the new slot state.

A FIFO pointer and its synchronizers are cleared only when a side sees its own
reset and the other side's level together, registered so that no glitch reaches
a clear pin. Every reader also flushes during a reset of either side, so a
partial overlap of the two resets leaves both FIFOs consistent.

In ``scan_mode`` the reset synchronizers are bypassed and the minimum lengths
below do not apply.

Minimum lengths
~~~~~~~~~~~~~~~

A reset must stay asserted until the other domain has seen it and stopped, and
until every transfer in flight at that moment has been flushed by its reader. A
two-flop synchronizer passes a level within three edges of its clock, because
the first edge after the change can go metastable and resolve to the old value.
The synchronized reset may be up to one period of its own clock shorter than
the input. We use ``T_core`` = 8.474 ns and ``T_fmt`` = 11.111 ns.

==========================================================  =====================  ========
``rst_fmt_n``                                               edges                  ns
==========================================================  =====================  ========
synchronized reset shorter than the input                   1 ``T_fmt``            11.1
core sees ``fmt_down`` and stops pushing at that edge       3 ``T_core``           25.4
last write pointer reaches the formatter-side reader        3 ``T_fmt``            33.3
reader flushes it                                           1 ``T_fmt``            11.1
total                                                       7.3 ``T_fmt``          81.0
==========================================================  =====================  ========

==========================================================  =====================  ========
``rst_core_n``                                              edges                  ns
==========================================================  =====================  ========
synchronized reset shorter than the input                   1 ``T_core``           8.5
formatter side sees ``core_down``                           3 ``T_fmt``            33.3
formatter side enters drop mode and flushes its reader      1 ``T_fmt``            11.1
total                                                       6.2 ``T_core``         52.9
==========================================================  =====================  ========

We round both up to 8 periods of the reset's own clock, which gives at least
67.8 ns for ``rst_core_n`` and 88.9 ns for ``rst_fmt_n`` with 14.9 ns and
7.9 ns of margin.

The core reset needs no Gray-pointer round trip inside its length. A result
pushed into the check FIFO just before the formatter side entered drop mode
reaches the core's reader about 9 core cycles (78 ns) after the core reset
acts. The core reader flushes continuously from the reset until the end of the
520-cycle initialisation, so that result is dropped.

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

Clock gates (``wsb_clock_gate``, test enable on ``scan_en``) are placed on
every PRT entry (32), every group of 8 zones of the head table (32) and of the
outstanding counts (32), every drain-window entry (32), every 32-bit word of
the issued and no-entry vectors (64) and every FIFO word (16). Each gate is
placed beside the registers it feeds. The tree is balanced to the gate inputs
and a short subtree is built below each gate. Gated registers need no enable
multiplexer.

Scan
----

The design is full scan. Flops are replaced by scan flops before the power grid
is built and stitched by location after global placement into eight chains,
chain ``i`` from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 are on
``clk_core`` and chain 7 on ``clk_fmt``. No chain crosses a domain, so no
lockup latches are needed. The RTL declares the scan ports and drives
``scan_out`` low, and the stitch reconnects them.

At the planned 8,300 scan flops each core chain holds about 1,100 flops and the
formatter chain about 600. At the 15,000 core flops now estimated (section
Tables in flops) each core chain holds about 2,200 (est.), which takes 88 us to
load at 25 MHz.

The first stage of a synchronizer captures a value from the other domain and
can be unknown after capture. It is therefore never the last flop of a chain,
where it would drive ``scan_out`` directly. In ``scan_mode`` the reset
synchronizers are bypassed so that the tester controls both resets. The SRAM
macros are not on the chains (BIST tied off), and their reads are observed
through the capture flops.

Floorplan
---------

::

    north: clk_core, clk_fmt, rst_core_n, rst_fmt_n, scan_*
   +------------------------------------------------+------------+
   | desc b1 (R0)         link b1 (R0)              |  keep-out  |
   |   pins face south                              |  342 x 321 |
   |                                                |  no cells, |
   | channel A: ingest, hazard (PRT), response      |  no M1-M3  |
   |            queue, config                       +------------+
   | zone table (MX)     | gap |  bitmap b1 (MX)                 |
   | free b1 (R0)        | 150 |  bitmap b0 (R0)     bridge,     |
   |                                                 drain issue,|
   | channel B: head, retire, counts, vectors,       check intake|
   |            drain window, verify                             |
   | desc b0 (MX)         link b0 (MX)    free b0 (MX)           |
   |   pins face north                                           |
   +-------------------------------------------------------------+
    west: host_*                                        east: fmt_*

The sketch is not to scale. The macros sit in four rows, each with its pin edge
(the bottom edge in R0) facing a logic channel. The desc and link RAMs of bank
1 line the north edge and face channel A. Those of bank 0 line the south edge
with free b0 and face channel B. Between the channels a spine holds the zone
table and bitmap b1 facing north, back to back with free b1 and bitmap b0
facing south. Ingest and hazard sit at the west end near the host pins and the
zone table. The bridge, drain issue and check intake sit at the east end below
the keep-out, next to the bitmaps.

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
The outline is 1.3 times wider than tall and is fixed at RTL freeze so that the
first full pass gives 53%. With the keep-out at 18% x 22% = 3.96% of the area,
a cell area ``A`` gives a core area of ``(A / 0.53 + 1.087 mm2) / 0.9604``.

Until freeze we use a provisional core of 1,900 x 1,460 um (2.774 mm2). The
keep-out is 342 x 321 um (0.110 mm2) on that core. The floorplan script takes
it from the die, which is larger by the core margin. At the first estimate of
0.80 mm2 of cells the provisional core gives 0.80 / (2.774 - 1.087 - 0.110) =
51% (est.), and the 53% outline would be about 1,875 x 1,442 um. If the flop
count of section Tables in flops holds, the cell area is nearer 1.2 mm2 and the
53% outline about 2,150 x 1,660 um (est.).

The widest macro row is the north half of the spine. Two 784.48 um macros, the
150 um routing gap between them and a 10 um halo at each end need a core width
of at least 10 + 784.48 + 150 + 784.48 + 10 = 1,739 um. The north row needs two
685.49 um macros and 40 um of halos, 1,411 um, west of a keep-out that takes
18% of the width, so a width of 1,411 / 0.82 = 1,721 um. The south row needs
1,668 um. A 53% outline is narrower than 1,739 um when the cell area is below
about 0.61 mm2. In that case the outline is kept and the rows are rearranged,
with the free lists moved into the spine and the clock-crossing logic placed in
the channel ends under the keep-out.

Rows and channels
~~~~~~~~~~~~~~~~~

Halos are 40 um on pin edges and 10 um on the others, with soft blockages at
the channel mouths. A north or south row takes 10 + 219.77 + 40 = 269.8 um of
height and the spine takes 40 + 191.34 + 20 + 191.34 + 40 = 482.7 um, so the
macros and halos use 1,022 um of the 1,460 um core height. The spine sits 60 um
north of centre because channel B carries the slot tables and the window. On
the provisional core this gives these channels:

==========  =============  ==========================================
channel     height (um)    span from the south core edge (um)
==========  =============  ==========================================
B           279            270 to 549
A           159            1,031 to 1,190
==========  =============  ==========================================

The keep-out reaches down to 1,139 um and so takes the top 51 um of the east
end of channel A. The gap in the spine is at least 150 um wide for north-south
routing, because over a macro only Metal5 is free and it runs horizontally.

The halos take about 0.323 mm2, which leaves 1.255 mm2 for cells on the
provisional core. At 0.80 mm2 of cells that is 64% (est.). We aim at about 65%
in each channel, which leaves room to upsize or add cells in place for later
ECOs. The first placement reports the density reached in channel A, channel B
and the east end.

SRAM read margin
~~~~~~~~~~~~~~~~

The read path runs from the macro's clock pin to a scan capture flop at its pin
edge. We take the slow-corner clock-to-output at 0.35 ns clock transition and
34 fF load, add 5% derate, and subtract it with the 0.25 ns uncertainty and a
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
grid uses the Metal1 rails, horizontal Metal5 stripes (also over the macros,
crossing their Metal4 supply pins) and vertical TopMetal1 stripes that carry
the block's supply pins. TopMetal2 stays empty. Static IR drop must stay within
3% on each rail.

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

We keep room for such a change from the first placement:

* about 65% density in each channel, so cells can be upsized in place
* about 0.3 ns of setup margin on the long channel routes, which take the
  capacitance rise
* spare cells spread over the channels after placement

The largest change of this kind that we can size is a move of every scan flop
to its drive-2 twin. ``sg13g2_sdfrbpq_2`` is 9.1 um2 (2.4 um of row) larger
than ``sg13g2_sdfrbpq_1``, which adds about 0.14 mm2 at 15,600 flops (est.), or
11 points of channel density.
