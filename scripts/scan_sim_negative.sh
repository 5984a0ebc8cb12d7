#!/usr/bin/env bash
set -uo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
cd "$repo"
out=build/scan_sim/negative
chain=${SCAN_FAULT_CHAIN:-3}
rm -rf "$out/netlist"
mkdir -p "$out/netlist"

finish() {
  echo "scan-sim-negative: $1"
  exit "$2"
}

# GOOD NETLIST
# The chain tracer writes the netlist and the flop order that the fault is placed in.
cp build/flow/5_place.odb "$out/netlist/5_place.odb" || finish "no placed database, FAIL" 1
SCAN_OUT="$out/netlist" openroad -no_init -no_splash -exit -threads 4 scripts/scan_sim_chains.tcl \
  > "$out/netlist/chains.log" 2>&1 || finish "chain tracing failed on the real database, FAIL" 1

# FAULT
# The SCD pin of the middle flip-flop of one chain is tied low in a copy of the netlist.
SCAN_CHAIN="$chain" DIRECTORY="$out/netlist" python3 - <<'PY' || finish "fault could not be placed, FAIL" 1
import os, re, sys
directory = os.environ["DIRECTORY"]
chain = os.environ["SCAN_CHAIN"]
flops = [line.split(None, 2)[2].strip() for line in open(f"{directory}/chain_flops.txt") if line.split()[0] == chain]
target = flops[len(flops) // 2].replace("\\[", "[").replace("\\]", "]")
lines = open(f"{directory}/wsb_scan.v").read().split("\n")
inside = False
edits = 0
for number, line in enumerate(lines):
    header = re.match(r"\s*sg13g2_sdfrbpq_\d+\s+\\?(\S+)\s*\(", line)
    if header:
        inside = header.group(1) == target
    if inside and ".SCD(" in line:
        lines[number] = re.sub(r"\.SCD\([^)]*\)", ".SCD(1'b0)", line)
        edits += 1
        inside = False
if edits != 1:
    sys.exit(f"{edits} SCD pins edited for {target}")
open(f"{directory}/wsb_scan_bad.v", "w").write("\n".join(lines))
print(f"fault: chain {chain}, flip-flop {len(flops) // 2} of {len(flops)} ({target}) has SCD tied low")
PY

# CHECK ON THE BAD COPY
SCAN_OUT="$out" SCAN_NETLIST="$out/netlist/wsb_scan_bad.v" scripts/scan_sim.sh > "$out/scan_sim.log" 2>&1
status=$?
sed 's/^/  /' "$out/scan_sim.log"
others=$(grep -E '^chain [0-7]: .*bits back in order, PASS$' "$out/scan_sim.log" | grep -vc "^chain $chain:")
if [[ $status -ne 0 ]] && grep -qE "^chain $chain: .* bits wrong, .*FAIL$" "$out/scan_sim.log" && [[ $others -eq 7 ]]; then
  finish "the check failed on chain $chain only, as it must, PASS" 0
fi
finish "the check did not report the broken chain, FAIL" 1
