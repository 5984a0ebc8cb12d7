r21: kit-update ECO on r17 with a small rip-up
==============================================

Inputs: r17's final database (``final.odb``, ``final.v`` and ``synth.v`` of
the main build, copied read-only into ``build/flow``), the updated kit from
``make kit`` (ban list, Metal1 to Metal5 capacitance times 1.12 in the
technology LEF, the extraction rules and ``setRC.tcl``) and the ECO stage of
commit 0de34aa. 4 threads (``NUM_CORES=4``), stages run through make
(``make build/eco/kit_eco_placed.odb`` and so on), setup repair on the worst
endpoint only (``ECO_REPAIR_TNS=0``).

Trial r20 stripped 62,949 of 116,691 routed nets on r09, because every net of
a moved or resized cell lost its wires, and detailed routing did not converge.
This run keeps a net's wires wherever the pins allow it and rebuilds the
clock strength with clones in place of chains of repeaters.

The capacitance rise
--------------------

From ``kit_eco_extract.log`` (frozen wires, flow mode, slow corner at 1.12 and
fast at 0.88 times the extracted capacitance):

==========  ===================  ===================  ===============  ===============
corner      setup, platform      setup, updated       hold, platform   hold, updated
==========  ===================  ===================  ===============  ===============
slow        -0.691 (-12.98)      -1.337 (-130.37)     +0.087           +0.073
typical     +2.339               +2.270               +0.060           +0.049
fast        +3.262               +3.227               +0.016           +0.016
==========  ===================  ===================  ===============  ===============

WNS in ns, TNS in brackets. The rise alone costs r17 0.65 ns of setup at the
slow corner and multiplies its TNS by ten. Hold is still met on the frozen
trees.

Keeping wires
-------------

No signal wire of the frozen block runs on Metal1, so every standard-cell pin
is reached by a Via1 from Metal2. A net now keeps its wires when it joins the
same pins as before and, for each pin of a changed or moved cell, every Via1
landing that touched the old pin shape lies wholly on Metal1 of the new one
(``flow/kit_eco_keep.tcl``, tested by ``make kit-eco-keep-test`` and its
negative run on three broken copies).

The smaller twins (buf_16 and buf_8 to buf_4, inv_16 and inv_8 to inv_4) take
the site inside the old footprint, in the row's orientation or mirrored about
the y axis, that keeps the most nets:

.. code-block:: text

   kit ECO:    580 sg13g2_buf_4 losing 0 nets
   kit ECO:   9020 sg13g2_buf_4 losing 1 nets
   kit ECO:      4 sg13g2_buf_4 losing 2 nets

The drive-2 flip-flops are one site wider with every input pin in place. A
flip-flop grows into a free site to the east, shifts at most four cells east
of it by a site, or moves a site west, whichever loses the fewest nets:

.. code-block:: text

   kit ECO:  11059 wider flip-flops placed east
   kit ECO:   5086 wider flip-flops placed shift
   kit ECO:    860 wider flip-flops placed west
   kit ECO:     44 wider flip-flops placed left to the placer

One shifted flip-flop ended past its row's end and was left to the placer as
well. Legalization then runs with every other cell locked.

Clock trees
-----------

The buf_4 that replace the tree's buf_16 and buf_8 leave 737 clock nets over
0.2 ns at a load (slow corner, placement estimates). Each such net is split
between its driver and clones of it on the same input net, placed beside it,
each clone taking a cluster of the loads. Four buf_4 side by side are about as
strong as the buf_16 they stand for and load the net above about as much, so
the trees keep their depth:

=====  ==================  ======  =========
round  nets over 0.20 ns   clones  repeaters
=====  ==================  ======  =========
1      737                 865     2
2      16                  13      0
3      6                   3       0
4      5                   1       0
=====  ==================  ======  =========

