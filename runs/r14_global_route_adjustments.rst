r14: layer adjustments between r11's and r13's, and back
========================================================

From r11's synthesized netlist, 8 threads, on the derived outline. The
floorplan, placement and tree stages repeated r13 exactly (commit eb5c4b7 has
no change before global routing): placement -0.459 ns, tree stage -1.16 ns,
TNS -8.68 ns, hold +0.10 ns, 13,353 hold buffers.

First try: 0.5/0.4/0.15/0.15 (commit eb5c4b7)
---------------------------------------------

.. code-block:: text

   Metal2     Vertical      1243585        583139          53.11%
   Metal3     Horizontal    1487357        863235          41.96%
   Metal4     Vertical      1314341       1057534          19.54%
   Metal5     Horizontal    1569373       1288969          17.87%
   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 30/30
   [INFO GRT-0102] Start extra iteration 15/30

The first global route ran all 30 overflow iterations, and the router started
a second round with the non-default rule of the register tree's root net
dropped (``GRT-0273``); it was stopped after 38 minutes. With 43% more Metal2
resources than r13 had, the route still did not converge, so raising the
Metal2 and Metal3 adjustments does not serve this block at this density. The
flow is back at 0.35/0.3/0.1/0.1 (commit 560e182).

Second try: 0.35/0.3/0.1/0.1 (hand-run stage on the same tree database)
------------------------------------------------------------------------

The global-route stage was run by hand on r14's tree database with
``ROUTE_ADJUSTMENTS`` set to r11's figures, which is what commit 560e182 runs.

.. code-block:: text

   [INFO GRT-0303] Global routing runtime = 00:04:24
   Metal2          753501        398493           52.89%             0 /  0 /  0
   Metal3          974617        538243           55.23%             0 /  0 /  0
   Metal4         1130802        254341           22.49%             0 /  0 /  0
   Metal5         1381789        329061           23.81%             0 /  0 /  0
   Total          4240709       1520138           35.85%             0 /  0 /  0

   repair_design, legalization:   max displacement 268.9 u
       final |      78 |     573 |      159 |      0 |   207 |    +0.1% |   -1.202 |     -154.6 |      -13.4 |     56 | u_slot_manager.cand_slot\[4\]$_DFFE_PP_/D
   legalization:                  max displacement 178.6 u
   [INFO GRT-0015] Inserted 424 diodes.      (then 39, 9, 3, 1)
       final |      78 |     335 |       98 |      0 |   143 |    +0.1% |   -1.018 |     -226.7 |      -13.4 |     55 | u_slot_manager.cand_slot\[4\]$_DFFE_PP_/D
   legalization:                  max displacement 260.8 u
   worst slack max -2.49
   worst slack min -0.15
   tns max -41.51

No overflow, and the same layer use as r11. Each setup repair reaches -1.0 to
-1.2 ns, and each legalization after it moves some cell 180 to 270 um and
takes the stage back: the final repair after the diodes (new in commit
d7cf597) reached -1.018 ns, and the stage ended at -2.49 ns (TNS -41.5 ns),
against r11's -2.56 ns. Hold reads -0.15 ns on global-route parasitics, 0.25 ns
below the tree stage's +0.10 ns. The moves are few (the first legalization
moved 3,583 um in all over 120,175 cells) but land on repaired nets, in the
windows that the tree stage fills to 99% (record r13).

Outcome
-------

* Layer adjustments stay at 0.35/0.3/0.1/0.1.
* The repair-after-legalization steps do not hold their gain while the
  legalizer has to move cells by hundreds of microns; run r16 gives the
  placer and the tree more room instead (record r13, density).
