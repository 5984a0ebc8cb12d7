# Epsomite-WSB

Epsomite-WSB (top module `wsb`) is the write staging buffer manager of an
archival SMR disk controller. It admits host write descriptors against each
zone's write pointer, stages every admitted write in one of 1,024 buffer
slots, drains the slots to the disk formatter in track order and retires them
once the formatter's adjacent-track check passes. A slot that fails is
rewritten together with the later slots of its zone. The block is one flat
level on IHP SG13G2, 2,730 x 2,100 um, with nine SRAM macros, a 118 MHz core
clock and a 90 MHz formatter clock. The RTL is frozen at commit 39da2f8, and
the kit update that follows sign-off is taken by an ECO on the routed
database.

![routed GDS of run r35, the frozen design on the 2,730 x 2,100 um outline](runs/routed.png)

## Signed off

The frozen design is run r35 (record `runs/r35_antenna_diodes.rst`): the RTL
of 39da2f8 on the 2,730 x 2,100 um outline, built from an empty build folder
by the flow of commit 73f3eb9. It differs from r32, the frozen design before
it, by antenna diodes: one below each SRAM input that no tie cell drives and
one beside each gate that an SRAM output drives, placed before global routing
(`flow/macro_diodes.tcl`), and one beside each standard-cell gate of every
net that the routed design leaves within 10% of its antenna limit
(`flow/antenna_eco.tcl`); and its post-route rounds read the SDC again after
the extracted SPEF. r32's GDS has four nets over the antenna limit that
sign-off does not see (section Open items), so r32 and its kit-update ECO r33
are replaced.

