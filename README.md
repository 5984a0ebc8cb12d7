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
fill and GDS (`make finish`), and `make signoff` runs the sign-off command with
the project's own checks beside it. The first whole pass (run r09, on a
2,650 um die) reached a routed GDS with no router violation, and the outline
has since been moved to the 2,770 x 2,130.77 um derived from its routed cell
area (run r10). No whole sign-off run has reached its verdict yet. The open items
are listed in `signoff/pending`.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| core clock at placement | within about 5% of 8.474 ns (-0.42 ns), slow corner with OCV, ideal clocks | setup WNS -0.081 ns, TNS -0.084 ns, 2 endpoints, on the derived outline | run r10, commit f0ef2c6 |
| core clock after the tree | 8.474 ns (118 MHz), slow corner with OCV, propagated clocks | setup WNS -0.46 ns, TNS -0.93 ns after setup repair on global-route parasitics, not met | run r09, commit ed7fa33 |
| hold after the tree | not negative at any corner | -0.37 ns on global-route parasitics (122 endpoints, chain inputs beside late clock branches), not met | run r09 |
| routed core clock | 8.474 ns, slow corner | setup WNS -2.274 ns, TNS -154.6 ns, 377 endpoints, hold -0.077 ns, on extracted parasitics (own report, not sign-off) | run r09, `flow/report_final.tcl` |
| routing | no violation, no antenna fault | 0 router violations, 6 antenna nets after one repair round | run r09 |
| sustained admit interval | at most 2.0 core cycles | 2.00 | bench `test=workload` |
| sustained drain interval | at most 2.0 core cycles | 2.00 | bench `test=workload` |
| sustained retire interval | at most 2.0 core cycles | 2.00 | bench `test=workload` |
| admit latency | at most 7 core cycles | 5 | bench `test=workload` |
| utilization at RTL freeze | 53% routed | outline derived from r09's 2.351 mm2 of routed cells: 2,770 x 2,130.77 um die; 52.0% there after global route | runs r09 and r10, commit f0ef2c6 |
| keep-out | 18% x 22% at the northeast corner, no cells, no Metal1 to Metal3 | free of cells, routing blockage in place | `make check-floorplan`, run r10 |
| macro area | at least 1,086,000 um2 | 1,086,605 um2 (kit LEF sizes) | floorplan |
| standard cells | about 31,000 (estimate) | 65,036 logic cells and 17,222 flip-flops after synthesis; 116,705 cells after the tree and repair, of which 13,337 hold and 6,484 clock buffers | synthesis and global route of run r10 |
| static IR drop | at most 3% per rail | not run | |
| sign-off | SIGNOFF PASS | no whole run yet; the function checks are in CI | `make signoff` |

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
line of the form `N passed, N failed`. On a clean checkout of commit 0c6b96f
with an empty HOME it printed `10 passed, 0 failed` after about 19 minutes.

Other targets: `make synth`, `make place` (placed database and reports under
`build/flow/`), `make cts`, `make global-route`, `make route`, `make finish`
(fill, `final.odb`, DEF, netlist and `final.gds`), `make signoff` (the sign-off
command on the final views, then the routed reports and picture, the floorplan
check on the final database, the clock report per domain, the scan flush on the
final netlist and the four-state reset check), `make model` (the two Murphi
models of the ordering protocol, outside CI), `make bench` (all testbench
runs). Each stage is redone only when the contents of its inputs change.
The thread count is pinned at 8 so that runs repeat.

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
