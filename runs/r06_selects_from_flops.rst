Run r06: recovery and lookup selects from flops
===============================================

After r05 the worst paths were the recovery state and walk index decoded in
front of the drain's field select, the walk's head read through the shared
count lookup, and the 256-way reads behind the finder's and the verify's zone
selects. Two more placements followed on the full design at 8.474 ns.

.. code-block:: text

   r05  setup WNS -1.425 ns  TNS -692 ns    failing endpoints 1,684
   r06  setup WNS -0.881 ns  TNS  -12.1 ns  failing endpoints 41

Causes and fixes
----------------

* During recovery the drain's ``winner`` register is loaded with the writeback
  one-hot, so the field select in front of the zone write buses and the
  head-table gate enables comes from a flop.
* The zone walk reads its own pending bit (outstanding count not zero) instead
  of the shared count lookup.
* The finder's read select and the verify's lookup select are registered already
  decoded beside the zone number, which takes the compares off the 256-way reads.
  In the intermediate placement the verify's discard read still failed by
  2.69 ns, mostly in two small cells driving long nets. Decoding its select
  closed it.

=======  ==========  ===========  =========  ===========  ===========
step     WNS (ns)    TNS (ns)     failing    logic cells  flip-flops
=======  ==========  ===========  =========  ===========  ===========
r05      -1.425      -692         1,684      63,994       17,094
walk     -2.688      -11.1        61         65,210       17,126
r06      -0.881      -12.1        41         64,790       17,158
=======  ==========  ===========  =========  ===========  ===========

Still open
----------

The remaining failing paths are the ingest's zone-busy read into the response
status and the zone-table write (-0.88 and -0.72 ns), and the finder's
eligibility into its decoded select flops (-0.72 ns, 16 endpoints). Both need
the read moved one cycle earlier. Timing repair has not been run on any
placement yet, and hold (-0.47 ns with ideal clocks) is left for the clock
tree stage. All 11 bench runs pass on the r06 RTL.
