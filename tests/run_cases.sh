#!/bin/sh
# Runs the bad-input cases and counts those whose check failed as expected.
# Usage: run_cases.sh CASES_DIR CASE...
set -u
cases_dir=$1
shift
if [ $# -eq 0 ]; then
  echo "check-cases: ERROR, no cases given"
  exit 1
fi
mkdir -p "$cases_dir"
export CASES_DIR=$cases_dir

passed=0
failed=0
for script in "$@"; do
  name=$(basename "$script" .sh)
  output=$cases_dir/$name.out
  sh "$script" > "$output" 2>&1
  status=$?
  sed "s/^/  /" "$output"
  if [ $status -eq 0 ] && tail -n 1 "$output" | grep -q "^case $name: PASS"; then
    passed=$((passed + 1))
  else
    echo "case $name: did not fail as expected (exit $status)"
    failed=$((failed + 1))
  fi
done
echo "check-cases: $passed passed, $failed failed"
[ $failed -eq 0 ]
