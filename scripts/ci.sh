#!/bin/bash
# Landing checks: sign-off function checks, bridge, SPEF-scale and sign-off summary unit tests, flow through placement, early sign-off, floorplan, and the strict antenna check's negative test.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
names=()

record() {
  if [ "$2" -eq 0 ]; then
    passed=$((passed + 1))
    echo "ci: PASS $1"
  else
    failed=$((failed + 1))
    names+=("$1")
    echo "ci: FAIL $1 (exit $2, log build/ci/$1.log)"
  fi
}

# SIGNOFF FUNCTION CHECKS
# Mutants repeat the bench many times, so they run beside the flow.
signoff run signoff/wsb.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function \
  > build/ci/signoff_function.log 2>&1 &
function_pid=$!

# BRIDGE UNIT TEST
tests/unit/run_bridge.sh > build/ci/unit_bridge.log 2>&1
record unit_bridge $?

# SPEF CORNER SCALE UNIT TEST
tclsh tests/unit/spef_scale_test.tcl > build/ci/unit_spef_scale.log 2>&1
record unit_spef_scale $?

# MAKE SIGNOFF SUMMARY UNIT TEST
tests/unit/signoff_summary_test.sh > build/ci/unit_signoff_summary.log 2>&1
record unit_signoff_summary $?

# FLOW THROUGH GLOBAL PLACEMENT
make ci-flow > build/ci/flow_global_place.log 2>&1
record flow_global_place $?

# DETAILED PLACEMENT AND FLOORPLAN CHECK
make place check-floorplan > build/ci/check_floorplan.log 2>&1
status=$?
grep -q '^FAIL' build/flow/check_floorplan.log 2>/dev/null && status=1
record check_floorplan $status

# The floorplan check must also reject a database with a cell in the keep-out.
make check-floorplan-negative > build/ci/check_floorplan_negative.log 2>&1
record check_floorplan_negative $?

# SCAN SHIFT AND RESET X CHECKS
make scan-sim > build/ci/scan_sim.log 2>&1
record scan_sim $?
make scan-sim-negative > build/ci/scan_sim_negative.log 2>&1
record scan_sim_negative $?
make xprop-sim > build/ci/xprop_sim.log 2>&1
record xprop_sim $?
make xprop-sim-negative > build/ci/xprop_sim_negative.log 2>&1
record xprop_sim_negative $?

# STRICT ANTENNA CHECK ON SMALL LAYOUTS
make antenna-strict-negative > build/ci/antenna_strict_negative.log 2>&1
record antenna_strict_negative $?

# EARLY SIGNOFF
signoff run signoff/wsb.toml --early build/flow/5_place.odb --out build/signoff/ci_early \
  > build/ci/signoff_early.log 2>&1
record signoff_early $?
tail -3 build/ci/signoff_early.log

wait $function_pid
record signoff_function $?
grep -E '^(PASS|FAIL|OPEN) |^SIGNOFF' build/ci/signoff_function.log

echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
