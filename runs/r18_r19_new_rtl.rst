r18 and r19: split reads and registered gate enables
====================================================

Both runs take the changed RTL through ``make`` on the floorplan of r17 with
the one-site shift of bitmap b0 (review row R19), 4 threads. The tree stage
moves each clock gate to its registers, together with an enable driver that
serves that gate alone.

* r18, commit 0fc079e: the 256-way reads split into 16 registered partial
  reads (review row N8) and a pending-write stage with one enable flop per
  zone and word gate (N7).
* r19, commits 269840d and e8ed619: the enable flops replaced by registered
  one-hot lines, predecoded centrally, with an AND at each zone (review rows
  R16 and R20). A register that drives one gate's enable stays where
  placement put it, so that the central word lines keep the decision short.

Synthesis and placement
-----------------------

==============================  ============  ============  ============
figure                          r17 (r11's    r18           r19
                                netlist)
==============================  ============  ============  ============
logic cells                     65,036        75,282        73,289
flip-flops                      17,222        19,819        18,251
placement setup WNS             -0.386 ns     0.000 ns      -0.019 ns
HPWL after placement            7.75 m        6.58 m        6.40 m
synthesis                       94 s          162 s         137 s
global placement                629 s         922 s         817 s
==============================  ============  ============  ============

The split reads shorten the wires by 15 to 17%, since no table read spans the
die any more.

Tree stage
----------

.. code-block:: text

   r19:
   CTS: 1131 enable drivers moved with their gates
   CTS: 1226 clock gates moved to their registers, 108.4 um on average
   [INFO RSZ-0094] Found 226 endpoints with setup violations.
          0* |  ...  |   -1.441 |      -93.5 |      -62.0 |    226 | u_drain.g_entry\[28\].next_q\[0\]$_DFFE_PP_/D
   [INFO RSZ-0032] Inserted 1986 hold buffers.
   worst slack max -0.00
   worst slack min 0.09
   tns max -0.00

==============================  ============  ============  ============
figure at the tree stage        r17           r18           r19
==============================  ============  ============  ============
setup before repair             -2.309 ns,    -2.050 ns,    -1.441 ns,
                                1,187 eps     434 eps       226 eps
worst endpoint before repair    zone head     PRT entry     drain window
                                gate          gate          register
setup WNS at the end            -0.25 ns      -0.23 ns      -0.00 ns
setup TNS at the end            -0.65 ns      -1.42 ns      -0.00 ns
hold WNS at the end             +0.08 ns      +0.09 ns      +0.09 ns
hold buffers                    2,446         2,579         1,986
clk_core register arrivals      3.684 to      3.584 to      3.415 to
(slow, before repair)           4.197 ns      4.027 ns      3.852 ns
clk_core 1st to 99th            n/a           0.337 ns      0.341 ns
percentile
clk_fmt register arrivals       2.059 to      2.075 to      2.128 to
                                2.389 ns      2.548 ns      2.681 ns
densest 125 um window           85.7%         77.7%         75.7%
windows over 80%                2 of 272      0 of 276      0 of 276
largest legalization move       252 um        252 um        157 um
stage time                      1,299 s       752 s         783 s
==============================  ============  ============  ============

The zones' head gates, which held 1,100 of the failing endpoints after r13's
tree, no longer appear: before repair r19 fails on 226 endpoints, led by the
drain window's registers and fill gates, and the stage ends with setup met.
In r18 the per-zone enable flops were placed next to the decision logic, so
their outputs still crossed the die to the gates in the gate's short cycle;
the PRT entry gates led there. The arrivals are taken with
``scripts/clock_arrivals.tcl`` on placement parasitics.

The tree targets are not met. clk_core reaches its registers at 3.4 to
3.9 ns against an insertion target of 2.5 ns; its spread, 0.44 ns (0.34 ns
between the 1st and 99th percentiles), is over the 0.30 ns target, and
clk_fmt spreads 0.55 ns against 0.20 ns, its latest pins being the FIFO word
registers behind their gates. The builder's binary tree and its latency
buffers set the insertion (records r17, review row R17).

Global route of r19 (23 minutes, 4 threads)
-------------------------------------------

.. code-block:: text

   Total          4238921       1153607           27.21%             0 /  0 /  0
       final |       1 |     169 |       23 |      0 |    40 |    +0.0% |   -0.006 |      -21.2 |       -0.0 |      1 | u_slot_manager.group_head_q\[1\]\[13\]$_DFF_P_/D
   [INFO GRT-0015] Inserted 211 diodes.
       final |       1 |      18 |        5 |      0 |     6 |    +0.0% |    0.001 |      -21.2 |        0.0 |      0 | u_slot_manager.fetch_rewrite$_DFF_PN0_/D
   max displacement           11.3 u
   worst slack max -0.07
   worst slack min -0.72
   tns max -0.14

==============================  ===========  ===========  ===========
figure at the end of the        r16          r17          r19
global-route stage
==============================  ===========  ===========  ===========
setup WNS                       -0.82 ns     -0.30 ns     -0.07 ns
setup TNS                       -87.15 ns    -14.08 ns    -0.14 ns
hold WNS                        -0.59 ns     -0.35 ns     -0.72 ns
routing demand                  34.13%       31.95%       27.21%
overflow                        0            0            0
largest legalization move       215 um       52 um        42 um
stage time                      68 min       43 min       23 min
==============================  ===========  ===========  ===========

Setup is nearly met, with less wire than any run before. Hold at -0.72 ns on
global-route parasitics is left to the post-route repair, which took r16 from
-0.457 ns and r17 from -0.227 ns on extracted wires to +0.020 ns. Detailed
routing of r19 was started from this database with 8 threads; its result is
not part of this record.

Not run
-------

r18's global route was stopped when r19 replaced its RTL. r19 has not been
routed in detail or signed off, so the sign-off figures of the new RTL are
still open.
