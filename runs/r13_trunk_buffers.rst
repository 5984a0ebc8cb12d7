r13: trunk-net registers buffered, repair after legalization, upper-layer routing
=================================================================================

Commit d7cf597, from r11's synthesized netlist (the synthesis inputs are
unchanged since the RTL freeze), 8 threads, on the derived outline (2,770 x
2,130.77 um die). Stopped by the end of the session in global routing; no
routed database.

What changed against r11
------------------------

* Tree stage: each register that the tree builder hung straight on a trunk net
  (a clock net that also drives the next level's buffers) gets an
  ``sg13g2_buf_8`` of its own beside it. On r09 13 such register clock pins had
  655 ps of slew at the typical corner, against the limit of 150.
* Tree stage: setup is repaired once more after the hold buffers are legalized,
  without buffer removal. On r11 that legalization took setup from -0.958 to
  -2.54 ns.
* Global-route stage: slew, capacitance and setup are repaired once more after
  the diodes and the incremental reroutes. On r11 that stage ended at -2.56 ns
  after its repair had reached -0.923 ns.
* Global-route layer adjustments raised from 0.35/0.3/0.1/0.1 to 0.65/0.5/0.15/0.15
  on Metal2 to Metal5, to move wires off Metal2, where r11's detailed routing
  stalled at 102 violations.

Placement
---------

Placement repeated r11 exactly (same netlist, same scripts up to the tree):

.. code-block:: text

       final |       7 |     348 |      124 |      0 |   147 |    +0.1% |   -0.459 |      -86.7 |       -2.9 |     27 | u_ingest.s3_zone_write$_DFF_PN0_/D

Clock tree stage (22 minutes)
-----------------------------

.. code-block:: text

   CTS: 237 registers on trunk nets got a buffer of their own
   Clock clk_core
      4.41 source latency u_bridge.u_fmt_up_sync.q$_DFF_P_/CLK ^
     -2.89 target latency u_hazard.g_entry[16].u_gate.u_cell/CLK ^
      1.70 setup skew
   Clock clk_fmt
      1.11 setup skew
       final |      33 |     663 |       96 |      0 |   151 |    +0.1% |   -0.924 |     -363.0 |       -9.6 |     24 | u_ingest.s3_response\[20\]$_DFF_P_/D
   [INFO RSZ-0046] Found 13977 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 13353 hold buffers.
   max displacement          238.8 u
       final |      33 |     407 |       42 |      0 |   152 |    +0.1% |   -0.622 |      -34.6 |       -6.7 |     29 | u_slot_manager.cand_slot\[4\]$_DFFE_PP_/D
   max displacement          232.6 u
   worst slack max -1.16
   worst slack min 0.10
   tns max -8.68

The repair after the hold buffers' legalization took setup from r11's -2.54 ns
at this point to -0.622 ns, but the legalization that follows it moved a cell
232.6 um and the stage ended at -1.16 ns (TNS -8.68 ns). Hold ends at +0.10 ns
against the stage's margin of 0.2 ns.

How the core tree is built
--------------------------

A probe on the stage's database (slow corner, placement parasitics, clocks
propagated) shows the shape of the core tree. The tree builder puts the clock
gates and the SRAM clock pins on one tree from the port, and the registers on
a second (``clk_core_regs``), and balances them by delay buffers:

.. code-block:: text

     0.363    0.363 ^ clk_core (in)
     0.297    0.660 ^ wire62408/X (sg13g2_buf_16)
     0.174    0.833 ^ delaybuf_286_clk_core/X (sg13g2_buf_16)
     ...      (13 delay buffers, 1.54 ns)
     0.227    2.200 ^ delaybuf_298_clk_core/X (sg13g2_buf_16)
     0.102    2.302 ^ clkbuf_regs_0_clk_core/X (sg13g2_buf_16)
     ...      (12 levels of the register tree)
     0.001    4.175 ^ u_drain.winner[13]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)

   capture at a zone's clock gate:
     0.476    9.547 ^ clkbuf_0_clk_core/X (sg13g2_buf_16)
     ...      (8 delay buffers and 9 tree levels)
     0.001   11.753 ^ u_slot_manager.g_zone[232].u_head_gate.u_cell/CLK (sg13g2_slgcp_1)

