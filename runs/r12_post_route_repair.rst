Run r12: post-route repair on r09's routed database
===================================================

Inputs: r09's routed database (``8_route.odb`` of commit ed7fa33, 2,650 um
die) and the post-route repair stage of commit c46fe16 (``flow/eco_extract.tcl``
and ``flow/eco.tcl``), then fill and GDS of the same commit, in the folder
``build/eco_r09b``, at 6 threads. It is the first run of the stage, on the only
routed database at hand while r11 routed.

Extraction
----------

``flow/eco_extract.tcl`` extracts the routed wires with the kit's rules and
scales the capacitance by 1.12 for the slow corner and 0.88 for the fast one,
as sign-off does. On r09 it reads sign-off's own slow-corner figures:

.. code-block:: text

   extracted 8_route.odb: setup WNS -3.103 TNS -480.390 hold WNS -0.183

Repair
------

.. code-block:: text

   [INFO RSZ-0034] Found 75 slew violations.
   [INFO RSZ-0036] Found 114 capacitance violations.
   [INFO RSZ-0038] Inserted 144 buffers in 206 nets.
   [INFO RSZ-0094] Found 867 endpoints with setup violations.
       final |  0 | 1022 |  0 |  0 | 306 | +0.2% | -1.242 | -655.7 | -76.3 | 233 | u_ingest.s3_zone_write$_DFF_PN0_/D
   [INFO RSZ-0051] Resized 1022 instances: 1022 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 67 hold buffers.
   ECO: 1063 instances added, resized or moved; 2337 routed nets lose their wires

Setup repair on the extracted wires takes the slow-corner WNS from -3.103 to
-1.242 ns and the endpoint TNS from -480.4 to -76.3 ns (867 to 233 endpoints),
by sizing and pin swaps alone. It inserts no buffer: with the extracted
parasitics kept, the buffering moves find no estimate for a new net and give
up (``RSZ-0075``). These are the repair's own figures; a net that it created
carries no wire parasitics until the next extraction.

Routing
-------

Global routing of the 2,337 stripped nets, with the routed nets as blockages,
took 4 min 46 s. Detailed routing went from 37,322 violations after its first
pass to 8,923, 8,380, 502, 112, 46, 16, 16, 1, 1, 1 and 0 in 54 min 54 s.
check_antennas then found 47 nets, and 93 diodes went in for a second round.
That round stopped before routing:

.. code-block:: text

   [ERROR DRT-0352] Input route guides are congested.
   Error: eco.tcl, 110 DRT-0352

The stage wrote its database only at its end, so the routed result was lost
with the error, after 1 h 25 min. The stage now writes ``9_eco.odb`` as soon
as the detailed router ends, runs the antenna round with congestion allowed,
and keeps the routed result, with the failure printed, if that round fails.

Second try, and its sign-off
----------------------------

r12 was run again with that change on the same extraction. Detailed routing
of the 2,337 nets again reached 0 violations (37,322 after the first pass, then
8,923, 8,380, 502, 112, 46, 16, 16, 1, 1, 1, 0). The antenna round found 47
nets and stopped as before:

.. code-block:: text

   [INFO ANT-0002] Found 47 net violations.
   ECO: antenna round FAILED (DRT-0352); 9_eco.odb holds the routed result without it

Fill, final database and GDS followed, and the whole sign-off run was started
on them (``signoff run signoff/wsb.toml -D flow=build/eco_r09b``). It ended
with the session after 17 checks; DRC, LVS, IR, power, clocks and the rest did
not run. Of those that did, setup and antennas are far worse than r09's:

.. code-block:: text

   OPEN  antenna      0 of 1 items passed, 108 s
           fail nets: 47 nets break an antenna rule: net71547 on Metal3 at u_verify.bitmap_q[0][52]$_DFF_P_/D (ratio 811.85, at most 200.00), ...
   OPEN  slack        35 of 39 items passed, 312 s
           fail setup/func/slow_1p08V_125C: -10.165 ns (at least 0), u_slot_manager.finder_high_q[10]$_DFF_P_/Q to u_slot_manager.cand_slot[4]$_DFFE_PP_/D; 1871 of 36268 endpoints miss, by 2032 ns in all
           fail setup/func/typ_1p20V_25C: -2.297 ns (at least 0), ...
           fail hold/func/fast_1p32V_m40C: -0.007076 ns (at least 0), ...

