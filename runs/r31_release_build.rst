r31: both databases from one clean checkout on the 2,730 x 2,100 um outline
===========================================================================

r31 is ``make -j2 signoff`` on a clean checkout of commit 17efa32 (empty HOME,
no build folder, the lock folder beside it) on a new machine, nothing kept
from an earlier build. Since r30 the flow has changed only in the kit-update
ECO's repair rounds and hold stage (commits 6116ede and 4c18609, below) and
in ``make signoff``, whose two ``signoff run`` now wait for one lock
(``build/signoff.lock``, commit 17efa32): under ``make -j2`` the ECO's
sign-off starts only when the frozen design's has ended, since two sign-off
runs side by side have been ended by the out-of-memory killer.

Frozen design
-------------

The frozen half repeated r30 step by step: the same post-route rounds, hold
buffers and figures.

.. code-block:: text

   cts            321 delay buffers, 2,449 hold buffers
   eco.sh: round 1 input 8_route.odb:      setup 0.515 hold -0.420 slew 5 capacitance 7 fanout 18
   eco.sh: round 2 input 9_eco_round1.odb: setup 0.237 hold  0.013 slew 0 capacitance 0 fanout 1
   eco.sh: round 3 input 9_eco_round2.odb: setup 0.237 hold  0.020 slew 0 capacitance 0 fanout 0
   eco.sh: 9_eco_round2.odb meets its extraction; no further round

Stage times (s), ``build/flow/times.log``, 8 threads, with a CI run beside
the first 25 minutes:

.. code-block:: text

   synth 87, floorplan 8, scan_replace 5, pdn 3, global_place 575, place 155,
   cts 342, global_route 883, detail_route 2492, eco 2498, finish 34, gds 14

7,096 s (about 2.0 hours) from RTL to GDS.

``signoff run signoff/wsb.toml -D flow=build/flow --record`` (from ``make
signoff``, default cores) passed; DRC with the kit's extra rules was the last
check to end, at 5,498 s:

.. code-block:: text

   PASS  lock, design, placement, size, bench, structure, antenna, equiv, crossings, parasitics,
         electrical, corners, slack, grid, coverage, exceptions, clocks, constrained, sdc,
         power, routing, ir, gatesim, macros, mutants, rtl, lvs, drc (3 of 3), goals (7 of 7),
         faults
   N/A   frozen, rebuilt, levels, record (17 figures written to runs/signoff.csv)
   SIGNOFF PASS wsb: 30 passed; not applicable: frozen, rebuilt, levels, record

The 17 figures it wrote are those of r30, digit for digit, so
``runs/signoff.csv`` did not change (setup +0.23709 ns, hold +0.020088 ns,
cell area 2.30211 mm2, die 5.733 mm2, power 117.14 mW).

The own checks of ``make signoff-wsb`` gave the same as on r30:

.. code-block:: text

   wsb own check report-final:   PASS
   wsb own check check-final:    PASS  utilization 53.4% (51.5% to 54.5%); keep-out, pin sides,
                                       macro pin edges, 8 scan chains, routing layers
   wsb own check clock-report:   FAIL  clk_core slow 2.832 to 3.612 ns, spread 0.481 ns
                                       (targets 2.50 ns and 0.30 ns); clk_fmt spread 0.184 ns
   wsb own check scan-sim-final: PASS
   wsb own check xprop-sim:      PASS

``make views-flow`` wrote the frozen views in 490 s at 2 threads, and they
passed their check (clock-to-output fast < typical < slow on 95 outputs;
``fmt_chk_ready`` 1.242, 1.866 and 2.959 ns, as r30).

Then ``signoff run signoff/wsb.toml -D flow=build/flow --release -j 12 --out
build/signoff/wsb_release``, queued on the same lock, ran on the same
database and passed in about 24 minutes (DRC the last check, at 1,422 s,
without the kit's extra rules, which a release of over 10,000 cells leaves
out):

.. code-block:: text

   PASS  goals        7 of 7 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS wsb: 31 passed; not applicable: frozen, rebuilt, levels

Kit-update ECO
--------------

The ECO's first three stages took 411 s (extraction), 869 s (swaps: 4,462
buf_8, 5,176 buf_16, 12 inv_8 and inv_16 to their drive-4 twins, 18,139
scan and plain flops to drive 2, 363 clock cells added, largest move
35.3 um) and 2,098 s (route). The repair rounds, each about 30 minutes, read
on their inputs:

.. code-block:: text

   round 1 input kit_eco_routed.odb:  setup -0.326 hold -0.351 slew 20 capacitance 3 fanout 12 antenna 2
   round 2 input kit_eco_repair1.odb: setup -0.695 hold -0.060 slew 9  capacitance 1 fanout 1  antenna 0
   round 3 input kit_eco_repair2.odb: setup -0.455 hold  0.013 slew 9  capacitance 0 fanout 0  antenna 0
   round 4 input kit_eco_repair3.odb: setup -0.300 hold  0.013 slew 9  capacitance 0 fanout 1  antenna 0
   round 5 input kit_eco_repair4.odb: setup -1.100 hold  0.013 slew 7  capacitance 0 fanout 2  antenna 0