A register launching an enable sees the edge at about 4.2 ns (late
derate), and the clock gate that captures it at about 3.3 ns (early derate):
0.46 ns of that is the branch below the gate (the gate's own delay and two
buffer levels down to its registers; a second probe of zone 232's head gate),
and most of the rest is the derates on two trees that part at the port's first
buffer (0.06 ns of reconvergence credit). Every path into a clock gate's
enable therefore has about 0.9 ns less of the period. The SRAM clock pins
arrive at 4.02 to 4.24 ns. With 4.2 ns of insertion delay and 5% derates,
about 0.2 ns of each setup or hold check between two branches is derate alone.

The same tree built alone on r13's placed database, without any repair,
spreads the register arrivals over 0.613 ns (3.867 to 4.480 ns) on
``clk_core`` and 0.659 ns on ``clk_fmt``, and takes setup from -0.459 ns to
-2.01 ns (TNS -536.6 ns, 1,261 endpoints). The failing endpoints by family
(bit indices folded; ``scripts/endpoint_families.tcl`` does the same on a
stage's database):

.. code-block:: text

   count  worst ns  start -> end
      32   -2.010 u_verify.v4_out[] -> u_slot_manager.g_word[].u_no_entry_gate.u_cell
     254   -1.693 u_drain.winner[] -> u_slot_manager.g_zone[].u_head_gate.u_cell
     139   -1.412 u_verify.v4_out[] -> u_slot_manager.g_zone[].u_discard_gate.u_cell
     256   -1.175 u_drain.winner[] -> u_slot_manager.g_zone[].u_retire_gate.u_cell
       1   -1.167 u_slot_manager.g_zone[].out_q[] -> u_ingest.s3_zone_write
      87   -1.052 u_drain.winner[] -> u_slot_manager.g_zone[].u_out_gate.u_cell
      16   -0.754 u_slot_manager.g_zone[].out_q[] -> u_slot_manager.finder_low_q[]
      32   -0.577 u_drain.winner[] -> u_slot_manager.g_word[].u_issued_gate.u_cell

Most of the loss is the clock-gate enables: a zone number decoded into the
enables of 256 zones' gates (5 or 10 registers each), or a slot number into 32
slot-word gates, spread over the die and captured about 0.9 ns early. The same
tree run with ``-balance_levels`` gave the same arrivals to the picosecond.

Tree experiments on the placed database
---------------------------------------

Two trees were built on r13's placed database with the stage's settings and
no repair, and timed with placement parasitics at both corners (functional
clocks, scan controls free, no hold margin). In the second, the 13 SRAM clock
pins were taken off the clock net before the tree was built and each was then
hung, through an ``sg13g2_buf_8`` of its own, on the nearest core-tree buffer
whose output arrives 0.25 ns (within 0.15 ns) before the registers' mean:

.. code-block:: text

                           tree as built        SRAMs hung after the tree
   clk_core registers      3.867 to 4.480 ns    3.614 to 4.261 ns
                           mean 4.183           mean 3.908
   SRAM clock pins         4.02 to 4.24 ns      3.61 to 4.19 ns (taps 57 to 437 um away)
   setup WNS / TNS         -2.010 / -536.6 ns   -2.402 / -985.1 ns
   failing endpoints       1,261                2,165
   hold WNS / TNS          -0.930 / -103.0 ns   -0.471 / -17.5 ns
   hold failing endpoints  615                  257

Taking the SRAMs off lowers the insertion delay by 0.28 ns and cuts the hold
misses by more than half, but the tree builder still splits the clock gates
from the registers (``clk_core_regs``), and the gate enables lose another
0.2 to 0.5 ns. Setup, the larger miss, gets worse, so the flow keeps the SRAM
pins on the tree. Both experiments show 615 or fewer hold misses at no margin,
against the 13,977 endpoints that the stage's hold margin of 0.2 ns brings
into repair.

The whole tree stage was also run once more on the same placed database with
a hold margin of 0.1 ns instead of 0.2 (hand-run, 4 threads):

.. code-block:: text

   [INFO RSZ-0046] Found 3073 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2839 hold buffers.
       final |       1 |    2839 |            0 |    +1.4% |   0.100 |   0.000 | u_slot_manager.g_zone[40].head_q[0]$_DFF_P_/SCD
       final |      33 |     181 |       25 |      0 |    92 |    +0.0% |   -1.000 |     -413.6 |       -8.9 |     26 | u_ingest.s3_response\[20\]$_DFF_P
   worst slack max -0.99
   worst slack min 0.05
   tns max -8.48

2,839 hold buffers instead of 13,353 (+1.4% area instead of +6.7%), and the
stage ends at -0.99 ns (TNS -8.48 ns) instead of -1.16 ns, with hold at
+0.05 ns on placement parasitics. The setup floor is the zones' ``out_q`` into
the ingest stage 3 decision (review row N8), which repair does not move.

Density: cell area in 125 um windows, as a share of the row area in each
(``scripts/window_density.tcl`` on the stage databases):

.. code-block:: text

   database                      windows over 80%   densest windows
   r13 placed                    0 of 263           66.5%, 66.1%, 65.6%
   r13 after the tree stage      52 of 263          99.1%, 98.6%, 98.5%
   same, hold margin 0.1 ns      31 of 263          99.3%, 98.5%, 97.2%

   densest window (x 125 to 250 um, y 500 to 625 um):
                 placed            tree, margin 0.2   tree, margin 0.1
   flops         119   7,559 um2   119   7,559 um2    119   7,559 um2
   logic         207   1,833 um2    77     849 um2    177   1,680 um2
   buffers        65     626 um2    30     348 um2     73     660 um2
   clock gates     0                26     802 um2     26     802 um2
   clock buffers   0                87   3,946 um2     87   3,946 um2
   hold buffers    0               118   1,927 um2     50     816 um2

The tree stage adds half again to the cells of the register-dense windows,
most of it clock buffers: the tree builder used ``sg13g2_buf_16`` (45.4 um2)
throughout though given ``sg13g2_buf_8`` (23.6 um2) too. The same windows are
where r11's detailed routing stalled: of the 323 violations in its iteration-8
report, 295 lie in x 250 to 500 um, y 370 to 870 um, and 136 are on clock nets,
mostly the root nets of gated branches, which the tree builder gives a
double-spacing rule (2,520 nets with such a rule in r13's tree).

Global routing (stopped)
------------------------

.. code-block:: text

   Layer     Direction    Resources     Resources    Reduction (%)
   Metal2     Vertical      1243585        408309          67.17%
   Metal3     Horizontal    1487357        711711          52.15%
   Metal4     Vertical      1314341       1057534          19.54%
   Metal5     Horizontal    1569373       1288969          17.87%
   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 49/50
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk_core_regs

The first global route was still in its overflow iterations after more than
three hours (11:17 to past 14:30) when the session ended. r11, with the lower
adjustments, had left a demand of 400,275 on Metal2 and 540,128 on Metal3
(its final congestion report); the 0.65 adjustment left Metal2 408,309
resources, so nearly every Metal2 resource was already claimed and the router
could not clear the overflow. The figures were taken from a smaller block and
do not fit this one's pin density.

Outcome
-------

* The repair after legalization works at the tree stage (-2.54 to -0.622 ns
  before the last legalization); the stage's end (-1.16 ns) is still set by a
  legalization move of over 200 um.
* The trunk-net buffers went in (237 registers); whether they clear the clock
  slew misses is not yet judged, since nothing was routed.
* Run r14 tried 0.5/0.4/0.15/0.15 (about 584,000 Metal2 and 848,000 Metal3
  resources against r11's demand of 400,275 and 540,128) and overflowed as
  well; the flow is back at r11's 0.35/0.3/0.1/0.1 (record r14). The first
  global route now stops after 30 overflow iterations instead of 50 (r11
  needed 17).
* The clock-gate enable paths and the 0.9 ns they lose at each gate are a
  finding of their own for the design review (clock-gate enable broadcasts).
* From the density figures, the flow now places at a target density of 0.55
  instead of 0.65, builds the tree of ``sg13g2_buf_8`` with a ``sg13g2_buf_16``
  root and without the non-default rule, and repairs hold at the tree stage
  with a margin of 0.1 ns. Run r16 carries these.
