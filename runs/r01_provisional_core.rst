Run r01: first synthesis and the provisional core
=================================================

The first synthesis of the full RTL (``PRT_ENTRIES`` 32) ran through ORFS with
``ABC_AREA`` set, mapped against the slow corner. It counted far more than the
plan's estimate:

.. code-block:: text

   cells 142504
   buffers 73697 (removed before placement)
   logic cells 68805 (without buffers and ties)
   flip-flops 17452
   clock gates 1234

Global placement on the provisional 1,900 x 1,460 um core then stopped:

.. code-block:: text

   [INFO GPL-0019] Utilization:                   178.640 %
   [ERROR GPL-0301] Utilization 178.640 % exceeds 100%.

Cause
-----

The plan's budget of 8,600 flip-flops did not include the tables that the
design needs for in-order retire and chain rewind (retire pointers, discard
counts, the issued and no-entry vectors). Every 256-entry table in flops also
brings its 256-way read multiplexers. The slot manager alone holds 10,517
flip-flops.

Fix
---

The planned size is corrected rather than cut: nothing is removed to reach
31,000 cells. The provisional die was widened to 2,430 x 1,869 um, which
gives about 53% utilization for 1.69 mm2 of cells with scan (estimate from the
synthesized area). The outline is derived again from the routed area at RTL
freeze.

============================  =========  =========
figure                        estimate   r01
============================  =========  =========
logic cells                   31,000     68,805
flip-flops                    8,600      17,452
provisional core, um          1,900 x    1,900 x
                              1,460      1,460
placement utilization         53%        178%
============================  =========  =========
