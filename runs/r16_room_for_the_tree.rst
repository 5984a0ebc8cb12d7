r16: room for the tree
======================

Commit ef5efb1, from r11's synthesized netlist, 8 threads, on the derived
outline, through global routing (``make global-route``). Against r14 it
places at a target density of 0.55 instead of 0.65, builds the tree of
``sg13g2_buf_8`` with a ``sg13g2_buf_16`` root and without the non-default
rule, and repairs hold at the tree stage with a margin of 0.1 ns instead of
0.2 (reasons in the r13 record, section on density).

Placement
---------

.. code-block:: text

       final |      12 |     485 |       82 |      0 |   130 |    +0.1% |   -0.301 |      -17.5 |       -0.8 |      7 | u_slot_manager.rec_b_sl
   [INFO DPL-0022] HPWL after           8102922.7 u
   windows of 125 um over 80%: 0 of 276
   window x    0- 125 y  375- 500 um:  58.3%

Setup -0.301 ns (7 endpoints) against r13's -0.459 ns (27), for 2.5% more
wire length (8.10 against 7.91 m of HPWL); the densest window falls from
66.5% to 58.3% (``scripts/window_density.tcl``).

Tree stage (24 minutes)
-----------------------

.. code-block:: text

   CTS: 156 registers on trunk nets got a buffer of their own
   Clock clk_core
      4.69 source latency u_verify.insert_slot[6]$_DFF_P_/CLK ^
     -3.17 target latency u_slot_manager.g_word[19].u_no_entry_gate.u_cell/CLK ^
      1.70 setup skew
   Clock clk_fmt
      1.38 setup skew
       final |     108 |     867 |      229 |      0 |   256 |    +0.2% |   -0.740 |      -27.8 |       -3.0 |     20 | u_slot_manager.g_word\[1\].u_no_e
   [INFO RSZ-0046] Found 3107 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3039 hold buffers.
       final |     108 |      91 |       27 |      0 |    42 |    +0.0% |   -0.751 |      -22.0 |       -1.9 |     10 | u_ingest.s0_pending$_DFF_PN0_/D
   max displacement          237.1 u
   worst slack max -0.88
   worst slack min 0.02
   tns max -3.73

The stage ends at -0.88 ns, TNS -3.73 ns (r13: -1.16 ns, -8.68 ns), with
3,039 hold buffers instead of 13,353. The ``sg13g2_buf_8`` tree is slower: the
latest register arrives at 4.69 ns against 4.41 ns, and the tree alone, built
on this placement without repair, puts the core registers at 4.327 to
5.015 ns (mean 4.641 ns), against a mean of 4.183 ns for r13's
``sg13g2_buf_16`` tree.

Where the far moves come from
-----------------------------

Every legalization of the tree stage still moves some cell about 240 um. The
tree alone was built once more on this placement, and the cells that the next
legalization moved by more than 50 um were listed (hand-run, 4 threads):

.. code-block:: text

   after the tree: 17 cells moved over 50 um
     cell                            master         move um  from x, y um      over a macro
     delaybuf_310_clk_core           sg13g2_buf_16  242.6    1380.2, 1114.1    yes
     delaybuf_309_clk_core           sg13g2_buf_16  241.1    1362.8, 1127.3    no
     clkbuf_0_clk_core_regs          sg13g2_buf_16  241.0    1387.3, 1114.1    yes
     delaybuf_292_clk_core           sg13g2_buf_16  238.9    1456.7, 1115.8    no
     clkbuf_1_0_0_clk_core_regs      sg13g2_buf_8   237.3    1198.3, 1114.1    yes
     clkbuf_0_clk_core               sg13g2_buf_16  237.1    1416.0, 1114.1    yes
     clkbuf_regs_0_clk_core          sg13g2_buf_16  176.0    1386.7, 1053.0    yes
   after the first slew repair: 22 cells moved over 50 um
     wire64195                       sg13g2_buf_4   234.6    1393.9, 1137.5    yes
     wire64197                       sg13g2_buf_4   234.4    1273.4, 1135.3    yes
     ... (11 long-wire repeaters at y 1,135 to 1,140 um, 215 to 235 um each)

The core tree's root, its delay buffers and its first levels stand at the
die's centre, which the two bitmap SRAMs cover back to back (x 946 to
1,731 um, y 923 to 1,325 um, with a 20 um gap between them); the long-wire
repeaters of nets that cross them land there too. Legalization puts each on
the nearest row beyond the pair, 170 to 243 um away. The same run with
``-obstruction_aware`` gave the same tree and the same moves. This is review
row N9; it is not fixed.

Global route (68 minutes)
-------------------------

.. code-block:: text

   [INFO GRT-0303] Global routing runtime = 00:04:51
   Metal2          753501        427255           56.70%             0 /  0 /  0
   Metal3          974617        550943           56.53%             0 /  0 /  0
   Metal4         1130802        216079           19.11%             0 /  0 /  0
   Metal5         1381789        253114           18.32%             0 /  0 /  0
   Total          4240709       1447391           34.13%             0 /  0 /  0

   repair_design, legalization:   max displacement 48.7 u
   [INFO RSZ-0094] Found 2760 endpoints with setup violations.
       final |      69 |     648 |      141 |      0 |   186 |    +0.1% |   -0.901 |      -60.0 |      -95.2 |    350 | u_slot_manager.g_zone\[81\].u_head_gate.u_cell/G
   legalization:                  max displacement 132.0 u
   [INFO GRT-0015] Inserted 280 diodes.      (then 9)
   [INFO RSZ-0094] Found 3557 endpoints with setup violations.
       final |      69 |     392 |      102 |      0 |   126 |    +0.1% |   -0.816 |      -50.6 |      -82.3 |    373 | u_slot_manager.g_zone\[106\].u_head_gate.u_cell/
   legalization:                  max displacement 215.0 u
   worst slack max -0.82
   worst slack min -0.59
   tns max -87.15

