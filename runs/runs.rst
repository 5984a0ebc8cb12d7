Runs
====

Each run is on the full design at the 8.474 ns core clock. Timing is at the slow
corner (1.08 V, 125 C) with 5% derates and the specified uncertainty, placement
parasitics and ideal clocks. Area is the standard-cell area after placement,
without macros.

=====  ========  ============  ===========  ===========  ===========  ========  ====  ================
run    commit    stage         setup WNS    setup TNS    hold         overflow  DRC   cell area
=====  ========  ============  ===========  ===========  ===========  ========  ====  ================
r01    8306099   global        (stopped)    (stopped)    n/a          n/a       n/a   2.11 mm2 movable
                 placement                                                            in 1.18 mm2
r02    8306099+  detailed      -10.777 ns   -35,630 ns   -0.477       n/a       n/a   1.74 mm2
                 placement
r03    8306099+  detailed      -8.027 ns    -38,210 ns   -0.493       n/a       n/a   not reported
                 placement
r04    ea52c2b+  detailed      -5.79 ns     -34,556 ns   -0.48        n/a       n/a   not reported
                 placement
r05    1d2681a   detailed      -1.425 ns    -692 ns      -0.476       n/a       n/a   1.73 mm2
                 placement
r06    9e3a42e   detailed      -0.881 ns    -12.1 ns     -0.471       n/a       n/a   1.70 mm2
                 placement
r07    9083f48+  detailed      -0.097 ns    -0.277 ns    -0.472       n/a       n/a   1.79 mm2
                 placement
r08    32a22bf+  global        -0.215 ns    -21.6 ns     -0.25        0         n/a   1.80 mm2
                 route                                                                placed
r09    ed7fa33   final         -2.274 ns    -154.6 ns    -0.077       0         0     2.35 mm2
                 database      (own         (own         (slow)                 (1)   at global route
                               report)      report)
r10    f0ef2c6   detailed      -2.41 ns     -8.76 ns     -0.10        0         n/a   2.33 mm2
                 route (2)     at global    at global    at                           at global route
                               route        route        global
                                                         route
r09    507e581   sign-off      -3.103 ns    -480.4 ns    -0.228       0         0     2.35 mm2
                 (whole)       (slow)       (slow)       (fast)                 (3)
r11    fe92dfe   global        -2.56 ns     -94.0 ns     -0.21        0         n/a   not reported
                 route (4)     (estimate)   (estimate)
r12    c46fe16   post-route    -1.242 ns    -76.3 ns     +0.021       0         (5)   r09's +0.2%
                 repair on     (repair's    (endpoints,  (repair)
                 r09           own)         repair's)
r12    b84e515   sign-off      -10.165 ns   -2,032 ns    -0.007       0         (6)   r09's +0.2%
                 (partial)     (slow)       (slow)       (fast)
r12    d7cf597   post-route    (stopped)    (stopped)    n/a          (7)       n/a   n/a
                 repair on
                 r09
r13    d7cf597   tree          -1.16 ns     -8.68 ns     +0.10        (8)       n/a   not reported
r14    eb5c4b7   global        (stopped)    (stopped)    n/a          (9)       n/a   not reported
                 route
r14    560e182   global        -2.49 ns     -41.5 ns     -0.15        0         n/a   not reported
                 route (10)
r12    560e182   post-route    (stopped)    (stopped)    n/a          n/a       (13)  n/a
                 repair on
                 r09
r15    560e182+  global        -1.61 ns     -144.9 ns    -0.79        0         n/a   not reported
                 route (11)
r16    ef5efb1   global        -0.82 ns     -87.2 ns     -0.59        0         n/a   not reported
                 route (12)
