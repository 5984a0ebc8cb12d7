Epsomite-WSB interface
======================

The write staging buffer manager (``wsb``) takes host write descriptors on
``clk_core``, stages each admitted write in a buffer slot, hands slots to the
disk formatter on ``clk_fmt`` and retires them when the formatter reports that
the adjacent-track check passed. This note gives everything that can be seen at
the ports. A testbench built from it alone must be able to check the block.

Ports
-----

Every stream is valid/ready. A transfer happens on a rising edge of the
stream's clock where both are high. A source never withdraws valid or changes
data before the transfer. The block's own outputs keep this rule too.

=====================  ====  =====  =========  ====  ==========================================
port                   dir   width  clock      edge  use
=====================  ====  =====  =========  ====  ==========================================
``clk_core``           in    1      (118 MHz)  N     core clock, 8.474 ns
``clk_fmt``            in    1      (90 MHz)   N     formatter clock, 11.111 ns, asynchronous
``rst_core_n``         in    1      clk_core   N     core reset, active low
``rst_fmt_n``          in    1      clk_fmt    N     formatter-side reset, active low
``host_desc_valid``    in    1      clk_core   W     descriptor or config packet
``host_desc_ready``    out   1      clk_core   W
``host_desc_data``     in    64     clk_core   W
``host_resp_valid``    out   1      clk_core   W     admit or config response
``host_resp_ready``    in    1      clk_core   W
``host_resp_data``     out   32     clk_core   W
``fmt_cmd_valid``      out   1      clk_fmt    E     drain command
``fmt_cmd_ready``      in    1      clk_fmt    E
``fmt_cmd_data``       out   64     clk_fmt    E
``fmt_chk_valid``      in    1      clk_fmt    E     adjacent-track check result
``fmt_chk_ready``      out   1      clk_fmt    E
``fmt_chk_data``       in    48     clk_fmt    E
``scan_en``            in    1      both       N     scan shift enable
``scan_mode``          in    1      both       N     test mode, bypasses the reset synchronizers
``scan_in``            in    8      both       N     chain inputs (7 core, 1 formatter)
``scan_out``           out   8      both       N     chain outputs
=====================  ====  =====  =========  ====  ==========================================

Both clocks run at their rated frequencies, with any phase between them.
Other frequencies are outside this specification. In functional use
``scan_en`` and ``scan_mode`` are held low. Chains 0 to 6
are clocked by ``clk_core`` and chain 7 by ``clk_fmt``. In the RTL the scan
outputs are driven low, and chains exist only in the netlist after stitching.

Descriptor
----------

``host_desc_data`` carries a write descriptor or a configuration packet,
selected by the type field. Sectors are 4 KiB.

=========  ======  ==========================================================
bits       field   meaning
=========  ======  ==========================================================
[63:62]    type    0 write, 1 configuration, 2 and 3 invalid
[61:54]    zone    zone number, 0 to 255
[53:38]    offset  first sector of the write within the zone
[37:32]    len_m1  length in sectors less one (1 to 64 sectors)
[31:12]    page    buffer page that holds the data, returned in the command
[11:4]     tag     returned in the response
[3:0]      rsvd    must be zero, otherwise the packet is invalid
=========  ======  ==========================================================

A configuration packet uses the same type, zone and tag fields:

=========  ======  ==================================================================
bits       field   meaning
=========  ======  ==================================================================
[63:62]    type    1
[61:54]    zone    zone of ``ZONE_RESET`` and ``ZONE_FINISH``, ignored otherwise
[53:51]    opcode  see below
[50:34]    value   operand of ``SET_CAPACITY`` and ``SET_TRACK``, ignored otherwise
[33:12]    rsvd    ignored
[11:4]     tag     returned in the response
[3:0]      rsvd    must be zero, otherwise the packet is invalid
=========  ======  ==================================================================

======  ================  ==============================================================
opcode  name              action
======  ================  ==============================================================
0       ``SET_CAPACITY``  zone capacity in sectors, 1 to 65536, for all zones
1       ``SET_TRACK``     ``sectors_per_track``, 0 to 1023 (value above 1023 is invalid)
2       ``ZONE_RESET``    write pointer to 0, zone open, when the zone is idle
3       ``ZONE_FINISH``   zone closed, when it holds no early write
4 to 7  (none)            invalid
======  ================  ==============================================================

