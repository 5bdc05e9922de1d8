#!/bin/bash
# List the own checks that failed, and fail on any that the pending file does not name
set -u
log=$1
misses=$2
pending=$3
if [ ! -f "$misses" ] || ! grep -q "^signoff: own checks done" "$log"; then
  echo "own checks: the run did not finish, see $log"
  exit 1
fi
if [ ! -s "$misses" ]; then
  echo "own checks: all passed"
  exit 0
fi
status=0
while read -r check; do
  if [ -f "$pending" ] && grep -q "^${check}[[:space:]]" "$pending"; then
    echo "own checks: $check failed, listed in $pending"
  else
    echo "own checks: $check failed and is not listed in $pending"
    status=1
  fi
done < "$misses"
exit $status