r16    c2c7e3b   post-route    -0.469 ns    -3.6 ns      +0.020       0         0     not reported
                 repair        (repair's)   (endpoints)  (repair)
                 (14)
r16    c2c7e3b   sign-off      -0.748 ns    -32.86 ns    met          0         (15)  not reported
                 (whole)       (slow)       (slow)
r17    1036ccf+  tree (16)     -0.25 ns     -0.65 ns     +0.08        n/a       n/a   not reported
r17    1036ccf+  global        -0.30 ns     -14.08 ns    -0.35        0         n/a   not reported
                 route
r17    1036ccf+  post-route    (17)         (17)         (17)         0         (17)  not reported
                 repair
r18    0fc079e   tree (18)     -0.23 ns     -1.42 ns     +0.09        n/a       n/a   not reported
r19    e8ed619   tree (19)     -0.00 ns     -0.00 ns     +0.09        n/a       n/a   not reported
r19    e8ed619   global        -0.07 ns     -0.14 ns     -0.72        0         n/a   not reported
                 route
r19    e8ed619   detailed      +0.283 ns    0.000 ns     -0.403       0         0     not reported
                 route (22)    (extracted)               (extracted)
r19    6bf8453+  post-route    +0.092 ns    0.000 ns     +0.016       0         0     not reported
                 repair (23)   (extracted)               (extracted)
r19    6bf8453+  sign-off      +0.092 ns    0.000 ns     +0.006       0         0     2.29 mm2
                 (whole)       (slow)       (slow)       (fast)                 (24)  routed
r20    5255c25   kit-update    -3.736 ns    -5,928 ns    +0.020       0         (20)  not reported
                 ECO on r09    (estimate)   (estimate)   (fast,
                                                         estimate)
r21    0de34aa   kit-update    -2.506 ns    -1,732 ns    +0.016       0         0     not reported
                 ECO on r17    (estimate)   (estimate)   (slow,       (21)
                                                         estimate)
r22    2bdf061   kit-update    -2.266 ns    -1,137 ns    -0.322       n/a       n/a   not reported
                 ECO on r19    (estimate)   (estimate)   (slow,
                 (25)                                    estimate)
r22    2bdf061   ECO           -0.001 ns    -0.001 ns    -0.406       0         0     not reported
                 routed                                  (slow)                 (26)
r22    09fb77a+  ECO repair    -0.006 ns    -0.010 ns    +0.008       0         0     not reported
                 rounds (27)                             (fast)
r23    5717308+  ECO with      +0.009 ns    0.000 ns     -0.615       0         0     not reported
                 drive                                   (slow)
                 clones (28)
r24    0800f7e   sign-off      +0.0995 ns   0.000 ns     +0.0136      0         0     2.29 mm2
                 (whole,                                 (fast)                       routed
                 clean
                 checkout)
                 (29)
r24    a1cf5c0+  kit-update    -0.075 ns    n/a          -0.025       0         0     not reported
                 ECO, three                              (slow)
                 rounds (30)
r25    f4d7068   kit-update    +0.082 ns    0.000 ns     +0.020       0         0     not reported
                 ECO, five                               (fast)
                 rounds,
                 sign-off
                 (31)
r26    be0c6dd   sign-off      +0.2839 ns   0.000 ns     +0.0109      0         0     2.29 mm2
                 (whole)                                 (fast)                       routed
                 (32)
r27    7e0f16c   kit-update    +0.0494 ns   0.000 ns     +0.0106      0         0     2.14 mm2
                 ECO of                                  (fast)                       routed
                 r26,
                 release
                 run (33)
r28    462d5af   sign-off      +0.2839 ns   0.000 ns     +0.0109      0         0     2.29 mm2
                 (whole,                                 (fast)                       routed
                 clean
                 checkout)
                 (34)
r29    6bd5243   kit-update    +0.0380 ns   0.000 ns     +0.0164      0         0     2.14 mm2
                 ECO of                                  (fast)                       routed
                 r26,
                 sign-off
                 (35)
r30    7609df7   global        -0.02 ns     -0.03 ns     -0.22        0         n/a   not reported
                 route (36)
r30    21a6991   post-route    +0.237 ns    0.000 ns     +0.020       0         0     not reported
                 repair        (extracted)               (extracted)
r30    21a6991   sign-off      +0.2371 ns   0.000 ns     +0.0201      0         0     2.30 mm2
                 (whole,                                 (fast)                       routed
                 clean
                 checkout)
                 (37)
r30    21a6991   kit-update    -0.326 ns    n/a          -0.351       n/a       n/a   not reported
                 ECO of r30,                             (slow)
                 first round
                 (38)
r31    17efa32   sign-off      +0.2371 ns   0.000 ns     +0.0201      0         0     2.30 mm2
                 (whole,                                 (fast)                       routed
                 clean
                 checkout)
                 (39)
r31    17efa32   kit-update    -0.300 ns    -1.16 ns     +0.013       n/a       n/a   not reported
                 ECO of        (round 4     (endpoints,  (round 4
                 r31,          input)       slow)        input)
                 repair
                 rounds (40)
r32    39da2f8   global        -0.50 ns     -1.37 ns     -0.14        0         n/a   not reported
                 route (41)
r32    39da2f8   post-route    +0.074 ns    0.000 ns     +0.021       0         0     not reported
                 repair        (extracted)               (extracted)
r32    4029d28   sign-off      +0.0739 ns   0.000 ns     +0.0212      0         0     2.33 mm2
                 (whole)                                 (fast)                       routed
                 (42)
r32    4029d28   kit-update    -1.124 ns    n/a          -0.597       n/a       n/a   not reported
                 ECO of        (round 2     (slow)       (round 2
                 r32,          input)                    input)
                 repair
                 rounds (43)
r33    a1c628d   kit-update    -0.023 ns    -0.030 ns    +0.020       n/a       n/a   not reported
                 ECO of        (round 4     (slow)       (round 4
                 r32,          input)                    input)
                 repair
                 rounds (44)
r33    70a473d   sign-off      +0.0069 ns   0.000 ns     +0.0205      0         0     not reported
                 (ECO)                                   (fast)
                 (45)
r32    0583619   sign-off      +0.0739 ns   0.000 ns     +0.0212      0         0     2.33 mm2
                 (whole)                                 (fast)                       routed
                 (46)
r33    0583619   sign-off      +0.0069 ns   0.000 ns     +0.0205      0         0     not reported
                 (ECO)                                   (fast)
                 (47)
r34    ef48abe   kit-update    -0.018 ns    -0.018 ns    +0.017       n/a       n/a   not reported
                 ECO of        (round 4     (slow)       (round 4
                 r32,          input)                    input)
                 rebuild
                 (48)
r35    5e720ab   post-route    +0.116 ns    0.000 ns     +0.020       0         0     not reported
                 repair        (extracted)               (extracted)
                 (49)
r35    73f3eb9   sign-off      +0.1183 ns   0.000 ns     +0.0200      0         0     2.34 mm2
                 (whole)                                 (fast)                       routed
                 (50)
r36    5e720ab   kit-update    -0.587 ns    n/a          n/a          n/a       n/a   not reported
                 ECO of        (round 2     (not kept)   (not kept)
                 r35,          input)
                 repair
                 rounds (51)
=====  ========  ============  ===========  ===========  ===========  ========  ====  ================

(1) Router violations; 6 antenna nets remained. The r09 figures come from the
flow's own report on extracted parasitics, before any sign-off run.
(2) Detailed routing ended with the session at 51 violations in its 14th
iteration; no routed database was left.
(3) The first whole sign-off run, on r09's final database: slow corner at 1.12
times the extracted capacitance. DRC 0, 6 antenna nets.
(4) The wire capacitance calibrated (slow corner 1.4 times the platform's);
detailed routing was still running when this table was written.
(5) Detailed routing of the 2,337 touched nets reached 0 violations; the
antenna round after it stopped with DRT-0352 and the result was lost (see the
record). The figures are the repair's own, not sign-off's.
(6) The second try, routed to 0 violations, with fill and GDS; the whole
sign-off run ended with the session after 17 of its checks. A resized cell
moved 297 um in legalization; 47 antenna nets.
(7) Legalization without a bound moved 4,715 cells (up to 174.8 um), and the
incremental global route overflowed under the new layer adjustments; stopped
by the end of the session.
(8) Global routing with adjustments of 0.65/0.5/0.15/0.15 was still in its
overflow iterations after three hours; stopped by the end of the session.
(9) Layer adjustments 0.5/0.4/0.15/0.15: 30 overflow iterations and part of a
second round without clearing the overflow; stopped.
(10) The global-route stage run by hand on r14's tree database with r11's
adjustments, as commit 560e182 has them.
(11) Hand-run tree and global-route stages on r13's placement: hold margin
0.1 ns and no clock non-default rule at the tree stage.
(12) Placement density 0.55, a tree of sg13g2_buf_8, hold margin 0.1 ns, no
clock non-default rule. Placement -0.301 ns, tree stage -0.88 ns.
(13) Fourth try, with r09's own layer adjustments; 139 router violations
after thirteen passes, stopped with the session.
(14) r16 routed in detail in 62 minutes to 0 violations; the post-route
repair started from -1.060 ns and hold -0.457 ns on extracted wires.
(15) Whole sign-off run with ``--record``. Hold met in both modes at every
corner, antenna 0, clock slew met; 5 slew and 8 capacitance pins and the port
skew of clk_core (0.544 ns) over. DRC in the record.
(16) The die centre free of macros, clock gates moved to their registers; 4
threads through global route, later stages by hand with 8.
(17) Routed to 0 violations; the repair's own figures +0.028 ns setup and
+0.020 ns hold. Sign-off without the decks: setup -0.691 ns on 105 endpoints,
hold, clocks and antennas met (record r17).
(18) The RTL with split reads and the pending-write stage of commit 0fc079e,
placement met (0.000 ns), 4 threads; its global route was stopped when the
central predecode of the gate enables (review row R16) replaced it.
(19) The RTL of commit 269840d (central predecode), 4 threads.
(20) Banned cells swapped, clock repeaters and repair on estimated wires with
the updated RC; 62,949 nets stripped, globally routed without overflow, and
36,944 router violations after two passes, when the session was stopped. No
routed database, GDS or extracted figure.

(21) Banned cells swapped in places that keep the routed pins, clock nets split
between clones of their drivers, repair on estimated wires with the updated
RC; 35,739 of 108,694 routed nets stripped and routed to 0 router violations in
six passes, 9 antenna nets left after one antenna round, GDS written. The
timing figures are the stage's estimates after repair, before routing. On the
extracted result setup is -2.215 ns and hold -0.725 ns (slow), and two clock
nets break 150 ps at the typical corner.
(22) ``make route`` at 8 threads, 0 violations after 30 minutes and one
antenna round (45 minutes in all); figures from the first repair round's
extraction.
(23) Three rounds, each from a fresh extraction; rounds 1 and 2 by ``make eco``
with the script of commit a3c6232, round 3 by hand with that of 6bf8453
(record r19_routed_signoff).
(24) Whole sign-off run with ``--record``: SIGNOFF PASS. DRC clean, LVS
match, antenna 0, power 113.8 mW; the own clock-tree targets and the routed
utilization (51.1%) are missed.
(25) Swaps and clock clones on r19's signed-off database; 36,067 of 116,587
routed nets stripped. The capacitance rise alone takes r19 from +0.092 to
-0.411 ns at the slow corner.
(26) Extracted with the updated rules after the route stage; 132 antenna nets
were left for the repair rounds, and no clock net was over 150 ps at the
typical corner.
(27) Three repair rounds of ``flow/kit_eco_repair.sh`` and two more with the
port-register clock moves (build/eco_r22b), each row figure from the next
round's extraction; port skew 0.44 ns at worst (clk_fmt), one capacitance pin
(307 fF of 300) left. A sign-off run of the timing checks on it failed on
that pin and on setup (-0.005 ns); both are mended in the repair rounds since.
(28) The trees' buf_16 and buf_8 split into as many parallel buf_4 as their
drive; 14,727 clones; stopped after the route stage (record r23).
(29) Clean checkout of 0800f7e rebuilt to GDS; whole sign-off run with
``--record``: SIGNOFF PASS, 30 checks. DRC clean, LVS match, antenna 0, power
113.8 mW; the own clock-tree targets and the routed utilization (51.1%) are
missed (record r24_clean_checkout).
(30) The ECO of r24 after three repair rounds (round 1 with the script of
87f54a7, rounds 2 and 3 with later fixes), from the flow's extraction with the
updated rules; 0 banned cells, macros and grid unchanged, equivalence passed in
its sign-off run, which had not ended when the table was written.
(31) r24's routed ECO database repaired again in five rounds by the script
of f4d7068 (delay cells only for hold, locked legalization, passes judged on
the extraction read again with changed nets on their estimates, delay cells
for hold endpoints that repair_timing leaves); figures from the flow's
extraction with the updated rules after the fifth round. Sign-off of the
result: SIGNOFF PASS wsb_eco, 30 checks, with --record; its release run
passed, 31 checks (record
r25_kit_eco_repair_accuracy).
(32) The clk_fmt reset synchronizer moved to its domain before the tree, from
r24's placed database; clk_fmt spread 0.085 ns (target 0.20), clk_core
2.495 to 3.494 ns; the flow's setup after repair +0.284 ns (record
r26_fmt_synchronizer). Whole sign-off run with ``--record``: SIGNOFF PASS,
29 checks (the lock not applicable in that clone), and its release run
passed, 30 checks; the kit-update ECO of r26
was still in its repair rounds when the table was written.
(33) r26's kit-update ECO again, with clock splits, port-register clock
moves and antenna-diode nets kept within the fanout limit, three repair
rounds and the new hold stage (one delay cell) (record r27_kit_eco_fanout).
Sign-off with ``--release``: SIGNOFF PASS wsb_eco, 30 checks; the
``--record`` run beside it was ended by the out-of-memory killer after 27
passed checks. A later ``--record`` run alone: SIGNOFF PASS wsb_eco, 29
checks, the kit's extra DRC rules included; figures in signoff.csv.
(34) The frozen design rebuilt from a clean checkout of 462d5af with an empty
HOME and the lock beside it: final DEF and netlist equal to r26's byte for
byte; sign-off with ``--record``: SIGNOFF PASS, 30 checks, lock included, the
same 17 figures as r26 (record r28_clean_rebuild).
(35) r26's kit-update ECO on the mended fast-corner extraction (record
r29_kit_eco_fast_scale). Whole sign-off run with ``--record``: SIGNOFF PASS
wsb_eco, 30 checks, the lock and the kit's extra DRC rules included; figures
in signoff.csv.

