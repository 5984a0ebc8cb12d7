#!/bin/bash
# Build the second bench (make tb-next) and run its finder tests: scripts/bench_next.sh [RTL FILES]
set -u
cd "$(dirname "$0")/.."

RUNS=("+test=order" "+test=refill")
out=build/tb_next_run
bench=build/tb_next/wsb_tb_next.sv
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
if [ $# -gt 0 ]; then
  rtl="$*"
else
  rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
fi
[ -f $bench ] || { echo "bench_next: $bench missing (make tb-next)"; exit 1; }

rm -rf $out
mkdir -p $out
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
  +define+FUNCTIONAL -I$sram -y $sram +libext+.v -v $cells/sg13g2_udp.v -v $cells/sg13g2_stdcell.v \
  --x-initial unique --x-assign unique -MAKEFLAGS OPT_FAST=-O1 --top-module wsb_tb_next -Mdir $out/obj -o bench \
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $rtl tb/wsb_ref_pkg.sv $bench > $out/build.log 2>&1
if [ ! -x $out/obj/bench ] || grep -q '^%Error' $out/build.log; then
  grep '^%Error' $out/build.log | head -20
  echo "bench_next: build failed, see $out/build.log"
  exit 1
fi

failed=()
for run in "${RUNS[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  $out/obj/bench +verilator+seed+1 $run +period_ns=8.474 > $out/run.$name.log 2>&1
  verdict=$(grep -E '^BENCH (PASS|FAIL)' $out/run.$name.log | tail -1)
  echo "$name: ${verdict:-no verdict}"
  grep -E '^note: (zone|refill)|^ERROR' $out/run.$name.log | head -3
  if [ "$verdict" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $out/run.$name.log; then
    failed+=("$name")
  fi
done
echo "bench_next: $(( ${#RUNS[@]} - ${#failed[@]} )) of ${#RUNS[@]} runs pass${failed:+, failing: ${failed[*]}}"
[ ${#failed[@]} -eq 0 ]
