Epsomite-WSB integration notes
==============================

Epsomite-WSB (``wsb``) is a hard block on IHP SG13G2 that stages host writes
for the disk formatter. The host command block abuts its west edge, the
formatter is reached through its east edge, and the chip's process and
temperature monitor sits in a keep-out at its northeast corner. The block has
two asynchronous clocks, ``clk_core`` (118 MHz) and ``clk_fmt`` (90 MHz), and
the ports are specified in *Epsomite-WSB interface*. These notes give what the
chip needs beyond that.

The figures are those of run r32, the frozen design on the outline of
2,730 x 2,100 um. It takes the RTL of commit 39da2f8 and was built by the flow
of commit 4029d28, whose frozen stages are those of r30 and r31. Its hand-off
views were written by ``make views-flow`` with the view scripts of the same
commit and passed the views check. The figures below are measured on r32's
final database and views unless another run is named. The sign-off figures of
r32 are kept in ``runs/signoff.csv`` and in the README (section Targets and
results) and are not repeated here.

The frozen design is now r35, which r32's figures below do not describe in
full. r35 has r32's RTL, outline, pins, macro placement and power grid, and
adds antenna diodes (at the SRAM inputs, at the gates that SRAM outputs
drive, and on nets routed near their antenna limit) and its own post-route
repair. Its views were written by ``make views-flow`` at commit 73f3eb9 and
passed the views check (``fmt_chk_ready`` clock-to-output 1.444, 2.242 and
3.682 ns at the fast, typical and slow corners, against r32's 1.377, 2.131
and 3.474 ns); the other figures of these notes have not been measured on
r35's views. Its sign-off figures are in ``runs/signoff.csv`` and the README.

Port timing
-----------

All streams are timed on the rising edge of their clock. The budgets below are
what the chip may use outside the block, with a minimum of 0 ns for hold. They
are the same in r32's SDC views.

==================  ======  ============  ============  =============  ================  ========
ports               edge    clock         input (ns)    output (ns)    driving cell      load
==================  ======  ============  ============  =============  ================  ========
``host_*``          west    clk_core      3.4           3.4            ``sg13g2_buf_4``  10 fF
``fmt_*``           east    clk_fmt       5.0           5.0            ``sg13g2_buf_4``  20 fF
``scan_*``          north   both (shift)  8.0           8.0            ``sg13g2_buf_4``  10 fF
==================  ======  ============  ============  =============  ================  ========

The budgets count from the mean arrival of the clock at the block's flops, so
the chip's tree must be balanced to those flops and not to the block's clock
pin. The block's insertion delay is given in its Liberty model (section Timing
model). The reset inputs are asynchronous and are synchronized inside the
block.

The clock pins load the chip's tree as follows in r32's models:

=============  ==========  ==========  ==========
pin (fF)       slow        typ         fast
=============  ==========  ==========  ==========
``clk_core``   201.8       185.9       170.3
``clk_fmt``    151.6       138.2       125.0
=============  ==========  ==========  ==========

Formatter
---------

The block relies on the formatter keeping these rules:

* It accepts commands without waiting for ``fmt_chk_ready``, so a full check
  FIFO never stops the command stream.
* It returns exactly one last result for every command it accepted, in the
  order in which it accepted them. The block takes the slot from the result,
  and counts off in this order the results that follow a rewind. A missing,
  extra or reordered last result releases the wrong slot.
* It returns the command's slot in every result.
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
trip (62 core cycles, 525 ns). In the testbench's ``test=workload`` with
``+fmt_latency=N`` (RTL of commit 39da2f8, seed 1), where the formatter presents each
last result N ``clk_fmt`` cycles after taking the command, one zone alone kept
2.00 core cycles a slot at N = 33 and 34 and fell to 2.052 at 35. The two clock
crossings and the verify pipeline therefore take about 147 ns of the round
trip, and the formatter's own latency must stay at 34 ``clk_fmt`` cycles or
below. Traffic spread over several zones does not depend on this.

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

The outline is 1.3 times wider than tall, 2,730 x 2,100 um. It was derived
again from the routed design of the frozen RTL (*Epsomite-WSB plan*, section
Outline and width), and r30 to r32 are built on it. The spans below are those
of the pin centres in r32's DEF, the same as in r30's abstract. Every signal
pin is 0.2 um wide and reaches 0.72 um into the block from its edge.

=================================================  ==========  ==========  =========  ===========================
pins                                               edge        count       layer      span on r32 (um)
=================================================  ==========  ==========  =========  ===========================
``host_*``                                         west        100         Metal3     y 1,278.5 to 1,486.4
``fmt_*``                                          east        116         Metal3     y 272.6 to 1,110.5
``clk_core``, ``clk_fmt``, ``rst_*``, ``scan_*``   north       22          Metal2     x 709.9 to 1,432.3
``VDD``, ``VSS``                                   top face    37 and 37   TopMetal1  stripes over the core
=================================================  ==========  ==========  =========  ===========================

