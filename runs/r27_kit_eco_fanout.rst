r27: the kit-update ECO of r26 within the fanout limit
=====================================================

The kit-update ECO of r26 (record r26_fmt_synchronizer) ended its five repair
rounds at setup +0.054 ns and hold +0.020 ns on the updated rules, with two
output pins over the fanout limit of 8 at every round's start:

.. code-block:: text

   rebuffer67466/X                           8     10     -2 (VIOLATED)
   clkbuf_2_2_0_clk_fmt_regs/X               8      9        (VIOLATED)

Causes
------

Both were already in the routed ECO database (``kit_eco_routed.odb``), before
the first repair round. Record r26 had put the second one down to a
port-register clock move; the databases show otherwise.

* ``clkbuf_2_2_0_clk_fmt_regs`` drove eight ``clkbuf_5_*__f`` leaves in the
  frozen database. The ECO's placement stage splits each clock net over the
  slew between its driver and clones of the driver on the same input net
  (``flow/kit_eco_clock.tcl``). The split of ``clkbuf_5_16__f_clk_fmt_regs``
  put its clone, ``clkbuf_kit_67``, on that full net as a ninth load. The
  split never looked at the fanout of the net that its clones join, and
  repair_design leaves clock nets alone.
* ``rebuffer67466``, a ``sg13g2_buf_4`` of the placement stage's setup
  repair, drove two ``sg13g2_buf_1`` at 750 and 1,490 um. The route stage's
  antenna repair found Metal3 and Metal4 at 740 times the gate area against
  200 at both gates, and put four ``sg13g2_antennanp`` diodes beside each
  (218 diodes on 115 nets in all). The diodes count as loads. repair_design
  mended 17 such nets in the first round but reported this one in every round
  and left it.

Fixes
-----

* ``flow/kit_eco_clock.tcl``: a split's clones stay within the fanout limit
  of the net that they join. A net without room has its own driver split
  first, when that is a buffer or an inverter, so that the half holding the
  driver has room. Otherwise the clones are as many as the room allows, and
  the stage prints that. On r26 the split of ``clkbuf_5_16__f`` now splits
  ``clknet_2_2_0_clk_fmt_regs`` first: 252 clones and repeaters instead of
  251, with the same rounds otherwise (213, 31, 9 and 4 nets over).
* ``flow/kit_eco_repair.tcl``, in each repair round:

  * the port-register clock move feeds the leaf buffer from the chosen stage
    only if its input net has room. Otherwise it uses the nearest stage above
    with room, then the nearest below.
  * a clock net still over the limit is split in the same way.
  * a net still over the limit after repair_design, with antenna diodes
    among its loads, keeps the sink nearest its driver. The other sinks get a
    ``sg13g2_buf_4`` beside that sink, and each diode goes with the sink
    nearest to it.

A probe on the round-5 database of r26's ECO (placement estimates only)
split ``clknet_2_2_0_clk_fmt_regs`` into nets of five and five loads. It left
``rebuffer67466`` driving its near sink, four diodes and the new buffer
(fanout 6), and found no fanout violator after that.

The first form of the diode step deleted the diodes and applied to every
fanout violator before repair_design. On this run's first round it took the
diodes off 18 nets, and the round's antenna repair then stopped with signal
11 in ``grt::RepairAntennas::setDiodeLoc`` (``dbInst::getBBox``). A probe
reproduced that on the routed ECO database. It started the incremental
global route, deleted the eight diodes of ``rebuffer67466``'s net, routed the
net again and ran ``repair_antennas``. The step now moves the diodes instead
of deleting them, and runs only on what repair_design leaves.

Run
---

``make signoff-eco SIGNOFF_ARGS="--record -j 8"`` at commit 1797f77, in the
clone that built r26. The frozen database and the extraction of its wires
were kept by their hashes. The ECO's stages then took: swaps and placement
repair 586 s, route 1,806 s (118 antenna nets, 228 diodes), repair rounds
3,500 s, finish 28 s, GDS 13 s. Each round's start, from the flow's
extraction with the updated rules:

.. code-block:: text

   round 1 input kit_eco_routed.odb:   setup  0.068 hold -0.290 slew 2 capacitance 2 fanout 20 antenna 4
   round 2 input kit_eco_repair1.odb:  setup -0.761 hold -0.207 slew 0 capacitance 0 fanout 1  antenna 0
   round 3 input kit_eco_repair2.odb:  setup -0.032 hold -0.357 slew 0 capacitance 0 fanout 1  antenna 0
   round 4 input kit_eco_repair3.odb:  setup  0.049 hold  0.018 slew 0 capacitance 0 fanout 0  antenna 0
   kit_eco_repair.sh: kit_eco_repair3.odb meets its extraction; no further round

