#!/bin/sh
# Model check run
set -u
source=$1
name=$2
build=$3
# A broken variant passes only when it fails with this message
expected=${4:-}
limit=${MODEL_TIME_LIMIT:-300}
threads=${MODEL_THREADS:-4}

mkdir -p "$build"

# Generate and compile the verifier
echo "model $name: rumur $source"
rumur --threads "$threads" --deadlock-detection stuck --output "$build/$name.c" "$source" || {
  echo "model $name: FAIL (rumur)"; exit 1; }
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread 2> "$build/$name.cc.log" || {
  cat "$build/$name.cc.log"; echo "model $name: FAIL (cc)"; exit 1; }

# Run it under the time limit, progress to the terminal
echo "model $name: running, limit ${limit} s"
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1 &
pid=$!
while kill -0 $pid 2> /dev/null; do
  sleep 10
  line=$(grep "states explored\|liveness constraints" "$build/$name.log" | tail -1)
  [ -n "$line" ] && echo "model $name: $line"
done
wait $pid
status=$?
summary=$(grep "states, .* rules fired" "$build/$name.log" | tail -1 | sed 's/^[[:space:]]*//')
reason=$(grep -A2 "error trace for the error" "$build/$name.log" | tail -1 | sed 's/^[[:space:]]*//')
[ -z "$reason" ] && reason=$(grep "property .* violated" "$build/$name.log" | head -1 | sed 's/^[[:space:]]*//')

# Judge the run
if [ $status -eq 124 ]; then
  echo "model $name: FAIL (time limit of ${limit} s reached)"
  exit 1
fi
if [ -z "$expected" ]; then
  if [ $status -eq 0 ] && grep -q "No error found" "$build/$name.log" && [ -n "$summary" ]; then
    echo "model $name: PASS, $summary"
    exit 0
  fi
  echo "model $name: FAIL (exit $status) $reason"
  [ -n "$summary" ] && echo "model $name: $summary"
  exit 1
fi
if [ $status -ne 0 ] && [ -n "$summary" ] && grep -q -- "$expected" "$build/$name.log"; then
  echo "model $name: caught as expected: $reason ($summary)"
  exit 0
fi
echo "model $name: FAIL (expected \"$expected\", exit $status) $reason"
exit 1