The run was stopped by hand in round 5's repair, since the rounds had
stopped converging: round 4 had mended its four failing endpoints on its own
reading with one pin swap (-0.289 to +0.055 ns), and the next extraction read
-1.100 ns, seven SRAM inputs over the slew limit and ``u_ingest.busy_zone[7]``
driving 15 loads against 8. So ``make signoff`` built no ECO database and ended
without its closing summary; the ECO half has no sign-off, own checks or
views.

Both mends of r30's stop worked. Round 1 ran without GRT-0703: its touched
nets were routed by a plain global route around the standing wires (commit
6116ede). The chain removal (commit 4c18609) found the six chains that the
swaps stage's repair had left and removed them before the passes:

.. code-block:: text

   kit ECO repair: before the passes: chain of 31 rebuffer cells from rebuffer68591 to rebuffer68331 removed
   kit ECO repair: before the passes: 6 chains, 82 rebuffer cells removed  (lengths 7, 4, 13, 16, 11, 31)

No later setup repair made a chain of four. Each round met its margins on
its own reading (setup +0.050 to +0.053 ns, hold +0.020 ns with the changed
nets on their estimates), and the next extraction did not. Two causes were
found.

**SRAM input slew.** Rounds 2 to 4 each read the same nine SRAM inputs over
the 0.60 ns limit on their inputs (zone table ``A_ADDR[0,1,3,6]``, up to
1.22 ns; link b1 ``B_ADDR[2,6,7]``, ``B_MEN``, ``B_REN``; seven of them again
at round 5's input), and none got the
round's macro-pin buffer: the check for them ran after repair_design, which
had mended the same nets on their estimates. The four pins that round 1's
check did buffer (link b1 ``A_DIN[29]``, ``B_ADDR[0,3,4]``) did not come
back. The check now runs before repair_design, on the round's extraction
(commit 8c545d9). A probe of that script on round 3's input (outside the
build folder, 6 threads) buffered all nine:

.. code-block:: text

   kit ECO repair: buffer kit_slew_kit_eco_repair3_0 for u_ingest.u_zone_ram.u_macro/A_ADDR[0]
   ...
   kit ECO repair: buffer kit_slew_kit_eco_repair3_8 for u_slot_manager.u_link_ram_1.u_macro/B_REN

The probe's output, routed and extracted in a session of its own with the
updated rules, read:

.. code-block:: text

   ECO_STATE setup -0.268 hold 0.013 slew 0 capacitance 0 fanout 0 antenna 0

against the live run's round 4 input from the same round without the fix
(setup -0.300, slew 9, fanout 1). The nine buffers hold on the routed wires;
the setup gap is the second cause.

**Setup on detoured wires.** The worst path at round 3's input (-0.455 ns,
slow corner, into ``u_verify.v3_guard_end[15]``) runs through ``_158493_``,
where the 31-cell chain stood. It runs 1.5 mm east and back: from ``_137397_`` at x 170 um east
through ``wire61396`` to an inverter at x 1,698 um, back west through
``place54359`` (a buf_4 on 0.410 pF, 1,547 um of pin spread) to ``_158493_``
at x 366 um, and north through ``place45998`` (a buf_4 on 0.489 pF) to
``_158594_`` and one other load, 586 um north of the driver. That last net
has 600 um of pin spread and 0.489 pF of extracted load, about four times
what 600 um of wire and its pins would give (estimate), which points to a
route round the west spine's macros; the route itself was not drawn. In
round 3 repair_timing took the path from -0.455 to +0.053 ns with a single
pin swap, after which the changed nets were timed on their estimates; the
next extraction read -0.300 ns. A round that changes such a net reads it
on an estimate that the router cannot meet, so the rounds closed a part of
the gap in rounds 2 to 4 (-0.695, -0.455, -0.300 ns) instead of all of it.
At round 5's input that path read -0.160 ns, and the worst (-1.100 ns) was
another long one, from ``u_drain.entry_next_valid[20]`` to desc b1's
``B_MEN`` in the north-west corner, through buffers that round 4's
repair_design had put in on estimates: ``wire69724`` (buf_4) on 0.383 pF, then
``fanout69735``, a buf_1, driving ``load_slew69736`` (buf_4) on 0.370 pF, then
``place49294`` at 0.759 ns (read with ``report_checks`` on
``kit_eco_repair4.odb`` and round 5's slow SPEF). In the
frozen database ``place45998``, ``place54359``, ``wire61396`` and
``place54727`` are sg13g2_buf_16, ``place61059`` a buf_8 and ``_137399_`` an
inv_8 (read from r31's ``final.odb``); the kit update bans those drives, and
the swaps left buf_4 and inv_4 on the same long wires. A repair that keeps
the drive of such wires on their routed length, not on an estimate, is the
next step; it is not written yet.

What is open
------------

* The kit-update ECO on this outline: no database meets its extraction.
  The rounds mend long wires on estimates that their routes do not meet.
  The wires at fault are those that the frozen design drove with buf_8 and
  buf_16, and those that repair_design buffers on estimates. A repair that
  sets their repeaters on the routed length, or judges a changed net by
  its old extracted length where its pins have not moved, has not been
  written or tried.
* The ``tool:`` row ``eco_frozen_macros_grid`` could not be tried again,
  since it needs an ECO database.
* The views, own checks and sign-off runs of the ECO, and release 1.1.
