# Epsomite-WSB

Epsomite-WSB (top module `wsb`) is the write staging buffer manager of an
archival SMR disk controller. It admits host write descriptors against each
zone's write pointer, stages every admitted write in one of 1,024 buffer
slots, drains the slots to the disk formatter in track order and retires them
once the formatter's adjacent-track check passes. A slot that fails is
rewritten together with the later slots of its zone. The block is one flat
level on IHP SG13G2 with nine SRAM macros, a 118 MHz core clock and a 90 MHz
formatter clock.

![routed GDS of run r26, the current frozen design, on the derived outline, 2,770 x 2,130.77 um](runs/routed.png)

**State.** The frozen design is run r26: RTL 269840d and the flow of commit
be0c6dd, which moves the clk_fmt reset synchronizer to its domain before the
clock tree is built (record `runs/r26_fmt_synchronizer.rst`). `signoff run
signoff/wsb.toml --record` gave `SIGNOFF PASS wsb` (29 checks; setup +0.2839
ns, hold +0.0109 ns, DRC clean, LVS match) on its final database, and its
figures are in `runs/signoff.csv`. Its lock check read N/A, since the clone
that ran it had no lock folder beside it; CI runs the lock check on every
commit. r26's release run (`--release`, after the record) passed as well:
`SIGNOFF PASS wsb`, 30 checks, with the record check matching the 19 figures
of `runs/signoff.csv`. r28 rebuilt the frozen design from a clean checkout of commit
462d5af (empty HOME, no build folder, the lock folder beside the clone):
synthesis to GDS took about 1.8 hours at 8 threads, its final DEF and netlist
equal r26's byte for byte, and `make signoff-wsb` gave `SIGNOFF PASS wsb`
(30 checks, the lock check included) with the same 17 figures (record
`runs/r28_clean_rebuild.rst`). clk_fmt meets its own skew target
(0.083 ns), but two of the project's own targets are still missed (the
clk_core tree and the routed utilization, below), so the design is not signed
off at all of its targets.

The kit-update ECO of r26 is run r29 (record
`runs/r29_kit_eco_fast_scale.rst`, ECO flow of commit 6bd5243). `signoff run
signoff/wsb_eco.toml --record` on it gave `SIGNOFF PASS wsb_eco`: 30 checks,
the lock check and the kit's extra DRC rules included; setup +0.0380 ns, hold
+0.0164 ns, clock slew 112.2 ps, port skew 0.365 ns (clk_core) and 0.173 ns
(clk_fmt), LVS match, IR 0.143% est., power 101.0 mW. Its figures are in
`runs/signoff.csv`. The project's own ECO checks pass on it (no banned cell,
macros and supply wiring as frozen, timing on the updated rules in both
modes), and its hand-off views were built and checked. r29 is r27's ECO
flow with the fast corner's extraction mended (below).

r27 (record `runs/r27_kit_eco_fanout.rst`, ECO flow of commit 7e0f16c) came
first. r26's first ECO had ended with two pins over
the fanout limit: a clock split had put a clone on a full net, and a repair
buffer drove eight antenna diodes. The flow now keeps both within the limit.
r27's repair rounds met the extraction after three rounds. Sign-off then
read one hold path at -0.0002 ns, 18 ps under the flow's own reading, and a
new hold stage after the rounds gave that register input a delay cell.

