Run r04: placement after the first RTL restructuring
====================================================

Between r02 and r04 the RTL moved the recovery walk's 256-way retire lookup into
its own register stage and restructured the slot manager's lookups. Synthesis
then counted 62,545 logic cells and 17,050 flip-flops. The floorplan and flow
settings are those of r02.

.. code-block:: text

   setup WNS -5.79 ns   TNS -34,556 ns   failing endpoints 8,317
   hold WNS -0.48 ns (ideal clocks)
   utilization 59.0%   channel A 61.4%   channel B 59.6%   east end 76.6%
   check_floorplan: PASS (8 chains: 7 of 2,364 to 2,365 core flops, 1 of 458)

Diagnosis
---------

Every worst path still starts at a zone's outstanding count
(``u_slot_manager.g_zone[197].out_q[2]``) and ends at the finder's candidate
register ``cand_slot``, at ``head_valid`` of other zones or at the enables of
their head-table clock gates. The eligibility of all 256 zones, the search and
the table write share one cycle. The formatter clock has 1.07 ns of slack, and
the crossings and resets meet their 8 ns bound with about 2.5 ns to spare.

Fix that follows
----------------

Keep each zone's eligibility in a register, register the finder's selected zone
before the head-table read, and register the write buses of the 256-entry
tables. No flow setting can recover 5.8 ns, and ``repair_timing`` was not run.
The east end at 76.6% is above the 65% aim and must get room at RTL freeze.
