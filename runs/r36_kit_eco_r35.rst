r36: the kit-update ECO of r35 (not finished)
=============================================

r36 is the kit-update ECO of r35, the frozen design (record r35), taken by
``make kit-eco`` on r35's final database. It has not been built to its end
and has not been signed off: no repair round after round 1 has finished, and
the hold stage, finish, GDS, hand-off views and sign-off have not run. The
last ECO layout that was finished and signed off is r33, the ECO of r32
(record r33), which r35 replaces.

First run: the rounds of 5e720ab
--------------------------------

``make kit-eco -o build/flow/final.gds`` at 8f83204 (ECO scripts of 5e720ab),
started after r35's GDS beside its sign-off, at 8 threads. The extraction,
swaps and route stages ended; the repair rounds read, on the wires extracted
with the updated rules (slow corner at 1.12 times the extracted capacitance):

.. code-block:: text

   round 1 input kit_eco_routed.odb:  setup -1.195 ns   hold -0.191 ns
   round 2 input kit_eco_repair1.odb: setup -0.587 ns

The run was ended in round 2 by the end of the session that ran it. Round
2's worst path, from ``host_resp_ready`` into ``u_ingest.host_desc_ready``,
ran through two buf_4 stages that no step of the round could mend:

.. code-block:: text

   wire70146    buf_4 at (811, 1132) um, driver fanout70145 at (121, 1487) um, loads near
                (220, 841) um: 1,925 um of wire where 745 would do; 0.349 pF,
                0.652 ns, 0.542 ns slew
   place52834   buf_4 on 0.418 pF: 0.382 ns, then 0.634 ns in the nor3 that its
                0.544 ns slew drives

The next path into the same register, from ``host_desc_valid``, ran through
``place58089``, a buf_4 on 0.452 pF (0.707 ns slew).

Cause
-----

The weak-driver step of the rounds (``flow/kit_eco_repair.tcl``, section
Weak drivers on setup paths) gave a slow logic cell the next drive or a
buf_4 beside it, but left buffers out, and the sizing passes only resize. A
buf_4 is the largest buffer that the updated kit allows, so a buf_4 on a long
wire, or a buffer that legalization or an earlier repair had put far off the
way from its driver to its loads, stayed as it was through every round. The
step read only the worst path of each endpoint, so that the second path into
an endpoint, through another such buffer, was not seen while the first was
failing.

Mend (commit 1571d4c)
---------------------

* A buffer on a path under the setup margin, with over 0.45 ns of slew at
  the slow corner, whose two wires (driver to buffer, buffer to the centre of
  its loads) run more than 1.5 times the straight way plus 100 um, is moved
  to the first point from halfway along the straight way outwards that no
  macro or halo covers; its nets keep their placement estimates until the
  next extraction.
* A buf_4 over that slew gets a buf_4 repeater halfway to each quadrant of
  its loads whose farthest load lies more than 100 um away and at least half
  as far as the farthest of all.
* The step reads up to five paths an endpoint.
* ``flow/kit_eco_repair.sh`` resumes at round N from ``kit_eco_repairN-1.odb``
  with ``ECO_REPAIR_ROUND=N``.

In a test session on round 2's input (new nets on estimates), moving
``wire70146`` halfway and a repeater on ``place52834``'s wire took the path
from -0.587 to -0.328 ns; a repeater alone, without the move, made it
-0.898 ns, since the only free site lay near the driver.

Runs with the mend
------------------

Two runs at 8 threads, both ended by the end of the session before their
round finished:

.. code-block:: text

   round 2 from the first run's kit_eco_repair1.odb (in a folder of its own):
     weak drivers: 5 resized, 25 buffered, 5 repeaters, 1 buffer moved;
     after them setup -0.309 ns, TNS -2.755 ns (changed nets on estimates)
   make kit-eco from round 1 (extraction, swaps and route kept by their keys):
     round 1 input setup -1.195 ns, hold -0.191 ns;
     weak drivers: 19 resized, 46 buffered, 8 repeaters, 1 buffer moved

The build folder of these runs was then lost with the machine, so the ECO
starts again from the frozen design.

Rebuild of the frozen design
----------------------------

The frozen design is rebuilt from an empty build folder by ``make finish``
at 1571d4c, at 8 threads, on a machine whose stages take about twice r35's
times. Every stage so far gives r35's figures:

.. code-block:: text

   stage          time (s)   result
   synth               143
   global_place        824
   place               235
   cts                 539
   global_route       1459   macro diodes 658, 332, 1,624 left out; TNS -7.34 ns, as r35
   detail_route       5473   0 violations, 5 antenna nets after repair, as r35
                             (a CI run beside it)
   eco                8969   round inputs: setup -0.081, +0.108, +0.116, +0.116 ns and
                             hold -0.323, -0.007, -0.009, +0.020 ns, as r35; met at round 4

The antenna margin stage, finish and GDS were running when this record was
written; ``make kit-eco`` follows them.

Rounds, worst setup at the slow corner
--------------------------------------

Each round's input, extracted with the updated rules; "estimate" marks a
round's own figure with its changed nets on placement estimates.

.. code-block:: text

   round   rounds of 5e720ab        rounds of 1571d4c
   1       -1.195 ns (input)        -1.195 ns (input)
   2       -0.587 ns (input)        -0.309 ns after the weak drivers (estimate,
                                    on the first run's round-1 database)
   3 to 5  not run                  not run

What failed or was not checked
------------------------------

* No round with the mend has finished, so the mend is not shown to close the
  ECO of r35; ``make signoff``'s ``wsb_eco`` half has not run on r35.
* The clock-gate useful skew of 38feadd has run only inside the rounds above,
  never through a round's next extraction.
* The first run's round-2 hold figure and the other counts of its round
  inputs were in logs that were lost with the build folder.
