#!/bin/bash
# Usage: scripts/check_views_negative.sh VIEWS_DIR WORK_DIR
set -uo pipefail
cd "$(dirname "$0")/.."

good=$(realpath "$1")
work=$2
rm -rf "$work"
mkdir -p "$work/missing" "$work/wrong_corner" "$work/slow_delays"

# BAD FOLDERS
# One lacks the typical Liberty, one has the fast one in its place, and one has a fast
# Liberty with the fast corner's conditions but the slow corner's delays, as a session with
# both corners loaded writes it.
for view in "$good"/wsb*; do
  ln -s "$view" "$work/missing/"
  ln -s "$view" "$work/wrong_corner/"
  ln -s "$view" "$work/slow_delays/"
done
rm "$work/missing/wsb_typ_1p20V_25C.lib"
ln -sf "$good/wsb_fast_1p32V_m40C.lib" "$work/wrong_corner/wsb_typ_1p20V_25C.lib"
rm "$work/slow_delays/wsb_fast_1p32V_m40C.lib"
sed -e 's/slow_1p08V_125C/fast_1p32V_m40C/g' \
    -e 's/^\( *temperature *: *\)125;/\1-40;/' -e 's/^\( *voltage *: *\)1.08;/\11.32;/' \
    -e 's/^\( *nom_temperature *: *\)125.0;/\1-40.0;/' -e 's/^\( *nom_voltage *: *\)1.08;/\11.32;/' \
    -e 's/^\( *voltage_map (VDD, *\)1.08);/\11.32);/' \
    "$good/wsb_slow_1p08V_125C.lib" > "$work/slow_delays/wsb_fast_1p32V_m40C.lib"

# CHECK MUST FAIL
status=0
for case in missing:wsb_typ_1p20V_25C.lib wrong_corner:wsb_typ_1p20V_25C.lib/conditions \
            slow_delays:corner_order; do
  folder=${case%%:*}
  item=${case#*:}
  scripts/check_views.tcl "$work/$folder" > "$work/$folder.log" 2>&1
  result=$?
  grep "^FAIL" "$work/$folder.log"
  if [ $result -ne 0 ] && grep -q "^FAIL $item " "$work/$folder.log" \
     && [ "$(tail -n 1 "$work/$folder.log")" = "FAIL" ]; then
    echo "PASS: check_views rejects the $folder folder (exit $result)"
  else
    echo "FAIL: check_views did not reject the $folder folder (exit $result)"
    status=1
  fi
done
exit $status