A ``SET_CAPACITY`` value of 0 or above 65536 is invalid. After a core reset
the capacity is 65536 and ``sectors_per_track`` is 256, and every zone is open
with its write pointer at 0. A zone is idle when it has no slot waiting to be
drained, no slot issued and not yet retired (including rewrites) and no early
write. ``ZONE_RESET`` of a zone that is not idle and ``ZONE_FINISH`` of a zone
that holds an early write are answered ``CFG_BUSY`` and change nothing. An
early write whose gap is never written keeps its slot, so its zone refuses both
until a core reset. Configuration takes effect for every descriptor accepted
after the packet.

Response
--------

One response is returned for every descriptor and packet, in the order in
which they were accepted.

=========  ======  =========================================================
bits       field   meaning
=========  ======  =========================================================
[31:24]    tag     the descriptor's tag
[23:20]    status  see below
[19:10]    slot    slot number for ``ADMITTED`` and ``EARLY``, else 0
[9:0]      rsvd    0
=========  ======  =========================================================

======  ====================  ===============================================
status  name                  meaning
======  ====================  ===============================================
0       ``ADMITTED``          linked at the zone's chain tail
1       ``EARLY``             beyond the write pointer, held as the early write
2       ``REJ_STATE``         the zone is closed
3       ``REJ_POINTER``       starts below the write pointer, or at it and overlapping
                              the early write
4       ``REJ_BOUNDARY``      offset plus length exceeds the zone capacity
5       ``REJ_EARLY_BUSY``    beyond the write pointer while an early write is held,
                              whether or not it overlaps
6       ``REJ_HAZARD``        range meets a pending-rewrite entry of the zone
8       ``CFG_DONE``          configuration applied
9       ``CFG_BUSY``          configuration refused, nothing changed
15      ``INVALID``           bad type, opcode, value or reserved bits
======  ====================  ===============================================

Write decision
~~~~~~~~~~~~~~

Let ``L = len_m1 + 1`` and ``end = offset + L`` (17 bits). A zone holds its
write pointer ``WP``, its state (open or closed) and at most one early write
``E`` (offset ``E.offset``, length ``E.len``). A descriptor with type 2 or 3 or
with non-zero reserved bits is answered ``INVALID`` ahead of every rule below,
so a write with reserved bits to a closed zone is ``INVALID``. Otherwise the
first rule that applies gives the status:

#. zone closed: ``REJ_STATE``
#. ``end > capacity``: ``REJ_BOUNDARY``
#. ``offset < WP``, or ``offset == WP`` and ``E`` is held and ``end > E.offset``: ``REJ_POINTER``
#. the range meets a pending-rewrite entry of the zone (below): ``REJ_HAZARD``
#. ``offset > WP`` and ``E`` is held: ``REJ_EARLY_BUSY``
#. ``offset == WP``: ``ADMITTED``. ``WP`` becomes ``end``. If ``E`` is held and
   ``end == E.offset``, the early write is linked behind the new slot in the
   same step and ``WP`` becomes ``E.offset + E.len``.
#. otherwise (``offset > WP``): ``EARLY``. The write gets a slot and is held,
   not linked, until ``WP`` reaches it.

A descriptor that is refused changes no state. The slot number given for
``ADMITTED`` and ``EARLY`` is any slot that is free at the decision, and the
block chooses which.

Pending-rewrite entries
~~~~~~~~~~~~~~~~~~~~~~~

When a slot fails its check, the block records a pending-rewrite entry
``{zone, start = offset, guard_end = offset + L + sectors_per_track, slot}``,
using ``sectors_per_track`` at the time of the failure. A write of that zone
meets the entry when ``offset < guard_end`` and ``end > start``, that is when it
overlaps the failed range or starts less than one track after its end. The
entry is removed when the slot is released. A slot that fails again keeps its
entry. The table holds ``PRT_ENTRIES`` entries (24 in this design).

If a failure finds the table full, the slot gets no entry. ``host_desc_ready``
is then held low, from 24 core cycles after that failing last result at the
latest, until every slot that failed without an entry has been released. The check stream is never held for this. If such a slot fails again
while the table has room, it may get an entry or stay without one, and the
hold lasts until it is released either way.

Drain command
-------------

=========  ========  ======================================================
bits       field     meaning
=========  ========  ======================================================
[63:56]    zone
[55:40]    offset
[39:34]    len_m1
[33:14]    page
[13:4]     slot
[3]        rewrite   1 when the slot has been issued before
[2:0]      rsvd      0
=========  ========  ======================================================

