r22: kit-update ECO on r19's signed-off database
================================================

Inputs: r19's final database (record r19_routed_signoff), the updated kit
from ``make kit`` and the ECO stage of commit 2bdf061 (the kept-wire swaps and
clock clones of record r21). ``make kit-eco FLOW_DIR=build/flow_r19
ECO_DIR=build/eco_r19`` at 8 threads ran the extraction, the swaps and the
route stage; the session ended in the route stage's antenna round, after the
routed database was written. The repair rounds (``flow/kit_eco_repair.sh``,
written for this run) then ran by hand on that routed database, at 8 threads
for the first rounds and 4 for the last two. No fill, GDS or sign-off run was
made of r22: the ECO of the release is rebuilt from a clean checkout.

The capacitance rise on the frozen wires
----------------------------------------

.. code-block:: text

   extracted final.odb with platforms/IHP_rcx_patterns.rules: slow setup WNS 0.092 TNS 0.000 hold WNS 0.167 TNS 0.000
   extracted final.odb with platforms/IHP_rcx_patterns.rules: fast setup WNS 3.516 TNS 0.000 hold WNS 0.016 TNS 0.000
   extracted final.odb with kit/IHP_rcx_patterns.rules: slow setup WNS -0.411 TNS -8.904 hold WNS 0.153 TNS 0.000
   extracted final.odb with kit/IHP_rcx_patterns.rules: fast setup WNS 3.470 TNS 0.000 hold WNS 0.006 TNS 0.000

The platform's figures equal sign-off's for r19 at the slow corner. The rise
of 12% on Metal1 to Metal5 costs 0.50 ns of setup at the slow corner (r17:
0.65 ns), so the 0.092 ns that r19 keeps is not enough, and the ECO must
repair about 9 ns of TNS besides what the swaps cost.

Swaps and clock repair
----------------------

.. code-block:: text

   kit ECO: swapped   3906 sg13g2_buf_8 -> sg13g2_buf_4
   kit ECO: swapped   5127 sg13g2_buf_16 -> sg13g2_buf_4
   kit ECO: swapped  18133 sg13g2_sdfrbpq_1 -> sg13g2_sdfrbpq_2
   kit ECO:  11844 wider flip-flops placed east
   kit ECO:   5327 wider flip-flops placed shift
   kit ECO: 15021 cells away from their place, largest move 45.5 um, 0 beyond 52 um
   kit ECO after swaps, estimated: slow setup WNS -2.266 TNS -1137.348 hold WNS -0.322 TNS -29.535
   kit ECO clock: 256 cells added
   kit ECO clock pins after repair, estimated: 18277 register clock pins, worst slew 0.385 ns, 3 nets over 0.200 ns
   kit ECO: 36067 of 116587 routed nets lose their wires (728 with other pins, 35339 with a landing lost)

The extraction took 371 s and the swap stage 569 s. As on r17, about a third
of the routed nets lose their wires, nearly all for a Via1 landing that the
wider flip-flop or the smaller buffer no longer covers.

Route stage
-----------

The stripped nets routed to 0 violations in 19 minutes of detailed routing;
check_antennas then found 132 nets, and the session ended while their round
ran. Extracted with the updated rules:

.. code-block:: text

   extracted kit_eco_routed.odb: slow setup WNS -0.001 TNS -0.001 hold WNS -0.406 TNS -27.602
   extracted kit_eco_routed.odb: typ  setup WNS  2.554            hold WNS -0.258
   extracted kit_eco_routed.odb: fast setup WNS  3.481            hold WNS -0.179
   clock pins at typ: 18277 register clock pins, worst slew 0.131 ns, 0 nets over 0.150 ns

Setup is met on the wires, where the placement stage's estimate read
-0.411 ns: the estimates of the updated RC are pessimistic for this block.
The hold misses (198 endpoints at slow, 268 at fast) come from the trees: the
buf_4 that replace the buf_16 and buf_8 of the trees slow each stage, by
different amounts, so the clock arrivals moved 1.28 to 2.51 ns later for
clk_core (record r23 gives the figures and the attempt to keep the drive).
The worst path launches behind a zone's clock gate and captures through the
register tree, 1.04 ns later.

Repair rounds
-------------

The first round stopped at its first sizing move with signal 11 in the global
router's net callback. The same happened in probes on r19's own routed and
final databases, with the platform's kit, while the frozen flow's rounds had
not met it; the cause was not found. Starting the incremental global route
before the repair (4 s) avoids it, and its end routes the nets that the round
changed. Each round's input, extracted with the updated rules:

.. code-block:: text

   round input          setup   hold    slew cap fanout antenna clock nets > 150 ps (typ)
   routed               -0.001  -0.406  0    1   0      132     0
   round 1 output       -0.034  -0.080  0    1   20     5       1 (0.183 ns)
   round 2 output       +0.034  +0.018  0    1   1      0       1 (0.170 ns)
   round 3 output       +0.040  +0.013  0    1   0      0       0 (worst 0.132 ns)

Round 1 inserted 19 hold buffers and routed 1,852 nets again; its fanout
misses came from its own repair and went in round 2. The clock net that stayed
over the target has two loads, the clk_fmt root's, and splitting it between
clones twice did not help, since its wire, not its load, sets the slew: a net
of one or two loads now gets a repeater instead.

Sign-off's port skew would have failed. Measured as sign-off does (each port
register's clock arrival against the mean over the clock's registers, slow
corner), the frozen database gives 0.455 ns on these rules and r22's first
round 1.024 ns for clk_core (``u_ingest.packet[21]``, 16 port registers over
0.40 ns) and 0.480 ns for clk_fmt. The frozen flow mends such a register with
a buf_16, which the update bans. The repair round now feeds the leaf buffer of
each late port register from a net higher up its clock path. Run on the third
round's output (``build/eco_r22b``), it moved 14 leaf buffers up two stages
each (0.45 to 0.85 ns), removed 5 buffers left without a load, and repaired
the hold this cost with 17 buffers. Extracted again:

.. code-block:: text

   extracted: slow setup WNS -0.123 TNS -1.389 hold WNS -0.145 TNS -2.151
   extracted: fast setup WNS  3.220            hold WNS -0.029
   port skew: clk_core 0.415 ns (2 registers over 0.40), clk_fmt 0.531 ns

The moves load the nets they join, which slows those nets' other branches
(``u_bridge.fmt_up`` went from under 0.40 to 0.531 ns), and the round repairs
on the old extraction of the changed nets, so setup and hold are missed until
the next round.

Open
----

Fill, GDS and the sign-off run of ``wsb_eco`` are not part of this record.
