r34: both halves signed off with the locked finder tests, and an unattended rebuild of the kit-update ECO
=========================================================================================================

r34 changes no database that is signed off. The locked testbench now carries
the refill finder's member-pointer rule in ``test=order`` and the finder case
``test=refill``, run together as ``+test=order,refill``. Commit 0583619 takes
it (``design.json`` runs that entry, the fault ``finder_lowest_first`` points
at it, and the second bench with its patch, scripts, make targets, CI steps
and ``[[extra_bench]]`` is gone), and removes the ``signoff/pending`` rows for
``test=order``, coverage, mutants and gatesim of both halves. r32 (the frozen
design) and r33 (its kit-update ECO) were signed off again with it. The ECO
database was then rebuilt by ``make kit-eco`` from r32's routed swaps, with
the rounds' two session stops mended.

Testbench run by hand
---------------------

``tb/run.sh workload 1`` with the locked copy, then the bench binary with
``+test=workload +seed=1 +fmt_latency=N`` (RTL 39da2f8):

.. code-block:: text

   N = 33   single-zone phase: admit, drain, retire intervals 2.000 1.999 2.000   BENCH PASS
   N = 34   single-zone phase: 2.000 2.000 2.000                                  BENCH PASS
   N = 35   single-zone phase: 2.000 2.052 2.052                                  BENCH FAIL (by design of the run)

These are the figures that the integration notes (Formatter) give.

Sign-off of the frozen design (r32)
-----------------------------------

``signoff run signoff/wsb.toml --record`` on r32's final database, with the
working tree of commit 0583619, started at 03:15:

.. code-block:: text

   PASS  lock (3 of 3), design, size, placement, structure, bench (16 of 16), antenna, equiv,
         crossings (8 of 8), grid, mutants (30 of 30 and 20 of 20 control), parasitics,
         electrical (19 of 19), corners, slack (39 of 39), macros, coverage (lines 99.53%,
         branches 98.44%), gatesim (24 of 24), clocks, exceptions, constrained, sdc, power,
         routing, ir, rtl, lvs (13 of 13), drc (3 of 3, 8,156 s), goals (7 of 7), faults (2 of 2)
   N/A   frozen, rebuilt, levels, record (17 figures written, unchanged in runs/signoff.csv)
   SIGNOFF PASS wsb: 30 passed

The fault ``finder_lowest_first`` (``tests/cases/finder_lowest_first.patch``)
was caught by ``bench:run/test=order,refill`` with 6 errors, the first a
refill order error (zone 19 issued after zone 3). The DRC took longer than on
r32's first sign-off (4,613 s) because a second sign-off run and
the ECO rounds ran beside it.

A sign-off run of the ECO started beside it at 03:28 was ended by the
kernel's out-of-memory killer after about 25 minutes (its own process held
10 GB, the frozen run's 9.6 GB, the DRC processes 15 GB); its tools were
stopped by hand and the run was started again once the frozen run had ended.
``make signoff`` takes ``build/signoff.lock`` for each sign-off run, so that
two never run side by side; the two runs here were started by hand.

Sign-off of the kit-update ECO (r33)
------------------------------------

``signoff run signoff/wsb_eco.toml --record`` on r33's final database, with
the same configuration, started at 05:35:

.. code-block:: text

   PASS  lock (2 of 2), design, size, placement, bench (16 of 16), structure, antenna,
         crossings (8 of 8), equiv, grid, mutants (30 of 30 and 20 of 20 control), parasitics,
         electrical (19 of 19), slack (39 of 39), corners (15 of 15), macros, coverage (lines
         99.53%, branches 98.44%), frozen (8 of 8), gatesim (24 of 24), exceptions, clocks
         (16 of 16), constrained, sdc, power, routing (7 of 7), ir, rtl, lvs (13 of 13),
         drc (3 of 3, 7,026 s), goals (7 of 7)
   N/A   rebuilt, levels, faults (none listed for the ECO), record (17 figures written,
         unchanged in runs/signoff.csv)
   SIGNOFF PASS wsb_eco: 30 passed

Its timing is r33's: setup +0.006884 ns at the slow corner (``_270013_`` into
``lookup_part_out_q[0][26]``), +1.9657 ns typical, +2.9782 ns fast; hold
+0.020488 ns at the fast corner. The frozen check counts 4,736 cells added,
45 removed, 28,412 resized, 15,986 moved and 50,251 nets rerouted against
r32, with ports, pins, pin order, outline and the top layers unchanged.

The rounds' two session stops
-----------------------------

r33's record lists a round that stopped with signal 11 in
``grt::GlobalRouter::addDirtyNet`` when ``repair_timing``'s first resize was
the round's first edit. ``repair_timing`` sets the parasitics source to
``detailed_routing`` when ``design_is_routed`` holds, and that source starts
the global router's incremental mode in a session that has run no global
route. A round that has inserted a cell before has an unrouted net, so the
source stays ``placement``. On r33's pre-hold database with the round-4
extraction, a session that loads, reads the extraction and calls
``repair_timing -setup`` stopped so within 3 minutes; with
``design_is_routed`` answering 0 during the call it ran through. Commit
f2af431 wraps the passes' ``repair_timing`` calls so.

The first rebuild at f2af431 then stopped in round 1's weak-driver step:
after two ``replace_cell`` calls, ``insert_buffer`` failed with EST-0104
(inconsistent parasitics state). On the same database a resize followed by
an ``insert_buffer`` gives EST-0104, and the ``insert_buffer`` followed by the
resize passes. Commit ef48abe inserts each step's buffers first and resizes
after (weak drivers, capacitance), and reads the extraction again after the
capacitance step when it resized.

