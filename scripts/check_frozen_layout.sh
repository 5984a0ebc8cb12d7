#!/bin/bash
# Usage: scripts/check_frozen_layout.sh START_ODB ECO_ODB WORK_DIR
set -uo pipefail
cd "$(dirname "$0")/.."

start=$1
eco=$2
work=$3
mkdir -p "$work"

# DUMPS
for side in start eco; do
  LAYOUT_DB=${!side} LAYOUT_DUMP=$work/$side.txt openroad -no_init -no_splash -exit -threads 1 \
    scripts/frozen_layout.tcl > "$work/$side.log" 2>&1
  status=$?
  grep -E '^(layout|ERROR)' "$work/$side.log"
  if [ $status -ne 0 ] || [ ! -s "$work/$side.txt" ]; then
    echo "FAIL frozen layout: the $side database was not read (exit $status, see $work/$side.log)"
    exit 1
  fi
done

# COMPARISON
diff "$work/start.txt" "$work/eco.txt" > "$work/diff.txt"
case $? in
  0)
    echo "PASS frozen layout: macros and supply wiring of $eco equal $start"
    exit 0 ;;
  1)
    for kind in MACRO WIRE VIA PIN; do
      count=$(grep -cE "^[<>] $kind " "$work/diff.txt")
      [ "$count" -gt 0 ] && echo "FAIL $kind: $count differing lines"
    done
    grep -E '^[<>]' "$work/diff.txt" | head -n 10
    echo "FAIL frozen layout: see $work/diff.txt"
    exit 1 ;;
  *)
    echo "FAIL frozen layout: diff did not run"
    exit 1 ;;
esac