The north pins stand in the open floor between desc b1 and bitmap b1
(*Epsomite-WSB plan*, section Fit of the rows), 2.4 um apart, in two groups.
The eight ``scan_out`` pins lie at x 709.9 to 726.7 um, against desc b1's
halo. The other 14 lie at x 1,360.3 to 1,432.3 um, with the resets,
``scan_en``, ``scan_mode`` and ``clk_fmt`` at the west end and ``scan_in`` and
``clk_core`` at the east end.

The ``fmt_*`` pins lie below the keep-out and the north pins west of it, so the
chip can reach the monitor from the keep-out's stretch of the north and east
edges. Signals inside the block use Metal1 to Metal5.

Keep-out
--------

The keep-out at the northeast corner is 18% of the die width by 22% of its
height. It is kept for the chip's process and temperature monitor. On r32 its
lower left corner is at (2,238.6, 1,638.0) um and it measures 491.4 x 462.0
um, up to the die's northeast corner.

The block places no cells there, cuts its rows and Metal1 rails, and routes
nothing on Metal1 to Metal3. Its Metal4 and Metal5 signal routes and its
TopMetal1 supply stripes may cross the corner, so the monitor must be built and
connected on Metal1 to Metal3. On r32, 13 TopMetal1 stripes run over it (7 of
``VDD`` and 6 of ``VSS``), and 10 signal nets enter it on Metal4 and Metal5,
seven of them clock nets of the slot manager's issued-bit gates. They reach x
2,375.5 um at most, 136.9 um inside its west edge (r30: one net, 11.3 um). The
abstract obstructs every layer from Metal1 to TopMetal1 over the block, except
Metal1 to Metal3 inside the keep-out, which are left free for the monitor. Note
that the obstructions start at y = 10.71 um, where the block's lowest shapes
begin, so a strip of that height along the south edge is free on every layer in
r30's abstract, whose grid r32 repeats. The monitor's cell overlaps the block's
outline, so the chip's placement must allow that overlap.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. Its pins are vertical
TopMetal1 stripes, 2.2 um wide at a pitch of 75.6 um for each net, ``VDD`` 37.8
um east of ``VSS``, and running over the whole core height. On r32, as on r30,
they run from y 11.12 um to y 2,086.78 um, except that four ``VSS`` stripes
start at 10.71 um and ten ``VDD`` stripes end at 2,087.19 um. The standard-cell
rails connect to them directly, and the SRAMs through Metal5 stripes, 2.0 um
wide at a pitch of 30 um for each net, that run only over the macros. Both SRAM
supplies (``VDD!`` and ``VDDARRAY!``) are on ``VDD``.

=========  =====================  ==========================  =============================
net        full-height stripes    centres on r32 (x, um)      short stripe on r32 (um)
=========  =====================  ==========================  =============================
``VSS``    36                     25.6 to 2,671.6             x 728.78, y 10.71 to 276.57
``VDD``    36                     63.4 to 2,709.4             x 1,456.1, y 11.12 to 250.11
=========  =====================  ==========================  =============================

The short stripes lie in the channels between the south SRAMs, the ``VSS``
one between desc b0 and link b0 and the ``VDD`` one between link b0 and
free b0. They are pins like the others, so the abstract has 37 ``VSS`` and 37
``VDD`` pin shapes.

The chip connects its grid on TopMetal2, across the block's stripes, with vias
down onto the TopMetal1 pins. TopMetal2 carries nothing of the block and is
left to the chip, which routes over the block on TopMetal2 only.

Static IR drop is limited to 3% per rail by the specification (*Epsomite-WSB
block implementation specification*, section Targets). In a hierarchy the
drops of the levels add, so this limit is shared out, and the block's share is
the whole 3%, counted from its TopMetal1 pins to its cells and macros with the
activity of the sustained workload. The chip's own drop from its supply to the
block's pins must fit in the chip's total budget less these 3%. For example, a
chip that allows 5% at the cells may drop at most 2% on the way to the block.
The drops measured by sign-off on the current run are given in the README
(section Targets and results).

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
are no lockup latches. Shift runs at 25 MHz with both clocks at 40 ns. In r32
the core chains hold 2,545 or 2,546 flops each and the formatter chain 458, and
the synchronizer flops are on no chain.

In ``scan_mode`` the reset inputs act on the flops directly. In functional use
``scan_en`` and ``scan_mode`` must be held low and ``scan_in`` tied low. Paths
between the two domains pass only through synchronizers, so capture pulses one
domain's clock at a time or masks the synchronizers' first stages.

Timing model
------------

