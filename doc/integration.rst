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

Kit update
----------

The kit update that follows sign-off is taken by an ECO on the routed database.
We apply it at build time with ``make kit``, which runs
``scripts/kit_update.py`` on the installed kit and writes run-time copies to
``build/kit/`` (``KIT_DIR``). The installed kit is only read, and none of its
files is committed.

================================  ==============================================  ==========================================
file                              content                                         taken from
================================  ==============================================  ==========================================
``sg13g2_tech.lef``               technology LEF, Metal1 to Metal5 capacitance    the platform's LEF, which the flow reads
                                  raised by 12%
``rcx/IHP_rcx_patterns.rules``    OpenRCX rules, Metal1 to Metal5 coupling and    the platform's rules (flow extraction) and
                                  fringe capacitance raised by 12%                the kit's OpenRCX rules (sign-off)
``setRC.tcl``                     ``set_layer_rc`` estimates, Metal1 to Metal5    the platform's ``setRC.tcl``
                                  capacitance raised by 12%
``dont_use.txt``                  banned masters, one per line                    the kit's standard-cell Liberty
``manifest.txt``                  inputs with their checksums, every changed
                                  value with its old and new figure
================================  ==============================================  ==========================================

The flow's rules and sign-off's rules are two copies of one file under one
name. The script stops if they ever differ, because their outputs would share
a name.

Capacitance
~~~~~~~~~~~

Every changed figure is the old one times exactly 1.12, computed in decimal
and written in the style of the input, so the rise carries no rounding. In the
LEF these are the area (``CAPACITANCE CPERSQDIST``) and edge
(``EDGECAPACITANCE``) capacitance of the five layers:

=========  ==========================  ==========================  ===================================
layer      CPERSQDIST (pF/um2)         EDGECAPACITANCE (pF/um)     ``set_layer_rc`` (pF/um)
=========  ==========================  ==========================  ===================================
Metal1     3.49E-05 to 3.9088E-05      3.16E-05 to 3.5392E-05      1e-10 to 1.12e-10
Metal2     1.81E-05 to 2.0272E-05      4.47E-05 to 5.0064E-05      1.69121E-04 to 1.8941552E-04
Metal3     1.20E-05 to 1.344E-05       4.48E-05 to 5.0176E-05      1.82832E-04 to 2.0477184E-04
Metal4     8.94E-06 to 1.00128E-05     4.50E-05 to 5.04E-05        1.66454E-04 to 1.8642848E-04
Metal5     7.13E-06 to 7.9856E-06      4.37E-05 to 4.8944E-05      8.57431E-05 to 9.6032272E-05
=========  ==========================  ==========================  ===================================

In the rules, a row of a capacitance table holds distance, coupling, fringe and
resistance. The coupling and fringe columns of every table whose wire is on
Metal1 to Metal5 are raised (84, 156, 195, 208 and 195 non-zero values). The
resistance tables (``RESOVER``), whose second column is a spacing, and the
tables of TopMetal1 and TopMetal2 stay as they are. A table of a lower wire
under TopMetal1 is that wire's capacitance, so it is raised.

Note that ``set_wire_rc -signal`` and ``-clock`` in ``setRC.tcl`` are averages
over the layers and are left unchanged, since the update names layers only.
They serve placement estimates, which an ECO on the routed database does not
use. The flow reads the platform's ``setRC.tcl`` through
``set_wire_parasitics``, so a stage that estimates with the update must read
``build/kit/setRC.tcl`` instead.

Banned cells
~~~~~~~~~~~~

The ban list is found by query in the kit's Liberty at the slow, typical and
fast corners, which must agree:

=====================================  =============================================  ==========================================
family                                 rule                                           banned
=====================================  =============================================  ==========================================
four-input multiplexers                a one-output cell of six inputs, two of        ``sg13g2_mux4_1``
                                       which select each of the other four
drive-1 flip-flops with a drive-2      an ``ff`` cell ending in ``_1`` whose ``_2``   ``sg13g2_dfrbp_1``, ``sg13g2_dfrbpq_1``,
twin                                   has the same pins, functions and ``ff``        ``sg13g2_sdfrbp_1``, ``sg13g2_sdfrbpq_1``
buffers                                the two largest drives of the cells whose      ``sg13g2_buf_16``, ``sg13g2_buf_8``
                                       output follows their one input
inverters                              as buffers, output inverted                    ``sg13g2_inv_16``, ``sg13g2_inv_8``
=====================================  =============================================  ==========================================