(36) The frozen RTL on the 2,730 x 2,100 um outline (record r30_outline_2730),
with the SRAM capture flops held beside their pins; placement at 45.1%
utilization, setup -0.066 ns at placement.
(37) ``make -j2 signoff`` from a clean checkout: 29 checks passed, the kit's
extra DRC rules included; SIGNOFF FAIL on the goals check, whose only failure
was the pending row for the die area, left in place until the outline was
built. Utilization 53.4% routed.
(38) The ECO's extraction of its routed swaps on the updated rules; its first
repair round stopped with GRT-0703 in repair_timing.
(39) ``make -j2 signoff`` from a clean checkout on a new machine (record
r31_release_build): the frozen design repeated r30 step by step; sign-off
with ``--record``: SIGNOFF PASS wsb, 30 checks, the kit's extra DRC rules
included, the same 17 figures; then ``--release``: SIGNOFF PASS wsb, 31
checks. Synthesis to GDS 7,096 s at 8 threads.
(40) r31's kit-update ECO: the rounds ran without GRT-0703 and with the
rebuffer chains removed, but did not meet the extraction (setup -0.695,
-0.455, -0.300 and -1.100 ns on the inputs of rounds 2 to 5; seven to nine
SRAM inputs over the slew limit); stopped in round 5, no ECO database.
(41) The RTL of 39da2f8, whose refill finder has a member pointer in each
group (record r32_refill_finder); setup after the global route's repair, on
global-route parasitics, worst host_desc_valid into host_desc_ready.
(42) ``make -j2 signoff``: SIGNOFF OPEN wsb, 26 checks passed, the kit's extra
DRC rules included; open: bench (``test=order`` of the locked testbench),
coverage, mutants and gatesim, which stop on it. Utilization 54.0% routed.
Synthesis to GDS 8,965 s at 8 threads, with CI and other runs beside it.
(43) The swaps stage timed unchanged nets on the extraction and the rounds
resized only; round 1's input read -0.872 ns, its passes -0.417 ns, and the
next extraction -1.124 ns, through a buf_1 of repair_design on 0.198 pF and
three hold delay cells. Stopped in round 2, no ECO database.
(44) r32's swaps and routing, then rounds with tree-input repeaters, tapped
port-register leaves and useful skew (cd2d42d): -0.872, -0.371 and -0.266 ns
at the inputs of rounds 1 to 3; a round with the weak-driver step (a1c628d)
on round 2's output read -0.023 ns by its own figures and at the next
extraction (record r33_kit_eco_skew).
(45) ``signoff run signoff/wsb_eco.toml --record`` after the hold stage's two
measured clock-pin buffers (70a473d); setup at the slow corner into
lookup_part_out_q[0][26]. Verdict in the record.
(46) The same database signed off again with the locked testbench that
checks the finder's member pointers (``+test=order,refill``): SIGNOFF PASS
wsb, 30 checks passed, DRC 8,156 s beside other runs (record
r34_locked_bench_rebuild).
(47) The same database and testbench: SIGNOFF PASS wsb_eco, 30 checks
passed, DRC 7,026 s (record r34_locked_bench_rebuild).
(48) ``make kit-eco`` in its own folder from r32's kept swaps and routing,
with the rounds' two session stops mended; -0.872, -0.341, -0.192 and
-0.018 ns at the inputs of rounds 1 to 4, -0.018 ns after five rounds; the
last miss is a clock gate's enable. Stopped in the hold stage, no database
(record r34_locked_bench_rebuild).
(49) r35: the frozen RTL built from an empty folder with antenna diodes at
the SRAM inputs and at the gates that SRAM outputs drive (990, before global
routing) and the SDC read again after each extracted SPEF; -0.081, +0.108
and +0.116 ns setup and -0.323, -0.007 and -0.009 ns hold at the inputs of
rounds 1 to 3, met at round 4's. The antenna margin stage then added 312
diodes (record r35_antenna_diodes).
(50) ``make signoff-wsb``: SIGNOFF PASS wsb, 30 checks passed, DRC 5,785 s
beside other runs; the strict antenna check of the GDS found no marker. An
earlier sign-off of the same build, whose rounds read the SDC only at load,
failed hold by -0.0026 ns on a port path (record r35_antenna_diodes).
(51) ``make kit-eco`` on r35 with the ECO scripts of 5e720ab: -1.195 ns at
round 1's input (hold -0.191 ns), -0.587 ns at round 2's, through a buf_4
far off its driver-to-load way; ended in round 2 with its session. Rounds
with the mend of 1571d4c have not finished (record r36_kit_eco_r35).

