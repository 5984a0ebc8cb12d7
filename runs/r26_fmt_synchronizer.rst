r26: the clk_fmt reset synchronizer moved to its domain
=======================================================

The clock report of r24 missed the clk_fmt skew target (0.384 ns against
0.20 ns), and its new grouping by clock driver showed why (record
r24_clean_checkout). The 470 registers under the tree builder's leaf buffers
spread 0.107 ns. Eight more sat 0.15 to 0.38 ns behind them, all because of
the reset synchronizer ``u_fmt_rst.u_sync``. The placer leaves its two flops
beside ``rst_fmt_n`` on the north edge, about 900 um west of every other
clk_fmt register. The tree builder clustered each of them into a leaf of
three registers beside the bridge, ``-repair_clock_nets`` put a long-wire
buffer on both leaves, and the tree stage's step for registers on trunk nets
then gave the six other registers a buffer of their own, one level deeper
than every other leaf.

Fix
---

The tree stage now moves the synchronizer and its tie cells to the centroid of
the domain's other registers before the tree is built (``flow/cts.tcl``,
``move_to_domain``). Its input is the asynchronous reset, timed only by its
8.0 ns maximum delay, so the longer input wire costs nothing that is checked
against a clock.

.. code-block:: text

   CTS: 4 cells of u_fmt_rst.u_sync. moved to 2536.5 1003.3 um, the centroid of 476 clk_fmt registers

Probes at the tree stage
------------------------

Each probe ran the tree stage from r24's placed database with a changed copy
of ``flow/cts.tcl``. The arrivals are late arrivals at the slow corner on
placement estimates, which read about 0.65 ns later than the extracted wires.

.. code-block:: text

   tree stage                                   clk_fmt spread   clk_core spread   hold buffers
   r24                                          0.553 ns         0.437 ns          1,986
   trunk registers joined to a leaf with room   0.553 ns         0.437 ns          -
     (12 of 353 found one within 100 um)
   synchronizer moved, trunk-register buffers   0.147 ns         0.500 ns          2,047
     fed from the level above
   synchronizer moved (the fix)                 0.147 ns         0.437 ns          1,981

Feeding the trunk-register buffers from the level above made those registers
early rather than late on clk_core, so only the move was kept. A fourth probe
on the fix's tree delayed each gated clk_core branch whose latest register
arrives more than 0.05 ns before the median, by a ``sg13g2_buf_8`` at the
gate's output, in three rounds (124, 41 and 39 branches). The spread fell from
0.432 to 0.411 ns only, since the earliest registers share their branches
with late ones. The latest clk_core registers pass six ``delaybuf_*`` buffers
that the tree builder put at the root of the ungated tree to match the gated
one, which runs 11 levels to the gates (r24: 22 stages from the pin to
``u_slot_manager.lookup_part_discard_q[1][30]``).

Routed database
---------------

``make finish`` in a clone of the commit, with the stages up to placement
taken from r24 (their inputs unchanged). Stage times (s): cts 303,
global_route 675, detail_route 2,240, eco 1,820, finish 27, gds 12.

.. code-block:: text

   eco.sh: round 1 input 8_route.odb:       setup 0.282 hold -0.414 slew 1 capacitance 0 fanout 13
   eco.sh: round 2 input 9_eco_round1.odb:  setup 0.284 hold -0.021 slew 0 capacitance 0 fanout 1
   eco.sh: round 3 input 9_eco_round2.odb:  setup 0.284 hold  0.019 slew 0 capacitance 0 fanout 0
   eco.sh: 9_eco_round2.odb meets its extraction; no further round

r24's first repair round had left setup at +0.099 ns (a drain winner into a
window entry); here the same round keeps +0.284 ns, close to the 0.3 ns kept
for the kit update.

Clock report on the final database (slow corner, extracted wires):

.. code-block:: text

   clock clk_core corner slow: 17786 register clock pins, insertion 2.495 to 3.494 ns, mean 2.940 ns, late-arrival spread 0.737 ns
   clock clk_fmt corner slow: 478 register clock pins, insertion 1.237 to 1.452 ns, mean 1.352 ns, late-arrival spread 0.085 ns
   clock clk_fmt tree: 478 register clock pins, late arrival 1.368 to 1.452 ns, median 1.430 ns, spread 0.085 ns

=============================  ===============  ===============
figure                         r24              r26
=============================  ===============  ===============
clk_fmt spread                 0.384 ns         0.085 ns
clk_core insertion             3.431 ns         3.494 ns
clk_core spread                0.679 ns         0.737 ns
setup after repair (flow)      +0.099 ns        +0.284 ns
hold after repair (flow)       +0.018 ns        +0.019 ns
repair rounds                  3                2
densest window after the tree  75.7%            75.7%
densest window, final          76.4%            76.4%
hold buffers after the tree    1,986            1,981
hold buffers, final            2,174            2,200
=============================  ===============  ===============

