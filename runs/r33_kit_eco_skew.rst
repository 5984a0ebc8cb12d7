r33: the kit-update ECO of r32 with tree-input repeaters, tapped port clocks and useful skew
============================================================================================

r33 takes the kit update again on r32's frozen database (RTL 39da2f8), from
r32's swaps and routing (``build/eco/kit_eco_routed.odb``, scripts of commit
4029d28, whose hashes still match), with the repair rounds of commit cd2d42d.
The frozen design, its sign-off and its views are r32's and are not rebuilt.

Why r32's rounds did not converge
---------------------------------

r32's second probe round (record r32) read -0.404 ns by its own figures and
-0.949 ns, hold -0.304 ns, at the next extraction. Its worst path was
launched from a register clocked 1.43 ns after its capture register:

.. code-block:: text

   clknet_4_1_0_clk_core_regs  fanout 1 -> 4, 0.039 -> 0.174 pF of routed wire
   clknet_4_1_1_clk_core_regs  fanout 4 -> 8, 0.103 -> 0.184 pF, stage 0.287 -> 0.516 ns

The round had fed eight late port registers' leaf buffers straight from those
two nets, which it timed on placement estimates, and every register below them
was clocked later. Upstream of both, ``clknet_2_0_0_clk_core_regs`` is a
buf_4 (a buf_16 before the update) on 0.267 pF of wire to one load, across
link b1: 0.405 and 0.523 ns over two stages at the slow corner, 0.342 ns of
slew at typ. No register pin showed it, so the clock check, which looked only
at register pins, never listed it. Six clock nets of r32's round-2 input were
over the 150 ps typical target at tree inputs, none at a register.

Changes to the rounds
---------------------

Commits 387b2de and cd2d42d:

* The typical-corner clock check lists tree inputs (buffers, clock gates,
  macro clock pins) over 150 ps as well; the rounds give them a repeater
  halfway. Where the wire crosses a macro and no site free of macros and
  halos lies between driver and load, the net is left: on a first try of
  r33 the repeaters of ``clknet_2_0_0_clk_core_regs`` and
  ``clknet_kit_501`` went beside their drivers, the wire stayed on one
  buf_4, and the next extraction read hold -0.405 ns behind them. The
  rounds' stop count keeps to register pins.
* A late port register's leaf is fed through a buf_4 tap beside the feeder,
  so that the long wire loads the tap and not the feeder's net. The taps go
  in before any reconnection: ``insert_buffer`` after ``connect_pin`` in one
  session stopped with EST-0104 on a test session.
* Useful skew: each register (not a port register) or SRAM port that ends a
  path under the 50 ps setup margin gets buf_4 cells on its own clock pin,
  bounded by the setup slack of the paths it launches and by the hold slack
  of its inputs, each less 0.10 ns; an input whose setup and hold slack
  together reach 0.4 ns does not bound it, since the hold repair can delay
  its short paths. On r33's first try (round-2 input, new nets on estimates)
  this put 134 buffers on 107 clock pins and took setup from -0.697 to
  -0.583 ns and TNS from -23.1 to -13.8 ns.

Rounds
------

``make -o build/flow/final.gds kit-eco`` at 8 threads:

.. code-block:: text

   round 1 input kit_eco_routed.odb:  setup -0.872 hold -0.397 slew 10 cap 2 fanout 11 antenna 3
     5 tree nets given a repeater, 2 over a macro left; 13 port-register leaves tapped
     (27 port registers more than 0.40 ns after the mean); useful skew 305 buffers on
     274 clock pins; passes -0.685, -0.690, -0.690, -0.690 ns, hold -0.270 ns;
     24 delay cells for hold left with over 1 ns of setup; 2,701 cells added, resized or moved
   round 2 input kit_eco_repair1.odb: setup -0.371 hold -0.167 slew 1 cap 1 fanout 3 antenna 0
     useful skew 84 buffers on 59 clock pins; passes -0.306, -0.311, -0.311, -0.311 ns,
     hold +0.009 ns; 614 cells added, resized or moved
   round 3 input kit_eco_repair2.odb: setup -0.266 hold +0.017 slew 0 cap 0 fanout 1 antenna 0
     useful skew 2 buffers; pass 1 -0.266 ns