A commit marked + means that run used the RTL or flow scripts of the working tree after
that commit, while they were still being changed. From r08 on, timing after the clock tree uses propagated clocks; the
r08 row is the setup and hold after setup repair on global-route parasitics,
from hand-run stages (see its record).
The records:

* r01_provisional_core.rst: the first synthesis and the overflow of the
  provisional core.
* r02_first_placement.rst: the first placed timing and densities.
* r03 has no record of its own: it repeated r02 on a partly restructured RTL
  and showed the same finder path, 8,369 failing endpoints.
* r04_placement_rtl_update.rst: placement after the first RTL restructuring.
* r05_finder_pipeline.rst: the refill finder pipelined and the long table
  paths split, repeated exactly by a clean-checkout CI run.

* r06_selects_from_flops.rst: recovery and lookup selects from flops, repeated
  exactly by a clean-checkout CI run.
* r07_busy_and_candidate_selects.rst: busy and candidate selects from flops,
  setup repair at placement, and the tree-stage legalization failure that
  sent the outline and the placer settings back.
* r08_wider_outline_first_tree.rst: the 2,650 um die, the first clock tree and
  the global-route layer adjustments.
* r09_first_full_pass.rst: the first pass through every stage from an empty
  folder, and the cell area behind the derived outline.
* r10_derived_outline.rst: the derived outline through global routing.
* r11_calibrated_wires.rst: the wire capacitance calibrated against r09's
  extraction, on the derived outline.
