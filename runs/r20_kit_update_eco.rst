r20: kit-update ECO on r09's routed database
============================================

Inputs: r09's final database (``final.odb`` of commit ed7fa33, 2,650 um die),
the ECO stage of commit 5255c25 (``make kit-eco``, ``flow/kit_eco*.tcl``) and
a stand-in for the updated kit in ``build/kit`` made by hand from the
platform's files (the ban list of the requirements, section Kit update, and
Metal1 to Metal5 capacitance times 1.12 in the technology LEF, the extraction
rules and ``setRC.tcl``). 4 threads, on a machine shared with other routing
runs. The stages were run by hand, one session at a time, with
``ECO_REPAIR_TNS=0``. The trial did not reach a routed database: detailed
routing was stopped in its third pass, so finish, GDS and the extracted
report were not run.

The capacitance rise
--------------------

``flow/kit_eco_extract.tcl`` extracts the frozen wires twice, with the
platform's rules and with the updated ones (flow mode, slow corner at 1.12
and fast at 0.88 times the extracted capacitance, as sign-off scales them):

==========  ==================  ==================  ================  ================
corner      setup, platform     setup, updated      hold, platform    hold, updated
==========  ==================  ==================  ================  ================
slow        -3.103 (-480.4)     -4.039 (-1,294.5)   -0.070            -0.061
typical     +1.708              +1.195              -0.122            -0.183
fast        +3.180              +3.117              -0.183            -0.228
==========  ==================  ==================  ================  ================

WNS in ns, TNS in brackets. The slow-corner figures with the platform's rules
are sign-off's own for r09. The rise alone costs 0.94 ns of setup at the slow
corner and nearly triples its TNS.

Swaps and legalization
----------------------

.. code-block:: text

   kit ECO: swapped      8 sg13g2_inv_8 -> sg13g2_inv_4
   kit ECO: swapped      2 sg13g2_inv_16 -> sg13g2_inv_4
   kit ECO: swapped   2081 sg13g2_buf_8 -> sg13g2_buf_4
   kit ECO: swapped   6801 sg13g2_buf_16 -> sg13g2_buf_4
   kit ECO: swapped  17068 sg13g2_sdfrbpq_1 -> sg13g2_sdfrbpq_2
   kit ECO: swapped     40 sg13g2_dfrbpq_1 -> sg13g2_dfrbpq_2

The drive-2 flip-flops are one site (0.48 um) wider, with every input pin in
the same place. After the fillers were removed, 7,747 of the 17,108 flip-flops
had a free site to the east and kept their place, 4,188 had one to the west,
and 5,173 had neither. With the unchanged cells locked, legalization within
40 by 12 um failed on 949 flip-flops in the per-zone tables
(``u_slot_manager.g_zone[*].retire_q``); with the lock lifted it failed on 2,
and the stage then legalized without the bound:

.. code-block:: text

   kit ECO swaps: 23695 cells away from their place, largest move 64.0 um, 6 beyond 52 um

Timing on the frozen extraction after the swaps was slow -4.736 ns (TNS
-3,835.7 ns) and hold -1.004 ns, because the buf_4 trees are slow: the worst
register clock pin saw 1.218 ns of slew at the slow corner.

Clock trees
-----------

The frozen trees' leaf nets are short enough for a buf_4, but on the frozen
extraction 438 trunk and gated-branch nets (400 to 1,240 um of bounding box,
two to six loads) broke a slew of 0.2 ns at the slow corner at their own
driver. The stage puts a
repeater halfway to each far group of loads (loads grouped by quadrant around
the driver), in rounds, on estimated wires:

=====  ===================  =========
round  nets over 0.20 ns    repeaters
=====  ===================  =========
1      671                  1,614
2      60                   114
3      26                   33
4      18                   22
=====  ===================  =========

After four rounds the worst estimated register clock pin slew was 0.257 ns
(one net over). An earlier try of the stage (stopped in its setup repair)
repeated every quadrant beyond 100 um and took no care of the macros, 1,764
repeaters in all, and read -4.326 ns and hold -0.597 ns before repair against
-4.785 and -1.017 here. Which of the two changes costs the difference was not
isolated.

Repair
------

On estimated wires with the updated RC (``estimate_parasitics -placement``),
the banned cells set dont-use:

.. code-block:: text

   kit ECO before repair, estimated: slow setup WNS -4.785 TNS -12467.956 hold WNS -1.017 TNS -75.182
   [INFO RSZ-0038] Inserted 306 buffers in 316 nets.
       final |       6 |     578 |       38 |      0 |   112 |    +0.1% |   -3.708 |    -2546.1 |    -5888.9 |   7294 | u_slot_manager.g_zone\[174\].u_head_gate.u_cell/GATE
   [INFO RSZ-0032] Inserted 417 hold buffers.
   kit ECO after repair, estimated: slow setup WNS -3.736 TNS -5928.207 hold WNS 0.023 TNS 0.000
   kit ECO after repair, estimated: fast setup WNS 3.036 TNS 0.000 hold WNS 0.020 TNS 0.000
   kit ECO: 62949 of 116691 routed nets lose their wires

Setup repair worked on the worst endpoint only (``ECO_REPAIR_TNS=0``): the
first try at 30% got through about 70 endpoints a minute of 3,290 and was
stopped. The worst path ends at a per-zone clock gate's enable, the structural
miss of design review row N7. The session took 19 min 55 s.

Routing
-------

Global routing of the 65,493 nets without wires (the 62,949 stripped ones and
the new ones) took 6 min 44 s and ended with no overflow (34.2% of the
resources used).

Detailed routing was first started with 20 passes and stopped 10 minutes into
its first pass, once its pace showed that it could not end in the time left.
It was then run with ``ECO_ROUTE_ITERATIONS=2``, which the router reads as
its last pass index, so three passes:

=====  ===========  ==========
pass   violations   time
=====  ===========  ==========
0      144,491      56 min 48 s
1      36,944       46 min 2 s
2      (stopped)    (stopped)
=====  ===========  ==========

Pin access and track assignment took 23 minutes before the first pass. For
comparison, r09's full route had 88,431 violations after its first pass and
36,782 after its second, at 8 threads. The session was stopped 4 minutes into
the third pass, and no routed database was written.

Clock trees on estimated wires
------------------------------

With no routed result, ``scripts/clock_report.tcl`` could not be run on the
ECO. The figures below come from a session run by hand with the same method
(arrivals at the register clock pins, functional mode) on placement estimates
with the updated RC, on the stage's placed database and, for comparison, on
the frozen one:

===================================  ==================  ==================
figure                               frozen (r09)        ECO, placed
===================================  ==================  ==================
clk_core insertion, slow             3.241 to 4.373 ns   5.006 to 7.658 ns
clk_core late-arrival spread, slow   0.791 ns            2.125 ns
clk_fmt insertion, slow              1.918 to 2.319 ns   2.720 to 4.089 ns
clk_fmt late-arrival spread, slow    0.199 ns            1.083 ns
worst register clock pin slew, typ   0.504 ns            0.115 ns
clock nets over 150 ps, typ          3                   0
===================================  ==================  ==================

The repeaters bring the clock slew within the limit at every register, but
they add one to four levels on some branches only, so the insertion nearly
doubles and the spread grows from 0.79 to 2.13 ns. The limits (clk_core
spread 0.30 ns and insertion 2.5 ns at the slow corner, clk_fmt spread
0.20 ns) are missed by the frozen trees already, and more so after the ECO.
A tree rebuilt from buf_4 on the placed ECO database, or repeaters placed at
the same depth on every branch of a level, is the next step. Setup and hold
then have to be repaired again for the new arrivals.

Failed or not run
-----------------

* Detailed routing did not converge in the time: 36,944 violations after two
  of the capped passes. Stripping 62,949 of the 116,691 routed nets costs
  nearly a full route. About 17,000 of them are flip-flop outputs whose
  drive-2 pin overlaps the old one, which a check of each old via against the
  new pin shape could keep.
* The antenna round, fill, ``final.odb``, ``final.v``, the GDS and the
  extracted report (``make kit-eco-report``) were not reached, and sign-off
  was not run on the ECO.
* Setup repair worked on the worst endpoint only, so its figures are no guide
  to what the default (20% of the endpoints) gives.
* The stand-in kit was used. The kit-update script's output differs from it
  in number format only, apart from ``set_wire_rc``, which it leaves as it
  is. The stage then raises the averages by the mean rise of the Metal2 to
  Metal5 figures, so that the estimates see the update. This path was only
  checked to load.
* ``make kit-eco-report-negative`` was not run through make. The report script
  was run by hand on the frozen database and its typical corner, and failed as
  it must (26,000 banned cells, 11 clock nets over 150 ps, worst 0.721 ns).
