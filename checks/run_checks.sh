#!/bin/sh
# Runs the project's own checks in turn and prints one line for each.
# Usage: run_checks.sh [--prefix PREFIX] LOG_DIR PENDING CHECK...
# MAKE is the make command, with any variables that point the checks at
# another layout. PREFIX goes in front of each check's name in the lines and
# in the keys of PENDING, so that a revision's misses are listed apart.
set -u
prefix=
if [ "${1:-}" = --prefix ]; then
  prefix=$2
  shift 2
fi
log_dir=$1
pending=$2
shift 2
mkdir -p "$log_dir"
make_command=${MAKE:-make}

failed=0
for check in "$@"; do
  key=$prefix$check
  log=$log_dir/$check.log
  $make_command --no-print-directory "$check" > "$log" 2>&1
  status=$?
  line=$(grep -E "^$check: (PASS|FAIL|ERROR)" "$log" | tail -n 1)
  verdict=$(printf '%s\n' "$line" | sed -E "s/^$check: ([A-Z]+).*/\1/")
  figure=$(printf '%s\n' "$line" | sed -E "s/^$check: [A-Z]+,? *//")

  # Checks made of rules, such as check-floorplan, give a count instead
  if [ -n "$line" ] && [ -z "$figure" ]; then
    rules=$(grep -cE '^[a-z-]+ +(PASS|FAIL)$' "$log")
    broken=$(grep -E '^[a-z-]+ +FAIL$' "$log" | awk '{ print $1 }' | paste -sd, -)
    figure="$rules rules${broken:+, failed: $broken}"
  fi

  # A miss may stand open under its own key, never a check that did not run.
  if [ $status -eq 0 ] && [ "$verdict" = PASS ]; then
    result=PASS
  elif [ $status -ne 0 ] && [ "$verdict" = FAIL ] && [ -f "$pending" ] \
       && awk -v key="$key" '$1 == key { found = 1 } END { exit !found }' "$pending"; then
    result=OPEN
  else
    result=FAIL
    failed=1
    if [ -z "$line" ]; then
      figure="no verdict, exit $status, log in $log"
    elif [ "$verdict" = ERROR ]; then
      figure="could not run: $figure"
    fi
  fi
  printf '%-25s %-5s %s\n' "$key" "$result" "$figure"
done
exit $failed
