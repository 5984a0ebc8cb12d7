Run r11: wire capacitance calibrated, post-route repair
=======================================================

Inputs: commit fe92dfe (the frozen RTL on the derived 2,770 x 2,130.77 um die)
for synthesis to detailed routing, built by ``make route`` from an empty
folder at 8 threads; the post-route repair and fill stages of commit 13257a0
and later.

Two changes follow from the whole sign-off run on r09 (see its record):

* The flow's wire estimates take the platform's capacitance times 1.4 at the
  slow corner. r09's extraction gave nets of 30 fF and more 1.21 to 1.29 times
  their global-route estimate, and sign-off times the slow corner at 1.12
  times the extracted capacitance. The fast corner keeps the platform's
  figure, because short nets, where hold is decided, came out below the
  estimate.
* Global route repairs slew and capacitance once more after its setup repair,
  which had left a flip-flop driving 0.48 pF on r10.

==============  ========  ============================================================
stage           time      result
==============  ========  ============================================================
global place    460 s
place           320 s     setup repair ends at WNS -0.459 ns, 27 endpoints (ideal
                          clocks, slow corner at the new wire capacitance; r10 read
                          -0.081 ns at the old)
clock tree      962 s     setup skew 1.60 ns (clk_core) and 1.11 ns (clk_fmt) as
                          reported by report_clock_skew; setup repair ends at
                          -0.958 ns; 13,348 hold buffers for 13,975 endpoints; setup
                          WNS -2.54 ns after legalization
global route    2,625 s   no overflow after the first route (Metal2 53.1%, Metal3
                          55.4%, Metal4 22.1%, Metal5 23.3%); setup repair ends at
                          -0.923 ns; 416 diodes for 491 antenna nets; at the end of
                          the stage setup WNS -2.56 ns, TNS -94.0 ns, hold -0.21 ns
==============  ========  ============================================================

The end of the global-route stage is worse than its setup repair because of
nets that detour after the incremental reroutes and the diodes: the stage's
last report lists slew up to 5.45 ns against 2.51 ns, for example an
``sg13g2_inv_1`` driving 0.556 pF on the path below. The post-route repair
on extracted wires is the stage that answers these.

.. code-block:: text

   3    0.074    0.388    0.618    5.566 v u_slot_manager.busy_low_q[2]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
   6    0.556    3.469    2.437    8.003 ^ _144223_/Y (sg13g2_inv_1)
   2    0.106    1.892    1.657   13.480 v _146758_/Y (sg13g2_nand4_1)
                                 -2.558   slack (VIOLATED)   u_ingest.s3_response[20]$_DFF_P_/D

Detailed routing
----------------

Detailed routing started from the global-route database at 04:32 and ended
with the session at 08:50, 4 h 18 min in, inside its 14th iteration. The
violations went from 92,893 after the first pass to 37,976, 35,041, 4,986,
1,827, 875, 503, 357, 323, 247, 123 and 103, and then stood at 102 in the
12th and 13th iterations. The report of the 8th iteration holds 323
violations, 193 of them Metal spacing and 130 shorts: 275 on Metal2, 39 on
Metal3, 7 on Metal4 and 2 on Metal5, many at clock nets of the zone gates and
at table flops. No routed database of r11
exists; run r13 takes the same placement with more capacity held back on
Metal2 and Metal3 at global routing.

Failing paths by family
-----------------------

``scripts/endpoint_families.tcl`` folds the bit indices out of each failing
setup endpoint's start and end register and counts the families, at the slow
corner in the functional mode. On r09's final database with sign-off's
extracted parasitics (922 endpoints) and on r11's global-route database with
its estimates (382 endpoints), the leading families are:

==================================================  =========  ==========  =========  ==========
family (start to end)                               r09 ends   r09 worst   r11 ends   r11 worst
==================================================  =========  ==========  =========  ==========
finder selects to ``cand_slot``, ``cand_count``     14         -3.103      9          -1.112
``busy_low_q`` to the ingest's stage 3              2          -1.858      3          -2.558
zone counts ``out_q`` to the finder's selects       (none)     (none)      20         -2.031
``commit_zone``, ``winner`` to clock-gate enables   437        -1.441      96         -0.888
``lookup_low_q`` to the verify's stage 4            9          -1.112      2          -0.501
``rec_index`` to the recovery walk's read           11         -0.903      5          -0.272
==================================================  =========  ==========  =========  ==========

All of them are 256-way reads of the per-zone flop tables, or a zone number
decoded into 256 clock-gate enables; the flops of those tables spread over the
channels among the macros. The paths are long because of wire, not depth: on
r09, an ``sg13g2_inv_1`` drives 237 fF and an ``sg13g2_a22oi_1`` 117 fF on the
worst finder path, 0.9 and 1.8 ns each at the slow corner. The flow's own
losses are larger than any repair gain so far: setup repair reached -0.958 ns
at the tree stage and -0.923 ns at global route on r11, and both stages ended
near -2.55 ns after legalization and rerouting. Run r13 repairs again after
each of those steps.