The Liberty model is written by OpenROAD's ``write_timing_model`` from the
routed database, one corner in each session with only that corner's libraries
loaded, because a session with several corners gives every corner the slow
corner's clock-to-output. Each corner reads its own SPEF. The model describes
the functional mode.

==================  ===========================  ==============================  =====================
corner              standard cells               SRAMs                           extracted capacitance
==================  ===========================  ==============================  =====================
slow_1p08V_125C     1.08 V, 125 C                1.08 V, 125 C                   1.12 x nominal
typ_1p20V_25C       1.20 V, 25 C                 1.20 V, 25 C                    nominal
fast_1p32V_m40C     1.32 V, -40 C                1.32 V, -55 C                   0.88 x nominal
==================  ===========================  ==============================  =====================

The kit characterises its fast SRAM views at -55 C only, so the fast model pairs
them with the -40 C cells. All three SRAM views are characterised, so no
figure here rests on a typical-only model. Parasitics are extracted with the
platform's OpenRCX rules, which are nominal, and scaled per corner as
sign-off does.

Every arc counts from the block's pins with an ideal edge there. The SDC's
driving cells are left out, because the chip times its own drivers into the
pin capacitances that the model gives. In a trial on r19's slow model, on the
former outline, the driving cells kept in added 0.16 to 0.26 ns to every clock
insertion and 0.19 to 0.26 ns to every clock-to-output, and moved the input
checks by 0.12 to 0.24 ns (hold up, setup down). The later clock-to-output
would make hold at the chip look that much better. The arcs carry no derate.
In the same trial the slow model came out byte for byte the same without the
SDC's 5% derates, so the chip applies its own derates to the block's arcs.

The main figures of r32's models, in ns, are below. Setup and hold are the
worst over the ports of each group, relative to the block's clock pin,
insertion runs from the smallest early to the largest late figure, and
clock-to-output runs over the rising and falling outputs of the group at the
smallest load (1 fF).

=======================================  ==============  ==============  ==============
figure (ns)                              slow            typ             fast
=======================================  ==============  ==============  ==============
``clk_core`` insertion                   2.77 to 3.57    1.76 to 2.32    1.18 to 1.58
``clk_fmt`` insertion                    1.11 to 1.30    0.75 to 0.88    0.53 to 0.62
``host_*`` inputs, setup                 0.87            0.61            0.43
``host_*`` inputs, hold                  2.64            1.66            1.12
``host_*`` clock-to-output               3.54 to 4.20    2.21 to 2.62    1.49 to 1.75
``fmt_*`` inputs, setup                  2.42            1.41            0.86
``fmt_*`` inputs, hold                   0.90            0.61            0.44
``fmt_*`` clock-to-output                1.61 to 3.47    1.06 to 2.13    0.73 to 1.38
``scan_in`` hold, ``clk_core`` chains    2.38            1.52            1.06
``scan_out`` clock-to-output             2.53 to 4.91    1.63 to 3.03    1.11 to 1.99
=======================================  ==============  ==============  ==============

The worst setup is on ``host_desc_valid``, and on ``fmt_chk_valid``,
``fmt_chk_data[37]`` and ``fmt_cmd_ready`` at the slow, typical and fast
corners. The worst hold is on ``host_desc_data[18]`` and ``fmt_chk_data[12]``
at every corner. The latest rising outputs are ``host_resp_data[19]`` and
``fmt_chk_ready``. The figures were read from the three Liberty files; the
clock insertion of r32 is 0.13 to 0.40 ns later than r30's at the slow corner.

The model leaves out:

* paths inside the block, which its own sign-off judges
* the scan shift mode: ``scan_en`` and ``scan_mode`` have no arcs, ``scan_in``
  has only hold arcs and ``scan_out`` only clock-to-output. Shift timing at the
  chip is done flat, with the netlist, the SPEF and the ``shift`` SDC.
* a clocked check on ``rst_core_n`` and ``rst_fmt_n``. Their arcs stand for the
  SDC's 8.0 ns bound on the asynchronous resets.
* the slew at the input pins, since the checks are scalar, and power
* the 13 constant outputs (``host_resp_data[9:0]`` and ``fmt_cmd_data[2:0]``,
  tied low) and the 3 inputs that the block does not read
  (``fmt_chk_data[2:0]``), which have no arcs
* the bounds on the clock-domain crossings, which lie inside the block

The abstract carries no antenna figures. Nets that the chip routes into the
block's inputs, or from its outputs to the chip's gates, are therefore not
checked against the antenna rule by the chip's router. The chip should place an
antenna diode beside each of the block's inputs and beside each gate that the
block drives.

Hand-off views
--------------

