Epsomite-WSB integration notes
==============================

Epsomite-WSB (``wsb``) is a hard block on IHP SG13G2 that stages host writes
for the disk formatter. The host command block abuts its west edge, the
formatter is reached through its east edge, and the chip's process and
temperature monitor sits in a keep-out at its northeast corner. The block has
two asynchronous clocks, ``clk_core`` (118 MHz) and ``clk_fmt`` (90 MHz), and
the ports are specified in *Epsomite-WSB interface*. These notes give what the
chip needs beyond that.

Port timing
-----------

All streams are timed on the rising edge of their clock. The budgets below are
what the chip may use outside the block, with a minimum of 0 ns for hold.

==================  ======  ============  ============  =============  ================  ========
ports               edge    clock         input (ns)    output (ns)    driving cell      load
==================  ======  ============  ============  =============  ================  ========
``host_*``          west    clk_core      3.4           3.4            ``sg13g2_buf_4``  10 fF
``fmt_*``           east    clk_fmt       5.0           5.0            ``sg13g2_buf_4``  20 fF
``scan_*``          north   both (shift)  8.0           8.0            ``sg13g2_buf_4``  10 fF
==================  ======  ============  ============  =============  ================  ========

The budgets count from the mean arrival of the clock at the block's flops, so
the chip's tree must be balanced to those flops and not to the block's clock
pin. The block's insertion delay is given in its Liberty model. The reset
inputs are asynchronous and are synchronized inside the block.

Formatter
---------

The block relies on the formatter keeping these rules:

* It accepts commands without waiting for ``fmt_chk_ready``, so a full check
  FIFO never stops the command stream.
* It returns exactly one last result for every command it accepted, in the
  order in which it accepted them. The block finds the slot that a last result
  retires from this order, and it discards the results that follow a rewind by
  counting them. A missing, extra or reordered last result releases the wrong
  slot.
* A slot that passes gets one result with ``last`` and ``all_pass`` set. When a
  sector fails it sends half 0 and then, for slots of more than 32 sectors,
  half 1, each once, with ``last`` on the final one.
* It echoes the command's rewrite flag in every result.
* It is reset by ``rst_fmt_n`` together with the block's formatter side. It
  then drops every command that it has not completed and sends no result for
  them, because the block issues them again.
* A core reset alone does not reset the formatter. It completes the commands it
  has accepted and returns their last results, which the block drops.

To keep one slot every two core cycles, the formatter must accept a command and
return a result at 59 million per second on average, one every 1.52 ``clk_fmt``
cycles. A single zone keeps that rate only while 31 commands cover the round
trip (62 core cycles, 525 ns). The two clock crossings and the verify pipeline
take about 110 ns of it (est.), so the formatter's own latency from accepting a
command to presenting its last result should stay under about 37 ``clk_fmt``
cycles. Traffic spread over several zones does not depend on this.

Host
----

* The tag is returned unchanged and the block does not interpret it. Responses
  come back in acceptance order, so tags need not be unique.
* The host must hold valid and data until the transfer. ``host_desc_ready`` can
  fall without a transfer and can stay low for a long time: during reset and
  initialisation, while no slot is free, while the response queue is full, and
  while a slot that failed on a full pending-rewrite table waits for its
  rewrite to pass. The last case lasts as long as the formatter takes.
* At most one descriptor is accepted every two core cycles, so ready is low in
  the cycle after each transfer.
* ``host_resp_ready`` can be held low for any time. The block stops accepting
  descriptors when its three-entry response queue could not hold the response.
* After ``rst_core_n`` rises the block initialises its memories for about 520
  core cycles. ``host_desc_ready`` and ``host_resp_valid`` stay low until then,
  and the host should wait for ready rather than count cycles.
* A formatter reset alone does not stop the host side. Admission continues, and
  no command is sent until the recovery of about 290 core cycles (est.) ends.

Resets
------

