r17: the die centre free of macros
==================================

From r11's synthesized netlist, on the derived outline, with the floorplan of
commit 1036ccf before the one-site shift of bitmap b0 (review row R19): the
bitmap SRAMs at the east ends of the north and south rows and no macro over the
die's centre (review row N9). The tree stage moved each clock gate to the
centroid of its registers before the tree was built, without moving the
enable drivers, which the commit added later. It also passed
``-balance_levels`` to the tree builder, which this version ignores
(``CTS-0132: -balance_levels is obsolete``). The stages through global routing
ran with 4 threads, and detailed routing and later stages were run by hand with
the commit's scripts (8 threads). Two hand runs on the same placement separate
the causes:

* control: the tree stage of r16 (no gate moves), 3 threads;
* probe: an own upper tree (``flow/clock_trunk.tcl``), 3 threads, through the
  tree and the first repairs only.

Placement
---------

.. code-block:: text

       final |       3 |     211 |       48 |      0 |    79 |    +0.0% |   -0.386 |      -18.9 |       -1.2 |      4 | u_slot_manager.rec_b_slot\[3\]$_DFFE_PP_/D
   [INFO DPL-0022] HPWL after           7750653.6 u
   channel_A        182989       444699    41.1%
   channel_B        302807       617759    49.0%
   centre          1327586      3055811    43.4%
   windows of 125 um over 80%: 0 of 271

Setup is -0.386 ns on 4 endpoints (r16: -0.301 ns on 7), for 4% less wire
(7.75 against 8.10 m of HPWL). The densest 125 um window holds 59.5%.

Legalization after the tree
---------------------------

.. code-block:: text

   MOVERS after_cts: 1 cells moved over 50 um
   MOVER after_cts delaybuf_8_clk_core sg13g2_buf_16 252.123 1851.373 2130.77 0
   MOVERS after_repair_design: 1 cells moved over 50 um
   MOVER after_repair_design wire60514 sg13g2_buf_4 52.961 61.741 929.742 1

On r16's placement 17 cells moved more than 50 um after the tree and 22 after
the first slew repair, the farthest 243 um. Now one latency buffer moves
252 um, because the tree builder put it on the die's north edge above bitmap
b1, outside the rows. It is the only far move left.

Clock gates
-----------

Before the tree, a gate stood a median 145 um (90th percentile 337 um, at
most 1,546 um) from the centroid of the registers it clocks, drawn there by
its enable's driver. The move took the 1,226 gates 165 um on average.

The tree alone
--------------

Register clock arrivals at the slow corner on placement parasitics, before
any repair:

==================================  ========  ========  ========  ========
tree                                earliest  median    99%       latest
==================================  ========  ========  ========  ========
r16 (old floorplan)                 4.327 ns  4.641 ns  n/a       5.015 ns
r17 control (no gate moves)         3.696 ns  3.976 ns  4.185 ns  4.255 ns
r17                                 3.684 ns  4.028 ns  4.162 ns  4.197 ns
r17 probe, own upper tree           2.138 ns  2.987 ns  3.239 ns  3.337 ns
==================================  ========  ========  ========  ========

The r16 figure is the mean, from its record. The latest register of r17 is a
drain window register. Its clock runs through ten levels of the builder's
binary tree, a latency buffer and a gated subtree of three levels. Before the
root, 1.15 mm of unbuffered wire from the pin costs 0.58 ns. The earliest
ungated register waits behind ten ``sg13g2_buf_16`` latency buffers, 1.2 ns in
all, that the builder adds to match the gated branches.

The probe replaces the upper tree with a trunk of three ``sg13g2_buf_16`` from
the north pin to the centre and an H-tree of ``sg13g2_buf_16`` to 16 taps.
The taps carry 56 to 604 sinks, and the builder works below them. It cuts the
latest arrival by 0.86 ns. It also drops the balancing between taps and
between gated and ungated branches, so the spread grows to 1.2 ns (0.79 ns
from the 1st to the 99th percentile; an SRAM clock pin is the earliest). Its
setup before repair was -1.94 ns on 890 endpoints, against r17's -2.31 ns on
1,187. Its repair was still at -0.74 ns after 1,110 iterations and was
stopped. The probe is not in the flow. Balanced taps and gated branches are
the next step for review rows R17 and R18.

Tree stage
----------

