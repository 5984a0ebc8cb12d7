r35: the frozen design with antenna diodes at the SRAMs and an antenna margin on the routed design
=================================================================================================

r35 replaces r32 as the frozen design. r32's GDS, measured with the metal and
gates inside the SRAMs and a diode or driver counted only from the metal that
joins it, has four nets over the antenna limit of 200 (276, 263, 222 and 221,
at SRAM address and data inputs), which sign-off's antenna check and the kit's
deck as installed both pass (``signoff/pending`` row ``antenna_gds``). r35 is
built from a clean build folder with the RTL of 39da2f8, at 8 threads, with:

* ``flow/macro_diodes.tcl`` in the global-route stage (e2bf598): an
  ``sg13g2_antennanp`` in the first row beyond the pin-edge halo below each
  SRAM input that no tie cell drives, and one beside each gate that an SRAM
  output drives;
* the SDC read again after each extracted SPEF in the post-route rounds and
  the routed report (5e720ab), so that the port budgets' reference register
  is the one sign-off chooses;
* the antenna margin stage ``flow/antenna_eco.tcl`` between the post-route
  rounds and the finish (73f3eb9);
* the strict antenna check ``make antenna-strict`` with absolute paths
  (9204266).

Stages
------

.. code-block:: text

   stage          time (s)   result
   synth                88   as r32 (RTL 39da2f8)
   floorplan             8
   scan_replace          5
   pdn                   2
   global_place        484
   place               143
   cts                 353
   global_route        719   macro diodes: 658 at SRAM inputs, 332 at gates driven by SRAM
                             outputs, 1,624 SRAM inputs from tie cells left out; at the end
                             setup -0.84 ns, TNS -7.34 ns, hold -0.28 ns (global-route
                             parasitics)
   detail_route       2174   0 router violations at the end; 55 antenna nets, 5 after
                             repair_antennas
   eco                4639   rounds below
   antenna_eco        2023   pass 1: 82 gates within 10% of a limit on 80 nets, 308 diodes,
                             110 nets rerouted; pass 2: 3 gates on 3 nets, 4 diodes; pass 3:
                             none; after it, 0 nets over a limit and 0 gates within 10%
   finish               32
   gds                  15

The post-route rounds (each on a fresh extraction, slow corner at 1.12 and
fast at 0.88 times the extracted capacitance, SDC read after the SPEF):

.. code-block:: text

   round   input setup   input hold   edits                                      antenna nets
   1       -0.081 ns     -0.323 ns    9 resized, 18 buffers, 9 hold buffers;      17, then 0
                                      693 nets rerouted
   2       +0.108 ns     -0.007 ns    3 resized, 5 buffers, 6 hold buffers;       2, then 0
                                      71 nets rerouted
   3       +0.116 ns     -0.009 ns    1 resized; 4 nets rerouted                  2, then 1
   4       +0.116 ns     +0.020 ns    meets its extraction; no round

The rounds' first run in this build read the SDC only at load, before the
extraction. It met its extraction after two rounds (+0.075 ns setup, +0.015
ns hold), and sign-off then read hold -0.002622 ns at the fast corner, in
both modes, from ``host_desc_data[14]`` to ``u_ingest.packet[14]`` (2 of
38,438 endpoints): the port budget's reference register, chosen when the SDC
is read, had been chosen on the wires as they stood at load. On that routed
design, reading the SDC again after the extracted SPEF gave hold -0.0034 ns
and setup +0.1144 ns, where sign-off read -0.0026 and +0.11439 ns. The second
run above reads it again after each SPEF.

Antennas on the GDS
-------------------

