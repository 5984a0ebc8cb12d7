r32: the refill finder with member pointers, laid out and signed off again
==========================================================================

r32 builds the frozen design again from the RTL of commit 39da2f8, in which
each group of 16 zones has a member pointer in the refill finder, and takes the
kit-update ECO on it (scripts of commit 4029d28). The outline, floorplan and
every flow script of the frozen design are those of r31.

The finder
----------

The finder let each group offer its lowest eligible zone, and only the groups
took turns. With one zone of each group failing at every check at a latency
of 4 ``clk_fmt`` cycles, the failing zone is eligible again about 20 core
cycles after its issue, while the group pointer comes back in about 32, so
zone 61, above failing zone 48 in group 3, was never loaded. Each group now
picks its next eligible zone in turn (plan, section Drain; review rows F1 and
F4 to F7).

The testbench in ``tb/`` is locked as it stands. Its ``test=order`` checks
the former rule, and on the new RTL it reports three picks that the member
pointers make differently. The second bench (the locked copy with
``tests/cases/wsb_tb_next.patch``, ``make bench-next``) checks every refill
against the new rule and adds ``test=refill``:

.. code-block:: text

   RTL of 1f97cf7, before the change (second bench)
   test=order:  BENCH FAIL: 5 errors in test order
                ERROR ... refill order: zone 19 issued after zone 3, round-robin over the parked zones gives zone 29
   test=refill: BENCH FAIL: 1 errors in test refill
                ERROR ... refill: zone 61 had no command in 2000 core cycles after its admission, while zone 48 failed 79 times

   RTL of 39da2f8
   test=order:  BENCH PASS  (refill order checked on 31 parked zones)
   test=refill: BENCH PASS  (zone 61 issued 31 core cycles after its admission, its group's failing zone 48 failed 17 times)

``make bench-next-negative`` shows the same failure on
``tests/cases/finder_lowest_first.patch``, which is also a sign-off fault.
The locked bench's other eleven runs pass on the new RTL. Sign-off counts a
second bench only in its coverage and mutants, and both stop while a run of
the locked bench fails, so they were run with the second bench in the locked
one's place, in a copy of the project (``signoff run signoff/wsb.toml --only
design,bench,coverage,mutants``): bench 16 of 16, lines 99.5%, branches
98.4%, mutants 100% and 100% (30 of 30 and 20 of 20).

The same bench measured the round trip of one zone. With the formatter
presenting each last result N ``clk_fmt`` cycles after taking the command
(``+test=workload +fmt_latency=N``, seed 1), the single-zone phase gave:

.. code-block:: text

   N = 33   intervals 2.000 1.999 2.000 core cycles   BENCH PASS
   N = 34   intervals 2.000 2.000 2.000 core cycles   BENCH PASS
   N = 35   intervals 2.000 2.052 2.052 core cycles   BENCH FAIL (rate check)

With 62 core cycles (525 ns) for 31 commands, the crossings and the verify
pipeline therefore take about 147 ns of the round trip (*Epsomite-WSB
integration notes*, section Formatter).

Frozen design
-------------

``make finish`` and then ``make -j2 signoff`` ran in the project's own
checkout at commit 39da2f8 (the frozen stages are unchanged up to 4029d28),
with CI, bench runs and probe sessions beside it. The outline, floorplan,
grid and pins are those of r30 and r31.

.. code-block:: text

   synthesis      74,889 logic cells, 18,315 flip-flops, 1,226 clock gates (r31: 73,284 and 18,251)
   tree           329 delay buffers, 1,806 hold buffers (r31: 321 and 2,449)
   global route   no overflow; Metal2 56.8%, Metal3 54.4%, Metal4 13.5%, Metal5 10.7%
                  setup -0.50 ns (host_desc_valid into host_desc_ready), hold -0.14 ns
   eco.sh: round 1 input 8_route.odb:      setup 0.075 hold -0.246 slew 19 capacitance 8 fanout 17
   eco.sh: round 2 input 9_eco_round1.odb: setup 0.086 hold  0.022 slew 1 capacitance 0 fanout 4
   eco.sh: round 3 input 9_eco_round2.odb: setup 0.074 hold  0.021 slew 0 capacitance 0 fanout 1
   eco.sh: round 4 input 9_eco_round3.odb: setup 0.074 hold  0.021 slew 0 capacitance 0 fanout 0

Stage times (s), ``build/flow/times.log``, 8 threads:

.. code-block:: text

   synth 149, floorplan 12, scan_replace 7, pdn 4, global_place 789, place 236,
   cts 467, global_route 1190, detail_route 2741, eco 3322, finish 35, gds 13

8,965 s (about 2.5 hours) from RTL to GDS, against 7,096 s for r31 on a quiet
machine. The post-route repair needed a third round for one fanout violator.

The setup margin fell from +0.237 ns (r31) to +0.074 ns. The worst path is now
a chain-busy split read (``u_ingest.busy_zone[2]`` into
``u_slot_manager.busy_part_q[0][7]``); the finder's own stage stands at
+0.242 ns (``group_head_q``) and its member pointers at +3.030 ns, so the
change moved the placement rather than adding a critical path.

``signoff run signoff/wsb.toml -D flow=build/flow --record`` (from ``make
signoff``) gave:

.. code-block:: text

   PASS  lock, design, size, placement, structure, antenna, equiv, grid, crossings, macros,
         electrical, parasitics, slack, corners, exceptions, clocks, constrained, sdc, power,
         routing, ir, rtl, lvs, drc (3 of 3, 862 rules, 4,613 s), goals (7 of 7), faults (2 of 2)
   OPEN  bench (15 of 16: test=order), coverage, mutants, gatesim (22 of 24: test=order on
         both netlists)
   N/A   frozen, rebuilt, levels, record (17 figures written to runs/signoff.csv)
   SIGNOFF OPEN wsb (not signed off): 26 passed; open: bench, coverage, mutants, gatesim

The figures it wrote: setup +0.073867 ns, hold +0.021244 ns, cell area
2.33093 mm2, die 5.733 mm2, power 118.105 mW, wire length 9.025 m. The
crossings check passed with the corrected reasons of both resets and of the
check FIFO. The faults check planted both faults, the finder's among them, and
each was caught.

The own checks of ``make signoff-wsb``:

.. code-block:: text

   wsb own check report-final:   PASS
   wsb own check check-final:    PASS  utilization 54.0% (51.5% to 54.5%); keep-out, pin sides,
                                       macro pin edges, 8 scan chains (2,545 or 2,546 and 458),
                                       routing layers
   wsb own check clock-report:   FAIL  clk_core 2.952 to 4.011 ns, spread 0.748 ns (targets 2.5
                                       and 0.30 ns); clk_fmt spread 0.200 ns (target 0.20 ns)
   wsb own check scan-sim-final: PASS
   wsb own check xprop-sim:      PASS

``make views-flow`` wrote the views in 426 s at 2 threads and they passed
their check.

Kit-update ECO
--------------

Two changes to the ECO came from r31's diagnosis (commit 4029d28): the swaps
stage times the nets that keep their pins on the frozen wires extracted with
the updated rules, and the repair rounds resize every driver over its slew or
capacitance limit on the extraction before ``repair_design``, and repair setup
by resizing only, since a resized cell keeps its nets' extracted wires.

.. code-block:: text

   extracted final.odb with the updated rules: slow setup WNS -0.543 TNS -2.470
   kit ECO before repair, 1341 changed nets estimated, the others extracted:
                                                slow setup WNS -1.759 TNS -320.664 hold -0.892
   kit_eco_place 1257 s, kit_eco_route 1963 s
   round 1 input kit_eco_routed.odb: setup -0.872 hold -0.397 slew 10 capacitance 2 fanout 11 antenna 3
     pass 1 (288 cells up, 539 hold delay cells), extraction read again:  setup -0.646
     pass 2 (11 cells up):                                                setup -0.417
     passes 3 and 4: no move
   round 2 input kit_eco_repair1.odb: setup -1.124 hold -0.597 slew 0 capacitance 0 fanout 3 antenna 0

The first round's own reading, with the changed nets on their estimates and
the rest on the extraction, closed at -0.417 ns, and the next extraction read
-1.124 ns. Its worst path, into ``u_slot_manager.group_count_q[1][5]``, runs
through ``fanout71950``, a buf_1 that ``repair_design`` placed in that round
and that drives 0.198 pF of routed wire (0.948 ns), and through three
``sg13g2_dlygate4sd3_1`` (0.64 to 0.68 ns each) that the round's hold repair
put in on the estimated setup slack. Resizing alone therefore did not keep the
rounds on their extraction: buffers and delay cells remain the moves that put
nets on estimates. The run was stopped in round 2, with no ECO database.
A probe then ran one round again on the same input (``kit_eco_routed.odb``,
``ECO_ROUNDS=1``, so the round took the last round's 0.48 ns limit for the
port-register clocks) with two changes to ``flow/kit_eco_repair.tcl``: buffers
of drive 1 and 2 are kept out of the round's repairs, and the hold repair keeps
0.3 ns of setup (``repair_timing -hold -setup_margin 0.3``) on the paths it
delays:

.. code-block:: text

   round 1 passes: 1,190 hold buffers, setup -0.646, -0.417, -0.417, -0.417 ns; hold -0.090 ns
   round 2 input kit_eco_repair1.odb: setup -0.541 hold -0.008 slew 2 capacitance 1 fanout 4 antenna 2

The gap between a round's reading and the next extraction fell from 0.707 to
0.124 ns, and hold from -0.597 to -0.008 ns, so both changes are kept in the
script. A second probe round on that output did not hold the gain:

.. code-block:: text

   round 2 passes: setup -0.429, -0.404, -0.404, -0.404 ns; hold +0.011 ns
   round 3 input: setup -0.949 hold -0.304 slew 0 capacitance 0 fanout 2 antenna 0

so the mended rounds still do not converge (gap 0.545 ns in their second
round), and resizing alone stalls at about -0.40 ns.

In the first probe's output the worst paths run into desc b1's port B address
(``B_ADDR[4]`` at -0.54 ns) and ``u_verify.v3_guard_end``. The first passes
through 26 buffers of earlier repairs, among them a buf_4 (``rebuffer70307``)
on 0.416 pF, and its register is clocked 1.196 ns after the SRAM. Delaying
desc b1's clock, or driving that wire from nearer the macro, is not tried yet.
No ECO database was finished.
