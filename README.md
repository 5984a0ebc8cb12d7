# Epsomite-WSB

Epsomite-WSB (top module `wsb`) is the write staging buffer manager of an
archival SMR disk controller. It admits host write descriptors against each
zone's write pointer, stages every admitted write in one of 1,024 buffer
slots, drains the slots to the disk formatter in track order and retires them
once the formatter's adjacent-track check passes. A slot that fails is
rewritten together with the later slots of its zone. The block is one flat
level on IHP SG13G2 with nine SRAM macros, a 118 MHz core clock and a 90 MHz
formatter clock.

![routed GDS of run r17 on the derived outline, 2,770 x 2,130.77 um](runs/routed.png)

The design is **not signed off**. The RTL is frozen at commit 269840d, changed
after the first freeze (9083f48) for the two largest timing causes: the
256-way reads of the per-zone tables are split into registered partial reads,
and every clock-gate enable comes from centrally predecoded, registered lines
through a pending-write stage (design review rows N7, N8 and R16). The
floorplan keeps the die's centre free of macros (row N9). The flow runs from
synthesis through the clock tree, global and detailed routing, a post-route
repair on extracted wires, fill and GDS, and `make signoff` runs the sign-off
command with the project's own checks beside it.

The newest RTL has not been routed yet. Its run r19 meets setup at the tree
stage (WNS -0.00 ns, hold +0.09 ns) and ends global routing at -0.07 ns
(TNS -0.14 ns) with no overflow, hold at -0.72 ns being left to the
post-route repair. The best routed databases are on the RTL
of 9083f48:

* r16 (the old floorplan) went through a whole sign-off run. DRC, LVS,
  equivalence, gate-level simulation, IR drop, antennas, hold in both modes
  at every corner and clock slew pass. Setup misses by 0.748 ns at the slow
  corner (238 endpoints), 5 slew and 8 capacitance pins are over, and the
  host ports' registers sit 0.544 ns from the mean clock arrival against 0.5.
  Its figures are recorded in `runs/signoff.csv`.
