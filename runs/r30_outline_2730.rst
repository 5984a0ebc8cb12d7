r30: the frozen design on the 2,730 x 2,100 um outline
=====================================================

The routed design of the frozen RTL (r26) filled 51.1% of the first derived
outline, against 53%, because that outline came from r09 and its 13,268 hold
buffers. The outline is now derived from r26's routed cells (*Epsomite-WSB
plan*, section Outline and width): 2,730 x 2,100 um, 4,313,510 um2 of core
less macros and keep-out, 53.0% with r26's 2.285 mm2. The north row then has
no room for three macros and the north pins, so link b1 moves into the west
spine beside free b1, and desc b1 stays in the north-west corner (section Fit
of the rows, design review rows O1 to O7). Three flow changes go with it:

* Every SRAM read-capture flop (332 of them) is put in the rows just beyond
  its macro's pin-edge halo and held there through global placement. On r26
  the worst setup path, u_link_ram_0 B_DOUT[24] into ``link_b_q``, ran through
  two wire buffers (0.46 ns) to a flop far from the pin.
* The post-route repair writes the fast corner's SPEF at 0.88 times the
  extraction (0.786 until now, record r29), and ``flow/spef_scale.tcl`` stops
  the stage on a wrong scale.
* A clock net over the fanout limit gets a clone of its buffer (below).

The run is a clean checkout in a folder of its own, with an empty HOME, no
build folder and the lock folder beside it, running ``make -j2 signoff``.

Placement and tree
------------------

.. code-block:: text

   floorplan      9 macros as planned, keep-out (2,238.6, 1,638) to (2,730, 2,100)
   global place   capture flops: 64 zone, 30 + 30 desc, 31 + 31 link, 9 + 9 free, 64 + 64 bitmap
                  HPWL 6.05 m (r19: 6.40 m on the former outline)
   place          setup WNS -0.066 ns at slow (17 endpoints), ideal clocks, estimated wires
                  (r19: -0.019 ns)
   check          utilization 45.1% placed; keep-out, pin sides, macro pin edges,
                  8 scan chains (2,536 x 6, 2,537 and 458), routing layers pass
                  channel_A 48.3%, channel_B 48.6%, centre 48.2%
   tree           321 delay buffers (r26: 207), 2,449 hold buffers (r26: 1,981)
   global route   no overflow; Metal2 56.9%, Metal3 53.5%, Metal4 13.3%, Metal5 10.8%
                  setup -0.02 ns, hold -0.22 ns (r26: -0.00 and -0.66 ns)
   detail route   0 violations

The placed range of the floorplan check, 35% to 45%, came from r09's growth of
31% from placement to global route. r26 grew by 18% (43.3% placed, 51.1%
routed), so the placed range is now the routed one divided by 1.18, 43.6% to
46.2%, and r30's 45.1% lies inside it.

The densest 125 um windows (``scripts/window_density.tcl``, cell area over row
area, fill left out) after the tree: 76.5% at x 0 to 125, y 375 to 500 um,
with 0 of 276 windows over 80%.

Post-route repair
-----------------

The first attempt's repair rounds left a clock leaf over the fanout limit:

.. code-block:: text

   eco.sh: round 1 input 8_route.odb:      setup 0.515 hold -0.420 slew 5 capacitance 7 fanout 18
   eco.sh: round 2 input 9_eco_round1.odb: setup 0.239 hold  0.020 slew 0 capacitance 4 fanout 2
   max fanout  clkbuf_3_4_0_u_drain.g_entry[3].fill_clk/X   8  10  -2 (VIOLATED)

That net drives six registers and four antenna diodes that the router added,
and repair_design leaves clock nets alone. The repair stage now gives the
buffer of such a net a clone on its own input net, with the far half of the
loads (commit 55f98c4), and the run was started again from the repair stage,
every earlier stage kept by its hash.

In the same rounds four drive-1 cells (two ``sg13g2_inv_1``, two
``sg13g2_mux2_1``) stayed at 0.32 to 0.35 pF against their 0.30 pF limit:
repair_design passed their nets on its own estimate. An output still over its
limit on the extracted wires now takes the next drive of its function (commit
21a6991), and the repair stage was started a third time:

.. code-block:: text

   eco.sh: round 1 input 8_route.odb:      setup 0.515 hold -0.420 slew 5 capacitance 7 fanout 18
   ECO: _189271_/Y over its capacitance limit; sg13g2_inv_1 becomes sg13g2_inv_2
   ECO: _189629_/X over its capacitance limit; sg13g2_mux2_1 becomes sg13g2_mux2_2
   ECO: _204630_/Y over its capacitance limit; sg13g2_inv_1 becomes sg13g2_inv_2
   ECO: _189662_/X over its capacitance limit; sg13g2_mux2_1 becomes sg13g2_mux2_2
   ECO: clock net clknet_3_4_0_u_drain.g_entry\[3\].fill_clk had 10 loads; clkbuf_eco_0 takes 5 of them
   eco.sh: round 2 input 9_eco_round1.odb: setup 0.237 hold  0.013 slew 0 capacitance 0 fanout 1
   eco.sh: round 3 input 9_eco_round2.odb: setup 0.237 hold  0.020 slew 0 capacitance 0 fanout 0
   eco.sh: 9_eco_round2.odb meets its extraction; no further round

Round 1 added 60 hold buffers and round 2 two; the largest legalization move
was 11.0 um. The final database carries 2,511 hold cells (``hold*``, all but
six of them ``sg13g2_dlygate*``), against 2,200 on r26. The densest 125 um
windows after repair are those after the tree: 76.5% at x 0 to 125, y 375 to
500 um, then 74.8% and 74.5%, with 0 of 276 windows over 80%.

The setup margin falls from +0.515 ns after routing to +0.237 ns in round 1,
where repair_design and the hold repair buffer long nets. The worst path at
the round 2 input runs from the drain's winner register through a chain of
buffers, with a 0.50 pF wire, into desc b1's port B address
(u_slot_manager.u_desc_ram_1 B_ADDR[6], +0.24 ns), since desc b1 stands in the
north-west corner and the drain in the centre. The SRAM read paths, which set
r26's margin (+0.284 ns), no longer bind: the worst capture path there is
``link_b_q[0][25]`` at +0.52 ns.

Stage times (s), from ``build/flow/times.log``, on a machine that ran CI and
probe runs beside it:

.. code-block:: text

   synth 88, floorplan 7, scan_replace 4, pdn 3, global_place 488, place 133,
   cts 322, global_route 806, detail_route 2343, eco 2378, finish 28, gds 14

About 1.8 hours from RTL to GDS, the repair stage's last run included.