On the result, `signoff run signoff/wsb_eco.toml --release` gave `SIGNOFF
PASS wsb_eco`: 30 checks; setup +0.0494 ns, hold +0.0106 ns, clock slew
112.2 ps, port skew 0.356 ns (clk_core) and 0.173 ns (clk_fmt), DRC clean
(590 rules, the kit's extra rules not run in a release), LVS match, IR 0.143%
est., power 101.0 mW. A `--record` run on the same database, alone on the
machine, gave `SIGNOFF PASS wsb_eco` (29 checks, the kit's extra DRC rules
included, 5,509 s) and wrote r27's figures into `runs/signoff.csv`. Two
earlier `--record` runs had been ended by the out-of-memory killer beside the
release run, and a third by the end of its session.

The 18 ps between the flow's hold figure and sign-off's on r27 had a cause in
the flow: its extraction wrote the fast corner's SPEF at 0.786 times the
extracted capacitance, not 0.88, since `adjust_rc` scales the extraction and
not the last adjustment (record `runs/r29_kit_eco_fast_scale.rst`). The
kit-update ECO's extraction takes 0.88 since commit 6bd5243 and checks each
corner's scale. On r29, built on that flow, sign-off's worst setup equals the
flow's (+0.038 ns) and its worst hold reads 3.6 ps under the flow's. The
frozen flow's post-route repair has the same chain: r26's rounds judged the fast corner on
0.786 times, and sign-off passed r26 on 0.88. It is left as it built the
frozen design.

The ECO's clock trees miss the clock report's targets by more than the frozen
ones (below).

**Release 1.0** stays the RTL, flow and sign-off configuration of commit
7d139bf, which built and signed off r24 and its ECO r25 in one clean clone.
r26 and r27 both passed sign-off with `--record` and `--release` in one
clone: the frozen flow of be0c6dd, with the stages up to placement kept by
their hashes from r24's clean build, and the ECO flow of 7e0f16c. They are
not named a release, since the ECO flow has changed since. r28 (the frozen
design from a clean checkout) and r29 (its ECO, on the current ECO flow) both
passed with `--record`, but r29 was built from r26's database in another
clone and neither had a `--release` run, so they are not named a release
either. `runs/signoff.csv` holds r26's (and r28's, equal) `wsb` rows and r29's
`wsb_eco` rows (r24's and r25's are in the file's history at commit 6815753,
r27's at f49cb03).

The RTL is frozen at commit 269840d, changed
after the first freeze (9083f48) for the two largest timing causes: the
256-way reads of the per-zone tables are split into registered partial reads,
and every clock-gate enable comes from centrally predecoded, registered lines
through a pending-write stage (design review rows N7, N8 and R16). The
floorplan keeps the die's centre free of macros (row N9). The flow runs from
synthesis through the clock tree, global and detailed routing, a post-route
repair in rounds on extracted wires, fill and GDS; `make signoff` builds what
is missing of both databases and runs the sign-off command on each, with the
project's own checks beside it.

r24 repeated r19, the first database that passed sign-off (record
`runs/r19_routed_signoff.rst`), through detailed routing to the last figure
(record `runs/r24_clean_checkout.rst`). r26 took r24's placed database, since
no input of those stages changed, and ran the new tree stage and everything
after it.

Open, with the best figure and cause (rows of `signoff/pending`):

* The project's own clk_core tree targets are missed. On r26's routed wires
  at the slow corner (1.12 times the extracted capacitance, as sign-off's
  slow corner) clk_core reaches its registers at 2.581 to 3.629 ns against an
  insertion target of 2.5 ns, with a spread of 0.776 ns against 0.30 ns; the
  clock report's former nominal extraction read 2.495 to 3.494 and 0.737 ns
  (r24: 3.431 and 0.679 ns; design review R17). The builder makes one tree to the clock gates
  and one to the ungated registers, which it delays by six buffers to match,
  so the latest registers pass 22 stages from the pin. Sign-off's clock slew
  and port skew pass. On the ECO's trees of buf_4 the insertion rises further
  (record r22).
* The routed utilization is 51.1%, under the 53% from which the locked
  outline was derived, because the hold repair fell from 13,268 buffers (r09)
  to 2,200.
* In the kit-update ECO, a port register's leaf buffer fed from higher up its
  clock path gains a branch that the router takes a long way round: the
  receiving clock nets extract at about twice their placement estimate, so a
  round that moves leaves is followed by an extraction far from its own
  figures (hold down to -0.49 ns after r25's rounds 1 and 2). The rounds
  repair it, and the stage took five of them; the estimate itself is not
  mended (record r25).
* The frozen flow's post-route repair (`flow/eco_extract.tcl`) writes the
  fast corner's SPEF at 0.786 times the extracted capacitance, where sign-off
  takes 0.88 (record r29). r26 was repaired so and passed sign-off; the
  frozen flow is kept as it built r26, and the next frozen run needs the
  kit-update ECO's fix. The ECO's hold stage, added for r27's 18 ps, stays.
* On the ECO's trees of buf_4 (r29, slow corner at 1.12 times the extracted
  capacitance) clk_core reaches its registers at 3.999 to 5.938 ns (spread
  1.518 ns) and clk_fmt spreads 0.245 ns, against the targets of 2.5, 0.30
  and 0.20 ns; sign-off's clock slew and port skew pass.
* The LEF abstract of the views leaves a 10.71 um strip along the south edge
  without obstructions (*Epsomite-WSB integration notes*).

The setup margin kept for the kit update's capacitance rise (about 0.3 ns) is
+0.284 ns on r26, against +0.0995 ns on r24.

## Targets and results

Sign-off figures of the frozen design are from the whole run of `signoff run
signoff/wsb.toml` on r26's final database (RTL 269840d, flow of commit
be0c6dd), which r28's run on its clean rebuild repeated to the last digit, slow corner at 1.12 times the extracted capacitance, fast corner at
0.88 times, 5% OCV. The kit-update ECO rows are from r29, the ECO of r26
(flow of commit 6bd5243), and its whole sign-off run.

