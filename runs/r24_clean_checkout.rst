r24: both databases rebuilt from a clean checkout
=================================================

A clone of commit 0800f7e in a folder of its own, with an empty HOME and no
build folder, ran ``make finish`` at the Makefile's 8 threads: synthesis to
the frozen design's GDS, every post-route repair round with the final repair
script. The same clone, brought up to later commits that change only the
kit-update ECO, the Makefile's sign-off targets and records, then ran the
frozen design's sign-off, its own checks and views, and ``make signoff-eco``
(the ECO and its sign-off). Every frozen stage stayed "inputs unchanged"
through those updates, since no input of theirs changed.

Frozen design
-------------

Stage times (s), from ``build/flow/times.log``:

.. code-block:: text

   synth 85, floorplan 6, scan_replace 4, pdn 3, global_place 498, place 151,
   cts 324, global_route 678, detail_route 2422, eco 3646, finish 33, gds 14

About 2.2 hours from RTL to GDS. The routed database before repair gave
exactly r19's figures (``ECO_STATE setup 0.283 hold -0.403 slew 2
capacitance 0 fanout 13``), so the stages through detailed routing repeat at
a fixed thread count. The repair rounds, each on a fresh extraction:

.. code-block:: text

   eco.sh: round 1 input 8_route.odb:       setup 0.283 hold -0.403 slew 2 capacitance 0 fanout 13
   eco.sh: round 2 input 9_eco_round1.odb:  setup 0.099 hold -0.010 slew 0 capacitance 0 fanout 1
   eco.sh: round 3 input 9_eco_round2.odb:  setup 0.099 hold  0.018 slew 0 capacitance 0 fanout 1
   eco.sh: round 4 input 9_eco_round3.odb:  setup 0.099 hold  0.018 slew 0 capacitance 0 fanout 0
   eco.sh: 9_eco_round3.odb meets its extraction; no further round

r19's rounds 1 and 2 ran an earlier repair script; here every round ran the
final one, and the result differs from r19 by a few picoseconds.

Sign-off of the frozen design
-----------------------------

``signoff run signoff/wsb.toml -D flow=build/flow --record``, the frozen half
of ``make signoff``. It was started by a dry run of ``make signoff``, which
executes the recipe lines that call make; its own checks were then run on
their own with ``make -k``. The run took 6,000 s (DRC 5,997 s) beside the ECO
build and printed ``SIGNOFF PASS wsb: 30 passed; not applicable: frozen,
rebuilt, levels, record``.

.. code-block:: text

   setup/func  slow +0.0995 ns (u_drain.winner[28] to u_drain.g_entry[22].next_q[9])
               typ  +2.631 ns, fast +3.471 ns; shift mode slow +3.349 ns
   hold/func   fast +0.0136 ns (u_slot_manager.g_zone[229].discard_q[0] to lookup_part_discard_q[1][30])
               typ  +0.086 ns, slow +0.167 ns
   electrical  0 slew, capacitance and fanout pins at every corner; worst capacitance
               place59484/X 287.3 fF of 300 at slow
   clocks      clock slew 79.3 ps at typ; port skew clk_core 0.365 ns, clk_fmt 0.235 ns (slow)
   routing     0 opens, 0 shorts, 0 rule violations; antenna 0 nets; DRC 862 rules clean; LVS match
   equiv, rtl  18,251 and 18,237 registers proved; gate simulation of 12 runs on both netlists
   ir          VSS 0.188 %, VDD 0.184 % (est.: SRAM grids as abstracts)
   power       113.8 mW (test=workload, typ), clock 38.1 mW
   size        73,284 logic cells, 117,746 placed instances, cell area 2.286 mm2, wire 8.59 m

The figures are in ``runs/signoff.csv``.

Own checks on the final database:

.. code-block:: text

   make check-final   FAIL utilization 51.1% (allowed 51.5% to 54.5%); keep-out, pin sides,
                      macro pin edges, scan chains, routing layers PASS
   make clock-report  clk_core 2.490 to 3.431 ns, spread 0.679 ns (targets 2.5 and 0.30) FAIL;
                      clk_fmt 1.248 to 1.764 ns, spread 0.384 ns (target 0.20) FAIL
   make scan-sim-final  18,211 of 18,211 flip-flops stitched, all 8 chains shift back in order, PASS
   make xprop-sim     PASS
   make views-flow    all views written, check PASS (Liberty 105 to 112 s a corner)
