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

Kit-update ECO of r24
---------------------

``make signoff-eco SIGNOFF_ARGS="--record -j 6"`` in the same clone, at the
Makefile's 8 threads. The frozen stages and ``make kit`` were kept ("inputs
unchanged"). Stage times: extraction 393 s, swaps 770 s, route 2,474 s.

The capacitance rise on r24's frozen wires, and the swaps:

.. code-block:: text

   extracted final.odb with platforms/IHP_rcx_patterns.rules: slow setup WNS  0.099 hold WNS 0.167
   extracted final.odb with platforms/IHP_rcx_patterns.rules: fast setup WNS  3.528 hold WNS 0.018
   extracted final.odb with kit/IHP_rcx_patterns.rules:       slow setup WNS -0.402 TNS -9.935 hold WNS 0.153
   extracted final.odb with kit/IHP_rcx_patterns.rules:       fast setup WNS  3.484 hold WNS 0.010
   banned before total 27215
   kit ECO: swapped   5127 sg13g2_buf_16 -> sg13g2_buf_4
   kit ECO: swapped   3906 sg13g2_buf_8 -> sg13g2_buf_4
   kit ECO: swapped      9 sg13g2_inv_16, sg13g2_inv_8 -> sg13g2_inv_4
   kit ECO: swapped  18133 sg13g2_sdfrbpq_1 -> sg13g2_sdfrbpq_2
   kit ECO: swapped     40 sg13g2_dfrbpq_1 -> sg13g2_dfrbpq_2
   kit ECO: 36108 of 116613 routed nets lose their wires (742 with other pins, 35366 with a landing lost)

The route stage routed them to 0 violations; its antenna round left 4 of 130
nets. The repair rounds, each row from the extraction at the start of the
round:

.. code-block:: text

   round  input                setup   hold    slew cap fanout antenna  moves  hold buffers  nets rerouted
   1      kit_eco_routed.odb   +0.067  -0.573  0    3   22     4        15     281           2,271
   2      kit_eco_repair1.odb  -0.187  -0.148  0    1   0      1        6      33            432
   3      kit_eco_repair2.odb  -0.087  -0.104  0    0   3      0        0      9             413

No clock net was over 150 ps at the typical corner in any round (worst
0.147 ns). Each round's moves of port-register leaf buffers cost setup and
hold that the next round found and repaired, which is why the last round now
moves only registers over 0.48 ns.

Round 1 ran the repair script of commit 87f54a7. Two changes were committed
while the stage ran and were read by the later rounds: a buf_4 for an output
over its capacitance limit that has no larger allowed drive (commit 53ccf02,
rounds 2 and 3; round 1 had left ``hold65267``, a delay cell, over its limit)
and moves only over 0.48 ns in the last round (commit a1cf5c0, round 3). The
stage's hash therefore belongs to 87f54a7, and make runs the stage again from
the routed database in this checkout.

