#!/bin/bash
# Shows scripts/antenna_strict.sh failing where it must and passing where it must, on three
# small layouts (scripts/antenna_test_layouts.py): a gate on a Metal2 plate with no diode, with
# a diode joined on Metal1, and with a diode joined only through Metal3. It also runs the
# kit's own deck on the third, which passes it: the case the stricter check is for.
#   scripts/antenna_strict_negative.sh OUTDIR
set -uo pipefail
out=${1:?usage: $0 OUTDIR}
rm -rf "$out"
mkdir -p "$out"
out=$(cd "$out" && pwd)
"${PYTHON_EXE:?PYTHON_EXE is not set}" scripts/antenna_test_layouts.py "$out/gds" || exit 1
status=0
expect() {
  local name=$1 want=$2
  scripts/antenna_strict.sh "$out/gds/$name.gds" "$name" "$out/$name" > "$out/$name.log" 2>&1
  local rc=$?
  local got=$([ $rc = 0 ] && echo pass || echo fail)
  grep -E "markers|Ant\." "$out/$name.log" | head -4 | sed 's/^/    /'
  if [ "$got" = "$want" ] && { [ "$want" = pass ] || grep -q "Ant.b_Metal2" "$out/$name.log"; }; then
    echo "antenna-strict-negative: $name: $got, as expected"
  else
    echo "antenna-strict-negative: $name: $got (rc $rc), expected $want on Ant.b_Metal2 (see $out/$name.log)"
    status=1
  fi
}
expect plate_bare fail
expect plate_diode_m1 pass
expect plate_diode_m3 fail
# The kit's deck as installed, on the third layout.
deck=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
klayout -b -r "$deck" -rd input="$out/gds/plate_diode_m3.gds" -rd topcell=plate_diode_m3 \
  -rd report="$out/kit_m3.lyrdb" -rd threads=1 > "$out/kit_m3.log" 2>&1 || { echo "antenna-strict-negative: the kit's deck did not run"; exit 1; }
kit_items=$(grep -c "<item>" "$out/kit_m3.lyrdb")
echo "antenna-strict-negative: the kit's own deck gives $kit_items markers on plate_diode_m3"
[ "$kit_items" = 0 ] || { echo "antenna-strict-negative: expected none from the kit's deck"; status=1; }
[ $status = 0 ] && echo "antenna-strict-negative: PASS" || echo "antenna-strict-negative: FAIL"
exit $status