* r17 (the die's centre free) went through sign-off without the decks. Setup
  misses by 0.691 ns (105 endpoints, led by the finder's reads that the new RTL
  splits), hold, clocks and antennas pass, and 4 capacitance pins and two
  scan output ports without a buffer fail.

The clock trees miss the project's tree targets: clk_core reaches its
registers at 3.4 to 3.9 ns against an insertion target of 2.5 ns, with a
spread of 0.44 ns against 0.30 (row R17). The open items are listed in
`signoff/pending`. The kit-update ECO and the hand-off views have been tried
on r09's database only.

## Targets and results

Sign-off figures are from `signoff run signoff/wsb.toml`, slow corner at 1.12
times the extracted capacitance, fast corner at 0.88 times, 5% OCV. Run r16
is the database of commit ef5efb1's flow (RTL 9083f48) after the post-route
repair of commit c2c7e3b, r17 that of commit 1036ccf's floorplan and tree stage
(hand-run, record r17), r19 the RTL of commit 269840d with commit e8ed619's
flow.

| target | specification | measured | run and commit |
|---|---|---|---|
| setup, functional mode | not negative at slow, typical and fast | slow -0.748 ns (238 of 36,268 endpoints, TNS -32.86 ns); not met | sign-off of r16 |
| | | slow -0.691 ns (105 endpoints, TNS -12.97 ns); not met | sign-off of r17 without decks |
| | | tree stage -0.00 ns, global route -0.07 ns (TNS -0.14 ns), not yet routed | r19, commit e8ed619 |
| setup, shift mode | not negative | met | sign-off of r16 and r17 |
| hold, both modes | not negative at any corner | +0.004 ns; met | sign-off of r16 and r17 |
| slew, capacitance | Liberty and SDC limits | r16: 5 pins over slew, 8 over capacitance; r17: 4 over capacitance, 2 scan outputs without a port buffer; not met | sign-off of r16 and r17 |
| clocks | clock slew at most 150 ps, port registers within 0.5 ns of the mean | r16: slew met, port skew 0.544 ns; r17: both met | sign-off of r16 and r17 |
| clock trees (own target) | clk_core skew 0.30 ns and insertion 2.5 ns, clk_fmt skew 0.20 ns, slow corner | clk_core 3.415 to 3.852 ns, clk_fmt 2.128 to 2.681 ns at the tree stage; not met | r19, `scripts/clock_arrivals.tcl` |
| routing | no violation, no antenna fault | 0 router violations, 0 antenna nets, DRC 0 | sign-off of r16 |
| LVS, equivalence | match | LVS passes (SRAMs as black boxes); final netlist equal to the synthesized one and to the RTL | sign-off of r16 |
| static IR drop | at most 3% per rail | passes (TopMetal1 pin shapes as ideal sources) | sign-off of r16 |
| power | reported | 104.9 mW on the bench workload | sign-off of r16 |
| sustained admit interval | at most 2.0 core cycles | 2.00 | bench `test=workload`, commit 269840d |
| sustained drain interval | at most 2.0 core cycles | 2.00 | bench `test=workload`, commit 269840d |
| sustained retire interval | at most 2.0 core cycles | 2.00 | bench `test=workload`, commit 269840d |
| admit latency | at most 7 core cycles | 5 | bench `test=workload`, commit 269840d |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | lines 99.5%, branches 98.4%; mutants 100% (30 of 30) and 100% (20 of 20) | sign-off function checks, commit ddfed6b |
| utilization at RTL freeze | 53% routed | outline 2,770 x 2,130.77 um (5.902 mm2) derived from r09's routed cells; the new RTL adds 1,029 flip-flops on it | plan, section Outline and width |
| keep-out | 18% x 22% at the northeast corner, no cells, no Metal1 to Metal3 | free of cells, routing blockage in place | `make check-floorplan` on r17 |
| scan | 7 core chains and 1 formatter chain | 8 chains (2,389 to 2,390 and 458 flip-flops on r17) | `make check-floorplan` on r17 |
| macro area | at least 1,086,000 um2 | 1,086,605 um2 (kit LEF sizes) | floorplan |
| standard cells | about 31,000 (estimate) | 73,289 logic cells and 18,251 flip-flops after synthesis | r19, commit 269840d |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL on r16 (setup, electrical, port skew, and rows of `signoff/pending`) | `signoff run` on r16 |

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
line of the form `N passed, N failed`. On a clean checkout of commit b8afa27
with an empty HOME it printed `10 passed, 0 failed` after about 27 minutes, on
a machine busy with routing runs.

Other targets: `make synth`, `make place` (placed database and reports under
`build/flow/`), `make cts`, `make global-route`, `make route`, `make eco` (the
post-route repair: slew, capacitance, setup and hold on extracted wires, then
only the touched nets routed again), `make finish` (fill, `final.odb`, DEF,
netlist and `final.gds`), `make signoff` (the sign-off
command on the final views, then the routed reports and picture, the floorplan
check on the final database, the clock report per domain, the scan flush on the
final netlist and the four-state reset check), `make model` (the two Murphi
models of the ordering protocol, outside CI), `make bench` (all testbench
runs), `make views` (the hand-off views of the frozen and the ECO database, with
their check; `make views-flow` and `make views-eco` build one half, and
`make check-views-negative` shows the check failing), `make kit` (the kit
update under `build/kit`, with `make kit-negative`), `make check-banned` and
`make check-frozen-layout` (the ECO database against the ban list and the
frozen macros and grid, each with a `-negative` target), `make kit-eco` (the
kit-update ECO, below). Each stage is redone only
when the contents of its inputs change. The thread count is pinned at 8 so
that runs repeat, and at 2 for the views.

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
| swaps and repair | `flow/kit_eco.tcl`, `flow/kit_eco_keep.tcl`, `flow/kit_eco_clock.tcl` | banned cells swapped for their allowed twins in places that keep the routed pins, legalization of the rest with the other cells locked, overloaded clock nets split between clones of their drivers, repair of slew, setup and hold on the updated RC, wires stripped only from nets whose pins changed or lost their landings |
| routing | `flow/kit_eco_route.tcl` | global routing of the stripped nets around the standing wires, detailed routing, one antenna round |
| finish | `flow/kit_eco_finish.tcl`, `flow/gds.sh` | fill, banned-cell count, `final.odb`, `final.def`, `final.v`, `final.gds` |

The layer capacitance of the updated LEF is written into the database's
technology, after a check that the LEF differs from the platform's in
capacitance lines only. `make kit-eco-report` extracts the result with the
updated rules and reports both modes at the three corners, the clock slew at
the typical corner and the clock trees (`scripts/clock_report.tcl`);
`make kit-eco-report-negative` shows it failing on the frozen database.
Sign-off's `[frozen]` table cannot hold the macros or the power grid on their
own, so `make check-frozen-layout` compares them between the two databases;
the limitation is a `tool:` row in `signoff/pending`. The
stage runs at `NUM_CORES` threads. A net keeps its wires when it joins the
same pins and every Via1 landing on a changed pin still lies on Metal1 of the
new pin. `make kit-eco-keep-test` checks those procedures on boxes of known
outcome, and `make kit-eco-keep-test-negative` shows the test rejecting three
broken copies. Run r20 was the first trial, on r09's database, and stopped in
detailed routing after stripping 62,949 nets. Run r21, on r17's database,
stripped 35,739 of 108,694 routed nets, routed them to 0 router violations and
wrote a GDS with no banned cell. Setup and hold are not met on its extracted
wires, two clock nets break the clock slew, 9 antenna nets remain and
sign-off was not run (record r21 in `runs/`).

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
