Run r09: first pass through the tree and routing
================================================

Inputs: commit ed7fa33, the frozen RTL of 9083f48 on the 2,650 x 2,038.46 um die,
built by ``make finish`` from an empty ``build/flow``.

Stages
------

==============  ========  ============================================================
stage           time      result
==============  ========  ============================================================
synthesis       94 s      65,036 logic cells, 17,222 flip-flops, 1,226 clock gates
global place    329 s
place           209 s     setup WNS -0.016 ns at ideal clocks (as r08)
clock tree      733 s     12,637 hold buffers for 13,945 endpoints at a 0.2 ns margin;
                          setup WNS -1.54 ns, TNS -7.20 ns, hold -0.07 ns after repair
global route    1,150 s   no overflow; setup WNS -0.46 ns, TNS -0.93 ns, hold -0.37 ns
detailed route  11,330 s  violations 88,431 / 36,782 / 33,973 / 3,905 / 559 / 324 /
                          238 / 198 / 152 / 85 / 52 / 52 / 52 / 25 / 0 over its passes;
                          then 102 antenna nets, 139 diodes, and a second round
==============  ========  ============================================================

Timing
------

The hold margin of 0.2 ns at the tree stage took the failing hold endpoints on
global-route parasitics from 2,004 (r08, margin 0.05 ns) to 122, but cost 12,637
delay cells, and setup at the tree stage fell to -1.54 ns on the candidate's head
slot (``cand_slot``), which the global-route repair brought back to -0.46 ns.
The remaining hold misses are chain inputs where the two flip-flops hang on
branches about 0.95 ns apart at the fast corner:

.. code-block:: text

   1.589    1.589   clock network delay (propagated)     launch, u_slot_manager.g_zone[112].out_q[3]
   2.540    2.540   clock network delay (propagated)     capture, u_verify.bitmap_q[0][23]
                    -0.375   slack (VIOLATED)

So the tree itself is the larger problem: the gated branches and the register
branch are balanced only to within about 0.9 ns, and the clock-gate enables
lose the branch below each gate.

Area
----

After global routing the standard cells cover 2,350,943 um2 in 117,694 cells
(13,268 hold buffers, 6,535 clock buffers), 58.9% of the core less macros and
keep-out. This figure sets the derived outline of the plan (2,770 um wide),
which run r10 uses.

Routing
-------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 33973.
   Viol/Layer      Metal2 Metal3 Metal4 Metal5
   Metal Spacing    10413    626    424    131
   Short            16484   2304   1824   1762

Detailed routing converged slowly in its first three passes, and almost all
of what was left after them was on Metal2, which carries every pin access above the cells and the SRAMs' pins
(which lie off the routing grid, DRT-0418). The first passes took about 22
minutes each on 8 threads. The fourth cut the count to 3,905, and passes of 5
to 10 minutes each took it to zero after 2 h 27 min:

.. code-block:: text

   [INFO DRT-0267] cpu time = 15:04:54, elapsed time = 02:26:48, memory = 7646.11 (MB), peak = 9150.95 (MB)
   [INFO ANT-0002] Found 102 net violations.
   [INFO GRT-0015] Inserted 139 diodes.

   Total wire length = 10,926,205 um   (Metal2 2,752,675, Metal3 3,765,708,
                                        Metal4 2,045,298, Metal5 2,362,523)
   Total number of vias = 944711

The antenna repair then started a second routing round, which also ended with
no router violation (``detail_route took 11330 s`` in all), leaving 6 antenna
nets. Fill, the final database and the GDS (158 MB, every cell merged)
followed in under a minute. The picture routed.png is this GDS.

Final database
--------------

