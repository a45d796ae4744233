#!/bin/bash
# Scan shift check against damaged netlists
set -u
netlist=${1:-build/flow/final.v}
work=${2:-build/scan/faults}
jobs=${SCAN_JOBS:-2}
here=$(dirname "$0")
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

rm -rf "$work"
mkdir -p "$work"
[ -s "$netlist" ] || { echo "test: netlist $netlist is missing"; echo "0 passed, 1 failed"; exit 1; }

# Make the damaged copies and the clean trace that one case is held to
python3 "$here/damage_netlist.py" "$netlist" "$work" "$lib_dir" || { echo "test: could not damage $netlist"; exit 1; }
python3 "$here/trace_chains.py" "$netlist" "$work/reference" > "$work/reference.log" \
  || { echo "test: could not trace $netlist"; exit 1; }

# Run one case and compare its verdict with the expected one
run_case() {
  local name=$1 input=$2 expected=$3 reference=${4:-}
  "$here/scan_shift.sh" "$input" "$work/$name" $reference > "$work/$name.log" 2>&1
  local verdict
  verdict=$(tail -2 "$work/$name.log" | grep -o "SCAN \(PASS\|FAIL\)")
  if [ "$verdict" = "SCAN $expected" ]; then
    echo "ok" > "$work/$name.status"
  else
    echo "wrong" > "$work/$name.status"
  fi
}

cases=(
  "clean|$netlist|PASS"
  "missing|$work/missing.v|FAIL"
  "cut|$work/cut.v|FAIL"
  "swap|$work/swap.v|FAIL"
  "scan_enable|$work/scan_enable.v|FAIL"
  "inverter|$work/inverter.v|PASS"
  "inverter_held|$work/inverter.v|FAIL|$work/reference/chains.json"
)

# Run the cases, a few at a time
for entry in "${cases[@]}"; do
  IFS='|' read -r name input expected reference <<<"$entry"
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
  echo "-- $name: expecting SCAN $expected ($(cat "$work/$name.txt" 2>/dev/null || echo "$input"))"
  run_case "$name" "$input" "$expected" "$reference" &
done
wait

# Report each case
passed=0
failed=0
for entry in "${cases[@]}"; do
  IFS='|' read -r name input expected reference <<<"$entry"
  echo "-- $name"
  grep -E "^(chain |[0-9]+ +|       |scan: (problem|netlist .* missing)|SCAN )" "$work/$name.log" | sed 's/^/   /'
  if [ "$(cat "$work/$name.status" 2>/dev/null)" = "ok" ]; then
    passed=$((passed + 1))
  else
    echo "   expected SCAN $expected, see $work/$name.log"
    failed=$((failed + 1))
  fi
done
# The added inverter must show as a change of the chain's polarity, not as a pass by chance
flipped=$(python3 -c 'import json, sys
clean, damaged = (json.load(open(path))["chains"][5]["parity"] for path in sys.argv[1:])
print("yes" if clean != damaged else "no")' "$work/reference/chains.json" "$work/inverter/chains.json" 2>/dev/null)
echo "-- inverter: chain 5 polarity changed against the clean netlist: ${flipped:-unknown}"
if [ "$flipped" = "yes" ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