* r12_post_route_repair.rst: the post-route repair stage on r09's routed
  database, the two tries that shaped it and the later ones.
* r13_trunk_buffers.rst: registers on trunk nets buffered, repair after
  legalization, the shape of the core tree and the clock-gate enable paths,
  and the layer adjustments that overflowed.
* r14_global_route_adjustments.rst: a second set of layer adjustments that
  overflowed, and the global route of r13's tree with r11's.
* r15_hold_margin_no_ndr.rst: a smaller tree-stage hold margin and no clock
  non-default rule, through global route.
* r16_room_for_the_tree.rst: lower placement density, a smaller tree and
  hold margin, where the legalizer's far moves come from, and the first
  routed database on the derived outline with its whole sign-off run.
* r17_centre_free.rst: the floorplan with the die's centre free of macros,
  clock gates at their registers, and a probe of an own upper tree.
* r18_r19_new_rtl.rst: the split reads and registered gate enables through
  the tree stage and global route.
* r20_kit_update_eco.rst: the kit-update ECO on r09's routed database, what
  the capacitance rise costs, the clock repeaters and how far routing got.
* r21_kit_eco_small_ripup.rst: the kit-update ECO on r17 with kept wires and
  clock clones, routed clean to a GDS.
* r19_routed_signoff.rst: r19 routed in detail, the post-route repair in
  rounds and the whole sign-off run that passed.