=============================  ===========  ===========  ===========
figure at the end of the       r14          r15          r16
global-route stage
=============================  ===========  ===========  ===========
setup WNS                      -2.49 ns     -1.61 ns     -0.82 ns
setup TNS                      -41.5 ns     -144.9 ns    -87.2 ns
hold WNS                       -0.15 ns     -0.79 ns     -0.59 ns
routing demand                 35.85%       33.57%       34.13%
overflow                       0            0            0
=============================  ===========  ===========  ===========

The best global-route setup figure so far on the derived outline (r11 ended
at -2.56 ns), with no overflow; the last legalization still moved a cell
215 um but this time cost nothing measurable. The worst endpoints at both
repairs are zones' head gates (review row N7), with 350 to 373 endpoints still
failing after repair. Hold at -0.59 ns on global-route parasitics is 0.6 ns
below the tree stage's +0.02 ns (r15 lost 0.84 ns there, r14 0.25 ns), and is left to the post-route
repair, which has not yet run on this layout. Detailed routing was not
started: setup is not nearly met, and the run would not have ended within the
session.

Detailed route, post-route repair and sign-off
----------------------------------------------

The run went on from its global-route database with the scripts of commit
c2c7e3b (those of ef5efb1 for every stage), 8 threads, through ``make``.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 65491.      (first pass, 13.5 minutes)
   [INFO DRT-0199]   Number of violations = 0.          (pass 5)
   [INFO GRT-0012] Found 102 antenna violations.
   [INFO DRT-0199]   Number of violations = 0.          (after the diodes)
   [INFO ANT-0002] Found 1 net violations.
   detail_route took 3698 s
   ECO before: setup WNS -1.060 TNS -4.782 hold WNS -0.457
   [INFO RSZ-0032] Inserted 385 hold buffers.
   ECO: largest move 18.2 um; 0 cells moved more than 76 um
   ECO: 996 instances added, resized or moved; 1526 routed nets lose their wires
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   eco took 2284 s

Detailed routing took 62 minutes against r09's 189 and r11's stall at 102
violations, so the density and tree changes cured the Metal2 stall. On
extracted wires setup read -1.060 ns on 15 endpoints before the post-route
repair, which left -0.469 ns. Hold was repaired from -0.457 ns to +0.020 ns
with 385 buffers, legalized within 18 um. The touched nets routed again to 0
violations and 0 antenna nets.

The whole sign-off run (``--record``) on the final database:

.. code-block:: text

   FAIL  antenna      1 of 2 items passed
           fail pending/*: nothing fails under the pending row wsb:antenna: remove the row
   OPEN  electrical   13 of 19 items passed
           fail slew/func/slow_1p08V_125C: 5 pins over; worst ANTENNA_125/A 3.229 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 8 pins over; worst wire72361/X 376.8 fF (at most 300)
           fail capacitance/func/typ_1p20V_25C: 3 pins over; worst wire72361/X 337.3 fF (at most 300)
   OPEN  slack        38 of 39 items passed
           fail setup/func/slow_1p08V_125C: -0.74785 ns (at least 0), u_slot_manager.finder_high_q[8]$_DFF_P_/Q
           to u_slot_manager.cand_count[4]$_DFFE_PP_/D; 238 of 36268 endpoints miss, by 32.86 ns in all
   OPEN  clocks       15 of 16 items passed
           fail port_skew/func/slow_1p08V_125C/clk_core: 0.54412 ns (at most 0.5), u_ingest.credits[1]$_DFF_PN1_/CLK
           at 4.592, mean 4.048; 49 of 136 port registers over

==============================  ======================  ======================
sign-off figure                 r09                     r16
==============================  ======================  ======================
setup, func slow                -3.103 ns, 922 eps      -0.748 ns, 238 eps
setup TNS, func slow            -480.4 ns               -32.86 ns
hold, every mode and corner     -0.228 ns (fast)        met
slew / capacitance pins, slow   106 / 68                5 / 8
clock slew, typical             13 pins over            met
port skew, clk_core             met                     0.544 ns (limit 0.5)
antenna nets                    6                       0
DRC                             0                       see below
==============================  ======================  ======================

Every other check that had finished passed, LVS among them. The worst setup
path is the finder's count read (review row N8), which the new RTL splits.
The port skew miss is new: the port registers of the host interface sit
0.54 ns after the mean register arrival.

Outcome
-------

* The placement density, the ``sg13g2_buf_8`` tree and the smaller hold
  margin stay in the flow: setup at global route went from -2.49 to -0.82 ns.
* Whether dropping the clock non-default rule or the smaller hold margin
  costs the hold seen at global route (-0.15 to -0.59 ns) is still open: the
  run that would separate them stopped on congestion in the stage's last
  incremental route (record r15). The run with the rule left fewer failing
  endpoints after repair (71 against 319), so dropping it is in doubt.
* Still open: the clock-gate enables (N7), the 256-way table reads (N8) and
  the spine under the die's centre (N9).
