# Epsomite-WSB

Epsomite-WSB (top module `wsb`) is the write staging buffer manager of an
archival SMR disk controller. It admits host write descriptors against each
zone's write pointer, stages every admitted write in one of 1,024 buffer
slots, drains the slots to the disk formatter in track order and retires them
once the formatter's adjacent-track check passes. A slot that fails is
rewritten together with the later slots of its zone. The block is one flat
level on IHP SG13G2, 2,730 x 2,100 um, with nine SRAM macros, a 118 MHz core
clock and a 90 MHz formatter clock. The RTL is frozen at commit 269840d, and
the kit update that follows sign-off is taken by an ECO on the routed
database.

![routed GDS of run r31, the frozen design on the 2,730 x 2,100 um outline](runs/routed.png)

## Signed off

The frozen design is run r31 (record `runs/r31_release_build.rst`): RTL
269840d on the 2,730 x 2,100 um outline, built by `make -j2 signoff` from a
clean checkout of commit 17efa32 (empty HOME, no build folder, the lock folder
beside it) on a machine with nothing kept from an earlier build. Synthesis to
GDS took 7,096 s (about 2.0 hours) at 8 threads. It repeats r30 (record
`runs/r30_outline_2730.rst`) step by step: its sign-off wrote the same 17
figures to `runs/signoff.csv`, digit for digit.

