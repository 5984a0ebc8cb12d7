#!/bin/bash
# Usage: scripts/kit_negative.sh KIT_DIR WORK_DIR
# KIT_LIBERTY, KIT_LEF, KIT_RULES and KIT_SET_RC name the inputs, as for scripts/kit_update.py.
set -uo pipefail
cd "$(dirname "$0")/.."

good=$1
work=$2
for name in KIT_LIBERTY KIT_LEF KIT_RULES KIT_SET_RC; do
  [ -n "${!name:-}" ] || { echo "FAIL: $name is not set"; exit 1; }
done
[ -f "$good/manifest.txt" ] || { echo "FAIL: no kit in $good, run make kit"; exit 1; }
rm -rf "$work"
mkdir -p "$work"
failed=0

# expect CASE MESSAGE: the verification of WORK/CASE must fail and print MESSAGE
expect() {
  local case=$1 message=$2
  shift 2
  python3 scripts/kit_update.py --out "$work/$case" --liberty $KIT_LIBERTY --lef "$KIT_LEF" \
    --rules $KIT_RULES --set-rc "$KIT_SET_RC" "$@" > "$work/$case.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -qF -- "$message" "$work/$case.log"; then
    echo "PASS: $case rejected: $(grep -F -- "$message" "$work/$case.log" | head -n 1)"
  else
    echo "FAIL: $case not rejected as expected (exit $status, see $work/$case.log)"
    failed=1
  fi
}

copy() {
  cp -r "$good" "$work/$1"
}

# TECHNOLOGY LEF
copy lef_factor
sed -i '/^LAYER Metal3$/,/^END Metal3$/ s/CPERSQDIST [0-9.E+-]*/CPERSQDIST 1.356E-05/' "$work/lef_factor/sg13g2_tech.lef"
expect lef_factor "LEF Metal3 CPERSQDIST: 1.20E-05 -> 1.356E-05" --verify-only

copy lef_other_layer
sed -i '/^LAYER TopMetal1$/,/^END TopMetal1$/ s/EDGECAPACITANCE  [0-9.E+-]*/EDGECAPACITANCE  5.6896E-05/' \
  "$work/lef_other_layer/sg13g2_tech.lef"
expect lef_other_layer "(TopMetal1) changed" --verify-only

copy lef_spacing
sed -i 's/^END Metal2$/END  Metal2/' "$work/lef_spacing/sg13g2_tech.lef"
expect lef_spacing "(Metal2) changed: 'END Metal2' -> 'END  Metal2'" --verify-only

# EXTRACTION RULES
copy rules_resistance
awk 'found == 1 && NF == 4 { $4 = "0.00025"; found = 2 } /^Metal 2 OVER 0$/ { found = 1 } { print }' \
  "$good/rcx/IHP_rcx_patterns.rules" > "$work/rules_resistance/rcx/IHP_rcx_patterns.rules"
expect rules_resistance "changed outside coupling and fringe" --verify-only

copy rules_unscaled
cp "${KIT_RULES%% *}" "$work/rules_unscaled/rcx/IHP_rcx_patterns.rules"
expect rules_unscaled "is not 1.12 times" --verify-only

# ESTIMATES AND BAN LIST
copy set_rc
grep 'layer Metal5 ' "$KIT_SET_RC" > "$work/set_rc/metal5.tcl"
awk -v line="$(cat "$work/set_rc/metal5.tcl")" '/-layer Metal5 / { $0 = line } { print }' \
  "$good/setRC.tcl" > "$work/set_rc/setRC.tcl"
expect set_rc "setRC Metal5: scaled 0 times" --verify-only

copy dont_use
sed -i '/^sg13g2_mux4_1$/d' "$work/dont_use/dont_use.txt"
expect dont_use "dont_use.txt lists" --verify-only

# A Liberty whose four-input multiplexer computes another function leaves that family empty.
mkdir -p "$work/liberty"
sed '/cell (sg13g2_mux4_1)/,/cell (sg13g2_nand2_1)/ s/function : "(A0\*(!S0\*!S1)).*";/function : "A0*A1";/' \
  "${KIT_LIBERTY%% *}" > "$work/liberty/no_mux4.lib"
KIT_LIBERTY=$work/liberty/no_mux4.lib expect no_mux4 "no cell found for: four-input multiplexers"

if [ $failed -ne 0 ]; then
  echo "FAIL: kit-negative"
  exit 1
fi
echo "PASS: kit-negative, every bad input rejected"
