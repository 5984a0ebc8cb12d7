#!/usr/bin/env bash
set -uo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
cd "$repo"
out=${SCAN_OUT:-build/scan_sim}
database=${SCAN_DB:-build/flow/5_place.odb}
netlist=${SCAN_NETLIST:-$out/wsb_scan.v}
start=$(date +%s)
mkdir -p "$out"

fail() {
  echo "$1, FAIL"
  echo "scan-sim: FAIL after $(( $(date +%s) - start )) s"
  exit 1
}

# TOOLS AND FILES
for tool in openroad iverilog vvp timeout; do
  command -v "$tool" >/dev/null || fail "tool $tool: missing"
done
kit="${PDK_ROOT:-/nonexistent}/ihp-sg13g2/libs.ref"
cells="$kit/sg13g2_stdcell/verilog"
sram="$kit/sg13g2_sram/verilog"
models=("$cells/sg13g2_udp.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
for macro in 1P_256x64 1P_512x64 1P_512x16 2P_512x32; do
  models+=("$sram/RM_IHPSG13_${macro}_c2_bm_bist.v")
done
for file in "$database" tests/cases/scan_flush_tb.sv scripts/scan_sim_chains.tcl "$cells/sg13g2_stdcell.v" "${models[@]}"; do
  [[ -f "$file" ]] || fail "file $file: missing"
done
echo "tools and files: present, PASS"

# NETLIST AND CHAINS
# The database is copied first so that a flow run writing build/flow meanwhile is never read half done.
cp "$database" "$out/5_place.odb" || fail "copy of $database"
SCAN_OUT="$out" openroad -no_init -no_splash -exit -threads 4 scripts/scan_sim_chains.tcl \
  > "$out/chains.log" 2>&1 || { grep -E '^trace|rror' "$out/chains.log"; fail "chain tracing: see $out/chains.log"; }
grep '^trace' "$out/chains.log"
[[ -f "$netlist" ]] || fail "netlist $netlist: missing"
lengths=()
while read -r chain length clock status; do
  [[ "$chain" =~ ^[0-7]$ && "$length" =~ ^[0-9]+$ && "$status" == ok ]] || continue
  lengths+=("+length$chain=$length")
done < "$out/chains.txt"
[[ ${#lengths[@]} -eq 8 ]] || fail "chain tracing: ${#lengths[@]} of 8 chains read"
echo "chain tracing: $(grep '^total' "$out/chains.txt" | cut -d' ' -f2-) flip-flops stitched, PASS"

# CELL MODELS
# Icarus rejects the ifnone edge paths in the kit specify blocks, so they are dropped from a
# copy. Flip-flop outputs get 100 ps so that a flop on a short clock path cannot change before
# a flop behind a clock gate or, after CTS, a longer branch has sampled it.
sed -e '/^\s*ifnone\s*$/{N;d}' -e 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #0.1 (Q, int_fwire_IQ);/' \
  "$cells/sg13g2_stdcell.v" > "$out/sg13g2_stdcell_sim.v"
delayed=$(grep -c 'buf #0.1 (Q, int_fwire_IQ)' "$out/sg13g2_stdcell_sim.v")
[[ $delayed -gt 0 ]] && ! grep -q ifnone "$out/sg13g2_stdcell_sim.v" || fail "cell models: copy not edited"

# BUILD
iverilog -g2012 -DFUNCTIONAL -s scan_flush_tb -o "$out/scan_flush.vvp" tests/cases/scan_flush_tb.sv "$netlist" \
  "$out/sg13g2_stdcell_sim.v" "${models[@]}" > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; fail "iverilog build: see $out/build.log"; }
# Icarus 12 leaves the delayed nets of the kit timing checks undriven, and the cells then give X.
grep -q "will not be driven" "$out/build.log" && fail "iverilog build: $(iverilog -V 2>&1 | head -1) leaves kit timing-check nets undriven"
echo "iverilog build: $netlist, $delayed flip-flop models with Q delay, PASS"

# SHIFT
timeout 1200 vvp -n "$out/scan_flush.vvp" "${lengths[@]}" +seed="${SEED:-1}" > "$out/sim.log" 2>&1
status=$?
grep -E '^chain [0-7]:' "$out/sim.log"
[[ $status -eq 0 ]] || fail "simulation: exit $status, see $out/sim.log"
[[ $(grep -cE '^chain [0-7]: .*PASS$' "$out/sim.log") -eq 8 ]] || fail "scan flush: not every chain passed"
grep -qx 'scan flush: PASS' "$out/sim.log" || fail "scan flush: no closing PASS in $out/sim.log"
echo "scan-sim: PASS after $(( $(date +%s) - start )) s"