| database | run | sign-off | result |
|---|---|---|---|
| frozen design (`wsb`) | r31, 17efa32 | `signoff run signoff/wsb.toml --record` (from `make signoff`) | `SIGNOFF PASS wsb`: 30 checks passed, the lock check and the kit's extra DRC rules included; the figures are in `runs/signoff.csv` |
| frozen design (`wsb`) | r31, 17efa32 | `signoff run signoff/wsb.toml --release`, after the record, on the same database | `SIGNOFF PASS wsb`: 31 checks passed, the record check matching the 19 figures of `runs/signoff.csv` (the kit's extra DRC rules are not run in a release) |
| kit-update ECO (`wsb_eco`) | r31's ECO | not reached | its repair rounds did not meet the extraction (setup -0.300 ns at round 4's input, -1.100 ns at round 5's, SRAM inputs over their slew limit) and the run was stopped in round 5 (section Open items) |

The own checks of `make signoff` on r31's final database pass except the
clock report (utilization 53.4%, keep-out, pin sides, macro pin edges, routing
layers, 8 scan chains flushed, four-state reset), as on r30. The hand-off
views of the frozen database (`make views-flow`) were built and passed their
check.

No release 1.1 is named yet: the kit-update ECO of this database has not met
its timing and has no sign-off. Release 1.0 (commit 7d139bf, outline
2,770 x 2,130.77 um) stays buildable from its commit. The history of the
databases is in `runs/runs.rst`.

## Targets and results

Sign-off figures are from the `--record` run of `signoff run
signoff/wsb.toml` on r31's final database (RTL 269840d, commit 17efa32; the
same figures as r30's run on commit 21a6991), slow corner at 1.12 times the
extracted capacitance, fast corner at 0.88 times, 5% OCV. The kit-update ECO
rows are from r29, the ECO of r26 on the former outline (2,770 x 2,130.77 um),
until an ECO of r31 meets its timing.

| target | specification | measured | run and commit |
|---|---|---|---|
| setup, functional mode | not negative at slow, typical and fast | slow +0.2371 ns (worst u_drain.winner[5] into u_desc_ram_1 B_ADDR[6]), typical +2.296 ns, fast +3.239 ns; met | sign-off of r31, 17efa32 |
| setup, shift mode | not negative | slow +5.601 ns; met | sign-off of r31 |
| hold, both modes | not negative at any corner | +0.0201 ns (fast corner, a retire pointer into a bitmap capture's scan input), +0.044 ns typical, +0.061 ns slow; met | sign-off of r31 |
| slew, capacitance, fanout | Liberty and SDC limits, SRAM inputs included | met at every corner (19 of 19 items) | sign-off of r31 |
| clocks | clock slew at most 150 ps, port registers within 0.5 ns of the mean | clock slew 104.4 ps at typ; port skew 0.158 ns (clk_core) and 0.123 ns (clk_fmt) at slow; met | sign-off of r31 |
| clock trees (own target) | clk_core skew 0.30 ns and insertion 2.5 ns, clk_fmt skew 0.20 ns, slow corner | clk_core 2.832 to 3.612 ns (spread 0.481 ns), not met; clk_fmt 1.334 to 1.658 ns (spread 0.184 ns), met; slow corner at 1.12 times the extracted capacitance | `make clock-report` on r31 |
| routing | no violation, no antenna fault | 0 router violations, antenna check passed, DRC clean (862 KLayout rules with the kit's extra rules, density not checked) | sign-off of r31 |
| LVS, equivalence | match | LVS passes (SRAMs as black boxes, 312,117 instances compared); final netlist equal to the synthesized one and to the RTL | sign-off of r31 |
| static IR drop | at most 3% per rail | VDD 0.104%, VSS 0.082% (TopMetal1 pin shapes as ideal sources; SRAM grids as abstracts, est.) | sign-off of r31 |
| power | reported | 117.1 mW on the bench workload, typical corner (clock 40.9 mW) | sign-off of r31 |
| sustained admit, drain and retire intervals | at most 2.0 core cycles | 2.00 each | bench `test=workload`, sign-off of r31 |
| admit latency | at most 7 core cycles | 5 | bench `test=workload`, sign-off of r31 |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | lines 99.5%, branches 98.4%; mutants 100% (30 of 30) and 100% (20 of 20) | sign-off of r31 |
| outline | 1.3:1, 53% utilization | 2,730 x 2,100 um (5.733 mm2, within the limits' 5.732 to 5.734 mm2); 53.4% routed, within 51.5% to 54.5% | sign-off goals and `make check-final` on r31 |
| keep-out | 18% x 22% at the northeast corner, no cells, no Metal1 to Metal3 | (2,238.6, 1,638) to (2,730, 2,100) um, free of cells and rows, routing blockage in place | `make check-final` on r31 |
| pin sides, macro pin edges, routing layers | as planned | met | `make check-final` on r31 |
| scan | 7 core chains and 1 formatter chain | 8 chains (2,536 to 2,537 and 458 flip-flops), all 18,211 flip-flops shifted back in order | `make check-final` and `make scan-sim-final` on r31 |
| reset | no control output unknown after reset | met | `make xprop-sim` on r31 |
| macro area | at least 1,086,000 um2 | 1,086,605 um2 (kit LEF sizes) | floorplan |
| standard cells | about 31,000 (estimate) | 73,284 logic cells and 18,251 flip-flops; cell area 2.302 mm2 | sign-off of r31 |
| sign-off | SIGNOFF PASS | frozen design: met; kit-update ECO: not met (section Signed off) | r31 |
| kit-update ECO: banned cells | 0 | 0 on r29 (ECO of r26, former outline) | `make check-banned`, r29 |
| kit-update ECO: timing on the updated rules | not negative at any corner, both modes | r29: setup +0.0380 ns, hold +0.0164 ns; r31's ECO: setup -0.300 ns and -1.100 ns at slow on the inputs of rounds 4 and 5, not met | sign-off of r29 |
| kit-update ECO: sign-off | SIGNOFF PASS | r29: SIGNOFF PASS wsb_eco with `--record` (30 checks); r31's ECO: not run | `signoff run` on r29, 6bd5243 |

The setup margin kept for the kit update's capacitance rise (about 0.3 ns) is
+0.237 ns on r31 (as r30), against +0.284 ns on r26. Its worst path is the bank-1
descriptor read address from the drain (section Open items); the SRAM read
captures, which set r26's margin, now stand beside their pins.

## Open items

Each has a row in `signoff/pending` or a record, with its best figure and
cause.

* **Kit-update ECO of r31.** Its repair rounds do not meet the extraction
  (record `runs/r31_release_build.rst`): each round closes on its own
  reading, and the next extraction reads setup -0.695, -0.455, -0.300 and
  -1.100 ns at the slow corner on the inputs of rounds 2 to 5; the run was
  stopped in round 5. The worst paths run on long wires
  that the frozen design drove with buf_16 and buf_8, which the kit update
  bans (the swaps leave buf_4 on them), or that repair_design buffered on
  estimates; a round that changes such a net times it on an estimate far
  below its routed load (one net: 600 um of pin spread and 0.489 pF
  extracted, which points to a route round the west spine's macros). A
  repair that sets these wires' drive on their routed length is not
  written yet. Up to nine SRAM inputs stayed over their slew limit through
  rounds 2 to 5, since their check ran after repair_design; it now runs
  before (commit 8c545d9): a probe of round 3 with it buffered all nine,
  and its routed output read slew 0 and setup -0.268 ns (no full run yet). r30's GRT-0703 stop is
  mended (no incremental global route) and the chains of rebuffer cells
  that the swaps stage left (31 buf_1 in series on that path) are removed.
* **clk_core tree** (own target): 2.832 to 3.612 ns with a spread of 0.481 ns
  on r31 (as r30) at the slow corner, against an insertion of 2.5 ns and a spread of
  0.30 ns (r26: 2.581 to 3.629 ns, spread 0.776 ns). Four attempts are
  recorded in the `clock_report` row. clk_fmt meets its 0.20 ns (0.184 ns).
* **Setup margin for the kit update:** +0.237 ns against about 0.3 ns. The
  worst path runs from the drain's winner register through a 0.50 pF wire to
  desc b1's port B address in the north-west corner.
* In the kit-update ECO, the moved-leaf estimate of its rounds and the LEF
  abstract's 10.71 um south strip without obstructions stand as before
  (records r25 and *Epsomite-WSB integration notes*); the `[frozen]` table of
  the sign-off command cannot hold macros and grid alone (`tool:` row
  `eco_frozen_macros_grid`, `make check-frozen-layout` stands in).

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
Verilator 5, the IHP SG13G2 kit in `$PDK_ROOT`, and rumur for `make model`
(Debian package `rumur`).

## Test command

    make ci

This is what `.ci/run` calls. It runs the bridge unit test, a unit test of
the check on each extracted corner's capacitance scale
(`tests/unit/spef_scale_test.tcl`), a unit test of `make signoff`'s closing
summary (`tests/unit/signoff_summary_test.sh`), the sign-off
function checks (lock, design, bench, coverage, mutants), the flow through
global placement with its constraint and grid checks in both modes, detailed
placement with the floorplan check, a scan flush through all eight chains of
the placed netlist (`make scan-sim`), a four-state simulation in which no
control output is unknown after reset (`make xprop-sim`), a failing-input
demonstration for each of these three checks, and
`signoff run signoff/wsb.toml --early` on the placed database. It ends with a
line of the form `N passed, N failed`. On a clean checkout of commit 17efa32
with an empty HOME it printed `12 passed, 0 failed` after about 25 minutes,
on a machine busy with r31's flow.

Other targets: `make synth`, `make place` (placed database and reports under
`build/flow/`), `make cts`, `make global-route`, `make route`, `make eco` (the
post-route repair in rounds, each on a fresh extraction: slew, capacitance,
setup, hold, SRAM input slew, port buffers and the clocks of late port
registers, then only the touched nets routed again), `make finish` (fill,
`final.odb`, DEF, netlist and `final.gds`), `make signoff` (both halves, below), `make model` (the two Murphi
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

## make signoff

`make signoff` builds what is missing of both databases, from synthesis on,
and signs off both halves whatever one of them gives:

* `make signoff-wsb` runs `signoff run signoff/wsb.toml --record` on the
  frozen design's final views, then each own check in turn: the routed
  reports and picture (`report-final`), the floorplan check on the final
  database (`check-final`: utilization, keep-out, pin sides, macro pin edges,
  scan chains, routing layers), the clock report per domain
  (`clock-report`), the scan flush through all eight chains of the final
  netlist (`scan-sim-final`) and the four-state reset check (`xprop-sim`).
* `make signoff-eco` runs `signoff run signoff/wsb_eco.toml --record` on the
  kit-update ECO, then `check-banned`, `check-frozen-layout` and
  `kit-eco-report` (below).

Each half writes one line for its sign-off verdict and one for each own check
to `build/signoff_wsb.status` and `build/signoff_wsb_eco.status`, and only a
`SIGNOFF PASS` verdict counts as a pass. `make signoff` ends with
`scripts/signoff_summary.sh`, which prints every line, then one closing line,
`make signoff: PASS` or `make signoff: FAIL (...)` naming each failed check
and its half, and exits with that status. `make -j2 signoff` runs the frozen
half's sign-off while the ECO is built; each `signoff run` waits for the lock
`build/signoff.lock`, so the two sign-offs never run side by side. `SIGNOFF_ARGS` replaces `--record` for
both halves, and `SIGNOFF_WSB_ARGS` and `SIGNOFF_ECO_ARGS` for one.

## Kit-update ECO

`make kit-eco` takes the kit update on the frozen routed database
(`build/flow/final.odb`) and writes only under `build/eco` (`ECO_DIR`). It
reads the updated kit from `build/kit` (`KIT_DIR`): technology LEF, extraction
rules, `setRC.tcl` and the ban list. Both are built first: the frozen
design's GDS and `make kit` are prerequisites, and their stages are kept by
the contents of their inputs, so a built frozen design is only checked. A
database of an earlier run whose stage hashes no longer match the scripts is
kept as it stands with `make -o build/FLOW/final.gds`. The frozen design's
RTL and scripts are not changed by the ECO, and no RTL or test patch is
needed (there is no `eco/` folder). The steps, each a session of its own:

| step | script | what it does |
|---|---|---|
| extraction | `flow/kit_eco_extract.tcl`, `flow/spef_scale.tcl` | frozen wires extracted with the platform's and the updated rules, the slow corner at 1.12 and the fast at 0.88 times the extracted capacitance (each file's scale checked), timing per corner |
| swaps and repair | `flow/kit_eco.tcl`, `flow/kit_eco_keep.tcl`, `flow/kit_eco_clock.tcl` | banned cells swapped for their allowed twins in places that keep the routed pins, legalization of the rest with the other cells locked, overloaded clock nets split between clones of their drivers (a net without room for the clones within the fanout limit of 8 has its own driver split first), repair of slew, setup and hold on the updated RC, wires stripped only from nets whose pins changed or lost their landings |
| routing | `flow/kit_eco_route.tcl` | global routing of the stripped nets around the standing wires, detailed routing, one antenna round |
| repair rounds | `flow/kit_eco_repair.sh`, `flow/kit_eco_repair.tcl`, `flow/kit_eco_clock_check.tcl`, `flow/spef_drop_nets.py` | up to five rounds (`ECO_ROUNDS`), each on a fresh extraction with the updated rules: clock nets over 150 ps at the typical corner or over the fanout limit split or given a repeater, the leaf buffer of each port register more than 0.40 ns after its clock's mean fed from higher up its clock path (from a stage whose net has room for it), each SRAM input over its slew limit on the extraction given a buffer of its own just outside its macro's halo, then slew and capacitance without delay cells (an output still over its limit on the extracted wire takes the next allowed drive), a net still over the fanout limit by antenna diodes split by a buffer for its far sinks, chains of four or more single-load rebuffer cells left by an earlier setup repair removed, then setup with 50 ps in hand and hold in up to four passes (each setup repair followed by the same chain removal), each judged with the extraction read again and the changed nets on their estimates; a register input still under hold with over 1 ns of setup gets a delay cell; the edits are legalized with the other cells locked, and the touched nets routed again by a global route around the standing wires (no incremental global route, which stopped r30's first round with GRT-0703) and an antenna round |
| hold stage | `flow/kit_eco_hold.tcl`, `flow/kit_eco_extract.tcl` | a fresh extraction of the repaired database; each register input under the rounds' 0.02 ns hold margin at either corner, with more than 0.5 ns of setup, gets a delay cell beside its register; the touched nets routed again |
| finish | `flow/kit_eco_finish.tcl`, `flow/gds.sh` | fill, banned-cell count, `final.odb`, `final.def`, `final.v`, `final.gds` |

The layer capacitance of the updated LEF is written into the database's
technology, after a check that the LEF differs from the platform's in
capacitance lines only. `make signoff-eco` runs `signoff run
signoff/wsb_eco.toml` on the result with `--record`, then `make check-banned`,
`make check-frozen-layout` and `make kit-eco-report` (both modes at the three
corners on the updated rules, the clock slew at the typical corner and the
clock trees per domain); `make kit-eco-report-negative` shows the report
failing on the frozen database. Sign-off's `[frozen]` table cannot hold the
macros or the power grid on their own, so `make check-frozen-layout` compares
them between the two databases; the limitation is a `tool:` row in
`signoff/pending` (`eco_frozen_macros_grid`), tried again with signoff 1.6d,
whose `[frozen]` keys are the same: with `placement` kept as well, its check
on r25 counts 15,127 changes, the standard cells that the ECO's legalization
moved or removed, so it cannot single out the macros. The row stands under a key of the
project's own, since sign-off's frozen check passes and notes that nothing
fails under a row keyed to it. The stage runs at `NUM_CORES` threads. A net keeps its wires when
it joins the same pins and every Via1 landing on a changed pin still lies on
Metal1 of the new pin. `make kit-eco-keep-test` checks those procedures on
boxes of known outcome, and `make kit-eco-keep-test-negative` shows the test
rejecting three broken copies.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the self-checking testbench and its reference model |
| `tests/unit/` | unit tests: the clock-crossing bridge, the SPEF corner scale, the `make signoff` summary, the kit ECO's net keeping |
| `model/` | Murphi models of the ordering and replay protocol |
| `flow/` | synthesis configuration, SDC and the flow's Tcl stages |
| `scripts/` | the project's own checks and the CI script |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | plan, interface, integration notes, design review |
| `runs/` | the table of runs and a record of each run that decided something |