The clock nets stayed under 150 ps at the typical corner in every round.

* **Round 1.** It fed eight port registers' leaf buffers from higher up.
  Three of them joined ``clknet_4_4_1_clk_core_regs``, which had room.
  repair_design mended 19 of the 20 fanout pins, and the diode step took
  ``rebuffer67466``:

  .. code-block:: text

     kit ECO repair: rebuffer67466/X drove 2 sinks and 8 antenna diodes; kit_fanout_kit_eco_repair1_067725 beside rebuffer67482/A takes 1 sinks and 4 diodes

  The round's antenna repair put 18 diodes on 9 nets.
* **Rounds 2 and 3.** Each started with one repair_design fanout buffer at 9
  loads, which that round mended (``fanout67722``, then ``fanout68171``).
  These come from the diode that the previous round's antenna repair put on
  a net of 8. Round 2 moved one more leaf.
* **Round 3.** Its result met the extraction, so the stage ended there.

The rounds' own figures still miss the next extraction by up to 0.8 ns of
setup (round 2's start). That is the open estimate of moved clock leaves
(record r25), which the later rounds repaired.

First sign-off and the hold stage
---------------------------------

The stage's result went through finish and GDS, and sign-off started with
``--record -j 8``. Its slack check failed on one endpoint, in both modes, at
the fast corner:

.. code-block:: text

   FAIL  slack        37 of 39 items passed, 302 s
         fail hold/func/fast_1p32V_m40C: -0.00025 ns (at least 0), u_ingest.decide_offset[14]$_DFF_P_/Q to u_ingest.s3_entry[20]$_SDFF_PP0_/D; 1 of 38310 endpoints miss, by 0.00025 ns in all
         fail hold/shift/fast_1p32V_m40C: -0.000231 ns (at least 0), (the same path)

Its other 26 checks that printed had passed, LVS included. A release run
was started beside it while its DRC ran. The kernel's out-of-memory killer
then ended the record run's Python process (12 GB resident). Its orphaned
DRC processes were stopped later, together with the release run.

On the flow's extraction of the same database, that path read +0.0176 ns,
the worst hold at either corner. Every other endpoint read +0.0202 ns or
more. The two readings of the path, stage by stage, differ in the clocks:

.. code-block:: text

                                   flow extraction   sign-off
   launch clock at decide_offset   1.7377 ns         1.8059 ns
   capture clock at s3_entry       2.2455 ns         2.3509 ns
   reconvergence pessimism         -0.1128 ns        -0.1167 ns
   slack                           +0.0176 ns        -0.0002 ns

Sign-off's delays run 4 to 5% over the flow's on both clock paths. The capture
clock arrives 0.5 ns after the launch clock, through ``clkbuf_4_4_1`` (229 fF,
7 loads), whose net took three leaves in round 1. So the later capture gains
18 ps more than the launch. The flow and sign-off use the same rules, and
both meant to take 0.88 times their capacitance at the fast corner. The cause
was found later (record r29_kit_eco_fast_scale): the flow's fast corner took
0.786 times, since adjust_rc scales the extraction and not the last
adjustment.

The repair rounds stop as soon as the extraction reads hold at 0 or more,
though they repair hold to 0.02 ns. The new hold stage
(``flow/kit_eco_hold.tcl``, commit 7e0f16c) runs after them, on a fresh
extraction of the repaired database. Each register input under 0.02 ns at
either corner, with more than 0.5 ns of setup, gets a
``sg13g2_dlygate4sd1_1`` of its own, as the rounds' last step does for inputs
under 0. Only the touched nets are routed again. On r27 it took 683 s,
extraction included:

.. code-block:: text

   kit ECO hold: 1 register inputs under 0.02 ns of hold
   kit ECO hold: u_ingest.s3_entry[20]$_SDFF_PP0_/D hold 0.0176 ns, setup 1.341 ns; gets a sg13g2_dlygate4sd1_1
   kit ECO hold: u_ingest.s3_entry[20]$_SDFF_PP0_/D now hold 0.0882 ns, setup 1.109 ns (worst corners)
   kit ECO hold stage after 1 delay cells, 2 changed nets estimated: fast setup WNS 3.302 TNS 0.000 hold WNS 0.020 TNS 0.000

The detailed router ended at 0 violations, with 0 antenna nets.

Sign-off of the result
----------------------

``make signoff-eco SIGNOFF_ARGS="--record -j 8"`` at commit 7e0f16c kept
every earlier stage by its hash and ran the hold stage (683 s), finish (29 s)
and GDS (13 s). Then it started sign-off with ``--record``. A release run
(``--release -j 6 --out build/signoff_release_wsb_eco``) was started beside
it 17 minutes later and ended in 1,404 s:

.. code-block:: text

   PASS  design, size, placement, structure, bench, antenna, crossings, equiv, grid,
         parasitics, electrical, corners, slack (39 of 39), frozen, exceptions,
         constrained, clocks, sdc, coverage, routing, drc, macros, lvs, gatesim, power,
         mutants, rtl, ir, goals, record (19 of 19)
   N/A   lock (no lock folder beside the clone), rebuilt, levels, faults
   SIGNOFF PASS wsb_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

   slack     setup func slow +0.0494 ns (u_slot_manager.cand_low_q[8] to group_head_q[0][35])
             hold func fast +0.0106 ns, shift fast +0.0106 ns (g_zone[190].head_q[7] to group_head_q[1][37])
             hold func typ +0.0194 ns, slow +0.0349 ns; setup shift slow +5.250 ns
   clocks    clock slew 112.16 ps at typ (at most 150); port skew at slow 0.356 ns (clk_core)
             and 0.173 ns (clk_fmt), at most 0.5
   drc       590 KLayout rules, clean; the kit's extra rules are not run in a release
             of over 10,000 cells; density not checked
   lvs       341,538 instances, 119,112 nets and 240 ports compared; SRAMs as black boxes
   ir        VDD 0.143 %, VSS 0.141 % (est.: SRAM grids as abstracts); power 101.0 mW
   size      cell area 2.144 mm2, wire 8.63 m, 0 router violations

Its record check compared the run with the ``wsb_eco`` rows then in
``runs/signoff.csv``, r25's, and all 19 figures lay within 2%.

The ``--record`` run had passed 27 checks, LVS included, when the kernel's
out-of-memory killer ended it as the release run grew (two runs of about
12 GB each and their tools, on 47 GB). So r27's figures are not in
``runs/signoff.csv``.

A third ``--record`` run (``make signoff-eco SIGNOFF_ARGS="--record -j 8"``,
the same clone and databases, nothing else of its size beside it) was ended
with the session that started it. A fourth, alone again, ended in 5,509 s of
DRC:

.. code-block:: text

   PASS  design, size, placement, bench, structure, antenna, grid, equiv, crossings,
         parasitics, electrical, corners, slack (39 of 39), macros, frozen, exceptions,
         constrained, clocks, sdc, coverage, power, routing, gatesim, mutants, ir, rtl,
         lvs, drc (3 of 3, 5,509 s, the kit's extra rules included), goals
   N/A   lock (no lock folder beside the clone), rebuilt, levels, faults,
         record (17 figures were written to runs/signoff.csv, not compared)
   SIGNOFF PASS wsb_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

It wrote r27's figures over r25's ``wsb_eco`` rows of ``runs/signoff.csv``:
setup +0.049357 ns, hold +0.010595 ns, cell area 2.1441e+06 um2, power
101.015 mW, wire 8.63038e+06 um.

The same make went on with the project's own checks:

.. code-block:: text

   PASS banned cells: none of 9 masters is used          (database 341,538 and netlist 119,099 instances)
   PASS frozen layout: macros and supply wiring of build/eco/final.odb equal build/flow/final.odb
   kit ECO report: PASS                                   (func, shift, typ on the updated rules)
   clock clk_core corner slow: 17786 register clock pins, insertion 3.813 to 5.679 ns, mean 4.474 ns, late-arrival spread 1.464 ns
   clock clk_fmt corner slow: 478 register clock pins, insertion 1.941 to 2.364 ns, mean 2.096 ns, late-arrival spread 0.219 ns
   clock-report: FAIL (slow), PASS (fast)

The clock report fails at the slow corner as the frozen design's does, and by
more, since the ECO's trees are of ``sg13g2_buf_4`` (signoff/pending,
``clock_report``). The hand-off views of r27 were built and checked
(*Epsomite-WSB integration notes*, section Hand-off views).

Open
----

* The cause of sign-off's 4 to 5% higher delays on the ECO's clock paths was
  found and mended after this run (record r29_kit_eco_fast_scale); r27 was
  built by the flow of 7e0f16c, before the fix.
* The moved clock leaves' estimate (record r25), which still costs the
  rounds up to 0.8 ns of setup between their own figures and the next
  extraction.