* r22_kit_eco_r19.rst: the kit-update ECO on r19's signed-off database,
  what the capacitance rise costs there, the swaps, the route stage, the
  repair rounds on extracted wires and the port-register clock moves.
* r23_kit_eco_drive_clones.rst: the trees' drive kept by parallel clones in
  the ECO, and why it was dropped.
* r24_clean_checkout.rst: both databases rebuilt from a clean checkout, with
  the frozen design's whole sign-off run.
* r25_kit_eco_repair_accuracy.rst: why the kit-update ECO's repair rounds
  missed the next extraction, the fixes, the five rounds that met it and the
  ECO's sign-off run.
* r26_fmt_synchronizer.rst: the clk_fmt reset synchronizer moved to its
  domain, the tree-stage probes for both clocks, and the rebuilt frozen
  design with its sign-off run.
* r27_kit_eco_fanout.rst: the kit-update ECO of r26 within the fanout
  limit, the flow-to-sign-off hold gap, the hold stage and the sign-off run.
* r28_clean_rebuild.rst: the frozen design rebuilt from a clean checkout,
  with its whole sign-off run and own checks.
* r29_kit_eco_fast_scale.rst: the cause of that gap (the fast corner's
  capacitance at 0.786 in place of 0.88 times the extraction), its fix and
  check, and the kit-update ECO of r26 on the mended flow.
* r30_outline_2730.rst: the outline derived again from the frozen RTL's
  routed design, the macro arrangement, SRAM capture flops at their pins,
  the clock-net fanout and drive repairs, the clean-checkout build with its
  sign-off run, and the kit-update ECO's first round.
* r31_release_build.rst: both databases from one clean checkout; the
  frozen design's record and release sign-off runs, and the kit-update ECO's
  repair rounds with the causes of their gap to the extraction.
* r32_refill_finder.rst: the refill finder's member pointers, the second
  bench, the frozen design built and signed off on them, and the kit-update
  ECO's rounds with sizing-only setup repair.
* r33_kit_eco_skew.rst: the kit-update ECO of r32 with tree-input
  repeaters, tapped port-register clocks, useful skew, weak-driver repair and
  measured clock-pin buffers in the hold stage, and its sign-off.
* r34_locked_bench_rebuild.rst: both halves signed off with the locked
  testbench's finder tests, the rounds' two session stops and their mends,
  and an unattended rebuild of the kit-update ECO.
* r35_antenna_diodes.rst: the frozen design with antenna diodes at the
  SRAMs and a routed antenna margin, the strict antenna check of its GDS, the
  port budgets' reference register in the post-route rounds, and its
  sign-off.

The picture placed.png is the placed design of r10, and routed.png the GDS of r35, the
frozen design on the 2,730 x 2,100 um outline.

