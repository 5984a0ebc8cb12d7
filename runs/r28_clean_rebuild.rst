r28: the frozen design rebuilt from a clean checkout
===================================================

r26, the frozen design, was built in a clone whose stages up to placement
were kept by their hashes from r24's clean build (record
r26_fmt_synchronizer). r28 rebuilds it from nothing: a clone of commit
462d5af in a folder of its own, with an empty HOME, no build folder and the
lock folder beside it, ran ``make build/flow/final.gds`` at the Makefile's 8
threads, then ``make signoff-wsb`` (sign-off with ``--record`` and the
project's own checks). The clone was brought up to commit 766a14e before the
sign-off. The commits between change only the kit-update ECO's extraction,
its unit test, CI and the clock report, so every frozen stage stayed
"inputs unchanged".

Stage times (s), from ``build/flow/times.log``, on a machine that also ran a
sign-off run and a kit-update ECO:

.. code-block:: text

   synth 77, floorplan 7, scan_replace 4, pdn 2, global_place 443, place 142,
   cts 321, global_route 716, detail_route 2448, eco 2208, finish 33, gds 13

About 1.8 hours from RTL to GDS. The post-route repair's rounds repeat r26's:

.. code-block:: text

   eco.sh: round 1 input 8_route.odb:      setup 0.282 hold -0.414 slew 1 capacitance 0 fanout 13
   eco.sh: round 2 input 9_eco_round1.odb: setup 0.284 hold -0.021 slew 0 capacitance 0 fanout 1
   eco.sh: round 3 input 9_eco_round2.odb: setup 0.284 hold  0.019 slew 0 capacitance 0 fanout 0
   eco.sh: 9_eco_round2.odb meets its extraction; no further round

Against r26's files:

* ``final.def`` (placement, every wire and via, fill) and the final netlist
  ``final.v`` are equal byte for byte.
* The databases up to the tree (``6_cts.odb``) are equal byte for byte. The
  global-route database has the same size but other bytes, and so do the
  later databases and the GDS; the stage keys, which hash their inputs'
  contents, differ from detailed routing on for that reason. The synthesized
  netlist differs only in its ``src`` attributes, which name the clone's
  folder. The floorplan's key differs too, but its database does not.

So a clean checkout of the frozen flow gives r26's layout, with r26's
figures: densest 125 um window 75.7% after the tree and 76.4% final, hold
buffers 1,981 after the tree and 2,200 final (2,200 ``hold*`` instances in
r28's ``final.def``).

Sign-off and own checks
-----------------------

``make signoff-wsb`` in the same clone, with a sign-off run and a kit-update
ECO's checks beside it. The sign-off run ended after about 4,900 s, DRC
being the last check to end (at 4,853 s), and its lock check compared the
limits with the lock folder:

.. code-block:: text

   PASS  lock, design, size, placement, bench, structure, antenna, grid, crossings, equiv,
         mutants, macros, parasitics, electrical, corners, slack (39 of 39), gatesim,
         exceptions, constrained, clocks, coverage, sdc, power, routing, ir, rtl, lvs,
         drc (3 of 3, the kit's extra rules included), goals, faults
   N/A   frozen, rebuilt, levels, record (17 figures written to runs/signoff.csv)
   SIGNOFF PASS wsb: 30 passed; not applicable: frozen, rebuilt, levels, record

The 17 figures it wrote equal r26's rows of ``runs/signoff.csv`` to the last
digit (setup +0.283943 ns, hold +0.010857 ns, clock slew 79.439 ps, port skew
0.4175 ns), so the file did not change. The own checks that followed:

.. code-block:: text

   FAIL utilization      51.1% of core less macros and keep-out (routed), allowed 51.5% to 54.5%
   PASS keepout_cells, keepout_routing, pin_sides, macro_pin_edges, scan_chains (8 chains), routing_layers
   clock clk_core corner slow: 17786 register clock pins, insertion 2.581 to 3.629 ns, mean 3.034 ns, late-arrival spread 0.776 ns
   clock clk_fmt corner slow: 478 register clock pins, insertion 1.294 to 1.514 ns, mean 1.410 ns, late-arrival spread 0.083 ns
   clock-report: FAIL (clk_core skew and insertion; the fast corner is not run after a failing slow one)
   chain tracing: 18211 of 18211 flip-flops stitched, PASS; scan-sim: PASS (8 chains)
   xprop-sim: PASS (no control output unknown after reset)

The two failures are the open items of ``signoff/pending``
(``floorplan_utilization`` and ``clock_report``), with the figures of r26.
