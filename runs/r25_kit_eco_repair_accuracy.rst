r25: the kit-update ECO's repair rounds judged on the extraction
=================================================================

The kit-update ECO of r24 (record r24_clean_checkout) closed each repair round
at +0.03 to +0.08 ns by the round's own figures, and the next extraction read
setup down to -0.19 ns and hold down to -0.15 ns; three rounds left setup
-0.075 ns and hold -0.025 ns. This run looks for the causes, mends them in
``flow/kit_eco_repair.tcl`` and runs the repair stage again from r24's routed
ECO database (``build/eco/kit_eco_routed.odb``, kept: its inputs did not
change), in the clean-checkout clone of r24, at the Makefile's 8 threads.

Causes found
------------

Each was seen on r24's databases, in probes on copies of them (6 or 4
threads, a folder of their own), before the fix went in.

1. **Delay cells as fanout buffers.** With buf_8 and buf_16 banned,
   repair_design mended r24's 22 fanout violations with
   ``sg13g2_dlygate4sd3_1``: 18 delay cells named ``fanout*`` stood in data
   nets, two in series (1.14 and 0.93 ns) on the setup path that failed
   sign-off, ``busy_zone_1q[7]`` to ``range_match_q[20]``. The frozen
   database has none (its 2,173 delay cells are all hold buffers). Delay cells
   are now kept out of repair_design and the setup repair, and allowed for
   the hold repair only.
2. **Neighbours shifted by legalization.** Rounds 2 and 3 of r24 changed a
   few dozen cells, and legalization moved some 200 unchanged neighbours,
   whose nets were rerouted away from the wires they had been timed on. The
   unchanged cells are now LOCKED while a round legalizes, and PLACED again
   after; on r24's three-round database a round then moved 7 cells and
   rerouted 7 nets (it had been 242 and 413).
