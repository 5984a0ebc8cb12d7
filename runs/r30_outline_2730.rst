r30: the frozen design on the 2,730 x 2,100 um outline
=====================================================

The routed design of the frozen RTL (r26) filled 51.1% of the first derived
outline, against 53%, because that outline came from r09 and its 13,268 hold
buffers. The outline is now derived from r26's routed cells (*Epsomite-WSB
plan*, section Outline and width): 2,730 x 2,100 um, 4,313,510 um2 of core
less macros and keep-out, 53.0% with r26's 2.285 mm2. The north row then has
no room for three macros and the north pins, so link b1 moves into the west
spine beside free b1, and desc b1 stays in the north-west corner (section Fit
of the rows, design review rows O1 to O7). Three flow changes go with it:

* Every SRAM read-capture flop (332 of them) is put in the rows just beyond
  its macro's pin-edge halo and held there through global placement. On r26
  the worst setup path, u_link_ram_0 B_DOUT[24] into ``link_b_q``, ran through
  two wire buffers (0.46 ns) to a flop far from the pin.
* The post-route repair writes the fast corner's SPEF at 0.88 times the
  extraction (0.786 until now, record r29), and ``flow/spef_scale.tcl`` stops
  the stage on a wrong scale.
* A clock net over the fanout limit gets a clone of its buffer (below).

The run is a clean checkout in a folder of its own, with an empty HOME, no
build folder and the lock folder beside it, running ``make -j2 signoff``.

Placement and tree
------------------

.. code-block:: text

   floorplan      9 macros as planned, keep-out (2,238.6, 1,638) to (2,730, 2,100)
   global place   capture flops: 64 zone, 30 + 30 desc, 31 + 31 link, 9 + 9 free, 64 + 64 bitmap
                  HPWL 6.05 m (r19: 6.40 m on the former outline)
   place          setup WNS -0.066 ns at slow (17 endpoints), ideal clocks, estimated wires
                  (r19: -0.019 ns)
   check          utilization 45.1% placed; keep-out, pin sides, macro pin edges,
                  8 scan chains (2,536 x 6, 2,537 and 458), routing layers pass
                  channel_A 48.3%, channel_B 48.6%, centre 48.2%
   tree           321 delay buffers (r26: 207), 2,449 hold buffers (r26: 1,981)
   global route   no overflow; Metal2 56.9%, Metal3 53.5%, Metal4 13.3%, Metal5 10.8%
                  setup -0.02 ns, hold -0.22 ns (r26: -0.00 and -0.66 ns)
   detail route   0 violations

The placed range of the floorplan check, 35% to 45%, came from r09's growth of
31% from placement to global route. r26 grew by 18% (43.3% placed, 51.1%
routed), so the placed range is now the routed one divided by 1.18, 43.6% to
46.2%, and r30's 45.1% lies inside it.

The densest 125 um windows (``scripts/window_density.tcl``, cell area over row
area, fill left out) after the tree: 76.5% at x 0 to 125, y 375 to 500 um,
with 0 of 276 windows over 80%.

Post-route repair
-----------------

The first attempt's repair rounds left a clock leaf over the fanout limit:

.. code-block:: text

   eco.sh: round 1 input 8_route.odb:      setup 0.515 hold -0.420 slew 5 capacitance 7 fanout 18
   eco.sh: round 2 input 9_eco_round1.odb: setup 0.239 hold  0.020 slew 0 capacitance 4 fanout 2
   max fanout  clkbuf_3_4_0_u_drain.g_entry[3].fill_clk/X   8  10  -2 (VIOLATED)

That net drives six registers and four antenna diodes that the router added,
and repair_design leaves clock nets alone. The repair stage now gives the
buffer of such a net a clone on its own input net, with the far half of the
loads (commit 55f98c4), and the run was started again from the repair stage,
every earlier stage kept by its hash.

In the same rounds four drive-1 cells (two ``sg13g2_inv_1``, two
``sg13g2_mux2_1``) stayed at 0.32 to 0.35 pF against their 0.30 pF limit:
repair_design passed their nets on its own estimate. An output still over its
limit on the extracted wires now takes the next drive of its function (commit
21a6991), and the repair stage was started a third time:

.. code-block:: text

   eco.sh: round 1 input 8_route.odb:      setup 0.515 hold -0.420 slew 5 capacitance 7 fanout 18
   ECO: _189271_/Y over its capacitance limit; sg13g2_inv_1 becomes sg13g2_inv_2
   ECO: _189629_/X over its capacitance limit; sg13g2_mux2_1 becomes sg13g2_mux2_2
   ECO: _204630_/Y over its capacitance limit; sg13g2_inv_1 becomes sg13g2_inv_2
   ECO: _189662_/X over its capacitance limit; sg13g2_mux2_1 becomes sg13g2_mux2_2
   ECO: clock net clknet_3_4_0_u_drain.g_entry\[3\].fill_clk had 10 loads; clkbuf_eco_0 takes 5 of them
   eco.sh: round 2 input 9_eco_round1.odb: setup 0.237 hold  0.013 slew 0 capacitance 0 fanout 1
   eco.sh: round 3 input 9_eco_round2.odb: setup 0.237 hold  0.020 slew 0 capacitance 0 fanout 0
   eco.sh: 9_eco_round2.odb meets its extraction; no further round

Round 1 added 60 hold buffers and round 2 two; the largest legalization move
was 11.0 um. The final database carries 2,511 hold cells (``hold*``, all but
six of them ``sg13g2_dlygate*``), against 2,200 on r26. The densest 125 um
windows after repair are those after the tree: 76.5% at x 0 to 125, y 375 to
500 um, then 74.8% and 74.5%, with 0 of 276 windows over 80%.

The setup margin falls from +0.515 ns after routing to +0.237 ns in round 1,
where repair_design and the hold repair buffer long nets. The worst path at
the round 2 input runs from the drain's winner register through a chain of
buffers, with a 0.50 pF wire, into desc b1's port B address
(u_slot_manager.u_desc_ram_1 B_ADDR[6], +0.24 ns), since desc b1 stands in the
north-west corner and the drain in the centre. The SRAM read paths, which set
r26's margin (+0.284 ns), no longer bind. The worst read capture per macro,
from the routed report of each final database (``final_sram.rpt``, slow
corner):

==============  ==============  ==============
macro           r26 (ns)        r30 (ns)
==============  ==============  ==============
zone table      +2.239          +1.972
desc b0         +0.697          +0.706
desc b1         +0.570          +0.559
free b0         +0.352          +1.152
free b1         +0.824          +1.201
link b0         +0.284          +0.517
link b1         +0.487          +0.617
bitmap b0       +0.291          +0.811
bitmap b1       +0.877          +0.814
==============  ==============  ==============

Stage times (s), from ``build/flow/times.log``, on a machine that ran CI and
probe runs beside it:

.. code-block:: text

   synth 88, floorplan 7, scan_replace 4, pdn 3, global_place 488, place 133,
   cts 322, global_route 806, detail_route 2343, eco 2378, finish 28, gds 14

About 1.8 hours from RTL to GDS, the repair stage's last run included.

Sign-off
--------