Check result
------------

=========  ========  ======================================================
bits       field     meaning
=========  ========  ======================================================
[47:38]    slot      the command's slot, returned in every result
[37]       last      final result for this command
[36]       all_pass  every sector of the slot passed, half and mask ignored
[35]       half      0 for sectors 0 to 31, 1 for sectors 32 to 63
[34:3]     mask      bit i set: sector ``32*half + i`` of the slot passed
[2]        rewrite   the command's rewrite flag, echoed
[1:0]      rsvd      ignored
=========  ========  ======================================================

For each command the formatter sends either one result with ``last`` and
``all_pass`` set, or, when a sector failed, one result per half that the slot
covers (half 0 only for ``L <= 32``, half 0 then half 1 otherwise), with
``last`` set on the final one. The block writes each half mask into the slot's
sector bitmap. On the last result the slot passes if ``all_pass`` is set or if
every one of its ``L`` sectors is marked passed in the bitmap and the last mask.

Ordering
--------

Chains
~~~~~~

Each zone's admitted slots form a chain in offset order. The chain is
contiguous, because a slot is admitted only at ``WP``. Commands of one zone
are always issued in chain order, one slot at a time. Across zones the block
issues in C-SCAN order of the key ``{zone, offset}`` among the zones that are
in its 32-entry drain window at the time, so the order between zones is free
for the block to choose. A zone that leaves the window and enters it again
while it is still the zone issued last takes its place in the next sweep, as
a zone below the sweep does. A zone never has more than 31 commands issued whose
last result has not yet arrived, counting only results that the block still
acts on (below). The block need not reach 31. One zone alone can therefore
keep the rate of one slot every two core cycles only while the check latency
stays under 62 core cycles. The zone issued last goes on while its next slot
is linked, so another zone can wait for as long as the host keeps that chain
supplied.

Release and rewrite
~~~~~~~~~~~~~~~~~~~

Results come back in command order (see the integration notes), so the last
result of a zone that the block acts on always belongs to that zone's oldest
issued and unretired slot. Slots of one zone are therefore retired in offset
order.

* A slot that passes is released: its slot number returns to the free list and
  its pending-rewrite entry, if any, is removed.
* A slot S that fails is requeued. Because a rewrite of S damages up to one
  track after it, every later slot of the zone that was already issued is
  rewritten too. The zone's chain is rewound to S: the next commands of that
  zone are S, then every later slot of the chain in offset order, each with the
  rewrite flag set, and then the rest of the chain. The results of the zone's
  other commands that were already issued when S's last result arrived are
  discarded: they neither release nor requeue.
* A slot is never issued a second time while a last result of its earlier
  command is still to be acted on, so each result that the block acts on
  belongs to exactly one command.

Meeting points
~~~~~~~~~~~~~~

The block accepts a result at ``fmt_chk`` and a descriptor or packet at
``host_desc``. Where the table below gives a window of 24 core cycles, it runs
from the edge on which the last result was accepted to the edge on which the
descriptor or packet was accepted.

========================================================  ==========================================================
requests that meet                                        outcome
========================================================  ==========================================================
two descriptors of one zone, back to back                 in acceptance order, and the second sees the first's
                                                          update
a descriptor and a configuration packet of one zone       in acceptance order
descriptor and a pending-rewrite insert of its zone       The entry is seen if the failing last result came 24 or
                                                          more core cycles before the descriptor and not seen if it
                                                          came after it. In between the order is free.
descriptor and the removal of a pending-rewrite entry     The entry is not seen if the passing last result came 24
                                                          or more core cycles before the descriptor and is seen if
                                                          it came after it. In between the order is free.
an entry removal, then an insert on the next edge         The passing and the failing last result, of one zone, are
                                                          accepted on consecutive ``clk_fmt`` edges. A descriptor of
                                                          that zone accepted after the passing result, and before
                                                          the failing slot passes, that meets both entries is
                                                          answered ``REJ_HAZARD``. The block acts on results one at
                                                          a time in arrival order and never decides a descriptor
                                                          on the table as it stands between the two.
``ZONE_RESET`` and the release that leaves the zone idle  ``CFG_DONE`` if the passing last result came 24 or more
                                                          core cycles before the packet. Closer than that,
                                                          ``CFG_DONE`` and ``CFG_BUSY`` are both allowed.