For the first time on this outline the next extraction read better than the
round's own figures (-0.371 against -0.690 ns, then -0.266 against
-0.311 ns), and hold held. Round 3 found almost no skew left to take and its
first pass gained nothing, so the run was stopped in round 3.

What was left at round 3's input (slow corner, extracted with the updated
rules):

.. code-block:: text

   lookup_part_out_q[0][13]/D   -0.266   nand4_1 on 0.058 pF, 1.07 ns slew, 1.075 ns
   u_drain fill gates' GATE     -0.250 to -0.005 (nine clock-gate enables)
   lookup_part_out_q[*][*]/D    -0.180 to -0.023 (ten registers)
   desc b1 B_MEN, B_ADDR[4]     -0.044, -0.004

The lookup registers' D inputs also have short paths from the gated zone
registers (hold slack 0.03 to 0.2 ns), so skew cannot help them, and the
clock gates are left out of the skew; both need their data paths mended, and
the sizing-only repair cannot mend a stage whose cell has no larger allowed
drive.

Weak drivers
------------

Commit a1c628d adds a step after the skew: each output on a path under the
setup margin with over 0.45 ns of slew at the slow corner on the extraction
takes the next allowed drive, or, for a logic cell or register without one, a
buf_4 beside it for all its loads, so that the long wire keeps its ends. A
probe round with it on round 2's output (``ECO_ROUNDS=1``, 4 threads, its own
folder):

