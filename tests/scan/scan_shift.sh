#!/bin/bash
# Scan shift simulation of a netlist
set -u
netlist=${1:-build/flow/final.v}
work=${2:-build/scan/$(basename "$netlist" .v)}
reference=${3:-}
start=$(date +%s)
here=$(dirname "$0")

fail() {
  echo "scan: $1"
  echo "SCAN FAIL"
  exit 1
}

echo "scan: netlist $netlist, work folder $work"
[ -s "$netlist" ] || fail "netlist $netlist is missing or empty"
rm -rf "$work"
mkdir -p "$work"

# Trace the chains and write the cell models, the stimulus and the testbench
python3 "$here/trace_chains.py" "$netlist" "$work" ${reference:+--reference "$reference"} \
  || fail "the chains could not be traced"

# Compile in Icarus; any warning or error stops the check
echo "scan: compiling"
iverilog -g2012 -o "$work/sim" -s scan_shift_tb "$work/cells.v" "$netlist" "$work/scan_shift_tb.v" \
  > "$work/compile.log" 2>&1
status=$?
if [ $status -ne 0 ] || grep -qi "warning\|error\|sorry" "$work/compile.log"; then
  head -20 "$work/compile.log"
  fail "Icarus could not compile the netlist (exit $status)"
fi

# Shift the pattern through every chain
echo "scan: simulating"
(cd "$work" && timeout 1200 vvp -n sim) > "$work/sim.log" 2>&1
status=$?
cat "$work/sim.log"
if [ $status -ne 0 ] || grep -qi "warning\|error" "$work/sim.log" || ! grep -q "^scan: shifted" "$work/sim.log"; then
  fail "the simulation did not finish cleanly (exit $status)"
fi

# Compare each chain's output with its input
python3 "$here/check_flush.py" "$work" | tee "$work/result.log"
status=${PIPESTATUS[0]}
echo "scan: $(( $(date +%s) - start )) s"
exit $status
