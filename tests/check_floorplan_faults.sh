#!/bin/bash
# Floorplan check against damaged designs and settings
set -u
build=${1:-build/flow}
passed=0
failed=0

# Expect the check to fail with the named check's FAIL line
expect_failure() {
  local label=$1 check=$2 database=$3 folder=$4
  shift 4
  echo "-- $label: expecting FAIL $check"
  output=$(env "$@" openroad -python -no_splash -exit scripts/check_floorplan.py "$database" "$folder/floorplan.odb" 2>&1)
  status=$?
  if [ $status -ne 0 ] && grep -q "^FAIL  $check:" <<<"$output"; then
    grep "^FAIL" <<<"$output" | sed 's/^/   /'
    passed=$((passed + 1))
  else
    echo "$output" | tail -20
    echo "   the check did not fail as expected (exit $status)"
    failed=$((failed + 1))
  fi
}

echo "-- clean design: expecting a pass"
if openroad -python -no_splash -exit scripts/check_floorplan.py "$build/place.odb" "$build/floorplan.odb" >/dev/null 2>&1; then
  passed=$((passed + 1))
else
  echo "   the clean design fails the check"
  failed=$((failed + 1))
fi

for case in keepout_cell:"keep-out cells" macro_orientation:macros pin_edge:"pin sides" pin_layer:"pin sides" plain_flop:"scan flip-flops"; do
  fault=${case%%:*}
  check=${case#*:}
  FLOW_BUILD=$build FAULT=$fault openroad -no_init -no_splash -exit tests/cases/floorplan_faults.tcl >/dev/null 2>&1 \
    || { echo "   could not damage the design for $fault"; failed=$((failed + 1)); continue; }
  cp "$build/reset_syncs.txt" "$build/faults/$fault/"
  expect_failure "$fault" "$check" "$build/faults/$fault/place.odb" "$build" FLOW_BUILD=$build
done

expect_failure "swapped quadrants in the settings" macros "$build/place.odb" "$build" \
  FLOW_OVERRIDES="${FLOW_OVERRIDES:+$FLOW_OVERRIDES }tests/cases/floorplan_swapped_quadrants.tcl"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