The rounds converge only with the constraints read again after each round.
Without that, the timer leaves the clones out of the clock network (their
outputs read no slew), their loads keep reading the old slew, and the rounds
diverge: 733, 1,564, 2,969 and 3,536 nets over in a try on the swapped frozen
database. The stage also no longer reads the frozen extraction, so that a split
or stripped net is never timed on frozen wires to loads that it no longer
drives. The first attempt of this run, with the merged repeater rounds and the
frozen extraction read, grew from 735 nets over in its first round to 2,644 in
its fourth and was stopped. Which of the two causes that attempt met was not
isolated.

.. code-block:: text

   kit ECO clock: 884 cells added
   kit ECO clock pins, estimated: 17248 register clock pins, worst slew 0.523 ns, 2 nets over 0.200 ns

Repair
------

.. code-block:: text

   kit ECO before repair, estimated: slow setup WNS -2.766 TNS -4339.530 hold WNS -0.414 TNS -34.487
   [INFO RSZ-0038] Inserted 75 buffers in 75 nets.
   [INFO RSZ-0051] Resized 475 instances: 471 up, 4 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 410 hold buffers.
   kit ECO after repair, estimated: slow setup WNS -2.506 TNS -1732.436 hold WNS 0.016 TNS 0.000
   kit ECO after repair, estimated: fast setup WNS 2.999 TNS 0.000 hold WNS 0.020 TNS 0.000
   kit ECO clock pins after repair, estimated: 17248 register clock pins, worst slew 0.520 ns, 99 nets over 0.200 ns
   banned placed total 0
   kit ECO: 35739 of 108694 routed nets lose their wires (1915 with other pins, 33824 with a landing lost)

Legalizing the repair's cells with the rest locked failed (DPL-0036), and so
did it within the reach, so the unbounded placer ran. It moved nothing farther
than 45.4 um, but the clock nets over the limit grew from 2 to 99, which was
not traced.

Routing
-------

Global routing of the 37,142 nets without wires took 1 min 45 s with no
overflow (6,155,604 um, 19.7% of the resources). Detailed routing, with the
standing wires in place, converged in 43 min 13 s after 4 min 47 s of pin
access, with no DRT-1231 stop:

=====  ===========  ==========
pass   violations   time
=====  ===========  ==========
0      81,615       16 min 6 s
1      16,677       10 min 36 s
2      15,319       9 min 56 s
3      351          5 min 59 s
4      2            25 s
5, 6   2, 0         6 s
=====  ===========  ==========

Pass 0 was mostly shorts (20,501 on Metal2, 18,295 on Metal3). After routing,
``check_antennas`` found 125 nets (130 pins) over the antenna rule, and the
stage's antenna round (``repair_antennas`` and a second detailed route)
followed.

The round inserted 185 diodes, and its detailed route (6 min 9 s of pin access)
went 3,745, 373, 236, 2 and 0 violations. ``check_antennas`` then left 9 nets
(9 pins) over the rule, and the stage has no further round.

.. code-block:: text

   [INFO GRT-0015] Inserted 185 diodes.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 9 net violations.
   kit_eco_route took 4052 s

Fill, ``final.odb``, ``final.def``, ``final.v`` and the GDS followed. The
banned-cell count in the finish session and ``make check-banned`` on
``final.odb`` and ``final.v`` read 0 for all nine masters, and
``make check-banned-negative`` rejected the frozen database (6 of 9 masters
used).

Extracted result
----------------

``flow/kit_eco_extract.tcl`` and ``flow/kit_eco_report.tcl`` (typical corner)
were run by hand on ``final.odb`` with the updated rules, functional mode
only in the report:

.. code-block:: text

   extracted final.odb with kit/IHP_rcx_patterns.rules: slow setup WNS -2.215 TNS -264.018 hold WNS -0.725 TNS -39.189
   extracted final.odb with kit/IHP_rcx_patterns.rules: typ setup WNS 1.933 TNS 0.000 hold WNS -0.457 TNS -23.342
   extracted final.odb with kit/IHP_rcx_patterns.rules: fast setup WNS 3.301 TNS 0.000 hold WNS -0.254 TNS -11.957
   electrical violations: 2 pins, build/eco/final_func_electrical.rpt
   clock pins at typ: 17248 register clock pins, worst slew 0.183 ns, 2 nets over 0.150 ns
   kit ECO report: FAIL