| target | specification | measured | run and commit |
|---|---|---|---|
| setup, functional mode | not negative at slow, typical and fast | slow +0.2839 ns (no failing endpoint; worst u_link_ram_0 B_DOUT[24] into link_b_q), typical +2.632 ns, fast +3.474 ns; met | sign-off of r26, be0c6dd |
| setup, shift mode | not negative | slow +3.369 ns; met | sign-off of r26 |
| hold, both modes | not negative at any corner | +0.0109 ns (fast corner, a discard count into the lookup's partial read), +0.088 ns typical, +0.145 ns slow; met | sign-off of r26 |
| slew, capacitance, fanout | Liberty and SDC limits, SRAM inputs included | met at every corner; a port buffer at every switching port | sign-off of r26 |
| clocks | clock slew at most 150 ps, port registers within 0.5 ns of the mean | clock slew 79.4 ps at worst; port skew 0.418 ns (clk_core) and 0.048 ns (clk_fmt) at slow; met | sign-off of r26 |
| clock trees (own target) | clk_core skew 0.30 ns and insertion 2.5 ns, clk_fmt skew 0.20 ns, slow corner | clk_core 2.581 to 3.629 ns (spread 0.776 ns), not met; clk_fmt 1.294 to 1.514 ns (spread 0.083 ns), met; slow corner at 1.12 times the extracted capacitance | r26, `make clock-report` at 766a14e |
| routing | no violation, no antenna fault | 0 router violations, 0 antenna nets, DRC clean (862 KLayout rules, density not checked) | sign-off of r26 |
| LVS, equivalence | match | LVS passes (SRAMs as black boxes); final netlist equal to the synthesized one and to the RTL | sign-off of r26 |
| static IR drop | at most 3% per rail | VSS 0.188%, VDD 0.184% (TopMetal1 pin shapes as ideal sources; SRAM grids as abstracts, est.) | sign-off of r26 |
| power | reported | 113.3 mW on the bench workload, typical corner | sign-off of r26 |
| sustained admit interval | at most 2.0 core cycles | 2.00 | bench `test=workload`, commit 269840d |
| sustained drain interval | at most 2.0 core cycles | 2.00 | bench `test=workload`, commit 269840d |
| sustained retire interval | at most 2.0 core cycles | 2.00 | bench `test=workload`, commit 269840d |
| admit latency | at most 7 core cycles | 5 | bench `test=workload`, commit 269840d |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | lines 99.5%, branches 98.4%; mutants 100% (30 of 30) and 100% (20 of 20) | sign-off of r26 |
| utilization | 53% routed | 51.1%; not met (outline locked, fewer hold buffers than at its derivation) | `make check-final` on r26 |
| keep-out | 18% x 22% at the northeast corner, no cells, no Metal1 to Metal3 | free of cells, routing blockage in place | `make check-final` on r26 |
| pin sides, macro pin edges, routing layers | as planned | met | `make check-final` on r26 |
| scan | 7 core chains and 1 formatter chain | 8 chains (2,536 to 2,537 and 458 flip-flops), all 18,211 flip-flops shifted back in order | `make check-final` and `make scan-sim-final` on r26 |
| reset | no control output unknown after reset | met | `make xprop-sim` on r26 |
| macro area | at least 1,086,000 um2 | 1,086,605 um2 (kit LEF sizes) | floorplan |
| standard cells | about 31,000 (estimate) | 73,284 logic cells and 18,251 flip-flops; 117,714 instances placed, fill aside | sign-off of r26 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS (29 checks passed; lock, frozen, rebuilt, levels and record not applicable, the lock for want of a lock folder beside the clone); release run passed (30 checks) | `signoff run` on r26 |
| kit-update ECO: banned cells | 0 | 0 of the 9 banned masters in the ECO's database and netlist | `make check-banned`, r29 (ECO of r26), 6bd5243 |
| kit-update ECO: macros and grid | as frozen | macros and supply wiring equal to r26's | `make check-frozen-layout`, r29 |
| kit-update ECO: equivalence | the ECO's netlist equal to the frozen design | proved by sign-off's equiv and rtl checks | sign-off of r29 |
| kit-update ECO: timing on the updated rules | not negative at any corner, both modes | setup +0.0380 ns (slow), hold +0.0164 ns (fast); slew, capacitance and fanout met; clock slew 112.2 ps; port skew 0.365 ns (clk_core) and 0.173 ns (clk_fmt) at slow | sign-off of r29, 6bd5243 |
| kit-update ECO: sign-off | SIGNOFF PASS | SIGNOFF PASS wsb_eco with `--record` (30 checks passed, lock and the kit's extra DRC rules included; DRC clean, LVS match, IR 0.143% est., power 101.0 mW; figures in `runs/signoff.csv`); r27 (7e0f16c) passed with `--record` and `--release` | `signoff run` on r29, 6bd5243 |

Earlier databases are described in `runs/`: r19 (the first that passed
sign-off, setup +0.092 ns, hold +0.006 ns), r16 on the old floorplan and r17
with the centre free, both on the RTL of 9083f48. r16's whole sign-off run
failed on setup (-0.748 ns), 13 slew and capacitance pins and the port skew.

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
Verilator 5, the IHP SG13G2 kit in `$PDK_ROOT`, and rumur for `make model`
(Debian package `rumur`).

## Test command

    make ci

This is what `.ci/run` calls. It runs the bridge unit test, a unit test of
the check on each extracted corner's capacitance scale
(`tests/unit/spef_scale_test.tcl`), the sign-off
function checks (lock, design, bench, coverage, mutants), the flow through
global placement with its constraint and grid checks in both modes, detailed
placement with the floorplan check, a scan flush through all eight chains of
the placed netlist (`make scan-sim`), a four-state simulation in which no
control output is unknown after reset (`make xprop-sim`), a failing-input
demonstration for each of these three checks, and
`signoff run signoff/wsb.toml --early` on the placed database. It ends with a
line of the form `N passed, N failed`. On a clean checkout of commit f49cb03
with an empty HOME it printed `11 passed, 0 failed` after about 20 minutes, on
a machine busy with a sign-off run and an ECO.

Other targets: `make synth`, `make place` (placed database and reports under
`build/flow/`), `make cts`, `make global-route`, `make route`, `make eco` (the
post-route repair in rounds, each on a fresh extraction: slew, capacitance,
setup, hold, SRAM input slew, port buffers and the clocks of late port
registers, then only the touched nets routed again), `make finish` (fill,
`final.odb`, DEF, netlist and `final.gds`), `make signoff` (both halves:
`make signoff-wsb` runs the sign-off command on the frozen design's final
views with `--record`, then with `make -k` the routed reports and picture,
the floorplan check on the final database, the clock report per domain, the
scan flush on the final netlist and the four-state reset check;
`make signoff-eco` does the same for the ECO, below; `make -j2 signoff` runs
the frozen half while the ECO is built, and `SIGNOFF_ARGS` replaces
`--record`), `make model` (the two Murphi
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
| repair rounds | `flow/kit_eco_repair.sh`, `flow/kit_eco_repair.tcl`, `flow/kit_eco_clock_check.tcl`, `flow/spef_drop_nets.py` | up to five rounds (`ECO_ROUNDS`), each on a fresh extraction with the updated rules: clock nets over 150 ps at the typical corner or over the fanout limit split or given a repeater, the leaf buffer of each port register more than 0.40 ns after its clock's mean fed from higher up its clock path (from a stage whose net has room for it), slew and capacitance without delay cells (an output still over its limit on the extracted wire takes the next allowed drive), a net still over the fanout limit by antenna diodes split by a buffer for its far sinks, then setup with 50 ps in hand and hold in up to four passes, each judged with the extraction read again and the changed nets on their estimates; a register input still under hold with over 1 ns of setup gets a delay cell; the edits are legalized with the other cells locked, and the touched nets routed again through an incremental global route and an antenna round |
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

What the runs showed (records r20 to r29 in `runs/`):

* r21 (on r17) and r22 (on r19) strip about a third of the routed nets, nearly
  all for a Via1 landing that a wider flip-flop or a smaller buffer no longer
  covers, and route them to 0 violations.
* The capacitance rise alone takes r19's setup at the slow corner from +0.092
  to -0.411 ns. On r22's routed wires setup was met (-0.001 ns) but hold was
  not (-0.406 ns): the buf_4 that replace the trees' buf_16 and buf_8 slow
  each stage, by different amounts, and clk_core arrives 1.28 to 2.51 ns later
  than in the frozen design. Keeping the trees' drive with parallel clones
  (r23) took only 0.24 ns off that, for 14,727 more cells, and was dropped.
* Without a buf_16 the frozen flow's mend for late port registers is banned,
  and r22's port skew read 1.024 ns against 0.5 ns. Feeding the leaf buffers
  from higher up brought it to 0.415 ns and then under 0.40 ns in the next
  round.
* A sign-off run of the timing checks on r22's last repaired database (no
  fill) failed on setup (-0.005 ns, 3 endpoints) and on one capacitance pin
  (a buf_1 on 307 fF of 300), and passed the clocks check. Both are mended in
  the repair rounds now (setup margin, drive for capacitance).
* On r24, the clean rebuild, the ECO has 0 banned cells in its database and
  netlist, keeps macros and supply wiring (`make check-frozen-layout`), and
  sign-off proved it equivalent to the frozen synthesized netlist; three
  rounds left setup at -0.075 ns and hold at -0.025 ns (record r24).
* r25 found why the rounds had not converged (record r25): repair_design
  used delay cells as fanout buffers once buf_8 and buf_16 were banned;
  legalization shifted unchanged neighbours and rerouted their nets;
  repair_timing judged nets it had tried and taken back on placement
  estimates (an unchanged hold path read +0.039 ns against -0.025 ns on the
  extraction); and changed nets kept their old extracted wires. With those
  mended, the rounds without clock moves end within 0.02 ns of the next
  extraction, and the stage met setup (+0.082 ns), hold (+0.020 ns), slew,
  capacitance, fanout, antennas and the clock slew after five rounds.
* A probe of repair_timing on routed databases stopped this OpenROAD build
  with signal 11 in the global router's callback unless the incremental
  global route had been started first; the repair rounds start it.
* r26's ECO ended with two pins over the fanout limit: a clock split had
  put a clone on a full net, and a route-stage repair buffer drove 8 antenna
  diodes that repair_design would not mend. r27 keeps clock splits and
  port-register moves within the limit and gives such a diode net a buffer
  for its far sinks. Its rounds met the extraction after three, but
  sign-off read one hold path 18 ps lower than the flow, at -0.0002 ns, so
  the hold stage now follows the rounds (record r27). Deleting diodes in a
  round's session stopped the antenna repair with signal 11, so the rounds
  move diodes and never delete them.
* The 18 ps came from the flow's fast-corner SPEF, written at 0.786 times
  the extracted capacitance where sign-off takes 0.88 (record r29). With
  that mended, r29's rounds met the extraction after three, the hold stage
  gave two register inputs a delay cell, and sign-off read setup as the flow
  did (+0.038 ns) and hold 3.6 ps under it (+0.0164 ns).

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