Rebuild of the ECO (``make kit-eco`` at ef48abe)
------------------------------------------------

``make ECO_DIR=build/eco_rb NUM_CORES=8 kit-eco`` from 05:04, in a folder of
its own so that r33's database stayed in place for its sign-off. The
extraction, swaps and route stages of r33 were copied in: their inputs hash as
they did (extraction ``390e5f47b82f923c``, swaps ``0b3df5c2839a1a90``, route
``3a109932a52e6c86`` in ``build/eco``), and their keys were written for the
new folder's paths, so make kept them. Every frozen stage was kept by its own
key. The repair rounds ran from round 1:

.. code-block:: text

   round 1 input kit_eco_routed.odb:  setup -0.872 hold -0.397 slew 10 cap 2 fanout 11 antenna 3
     5 tree nets given a repeater, 2 over a macro left; 13 port-register leaves tapped
     (27 port registers more than 0.40 ns after the mean); useful skew 305 buffers on
     274 clock pins; weak drivers 53 resized, 38 buffered; passes -0.327 ns each,
     hold -0.451, -0.395, -0.360, -0.351 ns
   round 2 input kit_eco_repair1.odb: setup -0.341 hold -0.146 slew 1 cap 1 fanout 2 antenna 0
     useful skew 84 buffers on 61 clock pins; weak drivers 22 buffered;
     passes -0.101 ns, hold +0.015 ns
   round 3 input kit_eco_repair2.odb: setup -0.192 hold +0.016 slew 0 cap 0 fanout 1 antenna 0
     useful skew 2 buffers; weak drivers 1 buffered; passes -0.032, -0.025, -0.025, -0.025 ns,
     hold +0.020 ns
   round 4 input kit_eco_repair3.odb: setup -0.018 hold +0.017 slew 0 cap 0 fanout 1 antenna 0
     no skew, no weak driver; repair_timing ran (no stop); passes -0.018 ns, hold +0.020 ns
   round 5 input kit_eco_repair4.odb: setup -0.018 hold +0.020 slew 0 cap 0 fanout 0 antenna 0
     passes -0.018 ns
   round 6 input kit_eco_repair5.odb: setup -0.018 hold +0.020, all else 0
   kit_eco_repair.sh: 5 rounds done; kit_eco_repair5.odb is the result   (kit_eco_repair 12,663 s)

Round 1 took 62 minutes, rounds 2 and 3 41 and 44 minutes, with the two
sign-off runs beside them. Against r33's rounds (-0.872, -0.371, -0.266 ns at
the inputs of rounds 1 to 3) the weak-driver step from round 1 on gave a
better input to rounds 2 and 3, and each next extraction read within 0.1 ns
of the round's own figures (-0.327 against -0.341, -0.101 against -0.192,
-0.025 against -0.018 ns).

What is left at round 4's input, slow corner on the updated rules:

.. code-block:: text

   u_drain.g_entry[7].u_gate.u_cell/GATE   -0.018 ns   a clock gate's enable (3 endpoints, TNS -0.018 ns)
   fanout75081/X                           fanout 9 of 8 (mended in round 4)

The useful skew leaves clock gates out, and the hold stage's clock-pin
buffers serve registers only, so the enable can be mended only on its data
path, which the sizing-only passes did not find. The fanout net is one that
repair_design reports and does not mend. In r33 the misses left after the rounds
were registers (``lookup_part_out_q``), which the hold stage mended; the
clock-gate enables there had been mended in its probe round (weak drivers
and passes).

The repair stage ran to its end unattended, with no stop: five rounds,
-0.018 ns left at the clock gate's enable. The hold stage had begun its
extraction when the run was stopped by hand to land this work; the hold
stage serves registers only, so its result would not have met setup. No
database of the rebuild is finished or signed off.

The tool row on the frozen check
--------------------------------

The ``eco_frozen_macros_grid`` row was tried again on r33 with signoff 1.6d:
a copy of ``signoff/wsb_eco.toml`` in the build folder with ``placement``
added to ``keep`` and ``except = ["*[!o]"]``, meant to leave only the names
that end as the macros' (``*.u_macro``) do, run with ``--only frozen``:

.. code-block:: text

   FAIL  frozen  8 of 10 items passed, 181 s
         fail placement: 16031 changes: _133787_ (was 2313.12 608.58 R0, is 2313.6 608.58 R0), ...
         fail listed: 1 frozen.except names that match no change: *[!o]

The except names are not matched by character class, and the changed cells
include hierarchical cells under the macros' own prefixes, so an except list
that leaves only the macros would have to name every shape of standard-cell
name. The row stands; ``make check-frozen-layout`` passes on r33.

Open
----

* ``kit_eco_rebuild``: r33's database stands as the signed-off ECO; a
  database that ``make kit-eco`` builds unattended needs the enable of a
  clock gate mended in the rounds, then a run from
  round 1 (about 4 hours at 8 threads here) and a sign-off run (about 2
  hours).
* The useful skew's hold bound takes an input whose setup and hold slack
  together reach 0.4 ns as mendable by the hold repair, which assumes that
  its short and long paths do not share the cells that a delay would slow.
  The tap delay (0.25 ns) and the skew step (0.13 ns a buf_4) are constants,
  not measured on the net.
* Two sign-off runs started side by side by hand ran out of memory; ``make
  signoff`` serialises them with ``build/signoff.lock``.
