Run r07: busy and candidate selects from flops, setup repair at placement
=========================================================================

Inputs: the RTL of the commit that records this run, on the 2,430 x 1,869 um die of r06.
Two RTL changes and one flow change followed the r06 paths.

Causes and fixes
----------------

* The ingest's chain-busy read was a 256-way mux on ``busy_vector`` with the
  decision stage's zone as its select (-0.88 ns into the response status, -0.72 ns
  into the zone-table write). The ingest now sends the zone of the stage ahead
  (``s1_desc.zone``), and the slot manager registers it decoded into 16 + 16
  select flops. ``busy`` is an AND-OR read off flops, for the same zone and in
  the same cycle as before, so the decision is unchanged.
* The finder's eligibility vector carried ``cand_select``, decoded from
  ``cand_zone`` after its flop (-0.72 ns, 16 endpoints into ``finder_low_q``).
  The candidate's select is now loaded decoded beside ``cand_zone`` on the same
  edge. Again the value is unchanged in every cycle.
* Placement now runs ``repair_timing -setup`` after ``repair_design``.

All 11 bench runs pass on this RTL.

Figures
-------

Slow corner, placement parasitics, ideal clocks (``build/flow/place_timing.rpt``):

.. code-block:: text

   r06  setup WNS -0.881 ns  TNS -12.058 ns  failing endpoints 41
   r07  setup WNS -0.097 ns  TNS  -0.277 ns  failing endpoints  9   hold WNS -0.472 ns

   repair_design: Inserted 1543 buffers in 1435 nets.
   repair_timing: Found 220 endpoints with setup violations.  Inserted 4 buffers.
                  Resized 4 instances: 4 up, 0 up match, 0 down, 0 VT

   synthesis: logic cells 65036 (without buffers and ties), flip-flops 17222, clock gates 1226
   channel_A 67.6%  channel_B 51.4%  east_end 69.9%  utilization 56.2%

The remaining paths are the finder's decoded select into the candidate's head
slot (-0.097 ns, ``finder_high_q[11]`` to ``cand_slot[0]``) and the drain's
``winner`` into the issued vector (-0.026 ns and less).

What r07 decided
----------------

The clock tree stage was tried on this placement and stopped in detailed
placement after the tree:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 233 instances:
   [ERROR DPL-0036] Detailed placement failed.

The cells that failed lie at the south-east corner of the core, where 60 um bins
held 77 to 87% of their row area with cells before the tree. Global placement
had asked for 0.65 but reported

.. code-block:: text

   [INFO GPL-0057] Target density at minimum routing congestion: 0.9317
   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
   [INFO GPL-1004] Minimum Feasible Density        0.7300 (cell_area / free_area)
   [INFO GPL-1012] Total routability artificial inflation: 429071.53 (+21.19%)

so the row area itself was 73% full and routability mode had inflated the cells
by a fifth and packed to 93%, because the global-route layer adjustments (0.65 on Metal2, 0.5 on
Metal3) were set before global placement and the placer read them as lost
capacity. Two changes go into r08: the adjustments move to the global-route
stage, and the die grows so that the routed cell area comes to about 53% of the
core less macros and keep-out (the outline derivation in the plan's floorplan
section).