``sg13g2_sdfbbp_1`` has no drive-2 twin and stays usable. Tri-state buffers
(``sg13g2_ebufn_*``) are not counted as buffers, and the delay cells count as
buffers of drive 1, so both stay usable. The script fails if a family comes
out empty.

The flow's own list already bars ``sg13g2_dfrbp_2``, so after the update a
flip-flop that needs ``Q_N`` has no usable ``sg13g2_dfrbp`` drive. The frozen
database uses neither ``sg13g2_dfrbp`` drive.

Checks
~~~~~~

* ``scripts/kit_update.py`` builds the kit in a scratch folder and compares it
  with its inputs before it replaces ``build/kit/``. Every line must equal its
  input byte for byte, except a capacitance of Metal1 to Metal5 that is exactly
  1.12 times its input, and each of the five layers must be raised in the LEF,
  the rules and ``setRC.tcl``. The ban list must equal a fresh query.
* ``make kit-negative`` feeds the comparison eight bad cases and expects each
  to be rejected: Metal3 raised by 13%, a TopMetal1 value raised, a space added
  in the LEF, a resistance changed in the rules, the rules not raised at all,
  Metal5 not raised in ``setRC.tcl``, ``sg13g2_mux4_1`` missing from the list,
  and a Liberty whose four-input multiplexer computes another function.
* ``make check-banned`` counts each banned master in ``build/eco/final.odb``
  and ``build/eco/final.v`` (``ECO_DIR``) with ``scripts/check_banned.tcl`` and
  fails on any count above 0, on a listed name that is no master of the
  database, or on a netlist with no instance.
* ``make check-banned-negative`` runs the same check on the frozen database,
  which must fail. On the frozen routed database and its netlist it counted:

==================  ========  =======
master              database  netlist
==================  ========  =======
sg13g2_buf_16       6,801     6,801
sg13g2_buf_8        2,081     2,081
sg13g2_dfrbpq_1     40        40
sg13g2_sdfrbpq_1    17,068    17,068
sg13g2_inv_8        8         8
sg13g2_inv_16       2         2
==================  ========  =======

``sg13g2_mux4_1``, ``sg13g2_dfrbp_1`` and ``sg13g2_sdfrbp_1`` are not used.

ECO sign-off
~~~~~~~~~~~~

The ECO is judged by ``signoff/wsb_eco.toml`` against the same limits. It
shares the macros, modes, port budgets, scan, allows and crossings with the
frozen design's configuration, and differs in these points:

* the views are ``build/eco/final.odb`` and ``final.gds``, and equivalence is
  against the frozen synthesized netlist ``build/flow/synth.v``
* the platform LEFs are the updated technology LEF and the platform's
  standard-cell LEF
* every corner extracts with ``build/kit/rcx/IHP_rcx_patterns.rules``
* ``[frozen]`` compares with ``build/flow/final.odb`` and holds ports, pin
  shapes and order, the outline, and every shape on TopVia1, TopMetal1, TopVia2
  and TopMetal2

Sign-off's extraction reads the rules named for a corner and still scales the
result by 1.12 at the slow corner and 0.88 at the fast one (the ``C_UNIT`` of
its SPEF). A run of its corners and parasitics checks with this configuration
on r09's final database, stopped once the parasitics were written, extracted
2,568.2 pF of wire capacitance at the slow corner. The whole sign-off run on
the same database had 2,293.0 pF with the kit's rules, so the rise is 1.120
times.

Sign-off's frozen check has no item for macros or for the supply nets alone.
Its placement item holds every start cell and its layer items every wire on a
layer, so the SRAMs and the Metal5 straps, which share Metal5 with signal
wires, cannot be held without freezing the cells and routes that the ECO must
change. ``make check-frozen-layout`` stands in for it. It writes the macros
(name, master, origin, orientation, status) and every supply wire, via and pin
of ``build/flow/final.odb`` and ``build/eco/final.odb`` (``FROZEN_DIR``,
``ECO_DIR``) and fails on any difference. ``make check-frozen-layout-negative``
moves one SRAM by 0.48 um and removes one strap in a copy of the frozen
database and expects the comparison to fail.

The frozen database's technology layers hold the wire RC of the flow's last
``set_layer_rc`` per square with no edge capacitance (Metal3 has 9.1416e-4
pF per square, the estimate of 1.82832e-4 pF/um over its 0.2 um width), not
the LEF's figures. Sign-off's routing check with this configuration passed on
r09's final database (its ``platform`` item too, in 2,250 s), so that item
does not show whether a database was made with the updated LEF. Its
extraction takes capacitance from the rules alone.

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
