Run r12: post-route repair on r09's routed database
===================================================

Inputs: r09's routed database (``8_route.odb`` of commit ed7fa33, 2,650 um
die) and the post-route repair stage of commit c46fe16 (``flow/eco_extract.tcl``
and ``flow/eco.tcl``), then fill and GDS of the same commit, in the folder
``build/eco_r09b``, at 6 threads. It is the first run of the stage, on the only
routed database at hand while r11 routed.

Extraction
----------

``flow/eco_extract.tcl`` extracts the routed wires with the kit's rules and
scales the capacitance by 1.12 for the slow corner and 0.88 for the fast one,
as sign-off does. On r09 it reads sign-off's own slow-corner figures:

.. code-block:: text

   extracted 8_route.odb: setup WNS -3.103 TNS -480.390 hold WNS -0.183

Repair
------

.. code-block:: text

   [INFO RSZ-0034] Found 75 slew violations.
   [INFO RSZ-0036] Found 114 capacitance violations.
   [INFO RSZ-0038] Inserted 144 buffers in 206 nets.
   [INFO RSZ-0094] Found 867 endpoints with setup violations.
       final |  0 | 1022 |  0 |  0 | 306 | +0.2% | -1.242 | -655.7 | -76.3 | 233 | u_ingest.s3_zone_write$_DFF_PN0_/D
   [INFO RSZ-0051] Resized 1022 instances: 1022 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 67 hold buffers.
   ECO: 1063 instances added, resized or moved; 2337 routed nets lose their wires

Setup repair on the extracted wires takes the slow-corner WNS from -3.103 to
-1.242 ns and the endpoint TNS from -480.4 to -76.3 ns (867 to 233 endpoints),
by sizing and pin swaps alone. It inserts no buffer: with the extracted
parasitics kept, the buffering moves find no estimate for a new net and give
up (``RSZ-0075``). These are the repair's own figures; a net that it created
carries no wire parasitics until the next extraction.

Routing
-------

Global routing of the 2,337 stripped nets, with the routed nets as blockages,
took 4 min 46 s. Detailed routing went from 37,322 violations after its first
pass to 8,923, 8,380, 502, 112, 46, 16, 16, 1, 1, 1 and 0 in 54 min 54 s.
check_antennas then found 47 nets, and 93 diodes went in for a second round.
That round stopped before routing:

.. code-block:: text

   [ERROR DRT-0352] Input route guides are congested.
   Error: eco.tcl, 110 DRT-0352

The stage wrote its database only at its end, so the routed result was lost
with the error, after 1 h 25 min. The stage now writes ``9_eco.odb`` as soon
as the detailed router ends, runs the antenna round with congestion allowed,
and keeps the routed result, with the failure printed, if that round fails.
r12 was started again with this change on the same extraction; it had not
ended when this record was written, so no repaired database of r12 has been
judged by the sign-off command.

Two earlier tries of the stage failed and shaped it:

* Incremental global routing (``global_route -start_incremental`` around the
  repair) ran its overflow iterations over the whole design for more than half
  an hour and was stopped.
* With the extraction in the same session, the detailed router stopped with
  ``DRT-1010`` (a non-orthogonal wire) on 51 nets, and, once those were
  stripped too, counted 1,882,093 violations at 80% of its first pass.
  Decoding the wires before and after ``extract_parasitics`` shows why: the
  extraction rewrites the order of every routed wire in the database. The
  extraction now runs in a session of its own, on an untouched copy.