``rst_core_n`` must be held low for at least 8 ``clk_core`` periods (67.8 ns)
and ``rst_fmt_n`` for at least 8 ``clk_fmt`` periods (88.9 ns). Both clocks
must run while either reset is asserted, because assertion is synchronized in
each domain and the other domain has to see it. At power-up both resets are
asserted together, which clears everything including the clock-crossing FIFOs.
The derivation of the lengths is in *Epsomite-WSB plan*, section Resets.

Floorplan
---------

The outline is 1.3 times wider than tall. The die is provisional at
2,430 x 1,869 um until RTL freeze, when the outline is fixed at 53%
utilization, and the LEF of the frozen design is the reference. Pins are
placed by edge:

=================================================  ==========================================
pins                                               edge
=================================================  ==========================================
``host_*``                                         west
``fmt_*``                                          east, below the keep-out
``clk_core``, ``clk_fmt``, ``rst_*``, ``scan_*``   north, west of the keep-out
=================================================  ==========================================

Pin positions and layers are in the LEF. Signals inside the block use Metal1 to
Metal5.

The keep-out at the northeast corner is 18% of the die width by 22% of its
height. On the provisional die it runs from (1992.6, 1458.0) um to the die
corner, 437.4 x 411.2 um. It is kept for the chip's process and temperature
monitor. The block places no cells there, cuts its rows and Metal1 rails, and
routes nothing on Metal1 to Metal3. Its Metal4 and Metal5 signal routes and its
TopMetal1 power stripes may cross the corner, so the monitor must be built and
connected on Metal1 to Metal3. The block has no pins
along the keep-out's stretch of the north and east edges, so the chip can reach
the monitor from there.

Power
-----

The block's supply pins are its vertical TopMetal1 stripes of ``VDD`` and
``VSS``. The SRAM supplies are connected inside the block through Metal5
stripes that run only over the macros, and the standard-cell rails connect
straight to TopMetal1. TopMetal2 carries
nothing of the block and is left to the chip.

The block's static IR drop limit is 3% per rail, from its TopMetal1 pins to its
cells and macros, with the activity of the sustained workload run. In a
hierarchy the drops of the levels add, so the limit is shared between them. The
chip's own drop from its supply to the block's pins must fit in the chip's
total budget less the block's 3%. For example, a chip that allows 5% at the
cells may drop at most 2% on the way to the block.

Scan
----

==============  =====  =====  ======================================================
port            dir    width  use
==============  =====  =====  ======================================================
``scan_en``     in     1      shift enable, also the test enable of every clock gate
``scan_mode``   in     1      test mode, bypasses both reset synchronizers
``scan_in``     in     8      chain inputs
``scan_out``    out    8      chain outputs
==============  =====  =====  ======================================================

Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 are on
``clk_core`` and chain 7 on ``clk_fmt``. No chain crosses a domain, so there
are no lockup latches. Shift runs at 25 MHz with both clocks at 40 ns. In the
latest placement the core chains hold about 2,430 flops each and the formatter
chain 458, and the synchronizer flops are on no chain. The counts change until
RTL freeze.

In ``scan_mode`` the reset inputs act on the flops directly. In functional use
``scan_en`` and ``scan_mode`` must be held low and ``scan_in`` tied low. Paths
between the two domains pass only through synchronizers, so capture pulses one
domain's clock at a time or masks the synchronizers' first stages.

Hand-off views
--------------

The views are delivered for the frozen design and again for the ECO database
after the kit update, the latter with its banned-cell and equivalence results.

==========  ================================================================
view        content
==========  ================================================================
GDS         layout, with the keep-out empty on Metal1 to Metal3
LEF         abstract with outline, pins, obstructions and supply pins
Liberty     timing model of the ports at the slow (1.08 V, 125 C), typical
            (1.20 V, 25 C) and fast (1.32 V, -40 C) corners
netlist     gate-level Verilog with the scan chains stitched
SPEF        extracted parasitics at the max, nominal and min RC corners
SDC         constraints of the ``func`` and ``shift`` modes
==========  ================================================================