Sign-off history up to the 2,730 um outline
-------------------------------------------

Each database below stands on the first derived outline, 2,770 x 2,130.77 um,
and the text is as the README gave it before the outline was derived again.

The frozen design was run r26: RTL 269840d and the flow of commit
be0c6dd, which moves the clk_fmt reset synchronizer to its domain before the
clock tree is built (record ``runs/r26_fmt_synchronizer.rst``). ``signoff run
signoff/wsb.toml --record`` gave ``SIGNOFF PASS wsb`` (29 checks; setup +0.2839
ns, hold +0.0109 ns, DRC clean, LVS match) on its final database, and its
figures are in ``runs/signoff.csv``. Its lock check read N/A, since the clone
that ran it had no lock folder beside it; CI runs the lock check on every
commit. r26's release run (``--release``, after the record) passed as well:
``SIGNOFF PASS wsb``, 30 checks, with the record check matching the 19 figures
of ``runs/signoff.csv``. r28 rebuilt the frozen design from a clean checkout of commit
462d5af (empty HOME, no build folder, the lock folder beside the clone):
synthesis to GDS took about 1.8 hours at 8 threads, its final DEF and netlist
equal r26's byte for byte, and ``make signoff-wsb`` gave ``SIGNOFF PASS wsb``
(30 checks, the lock check included) with the same 17 figures (record
``runs/r28_clean_rebuild.rst``). clk_fmt meets its own skew target
(0.083 ns), but two of the project's own targets are still missed (the
clk_core tree and the routed utilization, below), so the design is not signed
off at all of its targets.

The kit-update ECO of r26 is run r29 (record
``runs/r29_kit_eco_fast_scale.rst``, ECO flow of commit 6bd5243). ``signoff run
signoff/wsb_eco.toml --record`` on it gave ``SIGNOFF PASS wsb_eco``: 30 checks,
the lock check and the kit's extra DRC rules included; setup +0.0380 ns, hold
+0.0164 ns, clock slew 112.2 ps, port skew 0.365 ns (clk_core) and 0.173 ns
(clk_fmt), LVS match, IR 0.143% est., power 101.0 mW. Its figures are in
``runs/signoff.csv``. The project's own ECO checks pass on it (no banned cell,
macros and supply wiring as frozen, timing on the updated rules in both
modes), and its hand-off views were built and checked. r29 is r27's ECO
flow with the fast corner's extraction mended (below).

r27 (record ``runs/r27_kit_eco_fanout.rst``, ECO flow of commit 7e0f16c) came
first. r26's first ECO had ended with two pins over
the fanout limit: a clock split had put a clone on a full net, and a repair
buffer drove eight antenna diodes. The flow now keeps both within the limit.
r27's repair rounds met the extraction after three rounds. Sign-off then
read one hold path at -0.0002 ns, 18 ps under the flow's own reading, and a
new hold stage after the rounds gave that register input a delay cell.

