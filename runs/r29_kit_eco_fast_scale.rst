r29: the kit-update ECO of r26 with the fast corner at 0.88
==========================================================

Record r27 left one cause open: on the kit-update ECO, sign-off's delays ran
4 to 5% over the flow's on the clock paths at the fast corner, so one hold
path read 18 ps lower at sign-off than in the flow. This record finds the
cause, mends it in the kit-update ECO's extraction and runs the ECO of r26
again on the mended flow.

Cause
-----

On r27's final ECO database, sign-off's worst hold path at the fast corner
(``u_slot_manager.g_zone[190].head_q[7]`` to ``group_head_q[1][37]``, +0.0106
ns) read +0.0263 ns on the flow's extraction. Stage by stage the loads
differ, not the cells:

.. code-block:: text

                                            flow extraction   sign-off (release run of r27)
   clk_core input net, load                 31.8 fF           35.1 fF
   clkbuf_kit_229/X, load                   82.1 fF           91.5 fF
   launch clock at head_q[7]/CLK            1.6658 ns         1.7335 ns
   capture clock at group_head_q/CLK        2.1148 ns         2.2075 ns
   slack                                    +0.0263 ns        +0.0106 ns

Both extract with the updated rules, and the typical corner's SPEF gives the
clk_core input net 0.0352544 pF in both. Sign-off's fast SPEF holds the same
values with ``*C_UNIT 0.88 PF``, so 0.0310 pF. The flow's
(``flow/kit_eco_extract.tcl``) gives 0.0276999 pF, 0.786 times the typical
value, while its slow SPEF gives 0.039485 pF, 1.12 times. The script wrote the
slow SPEF after ``adjust_rc -cc_factor 1.12 -gndc_factor 1.12`` and the fast
one after a second call with 0.88 / 1.12, taking the factors as cumulative.
adjust_rc scales the extraction itself, whatever an earlier call set, so the
fast corner got 0.786 times the extracted capacitance, 10.7% under sign-off's.
The same chain is in the frozen flow's post-route repair
(``flow/eco_extract.tcl``): r26's rounds read the fast corner at 0.786 times
too (its ``eco3_before`` SPEFs: 0.081975 and 0.057508 pF on that net).

A first guess was the vias. The platform's ``setRC.tcl`` sets each via's
resistance with ``set_layer_rc -via`` and no corner, which OpenROAD also
writes into the database's technology, so the flow's databases carry 2.0 ohm
a cut on Via1 to Via4 where the LEF gives 20 (sign-off sets the LEF's values
before it extracts). A probe extracted r27's ECO database with each value in
turn: the two SPEFs were equal but for their date line, so the extraction
does not read that value, and the guess was dropped.

Fix
---

Commit 6bd5243:

* ``flow/kit_eco_extract.tcl`` writes the fast SPEF after ``adjust_rc
  -cc_factor 0.88 -gndc_factor 0.88``.
* ``flow/spef_scale.tcl`` (``check_spef_scale``) compares the total
  capacitance of the first 1,000 nets of each scaled SPEF with the typical
  one and stops the stage unless the ratio is the corner's factor within
  0.2%. The extraction runs it on every slow and fast SPEF it writes. On
  r27's ``final`` SPEFs it passes the slow one (1.1200) and rejects the fast
  one (0.7857 against 0.8800).
* ``tests/unit/spef_scale_test.tcl``, in CI, passes copies at 1.12 and 0.88
  and rejects a copy at 0.786, a slow copy taken for a fast one, another net
  order and a file without nets. With the ratio test taken out of the check,
  the test fails on the first two of those.

The frozen flow keeps its chain, since it built the frozen database r26,
which sign-off passed (hold +0.0109 ns at fast, on 0.88). Changing
``flow/eco_extract.tcl`` would change r26's post-route repair and so the
frozen design.

The project's clock report (``scripts/clock_report.tcl``, commit 766a14e) took
the nominal extraction at both corners. It now takes 1.12 times the
capacitance at slow and 0.88 at fast, as sign-off's corners do. On r26 at slow
that moves clk_core from 2.495 to 3.494 ns (spread 0.737) to 2.581 to 3.629
ns (spread 0.776), and clk_fmt's spread from 0.085 to 0.083 ns.

Run
---

``make build/eco/final.gds`` at commit 6bd5243, in a clone whose ``build/flow``
and ``build/kit`` are r26's frozen database and kit update (hard links): every
frozen stage and the kit were kept by their hashes, and every ECO stage ran
again, since ``flow/kit_eco_extract.tcl`` and ``flow/spef_scale.tcl`` are
inputs of all of them. The extraction of the frozen wires now reads, with the
platform's rules, the same figures as r26's sign-off:

.. code-block:: text

   spef scale: frozen_platform_fast.spef is 0.8800 times frozen_platform_typ.spef over 1000 nets (expected 0.8800), PASS
   extracted final.odb with platforms/IHP_rcx_patterns.rules: fast setup WNS 3.486 TNS 0.000 hold WNS 0.011 TNS 0.000
   ECO_STATE setup 0.284 hold 0.011 slew 0 capacitance 0 fanout 0 antenna 0

against +0.2839 and +0.0109 ns at r26's sign-off, where the old chain read
hold +0.019 ns.

Stage times (s): extraction 357, swaps and placement repair 632, route 1,969
(0 router violations), repair rounds 4,341, hold stage 673, finish 28, GDS
12, on a machine that also ran a frozen rebuild and a sign-off run. Each
round's start, from the flow's extraction with the updated rules:

.. code-block:: text

   round 1 input kit_eco_routed.odb:   setup  0.068 hold -0.290 slew 2 capacitance 2 fanout 20 antenna 4
   round 2 input kit_eco_repair1.odb:  setup -0.784 hold -0.188 slew 0 capacitance 0 fanout 1  antenna 0
   round 3 input kit_eco_repair2.odb:  setup -0.068 hold -0.302 slew 0 capacitance 0 fanout 1  antenna 0
   round 4 input kit_eco_repair3.odb:  setup  0.038 hold  0.019 slew 0 capacitance 0 fanout 0  antenna 0
   kit_eco_repair.sh: kit_eco_repair3.odb meets its extraction; no further round

Round 1's input is r27's, since the placement and route stages do not read
the fast corner's SPEF. The rounds took as many steps as r27's and ended
0.011 ns lower in setup. The hold stage then found two register inputs under
its 0.02 ns margin:

.. code-block:: text

   kit ECO hold: u_ingest.tail_next[2]$_DFF_P_/D hold 0.0188 ns, setup 7.627 ns; gets a sg13g2_dlygate4sd1_1
   kit ECO hold: u_slot_manager.lookup_part_discard_q[0][7]$_DFF_P_/D hold 0.0191 ns, setup 1.334 ns; gets a sg13g2_dlygate4sd1_1
   kit ECO hold: u_ingest.tail_next[2]$_DFF_P_/D now hold 0.0314 ns, setup 7.646 ns (worst corners)
   kit ECO hold: u_slot_manager.lookup_part_discard_q[0][7]$_DFF_P_/D now hold 0.0614 ns, setup 1.255 ns (worst corners)

Sign-off's timing group alone (``signoff run signoff/wsb_eco.toml --only
timing -j 2 --out build/signoff_r29_timing``, a partial run) read the result
as the flow did:

.. code-block:: text

   PASS  electrical 19 of 19, parasitics 3 of 3, corners 15 of 15, slack 39 of 39
   setup func slow +0.0380 ns (flow +0.038); typ +2.294, fast +3.245 ns
   hold  func fast +0.0164 ns (flow +0.020, estimated for the hold stage's 4 nets),
         typ +0.0200, slow +0.0357 ns

On r27 the flow's figure had stood 18 ps over sign-off's on one hold path.
Here sign-off's worst hold reads 3.6 ps under the flow's worst, and its worst
setup equals the flow's.

The project's own ECO checks on the result (``make -k check-banned
check-frozen-layout kit-eco-report``, the clock report at 766a14e):

.. code-block:: text

   PASS banned cells: none of 9 masters is used
   PASS frozen layout: macros and supply wiring of build/eco/final.odb equal build/flow/final.odb
   kit ECO report: PASS (func, shift, typ on the updated rules)
   clock pins at typ: 18277 register clock pins, worst slew 0.112 ns, 0 nets over 0.150 ns
   clock clk_core corner slow: 17786 register clock pins, insertion 3.999 to 5.938 ns, mean 4.681 ns, late-arrival spread 1.518 ns
   clock clk_fmt corner slow: 478 register clock pins, insertion 2.035 to 2.494 ns, mean 2.202 ns, late-arrival spread 0.245 ns
   clock-report: FAIL (slow), PASS (fast)

The clock report now takes 1.12 times the capacitance at slow, so these
figures stand above r27's (3.813 to 5.679 ns, spread 1.464 ns, at the
nominal extraction). The hand-off views were built and checked in 488 s
(*Epsomite-WSB integration notes*, section Hand-off views).

Sign-off
--------

``signoff run signoff/wsb_eco.toml -D flow=build/flow -D eco=build/eco -D
kit=build/kit --record -j 8`` in the same clone, with the lock folder beside
it, with the frozen design's own checks and then a CI run beside it for part
of the time; about 5,500 s, DRC the last check to end (at 5,297 s):

.. code-block:: text

   PASS  lock, design, size, placement, bench, structure, antenna, grid, equiv, crossings,
         parasitics, electrical, corners, slack (39 of 39), frozen, macros, exceptions,
         constrained, clocks, sdc, coverage, power, routing, gatesim, ir, mutants, rtl,
         lvs, drc (3 of 3, the kit's extra rules included), goals
   N/A   rebuilt, levels, faults, record (17 figures written to runs/signoff.csv)
   SIGNOFF PASS wsb_eco: 30 passed; not applicable: rebuilt, levels, faults, record

   slack     setup func slow +0.0380 ns; hold func fast +0.0164 ns
   clocks    clock slew 112.16 ps at typ (at most 150); port skew func slow 0.365 ns (clk_core)
             and 0.173 ns (clk_fmt), at most 0.5; shift slow 0.553 ns (clk_core), at most 1.2
   ir        0.143 % (est.: SRAM grids as abstracts); power 101.0 mW
   size      cell area 2.1445 mm2, wire 8.63 m; against the frozen design 1,184 cells added,
             28 removed, 27,418 resized, 15,064 moved

Its figures replace r27's ``wsb_eco`` rows of ``runs/signoff.csv`` (setup
+0.03801 ns, hold +0.016405 ns, cell area 2.14454e+06 um2, power 101.013 mW,
wire 8.63058e+06 um).

Open
----

* The frozen flow's post-route repair (``flow/eco_extract.tcl``) keeps the
  0.786 chain, since it built the frozen design; the next frozen run needs
  the fix.
* r29 was built in a clone whose frozen database is r26's. r28, the clean
  rebuild of r26, has the same layout, but no ECO was built from r28's own
  database, and no ``--release`` run was made on r29.
* The moved clock leaves' estimate (record r25) still costs the rounds up to
  0.8 ns of setup between their own figures and the next extraction (round 2's
  start: -0.784 ns).
