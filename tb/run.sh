#!/bin/bash
# Build the bench and run one test or all of them: tb/run.sh [all | TEST [SEED]]
set -u
cd "$(dirname "$0")/.."

RUNS=(
  "+test=workload"
  "+test=decisions"
  "+test=hazard"
  "+test=prt_full"
  "+test=backpressure"
  "+test=random +seed=1"
  "+test=random +seed=2"
  "+test=core_reset,both_reset"
  "+test=fmt_reset"
  "+test=zones"
  "+test=order,refill"
  "+test=late_insert"
)

out=build/tb
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

if [ -n "${WSB_RTL_FILES:-}" ]; then
  rtl=$WSB_RTL_FILES
elif [ -f design.json ]; then
  rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
  rtl="rtl/wsb_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/wsb_pkg.sv$' | tr '\n' ' ')"
fi

mkdir -p $out
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
  +define+FUNCTIONAL -I$sram -y $sram +libext+.v -v $cells/sg13g2_udp.v -v $cells/sg13g2_stdcell.v \
  --x-initial unique --x-assign unique -MAKEFLAGS OPT_FAST=-O1 --top-module wsb_tb -Mdir $out/obj -o bench \
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $rtl tb/wsb_ref_pkg.sv tb/wsb_tb.sv > $out/build.log 2>&1
if [ ! -x $out/obj/bench ] || grep -q '^%Error' $out/build.log; then
  grep '^%Error' $out/build.log | head -20
  echo "tb: build failed, see $out/build.log"
  exit 1
fi

if [ $# -eq 0 ] || [ "$1" = "all" ]; then
  selected=("${RUNS[@]}")
else
  selected=("+test=$1 +seed=${2:-1}")
fi

passed=0
failed=()
for run in "${selected[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  start=$(date +%s%N)
  $out/obj/bench +verilator+seed+1 $run +period_ns=8.474 > $out/run.$name.log 2>&1
  seconds=$(awk "BEGIN { print ($(date +%s%N) - $start) / 1e9 }")
  verdict=$(grep -E '^BENCH (PASS|FAIL)' $out/run.$name.log | tail -1)
  printf '%-28s %6.1f s  %s\n' "$name" "$seconds" "${verdict:-no verdict}"
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $out/run.$name.log; then
    passed=$((passed + 1))
  else
    failed+=("$name")
  fi
done
echo "tb: $passed of ${#selected[@]} runs pass${failed:+, failing: ${failed[*]}}"
[ ${#failed[@]} -eq 0 ]
