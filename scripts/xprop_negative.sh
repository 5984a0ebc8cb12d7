#!/usr/bin/env bash
set -uo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
cd "$repo"
out=build/xprop/negative
rm -rf "$out"
mkdir -p "$out/rtl"

# FAULT
# The reset branch of fmt_cmd_valid holds the old value instead of clearing it.
sed '/if (!fmt_rst_n) begin/{n;s/fmt_cmd_valid <= 1'"'"'b0;/fmt_cmd_valid <= fmt_cmd_valid;/}' \
  rtl/wsb_fmt_bridge.sv > "$out/rtl/wsb_fmt_bridge.sv"
changed=$(diff rtl/wsb_fmt_bridge.sv "$out/rtl/wsb_fmt_bridge.sv" | grep -c '^>')
if [[ "$changed" -ne 1 ]]; then
  echo "fault: $changed lines changed in the copy of rtl/wsb_fmt_bridge.sv, FAIL"
  echo "xprop-sim-negative: FAIL"
  exit 1
fi
echo "fault: fmt_cmd_valid reset removed in $out/rtl/wsb_fmt_bridge.sv"

# CHECK ON THE BAD COPY
XPROP_OUT="$out" XPROP_RTL="$out/rtl" scripts/xprop.sh > "$out/xprop.log" 2>&1
status=$?
sed 's/^/  /' "$out/xprop.log"
if [[ $status -ne 0 ]] && grep -qE '^fmt_cmd_valid: X or Z .*FAIL$' "$out/xprop.log" \
   && grep -q '^iverilog build: .*PASS$' "$out/xprop.log"; then
  echo "xprop-sim-negative: the check failed on fmt_cmd_valid as it must, PASS"
else
  echo "xprop-sim-negative: the check did not report the missing reset, FAIL"
  exit 1
fi
