Run r05: refill finder pipelined, long table paths split
========================================================

After r04 every failing path began at a zone's outstanding count and crossed the
refill finder. The paths were read per endpoint group (indices stripped) rather
than the ten worst, each justified change was made, and the design was placed again. Five placements
followed, each on the full design at 8.474 ns.

.. code-block:: text

   r04  setup WNS -5.791 ns  TNS -34,556 ns  failing endpoints 8,317
   r05  setup WNS -1.425 ns  TNS    -692 ns  failing endpoints 1,684

Causes and fixes
----------------

* The finder's result drove the candidate's head and count reads in the same
  cycle. Its zone is now registered, and the reads follow one cycle later. The
  refill rate stays at one per frame.
* The finder shared the verify's count lookup, so the phase select did not cut
  the path for the timer. It has its own read now.
* ``recovering`` was logic on the walk state with a fanout into the drain's field
  select and every table write port. It is a flop, computed from the next state.
* After these changes the finder still showed on drain paths with no connection
  in the source. Synthesis had merged the finder's ``1 << zone`` decoder with the
  drain's, whose uses are exclusive. Both decoders now use compares.
* The ingest's zone-busy lookup reached the write status. Write status and
  configuration status are now decided apart.
* Window entries carry their zone's count plus one, which takes the adder off the
  256-zone count write bus.

==========  ==========  ===========  =========  ===========  ===========
step        WNS (ns)    TNS (ns)     failing    logic cells  flip-flops
==========  ==========  ===========  =========  ===========  ===========
r04         -5.791      -34,556      8,317      62,545       17,050
finder reg  -2.746      -2,806       4,992      62,878       17,059
own reads   -2.154      -3,045       4,837      62,752       17,062
count + 1   -2.409      -4,628       6,127      62,977       17,094
decoders    -1.621      -941         2,341      64,459       17,094
r05         -1.425      -692         1,684      63,994       17,094
==========  ==========  ===========  =========  ===========  ===========

Still open
----------

The worst paths are now the recovery walk's head read (``u_verify.look_zone``
to ``rec_b_head``, -1.43 ns), ``recovering`` through the drain's field select to
the head-table clock-gate enables (about -1.40 ns), and the finder's 256-way
reads of the candidate's count and head (-0.98 and -0.54 ns). The bar at this
stage is about -0.42 ns, so placement is not yet closed. The bench passes all 11
runs on the r05 RTL; the sign-off mutant check passed in the CI run on that commit.