| database | run | sign-off | result |
|---|---|---|---|
| frozen design (`wsb`) | r35, 73f3eb9 | `signoff run signoff/wsb.toml --record` | `SIGNOFF PASS wsb`: 30 checks passed (bench 16 of 16, coverage, mutants, gatesim 24 of 24, faults 2 of 2, slack 39 of 39, DRC 3 of 3 with the kit's extra rules, LVS among them); not applicable: frozen, rebuilt, levels, record; the figures are in `runs/signoff.csv` |
| kit-update ECO (`wsb_eco`) | none of r35 | not run | not signed off: the ECO of r35 has not been built to its end; its last figure is setup -0.587 ns at repair round 2's input (section Open items) |

The own checks of `make signoff` on r35's final database pass except the
clock report: utilization 54.2%, keep-out, pin sides, macro pin edges,
routing layers, 8 scan chains flushed, four-state reset, and the strict
antenna check of the GDS (0 markers). The hand-off views of r35 (`make
views-flow`) were built and passed their check; most figures of
*Epsomite-WSB integration notes* are still r32's views', as the notes say.

Release 1.1 is not named: no kit-update ECO of r35 is built or signed off,
and no `--release` run has been made on r35. Release 1.0 (commit 7d139bf,
outline 2,770 x 2,130.77 um) stays buildable from its commit. The history of
the databases is in `runs/runs.rst`.

## Targets and results

Sign-off figures are from the `--record` run of `signoff run
signoff/wsb.toml` on r35's final database (RTL 39da2f8, commit 73f3eb9), slow
corner at 1.12 times the extracted capacitance, fast corner at 0.88 times, 5%
OCV (record `runs/r35_antenna_diodes.rst`).

| target | specification | measured | run and commit |
|---|---|---|---|
| setup, functional mode | not negative at slow, typical and fast | slow +0.1183 ns (worst u_link_ram_0's B_DOUT[29] into u_slot_manager.link_b_q[0][29]), typical +1.882 ns, fast +2.840 ns; met | sign-off of r35, 73f3eb9 |
| setup, shift mode | not negative | slow +5.067 ns; met | sign-off of r35 |
| hold, both modes | not negative at any corner | +0.0200 ns (fast corner, a zone's discard flag into lookup_part_discard_q[1][28]'s scan input), +0.059 ns typical, +0.103 ns slow; met | sign-off of r35 |
| slew, capacitance, fanout | Liberty and SDC limits, SRAM inputs included | met at every corner (19 of 19 items) | sign-off of r35 |
| clocks | clock slew at most 150 ps, port registers within 0.5 ns of the mean | clock slew 110.3 ps at typ; port skew 0.287 ns (clk_core) and 0.143 ns (clk_fmt) at slow; met | sign-off of r35 |
| clock trees (own target) | clk_core skew 0.30 ns and insertion 2.5 ns, clk_fmt skew 0.20 ns, slow corner | clk_core 2.865 to 4.060 ns (spread 0.893 ns), not met; clk_fmt 1.275 to 1.619 ns (spread 0.210 ns), not met; slow corner at 1.12 times the extracted capacitance | `make clock-report` on r35 |
| routing | no violation, no antenna fault | 0 router violations, sign-off's antenna check passed, DRC clean (862 KLayout rules with the kit's extra rules, density not checked); the strict antenna check of the GDS, macros included, 0 markers | sign-off and `make antenna-strict` on r35 |
| LVS, equivalence | match | LVS passes (SRAMs as black boxes, 313,115 instances compared); final netlist equal to the synthesized one and to the RTL | sign-off of r35 |
| clock-domain crossings | every crossing through a listed scheme with a true reason | 8 of 8 items passed, the reset and check FIFO reasons as the RTL builds them | sign-off of r35 |
| static IR drop | at most 3% per rail | VDD 0.117%, VSS 0.115% (TopMetal1 pin shapes as ideal sources; SRAM grids as abstracts, est.) | sign-off of r35 |
| power | reported | 118.2 mW on the bench workload, typical corner | sign-off of r35 |
| sustained admit, drain and retire intervals | at most 2.0 core cycles | 2.00 each | bench `test=workload`, sign-off of r35 |
| admit latency | at most 7 core cycles | 5 | bench `test=workload`, sign-off of r35 |
| bench | every run passes | 12 of 12 runs of the locked testbench pass, `+test=order,refill` among them; the netlists pass all 12 from four initial states (gatesim 24 of 24); the faults `finder_lowest_first` and `late_insert_compare` are caught | sign-off of r35 |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | lines 99.53% (845 of 849), branches 98.44% (315 of 320), mutants 100% (30 of 30) and control mutants 100% (20 of 20) | sign-off of r35 |
| outline | 1.3:1, 53% utilization | 2,730 x 2,100 um (5.733 mm2, within the limits' 5.732 to 5.734 mm2); 54.2% routed, within 51.5% to 54.5% | sign-off goals and `make check-final` on r35 |
| keep-out | 18% x 22% at the northeast corner, no cells, no Metal1 to Metal3 | (2,238.6, 1,638) to (2,730, 2,100) um, free of cells and rows, routing blockage in place | `make check-final` on r35 |
| pin sides, macro pin edges, routing layers | as planned | met | `make check-final` on r35 |
| scan | 7 core chains and 1 formatter chain | 8 chains (2,545 to 2,546 and 458 flip-flops), all shifted back in order | `make check-final` and `make scan-sim-final` on r35 |
| reset | no control output unknown after reset | met | `make xprop-sim` on r35 |
| macro area | at least 1,086,000 um2 | 1,086,605 um2 (kit LEF sizes) | floorplan |
| standard cells | about 31,000 (estimate) | 74,889 logic cells and 18,315 flip-flops after synthesis; cell area 2.340 mm2 routed | sign-off of r35 |
| sign-off | SIGNOFF PASS | frozen design: `SIGNOFF PASS wsb`, 30 checks passed; met | sign-off of r35 |
| kit-update ECO | banned cells 0, macros and supply wiring unchanged, timing not negative on the updated rules, SIGNOFF PASS | not built to its end on r35: setup -0.587 ns at the slow corner at repair round 2's input (the flow's figure, record r36); not met | section Open items |

The setup margin kept for the kit update's capacitance rise (about 0.3 ns) is
+0.118 ns on r35, against +0.074 ns on r32.

## Open items

Each has a row in `signoff/pending` or a record, with its best figure and
cause.

* **Kit-update ECO of r35: not built or signed off, and `make signoff`
  does not pass its ECO half at this commit** (rows `kit_eco_rebuild` and
  `wsb_eco:slack:setup/func/slow_1p08V_125C`, record
  `runs/r36_kit_eco_r35.rst`). The last figure of the ECO of r35 is setup
  -0.587 ns at the slow corner on the updated rules, the flow's own at the
  input of repair round 2 of `make kit-eco` with the ECO scripts of 5e720ab
  (round 1's input: -1.195 ns), from `host_resp_ready` into
  `u_ingest.host_desc_ready` through a buf_4 placed far off the way from
  its driver to its loads; that run stopped there. The rounds now move
  such a buffer halfway along that way, give a long buf_4 wire repeaters
  (commit 1571d4c) and give a clock gate whose enable misses setup useful
  skew (38feadd); on that run's round-1 database, round 2's weak-driver
  step took the worst setup from -0.587 to -0.309 ns on estimates, and no
  round with them has run to its end. The last ECO layout that was finished and signed off is r33, the ECO of the former frozen design
  r32 (built at 70a473d, signed off again at 0583619); r35 replaces r32.
* **Antennas: sign-off does not see the faults of the GDS** (`tool:` row
  `antenna_gds`). Sign-off's antenna check judges an SRAM pin by its LEF's
  figures, without the SRAM's own wire and gates, and the kit's deck takes a
  gate as protected once any diffusion joins its net through any metal. Both
  passed r32, whose GDS has four nets over the limit of 200 when a diode or
  driver counts only from the metal that joins it (276 and 263 on Metal2,
  222 on Metal3, 221 on Metal2, at SRAM address and data inputs). `make
  antenna-strict` stands in and is one of `make signoff`'s own checks; on
  r35 it finds no marker.
* **Weaknesses of the ECO rounds:** the useful skew's hold bound takes an
  input whose setup and hold slack together reach 0.4 ns as mendable by the
  hold repair, which assumes that its short and long paths do not share the
  cells that a delay would slow; the tap delay (0.25 ns) and the skew step
  (0.13 ns a buf_4) are constants, not measured on the net.
* **Clock trees** (own target): clk_core 2.865 to 4.060 ns with a spread of
  0.893 ns on r35 at the slow corner, against an insertion of 2.5 ns and a
  spread of 0.30 ns; clk_fmt's spread is 0.210 ns, against 0.20 ns (r32:
  clk_core 2.952 to 4.011 ns, spread 0.748 ns; clk_fmt 0.200 ns). Four
  attempts are recorded in the `clock_report` row. Sign-off's clock slew and
  port skew pass.
* **Setup margin for the kit update:** +0.118 ns against about 0.3 ns, on an
  SRAM read (u_link_ram_0's B_DOUT[29] into link_b_q[0][29]).
* In the kit-update ECO, the moved-leaf estimate of its rounds and the LEF
  abstract's 10.71 um south strip without obstructions stand as before
  (records r25 and *Epsomite-WSB integration notes*); the `[frozen]` table of
  the sign-off command cannot hold macros and grid alone (`tool:` row
  `eco_frozen_macros_grid`, `make check-frozen-layout` stands in; not tried
  again on r35, whose ECO database does not exist yet).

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
demonstration for each of these three checks, the strict antenna check's
demonstration on three small layouts (`make antenna-strict-negative`: it
fails a gate with no diode and one whose diode only Metal3 joins, which the
kit's deck passes, and passes one whose diode Metal1 joins), and
`signoff run signoff/wsb.toml --early` on the placed database. It ends with a
line of the form `N passed, N failed`. On a clean clone of commit 73f3eb9
with an empty HOME it printed `13 passed, 0 failed` after about 31 minutes,
on a machine busy with a sign-off run. The sign-off function checks end
`SIGNOFF PARTIAL` there (the other checks not run), with lock, design, bench,
coverage and mutants passed.

Other targets: `make synth`, `make place` (placed database and reports under
`build/flow/`), `make cts`, `make global-route` (with an antenna diode below each SRAM
input that no tie cell drives and beside each gate that an SRAM output
drives, `flow/macro_diodes.tcl`), `make route`, `make eco` (the
post-route repair in rounds, each on a fresh extraction, with the SDC read
again after the extracted SPEF so that the port budgets count from the
register that sign-off chooses: slew, capacitance,
setup, hold, SRAM input slew, port buffers and the clocks of late port
registers, then only the touched nets routed again), `make antenna-eco` (a
diode beside each standard-cell gate of every net that has a gate within 10%
of its antenna limit by check_antennas, those nets routed again, in up to
three passes), `make finish` (fill,
`final.odb`, DEF, netlist and `final.gds`), `make signoff` (both halves, below), `make model` (the two Murphi
models of the ordering protocol, outside CI), `make bench` (all runs of the
locked testbench), `make views` (the hand-off views of the frozen and the ECO database, with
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
  netlist (`scan-sim-final`), the four-state reset check (`xprop-sim`) and
  the strict antenna check of the GDS (`antenna-strict`, below).
* `make signoff-eco` runs `signoff run signoff/wsb_eco.toml --record` on the
  kit-update ECO, then `check-banned`, `check-frozen-layout`,
  `kit-eco-report` (below) and the strict antenna check of the ECO's GDS
  (`antenna-strict-eco`).

`make antenna-strict` (`scripts/antenna_strict.sh`) runs a copy of the kit's
antenna deck, written under `build/` at run time, on the whole GDS with the
macros' metal and gates: a diode or driver protects a gate only from the
metal that joins it, where the kit's deck as installed takes a gate as
protected on every layer once any diffusion joins its net. The limit (200) is
the deck's own. It fails on any marker, a missing tool or file, a deck that
the changes do not fit, or a report that cannot be read, and takes about
35 minutes. Sign-off's antenna check does not see these faults (`tool:` row
`antenna_gds` in `signoff/pending`), so this check stands in for it.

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
| swaps and repair | `flow/kit_eco.tcl`, `flow/kit_eco_keep.tcl`, `flow/kit_eco_clock.tcl` | banned cells swapped for their allowed twins in places that keep the routed pins, legalization of the rest with the other cells locked, overloaded clock nets split between clones of their drivers (a net without room for the clones within the fanout limit of 8 has its own driver split first), repair of slew, setup and hold on the updated RC, with the nets that keep their pins timed on the frozen wires extracted with the updated rules and the others estimated, wires stripped only from nets whose pins changed or lost their landings |
| routing | `flow/kit_eco_route.tcl` | global routing of the stripped nets around the standing wires, detailed routing, one antenna round |
| repair rounds | `flow/kit_eco_repair.sh`, `flow/kit_eco_repair.tcl`, `flow/kit_eco_clock_check.tcl`, `flow/spef_drop_nets.py` | up to five rounds (`ECO_ROUNDS`), each on a fresh extraction with the updated rules: clock nets over 150 ps at the typical corner at a register or at a tree input (buffer, clock gate, macro clock pin), or over the fanout limit, split or given a repeater halfway (none where the wire crosses a macro and no free site lies between; the stop count keeps to register pins), the leaf buffer of each port register more than 0.40 ns after its clock's mean fed from higher up its clock path through a buf_4 tap beside the feeder (from a stage whose net has room for it), each SRAM input over its slew limit on the extraction given a buffer of its own just outside its macro's halo, then each driver over its slew or capacitance limit on the extraction resized to the next allowed drive, in up to three steps, then slew and capacitance by `repair_design` without delay cells or buffers below drive 4 (an output still over its limit on the extracted wire takes the next allowed drive), a net still over the fanout limit by antenna diodes split by a buffer for its far sinks, chains of four or more single-load rebuffer cells left by an earlier setup repair removed, then useful skew: each register (not a port register) or SRAM port that ends a path under the 50 ps setup margin gets buf_4 cells on its own clock pin, as many as the path needs, bounded by the setup slack of what it launches (less 0.10 ns) and by the hold slack of those inputs whose setup and hold slack together stay under 0.4 ns (less 0.10 ns), at most 0.8 ns, and each clock gate whose enable ends such a path buf_4 cells on its clock branch, bounded by what the branch's registers launch and by their hold, then each output on a path under the setup margin with over 0.45 ns of slew at the slow corner on the extraction resized to the next allowed drive or, for a logic cell or register without one, given a buf_4 beside it for all its loads, a buffer whose wires from its driver and to its loads run more than 1.5 times the straight way plus 100 um moved halfway along that way, and a buf_4 over that slew given a buf_4 repeater halfway to each quadrant of its loads that lies more than 100 um away (five paths an endpoint are read), then setup by resizing only, with 50 ps in hand, and hold keeping 0.3 ns of setup, in up to four passes (each setup repair followed by the same chain removal), each judged with the extraction read again and the changed nets on their estimates (repair_timing runs with the placement parasitics source: on a routed database it switches to the detailed-routing source, which stopped a round whose first edit was its own resize with signal 11 in the global router); a register input still under hold with over 1 ns of setup gets a delay cell; the edits are legalized with the other cells locked, and the touched nets routed again by a global route around the standing wires (no incremental global route, which stopped r30's first round with GRT-0703) and an antenna round |
| hold stage | `flow/kit_eco_hold.tcl`, `flow/kit_eco_extract.tcl` | a fresh extraction of the repaired database; each register input under the rounds' 0.02 ns hold margin at either corner, with more than 0.5 ns of setup, gets a delay cell beside its register; each register with an input under 0 ns of setup gets a buf_4 on its clock pin, kept only if, timed again, its inputs meet setup and the hold margin at both corners and its launched paths meet setup; the touched nets routed again |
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
moved or removed, so it cannot single out the macros; on r33, an `except`
meant to leave only the macros' names matched nothing (record r34). The row stands under a key of the
project's own, since sign-off's frozen check passes and notes that nothing
fails under a row keyed to it. The stage runs at `NUM_CORES` threads. `ECO_REPAIR_ROUND=N` makes `flow/kit_eco_repair.sh` resume at round N from `kit_eco_repair<N-1>.odb` of an earlier run of the same scripts; `make kit-eco` always starts at round 1, and a run record says when a database was built so, in steps. A net keeps its wires when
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
| `tests/cases/` | the sign-off's fault patches, the scan flush bench |
| `model/` | Murphi models of the ordering and replay protocol |
| `flow/` | synthesis configuration, SDC and the flow's Tcl stages |
| `scripts/` | the project's own checks and the CI script |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | plan, interface, integration notes, design review |
| `runs/` | the table of runs and a record of each run that decided something |