Hold improved (fast corner -0.228 to -0.007 ns) and equivalence, gate-level
simulation, structure, crossings and macros pass, but setup at the slow corner
went from -3.103 to -10.165 ns. The worst path shows why:

.. code-block:: text

     1  276.3755    4.8872    3.8640   10.7112 v _196319_/Y (sg13g2_nand4_1)
     1  112.6234    2.2832    3.1003   13.8115 ^ _196340_/Y (sg13g2_nor4_2)

``_196340_`` was resized from ``sg13g2_nor4_1`` to ``_2``. In r09 it stood at
(474.2, 404.5) um; after the stage it stood at (249.1, 332.6) um, 297 um away
by Manhattan distance, and the net from ``_196319_`` grew with it. The stage
had locked every unchanged cell around ``detailed_placement``, so a resized
cell that no longer fitted went to the nearest free sites, which on r09's
crowded rows (58.8% utilization) were hundreds of microns off. The stage now
leaves the other cells free, bounds the move to 60 by 16 um
(``detailed_placement -max_displacement``), legalizes without the bound if
that fails, and prints the largest move and the number of cells moved beyond
the reach. A bound of 20 by 8 um failed on r09 (``DPL-0036``, 91 cells without
a site). The antenna round's failure is not solved: 47 nets
stay over the ratio after the stage's rerouting.

Two earlier tries of the stage failed and shaped it:

* Incremental global routing (``global_route -start_incremental`` around the
  repair) ran its overflow iterations over the whole design for more than half
  an hour and was stopped.
* With the extraction in the same session, the detailed router stopped with
  ``DRT-1010`` (a non-orthogonal wire) on 51 nets, and, once those were
  stripped too, counted 1,882,093 violations at 80% of its first pass.
  Decoding the wires before and after ``extract_parasitics`` shows why: the
  extraction rewrites the order of every routed wire in the database. The
  extraction now runs in a session of its own, on an untouched copy.

Third try: bounded legalization, and the layer adjustments
----------------------------------------------------------

Commit d7cf597, on the same routed database and extraction. The repair's own
figures repeated the second try's (setup -3.103 to -1.242 ns, 144 buffers,
1,022 resized cells, 67 hold buffers). Legalization within 60 by 16 um failed
and the stage fell back to an unbounded one:

.. code-block:: text

   [ERROR DPL-0036] Detailed placement failed.
   ECO: legalization within 60 16 um failed (DPL-0036); legalizing without the bound
   ECO: largest move 174.8 um; 52 cells moved more than 76 um
   ECO: 4715 instances added, resized or moved; 7750 routed nets lose their wires

With the cells free to shift, 4,715 instances moved and 7,750 nets lost their
wires, against 2,337 in the second try. The global route of those nets then
ran its overflow iterations for more than three hours (17 rounds of up to
50 extra iterations were started),
and the session ended in them. The cause is the same commit's change of the
global-route layer adjustments to 0.65/0.5/0.15/0.15: r09 was routed with
0.35/0.3/0.1/0.1, and its standing wires already use more Metal2 and Metal3
than the higher adjustments leave (Metal2 139,074 resources in the
incremental grid, reduced by 67.97%). The flow is back at r09's figures
(record r14), and ``ROUTE_ADJUSTMENTS`` gives a repair the figures that its
database was routed with.

Fourth try: r09's own layer adjustments
---------------------------------------

The same stage on the same database, with ``ROUTE_ADJUSTMENTS`` set to the
0.35/0.3/0.1/0.1 that r09 was routed with (4 threads). Legalization within the
reach failed again and the fallback moved 4,687 cells (largest move 148.9 um,
47 cells beyond 76 um), so 7,713 nets lost their wires. Their global route
went through its overflow iterations and ended; detailed routing then went
56,820, 14,464, 13,144, 2,420, 1,282, 821, 481, 380, 335, 278, 161, 139
and 139 violations in its first thirteen passes, about 8 to 15 minutes each, and was
still routing when this record was written. It has no result yet. Nearly
three times as many nets as in the second try lose their wires once the other
cells may shift, which is the ECO room that review row R13 finds missing on
r09's die.
