Run r10: the derived outline
============================

Inputs: commit f0ef2c6, the frozen RTL on the 2,770 x 2,130.77 um die derived
from r09's routed cell area, built by ``make finish`` from an empty folder.
It ran beside r09 at a lower priority.

==============  ========  ============================================================
stage           time      result
==============  ========  ============================================================
global place    498 s
place           144 s     setup WNS -0.081 ns, TNS -0.084 ns, 2 endpoints, ideal clocks;
                          channel A 40.2%, B 46.0%, east end 45.7%, utilization 39.7%
clock tree      412 s     13,337 hold buffers for 13,865 endpoints; setup WNS -1.55 ns
global route    1,558 s   no overflow (Metal2 52.3%, Metal3 54.3%, Metal4 21.9%,
                          Metal5 22.8%); setup WNS -2.41 ns, TNS -8.76 ns, hold -0.10 ns;
                          utilization 52.0% (2,327,298 um2 in 116,705 cells)
detailed route  stopped   87,879 violations after the first pass, then 36,318, 33,398,
                          3,095, 1,123, 580, 336, 252, 145, 103, 85, 59, 51 and 51; the
                          run ended with the session in the 14th iteration, about
                          2.4 hours in, and left no routed database
==============  ========  ============================================================

The cell area after global routing lands at 52.0%, inside the 51.5 to 54.5%
that the floorplan check allows for the routed database.

The setup miss after global routing comes from nets that the repair left
overloaded, not from logic depth:

.. code-block:: text

   3    0.482    2.433    1.507    5.274 v u_slot_manager.g_zone[178].discard_q[3]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   1    0.034    0.809    2.138    7.411 ^ _145404_/Y (sg13g2_nor3_2)
   1    0.137    2.446    2.171   12.021 v _146758_/Y (sg13g2_nand4_1)
                                  -2.410   slack (VIOLATED)   u_ingest.s3_response[20]$_DFF_P_/D

The flip-flop drives 0.48 pF against its Liberty limit of 0.3 pF, and the NAND4
drives 0.14 pF at a 2.45 ns slew, just inside the 2.51 ns limit, so a
post-route repair stage (``repair_design``
and ``repair_timing`` on extracted parasitics, then incremental routing) is
the next step, not an RTL change.
