#!/bin/bash
# Floorplan, layout and clock checks against damaged designs and settings
set -u
build=${1:-build/flow}
layout=${2:-build/layoutchecks}
shift $(( $# < 2 ? $# : 2 ))
sections=${*:-placed routed clock}
final=${FINAL_ODB:-$build/final.odb}
clock=${CLOCK_ODB:-$build/final.odb}
faults=$layout/faults
passed=0
failed=0
mkdir -p "$faults"

floorplan_check() {
  local stage=$1 database=$2
  shift 2
  env "$@" openroad -python -no_splash -exit scripts/check_floorplan.py --stage "$stage" "$database" \
    "$build/floorplan.odb" 2>&1
}

# Expect the named check to pass on the clean database and fail on the damaged one
expect_failure() {
  local label=$1 check=$2 stage=$3 clean=$4 database=$5
  shift 5
  echo "-- $label: expecting FAIL $check"
  if ! grep -q "^PASS  $check:" <<<"$clean"; then
    grep "^[A-Z]*  $check:" <<<"$clean" | sed 's/^/   clean: /'
    echo "   the clean design does not pass $check, so the fault shows nothing"
    failed=$((failed + 1))
    return
  fi
  output=$(floorplan_check "$stage" "$database" "$@")
  status=$?
  if [ $status -ne 0 ] && grep "^FAIL  $check:" <<<"$output" | grep -qv "could not run"; then
    grep "^FAIL" <<<"$output" | sed 's/^/   /'
    passed=$((passed + 1))
  else
    echo "$output" | tail -20
    echo "   the check did not fail as expected (exit $status)"
    failed=$((failed + 1))
  fi
}

# Write a damaged copy of a database
damage() {
  local fault=$1 source=$2
  FLOW_BUILD=$build FAULT=$fault FAULT_SOURCE=$source FAULT_DIR=$faults \
    openroad -no_init -no_splash -exit tests/cases/floorplan_faults.tcl > "$faults/$fault.log" 2>&1 \
    || { echo "   could not damage the design for $fault, see $faults/$fault.log"; return 1; }
  cp "$build/reset_syncs.txt" "$faults/$fault/"
}

run_faults() {
  local stage=$1 source=$2 clean=$3
  shift 3
  for case in "$@"; do
    fault=${case%%:*}
    check=${case#*:}
    damage "$fault" "$source" || { failed=$((failed + 1)); continue; }
    expect_failure "$fault" "$check" "$stage" "$clean" "$faults/$fault/$(basename "$source")"
  done
}

if [[ " $sections " == *" placed "* ]]; then
  echo "-- clean placed design: expecting a pass"
  placed_clean=$(floorplan_check placed "$build/place.odb")
  if [ $? -eq 0 ]; then
    passed=$((passed + 1))
  else
    grep "^FAIL" <<<"$placed_clean" | sed 's/^/   /'
    echo "   the clean design fails the check"
    failed=$((failed + 1))
  fi

  run_faults placed "$build/place.odb" "$placed_clean" keepout_cell:"keep-out cells" macro_orientation:macros \
    pin_edge:"pin sides" pin_layer:"pin sides" plain_flop:"scan flip-flops" slvt_share:"SLVT share" \
    utilization:"cell utilization" keepout_strap:"keep-out wires" supply_m3:"supply layers"

  expect_failure "swapped quadrants in the settings" macros placed "$placed_clean" "$build/place.odb" \
    FLOW_OVERRIDES="${FLOW_OVERRIDES:+$FLOW_OVERRIDES }tests/cases/floorplan_swapped_quadrants.tcl"

  echo "-- placed design checked as routed: expecting the routing checks to say they could not run"
  output=$(floorplan_check routed "$build/place.odb")
  if [ $? -ne 0 ] && grep -q "^FAIL  routed nets:" <<<"$output" \
      && [ "$(grep -c '^FAIL  .*: could not run' <<<"$output")" -eq 2 ]; then
    grep "^FAIL" <<<"$output" | sed 's/^/   /'
    passed=$((passed + 1))
  else
    echo "$output" | tail -20
    echo "   the routing checks ran on a placed design"
    failed=$((failed + 1))
  fi
fi

if [[ " $sections " == *" routed "* ]]; then
  echo "-- clean routed design $final"
  if [ ! -f "$final" ]; then
    echo "   no routed database $final, so no routed fault can be shown"
    failed=$((failed + 1))
  else
    routed_clean=$(floorplan_check routed "$final")
    grep "^[A-Z]*  " <<<"$routed_clean" | sed 's/^/   /'
    run_faults routed "$final" "$routed_clean" keepout_wire:"keep-out wires" signal_m8:"signal wires" \
      keepout_strap:"keep-out wires" supply_m3:"supply layers" slvt_share:"SLVT share" \
      utilization:"cell utilization"
  fi
fi

if [[ " $sections " == *" clock "* ]]; then
  clock_report() {
    local corner=$1 database=$2 name=$3
    shift 3
    env "$@" CLOCK_CORNER=$corner CLOCK_ODB=$database CLOCK_REPORT=$faults/clock_$name.rpt \
      openroad -no_init -no_splash -exit scripts/clock_report.tcl > "$faults/clock_$name.log" 2>&1
    status=$?
    cat "$faults/clock_$name.rpt" 2>/dev/null
    return $status
  }

  # Expect the report to fail with a line that matches the pattern
  expect_clock_failure() {
    local label=$1 pattern=$2 output=$3 status=$4
    echo "-- $label: expecting a FAIL line matching '$pattern'"
    if [ "$status" -ne 0 ] && grep -q "^FAIL  $pattern" <<<"$output"; then
      grep "^FAIL" <<<"$output" | sed 's/^/   /'
      passed=$((passed + 1))
    else
      echo "$output" | tail -12
      echo "   the clock report did not fail as expected (exit $status)"
      failed=$((failed + 1))
    fi
  }

  output=$(clock_report ss "$build/place.odb" placed_clock)
  expect_clock_failure "placed design, clocks without a tree" "clk_core ss: .*no clock buffers" "$output" $?

  # Copy the kit without its typical-corner libraries
  kit=$faults/kit/platforms/asap7
  rm -rf "$faults/kit"
  mkdir -p "$kit/lib/NLDM"
  for entry in "$FLOW_HOME"/platforms/asap7/*; do
    [ "$(basename "$entry")" = lib ] || ln -s "$(realpath "$entry")" "$kit/$(basename "$entry")"
  done
  for library in "$FLOW_HOME"/platforms/asap7/lib/NLDM/*; do
    [[ $(basename "$library") == *_TT_* ]] || ln -s "$(realpath "$library")" "$kit/lib/NLDM/$(basename "$library")"
  done
  output=$(clock_report tt "$clock" missing_libraries FLOW_HOME=$faults/kit)
  expect_clock_failure "kit without typical libraries" "tt: .*libraries missing" "$output" $?

  echo "-- clean clock tree $clock"
  clean=$(clock_report ss "$clock" clean_clock)
  grep "^[A-Z]*  " <<<"$clean" | sed 's/^/   /'
  if grep -q "^PASS  clk_emu ss:" <<<"$clean" && damage clock_detour "$clock"; then
    output=$(clock_report ss "$faults/clock_detour/$(basename "$clock")" clock_detour)
    expect_clock_failure "emulator register behind twenty buffers" "clk_emu ss: .*skew" "$output" $?
  else
    echo "   clk_emu does not pass on the clean tree, or the copy could not be damaged"
    failed=$((failed + 1))
  fi
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
