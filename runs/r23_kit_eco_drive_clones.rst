r23: kit-update ECO with the trees' drive kept by clones (stopped)
==================================================================

Inputs: r19's final database, the updated kit, and the ECO stage of commit
5717308 with one change to the swap stage (``flow/kit_eco.tcl``): every clock
buffer that was a buf_16 or a buf_8 and drives more than one load became four
or two buf_4, each taking a cluster of its loads, before the slew-driven
splits. The change was tried because on r22's routed wires the clock trees
of buf_4 reached the registers much later than the frozen ones, and by
different amounts (below). Run by hand with the stage scripts at 8 threads;
it was stopped in its first repair round, and the change was not kept.

Clock arrivals against the frozen design
----------------------------------------

Latest arrival at each register clock pin, functional mode, slow corner, on
wires extracted with the updated rules (the frozen database too), in ns:

.. code-block:: text

   database           clock     arrivals         mean    shift from frozen: range, mean, sd
   r19 final          clk_core  2.956 to 3.745
   r22 routed         clk_core  4.384 to 6.253   4.909   1.276 to 2.514, 1.629, 0.123
   r23 routed         clk_core  4.281 to 6.065   4.670   1.102 to 2.325, 1.390, 0.109
   r19 final          clk_fmt   1.499 to 1.938
   r22 routed         clk_fmt   2.311 to 3.297   2.446   0.784 to 1.427, 0.899, 0.120
   r23 routed         clk_fmt   2.373 to 3.101   2.466   0.776 to 1.182, 0.919, 0.038

Stage by stage on one path (``clkbuf_1_1_0_clk_core_regs`` and below), a
buf_8 of the frozen tree took 0.15 to 0.20 ns, its buf_4 clone 0.22 to
0.28 ns on a load of the same size, and each buf_16 of the root's delay chain
0.11 ns against 0.16 to 0.17 ns for its buf_4. Most stages of the upper tree
drive a single load over a long wire, which clones cannot share. The clones
therefore took only 0.24 ns off the mean shift of clk_core, while they added
14,727 buf_4 (12,917 for buf_16, 1,810 for buf_8) and the clock nets of every
gated subtree to the routing (route stage 2,987 s against r22's, whose
detailed routing alone took 19 minutes).

Extracted result of the route stage
-----------------------------------

.. code-block:: text

   r23 routed: slow setup WNS 0.009 hold WNS -0.615 TNS -16.352
   r23 routed: typ  setup WNS 2.508 hold WNS -0.350
   r23 routed: fast setup WNS 3.477 hold WNS -0.164
   ECO_STATE setup 0.009 hold -0.615 slew 1 capacitance 1 fanout 2 antenna 135

Hold was worse than r22's (-0.406 ns) and the latest port register of
clk_core sat 1.263 ns after the clock's mean (r22: 1.024 ns, sign-off limit
0.5 ns). The run was stopped and the swap stage kept its r22 form; the port
registers are mended in the repair rounds instead (record r22, section
Repair rounds).
