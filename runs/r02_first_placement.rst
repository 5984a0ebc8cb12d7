Run r02: first placement at 8.474 ns
====================================

The widened floorplan (die 2,430 x 1,869 um) placed the full design with scan
flip-flops and clock gates. The report is taken at the slow corner with
placement parasitics, ideal clocks, 5% derates and the specified uncertainty.

.. code-block:: text

   scan flip-flops 16398, clock gates 1202
   setup WNS -10.777 ns
   setup TNS -35629.703 ns
   hold WNS -0.477 ns
   setup violating endpoints 8263

   region        cells_um2     rows_um2  density
   channel_A        479644       722717    66.4%
   channel_B        563037      1001279    56.2%
   east_end         700714       977699    71.7%
   utilization 57.7% (cells over core less macros and keep-out)

Diagnosis
---------

The worst path starts at a zone's outstanding count and ends at another
zone's head register, for example ``u_slot_manager.g_zone[244].out_q[3]`` to
``u_slot_manager.g_zone[118].head_q[2]``. It runs through about 70 cell levels
and arrives at 18.6 ns against 7.85 ns required. The eligibility of every zone
for the refill finder, the round-robin search over 256 zones and the head
table's write path are in one cycle. The formatter clock closes with 1.47 ns
to spare and the reset recovery paths with 3.27 ns.

The layout picture shows the east end under the keep-out at 72%, above the 65%
aim, because the bridge and the drain window are drawn there together with much
of the slot manager.

What follows
------------

The finder must be pipelined in the RTL: register each zone's eligibility
and each group's summary, so the search and the head-table access fall in
separate cycles. Placement alone cannot recover 10 ns. Timing repair was not
run on this database.