clk_fmt now meets its skew target. clk_core misses its targets by a little
more than on r24, and already did so on the routed database before repair
(latest arrival 3.628 against 3.600 ns, spread 0.873 against 0.848 ns). Its
tree is built in the same way, from a placement that differs only by the
legalization around the moved cells and the hold buffers that follow.

Sign-off of r26
---------------

``make -j2 signoff SIGNOFF_ARGS="--record -j 6"`` in the same clone: the
frozen half's sign-off run took about 5,200 s (DRC 4,533 s) beside the
kit-update ECO and printed ``SIGNOFF PASS wsb: 29 passed; not applicable:
lock, frozen, rebuilt, levels, record``. The lock was not applicable because
the clone had no lock folder beside it; CI runs that check on every commit.

.. code-block:: text

   setup/func  slow +0.2839 ns (u_slot_manager.u_link_ram_0 B_DOUT[24] to link_b_q[0][24])
               typ  +2.632 ns, fast +3.474 ns; shift mode slow +3.369 ns
   hold/func   fast +0.0109 ns (u_slot_manager.g_zone[62].discard_q[4] to lookup_part_discard_q[0][19])
               typ  +0.088 ns, slow +0.145 ns
   electrical  0 slew, capacitance and fanout pins at every corner
   clocks      clock slew 79.4 ps at typ; port skew clk_core 0.418 ns, clk_fmt 0.048 ns (slow)
   routing     0 router violations; antenna 0 nets; DRC 862 rules clean; LVS match
   equiv, rtl  18,251 and 18,237 registers proved; gate simulation passed
   ir          VSS 0.188 %, VDD 0.184 % (est.: SRAM grids as abstracts)
   power       113.3 mW (test=workload, typ), clock 37.7 mW
   size        73,284 logic cells, 117,714 placed instances, cell area 2.285 mm2

The figures are in ``runs/signoff.csv``. Own checks on the final database:

.. code-block:: text

   make check-final     FAIL utilization 51.1% (allowed 51.5% to 54.5%); keep-out, pin sides,
                        macro pin edges, scan chains, routing layers PASS
   make clock-report    clk_core 2.495 to 3.494 ns, spread 0.737 ns (targets 2.5 and 0.30) FAIL;
                        clk_fmt 1.237 to 1.452 ns, spread 0.085 ns (target 0.20) met
   make scan-sim-final  18,211 of 18,211 flip-flops stitched, all 8 chains shift back in order, PASS
   make xprop-sim       PASS

``make views-flow`` built every hand-off view of r26 in about 420 s, and the
views check passed, with the clock-to-output order on all 95 outputs
(``fmt_chk_ready`` 1.080, 1.632 and 2.604 ns at fast, typical and slow).

``signoff run signoff/wsb.toml -D flow=build/flow --release -j 4``, after the
record, printed ``SIGNOFF PASS wsb: 30 passed; not applicable: lock, frozen,
rebuilt, levels``; its record check matched the 19 figures. The kit-update ECO of r26 had
routed its swaps (extraction 282 s, swaps 473 s, route 1,532 s) and was in
its repair rounds when this record was written. Each round's start, from the
flow's extraction with the updated rules:

.. code-block:: text

   round 1 input kit_eco_routed.odb:   setup  0.058 hold -0.280 slew 2 capacitance 2 fanout 19 antenna 2
   round 2 input kit_eco_repair1.odb:  setup -0.658 hold -0.249 slew 0 capacitance 0 fanout 3  antenna 0
   round 3 input kit_eco_repair2.odb:  setup  0.055 hold -0.338 slew 0 capacitance 0 fanout 3  antenna 0
   round 4 input kit_eco_repair3.odb:  setup  0.055 hold  0.013 slew 0 capacitance 0 fanout 2  antenna 0
   round 5 input kit_eco_repair4.odb:  setup  0.054 hold  0.020 slew 0 capacitance 0 fanout 2  antenna 0

The stage ended after its fifth round (``ECO_ROUNDS``) with setup +0.054 ns
and hold +0.020 ns, and with two fanout pins still over the limit of 8 at
the slow corner:

.. code-block:: text

   rebuffer67466/X                           8     10     -2 (VIOLATED)
   clkbuf_2_2_0_clk_fmt_regs/X               8      9        (VIOLATED)

The second is a clk_fmt tree buffer with one load too many. This record
first put it down to a round's port-register clock move. Record
r27_kit_eco_fanout found it already in the routed ECO database: the
placement stage's clock split had put a clone on that full net. The first is a repair buffer
that repair_design found in round 5 and did not mend. Sign-off's electrical
check counts fanout, so the ECO of r26 is expected to fail there until both
are mended; its sign-off run had not ended when this record was written.