``make -j2 signoff`` ran ``signoff run signoff/wsb.toml --record -j 6`` on the
final database while the kit-update ECO was built beside it (4,838 s of it in
the DRC check with the kit's extra rules):

.. code-block:: text

   PASS  lock, design, size, placement, structure, bench, antenna, crossings, equiv,
         parasitics, electrical, corners, slack (39 of 39), grid, coverage, exceptions,
         constrained, clocks, sdc, power, routing, ir, gatesim, macros, lvs, mutants, rtl,
         drc, faults
   FAIL  goals        7 of 8 items passed
         fail pending/die_area_um2: nothing fails under the pending row wsb:goals:die_area_um2: remove the row
   N/A   frozen, rebuilt, levels, record (17 figures written to runs/signoff.csv)
   SIGNOFF FAIL wsb (not signed off): 29 passed; failed: goals

   slack     setup func slow +0.2371 ns (u_drain.winner[5] to u_desc_ram_1 B_ADDR[6]),
             typ +2.296 ns, fast +3.239 ns; setup shift slow +5.601 ns
             hold func fast +0.0201 ns (g_zone[29].retire_q[3] to u_verify.bitmap_q[1][46]/SCD),
             typ +0.044 ns, slow +0.061 ns
   clocks    clock slew 104.4 ps at typ; port skew at slow 0.158 ns (clk_core), 0.123 ns (clk_fmt)
   ir        VDD 0.104 %, VSS 0.082 % (est.: SRAM grids as abstracts)
   power     117.1 mW (test=workload, typ), clock 40.9 mW
   size      73,284 logic cells, cell area 2.302 mm2, die 5.733 mm2

The die-area rows of ``signoff/pending`` were meant to stand only until the
new outline was built, and they were still in the checkout. With the die at
5.733 mm2 the goal passes, so the rows fail the check. They are removed
(commit 2abf82b), and the ``--record`` run has to be repeated. The figures in
``runs/signoff.csv`` are this run's.

``signoff run signoff/wsb.toml -D flow=build/flow --release -j 12`` on the same
database, with the rows removed, passed in about 22 minutes:

.. code-block:: text

   PASS  goals        7 of 7 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS wsb: 31 passed; not applicable: frozen, rebuilt, levels

It ran 590 KLayout rules, without the kit's extra rules, which a
release of over 10,000 cells leaves out.

The own checks, run by ``make signoff`` after the sign-off:

.. code-block:: text

   report-final    PASS (routed picture, SRAM read paths, summary)
   check-final     PASS utilization 53.4% (routed, 51.5% to 54.5%); keep-out cells and routing,
                   pin sides, macro pin edges, 8 scan chains, routing layers
                   channel_A 56.6%, channel_B 61.0%, centre 56.5%
   clock-report    FAIL clk_core slow: 2.832 to 3.612 ns, mean 3.198 ns, spread 0.481 ns
                        (targets 0.30 ns and 2.50 ns)
                        clk_fmt slow: 1.334 to 1.658 ns, spread 0.184 ns (target 0.20 ns)
   scan-sim-final  PASS 18,211 flip-flops in 8 chains shift back in order
   xprop-sim       PASS

and ``make signoff`` closed with its summary:

.. code-block:: text

   signoff summary: wsb sign-off: FAIL: SIGNOFF FAIL wsb (not signed off): 29 passed; failed: goals; ...
   signoff summary: wsb own check report-final: PASS
   signoff summary: wsb own check check-final: PASS
   signoff summary: wsb own check clock-report: FAIL
   signoff summary: wsb own check scan-sim-final: PASS
   signoff summary: wsb own check xprop-sim: PASS
   signoff summary: wsb_eco: no status, its build or sign-off did not run to the end: FAIL
   make signoff: FAIL (wsb: sign-off; wsb: own check clock-report; wsb_eco: not run)

The frozen half ran its sign-off and every own check although the ECO's build
had stopped, and the summary names each failed check and its half.

The clock report on r30 against r26 (slow corner, 1.12 times the extracted
capacitance):

==============================  ==============  ==============
figure                          r26             r30
==============================  ==============  ==============
clk_core insertion              2.581-3.629 ns  2.832-3.612 ns
clk_core late-arrival spread    0.776 ns        0.481 ns
clk_fmt insertion               1.294-1.514 ns  1.334-1.658 ns
clk_fmt spread                  0.083 ns        0.184 ns
==============================  ==============  ==============

The tree stage is unchanged (gates at their registers' centroid, the clk_fmt
reset synchronizer in its domain, the root at the centre of the sinks). The
clk_core spread falls with the smaller die, and its insertion still misses
2.5 ns.

Kit-update ECO
--------------

The ECO of r30 ran its extraction (338 s), swaps (793 s) and route (1,881 s),
and its first repair round stopped:

.. code-block:: text

   kit_eco_repair.sh: round 1 input kit_eco_routed.odb: setup -0.326 hold -0.351 slew 20
                      capacitance 3 fanout 12 antenna 2 clock nets over 150 ps at typ 0
   kit ECO repair: buffer kit_slew_kit_eco_repair1_0 for u_slot_manager.u_link_ram_1.u_macro/A_DIN[29]
   kit ECO repair: buffer kit_slew_kit_eco_repair1_1 for u_slot_manager.u_link_ram_1.u_macro/B_ADDR[0]
   kit ECO repair: buffer kit_slew_kit_eco_repair1_2 for u_slot_manager.u_link_ram_1.u_macro/B_ADDR[3]
   kit ECO repair: buffer kit_slew_kit_eco_repair1_3 for u_slot_manager.u_link_ram_1.u_macro/B_ADDR[4]
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
   Error: kit_eco_repair.tcl, 542 GRT-0703

The error came from the first ``repair_timing -setup`` of the round, inside
the incremental global route that the round starts before any edit. The four
buffers at link b1's pins, inserted in that increment, are the round's only
edits at a macro pin, and link b1 now stands in the spine. A probe ran the
same round on the same inputs with those four buffers left out (a copy of the
script, 4 threads, outside the build folder). It stopped in the same place
with the same error, so the macro-pin buffers are not the cause. The error
names no net; the first ``repair_timing`` move at the worst endpoint
(``u_verify.v3_guard_end[1]``) is where it stops.

A second probe left out repair_design and every edit after it, so that
``repair_timing -setup`` ran first in the increment. It took setup from
-0.326 to -0.077 ns in its first moves, with RSZ-0075 warnings
(``makeBufferedNet failed``) on seven drivers, and then stopped:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_158512_/Y' and net
   '_084860_' at grid (306000, 766800): found route to 1 pins, expected 2

Both errors say that the global routes which the increment takes from the
routed wires do not reach every pin of a net. The grid point of the second
lies at (306, 766.8) um in channel B, 72 um below link b1's pin-edge halo.
That the spine's new macros cause it is a guess that no run has tested. No
ECO database, sign-off or release run of r30's ECO exists yet.