On the result, ``signoff run signoff/wsb_eco.toml --release`` gave ``SIGNOFF
PASS wsb_eco``: 30 checks; setup +0.0494 ns, hold +0.0106 ns, clock slew
112.2 ps, port skew 0.356 ns (clk_core) and 0.173 ns (clk_fmt), DRC clean
(590 rules, the kit's extra rules not run in a release), LVS match, IR 0.143%
est., power 101.0 mW. A ``--record`` run on the same database, alone on the
machine, gave ``SIGNOFF PASS wsb_eco`` (29 checks, the kit's extra DRC rules
included, 5,509 s) and wrote r27's figures into ``runs/signoff.csv``. Two
earlier ``--record`` runs had been ended by the out-of-memory killer beside the
release run, and a third by the end of its session.

The 18 ps between the flow's hold figure and sign-off's on r27 had a cause in
the flow: its extraction wrote the fast corner's SPEF at 0.786 times the
extracted capacitance, not 0.88, since ``adjust_rc`` scales the extraction and
not the last adjustment (record ``runs/r29_kit_eco_fast_scale.rst``). The
kit-update ECO's extraction takes 0.88 since commit 6bd5243 and checks each
corner's scale. On r29, built on that flow, sign-off's worst setup equals the
flow's (+0.038 ns) and its worst hold reads 3.6 ps under the flow's. The
frozen flow's post-route repair has the same chain: r26's rounds judged the fast corner on
0.786 times, and sign-off passed r26 on 0.88. It is left as it built the
frozen design.

The ECO's clock trees miss the clock report's targets by more than the frozen
ones (below).

Release 1.0 stays the RTL, flow and sign-off configuration of commit
7d139bf, which built and signed off r24 and its ECO r25 in one clean clone.
r26 and r27 both passed sign-off with ``--record`` and ``--release`` in one
clone: the frozen flow of be0c6dd, with the stages up to placement kept by
their hashes from r24's clean build, and the ECO flow of 7e0f16c. They are
not named a release, since the ECO flow has changed since. r28 (the frozen
design from a clean checkout) and r29 (its ECO, on the current ECO flow) both
passed with ``--record``, but r29 was built from r26's database in another
clone and neither had a ``--release`` run, so they are not named a release
either. ``runs/signoff.csv`` holds r26's (and r28's, equal) ``wsb`` rows and r29's
``wsb_eco`` rows (r24's and r25's are in the file's history at commit 6815753,
r27's at f49cb03).

The RTL is frozen at commit 269840d, changed
after the first freeze (9083f48) for the two largest timing causes: the
256-way reads of the per-zone tables are split into registered partial reads,
and every clock-gate enable comes from centrally predecoded, registered lines
through a pending-write stage (design review rows N7, N8 and R16). The
floorplan keeps the die's centre free of macros (row N9). The flow runs from
synthesis through the clock tree, global and detailed routing, a post-route
repair in rounds on extracted wires, fill and GDS; ``make signoff`` builds what
is missing of both databases and runs the sign-off command on each, with the
project's own checks beside it.

r24 repeated r19, the first database that passed sign-off (record
``runs/r19_routed_signoff.rst``), through detailed routing to the last figure
(record ``runs/r24_clean_checkout.rst``). r26 took r24's placed database, since
no input of those stages changed, and ran the new tree stage and everything
after it.

The kit-update ECO, runs r20 to r29:

* r21 (on r17) and r22 (on r19) strip about a third of the routed nets, nearly
  all for a Via1 landing that a wider flip-flop or a smaller buffer no longer
  covers, and route them to 0 violations.
* The capacitance rise alone takes r19's setup at the slow corner from +0.092
  to -0.411 ns. On r22's routed wires setup was met (-0.001 ns) but hold was
  not (-0.406 ns): the buf_4 that replace the trees' buf_16 and buf_8 slow
  each stage, by different amounts, and clk_core arrives 1.28 to 2.51 ns later
  than in the frozen design. Keeping the trees' drive with parallel clones
  (r23) took only 0.24 ns off that, for 14,727 more cells, and was dropped.
* Without a buf_16 the frozen flow's mend for late port registers is banned,
  and r22's port skew read 1.024 ns against 0.5 ns. Feeding the leaf buffers
  from higher up brought it to 0.415 ns and then under 0.40 ns in the next
  round.
* A sign-off run of the timing checks on r22's last repaired database (no
  fill) failed on setup (-0.005 ns, 3 endpoints) and on one capacitance pin
  (a buf_1 on 307 fF of 300), and passed the clocks check. Both are mended in
  the repair rounds now (setup margin, drive for capacitance).
* On r24, the clean rebuild, the ECO has 0 banned cells in its database and
  netlist, keeps macros and supply wiring (``make check-frozen-layout``), and
  sign-off proved it equivalent to the frozen synthesized netlist; three
  rounds left setup at -0.075 ns and hold at -0.025 ns (record r24).
* r25 found why the rounds had not converged (record r25): repair_design
  used delay cells as fanout buffers once buf_8 and buf_16 were banned;
  legalization shifted unchanged neighbours and rerouted their nets;
  repair_timing judged nets it had tried and taken back on placement
  estimates (an unchanged hold path read +0.039 ns against -0.025 ns on the
  extraction); and changed nets kept their old extracted wires. With those
  mended, the rounds without clock moves end within 0.02 ns of the next
  extraction, and the stage met setup (+0.082 ns), hold (+0.020 ns), slew,
  capacitance, fanout, antennas and the clock slew after five rounds.
* A probe of repair_timing on routed databases stopped this OpenROAD build
  with signal 11 in the global router's callback unless the incremental
  global route had been started first; the repair rounds start it.
* r26's ECO ended with two pins over the fanout limit: a clock split had
  put a clone on a full net, and a route-stage repair buffer drove 8 antenna
  diodes that repair_design would not mend. r27 keeps clock splits and
  port-register moves within the limit and gives such a diode net a buffer
  for its far sinks. Its rounds met the extraction after three, but
  sign-off read one hold path 18 ps lower than the flow, at -0.0002 ns, so
  the hold stage now follows the rounds (record r27). Deleting diodes in a
  round's session stopped the antenna repair with signal 11, so the rounds
  move diodes and never delete them.
* The 18 ps came from the flow's fast-corner SPEF, written at 0.786 times
  the extracted capacitance where sign-off takes 0.88 (record r29). With
  that mended, r29's rounds met the extraction after three, the hold stage
  gave two register inputs a delay cell, and sign-off read setup as the flow
  did (+0.038 ns) and hold 3.6 ps under it (+0.0164 ns).
