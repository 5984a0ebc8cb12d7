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
detailed route  8,808 s   violations 88,431 / 36,782 / 33,973 / 3,905 / 559 / 324 /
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

The antenna repair then started a second routing round, which was still
running when this record was written, so no final database, GDS or sign-off
figure comes from r09 yet.
