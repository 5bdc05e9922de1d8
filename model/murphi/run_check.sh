#!/bin/sh
# Run one Murphi verifier

binary=$1
limit=$2
expect=$3
log=$binary.log
name=$(basename "$binary")

# Run it under the time limit
start=$(date +%s)
timeout "$limit" "$binary" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -A2 "State Space Explored" "$log" | grep "states" | sed "s/^[[:space:]]*//")

# Report a verifier that ran out of time or did not finish
if [ $status -eq 124 ]; then
  echo "model: $name ran past $limit s, see $log"
  exit 1
fi
if ! grep -q "State Space Explored" "$log"; then
  echo "model: $name stopped without a result (exit $status), see $log"
  exit 1
fi

# Judge the result
if grep -q "No error found" "$log"; then
  echo "model: $name passed in $seconds s, $states"
  [ "$expect" = pass ]
  exit $?
fi
error=$(grep -A2 "error trace for the error" "$log" | grep -v "error trace" | grep . | head -n 1 | sed "s/^[[:space:]]*//")
[ -n "$error" ] || error=$(grep -m 1 "violated" "$log" | sed "s/^[[:space:]]*//")
echo "model: $name found an error in $seconds s: $error"
echo "model: trace in $log"
[ "$expect" = fail ]
