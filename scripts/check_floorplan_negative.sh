#!/bin/bash
# Usage: scripts/check_floorplan_negative.sh PLACED_ODB WORK_DIR
set -uo pipefail
cd "$(dirname "$0")/.."

good=$1
work=$2
mkdir -p "$work"

# BAD DATABASE
GOOD_DB=$good BAD_DB=$work/keepout_cell.odb \
  openroad -no_init -no_splash -exit scripts/move_into_keepout.tcl > "$work/move.log" 2>&1
if [ $? -ne 0 ] || ! grep -q "into the keep-out" "$work/move.log"; then
  echo "FAIL: the bad database could not be made, see $work/move.log"
  exit 1
fi
grep "into the keep-out" "$work/move.log"

# CHECK MUST FAIL
PLACED_DB=$work/keepout_cell.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl \
  > "$work/check_floorplan.log" 2>&1
status=$?
cat "$work/check_floorplan.log" | grep -E "^(PASS|FAIL|INFO)"
if [ $status -ne 0 ] && grep -q "^FAIL keepout_cells" "$work/check_floorplan.log" \
   && [ "$(tail -n 1 "$work/check_floorplan.log")" = "FAIL" ]; then
  echo "PASS: check_floorplan rejects a cell in the keep-out (exit $status)"
  exit 0
fi
echo "FAIL: check_floorplan did not reject the cell in the keep-out (exit $status)"
exit 1