3. **repair_timing's view of the wires.** A probe loaded r24's three-round
   database with its extraction and ran the hold repair:
   ``u_ingest.s2_bypass_entry[7]/SCD`` read -0.025 ns before, +0.039 ns
   after, with its net and clock unchanged, and -0.025 ns again once the
   extraction was read again. The repair now runs in passes (up to four):
   after each pass every net is estimated and the extraction read again, and
   the pass is judged on that reading. A register input that repair_timing
   still leaves under hold, with more than 1 ns of setup, gets a
   ``sg13g2_dlygate4sd1_1`` of its own in front of it (the advice of the
   sign-off command's notes on ECOs); on that database it took the endpoint
   from -0.025 to +0.034 ns.
4. **Changed nets on their old wires.** A net whose pins the round changed
   (a moved clock leaf, a net with a new buffer) kept its old extracted wire,
   without the branches to its new pins. ``flow/spef_drop_nets.py`` now
   copies the extraction without those nets, so that they keep their
   estimates (new nets have no extraction and keep theirs anyway). The copy
   takes under 2 s for 117,000 nets. Across the 934 nets that round 1 of the
   d73120a stage made, the placement estimate was 1.25 to 1.56 times the
   extraction in total (fanout, rebuffer, hold and wire buffers), so new data
   nets are estimated pessimistically.
5. **Clock nets that gain a moved leaf.** The port-register clock moves feed
   a leaf buffer from a net higher up its clock path. On r25's round 1 the
   receiving nets were estimated at 0.08 to 0.10 pF and extracted at 0.17
   to 0.22 pF (``clknet_4_4_0_clk_core_regs`` 0.030 pF before the move,
   0.082 pF estimated, 0.207 pF extracted); over all 8,561 clock nets the
   estimate is 1.19 times the extraction, so the error is in the moved
   branches, which the router takes a long way round. Every other register
   below such a net arrives later than the round believed, and the next
   extraction reads hold down to -0.45 ns. This is not mended.

Repair rounds
-------------

The stage ran three times in this run, each time from the routed database:
with fixes 1 and 2 (commit 7710907, stopped in round 2), with fix 3 but
without the delay cells for what repair_timing leaves (d73120a, stopped in
round 2) and with 1 to 4 (f4d7068, to the end). Rows are from the extraction
at the start of each round; "belief" is the round's own reading at its end
(from d73120a on, with the extraction read again).

.. code-block:: text

   script   round  input                setup    hold     belief setup / hold   moves  hold buf.  delay cells  nets rerouted
   7710907  1      kit_eco_routed.odb   +0.067   -0.573   +0.033 / +0.027       15     -          -            -
            2      kit_eco_repair1.odb  -0.435   -0.172   (stopped)
   d73120a  1      kit_eco_routed.odb   +0.067   -0.573   +0.044 / +0.020       15     284        -            635
            2      kit_eco_repair1.odb  -0.445   -0.172   +0.082 / -0.028       (stopped after four passes left hold stuck)
   f4d7068  1      kit_eco_routed.odb   +0.067   -0.573   +0.067 / +0.012       15     54         0            499
            2      kit_eco_repair1.odb  -0.496   -0.452   +0.082 / -0.003       7      12         1            49
            3      kit_eco_repair2.odb  -0.283   -0.493   +0.068 / +0.012       0      116        3            259
            4      kit_eco_repair3.odb  +0.079   +0.019   +0.079 / +0.020       0      3          0            6
            5      kit_eco_repair4.odb  -0.002   +0.020   +0.082 / +0.020       0      0          0            3
            6      kit_eco_repair5.odb  +0.082   +0.020   meets its extraction; no further round

Slew, capacitance, antennas and the clock slew at the typical corner were met
at every round's start after the first; fanout read 22, 2, 1, 3, 1 and 0. The
stage took 7,216 s (six extractions and five rounds), finish 34 s, GDS 15 s.

What the rounds show:

* A round that moves clock leaves is followed by an extraction far from its
  belief (cause 5): rounds 1 and 2. Round 2's 7 moves were needed because
  round 1's moved leaves arrived later on their routed wires than estimated.
* Without moves the belief holds to within 0.02 ns (round 3: +0.068 / +0.012
  believed, +0.079 / +0.019 extracted), except where detailed routing shifts
  neighbouring wires: round 4 rerouted 6 nets and the next extraction lost
  0.081 ns of setup on a path through them; round 5 took it back.
* In rounds 2 and 3 the new cells found no room among the locked cells
  (DPL-0036), and legalization ran again with the unchanged cells free; it
  moved cells by 1.0 and 5.7 um at most.
* Four delay cells of the hold fallback went in: in front of
  ``u_link_ram_1`` ``A_ADDR[6]`` (round 2), ``in_window[178]`` SCD,
  ``s3_entry[17]`` D and ``head_valid[133]`` D (round 3).

Sign-off of the ECO
-------------------

The stage's result went through finish and GDS, and ``make signoff-eco
SIGNOFF_ARGS="--record -j 7"`` ran ``signoff run signoff/wsb_eco.toml -D
flow=build/flow -D eco=build/eco -D kit=build/kit --record -j 7`` on it. A
first start, with the pending row ``wsb_eco:slack`` still in place, was
stopped after its slack check passed all 39 items and failed only on that
row ("nothing fails under the pending row"); the row was removed (commit
7d139bf) and the run started again. Its checks:

.. code-block:: text

   PASS  lock, design, placement, size, structure, bench, antenna, grid, equiv,
         crossings, parasitics, electrical, corners, slack (39 of 39), frozen,
         exceptions, clocks, constrained, sdc, macros, gatesim, coverage,
         routing, power, ir, mutants, rtl, lvs, drc (5,346 s), goals
   N/A   rebuilt, levels, faults, record (17 figures written to runs/signoff.csv)
   SIGNOFF PASS wsb_eco: 30 passed; not applicable: rebuilt, levels, faults, record

   clocks      clock slew 147.04 ps at typ (at most 150); port skew func slow
               clk_core 0.304 ns, clk_fmt 0.371 ns (at most 0.5); shift 0.618 ns (at most 1.2)
   ir          0.142 % (est.: SRAM grids as abstracts); power 101.3 mW
   size        119,220 placed instances, cell area 2.146 mm2, wire 8.64 m, DRC 0, router 0

A release run (``--release -j 7``) was started beside it, before the record
was written, and failed only on its record check, having read the old rows
(12 figures missing, synth_cells recorded as 135,319 by an earlier run). A
second release run (``--release -j 8 --out build/signoff_release_wsb_eco2``),
started after the record, gave ``SIGNOFF PASS wsb_eco: 31 passed; not
applicable: rebuilt, levels, faults``, its record check matching 19 figures.

Worst slack per mode and corner, from the run's path reports (ns):

.. code-block:: text

   mode   corner            setup     hold
   func   slow_1p08V_125C   +0.0821   +0.0299
   func   typ_1p20V_25C     +2.0428   +0.0225
   func   fast_1p32V_m40C   +3.0957   +0.0095
   shift  slow_1p08V_125C   +2.1716   +0.0299
   shift  typ_1p20V_25C     +4.5061   +0.0225
   shift  fast_1p32V_m40C   +5.8358   +0.0095

The worst setup path runs from ``u_slot_manager.prefetch_valid[0]`` to
``u_ingest.host_desc_ready``; the worst hold endpoint is
``u_ingest.s3_tail[7]`` at the fast corner, where sign-off takes 0.88 times
the nominal capacitance.

Banned cells, equivalence and the frozen layout
-----------------------------------------------

``make check-banned`` on the frozen database (the negative target) and on the
ECO's, database and netlist alike:

.. code-block:: text

   master              frozen database / netlist   ECO database / netlist
   sg13g2_buf_16       5,127 / 5,127               0 / 0
   sg13g2_buf_8        3,906 / 3,906               0 / 0
   sg13g2_dfrbpq_1     40 / 40                     0 / 0
   sg13g2_inv_16       3 / 3                       0 / 0
   sg13g2_inv_8        6 / 6                       0 / 0
   sg13g2_sdfrbpq_1    18,133 / 18,133             0 / 0
   sg13g2_dfrbp_1, sg13g2_mux4_1, sg13g2_sdfrbp_1: 0 in both

The swaps of the ECO's placement stage (unchanged from record
r24_clean_checkout, whose routed database this run repaired): 5,127 buf_16
and 3,906 buf_8 became buf_4, 9 inv_16 and inv_8 became inv_4, 18,133
sdfrbpq_1 and 40 dfrbpq_1 became their drive-2 twins. The capacitance rise
alone took the frozen wires from setup +0.099 ns to -0.402 ns at the slow
corner (hold +0.167 to +0.153 ns; fast hold +0.018 to +0.010 ns); after the
swaps, the route stage and the five rounds the flow's extraction reads setup
+0.082 ns and hold +0.020 ns.