The extraction after the third round (the stage's last word):

.. code-block:: text

   kit_eco_repair.sh: round 4 input kit_eco_repair3.odb: setup -0.075 hold -0.025 slew 0
     capacitance 0 fanout 1 antenna 0 clock nets over 150 ps at typ 0
   kit_eco_repair.sh: 3 rounds done; kit_eco_repair3.odb is the result

The third round closed at setup +0.029 ns and hold +0.033 ns by its own
figures, with its 9 hold buffers and 242 changed cells estimated; the wires
read 0.1 ns worse. Three rounds are not enough, and the rounds now run up to
five (``ECO_ROUNDS``). The repair stage took 5,028 s, finish 35 s, GDS 14 s.

Own checks of the ECO database, run beside its sign-off:

.. code-block:: text

   make check-banned            PASS banned cells: none of 9 masters is used (database and netlist)
   make check-banned-negative   the frozen database fails on 6 masters (5,127 buf_16, 3,906 buf_8,
                                40 dfrbpq_1, 18,133 sdfrbpq_1, 3 inv_16, 6 inv_8): rejected, PASS
   make check-frozen-layout     PASS macros and supply wiring equal the frozen database's

At landing, the sign-off run of ``make signoff-eco`` on the three-round
database had passed lock, design, size, structure, placement, antenna, bench,
equivalence with the frozen synthesized netlist (``equiv``), grid, crossings,
parasitics, electrical (0 slew, capacitance and fanout pins), corners and
frozen, had failed slack, and was still running (clocks, routing, DRC, LVS
and the rest):

.. code-block:: text

   FAIL  slack  34 of 39 items passed
     setup/func/slow: -0.0753 ns, u_slot_manager.busy_zone_1q[7] to u_hazard.range_match_q[20]; 3 of 38325 endpoints
     hold/func/slow:  -0.0253 ns, u_ingest.s3_response[18] to u_ingest.s2_bypass_entry[7]/SCD; 1 endpoint
     hold/func/fast:  -0.0069 ns, u_ingest.decide_offset[12] to u_ingest.s3_entry[18]; 4 endpoints
     (the shift mode fails on the same hold paths)
   PASS  frozen 8 of 8 items (with the note that nothing fails under the tool row wsb_eco:frozen) Two more repair rounds on the same database (``build/eco_r24b``,
``ECO_ROUNDS=2``) and ``make views-eco`` were running too. No ECO figure in
this record comes from a finished sign-off run.

Release
-------

``signoff run signoff/wsb.toml -D flow=build/flow --release`` on r24 gave
``SIGNOFF PASS wsb: 31 passed; not applicable: frozen, rebuilt, levels``
(the record check compared the 19 figures with ``runs/signoff.csv``). The same
for ``wsb_eco`` has not been run, since its database is not signed off, so
release 1.0 is not made.

Density, hold buffers and clock arrivals
----------------------------------------

Measured afterwards on the same databases. The densest 125 um windows
(``scripts/window_density.tcl``, cell area over row area, fill left out) and
the hold buffers (cells named ``hold*``, all of them ``sg13g2_dlygate*``):

.. code-block:: text

   database                    densest window                 windows over 80%   hold buffers
   6_cts.odb (after the tree)  75.7% (x 750-875, y 1125-1250)  0 of 276           1,986
   9_eco.odb (after repair)    76.4% (same window)             0 of 276           2,174
   final.odb                   76.4%                           0 of 276           2,174

The clock report now also groups the late arrivals by the driver of each
register's clock pin (``make clock-report``, slow corner, extracted wires):

.. code-block:: text

   clock clk_core tree: 17426 register clock pins, late arrival 2.752 to 3.429 ns, median 3.078 ns, spread 0.677 ns
   clock clk_core trunk_register: 347 register clock pins, late arrival 3.026 to 3.431 ns, median 3.228 ns, spread 0.404 ns
   clock clk_core other: 13 register clock pins, late arrival 2.780 to 3.157 ns, median 3.078 ns, spread 0.376 ns
   clock clk_fmt tree: 470 register clock pins, late arrival 1.380 to 1.487 ns, median 1.410 ns, spread 0.107 ns
   clock clk_fmt trunk_register: 6 register clock pins, late arrival 1.640 to 1.658 ns, median 1.654 ns, spread 0.017 ns
   clock clk_fmt other: 2 register clock pins, late arrival 1.709 to 1.764 ns, median 1.764 ns, spread 0.054 ns

The clk_fmt tree meets its 0.20 ns target on the registers that its leaf
buffers clock (0.107 ns), and the miss comes from eight registers with one
cause. The placer puts the clk_fmt reset synchronizer (``u_fmt_rst.u_sync``,
two flops) near ``rst_fmt_n`` on the north edge, about 900 um west of the
rest of the domain. The tree builder clustered each of its flops into a leaf
of three registers beside the bridge (``clknet_5_18__leaf_clk_fmt_regs`` and
``clknet_5_2__leaf_clk_fmt_regs``), and ``-repair_clock_nets`` gave each of
those leaves a long-wire buffer (``wire61260`` and ``wire61261``, 1.709 and
1.764 ns). The tree stage's step for registers on trunk nets then took these
leaves for trunk nets, since a buffer hangs on them, and gave the six other
registers a buffer of their own, one level deeper than every other leaf
(1.640 to 1.658 ns). clk_core is spread through its whole tree (1st to 99th
percentile 2.849 to 3.305 ns), so its skew needs a tree of another
structure, and its insertion is the limit of design review row R17.
