# Epsomite-WSB

Epsomite-WSB (top module `wsb`) is the write staging buffer manager of an
archival SMR disk controller. It admits host write descriptors against each
zone's write pointer, stages every admitted write in one of 1,024 buffer
slots, drains the slots to the disk formatter in track order and retires them
once the formatter's adjacent-track check passes. A slot that fails is
rewritten together with the later slots of its zone. The block is one flat
level on IHP SG13G2 with nine SRAM macros, a 118 MHz core clock and a 90 MHz
formatter clock.

![placed design on the derived outline, run r10](runs/placed.png)

![routed GDS of run r09, on the 2,650 um die](runs/routed.png)

The design is **not signed off**. The RTL is frozen at commit 9083f48. The
flow runs from synthesis through the clock tree, global and detailed routing,
a post-route repair on extracted wires, fill and GDS (`make finish`), and
`make signoff` runs the sign-off command with the project's own checks beside
it. The one whole sign-off run, on run r09's final database (a 2,650 um die,
before the post-route repair stage existed), reached its verdict: DRC, LVS,
equivalence, gate-level simulation, IR drop and the function checks pass, and
setup, hold, slew and capacitance, clock slew at 13 register pins and 6
antenna nets fail. Its figures are the table's below.

No later run has reached sign-off. The post-route repair on r09's routed
database (run r12) reached -1.242 ns by its own figures and routed clean, but
its legalization moved a resized cell 297 um and sign-off read -10.165 ns; the
stage now tries a bounded reach first, which r09's crowded rows did not allow
(design review row R13). On the derived outline (2,770 x 2,130.77 um), higher
global-route layer adjustments overflowed (runs r13 and r14) and the flow
keeps r11's. The tree stage packed the register-dense windows to 99% of their
rows, a quarter of it clock buffers; run r16 places at a lower density, builds
the tree of `sg13g2_buf_8` and repairs hold with a smaller margin, and ends
global routing at setup -0.82 ns (r14: -2.49 ns) and hold -0.59 ns, not yet
routed in detail. The global-route stage's last incremental route failed on
congestion in one hand-run experiment (record r15). The largest remaining
misses are structural (design review rows N7 to N9, open): clock-gate enables
decoded from a zone number into 256 zones' gates (or a slot number into 32),
whose clock pins see the edge about 0.9 ns before the registers that launch
their enables; 256-way reads of the per-zone tables; and the bitmap SRAMs
under the die's centre, where the tree's root and long-wire repeaters are
placed and then legalized 170 to 243 um away. The open items are listed in `signoff/pending`.

## Targets and results

Sign-off figures are from `signoff run signoff/wsb.toml` on r09's final
database (commit 507e581 configuration), slow corner at 1.12 times the
extracted capacitance, fast corner at 0.88 times, 5% OCV.

| target | specification | measured | source |
|---|---|---|---|
| core clock at placement | within about 5% of 8.474 ns (-0.42 ns), slow corner with OCV, ideal clocks | setup WNS -0.081 ns, TNS -0.084 ns, 2 endpoints, on the derived outline | run r10, commit f0ef2c6 |
| setup, functional mode | not negative at slow, typical and fast | slow -3.103 ns (922 of 36,268 endpoints, TNS -480.4 ns), typical +1.708 ns, fast +3.095 ns; not met | sign-off on r09 |
| setup, shift mode | not negative | slow +2.805 ns, typical +4.879 ns, fast +6.069 ns | sign-off on r09 |
| hold, both modes | not negative at any corner | slow -0.070 ns (21 endpoints), typical -0.122 ns (5), fast -0.228 ns (42), all at scan inputs; not met | sign-off on r09 |
| slew, capacitance | Liberty and SDC limits | 106 pins over slew and 68 over capacitance at the slow corner; not met | sign-off on r09 |
| clocks | clock slew at most 150 ps, arrivals at ports near the mean | 13 of 17,222 register clock pins over (655 ps at typical), on trunk nets of the core tree; not met | sign-off on r09 |
| routing | no violation, no antenna fault | 0 router violations, DRC 0; 6 antenna nets after one repair round | sign-off on r09 |
| LVS, equivalence | match | LVS passes (SRAMs as black boxes); final netlist equal to the synthesized one and to the RTL | sign-off on r09 |
| static IR drop | at most 3% per rail | 0.20% (2.4 mV), TopMetal1 pin shapes as ideal sources | sign-off on r09 |
| power | reported | 115.7 mW on the bench workload (clock 43.3 mW, SRAMs 22.2 mW) | sign-off on r09 |
| sustained admit interval | at most 2.0 core cycles | 2.00 | bench `test=workload` |
| sustained drain interval | at most 2.0 core cycles | 2.00 | bench `test=workload` |
| sustained retire interval | at most 2.0 core cycles | 2.00 | bench `test=workload` |
| admit latency | at most 7 core cycles | 5 | bench `test=workload` |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | lines 99.4%, branches 98.3%; mutants 96.7% and 95.0% | sign-off in CI |
| utilization at RTL freeze | 53% routed | outline derived from r09's 2.351 mm2 of routed cells: 2,770 x 2,130.77 um die (5.902 mm2); 52.0% there after global route | runs r09 and r10, commit f0ef2c6 |
| keep-out | 18% x 22% at the northeast corner, no cells, no Metal1 to Metal3 | free of cells, routing blockage in place | `make check-floorplan`, runs r09 and r10 |
| scan | 7 core chains and 1 formatter chain, none ending on a synchronizer's first stage | 8 chains (2,389 to 2,390 and 458 flip-flops), flush and shifted pattern pass on the final netlist | `make scan-sim-final` on r09 |
| macro area | at least 1,086,000 um2 | 1,086,605 um2 (kit LEF sizes) | floorplan |
| standard cells | about 31,000 (estimate) | 65,036 logic cells and 17,222 flip-flops after synthesis; 116,705 cells after the tree and repair, of which 13,337 hold and 6,484 clock buffers | synthesis and global route of run r10 |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL on r09: setup, hold, electrical, clocks and antenna open | `make signoff` |

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
Verilator 5, the IHP SG13G2 kit in `$PDK_ROOT`, and rumur for `make model`
(Debian package `rumur`).

