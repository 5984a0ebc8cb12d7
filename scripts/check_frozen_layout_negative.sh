#!/bin/bash
# Usage: scripts/check_frozen_layout_negative.sh START_ODB WORK_DIR
set -uo pipefail
cd "$(dirname "$0")/.."

start=$1
work=$2
mkdir -p "$work"

# BAD DATABASE
GOOD_DB=$start BAD_DB=$work/moved.odb openroad -no_init -no_splash -exit -threads 1 scripts/move_macro.tcl \
  > "$work/move.log" 2>&1
if [ $? -ne 0 ] || ! grep -q "moved macro" "$work/move.log" || ! grep -q "removed a supply wire" "$work/move.log"; then
  echo "FAIL: the bad database could not be made, see $work/move.log"
  exit 1
fi
grep -E "^(moved|removed)" "$work/move.log"

# CHECK MUST FAIL
scripts/check_frozen_layout.sh "$start" "$work/moved.odb" "$work/check" > "$work/check.log" 2>&1
status=$?
grep -E "^(PASS|FAIL)" "$work/check.log"
if [ $status -ne 0 ] && grep -q "^FAIL MACRO" "$work/check.log" && grep -q "^FAIL WIRE" "$work/check.log"; then
  rm -f "$work/moved.odb"
  echo "PASS: check_frozen_layout rejects a moved macro and a removed supply wire (exit $status)"
  exit 0
fi
echo "FAIL: check_frozen_layout did not reject the moved macro and the removed supply wire (exit $status)"
exit 1