=======================  ===================  ===================
figure                   frozen, updated RC   ECO, extracted
=======================  ===================  ===================
setup WNS, slow          -1.337 ns            -2.215 ns
setup TNS, slow          -130.4 ns            -264.0 ns
hold WNS, slow           +0.073 ns            -0.725 ns
hold WNS, typical        +0.049 ns            -0.457 ns
hold WNS, fast           +0.016 ns            -0.254 ns
banned cells             26,657               0
=======================  ===================  ===================

Hold, met on the stage's estimates, fails on the extracted wires at every
corner, so the clock arrivals of the split trees differ from what the
estimates gave. Two clock nets break 150 ps at the typical corner.

Before and after
----------------

=====================================  ===================  ===================
figure                                 r20 (r09)            r21 (r17)
=====================================  ===================  ===================
routed nets before the ECO             116,691              108,694
nets stripped                          62,949               35,739
cells away from their place            23,695               14,988
clock cells added                      1,783 repeaters      884 clones and repeaters
DRT violations after pass 0            144,491              81,615
DRT violations after pass 1            36,944               16,677
detailed routing to 0 violations       not reached          43 min 13 s
=====================================  ===================  ===================

The two runs differ in their frozen databases as well as in the stage, so the
table compares what each trial met and is not a controlled experiment.

Stage times (``times.log`` and the logs, 4 threads):

========================  ==========
stage                     time
========================  ==========
frozen extraction         6 min 23 s
swaps, clock and repair   12 min 15 s
routing and antennas      67 min 32 s
fill and views            40 s
GDS                       17 s
========================  ==========

Fill and GDS were run by hand with the stage's own commands
(``flow/kit_eco_finish.tcl``, ``FLOW_DIR=build/eco flow/gds.sh``), because a
later commit adds the landing and clock procedures to the swap stage's key, and
make would have redone the swap stage first.

Failed or not run
-----------------

* Setup is not met. Repair worked on the worst endpoint only
  (``ECO_REPAIR_TNS=0``), and the estimated slow setup WNS after repair is
  -2.506 ns (TNS -1,732 ns), against -1.337 ns on the frozen wires with the
  updated rules. Hold is met on estimates (+0.016 ns slow, +0.020 ns fast).
* Hold fails on the extracted result (-0.725 ns slow, -0.254 ns fast), and two
  clock nets break the 150 ps clock slew at the typical corner (worst
  0.183 ns). The stage needs a repair round on extracted parasitics after
  routing, and the two nets (left over by the clock rounds, most likely behind
  a port or a gate, where only repeaters serve) were not identified.
* After repair, 99 clock nets read over 0.2 ns at a register on estimates
  (worst 0.520 ns), against 2 after the clock rounds. The cause was not traced.
* ``scripts/clock_report.tcl`` and the shift-mode and three-corner reports of
  ``make kit-eco-report`` were not run, so insertion delay and skew of the new
  trees are not known.
* 33,824 of the 35,739 stripped nets lost a landing. Which cells cost them
  (the one net of each of the 9,020 buffers, the flip-flops' Q pins, the
  shifted neighbours or the clock splits) was not counted. Letting a buf_4
  reach past the old footprint into free sites, or patching a single lost
  landing instead of stripping the net, are the next candidates.
* Legalization of the repair's 410 hold buffers and resized cells failed with
  the other cells locked and within the reach (DPL-0036), and ran unbounded.
* 9 nets stay over the antenna rule after the one antenna round. A second
  round with its detailed route is needed.
* The result was not run through make from end to end. ``make kit-eco`` on
  the committed scripts will redo the swap stage once, because its key now
  covers ``flow/kit_eco_keep.tcl`` and ``flow/kit_eco_clock.tcl``.
* Sign-off (``signoff run``) and the frozen-layout comparison were not run on
  the result.
