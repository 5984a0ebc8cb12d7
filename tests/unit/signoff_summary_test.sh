#!/bin/bash
# The summary must pass two clean halves, and fail a failed own check, an open verdict and a
# missing half.
set -u
cd "$(dirname "$0")/../.."
dir=$(mktemp -d)
trap 'rm -rf "$dir"' EXIT
failed=0

expect() {
  local want=$1 name=$2
  shift 2
  scripts/signoff_summary.sh "$@" > "$dir/$name.log" 2>&1
  local got=$?
  if { [ "$want" = pass ] && [ $got -eq 0 ]; } || { [ "$want" = fail ] && [ $got -ne 0 ]; }; then
    echo "PASS $name: $(tail -1 "$dir/$name.log")"
  else
    echo "FAIL $name: expected $want, exit $got"
    failed=1
  fi
}

printf 'wsb sign-off: PASS: SIGNOFF PASS wsb: 30 passed\nwsb own check check-final: PASS\n' > "$dir/wsb.status"
printf 'wsb_eco sign-off: PASS: SIGNOFF PASS wsb_eco: 30 passed\nwsb_eco own check check-banned: PASS\n' > "$dir/eco.status"
expect pass clean "$dir/wsb.status" "$dir/eco.status"

sed 's/check-final: PASS/check-final: FAIL/' "$dir/wsb.status" > "$dir/wsb_own.status"
expect fail own_check_failed "$dir/wsb_own.status" "$dir/eco.status"
grep -q 'wsb: own check check-final' "$dir/own_check_failed.log" || { echo "FAIL own_check_failed: check not named"; failed=1; }

printf 'wsb_eco sign-off: FAIL: SIGNOFF OPEN wsb_eco: 29 passed\nwsb_eco own check check-banned: PASS\n' > "$dir/eco_open.status"
expect fail open_verdict "$dir/wsb.status" "$dir/eco_open.status"

expect fail missing_half "$dir/wsb.status" "$dir/none.status"

: > "$dir/empty.status"
expect fail empty_half "$dir/wsb.status" "$dir/empty.status"

exit $failed