.. code-block:: text

   input (round 2's output):  setup -0.266 hold +0.017
   weak drivers: 1 resized, 18 buffered, unchanged nets extracted:  -0.172 ns, TNS -0.504
   passes: -0.023 ns, hold +0.021 ns; 41 cells added, resized or moved
   next extraction:           setup -0.023 hold +0.020 slew 0 cap 0 fanout 0 antenna 0

The next extraction read what the round had read, to the picosecond.

A further round with the committed script (a1c628d) on the probe's output
found nothing for the skew or the weak-driver step to take (four lookup
registers under the 50 ps margin, whose D-input hold slack, 0.14 to 0.18 ns,
is under one buf_4 plus the 0.10 ns margin, and two endpoints at clock gates
or port registers) and stopped in its first setup pass with
signal 11: ``repair_timing`` resized a cell, and the global router's
callback (``grt::GlobalRouter::addDirtyNet`` from ``dbInst::swapMaster``)
crashed. In every earlier round some buffer had been inserted before the
first resize; in this one nothing had. It is listed as open.

The database
------------

The probe's output was taken on as the rounds' result (copied to
``build/eco/kit_eco_repaired.odb``) and the later stages ran with ``make -o
build/flow/final.gds -o build/eco/kit_eco_repaired.odb kit-eco``:

.. code-block:: text

   hold stage input:  slow setup -0.023 ns, hold +0.060 ns; fast hold +0.020 ns
   kit ECO hold: 0 register inputs under 0.02 ns of hold          (295 s)
   finish: banned cells 0 (database and netlist)                   (42 s)
   gds                                                             (18 s)

A sign-off run of that database (``signoff run signoff/wsb_eco.toml``) was
stopped once its figures were in, to take the last 23 ps: every check that
had ended passed (lock, design, placement, size, structure, antenna, grid,
equiv, crossings, macros, parasitics, electrical, corners, frozen, clocks,
constrained, exceptions, sdc, power, routing, ir, rtl, lvs), bench, coverage,
mutants and gatesim were open on the locked testbench as on the frozen
design, and slack failed on one item: setup -0.022960 ns at the slow corner
into ``lookup_part_out_q[0][39]`` (and -0.006429 ns into
``lookup_part_out_q[0][27]``), both launched by ``_270013_``, where the
flow's extraction had read -0.023 ns. Hold read +0.0205 ns at the fast
corner. DRC had not ended.

The last 23 ps
--------------

Commit 70a473d lets the hold stage put one buf_4 on the clock pin of each
register with an input under 0 ns of setup on its fresh extraction, time the
register again with the changed nets estimated, and keep the buffer only if
every input then meets setup and the 0.02 ns hold margin at both corners and
its launched paths meet setup:

.. code-block:: text

   kit ECO hold: lookup_part_out_q[0][39]  setup -0.0231 ns; buffer kept (setup +0.0667 ns, hold +0.1291 ns)
   kit ECO hold: lookup_part_out_q[0][27]  setup -0.0066 ns; buffer kept (setup +0.0918 ns, hold +0.0913 ns)
   after 2 clock-pin buffers, 3 changed nets estimated: slow setup +0.005 ns, hold +0.060 ns; fast hold +0.020 ns
   kit_eco_hold 1,131 s (one leaf net rerouted), kit_eco_finish 42 s (banned cells 0), kit_eco_gds 19 s

So the ECO database of r33 was built in steps that ``make kit-eco`` does not
repeat unattended: rounds 1 and 2 with the script of cd2d42d, round 3 with
that of a1c628d, the hold stage with that of 70a473d, each step's database
kept. ``make kit-eco`` at 70a473d runs the weak-driver step from round 1 on
and up to five rounds, so it builds a database of its own; that run has not
been made.

Sign-off
--------

``signoff run signoff/wsb_eco.toml -D flow=build/flow -D eco=build/eco -D
kit=build/kit --record`` on the final database, started at 00:24:

.. code-block:: text

   PASS  lock, design, placement, size, structure, antenna, equiv, grid, parasitics, crossings,
         electrical, corners, slack (39 of 39), macros, frozen (8 of 8), exceptions, clocks (16 of 16),
         constrained, sdc, power, routing, ir, rtl, lvs (13 of 13)
   OPEN  bench (15 of 16: test=order), coverage, mutants, gatesim (22 of 24: test=order on
         both netlists), as on the frozen design
   PASS  drc (3 of 3, 6,182 s, with the kit's extra rules), goals (7 of 7)
   N/A   rebuilt, levels, faults (none listed for the ECO), record (17 figures written to runs/signoff.csv)
   SIGNOFF OPEN wsb_eco (not signed off): 26 passed; open: bench, coverage, mutants, gatesim

Timing from its reports (slow corner at 1.12 and fast at 0.88 times the
extracted capacitance, updated rules, 5% OCV):

.. code-block:: text

   func  slow  setup +0.006884 ns  (lookup_part_out_q[0][26]/D)   hold +0.059599 ns
   func  typ   setup +1.965660 ns                                  hold +0.040601 ns
   func  fast  setup +2.978163 ns                                  hold +0.020488 ns (lookup_part_discard_q[1][3]/D)
   shift slow  setup +2.224499 ns   typ +4.581772 ns   fast +5.917027 ns; hold as func

The flow's extraction read +0.007 ns and +0.020 ns.

Own checks and views
--------------------

.. code-block:: text

   make check-banned          PASS  none of 9 banned masters in final.odb or final.v
   make check-frozen-layout   PASS  macros and supply wiring of build/eco/final.odb equal build/flow/final.odb
   make kit-eco-report        timing PASS in both modes at slow, typical and fast on the updated rules:
                                func  slow setup +0.007 hold +0.060, typ +1.898 / +0.041, fast +2.948 / +0.020 ns
                                shift slow setup +2.224, typ +4.582, fast +5.917 ns
                              clock slew at typ 0.148 ns at worst, 0 nets over 0.150 ns
                              clock report FAIL at slow (own targets): clk_core 4.369 to 6.615 ns, spread
                                1.786 ns; clk_fmt 2.485 to 2.996 ns, spread 0.250 ns (target 0.20 ns);
                                fast corner: clk_core spread 0.798 ns, clk_fmt 0.110 ns
   make views-eco             584 s at 2 threads, one corner a session; the views check passed

The clk_core spread holds the rounds' useful skew by design (buf_4 cells on
274, 59 and 2 register and SRAM clock pins in rounds 1 to 3, and two in the
hold stage), the taps of the late port registers and the two macro-crossing
clock wires that no repeater can mend. The frozen design's own clock targets
were missed before the ECO too (``clock_report`` row). clk_fmt's spread rose
from 0.200 ns on the frozen design to 0.250 ns, after the repeaters on its
root wires in round 1.
