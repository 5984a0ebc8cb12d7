r15: hold margin 0.1 ns and no clock NDR, on r13's placement
=============================================================

Hand-run tree and global-route stages on r13's placed database (4 threads):
the tree stage of commit 560e182 with two changes, a hold margin of 0.1 ns
instead of 0.2 and ``-apply_ndr none``, then the global-route stage with r11's
layer adjustments. It tests the two changes that the density figures of r13
suggested, before run r16 carries them with the placement change.

Tree stage
----------

The tree's arrivals and setup skew are those of r13 (1.70 ns on ``clk_core``,
1.11 ns on ``clk_fmt``): the rule changes the routing only. The stage's figures
repeat the hold-margin run of the r13 record:

.. code-block:: text

   [INFO RSZ-0032] Inserted 2839 hold buffers.
   worst slack max -0.99
   worst slack min 0.05
   tns max -8.48

Global route
------------

.. code-block:: text

   [INFO GRT-0303] Global routing runtime = 00:04:53
   Metal2          753501        388876           51.61%             0 /  0 /  0
   Metal3          974617        518838           53.24%             0 /  0 /  0
   Metal4         1130802        222326           19.66%             0 /  0 /  0
   Metal5         1381789        293666           21.25%             0 /  0 /  0
   Total          4240709       1423706           33.57%             0 /  0 /  0

   repair_design, legalization:   max displacement 26.5 u
   [INFO RSZ-0094] Found 3648 endpoints with setup violations.
       final |      34 |    1019 |      227 |      0 |   184 |    +0.2% |   -0.854 |     -148.4 |      -76.6 |    319 | u_slot_manager.g_zone\[207\].u_head_gate.u_
   legalization:                  max displacement 140.5 u
   [INFO GRT-0015] Inserted 325 diodes.      (then 22)
   [INFO RSZ-0094] Found 2250 endpoints with setup violations.
       final |      34 |     327 |      140 |      0 |   117 |    +0.1% |   -1.019 |     -105.9 |     -122.9 |    412 | u_slot_manager.g_zone\[204\].u_head_gate.u_
   legalization:                  max displacement 200.2 u
   worst slack max -1.61
   worst slack min -0.79
   tns max -144.93

Against r14 (the same placement and tree with the 0.2 ns margin and the rule):

===========================  ==============  ==============
figure at global route       r14             r15
===========================  ==============  ==============
routing demand, all layers   1,520,138       1,423,706
                             (35.85%)        (33.57%)
hold buffers                 13,353          2,839
setup endpoints failing      973             3,648
at the first repair
setup WNS at the end         -2.49 ns        -1.61 ns
setup TNS at the end         -41.5 ns        -144.9 ns
hold WNS at the end          -0.15 ns        -0.79 ns
===========================  ==============  ==============

Without the rule the routing demand falls by 6%, and with fewer hold buffers
the worst setup path is 0.88 ns better, but far more endpoints fail setup, most
of them clock-gate enables (the worst at both repairs is a zone's head gate),
and hold falls from +0.05 ns at the tree stage to -0.79 ns, against r14's fall
of 0.25 ns. The two changes are not separated by this run. The run that
separates them, the global-route stage on the hold-margin database of the r13
record (0.1 ns margin, rule kept; hand-run, 4 threads), ended early:

.. code-block:: text

   Total          4240709       1464181           34.53%             0 /  0 /  0
       final |      71 |     597 |      188 |      0 |   178 |    +0.1% |   -0.944 |     -426.3 |      -20.7 |     71 | u_ingest.s3_response\[2
   [INFO GRT-0015] Inserted 358 diodes.      (then 34, 4)
       final |      71 |     313 |      114 |      0 |   115 |    +0.1% |   -0.721 |     -66.9 |      -36.7 |    128 | u_slot_manager.cand_slo
   max displacement          219.3 u
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

With the rule the routing demand is 34.53% (r15 without it: 33.57%), and after
the first repair 71 endpoints still fail against r15's 319; the final repair
reached -0.721 ns. The incremental global route after that last repair then
failed on congestion, so the stage wrote no database and no hold figure, and
the question stays open. That incremental route is the flow's own final step
(commit d7cf597), which passed in r14 and r16; it is a weakness of the stage
that stands open.

Run r16 carries both changes with the placement density.
