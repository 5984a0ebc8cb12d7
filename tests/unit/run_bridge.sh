#!/usr/bin/env bash
set -euo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
out="$repo/build/unit"
kit="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref"
seed="${SEED:-1}"
mkdir -p "$out"

for tool in verilator make python3 timeout; do
  command -v "$tool" >/dev/null || { echo "run_bridge: $tool not found" >&2; exit 2; }
done
cells="$kit/sg13g2_stdcell/verilog"
sram="$kit/sg13g2_sram/verilog"
for model in "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
  [[ -f "$model" ]] || { echo "run_bridge: missing $model" >&2; exit 2; }
done

# The kit models raise lint warnings of their own.
printf '`verilator_config\nlint_off -file "%s/*"\n' "$PDK_ROOT" > "$out/kit_waiver.vlt"
cell_models=(-v "$cells/sg13g2_udp.v" -v "$cells/sg13g2_stdcell.v")
bridge_rtl=(wsb_fmt_bridge.sv wsb_async_fifo.sv wsb_reset_sync.sv wsb_clock_gate.sv)

# LINT
sram_models=("$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
wrappers=()
for macro in 1P_256x64 1P_512x64 1P_512x16 2P_512x32; do
  sram_models+=("$sram/RM_IHPSG13_${macro}_c2_bm_bist.v")
  name=${macro/_/}
  wrappers+=("$repo/rtl/wsb_sram_${name,,}.sv")
done
lint_log="$out/lint.log"
: > "$lint_log"
for top in wsb_fmt_bridge wsb_reset_sync wsb_sram_1p256x64 wsb_sram_1p512x64 wsb_sram_1p512x16 wsb_sram_2p512x32; do
  verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps +define+FUNCTIONAL --top-module "$top" \
    "$out/kit_waiver.vlt" "${bridge_rtl[@]/#/$repo/rtl/}" "$repo/rtl/wsb_sync.sv" "${wrappers[@]}" \
    "${cell_models[@]}" "${sram_models[@]}" >> "$lint_log" 2>&1 || { cat "$lint_log" >&2; exit 1; }
done
echo "lint clean"

# Build a simulator from the bridge RTL in $1 into $2. With a third argument
# the random synchronizer model in the testbench replaces rtl/wsb_sync.sv.
build() {
  local source=$1 target=$2 random_sync=${3:-}
  local files=()
  for file in "${bridge_rtl[@]}"; do files+=("$source/$file"); done
  local options=()
  if [[ -n "$random_sync" ]]; then
    options+=(+define+RANDOM_SYNC)
  else
    files+=("$repo/rtl/wsb_sync.sv")
  fi
  rm -rf "$target"
  verilator --binary --timing -j 4 -Wno-SPECIFYIGN -Wno-ZERODLY --timescale 1ns/1ps \
    --x-assign unique --x-initial unique "${options[@]}" --top-module wsb_fmt_bridge_tb -Mdir "$target" -o sim \
    "$out/kit_waiver.vlt" "$repo/tests/unit/wsb_fmt_bridge_tb.sv" "${files[@]}" "${cell_models[@]}" \
    > "$target.build.log" 2>&1 || { tail -30 "$target.build.log" >&2; return 1; }
}

# Run the simulator in $1, log to $2, and pass only on a clean closing line.
simulate() {
  local simulator=$1 log=$2
  shift 2
  local status=0
  timeout 1200 "$simulator" +verilator+rand+reset+2 +seed="$seed" "$@" > "$log" 2>&1 || status=$?
  [[ $status -eq 0 ]] && grep -q '^bridge: [0-9]* passed, 0 failed$' "$log"
}

# BRIDGE TEST
# The plain run uses rtl/wsb_sync.sv. The others use the synchronizer model
# in the testbench, with random, late-pointer and all-late resolution, and
# once at the six-period reset length that the synchronizer depths allow.
failed=0
build "$repo/rtl" "$out/bridge"
build "$repo/rtl" "$out/bridge_random_sync" random
runs=(
  "bridge@@bridge"
  "bridge_random_sync@@bridge_random_sync"
  "bridge_slow_pointers@@bridge_random_sync@@+slow_pointers"
  "bridge_slow_sync@@bridge_random_sync@@+slow_sync"
  "bridge_six_periods@@bridge_random_sync@@+core_reset_cycles=6 +fmt_reset_cycles=6 +random_trials=600"
)
for run in "${runs[@]}"; do
  IFS='@' read -r name _ simulator _ options <<< "$run"
  read -r -a arguments <<< "${options:-}"
  if simulate "$out/$simulator/sim" "$out/$name.log" "${arguments[@]}" "$@"; then
    line=$(grep '^bridge:' "$out/$name.log")
    echo "$name: ${line#bridge: }"
  else
    echo "$name: FAILED, see $out/$name.log"
    grep -m5 ERROR "$out/$name.log" || tail -5 "$out/$name.log"
    failed=1
  fi
done
[[ $failed -eq 0 ]] || { echo "run_bridge: bridge test failed" >&2; exit 1; }

# MUTANTS
# Each copy of the RTL carries one known fault, and the test must fail on it.
[[ "${SKIP_MUTANTS:-0}" == 1 ]] && exit 0
mutants=(
  "wsb_fmt_bridge.sv@@assign chk_write = chk_accept & ~dropping;@@assign chk_write = chk_accept;"
  "wsb_fmt_bridge.sv@@assign cmd_read_flush = core_down | fmt_hold;@@assign cmd_read_flush = ~fmt_up;"
  "wsb_fmt_bridge.sv@@end else if (inflight == '0 && !fmt_cmd_valid) begin@@end else if (inflight == '0) begin"
  "wsb_fmt_bridge.sv@@assign chk_read_flush = fmt_down | core_hold | chk_flush;@@assign chk_read_flush = ~core_up | chk_flush;"
  "wsb_async_fifo.sv@@wr_clear_n <= wr_up | ~(&wr_down_recent) | ~wr_peer_down;@@wr_clear_n <= wr_up | ~(&wr_down_recent);"
  "wsb_fmt_bridge.sv@@assign cmd_full = cmd_fifo_full | fmt_down | core_hold | fmt_hold_at_core;@@assign cmd_full = cmd_fifo_full | fmt_down | core_hold;"
  "wsb_fmt_bridge.sv@@core_hold <= fmt_down | (|fmt_down_recent);@@core_hold <= fmt_down;"
)
survivors=0
for index in "${!mutants[@]}"; do
  copy="$out/mutant$index"
  rm -rf "$copy.rtl" "$copy.log" "$copy.six.log"
  mkdir -p "$copy.rtl"
  for file in "${bridge_rtl[@]}"; do cp "$repo/rtl/$file" "$copy.rtl/"; done
  MUTANT="${mutants[$index]}" DIRECTORY="$copy.rtl" python3 - <<'PY'
import os, sys
file, before, after = os.environ["MUTANT"].split("@@")
path = os.path.join(os.environ["DIRECTORY"], file)
text = open(path).read()
if before not in text:
    sys.exit(f"mutant pattern not found in {path}: {before}")
open(path, "w").write(text.replace(before, after, 1))
PY
  build "$copy.rtl" "$copy" random
  if simulate "$copy/sim" "$copy.log" +random_trials=400 \
    && simulate "$copy/sim" "$copy.six.log" +core_reset_cycles=6 +fmt_reset_cycles=6 +random_trials=600; then
    echo "mutant $index survived: ${mutants[$index]##*@@}"
    survivors=$((survivors + 1))
  else
    echo "mutant $index killed: $(awk '/ERROR/ { print; exit }' "$copy.log" "$copy.six.log" 2>/dev/null)"
  fi
done
echo "mutants: $((${#mutants[@]} - survivors)) killed, $survivors survived"
[[ $survivors -eq 0 ]] || exit 1