From ``flow/report_final.tcl`` (slow corner, parasitics extracted with the
platform's rules, functional mode) and the own checks:

.. code-block:: text

   setup WNS -2.274 ns   TNS -154.637 ns   setup violating endpoints 377
   hold WNS -0.077 ns (slow corner)
   channel_A 61.5%   channel_B 66.3%   east_end 67.4%   utilization 58.8%

   u_ingest.u_zone_ram.u_macro           u_ingest.zone_q[23]                   slack 1.117 ns
   u_slot_manager.u_free_ram_0.u_macro   u_slot_manager.g_free[0].capture_q[8]  slack 0.875 ns
   u_slot_manager.u_free_ram_1.u_macro   u_slot_manager.g_free[1].capture_q[8]  slack 0.974 ns
   u_verify.u_bitmap_ram_0.u_macro       u_verify.bitmap_q[0][37]               slack 0.313 ns
   u_verify.u_bitmap_ram_1.u_macro       u_verify.bitmap_q[1][18]               slack 0.205 ns

   clock clk_core corner slow: 16757 register clock pins, insertion 2.454 to 3.911 ns, mean 2.961 ns, late-arrival spread 1.199 ns
   clock clk_fmt corner slow: 478 register clock pins, insertion 1.258 to 1.748 ns, mean 1.525 ns, late-arrival spread 0.357 ns

   FAIL utilization      58.8% of core less macros and keep-out (routed), allowed 51.5% to 54.5%
   FAIL scan_chains      8 chains (1 1 16 1 1 1 0 1 flip-flops), expected clk_core 7 clk_fmt 1

Setup is far worse on extracted parasitics than on the global-route estimate
(-0.46 ns), and the core tree's arrivals spread by 1.2 ns. The utilization
miss is expected on this die and is what the derived outline corrects. The
chain miss is in the check, not in the chains: its trace looks through
buffers only, and the tree stage's hold repair put delay cells
(``sg13g2_dlygate*``) on the chain paths, so every trace stops at the first
one. The SRAM report lists only the five single-port macros, because it
follows ``A_DOUT`` and the dual-port macros read on their B port. These
figures are the flow's own; the sign-off command had not judged this GDS
when the record was written.


Whole sign-off run
------------------

``signoff run signoff/wsb.toml`` on this final database (commit 507e581, the
configuration before the structure allowances and crossing entries) ran to its
verdict in 4,228 s, most of it in the DRC deck:

.. code-block:: text

   SIGNOFF FAIL wsb (not signed off): 10 passed; failed: gatesim, equiv, rtl, placement,
   macros, grid, routing, power, ir, drc, lvs, corners, parasitics; open: structure,
   crossings, antenna, slack, clocks, electrical, record

Every check in the failed list failed only on its pending row: the design passed
the check, and the row, written before the run, had to go. The misses:

==========================  ===========================================================
check                       r09 final database
==========================  ===========================================================
setup, func, slow           -3.103 ns, 922 of 36,268 endpoints, 480.4 ns in all
                            (finder_high_q[6] to cand_slot[1])
setup, other corners/modes  func typ +1.708, func fast +3.095, shift slow +2.805 ns
hold, func and shift        slow -0.070 ns (21 endpoints), typ -0.122 ns (5),
                            fast -0.228 ns (42), all at scan inputs (SCD)
electrical                  slow: 106 pins over slew (3.85 ns against 2.51), 68 over
                            capacitance (583 fF against 300); SRAM inputs over their
                            pin slew at typ and fast
clocks                      clock slew at typ: 13 of 17,222 pins, 655 ps against 150,
                            on a register hung on a level-7 trunk net of the core tree
antenna                     6 nets, ratio up to 415.65 against 200
structure, crossings        13 reserved outputs, 3 unread inputs and 869 crossings not
                            yet listed in the configuration
==========================  ===========================================================

Passed or within limits: DRC 0 violations, LVS, equivalence with the
synthesized netlist, RTL comparison, gate-level simulation of both netlists,
bench, coverage (lines 99.4%, branches 98.3%), mutants (96.7% and 95.0%),
routing (0 router violations), grid, macros, placement, SDC, exceptions and
constraints. Figures: power 115.7 mW (clock 43.3 mW, macros 22.2 mW) on the
bench workload, static IR drop 0.20% (2.4 mV) with the 36 TopMetal1 pin shapes
of each supply as ideal sources, wire length 10.93 m, 946,124 vias.

The slow-corner setup figure is 0.83 ns worse than the flow's own report,
because sign-off times the slow corner at 1.12 times the extracted
capacitance. Measured on this run, the flow's estimates read nets of 30 fF and
more 1.21 to 1.29 times short against extraction, and short nets long. This is
the cause of the gap between global route (-0.46 ns) and sign-off (-3.10 ns),
and is what the wire capacitance factor of r11 and the post-route repair stage
answer.