## Test command

    make ci

This is what `.ci/run` calls. It runs the bridge unit test, the sign-off
function checks (lock, design, bench, coverage, mutants), the flow through
global placement with its constraint and grid checks in both modes, detailed
placement with the floorplan check, a scan flush through all eight chains of
the placed netlist (`make scan-sim`), a four-state simulation in which no
control output is unknown after reset (`make xprop-sim`), a failing-input
demonstration for each of these three checks, and
`signoff run signoff/wsb.toml --early` on the placed database. It ends with a
line of the form `N passed, N failed`. On a clean checkout of commit 05b683e
with an empty HOME it printed `10 passed, 0 failed` after about 26 minutes, on a
machine busy with routing runs.

Other targets: `make synth`, `make place` (placed database and reports under
`build/flow/`), `make cts`, `make global-route`, `make route`, `make eco` (the
post-route repair: slew, capacitance, setup and hold on extracted wires, then
only the touched nets routed again), `make finish` (fill, `final.odb`, DEF,
netlist and `final.gds`), `make signoff` (the sign-off
command on the final views, then the routed reports and picture, the floorplan
check on the final database, the clock report per domain, the scan flush on the
final netlist and the four-state reset check), `make model` (the two Murphi
models of the ordering protocol, outside CI), `make bench` (all testbench
runs). Each stage is redone only when the contents of its inputs change.
The thread count is pinned at 8 so that runs repeat.

## Kit-update ECO

`make kit-eco` takes the kit update on the frozen routed database
(`build/flow/final.odb`) and writes only under `build/eco` (`ECO_DIR`). It
reads the updated kit from `build/kit` (`KIT_DIR`): technology LEF, extraction
rules, `setRC.tcl` and the ban list. The frozen database is an input of the
stage but no make prerequisite, so the frozen design is never rebuilt on the
way. The steps, each a session of its own:

| step | script | what it does |
|---|---|---|
| extraction | `flow/kit_eco_extract.tcl` | frozen wires extracted with the platform's and the updated rules, timing per corner |
| swaps and repair | `flow/kit_eco.tcl` | banned cells swapped for their allowed twins, legalization within a reach, repeaters on the clock trunks, repair of slew, setup and hold on the updated RC, wires stripped from every net whose pins changed |
| routing | `flow/kit_eco_route.tcl` | global routing of the stripped nets around the standing wires, detailed routing, one antenna round |
| finish | `flow/kit_eco_finish.tcl`, `flow/gds.sh` | fill, banned-cell count, `final.odb`, `final.def`, `final.v`, `final.gds` |

The layer capacitance of the updated LEF is written into the database's
technology, after a check that the LEF differs from the platform's in
capacitance lines only. `make kit-eco-report` extracts the result with the
updated rules and reports both modes at the three corners, the clock slew at
the typical corner and the clock trees (`scripts/clock_report.tcl`);
`make kit-eco-report-negative` shows it failing on the frozen database. The
stage runs at `NUM_CORES` threads. Run r18 is its first trial, on r09's
database. It was stopped in detailed routing (36,944 violations after two
passes), so the ECO has no routed database, GDS or sign-off yet, and its clock
repeaters leave the trees slower and more skewed than the frozen ones (record
r18 in `runs/`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the self-checking testbench and its reference model |
| `tests/unit/` | unit test of the clock-crossing bridge |
| `model/` | Murphi models of the ordering and replay protocol |
| `flow/` | synthesis configuration, SDC and the flow's Tcl stages |
| `scripts/` | the project's own checks and the CI script |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | plan, interface, integration notes, design review |
| `runs/` | the table of runs and a record of each run that decided something |