``make views`` builds the views of the frozen database into
``build/flow/views`` (``make views-flow``) and those of the kit-update ECO
database into ``build/eco/views`` (``make views-eco``). The folders are set by
``FLOW_DIR`` and ``ECO_DIR``. The ECO views are extracted with the kit update's
rules, which ``make kit`` writes to ``build/kit/rcx`` (``ECO_RCX_RULES``), and
the target stops while that file is missing. Every view is written in an
OpenROAD session of its own with 2 threads, is made again only when its inputs
change, and has its log and time in ``views/logs`` and ``views/times.log``.

=====================================  ===========================================================
file                                   content
=====================================  ===========================================================
``wsb.gds``                            layout, the database's final GDS
``wsb.lef``                            abstract with outline, pins, obstructions on Metal1 to
                                       TopMetal1 (section Keep-out) and the supply pins
``wsb_CORNER.lib``                     timing model at each corner (section Timing model)
``wsb.v``                              gate-level netlist for timing, without supply pins and
                                       fillers
``wsb_pg.v``                           the same with ``VDD`` and ``VSS`` on every cell and macro
``wsb_CORNER.spef``                    parasitics at each corner, from the routed wires
``wsb_func.sdc``, ``wsb_shift.sdc``    constraints of each mode, as the block's SDC reads them
                                       after the clock tree
=====================================  ===========================================================

``CORNER`` is ``slow_1p08V_125C``, ``typ_1p20V_25C`` or ``fast_1p32V_m40C``.
The SDC views stand alone, with no script beside them. For each port budget
they name as the reference pin the register nearest the mean clock arrival on
the slow corner's wires. On r32 these are
``u_slot_manager.g_zone[183].retire_q[4]$_DFF_P_/CLK`` for ``clk_core`` and
``u_bridge.u_chk_fifo.g_word[3].value[26]$_DFF_P_/CLK`` for ``clk_fmt``.

After the views are written, a check confirms that each one is present and not
empty, that the LEF has every port, the supply pins on TopMetal1 and
obstructions on Metal1 to Metal5, that each Liberty has exactly the design's
ports, ``VDD`` and ``VSS`` as supply pins and the operating conditions of its
corner and that OpenSTA reads it, that every output's clock-to-output rises
from the fast to the typical to the slow model, that each SPEF names the
design, and that each SDC has its mode's clocks and case analysis. ``make
check-views-negative`` shows it failing on a folder without the typical
Liberty, on one with the fast Liberty in its place, and on one whose fast
Liberty carries the fast conditions with the slow corner's delays, as a
session with both corners loaded writes it. On r32's views the order holds on
all 95 outputs. The check reads each output's rising edge at the smallest
load, which gives 1.377, 2.131 and 3.474 ns for ``fmt_chk_ready`` at the fast,
typical and slow corners.

In r32's build, ``make views-flow`` wrote every view in 426 s in all, at 2
threads beside the sign-off run, and the views passed the check:

=====================================  ============
step                                   time (s)
=====================================  ============
GDS copy                               0
LEF                                    11
netlist, power netlist                 3 and 3
SPEF slow, typ, fast                   39, 37, 40
Liberty slow, typ, fast                64, 69, 73
SDC func, shift                        42, 45
=====================================  ============

A flat timing run of the views (``wsb.v``, the slow SPEF and ``wsb_func.sdc``,
in OpenSTA with the kit's slow libraries) was made on r30's views, where it
gave the sign-off's setup and hold, and was not repeated on r32.

The views of a kit-update ECO database are built in the same way by ``make
views-eco``, with the SPEF extracted by the kit update's rules, and are
judged by the same check. On r33, the ECO of r32, ``make views-eco`` wrote
them in 584 s at 2 threads, one corner a session, and they passed the check;
the figures above are those of the frozen database. The ECO views of the
former outline (runs r25, r27 and r29) no longer describe the current
design.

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
flip-flop that needs ``Q_N`` has no usable ``sg13g2_dfrbp`` drive. r30 uses
neither ``sg13g2_dfrbp`` drive.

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
  which must fail. On r30's final database and netlist, with r30's ban list,
  it fails on six masters:

==================  ========  =======
master              database  netlist
==================  ========  =======
sg13g2_buf_16       5,176     5,176
sg13g2_buf_8        4,462     4,462
sg13g2_dfrbpq_1     38        38
sg13g2_sdfrbpq_1    18,101    18,101
sg13g2_inv_8        9         9
sg13g2_inv_16       3         3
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
times. This run has not been repeated on r19.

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

Sign-off's routing check with this configuration passed on r09's final
database (its ``platform`` item too, in 2,250 s). r09's technology layers held
the wire RC of the flow's last ``set_layer_rc`` per square with no edge
capacitance, not the LEF's figures, so that item does not show whether a
database was made with the updated LEF. r30's layers hold the platform LEF's
figures (Metal3 has 1.20E-05 pF/um2 and an edge capacitance of 4.48E-05
pF/um). The routing check has not been run with this configuration on r19.
Sign-off's extraction takes capacitance from the rules alone.
