#!/bin/sh
# Check one model with one fix switched off

model=$1
fix=$2
build=$3
threads=$4
limit=$5
name=${model}_${fix}

# Switch the fix off
grep -q "^  $fix: 1;" "$model.m" || { echo "model: $fix is not a constant of $model.m"; exit 1; }
sed "s/^  $fix: 1;/  $fix: 0;/" "$model.m" > "$build/$name.m"

# Build and run the verifier
echo "model: checking $model with $fix = 0"
rumur --threads "$threads" --deadlock-detection stuck --output "$build/$name.c" "$build/$name.m" > /dev/null || exit 1
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || exit 1
"$(dirname "$0")/run_check.sh" "$build/$name" "$limit" fail
status=$?

# Fail on a variant in which the fix changes nothing
if [ $status -ne 0 ]; then
  echo "model: no counterexample with $fix = 0"
fi
exit $status
