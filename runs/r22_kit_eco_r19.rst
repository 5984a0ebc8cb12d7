r22: kit-update ECO on r19's signed-off database
================================================

Inputs: r19's final database (record r19_routed_signoff), the updated kit
from ``make kit`` and the ECO stage of commit 2bdf061 (the kept-wire swaps and
clock clones of record r21). ``make kit-eco FLOW_DIR=build/flow_r19
ECO_DIR=build/eco_r19`` at 8 threads. Routing was still running when this
record was written, so it has no routed, extracted or signed-off figure.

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

Open
----

Routing, the repair on extracted wires that record r21 found missing, fill,
GDS and the sign-off run of ``wsb_eco`` are not part of this record.