``scripts/antenna_strict.sh`` on r35's GDS before the antenna margin stage
(the first run's rounds): 12 markers on 2 gates, both of ``_136977_/A1``
(``sg13g2_o21ai_1``, net ``net49655``) at 200.1 on Metal2 and at each higher
step; check_antennas read the same pin as 199.4 from the LEF's gate area. The
four nets of r32 have no marker. After the margin stage (the final GDS):

.. code-block:: text

   antenna-strict: klayout ended with 0 after 2097 s
   antenna-strict: build/flow/final.gds: 31 rules, 0 markers on 0 gates
   antenna-strict: PASS

A first version of the margin stage, which gave diodes only to the gates
within 10% of a limit, was tried on the first run's routed design: 84 diodes
on 82 nets, and after the reroute 4 nets over a limit (up to 1.37 of it) at
other gates of the same nets. The stage therefore gives every standard-cell
gate of such a net a diode, and repeats.

Sign-off
--------

``make signoff-wsb`` at 73f3eb9 (``signoff run signoff/wsb.toml --record``,
then the own checks), started at 16:35 beside the strict antenna check, CI,
the views and ``make kit-eco``:

.. code-block:: text

   PASS  lock (3 of 3), design, placement, size, structure, bench (16 of 16), antenna,
         grid, crossings (8 of 8), equiv, macros (19 of 19), parasitics, electrical
         (19 of 19), coverage (lines 99.53%, branches 98.44%), slack (39 of 39), corners,
         gatesim (24 of 24), mutants (30 of 30 and 20 of 20 control), exceptions,
         constrained, clocks (16 of 16), sdc, power, routing, ir, rtl, lvs (13 of 13,
         313,115 instances), drc (3 of 3, 862 rules, 5,785 s), goals (7 of 7), faults (2 of 2)
   N/A   frozen, rebuilt, levels, record (17 figures written to runs/signoff.csv)
   SIGNOFF PASS wsb: 30 passed

   setup   slow +0.11825 ns (u_link_ram_0.u_macro/B_DOUT[29] to link_b_q[0][29]),
           typical +1.8815 ns, fast +2.8401 ns; shift mode slow +5.0667 ns
   hold    fast +0.020022 ns (g_zone[168].discard_q[2] to lookup_part_discard_q[1][28]/SCD),
           typical +0.059063 ns, slow +0.10321 ns
   clocks  slew 110.26 ps at typ; port skew clk_core 0.28742 ns, clk_fmt 0.1433 ns (slow)
   ir      VDD 0.11725%, VSS 0.115%;  power 118.2 mW (typical, bench workload)

   wsb own check report-final:   PASS  setup +0.118 ns, hold +0.103 ns (slow, its own
                                       extraction), utilization 54.2%
   wsb own check check-final:    PASS  utilization 54.2%, keep-out, pin sides, macro pin
                                       edges, 8 scan chains, routing layers
   wsb own check clock-report:   FAIL  clk_core 2.865 to 4.060 ns, spread 0.893 ns (targets
                                       2.5 ns and 0.30 ns); clk_fmt 1.275 to 1.619 ns,
                                       spread 0.210 ns (target 0.20 ns)
   wsb own check scan-sim-final: PASS
   wsb own check xprop-sim:      PASS
   wsb own check antenna-strict: PASS  0 markers on build/flow/final.gds (1,863 s)

``make signoff-wsb`` ends with exit status 2, on the clock report alone
(``signoff/pending`` row ``clock_report``).

The first sign-off run of this build, on the database of the rounds that
read the SDC only at load (same stages up to detailed routing, diodes at the
SRAMs, no margin stage), gave ``SIGNOFF FAIL wsb``: 29 passed, slack failed
on hold, -0.002622 ns in both modes at the fast corner (above). Its clock
report read clk_core 2.859 to 4.051 ns (spread 0.891 ns) and clk_fmt
0.210 ns.

``make views-flow`` on r35 wrote every view and passed the views check
(clock-to-output fast < typical < slow on 95 outputs; ``fmt_chk_ready``
1.444, 2.242 and 3.682 ns).

Kit-update ECO
--------------

``make kit-eco`` on r35 was started after r35's GDS, beside its sign-off, and
had not ended when this record was written; the ECO of r35 is neither built
nor signed off (``signoff/pending`` rows ``kit_eco_rebuild`` and
``wsb_eco:slack:setup/func/slow_1p08V_125C``).

CI
--

``.ci/run`` on a clean clone of 73f3eb9 with an empty HOME, beside r35's
sign-off run: ``13 passed, 0 failed``, with
``antenna_strict_negative`` among them (at 38feadd it failed: the report was
written under the GDS's folder).
