#!/usr/bin/env bash
set -uo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
cd "$repo"
out=${XPROP_OUT:-build/xprop}
replacements=${XPROP_RTL:-}             # directory of RTL files that stand in for their namesakes
start=$(date +%s)
mkdir -p "$out"

fail() {
  echo "$1, FAIL"
  echo "xprop-sim: FAIL after $(( $(date +%s) - start )) s"
  exit 1
}

# TOOLS AND FILES
for tool in iverilog vvp python3 timeout; do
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
rtl=()
while read -r file; do
  if [[ -n "$replacements" && -f "$replacements/$(basename "$file")" ]]; then
    file="$replacements/$(basename "$file")"
    echo "rtl: $file replaces its namesake"
  fi
  rtl+=("$file")
done < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[[ ${#rtl[@]} -gt 0 ]] || fail "design.json: no RTL files"
for file in tests/xprop/wsb_xprop_tb.sv "$cells/sg13g2_stdcell.v" "${models[@]}" "${rtl[@]}"; do
  [[ -f "$file" ]] || fail "file $file: missing"
done
echo "tools and files: present, PASS"

# CELL MODELS
# Icarus rejects the ifnone edge paths in the flip-flop specify blocks, so only the clock
# gate, the one kit cell that the RTL instantiates, is taken from the kit file.
awk '/^module sg13g2_slgcp_1 /,/^endmodule/' "$cells/sg13g2_stdcell.v" > "$out/kit_cells.v"
grep -q '^endmodule' "$out/kit_cells.v" || fail "kit model: sg13g2_slgcp_1 not found"

# BUILD
iverilog -g2012 -DFUNCTIONAL -s wsb_xprop_tb -o "$out/xprop.vvp" tests/xprop/wsb_xprop_tb.sv "${rtl[@]}" \
  "$out/kit_cells.v" "${models[@]}" > "$out/build.log" 2>&1 || { grep -v 'constant selects' "$out/build.log" | tail -20; fail "iverilog build: see $out/build.log"; }
# Icarus 12 leaves the delayed nets of the kit timing checks undriven, and the cells then give X.
grep -q "will not be driven" "$out/build.log" && fail "iverilog build: $(iverilog -V 2>&1 | head -1) leaves kit timing-check nets undriven"
echo "iverilog build: RTL from design.json, PASS"

# RUN
timeout 600 vvp -n "$out/xprop.vvp" > "$out/sim.log" 2>&1
status=$?
checks='^(reset|host_desc_ready|host_resp_valid|fmt_cmd_valid|fmt_chk_ready|scan_out):'
grep -E "$checks" "$out/sim.log"
[[ $status -eq 0 ]] || fail "simulation: exit $status, see $out/sim.log"
[[ $(grep -E "$checks" "$out/sim.log" | grep -c 'PASS$') -eq 6 ]] || fail "checks: not every check passed"
grep -qx 'xprop: PASS' "$out/sim.log" || fail "xprop: no closing PASS in $out/sim.log"
echo "xprop-sim: PASS after $(( $(date +%s) - start )) s"
