# Epsomite-WSB

Epsomite-WSB (top module `wsb`) is the write staging buffer manager of an
archival SMR disk controller. It admits host write descriptors against each
zone's write pointer, stages every admitted write in one of 1,024 buffer
slots, drains the slots to the disk formatter in track order and retires them
once the formatter's adjacent-track check passes. A slot that fails is
rewritten together with the later slots of its zone. The block is one flat
level on IHP SG13G2 with nine SRAM macros, a 118 MHz core clock and a 90 MHz
formatter clock.

![placed design, run r06](runs/placed.png)

The design is **not signed off**. The RTL and testbench are complete at full
size and the flow reaches detailed placement, but the core clock misses its
period by 0.88 ns at placement (41 endpoints), and nothing has been routed yet. The open items
are listed in `signoff/pending`.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| core clock | 8.474 ns (118 MHz), slow corner with OCV | setup WNS -0.881 ns, TNS -12.1 ns, 41 endpoints at placement, not met | run r06, commit 9e3a42e |
| formatter clock | 11.111 ns (90 MHz) | worst slack +1.75 ns at placement | run r06 |
| sustained admit interval | at most 2.0 core cycles | 2.00 | bench `test=workload`, commit 9e3a42e |
| sustained drain interval | at most 2.0 core cycles | 2.00 | bench `test=workload`, commit 9e3a42e |
| sustained retire interval | at most 2.0 core cycles | 2.00 | bench `test=workload`, commit 9e3a42e |
| admit latency | at most 7 core cycles | 5 | bench `test=workload`, commit 9e3a42e |
| utilization at RTL freeze | 53% | 56.7% on the provisional 2,430 x 1,869 um die | run r06 |
| keep-out | 18% x 22% at the northeast corner, no cells, no Metal1 to Metal3 | free of cells, routing blockage in place | `make check-floorplan`, run r06 |
| macro area | at least 1,086,000 um2 | 1,086,604 um2 (kit LEF sizes) | floorplan, run r06 |
| standard cells | about 31,000 (estimate) | 64,790 logic cells, 17,158 flip-flops | synthesis of run r06 |
| static IR drop | at most 3% per rail | not run | |
| sign-off | SIGNOFF PASS | function checks pass (lock, design, bench, coverage, mutants); the rest is open | `signoff run --only lock,design,bench,coverage,mutants` |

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
line of the form `N passed, N failed`.

Other targets: `make synth`, `make place` (placed database and reports under
`build/flow/`), `make model` (the two Murphi models of the ordering protocol,
outside CI), `make bench` (all testbench runs). Clock tree, routing and the
hand-off views do not have scripts yet, and their targets fail.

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
