r19: routed, repaired and signed off
====================================

The RTL of commit 269840d (split reads and central gate-enable predecode), the
floorplan with the die's centre free of macros, and the flow of commit e8ed619
through global routing (record r18_r19_new_rtl). Detailed routing ran from the
global-route database with ``make route`` at 8 threads. The post-route repair
ran in rounds, each from a fresh extraction. Fill, GDS and the whole sign-off
run with ``--record`` followed on the repaired database.

Detailed routing
----------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 49499.      (first pass)
   [INFO DRT-0199]   Number of violations = 17941.
   [INFO DRT-0199]   Number of violations = 15377.
   [INFO DRT-0199]   Number of violations = 229.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 67 net violations.
   [INFO ANT-0002] Found 5 net violations.              (after the diode round)
   detail_route took 2675 s

The router reached 0 violations in 30 minutes, and the antenna round with its
second routing took another 14 (r16: 62 minutes, r17: 81 minutes under load).
The five antenna nets left were repaired by the first repair round.

Post-route repair in rounds
---------------------------

The first post-route repair of r17 closed at +0.028 ns by its own figures,
and sign-off read -0.691 ns on the same database. The flow's extraction of
r17's final database gives exactly sign-off's figures (-0.691 ns, TNS
-12.98 ns, the same 4 capacitance pins), so the gap was the repair's view of
its own changes. With the extracted parasitics read and no parasitics source
set, every net that the repair creates or changes carries no wire at all. The
stage now estimates every net from its placement before it reads the
extracted files, so that changed nets are estimated and the others keep their
extraction, and ``flow/eco.sh`` runs rounds that each start from a fresh
extraction until one meets setup, hold, slew, capacitance and fanout.

Two faults showed up in the rounds and were fixed in ``flow/eco.tcl``:

* The zone table's ``A_MEN`` input stayed at 0.85 ns of slew against 0.60 ns
  through the first round: a ``sg13g2_buf_2`` drives 0.193 pF of detoured
  wire, and ``repair_design`` judges a net it has touched by its placement
  estimate. Each SRAM input still over its limit now gets a ``sg13g2_buf_4``
  of its own, just outside the macro's halo.
* Two host registers (``u_ingest.packet[21]`` and ``[23]``) sat 0.534 ns after
  the mean clock arrival of clk_core at the slow corner, against 0.5 ns for
  registers on port paths. Their leaf hangs below a ``sg13g2_buf_8`` that
  drives 0.30 pF of clock wire with a 0.239 ns edge. For every port register
  more than 0.45 ns late, the buffer with the slowest edge on its clock path
  now becomes a ``sg13g2_buf_16``, at most three times.

Rounds 1 and 2 ran by ``make eco`` with the repair script of commit a3c6232,
which has neither step. Round 2 ended in a Tcl error after its routed database
was written, because ``flow/eco.tcl`` was edited while the round was still
reading it, and ``make eco`` stopped there. Round 3 ran from round 2's
database with the script of commit 6bf8453, by the same commands that
``flow/eco.sh`` gives a round, and the later stages were run with
``make -o build/flow_r19/9_eco.odb``. A rebuild by ``make`` runs every round
with the final script.

.. code-block:: text

   ECO_STATE setup 0.283 hold -0.403 slew 2 capacitance 0 fanout 13   (routed)
   ECO: 1 output ports get a buffer: {scan_out[6]}
   ECO: 409 instances added, resized or moved; 604 routed nets lose their wires
   ECO_STATE setup 0.092 hold 0.010 slew 2 capacitance 0 fanout 1     (after round 1)
   ECO: 3 instances added, resized or moved; 3 routed nets lose their wires
   ECO_STATE setup 0.092 hold 0.018 slew 2 capacitance 0 fanout 0     (after round 2)
   ECO: buffer eco_slew_1 for u_ingest.u_zone_ram.u_macro/A_MEN
   ECO: u_ingest.packet[21]$_DFFE_PP_/CLK 0.561 ns after the mean; clkbuf_4_4_1_clk_core_regs (0.239 ns edge) becomes sg13g2_buf_16
   ECO: u_ingest.packet[21]$_DFFE_PP_/CLK 0.456 ns after the mean; clkbuf_2_1_1_clk_core_regs (0.161 ns edge) becomes sg13g2_buf_16
   ECO: 20 instances added, resized or moved; 25 routed nets lose their wires
   ECO_STATE setup 0.092 hold 0.016 slew 0 capacitance 0 fanout 0     (after round 3)

The arrivals in the port-register step include the 5% late derate, so
0.561 ns there is sign-off's 0.534 ns. The fanout counts of the flow include
antenna diodes, which sign-off sets aside. Each round took 19 to 24 minutes
with its extraction, most of it in the router's first passes. The largest
legalization move was 12.9 um.

Sign-off
--------