==============================  ===========  ===========  ===========
figure at the end of the        r16          r17 control  r17
tree stage
==============================  ===========  ===========  ===========
setup WNS                       -0.88 ns     -0.06 ns     -0.25 ns
setup TNS                       -3.73 ns     -0.35 ns     -0.65 ns
hold WNS                        +0.02 ns     +0.09 ns     +0.08 ns
hold buffers                    3,039        2,283        2,446
densest 125 um window           n/a          n/a          85.7%
windows over 80%                n/a          n/a          2 of 272
==============================  ===========  ===========  ===========

Most of the gain comes from the free centre. The gate moves cost 0.19 ns of
setup at this stage, because each gate's enable then runs from a decoder left
behind. The commit therefore moves an enable driver that serves one gate
alone together with the gate, and the registered enables of review row R16
give each gate such a driver. The stage took 1,299 s.

Global route (43 minutes, 4 threads)
------------------------------------

.. code-block:: text

   Total          4239254       1354287           31.95%             0 /  0 /  0
       final |      20 |      61 |       58 |      0 |    67 |    +0.0% |   -0.276 |      -28.1 |      -10.1 |    104 | u_slot_manager.g_zone\[202\].u_head_gate.u_cell/GATE
   max displacement           16.7 u
   worst slack max -0.30
   worst slack min -0.35
   tns max -14.08
   windows of 125 um over 80%: 2 of 272
   window x 2125-2250 y  875-1000 um:  85.7%

==============================  ===========  ===========
figure at the end of the        r16          r17
global-route stage
==============================  ===========  ===========
setup WNS                       -0.82 ns     -0.30 ns
setup TNS                       -87.15 ns    -14.08 ns
hold WNS                        -0.59 ns     -0.35 ns
routing demand                  34.13%       31.95%
overflow                        0            0
largest legalization move       215 um       52 um
==============================  ===========  ===========

The 104 endpoints still failing are zones' head-gate enables (review row N7),
which the RTL change addresses. None of the three incremental routes left
congestion, so the new full reroute did not run.

Detailed route, post-route repair and sign-off (8 threads, by hand)
-------------------------------------------------------------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 59433.      (first pass)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 2 net violations.
   extracted 8_route.odb: setup WNS -0.460 TNS -0.924 hold WNS -0.227
   [INFO RSZ-0032] Inserted 228 hold buffers.
   ECO: legalization within 60 16 um failed (DPL-0036); legalizing without the bound
   ECO: largest move 14.2 um; 0 cells moved more than 76 um
   ECO: 498 instances added, resized or moved; 744 routed nets lose their wires
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   eco took 1951 s

Detailed routing took 81 minutes on a machine loaded to about 20 threads, and
the post-route repair 33 minutes. The repair's own figures ended at setup
+0.028 ns and hold +0.020 ns.

The sign-off command ran on the final database without its decks (DRC and
LVS) and the function checks, which need the RTL of this netlist, to save the
two hours of DRC:

.. code-block:: text

   OPEN  slack        38 of 39 items passed
           fail setup/func/slow_1p08V_125C: -0.69102 ns (at least 0), u_slot_manager.finder_high_q[5]$_DFF_P_/Q
           to u_slot_manager.cand_slot[8]$_DFFE_PP_/D; 105 of 36268 endpoints miss, by 12.97 ns in all
   OPEN  electrical   14 of 19 items passed
           fail capacitance/func/slow_1p08V_125C: 4 pins over; worst place51396/X 339.4 fF (at most 300)
           fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[5], scan_out[6]
   FAIL  clocks       16 of 17 items passed
           fail pending/*: nothing fails under the pending row wsb:clocks: remove the row
   FAIL  antenna      1 of 2 items passed
           fail pending/*: nothing fails under the pending row wsb:antenna: remove the row

==============================  ======================  ======================
sign-off figure                 r16 (whole run)         r17 (without decks)
==============================  ======================  ======================
setup, func slow                -0.748 ns, 238 eps      -0.691 ns, 105 eps
setup TNS, func slow            -32.86 ns               -12.97 ns
hold, every corner              +0.004 ns               +0.004 ns
slew / capacitance pins, slow   5 / 8                   0 / 4
port buffers                    met                     scan_out[5], [6]
clock slew, port skew           met, 0.544 ns           met, met
antenna nets                    0                       0
power                           104.9 mW                106.6 mW
==============================  ======================  ======================

The repair's own setup figure (+0.028 ns) is 0.72 ns better than
sign-off's, which reads the same wires at 1.12 times their extracted
capacitance and with its own derates. The remaining misses are the finder's
reads, which the RTL of r19 splits. The post-route repair removed the output
buffers of two scan ports, which the port-buffer check then reports; the
repair must keep port buffers. DRC and LVS were not run on r17.
