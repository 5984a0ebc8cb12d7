Epsomite-WSB design review
==========================

The plan was reviewed before design work by working concrete cases through it
and recomputing its budgets. Only faults that could be shown with a failing
case were kept. A second review of the revised ordering and reset design found
the cases N1 to N5. Each row gives the fix as the design now has it
(*Epsomite-WSB plan* and *Epsomite-WSB interface*) and the run that covers it.
Bench runs are named by their plusargs. A status of "planned" means that the
run exists in the plan only and nothing is covered yet.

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
     - ``test=failures``, ``test=config``, message model
     - planned
   * - R2
     - A pending-rewrite entry is removed at issue. The rewrite of S goes out
       and its entry with it, a write one track later is admitted, S fails
       again and its second rewrite lands after the newer write.
     - high
     - The entry is kept until the slot passes. A repeated failure keeps the
       same entry.
     - ``test=failures``, message model
     - planned
   * - R3
     - Entries are freed only by check results, so holding the check stream
       on a full table deadlocks.
     - high
     - A failure on a full table gets no entry and sets the slot's no-entry
       bit. ``host_desc_ready`` is held low until every such slot is released,
       and the check stream is never held.
     - ``test=prt_full``, both models
     - planned
   * - R4
     - Two rewrites of one zone are each held by the other's entry. S1 and S2
       of zone 9 both fail and neither can issue, and sixteen such zones fill
       the table.
     - medium
     - Rewrites are never held by the table. A zone's rewrites go through its
       chain in chain order.
     - ``test=failures``, message model
     - planned
   * - R5
     - After a core reset alone, results of commands issued before it act on
       the new state. Slot 5 is freed by the reset, given out again and
       released by an old result.
     - high
     - The formatter side counts commands accepted less last results. After a
       core reset it drops results and sends no command until the count is
       zero.
     - ``test=core_reset``, message model
     - planned
   * - R6
     - A reset that clears the other domain's FIFO flops directly corrupts a
       64-bit word in flight, or lets the reader see 10 entries in a depth-8
       FIFO.
     - high
     - Each reset reaches the other domain as a synchronized level, which
       stops that side at a clock edge before its reader flushes. Pointers are
       cleared only when both resets are asserted.
     - ``test=reset_sweep``, ``test=core_reset``, ``test=fmt_reset``,
       clock-domain crossing check at sign-off
     - planned
   * - R7
     - After ``rst_fmt_n`` the lost slots are requeued in slot order. This
       either deadlocks on a full table or rewrites offset 8 of a zone before
       offset 0.
     - high
     - Recovery rewinds each zone to its oldest unretired slot, so chain order
       is kept without collecting slots in the window.
     - ``test=fmt_reset``, message model
     - planned
   * - R8
     - With one response register, ``host_resp_ready`` going low loses a
       response or cuts admission to one descriptor in 5 cycles.
     - medium
     - Three-entry response queue, with ``host_desc_ready`` taken from its
       free count less the descriptors in flight.
     - ``test=backpressure``, ``test=workload``
     - planned
   * - R9
     - A single zone drains one slot every 6 cycles, because the link read,
       the descriptor read and the window insert form one loop.
     - high
     - Each window entry holds its zone's head and the prefetched next slot,
       and the next key is the head's offset plus its length.
     - ``test=workload`` (single-zone phase, ``drain_interval`` at most 2.0)
     - planned
   * - R10
     - Slots over 32 sectors need two results. The bitmap read-modify-write
       then retires one slot in 4 cycles, and the 90 MHz check port cannot
       carry two results every two core cycles.
     - high
     - A slot that passes gets one all-pass result. Half masks are sent only
       on a failure and are written with the bit mask.
     - ``test=workload`` (64-sector writes, ``retire_interval`` at most 2.0)
     - planned
   * - R11
     - Admit writes at edge 4 collide with the refill read on descriptor port
       A and with each other on link port A.
     - low
     - The old tail's next field is written at edge 4 and the new slot's words
       at edge 5.
     - pipeline model, ``test=workload``
     - planned
   * - R12
     - Channel A holds 0.386 mm2 of cells in 0.346 mm2 of placeable area.
     - high
     - The head table and the counts are placed in channel B, and the spine
       is moved north.
     - per-channel density report of the first placement
     - planned
   * - R13
     - Halos of 40 um on every edge leave 72% density and no room for ECOs.
     - medium
     - Halos are 40 um on pin edges and 10 um on the others, for about 65% in
       each channel.
     - per-channel density report, floorplan check in CI
     - planned
   * - R14
     - With fewer cells than planned, the 53% outline is narrower than the
       macro rows.
     - low
     - The minimum core width (1,739 um) is derived, with a fallback
       arrangement of the rows that keeps the outline.
     - outline derivation at RTL freeze
     - planned
   * - R15
     - The SRAM read margin is 0.8 to 1.1 ns, not the 1.3 ns first assumed.
     - low
     - Every read is captured in a flop at the macro's pin edge with no logic
       in front, and the SRAM clock may be tapped early.
     - timing report of the macro read paths after placement, slow-corner
       setup at sign-off
     - planned
   * - N1
     - Zone 5 has slot A at offset 0 and B at offset 64, 64 sectors each with
       64 sectors per track, both issued. A fails and B passes, so B is
       released, and the rewrite of A then destroys B.
     - high
     - Slots retire in order. A failure rewinds the zone's chain, A and then
       B are rewritten, and B's result is discarded.
     - ``test=failures``, message model
     - planned
   * - N2
     - A slot that fails on a full table has nowhere to wait, because
       rewrites waited in the table. With 33 failures before any rewrite
       passes the 33rd is never rewritten.
     - high
     - Rewrites wait in their zone's chain. The no-entry bit only holds the
       host stream.
     - ``test=prt_full``
     - planned
   * - N3
     - A slot that failed and waits for its rewrite when ``rst_fmt_n`` is
       asserted is issued twice after recovery, once as the waiting rewrite
       and once by the recovery.
     - high
     - Only the chain issues rewrites, and recovery only rewinds.
     - ``test=fmt_reset``
     - planned
   * - N4
     - An asynchronous reset assertion in the middle of a FIFO push leaves a
       word or pointer half written.
     - high
     - Assertion is synchronized in each domain, so pushes stop at a clock
       edge.
     - ``test=reset_sweep``
     - planned
   * - N5
     - Recovery loses the rewrite flag that the count of slots without an
       entry relied on, so the host stream does not reopen correctly after a
       formatter reset.
     - high
     - A per-slot no-entry bit, set at the failure and cleared at release, is
       kept through the formatter reset.
     - ``test=fmt_reset``
     - planned

The first review also checked, and found sound, the field widths against the
ports and RAM words, the 4-cycle admit latency with its one-deep zone-table
bypass, the SRAM address hold figures, the 8.0 ns crossing bound, the pin
counts per edge and the locked limits against the requirements.

The retire pointers, discard counts and no-entry bits added for N1 to N5 raise
the flop count well above the first plan (*Epsomite-WSB plan*, section Tables
in flops). R12 and R14 were decided on the smaller count and are checked again
at the first placement.

Model checks
------------

Both Murphi models run with ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - model
     - what it checks
     - status
   * - message model
     - Slot ownership, release exactly once and never while a command for the
       slot is at the formatter, chain order with rewind after a failure,
       discarded results, the full-table rule, zone reset, core and formatter
       resets, and deadlock, at the smallest size where requests collide.
     - planned
   * - pipeline model
     - The admit and verify pipelines cycle by cycle with their tables,
       bypasses and stalls. The registered decision must equal that of a
       sequential model, and each memory port has at most one access per
       phase.
     - planned