The whole run, ``signoff run signoff/wsb.toml -D flow=build/flow_r19
--record -j 10``, took 106 minutes, DRC 97 of them:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 323 s
   PASS  slack        39 of 39 items passed, 327 s
   PASS  clocks       16 of 16 items passed, 540 s
   PASS  gatesim      24 of 24 items passed, 638 s
   PASS  lvs          13 of 13 items passed, 1280 s
   PASS  drc          3 of 3 items passed, 5807 s
   figures: ... power_mw=113.78 period_ns=8.474 setup_slack_ns=0.091929 hold_slack_ns=0.005671 ...
   SIGNOFF PASS wsb: 30 passed; not applicable: frozen, rebuilt, levels, record

==============================  ======================  ======================
sign-off figure                 r16 (whole run)         r19 (whole run)
==============================  ======================  ======================
setup, func slow                -0.748 ns, 238 eps      +0.092 ns, none
setup, func typ / fast          met                     +2.616 / +3.457 ns
hold, worst corner              +0.004 ns               +0.006 ns (fast)
slew / capacitance pins         5 / 8                   0 / 0
port buffers                    met                     met
clock slew, typ                 met                     79.6 ps
port skew clk_core, slow        0.544 ns                0.396 ns
antenna nets, DRC, LVS          0, clean, match         0, clean, match
IR drop VSS / VDD               met                     0.19% / 0.18%
power, bench workload           104.9 mW                113.8 mW
wire length                     10.78 m                 8.59 m
==============================  ======================  ======================

The worst setup path runs from ``u_drain.winner`` into a drain window entry,
and the worst hold path from a zone's discard count into the lookup's partial
read at the fast corner. Before the sign-off run, a run of the timing
groups on round 2's database (``--only slack,electrical,clocks``) found the
two faults that round 3 fixed: the zone table's input slew and the port skew
of 0.534 ns. Setup has 0.092 ns of margin, well short of the 0.3 ns that the
capacitance rise of the kit update would need (on r17 the rise alone cost
0.65 ns).

Own checks on the final database
--------------------------------

.. code-block:: text

   FAIL utilization      51.1% of core less macros and keep-out (routed), allowed 51.5% to 54.5%
   PASS keepout_cells    0 instances and 0 rows in the keep-out
   PASS pin_sides        238 pins, host_ west, fmt_ east below the keep-out, clocks resets scan north of the core west of the keep-out; wrong:
   PASS macro_pin_edges  9 macros, pin edge facing rows beyond the halo; wrong:
   PASS scan_chains      8 chains (2536 2536 2536 2536 2536 2536 2537 458 flip-flops), expected clk_core 7 clk_fmt 1;
   PASS routing_layers   signal top layer Metal5 (allowed Metal5), 0 pins above it, 0 TopMetal2 shapes
   INFO channel_density  channel_A 53.1%, channel_B 53.8%, centre 55.5% (target about 65.0%)
   clock clk_core corner slow: 17786 register clock pins, insertion 2.490 to 3.464 ns, mean 2.926 ns, late-arrival spread 0.712 ns
   clock clk_fmt corner slow: 478 register clock pins, insertion 1.248 to 1.764 ns, mean 1.357 ns, late-arrival spread 0.384 ns
   chain tracing: 18211 of 18211 flip-flops stitched, PASS
   scan-sim: PASS after 127 s
   xprop-sim: PASS after 3 s

The routed utilization is 51.1%, under the 53% for which the outline was
derived from r09. r09 carried 13,268 hold buffers after global routing; r19
carries 2,147 (1,986 from the tree stage), since the fixes of N7 to N9 and the
smaller tree removed most of the hold repair. The outline is locked, so the
check's miss stands in ``signoff/pending``. The clock trees meet sign-off's
clock slew and port skew but miss the project's own targets on the routed
wires: clk_core's insertion ends at 3.464 ns against 2.5 ns and its spread is
0.712 ns against 0.30 ns; clk_fmt spreads 0.384 ns against 0.20 ns.

Stage times
-----------

==================  ==========  =========
stage               time        threads
==================  ==========  =========
synthesis           137 s       4
floorplan to grid   20 s        4
global placement    817 s       4
placement           296 s       4
clock tree          783 s       4
global route        1,383 s     4
detailed route      2,675 s     8
repair, 3 rounds    about 65 min  8
finish and GDS      52 s        8
==================  ==========  =========

About 2.8 hours from synthesis to GDS, on a machine shared with other runs.
The whole sign-off run took 106 minutes at 10 cores.

Hand-off views
--------------

``make views-flow FLOW_DIR=build/flow_r19`` built the GDS, LEF abstract,
netlists, Liberty and SPEF per corner and SDC per mode in 514 s at 2 threads,
and their check passed. A flat timing run of the slow views gave setup
+0.092 ns and hold +0.167 ns, sign-off's slow-corner figures. The abstract's
obstructions start 10.71 um above the die's south edge, so that strip is open
on every layer (*Epsomite-WSB integration notes*).

Not run
-------

The kit-update ECO was not run on this database in this record.