``ZONE_RESET`` and a failing last result of the zone      the reset is refused while any slot of the zone is
                                                          unretired, so the failure always wins
admit linking behind a tail that is being drained         the new slot is issued after the tail, in chain order
release of slot S and an admit                            S is given only to a descriptor accepted after the last
                                                          result that releases S, otherwise free
two results of one slot (half 0, half 1)                  acted on in arrival order
new write and a rewind of its zone                        the new write is issued after all rewrites of the zone
``SET_TRACK`` and a failure                               The entry uses the value in force when the failure is
                                                          acted on. A ``SET_TRACK`` accepted from 8 core cycles
                                                          before to 24 core cycles after the failing last result
                                                          may or may not be used.
========================================================  ==========================================================

Flow control and rates
----------------------

* ``host_desc_ready`` is low while the core is in reset or initialising, while
  no slot is free, while slots that failed without a pending-rewrite entry are
  unreleased, and while the three-entry response queue could not hold the
  response. When none of these holds, ``host_desc_ready`` is high within 24
  core cycles, apart from the cycle after each transfer. Initialisation clears
  the memories and fills the free lists, and ``host_desc_ready`` stays low for
  at least 400 core cycles after ``rst_core_n`` rises (about 520 in this
  design).
* At most three descriptors and packets are accepted and not yet answered.
* Descriptors are accepted at most one every two core cycles.
* The admit latency of a descriptor or configuration packet is the edge on
  which the response is transferred, less the edge on which it was accepted,
  less one. It is at most 7 core cycles whenever ``host_resp_ready`` has been
  high from 8 cycles before the acceptance until the transfer.
* Sustained, one descriptor is admitted, one slot drained and one check
  result retired every two core cycles.
* ``fmt_chk_ready`` may go low when the check FIFO is full, never because of
  the pending-rewrite table.

Resets
------

Both resets are active low. Each is synchronized in its own domain for
assertion and release. The first edge of a domain's clock that samples its
reset low counts as the edge on which the reset is seen. From the fourth such
edge up to and including the second edge after the reset rises, ``host_desc_ready`` and
``host_resp_valid`` (core) or ``fmt_cmd_valid`` and ``fmt_chk_ready``
(formatter side) are low, and transfers on the first three edges may still
happen. In ``scan_mode`` the synchronizers are bypassed.

``rst_core_n`` must be held low for at least 8 ``clk_core`` periods
(67.8 ns). ``rst_fmt_n`` must be held low for at least 8 ``clk_fmt`` periods
(88.9 ns). The derivation is in *Epsomite-WSB plan*, section Resets.

Check results that the block has accepted but not yet acted on when either
reset acts are dropped.

``rst_core_n`` alone
  Clears all core state. The memories are re-initialised and every zone is
  open and empty afterwards. The formatter side is not reset. A command that
  ``fmt_cmd_valid`` is presenting stays valid until it is accepted. Commands
  queued for the formatter are dropped, but the formatter side sees the reset
  only after the crossing, so queued commands may still be presented up to
  4 core periods plus 4 formatter periods after ``rst_core_n`` falls. After
  that only the command already presented may appear. The block then sends no
  new command, and accepts and drops check results, until that held command
  and every command that the formatter accepted before the reset have returned
  their last results. ``fmt_chk_ready`` is high from 3 core plus 5 formatter
  periods after ``rst_core_n`` falls until those last results have returned,
  except for 3 core plus 8 formatter periods after ``rst_core_n`` rises.

``rst_fmt_n`` alone
  Resets the block's formatter side, and the formatter with it, so every
  command that was issued and not yet retired is lost. A last result accepted
  less than 24 core cycles before ``rst_fmt_n`` falls may be lost with its
  command, and its slot is then issued again as if the result had not arrived.
  An older result has been acted on. The host side keeps running. After
  release the block rewinds every zone to its oldest unretired slot and issues
  those slots again, in chain order and with the rewrite flag set, before
  anything newer of the same zone. A slot that was pushed toward the formatter
  but never presented at ``fmt_cmd_data`` may come back with either flag. A
  slot that was presented comes back with the flag set. A slot admitted 24
  core cycles or more after ``rst_fmt_n`` falls is issued with the flag
  clear. Recovery of all 256
  zones takes about 290 core cycles, during which no command is sent.

Both together
  Everything is cleared, including the clock-crossing FIFOs.

No port accepts a transfer while the logic behind it is in reset.