Sign-off's equiv check proved the ECO's netlist equal to the frozen
synthesized netlist (6 of 6 items, with scan_en and scan_mode at 0), and its
rtl check the netlist against the RTL. ``make check-frozen-layout`` found the
macro placements and every supply wire, via and pin unchanged. ``make
kit-eco-report`` passed: both modes at the three corners on the updated rules
(func slow +0.082 / +0.030 ns), 0 electrical pins, 0 banned cells.

Density and hold buffers
------------------------

The densest 125 um windows (``scripts/window_density.tcl``, cell area over
row area, fill left out) and the hold buffers (cells named ``hold*``) of the
ECO, against the frozen final database:

.. code-block:: text

   database                          densest window                  windows over 80%   hold buffers
   frozen final.odb (r24)            76.4% (x 750-875, y 1125-1250)  0 of 276           2,174
   kit_eco_placed.odb (after swaps)  66.2% (same window)             0 of 276           2,233
   final.odb (after five rounds)     67.6% (same window)             0 of 276           2,951

The windows fall by about 9 points, because the buf_4 that replace the trees'
buf_16 and buf_8 take less area than the drive-2 flip-flops add. The rounds
added 718 hold buffers to the database: 456, 16, 243, 3 and 0 by round,
counted in the round databases. The "hold buf." column of the rounds table
gives repair_timing's own ``RSZ-0032`` lines (54, 12, 116, 3, 0), which count
far fewer cells than the database gains.

Views
-----

``make views-eco`` built every view of the ECO database in 590 s and its
check passed (*Epsomite-WSB integration notes*, section Hand-off views). A
flat OpenSTA run of the views (netlist, slow SPEF, functional SDC, slow
libraries) gave setup +0.082 ns and hold +0.030 ns, as sign-off.
